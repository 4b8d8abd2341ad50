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

Release 1.2
-----------

Release 1.2 is a layout of its own, so the deck was run with four further
seeds on its GDS (run ``lp1``, which the release run rebuilt byte for byte),
each in its own output folder::

   signoff run signoff/naiad_rx_low_power.toml -D build=<build>/naiad_rx -D eco=<build>/naiad_rx_eco1 \
     -D lp=<build>/naiad_rx_low_power -j 3 --only drc --seed N --out <folder>/lp_drc_seedN

.. list-table::
   :header-rows: 1

   * - Seed
     - Markers judged
     - Stock markers, not judged
     - Result
   * - 0 (the whole sign-off run ``lp1``)
     - 0
     - 170,867
     - pass
   * - 1
     - 0
     - 172,956
     - pass
   * - 2
     - 0
     - 173,688
     - pass
   * - 3
     - 0
     - 170,715
     - pass
   * - 4
     - 0
     - 173,661
     - pass

Read from the window files that each run writes, the five draws covered about
201 of the die's 378 windows, and 116 of the 151 clock gates lie in a window
that was checked. The other 35 gates, and the windows of no draw, were not
checked by the deck.

Release 1.2, run ``lp2``
------------------------

Release 1.2 was laid out again with its register file gates fed from taps
(``lp_tree.rst``), so the same four seeds were run on the new GDS, each in its
own output folder and at 3 threads, by the command above:

.. list-table::
   :header-rows: 1

   * - Seed
     - Markers judged
     - Stock markers, not judged
     - Result
   * - 0 (the whole sign-off run ``lp2``)
     - 0
     - 171,758 in 14 rules
     - pass
   * - 1
     - 0
     - 173,321 in 14 rules
     - pass
   * - 2
     - 0
     - 173,889 in 14 rules
     - pass
   * - 3
     - 0
     - 171,087 in 14 rules
     - pass
   * - 4
     - 0
     - 173,975 in 16 rules
     - pass

Each run also found every wire, via, pin and cell of the database in the GDS.
The windows that these draws covered were not counted on the new GDS.

Release 1.3
-----------

Release 1.3, the 900 MHz grade, is a layout of its own, so the deck was run
with four further seeds on its GDS (``8afaf71b…``, the build of runs
``grade2`` and ``grade3``), each in its own output folder at 3 threads::

   signoff run signoff/naiad_rx_900.toml -D build=<build>/naiad_rx -D eco=<build>/naiad_rx_eco1 \
     -D lp=<build>/naiad_rx_low_power -D grade=<build>/naiad_rx_900 -j 3 --only drc --seed N --out <folder>/seedN

.. list-table::
   :header-rows: 1

   * - Seed
     - Markers judged
     - Stock markers, not judged
     - Result
   * - 0 (the whole sign-off run ``grade3``)
     - 0
     - 171,572 in 15 rules
     - pass
   * - 1
     - 0
     - 172,780 in 13 rules
     - pass
   * - 2
     - 0
     - 174,623 in 16 rules
     - pass
   * - 3
     - 0
     - 170,255 in 15 rules
     - pass
   * - 4
     - 0
     - 172,238 in 17 rules
     - pass

Each run also found every wire, via, pin and cell of the database in the
GDS. ``scripts/drc_windows.py``, given release 1.2's and the grade's DEF and
the five runs' folders, located every drawn window by its clip: the five
draws covered 232 distinct windows of the die's 378, each holding cells of
the grade. The other windows were not checked by the deck.

Release 1.4
-----------

Release 1.4, the compact outline, is a layout of its own on a die of 276
windows, so the deck was run with four further seeds on its GDS (run
``compact3``, ``3be5fa99…``), each drawing 56 windows. All five draws passed
with no marker judged; ``compact_signoff.rst`` gives the table.
