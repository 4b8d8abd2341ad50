Mend of the cut access (runs lp4, grade5 to grade7 and compact5)
=================================================================

The APB slave sees its reset only from the third ``pclk`` edge after
``presetn`` falls, through the reset synchronizer and the two plain flops
that the design review's R2-5 put after it. A master that shares
``presetn`` leaves the bus at once, with ``PSEL`` and ``PENABLE`` low and its
own values on ``PWRITE``, ``PADDR`` and ``PWDATA``. In its ``WAIT`` state the
slave loaded ``request_write``, ``request_address`` and ``request_data`` from
the bus and moved to ``LAUNCH`` whenever the handshake was idle, without
looking at ``PSEL`` and ``PENABLE``, and ``LAUNCH`` raised the request on the
next edge. When the load fell on one of the two edges after the fall, the
core took a write made from the idle bus's lines. The hold chain of releases
1.2.2, 1.3.1 and 1.4.1 gates only the ``PREADY`` and ``PSLVERR`` ports, so it
did not cover this.

Fix
---

``lp/rtl_apb_cut.patch`` changes the slave alone: ``WAIT`` returns to
``IDLE`` without a response when ``PSEL`` or ``PENABLE`` is low, ahead of the
core reset's wait count, and the crossing registers load only while both are
high. The check is synchronous, so no asynchronous edge reaches running
logic, and it adds no register. APB holds ``PSEL``, ``PENABLE`` and the lines
of an access in its access phase until ``PREADY``, so a legal access never
takes the new branch; a cut access that the slave had already loaded is
launched with its own address and data. Releases 1.2.3, 1.3.2 and 1.4.2 take
the patch through ``lp/``; release 1.0's RTL is frozen and release 1.1 is an
ECO on its routed database, so both keep the fault, with releases 1.2 to
1.2.2, 1.3, 1.3.1, 1.4 and 1.4.1.

Test
----

``lp/unit/apb/apb_reset_tb.sv`` has two groups. The reset group is the
earlier bench (cuts of a read and a write of ``THRESHOLD`` by pulses and long
resets, ``PREADY`` and ``PSLVERR`` checked at every edge, the next access
timed). The new lines group writes ``CTRL``, ``FRAME_SYMBOLS``,
``THRESHOLD`` (96), ``RLS_LAMBDA`` and ``REPORT_SYMBOLS`` (5), then cuts a
write of 90 to ``THRESHOLD`` at each of the first 12 cycles of its access
phase, 2.5 ns after an edge, by pulses of 0.02, 1.0, 4.7 and 7.3 ns and by
resets of two to five cycles. From the fall and for eight edges past the
release the idle bus carries ``PWRITE`` 1 with a write of 0x76 to
``THRESHOLD``, of 0x93 to ``REPORT_SYMBOLS``, or of 0x05 to ``CTRL``. The
write starts one edge after the previous access, back to back with it, or in
a core reset that ends with its setup phase, so that the slave waits for the
core. Every configuration register is then read back: ``THRESHOLD`` must be
96 or 90, every other register as written (after a core reset, at its reset
value). ``make lp-unit`` runs:

::

   apb-reset: building on .../naiad_rx_low_power/source, cases all
   apb-reset: PASS: 3504 checks, 0 errors, as expected on this copy
   apb-reset: building on .../naiad_rx_eco1/source, cases all
   apb-reset: FAIL: 3504 checks, 81 errors, as expected on this copy
   apb-reset: building on .../naiad_rx_low_power/source_1_2_2, cases reset
   apb-reset: PASS: 804 checks, 0 errors, as expected on this copy
   apb-reset: building on .../naiad_rx_low_power/source_1_2_2, cases lines
   ERROR: edge 1618: plain write cut after 1 cycles by a 0.02 ns pulse, idle bus 00000076 to 014: read of THRESHOLD gave 00000076 (PSLVERR 0), expected 00000060 or 0000005a
   apb-reset: FAIL: 2700 checks, 45 errors, as expected on this copy

``source_1_2_2`` is release 1.2.2's copy, made by the same script without the
new patch. It fails 45 checks of the lines group: 15 for each start, each a
cut one cycle into the access phase (four cycles in during the core reset),
where the load falls on the first or second edge after the fall. Every pulse
width and the long reset fail there, with each of the three idle writes:
``THRESHOLD`` reads 0x76, ``REPORT_SYMBOLS`` 0x93, or ``CTRL`` 0x1. Cuts at
other cycles pass on that copy, since the load falls outside the two edges.
The bench ran on the RTL alone; sign-off's ``equiv`` and ``rtl`` tie each
routed netlist to it.

