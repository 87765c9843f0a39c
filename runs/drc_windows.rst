=============================
DRC windows of the whole die
=============================

The sign-off's drc runs the kit's deck on 47 of the die's 232 windows of
10 um, and each ``--seed`` draws another 47. This record covers the draws
that were added to check the whole die, the own check that reads them, the
own deck run that stood in for the last window until a draw held it, and
the comparison of that stand-in with the draws. Every draw ran on the final
layout whose DEF has the SHA-256 7a4ca2c8e6f6..., the DEF of the clean runs
at commits 36b8ac3 and d84d076 and of the release run at 798ef89.

Choosing the seeds
==================

A draw cuts its windows into files before the deck runs. Each seed from 7 to
230 was started with ``signoff run signoff/davangere_map.toml --only drc
--seed N`` and its own ``--out``, stopped once its window files were
written, and its windows were read. These stopped runs judged nothing and
count for nothing below. Seeds were then picked greedily by the windows that
they added, and each picked seed was run in full with ``-j 4``.

That first reading placed each window by the centre of its V2 vias. Beside
an SRAM, which the GDS holds only as its LEF pins, a window's V2 vias lie in
the strip of cells west of the macro, so such windows were placed one column
west. The check below places a window by its V2 to V7 vias instead, on the
grid position that they fit best (the cells hold no V5 to V7, the macros no
V2), and fails when two positions fit almost equally. With it, window46 of
seed 118, first read as column 25, is window (26, 4). The windows that the
seeds were picked for were therefore a little off beside the SRAMs, and three
windows of column 26 stayed out of the first 24 draws. Seeds 231 to 328 were
then read with the new placement: seed 247 holds (26, 5) and seeds 237, 246
and 256 hold (26, 6), but none holds (26, 7), which lies in the north-east
corner of the SRAM's column.

The draws do not pick windows with equal chance. Of the 249 seeds from 231
to 479 read this way, the window (27, 2) was in 107, while windows at
the north and south edges and over the SRAMs were in a few: (26, 7), (28,
7) and (11, 0) in one each. Seeds 329 to 479 were read six at a time, one
thread each, until seed 474 held (26, 7); it was then run in full with
``-j 4`` and passed (``PASS  drc  3 of 3 items passed, 666 s``).

Draws
=====

The 27 seeds of release 1.0's layout are 1 to 7, 9, 16, 21, 28, 30, 33, 39,
45, 47, 61 to 63, 71, 101, 103, 118, 126, 237, 247 and 474. Since release
1.2, ``DRC_SEEDS`` lists the seeds of release 1.2's layout instead (run
record *Release 1.2 layout*); give release 1.0's on the command line to draw
them again.

