full-12: the layout of the fabric reset mend that closes
========================================================

Run ``full-12`` is ``make signoff THREADS=12`` in a fresh clone of main at ``d7fc8e9`` (RTL of
``9e98aba``). Its synthesis, floorplan, grid and placement databases are those of ``full-11``,
copied into the clone's build folder: their inputs are unchanged in content, and ``make``
rebuilt none of them. The tree stage was started three times before this run on the same
placement (below); the databases from the tree stage on come from one ``make`` at ``d7fc8e9``
(108 minutes from the tree stage to the own checks).

Cause and fix
-------------

``full-11`` failed on three clock items, all made at the tree stage.

- Setup. The tree stage's repair stopped at -91.7 ps on paths into the learn engine's job clock
  registers, which were captured at SS some 78 ps before their launch clock under the OCV
  derates. The ECO stage's useful skew is now a shared procedure (``flow/useful_skew.tcl``), and
  the tree stage applies it after its first repair to leaves with a register more than 30 ps
  short, then repairs again.
- Port skew. Four receive decision registers sat behind a wire buffer of ``repair_clock_nets``,
  40 to 50 ps after the rest of their gate once extracted. A port register more than 5 ps after
  its gate's median now moves to the nearest leaf of its gate that arrives in time.
- Clock pin slew. A HB2xp67 delay cell drove the six free-running registers beside
  ``u_regs.request_seen``. A group of direct sinks now gets a BUFx4 before its delay cells.

Trials of the tree stage on this placement, each stopped once its cause was seen:

- The first useful skew took every leaf within 10 ps of a miss (99 delay cells), and stopped on
  a clock gate enable (STA-0511, no D pin).
- With leaves below -30 ps only, a HB4xp67 drove 15 registers at a clock slew of 194 ps at SS,
  and hold at SS fell to -83.2 ps, which a check at FF alone did not see. The stage reached
  -42.4 ps. Every moved group now hangs on a BUFx4 of its own, and hold is checked at both
  corners.
- ``insert_buffer`` appends a number to the name it is given, so the delay cells were never held
  (STA-0349), in ``full-11``'s ECO stage too, and it refuses the pins of a held cell (RSZ-3017).

Timing
------

==================================  ===================  ==================
stage (slow corner)                 full-12              full-11
==================================  ===================  ==================
tree stage, first repair            -91.4 / -21,330      -91.7 / -20,843
tree stage, useful skew             -82.6 / -13,381      -
tree stage, second repair           -48.5 / -1,338       -
global route                        -26.5 / -1,895       -81.0 / -17,229
global route, repaired              -10.7 / -55          -58.4 / -4,330
extracted, before the ECO stage     +6.4 / 0             -48.3 / -1,789
final, extracted (sign-off)         +6.3 / 0             -14.1 / -78
==================================  ===================  ==================

Setup WNS / TNS in ps. The tree stage's useful skew put 74 cells on 49 leaves (49 BUFx4 and 25
delay cells); the ECO stage added none. The tree has 1,570 cells and 437 delay cells, the block
1,422 hold buffers. Global routing left no overflow and the detailed router no violation.

.. image:: full-12.png
   :width: 400

Verdict
-------

In ``make signoff`` the sign-off command gave SIGNOFF FAIL with 29 passed and two failed,
``rebuilt`` and ``record``, which compare committed files that were still release 1.2's (cell
power 4.93 mW recorded as 4.68, 18 exceptions as 20, max delays 10.84 ns as 12.93). Setup +6.3 ps
(SS), hold +5.0 ps (FF) and +22.0 ps (SS), port skew 24.0 ps at SS (limit 42), clock pin slew
58.8 ps at TT (limit 60, ``rx_dec_data[11]``), cell power 4.93 mW (clock 1.84, sequential 1.60,
combinational 1.49; goal 4.95), IR drop 1.95%, DRC 0, mutants 26 of 30 and 14 of 20 with the
extra testbench. Every own check passed: four-state reset simulation, SLVT 15.4% (6,872 of
44,715), utilization 52.71%, idle 1.401 over load 13.160 mW (10.6%), scan shift through 8 chains
of 6,782 flops, port registers within the limit at SS and FF, bank round trip worst slack
158.2 ps (bank 1), both models read back, no macro access in idle.

The Liberty models of this run were copied to ``views/`` (``make abstracts``; the LEF is
unchanged) and ``signoff run --record`` on the same build wrote ``runs/signoff.csv``. The runs of
the sign-off command after that are listed in the README. No second run from an empty build
folder was made.

==========================================  ====================================================
run of the sign-off command on this build   verdict
==========================================  ====================================================
in ``make signoff``                         SIGNOFF FAIL: 29 passed; failed: rebuilt, record
``--record``, with ``make abstracts``       SIGNOFF PASS: 30 passed; record not compared (17
                                            figures written)
plain, with the files of ``18710c4``        SIGNOFF PASS: 31 passed; not applicable: frozen,
                                            antenna, levels
``--release``, same files                   SIGNOFF FAIL: 30 passed; failed: mutants (the locked
                                            testbench alone catches 25 of 30)
==========================================  ====================================================

``.ci/run`` on a clean clone of ``18710c4`` with an empty HOME: 9 passed, 0 failed.
