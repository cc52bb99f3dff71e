# ============================================================================
# detail_route.tcl
# Top detailed route from the global route's guides
# ============================================================================

read_db build/csc_top/grouted.odb
read_guides build/csc_top/route.guide
set_routing_layers -signal met1-met4 -clock met3-met4
file mkdir build/csc_top/reports

set_thread_count 4
detailed_route -output_drc build/csc_top/reports/route_drc.rpt \
    -droute_end_iter 64 -verbose 1

# ----------------------------------------------------------------------------
# Antennas on the routed wires
# ----------------------------------------------------------------------------
# The detailed route lengthens some nets past what the global route's repair
# allowed, most of them into the SRAM inputs, whose gate area is small.
# Each round adds diodes and jumpers and routes the changed nets again.
set antenna_log build/csc_top/reports/route_antenna_rounds.txt
set rounds [open $antenna_log w]
for {set round 1} {$round <= 5} {incr round} {
    set violations [check_antennas]
    puts $rounds "round $round: $violations nets break the antenna rule"
    if {!$violations} break
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 10
    detailed_route -output_drc build/csc_top/reports/route_drc.rpt \
        -droute_end_iter 64 -verbose 1
}
close $rounds
puts [read [open $antenna_log]]

set markers [regexp -all -line {^violation type:} [read [open build/csc_top/reports/route_drc.rpt]]]
puts "Detailed route: $markers DRC markers"

check_antennas -report_file build/csc_top/reports/route_antennas.rpt
check_placement -verbose
global_connect

write_db build/csc_top/routed.odb
