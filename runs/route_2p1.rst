Chip route of release 2.1
=========================

The top's RTL of release 2.1 adds the late write queue (four entries of 72
bits, 224 flip-flops with its pointers and count), the FLL's own reset
synchronizer and the reset gating of the five SRAM enables. The chip was
placed and routed again with release 2.0's flow, on the same outline,
floorplan and lane.

The first route of the queued scheduler (with the port register of
runs/sram_reset.rst) ended with a setup slack of -0.122 ns on the router's
extraction at the slow corner. The routing stage's repair had read
+0.405 ns, and routing its changed nets again moved the worst path by half
a nanosecond. That path, ``u_predictor.gen_entry[0].taken_a[3]`` to
``gen_entry[1].taken_a[3]``, ran through a hold delay cell of 0.957 ns
(``sg13g2_dlygate4sd3_1``) and 0.46 ns of clock skew against it::

   2     0.033    0.232    0.957    4.836 ^ load_slew3645/X (sg13g2_dlygate4sd3_1)
   ...
                                    -0.122   slack (VIOLATED)

The ECO stage (``flow/top/eco.tcl``) now repairs setup on the routed
chip's extraction with a margin of 0.1 ns, and hold again with 0.1 ns,
before it adds the scan enable's delay cells, and routes the changed nets
again. On that layout the worst setup slack went from -0.122 to +0.010 ns.

==========================================  ==========  ==========  ================
layout                                      setup (ns)  hold (ns)   parasitics
==========================================  ==========  ==========  ================
queue and port register, routing stage      -0.122      +0.129      router
the same, after the ECO stage's repair      +0.010      +0.132      router
release 2.1 RTL, after the ECO stage        +0.226      +0.138      router
release 2.1 RTL, sign-off timing            +0.232      +0.090      sign-off
==========================================  ==========  ==========  ================

The last row is the sign-off command's slack check on the working build
(``--only slack,...``), before the release run.
