Naiad-RX release notes
======================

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