``make drc-windows`` runs the draws of ``DRC_SEEDS`` and then
``make check-drc-windows`` (checks/drc_windows.py), the comparison below and
its bad input. The check takes only passing drc runs on the final layout's
DEF, places each window file on the grid and fails while any window is
unchecked. Its output on the 28 draws (the default draw of the clean run at
d84d076, seeds 1 to 5 from the clean build of 36b8ac3 and the other 22 seeds
from the release build of 798ef89, each with ``PASS  drc  3 of 3 items
passed``)::

   drc_windows: die 286.308 x 76.680 um, 29 x 8 windows of 9.873 x 9.585 um, layout 7a4ca2c8e6f6
   drc_windows: davangere_map: drc pass, 47 windows, 47 new, 47 checked so far
   drc_windows: drc_seed1: drc pass, 47 windows, 34 new, 81 checked so far
   drc_windows: drc_seed2: drc pass, 47 windows, 26 new, 107 checked so far
   drc_windows: drc_seed3: drc pass, 47 windows, 15 new, 122 checked so far
   drc_windows: drc_seed4: drc pass, 47 windows, 20 new, 142 checked so far
   drc_windows: drc_seed5: drc pass, 47 windows, 12 new, 154 checked so far
   drc_windows: drc_seed6: drc pass, 47 windows, 15 new, 169 checked so far
   drc_windows: drc_seed7: drc pass, 47 windows, 7 new, 176 checked so far
   drc_windows: drc_seed9: drc pass, 47 windows, 7 new, 183 checked so far
   drc_windows: drc_seed16: drc pass, 47 windows, 2 new, 185 checked so far
   drc_windows: drc_seed21: drc pass, 47 windows, 10 new, 195 checked so far
   drc_windows: drc_seed28: drc pass, 47 windows, 7 new, 202 checked so far
   drc_windows: drc_seed30: drc pass, 47 windows, 3 new, 205 checked so far
   drc_windows: drc_seed33: drc pass, 47 windows, 3 new, 208 checked so far
   drc_windows: drc_seed39: drc pass, 47 windows, 2 new, 210 checked so far
   drc_windows: drc_seed45: drc pass, 47 windows, 1 new, 211 checked so far
   drc_windows: drc_seed47: drc pass, 47 windows, 2 new, 213 checked so far
   drc_windows: drc_seed61: drc pass, 47 windows, 1 new, 214 checked so far
   drc_windows: drc_seed62: drc pass, 47 windows, 2 new, 216 checked so far
   drc_windows: drc_seed63: drc pass, 47 windows, 3 new, 219 checked so far
   drc_windows: drc_seed71: drc pass, 47 windows, 2 new, 221 checked so far
   drc_windows: drc_seed101: drc pass, 47 windows, 3 new, 224 checked so far
   drc_windows: drc_seed103: drc pass, 47 windows, 1 new, 225 checked so far
   drc_windows: drc_seed118: drc pass, 47 windows, 3 new, 228 checked so far
   drc_windows: drc_seed126: drc pass, 47 windows, 1 new, 229 checked so far
   drc_windows: drc_seed237: drc pass, 47 windows, 1 new, 230 checked so far
   drc_windows: drc_seed247: drc pass, 47 windows, 1 new, 231 checked so far
   drc_windows: drc_seed474: drc pass, 47 windows, 1 new, 232 checked so far
   drc_windows: #############################
   drc_windows: #############################
   drc_windows: #############################
   drc_windows: #############################
   drc_windows: #############################
   drc_windows: #############################
   drc_windows: #############################
   drc_windows: #############################
   drc_windows: PASS: all 232 windows checked by 28 draws

Columns count from the west edge, rows from the south edge, and the map shows
the north row first. Every draw passed, so no window of the die holds a
marker of a rule that the sign-off judges. The check fails on the sign-off's
default draw alone (185 windows unchecked) and on a layout that no draw
judged (``make fault-drc-windows``).

Stand-in for unsampled windows
==============================

The stand-in and its comparison were removed from the project for release
1.1, because the sign-off's own draws now hold every window and the project
writes no copy of a sign-off check. The text below records what they did
while they stood in, and ``make drc-windows`` keeps the draws and their
check of the windows.

Before seed 474 was found, window (26, 7) was checked by an own run of the
kit's deck only: ``make check-drc-unsampled`` (checks/drc_unsampled.py)
cuts each listed window from the final GDS with every shape that touches
the window grown by 1 um, as the sign-off's window files hold them, runs the
kit's KLayout deck on it, and counts the markers inside the window by rule.
It fails on any marker of a rule outside the twelve whose markers the
sign-off's default draw lists and does not judge. It ran inside ``make
signoff`` from commit d84d076 until the draws held every window; it now
lists no window and is no longer part of ``make signoff``.

The first form cut its windows from the final GDS alone, where the SRAM is
an empty abstract. The sign-off's draws hold the SRAM as its LEF pins (its
note: "black boxes with no layout, taken as their LEF pins"). On window
(26, 4), which seed 118 drew, that form found 145 markers where the draw's
deck found those and 25 more of M4.S.2 and M4.S.3, so spacing to the SRAM's
pins went unchecked. Commit 182c4bc mended it: the stand-in now places each
macro's LEF pin shapes from the DEF into the cut, and leaves out a marker
of the pins' layer that touches those pins only. Those markers lie between
the abstract's own signal pins and its supply pins, 24 nm apart in the
LEF, and the sign-off's list of markers leaves them out too: the 25 markers
of (26, 4) are in the window's deck report of seed 118 and not in its
violations list. A wire of the layout next to a pin still gives a marker on
the wire, which counts.

