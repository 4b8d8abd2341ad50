Naiad-RX integration notes
==========================

``naiad_rx`` is a flat hard block for the modem top, on ASAP7's seven-layer
stack (M1 to M7). The SoC carries two instances, one for each receive
wavelength. These notes give what you need to place, power, clock, time and
connect the block from its hand-off views. The ports, registers and transfer
rules are in the interface specification, and the function and the
floorplan's derivation are in the specification.

Every figure below names the run that made it. Run ``clk9`` is the release
candidate layout, built with the flow of commit ``24c4705`` and judged by the
whole sign-off and the project's own checks. The committed views are the ones
of that run. The release run ``release1`` (release 1.0, commit ``02dd53e``)
rebuilt that layout and its views byte for byte from a clean clone and passed
sign-off with the release bars, so every figure here holds for release 1.0.

Release 1.1 was release 1.0 with functional ECO 1 (``STATUS.RLS_LIMITED``
and ``ID`` 1.1). Release 1.1.1 replaces it: release 1.1's function with both
APB reset mends, laid out afresh on release 1.0's footprint (run ``eco2``).
Its views are in ``views/eco1/``. Its LEF abstract, pin order and feed
points are equal to release 1.0's. Its timing models differ, and its
constraints for the top put the ``clk`` latency at the port registers at
288.1, 220.4 and 182.3 ps at SS, TT and FF, and the ``pclk`` latency at 75.9,
58.7 and 48.8 ps, where release 1.1's gave 294.0, 223.1 and 182.6 ps and
59.9, 46.6 and 39.0 ps. A top that placed release 1.0 or 1.1 takes release
1.1.1's timing models and constraints for the top. Its power on the workload
is 84.14 mW at TT (run ``eco2``), with the register files ungated. The
figures below are release 1.0's and release 1.2.3's; release 1.1.1's slack
at each interface, read with its own views, is in ``runs/apb_mend_1_1.rst``.

Release 1.2 is release 1.1's function with gated register file and bank
clocks, laid out afresh on the same footprint (commit ``c02f492``, run
``lp1``). Release 1.2.1 is release 1.2 laid out again with each register
file's gates fed from a tap up the clock tree (run ``lp2``). Release 1.2.2 is
release 1.2.1 with the APB reset's hold chain, laid out afresh (run ``lp3``),
and release 1.2.3 is release 1.2.2 with the mend of the cut access, laid out
afresh (run ``lp4``); ``views/low_power/`` now holds its views. Its LEF
abstract, pin order and feed points are equal to release 1.2's. Its timing
models differ, and its constraints for the top put the ``clk`` latency at the
port registers at 279.0, 211.0 and 172.8 ps at SS, TT and FF, where release
1.2.2's gave 300.7, 225.6 and 182.8 ps. A top that placed release 1.2, 1.2.1
or 1.2.2 takes release 1.2.3's timing models and constraints for the top. The
figures below for release 1.2.3 are from run ``lp4``.

Release 1.3.2, the 900 MHz grade
--------------------------------

Release 1.3.2 is release 1.2.3 with ``clk`` at 900 MHz (1.111 ns), laid out
afresh on the same outline, pins, pin order, power grid and feed points. It
replaces releases 1.3 and 1.3.1, which lack one or both APB reset mends. Its
views are in ``views/grade_900/`` (run ``grade7``, whose whole sign-off
passed); its LEF abstract, pin order and feed points describe the same
footprint, and its timing models and constraints for the top are its own. A
top that places release 1.3.2 reads those views, clocks ``clk`` at up to 900
MHz and keeps ``pclk`` at 100 MHz or slower. Everything in the sections below
holds for release 1.3.2 as for release 1.2.3 except the figures given here.

Latency. Every port's latency in cycles is release 1.2.3's, so in time it is
1.111/1.25 of release 1.2.3's. The clock reaches the port registers after the
latency below, from the constraints for the top of each release (the mean
over the port registers, as in Latency at the port registers):

.. list-table::
   :header-rows: 1

   * - Clock at its port registers
     - Release 1.2.3: SS, TT, FF (ps)
     - Release 1.3.2: SS, TT, FF (ps)
   * - ``clk`` (250 registers)
     - 279.0, 211.0, 172.8
     - 329.4, 250.8, 206.5
   * - ``pclk`` (81 registers)
     - 58.6, 45.5, 38.0
     - 55.7, 43.8, 37.1

Port timing. The budgets outside the block are the same in picoseconds (see
Port budgets), so each interface keeps less of the shorter cycle. Scan ports
in functional mode take a fifth of the period, 222 ps at 900 MHz. The block
bounds every crossing between ``clk`` and ``pclk`` by one ``clk`` period,
1.111 ns. With the budgets used in full, ``make check-sdc-views`` on each
release's views leaves this slack at each interface (setup in ``func`` at SS,
hold at FF, no uncertainty, derate or tree skew of yours):

.. list-table::
   :header-rows: 1

   * - Interface
     - Release 1.2.3: setup, hold (ps)
     - Release 1.3.2: setup, hold (ps)
   * - APB
     - 4,926.9; 21.3
     - 4,969.7; 21.8
   * - Samples
     - 619.7; 51.1
     - 398.8; 74.4
   * - Soft bits
     - 152.1 (``soft_ready``); 62.9
     - 108.5 (``soft_ready``); 66.8
   * - SNR reports
     - 156.7 (``snr_ready``); 65.3
     - 101.1 (``snr_ready``); 63.5
   * - Scan
     - 757.4; 31.0
     - 624.4; 29.1
   * - Resets, against their bound of one ``clk`` period
     - 1,311.4 (``rst_n``)
     - 1,148.0 (``rst_n``)

