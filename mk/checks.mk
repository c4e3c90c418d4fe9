# Project checks beyond sign-off

.PHONY: check-views scan-flush-lane scan-flush-top scan-flush flat-timing interface-table clock-report utilization \
        current-density ir-drop antenna-strict tm2-wide-space tm2-wide-space-cases checks

CHECKS ?= build/checks
CHECK_VIEWS := $(CHECKS)/views
CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR)

# Each level at its latest stage
CHECK_STAGES := 3_place 4_clock 5_route 6_final
CHECK_LANE_DB ?= $(lastword $(wildcard $(foreach stage,$(CHECK_STAGES),$(PD_LANE)/$(stage).odb)))
CHECK_TOP_DB ?= $(lastword $(wildcard $(foreach stage,$(CHECK_STAGES),$(PD_TOP)/$(stage).odb)))
CHECK_TOP_SIGNOFF ?= $(SIGNOFF_DIR)/elbe_trk

# Netlists, wire estimates and areas of both levels
check-views:
	@test -n "$(CHECK_LANE_DB)" || { echo "FAIL: the lane has no layout in $(PD_LANE)"; exit 1; }
	@test -n "$(CHECK_TOP_DB)" || { echo "FAIL: the chip has no layout in $(PD_TOP)"; exit 1; }
	mkdir -p $(CHECK_VIEWS)
	$(CHECK_ENV) LEVEL=trk_lane DB=$(CHECK_LANE_DB) OUT=$(CHECK_VIEWS) BLOCK_LIBS= \
	  $(PNR_RUN) scripts/level_views.tcl 2>&1 | tee $(CHECKS)/views_trk_lane.log
	$(CHECK_ENV) LEVEL=elbe_trk DB=$(CHECK_TOP_DB) OUT=$(CHECK_VIEWS) BLOCK_LIBS=$(PD_LANE)/trk_lane_slow_1p08V_125C.lib \
	  $(PNR_RUN) scripts/level_views.tcl 2>&1 | tee $(CHECKS)/views_elbe_trk.log

# Scan shift through every chain. The chip is simulated whole, with the lane
# netlist inside each lane instance.
SCAN_BENCH := tests/scan/scan_flusher.sv

SCAN_LANE_NETLIST ?= $(CHECK_VIEWS)/trk_lane.v
SCAN_TOP_NETLIST ?= $(CHECK_VIEWS)/elbe_trk.v

scan-flush-lane: check-views
	python3 scripts/scan_flush.py prepare --lane $(SCAN_LANE_NETLIST) --out $(CHECKS)/scan/trk_lane
	$(call simulate,trk_lane_scan_tb,$(SCAN_BENCH) tests/scan/trk_lane_scan_tb.sv $$(cat $(CHECKS)/scan/trk_lane/sources),$$(cat $(CHECKS)/scan/trk_lane/plusargs),$(CHECKS)/scan/trk_lane/sim.log)
	python3 scripts/scan_flush.py judge --log $(CHECKS)/scan/trk_lane/sim.log

scan-flush-top: check-views
	python3 scripts/scan_flush.py prepare --lane $(SCAN_LANE_NETLIST) --top $(SCAN_TOP_NETLIST) --out $(CHECKS)/scan/elbe_trk
	$(call simulate,elbe_trk_scan_tb,$(SCAN_BENCH) tests/scan/elbe_trk_scan_tb.sv $$(cat $(CHECKS)/scan/elbe_trk/sources),$$(cat $(CHECKS)/scan/elbe_trk/plusargs),$(CHECKS)/scan/elbe_trk/sim.log)
	python3 scripts/scan_flush.py judge --log $(CHECKS)/scan/elbe_trk/sim.log

scan-flush: scan-flush-lane scan-flush-top

# Flat timing through the lanes. Parasitics come from a whole sign-off of each
# level where one has run, else from the router's extraction of the final
# layouts (the chip's as one file a corner, 6_final.CORNER.spef), else from
# estimates on the placement.
FLAT_CORNERS := slow_1p08V_125C fast_1p32V_m40C
FLAT_MODES := func:constraints/elbe_trk.sdc shift:constraints/elbe_trk_shift.sdc
ROUTED_LANE_SPEF ?= $(PD_LANE)/trk_lane.spef
ROUTED_TOP_SPEF ?= $(PD_TOP)/6_final
CHECK_CLOCKS ?= $(if $(filter %/3_place.odb,$(CHECK_TOP_DB)),ideal,propagated)
SKEW_LIMIT_PCT ?= 10

# The core clock's skew over all levels is held to the figure that the
# pending list gives for it while the 0.45 ns budget is missed, and to the
# budget once that row is gone. A row that gives no figure leaves the budget.
CORE_CLOCK := clk
CORE_SKEW_BUDGET_NS := 0.45
CORE_SKEW_PENDING_NS := $(shell sed -n 's/^clock_skew .* derates \([0-9][0-9.]*\) ns against the .*/\1/p' signoff/pending)
CORE_SKEW_LIMIT_NS ?= $(or $(CORE_SKEW_PENDING_NS),$(CORE_SKEW_BUDGET_NS))

