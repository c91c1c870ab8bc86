source flow/settings.tcl

foreach lib [concat $slow_libs $fast_libs] { read_liberty $lib }
read_db $::env(ECO_START_ODB)
set ::clock_tree_built 1
source flow/scenes.tcl
set_propagated_clock [all_clocks]
read_extracted $::env(ECO_START_STEM)
report_stage pairing_before

set block [ord::get_db_block]
set db [ord::get_db]
set touched_nets {}
set removed_cells {}

proc touch {net reason} {
    if {$net ne "NULL" && [dict exists $::start_nets [$net getName]]} { dict lappend ::touched_nets [$net getName] $reason }
}

# RELEASE CELLS
# Every cell of the routed layout is recorded with its master and place, and stays locked while the added
# cells are legalised.
remove_fillers
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set start_nets {}
foreach net [$block getNets] { dict set start_nets [$net getName] 1 }
global_route -start_incremental

# REGISTERS BY RTL NAME
# The netlist names a register by its RTL name and a suffix for its kind, which the added logic does not need.
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+$} [$inst getName] -> base]} { dict set registers [string map {\\ {}} $base] $inst }
}

proc register_net {name pin} {
    if {![dict exists $::registers $name]} { error "eco: no register $name in the netlist" }
    set net [[[dict get $::registers $name] findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco: $name has nothing on $pin" }
    return $net
}

# PORTS OF THE ADDED LOGIC
# Each input of the added logic is a net of the release, found through the register that drives or reads it.
set inputs {}
dict set inputs clk [register_net u_sequencer.load_active CLK]
dict set inputs rst_n [register_net u_sequencer.load_active RESET_B]
dict set inputs load_active [register_net u_sequencer.load_active Q]
dict set inputs samples_release_in [register_net u_sequencer.samples_release D]
dict set inputs responses_release_in [register_net u_sequencer.responses_release D]
for {set bit 0} {$bit < 4} {incr bit} {
    dict set inputs slot_state\[$bit\] [register_net u_sequencer.slot_state\[$bit\] Q]
    dict set inputs samples_number\[$bit\] [register_net u_sample_ingress.samples_number\[$bit\] Q]
    dict set inputs responses_number\[$bit\] [register_net u_config_decoder.received_number\[$bit\] Q]
}

# Each output replaces the net on a pin of the release.
set outputs {}
dict set outputs samples_release [list [[dict get $registers u_sequencer.samples_release] findITerm D]]
dict set outputs responses_release [list [[dict get $registers u_sequencer.responses_release] findITerm D]]

# ADDED CELLS
# The synthesised netlist of the added logic is read as a list of gates. Its registers join the sequencer under
# their RTL names, with the suffix that the main synthesis gives an enabled register, and become scan flops. Every
# other gate and net is named under pairing_eco.
set file [open $::env(ECO_NETLIST)]
set text [read $file]
close $file
regsub -all {/\*.*?\*/} $text {} text
set gates [regexp -all -inline {\n\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\(([^;]*)\);} $text]

# The database keeps the brackets of a bit select escaped in a flat name.
proc escape {name} { string map {[ \\[ ] \\]} $name }
proc clean {name} { string trim [string trimleft [string trim $name] \\] }

set nets {}
proc eco_net {name} {
    global block inputs nets
    if {[dict exists $inputs $name]} { return [dict get $inputs $name] }
    if {![dict exists $nets $name]} {
        dict set nets $name [odb::dbNet_create $block [escape "pairing_eco.$name"]]
    }
    return [dict get $nets $name]
}

set added {}
set new_flops {}
set scan_master [$db findMaster $scan_flop]
foreach {all master name pins} $gates {
    set name [clean $name]
    if {$master eq $plain_flop} {
        regexp {^(.*)\$_[A-Z0-9_]+$} $name -> base
        set inst [odb::dbInst_create $block $scan_master [escape "u_sequencer.$base\$_DFFE_PP0P_"]]
        lappend new_flops $inst
    } else {
        set inst [odb::dbInst_create $block [$db findMaster $master] [escape "pairing_eco.$name"]]
    }
    if {$inst eq "NULL"} { error "eco: could not add $master $name" }
    lappend added $inst
    foreach {all pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
        set net [clean $net]
        if {$net eq ""} continue
        if {[regexp {^1'b[01]$} $net]} { error "eco: constant on $name/$pin" }
        set target [eco_net $net]
        [$inst findITerm $pin] connect $target
        if {[dict exists $inputs $net] && $net ni {clk rst_n}} { touch $target "new load" }
    }
}

proc sequential {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match sg13g2_*df* $master] || [string match sg13g2_*lgcp* $master] || [$inst isBlock]}
}

# Registers and clock gates whose input logic passes the given gate.
proc registers_after {gate} {
    set found {}
    set visited [dict create [$gate getName] 1]
    set frontier [list $gate]
    while {[llength $frontier] > 0} {
        set inst [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isOutputSignal]} continue
                set next [$load getInst]
                if {[dict exists $visited [$next getName]]} continue
                dict set visited [$next getName] 1
                if {[sequential $next]} { lappend found [$next getName] } else { lappend frontier $next }
            }
        }
    }
    return $found
}

