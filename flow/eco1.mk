# ECO 1: CONTRIBUTING LANES
# A functional change on the signed-off database. The frozen RTL, bench and flow files stay as
# they are; eco/ holds the change as patches, which are applied to a copy of the sources under
# build/, and the layout change is a script on the timing ECO's database.
ECO1_SOURCE := build/eco1/source
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_COPIED := rtl tb model scripts/make_cases.py design.json

.PHONY: eco1_source eco1_bench

# The copy's design.json names the copy's files, and its cases are written by the patched
# generator. A patch that does not apply stops the target.
eco1_source:
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)/scripts $(ECO1_SOURCE)/tests/cases
	cp -r rtl tb model design.json $(ECO1_SOURCE)
	cp scripts/make_cases.py $(ECO1_SOURCE)/scripts
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO1_SOURCE) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	! find $(ECO1_SOURCE) -name '*.rej' | grep .
	python3 $(ECO1_SOURCE)/scripts/make_cases.py --out $(ECO1_SOURCE)/tests/cases
	python3 -c 'import json, sys; root = sys.argv[1]; design = json.load(open(root + "/design.json")); \
	  design["files"] = [root + "/" + name for name in design["files"]]; \
	  design["bench"]["files"] = [root + "/" + name for name in design["bench"]["files"]]; \
	  design["bench"]["data"] = [root + "/" + name for name in design["bench"]["data"]]; \
	  design["model"] = root + "/" + design["model"]; \
	  json.dump(design, open(root + "/design.json", "w"), indent=2)' $(ECO1_SOURCE)
	@echo "$(words $(ECO1_PATCHES)) patches applied in $(ECO1_SOURCE)"

# The patched RTL is synthesized by the flow's own synthesis, as the variant eco1. Its netlist
# names the new registers and is the netlist that sign-off proves the ECO's layout against.
ECO1_ORFS := $(ORFS) FLOW_VARIANT=eco1
ECO1_RESULTS := $(WORK_HOME)/results/asap7/tile_compositor/eco1
ECO1_LOG := $(WORK_HOME)/logs/asap7/tile_compositor/eco1/6_0_eco1.log
ECO1_START := $(ECO_RESULTS)/6_final.odb
ECO1_SPEF := $(ECO_RESULTS)/6_final.spef

# The new nets are timed on the placement estimate, and a trial's worst new hold path lost 3.7 ps
# from that estimate to its extracted wires, so the ECO's hold margin is twice the timing ECO's.
ECO1_SETUP_MARGIN := 5
ECO1_HOLD_MARGIN := 10

.PHONY: eco1_synth eco1 eco1_finish eco1_signoff

eco1_synth: eco1_source
	$(ECO1_ORFS) VERILOG_FILES='$(addprefix $(ECO1_SOURCE)/,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))' synth

eco1: eco1_synth
	ECO1_START=$(ECO1_START) ECO1_SPEF=$(ECO1_SPEF) ECO1_SYNTH=$(ECO1_RESULTS)/1_2_yosys.v ECO1_BASE_SYNTH=$(RESULTS)/1_2_yosys.v \
	  $(ECO1_ORFS) SETUP_SLACK_MARGIN=$(ECO1_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(ECO1_HOLD_MARGIN) \
	  run RUN_SCRIPT=flow/eco1.tcl RUN_LOG_NAME_STEM=6_0_eco1 > /dev/null \
	  || { tail -40 $(ECO1_LOG); exit 1; }
	grep -E 'FLW-01(5|6)' $(ECO1_LOG)
	$(MAKE) --no-print-directory eco1_finish

eco1_finish:
	cp $(ECO1_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_final.sdc
	$(ECO1_ORFS) do-6_report
	$(ECO1_ORFS) do-gds

eco1_signoff:
	signoff run signoff/tile_compositor_eco1.toml --out build/signoff/tile_compositor_eco1

# RECORD
# The routed ECO database with the added cells highlighted, and the changed wires that lie closer
# to a clock wire than the clock's non-default spacing.
ECO1_REPORTS := $(WORK_HOME)/reports/asap7/tile_compositor/eco1

.PHONY: eco1_picture eco1_spacing

eco1_picture:
	IMAGE_ODB=$(ECO1_RESULTS)/6_final.odb IMAGE_CELLS=$(ECO1_REPORTS)/eco1_cells.txt IMAGE_OUT=$(IMAGE_OUT) \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash scripts/eco_cells_image.tcl

eco1_spacing:
	NDR_START=$(ECO1_START) NDR_ODB=$(ECO1_RESULTS)/6_final.odb NDR_REPORT=$(ECO1_REPORTS)/eco1_spacing.txt \
	  openroad -exit -no_init -no_splash scripts/ndr_spacing.tcl > $(ECO1_REPORTS)/eco1_spacing.log 2>&1 \
	  || { tail -20 $(ECO1_REPORTS)/eco1_spacing.log; exit 1; }
	tail -2 $(ECO1_REPORTS)/eco1_spacing.log
