SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
FLOW_DIR ?= build/flow
NUM_CORES ?= 8
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

ORFS_RESULTS = $(FLOW_DIR)/results/asap7/pdec/base
OPENROAD = FLOW_DIR=$(FLOW_DIR) openroad -exit -no_init -threads $(NUM_CORES)

# The platform sets DONT_USE_CELLS itself, so it is given here. DFFHQx4 and DFFLQx4 have no
# scan twin, and SDF and ICG cells come only from the scan swap and the RTL.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	PROJECT_DIR=$(CURDIR) WORK_HOME=$(abspath $(FLOW_DIR)) NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(abspath $(RTL_FILES))" DONT_USE_CELLS="$(DONT_USE_CELLS)"

.PHONY: synth floorplan pdn global-place place cts grt route eco final gds signoff early check-floorplan check-floorplan-fails ci ci-bench ci-layout congestion picture picture-units picture-routed model guide-detour

synth: $(ORFS_RESULTS)/1_synth.odb
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
global-place: $(FLOW_DIR)/4_1_global_place.odb
place: $(FLOW_DIR)/4_place.odb
cts: $(FLOW_DIR)/5_cts.odb
grt: $(FLOW_DIR)/6_grt.odb
route: $(FLOW_DIR)/7_route.odb
eco: $(FLOW_DIR)/$(VT_IN).odb
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds

# A stage reruns when the content of what it reads changes. Each stamp holds the checksums
# of a stage's files and is rewritten only when they differ, so a fresh checkout with new
# dates reuses a build folder that matches it.
define stamp
	@mkdir -p $(dir $@)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef
STAMPS = $(FLOW_DIR)/stamps
.PHONY: FORCE

$(STAMPS)/synth: $(RTL_FILES) flow/config.mk constraints/pdec_func.sdc FORCE
	$(stamp)
$(STAMPS)/floorplan: flow/floorplan.tcl flow/pins.tcl FORCE
	$(stamp)
$(STAMPS)/pdn: flow/pdn.tcl FORCE
	$(stamp)
$(STAMPS)/global_place: flow/global_place.tcl flow/zones.tcl flow/pins.tcl flow/scan_chains.tcl flow/views.tcl \
	flow/timing.tcl constraints/pdec_func.sdc FORCE
	$(stamp)
$(STAMPS)/place: flow/place.tcl flow/views.tcl flow/timing.tcl constraints/pdec_func.sdc FORCE
	$(stamp)
$(STAMPS)/cts: flow/cts.tcl flow/views.tcl flow/timing.tcl constraints/pdec_func.sdc FORCE
	$(stamp)
$(STAMPS)/grt: flow/global_route.tcl flow/views.tcl flow/timing.tcl constraints/pdec_func.sdc FORCE
	$(stamp)
$(STAMPS)/route: flow/detail_route.tcl FORCE
	$(stamp)
$(STAMPS)/eco: flow/eco.tcl flow/views.tcl flow/timing.tcl constraints/pdec_func.sdc FORCE
	$(stamp)
$(STAMPS)/repair: flow/via_stack_repair.tcl FORCE
	$(stamp)
$(STAMPS)/vt: flow/vt_recovery.tcl flow/views.tcl constraints/pdec_func.sdc FORCE
	$(stamp)
$(STAMPS)/final: flow/finish.tcl FORCE
	$(stamp)

$(ORFS_RESULTS)/1_synth.odb: $(STAMPS)/synth
	$(ORFS) synth

$(FLOW_DIR)/2_floorplan.odb: $(ORFS_RESULTS)/1_synth.odb $(STAMPS)/floorplan
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/2_floorplan.log; test $${PIPESTATUS[0]} -eq 0

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/2_floorplan.odb $(STAMPS)/pdn
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(FLOW_DIR)/3_pdn.log; test $${PIPESTATUS[0]} -eq 0

$(FLOW_DIR)/4_1_global_place.odb: $(FLOW_DIR)/3_pdn.odb $(STAMPS)/global_place
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(FLOW_DIR)/4_1_global_place.log; test $${PIPESTATUS[0]} -eq 0

$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/4_1_global_place.odb $(STAMPS)/place
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(FLOW_DIR)/4_place.log; test $${PIPESTATUS[0]} -eq 0

