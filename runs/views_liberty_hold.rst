============================================
Hold of cfg_addr[4] in the slow timing model
============================================

``make views`` on the release 1.2 layout (the layout of commit ccfaebc, final
DEF SHA-256 ad8f65bbd6bb...) failed one read-back check. Through the slow
Liberty model the hold check of ``cfg_addr[4]`` had 1.30 ps of slack, and the
flat routed block had 17.12 ps, 15.82 ps more pessimistic than the 15.0 ps
that the Liberty check allows. The run at commit 09f01b8 ended so (the runs
below were made on a branch from 09f01b8 whose two commits went into main
unchanged as e1e5d34 and 250eb6e, so the views scripts named here are those
of main):

.. code-block:: text

   views_liberty: ss: most pessimistic model slack -15.82 ps (cfg_addr[4] hold)
   views_liberty: cfg_addr[4] hold: block 17.116 ps, model 1.300 ps, -15.82 ps
   views_liberty: FAIL: 1 port checks of the ss model differ from the flat block beyond +1.0 / -15.0 ps

The model against the block
===========================

The model's hold arc of ``cfg_addr[4]`` to ``clk_cfg`` is indexed by the
clock pin's slew and then by the data pin's slew (0 to 314 and 0 to 320 ps).
The check drives both pins ideally, so it reads the first entry: -9.30 ps
for a rising input and -24.01 ps for a falling one. With the input at 0 ps
and 8 ps of hold uncertainty the rising edge gives 0 + 9.30 - 8 = 1.30 ps.
The table holds the register's clock arrival and its hold time less the
input's delay, so the flat block should give the same figure.

``report_checks -path_delay min`` from each edge of ``cfg_addr[4]`` on the
flat block at SS, with the check's constraints and the slow parasitics, ends
both edges at ``u_register_file.cfg_ack``. The rising input:

.. code-block:: text

   2.15   31.15   32.02   73.22 ^ u_register_file._1689_/Y (AO332x1_ASAP7_75t_L)
                         122.59   data arrival time
                 104.17  104.17   clock network delay (propagated)
                  -7.60  104.57   library hold time
                          18.03   slack (MET)

The falling input arrives at 121.68 ps and has 17.12 ps. That is
104.17 - 7.60 - 122.59 = -26.02 ps for the rising edge and -25.11 ps for the
falling one. The rising entry of the model is 16.72 ps higher than
the block's, the falling one 1.10 ps. The check compares the worst edge of
each, 1.30 against 17.12 ps.

Cause
=====

The rising path reaches the AO332x1 gate ``u_register_file._1689_`` on
``C1`` (through the OR4 ``_1644_``), and the falling path on ``C2`` (through
the inverter ``_1687_`` and the OR3 ``_1688_``). Both inputs carry
``cfg_addr[4]``. The session that writes the models timed the inputs of a
gate that carry one signal as switching together, which gave the rising
arc from ``C1`` an early delay of 16.40 ps, where the flat block and the
sign-off have 32.02 ps. The same path in that session, whose input delay
counts from the clock arrival at a reference register (86.99 ps):

.. code-block:: text

   2.15   27.16   16.40  144.60 ^ u_register_file._1689_/Y (AO332x1_ASAP7_75t_L)
                         193.29   data arrival time
                 104.18  104.18   clock network delay (propagated)
                  -7.18  105.00   library hold time

There 104.18 - 7.18 - (193.29 - 86.99) = -9.30 ps, the model's entry. The
flat block, the Liberty check and the sign-off time each input of a gate on
its own.

The other inputs of the model's constraints were ruled out by writing the
slow model again from changed copies of them. Without the hold uncertainty,
without the input delays and with the input delays taken from the clock pin
in place of a reference register, the entry stayed at -9.30 ps. Without the
5% derates it fell to -19.85 ps, so the derates are in the model, as they
must be. The model writer leaves out exceptions that name ``-to`` pins, but
the synchronizers' hold exception does not touch ``cfg_addr[4]``. Without it
the flat block's rising edge still has 18.03 ps.

Fix
===

``flow/views.tcl`` sources the timing model hook (``VIEWS_MODEL_HOOK``)
after the model's constraints and before ``write_timing_model``, in the
session of each corner (commit 250eb6e). The hook, which holds the tool's
own setting, times each input on its own (commit e1e5d34, *Tools*, section
Timing model settings). The hook is among the inputs of the views, so a
change to it writes the views again. Neither the Liberty check nor its
bounds were changed.

Result
======

``make views THREADS=4`` at commit 250eb6e, in a build folder that links the
layout folders of the release 1.2 build, wrote every view again and passed
every read-back check:

.. code-block:: text

   views_liberty: ss: 504 port checks compared against the flat block
   views_liberty: ss: most optimistic model slack +0.39 ps (otn_data[6] setup)
   views_liberty: ss: most pessimistic model slack -0.75 ps (otn_valid hold)
   views_liberty: PASS: the ss model times every port within +1.0 / -15.0 ps of the flat block
   views: every view read back and agreed with the routed block

``make fault-views THREADS=4`` at the same commit failed each check on its bad
input and ended ``views_liberty, views_layout, views_sdc, views_netlist and
views_spef failed on their bad inputs, as they must``. The shifted-values case
failed on 319 port checks.

.. list-table::
   :header-rows: 1

   * - Slow model (SS)
     - Before (09f01b8)
     - After (250eb6e)
   * - ``cfg_addr[4]`` hold table, first entry, rising / falling input
     - -9.30 / -24.01 ps
     - -26.02 / -25.11 ps
   * - ``cfg_addr[4]`` hold slack, model
     - 1.30 ps
     - 17.11 ps
   * - ``cfg_addr[4]`` hold slack, flat block
     - 17.12 ps
     - 17.12 ps
   * - most pessimistic of 504 port checks
     - -15.82 ps (``cfg_addr[4]`` hold)
     - -0.75 ps (``otn_valid`` hold)
   * - most optimistic
     - +0.39 ps (``otn_data[6]`` setup)
     - +0.39 ps (``otn_data[6]`` setup)
   * - hold checks beyond 1 ps pessimistic
     - 8 (``cfg_addr`` and ``cfg_wdata[15]``, 1.11 to 15.82 ps)
     - none
   * - setup checks beyond 1 ps pessimistic
     - 7 (``cfg_wdata``, 2.79 to 7.20 ps)
     - none
   * - ``clk_otn`` minimum period
     - 821.61 ps
     - 821.43 ps
   * - ``make views``
     - exit 2, Liberty check fails
     - exit 0

In the slow model 34 hold tables and 27 setup tables changed, all of the
register port against ``clk_cfg``, and the minimum period of every clock fell
(``clk_rx0`` to ``clk_rx3`` by 19.3 to 21.6 ps). The clock-to-output arcs,
pulse widths and clock tree delays are as before. The flat side of the check
gave the same slacks in both runs.

Not checked
===========

- The Liberty check compares only the slow model with the flat block. The
  typical and fast models were written the same way and passed the check of
  their arcs and order, but their figures were not compared.
- The port slacks of the integration guide's section Port budgets are timed
  in the constraint sessions, which keep the tool's default. A copy of the
  functional session with the hook read at most 0.7 ps more slack (register
  port inputs, setup at SS); the guide's figures were left as they are.
- The whole sign-off was not run again. The layout is unchanged, and the
  views are not part of it.
