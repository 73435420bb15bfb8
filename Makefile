NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/flow
RTL ?= $(sort $(wildcard rtl/*.v))

PLATFORM_COPY = build/platform/asap7_7m
ORFS_WORK = $(BUILD)/orfs
SYNTH_RESULTS = $(ORFS_WORK)/results/asap7/edt_wheel/base
SUMS = $(BUILD)/sums

# The platform sets its own DONT_USE_CELLS, so the full list goes on the command line.
# DFFHQx4 has no scan twin, and SDF* and ICG* come in later by scan and clock gating only.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	PLATFORM_DIR=$(CURDIR)/$(PLATFORM_COPY) \
	WORK_HOME=$(abspath $(ORFS_WORK)) \
	VERILOG_FILES="$(abspath $(RTL))" \
	DONT_USE_CELLS="$(DONT_USE)" \
	NUM_CORES=$(NUM_CORES)

# own stages run in the ORFS environment, logs beside their databases
STAGE = FLOW_BUILD=$(abspath $(BUILD)) FLOW_SDC=$(CURDIR)/constraints/edt_wheel.func.sdc \
	$(ORFS) run LOG_DIR=$(abspath $(BUILD))/logs RUN_LOG_NAME_STEM

.PHONY: all platform synth floorplan pdn place check-floorplan cases cases-platform cases-floorplan cases-xcheck clean FORCE
.PHONY: ci ci-layout function bench early xcheck
.DELETE_ON_ERROR:

all: place check-floorplan

# Each stage depends on a checksum of its inputs, rewritten only when their content changes,
# so an edit that leaves a file as it was, or a rebuilt database with no change, starts nothing.
$(SUMS)/%: FORCE
	@mkdir -p $(@D)
	@sha1sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

platform: $(PLATFORM_COPY)/removed_layers.txt

$(SUMS)/platform: flow/asap7_7m.tcl
$(PLATFORM_COPY)/removed_layers.txt: $(SUMS)/platform
	tclsh flow/asap7_7m.tcl $(FLOW_HOME)/platforms/asap7 $(PLATFORM_COPY)

synth: $(SYNTH_RESULTS)/1_synth.odb

$(SUMS)/synth: $(RTL) flow/config.mk flow/synth.tcl $(PLATFORM_COPY)/removed_layers.txt
$(SYNTH_RESULTS)/1_synth.odb: $(SUMS)/synth
	$(ORFS) clean_synth
	$(ORFS) synth

floorplan: $(BUILD)/2_floorplan.odb

$(SUMS)/floorplan: $(SYNTH_RESULTS)/1_synth.odb flow/floorplan.tcl flow/scan_swap.tcl constraints/edt_wheel.func.sdc
$(BUILD)/2_floorplan.odb: $(SUMS)/floorplan
	$(STAGE)=2_floorplan RUN_SCRIPT=$(CURDIR)/flow/floorplan.tcl

pdn: $(BUILD)/3_pdn.odb

$(SUMS)/pdn: $(BUILD)/2_floorplan.odb flow/pdn.tcl
$(BUILD)/3_pdn.odb: $(SUMS)/pdn
	$(STAGE)=3_pdn RUN_SCRIPT=$(CURDIR)/flow/pdn.tcl

place: $(BUILD)/4_place.odb

$(SUMS)/place: $(BUILD)/3_pdn.odb flow/place.tcl constraints/edt_wheel.func.sdc
$(BUILD)/4_place.odb: $(SUMS)/place
	$(STAGE)=4_place RUN_SCRIPT=$(CURDIR)/flow/place.tcl

CHECK = openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl

check-floorplan: $(BUILD)/4_place.odb
	FLOW_DB=$< FLOW_SETTINGS=flow/config.mk $(CHECK)

# bad inputs that the platform script and the floorplan check must refuse
cases: cases-platform cases-floorplan cases-xcheck

cases-platform:
	@mkdir -p $(BUILD)/cases
	! tclsh flow/asap7_7m.tcl tests/cases/platform_without_m8 $(BUILD)/cases/asap7_7m 2> $(BUILD)/cases/platform.log
	grep -F -f tests/cases/platform_without_m8/expected_error $(BUILD)/cases/platform.log

cases-floorplan: $(BUILD)/4_place.odb
	@mkdir -p $(BUILD)/cases
	! FLOW_DB=$< FLOW_SETTINGS=tests/cases/floorplan_nine_metals/config.mk $(CHECK) > $(BUILD)/cases/floorplan.log
	grep -F -f tests/cases/floorplan_nine_metals/expected_error $(BUILD)/cases/floorplan.log

cases-xcheck:
	@mkdir -p $(BUILD)/cases
	! scripts/xcheck.sh tests/cases/xcheck_unreset_top.v > $(BUILD)/cases/xcheck.log
	grep -F "unknown control output" $(BUILD)/cases/xcheck.log

# sign-off checks and the project's own checks
SIGNOFF_RUN = signoff run signoff/edt_wheel.toml

bench:
	$(SIGNOFF_RUN) --only lock,design,bench --out build/signoff/bench -j 4

function:
	$(SIGNOFF_RUN) --only lock,design,bench,mutants --out build/signoff/function -j 4

early: $(BUILD)/4_place.odb
	$(SIGNOFF_RUN) --early $< --out build/signoff/early -j 4

xcheck:
	scripts/xcheck.sh

# the test command: function checks beside the flow through placement, then the
# early sign-off run and the own checks on the placed database
ci:
	$(MAKE) --no-print-directory -j2 --output-sync=target function ci-layout

ci-layout: check-floorplan early xcheck cases

clean:
	rm -rf $(BUILD) $(PLATFORM_COPY)
