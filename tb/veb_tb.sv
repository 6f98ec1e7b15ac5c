// Self-checking top-level testbench of the bridge lookup block

package veb_tb_pkg;
  import veb_ref_pkg::*;

  typedef struct {
    logic [47:0] mac;
    logic [11:0] vlan;
    logic        is_tagged;
  } station_t;

  // Stations and headers. These are class methods because Verilator builds them once,
  // where it would copy a plain function into every caller.
  class station_pool;
    int row_use [BANKS * ROWS];
    bit key_used [key_t];

    function new();
      foreach (row_use[i]) begin
        row_use[i] = 0;
      end
    endfunction

    function key_t key(station_t s);
      return make_key(s.mac, s.vlan, s.is_tagged);
    endfunction

    function logic [47:0] random_mac();
      logic [47:0] mac = {$urandom, $urandom};
      mac[40] = 1'b0;
      mac[41] = 1'b1;
      return mac;
    endfunction

    function logic [47:0] group_mac();
      logic [47:0] mac;
      case ($urandom_range(2, 0))
        0: mac = 48'hFFFF_FFFF_FFFF;
        1: mac = {24'h01005E, 1'b0, 23'($urandom)};
        default: begin
          mac = {$urandom, $urandom};
          mac[40] = 1'b1;
        end
      endcase
      return mac;
    endfunction

    function station_t broadcast();
      station_t s;
      s.mac = 48'hFFFF_FFFF_FFFF;
      s.vlan = 12'h000;
      s.is_tagged = 1'b0;
      return s;
    endfunction

    // a new station whose row holds at most two of the test's keys
    function station_t fresh(logic [11:0] vlan, logic is_tagged);
      station_t s;
      key_t k;
      int slot;
      forever begin
        s.mac = random_mac();
        s.vlan = vlan;
        s.is_tagged = is_tagged;
        k = key(s);
        slot = bank_of(k) * ROWS + row_of(k);
        if (row_use[slot] < 2 && !key_used.exists(k)) begin
          row_use[slot]++;
          key_used[k] = 1'b1;
          return s;
        end
      end
    endfunction

    // a new station in a chosen bank and row
    function station_t placed(int bank, int row, logic [11:0] vlan, logic is_tagged);
      station_t s;
      key_t k;
      forever begin
        s.mac = random_mac();
        s.vlan = vlan;
        s.is_tagged = is_tagged;
        k = steer_key(key(s), bank, row, int'($urandom_range(31, 0)));
        s.mac = k[47:0];
        if (!key_used.exists(k) && !is_group(s.mac)) begin
          key_used[k] = 1'b1;
          row_use[bank * ROWS + row]++;
          return s;
        end
      end
    endfunction

    function station_t outside(int avoid_bank);
      station_t s;
      forever begin
        s = fresh(12'h000, 1'b0);
        if (bank_of(key(s)) != avoid_bank) begin
          return s;
        end
      end
    endfunction

    function header_t raw_header(int f, logic [47:0] src, logic [47:0] dst, logic [11:0] vlan, logic is_tagged);
      header_t h;
      h.reserved = 28'($urandom);
      h.tag = '0;
      h.func = 7'(f);
      h.is_tagged = is_tagged;
      h.vlan = vlan;
      h.src = src;
      h.dst = dst;
      return h;
    endfunction

    // a header from station 'from' of function f to station 'to', on the VLAN of 'from'
    function header_t header(int f, station_t from, station_t to);
      return raw_header(f, from.mac, to.mac, from.vlan, from.is_tagged);
    endfunction

    // a receive header that looks up the key of station 'to', whatever the VLAN of 'from'
    function header_t toward(station_t from, station_t to);
      return raw_header(int'($urandom_range(127, 0)), from.mac, to.mac, to.vlan, to.is_tagged);
    endfunction
  endclass

  // Stations of the workload. VLAN spaces: untagged, tagged 0 (the untagged key), 100, 2047.
  class population;
    station_pool pool;
    station_t fn_station [FUNCTIONS];
    station_t fn_second [FUNCTIONS];
    bit       fn_has_second [FUNCTIONS];
    bit       fn_guarded [FUNCTIONS];
    int       fn_space [FUNCTIONS];
    station_t hosts [$];
    int       host_space [$];

    function new(station_pool p);
      pool = p;
    endfunction

    function logic [11:0] space_vlan(int space);
      case (space)
        2: return 12'd100;
        3: return 12'd2047;
        default: return 12'd0;
      endcase
    endfunction

    function int space_key(int space);
      return (space == 1) ? 0 : space;
    endfunction

    function station_t in_space(int space);
      return pool.fresh(space_vlan(space), space != 0);
    endfunction

    function void build(int host_count);
      for (int f = 0; f < FUNCTIONS; f++) begin
        fn_space[f] = int'($urandom_range(3, 0));
        fn_station[f] = in_space(fn_space[f]);
        fn_guarded[f] = ($urandom_range(2, 0) == 0);
        fn_has_second[f] = !fn_guarded[f] && ($urandom_range(5, 0) == 0);
        if (fn_has_second[f]) begin
          fn_second[f] = in_space(fn_space[f]);
        end
      end
      for (int i = 0; i < host_count; i++) begin
        host_space.push_back(int'($urandom_range(3, 0)));
        hosts.push_back(in_space(host_space[i]));
      end
    endfunction

    function int function_in(int space, bit same);
      int f = 0;
      for (int tries = 0; tries < 64; tries++) begin
        f = int'($urandom_range(FUNCTIONS - 1, 0));
        if ((space_key(fn_space[f]) == space_key(space)) == same) begin
          return f;
        end
      end
      return f;
    endfunction

    function int host_in(int space);
      int i = 0;
      for (int tries = 0; tries < 64; tries++) begin
        i = int'($urandom_range(hosts.size() - 1, 0));
        if (space_key(host_space[i]) == space_key(space)) begin
          return i;
        end
      end
      return i;
    endfunction

    function header_t transmit();
      int f = int'($urandom_range(FUNCTIONS - 1, 0));
      int pick = int'($urandom_range(99, 0));
      station_t from = fn_station[f];
      logic [47:0] dst;
      header_t h;
      if (fn_has_second[f] && $urandom_range(1, 0) == 0) begin
        from = fn_second[f];
      end
      if (pick < 10) begin
        dst = pool.group_mac();
      end else if (pick < 55) begin
        dst = fn_station[function_in(fn_space[f], 1)].mac;
      end else if (pick < 65) begin
        dst = fn_station[function_in(fn_space[f], 0)].mac;
      end else if (pick < 92) begin
        dst = hosts[host_in(fn_space[f])].mac;
      end else begin
        dst = pool.random_mac();
      end
      h = pool.raw_header(f, from.mac, dst, from.vlan, from.is_tagged);

      // spoofed source on a guarded function
      if (fn_guarded[f] && $urandom_range(19, 0) == 0) begin
        case ($urandom_range(2, 0))
          0: h.src = fn_station[(f + 1) % FUNCTIONS].mac;
          1: h.is_tagged = !h.is_tagged;
          default: begin
            h.is_tagged = 1'b1;
            h.vlan = h.vlan ^ 12'h001;
          end
        endcase
      end
      return h;
    endfunction

    function header_t receive();
      int space = int'($urandom_range(3, 0));
      int pick = int'($urandom_range(99, 0));
      logic [47:0] dst;
      if (pick < 10) begin
        dst = pool.group_mac();
      end else if (pick < 70) begin
        dst = fn_station[function_in(space, 1)].mac;
      end else if (pick < 90) begin
        dst = hosts[host_in(space)].mac;
      end else begin
        dst = fn_station[function_in(space, 0)].mac;
      end
      return pool.raw_header(int'($urandom_range(127, 0)), hosts[host_in(space)].mac, dst, space_vlan(space), space != 0);
    endfunction
  endclass

endpackage

module veb_tb;
  import veb_ref_pkg::*;
  import veb_tb_pkg::*;

  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_OFFSET = 0.371;
  localparam int DECISION_TIMEOUT = 400;
  localparam int LATENCY = 7;
  localparam int TX = 0;
  localparam int RX = 1;
  localparam real NEVER = 1.0e30;

  // clocks and resets
  real period_ns = 0.84;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // In test mode the reset pins reach the core without synchronizers, so a core reset
  // stops the links two edges earlier.
  logic test_mode = 1'b0;
  int reset_acts = 4;
  initial begin
    int mode;
    if ($value$plusargs("test_mode=%d", mode)) begin
      test_mode = 1'(mode);
    end
    reset_acts = test_mode ? 2 : 4;
  end

  // header links, index TX or RX
  logic         hdr_valid [2];
  logic [159:0] hdr_data [2];
  logic         tx_hdr_ready;
  logic         rx_hdr_ready;
  logic         tx_dec_valid;
  logic [31:0]  tx_dec_data;
  logic         rx_dec_valid;
  logic [31:0]  rx_dec_data;

  // AHB-Lite master
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [2:0]   hburst = 3'd0;
  logic [3:0]   hprot = 4'b0011;
  logic [31:0]  hwdata = '0;
  logic         hready_hold = 1'b0;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic [7:0]   scan_out;

  // another slave on the bus can hold hready low
  assign hready = hreadyout & !hready_hold;

  veb dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out),
    .tx_hdr_valid (hdr_valid[TX]),
    .tx_hdr_ready (tx_hdr_ready),
    .tx_hdr_data  (hdr_data[TX]),
    .rx_dec_valid (rx_dec_valid),
    .rx_dec_data  (rx_dec_data),
    .rx_hdr_valid (hdr_valid[RX]),
    .rx_hdr_ready (rx_hdr_ready),
    .rx_hdr_data  (hdr_data[RX]),
    .tx_dec_valid (tx_dec_valid),
    .tx_dec_data  (tx_dec_data),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (hburst),
    .hprot        (hprot),
    .hwdata       (hwdata),
    .hready       (hready),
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

  int cyc = 0;
  realtime clk_rise_time = 0;
  always @(posedge clk) begin
    cyc = cyc + 1;
    clk_rise_time = $realtime;
  end

  string test_name = "workload";

  // Each test runs in its own process, which keeps the generated code of each one small
  event start_test;
  veb_ref model = new();
  station_pool pool = new();
  population people = new(pool);

  function automatic void fail(string message);
    $display("BENCH FAIL test %s cycle %0d time %0t: %s", test_name, cyc, $realtime, message);
    $fatal(1, "BENCH FAIL");
  endfunction

  // core reset state, seen from the ports
  bit core_down = 1'b1;
  bit powered = 1'b0;
  bit model_reset_due = 1'b0;
  int reset_fell = 0;
  realtime down_start [$];
  realtime down_end [$];
  initial begin
    down_start.push_back(0.0);
    down_end.push_back(NEVER);
  end

  // link drivers
  typedef struct {
    header_t h;
    int gap;
  } item_t;

  typedef struct {
    header_t h;
    int accepted;
  } taken_t;

  item_t   items [2][$];
  item_t   current [2];
  int      gap_left [2];
  bit      taken_now [2];
  bit      link_hold [2];
  logic [15:0] next_tag [2];
  taken_t  outstanding [2][$];

  initial begin
    for (int l = 0; l < 2; l++) begin
      hdr_valid[l] = 1'b0;
      hdr_data[l] = '0;
      gap_left[l] = 0;
      taken_now[l] = 1'b0;
      link_hold[l] = 1'b0;
      next_tag[l] = 16'(l * 16'h8000);
    end
  end

  function automatic logic [159:0] random_bits();
    return {$urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic send(int l, header_t h, int gap = 0);
    item_t it;
    h.tag = next_tag[l];
    next_tag[l] = next_tag[l] + 16'd1;
    it.h = h;
    it.gap = gap;
    items[l].push_back(it);
  endtask

  function automatic void present(int l);
    hdr_valid[l] = 1'b1;
    hdr_data[l] = current[l].h;
  endfunction

  function automatic void drive_step(int l);
    if (hdr_valid[l] && taken_now[l]) begin
      hdr_valid[l] = 1'b0;
      hdr_data[l] = random_bits();
    end
    taken_now[l] = 1'b0;
    if (!hdr_valid[l]) begin
      if (gap_left[l] > 0) begin
        gap_left[l]--;
        if (gap_left[l] == 0) begin
          present(l);
        end
      end else if (items[l].size() > 0 && !link_hold[l]) begin
        current[l] = items[l].pop_front();
        if (current[l].gap == 0) begin
          present(l);
        end else begin
          gap_left[l] = current[l].gap;
        end
      end
    end
  endfunction

  initial begin
    forever begin
      @(posedge clk);
      #(period_ns / 4.0);
      drive_step(TX);
      drive_step(RX);
    end
  end

  // statistics
  int accepted_count [2];
  int decided_count [2];
  int window_start = 0;
  int window_end = 0;
  int window_count [2];
  int latency_max = 0;
  int latency_link [2] = '{0, 0};
  bit latency_exact = 1'b0;
  int latency_misses = 0;
  string latency_first_miss = "";
  int headers_lost_in_reset = 0;
  logic [31:0] last_dec_data [2];

  // the first receive miss of one station, for a test that waits for the sweep
  bit watch_on = 1'b0;
  logic [47:0] watch_mac = '0;
  int watch_gone = 0;
  initial begin
    for (int l = 0; l < 2; l++) begin
      accepted_count[l] = 0;
      decided_count[l] = 0;
      window_count[l] = 0;
      last_dec_data[l] = '0;
    end
  end

  function automatic string link_name(int l);
    return (l == TX) ? "transmit" : "receive";
  endfunction

  // Link credit. Edge r is the first edge after a core reset at which the link's ready is
  // sampled high. The link holds two credits at r, gains one at r + 2, r + 4 and so on
  // while it holds fewer than two, and spends one for each header. Ready at an edge counts
  // the credits held after the previous edge, and it is low while 8 headers wait for their
  // decisions. The transmit link may also wait for anti-spoof accesses and while a counter
  // queue is full. We take it that a queue can fill only when receive deliveries or
  // snapshots compete with the transmit updates for the counter macros, so transmit ready
  // is held to the rule from below only when no receive delivery has left and the AHB
  // port has been idle for QUIET_CYCLES.
  localparam int QUIET_CYCLES = 32;
  int credit [2];
  int credit_start [2];
  bit link_checked [2];
  string link_trace [2][$];
  int in_flight_max [2];
  int held_from_below [2];
  int full_from_below [2];
  int last_ahb_busy = 0;
  int last_rx_delivery = 0;
  int ahb_posted = 0;
  int ahb_served = 0;
  initial begin
    for (int l = 0; l < 2; l++) begin
      link_checked[l] = 1'b0;
      in_flight_max[l] = 0;
      held_from_below[l] = 0;
      full_from_below[l] = 0;
    end
  end

  function automatic void check_credit(int l, int at_edge, logic ready, bit taken, int waiting, bit from_below);
    bit gain;
    bit open;
    if (!link_checked[l]) begin
      if (!ready) begin
        return;
      end
      credit[l] = 2;
      credit_start[l] = at_edge;
      link_checked[l] = 1'b1;
      link_trace[l].delete();
    end
    link_trace[l].push_back($sformatf(" %0d:%s%0d", at_edge, ready ? (taken ? "T" : "r") : "-", waiting));
    if (link_trace[l].size() > 12) begin
      void'(link_trace[l].pop_front());
    end

    open = credit[l] >= 1 && waiting < 8;
    if ((ready && !open) || (!ready && open && from_below)) begin
      string trace = "";
      foreach (link_trace[l][i]) begin
        trace = {trace, link_trace[l][i]};
      end
      fail($sformatf("%s ready %0d at edge %0d breaks the credit rule (two credits at edge %0d when ready rose, one gained every second edge from it, %0d held before this edge, at most 8 headers without a decision); edge:ready (r, T taken, - low) and headers waiting:%s",
                     link_name(l), ready, at_edge, credit_start[l], credit[l], trace));
    end

    gain = at_edge > credit_start[l] && (at_edge - credit_start[l]) % 2 == 0 && credit[l] < 2;
    credit[l] = credit[l] + int'(gain) - int'(taken);
  endfunction

  // Counter update queues. The survivor analysis in verification.rst rests on a bound of the
  // words that each counter macro's update queue can hold, which the bench computes from the
  // port trace and asserts. A decision that updates a counter of a macro (macro 0: transmit
  // local and wire; macro 1: spoof drops and receive deliveries) adds at most one word, the
  // queue issues one word a cycle while it holds one, and a snapshot takes the read ports in
  // one cycle between the address phase of its SNAP_FUNCTION write and its completion. The
  // bound places each snapshot's lost issue where it adds most. Updates of one function merge
  // while its word is queued, and a word leaves within QUEUE_WINDOW cycles (at most 15 words
  // ahead of it and two snapshots), so the queue also holds no more words than there are
  // functions updated in the last QUEUE_WINDOW cycles. Updates are delayed here by
  // QUEUE_DELAY cycles and the snapshot window stays open that long after the completion, so
  // any fixed delay up to that from a decision to its queue, the same on both links, is covered.
  localparam int QUEUE_DELAY = 4;
  localparam int QUEUE_WINDOW = 24;
  localparam int QUEUE_UNREACHED [2] = '{4, 14};
  int queue_new [2][2];
  int queue_delayed [2][QUEUE_DELAY][2];
  int queue_recent [2][QUEUE_WINDOW][2];
  int queue_words [2];
  int queue_unskipped [2];
  int queue_words_max [2];
  bit snap_started = 1'b0;
  int snap_open_until = 0;

  function automatic void queue_clear();
    for (int m = 0; m < 2; m++) begin
      queue_words[m] = 0;
      queue_unskipped[m] = 0;
      for (int k = 0; k < 2; k++) begin
        queue_new[m][k] = 0;
        for (int i = 0; i < QUEUE_DELAY; i++) begin
          queue_delayed[m][i][k] = 0;
        end
        for (int i = 0; i < QUEUE_WINDOW; i++) begin
          queue_recent[m][i][k] = 0;
        end
      end
    end
  endfunction

  initial begin
    queue_clear();
    queue_words_max[0] = 0;
    queue_words_max[1] = 0;
  end

  // an update of function f's word in macro m, from a decision sampled at this edge
  function automatic void queue_update(int m, int f);
    if (queue_new[m][0] == 0) begin
      queue_new[m][0] = f + 1;
    end else begin
      queue_new[m][1] = f + 1;
    end
  endfunction

  function automatic int queue_step(int words, int arrivals, bit skipped);
    return ((words > 0 && !skipped) ? words - 1 : words) + arrivals;
  endfunction

  function automatic void queue_bound(int next_edge);
    bit snap_open;
    bit seen [FUNCTIONS];
    int arrivals;
    int distinct;
    int joined;
    snap_open = snap_started || next_edge <= snap_open_until;
    if (core_down) begin
      queue_clear();
      return;
    end
    for (int m = 0; m < 2; m++) begin
      for (int k = 0; k < 2; k++) begin
        for (int i = QUEUE_DELAY - 1; i > 0; i--) begin
          queue_delayed[m][i][k] = queue_delayed[m][i - 1][k];
        end
        queue_delayed[m][0][k] = queue_new[m][k];
        queue_new[m][k] = 0;
        for (int i = QUEUE_WINDOW - 1; i > 0; i--) begin
          queue_recent[m][i][k] = queue_recent[m][i - 1][k];
        end
        queue_recent[m][0][k] = queue_delayed[m][QUEUE_DELAY - 1][k];
      end
      arrivals = int'(queue_recent[m][0][0] != 0) + int'(queue_recent[m][0][1] != 0);
      foreach (seen[f]) begin
        seen[f] = 1'b0;
      end
      distinct = 0;
      for (int i = 0; i < QUEUE_WINDOW; i++) begin
        for (int k = 0; k < 2; k++) begin
          if (queue_recent[m][i][k] != 0 && !seen[queue_recent[m][i][k] - 1]) begin
            seen[queue_recent[m][i][k] - 1] = 1'b1;
            distinct++;
          end
        end
      end
      if (snap_open) begin
        joined = queue_step(queue_unskipped[m], arrivals, 1'b1);
        queue_unskipped[m] = queue_step(queue_unskipped[m], arrivals, 1'b0);
        queue_words[m] = queue_step(queue_words[m], arrivals, 1'b0);
        if (joined > queue_words[m]) begin
          queue_words[m] = joined;
        end
      end else begin
        queue_words[m] = queue_step(queue_words[m], arrivals, 1'b0);
      end
      if (queue_words[m] > distinct) begin
        queue_words[m] = distinct;
      end
      if (queue_unskipped[m] > distinct) begin
        queue_unskipped[m] = distinct;
      end
      if (!snap_open) begin
        queue_unskipped[m] = queue_words[m];
      end
      if (queue_words[m] > queue_words_max[m]) begin
        queue_words_max[m] = queue_words[m];
      end
      if (queue_words[m] >= QUEUE_UNREACHED[m]) begin
        fail($sformatf("the traffic of this run can put %0d words into the update queue of counter macro %0d, which the survivor analysis of verification.rst takes as unreachable",
                       queue_words[m], m));
      end
    end
  endfunction

  // port monitor, sampling half a cycle before each rising edge of clk
  function automatic void monitor_links();
    int next_edge = cyc + 1;
    logic ready [2];
    logic dec_valid [2];
    logic [31:0] dec_data [2];
    string why;
    taken_t t;
    bit ok;
    int latency;
    bit from_below;
    ready[TX] = tx_hdr_ready;
    ready[RX] = rx_hdr_ready;
    dec_valid[TX] = tx_dec_valid;
    dec_valid[RX] = rx_dec_valid;
    dec_data[TX] = tx_dec_data;
    dec_data[RX] = rx_dec_data;

    // core reset: ready, model and outstanding headers
    if (core_down && next_edge >= reset_fell + reset_acts) begin
      powered = 1'b1;
      if (rst_n && (ready[TX] || ready[RX])) begin
        core_down = 1'b0;
        down_end[down_end.size() - 1] = clk_rise_time;
        for (int l = 0; l < 2; l++) begin
          if (dec_data[l] != '0) begin
            fail($sformatf("%s decision data %08h when ready rose after a core reset, expected 0", link_name(l),
                           dec_data[l]));
          end
        end
      end else if (ready[TX] || ready[RX]) begin
        fail($sformatf("ready high %0d cycles after rst_n fell", next_edge - reset_fell));
      end
    end
    if (model_reset_due && next_edge >= reset_fell + reset_acts) begin
      model_reset_due = 1'b0;
      model.reset();
      outstanding[TX].delete();
      outstanding[RX].delete();
    end

    // credit and in-flight rule, on the state before this edge
    if (hsel || ahb_posted != ahb_served) begin
      last_ahb_busy = next_edge;
    end
    if (dec_valid[RX] && dec_data[RX][17:16] == ACT_LOCAL) begin
      last_rx_delivery = next_edge;
    end
    for (int l = 0; l < 2; l++) begin
      if (core_down) begin
        link_checked[l] = 1'b0;
        continue;
      end
      if (outstanding[l].size() > in_flight_max[l]) begin
        in_flight_max[l] = outstanding[l].size();
      end
      from_below = (l == RX) || (next_edge - last_ahb_busy > QUIET_CYCLES && next_edge - last_rx_delivery > QUIET_CYCLES);
      check_credit(l, next_edge, ready[l], hdr_valid[l] && ready[l], outstanding[l].size(), from_below);
      held_from_below[l] += int'(from_below);
      if (from_below && outstanding[l].size() > full_from_below[l]) begin
        full_from_below[l] = outstanding[l].size();
      end
    end

    // decisions
    // At power-up the decision registers hold any value until the first core reset reaches them.
    for (int l = 0; l < 2; l++) begin
      if (dec_valid[l] && powered) begin
        if (core_down && next_edge >= reset_fell + reset_acts) begin
          fail($sformatf("%s decision %s at edge %0d, %0d cycles after rst_n fell", link_name(l),
                         decision_text(dec_data[l]), next_edge, next_edge - reset_fell));
        end
        if (outstanding[l].size() == 0) begin
          fail($sformatf("%s decision %s with no header outstanding", link_name(l), decision_text(dec_data[l])));
        end
        t = outstanding[l].pop_front();
        if (l == TX) begin
          ok = model.check_transmit(t.h, t.accepted, next_edge, dec_data[l], why);
        end else begin
          ok = model.check_receive(t.h, t.accepted, next_edge, dec_data[l], why);
        end
        if (!ok) begin
          fail($sformatf("%s header %s accepted at edge %0d got %s at edge %0d: %s", link_name(l), header_text(t.h),
                         t.accepted, decision_text(dec_data[l]), next_edge, why));
        end
        if (l == TX) begin
          if (dec_data[l][17:16] == ACT_LOCAL || dec_data[l][17:16] == ACT_WIRE) begin
            queue_update(0, int'(t.h.func));
          end
          if (dec_data[l][28:25] == WHY_SPOOF) begin
            queue_update(1, int'(t.h.func));
          end
        end else if (dec_data[l][17:16] == ACT_LOCAL) begin
          queue_update(1, int'(dec_data[l][24:18]));
        end
        if (l == TX) begin
          model.count_transmit(t.h, dec_data[l], next_edge);
        end else begin
          model.count_receive(dec_data[l], next_edge);
          if (watch_on && watch_gone == 0 && t.h.dst == watch_mac && dec_data[l][17:16] == ACT_DROP) begin
            watch_gone = t.accepted;
          end
        end
        latency = next_edge - t.accepted;
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (latency > latency_link[l]) begin
          latency_link[l] = latency;
        end
        if (latency_exact && latency != LATENCY) begin
          if (latency_misses == 0) begin
            latency_first_miss = $sformatf("%s header %s accepted at edge %0d decided after %0d cycles", link_name(l),
                                           header_text(t.h), t.accepted, latency);
          end
          latency_misses++;
        end
        decided_count[l]++;
      end else if (dec_data[l] !== last_dec_data[l] && powered && !(core_down && dec_data[l] == '0)) begin
        fail($sformatf("%s decision data changed from %08h to %08h while valid was low", link_name(l),
                       last_dec_data[l], dec_data[l]));
      end
      last_dec_data[l] = dec_data[l];
      if (!core_down && outstanding[l].size() > 0 && next_edge - outstanding[l][0].accepted > DECISION_TIMEOUT) begin
        fail($sformatf("%s header %s accepted at edge %0d has no decision after %0d cycles", link_name(l),
                       header_text(outstanding[l][0].h), outstanding[l][0].accepted, DECISION_TIMEOUT));
      end
    end

    queue_bound(next_edge);

    // headers taken at the coming edge
    for (int l = 0; l < 2; l++) begin
      if (hdr_valid[l] && ready[l]) begin
        taken_now[l] = 1'b1;
        if (core_down) begin
          if (next_edge >= reset_fell + reset_acts) begin
            fail($sformatf("%s link took header %s at edge %0d while the core is in reset or clearing", link_name(l),
                           header_text(hdr_data[l]), next_edge));
          end
          headers_lost_in_reset++;
        end else begin
          t.h = hdr_data[l];
          t.accepted = next_edge;
          outstanding[l].push_back(t);
          if (l == TX) begin
            model.transmit_accepted(t.h, next_edge);
          end
          accepted_count[l]++;
          if (next_edge >= window_start && next_edge < window_end) begin
            window_count[l]++;
          end
        end
      end
    end
  endfunction

  always @(negedge clk) begin
    monitor_links();
  end

  // ready may change only at rising edges of clk
  always @(tx_hdr_ready or rx_hdr_ready) begin
    if (cyc > 0 && $realtime != clk_rise_time) begin
      fail($sformatf("ready changed at %0t, between rising edges of clk (last at %0t)", $realtime, clk_rise_time));
    end
  end

  // AHB-Lite master
  typedef struct {
    logic [31:0] data;
    bit          error;
    bit          abandoned;
    int          started;
    int          done;
    realtime     start_time;
    realtime     end_time;
  } ahb_result_t;

  // 0: must end OKAY, 1: must end ERROR, 2: either (the access met a core reset)
  function automatic int response_due(logic [11:0] address, logic [2:0] size, realtime start_time, realtime end_time);
    if (size != 3'd2 || !register_mapped(address)) begin
      return 1;
    end
    for (int i = 0; i < down_start.size(); i++) begin
      if (start_time >= down_start[i] && end_time <= down_end[i]) begin
        return 1;
      end
      if (start_time < down_end[i] && end_time > down_start[i]) begin
        return 2;
      end
    end
    return 0;
  endfunction

  function automatic string access_text(logic [11:0] address, bit write, logic [31:0] data, logic [2:0] size);
    return $sformatf("%s of %03h size %0d data %08h", write ? "write" : "read", address, size, data);
  endfunction

  // waits for the end of a data phase; the fabric reset abandons it
  task automatic ahb_data_phase(inout ahb_result_t result, input string what);
    bit error_first = 1'b0;
    int waits = 0;
    forever begin
      @(negedge hclk);
      if (!hresetn) begin
        result.abandoned = 1'b1;
        return;
      end
      if (!hreadyout) begin
        if (hresp) begin
          if (error_first) begin
            fail({"ERROR response held with hreadyout low for two cycles: ", what});
          end
          error_first = 1'b1;
        end else if (error_first) begin
          fail({"ERROR response not completed: ", what});
        end
        waits++;
        if (waits > 4000) begin
          fail({"hreadyout low for 4000 cycles: ", what});
        end
      end else begin
        if (hresp && !error_first) begin
          fail({"one-cycle ERROR response: ", what});
        end
        if (!hresp && error_first) begin
          fail({"ERROR response ended with OKAY: ", what});
        end
        result.error = hresp;
        result.data = hrdata;
        break;
      end
    end
    @(posedge hclk);
    result.done = cyc;
    result.end_time = $realtime;
  endtask

  task automatic ahb_address(logic [11:0] address, bit write, logic [2:0] size);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    hburst = 3'($urandom_range(7, 0));
    hprot = 4'($urandom);
  endtask

  task automatic ahb_idle_bus();
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 12'($urandom);
    hwrite = 1'($urandom);
  endtask

  // checks a finished access against the response rules and the model
  task automatic ahb_check(logic [11:0] address, bit write, logic [31:0] data, logic [2:0] size, ahb_result_t result,
                           bit raw);
    int due;
    string why;
    string what = access_text(address, write, write ? data : result.data, size);
    if (result.abandoned) begin
      return;
    end
    due = response_due(address, size, result.start_time, result.end_time);
    if (due == 0 && result.error) begin
      fail($sformatf("ERROR response, expected OKAY: %s, address phase at %0t, last core reset from %0t to %0t (ready high)",
                     what, result.start_time, down_start[down_start.size() - 1], down_end[down_end.size() - 1]));
    end
    if (due == 1 && !result.error) begin
      fail({"OKAY response, expected ERROR: ", what});
    end
    if (due != 0 || result.error) begin
      return;
    end
    if (write) begin
      model.register_written(address, data, result.started, result.done);
    end else if (!raw && !model.read_allowed_register(address, result.data, result.started, result.done, why)) begin
      fail({why, " (", what, ")"});
    end
  endtask

  // One process runs every transfer, so that its code is built once; callers post a
  // request and wait for their ticket.
  typedef struct {
    logic [11:0] address;
    bit          write;
    logic [31:0] data;
    logic [2:0]  size;
    bit          now;
    bit          raw;
  } ahb_request_t;

  ahb_request_t ahb_requests [$];
  ahb_result_t  ahb_results [int];
  event ahb_post;
  event ahb_serve;

  task automatic ahb_transfer(input logic [11:0] address, input bit write, input logic [31:0] data,
                              input logic [2:0] size, input bit now, input bit raw, output ahb_result_t result);
    int ticket;
    ahb_requests.push_back('{address: address, write: write, data: data, size: size, now: now, raw: raw});
    ahb_posted++;
    ticket = ahb_posted;
    -> ahb_post;
    while (ahb_served < ticket) begin
      @(ahb_serve);
    end
    result = ahb_results[ticket];
    ahb_results.delete(ticket);
  endtask

  initial begin : ahb_server
    ahb_request_t q;
    ahb_result_t result;
    forever begin
      while (ahb_posted == ahb_served) begin
        @(ahb_post);
      end
      q = ahb_requests.pop_front();
      result = '{data: '0, error: 0, abandoned: 0, started: 0, done: 0, start_time: 0, end_time: 0};
      if (!q.now) begin
        @(posedge hclk);
        #(0.5);
      end
      ahb_address(q.address, q.write, q.size);
      if (!q.now) begin
        @(negedge hclk);
        if (!hready) begin
          fail("hready low at the address phase of a single transfer");
        end
      end
      @(posedge hclk);
      result.started = cyc;
      result.start_time = $realtime;
      if (q.write && q.address == R_SNAP_FUNCTION) begin
        snap_started = 1'b1;
      end
      if (q.write && q.size == 3'd2 && register_mapped(q.address)) begin
        model.access_started(q.address, q.write, q.data, cyc);
      end
      #(0.5);
      ahb_idle_bus();
      hwdata = q.write ? q.data : $urandom;
      ahb_data_phase(result, access_text(q.address, q.write, q.data, q.size));
      if (snap_started) begin
        snap_started = 1'b0;
        snap_open_until = cyc + QUEUE_DELAY + 1;
      end
      ahb_check(q.address, q.write, q.data, q.size, result, q.raw);
      ahb_results[ahb_served + 1] = result;
      ahb_served++;
      -> ahb_serve;
    end
  end

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    ahb_result_t result;
    ahb_transfer(address, 1'b1, data, 3'd2, 1'b0, 1'b0, result);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    ahb_result_t result;
    ahb_transfer(address, 1'b0, 32'h0, 3'd2, 1'b0, 1'b0, result);
    data = result.data;
  endtask

  task automatic reg_check(logic [11:0] address);
    logic [31:0] data;
    reg_read(address, data);
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] value);
    ahb_result_t result;
    ahb_transfer(address, 1'b0, 32'h0, 3'd2, 1'b0, 1'b1, result);
    if (result.data != value) begin
      fail($sformatf("register %03h reads %0d (%08h), expected %0d", address, result.data, result.data, value));
    end
    if (address >= R_ECC_CORRECTED && address <= R_AGED_OUT) begin
      model.status_seen((int'(address) - int'(R_ECC_CORRECTED)) / 4, value);
    end
  endtask

  // status counters: the model's range, then the value read is taken as known
  task automatic status_check(logic [11:0] address);
    logic [31:0] data;
    reg_read(address, data);
    if (address >= R_ECC_CORRECTED && address <= R_AGED_OUT) begin
      model.status_seen((int'(address) - int'(R_ECC_CORRECTED)) / 4, data);
    end
  endtask

  task automatic status_all();
    for (logic [11:0] a = R_ECC_CORRECTED; a <= R_RX_MISS; a += 4) begin
      status_check(a);
    end
  endtask

  // table commands
  task automatic stage_key(key_t key);
    reg_write(R_TABLE_MAC_LO, key[31:0]);
    reg_write(R_TABLE_MAC_HI, {4'b0, key[59:48], key[47:32]});
  endtask

  task automatic table_install(key_t key, int f, bit fixed, output bit refused);
    logic [31:0] status;
    stage_key(key);
    reg_write(R_TABLE_ENTRY, {23'b0, fixed, 1'b0, 7'(f)});
    reg_write(R_TABLE_CMD, CMD_INSTALL);
    reg_read(R_TABLE_STATUS, status);
    refused = status[1];
  endtask

  task automatic install(key_t key, int f, bit fixed);
    bit refused;
    table_install(key, f, fixed, refused);
    if (refused) begin
      fail($sformatf("install of %s refused", key_text(key)));
    end
  endtask

  task automatic table_remove(key_t key, output bit found);
    logic [31:0] status;
    stage_key(key);
    reg_write(R_TABLE_CMD, CMD_DELETE);
    reg_read(R_TABLE_STATUS, status);
    found = status[0];
  endtask

  task automatic table_read(key_t key, output bit found, output logic [11:0] entry);
    ahb_result_t command;
    ahb_result_t status;
    ahb_result_t value;
    string why;
    stage_key(key);
    ahb_transfer(R_TABLE_CMD, 1'b1, CMD_READ, 3'd2, 1'b0, 1'b0, command);
    ahb_transfer(R_TABLE_STATUS, 1'b0, 0, 3'd2, 1'b0, 1'b1, status);
    ahb_transfer(R_TABLE_ENTRY, 1'b0, 0, 3'd2, 1'b0, 1'b1, value);
    found = status.data[0];
    entry = value.data[11:0];
    if (!model.read_allowed(key, command.started, command.done, found, entry, why)) begin
      fail(why);
    end
  endtask

  task automatic table_read_raw(key_t key, output bit found, output logic [11:0] entry);
    ahb_result_t status;
    ahb_result_t value;
    stage_key(key);
    reg_write(R_TABLE_CMD, CMD_READ);
    ahb_transfer(R_TABLE_STATUS, 1'b0, 0, 3'd2, 1'b0, 1'b1, status);
    ahb_transfer(R_TABLE_ENTRY, 1'b0, 0, 3'd2, 1'b0, 1'b1, value);
    found = status.data[0];
    entry = value.data[11:0];
  endtask

  task automatic table_expect(key_t key, int owner);
    bit found;
    logic [11:0] entry;
    table_read(key, found, entry);
    if (owner < 0 ? found : (!found || int'(entry[6:0]) != owner)) begin
      fail($sformatf("table read of %s gives found %0d function %0d, expected %s", key_text(key), found, entry[6:0],
                     owner_text(owner)));
    end
  endtask

  task automatic spoof_write(int f, station_t s, bit enable);
    reg_write(R_SPOOF_INDEX, f);
    reg_write(R_SPOOF_MAC_LO, s.mac[31:0]);
    reg_write(R_SPOOF_MAC_HI, {2'b0, enable, s.is_tagged, s.vlan, s.mac[47:32]});
    reg_write(R_SPOOF_CMD, 1);
  endtask

  task automatic spoof_readback(int f);
    reg_write(R_SPOOF_INDEX, f);
    reg_write(R_SPOOF_CMD, 2);
    reg_check(R_SPOOF_MAC_LO);
    reg_check(R_SPOOF_MAC_HI);
  endtask

  task automatic snapshot(int f);
    reg_write(R_SNAP_FUNCTION, f);
    reg_check(R_SNAP_LOOPED_BACK);
    reg_check(R_SNAP_TO_WIRE);
    reg_check(R_SNAP_SPOOF_DROPS);
    reg_check(R_SNAP_RECEIVED);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  function automatic bit links_busy();
    return items[TX].size() > 0 || items[RX].size() > 0 || hdr_valid[TX] || hdr_valid[RX] || gap_left[TX] > 0 ||
           gap_left[RX] > 0 || outstanding[TX].size() > 0 || outstanding[RX].size() > 0;
  endfunction

  task automatic wait_quiet(int settle = 24);
    int calm = 0;
    int spent = 0;
    while (calm < settle) begin
      @(posedge clk);
      calm = links_busy() ? 0 : calm + 1;
      spent++;
      if (spent > 200000) begin
        fail("links never went quiet");
      end
    end
  endtask

  // resets
  task automatic core_reset_fall();
    #(period_ns * real'($urandom_range(90, 10)) / 100.0);
    rst_n = 1'b0;
    reset_fell = cyc;
    core_down = 1'b1;
    model_reset_due = 1'b1;
    down_start.push_back($realtime);
    down_end.push_back(NEVER);
  endtask

  task automatic core_reset_rise();
    #(period_ns * real'($urandom_range(90, 10)) / 100.0);
    rst_n = 1'b1;
  endtask

  // rst_n low across exactly one rising edge of clk
  task automatic core_reset_pulse();
    @(posedge clk);
    core_reset_fall();
    @(posedge clk);
    core_reset_rise();
  endtask

  task automatic wait_core_up();
    int spent = 0;
    while (core_down) begin
      @(posedge clk);
      spent++;
      if (spent > 2000) begin
        fail("ready did not rise within 2000 cycles of rst_n rising");
      end
    end
  endtask

  // configuration for quiet directed tests
  task automatic set_ctrl(bit learn, bit age);
    reg_write(R_CTRL, {30'b0, age, learn});
  endtask

  // ---------------------------------------------------------------------
  // workload: both links always valid, random stations and functions
  // ---------------------------------------------------------------------

  task automatic feed_links(int count);
    fork
      begin
        for (int i = 0; i < count; i++) begin
          while (items[TX].size() >= 2) begin
            @(posedge clk);
          end
          send(TX, people.transmit());
        end
      end
      begin
        for (int i = 0; i < count; i++) begin
          while (items[RX].size() >= 2) begin
            @(posedge clk);
          end
          send(RX, people.receive());
        end
      end
    join
  endtask

  task automatic test_workload();
    int headers = 2500;
    real tx_rate;
    real rx_rate;
    void'($value$plusargs("headers=%d", headers));
    people.build(64);

    // anti-spoof on a third of the functions
    for (int f = 0; f < FUNCTIONS; f++) begin
      if (people.fn_guarded[f]) begin
        spoof_write(f, people.fn_station[f], 1'b1);
      end
    end
    spoof_readback(5);

    // a few hosts are installed, static or dynamic
    for (int i = 0; i < 12; i++) begin
      install(pool.key(people.hosts[i]), int'($urandom_range(127, 0)), i < 8);
    end

    // Source lookups may be skipped at line rate and the sweep runs, so learn
    // outcomes are judged against what later decisions and reads show.
    model.skips_possible = 1'b1;
    model.ages_unknown = 1'b1;
    window_start = cyc + 400;
    window_end = window_start + headers * 2 - 1000;
    feed_links(headers);
    wait_quiet();
    if (cyc < window_end) begin
      fail("workload ended before its measurement window");
    end
    tx_rate = real'(window_end - window_start) / real'(window_count[TX]);
    rx_rate = real'(window_end - window_start) / real'(window_count[RX]);
    $display("FIGURE tx_cycles_per_header %0.3f", tx_rate);
    $display("FIGURE rx_cycles_per_header %0.3f", rx_rate);
    $display("workload: %0d transmit and %0d receive headers, %0d and %0d in the window of %0d cycles",
             accepted_count[TX], accepted_count[RX], window_count[TX], window_count[RX], window_end - window_start);

    // tables and counters after the traffic
    status_all();
    for (int f = 0; f < FUNCTIONS; f += 5) begin
      snapshot(f);
    end
    for (int f = 0; f < 16; f++) begin
      bit found;
      logic [11:0] entry;
      table_read(pool.key(people.fn_station[f * 7 % FUNCTIONS]), found, entry);
    end
  endtask

  // ---------------------------------------------------------------------
  // latency without contention
  // ---------------------------------------------------------------------

  task automatic test_latency();
    station_t st [8];
    station_t host_a;
    station_t host_b;
    station_t group;
    set_ctrl(1'b1, 1'b0);

    // one station in each bank
    for (int b = 0; b < BANKS; b++) begin
      st[b] = pool.placed(b, int'($urandom_range(255, 0)), 12'h000, 1'b0);
    end
    host_a = pool.placed(0, 7, 12'h000, 1'b0);
    host_b = pool.placed(1, 9, 12'h000, 1'b0);
    group = pool.broadcast();
    install(pool.key(host_b), 40, 1'b1);
    spoof_write(6, st[6], 1'b1);

    // learn the stations of functions 1 to 6, one at a time
    for (int b = 1; b < 7; b++) begin
      send(TX, pool.header(b, st[b], host_a), 30);
    end
    wait_quiet(40);

    // isolated headers, both links, each kind of decision
    latency_exact = 1'b1;
    send(TX, pool.header(1, st[1], st[2]), 20);
    send(TX, pool.header(3, st[3], host_a), 20);
    send(TX, pool.header(4, st[4], group), 20);
    send(TX, pool.header(6, st[5], st[2]), 20);
    send(TX, pool.header(5, st[5], host_b), 20);
    wait_quiet();
    send(RX, pool.header(0, host_a, st[3]), 20);
    send(RX, pool.header(0, host_a, st[0]), 20);
    send(RX, pool.header(0, host_a, group), 20);
    send(RX, pool.header(0, host_a, host_b), 20);
    wait_quiet();

    // both links in one cycle, other banks and counter macros
    for (int i = 0; i < 6; i++) begin
      send(TX, pool.header(1, st[1], st[2]), 20);
      send(RX, pool.header(0, host_a, st[4]), 20);
    end
    wait_quiet();

    // two headers on consecutive edges after an idle period, on each link
    for (int i = 0; i < 4; i++) begin
      send(TX, pool.header(2, st[2], st[3]), 20);
      send(TX, pool.header(6, st[4], st[5]), 0);
      wait_quiet();
      send(RX, pool.header(0, host_a, st[1]), 20);
      send(RX, pool.header(0, host_a, st[5]), 0);
      wait_quiet();
    end
    latency_exact = 1'b0;
    $display("longest latency: %0d cycles on the transmit link, %0d on the receive link", latency_link[TX],
             latency_link[RX]);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_misses > 0) begin
      fail($sformatf("%0d of %0d decisions without contention came later or earlier than %0d cycles; the first: %s",
                     latency_misses, decided_count[TX] + decided_count[RX], LATENCY, latency_first_miss));
    end
    status_all();
  endtask

  // ---------------------------------------------------------------------
  // learning, merging, moves, refusal, visibility
  // ---------------------------------------------------------------------

  task automatic test_learn();
    station_t probe;
    station_t k;
    station_t hold [4];
    station_t stat_a;
    station_t stat_b;
    station_t blocked;
    station_t victim;
    bit refused;
    bit found;
    int row;
    int bank;
    set_ctrl(1'b1, 1'b0);
    probe = pool.fresh(12'h000, 1'b0);

    // visibility window: receive headers back to back while one learn lands
    for (int phase = 0; phase < 4; phase++) begin
      k = pool.fresh(12'h000, 1'b0);
      for (int i = 0; i < 24; i++) begin
        send(RX, pool.header(0, probe, k), 0);
      end
      send(TX, pool.header(10 + phase, k, probe), 4 + phase);
      for (int i = 0; i < 6; i++) begin
        send(TX, pool.header(20, probe, k), 0);
      end
      wait_quiet();
    end
    reg_expect(R_LEARN_WRITES, 5);

    // duplicate learns in flight are written once
    for (int gap = 0; gap < 4; gap++) begin
      k = pool.fresh(12'd300, 1'b1);
      send(TX, pool.header(30, k, probe), 8);
      send(TX, pool.header(30, k, probe), gap);
      send(TX, pool.header(30, k, probe), gap);
      for (int i = 0; i < 12; i++) begin
        send(RX, pool.toward(probe, k), 0);
      end
      wait_quiet();
    end
    reg_expect(R_LEARN_WRITES, 9);

    // a move between two functions while the first learn is in flight
    for (int gap = 0; gap < 14; gap++) begin
      k = pool.fresh(12'h000, 1'b0);
      send(TX, pool.header(31, k, probe), 8);
      send(TX, pool.header(32, k, probe), gap);
      for (int i = 0; i < 20; i++) begin
        send(RX, pool.header(0, probe, k), 0);
      end
      wait_quiet();
      table_expect(pool.key(k), 32);
    end
    // and back again, one way and then the other
    send(TX, pool.header(31, k, probe), 2);
    send(TX, pool.header(33, k, probe), 1);
    send(TX, pool.header(31, k, probe), 1);
    for (int i = 0; i < 20; i++) begin
      send(RX, pool.header(0, probe, k), 0);
    end
    wait_quiet();
    table_expect(pool.key(k), 31);
    status_check(R_LEARN_WRITES);

    // a move long after the first learn is one more write
    k = pool.fresh(12'h000, 1'b0);
    send(TX, pool.header(34, k, probe), 4);
    wait_quiet(60);
    send(TX, pool.header(35, k, probe), 4);
    send(RX, pool.header(0, probe, k), 30);
    wait_quiet(60);
    status_check(R_LEARN_WRITES);
    reg_write(R_LEARN_WRITES, 0);

    // a function sending to its own station
    k = pool.fresh(12'd7, 1'b1);
    for (int i = 0; i < 12; i++) begin
      send(TX, pool.header(36, k, k), i % 3);
    end
    wait_quiet();

    // a tagged header with VLAN 0 shares the untagged key
    k = pool.fresh(12'h000, 1'b1);
    send(TX, pool.header(37, k, probe), 4);
    k.is_tagged = 1'b0;
    send(RX, pool.header(0, probe, k), 30);
    send(TX, pool.header(20, probe, k), 4);
    wait_quiet();

    // group source addresses and a disabled learn never learn
    k = pool.fresh(12'h000, 1'b0);
    k.mac[40] = 1'b1;
    send(TX, pool.header(39, k, probe), 4);
    wait_quiet();
    set_ctrl(1'b0, 1'b0);
    k = pool.fresh(12'h000, 1'b0);
    send(TX, pool.header(39, k, probe), 4);
    send(RX, pool.header(0, probe, k), 30);
    wait_quiet();
    set_ctrl(1'b1, 1'b0);
    send(RX, pool.header(0, probe, k), 30);
    wait_quiet();
    reg_expect(R_LEARN_WRITES, 2);
    reg_expect(R_SOURCE_SKIPPED, 0);

    // refused learns: a row of two static entries
    bank = int'($urandom_range(BANKS - 1, 0));
    row = int'($urandom_range(ROWS - 1, 0));
    stat_a = pool.placed(bank, row, 12'h000, 1'b0);
    stat_b = pool.placed(bank, row, 12'd5, 1'b1);
    blocked = pool.placed(bank, row, 12'h000, 1'b0);
    install(pool.key(stat_a), 41, 1'b1);
    install(pool.key(stat_b), 42, 1'b1);
    for (int i = 0; i < 3; i++) begin
      send(TX, pool.header(43, blocked, probe), 12);
    end
    for (int i = 0; i < 6; i++) begin
      send(RX, pool.header(0, probe, blocked), 6);
    end
    wait_quiet();
    reg_expect(R_LEARN_REFUSED, 3);
    reg_expect(R_LEARN_WRITES, 2);
    table_expect(pool.key(blocked), -1);
    table_install(pool.key(blocked), 44, 1'b0, refused);
    if (!refused) begin
      fail("install into a row of two static entries was not refused");
    end

    // a learn against a static entry of its own key changes nothing
    for (int i = 0; i < 4; i++) begin
      send(TX, pool.header(45, stat_a, probe), 6);
      send(TX, pool.header(41, stat_a, probe), 6);
    end
    send(RX, pool.header(0, probe, stat_a), 20);
    wait_quiet();
    reg_expect(R_LEARN_REFUSED, 3);
    reg_expect(R_LEARN_WRITES, 2);
    table_expect(pool.key(stat_a), 41);

    // once a way is free the learn goes in
    table_remove(pool.key(stat_b), found);
    if (!found) begin
      fail("delete of a static entry did not find it");
    end
    send(TX, pool.header(43, blocked, probe), 12);
    for (int i = 0; i < 12; i++) begin
      send(RX, pool.header(0, probe, blocked), 0);
    end
    wait_quiet();
    reg_expect(R_LEARN_WRITES, 3);
    table_expect(pool.key(blocked), 43);

    // static install of a key whose learn is pending: the static entry stays
    model.skips_possible = 1'b1;
    for (int round = 0; round < 3; round++) begin
      victim = pool.fresh(12'h000, 1'b0);
      link_hold[TX] = 1'b1;
      for (int i = 0; i < 80; i++) begin
        send(TX, pool.header(46 + (i % 2), victim, probe), 0);
      end
      stage_key(pool.key(victim));
      reg_write(R_TABLE_ENTRY, {23'b0, 1'b1, 1'b0, 7'd50});
      link_hold[TX] = 1'b0;
      wait_cycles(10 + round * 7);
      reg_write(R_TABLE_CMD, CMD_INSTALL);
      reg_check(R_TABLE_STATUS);
      for (int i = 0; i < 8; i++) begin
        send(RX, pool.header(0, probe, victim), 0);
      end
      wait_quiet();
      table_expect(pool.key(victim), 50);
      for (int i = 0; i < 8; i++) begin
        send(TX, pool.header(47, victim, probe), 2);
      end
      send(RX, pool.header(0, probe, victim), 20);
      wait_quiet();
      table_expect(pool.key(victim), 50);
    end
    status_check(R_LEARN_REFUSED);
    status_check(R_LEARN_WRITES);
    status_check(R_SOURCE_SKIPPED);
    reg_write(R_SOURCE_SKIPPED, 0);
    model.skips_possible = 1'b0;

    // static entry: no refresh, no move, even from its own function
    k = pool.fresh(12'h000, 1'b0);
    install(pool.key(k), 51, 1'b1);
    reg_write(R_LEARN_WRITES, 0);
    for (int i = 0; i < 6; i++) begin
      send(TX, pool.header(51, k, probe), 3);
    end
    wait_quiet();
    reg_expect(R_LEARN_WRITES, 0);
    status_all();
    learn_races(probe);
  endtask

  // new sources at line rate, which keep the update port busy for a while
  task automatic occupy_update_port(int first_function, int count = 6);
    for (int i = 0; i < count; i++) begin
      send(TX, pool.header(first_function + i, pool.fresh(12'h000, 1'b0), pool.fresh(12'h000, 1'b0)), 0);
    end
  endtask

  // Directed cases from the counterexamples of the protocol model document, each with
  // the command or lookup placed at a different point of the learn in each round.
  task automatic learn_races(station_t probe);
    station_t k;
    station_t first;
    station_t second;
    station_t fresh [8];
    bit found;
    logic [11:0] entry;
    int bank;
    int row;
    set_ctrl(1'b1, 1'b0);

    // A learn that waits behind others is seen 16 cycles after its header, also while its
    // row write lands, by lookups on both links in every cycle.
    model.skips_possible = 1'b1;
    for (int round = 0; round < 2; round++) begin
      k = pool.fresh(12'h000, 1'b0);
      link_hold[TX] = 1'b1;
      occupy_update_port(112);
      send(TX, pool.header(118, k, probe), 0);
      for (int i = 0; i < 40; i++) begin
        send(TX, pool.header(119, probe, k), 0);
      end
      for (int i = 0; i < 40; i++) begin
        send(RX, pool.header(0, probe, k), (i == 0) ? 13 + round : 0);
      end
      link_hold[TX] = 1'b0;
      wait_quiet();
    end
    model.skips_possible = 1'b0;
    status_check(R_SOURCE_SKIPPED);
    status_check(R_LEARN_WRITES);

    // An install or delete of a key cancels its learn that waits for the update port. One
    // to seven learns go ahead of it, so it waits in a different buffer entry each round,
    // and the command is timed to meet it while it waits.
    for (int round = 0; round < 10; round++) begin
      bit install_round = round >= 7;
      int ahead = install_round ? 2 * round - 12 : round + 1;
      k = pool.fresh(12'h000, 1'b0);
      stage_key(pool.key(k));
      reg_write(R_TABLE_ENTRY, {23'b0, 1'b1, 1'b0, 7'd56});
      fork
        begin
          occupy_update_port(40, ahead);
          send(TX, pool.header(46, k, probe), 0);
        end
        begin
          wait_cycles(4 * ahead - 4);
          reg_write(R_TABLE_CMD, install_round ? CMD_INSTALL : CMD_DELETE);
          for (int i = 0; i < 12; i++) begin
            send(RX, pool.header(0, probe, k), 0);
          end
        end
      join
      wait_quiet();
      table_expect(pool.key(k), install_round ? 56 : -1);
      send(RX, pool.header(0, probe, k), 4);
      wait_quiet();
    end
    status_check(R_LEARN_REFUSED);
    status_check(R_LEARN_WRITES);

    // A move that meets the last learn of a burst while the update port reads or writes
    // its row. The sweep runs at its shortest interval and takes every other turn of the
    // port, so the burst fills the pending buffer without a skipped source lookup, and the
    // last learn waits in one of the upper entries.
    reg_write(R_SWEEP_INTERVAL, 1);
    reg_write(R_SOURCE_SKIPPED, 0);
    model.ages_unknown = 1'b1;
    model.merge_window = 200;
    set_ctrl(1'b1, 1'b1);
    for (int round = 0; round < 32; round++) begin
      k = pool.fresh(12'h000, 1'b0);
      occupy_update_port(80, 7);
      send(TX, pool.header(96, k, probe), 0);
      send(TX, pool.header(97, k, probe), 56 + round % 16);
      for (int i = 0; i < 8; i++) begin
        send(RX, pool.header(0, probe, k), (i == 0) ? 90 : 2);
      end
      wait_quiet();
      table_expect(pool.key(k), 97);
    end
    set_ctrl(1'b1, 1'b0);
    model.ages_unknown = 1'b0;
    model.merge_window = MERGE_WINDOW;
    reg_expect(R_SOURCE_SKIPPED, 0);
    status_check(R_LEARN_REFUSED);
    status_check(R_LEARN_WRITES);

    // A source lookup in flight while an install of its key writes the row: the static
    // entry stays and no lookup after the install sees the learn.
    for (int offset = 0; offset < 12; offset++) begin
      k = pool.fresh(12'h000, 1'b0);
      stage_key(pool.key(k));
      reg_write(R_TABLE_ENTRY, {23'b0, 1'b1, 1'b0, 7'd57});
      fork
        reg_write(R_TABLE_CMD, CMD_INSTALL);
        begin
          wait_cycles(offset);
          send(TX, pool.header(59, k, probe), 0);
        end
      join
      for (int i = 0; i < 6; i++) begin
        send(RX, pool.header(0, probe, k), 1);
        send(TX, pool.header(59, k, probe), 1);
      end
      wait_quiet();
      table_read(pool.key(k), found, entry);
      if (!found || entry[6:0] != 7'd57 || !entry[8]) begin
        fail($sformatf("install of %s against a learn in flight reads found %0d entry %03h, expected static function 57",
                       key_text(pool.key(k)), found, entry));
      end
    end
    status_check(R_LEARN_REFUSED);
    status_check(R_LEARN_WRITES);

    // A move waits while an install fills the row with static entries. The install evicts
    // the dynamic entry, the move is refused at its write or at its lookup, and the key is
    // absent. New learns still land afterwards, so refused entries leave the buffer.
    for (int round = 0; round < 4; round++) begin
      bank = int'($urandom_range(BANKS - 1, 0));
      row = int'($urandom_range(ROWS - 1, 0));
      k = pool.placed(bank, row, 12'h000, 1'b0);
      first = pool.placed(bank, row, 12'h000, 1'b0);
      second = pool.placed(bank, row, 12'h000, 1'b0);
      send(TX, pool.header(60, k, probe), 4);
      wait_quiet();
      install(pool.key(first), 62, 1'b1);
      stage_key(pool.key(second));
      reg_write(R_TABLE_ENTRY, {23'b0, 1'b1, 1'b0, 7'd63});
      model.skips_possible = 1'b1;
      model.count(S_LEARN_REFUSED, 1);
      fork
        begin
          occupy_update_port(64);
          send(TX, pool.header(61, k, probe), 0);
        end
        begin
          wait_cycles(8 + round * 8);
          reg_write(R_TABLE_CMD, CMD_INSTALL);
        end
      join
      wait_quiet();
      model.skips_possible = 1'b0;
      table_expect(pool.key(k), -1);
      table_expect(pool.key(second), 63);
      send(RX, pool.header(0, probe, k), 4);
      send(RX, pool.header(0, probe, first), 4);
      send(RX, pool.header(0, probe, second), 4);
      wait_quiet();
      status_check(R_LEARN_REFUSED);
      status_check(R_LEARN_WRITES);
      status_check(R_SOURCE_SKIPPED);
    end
    for (int i = 0; i < 8; i++) begin
      fresh[i] = pool.fresh(12'h000, 1'b0);
      send(TX, pool.header(70 + i, fresh[i], probe), 0);
    end
    for (int i = 0; i < 8; i++) begin
      send(RX, pool.header(0, probe, fresh[i]), (i == 0) ? 60 : 0);
    end
    wait_quiet();
    reg_write(R_LEARN_WRITES, 0);
    for (int i = 0; i < 8; i++) begin
      table_expect(pool.key(fresh[i]), 70 + i);
    end
    status_all();
  endtask

  // ---------------------------------------------------------------------
  // refresh and aging with a short sweep interval
  // ---------------------------------------------------------------------

  // Receive lookups at line rate find the sweep visit that removes the stale entry. The
  // group entries, also at age 1, sit in the rows that a bank-major sweep visits next, and
  // each gets its first refresh about one sweep step after the one before, so refreshes
  // are pending while the sweep writes their rows. Whatever the sweep order, every group
  // entry must be seen 16 cycles after its refresh.
  task automatic refresh_race(station_t stale, station_t probe, station_t group [8], int earliest, output int gone);
    watch_mac = stale.mac;
    watch_gone = 0;
    watch_on = 1'b1;
    while (watch_gone == 0) begin
      if (items[RX].size() < 2) begin
        send(RX, pool.raw_header(0, probe.mac, stale.mac, stale.vlan, stale.is_tagged), 0);
      end
      @(posedge clk);
    end
    watch_on = 1'b0;
    gone = watch_gone;
    for (int j = 0; j < 8; j++) begin
      model.expire(pool.key(group[j]), earliest, 32'h7FFF_FFFF, 1'b1);
    end
    for (int j = 0; j < 8; j++) begin
      send(TX, pool.header(64 + j, group[j], probe), (j == 0) ? 0 : 8);
    end
    for (int round = 0; round < 6; round++) begin
      for (int j = 0; j < 8; j++) begin
        send(TX, pool.header(64 + j, group[j], probe), 0);
      end
    end
    for (int round = 0; round < 16; round++) begin
      for (int j = 0; j < 8; j++) begin
        send(RX, pool.header(0, probe, group[j]), 0);
      end
    end
    wait_quiet();
  endtask

  // a row that no other station of the test uses, as bank * ROWS + row
  function automatic int unused_row();
    int slot;
    do begin
      slot = int'($urandom_range(BANKS * ROWS - 1, 0));
    end while (pool.row_use[slot] != 0);
    return slot;
  endfunction

  // Eviction of the lower-age dynamic way. 'low' holds a dynamic entry that the sweep has
  // aged, read at age 'age', and 'high' an entry of the same row at age 7. A learn of a
  // third key of the row must take the way of 'low', whichever way that is, and leave
  // 'high'. The remaining entries are then deleted, so that no later sweep visit can age
  // them out while the model does not follow ages.
  task automatic evict_lower(station_t low, station_t high, int high_f, station_t incoming, int incoming_f,
                             station_t probe, logic [2:0] age);
    bit found;
    model.age_seen(pool.key(low), int'(age));
    send(TX, pool.header(incoming_f, incoming, probe), 0);
    wait_quiet();
    for (int i = 0; i < 2; i++) begin
      send(RX, pool.toward(probe, low), 0);
      send(RX, pool.toward(probe, high), 0);
      send(RX, pool.toward(probe, incoming), 0);
      send(TX, pool.header(incoming_f, incoming, low), 0);
      send(TX, pool.header(high_f, high, incoming), 0);
    end
    wait_quiet();
    table_expect(pool.key(low), -1);
    table_expect(pool.key(high), high_f);
    table_expect(pool.key(incoming), incoming_f);
    $display("lower-age way: the entry at age %0d was evicted, the one at age 7 kept", age);
    table_remove(pool.key(high), found);
    table_remove(pool.key(incoming), found);
  endtask

  // The row of 'aged' was visited once by the sweep: a newer key is learned beside it at
  // age 7, then a third key evicts the aged entry.
  task automatic evict_aged(station_t st [3], int f, station_t probe, logic [2:0] age);
    send(TX, pool.header(f + 1, st[1], probe), 0);
    wait_quiet();
    evict_lower(st[0], st[1], f + 1, st[2], f + 2, probe, age);
  endtask

  // Both entries of the row were aged by one sweep visit: the first is refreshed to age 7,
  // then a third key evicts the second.
  task automatic evict_unrefreshed(station_t st [3], int f, station_t probe);
    bit found;
    logic [11:0] entry;
    logic [2:0] age;
    table_read_raw(pool.key(st[1]), found, entry);
    if (!found || entry[11:9] >= 3'd7) begin
      fail($sformatf("%s reads found %0d age %0d after the sweep aged the other entry of its row", key_text(pool.key(st[1])),
                     found, entry[11:9]));
    end
    age = entry[11:9];
    send(TX, pool.header(f, st[0], probe), 0);
    wait_quiet();
    table_read_raw(pool.key(st[0]), found, entry);
    if (!found || entry[11:9] != 3'd7) begin
      fail($sformatf("refreshed entry reads found %0d age %0d, expected age 7", found, entry[11:9]));
    end
    evict_lower(st[1], st[0], f, st[2], f + 2, probe, age);
  endtask

  task automatic test_aging();
    int interval = 2;
    int nominal;
    int step;
    int learned_at;
    int gone_at;
    int measured;
    int slack;
    int lifetime;
    int drops [$];
    bit refreshed;
    bit found;
    logic [11:0] entry;
    logic [2:0] age;
    station_t probe;
    station_t stale;
    station_t kept;
    station_t fixed;
    station_t fresh;
    station_t aged_row [3];
    station_t pair_row [3];
    bit aged_done;
    bit pair_done;
    int slot;
    station_t group [8];
    int stale_bank;
    int stale_row;
    void'($value$plusargs("interval=%d", interval));
    nominal = BANKS * ROWS * interval;
    step = nominal / 8;
    slack = 2 * step + 200;
    probe = pool.fresh(12'h000, 1'b0);
    set_ctrl(1'b1, 1'b0);
    reg_write(R_SWEEP_INTERVAL, interval);

    // a static entry with a single-bit error, and three dynamic entries
    fixed = pool.fresh(12'h000, 1'b0);
    reg_write(R_ECC_INJECT, {15'b0, 1'b0, 8'h00, 1'b1, 7'd17});
    install(pool.key(fixed), 61, 1'b1);
    stale_bank = int'($urandom_range(BANKS - 1, 0));
    stale_row = int'($urandom_range(ROWS - 3, 0));
    stale = pool.placed(stale_bank, stale_row, 12'd9, 1'b1);
    for (int j = 0; j < 8; j++) begin
      int position = stale_row * BANKS + stale_bank + 1 + j;
      group[j] = pool.placed(position % BANKS, position / BANKS, 12'h000, 1'b0);
    end
    kept = pool.fresh(12'h000, 1'b0);

    // two rows for the eviction of the lower-age way, each with three keys
    slot = unused_row();
    for (int i = 0; i < 3; i++) begin
      aged_row[i] = pool.placed(slot / ROWS, slot % ROWS, 12'h000, 1'b0);
    end
    slot = unused_row();
    for (int i = 0; i < 3; i++) begin
      pair_row[i] = pool.placed(slot / ROWS, slot % ROWS, 12'h000, 1'b0);
    end
    aged_done = 1'b0;
    pair_done = 1'b0;
    fresh = pool.fresh(12'h000, 1'b0);
    send(TX, pool.header(62, stale, probe), 4);
    send(TX, pool.header(63, kept, probe), 4);
    send(TX, pool.header(60, fresh, probe), 4);
    send(TX, pool.header(80, aged_row[0], probe), 4);
    send(TX, pool.header(83, pair_row[0], probe), 4);
    send(TX, pool.header(84, pair_row[1], probe), 4);
    for (int j = 0; j < 8; j++) begin
      send(TX, pool.header(64 + j, group[j], probe), 4);
    end
    wait_quiet();
    reg_expect(R_LEARN_WRITES, 14);
    reg_write(R_ECC_CORRECTED, 0);
    reg_write(R_AGED_OUT, 0);
    learned_at = cyc - 40;

    // The pass length is bounded from below only, so the stale entry's own visits
    // measure it: six decrements one pass apart, then removal at the seventh.
    model.ages_unknown = 1'b1;
    model.expire(pool.key(stale), learned_at + 6 * nominal, 32'h7FFF_FFFF);
    set_ctrl(1'b1, 1'b1);
    age = 3'd7;
    gone_at = 0;
    refreshed = 1'b0;
    while (gone_at == 0) begin
      send(TX, pool.header(63, kept, probe), 0);
      send(RX, pool.toward(probe, stale), 0);
      send(RX, pool.header(0, probe, kept), 0);
      send(RX, pool.header(0, probe, fixed), 0);
      wait_cycles(step);
      table_read_raw(pool.key(stale), found, entry);
      if (!found) begin
        gone_at = cyc;
      end else if (entry[11:9] != age) begin
        if (entry[11:9] != age - 3'd1) begin
          fail($sformatf("stale entry went from age %0d to %0d between two reads %0d cycles apart", age, entry[11:9],
                         step));
        end
        age = entry[11:9];
        drops.push_back(cyc);
        if (drops.size() == 6) begin
          refresh_race(stale, probe, group, learned_at + 5 * nominal, gone_at);
        end
      end

      // eviction of the lower-age way, once the sweep has visited each of the two rows
      if (!aged_done) begin
        table_read_raw(pool.key(aged_row[0]), found, entry);
        if (found && entry[11:9] < 3'd7) begin
          evict_aged(aged_row, 80, probe, entry[11:9]);
          aged_done = 1'b1;
        end
      end
      if (!pair_done) begin
        table_read_raw(pool.key(pair_row[0]), found, entry);
        if (found && entry[11:9] < 3'd7) begin
          evict_unrefreshed(pair_row, 83, probe);
          pair_done = 1'b1;
        end
      end

      // refresh of an entry that the sweep has aged, once
      if (!refreshed && drops.size() > 0) begin
        table_read_raw(pool.key(fresh), found, entry);
        if (found && entry[11:9] < 3'd7) begin
          send(TX, pool.header(60, fresh, probe), 0);
          wait_cycles(40);
          table_read_raw(pool.key(fresh), found, entry);
          if (!found || entry[11:9] != 3'd7) begin
            fail($sformatf("refreshed entry reads found %0d age %0d, expected age 7", found, entry[11:9]));
          end
          table_remove(pool.key(fresh), found);
          refreshed = 1'b1;
        end
      end
      if (cyc > learned_at + 40 * nominal) begin
        fail($sformatf("stale entry still present after 40 nominal passes (SWEEP_INTERVAL %0d)", interval));
      end
    end
    if (drops.size() != 6) begin
      fail($sformatf("stale entry was removed after %0d decrements, expected 6", drops.size()));
    end
    measured = (drops[5] - drops[0]) / 5;
    lifetime = gone_at - learned_at;
    $display("sweep pass at SWEEP_INTERVAL %0d: %0d cycles measured, %0d nominal; stale entry removed after %0d cycles",
             interval, measured, nominal, lifetime);
    if (measured + slack / 5 < nominal) begin
      fail($sformatf("sweep pass of %0d cycles is shorter than BANKS x 256 x SWEEP_INTERVAL (%0d)", measured, nominal));
    end
    if (lifetime + slack < 6 * measured || lifetime > 8 * measured + slack) begin
      fail($sformatf("stale entry lived %0d cycles, %0d.%0d passes of %0d; expected 6 to 8", lifetime,
                     lifetime / measured, (lifetime % measured) * 10 / measured, measured));
    end
    model.settle_removal(pool.key(stale), gone_at);
    for (int i = 0; i < 4; i++) begin
      send(RX, pool.toward(probe, stale), 10);
      send(TX, pool.header(63, probe, stale), 10);
    end
    wait_quiet();
    set_ctrl(1'b1, 1'b0);
    if (!refreshed) begin
      fail("no refresh was tried");
    end
    if (!aged_done || !pair_done) begin
      fail("the sweep did not age the rows of the eviction cases");
    end

    // counts and entries after the sweep; group entries that the sweep reached before their
    // refresh were aged out as well
    status_check(R_AGED_OUT);
    for (int j = 0; j < 8; j++) begin
      table_expect(pool.key(group[j]), 64 + j);
    end
    reg_expect(R_ECC_CORRECTED, 1);
    reg_expect(R_ECC_UNCORRECTABLE, 0);
    table_expect(pool.key(stale), -1);
    table_expect(pool.key(kept), 63);
    table_read(pool.key(fixed), found, entry);
    if (!found || entry[8] != 1'b1 || entry[11:9] != 3'd7 || entry[6:0] != 7'd61) begin
      fail($sformatf("static entry reads found %0d entry %03h after the sweep, expected static age 7 function 61", found,
                     entry));
    end
    status_check(R_LEARN_WRITES);
    status_check(R_LEARN_REFUSED);
    aging_pair();
  endtask

  // Two dynamic entries of one row are removed in the same sweep visit, and AGED_OUT counts both.
  // A core reset first empties the table, so nothing else can age out while the pair is followed.
  task automatic aging_pair();
    localparam int POLL = 128;
    station_t a;
    station_t b;
    int bank;
    int row;
    int pass_cycles;
    int visits;
    int visit_at;
    int present_at;
    int gone_at;
    int started;
    bit found;
    logic [11:0] entry;
    logic [2:0] age;
    logic [31:0] aged;
    core_reset_pulse();
    wait_core_up();
    set_ctrl(1'b0, 1'b0);
    bank = int'($urandom_range(BANKS - 1, 0));
    row = int'($urandom_range(ROWS - 1, 0));
    a = pool.placed(bank, row, 12'h000, 1'b0);
    b = pool.placed(bank, row, 12'h000, 1'b0);
    install(pool.key(a), 86, 1'b0);
    install(pool.key(b), 87, 1'b0);
    reg_expect(R_AGED_OUT, 0);
    reg_write(R_SWEEP_INTERVAL, 6);
    pass_cycles = BANKS * ROWS * 6;
    set_ctrl(1'b0, 1'b1);
    started = cyc;

    // follow the pair's age; after each visit, sleep until shortly before the next can come
    age = 3'd7;
    visits = 0;
    gone_at = 0;
    present_at = cyc;
    while (gone_at == 0) begin
      wait_cycles(POLL);
      table_read_raw(pool.key(a), found, entry);
      if (!found) begin
        gone_at = cyc;
        break;
      end
      present_at = cyc;
      if (entry[6:0] != 7'd86 || entry[8] || int'(entry[11:9]) > int'(age) || int'(entry[11:9]) + 1 < int'(age)) begin
        fail($sformatf("pair entry A reads function %0d static %0d age %0d, expected function 86 dynamic at age %0d or %0d",
                       entry[6:0], entry[8], entry[11:9], age, age - 3'd1));
      end
      if (entry[11:9] != age) begin
        age = entry[11:9];
        visits++;
        visit_at = cyc;
        table_read_raw(pool.key(b), found, entry);
        if (!found || entry[6:0] != 7'd87 || entry[11:9] != age) begin
          fail($sformatf("pair entry B reads found %0d function %0d age %0d after the row's visit %0d, expected function 87 at age %0d",
                         found, entry[6:0], entry[11:9], visits, age));
        end
        reg_expect(R_AGED_OUT, 0);
        wait_cycles(pass_cycles - 4 * POLL - (cyc - visit_at));
      end
      if (cyc > started + 9 * pass_cycles) begin
        fail("pair entries still present after 9 passes at SWEEP_INTERVAL 6");
      end
    end
    if (visits != 6) begin
      fail($sformatf("pair entries removed after %0d decrements, expected 6", visits));
    end

    // both gone in one visit, each counted
    model.expire(pool.key(a), present_at, gone_at);
    model.expire(pool.key(b), present_at, gone_at);
    model.settle_removal(pool.key(a), gone_at);
    model.settle_removal(pool.key(b), gone_at);
    table_read_raw(pool.key(b), found, entry);
    if (found) begin
      fail($sformatf("pair entry B still present at age %0d after A was removed", entry[11:9]));
    end
    wait_cycles(64);
    reg_expect(R_AGED_OUT, 2);
    set_ctrl(1'b1, 1'b0);
    $display("pair in bank %0d row %0d removed in one sweep visit after %0d cycles, AGED_OUT 2", bank, row, gone_at - started);
  endtask

  // ---------------------------------------------------------------------
  // ECC: single and double errors, then learns into the same row
  // ---------------------------------------------------------------------

  // A row of two dynamic entries is rewritten with an error in way w, then both keys are
  // looked up by the transmit destination, receive destination and transmit source paths.
  // The double error flips two check bits, so the entry in the bad way still holds its key
  // and only the error tells a lookup that it must miss.
  task automatic ecc_paths(station_t sender, station_t probe, int w, bit uncorrectable);
    station_t a;
    station_t b;
    int bank;
    int row;
    bit found_a;
    bit found_b;
    logic [11:0] entry;
    bank = int'($urandom_range(BANKS - 1, 0));
    row = int'($urandom_range(ROWS - 1, 0));
    a = pool.placed(bank, row, 12'h000, 1'b0);
    b = pool.placed(bank, row, 12'h000, 1'b0);
    install(pool.key(a), 110, 1'b0);
    install(pool.key(b), 111, 1'b0);
    reg_write(R_ECC_CORRECTED, 0);
    reg_write(R_ECC_UNCORRECTABLE, 0);
    reg_write(R_LEARN_WRITES, 0);
    if (uncorrectable) begin
      reg_write(R_ECC_INJECT, {15'b0, 1'(w), 1'b1, 7'd78, 1'b1, 7'd73});
    end else begin
      reg_write(R_ECC_INJECT, {15'b0, 1'(w), 8'h00, 1'b1, 7'd9});
    end
    install(pool.key(a), 110, 1'b0);

    // which key sits in the bad way is free to the design; the reads show it
    if (uncorrectable) begin
      table_read_raw(pool.key(a), found_a, entry);
      table_read_raw(pool.key(b), found_b, entry);
      if (found_a == found_b) begin
        fail($sformatf("double-bit error in way %0d left found %0d and %0d for the two entries of the row", w, found_a,
                       found_b));
      end
      if (w == 0 ? found_a : found_b) begin
        model.swap_ways(bank, row, cyc, cyc);
      end
    end

    // destination lookups on both links
    send(TX, pool.header(112, sender, a), 4);
    send(TX, pool.header(112, sender, b), 4);
    send(RX, pool.header(0, probe, a), 4);
    send(RX, pool.header(0, probe, b), 4);
    wait_quiet();

    // source lookups by the owners: age 7 and their own function give nothing, the bad way a miss and a learn
    send(TX, pool.header(110, a, probe), 4);
    send(TX, pool.header(111, b, probe), 4);
    send(RX, pool.header(0, probe, a), 30);
    send(RX, pool.header(0, probe, b), 4);
    send(TX, pool.header(112, sender, a), 4);
    send(TX, pool.header(112, sender, b), 4);
    wait_quiet();
    reg_expect(R_LEARN_WRITES, uncorrectable ? 1 : 0);
    reg_expect(R_ECC_UNCORRECTABLE, uncorrectable ? 1 : 0);
    reg_expect(R_ECC_CORRECTED, 0);
    table_expect(pool.key(a), 110);
    table_expect(pool.key(b), 111);
    if (!uncorrectable) begin
      bit found;
      table_remove(pool.key(b), found);
      reg_expect(R_ECC_CORRECTED, 1);
    end
  endtask

  task automatic test_ecc();
    station_t probe;
    station_t a;
    station_t b;
    station_t c;
    station_t d;
    int bank;
    int row;
    bit found_a;
    bit found_b;
    bit found;
    logic [11:0] entry;
    key_t lost;
    key_t kept;
    set_ctrl(1'b1, 1'b0);
    probe = pool.fresh(12'h000, 1'b0);

    // single-bit errors, in entry bits and in check bits, corrected by the next write
    for (int i = 0; i < 2; i++) begin
      bank = int'($urandom_range(BANKS - 1, 0));
      row = int'($urandom_range(ROWS - 1, 0));
      a = pool.placed(bank, row, 12'h000, 1'b0);
      c = pool.placed(bank, row, 12'h000, 1'b0);
      reg_write(R_ECC_INJECT, {15'b0, 1'b0, 8'h00, 1'b1, (i == 0) ? 7'd5 : 7'd76});
      reg_check(R_ECC_INJECT);
      install(pool.key(a), 20, 1'b0);
      reg_expect(R_ECC_INJECT, 0);
      for (int j = 0; j < 4; j++) begin
        send(RX, pool.header(0, probe, a), 3);
      end
      wait_quiet();
      reg_expect(R_ECC_CORRECTED, i);
      send(TX, pool.header(21, c, probe), 4);
      for (int j = 0; j < 4; j++) begin
        send(RX, pool.header(0, probe, a), 3);
        send(RX, pool.header(0, probe, c), 3);
      end
      wait_quiet();
      reg_expect(R_ECC_CORRECTED, i + 1);
      table_expect(pool.key(a), 20);
    end

    // double-bit error in way 0 of a full row
    bank = int'($urandom_range(BANKS - 1, 0));
    row = int'($urandom_range(ROWS - 1, 0));
    a = pool.placed(bank, row, 12'h000, 1'b0);
    b = pool.placed(bank, row, 12'd77, 1'b1);
    c = pool.placed(bank, row, 12'h000, 1'b0);
    d = pool.placed(bank, row, 12'h000, 1'b0);
    install(pool.key(a), 22, 1'b0);
    install(pool.key(b), 23, 1'b0);
    reg_write(R_ECC_INJECT, {15'b0, 1'b0, 1'b1, 7'd3, 1'b1, 7'd60});
    install(pool.key(a), 22, 1'b0);

    // which entry sat in way 0 is free to the design; the reads show it
    table_read_raw(pool.key(a), found_a, entry);
    table_read_raw(pool.key(b), found_b, entry);
    if (found_a == found_b) begin
      fail($sformatf("double-bit error in way 0 left found %0d and %0d for the two entries of the row", found_a, found_b));
    end
    if (found_a) begin
      model.swap_ways(bank, row, cyc, cyc);
    end
    lost = found_a ? pool.key(b) : pool.key(a);
    kept = found_a ? pool.key(a) : pool.key(b);
    send(RX, pool.header(0, probe, a), 4);
    send(RX, pool.toward(probe, b), 4);
    wait_quiet();
    reg_expect(R_ECC_UNCORRECTABLE, 0);

    // a learn into the row takes the bad way, which is written back as new
    send(TX, pool.header(24, c, probe), 4);
    for (int j = 0; j < 6; j++) begin
      send(RX, pool.header(0, probe, a), 3);
      send(RX, pool.toward(probe, b), 3);
      send(RX, pool.header(0, probe, c), 3);
    end
    wait_quiet();
    reg_expect(R_ECC_UNCORRECTABLE, 1);
    table_expect(pool.key(c), 24);
    table_expect(lost, -1);
    table_expect(kept, found_a ? 22 : 23);

    // the next learn into the row finds no error left
    table_remove(kept, found);
    send(TX, pool.header(25, d, probe), 4);
    send(RX, pool.header(0, probe, d), 30);
    wait_quiet();
    reg_expect(R_ECC_UNCORRECTABLE, 1);
    reg_expect(R_ECC_CORRECTED, 2);
    table_expect(pool.key(d), 25);

    // double error in an empty way, found by a delete in that row
    bank = int'($urandom_range(BANKS - 1, 0));
    row = int'($urandom_range(ROWS - 1, 0));
    a = pool.placed(bank, row, 12'h000, 1'b0);
    b = pool.placed(bank, row, 12'h000, 1'b0);
    install(pool.key(a), 26, 1'b0);
    install(pool.key(b), 27, 1'b0);
    table_remove(pool.key(b), found);
    reg_write(R_ECC_INJECT, {15'b0, 1'b1, 1'b1, 7'd70, 1'b1, 7'd1});
    install(pool.key(a), 26, 1'b0);
    table_read_raw(pool.key(a), found_a, entry);
    if (!found_a) begin
      model.swap_ways(bank, row, cyc, cyc);
    end
    table_expect(pool.key(a), found_a ? 26 : -1);
    table_remove(pool.key(a), found);
    status_all();

    // every lookup path, with the error in each way
    c = pool.fresh(12'h000, 1'b0);
    send(TX, pool.header(112, c, probe), 4);
    wait_quiet();
    for (int w = 0; w < 2; w++) begin
      ecc_paths(c, probe, w, 1'b0);
      ecc_paths(c, probe, w, 1'b1);
    end
    status_all();
    reg_write(R_ECC_UNCORRECTABLE, 0);
    reg_write(R_ECC_CORRECTED, 0);
    reg_expect(R_ECC_UNCORRECTABLE, 0);
  endtask

  // ---------------------------------------------------------------------
  // counters and snapshots under traffic
  // ---------------------------------------------------------------------

  task automatic test_counters();
    station_t st [8];
    station_t host;
    station_t group;
    station_t fake;
    int spoofer = 70;
    int sink = 71;
    int flood_from;
    int snaps;
    station_t elsewhere;
    set_ctrl(1'b1, 1'b0);
    for (int i = 0; i < 8; i++) begin
      st[i] = pool.fresh(12'h000, 1'b0);
    end
    host = pool.fresh(12'h000, 1'b0);
    fake = pool.fresh(12'h000, 1'b0);
    group = pool.broadcast();
    spoof_write(spoofer, st[0], 1'b1);

    // learn the sink and a few others
    send(TX, pool.header(sink, st[1], host), 4);
    for (int i = 2; i < 8; i++) begin
      send(TX, pool.header(70 + i, st[i], host), 4);
    end
    wait_quiet();
    model.skips_possible = 1'b1;

    // snapshots while a mix of decisions leaves
    fork
      begin
        for (int i = 0; i < 600; i++) begin
          int pick = int'($urandom_range(5, 0));
          int f = 72 + int'($urandom_range(5, 0));
          case (pick)
            0: send(TX, pool.header(f, st[f - 70], group), 0);
            1: send(TX, pool.header(f, st[f - 70], host), 0);
            2: send(TX, pool.header(spoofer, fake, st[1]), 0);
            default: send(TX, pool.header(f, st[f - 70], st[1 + pick]), 0);
          endcase
          send(RX, pool.header(0, host, (i % 5 == 0) ? group : ((i % 7 == 0) ? fake : st[1 + i % 7])), 0);
          while (items[TX].size() > 2) begin
            @(posedge clk);
          end
        end
      end
      begin
        for (int i = 0; i < 30; i++) begin
          snapshot(72 + i % 6);
          snapshot(sink);
        end
      end
    join
    wait_quiet();
    for (int f = 70; f < 78; f++) begin
      snapshot(f);
    end
    status_all();

    // spoof flood on one function with receive delivery at line rate
    reg_write(R_RX_FLOOD, 0);
    reg_write(R_TX_FLOOD, 0);
    reg_write(R_RX_MISS, 0);
    window_start = cyc + 50;
    window_end = window_start + 3000;
    window_count[TX] = 0;
    window_count[RX] = 0;
    snaps = 0;
    fork
      begin
        for (int i = 0; i < 1700; i++) begin
          send(TX, pool.header(spoofer, fake, st[2]), 0);
          send(RX, pool.header(0, host, st[1]), 0);
          while (items[TX].size() > 2 || items[RX].size() > 2) begin
            @(posedge clk);
          end
        end
      end
      begin
        while (cyc < window_end) begin
          snapshot(spoofer);
          snapshot(sink);
          snaps += 2;
        end
      end
    join
    wait_quiet();
    $display("spoof flood with receive delivery and %0d snapshots: %0.3f transmit and %0.3f receive cycles per header",
             snaps, real'(window_end - window_start) / real'(window_count[TX]),
             real'(window_end - window_start) / real'(window_count[RX]));
    snapshot(spoofer);
    snapshot(sink);
    reg_expect(R_SNAP_SPOOF_DROPS, 0);
    reg_write(R_SNAP_FUNCTION, spoofer);
    reg_expect(R_SNAP_LOOPED_BACK, 0);
    status_all();

    // broadcasts: flood counters only
    flood_from = 73;
    for (int i = 0; i < 40; i++) begin
      send(TX, pool.header(flood_from, st[3], group), i % 3);
      send(RX, pool.header(0, host, group), i % 4);
    end
    wait_quiet();
    snapshot(flood_from);
    snapshot(sink);
    status_all();
    reg_write(R_TX_FLOOD, 32'hFFFF_FFFF);
    reg_expect(R_TX_FLOOD, 0);

    // Function 72 sends spoofed headers and receives frames. Both headers are taken at one
    // edge and their lookups use different banks, so the spoof drop and the delivery update
    // one counter word in one cycle.
    model.skips_possible = 1'b0;
    spoof_write(72, st[2], 1'b1);
    elsewhere = pool.outside(bank_of(pool.key(st[2])));
    for (int i = 0; i < 24; i++) begin
      send(TX, pool.header(72, fake, elsewhere), 3);
      send(RX, pool.header(0, host, st[2]), 3);
    end
    wait_quiet();
    snapshot(72);

    // back-to-back updates of one word, after an idle period: looped back and to wire,
    // two spoof drops, two deliveries
    for (int i = 0; i < 12; i++) begin
      send(TX, pool.header(73, st[3], st[4]), 6);
      send(TX, pool.header(73, st[3], host), 0);
      wait_quiet(8);
      send(TX, pool.header(72, fake, elsewhere), 6);
      send(TX, pool.header(72, fake, host), 0);
      send(RX, pool.header(0, host, st[3]), 6);
      send(RX, pool.header(0, host, st[3]), 0);
      wait_quiet(8);
    end
    snapshot(72);
    snapshot(73);

    // the same with snapshots of those words stealing macro cycles
    fork
      begin
        for (int i = 0; i < 60; i++) begin
          send(TX, pool.header(72 + i % 2, (i % 2) ? st[3] : fake, (i % 3) ? st[4] : host), i % 2);
          send(RX, pool.header(0, host, (i % 3) ? st[3] : st[2]), i % 2);
        end
      end
      begin
        for (int i = 0; i < 8; i++) begin
          snapshot(72 + i % 2);
        end
      end
    join
    wait_quiet();
    for (int f = 72; f < 75; f++) begin
      snapshot(f);
    end
    status_all();
    counter_queues(host, fake);
  endtask

  // Spoofed headers from many guarded functions and deliveries to many other functions,
  // both links busy, while snapshots take the counter read ports. The update queues then
  // hold the words of several functions at once. A gap of two cycles before every other
  // header lets the link credits fill up, so that the headers come in pairs on consecutive
  // edges and both links decide in the same cycles.
  task automatic counter_queues(station_t host, station_t fake);
    int group_size = 16;
    int first_spoofer = 16;
    int first_receiver = 32;
    int first_sender = 48;
    station_t owned [16];
    station_t own_source [16];
    bit traffic_done = 1'b0;

    // guarded functions, and the stations of the receiving and sending functions
    for (int i = 0; i < group_size; i++) begin
      spoof_write(first_spoofer + i, pool.fresh(12'h000, 1'b0), 1'b1);
      owned[i] = pool.fresh(12'h000, 1'b0);
      own_source[i] = pool.fresh(12'h000, 1'b0);
      send(TX, pool.header(first_receiver + i, owned[i], host), 2);
      send(TX, pool.header(first_sender + i, own_source[i], host), 2);
    end
    wait_quiet();
    model.skips_possible = 1'b1;

    // spoof drops and deliveries, then looped-back and wire decisions mixed in
    fork
      begin
        for (int round = 0; round < 2; round++) begin
          for (int i = 0; i < 600; i++) begin
            int k = (i * 7 + i / 16) % group_size;
            int gap = (i % 2 == 0) ? 2 : 0;
            if (round == 1 && i % 2 == 1) begin
              send(TX, pool.header(first_sender + k, own_source[k], (i % 3 == 0) ? host : owned[(k + 3) % group_size]),
                   gap);
            end else begin
              send(TX, pool.header(first_spoofer + k, fake, owned[k]), gap);
            end
            send(RX, pool.header(0, host, owned[(i * 5) % group_size]), gap);
            while (items[TX].size() > 2 || items[RX].size() > 2) begin
              @(posedge clk);
            end
          end
        end
        traffic_done = 1'b1;
      end
      begin
        for (int i = 0; !traffic_done; i++) begin
          int f = first_spoofer + i % (3 * group_size);
          if (i % 4 == 3) begin
            snapshot(f);
          end else begin
            reg_write(R_SNAP_FUNCTION, f);
          end
        end
      end
    join
    wait_quiet();

    // every counter of every function that took part
    for (int f = first_spoofer; f < first_sender + group_size; f++) begin
      snapshot(f);
    end
    model.skips_possible = 1'b0;
  endtask

  // ---------------------------------------------------------------------
  // AHB: registers, responses, tables and anti-spoof
  // ---------------------------------------------------------------------

  task automatic expect_error(logic [11:0] address, bit write, logic [2:0] size);
    ahb_result_t result;
    ahb_transfer(address, write, $urandom, size, 1'b0, 1'b0, result);
    if (!result.error) begin
      fail($sformatf("%s of %03h size %0d ended OKAY", write ? "write" : "read", address, size));
    end
  endtask

  task automatic test_ahb();
    logic [11:0] unmapped [$] = '{12'h034, 12'h0FC, 12'h114, 12'h1FC, 12'h210, 12'h2FC, 12'h314, 12'h400, 12'h800,
                                  12'hFFC};
    logic [11:0] writable [$] = '{R_CTRL, R_SWEEP_INTERVAL, R_ECC_INJECT, R_TABLE_MAC_LO, R_TABLE_MAC_HI,
                                  R_TABLE_ENTRY, R_SPOOF_INDEX, R_SPOOF_MAC_LO, R_SPOOF_MAC_HI, R_SNAP_FUNCTION};
    logic [31:0] data;
    ahb_result_t result;
    ahb_result_t second;
    station_t probe;
    station_t host;
    station_t victim;
    station_t other;
    station_t vlan_station;
    station_t wrong;
    logic [31:0] saved;

    // reset values of every register
    for (logic [11:0] a = 12'h000; a <= R_RX_MISS; a += 4) begin
      reg_check(a);
    end
    for (logic [11:0] a = R_TABLE_MAC_LO; a <= R_TABLE_STATUS; a += 4) begin
      reg_check(a);
    end
    for (logic [11:0] a = R_SPOOF_INDEX; a <= R_SPOOF_CMD; a += 4) begin
      reg_check(a);
    end
    for (logic [11:0] a = R_SNAP_FUNCTION; a <= R_SNAP_RECEIVED; a += 4) begin
      reg_check(a);
    end

    // read and write patterns on the writable registers
    foreach (writable[i]) begin
      reg_read(writable[i], saved);
      reg_write(writable[i], 32'hFFFF_FFFF);
      reg_check(writable[i]);
      reg_write(writable[i], 32'h5A5A_A5A5);
      reg_check(writable[i]);
      reg_write(writable[i], saved);
      reg_check(writable[i]);
    end
    reg_write(R_ECC_INJECT, 0);

    // read-only and write-only registers
    reg_write(R_ID, 32'h1234_5678);
    reg_check(R_ID);
    reg_write(R_TABLE_STATUS, 32'h3);
    reg_check(R_TABLE_STATUS);
    reg_write(R_SNAP_RECEIVED, 32'h77);
    reg_check(R_SNAP_RECEIVED);
    reg_check(R_TABLE_CMD);
    reg_check(R_SPOOF_CMD);

    // ERROR responses: size, alignment, unmapped addresses
    reg_write(R_SWEEP_INTERVAL, 32'h123);
    for (int s = 0; s < 8; s++) begin
      if (s != 2) begin
        expect_error(R_SWEEP_INTERVAL, 1'b1, 3'(s));
        expect_error(R_CTRL, 1'b0, 3'(s));
      end
    end
    expect_error(12'h001, 1'b0, 3'd2);
    expect_error(12'h006, 1'b1, 3'd2);
    expect_error(12'h10B, 1'b0, 3'd2);
    expect_error(R_SWEEP_INTERVAL | 12'h002, 1'b1, 3'd2);
    foreach (unmapped[i]) begin
      expect_error(unmapped[i], 1'b0, 3'd2);
      expect_error(unmapped[i], 1'b1, 3'd2);
    end
    reg_expect(R_SWEEP_INTERVAL, 32'h123);

    // IDLE and BUSY get a zero-wait OKAY; an unselected or held transfer is not taken
    for (int t = 0; t < 2; t++) begin
      @(posedge hclk);
      #(0.5);
      hsel = 1'b1;
      haddr = R_SWEEP_INTERVAL;
      hwrite = 1'b1;
      htrans = 2'(t);
      @(posedge hclk);
      #(0.5);
      hsel = 1'b0;
      htrans = 2'b00;
      hwdata = 32'h0000_0456;
      @(negedge hclk);
      if (!hreadyout || hresp) begin
        fail($sformatf("%s transfer did not get a zero-wait OKAY", t == 0 ? "IDLE" : "BUSY"));
      end
    end
    @(posedge hclk);
    #(0.5);
    hsel = 1'b0;
    haddr = R_SWEEP_INTERVAL;
    hwrite = 1'b1;
    htrans = 2'b10;
    @(posedge hclk);
    #(0.5);
    htrans = 2'b00;
    hwdata = 32'h0000_0789;
    hready_hold = 1'b1;
    @(posedge hclk);
    #(0.5);
    hsel = 1'b1;
    htrans = 2'b10;
    @(posedge hclk);
    #(0.5);
    hsel = 1'b0;
    htrans = 2'b00;
    hready_hold = 1'b0;
    repeat (20) @(posedge hclk);
    if (!hreadyout) begin
      fail("transfer taken while hsel or hready was low");
    end
    reg_expect(R_SWEEP_INTERVAL, 32'h123);

    // two transfers back to back, the second one SEQ: its address phase waits in the first data phase
    @(posedge hclk);
    #(0.5);
    ahb_address(R_SWEEP_INTERVAL, 1'b1, 3'd2);
    @(posedge hclk);
    result.started = cyc;
    result.start_time = $realtime;
    #(0.5);
    ahb_address(R_SWEEP_INTERVAL, 1'b0, 3'd2);
    htrans = 2'b11;
    hwdata = 32'h0000_0ABC;
    forever begin
      @(negedge hclk);
      if (hready) begin
        break;
      end
    end
    if (hresp) begin
      fail("pipelined write ended with ERROR");
    end
    @(posedge hclk);
    model.register_written(R_SWEEP_INTERVAL, 32'h0000_0ABC, result.started, cyc);
    #(0.5);
    ahb_idle_bus();
    second.started = cyc;
    ahb_data_phase(second, "pipelined read");
    if (second.error || second.data != 32'h0000_0ABC) begin
      fail($sformatf("pipelined read after write gives %08h error %0d, expected 00000abc", second.data, second.error));
    end
    reg_write(R_SWEEP_INTERVAL, 32'h1000);

    // table commands
    probe = pool.fresh(12'h000, 1'b0);
    host = pool.fresh(12'd33, 1'b1);
    install(pool.key(host), 90, 1'b0);
    table_expect(pool.key(host), 90);
    reg_check(R_TABLE_ENTRY);
    send(RX, pool.header(0, probe, host), 4);
    send(TX, pool.header(91, probe, host), 4);
    wait_quiet();
    install(pool.key(host), 92, 1'b1);
    table_expect(pool.key(host), 92);
    reg_check(R_TABLE_ENTRY);
    send(RX, pool.header(0, probe, host), 4);
    wait_quiet();
    begin
      bit found;
      table_remove(pool.key(host), found);
      if (!found) begin
        fail("delete did not find an installed key");
      end
      table_remove(pool.key(host), found);
      if (found) begin
        fail("second delete found the key");
      end
    end
    table_expect(pool.key(host), -1);
    send(RX, pool.header(0, probe, host), 4);
    wait_quiet();

    // anti-spoof programming and its effect on decisions
    victim = pool.fresh(12'h000, 1'b0);
    other = pool.fresh(12'h000, 1'b0);
    vlan_station = pool.fresh(12'd12, 1'b1);
    send(TX, pool.header(5, victim, probe), 4);
    wait_quiet();
    spoof_write(5, victim, 1'b1);
    spoof_write(9, other, 1'b1);
    spoof_write(12, vlan_station, 1'b1);
    spoof_readback(5);
    spoof_readback(12);
    reg_write(R_LEARN_WRITES, 0);

    // VF 9 sends with VF 5's station; VF 5 keeps its entry and its frames
    for (int i = 0; i < 12; i++) begin
      send(TX, pool.header(9, victim, (i % 2) ? probe : host), i % 3);
      send(RX, pool.header(0, host, victim), 1);
    end
    wait_quiet();
    table_expect(pool.key(victim), 5);
    reg_expect(R_LEARN_WRITES, 0);
    snapshot(9);

    // each field of the check
    send(TX, pool.header(9, other, probe), 4);
    wrong = other;
    wrong.is_tagged = 1'b1;
    send(TX, pool.header(9, wrong, probe), 4);
    send(TX, pool.header(12, vlan_station, probe), 4);
    wrong = vlan_station;
    wrong.vlan = 12'd13;
    send(TX, pool.header(12, wrong, probe), 4);
    wrong = vlan_station;
    wrong.is_tagged = 1'b0;
    send(TX, pool.header(12, wrong, probe), 4);
    wrong = other;
    wrong.vlan = 12'd44;
    send(TX, pool.raw_header(9, other.mac, probe.mac, 12'd44, 1'b0), 4);
    wait_quiet();

    // disabling an entry lets every header pass again
    spoof_write(9, other, 1'b0);
    send(TX, pool.header(9, wrong, probe), 4);
    send(TX, pool.header(9, victim, probe), 4);
    wait_quiet();
    table_expect(pool.key(victim), 9);

    // rewriting an entry while its function sends
    for (int i = 0; i < 40; i++) begin
      send(TX, pool.header(12, vlan_station, probe), 1);
    end
    wait_cycles(10);
    wrong = vlan_station;
    wrong.vlan = 12'd99;
    spoof_write(12, wrong, 1'b1);
    wait_quiet();
    send(TX, pool.header(12, vlan_station, probe), 4);
    send(TX, pool.header(12, wrong, probe), 4);
    wait_quiet();
    snapshot(12);
    status_all();
  endtask

  // ---------------------------------------------------------------------
  // core reset alone in mid-traffic
  // ---------------------------------------------------------------------

  task automatic traffic_start(station_t st [4], station_t host, int count);
    fork
      begin
        for (int i = 0; i < count; i++) begin
          int f = 100 + i % 4;
          send(TX, pool.header(f, st[f - 100], (i % 3 == 0) ? host : st[(i + 1) % 4]), 0);
          send(RX, pool.header(0, host, st[i % 4]), 0);
          while (items[TX].size() > 2 || items[RX].size() > 2) begin
            @(posedge clk);
          end
        end
      end
    join_none
  endtask

  // receive headers to unknown stations and transmit headers to a host
  task automatic miss_traffic(station_t st [4], station_t host, int count);
    fork
      begin
        for (int i = 0; i < count; i++) begin
          send(TX, pool.header(100 + i % 4, st[i % 4], host), 0);
          send(RX, pool.raw_header(0, host.mac, pool.random_mac(), 12'h000, 1'b0), 0);
          while (items[TX].size() > 2 || items[RX].size() > 2) begin
            @(posedge clk);
          end
        end
      end
    join_none
  endtask

  task automatic test_core_reset();
    station_t st [4];
    station_t host;
    ahb_result_t result;
    int errors;
    host = pool.fresh(12'h000, 1'b0);
    for (int i = 0; i < 4; i++) begin
      st[i] = pool.fresh(12'h000, 1'b0);
    end

    for (int round = 0; round < 3; round++) begin
      model.skips_possible = 1'b1;
      // state that the reset must clear
      reg_write(R_SWEEP_INTERVAL, 32'h77);
      set_ctrl(1'b1, 1'b0);
      spoof_write(101, st[1], 1'b1);
      install(pool.key(host), 7, 1'b1);
      reg_write(R_SNAP_FUNCTION, 100);

      // traffic at line rate, then the reset between two edges
      traffic_start(st, host, 400);
      wait_cycles(200 + round * 13);
      if (round == 1) begin
        // a slow access in flight when the reset comes
        fork
          begin
            stage_key(pool.key(host));
            ahb_transfer(R_TABLE_CMD, 1'b1, CMD_READ, 3'd2, 1'b0, 1'b0, result);
          end
          begin
            wait_cycles(20);
            core_reset_fall();
          end
        join
      end else if (round == 2) begin
        fork
          begin
            ahb_transfer(R_SWEEP_INTERVAL, 1'b1, 32'h55, 3'd2, 1'b0, 1'b0, result);
          end
          begin
            #(HCLK_PERIOD * 1.3);
            core_reset_fall();
          end
        join
      end else begin
        core_reset_fall();
      end

      // accesses while in reset all end with ERROR
      errors = 0;
      for (int i = 0; i < 4; i++) begin
        ahb_transfer(R_ID, 1'b0, 0, 3'd2, 1'b0, 1'b0, result);
        errors += result.error;
      end
      wait_cycles(10 + round * 5);
      core_reset_rise();

      // and while the tables are cleared; the bus is left idle before ready rises
      begin
        int released = cyc;
        while (core_down && cyc < released + 120) begin
          ahb_transfer(R_CTRL, 1'b0, 0, 3'd2, 1'b0, 1'b0, result);
          errors += result.error;
        end
      end
      if (!core_down) begin
        fail("ready rose within 120 cycles of rst_n rising");
      end

      // an access in the first fabric cycle after ready rises
      @(posedge tx_hdr_ready or posedge rx_hdr_ready);
      ahb_transfer(R_SWEEP_INTERVAL, 1'b0, 0, 3'd2, 1'b1, 1'b0, result);
      if (result.error) begin
        fail("ERROR in the first fabric cycle after the core came out of reset");
      end
      wait_core_up();
      $display("core reset %0d: %0d ERROR responses, %0d headers taken after rst_n fell", round, errors,
               headers_lost_in_reset);

      // every register back at its reset value, counters and tables empty
      for (logic [11:0] a = 12'h000; a <= R_RX_MISS; a += 4) begin
        reg_check(a);
      end
      reg_check(R_TABLE_STATUS);
      reg_check(R_SPOOF_MAC_HI);
      reg_check(R_SNAP_FUNCTION);
      reg_check(R_SNAP_LOOPED_BACK);
      spoof_readback(101);
      wait_quiet();
      model.skips_possible = 1'b1;
      snapshot(100);
      snapshot(101);
      table_expect(pool.key(host), -1);
    end

    // Short pulses, low across one rising edge only, while receive lookups miss at line
    // rate. Decisions in flight must not leave, and nothing counts after the reset.
    for (int pulse = 0; pulse < 4; pulse++) begin
      model.skips_possible = 1'b1;
      reg_write(R_SWEEP_INTERVAL, 32'h99);
      miss_traffic(st, host, 100);
      wait_cycles(80 + pulse);
      core_reset_pulse();
      wait_core_up();
      wait_quiet();
      status_all();
      reg_check(R_CTRL);
      reg_check(R_SWEEP_INTERVAL);
      snapshot(100 + pulse);
    end
    $display("short core resets: %0d headers taken after rst_n fell", headers_lost_in_reset);

    // both resets at once
    traffic_start(st, host, 200);
    wait_cycles(120);
    fork
      core_reset_fall();
      begin
        #(HCLK_PERIOD * 0.4);
        hresetn = 1'b0;
      end
    join
    wait_cycles(12);
    @(posedge hclk);
    #(0.1);
    hresetn = 1'b1;
    core_reset_rise();
    wait_core_up();
    ahb_transfer(R_CTRL, 1'b0, 0, 3'd2, 1'b0, 1'b0, result);
    wait_quiet();
    snapshot(100);
  endtask

  // ---------------------------------------------------------------------
  // fabric reset alone in mid-access, traffic running
  // ---------------------------------------------------------------------

  task automatic test_fabric_reset();
    station_t st [4];
    station_t host;
    station_t spare;
    ahb_result_t result;
    logic [31:0] value;
    bit found;
    logic [11:0] entry;
    host = pool.fresh(12'h000, 1'b0);
    for (int i = 0; i < 4; i++) begin
      st[i] = pool.fresh(12'h000, 1'b0);
    end
    set_ctrl(1'b1, 1'b0);
    reg_write(R_SNAP_FUNCTION, 3);
    for (int i = 0; i < 4; i++) begin
      send(TX, pool.header(100 + i, st[i], host), 4);
    end
    wait_quiet();
    model.skips_possible = 1'b1;
    traffic_start(st, host, 1200);

    for (int delay = 0; delay < 6; delay++) begin
      logic [11:0] target = (delay % 2) ? R_SWEEP_INTERVAL : R_TABLE_CMD;
      logic [31:0] old_value;
      logic [31:0] new_value = 32'(16'h100 + delay);

      // a write that the reset abandons early in its data phase
      spare = pool.fresh(12'h000, 1'b0);
      if (target == R_TABLE_CMD) begin
        stage_key(pool.key(spare));
        reg_write(R_TABLE_ENTRY, {23'b0, 1'b1, 1'b0, 7'd66});
        new_value = CMD_INSTALL;
      end
      reg_read(R_SWEEP_INTERVAL, old_value);
      fork
        ahb_transfer(target, 1'b1, new_value, 3'd2, 1'b0, 1'b0, result);
        begin
          @(posedge hclk);
          @(posedge hclk);
          repeat (delay / 2) @(posedge hclk);
          #(HCLK_PERIOD * real'($urandom_range(90, 10)) / 100.0);
          hresetn = 1'b0;
        end
      join
      if (!result.abandoned) begin
        $display("fabric reset %0d: the access had ended before the reset", delay);
      end
      repeat (2) begin
        @(negedge hclk);
        if (!hreadyout || hresp) begin
          fail("hreadyout low or hresp high during the fabric reset");
        end
      end
      @(posedge hclk);
      #(0.1);
      hresetn = 1'b1;

      // the first access after the reset, in the first fabric cycle
      ahb_transfer(R_SNAP_FUNCTION, 1'b0, 0, 3'd2, 1'b1, 1'b0, result);
      if (result.error) begin
        fail("ERROR in the first fabric cycle after hresetn rose");
      end

      // the abandoned write was performed or not
      if (result.abandoned || target == R_SWEEP_INTERVAL) begin
        if (target == R_SWEEP_INTERVAL) begin
          ahb_transfer(R_SWEEP_INTERVAL, 1'b0, 0, 3'd2, 1'b0, 1'b1, result);
          if (result.data != old_value && result.data != new_value) begin
            fail($sformatf("SWEEP_INTERVAL reads %08h after an abandoned write of %08h over %08h", result.data,
                           new_value, old_value));
          end
          model.register_written(R_SWEEP_INTERVAL, result.data, cyc, cyc);
        end
      end
      if (target == R_TABLE_CMD) begin
        stage_key(pool.key(spare));
        ahb_transfer(R_TABLE_CMD, 1'b1, CMD_READ, 3'd2, 1'b0, 1'b1, result);
        ahb_transfer(R_TABLE_STATUS, 1'b0, 0, 3'd2, 1'b0, 1'b1, result);
        value = result.data;
        model.command_busy = 1'b0;
        if (model.find_way(pool.key(spare)) < 0 && value[0]) begin
          model.install(pool.key(spare), 66, 1'b1, cyc, cyc);
        end
        table_expect(pool.key(spare), value[0] ? 66 : -1);
      end
      reg_check(R_CTRL);
      reg_check(R_SNAP_FUNCTION);
    end
    wait_quiet();

    // fabric resets across one hclk edge
    // The core may already have performed the abandoned access, so the read in the first cycle
    // after the release must still return the register that it names.
    stage_key(pool.key(host));
    for (int trial = 0; trial < 120; trial++) begin
      bit abandon_read = (trial % 3) != 2;
      logic [11:0] target = abandon_read ? ((trial % 3) == 0 ? R_CTRL : R_SNAP_FUNCTION) : R_SWEEP_INTERVAL;
      logic [31:0] old_value;
      logic [31:0] new_value = 32'(16'h200 + trial);
      reg_read(R_SWEEP_INTERVAL, old_value);
      fork
        ahb_transfer(target, !abandon_read, new_value, 3'd2, 1'b0, 1'b0, result);
        begin
          @(posedge hclk);
          @(posedge hclk);
          repeat (trial % 8) @(posedge hclk);
          #(HCLK_PERIOD * real'($urandom_range(45, 5)) / 100.0);
          hresetn = 1'b0;
          @(posedge hclk);
          #(0.1);
          hresetn = 1'b1;
        end
      join
      ahb_transfer(R_TABLE_MAC_HI, 1'b0, 0, 3'd2, 1'b1, 1'b0, result);
      if (result.error) begin
        fail("ERROR in the first fabric cycle after a one-edge fabric reset");
      end
      if (!abandon_read) begin
        ahb_transfer(R_SWEEP_INTERVAL, 1'b0, 0, 3'd2, 1'b0, 1'b1, result);
        if (result.data != old_value && result.data != new_value) begin
          fail($sformatf("SWEEP_INTERVAL reads %08h after an abandoned write of %08h over %08h", result.data,
                         new_value, old_value));
        end
        model.register_written(R_SWEEP_INTERVAL, result.data, cyc, cyc);
      end
    end
    reg_write(R_SWEEP_INTERVAL, 32'h1000);
    wait_quiet();

    // tables and counters untouched by the fabric resets
    for (int i = 0; i < 4; i++) begin
      table_read(pool.key(st[i]), found, entry);
      if (!found) begin
        fail("learned entry lost across fabric resets");
      end
      snapshot(100 + i);
    end
    snapshot(3);
    status_all();
  endtask

  // ---------------------------------------------------------------------
  // bank contention
  // ---------------------------------------------------------------------

  // set where the interface promises line rate for the flows measured
  bit expect_line_rate = 1'b0;

  task automatic measure_flow(string name, int cycles, header_t tx_header, header_t rx_header, bit use_rx);
    header_t tx_headers [$];
    header_t rx_headers [$];
    tx_headers.push_back(tx_header);
    rx_headers.push_back(rx_header);
    measure_flows(name, cycles, tx_headers, rx_headers, use_rx);
  endtask

  // headers offered in every cycle, taken in turn from each list
  task automatic measure_flows(string name, int cycles, header_t tx_headers [$], header_t rx_headers [$], bit use_rx);
    int start;
    int tx_before;
    int rx_before;
    int tx_next = 0;
    int rx_next = 0;
    fork
      begin
        start = cyc;
        tx_before = accepted_count[TX];
        rx_before = accepted_count[RX];
        while (cyc < start + cycles) begin
          if (items[TX].size() < 2) begin
            send(TX, tx_headers[tx_next], 0);
            tx_next = (tx_next + 1) % tx_headers.size();
          end
          if (use_rx && items[RX].size() < 2) begin
            send(RX, rx_headers[rx_next], 0);
            rx_next = (rx_next + 1) % rx_headers.size();
          end
          @(posedge clk);
        end
      end
    join
    $display("%s: %0.3f transmit and %0.3f receive cycles per header over %0d cycles", name,
             real'(cycles) / real'(accepted_count[TX] - tx_before),
             use_rx ? real'(cycles) / real'(accepted_count[RX] - rx_before) : 0.0, cycles);
    if (expect_line_rate && (2 * (accepted_count[TX] - tx_before) < cycles || 2 * (accepted_count[RX] - rx_before) < cycles)) begin
      fail($sformatf("%s below line rate", name));
    end
    wait_quiet();
  endtask

  task automatic test_contention();
    int interval = 2;
    int bank;
    station_t fn;
    station_t host;
    station_t x;
    station_t y;
    station_t z;
    station_t w;
    station_t newcomer;
    station_t other;
    station_t spread [4];
    header_t tx_headers [$];
    header_t rx_headers [$];
    header_t moving_headers [$];
    header_t unknown_headers [$];
    station_t mover;
    bit found;
    logic [11:0] entry;
    int tries;
    int sent;
    void'($value$plusargs("interval=%d", interval));
    set_ctrl(1'b1, 1'b0);
    bank = int'($urandom_range(BANKS - 1, 0));

    // single two-way flow, the host in the function's bank
    fn = pool.placed(bank, 10, 12'h000, 1'b0);
    host = pool.placed(bank, 11, 12'h000, 1'b0);
    send(TX, pool.header(80, fn, host), 4);
    wait_quiet();
    measure_flow("two-way flow, one bank", 1000, pool.header(80, fn, host), pool.header(0, host, fn), 1'b1);

    // three keys in one bank: transmit destination, transmit source, receive destination
    x = pool.placed(bank, 20, 12'h000, 1'b0);
    y = pool.placed(bank, 21, 12'h000, 1'b0);
    z = pool.placed(bank, 22, 12'h000, 1'b0);
    install(pool.key(x), 81, 1'b1);
    install(pool.key(y), 82, 1'b1);
    send(TX, pool.header(83, z, host), 4);
    wait_quiet();
    measure_flow("three keys in one bank", 1000, pool.header(83, z, x), pool.header(0, host, y), 1'b1);

    other = pool.outside(bank);

    // more static entries in the bank, so that the flows below can change destination
    // from header to header and no request waiting in a queue equals the one behind it
    for (int i = 0; i < 4; i++) begin
      spread[i] = pool.placed(bank, 23 + i, 12'h000, 1'b0);
      install(pool.key(spread[i]), 87 + i, 1'b1);
    end
    for (int i = 0; i < 5; i++) begin
      tx_headers.push_back(pool.header(85, other, (i == 4) ? x : spread[i]));
      rx_headers.push_back(pool.header(0, host, (i == 4) ? y : spread[3 - i]));
    end
    rx_headers.push_back(pool.header(0, host, z));

    // A source in the bank that moves between two functions with every header brings the
    // update port into the bank as well, so requests wait in both destination queues.
    mover = pool.placed(bank, 31, 12'h000, 1'b0);
    for (int i = 0; i < 10; i++) begin
      moving_headers.push_back(pool.header(85 + i % 2, mover, (i % 5 == 4) ? x : spread[i % 5]));
    end
    model.skips_possible = 1'b1;
    measure_flows("flows to changing destinations in one bank, moving source", 1500, moving_headers, rx_headers, 1'b1);
    model.skips_possible = 1'b0;


    // two steady flows in one bank; learning and aging must still go on there
    w = pool.placed(bank, 30, 12'h000, 1'b0);
    send(TX, pool.header(84, w, host), 4);
    send(TX, pool.header(85, other, host), 4);
    wait_quiet();
    reg_write(R_AGED_OUT, 0);
    reg_write(R_SWEEP_INTERVAL, interval);
    model.skips_possible = 1'b1;
    model.ages_unknown = 1'b1;
    set_ctrl(1'b1, 1'b1);
    newcomer = pool.placed(bank, 40, 12'h000, 1'b0);
    tries = 0;
    sent = 0;
    found = 1'b0;
    fork
      begin
        expect_line_rate = 1'b1;
        measure_flow("two steady flows in one bank", 1500, pool.header(85, other, x), pool.header(0, host, y),
                     1'b1);
        expect_line_rate = 1'b0;
      end
      begin
        wait_cycles(100);
        // a new source in the busy bank, offered until the table has it
        while (!found && tries < 40) begin
          send(TX, pool.header(86, newcomer, x), 0);
          sent++;
          wait_cycles(40);
          tries++;
          if (tries % 8 == 0) begin
            table_read(pool.key(newcomer), found, entry);
          end
        end
      end
    join
    if (!found) begin
      table_read(pool.key(newcomer), found, entry);
    end
    if (!found) begin
      fail($sformatf("no learn landed in the busy bank after %0d headers", sent));
    end
    $display("learn in the busy bank landed after %0d headers", sent);

    // flows go on until the sweep has visited the row of an entry in the bank
    tries = 0;
    entry[11:9] = 3'd7;
    while (entry[11:9] == 3'd7) begin
      measure_flows("steady flows to changing destinations in one bank, aging", 1500, tx_headers, rx_headers, 1'b1);
      table_read_raw(pool.key(w), found, entry);
      tries++;
      if (!found) begin
        fail("entry in the busy bank vanished before its age went down");
      end
      if (tries * 1500 > 12 * BANKS * ROWS * interval) begin
        fail("the sweep did not reach the busy bank under two steady flows in 12 nominal passes");
      end
    end
    set_ctrl(1'b1, 1'b0);
    $display("aging in the busy bank: entry age %0d after about %0d cycles of steady flows", entry[11:9], tries * 1500);

    // Receive headers that miss in the same bank, and the sweep at its shortest interval,
    // so that the transmit link fills up with no receive delivery in the counter macros.
    for (int i = 0; i < 4; i++) begin
      unknown_headers.push_back(pool.header(0, host, pool.placed(bank, 40 + i, 12'h000, 1'b0)));
    end
    reg_write(R_SWEEP_INTERVAL, 1);
    set_ctrl(1'b1, 1'b1);
    measure_flows("receive misses in the same bank, sweep running", 1500, tx_headers, unknown_headers, 1'b1);
    set_ctrl(1'b1, 1'b0);

    reg_write(R_AGED_OUT, 0);
    status_all();
  endtask

  // ---------------------------------------------------------------------
  // run
  // ---------------------------------------------------------------------

  initial begin
    int seed;
    int limit_cycles;
    void'($value$plusargs("test=%s", test_name));

    // watchdog: about twice the longest run seen, in core cycles
    case (test_name)
      "workload": limit_cycles = 40000;
      "latency": limit_cycles = 8000;
      "learn": limit_cycles = 60000;
      "aging": limit_cycles = 300000;
      "ecc": limit_cycles = 20000;
      "counters": limit_cycles = 55000;
      "ahb": limit_cycles = 16000;
      "core_reset": limit_cycles = 30000;
      "fabric_reset": limit_cycles = 30000;
      "contention": limit_cycles = 25000;
      default: limit_cycles = 60000;
    endcase
    void'($value$plusargs("watchdog=%d", limit_cycles));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    fork
      begin
        repeat (limit_cycles) @(posedge clk);
        fail($sformatf("watchdog after %0d cycles", limit_cycles));
      end
    join_none

    // both resets at the start
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (6) @(posedge hclk);
    #(0.1);
    hresetn = 1'b1;
    repeat (8) @(posedge clk);
    core_reset_rise();
    wait_core_up();

    -> start_test;
  end

  task automatic finish_test();
    wait_quiet();
    $display("test %s: %0d transmit and %0d receive decisions checked, longest latency %0d cycles, %0d cycles",
             test_name, decided_count[TX], decided_count[RX], latency_max, cyc);
    $display("headers without a decision: at most %0d on the transmit link and %0d on the receive link",
             in_flight_max[TX], in_flight_max[RX]);
    $display("ready held to the credit rule from below at %0d transmit and %0d receive edges, with up to %0d and %0d headers without a decision",
             held_from_below[TX], held_from_below[RX], full_from_below[TX], full_from_below[RX]);
    $display("skipped source lookups shown by later results: %0d", model.skips_shown);
    $display("counter update queues: at most %0d words in macro 0 {to wire, looped back} and %0d in macro 1 {received, spoof drops} by the decisions and snapshots of this run",
             queue_words_max[0], queue_words_max[1]);
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    @(start_test);
    if (test_name != "workload" && test_name != "latency" && test_name != "learn" && test_name != "aging" &&
        test_name != "ecc" && test_name != "counters" && test_name != "ahb" && test_name != "core_reset" &&
        test_name != "fabric_reset" && test_name != "contention") begin
      fail({"unknown test ", test_name});
    end
  end

  initial begin
    @(start_test);
    if (test_name == "workload") begin
      test_workload();
      finish_test();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "latency") begin
      test_latency();
      finish_test();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "learn") begin
      test_learn();
      finish_test();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "aging") begin
      test_aging();
      finish_test();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "ecc") begin
      test_ecc();
      finish_test();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "counters") begin
      test_counters();
      finish_test();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "ahb") begin
      test_ahb();
      finish_test();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_test();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "fabric_reset") begin
      test_fabric_reset();
      finish_test();
    end
  end

  initial begin
    @(start_test);
    if (test_name == "contention") begin
      test_contention();
      finish_test();
    end
  end

endmodule
