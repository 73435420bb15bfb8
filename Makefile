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

.PHONY: all platform check-platform synth floorplan pdn place cts grt route eco final gds check-floorplan cases cases-platform cases-floorplan cases-chains cases-xcheck clean FORCE
.PHONY: ci ci-layout function bench bench-depth bench-crowded early xcheck views check-views cases-views pins
.PHONY: scan-shift check-grid check-gds cases-scan cases-scan-unstitched cases-scan-gate-off cases-grid cases-gds
.PHONY: cases-eco cases-eco-guides cases-eco-blocked cases-eco-markers
.PHONY: signoff signoff-run own-checks power-sources clock-report
.PHONY: spare-list hold-buffers power-split cases-spares cases-hold clock-rule cases-clock-rule clock-load port-registers
.DELETE_ON_ERROR:

all: place check-floorplan

# Each stage depends on a checksum of its inputs, rewritten only when their content changes,
# so an edit that leaves a file as it was, or a rebuilt database with no change, starts nothing.
$(SUMS)/%: FORCE
	@mkdir -p $(@D)
	@sha1sum $(filter-out FORCE,$^) > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

platform: $(PLATFORM_COPY)/removed_layers.txt

$(SUMS)/platform: flow/asap7_7m.tcl
$(PLATFORM_COPY)/removed_layers.txt: $(SUMS)/platform
	tclsh flow/asap7_7m.tcl $(FLOW_HOME)/platforms/asap7 $(PLATFORM_COPY)

# the platform script run alone: two folders and a run over an existing one give the same bytes
PLATFORM_CHECK = $(BUILD)/platform_check
SAME_TREE = diff -r --no-dereference

check-platform: $(PLATFORM_COPY)/removed_layers.txt
	rm -rf $(PLATFORM_CHECK)
	tclsh flow/asap7_7m.tcl $(FLOW_HOME)/platforms/asap7 $(PLATFORM_CHECK)/one > $(PLATFORM_CHECK).log
	tclsh flow/asap7_7m.tcl $(FLOW_HOME)/platforms/asap7 $(PLATFORM_CHECK)/two >> $(PLATFORM_CHECK).log
	tclsh flow/asap7_7m.tcl $(FLOW_HOME)/platforms/asap7 $(PLATFORM_CHECK)/one >> $(PLATFORM_CHECK).log
	$(SAME_TREE) $(PLATFORM_CHECK)/one $(PLATFORM_CHECK)/two
	$(SAME_TREE) $(PLATFORM_CHECK)/one $(PLATFORM_COPY)

synth: $(SYNTH_RESULTS)/1_synth.odb

$(SUMS)/synth: $(RTL) flow/config.mk flow/synth.tcl $(PLATFORM_COPY)/removed_layers.txt
# The flow scripts give the netlist and its SDC as two targets of one recipe, so a
# parallel make would run synthesis twice. The netlist is made on its own first.
$(SYNTH_RESULTS)/1_synth.odb: $(SUMS)/synth
	$(ORFS) clean_synth
	$(ORFS) $(abspath $(SYNTH_RESULTS))/1_2_yosys.v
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

$(SUMS)/place: $(BUILD)/3_pdn.odb flow/place.tcl flow/libraries.tcl flow/scan_stitch.tcl flow/spares.tcl constraints/edt_wheel.func.sdc
$(BUILD)/4_place.odb: $(SUMS)/place
	$(STAGE)=4_place RUN_SCRIPT=$(CURDIR)/flow/place.tcl

cts: $(BUILD)/5_cts.odb

$(SUMS)/tree: $(BUILD)/4_place.odb flow/cts.tcl flow/cts_balance.tcl flow/scan_order.tcl flow/libraries.tcl constraints/edt_wheel.func.sdc
$(BUILD)/5_1_tree.odb: $(SUMS)/tree
	$(STAGE)=5_1_tree RUN_SCRIPT=$(CURDIR)/flow/cts.tcl

$(SUMS)/cts: $(BUILD)/5_1_tree.odb flow/cts_repair.tcl
$(BUILD)/5_cts.odb: $(SUMS)/cts
	$(STAGE)=5_2_cts RUN_SCRIPT=$(CURDIR)/flow/cts_repair.tcl

grt: $(BUILD)/6_1_grt.odb

$(SUMS)/grt: $(BUILD)/5_cts.odb flow/global_route.tcl
$(BUILD)/6_1_grt.odb: $(SUMS)/grt
	$(STAGE)=6_1_grt RUN_SCRIPT=$(CURDIR)/flow/global_route.tcl

route: $(BUILD)/6_2_route.odb

