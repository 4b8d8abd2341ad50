Naiad-RX integration notes
==========================

``naiad_rx`` is a flat hard block for the modem top, on ASAP7's seven-layer
stack (M1 to M7). The SoC carries two instances, one for each receive
wavelength. These notes give what you need to place, power, clock and connect
the block. The ports, registers and transfer rules are in the interface
specification, and the function and the floorplan's derivation are in the
specification.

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
clocks, resets, APB and test ports on M4, south to north, below the macro row.
No pin is on the north or east edge.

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

Legal placement writes ``build/naiad_rx/naiad_rx.pin_order``, which is the
reference for the modem top's routing. It has one line per pin after a comment
line::

   south 0 sample_valid M5 29.244 0.042
   south 1 sample_data[0] M5 30.204 0.042

The fields are the edge, the pin's index along that edge from 0, the pin name,
the layer, and the centre of the pin shape in µm from the die's lower-left
corner. South rows run west to east and west rows south to north, so the
index follows the bit order above. The south rows come first, then the west
rows.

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

Resets
------

``rst_n`` resets the core and ``presetn`` the APB port. Both are active low,
asserted asynchronously and released through a reset synchronizer in their
own domain, so you can drive them from any source and release them in either
order. The core reset also reaches ``pclk`` through a synchronizer of its own.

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
     - even symbol, then odd symbol 693 cycles later, then the next even
       symbol 395 cycles after that
   * - Backlog at the end of a burst, decoder taking one beat every four
       cycles
     - about 80 beats (111 arrived, 31 taken)
   * - Largest backlog of that decoder
     - about 93 beats, during the even burst that follows an odd one
   * - ``soft_ready`` low from an empty FIFO
     - about 410 cycles (515 ns) in the worst phase
   * - ``soft_ready`` low right after a burst, decoder at pace before it
     - about 320 cycles (400 ns)

A decoder that keeps pace at one beat every four cycles therefore never
overflows the FIFO, with about 34 entries to spare. From an empty FIFO the
worst phase is a stall that starts with the odd symbol's burst. The FIFO takes
those 111 beats and 16 of the next burst, which starts 395 cycles after the
first, so the stall may last about 395 cycles plus 18 for those 16 beats. The
worst stall after a burst starts as the odd symbol's burst ends. About 80
beats then wait, 47 entries are free, and the next burst starts about 271
cycles later, so the stall may last about 271 cycles plus 52 for those 47
beats. A longer stall loses beats, each counted in ``SOFT_DROPPED``, and every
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

Power grid and bump landing
---------------------------

The block's grid has M1 and M2 rails along every row, an M6 and M7 mesh over
the whole core, and M5 straps over each register file that join its M4 rails
to the mesh. The M7 straps run north to south, 0.544 µm wide, with VDD and
VSS alternating every 2 µm. The SoC feeds the block only on those M7 straps,
at the feed points below, which are also the sources of sign-off's IR-drop
check (``[power]`` in ``signoff/naiad_rx.toml``). The power grid stage writes
them to ``build/naiad_rx/power_sources.toml``.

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
buffer (west) and the carrier stage (east). The coordinates are from the die's lower-left corner, and each point lies on
the centre line of an M7 strap of its rail. The bump landing assumption is
that the SoC lands a bump, or its redistribution, on every one of these
points, and puts no grid of its own in series between a bump and the block.

IR-drop budget
~~~~~~~~~~~~~~

The block is held to a static drop of 3% per rail from its feed points, with
2.0 mW for each 128x64 register file and 1.5 mW for each 64x64 one. In a
hierarchy the drops of the levels add, so the SoC's limit is shared between
the levels. With the landing above, the block takes the whole 3% of each
rail, and the SoC's own grid may add nothing between a bump and a feed point.
If the SoC needs part of the budget for its own distribution, the block's
limit must be lowered by that share, which needs a denser grid in the block.

Sign-off's static analysis of the routed block, with the workload's activity
and the feed points above, gives the drops in the README.

Hand-off views
--------------

``make finish`` builds the layout views below, and ``make signoff`` also
judges them. ``make views`` then writes the LEF abstract and one Liberty
timing model for each corner from the routed database, each corner in a
session of its own so that a model holds only its own corner's delays. The
models take the functional clocks on the built trees, with ``scan_en`` and
``test_mode`` low, wires extracted with the platform's rules, and no budgets,
margins or derates, which are the modem top's. Paths through the register
files rest on their typical-only view, so the models are estimates there.
Neither sign-off nor CI checks the LEF or the models.

.. list-table::
   :header-rows: 1

   * - View
     - Where
     - State
   * - Pin order
     - ``build/naiad_rx/naiad_rx.pin_order``
     - built by ``make place``
   * - Feed points
     - ``build/naiad_rx/power_sources.toml``
     - built by ``make floorplan``
   * - Netlist
     - ``build/naiad_rx/6_final.v``
     - routed netlist with scan, clock trees and fill
   * - Layout
     - ``build/naiad_rx/6_final.def``, ``6_final.gds``
     - routed DEF, and the GDS with the kit's cells merged
   * - SPEF
     - ``build/naiad_rx/signoff/parasitics/``
     - written by sign-off's extraction, one per corner
   * - LEF
     - ``build/naiad_rx/naiad_rx.lef``
     - abstract of the routed block, built by ``make views``
   * - Liberty, one per corner
     - ``build/naiad_rx/naiad_rx_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models of the routed block, built by ``make views``
   * - SDC
     - ``constraints/``
     - The block's constraints exist. A copy for the SoC, free of the sign-off
       helper and of the slow corner's driver cell, does not yet.

Scan
----

The block is full scan with eight chains. Chains 0 to 6 hold the ``clk``
flops, about 2,524 each, and chain 7 holds the 88 ``pclk`` flops. The six
flops of the reset synchronizers, which have an asynchronous reset, are the
only ones left out.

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

Both clocks shift at 100 MHz. The RTL ties ``scan_out`` low, and the chains
are stitched by location after the first placement, so the order of flops in
a chain is in ``build/naiad_rx/scan_chains.txt`` and changes with every
layout. Keep ``scan_en`` and ``test_mode`` low in functional mode.

Two instances
-------------

The SoC places two instances, one for each receive wavelength. They share no
state and no signal, so each has its own samples, soft-bit and SNR ports, APB
select and resets. They may share the ``clk`` and ``pclk`` sources. Both
instances read the same ``ID``, so software tells them apart by their APB
address windows. Each instance needs its own set of feed points and its own
share of the SoC's IR-drop budget, as stated above.
