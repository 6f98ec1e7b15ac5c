Bridge lookup block specification
=================================

``veb`` is the virtual Ethernet bridge lookup block of a 400 Gb/s SR-IOV NIC. For every frame header it decides whether the frame loops back to one of the NIC's functions (the PF and up to 127 VFs), goes to the wire, is flooded or is dropped. It is one flat ASAP7 design with one clock for the datapath (``clk``, 840 ps) and one for the AHB-Lite control port (``hclk``, 2.5 ns). What is seen at its ports and registers is in the interface document, which is the reference for verification. This document explains how the block is built: the pipeline, the forwarding database and its protocol, clocks, resets, scan, power and the floorplan.

Line rate and sizes
-------------------

At 400 Gb/s a minimum frame of 64 bytes plus 20 bytes of preamble and gap lasts 1.68 ns, which is two cycles of 840 ps. Each link therefore carries one header every two cycles. The forwarding database (FDB) has ``BANKS`` banks of 256 rows, each row two entries (ways), so 512 entries a bank. Eight banks give the 4,096 entries of the requirements. A bank is a ``fakeram_256x128`` and a ``fakeram7_256x32`` macro side by side, read and written together as one 160-bit row.

An entry is 72 bits and is stored with 8 SEC-DED check bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 59:0
     - key ``{vlan, mac}``
   * - 66:60
     - owning function
   * - 69:67
     - age (7 when learned, 0 removes a dynamic entry)
   * - 70
     - static
   * - 71
     - valid

Way 0's 80-bit codeword occupies row bits 79:0 and way 1's bits 159:80. The wide macro holds row bits 127:0 and the narrow one bits 159:128.

Four requesters share the banks: 0 the transmit destination lookup, 1 the transmit source lookup, 2 the receive destination lookup and 3 the update port of the learn engine. At line rate the banks see at most 1.5 lookups a cycle from the links, plus learns and the sweep, against ``BANKS`` accesses a cycle.

Pipeline
--------

Edges are counted from the edge at which a link accepts a header (E0).

.. list-table::
   :header-rows: 1

   * - edge
     - registered
     - logic in the cycle before
   * - E0
     - header in the link register beside the pins
     - port input delay (378 ps transmit, 420 ps receive)
   * - E1
     - lookup requests at the head of their queues
     - key fold (hash), anti-spoof macro address
   * - E2
     - bank request register, anti-spoof result
     - arbitration for each bank, merged reads, row copies; anti-spoof compare
   * - E3
     - macro address, control and write data
     - long wires from the centre to the bank
   * - E4
     - 160-bit row in the return register at the centre
     - 218 ps access, read wires, return multiplexer
   * - E5
     - lookup result
     - SEC-DED correction, two-way compare, pending-learn bypass
   * - E6
     - decision register
     - decision rules

The bank round trip is E1 to E5, four cycles, identical for every bank because every bank has the same stages. Adding a stage for the far banks would break the four-cycle bound, so the farthest bank sets the floorplan. Without contention the decision register loads six edges after the header was accepted, and the receiver samples it at the seventh, so the header-to-decision latency is seven cycles against the limit of ten.

Budget of the two long stages at the slow corner (SS, 0.63 V, 100 C), from the Liberty views (the macro figures rest on the typical-only views and are estimates):

.. list-table::
   :header-rows: 1

   * - item
     - E2 to E3
     - E3 to E4
   * - period
     - 840
     - 840
   * - setup uncertainty
     - 25
     - 25
   * - launch (clock to output)
     - 50
     - 240 (218 ps access with the 10% derate)
   * - capture setup
     - 55 (macro setup with derate)
     - 20
   * - left for wires and logic
     - 710
     - 555

A bank is about 110 um from the centre on a die of about 220 um, so a buffered wire on M4 to M6 takes well under 200 ps. The return multiplexer of eight 160-bit rows is an AND-OR tree of about five levels behind a registered one-hot select.

Arbitration and merged reads
----------------------------

