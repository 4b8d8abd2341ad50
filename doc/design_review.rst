Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. Each finding below has its failing case,
its severity, the fix that the specification now carries (or the reason for
none), and the test or run that covers it. The status column says whether
that test or run exists and passes in the current tree. All twelve testbench
runs pass, the workload run measures 544 cycles per symbol, and the routed
block passes sign-off. See the README for the commit that the status refers
to.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 25 7 25 20 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - A 64-tap matched filter peaks 63 samples into the second preamble
       symbol, so timing taken from two peaks comes after that symbol's
       window has begun, and the first data symbol has no channel estimate.
     - blocker
     - The first peak sets the timing and opens the second preamble's window
       272 samples later. The second peak must fall within one sample of its
       prediction, or the frame is dropped.
     - Bench ``workload``: every frame's first data symbol decodes with the
       preamble estimate. Bench ``dropped_frame``: a corrupted second
       preamble drops the frame and the next frame is received.
     - Both pass.
   * - DR-2
     - ``soft_ready`` low every other cycle stretches the carrier pass past
       the symbol pair, and the sample stream overwrites a dataset. A report
       held by ``snr_ready`` mixes two intervals.
     - major
     - The carrier stage never waits on an output. Soft bits pass through a
       FIFO (128 beats, see R2-2), overflow drops beats with a sticky status
       and counter, and ``soft_last`` still ends the symbol. SNR sums are kept
       twice per bin, and a late report stretches the interval, which the
       header states.
     - Bench ``backpressure``: paced ``soft_ready`` and random ``snr_ready``
       lose nothing. Bench ``overflow``: a stall beyond the FIFO sets the
       status and the next symbol is received intact.
     - Both ``backpressure`` runs and the ``overflow`` run pass.
   * - DR-3
     - A bit table write at bin 60 gives a symbol that matches neither table.
       A λ write between α and the P update breaks the recursion.
     - major
     - Table writes go to a pending copy that a commit makes active at the
       next frame. λ and 1/λ are one register, latched at the start of every
       update.
     - Bench ``table_commit`` and bench ``lambda``.
     - Both pass.
   * - DR-4
     - With ``rst_n`` low and ``pclk`` running, an APB bit table write waits
       for an acknowledge that never comes, and is accepted after the reset.
     - major
     - The core reset is synchronized into ``pclk``; an access that needs the
       core ends with PSLVERR after nine wait states, and after its reset the
       core ignores a request until it has seen it low.
     - Bench ``core_reset``: accesses during the reset end with PSLVERR, and
       an access in the first cycle after it is served.
     - Passes.
   * - DR-5
     - KERNELS = 15 with ``floor(K/2)`` multipliers makes 14 products in two
       cycles against 15 needed.
     - major
     - The filter has ``ceil((K-1)/2)`` kernel multipliers, because the
       weight of x[n] is fixed at one and needs no product.
     - Unit bench of the filter at K = 12, 16 and 20.
     - Passes at K = 12, 16 and 20.
   * - DR-6
     - The reference of an even symbol exists only late in its pair and the
       raw samples are overwritten, so only two updates fit in a pair.
     - major
     - The RLS engine copies each update's reference and raw samples into its
       own RAMs, and runs the four updates of a symbol as soon as it is free.
       The figure is the longer of an update and the start-to-start interval.
     - Bench ``workload``: ``FIGURE rls_update_cycles``, held by the locked
       goal at 320 cycles scaled to 16 kernels.
     - Passes with 140 cycles at 12 kernels, 249 scaled to 16.
   * - DR-7
     - With the window at the prefix end, a one-sample late peak or 40 ppm of
       drift puts the next symbol into the window within about 90 symbols.
     - major
     - The window starts 4 samples before the prefix end, and the pilot
       interpolation follows the phase slope.
     - Bench ``long_frame``: 255 symbols with a one-sample offset and drift.
     - Passes.
   * - DR-8
     - Pilots entered at their bare values leave a large error on 13 bins of
       the RLS reference, and the weights never settle.
     - major
     - Pilots enter the IFFT as their known values times the tracked
       estimate, and off bins as zero.
     - Model test of convergence on a compressed channel; bench ``workload``.
     - The model's test of the error energy under RLS and ``workload`` pass.
   * - DR-9
     - Four 32 x 32 MAC units need far more cells than the plan gave the RLS
       engine.
     - blocker
     - The RLS engine is budgeted at 15,000 cells.
     - First synthesis: cells by unit in the run table.
     - Done. The RLS engine measures about 27,300 cells, above its budget, and
       the specification records the size by unit.
   * - DR-10
     - Clock tree, hold buffers and repair bring the block to about 62,000 to
       70,000 placed cells, against a requirement estimate of 50,000.
     - major
     - The first synthesis measures the size, KERNELS is chosen from it, and
       the specification records the measured size. Nothing is padded or cut.
     - First synthesis and placement: cells by unit in the run table.
     - Done. The specification records the measured size.
   * - DR-11
     - The SNR pins sit far from the clock entry, so insertion delay would
       eat the 625 ps output budget.
     - minor
     - Not a fault: port budgets count from the mean clock arrival at the
       port registers. Each interface's registers sit on one clock branch to
       hold the 30 ps port skew.
     - Sign-off ``clocks`` and ``slack`` in ``func`` at every corner.
     - Both pass on the routed block; the largest port register skew is
       about 13 ps at the slow corner, and every output meets its budget.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 25 7 25 20 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R2-1
     - The channel estimate is measured at the filter output, so it scales
       with the weights. Least squares under noise biases every weight low,
       the estimate and reference follow, and the filter gain decays by about
       1e-5 per update, halving in tens of milliseconds.
     - major
     - The weight of x[n] is fixed at one and only the other weights adapt,
       in the RTL and the model, so the gain cannot shrink with the estimate.
     - Model test: a long noisy run (40 frames, 2,560 updates) keeps the gain
       constant.
     - Passes in CI; the gain's mean is 0.9989 in the second and in the last
       quarter of the run.
   * - R2-2
     - A decoder that takes one beat every four cycles keeps up with the
       average rate, but the carrier's bursts of 111 beats in about 124
       cycles, with uneven gaps, overflow a 32-beat FIFO.
     - major
     - The FIFO holds 128 beats.
     - Bench ``backpressure`` with ``soft_ready`` high one cycle in four.
     - Both ``backpressure`` runs pass.
   * - R2-3
     - At KERNELS = 12 an update pace of one per 272 cycles scales to 484
       against the locked 320.
     - major
     - Updates are not paced: each starts as soon as the previous one ends,
       so the interval is the update's own length. KERNELS is chosen from the
       synthesized size and the measured interval together.
     - Bench ``workload``: ``FIGURE rls_update_cycles`` and ``FIGURE
       kernels``, held by the locked goal.
     - Passes. KERNELS was then set to 12, and the interval of 140
       cycles, 249 scaled to 16 kernels, is within the limit.
   * - R2-4
     - A commit taken at the correlator's frame start changes the table under
       the previous frame's last symbol, which the carrier stage has not yet
       demapped.
     - major
     - The switch is the carrier stage's pass over the second preamble
       symbol, which follows every symbol of the previous frame.
     - Bench ``table_commit``: a commit between two adjacent frames.
     - Passes.
   * - R2-5
     - A reset synchronizer clears asynchronously, so its assertion reaches
       running synchronous logic inside the setup window and can leave PREADY
       without PSLVERR, or ``soft_valid`` metastable.
     - major
     - Two plain flops follow each reset synchronizer, and every synchronous
       reset and the PSLVERR condition come from the last one. From release
       1.2.2 on, and in release 1.1.1, a four-stage chain that ``presetn``
       sets asynchronously gates the ``PREADY`` and ``PSLVERR`` ports, and no
       register, from the moment ``presetn`` falls until the retimed reset
       releases. From release 1.2.3 on, and in release 1.1.1, the slave loads
       and launches a waiting access only while ``PSEL`` and ``PENABLE`` hold
       it, a synchronous check.
     - Sign-off ``crossings`` (reset scheme); bench ``core_reset``; the APB
       reset unit bench (``lp/unit/apb/apb_reset_tb.sv``).
     - All pass. The first routed runs failed ``crossings`` twice, on a clock
       gate enable and on the scan bypass, and both were fixed (see
       ``runs/``). The retiming let the slave run for two edges after
       ``presetn`` fell, so in releases 1.0, 1.1, 1.2, 1.2.1, 1.3 and 1.4 a
       pulse between two edges lets a cut access's response end the next
       access, and ``PREADY`` can rise while ``presetn`` is low, and in
       those and releases 1.2.2, 1.3.1 and 1.4.1 a cut write can reach the
       core with an idle bus's address and data. The RTL of releases 1.1.1
       and 1.2.3 passes the unit bench's 3,504 checks; release 1.2.2's fails
       45 and release 1.1's 81.
   * - R2-6
     - A tenfold weaker signal raises the cubic terms' entries of P by about
       10^6, so a 32-bit format overflows, P loses definiteness and the
       weights diverge with no way back.
     - major
     - The division by λ is left out while a diagonal entry of P is 64 or
       more, and an α below λ reinitializes P and the weights.
     - Bench ``fade``: the amplitude falls tenfold, stays 40 dB down until a
       diagonal entry of P reaches the limit, and returns. The RLS unit
       bench: updates that reach the diagonal limit, and an α below λ.
     - Both pass. An RTL copy without the limit fails ``fade`` in the first
       frame after the amplitude returns. No update of ``fade`` loses
       definiteness, so only the unit bench exercises the reinitialization.

