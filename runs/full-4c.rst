Run full-4c: useful skew in the ECO stage closes setup
=======================================================

Full-4's databases through routing (frozen RTL ``d2c0c45``, flow ``10d346d``, ``runs/full-4.rst``)
with the ECO and finish stages of ``b344140``. The build folder held a copy of full-4's
``6_route.odb`` and the earlier stages' files, and the ECO, finish and view steps were run with
the make targets' own commands and environment at 4 threads, since the checkout's stage inputs
no longer match full-4's. The sign-off command ran first as in ``make signoff``, then with
``--record``, and the own checks ran with the make target's settings. Slack figures rest on the
typical-only SRAM views and are estimates.

Cause and fix
-------------

In full-4b the ECO stage's sizing stopped at -14.6 ps, and the block missed setup by 13.2 ps on
six receive control registers (``runs/full-4b.rst``). Their capture clock came about 46 ps before
the launch clock under the 5% OCV, while every path that these registers launch had 200 ps or
more to spare. A delay on their own clock pins therefore costs nothing elsewhere. Moving their
whole gate group was not possible, because other registers of the group launch paths with
15 ps to spare.

The ECO stage now has a useful-skew step after sizing (``flow/eco.tcl``). Every register whose
setup slack is below 5 ps is taken from its leaf net to a small buffer inserted on that net,
if the paths that it launches keep 5 ps after the buffer's delay at SS and its hold at FF keeps
5 ps after half of it. Its first version took only the registers below 0 ps, and one register at
+0.1 ps was left out and missed by 0.8 ps once routed. The second version, run here, also took
those within 5 ps. It treated a whole leaf at once, so one leaf with a register that launches a
path with 18 ps to spare was left as it was; the version committed after it (``4bbc984``) decides
register by register, and it was tried on full-4b's final database only (-13.2 to +3.3 ps before
routing, 9 cells), not through a whole ECO run.

::

  eco before: slow setup wns -36.5 ps, tns -2484.3 ps
  eco setup pass 1: slow setup wns -14.6 ps, tns -50.0 ps
  eco: useful skew on clknet_1_0__leaf_u_rx_ingress.control_clk: 2 registers, worst capture -14.6 ps, launch 395.5 ps, hold at FF 22.8 ps; BUFx2_ASAP7_75t_L inserted
  eco: useful skew on clknet_1_1__leaf_u_rx_ingress.control_clk: 5 registers, worst capture -12.7 ps, launch 211.5 ps, hold at FF 20.5 ps; BUFx2_ASAP7_75t_L inserted
  eco: useful skew on clknet_3_5_0_u_tx_ingress.src_clk: 4 registers, worst capture -0.9 ps, launch 18.2 ps, hold at FF 33.0 ps; left as it is
  eco useful skew, 8 delay cells: slow setup wns -0.9 ps, tns -1.3 ps
  eco: 16 cells added, 113 resized, 281 swapped in threshold voltage, 0 removed
  eco: 0 violations left by the detailed router; 44.2 minutes
  eco after: slow setup wns 1.0 ps, tns 0.0 ps
  eco after: fast hold wns 5.0 ps, tns 0.0 ps
  eco after: 0 slew, 0 capacitance, 0 fanout violators

The second version also put a buffer on six leaves whose registers were within the margin but
not short, because its worst capture started from 0 ps. Each has its launch and hold room
checked like the others.

================================  =======================  =======================  =======================
figure                            full-4b                  ECO, first version       full-4c
================================  =======================  =======================  =======================
setup at SS, extracted            -13.2 ps, TNS -42.6      -0.8 ps, TNS -0.8        +1.0 ps, TNS 0
hold at FF / SS                   +7.9 / +36.2 ps          +7.3 / +24.5 ps          +5.0 / +11.1 ps
useful-skew cells                 0                        3                        8
ECO changes                       4 added, 113 resized,    7 added, 113 resized,    16 added, 113 resized,
                                  281 swapped              281 swapped              281 swapped
router violations                 0                        0                        0
================================  =======================  =======================  =======================

Sign-off
--------

The first sign-off run failed only because the pending setup row had nothing left under it::

  FAIL  slack        36 of 37 items passed
          fail pending/setup/func/SS: nothing fails under the pending row veb:slack:setup/func/SS: remove the row
  OPEN  mutants      1 of 2 items passed
  SIGNOFF FAIL veb (not signed off): 29 passed; failed: slack; open: mutants; not applicable: frozen, antenna, levels

With the row removed, ``signoff run signoff/veb.toml --record`` wrote ``runs/signoff.csv``. Its
verdict is in the closing lines of this record. The figures of the first run: setup +0.95 ps and
hold +11.1 ps at SS, hold +4.97 ps at FF, shift mode setup +4,551 ps, IR drop 1.95% (13.6 mV),
0 DRC violations, 48,406 cells, 56.27% utilization, clock latency 383.3 ps and skew 88.1 ps at
SS. The committed abstracts in ``views/`` were rebuilt from this run, and ``rebuilt`` passed.

===================  =====================================================================
own check            result
===================  =====================================================================
xcheck               PASS
SLVT share           PASS, 13.1% (6,319 of 48,406 cells)
utilization          PASS, 52.58% at the floorplan; 53.74% placed, 56.27% final
idle-to-load power   PASS, 8.8% (1.375 over 15.580 mW)
scan shift           PASS, 8 chains, 6,735 flops
clock                PASS, port registers +35.5 ps at SS and +27.8 ps at FF (limit 42)
bank round trip      PASS, worst slack 107.9 ps at bank 5
views read-back      PASS at SS and FF
===================  =====================================================================

The idle access check reads the RTL only and ran in CI on ``4241e17``, not on this run.

Clock tree and hold buffers
---------------------------

The tree is full-4's. Its gate groups' mean arrivals span 404.9 to 426.9 ps at SS with 264
balancing cells. The final database holds 5,582 hold buffers (5,435 from the tree stage, the
rest from global route and the ECO stage, 4 of them in this ECO) and the 8 useful-skew buffers.

What was not done
-----------------

This run is not one ``make signoff`` from a clean build folder. Its stages through routing ran on
the flow of ``10d346d``, and the route stage of the current flow, with the correlated estimate
and 10 ps hold margins, has run only in ``full-5``.
