# ============================================================================
# cts.tcl
# Detector clock trunk, tap trees and post-tree repair
# ============================================================================

read_db build/csc_top/placed.odb
source flow/csc_top/corners.tcl
source flow/csc_top/flow_sdc.tcl
source flow/csc_top/clock_arrivals.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set corners {ss_100C_1v60 ff_n40C_1v95}
file mkdir build/csc_top/reports

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

# A buffer is named after the net that it drives, with "_buffer" added, so
# that no net shares an instance's name. The SPEF reader takes such a net's
# nodes for that instance's pins and drops them.
proc new_buffer {master name x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] ${name}_buffer]
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    return $inst
}

proc output_net {inst name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $net
}

set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ----------------------------------------------------------------------------
# Floorplan figures
# ----------------------------------------------------------------------------
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]

set keepout {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { set keepout [$blockage getBBox] }
}
if {$keepout eq ""} {
    error "cts: no keep-out blockage in the floorplan"
}
set keepout_x0 [expr {[$keepout xMin] / double($dbu)}]
set keepout_x1 [expr {[$keepout xMax] / double($dbu)}]
set keepout_y1 [expr {[$keepout yMax] / double($dbu)}]

set strip_y     1e9
set strip_x1    0.0
set sram_top    0.0
set sram_bottom 1e9
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    if {[$master getName] eq "csc_strip"} {
        set strip_y  [expr {min($strip_y, [$box yMin] / double($dbu))}]
        set strip_x1 [expr {max($strip_x1, [$box xMax] / double($dbu))}]
    } else {
        set sram_top    [expr {max($sram_top, [$box yMax] / double($dbu))}]
        set sram_bottom [expr {min($sram_bottom, [$box yMin] / double($dbu))}]
    }
}
set middle_band [expr {($sram_top + $strip_y) / 2}]
set north_lane  [expr {($keepout_y1 + $strip_y) / 2}]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Ten columns 660 um apart. West of the partitions' east end each column has
# a group in the middle band, or in the lane above the keep-out where the
# band is blocked, and one in the rows below the SRAMs. The two columns in
# the east block have groups at a quarter and three quarters of its height.
# The spares come after the scan stitch, so that no chain takes one, and
# before the tree, so that the tree sees no spare flop.
source flow/common/spares.tcl

set die_y1 [expr {[$die yMax] / double($dbu)}]
set spare_points {}
for {set column 0} {$column < 10} {incr column} {
    set x [expr {$die_x1 * (2 * $column + 1) / 20.0}]
    if {$x > $strip_x1} {
        lappend spare_points [list $x [expr {$die_y1 / 4}]] [list $x [expr {3 * $die_y1 / 4}]]
    } elseif {$x >= $keepout_x0 && $x <= $keepout_x1} {
        lappend spare_points [list $x $north_lane] [list $x [expr {$sram_bottom / 2}]]
    } else {
        lappend spare_points [list $x $middle_band] [list $x [expr {$sram_bottom / 2}]]
    }
}
insert_spare_groups $spare_points build/csc_top/reports/spares.txt
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Partition insertion delay
# ----------------------------------------------------------------------------
# Each partition's view comes with the mean latency from its clock pin to
# the registers behind its data ports, written in the same session as the
# view. The top drives the pin earlier by that much, so that those registers
# and the top's own meet at the same time. The view's max_clock_tree_path is
# the latest register of all, and balancing on it left u_strip0's port
# registers 0.697 ns from the flat mean (run 9). A view written with ideal
# clocks gives 0.
proc strip_offset {file_name} {
    set latency_file [file rootname $file_name].latency
    if {![file exists $latency_file]} {
        error "cts: no port register latency beside $file_name"
    }
    set text [read [open $latency_file]]
    if {![regexp -line {^port_register_latency\s+([0-9.eE+-]+)$} $text -> latency]} {
        error "cts: no port_register_latency in $latency_file"
    }
    return $latency
}

