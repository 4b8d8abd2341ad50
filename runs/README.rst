Runs
====

One row per run that reached a stage worth recording. Figures are at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty unless
the row says otherwise. Each run that decided something has a record beside
this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (µm²)
     - Cells
     - Record
   * - synth-k16
     - ``c0fa2b2``
     - synthesis
     - +11 (estimate)
     - 0
     - 
     - 
     - 
     - 17,511
     - 106,719
     - ``first_synthesis.rst``
   * - place-k12
     - ``0b0b056``
     - legal placement, ideal clocks
     - +75.9
     - 0
     - not timed
     - 2,956 global-route edges (estimate)
     - 
     - 14,084 and 2,622 of macros
     - 97,211 synthesized, 101,185 placed
     - ``first_placement.rst``

Verification runs
-----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
     - Record
   * - bench on the first complete RTL
     - before ``c0fa2b2``
     - 3 of 12 runs pass, 9 fail at frame starts
     - ``weight_queue.rst``
   * - bench after the fix
     - ``c0fa2b2``
     - 12 of 12 pass
     - ``weight_queue.rst``
   * - mutants and coverage
     - ``0b0b056``, then ``b8e5bc6``
     - pass; 6 survivors, then 4
     - ``mutants.rst``
