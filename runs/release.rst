Release runs
============

Release 1.4 run
---------------

Run ``release1_4`` is ``make release`` in a clean clone of commit
``16aa99b``, which carries release 1.4, with an empty build, on 15 cores. It
rebuilt release 1.0 from the RTL to GDS at 8 threads with its views, ECO 1 on
that routed database with its views, releases 1.2.1 and 1.3 afresh with their
views, and release 1.4 afresh on the compact outline with its views. It ran
sign-off with its release bars on each of the five configurations (``-j 8
--release``), each followed by every own check on that layout. The run took
345 minutes, beside two CI runs at 4 threads (25.6 and 28.5 minutes), a
global route trial, a compact layout and a metal-only trial with two equivalence
runs at 8 threads in its first two hours. The verdicts::

   SIGNOFF PASS naiad_rx: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS naiad_rx_eco1: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS naiad_rx_low_power: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS naiad_rx_900: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS naiad_rx_compact: 30 passed; not applicable: lock, antenna, levels, faults
   release: 1.0 eco1 low_power 900 compact: sign-off and own checks passed

``lock`` is not applicable in a clone that has no folder of locked limits
beside it; it passed in the main work tree for the record runs. ``record``
passed 19 of 19 items for each configuration against ``runs/signoff.csv``.
``signoff_release1_4.txt`` holds the lines of the five logs. Every build is
byte for byte the one recorded before:

.. list-table::
   :header-rows: 1

   * - Build
     - sha256, equal to
   * - release 1.0, ``6_final.odb`` and GDS
     - ``7da00c76…`` and ``c65e014d…``, run ``clk9``
   * - release 1.1, DEF, GDS and database
     - ``e2e22a06…``, ``abfd9979…`` and ``985573bb…``, run ``release1_1``
   * - release 1.2.1, database, DEF and GDS
     - ``ea7d2b75…``, ``47d3b52e…`` and ``3aa2f09c…``, record run ``lp2``
   * - release 1.3, database, DEF and GDS
     - ``72ca3cfd…``, ``b36699e0…`` and ``8afaf71b…``, record run ``grade3``
   * - release 1.4, database, DEF and GDS
     - ``47a153a1…``, ``f46b3fd0…`` and ``3be5fa99…``, record run ``compact3``