set views [dict create ss_100C_1v60 $::env(TOP_STRIP_LIB_SLOW) ff_n40C_1v95 $::env(TOP_STRIP_LIB_FAST)]
set view_offsets [dict map {corner view} $views { strip_offset $view }]
set strip_offsets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "csc_strip"} {
        dict set strip_offsets [$inst getName] $view_offsets
    }
}
puts "Partition clock offsets: $strip_offsets"

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers. Their pins are taken off the clock here and
# hung on the register tree's leaves once it is built.
set clock_net [[$block findBTerm clk_det] getNet]
set sram_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "csc_strip"} {
        lappend sram_pins $iterm
    }
}
foreach iterm $sram_pins { $iterm disconnect }

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# The trunk enters at the east edge and runs west along the middle of the
# middle band. It climbs into the lane between the keep-out and the
# partitions 40 um east of the keep-out, passes above it, comes down 40 um
# west of it and ends at the westmost register. A clkbuf_16 at the slow
# corner takes 0.4 ns even unloaded, so its stations are spread evenly at
# most 1,400 um apart, which keeps the trunk to five or six of them.
set west_end  $die_x1
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set west_end [expr {min($west_end, [lindex [[$iterm getInst] getLocation] 0] / double($dbu))}]
}

set trunk_pitch 1400.0
set path [list \
    [list [expr {$die_x1 - 20}]     $middle_band] \
    [list [expr {$keepout_x1 + 40}] $middle_band] \
    [list [expr {$keepout_x1 + 40}] $north_lane] \
    [list [expr {$keepout_x0 - 40}] $north_lane] \
    [list [expr {$keepout_x0 - 40}] $middle_band] \
    [list $west_end                 $middle_band]]

