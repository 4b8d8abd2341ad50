Naiad-RX release notes
======================

``naiad_rx`` is the receive baseband of a blue-LED optical modem, handed to
the modem top as one flat hard block on ASAP7's seven-layer stack. Releases
1.0 to 1.3 keep release 1.0's ports, pins, pin order, outline, power grid and
feed points, so you can place any of them in the same place. Release 1.4 keeps
the ports and the pin order on a compact outline, with its own pin
coordinates and feed points. Software sees no difference between releases
1.1 to 1.4.2: the register map and ``ID`` (0x4E520101) are the same.
Release 1.1.1 is release 1.1's function with both APB reset mends, laid out
afresh on release 1.0's footprint.

The RTL of release 1.0 is frozen, and with it the outline of 261.36 x 130.68
µm (34,154.5 µm²), which 50% starting utilization gives on release 1.0's
synthesis (see the specification, section Sizes and margins). Later releases
are patches in ``eco/``, ``lp/`` and ``grade/`` that the build applies to a
copy of release 1.0's sources, so one checkout rebuilds every release that a
modem top takes now.

Releases 1.0, 1.1, 1.2, 1.2.1, 1.3 and 1.4 carry a fault of the APB reset. A
``presetn`` low time that falls within the two ``pclk`` edges before the
acknowledge of a cut access from the core lets that access's response end the
next access early, with the cut access's read data or with a write that has no
effect and no ``PSLVERR``, and a longer reset can show ``PREADY`` high while
``presetn`` is low. Releases 1.1.1, 1.2.2, 1.3.1 and 1.4.1 mend it (sections
Release 1.1.1, and Releases 1.2.2, 1.3.1 and 1.4.1).

Releases 1.0, 1.1, 1.2, 1.2.1, 1.2.2, 1.3, 1.3.1, 1.4 and 1.4.1 carry a second
fault of the APB reset. A ``presetn`` low time that falls in the ``pclk``
cycle before the slave loads a waiting access (one cycle into the access phase
of a write, or later where the slave waits for the handshake or for a core
reset) lets the slave load that access from the idle bus that a master in
reset drives, and launch it to the core: a write of the master's idle
``PADDR`` and ``PWDATA``, to a register that no transfer addressed or with a
value that no transfer carried. Releases 1.1.1, 1.2.3, 1.3.2 and 1.4.2 mend
it (sections Release 1.1.1, and Releases 1.2.3, 1.3.2 and 1.4.2).

.. list-table::
   :header-rows: 1

   * - Release
     - What it is
     - Commit and runs
     - Configuration
     - Views
   * - 1.0
     - the frozen RTL, routed
     - commit ``02dd53e``, record run ``clk9``, release run ``release1``
     - ``signoff/naiad_rx.toml``
     - ``views/``
   * - 1.1
     - functional ECO 1 on release 1.0's routed database (``STATUS`` bit 4
       ``RLS_LIMITED``, ``ID`` 1.1)
     - commit ``1e8e5e2``, record run ``eco1``, release run ``release1_1``
     - ``signoff/naiad_rx_eco1.toml`` as committed at ``18ef32f``
     - ``views/eco1/`` as committed at ``18ef32f``
   * - 1.2
     - release 1.1's function with gated register file and bank clocks, laid
       out afresh
     - commit ``c02f492``, record run ``lp1``, release run ``release1_2``
     - ``signoff/naiad_rx_low_power.toml``
     - ``views/low_power/`` as committed at ``c02f492``
   * - 1.2.1
     - release 1.2 laid out again, with each register file's gates fed from a
       tap up the clock tree
     - record run ``lp2`` (flow of commit ``782b821``, views committed with
       ``e66304c``), release runs ``release1_2_taps``, ``release1_3`` and ``release1_4``
     - ``signoff/naiad_rx_low_power.toml``
     - ``views/low_power/`` as committed at ``0b2305b``
   * - 1.3
     - release 1.2.1 at 900 MHz (1.111 ns), laid out afresh, with ``fade``
       re-timed in the grade's bench
     - commit ``950fe8e``, record run ``grade3``, release runs ``release1_3``
       and ``release1_4``
     - ``signoff/naiad_rx_900.toml``
     - ``views/grade_900/`` as committed at ``0b2305b``
   * - 1.4
     - release 1.2.1's RTL on a compact outline of 226.80 x 113.40 µm, with
       60 spare groups
     - commit ``3a1ff2c``, record run ``compact3``, release run
       ``release1_4``
     - ``signoff/naiad_rx_compact.toml``
     - ``views/compact/`` as committed at ``0b2305b``
   * - 1.2.2, 1.3.1, 1.4.1
     - releases 1.2.1, 1.3 and 1.4 with the APB reset mend, each laid out
       afresh
     - RTL of commit ``b00ca84``, record runs ``lp3``, ``grade4`` and
       ``compact4``, release run ``release1_4_1``
     - the same three configurations
     - ``views/low_power/``, ``views/grade_900/``, ``views/compact/`` as
       committed at ``7898148``
   * - 1.2.3, 1.3.2, 1.4.2
     - releases 1.2.2, 1.3.1 and 1.4.1 with the mend of the cut access, each
       laid out afresh, release 1.3.2 with the setup and clock ECO
     - RTL of commit ``f9e479e``, flow of commit ``cc3f049``, record runs
       ``lp4``, ``grade7`` and ``compact5``, release run ``release1_4_2``
     - the same three configurations
     - ``views/low_power/``, ``views/grade_900/``, ``views/compact/``
   * - 1.1.1
     - release 1.1's function with both APB reset mends, laid out afresh on
       release 1.0's footprint
     - RTL of commit ``7ac1563``, record run ``eco2``, release run
       ``release1_1_1``
     - ``signoff/naiad_rx_eco1.toml``
     - ``views/eco1/``

A modem top takes release 1.2.3 at 800 MHz or release 1.3.2 at 900 MHz, the
grade that its converter needs, or release 1.4.2 where two instances must fit
a smaller die. A top that placed release 1.0 or 1.1 and keeps its power takes
release 1.1.1 in the same place. Releases 1.2.3, 1.3.2 and 1.4.2 replace
releases 1.2.2, 1.3.1 and 1.4.1, which replaced releases 1.2.1, 1.3 and 1.4,
release 1.2.1 replaced release 1.2, release 1.1.1 replaces release 1.1, and
release 1.1 replaced release 1.0.

Release names
-------------

A released layout that changes gets a new release name, so that a modem top
can tell from the name which views it holds. When the function and the
footprint stay, and only the layout changes or the RTL only to mend a fault,
the name takes the next third number, as release 1.2.1 does for release 1.2's second
layout, releases 1.2.2, 1.3.1 and 1.4.1 do for the APB reset mend,
releases 1.2.3, 1.3.2 and 1.4.2 do for the mend of the cut access, and
release 1.1.1 does for both mends on release 1.1. A
release that changes the function, the clock or the footprint takes the next
second number. The views
of a release stay in the history at the commit that the table above gives,
even where a later release's views have replaced them in the folder.

Targets and measured results
----------------------------

Each column holds the figures of one release's record run, whose whole
sign-off passed.

