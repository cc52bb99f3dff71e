# ============================================================================
# finish.tcl
# Partition fill, final database, DEF and GDS
# ============================================================================

read_db build/csc_strip/eco.odb

set platform $::env(FLOW_HOME)/platforms/sky130hd
set final    build/csc_strip/final

# ----------------------------------------------------------------------------
# Decap and filler cells
# ----------------------------------------------------------------------------
# Decap cells take every gap of three sites or more, and plain fill the
# rest. Both carry only their rails on met1, so the routed wires stand.
filler_placement {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4  sky130_fd_sc_hd__decap_3
    sky130_fd_sc_hd__fill_2   sky130_fd_sc_hd__fill_1
}
check_placement -verbose

global_connect
foreach net {VPWR VGND} {
    if {![check_power_grid -net $net]} {
        error "finish: the $net grid is not connected"
    }
}

# ----------------------------------------------------------------------------
# Final database, DEF and netlist
# ----------------------------------------------------------------------------
write_db  $final.odb
write_def $final.def
write_verilog -remove_cells {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4  sky130_fd_sc_hd__decap_3
    sky130_fd_sc_hd__fill_2   sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__tapvpwrvgnd_1
} $final.v

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# KLayout looks for the LEFs named in the .lyt relative to the DEF's own
# folder, and without them the GDS loses its vias with only a warning. A
# run-time copy of the platform's .lyt is written beside the DEF. No metal
# fill is drawn, so the stock map's fill layers are never used.
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform/sky130hd.lyt \
    --output $final.lyt \
    --lef-files $platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef \
    --reference-dir [file dirname $final.def]

# The cells' layout is the kit's own, which sign-off takes as correct.
set cell_gds $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
exec klayout -zz \
    -rd design_name=csc_strip \
    -rd in_def=$final.def \
    -rd in_files=$cell_gds \
    -rd seal_file= \
    -rd out_file=$final.gds \
    -rd tech_file=$final.lyt \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
