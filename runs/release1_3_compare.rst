.. generated-by: scripts/compare_releases.py, from the sign-off folders of run release1_3

Slack by mode and corner
^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Worst slack
     - Release 1.2
     - Release 1.3
   * - setup, ``func``, SS
     - +32.3 ps
     - +45.2 ps
   * - hold, ``func``, SS
     - +33.1 ps
     - +26.9 ps
   * - setup, ``func``, TT
     - +266.3 ps
     - +181.4 ps
   * - hold, ``func``, TT
     - +17.5 ps
     - +14.8 ps
   * - setup, ``func``, FF
     - +347.3 ps
     - +244.7 ps
   * - hold, ``func``, FF
     - +10.1 ps
     - +10.3 ps
   * - setup, ``shift``, SS
     - +953.0 ps
     - +822.7 ps
   * - hold, ``shift``, SS
     - +33.1 ps
     - +26.9 ps
   * - setup, ``shift``, TT
     - +1057.3 ps
     - +923.4 ps
   * - hold, ``shift``, TT
     - +17.5 ps
     - +14.8 ps
   * - setup, ``shift``, FF
     - +1113.3 ps
     - +977.8 ps
   * - hold, ``shift``, FF
     - +10.1 ps
     - +10.3 ps
   * - clock period of ``clk``
     - 1250 ps
     - 1111 ps

Clocks, supply and size
^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - clock skew (sign-off)
     - 26.4 ps
     - 27.3 ps
   * - insertion of ``clk`` at SS (sign-off's latency)
     - 311.2 ps
     - 323.5 ps
   * - port register skew (sign-off)
     - 15.6 ps
     - 16.6 ps
   * - clock slew, worst
     - 32.5 ps
     - 32.6 ps
   * - IR drop
     - 1.18 %
     - 1.24 %
   * - IR drop
     - 8.28 mV
     - 8.71 mV
   * - utilisation
     - 54.93 %
     - 55.73 %
   * - placed cells, physical cells included
     - 98109
     - 101214
   * - synthesized cells
     - 91429
     - 94338
   * - wire length
     - 547977 µm
     - 542716 µm

Power on the workload, by group
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.2
     - Release 1.3
   * - total
     - 45.446 mW
     - 48.963 mW
   * - internal
     - 18.997 mW
     - 21.489 mW
   * - switching
     - 7.134 mW
     - 8.126 mW
   * - leakage
     - 1.316 mW
     - 1.348 mW
   * - clock
     - 3.463 mW
     - 3.984 mW
   * - sequential
     - 7.756 mW
     - 8.559 mW
   * - combinational
     - 6.189 mW
     - 7.403 mW
   * - macro
     - 28.037 mW
     - 29.017 mW

Power by register file
^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Register file
     - Release 1.2
     - Release 1.3
   * - ``u_carrier.u_ram0.g_128x64.u_macro`` (fakeregfile_128x64)
     - 0.565 mW
     - 0.614 mW
   * - ``u_carrier.u_ram1.g_128x64.u_macro`` (fakeregfile_128x64)
     - 0.821 mW
     - 0.898 mW
   * - ``u_rls.u_ram0.g_128x64.u_macro`` (fakeregfile_128x64)
     - 0.923 mW
     - 1.013 mW
   * - ``u_rls.u_ram1.g_128x64.u_macro`` (fakeregfile_128x64)
     - 0.938 mW
     - 1.030 mW
   * - ``u_sample_buffer.u_ram0.g_128x64.u_macro`` (fakeregfile_128x64)
     - 0.249 mW
     - 0.263 mW
   * - ``u_sample_buffer.u_ram1.g_128x64.u_macro`` (fakeregfile_128x64)
     - 0.249 mW
     - 0.262 mW
   * - ``u_transform.u_bank0.g_64x64.u_macro`` (fakeregfile_64x64)
     - 1.628 mW
     - 1.800 mW
   * - ``u_transform.u_bank1.g_64x64.u_macro`` (fakeregfile_64x64)
     - 1.631 mW
     - 1.804 mW
   * - ``u_transform.u_bank2.g_64x64.u_macro`` (fakeregfile_64x64)
     - 1.511 mW
     - 1.660 mW
   * - ``u_transform.u_bank3.g_64x64.u_macro`` (fakeregfile_64x64)
     - 1.522 mW
     - 1.673 mW

Cells, Vt mix (RVT, LVT, SLVT) and power by unit
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Power by unit counts the unit's cells and register files; the clock tree, the port and repair buffers
that the layout adds take flat names and count with the top.

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.2
     - Release 1.3
   * - ``u_apb``
     - 1393 cells; 94.6, 4.9, 0.5 %; 0.088 mW
     - 1407 cells; 90.8, 8.6, 0.6 %; 0.100 mW
   * - ``u_apb_reset_sync``
     - 11 cells; 100.0, 0.0, 0.0 %; 0.000 mW
     - 11 cells; 90.9, 9.1, 0.0 %; 0.000 mW
   * - ``u_carrier``
     - 36980 cells; 96.7, 3.0, 0.2 %; 5.079 mW
     - 37644 cells; 81.8, 15.5, 2.7 %; 5.750 mW
   * - ``u_core_reset_pclk_sync``
     - 11 cells; 100.0, 0.0, 0.0 %; 0.000 mW
     - 11 cells; 90.9, 9.1, 0.0 %; 0.000 mW
   * - ``u_core_reset_sync``
     - 11 cells; 100.0, 0.0, 0.0 %; 0.004 mW
     - 11 cells; 54.5, 45.5, 0.0 %; 0.004 mW
   * - ``u_correlator``
     - 5008 cells; 97.9, 1.8, 0.3 %; 1.401 mW
     - 5001 cells; 90.2, 9.4, 0.4 %; 1.569 mW
   * - ``u_ingress``
     - 201 cells; 99.5, 0.0, 0.5 %; 0.086 mW
     - 200 cells; 96.0, 3.5, 0.5 %; 0.094 mW
   * - ``u_rls``
     - 25608 cells; 97.4, 2.3, 0.2 %; 4.616 mW
     - 26355 cells; 80.5, 17.1, 2.4 %; 5.171 mW
   * - ``u_sample_buffer``
     - 197 cells; 100.0, 0.0, 0.0 %; 0.508 mW
     - 218 cells; 100.0, 0.0, 0.0 %; 0.541 mW
   * - ``u_transform``
     - 13054 cells; 97.7, 2.2, 0.1 %; 9.189 mW
     - 13619 cells; 88.8, 10.2, 1.0 %; 10.142 mW
   * - ``u_volterra``
     - 8293 cells; 97.3, 2.2, 0.5 %; 2.347 mW
     - 8799 cells; 83.4, 15.4, 1.3 %; 2.714 mW
   * - (physical: taps, fill, decap)
     - 486645
     - 477547
   * - (top: clock tree, port and repair buffers)
     - 7342 cells; 83.2, 16.7, 0.1 %; 4.126 mW
     - 7938 cells; 68.3, 29.1, 2.6 %; 4.875 mW
   * - all logic cells
     - 98109 cells; 96.1, 3.6, 0.2 %
     - 101214 cells; 82.1, 15.8, 2.1 %
