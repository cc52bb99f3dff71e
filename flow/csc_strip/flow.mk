# ============================================================================
# flow.mk
# Strip partition stages from synthesis to sign-off
# ============================================================================

STRIP_DIR     := $(BUILD)/csc_strip
STRIP_ORFS    := $(STRIP_DIR)/orfs
STRIP_RESULTS := $(STRIP_ORFS)/results/sky130hd/csc_strip/base
STRIP_LOGS    := $(STRIP_DIR)/logs

STRIP_RTL     ?= $(sort $(wildcard rtl/csc_strip*.sv)) rtl/csc_clock_gate.sv
STRIP_SDC     := $(wildcard constraints/csc_strip/*.sdc)
STRIP_CORNERS := flow/csc_strip/corners.tcl
STRIP_VIEWS   := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# Every tool run takes 4 threads on its own 4 cores, unless make signoff
# gives the partition 8 while nothing else runs.
STRIP_CPUS     ?= 4-7
STRIP_THREADS  ?= $(NUM_CORES)
STRIP_OPENROAD := taskset -c $(STRIP_CPUS) openroad -no_init -exit -threads $(STRIP_THREADS)

.PHONY: strip-synth strip-floorplan strip-pdn strip-place strip-cts strip-route strip-final \
        strip-abstract strip-early strip-signoff ci-strip

strip-synth:     $(STRIP_DIR)/synth.v
strip-floorplan: $(STRIP_DIR)/floorplan.odb
strip-pdn:       $(STRIP_DIR)/pdn.odb
strip-place:     $(STRIP_DIR)/placed.odb
strip-cts:       $(STRIP_DIR)/cts.odb
strip-route:     $(STRIP_DIR)/routed.odb
strip-final:     $(STRIP_DIR)/final.odb $(STRIP_DIR)/final.gds \
                 $(STRIP_DIR)/reports/final_setup_ss_100C_1v60.rpt $(STRIP_DIR)/reports/final_setup_ff_n40C_1v95.rpt
strip-abstract:  $(STRIP_DIR)/csc_strip.lef $(foreach view,$(STRIP_VIEWS),$(STRIP_DIR)/csc_strip_$(view).lib)

ci-strip: strip-place

strip-early: $(STRIP_DIR)/placed.odb
	taskset -c $(STRIP_CPUS) signoff run signoff/csc_strip.toml --early $< -j $(NUM_CORES)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# ORFS tracks its own inputs by date, so its work folder is cleared and the
# run made whole whenever the stamp changes. Its make runs one job at a
# time: under make -j, two of its Yosys steps once wrote and read mem.json
# in the same folder at once, and synthesis stopped on a broken file.
$(STRIP_DIR)/synth.inputs: FORCE
	@$(STAMP) $@ flow/csc_strip/config.mk $(STRIP_RTL)

$(STRIP_DIR)/synth.v: $(STRIP_DIR)/synth.inputs
	rm -rf $(STRIP_ORFS)
	taskset -c $(STRIP_CPUS) $(MAKE) -j1 -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(abspath flow/csc_strip/config.mk) \
	    WORK_HOME=$(abspath $(STRIP_ORFS)) \
	    STRIP_RTL="$(abspath $(STRIP_RTL))" \
	    NUM_CORES=$(NUM_CORES) \
	    synth
	cp $(STRIP_RESULTS)/1_2_yosys.v $@
	cp $(STRIP_ORFS)/reports/sky130hd/csc_strip/base/synth_stat.txt $(STRIP_DIR)/synth_stat.txt

# ----------------------------------------------------------------------------
# Floorplan, power grid and placement
# ----------------------------------------------------------------------------
$(STRIP_LOGS):
	mkdir -p $@

$(STRIP_DIR)/floorplan.inputs: $(STRIP_DIR)/synth.v FORCE
	@$(STAMP) $@ $< flow/csc_strip/floorplan.tcl flow/common/scan_swap.tcl

$(STRIP_DIR)/floorplan.odb: $(STRIP_DIR)/floorplan.inputs | $(STRIP_LOGS)
	$(STRIP_OPENROAD) -log $(STRIP_LOGS)/floorplan.log flow/csc_strip/floorplan.tcl

$(STRIP_DIR)/pdn.inputs: $(STRIP_DIR)/floorplan.odb FORCE
	@$(STAMP) $@ $< flow/csc_strip/pdn.tcl

$(STRIP_DIR)/pdn.odb: $(STRIP_DIR)/pdn.inputs | $(STRIP_LOGS)
	$(STRIP_OPENROAD) -log $(STRIP_LOGS)/pdn.log flow/csc_strip/pdn.tcl

$(STRIP_DIR)/place.inputs: $(STRIP_DIR)/pdn.odb FORCE
	@$(STAMP) $@ $< flow/csc_strip/place.tcl flow/csc_strip/scan_stitch.tcl $(STRIP_CORNERS) $(STRIP_SDC)

$(STRIP_DIR)/placed.odb: $(STRIP_DIR)/place.inputs | $(STRIP_LOGS)
	$(STRIP_OPENROAD) -log $(STRIP_LOGS)/place.log flow/csc_strip/place.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
$(STRIP_DIR)/cts.inputs: $(STRIP_DIR)/placed.odb FORCE
	@$(STAMP) $@ $< flow/csc_strip/cts.tcl flow/common/spares.tcl $(STRIP_CORNERS) $(STRIP_SDC)

$(STRIP_DIR)/cts.odb: $(STRIP_DIR)/cts.inputs | $(STRIP_LOGS)
	$(STRIP_OPENROAD) -log $(STRIP_LOGS)/cts.log flow/csc_strip/cts.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The stage stops after global routing, with grt.odb saved, when timing is
# too far from closure for a detailed route to be worth its time.
$(STRIP_DIR)/route.inputs: $(STRIP_DIR)/cts.odb FORCE
	@$(STAMP) $@ $< flow/csc_strip/route.tcl flow/csc_strip/layers.tcl $(STRIP_CORNERS) $(STRIP_SDC)

$(STRIP_DIR)/routed.odb: $(STRIP_DIR)/route.inputs | $(STRIP_LOGS)
	$(STRIP_OPENROAD) -log $(STRIP_LOGS)/route.log flow/csc_strip/route.tcl

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------
# Slew, capacitance, setup and hold are repaired on the extracted wires, and
# only the changed nets are routed again. The layer adjustments are the
# route stage's.
$(STRIP_DIR)/eco.inputs: $(STRIP_DIR)/routed.odb FORCE
	@$(STAMP) $@ $< flow/common/eco.tcl flow/common/extract.tcl flow/csc_strip/layers.tcl $(STRIP_CORNERS) $(STRIP_SDC)

$(STRIP_DIR)/eco.odb: $(STRIP_DIR)/eco.inputs | $(STRIP_LOGS)
	ECO_ODB_IN=$(STRIP_DIR)/routed.odb ECO_ODB_OUT=$@ ECO_REPORTS=$(STRIP_DIR)/reports/eco \
	ECO_SDC=constraints/csc_strip/func.sdc ECO_CORNERS=$(STRIP_CORNERS) ECO_RELEASE_CASE=scan_en \
	ECO_LAYERS=flow/csc_strip/layers.tcl \
	ECO_DRC_BEFORE=$(STRIP_DIR)/reports/route_drc.rpt \
	    $(STRIP_OPENROAD) -log $(STRIP_LOGS)/eco.log flow/common/eco.tcl

# ----------------------------------------------------------------------------
# Fill, final database and GDS
# ----------------------------------------------------------------------------
$(STRIP_DIR)/finish.inputs: $(STRIP_DIR)/eco.odb FORCE
	@$(STAMP) $@ $< flow/csc_strip/finish.tcl

$(STRIP_DIR)/final.odb $(STRIP_DIR)/final.def $(STRIP_DIR)/final.gds &: $(STRIP_DIR)/finish.inputs | $(STRIP_LOGS)
	$(STRIP_OPENROAD) -log $(STRIP_LOGS)/finish.log flow/csc_strip/finish.tcl

# Extracted timing of the final database, one session for each corner
$(STRIP_DIR)/final_timing.inputs: $(STRIP_DIR)/final.odb FORCE
	@$(STAMP) $@ $< flow/csc_strip/final_timing.tcl $(STRIP_CORNERS) $(STRIP_SDC)

$(STRIP_DIR)/reports/final_setup_%.rpt: $(STRIP_DIR)/final_timing.inputs | $(STRIP_LOGS)
	STRIP_CORNERS=$* $(STRIP_OPENROAD) -log $(STRIP_LOGS)/final_timing_$*.log flow/csc_strip/final_timing.tcl

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
strip-signoff: $(STRIP_DIR)/final.odb $(STRIP_DIR)/final.gds
	taskset -c $(STRIP_CPUS) signoff run signoff/csc_strip.toml -j $(NUM_CORES) $(SIGNOFF_ARGS)

# ----------------------------------------------------------------------------
# Abstract for the top
# ----------------------------------------------------------------------------
# The abstract is written from the final database. CI writes it from the
# placed one (STRIP_ABSTRACT_FROM=placed), because the partition's detailed
# route takes over an hour. One session for each timing view, since a
# session with several corners gives every view the slow corner's
# clock-to-output.
STRIP_ABSTRACT_FROM ?= final
STRIP_ABSTRACT_ODB  := $(STRIP_DIR)/$(STRIP_ABSTRACT_FROM).odb

$(STRIP_DIR)/abstract.inputs: $(STRIP_ABSTRACT_ODB) FORCE
	@$(STAMP) $@ $< flow/csc_strip/abstract.tcl flow/csc_strip/timing_model.tcl $(STRIP_CORNERS) $(STRIP_SDC)

$(STRIP_DIR)/csc_strip.lef: $(STRIP_DIR)/abstract.inputs | $(STRIP_LOGS)
	STRIP_ABSTRACT_ODB=$(STRIP_ABSTRACT_ODB) $(STRIP_OPENROAD) -log $(STRIP_LOGS)/abstract.log flow/csc_strip/abstract.tcl

$(STRIP_DIR)/csc_strip_%.lib $(STRIP_DIR)/csc_strip_%.latency: $(STRIP_DIR)/abstract.inputs | $(STRIP_LOGS)
	STRIP_ABSTRACT_ODB=$(STRIP_ABSTRACT_ODB) STRIP_CORNERS=$* $(STRIP_OPENROAD) -log $(STRIP_LOGS)/abstract_$*.log flow/csc_strip/timing_model.tcl
