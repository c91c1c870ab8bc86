source flow/settings.tcl

# BOTH CORNERS
# The register that stands in for the mean arrival is chosen with both corners loaded, so that it lies near
# the mean at each of them.
foreach lib [concat $slow_libs $fast_libs] { read_liberty $lib }
read_db $::env(VIEW_ODB)
define_scene slow -liberty $slow_libs
define_scene fast -liberty $fast_libs
read_spef -corner slow $::env(VIEW_SPEF_MAX)
read_spef -corner fast $::env(VIEW_SPEF_MIN)

# SOURCE CONSTRAINTS
set source $::env(VIEW_SOURCE_SDC)
set ::clock_tree_built 1
read_sdc $source
set_propagated_clock [all_clocks]

set file [open $source]
set lines [split [string trimright [read $file]] \n]
close $file

# REFERENCE REGISTERS
# Each budget variable set from at_mean_arrival becomes the clock pin that it names in this layout.
set references {}
foreach line $lines {
    if {![regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} continue
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
        error "at_mean_arrival $clock gave '$words', with no register to count from"
    }
    set pin [lindex $words 3]
    set comment {}
    foreach corner {slow fast} {
        set mean [mean_clock_arrival $clock $corner]
        with_output_to_variable arrivals { report_arrival -scene $corner -digits 6 $pin }
        if {![regexp "\\($clock \\^\\) r (\[-0-9.eE+\]+):(\[-0-9.eE+\]+)" $arrivals -> early late]} {
            error "no rising arrival of $clock at [get_full_name $pin]: $arrivals"
        }
        set arrival [expr {($early + $late) / 2}]
        lappend comment [format "%.3f ns at the %s corner (mean %.3f ns)" $arrival $corner $mean]
        puts [format "FIGURE reference_offset_%s_%s_ps %.2f" $variable $corner [expr {1000 * ($arrival - $mean)}]]
    }
    dict set references $variable [list $clock [get_full_name $pin] [join $comment { and at }]]
}
if {![dict size $references]} { error "$source sets no budget from at_mean_arrival" }

# STAND-ALONE TEXT
set output {}
foreach line $lines {
    if {[regexp {^\s*source\s+\S*signoff/sdc\.tcl\s*$} $line]} continue
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+\w+\]\s*$} $line -> variable]} {
        lassign [dict get $references $variable] clock pin comment
        lappend output "# The budgets count from the clock arrival at one register, the one nearest the mean arrival of the"
        lappend output "# block's registers at both corners. Midway between early and late, it is clocked at"
        lappend output "# $comment."
        lappend output "set ${variable}_pin \[get_pins {$pin}\]"
        continue
    }
    dict for {variable reference} $references {
        set line [string map [list "{*}\$$variable" "-clock [lindex $reference 0] -reference_pin \$${variable}_pin"] $line]
    }
    lappend output $line
}

set file [open $::env(VIEW_SDC) w]
puts $file [join $output \n]
close $file
puts "wrote $::env(VIEW_SDC) from $source"
