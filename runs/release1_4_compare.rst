.. generated-by: scripts/compare_releases.py, from the sign-off folders of run release1_4

Slack by mode and corner
^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Worst slack
     - release 1.2.1
     - release 1.4
   * - setup, ``func``, SS
     - +32.3 ps
     - +58.5 ps
   * - hold, ``func``, SS
     - +33.1 ps
     - +26.3 ps
   * - setup, ``func``, TT
     - +266.3 ps
     - +266.9 ps
   * - hold, ``func``, TT
     - +17.5 ps
     - +15.5 ps
   * - setup, ``func``, FF
     - +347.3 ps
     - +349.1 ps
   * - hold, ``func``, FF
     - +10.1 ps
     - +9.5 ps
   * - setup, ``shift``, SS
     - +953.0 ps
     - +964.1 ps
   * - hold, ``shift``, SS
     - +33.1 ps
     - +26.3 ps
   * - setup, ``shift``, TT
     - +1057.3 ps
     - +1064.2 ps
   * - hold, ``shift``, TT
     - +17.5 ps
     - +15.5 ps
   * - setup, ``shift``, FF
     - +1113.3 ps
     - +1118.0 ps
   * - hold, ``shift``, FF
     - +10.1 ps
     - +9.5 ps
   * - clock period of ``clk``
     - 1250 ps
     - 1250 ps

Clocks, supply and size
^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.2.1
     - release 1.4
   * - clock skew (sign-off)
     - 26.4 ps
     - 35.3 ps
   * - insertion of ``clk`` at SS (sign-off's latency)
     - 311.2 ps
     - 281.1 ps
   * - port register skew (sign-off)
     - 15.6 ps
     - 23.5 ps
   * - clock slew, worst
     - 32.5 ps
     - 31.4 ps
   * - IR drop
     - 1.18 %
     - 1.72 %
   * - IR drop
     - 8.28 mV
     - 12.07 mV
   * - utilisation
     - 54.93 %
     - 73.54 %
   * - placed cells, physical cells included
     - 98109
     - 98943
   * - synthesized cells
     - 91429
     - 91429
   * - wire length
     - 547977 µm
     - 476071 µm

Power on the workload, by group
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Group
     - release 1.2.1
     - release 1.4
   * - total
     - 45.446 mW
     - 45.616 mW
   * - internal
     - 18.997 mW
     - 19.283 mW
   * - switching
     - 7.134 mW
     - 7.007 mW
   * - leakage
     - 1.316 mW
     - 1.326 mW
   * - clock
     - 3.463 mW
     - 3.705 mW
   * - sequential
     - 7.756 mW
     - 7.706 mW
   * - combinational
     - 6.189 mW
     - 6.187 mW
   * - macro
     - 28.037 mW
     - 28.018 mW

Power by register file
^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Register file
     - release 1.2.1
     - release 1.4
   * - ``u_carrier.u_ram0.g_128x64.u_macro`` (fakeregfile_128x64)
     - 0.565 mW
     - 0.563 mW
   * - ``u_carrier.u_ram1.g_128x64.u_macro`` (fakeregfile_128x64)
     - 0.821 mW
     - 0.820 mW
   * - ``u_rls.u_ram0.g_128x64.u_macro`` (fakeregfile_128x64)
     - 0.923 mW
     - 0.922 mW
   * - ``u_rls.u_ram1.g_128x64.u_macro`` (fakeregfile_128x64)
     - 0.938 mW
     - 0.938 mW
   * - ``u_sample_buffer.u_ram0.g_128x64.u_macro`` (fakeregfile_128x64)
     - 0.249 mW
     - 0.249 mW
   * - ``u_sample_buffer.u_ram1.g_128x64.u_macro`` (fakeregfile_128x64)
     - 0.249 mW
     - 0.249 mW
   * - ``u_transform.u_bank0.g_64x64.u_macro`` (fakeregfile_64x64)
     - 1.628 mW
     - 1.625 mW
   * - ``u_transform.u_bank1.g_64x64.u_macro`` (fakeregfile_64x64)
     - 1.631 mW
     - 1.629 mW
   * - ``u_transform.u_bank2.g_64x64.u_macro`` (fakeregfile_64x64)
     - 1.511 mW
     - 1.506 mW
   * - ``u_transform.u_bank3.g_64x64.u_macro`` (fakeregfile_64x64)
     - 1.522 mW
     - 1.517 mW

Cells, Vt mix (RVT, LVT, SLVT) and power by unit
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Power by unit counts the unit's cells and register files; the clock tree, the port and repair buffers
that the layout adds take flat names and count with the top.

.. list-table::
   :header-rows: 1

   * - Unit
     - release 1.2.1
     - release 1.4
   * - ``u_apb``
     - 1393 cells; 94.6, 4.9, 0.5 %; 0.088 mW
     - 1393 cells; 94.8, 4.7, 0.5 %; 0.089 mW
   * - ``u_apb_reset_sync``
     - 11 cells; 100.0, 0.0, 0.0 %; 0.000 mW
     - 11 cells; 100.0, 0.0, 0.0 %; 0.000 mW
   * - ``u_carrier``
     - 36980 cells; 96.7, 3.0, 0.2 %; 5.079 mW
     - 37029 cells; 92.8, 6.4, 0.8 %; 5.088 mW
   * - ``u_core_reset_pclk_sync``
     - 11 cells; 100.0, 0.0, 0.0 %; 0.000 mW
     - 11 cells; 100.0, 0.0, 0.0 %; 0.000 mW
   * - ``u_core_reset_sync``
     - 11 cells; 100.0, 0.0, 0.0 %; 0.004 mW
     - 12 cells; 83.3, 16.7, 0.0 %; 0.004 mW
   * - ``u_correlator``
     - 5008 cells; 97.9, 1.8, 0.3 %; 1.401 mW
     - 5008 cells; 95.2, 4.5, 0.3 %; 1.418 mW
   * - ``u_ingress``
     - 201 cells; 99.5, 0.0, 0.5 %; 0.086 mW
     - 201 cells; 99.5, 0.5, 0.0 %; 0.084 mW
   * - ``u_rls``
     - 25608 cells; 97.4, 2.3, 0.2 %; 4.616 mW
     - 25649 cells; 93.1, 6.2, 0.7 %; 4.612 mW
   * - ``u_sample_buffer``
     - 197 cells; 100.0, 0.0, 0.0 %; 0.508 mW
     - 198 cells; 100.0, 0.0, 0.0 %; 0.505 mW
   * - ``u_transform``
     - 13054 cells; 97.7, 2.2, 0.1 %; 9.189 mW
     - 13075 cells; 92.7, 6.1, 1.2 %; 9.134 mW
   * - ``u_volterra``
     - 8293 cells; 97.3, 2.2, 0.5 %; 2.347 mW
     - 8301 cells; 88.9, 10.2, 1.0 %; 2.337 mW
   * - (physical: taps, fill, decap)
     - 486645
     - 193774
   * - (top: clock tree, port and repair buffers)
     - 7342 cells; 83.2, 16.7, 0.1 %; 4.126 mW
     - 8055 cells; 76.5, 21.6, 1.9 %; 4.344 mW
   * - all logic cells
     - 98109 cells; 96.1, 3.6, 0.2 %
     - 98943 cells; 91.4, 7.7, 0.9 %
