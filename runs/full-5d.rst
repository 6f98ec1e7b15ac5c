Run full-5d: hold room at the data input, and the electrical round after the ECO's routing
==========================================================================================

Full-5's databases through routing (frozen RTL ``d2c0c45``, ``runs/full-5.rst``) with the ECO stage
of ``d9b29f1``, then finish, views and ``make signoff THREADS=8``. The build folder held copies of
full-5's files through ``6_route.odb``; the stage inputs of those stages are unchanged on
``d9b29f1``, so make started at the ECO stage. Slack figures rest on the typical-only SRAM views and
are estimates.

Cause and fix
-------------

In full-5c the last missed register, ``u_rx_ingress.dst_waiting[2]`` at -14.3 ps, did not get a
delay cell because its hold at FF had 14.6 ps and the smallest cell takes about 11 ps of it. That
hold path is the scan input, fed straight from ``u_rx_ingress.dst_req_valid`` of the same chain::

  Startpoint: u_rx_ingress.dst_req_valid$_SDFFE_PP0P_
  Endpoint: u_rx_ingress.dst_waiting[2]$_SDFF_PP0_
       0.2  226.4 v u_rx_ingress.dst_waiting[2]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)
                       14.6   slack (MET)

A scan connection has almost a whole cycle of setup to spare, so a hold buffer on it costs
nothing. The useful-skew step now measures hold room at the register's data input only and
leaves the scan input to the hold repair that follows it (``d9b29f1``). All seven short registers
of the receive control group then moved::

  eco setup pass 1: slow setup wns -17.0 ps, tns -58.6 ps
  eco: useful skew on clknet_1_1__leaf_u_rx_ingress.control_clk: 5 registers, worst capture -17.0 ps; BUFx2_ASAP7_75t_L inserted for 5 of them
  eco: useful skew on clknet_1_0__leaf_u_rx_ingress.control_clk: 2 registers, worst capture -14.4 ps; BUFx2_ASAP7_75t_L inserted for 2 of them
  eco useful skew, 2 delay cells: slow setup wns 4.6 ps, tns 0.0 ps
  eco repaired, new nets estimated: fast hold wns 5.2 ps, tns 0.0 ps
  eco after: slow setup wns 2.5 ps, tns 0.0 ps
  eco after: fast hold wns 5.3 ps, tns 0.0 ps
  eco after: 17 slew, 0 capacitance, 0 fanout violators

Sign-off then passed setup and hold at every corner and failed on slew::

  PASS  slack        36 of 36 items passed, 258 s
  FAIL  electrical   11 of 13 items passed, 252 s
          fail slew/func/FF: 17 pins over; worst u_xbar_req.gen_stage[2].gen_copy.tag_bank[0]$_DFFE_PP_/SE 0.3268 ns (at most 0.32), gen_cmp[0].u_cmp.pending_key[423]$_DFFE_PP_/SE 0.3267 ns (at most 0.32)
  SIGNOFF FAIL veb (not signed off): 27 passed; failed: electrical, rebuilt, record; open: mutants; not applicable: frozen, antenna, levels

All 17 pins hang on one scan enable net of 56 loads, driven by a ``BUFx24`` in the middle of the
die. Its driver, wire capacitance (15.7 fF) and loads are the same as in full-5c, where the far
pins read 294 ps. The ECO resized some of its flops, so the stage destroyed the net's wires and
the router built it again, and the new route reached the far pins at 327 ps. The repair before
routing works on estimates and cannot see this.

The ECO stage now ends with an electrical round on its own extraction (``flow/eco_electrical.tcl``,
``4711280``). With the scan enable's case analysis lifted, each net with a pin over its slew
limit gets one more buffer, placed among its loads above 90% of the limit, which it then drives
alone; the changed nets are routed incrementally and extracted again. ``repair_design`` was tried
first in that place and reported both nets repaired without changing anything, since their drivers
are the largest buffers already. The round, run on full-5d's ECO database with 6 router threads
(``full-5e``)::

  eco electrical: 17 violators after routing
  eco electrical: 35 far loads of net15447 on eco_slew_0
  eco electrical after: slow setup wns 2.5 ps, tns 0.0 ps
  eco electrical after: fast hold wns 5.3 ps, tns 0.0 ps
  eco electrical after: 0 slew, 0 capacitance, 0 fanout violators
  eco electrical: 1 cells added, 1 nets rerouted, 0 router violations; 16.1 minutes

Figures
-------

==================================  ================  ================  ================
figure                              full-5c           full-5d           full-5e
==================================  ================  ================  ================
setup at SS, extracted              -14.3 ps          +2.5 ps           +2.5 ps
setup endpoints missed              1                 0                 0
hold at FF / SS                     +5.3 / not kept   +5.3 / +21.0 ps   +5.3 / +21.0 ps
useful-skew cells                   6                 7                 7
slew violators after the ECO        0                 17                0
router violations                   0                 0                 0
==================================  ================  ================  ================

The own checks of ``make signoff`` all passed on full-5d: SLVT 13.8% (6,056 of 43,928 cells),
idle-to-load power 9.0% (1.380 over 15.360 mW), scan shift through 8 chains, port registers
within their limits at SS and FF, worst bank round trip 166.6 ps (bank 1), the views read-back and
the idle access count. ``rebuilt`` and ``record`` failed against full-4c's committed views and
figures. full-5e was not taken through finish and sign-off: the whole run ``full-6`` carries both
changes.
