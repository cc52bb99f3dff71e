# ============================================================================
# handoff.mk
# Hand-off views, their check and the bus plan
# ============================================================================

# Every input is a variable, so the same targets run on any pair of final
# databases. A path given on the command line that differs from the flow's
# own target is read as it stands and never rebuilt.
HANDOFF       ?= $(BUILD)/handoff
HANDOFF_WORK  ?= $(BUILD)/handoff_work
HANDOFF_VIEWS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_CPUS  ?= $(TOP_CPUS)
HANDOFF_RUN   ?= the current build
HANDOFF_OPENROAD := taskset -c $(HANDOFF_CPUS) openroad -no_init -exit -threads 2

HANDOFF_TOP_ODB      ?= $(TOP_DIR)/final.odb
HANDOFF_TOP_GDS      ?= $(TOP_DIR)/final.gds
HANDOFF_STRIP_GDS    ?= $(STRIP_DIR)/final.gds
HANDOFF_STRIP_VIEWS  ?= $(STRIP_DIR)
HANDOFF_SRAM_LIB     ?= $(TOP_SRAM_LIB)
HANDOFF_TOP_NETLIST   ?= $(BUILD)/signoff/csc_top/layout/final.v
HANDOFF_STRIP_NETLIST ?= $(BUILD)/signoff/csc_strip/layout/final.v

HANDOFF_STRIP_FILES := $(HANDOFF_STRIP_VIEWS)/csc_strip.lef \
                       $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_STRIP_VIEWS)/csc_strip_$(view).lib $(HANDOFF_STRIP_VIEWS)/csc_strip_$(view).spef)
HANDOFF_TOP_FILES   := $(HANDOFF_WORK)/csc_top.lef $(HANDOFF_WORK)/csc_top_flat.v \
                       $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_WORK)/csc_top_$(view).lib $(HANDOFF_WORK)/csc_top_$(view).spef)

.PHONY: handoff handoff-check handoff-check-broken bus-table

# ----------------------------------------------------------------------------
# Top views
# ----------------------------------------------------------------------------
$(HANDOFF_WORK)/csc_top_%.spef: $(HANDOFF_TOP_ODB) flow/common/extract.tcl
	@mkdir -p $(dir $@)
	EXTRACT_ODB=$< EXTRACT_CORNER=$* EXTRACT_SPEF=$@ \
	    $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/extract_$*.log flow/common/extract.tcl

$(HANDOFF_WORK)/csc_top.lef: $(HANDOFF_TOP_ODB) flow/csc_top/abstract.tcl
	@mkdir -p $(dir $@)
	TOP_ABSTRACT_ODB=$< TOP_ABSTRACT_LEF=$@ \
	    $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/abstract.log flow/csc_top/abstract.tcl

# One session for each corner, so that no view takes another corner's
# clock-to-output.
$(HANDOFF_WORK)/csc_top_%.lib: $(HANDOFF_WORK)/csc_top_%.spef $(HANDOFF_STRIP_VIEWS)/csc_strip_%.lib $(HANDOFF_SRAM_LIB) \
                               flow/csc_top/timing_model.tcl $(TOP_SDC)
	TOP_VIEW_ODB=$(HANDOFF_TOP_ODB) TOP_VIEW_CORNER=$* TOP_VIEW_SPEF=$< \
	TOP_VIEW_STRIP_LIB=$(HANDOFF_STRIP_VIEWS)/csc_strip_$*.lib TOP_VIEW_SRAM_LIB=$(HANDOFF_SRAM_LIB) TOP_VIEW_LIB=$@ \
	    $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/timing_model_$*.log flow/csc_top/timing_model.tcl
	test -s $@

# The netlists that flat timing reads, with every partition instance
# expanded into its cells
$(HANDOFF_WORK)/csc_top_flat.v: $(HANDOFF_TOP_NETLIST) $(HANDOFF_STRIP_NETLIST)
	@mkdir -p $(dir $@)
	taskset -c $(HANDOFF_CPUS) yosys -q -l $(HANDOFF_WORK)/flatten.log -p " \
	    read_liberty -lib $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib; \
	    read_liberty -lib $(HANDOFF_SRAM_LIB); \
	    read_verilog $(HANDOFF_STRIP_NETLIST) $(HANDOFF_TOP_NETLIST); \
	    hierarchy -check -top csc_top; \
	    flatten; \
	    write_verilog -noattr -noexpr -nohex -nodec $@"

