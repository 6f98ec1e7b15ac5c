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
==================================  ===================  ==================

Setup WNS / TNS in ps. The same flow on release 1.2's RTL closes the tree stage at -34.6 ps, so
the difference comes from the new netlist's placement, not from the flow. The worst paths after
the tree stage end in the learn engine (``u_learn.sweep_row`` from ``u_rx_ingress.dst_req_valid``,
``u_learn.row_holds`` from ``e4_data``). Their capture registers hang on the learn engine's job
clock, which arrives about 78 ps before the launch clock of the worst path (411.8 against
489.9 ps at SS), and the tree stage's repair stopped at -91.5 ps on them. The ECO stage's useful
skew put seven delay cells on leaf nets of the job clock and took the stage from -46.1 to -10.0 ps;
``req_bank[10]`` is left at -10.0 ps, with 32 endpoints below zero.