# REWIRED PINS
# The pins that the added logic now drives leave their old nets, which the added logic reads.
set released {}
set touched_registers {}
dict for {port iterms} $outputs {
    set target [dict get $nets $port]
    foreach iterm $iterms {
        set old [$iterm getNet]
        touch $old "load moved to the added logic"
        if {[sequential [$iterm getInst]]} {
            dict lappend touched_registers [[$iterm getInst] getName] "input from the added logic"
        } else {
            foreach register [registers_after [$iterm getInst]] {
                dict lappend touched_registers $register "logic through [[$iterm getInst] getName]"
            }
        }
        $iterm disconnect
        $iterm connect $target
        lappend released $old
    }
}

# Gates that fed only the released pins go, back to the first gate that still has another load. The old nets
# of this change keep the added logic as a load, so none goes here.
while {[llength $released] > 0} {
    set net [lindex $released 0]
    set released [lrange $released 1 end]
    if {[llength [$net getBTerms]] > 0} continue
    set driver "NULL"
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0 || $driver eq "NULL" || [sequential $driver]} continue
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend released [$iterm getNet]
            touch [$iterm getNet] "load removed"
        }
    }
    lappend removed_cells "[$driver getName] [[$driver getMaster] getName]"
    dict unset touched_nets [$net getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}
puts "eco: [llength $added] cells added, [llength $new_flops] of them scan flops, [llength $removed_cells] cells of the release removed"

# PLACEMENT
# The added flops start beside the load register, within reach of the slot clock's leaves. Placed by their pins
# alone they land between the sample port and the decoder, where no leaf lies within reach, and the leaf drivers
# then added on the slot clock's weak root slow the whole sequencer's clock. Each other added cell starts at the
# mean place of the pins it connects to, then the added cells are legalised around the locked cells of the release.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set place {}
set anchor [centre [dict get $registers u_sequencer.load_active]]
foreach inst $added { dict set place [$inst getName] {} }
foreach inst $new_flops { dict set place [$inst getName] $anchor }
for {set round 0} {$round < 30} {incr round} {
    foreach inst $added {
        if {$inst in $new_flops} continue
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[string match *CLK [[$iterm getMTerm] getName]] || [$iterm getMTerm] eq [[$inst getMaster] findMTerm RESET_B]} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                set name [$neighbour getName]
                if {[dict exists $place $name]} {
                    set at [dict get $place $name]
                    if {$at eq {}} continue
                } else {
                    set at [centre $neighbour]
                }
                incr sum_x [lindex $at 0]
                incr sum_y [lindex $at 1]
                incr count
            }
        }
        if {$count > 0} { dict set place [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
    }
}
foreach inst $added {
    set at [dict get $place [$inst getName]]
    if {$at eq {}} { error "eco: [$inst getName] connects to nothing placed" }
    $inst setLocation {*}$at
    $inst setPlacementStatus PLACED
}

proc lock_release {status} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::placed $name]} continue
        set was [lindex [dict get $::placed $name] 2]
        if {$was ne "PLACED"} continue
        $inst setPlacementStatus [expr {$status eq "locked" ? "LOCKED" : "PLACED"}]
    }
}
lock_release locked
detailed_placement
check_placement -verbose

