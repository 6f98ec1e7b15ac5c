# veb: virtual Ethernet bridge lookup block

`veb` decides where every frame header of a 400 Gb/s SR-IOV NIC goes: loop back to one of the NIC's functions (the PF and up to 127 VFs), send to the wire, flood or drop. It takes one transmit and one receive header every two cycles of its 840 ps core clock, checks transmit sources against an anti-spoof table, looks both directions up in a 4,096-entry forwarding database of eight SRAM banks with SEC-DED, learns and ages source MACs, and counts per function. Control and table access use AHB-Lite on a 400 MHz fabric clock. It is one flat ASAP7 block with 19 SRAM macros, built with our own Yosys and OpenROAD Tcl flow.

![routed block of run full-13, cells coloured by unit, macros labelled](runs/routed.png)

**Release 1.3** is commit `3849756`: the layout of the fabric reset mend, signed off. A fabric reset low across a single `hclk` edge could let the next AHB read of release 1.2 complete with the abandoned access's data. One register now samples `hresetn`, and the core end of the register handshake is reset through a request and acknowledge of its own before the next access (specification, section Clocks and resets). Its RTL is `9e98aba` and its flow that of `d7fc8e9`, whose tree stage applies useful skew before its second repair, moves late port registers to a nearer leaf and drives groups of direct sinks through a buffer of their own. Run `full-13`, the release run, is `make signoff THREADS=12` in a fresh clone of `933d73c` with an empty build folder, in one run of 137 minutes: **SIGNOFF PASS** (31 passed; frozen, antenna and levels not applicable), again with `--release`, with every own check passing (`runs/full-13.rst`, `runs/release-1.3.rst`). It reproduced run `full-12`, whose abstracts in `views/` and figures in `runs/signoff.csv` the sign-off command found equal. The commits after `933d73c` change documents and records only.

**Release 1.2** is commit `a5a723b`, run `full-8`, rebuilt by runs `full-9` and `full-10` (`runs/release-1.2.rst`); **1.1** is commit `a0c8396`, run `full-7` (`runs/release-1.1.rst`). A threshold-voltage trial on `full-10`'s final database (`runs/vt-recovery.rst`, `make vt-trial`, a script that runs at commit `8f47f4f` on that database) gave 4.55 mW at unchanged slack; it is in neither release.

## Targets and measured results

Release 1.3, from run `full-13` at `933d73c` (RTL `9e98aba`), recorded in `runs/signoff.csv` by `signoff run --record` on its build, which wrote the file unchanged from run `full-12`'s. Figures at the slow corner rest on the typical-only SRAM views and are estimates.

