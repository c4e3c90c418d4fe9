Bond wires against assumed assembly limits
==========================================

The bonding diagram of release 1.0 places the die on an assumed 8 x 8 mm
56-lead QFN, and its longest and steepest wires are 3.46 mm long at 44.6
degrees from the pad edge normal. No rule judged these wires. This record
states the limits that the diagram is now judged against, measures the
wires on the 8 x 8 mm body and on a smaller 7 x 7 mm body, and recommends
the smaller one. The hand-off views are unchanged.

Limits
------

No assembly house has been chosen, so the limits are assumptions for gold
ball bonding of a QFN, written into ``scripts/bonding_diagram.py`` and the
Elbe-TRK pad ring, section Pad list and bonding.

======================================  ==================================
limit (assumed)                         value
======================================  ==================================
wire                                    25 um gold, ball bond on the die
longest wire, in the plane              3.0 mm
largest angle from the pad edge normal  45 degrees
======================================  ==================================

The length limit is taken at the short end of the range that common QFN
assembly rules give for this wire, because wire sweep during moulding grows
quickly with length and the package house is not known. Where its rules
allow 3.5 mm or more, the 8 x 8 mm body meets the length limit too.

The script prints every wire outside the limits and a verdict line. With
``--strict`` it fails when a wire is outside them, and ``--max-length`` and
``--max-angle`` set other limits. ``--package 7x7`` draws the smaller
body, whose leads are assumed 0.2 x 0.4 mm at 0.4 mm pitch around a
5.2 mm exposed pad.

What was run
------------

Every run read the signed-off pad list (``build/pads/elbe_trk_pads.csv``)
and final GDS (``build/pd/elbe_trk/6_final.gds``) of the 1.0 build and wrote
into ``/var/cache/elbe_trk_wires/pads``.

1. The released script, to see that its output repeats:
   ``python3 scripts/bonding_diagram.py --pads build/pads/elbe_trk_pads.csv
   --gds build/pd/elbe_trk/6_final.gds --run "make bonding-diagram" --image
   .../released/bonding_diagram.png --wires .../released/bond_wires.csv``.
2. The changed script with the same arguments (the 8 x 8 mm default). Its
   PNG and CSV are byte for byte those of the 1.0 build (SHA-256
   ``9b6e19fe...`` and ``4c899c5f...``, the CSV equal to
   ``handoff/elbe_trk_bond_wires.csv``), so the hand-off views do not
   change.
3. The same on the smaller body, as ``make bonding-diagram-7x7`` runs it:
   ``--package 7x7 --strict --run "make bonding-diagram-7x7"``. Its picture
   is ``doc/img/bonding_diagram_7x7.png``.
4. ``make PADS=/var/cache/elbe_trk_wires/pads/maketest bonding-diagram-7x7``,
   to try the new target. It wrote the pad list again from the final DEF,
   equal to the 1.0 build's, and a wire table equal to that of run 3.

Results
-------

=========  ==============  ==============  ==============  =============
package    longest (mm)    steepest (deg)  shortest (mm)   within limits
=========  ==============  ==============  ==============  =============
8 x 8 mm   3.463 (pad 42)  44.6 (pad 1)    2.472 (pad 8)   40 of 56
7 x 7 mm   2.653 (pad 42)  42.2 (pad 1)    1.969 (pad 8)   56 of 56
=========  ==============  ==============  ==============  =============

The last lines of run 2 and run 3::

  outside the limits: pad 56 (IOVDD) to lead 56, length 3.453 mm over 3.00 mm
  smallest margin: length -0.463 mm (pad 42), angle +0.4 deg (pad 1)
  bond wires OUTSIDE LIMITS: 40 of 56 wires within 3.00 mm and 45.0 deg from the pad normal, package 8x8

  smallest margin: length +0.347 mm (pad 42), angle +2.8 deg (pad 1)
  bond wires WITHIN LIMITS: 56 of 56 wires within 3.00 mm and 45.0 deg from the pad normal, package 7x7

On the 8 x 8 mm body the 16 wires nearest the corners (pads 1, 2, 13 to 16,
27 to 30, 41 to 44, 55 and 56) are 3.20 to 3.46 mm long. Every angle is
within the limit, the steepest by 0.4 degrees. The bond pads of a side span
1.65 mm while its leads span 6.5 mm and end 3.6 mm from the die centre. The
7 x 7 mm body ends its leads 3.1 mm from the centre and spreads them over
5.2 mm, which shortens the corner wires by 0.81 mm and makes them
2.4 degrees less steep. No wires cross on either body.

Recommendation
--------------

The 7 x 7 mm body is recommended, because it brings every wire within both
assumed limits. It is a separate target and picture for now:
``make bonding-diagram-7x7`` (``build/pads/bonding_diagram_7x7.png`` and
``build/pads/bond_wires_7x7.csv``) and ``make bonding-diagram-7x7-doc``.
The default of ``make bonding-diagram``, and so the hand-off picture and
``handoff/elbe_trk_bond_wires.csv``, stay on the 8 x 8 mm body. When the
default is switched, the committed wire table must be written again
(``make handoff-commit``), and the sign-off compares it byte for byte.

Open items
----------

* The limits are assumptions, and the package, its lead frame and its
  assembly rules are not known. The wires must be checked against the real
  package drawing.
* Loop height, wire-to-wire clearance along the wire and the stitch on a
  0.2 mm lead were not computed.
* A change of ``scripts/bonding_diagram.py`` and ``mk/pads.mk`` changes the
  inputs line of the hand-off manifest, so ``handoff/MANIFEST`` is stale
  until it is written again. ``python3 scripts/manifest.py --check
  handoff/MANIFEST`` reported it so on the working tree of this record,
  where other new build inputs also count (105 files against 101).
