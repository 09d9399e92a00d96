FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/fam
NUM_CORES ?= 8
export TMPDIR := /tmp
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

ORFS_WORK := $(abspath $(BUILD))/orfs
RESULTS := $(ORFS_WORK)/results/asap7/fam/base
REPORTS := $(abspath $(BUILD))/reports
STAMPS := $(BUILD)/stamps
LOGS := $(ORFS_WORK)/logs/asap7/fam/base
FLOORPLAN_SCRIPTS := flow/outline.tcl flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_SCRIPTS := flow/supplies.tcl flow/legalize.tcl flow/place_repair.tcl
SDC := constraints/fam_func.sdc constraints/fam_scan.sdc
PLACED := $(RESULTS)/3_place.odb
# the checks of CI judge the globally placed database, with the chains stitched
GLOBAL_PLACED := $(RESULTS)/3_3_place_gp.odb

# the platform overwrites DONT_USE_CELLS, so the full list goes on the command line;
# DFFHQx4 has no scan twin and would be left out of the SDFH swap
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
	VERILOG_FILES="$(abspath $(RTL_FILES))" NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"
SCRIPT_ENV := PROJECT_DIR=$(CURDIR) REPORTS=$(REPORTS)

.PHONY: all synth floorplan global_place place reports picture test ci check_placed check_floorplan check_floorplan_faults scan_shift scan_shift_final divider_paths divider_paths_faults clock_trunks_faults early cts grt route eco final signoff views clean FORCE
all: place reports

# each stage reads the settings of its own stage and of the stages before it
PLACE_CONFIG := flow/config.mk flow/config_place.mk
CTS_CONFIG := $(PLACE_CONFIG) flow/config_cts.mk
ROUTE_CONFIG := $(CTS_CONFIG) flow/config_route.mk

# a stage reruns when the content of its inputs changes: each .inputs file holds a hash
# and is rewritten only when that hash differs
define inputs
$(STAMPS)/$(1).inputs: $(3) FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); echo '$(4)'; } | sha256sum > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

$(eval $(call inputs,synth,design.json flow/config.mk constraints/fam_func.sdc $(RTL_FILES),,$(DONT_USE)))
$(eval $(call inputs,floorplan,$(RESULTS)/1_2_yosys.v $(SDC) $(PLACE_CONFIG) $(FLOORPLAN_SCRIPTS),$(STAMPS)/synth.done,))
$(eval $(call inputs,global_place,$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(PLACE_CONFIG) flow/supplies.tcl flow/scan_stitch.tcl,$(STAMPS)/floorplan.done,))
$(eval $(call inputs,place,$(RESULTS)/3_3_place_gp.odb $(PLACE_CONFIG) $(PLACE_SCRIPTS),$(STAMPS)/global_place.done,))

synth: $(STAMPS)/synth.done
$(STAMPS)/synth.done: $(STAMPS)/synth.inputs
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@touch $@

floorplan: $(STAMPS)/floorplan.done
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.inputs
	$(ORFS) do-floorplan
	@touch $@

global_place: $(STAMPS)/global_place.done
$(STAMPS)/global_place.done: $(STAMPS)/global_place.inputs
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@touch $@

place: $(STAMPS)/place.done
$(STAMPS)/place.done: $(STAMPS)/place.inputs
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	@touch $@

# unconstrained endpoints, constraints that match nothing, illegal macros and open supplies
check_placed: $(STAMPS)/global_place.done
	$(SCRIPT_ENV) ODB=$(GLOBAL_PLACED) GLOBAL=1 MODE=func \
		$(ORFS) run RUN_SCRIPT=$(abspath scripts/check_placed.tcl) RUN_LOG_NAME_STEM=check_placed_func
	$(SCRIPT_ENV) ODB=$(GLOBAL_PLACED) GLOBAL=1 MODE=scan \
		$(ORFS) run RUN_SCRIPT=$(abspath scripts/check_placed.tcl) RUN_LOG_NAME_STEM=check_placed_scan

run_check_floorplan = $(SCRIPT_ENV) ODB=$(GLOBAL_PLACED) FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb CASE=$(1) \
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=$(2)

check_floorplan: $(STAMPS)/global_place.done
	$(call run_check_floorplan,$(CASE),check_floorplan$(if $(CASE),_$(basename $(notdir $(CASE)))))