| target (the specification's) | limit | measured | from |
|---|---|---|---|
| standard-cell power under the workload, TT | at most 4.95 mW | 4.93 mW (clock 1.84, sequential 1.60, combinational 1.49) | sign-off goals |
| core clock, setup at SS with OCV and uncertainty | 840 ps, slack at least 0 | +6.3 ps, TNS 0, after extraction (+6.4 ps before the ECO stage) | sign-off slack |
| hold at FF and SS | slack at least 0 | +5.0 ps (FF), +22.0 ps (SS), with 1,422 hold buffers | sign-off slack |
| transmit throughput | at most 2.0 cycles per header | 2.000 | sign-off bench |
| receive throughput | at most 2.0 cycles per header | 2.000 | sign-off bench |
| header-to-decision latency, uncontended | at most 10 cycles | 7 | sign-off bench |
| bank round trip | identical for every bank, at most 4 cycles | 4 cycles for every bank by construction; worst setup slack 158.2 ps (bank 1), extracted | check-bank-slack |
| idle-to-load standard-cell power | at most 15% | 10.6% (1.401 over 13.160 mW), routed netlist with its SPEF | check-power-ratio |
| SLVT share of cells | at most 35% | 15.4% (6,872 of 44,715 cells) | check-slvt |
| starting utilization, square outline | 52% | 52.71% with taps at the floorplan; 54.9% final | check-utilization |
| outline frozen at RTL freeze | at most 41,445 um2 | 41,444.8 um2 (203.58 um square) | sign-off goals |
| signal layers | M1 to M7, M8 and M9 for power | signal wire on M2 to M7 only | sign-off routing |
| static IR drop | at most 3% a rail | 1.95% (13.6 mV), fed at the M9 supply pins | sign-off ir |
| port registers from the mean clock arrival | 5% of the period or 30 ps (42 ps on clk) | 24.0 ps (clk, SS), 14.4 ps (clk, FF) | check-clock |
| clock pin slew | at most 60 ps | 58.8 ps at TT (`rx_dec_data[11]`) | sign-off clocks |
| slew, capacitance, fanout | at most 320 ps | no pin over, every mode and corner | sign-off electrical |
| DRC, LVS, routing | clean | clean, 0 router violations | sign-off drc, lvs, routing |
| cells | about 50,000, at most 100,000 | 36,482 synthesized, 44,715 final (without taps) | sign-off size |
| bench coverage | 90% lines and branches | 99.8% lines, 99.5% branches | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 14 of 20, with `veb_tb` alone as at a release | sign-off mutants |
| scan | every chain shifts | 8 chains, 6,782 flops | check-scan-shift |
| no macro access in idle | the specification's rule behind the idle limit | none outside the sweep's visits (RTL) | check-idle-access |

Release 1.3 (run `full-13`) meets every target in one whole run from an empty build folder.

Narrow or short of an aim, and why:

- Clock pin slew is 58.8 ps at TT against 60 ps, at `rx_dec_data[11]`, a port register that the tree stage moved to a nearer leaf to keep it within the port skew limit.
- Standard-cell power is 4.93 mW against the goal of 4.95 mW. The clock part rose from 1.59 mW in release 1.2 to 1.84 mW, with 104 more clock network cells and 92 more delay cells, among them the 74 cells of the tree stage's useful skew; how the rise splits among them was not measured. The threshold-voltage trial on release 1.2's layout is not in the flow.
- Setup closes by 6.3 ps at SS and hold by 5.0 ps at FF.
- The clock tree is wider than balanced: the groups' mean arrivals span 109.4 ps at SS, set by eight registers behind the result gate of `gen_cmp[0]` at 507.6 ps, whose cause was not looked into; the other 114 groups span 54.0 ps (`doc/floorplan.rst`). The tree has 437 delay cells and the block 1,422 hold buffers.
- Both mutant bars are met with no margin (26 of 30, 14 of 20). The four survivors of the draw over all modules cannot be seen at the ports as the interface specifies them (`doc/verification.rst`); survivor 24, an idle bank read, shows only at the macro pins, which the own check `make check-idle-access` watches.
- Bank count. `BANKS` = 8: as placed, full-2 has 53,278 cells and full-13 44,715, nearest the estimate of 50,000 (`runs/synth-count.rst`).
- IR drop is fed at the block's M9 supply pins. The chip's own share of the drop comes on top (`doc/integration.rst`).

## Hand-off views

`make views` builds the GDS, the final netlist, the SPEF, an SDC for each mode and the LEF abstract and Liberty models at SS and FF, each model in an OpenROAD session of its own corner, in `build/veb/views/` (it runs the flow first when needed). `make abstracts` copies the LEF and the two Liberty models to `views/`, where they are committed from run `full-12`, equal to run `full-13`'s (the LEF unchanged since `full-8`); sign-off's `rebuilt` check holds them equal to the ones just built. The Liberty models give each output only its late clock-to-output, so the chip's hold checks must take off how much earlier each output can change, which the Integration notes give for each port group under Early outputs. What the chip needs to place, clock, feed and time the block is in `doc/integration.rst`, and the macro and pin tables in `doc/floorplan_macros.rst`.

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
| `signoff/` | sign-off configuration and the locked limits (open items go in `signoff/pending`) |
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
