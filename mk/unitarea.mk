# Cells and area per unit

.PHONY: unit-area unit-area-doc

UNIT_AREA := build/unitarea
UNIT_AREA_RUN ?= routed netlists of the signed-off chip and lane
UNIT_AREA_TOP_ROUTED ?= $(PD_TOP)/6_final.v
UNIT_AREA_LANE_ROUTED ?= $(PD_LANE)/trk_lane_final.v

unit-area:
	mkdir -p $(UNIT_AREA)
	python3 scripts/unit_area.py \
	  --chip $(TOP_NETLIST) $(UNIT_AREA_TOP_ROUTED) \
	  --lane $(LANE_NETLIST) $(UNIT_AREA_LANE_ROUTED) \
	  --lib $(PD_LANE)/trk_lane_typ_1p20V_25C.lib --lib views/bondpad_70x70.lib \
	  --kit $(KIT_REF) --run "$(UNIT_AREA_RUN)" \
	  --csv $(UNIT_AREA)/unit_area.csv --rst $(UNIT_AREA)/unit_area.rst

# Copy the table into the documents
unit-area-doc: unit-area
	cp $(UNIT_AREA)/unit_area.rst doc/unit_area.rst
