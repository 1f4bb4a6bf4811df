=========================
Top design rule check
=========================

The top's design rule check had not run before. It was run alone on the
layout of top-fix-c (54c5c9c), from a checkout of a3a67f1, with
``signoff run signoff/coronet_vlsq.toml --only drc -j 6`` and an output
folder of its own (run top-drc-a).

1 Run
=====

The check streams the GDS into 294 windows of 10 um, a fifth of the die's
1,470, at about 16 MB each (4.7 GB in all), and runs the flow's KLayout
deck on each. A window took one to four minutes, and the run ended in
3,199 s. The disk had 79 GB free at the start and held the window
files.

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 3199 s
           fail rule/M4.W.3: 994 of 'M4 vertical width may not be an even
           integer multiple of its minimum width' at (457.82, 9.17) ...
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_64x64
           note: 215999 markers lie in 16 rules that stock blocks break too, and are not judged

2 The M4.W.3 markers
====================

Every marker lies inside a slice, over one of its SRAM macros, at the
height of one of the macro's M4 supply pins (0.096 um tall, 0.384 um
apart), at both edges of each M5 strap of the slice's SRAM grid that
crosses it. The slice's grid joins its M5 straps to those pins, and the
via lands on an M4 pad of the strap's width and the pin's height. The
macros have no layout. In the slice's own check they are black boxes taken
as their LEF pins, so each pad lies inside a drawn pin, and that check
found no M4.W.3 marker in 51 windows (slice-signoff-b). At the top the
slice is a block with its own GDS, in which the macros are empty cells;
their pins are not drawn there, and each pad stands alone at 0.216 by
0.096 um.

The markers are therefore shapes that a real macro's pin covers, and the
same shapes pass in the slice's own check. The sign-off command does not
draw the pins of black boxes nested inside a hardened block, so the item
stands in ``signoff/pending`` as a fault of the tool, with the slice's
own check standing in for it. No other rule failed.

3 Not checked
=============

The deck ran on 294 of the 1,470 windows. The check of the final layout
(top-lat-a) is a run of its own, listed in the run table.