$(SUMS)/route: $(BUILD)/6_1_grt.odb flow/detail_route.tcl
$(BUILD)/6_2_route.odb: $(SUMS)/route
	$(STAGE)=6_2_route RUN_SCRIPT=$(CURDIR)/flow/detail_route.tcl

eco: $(BUILD)/6_3_eco.odb

# Repair margins in ps, which count as an input of the stage. The setup margin covers
# the sign-off's timing of the same extraction, 3.7 ps apart from the flow's in route-1.
ECO_HOLD_MARGIN ?= 5
ECO_SETUP_MARGIN ?= 5
export ECO_HOLD_MARGIN ECO_SETUP_MARGIN

$(SUMS)/eco-margins: FORCE
	@mkdir -p $(@D)
	@echo "hold $(ECO_HOLD_MARGIN) setup $(ECO_SETUP_MARGIN)" > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

# The routed block is extracted in a session of its own, which writes only the SPEF.
# The ECO stage then runs three times. Each pass holds back the clk register groups that
# its extraction shows early, which makes the other gates on their leaves earlier: in
# route-13 the second pass held back 17 such groups after the first pass's 23, and the
# registers left at 61.0 ps sat behind a gate that shares a leaf with them.
$(SUMS)/eco: $(BUILD)/6_2_route.odb $(SUMS)/eco-margins flow/extract.tcl flow/eco.tcl flow/markers.tcl flow/net_names.tcl flow/libraries.tcl \
	constraints/edt_wheel.func.sdc
$(BUILD)/6_3_eco.odb: $(SUMS)/eco
	$(STAGE)=6_3_extract RUN_SCRIPT=$(CURDIR)/flow/extract.tcl
	$(STAGE)=6_3_1_eco ECO_FROM=6_2_route ECO_TO=6_3_1_eco RUN_SCRIPT=$(CURDIR)/flow/eco.tcl
	$(STAGE)=6_3_2_eco ECO_FROM=6_3_1_eco ECO_TO=6_3_2_eco RUN_SCRIPT=$(CURDIR)/flow/eco.tcl
	$(STAGE)=6_3_eco ECO_FROM=6_3_2_eco ECO_TO=6_3_eco RUN_SCRIPT=$(CURDIR)/flow/eco.tcl

final: $(BUILD)/6_final.odb

$(SUMS)/final: $(BUILD)/6_3_eco.odb flow/finish.tcl flow/net_names.tcl flow/picture.py
$(BUILD)/6_final.odb: $(SUMS)/final
	$(STAGE)=6_4_final RUN_SCRIPT=$(CURDIR)/flow/finish.tcl

# The stream-out reads the DEF beside the flow's results, where its technology file
# finds the LEFs. The SRAM macros have no layout in the kit, so they stay empty.
gds: $(BUILD)/6_final.gds

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	cp $(BUILD)/6_final.def $(SYNTH_RESULTS)/6_final.def
	rm -f $(SYNTH_RESULTS)/6_1_merged.gds
	$(ORFS) GDS_ALLOW_EMPTY='fake.*' LOG_DIR=$(abspath $(BUILD))/logs do-klayout_tech do-klayout do-gds-merged
	cp $(SYNTH_RESULTS)/6_1_merged.gds $@

# hand-off views, written from the final database into build/flow/views, one corner a session
VIEWS = $(BUILD)/views
VIEW_DB = $(BUILD)/6_final.odb
view_run = FLOW_BUILD=$(abspath $(BUILD)) VIEW_DB=$(abspath $(VIEW_DB)) VIEW_DIR=$(abspath $(1)) \
	$(ORFS) run LOG_DIR=$(abspath $(1))/logs RUN_LOG_NAME_STEM
view_check = RUN_SCRIPT=$(CURDIR)/flow/views_check.tcl $(call view_run,$(1))
supply_check = $(KLAYOUT_RUN) -rd lyt=$(PLATFORM_COPY)/KLayout/asap7.lyt -rd gds=$(1)/edt_wheel.gds \
	-rd lef=$(1)/edt_wheel.lef -r scripts/check_supply_pins.py
VIEW = $(call view_run,$(VIEWS))
VIEW_CHECK = $(call view_check,$(VIEWS))
VIEW_PORTS = $(VIEWS)/check/ports.slow.txt $(VIEWS)/check/ports.fast.txt

views: $(VIEWS)/edt_wheel.gds $(VIEWS)/edt_wheel.lef $(VIEWS)/edt_wheel.v $(VIEWS)/edt_wheel.lvs.v \
	$(VIEWS)/edt_wheel.slow.lib $(VIEWS)/edt_wheel.fast.lib $(VIEWS)/edt_wheel.slow.spef $(VIEWS)/edt_wheel.fast.spef \
	$(VIEWS)/edt_wheel.func.sdc $(VIEWS)/edt_wheel.shift.sdc

