FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
WORK_HOME := build/tile_compositor
RESULTS := $(WORK_HOME)/results/asap7/tile_compositor/base
REPORTS := $(WORK_HOME)/reports/asap7/tile_compositor/base
CONFIG := signoff/tile_compositor.toml

# The platform resets DONT_USE_CELLS, so it is given here. The x4 flops with Q have no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

export TMPDIR := /tmp

.PHONY: all synth cells floorplan place global_place placed_checks cts route finish check early function signoff clean

all: global_place

# STAGES
synth:
	$(ORFS) synth

cells: synth
	cat $(REPORTS)/synth_units.txt

floorplan:
	$(ORFS) floorplan

# The flow stops after global placement for now. The placed design is then held to every
# constraint file: no query may match nothing, no endpoint may go unconstrained, macros must be
# legal and every supply pin connected.
global_place:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory -j3 placed_checks

# OpenSTA passes no clock through a clock gate whose test enable is held at 1, so the shift
# mode's endpoints are left to sign-off.
CHECKED_SDC := flow/tile_compositor.sdc constraints/func.sdc constraints/shift.sdc

placed_checks: $(addprefix placed_check-,$(basename $(notdir $(CHECKED_SDC))))

placed_check-%:
	CHECK_ODB=$(RESULTS)/3_3_place_gp.odb CHECK_SDC=$(filter %/$*.sdc,$(CHECKED_SDC)) \
	  CHECK_ENDPOINTS=$(if $(filter shift,$*),0,1) \
	  $(ORFS) run RUN_SCRIPT=flow/checks.tcl RUN_LOG_NAME_STEM=checks_$* > $(WORK_HOME)/checks_$*.log 2>&1 \
	  || { tail -40 $(WORK_HOME)/checks_$*.log; exit 1; }
	grep -E '^(PASS|FAIL)|^(tns|wns|worst)' $(WORK_HOME)/checks_$*.log

place:
	$(ORFS) place

# Timing repair on the detailed placement, restarted from 3_place.odb. Placed timing is read
# after it.
placed: $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=flow/placed_repair.tcl RUN_LOG_NAME_STEM=3_placed_repair > $(WORK_HOME)/placed_repair.log 2>&1 \
	  || { tail -40 $(WORK_HOME)/placed_repair.log; exit 1; }
	cat $(REPORTS)/3_placed_before.txt $(REPORTS)/3_placed_after.txt

cts:
	$(ORFS) cts

route:
	$(ORFS) route

finish:
	$(ORFS) finish

# CHECKS
CHECK_ODB ?= $(RESULTS)/3_3_place_gp.odb

check:
	CHECK_ODB=$(CHECK_ODB) $(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

function:
	signoff run $(CONFIG) --only lock,design,bench --out build/ci/function

early:
	signoff run $(CONFIG) --early $(RESULTS)/3_3_place_gp.odb --out build/ci/early

signoff: finish
	signoff run $(CONFIG)

# Any target of the flow itself, such as orfs-do-2_1_floorplan or orfs-gui_floorplan.
orfs-%:
	$(ORFS) $*

clean:
	rm -rf $(WORK_HOME)

# MODELS
# Murphi models of the slot protocol and the accumulate pipeline, outside CI.
include model/model.mk