set legs {}
set total 0.0
foreach start [lrange $path 0 end-1] end [lrange $path 1 end] {
    lassign $start x0 y0
    lassign $end x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend legs [list $total $length $x0 $y0 $x1 $y1]
    set total [expr {$total + $length}]
}
set count [expr {int(ceil($total / $trunk_pitch))}]
set stations {}
for {set i 0} {$i <= $count} {incr i} {
    set along [expr {$total * $i / $count}]
    foreach leg $legs {
        lassign $leg start length x0 y0 x1 y1
        if {$along <= $start + $length + 1e-6} {
            set fraction [expr {$length > 0 ? ($along - $start) / $length : 0}]
            lappend stations [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
            break
        }
    }
}

set feed $clock_net
set trunk_nets {}
set index 0
foreach station $stations {
    lassign $station x y
    set buffer [new_buffer sky130_fd_sc_hd__clkbuf_16 clk_det_trunk_$index $x $y]
    [$buffer findITerm A] connect $feed
    set feed [output_net $buffer clk_det_trunk_$index]
    lappend trunk_nets $feed
    incr index
}

# Each station feeds its taps through a local buffer of its own, so that the
# trunk drives only the next station and its slew stays sharp. In run 9 each
# station drove its taps and delay cells directly, at 0.5 ns of slew and
# 0.7 to 0.8 ns a station at the slow corner. The local buffer also carries
# the delay that all of the station's groups share (see Tap balance).
set local_nets {}
foreach station $stations index [lsearch -all $stations *] {
    lassign $station x y
    set local [new_buffer sky130_fd_sc_hd__clkbuf_16 clk_det_local_$index $x [expr {$y + 10}]]
    [$local findITerm A] connect [lindex $trunk_nets $index]
    lappend local_nets [output_net $local clk_det_local_$index]
}

# ----------------------------------------------------------------------------
# Register taps
# ----------------------------------------------------------------------------
# Every register and latch on clk_det moves to the register tap of the trunk
# station nearest to it, and every clock gate to the gate tap of that
# station. The gates thus sit a tree level ahead of the registers, so the
# registers behind them are not a gate and a tree later than the others.
# Registers in the bottom band below the SRAM row get a south tap of their
# own, placed among them. On the station's register tap, the tree builder
# hung them on one branch above the SRAMs, which the router then took round
# the row's end slot (run 28), and the tap balance never saw that branch.
set sinks {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [string match clk_det_trunk_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set nearest 0
    set distance 1e12
    foreach station $stations index [lsearch -all $stations *] {
        lassign $station sx sy
        set d [expr {abs($x / double($dbu) - $sx) + abs($y / double($dbu) - $sy)}]
        if {$d < $distance} {
            set distance $d
            set nearest $index
        }
    }
    set kind [expr {[string match *dlclkp* [[$inst getMaster] getName]] ? "gate" : "tap"}]
    if {$kind eq "tap" && $y / double($dbu) < $sram_bottom} {
        set kind south
    }
    dict lappend sinks clk_det_${kind}_$nearest $iterm
}

set tap_nets {}
set tap_sinks {}
set gate_pins {}
set pin_station {}
dict for {name members} $sinks {
    regexp {_(\d+)$} $name -> index
    lassign [lindex $stations $index] x y
    set offset [expr {[string match *gate* $name] ? 10 : -10}]
    set tap_x [expr {$x + $offset}]
    set tap_y [expr {$y - 10}]
    if {[string match *south* $name]} {
        set tap_x 0.0
        set tap_y 0.0
        foreach iterm $members {
            lassign [[$iterm getInst] getLocation] member_x member_y
            set tap_x [expr {$tap_x + $member_x / double($dbu) / [llength $members]}]
            set tap_y [expr {$tap_y + $member_y / double($dbu) / [llength $members]}]
        }
    }
    set tap [new_buffer sky130_fd_sc_hd__clkbuf_16 $name $tap_x $tap_y]
    [$tap findITerm A] connect [lindex $local_nets $index]
    set net [output_net $tap $name]
    foreach iterm $members {
        $iterm disconnect
        $iterm connect $net
    }
    lappend tap_nets $net
    set names [lmap iterm $members { expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"} }]
    if {[string match *gate* $name]} {
        lappend gate_pins {*}$names
        foreach pin $names { dict set pin_station $pin $index }
    } else {
        dict set tap_sinks $name $names
    }
}

# ----------------------------------------------------------------------------
# Partition taps
# ----------------------------------------------------------------------------
# Each partition's clock pin gets a buffer of its own just south of the pin,
# fed from the station nearest to it.
set strip_taps {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "csc_strip"} continue
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set nearest 0
    set distance 1e12
    foreach station $stations index [lsearch -all $stations *] {
        set d [expr {abs($pin_x - [lindex $station 0]) + abs($strip_y - [lindex $station 1])}]
        if {$d < $distance} {
            set distance $d
            set nearest $index
        }
    }
    set name clk_det_[$inst getName]
    set tap [new_buffer sky130_fd_sc_hd__clkbuf_8 $name $pin_x [expr {$strip_y - 12}]]
    [$tap findITerm A] connect [lindex $local_nets $nearest]
    $iterm disconnect
    $iterm connect [output_net $tap $name]
    dict set strip_taps [$inst getName] $name
    dict set pin_station ${name}_buffer/A $nearest
}

# A local buffer without taps, and a station past the last tap, would
# drive nothing.
foreach net $local_nets {
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
        odb::dbNet_destroy $net
    }
}
while {[llength [[lindex $trunk_nets end] getITerms]] == 1} {
    set net [lindex $trunk_nets end]
    odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
    set trunk_nets [lrange $trunk_nets 0 end-1]
    set stations   [lrange $stations 0 end-1]
}

if {[llength [$clock_net getITerms]] != 1} {
    error "cts: clk_det still drives [llength [$clock_net getITerms]] pins besides the trunk"
}

set trunk_report [open build/csc_top/reports/cts_trunk.txt w]
puts $trunk_report [format "%-24s %10s %10s %8s %s" buffer "x um" "y um" sinks feeds]
foreach station $stations index [lsearch -all $stations *] {
    lassign $station x y
    set count 0
    foreach kind {tap gate south} {
        if {[dict exists $sinks clk_det_${kind}_$index]} { incr count [llength [dict get $sinks clk_det_${kind}_$index]] }
    }
    set fed [dict keys [dict filter $strip_taps script {strip tap} {
        expr {[[[[$block findInst ${tap}_buffer] findITerm A] getNet] getName] eq "clk_det_local_$index"}
    }]]
    puts $trunk_report [format "%-24s %10.1f %10.1f %8d %s" clk_det_trunk_${index}_buffer $x $y $count $fed]
}
close $trunk_report
puts [read [open build/csc_top/reports/cts_trunk.txt]]

# ----------------------------------------------------------------------------
# Tap trees
# ----------------------------------------------------------------------------
# Only the listed nets get a tree, so the trunk stays as placed. A net
# behind a clock gate is built only if it is listed, so every gated net
# under a tap joins the list, and clk_ahb gets its local tree at the east
# end the same way.
proc gated_nets {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match *dlclkp* [[$inst getMaster] getName]]} continue
        set gated [[$inst findITerm GCLK] getNet]
        lappend found $gated {*}[gated_nets $gated]
    }
    return $found
}