# CLOCK AND RESET OF THE ADDED FLOPS
# Each added flop takes the leaf of the slot clock gate's tree nearest to it that has fewer than eight loads and
# lies within 150 um, and the reset net of the nearest sequencer register with a reset, so that no leaf or reset
# net of the release gains many loads and no leaf wire grows long.
proc clock_leaves {net} {
    while {1} {
        set driver "NULL"
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "NULL"} { error "eco: clock net [$net getName] has no driver" }
        if {[string match *lgcp* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    set leaves {}
    set frontier [list $net]
    while {[llength $frontier] > 0} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_inv_* $master]} {
                lappend frontier [[$inst findITerm Y] getNet]
            } elseif {[string match sg13g2_buf_* $master]} {
                lappend frontier [[$inst findITerm X] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                incr sinks
            }
        }
        if {$sinks > 0} { lappend leaves $net }
    }
    return $leaves
}
proc net_loads {net} {
    llength [lsearch -all [lmap iterm [$net getITerms] { $iterm isInputSignal }] 1]
}
proc net_driver_centre {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [centre [$iterm getInst]] } }
}
# The sequencer's registers without a reset have their clear tied high, so they are left out.
set sequencer_flops {}
dict for {name inst} $registers {
    if {![string match u_sequencer.* $name]} continue
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} continue
    set driver [lindex [lmap iterm [[$reset getNet] getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
    if {$driver eq "" || [string match sg13g2_tie* [[$driver getMaster] getName]]} continue
    lappend sequencer_flops $inst
}
if {[llength $sequencer_flops] == 0} { error "eco: no sequencer register with a reset" }
set clock_buffers {}
set leaf_reach [expr {150 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
proc distance_to {net x y} {
    lassign [net_driver_centre $net] nx ny
    expr {abs($nx - $x) + abs($ny - $y)}
}
foreach flop $new_flops {
    lassign [centre $flop] x y
    set clock [$flop findITerm CLK]
    set leaves [clock_leaves [$clock getNet]]
    set best {}
    foreach leaf [concat $leaves [lmap twin $clock_buffers { [$twin findITerm Y] getNet }]] {
        set distance [distance_to $leaf $x $y]
        if {[net_loads $leaf] >= 8 || $distance > $leaf_reach} continue
        if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $leaf] }
    }
    if {$best ne {}} {
        set leaf [lindex $best 1]
    } else {
        # No leaf with room lies within reach, so a leaf driver gets a twin on its parent net, the parent with room
        # nearest to the flop. The twin moves to the middle of its sinks below.
        set best {}
        foreach sibling $leaves {
            set driver [lindex [lmap iterm [$sibling getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
            set parent [[$driver findITerm A] getNet]
            if {[net_loads $parent] >= 8} continue
            set distance [distance_to $sibling $x $y]
            if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $driver $parent] }
        }
        if {$best eq {}} { error "eco: no parent net with room for a leaf driver near [$flop getName]" }
        lassign $best distance driver parent
        set name "clkbuf_pairing_[llength $clock_buffers]"
        set twin [odb::dbInst_create $block [$driver getMaster] $name]
        set leaf [odb::dbNet_create $block "clknet_pairing_[llength $clock_buffers]"]
        $leaf setSigType CLOCK
        [$twin findITerm A] connect $parent
        [$twin findITerm Y] connect $leaf
        $twin setLocation $x $y
        $twin setPlacementStatus PLACED
        lappend added $twin
        lappend clock_buffers $twin
        touch $parent "new clock buffer $name"
    }
    $clock disconnect
    $clock connect $leaf
    set best {}
    foreach register $sequencer_flops {
        lassign [centre $register] rx ry
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance [[$register findITerm RESET_B] getNet]] }
    }
    set reset [$flop findITerm RESET_B]
    $reset disconnect
    $reset connect [lindex $best 1]
}

foreach twin $clock_buffers {
    set sinks [lmap iterm [[[$twin findITerm Y] getNet] getITerms] { expr {[$iterm isInputSignal] ? [centre [$iterm getInst]] : [continue]} }]
    $twin setLocation [expr {round([tcl::mathop::+ {*}[lmap at $sinks { lindex $at 0 }]] / double([llength $sinks]))}] \
        [expr {round([tcl::mathop::+ {*}[lmap at $sinks { lindex $at 1 }]] / double([llength $sinks]))}]
}
puts "eco: [llength $clock_buffers] leaf drivers added"

# SCAN CHAINS
# Each chain is walked from its scan input through scan data pins, buffers and inverters.
proc chain_members {net} {
    set members {}
    while {1} {
        set next "NULL"
        set frontier [list $net]
        while {[llength $frontier] > 0 && $next eq "NULL"} {
            set current [lindex $frontier 0]
            set frontier [lrange $frontier 1 end]
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SCD"} { set next $inst; break }
                set master [[$inst getMaster] getName]
                if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                    lappend frontier [[$inst findITerm X] getNet]
                } elseif {[string match sg13g2_inv_* $master]} {
                    lappend frontier [[$inst findITerm Y] getNet]
                }
            }
        }
        if {$next eq "NULL"} break
        lappend members $next
        set net [[$next findITerm Q] getNet]
    }
    return $members
}
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend chains [chain_members [[$block findBTerm "scan_in\[$chain\]"] getNet]]
}
puts "eco: chain lengths before [lmap members $chains { llength $members }]"

