# Chip clock tree, routing and GDS

ROUTE_THREADS ?= 6
KLAYOUT ?= klayout
LAYOUT_PYTHON ?= python3
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_LAYOUT_ENV = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT)
LANE_GDS ?= $(PD_LANE)/6_final.gds

.PHONY: clock-top route-top gds-top

# Top clock tree, hold repair in both modes and the diodes at the lane pins
$(PD_TOP)/4_clock.odb: $(PD_TOP)/3_place.odb flow/top/clock.tcl flow/top/clock_leaves.tcl flow/top/clock_shift.tcl flow/top/corners.tcl \
                       $(FLOW_COMMON) $(PD_LANE)/trk_lane_fast_1p32V_m40C.lib
	$(TOP_ENV) $(PNR_RUN) flow/top/clock.tcl 2>&1 | tee $(PD_TOP)/4_clock.log
	$(TOP_ENV) SHIFT_SDC=constraints/elbe_trk_shift.sdc $(PNR_RUN) flow/top/clock_shift.tcl 2>&1 | tee $(PD_TOP)/4_clock_shift.log

clock-top: $(PD_TOP)/4_clock.odb

# Global route, antenna repair, fill cells, detailed route, clock balance and repair from extracted wires
$(PD_TOP)/6_route.odb: $(PD_TOP)/4_clock.odb flow/top/route.tcl flow/top/clock_balance.tcl flow/top/corners.tcl flow/top/finish.tcl flow/common/extract.tcl $(FLOW_COMMON)
	$(TOP_ENV) ROUTE_THREADS=$(ROUTE_THREADS) $(PNR_RUN) flow/top/route.tcl 2>&1 | tee $(PD_TOP)/5_route.log

# ECO on the routed chip: clock balance and setup repair on the routed wires,
# and hold delay behind the scan enable pad
$(PD_TOP)/6_final.odb: $(PD_TOP)/6_route.odb flow/top/eco.tcl flow/top/clock_balance.tcl flow/top/corners.tcl flow/top/finish.tcl flow/common/extract.tcl $(FLOW_COMMON)
	$(TOP_ENV) ROUTE_THREADS=$(ROUTE_THREADS) $(PNR_RUN) flow/top/eco.tcl 2>&1 | tee $(PD_TOP)/6_eco.log

# The stage writes the DEF with the database. The recipe makes make read its
# date again after a new route, so that the GDS and the views follow it.
$(PD_TOP)/6_final.def: $(PD_TOP)/6_final.odb
	@test ! $< -nt $@ || { echo "FAIL: $< is newer than $@"; exit 1; }

route-top: $(PD_TOP)/6_final.odb

# Cells, pads, bond pads, SRAMs and lanes merged under the routed top
$(PD_TOP)/6_merged.gds: $(PD_TOP)/6_final.def flow/top/stream.py $(wildcard $(LANE_GDS))
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< LANE_VIEWS=$(PD_LANE) LANE_GDS=$(LANE_GDS) GDS=$@ \
	  $(LAYOUT_PYTHON) flow/top/stream.py 2>&1 | tee $(PD_TOP)/6_merged.log

# Seal ring around the whole die, then the kit's active, metal and top metal
# fill inside it (about 20 minutes on one core)
$(PD_TOP)/6_kitfill.gds: $(PD_TOP)/6_merged.gds
	die=$$(awk '/^DIEAREA/ {print $$7 / 1000}' $(PD_TOP)/6_final.def); \
	$(KIT_LAYOUT_ENV) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$$die -rd height=$$die -rd input=$< -rd output=$(PD_TOP)/6_sealed.gds 2>&1 | tee $(PD_TOP)/6_sealed.log
	$(KIT_LAYOUT_ENV) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/filler.py \
	  -rd output_file=$@ $(PD_TOP)/6_sealed.gds 2>&1 | tee $(PD_TOP)/6_fill.log

# A second metal fill in the gaps that the kit's fill leaves, one layer a
# job (a few minutes each), each layer at its own pitch
TOPUP_PITCH_1 ?= 1.42
TOPUP_PITCH_2 ?= 1.42
TOPUP_PITCH_3 ?= 1.42
TOPUP_PITCH_4 ?= 1.42
TOPUP_PITCH_5 ?= 1.42
TOPUP_FILLS := $(foreach level,1 2 3 4 5,$(PD_TOP)/topup/metal$(level).gds)

$(PD_TOP)/topup/metal%.gds: $(PD_TOP)/6_kitfill.gds flow/top/fill_topup.py
	mkdir -p $(dir $@)
	$(LAYOUT_PYTHON) flow/top/fill_topup.py fill $< elbe_trk $* $(TOPUP_PITCH_$*) $@ 2>&1 | tee $(PD_TOP)/topup/metal$*.log

$(PD_TOP)/6_final.gds: $(PD_TOP)/6_kitfill.gds $(TOPUP_FILLS) flow/top/fill_topup.py
	$(LAYOUT_PYTHON) flow/top/fill_topup.py merge $< $@ $(TOPUP_FILLS) 2>&1 | tee $(PD_TOP)/6_topup.log

gds-top: $(PD_TOP)/6_final.gds

# Sign-off of the chip needs its routed DEF, its GDS and the lane's abstract
# and timing views at every corner (the chip's flow reads only two of them)
signoff-top: $(TOP_NETLIST) $(PD_TOP)/6_final.def $(PD_TOP)/6_final.gds abstract-lane

# Pictures of the routed levels from their GDS, fill hidden
.PHONY: images-routed
$(PD_IMAGES)/trk_lane_routed.png: $(PD_LANE)/6_final.gds flow/common/gds_image.py
	mkdir -p $(PD_IMAGES)
	$(LAYOUT_PYTHON) flow/common/gds_image.py $< trk_lane $@ 700 --no-fill

$(PD_IMAGES)/elbe_trk_routed.png: $(PD_TOP)/6_final.gds flow/common/gds_image.py
	mkdir -p $(PD_IMAGES)
	$(LAYOUT_PYTHON) flow/common/gds_image.py $< elbe_trk $@ 1000 --no-fill

images-routed: $(PD_IMAGES)/trk_lane_routed.png $(PD_IMAGES)/elbe_trk_routed.png

# Picture and table of the spare cell groups
SPARE_REACH := 200

$(PD_IMAGES)/elbe_trk_spares.png: $(PD_TOP)/6_final.def flow/top/spares_image.py
	mkdir -p $(PD_IMAGES)
	$(LAYOUT_PYTHON) flow/top/spares_image.py --def $< --report $(PD_TOP)/reports/spares.txt --reach $(SPARE_REACH) \
	  --lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
	  $(PD_LANE)/trk_lane.lef --out $@

.PHONY: spare-table
$(PD_TOP)/reports/spare_table.rst: $(PD_TOP)/3_place.odb scripts/spare_table.py
	python3 scripts/spare_table.py $(PD_TOP)/reports/spares.txt --out $@

spare-table: $(PD_TOP)/reports/spare_table.rst
