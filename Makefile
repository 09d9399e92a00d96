FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/fam
NUM_CORES ?= 8
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

ORFS_WORK := $(abspath $(BUILD))/orfs
RESULTS := $(ORFS_WORK)/results/asap7/fam/base
REPORTS := $(abspath $(BUILD))/reports
STAMPS := $(BUILD)/stamps
FLOW_SCRIPTS := $(wildcard flow/*.tcl)
SDC := constraints/fam_func.sdc constraints/fam_scan.sdc

# the platform overwrites DONT_USE_CELLS, so the full list goes on the command line;
# DFFHQx4 has no scan twin and would be left out of the SDFH swap
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
	VERILOG_FILES="$(abspath $(RTL_FILES))" NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" \
	$(if $(FLOORPLAN_UTILIZATION),FLOORPLAN_UTILIZATION=$(FLOORPLAN_UTILIZATION))
SCRIPT_ENV := PROJECT_DIR=$(CURDIR) REPORTS=$(REPORTS)

.PHONY: all synth floorplan global_place place reports ci check_placed check_floorplan early cts route final signoff views clean FORCE
all: place reports

# a stage reruns when the content of its inputs changes: each .inputs file holds a hash
# and is rewritten only when that hash differs
define inputs
$(STAMPS)/$(1).inputs: $(3) FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); echo '$(4)'; } | sha256sum > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

$(eval $(call inputs,synth,design.json flow/config.mk constraints/fam_func.sdc $(RTL_FILES),,$(DONT_USE)))
$(eval $(call inputs,floorplan,$(RESULTS)/1_2_yosys.v $(SDC) flow/config.mk $(FLOW_SCRIPTS),$(STAMPS)/synth.done,$(FLOORPLAN_UTILIZATION)))
$(eval $(call inputs,global_place,$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc flow/config.mk,$(STAMPS)/floorplan.done,))
$(eval $(call inputs,place,$(RESULTS)/3_3_place_gp.odb flow/config.mk,$(STAMPS)/global_place.done,))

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
	$(SCRIPT_ENV) ODB=$(RESULTS)/3_3_place_gp.odb MODE=func \
		$(ORFS) run RUN_SCRIPT=$(abspath scripts/check_placed.tcl) RUN_LOG_NAME_STEM=check_placed_func
	$(SCRIPT_ENV) ODB=$(RESULTS)/3_3_place_gp.odb MODE=scan \
		$(ORFS) run RUN_SCRIPT=$(abspath scripts/check_placed.tcl) RUN_LOG_NAME_STEM=check_placed_scan

check_floorplan: $(STAMPS)/global_place.done
	$(SCRIPT_ENV) ODB=$(RESULTS)/3_3_place_gp.odb SYNTH_ODB=$(RESULTS)/1_synth.odb CASE=$(CASE) \
		$(ORFS) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan

early: $(STAMPS)/global_place.done
	signoff run signoff/fam.toml --early $(RESULTS)/3_3_place_gp.odb

ci: check_placed early check_floorplan

reports: $(STAMPS)/place.done
	@mkdir -p $(REPORTS)
	$(SCRIPT_ENV) ODB=$(RESULTS)/3_place.odb \
		$(ORFS) run RUN_SCRIPT=$(abspath scripts/clock_pairs.tcl) RUN_LOG_NAME_STEM=clock_pairs

cts route final signoff views:
	@echo "$@: not part of the flow yet, which ends at detailed placement" >&2
	@exit 1

clean:
	rm -rf $(BUILD)/orfs $(BUILD)/stamps $(BUILD)/reports