The other APB unit benches pass unchanged on the mended copy: the locked APB
bench (seeds 1 to 3) and the gating bench against release 1.1, whose master
holds a cut access until the slave's reset and so never takes the new branch.
Sign-off's coverage runs the locked top-level bench, which never leaves the
bus during a wait, so the new branch counts as uncovered there (lines 97.06%
and branches 94.91%, against 97.1% and 95.0% on release 1.2.2). Sign-off's
mutants drew two mutants in the slave (21 and 105, both caught) and none in
the new lines; the survivors are release 1.2.2's four (18, 24, 97 and
101).

ECO of release 1.3.2 (runs grade5 to grade7)
--------------------------------------------

Run ``grade5`` is the first layout of release 1.3.2 (commit ``f9e479e``). The
layout's ECO stage read -3.6 ps of setup on its extraction, and sign-off's
``slack`` check alone (``--only slack,clocks``) read -6.5 ps at ``func`` SS,
on one of 36,794 endpoints::

   FAIL  slack        38 of 39 items passed, 707 s
           fail setup/func/SS: -0.006456 ns (at least 0), soft_ready to u_carrier.u_fifo.count[7]$_SDFF_PP0_/D; 1 of 36794 endpoints miss, by 0.006456 ns in all

The path runs from ``soft_ready`` (input delay 500 ps after the port
registers' clock) through the FIFO's enable AND, the count's chain of seven
full adders in LVT, an AND and two hold buffers into ``count[7]``. Release
1.3.1 kept +6.1 ps on the same path. ``flow/eco.tcl`` (commit ``d5bc5ad``)
now takes, before its hold repair, every functional path within 15 ps of the
period on the stage's extraction, and gives each cell on it that is neither
a register nor a hold buffer its SLVT twin (same footprint and pins, so no
wire changes), in rounds while a path misses the margin. On the grade one
round sufficed::

   eco: functional setup -3.6 ps, hold 8.6 ps
   eco: setup round 1, 47 cells to SLVT, setup 16.5 ps, hold 8.6 ps
   eco: 47 cells to SLVT for setup

The two hold buffers at ``count[7]`` stay: after the swap the stage's own
report gave that endpoint +40.9 ps of hold at FF from the same ``soft_ready``
input, 32.6 ps of it in those two buffers, so without them it would fall
under the stage's 10 ps hold margin.

Run ``grade6`` is the whole sign-off of that layout with ``--record``:
SIGNOFF PASS with 30 checks, setup +21.7 ps, hold +9.7 ps, 49.32 mW
(``signoff_grade6.txt``). Its own checks failed one: ``make
macro-clock-report`` found three of the carrier's register file clock pins
late against the mean arrival of the flip-flops that exchange data with them::

   macro-clock: u_carrier.u_ram0.g_128x64.u_macro/rclk         363.9 ps,   91 flip-flops   337.0 ps (332.7 to 353.3), offset  +26.9 ps FAIL
   macro-clock: u_carrier.u_ram1.g_128x64.u_macro/wclk         367.8 ps,   41 flip-flops   338.1 ps (334.4 to 349.4), offset  +29.7 ps FAIL
   macro-clock: FAIL, 18 of 20 register file clock pins within 25 ps of their flip-flops' mean arrival (6_final func SS)

(``u_ram0``'s ``wclk`` read +24.9 ps.) The tree stage had hung both carrier
taps two levels up the tree, and its search found a third level worse, so the
pins stayed some 28 ps late from the tree on; the setup swap had not touched
the clock. The ECO stage (commit ``cc3f049``) now measures each gated
register file clock pin at the slow corner and, where one is more than 20 ps
late, gives the tap, the clock gate and the leaf buffer on its path their
SLVT twins::

   eco: u_carrier.u_ram0.g_128x64.u_macro/rclk +28.2 ps from its flip-flops' mean arrival
   eco: u_carrier.u_ram0.g_128x64.u_macro/wclk +26.1 ps from its flip-flops' mean arrival
   eco: u_carrier.u_ram1.g_128x64.u_macro/wclk +31.2 ps from its flip-flops' mean arrival

Eight cells changed (two taps, three gates and their three leaves), and the same
47 setup cells followed. ``make macro-clock-report`` on that layout reads
-14.5 to +13.5 ps for all 20 pins, the carrier's -7.4 to +1.6 ps. Run
``grade7`` is its whole sign-off.

The other layouts keep both margins (setup at the stage: release 1.2.3 +26.6
ps, release 1.4.2 +26.3 ps, release 1.0 +48.4 ps; no gated register file pin
over 15 ps late on releases 1.2.3 and 1.4.2, and release 1.0 has no gate on
them), so the stage leaves them as they were: release 1.0 rebuilt through it
to the recorded ``6_final.odb`` (``7da00c76…``) and GDS (``c65e014d…``),
release 1.2.3 to the database of its first build (``b96fffc0…``) and
release 1.4.2 to the database of its first build (``88e83464…``, GDS
``177c97a7…``).

Layouts and sign-off
--------------------

Each release was laid out afresh by ``make lp-views``, ``grade-views`` and
``compact-views`` at 8 threads (releases 1.2.3 and 1.4.2 at commit
``f9e479e``, release 1.3.2's ECO stage at ``cc3f049``), and signed off with
``make signoff SIGNOFF_CONFIGS=... RECORD=1 SIGNOFF_CLEAN=0``, one configuration at a time. A first attempt to run
release 1.2.3's sign-off beside the grade's ``slack`` check ran out of memory
and was stopped by the kernel after ``equiv``; it was run again alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2.2 (``lp3``)
     - 1.2.3 (``lp4``)
     - 1.3.1 (``grade4``)
     - 1.3.2 (``grade6``)
     - 1.3.2 (``grade7``)
     - 1.4.1 (``compact4``)
     - 1.4.2 (``compact5``)
   * - Verdict
     - PASS, 30
     - PASS, 30
     - PASS, 30
     - PASS, 30; own check ``macro-clock-report`` FAIL
     - PASS, 30
     - PASS, 30
     - PASS, 30
   * - Setup, ``func`` SS
     - +48.0 ps
     - +34.4 ps
     - +6.1 ps
     - +21.7 ps
     - +21.7 ps
     - +36.3 ps
     - +35.8 ps
   * - Hold, FF
     - +9.6 ps
     - +9.6 ps
     - +10.3 ps
     - +9.7 ps
     - +9.7 ps
     - +9.8 ps
     - +9.9 ps
   * - Power on the workload, TT
     - 45.75 mW
     - 45.47 mW
     - 49.09 mW
     - 49.32 mW
     - 49.32 mW
     - 45.52 mW
     - 45.44 mW
   * - IR drop, VDD and VSS
     - 1.16%, 1.18%
     - 1.16%, 1.19%
     - 1.22%, 1.25%
     - 1.22%, 1.25%
     - 1.22%, 1.25%
     - 1.69%, 1.74%
     - 1.68%, 1.73%
   * - Synthesized cells
     - 90,896
     - 90,981
     - 86,839
     - 86,371
     - 86,371
     - 90,896
     - 90,981
   * - Placed cells, SLVT share
     - 98,479, 1.60%
     - 98,921, 2.45%
     - 96,909, 5.22%
     - 98,233, 4.79%
     - 98,233, 4.80%
     - 99,274 with 480 spare cells, 2.97%
     - 99,744 with 480 spare cells, 2.57%
   * - Global route, gcell edges over the adjusted capacity
     - 91
     - 78
     - 164
     - 104
     - 104
     - 11
     - 8
   * - Register file clock pins from their flip-flops
     - -13.1 to +10.9 ps
     - -9.8 to +8.6 ps
     - -12.9 to +14.1 ps
     - -14.5 to +29.7 ps
     - -14.5 to +13.5 ps
     - -22.3 to +12.2 ps
     - -14.2 to +13.5 ps
   * - Detailed route violations
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

The mend itself adds a few gates to the slave. The other changes come from
synthesis and placement, which a changed netlist moves everywhere: release
1.2.3's worst setup path now runs inside the APB block's ``frames_dropped``
counter (+34.4 ps), release 1.4.2's inside the carrier's equalizer
(+35.8 ps), and release 1.3.2's also inside the equalizer, from
``s_square_real[0]`` to ``g_sum[32]`` (+21.7 ps).
Recovery at the hold chain from ``presetn`` keeps 1.23, 1.06 and
1.23 ns of slack at SS on releases 1.2.3, 1.3.2 and 1.4.2. The
global-route figures count edges over the capacity that global route keeps
for the router, and in each layout the router ended with no violation.
Coverage and mutants read the same on all three (lines 97.06%, branches
94.91%; mutants 93.3% of all and 90% of control), with survivors
18, 24, 97 and 101. Every own check passed on each of the three layouts
after its sign-off, the floorplan check of release 1.4.2 included.

Release run
-----------

``make release SIGNOFF_CONFIGS="low_power 900 compact" SIGNOFF_CLEAN=0`` at
commit ``1dcdef0`` on the same builds (run ``release1_4_2``, 99 minutes)
rebuilt release 1.2.3's ECO stage onward through the ECO stage of
``cc3f049`` and applied the release bars (``signoff_release1_4_2.txt``)::

   SIGNOFF PASS naiad_rx_low_power: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS naiad_rx_900: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS naiad_rx_compact: 31 passed; not applicable: antenna, levels, faults
   release: low_power 900 compact: sign-off and own checks passed

``record`` passed 19 of 19 items for each configuration against the records
of runs ``lp4``, ``grade7`` and ``compact5``.
