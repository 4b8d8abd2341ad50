First full sign-off
===================

``make signoff`` rebuilt the block from synthesis to GDS in about 7 minutes
and ran the whole sign-off in about 45 minutes (8 jobs). The verdict was
SIGNOFF FAIL with 22 checks passed and 7 failed:

::

   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   FAIL  structure    fail unread_input: apb_paddr[0], apb_paddr[1]
   FAIL  crossings    fail reset/rst_n: rst_n reaches u_carrier.u_clock_gate.u_icg.ENA, which is no flip-flop
   FAIL  drc          fail rule/V6.S.1-2-3: 29009 of 'Min. spacing between V6 : 45nm'
   FAIL  ir           fail drop/VSS: 3.8987 % (at most 3), 27.3 mV at u_carrier.u_ram1.g_128x64.u_macro
   FAIL  exceptions   2 of 12 exceptions match no path in any mode
   FAIL  constrained  crossings/shift: clk to pclk: no bound
   ERROR record       runs/signoff.csv has no row for naiad_rx

Figures: setup slack +34.8 ps at the slow corner, hold slack +8.7 ps at the
fast corner, clock skew 39.5 ps, port register skew 27.6 ps (limit 30), clock
slew 54 ps (limit 60), 103,897 placed cells, 15,949 µm² of cells, 83.6 mW.

Causes and fixes, all in the next run:

* ``apb_paddr[1:0]`` are unread by design (word registers); listed under
  ``[[allow]]`` with that reason.
* The units' clock gates took the synchronized reset combinationally into
  their enables, so the raw reset reached a pin that is no flop. The enables
  now take a registered copy (commit ``412d353``).
* pdngen's M6-M7 via arrays stood 34 nm apart; they now take a 78 nm cut
  pitch.
* The VSS feed array ended 38 µm short of the east edge, where the carrier's
  register file draws its current. Each feed point now takes the nearest
  strap of its net, so both arrays reach the edges. Note that sign-off adds
  the locked 2.0 and 1.5 mW per macro to each register file's own Liberty
  power (about 4.4 mW), so the ten macros draw 62.5 of the 83.6 mW.
* In shift mode ``rst_n`` was given an input delay, and its paths through the
  test-mode reset bypass broke the 1.25 ns crossing bound; false paths tried
  for it removed the crossing bounds of shift mode altogether. The tester
  holds both resets inactive while it shifts, so shift mode now sets them by
  case analysis, and the false paths are gone.

The project's own checks on this layout: the scan shift passed on all eight
chains, the four-state reset check passed on the RTL and the netlist, and 11
of 12 layout checks passed; the pin order file listed the two supply pins,
which the flow no longer writes.