Power per instance. Sign-off measured each release on the testbench's
workload at TT, release 1.3.2 with ``clk`` at 1.111 ns (runs ``lp4`` and
``grade7``):

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.2.3 (mW)
     - Release 1.3.2 (mW)
   * - Logic (combinational cells)
     - 6.43
     - 7.49
   * - Registers (sequential cells)
     - 7.61
     - 8.71
   * - Clock trees and gates
     - 3.40
     - 4.10
   * - Register files, as sign-off counts them
     - 28.03
     - 29.02
   * - Total, as sign-off counts it
     - 45.47
     - 49.32
   * - Total with the register files at the stated figures alone
     - 35.44
     - 38.30
   * - Leakage, within the total
     - 1.35
     - 1.39

Budget 49.3 mW per instance of release 1.3.2 as sign-off counts it, about
70 mA on each rail at 0.70 V, or 38.3 mW (55 mA) with the register files as
the limits state them; two instances draw twice that. Sign-off's static drop
for release 1.3.2 is 1.22% on VDD and 1.25% on VSS (8.55 and 8.75 mV) at the
same feed points, so the IR-drop budget and the share of each instance below
hold with the release 1.3.2 currents. No analysis of two instances on your
grid was run.

Scan. Release 1.3.2's chains are stitched by its own placement: chain
0 holds 2,524 ``clk`` flops and no inverter before ``scan_out``, chains 1 to
6 hold 2,525 each and end in an inverter, and chain 7 the 88 ``pclk`` flops
with no inverter, so every chain passes its data unchanged
(``make scan-shift`` on run ``grade7``'s build). Take ``scan_chains.txt`` from
the release 1.3.2 build.

Release 1.4.2, the compact outline
----------------------------------

Release 1.4.2 is release 1.2.3's RTL, register map, clock gates, clock tree
structure and ports at 800 MHz on a smaller outline, for a modem SoC that
carries two instances and is cost-reduced. It replaces releases 1.4 and
1.4.1, which lack one or both APB reset mends, on the same footprint, pins
and feed points. It also carries 60 spare groups for later metal-only fixes
(see the specification, section Compact outline). Its views are in
``views/compact/`` (run ``compact5``, whose whole sign-off passed). Software
sees no difference from release 1.2.3. Everything in the sections below
holds for release 1.4.2 as for release 1.2.3 except the figures given here.

Footprint. The die is 226.80 x 113.40 µm (25,719.1 µm²), 24.7% less than
the 261.36 x 130.68 µm of the other releases, with the core 1.08 µm inside it.
The abstract is ``CLASS BLOCK`` and obstructs every layer to the die edge.

Pins. The pins keep release 1.0's edges, layers and order, so the pin order
file lists the same pins in the same order, but their coordinates change.
Read them from ``views/compact/naiad_rx.pin_order``.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.2.3
     - Release 1.4.2
   * - Samples, 49 pins on M5, south
     - x 29.244 to 75.324 µm
     - x 22.332 to 68.412 µm
   * - Soft bits, 33 pins on M5, south
     - x 146.700 to 177.420 µm
     - x 125.244 to 155.964 µm
   * - SNR reports, 34 pins on M5, south
     - x 214.140 to 245.820 µm
     - x 183.756 to 215.436 µm
   * - Clocks, resets, APB and scan, 103 pins on M4, west
     - y 3.468 to 91.596 µm, 0.864 µm pitch
     - y 2.172 to 75.612 µm, 0.720 µm pitch

Feed points. The grid keeps 40 µm arrays of feed points on its M7 straps, 21
for each rail, in rows at y 16.7, 56.7 and 96.7 µm: VDD at x 5.08 µm and every
40 µm to 205.08 µm, and at 225.08 µm; VSS at x 3.08 µm, and at 23.08 µm and
every 40 µm to 223.08 µm. ``views/compact/naiad_rx_feed_points.txt`` lists
them.

Latency. Every port's latency in cycles is release 1.2.3's. The clock reaches
the port registers after the latency below (the mean over the port registers,
from the constraints for the top):

.. list-table::
   :header-rows: 1

   * - Clock at its port registers
     - Release 1.2.3: SS, TT, FF (ps)
     - Release 1.4.2: SS, TT, FF (ps)
   * - ``clk`` (250 registers)
     - 279.0, 211.0, 172.8
     - 296.5, 225.7, 185.6
   * - ``pclk`` (81 registers)
     - 58.6, 45.5, 38.0
     - 70.0, 53.9, 44.9

Port timing. With the budgets of Port budgets used in full, ``make
check-sdc-views`` on release 1.4.2's views leaves this slack (setup in
``func`` at SS, hold at FF, no uncertainty, derate or tree skew of yours):

