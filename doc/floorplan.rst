Floorplan, power grid and clocks
================================

The block is a square with the eight table banks in its four corners and a cross of logic
between them. Each corner holds a group of two banks. The crossbars, the return registers, the
compare stage and the learn engine sit where the arms of the cross meet, the transmit ingress
and the anti-spoof table in the west arm, the receive ingress in the east arm, the AHB-Lite slave
and the registers in the north arm, and the counter macros in the south arm. The header links
therefore enter where their logic is, and every bank is the same distance from the centre.

The scripts place every macro by its master and its bank number (the ``gen_bank[N]`` part of its
instance name), so the floorplan does not depend on the RTL's instance names. The figures below
come from the run ``place-rtl-2`` (see runs/). Slack figures rest on the typical-only SRAM views
and are estimates. The picture runs/placed.png is drawn from the placed database by
scripts/placed_image.tcl (``make placed-image``), with the cells coloured by unit. The script now
also labels each macro with its bank number or its name, and ``make routed-image`` draws
runs/routed.png the same way from a finished run (``full-13``); runs/placed.png predates the labels.

Outline
-------

The core is sized at the floorplan stage from the synthesized netlist after the flip-flops have
been swapped for scan flip-flops, so that scan does not raise the utilization later.

==========================================  ==============
Item                                        Value
==========================================  ==============
Standard cells after the scan swap          5,582 um2
Macros (8 + 8 + 1 + 2)                      14,968 um2
Target utilization                          52%
Core side, sqrt((5,582 + 14,968) / 0.52)    198.8 um
Core side, rounded up to two rows (0.54)    199.26 um
Core margin on each side                    2.16 um
Die side                                    203.58 um
Utilization, cells and macros               51.8%
Utilization with the tap cells              52.4%
==========================================  ==============

For example, if synthesis gives 1,000 um2 more cells, the side grows by about 2.3 um. The
horizontal arm is 31.26 um high (the core side less two 84 um data macros), and the floorplan
script stops if it can no longer hold the anti-spoof table with its gaps.

Bank groups
-----------

Banks 2g and 2g+1 form group g: group 0 is north-west, 1 north-east, 2 south-west and 3
south-east. From the outline inwards, a group has three columns: the odd bank's 256x128 macro,
a column with both banks' 256x32 macros, and the even bank's 256x128 macro. Each column is
followed by a pin channel, so every bank's two macros stand side by side. The even bank's 256x32
macro sits on the half nearer the horizontal centre line, 0.288 um from the odd bank's. The gap
is there because the ``rd_out[0]`` pin lies 0.048 um above the macro's bottom edge: with the two
macros abutting, the wire from that pin broke M4 spacing to the macro below in every group, and
the router could not remove it (run ``full-2``).

All fakeram pins are on the macro's left edge. West macros are mirrored (MY) and east macros
stay R0, so every pin edge faces the vertical centre line and the groups are mirror images of
each other.

=============================================  ==============
Item                                           Value
=============================================  ==============
Group width, 16.72 + 5.4 + 8.36 + 5.4 + 16.72  52.6 um
Group height                                   84.29 um (check column)
Vertical arm, 199.26 - 2 x 52.6                94.06 um
Inner data macro pin edge from centre line     47.0 um
Check column pin edge from centre line         69.2 um
Outer data macro pin edge from centre line     82.9 um
Macros' distance from horizontal centre        15.6 to 99.6 um
Group centre from die centre                   93.3 um
=============================================  ==============

The longest bank wire therefore runs from the centre to the far end of an outer data macro, about
183 um in x plus y, and the shortest to the near end of an inner one, about 63 um. The outer
(odd) banks set the round trip.

Channels and keep-outs
----------------------

Each macro keeps 1.08 um on its sides and 0.54 um above and below free of rows. The 5.4 um in
front of each pin edge is a soft placement blockage: global placement keeps logic out of it, and
legalization can still put buffers there. It must hold the hold buffers of the macro inputs
(about five for each of the 138 inputs of a 256x128 macro, 50 um2 at most) and the pin access
on M4. Signals leave the channel on M5 and cross the inner columns on M5 to M7, since the macros
block only M1 to M4.

