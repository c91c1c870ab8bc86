package require cmdline

set options {
    {report.arg "" "hand-off report to write"}
    {rst.arg "" "table for the integration notes"}
    {plusargs.arg "" "plusargs shared by the three runs"}
    {run.arg "" "run name of the figures"}
}
set usage "power_report.tcl -report FILE -rst FILE -plusargs TEXT -run NAME LOAD TEST FOLDER ..."
if {[catch {array set option [cmdline::getoptions argv $options $usage]} message]} {
    puts "FAIL  $message"
    exit 1
}
foreach name {report rst plusargs run} {
    if {$option($name) eq ""} {
        puts "FAIL  -$name is missing"
        exit 1
    }
}

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

# RESULTS
# Every line of a result must be understood, and every figure must be there once.
set figure_keys {annotated_pct cell_mw clock_mw macro_mw total_mw}
set text_keys {netlist parasitics}

proc read_result {file} {
    global figure_keys text_keys
    if {![file exists $file]} { fail "no power result $file" }
    set stream [open $file]
    set number 0
    set result [dict create liberty {}]
    while {[gets $stream line] >= 0} {
        incr number
        if {[regexp {^(\w+) (-?[0-9]+(?:\.[0-9]+)?)$} $line -> key value] && $key in $figure_keys} {
            if {[dict exists $result $key]} { fail "$file:$number: $key is given twice" }
            dict set result $key $value
        } elseif {[regexp {^(\w+) (\S+)$} $line -> key value] && $key in $text_keys} {
            if {[dict exists $result $key]} { fail "$file:$number: $key is given twice" }
            dict set result $key $value
        } elseif {[regexp {^liberty (\S+\.lib)$} $line -> value]} {
            dict lappend result liberty $value
        } else {
            fail "$file:$number: line not understood: $line"
        }
    }
    close $stream
    foreach key [concat $figure_keys $text_keys] {
        if {![dict exists $result $key]} { fail "$file has no $key" }
    }
    if {![llength [dict get $result liberty]]} { fail "$file names no Liberty file" }
    return $result
}

proc read_window {file} {
    if {![file exists $file]} { fail "no window $file" }
    set stream [open $file]
    set lines [split [string trimright [read $stream] "\n"] "\n"]
    close $stream
    if {[llength $lines] != 1 || ![regexp {^(\d+) (\d+)$} [lindex $lines 0] -> from to] || $to <= $from} {
        fail "$file: line not understood: [lindex $lines 0]"
    }
    list $from $to
}

set loads {}
foreach {load test folder} $argv {
    if {$folder eq ""} { fail "each load needs a name, a test and a folder" }
    set result [read_result $folder/power.txt]
    dict set result window [read_window $folder/window.txt]
    dict set result test $test
    dict set loads $load $result
}
foreach load {full partial idle} {
    if {![dict exists $loads $load]} { fail "no $load load" }
}

# The three runs must have measured the same layout at the same corner.
set first [dict get $loads full]
dict for {load result} $loads {
    foreach key {netlist parasitics liberty} {
        if {[dict get $result $key] ne [dict get $first $key]} { fail "$load load differs from full load in $key" }
    }
}

proc sha {file} {
    if {[catch {exec sha256sum $file} output]} { fail "no sum of $file: $output" }
    string range [lindex $output 0] 0 11
}

proc grouped {value} {
    set text [format %d $value]
    while {[regsub {^(\d+)(\d{3})} $text {\1,\2} text]} {}
    return $text
}

# ROWS
set rows {}
foreach load {full partial idle} {
    set result [dict get $loads $load]
    lassign [dict get $result window] from to
    lappend rows [list $load "+test=[dict get $result test]" "[grouped $from] to [grouped $to]" \
        [format %.3f [expr {($to - $from) / 1000.0}]] \
        [format %.2f [dict get $result total_mw]] [format %.2f [dict get $result clock_mw]] \
        [format %.2f [dict get $result cell_mw]] [format %.2f [dict get $result macro_mw]] \
        [format %.1f [dict get $result annotated_pct]]]
}
set header {load "testbench run" "window (ns)" "length (us)" "total (mW)" "clock tree (mW)" \
    "standard cells (mW)" "SRAMs, estimate (mW)" "pins annotated (%)"}

