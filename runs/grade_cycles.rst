Cycle budgets of the 900 MHz grade
==================================

Run ``grade_cycles`` measured the RLS engine and the transform chain of
release 1.2's sources, the grade's copy of commit ``d8ee0ce`` with no grade
patch yet, to set the cycle cost of stages that release 1.3 may add. Cycle
counts do not depend on the period, so the runs used the simulator at the
design description's period.

RLS engine
----------

The RLS unit testbench ran at every count from 12 to 20, driven on the falling
edge as ``grade/unit/rls/run.sh`` drives it, in a copy that also printed the
shortest interval between update starts (not kept). Every case passed at every
count, and ``grade/unit/rls/run.sh`` gives the same figures at 12, 16 and 20.

=======  ======  ================  ========================  =========================
Kernels  Update  Interval, symbol  Interval across the send  Four updates and the send
=======  ======  ================  ========================  =========================
12       131     140               156                       576
13       134     143               159                       588
14       166     175               193                       718
15       170     179               197                       734
16       190     199               219                       816
17       194     203               223                       832
18       236     245               267                       1,002
19       241     250               272                       1,022
20       266     275               299                       1,124
=======  ======  ================  ========================  =========================

The locked RLS unit testbench fails its weight checks on release 1.2's sources
at every count, while releases 1.0 and 1.1 pass it with the same cycle figures::

   ERROR set 0 weight 2: got 0490 (1 times), expected 048f
   MEASURE kernels 12 update_cycles 131 interval_cycles 156 intervals 39
   FAIL: 12 weight sets checked, 48 updates, 0 reinitializations, 17 errors

It drives the unit and samples the weights on the rising edge of ``clk``, and
release 1.2's banks on gates fed from ``clk`` race it in the simulator. With
drive and checks on the falling edge, as in ``lp/unit/rls``, every case passes,
and ``lp/unit/rls`` passes 12 of 12 with the update and interval outputs equal
to release 1.1's in every cycle. The locked testbench stays as it is.

Trial copies with one MAC stage (``grade/unit/rls/mac_stage.patch``), one
reciprocal stage (``reciprocal_stage.patch``), both, and a reciprocal of one
restoring step per stage (``STEPS_PER_STAGE = 1``, not kept) passed every case.
Update and longest interval:

=======  ========  ========  ==========  ========  ==============
Kernels  None      MAC       Reciprocal  Both      One step/stage
=======  ========  ========  ==========  ========  ==============
12       131, 156  137, 162  132, 157    138, 163  138, 163
16       190, 219  196, 225  191, 220    197, 226  197, 226
17       194, 223  200, 229  195, 224    201, 230
18       236, 267  241, 272  237, 268    242, 273
19       241, 272  246, 277  242, 273    247, 278
20       266, 299  271, 304  267, 300    272, 305  273, 306
=======  ========  ========  ==========  ========  ==============

The MAC stage costs 6 cycles up to 17 kernels and 5 from 18, where the a
priori error's steps cover the wait for the last group of ``g``. On the
top-level testbench's ``workload`` case the figure ``rls_update_cycles`` at
12 kernels went from 140 to 146 with the MAC stage and to 141 with the
reciprocal stage, and the case passed. A copy of the sources with ``KERNELS``
at 20 fails ``grade/unit/rls/run.sh`` at the built count (interval 299).

Transform chain
---------------

A probe bound to the transform sequencer and its bank ports (not kept) timed
the ``workload`` case's 64 symbol pairs:

=============================================================  =====================================
Step                                                           Cycles
=============================================================  =====================================
FFT, start to the hand-off of its result                       263
FFT end of the even symbol to the IFFT start (carrier)         166
IFFT, with 7 cycles that hand the references to the RLS        270
Even FFT start to odd FFT end                                  963, 965 in the first pair of a frame
Shortest distance from a word's write to the next pass's read  10
=============================================================  =====================================

A trial copy with one more stage between the butterflies and the bank write
ports passed ``workload`` with an FFT of 264 cycles, an IFFT of 271, a chain
of 966 (969) and a shortest distance of 9, so the passes stayed back to back.

Not run: the other eleven top-level cases on the trial copies, and a sustained
pair rate above 16 kernels, since the unit vectors space the symbols out there.
