.. generated-by: scripts/compare_releases.py, from the sign-off folders of run lp3 and compact4

Slack by mode and corner
^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Worst slack
     - release 1.2.2
     - release 1.4.1
   * - setup, ``func``, SS
     - +48.0 ps
     - +36.3 ps
   * - hold, ``func``, SS
     - +19.8 ps
     - +22.3 ps
   * - setup, ``func``, TT
     - +286.8 ps
     - +277.2 ps
   * - hold, ``func``, TT
     - +16.0 ps
     - +13.6 ps
   * - setup, ``func``, FF
     - +358.0 ps
     - +350.8 ps
   * - hold, ``func``, FF
     - +9.6 ps
     - +9.8 ps
   * - setup, ``shift``, SS
     - +986.9 ps
     - +946.8 ps
   * - hold, ``shift``, SS
     - +19.8 ps
     - +22.3 ps
   * - setup, ``shift``, TT
     - +1077.6 ps
     - +1055.3 ps
   * - hold, ``shift``, TT
     - +16.0 ps
     - +13.6 ps
   * - setup, ``shift``, FF
     - +1125.7 ps
     - +1112.0 ps
   * - hold, ``shift``, FF
     - +9.6 ps
     - +9.8 ps
   * - clock period of ``clk``
     - 1250 ps
     - 1250 ps

Clocks, supply and size
^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.2.2
     - release 1.4.1
   * - clock skew (sign-off)
     - 31.1 ps
     - 34.0 ps
   * - insertion of ``clk`` at SS (sign-off's latency)
     - 312.4 ps
     - 291.0 ps
   * - port register skew (sign-off)
     - 21.8 ps
     - 21.8 ps
   * - clock slew, worst
     - 32.0 ps
     - 31.3 ps
   * - IR drop
     - 1.18 %
     - 1.74 %
   * - IR drop
     - 8.29 mV
     - 12.20 mV
   * - utilisation
     - 54.83 %
     - 73.14 %
   * - placed cells, physical cells included
     - 98479
     - 99274
   * - synthesized cells
     - 90896
     - 90896
   * - wire length
     - 526193 µm
     - 472959 µm

Power on the workload, by group
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Group
     - release 1.2.2
     - release 1.4.1
   * - total
     - 45.751 mW
     - 45.520 mW
   * - internal
     - 19.328 mW
     - 19.250 mW
   * - switching
     - 7.078 mW
     - 6.911 mW
   * - leakage
     - 1.345 mW
     - 1.359 mW
   * - clock
     - 3.706 mW
     - 3.569 mW
   * - sequential
     - 7.724 mW
     - 7.637 mW
   * - combinational
     - 6.291 mW
     - 6.304 mW
   * - macro
     - 28.029 mW
     - 28.011 mW

Power by register file
^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Register file
     - release 1.2.2
     - release 1.4.1
   * - ``u_carrier.u_ram0.g_128x64.u_macro`` (fakeregfile_128x64)
     - 0.564 mW
     - 0.564 mW
   * - ``u_carrier.u_ram1.g_128x64.u_macro`` (fakeregfile_128x64)
     - 0.821 mW
     - 0.820 mW
   * - ``u_rls.u_ram0.g_128x64.u_macro`` (fakeregfile_128x64)
     - 0.922 mW
     - 0.918 mW
   * - ``u_rls.u_ram1.g_128x64.u_macro`` (fakeregfile_128x64)
     - 0.938 mW
     - 0.934 mW
   * - ``u_sample_buffer.u_ram0.g_128x64.u_macro`` (fakeregfile_128x64)
     - 0.249 mW
     - 0.249 mW
   * - ``u_sample_buffer.u_ram1.g_128x64.u_macro`` (fakeregfile_128x64)
     - 0.249 mW
     - 0.249 mW
   * - ``u_transform.u_bank0.g_64x64.u_macro`` (fakeregfile_64x64)
     - 1.631 mW
     - 1.627 mW
   * - ``u_transform.u_bank1.g_64x64.u_macro`` (fakeregfile_64x64)
     - 1.634 mW
     - 1.631 mW
   * - ``u_transform.u_bank2.g_64x64.u_macro`` (fakeregfile_64x64)
     - 1.506 mW
     - 1.504 mW
   * - ``u_transform.u_bank3.g_64x64.u_macro`` (fakeregfile_64x64)
     - 1.516 mW
     - 1.515 mW

Cells, Vt mix (RVT, LVT, SLVT) and power by unit
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Power by unit counts the unit's cells and register files; the clock tree, the port and repair buffers
that the layout adds take flat names and count with the top.

.. list-table::
   :header-rows: 1

   * - Unit
     - release 1.2.2
     - release 1.4.1
   * - ``u_apb``
     - 1514 cells; 91.1, 8.4, 0.5 %; 0.093 mW
     - 1514 cells; 96.6, 2.7, 0.7 %; 0.089 mW
   * - ``u_apb_reset_sync``
     - 21 cells; 100.0, 0.0, 0.0 %; 0.001 mW
     - 22 cells; 100.0, 0.0, 0.0 %; 0.001 mW
   * - ``u_carrier``
     - 36129 cells; 80.4, 17.5, 2.0 %; 5.101 mW
     - 36182 cells; 80.0, 16.9, 3.1 %; 5.069 mW
   * - ``u_core_reset_pclk_sync``
     - 11 cells; 90.9, 9.1, 0.0 %; 0.000 mW
     - 10 cells; 100.0, 0.0, 0.0 %; 0.000 mW
   * - ``u_core_reset_sync``
     - 11 cells; 63.6, 27.3, 9.1 %; 0.004 mW
     - 12 cells; 83.3, 0.0, 16.7 %; 0.005 mW
   * - ``u_correlator``
     - 5008 cells; 84.6, 15.1, 0.3 %; 1.410 mW
     - 5019 cells; 85.1, 14.4, 0.5 %; 1.410 mW
   * - ``u_ingress``
     - 209 cells; 99.5, 0.0, 0.5 %; 0.084 mW
     - 209 cells; 98.1, 1.9, 0.0 %; 0.085 mW
   * - ``u_rls``
     - 25994 cells; 79.5, 18.7, 1.8 %; 4.633 mW
     - 26060 cells; 80.0, 16.7, 3.3 %; 4.602 mW
   * - ``u_sample_buffer``
     - 218 cells; 100.0, 0.0, 0.0 %; 0.511 mW
     - 218 cells; 99.1, 0.0, 0.9 %; 0.508 mW
   * - ``u_transform``
     - 12693 cells; 81.1, 17.2, 1.7 %; 9.109 mW
     - 12713 cells; 80.6, 16.5, 2.9 %; 9.094 mW
   * - ``u_volterra``
     - 8350 cells; 78.1, 20.7, 1.2 %; 2.318 mW
     - 8383 cells; 77.8, 20.9, 1.3 %; 2.280 mW
   * - (physical: taps, fill, decap)
     - 487415
     - 197228
   * - (top: clock tree, port and repair buffers)
     - 8321 cells; 66.6, 33.0, 0.4 %; 4.488 mW
     - 8932 cells; 69.7, 25.6, 4.7 %; 4.376 mW
   * - all logic cells
     - 98479 cells; 79.4, 19.0, 1.6 %
     - 99274 cells; 79.6, 17.5, 3.0 %
