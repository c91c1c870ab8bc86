lassign $argv netlist stages top include boxes libraries
set sources [lrange $argv 6 end]
set_thread_count $::env(PROOF_THREADS)

# LIBRARIES
foreach library $libraries {
    read_liberty $library
}

# DESIGN
# Every register of the text keeps its own flop, as in the main synthesis. Under the keep policy alone three
# bits of the configuration decoder's active_rank_user were joined to equal neighbours, and at block level
# the checker found no partner for them and no relation between the designs.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
read_rtl -top $top -include $include -boxes_by_parameters {*}[concat {*}[lmap box $boxes { list -blackbox $box }]] $sources
link_design $top

# BUILD
synthesize -stages $stages
write_netlist $netlist