$(VIEWS)/edt_wheel.gds: $(BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(SUMS)/views: $(VIEW_DB) flow/views.tcl
$(VIEWS)/edt_wheel.lef $(VIEWS)/edt_wheel.v $(VIEWS)/edt_wheel.lvs.v &: $(SUMS)/views
	$(VIEW)=views RUN_SCRIPT=$(CURDIR)/flow/views.tcl

$(SUMS)/views-slow $(SUMS)/views-fast: $(VIEW_DB) flow/views_corner.tcl constraints/edt_wheel.func.sdc
$(VIEWS)/edt_wheel.%.lib $(VIEWS)/edt_wheel.%.spef: $(SUMS)/views-%
	VIEW_CORNER=$* FLOW_SDC=$(CURDIR)/constraints/edt_wheel.func.sdc \
	$(VIEW)=views_$* RUN_SCRIPT=$(CURDIR)/flow/views_corner.tcl

$(SUMS)/views-func $(SUMS)/views-shift: $(VIEW_DB) flow/views_sdc.tcl $(VIEWS)/edt_wheel.slow.spef $(VIEWS)/edt_wheel.fast.spef
$(SUMS)/views-func: constraints/edt_wheel.func.sdc
$(SUMS)/views-shift: constraints/edt_wheel.shift.sdc
$(VIEWS)/edt_wheel.func.sdc $(VIEWS)/edt_wheel.shift.sdc: $(VIEWS)/edt_wheel.%.sdc: $(SUMS)/views-%
	VIEW_MODE=$* FLOW_SDC=$(CURDIR)/constraints/edt_wheel.$*.sdc \
	$(VIEW)=views_$* RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl

# the block's own port timing at each corner, which the models are checked against
$(VIEWS)/check/ports.%.txt: $(VIEWS)/edt_wheel.v $(VIEWS)/edt_wheel.%.lib $(VIEWS)/edt_wheel.%.spef flow/views_check.tcl
	VIEW_CHECK=ports VIEW_CORNER=$* $(VIEW_CHECK)=check_ports_$*

check-views: views $(VIEW_PORTS)
	VIEW_CHECK=abstract $(VIEW_CHECK)=check_abstract
	$(KLAYOUT_RUN) -rd gds=$(VIEWS)/edt_wheel.gds -r scripts/check_gds_layers.py
	$(call supply_check,$(VIEWS))
	VIEW_CHECK=lvs $(VIEW_CHECK)=check_lvs
	VIEW_CHECK=netlist VIEW_MODE=func $(VIEW_CHECK)=check_func
	VIEW_CHECK=netlist VIEW_MODE=shift $(VIEW_CHECK)=check_shift

# the Block pins chapter, from the abstract of the run named by RUN
pins: $(VIEWS)/edt_wheel.lef
	test -n "$(RUN)" || { echo "make pins needs RUN=name of the run"; false; }
	python3 scripts/pin_table.py $< $(RUN) > doc/pins.rst

# edited copies of the written views that check-views must refuse
VIEW_CASES = $(BUILD)/cases/views

cases-views: views $(VIEW_PORTS)
	@mkdir -p $(VIEW_CASES)
	python3 tests/cases/views_bad.py $(VIEWS) $(VIEW_CASES) edt_wheel
	! VIEW_CHECK=abstract $(call view_check,$(VIEW_CASES)/lef_m8)=check_abstract > $(VIEW_CASES)/lef_m8.log
	grep -F "FAIL  lef_layers" $(VIEW_CASES)/lef_m8.log
	! VIEW_CHECK=abstract $(call view_check,$(VIEW_CASES)/obstruction_missing)=check_abstract > $(VIEW_CASES)/obstruction_missing.log
	grep -F "FAIL  lef_obstructions     not blocked: 1 (M3)" $(VIEW_CASES)/obstruction_missing.log
	! VIEW_CHECK=abstract $(call view_check,$(VIEW_CASES)/pin_renamed)=check_abstract > $(VIEW_CASES)/pin_renamed.log
	grep -F "FAIL  pins_agree" $(VIEW_CASES)/pin_renamed.log
	! $(call supply_check,$(VIEW_CASES)/supply_shifted) > $(VIEW_CASES)/supply_shifted.log
	grep -E "^FAIL  VDD +M7: .* [1-9][0-9]* pin shapes off a strap" $(VIEW_CASES)/supply_shifted.log
	! VIEW_CHECK=abstract $(call view_check,$(VIEW_CASES)/timing_off)=check_abstract > $(VIEW_CASES)/timing_off.log
	grep -E "^FAIL  model_timing_slow .*: 2 \(clock_to_output .*, setup " $(VIEW_CASES)/timing_off.log
	grep -F "PASS  model_timing_fast" $(VIEW_CASES)/timing_off.log
	! VIEW_CHECK=abstract $(call view_check,$(VIEW_CASES)/fast_as_slow)=check_abstract > $(VIEW_CASES)/fast_as_slow.log
	grep -F "FAIL  model_fast_corner" $(VIEW_CASES)/fast_as_slow.log
	! VIEW_CHECK=lvs $(call view_check,$(VIEW_CASES)/lvs_open)=check_lvs > $(VIEW_CASES)/lvs_open.log
	grep -F "FAIL  lvs_supplies         1 open supply pins" $(VIEW_CASES)/lvs_open.log
	! VIEW_CHECK=netlist VIEW_MODE=func $(call view_check,$(VIEW_CASES)/netlist_spef)=check_func > $(VIEW_CASES)/netlist_spef.log
	grep -F "FAIL  netlist_logical" $(VIEW_CASES)/netlist_spef.log
	grep -F "FAIL  spef_annotation" $(VIEW_CASES)/netlist_spef.log

# own checks beyond sign-off: scan shift, grid and Vt share, shapes on removed layers
GRID_CHECK = openroad -exit -no_splash -threads 1 scripts/check_grid.tcl
CASE_EDIT = openroad -exit -no_splash -threads 1
KLAYOUT_RUN = klayout -zz
SCAN_DB ?= $(BUILD)/4_place.odb
GRID_DB ?= $(BUILD)/4_place.odb

scan-shift: $(SCAN_DB)
	scripts/scan_shift.sh $< $(BUILD)/scan_shift

check-grid: $(GRID_DB)
	FLOW_DB=$< $(GRID_CHECK)

check-gds: $(BUILD)/6_final.gds
	$(KLAYOUT_RUN) -rd gds=$< -r scripts/check_gds_layers.py

# bad inputs that the three checks must refuse, made from the good ones at test time
cases-scan: cases-scan-unstitched cases-scan-gate-off

cases-scan-unstitched: $(BUILD)/4_place.odb
	@mkdir -p $(BUILD)/cases
	CASE_DB=$< CASE_OUT=$(BUILD)/cases/scan_unstitched.odb $(CASE_EDIT) tests/cases/scan_unstitched.tcl > $(BUILD)/cases/scan_unstitched_edit.log
	! scripts/scan_shift.sh $(BUILD)/cases/scan_unstitched.odb $(BUILD)/cases/scan_unstitched > $(BUILD)/cases/scan_unstitched.log
	grep -F "scan_in[0] ends after 0 flops" $(BUILD)/cases/scan_unstitched.log

cases-scan-gate-off: $(BUILD)/4_place.odb
	@mkdir -p $(BUILD)/cases
	CASE_DB=$< CASE_OUT=$(BUILD)/cases/scan_gate_off.odb $(CASE_EDIT) tests/cases/scan_gate_off.tcl > $(BUILD)/cases/scan_gate_off_edit.log
	! scripts/scan_shift.sh $(BUILD)/cases/scan_gate_off.odb $(BUILD)/cases/scan_gate_off > $(BUILD)/cases/scan_gate_off.log
	grep "^FAIL  shift_" $(BUILD)/cases/scan_gate_off.log
	! grep "^FAIL  chain_" $(BUILD)/cases/scan_gate_off.log

cases-grid: $(BUILD)/4_place.odb
	@mkdir -p $(BUILD)/cases
	CASE_DB=$< CASE_OUT=$(BUILD)/cases/grid_extra_straps.odb $(CASE_EDIT) tests/cases/grid_extra_straps.tcl > $(BUILD)/cases/grid_extra_straps_edit.log
	! FLOW_DB=$(BUILD)/cases/grid_extra_straps.odb $(GRID_CHECK) > $(BUILD)/cases/grid_extra_straps.log
	grep -F "FAIL  strap_share_M7" $(BUILD)/cases/grid_extra_straps.log
	CASE_DB=$< CASE_OUT=$(BUILD)/cases/grid_slvt_swap.odb $(CASE_EDIT) tests/cases/grid_slvt_swap.tcl > $(BUILD)/cases/grid_slvt_swap_edit.log
	! FLOW_DB=$(BUILD)/cases/grid_slvt_swap.odb $(GRID_CHECK) > $(BUILD)/cases/grid_slvt_swap.log
	grep -F "FAIL  slvt_share" $(BUILD)/cases/grid_slvt_swap.log

cases-gds:
	@mkdir -p $(BUILD)/cases
	$(KLAYOUT_RUN) -rd folder=$(BUILD)/cases/gds -r tests/cases/gds_layers_bad.py
	! $(KLAYOUT_RUN) -rd gds=$(BUILD)/cases/gds/m8_box.gds -r scripts/check_gds_layers.py > $(BUILD)/cases/gds_m8_box.log
	grep -F "FAIL  M8" $(BUILD)/cases/gds_m8_box.log
	! $(KLAYOUT_RUN) -rd gds=$(BUILD)/cases/gds/no_top.gds -r scripts/check_gds_layers.py > $(BUILD)/cases/gds_no_top.log
	grep -F "has no top cell" $(BUILD)/cases/gds_no_top.log
	! $(KLAYOUT_RUN) -rd gds=$(BUILD)/cases/gds/not_gds.gds -r scripts/check_gds_layers.py > $(BUILD)/cases/gds_not_gds.log
	grep -F "cannot read" $(BUILD)/cases/gds_not_gds.log

# Bad routed databases that the ECO stage must refuse, each run in a folder of its own.
# A database without global routes fails at once and runs with the own checks. A blocked
# cell takes a whole incremental route (the router gives up only after its last pass, an
# hour or more at this size), so that case runs only when asked for.
ECO_CASES = $(BUILD)/cases/eco
ECO_CASE = FLOW_SDC=$(CURDIR)/constraints/edt_wheel.func.sdc ECO_HOLD_MARGIN=50 $(ORFS) run RUN_LOG_NAME_STEM

cases-eco: cases-eco-guides cases-eco-blocked cases-eco-markers

cases-eco-guides: $(BUILD)/6_2_route.odb
	@mkdir -p $(ECO_CASES)/no_guides/reports
	cp $(BUILD)/reports/6_2_route_drc.rpt $(ECO_CASES)/no_guides/reports/
	CASE_DB=$< CASE_OUT=$(ECO_CASES)/no_guides/6_2_route.odb $(CASE_EDIT) tests/cases/eco_no_guides.tcl > $(ECO_CASES)/no_guides_edit.log
	FLOW_BUILD=$(abspath $(ECO_CASES))/no_guides $(ECO_CASE)=extract RUN_SCRIPT=$(CURDIR)/flow/extract.tcl \
	  LOG_DIR=$(abspath $(ECO_CASES))/no_guides > $(ECO_CASES)/no_guides_extract.log
	! FLOW_BUILD=$(abspath $(ECO_CASES))/no_guides $(ECO_CASE)=eco RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
	  LOG_DIR=$(abspath $(ECO_CASES))/no_guides > $(ECO_CASES)/no_guides.log
	grep -F "holds no global routes" $(ECO_CASES)/no_guides.log

cases-eco-markers: $(BUILD)/6_2_route.odb
	@mkdir -p $(ECO_CASES)/markers
	CASE_DB=$< CASE_REPORT=$(BUILD)/reports/6_2_route_drc.rpt CASE_OUT=$(ECO_CASES)/markers \
	  $(CASE_EDIT) tests/cases/eco_markers.tcl > $(ECO_CASES)/markers.log
	grep -F "eco_markers: PASS" $(ECO_CASES)/markers.log

cases-eco-blocked: $(BUILD)/6_2_route.odb
	@mkdir -p $(ECO_CASES)/blocked_cell/reports
	cp $(BUILD)/reports/6_2_route_drc.rpt $(ECO_CASES)/blocked_cell/reports/
	CASE_DB=$< CASE_OUT=$(ECO_CASES)/blocked_cell/6_2_route.odb $(CASE_EDIT) tests/cases/eco_blocked_cell.tcl > $(ECO_CASES)/blocked_cell_edit.log
	FLOW_BUILD=$(abspath $(ECO_CASES))/blocked_cell $(ECO_CASE)=extract RUN_SCRIPT=$(CURDIR)/flow/extract.tcl \
	  LOG_DIR=$(abspath $(ECO_CASES))/blocked_cell > $(ECO_CASES)/blocked_cell_extract.log
	! FLOW_BUILD=$(abspath $(ECO_CASES))/blocked_cell $(ECO_CASE)=eco RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
	  LOG_DIR=$(abspath $(ECO_CASES))/blocked_cell > $(ECO_CASES)/blocked_cell.log
	grep -F "the incremental route left" $(ECO_CASES)/blocked_cell.log

CHECK = openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl

FLOORPLAN_DB ?= $(BUILD)/4_place.odb

check-floorplan: $(FLOORPLAN_DB)
	FLOW_DB=$< FLOW_SETTINGS=flow/config.mk $(CHECK)

# bad inputs that the platform script and the floorplan check must refuse
cases: cases-scan cases-platform cases-floorplan cases-chains cases-xcheck cases-grid cases-gds cases-spares

cases-platform: check-platform
	@mkdir -p $(BUILD)/cases
	! tclsh flow/asap7_7m.tcl tests/cases/platform_without_m8 $(BUILD)/cases/asap7_7m 2> $(BUILD)/cases/platform.log
	grep -F -f tests/cases/platform_without_m8/expected_error $(BUILD)/cases/platform.log
	tests/cases/platform_copy.sh $(BUILD)/cases/platform_without_lyt
	rm $(BUILD)/cases/platform_without_lyt/KLayout/asap7.lyt
	! tclsh flow/asap7_7m.tcl $(BUILD)/cases/platform_without_lyt $(BUILD)/cases/asap7_7m 2> $(BUILD)/cases/platform_lyt.log
	grep -E "error: missing file .*/platform_without_lyt/KLayout/asap7.lyt$$" $(BUILD)/cases/platform_lyt.log
	tests/cases/platform_copy.sh $(BUILD)/cases/platform_with_map
	echo "M8 drawing 80 0" > $(BUILD)/cases/platform_with_map/asap7.layermap
	! tclsh flow/asap7_7m.tcl $(BUILD)/cases/platform_with_map $(BUILD)/cases/asap7_7m 2> $(BUILD)/cases/platform_map.log
	grep -F "asap7.layermap: separate layer map files are not cut" $(BUILD)/cases/platform_map.log
	tests/cases/platform_copy.sh $(BUILD)/cases/platform_without_gds
	rmdir $(BUILD)/cases/platform_without_gds/gds
	! tclsh flow/asap7_7m.tcl $(BUILD)/cases/platform_without_gds $(BUILD)/cases/asap7_7m 2> $(BUILD)/cases/platform_gds.log
	grep -E "error: missing folder .*/platform_without_gds/gds$$" $(BUILD)/cases/platform_gds.log
	test ! -e $(BUILD)/cases/asap7_7m
	rm -rf $(BUILD)/cases/platform_edited
	cp -a $(PLATFORM_CHECK)/one $(BUILD)/cases/platform_edited
	sed -i 's/^make_tracks M7 /make_tracks M7  /' $(BUILD)/cases/platform_edited/openRoad/make_tracks.tcl
	! $(SAME_TREE) $(PLATFORM_CHECK)/one $(BUILD)/cases/platform_edited > $(BUILD)/cases/platform_edited.log
	grep -F "openRoad/make_tracks.tcl" $(BUILD)/cases/platform_edited.log

cases-spares: $(BUILD)/4_place.odb
	@mkdir -p $(BUILD)/cases
	! FLOW_DB=$(BUILD)/3_pdn.odb SPARE_LIST=$(BUILD)/cases/spares_none.txt $(CASE_EDIT) scripts/spare_list.tcl > $(BUILD)/cases/spares_none.log
	grep -F "holds no spare cell" $(BUILD)/cases/spares_none.log
	CASE_DB=$< CASE_OUT=$(BUILD)/cases/spare_used.odb $(CASE_EDIT) tests/cases/spare_used.tcl > $(BUILD)/cases/spare_used_edit.log
	! FLOW_DB=$(BUILD)/cases/spare_used.odb SPARE_LIST=$(BUILD)/cases/spare_used.txt $(CASE_EDIT) scripts/spare_list.tcl > $(BUILD)/cases/spare_used.log
	grep -E "drives spare_case_net|is not placed" $(BUILD)/cases/spare_used.log

cases-floorplan: $(BUILD)/4_place.odb
	@mkdir -p $(BUILD)/cases
	! FLOW_DB=$< FLOW_SETTINGS=tests/cases/floorplan_nine_metals/config.mk $(CHECK) > $(BUILD)/cases/floorplan.log
	grep -F -f tests/cases/floorplan_nine_metals/expected_error $(BUILD)/cases/floorplan.log

cases-chains: $(BUILD)/4_place.odb
	@mkdir -p $(BUILD)/cases
	FLOW_DB=$< CASE_DB=$(BUILD)/cases/chain_broken.odb openroad -exit -no_splash -threads 1 \
	  tests/cases/scan_chain_broken/break_chain.tcl > $(BUILD)/cases/chain_broken_make.log
	! FLOW_DB=$(BUILD)/cases/chain_broken.odb FLOW_SETTINGS=flow/config.mk $(CHECK) > $(BUILD)/cases/chains.log
	grep -F -f tests/cases/scan_chain_broken/expected_error $(BUILD)/cases/chains.log

cases-xcheck:
	@mkdir -p $(BUILD)/cases
	! XCHECK_OUT=$(BUILD)/cases/xcheck scripts/xcheck.sh tests/cases/xcheck_unreset_top.v > $(BUILD)/cases/xcheck.log
	grep -F "unknown control output" $(BUILD)/cases/xcheck.log

# sign-off checks and the project's own checks
SIGNOFF_RUN = signoff run signoff/edt_wheel.toml

bench:
	$(SIGNOFF_RUN) --only lock,design,bench --out build/signoff/bench -j 4

function:
	$(SIGNOFF_RUN) --only lock,design,bench,coverage,mutants --out build/signoff/function -j 4

early: $(BUILD)/4_place.odb
	$(SIGNOFF_RUN) --early $< --out build/signoff/early -j 4

xcheck:
	scripts/xcheck.sh

# the staging and walk-rate runs of the testbench at other staging depths than the build's
bench-depth:
	scripts/bench_depth.sh 16 24

# paced traffic runs too long for the sign-off's bench
bench-crowded:
	BENCH_DEPTH_TESTS="paced_crowded late_bound" BENCH_DEPTH_SEEDS="1 2" BENCH_DEPTH_OUT=build/bench_crowded scripts/bench_depth.sh 8

# Sign-off: the whole run on the routed block, and the project's own checks on the
# final database and GDS. RECORD=--record writes the run's figures to runs/signoff.csv.
FINAL_CHECKS = FLOORPLAN_DB=$(BUILD)/6_final.odb SCAN_DB=$(BUILD)/6_final.odb GRID_DB=$(BUILD)/6_final.odb

signoff: gds views power-sources
	status=0; \
	$(MAKE) --no-print-directory -k signoff-run own-checks || status=1; \
	$(MAKE) --no-print-directory power-split || status=1; \
	exit $$status

# The static drop is judged with the supply fed only at the ends of the M7 straps on the
# north and south die edges. The feed points follow the grid, so the committed list must
# match the grid just built.
power-sources: $(BUILD)/3_pdn.odb
	FLOW_DB=$< SOURCES_TOML=$(BUILD)/edt_wheel.power.toml openroad -exit -no_splash -threads 1 scripts/power_sources.tcl
	cmp $(BUILD)/edt_wheel.power.toml signoff/edt_wheel.power.toml || \
	  { echo "signoff/edt_wheel.power.toml does not match the grid, see $(BUILD)/edt_wheel.power.toml"; false; }

signoff-run:
	$(SIGNOFF_RUN) --out build/signoff/edt_wheel -j $(NUM_CORES) $(RECORD)

# Clock arrivals and skew on the final database with its extracted parasitics, one corner
# a session. At the slow corner clk may spread over its registers, the ones clocked early
# on purpose aside, by the block's target; the same run with a limit of 1 ps must fail.
CLOCK_SKEW_LIMIT_PS ?= 60
clock_run = FLOW_DB=$(abspath $(BUILD))/6_final.odb CLOCK_SPEF=$(abspath $(BUILD))/6_3_eco.spef \
	CLOCK_REPORT=$(abspath $(BUILD))/reports/clock_$(1).rpt FLOW_SDC=$(CURDIR)/constraints/edt_wheel.func.sdc \
	CLOCK_SKEW_LIMIT=$(2) $(ORFS) run CORNERS=$(3) LOG_DIR=$(abspath $(BUILD))/logs RUN_LOG_NAME_STEM=clock_$(1) \
	RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl

clock-report: $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/reports $(BUILD)/cases
	$(call clock_run,slow,$(CLOCK_SKEW_LIMIT_PS),slow)
	$(call clock_run,fast,,fast)
	! $(call clock_run,slow_limit,1,slow) > $(BUILD)/cases/clock_skew_limit.log
	grep -F "FAIL  clk_skew" $(BUILD)/cases/clock_skew_limit.log

own-checks:
	$(MAKE) --no-print-directory -k $(FINAL_CHECKS) check-floorplan scan-shift check-grid check-gds xcheck check-views clock-report \
	  spare-list hold-buffers clock-rule cases cases-views cases-eco-guides cases-eco-markers cases-hold cases-clock-rule

# The clock nets' non-default rule, held by a detailed route of the final database in a
# session of its own: the stage routes leave the shapes that they narrow near pins out
# of their own count. The case moves one clock wire against its neighbour; it runs after
# the check because each takes about 13 GB.
CLOCK_RULE = $(ORFS) run LOG_DIR=$(abspath $(BUILD))/logs RUN_SCRIPT=$(CURDIR)/scripts/check_clock_rule.tcl

clock-rule: $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/reports
	FLOW_DB=$(abspath $<) CLOCK_RULE_REPORT=$(abspath $(BUILD))/reports/clock_rule.rpt $(CLOCK_RULE) RUN_LOG_NAME_STEM=clock_rule

cases-clock-rule: $(BUILD)/6_final.odb clock-rule
	@mkdir -p $(BUILD)/cases
	CASE_DB=$< CASE_OUT=$(BUILD)/cases/clock_rule_moved.odb $(CASE_EDIT) tests/cases/clock_rule_moved.tcl > $(BUILD)/cases/clock_rule_moved_edit.log
	! FLOW_DB=$(abspath $(BUILD))/cases/clock_rule_moved.odb CLOCK_RULE_REPORT=$(abspath $(BUILD))/cases/clock_rule_moved.rpt \
	  $(CLOCK_RULE) RUN_LOG_NAME_STEM=clock_rule_moved > $(BUILD)/cases/clock_rule_moved.log
	grep -E "check_clock_rule: FAIL [1-9][0-9]* misses of the clock rule" $(BUILD)/cases/clock_rule_moved.log

# spare cells of the final database, by type and place: the list that a metal-only change starts from
SPARE_DB ?= $(BUILD)/6_final.odb

spare-list: $(SPARE_DB)
	@mkdir -p $(BUILD)/reports
	FLOW_DB=$< SPARE_LIST=$(BUILD)/reports/spares.txt $(CASE_EDIT) scripts/spare_list.tcl

# hold buffers of the final database by the path that each delays, against the block's target
HOLD_BUFFER_LIMIT ?= 2500

hold-buffers: $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/reports
	FLOW_DB=$< HOLD_REPORT=$(BUILD)/reports/hold_buffers.txt HOLD_LIMIT=$(HOLD_BUFFER_LIMIT) $(CASE_EDIT) scripts/hold_buffers.tcl

cases-hold: $(BUILD)/5_cts.odb
	@mkdir -p $(BUILD)/cases
	! FLOW_DB=$< HOLD_REPORT=$(BUILD)/cases/hold_buffers.txt HOLD_LIMIT=10 $(CASE_EDIT) scripts/hold_buffers.tcl > $(BUILD)/cases/hold_buffers.log
	grep -F "FAIL  hold_buffers" $(BUILD)/cases/hold_buffers.log

# port registers of each clock against the clock's mean arrival, scan chain ends marked, at SS
port-registers: $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/reports
	FLOW_DB=$(abspath $<) PORT_SPEF=$(abspath $(BUILD))/6_3_eco.spef PORT_REPORT=$(abspath $(BUILD))/reports/port_registers.txt \
	  FLOW_SDC=$(CURDIR)/constraints/edt_wheel.func.sdc \
	  $(ORFS) run CORNERS=slow LOG_DIR=$(abspath $(BUILD))/logs RUN_LOG_NAME_STEM=port_registers RUN_SCRIPT=$(CURDIR)/scripts/port_registers.tcl

# clock net capacitance by load and instance power by class on the tree stage's database,
# to compare trials of the tree stage before routing
CLOCK_LOAD_DB ?= $(BUILD)/5_1_tree.odb

clock-load: $(CLOCK_LOAD_DB)
	@mkdir -p $(BUILD)/reports
	FLOW_DB=$(abspath $<) CLOCK_LOAD_REPORT=$(abspath $(BUILD))/reports/clock_load.txt \
	  FLOW_SDC=$(CURDIR)/constraints/edt_wheel.func.sdc \
	  $(ORFS) run LOG_DIR=$(abspath $(BUILD))/logs RUN_LOG_NAME_STEM=clock_load RUN_SCRIPT=$(CURDIR)/scripts/clock_load.tcl

# standard-cell power on the workload, from the sign-off's listing by instance, against the block's target
POWER_LIMIT_MW ?= 13.0
POWER_LIST = build/signoff/edt_wheel/power/instances.tsv

power-split:
	@mkdir -p $(BUILD)/reports $(BUILD)/cases
	status=0; python3 scripts/power_split.py $(POWER_LIST) $(POWER_LIMIT_MW) > $(BUILD)/reports/power_split.txt || status=$$?; \
	cat $(BUILD)/reports/power_split.txt; exit $$status
	! python3 scripts/power_split.py $(POWER_LIST) 1.0 > $(BUILD)/cases/power_split.log
	grep -F "FAIL  standard_cell_power" $(BUILD)/cases/power_split.log

# the test command: function checks beside the flow through placement, then the
# early sign-off run and the own checks on the placed database, side by side
CI_JOBS = 6

ci:
	$(MAKE) --no-print-directory -j$(CI_JOBS) --output-sync=target function ci-layout

ci-layout: early scan-shift cases check-floorplan check-grid xcheck bench-depth bench-crowded

clean:
	rm -rf $(BUILD) $(PLATFORM_COPY)