# the faults case must fail, and on each of its five faults rather than on a crash
FAULTS := tests/cases/floorplan_faults.tcl
FAULT_LINES := 'way .* is R0, its column needs MY' 'pin noc_req_valid is on the north edge' 'signal routing ends on M8' \
	'die is 151.20 x 190.08 um, not 151.20 x 187.92' 'starting utilization [0-9.]*% is outside 53 +- 1%'
check_floorplan_faults: $(STAMPS)/global_place.done
	@rm -f $(LOGS)/check_floorplan_faults.log
	@if $(call run_check_floorplan,$(FAULTS),check_floorplan_faults) > /dev/null 2>&1; then \
		echo "FAIL check_floorplan passed $(FAULTS)"; exit 1; \
	fi
	@for line in $(FAULT_LINES); do \
		grep -q "^FAIL floorplan: $$line" $(LOGS)/check_floorplan_faults.log || { echo "FAIL check_floorplan missed '$$line' in $(FAULTS)"; exit 1; }; \
	done
	@echo "PASS check_floorplan fails on each fault of $(FAULTS)"

early: $(STAMPS)/global_place.done
	signoff run signoff/fam.toml -j $(NUM_CORES) --early $(GLOBAL_PLACED) --out build/signoff/early

# a shift through every chain, and a run with chain 5 cut that must fail on it
SHIFT := $(abspath $(BUILD))/scan_shift
scan_shift: $(STAMPS)/global_place.done
	tests/scan_shift/run.sh $(GLOBAL_PLACED) $(RESULTS)/scan_chains.tsv $(SHIFT)
	@if CUT=5 tests/scan_shift/run.sh $(GLOBAL_PLACED) $(RESULTS)/scan_chains.tsv $(SHIFT) > /dev/null 2>&1; then \
		echo "FAIL scan_shift passed with chain 5 cut"; exit 1; \
	fi
	@grep -q '^FAIL chain 5:' $(SHIFT)/cut5/shift.log || { echo "FAIL scan_shift missed the cut in chain 5"; exit 1; }
	@echo "PASS scan_shift fails on the cut in chain 5"

# a shift through every chain of the final netlist
scan_shift_final: $(STAMPS)/final.done
	tests/scan_shift/run.sh $(RESULTS)/6_final.v $(RESULTS)/scan_chains.tsv $(SHIFT)/final

ci: check_placed early check_floorplan check_floorplan_faults scan_shift reset_x reset_x_faults

.PHONY: reset_x reset_x_faults clock_built clock_grt clock_measure_faults
reset_x:
	tests/reset_x/run.sh

# the same simulation with the resets withheld must fail
reset_x_faults:
	@if tests/reset_x/run.sh -DSKIP_RESET > /dev/null 2>&1; then \
		echo "FAIL reset_x passed with the resets withheld"; exit 1; \
	fi
	@grep -q "^RESET_X FAIL" build/xsim/run.log || { echo "FAIL reset_x stopped before its check"; exit 1; }
	@echo "PASS reset_x fails with the resets withheld"

# the source checks run beside the flow, on four more threads
test:
	@mkdir -p build/signoff
	@{ signoff run signoff/fam.toml -j 4 --only lock,design,bench,mutants,coverage --out build/signoff/ci \
		> build/signoff/ci.log 2>&1; echo $$? > build/signoff/ci.status; } & \
	$(MAKE) --no-print-directory ci; flow=$$?; wait; \
	cat build/signoff/ci.log; \
	test $$flow -eq 0 && test "$$(cat build/signoff/ci.status)" = 0

reports: $(STAMPS)/place.done
	@mkdir -p $(REPORTS)
	$(SCRIPT_ENV) ODB=$(PLACED) \
		$(ORFS) run RUN_SCRIPT=$(abspath scripts/clock_pairs.tcl) RUN_LOG_NAME_STEM=clock_pairs

# placed cells coloured by unit, macros and pins, 800 pixels wide
picture: $(STAMPS)/place.done
	@mkdir -p $(REPORTS)
	ODB=$(PLACED) BOXES=$(REPORTS)/place_boxes.txt \
		$(ORFS) run RUN_SCRIPT=$(abspath scripts/picture.tcl) RUN_LOG_NAME_STEM=picture
	klayout -zz -rd boxes=$(REPORTS)/place_boxes.txt -rd png=$(REPORTS)/place.png -rd width=800 -r scripts/picture.py

