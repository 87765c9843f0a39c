==========================================
Clean sign-off with every DRC window drawn
==========================================

From a fresh clone of commit 45ce2e4, with ``build/`` linked to an empty
folder, one command rebuilt the level to GDS and ran the whole sign-off, the
own checks with their bad inputs and the hand-off views::

   make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record

Since the clean run of commit d84d076 (run record *Clean sign-off with the
send-rule trials*), the DRC stand-in handed the deck whole paths (28e5610)
and drew the SRAM's LEF pins (182c4bc), and seed 474 drew the last DRC
window, so the stand-in left ``make signoff`` and the pending row was
removed (45ce2e4; run record *DRC windows of the whole die*). The RTL and
the flow are unchanged, and the final DEF is the same file (SHA-256
7a4ca2c8e6f6...). During the run, the comparison of the stand-in with the 28
draws ran beside it with four jobs for 9 minutes.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 308 s
   PASS  crossings    12 of 12 items passed, 406 s
   PASS  clocks       40 of 40 items passed, 868 s
   PASS  routing      6 of 6 items passed, 1494 s
   PASS  bench        20 of 20 items passed, 1574 s
   PASS  drc          3 of 3 items passed, 1692 s
   PASS  power        8 of 8 items passed, 1760 s
   PASS  ir           2 of 2 items passed, 1863 s
   PASS  gatesim      24 of 24 items passed, 1972 s
   PASS  mutants      2 of 2 items passed, 2216 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS davangere_map: 29 passed; not applicable: frozen, antenna, levels, faults, record

From its report: setup/func/SS 0.10925 ns, hold/func/SS 0.026475 ns, drop
VDD 1.3129 % and VSS 1.372 %, mutants ``all 96.667 % (at least 85), 29 of
30 caught`` and ``control 100 % (at least 70), 20 of 20 caught`` with
survivor 14 alone, and the drc note ``the deck ran on 47 of the die's 232
windows; --seed draws others``. The 94 figures written to
``runs/signoff.csv`` equal the committed ones to the last digit, so the file
is unchanged, and the layout picture in ``runs/images`` is of the same DEF.
The run rewrote the generated offset table with a new time stamp only.

Every own check passed, in the command's log::

   clock_tree: PASS: insertion within 350.0 ps, skew within 80.0 ps, offsets within 150.0 ps and within 15.0 ps of their schedule
   clock_slew: PASS: mode func: every clock-tree pin within its limit at ss
   clock_slew: PASS: mode shift: every clock-tree pin within its limit at ff
   lane_latency: PASS: every lane holds its content within one block of the depth
   scan_shift: PASS: 21569 scan output bits and 11741 flip-flops as expected
   four_state: PASS: 748 clk_otn and 69 clk_cfg samples known, 401 valid words and 8 read answers known
   clock_tree, clock_slew, hold_buffers, vt_share and drc_windows failed on their bad inputs, as they must
   views: every view read back and agreed with the routed block
   views_liberty, views_layout, views_sdc, views_netlist and views_spef failed on their bad inputs, as they must

(clock slew passed at SS and FF in both modes; hold buffers, SLVT share and
utilization passed; scan shift and four-state passed on the synthesized or
stitched netlist and on the final one). The command ended with status 0 after
4,245 s (70 min 45 s) on this machine.

``make drc-windows`` was not run as one command on this build: its 27 draws
were made earlier on the same layout (run record *DRC windows of the whole
die*), and its check and comparison were run on those draws.

The same command from a fresh clone of commit b10ae46, before the stand-in
drew the SRAM's pins, also ended with status 0, after 4,509 s, with
``SIGNOFF PASS davangere_map: 29 passed``, the same DEF and the same
figures; its stand-in passed window (26, 7) with ``73 markers in unjudged
rules``. That run shows the fix of 28e5610 inside the whole command.
