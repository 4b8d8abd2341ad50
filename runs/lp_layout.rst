Release 1.2: first layouts of the gated design
==============================================

Release 1.2 is laid out afresh by release 1.0's stages on the patched copy of
the sources (``make lp-layout``, build ``build/naiad_rx_low_power``). Two
things differ from release 1.1's flow. The register file wrapper now holds a
gate on each port, and the tree stage (``flow/cts.tcl``) takes each of those
gates off the tree with its pin, builds the tree, and then puts the gate
between the pin's new BUFx12f leaf and that leaf's parent, so the buffer still
drives the 25 fF pin. The bank gates are placed by the placer beside the
registers that they drive, and the tree builder balances the branches below
them against the rest of the tree. Two runs decided the layout.

Register file gates alone (run ``lp_try1``)
-------------------------------------------

The first layout carried only ``lp/rtl_lib.patch``. Sign-off's ``power``,
``clocks`` and ``slack`` passed on it, and the instance power added up to 50.1
mW with the locked per-macro figures. That is 0.9 mW above what the power plan
gives for the register file gates alone (49.2 mW), and it showed that the
gated leaves reach the pins with the slew of release 1.1.

All patches (run ``lp_try2``)
-----------------------------

Synthesis of the whole patch gave 91,439 cells, 5,907 fewer than release 1.1,
since the gated banks lose their hold multiplexers. Its estimate missed the
clock by 9 ps on the SNR output path, which the placed design met.

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.1 cells
     - Release 1.2 cells
     - Change
     - Gates
   * - Carrier stage
     - 38,777
     - 37,209
     - -1,568
     - 2 to 34
   * - RLS engine
     - 27,642
     - 25,765
     - -1,877
     - 1 to 37
   * - Transform engine
     - 13,170
     - 13,192
     - +22
     - 1 to 16
   * - Volterra filter
     - 9,772
     - 8,320
     - -1,452
     - 1 to 44
   * - Correlator
     - 5,636
     - 5,016
     - -620
     - 1 to 8
   * - APB block
     - 1,603
     - 1,394
     - -209
     - 0 to 7
   * - Ingress, sample buffer, top
     - 736
     - 543
     - -193
     - 0 to 5
   * - Total
     - 97,346
     - 91,439
     - -5,907
     - 6 to 151

The transform engine grows by 22 cells, because its banks already loaded
without a hold multiplexer behind the unit gate, and the new gates add enable
logic. After placement the worst setup slack was +68.0 ps. After the tree the
gate report (``make gate-report``) read:

::

   gate-report: u_transform.u_bank1.u_read_gate.u_icg  ICGx1_ASAP7_75t_R  arrival  326.9 ps  enable slack  59.5 ps  1 sinks  1 cells deep
   gate-report: 151 gates on 4_1_cts, worst enable slack 59.5 ps, at most 6 cells below a gate, farthest register 138.2 um

Every bank gate has at most two cells between it and its registers. The six
cells below a gate are in the RLS engine's unit gate, as in release 1.1. The
tree builder reported a skew of 17.6 ps and put the registers of ``clk``
within 66.8 ps of each other by the timer. The port registers went to their
own leaves as before (sample 49 on 4 leaves, soft 47 on 3, SNR 140 on 9).
After routing (0 violations) and the hold stage, the flow read setup +37.8 ps
and hold +8.9 ps. Seven hold buffers went in. Own checks on the routed
database:

::

   own-check: slvt_share 0.73%(734/100882) <=28% PASS
   own-check: starting_utilization 48.68% 49-50% FAIL
   own-check: clk_skew 99.1ps <=125ps PASS
   own-check: clk_insertion 401.3ps(earliest_302.1ps) <=500ps PASS
   macro-gate-check: PASS, 20 register file clock pins, each driven by its buffer below its own gate

The starting utilization fails on release 1.2's own synthesis, which is
smaller than release 1.0's. Release 1.2 keeps release 1.0's outline, which
release 1.0's synthesis froze, so the check now reads that synthesis, as it
does for ECO 1. The gate check fails on release 1.1's routed layout, with 20
of 20 pins not below a gate.

Sign-off's ``slack``, ``clocks``, ``power``, ``ir`` and ``electrical`` passed
on this layout (run ``lp_try2``): setup +49.2 ps (SS), hold +10.2 ps (FF),
port register skew 22.9 ps, clock slew 31.7 ps, IR drop 1.18%, power 45.67 mW
against 45.71 mW expected. A second run of the flow from a fresh synthesis
gave the same DEF, which the record run then signed off.

What failed on the way
----------------------

* The first record run of this layout stopped in sign-off's ``rtl`` check,
  whose RTL reader left the RLS copy unit's FIFO fields, the carrier stage's
  pilot table and the Volterra filter's pending weight sets as memory cells
  (``$mem_v2``). Each of these arrays had a gate for every entry, so it was
  written on several clocks, which its memory mapping does not take. The same
  arrays kept sign-off's mutant prover from modelling the design. Each entry
  now keeps its registers inside its own generate block, and the array is a
  continuous copy of them (commit ``0e4da75``); the record run was made on
  the layout of that commit.

* The first check of release 1.2's RTL against release 1.1's took a word-level
  reference on both sides, which the checker refuses as candidate. The check
  now takes release 1.2's synthesized netlist, and its reference carries the
  register file gates too, since the checker compares the register files at
  their pins and cannot read a gate on a clock pin as an enable. That
  reference leaves ``scan_en`` of the register file wrappers undriven, so the
  job takes ``golden_x: dont_care``.
* The locked RLS and stream unit benches fail under Verilator on release
  1.2's RTL and pass in the four-state simulator. They drive inputs at the
  rising edge, and Verilator lets the flops on ``clk`` take those values at
  that edge while a gate's latch takes its enable before it. Copies that drive
  on the falling edge pass. Release 1.2's own unit benches drive on the
  falling edge.
* ``make lp-source`` is not remade when only ``LP_PATCHES`` changes on the
  command line; remove the copy first.
* After the per-entry registers, the check of release 1.2's synthesis against
  release 1.1's RTL found no partner for 4,702 registers and stopped
  undecided when its search budget ran out (1,680 s). ``lp/pair_names.py``
  now gives the 1,504 registers of the three arrays release 1.1's array names
  in the candidate's copy, and the check then passed in about two minutes.

Release 1.2's RTL against release 1.1's
---------------------------------------

``make lp-rtl-equivalence`` proves release 1.2's synthesized netlist equal to
release 1.1's RTL with ``lp/rtl_lib.patch``, from reset, with ``scan_en`` held
at 0 and every library clock gate read as the enable of its registers::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with
   registers free (not paired one to one), assuming inputs held at constants: scan_en=0; the run starts
   from a reset ... clock_gates: as_enables ...; boxes, compared at their pins alone: 10

Sign-off's ``rtl`` and ``equiv`` tie that netlist to release 1.2's RTL. The
first job, without the register file gates in its reference, failed on the 20
register file clock pins, which shows that the check can fail.