CTS_SCRIPTS := flow/cts.tcl flow/cts_repair.tcl flow/hold.tcl
ROUTE_SCRIPTS := flow/grt.tcl flow/route.tcl flow/hold.tcl
ROUTED := $(RESULTS)/5_2_route.odb
FINAL := $(RESULTS)/6_final.odb
VIEWS := $(abspath $(BUILD))/views

$(eval $(call inputs,cts,$(PLACED) $(RESULTS)/3_place.sdc constraints/fam_func.sdc $(CTS_CONFIG) $(CTS_SCRIPTS),$(STAMPS)/place.done,))
$(eval $(call inputs,route,$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(ROUTE_CONFIG) $(ROUTE_SCRIPTS) flow/layer_rc.tcl flow/route_map.py scripts/clock_trunks.tcl scripts/clock_measure.tcl,$(STAMPS)/cts.done,))
$(eval $(call inputs,eco,$(ROUTED) constraints/fam_func.sdc constraints/fam_scan.sdc $(ROUTE_CONFIG) $(ROUTE_SCRIPTS) flow/layer_rc.tcl flow/route_extract.tcl flow/eco.tcl flow/sync_clock.tcl flow/eco_route.tcl flow/spef_without.py,$(STAMPS)/route.done,))
$(eval $(call inputs,final,$(RESULTS)/5_3_eco.odb $(RESULTS)/5_3_eco.sdc $(ROUTE_CONFIG) flow/final_fill.tcl flow/final_picture.py,$(STAMPS)/eco.done,))
$(eval $(call inputs,views,$(FINAL) $(RESULTS)/6_final.v $(RESULTS)/6_final.gds $(SDC) flow/views.tcl flow/views_sdc.tcl,$(STAMPS)/final.done,))

# hold repair on a stage's database, one corner and one mode a session, slow func last
run_hold = $(SCRIPT_ENV) ODB=$(RESULTS)/$(1) ANALYSIS_CORNER=$(2) MODE=$(3) \
	$(ORFS) run RUN_SCRIPT=$(abspath flow/hold.tcl) RUN_LOG_NAME_STEM=$(4)_hold_$(3)_$(2)
hold_sessions = $(call run_hold,$(1),fast,func,$(2)) && $(call run_hold,$(1),fast,scan,$(2)) && \
	$(call run_hold,$(1),slow,scan,$(2)) && $(call run_hold,$(1),slow,func,$(2))

cts: $(STAMPS)/cts.done
$(STAMPS)/cts.done: $(STAMPS)/cts.inputs
	$(ORFS) do-4_1_cts
	$(call hold_sessions,4_1_cts.odb,4_2)
	$(ORFS) do-4_cts
	@touch $@

# clock figures after the tree, placement parasitics, each mode and corner in a session of its own
run_built = $(SCRIPT_ENV) ODB=$(RESULTS)/4_cts.odb MODE=$(1) ANALYSIS_CORNER=$(2) \
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/clock_measure.tcl) RUN_LOG_NAME_STEM=clock_built_$(1)_$(2)
clock_built: $(STAMPS)/cts.done
	@status=0; $(call run_built,func,slow) || status=1; $(call run_built,func,fast) || status=1; \
	$(call run_built,scan,slow) || status=1; $(call run_built,scan,fast) || status=1; exit $$status

# the same figures with global-route parasitics
run_grt_measure = $(SCRIPT_ENV) ODB=$(RESULTS)/5_1_grt.odb MODE=$(1) ANALYSIS_CORNER=$(2) \
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/clock_measure.tcl) RUN_LOG_NAME_STEM=clock_grt_$(1)_$(2)
clock_grt: $(STAMPS)/grt.done
	@status=0; $(call run_grt_measure,func,slow) || status=1; $(call run_grt_measure,func,fast) || status=1; \
	$(call run_grt_measure,scan,slow) || status=1; $(call run_grt_measure,scan,fast) || status=1; exit $$status