Each bank grants one access a cycle. Requesters 0, 2 and 3 are served round robin. The source lookup takes a bank only when no other requester wants it, because it serves learning alone and never holds a header. When a bank grants a read of a row, every other requester whose queue head reads the same row is granted with it and receives the same data. A function's transmit source key is also the receive destination key of the traffic it receives, so a two-way flow costs one access per header pair instead of two.

A destination lookup that loses arbitration waits at the head of its requester's queue, and its header waits in the decision unit's record FIFO, so decisions stay in order on each link. A link keeps at most eight headers without a decision.

Row copies
~~~~~~~~~~

Merged reads do not help when the two links look up different rows of one bank. With every transmit header going to key X and every receive header to key Y in the same bank, the two destination lookups alone would take every access of that bank, and the update port and the source lookups of that bank would only get in by costing the links a slot. We avoid this by serving a repeated destination lookup from the row that its requester read last.

Each destination requester (0 and 2) keeps a tag: the bank and row of its last bank read and a valid bit. Its E4 return register still holds that row, because only a bank read of the same requester loads it. When the requester's queue head reads the tagged row and the tag is valid, the crossbar grants it in the same cycle without a bank access. The grant travels through E2 and E3 with a copy flag. At E4 ``e4_valid`` pulses and the return register takes the key and meta, while the row register, which has a clock gate of its own, keeps its row. The round trip stays four cycles, and the compare stage cannot tell a copy from a bank read. A steady flow therefore reads its bank once, and every later header of the flow leaves the bank free.

.. list-table::
   :header-rows: 1

   * - event in cycle c
     - tag at edge c+1
   * - ``rst`` or ``init_busy``
     - cleared
   * - bank read granted to the requester, its own or merged
     - bank and row of that read, valid
   * - grant from the copy
     - unchanged
   * - update-port write granted to the tagged bank and row
     - cleared

A copy is also refused while the update port offers a write to the tagged row. The lookup then asks the bank and is arbitrated against the write as usual, so either it reads before the write or the write lands first. The source lookup and the update port never use copies.

A lookup granted in cycle c reads the macro at E3, edge c+2. A copy granted in cycle c returns exactly the row that a bank read at edge c+2 would return. Let p be the cycle of the requester's last bank read grant. That read took the row at edge p+2 and loaded it at p+3. A later bank read of the requester is granted at c+1 or later and loads at c+4 or later, so the return register still holds the row in the copy's E4 cycle c+3. A write to the row granted in cycle g reaches the macro at edge g+2. It cannot be granted in p, because the bank granted the read then. If p < g < c, it cleared the tag at g+1, and if g = c, it was offered in c, so neither allows the copy. No write of the row therefore lands between edges p+2 and c+2, and the row was the same at both.

Every rule of the learning protocol that counts from a lookup's E3 therefore holds for copies as written. Take a learn whose write is granted in cycle g, so the macro writes the row at W = g+2 and the entry is live through cycle W (see the learn engine document, section Retirement). A copy granted at c < g counts as a read at edge c+2, no later than W-1. It compares with the pending buffer in cycle c+3, no later than W, and finds the entry still live. A copy granted at c > g needs a tag set by a bank read granted at g+1 or later, which read the row at g+3 or later and saw the learn in the bank. The same holds for the cancel edge of an install or delete, which is the retirement edge. The protocol models leave the crossbar out, and copies need no change there, because a copy is a bank read at its own E3.

Example with two steady flows to X and Y in bank b, the transmit lookup of X ahead in the round robin, and the sweep visiting X's row:

.. list-table::
   :header-rows: 1

   * - cycle
     - transmit lookup
     - receive lookup
     - bank b
   * - 0
     - X, bank read, tag X from edge 1
     - Y, waits
     - reads X
   * - 1
     -
     - Y, bank read, tag Y from edge 2
     - reads Y
   * - 2
     - X, copy
     -
     - sweep reads X's row
   * - 3, 5
     -
     - Y, copy
     - free
   * - 4, 6
     - X, copy
     -
     - free
   * - 7
     -
     - Y, copy
     - sweep writes X's row, tag X cleared at edge 8
   * - 8
     - X, bank read, tag X from edge 9
     -
     - reads X with the sweep's write

