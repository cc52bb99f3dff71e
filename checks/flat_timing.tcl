# ============================================================================
# flat_timing.tcl
# Flat timing of csc_top with four csc_strip copies
# ============================================================================

# One sta session for one mode and one corner, run from the project root:
#   FLAT_MODE=func|shift FLAT_CORNER=ss_100C_1v60|ff_n40C_1v95
#   FLAT_TOP_NETLIST, FLAT_STRIP_NETLIST, FLAT_TOP_SPEF, FLAT_STRIP_SPEF
#   (CORNER in a SPEF path is replaced by the corner), FLAT_REPORTS,
#   FLAT_DRY=1 for placed databases with estimated parasitics,
#   FLAT_SDC_DIR for mode SDCs other than constraints/csc_top.
# The last line is FLAT PASS or FLAT FAIL, and a failure exits with 1.

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "Miss: $message"
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FLAT FAIL: $name is not set"
        exit 1
    }
    return $::env($name)
}

set mode    [setting FLAT_MODE]
set corner  [setting FLAT_CORNER]
set reports [setting FLAT_REPORTS]
set dry     [expr {[info exists ::env(FLAT_DRY)] && $::env(FLAT_DRY) eq "1"}]
set label   [expr {$dry ? "DRY RUN, placed databases with estimated parasitics and ideal clocks" : "final netlists with extracted parasitics"}]
set strips  {u_strip0 u_strip1 u_strip2 u_strip3}
file mkdir $reports
puts "Flat timing, mode $mode, corner $corner: $label"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set kit      $::env(PDK_ROOT)/sky130A/libs.ref
set sram_lib $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
set cell_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set sdc      constraints/csc_top/$mode.sdc
if {[info exists ::env(FLAT_SDC_DIR)]} { set sdc $::env(FLAT_SDC_DIR)/$mode.sdc }
set top_netlist   [setting FLAT_TOP_NETLIST]
set strip_netlist [setting FLAT_STRIP_NETLIST]
set top_spef      [string map [list CORNER $corner] [setting FLAT_TOP_SPEF]]
set strip_spef    [string map [list CORNER $corner] [setting FLAT_STRIP_SPEF]]

foreach path [list $cell_lib $sram_lib $sdc $top_netlist $strip_netlist $top_spef $strip_spef] {
    if {![file readable $path]} {
        puts "FLAT FAIL: $path is missing"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Flat design
# ----------------------------------------------------------------------------
read_liberty $cell_lib
read_liberty $sram_lib
read_verilog $strip_netlist
read_verilog $top_netlist
link_design csc_top

read_spef $top_spef
foreach strip $strips {
    read_spef -path $strip $strip_spef
}

if {!$dry} {
    set ::clock_tree_built 1
}
# An SDC query that matches nothing only warns in sta, and its constraint is
# dropped. Such a warning fails the run.
rename ::sta::sta_warn ::sta::sta_warn_lenient
proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
        fail "SDC query matches nothing: $message"
    }
    ::sta::sta_warn_lenient $id $message
}

read_sdc $sdc
rename ::sta::sta_warn ""
rename ::sta::sta_warn_lenient ::sta::sta_warn
if {!$dry} {
    set_propagated_clock [all_clocks]
}

# A driver without parasitics counts only where its net has a load, since
# unread SRAM outputs and tie cells carry no net in the SPEF.
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
set stream [open $reports/annotation.rpt]
set section ""
set unannotated {}
set partial {}
while {[gets $stream line] >= 0} {
    if {[regexp {^Found \d+ unannotated} $line]} { set section whole; continue }
    if {[regexp {^Found \d+ partially} $line]} { set section partial; continue }
    if {![regexp {^ (\S+)$} $line -> name]} continue
    if {$section eq "whole"} {
        set object [get_pins -quiet $name]
        if {[llength $object]} {
            set net [get_nets -quiet -of_objects $object]
        } else {
            set net [get_nets -quiet $name]
        }
        if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend unannotated $name
        }
    } elseif {$section eq "partial"} {
        lappend partial $name
    }
}
close $stream
if {[llength $unannotated]} {
    fail "[llength $unannotated] loaded drivers have no parasitics, [lrange $unannotated 0 4] (see $reports/annotation.rpt)"
}
if {[llength $partial]} {
    fail "[llength $partial] drivers have parasitics on part of their loads only, [lrange $partial 0 4] (see $reports/annotation.rpt)"
}