# ----------------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------------
handoff: $(HANDOFF_TOP_GDS) $(HANDOFF_STRIP_GDS) $(HANDOFF_STRIP_FILES) $(HANDOFF_TOP_FILES)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF)/netlist $(HANDOFF)/spef \
	    $(HANDOFF)/sdc/csc_top $(HANDOFF)/sdc/csc_strip
	cp $(HANDOFF_TOP_GDS) $(HANDOFF)/gds/csc_top.gds
	cp $(HANDOFF_STRIP_GDS) $(HANDOFF)/gds/csc_strip.gds
	cp $(HANDOFF_WORK)/csc_top.lef $(HANDOFF_STRIP_VIEWS)/csc_strip.lef $(HANDOFF)/lef/
	cp $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_WORK)/csc_top_$(view).lib $(HANDOFF_STRIP_VIEWS)/csc_strip_$(view).lib) $(HANDOFF)/lib/
	cp $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_WORK)/csc_top_$(view).spef $(HANDOFF_STRIP_VIEWS)/csc_strip_$(view).spef) $(HANDOFF)/spef/
	cp $(HANDOFF_WORK)/csc_top_flat.v $(HANDOFF)/netlist/
	cp constraints/csc_top/*.sdc $(HANDOFF)/sdc/csc_top/
	cp constraints/csc_strip/*.sdc $(HANDOFF)/sdc/csc_strip/
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff-manifest >$(HANDOFF)/MANIFEST
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff-check

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
# One line a file: path, level, corner or mode, the check that covers it
HANDOFF_LIB_CHECK := handoff-check, ports against the routed level
HANDOFF_SRAM_NOTE := estimate, SRAM typical view only

.PHONY: handoff-manifest

handoff-manifest:
	@printf '%-34s %-9s %-14s %s\n' file level corner/mode check
	@printf '%-34s %-9s %-14s %s\n' gds/csc_top.gds csc_top all "signoff drc and lvs (csc_top), handoff-check pins"
	@printf '%-34s %-9s %-14s %s\n' gds/csc_strip.gds csc_strip all "signoff drc and lvs (csc_strip)"
	@printf '%-34s %-9s %-14s %s\n' lef/csc_top.lef csc_top all "handoff-check, pins against the GDS"
	@printf '%-34s %-9s %-14s %s\n' lef/csc_strip.lef csc_strip all "the top's flow reads it, signoff macros (csc_top)"
	@$(foreach view,$(HANDOFF_VIEWS),printf '%-34s %-9s %-14s %s\n' lib/csc_top_$(view).lib csc_top $(view) "$(HANDOFF_LIB_CHECK), $(HANDOFF_SRAM_NOTE)";)
	@$(foreach view,$(HANDOFF_VIEWS),printf '%-34s %-9s %-14s %s\n' lib/csc_strip_$(view).lib csc_strip $(view) "$(HANDOFF_LIB_CHECK)";)
	@$(foreach view,$(HANDOFF_VIEWS),printf '%-34s %-9s %-14s %s\n' spef/csc_top_$(view).spef csc_top $(view) "flow/common/extract.tcl, read by handoff-check";)
	@$(foreach view,$(HANDOFF_VIEWS),printf '%-34s %-9s %-14s %s\n' spef/csc_strip_$(view).spef csc_strip $(view) "flow/csc_strip/timing_model.tcl, read by handoff-check";)
	@printf '%-34s %-9s %-14s %s\n' netlist/csc_top_flat.v both all "handoff-check, cells against the netlists of check-flat"
	@for file in constraints/csc_top/*.sdc constraints/csc_strip/*.sdc; do \
	    level=$$(basename $$(dirname $$file)); mode=$$(basename $$file .sdc); \
	    case $$mode in func|shift) ;; *) mode="func, shift";; esac; \
	    printf '%-34s %-9s %-14s %s\n' sdc/$$level/$$(basename $$file) $$level "$$mode" "signoff timing ($$level)"; done

# ----------------------------------------------------------------------------
# Check of the hand-off folder
# ----------------------------------------------------------------------------
HANDOFF_CHECK_ENV := HANDOFF=$(HANDOFF) HANDOFF_CHECK_WORK=$(HANDOFF_WORK)/check \
                     HANDOFF_TOP_NETLIST=$(HANDOFF_TOP_NETLIST) HANDOFF_STRIP_NETLIST=$(HANDOFF_STRIP_NETLIST) \
                     HANDOFF_SRAM_LIB=$(HANDOFF_SRAM_LIB)

handoff-check:
	$(HANDOFF_CHECK_ENV) taskset -c $(HANDOFF_CPUS) $(PYTHON_EXE) checks/handoff_check.py

# Passes only when a copy of the folder with one Liberty arc raised by
# 0.2 ns and one LEF pin moved by 10 um fails the check
HANDOFF_BROKEN := $(HANDOFF_WORK)/broken

handoff-check-broken:
	rm -rf $(HANDOFF_BROKEN)
	cp -r $(HANDOFF) $(HANDOFF_BROKEN)
	$(PYTHON_EXE) -c "import re, sys; path = sys.argv[1]; text = open(path).read(); \
	    start = text.index('pin(\"rdo_ready\")'); head, tail = text[:start], text[start:]; \
	    raise_row = lambda m: 'values(\"%s\")' % ','.join('%.5f' % (float(v) + 0.2) for v in m.group(1).split(',')); \
	    tail = re.sub(r'values\(\"([^\"]+)\"\)', raise_row, tail, count=1); \
	    open(path, 'w').write(head + tail)" $(HANDOFF_BROKEN)/lib/csc_top_tt_025C_1v80.lib
	$(PYTHON_EXE) -c "import sys; path = sys.argv[1]; lines = open(path).read().split('\n'); \
	    index = lines.index('  PIN shutter'); \
	    rect = next(i for i in range(index, len(lines)) if lines[i].split()[:1] == ['RECT']); words = lines[rect].split(); \
	    words[2] = '%g' % (float(words[2]) - 10); words[4] = '%g' % (float(words[4]) - 10); \
	    lines[rect] = '        ' + ' '.join(words); open(path, 'w').write('\n'.join(lines))" $(HANDOFF_BROKEN)/lef/csc_top.lef
	! HANDOFF=$(HANDOFF_BROKEN) HANDOFF_CHECK_WORK=$(HANDOFF_WORK)/check-broken \
	    HANDOFF_TOP_NETLIST=$(HANDOFF_TOP_NETLIST) HANDOFF_STRIP_NETLIST=$(HANDOFF_STRIP_NETLIST) \
	    HANDOFF_SRAM_LIB=$(HANDOFF_SRAM_LIB) HANDOFF_CORNERS=tt_025C_1v80 \
	    taskset -c $(HANDOFF_CPUS) $(PYTHON_EXE) checks/handoff_check.py >$(HANDOFF_WORK)/check-broken.log 2>&1
	grep "^MISS  csc_top tt_025C_1v80 rdo_ready hold" $(HANDOFF_WORK)/check-broken.log
	grep "^MISS  shutter: LEF met3" $(HANDOFF_WORK)/check-broken.log
	@echo "HANDOFF BROKEN INPUT CAUGHT: the edited arc and the moved pin failed the check"

# ----------------------------------------------------------------------------
# Bus plan
# ----------------------------------------------------------------------------
# Written into doc/ and committed with its generator. The flat timing logs
# come from make check-flat on the same databases.
BUS_TOP_ODB  ?= $(HANDOFF_TOP_ODB)
BUS_FLAT_DIR ?= $(BUILD)/checks/flat/final
BUS_TABLE    ?= doc/bus_table.rst

bus-table:
	BUS_TOP_ODB=$(BUS_TOP_ODB) BUS_FLAT_DIR=$(BUS_FLAT_DIR) BUS_TABLE=$(BUS_TABLE) BUS_RUN="$(HANDOFF_RUN)" \
	    taskset -c $(HANDOFF_CPUS) openroad -python -no_init -exit checks/bus_table.py

# ----------------------------------------------------------------------------
# Timing tables
# ----------------------------------------------------------------------------
# The five worst setup and hold paths of each level, split into cells,
# wires, SRAM and partition arcs, and the clock insertion delay at all three
# corners, from signoff run's netlists and SPEF. The run records and the
# integration notes quote build/tables/timing_tables.txt.
.PHONY: timing-tables

timing-tables:
	CPUS=$(CHECK_CPUS) flow/common/tables.sh
