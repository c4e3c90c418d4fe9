# Elbe-TRK build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

THREADS ?= 4

include tools/tools.mk

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

LANE_RTL := $(call design_files,designs/trk_lane.json)
TOP_RTL := $(call design_files,designs/elbe_trk.json)
BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/elbe_trk.json"))["bench"]["files"]))')
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(arg.replace("+test=", "").replace(" ", "@") for arg in json.load(open("designs/elbe_trk.json"))["bench"]["plusargs"]))')

.PHONY: help xcheck reset-seeds synth-lane synth-top synth-sizes equiv-lane equiv-lane-placed bench model-test \
        signoff-design-lane signoff-design-top signoff-early-lane signoff-early-top \
        signoff-lane signoff-top signoff place-lane place-lane-full abstract-lane place-top \
        images check-floorplan ci clean

help:
	@echo "make synth-lane synth-top      synthesis of each level"
	@echo "make equiv-lane                synthesized lane against its RTL"
	@echo "make equiv-lane-placed         placed lane against its RTL"
	@echo "make place-lane place-top      floorplan and placement"
	@echo "make bench [BENCH_RUNS=...]    chip testbench in the simulator"
	@echo "make model-test                reference model tests"
	@echo "make unit-predictor            predictor unit testbench against the model (unit-predictor-faults: seen failing)"
	@echo "make unit-scheduler            scheduler unit testbench against the model (unit-scheduler-faults: seen failing)"
	@echo "make gaps-run wrap-run         chip runs over 2.5 s of real gaps and across the sample time wrap"
	@echo "make reset-seeds               reset tests from 48 random start states"
	@echo "make sram-reset-check          resets of the registers that drive the track-table SRAMs (-routed, -faults)"
	@echo "make power-breakdown           the top's power by class, unit and clock gate"
	@echo "make signoff-early-lane/top    sign-off constraint checks before routing"
	@echo "make ci                        every check that CI runs"
	@echo "make handoff-views             GDS, LEF, Liberty, netlists, SDC, scan description and pads into build/handoff"
	@echo "make handoff                   the hand-off views with the sign-off's SPEF, reports and budget table"
	@echo "make handoff-commit            copy the small hand-off views into handoff/"
	@echo "make manifest-check            committed hand-off manifest against the checkout's build inputs"
	@echo "make route-top gds-top         chip clock tree, routing and GDS"
	@echo "make checks antenna-strict     the project's own checks and the stricter antenna deck on the chip"
	@echo "make tm2-wide-space            the kit's rule TM2.bR on the chip's GDS"
	@echo "make spare-table               table of the spare cell groups for the hand-off notes"

# Physical design settings
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
OPENROAD ?= openroad
PD_LANE := build/pd/trk_lane
PD_TOP := build/pd/elbe_trk
PD_IMAGES := build/pd/images
CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
FLOW_COMMON := flow/common/kit.tcl flow/common/checks.tcl flow/common/scan.tcl flow/common/timing.tcl

LANE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS=$(PD_LANE) NETLIST=$(LANE_NETLIST) SDC=constraints/trk_lane.sdc
TOP_ENV = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS=$(PD_TOP) NETLIST=$(TOP_NETLIST) SDC=constraints/elbe_trk.sdc LANE_VIEWS=$(PD_LANE)

# Synthesis
SYNTH := build/synth
LANE_NETLIST := $(SYNTH)/trk_lane/trk_lane.v
TOP_NETLIST := $(SYNTH)/elbe_trk/elbe_trk.v

$(LANE_NETLIST): $(LANE_RTL) constraints/trk_lane.sdc tools/synth.tcl
	$(call synthesize,trk_lane,$(SYNTH)/trk_lane,constraints/trk_lane.sdc,$(LANE_RTL),,,)

$(TOP_NETLIST): $(TOP_RTL) constraints/elbe_trk.sdc tools/synth.tcl
	$(call synthesize,elbe_trk,$(SYNTH)/elbe_trk,constraints/elbe_trk.sdc,$(TOP_RTL),trk_lane,,)

synth-lane: $(LANE_NETLIST)

synth-top: $(TOP_NETLIST)

# Top with each lane count, for sizing only
$(SYNTH)/sizes/%/elbe_trk.v: $(TOP_RTL) constraints/elbe_trk.sdc tools/synth.tcl
	$(call synthesize,elbe_trk,$(SYNTH)/sizes/$*,constraints/elbe_trk.sdc,$(TOP_RTL),trk_lane,N_LANES=$*,)

synth-sizes: $(foreach lanes,3 4 5,$(SYNTH)/sizes/$(lanes)/elbe_trk.v)

# Equivalence with the RTL
equiv-lane: $(LANE_NETLIST)
	$(call equivalence,trk_lane,$(SYNTH)/trk_lane/eq,$(LANE_RTL),$(LANE_NETLIST),$(SYNTH)/trk_lane/stages,clk,scan_en=0,,)