# ----------------------------------------------------------------------------
# Worst slack
# ----------------------------------------------------------------------------
# Setup and hold are both judged at every corner
set checks {setup max hold min}

proc slack_of {paths} {
    if {![llength $paths]} { return "" }
    return [sta::format_time [[lindex $paths 0] slack] 3]
}

set worst {}
foreach {check delay} $checks {
    set slack [slack_of [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]]
    if {$slack eq ""} {
        fail "no constrained $check path found"
        set slack none
    } elseif {$slack < 0} {
        fail "worst $check slack $slack ns"
    }
    dict set worst $check $slack
    report_checks -path_delay $delay -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap input_pins} -digits 3 > $reports/worst_$check.rpt
}

# ----------------------------------------------------------------------------
# Paths across partition boundaries
# ----------------------------------------------------------------------------
set crossing {}
foreach strip $strips {
    set pins {}
    foreach pin [get_pins $strip/*] {
        if {[get_full_name $pin] ne "$strip/clk_det"} { lappend pins $pin }
    }
    if {![llength $pins]} {
        fail "$strip has no pins in the flat netlist"
        continue
    }
    foreach {check delay} $checks {
        set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
        set slack [slack_of $paths]
        if {$slack eq ""} {
            fail "no constrained $check path through the pins of $strip"
            continue
        }
        set path [lindex $paths 0]
        dict set crossing $strip $check [list $slack [get_full_name [$path pin]]]
        if {$slack < 0} { fail "$check slack $slack ns through the pins of $strip" }
        report_checks -through $pins -path_delay $delay -group_path_count 5 -format full_clock_expanded \
            -digits 3 > $reports/${strip}_$check.rpt
    }
}

# ----------------------------------------------------------------------------
# Long buses of the bus plan
# ----------------------------------------------------------------------------
# Each bus is found by the names of its station instances in the top's
# netlist, or by the partition pins that it ends on. The worst slack
# through their pins goes into the bus plan.
set bus_members {
    "shutter"                       {instances {*g_shutter*}}
    "detector reset tree"           {pins rst_det_n}
    "detector reset stations"       {instances {u_reset_station*}}
    "row inputs"                    {instances {row_buffer_*}}
    "configuration bus"             {instances {u_east_config/* u_west_config/*}}
    "trim bus"                      {instances {u_west_trim_station/*}}
    "readout bus"                   {instances {u_readout/station_*}}
    "status pulses"                 {instances {u_status_station/*}}
    "u_strip1 to u_strip2 exchange" {instances {exchange_repeater*}}
    "scan chains"                   {instances {*lockup*}}
}
set top_cells [get_cells *]
set buses {}
dict for {bus member} $bus_members {
    lassign $member kind patterns
    set pins {}
    if {$kind eq "pins"} {
        foreach strip $strips { lappend pins {*}[get_pins -quiet $strip/$patterns] }
    } else {
        foreach cell $top_cells {
            set name [string map {\\ {}} [get_full_name $cell]]
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    lappend pins {*}[get_pins -quiet -of_objects $cell]
                    break
                }
            }
        }
    }
    if {![llength $pins]} {
        fail "bus \"$bus\" has no pins in the flat netlist"
        continue
    }
    foreach {check delay} $checks {
        set slack [slack_of [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]]
        dict set buses $bus $check [expr {$slack eq "" ? "unconstrained" : $slack}]
    }
}

# ----------------------------------------------------------------------------
# Clock arrival at partition port registers
# ----------------------------------------------------------------------------
# Ideal clocks in a dry run give every register the same arrival, so the
# offsets are measured on final netlists only.
set port_registers {}
set worst_skew ""
if {!$dry} {
    # Registers on either side of a partition pin, against the mean arrival of
    # clk_det at every register of the flat design. The bar is the one that
    # sign-off sets for port registers at each level, 300 ps or 2% of the period.
    proc arrival {pin} {
        set vertex [lindex [$pin vertices] 0]
        set early {}
        set late  {}
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ clk_det \^ \(clock prop\)} [$path tag]]} continue
                if {$side eq "min"} { lappend early [$path arrival] } else { lappend late [$path arrival] }
            }
            $paths finish
        }
        if {![llength $early] || ![llength $late]} { return "" }
        return [expr {([tcl::mathfunc::min {*}$early] + [tcl::mathfunc::max {*}$late]) / 2}]
    }

    # Lockup latches open on the low phase and are left out of the mean
    set clock_pins {}
    foreach pin [all_registers -clock clk_det -clock_pins] {
        if {[string match *dlxtn* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set time [arrival $pin]
        if {$time ne ""} { dict set clock_pins [get_full_name $pin] $time }
    }
    if {![dict size $clock_pins]} {
        puts "FLAT FAIL: no clk_det register has a clock arrival"
        exit 1
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $clock_pins]] / [dict size $clock_pins]}]

    foreach strip $strips {
        # Reset, clock and scan pins reach every register and are left out
        set inputs  {}
        set outputs {}
        foreach pin [get_pins $strip/*] {
            if {[regexp {/(clk_det|rst_det_n|scan_\w+)(\[\d+\])?$} [get_full_name $pin]]} continue
            if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
        }
        foreach group [list \
            [get_fanin  -to $inputs   -startpoints_only -flat] \
            [get_fanout -from $inputs -endpoints_only -flat] \
            [get_fanin  -to $outputs  -startpoints_only -flat] \
            [get_fanout -from $outputs -endpoints_only -flat]] {
            foreach pin [join $group] {
                # Ports have no cell
                if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} continue
                set clock [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
                if {[llength $clock] == 1} { dict set port_registers [get_full_name $clock] 1 }
            }
        }
    }

    set period    [expr {[get_property [get_clocks clk_det] period]}]
    set skew_bar  [expr {max(0.300, 0.02 * $period)}]
    set worst_skew 0.0
    set worst_pin  ""
    foreach pin [dict keys $port_registers] {
        if {![dict exists $clock_pins $pin]} continue
        set skew [expr {abs([sta::format_time [expr {[dict get $clock_pins $pin] - $mean}] 6])}]
        if {$skew > $worst_skew} {
            set worst_skew $skew
            set worst_pin  $pin
        }
    }
    if {![dict size $port_registers]} {
        fail "no register found on a partition port path"
    } elseif {$worst_skew > $skew_bar} {
        fail "clock at $worst_pin is [format %.3f $worst_skew] ns from the mean, more than [format %.3f $skew_bar] ns"
    }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
puts ""
puts [format "%-8s %-14s %-6s %10s" mode corner check "slack (ns)"]
foreach {check delay} $checks {
    puts [format "%-8s %-14s %-6s %10s" $mode $corner $check [dict get $worst $check]]
}
puts ""
puts [format "%-9s %-6s %10s  %s" partition check "slack (ns)" "endpoint of the worst path through its pins"]
dict for {strip entries} $crossing {
    dict for {check entry} $entries {
        lassign $entry slack endpoint
        puts [format "%-9s %-6s %10s  %s" $strip $check $slack $endpoint]
    }
}
puts ""
puts [format "%-30s %10s %10s" bus "setup (ns)" "hold (ns)"]
dict for {bus slacks} $buses {
    puts [format "%-30s %10s %10s" $bus [dict get $slacks setup] [dict get $slacks hold]]
}
puts ""
if {$dry} {
    puts "Port registers: clock offsets not measured, since clocks are ideal"
} else {
    puts [format "Port registers: %d, mean clk_det arrival %.3f ns, worst offset %.3f ns at %s (bar %.3f ns)" \
        [dict size $port_registers] [sta::format_time $mean 6] $worst_skew $worst_pin $skew_bar]
}
if {$dry} {
    puts "Note: DRY RUN. Clocks are ideal and parasitics estimated, so these figures are no sign-off."
}
set verdict [expr {$dry ? "FLAT DRY" : "FLAT"}]
if {[llength $failures]} {
    puts "$verdict FAIL ($mode, $corner): [llength $failures] misses"
    exit 1
}
puts "$verdict PASS ($mode, $corner)"