.. list-table::
   :header-rows: 1

   * - Target
     - The specification's limit
     - Judged by
     - Release 1.2.3, 800 MHz (run ``lp4``)
     - Release 1.3.2, 900 MHz (run ``grade7``)
     - Release 1.4.2, 800 MHz, compact (run ``compact5``)
     - Release 1.1.1, 800 MHz (run ``eco2``)
   * - Core clock, setup
     - 1.25 ns (1.111 ns for release 1.3.2) at SS, 0.63 V, 100 C, 5% OCV, 30
       ps uncertainty
     - sign-off ``slack``
     - +34.4 ps worst slack in ``func``, +976.1 ps in ``shift``
     - +21.7 ps in ``func``, +805.5 ps in ``shift``
     - +35.8 ps in ``func``, +965.1 ps in ``shift``
     - +35.0 ps in ``func``, +989.1 ps in ``shift``
   * - Hold
     - met at FF, TT and SS, 8 ps uncertainty
     - sign-off ``slack``
     - +9.6 ps worst slack (FF, both modes)
     - +9.7 ps (FF, both modes)
     - +9.9 ps (FF, both modes)
     - +9.2 ps (FF, both modes)
   * - Port budgets and skew
     - budgets in ps from the mean clock arrival; port register skew at most
       30 ps (sign-off's bar is 62.5 ps)
     - sign-off ``slack``, ``clocks``
     - every port within budget; port register skew 20.0 ps
     - every port within budget; port register skew 28.4 ps
     - every port within budget; port register skew 13.4 ps
     - every port within budget; port register skew 11.9 ps
   * - Clock tree
     - slew at most 60 ps; own bounds: skew a tenth of the period of ``clk``,
       insertion 500 ps
     - sign-off ``clocks``; own check; ``make macro-clock-report``
     - sign-off: slew 30.8 ps (TT), clock skew 27.7 ps, latency 287 ps (SS);
       own check: skew 46.8 ps, insertion 334 ps (bound 125 ps); register
       file clock pins -9.8 to +8.6 ps from their flip-flops
     - sign-off: slew 30.5 ps, clock skew 39.0 ps, latency 334 ps; own check:
       skew 62.4 ps, insertion 398 ps (bound 111 ps); register file clock
       pins -14.5 to +13.5 ps
     - sign-off: slew 33.3 ps, clock skew 28.1 ps, latency 323 ps; own check:
       skew 46.6 ps, insertion 355 ps (bound 125 ps); register file clock
       pins -14.2 to +13.5 ps
     - sign-off: slew 29.3 ps, clock skew 31.0 ps, latency 306 ps; own check:
       skew 39.9 ps, insertion 351 ps (bound 125 ps); register file clock
       pins -3.3 to +13.2 ps
   * - Clock gates
     - each register file port behind its own gate, with its BUFx12f leaf
       below the gate; enables timed against the gates' clocks
     - own check ``make macro-gate-check``; sign-off ``slack``
     - 20 register file gates, each driving its pin through its own buffer;
       every gating check met
     - the same
     - the same
     - no register file gates (release 1.1's function), so the gate check
       does not apply
   * - Throughput
     - one 272-sample symbol per 544 cycles
     - bench ``workload``
     - 544 cycles per symbol (680 ns)
     - 544 cycles per symbol (604 ns)
     - 544 cycles per symbol (680 ns)
     - 544 cycles per symbol (680 ns)
   * - RLS update
     - 320 cycles or fewer at 16 kernels
     - bench ``workload``, sign-off ``goals``
     - 140 cycles at 12 kernels, 249 scaled to 16
     - the same
     - the same
     - the same
   * - Kernels
     - 12 to 20
     - bench ``workload``
     - 12
     - 12
     - 12
     - 12
   * - Outline
     - 2:1 at 50% starting utilization, fixed at RTL freeze
     - own check; sign-off ``placement``, ``goals``, ``frozen``
     - 261.36 x 130.68 µm, 49.86% on release 1.0's synthesis; 54.9% after
       routing
     - the same outline; 54.8% after routing
     - 226.80 x 113.40 µm at 65%, 64.89% on release 1.2's synthesis (64.62%
       on its own); 73.3% after routing
     - release 1.0's outline; 55.0% after routing
   * - Size
     - about 50,000 placed cells (estimate), at most 100,000 synthesized
     - sign-off ``size``
     - 90,981 synthesized, 98,921 placed, 15,517.6 µm² of cells
     - 86,371 synthesized, 98,233 placed, 15,484.5 µm²
     - 90,981 synthesized, 99,744 placed (480 spare cells), 15,585.1 µm²
     - 91,361 synthesized, 99,859 placed, 15,565.8 µm²
   * - SLVT share
     - at most 28% of cells
     - own check
     - 2.45% (2,420 of 98,921), with 15.4% LVT
     - 4.80% (4,714 of 98,233), with 32.0% LVT
     - 2.57% (2,562 of 99,744), with 16.0% LVT
     - 6.31% (6,301 of 99,859), with 14.9% LVT
   * - Pins
     - south edge in bit order on M5; clocks, resets, APB and scan west on M4
     - own checks; sign-off ``frozen``
     - release 1.0's 116 south pins in order and 103 west; pin order file
       matches
     - the same
     - release 1.0's pins, edges, layers and order at the compact outline's
       coordinates; pin order file matches
     - release 1.0's pins and order; pin order file matches
   * - Layers
     - no shape on V7, M8, V8, M9
     - own check; sign-off ``routing``
     - none in the GDS; no net above M7
     - the same
     - the same
     - the same
   * - Static IR drop
     - at most 3% per rail, feed points on M7
     - sign-off ``ir``
     - 1.16% (VDD) and 1.19% (VSS), an estimate
     - 1.22% (VDD) and 1.25% (VSS)
     - 1.68% (VDD) and 1.73% (VSS)
     - 2.11% (VDD) and 2.17% (VSS)
   * - Power
     - at most 65 mW on the workload at TT, or the derived estimate plus 10%
       where lower
     - sign-off ``power``, ``goals``
     - 45.47 mW against the goal of 50.2 mW, of which 28.03 mW in the
       register files (an estimate)
     - 49.32 mW against the goal of 55.1 mW (expected 50.12), of which
       29.02 mW in the register files
     - 45.44 mW against the goal of 49.7 mW (expected 45.17), of which 28.02 mW
       in the register files
     - 84.14 mW against its own goal of 92.2 mW (release 1.1's 83.79 mW
       plus 10%); the 65 mW ceiling is release 1.2's, whose gates release
       1.1.1 lacks; 62.47 mW in the register files
   * - DRC and LVS
     - no class of error beyond a stock block's
     - sign-off ``drc``, ``lvs``; own check ``lvs-netlist-check``
     - 0 violations in sign-off's draw of 76 of 378 windows; LVS passes; the
       LVS netlist matches the routed design
     - 0 violations in sign-off's draw of 76 of 378 windows; LVS passes; the LVS
       netlist matches
     - 0 violations in sign-off's draw of 56 of 276 windows; LVS passes; the
       LVS netlist matches
     - 0 violations in sign-off's draw of 76 of 378 windows; LVS passes; the
       LVS netlist matches
   * - Function
     - the testbench of the function's release; the netlist equal to the
       patched RTL
     - sign-off ``bench``, ``equiv``, ``rtl``; ``make grade-equivalence``;
       the APB reset bench
     - bench 16 of 16; ``equiv`` and ``rtl`` pass; the APB reset bench
       passes 3,504 checks on the patched RTL
     - bench 16 of 16 with ``fade`` re-timed; ``equiv``, ``rtl`` and the
       placed netlist's equivalence pass; RTL identical to release 1.2.3's
     - bench 16 of 16; ``equiv`` and ``rtl`` pass; RTL identical to release
       1.2.3's
     - bench 16 of 16; ``equiv`` and ``rtl`` pass; the APB reset bench
       passes 3,504 checks on the patched RTL
   * - Coverage and mutants
     - 90% of lines and branches
     - sign-off ``coverage``, ``mutants``
     - lines 97.06%, branches 94.91%; mutants 93.3% (all) and 90% (control)
     - lines 97.06%, branches 94.91%; mutants 93.3% (all) and 90% (control)
     - lines 97.06%, branches 94.91%; mutants 93.3% (all) and 90% (control)
     - lines 97.08%, branches 95.22%; mutants 90% (all) and 90% (control)
   * - Scan
     - eight chains, ``pclk`` flops on their own chain
     - own check ``make scan-shift``
     - all eight chains shift in simulation of the routed netlist
     - the same
     - the same; 60 spare flops in no chain
     - all eight chains shift in simulation of the routed netlist
   * - Reset
     - no control output unknown after reset; the first transfer on the
       fifth edge after each reset pin rises; an APB reset of any length
       takes effect at once, and a cut access takes effect, if at all, with
       its own address and data
     - own check ``make reset-x``; bench ``core_reset``, ``apb_reset``; the
       APB reset bench
     - known in the four-state simulation of the patched RTL and the routed
       netlist; the bench checks the edge at the ports, the APB reset bench
       the handshake from the moment ``presetn`` falls and every
       configuration register after a write cut with other values on the
       idle bus
     - the same
     - the same
     - the same as release 1.2.3
   * - Views
     - LEF, timing models and constraints for the modem top, equal to the
       release build's
     - sign-off ``rebuilt``; own checks ``lef-view-check``,
       ``liberty-view-check``, ``check-sdc-views``
     - 13 text views in ``views/low_power/`` rebuilt equal; models within
       0.63 ps of the block's own timing
     - 13 text views in ``views/grade_900/`` rebuilt equal; models within
       0.85 ps
     - 13 text views in ``views/compact/`` rebuilt equal; models within
       0.70 ps
     - 13 text views in ``views/eco1/`` rebuilt equal; models within
       0.57 ps

Sign-off of the current releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Runs ``lp4``, ``grade7`` and ``compact5`` are whole sign-offs of releases
1.2.3, 1.3.2 and 1.4.2 in both modes (``func`` and ``shift``) at every corner,
on the layouts that ``make lp-views``, ``grade-views`` and ``compact-views``
built (releases 1.2.3 and 1.4.2 from commit ``f9e479e``, release 1.3.2 from
commit ``cc3f049``, whose ECO stage leaves the other two unchanged), each with ``--record``: **SIGNOFF PASS** (30 checks
passed) for each, and every own check of the project passed on each layout
and its views, the floorplan check of release 1.4.2 included. The figures
above are from those three runs (``runs/apb_cut.rst``). ``make release`` with
``SIGNOFF_CONFIGS="low_power 900 compact" SIGNOFF_CLEAN=0`` on the same builds
(run ``release1_4_2``, commit ``1dcdef0``, 99 minutes) applied the release
bars to the three configurations: **SIGNOFF PASS** with 31 checks each, none
open, ``record`` 19 of 19 against the three runs' records, and every own
check passed. It did not rebuild from an empty clone, and no further DRC draws
have been made on these releases.

Run ``eco2`` is the whole sign-off of release 1.1.1 in both modes at every
corner with ``--record``, on the layout that ``make eco-views`` built from an
empty build folder at commit ``7ac1563`` (release 1.0 rebuilt first, byte for
byte as recorded): **SIGNOFF PASS** with 30 checks, and every own check
passed on its layout and views, ``make macro-clock-report`` included
(``runs/apb_mend_1_1.rst``). ``make release SIGNOFF_CONFIGS=eco1`` in a clean clone of commit
``10b48f0`` (run ``release1_1_1``, 43 minutes) rebuilt release 1.0 and release
1.1.1 from an empty build folder, byte for byte as in run ``eco2``, with views
equal to the committed ones, and applied the release bars: **SIGNOFF PASS**
with 30 checks, ``record`` 19 of 19 against run ``eco2``'s record, and every
own check passed. ``lock`` was not applicable there, since the clone lay
outside the folder that holds the lock; run ``eco2`` in the working tree
passed it.

Runs ``lp3``, ``grade4`` and ``compact4`` signed off releases 1.2.2, 1.3.1
and 1.4.1 in the same way (SIGNOFF PASS, 30 checks each), and ``make
release`` on their builds (run ``release1_4_1``, commit ``0cf29f5``) passed
with 31 checks each (``runs/apb_reset.rst``).

``make release`` in a clean clone of commit ``16aa99b``, which carries
release 1.4 (run ``release1_4``, 345 minutes), rebuilt the five releases
before the APB reset mend (1.0, 1.1, 1.2.1, 1.3 and 1.4), wrote their views,
ran the whole sign-off with its release bars on each configuration and every
own check on each layout. The verdicts were **SIGNOFF PASS** for release 1.0
(29 checks passed), release 1.1 (30), release 1.2.1 (30), release 1.3 (30)
and release 1.4 (30), none open. Each build equalled its recorded one byte
for byte (release 1.4's that of run ``compact3``), all 65 committed text views
equalled the rebuilt ones, and ``record`` passed 19 of 19 items for each
configuration. ``runs/release.rst`` compares releases 1.2.1 and 1.4 in that
run.

Before it, ``make release`` in a clean clone of commit ``950fe8e``, which carries
release 1.3 (run ``release1_3``, 153 minutes), rebuilt releases 1.0, 1.1,
1.2.1 and 1.3, wrote their views, ran the whole sign-off with its release bars
on each configuration in both modes at every corner, and then every own check
of the project on each layout. The verdicts were **SIGNOFF PASS** for release
1.0 (29 checks passed), release 1.1 (30), release 1.2.1 (30) and release 1.3
(30), none open, and every own check passed on all four layouts. Each build
equalled its recorded one byte for byte (release 1.2.1's that of run ``lp2``,
release 1.3's that of run ``grade3``), every committed view equalled the
rebuilt one, and ``record`` passed 19 of 19 items for each configuration.
``runs/release.rst`` compares releases 1.2.1 and 1.3 in that run by mode,
corner, unit, Vt, power group and register file, and calls release 1.2.1 by
its configuration's earlier name, release 1.2. Commits ``93d41a1`` and
``fab1153``, which follow ``950fe8e``, change documents, run records and
release 1.3's manifest only.

Release 1.1.1
-------------

.. image:: images/naiad_rx_1_1_1.png
   :width: 480
   :alt: Routed block of release 1.1.1 on release 1.0's outline: the ten
         register files along the north edge, the units coloured

Release 1.1.1 is release 1.1's function (functional ECO 1's patches of
``eco/``: ``STATUS.RLS_LIMITED`` and ``ID`` 1.1) with the two APB reset mends
of releases 1.2.3, 1.3.2 and 1.4.2, laid out afresh by release 1.0's stages on
release 1.0's outline, pins, pin order, power grid and feed points. Software
sees release 1.1's register map and ``ID``. It has no clock gates on the
register files, so it keeps release 1.1's power.

The mends are the hold chain of the APB reset, which holds ``PREADY`` and
``PSLVERR`` low from the moment ``presetn`` falls until the retimed reset
releases (``eco/mend/rtl_reset.patch``, release 1.2.2's patch with the
context of one hunk taken from release 1.1's top), and the slave's return to
idle without a response once ``PSEL`` or ``PENABLE`` is low, with the crossing
registers loaded only while both are high (``lp/rtl_apb_cut.patch``, as
releases 1.2.3, 1.3.2 and 1.4.2 take it). The sections of those releases
below describe both. Design review R2-5's protection stands: the chain gates
only the two ports, and the slave's check is synchronous.

The APB reset bench passes all 3,504 checks on release 1.1.1's RTL and fails
81 on release 1.1's; the locked APB unit bench passes with seeds 1 to 3. The
whole sign-off of its layout with ``--record`` (run ``eco2``, commit
``7ac1563``) gave **SIGNOFF PASS** with 30 checks, and every own check passed
on the layout and its views, ``make macro-clock-report`` included
(``runs/apb_mend_1_1.rst``). The release run ``release1_1_1`` (commit
``10b48f0``, from a clean clone) rebuilt it byte for byte and passed with the
release bars.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.1 (``eco1``)
     - 1.1.1 (``eco2``)
   * - Setup (SS) and hold (FF), ``func``
     - +63.8, +10.1 ps
     - +35.0, +9.2 ps
   * - Setup in ``shift`` (SS)
     - +946.0 ps
     - +989.1 ps
   * - Power on the workload at TT
     - 83.79 mW
     - 84.14 mW (goal 92.2 mW)
   * - Static IR drop (VDD, VSS)
     - 2.11%, 2.15%
     - 2.11%, 2.17%
   * - Clock slew (TT), port register skew
     - 33.6 ps, 12.8 ps
     - 29.3 ps, 11.9 ps
   * - Synthesized and placed cells
     - 97,336 synthesized, 104,007 placed
     - 91,361 synthesized, 99,859 placed, 6.31% of them SLVT
   * - Lines and branches covered, mutants caught
     - 97.15%, 95.30%; 93.3% and 90%
     - 97.08%, 95.22%; 90% and 90%
   * - Register file clock pins against their flip-flops
     - up to +25.7 ps
     - -3.3 to +13.2 ps

The LEF abstract, pin order and feed points in ``views/eco1/`` equal release
1.1's and release 1.0's. The timing models and constraints for the top are
new: the ``clk`` latency at the port registers is 288.1, 220.4 and 182.3 ps
at SS, TT and FF (release 1.1: 294.0, 223.1 and 182.6), and the ``pclk``
latency 75.9, 58.7 and 48.8 ps (release 1.1: 59.9, 46.6 and 39.0). A top that
placed release 1.0 or 1.1 takes release 1.1.1's timing models and
constraints.

Open for release 1.1.1, besides the items below that still stand:

* Five mutants survive its top-level bench: 9, 17, 97 and 108, as in release
  1.1, and 24, the hold chain's bypass cell with ``test_mode`` tied high, as
  in releases 1.2.2 to 1.4.2 (section Open items and sign-off notes). Its
  mutants catch 90% of all logic, against 93.3% for release 1.1, because the
  draw now spends one mutant on that cell.
* The slave's new branch is covered by the APB reset bench alone, as for
  releases 1.2.3, 1.3.2 and 1.4.2.
* Sign-off's DRC ran on 76 of the 378 windows; no further draws were made on
  this layout.
* Functional ECO 1's stage on release 1.0's routed database is no longer
  built; its scripts stay in the tree and run at commit ``18ef32f``.

Releases 1.2.3, 1.3.2 and 1.4.2
-------------------------------

.. image:: images/naiad_rx_compact.png
   :width: 480
   :alt: Routed block of release 1.4.2 on the compact outline: the ten
         register files along the north edge, the units coloured

Releases 1.2.3, 1.3.2 and 1.4.2 are releases 1.2.2, 1.3.1 and 1.4.1 with the
mend of the cut access, each laid out afresh with the same flow, outline,
pins and feed points as the release that it replaces. Their function,
register map, ``ID`` and views' ports are unchanged. The pictures in
``images/`` show their routed layouts, the one above release 1.4.2.

The APB slave sees its retimed reset only from the third ``pclk`` edge after
``presetn`` falls (design review, R2-5), and a master reset by ``presetn``
leaves the bus at once: ``PSEL`` and ``PENABLE`` low, and its own values on
``PWRITE``, ``PADDR`` and ``PWDATA``. In the releases before these, a slave
that held an access in its ``WAIT`` state loaded the crossing registers from
the bus and launched them to the core as soon as the handshake was idle,
whatever ``PSEL`` and ``PENABLE`` showed. If that load fell on one of the two
edges after ``presetn`` fell, the core took a write made from the idle bus's
lines: a cut write of 90 to ``THRESHOLD`` over 96 left 118, the idle bus's
``PWDATA``, and with the idle bus's ``PADDR`` at ``REPORT_SYMBOLS`` that
register took a value that no transfer had addressed to it. The mend
(``lp/rtl_apb_cut.patch``) returns ``WAIT`` to idle without a response once
``PSEL`` or ``PENABLE`` is low, and loads the crossing registers only while
both are high. It is synchronous, adds no register and no asynchronous path,
and leaves every legal access as it was, since APB holds ``PSEL``,
``PENABLE`` and the lines of a waiting access until ``PREADY``. A cut access
therefore takes effect, if at all, with its own address and data.

The APB reset bench (``lp/unit/apb/apb_reset_tb.sv``) gains a group of cuts
with other values on the idle bus: a write of 90 to ``THRESHOLD`` is cut at
each of the first 12 cycles of its access phase by pulses of 0.02, 1.0, 4.7
and 7.3 ns and by resets of two to five cycles, while the idle bus carries a
write of 118 to ``THRESHOLD``, of 147 to ``REPORT_SYMBOLS`` or of 5 to
``CTRL``, with the write started one edge after the previous access, back to
back with it, or in a core reset that ends during its access phase. Each
configuration register is read back afterwards. Release 1.2.3's RTL passes
all 3,504 checks of the bench. Release 1.2.2's RTL passes the 804 checks of
the reset cuts and fails 45 of the 2,700 checks with other values on the idle
bus, and release 1.1's fails 81 in all.

Release 1.3.2's first layout kept -6.5 ps of setup at sign-off's slow corner
on one endpoint, from ``soft_ready`` through the FIFO count's adder chain into
``u_carrier.u_fifo.count[7]``. The layout's ECO stage on the routed database
now gives every cell on a functional path within 15 ps of the period,
registers and hold buffers aside, its SLVT twin, which has the same footprint
and pins, before it repairs hold. On release 1.3.2 that swapped 47 cells in
one round. That layout (run ``grade6``) then passed sign-off, but ``make
macro-clock-report`` found three of the carrier's register file clock pins
24.9 to 29.7 ps after their flip-flops' mean arrival, over the 25 ps that the
report allows. The ECO stage now also gives the tap, clock gate and leaf
buffer of each gated register file clock pin more than 20 ps late their SLVT
twins; on release 1.3.2 that swapped 8 cells and brought every pin within
-14.5 to +13.5 ps (run ``grade7``, ``runs/apb_cut.rst``). Releases 1.2.3 and
1.4.2 kept both margins, so the stage left them untouched, and release 1.0
rebuilds through it byte for byte.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.2.2 (``lp3``)
     - 1.2.3 (``lp4``)
     - 1.3.1 (``grade4``)
     - 1.3.2 (``grade7``)
     - 1.4.1 (``compact4``)
     - 1.4.2 (``compact5``)
   * - Setup (SS) and hold (FF), ``func``
     - +48.0, +9.6 ps
     - +34.4, +9.6 ps
     - +6.1, +10.3 ps
     - +21.7, +9.7 ps
     - +36.3, +9.8 ps
     - +35.8, +9.9 ps
   * - Power on the workload at TT
     - 45.75 mW
     - 45.47 mW
     - 49.09 mW
     - 49.32 mW
     - 45.52 mW
     - 45.44 mW
   * - Static IR drop (VDD, VSS)
     - 1.16%, 1.18%
     - 1.16%, 1.19%
     - 1.22%, 1.25%
     - 1.22%, 1.25%
     - 1.69%, 1.74%
     - 1.68%, 1.73%
   * - Synthesized and placed cells
     - 90,896, 98,479
     - 90,981, 98,921
     - 86,839, 96,909
     - 86,371, 98,233
     - 90,896, 99,274
     - 90,981, 99,744

For the modem top the LEF, pin order and feed points of each release equal
those of the release that it replaces, and the timing models and constraints
for the top are new.

Open for these releases, besides the items below that still stand:

* The new branch of the slave (``WAIT`` left when ``PSEL`` or ``PENABLE``
  falls) is taken only by the APB reset bench. The locked top-level bench,
  whose coverage sign-off measures, never leaves the bus during a wait, so
  the branch counts as uncovered there (lines 97.06% and branches 94.91% on
  release 1.2.3, against 97.1% and 95.0% before).
* The mend relies on the master leaving ``PSEL`` or ``PENABLE`` low while it
  is in reset. A master that is not reset with ``presetn`` and keeps ``PSEL``
  and ``PENABLE`` high while it changes ``PADDR`` or ``PWDATA`` breaks the
  APB protocol, and the slave may then launch the changed lines; no test
  drives that.
* Release 1.3.2 meets setup by +21.7 ps and holds its register file clock
  pins within 25 ps of their flip-flops only through the ECO stage's SLVT
  swaps, 47 cells on the paths within 15 ps of the period (the
  ``soft_ready`` path among them) and 8 clock cells of the carrier's register
  files (runs ``grade5`` to ``grade7``).
* Release 1.4.2's global route left 8 gcell edges over the capacity that
  global route keeps for the router (release 1.4.1's left 11). Detailed routing
  ended with no violation.
* The spare cell trial (run ``spare_eco1``) ran on release 1.4 at commit
  ``0333dda`` and was not repeated on releases 1.4.1 or 1.4.2.

Releases 1.2.2, 1.3.1 and 1.4.1
-------------------------------

Releases 1.2.2, 1.3.1 and 1.4.1 are releases 1.2.1, 1.3 and 1.4 with the APB
reset mend, each laid out afresh with the same flow, outline, pins and feed
points as the release that it replaces. Their function, register map, ``ID``
and views' ports are unchanged. Pictures of their routed layouts are in
``images/`` at commit ``7898148``. They carry the fault of the cut access
(section Releases 1.2.3, 1.3.2 and 1.4.2).

In the releases before them, the APB slave took its reset from two plain
flops behind the reset synchronizer, so that no asynchronous edge reaches
running logic (design review, R2-5), and so saw a ``presetn`` pulse only on
the third ``pclk`` edge after it fell. On the first two edges it could still
take the acknowledge of the access that the pulse cut, and load ``PREADY``
with that access's response. After a short pulse the next access then ended
early, with the cut access's read data, or as a write that had no effect and
no ``PSLVERR``. After a longer reset ``PREADY`` could rise while ``presetn``
was low. The mend adds a four-stage chain that ``presetn`` sets
asynchronously and that releases on the edge on which the retimed reset
releases. It gates only the ``PREADY`` and ``PSLVERR`` ports, so both are low
from the moment ``presetn`` falls until the fifth edge after the release has
taken the next access, and no register samples an asynchronous edge
(specification, section Clocks, resets and modes). A unit bench of the whole
top cuts a read and a write at every ``pclk`` cycle with pulses of 0.02 to 7.3
ns and with resets of two to five cycles. Release 1.2.2's RTL passes its 804
checks, and release 1.1's fails 36 of them.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.2.1 (``lp2``)
     - 1.2.2 (``lp3``)
     - 1.3 (``grade3``)
     - 1.3.1 (``grade4``)
     - 1.4 (``compact3``)
     - 1.4.1 (``compact4``)
   * - Setup (SS) and hold (FF), ``func``
     - +32.3, +10.1 ps
     - +48.0, +9.6 ps
     - +45.2, +10.3 ps
     - +6.1, +10.3 ps
     - +58.5, +9.5 ps
     - +36.3, +9.8 ps
   * - Power on the workload at TT
     - 45.45 mW
     - 45.75 mW
     - 48.96 mW
     - 49.09 mW
     - 45.62 mW
     - 45.52 mW
   * - Static IR drop (VDD, VSS)
     - 1.17%, 1.18%
     - 1.16%, 1.18%
     - 1.23%, 1.24%
     - 1.22%, 1.25%
     - 1.69%, 1.72%
     - 1.69%, 1.74%
   * - Synthesized and placed cells
     - 91,429, 98,109
     - 90,896, 98,479
     - 94,338, 101,214
     - 86,839, 96,909
     - 91,429, 98,943
     - 90,896, 99,274

For the modem top the LEF, pin order and feed points of each release equal
those of the release that it replaces, and the timing models and constraints
for the top are new. The APB outputs ``apb_pready`` and ``apb_pslverr`` now
pass through one more gate after their port registers, a NOR2 of the
register's inverted output and the hold signal, and the models carry it.

Release 1.3.1 kept +6.1 ps of setup slack on a path from ``soft_ready``, and
release 1.4.1's global route left 11 gcell edges over the capacity that global
route keeps for the router, with no violation after detailed routing. The
release run on these releases (``release1_4_1``) started from the record runs'
builds, and a clean clone rebuilt the three layouts byte for byte.

Release 1.4
-----------

The picture of release 1.4's routed design, with the cells coloured by unit
and the 151 clock gates marked, is ``images/naiad_rx_compact.png`` at commit
``0b2305b``. The file now shows release 1.4.2.

Release 1.4 is release 1.2.1 for a cost-reduced modem SoC that carries two
instances: the same function, RTL, register map, ``ID``, clock gates, clock
tree structure, ports and pin order at 800 MHz, laid out on a die of 226.80 x
113.40 µm (25,719.1 µm², 24.7% less) that 65% starting utilization gives on
release 1.2's synthesis. Being a new set of base layers, it carries 60 spare
groups of eight cells for later metal-only fixes, named ``spare_*`` and
placed on a 12 by 5 grid below the macro row. Every other target stands as
the specification states it.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2.1 (run ``lp2``)
     - Release 1.4 (run ``compact3``)
   * - Die
     - 261.36 x 130.68 µm
     - 226.80 x 113.40 µm
   * - Setup (SS) and hold (FF), ``func``
     - +32.3 and +10.1 ps
     - +58.5 and +9.5 ps
   * - Power on the workload at TT, as sign-off counts it
     - 45.45 mW (goal 50.2)
     - 45.62 mW (goal 49.7)
   * - Placed cells, Vt mix (RVT, LVT, SLVT)
     - 98,109; 96.1%, 3.6%, 0.24%
     - 98,943 with 480 spare cells; 91.4%, 7.7%, 0.90%
   * - Row density after routing
     - 0.533
     - 0.750
   * - Wire length
     - 547,977 µm
     - 476,071 µm
   * - Port register skew, clock skew, clock slew (TT)
     - 15.6, 26.4 and 32.5 ps
     - 23.5, 35.3 and 31.4 ps
   * - Mean ``clk`` arrival at the port registers, SS (constraints for the
       top)
     - 293.7 ps
     - 268.7 ps
   * - Static IR drop (VDD, VSS)
     - 1.17% and 1.18%
     - 1.69% and 1.72%

For the modem top the footprint, the pin coordinates and the feed points
change (21 for each rail), and the timing models and constraints for the top
are release 1.4's own. The integration notes, section Release 1.4.2, the
compact outline, give release 1.4.2's coordinates (release 1.4's are the
same), the latency, the slack at each
interface and the 13.2 µm gap that two instances leave at a 240 µm pitch. The
outline, rows, spare cells and expected power are derived in the
specification, section Compact outline (release 1.4), and the layout's runs
are in ``runs/compact_layout.rst``. The design review's findings CO-1 to CO-5
and the tests that cover them are in the design review, section Compact
outline review (release 1.4).

Open for release 1.4, besides the items of releases 1.2 and 1.2.1 below that
still stand:

* Detailed routing started from a global route that left 10 gcell edges one
  track over the capacity that global route keeps for the router, each with
  free tracks, where the plan asks for none. A third attempt, a soft placement blockage
  over the pocket between the transform's bank pairs (run ``compact_a3``),
  left 18 at global route and was not taken, so none of the plan's three
  attempts reached zero. The detailed route of attempt 2 ended with no
  violation, and the whole sign-off passed (``runs/compact_layout.rst``).
* The spare cells were tried once, in a metal-only trial beside the release
  (run ``spare_eco1``, ``runs/spare_eco.rst``): a spare buffer 13.6 µm from
  a hold-critical end took the end's net, no cell changed, only the fix's
  three nets were routed again with no violation, and the trial's netlist is
  equivalent to the RTL. No fix has used a group's gates or flop, nor a spare
  in the macro row's channels and gaps, where the reach is longer than the
  rows' 16.9 µm, and no sign-off ran on the trial's layout.
* At a 240 µm pitch the easternmost VDD feed points (x 225.08 µm) and the
  westernmost VSS ones (x 3.08 µm) lie 20 µm off the 40 µm array that the
  other points share, and sign-off's drop counts them as fed. No analysis of
  two instances on the top's grid was run.
* The M6 straps stand every fifth rail pair instead of every third, which
  gave M6 tracks back for the routes that cross the register files. The drop
  stays at 1.69% and 1.72% against the 3% limit.

Release 1.3
-----------

The picture of release 1.3's routed design, with the cells coloured by unit
and the 151 clock gates marked, is ``images/naiad_rx_900.png`` at commit
``0b2305b``. The file now shows release 1.3.2.

Release 1.3 is release 1.2.1 at 900 MHz: the same function, RTL, clock gates,
clock tree structure, register map, ``ID`` (0x4E520101), ports, pins, pin
order, outline, power grid and feed points, synthesized and laid out afresh
with ``clk`` at 1.111 ns for a converter at 450 MS/s. It is a speed grade
beside release 1.2.1, not a replacement: a modem top at 800 MHz can keep
release 1.2.1 and its lower power. Every target that the specification states
in time holds in time (the corner, OCV, uncertainties, port budgets in
picoseconds, ``pclk`` and scan shift at 100 MHz), and every target in cycles
holds in cycles (544 cycles a symbol, the RLS update within 320 cycles at 16
kernels).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2.1 (run ``lp2``)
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
release 1.2.1's at every port, so in time every latency is 11% shorter. The
testbench's ``fade`` case times its ``STATUS`` clear by two stimulus figures
of the clock ratio, and release 1.3's bench runs a copy re-timed for 1.111 ns
(``runs/grade_bench.rst``). The eleven other cases run as locked. The views
are in ``views/grade_900/``.

The grade's plan (what stays in cycles and what in time, each port's share of
the shorter cycle, the prefix's and the filter's span at 450 MS/s, the cycle
cost of any added stage and the expected power) is in the specification,
section 900 MHz grade (release 1.3). Its layout met 1.111 ns without an RTL
stage, so the ready inputs stay as they are and the interface is unchanged.
The design review's findings SG-1 to SG-4 and the tests that cover them are
in the design review, section 900 MHz grade review (release 1.3).

Open for release 1.3, besides the items of releases 1.2 and 1.2.1 below that
still stand:

* At 450 MS/s the prefix ahead of the FFT window covers 26.7 ns of LED and
  channel memory instead of 30.0 ns, and the eight linear taps 15.6 ns
  instead of 17.5 ns.
* The worst setup paths start at ``soft_ready`` and ``snr_ready``. A top that
  needs more than their budgets would need a register stage at the port.
* Sign-off's shift mode bounds the crossings by 1.111 ns through
  ``constraints/shift_900.sdc``, while the layout's shift hold repair reads
  ``constraints/shift.sdc`` with the 1.25 ns bound, which no hold check uses.

Release 1.2.1
-------------

The picture of release 1.2.1's routed design is
``images/naiad_rx_low_power.png`` at commit ``0b2305b``. The file now shows
release 1.2.3.

Release 1.2.1 is release 1.2 laid out again. Its RTL, clock gates, register
map, ``ID`` (0x4E520101), ports, pins, pin order, outline, power grid and feed
points are release 1.2's, and it passes the same testbench. The layout was
made again with one change to the flow's clock tree stage: the two gates of
each register file are fed from a tap, a copy of a tree buffer two or three
levels up chosen on the timer, so that the register file is clocked with the
flip-flops that exchange data with it. Release 1.2 as first released clocked nine of the
ten register files 36 to 72 ps late. Release 1.2.1 holds every register file
clock pin within -9.9 to +14.9 ps of its flip-flops' mean arrival
(``runs/lp_tree.rst``).

The layout is record run ``lp2``, built with the flow of commit ``782b821``,
and its views were committed with ``e66304c``. Release runs
``release1_2_taps`` (commit ``5b0174a``) and ``release1_3`` (commit
``950fe8e``) rebuilt it byte for byte and passed sign-off with the release
bars (``runs/release.rst``, where the layout still goes by the name release
1.2).

What changes for the modem top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``views/low_power/`` held release 1.2.1's views up to commit ``0b2305b``.
Compared with the views of release 1.2 at commit ``c02f492``:

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.2.1 against release 1.2
   * - LEF abstract (``naiad_rx.lef``)
     - equal
   * - Pin order (``naiad_rx.pin_order``) and feed points
       (``naiad_rx_feed_points.txt``)
     - equal
   * - Timing models, the five ``.lib`` files
     - differ, since the layout is new
   * - Constraints for the top, the five ``.sdc`` files
     - differ in the ``clk`` latency at the port registers only: 293.7,
       225.7 and 187.0 ps at SS, TT and FF, where release 1.2 gave 291.1,
       223.0 and 184.2 ps. The ``pclk`` latency is unchanged.
   * - GDS, netlists and SPEF (build products named in the manifest)
     - differ, since the layout is new

A top that placed release 1.2 keeps its footprint, pins, bump landing and
software, and takes release 1.2.1's timing models and constraints for the
top.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 (run ``lp1``)
     - Release 1.2.1 (run ``lp2``)
   * - Setup (SS) and hold (FF), ``func``
     - +67.9 and +9.7 ps
     - +32.3 and +10.1 ps
   * - Power on the workload at TT, as sign-off counts it
     - 45.62 mW
     - 45.45 mW
   * - Register files (Liberty and the per-macro figures)
     - 28.04 mW
     - 28.04 mW
   * - Registers, logic, clock trees
     - 7.71, 6.45, 3.42 mW
     - 7.76, 6.19, 3.46 mW
   * - Synthesized and placed cells
     - 91,429 and 100,083
     - 91,429 and 98,109
   * - Port register skew, clock skew (SS), clock slew (TT)
     - 14.5, 36.4 and 32.5 ps
     - 15.6, 26.4 and 32.5 ps
   * - Own check's ``clk`` skew
     - 87.8 ps
     - 44.1 ps
   * - Register file clock pins against their flip-flops' mean arrival
     - -0.4 to +71.8 ps
     - -9.9 to +14.9 ps
   * - Static IR drop (VDD, VSS)
     - 1.17% and 1.19%
     - 1.17% and 1.18%

The figures of release 1.2 are from its record run ``lp1``, which the release
run ``release1_2`` equalled, with the own check's skew from run ``own_skew``
and the register file offsets from ``make macro-clock-report`` on ``lp1``
rebuilt (``runs/lp_tree.rst``). Release 1.2.1 keeps less setup slack. Its
worst path lies in the carrier's equalizer, between two leaves of the
carrier's gated subtree that the tap change did not touch.

Release 1.2
-----------

Release 1.2 is release 1.1's function with less power at the same clock. Its
register map, ``ID`` (0x4E520101), ports, pins, pin order, outline, power
grid and feed points are those of release 1.1, so software sees no difference
and the modem top can place either release in the same place. It passes
release 1.1's testbench unchanged at 800 MHz. Release 1.2.1 has replaced it.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - Power on the workload at TT, as sign-off counts it
     - 83.79 mW
     - 45.62 mW
   * - Register files (Liberty and the per-macro figures)
     - 62.47 mW
     - 28.04 mW
   * - Registers, logic, clock trees
     - 10.42, 6.82, 4.09 mW
     - 7.71, 6.45, 3.42 mW
   * - Clock gates
     - 6 (five units and the FIFO)
     - 151: the same 6, 20 on the register file ports, 125 on flop banks
   * - Synthesized and placed cells
     - 97,336 and 104,007
     - 91,429 and 100,083
   * - Setup (SS) and hold (FF), ``func``
     - +63.8 and +10.1 ps
     - +67.9 and +9.7 ps
   * - Port register skew, clock slew (TT)
     - 12.8 and 33.6 ps
     - 14.5 and 32.5 ps
   * - Static IR drop (VDD, VSS)
     - 2.11% and 2.15%
     - 1.17% and 1.19%

Each register file port has a clock gate, enabled by the port's enable, in
place of its leaf of the clock tree, with the leaf's BUFx12f below the gate
driving the pin. Flop banks of at least 16 flops that load in under about
half of the cycles have a gate on the clock that they had in release 1.1,
enabled by their load enable or any synchronous reset or restart acting on
them. Port registers keep their clock and their enables. The gated banks no
longer need their hold multiplexers, which takes 5,907 cells out of the
synthesis. The figures are from the record run ``lp1`` (``runs/``). The
specification's section on release 1.2's power derives the expected 45.71 mW
and the goal of 50.2 mW.

The power plan and its goal are derived in the specification (section Power
of release 1.2), from release 1.1's instance power in sign-off run
``release1_1`` and the duty of each register file port and bank on the
workload. The design review's findings LP-1 to LP-3 and the tests that cover
them are in the design review, section Low-power review (release 1.2), and
the first layouts in ``runs/lp_layout.rst``.

Release 1.2 was laid out afresh, so its placement, tree and routing are its
own. Its views were committed in ``views/low_power/``, where release 1.2.1's
have since replaced them, and they stay in the history at commit ``c02f492``.
The LEF abstract, pin order and feed points equal release 1.1's. The timing
models differ, since the layout is new.

Open for releases 1.2 and 1.2.1, besides the items of releases 1.1 and 1.0
below that still stand:

* The SNR report words are port registers of the SNR interface, so they stay
  on ``clk`` (0.12 mW). Their interval counts, which load after the carrier
  pass, have gates fed from ``clk``.
* The locked RLS and stream unit benches fail under Verilator on release
  1.2's RTL and pass in the four-state simulator, because they drive inputs at
  the rising edge (``runs/lp_layout.rst``).
* Release 1.2's RTL is proved equal to release 1.1's through its synthesized
  netlist, with the checker reading each bank gate as an enable. The register
  file gates are outside that proof, since the checker compares the register
  files at their pins. ``lp/unit/macro`` and the layout's gate check stand in.
* Three mutants survive the top-level bench (18, 97 and 101). The APB unit
  bench catches 18, and 97 and 101 change only a unit port that nothing reads
  at the time (``runs/lp_mutants.rst``).
* The model writer never follows a path from one output of a cell to another,
  so ``make views`` times one table of each model again on the block
  (``runs/views.rst``).

Release 1.1
-----------

.. image:: images/naiad_rx_eco1.png
   :width: 480
   :alt: Routed block of release 1.1, with the ECO's cells and nets
         highlighted at the west edge

The picture shows what ECO 1 added to release 1.0's routed design.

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

Release 1.1's views replaced release 1.0's for a top that placed it. They
were in ``views/eco1/`` up to commit ``18ef32f``, with release 1.0's kept in
``views/``; release 1.1.1's views have replaced them there. The LEF abstract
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

.. image:: images/naiad_rx_routed.png
   :width: 480
   :alt: Routed block of release 1.0: the ten register files along the north
         edge, the units coloured, APB at the west edge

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

The section Open items and sign-off notes below holds every miss, note and
estimate with its reason. In short:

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

Open items and sign-off notes
-----------------------------

This section holds every limit of the sign-off, open item and listed miss of
the current releases, with its reason. The lists under each release above
summarize the ones that concern it.

Limits of the sign-off
~~~~~~~~~~~~~~~~~~~~~~

Sign-off passed with these notes of its own, which stand as limits of the
result:

* The register files are the kit's abstract macros: black boxes in DRC and
  LVS, typical-only timing views (paths through them are estimates), and a
  power of the locked 2.0 or 1.5 mW per macro added to their Liberty power.
  Power and IR drop are therefore estimates.
* The DRC deck runs on 76 of the die's 378 windows for each draw. The further
  draws on each release are in ``runs/drc_seeds.rst`` and ``runs/eco1.rst``.
  On release 1.1 they reach all 16 windows that hold the ECO's cells (``make
  eco-drc-windows``). Release 1.1.1 has had sign-off's draw alone.
* ASAP7 has no LVS deck, so LVS traced the GDS's metal and vias to the cells'
  pins and extracted no device. The project's own check compares the LVS
  netlist with the routed design's connections.
* One set of RC rules serves the slow and the fast corner. Activity for power
  comes from a simulation without cell delays, so glitch power is left out.
* The RTL-to-netlist comparison is not a full proof: 2,015 of 54,875 compare
  points (2,009 for release 1.3, 1,999 of 54,867 for release 1.1.1) rest on
  20,000 random cycles. ``equiv``
  proves the routed netlist equal to the synthesis at every register, output
  and macro input.
* Crossings were searched in ``func`` only. ``shift`` only shifts the chains.
* The equivalence and RTL checks compare with ``scan_en`` low, and leave the
  scan outputs out.
* Release 1.2's RTL is proved equal to release 1.1's only through release
  1.2's synthesis, from reset and with ``golden_x: dont_care``, and the
  reference carries the register file gates, since the checker compares the
  register files at their pins and cannot read a gate on a clock pin as an
  enable. ``lp/unit/macro`` and ``make macro-gate-check`` stand in for the
  register file gates. Release 1.2.1 has the same RTL. Releases 1.2.3, 1.3.2
  and 1.4.2 add the two APB reset mends to it, and no proof ties their RTL to
  release 1.1's. The hold chain lies outside the APB block. The mend of the
  cut access changes the slave only where ``PSEL`` or ``PENABLE`` falls during
  a wait, and the APB gating bench, whose master holds a cut access until the
  slave's reset, compares the APB block with release 1.1's in every cycle and
  passes. The locked bench passes on it.
* The release bars judge the same checks as a plain sign-off for every
  configuration. The project lists no pending row, no extra bench and no
  planted fault, which are what a release treats differently
  (``runs/release.rst``).

Open items
~~~~~~~~~~

* The size is about twice the requirement's estimate of 50,000 placed cells.
  The carrier stage (about 37,000 cells in release 1.2, with the 128-beat
  soft-bit FIFO and about 25 multipliers for one bin per cycle) and the RLS
  engine (about 26,000, four 32 x 32 MAC units) are the largest units.
  KERNELS is at the lowest accepted count, and nothing was cut to reach a
  size.
* Four mutants survive the top-level bench of releases 1.2.3, 1.3.2 and
  1.4.2 (18, 24, 97 and 101), as they survived that of releases 1.2.2, 1.3.1
  and 1.4.1. The APB unit bench catches 18. Mutants 97 and
  101 fail only release 1.2's side-by-side unit benches, at a unit port in
  cycles where nothing reads it, and no test at the chip's ports can show them
  (``runs/lp_mutants.rst``). Mutant 24 ties ``test_mode`` high at the APB hold
  chain's bypass cell, which changes the hold signal only while ``presetn`` is
  low and the chain not set, a state that the chain's asynchronous set rules
  out, so no test can show it (``runs/apb_reset.rst``). Releases 1.2, 1.2.1,
  1.3 and 1.4 had survivors 18, 97 and 101. Release 1.1.1's top-level bench
  leaves release 1.1's four survivors (9, 17, 97 and 108, ``runs/mutants.rst``:
  unit benches catch 9, 17 and 108, and no test can show 97) and mutant 24 of
  the hold chain's bypass cell, as above.
