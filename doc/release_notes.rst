Naiad-RX release notes
======================

Release 1.3
-----------

Release 1.3 is release 1.2 at 900 MHz: the same function, RTL, clock gates,
register map, ``ID`` (0x4E520101), ports, pins, pin order, outline, power
grid and feed points, synthesized and laid out afresh with ``clk`` at
1.111 ns for a converter at 450 MS/s. It is a speed grade beside release 1.2,
not a replacement: a modem top at 800 MHz can keep release 1.2 and its lower
power. Every target that the requirements state in time holds in time (the
corner, OCV, uncertainties, port budgets in picoseconds, ``pclk`` and scan
shift at 100 MHz), and every target in cycles holds in cycles (544 cycles a
symbol, the RLS update within 320 cycles at 16 kernels).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 (run ``lp2``)
     - Release 1.3 (run ``grade3``)
   * - Clock ``clk``, symbol time
     - 800 MHz, 680 ns
     - 900 MHz, 604 ns
   * - Setup (SS) and hold (FF), ``func``
     - +32.3 and +10.1 ps
     - +45.2 and +10.3 ps
   * - Power on the workload at TT, as sign-off counts it
     - 45.45 mW (goal 50.2)
     - 48.96 mW (goal 55.1)
   * - Register files (Liberty and the per-macro figures)
     - 28.04 mW
     - 29.02 mW
   * - Synthesized and placed cells
     - 91,429 and 98,109
     - 94,338 and 101,214
   * - Vt mix of the logic cells: RVT, LVT, SLVT
     - 96.1%, 3.6%, 0.24%
     - 82.1%, 15.8%, 2.10%
   * - Port register skew, clock skew, clock slew (TT)
     - 15.6, 26.4 and 32.5 ps
     - 16.6, 27.3 and 32.6 ps
   * - Mean ``clk`` arrival at the port registers, SS (constraints for the
       top)
     - 293.7 ps
     - 298.9 ps
   * - Static IR drop (VDD, VSS)
     - 1.17% and 1.18%
     - 1.23% and 1.24%

The layout met 1.111 ns at the first attempt by swapping cells on the failing
cones to LVT before SLVT, so no register stage was added and the ready inputs
and interface are unchanged (``runs/grade_layout.rst``). Latency in cycles is
release 1.2's at every port, so in time every latency is 11% shorter. The
testbench's ``fade`` case times its ``STATUS`` clear by two stimulus figures
of the clock ratio, and release 1.3's bench runs a copy re-timed for 1.111 ns
(``runs/grade_bench.rst``); the eleven other cases run as locked. The views
are in ``views/grade_900/``.

Open for release 1.3, besides the items of release 1.2 below that still
stand:

* At 450 MS/s the prefix ahead of the FFT window covers 26.7 ns of LED and
  channel memory instead of 30.0 ns, and the eight linear taps 15.6 ns
  instead of 17.5 ns.
* The worst setup paths start at ``soft_ready`` and ``snr_ready``; a top that
  needs more than their budgets would need a register stage at the port.
* Sign-off's shift mode bounds the crossings by 1.111 ns through
  ``constraints/shift_900.sdc``, while the layout's shift hold repair reads
  ``constraints/shift.sdc`` with the 1.25 ns bound, which no hold check uses.

Release 1.2
-----------

