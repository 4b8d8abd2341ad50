Own checks of the compact outline, seen to fail
===============================================

The layout's own checks (``scripts/own_checks.tcl``) and the floorplan check
(``scripts/check_floorplan.tcl``) now read the outline of the build
(``NAIAD_OUTLINE``). On the compact outline they hold the die to exactly
226.80 x 113.40 µm and the starting utilization to exactly 64.89% on release
1.2's synthesis, and the floorplan check takes its feed points from
``signoff/naiad_rx_compact.toml``. On every outline the own checks also hold
each pin to its edge's layer (M5 south, M4 west) and the west pins to the
order of the pin script, south to north. On the compact outline they judge the
60 spare groups: their cells and masters, their distance from the grid point,
their tied inputs, their open outputs and their flops out of every chain. On
the release outline they judge that no cell carries the spare prefix. The
floorplan check leaves the spare flops out of its scan flop, chain and
``scan_en`` counts by name, prints how many, and judges that no spare flop is
met in a chain. The floorplan check can now read another stage than
``3_3_place`` (``FLOORPLAN_LAYOUT``).

Good layouts
------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Check
     - Result
   * - the compact build's ``4_2_spares``
     - own checks
     - 20 checks, 20 passed
   * - release 1.0, 1.1, 1.2 and 1.3 builds' ``6_final``
     - own checks
     - 16 checks, 16 passed each, the 12 checks of before unchanged line for line
   * - the compact build's ``3_3_place``, ``4_2_spares`` and ``5_1_global_route``
     - floorplan check
     - all targets met
   * - release 1.0's and release 1.3's ``3_3_place``
     - floorplan check
     - all targets met, every line of before unchanged
   * - release 1.2's ``3_3_place``
     - floorplan check
     - one failure, as before the change

On the compact build's ``4_2_spares`` the farthest spare cell lies 3.05 µm
from its grid point, and the 840 spare inputs and 420 spare outputs are all
as built:

.. code-block:: text

   own-check: spare_groups 60_complete,0_incomplete,0_stray_cells 60_complete,0_incomplete,0_stray_cells PASS
   own-check: spare_placement farthest_3.05um,0_beyond <=5.00um PASS
   own-check: spare_inputs_tied 840/840_tied,0_other_drivers 840/840_tied,0_other_drivers PASS
   own-check: spare_outputs_open 420/420_open 420/420_open PASS
   own-check: spare_flops_unchained 60/60_unchained,0_listed 60/60_unchained,0_listed PASS
   check_floorplan: skipped 60 spare scan flops named spare_* in the scan flop, chain and scan_en counts, since spare flops are in no chain and their SE is tied low until a metal-only fix uses them

The floorplan check on release 1.2's ``3_3_place`` fails its starting
utilization (``FAIL starting utilization 48.68%``) with the script as it was
before this change too, because that build's synthesis is release 1.2's and
the 49 to 50% target was set on release 1.0's. The flow runs the floorplan
check on release 1.0's build only.

Planting the faults
-------------------

``scripts/plant_layout_faults.tcl`` copies the inputs of the checks from a
build (the synthesized netlist, the feed points, the pin order file and the
chain file) into a folder of its own in ``faults/``, beside the builds and
outside the repository, plants one named fault (``FAULT``) into the layout
that ``FAULT_LAYOUT`` names, and writes the bad copy there. A pin fault also
writes the folder's pin order file from the moved pins, as the pin stage
would, so that only the new judgment sees it. Every fault but
``spare_release`` was planted into the compact build's ``4_2_spares``::

   FAULT=spare_moved FAULT_LAYOUT=build/naiad_rx_compact/4_2_spares.odb FAULT_SYNTH=build/naiad_rx/1_synth.v \
     NAIAD_BUILD=build/naiad_rx_compact NAIAD_OUTLINE=compact NAIAD_THREADS=1 $LAYOUT scripts/plant_layout_faults.tcl

