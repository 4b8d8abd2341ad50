Clock slew and the hold ECO
===========================

The release candidate of run ``final6`` passed sign-off with 58.82 ps of
clock slew at TT against the 60 ps bar, at
``u_carrier.u_fifo.soft_data[19]``. The goal for this run was at least 5 ps
to the bar at every clock pin, in every corner and in both modes, with the
port register skew still within 30 ps.

Cause
-----

The clock tree stage moves each interface's port registers onto new leaves
under one parent. Each new leaf copied the cell of the old leaf nearest the
interface. For the sample and SNR registers that was a BUFx8, but for the
soft-bit registers it was a BUFx4, which then drove 24 registers spread over
48 µm of the south edge. The leaf report of ``flow/clock_report.tcl`` on
``final6``, with sign-off's own parasitics, shows it::

   clock_report: 6_final func TT, 17792 clock pins, worst 58.85 ps
   clock_report:   58.85 ps u_carrier.u_fifo.soft_data\[19\]$_DFFE_PP_/CLK   leaf soft_port_leaf_1   BUFx4_ASAP7_75t_L  fanout  24 bbox   47.5 um
   clock_report: added leaf soft_port_leaf_1_clk    58.85 ps BUFx4_ASAP7_75t_L    fanout 24

Every other leaf was below 50 ps at SS. The register file leaves came next,
one BUFx12f for both clock pins of a register file (25 fF each), at 49.8 ps
at SS.

Fix
---

The clock tree stage now gives every port leaf a BUFx8 and at most 16
registers, so the soft bits take three leaves and the samples four, and it
gives each register file clock pin (``rclk`` and ``wclk``) a BUFx12f of its
own. Nothing else in the tree changed.

While reading the reports, a second fault turned up in the hold ECO. An
extraction reaches timing only through a SPEF, so the ECO had timed hold
without wires. On ``final6`` it read setup +104.9 ps and hold -8.6 ps where
sign-off read +45.0 and +7.8, and it put 498 to 613 buffers before register
file inputs that the wires already delayed. The flow library's
``extract_wires`` now gives the cuts the resistance of ``rc.tcl`` (which the
technology LEF leaves out), extracts, writes the SPEF and reads it back, for
the ECO and the views. On the new layout the ECO reads setup +48.4 ps and
hold +5.4 ps, and its margin was raised from 6 to 10 ps, so it adds 12
buffers.

Results
-------

Worst clock slew over all 17,792 register and register file clock pins. The
``final6`` figures are on sign-off's parasitics, and the run ``clk9`` figures
on the flow's extraction, which read ``final6`` 3.2 ps above sign-off at TT
(62.03 against 58.85 ps). Shift mode gave the same figures as ``func`` at
every corner, since the clock network is not switched by mode.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``final6``, worst pin
     - ``clk9``, worst pin
     - ``clk9``, soft-bit leaves
     - ``clk9``, register file leaves
   * - SS
     - 84.16 ps, ``soft_data[19]``
     - 46.62 ps, ``u_rls.u_terms.terms[11]``
     - 39.68 ps
     - 27.98 ps
   * - TT
     - 58.85 ps, ``soft_data[19]``
     - 34.57 ps, ``u_rls.u_terms.terms[11]``
     - 29.12 ps
     - 20.32 ps
   * - FF
     - 46.20 ps, ``soft_data[19]``
     - 28.87 ps, ``u_correlator.history[5][9]``
     - 24.09 ps
     - 16.48 ps

The worst pins now sit on the clock tree builder's own leaves (BUFx12f,
55 registers over 19 µm), which the stage leaves as built. Sign-off's whole
run on ``clk9`` (``SIGNOFF PASS``, 29 checks passed) judged the tree in both
modes::

   slew/func/TT 33.558 ps (at most 60), u_rls.u_terms.terms[11]$_DFFE_PP_/CLK; 0 of 17766 pins over
   port_skew/func/SS/clk 0.012855 ns (at most 0.0625), u_carrier.u_fifo.count[2]$_SDFF_PP0_/CLK at 0.2994, mean 0.3123; 0 of 250 port registers over

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``final6``
     - ``clk9``
   * - Clock slew at TT
     - 58.82 ps
     - 33.56 ps
   * - Port register skew, ``clk`` (SS)
     - 14.4 ps
     - 12.9 ps
   * - Clock skew
     - 27.3 ps
     - 37.3 ps
   * - Clock latency (SS, mean at the port registers)
     - 313.3 ps
     - 312.3 ps
   * - Setup, worst (SS)
     - +45.0 ps
     - +63.8 ps
   * - Hold, worst (FF)
     - +7.8 ps
     - +10.1 ps
   * - Placed cells
     - 104,418
     - 103,909

The clock skew over all registers rose by 10 ps with the faster leaves; its
own check bar is 125 ps, and the port registers, which the modem top times
against, came closer together.

What was not checked
--------------------

``flow/clock_report.tcl`` reads the kit's clock gate with its enable arcs
unconditioned, as sign-off does (otherwise the gated registers get no clock
slew in static timing). The run pointed it at the copy that sign-off wrote
for ``final6``; the project has no generator of its own for that copy.
