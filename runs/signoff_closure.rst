Sign-off closure and RTL freeze
===============================

Five more ``make signoff`` runs followed the first full sign-off. Each rebuilt
the block from synthesis to GDS (about 7 minutes) and then, unless it was cut
off or stopped, ran the whole sign-off with 8 jobs (about 45 minutes) and the
project's own checks.

Second run: reset crossings
---------------------------

The second run (commit ``89004aa``) carried the fixes of the first. Structure,
IR drop, exceptions, constraints, slack, clocks and routing then passed, and
the VSS drop fell below 3% once its feed points reached the east edge. One
check still failed:

::

   FAIL  crossings    fail reset/rst_n: rst_n reaches ... which is no flip-flop

Synthesis had folded the scan test-mode bypass of the reset synchronizer
(``test_mode ? rst_n : synchronized``) into the logic that the reset drives,
so the raw pin reached ordinary registers' data inputs through gates that the
functional mode's case analysis on ``test_mode`` could not cut. The bypass is
now one kit AND-OR cell with its inverters inside the synchronizer wrapper
(commit ``7190b58``). The run was cut off before drc, mutants and record had
reported, when its machine was replaced.

Third run: first pass
---------------------

The third run (commit ``595cfa3``, outline 262.44 x 131.22 µm) ended in
``SIGNOFF PASS``, 28 checks passed and six not applicable, and all of the
project's own checks passed:

::

   PASS  crossings    5 of 5 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS naiad_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +61.8 ps (SS), hold +8.2 ps (FF), clock skew 32.8 ps,
port skew 13.4 ps, IR drop 2.31% (VDD) and 2.50% (VSS), 83.6 mW, 104,572
placed cells. The mutation run drew two survivors that the earlier RTL did not
have (see ``mutants.rst``).

That outline came from the synthesis before the last two RTL fixes (14,084.3
µm² of cells). The frozen RTL synthesizes to 13,988.8 µm², for which 50%
gives a die height of 130.50 µm, or 130.68 µm in whole row pairs. The outline
was therefore frozen at 261.36 x 130.68 µm (commit ``fb23a4e``), and the
feed-point arrays were allowed a column up to 20 µm past the core's east edge,
so that the VSS array still reaches the carrier stage's register file.

Fourth and fifth runs: frozen outline
-------------------------------------

The fourth run (commit ``fb23a4e``) laid out the frozen outline in 6 minutes.
Before the hold ECO the flow read setup +108 ps and hold -15 ps, and the ECO's
613 hold buffers brought its hold estimate to +2 ps, with no routing
violation. Its sign-off was stopped at the start, because the testbench was
about to change (the new ``core_reset`` step that catches survivor 21), and a
sign-off run should judge one commit.

The fifth run (commit ``06501bd``) built the same layout and failed one
check:

::

   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 3.304 % (at most 3), 23.1 mV at u_sample_buffer.u_ram0.g_128x64.u_macro (5.26, 112.512)
   SIGNOFF FAIL naiad_rx (not signed off): 27 passed; failed: ir

On the 259.20 µm core the VSS array started 30 µm from the west edge, against
22 µm on the earlier outline, and the sample buffer's register file at the
west end drew its current through 30 µm of grid. VDD read 2.19%. Each array
now runs to 20 µm past both core edges, which gives VSS a column at
x = 3.08 µm (commit ``47a316d``). The grid is unchanged, so the layout is too,
and the routed netlists of final5 and final6 are identical.

.. list-table::
   :header-rows: 1

   * - Run
     - VSS feed columns
     - VSS drop
     - VDD drop
   * - final3 (262.44 µm die)
     - 23.08 to 223.08, and 259.08
     - 2.50%
     - 2.31%
   * - final5 (261.36 µm die)
     - 31.08 to 231.08, and 259.08
     - 3.30%
     - 2.19%
   * - final6 (261.36 µm die)
     - 3.08, 31.08 to 231.08, and 259.08
     - 2.15%
     - 2.19%

Sixth run: release
------------------

The sixth run (commit ``47a316d``) ended in ``SIGNOFF PASS``, 28 checks passed
and six not applicable, and every own check passed: all eight scan chains
shifted in simulation of the routed netlist, the four-state reset check
passed on the RTL and the netlist, and the layout checks held utilization
(49.86% at the start), SLVT share (0.28%), clock skew and insertion, pins and
the pin order file, and no shape above M7. It is the release run;
``signoff_final6.txt`` holds its summary lines and main items, and
``signoff.csv`` its record.

::

   PASS  ir           2 of 2 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS naiad_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The timing figures of final5 and final6 are those of one layout: setup +45.0
ps at SS, hold +7.8 ps at FF, clock skew 27.3 ps, port register skew 14.4 ps,
and a clock slew of 58.8 ps at TT, close to the 60 ps bar, on the leaf that
clocks the soft-bit port registers (``u_carrier.u_fifo.soft_data[19]``). Cell
area grew from 13,988.8 µm² after synthesis to 16,003.8 µm² after scan, the
clock trees, repair and hold buffers, so the routed utilization is 56.3%.
