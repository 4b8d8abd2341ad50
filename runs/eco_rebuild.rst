Rebuild of release 1.1 with the current equivalence checker
===========================================================

Release 1.1 stopped rebuilding from a clean checkout at the ECO stage's first
step, the list of points whose next state the patch changes. Release 1.0 was
built to GDS with its views, both syntheses matched ``eco1.rst`` (97,346 and
96,215 cells), and then the list was refused::

   equivalence: release 1.0's synthesis against the patched one, for the points that differ
   eco-points: the sweep left points open or undecided: registers do not pair one to one: ...
   make[1]: *** [tools/tools.mk:77: .../naiad_rx_eco1/eco_points.txt] Error 1

The checker's report read ``checked: false``, ``undecided: 37121``,
``failing: 0`` and two registers without a partner (``status[4]`` and
``event_rls_limited``). The refusal itself was right, since an undecided
sweep is no list.

Cause
-----

The equivalence checker that is installed now (its whole version line is in
``tools/README.rst``) ends its sweep of points after a few seconds of wall
time and leaves the rest undecided. How many it decides depends on the load of
the machine, and in a whole ``make signoff`` other jobs run beside it. The
same job on release 1.1's two syntheses, run here:

.. list-table::
   :header-rows: 1

   * - Sweep (search: points)
     - Undecided points
     - Wall time
   * - alone, 8 threads
     - 0
     - 2.6 s
   * - beside 20 busy processes, 8 threads, three runs
     - 0, 1,573 and 1,381
     - 3.7 to 4.9 s
   * - beside 14 busy processes, 1 thread
     - 37,120
     - 4.9 s
   * - with partners for the new registers, alone, three runs
     - 2, 9,434 and 37,122
     - 5.0 to 7.9 s

Neither a larger ``budget_wall_s`` nor a step budget (``budget_steps``)
changed the cut-off. The checker also decides nothing that rests on a
register without a partner, so even a complete sweep leaves the points behind
the two new registers to the random words of ``flow/eco_cones.py``.

Fix
---

The sweep now only starts the list. ``tools/eco_points.py`` takes its
unpaired registers and differing points, and then runs rounds of a whole proof
(``search: all``) on copies of both netlists in which:

* the data pin of every listed register is driven by a new input of the same
  name in both netlists, so that the listed points are cut, and
* every register of the patched synthesis without a partner gets one in
  release 1.0's copy, a flop of the same name and cell on the same clock.

A difference found by a round joins the list and the next round runs. The
list is complete when a round ends EQUIVALENT with every compare point
compared. A round that ends without an answer, adds no point, or an eighth
round fails the stage. ``flow/eco_cones.py`` now requires every point that
differs on random words to be in the proved list, since none is left
undecided.

Result
------

On release 1.1's syntheses the sweep named the two new registers and
``apb_prdata[0]``. The first round found three more differing points
(``response_data[4]`` and the two new registers' data), and the second ended
EQUIVALENT with all 37,125 compare points compared and four cut. The list is
``response_data[4]`` and ``apb_prdata[0]`` data and the two new registers,
the same points that ``eco1.rst`` gives, so the cones are unchanged
(107 cells, 61 leaves). The second round's job, run three times beside 20 busy
processes (two at 8 threads, one at 1), ended EQUIVALENT each time in 6.7 to
15.5 s.

``make eco-layout eco-views`` in a clean clone of ``2181e0f`` with this fix
and an empty build folder rebuilt release 1.1 equal to run ``release1_1``:

.. list-table::
   :header-rows: 1

   * - File
     - sha256, rebuilt and run ``release1_1``
   * - ``6_final.def``
     - ``e2e22a06fdda4d6b944e2bfada4932b602fe588e60ed88944023ba56cfa62a3f``
   * - ``6_final.gds``
     - ``abfd9979e75e390cea85386efcb0e3f59da36982df19512883ddd53d58f59683``
   * - ``6_final.odb``
     - ``985573bbbd1b8df751eff2ab6b4b5a9a7a6c50dab9e3e1e15655b41c48a61aa6``
   * - ``views/eco1/MANIFEST.txt``
     - every one of the 17 view checksums equal (the lines naming the
       commit and the run differ)

The list's script was seen to fail on bad input: a round report with exit 2
(``the round ended without an answer``), an exit 0 without a whole proof, and
a list that no round had proved complete.

On a new machine with an empty build folder, ``make finish views`` and then
``make eco-layout eco-views`` at 8 threads in the main work tree of commit
``c0b41fe`` rebuilt release 1.1 equal again, with the same DEF, GDS and
database checksums as above. The work tree held release 1.2's change to the
clock tree stage while it ran, so release 1.0's tree was built again under it
and came out with the same database (``7da00c76…``) and GDS (``c65e014d…``)
as before. The stage's rounds named the same four points::

   eco-points: EQUIVALENT with 4 points cut: every other of 37125 points is equal
   eco-points: 2 points differ, 2 registers unpaired, every other point equal
