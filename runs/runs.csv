run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,core_area_um2,cell_area_um2,cells,notes
pdn-standin,stand-in,pdn,-,-,-,-,-,38635.8,-,-,stand-in RTL; M5 straps every 10.8 um left pin-channel rails unconnected (PSM-0069); 5.4 um connected both nets
place-standin,stand-in,place,-5.6,-29.6,-10.5,0.100,-,38635.8,5617,38090,stand-in RTL; 5.4 um pin channels; rst_n given a zero input delay for check_setup; ideal clocks
place-rtl-1,RTL bfc8f68 draft,place,-3.5,-19.1,-6.2,0.099,-,39704.6,6269,40761,RTL; ideal clocks; worst paths E4 to E5 compare; check_floorplan failed on north macros 0.03 um past the core
place-rtl-2,RTL bfc8f68,place,-5.3,-38.5,-5.6,0.099,-,39704.6,6271,40792,RTL; macros inside the core; check_floorplan passed; scan_en unbuffered (58.9 ns slew at SE pins)
place-rtl-3,RTL bfc8f68,place,-13.3,-36.6,-6.2,0.099,-,39704.6,6295,40579,RTL; scan_en and test_mode buffered; no slew/cap/fanout violators; a fresh session on the same database reads WNS -4.0 ps
place-main,8b4b40e,place,-4.0,-30.8,-6.0,-,-,39704.6,5816,40638,main build from a clean build folder (make place THREADS=8); ideal clocks; SLVT 7.7%; signoff --early PARTIAL 5 of 5 passed
route-1-cts,RTL 8b4b40e,cts,-40.7,-1172.3,-28.0,-,-,39704.6,7190,52845,clock gates within 20 um of the centre; macro clocks joined after the tree; 1889 hold insertions (10196 buffers); clock latency 168 to 509 ps at SS; hold -11.3 ps SS and -28.0 ps FF
route-1,RTL 8b4b40e,global route,-53.1,-1705.2,18.8,0,-,39704.6,7260,53706,stopped at the flow's limit of -25 ps setup after global route; worst u_learn.u_job_gate.u_icg/ENA; no detailed route or GDS
full-1,47c7c17,cts,-146.2,-27573.7,-20.5,-,-,39704.6,-,-,RTL before freeze; tree stage stopped when hold repair reached the buffer limit (RSZ-0060 after 10217 buffers); setup -168.1 ps before repair
full-2,d2c0c45 RTL / e86d14a flow,final,-42.2,-5656,5.6,0,0,39704.6,7297.5,53278,whole sign-off: FAIL on routing (4 M4 spacing) slack clocks (port skew 43.8 ps) electrical (52 slews at SS); idle/load 10.6%; IR 1.95%; bank round trip 152.8 ps worst; 9302 + 481 hold buffers
full-3,d2c0c45 RTL / 2fa0f64 flow,global route,-26.6,-793.6,19.3,0,-,39704.6,-,-,record written during detailed routing; check macro gap and scan flop sizing; tree 10133 hold buffers (database count) and setup -0.2 ps after repair
eco-full2,d2c0c45 RTL / 3523529 flow,eco,2.2,0,5.4,-,4,39704.6,-,53292,ECO stage on full-2's routed database: 634 sizings and threshold-voltage swaps; 13 slew buffers and 1 hold buffer; SLVT 10.6%; 27 slews left on one 80-load net; the 4 M4 macro spacing violations of full-2 remain so the stage failed; 58.5 min with 8 threads in detailed route
full-4,d2c0c45 RTL / 10d346d flow (ECO and finish ec2e074),final,-34.5,-801,7.9,0,0,39704.6,7131.5,48396,whole sign-off: 23 passed; FAIL routing and clocks only on pending rows the run fixed (M4 spacing; port skew 41.2 ps) and record; open slack electrical (24 scan enable slews at FF) mutants; idle/load 8.9%; bank round trip 121.3 ps worst; 5579 hold buffers; clock groups within 22 ps
full-4b,full-4 through route / ECO 6b265ef / finish 5efb963,final,-13.2,-42.6,7.9,0,0,39704.6,7128.0,48394,SIGNOFF OPEN with 26 passed; open slack (6 endpoints) and mutants; ECO kept the clock network; 0 slews; port skew 35.8 ps; idle/load 8.9%; bank round trip 108.0 ps worst; recorded with --record
full-4c,full-4 through route / ECO and finish b344140,final,0.95,0,5.0,0,0,39704.6,7129.0,48406,SIGNOFF OPEN with 29 passed; open only mutants (25 of 30); useful skew in the ECO stage (8 delay cells) after sizing at -14.6 ps; 5582 hold buffers; idle/load 8.8%; bank round trip 107.9 ps worst; port registers 35.5 ps; recorded with --record; closing database of this record
full-5,d2c0c45 RTL / 4bbc984 flow (ECO 37ca421),final,-19.4,-51.5,5.3,0,0,39704.6,6670.3,-,make signoff from a clean build folder; first ECO attempt left 737 router violations after a DRT-1231 retry in one session; ECO in two sessions routed clean; SIGNOFF FAIL on slack (4 endpoints) and on rebuilt and record against full-4c's committed figures; 968 hold buffers after the tree and 1102 after global route (full-4: 5435 and 5579)
full-5c,full-5 through route / ECO 44d9e40,final,-14.3,-14.3,5.3,0,0,39704.6,-,-,ECO stage again on full-5's routed database with the revised useful-skew choice (6 of 7 short registers moved) and one more sizing pass; 0 router violations after the DRT-1231 restart; SIGNOFF FAIL on slack (1 endpoint) and on rebuilt and record against full-4c; own checks not waited for
full-5d,full-5 through route / ECO d9b29f1,final,2.5,0,5.3,0,0,39704.6,6670.5,43928,ECO stage on full-5's routed database with hold room counted at the data input (7 of 7 short registers moved); make signoff: SIGNOFF FAIL on electrical (17 scan enable pins at up to 327 ps at FF after the ECO rerouted their net) and on rebuilt and record against full-4c; slack passes every corner; own checks pass (idle/load 9.0%; bank round trip 166.6 ps worst)
full-5e,full-5d ECO database / electrical round 4711280,eco,2.5,0,5.3,-,0,39704.6,-,-,ECO electrical round alone on full-5d's ECO database at 6 router threads: one buffer for 35 far loads of the scan enable net; 0 slew violators; not taken through finish or sign-off
trial-cts-grt,full-5 placement / tree stage of 6277e1b plus a repair on global routes,global route,-40.4,-920.7,8.3,0,-,39704.6,-,-,trial: a second setup repair on global-route parasitics in the tree stage cut TNS from -4071 to -921 ps but left WNS at -40.4 ps (full-5: -33.6); not adopted
full-6,d2c0c45 RTL / 6277e1b flow (make restarted after routing),final,2.5,0,5.3,0,0,39704.6,6670.8,43929,make signoff THREADS=8 from a fresh clone: the closing run and the release run of 1.0; stages through routing byte for byte those of full-5; SIGNOFF FAIL on rebuilt and record against full-4c's committed abstracts and figures with every other check passing but mutants (open); after make abstracts and --record SIGNOFF OPEN (29 passed); --release SIGNOFF FAIL on the mutant score alone (30 passed); 1117 hold buffers; clock group means 340.8 to 401.3 ps at SS extracted; idle/load 9.0%; bank round trip 166.6 ps worst
mutants-1,e9619f7 (frozen RTL d2c0c45),function,-,-,-,-,-,-,-,-,signoff run --only lock/design/bench/coverage/mutants after the interface fixed the credit phase and the bench held ready to it: 26 of 30 (all) and 14 of 20 (control); mutant 11 caught by the latency run; failed only on the pending row that then had nothing under it
trial-clock-held,full-6 tree stage / route stage of 04923c6 with every clock-net driver set do-not-touch (change not committed),global route,-31.6,-4623.4,4.6,-,-,39704.6,-,-,trial: the setup repair no longer swaps the six clock tree cells to SLVT that took the south groups 25 to 43 ps early in full-6; setup at global route about unchanged (full-6: -33.6 / -4071.1); stopped before detailed routing
trial-clock-grt,full-6 tree stage / trial-clock-held plus a second clock balancing pass on global-route estimates after one detailed_placement (not committed; 4 threads),global route,-96.7,-17160.9,4.8,-,-,39704.6,-,-,trial: 140 delay cells took the global-route group means to 20.3 ps and 28.8 ps after the repairs; the repair loop reached -22.7 ps but the stage summary after the incremental route read -96.7 ps and a fresh global route of the saved database -30.7 ps (unexplained); two earlier starts stopped (RSZ-3017 with the drivers held; signal 8 in insert_buffer without a detailed placement in the session); stopped before detailed routing
full-7,d2c0c45 RTL / a0c8396 (flow of 6277e1b),final,2.5,0,5.3,0,0,39704.6,6670.8,43929,make signoff THREADS=8 from a fresh clone in one uninterrupted run: the closing run and the release run of 1.1; every stage database byte for byte that of full-6; SIGNOFF PASS (31 passed) in make signoff and again with --release; mutants 26 of 30 and 14 of 20; every own check passes; clock group means 340.8 to 401.3 ps at SS extracted; 1117 hold buffers
trial-clock-power,full-7 placed database / tree stage variants A to Q (runs/clock-power.rst; not committed; 4 threads),cts,-192.1,-100000.6,-,-,-,39704.5,-,-,trial: tree stage stopped after balancing and estimated at TT with the workload's activity (make power-estimate); clock 2.47 mW with release 1.1's stage; 2.23 without dummy loads; 2.02 with delay chains behind the gates; 1.62 with the early subtrees sized down on the correlated estimate (trial P; setup before the stage's repair on that estimate)
full-8,d2c0c45 RTL / 55d8036,final,8.9,0,4.0,0,0,39704.5,6521.9,44023,make signoff THREADS=8 from a fresh clone in one run: the first run of the release 1.2 clock tree; SIGNOFF FAIL only on rebuilt and record (the committed abstracts and figures were release 1.1's); cell power 4.68 mW (goal 4.95); setup -35.1 ps before the ECO stage; every own check passes; 1466 clock network cells; 345 delay cells; 1441 hold buffers; group means 393.8 to 454.9 ps at SS extracted
full-9,d2c0c45 RTL / a5a723b,final,8.9,0,4.0,0,0,39704.5,6521.9,44023,make signoff THREADS=8 from a fresh clone in one uninterrupted run: the release run of 1.2; every stage database up to 6_final.odb and the final netlist and abstracts byte for byte those of full-8; SIGNOFF PASS (31 passed) with the cell power goal met (4.68 mW); every own check passes
full-10,d2c0c45 RTL / f852b8d (the flow of a5a723b but for one comment),final,8.9,0,4.0,0,0,39704.5,6521.9,44023,make signoff THREADS=8 from a fresh clone in one uninterrupted run on a replacement machine (158 min): SIGNOFF PASS (31 passed) with the rebuilt abstracts equal to the committed ones and the figures equal to the record; --release on its build: SIGNOFF PASS; every own check passes; cell power 4.68 mW
trial-vt,full-10 final database / scripts/vt_recovery.tcl (not committed database; 4 threads),final,8.9,0,4.0,-,-,39704.5,-,44023,trial: 4876 of 6783 SLVT cells swapped to LVT where setup at SS keeps 15 ps and register hold at FF 10 ps; sign-off slack/power/electrical only: cell power 4.551 mW (4.680); not adopted (runs/vt-recovery.rst)
full-11,9e98aba RTL / a9f5c54,final,-14.1,-77.5,5.1,0,0,39704.5,6590.2,44577,"make signoff THREADS=12 in a fresh clone, taken up again after three flow fixes (EST-0104 in the clock balance, the route floor passed with ROUTE_SETUP_FLOOR_PS=-100, RSZ-3006 in the ECO electrical repair): first layout of the fabric reset mend; SIGNOFF FAIL on slack (-14.1 ps, 20 endpoints), clocks (port skew 48.7 ps, clock pin slew 136.9 ps at TT), rebuilt and record (committed files are release 1.2's); mutants open (25 of 30); tree stage -91.7 ps (full-8 -34.6); cell power 4.92 mW; not adopted"
full-12,9e98aba RTL / d7fc8e9,final,6.3,0,5.0,0,0,39704.5,6596.9,44715,"make signoff THREADS=12 in a fresh clone; synthesis to placement copied from full-11 (inputs unchanged), tree stage onward in one make: tree-stage useful skew (74 cells on 49 leaves), late port registers moved, driven direct sink groups; tree stage -48.5 ps (full-11 -91.7), global route repaired -10.7; SIGNOFF FAIL only on rebuilt and record (committed files release 1.2s); port skew 24.0 ps, clock slew 58.8 ps at TT; cell power 4.93 mW; every own check passes"
full-13,9e98aba RTL / 933d73c (flow of d7fc8e9),final,6.3,0,5.0,0,0,39704.5,6596.9,44715,"release run of release 1.3: make signoff THREADS=12 in a fresh clone with an empty build folder, one make without a stop (137 min); reproduces full-12 (stage figures equal, rebuilt abstracts equal to the committed ones, all 19 recorded figures equal); SIGNOFF PASS (31 passed), again with --release; every own check passes; cell power 4.93 mW, port skew 24.0 ps, clock slew 58.8 ps at TT"