The 13 committed text views of each release equal the ones that this run
wrote (65 files, compared with ``cmp`` besides sign-off's ``rebuilt``), and
the five manifests in ``views/`` are now this run's, each with its release
name. So the four further DRC draws on release 1.4's GDS
(``drc_seeds.rst``) judged the release layout too. Every own check passed on
all five layouts.

A first attempt at this run, on commit ``3a1ff2c``, stopped when the disk
filled, and is not counted. A second, on ``16aa99b``, was cut off when the
machine was replaced during release 1.4's sign-off, after the four other
configurations had passed; its logs went with the machine, and this run
repeated it from an empty clone.

Release 1.2.1 against release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tables below compare the two releases' sign-off folders of this run:
slack in both modes at every corner, clocks, IR drop, size, power on the
workload at TT by group and by register file, and cells, Vt mix and power by
unit. Both run the workload with ``clk`` at 1.25 ns. The own checks of this
run give the rest: ``clk`` skew on
placement estimates 44.1 ps (release 1.2.1) and 52.4 ps (release 1.4), both
against the bound of 125 ps, insertion 346.3 and 326.7 ps, and SLVT share
0.24% and 0.90%.

.. include:: release1_4_compare.rst

Every figure of release 1.4 in these tables equals its record run
``compact3`` (``compact_signoff.rst``), as the build is byte for byte the
same: setup at SS +58.5 ps against +32.3 ps, hold at FF +9.5 ps against
+10.1 ps, and power on the workload at TT within its goal of 49.7 mW.

Release 1.3 run
---------------

Run ``release1_3`` is ``make release`` in a clean clone of commit
``950fe8e``, which carries release 1.3, with an empty build, on 15 cores. It
rebuilt release 1.0 from the RTL to GDS at 8 threads with its views, ECO 1 on
that routed database with its views, release 1.2 afresh with its views, and
release 1.3 afresh at 1.111 ns with its views. It ran sign-off with its
release bars on each of the four configurations (``-j 8 --release``), each
followed by every own check on that layout; for releases 1.2 and 1.3 these
include ``macro-gate-check`` and ``macro-clock-report``, and for release 1.3
the equivalence of its placed netlist with its RTL. The run took 153 minutes,
beside a CI run at 4 threads for its first 17 minutes and DRC seeds of the
grade at 3 threads for its first half hour. The verdicts::

   SIGNOFF PASS naiad_rx: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS naiad_rx_eco1: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS naiad_rx_low_power: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS naiad_rx_900: 30 passed; not applicable: lock, antenna, levels, faults
   release: 1.0 eco1 low_power 900: sign-off and own checks passed

``lock`` is not applicable in a clone that has no folder of locked limits
beside it; it passed in the main work tree for run ``grade3`` (3 of 3 items).
``record`` passed 19 of 19 items for each configuration, release 1.3's
against the record of run ``grade3``. ``signoff_release1_3.txt`` holds the
lines of the four logs. Every build is byte for byte the one recorded
before:

.. list-table::
   :header-rows: 1

   * - Build
     - sha256, equal to
   * - release 1.0, ``6_final.odb`` and GDS
     - ``7da00c76…`` and ``c65e014d…``, run ``clk9``
   * - release 1.1, DEF, GDS and database
     - ``e2e22a06…``, ``abfd9979…`` and ``985573bb…``, run ``release1_1``
   * - release 1.2, database, DEF and GDS
     - ``ea7d2b75…``, ``47d3b52e…`` and ``3aa2f09c…``, record run ``lp2``
   * - release 1.3, database, DEF and GDS
     - ``72ca3cfd…``, ``b36699e0…`` and ``8afaf71b…``, record run ``grade3``

The 13 committed text views of each release equal the ones that this run
wrote (52 files, compared with ``cmp`` besides sign-off's ``rebuilt``), and
``views/grade_900/MANIFEST.txt`` is now this run's. So the four further DRC
draws on the grade's GDS (``drc_seeds.rst``) judged the release layout too;
the release's own draw is the same 76 windows as run ``grade3``'s (171,572
stock markers in 15 rules, none judged). Every own check passed on all four
layouts, and release 1.3's placed netlist was proved ``EQUIVALENT`` to its
RTL.

Release 1.2 against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tables below compare the two releases' sign-off folders of this run:
slack in both modes at every corner, clocks, IR drop, size, power on the
workload at TT by group and by register file, and cells, Vt mix and power by
unit. Release 1.2 runs the workload with ``clk`` at 1.25 ns and release 1.3
at 1.111 ns. The own checks of this run give the rest: ``clk`` skew on
placement estimates 44.1 ps (release 1.2, bound 125 ps) and 43.6 ps
(release 1.3, bound 111 ps), insertion 346 and 371 ps, SLVT share 0.24% and
2.10%, and every register file clock pin within -9.9 to +14.9 ps and -16.5 to
+13.9 ps of its flip-flops' mean arrival.

.. include:: release1_3_compare.rst

Release 1.3 gains 12.9 ps of setup at SS over release 1.2 although its
period is 139 ps shorter, because its layout swapped 15.8% of the logic cells
to LVT and 2.1% to SLVT on the failing cones; at TT and FF, where release
1.2's margin was large, it keeps less. Hold at FF is 10.3 ps against 10.1 ps.
Power rises by 3.52 mW (7.7%), less than the clock's 12.5%, since the
register files' locked figures (18.0 mW) do not scale. By unit it rises by
6.5% (the sample buffer, mostly its two register files) to 15.6% (the
Volterra filter), and by 18.2% in the top's clock tree and buffers. The
register files' own Liberty power rises from 10.04 to 11.02 mW (9.8%).

Release 1.2 run with register file taps
---------------------------------------

Run ``release1_2_taps`` is ``make release`` in a clean clone of commit
``5b0174a``, with an empty build, on a new machine of 15 cores. It rebuilt
release 1.0 from the RTL to GDS at 8 threads with its views, then ECO 1 on
that routed database with its views, then release 1.2 afresh with its
register file gates fed from taps (``lp_tree.rst``) and its views. It ran
sign-off with its release bars on each configuration (``-j 8 --release``),
each followed by every own check on that layout; for release 1.2 these
include ``macro-gate-check`` and ``macro-clock-report``. The run took 110
minutes, with nothing else running. The verdicts::

   SIGNOFF PASS naiad_rx: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS naiad_rx_eco1: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS naiad_rx_low_power: 30 passed; not applicable: lock, antenna, levels, faults
   release: 1.0 eco1 low_power: sign-off and own checks passed

``lock`` is not applicable in a clone that has no folder of locked limits
beside it; the lock check passed in the main work tree for run ``lp2`` (2 of
2 items). ``record`` passed 19 of 19 items for each configuration, and
``signoff_release1_2_taps.txt`` holds the lines of the three logs. Every build
is byte for byte the one recorded before:

.. list-table::
   :header-rows: 1

   * - Build
     - sha256, equal to
   * - release 1.0, ``6_final.odb`` and GDS
     - ``7da00c76…`` and ``c65e014d…``, run ``clk9`` as ``views/MANIFEST.txt``
       gives
   * - release 1.1, DEF, GDS and database
     - ``e2e22a06…``, ``abfd9979…`` and ``985573bb…``, run ``release1_1``
   * - release 1.2, database, DEF and GDS
     - ``ea7d2b75…``, ``47d3b52e…`` and ``3aa2f09c…``, record run ``lp2``

The 16 view files and the database checksum in each of the three manifests
equal the committed ones, and ``views/low_power/MANIFEST.txt`` is now this
run's. Own checks on release 1.2 read 44.1 ps of ``clk`` skew, 0.24% SLVT
cells, models within 2 ps or 1% of the block's timing, and every register
file clock pin within 25 ps of its flip-flops' mean arrival (-9.9 to
+14.9 ps). ECO 1's DRC draw in this run is the same set of 76 windows as the
clips of seed 0 that ``eco1.rst`` read, so that preview stands for the whole
run's draw.

Release 1.2 run
---------------

Run ``release1_2`` is ``make release`` in a clean clone of commit
``c02f492``, with an empty build. It rebuilt release 1.0 from the RTL to GDS
at 8 threads with its views, then ECO 1 on that routed database with its
views, then release 1.2 afresh from its patched copy with its views. It ran
sign-off with its release bars on each of the three configurations (each
``-j 8 --release``), each followed by every own check on that configuration's
layout; for release 1.2 these include ``macro-gate-check``. The run took 106
minutes on 15 cores, beside DRC draws and a CI run for its first half. The
verdicts::

   SIGNOFF PASS naiad_rx: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS naiad_rx_eco1: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS naiad_rx_low_power: 30 passed; not applicable: lock, antenna, levels, faults
   release: 1.0 eco1 low_power: sign-off and own checks passed

``record`` passed 19 of 19 items for each configuration, and
``signoff_release1_2.txt`` holds the lines of the three logs. The builds are
byte for byte those of the earlier runs: release 1.0's DEF and GDS equal
those of ``release1``'s rebuild, ECO 1's DEF and GDS those of
``release1_1``, and release 1.2's DEF those of the record run ``lp1``, whose
figures the release equalled in every item but the simulator's run time. So
the four further DRC draws on ``lp1``'s GDS (``drc_seeds.rst``) judged the
release layout too. ``views/low_power/MANIFEST.txt`` is this run's. Every own
check passed on all three layouts; release 1.2's models all lie within 2 ps
or 1% of the block's own timing, with one table of each corrected as
``views.rst`` describes.

Release 1.1 against release 1.2 in this run, on the workload at TT unless
the row says otherwise:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Power, as sign-off counts it
     - 83.79 mW
     - 45.62 mW
   * - Register files (Liberty and the per-macro figures)
     - 62.47 mW
     - 28.04 mW
   * - Registers
     - 10.42 mW
     - 7.71 mW
   * - Logic
     - 6.82 mW
     - 6.45 mW
   * - Clock trees and gates
     - 4.09 mW
     - 3.42 mW
   * - Leakage, within the above
     - 1.32 mW
     - 1.32 mW
   * - Setup, ``func`` at SS, TT, FF
     - +63.8, +282.4, +361.2 ps
     - +67.9, +263.9, +343.9 ps
   * - Hold, ``func`` at SS, TT, FF
     - +30.2, +17.1, +10.1 ps
     - +28.8, +16.9, +9.7 ps
   * - Setup and hold, ``shift``
     - +946.0 (SS), +10.1 (FF) ps
     - +958.3 (SS), +9.7 (FF) ps
   * - Clock skew, sign-off
     - 37.3 ps
     - 36.4 ps
   * - Port register skew (SS)
     - 12.8 ps
     - 14.5 ps
   * - Clock slew (TT)
     - 33.6 ps
     - 32.5 ps
   * - Insertion of ``clk`` at SS (sign-off's mean arrival)
     - 312.3 ps
     - 310.9 ps
   * - Own check of ``clk``: skew, insertion (earliest)
     - 55.7 ps, 372.8 ps (317.1)
     - 87.3 ps, 390.2 ps (302.9)
   * - Synthesized cells, placed cells
     - 97,336 and 104,007
     - 91,429 and 100,083
   * - Cell area, utilization after routing
     - 15,980.5 µm², 56.3%
     - 15,694.1 µm², 55.4%
   * - SLVT share
     - 0.68%
     - 0.43%
   * - Static IR drop, VDD and VSS
     - 2.11% and 2.15% (15.0 mV)
     - 1.17% and 1.19% (8.3 mV)

.. list-table::
   :header-rows: 1

   * - Register file
     - Release 1.1 (mW)
     - Release 1.2 (mW)
   * - ``u_sample_buffer.u_ram0``, ``u_ram1``
     - 6.43 each
     - 2.25 each
   * - ``u_transform.u_bank0`` to ``u_bank3``
     - 5.95 to 5.96
     - 3.13, 3.13, 3.01, 3.02
   * - ``u_carrier.u_ram0``, ``u_ram1``
     - 6.44 each
     - 2.56, 2.82
   * - ``u_rls.u_ram0``, ``u_ram1``
     - 6.45 each
     - 2.92, 2.94
   * - Total
     - 62.47
     - 28.04

Each register file's figure is its Liberty power on the run plus the locked
2.0 or 1.5 mW. The own check's skew of ``clk`` grew by 31.6 ps and stays
within its 125 ps bound, while sign-off's skew and port register skew moved by
less than 2 ps. The register files' clocks, which arrive one gate later than
in release 1.1, account for the difference, as the next section shows.
``lock`` was not applicable in the clone, which lies outside the folder that
holds the locked limits; the record run ``lp1``, from the project's own
folder, compared the locked files and passed.

Clock skew of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

The two measures take different sinks. Sign-off's clock skew spans the
flip-flops alone, since it leaves out clock gates and macros. On release 1.2
it reads the 17,676 flip-flop clock pins of ``clk`` at SS in ``func`` from
``u_carrier.u_report.return_bin[1]`` (299.1 ps) to
``u_carrier.sweep_address[6]`` (335.6 ps), which gives 36.4 ps. The own check
read every register clock pin on the timer's estimate of the wires, the ten
register files' read clocks among them. Its earliest and latest sinks were:

.. list-table::
   :header-rows: 1

   * - Release
     - Earliest sink
     - Latest sink
     - Skew
   * - 1.1
     - ``u_carrier.u_fifo.count[2]`` (flip-flop), 317.1 ps
     - ``u_carrier.u_ram1`` read clock (register file), 372.8 ps
     - 55.7 ps
   * - 1.2
     - ``u_correlator.energy_step2[9]`` (flip-flop), 302.9 ps
     - ``u_carrier.u_ram0`` read clock (register file), 390.2 ps
     - 87.3 ps

No timed path joins either pair, in either direction, nor joins release
1.2's earliest sink with ``u_carrier.u_ram1``. The own check counted no clock gate: the
gates' CLK pins arrive from 159 ps (the RLS engine's unit gate), earlier than
its earliest sink. Without the register files the flip-flops span 51.0 ps on
release 1.1 and 43.4 ps on release 1.2, so the flip-flops' tree improved and
the growth comes from the register files alone.

Each register file clock pin now passes its ICGx1 gate (36 to 43 ps from CLK
to GCLK at SS) before its BUFx12f leaf. The leaf still hangs from the parent of
the nearest flip-flop leaf, as in release 1.1, with the gate between them.
Nine of the ten register files are therefore clocked 48 to 62 ps after the
mean arrival of the flip-flops that exchange data with them (release 1.1: -4
to +30 ps), although the specification (section Clock tree) has each register
file clocked with the flip-flops around it. Nothing fails. On the own check's estimate, every
path into a register file keeps at least 172 ps of setup slack and 117 ps of
hold slack, every path out of one at least 534 ps and 200 ps, and sign-off's
``slack`` passed. The measure is therefore right and the skew is the tree's.
The tree was then corrected and release 1.2 laid out again (run ``lp2``,
``lp_tree.rst``): each register file's gates are fed from a tap two or three
levels up, every register file clock pin lies within 14.9 ps of its
flip-flops' mean arrival, and the own check reads 44.1 ps of skew.

The own check had one gap of its own. The timer counts a clock pin as a
register clock only when data is launched from it, so the register files'
write clocks, which carry setup and hold checks, were left out. The check now
takes the register clock pins and every clock pin of a register file, never a
gate's CLK pin, and names its earliest and latest sink and the flip-flops'
skew alone. Run ``own_skew`` ran ``make own-checks`` at 2 threads, with the
variables of the release target, on the routed databases of the release
build, before and after the change::

   own-check: clk_skew 87.8ps <=125ps PASS
   own-check: clk_insertion 390.7ps(earliest_302.9ps) <=500ps PASS
   own-check-info: clk sinks 17696, earliest u_correlator.energy_step2[9]$_DFF_P_/CLK at 302.9 ps, latest u_carrier.u_ram1.g_128x64.u_macro/wclk at 390.7 ps, flip-flops alone 43.4 ps of skew

.. list-table::
   :header-rows: 1

   * - Release
     - Skew, insertion (earliest), before
     - Skew, insertion (earliest), after
     - Flip-flops alone
   * - 1.0
     - 55.7 ps, 372.8 ps (317.1)
     - 56.5 ps, 373.5 ps (317.1)
     - 51.0 ps
   * - 1.1
     - 55.7 ps, 372.8 ps (317.1)
     - 56.5 ps, 373.5 ps (317.1)
     - 51.0 ps
   * - 1.2
     - 87.3 ps, 390.2 ps (302.9)
     - 87.8 ps, 390.7 ps (302.9)
     - 43.4 ps

The latest sink of every release is now ``u_carrier.u_ram1``'s write clock.
``pclk`` is unchanged (7.8 ps on releases 1.0 and 1.1, 8.8 ps on release 1.2)
and every item of ``make own-checks`` passed again on the three layouts. The check was seen to
fail on two copies of release 1.2 with five BUFx2 cells inserted ahead of one
sink. With the chain ahead of ``u_carrier.u_ram1``'s write clock, the old
check passed (87.3 ps) and the new one failed on skew (270.1 ps) and
insertion (573.0 ps). With the chain ahead of the flip-flop
``u_carrier.u_fifo.soft_data[19]``, both failed on skew (170.7 and 170.6 ps).

The own check times the placement estimate without derates, while sign-off
times the extracted wires at SS midway between the early and the late arrival,
so the two figures differ by several picoseconds even on the same sinks
(43.4 and 36.4 ps on release 1.2's flip-flops). The offsets of the register
files from their flip-flops, the slacks above and the absence of paths between
the extreme sinks were read in timer sessions on the routed databases, and no
committed check measures them. The other own checks of the release target
were not run again.

Release 1.1 run
---------------

Run ``release1_1`` is ``make release`` in a clean clone of commit
``1e8e5e2``, with an empty build. It rebuilt release 1.0 from the RTL to GDS
at 8 threads and wrote its views, then ECO 1 on that routed database and the
ECO's views. It ran sign-off with its release bars on each configuration
(``signoff/naiad_rx.toml`` and ``signoff/naiad_rx_eco1.toml``, each ``-j 8
--release``), each followed by every own check on that configuration's
layout: ``scan-shift``, ``reset-x``, ``own-checks``, ``check-sdc-views``,
``lef-view-check``, ``liberty-view-check`` and ``lvs-netlist-check``.

The run took 76 minutes on 15 cores: 7 for release 1.0 to GDS and its
views, 5 for the ECO and its views, about 30 for each sign-off and about 3 for each
set of own checks. The verdicts::

   SIGNOFF PASS naiad_rx: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS naiad_rx_eco1: 30 passed; not applicable: lock, antenna, levels, faults
   release: 1.0 eco1: sign-off and own checks passed

``record`` passed 19 of 19 items for each configuration, so every figure lies
within the record's bounds; ``signoff_release1_1.txt`` holds the lines of
both logs. The builds are byte for byte those of the record runs: release
1.0's GDS and DEF equal run ``release1``'s (and so ``clk9``'s), and the ECO's
GDS, DEF, netlist, scan order and every text view equal run ``eco1``'s,
whose whole sign-off from the project's folder passed the lock as well. The
four further DRC draws on ``eco1``'s GDS (``eco1.rst``) therefore judged
the release layout too. Only the views' manifest differs, since it names the
commit and the run; ``views/eco1/MANIFEST.txt`` is this run's.

Every own check passed on both layouts. On the ECO's: the eight chains shift
in simulation of the routed netlist with the two new flops in chains 2 and 3;
the control outputs are known after reset in the four-state simulation of
the patched RTL and the ECO's synthesis; the twelve layout checks, with the
outline's target judged on release 1.0's synthesis (49.86%), and the five
checks of the GDS's top layers pass; the constraints for the top read with
all five models; the LEF matches the routed design; every model lies within
2 ps or 1% of the block's own timing; and the LVS netlist matches the routed
design's 576,049 instances, 113,649 nets and 221 ports.

``lock`` was not applicable in the clone, which lies outside the folder that
holds the locked limits.

Release 1.0 run
---------------

Run ``release1`` is ``make release`` in a clean clone of commit ``02dd53e``,
with an empty home folder and an empty build. It ran the flow from the RTL to
GDS at 8 threads, wrote the views, ran sign-off with its release bars
(``signoff run ... -j 8 --release``) and then every own check of the project:
``scan-shift``, ``reset-x``, ``own-checks``, ``check-sdc-views``,
``lef-view-check`` and ``liberty-view-check``.

What a release judges differently
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff help`` names what the release bars change. A release runs every
check and refuses ``--only`` and ``--record``. Every pending row then fails
instead of standing open. Extra benches (``[[extra_bench]]``) no longer count
for coverage and mutants, and faults marked ``release = true`` are planted as
well. Sign-off also compares the run's figures with ``runs/signoff.csv``
(check ``record``). The other release rules belong to other kits or kinds of
design: the extra DRC rules of the IHP kit and the wider abutment test of a
cell library.

This project lists no pending row, no extra bench and no fault, so for this
configuration and kit the release judges the same checks with the same bars
as a plain sign-off, and adds the comparison with the record. The record is
that of run ``clk9`` (``signoff_clk9.txt``), written by ``signoff run
--record`` on the same layout.

Result
~~~~~~

The run took 55 minutes on 15 cores: 8 for the flow to GDS and the views, 41
for sign-off, and 6 for the own checks. Its last lines::

   PASS  rebuilt      13 of 13 items passed, 2 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS naiad_rx: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   release: sign-off and own checks passed

Every figure equals the record's (``signoff_release1.txt`` holds the summary
lines of its report). The flow is deterministic at a fixed thread count: the
synthesized netlist, the DEF, the GDS, the SPEF, the netlists and every text
view of the release build are byte for byte those of run ``clk9``, so the
four further DRC draws on ``clk9``'s GDS (``drc_seeds.rst``) judged the
release layout too.

The own checks all passed: the eight scan chains shift in simulation of the
routed netlist, the control outputs are known after reset in the four-state
simulation of the RTL and the netlist, the twelve layout checks and the five
checks of the GDS's top layers pass, the constraints for the top read with
all five models, the LEF matches the routed design, and every model lies
within 2 ps or 1% of the block's own timing.

``lock`` was not applicable in the clone, which lies outside the folder that
holds the locked limits. The whole sign-off of run ``clk9``, from the
project's own folder, compared the locked files and passed.
