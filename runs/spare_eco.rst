Metal-only trial with the spare cells
=====================================

Run ``spare_eco1`` is ``make compact-spare-eco`` with 8 threads on release
1.4's routed database, rebuilt for it in the build ``naiad_rx_compact`` by
``make compact-layout`` from commit ``636765a``. That rebuild equalled run
``compact3`` byte for byte (``6_final.odb`` ``47a153a1…``, DEF
``f46b3fd0…``, GDS ``3be5fa99…``). The trial writes into
``naiad_rx_compact/spare_eco/`` and changes no file of the release.

What the trial does
-------------------

``flow/spare_eco.tcl`` loads ``6_final.odb`` at SS and FF, extracts its
wires, and takes the functional flip-flop data end with the least hold slack
at FF among those that keep at least 150 ps of setup at SS and lie within
the specification's reach of 16.9 µm (Manhattan) of a spare buffer. It finds
the buffers by the spare prefix and the master alone. It takes the buffer's
input off its group's tie net, joins it to the end's net, drives the end from
the buffer by a new net, destroys the wires of the two nets whose pins
changed, and routes them and the new net with the router's incremental
global and detailed route. It then compares every cell's master, place,
orientation and status with the start, writes the database, DEF and netlist,
and times the change on a new extraction. ``scripts/check_metal_only.py``
compares that DEF with the routed design's DEF as the same session wrote it
before the change, and ``make spare-eco-equivalence`` proves the trial's
routed netlist against the RTL by the project's equivalence job.

Result
------

The log's lines::

   spare-eco: before, functional setup 45.8 ps, hold 10.1 ps
   spare-eco: 60 spare buffers named spare_*
   spare-eco: end u_apb.u_slave.request_address[0]$_DFFE_PP_/D, setup 5320.2 ps at SS, hold 10.2 ps at FF; spare spare_r0c00_buf 13.6 um away
   spare-eco: spare_r0c00_buf now drives u_apb.u_slave.request_address\[0\]$_DFFE_PP_/D from u_apb.u_slave._068_, by net eco_spare_r0c00_buf_y
   spare-eco: router, 0 violations left
   spare-eco: cells 292727, added or changed 0, removed 0
   spare-eco: end u_apb.u_slave.request_address[0]$_DFFE_PP_/D, setup 5320.2 -> 5262.3 ps at SS, hold 10.2 -> 32.3 ps at FF
   spare-eco: functional setup 45.8 -> 45.8 ps, hold 10.1 -> 10.1 ps
   metal-only: BLOCKAGES equal, 10 statements
   metal-only: COMPONENTS equal, 292727 statements
   metal-only: NONDEFAULTRULES equal, 1 statements
   metal-only: PINS equal, 221 statements
   metal-only: REGIONS equal, 1 statements
   metal-only: SPECIALNETS equal, 2 statements
   metal-only: VIAS equal, 16 statements
   metal-only: nets added 1 ['eco_spare_r0c00_buf_y'], removed 0 []
   metal-only: nets with new connections 2 ['spare_r0c00_low', 'u_apb.u_slave._068_']
   metal-only: nets with new wiring alone 0 []
   metal-only: nets unchanged 108106 of 108108
   metal-only: PASS, the change lies in the signal nets alone
   equivalence: RTL against the spare cell trial's routed netlist
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ... (line shortened)

The end that the rule picked is a ``pclk`` register of the APB slave, whose
setup margin at 100 MHz is large; the spare buffer of the south-west group,
13.6 µm away, added 22.1 ps of hold at FF there and took 57.9 ps of its
setup at SS. No cell was added, removed, moved or resized, the router left no
violation, and it rewired no net besides the three of the fix, so the base
layers, the power grid and every other route stand as in release 1.4. The
block's worst functional slack, on the flow's own extraction, is unchanged
(+45.8 ps setup, +10.1 ps hold). The layout step took under a minute, the
DEF comparison 9 s and the equivalence under three minutes, beside a release
run on 8 cores.

The check fails on bad inputs
-----------------------------

Each copy below of the trial's DEF carries one planted fault and was compared
with the same base:

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Result
   * - the spare buffer moved by one site (54 nm)
     - ``FAIL, COMPONENTS: ... 1 changed ['spare_r0c00_buf']``, exit 1
   * - the spare buffer resized to BUFx4
     - ``FAIL, COMPONENTS: ... 1 changed ['spare_r0c00_buf']``, exit 1
   * - one VDD strap on M5 shortened
     - ``FAIL, SPECIALNETS: ... 1 changed ['VDD']``, exit 1
   * - the DEF cut 400 lines before its end
     - ``FAIL, cannot read the DEFs: section NETS has no end``, exit 1

The trial's own DEF passed (exit 0). For the equivalence, the trial's netlist
with the spare buffer's master changed to an inverter (``INVx2``) in a copy
of the job's folder gave ``INCONCLUSIVE (exit 2)`` with 26 differing points,
so the rule's target fails on it.

What the trial does not show
----------------------------

The trial is one buffer on one net, picked by a rule rather than by a fault
of the design: it shows that a fix finds a spare by query, that the spare's
pins take new nets, and that the router changes only the fix's nets. It does
not show a fix that uses the gates or the flop of a group, a fix in the
macro row's channels and gaps, where the reach is longer, or sign-off on the
trial's layout: no sign-off configuration reads it, and its GDS was not
written. The timing above is the flow's extraction, not sign-off's.