# the crossing case must fail, and on the skew of clk_core rather than on a crash
CLOCK_CASE := tests/cases/clock_measure_crossing.tcl
clock_measure_faults: $(STAMPS)/cts.done
	@if $(SCRIPT_ENV) ODB=$(RESULTS)/4_cts.odb MODE=func ANALYSIS_CORNER=slow CASE=$(abspath $(CLOCK_CASE)) \
		$(ORFS) run RUN_SCRIPT=$(abspath scripts/clock_measure.tcl) RUN_LOG_NAME_STEM=clock_measure_case > /dev/null 2>&1; then \
		echo "FAIL clock_measure passed $(CLOCK_CASE)"; exit 1; fi
	@grep -q "^FAIL func slow: clk_core skew" $(LOGS)/clock_measure_case.log || { echo "FAIL clock_measure missed the skew of clk_core in $(CLOCK_CASE)"; exit 1; }
	@echo "PASS clock_measure fails on $(CLOCK_CASE)"

# global and detailed routing, and a map of the global-routing demand 800 pixels wide
# The stage fails where a clock trunk's global route is a detour (scripts/clock_trunks.tcl), or
# where a clock figure misses its limit with global-route parasitics, since a detour of a clock net
# moves its tree and the detailed route keeps it. A detour of a branch of a tree is seen only in
# the clock figures.
run_trunks = $(SCRIPT_ENV) ODB=$(RESULTS)/5_1_grt.odb CASE=$(1) \
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/clock_trunks.tcl) RUN_LOG_NAME_STEM=$(2)
grt: $(STAMPS)/grt.done
$(STAMPS)/grt.done: $(STAMPS)/route.inputs
	$(ORFS) do-5_1_grt
	$(call hold_sessions,5_1_grt.odb,5_1)
	@mkdir -p $(REPORTS)
	klayout -zz -rd guide=$(RESULTS)/route.guide -rd png=$(REPORTS)/congestion.png -rd width=800 -r flow/route_map.py
	@status=0; $(call run_trunks,,clock_trunks) || status=1; \
	$(call run_grt_measure,func,slow) || status=1; $(call run_grt_measure,func,fast) || status=1; \
	$(call run_grt_measure,scan,slow) || status=1; $(call run_grt_measure,scan,fast) || status=1; exit $$status
	@touch $@

# the detour case must fail, on the trunk of clk_link
TRUNK_CASE := tests/cases/clock_trunks_detour.tcl
clock_trunks_faults: $(STAMPS)/grt.done
	@if $(call run_trunks,$(abspath $(TRUNK_CASE)),clock_trunks_case) > /dev/null 2>&1; then \
		echo "FAIL clock_trunks passed $(TRUNK_CASE)"; exit 1; fi
	@grep -q "^FAIL clock trunks: link_clock " $(LOGS)/clock_trunks_case.log || { echo "FAIL clock_trunks missed the trunk of clk_link in $(TRUNK_CASE)"; exit 1; }
	@echo "PASS clock_trunks fails on $(TRUNK_CASE)"

route: $(STAMPS)/route.done
$(STAMPS)/route.done: $(STAMPS)/grt.done
	$(ORFS) do-5_2_route
	@touch $@

# The routed layout is extracted in a session of its own, then repaired where it misses, at the
# slow corner and then at the fast one in mode func and at the fast one in mode scan, each in a
# session of its own and none routing in detail; the nets that they changed are routed once for both, and the route fails unless it ends
# without a violation. Threshold swaps are chosen in a session of their own before the slow one,
# which applies them before it sets up the global router, so that the swapped cells keep their
# wires (flow/eco.tcl). A second and a third round extract that result and repair what it still
# misses, since rerouted nets can come out longer than their estimate; a round with nothing to
# repair passes the layout on unchanged. A route that stops at a pin without an access point
# (DRT-1231) lists that pin's net and is run again in a new session, up to four sessions a round
# (flow/eco_route.tcl). A round that ended keeps its result while the stage's inputs stay the
# same, so that a stopped stage resumes at the round that did not end.
run_extract = ODB=$(RESULTS)/$(1) SPEF=$(RESULTS)/$(2) \
	$(ORFS) run RUN_SCRIPT=$(abspath flow/route_extract.tcl) RUN_LOG_NAME_STEM=$(3)
