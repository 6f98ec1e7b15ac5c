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
the clock cells held afterwards. It stopped in its first round: ``insert_buffer`` crashed with
signal 8 in the detailed placer (``dpl::Opendp::pointOffMacro`` under
``insertBufferPostProcess``), since no detailed placement had run in that session. It was not
run again. An earlier start with the clock cells held before the balancing stopped at once with
``RSZ-3017``, since ``insert_buffer`` does not buffer a held driver's net.

Neither trial went through detailed routing, so neither has an extracted spread. Neither change is
in the flow: the closing runs keep the flow of release 1.0. A later flow should hold the clock
cells through every repair (route stage and ECO stage), and balance again on global-route
estimates after one ``detailed_placement`` in the session. By the figures above that should bring
the extracted spread to about 40 ps with the first change and towards the 20 ps aim with both,
which is an expectation, not a measurement.
