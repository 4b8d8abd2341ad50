Naiad-RX release 1.0
====================

Release 1.0 is the routed ``naiad_rx`` block of commit ``02dd53e``, with the
views that the modem top places it from. It was rebuilt from a clean clone of
that commit by ``make release``, which ran the flow from the RTL to GDS, wrote
the views, ran sign-off with its release bars and then every own check of the
project (run ``release1`` in ``runs/``). The verdict was **SIGNOFF PASS**
(29 checks passed, none open), and every own check passed.

Contents
--------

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
--------------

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
------------

The README's list of open items holds every miss, note and estimate with its
reason. In short:

* The block is about twice the requirement's estimate of 50,000 placed cells
  (103,909 placed, 96,205 synthesized), at the lowest accepted KERNELS of 12.
* Four mutants survive the top-level testbench. Unit benches catch three of
  them, and no test can show the fourth.
* ``STATUS`` has no flag for the RLS engine's diagonal limit of P, and no
  top-level case makes P lose definiteness.
* The register files are the kit's abstract macros, so DRC, LVS, timing
  through them, power and IR drop rest on their LEF and typical Liberty view.
* Whether the top's router reaches every pin under the LEF's obstructions was
  not tried.