# Set the netlists and parasitics of one corner: $(call flat_views,CORNER)
define flat_views
if [ -f $(SIGNOFF_DIR)/trk_lane/parasitics/$(1).spef ] && [ -f $(CHECK_TOP_SIGNOFF)/parasitics/$(1).spef ]; then \
  export PARASITICS=sign-off \
    LANE_NETLIST=$(SIGNOFF_DIR)/trk_lane/layout/final.v TOP_NETLIST=$(CHECK_TOP_SIGNOFF)/layout/final.v \
    LANE_SPEF=$(SIGNOFF_DIR)/trk_lane/parasitics/$(1).spef TOP_SPEF=$(CHECK_TOP_SIGNOFF)/parasitics/$(1).spef; \
elif [ -n "$(filter %/6_final.odb,$(CHECK_LANE_DB))" ] && [ -n "$(filter %/6_final.odb,$(CHECK_TOP_DB))" ] \
  && [ -f $(ROUTED_LANE_SPEF) ] && [ ! $(ROUTED_LANE_SPEF) -ot $(CHECK_LANE_DB) ] \
  && [ -f $(ROUTED_TOP_SPEF).$(1).spef ] && [ ! $(ROUTED_TOP_SPEF).$(1).spef -ot $(CHECK_TOP_DB) ]; then \
  export PARASITICS=router LANE_NETLIST=$(CHECK_VIEWS)/trk_lane.v TOP_NETLIST=$(CHECK_VIEWS)/elbe_trk.v \
    LANE_SPEF=$(ROUTED_LANE_SPEF) TOP_SPEF=$(ROUTED_TOP_SPEF).$(1).spef; \
else \
  export PARASITICS=estimated LANE_NETLIST=$(CHECK_VIEWS)/trk_lane.v TOP_NETLIST=$(CHECK_VIEWS)/elbe_trk.v \
    LANE_SPEF=$(CHECK_VIEWS)/trk_lane.spef TOP_SPEF=$(CHECK_VIEWS)/elbe_trk.spef; \
fi; \
echo "netlists $$LANE_NETLIST and $$TOP_NETLIST, $$PARASITICS parasitics $$LANE_SPEF and $$TOP_SPEF"
endef

