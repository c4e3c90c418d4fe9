# Pad list and bonding diagram

.PHONY: pad-list pad-list-doc bonding-diagram bonding-diagram-doc bonding-diagram-7x7 bonding-diagram-7x7-doc

PADS := build/pads
PADS_DEF ?= $(PD_TOP)/6_final.def
PADS_GDS ?= $(PD_TOP)/6_final.gds
PAD_LEFS := $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef

PADS_LAYOUT := $(PADS_DEF) $(PADS_GDS)

# Pad list, held to the Pad order tables of the pad ring description
$(PADS)/elbe_trk_pads.csv $(PADS)/pad_list.rst &: $(PADS_LAYOUT) $(PAD_LEFS) doc/pads.rst scripts/pad_list.py
	mkdir -p $(PADS)
	$(LAYOUT_PYTHON) scripts/pad_list.py --def $(PADS_DEF) --gds $(PADS_GDS) $(addprefix --lef ,$(PAD_LEFS)) \
	  --order doc/pads.rst --csv $(PADS)/elbe_trk_pads.csv --rst $(PADS)/pad_list.rst

pad-list: $(PADS)/elbe_trk_pads.csv

pad-list-doc: $(PADS)/pad_list.rst
	cp $< doc/pad_list.rst

# Bonding diagram and wire figures on the assumed package
$(PADS)/bonding_diagram.png $(PADS)/bond_wires.csv &: $(PADS)/elbe_trk_pads.csv $(PADS_GDS) scripts/bonding_diagram.py
	$(LAYOUT_PYTHON) scripts/bonding_diagram.py --pads $(PADS)/elbe_trk_pads.csv --gds $(PADS_GDS) \
	  --run "make bonding-diagram" --image $(PADS)/bonding_diagram.png --wires $(PADS)/bond_wires.csv

bonding-diagram: $(PADS)/bonding_diagram.png

bonding-diagram-doc: $(PADS)/bonding_diagram.png
	cp $< doc/img/bonding_diagram.png

# Same on the smaller 7 x 7 mm body, held to the assumed wire limits
$(PADS)/bonding_diagram_7x7.png $(PADS)/bond_wires_7x7.csv &: $(PADS)/elbe_trk_pads.csv $(PADS_GDS) scripts/bonding_diagram.py
	$(LAYOUT_PYTHON) scripts/bonding_diagram.py --package 7x7 --strict --pads $(PADS)/elbe_trk_pads.csv --gds $(PADS_GDS) \
	  --run "make bonding-diagram-7x7" --image $(PADS)/bonding_diagram_7x7.png --wires $(PADS)/bond_wires_7x7.csv

bonding-diagram-7x7: $(PADS)/bonding_diagram_7x7.png

bonding-diagram-7x7-doc: $(PADS)/bonding_diagram_7x7.png
	cp $< doc/img/bonding_diagram_7x7.png
