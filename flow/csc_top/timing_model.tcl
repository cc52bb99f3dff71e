# ============================================================================
# timing_model.tcl
# Top Liberty view for one corner
# ============================================================================

# handoff.mk runs one session for each corner. With several corners loaded,
# every view would get the slow corner's clock-to-output.
foreach name {TOP_VIEW_ODB TOP_VIEW_CORNER TOP_VIEW_SPEF TOP_VIEW_STRIP_LIB TOP_VIEW_SRAM_LIB TOP_VIEW_LIB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR: $name is not set"
        exit 1
    }
}
set corner $::env(TOP_VIEW_CORNER)
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach path [list $::env(TOP_VIEW_ODB) $::env(TOP_VIEW_SPEF) $::env(TOP_VIEW_STRIP_LIB) $::env(TOP_VIEW_SRAM_LIB) $cell_lib] {
    if {![file readable $path]} {
        puts "ERROR: missing input $path"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Design and one corner
# ----------------------------------------------------------------------------
read_db $::env(TOP_VIEW_ODB)
define_corners $corner
read_liberty $cell_lib
read_liberty $::env(TOP_VIEW_SRAM_LIB)
read_liberty $::env(TOP_VIEW_STRIP_LIB)
read_spef $::env(TOP_VIEW_SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The port file puts buf_4 on every input, clocks included, and
# write_timing_model would count that driver into every arc. The clock ports
# are taken out of the command while the SDC is read.
rename ::sta::set_driving_cell ::sta::set_driving_cell_all
proc ::sta::set_driving_cell {args} {
    set data {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] ni {clk_det clk_ahb}} { lappend data $port }
    }
    ::sta::set_driving_cell_all {*}[lrange $args 0 end-1] $data
}
rename ::set_driving_cell ""
interp alias {} ::set_driving_cell {} ::sta::set_driving_cell
set ::clock_tree_built 1
read_sdc constraints/csc_top/func.sdc
set_propagated_clock [all_clocks]

# The view serves both modes, so scan_en is left free and the scan arcs stay.
# test_mode stays at 0, so the resets keep their functional paths.
unset_case_analysis [get_ports scan_en]

# The chip applies its own derates to the view's arcs. The SRAM's 10% stays,
# because it stands for the missing slow and fast views, not for variation.
unset_timing_derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

write_timing_model -library_name csc_top_$corner -cell_name csc_top $::env(TOP_VIEW_LIB)
