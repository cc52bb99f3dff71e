# ============================================================================
# check_floorplan.tcl
# Floorplan and scan rules on both placed levels
# ============================================================================

# The placed databases are named by TOP_STRIP_ODB and TOP_ODB.
set strip_db [odb::dbDatabase_create]
odb::read_db $strip_db $::env(TOP_STRIP_ODB)
set top_db [odb::dbDatabase_create]
odb::read_db $top_db $::env(TOP_ODB)

set misses 0
proc rule {name passed detail} {
    puts [format "%-4s %-46s %s" [expr {$passed ? "ok" : "MISS"}] $name $detail]
    if {!$passed} { incr ::misses }
}

proc um {block value} {
    return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

proc box_um {block box} {
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {um $block $value}]
}

proc overlapping {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Edge of the die that a port's pin lies on, or "inside".
proc pin_edge {block bterm} {
    lassign [box_um $block [$block getDieArea]] dx0 dy0 dx1 dy1
    set box [box_um $block [[lindex [$bterm getBPins] 0] getBBox]]
    lassign $box x0 y0 x1 y1
    if {$y1 >= $dy1 - 0.01} { return north }
    if {$y0 <= $dy0 + 0.01} { return south }
    if {$x0 <= $dx0 + 0.01} { return west }
    if {$x1 >= $dx1 - 0.01} { return east }
    return inside
}

# Layers of a port's pin shapes.
proc pin_layers {bterm} {
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
    return [lsort -unique $layers]
}

# The next element of a scan chain after a net, looked for through repair
# buffers: {registers net} for a register, lockup latch or partition chain,
# {0 end} at the chain's scan_out port, {0 NULL} where the chain stops.
proc next_on_chain {net chain} {
    set nets [list $net]
    set found {}
    for {set i 0} {$i < [llength $nets]} {incr i} {
        set current [lindex $nets $i]
        foreach bterm [$current getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} { lappend found [list 0 end] }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set pin    [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found [list 1 [[$inst findITerm Q] getNet]]
            } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> inner]} {
                lappend found [list 0 [[$inst findITerm "scan_out\[$inner\]"] getNet]]
            } elseif {[string match "*__dlx*" [$master getName]] && $pin eq "D"} {
                lappend found [list 0 [[$inst findITerm Q] getNet]]
            } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal)} [$master getName]] && $pin eq "A"} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL" && $output ni $nets} { lappend nets $output }
            }
        }
    }
    if {[llength $found] != 1} { return [list 0 NULL] }
    return [lindex $found 0]
}

# Scan chains from each scan_in port to its scan_out port. Returns a dict of
# chain and register count, or the count where the chain stops.
proc trace_chains {block} {
    set results {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
        set net   [$bterm getNet]
        set count 0
        set steps 0
        while {$net ne "NULL" && $net ne "end" && $steps < 100000} {
            incr steps
            lassign [next_on_chain $net $chain] registers net
            incr count $registers
        }
        dict set results $chain [expr {$net eq "end" ? $count : "broken after $count registers"}]
    }
    return $results
}

# Registers that no chain reaches, by their scan pin's connection.
proc unscanned_registers {block} {
    set plain 0
    set loose 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {__e?df[a-z]+_[0-9]+$} $master]} { incr plain }
        set scd [$inst findITerm SCD]
        if {$scd ne "NULL" && [$scd getNet] eq "NULL"} { incr loose }
    }
    return [list $plain $loose]
}

