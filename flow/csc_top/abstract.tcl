# ============================================================================
# abstract.tcl
# Top LEF abstract for chip integration
# ============================================================================

foreach name {TOP_ABSTRACT_ODB TOP_ABSTRACT_LEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR: $name is not set"
        exit 1
    }
}
if {![file readable $::env(TOP_ABSTRACT_ODB)]} {
    puts "ERROR: missing input $::env(TOP_ABSTRACT_ODB)"
    exit 1
}
read_db $::env(TOP_ABSTRACT_ODB)
set block [ord::get_db_block]
set met5  [[ord::get_db_tech] findLayer met5]

# ----------------------------------------------------------------------------
# Supply straps as pins
# ----------------------------------------------------------------------------
# The database's supply pins are only the strap ends at the die edge. Every
# met5 strap becomes a pin shape, so the chip sees where its grid can join.
foreach supply {VPWR VGND} {
    set bterm [$block findBTerm $supply]
    set net   [$block findNet $supply]
    if {$bterm eq "NULL" || $net eq "NULL"} {
        puts "ERROR: no $supply pin in the database"
        exit 1
    }
    set bpin [odb::dbBPin_create $bterm]
    set straps 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $met5} continue
            odb::dbBox_create $bpin $met5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            incr straps
        }
    }
    $bpin setPlacementStatus FIRM
    if {!$straps} {
        puts "ERROR: $supply has no met5 strap"
        exit 1
    }
    puts "$supply: $straps met5 straps as pin shapes"
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# met1 to met4 are blocked over the whole outline. On met5 only the TSV
# keep-out stays blocked, and the straps are pins, so the chip may route
# met5 between them.
set draft $::env(TOP_ABSTRACT_LEF).draft
write_abstract_lef -bloat_occupied_layers $draft

set keepout {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $met5} {
        lappend keepout [format "     RECT  %g %g %g %g ;" \
            [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
}
if {![llength $keepout]} {
    puts "ERROR: no met5 obstruction for the TSV keep-out in the database"
    exit 1
}

set stream [open $draft]
set lines [split [read $stream] "\n"]
close $stream
set output {}
set in_obs 0
set replaced 0
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[string trim $line] eq "OBS"} { set in_obs 1 }
    if {$in_obs && [string trim $line] eq "LAYER met5 ;"} {
        lappend output $line {*}$keepout
        while {[string match "*RECT*" [lindex $lines [expr {$index + 1}]]]} { incr index }
        set replaced 1
        continue
    }
    lappend output $line
}
if {!$replaced} {
    puts "ERROR: the abstract has no met5 obstruction to replace"
    exit 1
}
set stream [open $::env(TOP_ABSTRACT_LEF) w]
puts -nonewline $stream [join $output "\n"]
close $stream
file delete $draft
