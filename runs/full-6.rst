Run full-6: the whole run from a fresh clone, and the release run of 1.0
========================================================================

``make signoff THREADS=8`` in a fresh clone with an empty build folder, on the frozen RTL of
``d2c0c45``. The clone started at ``b5cda82``. While routing ran, the checkout moved to ``6277e1b``
(the ECO stage's hold room at the data input, ``d9b29f1``, its electrical round, ``4711280``, and
records, documents and the group table of ``check-clock``), none of which changes a stage input
through routing. Make had read its recipes at the start, so it was stopped once
``6_route.odb`` was written and started again, and every stage from the ECO on ran with the
recipes and scripts of ``6277e1b``::

  make: *** [flow/flow.mk:92: build/veb/6_eco.odb] Terminated
  === make restarted at Mon Dec 21 16:38:50 UTC 2026 after routing, to read the ECO recipe of 6277e1b

Every stage's input list (the ``.inputs`` files in the build folder) is therefore that of
``6277e1b``. Slack figures rest on the typical-only SRAM views and are estimates.

Repeatability
-------------

At a fixed thread count the flow repeats exactly. The synthesized netlist and the databases of
the floorplan, grid, placement, tree and routing stages are byte for byte those of ``full-5``
(same MD5 sums), and the ECO stage logged the same changes as ``full-5d``::

  88a9a7196bc1697945a35c9c4bed264a  /var/cache/veb-runI/veb/6_route.odb
  88a9a7196bc1697945a35c9c4bed264a  /var/cache/veb-runG/veb/6_route.odb
  eco: 18 cells added, 164 resized, 382 swapped in threshold voltage, 0 removed; 1551 nets without wires, 14 of them destroyed here

Stages
------

Stage by stage, at SS where not named, with the hold buffers that each stage put in::

  clock balance: 264 delay cells, means 404.9 to 426.9 ps after
  cts before repair: slow setup wns -94.0 ps, tns -31252.4 ps
  [INFO RSZ-0032] Inserted 968 hold buffers.
  cts: slow setup wns -0.7 ps, tns -1.2 ps
  global route: slow setup wns -92.6 ps, tns -38001.1 ps
  global route repaired: slow setup wns -33.6 ps, tns -4071.1 ps
  eco before: slow setup wns -41.4 ps, tns -1895.1 ps
  eco setup pass 1: slow setup wns -17.0 ps, tns -58.6 ps
  eco: useful skew on clknet_1_1__leaf_u_rx_ingress.control_clk: 5 registers, worst capture -17.0 ps; BUFx2_ASAP7_75t_L inserted for 5 of them
  eco: useful skew on clknet_1_0__leaf_u_rx_ingress.control_clk: 2 registers, worst capture -14.4 ps; BUFx2_ASAP7_75t_L inserted for 2 of them
  eco useful skew, 2 delay cells: slow setup wns 4.6 ps, tns 0.0 ps
  [INFO RSZ-0032] Inserted 15 hold buffers.
  eco: DRT-1231 at gen_cmp\[0\].u_cmp.pending_func\[40\]$_DFFE_PP_/SI, net _01308_ for the next attempt
  eco after: slow setup wns 2.5 ps, tns 0.0 ps
  eco after: 17 slew, 0 capacitance, 0 fanout violators
  eco electrical: 35 far loads of net15447 on eco_slew_0
  eco electrical after: slow setup wns 2.5 ps, tns 0.0 ps
  eco electrical after: fast hold wns 5.3 ps, tns 0.0 ps
  eco electrical after: 0 slew, 0 capacitance, 0 fanout violators

======================================  ==========================================
figure                                  full-6
======================================  ==========================================
setup at SS, extracted (sign-off)       +2.5 ps, TNS 0
hold at FF / SS (sign-off)              +5.3 / +21.0 ps
hold buffers                            1,117 (968 tree, 134 global route, 15 ECO)
clock balancing cells                   264, group means 404.9 to 426.9 ps estimated
clock group means, extracted            340.8 to 401.3 ps at SS, 209.0 to 239.3 ps at FF
useful-skew cells                       2 (7 registers)
router violations, DRC                  0, 0
cells (without taps), cell area         43,929, 6,670.8 um2
final utilization                       55.1%
======================================  ==========================================

Synthesis to placement took 9 minutes, the tree stage 25, routing 85, the ECO stage 40 after the
restart (two router sessions after DRT-1231 and the electrical round), finish and views 6, the
sign-off command 17 and the own checks 11.

Sign-off
--------

The sign-off command in ``make signoff`` compared the run with the abstracts and figures then
committed, which were full-4c's::

  FAIL  rebuilt      1 of 3 items passed, 0 s
          fail views/veb_fast.lib: 1 entries differ from build/veb/views/veb_fast.lib: (its groups)
  PASS  electrical   13 of 13 items passed, 256 s
  PASS  slack        36 of 36 items passed, 258 s
  PASS  drc          3 of 3 items passed, 669 s
  FAIL  record       17 of 18 items passed, 0 s
          fail cell_area_um2: 6670.8, recorded as 7129 (within 143)
  SIGNOFF FAIL veb (not signed off): 28 passed; failed: rebuilt, record; open: mutants; not applicable: frozen, antenna, levels

``make abstracts`` then copied the run's LEF and Liberty models to ``views/`` (``dd583ca``; the
LEF came out unchanged), and the command ran again on the same build with ``--record``, and once
more with ``--release`` (``runs/release-1.0.rst``).

The own checks of ``make signoff``:

===================  =====================================================================
own check            result
===================  =====================================================================
xcheck               PASS
SLVT share           PASS, 13.8% (6,056 of 43,929 cells)
utilization          PASS, 52.58% at the floorplan
idle-to-load power   PASS, 9.0% (1.380 over 15.360 mW)
scan shift           PASS, 8 chains, 6,735 flops
clock                PASS, port registers +36.7 ps at SS and +25.9 ps at FF (limit 42)
bank round trip      PASS, worst slack 166.6 ps at bank 1
views read-back      PASS (the committed abstracts, full-4c's at that point)
idle access          PASS
===================  =====================================================================

What was not done
-----------------

The run was not one uninterrupted make: make was stopped after routing and started again, as
above. The views read-back of ``make signoff`` read full-4c's abstracts, which were still
committed then. Setup closes with 2.5 ps and only through the ECO stage's useful skew, and the
clock group spread after extraction (60.5 ps at SS) is far from the 20 ps aimed at.
