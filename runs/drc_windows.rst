=============================
DRC windows of the whole die
=============================

The sign-off's drc runs the kit's deck on 47 of the die's 232 windows of
10 um, and each ``--seed`` draws another 47. This record covers the draws
that were added to check the whole die, the own check that reads them, and
the deck run that stands in for the window that no draw held. Every
draw ran on the final layout whose DEF has the SHA-256 7a4ca2c8e6f6..., the
DEF of the clean runs at commits 36b8ac3 and d84d076 and of the release run
at 798ef89.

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

Draws
=====

``make drc-windows`` runs the draws of ``DRC_SEEDS`` and then
``make check-drc-windows`` (checks/drc_windows.py). The check takes only
passing drc runs on the final layout's DEF, places each window file on the
grid and fails while any window is unchecked. Its output on the 26 draws
(the default draw of the clean run at d84d076, seeds 1 to 5 from the clean
build of 36b8ac3 and the others from the release build of 798ef89, each with
``PASS  drc  3 of 3 items passed``)::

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
   drc_windows: ##########################.##
   drc_windows: #############################
   drc_windows: #############################
   drc_windows: #############################
   drc_windows: #############################
   drc_windows: #############################
   drc_windows: #############################
   drc_windows: #############################
   drc_windows: FAIL: 1 of 232 windows were not checked

Columns count from the west edge, rows from the south edge, and the map shows
the north row first. The window left is column 26, row 7.

Stand-in for the last window
============================

``make check-drc-unsampled`` (checks/drc_unsampled.py, inside ``make
signoff``) cuts each listed window from the final GDS with every shape
that touches the window grown by 1 um, as the sign-off's window files hold
them, runs the kit's KLayout deck on it, and counts the markers inside the
window by rule. It fails on any marker of a rule outside the twelve whose
markers the sign-off's default draw lists and does not judge.

On window (27, 2), which seed 6 drew, it found the same 437 markers in the
same eight unjudged rules inside the window as the sign-off's draw. On window
(26, 4), which seed 118 drew, it found 145 markers in three unjudged rules,
where the draw found those 145 and 25 more of M4.S.2 and M4.S.3, which the
sign-off also does not judge. The draw holds the SRAM's LEF pins as shapes, and
the cut from the final GDS does not, so the stand-in does not check spacing
to the macro's pins. That is a weakness of the stand-in beside every SRAM.

In the clean build of d84d076, after the fix of commit 28e5610 (the deck wrote
no report under a relative path, and the check failed for it)::

   drc_unsampled: window_26_5 (256.690, 47.925) to (266.563, 57.510) um, 19582 shapes, 258 rules run, 151 markers in unjudged rules
   drc_unsampled: window_26_6 (256.690, 57.510) to (266.563, 67.095) um, 19004 shapes, 258 rules run, 101 markers in unjudged rules
   drc_unsampled: window_26_7 (256.690, 67.095) to (266.563, 76.680) um, 11661 shapes, 258 rules run, 73 markers in unjudged rules

That run listed (26, 4) as well and passed all four windows. Its bad input, a
20 nm square of M3 in window (26, 5), failed it with
``drc_unsampled: FAIL: window_26_5: 1 markers of M3.A.1``. The check on
the whole-die draws fails on the sign-off's default draw alone (185 windows
unchecked) and on a layout that no draw judged.

Open
====

Window (26, 7) was checked only by the stand-in, not by the sign-off's deck,
and the stand-in leaves out the SRAM's pins. It stays in signoff/pending, and
``make check-drc-windows`` fails until a draw holds it. ``make
check-drc-unsampled`` now lists that window alone; the run quoted above, with
four windows, was made before seeds 237 and 247 were drawn.
