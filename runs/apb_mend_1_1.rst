Release 1.1.1: both APB reset mends on release 1.1 (run eco2)
=============================================================

Release 1.1 (functional ECO 1 on release 1.0's routed database) was still
built, signed off and handed off by ``make signoff`` and ``make release``
(configuration ``eco1``, views in ``views/eco1/``), and its RTL had neither
APB reset mend. The APB reset synchronizer hands the reset to the slave only
through two retiming flops, so the slave sees it from the third ``pclk`` edge
after ``presetn`` falls. On the two edges before it, state ``CROSS`` could
take a cut access's acknowledge and raise ``PREADY`` (the response then ended
the next access, or showed while ``presetn`` was low), and state ``WAIT``
loaded ``request_write``, ``request_address`` and ``request_data`` from the
bus without checking ``PSEL`` and ``PENABLE`` and launched a write that no
transfer carried. The APB reset bench fails 81 of its 3,504 checks on that
RTL.

Mend
----

Release 1.1.1's copy of the sources is release 1.0's with ECO 1's patches
(``eco/*.patch``) and then the two mends of release 1.2.3:

* ``eco/mend/rtl_reset.patch``: the hold chain of the APB reset synchronizer
  (four flops that ``presetn`` sets asynchronously, released on the edge on
  which the retimed reset releases) and the gating of the ``PREADY`` and
  ``PSLVERR`` ports by it. It is ``lp/rtl_reset.patch`` with the context of
  its last hunk, the APB block's ``PREADY`` and ``PSLVERR`` connections in
  ``naiad_rx.sv``, taken from release 1.1's top, which has no ``scan_en`` on
  the APB block; the added lines are the same.
* ``lp/rtl_apb_cut.patch`` as it is: ``WAIT`` returns to ``IDLE`` without a
  response once ``PSEL`` or ``PENABLE`` is low, and the crossing registers
  load only while both are high.

Design review R2-5's protection stands: the hold signal reaches only the two
port gates and no register, and the slave's check is synchronous. ``make
eco-source`` writes the copy to ``build/naiad_rx_eco1/source/``; release
1.1's copy without the mend is kept in ``source_1_1/``.

Release 1.2.3's, 1.3.2's and 1.4.2's copies did not change: their patches
and inputs are the same. The copies that the Makefile at ``18ef32f`` and at
``7ac1563`` made (``naiad_rx_low_power/source``, ``naiad_rx_900/source`` and
release 1.2.2's ``source_1_2_2``) are equal under ``diff -r`` but for the
absolute path of the specification in ``design.json``, which names the
checkout. Release 1.4.2 builds from release 1.2.3's copy.

Why a new layout
----------------

ECO 1's stage on the routed database (``flow/eco_status.tcl``) adds only
plain flip-flops that have a scan twin as new registers and stops on any
other. The hold chain's four flops are set asynchronously by ``presetn`` and
have no scan twin, so the mend could not go through that stage as it stands.
Release 1.1.1 is laid out afresh instead, by release 1.0's stages on its
copy, on release 1.0's outline, pins, grid and feed points (``make
eco-views``), as releases 1.2 to 1.2.3 were. The ECO stage's scripts stay in
the tree, outside the build and CI, and run at commit ``18ef32f``.

Tests on the RTL
----------------

``make eco-unit``, which ``make ci`` runs::

   apb-reset: building on .../naiad_rx_eco1/source, cases all
   apb-reset: PASS: 3504 checks, 0 errors, as expected on this copy
   apb-reset: building on .../naiad_rx_eco1/source_1_1, cases all
   ERROR: edge 1254:  read cut after 4 cycles by a 0.02 ns pulse, write next: read of 01c gave 00000005 (PSLVERR 0), expected 00000014
   apb-reset: FAIL: 3504 checks, 81 errors, as expected on this copy

The bench's groups cover the three cases of the fault as they show on
release 1.1's RTL: a short pulse that lets the cut read's response end the
next access on the third edge after the release, ``PREADY`` high while a
longer reset holds ``presetn`` low, and a write of the idle bus's
``PWDATA`` (and to the idle bus's ``PADDR``) after a cut write.

``make eco-ci``: the patched model's 13 tests pass, and sign-off's design and
bench checks pass on release 1.1.1's sources (bench 16 of 16). The locked APB
unit bench (``tb/unit/apb``, built as ``lp/unit/apb/run.sh`` builds it, on
release 1.1.1's copy with Verilator) passed 1,091 of 1,091 checks with each of
seeds 1, 2 and 3; that run was made by hand and is not part of CI.

Layout
------

From an empty build folder at commit ``7ac1563``: ``make finish views`` for
release 1.0 gave its recorded database and GDS byte for byte
(``6_final.odb`` ``7da00c76…``, GDS ``c65e014d…``), then ``make eco-views``
laid out release 1.1.1 at 8 threads, synthesis to GDS and views in about 8
minutes.

* Synthesis: 91,361 cells by sign-off's count (97,336 for release 1.1),
  17,772 registers. The synthesis estimated the clock missed by 381 ps on
  the carrier's reciprocal (``g_stage[2]`` to ``g_stage[3]``) and then aimed
  at what it judged in reach, which gave fewer cells than release 1.1's
  synthesis; the layout's repair closed the paths (below).
* Global route left 180 gcell edges over the capacity that it keeps for the
  router (release 1.0's layout: 132), all with free tracks; detailed routing
  ended with 0 violations.
* The layout's ECO stage reported functional setup +23.0 ps and hold +7.0 ps
  on its own extraction, and put 37 hold buffers on shift paths into the
  Volterra filter's scan inputs (shift hold +7.0 ps before, +10.0 ps after).
* 99,859 placed cells, 6,301 SLVT (6.31%) and 14,904 LVT (14.9%).

Build checksums (sha256): ``6_final.odb`` ``29e422b7…``, ``6_final.gds``
``4c511f47…``, ``6_final.def`` ``b09c5039…``.

The routed layout is in ``doc/images/naiad_rx_1_1_1.png`` (``make
eco-picture``).

Sign-off
--------

``make signoff SIGNOFF_CONFIGS=eco1 RECORD=1 SIGNOFF_CLEAN=0 THREADS=8`` at
commit ``7ac1563``, with release 1.1.1's views copied into ``views/eco1/``
first: **SIGNOFF PASS naiad_rx_eco1** with 30 checks, in 29 minutes, record
written to ``runs/signoff.csv`` (excerpt ``runs/signoff_eco2.txt``).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1 (``eco1``)
     - Release 1.1.1 (``eco2``)
   * - Setup, ``func`` at SS
     - +63.8 ps
     - +35.0 ps, ``u_volterra.operand_weight[0][1]`` to
       ``u_volterra.product[0][30]``
   * - Setup, ``shift`` at SS
     - +946.0 ps
     - +989.1 ps
   * - Hold, FF (both modes)
     - +10.1 ps
     - +9.2 ps, ``u_rls.g_mac[2].u_mac.low_high[20]`` to a scan input in the
       Volterra terms
   * - Recovery at the hold chain from ``presetn`` (SS)
     - (no chain)
     - +1,228.8 ps
   * - Clock slew (TT), port register skew (SS)
     - 33.6 ps, 12.8 ps
     - 29.3 ps, 11.9 ps (sign-off's clock skew 31.0 ps)
   * - Power on the workload at TT
     - 83.79 mW
     - 84.14 mW (goal 92.2 mW): 62.47 mW in the register files, 10.46 mW
       registers, 6.76 mW logic, 4.45 mW clock
   * - Static IR drop (VDD, VSS)
     - 2.11%, 2.15%
     - 2.11%, 2.17%
   * - Coverage (lines, branches)
     - 97.15%, 95.30%
     - 97.08%, 95.22%; the slave's new ``WAIT`` branch (lines 107 and 108)
       among the lines that the locked bench does not reach
   * - Mutants (all, control)
     - 93.3%, 90%
     - 90%, 90%; survivors 9, 17, 24, 97 and 108
   * - DRC
     - 0 in sign-off's draw
     - 0 violations in 76 of 378 windows; 172,080 markers in the 16 rules
       that stock blocks break too, not judged
   * - ``rtl``
     - passes
     - passes; 1,999 of 54,867 compare points rest on 20,000 random cycles
   * - ``frozen``
     - ports, pins, pin order, outline, placement and clock tree
     - ports, pins, pin order and outline unchanged (a new layout)

Survivors 9, 17, 97 and 108 are release 1.1's (``runs/mutants.rst``: unit
benches catch 9, 17 and 108, and no test can show 97). Survivor 24 ties
``test_mode`` high at pin A1 of the hold chain's bypass cell; in functional
mode the cell's output then also follows the inverted ``presetn``, which the
chain's asynchronous set already gives, so no test can show it. It survives
in releases 1.2.2 to 1.4.2 for the same reason (``runs/apb_reset.rst``).
Against release 1.1's draw, this draw caught one mutant fewer in all logic
(27 of 30 against 28 of 30).

Own checks
----------

The make target's own checks on the routed build and views all passed:
``scan-shift`` (all eight chains, chain 7 on ``pclk`` 88 flops long),
``reset-x`` (on the RTL and the routed netlist), ``own-checks`` (SLVT 6.31%,
starting utilization 49.86% on release 1.0's synthesis, ``clk`` skew 39.9 ps
and insertion 351.0 ps, ``pclk`` skew 7.8 ps, pins and pin order, no shape on
V7 to V9), ``check-sdc-views``, ``lef-view-check``, ``liberty-view-check``
(every model within 0.57 ps of the block's timing) and
``lvs-netlist-check``. ``make macro-clock-report``, which the sign-off
target now also runs on release 1.1.1, was run by hand on the same build:
all 20 register file clock pins within -3.3 to +13.2 ps of their
flip-flops' mean arrival (release 1.1: up to +25.7 ps).

Slack at each interface with release 1.1.1's own views (``make
check-sdc-views``, budgets used in full):

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - APB on ``pclk``
     - 4,886.5 ps
     - 46.7 ps
     - 5,206.8 ps
     - 21.1 ps
   * - Samples from the converter front end
     - 563.7 ps
     - 155.9 ps
     - 695.8 ps
     - 73.9 ps
   * - SNR reports to the MAC
     - 207.3 ps
     - 124.5 ps
     - 408.1 ps
     - 61.0 ps
   * - Soft bits to the FEC decoder
     - 197.5 ps
     - 128.7 ps
     - 460.9 ps
     - 61.8 ps
   * - Scan ports
     - 751.1 ps
     - 70.8 ps
     - 884.5 ps
     - 31.4 ps

Views
-----

``views/eco1/`` now holds release 1.1.1's views. The LEF, pin order and feed
points are unchanged from release 1.1's (and release 1.0's). The timing
models and constraints are new: ``clk`` latency at the port registers 288.1,
220.4 and 182.3 ps at SS, TT and FF (release 1.1: 294.0, 223.1, 182.6) and
``pclk`` latency 75.9, 58.7 and 48.8 ps (release 1.1: 59.9, 46.6, 39.0).

Release run
-----------

``make release SIGNOFF_CONFIGS=eco1`` in a clean clone of commit
``10b48f0`` (run ``release1_1_1``, 43 minutes) rebuilt release 1.0 and release
1.1.1 from an empty build folder, byte for byte as in run ``eco2``, with views
equal to the committed ones, and applied the release bars: **SIGNOFF PASS**
with 30 checks, ``record`` 19 of 19 against run ``eco2``'s record, and every
own check passed. ``lock`` was not applicable there, since the clone lay
outside the folder that holds the lock; run ``eco2`` in the working tree
passed it. The run took 2,554 s; the database and GDS of
both builds had the checksums above (release 1.0 ``7da00c76…`` and
``c65e014d…``, release 1.1.1 ``29e422b7…`` and ``4c511f47…``), and the 13 text
views of ``views/eco1/`` equalled the rebuilt ones under ``cmp`` as well as
under sign-off's ``rebuilt`` check. Excerpt: ``runs/signoff_release1_1_1.txt``.
Commits after ``10b48f0`` change documents, run records and the header
comments of scripts that make no longer runs.

Not done
--------

* Release 1.0 was rebuilt in the release run but not signed off there; its
  RTL, scripts and build are unchanged.
* No DRC draw beyond sign-off's 76 windows.
* Coverage and mutants of release 1.1.1's RTL run in its whole sign-off, not
  in CI.
