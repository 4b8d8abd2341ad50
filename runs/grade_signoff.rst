Whole sign-off of the 900 MHz grade
===================================

Release 1.3 is release 1.2's patched copy with ``clk`` at 1.111 ns, laid out
afresh by release 1.0's stages on release 1.0's outline, pins, pin order, grid
and feed points (``runs/grade_layout.rst``). This record gives the grade's
whole sign-off, the project's own checks on its layout and views, the
equivalence of its netlists, its sources' checks, and four further DRC seeds.
All were run on one machine with 15 cores, in the build ``naiad_rx_900``
beside release 1.0's, 1.1's and 1.2's builds.

Build
-----

``make grade-views`` at commit ``f9ba368`` rebuilt the grade from its sources
with 8 threads. Its database, DEF and GDS::

   6_final.odb  72ca3cfd6d7284e288c54c3f072aff5d975d825484f3871f625f1760fdb54cb9
   6_final.def  b36699e0a4df27ba7f0735b7cb17271aae7f0c3f7297e0d320a893adc1462094
   6_final.gds  8afaf71b446de1b0c73681f3a0ab5b171b30b955c3eec4130a20e94a331a214a

Run ``grade1`` did not record its checksums. This build's sign-off figures
(setup +45.2 ps, hold +10.3 ps, port register skew 16.6 ps, 101,214 logic
cells, 2,123 SLVT) are the ones that ``grade1`` gave, and the grade was not
laid out again after it. Once the grade's design description named its own
functional constraints (below), ``make grade-views`` was run again; it made
the same three files and the same views, byte for byte, and those views are
committed in ``views/grade_900/``.

Run ``grade2``: sdc fails on the shift mode's crossing bound
-------------------------------------------------------------

The first whole sign-off (``signoff run signoff/naiad_rx_900.toml ... -j 8
--record``) passed 29 checks and failed one::

   FAIL  sdc          22 of 23 items passed, 1327 s
           fail limits/shift: set_max_delay: 1.25 (at most 1.111)
           note: the design's flow.sdc names constraints/func.sdc, which the main [[mode]] does not list
   SIGNOFF FAIL naiad_rx_900 (not signed off): 29 passed; failed: sdc; not applicable: antenna, levels, faults, record

The shift mode read ``constraints/shift.sdc``, which takes the crossing
bound between ``clk`` and ``pclk`` from ``constraints/interfaces.sdc`` at its
default of release 1.2's 1,250 ps. The grade's limits allow no
``set_max_delay`` above its period. The bound is one functional core period
in both modes, so ``constraints/shift_900.sdc`` sets it to 1,111 ps and
sources ``shift.sdc``, and the grade's configuration reads that file in its
shift mode. No exception was added and none was widened. The layout is
unchanged: its shift session repairs hold alone and reads ``shift.sdc``, whose
only difference is that setup bound, while every crossing has no hold check.
The note was also taken up: ``grade/source.py`` writes
``constraints/func_900.sdc`` as the flow's constraints into the grade's
design description. The rows that ``--record`` wrote on this failing run
were discarded.

Run ``grade3``: SIGNOFF PASS
----------------------------

The same command on the same build, with those two changes, in 30 minutes at
``-j 8``::

   SIGNOFF PASS naiad_rx_900: 30 passed; not applicable: antenna, levels, faults, record

It renewed the grade's rows of ``runs/signoff.csv``. The log and the main
items of its report are in ``runs/signoff_grade3.txt``. Its figures beside
the requirements:

