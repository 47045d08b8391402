# HAND-OFF
# The chip-level views of the signed-off database in one folder, with a manifest, for instance
# make handoff HANDOFF_RUN=third_route
# The netlists, the constraints of each mode and the lane pin table are written from the final
# database here. The GDS, the sign-off parasitics and the reports are copied, so their targets
# must have run first, and none of them may be older than the database.
HANDOFF_DIR := $(WORK_HOME)/handoff
HANDOFF_WORK := $(WORK_HOME)/handoff_work
HANDOFF_STAGE := $(HANDOFF_WORK)/stage
HANDOFF_RUN ?=
HANDOFF_MODES := func shift
FINAL_GDS = $(SIGNED_RESULTS)/6_final.gds
SIGNOFF_CORNERS := SS TT FF
CAPTURE_REPORTS ?= $(foreach corner,slow fast,build/reports/capture_report-$(corner).log build/reports/capture_$(corner).txt)
POWER_RATIO_OUT ?= build/power_ratio
POWER_RATIO_REPORTS := breakdown.txt idle_power.log workload_power.log
HANDOFF_COPIED = $(FINAL_GDS) $(foreach corner,$(SIGNOFF_CORNERS),$(SIGNOFF_OUT)/parasitics/$(corner).spef) \
  $(CAPTURE_REPORTS) $(addprefix $(POWER_RATIO_OUT)/,$(POWER_RATIO_REPORTS))

# An OpenROAD session under the flow's settings, logged in the work folder.
handoff_session = $(ORFS) FLOW_VARIANT=$(SIGNED_VARIANT) run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2) > $(HANDOFF_WORK)/$(2).log 2>&1 \
  || { tail -20 $(HANDOFF_WORK)/$(2).log; exit 1; }

# A constraints file for the chip level must stand alone, with no sourced file and no path of
# this machine. constraints/func.sdc itself fails it.
sdc_standalone = ! grep -nE '^[[:space:]]*source[[:space:]]|/opt|/work' $(1)

.PHONY: handoff handoff_inputs handoff_netlist handoff_pins macro_check macro_check_bad model_check model_check_bad \
  model_check_early_bad top_check top_check_bad

handoff:
	@test -n "$(HANDOFF_RUN)" || { echo "name the run, as in make handoff HANDOFF_RUN=third_route"; exit 1; }
	$(MAKE) --no-print-directory handoff_inputs
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory macro_check
	rm -rf $(HANDOFF_STAGE)
	mkdir -p $(HANDOFF_STAGE)
	$(MAKE) --no-print-directory handoff_netlist handoff_pins $(addprefix handoff_sdc-,$(HANDOFF_MODES))
	cp $(FINAL_GDS) $(HANDOFF_STAGE)/tile_compositor.gds
	cp $(VIEWS_DIR)/tile_compositor.lef $(foreach corner,slow fast,$(foreach side,early late,$(VIEWS_DIR)/tile_compositor_$(corner)_$(side).lib)) $(HANDOFF_STAGE)
	$(foreach corner,$(SIGNOFF_CORNERS),cp $(SIGNOFF_OUT)/parasitics/$(corner).spef $(HANDOFF_STAGE)/tile_compositor_$(corner).spef;)
	cp $(CAPTURE_REPORTS) $(HANDOFF_STAGE)
	$(foreach report,$(POWER_RATIO_REPORTS),cp $(POWER_RATIO_OUT)/$(report) $(HANDOFF_STAGE)/power_ratio_$(report);)
	scripts/handoff_manifest.py $(HANDOFF_STAGE) --run '$(HANDOFF_RUN)' --database $(FINAL_ODB)
	rm -rf $(HANDOFF_DIR)
	mv $(HANDOFF_STAGE) $(HANDOFF_DIR)
	ls -l $(HANDOFF_DIR)

