Layout of the compact outline
=============================

Release 1.4 is release 1.2.1's RTL and clock structure laid out on the compact
outline, 226.80 x 113.40 µm at 64.89% starting utilization on release 1.2's
synthesis, with 60 spare groups. Every run below is ``make compact-route`` or
``make compact-layout`` with 8 threads, in the build ``naiad_rx_compact``
beside the builds of the other releases. The first layout went only to global
route, and so did every trial of a fix, each in a build folder of its own, since
a layout reaches global route in about three minutes.

Overflow below is the global router's count after the stage's repair and
incremental update: gcell edges whose use exceeds the capacity left by the
layer adjustment (a quarter of each layer's tracks kept for the detailed
router). On every run below each such edge still had free tracks, and no edge
was short of tracks. Setup and hold are the stage's own timing at SS, with
the derates and uncertainty, on global route parasitics. Release 1.2.1's run
``lp2`` gives the reference: its global route ended with 132 such edges on
release 1.0's outline, and it routed with no violation.

First global route
------------------

Run ``compact1`` took release 1.2.1's flow unchanged but for the outline and a
placement density of 0.80 (8 points above the uniform density of 0.72). The
floorplan matched the plan exactly::

   floorplan: cells 13593.6 um2, macros 2621.7 um2, die 226.800 x 113.400 um, core 224.640 x 111.240 um, utilization 64.89%
   pdn: 21 feed points on VDD
   pdn: 21 feed points on VSS
   pins: south pitch 0.960 um, west pitch 0.720 um
   spares: 60 groups on a 18.72 x 15.12 um grid over 224.64 x 75.59 um of rows

Placement kept +45.7 ps of setup and the global route +27.4 ps, with hold
+8.9 ps. The first global route overflowed 188 gcell edges, 68 of them on M6
(52 on M2, 38 on M3, 24 on M4, 6 on M5), and the stage ended at 125. The
congestion map put them in two places. Most lay over and between the
transform's register files (x 100 to 160 µm, y 80 to 100 µm), where the
register files obstruct M1 to M4, so routes between the logic in a pin channel
and the logic in the gap behind the register file cross its body on M6 alone.
The rest lay at the mouth below the RLS engine's register files (x 40 to
80 µm, y 60 to 80 µm), where the placer packed the MAC units at the density
target.

Trials at global route
----------------------

Each trial below changed one thing, for a cause that the first map showed,
and was judged at global route. The overflow counts differ by a few edges
from draw to draw of the placement, so only clear changes were taken.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Overflow (edges)
     - Setup (ps)
     - Result
   * - ``compact1``
     - none (first global route)
     - 125
     - +27.4
     - reference
   * - a
     - the placer swells cells where routes would fill 90% of the tracks
       (``-routability_target_rc_metric 0.9``; the placer's routes keep no
       reserve, so at its default it packs to the full tracks)
     - 92
     - +112.2
     - taken; the RLS mouth cleared
   * - b
     - pin channels held to 50% of cells by a partial placement blockage
     - 1,408
     - -79.1
     - dropped; the placer pushed the channels' logic into the gaps and
       the wire grew by 12%
   * - c
     - a and b together
     - 1,149
     - -13.1
     - dropped
   * - d
     - a, with a tenth instead of a quarter of M6 and M7 kept in reserve
       (they carry no pins and a sixth of their tracks)
     - 25
     - +90.3
     - taken
   * - e
     - d, with the transform's cells padded one site each side at
       placement (2 points of row density)
     - 49
     - +41.5
     - dropped
   * - f
     - d, with the M6 straps every fifth rail pair instead of every third
     - 14
     - +44.3
     - taken; no overflow left on M6
   * - g
     - d, with a placement density of 0.76
     - 30
     - +44.1
     - dropped
   * - h
     - f, with up to 100 congestion rounds
     - 14
     - +44.3
     - dropped; the router stopped at round 26 of its own accord
   * - i
     - f, with the placer aiming at 80% of the tracks
     - 10
     - +36.3
     - taken as attempt 2
   * - j, k
     - i and f, with the gaps between the register file pairs held to 60%
       of cells
     - 2,260 (k)
     - -391.6 (k)
     - dropped; the wire grew by 26%
   * - l
     - i, with the placer's swelling twice as steep
       (``-routability_inflation_ratio_coef 4``)
     - 8
     - +30.1
     - not taken; two edges fewer for 6 ps less setup

Setup is the stage's last report of the worst path; on trials a and d the
repair at global route ended far above the other trials' figures, which the
later attempts did not repeat. Trials d to l kept the tree, spare and repair stages of the flow unchanged.
The partial placement blockages of trials b, c, j and k made the placer
treat the held areas as walls, and the wire grew where it had to go around
them; that kind of fix is left out of the compact flow.

Attempt 2 and the routed layout
-------------------------------