$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/4_place.odb $(STAMPS)/cts
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(FLOW_DIR)/5_cts.log; test $${PIPESTATUS[0]} -eq 0

$(FLOW_DIR)/6_grt.odb: $(FLOW_DIR)/5_cts.odb $(STAMPS)/grt
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(FLOW_DIR)/6_grt.log; test $${PIPESTATUS[0]} -eq 0

$(FLOW_DIR)/7_route.odb: $(FLOW_DIR)/6_grt.odb $(STAMPS)/route
	ROUTE_IN=6_grt ROUTE_OUT=7_route $(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(FLOW_DIR)/7_route.log; \
		test $${PIPESTATUS[0]} -eq 0

# The last setup and hold misses are repaired on the routed database, on its extracted
# parasitics, by buffers halfway along long single-load nets, sizing and hold buffers, and
# the repaired nets are routed again.
$(FLOW_DIR)/7_1_eco_grt.odb: $(FLOW_DIR)/7_route.odb $(FLOW_DIR)/7_route.spef $(STAMPS)/eco
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(FLOW_DIR)/7_1_eco_grt.log; test $${PIPESTATUS[0]} -eq 0

$(FLOW_DIR)/7_1_eco_route.odb: $(FLOW_DIR)/7_1_eco_grt.odb $(STAMPS)/route
	ROUTE_IN=7_1_eco_grt ROUTE_OUT=7_1_eco_route $(OPENROAD) flow/detail_route.tcl 2>&1 | \
		tee $(FLOW_DIR)/7_1_eco_route.log; test $${PIPESTATUS[0]} -eq 0

# Grid via stacks at the router's last markers against VDD and VSS. The repair takes the ECO
# stage's route, or with ROUTED=7_route the first route, the ECO stage left out.
ROUTED ?= 7_1_eco_route
$(FLOW_DIR)/7_1_eco.odb: $(FLOW_DIR)/$(ROUTED).odb $(STAMPS)/repair
	REPAIR_IN=$(ROUTED) REPAIR_OUT=7_1_eco $(OPENROAD) flow/via_stack_repair.tcl 2>&1 | \
		tee $(FLOW_DIR)/7_1_eco_repair.log; test $${PIPESTATUS[0]} -eq 0

# A second pass of the same stage on the first pass's route and its extraction, in a folder
# of its own where that route stands under the first route's name. The first pass's new
# routes of repaired nets came out longer than its repair's parasitics gave them (run eco-3:
# +10.0 ps repaired, -47.4 ps on 15 endpoints routed). With ECO_PASSES=1, or with
# ROUTED=7_route, Vt recovery takes the first pass's database.
ECO_PASSES ?= 2
ECO2_DIR = $(FLOW_DIR)/eco_pass2
$(ECO2_DIR)/7_1_eco_grt.odb: $(FLOW_DIR)/7_1_eco.odb $(FLOW_DIR)/7_1_eco.spef $(STAMPS)/eco
	mkdir -p $(ECO2_DIR)
	ln -sfn $(abspath $(FLOW_DIR))/7_1_eco.odb $(ECO2_DIR)/7_route.odb
	ln -sfn $(abspath $(FLOW_DIR))/7_1_eco.spef $(ECO2_DIR)/7_route.spef
	FLOW_DIR=$(ECO2_DIR) openroad -exit -no_init -threads $(NUM_CORES) flow/eco.tcl 2>&1 | \
		tee $(ECO2_DIR)/7_1_eco_grt.log; test $${PIPESTATUS[0]} -eq 0

$(ECO2_DIR)/7_1_eco_route.odb: $(ECO2_DIR)/7_1_eco_grt.odb $(STAMPS)/route
	ROUTE_IN=7_1_eco_grt ROUTE_OUT=7_1_eco_route FLOW_DIR=$(ECO2_DIR) \
		openroad -exit -no_init -threads $(NUM_CORES) flow/detail_route.tcl 2>&1 | \
		tee $(ECO2_DIR)/7_1_eco_route.log; test $${PIPESTATUS[0]} -eq 0

$(FLOW_DIR)/7_2_eco.odb: $(ECO2_DIR)/7_1_eco_route.odb $(STAMPS)/repair
	REPAIR_IN=7_1_eco_route REPAIR_OUT=7_1_eco FLOW_DIR=$(ECO2_DIR) \
		openroad -exit -no_init -threads $(NUM_CORES) flow/via_stack_repair.tcl 2>&1 | \
		tee $(ECO2_DIR)/7_1_eco_repair.log; test $${PIPESTATUS[0]} -eq 0
	mv $(ECO2_DIR)/7_1_eco.odb $@

VT_IN = $(if $(filter 7_route,$(ROUTED)),7_1_eco,$(if $(filter 1,$(ECO_PASSES)),7_1_eco,7_2_eco))

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/8_vt.odb $(STAMPS)/final
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(FLOW_DIR)/final.log; test $${PIPESTATUS[0]} -eq 0

# The kit's stream script finds the cell views relative to the DEF, so the DEF goes where
# the flow keeps its results. The fakeregfile macros have no layout of their own.
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb
	mkdir -p $(FLOW_DIR)/logs/asap7/pdec/base
	cp $(FLOW_DIR)/final.def $(ORFS_RESULTS)/6_final.def
	$(ORFS) do-gds GDS_ALLOW_EMPTY='fake.*'
	cp $(ORFS_RESULTS)/6_final.gds $@

# the whole flow from a clean checkout, every check of the sign-off command, and the
# project's own checks on the final database, its netlist and its hand-off views
signoff: $(FLOW_DIR)/final.gds
	status=0; \
	signoff run signoff/pdec.toml || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

# The floorplan check judges the final database with its keep-outs, which it leaves out
# on a global placement.
.PHONY: own-checks
own-checks: DB = $(FLOW_DIR)/final.odb
own-checks: BENCH_LOGS = build/signoff/pdec/bench
own-checks: PLACED_DB = $(FLOW_DIR)/final.odb
own-checks: CHECK_STAGE = final
own-checks: check-floorplan check-scan check-four-state check-vt check-clocks check-latency views-readback

# CI judges the global placement, before legalisation and repair
PLACED_DB ?= $(FLOW_DIR)/4_1_global_place.odb
CHECK_STAGE ?= global

early:
	signoff run signoff/pdec.toml --early $(PLACED_DB)

check-floorplan:
	CHECK_DB=$(PLACED_DB) CHECK_STAGE=$(CHECK_STAGE) $(OPENROAD) flow/check_floorplan.tcl

# the check must reject a turned stage memory and a cut scan chain
check-floorplan-fails:
	PLACED_DB=$(PLACED_DB) $(OPENROAD) tests/cases/floorplan_misplaced.tcl
	! CHECK_DB=$(FLOW_DIR)/floorplan_misplaced.odb CHECK_STAGE=$(CHECK_STAGE) $(OPENROAD) flow/check_floorplan.tcl > $(FLOW_DIR)/floorplan_misplaced.log
	grep FAIL $(FLOW_DIR)/floorplan_misplaced.log
	grep -q "FAIL  macros/u_stage_memory.*2" $(FLOW_DIR)/floorplan_misplaced.log
	grep -q "FAIL  scan/chain3:" $(FLOW_DIR)/floorplan_misplaced.log

# the bench runs beside synthesis, which takes one core
ci:
	$(MAKE) -j2 ci-bench ci-layout

ci-bench:
	signoff run signoff/pdec.toml --only lock,design,bench,coverage,mutants

ci-layout:
	$(MAKE) global-place
	$(MAKE) early
	$(MAKE) check-floorplan-fails
	$(MAKE) check-floorplan

# global routing of the placed design without its clocks, to judge a floorplan or placement
# before the clock tree
congestion: $(FLOW_DIR)/4_place.odb
	$(OPENROAD) flow/congestion.tcl 2>&1 | tee $(FLOW_DIR)/4_congestion.log; test $${PIPESTATUS[0]} -eq 0

# layout picture of the placed design
picture: $(FLOW_DIR)/4_place.odb flow/picture.py flow/write_def.tcl
	$(OPENROAD) flow/write_def.tcl
	$(PYTHON_EXE) flow/picture.py $(FLOW_DIR)/4_place.def runs/place.png

# placed design with its units told apart, and where each unit lands and which nets carry
# the wire
UNIT_MAP_DB ?= $(FLOW_DIR)/4_place.odb
picture-units: flow/unit_map.tcl flow/unit_picture.py
	DB=$(UNIT_MAP_DB) UNIT_MAP=$(FLOW_DIR)/units.tsv $(OPENROAD) flow/unit_map.tcl | tee $(FLOW_DIR)/units.txt; \
		test $${PIPESTATUS[0]} -eq 0
	$(PYTHON_EXE) flow/unit_picture.py $(FLOW_DIR)/units.tsv runs/place_units.png "$(notdir $(UNIT_MAP_DB)), units by colour"

# layout picture of the routed design, with its wires
picture-routed: $(FLOW_DIR)/final.odb flow/picture.py
	$(PYTHON_EXE) flow/picture.py $(FLOW_DIR)/final.def runs/route.png routed

# tables, vectors and the latency table from the reference model
MODEL_PYTHON = build/model-venv/bin/python
$(MODEL_PYTHON):
	python3 -m venv build/model-venv
	$(MODEL_PYTHON) -m pip install numpy py3gpp

model: $(MODEL_PYTHON)
	$(MODEL_PYTHON) -m model.gen_tables
	$(MODEL_PYTHON) -m model.vectors
	$(MODEL_PYTHON) -m model.schedule
	$(MODEL_PYTHON) -m model.selftest

# own checks of figures that signoff does not measure: Vt mix and leakage, insertion delay
# and SRAM clock buffers, latency table against the bench
CHECK_OPENROAD = FLOW_DIR=$(FLOW_DIR) openroad -exit -no_init -threads 2
BENCH_LOGS ?= build/so_bench/bench

.PHONY: check-vt check-vt-fails check-clocks check-clocks-fails bench-logs check-latency check-latency-fails

check-vt:
	DB=$(or $(DB),$(FLOW_DIR)/4_place.odb) $(CHECK_OPENROAD) checks/vt_leakage.tcl

# the check must reject a mix without RVT
check-vt-fails:
	$(CHECK_OPENROAD) tests/cases/vt_all_lvt.tcl
	! DB=$(FLOW_DIR)/vt_all_lvt.odb $(CHECK_OPENROAD) checks/vt_leakage.tcl > $(FLOW_DIR)/vt_all_lvt.log
	grep -q "FAIL  vt_leakage: .*RVT 0.0% (at least 35%)" $(FLOW_DIR)/vt_all_lvt.log

# PRE_TREE=1 for a database before clock tree synthesis. A routed database is timed on
# SPEF if given, or else on its own extraction.
check-clocks:
	DB=$(or $(DB),$(FLOW_DIR)/5_cts.odb) PRE_TREE=$(PRE_TREE) SPEF=$(SPEF) $(CHECK_OPENROAD) checks/clock_report.tcl

# global-routing detours of a database's nets (a report, not judged)
guide-detour:
	DB=$(or $(DB),$(FLOW_DIR)/6_grt.odb) $(CHECK_OPENROAD) flow/guide_detour.tcl

# the report must refuse the placed database, which has no tree, and a tree of one buffer
# that hangs the SRAM clock pins on the flops' net
check-clocks-fails:
	! DB=$(FLOW_DIR)/4_place.odb $(CHECK_OPENROAD) checks/clock_report.tcl > $(FLOW_DIR)/clock_no_tree.log
	grep -q "FAIL  clock_report: dclk has no tree" $(FLOW_DIR)/clock_no_tree.log
	$(CHECK_OPENROAD) tests/cases/clock_one_buffer.tcl
	! DB=$(FLOW_DIR)/clock_one_buffer.odb $(CHECK_OPENROAD) checks/clock_report.tcl > $(FLOW_DIR)/clock_one_buffer.log
	grep -q "FAIL  clock_report: 20 problems at the SRAM clock pins" $(FLOW_DIR)/clock_one_buffer.log

bench-logs:
	signoff run signoff/pdec.toml --only design,bench --out $(patsubst %/bench,%,$(BENCH_LOGS))

check-latency:
	BENCH_LOGS="$(BENCH_LOGS)" python3 checks/latency_table.py

# the check must reject a bench line one cycle off the table
check-latency-fails:
	mkdir -p build/checks
	! BENCH_LOGS=tests/cases/latency_table_wrong.log python3 checks/latency_table.py > build/checks/latency_table_wrong.log
	grep -q "^DIFFERS  full decode E = 432: .* table 911, bench \[910\]" build/checks/latency_table_wrong.log
	grep -q "FAIL  latency_table: 3 problems" build/checks/latency_table_wrong.log

# Hand-off views of the final database in $(FLOW_DIR)/views, one openroad session for each
# corner and each mode. The SDC of a mode reads the slow corner's SPEF first, so that its
# reference registers are chosen on extracted clock arrivals.
VIEWS = $(FLOW_DIR)/views
VIEW_CORNERS = SS TT FF
VIEW_FILES = $(VIEWS)/pdec.gds $(VIEWS)/pdec.lef $(VIEWS)/pdec.v $(VIEWS)/pdec_pg.v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/pdec_$(corner).lib $(VIEWS)/pdec_$(corner).spef) \
	$(VIEWS)/pdec_func.sdc $(VIEWS)/pdec_shift.sdc
