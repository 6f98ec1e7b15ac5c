Verification of the bridge lookup block
=======================================

The block is checked at its ports by one self-checking testbench, ``veb_tb`` (``tb/veb_tb.sv``), against a reference model written from the interface specification before the RTL (``model/ref/veb_ref_pkg.sv``). The testbench instantiates ``veb`` once as ``dut`` with its default parameters, drives both header links, the AHB-Lite port and both resets, and never looks inside the design. Every run ends with ``BENCH PASS`` or stops at the first mismatch with a ``BENCH FAIL`` line that gives the header, the edge and what was expected.

Testbench and model
-------------------

``clk`` runs at ``+period_ns`` (0.84 ns by default) and ``hclk`` at 2.5 ns, started 0.371 ns late so that no edge of one clock ever meets an edge of the other. Inputs change a quarter period after a rising edge, and outputs are sampled on the falling edge, so the result does not depend on the order of events at a clock edge.

For each accepted header the testbench keeps the header and the edge that accepted it. When a decision leaves, the model checks tag, action, function and reason for the oldest outstanding header of that link, so the order of decisions on each link is checked as well. A decision that arrives with nothing outstanding, or a header that gets no decision within 400 cycles, is a failure.

The model holds the forwarding table row by row, with both ways, ages, static flags and the error state of each way, and applies learns, refreshes, refusals, table commands, error injection and write-back as the interface specification gives them. Where the specification leaves an outcome to the design, the model keeps a short history of each key and accepts every outcome that the specification allows:

- A lookup of a header accepted 16 or more cycles after a learn must see it. One accepted earlier may see the table before or after, and so may any lookup that the learn could still reach before its decision left.
- A table command acts somewhere between its address phase and its completion, and every header accepted after the completion sees its result. An anti-spoof write is handled the same way.
- At line rate a source lookup may be skipped, so learns are then unsure. A learn becomes sure when a decision or a table read shows it, and one that a later result rules out is removed from the model.
- A source lookup that is issued ends as a hit, a refresh, a learn or a refusal, and a refusal needs a row of two static entries, which only a table command makes. So a ruled-out learn of a header that passed the anti-spoof check for sure and met no table command was skipped, and each one raises the lower end of the ``SOURCE_SKIPPED`` range until that counter is next read or cleared. In ``workload`` about 40 to 65 learns, depending on the seed, are shown skipped this way, and a design that dropped such a learn without counting it reads below the range.
- Counters that depend on such choices (``LEARN_WRITES``, ``LEARN_REFUSED``, ``SOURCE_SKIPPED``, the error counts) are kept as a range, and a read narrows the range to the value read.
- A second learn of a key within 40 cycles of the first may meet it in the pending buffer, so its write is counted as possible only. A test that keeps the update port busy on purpose widens this window.

The counters are fed with the decisions that were checked. A snapshot must equal the four counters of its function at one single core cycle between 8 cycles before the address phase of the ``SNAP_FUNCTION`` write and its completion. Flood and miss counts are read when the links are quiet, and must then be exact.

Port rules that every run checks:

- Ready changes only at rising edges of ``clk``.
- Decision data holds its value while valid is low. During a core reset it may change to 0 only, and it is 0 on both links when ready rises after the reset.
- AHB responses are OKAY or the two-cycle ERROR, as the address, size and core state require, and read data matches the model.
- After ``rst_n`` falls, ready is low from the fourth edge on, no decision is sampled from the fourth edge on, and no header is taken until ready rises again. With ``test_mode`` high all three hold from the second edge on.
- Ready follows the link credit rule on every edge from the one at which it rises after a reset (see below).

The credit rule is checked edge by edge, as the interface specification gives it (section Order, rate and latency). The testbench starts each link at the first edge after a core reset at which its ready is sampled high, with two credits. It adds a credit at every second edge from there while the link holds fewer than two, takes one for each header, and expects ready at an edge to be high when the credits held after the previous edge are at least one and fewer than 8 headers are without a decision, and low otherwise. The count restarts after every core reset. A run fails at the first edge that breaks the rule. Ready high when the rule says low always breaks it. Ready low when the rule says high breaks it on the receive link, and on the transmit link only when the AHB port and receive deliveries have both been quiet for 32 cycles, because the transmit link may also wait for an anti-spoof access or a full counter queue. The testbench takes it that a counter queue can fill only when receive deliveries or snapshots compete for the counter macros. A failure prints the last 12 edges of the link. Each run prints the largest number of headers without a decision, overall and while ready was held to the rule from both sides.

