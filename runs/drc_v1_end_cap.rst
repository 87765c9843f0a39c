=====================================
DRC V1.S.3: grid vias without end-cap
=====================================

The second whole sign-off run (run record *Second whole sign-off, both modes*, layout of commit c38b750)
failed drc on 61 markers of V1.S.3, the corner-to-corner spacing of 30 nm
between two V1 cuts that both lack a 5 nm M2 end-cap. Stock blocks have no
marker of this rule.

Classification
==============

Each marker of the sign-off's violations list was read against the merged
GDS of the same layout with a short KLayout script (not committed): for each
marker, the V1 and M2 shapes within 40 nm, and the cell that holds them.

.. list-table::
   :header-rows: 1

   * - First cut of the pair
     - Second cut of the pair
     - Markers
   * - power grid via ``via1_2_120_18_1_3_36_36`` (M1 rail to the M5 strap)
     - router's pin-access via ``VIA12``
     - 34
   * - power grid via ``via1_2_120_18_1_3_36_36``
     - V1 inside a scan flip-flop (``SDFHx1_ASAP7_75t_L``)
     - 27
   * - any other pair
     -
     - 0

Every marker involves the grid's V1. The grid connected the M1 rails straight
to the M5 straps, so each crossing put a row of three V1 cuts under an M2
landing 94 nm long whose end enclosure was 2 nm. The end cut of that row has
no end-cap, and a pin via or a cell's own V1 on the next track lies within
30 nm of its corner. The kit's stock grid runs M2 rails over the M1 rails and
lands its V1 cuts inside them, so it has no such landing.

Fix
===

The grid now has M2 followpin rails over the M1 rails, joins M1 to M2 and M2
to the M5 straps (``flow/floorplan.tcl``, commit 1b30e68). The V1 cuts of the
grid then sit inside a continuous M2 rail. The M2 rails take 0.3 points of
M2 usage at global routing; routing still has no overflow and no router
violation.

Result
======

``signoff run signoff/davangere_map.toml --only drc`` on the rebuilt layout
(the M2 rails and the scan output gates, before the via stacks of commit
e0cccb3):

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 862 s
         fail pending/rule/V1.S.3: nothing fails under the pending row davangere_map:drc:rule/V1.S.3: remove the row
         note: the deck ran on 47 of the die's 232 windows; --seed draws others
         note: 19555 markers lie in 12 rules that stock blocks break too, and are not judged

.. list-table::
   :header-rows: 1

   * - Rule
     - Second whole run (c38b750)
     - After the fix
   * - V1.S.3 markers
     - 61
     - 0
   * - rules that stock blocks do not break
     - 1
     - 0

The only failing item was the pending row itself, which was then removed.
The windows that the deck covered on the final layout, with every seed
drawn, are listed in the record of the last whole run.