``LAYOUT`` is the layout tool's command in ``tools/tools.mk``. The checks then
ran on the copy as on a build, where ``FAULTS`` is the ``faults`` folder::

   OWN_CHECKS_LAYOUT=$FAULTS/spare_moved/4_2_spares.odb OWN_CHECKS_ROUTED=0 OWN_CHECKS_SYNTH=$FAULTS/spare_moved/1_synth.v \
     NAIAD_BUILD=$FAULTS/spare_moved NAIAD_OUTLINE=compact NAIAD_THREADS=2 $LAYOUT scripts/own_checks.tcl
   FLOORPLAN_LAYOUT=$FAULTS/die/4_2_spares.odb NAIAD_BUILD=$FAULTS/die NAIAD_OUTLINE=compact NAIAD_THREADS=2 \
     $LAYOUT scripts/check_floorplan.tcl

``spare_release`` was planted into release 1.2's ``6_final`` and checked with
``OWN_CHECKS_ROUTED=1``, release 1.0's synthesis and no outline. Two bad inputs
need no copy: the compact build's ``4_2_spares`` checked without
``NAIAD_OUTLINE`` (outline mismatch), and with ``NAIAD_SIGNOFF_CONFIG`` naming
a configuration that does not exist.

Results
-------

Every bad input failed its judgment, and no other judgment failed but those
listed.

.. list-table::
   :header-rows: 1

   * - Fault
     - Planted
     - Check
     - FAIL lines
   * - ``die``
     - die grown to 227.88 x 113.94 µm, north and east, still 2:1
     - own checks
     - ``own-check: die_size 227.880x113.940um 226.800x113.400um FAIL``
   * - ``die``
     - the same copy
     - floorplan
     - ``check_floorplan: FAIL die 227.880 x 113.940 um is exactly the compact outline's 226.800 x 113.400 um``
   * - ``utilization``
     - release 1.0's synthesis in place of release 1.2's
     - own checks
     - ``own-check: starting_utilization 66.47% 64.89% FAIL``
   * - ``utilization``
     - the same copy
     - floorplan
     - ``check_floorplan: FAIL starting utilization 66.47% (cells 13988.8 um2, macros 2621.7 um2) is the compact outline's 64.89%``
   * - outline mismatch
     - the compact layout checked as a release outline
     - own checks
     - ``own-check: die_size 226.800x113.400um 261.360x130.680um FAIL``,
       ``own-check: starting_utilization 64.89% 49-50% FAIL``,
       ``own-check: spare_cells 480_named_spare_* 0_named_spare_* FAIL``
   * - outline mismatch
     - the same
     - floorplan
     - ``check_floorplan: FAIL starting utilization 64.89% (cells 13593.6 um2, macros 2621.7 um2)``
       and four feed point lines against release 1.0's configuration,
       such as ``check_floorplan: FAIL 28 VDD feed points on its M7 straps (10 off them)``
   * - configuration missing
     - ``NAIAD_SIGNOFF_CONFIG`` names no file
     - floorplan
     - ``check_floorplan: FAIL sign-off configuration /work/main/signoff/naiad_rx_compact_missing.toml exists``
       and the four feed point lines that follow from it
   * - layout missing
     - ``FLOORPLAN_LAYOUT`` names no file
     - floorplan
     - ``check_floorplan: FAIL layout .../faults/no_such_stage.odb exists`` (a path outside the repository)
   * - ``pin_layer``
     - ``snr_data[5]`` on M4
     - own checks
     - ``own-check: pin_layers 218/219_on_M5_south_M4_west 219/219_on_M5_south_M4_west FAIL``
   * - ``west_order``
     - ``apb_paddr[3]`` and ``apb_paddr[4]`` swapped
     - own checks
     - ``own-check: west_pin_order 10/103_in_order 103/103_in_order FAIL``
   * - ``spare_missing``
     - ``spare_r2c05_nand`` removed
     - own checks
     - ``own-check: spare_groups 59_complete,1_incomplete,0_stray_cells 60_complete,0_incomplete,0_stray_cells FAIL``
   * - ``spare_moved``
     - ``spare_r1c03_flop`` moved 10 µm east
     - own checks
     - ``own-check: spare_placement farthest_10.85um,1_beyond <=5.00um FAIL``
   * - ``spare_output``
     - outputs of ``spare_r0c00_inv0`` and ``_inv1`` joined on one net
     - own checks
     - ``own-check: spare_outputs_open 418/420_open 420/420_open FAIL``
   * - ``spare_input``
     - ``spare_r3c07_nand/B`` on the next group's tie net
     - own checks
     - ``own-check: spare_inputs_tied 839/840_tied,0_other_drivers 840/840_tied,0_other_drivers FAIL``
   * - ``spare_chain``
     - ``spare_r0c00_flop`` spliced into chain 0, on its neighbour's clock and scan enable
     - own checks
     - ``own-check: spare_inputs_tied 837/840_tied,0_other_drivers 840/840_tied,0_other_drivers FAIL``,
       ``own-check: spare_outputs_open 419/420_open 420/420_open FAIL``,
       ``own-check: spare_flops_unchained 59/60_unchained,0_listed 60/60_unchained,0_listed FAIL``
   * - ``spare_chain``
     - the same copy
     - floorplan
     - ``check_floorplan: FAIL chain 0 passes its data unchanged (2525 inversions)``,
       ``check_floorplan: FAIL no spare flop in the chains (1 met)``
   * - ``spare_listed``
     - ``spare_r4c11_flop`` added to the first chain of the chain file
     - own checks
     - ``own-check: spare_flops_unchained 59/60_unchained,1_listed 60/60_unchained,0_listed FAIL``
   * - ``spare_release``
     - one cell named ``spare_r0c00_buf`` added to release 1.2's ``6_final``
     - own checks
     - ``own-check: spare_cells 1_named_spare_* 0_named_spare_* FAIL``