HANDOFF_LOG = 2>&1 | tee $(VIEWS)/work/$(notdir $@).log; test $${PIPESTATUS[0]} -eq 0

.PHONY: views views-readback views-readback-fails vt

views: $(VIEW_FILES)

$(VIEWS)/pdec.gds: $(FLOW_DIR)/final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/pdec.lef $(VIEWS)/pdec.v $(VIEWS)/pdec_pg.v &: $(FLOW_DIR)/final.odb flow/handoff_abstract.tcl
	mkdir -p $(VIEWS)/work
	$(CHECK_OPENROAD) flow/handoff_abstract.tcl $(HANDOFF_LOG)

$(VIEWS)/pdec_%.lib $(VIEWS)/pdec_%.spef $(VIEWS)/work/pdec_%_ports.txt: $(FLOW_DIR)/final.odb flow/handoff.tcl \
	flow/views.tcl constraints/pdec_func.sdc
	mkdir -p $(VIEWS)/work
	CORNER=$* $(CHECK_OPENROAD) flow/handoff.tcl $(HANDOFF_LOG)

$(VIEWS)/pdec_%.sdc $(VIEWS)/work/pdec_%_slack.txt: $(VIEWS)/pdec_SS.spef flow/handoff_sdc.tcl constraints/pdec_%.sdc
	MODE=$* $(CHECK_OPENROAD) flow/handoff_sdc.tcl $(HANDOFF_LOG)

