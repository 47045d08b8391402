# ECO
# A repair of the clock tree and of timing on the routed database with its extracted
# parasitics, written as the flow variant eco (flow/eco_clock.tcl and flow/eco.tcl). The flow's own final report and GDS steps then run in that variant. The changed
# nets are routed in place among the other wires, and the router took up to 24 GB at 12 threads.
# Sign-off's parasitics can stand in for the final ones, for example
# make eco ECO_SLOW_SPEF=build/signoff/tile_compositor/parasitics/SS.spef ECO_FAST_SPEF=build/signoff/tile_compositor/parasitics/FF.spef
# The ECO times the extracted wires, which sign-off's extraction equals, so its margins only
# cover the nets that it routes again.
ECO_SETUP_MARGIN := 5
ECO_HOLD_MARGIN := 5

# Endpoints under these slacks in ps are repaired, and with none the database passes unchanged.
# A trial can raise them, and the margins with them, for instance
# make eco ECO_VARIANT=eco_trial2 ECO_SETUP_TRIGGER=45 ECO_HOLD_TRIGGER=8
ECO_SETUP_TRIGGER ?= 0
ECO_HOLD_TRIGGER ?= 0
ECO_START ?= $(ROUTED_ODB)
ECO_SLOW_SPEF ?= $(ROUTED_SPEF)
ECO_FAST_SPEF ?= $(ROUTED_SPEF)
ECO_VARIANT ?= eco
ECO_ORFS := $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)
ECO_RESULTS := $(WORK_HOME)/results/asap7/tile_compositor/$(ECO_VARIANT)
ECO_LOG := $(WORK_HOME)/logs/asap7/tile_compositor/$(ECO_VARIANT)/6_0_eco.log

.PHONY: eco eco_finish eco_signoff

# The detailed router can stop on a pin without an access point on a net that the ECO did not
# touch (DRT-1231). The pass then runs again with that pin's net rerouted as well, four times
# at most, and the later passes of the ECO reroute it from the start.
ECO_ACCESS_PINS := $(ECO_RESULTS)/eco_access_pins.txt

define eco_pass
	mkdir -p $(ECO_RESULTS)
	touch $(ECO_ACCESS_PINS)
	for attempt in 1 2 3 4; do \
	  ECO_ACCESS_PINS=$(abspath $(ECO_ACCESS_PINS)) $(1) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=$(2) > /dev/null && break; \
	  pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $(3) | head -1); \
	  if [ -z "$$pin" ] || [ $$attempt = 4 ]; then tail -40 $(3); exit 1; fi; \
	  echo "$$pin" >> $(ECO_ACCESS_PINS); \
	  echo "ECO: $$pin had no access point, so its net is rerouted in the next attempt"; \
	done
	grep -E 'FLW-01(3[1-9]|4[0-9])' $(3)
endef

eco:
	mkdir -p $(ECO_RESULTS)
	: > $(ECO_ACCESS_PINS)
	$(call eco_pass,ECO_START=$(ECO_START) ECO_SLOW_SPEF=$(ECO_SLOW_SPEF) ECO_FAST_SPEF=$(ECO_FAST_SPEF) \
	  ECO_SETUP_TRIGGER=$(ECO_SETUP_TRIGGER) ECO_HOLD_TRIGGER=$(ECO_HOLD_TRIGGER) \
	  $(ECO_ORFS) SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN),6_0_eco,$(ECO_LOG))
	$(MAKE) --no-print-directory eco_finish
	log=$(ECO_LOG); \
	for round in 2 3; do \
	  grep -Eq 'FLW-0131\] after: .*\(([1-9][0-9]*) endpoints|FLW-0131\] after: .*\(([1-9][0-9]*) under' $$log || break; \
	  $(MAKE) --no-print-directory eco_round ECO_ROUND=$$round || exit 1; \
	  log=$(ECO_ROUND_LOG)$$round.log; \
	done
	$(MAKE) --no-print-directory eco_shift
	$(MAKE) --no-print-directory eco_power
	$(MAKE) --no-print-directory eco_rails
	$(MAKE) --no-print-directory eco_clock_power

# The clock repair moves clock wires that the timing repair sees only as estimates, and on run
# fourth_route the extracted result missed hold by 10.9 ps on scan inputs that the estimate had
# passed. A round whose result misses setup or hold is followed by one on that result with its
# extracted wires, without the clock repair, twice at most.
ECO_ROUND_LOG := $(WORK_HOME)/logs/asap7/tile_compositor/$(ECO_VARIANT)/6_0_eco_round

.PHONY: eco_round

eco_round:
	$(call eco_pass,ECO_START=$(ECO_RESULTS)/6_final.odb ECO_SLOW_SPEF=$(ECO_RESULTS)/6_final.spef ECO_FAST_SPEF=$(ECO_RESULTS)/6_final.spef \
	  ECO_SETUP_TRIGGER=$(ECO_SETUP_TRIGGER) ECO_HOLD_TRIGGER=$(ECO_HOLD_TRIGGER) ECO_CLOCK_REPAIR=0 \
	  $(ECO_ORFS) SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN),6_0_eco_round$(ECO_ROUND),$(ECO_ROUND_LOG)$(ECO_ROUND).log)
	$(MAKE) --no-print-directory eco_finish

