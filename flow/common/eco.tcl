# ============================================================================
# eco.tcl
# Slew, capacitance and timing ECO on a routed database
# ============================================================================

set odb_in  $::env(ECO_ODB_IN)
set odb_out $::env(ECO_ODB_OUT)
set reports $::env(ECO_REPORTS)
set slow    ss_100C_1v60
set fast    ff_n40C_1v95
if {[info exists ::env(ECO_SLOW)]} { set slow $::env(ECO_SLOW) }
if {[info exists ::env(ECO_FAST)]} { set fast $::env(ECO_FAST) }
file mkdir $reports

# ----------------------------------------------------------------------------
# Extraction and figures
# ----------------------------------------------------------------------------
# OpenRCX rewrites the wire of every routed net it extracts into joined
# paths. The detailed router reads a turn into a point that carries an
# extension (the truncated end at a pin) as one diagonal segment and stops
# with DRT-1010 (run 7, on the exchange outputs at the west edge). With
# those nets' wires destroyed, it read the other rewritten wires as about
# 110,000 violations. Each corner is therefore extracted in a session of its
# own and read back as SPEF, so that this session keeps the wires exactly as
# the router wrote them.
proc extract_corners {odb stem} {
    foreach corner [list $::slow $::fast] {
        set ::env(EXTRACT_ODB)    $odb
        set ::env(EXTRACT_CORNER) $corner
        set ::env(EXTRACT_SPEF)   ${stem}_$corner.spef
        exec openroad -no_init -exit -threads [ord::thread_count] \
            flow/common/extract.tcl >& ${stem}_$corner.log
        read_spef -corner $corner ${stem}_$corner.spef
    }
}

proc count_violators {report} {
    set channel [open $report]
    set count [regexp -all -line {\(VIOLATED\)$} [read $channel]]
    close $channel
    return $count
}

proc report_figures {stage} {
    global slow fast reports
    set slow_scene [sta::find_scene $slow]
    set fast_scene [sta::find_scene $fast]
    dict set figures setup_wns [sta::time_sta_ui [sta::worst_slack_scene $slow_scene max]]
    dict set figures setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow_scene max]]
    dict set figures hold_wns  [sta::time_sta_ui [sta::worst_slack_scene $fast_scene min]]
    dict set figures hold_tns  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast_scene min]]

    report_checks -path_delay max -scenes $slow -group_path_count 10 -fields {slew cap fanout} \
        > $reports/${stage}_setup.rpt
    report_checks -path_delay min -scenes $fast -group_path_count 10 > $reports/${stage}_hold.rpt
    report_check_types -scenes $slow -max_slew -violators -digits 3 > $reports/${stage}_slew.rpt
    report_check_types -scenes $slow -max_capacitance -violators -digits 4 > $reports/${stage}_capacitance.rpt
    report_check_types -scenes $slow -max_slew -max_capacitance -digits 4 > $reports/${stage}_electrical_worst.rpt
    set channel [open $reports/${stage}_electrical_worst.rpt]
    set worst [read $channel]
    close $channel
    if {![regexp -line {^max slew$} $worst] || ![regexp -line {^max capacitance$} $worst]} {
        error "eco: the slew and capacitance report of the $stage figures has no table"
    }
    dict set figures slew_misses        [count_violators $reports/${stage}_slew.rpt]
    dict set figures capacitance_misses [count_violators $reports/${stage}_capacitance.rpt]
    dict set figures antennas [check_antennas -report_file $reports/${stage}_antennas.rpt]

    puts [format "ECO %s: setup WNS %.3f ns TNS %.3f ns at %s, hold WNS %.3f ns TNS %.3f ns at %s,\
        %d slew and %d capacitance misses at %s, %d antenna nets" $stage \
        [dict get $figures setup_wns] [dict get $figures setup_tns] $slow \
        [dict get $figures hold_wns] [dict get $figures hold_tns] $fast \
        [dict get $figures slew_misses] [dict get $figures capacitance_misses] $slow \
        [dict get $figures antennas]]
    return $figures
}

# ----------------------------------------------------------------------------
# Routed database, parasitics and constraints
# ----------------------------------------------------------------------------
# The SPEF goes in ahead of the SDC, because the port budgets take the mean
# clock arrival when they are read.
read_db $odb_in
source $::env(ECO_CORNERS)
extract_corners $odb_in $reports/before

