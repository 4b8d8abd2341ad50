Hand-off views and their checks
===============================

``make views`` writes the views of the routed block into ``views/`` of the
build: the GDS, the timing and LVS netlists, one SPEF, the LEF abstract, a
timing model and its constraints for each of ``func`` at SS, TT and FF and
``shift`` at SS and FF, the pin order file, the feed points and the manifest.
The thirteen text views are committed in ``views/`` and judged by sign-off's
``rebuilt`` check, and four own checks judge what sign-off does not.

Finding
-------

The first check of the timing models, on the views of run ``final6``, failed
at every corner. The session that wrote them had extracted the wires, but an
extraction reaches timing only through a SPEF, so the models held the block
without wires. Timed without wires the block agreed with them within
0.26 ps; with its wires the worst differences were:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Clock to output
   * - SS
     - 142 ps
     - 135 ps
     - 219 ps
   * - TT
     - 107 ps
     - 106 ps
     - 160 ps
   * - FF
     - 87 ps
     - 92 ps
     - 126 ps

The views now read the hand-off SPEF back before each model is written, and
the same fault in the hold ECO was mended with them (``clock_slew.rst``).

Results on run ``clk9``
-----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``rebuilt`` (sign-off)
     - 13 of 13 text views equal to the build's
   * - ``lef-view-check``
     - size, class, 221 pins (0 differ), both supplies on M7 alone, and no
       routed or cell metal on M1 to M7 outside an obstruction or a pin
   * - ``liberty-view-check``
     - 850 figures in ``func`` and 844 in ``shift`` per model, worst
       difference 0.74 ps (``soft_last`` clock to output, ``shift`` at SS)
   * - ``check-sdc-views``
     - all five models, no warning, no unconstrained port

Seen to fail
------------

Each check was run on damaged copies, and each failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Damaged copy
     - Result
   * - ``lef-view-check``
     - ``apb_psel`` moved one pitch (0.864 µm) on M4
     - pin check fails, and ``apb_penable``'s wire shows under the moved pin
   * - ``lef-view-check``
     - the largest M3 obstruction removed
     - 2,084 pieces of routed M3 and one register file's M3 uncovered
   * - ``liberty-view-check``
     - ``sample_valid``'s setup table raised by 10 ps
     - fails on that figure alone (+10.06 ps)
   * - ``liberty-view-check``
     - ``apb_pready``'s arcs moved to ``clk``
     - fails on eight figures present on one side only
   * - ``liberty-view-check``
     - ``soft_last`` renamed
     - fails on the port lists
   * - ``check-sdc-views``
     - a ``-min`` output delay left out; a port misspelt; the latency
       1,000 ps too large; a model without ``soft_ready``'s arcs; an empty
       folder
     - each fails
   * - ``rebuilt`` (sign-off)
     - a pin moved in the committed LEF, and one ``func_FF`` value raised 5%
     - 11 of 13 items pass, both files named

Arcs between outputs of a cell
------------------------------

On release 1.2's layout (build ``naiad_rx_low_power``) the liberty-view-check
failed on ``func`` and ``shift`` at SS, each on one figure, the setup of a
falling ``soft_ready`` to ``clk``::

   liberty-view-check: naiad_rx_func_SS: soft_ready clk setup fall: model 198.85 ps, block 201.80 ps (-2.94 ps) at u_carrier.u_fifo.second_index[5]$_SDFF_PP1_/D
   liberty-view-check: naiad_rx_shift_SS: soft_ready clk setup fall: model 196.91 ps, block 199.85 ps (-2.94 ps) at u_carrier.u_fifo.second_index[5]$_SDFF_PP1_/D

The block's worst path from ``soft_ready`` goes from the carry output to the
sum output of the full adder ``u_carrier.u_fifo._06650_`` (CON to SN). The
model writer never follows an arc between two outputs of a cell, so the model
held the next path. The same gap was 1.32 ps at TT and 0.80 ps at FF, inside
the tolerance. Releases 1.0 and 1.1 have no port path through such an arc.

``flow/timing_views.tcl`` now looks for every setup, hold and clock-to-output
figure whose worst block path takes such an arc, after the model is written,
and times that table again on the block at each of its grid points, with the
transitions and load of the point. It keeps the table's indices and logs each
table that it corrects. On release 1.2 it corrected the one table in each
model (64 points):

.. list-table::
   :header-rows: 1

   * - Model
     - Change of the table
     - Check before (model less block)
     - Check after
   * - ``func_SS``
     - +2.97 to +3.00 ps
     - -2.94 ps, FAIL
     - +0.05 ps, PASS
   * - ``func_TT``
     - +1.34 to +1.37 ps
     - -1.32 ps, PASS
     - +0.04 ps, PASS
   * - ``func_FF``
     - +0.81 to +0.84 ps
     - -0.80 ps, PASS
     - +0.03 ps, PASS
   * - ``shift_SS``
     - +2.97 to +3.00 ps
     - -2.94 ps, FAIL
     - +0.05 ps, PASS
   * - ``shift_FF``
     - +0.81 to +0.84 ps
     - -0.80 ps, PASS
     - +0.03 ps, PASS

