# ============================================================================
# flow.mk
# Top-level stages from synthesis to GDS
# ============================================================================

TOP_DIR     := $(BUILD)/csc_top
TOP_ORFS    := $(TOP_DIR)/orfs
TOP_RESULTS := $(TOP_ORFS)/results/sky130hd/csc_top/base
TOP_LOGS    := $(TOP_DIR)/logs

TOP_RTL     ?= $(sort $(wildcard rtl/csc_top*.sv)) \
               rtl/csc_sram_512x32.sv rtl/csc_clock_gate.sv rtl/csc_sync.sv rtl/csc_reset_sync.sv
TOP_SDC      := $(wildcard constraints/csc_top/*.sdc)
TOP_SDC_FUNC := constraints/csc_top/func.sdc
TOP_CORNERS  := flow/csc_top/corners.tcl

# The place stage and the checks read the partition as its abstract.
TOP_STRIP_LEF      ?= $(STRIP_DIR)/csc_strip.lef
TOP_STRIP_LIB_SLOW ?= $(STRIP_DIR)/csc_strip_ss_100C_1v60.lib
TOP_STRIP_LIB_FAST ?= $(STRIP_DIR)/csc_strip_ff_n40C_1v95.lib
TOP_STRIP_ODB      ?= $(STRIP_DIR)/placed.odb

# The kit's SRAM Liberty sets a 0.04 ns slew limit on its address and mask
# pins that no cell meets, and repair_design stops on it (RSZ-0090). The flow
# reads a run-time copy without that limit, and the SDC's limit holds there.
TOP_SRAM      := sky130_sram_2kbyte_1rw1r_32x512_8
TOP_SRAM_KIT  := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
TOP_SRAM_LEF  := $(TOP_SRAM_KIT)/lef/$(TOP_SRAM).lef
TOP_SRAM_LIB  := $(TOP_DIR)/views/$(TOP_SRAM)_TT_1p8V_25C.lib

# Every tool run takes 4 threads on its own 4 cores.
TOP_CPUS     ?= 8-11
TOP_OPENROAD := taskset -c $(TOP_CPUS) $(OPENROAD)
TOP_ENV      := TOP_STRIP_LEF=$(TOP_STRIP_LEF) TOP_STRIP_LIB_SLOW=$(TOP_STRIP_LIB_SLOW) \
                TOP_STRIP_LIB_FAST=$(TOP_STRIP_LIB_FAST) TOP_SRAM_LIB=$(TOP_SRAM_LIB) \
                TOP_SRAM_LEF=$(TOP_SRAM_LEF)

.PHONY: top-synth top-floorplan top-pdn top-place top-check top-early

top-synth:     $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/floorplan.odb
top-pdn:       $(TOP_DIR)/pdn.odb
top-place:     $(TOP_DIR)/placed.odb

top-early: $(TOP_DIR)/placed.odb
	taskset -c $(TOP_CPUS) signoff run signoff/csc_top.toml --early $< -j $(NUM_CORES)

# ----------------------------------------------------------------------------
# Run-time views
# ----------------------------------------------------------------------------
$(TOP_SRAM_LIB): $(TOP_SRAM_KIT)/lib/$(TOP_SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(dir $@)
	sed '/max_transition *: *0.04 *;/d' $< >$@
	! grep -q 'max_transition *: *0.04' $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# ORFS tracks its own inputs by date, so its work folder is cleared and the
# run made whole whenever the stamp changes. Its make runs one job at a
# time: under make -j, two of its Yosys steps once wrote and read mem.json
# in the same folder at once, and synthesis stopped on a broken file.
$(TOP_DIR)/synth.inputs: $(TOP_SRAM_LIB) $(TOP_STRIP_LIB_SLOW) FORCE
	@$(STAMP) $@ flow/csc_top/config.mk $(TOP_RTL) $(TOP_SDC) $(TOP_SRAM_LIB) $(TOP_STRIP_LIB_SLOW)

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.inputs
	rm -rf $(TOP_ORFS)
	taskset -c $(TOP_CPUS) $(MAKE) -j1 -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(abspath flow/csc_top/config.mk) \
	    WORK_HOME=$(abspath $(TOP_ORFS)) \
	    TOP_RTL="$(abspath $(TOP_RTL))" \
	    TOP_SDC_FUNC=$(abspath $(TOP_SDC_FUNC)) \
	    TOP_SRAM_LIB=$(abspath $(TOP_SRAM_LIB)) TOP_SRAM_LEF=$(TOP_SRAM_LEF) \
	    TOP_STRIP_LIB_SLOW=$(abspath $(TOP_STRIP_LIB_SLOW)) TOP_STRIP_LEF=$(abspath $(TOP_STRIP_LEF)) \
	    NUM_CORES=$(NUM_CORES) \
	    synth
	cp $(TOP_RESULTS)/1_2_yosys.v $@
	cp $(TOP_ORFS)/reports/sky130hd/csc_top/base/synth_stat.txt $(TOP_DIR)/synth_stat.txt

# ----------------------------------------------------------------------------
# Floorplan, power grid and placement
# ----------------------------------------------------------------------------
$(TOP_DIR)/floorplan.inputs: $(TOP_DIR)/synth.v $(TOP_STRIP_LEF) FORCE
	@$(STAMP) $@ $< flow/csc_top/floorplan.tcl flow/common/scan_swap.tcl $(TOP_STRIP_LEF) $(TOP_STRIP_LIB_SLOW)

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.inputs
	@mkdir -p $(TOP_LOGS)
	$(TOP_ENV) $(TOP_OPENROAD) -log $(TOP_LOGS)/floorplan.log flow/csc_top/floorplan.tcl

$(TOP_DIR)/pdn.inputs: $(TOP_DIR)/floorplan.odb FORCE
	@$(STAMP) $@ $< flow/csc_top/pdn.tcl

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/pdn.inputs
	$(TOP_ENV) $(TOP_OPENROAD) -log $(TOP_LOGS)/pdn.log flow/csc_top/pdn.tcl

$(TOP_DIR)/place.inputs: $(TOP_DIR)/pdn.odb $(TOP_STRIP_LIB_FAST) FORCE
	@$(STAMP) $@ $< flow/csc_top/place.tcl flow/csc_top/scan_stitch.tcl flow/csc_top/timing_report.tcl $(TOP_CORNERS) $(TOP_SDC) $(TOP_STRIP_LIB_SLOW) $(TOP_STRIP_LIB_FAST)

$(TOP_DIR)/placed.odb: $(TOP_DIR)/place.inputs
	$(TOP_ENV) $(TOP_OPENROAD) -log $(TOP_LOGS)/place.log flow/csc_top/place.tcl

# ----------------------------------------------------------------------------
# Floorplan and scan check of both levels
# ----------------------------------------------------------------------------
top-check: $(TOP_DIR)/placed.odb $(TOP_STRIP_ODB)
	$(TOP_ENV) TOP_STRIP_ODB=$(TOP_STRIP_ODB) TOP_ODB=$(TOP_DIR)/placed.odb \
	    $(TOP_OPENROAD) -log $(TOP_LOGS)/check_floorplan.log flow/csc_top/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Clock tree, routing and final views
# ----------------------------------------------------------------------------
.PHONY: top-cts top-route top-final

top-cts:   $(TOP_DIR)/cts.odb
top-route: $(TOP_DIR)/routed.odb
top-final: $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds

TOP_STAGE_TCL := $(TOP_CORNERS) flow/csc_top/flow_sdc.tcl flow/csc_top/timing_report.tcl \
                 flow/csc_top/clock_arrivals.tcl $(TOP_SDC)

$(TOP_DIR)/cts.inputs: $(TOP_DIR)/placed.odb FORCE
	@$(STAMP) $@ $< flow/csc_top/cts.tcl flow/common/spares.tcl $(TOP_STAGE_TCL) $(TOP_STRIP_LIB_SLOW) $(TOP_STRIP_LIB_FAST) \
	    $(TOP_STRIP_LIB_SLOW:.lib=.latency) $(TOP_STRIP_LIB_FAST:.lib=.latency)

$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.inputs
	$(TOP_ENV) $(TOP_OPENROAD) -log $(TOP_LOGS)/cts.log flow/csc_top/cts.tcl

# The SRAM LEF and the partition abstract give their inputs no gate area,
# so nets into them would pass the antenna check whatever their length.
# The GDS layer file reads these run-time copies, in which every input pin
# has the gate area that the route stage gives the same pins, and sign-off
# must name them in its macro entries.
TOP_ANTENNA_SRAM_LEF  := $(TOP_DIR)/views/$(TOP_SRAM).lef
TOP_ANTENNA_STRIP_LEF := $(TOP_DIR)/views/csc_strip.lef

TOP_ANTENNA_AWK := { print } /DIRECTION INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }

$(TOP_ANTENNA_SRAM_LEF): $(TOP_SRAM_LEF)
	@mkdir -p $(dir $@)
	awk '$(TOP_ANTENNA_AWK)' $< >$@
	grep -q ANTENNAGATEAREA $@

$(TOP_ANTENNA_STRIP_LEF): $(TOP_STRIP_LEF)
	@mkdir -p $(dir $@)
	awk '$(TOP_ANTENNA_AWK)' $< >$@
	grep -q ANTENNAGATEAREA $@

$(TOP_DIR)/route.inputs: $(TOP_DIR)/cts.odb FORCE
	@$(STAMP) $@ $< flow/csc_top/route.tcl flow/csc_top/layers.tcl $(TOP_STAGE_TCL)

$(TOP_DIR)/grouted.odb: $(TOP_DIR)/route.inputs
	$(TOP_ENV) $(TOP_OPENROAD) -log $(TOP_LOGS)/route.log flow/csc_top/route.tcl

$(TOP_DIR)/detail_route.inputs: $(TOP_DIR)/grouted.odb FORCE
	@$(STAMP) $@ $< $(TOP_DIR)/route.guide flow/csc_top/detail_route.tcl

$(TOP_DIR)/routed.odb: $(TOP_DIR)/detail_route.inputs
	$(TOP_ENV) $(TOP_OPENROAD) -log $(TOP_LOGS)/detail_route.log flow/csc_top/detail_route.tcl

# ECO on the routed database: the partition taps from the extracted
# arrivals, then slew, capacitance, setup and hold, with only the changed
# nets routed again. The layer adjustments are the route stage's. Hold is
# repaired with 0.05 ns of margin, since the delay cells that the tap step
# puts on register clock pins are unrouted while hold is repaired, and run
# 17c missed hold by 1 ps once they were routed.
$(TOP_DIR)/eco.inputs: $(TOP_DIR)/routed.odb FORCE
	@$(STAMP) $@ $< flow/common/eco.tcl flow/common/extract.tcl flow/csc_top/eco_taps.tcl flow/csc_top/layers.tcl $(TOP_STAGE_TCL) \
	    $(TOP_STRIP_LIB_SLOW:.lib=.latency) $(TOP_STRIP_LIB_FAST:.lib=.latency)

$(TOP_DIR)/eco.odb: $(TOP_DIR)/eco.inputs
	$(TOP_ENV) ECO_ODB_IN=$(TOP_DIR)/routed.odb ECO_ODB_OUT=$@ ECO_REPORTS=$(TOP_DIR)/reports/eco \
	ECO_SDC=flow/csc_top/flow_sdc.tcl ECO_CORNERS=$(TOP_CORNERS) ECO_PRE_REPAIR_TCL=flow/csc_top/eco_taps.tcl \
	ECO_LAYERS=flow/csc_top/layers.tcl ECO_LONG_NETS=1 ECO_HOLD_MARGIN=0.05 \
	ECO_DRC_BEFORE=$(TOP_DIR)/reports/route_drc.rpt \
	    $(TOP_OPENROAD) -log $(TOP_LOGS)/eco.log flow/common/eco.tcl

# A second round on the first one's result, without the tap step. The first
# round's hold repair and its antenna diodes can leave a net over the slew
# limit that only its after-figures show. In run 39 a delay cell that hold
# repair put 330 um from u_trim1's addr1[1] drove that pin and 16 antenna
# diodes at 1.87 ns of slew, and a second round buffered the net.
$(TOP_DIR)/eco2.inputs: $(TOP_DIR)/eco.odb FORCE
	@$(STAMP) $@ $< flow/common/eco.tcl flow/common/extract.tcl flow/csc_top/layers.tcl $(TOP_STAGE_TCL)

$(TOP_DIR)/eco2.odb: $(TOP_DIR)/eco2.inputs
	$(TOP_ENV) ECO_ODB_IN=$(TOP_DIR)/eco.odb ECO_ODB_OUT=$@ ECO_REPORTS=$(TOP_DIR)/reports/eco2 \
	ECO_SDC=flow/csc_top/flow_sdc.tcl ECO_CORNERS=$(TOP_CORNERS) \
	ECO_LAYERS=flow/csc_top/layers.tcl ECO_LONG_NETS=1 ECO_HOLD_MARGIN=0.05 \
	ECO_DRC_BEFORE=$(TOP_DIR)/reports/eco/eco_drc.rpt \
	    $(TOP_OPENROAD) -log $(TOP_LOGS)/eco2.log flow/common/eco.tcl

$(TOP_DIR)/final.inputs: $(TOP_DIR)/eco2.odb FORCE
	@$(STAMP) $@ $< flow/csc_top/finish.tcl $(TOP_STAGE_TCL)

$(TOP_DIR)/final.odb: $(TOP_DIR)/final.inputs
	$(TOP_ENV) FLOW_HOME=$(FLOW_HOME) $(TOP_OPENROAD) -log $(TOP_LOGS)/finish.log flow/csc_top/finish.tcl

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The layer file names its LEFs relative to the DEF's folder, so it is
# written beside final.def. The cells come from the kit's GDS, as in the
# partition's stream: with the platform's copy, whose cells differ, the two
# versions merged in the top's stream, broke poly.2 in a2111oi_0 and made
# the partition's cell differ from its own GDS (run 8). The partition's GDS
# joins once its flow has written one; until then its cell stays an empty
# abstract in the stream.
TOP_PLATFORM := $(FLOW_HOME)/platforms/sky130hd
TOP_GDS_IN   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(TOP_SRAM_KIT)/gds/$(TOP_SRAM).gds \
                $(wildcard $(STRIP_DIR)/final.gds)

$(TOP_DIR)/klayout.lyt: $(TOP_PLATFORM)/sky130hd.lyt $(TOP_ANTENNA_SRAM_LEF) $(TOP_ANTENNA_STRIP_LEF)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $< --output $@ \
	    --lef-files $(TOP_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(TOP_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	        $(TOP_ANTENNA_SRAM_LEF) $(TOP_ANTENNA_STRIP_LEF) \
	    --reference-dir $(TOP_DIR) \
	    --map-files $(wildcard $(TOP_PLATFORM)/*map)

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb $(TOP_DIR)/klayout.lyt $(TOP_GDS_IN)
	GDS_ALLOW_EMPTY=$(if $(wildcard $(STRIP_DIR)/final.gds),,csc_strip) \
	taskset -c $(TOP_CPUS) klayout -zz -rd design_name=csc_top \
	    -rd in_def=$(TOP_DIR)/final.def \
	    -rd in_files="$(TOP_GDS_IN)" \
	    -rd seal_file="" \
	    -rd out_file=$@ \
	    -rd tech_file=$(TOP_DIR)/klayout.lyt \
	    -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP_LOGS)/gds.log