A flop spliced into a chain leaves its tie and loads its QN, so ``spare_chain``
fails three spare judgments by design. The spare judgments were not run on a
compact ``6_final``, which did not exist yet. Before ``4_2_spares`` a compact
layout has no spare cells, and the own checks then fail ``spare_groups``.

Later synthesis on a frozen outline
-----------------------------------

Releases 1.2.2, 1.3.1 and 1.4.1 carry the APB reset mend, and their synthesis
differs from the one that sized each outline. On the compact outline it fills
64.53% instead of 64.89%, and on release 1.0's outline release 1.2.2's own
synthesis fills 48.41% (the own checks there read release 1.0's synthesis and
still give 49.86%). The own checks on the compact outline and the floorplan
check on both outlines now hold a later synthesis to at most the utilization
that sized its outline: 65% on the compact outline, and 50% on release 1.0's
outline where the floorplan check runs on a later release's build
(``FLOORPLAN_FROZEN=1``, which ``make lp-ci-flow`` and ``grade-ci-flow``
pass). Release 1.0's build keeps the 49% to 50% window. A copy of the build
whose synthesized netlist lists every cell twice fails each new branch:

.. list-table::
   :header-rows: 1

   * - Layout and netlist
     - Check
     - Lines
   * - compact ``6_final`` of release 1.4.1, doubled netlist
     - own checks
     - ``own-check: starting_utilization 129.06% <=65% FAIL``
   * - compact ``3_3_place`` of release 1.4.1, doubled netlist
     - floorplan
     - ``check_floorplan: FAIL starting utilization 129.06% (cells 27007.9 um2, macros 5243.4 um2), at most the 65% of the compact outline (64.89% on release 1.2's synthesis)``
   * - ``3_3_place`` of release 1.2.2, doubled netlist, ``FLOORPLAN_FROZEN=1``
     - floorplan
     - ``check_floorplan: FAIL starting utilization 96.81% (cells 27007.9 um2, macros 5243.4 um2), at most the 50% of release 1.0's frozen outline``

The planted ``utilization`` fault above (66.47%) still lies over 65%.