The anti-spoof table is mirrored, flush with the inner column of the south-west group and 2.16 um
above it. The two counter macros stand on the south edge, 21.6 um apart on both sides of the
centre line, with their pins facing each other across that gap.

Rows are cut around the macros, and a tap cell is placed every 25 um of each row (the kit allows
30 um), with tap cells as end caps, so the short rows in the channels keep their taps.

Pins
----

===========  ======================================================  ======================
Edge         Ports                                                   Span
===========  ======================================================  ======================
west         ``tx_hdr_*``, ``rx_dec_*`` (195)                        horizontal arm
east         ``rx_hdr_*``, ``tx_dec_*`` (195)                        horizontal arm
north        ``hclk``, ``hresetn`` and the AHB-Lite signals (95)     vertical arm
south        ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, scan    vertical arm, west of
             ports (20)                                              the counter macros
===========  ======================================================  ======================

Signal pins are on M4 on the west and east edges and on M5 on the north and south edges.

Macros and pins as placed
-------------------------

The tables below are written from a finished database by ``make floorplan-macros`` (see the
first line of ``doc/floorplan_macros.rst``). They show why the groups sit where they do. The
four arms belong to the four kinds of traffic, each next to its pins: the host-side links
(``tx_hdr_*`` in, ``rx_dec_*`` out) on the west, the wire-side links (``rx_hdr_*`` in,
``tx_dec_*`` out) on the east, AHB-Lite on the north, and clock, reset and scan on the south with
the counter macros. The anti-spoof table belongs to the transmit ingress and sits in the west arm
with it. That leaves the corners to the banks. Every lookup goes from the request crossbar out to
a bank and back to the return register, the SEC-DED correction and the compare (E2 to E5 in the
specification), so these sit at the centre, where the arms meet, at one distance from every group.
The groups mirror each other: the even banks' data macros are the inner columns (x 38.04 and
148.82 um) and the odd banks' stand at the outline (x 2.16 and 184.70 um). The odd banks are
therefore the farthest, and the four-cycle round trip, the same for every bank, is sized for them. In run
``full-13`` the least round-trip slack is in the north-west group, 158.2 ps at bank 1 and 158.3 ps
at bank 0 (integration notes).

.. include:: floorplan_macros.rst

Power grid
----------

=======  =============  ======================  ==========================================
Layer    Width          Pitch (each net)        Job
=======  =============  ======================  ==========================================
M1, M2   0.018 um       0.54 um                 followpin rails of the cell rows
M5       0.12 um        5.4 um                  straps over logic and macros, land on the
                                                macros' M4 supply bars
M6       0.288 um       10.8 um                 straps
M7       0.544 um       21.6 um                 straps
M8       1.6 um         21.6 um                 straps, no signals
M9       1.6 um         21.6 um                 straps and the block's supply pins
=======  =============  ======================  ==========================================

The VDD and VSS straps of a layer alternate at half the pitch. The M5 pitch is set by the pin
channels: at 10.8 um a 5.4 um channel could get no strap of one net, which left its rails
unconnected. The V6 and V8 via arrays use cut pitches of 0.078 um and 0.114 um, because the
default arrays break the rule deck's cut spacing. The grid is checked with ``check_power_grid``
on both nets at the end of the grid stage. Fed at the M9 supply pins, the static drop of run
``full-2`` is 1.95% (13.6 mV) under the workload, against the limit of 3%.

Clocks
------

``clk`` enters on the south edge in the vertical arm and ``hclk`` on the north edge next to the
AHB-Lite pins. Every bank has two clock gates, one for its request register and one for its
macros, the counter and anti-spoof macros have a gate each, and the other stages have their own
gates, so only 37 flip-flops
sit on the ungated clock. Until the tree is built, placement is timed with ideal clocks and the
clock wires are estimated on M5.