The views of releases 1.0 and 1.1, written again from their builds with this
step, are byte for byte the committed ``.lib`` and ``.sdc`` files, and the
liberty-view-check passes on all five models of each. The step adds about
1 s to each model's session. A table that names no such path, or a template
variable that the step cannot set, stops ``make views``, which was seen on a
copy of the step that looked for a misspelt table.

Two things are not covered. The paths are looked for at zero transition and
load only, so a table whose worst path takes such an arc at other points
alone is not found. The output transition tables of a corrected
clock-to-output arc are kept as written, and no such arc occurs in the three
releases.

LVS netlist
-----------

``make lvs-netlist-check`` compares ``naiad_rx_lvs.v`` with the routed DEF,
using the cell LEF files for each master's class and pins. Every placed
component must be in the netlist under its own name and master, and no other
instance may be. Because the stream carries the physical-only cells, the
netlist must hold them too: the fill cells (class ``CORE SPACER``, which is
also the decaps' class) and the taps (``CORE WELLTAP``), which also stand at
the row ends (``PHY_EDGE_ROW_*``). The block has no decap and no cell of
class ``ENDCAP``. Every instance pin must sit on the net of the same
name as in the DEF, where the special nets' ``( * VDD )`` and ``( * VSS )``
stand for that pin of every component whose master has it. Every port must
have the same direction and net, and VDD and VSS must be ``inout`` ports.
Each net is then compared as the set of instance pins and ports on it, so
that two pins swapped between nets fail even where the names agree. Last, the
instances of each master are counted in the top cell of ``naiad_rx.gds``,
which holds no instance names.

On release 1.0's build (``VIEWS_DIR`` and ``VIEW_DEF`` set to its views and
``6_final.def``) the check passed in 65 s on one thread, with a peak of
2.1 GB. Six runs of it took between 50 and 65 s, of which about 20 s go to
reading the netlist and 12 s to reading the GDS::

   lvs-netlist-check: class CORE SPACER (fill and decap): 467592 in the layout, 467592 in the netlist
   lvs-netlist-check: class CORE WELLTAP (tap): 4692 in the layout, 4692 in the netlist
   lvs-netlist-check: connectivity PASS: 113551 layout nets, 113551 netlist nets, 0 and 0 without an equal pin set
   lvs-netlist-check: stream_masters PASS: 576203 cell placements of 224 masters in the stream, 0 masters with another count, 0 other cells
   lvs-netlist-check: PASS: 576203 instances, 446012 signal and 1152406 supply pins, 221 ports and 113551 nets agree with the routed block, 65 s

The damaged copies were made from release 1.0's netlist and DEF in a build
folder of their own, and each was given to the check through
``VIEW_LVS_NETLIST`` or ``VIEW_DEF``. Each failed:

.. list-table::
   :header-rows: 1

   * - Damaged copy
     - Checks that failed
   * - ``D`` and ``SI`` of ``u_volterra.valid[9]$_SDFF_PP0_`` swapped
     - ``signal_pin_nets`` (2 pins) and ``connectivity`` (``net9946`` and
       ``u_volterra._02789_``)
   * - instance ``hold8992`` removed
     - ``instances`` (1 missing), ``signal_pin_nets``, ``supply_pin_nets``,
       ``connectivity`` (4 nets) and ``stream_masters`` (``BUFx4_ASAP7_75t_R``
       1325, stream 1326)
   * - the same flip-flop as ``SDFHx2_ASAP7_75t_R``, which has the same pins
     - ``instances`` (1 with another master) and ``stream_masters``
   * - ``_1071_``'s ``VDD`` pin on ``VSS``
     - ``supply_pin_nets`` (1 pin) and ``connectivity`` (VDD and VSS)
   * - port ``apb_psel`` renamed ``apb_sel``
     - ``ports``, ``signal_pin_nets``, ``port_pin_nets`` and ``connectivity``
   * - tap ``PHY_EDGE_ROW_0_Left_1960`` removed
     - ``instances``, ``physical_only`` (4691 of 4692 taps),
       ``supply_pin_nets``, ``connectivity`` and ``stream_masters``
   * - the netlist cut in half
     - ``netlist ends inside a statement``
   * - an ``assign`` statement added to the netlist
     - ``statement 'assign' ... which this reader does not take``
   * - a stray member line in the DEF's nets
     - ``line 1095777: ( hold8992 Y ) STRAY``
   * - the DEF cut off inside its nets
     - ``... 6_final.def ends inside NETS``
   * - ``hold8992``'s line removed from the DEF's components
     - ``line 577718: 576202 statements in COMPONENTS, whose header gives
       576203``
   * - an empty netlist; a DEF path that does not exist
     - ``FAIL: inputs missing``

The layout's connections are the ones that the DEF lists. The check extracts
nothing from the wires and vias, which sign-off's ``lvs`` traces in the GDS,
and it does not read the timing netlist ``naiad_rx.v``.

Not judged
----------

No check tries a router's reach to the pins, 218 of 219 of which lie under
an obstruction on their own layer. The SPEF is not compared with sign-off's
extraction, and there is no ``shift`` model at TT. The manifest is left out
of ``rebuilt`` because it names the commit and the run.
