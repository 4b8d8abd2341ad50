APB reset mend (runs lp3, grade4 and compact4)
==============================================

A ``presetn`` pulse between two ``pclk`` edges reached the APB slave only on
the third edge after it fell. The reset synchronizer clears its two stages
asynchronously, but the slave takes its reset from the two plain flops that
follow them, which R2-5 of the design review added so that no asynchronous
edge reaches running logic. On the first two edges the slave went on with the
cut access, and in its ``CROSS`` state it took the acknowledge of the old
request and loaded ``PREADY`` and ``PRDATA`` with the old response. After a
short pulse the next access was then in its access phase and ended with that
response. After a longer reset the same ``PREADY`` rose while ``presetn`` was
still low.

Fix
---

``lp/rtl_reset.patch`` gives the APB reset synchronizer a second chain of
four flops, which ``presetn`` sets asynchronously and which releases on the
edge on which the retimed reset releases. Its output gates the ``PREADY`` and
``PSLVERR`` ports at the top and reaches no register, so both are low from the
moment ``presetn`` falls, and the slave itself still takes only the retimed
reset. In scan test mode the chain is bypassed by the pin, as the reset is.
The four flops have an asynchronous set and no scan twin, so they stay out of
the chains with the six synchronizer flops.

Release 1.0's RTL is frozen and release 1.1 is an ECO on its routed
database, so both keep the fault. Releases 1.2.1, 1.3 and 1.4 ship release
1.2's patched RTL, so the patch comes last in ``lp/`` and all three were laid
out afresh as releases 1.2.2, 1.3.1 and 1.4.1.

Test
----

``lp/unit/apb/apb_reset_tb.sv`` runs the whole top with ``clk`` at 800 MHz
and ``pclk`` at 100 MHz. At each of the first 12 ``pclk`` cycles of a read and
of a write of ``THRESHOLD``, ``presetn`` falls 2.5 ns after an edge for 0.02,
1.0, 4.7 or 7.3 ns, or for two to five cycles, and the master leaves the bus.
The bench checks ``PREADY`` and ``PSLVERR`` at every edge in the reset, then
starts the next access on the first edge after the release: a read of
``REPORT_SYMBOLS``, a write to it that is read back, or a read of ``ID``.

::

   apb-reset: building on .../naiad_rx_low_power/source
   apb-reset: PASS: 804 checks, 0 errors, as expected on this copy
   apb-reset: building on .../naiad_rx_eco1/source
   ERROR: edge 1236:  read cut after 4 cycles by a 0.02 ns pulse, read next: next access ended on edge 3 after the release, before the fifth had taken it (data 00000000, PSLVERR 0)
   ERROR: edge 1254:  read cut after 4 cycles by a 0.02 ns pulse, write next: read of 01c gave 00000005 (PSLVERR 0), expected 00000014
   apb-reset: FAIL: 804 checks, 36 errors, as expected on this copy

Release 1.1's copy fails 36 checks: 32 after pulses in the cycle in which the
cut access's acknowledge arrives on the second edge after the pulse (8 for
each width), and 4 with ``PREADY`` high while ``presetn`` is low, after long
resets that fall one or two edges before that acknowledge. ``make lp-unit``
requires both outcomes. A first version of the bench skipped the release
check at the first edge after a short pulse and so counted edges from the
second; on release 1.2.2's copy the read of ``ID`` then seemed to end one edge
early, which the edge trace showed to be the bench's count, not the block.

The bench ran on the RTL alone. Sign-off's ``equiv`` and ``rtl`` tie each
routed netlist to it, with its registers' resets and sets, and its
``gatesim`` ran the locked bench, whose ``apb_reset`` case holds ``presetn``
low across edges, on each netlist.

Layouts and sign-off
--------------------

