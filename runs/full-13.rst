full-13: the release run of the fabric reset mend, from an empty build folder
==============================================================================

Run ``full-13`` is ``make signoff THREADS=12`` in a fresh clone of main at ``933d73c`` (RTL of
``9e98aba``, the flow of ``d7fc8e9``, and the testbench with the pair of aging entries in its
``aging`` run), with ``build/`` a link to an empty folder, in one ``make`` without a stop from
16:21 to 18:37 (2 h 17 min; 15.1 GB at most). Synthesis, floorplan and grid took 2 minutes,
placement 5, the tree stage 38, routing 36, the ECO stage 22, finishing and views 6, the sign-off
command 25 and the own checks 3.

It reproduces run ``full-12``, whose databases up to placement came from ``full-11``: every
stage gave ``full-12``'s figures (below), the sign-off command's ``rebuilt`` check found the LEF
and both Liberty models equal to the committed ones, which are ``full-12``'s, and its ``record``
check found all 19 recorded figures equal to ``runs/signoff.csv``, also ``full-12``'s. The
databases of ``full-12`` were not kept, so they were not compared byte for byte.

Timing
------

==================================  ===================
stage (slow corner)                 full-13 = full-12
==================================  ===================
tree stage, first repair            -91.4 / -21,330
tree stage, useful skew             -82.6 / -13,381
tree stage, second repair           -48.5 / -1,338
global route                        -26.5 / -1,895
global route, repaired              -10.7 / -55
extracted, before the ECO stage     +6.4 / 0
final, extracted (sign-off)         +6.3 / 0
==================================  ===================

Setup WNS / TNS in ps. Hold after the ECO stage: +5.0 ps at FF and +22.0 ps at SS. The tree
stage's useful skew put 74 cells on the leaves, and the ECO stage none. The final database has
1,570 clock network cells, 437 delay cells in the tree and 1,422 hold buffers. The detailed router
left no violation.

.. image:: routed.png
   :width: 400

Verdict
-------

==========================================  ====================================================
run of the sign-off command on this build   verdict
==========================================  ====================================================
in ``make signoff``                         SIGNOFF PASS: 31 passed; not applicable: frozen,
                                            antenna, levels
``--release``, files of ``933d73c``         SIGNOFF PASS: 31 passed; not applicable: frozen,
                                            antenna, levels
``--record``, files of ``933d73c``          SIGNOFF PASS: 30 passed; not applicable: frozen,
                                            antenna, levels, record; ``runs/signoff.csv``
                                            written unchanged
``make signoff``, fresh clone of            SIGNOFF PASS: 31 passed; not applicable: frozen,
``cd3827e``, nothing rebuilt                antenna, levels; every own check passed
``--release``, files of ``cd3827e``         SIGNOFF PASS: 31 passed; not applicable: frozen,
                                            antenna, levels
==========================================  ====================================================

Sign-off figures: setup +6.3 ps at SS, hold +5.0 ps at FF; port skew 24.0 ps on ``clk`` at SS
(limit 42) and 64.4 ps on ``hclk`` (limit 125); clock pin slew 58.8 ps at TT (limit 60,
``rx_dec_data[11]``); standard-cell power 4.93 mW under the workload (goal 4.95); IR drop 1.95%
(``VSS``); no DRC or LVS fault; coverage and mutants as in the README, with ``veb_tb`` alone
catching 26 of 30 and 14 of 20.

Every own check of ``make signoff`` passed: the four-state reset simulation (0 unknown values in
107 samples), SLVT 15.4% (6,872 of 44,715 cells), utilization 52.71% at the floorplan and 54.93%
final, idle 1.401 over load 13.160 mW (10.6%), scan shift through 8 chains of 6,782 flops, port
registers within the limit at SS (-24.0 ps on ``clk``) and FF (+14.4 ps), bank round trip worst
slack 158.2 ps (bank 1), both models read back, and no macro access in idle (114 windows).

The macro table, the integration figures, the integration notes' port and bank tables and
``runs/routed.png`` were written from this run (``make floorplan-macros integration-figures
routed-image RUN=full-13 RUN_DIR=build/veb SIGNOFF_DIR=build/signoff-full``).

``.ci/run`` on a clean clone of ``cd3827e`` with an empty HOME: 9 passed, 0 failed.
