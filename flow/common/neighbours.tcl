# ============================================================================
# neighbours.tcl
# Cells around one instance of a database
# ============================================================================

# Usage: NEIGHBOURS_ODB=... NEIGHBOURS_INST=... [NEIGHBOURS_UM=6]
#   openroad -no_init -exit flow/common/neighbours.tcl
# Lists every cell whose box comes within NEIGHBOURS_UM horizontally and
# half that vertically of the instance's box, with master, origin and
# orientation, and the instance's pin shapes.
read_db $::env(NEIGHBOURS_ODB)
set block [ord::get_db_block]
set reach [expr {[info exists ::env(NEIGHBOURS_UM)] ? $::env(NEIGHBOURS_UM) : 6}]
set dbu   [$block getDbUnitsPerMicron]
set inst  [$block findInst $::env(NEIGHBOURS_INST)]
if {$inst eq "NULL"} { error "neighbours: no instance $::env(NEIGHBOURS_INST)" }

set box [$inst getBBox]
set x0 [expr {[$box xMin] - $reach * $dbu}]
set x1 [expr {[$box xMax] + $reach * $dbu}]
set y0 [expr {[$box yMin] - $reach * $dbu / 2}]
set y1 [expr {[$box yMax] + $reach * $dbu / 2}]
foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
    puts [format "%-50s %-32s %9.3f %9.3f %s" [$other getName] [[$other getMaster] getName] \
        [expr {[$other_box xMin] / double($dbu)}] [expr {[$other_box yMin] / double($dbu)}] [$other getOrient]]
}

# Pin shapes
lassign [$inst getLocation] origin_x origin_y
foreach iterm [$inst getITerms] {
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            puts [format "pin %-8s %-6s %9.3f %9.3f" [[$iterm getMTerm] getName] [[$shape getTechLayer] getName] \
                [expr {([$shape xMin] + $origin_x) / double($dbu)}] [expr {([$shape yMin] + $origin_y) / double($dbu)}]]
        }
    }
}
