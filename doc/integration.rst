Integration notes
=================

``veb`` is handed to chip integration as one hard block. This note gives what the chip needs to
place it, clock it, feed it and time it. The ports and their behaviour are in the interface
document (Interface of the bridge lookup block), and the floorplan in Floorplan, power grid and
clocks.

Views
-----

``make views`` writes every hand-off view to ``build/veb/views/``, from the finished flow (it runs
the flow to GDS first when that is not built). ``make abstracts`` builds them and copies the LEF
abstract and the two Liberty models to ``views/``, where they are committed; sign-off's ``rebuilt``
check then holds the committed copies equal to the ones just built (the LEF word for word, Liberty
figures within 1% or 0.5 ps). Layout, netlist, parasitics and databases are never committed.

=======================  ============================  =======================================================
view                     file in ``build/veb/views/``  made by ``make views``
=======================  ============================  =======================================================
layout                   ``veb.gds``                   copy of the finish stage's ``6_final.gds``
netlist                  ``veb.v``                     copy of ``6_final.v``
parasitics               ``veb.spef``                  copy of ``6_final.spef``, OpenRCX with the kit's rules
constraints, functional  ``veb_func.sdc``              ``constraints/veb_func.sdc``, read on the final layout
constraints, scan shift  ``veb_shift.sdc``             ``constraints/veb_shift.sdc``, read on the final layout
abstract                 ``veb.lef``, committed        ``write_abstract_lef``, in the slow session
timing, slow             ``veb_slow.lib``, committed   ``write_timing_model``, SS corner alone
timing, fast             ``veb_fast.lib``, committed   ``write_timing_model``, FF corner alone
=======================  ============================  =======================================================

The first line of each SDC, LEF and Liberty view names ``make views``. Each comes from an OpenROAD
session of its own on ``6_final.odb`` with its parasitics, which loads one corner only
(``flow/views.tcl``). With both corners loaded, the fast model would take the slow clock-to-output
and hide hold misses at the chip level.

- The SDC of each mode is the project's SDC as sign-off reads it, written out whole by
  ``write_sdc`` at the slow corner. It needs no helper script: the port budgets name their reference
  register (``u_tx_ingress.dst_entry[76]$_DFF_P_/CLK`` for ``clk`` and
  ``u_ahb.address[11]$_DFF_P_/CLK`` for ``hclk`` in run ``full-13``). Read on the final database of run
  ``full-4b`` with its parasitics, the functional one gave sign-off's worst slacks at SS of that run
  (setup -13.2 ps, hold 36.2 ps); this comparison was not repeated on a later run. The shift one times as the
  project's SDC does in OpenSTA, whose worst setup slack at SS (4,710.6 ps) is not sign-off's
  (4,551.3 ps), most likely because OpenSTA passes no edge through a clock gate whose test enable is
  held high and leaves its registers untimed, where sign-off times them.
- The Liberty models are written from the functional SDC without its ``set_driving_cell`` lines, so
  that the driver of the clock port is not counted into every arc. They carry no derate:
  ``write_timing_model`` sets the SDC's derates aside, the 10% of the SRAM views included. The SRAMs
  have typical views only, so the SRAM part of every figure is a typical one at both corners. Each
  output has one clock-to-output table, the late one, which the chip's hold checks also read. The
  models list ``VDD`` and ``VSS`` as inputs without arcs: connect them as supplies.
- The library ``comment`` of each model gives the early and late arrival of the clock at the
  reference registers of the port budgets, at that corner and without the clock port's driver:
  ``clk`` 374.4 to 432.5 ps and ``hclk`` 100.1 to 118.4 ps at SS, 218.0 to 248.5 ps and 59.6 to
  69.8 ps at FF in run ``full-13``. The chip's registers at the other end of a link must see their clock that long after
  the block's clock pin (the late figure for setup, the early one for hold).

The fast model gives each output only its late clock-to-output, so a hold check at the chip must take
the output as changing earlier than that arc by the figure of its group under Early outputs below. The
slow model needs the same at SS.

Read-back of the abstracts
--------------------------

``make check-views`` (``scripts/views_readback.tcl``) reads the committed abstracts back in a fresh
OpenROAD session, once for each model: the kit's technology LEF and its three cell LEFs,
``views/veb.lef`` and one of ``views/veb_slow.lib`` and ``views/veb_fast.lib``. It writes a top with
``veb`` as its only instance and every signal pin on a top port of the same name, and reads the
functional SDC without its drivers, its SRAM derates and the sign-off helper. The clocks propagate
from the block's pin through the model's clock tree arcs. The port budgets count from the reference
arrival of the model's comment: the block's pin gets its clock that long before the ports, the late
figure for setup and the early one for hold. The check fails if the model cannot be read, if its pins
and the LEF's differ, or if a port is unconstrained; the clocks, ``scan_en`` and ``test_mode`` (held by
case analysis) and the ports without function under ``[[allow]]`` in ``signoff/veb.toml`` are left out.
``make check-views-bad`` feeds it the slow model without the output ``tx_hdr_ready``
(``tests/cases/views_cut_port.sed``), on which it must fail.