* CI runs coverage, mutants, the flow through placement, the placed
  netlist's equivalence and the early run on the RTL of releases 1.2.3, 1.3.2
  and 1.4.2, and all of these but coverage and mutants on release 1.1.1's,
  no longer on release 1.0's locked RTL. Release 1.1's sources serve only as
  the unit benches' reference and as a copy that must fail the APB reset bench
  (``doc/building.rst``, section Tests). Coverage and
  mutants run on release 1.2's patched copy with release 1.1's bench, not on
  the grade's copy with its re-timed ``fade`` case, whose RTL is the same.
* The APB hold chain takes a ``presetn`` pulse of any length in simulation.
  A runt pulse, too short to set all four flops, was not modelled, and the
  pulse bench ran on the RTL only. A master that is not reset with
  ``presetn`` sees ``PREADY`` and ``PSLVERR`` fall as soon as ``presetn``
  falls, at any phase of its clock.
* The SNR report words load after the carrier pass with the carrier gate
  closed, as the design review's LP-1 describes, but they are port registers
  of the SNR interface, so they stay on ``clk`` ungated (about 0.12 mW), and
  only the report's interval counts got gates fed from ``clk``.
* The locked RLS and stream unit benches fail under Verilator on release
  1.2's RTL, so ``make ci`` runs them on release 1.2's copy in the four-state
  simulator, where they pass (``make lp-unit-locked``). They drive their
  inputs with nonblocking assignments right after a rising edge of ``clk``,
  and Verilator lets a register take such a value at that same edge. A clock
  gate's latch passes its enable only while ``clk`` is low, so a bank whose
  gate enable comes from such an input ticks one edge after the registers on
  ``clk`` have acted on it, and then takes the data of the next cycle. In the
  RLS bench the FIFO's write pointer moves at the edge that raises
  ``update_valid``, the entry loads one edge later into the slot after the one
  the pointer named, and every weight set leaves with the previous symbol's
  window count (apply window 2 low) and wrong weights. In the stream bench
  each pending weight word of the filter takes the next word's value, and the
  ingress bench's reads of the sample buffer return the wrong word. Release
  1.1 passes both benches under Verilator in the cases tried, and release
  1.2's own unit benches drive on the falling edge
  (``runs/lp_unit_locked.rst``).
