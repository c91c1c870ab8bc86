source flow/settings.tcl
set corner $::env(CLOCK_CORNER)
set layout_def $::env(CLOCK_DEF)
set layout_spef $::env(CLOCK_SPEF)
set result $::env(CLOCK_RESULT)

# ONE CORNER
# Each corner gets a session of its own, so that every arrival below is that corner's.
switch $corner {
    slow { set libs $slow_libs }
    fast { set libs $fast_libs }
    default {
        puts "ERROR unknown corner $corner"
        exit 1
    }
}
foreach lib $libs { read_liberty $lib }
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach file [list $layout_def $layout_spef] {
    if {![file exists $file]} {
        puts "ERROR no file $file"
        exit 1
    }
}
read_def $layout_def
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $layout_spef

# PARASITICS
# A SPEF that lacks nets still reads, and the arrivals would then rest on pin loads alone. Only drivers
# without a load, such as the response banks' unused output bits, may stay unannotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "ERROR the annotation report was not understood"
    exit 1
}
set missing {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
        set driver_pins 1
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
        set driver_pins 0
    } else {
        puts "ERROR unannotated driver $name not found"
        exit 1
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > $driver_pins} { lappend missing $name }
}
if {[llength $missing]} {
    puts "ERROR [llength $missing] driven nets have no parasitics in $layout_spef, first [lindex $missing 0]"
    exit 1
}

# ARRIVAL AT A CLOCK PIN
# The midpoint of the early and the late arrival, which takes out the 5% derates as the port budgets' mean
# arrival does.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        puts "ERROR no clock arrival at [get_full_name $pin]"
        exit 1
    }
    expr {($early + $late) / 2.0}
}

proc clock_pin {inst} {
    set pins [get_pins -of_objects $inst -filter "is_clock==1"]
    if {[llength $pins] != 1} {
        puts "ERROR [get_full_name $inst] has [llength $pins] clock pins"
        exit 1
    }
    return [lindex $pins 0]
}

proc spread {values} {
    set sum [tcl::mathop::+ {*}$values]
    list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
        [tcl::mathfunc::max {*}$values]
}

# REGISTERS AND SRAMS
# Clock gates are no sinks of the tree, and the SRAMs are listed apart.
set register_times {}
set sram_times {}
foreach pin [all_registers -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_clock_gate] || [get_property $inst is_macro]} continue
    lappend register_times [arrival $pin]
}
foreach pin [get_pins -hierarchical */A_CLK] {
    lappend sram_times [arrival $pin]
}
if {![llength $register_times] || ![llength $sram_times]} {
    puts "ERROR no register or no SRAM clock pin found"
    exit 1
}
lassign [spread $register_times] register_count register_min mean register_max
lassign [spread $sram_times] sram_count sram_min sram_mean sram_max

# PORT REGISTERS
# An input's registers end its paths, an output's start them. The clock, the reset and the scan ports are
# left out, since no stream budget applies to them in functional mode, and so are the supply pins. Input bits
# that the interface ignores have no path and are listed as unread.
set stream [open $result w]
puts $stream "corner $corner"
puts $stream [format "registers %d min %.3f mean %.3f max %.3f" $register_count $register_min $mean $register_max]
puts $stream [format "srams %d min %.3f max %.3f" $sram_count $sram_min $sram_max]

# The paths are read out before any arrival is asked for, because a new query frees them.
set groups {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[regexp {^(clk|rst_n|scan_\w+|test_mode)$} [regsub {\[\d+\]$} $name ""]]} continue
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $port -group_path_count 10000 -endpoint_path_count 1]
    } else {
        set paths [find_timing_paths -to $port -group_path_count 10000 -endpoint_path_count 1]
    }
    if {![llength $paths]} {
        puts $stream "unread $name"
        continue
    }
    set pins [lmap path $paths { get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}] }]
    foreach pin $pins {
        set inst [$pin instance]
        if {$inst eq "NULL" || [get_property $inst is_macro]} {
            puts "ERROR port $name reaches [get_full_name $pin], not a register"
            exit 1
        }
        dict set groups [regsub {\[\d+\]$} $name ""] $direction [get_full_name $inst] $inst
    }
}
dict for {group found} $groups {
    dict for {direction registers} $found {
        set times [lmap inst [dict values $registers] { arrival [clock_pin $inst] }]
        lassign [spread $times] count low average high
        puts $stream [format "port %s %s %d min %.3f max %.3f" $group $direction $count [expr {$low - $mean}] \
            [expr {$high - $mean}]]
    }
}
close $stream
puts [format "%s corner: %d registers from %.3f to %.3f ns, mean %.3f ns" $corner $register_count $register_min \
    $register_max $mean]
