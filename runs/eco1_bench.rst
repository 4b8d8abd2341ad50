ECO 1: the patched testbench
============================

Release 1.1 adds ``STATUS.RLS_LIMITED`` and raises ``ID`` to 0x4E520101. Its
RTL, model, testbench and cases are release 1.0's with the patches of
``eco/``, which ``make eco-source`` applies to a copy in the ECO's build. The
patched ``fade`` case reads the bit clear after the tenfold fall and set after
the deep part. After the return it reads it set again, clears it with a write
of 1 (a write of every other bit first leaves it set), lets the second frame's
limited updates set it again and meets the last of them with a clear in the
same cycle, which must leave it set. An APB reset then leaves it set and a
core reset clears it. Every run must end with the bit clear, and every ``ID``
read of the cases expects the model's 0x4E520101.

The bit is cleared by the core reset only. An APB reset leaves it, as it
leaves every ``STATUS`` bit, because ``STATUS`` lies in the core's domain, and
the interface specification says so. The case checks both resets.

A core reset at the end of a case would let the output checkers accept any
prefix of the segment before it, so the bench gained a ``DONE`` command, which
checks the segment as ``END`` does, and ``fade`` gives it before its reset.

Sign-off on the patched sources
-------------------------------

Sign-off ran ``--only lock,design,bench,coverage,mutants`` with ``-j 4`` on the
patched copy of commit ``e425d96``, from a clone outside the main work tree.
That commit is not in the landed history, and this record landed with commit
``73dbc9e``::

   N/A   lock         [the clone has no folder of locked limits beside it, so nothing was compared; the tool's words named that folder]
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        16 of 16 items passed, 50 s
   PASS  coverage     3 of 3 items passed, 52 s
   PASS  mutants      2 of 2 items passed, 566 s
   all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   SIGNOFF PARTIAL naiad_rx_eco1 (not signed off): 4 passed; not applicable: lock

The bench was built with ``NAIAD_CASES`` set to the copy's cases, which
``eco/source.py`` writes into the copied design description. Release 1.0's
cases would have failed on the patched RTL at their first ``ID`` read.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``deep_fade.rst``, ``mutants.rst``)
     - Patched sources
   * - Twelve runs of ``bench``, simulation time
     - not recorded
     - 3.49 s together
   * - ``fade`` run
     - 0.91 s, 176 µs simulated
     - 0.77 s, 179 µs simulated
   * - Line coverage
     - 2,524 of 2,598
     - 2,526 of 2,600 (97.2%)
   * - Branch coverage
     - 1,074 of 1,127
     - 1,074 of 1,127 (95.3%)
   * - Mutants, all logic and control logic
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - Survivors
     - 9, 17, 97, 108
     - 9, 17, 97, 108

The draw comes from the text of each expression, so it drew the same mutants
as release 1.0's run, and none of them touches the new bit or ``ID``. The
mutants that matter here were therefore built by hand into copies of the
patched RTL.

Checks on bad inputs
--------------------

Each copy below was run through all twelve runs in Verilator, as the bench's
README builds it, and every run not listed passed. Sign-off's ``bench``
(``--only design,bench``) also ran the first copy and gave ``SIGNOFF FAIL``
with the same four runs failed.

.. list-table::
   :header-rows: 1

   * - Copy
     - Runs that failed
     - First failure
   * - release 1.0's RTL (no ``eco/rtl.patch``), patched bench and cases
     - ``core_reset``, ``apb_reset``, ``register_map``, ``fade``
     - ``expected 0x4e520101 ... read 0x4e520100`` at each ``ID`` read;
       ``fade``: ``APB read of 0x00c (stimulus line 12760): expected
       0x00000010 under mask 0x00000018, read 0x00000000``
   * - ``status[4]`` stuck at 0
     - ``fade``
     - line 12760, the read after the deep part, reads 0
   * - clear dropped for bit 4
     - ``fade``
     - line 13581, the read after the write of 1, reads 0x10
   * - a clear wins over an event on bit 4 in one cycle
     - ``fade``
     - line 14874, the read after the second frame, reads 0
   * - bit 4 left out of the core reset
     - ``fade``
     - line 14881, the read after the core reset, reads 0x10
   * - the flag set by every update, limited or not
     - every run but ``register_map``
     - ``STATUS.RLS_LIMITED is set at the end of the run``; ``fade`` at line
       6913, after the tenfold fall
   * - ``fade`` stimulus with the timed clear one ``pclk`` cycle later
       (``D 8``)
     - ``fade``
     - line 14875 reads 0, so the clear leaves the cycle of the update
   * - ``fade`` stimulus with ``DONE`` before the second frame has ended
     - ``fade``
     - ``soft-bit beats missing: 19403 of 19440 arrived in segment 0``

The patched APB unit bench checks bit 4 in its sticky, clear-and-event and
reset tests. It passes 1,091 checks on the patched RTL (release 1.0's passes
1,084 on release 1.0) and fails on the copies with the bit stuck at 0, its
clear dropped, the clear winning and the reset left out. On release 1.0's RTL
it does not build, because ``naiad_apb`` has no ``event_rls_limited`` port. The model's own
tests pass on the patched model (13 with ``--slow``). On release 1.0's model,
given only the new bit's constant so that the tests load, two of them fail
(the deep-fade bit and the identifier). The ``fade`` and ``register_map`` runs
also pass in the four-state simulator, started outside the project with
``NAIAD_CASES`` set.

Open items
----------

* The clear that meets the last limited update was placed by a run of the RTL
  (a delay of six cycles and the beat 824 samples into the symbol). If the
  RTL's timing moved, a clear that came too early would pass without testing
  the rule. The APB unit bench tests the rule directly, and the generator
  refuses the case unless the last limited update is the one that the clear
  was placed for.
* The RLS unit bench leaves the new ``event_rls_limited`` output unconnected,
  so the flag is checked only at the top level, in ``fade``.
* Gate-level runs were not made. Sign-off's ``lock`` had nothing to compare
  in this clone.
* The generator's summary line prints ``w max 0`` for ``fade``, because the
  case now ends with a core reset and the figure is read from the model's
  state at the end.
