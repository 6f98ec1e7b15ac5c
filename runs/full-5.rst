Run full-5: the current flow from a clean build folder
======================================================

``make signoff THREADS=8`` from a clean build folder on the frozen RTL of ``d2c0c45``. The run
started on ``4c43b43``. Before each later stage began, the checkout moved to the commits that
followed (``5f37bd9``, ``b344140``, ``4bbc984``), which changed no stage input before the ECO
stage, so its synthesis through routing are those of ``4bbc984``, and its ECO stage ran the
useful-skew step of ``4bbc984``. It is the first whole run with the correlated global-route
estimate, the SDC read again on each set of parasitics and 10 ps hold margins. Slack figures
rest on the typical-only SRAM views and are estimates.

Its first attempt stopped in the ECO stage, with 737 violations left by the detailed router.
With the ECO stage split in two sessions (``37ca421``, below), ``make signoff THREADS=8`` in the
same build folder started again at the ECO stage and ran to the end.

Stages
------

::

  clock balance: 264 delay cells, means 404.9 to 426.9 ps after
  cts before repair: slow setup wns -94.0 ps, tns -31252.4 ps
  [INFO RSZ-0032] Inserted 968 hold buffers.
  cts: slow setup wns -0.7 ps, tns -1.2 ps
  global route: slow setup wns -92.6 ps, tns -38001.1 ps
  global route repaired: slow setup wns -33.6 ps, tns -4071.1 ps
  route: 0 violations left by the detailed router
  eco before: slow setup wns -41.4 ps, tns -1895.1 ps
  eco setup pass 1: slow setup wns -17.0 ps, tns -58.6 ps
  eco: useful skew on clknet_1_1__leaf_u_rx_ingress.control_clk: 5 registers, worst capture -17.0 ps; HB1xp67_ASAP7_75t_L inserted for 2 of them
  eco: useful skew on clknet_1_0__leaf_u_rx_ingress.control_clk: 2 registers, worst capture -14.4 ps; BUFx2_ASAP7_75t_L inserted for 1 of them
  eco: wires of _01308_ destroyed for DRT-1231 at gen_cmp\[0\].u_cmp.pending_func\[40\]$_DFFE_PP_/SI
  eco after: slow setup wns -19.4 ps, tns -51.5 ps
  eco: 737 violations left by the detailed router; 38.4 minutes

=====================================  ================  ================
figure                                 full-4            full-5
=====================================  ================  ================
hold buffers after the tree stage      5,435             968
hold buffers after global route        5,579             1,102
setup at CTS, after repair             not recorded      -0.7 ps
setup at global route, before repair   -56.2 ps          -92.6 ps
setup at global route, after repair    -10.9 ps          -33.6 ps
setup before the ECO stage, extracted  -36.5 ps          -41.4 ps
setup after the ECO stage, extracted   -13.2 ps          -19.4 ps (737 DRC)
=====================================  ================  ================

What it shows
-------------

The hold margins of 10 ps at the tree stage and after global route, set from the measured
difference between the estimate and extraction (``runs/correlation.rst``), cut the hold buffers
from 5,579 to 1,102, and the ECO stage then needed 13 more at FF.

The correlated estimate did not bring the route stage's figure close to extraction. Global
route read -33.6 ps after its repair and extraction -41.4 ps, 7.8 ps worse, where full-4, on the
kit's capacitance, read -10.9 and -36.5 ps. Before its repair, global route read -92.6 ps here
against -56.2 ps in full-4, so the estimate now sees most of what extraction sees, but the
repair on it gained less. Setup before the ECO stage came out 4.9 ps worse than full-4's, and the
repair at the tree stage, on placement estimates with the kit's capacitance, reached -0.7 ps
before global route lost 92 ps of it. The tree stage's repair still works on a far more
optimistic estimate than the one after it.

In the ECO stage, sizing reached -17.0 ps. The useful-skew step found room for only three of
the seven short registers in the receive control group: the others launch paths or have hold at
FF without room for the delay. The detailed router then stopped on a scan input without an
access point (DRT-1231). The stage destroyed that net's wires and ran the router again, as it
does, but the second run started from the first run's partial wiring with 7,673 violations and
settled at 737 (295 end-of-line keep-out, 229 shorts, 88 spacing) over 64 iterations.

