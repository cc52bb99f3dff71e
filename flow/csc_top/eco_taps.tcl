# ============================================================================
# eco_taps.tcl
# Top ECO edits on clock taps, gates and SRAM outputs
# ============================================================================

# The tree stage balances the taps on placement estimates. Those read the
# long trunk slower than the routed wires do, so the west partition, fed
# by the trunk alone, came out early: its port registers were 0.697 ns from
# the flat mean at the slow corner in run 9. Here each partition's port
# registers are compared with the top's registers on the extracted wires,
# and its tap gains or loses a delay cell until they meet.

source flow/csc_top/clock_arrivals.tcl

proc port_register_latency {view} {
    set file_name [file rootname $view].latency
    set channel [open $file_name]
    set text [read $channel]
    close $channel
    if {![regexp -line {^port_register_latency\s+([0-9.eE+-]+)$} $text -> latency]} {
        error "eco taps: no port_register_latency in $file_name"
    }
    return $latency
}

set tap_views [dict create ss_100C_1v60 $::env(TOP_STRIP_LIB_SLOW) ff_n40C_1v95 $::env(TOP_STRIP_LIB_FAST)]
set tap_latency [dict map {corner view} $tap_views { port_register_latency $view }]

proc tap_offset {strip corner} {
    set arrival [expr {[pin_arrival $strip/clk_det clk_det $corner] + [dict get $::tap_latency $corner]}]
    return [expr {$arrival - [mean_clock_arrival clk_det $corner]}]
}

proc tap_table {} {
    set lines {}
    foreach strip {u_strip0 u_strip1 u_strip2 u_strip3} {
        set row [format "%-10s" $strip]
        foreach corner [dict keys $::tap_latency] {
            append row [format " %14.3f" [tap_offset $strip $corner]]
        }
        lappend lines $row
    }
    return [join $lines \n]
}

set tap_block [ord::get_db_block]
set tap_dbu   [$tap_block getDbUnitsPerMicron]
set tap_report [open $::env(ECO_REPORTS)/taps.txt w]
puts $tap_report "Port registers of each partition against the top's mean clk_det arrival, ns"
puts $tap_report [format "%-10s %14s %14s" partition {*}[dict keys $tap_latency]]
puts $tap_report "before\n[tap_table]"

# ----------------------------------------------------------------------------
# Delay cells on the taps
# ----------------------------------------------------------------------------
# Each pass moves every partition more than 0.1 ns off at the slow corner
# by one step: a late one loses the last delay cell of its tap, an early
# one gains a clkbuf_2 (about 0.2 ns). A clkdlybuf4s50 of about 0.8 ns
# overshot a partition 0.64 ns early by 0.16 ns (run 12).
for {set pass 0} {$pass < 16} {incr pass} {
    set changed 0
    foreach strip {u_strip0 u_strip1 u_strip2 u_strip3} {
        set offset [tap_offset $strip ss_100C_1v60]
        set tap clk_det_${strip}_buffer
        if {$offset > 0.10} {
            set delays [lsort -dictionary [lmap inst [$tap_block getInsts] {
                if {![regexp "^clk_det_${strip}_(eco_)?delay_" [$inst getName]]} continue
                $inst getName
            }]]
            if {![llength $delays]} {
                puts "eco taps: $strip is [format %.3f $offset] ns late with no delay cell left on its tap"
                continue
            }
            remove_buffers [lindex $delays end]
            puts "eco taps: $strip [format %+.3f $offset] ns, removed [lindex $delays end]"
        } elseif {$offset < -0.10} {
            set cell sky130_fd_sc_hd__clkbuf_2
            lassign [[$tap_block findInst $tap] getLocation] x y
            insert_buffer -buffer_cell $cell -load_pins [get_pins $tap/A] \
                -location [list [expr {$x / double($tap_dbu) - 4 * ($pass + 1)}] [expr {$y / double($tap_dbu)}]] \
                -buffer_name clk_det_${strip}_eco_delay_$pass -net_name clk_det_${strip}_eco_delay
            puts "eco taps: $strip [format %+.3f $offset] ns, added $cell"
        } else {
            continue
        }
        incr changed
    }
    if {!$changed} break
    sta::worst_slack_cmd max
}

puts $tap_report "after\n[tap_table]"

