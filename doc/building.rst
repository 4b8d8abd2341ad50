Building and checking Naiad-RX
==============================

``naiad_rx`` is built, checked and signed off from one checkout with make and
the installed tools that the README names. Release 1.0's RTL is frozen, and
every later release is a set of patches that the build applies to a copy of
release 1.0's sources, so one checkout rebuilds every release. The release
notes give what each release is, with its configuration and views.

Repository layout
-----------------

======================  =====================================================
``rtl/``                the RTL of release 1.0, one module per file;
                        ``rtl/lib/`` holds the wrappers of register files,
                        clock gates and synchronizers
``model/``              the bit-accurate reference model and the generator of
                        the test cases and of ``rtl/naiad_tables.sv``
``tb/``                 the top-level testbench, unit benches and own checks
``tests/cases/``        generated test cases (stimulus and expected outputs)
``constraints/``        SDC by mode and interface
``flow/``               the layout scripts, one per stage
``tools/``              tool-specific commands, versions and log excerpts
``eco/``                the patches of functional ECO 1 (release 1.1) to the
                        RTL, model, testbench and cases, the APB reset mend
                        of release 1.1.1 (``eco/mend/``), and the script that
                        applies them to a copy
``lp/``                 the RTL patches of release 1.2, applied after ECO 1's;
                        the bank lists, the duty probe, the power plan and
                        release 1.2's unit benches
``grade/``              the patches of release 1.3 (the re-timed ``fade``
                        case), applied after release 1.2's; its power plan,
                        fade timing probe and RLS unit bench runner
``compact/``            the power plan of release 1.4
``views/``              the hand-off text views of release 1.0, of release
                        1.1.1 in ``views/eco1/``, of release 1.2.3 in
                        ``views/low_power/``, of release 1.3.2 in
                        ``views/grade_900/`` and of release 1.4.2 in
                        ``views/compact/``
``signoff/``            the sign-off configurations of the releases, and the
                        locked limits
``doc/``                specification, interface, integration notes, release
                        notes, design review and this guide
``runs/``               the run table and records
======================  =====================================================

Releases 1.2.3, 1.3.2 and 1.4.2 share the RTL patches in ``lp/``, among them
the two APB reset mends: ``lp/rtl_reset.patch``, the hold chain on ``PREADY``
and ``PSLVERR``, and ``lp/rtl_apb_cut.patch``, which keeps the slave from
taking a waiting access from an idle bus. Release 1.1.1 takes the same two
mends on release 1.1's sources: ``eco/mend/rtl_reset.patch`` (the hold chain,
with the context of one hunk taken from release 1.1's top) and
``lp/rtl_apb_cut.patch`` as it is. The build keeps release 1.1's sources
without the mend in ``build/naiad_rx_eco1/source_1_1/``, as the copy that the
APB reset bench must fail on and that release 1.2's unit benches compare
with. Releases 1.1, 1.2, 1.2.1, 1.2.2, 1.3, 1.3.1, 1.4 and 1.4.1 lack one or
both mends, so a checkout rebuilds them only at their own commits (see the
release notes).

Tests
-----

The test command is::

   make ci

It runs, three targets at a time, the RTL lint and the reference model's
self-checks, and sign-off's lock, design and bench checks of release 1.0's
sources, whose RTL and bench the lock holds. On release 1.1.1's RTL it runs
the patched model's self-checks and sign-off's design and bench checks
(``make eco-ci``), the APB reset bench, which must pass there and fail on
release 1.1's sources (``make eco-unit``), and the flow up to placement with
the checks listed below for the other releases (``make eco-ci-flow``). The
rest runs on the RTL that releases 1.2.3, 1.3.2 and 1.4.2 ship, which the
build patches from release 1.0's sources in a copy: the patched model's
self-checks (``make
lp-model-test``), sign-off's lock, design, bench, coverage and mutants checks
(``make lp-verify``), release 1.2's unit benches with the APB reset bench
(``make lp-unit``, which also requires a copy of release 1.2.2's sources to
pass its reset cuts and fail its cuts with other values on the idle bus), the locked RLS and stream unit benches in the
four-state simulator (``make lp-unit-locked``), and the grade's bench at 1.111
ns (``make grade-bench``). Then each of the three releases goes through
synthesis, floorplan, power grid, pins, scan and placement, with the layout
checks, the equivalence check of the placed netlist against the patched RTL,
sign-off's early run with that release's own configuration, and the floorplan
and scan check (``make lp-ci-flow``, ``grade-ci-flow`` and ``compact-ci``).

