# ============================================================================
# cts.tcl
# Partition clock tree and repair on the tree
# ============================================================================

read_db build/csc_strip/placed.odb
source flow/csc_strip/corners.tcl
read_sdc constraints/csc_strip/func.sdc
unset_case_analysis [get_ports scan_en]

set slow ss_100C_1v60
set fast ff_n40C_1v95

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree builder follows clk_det through the 13 clock gates and gives each
# gated net a tree of its own. Its dummy loads are left out, because it
# looks for their masters in the wrong corner's library and stops (CTS-0118).
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Eight groups along the middle of the core, one in each eighth of its
# width. They come after the scan stitch and before the tree, as at the top.
source flow/common/spares.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set spare_points {}
for {set index 0} {$index < 8} {incr index} {
    lappend spare_points [list \
        [expr {([$core xMin] + [$core dx] * (2 * $index + 1) / 16.0) / $dbu}] \
        [expr {([$core yMin] + [$core dy] / 2.0) / $dbu}]]
}
file mkdir build/csc_strip/reports
insert_spare_groups $spare_points build/csc_strip/reports/spares.txt
detailed_placement
check_placement

clock_tree_synthesis \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -sink_clustering_enable \
    -dont_use_dummy_load \
    -repair_clock_nets

# ----------------------------------------------------------------------------
# Wide leaves
# ----------------------------------------------------------------------------
# The tree builder can group the last registers of a gated net into one
# leaf on both sides of its buffer. One such leaf reached 330 um west and
# 180 um east and gave 152 ps of clock slew at the typical corner, where
# sign-off allows 150 (run 7). The loads on the far side of a leaf that
# reaches beyond 250 um move to a clkbuf_8 of their own at their centroid,
# fed from the same net as the leaf. Buffers that drive other clock buffers
# are branches of the tree and keep their loads.
set block [ord::get_db_block]
set reach_limit [expr {250 * [$block getDbUnitsPerMicron]}]
set leaves {}
foreach inst [$block getInsts] {
    if {[string match *clkbuf* [[$inst getMaster] getName]]} { lappend leaves $inst }
}
foreach leaf $leaves {
    set output_net [[$leaf findITerm X] getNet]
    if {$output_net eq "NULL"} continue
    lassign [$leaf getLocation] leaf_x leaf_y
    set sides {west {} east {}}
    set reach {west 0 east 0}
    set branch 0
    foreach iterm [$output_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string match *clkbuf* [[[$iterm getInst] getMaster] getName]]} { set branch 1 }
        lassign [[$iterm getInst] getLocation] x y
        set side [expr {$x < $leaf_x ? "west" : "east"}]
        dict lappend sides $side $iterm
        dict set reach $side [expr {max([dict get $reach $side], abs($x - $leaf_x) + abs($y - $leaf_y))}]
    }
    set far [expr {[dict get $reach west] > [dict get $reach east] ? "west" : "east"}]
    set moved [dict get $sides $far]
    if {$branch || [dict get $reach $far] <= $reach_limit || [llength $moved] == [llength [$output_net getITerms]] - 1} continue

    set sum_x 0
    set sum_y 0
    foreach iterm $moved {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set name [$leaf getName]
    set split [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8] ${name}_split_buffer]
    $split setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    $split setPlacementStatus PLACED
    [$split findITerm A] connect [[$leaf findITerm A] getNet]
    set split_net [odb::dbNet_create $block ${name}_split]
    $split_net setSigType CLOCK
    [$split findITerm X] connect $split_net
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $split_net
    }
    puts [format "Wide leaf %s: %d %s loads up to %.0f um away moved to %s" $name [llength $moved] $far \
        [expr {[dict get $reach $far] / double([$block getDbUnitsPerMicron])}] [$split getName]]
}
global_connect

detailed_placement

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------
# Reading the SDC again moves every port delay to the register nearest the
# mean clock arrival, which is what the top balances its own tree against.
set ::clock_tree_built 1
read_sdc constraints/csc_strip/func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Setup is repaired to 0.3 ns here because global-route parasitics read the
# long port paths about that much slower than the placement estimate. Hold
# keeps 0.05 ns for sign-off's extraction. A margin of 0.08 put a 1.2 ns
# delay cell on east_pixel_in[7], which then failed setup at global route.
repair_timing -setup -repair_tns 100 -setup_margin 0.3
repair_timing -hold -hold_margin 0.05
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Tree and timing at both corners
# ----------------------------------------------------------------------------
estimate_parasitics -placement

set insertion [mean_clock_arrival clk_det $slow]
set earliest  1e9
set latest    -1e9
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    set earliest [expr {min($earliest, $arrival)}]
    set latest   [expr {max($latest, $arrival)}]
}
puts [format "Clock tree: mean insertion %.3f ns at %s, register arrivals %.3f to %.3f ns" \
    $insertion $slow $earliest $latest]

set setup_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $slow] max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $slow] max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $fast] min]]
puts [format "Tree timing: setup WNS %.3f ns TNS %.3f ns at %s, hold WNS %.3f ns at %s" \
    $setup_wns $setup_tns $slow $hold_wns $fast]

report_clock_latency -clocks clk_det -scenes $slow > build/csc_strip/reports/cts_latency.rpt
report_clock_skew -setup -scenes $slow >> build/csc_strip/reports/cts_latency.rpt
report_clock_skew -hold -scenes $fast >> build/csc_strip/reports/cts_latency.rpt
report_checks -path_delay max -scenes $slow -group_path_count 10 -fields {slew cap fanout} \
    > build/csc_strip/reports/cts_setup.rpt
report_checks -path_delay min -scenes $fast -group_path_count 10 \
    > build/csc_strip/reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > build/csc_strip/reports/cts_electrical.rpt
report_design_area

write_db build/csc_strip/cts.odb