# ----------------------------------------------------------------------------
# Registers on port paths
# ----------------------------------------------------------------------------
# Sign-off holds every register on a path to or from a top port within
# 0.5 ns of their mean clock arrival, and the flat check every register on a
# path through a partition's pins within 0.3 ns of the flat mean, which the
# partitions' port registers make. Run 17 left u_rebin1/trim7[17], the last
# register of a scan chain, 0.502 ns early, and the west rebin stages that
# capture the events 0.5 to 0.7 ns ahead of the partitions (u_rebin0/valid6),
# because the tree stage balanced the groups on placement estimates. Each
# register that is early by more than its bound at the slow corner gains a
# clkbuf_2 (about 0.15 ns) ahead of its own clock pin, beside it, one a pass.
# A partition counts with its port registers' latency, as above.
#
# The flat check measures against the mean of every register in the flat
# design, with the partitions' own extracted trees. In run 22 that frame
# stood 0.063 ns earlier than this one at every register (u_trim_port0/pending
# -0.266 ns here, -0.329 ns there), and the last clkbuf_2 of a register read
# 0.02 ns less after the route than this estimate. A bound of 0.25 ns left
# u_trim_port0/pending outside the flat check's 0.300 ns, so the
# partition-facing bound is 0.15 ns. A register this raises lands at most
# one clkbuf_2 (0.15 to 0.18 ns) past -0.15 ns, so no register is made late
# by more than about 0.03 ns. Late registers are moved first, as below.

# Register clock pins of the paths found by a search. A path object lives
# only until the next search, so each search is read before the next starts.
proc path_register_clocks {side search} {
    set found {}
    foreach path [find_timing_paths {*}$search -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set clock [get_property $path ${side}_clock]
        if {$clock eq "" || [get_property $clock name] ne "clk_det"} continue
        set cell [get_cells -quiet -of_objects [get_property $path $side]]
        if {![llength $cell] || [string match u_strip* [get_full_name $cell]]} continue
        set pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
        if {[llength $pin] == 1} { lappend found [get_full_name $pin] }
    }
    return $found
}

set strip_pins {u_strip0/clk_det u_strip1/clk_det u_strip2/clk_det u_strip3/clk_det}

proc port_clock_pins {} {
    set inputs [lmap port [all_inputs -no_clocks] {
        if {[get_full_name $port] in {rst_det_n rst_ahb_n}} continue
        set port
    }]
    set pins [concat [path_register_clocks endpoint [list -from $inputs]] \
                     [path_register_clocks startpoint [list -to [all_outputs]]] \
                     $::strip_pins]
    return [lsort -unique $pins]
}

