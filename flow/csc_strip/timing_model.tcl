# ============================================================================
# timing_model.tcl
# Partition Liberty view for one corner
# ============================================================================

# The Makefile runs one session for each corner (STRIP_CORNERS), since a
# session with several corners gives every view the slow clock-to-output.
read_db $::env(STRIP_ABSTRACT_ODB)
source flow/csc_strip/corners.tcl

# A placed database has no clock tree and no wires yet, so its view keeps
# ideal clocks and estimated parasitics.
set routed [expr {[file tail $::env(STRIP_ABSTRACT_ODB)] ne "placed.odb"}]

set corner [lindex $corners 0]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# Each corner takes the kit's OpenRCX rules of its own RC corner: maximum
# for slow, nominal for typical and minimum for fast.
if {$routed} {
    set rc_side [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc_side.calibre
    write_spef build/csc_strip/csc_strip_$corner.spef
}

# ----------------------------------------------------------------------------
# Input slews
# ----------------------------------------------------------------------------
# write_timing_model counts an input driver's delay into the arcs of its
# port, and the top adds its own driver's delay on the view's pin capacitance
# a second time (0.111 ns at noise_floor[0], run 37). The view is therefore
# written without drivers, and each input keeps the slew that the SDC's
# driver gives on the routed net. OpenSTA keeps a driver once it is set, so
# a separate sta session with the whole SDC measures those slews.
set input_slews {}
if {$routed} {
    set work build/csc_strip/view_$corner
    file mkdir $work
    write_verilog $work/csc_strip.v
    set probe [open $work/input_slews.tcl w]
    puts $probe "read_liberty $kit_lib/sky130_fd_sc_hd__$corner.lib"
    puts $probe "read_verilog $work/csc_strip.v"
    puts $probe "link_design csc_strip"
    puts $probe "read_spef build/csc_strip/csc_strip_$corner.spef"
    puts $probe "read_sdc constraints/csc_strip/func.sdc"
    puts $probe {foreach port [all_inputs -no_clocks] {
    set slews {}
    foreach field {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
        lappend slews [get_property $port $field]
    }
    puts "SLEW [get_full_name $port] $slews"
}}
    close $probe
    exec sta -no_init -exit $work/input_slews.tcl >$work/input_slews.log 2>@1
    set log [open $work/input_slews.log]
    foreach line [split [read $log] \n] {
        if {[regexp {^SLEW (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> port max_rise max_fall min_rise min_fall]} {
            dict set input_slews $port [list $max_rise $max_fall $min_rise $min_fall]
        } elseif {[regexp {^(Error|ERROR)} $line]} {
            error "timing model: input slew session failed: $line"
        }
    }
    close $log
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The SDC is read with its drivers left out
set ::strip_timing_view 1
set ::clock_tree_built $routed
foreach name {::set_driving_cell ::sta::set_driving_cell} {
    rename $name ${name}_kept
    proc $name {args} {}
}
read_sdc constraints/csc_strip/func.sdc
foreach name {::set_driving_cell ::sta::set_driving_cell} {
    rename $name {}
    rename ${name}_kept $name
}
if {$routed} {
    set_propagated_clock [all_clocks]
}

# The view serves both modes of the top, so scan_en is left free and the
# scan arcs stay in it. The top derates the view's arcs itself, so the
# partition's own derates are taken out to avoid counting them twice.
unset_case_analysis [get_ports scan_en]
unset_timing_derate

# A placed database has no routed nets, so the view that CI writes from it
# keeps ideal input slews.
if {$routed} {
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        if {![dict exists $input_slews $name]} {
            error "timing model: no slew measured at input $name"
        }
        lassign [dict get $input_slews $name] max_rise max_fall min_rise min_fall
        set_input_transition -max -rise $max_rise $port
        set_input_transition -max -fall $max_fall $port
        set_input_transition -min -rise $min_rise $port
        set_input_transition -min -fall $min_fall $port
    }
    read_spef build/csc_strip/csc_strip_$corner.spef
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name csc_strip_$corner -cell_name csc_strip \
    build/csc_strip/csc_strip_$corner.lib

# ----------------------------------------------------------------------------
# Port register latency
# ----------------------------------------------------------------------------
# The top drives the clock pin early by the mean latency of the registers
# behind the data ports, so that those registers and the top's own meet at
# the same time. Clock, reset and scan ports reach every register and are
# left out. The figure is 0 with ideal clocks.
set data_inputs  {}
set data_outputs {}
foreach port [all_inputs] {
    if {![regexp {^(clk_det|rst_det_n|scan_\w+)(\[\d+\])?$} [get_full_name $port]]} { lappend data_inputs $port }
}
foreach port [all_outputs] {
    if {![regexp {^scan_\w+(\[\d+\])?$} [get_full_name $port]]} { lappend data_outputs $port }
}
set port_clock_pins {}
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
                    [get_fanin -to $data_outputs -startpoints_only -flat]] {
    if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} continue
    set clock [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
    if {[llength $clock] == 1} { dict set port_clock_pins [get_full_name $clock] 1 }
}
if {![dict size $port_clock_pins]} {
    error "timing model: no register found behind a data port"
}
set sum 0.0
foreach name [dict keys $port_clock_pins] {
    set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
}
set latency [expr {$sum / [dict size $port_clock_pins]}]
set latency_file [open build/csc_strip/csc_strip_$corner.latency w]
puts $latency_file [format "port_register_latency %.4f" $latency]
puts $latency_file [format "port_registers        %d" [dict size $port_clock_pins]]
puts $latency_file [format "register_latency      %.4f" [mean_clock_arrival clk_det]]
close $latency_file
puts [format "Port registers: %d, mean clock latency %.3f ns at %s" [dict size $port_clock_pins] $latency $corner]
