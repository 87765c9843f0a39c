==================
Static drop margin
==================

The second whole sign-off run (layout of commit c38b750) read 2.015% on VSS
and 1.863% on VDD, both at the macros of lane 1. With five feed points under
each bump pad (commit 7f504da) a run of power and ir alone on the same layout
read 1.968%, within the 2% limit but with 0.6 mV to spare.

Where the drop is spent
=======================

``make ir-levels`` (``checks/ir_levels.tcl``) solves each rail of the final
layout with the bump feed points of ``signoff/bumps.toml`` and the kit's
resistance per level, then again with each group of levels made near ideal
(its resistance times 1e-4). The share of a group is the worst drop that it
gives back. The macros draw the specification's 2 mW each; the cells take
their switching power at the analysis tool's default activity, so the
absolute figures differ from the sign-off's, which uses the workload's
activity. The shares do not add up, because the worst point moves.

Layout with the M2 rails and four rows of cuts in each stack from M5 to M8
(commit 898c006):

.. code-block:: text

   group                          rail   drop_mV  share_mV  worst point
   as drawn                       VSS      14.20      0.00  u_lane1.u_buffer.u_sram_high.u_macro (126.6130, 52.2240)
   M1 and M2 rails, V1            VSS      13.58      0.62  u_lane1.u_buffer.u_sram_high.u_macro (126.6130, 52.2240)
   V2 to V4 stacks, M3 and M4     VSS      11.78      2.43  u_lane1.u_buffer.u_sram_high.u_macro (126.6130, 52.2240)
   M5 straps                      VSS       7.51      6.69  u_lane1.u_buffer.u_sram_low.u_macro (99.2890, 52.2240)
   V5 to V7 stacks, M6 and M7     VSS       5.54      8.66  u_lane0.u_gearbox._1698_ (59.2380, 8.3700)
   M8 and M9 mesh, V8             VSS      12.48      1.72  u_lane1.u_buffer.u_sram_low.u_macro (99.2890, 52.2240)
   as drawn                       VDD      13.35      0.00  u_lane1.u_buffer.u_sram_low.u_macro (99.2890, 52.6080)
   V5 to V7 stacks, M6 and M7     VDD       5.99      7.36  FILLER_6_447 (26.3250, 4.8600)

The drop is spent at the lane 1 macros, mostly in the via stacks between the
M5 straps and the M8 mesh and in the M5 straps themselves. The rails and the
mesh take little. Each stack had at most four rows of cuts, a limit set to
keep M6 tracks free over the macros.

Change
======

The stacks from M5 to M8 now have up to eight rows of cuts (commit e0cccb3).
A build with the change alone, judged at global routing, lost 1% of the M6
tracks (592,071 to 586,266) and kept no overflow. Wider or denser M5 straps
over the macros would take vertical tracks that the buses over the macros
use, so they were not tried.

.. code-block:: text

   group                          rail   drop_mV  share_mV  worst point
   as drawn                       VSS      10.14      0.00  u_lane1.u_buffer.u_sram_high.u_macro (126.6130, 52.2240)
   M5 straps                      VSS       5.73      4.41  u_lane0.u_transcoder._1662_ (59.9940, 28.8900)
   V5 to V7 stacks, M6 and M7     VSS       5.13      5.01  FILLER_111_866 (49.0860, 33.2100)
   as drawn                       VDD       9.62      0.00  u_lane1.u_buffer.u_sram_low.u_macro (99.2890, 52.6080)

Result
======

The third whole sign-off run, on the layout of commit e0cccb3 (with the M2
rails, the scan output gates and the ECO stage):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1458 s
         note: static, with ideal supplies: VDD at the 160 points of power.sources; VSS at the 150 points of power.sources
   Worstcase IR drop: 9.21e-03 V   Percentage drop  : 1.32 %   (VDD)
   Worstcase IR drop: 9.59e-03 V   Percentage drop  : 1.37 %   (VSS)

.. list-table::
   :header-rows: 1

   * - Rail
     - Second whole run (c38b750)
     - Five feed points (7f504da)
     - Third whole run (e0cccb3)
   * - VDD
     - 1.863%
     - not recorded
     - 1.32%
   * - VSS
     - 2.015%
     - 1.968%
     - 1.37%

The drop rests on 2 mW for each macro and on the macros' typical-only view,
so it is an estimate. Within the chip the drops of the levels add, so the
chip's grid above the bumps has what remains of the chip's budget after the
block's 1.37%.
