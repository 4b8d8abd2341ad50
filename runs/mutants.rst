Mutants
=======

Sign-off's mutation run (``--only coverage,mutants``) on commit ``0b0b056``
drew 53 mutants: 44 caught, 2 proved to change no output, 6 survivors.
Coverage passed (90% of lines and branches). Both bars passed, but each
survivor needed a better test or a reason why none exists.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Outcome
   * - 19
     - ``reset_sync``: the reset stuck inactive in scan test mode
     - caught after the register map run gained a test-mode reset: ``CTRL``
       then read 0 instead of its reset value 2
   * - 96
     - ``rls_interval_valid`` stuck at 1
     - caught after the workload run required ``RLS_INTERVAL_MAX`` to lie
       between ``RLS_UPDATE_MAX`` and the limit (the mutant read 1023)
   * - 9
     - late flag of a weight-set slot stuck at 0
     - survives: no set is ever late, because updates of at most 140 cycles
       cannot fall behind windows at least 544 cycles apart; the Volterra unit
       bench covers the late path
   * - 17
     - ``is_pilot`` bit inverted in the APB block's bin check
     - survives: the carrier stage makes the same check, so pilot entries still
       read 0 and ignore writes; only the wait for the carrier RAM changes,
       which the interface leaves free
   * - 97
     - the copy unit's sample address steps every cycle
     - survives: the address is used only in the three read states, which
       always follow a reload, so only idle RAM address pins change
   * - 108
     - the result queue's tag loads on every push
     - survives: it matters only when a result is pushed while another waits,
       which needs a carrier pass longer than the gap between transforms (169
       cycles against at least 386); the branch is in the coverage report's
       unreached lines

After the new checks (commit ``b8e5bc6``): 46 caught, 2 proved, 4 survivors.
Each new check was also seen to fail on a copy of the RTL with one fault.

Frozen RTL
----------

On the frozen RTL (third sign-off run, commit ``595cfa3``) the draw gave two
new survivors among 30 mutants of all logic and 20 of control logic, and
``mutants`` passed at 86.7% and 90%:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Outcome
   * - 21
     - Volterra filter: the reset term of the clock gate's enable stuck at 0
     - caught after the ``core_reset`` case gained a second reset with the
       sample stream idle (commit ``06501bd``): the gate then stays shut
       during the reset, the adapted weights stay in the filter, and beat 12
       of the next frame's first symbol differs. In the mid-frame reset,
       samples in flight hold the gate open, so the weights were cleared
       anyway
   * - 24
     - core reset synchronizer: the first stage stuck released
     - survives: the synchronizer then has one stage, which only simulation of
       metastability could show, and the core leaves reset on the fourth
       ``clk`` edge instead of the fifth. The only effect at the ports is that
       a sample beat on that edge is taken. Frames are found by correlation,
       so one beat more before the stream changes no output

With that case, ``make ci`` from a clean clone of commit ``910c5fb`` caught 27
of 30 and 18 of 20 (90% and 90%), with survivors 9, 17, 24, 97 and 108. The
stuck enable was also built by hand into a copy of the RTL, which passed the
old ``core_reset`` case and failed the new one.

Release latency and unit benches
--------------------------------

Survivor 24 left the release latency of the core reset unchecked, so the
interface specification now gives the first edge that takes a transfer after
each reset, and the testbench checks it at the ports. The edges were measured
on the synchronizer outputs in Verilator runs of the ``core_reset`` and
``apb_reset`` cases:
after ``rst_n`` rises the core reset is seen high on the first four ``clk``
edges and low on the fifth, and after ``presetn`` rises the APB reset is seen
high on the first four ``pclk`` edges and low on the fifth.

Sign-off's run (``--only bench,coverage,mutants``) on these checks, before the
deep ``fade`` case was merged with them (commit ``11ac3e3`` without
``5e8995d``), drew the same mutants as the frozen RTL's run and caught 28 of 30
and 18 of 20, with one proved in each draw::

   PASS  mutants      2 of 2 items passed, 572 s
   all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

Bench and coverage passed, with 97.1% of lines and 95.1% of branches covered.
Survivors 9, 17, 97 and 108 remain in that run, because it plays only the
top-level cases. Three of them are now caught by a unit bench, each time on a
copy of the RTL with the mutant built in by hand.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Outcome
   * - 24
     - core reset synchronizer: the first stage stuck released
     - caught by the ``core_reset`` case (commit ``c731fe2``). A beat on the
       fourth ``clk`` edge after the first release must be ignored, so
       ``STATUS.SPACING_ERROR`` must read 0; the mutant takes it, drops the
       beat on the fifth edge and reads 1. After the second release a beat on
       the fifth edge and one seven cycles later must set the bit, which a
       synchronizer with one stage more fails. With the old case the mutant
       passed
   * - 9
     - late flag of a weight-set slot stuck at 0
     - survives at the top level, where no set is ever late (updates of at
       most 140 cycles against windows at least 544 cycles apart). The stream
       front unit bench, which commits one late set per run, catches it: 9
       of its 13 runs fail (``random``, ``ties`` and ``long`` at 12, 16 and
       20 kernels), because the late set lands in slot 1 and then waits for a
       window count that has already passed
   * - 17
     - ``is_pilot`` bit inverted in the APB block's bin check
     - survives at the top level, where only the wait for the carrier RAM
       changes. The APB unit bench catches it: its carrier stand-in flags the
       write and the read of each of the 13 pilot bins, which should never
       reach it, and 47 of 1,110 checks fail. That bench had not compiled
       since the synchronizer's retiming flops became active high; it builds
       again (commit ``208b876``)
   * - 97
     - the copy unit's sample address steps every cycle
     - survives, and no test can show it. The address steps on only in the
       gather, hold and idle states, while the sample buffer's read enable is
       low. The register file ignores its address then, and the flop that
       selects the bank loads only with the enable, so no register and no
       output changes. Every read state follows a reload of the address
   * - 108
     - the result queue's tag loads on every push
     - survives at the top level, where a carrier pass (169 cycles) is
       shorter than the gap between transforms (at least 386). The transform
       unit bench now holds the carrier on one symbol for 1,500 cycles so that
       the next two windows queue (commit ``27f6de3``). The queue then holds
       two datasets for 771 cycles, and the mutant gives the first of them the
       second's tag (127 errors)

The new port checks were also seen to fail on copies of the RTL with the
APB reset synchronizer's first stage stuck released (``PREADY`` high at the
fifth ``pclk`` edge) and with one stage more (no ``PREADY`` at the sixth).
The changed ``core_reset`` and ``apb_reset`` cases pass in Verilator on the
RTL and on the netlist of the ``final6`` layout, and all twelve runs pass on
the RTL. The gate-level sign-off check (``gatesim``) was not run there.

The whole sign-off of run ``clk9``, on the merged bench of commit ``24c4705``,
gave the same draw and result (28 of 30 and 18 of 20, survivors 9, 17, 97 and
108), and ``gatesim`` passed with every case.