Learning protocol
-----------------

Learning, refreshes, the sweep and the table commands all use requester 3. Its protocol is the block's main hazard and was model-checked before its RTL was written. The model, its size, what it leaves out and its results are in the protocol model document, and the learn engine document gives the states of the pending learn buffer and the read-modify-write sequence. The rules are:

* A source lookup is issued only after it has reserved an entry of the pending learn buffer, so its learn is never dropped. When no entry or queue slot is free, the lookup is skipped and counted.
* Only headers that passed the anti-spoof check issue a source lookup, so a spoofed source MAC never moves an entry.
* A learn enters the pending buffer one edge after the source lookup's result (E6). From that edge every lookup compares its key with the buffer at E4 and takes a pending match over the bank's data, so a lookup issued after the learn sees it before the bank does.
* A learn of a key that is already pending is merged into that entry. Once the entry's write data has been taken, a learn that names another function marks the entry for another write instead, so a move during a failover is not lost.
* The update port reads the row, chooses a way (same key, else empty, else the older dynamic way), and writes it back. A learn is refused when the same-key way is static or no way qualifies, and a static entry never produces a refresh.
* An entry leaves the buffer only once its write is in the bank and every lookup that read the row before that write has passed E5.
* An install or delete over AHB is a read-modify-write of the update port. It refuses the pending learns of its key one edge after its write reaches the bank, and drops the source lookup results of its key that read the row before that write.

Error correction
----------------

Each way carries a (80,72) Hsiao SEC-DED code. Lookups correct a single-bit error on the fly. An uncorrectable way never matches and is treated as empty by the learn engine. Every row that the update port writes is written with clean codes: a corrected way is written back corrected, an uncorrectable way as empty, and both events are counted. The 256x128 macro has no write mask, so every write is a whole row, and this rule keeps a bad way from being re-encoded as a valid entry.

Counters and the fabric side
----------------------------

Counter macro 0 holds {to wire, looped back} and macro 1 {received, spoof drops} for each function, two 32-bit counters a word. Both are ``fakeregfile_128x64`` register files with one read and one write port on ``clk``. Updates are read-modify-writes with forwarding between back-to-back updates of one word. Macro 1 can get a spoof drop and a receive delivery in one cycle, so each macro has a short queue that merges updates of one word. A snapshot reads both macros in one cycle, ahead of the queues, and the transmit link waits while a queue is full. Floods reach up to 128 functions, so they are counted in one register for each direction.

Every AHB access to the core uses one four-phase request/acknowledge handshake, the scheme that the port processor control unit of the OpenCores esoc Ethernet switch uses to hand its counters across clock domains. The fabric end holds address, data and direction and raises the request; the core synchronizes it, performs the access and raises the acknowledge; the fabric synchronizes that, ends the transfer and lowers the request. A core register read takes five wait states, seven ``hclk`` cycles from the address phase to completion.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period (func)
     - period (shift)
     - setup / hold uncertainty
   * - ``clk``
     - 840 ps
     - 10 ns
     - 25 / 8 ps
   * - ``hclk``
     - 2.5 ns
     - 10 ns
     - 75 / 8 ps

The clocks are asynchronous. Every signal between them passes a two-stage synchronizer, or is held stable and qualified by one. Those paths carry a maximum delay of one ``clk`` period with clock latency ignored, and no hold check.

No ASAP7 scan flop has an asynchronous reset, so every register uses a synchronous reset. ``rst_n`` enters a three-stage reset synchronizer. Its second stage (``rst_early``) clears the ready registers of the header links, and its third stage resets the rest one cycle later, so a header taken in the last cycle before ready falls lands in logic that is not yet in reset and is then discarded. Ready therefore changes only on clock edges. ``hresetn`` can fall at any point of an ``hclk`` cycle and rises on an ``hclk`` edge, as AHB allows. One register of the slave samples it, and every other fabric register follows that sample one cycle later, so a fall close to an edge resets the whole slave or none of it. The sample drives ``hreadyout`` high and ``hresp`` low at once. In the next cycle the slave starts from idle and takes the address phase of that cycle, so the first access after the release is captured.