# ============================================================================
# Partition
# ============================================================================
set block [[$strip_db getChip] getBlock]
puts "Partition [$block getName]: $::env(TOP_STRIP_ODB)"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# The core starts at 50% of the synthesized cells. Taps, scan and repair
# buffers add a few points by placement, so 45% to 60% is accepted.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set cell_area [expr {$cell_area + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
}
set core_area 0.0
foreach row [$block getRows] {
    lassign [box_um $block [$row getBBox]] x0 y0 x1 y1
    set core_area [expr {$core_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set utilization [expr {$core_area > 0 ? $cell_area / $core_area : 0}]
rule "partition utilization 45..60%" [expr {$utilization >= 0.45 && $utilization <= 0.60}] \
    [format "%.1f%% of %.0f um2" [expr {100 * $utilization}] $core_area]

# ----------------------------------------------------------------------------
# Pin sides and layers
# ----------------------------------------------------------------------------
set wrong {}
set high  {}
set heights {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
        lappend wrong "$name unplaced"
        continue
    }
    switch -regexp -- $name {
        {^row_}                          { set side north }
        {^west_(pixel|strobe)_(in|out)}  { set side west }
        {^east_(pixel|strobe)_(in|out)}  { set side east }
        default                          { set side south }
    }
    set edge [pin_edge $block $bterm]
    if {$edge ne $side} { lappend wrong "$name on $edge" }
    foreach layer [pin_layers $bterm] {
        if {$layer ni {met1 met2 met3 met4}} { lappend high "$name on $layer" }
    }
    if {$side in {west east}} {
        dict set heights $name [lindex [box_um $block [[lindex [$bterm getBPins] 0] getBBox]] 1]
    }
}
rule "partition pin sides" [expr {![llength $wrong]}] [lrange $wrong 0 5]
rule "partition pins on met1..met4" [expr {![llength $high]}] [lrange $high 0 5]

# A west pin and the east pin that meets it across a channel share a height,
# so that copies side by side join with straight wires.
set unequal {}
foreach {west east} {pixel_in pixel_out strobe_in strobe_out pixel_out pixel_in strobe_out strobe_in} {
    dict for {name y} $heights {
        if {![regexp "^west_${west}(.*)\$" $name -> bit]} continue
        set partner "east_${east}$bit"
        if {![dict exists $heights $partner] || abs([dict get $heights $partner] - $y) > 0.01} {
            lappend unequal "$name / $partner"
        }
    }
}
rule "partition exchange pins at equal heights" [expr {![llength $unequal] && [dict size $heights]}] \
    "[dict size $heights] pins [lrange $unequal 0 3]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set top_layer [$block getMaxRoutingLayer]
set layer_name [expr {$top_layer > 0 ? [[[$strip_db getTech] findRoutingLayer $top_layer] getName] : "unset"}]
rule "partition signal routing up to met4" [expr {$layer_name eq "met4"}] $layer_name

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set chains [trace_chains $block]
set broken [dict filter $chains value {broken*}]
lassign [unscanned_registers $block] plain loose
rule "partition scan chains" [expr {[dict size $chains] == 2 && ![dict size $broken] && !$plain && !$loose}] \
    "chains $chains, non-scan registers $plain, unstitched $loose"

# ============================================================================
# Top
# ============================================================================
set block [[$top_db getChip] getBlock]
set tech  [$top_db getTech]
puts "Top [$block getName]: $::env(TOP_ODB)"
lassign [box_um $block [$block getDieArea]] dx0 dy0 dx1 dy1
set die_width  [expr {$dx1 - $dx0}]
set die_height [expr {$dy1 - $dy0}]

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
# 5% of the outline, centred 40% along from the west end, over the middle
# half of the height.
set keepout [list [expr {0.40 * $die_width - 0.05 * $die_width}] [expr {$die_height / 4}] \
                  [expr {0.40 * $die_width + 0.05 * $die_width}] [expr {3 * $die_height / 4}]]

set placement_blocked 0
foreach blockage [$block getBlockages] {
    set box [box_um $block [$blockage getBBox]]
    if {![$blockage isSoft] && [lmap v $box {format %.2f $v}] eq [lmap v $keepout {format %.2f $v}]} {
        set placement_blocked 1
    }
}
set obstructed {}
foreach obstruction [$block getObstructions] {
    set box [box_um $block [$obstruction getBBox]]
    if {[lmap v $box {format %.2f $v}] eq [lmap v $keepout {format %.2f $v}]} {
        lappend obstructed [[[$obstruction getBBox] getTechLayer] getName]
    }
}
set missing {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $obstructed} {
        lappend missing [$layer getName]
    }
}
rule "keep-out blockage and obstructions" [expr {$placement_blocked && ![llength $missing]}] \
    [format "x %.1f..%.1f y %.1f..%.1f, layers missing: %s" \
        [lindex $keepout 0] [lindex $keepout 2] [lindex $keepout 1] [lindex $keepout 3] $missing]

# Nothing inside: instances, rows, pins, and any wire or via on any layer.
set intruders {}
foreach inst [$block getInsts] {
    if {[overlapping [box_um $block [$inst getBBox]] $keepout]} { lappend intruders [$inst getName] }
}
foreach row [$block getRows] {
    if {[overlapping [box_um $block [$row getBBox]] $keepout]} { lappend intruders "row [$row getName]" }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        if {[overlapping [box_um $block [$bpin getBBox]] $keepout]} { lappend intruders "pin [$bterm getName]" }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[overlapping [box_um $block $box] $keepout]} { lappend intruders "[$net getName] special wire" }
        }
    }
    # Signal wiring is judged by its extent, which can only overstate.
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        if {[catch {box_um $block [$wire getBBox]} extent] || [overlapping $extent $keepout]} {
            lappend intruders "[$net getName] wire"
        }
    }
}
rule "keep-out empty on every layer" [expr {![llength $intruders]}] [lrange [lsort -unique $intruders] 0 5]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
set strips {}
set srams  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] eq "csc_strip"} {
        lappend strips [list {*}[box_um $block [$inst getBBox]] $inst]
    } elseif {[$master getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        lappend srams [list {*}[box_um $block [$inst getBBox]] $inst]
    }
}
set strips [lsort -real -index 0 $strips]
set srams  [lsort -real -index 0 $srams]

