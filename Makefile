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

.PHONY: all synth cells floorplan place global_place placed_checks placed cts route finish check early function power_sources picture views signoff own_checks rc_correlation clean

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

CHECKED_SDC := flow/tile_compositor.sdc constraints/func.sdc constraints/shift.sdc

placed_checks: $(addprefix placed_check-,$(basename $(notdir $(CHECKED_SDC))))

placed_check-%:
	CHECK_ODB=$(RESULTS)/3_3_place_gp.odb CHECK_SDC=$(filter %/$*.sdc,$(CHECKED_SDC)) \
	  $(ORFS) run RUN_SCRIPT=flow/checks.tcl RUN_LOG_NAME_STEM=checks_$* > $(WORK_HOME)/checks_$*.log 2>&1 \
	  || { tail -40 $(WORK_HOME)/checks_$*.log; exit 1; }
	grep -E '^(PASS|FAIL)|^(tns|wns|worst)' $(WORK_HOME)/checks_$*.log

place:
	$(ORFS) place

# Placement ends with a timing repair of the detailed placement (flow/placed_repair.tcl), whose
# reports are read here.
placed: $(RESULTS)/3_place.odb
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

# A picture of a stage's database for its run record, for instance
# make picture IMAGE_ODB=build/.../4_cts.odb IMAGE_OUT=runs/clock_tree.png
picture:
	IMAGE_ODB=$(IMAGE_ODB) IMAGE_OUT=$(IMAGE_OUT) QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_image.tcl

# The supply feed points follow the grid, so they are written again whenever the floorplan changes.
power_sources: $(RESULTS)/2_floorplan.odb
	SOURCES_ODB=$< SOURCES_OUT=signoff/tile_compositor.sources.toml openroad -exit -no_init scripts/power_sources.tcl

# WIRE MODEL CORRELATION
# Per-layer wire resistance and capacitance fitted to the extraction of a routed database, and the
# setup slack of the worst endpoints at SS on the global route's estimate, before and after the
# fit, against the extracted wires.
RC_ODB ?= $(RESULTS)/6_final.odb
RC_OUT := build/rc_correlation

rc_correlation:
	mkdir -p $(RC_OUT)
	RC_ODB=$(abspath $(RC_ODB)) RC_OUT=$(abspath $(RC_OUT)) RC_SETUP_TCL=flow/setup.tcl \
	  timeout 2h $(ORFS) run RUN_SCRIPT=scripts/rc_correlation.tcl RUN_LOG_NAME_STEM=rc_correlation \
	  > $(RC_OUT)/rc_correlation.log 2>&1 || { tail -40 $(RC_OUT)/rc_correlation.log; exit 1; }
	sed -n '/^Per-layer fit/,$$p' $(RC_OUT)/rc_correlation.log

# HAND-OFF VIEWS
# An abstract LEF, and an early and a late Liberty timing model of the signed-off database at SS
# and at FF. Each corner is written in a session of its own, since with both loaded the fast model
# gets slow delays.
VIEWS_DIR := $(WORK_HOME)/views

views: view-slow view-fast

view-%:
	VIEWS_DIR=$(abspath $(VIEWS_DIR)) $(ORFS) FLOW_VARIANT=$(SIGNED_VARIANT) run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=views_$* CORNERS=$* \
	  > $(WORK_HOME)/views_$*.log 2>&1 || { tail -20 $(WORK_HOME)/views_$*.log; exit 1; }
	ls -l $(VIEWS_DIR)

# ECO
# The routed database of the flow is repaired once more with its extracted parasitics, as the
# flow variant eco, whose final database is the one signed off.
ROUTED_ODB := $(RESULTS)/6_final.odb
ROUTED_SPEF := $(RESULTS)/6_final.spef
include flow/eco.mk
include flow/handoff.mk

# SIGN-OFF
# The signed-off database is the timing ECO's, the flow variant eco. Its sign-off runs first, then
# the project's own checks of the targets that the command does not measure. Every check runs,
# and the target fails if any of them failed.
SIGNED_VARIANT ?= eco
SIGNED_RESULTS := $(WORK_HOME)/results/asap7/tile_compositor/$(SIGNED_VARIANT)
SIGNED_CONFIG := $(CONFIG)
SIGNED_DESIGN := design.json
SIGNOFF_OUT ?= build/signoff/tile_compositor
FINAL_ODB := $(SIGNED_RESULTS)/6_final.odb
FINAL_NETLIST := $(SIGNED_RESULTS)/6_final.v
FINAL_SPEF := $(SIGNED_RESULTS)/6_final.spef
OWN_CHECKS := floorplan_ir floorplan_scan lane_capture clock_trees power_ratio scan_shift reset_x_check
.PHONY: $(OWN_CHECKS)