# The clk_ahb registers stand about 2.3 mm west of their pin, and the tree
# builder put its root buffer among them, so the pin drove that wire alone:
# 489 fF on the port net and 2.1 ns of slew at the root buffer (run 37). A
# clkbuf_16 beside the pin drives the wire to a root buffer at the
# registers' centroid, and the tree hangs on the root's net. The tree
# builder moves the driver of each net that it builds to the root of its
# tree, so a port buffer that drove the tree's net itself ended 2.3 mm from
# the pin with its port net at 417 fF (run 38). The port buffer's net is
# therefore not given to it.
set ahb_port [$block findBTerm clk_ahb]
set ahb_pin_box [[lindex [$ahb_port getBPins] 0] getBBox]
set ahb_pin_y [expr {([$ahb_pin_box yMin] + [$ahb_pin_box yMax]) / 2.0 / $dbu}]
set ahb_port_net [$ahb_port getNet]
set ahb_sinks [$ahb_port_net getITerms]
set sum_x 0.0
set sum_y 0.0
foreach iterm $ahb_sinks {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x / double($dbu)}]
    set sum_y [expr {$sum_y + $y / double($dbu)}]
}
set ahb_port_buffer [new_buffer sky130_fd_sc_hd__clkbuf_16 clk_ahb_port [expr {$die_x1 - 20}] $ahb_pin_y]
set ahb_wire [output_net $ahb_port_buffer clk_ahb_port]
set ahb_root [new_buffer sky130_fd_sc_hd__clkbuf_16 clk_ahb_root \
    [expr {$sum_x / [llength $ahb_sinks]}] [expr {$sum_y / [llength $ahb_sinks]}]]
set ahb_net [output_net $ahb_root clk_ahb_root]
foreach iterm $ahb_sinks {
    $iterm disconnect
    $iterm connect $ahb_net
}
[$ahb_root findITerm A] connect $ahb_wire
[$ahb_port_buffer findITerm A] connect $ahb_port_net
set tree_nets {}
foreach net [concat $tap_nets [list $ahb_net]] {
    lappend tree_nets [$net getName] {*}[lmap gated [gated_nets $net] {$gated getName}]
}

# The tree builder splits the names at spaces itself, so they go in as one
# string and keep their escaped brackets.
clock_tree_synthesis -clk_nets [join $tree_nets " "] \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60 \
    -dont_use_dummy_load

# ----------------------------------------------------------------------------
# Far sinks
# ----------------------------------------------------------------------------
# The tree builder hangs some sinks on branch nets far from their buffer,
# and such pins reached up to 497 ps of clock slew at the typical corner,
# where sign-off allows 150 (run 9, lockup latches among them). Sinks more
# than 200 um from their driver move to a clkbuf_8 of their own at the
# centroid of their 200 um tile, fed from the same net. The trunk and the
# partition taps keep their loads. Only clock nets count: repair turns some
# data buffers into clkbuf cells, and run 12 split the scan_in[0] net so,
# which added 0.54 ns to a data path. On a branch net, which also drives
# clock buffers, every sink moves, however near: the branch's long wires to
# those buffers gave such sinks up to 309 ps at the typical corner (run 12).
# A net that loses some sinks to a far buffer becomes such a branch net, so
# its near sinks move too. In run 16 u_rebin1's valid6 and valid7 stayed on
# a branch and were clocked 0.95 ns ahead of the other port registers.
set reach_limit [expr {200.0 * $dbu}]
set far_buffers 0
foreach driver [$block getInsts] {
    set name [$driver getName]
    if {![string match *clkbuf* [[$driver getMaster] getName]]} continue
    if {[regexp {^clk_det_(trunk|local)_} $name] || [string match clk_det_u_strip* $name]} continue
    set net [[$driver findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    lassign [$driver getLocation] driver_x driver_y
    set reach $reach_limit
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [string match *clkbuf* [[[$iterm getInst] getMaster] getName]]} { set reach 0 }
    }
    foreach pass {far all} {
        set tiles {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [string match *clkbuf* [[$inst getMaster] getName]]} continue
            lassign [$inst getLocation] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} continue
            dict lappend tiles [list [expr {int($x / $reach_limit)}] [expr {int($y / $reach_limit)}]] $iterm
        }
        if {![dict size $tiles] || $reach == 0} break
        set reach 0
    }
    dict for {tile members} $tiles {
        set sum_x 0
        set sum_y 0
        foreach iterm $members {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set label [string map {/ _ \\ {} [ {} ] {}} [$net getName]]_far_$far_buffers
        set buffer [new_buffer sky130_fd_sc_hd__clkbuf_8 $label \
            [expr {$sum_x / [llength $members] / double($dbu)}] [expr {$sum_y / [llength $members] / double($dbu)}]]
        [$buffer findITerm A] connect $net
        set far_net [output_net $buffer $label]
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $far_net
        }
        puts [format "Far sinks: %d pins of %s moved to %s" [llength $members] [$net getName] [$buffer getName]]
        incr far_buffers
    }
}
puts "Far-sink buffers: $far_buffers"

