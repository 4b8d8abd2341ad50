DRC on further draws of windows
===============================

On a die of over 36 windows of 10 µm, sign-off's DRC runs the deck on 36
windows or a fifth of them, whichever is more, drawn by its seed. The die of
261.36 x 130.68 µm has 378 windows, so each run checks 76. To cover more of
the die, the deck was run with four further seeds on the GDS of run ``clk9``
(the layout that the release rebuilt), each in its own output folder::

   signoff run signoff/naiad_rx.toml -D build=<clk9 build> -j 3 --only drc --seed N --out <clk9>/drc_seedN

.. list-table::
   :header-rows: 1

   * - Seed
     - Windows
     - Markers judged
     - Stock markers, not judged
     - Result
   * - 0 (the whole sign-off run)
     - 76
     - 0
     - 169,798 in 15 rules
     - pass
   * - 1
     - 76
     - 0
     - 171,085 in 17 rules
     - pass
   * - 2
     - 76
     - 0
     - 173,838 in 17 rules
     - pass
   * - 3
     - 76
     - 0
     - 168,567 in 14 rules
     - pass
   * - 4
     - 76
     - 0
     - 173,308 in 17 rules
     - pass

Each run also found every wire, via, pin and cell of the database in the GDS.
The stock markers are those of rules that the kit's own blocks break too,
which sign-off counts and does not judge.

The draws overlap. Located by the centre of the active layer in each window's
GDS, the five runs covered about 205 distinct windows, a little over half of
the die, with 18 to 28 windows shared by any two runs. Windows over the
register files hold no active layer, so this count leaves them out and is an
estimate. No marker was found, so nothing was changed in the flow, and the
whole sign-off was not run again for this.