The tree builder places every clock gate at the centre of the registers that it clocks, and
the macros of a gate that clocks memories hang on its own net beside them. (Release 1.1's tree
stage first moved the register gates towards the core's centre, but the builder moved each one
back before it built the gate's subtree, so that step did nothing and is gone.) The ungated tree
thus reaches every gate, and below each gate a subtree reaches its registers. Under the workload
a gate is open for about a tenth of the cycles (the sign-off activity of run ``full-7``), so a
cell below a gate costs about a tenth of one on the ungated tree. The builder adds no dummy
loads. On release 1.1's placement its 617 dummy loads, with the wire they added, cost 0.24 mW of
the 2.47 mW that the clock took at TT under the workload.

The builder clusters a gate's registers by position, and a leaf that spans two clusters gets a
wire buffer from ``repair_clock_nets``. Port registers behind such a buffer arrive late against
the rest of the port registers, from whose mean the port budgets count. In run ``full-11`` four
registers of the receive decision sat 40 to 50 ps after the others of their gate once extracted.
Before balancing, every port register that arrives more than 5 ps after the median of its gate's
port registers therefore moves to the nearest leaf of the same gate that arrives within 3 ps of
that median, and a buffer left without loads is removed.

The tree builder's own balancing of the gated subtrees is off, because it pads them with chains
of large buffers from estimates made before the tree is finished. Instead, once the tree and the
memory clock pins are in place, a balancing step measures each gate's group (the flops and macro
clock pins below it) at the slow corner and brings the early groups up to the latest one in three
steps. A group of registers that a net of the ungated tree drives directly first gets a BUFx4 of
its own, so that the delay cells ahead of it drive one pin. In run ``full-11`` a hold buffer drove
six such registers of the register handshake, and their clock slew at TT was 137 ps.

1. Every gated group that arrives 30 ps or more early has its subtree buffers sized down, from
   the leaves up, each to the smallest buffer whose output slew stays within 45 ps. The builder
   gives most of them the root's BUFx16f, down to leaves that clock two registers, and in release
   1.1 the 601 such buffers below gates took 0.83 mW under the workload. The latest groups keep
   their sizes, and with them the target.
2. The kit's hold buffers or a small buffer go ahead of the early gates until every group's mean
   arrival is within 8 ps of the target.
3. Where a gate's enable still has 50 ps of setup at SS after its clock arrives earlier by the
   chain's delay, the chain moves behind the gate, between its output and the root buffers of its
   subtree, and that group is balanced once more. A gate that drives its registers or a macro
   directly keeps its chain ahead of it, since a delay cell behind it would drive the whole group.