run_eco = $(SCRIPT_ENV) ECO_IN=$(RESULTS)/$(1) ECO_OUT=$(RESULTS)/$(2) SPEF=$(RESULTS)/$(3) ANALYSIS_CORNER=$(4) \
	TOUCHED_IN=$(5) TOUCHED_OUT=$(RESULTS)/$(6) SWAPS_IN=$(8) MODE=$(9) \
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=$(7)
# threshold swaps chosen on $(1) with its parasitics $(2), listed in $(3)
run_swap = $(SCRIPT_ENV) ECO_STEP=swap ECO_IN=$(RESULTS)/$(1) SPEF=$(RESULTS)/$(2) ANALYSIS_CORNER=slow MODE=func \
	TOUCHED_IN= SWAPS_OUT=$(RESULTS)/$(3) \
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=$(4)
# round $(2) from $(1).odb to $(3).odb, kept where its stamp holds the stage's present inputs
eco_round = if cmp -s $(STAMPS)/eco.inputs $(STAMPS)/eco_$(2).done && test -f $(RESULTS)/$(3).odb; then \
		echo "eco round $(2): kept, inputs unchanged"; else \
	for r in $$(seq $(2) 3); do rm -f $(STAMPS)/eco_$$r.done; done && \
	$(call run_extract,$(1).odb,$(1).spef,5_3_extract_$(2)) && \
	$(call run_swap,$(1).odb,$(1).spef,5_3_eco_$(2).swaps,5_3_eco_$(2)_swap) && \
	$(call run_eco,$(1).odb,5_3_eco_$(2)_slow.odb,$(1).spef,slow,,5_3_eco_$(2)_slow.nets,5_3_eco_$(2)_slow,$(RESULTS)/5_3_eco_$(2).swaps,func) && \
	python3 flow/spef_without.py $(RESULTS)/$(1).spef $(RESULTS)/5_3_eco_$(2)_slow.nets $(RESULTS)/5_3_eco_$(2)_slow.spef && \
	$(call run_eco,5_3_eco_$(2)_slow.odb,5_3_eco_$(2)_fast.odb,5_3_eco_$(2)_slow.spef,fast,$(RESULTS)/5_3_eco_$(2)_slow.nets,5_3_eco_$(2)_fast.nets,5_3_eco_$(2)_fast,,func) && \
	python3 flow/spef_without.py $(RESULTS)/$(1).spef $(RESULTS)/5_3_eco_$(2)_fast.nets $(RESULTS)/5_3_eco_$(2)_fast.spef && \
	$(call run_eco,5_3_eco_$(2)_fast.odb,5_3_eco_$(2)_repaired.odb,5_3_eco_$(2)_fast.spef,fast,$(RESULTS)/5_3_eco_$(2)_fast.nets,5_3_eco_$(2).nets,5_3_eco_$(2)_scan,,scan) && \
	rm -f $(RESULTS)/5_3_eco_route_$(2).access && touch $(RESULTS)/5_3_eco_route_$(2).access && \
	for attempt in 1 2 3 4; do \
		listed=$$(wc -l < $(RESULTS)/5_3_eco_route_$(2).access); \
		ECO_IN=$(RESULTS)/5_3_eco_$(2)_repaired.odb ECO_OUT=$(RESULTS)/$(3).odb TOUCHED_IN=$(RESULTS)/5_3_eco_$(2).nets \
			ACCESS_NETS=$(RESULTS)/5_3_eco_route_$(2).access $(ORFS) run RUN_SCRIPT=$(abspath flow/eco_route.tcl) \
			RUN_LOG_NAME_STEM=5_3_eco_route_$(2)$$(test $$attempt = 1 || echo _$$attempt) && break; \
		test $$attempt -lt 4 && test $$(wc -l < $(RESULTS)/5_3_eco_route_$(2).access) -gt $$listed || exit 1; \
	done && cp $(STAMPS)/eco.inputs $(STAMPS)/eco_$(2).done; fi
eco: $(STAMPS)/eco.done
$(STAMPS)/eco.done: $(STAMPS)/eco.inputs
	$(call eco_round,5_2_route,1,5_3_eco_1)
	$(call eco_round,5_3_eco_1,2,5_3_eco_2)
	$(call eco_round,5_3_eco_2,3,5_3_eco)
	@touch $@

# wire capacitance of the routed layout against the global-route estimate, fitted by layer
.PHONY: rc_fit
rc_fit: $(STAMPS)/eco.done
	@mkdir -p $(REPORTS)
	$(SCRIPT_ENV) ODB=$(RESULTS)/5_1_grt.odb SPEF=$(RESULTS)/5_2_route.spef CSV=$(REPORTS)/net_rc.csv \
		$(ORFS) run RUN_SCRIPT=$(abspath scripts/rc_dump.tcl) RUN_LOG_NAME_STEM=rc_dump
	python3 scripts/rc_fit.py $(REPORTS)/net_rc.csv

