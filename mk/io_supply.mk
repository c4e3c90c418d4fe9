# I/O supply currents of the output pads

.PHONY: io-supply

IO_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
IO_PAD_LIST ?= build/pads/elbe_trk_pads.csv
IO_ACTIVITY ?= $(SIGNOFF_DIR)/elbe_trk/activity/activity.tcl
IO_SUPPLY_TABLE ?= build/pads/io_supply.rst

# Every output drives 10 pF. The SPI clock bounds spi_miso at 20 MHz, and in
# shift mode an output toggles at half the edges of the 25 MHz shift clock.
# The c2p transitions are those of the pad ring's budgets (0.5 ns slow, 0.2 ns
# fast), and the slow one stands in at the typical corner.
io-supply: $(IO_PAD_LIST)
	python3 scripts/io_supply.py \
	  --typical $(IO_LIBERTY)/sg13g2_io_typ_1p2V_3p3V_25C.lib --fast $(IO_LIBERTY)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
	  --pads $(IO_PAD_LIST) --activity $(IO_ACTIVITY) --load-pf 10 --spi-clock-mhz 20 \
	  --shift-clock-mhz 25 --shift-toggle-fraction 0.5 --c2p-typical-ns 0.5 --c2p-fast-ns 0.2 \
	  --out $(IO_SUPPLY_TABLE)
