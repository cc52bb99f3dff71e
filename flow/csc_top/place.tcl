# ============================================================================
# place.tcl
# Top placement, design repair and placed timing
# ============================================================================

read_db build/csc_top/pdn.odb
source flow/csc_top/corners.tcl
read_sdc constraints/csc_top/func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir build/csc_top/reports

# ----------------------------------------------------------------------------
# Macro legality
# ----------------------------------------------------------------------------
# Every partition and SRAM stays where the floorplan put it: fixed, in R0,
# on the manufacturing grid, inside the core, clear of the keep-out and of
# each other. The core is the whole die, and the partitions' north edges lie
# on it above the last row.
set grid   [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
set die    [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 10} {
    error "place: [llength $macros] macros found, 10 expected"
}

set keepout {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { set keepout [$blockage getBBox] }
}
if {$keepout eq ""} {
    error "place: no keep-out blockage in the floorplan"
}

proc overlapping {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

set faults {}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is [$inst getPlacementStatus]" }
    if {[$inst getOrient] ne "R0"} { lappend faults "$name is in [$inst getOrient]" }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { lappend faults "$name is off the manufacturing grid" }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend faults "$name is outside the core"
    }
    if {[overlapping $box $keepout]} { lappend faults "$name overlaps the keep-out" }
    foreach other $macros {
        if {[$other getName] > $name && [overlapping [$other getBBox] $box]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
}
if {[llength $faults]} {
    error "place: illegal macro placement:\n  [join $faults "\n  "]"
}

# ----------------------------------------------------------------------------
# Constraint coverage
# ----------------------------------------------------------------------------
# The flow times shift paths at the functional period, so that the later
# stages repair their hold, and scan enable is left free. test_mode stays 0
# because its reset bypass has a bound only in the shift mode's SDC.
unset_case_analysis [get_ports scan_en]

# scan_en is constant in both sign-off modes, so a setup check on it at the
# functional period has no meaning here, and the partitions' own scan_en
# budget leaves no time for the 6 mm from the east edge. Its hold check
# stays, with every shift path's.
set_false_path -setup -from [get_ports scan_en]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -timing_driven -density 0.55

# ----------------------------------------------------------------------------
# Reset release stations
# ----------------------------------------------------------------------------
# Each partition's reset station moves just south of the partition's
# rst_det_n pin after global placement, so that the station drives a short
# wire into the pin, and is legalized there with the rest. Left to the
# placer, its test bypass would be drawn toward the long nets of the reset
# and test pins.
proc row_at {y} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y} { return $row }
    }
    return ""
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
for {set index 0} {$index < 4} {incr index} {
    set strip [$block findInst u_strip$index]
    set pin   [[$strip findITerm rst_det_n] getBBox]
    set cells {}
    foreach inst [$block getInsts] {
        if {[string match "u_reset_station$index/*" [$inst getName]]} { lappend cells $inst }
    }
    if {![llength $cells]} {
        error "place: no cell of u_reset_station$index in the netlist"
    }
    set y [expr {([$pin yMin] / $row_height - 2) * $row_height}]
    set row [row_at $y]
    if {$row eq ""} {
        error "place: no row at [expr {$y / double($dbu)}] um below u_strip$index/rst_det_n"
    }
    set x [expr {([$pin xMin] / $site_width - 4) * $site_width}]
    foreach inst [lsort -command {apply {{a b} {
        expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
    }}} $cells] {
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [[$inst getMaster] getWidth] + $site_width}]
    }
    puts "Reset station of u_strip$index: [llength $cells] cells moved below its rst_det_n pin"

    # Timing-driven placement buffers the station's output where the
    # station first stood. Left in, those buffers took u_strip0's reset from
    # its station 2.3 mm east and back (run 14a).
    set detour {}
    set net [[$strip findITerm rst_det_n] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [string match "u_reset_station$index/*" [$driver getName]]} break
        if {![string match *buf* [[$driver getMaster] getName]]} {
            error "place: u_strip$index/rst_det_n is driven by [$driver getName], not by its station"
        }
        lappend detour [$driver getName]
        set net [[$driver findITerm A] getNet]
    }
    if {[llength $detour]} {
        remove_buffers {*}$detour
        puts "Reset station of u_strip$index: [llength $detour] placement buffers removed from its output"
    }
}

