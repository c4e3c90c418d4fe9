# Predictor unit testbench

.PHONY: unit-predictor unit-predictor-faults

UNIT_RTL ?= rtl
UNIT_PREDICTOR ?= build/unit/predictor
UNIT_PREDICTOR_SEED ?= 1
UNIT_PREDICTOR_FAULTS := $(sort $(wildcard tests/unit_faults/predictor_*.patch))
UNIT_PREDICTOR_CELLS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
UNIT_PREDICTOR_SOURCES = tb/trk_predictor_tb.sv $(UNIT_RTL)/trk_predictor.sv $(UNIT_RTL)/trk_clock_gate.sv $(UNIT_PREDICTOR_CELLS)

# Generate the vectors from the model, then compare the predictor with them
unit-predictor:
	mkdir -p $(UNIT_PREDICTOR)
	python3 model/predictor_vectors.py --seed $(UNIT_PREDICTOR_SEED) --out $(UNIT_PREDICTOR)/vectors.txt
	$(call simulate,trk_predictor_tb,$(UNIT_PREDICTOR_SOURCES),+vectors=$(UNIT_PREDICTOR)/vectors.txt +report=$(UNIT_PREDICTOR)/steps.txt +seed=$(UNIT_PREDICTOR_SEED),$(UNIT_PREDICTOR)/sim.log)
	tail -1 $(UNIT_PREDICTOR)/sim.log | grep -q "BENCH PASS"

# Run the bench on a patched copy of rtl/ for each fault, each of which it must catch
unit-predictor-faults:
	@test -n "$(UNIT_PREDICTOR_FAULTS)" || { echo "FAIL: no predictor faults in tests/unit_faults"; exit 1; }
	@caught=0; total=0; \
	for fault in $(UNIT_PREDICTOR_FAULTS); do \
	  name=$$(basename $$fault .patch); \
	  copy=$(UNIT_PREDICTOR)/faults/$$name; \
	  total=$$((total + 1)); \
	  echo "== $$name"; \
	  rm -rf $$copy; \
	  mkdir -p $$copy; \
	  cp -r rtl $$copy/rtl; \
	  if ! patch -s -p1 -d $$copy < $$fault; then \
	    echo "$$name: the patch does not apply"; \
	    continue; \
	  fi; \
	  $(MAKE) --no-print-directory unit-predictor UNIT_RTL=$$copy/rtl UNIT_PREDICTOR=$$copy > $$copy/make.log 2>&1; \
	  verdict=$$(grep -m1 -o "BENCH FAIL.*" $$copy/sim.log); \
	  if grep -q "BENCH PASS" $$copy/sim.log; then \
	    echo "$$name: NOT CAUGHT, the bench passed"; \
	  elif [ -n "$$verdict" ]; then \
	    caught=$$((caught + 1)); \
	    echo "$$name: caught, $$verdict"; \
	    grep -m1 "MISMATCH" $$copy/sim.log || true; \
	  else \
	    echo "$$name: the run ended without a bench verdict, see $$copy/make.log"; \
	  fi; \
	done; \
	echo "$$caught of $$total predictor faults caught"; \
	test $$caught -eq $$total
