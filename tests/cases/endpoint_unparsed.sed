# deliberate bad input: one endpoint line of the flow report loses its slack column
8s/ [0-9.]* (MET)$/ (MET)/