CI does not run coverage, mutants, the flow through placement, the
equivalence check or the early run on release 1.0's RTL, which the lock
holds and which carries the APB reset faults, and does not run coverage or
mutants on release 1.1.1's; the whole sign-off of each runs them
(``runs/release.rst``, ``runs/apb_mend_1_1.rst``).

``.ci/run`` installs what it needs and calls ``make ci``. These runs passed,
each from a clean clone with an empty home folder:

.. list-table::
   :header-rows: 1

   * - Commit
     - What ran
     - Time
   * - ``e7bc256`` and ``8f70f6f``
     - ``make ci`` on 15 cores, before the locked unit benches were added
     - 12 and 11.5 minutes
   * - ``d8dfeb9`` (run ``lp_unit_locked``)
     - the locked unit benches alone, on two threads
     - 16 seconds more
   * - ``e66304c``
     - ``.ci/run``, beside DRC runs and a layout
     - 13.3 minutes
   * - ``93d41a1``
     - ``.ci/run`` with ``make grade-bench`` and ``THREADS=4``, beside a
       release run on 8 cores
     - 16.7 minutes
   * - ``af43ed6``
     - ``.ci/run`` with ``make compact-ci`` and ``THREADS=4``, beside a
       release run on 8 cores
     - 18.9 minutes
   * - ``16aa99b`` and ``0333dda``
     - ``.ci/run`` with ``THREADS=4`` on a replaced machine, beside a release
       run on 8 cores and, for the first, two layouts at 8 threads
     - 25.6 and 28.5 minutes
   * - ``cd56ccd`` and ``c204901``
     - ``.ci/run`` as above, three targets at a time with 8 threads each,
       beside a whole sign-off on 8 cores
     - 11.5 and 12.0 minutes
   * - ``7898148`` and ``cc3f049``
     - ``.ci/run`` as above, alone
     - 10.7 and 9.8 minutes
   * - ``e5a88b7`` and ``9325cba``
     - ``.ci/run`` with release 1.1.1's targets (``eco-ci``, ``eco-unit``,
       ``eco-ci-flow``), alone
     - 10.0 and 9.8 minutes

Sign-off and release
--------------------

``make release`` is the release check, and ``make signoff`` the same run
without the release bars. Each removes the builds, rebuilds release 1.0 from
the RTL to GDS (``make finish``, about 7 minutes) and writes its views
(``make views``), then release 1.1.1 afresh (``make eco-views``, about 6
minutes, in ``build/naiad_rx_eco1/``), release 1.2.3
afresh (``make lp-views``, about 7 minutes, in ``build/naiad_rx_low_power/``)
release 1.3.2 afresh at 1.111 ns (``make grade-views``, about 7 minutes, in
``build/naiad_rx_900/``) and release 1.4.2 afresh on the compact outline
(``make compact-views``, about 5 minutes, in ``build/naiad_rx_compact/``). It
runs the whole sign-off of each configuration
(about 30 to 45 minutes each with 8 jobs and up to 36 GB), each followed by
the project's own checks on its routed design. ``SIGNOFF_CONFIGS=eco1``,
``low_power``, ``900`` or ``compact`` signs off one release alone, and
``SIGNOFF_CLEAN=0`` keeps the builds, so that only what is out of date is made
again.

A release is signed off only when the ``signoff`` command gives SIGNOFF PASS.
A release run applies sign-off's release bars, under which no item may stand
open, and compares its figures with ``runs/signoff.csv``. ``make signoff
RECORD=1`` renews that record.

