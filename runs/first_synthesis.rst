First synthesis and the choice of KERNELS
=========================================

The first synthesis of the complete RTL, at KERNELS = 16 (commit
``c0fa2b2``), gave 106,719 cells and 17,511 µm² of standard cells at the slow
corner, with the clock met by 11 ps on synthesis's own layout estimate. The
requirement estimates about 50,000 placed cells and the plan about 64,000
synthesized.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - Synthesized at 16 kernels
   * - carrier stage and FIFO
     - 13,500
     - 46,700 (equalizer 19,600, FIFO 14,100, estimate 9,000)
   * - RLS engine
     - 15,000
     - 27,400 (four MAC units 16,200)
   * - transform engine
     - 12,000
     - 12,900
   * - Volterra filter
     - 14,000
     - 10,500
   * - correlator
     - 6,000
     - 5,700
   * - APB block, ingress, top
     - 3,500
     - 2,000

The carrier stage is the outlier. To handle one bin per cycle bit-exactly it
needs about 25 multipliers against the plan's ten, and the 128-beat soft-bit
FIFO (the fix of the second review's case R2-2) costs 14,100 cells in flops.

Decision: KERNELS took the lowest accepted count, 12, which comes nearest to the
requirement's estimate; the Volterra filter costs about 380 cells per kernel
between 12 and 16, and the RLS engine's four MAC units do not depend on it. At
12 kernels the RLS update takes 140 cycles, 249 scaled to 16 kernels, against
the limit of 320. The FIFO was rebuilt as a gated shift line (6,900 cells).
Nothing was cut from the function. The next synthesis (commit ``0b0b056``) gave
97,211 cells: carrier 38,978, RLS 27,273, transform 13,196, Volterra 9,692,
correlator 5,684, APB 1,573, ingress 253 and top 524.