# Every input must be there before the sessions start. A capture report must end in its verdict,
# so that one cut short is not handed off.
handoff_inputs:
	@status=0; \
	for file in $(FINAL_ODB) $(FINAL_SPEF) $(HANDOFF_COPIED); do \
	  if [ ! -s $$file ]; then echo "FAIL $$file is missing"; status=1; \
	  elif [ $$file -ot $(FINAL_ODB) ]; then echo "FAIL $$file is older than $(FINAL_ODB)"; status=1; fi; \
	done; \
	for report in $(CAPTURE_REPORTS); do \
	  [ ! -s $$report ] || grep -qE '^(PASS|FAIL [0-9]+ findings)$$' $$report || { echo "FAIL $$report has no verdict"; status=1; }; \
	done; \
	[ $$status -eq 0 ] && echo "hand-off inputs present"; \
	exit $$status

handoff_netlist:
	mkdir -p $(HANDOFF_WORK) $(HANDOFF_STAGE)
	HANDOFF_ODB=$(abspath $(FINAL_ODB)) HANDOFF_NETLIST=$(abspath $(HANDOFF_STAGE))/tile_compositor.v \
	  HANDOFF_PG_NETLIST=$(abspath $(HANDOFF_STAGE))/tile_compositor_pg.v \
	  $(call handoff_session,scripts/handoff_netlist.tcl,handoff_netlist)

handoff_sdc-%:
	mkdir -p $(HANDOFF_WORK) $(HANDOFF_STAGE)
	HANDOFF_ODB=$(abspath $(FINAL_ODB)) HANDOFF_SPEF=$(abspath $(FINAL_SPEF)) HANDOFF_MODE=$* \
	  HANDOFF_SDC=$(abspath $(HANDOFF_STAGE))/tile_compositor_$*.sdc \
	  $(call handoff_session,scripts/handoff_sdc.tcl,handoff_sdc_$*)
	grep -E '^$* constraints written' $(HANDOFF_WORK)/handoff_sdc_$*.log
	$(call sdc_standalone,$(HANDOFF_STAGE)/tile_compositor_$*.sdc)

handoff_pins:
	mkdir -p $(HANDOFF_WORK) $(HANDOFF_STAGE)
	PINS_ODB=$(FINAL_ODB) PINS_OUT=$(HANDOFF_STAGE)/lane_pins.csv \
	  openroad -exit -no_init -no_splash scripts/lane_pins.tcl > $(HANDOFF_WORK)/lane_pins.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/lane_pins.log; exit 1; }
	tail -1 $(HANDOFF_WORK)/lane_pins.log

# VIEW CHECKS
# The LEF and the four Liberty models read as a macro beside the platform's views, and agree pin
# for pin. Any error, or a warning on the block's own views, fails the check.
MACRO_LEF ?= $(VIEWS_DIR)/tile_compositor.lef
MACRO_RUN ?= macro_check
MACRO_LOG = $(HANDOFF_WORK)/$(MACRO_RUN).log

macro_check:
	mkdir -p $(HANDOFF_WORK)/$(MACRO_RUN)
	MACRO_LEF=$(abspath $(MACRO_LEF)) MACRO_VIEWS=$(abspath $(VIEWS_DIR)) MACRO_WORK=$(abspath $(HANDOFF_WORK))/$(MACRO_RUN) \
	  $(call handoff_session,scripts/macro_check.tcl,$(MACRO_RUN))
	! grep -E '^\[ERROR|^Error|^\[WARNING.*($(abspath $(VIEWS_DIR))|$(abspath $(MACRO_LEF)))' $(MACRO_LOG)
	grep -E '^(PASS|FAIL)' $(MACRO_LOG)

# The check must fail on a LEF that lacks a pin of the Liberty: rx_ctl3 is cut out.
BAD_LEF := $(HANDOFF_WORK)/bad_lef/tile_compositor.lef

