Interface of the bridge lookup block
====================================

The block ``veb`` takes frame headers on two links and gives one decision for each header. Transmit headers come from the host queue engine and receive headers from the wire parser. Both links are 160-bit valid/ready links on the core clock ``clk``. Decisions leave on valid-only links, transmit decisions towards the wire and receive decisions towards the host. Tables, counters and control registers are reached over AHB-Lite on the fabric clock ``hclk``. This document gives what can be seen at the ports and registers, fully enough to write a testbench and a reference model from it. Figures are for ``BANKS`` = 8 unless a formula is given.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 840 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted and released at any time
   * - ``tx_hdr_valid``, ``tx_hdr_data``
     - in
     - 1, 160
     - clk
     - transmit header
   * - ``tx_hdr_ready``
     - out
     - 1
     - clk
     - transmit link can take a header in this cycle
   * - ``rx_hdr_valid``, ``rx_hdr_data``
     - in
     - 1, 160
     - clk
     - receive header
   * - ``rx_hdr_ready``
     - out
     - 1
     - clk
     - receive link can take a header in this cycle
   * - ``tx_dec_valid``, ``tx_dec_data``
     - out
     - 1, 32
     - clk
     - decision for a transmit header
   * - ``rx_dec_valid``, ``rx_dec_data``
     - out
     - 1, 32
     - clk
     - decision for a receive header
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 2.5 ns, asynchronous to ``clk``, may stop while no AHB access is in progress
   * - ``hresetn``
     - in
     - 1
     - hclk
     - fabric reset, active low, asserted at any time and released synchronously to ``hclk``
   * - ``hsel`` ... ``hrdata``
     - in/out
     -
     - hclk
     - AHB-Lite slave, 32-bit data, 12-bit address
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - static
     - 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - clk, hclk
     - scan chains 0 to 6 on ``clk``, chain 7 on ``hclk``

A header link transfers a header at a rising edge of ``clk`` at which both valid and ready are high. The source must hold valid and data stable until the transfer. Ready can fall without a transfer. A decision link has no ready. Each decision is valid for one cycle, and a decision data output holds its last value while valid is low. A core reset sets both decision data outputs to 0.

Header format
-------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47:0
     - destination MAC (first octet in bits 47:40)
   * - 95:48
     - source MAC
   * - 107:96
     - VLAN ID
   * - 108
     - tagged
   * - 115:109
     - source function, transmit only (0 is the PF, 1 to 127 the VFs); ignored on receive
   * - 131:116
     - tag, echoed in the decision
   * - 159:132
     - reserved, ignored

A MAC is a group address (multicast or broadcast) when bit 40 is set, which is the least significant bit of its first octet.

The lookup key of a MAC is 60 bits, ``{vlan, mac}``, where ``vlan`` is the VLAN ID for a tagged header and 0 for an untagged one. A header with the tagged flag and VLAN ID 0 therefore uses the same key as an untagged one.