set wrong {}
foreach entry [concat $strips $srams] {
    set inst [lindex $entry 4]
    if {[$inst getOrient] ne "R0"} { lappend wrong "[$inst getName] [$inst getOrient]" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend wrong "[$inst getName] [$inst getPlacementStatus]" }
}
rule "macros fixed in R0" [expr {[llength $strips] == 4 && [llength $srams] == 6 && ![llength $wrong]}] \
    "[llength $strips] partitions, [llength $srams] SRAMs [lrange $wrong 0 3]"

# Partitions by name west to east, two on each side of the keep-out, below
# the north band of six cell rows for the row buffers, with at most 40 um
# between the two of a pair.
set order [lmap entry $strips {[lindex $entry 4] getName}]
set sides [lmap entry $strips {expr {[lindex $entry 2] <= [lindex $keepout 0] ? "west" : [lindex $entry 0] >= [lindex $keepout 2] ? "east" : "over"}}]
set band_bottom [expr {2.72 * (int(floor($dy1 / 2.72)) - 6)}]
set flush [lmap entry $strips {expr {abs([lindex $entry 3] - $band_bottom) < 0.01}}]
set channels [list [expr {[lindex $strips 1 0] - [lindex $strips 0 2]}] [expr {[lindex $strips 3 0] - [lindex $strips 2 2]}]]
rule "partitions in order, below the north band of six rows" \
    [expr {$order eq {u_strip0 u_strip1 u_strip2 u_strip3} && $sides eq {west west east east} && "0" ni $flush}] \
    "$order $sides"
set margins [list [expr {[lindex $strips 0 0] - $dx0}] [expr {$dx1 - [lindex $strips 3 2]}]]
rule "partitions clear of the west and east edges" \
    [expr {[lindex $margins 0] >= 14.0 && [lindex $margins 1] >= 14.0}] \
    [format "%.2f and %.2f um" {*}$margins]
rule "partition channels at most 40 um" \
    [expr {[lindex $channels 0] > 0 && [lindex $channels 0] <= 40.0 && [lindex $channels 1] > 0 && [lindex $channels 1] <= 40.0}] \
    [format "%.2f and %.2f um" {*}$channels]

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# u_hist0, u_trim0 and u_hist1 west of the keep-out, u_hist2, u_trim1 and
# u_hist3 east of it, with gaps and end slots of at least 60 um. The met1 and
# met2 obstruction of each ends on a 6.9 um boundary of the global router's
# cells, so that the row above it keeps its vertical capacity.
set order [lmap entry $srams {lindex [split [[lindex $entry 4] getName] /] 0}]
rule "SRAM order" [expr {$order eq {u_hist0 u_trim0 u_hist1 u_hist2 u_trim1 u_hist3}}] $order