macro_check_bad:
	mkdir -p $(dir $(BAD_LEF))
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  text, count = re.subn(r"\n\s*PIN rx_ctl3\n.*?\n\s*END rx_ctl3\n", "\n", text, flags=re.S); \
	  sys.exit("no pin rx_ctl3 to remove") if count != 1 else open(sys.argv[2], "w").write(text)' \
	  $(VIEWS_DIR)/tile_compositor.lef $(BAD_LEF)
	if $(MAKE) --no-print-directory macro_check MACRO_LEF=$(BAD_LEF) MACRO_RUN=macro_check_bad \
	  > $(dir $(BAD_LEF))make.log 2>&1; then \
	  echo "the macro check passed a LEF without rx_ctl3"; exit 1; fi
	grep -E '^FAIL rx_ctl3 ' $(HANDOFF_WORK)/macro_check_bad.log

# The early and the late model of each corner against the flat database at that corner, each
# corner in a session of its own. Both corners run even if the first fails.
MODEL_CORNERS := slow fast
MODEL_VIEWS ?= $(VIEWS_DIR)
MODEL_REPORTS ?= $(HANDOFF_WORK)/model_check

model_check:
	status=0; \
	for corner in $(MODEL_CORNERS); do $(MAKE) --no-print-directory model_check-$$corner || status=1; done; \
	exit $$status

model_check-%:
	mkdir -p $(MODEL_REPORTS)
	rm -f $(MODEL_REPORTS)/model_check_$*.txt
	MODEL_EARLY=$(MODEL_VIEWS)/tile_compositor_$*_early.lib MODEL_LATE=$(MODEL_VIEWS)/tile_compositor_$*_late.lib \
	  REPORT_ODB=$(FINAL_ODB) REPORT_SPEF=$(FINAL_SPEF) REPORT_CORNER=$* REPORT_DIR=$(MODEL_REPORTS) NUM_CORES=$(NUM_CORES) \
	  timeout 40m openroad -exit -no_init -threads $(NUM_CORES) scripts/model_check.tcl > $(MODEL_REPORTS)/model_check_$*.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL)' $(MODEL_REPORTS)/model_check_$*.txt || tail -20 $(MODEL_REPORTS)/model_check_$*.log; \
	grep -qE '^(PASS|FAIL [0-9]+ findings)$$' $(MODEL_REPORTS)/model_check_$*.txt || { echo "the model check gave no verdict (status $$status)"; exit 1; }; \
	exit $$status

# The check must fail on a late model that lacks an arc: the first setup arc of lane 2 is cut
# out at SS.
BAD_MODELS := $(HANDOFF_WORK)/bad_model

model_check_bad:
	mkdir -p $(BAD_MODELS)
	cp $(VIEWS_DIR)/tile_compositor_slow_early.lib $(BAD_MODELS)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  arc = re.compile(r"\n\s*timing\(\) \{\s*related_pin : \"rx_clk2\";\s*timing_type : setup_rising;[^}]*\}[^}]*\}\s*\}"); \
	  text, count = arc.subn("", text, count=1); \
	  sys.exit("no setup arc of rx_clk2 to remove") if count != 1 else open(sys.argv[2], "w").write(text)' \
	  $(VIEWS_DIR)/tile_compositor_slow_late.lib $(BAD_MODELS)/tile_compositor_slow_late.lib
	if $(MAKE) --no-print-directory model_check-slow MODEL_VIEWS=$(BAD_MODELS) MODEL_REPORTS=$(BAD_MODELS) \
	  > $(BAD_MODELS)/make.log 2>&1; then \
	  echo "the model check passed a model without a setup arc"; exit 1; fi
	grep -E '^FAIL .*missing in the model' $(BAD_MODELS)/model_check_slow.txt

# The check must also fail where a top would time hold with the late delays: the early model
# of FF is replaced by the late one, under the early library name.
BAD_EARLY := $(HANDOFF_WORK)/bad_early