set ::clock_tree_built 1
foreach constraints $::env(ECO_SDC) {
    if {[file extension $constraints] eq ".tcl"} {
        source $constraints
    } else {
        read_sdc $constraints
    }
}
if {[info exists ::env(ECO_RELEASE_CASE)]} {
    foreach port $::env(ECO_RELEASE_CASE) {
        unset_case_analysis [get_ports $port]
    }
}
set_propagated_clock [all_clocks]

set before [report_figures before]

# ----------------------------------------------------------------------------
# Snapshot of cells and connections
# ----------------------------------------------------------------------------
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set masters  [dict create]
set places   [dict create]
set statuses [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set masters  $name [[$inst getMaster] getName]
    dict set places   $name [$inst getLocation]
    dict set statuses $name [$inst getPlacementStatus]
}
set connections [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set connections [$net getName] [net_pins $net]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The global router follows every edit from here on, so that the end of the
# incremental route gives guides to the changed nets only.
source $::env(ECO_LAYERS)
global_route -start_incremental

# A level's own edits, such as the top's partition taps, come first
if {[info exists ::env(ECO_PRE_REPAIR_TCL)]} {
    source $::env(ECO_PRE_REPAIR_TCL)
}

# The margins leave room for the new wires of the repaired nets
set slew_margin 10
set cap_margin  10
if {[info exists ::env(ECO_SLEW_MARGIN)]} { set slew_margin $::env(ECO_SLEW_MARGIN) }
if {[info exists ::env(ECO_CAP_MARGIN)]}  { set cap_margin  $::env(ECO_CAP_MARGIN) }

# ----------------------------------------------------------------------------
# Long routed nets
# ----------------------------------------------------------------------------
# repair_design finds a net over the slew limit by its extracted wire, but
# judges each fix by its own estimate, and a routed database gives it none.
# On the top it found 9 slew violations, inserted nothing and called them
# repaired (runs 14a and 14b). A signal net whose extracted slew at a load
# is within the margin of the limit therefore gets a buf_8 halfway between
# its driver and its farthest load, moved out of the keep-out and the
# macros, and both halves are routed again. Slew grows with the square of
# the wire's length, so each half has about a quarter of it. The step runs
# where ECO_LONG_NETS is set, which only the top's flow does: the
# partition's ECO passed without it (run 11).
set obstacles {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend obstacles [$blockage getBBox] }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend obstacles [$inst getBBox] }
}

# A buffer stands 25 um clear of the keep-out and the macros, where the
# SRAM pins and the keep-out's detours crowd the tracks. The clearance was
# raised from 5 um after run 19's stuck markers clustered there; run 21d
# traced those markers to the route's retry instead, and only the 25 um
# setting has been routed since (run 22).
proc clear_point {x y} {
    set clearance [expr {25 * $::dbu}]
    for {set pass 0} {$pass < 4} {incr pass} {
        set moved 0
        foreach box $::obstacles {
            set x0 [expr {[$box xMin] - $clearance}]
            set y0 [expr {[$box yMin] - $clearance}]
            set x1 [expr {[$box xMax] + $clearance}]
            set y1 [expr {[$box yMax] + $clearance}]
            if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
            set exits [list [expr {$x - $x0}] [list $x0 $y] [expr {$x1 - $x}] [list $x1 $y] \
                            [expr {$y - $y0}] [list $x $y0] [expr {$y1 - $y}] [list $x $y1]]
            set best 1e18
            foreach {distance point} $exits {
                if {$distance < $best} {
                    set best $distance
                    lassign $point new_x new_y
                }
            }
            set x $new_x
            set y $new_y
            set moved 1
        }
        if {!$moved} break
    }
    return [list $x $y]
}

set slew_limit [sta::max_slew_check_limit]
set slew_bound [expr {$slew_limit * (1.0 - $slew_margin / 100.0)}]
set long_nets [dict create]
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || [get_property $pin slew_max] <= $slew_bound} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    dict set long_nets [$net getName] $net
}

