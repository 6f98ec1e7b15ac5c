# veb: virtual Ethernet bridge lookup block

`veb` decides where every frame header of a 400 Gb/s SR-IOV NIC goes: loop back to one of the NIC's functions (the PF and up to 127 VFs), send to the wire, flood or drop. It takes one transmit and one receive header every two cycles of its 840 ps core clock, checks transmit sources against an anti-spoof table, looks both directions up in a 4,096-entry forwarding database of eight SRAM banks with SEC-DED, learns and ages source MACs, and counts per function. Control and table access use AHB-Lite on a 400 MHz fabric clock. It is one flat ASAP7 block with 19 SRAM macros, built with our own Yosys and OpenROAD Tcl flow.

![routed block, cells coloured by unit](runs/routed.png)

The design is **not signed off**. The best run, `full-4c` (full-4's routed database through the ECO stage of `b344140`), gives SIGNOFF OPEN: every check passes, setup and hold at every corner and DRC, LVS, routing, grid, IR drop, clocks and the bench on the netlists among them, except the mutant score, which is 25 of 30 against 26 and stands open in `signoff/pending`. Every own check passes on it. It is not one `make signoff` from a clean build folder: its stages through routing ran on the flow of `10d346d` (see Open, and why).

## Targets and measured results

Figures at the slow corner rest on the typical-only SRAM views and are estimates. "Run" names the record in `runs/`. `full-4` ran the frozen RTL of `d2c0c45` with the flow of `10d346d` through routing; `full-4c` took full-4's routed database through the ECO, finish and view steps of `b344140`, and its sign-off figures were recorded in `runs/signoff.csv`.

| target (the specification's) | limit | measured | run (commit) |
|---|---|---|---|
| core clock, setup at SS with OCV and uncertainty | 840 ps, slack at least 0 | +0.95 ps after extraction (-36.5 ps before the ECO stage, -14.6 ps after its sizing) | full-4c (d2c0c45, 10d346d, b344140) |
| hold at FF and SS | slack at least 0 | +5.0 ps (FF), +11.1 ps (SS), with 5,582 hold buffers | full-4c |
| transmit throughput | at most 2.0 cycles per header | 2.000 | sign-off bench, full-4c |
| receive throughput | at most 2.0 cycles per header | 2.000 | sign-off bench, full-4c |
| header-to-decision latency, uncontended | at most 10 cycles | 7 | sign-off bench, full-4c |
| bank round trip | identical for every bank, at most 4 cycles | 4 cycles for every bank by construction; worst setup slack 107.9 ps (bank 5), extracted | check-bank-slack, full-4c |
| idle-to-load standard-cell power | at most 15% | 8.8% (1.375 over 15.580 mW), routed netlist with its SPEF | check-power-ratio, full-4c |
| SLVT share of cells | at most 35% | 13.1% | check-slvt, full-4c |
| starting utilization, square outline | 52% | 52.58% with taps at the floorplan; 56.27% final | check-utilization, full-4c |
| outline frozen at RTL freeze | at most 41,445 um2 | 41,444.8 um2 (203.58 um square) | sign-off goals, full-4c |
| signal layers | M1 to M7, M8 and M9 for power | signal wire on M2 to M7 only | sign-off routing, full-4c |
| static IR drop | at most 3% a rail | 1.95% (13.6 mV), fed at the M9 supply pins | sign-off ir, full-4c |
| port registers from the mean clock arrival | 5% of the period or 30 ps (42 ps on clk) | 35.5 ps (clk, SS), 27.8 ps (clk, FF) | check-clock, full-4c |
| slew, capacitance, fanout | at most 320 ps | no pin over, every mode and corner | sign-off electrical, full-4c |
| DRC, LVS, routing | clean | clean | sign-off drc, lvs, routing, full-4c |
| cells | about 50,000, at most 100,000 | 36,253 synthesized, 48,406 final (without taps) | full-4c |
| bench coverage | 90% lines and branches | 99.6% lines, 99.3% branches | sign-off coverage, full-4c |
| mutants | 26 of 30, 14 of 20 | 25 of 30, 14 of 20: **open** | sign-off mutants, full-4c |
| scan | every chain shifts | 8 chains, 6,735 flops | check-scan-shift, full-4c |
| no macro access in idle | the specification's rule behind the idle limit | none outside the sweep's visits (RTL) | check-idle-access, CI on 4241e17 |

Open, and why:

- Mutants: 25 of 30 against 26, after three attempts. By reasoning, none of the five survivors can be seen at the ports as the interface specifies them: survivor 6 needs a counter queue depth that traffic does not reach, survivor 11 moves ready only where the interface leaves the order free, two leave every port trace unchanged, and survivor 24 breaks the rule that no macro is accessed without a request, which shows only at the macro pins. A monitor of those pins catches it, but the sign-off design check refuses a bench that reaches inside the design, so the monitor runs as the own check `make check-idle-access` (`doc/verification.rst`, `signoff/pending`).
- full-4c is not a clean whole run. Setup closes only through the ECO stage's useful skew (`runs/full-4c.rst`), on a routed database of the flow of `10d346d`. The current flow's own whole run, `full-5` (`make signoff` from a clean build folder, `runs/full-5.rst`), gives SIGNOFF FAIL: setup -19.4 ps on 4 endpoints of the same receive control group after its ECO stage (-41.4 ps before it, where full-4 read -36.5 ps), and `rebuilt` and `record` compare it with full-4c's committed views and figures. With the revised useful-skew step of `44d9e40` its ECO stage reaches -14.3 ps on one endpoint (`full-5c`). It needs 1,102 hold buffers where full-4 needed 5,579, and that smaller hold slack at FF is what leaves the last register without room for a delay cell.
- Release 1.0 has not been made: it needs a whole `make signoff` from a fresh clone that closes, and no whole run of the current flow does yet.
- The gated subtrees are balanced to within 22 ps of each other at SS by a measured step after the tree (`runs/cts-balance.rst`), but the insertion delay did not come down: the latest groups (the bank macro gates and the learn engine's entry group) set it.
- Bank count. `BANKS` = 8: as placed, full-2 has 53,278 cells and full-4c 48,406, nearest the estimate of 50,000 (`runs/synth-count.rst`).
- IR drop is fed at the block's M9 supply pins. The chip's own share of the drop comes on top (`doc/integration.rst`).

## RTL freeze

The RTL is frozen at commit `d2c0c45`. The floorplan of that RTL at the specification's 52% starting utilization gave a die of 203.58 um x 203.58 um (41,444.8 um2) around a core of 199.26 um x 199.26 um (39,704.5 um2), and the floorplan stage keeps this outline for every later netlist (`runs/rtl-freeze.rst`). After the freeze, an RTL change names in its commit the report, review or failing test that calls for it.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `veb.sv` is the top |
| `tb/`, `model/ref/` | self-checking testbench and its reference model |
| `model/murphi/` | Murphi models of the learn and lookup protocol (`make model`, outside CI) |
| `model/macros/` | behavioural models of the SRAM macros |
| `constraints/` | SDC of the functional and the scan shift mode |
| `views/` | hand-off abstracts: the LEF and the Liberty models at SS and FF (`make abstracts`, `doc/integration.rst`) |
| `flow/` | synthesis, floorplan, power grid, placement, clock tree, routing, ECO repair and finishing, one Tcl script per stage, driven by `make` |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, floorplan, learn engine, protocol model, verification plan, design review, project checks, integration notes |
| `runs/` | table of runs, a record of each run that decided something, pictures |
| `tests/cases/` | inputs that the project's checks must reject |
| `tests/faults/` | deliberate RTL bugs that sign-off plants (`[[fault]]` in `signoff/veb.toml`); the bench must catch each |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. `make model` also needs Debian's `rumur`. `.ci/run` installs the Debian packages that the make files call (`make`, `jq`).

## Test

    bash .ci/run

It runs `signoff run signoff/veb.toml --only lock,design,bench,coverage,mutants`, the flow through placement (`make place BUILD=build/ci`), the floorplan check and its bad input, `signoff run --early` on the placed database, the read-back of the committed abstracts with its bad input (`make check-views`, `make check-views-bad`), and the count of macro accesses in idle with its bad input (`make check-idle-access`, `make check-idle-access-bad`).

Other targets: `make bench` (design and bench only), `make synth`, `make floorplan`, `make pdn`, `make place`, `make cts`, `make route`, `make eco`, `make finish`, `make views`, `make abstracts` (renews the committed `views/` from the views just built), `make early`, `make check-floorplan`, `make checks` (the project's own checks, see doc/checks.rst), `make model`, and `make signoff`, which rebuilds everything to GDS and runs the sign-off command and the own checks. From a finished run, which they only read, `make floorplan-macros`, `make integration-figures` and `make routed-image` (with `RUN=NAME`, `RUN_DIR` for its `6_final.odb` and `6_final.spef`, and `SIGNOFF_DIR` for the sign-off command's output) write the macro and pin tables of `doc/floorplan_macros.rst`, the IR drop, scan and clock figures of `doc/integration_figures.rst`, and `runs/routed.png` with the macros labelled (`scripts/figures.mk`).
