Project checks
==============

The ``signoff`` command covers function, timing, layout and physical verification. A few targets of the specification and a few properties of the netlist lie outside it, and the project checks them with short scripts of its own. Each script prints one result line with its figure and exits non-zero on a miss. It also exits non-zero when it cannot run, for example on a missing tool, file or report line, or on a time-out. Each check has a second make target that feeds it a bad input from ``tests/cases`` and passes only when the check fails on it with the expected message. The bad inputs of the two checks of the synthesized netlist, the four-state reset and the SLVT share, are also planted as ``[[fault]]`` entries of ``signoff/veb.toml``, so a whole sign-off run shows that both checks still reject them.

The targets take ``BUILD`` (default ``build/veb``) and ``THREADS``, and they write their work files to ``$(BUILD)/checks``. The read-back of the hand-off abstracts reads only committed files, and the idle access check only the sources.

.. list-table::
   :header-rows: 1
   :widths: 12 30 14 20 24

   * - check
     - measures
     - limit
     - command
     - bad input
   * - four-state reset
     - Unknown values on ``tx_hdr_ready``, ``rx_hdr_ready``, ``tx_dec_valid``, ``rx_dec_valid``, ``hreadyout`` and ``hresp`` from 300 core cycles after reset on, through one header on each link and one AHB read of ``ID``
     - none unknown, one decision on each link, ``ID`` reads 0x5645_0801
     - ``make check-xcheck``
     - ``make check-xcheck-bad``: the synthesized netlist with the cell input that reads ``rst_n`` left open (``xcheck_cut_reset.sed``)
   * - SLVT share
     - SLVT cells over all standard cells of a netlist or database (``SLVT_INPUT``), without taps, fill and decap
     - 35%, the specification's
     - ``make check-slvt``
     - ``make check-slvt-bad``: six cells, four of them SLVT (``slvt_heavy.v``)
   * - utilization
     - Standard cells, taps and macros over the core area. The figure of the placed database, and of the final one once it exists, is reported only
     - 52% at the floorplan, within 1 point, the specification's
     - ``make check-utilization``
     - ``make check-utilization-bad``: a floorplan of 16 rows holding four cells (``utilization_sparse.def``)
   * - idle power
     - Standard-cell power in idle over standard-cell power under load, from netlist simulation (``POWER_NETLIST``, ``POWER_SPEF``)
     - 15%, the specification's
     - ``make check-power-ratio``
     - ``make check-power-ratio-bad``: the load run's activity given as the idle run's
   * - scan shift
     - Every chain of the stitched database (``SCAN_DB``, default the placed one) shifts a random pattern to ``scan_out`` after exactly its number of flops, with the polarity that its flops and inverters give
     - every chain
     - ``make check-scan-shift``
     - ``make check-scan-shift-bad``: chain 3 with the scan input of its first flop left open (``scan_cut_chain.tcl``)
   * - clock tree
     - Insertion delay (least, mean, largest) and spread of each clock at its flops, and the distance of each port register from its clock's mean, at the slow and fast corners (``CLOCK_DB``, ``CLOCK_SPEF``)
     - 5% of the period or 30 ps, whichever is larger (42 ps on ``clk``, 125 ps on ``hclk``)
     - ``make check-clock``
     - ``make check-clock-bad``: eight buffers added in front of the clock pin of one transmit link register (``clock_late_port_register.tcl``)
   * - bank round trip
     - Worst setup slack of each bank at the slow corner, from the request registers to the macro inputs (E2 to E3) and from the macro outputs to the return registers (E3 to E4), on a database with its parasitics (``BANK_DB``, ``BANK_SPEF``; default the final ones)
     - at least 0 ps in every bank
     - ``make check-bank-slack``
     - ``make check-bank-slack-bad``: the functional SDC with 400 ps more setup uncertainty on ``clk`` (``bank_slack_tight.sdc``)
   * - hand-off abstracts
     - The committed ``views/veb.lef`` with ``views/veb_slow.lib``, then with ``views/veb_fast.lib``, in an empty top that holds ``veb`` alone, every port timed against the functional port budgets; the worst setup and hold slack of each interface group is reported (see Integration notes)
     - the model reads, its pins are the LEF's, no port unconstrained
     - ``make check-views``
     - ``make check-views-bad``: the slow model without its output ``tx_hdr_ready`` (``views_cut_port.sed``)
   * - macro accesses in idle
     - Accesses of each macro (chip enable at a clock edge) in the idle windows of the testbench's ``aging`` run, on the RTL, counted by a checker bound to the four macro models
     - none on the anti-spoof and counter macros, and on the banks only the sweep's visits, as the specification states them (Clock gating and idle power)
     - ``make check-idle-access``
     - ``make check-idle-access-bad``: the RTL with every bank's request valid held high in the request crossbar (``idle_bank_always_valid.sed``)

Simulation of netlists
----------------------

The reset, power and scan checks simulate a netlist in Icarus (``iverilog -g2012``) with zero delays. Cells take the kit's behavioural models from ``platforms/asap7/verilog/stdcell`` in place, and the four macros take the project's models in ``model/macros``. The kit ships models of its RVT cells only, so each script renames the LVT and SLVT cells of its own copy of the netlist to their RVT twins, which have the same function. Flip-flops start unknown because the models are built from primitives.

