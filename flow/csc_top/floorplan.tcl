# ============================================================================
# floorplan.tcl
# Top outline, keep-out, partitions, SRAMs and pins
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/sky130hd

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(TOP_SRAM_LIB)
read_liberty $::env(TOP_STRIP_LIB_SLOW)
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(TOP_SRAM_LEF)
read_lef $::env(TOP_STRIP_LEF)
read_verilog build/csc_top/synth.v
link_design csc_top

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

proc snap {value pitch {mode round}} {
    return [expr {$pitch * [tcl::mathfunc::$mode [expr {$value / $pitch}]]}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The outline keeps the matrix's 6:1 ratio and is set by its height. The
# TSV keep-out takes 5% of it through every layer, centred 40% along from
# the west end, over the middle half of the height.
set die_height      1100.0
set die_width       [expr {6.0 * $die_height}]

set keepout_height  [expr {$die_height / 2}]
set keepout_width   [expr {0.05 * $die_width * $die_height / $keepout_height}]
set keepout_x0      [expr {0.40 * $die_width - $keepout_width / 2}]
set keepout_x1      [expr {$keepout_x0 + $keepout_width}]
set keepout_y0      [expr {$die_height / 4}]
set keepout_y1      [expr {$keepout_y0 + $keepout_height}]

initialize_floorplan -site unithd \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]

make_tracks li1  -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

# ----------------------------------------------------------------------------
# TSV keep-out
# ----------------------------------------------------------------------------
# Every routing layer is obstructed, so no via can stand there either. An
# obstruction on a cut layer is streamed into the GDS as a drawn shape, and
# the mcon one broke ct.1_b, ct.4 and m1.4 at sign-off (run 8).
set keepout [list [um $keepout_x0] [um $keepout_y0] [um $keepout_x1] [um $keepout_y1]]
odb::dbBlockage_create $block {*}$keepout
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer {*}$keepout
    }
}

# Rows are split 2 um clear of the keep-out, so that no rail or tap is drawn
# inside it. A row that only touches it would lose its rail there to the
# obstruction's spacing, and its cells would be cut off from the grid.
set row_halo [um 2.0]
set row_cut  [list [expr {[lindex $keepout 0] - $row_halo}] [expr {[lindex $keepout 1] - $row_halo}] \
                   [expr {[lindex $keepout 2] + $row_halo}] [expr {[lindex $keepout 3] + $row_halo}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [lindex $row_cut 1] || [$box yMin] >= [lindex $row_cut 3]} continue
    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    set pitch  [$site getWidth]
    set x0     [$box xMin]
    set x1     [$box xMax]
    set y      [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {([lindex $row_cut 0] - $x0) / $pitch}]
    set east_x     [expr {$x0 + $pitch * int(ceil(([lindex $row_cut 2] - $x0) / double($pitch)))}]
    set east_sites [expr {($x1 - $east_x) / $pitch}]
    odb::dbRow_create $block ${name}_west $site $x0     $y $orient HORIZONTAL $west_sites $pitch
    odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $pitch
}

# ----------------------------------------------------------------------------
# Partitions, north band
# ----------------------------------------------------------------------------
# Two partitions stand west of the keep-out and two east of it, in R0,
# with a channel of at most 40 um in each pair. Above them a band of six
# cell rows holds one input buffer for each row port, below its pin. Flush
# with the edge, each row pin lay on its partition pin, and the row nets had
# no wire, no parasitics and no buffer for sign-off to read (runs 8 and 9).
# Positions are on the met4 pitch, which the partition's width is a whole
# number of, so every copy's pins stay on the top's tracks. u_strip0 keeps a
# 20 um channel from the west edge, since its west exchange pins are tied
# off and looped back by the top and need wiring on that side. The east pair
# stands as far from the keep-out as the west pair.
set strip_master  [$db findMaster csc_strip]
set strip_width   [expr {[$strip_master getWidth] / double($dbu)}]
set strip_height  [expr {[$strip_master getHeight] / double($dbu)}]
set strip_channel [snap 40.0 0.92 floor]
set strip_margin  [snap 20.0 0.92 ceil]
set row_height    2.72
set row_band      6
set strip_top     [expr {$row_height * (int(floor($die_height / $row_height)) - $row_band)}]
set strip_y       [expr {$strip_top - $strip_height}]

