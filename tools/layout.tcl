# OPTIONS OF THE ROUTER'S OWN
# The tree builder spends skew on the data paths unless it is bounded, and the port registers then drift from
# the mean arrival that the port budgets count from.
set tree_options {-max_skew 0.3}
