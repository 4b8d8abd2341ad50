Runs
====

One row per run that reached a stage worth recording. Figures are at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty unless
the row says otherwise. Each run that decided something has a record beside
this table.

Release 1.2.1 is release 1.2 laid out again in run ``lp2``, with the register
file gates fed from taps up the clock tree. The records written before the
layout had its own name, among them ``lp_tree.rst``, ``grade_layout.rst`` and
``release.rst``, call it release 1.2, and so do the sign-off logs, which name
its configuration ``naiad_rx_low_power``. The tables below use the new name
where they mean that layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (µm²)
     - Cells
     - Record
   * - synth-k16
     - ``c0fa2b2``
     - synthesis
     - +11 (estimate)
     - 0
     - 
     - 
     - 
     - 17,511
     - 106,719
     - ``first_synthesis.rst``
   * - place-k12
     - ``0b0b056``
     - legal placement, ideal clocks
     - +75.9
     - 0
     - not timed
     - 2,956 global-route edges (estimate)
     - 
     - 14,084 and 2,622 of macros
     - 97,211 synthesized, 101,185 placed
     - ``first_placement.rst``
   * - signoff-1
     - flow before ``89004aa``, RTL before ``412d353``
     - GDS, full sign-off: 7 checks failed
     - +34.8
     - 0
     - +8.7 (FF)
     - 0
     - 29,009 (V6 spacing)
     - 15,949
     - 103,897 placed
     - ``first_signoff.rst``
   * - signoff-2
     - ``89004aa``
     - GDS, sign-off cut off by a machine change; ``crossings`` failed
     - passed (figure not kept)
     - 
     - passed (figure not kept)
     - 0
     - not reached
     - 
     - 
     - ``signoff_closure.rst``
   * - final3
     - ``595cfa3``, outline 262.44 x 131.22 µm
     - GDS, full sign-off: PASS
     - +61.8
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 15,982.8
     - 104,572 placed
     - ``signoff_closure.rst``
   * - final4
     - ``fb23a4e``, frozen outline
     - GDS; sign-off stopped at its start
     - +108.1 (flow's estimate before the hold ECO)
     - 0
     - +2.0 (flow's estimate after the hold ECO)
     - 0
     - 0 (router)
     - 
     - 
     - ``signoff_closure.rst``
   * - final5
     - ``06501bd``
     - GDS, full sign-off: ``ir`` failed (VSS 3.30%)
     - +45.0
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 16,003.8
     - 104,418 placed
     - ``signoff_closure.rst``
   * - final6
     - ``47a316d``
     - GDS, full sign-off: PASS
     - +45.0
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 16,003.8
     - 104,418 placed
     - ``signoff_closure.rst``
   * - clk7
     - new clock leaves, ECO without wires
     - GDS, sign-off ``slack`` alone: PASS
     - not kept
     - 0
     - -8.6 (flow's estimate before the hold ECO)
     - 0
     - 0 (router)
     - 
     - 
     - ``clock_slew.rst``
   * - clk8
     - and the ECO on extracted wires, 6 ps margin
     - GDS
     - +48.4 (flow)
     - 0
     - +5.4 (flow, before the hold ECO)
     - 0
     - 0 (router)
     - 
     - 
     - ``clock_slew.rst``
   * - clk9
     - ``24c4705``, 10 ps ECO margin
     - GDS, full sign-off with record: PASS; four more DRC draws pass
     - +63.8
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 15,973.0
     - 103,909 placed
     - ``clock_slew.rst``, ``signoff_clk9.txt``, ``drc_seeds.rst``
   * - release1
     - ``02dd53e``, clean clone, ``make release``
     - GDS equal to ``clk9``'s, release sign-off: PASS; every own check passes
     - +63.8
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 15,973.0
     - 103,909 placed
     - ``release.rst``
   * - eco1
     - ``5a4f750``, ECO 1 on release 1.0's build of the same commit
     - ECO GDS and views, sign-off --record: PASS (frozen, goals, equiv with
       the patched synthesis); every own check passes
     - +63.8
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 15,980.5
     - 104,007 placed (109 added, 11 removed)
     - ``eco1.rst``, ``signoff_eco1.txt``
   * - release1_1
     - ``1e8e5e2``, clean clone, ``make release``
     - release 1.0 and ECO 1 rebuilt equal to ``release1`` and ``eco1``,
       release sign-off of both: PASS; every own check passes
     - +63.8
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 15,980.5
     - 104,007 placed
     - ``release.rst``
   * - lp_try1
     - ``9e56590``, register file gates alone
     - release 1.2's first layout; sign-off's power, clocks and slack: pass,
       50.1 mW
     - passed, figure not kept
     - 0
     - passed, figure not kept
     - 0
     - 0
     - 
     - 
     - ``lp_layout.rst``
   * - lp_try2
     - ``c75aeb3``, every release 1.2 patch
     - sign-off's slack, clocks, power, IR, electrical: pass, 45.67 mW
     - +49.2
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 
     - 
     - ``lp_layout.rst``
   * - lp1
     - ``f6aaeac``, release 1.2 with per-entry registers in the gated arrays
     - release 1.2's GDS and views, sign-off --record: PASS, 45.62 mW against
       the 50.2 mW goal; every own check passes with the corrected models
     - +67.9
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 15,694.1
     - 100,083 placed
     - ``lp_layout.rst``, ``signoff_lp1.txt``
   * - lp2
     - ``782b821``, register file gates fed from taps up the tree
     - release 1.2.1's GDS and views, sign-off --record: PASS, 45.45 mW; every
       register file clock pin within 14.9 ps of its flip-flops' mean arrival
       (up to 71.8 ps after it on ``lp1``)
     - +32.3
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 15,540.4
     - 
     - ``lp_tree.rst``, ``signoff_lp2.txt``
   * - grade1
     - ``328ffa4``, release 1.3 at 1.111 ns
     - GDS; sign-off --only slack,clocks,electrical: 3 of 3 pass, the rest not
       run
     - +45.2
     - 0
     - +10.3 (FF)
     - 85 global-route edges over the adjusted capacity, all with free tracks
     - 0 (router)
     - not measured
     - 94,348 synthesized, 101,214 routed
     - ``grade_layout.rst``
   * - grade2
     - ``f9ba368``, the build of ``grade1`` rebuilt byte for byte
     - whole sign-off: SIGNOFF FAIL, 29 pass, ``sdc`` fails on the shift
       mode's 1.25 ns crossing bound
     - +45.2
     - 0
     - +10.3 (FF)
     - 
     - 0 judged
     - 15,806.1
     - 94,338 synthesized, 101,214 routed
     - ``grade_signoff.rst``
   * - grade3
     - ``f9ba368`` with ``constraints/shift_900.sdc``, committed in
       ``950fe8e``; same build
     - whole sign-off with ``--record``: SIGNOFF PASS, 30 checks; every own
       check passes
     - +45.2
     - 0
     - +10.3 (FF)
     - 
     - 0 judged
     - 15,806.1
     - 94,338 synthesized, 101,214 routed
     - ``grade_signoff.rst``, ``signoff_grade3.txt``
   * - compact1
     - ``fab1153`` with the compact outline, committed in ``259b032`` as
       changed by the trials; ``naiad_rx_compact``
     - global route on the compact outline (release 1.4), placement density
       0.80
     - +27.4
     - 0
     - +8.9
     - 125 edges
     - 
     - 
     - 91,429 synthesized
     - ``compact_layout.rst``
   * - compact trials a to l
     - the same flow with one fix each, in build folders of their own
     - global route, each judged on overflow and setup
     - -391.6 to +112.2
     - 
     - 
     - 8 to 2,260 edges
     - 
     - 
     - 
     - ``compact_layout.rst``
   * - compact2
     - ``259b032``; ``naiad_rx_compact``
     - routed with the three kept fixes; sign-off stopped at its netlist
       reader on a tie net named as its tie cell
     - +45.8 (layout's timing)
     - 0
     - +8.8 (layout's timing)
     - 10 edges
     - 0 (router)
     - 
     - 
     - ``compact_layout.rst``
   * - compact3
     - ``259b032`` with the tie nets renamed, committed in ``3076ff8``; same
       build
     - whole sign-off with ``--record``: SIGNOFF PASS, 30 checks; every own
       check passes
     - +58.5
     - 0
     - +9.5 (FF)
     - 10 edges
     - 0 judged
     - 15,641.1
     - 91,429 synthesized, 98,943 routed
     - ``compact_layout.rst``, ``compact_signoff.rst``, ``signoff_compact3.txt``
   * - compact_a3
     - ``16aa99b`` with a soft placement blockage over the pocket between
       the transform's bank pairs, not committed; a build folder of its own
     - global route, attempt 3 of the plan; not taken
     - +37.6
     - 0
     - +10.1
     - 18 edges
     - 
     - 
     - 91,429 synthesized
     - ``compact_layout.rst``
   * - spare_eco1
     - the scripts of ``a441cd8`` and ``0333dda``; release 1.4's routed
       database, rebuilt byte for byte at ``636765a``
     - metal-only trial: a spare buffer before one hold end, 0 cells changed,
       3 nets routed, metal-only check PASS, netlist EQUIVALENT to the RTL
     - +45.8 (flow's extraction)
     - 0
     - +10.1 (FF)
     - 
     - 0 (router)
     - 
     - 
     - ``spare_eco.rst``
   * - compact DRC seeds 1 to 4
     - ``3a1ff2c``; run ``compact3``'s GDS
     - ``--only drc`` with four further draws of windows
     - 
     - 
     - 
     - 
     - 0 judged
     - 
     - 
     - ``compact_signoff.rst``
   * - lp3
     - release 1.2.2: ``b00ca84``, the APB reset mend
     - whole sign-off with ``--record``: SIGNOFF PASS, 30 checks; every own check passes
     - +48.0
     - 0
     - +9.6 (FF)
     - 91 edges
     - 0 judged
     - 15,506.3
     - 90,896 synthesized, 98,479 placed
     - ``apb_reset.rst``, ``signoff_lp3.txt``
   * - grade4
     - release 1.3.1: ``b00ca84`` at 1.111 ns
     - whole sign-off with ``--record``: SIGNOFF PASS, 30 checks; every own check passes
     - +6.1
     - 0
     - +10.3 (FF)
     - 164 edges
     - 0 judged
     - 15,384
     - 86,839 synthesized, 96,909 placed
     - ``apb_reset.rst``, ``signoff_grade4.txt``
   * - compact4
     - release 1.4.1: ``b00ca84`` on the compact outline
     - whole sign-off with ``--record``: SIGNOFF PASS, 30 checks; every own check passes
     - +36.3
     - 0
     - +9.8 (FF)
     - 11 edges
     - 0 judged
     - 15,540
     - 90,896 synthesized, 99,274 placed
     - ``apb_reset.rst``, ``signoff_compact4.txt``
   * - lp4
     - release 1.2.3: ``f9e479e``, the mend of the cut access
     - whole sign-off with ``--record``: SIGNOFF PASS, 30 checks; every own check passes
     - +34.4
     - 0
     - +9.6 (FF)
     - 78 edges
     - 0 judged
     - 15,517.6
     - 90,981 synthesized, 98,921 placed
     - ``apb_cut.rst``, ``signoff_lp4.txt``
   * - grade5
     - release 1.3.2: ``f9e479e`` at 1.111 ns
     - routed; sign-off ``--only slack,clocks``: slack FAIL on one endpoint
     - -6.5
     - -6.5
     - 
     - 104 edges
     - 
     - 
     - 86,371 synthesized
     - ``apb_cut.rst``
   * - grade6
     - release 1.3.2: ``d5bc5ad``, setup ECO (47 cells to SLVT)
     - whole sign-off with ``--record``: SIGNOFF PASS, 30 checks; own check ``macro-clock-report`` FAIL (three pins 24.9 to 29.7 ps late)
     - +21.7
     - 0
     - +9.7 (FF)
     - 104 edges
     - 0 judged
     - 15,484.5
     - 86,371 synthesized, 98,233 placed
     - ``apb_cut.rst``, ``signoff_grade6.txt``
   * - grade7
     - release 1.3.2: ``cc3f049``, setup and register file clock ECO
     - whole sign-off with ``--record``: SIGNOFF PASS, 30 checks; every own check passes
     - +21.7
     - 0
     - +9.7 (FF)
     - 104 edges
     - 0 judged
     - 15,484.5
     - 86,371 synthesized, 98,233 placed
     - ``apb_cut.rst``, ``signoff_grade7.txt``
   * - compact5
     - release 1.4.2: ``f9e479e`` on the compact outline
     - whole sign-off with ``--record``: SIGNOFF PASS, 30 checks; every own check passes
     - +35.8
     - 0
     - +9.9 (FF)
     - 8 edges
     - 0 judged
     - 15,585.1
     - 90,981 synthesized, 99,744 placed
     - ``apb_cut.rst``, ``signoff_compact5.txt``
   * - eco2
     - release 1.1.1: ``7ac1563``, release 1.1's function with both APB reset
       mends, laid out afresh (configuration ``eco1``)
     - whole sign-off with ``--record``: SIGNOFF PASS, 30 checks; every own
       check passes
     - +35.0
     - 0
     - +9.2 (FF)
     - 180 edges
     - 0 judged
     - 15,565.8
     - 91,361 synthesized, 99,859 placed
     - ``apb_mend_1_1.rst``, ``signoff_eco2.txt``

Verification runs
-----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
     - Record
   * - bench on the first complete RTL
     - before ``c0fa2b2``
     - 3 of 12 runs pass, 9 fail at frame starts
     - ``weight_queue.rst``
   * - bench after the fix
     - ``c0fa2b2``
     - 12 of 12 pass
     - ``weight_queue.rst``
   * - mutants and coverage
     - ``0b0b056``, then ``b8e5bc6``
     - pass; 6 survivors, then 4
     - ``mutants.rst``
   * - mutants and coverage on the frozen RTL
     - ``595cfa3``, then ``06501bd``
     - pass; 86.7% with 6 survivors, then 90% with 5
     - ``mutants.rst``
   * - mutants and coverage after the reset latency checks
     - ``11ac3e3``
     - pass; 93.3% and 90% with 4 survivors
     - ``mutants.rst``
   * - ``make ci`` from a clean clone
     - ``910c5fb``
     - pass in 15 minutes, beside a sign-off run
     - 
   * - ``make ci`` from a clean clone, empty home
     - ``8d37bfc``
     - pass in 13 minutes
     - 
   * - ``make ci`` from a clean clone, empty home, with release 1.2's bench
       and unit benches
     - ``e7bc256``, then ``8f70f6f``
     - pass in 12 and 11.5 minutes
     - 
   * - ``.ci/run`` from a clean clone, empty home
     - ``e66304c``
     - pass in 13.3 minutes, beside DRC runs and a layout
     - 
   * - ``.ci/run`` from a clean clone, empty home, with release 1.3's bench,
       ``THREADS=4``
     - ``93d41a1``
     - pass in 16.7 minutes, beside a release run on 8 cores
     - 
   * - reference model's long noisy run
     - ``910c5fb``
     - pass; gain 0.9989 in the second and the last quarter
     - 
   * - view checks on the views of ``final6``, then ``clk9``
     - ``589695c``, then ``24c4705``
     - models without wires fail by up to 219 ps; on ``clk9`` every view check
       passes, and each fails on damaged copies
     - ``views.rst``
   * - deep fade to the diagonal limit of P
     - ``5e8995d``
     - bench, design and coverage pass; nine runs on faulty copies fail
     - ``deep_fade.rst``
   * - patched bench of ECO 1 (release 1.1)
     - ``e425d96``, which is not in the landed history; the record landed
       with ``73dbc9e``
     - design, bench, coverage and mutants pass (28 of 30, 18 of 20); release
       1.0's RTL and five faulty copies of the patched RTL fail
     - ``eco1_bench.rst``
   * - mutants of release 1.2's patched sources
     - ``c75aeb3``
     - pass (28 of 30, 17 of 20, none proved); survivor 18 caught by the APB
       unit bench, 97 and 101 only by side-by-side unit benches, 5 and 90
       equivalent
     - ``lp_mutants.rst``
   * - mutants of release 1.2 with per-entry registers
     - ``f6aaeac``
     - pass (29 of 30, 18 of 20); survivors 18, 97 and 101, 5 set aside by
       rule, 90 proved equivalent
     - ``lp_mutants.rst``
   * - release 1.2's RTL against release 1.1's, gates as enables
     - ``a806239``, then ``acb7a6b``
     - EQUIVALENT through release 1.2's synthesis, from reset, with the
       reference carrying the register file gates; after the per-entry
       registers undecided at 1,680 s, then EQUIVALENT with the arrays'
       registers paired by name
     - ``lp_layout.rst``
   * - own checks of the release build's three routed databases, with the
       register files' write clocks as sinks (``own_skew``)
     - ``e79ec94``
     - pass; skew of ``clk`` 56.5, 56.5 and 87.8 ps on releases 1.0, 1.1 and
       1.2, the latest sink a register file's write clock; two copies of
       release 1.2 with a late sink fail
     - ``release.rst``
   * - APB reset pulse bench (``make lp-unit``)
     - ``b00ca84``
     - PASS, 804 checks on release 1.2.2's RTL; FAIL, 36 of 804, on release
       1.1's, as required
     - ``apb_reset.rst``
   * - clean-clone rebuild of releases 1.2.2, 1.3.1 and 1.4.1
     - ``cd56ccd``
     - each database, DEF and GDS equal to those of ``lp3``, ``grade4`` and
       ``compact4``
     - ``apb_reset.rst``
   * - ``.ci/run`` from a clean clone, empty home, on the shipped RTL, three
       targets at a time
     - ``cd56ccd``
     - pass, 687 s, beside a whole sign-off on 8 cores
     - ``doc/building.rst``
   * - ``make release`` of releases 1.2.2, 1.3.1 and 1.4.1 on the record
       runs' builds (``release1_4_1``)
     - ``0cf29f5``
     - SIGNOFF PASS for each (31 checks), ``record`` 19 of 19, every own
       check; 92 minutes
     - ``apb_reset.rst``, ``signoff_release1_4_1.txt``
   * - ``.ci/run`` from a clean clone, empty home
     - ``c204901``
     - pass, 717 s, beside the release run above
     - ``doc/building.rst``
   * - APB reset bench with the cuts on an idle bus (``make lp-unit``)
     - ``f9e479e``
     - PASS, 3,504 checks on release 1.2.3's RTL; on release 1.2.2's, reset
       cuts PASS (804) and idle-bus cuts FAIL (45 of 2,700); FAIL, 81 of
       3,504, on release 1.1's; each as required
     - ``apb_cut.rst``
   * - ``.ci/run`` from a clean clone, empty home
     - ``cc3f049``
     - pass, 590 s, alone
     - ``doc/building.rst``
   * - ``make release`` of releases 1.2.3, 1.3.2 and 1.4.2 on the record
       runs' builds (``release1_4_2``)
     - ``1dcdef0``
     - SIGNOFF PASS for each (31 checks), ``record`` 19 of 19, every own
       check; 99 minutes
     - ``apb_cut.rst``, ``signoff_release1_4_2.txt``
   * - ``make release`` from a clean clone (``release1_4``)
     - ``16aa99b``
     - SIGNOFF PASS for releases 1.0, 1.1, 1.2.1, 1.3 and 1.4 (29, 30, 30,
       30 and 30 checks) and every own check; all builds byte for byte as
       recorded; 345 minutes
     - ``release.rst``, ``release1_4_compare.rst``, ``signoff_release1_4.txt``
   * - ``.ci/run`` from a clean clone, empty home, with release 1.1.1's
       targets
     - ``e5a88b7``, then ``9325cba``
     - pass, 602 s and 589 s, each alone
     - ``doc/building.rst``
   * - ``make release SIGNOFF_CONFIGS=eco1`` from a clean clone
       (``release1_1_1``)
     - ``10b48f0``
     - SIGNOFF PASS for release 1.1.1 (30 checks; ``lock`` not applicable
       outside the working tree), ``record`` 19 of 19, every own check;
       builds byte for byte as in ``eco2``; 43 minutes
     - ``apb_mend_1_1.rst``, ``signoff_release1_1_1.txt``
   * - APB reset bench on release 1.1.1's RTL (``make eco-unit``)
     - ``7ac1563``
     - PASS, 3,504 checks on release 1.1.1's RTL; FAIL, 81 of 3,504, on
       release 1.1's; each as required. The locked APB unit bench passes
       seeds 1 to 3 (1,091 checks each) on release 1.1.1's copy, by hand
     - ``apb_mend_1_1.rst``
   * - copies of releases 1.2.3, 1.3.2, 1.4.2 and 1.2.2 after the mend of
       release 1.1.1
     - ``18ef32f`` against ``7ac1563``
     - equal under ``diff -r`` but for the specification's absolute path in
       ``design.json``
     - ``apb_mend_1_1.rst``
   * - ``make release`` from a clean clone (``release1_3``)
     - ``950fe8e``
     - SIGNOFF PASS for releases 1.0, 1.1, 1.2.1 and 1.3 (29, 30, 30 and 30
       checks) and every own check; all builds byte for byte as recorded; 153
       minutes
     - ``release.rst``, ``release1_3_compare.rst``, ``signoff_release1_3.txt``
   * - ``make release`` from a clean clone (``release1_2_taps``)
     - ``5b0174a``
     - SIGNOFF PASS for releases 1.0, 1.1 and 1.2.1 (29, 30 and 30 checks)
       and every own check; all builds byte for byte as recorded; 110 minutes
     - ``release.rst``, ``signoff_release1_2_taps.txt``
   * - register file clock offsets (``make macro-clock-report``) on the
       routed databases of releases 1.0 and 1.1, of ``lp1`` rebuilt and of
       ``lp2``
     - ``782b821``
     - 19, 19, 2 and 20 of 20 pins within 25 ps of their flip-flops' mean
       arrival; ``lp2`` -9.9 to +14.9 ps, own skew of ``clk`` 44.1 ps
     - ``lp_tree.rst``
   * - six further DRC seeds on release 1.1's rebuilt GDS, and the windows of
       the ECO's cells (``make eco-drc-windows``)
     - ``f973f72``
     - seeds 5 to 9 and 14 pass with no marker judged; all 16 windows of the
       ECO's cells drawn (13 of 16 by seeds 0 to 4, which fails the check)
     - ``eco1.rst``
   * - locked RLS and stream unit benches on release 1.2's copy, in the
       four-state simulator (``lp_unit_locked``)
     - ``d8dfeb9``
     - 25 of 25 runs pass from a clean clone in 16 s, where both benches
       fail under Verilator; three faulty copies and one with a bench file
       missing fail the target
     - ``lp_unit_locked.rst``
   * - bench of release 1.3 at 1.111 ns with ``fade`` re-timed
     - ``1f4e173``
     - design and bench pass, 12 of 12 runs; the timed clear meets the last
       limited update in one cycle with a delay of 4 (6 at 1.25 ns); the
       locked ``fade`` fails at 1.111 ns and the re-timed one at 1.25 ns
     - ``grade_bench.rst``
   * - cycle budgets of the 900 MHz grade: RLS unit testbench at 12 to 20
       kernels, trial MAC, reciprocal and butterfly stages, transform chain
     - ``d8ee0ce``
     - update and interval 131 and 156 cycles at 12 kernels, 190 and 219 at
       16, 266 and 299 at 20; a MAC stage costs 6 cycles (5 from 18 kernels),
       a reciprocal stage 1, a butterfly stage 1 per transform; chain 963 of
       1,088. The locked RLS unit testbench fails on release 1.2's sources
       (rising-edge race)
     - ``grade_cycles.rst``
   * - sources of release 1.3 (``make grade-verify``) and equivalence of its
       placed netlist (``make grade-equivalence``)
     - ``f9ba368``
     - lock, design, bench (16 of 16), coverage and mutants pass, the same
       survivors 18, 97 and 101 as release 1.2; placed netlist EQUIVALENT to
       the RTL, which is release 1.2's file for file
     - ``grade_signoff.rst``
   * - own checks on release 1.3's routed build and views
     - ``f9ba368``
     - scan shift, reset, own checks (SLVT 2.10%, skew 43.6 ps of 111),
       constraints, LEF, timing models, LVS netlist, register file gates and
       clock offsets: all pass
     - ``grade_signoff.rst``
   * - four further DRC seeds on release 1.3's GDS
     - ``950fe8e``
     - seeds 1 to 4 pass with no marker judged; with the whole run's draw,
       232 of 378 windows checked
     - ``drc_seeds.rst``
