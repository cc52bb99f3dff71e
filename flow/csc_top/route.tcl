# ============================================================================
# route.tcl
# Top global route, antenna repair and routed repair
# ============================================================================

read_db build/csc_top/cts.odb
source flow/csc_top/corners.tcl
set ::clock_tree_built 1
source flow/csc_top/flow_sdc.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
file mkdir build/csc_top/reports

# ----------------------------------------------------------------------------
# Macro antenna gates
# ----------------------------------------------------------------------------
# The SRAM LEF and the partition abstract give their inputs no gate area, so
# the antenna check would pass any wire into them. Each input gets the gate
# area of the run-time LEF copies that sign-off reads (0.06 um2).
set antenna_pins 0
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![$master isBlock]} continue
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm hasDefaultAntennaModel]} continue
            [$mterm createDefaultAntennaModel] addGateAreaEntry 0.06
            incr antenna_pins
        }
    }
}
puts "Macro input pins given a gate area: $antenna_pins"

# ----------------------------------------------------------------------------
# Detoured buffer chains
# ----------------------------------------------------------------------------
# Global placement can leave a repair buffer far off its net. In run 37
# place7481 stood at x 3,297 um on a bit of u_trim0's read data whose driver
# and register both lie west of x 1,500 um, so its chain of six buffers ran
# 4.2 mm for a span of 0.6 mm and missed setup by 0.692 ns at global route.
# A chain of single-load buffers whose hops add up to more than twice the
# span from its driver to its loads, plus 500 um, is removed, and the repair
# at global route buffers the net again along its own route.
proc pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc chain_buffer {inst} {
    if {![regexp {^sky130_fd_sc_hd__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} { return 0 }
    if {[$inst isDoNotTouch]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} { return 0 }
    }
    return 1
}

proc buffer_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Scan pins are not signal pins to odb, so a load is any pin but the driver
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [$iterm getSigType] ni {POWER GROUND}} { lappend loads $iterm }
    }
    return $loads
}

set detoured {}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![chain_buffer $inst]} continue
    set input_net ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] && [$iterm getSigType] ni {POWER GROUND}} { set input_net [$iterm getNet] }
    }
    set driver [net_driver $input_net]
    if {$driver eq ""} continue

    # A chain starts where the driver is no single-load buffer
    set driver_inst [$driver getInst]
    if {[chain_buffer $driver_inst] && [llength [net_loads [[buffer_output $driver_inst] getNet]]] == 1} continue

    set chain {}
    set hops 0
    set point [pin_point $driver]
    set current $inst
    while 1 {
        lappend chain $current
        set here [pin_point [buffer_output $current]]
        set hops [expr {$hops + [distance $point $here]}]
        set point $here
        set loads [net_loads [[buffer_output $current] getNet]]
        if {[llength $loads] != 1 || ![chain_buffer [[lindex $loads 0] getInst]]} break
        set current [[lindex $loads 0] getInst]
    }
    set far  0
    set last 0
    foreach load $loads {
        set far  [expr {max($far, [distance [pin_point $driver] [pin_point $load]])}]
        set last [expr {max($last, [distance $point [pin_point $load]])}]
    }
    set hops [expr {$hops + $last}]
    if {[llength $loads] && $hops > 2 * $far + 500 * $dbu} {
        puts [format "Detoured chain from %s/%s: %d buffers, %.0f um of hops for a span of %.0f um" \
            [$driver_inst getName] [[$driver getMTerm] getName] [llength $chain] \
            [expr {$hops / double($dbu)}] [expr {$far / double($dbu)}]]
        foreach buffer $chain { lappend detoured [$buffer getName] }
    }
}
if {[llength $detoured]} {
    remove_buffers {*}$detoured
}
puts "Detoured chains: [llength $detoured] buffers removed"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
source flow/csc_top/layers.tcl
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Repair at global route stopped on an edge whose usage had wrapped below
# zero (GRT-0229, usage 65535, run 12), with the tree's non-default rules
# on 134 clock nets, as the partition's stopped on GRT-0183. The clock nets are
# routed with the default rule.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

# The first pass keeps its congestion map for the record. The final judgement
# reads the map of the last, incremental pass, which the router writes only
# where congestion is left. With 20 rip-up iterations two gcells at the top
# of the east end slot stayed one vertical track over (run 37), and antenna
# repair then left no global route to estimate from (EST-0005); 50 clear them.
global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file build/csc_top/reports/route_congestion_first.rpt -verbose

proc overflow_count {file_name} {
    if {![file exists $file_name]} { return 0 }
    return [regexp -all -line {^violation type:} [read [open $file_name]]]
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_antennas -report_file build/csc_top/reports/route_antennas_global.rpt
detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Repair at global route
# ----------------------------------------------------------------------------
# The diodes load their nets, and in run 9 the routed slew reached 4.0 ns
# on nets that had passed before antenna repair. Slew and capacitance are
# repaired again on the routed wire lengths, with the diodes in place. With
# 20% slew margin, 38 pins of long diode-laden nets still missed after
# detailed routing and the ECO stage (run 14a). 50% strung repeaters on scan
# chain 0's return to its port instead, and missed setup there by 0.200 ns
# at global route (run 14c), so 20% stays. Setup is repaired again on the
# same wires. The new cells are routed incrementally, and the port side of
# each row net stays untouched as in the earlier stages.
estimate_parasitics -global_routing
set row_nets [get_nets {row_pixels[*] row_strobe[*]}]
set_dont_touch $row_nets
set congestion build/csc_top/reports/route_congestion.rpt
file delete $congestion
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -skip_pin_swap
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $congestion
global_connect
unset_dont_touch $row_nets

estimate_parasitics -global_routing
set timing_summary build/csc_top/reports/groute_timing.txt
set timing_paths   build/csc_top/reports/groute_paths.txt
source flow/csc_top/timing_report.tcl

# Detailed routing starts only from a clean global route with the clocks'
# setup close to met. The reset bounds are left out of this judgement,
# since their input delay carries the tree's mean latency whatever the
# layout does.
set overflow [overflow_count $congestion]
set worst 1e9
foreach group {clk_det clk_ahb} {
    set worst [expr {min($worst, [lindex [group_slack $group max ss_100C_1v60] 0])}]
}
puts [format "Global route: %d overflowed gcells, setup WNS %.3f ns" $overflow $worst]
write_db build/csc_top/grouted.odb
write_guides build/csc_top/route.guide
if {$overflow > 0 || $worst < -0.1} {
    error "route: global route not ready for detailed routing ($overflow overflows, WNS [format %.3f $worst] ns)"
}