Low-power review (release 1.2)
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 25 7 25 20 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - LP-1
     - A bank gate hung below its unit's gate never opens for banks that load
       while the unit idles: the RLS engine's ``send_word`` and
       ``weight_data`` in the weight send, and the SNR report's banks after
       the carrier pass. The filter then commits a stale weight set, or the
       SNR report repeats a stale interval.
     - blocker
     - Each bank's gate takes the clock that the bank has in release 1.1, so
       ``send_word``, ``weight_data`` and the SNR interval counts
       (``symbol_count``, ``report_symbols``) have gates fed from ``clk``. The
       SNR report words are port registers of the SNR interface and stay on
       ``clk``.
     - Bench ``workload`` with the RLS engine on, and every case that reads
       SNR reports. Unit benches ``lp/unit/rls`` (the weight send, compared
       with release 1.1's engine in every cycle, with the unit's clock idle at
       every load) and ``lp/unit/carrier`` (the interval counts, loaded with
       the carrier gate closed).
     - Pass on the patched sources: bench 16 of 16, ``lp/unit/rls`` 12 of 12,
       ``lp/unit/carrier`` 2 of 2. With the gates moved below the unit gates,
       11 of 16 bench runs, every RLS unit run and both carrier scenarios
       fail.
   * - LP-2
     - Gated port registers conflict with the tree stage, which moves every
       port register to new leaves from one ungated parent, and may leave a
       gate with nothing to drive. ``soft_data`` then takes a beat during a
       stall, and a gated group sits one gate delay behind the ungated port
       registers, past the 30 ps port register skew.
     - blocker
     - Port registers are not gated and keep their enables in the data path,
       ``soft_data``, the SNR report words and ``request_data`` among them.
     - Bench ``backpressure`` (two seeds) and ``overflow``. Sign-off
       ``clocks`` (port register skew) and the own skew check.
     - Pass: bench 16 of 16; port register skew 14.5 ps on run ``lp1``
       (release 1.1: 12.8 ps), and the own skew check of ``clk``.
   * - LP-3
     - The tree stage takes every ``rclk`` and ``wclk`` pin off its net and
       hangs it on a BUFx12f leaf of the ungated tree, so the wrapper's gates
       drive nothing and every register file is still clocked each cycle. An
       ICGx1 driving a 25 fF pin directly gives about 229 ps of slew.
     - blocker
     - The tree stage takes each register file's gate off the tree with its
       pin and puts it between the pin's BUFx12f leaf and the leaf's parent,
       so the buffer still drives the pin.
     - Own check ``make macro-gate-check`` on the routed DEF. Sign-off
       ``power`` against the goal, ``clocks`` for slew, ``equiv`` for the
       register files' clock pins against the patched RTL.
     - Pass: the gate check passes on release 1.2 (20 of 20 pins) and fails
       on release 1.1's layout (20 of 20 pins without a gate). On run ``lp1``
       power is 45.62 mW against a goal of 50.2 mW, clock slew 32.5 ps, and
       ``equiv`` and ``rtl`` prove all 1,452 register file inputs, the clock
       pins among them, equal to the synthesized netlist and the patched RTL.

