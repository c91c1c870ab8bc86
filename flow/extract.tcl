source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(EXTRACT_DEF)
set stem $::env(EXTRACT_STEM)

# VIA RESISTANCE
# The platform's RC script sets the via resistances to a tenth of the kit's, so the technology LEF's values
# are set again before extraction.
set via_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set tech [ord::get_db_tech]
dict for {layer ohms} $via_resistance { [$tech findLayer $layer] setResistance $ohms }

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $stem.spef

# CORNERS
# The rules give nominal RC. The slow corner takes the capacitance 12% up and the fast corner 12% down, as the
# sign-off's corners do, by the unit line of a copy.
foreach {corner scale} {max 1.12 min 0.88} {
    set input [open $stem.spef r]
    set output [open ${stem}_$corner.spef w]
    set found 0
    while {[gets $input line] >= 0} {
        if {!$found && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            set line "*C_UNIT [expr {$value * $scale}] $unit"
            set found 1
        }
        puts $output $line
    }
    close $input
    close $output
    if {!$found} { error "no C_UNIT line in $stem.spef" }
}
puts "extract: $stem.spef and its max and min copies"