equiv-lane-placed: $(PD_LANE)/3_place.odb
	$(call equivalence,trk_lane,$(SYNTH)/trk_lane/eq_placed,$(LANE_RTL),$(PD_LANE)/trk_lane_placed.v,$(SYNTH)/trk_lane/stages,clk,scan_en=0,scan_out,)

# Lane floorplan with pins, clock gate, scan flops and grid
$(PD_LANE)/1_floorplan.odb: $(LANE_NETLIST) constraints/trk_lane.sdc flow/lane/floorplan.tcl flow/lane/pins.tcl flow/lane/pdn.tcl $(FLOW_COMMON)
	mkdir -p $(PD_LANE)
	$(LANE_ENV) $(PNR_RUN) flow/lane/floorplan.tcl 2>&1 | tee $(PD_LANE)/1_floorplan.log

# Lane global placement with the chains stitched, and its gates
$(PD_LANE)/2_place_global.odb: $(PD_LANE)/1_floorplan.odb flow/lane/place.tcl flow/lane/scan_stitch.tcl $(FLOW_COMMON)
	$(LANE_ENV) $(PNR_RUN) flow/lane/place.tcl 2>&1 | tee $(PD_LANE)/2_place_global.log

place-lane: $(PD_LANE)/2_place_global.odb

# Lane repair and detailed placement, with the placed netlist
$(PD_LANE)/3_place.odb: $(PD_LANE)/2_place_global.odb flow/lane/place_full.tcl $(FLOW_COMMON)
	$(LANE_ENV) $(PNR_RUN) flow/lane/place_full.tcl 2>&1 | tee $(PD_LANE)/3_place.log

place-lane-full: $(PD_LANE)/3_place.odb

# Lane clock tree
$(PD_LANE)/4_clock.odb: $(PD_LANE)/3_place.odb flow/lane/clock.tcl $(FLOW_COMMON)
	$(LANE_ENV) $(PNR_RUN) flow/lane/clock.tcl 2>&1 | tee $(PD_LANE)/4_clock.log

# Lane abstract and one timing view a corner from the routed lane, each in its own session
$(PD_LANE)/trk_lane_%.lib: $(PD_LANE)/6_final.odb flow/lane/abstract.tcl flow/common/extract.tcl $(FLOW_COMMON)
	$(LANE_ENV) CORNER=$* $(PNR_RUN) flow/lane/abstract.tcl 2>&1 | tee $(PD_LANE)/abstract_$*.log

$(PD_LANE)/trk_lane.lef: $(PD_LANE)/trk_lane_slow_1p08V_125C.lib

abstract-lane: $(PD_LANE)/trk_lane.lef $(foreach corner,$(CORNERS),$(PD_LANE)/trk_lane_$(corner).lib)

# Top floorplan with pad ring, macros, keep-outs, scan flops and grid
$(PD_TOP)/1_floorplan.odb: $(TOP_NETLIST) constraints/elbe_trk.sdc $(PD_LANE)/trk_lane.lef $(PD_LANE)/trk_lane_slow_1p08V_125C.lib flow/top/floorplan.tcl flow/top/pads.tcl flow/top/macros.tcl flow/top/pdn.tcl flow/top/pad_straps.tcl $(FLOW_COMMON)
	mkdir -p $(PD_TOP)
	$(TOP_ENV) $(PNR_RUN) flow/top/floorplan.tcl 2>&1 | tee $(PD_TOP)/1_floorplan.log

# Top global placement with the chains stitched through the lanes
$(PD_TOP)/2_place_global.odb: $(PD_TOP)/1_floorplan.odb flow/top/place.tcl flow/top/scan_stitch.tcl $(FLOW_COMMON)
	$(TOP_ENV) $(PNR_RUN) flow/top/place.tcl 2>&1 | tee $(PD_TOP)/2_place_global.log

# Top repair, detailed placement and global route
$(PD_TOP)/3_place.odb: $(PD_TOP)/2_place_global.odb flow/top/place_full.tcl flow/top/spares.tcl $(FLOW_COMMON)
	$(TOP_ENV) $(PNR_RUN) flow/top/place_full.tcl 2>&1 | tee $(PD_TOP)/3_place.log

place-top: $(PD_TOP)/3_place.odb

# Pictures
IMAGE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LANE_VIEWS=$(PD_LANE) QT_QPA_PLATFORM=offscreen

$(PD_IMAGES)/trk_lane_placed.png: $(PD_LANE)/3_place.odb flow/common/image.tcl
	mkdir -p $(PD_IMAGES)
	$(IMAGE_ENV) LEVEL=lane DEF=$(PD_LANE)/3_place.def RESOLUTION=0.6 GRID=1 IMAGE=$@ $(OPENROAD) -no_init -exit flow/common/image.tcl

