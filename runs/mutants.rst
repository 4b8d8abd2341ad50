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