.. list-table::
   :header-rows: 1

   * - Figure (run ``grade3``)
     - Measured
     - Limit
   * - Setup, ``func`` at SS, TT, FF
     - +45.2, +181.4, +244.7 ps
     - at least 0, with 30 ps uncertainty and 5% OCV
   * - Setup, ``shift`` at SS
     - +822.7 ps
     - at least 0
   * - Hold, every mode and corner
     - +10.3 ps (FF), +14.8 ps (TT), +26.9 ps (SS)
     - at least 0, with 8 ps uncertainty
   * - Clock skew, port register skew, clock slew (TT)
     - 27.3, 16.6 and 32.6 ps
     - port register skew at most 62.5 ps (sign-off's bar), slew 60 ps
   * - Mean arrival of ``clk`` at SS
     - 323.5 ps
     - 
   * - Power on the workload at TT
     - 48.96 mW, of which 29.02 mW in the register files
     - goal 55.1 mW
   * - Static IR drop, VDD and VSS
     - 1.23% and 1.24% (8.59 and 8.71 mV)
     - at most 3%
   * - Synthesized cells, buffers and ties aside
     - 93,658 (94,338 in the netlist)
     - at most 100,000
   * - Placed logic cells, utilization
     - 101,214; 55.73%
     - 
   * - RLS update at 16 kernels, symbol
     - 248.9 cycles, 544 cycles
     - at most 320 and 544
   * - Crossing bound
     - 1.111 ns in both modes
     - at most 1.111 ns
   * - DRC in the drawn windows
     - 0 markers judged; 171,572 markers in 15 stock rules, not judged
     - no class of error beyond a stock block's

The worst setup path at SS is ``soft_ready`` to the soft-bit FIFO's index
(``u_carrier.u_fifo.second_index[5]``), and at TT and FF ``snr_ready`` to the
SNR report words, so the ready inputs set the margin of the grade, and both
meet their budgets without a register stage.

The expected power of the specification was 50.12 mW for 15,000 cells at
LVT, 3,000 at SLVT and 4,000 added cells. The layout has 16,017 LVT and 2,123
SLVT cells and 3,105 more logic cells than release 1.2's 98,109, and sign-off
measured 48.96 mW, 1.16 mW under the estimate and 6.14 mW under the goal.

Own checks
----------

Each own check of the release target ran on the grade's routed database,
netlist and views, with the grade's constraints (``FUNC_SDC``), and passed::

   scan_shift: PASS                      (eight chains, 2,524 to 2,525 flops on clk and 88 on pclk, none inverted)
   reset_x: PASS (rtl), PASS (netlist)   (every control output known after reset, 64 samples)
   own-check: slvt_share 2.10%(2123/101214) <=28% PASS
   own-check: starting_utilization 49.86% 49-50% PASS   (release 1.0's synthesis, whose outline the grade keeps)
   own-check: clk_skew 43.6ps <=111ps PASS
   own-check: clk_insertion 371.3ps(earliest_327.7ps) <=500ps PASS
   own-check: pclk_skew 9.2ps <=125ps PASS
   own-check: pin order, south pins in order, west pins, no shape on V7, M8, V8, M9, V9: PASS
   check-sdc-views: PASS, 5 models
   lef-view-check: PASS
   liberty-view-check: 850 (func) and 844 (shift) figures of each model within 2 ps or 1% of the block's: PASS
   lvs-netlist-check: PASS: 578771 instances, 423650 signal and 1157542 supply pins, 221 ports and 110309 nets agree
   macro-gate-check: PASS, 20 register file clock pins, each driven by its buffer below its own gate
   macro-clock: PASS, 20 of 20 register file clock pins within 25 ps of their flip-flops' mean arrival (-16.5 to +13.9 ps)

The own check's skew and insertion are on placement estimates; on the flow's
extraction of the routed database they read 46.9 and 347.4 ps
(``runs/grade_layout.rst``).

Equivalence
-----------

The grade changes no RTL: the RTL of its copy is release 1.2's, file for
file (``diff -r`` of the two copies' ``rtl`` folders is empty; the file lists
differ only in their folder). So the patched RTL is release 1.2's, and no
register moved. Its netlists were proved equal to it:

* ``make grade-equivalence`` (the flow's check of the placed netlist against
  the RTL, ``scan_en`` held at 0) ended ``EQUIVALENT``.
* Sign-off's ``equiv`` proved the routed netlist equal to the synthesized one
  at every register, output and register file input, and ``rtl`` compared the
  synthesized netlist with the RTL, 2,009 of 54,875 compare points resting on
  20,000 random cycles, as for the earlier releases.

Sources
-------

``make grade-verify`` (sign-off's ``lock``, ``design``, ``bench``,
``coverage`` and ``mutants`` on the grade's copy) passed each: the bench 16 of
16 items with the eleven locked cases and the re-timed ``fade``, lines 97.1%
and branches 95.0%, mutants 96.7% of all and 90% of control. The survivors are
18, 97 and 101, the same three as release 1.2's (``runs/lp_mutants.rst``), so
no new survivor needed a better unit bench. ``lock`` passed, 3 of 3 items.

DRC seeds
---------

Sign-off's DRC draws 76 of the die's 378 windows. Besides the whole run's
draw, seeds 1 to 4 ran on the same GDS, each in its own output folder, and
each passed with no marker judged (``runs/drc_seeds.rst``).
