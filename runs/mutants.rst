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
