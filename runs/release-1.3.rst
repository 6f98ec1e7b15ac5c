Release 1.3
===========

Release 1.3 of ``veb`` is commit ``3849756``. It mends a fault of release 1.2: a fabric reset low across a single ``hclk``
edge could let the next AHB read complete with the abandoned access's data. One register samples
``hresetn``, and the core end of the register handshake is reset through a request and
acknowledge of its own before the next access (specification, section Clocks and resets). Its RTL
is ``9e98aba``, its flow that of ``d7fc8e9``, and its abstracts and recorded figures those of run
``full-12`` (``runs/full-12.rst``). **Run** ``full-13`` **is the release run** (``runs/full-13.rst``):
``make signoff THREADS=12`` in a fresh clone of ``933d73c`` with an empty build folder, in one
run without a stop, reproduced ``full-12``.

The commits after ``933d73c`` change documents and records only; no input of the flow, the bench
or the sign-off configuration.

======================================================  ==========================================
run of the sign-off command                             verdict
======================================================  ==========================================
in ``make signoff`` of ``full-13``                      SIGNOFF PASS: 31 passed; not applicable:
                                                        frozen, antenna, levels
``--release`` on ``full-13``, files of ``933d73c``      SIGNOFF PASS: 31 passed; not applicable:
                                                        frozen, antenna, levels
``--record`` on ``full-13``, files of ``933d73c``       SIGNOFF PASS: 30 passed; not applicable:
                                                        frozen, antenna, levels, record;
                                                        ``runs/signoff.csv`` written unchanged
``make signoff`` in a fresh clone of ``cd3827e`` on     SIGNOFF PASS: 31 passed; not applicable:
``full-13``'s build (nothing rebuilt)                   frozen, antenna, levels; every own check
                                                        passed
``--release`` on ``full-13``, files of ``cd3827e``      SIGNOFF PASS: 31 passed; not applicable:
                                                        frozen, antenna, levels
======================================================  ==========================================

``.ci/run`` on a clean clone of ``cd3827e`` with an empty HOME: 9 passed, 0 failed.

Release 1.2 against release 1.3
-------------------------------

Sign-off figures are at TT under the workload for power and at the named corner with extracted
parasitics for timing. The own checks' figures come from ``make signoff`` of the same run.
Release 1.2's figures are from run ``full-8``, release 1.3's from run ``full-13``.

==========================================  ==========  ==========  ===================
figure                                      1.2         1.3         from
==========================================  ==========  ==========  ===================
standard-cell power (mW)                    4.68        4.93        sign-off power
\  clock (mW)                               1.59        1.84        sign-off power
\  sequential (mW)                          1.62        1.60        sign-off power
\  combinational (mW)                       1.47        1.49        sign-off power
load power, own check (mW)                  12.930      13.160      check-power-ratio
idle power, own check (mW)                  1.164       1.401       check-power-ratio
idle over load                              9.0%        10.6%       check-power-ratio
clock network cells                         1,466       1,570       ECO stage report
delay cells in the tree                     345         437         ECO stage report
hold buffers                                1,441       1,422       final database
register clock arrival at SS, mean (ps)     419.5       419.8       check-clock
register clock arrival at SS, spread (ps)   144.0       117.4       check-clock
register clock arrival at FF, mean (ps)     239.9       239.8       check-clock
register clock arrival at FF, spread (ps)   81.0        67.9        check-clock
group means at SS, spread (ps)              61.1        109.4       check-clock
group means at FF, spread (ps)              44.9        59.8        check-clock
port registers from the mean, ``clk``, SS   36.1        24.0        check-clock
clock pin slew at TT (ps)                   \-          58.8        sign-off clocks
setup at SS before the ECO stage (ps)       -35.1       +6.4        ECO stage report
setup at SS (ps)                            +8.9        +6.3        sign-off slack
hold at FF (ps)                             +4.0        +5.0        sign-off slack
hold at SS (ps)                             +9.3        +22.0       sign-off slack
SLVT share                                  16.0%       15.4%       check-slvt
cells (without taps)                        44,023      44,715      sign-off size
cell area (um2)                             6,521.9     6,596.9     sign-off
utilization, final                          54.7%       54.9%       check-utilization
bank round trip, worst slack (ps)           157.9       158.2       check-bank-slack
IR drop                                     1.95%       1.95%       sign-off ir
mutants, ``veb_tb`` alone                   26 of 30    26 of 30    sign-off mutants
==========================================  ==========  ==========  ===================

The clock pin slew was not written down for ``full-8``. The goal of 4.95 mW is
met by 0.02 mW. The clock part rose by 0.25 mW, with 104 more clock network cells and 92 more
delay cells than release 1.2, among them the 74 cells of the tree stage's useful skew; how the
rise splits among them was not measured. The group means spread further because of one group of
eight registers behind the result gate of ``gen_cmp[0]``, at 507.6 ps; the other 114 groups span
54.0 ps.

Views and notes
---------------

The committed abstracts are ``full-12``'s, equal to ``full-13``'s. The integration notes' port,
reference arrival and bank tables, the macro table, the integration figures and
``runs/routed.png`` come from ``full-13``.