Decision format
---------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - tag of the header
   * - 17:16
     - action: 0 drop, 1 local (loop back to a function's receive queues), 2 wire, 3 flood
   * - 24:18
     - destination function for a local action, else 0
   * - 28:25
     - reason: 0 hit, 1 miss, 2 group address, 3 spoof
   * - 31:29
     - 0

Decision rules
--------------

A transmit header is decided in this order:

1. The anti-spoof check fails: drop, reason spoof.
2. The destination MAC is a group address: flood, reason group address.
3. The destination key is in the table, owned by function ``f``: local to ``f``, reason hit. This includes ``f`` equal to the source function.
4. Otherwise: wire, reason miss.

A receive header is decided in this order:

1. The destination MAC is a group address: flood, reason group address.
2. The destination key is in the table, owned by function ``f``: local to ``f``, reason hit.
3. Otherwise: drop, reason miss.

The anti-spoof table holds one 64-bit entry for each function. An entry with its enable bit clear passes every header. An enabled entry passes a header only when the source MAC equals the entry's MAC, the tagged flag equals the entry's tagged bit, and, for a tagged header, the VLAN ID equals the entry's VLAN ID.

Order, rate and latency
-----------------------

Each accepted header gets exactly one decision, and the decisions of one link come in the order in which the link accepted the headers. The two links are independent, so a transmit decision and a receive decision can come in any order relative to each other.

A link takes at most one header every two cycles on average. It holds a credit counter of at most two credits, gains a credit every second cycle and spends one for each header, so after an idle period it can take two headers on consecutive cycles. The credits are gained at fixed edges, so that a cycle model of the block can predict ready exactly. Let edge r be the first rising edge of ``clk`` after a core reset at which the link's ready is sampled high. The link holds two credits at edge r. At edges r + 2, r + 4 and so on it gains one, unless it held two before the edge. Ready sampled at an edge counts the credits held after the previous edge, so a credit gained at an edge can first be spent at the next. With a header offered in every cycle and no contention, the link takes one header every two cycles. Two steady flows whose destination keys share a bank, such as every transmit header to one station and every receive header to another, keep this rate on both links. Ready also falls while a link has 8 headers without a decision. A header counts from the edge that accepts it to the edge at which its decision is sampled, and ready sampled at an edge counts the headers held after the previous edge. The transmit link waits while a counter update queue is full. An ``SPOOF_CMD`` access waits for a cycle with no header in the transmit link register. While it waits, ``tx_hdr_ready`` is low, at up to two consecutive edges, and the credits keep counting.

Without contention, a header accepted at edge n has its decision register loaded at edge n + 6, so the receiver samples the decision at edge n + 7. The latency counted between the two sampling edges is therefore 7 cycles, against the specification's limit of 10 cycles without contention. Contention for a bank or for the counter macros can delay a decision, never reorder it.

The forwarding table
--------------------

The table holds ``BANKS`` x 512 entries, in ``BANKS`` banks of 256 rows with two ways a row. A key selects one bank and one row:

.. code-block:: text

   fold[15:0] = key[15:0] ^ key[31:16] ^ key[47:32] ^ {4'b0000, key[59:48]}
   row        = fold[7:0]
   bank       = fold[15:8] mod BANKS

An entry holds the key, the owning function, a static flag, a 3-bit age and a valid flag. Each way is stored with 8 SEC-DED check bits. A way with a single-bit error is corrected on every read. A way with an uncorrectable error never matches a lookup and counts as empty when a learn chooses a way.

Learning
~~~~~~~~

Only transmit headers learn. A transmit header issues a source lookup of ``{vlan, source MAC}`` when all of these hold: the anti-spoof check passed, learning is enabled (``CTRL.learn``), the source MAC is not a group address, and the source lookup queue and the pending learn buffer have room. When the first three hold and there is no room, the source lookup is skipped and ``SOURCE_SKIPPED`` counts it. A source lookup that has not been served by its bank within 8 cycles of entering its queue is dropped and counted the same way.

The source lookup result decides:

.. list-table::
   :header-rows: 1

   * - result of the source lookup
     - outcome
   * - hit, static entry (any owner)
     - nothing
   * - hit, own function, age 7
     - nothing
   * - hit, own function, age below 7
     - refresh: a learn of the same key and function
   * - hit, other function, not static
     - learn (the entry moves to the new function)
   * - miss, and both ways of the row hold valid static entries
     - refused, counted in ``LEARN_REFUSED``
   * - miss otherwise
     - learn

A learn enters the pending learn buffer. A learn of a key that is already pending is merged into that entry, so a MAC learned twice while in flight is written once. If the entry's row write has already been issued and the new learn names another function, the entry is written again with the new function, and it stays pending until that second write is in the bank.

The update port then reads the row and chooses a way in this order: the way that holds the same key, else an empty way (invalid or uncorrectable), else the valid dynamic way with the lower age (way 0 on a tie). If the way with the same key is static, or if no way qualifies, the learn is refused and counted in ``LEARN_REFUSED``, and nothing is written. Otherwise the chosen way is written with the key, the learning function, age 7, not static and valid, and ``LEARN_WRITES`` counts the write.

Visibility. A learn is seen by every destination lookup of a header accepted 16 or more cycles after the transmit header that caused it, until the entry is changed again. A header accepted earlier may see the table before or after the learn. A learn that is refused at its read-modify-write can be seen while it is pending, and is not seen once refused. A learn refused at its source lookup result is never seen. A static entry is never changed by a learn.

Aging
~~~~~

While ``CTRL.age`` is set, the sweep visits one row every ``SWEEP_INTERVAL`` cycles when the update port is free, and at most one row every 6 cycles, in a fixed order that reaches every row of every bank once per pass. While learns wait, sweep steps and learns take turns on the port. After a core reset the sweep starts at row 0 of bank 0. A pass takes at least ``BANKS`` x 256 times the larger of ``SWEEP_INTERVAL`` and 6 cycles. In each visited row the sweep decrements the age of every valid dynamic entry and removes an entry whose age reaches 0, counting it in ``AGED_OUT``. An entry learned or refreshed therefore survives at least 6 full passes without a refresh and is removed within 8 passes. A refresh that is pending when the sweep visits the row is written after the sweep's write, so the entry is not lost.

Table commands
~~~~~~~~~~~~~~

The AHB registers ``TABLE_MAC_LO``, ``TABLE_MAC_HI`` and ``TABLE_ENTRY`` stage a key and an entry, and a write of ``TABLE_CMD`` runs a command on the update port. The AHB write completes only when the command is finished, with its row write in the bank.

.. list-table::
   :header-rows: 1

   * - command
     - code
     - effect
   * - none
     - 0
     - nothing
   * - install
     - 1
     - writes the staged key with ``TABLE_ENTRY.function`` and ``TABLE_ENTRY.static``, age 7, into the way with the same key, else an empty way, else the dynamic way with the lower age. ``TABLE_STATUS.found`` is set when the key was already in the row. When both ways hold static entries of other keys nothing is written and ``TABLE_STATUS.refused`` is set.
   * - delete
     - 2
     - removes the staged key if present, static or not; ``TABLE_STATUS.found`` tells whether it was
   * - read
     - 3
     - finds the staged key in the bank; ``TABLE_STATUS.found`` and ``TABLE_ENTRY`` give the result. A read that finds nothing sets ``TABLE_ENTRY`` to 0. A learn still pending is not shown.

An install or a delete of key K also cancels a pending learn of K, which is then counted as refused. A header accepted after the command's AHB write has completed sees the command's result.

Error correction events
~~~~~~~~~~~~~~~~~~~~~~~

Every row write of the update port (learn, refresh, sweep, install, delete) first corrects the row it read. Each way with a single-bit error is written back corrected and counted in ``ECC_CORRECTED``. Each way with an uncorrectable error is written back as an empty way with good check bits and counted in ``ECC_UNCORRECTABLE``. Lookups correct without counting.

``ECC_INJECT`` flips up to two bits of one way's 80-bit codeword in the next row write of a learn or an install, then clears itself. Bits 0 to 71 of the codeword are the entry, bits 72 to 79 its check bits.

Counters
--------

Each function has four 32-bit counters that wrap. Transmit decisions count against the source function, receive decisions against the destination function.

.. list-table::
   :header-rows: 1

   * - counter
     - counts
   * - looped back
     - transmit decisions with action local
   * - to wire
     - transmit decisions with action wire
   * - spoof drops
     - transmit decisions with reason spoof
   * - received
     - receive decisions with action local

Transmit floods, receive floods and receive drops are counted once each, in ``TX_FLOOD``, ``RX_FLOOD`` and ``RX_MISS``, not per function.

A write of ``SNAP_FUNCTION`` takes a snapshot of the four counters of one function in one core cycle. The snapshot includes every decision that left the block 8 or more cycles before the address phase of that AHB write, and no decision that left after the write completed. Decisions in between may or may not be included. Each of the snapshot's two words (looped back with to wire, spoof drops with received) counts one prefix of the function's decisions within the window. The two words may end at different decisions. Reads of ``TX_FLOOD``, ``RX_FLOOD`` and ``RX_MISS`` keep the snapshot's window. A write that clears a counter register acts in one core cycle between its address phase and its completion, and an event counted in that cycle remains. After reset every counter is 0.

Resets
------

Core reset (``rst_n`` alone). A core reset needs ``rst_n`` low at one or more rising edges of ``clk``. Let edge k be the last rising edge of ``clk`` before ``rst_n`` falls. Both ready outputs change only on rising edges of ``clk`` and are sampled low at every edge from k + 4 on, so the last header that can be accepted is taken at edge k + 3. No decision is sampled valid at edge k + 4 or later until headers are accepted again after the reset, and a header whose decision had not been sampled by edge k + 3 gets none. When ``rst_n`` rises, the block clears the forwarding table, the anti-spoof table and the counters in about 260 cycles, and the ready outputs rise after that. All control and status registers return to their reset values. While the core is in reset or clearing its tables, every AHB access gets an ERROR response, and so does an access that was waiting for the core when ``rst_n`` fell. An access that the core had already completed may end with OKAY. An access whose address phase comes less than 4 ``clk`` cycles and 2 ``hclk`` cycles after ``rst_n`` falls may end with either response. An AHB access whose address phase comes after the header links' ready outputs have risen is served normally.

Fabric reset (``hresetn`` alone). A fabric reset needs ``hresetn`` low at one or more rising edges of ``hclk``. The AHB slave returns to idle with ``hreadyout`` high, and an access in progress is abandoned. The core can still perform it, once, until two ``hclk`` cycles and four ``clk`` cycles after ``hresetn`` falls. If the core has not performed it by then, it never will. Tables, counters, control registers and header traffic are not affected. The first access after ``hresetn`` rises, even in the first cycle, is served normally. Its wait states last until the core end of the register handshake has been reset as well, which adds about seven ``hclk`` cycles at the rated clocks.

No port takes a transfer while the logic behind it is in reset. Both resets at once act as both alone. At power-up the outputs are undefined until ``rst_n`` has been low at four rising edges of ``clk`` (two in test mode), and from then on they follow the core reset rules above.

Test mode. With ``test_mode`` high and ``scan_en`` low the block works as in functional operation, except that the reset synchronizers are bypassed: ``rst_n`` and ``hresetn`` then reach the core logic directly and act at the next rising edge of ``clk``. With ``rst_n`` low in test mode, both ready outputs fall at the first rising edge of ``clk`` after ``rst_n`` falls, so they are sampled low from the second. With ``scan_en`` high every clock gate is open and the flip-flops form the scan chains.

AHB-Lite slave
--------------

Every transfer with ``hsel``, ``hready`` and a NONSEQ or SEQ ``htrans`` is taken. IDLE and BUSY transfers get a zero-wait OKAY. A taken transfer gets ERROR (the two-cycle AHB error response) when ``hsize`` is not 2 (32 bits), ``haddr[1:0]`` is not 0, the address is not in the table below, or the core is in reset or clearing its tables. Otherwise the access is performed in the core and the slave inserts wait states until it is done, then responds OKAY. ``hburst`` and ``hprot`` are ignored. A write to a read-only register is ignored and responds OKAY. Reads of write-only fields return 0.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5645_0801
     - [31:16] 0x5645, [15:8] ``BANKS``, [7:0] 0x01
   * - 0x004
     - ``CTRL``
     - RW
     - 0x3
     - [0] learn, [1] age
   * - 0x008
     - ``SWEEP_INTERVAL``
     - RW
     - 0x001000
     - [23:0] cycles between two sweep steps
   * - 0x00C
     - ``ECC_INJECT``
     - RW
     - 0
     - [6:0] bit A, [7] flip A, [14:8] bit B, [15] flip B, [16] way
   * - 0x010
     - ``ECC_CORRECTED``
     - RO, write clears
     - 0
     - count
   * - 0x014
     - ``ECC_UNCORRECTABLE``
     - RO, write clears
     - 0
     - count
   * - 0x018
     - ``LEARN_REFUSED``
     - RO, write clears
     - 0
     - count
   * - 0x01C
     - ``SOURCE_SKIPPED``
     - RO, write clears
     - 0
     - count
   * - 0x020
     - ``LEARN_WRITES``
     - RO, write clears
     - 0
     - count
   * - 0x024
     - ``AGED_OUT``
     - RO, write clears
     - 0
     - count
   * - 0x028
     - ``TX_FLOOD``
     - RO, write clears
     - 0
     - count
   * - 0x02C
     - ``RX_FLOOD``
     - RO, write clears
     - 0
     - count
   * - 0x030
     - ``RX_MISS``
     - RO, write clears
     - 0
     - count
   * - 0x100
     - ``TABLE_MAC_LO``
     - RW
     - 0
     - [31:0] MAC bits 31:0
   * - 0x104
     - ``TABLE_MAC_HI``
     - RW
     - 0
     - [15:0] MAC bits 47:32, [27:16] VLAN part of the key
   * - 0x108
     - ``TABLE_ENTRY``
     - RW
     - 0
     - [6:0] function, [8] static, [11:9] age (read result)
   * - 0x10C
     - ``TABLE_CMD``
     - WO
     - 0
     - [1:0] command
   * - 0x110
     - ``TABLE_STATUS``
     - RO
     - 0
     - [0] found, [1] refused, of the last command
   * - 0x200
     - ``SPOOF_INDEX``
     - RW
     - 0
     - [6:0] function
   * - 0x204
     - ``SPOOF_MAC_LO``
     - RW
     - 0
     - [31:0] MAC bits 31:0
   * - 0x208
     - ``SPOOF_MAC_HI``
     - RW
     - 0
     - [15:0] MAC bits 47:32, [27:16] VLAN ID, [28] tagged, [29] enable
   * - 0x20C
     - ``SPOOF_CMD``
     - WO
     - 0
     - [1:0] 1 writes the staged entry to function ``SPOOF_INDEX``, 2 reads that function's entry into ``SPOOF_MAC_LO`` and ``SPOOF_MAC_HI``
   * - 0x300
     - ``SNAP_FUNCTION``
     - RW
     - 0
     - [6:0] function; a write takes the snapshot
   * - 0x304
     - ``SNAP_LOOPED_BACK``
     - RO
     - 0
     - snapshot value
   * - 0x308
     - ``SNAP_TO_WIRE``
     - RO
     - 0
     - snapshot value
   * - 0x30C
     - ``SNAP_SPOOF_DROPS``
     - RO
     - 0
     - snapshot value
   * - 0x310
     - ``SNAP_RECEIVED``
     - RO
     - 0
     - snapshot value

Bits outside the listed fields read 0 and ignore writes. ``SPOOF_CMD`` codes 0 and 3 do nothing.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a learn of key K and a later destination lookup of K
     - the lookup sees the learn if its header was accepted 16 or more cycles after the learning header; earlier headers may see either state
   * - two learns of one key while the first is pending
     - merged; the bank is written once if the second names the same function, and the last function named is the one that stays
   * - a learn to a new function after the first learn's write was issued
     - written again with the new function; lookups then see the new function
   * - the sweep and a learn or refresh of one row
     - serialized; the learn or refresh is applied after the sweep's write, so a refreshed entry is not aged out
   * - an install or delete of K and a pending learn of K
     - the command wins and the learn is refused
   * - a learn against a static entry of the same key
     - refused; the static entry is unchanged
   * - a snapshot and counter updates
     - the window given under Counters; the four values of one snapshot belong to one core cycle. Each of the snapshot's two words (looped back with to wire, spoof drops with received) counts one prefix of the function's decisions within the window, and the two words may end at different decisions.
   * - an AHB anti-spoof write and transmit headers
     - a header accepted after the write completed is checked against the new entry; a header accepted during it against either entry
   * - an AHB access and a core reset
     - ERROR, unless the core had completed the access, which may then end OKAY
   * - an AHB access and a fabric reset
     - abandoned; the first access after the reset is served normally
   * - a source lookup and a full queue or buffer
     - skipped and counted; the header's decision is not affected
