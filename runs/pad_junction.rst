Markers where a bond pad meets its pad cell
============================================

The chip's sign-off treats the pad cells and bond pads as black boxes and
leaves 747 markers of the kit's rules Pad.fR_M2 to Pad.fR_TM2 unjudged at
the edge where each bond pad meets its pad cell. This record finds their
cause. 434 of them (every Pad.fR_M2 marker) come from the bond pad cell
that the chip's GDS is streamed with, the flow platform's
``bondpad_70x70``. The other 313 come with the kit's pad cells placed as
the kit places them. A stream with the kit's own bond pad removed the 434,
but the chip's whole sign-off then failed, so the platform's bond pad was
put back (section Sign-off with the kit's bond pad).

The rule
--------

Pad.fR is a recommended rule of the SG13G2 Layout Rules, section 6.9 Pad
Dimensions: the metal that leaves a pad on Metal(n), TopMetal1 or
TopMetal2 should run at least 7.00 um before it narrows or ends (its exit
length). Recommended rules are not mandatory (section 4.1 Design Rule
Terminology). The kit's deck runs it only when recommended rules are on,
which the sign-off's run asks for (``no_recommended=false``). There the pad
is Passiv and dfpad and TopMetal2 together. On each metal the shapes that
touch a pad, less dfpad, form the exit. Their edges on the dfpad outline are
pulled 7 um into the exit, and whatever part of that band the metal does
not cover is a marker.

Where the markers are
---------------------

The sign-off's BEOL run (``back.lyrdb`` of the chip's last whole run) holds
these markers and no other:

==========  =======
rule        markers
==========  =======
Pad.fR_M2   434
Pad.fR_M3   56
Pad.fR_M4   56
Pad.fR_M5   56
Pad.fR_TM1  56
Pad.fR_TM2  89
==========  =======

Every marker lies 3 to 7 um inside the outer edge of a pad cell, across the
70 um width of its bond pad. For example, the south pads' outer edge is at
y = 140 um and their markers are 70 x 4 um at y = 143 to 147 um::

  Pad.fR_M3  polygon: (372,143;372,147;442,147;442,143)
  Pad.fR_TM2 polygon: (372,143;372,147;374.5,147;374.5,143)

The kit's pad cells carry their ``pad`` pin as a 70 x 3 um strip on Metal2
to TopMetal2 along the outer edge, at x = 5 to 75 um. Metal3 to TopMetal2
stop at the end of that strip, so the exit on these layers is 3 um long
wherever a bond pad abuts it. On Metal2 the cell's own metal goes on inward
with gaps, which leaves several markers per pad.

How the kit places the bond pad
-------------------------------

The kit's configuration for its I/O library
(``libs.tech/librelane/sg13g2_io``) places ``bondpad_70x70`` at
(5.0, -70.0) um from every ``sg13g2_IOPad*`` cell, 140 um of pad row
offset from the die edge. The flow platform's pad script uses the same
offset. In the chip's routed DEF all 56 bond pads sit at exactly this
offset in their pad cell's frame, so the placement and orientation agree
with the kit.

The bond pad cells differ. The platform's ``bondpad_70x70.gds``, which the
stream read until now, covers the whole 70 x 70 um on Metal2 to TopMetal2
with Via2 between Metal2 and Metal3. The kit's generator
(``libs.tech/klayout/tech/scripts/bondpad.py`` with ``diameter=70.0``
``shape=square``) draws Metal3 to TopMetal2 only, because the bond pad's
lowest metal is Metal3 by default in the kit's technology settings. Its
cell is drawn about its centre, while the LEF and the platform's GDS have
the origin at the lower left corner.

One pad of each kind
--------------------

``scripts/pad_junction.py`` builds one pad cell and its bond pad for each
of the six pad cells of the chip, in two ways: the kit's bond pad at the
kit's offset, and the platform's bond pad at the offset read from the
chip's DEF. It then runs the kit's deck on each pair, restricted to the
pad table, in flat mode and with the sign-off's switch for recommended
rules. Finally it scales each pair by the number of such pads in the DEF.

::

  $PYTHON_EXE scripts/pad_junction.py --out build/padjunction/junction \
      --signoff build/signoff/elbe_trk/drc/back.lyrdb

===================  ==========  =========  ==========  =====================
pad cell             chip pads   M2, kit    M2, stream  M3, M4, M5, TM1, TM2
===================  ==========  =========  ==========  =====================
sg13g2_IOPadIn       26          0          3           1, 1, 1, 1, 1
sg13g2_IOPadOut16mA  8           0          6           1, 1, 1, 1, 1
sg13g2_IOPadVdd      7           0          24          1, 1, 1, 1, 4
sg13g2_IOPadVss      7           0          4           1, 1, 1, 1, 1
sg13g2_IOPadIOVdd    4           0          24          1, 1, 1, 1, 4
sg13g2_IOPadIOVss    4           0          4           1, 1, 1, 1, 1
===================  ==========  =========  ==========  =====================

Metal3 to TopMetal2 give the same count with either bond pad. The two
supply cells with four TopMetal2 markers have their TopMetal2 slotted
behind the strip. Scaled by the chip's pads, the pairs give exactly the
sign-off's 747 markers with the platform's bond pad (434, 56, 56, 56, 56,
89) and 313 with the kit's (0, 56, 56, 56, 56, 89), so every marker of the
sign-off comes from the junction alone.