Worst slack of each interface group in ps, from the abstracts of run ``full-13`` (``make check-views``):

================  ====  ==========  =========  ==========  =========
group             side  setup, SS   hold, SS   setup, FF   hold, FF
================  ====  ==========  =========  ==========  =========
transmit header   in    62.0        48.2       220.4       22.0
transmit header   out   171.6       247.2      284.9       129.2
receive header    in    83.0        49.4       228.6       20.5
receive header    out   149.8       223.8      268.0       110.4
decisions         out   128.9       212.7      291.1       101.3
scan              in    140.5       58.4       267.0       29.3
scan              out   41.1        219.7      208.4       117.3
AHB-Lite          in    510.8       40.2       843.3       12.7
AHB-Lite          out   901.4       146.0      1043.6      64.4
core reset        in    (1093.0)    \-         (998.9)     \-
================  ====  ==========  =========  ==========  =========

These figures are estimates. Port by port against sign-off's on the full layout of run ``full-4b``, at SS, the
read-back gives inputs -16 to +46 ps of setup slack more (median +36) and +7 to +30 ps of hold slack
more, and outputs 16 to 21 ps of setup slack less and 27 to 48 ps of hold slack more; at FF the
differences are about half. The reasons:

- No SI and no top-level wires: the top's ports join the block's pins directly, and no crosstalk is
  computed.
- No port drivers, and no derate inside the model: the SDC's 5% derate applies at the top to the
  model's delay arcs, clock-to-output with the block's clock latency, and not to its setup and hold
  arcs, which is most of the inputs' optimism.
- One clock-to-output table, the late one, for hold as well: the outputs' hold figures are high.
- Typical-only SRAM views, at both corners and without their 10% derate.
- ``rst_n`` is bounded by ``set_max_delay -ignore_clock_latency``, which a timing model cannot
  carry: the model's arc already takes off the register's clock latency, and the top no longer
  counts the reference register's, so the core reset figure in brackets reads about two clock
  arrivals high. OpenSTA on the final database of run ``full-13`` with its parasitics and the
  functional SDC, one corner a session, gives 237.5 ps at SS and 507.3 ps at FF. ``hresetn`` has a
  port budget on ``hclk`` like the other AHB-Lite inputs. The AHB-Lite input figure is
  ``haddr[8]``; the same OpenSTA session gives 472.3 ps as the worst AHB-Lite input at SS.

Outline and pins
----------------

The die is 203.58 um square (41,444.8 um2), fixed at RTL freeze. Signal pins are on M4 on the
west and east edges and on M5 on the north and south edges. The block routes signals on M1 to M7
and carries its VDD and VSS straps on M8 and M9, and its supply pins are the M9 straps, 1.6 um
wide at a 21.6 um pitch. The chip grid must reach every M9 strap, and its share of the static IR
drop is given under Supply and IR drop below.

Clocks and port timing
----------------------

``clk`` (840 ps) enters on the south edge and ``hclk`` (2.5 ns, asynchronous to ``clk``) on the
north edge. The port budgets of the functional SDC count from the mean clock arrival at the
block's own port registers, which is given at the end of this note.

Scan runs with ``test_mode`` and ``scan_en`` high: seven chains on ``clk`` and one on ``hclk``.
The chains stay inside one clock domain, and every clock gate is open while ``scan_en`` is high.
Their lengths and ports are given under Scan chains below.

Round trip and idle power
-------------------------

The bank round trip has the same four cycles for every bank. Its setup slack at the slow corner
with extracted parasitics, from run ``full-13`` (``make check-bank-slack``), is:

====  ==============================  ===============================  ==========
bank  address, E2 to E3 (ps)          read data, E3 to E4 (ps)         round trip
====  ==============================  ===============================  ==========
0     158.3                           332.0                            158.3
1     158.2                           306.8                            158.2
2     246.2                           324.4                            246.2
3     173.7                           357.2                            173.7
4     215.4                           196.6                            196.6
5     213.7                           191.6                            191.6
6     325.6                           247.0                            247.0
7     314.9                           204.5                            204.5
====  ==============================  ===============================  ==========

The figures rest on the typical-only SRAM views, derated by 10%, and are estimates.

The idle-to-load ratio of standard-cell power in the same run, from simulated activity on the
routed netlist with its extracted parasitics (``make check-power-ratio``), is 10.6%: 1.401 mW in
idle against 13.160 mW under load, at the typical corner. The limit is 15%.

The last four sections are written from a finished run by ``make integration-figures`` (see
the first line of ``doc/integration_figures.rst``), and each names its run.

.. include:: integration_figures.rst