proc facing_clock_pins {} {
    set inputs  {}
    set outputs {}
    foreach pin [get_pins u_strip*/*] {
        if {[regexp {/(clk_det|rst_det_n|scan_\w+)(\[\d+\])?$} [get_full_name $pin]]} continue
        if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
    }
    return [lsort -unique [concat [path_register_clocks startpoint [list -to $inputs]] \
                                  [path_register_clocks endpoint [list -from $outputs]]]]
}

proc register_arrival {pin corner} {
    set arrival [pin_arrival $pin clk_det $corner]
    if {[regexp {^u_strip\d/clk_det$} $pin]} {
        set arrival [expr {$arrival + [dict get $::tap_latency $corner]}]
    }
    return $arrival
}

# Offsets of the pins from the mean of the reference pins
proc register_offsets {pins reference corner} {
    set sum 0.0
    foreach pin $reference { set sum [expr {$sum + [register_arrival $pin $corner]}] }
    set mean [expr {$sum / [llength $reference]}]
    set offsets [dict create]
    foreach pin $pins { dict set offsets $pin [expr {[register_arrival $pin $corner] - $mean}] }
    return $offsets
}

set port_pins   [port_clock_pins]
set facing_pins [facing_clock_pins]
# Label, pins, reference pins, early and late bound in ns
set register_sets [list \
    "port registers"     $port_pins   $port_pins  0.40 0.40 \
    "partition-facing"   $facing_pins $strip_pins 0.15 0.25]

# ----------------------------------------------------------------------------
# Late registers
# ----------------------------------------------------------------------------
# A delay cell cannot make a register earlier. In run 29 the tree's branch
# clknet_2_2_0_clk_det_tap_2 reached a leaf in the bottom band below u_trim1
# through the east end slot, not the gaps beside it, and carried 0.639 pF.
# Three registers below it were clocked 0.56 to 0.75 ns after the mean,
# beyond sign-off's 0.5 ns and the flat check's 0.3 ns. A register later
# than its bound at the slow corner therefore moves to the clock leaf net
# within 250 um whose registers arrive nearest the mean, behind the same
# clock gate, or ungated if it was ungated. The flat frame reads about
# 0.06 ns earlier than this one, so the partition-facing bound is 0.25 ns.
proc clock_root {net} {
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return root }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *dlclkp* $master]} { return [$inst getName] }
        if {![string match *clkbuf* $master] && ![string match *clkdlybuf* $master]} { return root }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return root }
    }
}

proc pin_place {pin} {
    set box [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaf_pins [lmap pin [all_registers -clock clk_det -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_strip* $name]} continue
    set name
}]
# A whole group can be late. In run 37 the router took the clock of
# u_trim_port1's read gate, which stands in the gap east of u_trim1, round
# u_hist3 through the bottom channel, and its 32 read registers were clocked
# 1.4 ns after the mean behind the four delay cells that the tree stage had
# put ahead of the gate on placement estimates. A gate whose registers are
# later than their bound first loses delay cells from ahead of its clock
# pin, one a pass, choosing the cell that brings its latest register
# nearest the mean without taking any of them past its early bound. The
# routed steps at the slow corner were 0.76 ns for a clkdlybuf4s50 and
# 0.24 ns for a clkbuf_2 in run 37.
set delay_steps {sky130_fd_sc_hd__clkdlybuf4s50_1 0.76 sky130_fd_sc_hd__clkbuf_2 0.24}

proc gate_delay_cells {gate} {
    set found {}
    set net [[[$::tap_block findInst $gate] findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match *_delay_* [$inst getName]] || ![dict exists $::delay_steps [[$inst getMaster] getName]]} break
        lappend found $inst
        set net [[$inst findITerm A] getNet]
    }
    return $found
}

set gates_trimmed 0
for {set pass 0} {$pass < 8} {incr pass} {
    # Latest and earliest offset of each gate's checked registers, against
    # the tightest bounds among their sets
    set gate_spread {}
    foreach {label pins reference early_bound late_bound} $register_sets {
        dict for {pin offset} [register_offsets $pins $reference ss_100C_1v60] {
            if {[string match u_strip* $pin]} continue
            set root [clock_root [[sta::sta_to_db_pin [get_pins $pin]] getNet]]
            if {$root eq "root"} continue
            set late [expr {$offset - $late_bound}]
            set early [expr {$offset + $early_bound}]
            if {[dict exists $gate_spread $root]} {
                lassign [dict get $gate_spread $root] latest earliest late_most
                set late_most [expr {max($late_most, $late)}]
                set latest    [expr {max($latest, $offset)}]
                set earliest  [expr {min($earliest, $early)}]
            } else {
                lassign [list $offset $early $late] latest earliest late_most
            }
            dict set gate_spread $root [list $latest $earliest $late_most]
        }
    }
    set changed 0
    dict for {gate spread} $gate_spread {
        lassign $spread latest earliest late_most
        if {$late_most <= 0} continue
        set best ""
        set best_latest $latest
        foreach inst [gate_delay_cells $gate] {
            set step [dict get $delay_steps [[$inst getMaster] getName]]
            if {$earliest - $step < 0 || abs($latest - $step) >= abs($best_latest)} continue
            set best $inst
            set best_latest [expr {$latest - $step}]
        }
        if {$best eq ""} {
            puts $tap_report [format "gate %s: latest register %+.3f ns, no delay cell to take out" $gate $latest]
            continue
        }
        # remove_buffers strips every buffer when its argument matches
        # nothing, so the cell is looked up first and passed on as found.
        set name [$best getName]
        set cell [get_cells -quiet $name]
        if {[llength $cell] != 1 || [sta::sta_to_db_inst $cell] ne $best} {
            error "eco taps: delay cell $name not found exactly"
        }
        rsz::remove_buffers_cmd $cell
        puts $tap_report [format "gate %s: latest register %+.3f ns, removed %s (about %+.3f ns)" $gate $latest $name $best_latest]
        incr changed
        incr gates_trimmed
    }
    if {!$changed} break
    sta::worst_slack_cmd max
}
puts $tap_report "delay cells removed ahead of clock gates: $gates_trimmed"

set late_reach 250
set late_moved 0
foreach {label pins reference early_bound late_bound} $register_sets {
    dict for {pin offset} [register_offsets $pins $reference ss_100C_1v60] {
        if {$offset <= $late_bound || [string match u_strip* $pin]} continue
        set iterm [sta::sta_to_db_pin [get_pins $pin]]
        set root [clock_root [$iterm getNet]]
        set shift [expr {$offset - [register_arrival $pin ss_100C_1v60]}]
        lassign [pin_place $pin] x y
        set best_net ""
        set best_offset $offset
        foreach other $leaf_pins {
            set other_iterm [sta::sta_to_db_pin [get_pins $other]]
            set net [$other_iterm getNet]
            if {$net eq [$iterm getNet]} continue
            lassign [pin_place $other] other_x other_y
            if {abs($other_x - $x) + abs($other_y - $y) > $late_reach * $tap_dbu} continue
            if {[clock_root $net] ne $root} continue
            set candidate [expr {[register_arrival $other ss_100C_1v60] + $shift}]
            if {abs($candidate) < abs($best_offset) && $candidate > -0.10} {
                set best_net $net
                set best_offset $candidate
            }
        }
        if {$best_net eq ""} {
            puts $tap_report [format "%s %s %+.3f ns late, no earlier leaf within %d um" \
                $label [file dirname $pin] $offset $late_reach]
            continue
        }
        set old_net [[$iterm getNet] getName]
        $iterm disconnect
        $iterm connect $best_net
        puts $tap_report [format "%s %s %+.3f ns late, moved from %s to %s (%+.3f ns)" \
            $label [file dirname $pin] $offset $old_net [$best_net getName] $best_offset]
        incr late_moved
        sta::worst_slack_cmd max
    }
}
puts $tap_report "registers moved to an earlier leaf: $late_moved"

set clock_added 0
for {set pass 0} {$pass < 6} {incr pass} {
    set changed 0
    foreach {label pins reference early_bound late_bound} $register_sets {
        dict for {pin offset} [register_offsets $pins $reference ss_100C_1v60] {
            if {$offset >= -$early_bound || [string match u_strip* $pin]} continue
            set register [file dirname $pin]
            lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getLocation] x y
            set name [string map {/ _ \\ {} [ {} ] {} $ {}} $register]_eco_clock_$clock_added
            insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins [get_pins $pin] \
                -location [list [expr {$x / double($tap_dbu) - 3}] [expr {$y / double($tap_dbu)}]] \
                -buffer_name ${name}_buffer -net_name $name
            puts $tap_report [format "%s %s %+.3f ns, added sky130_fd_sc_hd__clkbuf_2" $label $register $offset]
            incr changed
            incr clock_added
        }
        sta::worst_slack_cmd max
    }
    if {!$changed} break
}
foreach {label pins reference early_bound late_bound} $register_sets {
    foreach corner [dict keys $tap_latency] {
        set offsets [dict values [register_offsets $pins $reference $corner]]
        puts $tap_report [format "%s: %d registers, offsets %+.3f to %+.3f ns at %s" $label [llength $pins] \
            [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $corner]
    }
}
puts $tap_report "clock delay cells on registers: $clock_added"

# ----------------------------------------------------------------------------
# SRAM outputs over their load limit
# ----------------------------------------------------------------------------
# An SRAM output may drive 27.56 fF. In run 38 the router took u_hist2's
# dout1[7] to its buffer 80 um away over 26 fF of wire, and repair_design,
# which judges its fixes by estimates that a routed database lacks, left
# the pin at 29.6 fF. Each SRAM output over its limit at the slow corner,
# as the figures before this ECO list them, gets a buf_4 just outside the
# macro edge beside the pin, so that the pin drives only that stub.
set pin_report [open $::env(ECO_REPORTS)/before_capacitance.rpt]
set pin_lines [split [read $pin_report] \n]
close $pin_report
set pin_buffers 0
foreach line $pin_lines {
    if {![regexp {^(\S+/u_macro/\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)$} $line -> name]} continue
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    set macro [[$iterm getInst] getBBox]
    set pin [$iterm getBBox]
    set x [$pin xCenter]
    set y [$pin yCenter]
    set edges [list [expr {$y - [$macro yMin]}] [list $x [expr {[$macro yMin] - 3 * $tap_dbu}]] \
                    [expr {[$macro yMax] - $y}] [list $x [expr {[$macro yMax] + 3 * $tap_dbu}]] \
                    [expr {$x - [$macro xMin]}] [list [expr {[$macro xMin] - 3 * $tap_dbu}] $y] \
                    [expr {[$macro xMax] - $x}] [list [expr {[$macro xMax] + 3 * $tap_dbu}] $y]]
    set nearest 1e18
    foreach {distance point} $edges {
        if {$distance < $nearest} {
            set nearest $distance
            lassign $point x y
        }
    }
    set label eco_macro_pin_$pin_buffers
    insert_buffer -net [get_nets [$net getName]] -buffer_cell sky130_fd_sc_hd__buf_4 \
        -location [list [expr {$x / double($tap_dbu)}] [expr {$y / double($tap_dbu)}]] \
        -buffer_name ${label}_buffer -net_name $label
    puts $tap_report [format "SRAM output %s over its load limit, buf_4 at (%.1f, %.1f)" $name \
        [expr {$x / double($tap_dbu)}] [expr {$y / double($tap_dbu)}]]
    incr pin_buffers
}
puts $tap_report "SRAM outputs buffered at the pin: $pin_buffers"
close $tap_report
puts [read [open $::env(ECO_REPORTS)/taps.txt]]

