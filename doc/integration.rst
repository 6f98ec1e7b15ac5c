Integration notes
=================

``veb`` is handed to chip integration as one hard block. This note gives what the chip needs to
place it, clock it, feed it and time it. The ports and their behaviour are in the interface
document (Interface of the bridge lookup block), and the floorplan in Floorplan, power grid and
clocks.

Views
-----

``make views`` builds every view from a clean checkout, after the flow to GDS.

======================  =====================================  =========================================
view                    file                                   made by
======================  =====================================  =========================================
layout                  ``build/veb/6_final.gds``              ``make finish``, the platform's layer map
netlist                 ``build/veb/6_final.v``                ``make finish``
parasitics              ``build/veb/6_final.spef``             ``make finish``, OpenRCX with the kit's rules
constraints             ``build/veb/6_final.sdc``              ``make finish``, from the functional SDC
abstract                ``build/veb/views/veb.lef``            ``make views``
timing, slow            ``build/veb/views/veb_slow.lib``       ``make views``, SS corner alone
timing, fast            ``build/veb/views/veb_fast.lib``       ``make views``, FF corner alone
======================  =====================================  =========================================

Each Liberty view is written in a session that loads only its own corner. With both corners
loaded, the fast view would take the slow clock-to-output and hide hold misses at the chip level.
The views are written from the functional SDC without its ``set_driving_cell`` lines, so that the
driver of the clock port is not counted into every arc.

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
with extracted parasitics, from run ``full-4b`` (``make check-bank-slack``), is:

====  ==============================  ===============================  ==========
bank  address, E2 to E3 (ps)          read data, E3 to E4 (ps)         round trip
====  ==============================  ===============================  ==========
0     172.3                           297.3                            172.3
1     164.3                           283.0                            164.3
2     179.2                           301.7                            179.2
3     205.4                           315.5                            205.4
4     108.4                           210.7                            108.4
5     108.0                           183.1                            108.0
6     263.9                           272.4                            263.9
7     260.5                           231.4                            231.4
====  ==============================  ===============================  ==========

The figures rest on the typical-only SRAM views, derated by 10%, and are estimates.

The idle-to-load ratio of standard-cell power in the same run, from simulated activity on the
routed netlist with its extracted parasitics (``make check-power-ratio``), is 8.9%: 1.385 mW in
idle against 15.570 mW under load, at the typical corner. The limit is 15%.

The last three sections are written from a finished run by ``make integration-figures`` (see
the first line of ``doc/integration_figures.rst``), and each names its run.

.. include:: integration_figures.rst
