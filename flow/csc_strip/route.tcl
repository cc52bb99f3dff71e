# ============================================================================
# route.tcl
# Partition global and detailed routing on met1 to met4
# ============================================================================

read_db build/csc_strip/cts.odb
source flow/csc_strip/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/csc_strip/func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

set slow    ss_100C_1v60
set fast    ff_n40C_1v95
set reports build/csc_strip/reports
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc report_slack {stage} {
    global slow fast
    set setup_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $slow] max]]
    set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $slow] max]]
    set hold_wns  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $fast] min]]
    set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $fast] min]]
    puts [format "%s timing: setup WNS %.3f ns TNS %.3f ns at %s, hold WNS %.3f ns TNS %.3f ns at %s" \
        $stage $setup_wns $setup_tns $slow $hold_wns $hold_tns $fast]
    return [list $setup_wns $hold_wns]
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Repair at global route stopped on a clock net with the tree's non-default
# rules in place (GRT-0183, heap underflow), so the clock nets are routed
# with the default rule.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

source flow/csc_strip/layers.tcl

global_route -congestion_report_file $reports/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_slack "Global route"

# Slew and capacitance keep 40% in hand for the diodes that the antenna
# rounds add and for the detailed router's detours. With 20%, a detour
# took an a31oi_1 to 67 fF against its limit of 40 fF and its load to a
# slew of 2.4 ns at sign-off (run 7).
repair_design -slew_margin 40 -cap_margin 40
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

# Hold was repaired with margin on the tree, so only true misses are
# mended here, and setup goes last to win back what the hold cells cost.
# Sign-off read the clock-gate enable paths 0.10 ns slower than this
# estimate (run 4), so setup is repaired to 0.15 ns.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0.02
repair_timing -setup -repair_tns 100 -setup_margin 0.15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The ratio margin of 30% leaves room for the detailed router's detours.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
check_antennas -report_file $reports/grt_antennas.rpt

# ----------------------------------------------------------------------------
# Judge the global route
# ----------------------------------------------------------------------------
# Detailed routing starts only on a clean global route with timing close to
# met, so a run that will not converge stops here with its database saved.
estimate_parasitics -global_routing
lassign [report_slack "Repaired global route"] setup_wns hold_wns
report_checks -path_delay max -scenes $slow -group_path_count 10 -fields {slew cap fanout} \
    > $reports/grt_setup.rpt
report_checks -path_delay min -scenes $fast -group_path_count 10 > $reports/grt_hold.rpt
write_guides build/csc_strip/route.guide
write_db build/csc_strip/grt.odb

if {$setup_wns < -0.1 || $hold_wns < -0.02} {
    error "route: timing at global route is too far from closure to start detailed routing"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set route_args [list -output_drc $reports/route_drc.rpt -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args
write_db build/csc_strip/droute.odb

# Diodes added here reroute their nets, so each round is routed again
set round 0
while {[check_antennas] && $round < 3} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1
    detailed_route {*}$route_args
    incr round
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set markers 0
if {[file exists $reports/route_drc.rpt]} {
    set channel [open $reports/route_drc.rpt]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" [string trim $line]]} { incr markers }
    }
    close $channel
}
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
puts "Detailed route: $markers DRC markers, $antennas antenna violations"
report_design_area

if {$markers || $antennas || ![design_is_routed]} {
    write_db build/csc_strip/route_failed.odb
    error "route: $markers DRC markers, $antennas antenna violations, or nets left unrouted"
}

write_db build/csc_strip/routed.odb
