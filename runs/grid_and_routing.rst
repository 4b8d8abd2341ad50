Power grid and routing
======================

The first global route of the placed design overflowed on 2,956 edges on M3
and M5 (run place-k12). The congestion map put the overflow under every M6
strap, not in the register files' pin channels. Each M2 rail joined the M6
strap above it by one via array along the whole 260 µm row, which walled off
M3 and M5 there (``VIA23_1_7230`` in the DEF).

.. list-table::
   :header-rows: 1

   * - Grid
     - Overflow
     - IR drop, VDD / VSS (flow's estimate)
   * - M6 straps every ninth rail pair, via arrays to the rails
     - 2,956 edges
     - 3.00% / 3.04%
   * - the same with single-cut stacks every 0.576 µm
     - 0
     - 3.51% / 3.55%
   * - M6 straps every third rail pair, single-cut stacks
     - 0
     - 2.59% / 2.58%

The last grid was kept. Detailed routing then left 742 and, with fewer wires
near the macros, 72 violations, all at the RLS and carrier register files' pin
edges, where extraction also found shorts (``RCX-0577``). Letting the router
leave the tracks there, and keeping M5 off the register files' pin columns,
gave a route with no violation.