Run ``compact2`` took the three fixes that the trials kept, each now a setting
of the compact outline in the flow: the placer aims at 80% of the tracks, M6
and M7 keep a tenth in reserve at global route, and the M6 straps stand every
fifth rail pair. It reproduced trial i to the figure: the first global route
overflowed 13 edges (7 on M2, 4 on M3, 2 on M4, none on M5 to M7), and the stage
ended at 10, each one track over the adjusted capacity with free tracks left,
six of them in the gap between the transform's register file pairs at x 140
µm, y 87 to 90 µm, the others alone. Setup was +36.3 ps and hold +9.7 ps at
global route, and the global route's wire was 675,556 µm, against
751,550 µm in run ``lp2``. The router's own check of run ``compact3``'s spare stage database, which routes a copy
without timing, said that it would route::

   [INFO GRT-9041] The design will route. The tightest area, (124.3, 100.3) (126.5, 102.6) um, asks for 117% of what detailed routing fills with ease; 1% of the die asks for over 100%, and what passes 115% adds up to 12 tracks.

The plan asks for no overflow before detailed routing. Attempt 2 did not reach
that: it left the 10 single-track excesses above, none of them short of
tracks, and detailed routing was started on it, since every trial that moved
the placer further traded setup for a few edges (trial l) or made the map
worse. Detailed routing ended with no violation in its first pass::

   route: 0 violations left

The hold ECO added two buffers for shift mode, and the stage reported
functional setup +45.8 ps and hold +8.8 ps on its own extraction.

That routed layout (run ``compact2``) stopped sign-off's netlist reader,
since each spare group's tie net carried its tie cell's name. The tie nets
now end in ``_low``. Run ``compact3`` rebuilt the layout from the spare stage
with that change alone; its global route, detailed route and ECO gave the same
figures as run ``compact2`` (10 edges, 0 violations, +45.8 ps and +8.8 ps), and
its whole sign-off passed (``compact_signoff.rst``).

Attempt 3
---------

The plan allows three well-founded attempts at a global route with no
overflow before the outline's figures decide it. Run ``compact_a3`` was the
third, made after run ``compact3``'s sign-off, on the flow of commit
``16aa99b`` with one change for the cause that attempt 2's map showed: six of
its ten edges lay in the pocket between the transform's two bank pairs, where
both banks turn their pin-free sides and the routes of the cells placed there
leave by the pocket's mouth alone on M2 to M4. Before global placement, a
soft placement blockage (``create_blockage -soft``) covered that pocket
between the banks' 2 µm halos, from their lower edge to the core's top::

   global_place: soft blockage over the transform's pocket, 129.76 84.29 146.02 112.32 um

The placer kept the pocket clear: after global route it held 325 cells, taps
and 10.3 µm² of repair cells. Judged at global route, at 8 threads, in a
build folder of its own:

.. list-table::
   :header-rows: 1

   * - Figure
     - Attempt 2 (``compact2``)
     - Attempt 3 (``compact_a3``)
   * - First global route, edges over the adjusted capacity
     - 13
     - 30 (21 on M2, 6 on M3, 3 on M6)
   * - End of the stage
     - 10
     - 18
   * - Setup and hold at global route
     - +36.3 ps, +9.7 ps
     - +37.6 ps, +10.1 ps
   * - Global route wire
     - 675,556 µm
     - 671,399 µm
   * - Tightest area (the router's estimate)
     - (124.3, 100.3) (126.5, 102.6) µm, 117%
     - (124.3, 101.5) (126.5, 103.7) µm, 115%

The pocket's edges were gone, but the transform's cells that it had held went
below it, and six of the 18 edges now stood in a column at x 136 µm, y 41 to
78 µm; the rest lay alone over the die. Each of the 18 is one track over on a
gcell of 0.57 µm, whose edge keeps 3 to 15 tracks after the adjustment, with
free tracks left (GRT-9010), and the tightest area stays over the body of
the transform's bank at x 124 µm, which only M5 to M7 cross. The change was
not taken, and the flow stays as committed.

So three different attempts, each for a cause on the map, left 125, 10 and
18 edges at the end of the global route stage. None reached zero. The best,
attempt 2, is release 1.4's layout: its detailed route ended with no
violation in its first pass, and its whole sign-off passed (run
``compact3``). Those figures are the ones that decide the outline. What
limits them is local: single-track excesses on small gcells at the densest
cones and beside the register files, which move with the placement, while
attempt 3's first global route used 30.0% of the die's routing resources.

Releases 1.0 to 1.3 unchanged
-----------------------------

The outline setting changed the floorplan, grid, placement and global route
scripts, which every release runs. At commit ``259b032``, ``make finish
eco-layout lp-layout grade-layout`` with 8 threads in an empty build folder
rebuilt the other four releases (23 minutes), and each equalled its record
byte for byte:

=================  ==================  ====================================================================
Release            File                sha256, equal to the record
=================  ==================  ====================================================================
1.0 (``clk9``)     ``6_final.odb``     ``7da00c76b3a247c3a56cf78028c2c184b48748e21d5a5e98f378b8be4eaf2f75``
1.0                GDS                 ``c65e014df8f275e99afa75f894fa3fbe80630a202d5f1a4a375549ae0a4bd6c2``
1.1                DEF                 ``e2e22a06fdda4d6b944e2bfada4932b602fe588e60ed88944023ba56cfa62a3f``
1.1                GDS                 ``abfd9979e75e390cea85386efcb0e3f59da36982df19512883ddd53d58f59683``
1.1                ``6_final.odb``     ``985573bbbd1b8df751eff2ab6b4b5a9a7a6c50dab9e3e1e15655b41c48a61aa6``
1.2.1 (``lp2``)    ``6_final.odb``     ``ea7d2b758a069f9c5d97b361a254cbcd01991359ecd13c42076e9f8b91bf9d37``
1.2.1              DEF                 ``47d3b52e9e8856db00741b623572b3314b373a5c5e23080baa2bd9495501e772``
1.2.1              GDS                 ``3aa2f09c5a88eae5a33fe98c2d7d5f43a9c08d4806457a6d078398abdc3c4971``
1.3 (``grade3``)   ``6_final.odb``     ``72ca3cfd6d7284e288c54c3f072aff5d975d825484f3871f625f1760fdb54cb9``
1.3                DEF                 ``b36699e0a4df27ba7f0735b7cb17271aae7f0c3f7297e0d320a893adc1462094``
1.3                GDS                 ``8afaf71b446de1b0c73681f3a0ab5b171b30b955c3eec4130a20e94a331a214a``
=================  ==================  ====================================================================

Release 1.4's own layout of run ``compact3`` has ``6_final.odb``
``47a153a1…``, DEF ``f46b3fd0…`` and GDS ``3be5fa99…``.

Before and after
----------------

The table compares run ``compact3`` with release 1.2.1's run ``lp2``. Slack,
clocks, IR drop and wire are sign-off's (``signoff_compact3.txt`` and
``signoff_lp2.txt``); overflow is the global route stage's, row density the
routed cells over the rows free of taps, and own skew, insertion and register
file clock offsets come from ``make own-checks`` and ``make
macro-clock-report`` on each routed layout. ``compact_signoff.rst`` gives the
tables by corner, power group, register file and unit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2.1 (``lp2``)
     - Release 1.4 (``compact3``)
   * - Die
     - 261.36 x 130.68 µm
     - 226.80 x 113.40 µm
   * - Setup WNS and TNS, ``func`` at SS
     - +32.3 ps, 0
     - +58.5 ps, 0
   * - Hold WNS, FF
     - +10.1 ps
     - +9.5 ps
   * - Global route overflow, edges over the adjusted capacity
     - 132
     - 10
   * - Wire length, routed
     - 547,977 µm
     - 476,071 µm (0.869 of ``lp2``)
   * - Row density, routed cells over rows free of taps
     - 0.533 (15,540.4 of 29,158.9 µm²)
     - 0.750 (15,641.1 of 20,857.0 µm²)
   * - Logic cells, Vt mix (RVT, LVT, SLVT)
     - 98,109; 96.1, 3.6, 0.2%
     - 98,943 (480 spare cells included); 91.4, 7.7, 0.9%
   * - Own skew and insertion of ``clk`` (bound 125 and 500 ps)
     - 44.1 ps, 346 ps
     - 52.4 ps, 326.7 ps
   * - Sign-off clock skew, port register skew (bound 62.5 ps)
     - 26.4 ps, 15.6 ps
     - 35.3 ps, 23.5 ps
   * - Register file clock pins against their flip-flops' mean arrival
     - -9.9 to +14.9 ps
     - -21.2 to +18.3 ps
   * - IR drop, VDD and VSS (limit 3%)
     - 1.17% and 1.18%
     - 1.69% and 1.72%
   * - Power on the workload at TT (goal)
     - 45.45 mW (50.2)
     - 45.62 mW (49.7, expected 45.17)

The shorter wires gave setup 26 ps back, while the tighter rows and the tree
over a denser placement took the skew and the register file offsets up, all
within their bounds. The repair at the tree stage used more LVT (7.7% against
3.6%) at the denser rows. The drop rose with the current per feed point, as
the specification expected (about 1.6% and 1.8%), and the wider M6 pitch
kept it within that. Power rose by 0.17 mW: the wire's switching fell, and
the clock tree's rose by 0.24 mW.

What was not done
-----------------

No global route of release 1.4 reached zero overflow against the adjusted
capacity in three attempts; the record above states the residue that detailed
routing started from, and attempt 3 was judged at global route only. Cell padding was judged only on the transform's cells (trial e). The
later trials were each run once, from one placement draw.