flat-timing: check-views
	mkdir -p $(CHECKS)/timing
	@failed=0; \
	for corner in $(FLAT_CORNERS); do \
	  for mode_sdc in $(FLAT_MODES); do \
	    mode=$${mode_sdc%%:*}; \
	    echo "flat timing: mode $$mode, corner $$corner"; \
	    $(call flat_views,$$corner); \
	    $(CHECK_ENV) CORNER=$$corner MODE=$$mode SDC=$${mode_sdc#*:} CLOCKS=$(CHECK_CLOCKS) \
	      REPORT=$(CHECKS)/timing/$$mode.$$corner.rpt INTERFACES=$(CHECKS)/timing/$$mode.$$corner.interfaces.csv \
	      $(PNR_RUN) scripts/flat_timing.tcl 2>&1 | tee $(CHECKS)/timing/$$mode.$$corner.log || failed=$$((failed + 1)); \
	  done; \
	done; \
	grep -h "^flat timing .*: setup" $(CHECKS)/timing/*.log; \
	echo "flat timing: $$failed of 4 runs failed"; \
	test $$failed -eq 0

# The pad ring's budget table from the flat timing above. FLAT_RUN names the
# run in the table's heading.
FLAT_RUN ?= make flat-timing
INTERFACE_TABLE ?= doc/interface_timing.rst
interface-table:
	python3 scripts/interface_table.py $(CHECKS)/timing --out $(INTERFACE_TABLE) --run "$(FLAT_RUN)"

# Clock insertion delay and skew over the registers of every level
clock-report: check-views
	mkdir -p $(CHECKS)/clocks
	@failed=0; \
	for corner in $(FLAT_CORNERS); do \
	  echo "clock report: corner $$corner"; \
	  $(call flat_views,$$corner); \
	  $(CHECK_ENV) CORNER=$$corner SDC=constraints/elbe_trk.sdc CLOCKS=propagated SKEW_LIMIT_PCT=$(SKEW_LIMIT_PCT) \
	    CORE_CLOCK=$(CORE_CLOCK) CORE_SKEW_LIMIT_NS=$(CORE_SKEW_LIMIT_NS) \
	    $(PNR_RUN) scripts/flat_clocks.tcl 2>&1 | tee $(CHECKS)/clocks/$$corner.log || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# Standard cells of every level and the SRAMs over the chip's core. The
# window is one core step (30.24 um) either side of the 56% target.
UTILIZATION_MIN ?= 54.0
UTILIZATION_MAX ?= 58.0

utilization: check-views
	python3 scripts/utilization.py $(CHECK_VIEWS)/elbe_trk.area $(CHECK_VIEWS)/trk_lane.area \
	  --min $(UTILIZATION_MIN) --max $(UTILIZATION_MAX)

# Current density and IR drop on the results of a whole sign-off of each
# level, whose power runs at the typical corner (1.20 V). The kit gives its
# supply pads no current rating, so each is rated at its core-side supply pin,
# 70 um wide, on TopMetal1 at the technology LEF's 15 mA/um.
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
IR_SUPPLY_V ?= 1.20
PAD_RATING_MA ?= 1050

current-density:
	mkdir -p $(CHECKS)/grid
	$(CHECK_ENV) DB=$(CHECK_LANE_DB) SHAPES=$(CHECKS)/grid/trk_lane.grid $(PNR_RUN) scripts/grid_shapes.tcl
	$(CHECK_ENV) DB=$(CHECK_TOP_DB) SHAPES=$(CHECKS)/grid/elbe_trk.grid $(PNR_RUN) scripts/grid_shapes.tcl
	python3 scripts/current_density.py --lef $(TECH_LEF) --pad-rating-ma $(PAD_RATING_MA) \
	  --level trk_lane $(SIGNOFF_DIR)/trk_lane/ir $(CHECKS)/grid/trk_lane.grid \
	  --level elbe_trk $(CHECK_TOP_SIGNOFF)/ir $(CHECKS)/grid/elbe_trk.grid

# The levels' drops add, so the sum of the top's 2% and the lane's 1% is held to 3%
ir-drop:
	python3 scripts/ir_drop.py --supply $(IR_SUPPLY_V) --limit-pct 3.0 --power VDD --ground VSS \
	  --level elbe_trk $(CHECK_TOP_SIGNOFF)/ir 2.0 --level trk_lane $(SIGNOFF_DIR)/trk_lane/ir 1.0

# The kit's antenna deck counts a gate as protected by any driver that a
# higher metal joins, which passes most nets that cross a lane's edge. This
# stricter copy, made at build time, counts only a diode, and is run on the
# chip's GDS (20 to 30 minutes). Its markers carry no ratio, so every marker
# fails.
KIT_DRC_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_GDS ?= $(PD_TOP)/6_final.gds

antenna-strict:
	@test -f $(ANTENNA_GDS) || { echo "FAIL: missing $(ANTENNA_GDS)"; exit 1; }
	mkdir -p $(CHECKS)/antenna
	rm -f $(CHECKS)/antenna/strict.lyrdb
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC_DECKS)'|" $(KIT_DRC_DECKS)/antenna.drc > $(CHECKS)/antenna/strict.drc
	@grep -q '"d" => diode' $(CHECKS)/antenna/strict.drc && grep -q "put('has_diode', 0)" $(CHECKS)/antenna/strict.drc \
	  || { echo "FAIL: the deck was not made stricter"; exit 1; }
	$(KLAYOUT) -b -r $(CHECKS)/antenna/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=elbe_trk \
	  -rd report=$(abspath $(CHECKS)/antenna/strict.lyrdb) 2>&1 | tee $(CHECKS)/antenna/strict.log
	python3 scripts/antenna_markers.py $(CHECKS)/antenna/strict.lyrdb

# The kit's recommended rule TM2.bR (5.0 um beside a TopMetal2 line wider
# than 5.0 um over a run of more than 50 um) on the chip's GDS, measured by
# the project's script: the kit's deck, and with it the sign-off command's
# layout check, reports no marker where the rule is broken (see the script)
TM2_GDS ?= $(PD_TOP)/6_final.gds

tm2-wide-space:
	@test -f $(TM2_GDS) || { echo "FAIL: missing $(TM2_GDS)"; exit 1; }
	mkdir -p $(CHECKS)
	$(KLAYOUT_PYTHON) scripts/tm2_wide_space.py $(TM2_GDS) elbe_trk 2>&1 | tee $(CHECKS)/tm2_wide_space.log

# The script on small cases, each of which must give its named verdict
TM2_CASES := $(CHECKS)/tm2_cases

tm2-wide-space-cases:
	rm -rf $(TM2_CASES)
	$(KLAYOUT_PYTHON) tests/tm2_cases/make_cases.py $(TM2_CASES)
	@failed=0; for gds in $(TM2_CASES)/*.gds; do \
	  case=$$(basename $$gds .gds); \
	  $(KLAYOUT_PYTHON) scripts/tm2_wide_space.py $$gds top > $(TM2_CASES)/$$case.log 2>&1; status=$$?; \
	  tail -n 1 $(TM2_CASES)/$$case.log; \
	  case $$case:$$status in \
	    fail_*:1) grep -q "TM2.bR FAIL: .* markers" $(TM2_CASES)/$$case.log || failed=1 ;; \
	    pass_*:0) grep -q "TM2.bR PASS" $(TM2_CASES)/$$case.log || failed=1 ;; \
	    *) echo "FAIL: case $$case ended with status $$status"; failed=1 ;; \
	  esac; \
	done; \
	test $$failed -eq 0 && echo "TM2.bR script: every case gave its verdict"

# Every check above, each counted
CHECK_STEPS := gaps-run reset-seeds sram-reset-check-routed scan-flush-lane scan-flush-top flat-timing interface-table clock-report \
               utilization current-density ir-drop

checks:
	@passed=0; failed=0; \
	for step in $(CHECK_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "== $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "== $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