# A wrapper of the macro read by its LEF and Liberty, timed at each corner against the
# block's flat figures, and each mode's SDC read alone with the netlist and the SPEF.
views-readback: views
	status=0; \
	for corner in $(VIEW_CORNERS); do \
		CORNER=$$corner $(CHECK_OPENROAD) flow/handoff_readback.tcl > $(VIEWS)/work/readback_$$corner.log || status=1; \
		grep -e "^readback:" -e "^group" -e "^[a-z_]* *[0-9]" -e "views_readback" $(VIEWS)/work/readback_$$corner.log; \
	done; \
	for mode in func shift; do \
		MODE=$$mode $(CHECK_OPENROAD) flow/handoff_readback.tcl > $(VIEWS)/work/readback_$$mode.log || status=1; \
		grep "views_readback" $(VIEWS)/work/readback_$$mode.log; \
	done; \
	exit $$status

# the read-back must reject the fast corner's Liberty against the slow corner's figures
views-readback-fails: views
	! CORNER=SS MODEL=FF $(CHECK_OPENROAD) flow/handoff_readback.tcl > $(VIEWS)/work/readback_wrong_corner.log
	grep -q "FAIL  views_readback: Liberty pdec_FF at SS" $(VIEWS)/work/readback_wrong_corner.log