.. list-table::
   :header-rows: 1

   * - Interface
     - Release 1.2.3: setup, hold (ps)
     - Release 1.4.2: setup, hold (ps)
   * - APB
     - 4,926.9; 21.3
     - 4,858.0; 22.9
   * - Samples
     - 619.7; 51.1
     - 585.1; 64.1
   * - Soft bits
     - 152.1 (``soft_ready``); 62.9
     - 199.7 (``soft_ready``); 61.8
   * - SNR reports
     - 156.7 (``snr_ready``); 65.3
     - 237.5 (``snr_ready``); 58.1
   * - Scan
     - 757.4; 31.0
     - 767.7; 39.0
   * - Resets, against their bound of one ``clk`` period
     - 1,311.4 (``rst_n``)
     - 1,322.7 (``rst_n``)

Power per instance. Sign-off measured release 1.4.2 on the testbench's
workload at TT (run ``compact5``):

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.2.3 (mW)
     - Release 1.4.2 (mW)
   * - Logic (combinational cells)
     - 6.43
     - 6.34
   * - Registers (sequential cells)
     - 7.61
     - 7.62
   * - Clock trees and gates
     - 3.40
     - 3.46
   * - Register files, as sign-off counts them
     - 28.03
     - 28.02
   * - Total, as sign-off counts it
     - 45.47
     - 45.44
   * - Total with the register files at the stated figures alone
     - 35.44
     - 35.42
   * - Leakage, within the total
     - 1.35
     - 1.35

Sign-off's static drop for release 1.4.2 is 1.68% on VDD and 1.73% on VSS
(11.80 and 12.10 mV) at its 21 feed points per rail, each point carrying more current
than on the larger die. Hold your share of the drop to each feed point as in
IR share of each instance, scaled to these currents.

Two instances. Place the two instances side by side in one row at an x pitch
of 240 µm, which leaves 13.2 µm between the outlines. 240 µm is a whole number
of 40 µm feed point pitches and of the 4 µm M7 strap pitch, so the second
instance's arrays carry on the first one's, apart from the edge columns (VDD
at x 225.08 µm and VSS at x 3.08 µm of each instance), which lie 20 µm off the
40 µm array. Serve them by bumps or straps of your own, since sign-off's drop
counts them as fed. The second instance's 103 west pins face the gap, since
the first one's east edge has no pin. Turned onto M5 at 0.048 µm they take at
least 5 µm, and a 2 µm placement halo on each side takes 4 µm, which leaves
about 4.2 µm for your straps and your clock and reset buffers, against 9.6 µm
at the other releases' 280 µm pitch. No analysis of two instances on your
grid was run.