Counter update queues. The analysis of the surviving mutants below needs a bound on the words that the counter update queues hold, so every run computes one from its port trace and fails if it reaches the depth at which the last entries are used (4 words for macro 0, 14 for macro 1). Each decision that updates a counter of a macro (macro 0: transmit local and wire; macro 1: spoof drops and receive deliveries) adds at most one word, and a queue issues one word a cycle while it holds one, except in the one cycle that a snapshot takes the read ports. That cycle lies between the address phase of the ``SNAP_FUNCTION`` write and its completion, and the bound places it where it adds most. Updates of a queued word merge, and a word leaves within 15 issues and two snapshots, so a queue also holds no more words than there are functions updated in the last 24 cycles. The bound covers any fixed delay of up to 4 cycles from a decision to its queue, the same on both links. Each run prints it: ``counters`` reaches 2 words for macro 0 and 5 for macro 1, ``workload`` 1 and 2, every other run 1 and 1.

Runs
----

All runs start from both resets and wait for ready. Each run has a watchdog of about twice its length in core cycles.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - run
     - stimulus
     - checks
   * - ``workload``
     - 2,500 headers on each link with valid always high. 128 functions on four VLAN spaces (untagged, tagged VLAN 0, 100, 2047), some with two stations, a third of them guarded by anti-spoof entries and sending 5% spoofed headers. 64 wire hosts, 12 of them installed (8 static). Destinations mix local, wire, unknown and group addresses. The sweep runs at its reset interval.
     - Every decision; ``FIGURE tx_cycles_per_header`` and ``FIGURE rx_cycles_per_header`` over a 4,000-cycle window that starts 400 cycles into the traffic; status counters, 26 snapshots and 16 table reads afterwards. This run is the activity for power.
   * - ``latency``
     - Single headers 20 cycles apart on each link, both links in one cycle, and two headers on consecutive edges after an idle period on each link. Keys in different banks, learns done beforehand, sweep off.
     - Every decision sampled exactly 7 cycles after its header (the decision register is loaded 6 cycles after acceptance); ``FIGURE latency_cycles`` (the longest latency in this run only).
   * - ``learn``
     - Receive headers back to back while a learn lands; duplicate learns 0 to 3 cycles apart; a move between two functions 0 to 13 cycles after the first learn, and back; a function sending to its own station; tagged VLAN 0; group source; learning disabled; a row of two static entries from keys that collide by the hash; a static install while two functions alternate learns of the same key at line rate. Then the cases of the protocol model's counterexamples listed below: a learn queued behind six others with lookups on both links; a delete or install of a key whose learn waits behind one to seven others; 32 moves that meet the last of eight learns while the sweep, at interval 1, takes every other turn of the update port; an install with a learn of its key 0 to 11 cycles behind it; a move that waits while an install fills its row with static entries, then eight new learns.
     - Visibility after 16 cycles; one write for duplicate learns; the last function named stays; ``LEARN_WRITES`` and ``LEARN_REFUSED`` exact where the order is fixed; refused learn never seen; install into a full static row refused; a learn against a static entry of its own key changes nothing; the static entry survives a pending learn; no refresh of a static entry. A waiting learn is seen 16 cycles after its header also while its write lands; after a delete its key is absent and after an install it holds the static entry, from the command's completion on; no skipped source lookup while the buffer fills; the evicted key stays absent; later learns still land, so refused entries leave the buffer.
   * - ``aging``
     - ``SWEEP_INTERVAL`` 2. A stale entry, an entry refreshed by traffic, a static entry written with a single-bit error, and an entry refreshed once after its first decrement. The stale entry's age is read every eighth of a nominal pass. Eight more entries, learned with the stale one, sit in the eight rows that a bank-major sweep visits after its row. Once the stale entry is at age 1, receive lookups at line rate find the visit that removes it, and the eight entries get their first refresh about one sweep step apart from then on. Two rows that no other key uses get one and two entries learned with the stale one. Once the sweep has aged a row's first entry, which the testbench reads, a newer key is learned beside the single entry, and in the other row the first of the two aged entries is refreshed; then a third key of each row is learned into the full row. Last, a core reset empties the table, two dynamic entries are installed in one row with learning and the sweep off, ``SWEEP_INTERVAL`` is set to 6 and the sweep turned on, and the pair's age is read after each visit of its row.
     - Six decrements one pass apart and removal at the seventh visit; the measured pass is at least ``BANKS`` x 256 x ``SWEEP_INTERVAL``; the entry lives 6 to 8 measured passes; refresh restores age 7; ``AGED_OUT`` within the model's range; ``ECC_CORRECTED`` 1 from the sweep; the static entry keeps age 7. Each of the eight entries is seen by every lookup 16 cycles after its refresh, whether the sweep reached its row before the refresh or while the refresh was pending. In each full row the third key evicts the dynamic entry of the lower age and leaves the one at age 7, whichever way each holds (lookups on both links and table reads); the model takes the aged entry's age from the read. The pair keeps one age, ``AGED_OUT`` reads 0 after each of its first six visits, and both are removed at the seventh, when ``AGED_OUT`` reads 2.
   * - ``ecc``
     - ``ECC_INJECT`` with one flip (entry bit, then check bit), two flips in way 0 of a full row, and two flips in an empty way; learns and deletes into those rows. Then, for each way, a full row of two dynamic entries rewritten with one flipped key bit, and one rewritten with two flipped check bits, which leave the key intact. Both keys are looked up as transmit destination, receive destination and, by their own function, as transmit source.
     - Lookups correct without counting; the next write counts; the entry in the bad way is a miss (either way is accepted for the first entry of an empty row, then the model follows what the reads show); a learn takes the bad way and the error is counted once; ``ECC_INJECT`` clears itself. With a single error every path hits and the source lookups give no learn (``LEARN_WRITES`` 0); with a double error every path misses the bad way, its owner's source lookup learns it back (``LEARN_WRITES`` 1, ``ECC_UNCORRECTABLE`` 1).
   * - ``counters``
     - Mixed traffic with 60 snapshots running; then a spoof flood on one function with receive delivery at line rate to another and back-to-back snapshots of both; then broadcasts on both links. Then a spoofed transmit header and a receive delivery of one function taken at one edge, with lookups in different banks, so that one counter word gets two updates in one cycle; pairs of headers on consecutive edges that update one word back to back (looped back and to wire, two spoof drops, two deliveries); the same with snapshots of those words running. Last, 16 guarded functions send spoofed headers while the receive link delivers to 16 other functions, and in the second half 16 more functions send local and wire headers in between. Both links take headers in pairs on consecutive edges, and ``SNAP_FUNCTION`` is written back to back, so the counter update queues hold the words of up to five functions at once.
     - Snapshot window; exact counts once traffic stops, for every counter kind; floods counted only in ``TX_FLOOD`` and ``RX_FLOOD``; write clears. The rate under the flood is printed. After the many-function traffic, all four counters of each of the 48 functions.
   * - ``ahb``
     - Reset value of every register; all-ones and pattern writes; writes to read-only registers; sizes other than 32 bits, misaligned and unmapped addresses; IDLE, BUSY, unselected and ``hready``-low transfers; a write followed by a SEQ read in its data phase; table install, read and delete; anti-spoof entries.
     - Response and read data of each access; spoofed headers drop and leave the table unchanged while the victim function still gets its frames; each field of the anti-spoof check; a rewritten entry while its function sends.
   * - ``core_reset``
     - Three resets of the core in mid-traffic at a random point between edges, one with a table command waiting and one with a register write in flight; AHB accesses during reset and clearing; four short resets, low across one rising edge only, while receive lookups miss at line rate; then both resets at once.
     - The rules above for ``rst_n``; ERROR for every access inside reset or clearing, either response for an access that meets the reset; headers held valid are taken at the first edge with ready high; an access in the first fabric cycle after ready rises ends OKAY; registers back to reset values, counters and tables empty; after a short reset no decision in flight leaves and ``RX_MISS`` counts only the misses after it.
   * - ``core_reset`` with ``+test_mode=1``
     - The same run with ``test_mode`` high and ``scan_en`` low from the start.
     - The same checks, with ready low, no header taken and no decision from the second edge after ``rst_n`` falls.
   * - ``fabric_reset``
     - Six ``hresetn`` pulses during a register write or a table install, 0 to 2 fabric cycles into the data phase, with line-rate traffic on both links. Then 120 resets low across exactly one rising edge of ``hclk``, falling 5 to 45% of a cycle after an edge in the data phase of reads of ``CTRL`` and ``SNAP_FUNCTION`` and writes of ``SWEEP_INTERVAL``, each followed by a read of ``TABLE_MAC_HI`` in the first fabric cycle after the release.
     - ``hreadyout`` high during reset; the first access, in the first fabric cycle after release, ends OKAY with its own data (``TABLE_MAC_HI`` returns its value, not the abandoned access's); the abandoned access was done or not done, never half; traffic, tables and counters unaffected.
   * - ``fabric_reset`` with ``+test_mode=1``
     - The same run with ``test_mode`` high and ``scan_en`` low from the start.
     - The same checks.
   * - ``contention``
     - A function and a wire host exchanging frames at line rate in one bank; transmit destination, transmit source and receive destination in three rows of one bank; flows whose destinations change from header to header over seven rows of one bank, with a source in that bank moving between two functions on every header; two steady flows to two rows of one bank, with a new source offered in that bank and the sweep running; receive misses in the same bank with the sweep at interval 1.
     - Every decision, including requests that wait in the destination queues behind requests for other keys; both links reach 8 headers without a decision, also while transmit ready is held to the credit rule from both sides; the rates are printed, and the two steady flows must run at line rate, at most 2.0 cycles per header on each link, as the interface document promises (the run failed at 2.075 before the row copies); the new source is learned and the sweep reaches the busy bank.

Design review findings
----------------------

.. list-table::
   :header-rows: 1

   * - finding of the design review
     - run
   * - spoofed source moves another function's entry
     - ``ahb``, ``workload``
   * - one row read twice every two cycles by a two-way flow
     - ``contention``
   * - refused learns fill the pending buffer
     - ``learn``
   * - late acknowledge after a fabric reset
     - ``fabric_reset``
   * - counter macro conflicts under spoof flood and snapshots
     - ``counters``
   * - header taken in the cycles after ``rst_n`` falls
     - ``core_reset``
   * - double-bit error re-encoded by a write to the other way
     - ``ecc``
   * - broadcast counted per function
     - ``counters``
   * - sweep removes an entry whose refresh is pending
     - ``aging`` (the race is aimed at a bank-major sweep, the order of this design)
   * - buffer full while source lookups are in flight
     - ``workload`` (every function learning at line rate right after reset), ``contention``
   * - power-up from random state
     - not in this testbench (four-state reset simulation and gate-level runs)

Protocol model counterexamples
------------------------------

Each counterexample of the protocol model document is driven as a directed case at full size.

.. list-table::
   :header-rows: 1

   * - fix turned off in the model
     - case
   * - ``FIX_MOVE``
     - ``learn``: moves 0 to 13 cycles after the first learn, and moves that meet the last learn of a full buffer
   * - ``FIX_STATIC``, ``FIX_INSTALL_ENTRY``
     - ``learn``: install with a learn of its key 0 to 11 cycles behind it; static install during alternating learns
   * - ``FIX_REFUSED_MISS``
     - ``learn``: a move that waits while an install fills its row with static entries
   * - ``FIX_REFUSED_RETIRE``
     - ``learn``: eight new learns after the refused moves, and the row of two static entries
   * - ``FIX_RESERVE``
     - ``workload`` (every function learning at line rate after reset); ``learn`` (buffer filled without a skip)
   * - ``FIX_REFRESH_LEARN``
     - ``aging``: refreshes of eight entries at age 1 around the sweep's visits of their rows
   * - retirement one edge early
     - ``learn``: a learn queued behind six others, looked up on both links while its write lands; delete and install with a waiting learn

What is not checked
-------------------

- Scan ports are tied off; scan shift is checked elsewhere.
- The anti-spoof write that takes a transmit slot, and the source lookups that are skipped, are counted but their exact number is not predicted. ``SOURCE_SKIPPED`` is held to a range whose lower end counts the skips that later results show (see Testbench and model).
- The order of the sweep and the way chosen for the first entry of an empty row are free to the design; the testbench follows what it observes. The sweep pass is measured, not assumed, because the specification bounds it from below only.
- The refresh race in ``aging`` is aimed at the rows that a bank-major sweep visits next. For a design with another sweep order the checks stay valid but the race may not occur.
- The number of writes of a move merged before its row write is issued is not checked, because the specification states it only for a second learn of the same function.
- Transmit ready is held to the credit rule from below only in quiet periods, as described above.
- The rule that a refused learn is never seen is checked for learns refused at their source lookup. A learn that waits in the pending buffer and is refused at its row write is seen by lookups while it waits, as the 16-cycle visibility rule requires, so the two rules of the specification meet there and the testbench accepts either outcome.
- A fall of ``hresetn`` close to an ``hclk`` edge cannot be shown in RTL simulation, which has no setup window. That only one register samples ``hresetn`` is a property of the RTL and of its crossing entry, not of a run.
- The ``fabric_reset`` runs still pass with the core end's part of the reset exchange removed (the core end not reset by the fabric's request), because the exchange alone lasts longer than the core takes to drop the acknowledge of an abandoned register access. The case that needs the core end's reset, a table command abandoned after a unit has taken it and finishing after the exchange, is not driven.
- Verilator 5.046 with ``--timing`` loses the falling edge of ``clk`` when another process's delay ends at the same instant. The bench draws reset edges between 10% and 90% of a cycle after a rising edge, and a draw of exactly 50% makes the port monitor miss one sample. Under ``+verilator+seed+8`` the ``core_reset`` run then fails at cycle 6065 (decision data changed while valid was low), on this RTL and on release 1.2's alike. Sign-off runs the bench with seed 1, under which every run passes.
- The deeper entries of the counter update queues are not reached. The queue of the spoof-drop and received counters has 15 entries, but the transmit hold at four queued words and the limit of 8 headers without a decision on each link keep it at 5 words in ``counters`` by the bound that every run computes, and the queue of macro 0 at 2 of its 4, so an update that meets the word of another function is checked only in the first entries. The surviving mutants 7, 99 and 110 below explain why the last entries cannot be reached at all.
- The rule that no macro is accessed without a request (specification, section Clock gating and idle power), on which the idle power limit rests, is not checked by this testbench, and the sign-off mutant score does not see it. It shows only at the macros' pins, and the sign-off design check forbids the bench to reach inside the design (``design: bench/inside``), a monitor bound to the macro models included. The project's own check ``make check-idle-access`` covers it instead: it builds this testbench with a checker bound to the macro models and counts the accesses in the idle windows of the ``aging`` run (Project checks, section Macro accesses in idle). Surviving mutants 24 and 102 break only this rule.
- A source lookup dropped from its queue returns its pending-buffer reservation, and that return made one cycle late passes all 11 runs. It only adds a skipped source lookup while queue heads expire, and the runs in which that happens allow skips.
- Header data is not checked for X, because Verilator has two states.