The reset check applies ``rst_n`` and ``hresetn`` for eight core cycles with both clocks running and releases ``hresetn`` on an ``hclk`` edge. It judges the outputs on every falling clock edge from cycle 300 after the release, which leaves room for the clearing of the tables (about 260 cycles). The testbench is ``tests/xcheck_tb.sv``.

Idle power
----------

The project's testbench does not compile in Icarus (it uses unpacked structures and classes), so both activities come from the netlist testbench ``tests/power_tb.sv``:

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - measured window
   * - load
     - Valid held high on both links, so each link takes one header every two cycles, which is the rate of the workload. Transmit headers go between 64 stations with random MAC addresses, one in sixteen to broadcast. Receive headers come from random remote MACs to the stations.
     - 2,000 cycles, from 500 cycles after the traffic starts
   * - idle
     - No headers and no AHB transfer. ``CTRL`` keeps its reset value (learning and aging on) and ``SWEEP_INTERVAL`` its reset value of 4,096.
     - 8,192 cycles, which holds two sweep steps

OpenSTA reads the activity of each window from its VCD and reports power at the typical corner with the functional SDC's clocks. The standard-cell figure is the sum of the sequential, combinational and clock groups, so macro power is left out. The check fails when fewer than 95% of the pins get an activity from the VCD, which happens when the VCD and the netlist differ.

On the synthesized netlist the clock is ideal and there is no clock tree, so its buffers are missing from both runs. That figure is an estimate and the check must be repeated on the routed netlist with its extracted parasitics (``POWER_NETLIST``, ``POWER_SPEF``).

Macro accesses in idle
----------------------

The rule that no macro is accessed without a request shows only at the macro pins, and the sign-off bench may not look inside the design. So we build the project's testbench again with Verilator (``--binary --timing``) together with ``tests/idle_access.sv``, which binds a counter to every port of the four macro models and a window monitor to ``veb``. The testbench file is the one that sign-off runs, unchanged, and the clock gate takes its model from ``tb/cells``.

A core cycle is quiet when no header is offered on either link, no decision leaves, no AHB transfer is in its address or data phase, and the core is out of reset and table clearing. An idle window opens after 64 quiet cycles, which leaves time for the learns, refreshes and counter updates of the last headers to land, and it closes at the first cycle that is not quiet. The check fails when, in any window:

- the anti-spoof or a counter macro is accessed,
- a bank macro is accessed outside a sweep visit, which is a read of one row followed within 16 edges by a write of the same row, with no other access of that macro in between,
- two visits start fewer than ``SWEEP_INTERVAL`` cycles apart, or a window holds more than one read for every ``SWEEP_INTERVAL`` cycles (one more write is allowed for a visit that read its row before the window opened),
- a bank is accessed at all while ``CTRL.age`` is clear.

It also fails when the testbench does not build, when the run does not end with ``BENCH PASS``, when it finds no window or no window with the sweep running, and on a line of the checker that it cannot read.

The ``aging`` run waits about 512 cycles between its reads of the stale entry, with the sweep running at ``SWEEP_INTERVAL`` 2, so it gives windows of about 440 cycles with the sweep at its fastest. The other runs give no window, apart from two windows of one cycle in ``learn``. The figures of ``make check-idle-access`` on the RTL of commit ``fc8aa5e``:

.. list-table::
   :header-rows: 1

   * - figure
     - RTL
     - bad input
   * - idle windows, cycles
     - 97, 42,564
     - 97, 42,564
   * - 256x128 reads, writes
     - 7,092, 7,082
     - 333,430, 7,082
   * - 256x32 reads, writes
     - 7,092, 7,082
     - 333,430, 7,082
   * - anti-spoof, counter accesses
     - 0, 0
     - 0, 0
   * - sweep visits, closest start to start
     - 7,082, 6 cycles
     - 32, 6 cycles
   * - bank accesses outside a visit
     - 0
     - 666,776

Ten windows end between a visit's read and its write, hence the ten extra reads. At ``SWEEP_INTERVAL`` 2 the update port, not the sweep timer, spaces the visits (6 cycles apart), so a timer that started visits early would only show at a longer interval, which this run does not use. The window monitor reads ``rst``, ``init_busy``, ``age_enable`` and ``sweep_interval`` inside ``veb``, so the check runs on the RTL only.

Scan shift and clock tree
-------------------------

The scan check writes the netlist of the stitched database, follows each chain back from ``scan_out`` through scan flops, buffers and inverters to ``scan_in``, and counts its flops. Both clocks then shift at 100 MHz with ``test_mode`` and ``scan_en`` high. ASAP7 scan flops have only an inverted output, so a chain with an odd count of flops and inverters returns its pattern inverted. A chain passes when ``scan_out`` becomes known exactly at its length and every later bit matches the pattern.

The clock report loads one corner at a time and takes each flop's clock arrival midway between its early and late arrival. Port registers are the flops on paths from data inputs or to outputs. Paths under ``set_max_delay`` and paths from ``rst_n`` are left out, because the constraints ignore their clock latency. Before routing the parasitics are estimated from placement with the clock on M5, as the flow does, and after routing ``CLOCK_SPEF`` gives the extracted ones.