# fill, final report and GDS, and the routed layout 800 pixels wide
final: $(STAMPS)/final.done
$(STAMPS)/final.done: $(STAMPS)/final.inputs
	$(ORFS) run RUN_SCRIPT=$(abspath flow/final_fill.tcl) RUN_LOG_NAME_STEM=5_4_fill
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	@mkdir -p $(REPORTS)
	klayout -zz -rd gds=$(RESULTS)/6_final.gds -rd png=$(REPORTS)/route.png -rd width=800 -r flow/final_picture.py
	@touch $@

# timing views one corner a session, constraints one mode a session
run_views = $(SCRIPT_ENV) VIEWS=$(VIEWS) $(1) $(ORFS) run RUN_SCRIPT=$(abspath flow/$(2)) RUN_LOG_NAME_STEM=$(3)

views: $(STAMPS)/views.done
$(STAMPS)/views.done: $(STAMPS)/views.inputs
	@mkdir -p $(VIEWS)
	$(call run_views,ANALYSIS_CORNER=slow,views.tcl,views_slow)
	$(call run_views,ANALYSIS_CORNER=fast,views.tcl,views_fast)
	$(call run_views,MODE=func,views_sdc.tcl,views_func)
	$(call run_views,MODE=scan,views_sdc.tcl,views_scan)
	cp $(RESULTS)/6_final.gds $(VIEWS)/fam.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/fam.v
	cp $(RESULTS)/scan_chains.tsv $(VIEWS)/fam_scan_chains.tsv
	@touch $@

# the Liberty of each corner in a small top against flat timing of the final netlist with the
# same budgets, and the pins of the LEF abstract, each corner in a session of its own
.PHONY: model_check model_check_faults
MODEL := $(abspath $(BUILD))/model_check
run_model = $(SCRIPT_ENV) VIEWS=$(VIEWS) CHECK_DIR=$(MODEL) NETLIST=$(RESULTS)/6_final.v ANALYSIS_CORNER=$(1) $(2) \
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/$(3)) RUN_LOG_NAME_STEM=$(4)
model_corner = $(call run_model,$(1),SPEF=$(VIEWS)/fam_$(1).spef,model_flat.tcl,model_flat_$(1)) && \
	$(call run_model,$(1),LIBERTY=$(VIEWS)/fam_$(1).lib,model_check.tcl,model_check_$(1))
model_check: $(STAMPS)/views.done
	@mkdir -p $(MODEL)
	@status=0; $(call model_corner,slow) || status=1; $(call model_corner,fast) || status=1; exit $$status

# the faults case must fail, and on each arc and pin that it breaks rather than on a crash
MODEL_CASE := tests/cases/model_check_faults.tcl
model_check_faults: $(STAMPS)/views.done
	@mkdir -p $(MODEL)
	@rm -f $(LOGS)/model_check_faults.log
	@$(call run_model,slow,SPEF=$(VIEWS)/fam_slow.spef,model_flat.tcl,model_flat_slow) > /dev/null
	@if $(call run_model,slow,LIBERTY=$(VIEWS)/fam_slow.lib CASE=$(abspath $(MODEL_CASE)),model_check.tcl,model_check_faults) \
		> /dev/null 2>&1; then echo "FAIL model_check passed $(MODEL_CASE)"; exit 1; fi
	@grep -q '^FAIL slow: lnk5_crd\[2\] has no setup arc' $(LOGS)/model_check_faults.log || \
		{ echo "FAIL model_check missed the setup arc of lnk5_crd[2] in $(MODEL_CASE)"; exit 1; }
	@grep -q '^FAIL slow: noc_req_valid setup slack is .* better$$' $(LOGS)/model_check_faults.log || \
		{ echo "FAIL model_check missed the easier setup of noc_req_valid in $(MODEL_CASE)"; exit 1; }
	@grep -q '^FAIL slow: pin cfg_req is on the east edge, not north' $(LOGS)/model_check_faults.log || \
		{ echo "FAIL model_check missed cfg_req on the east edge in $(MODEL_CASE)"; exit 1; }
	@echo "PASS model_check fails on $(MODEL_CASE)"

