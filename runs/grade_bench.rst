Release 1.3: the fade case at 1.111 ns
======================================

Release 1.3's design description states ``clk`` at 1.111 ns, and sign-off runs
every bench run at that period with ``pclk`` at 10 ns. The ``fade`` case queues
a ``STATUS.RLS_LIMITED`` clear that must reach the registers in the cycle of the
case's last limited update, where the event wins and the bit stays set. Two
figures of the case generator place that clear. ``CLEAR_DELAY`` holds the beats
back before the second frame after the return, and ``CLEAR_SAMPLE`` is the beat
into data symbol 10 of that frame after which the clear is queued. Both were
found at release 1.1's ratio, where a beat of 8 cycles lasts exactly one
``pclk`` cycle. At 1.111 ns the locked case lands the clear 7 cycles after the
update, the bit is cleared, and sign-off's bench on release 1.2's RTL fails::

   PASS  design       14 of 14 items passed, 5 s
   FAIL  bench        15 of 16 items passed, 20 s
           fail run/case=fade: BENCH FAIL APB read of 0x00c (stimulus line 14874): expected 0x00000010 under mask 0x00000018, read 0x00000000, after: [154156.6 ns] APB reset for 5 pclk cycles

The failing read is the one after the second frame. It is queued just before
the APB reset and completes after it, which is why the message names the reset.

Finding the figures again
-------------------------

The figures were found as at release 1.1, in runs of the RTL.
``make grade-fade-timing`` builds the grade's bench with a probe bound beside
it, which prints the ``clk`` cycle of every ``RLS_LIMITED`` event and clear at
the registers. It writes candidate cases from the copy's generator with the two
figures set, runs each at the description's period and compares the last event
with the timed clear. The delay was swept over one ``pclk`` period (0 to 8
cycles) and the beat over 816 to 832 samples, 45 candidates in 43 s with three
threads. Only a delay of 4 cycles with the beat at 824 samples puts the clear
into the update's cycle. The same sweep at 1.25 ns (delays 0 to 7) finds
release 1.1's delay of 6 with 824 alone, so the method gives back the locked
figures at the old ratio. Across delays 0 to 8, the beat before 824 puts the
clear 1 to 9 cycles ahead of the update and the beat after it 7 to 15 cycles
behind, so no other beat reaches it. A wider sweep from a scratch script
(delays 0 to 17, beats 800 to 848 samples) found the same, with a delay of 13
as the repeat one ``pclk`` period later.

.. list-table:: Clear minus update in ``clk`` cycles, beat at 824 samples
   :header-rows: 1

   * - ``CLEAR_DELAY``
     - 1.111 ns
     - 1.25 ns
   * - 0
     - +4
     - -2
   * - 1
     - +3
     - -3
   * - 2
     - +2
     - -4
   * - 3
     - +1
     - +3
   * - 4
     - 0
     - +2
   * - 5
     - -1
     - +1
   * - 6
     - +7
     - 0
   * - 7
     - +6
     - -1
   * - 8
     - +5
     - not run

``grade/bench_fade.patch`` changes ``CLEAR_DELAY`` from 6 to 4 and the sentence
of the figures' comment that says which ratio they hold for. ``CLEAR_SAMPLE``
stays 824, because the search found it again, so a diff against release 1.1's
generator shows one changed figure and the comment. ``grade/source.py``
regenerates ``fade`` from the patched generator in the grade's copy, writes a
note that the folder is generated beside the generator's own header, and stops
unless every file of the other cases is release 1.1's::

   grade-source: fade regenerated in 1.7 s, differs from release 1.1's in: case.txt stimulus.txt
   grade-source: 41 files of the 10 other cases are release 1.1's, byte for byte

The regenerated stimulus differs from the locked one in its ``D 6`` line alone,
which reads ``D 4``, and ``case.txt`` gives 158,633 cycles instead of 158,635.
The expected outputs are unchanged. ``make grade-source`` takes 2.3 s from an
empty build folder.

Results
-------

Sign-off ran ``--only design,bench`` (``make grade-bench``, ``THREADS=3``) on
commit ``1f4e173``. Every one of the twelve runs passed at the description's
period::

   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 15 s
   SIGNOFF PARTIAL naiad_rx_900 (not signed off): 2 passed; not run: lock, coverage, mutants, gatesim, ...

The probe shows the re-timed clear in the cycle of the last limited update, as
the locked case's clear was at 1.25 ns::

   fade-timing: delay   4 sample  824: last limited update at clk cycle 135200, timed clear at 135200, clear - update +0, BENCH PASS

Each case was also run at each ratio with the probe and the plusargs of
sign-off's runs, on release 1.2's RTL as the grade's copy holds it (no grade
RTL patch exists yet):

.. list-table::
   :header-rows: 1

   * - Case
     - Period
     - Last limited update
     - Timed clear
     - Result
   * - release 1.1's ``fade`` (delay 6)
     - 1.25 ns
     - cycle 134,226
     - cycle 134,226
     - ``BENCH PASS``
   * - release 1.1's ``fade`` (delay 6)
     - 1.111 ns
     - cycle 135,202
     - cycle 135,209
     - ``BENCH FAIL`` at line 14874, read 0
   * - re-timed ``fade`` (delay 4)
     - 1.111 ns
     - cycle 135,200
     - cycle 135,200
     - ``BENCH PASS``
   * - re-timed ``fade`` (delay 4)
     - 1.25 ns
     - cycle 134,224
     - cycle 134,226
     - ``BENCH FAIL`` at line 14874, read 0

Checks on bad inputs
--------------------

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - release 1.1's copy with one byte added to ``lambda/snr.hex``
     - ``grade-source: these files differ from release 1.1's cases:
       lambda/snr.hex``, exit 1
   * - the same copy without that file
     - ``grade-source: the copy's cases other than fade are not the files of
       release 1.1's``, exit 1
   * - a bench patch that also sets ``CLEAR_SYMBOL`` to 11
     - the generator refuses the case (``the last limited update is update 2
       of data symbol 10 in frame 14, not the one that the clear was timed
       for``) and ``grade-source`` stops
   * - ``make grade-fade-timing`` with ``--period 1.25`` on the re-timed case
     - ``no candidate meets the last limited update in one cycle at 1.25 ns``,
       exit 1

Open items
----------

* A clear that lands before the update passes the bench without testing the
  rule. At 1.111 ns a delay of 5 does so, and 20 of the 45 candidates pass the
  bench while one meets the update. Only the probe run shows the timing.
  Any grade RTL patch that adds a stage to the RLS engine or to the APB path
  moves the update, so ``make grade-fade-timing`` must be run again after it,
  with a sweep if the check fails.
* The bench's half period is rounded to whole picoseconds, so the runs apply
  1.112 ns (sign-off's ``clock/clk`` item says so). The figures hold for that
  applied period, which sign-off and the probe runs share.
* Coverage, mutants, ``lock`` and the gate-level runs were not made at the new
  period. The locked ``fade`` case in release 1.1's and 1.2's cases still says
  nothing of its 1.25 ns ratio, since those files are not edited here.