Scan. Release 1.4.2's chains are stitched by its own placement: chain
0 holds 2,524 ``clk`` flops and no inverter before ``scan_out``, chains 1 to
6 hold 2,525 each and end in an inverter, and chain 7 the 88 ``pclk`` flops
with no inverter, so every chain passes its data unchanged
(``make scan-shift`` on run ``compact5``'s build). The 60 spare flops are in
no chain. Take ``scan_chains.txt`` from the release 1.4.2 build.

Hand-off views
--------------

``make views`` writes the views from the routed database into ``views/`` of
the build folder, each timing model and its constraints in a session of its
own so that a model holds only its own corner's delays. The text views are
committed in ``views/`` of the repository. The GDS, the netlists and the SPEF
stay in the build folder, and ``views/MANIFEST.txt`` gives the checksum of
every view with the commit and the build folder that made it.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
     - What checks it
   * - Layout
     - ``naiad_rx.gds``
     - a copy of the routed block's GDS with the kit's cells merged
       (``make finish``)
     - sign-off ``drc`` and ``lvs`` on the same file (same checksum), and the
       own check that no shape lies on V7 or above
   * - Netlist
     - ``naiad_rx.v``
     - the routed netlist with scan and clock trees, without fill, taps and end
       caps
     - identical to the netlist that ``make scan-shift`` simulates
   * - Netlist for LVS
     - ``naiad_rx_lvs.v``
     - the same with the physical-only cells and the supplies
     - ``make lvs-netlist-check``
   * - Parasitics
     - ``naiad_rx.spef``
     - the routed wires extracted with the platform's rules, which serve every
       corner
     - read by ``make liberty-view-check`` on the block's side, and not
       compared with sign-off's own extraction
   * - Abstract
     - ``naiad_rx.lef``
     - ``CLASS BLOCK``, every layer M1 to M7 obstructed over the whole die,
       the signal pins on M4 and M5, VDD and VSS on their M7 straps
     - ``make lef-view-check``
   * - Pin order
     - ``naiad_rx.pin_order``
     - written from the routed block
     - own check of placement's copy against the routed pins. The two copies
       hold the same rows in run ``clk9``, compared for these notes and not by
       a check.
   * - Feed points
     - ``naiad_rx_feed_points.txt``
     - the power grid stage's points
     - ``make views`` stops on a point that lies on no M7 strap of its rail,
       and the floorplan check in CI holds the grid's points equal to the
       sources of sign-off's IR check
   * - Timing models
     - ``naiad_rx_func_SS.lib``, ``_func_TT``, ``_func_FF``, ``_shift_SS``,
       ``_shift_FF``
     - one model of the routed block per mode and corner, on the built clock
       trees and the hand-off SPEF
     - ``make liberty-view-check``
   * - Constraints for the top
     - ``naiad_rx_func_SS.sdc`` and four more, named as the models
     - the mode's constraints, with the clock latency at the port registers of
       that corner
     - ``make check-sdc-views``

Sign-off's ``rebuilt`` check holds the committed text views equal to the ones
that the judged build writes, and it passed in run ``clk9``.

The models take the functional or shift clocks on the built trees, with
``scan_en`` and ``test_mode`` as the mode sets them, and no budgets, margins
or derates, which are the modem top's. The corners are SS (0.63 V, 100 C), TT
(0.70 V, 25 C) and FF (0.77 V, 0 C). Paths through the register files rest on
their typical-only view, so the models are estimates there. The model writer
never follows a path from one output of a cell to another (a full adder's
carry to its sum), so where the block's worst path from or to a port does,
``make views`` times that table again on the block at each of its points.

The constraints for the top keep the clocks, the case analysis, the port
budgets and the reset exceptions of the block's own constraints. They leave
out the clock uncertainty, the derates, the board driver and load, which are
yours, and the exceptions between ``clk`` and ``pclk``, which act inside the
block and which the models already hold. Each budget counts from a virtual
clock whose source latency is the mean clock arrival at the port registers
(see Clocks).

Results of the view checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - What it compares
     - Run ``clk9``
   * - ``make lef-view-check``
     - the abstract against the routed DEF: size, class, every pin's layer and
       shape, the supply pins, and that the obstruction covers all routed and
       cell metal on M1 to M7
     - PASS, 221 pins, 0 differ, 0 µm² of metal uncovered on any layer
   * - ``make liberty-view-check``
     - each model against the routed block's own timing at its corner and
       mode, at 30 ps input slew and 8 fF load
     - PASS, every figure within 2 ps or 1% (850 in ``func``, 844 in
       ``shift``), largest difference 0.74 ps
   * - ``make check-sdc-views``
     - each model with its constraints, read as the top reads them. Every
       port is a clock, held by case analysis, listed as unread or timed, with
       no negative slack and no warning.
     - PASS for all five, 213 ports timed in ``func`` and 211 in ``shift``
   * - ``make lvs-netlist-check``
     - the LVS netlist against the routed DEF: every instance and its master,
       fill and taps included, the net of every signal and supply pin, the
       ports, each net's set of pins, and the instances of each master in the
       GDS
     - not run on ``clk9``. PASS on release 1.0's build, 576,203 instances
       and 113,551 nets

In run ``clk9`` the whole sign-off gave SIGNOFF PASS. The own checks that
``make signoff`` runs after it all passed on the same build, namely the first
three above, the scan shift of every chain, the four-state reset check and the
layout targets.

What no check judged
~~~~~~~~~~~~~~~~~~~~

* The abstract obstructs M4 and M5 over the whole die, so 219 signal pins lie
  under an obstruction on their own layer. ``make lef-view-check`` lists them
  and does not judge them. Whether your router reaches them from outside the
  die edge was not tried.
* The cut layers and the threshold-voltage layers of the obstruction are not
  judged.
* The models give ``rst_n`` and ``presetn`` setup and hold arcs to ``clk``
  and ``pclk``. They stand for the recovery and removal checks at the reset
  synchronizers' asynchronous reset pins, and ``make liberty-view-check``
  compared their values with the block's. Treat them as the block's
  constraints do, bounding the release by ``set_max_delay 1250
  -ignore_clock_latency`` and waiving hold, because a reset asserts
  asynchronously and is released through a synchronizer. The constraints for
  the top carry both lines. How a top times these arcs otherwise was not
  tried.
* No flat timing of a top that holds the block, and no IR-drop analysis of
  two instances on a top's grid, was run.
* The SPEF is not compared with sign-off's own extraction, and the netlist
  for LVS is not checked.
* No model is written for ``shift`` at TT.

Outline
-------

The block is a 2:1 rectangle with its long side south.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 261.36 x 130.68 µm, 34,154.5 µm²
   * - Core
     - 259.20 x 128.52 µm, inset 1.08 µm on every side
   * - Starting utilization
     - 49.86%
   * - Layers
     - M1 to M7, with no shape on V7, M8, V8 or M9
   * - Macros
     - ten register files in one row along the north edge

The outline is frozen with the RTL, from the synthesized area of the frozen
RTL at 50% starting utilization.

Pins
----

Signal pins sit on two edges. The south edge carries the data ports on M5 at a
0.96 µm pitch, in three groups from west to east. The west edge carries the
clocks, resets, APB and test ports on M4 at a 0.864 µm pitch, south to north,
below the macro row. No pin is on the north or east edge.

.. list-table::
   :header-rows: 1

   * - Edge and layer
     - Group
     - Pins in order
     - Span (µm)
   * - south, M5
     - samples
     - ``sample_valid``, ``sample_data[0]`` to ``sample_data[47]``
     - x 29.2 to 75.3
   * - south, M5
     - soft bits
     - ``soft_valid``, ``soft_ready``, ``soft_last``, ``soft_data[0]`` to
       ``soft_data[29]``
     - x 146.7 to 177.4
   * - south, M5
     - SNR reports
     - ``snr_valid``, ``snr_ready``, ``snr_data[0]`` to ``snr_data[31]``
     - x 214.1 to 245.8
   * - west, M4
     - clocks and resets
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - y 3.5 to 6.1
   * - west, M4
     - APB
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[0]`` to
       ``[11]``, ``apb_pwdata[0]`` to ``[31]``, ``apb_prdata[0]`` to ``[31]``,
       ``apb_pready``, ``apb_pslverr``
     - y 6.9 to 76.0
   * - west, M4
     - test
     - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``[7]``, ``scan_out[0]``
       to ``[7]``
     - y 76.9 to 91.6

Every bus runs lowest bit first, so bit 0 is the westernmost pin of a south
bus and the southernmost of a west bus. That is the bit order of the
converter front end (sample 0, the earliest, in ``sample_data[11:0]``) and of
the FEC channel (slot 0 in ``soft_data[4:0]``). The south edge holds 116 pins
and the west edge 103.

Pin order file
~~~~~~~~~~~~~~

``views/naiad_rx.pin_order`` is the reference for the modem top's routing.
After its two comment lines it has one line per pin::

   south 0 sample_valid M5 29.244 0.042
   south 1 sample_data[0] M5 30.204 0.042

The fields are the edge, the pin's index along that edge from 0, the pin name,
the layer, and the centre of the pin shape in µm from the die's lower-left
corner, with the block unmirrored. South rows run west to east and west rows
south to north, so the index follows the bit order above. The south rows come
first, then the west rows.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional
     - Scan shift
     - Relation
   * - core
     - ``clk``
     - 800 MHz (1.25 ns)
     - 100 MHz
     - 
   * - APB
     - ``pclk``
     - 100 MHz (10 ns) or slower
     - 100 MHz
     - asynchronous to ``clk``

The two clocks need no frequency or phase relation. Every crossing between
them goes through a request and acknowledge handshake with two-flop
synchronizers, and the constraints bound each crossing path to one ``clk``
period. Both clocks enter on the west edge, and the block builds its own
trees from those pins. Both must run during a core reset, because the
``pclk`` side watches the core reset to end APB accesses with ``PSLVERR``.
``pclk`` may stop between accesses, except during a core reset.

Latency at the port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each clock reaches the port registers of its interfaces after the latency
below, counted from the clock pin on the routed wires with no derate, as the
mean of early and late arrival. The samples, soft bits, SNR reports and scan
chains 0 to 6 share the ``clk`` figure, and the APB port and scan chain 7 the
``pclk`` figure. The constraints for the top give the mean as the source
latency of the virtual clocks ``clk_port_registers`` and
``pclk_port_registers``, and the models carry the same tree in their arcs.
Balance your tree so that your registers on each interface are clocked at
that latency behind the block's clock pin. The figures are the same in both
modes.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port registers
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 250
     - 294.0 (279.0 to 299.7)
     - 223.0 (211.1 to 227.6)
     - 182.6 (172.6 to 186.6)
   * - ``pclk``
     - 80
     - 59.9 (59.2 to 60.4)
     - 46.6 (45.6 to 47.1)
     - 39.0 (37.8 to 39.6)

The figures are from the constraints for the top and the views logs of run
``clk9``, the range in parentheses being the earliest and latest port
register. Sign-off times the same registers with the block's board driver at
the clock pin and with its derates, and gives a mean arrival of 312.3, 235.0
and 192.0 ps for ``clk`` and 88.9, 64.0 and 50.2 ps for ``pclk`` at SS, TT and
FF. Use the figures of the constraints for the top, which leave the driver and
the derates to you. Sign-off put every ``clk`` port register within 12.9 ps of
the mean, against the 30 ps port skew.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB port. Both are active low,
asserted asynchronously and released through a reset synchronizer in their
own domain, so you can drive them from any source and release them in either
order. The core reset also reaches ``pclk`` through a synchronizer of its own.
A ``presetn`` pulse shorter than a ``pclk`` period is a full APB reset, with
``PREADY`` and ``PSLVERR`` low from the moment it starts. Releases 1.0, 1.1,
1.2, 1.2.1, 1.3 and 1.4 carry a fault here, which the release notes describe.

At power-up, hold both resets low while both clocks run for at least 64
``clk`` cycles and 8 ``pclk`` cycles, which is what the testbench does, then
release them. After the core reset ends, the carrier stage clears its two
RAMs in 128 cycles before it takes its first symbol. Software then writes the
configuration and the bit table and commits the table, because a core reset
returns them to their reset values.

A reset of one domain alone leaves the other running. What each port does
during each reset alone, when the first transfer is taken after it, and what
happens to an APB access that a reset cuts off are in the interface
specification, section "Resets". In short, a core reset drops
``soft_valid`` and ``snr_valid`` and ignores samples, and an APB reset holds
the APB port idle while the core keeps producing.

In scan test mode (``test_mode`` high) the reset synchronizers are bypassed,
so both resets act at once under the tester's control.

Port budgets
------------

The budgets come from the locked limits. Each counts from the mean clock
arrival at the interface's port registers, so the clock insertion delay inside
the block is not yours to budget. The block keeps each interface's port
registers on one clock branch, so that they lie within the 30 ps port skew of
that mean. Every input is timed as driven by a ``BUFx2_ASAP7_75t_R`` (RVT)
and every output loaded with 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Direction
     - Budget outside the block
   * - ``sample_valid``, ``sample_data``
     - ``clk``
     - input
     - 440 ps
   * - ``soft_valid``, ``soft_last``, ``soft_data``
     - ``clk``
     - output
     - 500 ps
   * - ``soft_ready``
     - ``clk``
     - input
     - 500 ps
   * - ``snr_valid``, ``snr_data``
     - ``clk``
     - output
     - 625 ps
   * - ``snr_ready``
     - ``clk``
     - input
     - 625 ps
   * - ``apb_*`` inputs and outputs
     - ``pclk``
     - both
     - 4.5 ns
   * - ``scan_in``, ``scan_out``
     - ``clk`` (chains 0 to 6), ``pclk`` (chain 7)
     - both
     - a fifth of the clock period

The budget is the delay that the SoC may use outside the block, from the
launching register to the pin for an input and from the pin to the capturing
register for an output. Hold is checked against 0 ps outside. The SNR port
has the larger budget because the MAC sits farther from the block than the
FEC decoder.

Slack left at the ports
~~~~~~~~~~~~~~~~~~~~~~~

With the budgets used in full, the block leaves the slack below at each
interface. The figures are from ``make check-sdc-views`` on run ``clk9``,
which times each model with its constraints for the top, so they hold no clock
uncertainty, derate or skew of your tree. Setup is the functional mode at SS,
and hold the worst of both modes at FF, where hold is tightest.

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - APB
     - 4,861.5 (``apb_paddr[11]``)
     - 21.5 (``apb_pwdata[3]``)
   * - Samples
     - 587.4 (``sample_data[0]``)
     - 66.7 (``sample_data[22]``)
   * - Soft bits
     - 174.4 (``soft_ready``)
     - 60.4 (``soft_data[7]``)
   * - SNR reports
     - 251.0 (``snr_ready``)
     - 56.8 (``snr_ready``)
   * - Scan
     - 753.1 (``scan_out[1]``)
     - 32.3 (``scan_in[7]``)
   * - Resets
     - 1,302.2 (``rst_n``), against the 1,250 ps bound of the release
     - waived

Flat timing at your top reads a few ps worse than the block alone, because it
adds the 8 ps hold uncertainty, the 5% OCV derate and the difference between
your tree and the balanced latency. Sign-off's own output hold at FF, with the
uncertainty and the derates, is 52.7 ps at ``soft_data[7]`` in run ``clk9``,
7.7 ps less than the 60.4 ps above. The APB and scan ports have the least hold
margin, so check those first. At SS the soft-bit port has the least setup
margin.

Soft-bit stalls
---------------

The carrier stage never waits on ``soft_ready``. Its beats go through a
128-beat FIFO, and when that is full beats are dropped and counted (see the
interface specification). A non-last beat is stored only while at least two
entries are free, so the FIFO holds 127 ordinary beats and the last beat of a
symbol. The figures below take fully loaded 64-QAM symbols, 111 beats each,
at full rate.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Burst of one symbol
     - 111 beats in about 124 cycles
   * - Bursts of a symbol pair
     - even symbol, then odd symbol about 700 cycles later, then the next
       even symbol about 388 cycles after that
   * - Backlog at the end of a burst, decoder taking one beat every four
       cycles
     - about 80 beats (111 arrived, 31 taken)
   * - Largest backlog of that decoder
     - about 94 beats, during the even burst that follows an odd one
   * - ``soft_ready`` low, that decoder before and after the stall
     - about 130 cycles (165 ns) in the worst phase
   * - ``soft_ready`` low from an empty FIFO, decoder taking a beat every
       cycle after the stall until the FIFO has drained
     - about 405 cycles (505 ns) in the worst phase
   * - ``soft_ready`` low right after a burst, decoder at one beat every four
       cycles before the stall and at one every cycle after it
     - about 315 cycles (395 ns) in the worst phase

A decoder that keeps pace at one beat every four cycles therefore never
overflows the FIFO, with about 34 entries to spare. Its worst stall starts as
the odd symbol's burst ends, with about 80 beats waiting. The next burst
starts about 264 cycles later and adds about 80 beats at that pace, so at most
47 beats may wait when it starts. The decoder needs 132 cycles to take the
other 33, which leaves about 130 cycles for the stall. The longer figures hold
only for a decoder that takes a beat every cycle after its stall until the
FIFO has drained. From an empty FIFO the worst phase is a stall that starts with the odd
symbol's burst. The FIFO takes those 111 beats and 16 of the next burst, which
starts about 388 cycles after the first, so the stall may last about 388
cycles plus 18 for those 16 beats. The worst stall after a burst starts as the
odd symbol's burst ends. About 80 beats then wait, 47 entries are free, and
the next burst starts about 264 cycles later, so the stall may last about 264
cycles plus 52 for those 47 beats. A longer stall loses beats, each counted in ``SOFT_DROPPED``, and every
symbol that stored a beat still ends with ``soft_last``. Symbols with fewer
active carriers, and the gaps between frames, only lengthen these times.

SNR report stalls
-----------------

The carrier stage never waits on ``snr_ready`` either, and the MAC may hold it
low for as long as it needs. A report that is still being sent when its
successor's interval ends makes that interval carry on, one symbol at a time,
until the port is free. No symbol is lost, and the report's header gives the
number of symbols that its sums cover. Only the sums' saturation at
2^24 - 1 and the header count's saturation at 65,535 symbols limit how far an
interval can stretch.

Power
-----

Sign-off measured the power of the routed block at TT on the testbench's
workload run (one symbol every 544 cycles at 800 MHz, functional mode), with
the activity of every pin from a simulation without cell delays, so glitch
power is left out. The figures are from run ``clk9``.

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
   * - Logic (combinational cells)
     - 6.81
   * - Registers (sequential cells)
     - 10.42
   * - Clock trees
     - 4.09
   * - Register files, as sign-off counts them
     - 62.47
   * - Total, as sign-off counts it
     - 83.78
   * - Register files at the stated figures (6 x 2.0 + 4 x 1.5)
     - 18.00
   * - Total with the register files at the stated figures alone
     - 39.32

Leakage is 1.32 mW of these. The limits state 2.0 mW for each 128x64
register file and 1.5 mW for each 64x64 one. Sign-off adds that figure to the
power that each register file's own Liberty view gives, about 4.45 mW each on
this workload (44.47 mW for the ten), so its register file figure is
62.47 mW. Both totals are estimates, because the register files are the kit's
abstract macros. Take 39.3 mW per instance, about 56 mA on each rail at
0.70 V, with the register files as the limits state them. The IR drop below
was analysed at sign-off's 83.8 mW (119.7 mA).

Release 1.2.3, like releases 1.2 to 1.2.2, gates the register files'
clocks and the flop banks that seldom load, so on the same workload it draws
much less (run ``lp4``):

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.1 (mW)
     - Release 1.2.3 (mW)
   * - Logic (combinational cells)
     - 6.82
     - 6.43
   * - Registers (sequential cells)
     - 10.42
     - 7.61
   * - Clock trees and gates
     - 4.09
     - 3.40
   * - Register files, as sign-off counts them
     - 62.47
     - 28.03
   * - Total, as sign-off counts it
     - 83.79
     - 45.47
   * - Total with the register files at the stated figures alone
     - 39.32
     - 35.44

Budget 45.5 mW per instance of release 1.2.3 as sign-off counts it, about 65 mA
on each rail at 0.70 V, or 35.4 mW (51 mA) with the register files as the
limits state them. Its register files take 10.03 mW of Liberty power instead
of 44.47 mW, because each port is clocked only in the cycles in which it is
enabled. Sign-off's drop for release 1.2.3 is 1.16% on VDD and 1.19% on VSS,
at the same feed points. If the modem top runs another workload, scale the
register file part by each port's duty on it (the specification's section on
release 1.2's power gives the workload's duties).

