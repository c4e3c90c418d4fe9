# Predictor unit testbench

.PHONY: unit-predictor

UNIT_RTL ?= rtl
UNIT_PREDICTOR ?= build/unit/predictor
UNIT_PREDICTOR_SEED ?= 1
UNIT_PREDICTOR_CELLS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
UNIT_PREDICTOR_SOURCES = tb/trk_predictor_tb.sv $(UNIT_RTL)/trk_predictor.sv $(UNIT_RTL)/trk_clock_gate.sv $(UNIT_PREDICTOR_CELLS)

# Generate the vectors from the model, then compare the predictor with them
unit-predictor:
	mkdir -p $(UNIT_PREDICTOR)
	python3 model/predictor_vectors.py --seed $(UNIT_PREDICTOR_SEED) --out $(UNIT_PREDICTOR)/vectors.txt
	$(call simulate,trk_predictor_tb,$(UNIT_PREDICTOR_SOURCES),+vectors=$(UNIT_PREDICTOR)/vectors.txt +report=$(UNIT_PREDICTOR)/steps.txt +seed=$(UNIT_PREDICTOR_SEED),$(UNIT_PREDICTOR)/sim.log)
	tail -1 $(UNIT_PREDICTOR)/sim.log | grep -q "BENCH PASS"
