# Chip clock tree, routing and GDS

ROUTE_THREADS ?= 6
KLAYOUT ?= klayout
LAYOUT_PYTHON ?= python3
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_LAYOUT_ENV = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT)
LANE_GDS ?= $(PD_LANE)/6_final.gds

.PHONY: clock-top route-top gds-top

# Top clock tree, hold repair in both modes and the diodes at the lane pins
$(PD_TOP)/4_clock.odb: $(PD_TOP)/3_place.odb flow/top/clock.tcl flow/top/clock_shift.tcl flow/top/corners.tcl \
                       $(FLOW_COMMON) $(PD_LANE)/trk_lane_fast_1p32V_m40C.lib
	$(TOP_ENV) $(PNR_RUN) flow/top/clock.tcl 2>&1 | tee $(PD_TOP)/4_clock.log
	$(TOP_ENV) SHIFT_SDC=constraints/elbe_trk_shift.sdc $(PNR_RUN) flow/top/clock_shift.tcl 2>&1 | tee $(PD_TOP)/4_clock_shift.log

clock-top: $(PD_TOP)/4_clock.odb

# Global route, antenna repair, fill cells, detailed route and repair from extracted wires
$(PD_TOP)/6_final.odb: $(PD_TOP)/4_clock.odb flow/top/route.tcl flow/top/corners.tcl $(FLOW_COMMON)
	$(TOP_ENV) ROUTE_THREADS=$(ROUTE_THREADS) $(PNR_RUN) flow/top/route.tcl 2>&1 | tee $(PD_TOP)/5_route.log

$(PD_TOP)/6_final.def: $(PD_TOP)/6_final.odb

route-top: $(PD_TOP)/6_final.odb

# Cells, pads, bond pads, SRAMs and lanes merged under the routed top
$(PD_TOP)/6_merged.gds: $(PD_TOP)/6_final.def flow/top/stream.py $(wildcard $(LANE_GDS))
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< LANE_VIEWS=$(PD_LANE) LANE_GDS=$(LANE_GDS) GDS=$@ \
	  $(LAYOUT_PYTHON) flow/top/stream.py 2>&1 | tee $(PD_TOP)/6_merged.log

# Seal ring around the whole die, then the kit's active, metal and top metal
# fill inside it (about 20 minutes on one core)
$(PD_TOP)/6_final.gds: $(PD_TOP)/6_merged.gds
	die=$$(awk '/^DIEAREA/ {print $$7 / 1000}' $(PD_TOP)/6_final.def); \
	$(KIT_LAYOUT_ENV) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$$die -rd height=$$die -rd input=$< -rd output=$(PD_TOP)/6_sealed.gds 2>&1 | tee $(PD_TOP)/6_sealed.log
	$(KIT_LAYOUT_ENV) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/filler.py \
	  -rd output_file=$@ $(PD_TOP)/6_sealed.gds 2>&1 | tee $(PD_TOP)/6_fill.log

gds-top: $(PD_TOP)/6_final.gds