Power grid and bump landing
---------------------------

The block's grid has M1 and M2 rails along every row, an M6 and M7 mesh over
the whole core, and M5 straps over each register file that join its M4 rails
to the mesh. The M7 straps run north to south, 0.544 µm wide, with VDD and
VSS alternating every 2 µm from a VSS strap at x 3.08 µm to one at 259.08 µm,
over the whole height of the core. These 64 VDD and 65 VSS straps are the
supply pins of the abstract. The SoC feeds the block only on those straps, at
the feed points below, which are also the sources of sign-off's IR-drop check
(``[power]`` in ``signoff/naiad_rx.toml``). ``views/naiad_rx_feed_points.txt``
lists them.

.. list-table::
   :header-rows: 1

   * - Rail
     - x (µm)
     - y (µm)
     - Points
   * - VDD
     - 9.08, then every 40 µm to 249.08
     - 5.34, 45.34, 85.34, 125.34
     - 28
   * - VSS
     - 3.08, then 31.08 and every 40 µm to 231.08, and 259.08
     - 5.34, 45.34, 85.34, 125.34
     - 32

Each rail thus has a 40 µm array, the VSS array 22 µm east of the VDD array,
and VSS has a column at each edge, beside the register files of the sample
buffer (west) and the carrier stage (east). The coordinates are from the die's
lower-left corner, and each point lies on the centre line of an M7 strap of
its rail. The bump landing assumption is that the SoC lands a bump, or its
redistribution, on every one of these points.