# ----------------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------------
# Each SRAM clock pin gets a clkbuf_8 of its own, fed from the register leaf
# nearest to it and placed beside that leaf's buffer, so the SRAM is clocked
# one buffer after the registers and its long wire loads no register's
# clock. Only leaves that reach the trunk through other buffers qualify,
# since a leaf below a clock gate would gate the SRAM's clock too (run 8
# hung the SRAMs on such leaves directly, and the workload's clear sweep
# never ended on the final netlist).
proc free_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match *clkbuf* [[$inst getMaster] getName]]} continue
        lappend found $inst {*}[free_buffers [[$inst findITerm X] getNet]]
    }
    return $found
}
set free {}
foreach net $tap_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict set free [[$iterm getInst] getName] 1 }
    }
    foreach inst [free_buffers $net] { dict set free [$inst getName] 1 }
}

set leaves {}
foreach inst [$block getInsts] {
    if {![dict exists $free [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} continue
        if {[[$iterm getMTerm] getName] in {CLK GATE_N}} { incr registers }
    }
    if {$registers} { lappend leaves [list $net {*}[$inst getLocation]] }
}

foreach iterm $sram_pins {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set distance 1e15
    foreach entry $leaves {
        lassign $entry net lx ly
        set d [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $entry
        }
    }
    lassign $best net lx ly
    set name [string map {/ _} clk_det_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]]
    set tap [new_buffer sky130_fd_sc_hd__clkbuf_8 $name [expr {$lx / double($dbu) + 10}] [expr {$ly / double($dbu)}]]
    [$tap findITerm A] connect $net
    $iterm connect [output_net $tap $name]
    puts [format "SRAM clock tap %s on %s, %.0f um from the pin" $name [$net getName] [expr {$distance / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Tap balance
# ----------------------------------------------------------------------------
# The trunk delays each station by its distance from the east edge, and the
# trees differ in depth. Delay buffers ahead of each register tap buffer and
# each clock gate bring its registers to the latest group at the slow
# corner, and each partition pin to that arrival less its offset. Each pass
# adds one buffer to every group still short: a clkdlybuf4s50 for a
# coarse step, a clkbuf_2 for a fine one.
#
# Nothing later takes a delay cell back, so a coarse step goes in only where
# the group lacks more than the cell gives. On run 28's routed wires a
# clkdlybuf4s50 gave 0.78 to 0.95 ns and a clkbuf_2 0.16 to 0.27 ns. With the
# coarse step at 0.45 ns the tree left u_rebin2's stage-6 group 0.25 ns and
# u_rebin1/u_gate8 0.34 ns past the target, and after its tap balance the
# ECO stage found u_rebin2's stage-6 registers 0.48 ns late against the
# partitions.
set_propagated_clock [all_clocks]
update_arrivals

# Register clock pins below a net, through clock buffers and gates.
proc clock_leaves {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[string match *dlclkp* [$master getName]]} {
            lappend found {*}[clock_leaves [[$inst findITerm GCLK] getNet]]
        } elseif {[string match *clkbuf* [$master getName]]} {
            lappend found {*}[clock_leaves [[$inst findITerm X] getNet]]
        } else {
            lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $found
}

# Group: the pin that the delay buffers go ahead of, and the pins whose
# mean arrival is balanced.
set groups {}
dict for {tap names} $tap_sinks {
    dict set groups $tap [list ${tap}_buffer/A $names 0.0]
    regexp {_(\d+)$} $tap -> index
    dict set pin_station ${tap}_buffer/A $index
}
foreach pin $gate_pins {
    set gate [file dirname $pin]
    set registers [clock_leaves [[[$block findInst $gate] findITerm GCLK] getNet]]
    if {[llength $registers]} { dict set groups $gate [list $pin $registers 0.0] }
}
dict for {strip tap} $strip_taps {
    dict set groups $tap [list ${tap}_buffer/A [list $strip/clk_det] [dict get $strip_offsets $strip ss_100C_1v60]]
}

set before {}
set target 0.0
dict for {name group} $groups {
    lassign $group input pins offset
    set arrival [mean_arrival $pins clk_det ss_100C_1v60]
    dict set before $name $arrival
    set target [expr {max($target, $arrival + $offset)}]
}
puts [format "Tap target at ss_100C_1v60: %.3f ns" $target]
foreach {name arrival} [lsort -stride 2 -index 1 -real -decreasing $before] {
    puts [format "  %-36s %8.3f ns" $name $arrival]
}

# What every group of a station lacks goes ahead of the station's local
# buffer first, so that the groups share it and the 5% derate does not
# count it on paths between them. Only the remainder goes ahead of each
# group.
proc station_short {index} {
    set short 1e9
    dict for {name group} $::groups {
        lassign $group input pins offset
        if {[dict get $::pin_station $input] != $index} continue
        set short [expr {min($short, $::target - $offset - [mean_arrival $pins clk_det ss_100C_1v60])}]
    }
    return $short
}

# Delay cell for a shortfall in ns: a clkdlybuf4s50 for a coarse step, a
# clkbuf_2 for a fine one, none within 0.07 ns.
set coarse_step 0.95
proc delay_cell {short} {
    if {$short > $::coarse_step} { return sky130_fd_sc_hd__clkdlybuf4s50_1 }
    if {$short > 0.07} { return sky130_fd_sc_hd__clkbuf_2 }
    return ""
}

# One more delay cell ahead of a clock pin, placed beside the instance near.
proc add_delay {cell pin near label step} {
    lassign [[$::block findInst $near] getLocation] x y
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
        -location [list [expr {$x / double($::dbu) - 3 * $step}] [expr {$y / double($::dbu)}]] \
        -buffer_name ${label}_delay_$step -net_name ${label}_delay
}

set shared {}
for {set pass 0} {$pass < 16} {incr pass} {
    set inserted 0
    foreach index [lsort -integer -unique [dict values $pin_station]] {
        if {[station_short $index] <= $coarse_step} continue
        dict incr shared $index
        add_delay sky130_fd_sc_hd__clkdlybuf4s50_1 clk_det_local_${index}_buffer/A clk_det_local_${index}_buffer \
            clk_det_local_$index [dict get $shared $index]
        incr inserted
    }
    if {!$inserted} break
    update_arrivals
}
dict for {index count} $shared {
    puts "Station $index: $count shared delay cells ahead of clk_det_local_${index}_buffer"
}

set added {}
for {set pass 0} {$pass < 16} {incr pass} {
    set inserted 0
    dict for {name group} $groups {
        lassign $group input pins offset
        set short [expr {$target - $offset - [mean_arrival $pins clk_det ss_100C_1v60]}]
        set cell [delay_cell $short]
        if {$cell eq ""} continue
        dict incr added $name
        add_delay $cell $input [file dirname $input] [string map {/ _ \\ {} [ {} ] {}} $name] [dict get $added $name]
        incr inserted
    }
    if {!$inserted} break
    update_arrivals
}

set balance_report [open build/csc_top/reports/cts_balance.txt w]
puts $balance_report [format "%-36s %10s %10s %9s %10s" group "before ns" "target ns" "buffers" "after ns"]
dict for {name group} $groups {
    lassign $group input pins offset
    puts $balance_report [format "%-36s %10.3f %10.3f %9d %10.3f" $name [dict get $before $name] \
        [expr {$target - $offset}] [expr {[dict exists $added $name] ? [dict get $added $name] : 0}] \
        [mean_arrival $pins clk_det ss_100C_1v60]]
}
close $balance_report
puts [read [open build/csc_top/reports/cts_balance.txt]]

# ----------------------------------------------------------------------------
# clk_ahb leaves
# ----------------------------------------------------------------------------
# The tree builder balances clk_ahb's gated and free branches coarsely: the
# address gate's registers came 0.8 ns before the mean and the data gate's
# 0.5 ns after it, past sign-off's port skew bar of 0.667 ns (run 12). Each
# leaf buffer that drives clk_ahb registers gets delay ahead of it until its
# registers reach the latest leaf at the slow corner.
proc register_leaves {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *dlclkp* $master]} {
            set found [concat $found [register_leaves [[$inst findITerm GCLK] getNet]]]
        } elseif {[string match *clkbuf* $master]} {
            set output [[$inst findITerm X] getNet]
            set registers {}
            foreach load [$output getITerms] {
                set load_master [[[$load getInst] getMaster] getName]
                if {[$load isOutputSignal] || [string match *clkbuf* $load_master] || [string match *dlclkp* $load_master]} continue
                lappend registers "[[$load getInst] getName]/[[$load getMTerm] getName]"
            }
            if {[llength $registers]} { lappend found [list [$inst getName] $registers] }
            set found [concat $found [register_leaves $output]]
        }
    }
    return $found
}

set ahb_leaves [register_leaves $ahb_net]
set ahb_target 0.0
foreach leaf $ahb_leaves {
    set ahb_target [expr {max($ahb_target, [mean_arrival [lindex $leaf 1] clk_ahb ss_100C_1v60])}]
}
set ahb_added {}
for {set pass 0} {$pass < 8} {incr pass} {
    set inserted 0
    foreach leaf $ahb_leaves {
        lassign $leaf name pins
        set cell [delay_cell [expr {$ahb_target - [mean_arrival $pins clk_ahb ss_100C_1v60]}]]
        if {$cell eq ""} continue
        dict incr ahb_added $name
        add_delay $cell $name/A $name [string map {/ _ \\ {} [ {} ] {}} $name] [dict get $ahb_added $name]
        incr inserted
    }
    if {!$inserted} break
    update_arrivals
}
puts [format "clk_ahb leaves: %d, target %.3f ns at ss_100C_1v60, delay cells %d" \
    [llength $ahb_leaves] $ahb_target [tcl::mathop::+ 0 {*}[dict values $ahb_added]]]

# ----------------------------------------------------------------------------
# Legalization of the tree
# ----------------------------------------------------------------------------
detailed_placement
foreach inst [$block getInsts] {
    if {[regexp {^clk_det_(trunk|local)_} [$inst getName]] || [string match clk_det_u_strip* [$inst getName]] ||
        [$inst getName] eq "clk_ahb_port_buffer"} {
        $inst setPlacementStatus FIRM
    }
}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# Port delays now count from the registers' mean arrival, which the SDC
# finds once the tree is marked built.
set ::clock_tree_built 1
source flow/csc_top/flow_sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

write_clock_report build/csc_top/reports/cts_clocks_before_repair.txt $corners

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The port side of each row net, from the pin to its buffer in the north
# band, stays as placed. Hold buffers go on the buffer's side, in the band.
set row_nets [get_nets {row_pixels[*] row_strobe[*]}]
set_dont_touch $row_nets

repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 1000
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20

detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
write_clock_report build/csc_top/reports/cts_clocks.txt $corners
report_clock_skew > build/csc_top/reports/cts_skew.txt

set timing_summary build/csc_top/reports/cts_timing.txt
set timing_paths   build/csc_top/reports/cts_paths.txt
source flow/csc_top/timing_report.tcl

report_design_area
unset_dont_touch $row_nets
write_db build/csc_top/cts.odb