The balancing and the tree stage's repair estimate the wires with 1.4 times the kit's
capacitance on M2 to M5 for signals and 1.25 times on M5 for the clock. On the tree database of
run ``full-7``, setup at SS read -0.7 ps on the kit's values and -92.6 ps after global routing,
with the same cells. With the factors, the 300 worst endpoints read 2.6 ps better than global
routing (standard deviation 5.4 ps), all endpoints 4.5 ps worse (standard deviation 17.0 ps), and
the registers' clock arrives 0.4 ps later than on the global-route estimate on average (standard
deviation 3.1 ps). The stage thus repairs and fixes
hold against what routing will show (run record on the clock's power).

Every cell of the clock network, from the ports to the registers, is held out of each repair from
the tree stage's on, by one procedure in ``flow/setup.tcl`` that each stage calls around its
repairs. In run ``full-7`` the route stage's repair had swapped six tree cells to SLVT and made
the south groups 25 to 43 ps early. The two SLVT buffers on the wire from the ``clk`` port to the
tree's root (``wire15706`` and ``wire15705`` in run ``full-7``) come from ``repair_clock_nets``,
which buffers every clock wire longer than 50 um, there 18 buffers on 12 nets. They carry the
ungated clock over the 110 um from the south edge to the root and belong to the tree, but the
command takes its buffers from every flavour, so two of them are SLVT.

After routing the groups do not keep the spread of the balancing. On the extracted parasitics of
run ``full-13`` their means span 398.2 to 507.6 ps at SS (109.4 ps; 59.8 ps at FF), and the
registers' arrivals span 393.9 to 511.3 ps around a mean of 419.8 ps (``make check-clock``). The
latest group is the eight registers behind the result gate of ``gen_cmp[0]``, at 507.6 ps; the
other 114 groups span 54.0 ps, and why that one group is late was not looked into. In run
``full-8`` the sized subtrees were slower and more uneven inside a group, the correlated estimate
widened the spread before balancing (263 to 463 ps against 243 to 413 ps without it), and the
latest groups, which set the target, were not made faster. The tree of ``full-13`` holds 437 delay
cells.

Useful skew is the one exception to balanced groups. One procedure (``flow/useful_skew.tcl``)
applies it at two stages. A register that misses setup at SS, or lies within the margin of a
miss, moves from its leaf net to a BUFx4 of its own on that net, with a delay cell ahead of the
BUFx4 where more delay helps. The hold buffers alone are too weak to drive a leaf: in a trial of
the tree stage a HB4xp67 gave 15 registers a clock slew of 194 ps at SS. A register moves only
when the paths that it launches keep the margin after the delay and the hold at its data input
keeps a floor at both corners, where a delay cell gives about half its delay at FF. Port
registers never move. The scan input is left to the hold repair that follows, since a scan
connection has almost a whole cycle of setup to spare. Each leaf takes the smallest delay that
leaves the best worst slack among its registers.

- The tree stage applies it after its first repair, to leaves with a register more than 30 ps
  short, with a margin of 10 ps and a hold floor of -20 ps, and then repairs again. In run
  ``full-11`` the repair stopped at -91.7 ps on the learn engine's job clock registers, which
  were captured at SS some 78 ps before their launch clock under the OCV derates.
- The ECO stage applies it on the extracted parasitics after sizing, to every register within
  5 ps of a miss, with 5 ps as both the margin and the hold floor. In run ``full-8`` sizing alone
  closed setup and the stage added no such cell.

The stage ends with an electrical round on its own extraction. The router rebuilds every net of a
resized cell, and a rebuilt scan enable net of 56 loads came back 33 ps slower at its far pins
(``runs/full-5d.rst``). Each net with a pin over its slew limit then gets one more buffer among
its far loads, and only those nets are routed again.

Scan
----

The plain flip-flops are swapped for ``SDFH`` scan flip-flops before the outline is sized. After
global placement the chains are stitched by clock group and location: seven balanced chains on
``clk`` (``scan_in[0:6]``, ``scan_out[0:6]``) and one on ``hclk`` (``scan_in[7]``,
``scan_out[7]``). A clock group is the set of flops on one clock gate's output, or the ungated
flops on the clock port's own net. The gated subtrees reach their flops at different times after
the clock tree is built, so a scan link from one group into another is a likely hold miss at the
fast corner. The groups of a domain are therefore taken one after another, starting at the
domain's first scan input and moving each time to the group whose centroid is nearest. Inside a
group the chain goes from flop to nearest flop, and the path is then shortened by reversing
every stretch whose reversal makes it shorter (2-opt). A domain's list is cut into chains whose
lengths differ by one flop at most, so a domain has about as many links between groups as it has
groups.

No chain ends on a flop whose data comes from a port or from the other clock domain, so none
ends on a synchronizer's first stage. ``SDFH`` has only an inverted output, so each chain passes
on the complement of the previous flop's state. ``scripts/scan_links.tcl`` reports the length of
every chain, its links between clock groups and its total link length on a stitched database.

Checks
------

``make check-floorplan`` holds the placed database and the flow settings to this plan: the
utilization at the floorplan stage (52% within one point), the square outline, the keep-outs and
pin channels of every macro, the bank groups at one distance from the centre, every port on its
edge, every macro inside the core, fixed, not overlapping and facing the centre line, signal
layers up to M7, and supply pins on M9 only. ``make check-floorplan-bad`` runs it on a settings
file that allows signals on M8 and passes only if the check fails.
