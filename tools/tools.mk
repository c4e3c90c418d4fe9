# Tool commands

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
POPPY ?= poppy
LAYPNR ?= laypnr

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELLS_SLOW_LIB := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIBS := $(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist,$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
PADS_SLOW_LIB := $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

# Synthesis: $(call synthesize,TOP,OUT,SDC,SOURCES,BLACKBOXES,PARAMETERS,BLOCK_LIBS)
define synthesize
	mkdir -p $(2)
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_SOURCES="$(4)" \
	SYNTH_BLACKBOXES="$(5)" SYNTH_PARAMETERS="$(6)" SYNTH_BLOCK_LIBS="$(7)" SYNTH_THREADS=$(THREADS) \
	$(GATESYN) tools/synth.tcl 2>&1 | tee $(2)/synth.log
endef

# Equivalence with the RTL: $(call equivalence,TOP,WORK,SOURCES,NETLIST,STAGES,CLOCKS,CONSTANTS,REMOVED_PORTS,BLACKBOXES)
define equivalence
	mkdir -p $(2)
	$(GATESYN) ref --top $(1) --threads $(THREADS) \
	  $(foreach lib,$(CELLS_SLOW_LIB) $(PADS_SLOW_LIB) $(SRAM_SLOW_LIBS),--lib $(lib)) \
	  $(foreach module,$(9),--blackbox $(module)) \
	  $(foreach port,$(8),--remove-port $(port)) \
	  --findings $(2)/ref.findings -o $(2)/ref.v $(3)
	python3 tools/eqcheck_job.py --work $(2) --top $(1) --reference $(2)/ref.v --netlist $(4) \
	  $(if $(5),--stages $(5)) --threads $(THREADS) \
	  $(foreach lib,$(CELLS_SLOW_LIB) $(PADS_SLOW_LIB) $(SRAM_SLOW_LIBS),--lib $(lib)) \
	  $(foreach clock,$(6),--clock $(clock)) \
	  $(foreach constant,$(7),--constant $(constant)) \
	  $(foreach port,$(8),--remove-port $(port))
	cd $$(realpath $(2)) && $(EQCHECK) --config job.yaml
	grep -h "Verdict" $(2)/eqcheck.log
endef

# Simulation of one bench run: $(call simulate,TOP,SOURCES,PLUSARGS,LOG)
define simulate
	$(POPPY) sim -nospecify --threads $(THREADS) $(2) --top $(1) $(3) 2>&1 | tee $(4)
endef

# Long bench run with one instance in two states and without delays, the bench in four:
# $(call simulate_two_state,TOP,SOURCES,PLUSARGS,LOG,INSTANCE)
define simulate_two_state
	$(POPPY) sim -nospecify --threads $(THREADS) --two-state=0 --two-state-scope $(5) \
	  --two-state-fast --two-state-untimed $(2) --top $(1) $(3) 2>&1 | tee $(4)
endef

# Place and route scripts run in the router's own Tcl shell
PNR_RUN = $(LAYPNR) -no_init -exit

# Names of the equivalence targets after the checker
.PHONY: eqcheck-lane eqcheck-lane-placed
eqcheck-lane: equiv-lane
eqcheck-lane-placed: equiv-lane-placed