set spaces {}
foreach group {0 3} bound [list [list $dx0 [lindex $keepout 0]] [list [lindex $keepout 2] $dx1]] {
    set edge [lindex $bound 0]
    for {set i $group} {$i < $group + 3} {incr i} {
        lappend spaces [expr {[lindex $srams $i 0] - $edge}]
        set edge [lindex $srams $i 2]
    }
    lappend spaces [expr {[lindex $bound 1] - $edge}]
}
set narrow {}
foreach space $spaces {
    if {$space < 60.0 - 0.01} { lappend narrow [format %.2f $space] }
}
rule "SRAM gaps and end slots of 60 um" [expr {![llength $narrow]}] \
    "[join [lmap space $spaces {format %.1f $space}] { }] um"

set off_grid {}
set obstruction_tops {}
foreach entry $srams {
    set inst [lindex $entry 4]
    lassign [$inst getLocation] origin_x origin_y
    set top 0
    foreach obstruction [[$inst getMaster] getObstructions] {
        if {[[$obstruction getTechLayer] getName] in {met1 met2}} {
            set top [expr {max($top, [$obstruction yMax] + $origin_y)}]
        }
    }
    set top [um $block $top]
    lappend obstruction_tops [format %.2f $top]
    if {fmod($top + 0.005, 6.9) > 0.01} { lappend off_grid [$inst getName] }
}
rule "SRAM obstruction ends on the 6.9 um grid" [expr {![llength $off_grid] && [llength $srams]}] \
    "obstruction top [lsort -unique $obstruction_tops] um $off_grid"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Row pins on the north edge, each straight above the partition pin that it
# feeds; every other pin on the east edge; all on met1..met4.
set wrong   {}
set high    {}
set skewed  {}
set shared  {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
        lappend wrong "$name unplaced"
        continue
    }
    set edge [pin_edge $block $bterm]
    set side [expr {[string match row_* $name] ? "north" : "east"}]
    if {$edge ne $side} { lappend wrong "$name on $edge" }
    foreach layer [pin_layers $bterm] {
        if {$layer ni {met1 met2 met3 met4}} { lappend high "$name on $layer" }
    }
    if {$side ne "north"} continue
    lassign [box_um $block [[lindex [$bterm getBPins] 0] getBBox]] x0 y0 x1 y1
    set centre [expr {($x0 + $x1) / 2}]
    # The pin reaches its partition pin through the row buffer in the north
    # band, and through hold buffers after the tree.
    set matched 0
    set net [$bterm getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                set found [$iterm getBBox]
                set inner [expr {([$found xMin] + [$found xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
                if {abs($inner - $centre) < 0.01} { set matched 1 }
            } elseif {[string match *buf* [[$inst getMaster] getName]] && [$inst findITerm X] ne "NULL"} {
                set next [[$inst findITerm X] getNet]
            }
        }
        set net $next
    }
    set net [$bterm getNet]
    if {!$matched} { lappend skewed $name }
    if {$net ne "NULL" && [llength [$net getITerms]] != 1} { lappend shared $name }
}
rule "top pin sides" [expr {![llength $wrong]}] [lrange $wrong 0 5]
rule "top pins on met1..met4" [expr {![llength $high]}] [lrange $high 0 5]
rule "row pins above their partition pins" [expr {![llength $skewed]}] "[llength $skewed] off: [lrange $skewed 0 3]"

# The partition covers everything below a row pin, so a row net can reach
# no other load at the top.
rule "row pins feed their partition only" [expr {![llength $shared]}] "[llength $shared] shared: [lrange $shared 0 3]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Signals stop at met4 and met5 carries supplies only.
set top_layer [$block getMaxRoutingLayer]
set layer_name [expr {$top_layer > 0 ? [[$tech findRoutingLayer $top_layer] getName] : "unset"}]
set signal_met5 {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] { lappend signal_met5 [$net getName] }
}
rule "top signal routing up to met4" [expr {$layer_name eq "met4" && ![llength $signal_met5]}] \
    "$layer_name [lrange $signal_met5 0 3]"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Nine chains: 0 to 7 on clk_det, each through one chain of a partition, and
# 8 on clk_ahb.
set chains [trace_chains $block]
set broken [dict filter $chains value {broken*}]
lassign [unscanned_registers $block] plain loose
rule "top scan chains" [expr {[dict size $chains] == 9 && ![dict size $broken] && !$plain && !$loose}] \
    "chains $chains, non-scan registers $plain, unstitched $loose"

if {$misses} {
    puts "check_floorplan: $misses rules missed"
    exit 1
}
puts "check_floorplan: all rules met"
