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

# PORT REGISTERS AND THEIR CLOCK GATES
# The registers at the stream pins, reached from each pin through buffers and inverters only, and the clock gates
# on their clock paths.
set block [ord::get_db_block]
proc passes {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_dlygate* $master]}
}
proc register {inst} {
    expr {[$inst findITerm CLK] ne "NULL" && ![string match *lgcp* [[$inst getMaster] getName]]}
}
set port_registers {}
foreach bterm [$block getBTerms] {
    if {![string match s_samples_* [$bterm getName]] && ![string match s_resp_* [$bterm getName]] \
            && ![string match m_soft_* [$bterm getName]]} continue
    set frontier [list [$bterm getNet]]
    while {[llength $frontier] > 0} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$bterm getIoType] eq "INPUT" && [$iterm isOutputSignal]} continue
            if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} continue
            if {[register $inst]} {
                dict set port_registers [$inst getName] $inst
            } elseif {[passes $inst]} {
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] != [$iterm isOutputSignal] && [$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
                        lappend frontier [$other getNet]
                    }
                }
            }
        }
    }
}
proc clock_gates {clock_pin} {
    set gates {}
    set net [$clock_pin getNet]
    while {$net ne "NULL"} {
        set driver "NULL"
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "NULL"} break
        if {[string match *lgcp* [[$driver getMaster] getName]]} {
            lappend gates [$driver getName]
            set net [[$driver findITerm CLK] getNet]
        } else {
            set net [[$driver findITerm A] getNet]
        }
    }
    return $gates
}
set port_gates {}
dict for {name inst} $port_registers {
    foreach gate [clock_gates [$inst findITerm CLK]] { dict set port_gates $gate 1 }
}
puts "port registers: [dict size $port_registers], behind [dict size $port_gates] clock gates"

# A register behind a clock gate that also clocks port registers shares their clock path below that gate, and the
# timer's removal of common-path pessimism then credits the port paths with that share, which the mean arrival
# does not. Such a register is passed over for the one nearest the mean at both corners among the registers that
# share no clock gate with a port register.
proc shares_port_gate {pin} {
    foreach gate [clock_gates [sta::sta_to_db_pin $pin]] {
        if {[dict exists $::port_gates $gate]} { return 1 }
    }
    return 0
}
proc apart_reference {clock} {
    set off {}
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        set mean [::clock_arrival::mean $pins]
        dict for {pin time} $pins {
            if {![info exists ::shared($pin)]} { set ::shared($pin) [shares_port_gate $pin] }
            if {!$::shared($pin)} { dict lappend off $pin [expr {abs($time - $mean)}] }
        }
    }
    if {![dict size $off]} { error "every register of $clock shares a clock gate with a port register" }
    set ranked [lmap {pin gaps} $off { list [tcl::mathfunc::max {*}$gaps] [get_full_name $pin] $pin }]
    return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
}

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
    if {[shares_port_gate $pin]} {
        puts "reference: [get_full_name $pin] shares a clock gate with port registers and is passed over"
        set pin [apart_reference $clock]
    }
    puts "FIGURE reference_shares_port_gate_$variable [shares_port_gate $pin]"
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