900 MHz grade review (release 1.3)
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 25 7 25 20 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - SG-1
     - Sign-off runs every bench run at the period of the first clock in the
       design description and takes power from the workload at the SDC's
       period. Kept at 1.25 ns, the workload runs 12.5% slow and ``power`` and
       ``ir`` fail. Stated at 1.111 ns, the locked ``fade`` case reads
       ``STATUS`` as 0x00 where 0x10 is expected after an APB reset, because
       its clear is timed to release 1.1's clock ratio, and ``bench``,
       ``gatesim`` and ``mutants`` fail with it.
     - blocker
     - The grade's design description states 1.111 ns. The two stimulus
       figures that time ``fade``'s clear are found again at the new ratio,
       in a patch of the grade's build that changes nothing else, and the
       other eleven cases run as locked. The locked ``fade`` stays for
       releases 1.1 and 1.2, bound to the 1.25 ns ratio.
     - Sign-off ``bench``, ``gatesim``, ``mutants`` and ``power`` of release
       1.3 (``make grade-bench``, ``make grade-verify``, then the whole
       sign-off). A diff of the re-timing patch against the locked case
       generator that shows only the two figures.
     - Closed. The re-timing patch (``grade/bench_fade.patch``) changes the
       two figures and their comment alone, and sign-off's design and bench
       checks pass on the grade's copy at 1.111 ns, 12 of 12 runs
       (``runs/grade_bench.rst``). The grade's whole sign-off (run
       ``grade3``) passes ``bench`` (16 of 16), ``gatesim`` (24 of 24),
       ``mutants`` (the same three survivors as release 1.2) and ``power``
       with the workload at 1.111 ns: 48.96 mW against the goal of 55.1 mW
       (``runs/grade_signoff.rst``).
   * - SG-2
     - The locked ``cells = 100000`` is read by sign-off as the planned size
       with a ratio of 1.5, so ``size`` passes up to 150,000 cells, while the
       limits, the README and the specification give a ceiling of 100,000.
       Retiming, upsizing and hold repair at the faster clock add cells that
       no check would stop.
     - major
     - Every limits file sets ``size_ratio = 1.0``, so ``cells`` is the
       ceiling itself.
     - Sign-off ``size`` of every configuration.
     - Closed. Release 1.3's synthesis at 1.111 ns passes sign-off's ``size``
       with the ratio of 1.0: 93,658 cells, buffers and ties aside, of a
       netlist of 94,338 (run ``grade3``). Releases 1.0, 1.1
       and 1.2 pass ``size`` with the ratio of 1.0 on their synthesized
       netlists: 95,673, 96,921 and 90,985 cells, buffers and ties aside,
       from the netlists of 96,205, 97,336 and 91,429 cells of run
       ``release1_2``.
   * - SG-3
     - An added RLS stage was counted once per update and held against 320
       cycles only. A stage delays every dependent result that passes it,
       and four updates arrive in every pair of 1,088 cycles, so the interval
       between update starts must stay within 272 cycles. At 20 kernels the
       interval already exceeds it, while the locked goal, scaled to 16
       kernels, still passes.
     - major
     - Stages are counted once per dependent result. The update and the
       interval stay within 320 cycles at 16 kernels and within 272 at 16 and
       at the built ``KERNELS``. The specification gives both at 12, 16 and 20
       kernels, the cost of a MAC and of a reciprocal stage, and the largest
       count that fits.
     - The RLS unit testbench at 12, 16 and 20 kernels (``make grade-unit``),
       which fails above 272 cycles at 16 and at the built count. Bench
       ``workload`` figure and its locked goal.
     - Closed. Release 1.3 adds no stage: its RTL is release 1.2's, file for
       file, and sign-off's ``goals`` reads the RLS update at 248.9 cycles
       scaled to 16 kernels and the symbol at 544 cycles (run ``grade3``).
       On release 1.2's sources the unit testbench passes at 12, 16 and 20 kernels with
       intervals of 156, 219 and 299 cycles, and trial copies with one MAC or
       one reciprocal stage pass with the specification's figures (run
       ``grade_cycles``). A copy built at 20 kernels fails. The locked RLS
       unit testbench fails its weight checks on release 1.2's sources,
       because it drives on the rising edge and races the gated banks, and
       ``make grade-unit`` drives it on the falling edge.
   * - SG-4
     - Timed on release 1.2's layout at 1.111 ns, ``snr_ready`` drives the
       report words' enables through about 90 loads and misses by 26 ps after
       its 625 ps budget, and ``soft_ready`` keeps 6 ps.
     - major
     - A ready input that fans out to wide enables is registered at the port
       with a skid buffer, or its fan-out is cut into a tree that the budget
       allows. The valid/ready rules do not change, and the interface
       specification states any change at the ports.
     - Sign-off ``slack`` (port budgets) and ``clocks`` (port register skew)
       of release 1.3. Bench ``backpressure`` and ``overflow`` at 1.111 ns.
     - Closed. On the grade's first layout (run ``grade1``) both ready inputs
       met without a register stage: by the layout's timing ``snr_ready`` keeps
       +48.7 ps and ``soft_ready`` +40.6 ps at SS, and sign-off's ``slack``
       and ``clocks`` pass, port budgets and port register skew (16.6 ps)
       included. So the RTL and the interface stay as they are. The bench at
       1.111 ns passes ``backpressure`` and ``overflow``. The grade's whole
       sign-off (run ``grade3``) passes ``slack`` with every port budget and
       ``clocks`` with 16.6 ps of port register skew; its worst setup paths
       start at the ready inputs (+45.2 ps at SS from ``soft_ready``, +181.4
       ps at TT from ``snr_ready``).

