=========================================
Clean sign-off with the send-rule trials
=========================================

From a fresh clone of commit d84d076, with ``build/`` linked to an empty
folder, one command rebuilt the level to GDS and ran the whole sign-off, the
own checks and the hand-off views::

   make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record

Since the clean run of commit 36b8ac3 (run record *Clean sign-off from one
make command*), the testbench gained the trials of the configuration send
rule at the end of the errors run, and make signoff gained the stand-in DRC
check of the windows that no draw holds (run record *DRC windows of the whole
die*). The RTL and the flow are unchanged, and the final DEF is the same file
(SHA-256 7a4ca2c8e6f6...).

.. code-block:: text

   PASS  bench        20 of 20 items passed, 1146 s
   PASS  coverage     3 of 3 items passed, 1151 s
   PASS  drc          3 of 3 items passed, 2154 s
   PASS  gatesim      24 of 24 items passed, 2260 s
   PASS  ir           2 of 2 items passed, 2329 s
   PASS  mutants      2 of 2 items passed, 2492 s
   SIGNOFF PASS davangere_map: 29 passed; not applicable: frozen, antenna, levels, faults, record

The mutant check read ``all 96.667 % (at least 85), 29 of 30 caught`` and
``control 100 % (at least 70), 20 of 20 caught``, so mutant 105 is now caught
and mutant 14 alone survives. The 94 figures written to ``runs/signoff.csv``
equal those of the clean run at 36b8ac3 to the last digit, and the layout
picture in ``runs/images`` is of the same DEF.

Every own check passed (clock tree, clock slew at SS and FF in both modes,
hold buffers, SLVT share, utilization, lane latency, scan shift and four-state
on the synthesized and final netlists), as did the hand-off views and their
checks, and every check other than the new one failed on its bad input.

The command still ended with exit status 2. The new check of the unsampled
DRC windows stopped with ``cannot read the deck's report``, and its bad
input failed for that reason instead of the expected one, because the deck
was handed a path relative to the project and wrote no report. Commit
28e5610 hands it whole paths. Run again by hand on the same build, ``make
check-drc-unsampled fault-drc-unsampled`` passed four windows and failed the
bad input with ``drc_unsampled: FAIL: window_26_5: 1 markers of M3.A.1``.
``make signoff`` as one command has not been run again since that fix.
