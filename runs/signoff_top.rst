First whole sign-off of the chip
================================

The chip was rebuilt from placement with ``make place-top route-top
gds-top`` and judged with ``signoff run signoff/elbe_trk.toml -j 8
--record``, after the lane's own whole run had passed
(``make signoff-top`` runs both in turn). The lane is judged by its routed
views, and its run under ``build/signoff/trk_lane`` passes.

Fixes between the first and the second whole run
------------------------------------------------

The first whole run of the chip passed timing, routing, grid, antenna, LVS,
power and IR drop, and left four items open:

- crossings: the top's chain ended on the first stage of the 1PPS
  synchronizer, whose output then also drove the scan input of the first
  lane (``stage 1 of 2 ... feeds gen_lane[0].u_lane.scan_in[0]``).
- equiv and rtl: the lanes' scan inputs were driven by the top's last scan
  flop rather than by the scan pads, as the RTL has them (``4 of 2764 macro
  inputs differ``).
- macros: the bond pads had no Liberty view and no model.
- drc: Metal2 to Metal5 density (below).

The chains now run from each scan pad through segment *k* of every lane in
the RTL's order and then through the top's band of flops to the scan output
pad, so the lanes keep the scan inputs that the RTL gives them, and no band
ends on a synchronizer's first stage. The scan inputs into the lanes are
listed as a static crossing, because the tester holds them still in
functional use and scan_en = 0 deselects them inside the lane. The scan
outputs are now bounded from every clock's flops, since the last flop of a
band may belong to the sample or SPI domain. The bond pad has a view and a
model of its own in ``views/``, with its pin an input as its LEF has it.
The scan shift simulation passes on the new chains (2,395 or 2,396 flops a
chain, 9,583 in all), and the floorplan check passes.

Results
-------

======================  =======================  =========================
figure                  first run                second run
======================  =======================  =========================
setup slack, slow       +0.256 ns                +0.105 ns
hold slack, fast        +0.088 ns                +0.088 ns
power (workload)        43.4 mW                  44.8 mW
failed or open checks   crossings, equiv, rtl,   drc
                        macros, drc
======================  =======================  =========================

The second run read the pending list as it stood before the fixes, so it
ended SIGNOFF FAIL: every failed check but drc failed only on a pending row
under which nothing fails any more, and those rows were then removed
(17 checks passed outright). Its only real miss is the density rule of the
fill, in 6 or 7 of the 800 x 800 um windows over the lane column::

  fail rule/M2Fil.h: 7 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler
       coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00'
       at (800.00, 1200.00) in elbe_trk ...

The lanes' GDS carries no metal fill, and the kit's fill script leaves
their outlines alone, so the windows over them stay short of 25%. The fix
is a fill of the lane's own GDS, which then needs the lane's sign-off again.
It stands in ``signoff/pending``.

What was not run
----------------

Flat timing of both levels with the routed parasitics was not repeated on
this layout, so the interface budget table of the pad ring is not yet shown
met in it. The stricter antenna deck on the chip's GDS was not run.
