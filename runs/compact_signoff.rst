Sign-off of release 1.4
=======================

Run ``compact3`` is the whole sign-off of release 1.4's layout, with
``--record``, on the build ``naiad_rx_compact`` of the flow of commit
``259b032`` with the spare groups' tie nets renamed (committed in
``3076ff8``), its views as committed in ``3a1ff2c``::

   signoff run signoff/naiad_rx_compact.toml -D build=<build>/naiad_rx -D eco=<build>/naiad_rx_eco1 \
     -D lp=<build>/naiad_rx_low_power -D compact=<build>/naiad_rx_compact -j 8 --record --out <build>/naiad_rx_compact/signoff

It took 26 minutes::

   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS naiad_rx_compact: 30 passed; not applicable: antenna, levels, faults, record

``signoff_compact3.txt`` holds every check's line with its notes and the main
items. The items that release 1.4 changes:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - ``goals``, die area
     - 25,719 µm² (25,719 to 25,720)
   * - ``goals``, power
     - 45.616 mW (at most 49.7)
   * - ``frozen``, ports and pin order against release 1.0's routed DEF
     - 0 changes each
   * - ``ir``, VDD and VSS at 21 feed points each
     - 1.69% (11.8 mV) and 1.72% (12.1 mV), at most 3%, worst over the
       transform's register files
   * - ``slack``, setup and hold
     - +58.5 ps (``func``, SS), +9.5 ps (FF)
   * - ``clocks``, port register skew of ``clk``
     - 23.5 ps (at most 62.5 ps)
   * - ``structure``, ``equiv``, ``rtl``
     - pass with the 480 spare cells in the netlist: nothing reads them, and
       no item of ``structure`` names them
   * - ``drc``
     - 56 of the die's 276 windows, 0 markers judged, 126,062 stock markers
       in 16 rules
   * - ``rebuilt``
     - 13 of 13 views of ``views/compact/`` equal to the build's

The first routed layout (run ``compact2``) stopped ``crossings`` and
``equiv`` before they judged anything, since the netlist reader refused a
spare group's tie cell and tie net of the same name::

   ERROR crossings    0 of 1 items passed, 23 s
           error run: yosys exited with 1: .../final.v:123093: ERROR: Cannot add cell `\spare_r0c00_tie' because a signal with the same name was already created at .../final.v:8506.7-8506.22!

That run was stopped, the tie nets renamed (``_low``), and the layout rebuilt
from the spare stage as run ``compact3``.

Own checks
----------

Every own check passed on run ``compact3``'s routed layout and views, each
run by the make target that ``make signoff`` runs for release 1.4:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift``
     - all eight chains shift in the routed netlist (2,524, 6 x 2,525 and 88
       flops)
   * - ``make reset-x``
     - 6 of 6 control outputs known after reset, in the RTL and the netlist
   * - ``make own-checks``
     - 20 of 20: die 226.800 x 113.400 µm, starting utilization 64.89%,
       SLVT 0.90%, ``clk`` skew 52.4 ps and insertion 326.7 ps, ``pclk``
       8.8 ps and 118.8 ps, 219 of 219 pins in the pin order file, both edges
       in order, every pin on its layer, 60 complete spare groups (farthest
       cell 3.05 µm from its grid point), 840 of 840 spare inputs tied, 420
       of 420 outputs open, 60 of 60 spare flops out of the chains; no shape
       above M7 in the GDS
   * - ``make check-floorplan`` on the routed layout
     - all targets met; 60 spare flops skipped by name in the scan counts,
       none met in a chain
   * - ``make check-sdc-views``
     - 5 of 5 models
   * - ``make lef-view-check``
     - size, 221 pins and the metal of 7 layers agree with the routed block
   * - ``make liberty-view-check``
     - every model figure within 0.54 ps of the block's own timing
   * - ``make lvs-netlist-check``
     - 292,727 instances, 221 ports and 108,110 nets agree
   * - ``make macro-gate-check``
     - 20 register file clock pins, each driven by its buffer below its own
       gate
   * - ``make macro-clock-report``
     - 20 of 20 register file clock pins within 25 ps of their flip-flops'
       mean arrival, -21.2 to +18.3 ps

DRC on further draws
--------------------

Sign-off's DRC runs the deck on a fifth of the die's 276 windows of 10 µm,
56 windows drawn by its seed. The deck was run with four further seeds on run
``compact3``'s GDS, each in its own output folder at 3 threads::

   signoff run signoff/naiad_rx_compact.toml -D build=<build>/naiad_rx -D eco=<build>/naiad_rx_eco1 \
     -D lp=<build>/naiad_rx_low_power -D compact=<build>/naiad_rx_compact -j 3 --only drc --seed N --out <folder>/seedN

.. list-table::
   :header-rows: 1

   * - Seed
     - Windows
     - Markers judged
     - Stock markers, not judged
     - Result
   * - 0 (the whole sign-off run ``compact3``)
     - 56
     - 0
     - 126,062 in 16 rules
     - pass
   * - 1
     - 56
     - 0
     - 123,113 in 16 rules
     - pass
   * - 2
     - 56
     - 0
     - 126,941 in 15 rules
     - pass
   * - 3
     - 56
     - 0
     - 127,377 in 15 rules
     - pass
   * - 4
     - 56
     - 0
     - 128,114 in 14 rules
     - pass

Each run also found every wire, via, pin and cell of the database in the GDS.
How far the five draws overlap was not counted, so the windows that no draw
checked are not known by number.

Release 1.2.1 against release 1.4
---------------------------------

The tables below compare the sign-off folders of runs ``lp2`` and
``compact3``. The spare cells carry flat names, so they count under the top
level with the clock tree and the repair buffers.

.. include:: compact_compare.rst
