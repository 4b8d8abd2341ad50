Hand-off views and their checks
===============================

``make views`` writes the views of the routed block into ``views/`` of the
build: the GDS, the timing and LVS netlists, one SPEF, the LEF abstract, a
timing model and its constraints for each of ``func`` at SS, TT and FF and
``shift`` at SS and FF, the pin order file, the feed points and the manifest.
The thirteen text views are committed in ``views/`` and judged by sign-off's
``rebuilt`` check, and three own checks judge what sign-off does not.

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

Not judged
----------

No check tries a router's reach to the pins, 218 of 219 of which lie under
an obstruction on their own layer. The SPEF is not compared with sign-off's
extraction, the LVS netlist is not compared with the layout, and there is no
``shift`` model at TT. The manifest is left out of ``rebuilt`` because it
names the commit and the run.
