# Release 1.1: functional ECO of the chip on the release 1.0 routed database

.PHONY: eco-source synth-eco cone-eco route-eco gds-eco signoff-eco images-eco

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/cases.patch eco/tb.patch
ECO_NETLIST := $(ECO)/synth/elbe_trk.v
PD_ECO := build/pd/elbe_trk_eco
ECO_RTL := $(call design_files,designs/elbe_trk_eco.json)

# Registers whose next state the change moves, and the spare cell groups
ECO_REGISTERS := u_fll.error[[]*
SKEW_PINS := u_fll.error[*]$$_DFF_PP0_/CLK
SKEW_CELL := sg13g2_buf_2
SKEW_FANOUT := 8
ECO_CHECK_PINS := u_fll.error[*]$$_DFF_PP0_/D u_fll.error_k*$$_DFF_PP0_/D
ECO_SLACK_TARGET := 0.30
SPARE_SHARE ?= 1.0
SPARE_PITCH ?= 330
SPARE_REACH ?= 200

# Copy the frozen RTL, model, cases and bench, and apply the patches
$(ECO_SRC)/applied.txt: $(ECO_PATCHES) $(TOP_RTL) $(wildcard model/*.py) $(BENCH) $(shell find tests/cases -type f)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl model tb $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch --forward -d $(ECO_SRC) < $$patch || exit 1; \
	done
	sha256sum $(ECO_PATCHES) > $@

eco-source: $(ECO_SRC)/applied.txt

$(ECO_RTL): $(ECO_SRC)/applied.txt

# Synthesize the changed RTL as the frozen design was synthesized
$(ECO_NETLIST): $(ECO_SRC)/applied.txt constraints/elbe_trk.sdc tools/synth.tcl
	$(call synthesize,elbe_trk,$(ECO)/synth,constraints/elbe_trk.sdc,$(ECO_RTL),trk_lane,,)

synth-eco: $(ECO_NETLIST)

# Cones of the changed registers, to be rebuilt in the routed database
$(PD_ECO)/cone.tcl: $(TOP_NETLIST) $(ECO_NETLIST) flow/eco/cone.py
	mkdir -p $(PD_ECO)/reports
	python3 flow/eco/cone.py --old $(TOP_NETLIST) --new $(ECO_NETLIST) --registers '$(ECO_REGISTERS)' \
	  --tcl $@ --report $(PD_ECO)/reports/cone.txt

cone-eco: $(PD_ECO)/cone.tcl

# The ECO stage: new cones, spare groups and supply pad straps on the
# release 1.0 database, then repair and routing of the touched nets
ECO_ENV = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS=$(PD_ECO) START_DB=$(PD_TOP)/6_final.odb CONE_TCL=$(PD_ECO)/cone.tcl \
  SDC=constraints/elbe_trk.sdc LANE_VIEWS=$(PD_LANE) ROUTE_THREADS=$(ROUTE_THREADS) \
  SPARE_SHARE=$(SPARE_SHARE) SPARE_PITCH=$(SPARE_PITCH) SPARE_REACH=$(SPARE_REACH) \
  SKEW_PINS='$(SKEW_PINS)' SKEW_CELL=$(SKEW_CELL) SKEW_FANOUT=$(SKEW_FANOUT) ECO_CHECK_PINS='$(ECO_CHECK_PINS)' ECO_SLACK_TARGET=$(ECO_SLACK_TARGET)

$(PD_ECO)/6_final.odb: $(PD_TOP)/6_final.odb $(PD_ECO)/cone.tcl flow/eco/eco.tcl flow/eco/spares.tcl \
                       flow/eco/pad_straps.tcl flow/top/corners.tcl flow/top/finish.tcl $(FLOW_COMMON)
	$(ECO_ENV) $(PNR_RUN) flow/eco/eco.tcl 2>&1 | tee $(PD_ECO)/6_eco.log

# The stage writes these with the database. The recipe makes make read their
# dates again after a new route, so that the GDS and the views follow it.
$(PD_ECO)/6_final.def $(PD_ECO)/6_final.v: $(PD_ECO)/6_final.odb
	@test ! $< -nt $@ || { echo "FAIL: $< is newer than $@"; exit 1; }

route-eco: $(PD_ECO)/6_final.odb

# GDS as the frozen chip's: merge, seal ring, the kit's fill and the second
# metal fill
$(PD_ECO)/6_merged.gds: $(PD_ECO)/6_final.def flow/top/stream.py $(PD_LANE)/6_final.gds
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< LANE_VIEWS=$(PD_LANE) LANE_GDS=$(PD_LANE)/6_final.gds GDS=$@ \
	  $(LAYOUT_PYTHON) flow/top/stream.py 2>&1 | tee $(PD_ECO)/6_merged.log

$(PD_ECO)/6_kitfill.gds: $(PD_ECO)/6_merged.gds
	die=$$(awk '/^DIEAREA/ {print $$7 / 1000}' $(PD_ECO)/6_final.def); \
	$(KIT_LAYOUT_ENV) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$$die -rd height=$$die -rd input=$< -rd output=$(PD_ECO)/6_sealed.gds 2>&1 | tee $(PD_ECO)/6_sealed.log
	$(KIT_LAYOUT_ENV) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/filler.py \
	  -rd output_file=$@ $(PD_ECO)/6_sealed.gds 2>&1 | tee $(PD_ECO)/6_fill.log

ECO_TOPUP_FILLS := $(foreach level,1 2 3 4 5,$(PD_ECO)/topup/metal$(level).gds)

$(PD_ECO)/topup/metal%.gds: $(PD_ECO)/6_kitfill.gds flow/top/fill_topup.py
	mkdir -p $(dir $@)
	$(LAYOUT_PYTHON) flow/top/fill_topup.py fill $< elbe_trk $* $(TOPUP_PITCH_$*) $@ 2>&1 | tee $(PD_ECO)/topup/metal$*.log

$(PD_ECO)/6_final.gds: $(PD_ECO)/6_kitfill.gds $(ECO_TOPUP_FILLS) flow/top/fill_topup.py
	$(LAYOUT_PYTHON) flow/top/fill_topup.py merge $< $@ $(ECO_TOPUP_FILLS) 2>&1 | tee $(PD_ECO)/6_topup.log

gds-eco: $(PD_ECO)/6_final.gds

# Pictures of the ECO's layout and of the spare groups
$(PD_IMAGES)/elbe_trk_eco_routed.png: $(PD_ECO)/6_final.gds flow/common/gds_image.py
	mkdir -p $(PD_IMAGES)
	$(LAYOUT_PYTHON) flow/common/gds_image.py $< elbe_trk $@ 1000 --no-fill

$(PD_IMAGES)/elbe_trk_spares.png: $(PD_ECO)/6_final.def flow/eco/spares_image.py
	mkdir -p $(PD_IMAGES)
	$(LAYOUT_PYTHON) flow/eco/spares_image.py --def $< --report $(PD_ECO)/reports/eco_spares.txt --reach $(SPARE_REACH) \
	  --lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
	  $(PD_LANE)/trk_lane.lef --out $@

images-eco: $(PD_IMAGES)/elbe_trk_eco_routed.png $(PD_IMAGES)/elbe_trk_spares.png

# Table of the spare groups for the hand-off notes
.PHONY: spare-table
$(PD_ECO)/reports/spare_table.rst: $(PD_ECO)/6_final.odb scripts/spare_table.py
	python3 scripts/spare_table.py $(PD_ECO)/reports/eco_spares.txt --out $@

spare-table: $(PD_ECO)/reports/spare_table.rst

# Sign-off of the ECO needs the changed netlist, the layout and the lane's views
signoff-eco: $(ECO_NETLIST) $(PD_ECO)/6_final.def $(PD_ECO)/6_final.gds abstract-lane
	signoff run signoff/elbe_trk_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/elbe_trk_eco

# The project's checks and the stricter antenna deck on the ECO's layout,
# with the ECO's sign-off results
ECO_CHECKS := CHECKS=build/checks_eco CHECK_TOP_DB=$(PD_ECO)/6_final.odb ROUTED_TOP_SPEF=$(PD_ECO)/6_final.spef \
  CHECK_TOP_SIGNOFF=$(SIGNOFF_DIR)/elbe_trk_eco INTERFACE_TABLE=doc/interface_timing_eco.rst \
  FLAT_RUN="make checks-eco" ANTENNA_GDS=$(PD_ECO)/6_final.gds

.PHONY: checks-eco antenna-strict-eco
checks-eco:
	$(MAKE) --no-print-directory checks $(ECO_CHECKS)

antenna-strict-eco:
	$(MAKE) --no-print-directory antenna-strict $(ECO_CHECKS)
