First placement, three lanes
============================

Both levels were placed from the committed scripts with
``make place-lane-full abstract-lane place-top images check-floorplan``
(8 threads, slow corner, 5% derates, 250 ps setup uncertainty, scan flops
swapped after the floorplan and chains stitched after global placement). The
lane was placed, repaired and given its clock tree, its abstract and timing
views were written one corner a session, and the top was placed with the
three lanes as macros and routed globally for the congestion map.

Outline
-------

The scripts size both outlines from the netlists' cell areas, as the
Elbe-TRK floorplan derives.

=========  ======================================  =========================
level      outline                                  utilization
=========  ======================================  =========================
lane       479.04 x 563.22 um                       67.1% placed
top        die 2,479.68 um, core 1,753.92 um        56.3% placed and repaired
=========  ======================================  =========================

Timing
------

==============================  ============  =====
stage                           worst slack   TNS
==============================  ============  =====
lane, placed and repaired       +1.261 ns     0
lane, behind its clock tree     +1.231 ns     0
top, placed and repaired        +0.478 ns     0
top, after global route         +0.237 ns     0
==============================  ============  =====

Both levels are inside the 5% target (no worse than -0.38 ns). The worst
top path runs from the measurement FIFO's SRAM into the popped-record
register, where the SRAM's 5.4 ns clock-to-output leaves about 1.3 ns for a
long wire and a multiplexer::

  u_meas_fifo.popped_record[17]/D   required 6.942  actual 6.706  slack 0.237
  u_fll.error_k2[23]/D              required 6.915  actual 6.442  slack 0.473

In the lane the worst paths end in the pilot dump and the mixer at about
+1.23 ns. The NCO's one-cycle accumulators close with margin after
placement, although synthesis with ideal clocks and no repair had shown
them 0.80 ns short.

Congestion
----------

Global routing kept 30% of each signal layer back for the detailed router.
981 gcell edges exceed that reduced capacity by 1,315 tracks, and every one
still has free tracks, so no edge is over its full capacity. The hot spots
lie at the east pin field of the middle lane and at the corners of the SRAM
pin rows (doc/img/elbe_trk_congestion.png). The centre strip itself is not
congested.

Checks of the flow
------------------

``make check-floorplan`` passed on both placed levels: utilization, pin
sides, macro orientation, keep-outs, the four chains within 10% of their
mean (459 flops in each lane segment, 2,395 or 2,396 in each chain), and the
test enable of both lane clock gates on ``scan_en``. It was seen to fail on
a copy of the lane DEF with ``sample_i[0]`` moved to the east edge
("sample_i[0] on ['east'], wanted west", exit 1). The placement stage was
seen to stop on a port name that matches nothing in the SDC, on 105
unconstrained endpoints with the result output delays removed, on an SRAM
moved onto another and on an SRAM supply pin left open.

What was not run
----------------

The top's clock tree, hold at the fast corner, detailed routing and every
sign-off check that needs a routed layout. The net with the largest fanout
(3,808 pins) is still unbuffered at global route and gets its buffer tree in
the routing pass.
