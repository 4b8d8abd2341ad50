First layout of the 900 MHz grade
=================================

Release 1.3 is release 1.2's patched copy, with the same RTL, clock gates and
footprint, synthesized and laid out with ``clk`` at 1.111 ns. Run ``grade1``
is ``make grade-layout`` at commit ``328ffa4`` with 8 threads, in the build
``naiad_rx_900`` beside release 1.0's and release 1.2's builds of the same
commit. Synthesis and every layout stage read ``constraints/func_900.sdc``
through ``FUNC_SDC``. The grade takes release 1.0's frozen outline, pins, pin
order, grid and feed points, and the tree stage gives it release 1.2's clock
structure: register file gates on taps above their BUFx12f leaves, bank
gates beside their banks, and each interface's port registers on a branch of
their own. No timing exception was added. The layout took 6 minutes from the
RTL to the GDS.

Release 1.0 and release 1.2 were rebuilt at the same commit, also with 8
threads, to show that they build as before:

=============  ===========================================  =====================================================================
Release        Database                                     sha256
=============  ===========================================  =====================================================================
1.0            ``naiad_rx/6_final.odb`` (``make finish``)    ``7da00c76b3a247c3a56cf78028c2c184b48748e21d5a5e98f378b8be4eaf2f75``
1.2            ``naiad_rx_low_power/6_final.odb``            ``ea7d2b758a069f9c5d97b361a254cbcd01991359ecd13c42076e9f8b91bf9d37``
=============  ===========================================  =====================================================================

Both are the checksums that these databases had before the change, at commit
``782b821``. Release 1.0's GDS is ``c65e014d…`` as before. Their views were
rebuilt at commit ``67cb49e``, which changed only this record. Release 1.0's
13 text views equal the committed ones in ``views``. Release 1.2's rebuilt
views equal the ones that its record run ``lp2`` wrote, which were committed
into ``views/low_power`` after this run.

Timing
------

Every figure below is the layout's own timing at SS in ``func`` against the
built tree, with the SDC's derates and uncertainty, on placement estimates
after the tree stage (``4_1_cts``) and on the flow's extraction of the routed
database (``6_final``). The figures come from ``make path-report``,
``make gate-report``, ``make macro-clock-report`` and ``make own-checks``,
each run with the grade's build and ``FUNC_SDC=constraints/func_900.sdc``.
Release 1.2 was timed the same way on its own routed build at both periods,
so that the 1.111 ns column shows what the grade started from.

The grade met setup at the first attempt, so no second layout was run. The
synthesis estimate missed 1.111 ns by 37 ps on the SNR report words' output
paths, and the placed design kept 31.0 ps of setup on ideal clocks. The tree
stage's repair, which swaps to LVT before it allows SLVT, took the worst
path from -3.6 ps to +40.0 ps and left 16.1% LVT and 2.2% SLVT cells::

   path-report: 4_1_cts, clk period 1111 ps, func_900.sdc
   path-report: setup worst 40.0 ps, TNS 0.0 ps
   path-report: hold worst 24.1 ps, TNS 0.0 ps
   path-report: 6_final, clk period 1111 ps, func_900.sdc
   path-report: setup worst 40.6 ps, TNS 0.0 ps
   path-report: hold worst 27.5 ps, TNS 0.0 ps

