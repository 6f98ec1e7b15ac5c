Clock group spread after routing
================================

The tree stage balances the mean clock arrival of each clock gate's group to 20.3 ps at SS on
placement estimates (``flow/clock_balance.tcl``), but on the extracted parasitics of ``full-6``
the group means spread over 63 ps (max rise, 366.4 to 429.5 ps; ``make check-clock``, which takes
the midpoint of the early and late arrival, gives 60.5 ps). The aim is 20 ps. This record finds
where the spread comes from, on the databases of ``full-6``.

The measurements below were made in OpenROAD sessions with short scripts that are not in the
repository: mean arrival of the flops of each group and the arrival at each gate's clock pin, at
SS, for the 115 groups with flops on ``clk``. The tree stage's database was read with the flow's
placement estimate and the final database with its SPEF.

Cause
-----

Split at the gate, the subtree below each gate came out as estimated (extracted minus estimated
mean 0.6 ps, standard deviation 1.9 ps). The difference lies in the arrival at the gates, that is
in the ungated tree above them (mean -12.8 ps, standard deviation 10.0 ps), and it has a place:
every group more than 20 ps early sits in the south half of the die (counters and counter
registers).

The ungated tree's cells were compared between the tree stage and the final database. Seven of
the cells on it changed master, all from LVT to SLVT at the same size, and all in the route
stage's setup repair on global-route parasitics, which reports ``1293 VT`` among its
resized instances. One is a synchronizer flop. The other six are clock cells: the root buffer ``clkbuf_0_clk``
(``BUFx16f_ASAP7_75t_L`` to ``_SL``), the three ``BUFx12`` of the branch to the south
(``clkbuf_1_0_0_clk``, ``clkbuf_2_0_0_clk``, ``clkbuf_4_2_0_clk``) and two balancing cells before
``u_regs.gen_counter[6]``. The repair's ``VTSwapSpeed`` move takes cells on the launch clock path
as well, and nothing in the flow keeps it off the tree.

==========================================  =================  ===============================
group (flops)                               estimated, tree    extracted: as built / six cells
                                            stage                back to LVT
==========================================  =================  ===============================
``u_regs.gen_counter[6]`` (32)              409.4 ps           366.4 / 407.8 ps
``u_counters.gen_macro[0].u_gate_add`` (82) 409.6 ps           380.6 / 399.8 ps
``u_counters.u_gate_snap`` (128)            406.8 ps           381.6 / 400.7 ps
``u_learn.u_entry_gate`` (536)              408.0 ps           428.3 / 433.9 ps
``u_regs.u_control_gate`` (8)               423.8 ps           429.5 / 435.2 ps
spread of the 115 group means               20.3 ps            63.1 / 39.9 ps
==========================================  =================  ===============================

With the six cells swapped back on the final database and the same SPEF, the spread falls from
63.1 to 39.9 ps, and the extracted means then follow the placement estimate with a mean difference
of 0.1 ps and a standard deviation of 6.3 ps. What remains comes mostly from four large groups in
the centre of the die, which extract 17 to 26 ps later than estimated: ``u_learn.u_entry_gate``
(536 flops), ``gen_cmp[1].u_cmp.u_result_gate``, ``u_xbar_rsp.gen_return[1].u_e4_gate`` and
``u_regs.u_command_gate``. The global-route estimate of the tree stage's database follows the
extracted means (without the swaps) more closely, with a standard deviation of 5.0 ps about a
mean offset of -26.3 ps.

Trials
------

Both trials start from the tree stage's database of ``full-6`` and run the route stage at eight
threads up to the end of the repairs on global-route parasitics, where a raised floor stops them.

``trial-clock-held``: every cell that drives a clock net is set do-not-touch before the repairs.
The repair then resizes 1,464 instances in place of 1,470 (the six clock cells), and setup at
global route is about unchanged:

============================  ==============  ================
after the global-route repair full-6          trial-clock-held
============================  ==============  ================
setup WNS at SS               -33.6 ps        -31.6 ps
setup TNS at SS               -4,071 ps       -4,623 ps
violating endpoints           1,063           1,044
hold WNS at FF                +4.6 ps         +4.6 ps
============================  ==============  ================

``trial-clock-grt``: a second balancing pass on global-route estimates before the repairs, with
the clock cells held afterwards. The first start stopped at once with ``RSZ-3017``, because the
cells were held before the balancing and ``insert_buffer`` does not buffer a held driver's net.
The second crashed in its first round: ``insert_buffer`` took signal 8 in the detailed placer
(``dpl::Opendp::pointOffMacro`` under ``insertBufferPostProcess``), since no detailed placement had
run in that session. The third ran one ``detailed_placement`` first, at four threads because the
closing run held eight cores, so its repair is not comparable cell for cell with full-6's.

The pass added 140 delay cells in two rounds and took the group means from 425.7 to 456.0 ps to
448.3 to 468.6 ps (20.3 ps). The setup repair then reached -22.7 ps inside its own loop (full-6:
-33.0 ps), with 1,801 VT swaps, but the stage's summary after the incremental global route and
legalization read -96.7 ps. A fresh session that routed the saved database globally again read
-30.7 ps, worst into ``req_key[130]``. The two readings of one database are not explained here.

=====================================  ================  ================  ================
group means after the repairs, SS      trial-clock-held  trial-clock-grt   full-6, routed
=====================================  ================  ================  ================
global-route estimate (fresh session)  429.1 to 468.3    452.1 to 480.9    --
spread                                 39.2 ps           28.8 ps           --
placement estimate, spread             20.3 ps           28.9 ps           49.5 ps
extracted, spread                      --                --                63.1 ps
=====================================  ================  ================  ================

Neither trial went through detailed routing, so neither has an extracted spread. Neither change is
in the flow: the closing run keeps the flow of release 1.0. The balancing pass also adds about 20
ps of insertion delay and 140 cells on the ungated clock, whose cost in idle power was not
measured.

A later flow should hold the clock cells through every repair, in the route stage and the ECO
stage. By the figures above that alone should bring the extracted spread to about 40 ps. A
balancing pass on global-route estimates took the estimate after the repairs to 28.8 ps, but the
setup summary of that stage has to be understood first. Both are expectations from estimates, not
measurements after extraction.