Release 1.2 is release 1.1's function with less power at the same clock. Its
register map, ``ID`` (0x4E520101), ports, pins, pin order, outline, power
grid and feed points are those of release 1.1, so software sees no difference
and the modem top can place either release in the same place. It passes
release 1.1's testbench unchanged at 800 MHz.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - Power on the workload at TT, as sign-off counts it
     - 83.79 mW
     - 45.45 mW
   * - Register files (Liberty and the per-macro figures)
     - 62.47 mW
     - 28.04 mW
   * - Registers, logic, clock trees
     - 10.42, 6.82, 4.09 mW
     - 7.76, 6.19, 3.46 mW
   * - Clock gates
     - 6 (five units and the FIFO)
     - 151: the same 6, 20 on the register file ports, 125 on flop banks
   * - Synthesized and placed cells
     - 97,336 and 104,007
     - 91,429 and 98,109
   * - Setup (SS) and hold (FF), ``func``
     - +63.8 and +10.1 ps
     - +32.3 and +10.1 ps
   * - Port register skew, clock slew (TT)
     - 12.8 and 33.6 ps
     - 15.6 and 32.5 ps
   * - Static IR drop (VDD, VSS)
     - 2.11% and 2.15%
     - 1.17% and 1.18%

Each register file port has a clock gate, enabled by the port's enable, in
place of its leaf of the clock tree, with the leaf's BUFx12f below the gate
driving the pin. The two gates of a register file are fed from a tap two or
three levels up the tree, so that the register file is clocked with the
flip-flops that exchange data with it (within 14.9 ps of their mean arrival). Flop banks of at least 16 flops that load in under about
half of the cycles have a gate on the clock that they had in release 1.1,
enabled by their load enable or any synchronous reset or restart acting on
them. Port registers keep their clock and their enables. The gated banks no
longer need their hold multiplexers, which takes 5,907 cells out of the
synthesis. The figures are from the record run ``lp2`` (``runs/``); the
specification's section on release 1.2's power derives the expected 45.71 mW
and the goal of 50.2 mW.

Release 1.2 was laid out afresh, so its placement, tree and routing are its
own, and its views are in ``views/low_power/``. The LEF abstract, pin order
and feed points equal release 1.1's. The timing models differ, since the
layout is new.

Open for release 1.2, besides the items of releases 1.1 and 1.0 below that
still stand:

* The SNR report words are port registers of the SNR interface, so they stay
  on ``clk`` (0.12 mW). Their interval counts, which load after the carrier
  pass, have gates fed from ``clk``.
* The locked RLS and stream unit benches fail under Verilator on release
  1.2's RTL and pass in the four-state simulator, because they drive inputs at
  the rising edge (``runs/lp_layout.rst``).
* Release 1.2's RTL is proved equal to release 1.1's through its synthesized
  netlist, with the checker reading each bank gate as an enable. The register
  file gates are outside that proof, since the checker compares the register
  files at their pins; ``lp/unit/macro`` and the layout's gate check stand in.
* Three mutants survive the top-level bench (18, 97 and 101); the APB unit
  bench catches 18, and 97 and 101 change only a unit port that nothing reads
  at the time (``runs/lp_mutants.rst``).
* The model writer never follows a path from one output of a cell to another,
  so ``make views`` times one table of each model again on the block
  (``runs/views.rst``).

Release 1.1
-----------

Release 1.1 is commit ``1e8e5e2``: release 1.0 with functional ECO 1, made on
release 1.0's routed database. Software reads two changes:

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.0
     - Release 1.1
   * - ``ID``
     - 0x4E520100 (version 1.0)
     - 0x4E520101 (version 1.1)
   * - ``STATUS`` bit 4 ``RLS_LIMITED``
     - reads 0
     - sticky, cleared by writing 1, set by every weight update to which the
       diagonal limit of P applies; cleared by the core reset

Ports, pins, pin order, outline, placement, clock tree and every other
register are those of release 1.0, which sign-off's ``frozen`` check confirms
against release 1.0's routed database. The ECO added 109 cells (the 107
cells of the patched synthesis's cones and two scan flops), removed 11 gates
that drove nothing else, moved and resized none, and rerouted 215 nets. The
two new flops joined scan chains 2 and 3.