Surviving mutants
~~~~~~~~~~~~~~~~~

On the current RTL, ``make ci-function`` catches 26 of the 30 mutants drawn over all modules and 14 of the 20 drawn in control logic with ``veb_tb`` alone, as a release counts them, as many as required in both draws. Mutant 28 of the learn engine, in which two dynamic entries of one row that age out in the same sweep step count once in ``AGED_OUT``, is caught by the pair of entries at the end of the ``aging`` run (``AGED_OUT`` reads 1 instead of 2). Mutant 11 (``credit_phase`` leaving the core reset at 1) is caught by the ``latency`` run, whose credit check holds ready to the edges at which the interface specification lets a link gain its credits. No stimulus was found that shows a remaining survivor at the ports or registers. The reasons below come from reading the RTL against the interface specification, and for the counter queues from the bound that every run computes. They are reasoning, not a proof.

Mutants 24 and 102 break the rule that no macro is accessed without a request. The bench cannot watch the macro pins, because the sign-off design check fails any bench that reaches inside the design, and a ``bind`` does. The project's own check ``make check-idle-access`` binds its checker outside the bench and fails on its bad input, which makes the change of mutant 24 in every bank. The sign-off command does not run that check, so both mutants still count as survivors in its score.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - mutant
     - change
     - why the ports cannot show it
   * - 7
     - In ``veb_counters``, a spoof drop merges into entry 13 of the spoof-drop and received queue whenever that entry holds a word, whatever its function.
     - The change shows only when a spoof drop arrives while 14 words are queued. The queue issues a word every cycle except the one cycle that a snapshot takes, and snapshots come about 20 cycles apart because each is an AHB write. It grows by one word in a cycle only when a spoof drop and a delivery for two new words arrive together, so both links have to decide one header a cycle at the same time. A link can keep that up for about 11 cycles, from its 8 headers without a decision and the few headers its credits let in meanwhile, and the transmit link takes no header once 4 words are queued. Counting bank stalls as free, and with both bursts aligned and a snapshot inside them, the queue holds at most 12 words when the last spoof drop of the burst arrives and 13 at its peak. Between bursts it drains, because each link averages one header every two cycles. The bound that every run computes from its port trace stays at 5 words in ``counters`` and fails the run at 14.
   * - 12
     - The request register of bank 1 leaves the core reset holding a valid request.
     - The bank makes one access in the first cycle after the reset, with the zero write that the init engine presents during reset. The init engine writes zeros to every row afterwards, and no lookup is granted before it ends, so neither the table nor a lookup result changes.
   * - 22
     - With ``SWEEP_INTERVAL`` at 1, the due flag of the sweep timer is set one cycle after a sweep step starts instead of at once.
     - In that cycle the update port is still busy with the step just started, which takes at least five cycles, so no step can start then and later steps start at the same edges. Only an interval rewritten while a step runs moves the next step by one cycle, which the lower bound on a pass allows and no lookup can resolve.
   * - 24
     - In the request crossbar, one bank's request valid is always set.
     - The bank reads row 0 in every cycle that no requester is granted. A return register takes read data only at the edge after a granted access, which the idle reads neither delay nor replace, so only the macro pins and the power change. The specification rules the idle reads out, but the bench may not watch the macro pins (see above), and ``make check-idle-access`` does.

