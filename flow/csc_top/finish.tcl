# ============================================================================
# finish.tcl
# Top fill, final database, DEF and routed timing
# ============================================================================

read_db build/csc_top/eco2.odb
source flow/csc_top/corners.tcl
set ::clock_tree_built 1
source flow/csc_top/flow_sdc.tcl
set_propagated_clock [all_clocks]
source flow/csc_top/clock_arrivals.tcl

set block [ord::get_db_block]
file mkdir build/csc_top/reports

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Decap cells take every gap that they fit, and plain fill the rest. Both
# carry only the rails and li1, which the routed wires do not use.
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 \
    sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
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
    error "finish: supply pins left unconnected: [lrange $open_supplies 0 19]"
}
check_power_grid -net VPWR
check_power_grid -net VGND

# ----------------------------------------------------------------------------
# Final database and DEF
# ----------------------------------------------------------------------------
# Both are written ahead of extraction, which drops the router's patches.
write_db build/csc_top/final.odb
write_def build/csc_top/final.def
write_verilog build/csc_top/final.v

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------
# The platform's extraction rules are nominal, so the extracted figures take
# nominal wire RC at both corners. The estimate, with each corner's own wire
# RC, is reported beside them.
set corners {ss_100C_1v60 ff_n40C_1v95}

estimate_parasitics -placement
set timing_summary build/csc_top/reports/final_timing_estimate.txt
set timing_paths   build/csc_top/reports/final_paths_estimate.txt
source flow/csc_top/timing_report.tcl

# A net that shares an instance's name loses its nodes in the SPEF reader,
# which takes them for that instance's pins.
set shared {}
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} { lappend shared [$net getName] }
}
if {[llength $shared]} {
    error "finish: nets named like instances, which the SPEF would lose: [lrange $shared 0 9]"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
write_spef build/csc_top/final.spef
foreach corner $corners {
    read_spef -corner $corner build/csc_top/final.spef
}
set timing_summary build/csc_top/reports/final_timing.txt
set timing_paths   build/csc_top/reports/final_paths.txt
source flow/csc_top/timing_report.tcl

write_clock_report build/csc_top/reports/final_clocks.txt $corners
report_clock_skew > build/csc_top/reports/final_skew.txt
report_design_area
