# ============================================================================
# eco_taps.tcl
# Partition clock taps set from routed arrivals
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
close $tap_report
puts [read [open $::env(ECO_REPORTS)/taps.txt]]