* The model writer never follows a path from one output of a cell to another,
  so ``make views`` times such tables again on the block. One table of each
  of release 1.2's models needed it (``runs/views.rst``).
* No top-level case makes P lose definiteness, so only the RLS unit bench sets
  ``STATUS.RLS_REINIT``. The ``fade`` case's deep part runs at λ = 0.99, since
  at the reset λ the diagonal limit comes about 400,000 cycles into the fade.
* ``STATUS.RLS_LIMITED`` follows the other sticky bits. The core reset clears
  it, and an APB reset alone leaves it, because ``STATUS`` lies in the core's
  domain and a reset of one domain alone leaves the other running. The change
  was asked for as 0 after either reset. The interface specification states
  and the ``fade`` case tests what the block does.
* The bench sees a clear and a limited update in one cycle only because the
  ``fade`` stimulus times its write to that cycle, which was found by probing
  the RTL in a scratch copy. The ports do not show the update's cycle. The
  APB unit bench tests the rule directly.
* Release 1.1's ECO copies whole cones and reuses no old gate inside them,
  and its scan chains 2 and 3 invert between ``scan_in`` and ``scan_out``.
  Release 1.1.1 and releases 1.2 on, laid out afresh, have neither.
* No check tried a router's reach to the pins under the LEF's obstructions,
  or a flat timing or IR analysis of a top with two instances (see the
  integration notes).
