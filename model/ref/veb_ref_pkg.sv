// Reference model of the bridge lookup block, written from the interface specification

package veb_ref_pkg;

  localparam int BANKS = 8;
  localparam int ROWS = 256;
  localparam int FUNCTIONS = 128;
  localparam int AGE_MAX = 7;

  // A learn is seen by headers accepted this many cycles after its header
  localparam int VISIBLE_AFTER = 16;

  // A snapshot holds every decision that left this many cycles before the address phase
  localparam int SNAP_LEAD = 8;

  // A second learn of a key within this many cycles may still meet the first one in the
  // pending buffer, so its write count is one or none. The specification gives no bound,
  // and the bench widens it where it keeps the update port busy on purpose.
  localparam int MERGE_WINDOW = 40;

  // A table read shows a learn only once its row write is in the bank, which can come
  // after the visibility point. Reads allow this much extra time.
  localparam int READ_SLACK = 40;

  typedef logic [59:0] key_t;

  typedef struct packed {
    logic [27:0] reserved;
    logic [15:0] tag;
    logic [6:0]  func;
    logic        is_tagged;
    logic [11:0] vlan;
    logic [47:0] src;
    logic [47:0] dst;
  } header_t;

  typedef struct packed {
    logic [2:0]  zero;
    logic [3:0]  reason;
    logic [6:0]  func;
    logic [1:0]  action;
    logic [15:0] tag;
  } decision_t;

  // actions
  localparam logic [1:0] ACT_DROP = 2'd0;
  localparam logic [1:0] ACT_LOCAL = 2'd1;
  localparam logic [1:0] ACT_WIRE = 2'd2;
  localparam logic [1:0] ACT_FLOOD = 2'd3;

  // reasons
  localparam logic [3:0] WHY_HIT = 4'd0;
  localparam logic [3:0] WHY_MISS = 4'd1;
  localparam logic [3:0] WHY_GROUP = 4'd2;
  localparam logic [3:0] WHY_SPOOF = 4'd3;

  // register map
  localparam logic [11:0] R_ID = 12'h000;
  localparam logic [11:0] R_CTRL = 12'h004;
  localparam logic [11:0] R_SWEEP_INTERVAL = 12'h008;
  localparam logic [11:0] R_ECC_INJECT = 12'h00C;
  localparam logic [11:0] R_ECC_CORRECTED = 12'h010;
  localparam logic [11:0] R_ECC_UNCORRECTABLE = 12'h014;
  localparam logic [11:0] R_LEARN_REFUSED = 12'h018;
  localparam logic [11:0] R_SOURCE_SKIPPED = 12'h01C;
  localparam logic [11:0] R_LEARN_WRITES = 12'h020;
  localparam logic [11:0] R_AGED_OUT = 12'h024;
  localparam logic [11:0] R_TX_FLOOD = 12'h028;
  localparam logic [11:0] R_RX_FLOOD = 12'h02C;
  localparam logic [11:0] R_RX_MISS = 12'h030;
  localparam logic [11:0] R_TABLE_MAC_LO = 12'h100;
  localparam logic [11:0] R_TABLE_MAC_HI = 12'h104;
  localparam logic [11:0] R_TABLE_ENTRY = 12'h108;
  localparam logic [11:0] R_TABLE_CMD = 12'h10C;
  localparam logic [11:0] R_TABLE_STATUS = 12'h110;
  localparam logic [11:0] R_SPOOF_INDEX = 12'h200;
  localparam logic [11:0] R_SPOOF_MAC_LO = 12'h204;
  localparam logic [11:0] R_SPOOF_MAC_HI = 12'h208;
  localparam logic [11:0] R_SPOOF_CMD = 12'h20C;
  localparam logic [11:0] R_SNAP_FUNCTION = 12'h300;
  localparam logic [11:0] R_SNAP_LOOPED_BACK = 12'h304;
  localparam logic [11:0] R_SNAP_TO_WIRE = 12'h308;
  localparam logic [11:0] R_SNAP_SPOOF_DROPS = 12'h30C;
  localparam logic [11:0] R_SNAP_RECEIVED = 12'h310;

  localparam logic [31:0] ID_VALUE = {16'h5645, 8'(BANKS), 8'h01};

  // table commands
  localparam int CMD_INSTALL = 1;
  localparam int CMD_DELETE = 2;
  localparam int CMD_READ = 3;

  // status counters
  localparam int S_ECC_CORRECTED = 0;
  localparam int S_ECC_UNCORRECTABLE = 1;
  localparam int S_LEARN_REFUSED = 2;
  localparam int S_SOURCE_SKIPPED = 3;
  localparam int S_LEARN_WRITES = 4;
  localparam int S_AGED_OUT = 5;
  localparam int STATUS_COUNT = 6;

  // per-function counters
  localparam int C_LOOPED_BACK = 0;
  localparam int C_TO_WIRE = 1;
  localparam int C_SPOOF_DROPS = 2;
  localparam int C_RECEIVED = 3;

  // hash and keys
  function automatic key_t make_key(logic [47:0] mac, logic [11:0] vlan, logic is_tagged);
    return {is_tagged ? vlan : 12'h000, mac};
  endfunction

  function automatic logic [15:0] fold_of(key_t key);
    return key[15:0] ^ key[31:16] ^ key[47:32] ^ {4'b0000, key[59:48]};
  endfunction

  function automatic int row_of(key_t key);
    logic [15:0] fold;
    fold = fold_of(key);
    return int'(fold[7:0]);
  endfunction

  function automatic int bank_of(key_t key);
    logic [15:0] fold;
    fold = fold_of(key);
    return int'(fold[15:8]) % BANKS;
  endfunction

  // Changes key[15:0] so that the key lands in the given bank and row
  function automatic key_t steer_key(key_t key, int bank, int row, int spread);
    logic [15:0] target;
    target = {8'(bank + BANKS * (spread % (256 / BANKS))), 8'(row)};
    key[15:0] = key[15:0] ^ fold_of(key) ^ target;
    return key;
  endfunction

  function automatic bit is_group(logic [47:0] mac);
    return mac[40];
  endfunction

  function automatic string key_text(key_t key);
    return $sformatf("%03h/%012h (bank %0d row %0d)", key[59:48], key[47:0], bank_of(key), row_of(key));
  endfunction

  function automatic string header_text(header_t h);
    return $sformatf("tag %04h func %0d dst %012h src %012h vlan %0d is_tagged %0d",
                     h.tag, h.func, h.dst, h.src, h.vlan, h.is_tagged);
  endfunction

  function automatic string decision_text(decision_t d);
    string action;
    case (d.action)
      ACT_DROP: action = "drop";
      ACT_LOCAL: action = "local";
      ACT_WIRE: action = "wire";
      default: action = "flood";
    endcase
    return $sformatf("tag %04h %s func %0d reason %0d (raw %08h)", d.tag, action, d.func, d.reason, d);
  endfunction

  function automatic string owner_text(int owner);
    if (owner < 0) begin
      return "absent";
    end
    return $sformatf("function %0d", owner);
  endfunction

  function automatic bit register_mapped(logic [11:0] address);
    if (address[1:0] != 2'b00) begin
      return 0;
    end
    if (address <= R_RX_MISS) begin
      return 1;
    end
    if (address >= R_TABLE_MAC_LO && address <= R_TABLE_STATUS) begin
      return 1;
    end
    if (address >= R_SPOOF_INDEX && address <= R_SPOOF_CMD) begin
      return 1;
    end
    if (address >= R_SNAP_FUNCTION && address <= R_SNAP_RECEIVED) begin
      return 1;
    end
    return 0;
  endfunction

  typedef struct {
    bit     valid;
    key_t   key;
    int     owner;
    bit     fixed;
    int     age;
    int     error_bits;
  } way_t;

  // One change of what a lookup of a key returns. A lookup of a header accepted at or
  // after settle_at sees it or a later change; one whose decision leaves after
  // seen_from may see it. An unsure change (a source lookup that may have been
  // skipped) becomes sure once a decision shows it. A learn that only a skipped source
  // lookup can undo carries the SOURCE_SKIPPED epoch and the command count of its header
  // (skip_epoch -1 otherwise).
  typedef struct {
    int owner;
    int seen_from;
    int settle_at;
    bit sure;
    bit dead;
    int skip_epoch;
    int skip_commands;
  } change_t;

  typedef struct {
    bit          enable;
    bit          is_tagged;
    logic [11:0] vlan;
    logic [47:0] mac;
  } spoof_entry_t;

  typedef struct {
    int unsigned value [4];
  } snapshot_t;

  class veb_ref;

    // control state
    bit learn_on;
    bit age_on;
    int sweep_interval;
    logic [16:0] inject;

    // set by the bench: source lookups may be skipped, ages are not tracked, and how long
    // a learn may wait in the pending buffer
    bit skips_possible;
    bit ages_unknown;
    int merge_window = MERGE_WINDOW;

    // tables
    way_t ways [BANKS][ROWS][2];
    change_t history [key_t][$];
    int last_learn [key_t];
    spoof_entry_t spoof_now [FUNCTIONS];
    spoof_entry_t spoof_before [FUNCTIONS];
    int spoof_from [FUNCTIONS];
    int spoof_until [FUNCTIONS];

    // install or delete between its address phase and its completion
    bit command_busy;
    key_t command_key;
    int commands_started;

    // Skipped source lookups shown by the table: a learn of a header that passed the
    // anti-spoof check, met no table command and is ruled out by a later result can only
    // have been skipped, so each one raises the lower end of SOURCE_SKIPPED. The epoch
    // counts reads and clears of SOURCE_SKIPPED, after which older learns no longer count.
    int skip_epoch_now;
    int skips_shown;

    // counters
    int unsigned status_low [STATUS_COUNT];
    int unsigned status_high [STATUS_COUNT];
    int count_log [FUNCTIONS][4][$];
    int flood_log [3][$];

    // staging registers
    logic [31:0] table_mac_lo;
    logic [27:0] table_mac_hi;
    logic [11:0] table_entry;
    logic [11:0] table_entry_mask;
    logic [1:0]  table_status;
    logic [1:0]  table_status_mask;
    logic [6:0]  spoof_index;
    logic [31:0] spoof_mac_lo;
    logic [29:0] spoof_mac_hi;
    logic [6:0]  snap_function;
    snapshot_t   snap_candidates [$];

    // sweep position of sweep_step
    int sweep_bank;
    int sweep_row;

    function new();
      reset();
    endfunction

    function void reset();
      learn_on = 1;
      age_on = 1;
      sweep_interval = 'h1000;
      inject = '0;
      for (int b = 0; b < BANKS; b++) begin
        for (int r = 0; r < ROWS; r++) begin
          for (int w = 0; w < 2; w++) begin
            ways[b][r][w] = '{valid: 0, key: '0, owner: 0, fixed: 0, age: 0, error_bits: 0};
          end
        end
      end
      history.delete();
      last_learn.delete();
      command_busy = 0;
      command_key = '0;
      commands_started = 0;
      skip_epoch_now = 0;
      skips_shown = 0;
      for (int f = 0; f < FUNCTIONS; f++) begin
        spoof_now[f] = '{enable: 0, is_tagged: 0, vlan: '0, mac: '0};
        spoof_before[f] = spoof_now[f];
        spoof_from[f] = 0;
        spoof_until[f] = 0;
        for (int c = 0; c < 4; c++) begin
          count_log[f][c].delete();
        end
      end
      for (int s = 0; s < STATUS_COUNT; s++) begin
        status_low[s] = 0;
        status_high[s] = 0;
      end
      for (int s = 0; s < 3; s++) begin
        flood_log[s].delete();
      end
      table_mac_lo = '0;
      table_mac_hi = '0;
      table_entry = '0;
      table_entry_mask = 12'h17F;
      table_status = '0;
      table_status_mask = 2'b11;
      spoof_index = '0;
      spoof_mac_lo = '0;
      spoof_mac_hi = '0;
      snap_function = '0;
      snap_candidates.delete();
      snap_candidates.push_back('{value: '{0, 0, 0, 0}});
      sweep_bank = 0;
      sweep_row = 0;
    endfunction

    function void count(int which, bit maybe, int amount = 1);
      if (!maybe) begin
        status_low[which] += amount;
      end
      status_high[which] += amount;
    endfunction

    function void uncount(int which);
      if (status_low[which] > 0) begin
        status_low[which]--;
      end
    endfunction

    // table lookups
    function int find_way(key_t key);
      int b = bank_of(key);
      int r = row_of(key);
      for (int w = 0; w < 2; w++) begin
        if (ways[b][r][w].valid && ways[b][r][w].error_bits < 2 && ways[b][r][w].key == key) begin
          return w;
        end
      end
      return -1;
    endfunction

    function int owner_now(key_t key);
      int w = find_way(key);
      if (w < 0) begin
        return -1;
      end
      return ways[bank_of(key)][row_of(key)][w].owner;
    endfunction

    function bit way_empty(int b, int r, int w);
      return !ways[b][r][w].valid || ways[b][r][w].error_bits >= 2;
    endfunction

    // the way a learn or an install takes when its key is not in the row, or -1
    function int pick_way(int b, int r);
      for (int w = 0; w < 2; w++) begin
        if (way_empty(b, r, w)) begin
          return w;
        end
      end
      if (!ways[b][r][0].fixed && !ways[b][r][1].fixed) begin
        return (ways[b][r][1].age < ways[b][r][0].age) ? 1 : 0;
      end
      if (!ways[b][r][0].fixed) begin
        return 0;
      end
      if (!ways[b][r][1].fixed) begin
        return 1;
      end
      return -1;
    endfunction

    // change history
    function void note_change(key_t key, int owner, int seen_from, int settle_at, bit sure);
      change_t c;
      c.owner = owner;
      c.seen_from = seen_from;
      c.settle_at = settle_at;
      c.sure = sure;
      c.dead = 0;
      c.skip_epoch = -1;
      c.skip_commands = 0;
      history[key].push_back(c);
      while (history[key].size() > 24 && history[key][1].sure && history[key][1].settle_at + 4000 < settle_at) begin
        void'(history[key].pop_front());
      end
    endfunction

    function int settled_index(key_t key, int accepted);
      for (int i = history[key].size() - 1; i >= 0; i--) begin
        if (history[key][i].sure && !history[key][i].dead && history[key][i].settle_at <= accepted) begin
          return i;
        end
      end
      return -1;
    endfunction

    // Whether a lookup of a header accepted at 'accepted' whose result left at
    // 'decided' may return 'owner' (-1 for a miss). With 'resolve' set, an unsure
    // change that the result shows becomes sure, and one that it rules out is dropped.
    function bit owner_allowed(key_t key, int accepted, int decided, int owner, bit resolve);
      int base;
      int base_owner;
      int match;
      if (!history.exists(key)) begin
        return owner == -1;
      end
      base = settled_index(key, accepted);
      base_owner = (base >= 0) ? history[key][base].owner : -1;
      match = -2;
      if (owner == base_owner) begin
        match = -1;
      end
      for (int i = base + 1; i < history[key].size(); i++) begin
        if (!history[key][i].dead && history[key][i].seen_from <= decided && history[key][i].owner == owner) begin
          match = i;
        end
      end
      if (match == -2) begin
        return 0;
      end
      if (resolve) begin
        if (match >= 0) begin
          history[key][match].sure = 1;
        end else begin
          for (int i = base + 1; i < history[key].size(); i++) begin
            if (!history[key][i].sure && !history[key][i].dead && history[key][i].settle_at <= accepted &&
                history[key][i].owner != owner) begin
              history[key][i].dead = 1;
              skip_shown(history[key][i]);
              if (i == history[key].size() - 1) begin
                undo_learn(key, history[key][i].owner, (i > 0) ? history[key][i - 1].owner : -1);
              end
            end
          end
        end
      end
      return 1;
    endfunction

    // a ruled-out learn that only a skip explains
    function void skip_shown(change_t c);
      if (c.skip_epoch == skip_epoch_now && c.skip_commands == commands_started && !command_busy &&
          status_low[S_SOURCE_SKIPPED] < status_high[S_SOURCE_SKIPPED]) begin
        status_low[S_SOURCE_SKIPPED]++;
        skips_shown++;
      end
    endfunction

    // marks the last change of a key as the learn of a header that only a skip can undo
    function void skip_only(key_t key);
      int last = history[key].size() - 1;
      history[key][last].skip_epoch = skip_epoch_now;
      history[key][last].skip_commands = commands_started;
    endfunction

    // A learn that a later result shows never happened leaves the table as it was
    function void undo_learn(key_t key, int owner, int previous);
      int w = find_way(key);
      if (owner < 0 || w < 0 || ways[bank_of(key)][row_of(key)][w].owner != owner) begin
        return;
      end
      if (previous >= 0) begin
        ways[bank_of(key)][row_of(key)][w].owner = previous;
      end else begin
        ways[bank_of(key)][row_of(key)][w].valid = 0;
      end
      last_learn.delete(key);
    endfunction

    function string history_text(key_t key);
      string s = "";
      if (!history.exists(key)) begin
        return "none";
      end
      foreach (history[key][i]) begin
        s = {s, $sformatf(" [%s from %0d settled %0d%s%s]", owner_text(history[key][i].owner), history[key][i].seen_from,
                          history[key][i].settle_at, history[key][i].sure ? "" : " unsure",
                          history[key][i].dead ? " ruled out" : "")};
      end
      return s;
    endfunction

    function string allowed_text(key_t key, int accepted, int decided);
      string s;
      int base;
      if (!history.exists(key)) begin
        return "absent (no change seen)";
      end
      base = settled_index(key, accepted);
      s = owner_text((base >= 0) ? history[key][base].owner : -1);
      for (int i = base + 1; i < history[key].size(); i++) begin
        if (!history[key][i].dead && history[key][i].seen_from <= decided) begin
          s = {s, " or ", owner_text(history[key][i].owner)};
        end
      end
      return {s, "; changes:", history_text(key)};
    endfunction

    // row writes of the update port
    function void correct_row(int b, int r, int seen_from, int settle_at, bit maybe);
      for (int w = 0; w < 2; w++) begin
        if (ways[b][r][w].error_bits == 1) begin
          count(S_ECC_CORRECTED, maybe);
          if (!maybe) begin
            ways[b][r][w].error_bits = 0;
          end
        end else if (ways[b][r][w].error_bits >= 2) begin
          count(S_ECC_UNCORRECTABLE, maybe);
          if (!maybe) begin
            ways[b][r][w].error_bits = 0;
            ways[b][r][w].valid = 0;
          end
        end
      end
    endfunction

    function void apply_inject(int b, int r, int seen_from, int settle_at);
      int flips;
      int w;
      if (!inject[7] && !inject[15]) begin
        return;
      end
      flips = int'(inject[7]) + int'(inject[15]);
      if (inject[7] && inject[15] && inject[6:0] == inject[14:8]) begin
        flips = 0;
      end
      w = int'(inject[16]);
      ways[b][r][w].error_bits = flips;
      if (flips >= 2 && ways[b][r][w].valid) begin
        note_change(ways[b][r][w].key, -1, seen_from, settle_at, 1);
      end
      inject = '0;
    endfunction

    // puts an entry into a way and notes what lookups will see
    function void place(int b, int r, int w, key_t key, int owner, bit fixed, int seen_from, int settle_at, bit sure);
      if (ways[b][r][w].valid && ways[b][r][w].error_bits < 2 && ways[b][r][w].key != key) begin
        note_change(ways[b][r][w].key, -1, seen_from, settle_at, sure);
      end
      ways[b][r][w] = '{valid: 1, key: key, owner: owner, fixed: fixed, age: AGE_MAX, error_bits: 0};
      note_change(key, owner, seen_from, settle_at, sure);
    endfunction

    // anti-spoof check
    function bit spoof_pass(spoof_entry_t e, header_t h);
      if (!e.enable) begin
        return 1;
      end
      if (h.src != e.mac || h.is_tagged != e.is_tagged) begin
        return 0;
      end
      if (h.is_tagged && h.vlan != e.vlan) begin
        return 0;
      end
      return 1;
    endfunction

    // bit 0: the header may pass, bit 1: it may fail
    function logic [1:0] spoof_outcomes(header_t h, int accepted);
      logic [1:0] result;
      int f = int'(h.func);
      result = '0;
      if (accepted >= spoof_until[f]) begin
        result[0] = spoof_pass(spoof_now[f], h);
      end else if (accepted < spoof_from[f]) begin
        result[0] = spoof_pass(spoof_before[f], h);
      end else begin
        result[0] = spoof_pass(spoof_before[f], h) | spoof_pass(spoof_now[f], h);
        result[1] = !(spoof_pass(spoof_before[f], h) & spoof_pass(spoof_now[f], h));
        return result;
      end
      result[1] = !result[0];
      return result;
    endfunction

    // transmit header accepted: learning
    function void transmit_accepted(header_t h, int accepted);
      logic [1:0] outcomes;
      bit unsure;
      int f = int'(h.func);
      outcomes = spoof_outcomes(h, accepted);
      if (!outcomes[0] || !learn_on || is_group(h.src)) begin
        return;
      end
      unsure = skips_possible || outcomes[1];
      if (skips_possible) begin
        count(S_SOURCE_SKIPPED, 1);
      end
      learn(make_key(h.src, h.vlan, h.is_tagged), f, accepted, unsure, skips_possible && !outcomes[1] && !command_busy);
    endfunction

    function void learn(key_t key, int f, int accepted, bit unsure, bit only_skip = 0);
      int b = bank_of(key);
      int r = row_of(key);
      int w = find_way(key);
      bit pending = last_learn.exists(key) && (accepted - last_learn[key] <= merge_window);

      // a learn that meets an install or delete of its key may be refused
      if (command_busy && key == command_key) begin
        count(S_LEARN_REFUSED, 1);
        unsure = 1;
      end
      if (w >= 0) begin
        if (ways[b][r][w].fixed) begin
          return;
        end
        if (ways[b][r][w].owner == f) begin
          // while the learn that put it there is unsure, this header may be the one that learns
          if (unsure && history.exists(key) && history[key].size() > 0 &&
              !history[key][history[key].size() - 1].sure && history[key][history[key].size() - 1].owner == f) begin
            count(S_LEARN_WRITES, 1);
            note_change(key, f, accepted, accepted + VISIBLE_AFTER, 0);
            if (only_skip) begin
              skip_only(key);
            end
            last_learn[key] = accepted;
            return;
          end
          if (ways[b][r][w].age >= AGE_MAX && !ages_unknown) begin
            return;
          end

          // refresh
          count(S_LEARN_WRITES, unsure || ages_unknown || pending);
          correct_row(b, r, accepted, accepted + VISIBLE_AFTER, unsure || ages_unknown);
          apply_inject(b, r, accepted, accepted + VISIBLE_AFTER);
          ways[b][r][w].age = AGE_MAX;
          last_learn[key] = accepted;
          return;
        end

        // move to a new function
        count(S_LEARN_WRITES, unsure || pending);
        correct_row(b, r, accepted, accepted + VISIBLE_AFTER, unsure);
        place(b, r, w, key, f, 0, accepted, accepted + VISIBLE_AFTER, !unsure);
        if (only_skip && unsure) begin
          skip_only(key);
        end
        apply_inject(b, r, accepted, accepted + VISIBLE_AFTER);
        last_learn[key] = accepted;
        return;
      end

      // miss
      if (!way_empty(b, r, 0) && !way_empty(b, r, 1) && ways[b][r][0].fixed && ways[b][r][1].fixed) begin
        count(S_LEARN_REFUSED, unsure);
        return;
      end
      w = pick_way(b, r);
      count(S_LEARN_WRITES, unsure);
      correct_row(b, r, accepted, accepted + VISIBLE_AFTER, unsure);
      place(b, r, w, key, f, 0, accepted, accepted + VISIBLE_AFTER, !unsure);
      if (only_skip && unsure) begin
        skip_only(key);
      end
      apply_inject(b, r, accepted, accepted + VISIBLE_AFTER);
      last_learn[key] = accepted;
    endfunction

    // a table command cancels a learn of its key that may still be pending
    function void cancel_learn(key_t key, int started);
      if (last_learn.exists(key) && started - last_learn[key] <= merge_window) begin
        count(S_LEARN_REFUSED, 1);
        uncount(S_LEARN_WRITES);
        last_learn.delete(key);
      end
    endfunction

    function key_t staged_key();
      return {table_mac_hi[27:16], table_mac_hi[15:0], table_mac_lo};
    endfunction

    function void install(key_t key, int f, bit fixed, int started, int done);
      int b = bank_of(key);
      int r = row_of(key);
      int w = find_way(key);
      cancel_learn(key, started);
      if (w < 0) begin
        w = pick_way(b, r);
      end
      table_status_mask = 2'b10;
      if (w < 0) begin
        table_status = 2'b10;
        return;
      end
      table_status = 2'b00;
      correct_row(b, r, started, done, 0);
      place(b, r, w, key, f, fixed, started, done, 1);
      apply_inject(b, r, started, done);
    endfunction

    function void remove(key_t key, int started, int done);
      int b = bank_of(key);
      int r = row_of(key);
      int w = find_way(key);
      cancel_learn(key, started);
      table_status_mask = 2'b01;
      if (w < 0) begin
        // no row write is promised for a key that is not there
        table_status = 2'b00;
        correct_row(b, r, started, done, 1);
        return;
      end
      table_status = 2'b01;
      correct_row(b, r, started, done, 0);
      ways[b][r][w].valid = 0;
      note_change(key, -1, started, done, 1);
    endfunction

    function void read_entry(key_t key, int started, int done);
      int b = bank_of(key);
      int r = row_of(key);
      int w = find_way(key);
      table_status_mask = 2'b01;
      if (w < 0) begin
        table_status = 2'b00;
        table_entry_mask = 12'h000;
        return;
      end
      table_status = 2'b01;
      table_entry = {3'(ways[b][r][w].age), ways[b][r][w].fixed, 1'b0, 7'(ways[b][r][w].owner)};
      table_entry_mask = ages_unknown && !ways[b][r][w].fixed ? 12'h17F : 12'hF7F;
    endfunction

    // Checks a table read result against every state the bank may hold
    function bit read_allowed(key_t key, int started, int done, bit found, logic [11:0] entry, output string why);
      int owner = found ? int'(entry[6:0]) : -1;
      int w;
      if (!owner_allowed(key, started - READ_SLACK, done, owner, 1)) begin
        why = $sformatf("table read of %s gives %s, expected %s", key_text(key), owner_text(owner),
                        allowed_text(key, started - READ_SLACK, done));
        return 0;
      end
      w = find_way(key);
      if (found && w >= 0 && owner == owner_now(key) && !(ages_unknown && !ways[bank_of(key)][row_of(key)][w].fixed)) begin
        if (entry[8] != ways[bank_of(key)][row_of(key)][w].fixed || int'(entry[11:9]) != ways[bank_of(key)][row_of(key)][w].age) begin
          why = $sformatf("table read of %s gives static %0d age %0d, expected static %0d age %0d", key_text(key), entry[8],
                          entry[11:9], ways[bank_of(key)][row_of(key)][w].fixed, ways[bank_of(key)][row_of(key)][w].age);
          return 0;
        end
      end
      return 1;
    endfunction

    // One sweep step in bank-major order, for a behavioural model of the design. The
    // order is free to the design, so the testbench itself does not use this.
    function void sweep_step(int now);
      int b = sweep_bank;
      int r = sweep_row;
      bit changed = 0;
      for (int w = 0; w < 2; w++) begin
        if (ways[b][r][w].error_bits > 0) begin
          changed = 1;
        end
      end
      correct_row(b, r, now, now, 0);
      for (int w = 0; w < 2; w++) begin
        if (ways[b][r][w].valid && !ways[b][r][w].fixed) begin
          ways[b][r][w].age--;
          if (ways[b][r][w].age == 0) begin
            ways[b][r][w].valid = 0;
            count(S_AGED_OUT, 0);
            note_change(ways[b][r][w].key, -1, now, now, 1);
          end
        end
      end
      sweep_row++;
      if (sweep_row == ROWS) begin
        sweep_row = 0;
        sweep_bank = (sweep_bank + 1) % BANKS;
      end
    endfunction

    // Swaps the contents of the two ways of a row, for a design that placed the first
    // entry of an empty row in way 1. Check bits stay with their way.
    function void swap_ways(int b, int r, int seen_from, int settle_at);
      way_t first = ways[b][r][0];
      way_t second = ways[b][r][1];
      bit seen_before [2];
      bit seen_after [2];
      seen_before[0] = first.valid && first.error_bits < 2;
      seen_before[1] = second.valid && second.error_bits < 2;
      ways[b][r][0] = second;
      ways[b][r][1] = first;
      ways[b][r][0].error_bits = first.error_bits;
      ways[b][r][1].error_bits = second.error_bits;
      seen_after[0] = ways[b][r][0].valid && ways[b][r][0].error_bits < 2;
      seen_after[1] = ways[b][r][1].valid && ways[b][r][1].error_bits < 2;
      if (seen_after[0] != seen_before[1]) begin
        note_change(ways[b][r][0].key, seen_after[0] ? ways[b][r][0].owner : -1, seen_from, settle_at, 1);
      end
      if (seen_after[1] != seen_before[0]) begin
        note_change(ways[b][r][1].key, seen_after[1] ? ways[b][r][1].owner : -1, seen_from, settle_at, 1);
      end
    endfunction

    // The bench has read the age of a key's entry, which the model does not follow while
    // ages_unknown is set; a later learn into the row chooses its way by this age.
    function void age_seen(key_t key, int age);
      int w = find_way(key);
      if (w >= 0) begin
        ways[bank_of(key)][row_of(key)][w].age = age;
      end
    endfunction

    // bench-directed aging of an entry whose sweep time is known only within bounds; with
    // 'maybe' set a refresh may have come first, so the removal is not counted for sure
    function void expire(key_t key, int earliest, int latest, bit maybe = 0);
      int b = bank_of(key);
      int r = row_of(key);
      int w = find_way(key);
      if (w >= 0) begin
        ways[b][r][w].valid = 0;
      end
      count(S_AGED_OUT, maybe);
      note_change(key, -1, earliest, latest, 1);
    endfunction

    // the bench has seen when the removal happened
    function void settle_removal(key_t key, int seen);
      int last = history[key].size() - 1;
      history[key][last].settle_at = seen;
    endfunction

    // decisions
    function bit check_transmit(header_t h, int accepted, int decided, decision_t d, output string why);
      logic [1:0] outcomes;
      key_t key;
      bit ok;
      string expected;
      why = "";
      if (d.tag != h.tag || d.zero != 0) begin
        why = "tag or reserved bits differ";
        return 0;
      end
      outcomes = spoof_outcomes(h, accepted);
      ok = 0;
      expected = "";
      if (outcomes[1]) begin
        ok |= d.action == ACT_DROP && d.reason == WHY_SPOOF && d.func == 0;
        expected = "drop for spoof";
      end
      if (outcomes[0]) begin
        if (is_group(h.dst)) begin
          ok |= d.action == ACT_FLOOD && d.reason == WHY_GROUP && d.func == 0;
          expected = {expected, " flood"};
        end else begin
          key = make_key(h.dst, h.vlan, h.is_tagged);
          if (d.action == ACT_LOCAL && d.reason == WHY_HIT) begin
            ok |= owner_allowed(key, accepted, decided, int'(d.func), 1);
          end else if (d.action == ACT_WIRE && d.reason == WHY_MISS && d.func == 0) begin
            ok |= owner_allowed(key, accepted, decided, -1, 1);
          end
          expected = {expected, " lookup of ", key_text(key), " giving ", allowed_text(key, accepted, decided)};
        end
      end
      if (!ok) begin
        why = {"expected", expected};
      end
      return ok;
    endfunction

    function bit check_receive(header_t h, int accepted, int decided, decision_t d, output string why);
      key_t key;
      bit ok;
      why = "";
      if (d.tag != h.tag || d.zero != 0) begin
        why = "tag or reserved bits differ";
        return 0;
      end
      if (is_group(h.dst)) begin
        ok = d.action == ACT_FLOOD && d.reason == WHY_GROUP && d.func == 0;
        if (!ok) begin
          why = "expected flood";
        end
        return ok;
      end
      key = make_key(h.dst, h.vlan, h.is_tagged);
      ok = 0;
      if (d.action == ACT_LOCAL && d.reason == WHY_HIT) begin
        ok = owner_allowed(key, accepted, decided, int'(d.func), 1);
      end else if (d.action == ACT_DROP && d.reason == WHY_MISS && d.func == 0) begin
        ok = owner_allowed(key, accepted, decided, -1, 1);
      end
      if (!ok) begin
        why = {"expected lookup of ", key_text(key), " giving ", allowed_text(key, accepted, decided)};
      end
      return ok;
    endfunction

    // counters, fed with decisions that have been checked
    function void count_transmit(header_t h, decision_t d, int decided);
      case (d.action)
        ACT_LOCAL: count_log[h.func][C_LOOPED_BACK].push_back(decided);
        ACT_WIRE: count_log[h.func][C_TO_WIRE].push_back(decided);
        ACT_DROP: count_log[h.func][C_SPOOF_DROPS].push_back(decided);
        default: flood_log[0].push_back(decided);
      endcase
    endfunction

    function void count_receive(decision_t d, int decided);
      case (d.action)
        ACT_LOCAL: count_log[d.func][C_RECEIVED].push_back(decided);
        ACT_FLOOD: flood_log[1].push_back(decided);
        default: flood_log[2].push_back(decided);
      endcase
    endfunction

    function int unsigned events_until(int f, int c, int limit);
      int unsigned n = 0;
      for (int i = count_log[f][c].size() - 1; i >= 0; i--) begin
        if (count_log[f][c][i] <= limit) begin
          n = i + 1;
          break;
        end
      end
      return n;
    endfunction

    function int unsigned floods_until(int which, int limit);
      int unsigned n = 0;
      for (int i = flood_log[which].size() - 1; i >= 0; i--) begin
        if (flood_log[which][i] <= limit) begin
          n = i + 1;
          break;
        end
      end
      return n;
    endfunction

    function void take_snapshot(int f, int started, int done);
      int points [$];
      snapshot_t s;
      snap_candidates.delete();
      points.push_back(started - SNAP_LEAD);
      for (int c = 0; c < 4; c++) begin
        foreach (count_log[f][c][i]) begin
          if (count_log[f][c][i] > started - SNAP_LEAD && count_log[f][c][i] <= done) begin
            points.push_back(count_log[f][c][i]);
          end
        end
      end
      foreach (points[p]) begin
        for (int c = 0; c < 4; c++) begin
          s.value[c] = events_until(f, c, points[p]);
        end
        snap_candidates.push_back(s);
      end
    endfunction

    function bit snapshot_read(int c, logic [31:0] data, output string why);
      snapshot_t keep [$];
      string seen;
      foreach (snap_candidates[i]) begin
        if (snap_candidates[i].value[c] == data) begin
          keep.push_back(snap_candidates[i]);
        end
      end
      if (keep.size() == 0) begin
        seen = "";
        foreach (snap_candidates[i]) begin
          seen = {seen, $sformatf(" %0d", snap_candidates[i].value[c])};
        end
        why = $sformatf("snapshot counter %0d of function %0d reads %0d, expected one of%s", c, snap_function, data, seen);
        return 0;
      end
      snap_candidates = keep;
      return 1;
    endfunction

    // AHB side: called at the address phase of every write. An anti-spoof write may act
    // on headers from its address phase on, so the model applies it there.
    function void access_started(logic [11:0] address, bit write, logic [31:0] data, int started);
      int f;
      if (write && address == R_TABLE_CMD && (data[1:0] == 2'd1 || data[1:0] == 2'd2)) begin
        command_busy = 1;
        command_key = staged_key();
        commands_started++;
      end
      if (write && address == R_SPOOF_CMD && data[1:0] == 2'd1) begin
        f = int'(spoof_index);
        spoof_before[f] = spoof_now[f];
        spoof_now[f] = '{enable: spoof_mac_hi[29], is_tagged: spoof_mac_hi[28], vlan: spoof_mac_hi[27:16],
                         mac: {spoof_mac_hi[15:0], spoof_mac_lo}};
        spoof_from[f] = started;
        spoof_until[f] = 32'h7FFF_FFFF;
      end
    endfunction

    // called when a write has ended with OKAY
    function void register_written(logic [11:0] address, logic [31:0] data, int started, int done);
      int f;
      case (address)
        R_CTRL: begin
          learn_on = data[0];
          age_on = data[1];
        end
        R_SWEEP_INTERVAL: sweep_interval = int'(data[23:0]);
        R_ECC_INJECT: inject = data[16:0];
        R_ECC_CORRECTED: clear_status(S_ECC_CORRECTED);
        R_ECC_UNCORRECTABLE: clear_status(S_ECC_UNCORRECTABLE);
        R_LEARN_REFUSED: clear_status(S_LEARN_REFUSED);
        R_SOURCE_SKIPPED: clear_status(S_SOURCE_SKIPPED);
        R_LEARN_WRITES: clear_status(S_LEARN_WRITES);
        R_AGED_OUT: clear_status(S_AGED_OUT);
        R_TX_FLOOD: flood_log[0].delete();
        R_RX_FLOOD: flood_log[1].delete();
        R_RX_MISS: flood_log[2].delete();
        R_TABLE_MAC_LO: table_mac_lo = data;
        R_TABLE_MAC_HI: table_mac_hi = data[27:0];
        R_TABLE_ENTRY: begin
          table_entry = data[11:0];
          table_entry_mask = 12'h17F;
        end
        R_TABLE_CMD: begin
          command_busy = 0;
          case (int'(data[1:0]))
            CMD_INSTALL: install(staged_key(), int'(table_entry[6:0]), table_entry[8], started, done);
            CMD_DELETE: remove(staged_key(), started, done);
            CMD_READ: read_entry(staged_key(), started, done);
            default: ;
          endcase
        end
        R_SPOOF_INDEX: spoof_index = data[6:0];
        R_SPOOF_MAC_LO: spoof_mac_lo = data;
        R_SPOOF_MAC_HI: spoof_mac_hi = data[29:0];
        R_SPOOF_CMD: begin
          if (data[1:0] == 2'd1) begin
            spoof_until[spoof_index] = done;
          end else if (data[1:0] == 2'd2) begin
            f = int'(spoof_index);
            spoof_mac_lo = spoof_now[f].mac[31:0];
            spoof_mac_hi = {spoof_now[f].enable, spoof_now[f].is_tagged, spoof_now[f].vlan, spoof_now[f].mac[47:32]};
          end
        end
        R_SNAP_FUNCTION: begin
          snap_function = data[6:0];
          take_snapshot(int'(data[6:0]), started, done);
        end
        default: ;
      endcase
    endfunction

    function void clear_status(int which);
      status_low[which] = 0;
      status_high[which] = 0;
      if (which == S_SOURCE_SKIPPED) begin
        skip_epoch_now++;
      end
    endfunction

    // value and mask that a read must match; for counters a range
    function bit read_allowed_register(logic [11:0] address, logic [31:0] data, int started, int done, output string why);
      logic [31:0] expected;
      logic [31:0] mask;
      int unsigned low;
      int unsigned high;
      int which;
      mask = 32'hFFFF_FFFF;
      which = -1;
      why = "";
      case (address)
        R_ID: expected = ID_VALUE;
        R_CTRL: expected = {30'b0, age_on, learn_on};
        R_SWEEP_INTERVAL: expected = 32'(sweep_interval);
        R_ECC_INJECT: expected = {15'b0, inject};
        R_ECC_CORRECTED: which = S_ECC_CORRECTED;
        R_ECC_UNCORRECTABLE: which = S_ECC_UNCORRECTABLE;
        R_LEARN_REFUSED: which = S_LEARN_REFUSED;
        R_SOURCE_SKIPPED: which = S_SOURCE_SKIPPED;
        R_LEARN_WRITES: which = S_LEARN_WRITES;
        R_AGED_OUT: which = S_AGED_OUT;
        R_TX_FLOOD, R_RX_FLOOD, R_RX_MISS: begin
          which = (int'(address) - int'(R_TX_FLOOD)) / 4;
          low = floods_until(which, started - SNAP_LEAD);
          high = flood_log[which].size();
          if (data < low || data > high) begin
            why = $sformatf("register %03h reads %0d, expected %0d to %0d", address, data, low, high);
            return 0;
          end
          return 1;
        end
        R_TABLE_MAC_LO: expected = table_mac_lo;
        R_TABLE_MAC_HI: expected = {4'b0, table_mac_hi};
        R_TABLE_ENTRY: begin
          expected = {20'b0, table_entry};
          mask = {20'b0, table_entry_mask};
        end
        R_TABLE_CMD: expected = 0;
        R_TABLE_STATUS: begin
          expected = {30'b0, table_status};
          mask = {30'b0, table_status_mask};
        end
        R_SPOOF_INDEX: expected = {25'b0, spoof_index};
        R_SPOOF_MAC_LO: expected = spoof_mac_lo;
        R_SPOOF_MAC_HI: expected = {2'b0, spoof_mac_hi};
        R_SPOOF_CMD: expected = 0;
        R_SNAP_FUNCTION: expected = {25'b0, snap_function};
        R_SNAP_LOOPED_BACK, R_SNAP_TO_WIRE, R_SNAP_SPOOF_DROPS, R_SNAP_RECEIVED:
          return snapshot_read((int'(address) - int'(R_SNAP_LOOPED_BACK)) / 4, data, why);
        default: begin
          why = $sformatf("read of unmapped register %03h ended OKAY", address);
          return 0;
        end
      endcase
      if (which >= 0) begin
        low = status_low[which];
        high = status_high[which];
        if (data < low || data > high) begin
          why = $sformatf("register %03h reads %0d, expected %0d to %0d", address, data, low, high);
          return 0;
        end
        return 1;
      end
      if ((data & mask) != (expected & mask)) begin
        why = $sformatf("register %03h reads %08h, expected %08h under mask %08h", address, data, expected, mask);
        return 0;
      end
      return 1;
    endfunction

    // a counter that the bench has read is known from then on
    function void status_seen(int which, int unsigned value);
      status_low[which] = value;
      status_high[which] = value;
      if (which == S_SOURCE_SKIPPED) begin
        skip_epoch_now++;
      end
    endfunction

    // register value as this model holds it, for a behavioural model of the design
    function logic [31:0] register_value(logic [11:0] address);
      case (address)
        R_ID: return ID_VALUE;
        R_CTRL: return {30'b0, age_on, learn_on};
        R_SWEEP_INTERVAL: return 32'(sweep_interval);
        R_ECC_INJECT: return {15'b0, inject};
        R_ECC_CORRECTED, R_ECC_UNCORRECTABLE, R_LEARN_REFUSED, R_SOURCE_SKIPPED, R_LEARN_WRITES, R_AGED_OUT:
          return status_high[(int'(address) - int'(R_ECC_CORRECTED)) / 4];
        R_TX_FLOOD, R_RX_FLOOD, R_RX_MISS: return flood_log[(int'(address) - int'(R_TX_FLOOD)) / 4].size();
        R_TABLE_MAC_LO: return table_mac_lo;
        R_TABLE_MAC_HI: return {4'b0, table_mac_hi};
        R_TABLE_ENTRY: return {20'b0, table_entry};
        R_TABLE_STATUS: return {30'b0, table_status};
        R_SPOOF_INDEX: return {25'b0, spoof_index};
        R_SPOOF_MAC_LO: return spoof_mac_lo;
        R_SPOOF_MAC_HI: return {2'b0, spoof_mac_hi};
        R_SNAP_FUNCTION: return {25'b0, snap_function};
        R_SNAP_LOOPED_BACK, R_SNAP_TO_WIRE, R_SNAP_SPOOF_DROPS, R_SNAP_RECEIVED:
          return snap_candidates[snap_candidates.size() - 1].value[(int'(address) - int'(R_SNAP_LOOPED_BACK)) / 4];
        default: return 0;
      endcase
    endfunction

  endclass

endpackage
