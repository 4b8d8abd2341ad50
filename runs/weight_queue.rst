Weight sets lost at frame starts
================================

The first run of the top-level testbench on the complete RTL passed 3 of 12
runs. Nine failed on soft bits a few LSBs off, each at the first data symbol of
a frame after the first (or after an RLS restart), for example::

   BENCH FAIL soft beat mismatch at segment 0 symbol 32 beat 5 (beat 3461 of the case):
     expected 0x0847f94f, got 0x0847f56f

A trace of the weight commits and window starts showed the cause:

::

   31452.0 ns commit apply=32
   32812.0 ns commit apply=34
   33661.0 ns window count=33 data=0 index=0     (second preamble)
   34172.0 ns commit apply=36
   34341.0 ns window count=34 data=1 index=0

The set for window 34 was still waiting when the set for window 36 arrived,
and the filter held one pending set, so the older one was lost. Within a frame
the next set arrives after the pending one is applied, but the first preamble
symbol has no window, so at a frame boundary window ``g + 5`` comes one symbol
later while the updates do not slow down. Idle time between frames delays it
further. The sets that can wait at once are those of the even data symbols
among the last five windows, at most three.

Fix: the Volterra filter queues three sets in order (commit ``c0fa2b2``), as
the specification now states. After it all twelve runs pass.