signoff: finish power_sources
	$(MAKE) --no-print-directory eco
	git diff --quiet signoff/tile_compositor.sources.toml || echo "NOTE: the supply feed points differ from the committed ones"
	status=0; \
	signoff run $(SIGNED_CONFIG) --out $(SIGNOFF_OUT) || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# The per-lane capture report and the core_clk and cfg_clk tree report, at SS and at FF, each
# corner in a session of its own. Utilization and the SLVT share come with the tree report.
lane_capture: report-capture_report-slow report-capture_report-fast

clock_trees: report-clock_report-slow report-clock_report-fast

report-%:
	mkdir -p build/reports
	REPORT_ODB=$(FINAL_ODB) REPORT_SPEF=$(FINAL_SPEF) REPORT_CORNER=$(lastword $(subst -, ,$*)) REPORT_DIR=build/reports NUM_CORES=$(NUM_CORES) \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/$(firstword $(subst -, ,$*)).tcl \
	  > build/reports/$*.log 2>&1 || { tail -40 build/reports/$*.log; exit 1; }
	grep -E '^(PASS|FAIL)|spread|insertion|skew|utilization|SLVT' build/reports/$*.log

# Static drop on the floorplan's grid from the committed feed points, with each memory at its
# budget and the standard cells' power spread over the tap cells. That power, 35 mW, is the
# standard-cell share of the sign-off power of run first_route.
IR_CELL_MW := 35
IR_MACRO_MW := fakeregfile_128x64 2.0 fakeregfile_32x46 0.6
IR_ODB ?= $(RESULTS)/2_floorplan.odb
IR_SOURCES ?= signoff/tile_compositor.sources.toml

floorplan_ir:
	mkdir -p build/reports
	IR_ODB=$(IR_ODB) IR_SOURCES=$(IR_SOURCES) IR_LIMIT=2.5 IR_CELL_MW=$(IR_CELL_MW) IR_MACRO_MW='$(IR_MACRO_MW)' \
	  IR_OUT=build/reports/floorplan_ir PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/floorplan_ir.tcl > build/reports/floorplan_ir.log 2>&1 \
	  || { tail -20 build/reports/floorplan_ir.log; exit 1; }
	grep -E '^(PASS|FAIL)' build/reports/floorplan_ir.log
	! grep -q '^FAIL' build/reports/floorplan_ir.log

# The floorplan and scan targets, held on the signed-off database as CI holds them on the placed one.
floorplan_scan:
	mkdir -p build/reports
	$(MAKE) --no-print-directory check CHECK_ODB=$(FINAL_ODB) > build/reports/floorplan_scan.log 2>&1 \
	  || { tail -20 build/reports/floorplan_scan.log; exit 1; }
	grep -E '^(FAIL|check_floorplan: PASS)' build/reports/floorplan_scan.log

# Idle against full-load standard-cell power at the targets' corner (SS, 0.63 V, 100 C), each from
# its own bench run on the final netlist with its extracted parasitics. The kit has one set of
# extraction rules, so the flow's SPEF serves the slow corner too.
power_ratio:
	scripts/power_ratio $(FINAL_NETLIST) --spef $(FINAL_SPEF) --design $(SIGNED_DESIGN) --out build/power_ratio

# Gate-level simulations of the final netlist: a scan shift through every chain, and the four-state
# check that no control output is unknown after reset.
scan_shift:
	scripts/scan_shift_check.py $(FINAL_NETLIST) --out build/scan_shift_check

reset_x_check:
	scripts/reset_x_check.sh $(FINAL_NETLIST) build/reset_x_check

own_checks:
	status=0; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# Any target of the flow itself, such as orfs-do-2_1_floorplan or orfs-gui_floorplan.
orfs-%:
	$(ORFS) $*

clean:
	rm -rf $(WORK_HOME)

# MODELS
# Murphi models of the slot protocol and the accumulate pipeline, outside CI.
include model/model.mk
