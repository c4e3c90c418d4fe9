# Scheduler unit testbench

.PHONY: unit-scheduler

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