# Vt recovery on the routed database, before fill: SLVT to LVT to RVT where setup at SS
# leaves VT_MARGIN (25 ps) outside the metric loop, the read crossbar and the clone's copy
# paths. The check of the mix and TT leakage runs on the routed database and on the
# recovered one.
vt: $(FLOW_DIR)/8_vt.odb $(FLOW_DIR)/8_vt.spef
	VT_STEP=report MODE=func $(CHECK_OPENROAD) flow/vt_recovery.tcl 2>&1 | tee $(FLOW_DIR)/8_vt_func.log; \
		test $${PIPESTATUS[0]} -eq 0
	VT_STEP=report MODE=shift $(CHECK_OPENROAD) flow/vt_recovery.tcl 2>&1 | tee $(FLOW_DIR)/8_vt_shift.log; \
		test $${PIPESTATUS[0]} -eq 0
	-DB=$(FLOW_DIR)/$(VT_IN).odb $(CHECK_OPENROAD) checks/vt_leakage.tcl > $(FLOW_DIR)/7_1_eco_vt.log
	DB=$(FLOW_DIR)/8_vt.odb $(CHECK_OPENROAD) checks/vt_leakage.tcl > $(FLOW_DIR)/8_vt_leakage.log; status=$$?; \
		grep -h "^vt_recovery: " $(FLOW_DIR)/8_vt_func.log $(FLOW_DIR)/8_vt_shift.log; \
		grep -h -e "^leakage" -e "_leakage:" $(FLOW_DIR)/7_1_eco_vt.log $(FLOW_DIR)/8_vt_leakage.log; \
		exit $$status

