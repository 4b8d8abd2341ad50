Functional ECO 1: STATUS.RLS_LIMITED and ID 1.1
================================================

Release 1.1 adds ``STATUS`` bit 4 ``RLS_LIMITED`` and raises ``ID`` to
0x4E520101 by a functional ECO on release 1.0's routed database. Release 1.0's
RTL, testbench, cases and scripts are unchanged, so ``make`` still rebuilds its
database byte for byte. ``eco/rtl.patch`` holds the RTL change: the RLS engine
registers a flag beside its update event for each update that ran under the
diagonal limit, the APB registers keep it as the fifth sticky bit, and the
slave's identifier gains the minor version. ``eco/model.patch`` and
``eco/tb.patch`` change the reference model, the testbench and the cases
(``eco1_bench.rst``).

How the stage works
-------------------

``make eco-layout`` applies the patches to a copy of the sources in
``build/naiad_rx_eco1/source``, synthesizes the copy with release 1.0's script
and then finds the registers whose next state changed. The equivalence
checker pairs the registers of both syntheses by name, lists the points that
differ, and proves every other point equal with the listed points cut and each
new register given a partner (``eco_rebuild.rst``); ``flow/eco_cones.py`` adds
the points that differ on random words at the leaves and checks that every one
of them is in the proved list. The stage then works on release
1.0's ``6_final.odb`` (``flow/eco_status.tcl``):

#. It creates the new registers as scan twins (``SDFHx1``) and copies the data
   cones of the changed and new registers from the patched synthesis, down to
   register outputs and ports, under new names (``eco1_cell_*``,
   ``eco1_net_*``).
#. It moves the changed registers' data pins to the new cones and sweeps the
   old gates that drove nothing else.
#. Each new register takes the clock leaf and scan enable of the nearest
   register on its clock, and joins the scan chain of the nearest flop on that
   clock, just ahead of it.
#. The new cells are placed where their neighbours pull them, fillers around
   each place are taken out, and the placer legalizes the new cells with every
   other cell locked.
#. The nets whose pins changed lose their wires and are routed again whole.
#. The change's ends are timed on extracted wires with ``scan_en`` free; a
   setup miss stops the stage, and an end within 10 ps of hold gets delay
   buffers before it.
#. The gaps are filled again, and release 1.0's finish and stream steps write
   the database, netlist, DEF and GDS.

Shift mode is timed before and after in sessions of its own
(``flow/eco_slack.tcl``).

What the change took
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Patched synthesis
     - 97,346 cells and 17,768 registers (release 1.0: 96,215 and 17,766)
   * - Points that differ
     - ``response_data[4]`` and ``apb_prdata[0]`` data, and two new registers
       (``status[4]``, ``event_rls_limited``)
   * - Cones copied
     - 107 cells (44 of the APB registers, 20 of the APB slave, 15 of the RLS
       engine, 12 of the reset synchronizers' outputs, 16 of the APB block's top and
       the block's top level),
       61 leaves (46 register outputs, 15 ports)
   * - Cells added
     - 109 (107 of the cones, 2 scan flops), no hold buffer
   * - Cells removed
     - 11 swept gates of the two old cones
   * - Cells moved or resized
     - 0 and 0
   * - Nets routed by the stage
     - 196
   * - Placement
     - 364 µm of displacement over the 109 cells, at most 15.8 µm
   * - Detailed routing
     - 15, 4, 2 and 0 violations in four passes, 2.6 s
   * - Scan
     - ``status[4]`` joins chain 2 ahead of
       ``u_correlator.frame_symbols[6]``, ``event_rls_limited`` chain 3 ahead
       of ``u_rls.u_reciprocal.g_stage[0].g_carry.remainder_q[15]``; both
       chains now invert at their ports (2,525 and 2,526 flops)
   * - Fillers
     - 5,533 taken out, 5,281 placed

Fillers are not counted by sign-off's figures. The whole ECO, from the
patched synthesis to the views, took about seven minutes on eight threads.

Timing before and after, from the stage's own extraction (worst of SS and FF,
each mode in a session of its own):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``func``
     - +48.4 ps
     - +47.9 ps
     - +10.4 ps
     - +10.3 ps
   * - ``shift``
     - +937.9 ps
     - +939.0 ps
     - +10.4 ps
     - +10.3 ps

DRC on further draws
--------------------

Sign-off's DRC runs the deck on 76 of the die's 378 windows of 10 µm, drawn
by its seed. Four further seeds were run on the ECO's GDS, each in its own
output folder::

   signoff run signoff/naiad_rx_eco1.toml -D build=<build>/naiad_rx -D eco=<build>/naiad_rx_eco1 -j 3 --only drc --seed N --out <build>/naiad_rx_eco1/drc_seedN

