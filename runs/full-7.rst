Run full-7: the closing run, signed off
=======================================

``make signoff THREADS=8`` in a fresh clone of ``a0c8396`` with an empty build folder, on the
frozen RTL of ``d2c0c45`` and the flow of ``6277e1b``. It ran once from start to end, without a
stop, from 20:45 to 23:26. Against release 1.0, only the interface specification (the
credit phase), the bench's credit check and the removal of the pending mutant row had changed,
none of which is a stage input. Slack figures rest on the typical-only SRAM views and are
estimates.

A clone of ``04923c6`` started earlier was stopped by mistake while it routed, was started
again and then stopped for good to leave its cores to this run. It decided nothing.

Repeatability
-------------

The flow again repeated exactly at eight threads. The synthesized netlist, the databases of every
stage up to the final one, the final netlist and the Liberty models are byte for byte those of
``full-6``; the GDS and the SPEF differ only in their headers' dates::

  88a9a7196bc1697945a35c9c4bed264a  build/veb/6_route.odb (full-6: the same)
  7d0523e5a4a6d5d0f0dcc6654ef0a212  build/veb/6_final.odb (full-6: the same)
  eco: 18 cells added, 164 resized, 382 swapped in threshold voltage, 0 removed; 1551 nets without wires, 14 of them destroyed here

Every figure of ``full-6`` (``runs/full-6.rst``) therefore holds for this run: setup +2.5 ps and
TNS 0 at SS, hold +5.3 ps at FF and +21.0 ps at SS, DRC 0, router violations 0, 1,117 hold
buffers (968 in the tree stage, 134 at global route, 15 in the ECO stage), clock group means
340.8 to 401.3 ps at SS after extraction, 43,929 cells.

Sign-off
--------

The sign-off command in ``make signoff``::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      3 of 3 items passed, 0 s
  PASS  size         2 of 2 items passed, 20 s
  PASS  structure    7 of 7 items passed, 22 s
  N/A   antenna      the kit has no antenna rules
  PASS  crossings    9 of 9 items passed, 59 s
  PASS  equiv        6 of 6 items passed, 70 s
  PASS  design       14 of 14 items passed, 74 s
  PASS  bench        15 of 15 items passed, 78 s
  PASS  coverage     3 of 3 items passed, 88 s
  PASS  placement    4 of 4 items passed, 132 s
  PASS  grid         7 of 7 items passed, 162 s
  PASS  lvs          7 of 7 items passed, 205 s
  PASS  electrical   13 of 13 items passed, 231 s
  PASS  parasitics   3 of 3 items passed, 233 s
  PASS  corners      11 of 11 items passed, 233 s
  PASS  slack        36 of 36 items passed, 234 s
  PASS  gatesim      22 of 22 items passed, 247 s
  PASS  macros       19 of 19 items passed, 271 s
  PASS  power        4 of 4 items passed, 280 s
  PASS  routing      6 of 6 items passed, 359 s
  PASS  ir           2 of 2 items passed, 437 s
  PASS  drc          3 of 3 items passed, 485 s
  PASS  mutants      2 of 2 items passed, 531 s
  PASS  rtl          6 of 6 items passed, 565 s
  PASS  constrained  19 of 19 items passed, 741 s
  PASS  clocks       16 of 16 items passed, 741 s
  PASS  exceptions   3 of 3 items passed, 741 s
  PASS  sdc          21 of 21 items passed, 742 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       7 of 7 items passed, 88 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS veb: 31 passed; not applicable: frozen, antenna, levels

The mutant score is the only check whose result changed from ``full-6``::

  PASS  mutants      2 of 2 items passed, 531 s
    all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
    control: 70 % (at least 70), 14 of 20 caught (1 others proved equivalent)

The DRC note again reads that the deck ran on 89 of the die's 441 windows.

The own checks of ``make signoff`` all passed, and ``make signoff`` ended without an error::

  xcheck: PASS 0 unknown values in 107 samples from core cycle 300 on, link outputs known from cycl...
  slvt_share: PASS 13.8% SLVT (6056 of 43929 standard cells; LVT 14351, RVT 23522), limit 35%, buil...
  utilization: PASS 52.58% (44680 cells 5910.3 um2, 19 macros 14967.7 um2, core 39704.5 um2) in bui...
  power_ratio: PASS idle 1.380 mW over load 15.360 mW = 9.0%, limit 15%, netlist build/veb/6_final....
  scan_shift: PASS 8 chains, 6735 flops, each pattern out after exactly its chain length, build/veb...
  clock_report: PASS every port register within its limit of the mean arrival, slow corner
  clock_report: PASS every port register within its limit of the mean arrival, fast corner
  bank_slack: PASS worst round trip slack 166.6 ps at bank 1, parasitics extracted
  views_readback: PASS the model reads back, its pins are the LEF's and every port is constrained
  views_readback: PASS the model reads back, its pins are the LEF's and every port is constrained
  idle_access: PASS 97 idle windows of 42564 cycles in +test=aging, 97 with the sweep running (SWEE...

``signoff run signoff/veb.toml --release`` on the same build folder then gave the same 31 passes
and ``SIGNOFF PASS veb: 31 passed; not applicable: frozen, antenna, levels``, with the mutant score
again at 26 of 30 and 14 of 20. The macro table, the integration figures and ``runs/routed.png``
were written again from this run (``make floorplan-macros integration-figures routed-image
RUN=full-7``); only the run's name changed in them. The abstracts in ``views/`` from ``full-6``
equal this run's, and ``rebuilt`` passed on them.

Still open, though not a failed check: setup closes by 2.5 ps and only through the ECO stage's
useful skew, and the clock group means spread 60.5 ps after extraction against an aim of 20 ps
(run record on the clock group spread).