if {![info exists ::env(ECO_LONG_NETS)]} { set long_nets [dict create] }
set long_count 0
dict for {name net} $long_nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
    }
    if {$driver eq "" || ![llength $loads]} continue
    set driver_x [[$driver getBBox] xCenter]
    set driver_y [[$driver getBBox] yCenter]
    set far_x $driver_x
    set far_y $driver_y
    foreach iterm $loads {
        set box [$iterm getBBox]
        if {abs([$box xCenter] - $driver_x) + abs([$box yCenter] - $driver_y) >
            abs($far_x - $driver_x) + abs($far_y - $driver_y)} {
            set far_x [$box xCenter]
            set far_y [$box yCenter]
        }
    }
    lassign [clear_point [expr {($driver_x + $far_x) / 2}] [expr {($driver_y + $far_y) / 2}]] x y
    set label eco_slew_$long_count
    insert_buffer -net [get_nets $name] -buffer_cell sky130_fd_sc_hd__buf_8 \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name ${label}_buffer -net_name $label
    puts [format "ECO long net %s: %d loads, buffer at (%.1f, %.1f)" $name [llength $loads] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr long_count
}
puts [format "ECO long nets: %d over %.3f ns at a load, %d buffered" [dict size $long_nets] $slew_bound $long_count]

repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Hold repair keeps the setup margin, so neither pass gives slack away
set setup_margin 0.05
set hold_margin  0.02
if {[info exists ::env(ECO_SETUP_MARGIN)]} { set setup_margin $::env(ECO_SETUP_MARGIN) }
if {[info exists ::env(ECO_HOLD_MARGIN)]}  { set hold_margin  $::env(ECO_HOLD_MARGIN) }
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# repair_timing -hold can leave a few endpoints below the margin (RSZ-0064,
# run 36 at a partition's row_strobe pin). Each one gets a buffer of its own
# on the endpoint pin, for up to three rounds, where its setup slack allows.
set hold_fixes 0
for {set round 0} {$round < 3} {incr round} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -scenes $fast -group_path_count 20 \
                      -slack_max $hold_margin -sort_by_slack] {
        set pin [$path pin]
        if {[lsearch -exact $endpoints $pin] < 0} { lappend endpoints $pin }
    }
    if {![llength $endpoints]} break
    foreach pin $endpoints {
        set setup [get_property $pin slack_max]
        if {$setup < $setup_margin + 0.5} {
            puts [format "ECO hold: %s left, setup slack %.3f ns" [get_full_name $pin] $setup]
            continue
        }
        if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL"} {
            puts "ECO hold: [get_full_name $pin] left, a port"
            continue
        }
        set box [$iterm getBBox]
        set label eco_hold_$hold_fixes
        insert_buffer -load_pins [list $pin] -buffer_cell sky130_fd_sc_hd__dlygate4sd1_1 \
            -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
            -buffer_name ${label}_buffer -net_name $label
        puts [format "ECO hold: %s, delay cell %s" [get_full_name $pin] ${label}_buffer]
        incr hold_fixes
    }
}
puts "ECO hold: $hold_fixes delay cells on endpoints left by repair_timing"

# ----------------------------------------------------------------------------
# Legalization of new and resized cells
# ----------------------------------------------------------------------------
# Every other cell is locked, so that only the edited ones move. Tie cells
# stay free too: the legalizer keeps their padding only where it may move
# them, and a new cell beside a locked one failed the padding check (run 14).
# A tie cell that moves counts as edited.
set edited {}
set padded {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend edited $name
    } elseif {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
        lappend padded $name
    } else {
        $inst setPlacementStatus LOCKED
    }
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
dict for {name status} $statuses {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus $status }
}
foreach name $padded {
    if {[dict get $places $name] ne [[$block findInst $name] getLocation]} { lappend edited $name }
}

# The padding check still failed at one tie cell of u_trim1 in run 14, with
# the tie cells free. Legality is checked without the padding, and sign-off's
# DRC judges the npc.2 rule that the padding guards.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------
# A net is routed again when its pins changed, or when one of its cells was
# resized or moved, since the pin shapes then differ.
set moved {}
foreach name $edited {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {![dict exists $places $name] || [dict get $places $name] ne [$inst getLocation]} {
        lappend moved $name
    }
}

set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
        lappend rerouted $net
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getName] in $edited} {
            lappend rerouted $net
            break
        }
    }
}
foreach net $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts [format "ECO edits: %d cells new or resized, %d of them moved, %d nets to route again" \
    [llength $edited] [llength $moved] [llength $rerouted]]

