# ============================================================================
# spares_broken.tcl
# Copy of a database with one spare group removed
# ============================================================================

read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set group {}
foreach inst [$block getInsts] {
    if {[string match "$::env(SPARE_GROUP)_*" [$inst getName]]} { lappend group $inst }
}
if {![llength $group]} { error "spares broken: no cell of $::env(SPARE_GROUP)" }

# Neither a dont_touch cell nor one on a dont_touch net can be destroyed
foreach inst $group {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
    }
}
foreach inst $group { odb::dbInst_destroy $inst }
puts "Removed [llength $group] cells of $::env(SPARE_GROUP)"
write_db $::env(SPARE_BROKEN_ODB)