* The clock pin slew report of the flow reads the clock gate's Liberty from
  the copy that sign-off writes, with its enable arcs unconditioned. The
  project has no generator of its own for that copy.
* Releases 1.0 and 1.1 clock ``u_carrier.u_ram1``'s read clock 25.7 ps
  after its flip-flops' mean arrival, 0.7 ps over the 25 ps that ``make
  macro-clock-report`` allows. Release 1.0's layout stays as it is, and
  release 1.1.1, laid out afresh, keeps every pin within -3.3 to +13.2 ps,
  so the release target runs that report on release 1.1.1 and the releases
  after it.
* Release 1.3.2 meets setup at SS by +21.7 ps, and its register file
  clock report, only after the ECO stage swapped 47 data path cells and 8
  register file clock cells to SLVT; its first layout missed by 6.5 ps on the path
  from ``soft_ready`` into ``u_carrier.u_fifo.count[7]``, on which release
  1.3.1 kept +6.1 ps and release 1.3 +45.2 ps (``runs/apb_cut.rst``).
* The locked ``fade`` case times its ``STATUS`` clear by two stimulus figures
  found at the 1.25 ns ratio of ``clk`` to ``pclk``, so it is bound to that
  ratio. The releases at 800 MHz run it as locked. At 1.111 ns it fails, and
  the 900 MHz grade runs a re-timed copy (``runs/grade_bench.rst``).