The own checks are these:

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
     - Releases
   * - ``make scan-shift``
     - every chain shifted in simulation of the routed netlist
     - all
   * - ``make reset-x``
     - four-state reset check of the RTL and the netlist
     - all
   * - ``make own-checks``
     - utilization, SLVT share, clock skew and insertion, pins and the pin
       order file, and no shape above M7 in the GDS
     - all
   * - ``make check-sdc-views``
     - the constraints for the top read with each timing model
     - all
   * - ``make lef-view-check``
     - the LEF abstract against the routed DEF
     - all
   * - ``make liberty-view-check``
     - each timing model against the routed block's own timing at its corner
       and mode
     - all
   * - ``make lvs-netlist-check``
     - the LVS netlist against the routed DEF and the GDS
     - all
   * - ``make macro-gate-check``
     - each register file clock pin driven by its BUFx12f below its own gate
     - 1.2.3, 1.3.2 and 1.4.2
   * - ``make macro-clock-report``
     - each register file clock pin within 25 ps of the mean clock arrival of
       the flip-flops that exchange data with it
     - 1.1.1, 1.2.3, 1.3.2 and 1.4.2
   * - ``make grade-equivalence``
     - release 1.3.2's placed netlist against its RTL
     - 1.3.2

Functional ECO 1 on release 1.0's routed database, which made release 1.1,
is no longer built: release 1.1.1 is laid out afresh. Its scripts stay
(``flow/eco_status.tcl``, ``flow/eco_cones.py``, ``flow/eco_slack.tcl``,
``flow/eco_picture.tcl``, ``tools/eco_points.py`` and its job file) and run at
commit ``18ef32f`` (``make eco-layout`` there), outside the build and CI.

Other targets
-------------

``make place`` builds the placed design into ``build/naiad_rx/``, ``make
views`` the hand-off views of the routed block, and ``make picture`` and
``make picture-routed`` draw it. ``make eco-bench`` runs sign-off's checks of
release 1.1.1's patched sources (lock, design, bench, coverage and mutants),
and ``make eco-picture`` draws its routed layout.

For releases 1.2 to 1.2.3, ``make lp-verify`` runs sign-off's checks of the
patched sources, ``make lp-duty`` and ``make lp-power-plan`` measure the
duties and write the power plan, and ``make lp-rtl-equivalence`` proves the
synthesis equal to release 1.1's RTL with the gates read as enables. ``make
gate-report`` reports each clock gate after the tree,
``lp/unit/mutants/run.sh`` rebuilds the mutant survivors, and ``make
lp-picture`` draws the routed design.

For release 1.3.2, ``make grade-layout`` and ``make grade-views`` lay it out at
1.111 ns in ``build/naiad_rx_900/``, with synthesis and every stage reading
the constraints that ``FUNC_SDC`` names. ``make path-report`` gives a stage's
worst paths by unit, the ready inputs' paths and the port registers' skew.
``make grade-verify`` runs sign-off's checks of the grade's sources, ``make
grade-unit`` the RLS unit testbench at 12, 16 and 20 kernels, and ``make
grade-picture`` draws the routed grade. ``scripts/compare_releases.py``
writes before-and-after tables of two sign-off output folders.

For release 1.4.2, the layout scripts take the compact outline from
``OUTLINE=compact``, which ``make compact-route`` (up to global route),
``make compact-layout`` and ``make compact-views`` pass, on release 1.2's
sources in ``build/naiad_rx_compact/``. The spare groups go in at their own
stage (``flow/spares.tcl``, ``4_2_spares``) between the tree and global route.
``make compact-ci`` builds the compact outline up to placement and runs CI's
checks on it, ``make compact-power-plan`` writes the expected power
from release 1.2.1's sign-off, and ``make compact-picture`` draws the routed
layout. ``scripts/plant_layout_faults.tcl`` plants a named fault in a copy of
a layout outside the repository, to see an own check fail. ``make
compact-spare-eco`` runs a metal-only trial with a spare buffer on the routed
layout, into ``build/naiad_rx_compact/spare_eco/``: ``flow/spare_eco.tcl``,
then ``scripts/check_metal_only.py``, which fails unless the change lies in
the signal nets alone, then the equivalence of the trial's netlist with the
RTL. It is not part of a release, and ran on release 1.4 at commit ``0333dda``
(run ``spare_eco1``), not on releases 1.4.1 or 1.4.2.
