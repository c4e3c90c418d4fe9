FLL loop gain on the basic case: can one setting meet both aims?
================================================================

Release 1.1 widened the FLL's gain range (Elbe-TRK specification, section
Loop gain). Two aims for the basic case were set for it:

* without noise, the first burst of each track removes at least 90% of its
  start error (+40 Hz and -30 Hz) at a recommended setting;
* with the case's noise, the median end error over the case's bursts is no
  worse than release 1.0's.

At the recommended setting (``FLL_CFG`` = 0xFFC01F1F) the first aim is met on
the case's stimulus (94.4% and 91.9%) and the second is missed on the case's
own noise draw, seed 1011: 2.44 Hz against 1.62 Hz over the later bursts
(Elbe-TRK reference model, section Loop convergence). This record asks
whether another setting, or a host that changes the setting after a track's
first burst, meets both, and why not.

What was run
------------

``runs/trials/loop_gain_study.py`` runs the release 1.1 reference model (the
patched copy that ``make eco-source`` writes) on the basic case's stimulus,
676 runs in 20 s on 8 processes. Its whole output is ``runs/loop_gain_study.txt``
(generated, with the command in its first line)::

   make eco-source
   python3 runs/trials/loop_gain_study.py --jobs 8 > runs/loop_gain_study.txt

The figures are for three lanes and the basic case's noise of 1.5 per
component. "Later median" is the median of the absolute end errors from the
second burst of each track on (ten bursts), as in the model's notes; "all
bursts" takes the first bursts too. Removal is ``1 - |end error| / |start
error|`` of a first burst, measured against the true frequency at the burst
end.

For the host sequence the study reads ``FLL_CFG`` at each burst's first
dump, as the RTL reads it at every dump, and fails a run where a write lands
while a loop runs (it did fail on a write moved 3,000 samples earlier, into
the first burst of track 200). The model's own files take ``FLL_CFG`` at the
lane's load; see "A difference between the model and the RTL" below. The
study changes none of the model's files.

Results
-------

**1. Where the case's draw lies.** Over 48 noise draws (seeds 1003 to 1050),
seed by seed on the same stimulus:

==========================  ============  ========  ===========  ===============
setting                     seed 1011     rank      mean of 48   smallest of 48
==========================  ============  ========  ===========  ===============
1.0's, 0xFFFF0F00           1.62 Hz       1 of 48   5.91 Hz      1.62 Hz
recommended, 0xFFC01F1F     2.44 Hz       3 of 48   5.48 Hz      2.16 Hz
==========================  ============  ========  ===========  ===============

Release 1.0's figure on seed 1011 is the smallest of all 48 draws. The
recommended setting is no worse than 1.0's on 32 of the 48 draws, and its
mean is 0.43 Hz lower. Over all bursts, first ones included, seed 1011 gives
2.68 Hz at 1.0's setting and 4.87 Hz at the recommended one; the means over
the 48 draws are 7.05 and 5.94 Hz.

**2. One setting.** 121 words on seed 1011: ESHIFT 0, 31 and 30 (``s`` = 0,
-1, -2), KF 14 and 15, K1 96 to 248 in steps of 8, and 1.0's word. Two
words remove at least 90% on both tracks without noise (K1 184 and 192 at
ESHIFT 31, KF 15). One word has a later median of 1.62 Hz or less: 1.0's own.
No word meets both. The closest below 1.62 Hz among the others is K1 168 at
ESHIFT 31 (1.94 Hz, 82.5% removal).

**3. An acquisition setting, then a tracking setting.** The host writes a
second word 256 samples after the last first burst ends, which lies before
the first dump of the next burst. With K1 184 or 192 at ESHIFT 31 for the
first bursts and 73 tracking words (ESHIFT 0 and 31, KF 13 to 15, K1 64 to
240 in steps of 16, and 1.0's word), no pair reaches 1.62 Hz on seed 1011;
the best is 2.44 Hz, the recommended word kept throughout. Over 24 draws
(1003 to 1026) a lower tracking gain makes the later bursts worse, not
better:

=================================  ==================  ================
tracking word after the first      later median,       seed 1011
bursts                             mean of 24 draws
=================================  ==================  ================
none (recommended word kept)       5.65 Hz             2.44 Hz
1.0's, 0xFFFF0F00                  6.44 Hz             3.07 Hz
K1 128, KF 15, ESHIFT 0            7.49 Hz             5.02 Hz
K1 128, KF 14, ESHIFT 0            7.34 Hz             6.07 Hz
=================================  ==================  ================

A first burst leaves a noise error of about the pilot's Cramer-Rao bound
(9.1 Hz rms), and a lower gain removes it more slowly than it cuts the noise
that each later burst adds. The rate fit over at most four noisy points
carries the error on to the next burst.

**4. Saturation of the error word.** Over 24 draws, the first bursts:

======================  =======  =====================  ============  ===================
setting                 noise    mean end error         mean removal  saturated error
                                 (+40 Hz, -30 Hz)                     words (pilot)
======================  =======  =====================  ============  ===================
1.0's                   none     +19.0 Hz, -10.4 Hz     59.0%         0.0%
1.0's                   1.5      +20.1 Hz, -12.5 Hz     54.0%         0.0%
recommended             none     +10.3 Hz, -3.2 Hz      80.8%         0.0%
recommended             1.5      +16.2 Hz, -7.1 Hz      67.4%         18.2%
======================  =======  =====================  ============  ===================

At ESHIFT 31 the cross product is doubled before it is saturated to 16 bits.
With the case's noise the error word of a pilot dump saturates 18% of the
time at the start of a track, so the loop corrects less than its gain
``G`` = 0.22 predicts: the mean first-burst removal falls from 81% without
noise to 67%. At 1.0's setting no error word saturates.

Conclusion
----------

On the case's own noise draw, no setting of ``FLL_CFG``, and no pair of an
acquisition and a tracking setting, meets both aims. Release 1.0's later
median on that draw (1.62 Hz) is the smallest of 48 draws, and no setting
studied came below it on that draw except 1.0's own. The second aim as set,
on one draw, therefore cannot be met by the loop gain; over 48 draws the
recommended setting is no worse than 1.0's on average (5.48 against 5.91 Hz)
and on 32 draws of 48. A smaller end error than the pilot's noise allows
needs a change of the estimator (longer pilots, or an estimate that spans
bursts), which is beyond a gain change.

The recommended setting stays 0xFFC01F1F; the study gives no reason to move
it. Nothing in the RTL, the model, the cases or the layout changed.

A difference between the model and the RTL
------------------------------------------

The RTL's FLL reads ``FLL_CFG`` at every dump, so a write takes effect at the
next dump of every lane. The reference model takes ``FLL_CFG`` with the
rest of the configuration at a lane's load. The two agree only where
``FLL_CFG`` is written while no lane is loaded. Every case writes it once,
before the first track, so no bench run saw the difference. In the basic
case's timing the next lane is loaded 512 samples before the previous burst
ends, so a host sequence like the one in 3 is not covered by the model as
it is. This holds for release 1.0 and 1.1 alike; the Elbe-TRK specification,
section Frequency-locked loop, now states the host rule.