The ECO stage now writes its repaired and placed database before detailed routing
(``6_eco_placed.odb``), and routes in a session of its own (``flow/eco_route.tcl``). After
DRT-1231 that session names the net and stops, and make starts a new one from the saved
database with the named nets' wires destroyed. On full-5 the second session routed clean::

  eco: DRT-1231 at gen_cmp\[0\].u_cmp.pending_func\[40\]$_DFFE_PP_/SI, net _01308_ for the next attempt
  eco: wires of _01308_ destroyed before routing
  [INFO DRT-0199]   Number of violations = 6936.
  [INFO DRT-0199]   Number of violations = 0.
  eco after: slow setup wns -19.4 ps, tns -51.5 ps
  eco after: fast hold wns 5.3 ps, tns 0.0 ps
  eco: 0 violations left by the detailed router; routing and extraction 15.1 minutes

Sign-off
--------

``make signoff`` then ran the sign-off command on full-5's final database::

  FAIL  rebuilt      1 of 3 items passed
          fail views/veb_fast.lib: 1 entries differ from build/veb/views/veb_fast.lib: (its groups)
  FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.019438 ns (at least 0), req_row[23]$_DFFE_PP_/QN to u_rx_ingress.dst_write[0]$_SDFFE_PP0P_/D; 4 of 15269 endpoints miss, by 0.0515 ns in all
  OPEN  mutants      1 of 2 items passed
  FAIL  record       16 of 18 items passed
          fail cell_area_um2: 6670.3, recorded as 7129 (within 143)
  SIGNOFF FAIL veb (not signed off): 27 passed; failed: slack, rebuilt, record; open: mutants; not applicable: frozen, antenna, levels

Every other check passed, DRC, LVS, routing, grid, IR drop, clocks, electrical and the bench on
the netlists among them. The committed abstracts and ``runs/signoff.csv`` are full-4c's, so
``rebuilt`` and ``record`` compare full-5 with another run and fail as they must. The cell area
is 6,670 um2 against full-4c's 7,129 um2, 6% less, mostly the 4,470 hold buffers that full-5
does not need. The own checks of the make target all passed:

===================  =====================================================================
own check            result
===================  =====================================================================
xcheck               PASS
SLVT share           PASS, 13.8% (6,056 of 43,926 cells)
utilization          PASS, 52.58% at the floorplan
idle-to-load power   PASS, 9.0% (1.380 over 15.360 mW)
scan shift           PASS, 8 chains, 6,735 flops
clock                PASS, port registers +36.7 ps at SS and +25.9 ps at FF (limit 42)
bank round trip      PASS, worst slack 166.7 ps at bank 1
views read-back      PASS (the committed abstracts, full-4c's)
idle access          PASS
===================  =====================================================================

ECO stage again: full-5c
------------------------

The useful-skew step of ``4bbc984`` picked, for each leaf, the smallest cell that lifted every
register with room for it past the margin, or else the largest cell for which any register had
room. On full-5's leaf of five receive control registers, the worst one (-17.0 ps) had room only
for the smallest cell, so the larger one won and left it behind. The step now takes the smallest
cell that leaves the best worst slack on the leaf, up to the 5 ps margin, and sizing gets one more
pass after the delay cells (``44d9e40``). ``make signoff`` in the same build folder started again
at the ECO stage::

  eco: useful skew on clknet_1_1__leaf_u_rx_ingress.control_clk: 5 registers, worst capture -17.0 ps; BUFx2_ASAP7_75t_L inserted for 5 of them
  eco: useful skew on clknet_1_0__leaf_u_rx_ingress.control_clk: 2 registers, worst capture -14.4 ps; BUFx2_ASAP7_75t_L inserted for 1 of them
  eco setup pass after useful skew: slow setup wns -13.7 ps, tns -13.7 ps
  eco after: slow setup wns -14.3 ps, tns -14.3 ps
  eco after: fast hold wns 5.3 ps, tns 0.0 ps
  eco: 0 violations left by the detailed router; routing and extraction 13.9 minutes

One register is left short: the second of its leaf has no room for the smallest delay cell,
because of its hold at FF or the paths that it launches. With 10 ps hold margins the tree and
route stages leave less hold slack than full-4's 20 ps did, and that slack is what the useful
skew spends. The router stopped on DRT-1231 at the same pin as before, and the second session
routed clean. The sign-off command then gave::

  FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.014334 ns (at least 0), req_row[23]$_DFFE_PP_/QN to u_rx_ingress.dst_waiting[2]$_SDFF_PP0_/D; 1 of 15269 endpoints miss, by 0.01433 ns in all
  SIGNOFF FAIL veb (not signed off): 27 passed; failed: slack, rebuilt, record; open: mutants; not applicable: frozen, antenna, levels

``rebuilt`` and ``record`` fail against full-4c's committed views and figures, as in full-5. The
own checks of this second pass were not waited for.

Next
----

- The tree stage repairs on an estimate that misses the global route's by 92 ps. Its estimate
  should carry the same correlated capacitance, so that the repair there works on what sign-off
  sees.