set strips {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $strip_master} continue
    if {![regexp {^u_strip(\d+)$} [$inst getName] -> index]} {
        error "floorplan: partition [$inst getName] is not named u_stripN"
    }
    lappend strips [list $index $inst]
}
set strips [lsort -integer -index 0 $strips]
if {[llength $strips] != 4} {
    error "floorplan: [llength $strips] partitions found, 4 expected"
}

set pair_width    [expr {2 * $strip_width + $strip_channel}]
set keepout_clear [expr {$keepout_x0 - $strip_margin - $pair_width}]
if {$keepout_clear < 0} {
    error "floorplan: two partitions ([format %.2f $pair_width] um) do not fit west of the keep-out"
}
set strip_x [list $strip_margin \
    [expr {$strip_margin + $strip_width + $strip_channel}] \
    [snap [expr {$keepout_x1 + $keepout_clear}] 0.92 ceil]]
lappend strip_x [expr {[lindex $strip_x 2] + $strip_width + $strip_channel}]
if {[lindex $strip_x 3] + $strip_width > $die_width} {
    error "floorplan: the east pair of partitions runs past the east edge"
}

foreach entry $strips x $strip_x {
    set inst [lindex $entry 1]
    $inst setOrient R0
    $inst setLocation [um $x] [um $strip_y]
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# SRAMs, south band
# ----------------------------------------------------------------------------
# Each strip's histogram sits below it, and each trim table between the two
# strips that it serves, all in R0 with 60 um gaps and 60 um end slots for
# the pins on the west and east edges, over a bottom channel of about 46 um.
# The channel is the only way to the SRAMs' port 0 pins and carries the trim
# bus to u_trim0. At about 40 um it overflowed met3 at u_trim1's west end by
# one or two tracks (run 12).
set sram_master  [$db findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set sram_width   [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height  [expr {[$sram_master getHeight] / double($dbu)}]
set sram_gap     60.0
set sram_slot    60.0

# The port 1 pins on the top edge are reached through the global router's
# row of 6.9 um cells above it. The SRAM's met1 and met2 obstruction stops
# short of its top edge, and if it reaches into that row by even a fraction
# of a micron, the row loses all its vertical met2 capacity over the SRAM.
# The top edge is therefore set that far above a cell boundary.
set obstruction_top 0
foreach obstruction [$sram_master getObstructions] {
    if {[[$obstruction getTechLayer] getName] in {met1 met2}} {
        set obstruction_top [expr {max($obstruction_top, [$obstruction yMax])}]
    }
}
set obstruction_inset [expr {[$sram_master getHeight] - $obstruction_top}]
set sram_top [expr {[snap [expr {46.9 + $sram_height}] 6.9 floor] + $obstruction_inset / double($dbu)}]
set sram_y   [expr {$sram_top - $sram_height}]

# Strip N's histogram is u_histN and trim table K serves strips 2K and 2K+1,
# so ordering by the strip served gives the row from west to east.
set srams {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $sram_master} continue
    set name [$inst getName]
    if {[regexp {^u_hist(\d+)/} $name -> index]} {
        lappend srams [list [expr {$index * 2.0}] $inst]
    } elseif {[regexp {^u_trim(\d+)/} $name -> index]} {
        lappend srams [list [expr {$index * 4.0 + 1.0}] $inst]
    } else {
        error "floorplan: SRAM $name is neither a histogram nor a trim table"
    }
}
set srams [lsort -real -index 0 $srams]
if {[llength $srams] != 6} {
    error "floorplan: [llength $srams] SRAMs found, 6 expected"
}

set group_width [expr {3 * $sram_width + 2 * $sram_gap + 2 * $sram_slot}]
if {$group_width > $keepout_x0} {
    error "floorplan: three SRAMs with gaps and slots ([format %.2f $group_width] um) do not fit west of the keep-out"
}

set sram_x {}
foreach start [list $sram_slot [expr {$keepout_x1 + $sram_slot}]] {
    set x [snap $start 0.46 ceil]
    for {set i 0} {$i < 3} {incr i} {
        lappend sram_x $x
        set x [snap [expr {$x + $sram_width + $sram_gap}] 0.46 ceil]
    }
}

foreach entry $srams x $sram_x {
    set inst [lindex $entry 1]
    $inst setOrient R0
    $inst setLocation [um $x] [um $sram_y]
    $inst setPlacementStatus FIRM
}

# The placer fills the gaps and end slots with logic, and global routing
# then overflows at the SRAMs' side pins. Soft blockages keep them for
# wiring and for repair buffers.
foreach group {0 3} {
    set first [lindex $sram_x $group]
    set last  [expr {[lindex $sram_x [expr {$group + 2}]] + $sram_width}]
    set edges [list [expr {$first - $sram_slot}] $first]
    for {set i $group} {$i < $group + 2} {incr i} {
        lappend edges [expr {[lindex $sram_x $i] + $sram_width}] [lindex $sram_x [expr {$i + 1}]]
    }
    lappend edges $last [expr {$last + $sram_slot}]
    foreach {x0 x1} $edges {
        set blockage [odb::dbBlockage_create $block [um $x0] [um $sram_y] [um $x1] [um $sram_top]]
        $blockage setSoft
    }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
file mkdir build/csc_top/reports
set summary [open build/csc_top/reports/floorplan.txt w]
puts $summary [format "%-12s %10.2f x %-10.2f um" outline $die_width $die_height]
puts $summary [format "%-12s x %8.2f .. %-8.2f y %7.2f .. %-7.2f" keep-out $keepout_x0 $keepout_x1 $keepout_y0 $keepout_y1]
foreach inst [concat [lmap entry $strips {lindex $entry 1}] [lmap entry $srams {lindex $entry 1}]] {
    set box [$inst getBBox]
    puts $summary [format "%-12s x %8.2f .. %-8.2f y %7.2f .. %-7.2f %s" [$inst getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getOrient]]
}
close $summary

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x 2.0 -halo_width_y 2.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each row pin stands on the north edge straight above the partition pin
# that it feeds, on the same layer: strip N takes bits 128N to 128N+127.
foreach entry $strips x $strip_x {
    set index [lindex $entry 0]
    set pairs [list row_strobe "row_strobe\[$index\]"]
    for {set bit 0} {$bit < 128} {incr bit} {
        lappend pairs "row_pixels\[$bit\]" "row_pixels\[[expr {128 * $index + $bit}]\]"
    }
    foreach {inner outer} $pairs {
        set box    [lindex [[lindex [[$strip_master findMTerm $inner] getMPins] 0] getGeometry] 0]
        set width  [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
        set centre [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        place_pin -pin_name $outer -layer [[$box getTechLayer] getName] \
            -location [list $centre [expr {$die_height - 0.5}]] -pin_size [list $width 1.0]
    }
}

# Every other pin is on the east edge, grouped by interface. The clocks,
# resets and shutter enter at the height of the middle band, where their
# trunks run west, with the AHB pins above them and the readout and test
# pins below.
set middle_band [expr {($sram_top + $strip_y) / 2}]
set_io_pin_constraint -region [format "right:%.0f-%.0f" [expr {$middle_band + 20}] [expr {$die_height - 20}]] \
    -pin_names {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hrdata[*] hreadyout hresp}
set_io_pin_constraint -region [format "right:%.0f-%.0f" [expr {$middle_band - 20}] [expr {$middle_band + 20}]] \
    -pin_names {clk_det rst_det_n clk_ahb rst_ahb_n shutter}
set_io_pin_constraint -region [format "right:%.0f-%.0f" 20 [expr {$middle_band - 20}]] \
    -pin_names {rdo_data[*] rdo_valid rdo_last rdo_ready scan_en test_mode scan_in[*] scan_out[*]}
place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -min_distance_in_tracks

foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} {
        error "floorplan: port [$bterm getName] has no pin"
    }
}

# ----------------------------------------------------------------------------
# Scan registers
# ----------------------------------------------------------------------------
source flow/common/scan_swap.tcl

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect

report_design_area
write_db build/csc_top/floorplan.odb