# The shift mode times scan enable against each clock's own tree, which the flow's constraints
# repeat only in part, so a second pass repairs hold under the shift constraints, on the first
# pass's extracted database. The result keeps the flow's constraints for its final report.
ECO_SHIFT_LOG := $(WORK_HOME)/logs/asap7/tile_compositor/$(ECO_VARIANT)/6_0_eco_shift.log

.PHONY: eco_shift

eco_shift:
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_flow.sdc
	$(call eco_pass,ECO_START=$(ECO_RESULTS)/6_final.odb ECO_SLOW_SPEF=$(ECO_RESULTS)/6_final.spef ECO_FAST_SPEF=$(ECO_RESULTS)/6_final.spef \
	  ECO_SETUP_TRIGGER=0 ECO_HOLD_TRIGGER=0 ECO_DESIGN_REPAIR=0 ECO_CLOCK_REPAIR=0 \
	  $(ECO_ORFS) FLOW_SDC=constraints/shift.sdc SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN),6_0_eco_shift,$(ECO_SHIFT_LOG))
	cp $(ECO_RESULTS)/6_0_flow.sdc $(ECO_RESULTS)/6_1_fill.sdc
	grep -q 'FLW-0132' $(ECO_SHIFT_LOG) || $(MAKE) --no-print-directory eco_finish

# Logic cells with setup slack to spare take slower threshold flavours of their footprint on the
# final database, which keeps every wire, to lower the idle leakage at SS (flow/eco_power.tcl).
ECO_POWER_LOG := $(WORK_HOME)/logs/asap7/tile_compositor/$(ECO_VARIANT)/6_0_eco_power.log

.PHONY: eco_power

eco_power:
	mkdir -p $(dir $(ECO_POWER_LOG))
	POWER_ODB=$(ECO_RESULTS)/6_final.odb POWER_SPEF=$(ECO_RESULTS)/6_final.spef POWER_OUT_ODB=$(ECO_RESULTS)/6_1_fill.odb \
	  NUM_CORES=$(NUM_CORES) openroad -exit -no_init -threads $(NUM_CORES) flow/eco_power.tcl > $(ECO_POWER_LOG) 2>&1 \
	  || { tail -30 $(ECO_POWER_LOG); exit 1; }
	grep -E 'FLW-01(7[4-9]|8[0-9])' $(ECO_POWER_LOG)
	cp $(ECO_RESULTS)/6_0_flow.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(MAKE) --no-print-directory eco_finish

# Clock buffers in the rows along the macros' row halos, whose outer rails are fed only from
# their ends, move two rows away from the macro (flow/eco_rails.tcl).
ECO_RAILS_LOG := $(WORK_HOME)/logs/asap7/tile_compositor/$(ECO_VARIANT)/6_0_eco_rails.log

.PHONY: eco_rails

eco_rails:
	$(call eco_pass,ECO_START=$(ECO_RESULTS)/6_final.odb ECO_SLOW_SPEF=$(ECO_RESULTS)/6_final.spef ECO_FAST_SPEF=$(ECO_RESULTS)/6_final.spef \
	  ECO_SETUP_TRIGGER=0 ECO_HOLD_TRIGGER=0 ECO_CLOCK_REPAIR=0 ECO_RAIL_MOVES=1 \
	  $(ECO_ORFS) SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN),6_0_eco_rails,$(ECO_RAILS_LOG))
	grep -E 'FLW-019[01]' $(ECO_RAILS_LOG) || true
	grep -q 'FLW-0132' $(ECO_RAILS_LOG) || $(MAKE) --no-print-directory eco_finish

# Clock buffers whose sinks have insertion and slack to spare take slower threshold flavours of
# their footprint (flow/eco_clock_power.tcl), to lower the idle power of the clock trees at SS. It
# is the last pass, since it changes no wire and holds slack only to the ECO's margins, so no
# later reroute may move the clock nets.
ECO_CLOCK_POWER_LOG := $(WORK_HOME)/logs/asap7/tile_compositor/$(ECO_VARIANT)/6_0_eco_clock_power.log

.PHONY: eco_clock_power

eco_clock_power:
	mkdir -p $(dir $(ECO_CLOCK_POWER_LOG))
	POWER_ODB=$(ECO_RESULTS)/6_final.odb POWER_SPEF=$(ECO_RESULTS)/6_final.spef POWER_OUT_ODB=$(ECO_RESULTS)/6_1_fill.odb \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) NUM_CORES=$(NUM_CORES) \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/eco_clock_power.tcl > $(ECO_CLOCK_POWER_LOG) 2>&1 \
	  || { tail -30 $(ECO_CLOCK_POWER_LOG); exit 1; }
	grep -E 'FLW-02(0[3-6]|09|1[0-8])' $(ECO_CLOCK_POWER_LOG)
	cp $(ECO_RESULTS)/6_0_flow.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(MAKE) --no-print-directory eco_finish

# The variant has no routing stage of its own, so its final constraints are the ECO's.
eco_finish:
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report
	$(ECO_ORFS) do-gds

# The ECO's own sign-off, under the block's limits with the frozen table of
# signoff/tile_compositor_eco.toml, for instance after a trial
# make eco_signoff ECO_VARIANT=eco_trial
eco_signoff:
	signoff run signoff/tile_compositor_eco.toml -D results=$(ECO_RESULTS) --record --out build/signoff/tile_compositor_$(ECO_VARIANT)
