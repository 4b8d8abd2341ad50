Deep fade and the diagonal limit of P
=====================================

The ``fade`` case used to end after the amplitude had fallen tenfold, with
the largest diagonal entry of P at 18.5, so only the RLS unit bench drove an
entry to the limit of 64.0. Model runs of the generator's link and receiver
(from a scratch script, not kept) showed why a deeper fade alone does not
help. Once the signal is weak enough that a term carries almost nothing, its
diagonal entry grows by exactly Λ per update, whatever the depth, so the
length of the fade decides. Held at gain 0.01 after the tenfold fall, the
first update at the limit came 1,235 updates into the hold at the reset λ,
and 124 updates in at λ = 0.99, as ``ln(64 / 18.46) / ln(Λ)`` predicts.

The same runs gave the correlator's reach at the reset ``THRESHOLD``, 20
frames of two data symbols at each gain:

.. list-table::
   :header-rows: 1

   * - Gain
     - 1.0
     - 0.01
     - 0.007
     - 0.005
     - 0.004
     - 0.003
   * - Frames found
     - 20
     - 20
     - 19
     - 18
     - 10
     - 0

At the reset λ the case would have needed about 52 more frames of 12 data
symbols, close to 400,000 cycles, so the case writes λ = 0.99 before its deep
part. That value still leaves the limit to the fade. With the deep frames at
full amplitude instead, the largest diagonal entry reached only 35.2, while
λ = 0.98 reached the limit at full amplitude. The case now holds gain 0.01
for six frames and returns to full amplitude for two (commit "Carry the fade
case on to the diagonal limit of P and back"). The generator prints::

   fade           P max 18.46 before the deep fade; 37 updates at the diagonal limit, the first in frame 12; 0 bit errors in 14424 after the return
   fade           cycles  155544  frames 15  symbols  180  bits  108180  errors 16970  E  -16.2 dB  P max 64.59  limited  37  w max 0.0519  (2.7 s)

Checks on bad inputs
--------------------

Each check was run once on a copy with a fault. Every run failed as it
should, except the previous case on the faulty RTL, which shows what that
case missed:

.. list-table::
   :header-rows: 1

   * - Copy
     - Check
     - Result
   * - RTL with ``lambda_factor`` always ``65536 + LAMBDA_INV``
     - bench ``+case=fade``
     - ``BENCH FAIL soft beat mismatch at segment 0 symbol 161 beat 17``,
       the first frame after the return
   * - the same RTL
     - bench on the previous ``fade`` case
     - ``BENCH PASS``
   * - model with the limit at 2^40
     - generator
     - ``fade: no update reached the diagonal limit of P``
   * - the same model
     - ``test_diagonal_limit_bounds_p_in_a_fade``
     - fails, no update at the limit
   * - model that flags the limit but still scales by Λ
     - ``test_diagonal_limit_bounds_p_in_a_fade``
     - fails, a diagonal entry saturated at 2^31 - 1
   * - the same model's case on the true RTL
     - bench ``+case=fade``
     - ``BENCH FAIL`` at symbol 161 beat 17
   * - generator with the last two frames left at gain 0.01
     - generator
     - ``fade: 5700 bit errors in 14424 after the amplitude returned``
   * - generator with the deep gain at 0.003
     - generator
     - ``fade: the model found 9 of 15 frames``
   * - generator writing λ = 0.98 before the first frame
     - generator
     - ``fade: the diagonal limit was reached before the deep fade``
   * - stimulus whose last ``STATUS`` read expects ``RLS_REINIT``
     - bench ``+case=fade``
     - ``BENCH FAIL APB read of 0x00c``

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - final6 sign-off
     - After the change
   * - ``fade`` run in sign-off's ``bench``
     - 0.37 s, 89 µs simulated
     - 0.91 s, 176 µs simulated
   * - Line coverage
     - 2,522 of 2,598
     - 2,524 of 2,598
   * - Branch coverage
     - 1,072 of 1,127
     - 1,074 of 1,127

The two points gained are the diagonal limit's branch and its use in the
factor of the P update, in the RLS engine. The reinitialization branch is
still covered by the unit bench alone, because no update of ``fade`` loses
definiteness. The gate-level and mutant runs were not repeated. At final6's
gate-level speed the ``fade`` run would take about 48 s from each start
instead of 24 s. The tenfold part is no longer sample for sample the old case,
because the channel takes the mean of every active sample, and the samples
differ by one LSB in places.