# Each added flop joins the chain that is shortest after the flops already given, choosing among the shortest the
# chain with a member nearest to it. It goes behind that member, where the member's output drives the next scan
# data pin directly, so no hold buffer of the release is cut out. The new flop's scan enable comes from the same net.
set lengths [lmap members $chains { llength $members }]
set spliced 0
foreach flop $new_flops {
    set shortest [tcl::mathfunc::min {*}$lengths]
    lassign [centre $flop] x y
    set best {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        if {[lindex $lengths $chain] != $shortest} continue
        set members [lindex $chains $chain]
        for {set index 0} {$index < [llength $members] - 1} {incr index} {
            set member [lindex $members $index]
            set next [lindex $members [expr {$index + 1}]]
            set link [[$member findITerm Q] getNet]
            if {[[$next findITerm SCD] getNet] ne $link} continue
            lassign [centre $member] mx my
            set distance [expr {abs($mx - $x) + abs($my - $y)}]
            if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $chain $index] }
        }
    }
    lassign $best distance chain index
    set members [lindex $chains $chain]
    set member [lindex $members $index]
    set next [lindex $members [expr {$index + 1}]]
    set link [[$member findITerm Q] getNet]
    [$flop findITerm SCD] connect $link
    [$flop findITerm SCE] connect [[$member findITerm SCE] getNet]
    [$next findITerm SCD] disconnect
    [$next findITerm SCD] connect [[$flop findITerm Q] getNet]
    if {[dict exists $placed [$next getName]]} { dict lappend touched_registers [$next getName] "scan data from [$flop getName]" }
    touch $link "scan data of [$flop getName]"
    touch [[$member findITerm SCE] getNet] "scan enable of [$flop getName]"
    lset chains $chain [linsert $members [expr {$index + 1}] $flop]
    lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
    incr spliced
}
foreach iterm [concat [lmap flop $new_flops { $flop findITerm CLK }] [lmap flop $new_flops { $flop findITerm RESET_B }]] {
    touch [$iterm getNet] "new sink"
}
puts "eco: chain lengths after [lmap members $chains { llength $members }]"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    puts "scan: chain $chain, [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}

# REPAIR
# Only the added cells and the nets that the change touched may be sized or buffered.
set added_names [lmap inst $added { $inst getName }]
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach inst $added { unset_dont_touch [get_cells -quiet [$inst getName]] }
foreach net [$block getNets] {
    set name [$net getName]
    if {[string match pairing_eco.* $name] || [dict exists $touched_nets $name]} {
        if {[$net getSigType] eq "CLOCK"} continue
        unset_dont_touch [get_nets -quiet $name]
    }
}
repair_slew
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement -verbose
lock_release placed
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# CHANGED CELLS
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} { lappend changed_cells "$name added [[$inst getMaster] getName]"; continue }
    lassign [dict get $placed $name] master location
    if {$master ne [[$inst getMaster] getName]} { lappend changed_cells "$name resized $master [[$inst getMaster] getName]" }
    if {$location ne [$inst getLocation]} { lappend changed_cells "$name moved" }
}

# REROUTE
# Every net on an added cell, and every net of the release that gained or lost a pin, loses its wires and is
# routed again.
set reroute {}
foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]] && [lindex [dict get $placed [$inst getName]] 0] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set reroute [$net getName] $net }
    }
}
dict for {name reasons} $touched_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set reroute $name $net }
}
dict for {name net} $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $reroute] nets rerouted"
global_route -end_incremental -congestion_report_file $build/pairing_congestion.rpt
filler_placement $fill_cells
global_connect
detailed_route -output_drc $build/pairing_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
check_antennas -report_file $build/pairing_antennas.rpt

write_db $build/9_eco.odb
write_def $build/9_eco.def

# TOUCHED CELLS AND NETS OF THE RELEASE
set list [open $build/pairing_touched.txt w]
foreach line $removed_cells { puts $list "cell removed $line" }
foreach line $changed_cells { if {![string match *added* $line]} { puts $list "cell $line" } }
dict for {name reasons} $touched_registers { puts $list "register [string map {\\ {}} $name] [lsort -unique $reasons]" }
foreach inst $new_flops { puts $list "register [string map {\\ {}} [$inst getName]] added, a clock sink of [[[$inst findITerm CLK] getNet] getName]" }
dict for {name reasons} $touched_nets { puts $list "net $name [lsort -unique $reasons]" }
foreach name [lsort [dict keys $reroute]] { puts $list "rerouted $name" }
close $list
puts "eco: [llength $changed_cells] cells added or changed, list in $build/pairing_touched.txt"
