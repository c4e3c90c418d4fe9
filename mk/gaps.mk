# Long chip runs and the sample time wrap

.PHONY: gaps-run wrap-run gaps-faults wrap-faults

UNIT_RTL ?= rtl
UNIT_FAULTS ?= build/unit_faults
GAPS_OUT ?= build/gaps
GAPS_RTL = $(patsubst rtl/%,$(UNIT_RTL)/%,$(TOP_RTL))

# Check that the last line of a bench log is BENCH PASS: $(call bench_passed,LOG)
bench_passed = tail -1 $(1) | grep -q "BENCH PASS"

# The chip from its reset over 2.5 s of sample time. The chip runs in two states
# by default, because in four states (GAPS_STATES=4) the run takes an hour.
GAPS_STATES ?= 2

gaps-run:
	mkdir -p $(GAPS_OUT)
ifeq ($(GAPS_STATES),4)
	$(call simulate,elbe_trk_tb,$(GAPS_RTL) $(BENCH) $(KIT_MODELS),+test=gaps $(BENCH_ARGS),$(GAPS_OUT)/gaps.log)
else
	$(call simulate_two_state,elbe_trk_tb,$(GAPS_RTL) $(BENCH) $(KIT_MODELS),+test=gaps $(BENCH_ARGS),$(GAPS_OUT)/gaps.log,elbe_trk_tb.dut)
endif
	$(call bench_passed,$(GAPS_OUT)/gaps.log)

# The sample time preset near 2^32, in four states
wrap-run:
	mkdir -p $(GAPS_OUT)
	$(call simulate,elbe_trk_tb,$(GAPS_RTL) $(BENCH) $(KIT_MODELS) +define+ELBE_TRK_TIME_PRESET,+test=wrap $(BENCH_ARGS),$(GAPS_OUT)/wrap.log)
	$(call bench_passed,$(GAPS_OUT)/wrap.log)

# Run one target on a copy of rtl/ with each patch of a kind, which must fail:
# $(call seen_failing,TARGET,PATCHES)
define seen_failing
	@caught=0; missed=0; \
	for patch in $(2); do \
	  fault=$$(basename $$patch .patch); \
	  copy=$(UNIT_FAULTS)/$$fault; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/rtl; \
	  patch -s -d $$copy -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	  echo "== $$fault: $(1) on $$copy/rtl"; \
	  if $(MAKE) --no-print-directory $(1) UNIT_RTL=$$copy/rtl GAPS_OUT=$$copy > $$copy/make.log 2>&1; then \
	    missed=$$((missed + 1)); echo "== $$fault passed, not caught"; \
	  else \
	    caught=$$((caught + 1)); echo "== $$fault caught:"; \
	    grep -m 4 "BENCH FAIL" $$copy/make.log | sed 's/^/   /'; \
	  fi; \
	done; \
	echo "$$caught caught, $$missed missed"; \
	test $$caught -gt 0 && test $$missed -eq 0
endef

wrap-faults:
	$(call seen_failing,wrap-run,$(wildcard tests/unit_faults/wrap_*.patch))

# Each gaps run takes about seven minutes
gaps-faults:
	$(call seen_failing,gaps-run,$(wildcard tests/unit_faults/gaps_*.patch))
