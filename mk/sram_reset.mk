# Reset sources of the registers that drive the track-table SRAMs
#
# A chip reset keeps the contents of the three track-state and two history
# SRAMs, so every register that reaches their enable, write, address or data
# pins must clear only from a reset asserted at a core clock edge. The check
# traces those pins back through the gates to their registers, and each
# register's clear back to its source. scan_mode and scan_en are held low in
# functional use.

.PHONY: sram-reset-check sram-reset-check-routed sram-reset-check-faults

SRAM_RESET_MACROS := $(foreach macro,ts0 ts1 ts2 history_low history_high,u_track_table.u_$(macro).u_macro)
SRAM_RESET_LIBS = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT_REF)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist,$(KIT_REF)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib) \
  views/bondpad_70x70.lib handoff/trk_lane_typ_1p20V_25C.lib

# Check one netlist: $(call sram_reset_check,NETLIST)
define sram_reset_check
	python3 scripts/sram_reset_check.py $(1) --liberty $(SRAM_RESET_LIBS) --macro $(SRAM_RESET_MACROS) \
	  --clock clk --static scan_mode scan_en
endef

# Synthesized netlist, with the lane as a black box
SRAM_RESET_NETLIST ?= $(TOP_NETLIST)

sram-reset-check: $(SRAM_RESET_NETLIST)
	$(call sram_reset_check,$(SRAM_RESET_NETLIST))

# Final netlist of the routed chip, with its buffers, scan flip-flops and ECO cells
sram-reset-check-routed: $(PD_TOP)/6_final.odb
	$(call sram_reset_check,$(PD_TOP)/6_final.v)

# Each patch, synthesized from its own copy of the RTL, must fail the check
SRAM_RESET_FAULTS := $(sort $(wildcard tests/check_faults/*.patch))
CHECK_FAULTS := build/check_faults

$(CHECK_FAULTS)/%/synth/elbe_trk.v: tests/check_faults/%.patch $(TOP_RTL) constraints/elbe_trk.sdc tools/synth.tcl
	rm -rf $(CHECK_FAULTS)/$*
	mkdir -p $(CHECK_FAULTS)/$*
	cp -r rtl $(CHECK_FAULTS)/$*/rtl
	patch -d $(CHECK_FAULTS)/$* -p1 --forward --batch --quiet < $<
	$(call synthesize,elbe_trk,$(CHECK_FAULTS)/$*/synth,constraints/elbe_trk.sdc,$(subst rtl/,$(CHECK_FAULTS)/$*/rtl/,$(TOP_RTL)),trk_lane,,)

sram-reset-check-faults:
	@test -n "$(SRAM_RESET_FAULTS)" || { echo "FAIL: no patches in tests/check_faults"; exit 1; }
	@mkdir -p $(CHECK_FAULTS); caught=0; total=0; \
	for patch in $(SRAM_RESET_FAULTS); do \
	  name=$$(basename $$patch .patch); work=$(CHECK_FAULTS)/$$name; total=$$((total + 1)); \
	  echo "$$name: synthesis of the patched RTL"; \
	  $(MAKE) --no-print-directory $$work/synth/elbe_trk.v > $(CHECK_FAULTS)/$$name.synth.log 2>&1 \
	    || { echo "FAIL: $$name does not apply or synthesize, see $(CHECK_FAULTS)/$$name.synth.log"; exit 1; }; \
	  if $(MAKE) --no-print-directory sram-reset-check SRAM_RESET_NETLIST=$$work/synth/elbe_trk.v > $$work/check.log 2>&1; then \
	    echo "$$name: not caught, see $$work/check.log"; \
	  elif grep -q "SRAM RESET CHECK FAIL" $$work/check.log; then \
	    caught=$$((caught + 1)); echo "$$name: caught, $$(grep -m1 '^  ' $$work/check.log | sed 's/^ *//')"; \
	  else \
	    echo "$$name: the check did not run, see $$work/check.log"; \
	  fi; \
	done; \
	echo "$$caught of $$total reset faults caught"; \
	test $$caught -eq $$total
