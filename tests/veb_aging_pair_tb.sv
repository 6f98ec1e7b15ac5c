// Two dynamic entries of one row that age out together in one sweep visit
`timescale 1ns/1ps

module veb_aging_pair_tb;

  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_OFFSET = 0.371;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int POLL_CYCLES = 128;
  localparam int SWEEP_STEP = 6;
  localparam int OWNER_A = 5;
  localparam int OWNER_B = 9;
  localparam int OWNER_PROBE = 17;
  localparam int OWNER_YOUNG = 33;
  localparam int OWNER_STATIC = 65;

  // registers
  localparam logic [11:0] R_ID = 12'h000;
  localparam logic [11:0] R_CTRL = 12'h004;
  localparam logic [11:0] R_SWEEP_INTERVAL = 12'h008;
  localparam logic [11:0] R_AGED_OUT = 12'h024;
  localparam logic [11:0] R_TABLE_MAC_LO = 12'h100;
  localparam logic [11:0] R_TABLE_MAC_HI = 12'h104;
  localparam logic [11:0] R_TABLE_ENTRY = 12'h108;
  localparam logic [11:0] R_TABLE_CMD = 12'h10C;
  localparam logic [11:0] R_TABLE_STATUS = 12'h110;
  localparam logic [1:0] CMD_INSTALL = 2'd1;
  localparam logic [1:0] CMD_DELETE = 2'd2;
  localparam logic [1:0] CMD_READ = 2'd3;

  typedef logic [59:0] key_t;

  // clocks and resets
  real  period_ns = 0.84;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // AHB-Lite master
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  // outputs left alone, the links stay idle
  logic        tx_hdr_ready;
  logic        rx_hdr_ready;
  logic        tx_dec_valid;
  logic        rx_dec_valid;
  logic [31:0] tx_dec_data;
  logic [31:0] rx_dec_data;
  logic [7:0]  scan_out;

  veb dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out),
    .tx_hdr_valid (1'b0),
    .tx_hdr_ready (tx_hdr_ready),
    .tx_hdr_data  (160'h0),
    .rx_dec_valid (rx_dec_valid),
    .rx_dec_data  (rx_dec_data),
    .rx_hdr_valid (1'b0),
    .rx_hdr_ready (rx_hdr_ready),
    .rx_hdr_data  (160'h0),
    .tx_dec_valid (tx_dec_valid),
    .tx_dec_data  (tx_dec_data),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (3'd0),
    .hprot        (4'b0011),
    .hwdata       (hwdata),
    .hready       (hreadyout),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata)
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The fabric clock starts at an odd offset so that its edges never meet the core clock's
  initial begin
    #(HCLK_OFFSET);
    forever begin
      hclk = ~hclk;
      #(HCLK_PERIOD / 2.0);
    end
  end

  int cycle = 0;
  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  function automatic void fail(string message);
    $display("BENCH FAIL cycle %0d time %0t: %s", cycle, $realtime, message);
    $fatal(1, "BENCH FAIL");
  endfunction

  // watchdog, about twice the expected run
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail($sformatf("watchdog after %0d cycles", WATCHDOG_CYCLES));
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // single transfers, every one expected to end OKAY
  task automatic ahb_access(logic [11:0] address, bit write, logic [31:0] write_data, output logic [31:0] read_data);
    int waits = 0;
    @(posedge hclk);
    #(0.5);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'd2;

    // address phase
    @(negedge hclk);
    while (!hreadyout) begin
      @(negedge hclk);
    end
    @(posedge hclk);
    #(0.5);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? write_data : 32'h0;

    // data phase
    forever begin
      @(negedge hclk);
      if (hreadyout) begin
        break;
      end
      waits++;
      if (waits > 2000) begin
        fail($sformatf("hreadyout low for 2000 cycles, %s of %03h", write ? "write" : "read", address));
      end
    end
    if (hresp) begin
      fail($sformatf("ERROR response to the %s of %03h", write ? "write" : "read", address));
    end
    read_data = hrdata;
    @(posedge hclk);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    ahb_access(address, 1'b1, data, unused);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    ahb_access(address, 1'b0, 32'h0, data);
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] value, string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data != value) begin
      fail($sformatf("%s reads %0d (%08h), expected exactly %0d", name, data, data, value));
    end
  endtask

  // hash of the interface specification
  int banks = 8;

  function automatic logic [15:0] fold(key_t key);
    return key[15:0] ^ key[31:16] ^ key[47:32] ^ {4'b0000, key[59:48]};
  endfunction

  function automatic int row_of(key_t key);
    logic [15:0] folded = fold(key);
    return int'(folded[7:0]);
  endfunction

  function automatic int bank_of(key_t key);
    logic [15:0] folded = fold(key);
    return int'(folded[15:8]) % banks;
  endfunction

  function automatic string key_text(key_t key);
    return $sformatf("vlan %03h mac %012h", key[59:48], key[47:0]);
  endfunction

  // A random unicast key of the given bank and row. The VLAN and MAC bits 47:16 are drawn,
  // so are the fold's upper bits among those that give the bank, and MAC bits 15:0 solve the fold.
  key_t used [$];

  function automatic bit known(key_t key);
    foreach (used[i]) begin
      if (used[i] == key) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic key_t key_in(int bank, int row);
    key_t key;
    logic [15:0] target;
    forever begin
      key = {12'($urandom), 16'($urandom), 32'($urandom)};
      key[40] = 1'b0;
      target[7:0] = 8'(row);
      target[15:8] = 8'(bank + banks * int'($urandom_range((255 - bank) / banks, 0)));
      key[15:0] = target ^ key[31:16] ^ key[47:32] ^ {4'b0000, key[59:48]};
      if (bank_of(key) != bank || row_of(key) != row) begin
        fail($sformatf("key %s does not fold to bank %0d row %0d", key_text(key), bank, row));
      end
      if (!known(key)) begin
        used.push_back(key);
        return key;
      end
    end
  endfunction

  // table commands
  task automatic stage_key(key_t key);
    reg_write(R_TABLE_MAC_LO, key[31:0]);
    reg_write(R_TABLE_MAC_HI, {4'b0000, key[59:48], key[47:32]});
  endtask

  task automatic install(key_t key, int owner, bit is_static, string name, bit refusal_expected);
    logic [31:0] status;
    stage_key(key);
    reg_write(R_TABLE_ENTRY, {23'b0, is_static, 1'b0, 7'(owner)});
    reg_write(R_TABLE_CMD, {30'b0, CMD_INSTALL});
    reg_read(R_TABLE_STATUS, status);
    if (status[1] != refusal_expected || status[0]) begin
      fail($sformatf("install of %s (%s) gives status found %0d refused %0d, expected found 0 refused %0d", name,
                     key_text(key), status[0], status[1], refusal_expected));
    end
  endtask

  task automatic remove(key_t key, string name);
    logic [31:0] status;
    stage_key(key);
    reg_write(R_TABLE_CMD, {30'b0, CMD_DELETE});
    reg_read(R_TABLE_STATUS, status);
    if (!status[0]) begin
      fail($sformatf("delete of %s (%s) did not find it", name, key_text(key)));
    end
  endtask

  task automatic table_read(key_t key, output bit found, output logic [31:0] entry);
    logic [31:0] status;
    stage_key(key);
    reg_write(R_TABLE_CMD, {30'b0, CMD_READ});
    reg_read(R_TABLE_STATUS, status);
    reg_read(R_TABLE_ENTRY, entry);
    found = status[0];
    if (!found && entry != 0) begin
      fail($sformatf("table read of %s finds nothing but TABLE_ENTRY reads %08h", key_text(key), entry));
    end
  endtask

  // age -1 takes any age, below -1 any age of at least -age
  task automatic expect_entry(key_t key, string name, int owner, bit is_static, int age, output int age_read);
    bit found;
    logic [31:0] entry;
    table_read(key, found, entry);
    age_read = int'(entry[11:9]);
    if (!found) begin
      fail($sformatf("table read of %s (%s) finds nothing, expected function %0d", name, key_text(key), owner));
    end
    if (int'(entry[6:0]) != owner || entry[8] != is_static) begin
      fail($sformatf("table read of %s gives function %0d static %0d, expected function %0d static %0d", name,
                     entry[6:0], entry[8], owner, is_static));
    end
    if ((age >= 0 && age_read != age) || (age < -1 && age_read < -age)) begin
      fail($sformatf("table read of %s gives age %0d, expected %s", name, age_read,
                     age >= 0 ? $sformatf("%0d", age) : $sformatf("at least %0d", -age)));
    end
  endtask

  task automatic expect_absent(key_t key, string name);
    bit found;
    logic [31:0] entry;
    table_read(key, found, entry);
    if (found) begin
      fail($sformatf("table read of %s (%s) finds function %0d age %0d, expected no entry", name, key_text(key),
                     entry[6:0], entry[11:9]));
    end
  endtask

  initial begin : run
    int seed;
    logic [31:0] id;
    int bank;
    int row;
    key_t key_a;
    key_t key_b;
    key_t key_probe;
    key_t key_young;
    key_t key_static;
    int age_seen;
    int age_now;
    int age_other;
    int visit;
    int visit_cycle;
    int last_visit_cycle;
    int sweep_on_cycle;
    int pass_minimum;
    bit found;
    logic [31:0] entry;
    int spent;
    string since;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // both resets
    repeat (6) @(posedge hclk);
    #(0.1);
    hresetn = 1'b1;
    repeat (8) @(posedge clk);
    #(period_ns / 3.0);
    rst_n = 1'b1;

    // the tables are clear once both links are ready
    spent = 0;
    @(negedge clk);
    while (!(tx_hdr_ready && rx_hdr_ready)) begin
      @(negedge clk);
      spent++;
      if (spent > 2000) begin
        fail("ready did not rise within 2000 cycles of rst_n rising");
      end
    end

    // sweep and learning off while the row is filled
    reg_read(R_ID, id);
    if (id[31:16] != 16'h5645 || id[7:0] != 8'h01) begin
      fail($sformatf("ID reads %08h", id));
    end
    banks = int'(id[15:8]);
    reg_write(R_CTRL, 32'h0);
    reg_expect(R_AGED_OUT, 0, "AGED_OUT after reset");

    // keys
    bank = int'($urandom_range(banks - 1, 0));
    row = int'($urandom_range(255, 0));
    key_a = key_in(bank, row);
    key_b = key_in(bank, row);
    key_probe = key_in(bank, row);
    key_young = key_in(bank, (row + 1) % 256);
    key_static = key_in((bank + 1) % banks, row);
    $display("pair in bank %0d row %0d (%0d banks): A %s fold %04h, B %s fold %04h", bank, row, banks,
             key_text(key_a), fold(key_a), key_text(key_b), fold(key_b));
    $display("younger dynamic entry in bank %0d row %0d: %s; static entry in bank %0d row %0d: %s", bank,
             (row + 1) % 256, key_text(key_young), (bank + 1) % banks, row, key_text(key_static));

    // A and B share a row: as two static entries they refuse a third key of that row
    install(key_a, OWNER_A, 1'b1, "A", 1'b0);
    install(key_b, OWNER_B, 1'b1, "B", 1'b0);
    install(key_probe, OWNER_PROBE, 1'b0, "probe", 1'b1);
    expect_absent(key_probe, "probe");
    remove(key_a, "A");
    remove(key_b, "B");
    expect_absent(key_a, "A");
    expect_absent(key_b, "B");

    // the pair, both dynamic at age 7, and a static entry elsewhere
    install(key_a, OWNER_A, 1'b0, "A", 1'b0);
    install(key_b, OWNER_B, 1'b0, "B", 1'b0);
    install(key_static, OWNER_STATIC, 1'b1, "static entry", 1'b0);
    expect_entry(key_a, "A", OWNER_A, 1'b0, 7, age_now);
    expect_entry(key_b, "B", OWNER_B, 1'b0, 7, age_now);
    expect_entry(key_static, "static entry", OWNER_STATIC, 1'b1, 7, age_now);

    // sweep on at the shortest step, learning stays off
    reg_write(R_SWEEP_INTERVAL, SWEEP_STEP);
    reg_expect(R_SWEEP_INTERVAL, SWEEP_STEP, "SWEEP_INTERVAL");
    reg_write(R_CTRL, 32'h2);
    sweep_on_cycle = cycle;
    pass_minimum = banks * 256 * SWEEP_STEP;
    $display("sweep on at cycle %0d, a pass takes at least %0d cycles", sweep_on_cycle, pass_minimum);

    // Follow A's age. Visits of one row come at least a pass apart, so after each change B,
    // AGED_OUT and the other entries are read well before the row's next visit.
    age_seen = 7;
    visit = 0;
    last_visit_cycle = sweep_on_cycle;
    while (age_seen > 0) begin
      wait_cycles(POLL_CYCLES);
      table_read(key_a, found, entry);
      age_now = found ? int'(entry[11:9]) : 0;
      if (found && (int'(entry[6:0]) != OWNER_A || entry[8])) begin
        fail($sformatf("table read of A gives function %0d static %0d", entry[6:0], entry[8]));
      end
      if (age_now == age_seen) begin
        continue;
      end
      if (age_now != age_seen - 1) begin
        fail($sformatf("age of A went from %0d to %0d between two reads %0d cycles apart", age_seen, age_now,
                       POLL_CYCLES));
      end
      visit++;
      visit_cycle = cycle;
      since = (visit == 1) ? "the sweep was enabled" : "the previous visit";
      $display("visit %0d of the row seen at cycle %0d, %0d cycles after %s: A at age %0d", visit, visit_cycle,
               visit_cycle - last_visit_cycle, since, age_now);
      if (visit > 1 && visit_cycle - last_visit_cycle < pass_minimum - 2 * POLL_CYCLES - 200) begin
        fail($sformatf("the row was visited again %0d cycles after its previous visit", visit_cycle - last_visit_cycle));
      end
      last_visit_cycle = visit_cycle;

      if (age_now > 0) begin
        expect_entry(key_b, "B", OWNER_B, 1'b0, age_now, age_other);
      end else begin
        expect_absent(key_b, "B");
      end

      // a later dynamic entry in the next row, which must outlive the pair
      if (age_now == 4) begin
        install(key_young, OWNER_YOUNG, 1'b0, "younger entry", 1'b0);
      end

      // nothing has aged out before the pair's last visit
      if (age_now == 1) begin
        reg_expect(R_AGED_OUT, 0, "AGED_OUT before the pair's last visit");
        expect_entry(key_young, "younger entry", OWNER_YOUNG, 1'b0, -3, age_other);
        expect_entry(key_static, "static entry", OWNER_STATIC, 1'b1, 7, age_other);
      end
      age_seen = age_now;
      if (age_seen > 0) begin
        wait_cycles(pass_minimum - 4 * POLL_CYCLES - (cycle - visit_cycle));
      end
    end

    // both removed in one visit, counted twice, and nothing else gone
    wait_cycles(64);
    reg_expect(R_AGED_OUT, 2, "AGED_OUT after the pair's last visit");
    expect_absent(key_a, "A");
    expect_absent(key_b, "B");
    expect_entry(key_young, "younger entry", OWNER_YOUNG, 1'b0, -2, age_other);
    expect_entry(key_static, "static entry", OWNER_STATIC, 1'b1, 7, age_now);
    reg_expect(R_AGED_OUT, 2, "AGED_OUT at the end");
    $display("pair removed at visit %0d, cycle %0d; AGED_OUT 0 before and 2 after; younger entry at age %0d, static entry at age %0d",
             visit, last_visit_cycle, age_other, age_now);
    $display("BENCH PASS");
    $finish;
  end

endmodule