# data paths out of the divider flops on the final layout, each mode and corner in a session of its own
run_divider = $(SCRIPT_ENV) ODB=$(FINAL) MODE=$(1) ANALYSIS_CORNER=$(2) SPEF=$(VIEWS)/fam_$(2).spef $(3) \
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/divider_paths.tcl) RUN_LOG_NAME_STEM=$(4)
divider_paths: $(STAMPS)/views.done
	@status=0; \
	$(call run_divider,func,slow,,divider_paths_func_slow) || status=1; \
	$(call run_divider,func,fast,,divider_paths_func_fast) || status=1; \
	$(call run_divider,scan,slow,,divider_paths_scan_slow) || status=1; \
	$(call run_divider,scan,fast,,divider_paths_scan_fast) || status=1; \
	exit $$status

# each case must fail, and on the register it moved rather than on a crash
DIVIDER_DATA := tests/cases/divider_paths_data.tcl
DIVIDER_TREE := tests/cases/divider_paths_tree.tcl
divider_paths_faults: $(STAMPS)/views.done
	@rm -f $(LOGS)/divider_paths_data.log $(LOGS)/divider_paths_tree.log
	@if $(call run_divider,func,slow,CASE=$(abspath $(DIVIDER_DATA)),divider_paths_data) > /dev/null 2>&1; then \
		echo "FAIL divider_paths passed $(DIVIDER_DATA)"; exit 1; fi
	@grep -q "^FAIL func slow: u_clocks/u_link_divider 1 data endpoints: u_ingress/ready_seen" $(LOGS)/divider_paths_data.log || \
		{ echo "FAIL divider_paths missed u_ingress/ready_seen in $(DIVIDER_DATA)"; exit 1; }
	@if $(call run_divider,func,slow,CASE=$(abspath $(DIVIDER_TREE)),divider_paths_tree) > /dev/null 2>&1; then \
		echo "FAIL divider_paths passed $(DIVIDER_TREE)"; exit 1; fi
	@grep -q "^FAIL func slow: u_clocks/u_cfg_divider 1 data endpoints: u_credit/overflow" $(LOGS)/divider_paths_tree.log || \
		{ echo "FAIL divider_paths missed u_credit/overflow in $(DIVIDER_TREE)"; exit 1; }
	@echo "PASS divider_paths fails on $(DIVIDER_DATA) and $(DIVIDER_TREE)"

# Every check runs, and the target fails at the end if any of them failed. SIGNOFF_ARGS=--record
# writes the run's figures to runs/signoff.csv, which later runs are compared with.
run_measure = $(SCRIPT_ENV) ODB=$(FINAL) MODE=$(1) ANALYSIS_CORNER=$(2) SPEF=$(VIEWS)/fam_$(2).spef \
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/clock_measure.tcl) RUN_LOG_NAME_STEM=clock_measure_$(1)_$(2)
run_pairs = $(SCRIPT_ENV) ODB=$(FINAL) MODE=$(1) ANALYSIS_CORNER=$(2) SPEF=$(VIEWS)/fam_$(2).spef \
	$(ORFS) run RUN_SCRIPT=$(abspath flow/final_timing.tcl) RUN_LOG_NAME_STEM=final_pairs_$(1)_$(2)

signoff: $(STAMPS)/views.done
	@mkdir -p $(REPORTS)
	@status=0; \
	signoff run signoff/fam.toml -j $(NUM_CORES) --out build/signoff/fam $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory reset_x || status=1; \
	$(MAKE) --no-print-directory scan_shift_final || status=1; \
	$(MAKE) --no-print-directory clock_built || status=1; \
	$(MAKE) --no-print-directory clock_grt || status=1; \
	$(MAKE) --no-print-directory clock_trunks_faults || status=1; \
	$(call run_measure,func,slow) || status=1; \
	$(call run_measure,func,fast) || status=1; \
	$(call run_measure,scan,slow) || status=1; \
	$(call run_measure,scan,fast) || status=1; \
	$(call run_pairs,func,slow) || status=1; \
	$(call run_pairs,func,fast) || status=1; \
	$(call run_pairs,scan,slow) || status=1; \
	$(call run_pairs,scan,fast) || status=1; \
	$(MAKE) --no-print-directory divider_paths || status=1; \
	$(MAKE) --no-print-directory divider_paths_faults || status=1; \
	$(MAKE) --no-print-directory model_check || status=1; \
	$(MAKE) --no-print-directory model_check_faults || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/orfs $(BUILD)/stamps $(BUILD)/reports $(BUILD)/views
