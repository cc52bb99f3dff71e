# ============================================================================
# spares.tcl
# Spare groups complete, untouched and within reach
# ============================================================================

# One openroad session, run from the project root:
#   SPARE_ODB (a final database), SPARE_REACH (um), SPARE_HOP (um, optional)
# Every group must hold the cells that flow/common/spares.tcl makes, with
# each input still on its group's tie net and each output open. Every
# register must have a group within SPARE_REACH um, Manhattan, of its
# centre. With SPARE_HOP, a chain of groups must join the westmost group
# to the eastmost one in hops of at most SPARE_HOP um, each routed as an L
# that crosses no macro and no hard blockage. The last line is SPARES PASS
# or SPARES FAIL, and a failure exits with 1.

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "Miss: $message"
}

foreach name {SPARE_ODB SPARE_REACH} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "SPARES FAIL: $name is not set"
        exit 1
    }
}
if {![file readable $::env(SPARE_ODB)]} {
    puts "SPARES FAIL: $::env(SPARE_ODB) is missing"
    exit 1
}
read_db $::env(SPARE_ODB)
source flow/common/spares.tcl

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set reach $::env(SPARE_REACH)
puts "Spare groups of [$block getName] in $::env(SPARE_ODB)"

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $::dbu}]]
}

# ----------------------------------------------------------------------------
# Content and ties
# ----------------------------------------------------------------------------
set expected {}
foreach {master role count} $spare_group { dict incr expected $master $count }

set groups {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+)_} [$inst getName] -> group]} continue
    dict lappend groups $group $inst
}
if {![dict size $groups]} {
    puts "SPARES FAIL: no spare group in the database"
    exit 1
}

set places {}
dict for {group insts} $groups {
    set found {}
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        dict incr found [[$inst getMaster] getName]
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
            set pin "[$inst getName]/[$mterm getName]"
            if {[string match *conb* [[$inst getMaster] getName]]} {
                set wanted [dict get {LO low HI high} [$mterm getName]]
                if {$net_name ne "${group}_$wanted"} { fail "$pin is on '$net_name', not ${group}_$wanted" }
            } elseif {[$mterm getIoType] eq "OUTPUT"} {
                if {$net_name ne ""} { fail "$pin drives $net_name" }
            } elseif {$net_name ne "${group}_low"} {
                fail "$pin is on '$net_name', not ${group}_low"
            }
        }
    }
    if {[lsort -stride 2 $found] ne [lsort -stride 2 $expected]} {
        fail "$group holds [lsort -stride 2 $found], not [lsort -stride 2 $expected]"
    }
    dict set places $group [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# ----------------------------------------------------------------------------
# Reach from every register
# ----------------------------------------------------------------------------
set registers 0
set worst 0.0
set worst_register ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match spare_* [$inst getName]]} continue
    incr registers
    lassign [centre $inst] x y
    set nearest 1e12
    dict for {group place} $places {
        lassign $place group_x group_y
        set nearest [expr {min($nearest, abs($x - $group_x) + abs($y - $group_y))}]
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_register [$inst getName]
    }
}
if {!$registers} {
    fail "no register found"
} elseif {$worst > $reach} {
    fail [format "%s is %.1f um from the nearest group, more than %.1f um" $worst_register $worst $reach]
}

# ----------------------------------------------------------------------------
# Hops from west to east
# ----------------------------------------------------------------------------
# A hop is routed as one of its two L shapes, each leg on the tracks
set hop_line "Hops: not asked for"
if {[info exists ::env(SPARE_HOP)] && $::env(SPARE_HOP) ne ""} {
    set hop_limit $::env(SPARE_HOP)
    set obstacles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend obstacles [$inst getBBox] }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} { lappend obstacles [$blockage getBBox] }
    }

    # A leg crosses an obstacle where it runs through its inside
    proc leg_blocked {x0 y0 x1 y1 obstacles} {
        foreach box $obstacles {
            set bx0 [expr {[$box xMin] / $::dbu}]
            set bx1 [expr {[$box xMax] / $::dbu}]
            set by0 [expr {[$box yMin] / $::dbu}]
            set by1 [expr {[$box yMax] / $::dbu}]
            if {max($x0, $x1) <= $bx0 || min($x0, $x1) >= $bx1} continue
            if {max($y0, $y1) <= $by0 || min($y0, $y1) >= $by1} continue
            return 1
        }
        return 0
    }
    proc hop_clear {a b obstacles} {
        lassign $a ax ay
        lassign $b bx by
        if {![leg_blocked $ax $ay $ax $by $obstacles] && ![leg_blocked $ax $by $bx $by $obstacles]} { return 1 }
        if {![leg_blocked $ax $ay $bx $ay $obstacles] && ![leg_blocked $bx $ay $bx $by $obstacles]} { return 1 }
        return 0
    }

    set names [dict keys $places]
    set west [lindex [lsort -real -index 1 [lmap name $names { list $name [lindex [dict get $places $name] 0] }]] 0 0]
    set east [lindex [lsort -real -index 1 [lmap name $names { list $name [lindex [dict get $places $name] 0] }]] end 0]

    # Shortest chain in hops, breadth first
    set previous [dict create $west ""]
    set queue [list $west]
    while {[llength $queue] && ![dict exists $previous $east]} {
        set queue [lassign $queue current]
        foreach name $names {
            if {[dict exists $previous $name]} continue
            set a [dict get $places $current]
            set b [dict get $places $name]
            set length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
            if {$length > $hop_limit || ![hop_clear $a $b $obstacles]} continue
            dict set previous $name $current
            lappend queue $name
        }
    }
    if {![dict exists $previous $east]} {
        fail "no chain of hops of at most $hop_limit um joins $west to $east"
        set hop_line "Hops: none from $west to $east"
    } else {
        set chain [list $east]
        while {[dict get $previous [lindex $chain 0]] ne ""} {
            set chain [linsert $chain 0 [dict get $previous [lindex $chain 0]]]
        }
        set longest 0.0
        foreach a [lrange $chain 0 end-1] b [lrange $chain 1 end] {
            lassign [dict get $places $a] ax ay
            lassign [dict get $places $b] bx by
            set longest [expr {max($longest, abs($ax - $bx) + abs($ay - $by))}]
        }
        set hop_line [format "Hops: %d from %s to %s, longest %.1f um (limit %.1f um): %s" \
            [expr {[llength $chain] - 1}] $west $east $longest $hop_limit [join $chain " "]]
    }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
puts ""
puts [format "%-10s %10s %10s" group "x um" "y um"]
dict for {group place} $places { puts [format "%-10s %10.1f %10.1f" $group {*}$place] }
puts ""
puts [format "Groups: %d, registers: %d, farthest register %.1f um from a group at %s (limit %.1f um)" \
    [dict size $places] $registers $worst $worst_register $reach]
puts $hop_line
if {[llength $failures]} {
    puts "SPARES FAIL: [llength $failures] misses"
    exit 1
}
puts "SPARES PASS"