Three minor points need no row. By sign-off's timing the worst paths of
release 1.2 miss 1.111 ns by about 71 ps, not 140. The expected power does not
scale the per-macro figures with the clock. The specification gives the
prefix's and the filter's span at 450 MS/s. Both grades keep the same ``ID``,
because the function and register map are unchanged and the locked testbench
reads it.

Compact outline review (release 1.4)
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 25 7 25 20 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - CO-1
     - The pin order file records each pin's coordinates, and the grid script
       centres the feed points on the core. On the compact die the SNR group
       moves to about x 184 to 215 µm and the west pins fit only below the
       macro row at a 0.72 µm pitch, so release 1.0's file puts pins beyond
       the east edge and inside the macro row, and release 1.0's feed points
       (28 and 32) fall off the die.
     - major
     - The compact build writes its own pin order and feed point files into
       ``views/compact/`` under ``[[rebuilt]]``, sign-off's ``[frozen]``
       keeps only the ports and the pin order (edges and order) of release
       1.0, and the configuration takes its feed points from the compact
       build. The integration notes give the compact coordinates and the
       13.2 µm gap that two instances leave at a 240 µm pitch.
     - Sign-off ``frozen``, ``rebuilt`` and ``ir`` of release 1.4. The own
       pin checks (edge, layer, order, pin order file) and the floorplan
       check's feed points.
     - Closed. Run ``compact3``'s sign-off passes ``frozen`` (ports and pin
       order), ``rebuilt`` (13 views, pin order and feed point files
       included) and ``ir`` with the 21 feed points of each rail. The own
       checks pass 219 of 219 pins in the pin order file, south and west
       order and layers, and the floorplan check matches the configuration's
       feed points to the grid's.
   * - CO-2
     - Spare flops placed after global placement stop the scan stitcher, or,
       placed after stitching, fail the floorplan check's chain and
       ``scan_en`` counts by about 60 flops. A dont_touch spare flop stops
       the tree builder.
     - major
     - The spare groups go in after the tree and before global route, are
       set dont_touch only then, and carry one name prefix that the scan,
       floorplan and layout checks skip by name, with a written reason and a
       printed count.
     - ``make scan-shift`` and the floorplan check on the compact layout.
       Sign-off ``structure``, ``equiv`` and ``clocks``.
     - Closed. On run ``compact3`` the scan shift passes through all eight
       chains of the routed netlist, the floorplan check skips 60 spare
       flops by name and finds none in a chain, and the own checks find 840
       of 840 spare inputs tied, 420 of 420 outputs open and 60 of 60 flops
       out of the chains. Sign-off passes ``structure``, ``equiv`` and
       ``clocks``. The first routed layout (run ``compact2``) named each tie
       net as its tie cell, which sign-off's netlist reader refused, so the
       nets now end in ``_low``.
   * - CO-3
     - The rows left after macros, keep-outs and taps give a row density of
       0.72 at global placement and about 75% after routing, and the
       placement script's density of 0.60 lies below the uniform density, so
       the placer leaves no local whitespace. Padding the densest cones by a
       site each side would add about 9 points.
     - major
     - The specification states the row density, the compact placement
       density lies above 0.72 with a stated margin, padding has a budget
       judged on the congestion map, the levers keep release 1.3's order,
       and the first layout goes only to global route.
     - The first global route and the trials at global route, recorded in
       ``runs/compact_layout.rst``.
     - Closed, with one departure. The measured row density is 0.714 at
       global placement and 0.748 after global route, and the placement
       density is 0.80. Run ``compact1`` went only to global route, and
       twelve trials each judged one fix there. Attempt 2 (run ``compact2``)
       left 10 gcell edges one track over the capacity that the layer
       adjustment leaves, each with free tracks, where release 1.2.1's run
       ``lp2`` left 132. The detailed route then ended with no violation.
       Detailed routing started with that residue, not with none; the run
       record states it. A third attempt (run ``compact_a3``, a soft
       placement blockage over the pocket between the transform's bank
       pairs) left 18 edges at global route and was not taken, so none of
       the three attempts reached zero, and the outline stands on attempt
       2's routed and signed-off figures.
   * - CO-4
     - A smaller die would let one row pair less pass a lock with no
       minimum, and the rounding holds 113.40 µm only up to 16,242.8 µm² of
       synthesis.
     - minor
     - The height is frozen at 113.40 µm in the floorplan script, the locked
       goal holds 25,719 to 25,720 µm², and the own check holds 226.80 x
       113.40 µm and 64.89%.
     - Sign-off ``goals``. The own die size and utilization checks.
     - Closed. Sign-off passes ``goals`` with the die area of run
       ``compact3``, and the own checks pass ``die_size`` (226.800 x
       113.400 µm) and ``starting_utilization`` (64.89%). A die grown by one
       row pair and release 1.0's synthesis in place of release 1.2's each
       failed them (``runs/own_check_faults.rst``).
   * - CO-5
     - On a 20 µm grid a fix can lie 20 µm of routed wire from the nearest
       group, and no group can stand in the macro row or its channels.
     - minor
     - The plan states the reach as about 20 µm of routed wire in the rows,
       and further in the channels.
     - The specification's spare cell table. The metal-only trial ``make
       compact-spare-eco``.
     - Closed for the statement. The specification gives a reach of 16.9 µm
       (Manhattan, to a group's centre) in the rows below the macro row and
       more in the channels and gaps. The trial (run ``spare_eco1``) found a
       spare buffer 13.6 µm from its end by query and rerouted only the
       fix's nets, with no cell changed; no fix has yet used a spare in the
       channels or gaps.