Each release was laid out afresh by ``make lp-layout``, ``grade-layout`` and
``compact-layout`` at 8 threads from commit ``b00ca84``, with release 1.0's
flow, and signed off with ``make signoff SIGNOFF_CONFIGS=... RECORD=1
SIGNOFF_CLEAN=0``, which wrote the records. Release 1.0 was rebuilt first on
the same commit, byte for byte as recorded (``6_final.odb`` ``7da00c76…``,
GDS ``c65e014d…``), for the ``frozen`` checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2.1 (``lp2``)
     - 1.2.2 (``lp3``)
     - 1.3 (``grade3``)
     - 1.3.1 (``grade4``)
     - 1.4 (``compact3``)
     - 1.4.1 (``compact4``)
   * - Verdict
     - PASS, 30
     - PASS, 30
     - PASS, 30
     - PASS, 30
     - PASS, 30
     - PASS, 30
   * - Setup, ``func`` SS
     - +32.3 ps
     - +48.0 ps
     - +45.2 ps
     - +6.1 ps
     - +58.5 ps
     - +36.3 ps
   * - Hold, FF
     - +10.1 ps
     - +9.6 ps
     - +10.3 ps
     - +10.3 ps
     - +9.5 ps
     - +9.8 ps
   * - Power on the workload, TT
     - 45.45 mW
     - 45.75 mW
     - 48.96 mW
     - 49.09 mW
     - 45.62 mW
     - 45.52 mW
   * - IR drop, VDD and VSS
     - 1.17%, 1.18%
     - 1.16%, 1.18%
     - 1.23%, 1.24%
     - 1.22%, 1.25%
     - 1.69%, 1.72%
     - 1.69%, 1.74%
   * - Synthesized cells
     - 91,429
     - 90,896
     - 94,338
     - 86,839
     - 91,429
     - 90,896
   * - Placed cells, SLVT share
     - 98,109, 0.24%
     - 98,479, 1.60%
     - 101,214, 2.10%
     - 96,909, 5.22%
     - 98,943, 0.90%
     - 99,274 with 480 spare cells, 2.97%
   * - Global route, gcell edges over the adjusted capacity
     - not recorded
     - 91
     - 85 (``grade1``)
     - 164
     - 10
     - 11
   * - Detailed route violations
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

The mend itself adds four flops, an AO22 and two AND gates. The other changes
come from synthesis and placement, which a changed netlist moves everywhere:
release 1.3.1's synthesis came out 7,500 cells smaller than release 1.3's, and
its worst setup path, from ``soft_ready`` into ``u_carrier.u_fifo.count[7]``,
kept +6.1 ps where release 1.3 kept +45.2 ps on the same kind of path. That is
met, with the derates and uncertainty, and it is the least setup margin of the
current releases. The global-route figures count edges over the capacity that
global route keeps for the router, and in each layout the router ended with
no violation. Recovery at the new chain from ``presetn`` has 1.20, 1.09 and
1.23 ns of slack at SS on releases 1.2.2, 1.3.1 and 1.4.1. Release 1.4.1's
synthesis is release 1.2.2's, and ``apb_reset_compare.rst`` compares the two
layouts by mode, corner, unit, Vt, power group and register file. Every own
check passed on each of the three layouts after its sign-off.

A clean clone of commit ``cd56ccd`` rebuilt the three layouts with ``make
lp-layout``, ``grade-layout`` and ``compact-layout`` at 8 threads, byte for
byte:

.. list-table::
   :header-rows: 1

   * - Release
     - ``6_final.odb``, DEF and GDS, sha256
   * - 1.2.2 (``lp3``)
     - ``7cba1e25…``, ``1232fc49…``, ``9691cadf…``
   * - 1.3.1 (``grade4``)
     - ``cf9538a7…``, ``01872d4e…``, ``be35eee1…``
   * - 1.4.1 (``compact4``)
     - ``308f2718…``, ``355df892…``, ``14447230…``

The release bars then ran on the same builds: ``make release
SIGNOFF_CONFIGS="low_power 900 compact" SIGNOFF_CLEAN=0`` at commit
``0cf29f5`` (run ``release1_4_1``, 92 minutes) gave SIGNOFF PASS with 31
checks for each configuration, ``record`` 19 of 19 against the three runs'
records, and every own check passed (``signoff_release1_4_1.txt``)::

   SIGNOFF PASS naiad_rx_low_power: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS naiad_rx_900: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS naiad_rx_compact: 31 passed; not applicable: antenna, levels, faults
   release: low_power 900 compact: sign-off and own checks passed

Mutants
-------

Sign-off's mutants drew one mutant in the new logic, survivor 24:
``test_mode`` stuck at 1 at input A1 of the chain's bypass cell. The bypass
gives ``test_mode & !presetn | !test_mode & stage4``, and the mutant
``!presetn | !test_mode & stage4``. They differ only while ``presetn`` is low
and ``stage4`` is low with ``test_mode`` low, and ``presetn`` low sets
``stage4`` asynchronously, so no test can tell them apart. The three other
survivors (18, 97 and 101) are release 1.2's. Both mutant figures still pass
(93.3% of all, 90% of control).

Not checked
-----------

* A runt ``presetn`` pulse, too short to set every flop, was not modelled;
  the simulations treat every pulse as a full set and clear.
* A master that is not reset with ``presetn`` sees ``PREADY`` fall as soon as
  ``presetn`` falls, at any phase of its clock. A fall close to its edge can
  be sampled either way.
* The bench ran on the RTL only, not on a netlist with delays.
* No further DRC draws ran on the three new GDS files beyond sign-off's own.