* Release 1.3's sign-off reads its shift mode from
  ``constraints/shift_900.sdc``, which bounds the crossings between ``clk``
  and ``pclk`` by 1.111 ns, while the layout's shift session, which repairs
  hold alone, reads ``constraints/shift.sdc`` with release 1.2's 1.25 ns
  bound. No crossing has a hold check, so the hold repair is the same under
  either. The first whole sign-off (run ``grade2``) failed ``sdc`` on that
  bound before the grade's file was written (``runs/grade_signoff.rst``).
* At 450 MS/s the prefix ahead of the FFT window covers 26.7 ns of LED and
  channel memory instead of 30.0 ns, and the eight linear taps 15.6 ns
  instead of 17.5 ns. A link whose memory lies between those figures needs
  release 1.2.3 (specification, section 900 MHz grade (release 1.3)).
* Release 1.3.2's worst setup path at SS runs inside the carrier's
  equalizer (+21.7 ps). The ready inputs' paths, which set release 1.3.1's
  margin, are not among sign-off's worst paths after the ECO. With the port
  budgets used in full, ``make check-sdc-views`` leaves 108.5 ps of setup at
  ``soft_ready`` and 101.1 ps at ``snr_ready``. A modem top that needs more of
  their budgets would need a register stage at the port.
* Release 1.3's expected power scales release 1.2's Liberty power with the
  clock and leaves the locked per-macro figures unscaled, since they are
  stated as figures and not as energy per cycle.
* Sign-off adds the locked 2.0 and 1.5 mW per register file on top of their
  own Liberty power, so the register files count 28.03 of release 1.2.3's
  45.47 mW (run ``lp4``). If the limit was meant as each macro's total, the
  power and IR figures are pessimistic (35.44 mW for release 1.2.3 with the
  stated figures alone).