``make release`` rebuilt release 1.0 and then the ECO from a clean clone of
the commit, wrote both sets of views, ran sign-off with its release bars on
both configurations and then every own check on each layout (run
``release1_1``). The verdicts were **SIGNOFF PASS** for release 1.0 (29
checks passed) and **SIGNOFF PASS** for ECO 1 (30 checks passed), none open,
and every own check passed on both layouts. Release 1.1's figures: setup +63.8 ps (SS), hold
+10.1 ps (FF), clock slew 33.6 ps at TT, port register skew 12.8 ps, IR drop
2.11% (VDD) and 2.15% (VSS), 83.8 mW on the workload. The routed netlist is
proved equal to the patched synthesis at every register, output and macro
input.

Release 1.1's views replace release 1.0's for a top that places it. They are
in ``views/eco1/``, with release 1.0's kept in ``views/``. The LEF abstract
and the pin order and feed point files are equal to release 1.0's. The timing
models and constraints differ by tenths of a ps, since some of the port
registers' nets were routed again.

Open for release 1.1, besides the items of release 1.0 below that still
stand:

* ``RLS_LIMITED`` is cleared by the core reset and left by an APB reset
  alone, like every ``STATUS`` bit, although the change was asked for as 0
  after either reset.
* The ECO's cones duplicate 12 output gates of the reset synchronizers and
  part of the register decode, and scan chains 2 and 3 now invert between
  their ports.

Release 1.0
-----------

Release 1.0 is the routed ``naiad_rx`` block of commit ``02dd53e``, with the
views that the modem top places it from. It was rebuilt from a clean clone of
that commit by ``make release``, which ran the flow from the RTL to GDS, wrote
the views, ran sign-off with its release bars and then every own check of the
project (run ``release1`` in ``runs/``). The verdict was **SIGNOFF PASS**
(29 checks passed, none open), and every own check passed.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, frozen
     - ``rtl/``, listed in ``design.json``
   * - Constraints of the block
     - ``constraints/``
   * - Flow, from the RTL to GDS and the views
     - ``Makefile``, ``flow/``, ``tools/``
   * - Text views for the modem top: the LEF abstract, a timing model and its
       constraints per mode and corner (``func`` at SS, TT and FF, ``shift``
       at SS and FF), the pin order file, the feed points and the manifest
     - ``views/``
   * - GDS with the kit's cells merged, the timing and the LVS netlists, and
       the SPEF of the routed block
     - build products of ``make views`` in ``build/naiad_rx/views/``, named
       in ``views/MANIFEST.txt`` with their checksums
   * - Sign-off record and run records
     - ``runs/``

The integration notes describe each view, the clock latency at the port
registers, the hold margins at the interfaces, the power and the placing of
two instances.

What is closed
~~~~~~~~~~~~~~

Sign-off passed every check in both modes (``func`` and ``shift``) at SS, TT
and FF, with no item open: setup +63.8 ps at SS, hold +10.1 ps at FF, clock
slew 33.6 ps at TT against the 60 ps bar, port register skew 12.9 ps, IR drop
2.11% (VDD) and 2.15% (VSS), 83.8 mW on the workload. The DRC deck found no
marker in the sign-off draw of windows or in four further draws on the same
GDS. The committed views equal the ones that the release build wrote, each
timing model lies within 0.74 ps of the routed block's own timing, the LEF
abstract matches the routed design, and the constraints for the top read
cleanly with every model.

What is open
~~~~~~~~~~~~

The README's list of open items holds every miss, note and estimate with its
reason. In short:

* The block is about twice the requirement's estimate of 50,000 placed cells
  (103,909 placed, 96,205 synthesized), at the lowest accepted KERNELS of 12.
* Four mutants survive the top-level testbench. Unit benches catch three of
  them, and no test can show the fourth.
* ``STATUS`` has no flag for the RLS engine's diagonal limit of P (added in
  release 1.1), and no top-level case makes P lose definiteness.
* The register files are the kit's abstract macros, so DRC, LVS, timing
  through them, power and IR drop rest on their LEF and typical Liberty view.
* Whether the top's router reaches every pin under the LEF's obstructions was
  not tried.