IR-drop budget
~~~~~~~~~~~~~~

The block is held to a static drop of 3% per rail, analysed with ideal
supplies at its feed points. Sign-off's analysis of run ``clk9`` takes the
power as sign-off counts it (83.78 mW, 119.7 mA on each rail at 0.70 V).

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop
     - Worst at
     - Left of the 3%
     - Current at a feed point
   * - VDD
     - 2.11% (14.7 mV)
     - register file ``u_transform.u_bank2`` (178.1, 115.5)
     - 0.89% (6.3 mV)
     - 4.27 mA mean, 10.36 mA at most (9.08, 125.34)
   * - VSS
     - 2.15% (15.0 mV)
     - register file ``u_transform.u_bank1`` (140.9, 115.5)
     - 0.85% (6.0 mV)
     - 3.74 mA mean, 8.56 mA at most (71.08, 125.34)

The current of each feed point was summed, for these notes, over the grid
segments that leave the point in the segment currents that sign-off's IR check
writes (``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` of run ``clk9``).
The points of the north row, beside the register files, carry 7 to 10 mA
each, and those of the south row 2 mA or less. With the register files at the
stated figures alone the currents and the drop are lower, but that case was
not analysed.

In a hierarchy the drops of the levels add, so the SoC's limit is shared
between the levels. If the SoC holds each rail to the same 3%, the block
leaves 0.89% of VDD and 0.85% of VSS to the path from a bump to its feed
points.

Two instances
-------------

The SoC places two instances, one for each receive wavelength. They share no
state and no signal, so each has its own samples, soft-bit and SNR ports, APB
select and resets. They may share the ``clk`` and ``pclk`` sources. Both
instances read the same ``ID``, so software tells them apart by their APB
address windows.

Orientation
~~~~~~~~~~~

Place both instances unmirrored (R0). The abstract is ``CLASS BLOCK`` and
states no symmetry, and the pin order file, the feed points, the models and
every check are for R0. A mirrored instance needs the changes below, none of
which was checked.

.. list-table::
   :header-rows: 1

   * - Orientation
     - Pins and pin order file
     - Feed points
   * - R0
     - as written
     - as written
   * - MY (east and west swapped)
     - x becomes 261.36 - x. The clock, APB and test pins move to the east
       edge, and each south bus runs highest bit first from the west, against
       the bit order of the front end and the FEC channel.
     - x becomes 261.36 - x, so VDD at 12.28 µm and every 40 µm, VSS at 2.28,
       30.28 and every 40 µm, and 258.28 µm. The VSS array then lies 18 µm
       east of the VDD array instead of 22, so one bump array cannot serve an
       R0 and an MY instance.
   * - MX (north and south swapped)
     - y becomes 130.68 - y. The data pins move to the north edge, and the
       west pins run from north to south.
     - unchanged, because the rows at 5.34 and 125.34 µm mirror onto each
       other

Spacing
~~~~~~~

This section is for the outline of releases 1.0 to 1.3.2. The compact
outline's pitch and gap are in Release 1.4.2, the compact outline, above.

Place the two instances side by side in one row, the second east of the first,
at an x pitch of 280 µm, which leaves a gap of 18.64 µm. The pitch follows
from the feed points, and the gap from what it must hold.

* 280 µm is the smallest whole number of 40 µm feed point pitches above the
  die width of 261.36 µm. The second instance's VDD and VSS arrays then carry
  on the first one's at 40 µm, and the rows of both share y, so one bump
  array serves both.
* 280 µm is also a whole number of the 4 µm M7 strap pitch, so the two
  instances' straps stay in one VDD and VSS pattern, and straps of your own
  in the gap can keep it.
* The abstract obstructs every layer to the die edge, and the outermost M7
  straps (VSS) lie 2.8 µm inside the west edge and 2.0 µm inside the east
  edge, so your grid stops at each instance and cannot touch the block's
  straps.
* The second instance's 103 west pins face the gap, since the first one's
  east edge has no pin. Turned onto M5 at its 0.048 µm pitch they take at
  least 5 µm. A 2 µm placement halo on each side, which is what the block
  keeps between its own rows and its register files, takes 4 µm. That leaves
  about 9.6 µm for your M7 straps and your clock and reset buffers.

The pins lie on the platform's M4 and M5 tracks (0.048 µm pitch) when an
instance's origin is a whole number of 0.048 µm from yours. Placing the second
instance at 279.984 µm (5,833 steps) moves its feed points 16 nm west of the
40 µm array, well inside the 0.544 µm straps.

If you stack the instances instead, the north one's 116 south pins must leave
through the gap, and the smallest pitch that keeps the feed rows on 40 µm is
160 µm, a gap of 29.32 µm.

IR share of each instance
~~~~~~~~~~~~~~~~~~~~~~~~~

Each instance has its own 60 feed points and its own grid, so its drop does
not depend on the other instance, and each takes the figures of the IR-drop
budget above. Your share is the path from a bump to each feed point. Hold its
drop to at most 6.3 mV on VDD and 6.0 mV on VSS at every feed point, at that
point's current. At the largest point currents that is about 0.6 Ω (VDD) and
0.7 Ω (VSS) in series with one point. When every feed point stays within that,
every cell of the block stays within 3%, because with fixed loads a cell's
voltage is a weighted mean of the feed point voltages less the block's own
drop. A bump, redistribution wire or package path that serves both instances
carries both currents, 239.4 mA per rail by sign-off's count and about 112 mA
with the stated register file figures. No analysis of two instances on your
grid was run.

Scan
----

The block is full scan with eight chains. Chains 0 to 6 hold the ``clk``
flops and chain 7 the ``pclk`` flops. The ten flops of the reset
synchronizers and of the APB port's hold chain, which have an asynchronous
reset or set, are the only ones left out (six in releases 1.0, 1.1, 1.2,
1.2.1, 1.3 and 1.4).

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``scan_en``
     - high to shift, which also holds every clock gate open
   * - ``test_mode``
     - high for the whole test, so that ``rst_n`` and ``presetn`` act
       without their synchronizers
   * - ``scan_in[n]``, ``scan_out[n]``
     - chain ``n``, which passes its data unchanged from input to output

Both clocks shift at 100 MHz. Keep ``scan_en`` and ``test_mode`` low in
functional mode. The RTL ties ``scan_out`` low, and the chains are stitched by
location after the first placement, so their lengths and the order of flops
change with every layout.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each (run ``clk9``)
     - Inverter before ``scan_out``
   * - 0, 2, 4
     - ``clk``
     - 2,524
     - no
   * - 1, 3, 5, 6
     - ``clk``
     - 2,525
     - yes
   * - 7
     - ``pclk``
     - 88
     - no

The order file is ``scan_chains.txt`` in the build folder, written by the
stitch stage. Each chain has a header line (``chain 0 clock clk length 2524
inverter_at_out 0``) and then its flops, one per line, from ``scan_in`` to
``scan_out``. A flop passes on its inverted output, so a chain with an odd
count of flops ends in an inverter, and every chain passes its data unchanged.
The file is not among the views and not in the manifest, so take it from the
same run as the views (``clk9``, 17,760 flops in all) when you generate
patterns. ``make scan-shift`` shifts every chain of the routed netlist in
simulation from this file.
