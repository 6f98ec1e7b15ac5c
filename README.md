# veb: virtual Ethernet bridge lookup block

`veb` decides where every frame header of a 400 Gb/s SR-IOV NIC goes: loop back to one of the NIC's functions (the PF and up to 127 VFs), send to the wire, flood or drop. It takes one transmit and one receive header every two cycles of its 840 ps core clock, checks transmit sources against an anti-spoof table, looks both directions up in a 4,096-entry forwarding database of eight SRAM banks with SEC-DED, learns and ages source MACs, and counts per function. Control and table access use AHB-Lite on a 400 MHz fabric clock. It is one flat ASAP7 block with 19 SRAM macros, built with our own Yosys and OpenROAD Tcl flow.

![routed block of run full-12, cells coloured by unit](runs/full-12.png)

**Release 1.2** is commit `a5a723b`: the frozen RTL of `d2c0c45` with the clock tree for power of `55d8036`, as run `full-8` built it with `make signoff` from a fresh clone and an empty build folder (`runs/full-8.rst`, `runs/release-1.2.rst`). It takes 4.68 mW of standard-cell power under the workload, against 5.50 mW in release 1.1 and the goal of 4.95 mW, at the same outline and RTL (`runs/clock-power.rst`). In `full-8` the sign-off command failed only on the two items that compare committed files, the abstracts and the recorded figures, which were still release 1.1's. `a5a723b` commits that run's, and on the same build the sign-off command then gives **SIGNOFF PASS** with `--release` (31 passed; frozen, antenna and levels not applicable), with every own check passing. Run `full-9`, `make signoff` in a fresh clone of `a5a723b` with an empty build folder in one run, rebuilt `full-8` byte for byte and gave **SIGNOFF PASS** (31 passed), again with `--release`, with every own check passing: release 1.2 is **signed off** (`runs/release-1.2.rst`). The previous release, **1.1**, is commit `a0c8396`, run `full-7`, signed off (`runs/release-1.1.rst`). Run `full-10` repeated the release run on a replacement machine: SIGNOFF PASS, again with `--release`. A threshold-voltage trial on its final database (`runs/vt-recovery.rst`, `make vt-trial`, a script that runs at commit `8f47f4f` on `full-10`'s database) gives 4.55 mW at unchanged slack; it is not in the release.

**Main after release 1.2** mends a fault of release 1.2: a fabric reset low across a single `hclk` edge could let the next AHB read complete with the abandoned access's data. One register now samples `hresetn`, and the core end of the register handshake is reset through a request and acknowledge of its own before the next access (specification, section Clocks and resets). All bench runs pass, the two `fabric_reset` runs included. Its layout is run `full-12` (`runs/full-12.rst`): `make signoff THREADS=12` in a fresh clone of `d7fc8e9`, with synthesis to placement taken over unchanged from run `full-11`. The tree stage now applies useful skew before its second repair, moves late port registers to a nearer leaf and drives groups of direct sinks through a buffer of their own. That took setup after the tree stage from -91.7 to -48.5 ps, and the final setup is +6.3 ps. In `make signoff` the sign-off command failed only on `rebuilt` and `record`, which compare the committed abstracts and figures, then still release 1.2's, and every own check passed. With `full-12`'s Liberty models in `views/` and its figures in `runs/signoff.csv`, the sign-off command on the same build gives **SIGNOFF PASS** (`runs/full-12.rst`). The mutant bar over all modules is met only with the extra testbench `tests/veb_aging_pair_tb.sv` (26 of 30), which catches survivor 28. At a release only the locked testbench counts, and it catches 25 of 30, so `--release` fails on mutants and main is not released. No second run from an empty build folder was made.

## Targets and measured results

Main at `d7fc8e9`, from run `full-12` (RTL `9e98aba`), recorded in `runs/signoff.csv`. Figures at the slow corner rest on the typical-only SRAM views and are estimates.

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
| mutants | 26 of 30, 14 of 20 | 26 of 30 with the extra testbench (25 with the locked testbench alone, which binds at a release), 14 of 20 | sign-off mutants |
| scan | every chain shifts | 8 chains, 6,782 flops | check-scan-shift |
| no macro access in idle | the specification's rule behind the idle limit | none outside the sweep's visits (RTL) | check-idle-access |

Release 1.2 (run `full-8`) met every target in one whole run from a clean build folder (`runs/release-1.2.rst`). The notes below are release 1.2's.

Narrow or short of an aim, and why:

- The clock tree's aims were missed. After extraction the group means spread 61.1 ps at SS (aim 25 ps), and the registers' clock arrives later and wider than in release 1.1 (mean 419.5 ps against 373.3 ps, spread 144.0 ps against 114.2 ps). The tree needs 345 delay cells (264 before) and the block 1,441 hold buffers (1,117 before). The sized subtrees are slower and more uneven inside a group, and the latest groups, which set the balancing target, were not made faster (`doc/floorplan.rst`, `runs/release-1.2.rst`).
- Power was recovered in the clock tree only. The tree stage's repair, which now reads what routing will show, swapped 2,423 cells to a faster threshold voltage, and the sequential and combinational parts rose by 0.08 mW together. Threshold voltage and size on paths with room were not tried.
- Hold at FF closes by 4.0 ps.
- Both mutant bars are met with no margin (26 of 30, 14 of 20). The four survivors of the first draw cannot be seen at the ports as the interface specifies them (`doc/verification.rst`); survivor 24, an idle bank read, shows only at the macro pins, which the own check `make check-idle-access` watches.
- Bank count. `BANKS` = 8: as placed, full-2 has 53,278 cells and full-8 44,023, nearest the estimate of 50,000 (`runs/synth-count.rst`).
- IR drop is fed at the block's M9 supply pins. The chip's own share of the drop comes on top (`doc/integration.rst`).

## Hand-off views

`make views` builds the GDS, the final netlist, the SPEF, an SDC for each mode and the LEF abstract and Liberty models at SS and FF, each model in an OpenROAD session of its own corner, in `build/veb/views/` (it runs the flow first when needed). `make abstracts` copies the LEF and the two Liberty models to `views/`, where they are committed from run `full-12` (the LEF unchanged since `full-8`); sign-off's `rebuilt` check holds them equal to the ones just built. The Liberty models give each output only its late clock-to-output, so the chip's hold checks must take off how much earlier each output can change, which the Integration notes give for each port group under Early outputs. What the chip needs to place, clock, feed and time the block is in `doc/integration.rst`, and the macro and pin tables in `doc/floorplan_macros.rst`.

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