model_check_early_bad:
	mkdir -p $(BAD_EARLY)
	cp $(VIEWS_DIR)/tile_compositor_fast_late.lib $(BAD_EARLY)
	sed 's/^library (tile_compositor_fast_late)/library (tile_compositor_fast_early)/' \
	  $(VIEWS_DIR)/tile_compositor_fast_late.lib > $(BAD_EARLY)/tile_compositor_fast_early.lib
	grep -q '^library (tile_compositor_fast_early)' $(BAD_EARLY)/tile_compositor_fast_early.lib
	if $(MAKE) --no-print-directory model_check-fast MODEL_VIEWS=$(BAD_EARLY) MODEL_REPORTS=$(BAD_EARLY) \
	  > $(BAD_EARLY)/make.log 2>&1; then \
	  echo "the model check passed the late model as the early one"; exit 1; fi
	grep -E '^FAIL .* early: .* differs by' $(BAD_EARLY)/model_check_fast.txt

# A small top around the block, timed once with the views as a macro and once with the final
# netlist and its extracted wires, each corner of the flat top in a session of its own. The
# slacks at the top's registers must agree within the model check's tolerance.
TOP_WORK ?= $(HANDOFF_WORK)/top_check
TOP_TOLERANCE := 3.0
top_session = TOP_VIEW=$(1) TOP_CORNERS='$(2)' TOP_WORK=$(abspath $(TOP_WORK)) TOP_LEF=$(abspath $(VIEWS_DIR))/tile_compositor.lef \
  TOP_VIEWS=$(abspath $(VIEWS_DIR)) TOP_NETLIST=$(abspath $(FINAL_NETLIST)) TOP_SPEF=$(abspath $(FINAL_SPEF)) \
  $(call handoff_session,scripts/top_check.tcl,top_check_$(3))

top_check:
	mkdir -p $(TOP_WORK)
	rm -f $(TOP_WORK)/slacks_*.tsv
	$(call top_session,model,slow fast,model)
	$(call top_session,flat,slow,flat_slow)
	$(call top_session,flat,fast,flat_fast)
	scripts/top_check.py --tolerance $(TOP_TOLERANCE) --model $(TOP_WORK)/slacks_model_slow_fast.tsv \
	  --flat $(TOP_WORK)/slacks_flat_slow.tsv $(TOP_WORK)/slacks_flat_fast.tsv > $(TOP_WORK)/top_check.txt; \
	status=$$?; cat $(TOP_WORK)/top_check.txt; exit $$status

# The top check must fail where hold is timed with the late delays: the early models of both
# corners are replaced by the late ones, under the early library names.
BAD_TOP_VIEWS := $(HANDOFF_WORK)/bad_top_views

top_check_bad:
	mkdir -p $(BAD_TOP_VIEWS)
	cp $(VIEWS_DIR)/tile_compositor.lef $(VIEWS_DIR)/tile_compositor_slow_late.lib $(VIEWS_DIR)/tile_compositor_fast_late.lib $(BAD_TOP_VIEWS)
	for corner in slow fast; do \
	  sed "s/^library (tile_compositor_$${corner}_late)/library (tile_compositor_$${corner}_early)/" \
	    $(VIEWS_DIR)/tile_compositor_$${corner}_late.lib > $(BAD_TOP_VIEWS)/tile_compositor_$${corner}_early.lib; \
	  grep -q "^library (tile_compositor_$${corner}_early)" $(BAD_TOP_VIEWS)/tile_compositor_$${corner}_early.lib || exit 1; \
	done
	if $(MAKE) --no-print-directory top_check VIEWS_DIR=$(BAD_TOP_VIEWS) TOP_WORK=$(BAD_TOP_VIEWS)/top_check \
	  > $(BAD_TOP_VIEWS)/make.log 2>&1; then \
	  echo "the top check passed the late models as the early ones"; exit 1; fi
	grep -E '^FAIL .* hold slack' $(BAD_TOP_VIEWS)/top_check/top_check.txt | head -3
