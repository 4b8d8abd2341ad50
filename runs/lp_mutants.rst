Release 1.2 mutants
===================

Sign-off's verification run (``make lp-verify``) on release 1.2's patched
sources, which are those of commit ``c75aeb3``, drew 30 mutants of all logic
and 20 of control logic. Both bars passed, with five survivors::

   all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

Release 1.1's run had 37 of these 50 mutants in its own draw, and it proved
one mutant in each draw equivalent. Release 1.2's run proved none, and its
report says why::

   survivors were not tried for equivalence: the design has a loop or a cell
   that the prover cannot model

Six register arrays now have a gate for each entry: the copy unit's four FIFO
fields, the carrier stage's pilot table entries and the Volterra filter's
pending weight sets. Because their entries are written on different clocks,
the arrays stay memory cells in the prover's model, and the prover cannot read
them. Survivors 5 and 90 are the mutants that release 1.1's run proved
equivalent (numbered 4 and 90 there), so they are survivors only because of
this. Until the prover can read those arrays, every equivalent mutant of
release 1.2 will count as a survivor.

Cause
-----

Each survivor was built by hand into a copy of the patched sources
(``lp/unit/mutants/``), and the same change was made in release 1.1's copy.
All ten copies pass the twelve top-level runs. So no survivor is missed because
of the gating, and each one is either equivalent or a gap that release 1.1
already had. ``lp/unit/mutants/run.sh --top`` runs the top-level runs and the
unit benches on every copy of release 1.2, and the unmutated copy passes all of
them. The release 1.1 copies were edited and run outside the repository.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Outcome
   * - 5
     - result buffer: bit 2 of the bin in flight stuck at 1 while no word is
       read
     - survives, and no test can show it. The bin in flight is loaded in
       every read cycle and written into the result buffer only in the cycle
       after that read. In release 1.1 the buffer's load enable makes sure of
       this, and in release 1.2 its gate does. The stuck bit changes only the
       held value, which is never written. The transform unit bench passes on
       the copy at 75% and 100% ``result_ready``
   * - 18
     - ``is_pilot`` bit inverted in the APB block's bin check
     - caught by the locked APB unit bench, which ``make lp-unit`` now runs on
       the patched copy. At each of three seeds, 47 of 1,117 checks fail,
       including 26 stand-in errors for requests to the 13 pilot bins. The new
       side-by-side APB bench also fails, since ``table_request`` rises where
       release 1.1's does not. This is release 1.1's survivor 17
   * - 90
     - RLS engine: the ``S_LOAD`` case match stuck at 1 in the column logic
     - survives, and no test can show it. The column then clears when
       ``wait_count`` is 0 in any state that does not set it. It is read only
       in ``S_G`` and ``S_U``, which are entered only from ``S_LOAD`` and
       ``S_KLOAD``, and both of these clear it. The RLS side-by-side bench
       passes all 12 runs on the copy
   * - 97
     - copy unit: the sample address steps every cycle
     - survives at the top level for release 1.1's reason. The address
       changes only while the sample buffer's read enable is low, and every
       read state follows a reload. The RLS side-by-side bench compares the
       address in every cycle, so it fails all 12 runs (13,810 to 33,222
       errors), and every reported error has both read enables low. With the
       address compared only under the read enable, all 12 runs pass. No
       output of the chip changes
   * - 101
     - APB block: the load condition of ``access_write`` inverted
     - survives at the top level and in the locked APB unit bench. The flag
       then follows ``request_write`` in every cycle except the load cycle.
       The ``pclk`` side changes ``request_write`` only while the handshake is
       idle, so during an access the flag holds that access's direction. It
       differs from release 1.1's flag only while no table request is raised,
       for example after a core reset, where release 1.1 reads 0. The carrier
       reads ``table_write`` only with ``table_request``. The new side-by-side
       APB bench compares ``table_write`` in every cycle, so it fails all three
       seeds (12,867 to 13,010 errors, all on ``table_write``). With the flag
       compared only while a table request is raised, all three seeds pass. No
       output of the chip changes

Fix
---

``lp/unit/apb/run.sh`` is new and runs in ``make lp-unit``, which now takes
about a minute (55 s with four threads from an empty build folder). It runs the locked APB unit bench on the patched copy, adding the
clock gate and its cell model to a copy of the bench's file list, and then runs
the block beside release 1.1's on 3,000 random transfers, with events and with
core and APB resets at any phase. On the unmutated copy, at three seeds::

   apb: locked unit bench seed 1 PASS (1091 passed, 0 failed)
   apb: gating seed 1 PASS (2996 transfers (276 refused, 4 cut by an APB reset),
     1189 table requests, 19 core and 4 APB resets, gate edges 3384 911 8075
     5712 8000 7951 3726 in 241023 cycles, 0 errors)

With the core reset left out of the ``access_data`` gate, the side-by-side
runs fail at all three seeds (2,641 to 4,198 errors, starting with
``access_data clock idle on a load``), while the locked bench still passes.

After the per-entry registers
-----------------------------

The gated arrays now keep each entry in registers of their own (commit
``0e4da75``), which the prover can read. The same run on those sources
(``make lp-verify``, on the sources of commit ``f6aaeac``) gave::

   all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
   control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

Survivor 5 was set aside by the tool's rule (a change to a RAM's idle pins,
unused reads, word order or scan mode) and redrawn, and survivor 90 was proved
equivalent. Survivors 18, 97 and 101 remain, with the outcomes above.

Open items
----------

* Survivors 97 and 101 fail only the side-by-side benches, and only at a
  unit's port in cycles where the unit that reads the port ignores it.
* The checks with the address and ``table_write`` compared under their
  enables were run on copies of the benches outside the repository, and they
  are not committed.
* Sign-off was not rerun on these benches, because its mutation check plays
  only the top-level runs. The gate-level runs were not made.
