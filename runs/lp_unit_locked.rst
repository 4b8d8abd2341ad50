Locked unit benches on release 1.2
==================================

The locked RLS and stream unit benches (``tb/unit/rls/`` and
``tb/unit/stream/``) fail under Verilator on release 1.2's patched copy and
pass in the four-state simulator. The failure comes from the order in which
Verilator applies the benches' input changes against the clock gates, and
release 1.1 passes both benches under Verilator in the cases tried below.
``make lp-unit-locked`` now runs both benches, unchanged, on the copy that
``make lp-source`` writes, in the four-state simulator, and ``make ci`` runs
it. The runs below (run ``lp_unit_locked``) are of the commit that added it
to ``make ci``.

Cause
-----

Both benches drive their inputs with nonblocking assignments right after
``@(posedge clk)``. Verilator (5.046, ``--binary --timing``) lets a register
take such a value at that same edge, so every register on ``clk`` acts on a
new input one cycle early. That alone is harmless, and release 1.1 passes.
A clock gate's latch, though, passes its enable only while ``clk`` is low, so
a bank whose gate enable comes straight from such an input ticks at the next
edge, and then takes the data that the bench drives at that later edge. Such
a bank loads one cycle after the registers that it should follow, with the
next cycle's data. A register and a gated register fed by one bench process
in a scratch file show it::

   Verilator:            t=15000 valid=1 data=11 plain_q=11 gated_q=00
                         t=25000 valid=0 data=22 plain_q=11 gated_q=22
   four-state simulator: t=15000 valid=1 data=11 plain_q=00 gated_q=00
                         t=25000 valid=0 data=22 plain_q=11 gated_q=11

In the RLS bench the copy unit's write pointer and fill count move at the
edge that raises ``update_valid``. The entry's gate, whose enable is ``push``
and the pointer, opens one edge later on the slot after the one the pointer
named, so the unit pops an entry that was never written. Every weight set
then carries the previous symbol's window count and weights computed from the
wrong reference, in every case::

   ERROR set 1 weight 1: got 0377 (1 times), expected 09ff
   ERROR set 2 apply window 10, expected 12

In the stream bench each of the filter's pending weight words takes the next
word's value (word 1 gets ``f83c``, word 2's, in the ``frames`` case), so the
filter output is wrong from the first weight set on. The ingress bench's
random reads of the sample buffer open the register file's read gate one edge
late and return the wrong word::

   FAIL 2402000: filter sample 856: y 0b80 tag e00010358, expected y e732 index 0358
   FAIL 179000: read 000000000000, expected 77d91ae78f54

The locked ingress file list predates release 1.2's gates in the register
file wrapper and the ingress, so it does not build on release 1.2's copy in
either simulator. ``make lp-unit-locked`` gives a copy of it the gate wrapper
and its cell model, and the bench itself is unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - Bench
     - Release 1.1, Verilator
     - Release 1.2, Verilator
     - Release 1.2, four-state simulator
   * - RLS, four cases
     - pass (``random`` and ``control`` at 16 kernels)
     - fail, 4 of 4 at 16 kernels
     - pass, 12 of 12 at 12, 16 and 20 kernels
   * - ingress
     - pass
     - fail, 33,117 of 126,956 checks
     - pass, 126,762 checks
   * - stream front, four cases
     - pass, 4 of 4 at 16 kernels
     - fail, 12 of 12 at 12, 16 and 20 kernels
     - pass, 12 of 12

A clean clone of that commit, with an empty home folder and ``CI=true``,
ran ``make lp-source`` (0.5 s) and ``make lp-unit-locked THREADS=2``
(16.2 s)::

   lp-unit-locked: PASS rls 16 stress: PASS: 10 weight sets checked, 38 updates, 2 reinitializations, 0 errors
   lp-unit-locked: PASS ingress: ingress_tb: 126762 passed, 0 failed
   lp-unit-locked: PASS stream 20 long: stream_tb: 237417 passed, 0 failed
   lp-unit-locked: PASS, 25 of 25 runs on .../build/naiad_rx_low_power/source

The target passes a run only if the simulator exits 0 and the bench's closing
line reports at least one check and no failure, and it stops before any run
when the simulator or a bench file is missing.

Faulty copies
-------------

Each copy below was made from the patched copy outside the repository and
run with ``make lp-unit-locked LP_BUILD=...``. None is committed. The target
failed on each.

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - RLS engine: the ``error`` gate's enable without ``!total_alpha``
     - 12 of 12 RLS runs fail with 9 to 12 errors; 13 others pass
   * - RLS copy unit: the ``gathered`` gate's enable without ``GATHER``
     - 12 of 12 RLS runs fail, each timed out waiting for its weight sets
   * - Volterra filter: the output gate's enable on ``valid[9]``
     - 12 of 12 stream runs fail
   * - ``tb/unit/rls/rls_tb.sv`` removed
     - fails before any run: the file is missing

Not checked
-----------

The whole ``make ci`` was not run from the clean clone, so its time is the
12 minutes of the last clean run plus the 16 seconds above. Under Verilator
the RLS bench was run on release 1.2 at 16 kernels only, and on release 1.1
only in the ``random`` and ``control`` cases at 16 kernels. The stream bench
ran on release 1.1 under Verilator at 16 kernels only.
