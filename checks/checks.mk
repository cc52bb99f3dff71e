# ============================================================================
# checks.mk
# Project checks beside signoff
# ============================================================================

# Each check runs on three threads of CPUs 12 to 14. The databases default
# to the placed ones until the final databases are written.
CHECK_CPUS        ?= 12-14
CHECK_STRIP_ODB   ?= $(BUILD)/csc_strip/placed.odb
CHECK_TOP_ODB     ?= $(BUILD)/csc_top/placed.odb
CHECK_OPENROAD    := taskset -c $(CHECK_CPUS) openroad -no_init -exit -threads 3
CHECK_ENV         := CHECK_CPUS=$(CHECK_CPUS) SCAN_STRIP_ODB=$(CHECK_STRIP_ODB) SCAN_TOP_ODB=$(CHECK_TOP_ODB)

.PHONY: check-own check-scan check-scan-broken check-fourstate check-fourstate-broken check-bridge \
        check-flat check-flat-dry check-flat-broken check-flat-hold-broken \
        check-targets check-targets-broken check-spares check-spares-broken

check-own: check-scan check-fourstate check-flat check-targets check-spares

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
check-scan:
	status=0; \
	$(CHECK_ENV) checks/scan/scan.sh csc_strip || status=1; \
	$(CHECK_ENV) checks/scan/scan.sh csc_top || status=1; \
	exit $$status

# Passes only when the chain broken in a copy of the netlist fails
check-scan-broken:
	$(CHECK_ENV) checks/scan/scan.sh csc_strip broken

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------
check-fourstate:
	CHECK_CPUS=$(CHECK_CPUS) checks/fourstate/fourstate.sh

# Passes only when the copy of the RTL without the rdo_last reset fails
check-fourstate-broken:
	CHECK_CPUS=$(CHECK_CPUS) checks/fourstate/fourstate.sh broken

# ----------------------------------------------------------------------------
# Bridge under split reset sampling
# ----------------------------------------------------------------------------
check-bridge:
	BRIDGE_BUILD=$(BUILD)/bridge taskset -c $(CHECK_CPUS) tb/bridge.sh

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
check-flat:
	CHECK_CPUS=$(CHECK_CPUS) checks/flat/flat.sh final

check-flat-dry:
	CHECK_CPUS=$(CHECK_CPUS) checks/flat/flat.sh dry

# Passes only when the dry run fails for the SPEF removed from its copy
check-flat-broken:
	! CHECK_CPUS=$(CHECK_CPUS) checks/flat/flat.sh dry missing-spef >$(BUILD)/checks/flat-broken.log 2>&1
	grep "FLAT FAIL: .*csc_strip_ff_n40C_1v95.spef is missing" $(BUILD)/checks/flat-broken.log
	@echo "FLAT BROKEN INPUT CAUGHT: the missing SPEF failed the run"

# Passes only when hold fails at the slow corner as well as the fast one
check-flat-hold-broken:
	! CHECK_CPUS=$(CHECK_CPUS) checks/flat/flat.sh dry hold-uncertainty >$(BUILD)/checks/flat-hold-broken.log 2>&1
	grep "^Miss: worst hold slack" $(BUILD)/checks/flat/dry-hold-uncertainty/func_ss_100C_1v60.log
	grep "^Miss: worst hold slack" $(BUILD)/checks/flat/dry-hold-uncertainty/func_ff_n40C_1v95.log
	@echo "FLAT BROKEN INPUT CAUGHT: the hold uncertainty failed hold at both corners"

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
check-targets:
	TARGET_STRIP_ODB=$(CHECK_STRIP_ODB) TARGET_TOP_ODB=$(CHECK_TOP_ODB) \
	    $(CHECK_OPENROAD) checks/targets.tcl

# Passes only when IR figures of 2.1% and 1.2% on one rail, written into
# the build folder, fail the 3% target
check-targets-broken:
	mkdir -p $(BUILD)/checks/targets-broken
	printf '{"checks": {"ir": {"items": [{"name": "drop/VPWR", "text": "%s"}]}}}\n' "2.1 % (at most 2)" \
	    >$(BUILD)/checks/targets-broken/csc_top.json
	printf '{"checks": {"ir": {"items": [{"name": "drop/VPWR", "text": "%s"}]}}}\n' "1.2 % (at most 1)" \
	    >$(BUILD)/checks/targets-broken/csc_strip.json
	! TARGET_STRIP_ODB=$(CHECK_STRIP_ODB) TARGET_TOP_ODB=$(CHECK_TOP_ODB) \
	    TARGET_TOP_REPORT=$(BUILD)/checks/targets-broken/csc_top.json \
	    TARGET_STRIP_REPORT=$(BUILD)/checks/targets-broken/csc_strip.json \
	    $(CHECK_OPENROAD) checks/targets.tcl >$(BUILD)/checks/targets-broken/targets.log 2>&1
	grep "^MISS  IR drop, VPWR .*3.300%" $(BUILD)/checks/targets-broken/targets.log
	@echo "TARGETS BROKEN INPUT CAUGHT: 3.3% on VPWR failed the 3% target"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The reach and hop limits are the plan's (section 8.4)
SPARE_STRIP_REACH := 160
SPARE_TOP_REACH   := 650
SPARE_TOP_HOP     := 1000

check-spares:
	status=0; \
	SPARE_ODB=$(CHECK_STRIP_ODB) SPARE_REACH=$(SPARE_STRIP_REACH) $(CHECK_OPENROAD) checks/spares.tcl || status=1; \
	SPARE_ODB=$(CHECK_TOP_ODB) SPARE_REACH=$(SPARE_TOP_REACH) SPARE_HOP=$(SPARE_TOP_HOP) $(CHECK_OPENROAD) checks/spares.tcl || status=1; \
	exit $$status

# Passes only when the partition without its group spare_03 fails the reach
check-spares-broken:
	mkdir -p $(BUILD)/checks/spares-broken
	SPARE_ODB=$(CHECK_STRIP_ODB) SPARE_GROUP=spare_03 SPARE_BROKEN_ODB=$(BUILD)/checks/spares-broken/csc_strip.odb \
	    $(CHECK_OPENROAD) checks/spares_broken.tcl
	! SPARE_ODB=$(BUILD)/checks/spares-broken/csc_strip.odb SPARE_REACH=$(SPARE_STRIP_REACH) \
	    $(CHECK_OPENROAD) checks/spares.tcl >$(BUILD)/checks/spares-broken/spares.log 2>&1
	grep "^Miss: .* from the nearest group, more than $(SPARE_STRIP_REACH).0 um" $(BUILD)/checks/spares-broken/spares.log
	@echo "SPARES BROKEN INPUT CAUGHT: the partition without spare_03 failed the reach"