# ----------------------------------------------------------------------------
# Trim read registers
# ----------------------------------------------------------------------------
# A trim word read over AHB leaves the SRAM on the falling edge, so the path
# into its read register has half a cycle, and the register then has a whole
# cycle to reach u_registers at the east end. The placer put the registers
# of u_trim_port0 midway, about 3 mm from their SRAM, and that half cycle
# missed by up to 0.76 ns at global route (run 12). The read registers and
# their clock gate move into the gap east of their table, halfway up it, so
# that their inputs climb the gap from the dout0 pins on the table's south
# edge and their outputs go on north into the middle band. Held in the
# channel below the tables, their outputs ran east along it and overflowed
# global routing below u_trim1 (runs 10 and 12).
foreach {port table} {u_trim_port0 u_trim0 u_trim_port1 u_trim1} {
    set macro [[$block findInst $table/u_macro] getBBox]
    set gap_x0 [expr {[$macro xMax] + 2 * $site_width}]
    set gap_x1 [expr {[$macro xMax] + round(58.0 * $dbu)}]
    set cells {}
    foreach inst [$block getInsts] {
        if {[string match "$port/read_data*" [$inst getName]] || [string match "$port/u_read_gate/*" [$inst getName]]} {
            lappend cells $inst
        }
    }
    if {[llength $cells] < 33} {
        error "place: [llength $cells] read register cells found in $port, 33 expected"
    }
    set x $gap_x0
    set y [expr {(([$macro yMin] + [$macro yMax]) / 2 / $row_height - 8) * $row_height}]
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        if {$x + $width > $gap_x1} {
            set x $gap_x0
            set y [expr {$y + $row_height}]
        }
        $inst setOrient [[row_at $y] getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + $width}]
    }
    puts "Trim read registers of $port: [llength $cells] cells moved east of $table"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source flow/csc_top/scan_stitch.tcl

# Scan inputs are open until the chains are stitched, so constraint
# coverage is checked from here on.
with_output_to_variable setup_problems { check_setup -verbose }
if {[string trim $setup_problems] ne ""} {
    puts $setup_problems
    error "place: check_setup reports unconstrained or unclocked logic"
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
# One tie cell drove all of u_strip0's tied exchange inputs through a net
# along the partition's west edge, at 4.0 ns of slew (run 9). Every tied pin
# gets a tie cell of its own beside it.
set tie_library [get_name [get_property [lindex [get_lib_cells sky130_fd_sc_hd__conb_1] 0] library]]
repair_tie_fanout -separation 2 $tie_library/sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 2 $tie_library/sky130_fd_sc_hd__conb_1/HI
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port buffers and design repair
# ----------------------------------------------------------------------------
# Each row input gets a buf_2 in the north band, straight below its pin and
# above the partition pin that it feeds. Other ports get a buf_4 from
# buffer_ports. The port side of each row net is then left untouched by
# every repair, so that no cell lands between the pin and its buffer.
set row_nets [get_nets {row_pixels[*] row_strobe[*]}]
set band_y [expr {([[[$block findInst u_strip0] getBBox] yMax] + 3 * $row_height) / double($dbu)}]
set row_buffers 0
foreach net $row_nets {
    set bterm [$block findBTerm [get_full_name $net]]
    set box   [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    insert_buffer -net $net -buffer_cell sky130_fd_sc_hd__buf_2 -location [list $pin_x $band_y] \
        -buffer_name row_buffer_$row_buffers -net_name row_hop_$row_buffers
    incr row_buffers
}
puts "Row buffers: $row_buffers"

# test_mode is held at 0 by case analysis, and buffer_ports and repair
# skip such a net. It now reaches the four partitions' reset stations across
# the die, and unbuffered it had 5.3 ns of slew (run 12), so the case is
# released while ports and nets are repaired.
set row_nets [get_nets {row_pixels[*] row_strobe[*]}]
set_dont_touch $row_nets
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
unset_dont_touch $row_nets

# Global placement's timing-driven repair may already have buffered an input
# port's net far from its pin, and buffer_ports then adds none: in run 24
# rdo_ready drove 793 um of wire to a long-wire buffer, which the top's
# Liberty view holds only as a lumped pin capacitance. Each input port whose
# net does not end at one buffer within 20 um of its pin gets a buf_4 there.
# The row ports already have their buffers above the partition pins.
set row_ports [dict create]
foreach net $row_nets {
    dict set row_ports [get_full_name $net] 1
}
set core [$block getCoreArea]
set port_buffers 0
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {[dict exists $row_ports $name]} continue
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 5 * $dbu), [$core xMax] - 5 * $dbu)}]
    set pin_y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 5 * $dbu), [$core yMax] - 5 * $dbu)}]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        set cell [$inst getBBox]
        set distance [expr {abs(([$cell xMin] + [$cell xMax]) / 2 - $pin_x) + abs(([$cell yMin] + [$cell yMax]) / 2 - $pin_y)}]
        if {[string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]] && $distance <= 20 * $dbu} continue
    }
    insert_buffer -net [get_nets [$net getName]] -buffer_cell sky130_fd_sc_hd__buf_4 \
        -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
        -buffer_name port_buffer_$port_buffers -net_name port_hop_$port_buffers
    puts "Port buffer at the pin of $name"
    incr port_buffers
}
puts "Input port buffers added at their pins: $port_buffers"

