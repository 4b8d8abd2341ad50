Register file clocks of release 1.2
===================================

Release 1.2 put a clock gate (ICGx1) between each register file clock pin's
BUFx12f leaf and the parent of the nearest flip-flop leaf. The gate's 36 to
43 ps clocked nine of the ten register files late, and the own check's
``clk`` skew rose from 56.5 ps (release 1.1) to 87.8 ps, with a register file
write clock as its latest sink (``release.rst``, section Clock skew of
release 1.2). The tree was wrong, not the measure, so the tree was corrected
and a report now measures what the specification (section Clock tree) asks.

Measure
-------

``make macro-clock-report`` times a stage's database at SS in ``func``
without derates, on extracted wires once routed. For each register file
clock pin it finds the flip-flops that exchange data with it: those that
launch into ``ren_in`` and ``raddr_in`` or capture from ``rdata_out`` for
``rclk``, and those that launch into ``wen_in``, ``waddr_in``, ``wdata_in``
and ``wmask_in`` for ``wclk``. Clock gates and other register files are left
out. The pin passes when its clock arrival lies within 25 ps, the tree's skew
bound, of those flip-flops' mean arrival. The report fails on a pin that has
no such flip-flop and on an arrival that it cannot read.

Cause and fix
-------------

Read on release 1.2 as built before (its database equal to the one in the
committed manifest of commit ``c02f492``), 18 of the 20 pins were 35.8 to
71.8 ps late. Only ``u_rls.u_ram0``, whose leaf hangs from a short branch,
passed.

A first change moved each gate itself up the tree, a level at a time, while
that brought its pin nearer the mean. At placement every pin came within
14 ps, but eight gates ended on one net (``clknet_5_14_0_clk``, a BUFx6f)
with up to 50 µm of wire each. That load delayed every flip-flop below the
net, and on the routed block the flip-flops alone spanned 64.0 ps (43.4 ps
before). Done a pin at a time, the early moves also left
``u_carrier.u_ram0`` 38.1 ps late once later gates had loaded the net above
it. It was not kept.

The clock tree stage now feeds each register file's two gates from a tap: a
copy of the tree buffer some levels up, placed beside that buffer, so that
the tree's nets gain one buffer input and no long wire. The stage sets each
tap's level on the timer, a level up or back down at a time, keeping a move
only when it brings the register file's worse pin nearer its mean, and
repeats the moves over all ten register files until a pass moves none. Passes
of 9, 9, 4 and 0 moves left ``u_rls.u_ram0`` on its leaf's parent, five
register files on taps two levels up and four on taps three levels up::

   cts: pass 1 of the register file taps, 9 moves
   cts: pass 2 of the register file taps, 9 moves
   cts: pass 3 of the register file taps, 4 moves
   cts: pass 4 of the register file taps, 0 moves
   cts: u_carrier.u_ram0.g_128x64.u_macro gates fed by u_carrier_u_ram0_g_128x64_u_macro_gate_tap, a BUFx6f_ASAP7_75t_L on clknet_leaf_3_clk

Ungated register files (releases 1.0 and 1.1) take no tap, and releases 1.0
and 1.1 rebuild byte for byte (release 1.0's database
``7da00c76…``, GDS ``c65e014d…``; release 1.1's DEF ``e2e22a06…`` and GDS
``abfd9979…``, as in run ``release1_1``).

Result
------

Each figure was read on the routed database of the build named, with
``make macro-clock-report`` and ``make own-checks`` (routed, 4 threads).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2, before
     - Release 1.2, gates moved
     - Release 1.2, taps
   * - Register file pins within 25 ps of their flip-flops
     - 19 of 20
     - 2 of 20
     - 20 of 20
     - 20 of 20
   * - Register file offsets
     - -5.4 to +25.7 ps
     - -0.4 to +71.8 ps
     - -5.8 to +23.1 ps
     - -9.9 to +14.9 ps
   * - Own ``clk`` skew
     - 56.5 ps
     - 87.8 ps
     - 64.0 ps
     - 44.1 ps
   * - Flip-flops alone
     - 51.0 ps
     - 43.4 ps
     - 64.0 ps
     - 42.7 ps
   * - ``clk`` insertion, latest sink
     - 373.5 ps
     - 390.7 ps
     - 366.7 ps
     - 346.3 ps

With the taps, the own check's earliest sink is ``u_transform.u_bank2``'s
read clock (302.2 ps) and its latest a flip-flop
(``u_carrier.u_fifo.soft_data[19]``, 346.3 ps). ``macro-gate-check`` passed
on the new layout, since each pin keeps its own leaf below its own gate, and
the gate is still fed by a buffer of the tree. The gates moved earlier by two
or three levels, so their enables are checked against an earlier clock.

Releases 1.0 and 1.1 keep ``u_carrier.u_ram1``'s read clock 25.7 ps after
its flip-flops' mean, 0.7 ps over the report's bound. They are released
layouts and were not laid out again for this, so the release target runs the
report on release 1.2 alone.

Sign-off
--------

Run ``lp2`` is ``signoff run --record`` at ``-j 6`` on release 1.2's build
of the new layout, made at 8 threads from a work tree whose flow equals
commit ``782b821``, with its views copied into ``views/low_power/`` first::

   SIGNOFF PASS naiad_rx_low_power: 30 passed; not applicable: antenna, levels, faults, record

``signoff_lp2.txt`` holds the lines of its log and report, and
``runs/signoff.csv`` its record. Against run ``lp1``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lp1``
     - ``lp2``
   * - Setup slack, ``func`` at SS
     - +67.9 ps
     - +32.3 ps
   * - Hold slack, FF
     - +9.7 ps
     - +10.1 ps
   * - Clock skew, latency (sign-off, SS)
     - 36.4 ps, 311 ps
     - 26.4 ps, 311 ps
   * - Port register skew (SS)
     - 14.5 ps
     - 15.6 ps
   * - Clock slew (TT)
     - 32.5 ps
     - 32.5 ps
   * - Power on the workload (TT)
     - 45.62 mW
     - 45.45 mW
   * - Cell area, wire
     - 15,694.1 µm², 552,843 µm
     - 15,540.4 µm², 547,977 µm
   * - IR drop, VDD and VSS
     - 1.17% and 1.19%
     - 1.17% and 1.18%

The setup margin fell by 35.6 ps. The worst path no longer runs through the
RLS engine's MAC but within the carrier stage's equalizer
(``i_inverse_imag[1]`` to ``t_inverse_ii[22]``), where both registers hang
below the carrier's unit gate on different leaves. The launch clock arrives at
335.8 ps (late) and the capture clock at 284.9 ps (early), with 32.1 ps of
that given back as reconvergence pessimism. That subtree is built by the tree stage itself and takes no tap,
so the change moved this path only through the repair and routing that
followed. The path was not worked on, since ``func`` passes at every corner.

Sign-off's DRC draw passed on the new GDS with 171,758 stock markers in 14
rules and none judged. The further seeds on it are in ``drc_seeds.rst``.

What was not checked
--------------------

The offsets come from one corner (SS) without derates. The report reads the
mean of each pin's flip-flops, not each path, and a register file that
exchanges data with flip-flops on both sides of the die can pass with a pin
far from some of them (``u_transform``'s banks see flip-flops from 311.8 to
333.4 ps).