set listing [open $reports/eco_edits.txt w]
foreach name $edited {
    set old_master new
    if {[dict exists $masters $name]} { set old_master [dict get $masters $name] }
    set new_master [[[$block findInst $name] getMaster] getName]
    puts $listing [format "cell  %-44s %-28s %s" $name $old_master $new_master]
}
foreach net $rerouted {
    puts $listing [format "net   %s" [$net getName]]
}
close $listing

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route of the changed nets
# ----------------------------------------------------------------------------
# Nets that kept their wires count as routed, so the router's first passes
# leave them alone and only later passes may move them to clear a marker.
#
# The router can stop on a pin of an untouched net that has no access point
# (DRT-1231 at u_west_trim_station's RESET_B pin in run 18). A route that
# stopped so leaves the router in a state where the same session's retry
# kept 327 to 338 markers (runs 19 to 21), while the same edits routed clean
# once that net had lost its wire first (run 21d). A trial route in a
# session of its own therefore finds such pins first, and their nets lose
# their wires before this session routes. The retry below stays as a last
# resort.
proc destroy_pin_net {pin} {
    set split [string last / $pin]
    set inst [$::block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} { error "eco: no instance for the pin $pin of DRT-1231" }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    return [$net getName]
}

proc probe_access {} {
    for {set probe 1} {$probe <= 3} {incr probe} {
        set probe_odb $::reports/route_probe.odb
        write_db $probe_odb
        set ::env(PROBE_ODB)    $probe_odb
        set ::env(PROBE_LAYERS) $::env(ECO_LAYERS)
        set ::env(PROBE_PINS)   $::reports/route_probe_pins.txt
        exec openroad -no_init -exit -threads [ord::thread_count] \
            flow/common/route_probe.tcl >& $::reports/route_probe_$probe.log
        set channel [open $::env(PROBE_PINS)]
        set pins [split [string trim [read $channel]] \n]
        close $channel
        file delete $probe_odb
        if {![llength $pins]} return
        foreach pin $pins {
            puts "ECO route probe $probe: $pin has no access point, [destroy_pin_net $pin] routed again"
        }
    }
}

proc route_edits {args} {
    for {set attempt 1} {$attempt <= 5} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$args} message]
        set text [utl::teeStringEnd]
        if {!$failed} return
        set pins [lsort -unique [lmap {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] { set pin }]]
        if {$message ne "DRT-1231" || ![llength $pins]} {
            error $message
        }
        foreach pin $pins {
            puts "ECO route, attempt $attempt: $pin has no access point, [destroy_pin_net $pin] routed again"
        }
    }
    error "eco: detailed route stopped on DRT-1231 in 5 attempts"
}

set route_args [list -output_drc $reports/eco_drc.rpt -verbose 1]
probe_access
route_edits {*}$route_args

# Diodes added here reroute their nets, so each round is routed again
set round 0
while {[check_antennas] && $round < 3} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1
    route_edits {*}$route_args
    incr round
}
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
proc count_markers {report} {
    if {![file exists $report]} {
        error "eco: DRC report $report is missing"
    }
    set channel [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}

set markers_before "not given"
if {[info exists ::env(ECO_DRC_BEFORE)]} {
    set markers_before [count_markers $::env(ECO_DRC_BEFORE)]
}
set markers [count_markers $reports/eco_drc.rpt]
set antennas [check_antennas]
check_placement -verbose

if {$markers || $antennas || ![design_is_routed]} {
    write_db [file rootname $odb_out]_failed.odb
    error "eco: $markers DRC markers, $antennas antenna violations, or nets left unrouted"
}
write_db $odb_out

# ----------------------------------------------------------------------------
# Figures after the ECO
# ----------------------------------------------------------------------------
extract_corners $odb_out $reports/after
set after [report_figures after]
dict set before drc_markers $markers_before
dict set after  drc_markers $markers

set summary [open $reports/eco_summary.txt w]
puts $summary [format "%-36s %14s %14s" Figure Before After]
foreach {key label} [list \
    setup_wns          "setup WNS (ns), $slow" \
    setup_tns          "setup TNS (ns), $slow" \
    hold_wns           "hold WNS (ns), $fast" \
    hold_tns           "hold TNS (ns), $fast" \
    slew_misses        "slew misses, $slow" \
    capacitance_misses "capacitance misses, $slow" \
    drc_markers        "DRC markers" \
    antennas           "antenna nets"] {
    set values [lmap stage [list $before $after] {
        set value [dict get $stage $key]
        if {[string match *_?ns $key]} { format %.3f $value } else { set value }
    }]
    puts $summary [format "%-36s %14s %14s" $label {*}$values]
}
puts $summary [format "%-36s %14d" "cells new or resized" [llength $edited]]
puts $summary [format "%-36s %14d" "nets routed again" [llength $rerouted]]
close $summary
set summary [open $reports/eco_summary.txt]
puts [read $summary]
close $summary