Survivors of the control draw:

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - mutant
     - change
     - why the ports cannot show it
   * - 94
     - In the learn engine's control clock gate, the term of pending entry 3 is inverted.
     - The gate stays open while entry 3 is free, which costs power only. While entry 3 alone is busy after its write is granted, the gate closes and the entry retires only at the next event of the engine. It holds what the bank holds, so lookups that find it see the same entry; a source lookup of its key that merges into it is written again as a new learn would be; and every job that can change the row opens the gate and retires the entry two edges later, before the job's read returns.
   * - 98
     - Every transmit update enters the queue of counter macro 0, spoof drops too.
     - A spoof drop then queues a word of macro 0 with steps of 0, whose read-modify-write leaves both counters as they were. Transmit updates of every kind come at most one a cycle, and the queue issues one a cycle except in a snapshot's cycle, so it stays below the transmit hold at 4 words, and the counts and snapshots do not change.
   * - 99
     - Entry 3 of the queue of counter macro 0 is loaded in every cycle.
     - The entry matters only while it holds a word, which needs 4 words in the queue; the bound stays at 2 in every run.
   * - 102
     - The request register of bank 6 always holds a valid request.
     - Like mutant 24: the bank reads row 0 in every idle cycle, and only the macro pins and the power change.
   * - 107
     - The learn engine's control clock gate is always open.
     - The registers behind it load what they hold in every idle cycle, so only the power changes.
   * - 110
     - A step bit of entry 13 of the spoof-drop and received queue is stuck at 1.
     - As for mutant 7, entry 13 holds a word only with 14 words queued.