Its bad inputs: a 20 nm square of M3 in window (26, 5) fails it with
``drc_unsampled: FAIL: window_26_5: 1 markers of M3.A.1``; an M4 wire
16 nm from a supply pin of lane 3's east SRAM in window (26, 7), placed more
than 100 nm from every M4 shape of the GDS, fails it with
``drc_unsampled: FAIL: window_26_7: 1 markers of M4.S.1``. The first form,
without the pins, passed that wire.

Comparison with the draws
=========================

``make compare-drc-unsampled`` (checks/drc_unsampled_compare.py) finds the
windows that hold a macro's edge pins, takes each from the first draw that
holds it, runs the stand-in on it and requires both the deck's markers that
reach into the window, by rule, and the markers listed (the draw's
violations list against the stand-in's count outside the pins) to be
equal. Its run on all 28 draws (the scripts of commit 45ce2e4, the final
layout of the clean build of d84d076, 9 min with four jobs), excerpt::

   drc_unsampled_compare: 50 windows hold a macro's edge pins
   drc_unsampled_compare: 50 of them drawn; not drawn: []
     window         draw   deck stand-in listed stand-in on pins
      3,3      drc_seed2    304      304    283      283      21 same
      5,7   davangere_map    369      369    355      355      14 same
     12,4     drc_seed28    265      265    240      240      25 same
     16,5     drc_seed63    286      286    286      286       0 same
     24,7      drc_seed4    286      286    272      272      14 same
     26,4    drc_seed118    170      170    145      145      25 same
     26,5    drc_seed247    177      177    151      151      26 same
     26,6    drc_seed237    126      126    101      101      25 same
     26,7    drc_seed474     87       87     73       73      14 same
   drc_unsampled_compare: PASS: the stand-in found the draws' markers in all 50 windows

Columns 16 and 23 hold no pin at an edge; they are listed because a supply
pin that spans the macro is taken by its centre, and they compare equal
with no marker on a pin. Before seed 474 was drawn, the same comparison on
the other 27 draws found the 49 windows equal and (26, 7) not drawn.

So the stand-in's earlier result on (26, 7), nothing in a judged rule, is
the draw's. The comparison's bad input, the GDS with the M3 square in
(26, 5) against seed 247's draw, fails it with
``drc_unsampled_compare:   M3.A.1: draw 0, stand-in 1``.

Release 1.1 ECO
===============

The lane alarm ECO changes 176 windows: those that hold a cell that differs
from release 1.0's final layout by master and place (787 logic cells and
3,509 fill and decap cells placed again) or a net whose routing differs
(1,343 nets). The seeds were chosen greedily from the windows that each drew
on release 1.0's layout, 17 besides the default draw, and each ran in full
on the ECO's layout (final DEF d35dded4ead6...) with ``-j 5``, all passing.
A seed draws nearly the same windows on both layouts (seed 28 exactly the
same, the default draw 44 of its 47), and ``make eco-drc-windows`` confirms
the cover:

.. code-block:: text

   drc_windows: 4296 cells and 1343 nets differ from build/davangere_map/final/final.def, in 176 windows
   drc_windows: eco_drc_seed237: drc pass, 47 windows, 4 new, 225 checked so far
   drc_windows: PASS: all 176 changed windows checked by 18 draws

The draws also hold 49 windows that the ECO did not change, and 7 windows
of the ECO layout were not drawn, none of them changed.

Open
====

Nothing in this record. The draws hold every window of this layout only: a
new layout needs its own draws, and ``make drc-windows`` fails until they
cover it.