.. list-table::
   :header-rows: 1

   * - Seed
     - Markers judged
     - Stock markers, not judged
     - Result
   * - 0 (the whole sign-off run ``eco1``)
     - 0
     - 169,824 in 15 rules
     - pass
   * - 1
     - 0
     - 171,111 in 17 rules
     - pass
   * - 2
     - 0
     - 173,863 in 17 rules
     - pass
   * - 3
     - 0
     - 168,600 in 14 rules
     - pass
   * - 4
     - 0
     - 173,348 in 17 rules
     - pass

Each run also found every wire, via, pin and cell of the database in the GDS.
Located by the centre of the active layer in each window's GDS, the five
draws covered about 205 distinct windows. The ECO's 109 cells lie in 16
windows, and 13 of them were checked; three were in no draw.

Six more seeds were run in full on the GDS of the rebuilt release 1.1 (equal
byte for byte to run ``release1_1``'s), each in its own output folder and at
3 threads, by the command above:

.. list-table::
   :header-rows: 1

   * - Seed
     - Markers judged
     - Stock markers, not judged
     - Result
   * - 5
     - 0
     - 173,893 in 15 rules
     - pass
   * - 6
     - 0
     - 171,796 in 14 rules
     - pass
   * - 7
     - 0
     - 172,768 in 14 rules
     - pass
   * - 8
     - 0
     - 171,046 in 14 rules
     - pass
   * - 9
     - 0
     - 170,265 in 13 rules
     - pass
   * - 14
     - 0
     - 170,505 in 14 rules
     - pass

``make eco-drc-windows DRC_RUNS="<folders>"`` (``scripts/drc_windows.py``)
takes the ECO's cells as those of release 1.1's DEF that release 1.0's lacks,
fillers and taps aside, and places each in the windows that its outline
touches on the deck's grid of 27 x 14 windows (9.68 x 9.334 µm). It locates
each drawn window by the centre of its clip on layer 1/0 and fails while a
window of the ECO's cells is in no draw. On the draws of seeds 0 to 4 it
failed as it should (13 of 16 windows, windows 2,5, 3,4 and 7,9 in no draw),
and on seeds 0 to 9 and 14 it passed::

   drc-windows: 109 added cells in 16 windows of 9.68 x 9.334 um
   drc-windows: window 2,5: 1 added cells, drawn by seed14
   drc-windows: window 3,4: 1 added cells, drawn by seed9
   drc-windows: window 7,9: 5 added cells, drawn by seed8
   drc-windows: PASS, 16 of 16 windows of added cells drawn

The draws of seeds 0 to 4 were read again from their clips, since the earlier
runs' folders were gone. Seed 0's clips hold the same 76 windows as the draw
of the whole sign-off run of release 1.1 in run ``release1_2_taps``. Each was started with ``--only drc`` on the same GDS
and stopped once its 76 clips were written, so their deck results are still
those of the table above. Seeds 10 to 13 and 15 to 19 were read the same way
to find the seeds that draw the three windows. Seed 8 is the first to draw
window 7,9, seed 9 window 3,4 and seed 14 window 2,5, and only those three of
the previewed seeds were run in full. Seeds 5 to 7 had been run in full before
their draws were read, and drew none of the three.

What failed on the way
----------------------

* Random words alone missed ``apb_prdata[0]``: its changed term needs the
  address decode of ``ID`` (ten address bits at 0), which 256 random words
  never hit. The equivalence sweep found it, and the stage now takes the
  union and fails if either list holds a point that the other cannot
  explain.
* The first hold trial returned no ends at a 70 ps margin, because the margin
  was given in seconds while the timer reports in the constraints' ps. With
  the unit fixed, a trial at 40 ps put 8 buffers before 5 scan steps and
  cleared them; at the stage's 10 ps margin no end needs one.
* The first own checks of the ECO failed two items: the pin order file, which
  only release 1.0's pin stage writes, was missing from the ECO's build, and
  the starting utilization read 50.22% from the patched synthesis. The file
  is now copied from release 1.0, and the outline's target is judged on
  release 1.0's synthesis (49.86%), from which the outline was frozen.
* The legalizer moved 51 of the 109 cells by more than a row, since the new
  cells crowd the few gaps that the fillers left near the APB registers. The
  widest move is 15.8 µm; setup changed by 0.5 ps.

What is not done
----------------

* The ECO copies whole cones and reuses no old gate inside them, so the reset
  synchronizers' output gates and the register decode exist twice.
* The new flop ``event_rls_limited`` is placed between its sources in the RLS
  engine and the APB registers that read it (56 µm from ``diagonal_limit``,
  measured along x and y), so the wires of its cone cross the west of the
  die; the picture ``doc/images/naiad_rx_eco1.png`` shows them.
* Chains 2 and 3 now invert between ``scan_in`` and ``scan_out``; the scan
  order file says so and the shift check follows it, and no port inverter was
  added.