.. list-table::
   :header-rows: 1

   * - Figure (SS, ``func``)
     - Release 1.2 at 1.25 ns, routed
     - Release 1.2 at 1.111 ns, routed
     - Grade, after the tree
     - Grade, routed
   * - Setup worst, TNS
     - +21.7 ps, 0
     - -117.3 ps, -106,804 ps
     - +40.0 ps, 0
     - +40.6 ps, 0
   * - Hold worst
     - +32.7 ps
     - +32.7 ps
     - +24.1 ps
     - +27.5 ps
   * - Setup worst, ``u_carrier`` (failing ends)
     - +21.7 ps
     - -117.3 ps (641)
     - +40.5 ps
     - +40.6 ps
   * - Setup worst, ``u_rls``
     - +28.1 ps
     - -110.9 ps (534)
     - +45.3 ps
     - +41.7 ps
   * - Setup worst, ``u_transform``
     - +25.1 ps
     - -113.9 ps (240)
     - +40.0 ps
     - +41.8 ps
   * - Setup worst, ``u_volterra``
     - +25.4 ps
     - -113.6 ps (141)
     - +57.1 ps
     - +51.2 ps
   * - Setup worst, ``u_correlator``
     - +32.0 ps
     - -107.0 ps (54)
     - +53.7 ps
     - +68.1 ps
   * - ``snr_ready`` to the report words
     - +110.2 ps
     - -28.8 ps
     - +62.2 ps
     - +48.7 ps
   * - ``soft_ready`` to the FIFO's index
     - +52.6 ps
     - -86.4 ps
     - +52.0 ps
     - +40.6 ps
   * - Port register skew: sample, soft, SNR
     - 3.3, 9.5, 3.9 ps
     - 3.3, 9.5, 3.9 ps
     - 1.8, 9.7, 1.9 ps
     - 1.3, 8.7, 1.9 ps
   * - Vt mix: RVT, LVT, SLVT
     - 96.1%, 3.6%, 0.2%
     - 96.1%, 3.6%, 0.2%
     - 81.8%, 16.1%, 2.2%
     - 82.1%, 15.8%, 2.1%

After the tree the worst paths of the carrier stage, the RLS engine and the
transform engine lie between 40.0 and 45.3 ps. The worst routed path of the grade is
``soft_ready`` to ``u_carrier.u_fifo.second_index[5]``, with 40.6 ps, and
``snr_ready`` reaches ``u_carrier.u_report.word[0][20]`` with 48.7 ps. Both
ready inputs met in this layout without a register stage, where release
1.2's routed database misses by 28.8 and 86.4 ps at 1.111 ns. The
specification's port register skew is 30 ps, and the path report measures it
as the spread of late clock arrivals at each interface's registers.

Release 1.2's routed layout reads +21.7 ps here at 1.25 ns, where sign-off
gave the same database +32.3 ps (run ``lp2``), so the layout's own timing is
the stricter of the two by about 11 ps. Sign-off's figures of the grade are
below.

Clocks and gates
----------------

The clock gates' enables were timed against their early clocks at 1.111 ns.
The worst is a register file's write gate::

   gate-report: 151 gates on 4_1_cts, worst enable slack 117.0 ps, at most 4 cells below a gate, farthest register 108.5 um
   gate-report: 151 gates on 6_final, worst enable slack 140.3 ps, at most 4 cells below a gate, farthest register 108.5 um
   gate-report: u_carrier.u_ram0.u_write_gate.u_icg                  ICGx1_ASAP7_75t_R        arrival  287.4 ps  enable slack   117.0 ps      1 sinks  1 cells deep    40.9 um

Every register file clock pin lies within 25 ps of its flip-flops' mean
arrival on the routed database, between -16.5 ps (``u_sample_buffer.u_ram1``
read clock) and +13.9 ps (``u_rls.u_ram1`` read clock)::

   macro-clock: PASS, 20 of 20 register file clock pins within 25 ps of their flip-flops' mean arrival (6_final func SS)

The own check times the tree without derates, on placement estimates unless
it is given a SPEF. On the routed database with the flow's extraction
(``path_report.spef``) it gave::

   own-check: slvt_share 2.10%(2123/101214) <=28% PASS
   own-check: clk_skew 46.9ps <=111ps PASS
   own-check: clk_insertion 347.4ps(earliest_300.5ps) <=500ps PASS
   own-check-info: 12 checks, 12 passed, 0 failed

