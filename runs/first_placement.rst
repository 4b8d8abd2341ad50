First placement
===============

``make ci`` from a clean clone of commit ``0b0b056`` took 12 minutes. The
placed design meets the trial netlist's timing aim with margin:

::

   floorplan: die 262.440 x 131.220 um is 2:1 with the long side south
   check_floorplan: pass starting utilization 49.73% (cells 14084.3 um2, macros 2621.7 um2)
   [INFO DPL-0009] Utilization: 54.8%
   worst slack max 75.88
   tns max 0.00
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed

The slack is taken with ideal clocks after legal placement, with scan flops
(17,757, in eight chains), the five clock gates of the plan and the FIFO's,
5% derates and 30 ps uncertainty. The worst paths per unit are the
transform's complex multiplier stages, the Volterra and correlator multipliers,
the RLS MAC stages (all +76 to +85 ps) and the soft-ready path into the FIFO's
index (+76 ps). SLVT cells are 1.7%.

Open after this run: the power grid. With M7 straps every 8 µm the grid gave
no global-route overflow but about 5.4% IR drop by the flow's own estimate;
with M7 every 4 µm and M6 every 4.86 µm the drop is about 3.0% (VDD) and
3.04% (VSS), but 2,956 global-route edges overflow on M3 and M5. Neither is
judged by sign-off yet; the routing stage decides it.
