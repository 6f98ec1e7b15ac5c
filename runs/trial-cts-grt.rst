Trial: a second setup repair on global-route parasitics in the tree stage
=========================================================================

In full-5 the tree stage's repair, on placement estimates, ended at -0.7 ps, and global route then
read -92.6 ps. Its own repair reached -33.6 ps, mostly by sizing and threshold-voltage swaps (13
buffers), and the paths that it could not fix end in the bank request registers at the centre
(``req_key[*]``) and the compare results. The trial asked whether repairing once more on
global-route parasitics, already in the tree stage, would start the route stage closer.

The trial's tree stage ran ``flow/cts.tcl`` of ``6277e1b`` with one addition after its repair:
global route, ``estimate_parasitics -global_routing``, ``repair_timing -setup -setup_margin 25``,
legalisation and an incremental global route. It started from full-5's placed database, with 6
threads, and the route stage stopped after its own repair (``ROUTE_SETUP_FLOOR_PS=1000``). The
change was not committed to the flow.

::

  cts global route: slow setup wns -92.6 ps, tns -38001.1 ps
  cts global route repaired: slow setup wns -31.7 ps, tns -4627.0 ps
  global route: slow setup wns -40.0 ps, tns -6469.1 ps
  global route repaired: slow setup wns -40.4 ps, tns -920.7 ps
  global route repaired: fast hold wns 8.3 ps, tns 0.0 ps

==================================  ===================  ===================
figure at global route, repaired    full-5               trial
==================================  ===================  ===================
setup WNS at SS                     -33.6 ps             -40.4 ps
setup TNS at SS                     -4,071 ps            -921 ps
hold at FF                          +4.6 ps              +8.3 ps
hold buffers after the tree stage   968                  968
==================================  ===================  ===================

The second repair cut the total negative slack to a quarter, but not the worst path, which came
out 6.8 ps worse. Sizing on global-route parasitics stops at about -32 to -40 ps on the same
class of paths however often it runs, so the worst paths need a change of structure or clocking,
not more repair passes. The flow keeps one repair in each stage, and the ECO stage's useful skew
closes the rest (``runs/full-5d.rst``).
