# Lane routing, final views and sign-off

.PHONY: route-lane final-lane gds-lane views-lane

# Lane port buffers, global route, repair, antenna diodes, fill and detailed route
$(PD_LANE)/5_route.odb: $(PD_LANE)/4_clock.odb flow/lane/route.tcl $(FLOW_COMMON)
	$(LANE_ENV) THREADS=$(THREADS) $(PNR_RUN) flow/lane/route.tcl 2>&1 | tee $(PD_LANE)/5_route.log

route-lane: $(PD_LANE)/5_route.odb

# Lane final database, netlist and parasitics
$(PD_LANE)/6_final.odb: $(PD_LANE)/5_route.odb flow/lane/final.tcl $(FLOW_COMMON)
	$(LANE_ENV) THREADS=$(THREADS) $(PNR_RUN) flow/lane/final.tcl 2>&1 | tee $(PD_LANE)/6_final.log

$(PD_LANE)/6_final.def $(PD_LANE)/trk_lane.spef $(PD_LANE)/trk_lane_final.v: $(PD_LANE)/6_final.odb

final-lane: $(PD_LANE)/6_final.odb

# Lane GDS with the kit's cell layouts
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(PD_LANE)/6_final.gds: $(PD_LANE)/6_final.def flow/lane/gds.py
	$(KLAYOUT_PYTHON) flow/lane/gds.py --platform $(PLATFORM_DIR) --def $< --top trk_lane --out $@ 2>&1 | tee $(PD_LANE)/6_final_gds.log

gds-lane: $(PD_LANE)/6_final.gds

# Lane abstract and timing views for the top
views-lane: abstract-lane

# Sign-off of the routed lane
signoff-lane: $(LANE_NETLIST) $(PD_LANE)/6_final.def $(PD_LANE)/6_final.gds