$(PD_IMAGES)/elbe_trk_placed.png: $(PD_TOP)/3_place.odb flow/common/image.tcl
	mkdir -p $(PD_IMAGES)
	$(IMAGE_ENV) LEVEL=top DEF=$(PD_TOP)/3_place.def RESOLUTION=2.5 IMAGE=$@ $(OPENROAD) -no_init -exit flow/common/image.tcl

$(PD_IMAGES)/elbe_trk_congestion.png: $(PD_TOP)/3_place.odb flow/common/image.tcl
	mkdir -p $(PD_IMAGES)
	$(IMAGE_ENV) LEVEL=top DEF=$(PD_TOP)/3_place.def CONGESTION=$(PD_TOP)/reports/congestion.rpt RESOLUTION=2.5 IMAGE=$@ $(OPENROAD) -no_init -exit flow/common/image.tcl

images: $(PD_IMAGES)/trk_lane_placed.png $(PD_IMAGES)/elbe_trk_placed.png $(PD_IMAGES)/elbe_trk_congestion.png

# Floorplan and scan targets of the placed lane, and of the top once it is placed
check-floorplan: place-lane
	PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -python -exit scripts/check_floorplan.py lane $(PD_LANE)/2_place_global.def
	if [ -f $(PD_TOP)/3_place.def ]; then \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -python -exit scripts/check_floorplan.py top $(PD_TOP)/3_place.def \
	    --lane-lef $(PD_LANE)/trk_lane.lef --lane-def $(PD_LANE)/4_clock.def; \
	else echo "top not placed: top floorplan check not run"; fi

# Simulation of the chip testbench, one run a test
SIM := build/sim
BENCH_ARGS ?=
KIT_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v

bench: $(TOP_RTL) $(BENCH)
	mkdir -p $(SIM)
	for run in $(BENCH_RUNS); do \
	  name=$${run%%@*}; \
	  echo "bench run test=$${run//@/ }"; \
	  $(call simulate,elbe_trk_tb,$(TOP_RTL) $(BENCH) $(KIT_MODELS),+test=$${run//@/ } $(BENCH_ARGS),$(SIM)/$$name.log) || exit 1; \
	  tail -1 $(SIM)/$$name.log | grep -q "BENCH PASS" || exit 1; \
	done

# Four-state reset check: no control output unknown after reset
xcheck:
	bash tools/xcheck_reset.sh

# Reset tests from random start states, 48 seeds
reset-seeds:
	bash tools/reset_seeds.sh

# Reference model
model-test:
	python3 -m pytest -q model

# Sign-off
SIGNOFF_DIR ?= build/signoff

signoff-design-lane:
	signoff run signoff/trk_lane.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_DIR)/ci/trk_lane

signoff-design-top:
	signoff run signoff/elbe_trk.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_DIR)/ci/elbe_trk

signoff-early-lane: $(PD_LANE)/2_place_global.odb
	signoff run signoff/trk_lane.toml --early $(PD_LANE)/2_place_global.def -j $(THREADS) --out $(SIGNOFF_DIR)/trk_lane.early

signoff-early-top: $(TOP_NETLIST)
	signoff run signoff/elbe_trk.toml --early $(TOP_NETLIST) -j $(THREADS) --out $(SIGNOFF_DIR)/elbe_trk.early

# Add SIGNOFF_FLAGS=--release for the release bars, or --record after a change
# that moves the main figures
SIGNOFF_FLAGS ?=

signoff-lane:
	signoff run signoff/trk_lane.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/trk_lane

signoff-top: signoff-lane
	signoff run signoff/elbe_trk.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/elbe_trk

# Every level from its RTL to GDS, the command on each, then the project's
# own checks, the stricter antenna deck and the kit's rule TM2.bR on the
# chip, and the hand-off
signoff: signoff-top
	$(MAKE) --no-print-directory checks
	$(MAKE) --no-print-directory antenna-strict
	$(MAKE) --no-print-directory tm2-wide-space
	$(MAKE) --no-print-directory handoff

# Continuous integration, every step counted
CI_STEPS := signoff-design-lane signoff-design-top place-lane-full equiv-lane-placed \
            signoff-early-lane signoff-early-top check-floorplan xcheck model-test \
            unit-predictor unit-predictor-faults unit-scheduler unit-scheduler-faults \
            wrap-run wrap-faults sram-reset-check sram-reset-check-faults tm2-wide-space-cases manifest-check manifest-check-stale

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "== $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "== $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(SYNTH)/trk_lane $(SYNTH)/elbe_trk $(SYNTH)/sizes $(PD_LANE) $(PD_TOP) $(SIM)

# Routing, views and the project's own checks
include $(sort $(wildcard mk/*.mk))