proc table {header rows} {
    set widths [lmap column $header { string length $column }]
    foreach row $rows {
        set widths [lmap width $widths value $row { expr {max($width, [string length $value])} }]
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set lines [list $rule [string trimright [join [lmap width $widths value $header { format %-*s $width $value }] "  "]] $rule]
    foreach row $rows {
        lappend lines [string trimright [join [lmap width $widths value $row { format %-*s $width $value }] "  "]]
    }
    lappend lines $rule
    return $lines
}

set full [dict get $loads full]
set idle_pct [expr {100.0 * [dict get [dict get $loads idle] cell_mw] / [dict get $full cell_mw]}]
set partial_pct [expr {100.0 * [dict get [dict get $loads partial] total_mw] / [dict get $full total_mw]}]
set netlist [dict get $full netlist]
set parasitics [dict get $full parasitics]
set libraries [join [dict get $full liberty] ", "]
if {![regexp {_(typ|slow|fast)_(\d+)p(\d+)V_(m?)(\d+)C\.lib$} [lindex [dict get $full liberty] 0] -> corner volts \
        hundredths minus degrees]} {
    fail "no corner in [lindex [dict get $full liberty] 0]"
}
set corner_name [dict get {typ typical slow slow fast fast} $corner]
set corner_values [format "%s.%s V, %s%s C" $volts $hundredths [expr {$minus eq "m" ? "-" : ""}] $degrees]
set counting "The clock tree is report_power's clock group: the clock buffers, inverters and clock gates, with\
the switching power of the nets they drive, which includes the load of every register and SRAM clock pin.\
The registers' own clock power stays in their standard cells, and the SRAMs' in the SRAMs. Standard cells\
include the clock tree, and the total is standard cells and SRAMs."
set estimate "The SRAM figures are estimates, because they rest on the kit's typical SRAM model."

# HAND-OFF REPORT
set stream [open $option(report) w]
puts $stream "Telluride-JD power at idle, partial and full load (run $option(run))"
puts $stream ""
puts $stream "netlist      $netlist (sha256 [sha $netlist])"
puts $stream "parasitics   $parasitics (sha256 [sha $parasitics])"
puts $stream "corner       $corner_name, $corner_values: $libraries"
puts $stream "activity     gate-level testbench on the netlist, $option(plusargs), SAIF over each window"
puts $stream ""
puts $stream [join [table $header $rows] "\n"]
puts $stream ""
puts $stream [format "idle standard cells  %.1f%% of full load (the specification's limit is 15%%)" $idle_pct]
puts $stream [format "partial load total   %.1f%% of full load (the specification's limit is 45%%)" $partial_pct]
puts $stream ""
puts $stream $counting
puts $stream $estimate
close $stream

# TABLE OF THE INTEGRATION NOTES
set stream [open $option(rst) w]
puts $stream ".. Generated by scripts/power/power_report.tcl from the power results of $netlist\
(sha256 [sha $netlist]). Do not edit."
puts $stream ""
puts $stream [join [table [lrange $header 0 end-1] [lmap row $rows { lrange $row 0 end-1 }]] "\n"]
puts $stream ""
puts $stream "Run $option(run), at the $corner_name corner ($corner_values), from the testbench's activity on the final netlist with\
its extracted parasitics (``$option(plusargs)``). Idle standard-cell power is [format %.1f $idle_pct]% of full load\
and partial load [format %.1f $partial_pct]%. $estimate"
close $stream

puts "wrote $option(report) and $option(rst)"
puts [format "FIGURE power_full_clock_mw %.3f" [dict get $full clock_mw]]
