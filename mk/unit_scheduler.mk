# Scheduler unit testbench

.PHONY: unit-scheduler unit-scheduler-faults

UNIT_RTL ?= rtl
UNIT_SCHEDULER := build/unit/scheduler
UNIT_SCHEDULER_VECTORS := $(UNIT_SCHEDULER)/vectors.txt
UNIT_SCHEDULER_LOG ?= $(UNIT_SCHEDULER)/sim.log
UNIT_SCHEDULER_RTL = $(addprefix $(UNIT_RTL)/,trk_scheduler.sv trk_track_table.sv trk_sram_256x64.sv \
  trk_sram_256x48.sv trk_clock_gate.sv)
UNIT_SCHEDULER_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v

# Vectors from the reference model
$(UNIT_SCHEDULER_VECTORS): model/scheduler_vectors.py model/elbe_trk_model.py model/test_model.py
	mkdir -p $(@D)
	python3 model/scheduler_vectors.py --out $@

# Bench on the RTL in UNIT_RTL
unit-scheduler: $(UNIT_SCHEDULER_VECTORS)
	mkdir -p $(dir $(UNIT_SCHEDULER_LOG))
	$(call simulate,trk_scheduler_tb,tb/trk_scheduler_tb.sv $(UNIT_SCHEDULER_RTL) $(UNIT_SCHEDULER_MODELS),+vectors=$(UNIT_SCHEDULER_VECTORS),$(UNIT_SCHEDULER_LOG))
	tail -1 $(UNIT_SCHEDULER_LOG) | grep -q "BENCH PASS"

# Each patch, on its own copy of the RTL, must add a mismatch to those of the
# unchanged RTL, or stop the bench where the unchanged RTL does not stop.
UNIT_FAULTS := build/unit_faults
UNIT_SCHEDULER_FAULTS := $(sort $(wildcard tests/unit_faults/scheduler_*.patch))

unit-scheduler-faults: $(UNIT_SCHEDULER_VECTORS)
	@test -n "$(UNIT_SCHEDULER_FAULTS)" || { echo "FAIL: no scheduler patches in tests/unit_faults"; exit 1; }
	@mkdir -p $(UNIT_FAULTS)
	@echo "unchanged RTL"; \
	$(MAKE) --no-print-directory unit-scheduler UNIT_SCHEDULER_LOG=$(UNIT_FAULTS)/scheduler_unchanged.log \
	  > $(UNIT_FAULTS)/scheduler_unchanged.make.log 2>&1; \
	base=$$(grep -E "^BENCH (PASS|FAIL)" $(UNIT_FAULTS)/scheduler_unchanged.log | tail -1); \
	test -n "$$base" || { echo "FAIL: the unchanged RTL gave no verdict, see $(UNIT_FAULTS)/scheduler_unchanged.log"; exit 1; }; \
	echo "unchanged RTL: $$base"; \
	caught=0; total=0; \
	for patch in $(UNIT_SCHEDULER_FAULTS); do \
	  name=$$(basename $$patch .patch); work=$(UNIT_FAULTS)/$$name; total=$$((total + 1)); \
	  rm -rf $$work; mkdir -p $$work; cp -r rtl $$work/rtl; \
	  patch -d $$work -p1 --forward --batch --quiet < $$patch || { echo "FAIL: $$name does not apply"; exit 1; }; \
	  $(MAKE) --no-print-directory unit-scheduler UNIT_RTL=$$work/rtl UNIT_SCHEDULER_LOG=$$work/sim.log > $$work/make.log 2>&1; \
	  if verdict=$$(python3 tb/bench_mismatches.py caught --base $(UNIT_FAULTS)/scheduler_unchanged.log --log $$work/sim.log); then \
	    caught=$$((caught + 1)); \
	  fi; \
	  echo "$$name: $$verdict"; \
	done; \
	echo "$$caught of $$total scheduler faults caught"; \
	test $$caught -eq $$total