$(FLOW_DIR)/%.spef: $(FLOW_DIR)/%.odb
	VT_STEP=extract DB_NAME=$* $(CHECK_OPENROAD) flow/vt_recovery.tcl 2>&1 | tee $(FLOW_DIR)/$*_extract.log; \
		test $${PIPESTATUS[0]} -eq 0

$(FLOW_DIR)/8_vt.odb: $(FLOW_DIR)/$(VT_IN).odb $(FLOW_DIR)/$(VT_IN).spef $(STAMPS)/vt
	VT_INPUT=$(VT_IN) $(CHECK_OPENROAD) flow/vt_recovery.tcl 2>&1 | tee $(FLOW_DIR)/8_vt.log; test $${PIPESTATUS[0]} -eq 0

# Gate-level checks of our own in Icarus Verilog, with the kit's cell models. Icarus 13 runs
# each in about three minutes. Icarus 12 (the Debian package iverilog) gives the same results
# six times slower. Both run on the final netlist unless NETLIST names another. The
# four-state run then also covers scan_out, which the RTL ties low until the chains exist.
CHECK_DIR = build/checks
SCAN_NETLIST = $(or $(NETLIST),$(FLOW_DIR)/final.v)
FOUR_STATE_NETLIST = $(or $(NETLIST),$(FLOW_DIR)/final.v)

.PHONY: check-scan check-scan-fails check-four-state check-four-state-fails

check-scan:
	checks/scan_shift.sh $(SCAN_NETLIST) $(CHECK_DIR)/scan

# the check must reject a chain cut from its scan input and a flop that does not shift
check-scan-fails:
	mkdir -p $(CHECK_DIR)
	python3 -B tests/cases/scan_broken.py $(SCAN_NETLIST) $(CHECK_DIR)/scan_broken.v
	! checks/scan_shift.sh $(CHECK_DIR)/scan_broken.v $(CHECK_DIR)/scan_broken > $(CHECK_DIR)/scan_broken.log
	grep FAIL $(CHECK_DIR)/scan_broken.log
	grep -q "FAIL  scan/chain3: the scan net after 0 flops feeds 0" $(CHECK_DIR)/scan_broken.log
	grep -q "FAIL  scan/chain9: " $(CHECK_DIR)/scan_broken.log

check-four-state:
	checks/four_state.sh $(FOUR_STATE_NETLIST) $(CHECK_DIR)/four_state tests/cases/review.beats.hex 1

# the check must reject a res_valid register that no reset reaches, cut in the synthesised
# netlist, whose net names the generator takes as they are
check-four-state-fails:
	mkdir -p $(CHECK_DIR)
	python3 tests/cases/four_state_unreset.py $(ORFS_RESULTS)/1_2_yosys.v $(CHECK_DIR)/four_state_unreset.v
	! checks/four_state.sh $(CHECK_DIR)/four_state_unreset.v $(CHECK_DIR)/four_state_unreset \
		tests/cases/review.beats.hex 1 > $(CHECK_DIR)/four_state_unreset.log
	grep FAIL $(CHECK_DIR)/four_state_unreset.log
	grep -q "FAIL  four_state/outputs: .*res_valid [1-9]" $(CHECK_DIR)/four_state_unreset.log
