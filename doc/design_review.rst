Design review
=============

The plan was reviewed on the requirements and the plan alone, by readers who had no part in it, by working concrete cases through it. A second reading of the plan added cases R12 to R16. Each row gives the failing case in the plan as it stood, its severity, the fix now in the specification, and the testbench run or flow run that covers it. Runs are named by their plusargs (see the verification document).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Power-up with random state. The learn engine's clock gate enable comes from its own state, so its registers never see the synchronous reset, init never runs and the links never open.
     - high
     - The synchronized reset and the init busy flag are ORed into every clock-gate enable.
     - four-state reset simulation (``make check-xcheck``); gate-level runs from random and all-ones starts (signoff gatesim)
   * - R2
     - VF 9 sends with VF 5's MAC. The header is dropped, but its source lookup moves VF 5's entry to VF 9.
     - high
     - Only headers that passed the anti-spoof check issue a source lookup.
     - ``test=ahb``: spoofed headers, then the table is unchanged and VF 5 still gets its frames
   * - R3
     - A function and a wire host exchange frames at line rate. The transmit source key and the receive destination key are one row, so one bank serves two reads every two cycles and the links fall to 267 Gb/s when a third key shares the bank.
     - high
     - Reads of one row are merged; the source lookup has its own lowest-priority queue and is skipped and counted when it cannot be served.
     - ``test=contention``: two-way flow and three keys in one bank, rates printed
   * - R4
     - A learn into a row with two static ways never leaves the pending buffer, which fills and stops the transmit link.
     - high
     - A refused learn is counted, stops matching and leaves the buffer.
     - protocol model (pipeline); ``test=learn``: row of two static entries
   * - R5
     - ``hresetn`` pulses while access A waits in the core, also when it is low across one ``hclk`` edge only. The next access B sees A's late acknowledge and completes with A's data.
     - high
     - After a fabric reset, and after an access abandoned because ``core_ready`` fell, the slave asks the core end to reset its half of the handshake through a request and acknowledge of its own, and holds new requests until that exchange is over. One register samples ``hresetn``, so the slave is reset whole or not at all.
     - ``test=fabric_reset``, also with ``+test_mode=1``: 6 resets in mid-access and 120 resets low across one ``hclk`` edge, each followed by a read in the first cycle after the release
   * - R6
     - Counter macro 1 must take a spoof drop and a receive delivery in one cycle, and a snapshot needs both read ports, so counts are lost or the AHB port stalls.
     - high
     - Each counter macro has a merging update queue, a snapshot reads ahead of the queues, and the transmit link waits while a queue is full.
     - ``test=counters``: spoof flood with line-rate receive and snapshots, counts checked exactly
   * - R7
     - ``rst_n`` falls while ``tx_hdr_valid`` is high. The registered ready stays high for the next edges, so the host retires a header that the reset then discards.
     - medium
     - Headers accepted before a core reset get no decision, and ready falls within three cycles (see R14 for how).
     - ``test=resets``: core reset in mid-traffic
   * - R8
     - Way 0 has a double-bit error. A learn into way 1 rewrites the whole row and re-encodes way 0 as a clean entry for another function.
     - medium
     - An uncorrectable way is a miss for lookups and empty for the learn engine, and every writer writes it back empty with good check bits, counted.
     - ``test=ecc``: injected double-bit error, then a learn into the same row
   * - R9
     - A broadcast to 128 functions would need 128 counter updates.
     - medium
     - Receive counts unicast deliveries only; floods have one counter per direction.
     - ``test=counters``: broadcasts
   * - R10
     - The pending buffer fills while source lookups are past arbitration, so their learns have nowhere to go.
     - medium
     - A source lookup is issued only with a reserved entry, returned at E5 when no learn follows.
     - protocol model (pipeline); ``test=learn``
   * - R11
     - The sweep removes an entry at age 1 while a refresh of it is pending, so lookups between the two writes miss.
     - medium
     - A refresh is a learn of the same key, so it merges, stays visible through the bypass and rewrites the entry.
     - protocol model (messages); ``test=aging``
   * - R12
     - Functions A and B share key K during a failover. A's learn K->A has issued its write; B's learn K->B is merged into the same entry, which then retires with K->A still in the bank.
     - high
     - A learn merges freely only until its entry's write data is taken; after that a learn naming another function marks the entry for another write.
     - protocol model counterexample; ``test=learn``: move while the first write is in flight
   * - R13
     - A learn K->5 is pending when an AHB install makes K->9 static. The learn's read-modify-write finds the same key and overwrites the static entry; a refresh could do the same.
     - high
     - A learn is refused when the same-key way is static; static entries give no refresh; an install or delete cancels a pending learn of its key.
     - protocol model counterexample; ``test=learn``: install during a pending learn
   * - R14
     - The core reset reaches ``tx_hdr_ready`` through an AND gate, so ready can fall anywhere in the cycle and reach the host's registers inside their setup window.
     - medium
     - Ready leaves its register alone. It is cleared by the second stage of the reset synchronizer, and the logic behind it is reset one cycle later by the third.
     - ``test=resets``: ready changes only on clock edges; sign-off timing of the ready outputs
   * - R15
     - ``hresetn`` is released before ``hclk`` edge 1 and the master starts a transfer at once. The slave's registers, reset through a synchronizer, are still in reset at edge 2 and miss the address phase.
     - high
     - ``hresetn`` is released synchronously to ``hclk``. The slave's sample of it starts the slave from idle in the next cycle, and the address phase of that cycle is taken, so the first access is captured.
     - ``test=fabric_reset``: AHB access in the first ``hclk`` cycle after ``hresetn`` rises
   * - R16
     - All transmit headers go to key X and all receive headers to key Y, different rows of one bank. The two flows use every access of that bank, so the sweep and the source lookups of that bank wait without end.
     - medium
     - A destination lookup of the row that its requester read last is served from the requester's return register without a bank access, and an update-port write to that row ends the copy (specification, section Arbitration and merged reads). A steady flow reads its bank once, so the bank stays free for the update port and the source lookups.
     - ``test=contention``: two steady flows in one bank, 1.997 transmit and 1.997 receive cycles per header (2.075 and 2.078 before the fix); the new source is learned and the sweep reaches the bank
