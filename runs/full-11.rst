full-11: the first layout of the fabric reset mend
===================================================

Run ``full-11`` is ``make signoff THREADS=12`` in a fresh clone of main after the fabric reset
mend (RTL of ``9e98aba``). It did not go through in one piece: three faults of the flow that the
new netlist brought out stopped it, each was mended in a commit of its own, and ``make`` took the
run up again from the first stage whose inputs had changed. Stages before the one that changed
were kept, so the databases are those that one run of the final commit builds. From the route
stage on, the run was started with ``ROUTE_SETUP_FLOOR_PS=-100``, because global routing ended
8.4 ps below the route stage's floor of -50 ps (see below).

The bench passes all 16 runs on this RTL, and ``make ci-function`` ends open on one item, the
mutant draw over all modules (25 of 30, at least 26), listed in ``signoff/pending``
(verification plan, section Surviving mutants).

Stops and fixes
---------------

- Clock tree stage: ``[ERROR EST-0104] inconsistent parasitics state`` in the fifth round of the
  balancing. A cell stepped down earlier in the round left parasitics marked invalid, and the
  next ``insert_buffer`` refused to run. The round now inserts its buffers first and replaces
  cells after, with ``replace_cell`` (``0017fde``, ``84ab700``).
- Route stage: setup -58.4 ps after the global-route repair, below the stage's floor of -50 ps.
  The run went on with the floor at -100 ps.
- ECO stage: ``[ERROR RSZ-3006] Failed to insert buffer before loads`` on a scan enable net
  whose loads include five clock gates' SE pins, which the stage holds. The gates are released
  for that repair alone, and the stage stops if one of them is resized or moved (``881e872``,
  ``cffb4c9``, ``a9f5c54``).

The balancing change was checked on release 1.2's RTL: with it, the tree stage on the frozen RTL
of ``d2c0c45`` gives exactly ``full-8``'s figures (332, then 345 delay cells; setup -34.6 ps,
TNS -3,227.7 ps after the stage's repair), so it changes no result where the old order ran.

Timing
------

==================================  ===================  ==================
stage (slow corner)                 full-11              full-8 (1.2)
==================================  ===================  ==================
placement                           -18.2                -
tree stage, before its repair       -234.8 / -132,792    -193.5 / -99,584
tree stage                          -91.7 / -20,843      -34.6 / -3,228
global route, repaired              -58.4 / -4,330       -36.7 / -316
extracted, before the ECO stage     -48.3 / -1,789       -35.1 / -185
ECO stage, sizing                   -46.1 / -483         +8.9 / 0
ECO stage, useful skew              -10.0 / -29          (not needed)
final, extracted                    -14.1 / -78          +8.9 / 0
==================================  ===================  ==================

Setup WNS / TNS in ps. The same flow on release 1.2's RTL closes the tree stage at -34.6 ps, so
the difference comes from the new netlist's placement, not from the flow. The worst paths after
the tree stage end in the learn engine (``u_learn.sweep_row`` from ``u_rx_ingress.dst_req_valid``,
``u_learn.row_holds`` from ``e4_data``). Their capture registers hang on the learn engine's job
clock, which arrives about 78 ps before the launch clock of the worst path (411.8 against
489.9 ps at SS), and the tree stage's repair stopped at -91.5 ps on them. The ECO stage's useful
skew put seven delay cells on leaf nets of the job clock and took the stage from -46.1 to -10.0 ps;
``req_bank[10]`` was left at -10.0 ps with 32 endpoints below zero, and after the ECO route
the extracted final database misses by 14.1 ps (TNS -77.5 ps). Hold closes at +5.1 ps (FF) and
+15.6 ps (SS). The detailed router left 0 violations.

.. image:: full-11.png
   :width: 400

The routed block (``make routed-image RUN=full-11``), cells coloured by unit as in the README's
picture of release 1.2.

Verdict
-------

The sign-off command gave SIGNOFF FAIL. 26 checks passed (gatesim 24 of 24, crossings 8 of 8,
equiv, rtl, lvs, drc, electrical, power and goals 5 of 5 among them), and frozen, antenna and
levels were not applicable. These failed:

- ``slack``: setup at SS -14.1 ps, ``u_rx_ingress.dst_req_valid`` to ``req_bank[10]``, 20 of
  15,365 endpoints, TNS -77.5 ps. Hold passes.
- ``clocks``: four port registers lie up to 48.7 ps from the mean clock arrival at SS
  (``rx_dec_data[11]`` at 465.3 ps against a mean of 416.6 ps; limit 42 ps), and six clock pins
  see a slew of 136.9 ps at TT (``u_regs.request_seen``; limit 60 ps) in both modes.
- ``rebuilt`` and ``record``: the committed abstracts and figures are release 1.2's, and were not
  replaced, since this layout is not adopted.
- ``mutants`` (open, in ``signoff/pending``): 25 of 30 in the draw over all modules.

Figures of this layout: standard-cell power 4.92 mW at TT under the workload (clock 1.81,
sequential 1.63, combinational 1.48; goal 4.95), 44,577 cells, cell area 6,590.2 um2,
utilization 54.9%, IR drop 1.95%, DRC 0, router violations 0, coverage 99.8% of lines and 99.5%
of branches. The clock part rose by 0.22 mW against release 1.2, with 1,497 clock network cells
(1,466) and 363 delay cells (345).

Not done
--------

The layout is not adopted, so ``views/``, ``runs/signoff.csv`` and the README's table stay
release 1.2's, and no release run from a fresh clone was made. The next layout of this RTL must
bring the learn engine's job clock group into line with its launchers at the tree stage, and give
the six clock pins of the core end's new free-running registers (the synchronizers and the flag
beside ``u_regs.request_seen``) a buffered clock.

Own checks of ``make signoff`` on this layout: ``check-clock`` fails like the sign-off command's
port skew (port registers beyond the limit at SS), and the others pass: four-state reset
simulation (0 unknown values), SLVT 15.4% (6,847 of 44,577 cells), utilization 52.71% at the
floorplan, idle 1.395 mW over load 13.150 mW (10.6%, release 1.2: 9.0%), scan shift through 8
chains of 6,782 flops, bank round trip worst slack 170.6 ps (bank 0), both abstracts read back,
no macro access in idle.
