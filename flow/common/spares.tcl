# ============================================================================
# spares.tcl
# Spare cell groups for metal-only changes
# ============================================================================

# Master, role and count of one group
set spare_group {
    sky130_fd_sc_hd__conb_1        tie    1
    sky130_fd_sc_hd__sdfrtp_1      flop   2
    sky130_fd_sc_hd__nand2_2       nand2  2
    sky130_fd_sc_hd__nor2_2        nor2   2
    sky130_fd_sc_hd__nand4_1       nand4  2
    sky130_fd_sc_hd__nor4_1        nor4   1
    sky130_fd_sc_hd__inv_2         inv    2
    sky130_fd_sc_hd__mux2_1        mux    1
    sky130_fd_sc_hd__xor2_1        xor    1
    sky130_fd_sc_hd__a21oi_1       aoi    1
    sky130_fd_sc_hd__o21ai_1       oai    1
    sky130_fd_sc_hd__buf_8         buf    2
    sky130_fd_sc_hd__clkbuf_4      clkbuf 1
    sky130_fd_sc_hd__dlygate4sd3_1 delay  2
    sky130_fd_sc_hd__diode_2       diode  2
}

# Count and area of the logic cells: macros, taps, fill and decap left out
proc spare_logic_cells {block} {
    set count 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {tap|fill|decap} [$master getName]]} continue
        incr count
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    return [list $count $area]
}

# Free core area: the core less macros and hard blockages
proc spare_free_area {block} {
    set core [$block getCoreArea]
    set area [expr {double([$core dx]) * [$core dy]}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set area [expr {$area - double([$box getDX]) * [$box getDY]}]
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        set area [expr {$area - double([$box getDX]) * [$box getDY]}]
    }
    return $area
}

# One group at each point {x y} in um, named spare_NN_ROLE_K. Every input is
# tied to the group's own tie cell, low, so that the flops are held in reset
# and no input floats; outputs stay open. The combinational cells and the
# tie nets are dont_touch, so that no repair removes, resizes or buffers
# them. The flops stay free, since a dont_touch flop stops the tree builder
# (ODB-0370), and no repair touches them, as they start and end no path.
# The caller legalizes the cells.
proc insert_spare_groups {points report} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    lassign [spare_logic_cells $block] cells_before area_before

    set held {}
    set index 0
    foreach point $points {
        lassign $point x y
        set group [format spare_%02d $index]
        set low  [odb::dbNet_create $block ${group}_low]
        set high [odb::dbNet_create $block ${group}_high]
        set offset 0
        set row 0
        foreach {master_name role count} $::spare_group {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "spares: no master $master_name" }
            for {set k 0} {$k < $count} {incr k} {
                set inst [odb::dbInst_create $block $master ${group}_${role}_$k]
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {POWER GROUND}} continue
                    if {$role eq "tie"} {
                        [$inst findITerm LO] connect $low
                        [$inst findITerm HI] connect $high
                        break
                    }
                    if {[$mterm getIoType] eq "INPUT" || $role eq "diode"} { $iterm connect $low }
                }
                # Two rows of about 45 um from the point, which the caller legalizes
                if {$offset > 45.0} {
                    set offset 0
                    incr row
                }
                $inst setLocation [expr {round(($x + $offset) * $dbu)}] [expr {round($y * $dbu) + $row * $row_height}]
                $inst setPlacementStatus PLACED
                set offset [expr {$offset + [$master getWidth] / double($dbu)}]
                if {$role ne "flop"} { lappend held $inst }
            }
        }
        lappend held $low $high
        incr index
    }

    # global_connect skips dont_touch cells, so the supplies go first
    global_connect
    foreach object $held { $object setDoNotTouch 1 }

    # Share of the level's cells and area, and the utilization with and without
    lassign [spare_logic_cells $block] cells_after area_after
    set free [spare_free_area $block]
    set spare_cells [expr {$cells_after - $cells_before}]
    set channel [open $report w]
    puts $channel [format "%-34s %12s" figure value]
    puts $channel [format "%-34s %12d" "spare groups" [llength $points]]
    puts $channel [format "%-34s %12d" "spare cells" $spare_cells]
    puts $channel [format "%-34s %12.1f" "spare cell area (um2)" [expr {($area_after - $area_before) / $dbu / $dbu}]]
    puts $channel [format "%-34s %12d" "cells without spares" $cells_before]
    puts $channel [format "%-34s %11.2f%%" "spare share of cells" [expr {100.0 * $spare_cells / $cells_after}]]
    puts $channel [format "%-34s %11.2f%%" "spare share of cell area" [expr {100.0 * ($area_after - $area_before) / $area_after}]]
    puts $channel [format "%-34s %11.2f%%" "utilization without spares" [expr {100.0 * $area_before / $free}]]
    puts $channel [format "%-34s %11.2f%%" "utilization with spares" [expr {100.0 * $area_after / $free}]]
    puts $channel ""
    puts $channel [format "%-10s %10s %10s" group "x um" "y um"]
    set index 0
    foreach point $points {
        puts $channel [format "spare_%02d %10.1f %10.1f" $index {*}$point]
        incr index
    }
    close $channel
    puts [read [open $report]]
}