The script stops with a non-zero exit when the kit's deck, pad cell,
configuration or DEF is missing, when the deck does not log every Pad.fR
rule, or when its report is missing or holds an item that it cannot
count. It was seen to fail on a pad cell name that the kit does not have
(``--cells sg13g2_IOPadNope``, exit 1, ``no cell sg13g2_IOPadNope in
.../sg13g2_io.gds``). It also failed during writing, when the deck was
given a relative report path. The deck exited 0 after an error and wrote
no report, and the script stopped on ``no report``.

Trial fix
---------

A version of ``flow/top/stream.py`` no longer read the platform's
``bondpad_70x70.gds``. It runs the kit's bond pad generator into the
output's folder, copied that cell into ``bondpad_70x70`` and moved it by
(35, 35) um to the LEF's origin. The placement was unchanged.

The chip was streamed again from the signed-off routed DEF into
``build/padjunction/stream/6_merged.gds`` with the environment of the
``6_merged.gds`` rule, and the same pad table was run on it and on the
signed-off ``build/pd/elbe_trk/6_merged.gds``::

  PLATFORM_DIR=$FLOW_HOME/platforms/ihp-sg13g2 DEF=build/pd/elbe_trk/6_final.def \
    LANE_VIEWS=build/pd/trk_lane LANE_GDS=build/pd/trk_lane/6_final.gds \
    GDS=build/padjunction/stream/6_merged.gds python3 flow/top/stream.py
  $PYTHON_EXE scripts/pad_junction.py --out build/padjunction/before \
    --chip build/pd/elbe_trk/6_merged.gds
  $PYTHON_EXE scripts/pad_junction.py --out build/padjunction/after \
    --chip build/padjunction/stream/6_merged.gds

The deck took 284 s on the signed-off stream (two threads) and 280 s on the
new one (one thread).

=====================================  ====  ====  ====  ====  ====  ====  =====
GDS                                    M2    M3    M4    M5    TM1   TM2   total
=====================================  ====  ====  ====  ====  ====  ====  =====
signed-off stream, platform bond pad   434   56    56    56    56    89    747
new stream, kit bond pad               0     56    56    56    56    89    313
=====================================  ====  ====  ====  ====  ====  ====  =====

The signed-off stream gives the same 747 markers as the sign-off's run on
the sealed and filled chip, so the seal ring and fill add none.

The new stream has 315 cells like the old one, with 56 bond pads of
70 x 70 um at the same places.

What was not checked
--------------------

The new stream was not sealed, filled or run through the sign-off, so its
LVS, its density and the sign-off's drc check are not measured. The bond
pad's LEF still declares Metal2 in its pin and obstruction, which the
router respects and which no longer has metal under it in the GDS.
Without the bond pads' Metal2, the 800 um windows over the pad ring keep
at least 31.6% Metal2 coverage, against the 25% of rule M2Fil.h. This was
counted on the signed-off ``6_final.gds`` with its fill, less the bond
pads' outline, in windows stepped by 400 um. The worst of them, with its
lower left corner at (0, 400) um, has 36.6% now.

The sign-off's drc note places no other marker at a junction inside a
black box. One of its extra rule runs (``extra5.lyrdb``) does hold 261
minimum-area markers (214 of M2.d, 37 of M3.d, 10 of M4.d) inside the
three lanes, which the lane's own sign-off does not report. They are
not at a pad. Three of them were looked up in the chip's checked layout
(``drc/checked.gds`` of that run) and in the lane's GDS: each is a lane
wire stub of 0.2 x 0.52 um whose via cells (``VIA_Via1_YY``,
``VIA_Via2_YX``) complete it in the lane's GDS but do not stand beside it
in the chip's checked layout, where the lane is a black box. The lane's own
whole sign-off, which checks the lane with all its cells and the extra
rules, reports no minimum-area marker. These markers are therefore taken as
an effect of the black box, not as faults of the layout, and were not
traced further.

The remaining 313 markers follow from the kit's pad cells, whose strip is
3 um long, against a recommended 7 um. Removing them would take a pad cell
with a longer strip on Metal3 to TopMetal2, or metal of the chip's own
drawn over the pad cell, and was not attempted.

Sign-off with the kit's bond pad
--------------------------------

The chip's fifth whole sign-off run (``signoff run signoff/elbe_trk.toml -j 8
--record``) streamed with the kit's bond pad. Everything but drc and lvs
passed. With its GDS no longer the platform's, the bond pad is no longer
one of the kit's black boxes, so the 313 markers at the junctions were
judged, and lvs compared the cell with its LEF::

  FAIL  lvs   24 of 26 items passed
        gds/macros: 1 macros differ from their own GDS files: bondpad_70x70
        macro/bondpad_70x70: 1 faults at the macro's edge: the LEF pin pad has no Metal2 under it
  FAIL  drc   3 of 8 items passed
        rule/Pad.fR_M3: 56, Pad.fR_M4: 56, Pad.fR_M5: 56, Pad.fR_TM1: 56, Pad.fR_TM2: 89

The platform's bond pad was streamed again (the kit's deck then leaves the
747 markers unjudged, as before). Removing the Metal2 markers for good needs
a bond pad view of the project's own, LEF and GDS without Metal2, and a 7 um
exit on Metal3 to TopMetal2 at each junction, which the kit's pad cells do
not give. Neither was attempted, so the 747 recommended-rule markers stay
in the GDS and are listed among the known weaknesses.