On placement estimates the tree stage's and the routed database both read
43.6 ps of skew and 371.3 ps of insertion, since routing moves no clock
cell. The skew bound follows the period of ``clk`` in the constraints read.
Checked once on release 1.2's routed database with a probe copy of the
functional constraints at 400 ps (not kept), the check failed as it should
(``clk_skew 44.1ps <=40ps FAIL``).

Size
----

Synthesis at 1.111 ns gave 94,348 cells against release 1.2's 91,439 at
1.25 ns, and the starting utilization rose from 48.68% to 49.50% of the same
core. After the tree the grade has 99,783 cells (release 1.2: 96,599), and
the routed database 101,214 logic cells, with a placed utilization of 55.73%.

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.2, after the tree
     - Grade, after the tree
   * - ``u_carrier``
     - 36,985
     - 37,644
   * - ``u_rls``
     - 25,610
     - 26,355
   * - ``u_transform``
     - 13,063
     - 13,619
   * - ``u_volterra``
     - 8,293
     - 8,799
   * - ``u_correlator``
     - 5,008
     - 5,001
   * - ``u_apb``
     - 1,393
     - 1,407
   * - Top level and repair
     - 5,816
     - 6,507
   * - Others (``u_ingress``, ``u_sample_buffer``, reset synchronizers)
     - 431
     - 451

Routing ended with no DRC violation reported by the router, and the GDS has
no shape on V7, M8, V8 or M9.

Sign-off
--------

Sign-off ran its ``slack``, ``clocks`` and ``electrical`` checks on the routed
grade with the grade's configuration, which read, in 20 minutes at ``-j 4``::

   signoff run signoff/naiad_rx_900.toml -D build=BUILD/naiad_rx -D eco=BUILD/naiad_rx_eco1 \
     -D lp=BUILD/naiad_rx_low_power -D grade=BUILD/naiad_rx_900 --only slack,clocks,electrical -j 4 \
     --out BUILD/naiad_rx_900/signoff_timing

``BUILD`` is the build folder of commit ``328ffa4`` that holds all four
builds. The verdicts::

   PASS  electrical   13 of 13 items passed, 679 s
   PASS  slack        39 of 39 items passed, 681 s
   PASS  clocks       16 of 16 items passed, 1200 s
   figures: period_ns=1.111 setup_slack_ns=0.045178 hold_slack_ns=0.010253
   SIGNOFF PARTIAL naiad_rx_900 (not signed off): 3 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Sign-off notes that paths touching the register files are estimates, since
their timing views are typical only. Its figures beside those of release
1.2's same routed database (run ``lp2``):

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.2 at 1.25 ns
     - Grade at 1.111 ns
   * - Setup, ``func`` at SS, TT, FF
     - +32.3, +266.3, +347.3 ps
     - +45.2, +181.4, +244.7 ps
   * - Hold, ``func`` at SS, TT, FF
     - +33.1, +17.5, +10.1 ps
     - +26.9, +14.8, +10.3 ps
   * - Setup, ``shift`` at SS
     - +953.0 ps
     - +961.7 ps
   * - Clock skew
     - 26.4 ps
     - 27.3 ps
   * - Port register skew
     - 15.6 ps
     - 16.6 ps
   * - Clock slew (TT)
     - 32.5 ps
     - 32.6 ps
   * - Mean arrival of ``clk`` at SS
     - 311.2 ps
     - 323.5 ps

Not checked
-----------

Sign-off's other checks were not run, and no whole sign-off was run. So the
grade's power against its goal, IR drop, DRC and LVS by the deck, antennas,
equivalence with the RTL, the bench on its netlists, the crossings and the
frozen outline and pins (``frozen``) are still open. Only the own check
compares the pins with the pin order file. The layout's own reports timed
hold at SS alone, and sign-off's hold at FF is the only figure at that
corner. ``make grade-views`` then wrote the grade's 17 views into its build
(each functional model's constraints name ``constraints/func_900.sdc``), but
they were neither checked by the own view checks nor committed under
``views/grade_900``, which sign-off's ``rebuilt`` check of the grade reads.