# ----------------------------------------------------------------------------
# Exchange repeaters above the keep-out
# ----------------------------------------------------------------------------
# The exchange between u_strip1 and u_strip2 crosses the 760 um gap above
# the keep-out into partition pins of small gate area, and its met3 wires
# broke the antenna rule after detailed routing (run 5). Each such net gets
# a buffer midway across the gap, at its pins' height.
set west_strip [$block findInst u_strip1]
set east_strip [$block findInst u_strip2]
set gap_x [expr {([[$west_strip getBBox] xMax] + [[$east_strip getBBox] xMin]) / 2.0 / $dbu}]

set exchange_nets {}
foreach net [$block getNets] {
    set ends {}
    set pin_y 0.0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {($inst eq $west_strip && [string match east_* $pin]) ||
            ($inst eq $east_strip && [string match west_* $pin])} {
            dict set ends [$inst getName] 1
            set pin_y [expr {[[$iterm getBBox] yCenter] / double($dbu)}]
        }
    }
    if {[dict size $ends] == 2} {
        lappend exchange_nets [list [$net getName] $pin_y]
    }
}
if {[llength $exchange_nets] != 18} {
    error "place: [llength $exchange_nets] nets between u_strip1 and u_strip2, 18 expected"
}

set repeater 0
foreach item [lsort -index 0 $exchange_nets] {
    lassign $item name pin_y
    insert_buffer -net [get_nets $name] -buffer_cell sky130_fd_sc_hd__buf_4 \
        -location [list $gap_x $pin_y] \
        -buffer_name exchange_repeater_$repeater -net_name exchange_hop_$repeater
    incr repeater
}

# Nets that run across the die get a repeater at least every 1,000 um. In
# run 9 such nets reached up to 3.4 ns of slew once routed, and their antenna
# repair hung up to 80 diodes on a single net.
set_dont_touch $row_nets
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 1000
unset_dont_touch $row_nets
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
global_connect
set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_supplies]} {
    error "place: supply pins left unconnected: [lrange $open_supplies 0 19]"
}

# Each supply pin must also reach the grid in metal.
check_power_grid -net VPWR
check_power_grid -net VGND

# ----------------------------------------------------------------------------
# Placed timing
# ----------------------------------------------------------------------------
# Clocks are still ideal. Setup is read at the slow corner and hold at the
# fast one, each with its own wire RC.
estimate_parasitics -placement

with_output_to_variable setup_problems { check_setup -verbose }
if {[string trim $setup_problems] ne ""} {
    puts $setup_problems
    error "place: check_setup reports unconstrained or unclocked logic after repair"
}

set timing_summary build/csc_top/reports/place_timing.txt
set timing_paths   build/csc_top/reports/place_paths.txt
source flow/csc_top/timing_report.tcl

report_design_area
write_db build/csc_top/placed.odb
write_def build/csc_top/placed.def
