# ============================================================================
# path_table.tcl
# Worst paths and clock arrivals of one level at one corner
# ============================================================================

# One sta session, run from the project root:
#   TABLE_LEVEL=csc_strip|csc_top|flat  TABLE_CORNER=ss_100C_1v60|tt_025C_1v80|ff_n40C_1v95
#   TABLE_NETLIST, TABLE_SPEF (the level's final netlist and extracted SPEF
#   at that corner, as signoff run writes them), TABLE_OUT (a folder).
#   flat reads the top's netlist and SPEF with four copies of the
#   partition's, TABLE_STRIP_NETLIST and TABLE_STRIP_SPEF, as check-flat does.
# Writes TABLE_OUT/LEVEL_CORNER_setup.rpt and _hold.rpt, the worst path of
# each of the five worst endpoints in the func mode with input pins, and
# TABLE_OUT/LEVEL_CORNER_clocks.txt, the clock arrival at the level's own
# registers. flow/common/path_table.py reads them. Any missing input or
# empty result stops the session with an error.

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "path table: $name is not set"
    }
    return $::env($name)
}

set level   [setting TABLE_LEVEL]
set corner  [setting TABLE_CORNER]
set netlist [setting TABLE_NETLIST]
set spef    [setting TABLE_SPEF]
set out     [setting TABLE_OUT]
set stem    $out/${level}_$corner

set design [expr {$level eq "flat" ? "csc_top" : $level}]
set kit  $::env(PDK_ROOT)/sky130A/libs.ref
set libs [list $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib]
set netlists [list $netlist]
set strips {u_strip0 u_strip1 u_strip2 u_strip3}
if {$design eq "csc_top"} {
    lappend libs build/csc_top/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
}
if {$level eq "csc_top"} {
    lappend libs build/csc_strip/csc_strip_$corner.lib
} elseif {$level eq "flat"} {
    set netlists [list [setting TABLE_STRIP_NETLIST] $netlist]
    set strip_spef [setting TABLE_STRIP_SPEF]
    lappend spef $strip_spef
}
foreach path [list {*}$libs {*}$netlists {*}$spef constraints/$design/func.sdc] {
    if {![file readable $path]} { error "path table: $path is missing" }
}

foreach lib $libs { read_liberty $lib }
foreach file $netlists { read_verilog $file }
link_design $design
read_spef [lindex $spef 0]
if {$level eq "flat"} {
    foreach strip $strips { read_spef -path $strip $strip_spef }
}
set ::clock_tree_built 1
read_sdc constraints/$design/func.sdc
set_propagated_clock [all_clocks]
file mkdir $out

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
# Five endpoints a path group, each with its worst path; the table takes the
# five worst of all groups. Setup at every corner and hold at every corner,
# so that the table can name the corner that each check is judged at.
foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} { error "path table: no $check path in $level at $corner" }
    report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 \
        -fields {input_pins fanout} -digits 4 > ${stem}_$check.rpt
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# The latency of every register of the level, SRAMs and partitions left out,
# from the sign-off helper that the port constraints use: the midpoint of
# the early and late arrival of each register's active edge. The flat
# design counts the partitions' registers too and leaves out the lockup
# latches, as check-flat does.
set macros [dict get {
    csc_strip {}
    csc_top   {sky130_sram_2kbyte_1rw1r_32x512_8 csc_strip}
    flat      {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_fd_sc_hd__dlxtn_1 sky130_fd_sc_hd__dlxtn_2 sky130_fd_sc_hd__dlxtn_4}
} $level]
set latencies [::clock_arrival::latencies $macros]
set table [open ${stem}_clocks.txt w]
puts $table [format "%-8s %-14s %9s %9s %9s %7s" clock corner "min ns" "mean ns" "max ns" sinks]
foreach clock [lsort [lmap object [all_clocks] { if {[$object is_virtual]} continue; get_name $object }]] {
    if {![dict exists $latencies $clock]} { error "path table: $clock reaches no register of $level" }
    set times {}
    dict for {pin corners} [dict get $latencies $clock] {
        # The session has one corner, which sta names default
        if {[dict size $corners] != 1} { error "path table: [dict size $corners] corners at [get_full_name $pin]" }
        lappend times [expr {1e9 * [lindex [dict values $corners] 0]}]
    }
    puts $table [format "%-8s %-14s %9.3f %9.3f %9.3f %7d" $clock $corner \
        [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::max {*}$times] [llength $times]]
}
close $table
puts [read [open ${stem}_clocks.txt]]
