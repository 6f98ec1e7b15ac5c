# veb: virtual Ethernet bridge lookup block

`veb` decides where every frame header of a 400 Gb/s SR-IOV NIC goes: loop back to one of the NIC's functions (the PF and up to 127 VFs), send to the wire, flood or drop. It takes one transmit and one receive header every two cycles of its 840 ps core clock, checks transmit sources against an anti-spoof table, looks both directions up in a 4,096-entry forwarding database of eight SRAM banks with SEC-DED, learns and ages source MACs, and counts per function. Control and table access use AHB-Lite on a 400 MHz fabric clock. It is one flat ASAP7 block with 19 SRAM macros, built with our own Yosys and OpenROAD Tcl flow.

![routed block, cells coloured by unit](runs/routed.png)

**Release 1.1** is commit `a0c8396`, the frozen RTL of `d2c0c45` with the flow of `6277e1b`, as run `full-7` built it with `make signoff` from a fresh clone and an empty build folder, in one run (`runs/full-7.rst`, `runs/release-1.1.rst`). Release 1.1 is **signed off**: the sign-off command gives SIGNOFF PASS (31 passed; frozen, antenna and levels not applicable), in `make signoff` and again with `--release`, and every own check passes. Its layout and figures are byte for byte those of release 1.0 (`889fdec`, run `full-6`), which was not signed off because its mutant score was 25 of 30. The interface specification now fixes the edges at which a link gains its credits, and the bench holds ready to them (`runs/mutants.rst`).

## Targets and measured results

From run `full-7` (frozen RTL `d2c0c45`, flow of `6277e1b`, commit `a0c8396`), whose figures equal those of `full-6` recorded in `runs/signoff.csv`. Figures at the slow corner rest on the typical-only SRAM views and are estimates.

| target (the specification's) | limit | measured | from |
|---|---|---|---|
| core clock, setup at SS with OCV and uncertainty | 840 ps, slack at least 0 | +2.5 ps, TNS 0, after extraction (-41.4 ps before the ECO stage, -17.0 ps after its sizing) | sign-off slack |
| hold at FF and SS | slack at least 0 | +5.3 ps (FF), +21.0 ps (SS), with 1,117 hold buffers | sign-off slack |
| transmit throughput | at most 2.0 cycles per header | 2.000 | sign-off bench |
| receive throughput | at most 2.0 cycles per header | 2.000 | sign-off bench |
| header-to-decision latency, uncontended | at most 10 cycles | 7 | sign-off bench |
| bank round trip | identical for every bank, at most 4 cycles | 4 cycles for every bank by construction; worst setup slack 166.6 ps (bank 1), extracted | check-bank-slack |
| idle-to-load standard-cell power | at most 15% | 9.0% (1.380 over 15.360 mW), routed netlist with its SPEF | check-power-ratio |
| SLVT share of cells | at most 35% | 13.8% (6,056 of 43,929 cells) | check-slvt |
| starting utilization, square outline | 52% | 52.58% with taps at the floorplan; 55.1% final | check-utilization |
| outline frozen at RTL freeze | at most 41,445 um2 | 41,444.8 um2 (203.58 um square) | sign-off goals |
| signal layers | M1 to M7, M8 and M9 for power | signal wire on M2 to M7 only | sign-off routing |
| static IR drop | at most 3% a rail | 1.95% (13.6 mV), fed at the M9 supply pins | sign-off ir |
| port registers from the mean clock arrival | 5% of the period or 30 ps (42 ps on clk) | 36.7 ps (clk, SS), 25.9 ps (clk, FF) | check-clock |
| slew, capacitance, fanout | at most 320 ps | no pin over, every mode and corner | sign-off electrical |
| DRC, LVS, routing | clean | clean, 0 router violations | sign-off drc, lvs, routing |
| cells | about 50,000, at most 100,000 | 36,253 synthesized, 43,929 final (without taps) | sign-off size |
| bench coverage | 90% lines and branches | 99.6% lines, 99.3% branches | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 14 of 20 | sign-off mutants |
| scan | every chain shifts | 8 chains, 6,735 flops | check-scan-shift |
| no macro access in idle | the specification's rule behind the idle limit | none outside the sweep's visits (RTL) | check-idle-access |

Closed: every target of the table, in one whole run from a clean build folder.

Narrow or short of an aim, and why:

- Setup closes only through the ECO stage. Sizing on the extracted parasitics leaves seven receive control registers up to 17 ps short, and a delay cell on their own clock pins (useful skew, two cells) closes them (`runs/full-5d.rst`). Before the ECO stage the block misses by 41.4 ps. The global-route repair stops at about -33 ps on the paths into the bank request registers, and a second repair pass did not move it (`runs/trial-cts-grt.rst`).
- The gated subtrees are balanced to 20 ps on placement estimates, but after routing their mean arrivals at SS span 340.8 to 401.3 ps (`make check-clock`), against an aim of 20 ps. About 23 ps of it comes from the route stage's setup repair, which swaps six clock tree cells to SLVT; the rest is estimate error, largest in four central groups. Holding the clock cells out of the repairs and a second balancing pass on global-route estimates were tried up to global routing and not adopted (`runs/clock-spread.rst`, `doc/floorplan.rst`). The insertion delay did not come down.
- Both mutant bars are met with no margin (26 of 30, 14 of 20). The four survivors of the first draw cannot be seen at the ports as the interface specifies them (`doc/verification.rst`); survivor 24, an idle bank read, shows only at the macro pins, which the own check `make check-idle-access` watches.
- Bank count. `BANKS` = 8: as placed, full-2 has 53,278 cells and full-6 43,929, nearest the estimate of 50,000 (`runs/synth-count.rst`).
- IR drop is fed at the block's M9 supply pins. The chip's own share of the drop comes on top (`doc/integration.rst`).

## Hand-off views

`make views` builds the GDS, the final netlist, the SPEF, an SDC for each mode and the LEF abstract and Liberty models at SS and FF, each model in an OpenROAD session of its own corner, in `build/veb/views/` (it runs the flow first when needed). `make abstracts` copies the LEF and the two Liberty models to `views/`, where they are committed from run `full-6` and equal those of `full-7`; sign-off's `rebuilt` check holds them equal to the ones just built. What the chip needs to place, clock, feed and time the block is in `doc/integration.rst`, and the macro and pin tables in `doc/floorplan_macros.rst`.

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
| `signoff/` | sign-off configuration and the locked limits (open items go in `signoff/pending`, empty since release 1.1) |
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