The core end of the register handshake has a reset exchange of its own with the fabric end, a four-phase request and acknowledge through two-stage synchronizers. The slave raises the request after every fabric reset and every time it sees the core in reset, which covers an access that it abandons because ``core_ready`` fell. The core end stays in reset while it sees the request, which clears an acknowledge of the abandoned access and cancels it if the core has not performed it yet, and then raises the acknowledge. A new access to the core waits in wait states until the whole exchange is over, so no acknowledge from before the reset can complete it. The exchange does not stop a table, anti-spoof or snapshot command that a unit has already taken, and the next access waits for that unit as usual. A register read whose address phase is in the first ``hclk`` cycle after a fabric reset takes 12 or 13 wait states at the rated clocks instead of 5. In test mode ``hresetn`` also resets the core end directly, without a synchronizer. After any fabric reset the core end takes a request only once it has seen the request low, so a request that was abandoned but is still high at its synchronizer when the core end leaves the reset is not performed then. A request that the slave raised at the edge that first samples ``hresetn`` low can still reach the core end before the reset does; the core then performs that access once, and its acknowledge is discarded.

The slave holds the address phase and the write data in registers of its own and copies them to the held address, direction and data only at the edge that raises a request. After a reset the core may still take the abandoned request, within the window that the interface gives, and the next request waits for the exchange, so the core never loads a field that is changing.

After a core reset an init engine writes every row of every bank in parallel, then the anti-spoof table and the counters, in 256 cycles. The links and the core registers accept nothing until it is done.

Clock gating and idle power
---------------------------

Every pipeline stage, each bank's macros, the return registers and the counter and learn engines sit behind integrated clock gates, whose enables come from the previous stage's valid bit one cycle ahead. The domain's reset and the init engine's busy flag are ORed into every enable, because a gated register would otherwise never see its synchronous reset. Each clock gate is placed at the centre of its registers, so the tree from the root to the gates runs every cycle and each gate's subtree is gated. In idle (no headers, the sweep running, AHB quiet) only the synchronizers, the sweep interval counter, the link credit counters and the gate enables toggle. The requirement is idle standard-cell power at most 15% of full load.

No macro is accessed without a request. A bank's two macros are enabled and clocked only for an access that the request crossbar grants (a lookup, a learn or refresh, a sweep visit or a table command) and for the init after a core reset. The anti-spoof macro is accessed only for the check of a transmit header, an ``SPOOF_CMD`` access and the init, and the counter macros only for counter updates, snapshots and the init. In idle the banks therefore see the sweep alone, one read and one write of one row for each visit, at most one visit every ``SWEEP_INTERVAL`` cycles, and the anti-spoof and counter macros are not accessed at all. The idle limit rests on this as much as on the clock gates: a bank read in every idle cycle would keep the clocks of its request register and its macros running and add the macros' read power.

Scan
----

With ``test_mode`` high the reset synchronizers are bypassed, so the reset pins reach the logic, and ``scan_en`` forces every clock gate on. Flip-flops become scan flops after synthesis and are stitched by clock group and location into eight chains: chains 0 to 6 on ``clk`` and chain 7 on ``hclk``. A chain stays in one clock domain and never ends on a synchronizer's first stage. Macros are not scanned.

Floorplan
---------

The floorplan, power grid and clock tree are derived in the floorplan document. In short: a square outline at 52% starting utilization, the banks in four mirrored groups of two, one group in each quadrant, every macro's pin edge facing the die's vertical centre line, and the crossbars, return registers and compare logic in the central cross. Transmit ingress and the anti-spoof macro sit west of the centre, receive ingress east, the AHB slave and registers north and the counter macros south, matching the pin edges: host-side links west, wire-side links east and AHB-Lite north.
