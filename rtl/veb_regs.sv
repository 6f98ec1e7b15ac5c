// Control and status registers on clk, the core end of the register handshake.
// A synchronized request loads the held address, direction and write data, and in the next cycle
// the access is performed and acknowledged, or, for a table, anti-spoof or snapshot command, handed to
// its unit and acknowledged on that unit's done pulse. While the core initializes, an access is
// acknowledged with an error and not performed. The fabric end can ask for a reset of this end of the
// handshake, which cancels an access not yet performed but not a command that a unit has already taken.
module veb_regs
  import veb_pkg::*;
#(
  parameter int BANKS = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                fabric_reset_req,
  input  logic                fabric_reset_direct,
  output logic                fabric_reset_done,
  input  logic                scan_en,
  input  logic                init_busy,
  input  logic                hs_req,
  input  logic                hs_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]         hs_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]         hs_wdata,
  output logic                hs_ack,
  output logic [31:0]         hs_rdata,
  output logic                hs_error,
  output logic                core_ready,
  output logic                learn_enable,
  output logic                age_enable,
  output logic [SWEEP_W-1:0]  sweep_interval,
  output logic [INJECT_W-1:0] ecc_inject,
  input  logic                ecc_inject_clear,
  output logic                table_req,
  output logic [1:0]          table_cmd,
  output logic [KEY_W-1:0]    table_key,
  output logic [FUNC_W-1:0]   table_func,
  output logic                table_static,
  input  logic                table_done,
  input  logic                table_found,
  input  logic                table_refused,
  input  logic [FUNC_W-1:0]   table_read_func,
  input  logic                table_read_static,
  input  logic [AGE_W-1:0]    table_read_age,
  output logic                spoof_req,
  output logic                spoof_write,
  output logic [FUNC_W-1:0]   spoof_index,
  output logic [63:0]         spoof_wdata,
  input  logic                spoof_done,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]         spoof_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                snap_req,
  output logic [FUNC_W-1:0]   snap_func,
  input  logic                snap_done,
  input  logic [31:0]         snap_looped_back,
  input  logic [31:0]         snap_to_wire,
  input  logic [31:0]         snap_spoof_drops,
  input  logic [31:0]         snap_received,
  input  logic                source_skipped_inc,
  input  logic                ecc_corrected_inc,
  input  logic                ecc_uncorrectable_inc,
  input  logic                learn_refused_inc,
  input  logic                learn_write_inc,
  input  logic                aged_out_inc,
  input  logic                tx_flood_inc,
  input  logic                rx_flood_inc,
  input  logic                rx_miss_inc
);

  // register offsets
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_SWEEP_INTERVAL = 12'h008;
  localparam logic [11:0] ADDR_ECC_INJECT = 12'h00c;
  localparam logic [11:0] ADDR_COUNTERS = 12'h010;
  localparam logic [11:0] ADDR_TABLE_MAC_LO = 12'h100;
  localparam logic [11:0] ADDR_TABLE_MAC_HI = 12'h104;
  localparam logic [11:0] ADDR_TABLE_ENTRY = 12'h108;
  localparam logic [11:0] ADDR_TABLE_CMD = 12'h10c;
  localparam logic [11:0] ADDR_TABLE_STATUS = 12'h110;
  localparam logic [11:0] ADDR_SPOOF_INDEX = 12'h200;
  localparam logic [11:0] ADDR_SPOOF_MAC_LO = 12'h204;
  localparam logic [11:0] ADDR_SPOOF_MAC_HI = 12'h208;
  localparam logic [11:0] ADDR_SPOOF_CMD = 12'h20c;
  localparam logic [11:0] ADDR_SNAP_FUNCTION = 12'h300;
  localparam logic [11:0] ADDR_SNAP_LOOPED_BACK = 12'h304;
  localparam logic [11:0] ADDR_SNAP_TO_WIRE = 12'h308;
  localparam logic [11:0] ADDR_SNAP_SPOOF_DROPS = 12'h30c;
  localparam logic [11:0] ADDR_SNAP_RECEIVED = 12'h310;

  localparam logic [31:0] ID_VALUE = {16'h5645, 8'(BANKS), 8'h01};
  localparam int COUNTERS = 9;

  logic request_seen;
  logic request_fresh;
  logic fabric_reset_seen;
  logic handshake_reset;
  logic unit_busy;
  logic unit_done;
  logic accept;
  logic command_valid;
  logic waiting;
  logic [11:2] command_addr;
  logic command_write;
  logic [31:0] command_data;
  logic perform;
  logic write_access;
  logic start_table;
  logic start_spoof;
  logic start_snap;
  logic start_unit;
  logic [31:0] read_data;
  logic control_clk;
  logic command_clk;
  logic response_clk;
  logic register_clk;

  logic [31:0] table_mac_lo;
  logic [27:0] table_mac_hi;
  logic [AGE_W-1:0] entry_age;
  logic status_found;
  logic status_refused;
  logic [31:0] spoof_mac_lo;
  logic [29:0] spoof_mac_hi;

  logic [COUNTERS-1:0] increment;
  logic [COUNTERS-1:0] clear;
  logic [31:0] count [COUNTERS];

  // reset requested by the fabric end
  // This end stays in reset while the synchronized request is high, and the done level tells the
  // fabric that the reset has been applied. The synchronizer stays out of the core reset, so
  // that the fabric's request is answered while the core is in reset too.
  veb_sync u_fabric_reset_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (fabric_reset_req),
    .q   (fabric_reset_seen)
  );

  always_ff @(posedge clk) begin
    fabric_reset_done <= fabric_reset_seen;
  end

  // request synchronizer
  veb_sync u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (hs_req),
    .q   (request_seen)
  );

  // handshake
  // The fabric's reset clears this end of the handshake but not the unit requests, so a command
  // already handed over runs to its done pulse and blocks the next access until then. In test
  // mode the fabric reset pin also acts here directly.
  assign handshake_reset = rst | fabric_reset_seen | fabric_reset_direct;
  assign unit_busy = table_req | spoof_req | snap_req;
  assign unit_done = table_done | spoof_done | snap_done;
  assign accept = request_seen & request_fresh & ~command_valid & ~hs_ack & ~unit_busy;

  // A request that a fabric reset abandoned can still be high at the synchronizer when this end
  // leaves the reset, most of all in test mode, where the direct reset ends with hresetn. We
  // therefore take a request only after the request has been seen low since the last fabric reset.
  always_ff @(posedge clk) begin
    if (fabric_reset_seen || fabric_reset_direct) begin
      request_fresh <= 1'b0;
    end else if (rst || !request_seen) begin
      request_fresh <= 1'b1;
    end
  end

  // Handshake state, unit requests and the ready flag keep their values while no request is
  // seen, nothing is owed to the fabric, no unit works and no reset is applied.
  veb_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (handshake_reset | ~core_ready | request_seen | command_valid | waiting | hs_ack | unit_busy),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (handshake_reset) begin
      command_valid <= 1'b0;
      waiting <= 1'b0;
      hs_ack <= 1'b0;
    end else begin
      command_valid <= accept;

      if (command_valid && start_unit) begin
        waiting <= 1'b1;
      end else if (unit_done) begin
        waiting <= 1'b0;
      end

      if ((command_valid && !start_unit) || (waiting && unit_done)) begin
        hs_ack <= 1'b1;
      end else if (!request_seen) begin
        hs_ack <= 1'b0;
      end
    end
  end

  // command capture
  veb_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_addr <= hs_addr[11:2];
    command_write <= hs_write;
    command_data <= hs_wdata;
  end

  // command decode
  assign perform = command_valid & ~init_busy;
  assign write_access = perform & command_write;
  assign start_table = write_access & (command_addr == ADDR_TABLE_CMD[11:2]) & (command_data[1:0] != 2'd0);
  assign start_spoof = write_access & (command_addr == ADDR_SPOOF_CMD[11:2]) & (command_data[1] ^ command_data[0]);
  assign start_snap = write_access & (command_addr == ADDR_SNAP_FUNCTION[11:2]);
  assign start_unit = start_table | start_spoof | start_snap;

  // unit requests
  always_ff @(posedge control_clk) begin
    if (rst) begin
      table_req <= 1'b0;
      spoof_req <= 1'b0;
      snap_req <= 1'b0;
    end else begin
      if (start_table) begin
        table_req <= 1'b1;
      end else if (table_done) begin
        table_req <= 1'b0;
      end

      if (start_spoof) begin
        spoof_req <= 1'b1;
      end else if (spoof_done) begin
        spoof_req <= 1'b0;
      end

      if (start_snap) begin
        snap_req <= 1'b1;
      end else if (snap_done) begin
        snap_req <= 1'b0;
      end
    end
  end

  // read data
  always_comb begin
    read_data = '0;
    case ({command_addr, 2'b00})
      ADDR_ID: read_data = ID_VALUE;
      ADDR_CTRL: read_data[1:0] = {age_enable, learn_enable};
      ADDR_SWEEP_INTERVAL: read_data[SWEEP_W-1:0] = sweep_interval;
      ADDR_ECC_INJECT: read_data[INJECT_W-1:0] = ecc_inject;
      ADDR_TABLE_MAC_LO: read_data = table_mac_lo;
      ADDR_TABLE_MAC_HI: read_data[27:0] = table_mac_hi;
      ADDR_TABLE_ENTRY: read_data[11:0] = {entry_age, table_static, 1'b0, table_func};
      ADDR_TABLE_STATUS: read_data[1:0] = {status_refused, status_found};
      ADDR_SPOOF_INDEX: read_data[FUNC_W-1:0] = spoof_index;
      ADDR_SPOOF_MAC_LO: read_data = spoof_mac_lo;
      ADDR_SPOOF_MAC_HI: read_data[29:0] = spoof_mac_hi;
      ADDR_SNAP_FUNCTION: read_data[FUNC_W-1:0] = snap_func;
      ADDR_SNAP_LOOPED_BACK: read_data = snap_looped_back;
      ADDR_SNAP_TO_WIRE: read_data = snap_to_wire;
      ADDR_SNAP_SPOOF_DROPS: read_data = snap_spoof_drops;
      ADDR_SNAP_RECEIVED: read_data = snap_received;
      default: read_data = '0;
    endcase

    for (int i = 0; i < COUNTERS; i++) begin
      if (command_addr == ADDR_COUNTERS[11:2] + 10'(i)) begin
        read_data = count[i];
      end
    end
  end

  // response, held for the fabric
  // These registers have no reset. The fabric can load them after the acknowledge, and a core
  // reset in between must not change them.
  veb_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (command_valid),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    hs_rdata <= read_data;
    hs_error <= init_busy;
  end

  // control and staging registers
  veb_clock_gate u_register_gate (
    .clk         (clk),
    .enable      (command_valid | table_done | spoof_done | ecc_inject_clear | rst),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (rst) begin
      learn_enable <= 1'b1;
      age_enable <= 1'b1;
      sweep_interval <= SWEEP_W'(24'h001000);
      ecc_inject <= '0;
      table_mac_lo <= '0;
      table_mac_hi <= '0;
      table_func <= '0;
      table_static <= 1'b0;
      entry_age <= '0;
      table_cmd <= '0;
      status_found <= 1'b0;
      status_refused <= 1'b0;
      spoof_index <= '0;
      spoof_mac_lo <= '0;
      spoof_mac_hi <= '0;
      spoof_write <= 1'b0;
      snap_func <= '0;
    end else begin
      if (write_access && command_addr == ADDR_CTRL[11:2]) begin
        learn_enable <= command_data[0];
        age_enable <= command_data[1];
      end

      if (write_access && command_addr == ADDR_SWEEP_INTERVAL[11:2]) begin
        sweep_interval <= command_data[SWEEP_W-1:0];
      end

      if (write_access && command_addr == ADDR_ECC_INJECT[11:2]) begin
        ecc_inject <= command_data[INJECT_W-1:0];
      end else if (ecc_inject_clear) begin
        ecc_inject <= '0;
      end

      // table staging and status
      if (write_access && command_addr == ADDR_TABLE_MAC_LO[11:2]) begin
        table_mac_lo <= command_data;
      end

      if (write_access && command_addr == ADDR_TABLE_MAC_HI[11:2]) begin
        table_mac_hi <= command_data[27:0];
      end

      if (write_access && command_addr == ADDR_TABLE_ENTRY[11:2]) begin
        table_func <= command_data[6:0];
        table_static <= command_data[8];
        entry_age <= command_data[11:9];
      end else if (table_done && table_cmd == TABLE_READ) begin
        table_func <= table_read_func;
        table_static <= table_read_static;
        entry_age <= table_read_age;
      end

      if (start_table) begin
        table_cmd <= command_data[1:0];
      end

      if (table_done) begin
        status_found <= table_found;
        status_refused <= table_refused;
      end

      // anti-spoof staging
      if (write_access && command_addr == ADDR_SPOOF_INDEX[11:2]) begin
        spoof_index <= command_data[FUNC_W-1:0];
      end

      if (write_access && command_addr == ADDR_SPOOF_MAC_LO[11:2]) begin
        spoof_mac_lo <= command_data;
      end else if (spoof_done && !spoof_write) begin
        spoof_mac_lo <= spoof_rdata[SPOOF_MAC_LSB +: 32];
      end

      if (write_access && command_addr == ADDR_SPOOF_MAC_HI[11:2]) begin
        spoof_mac_hi <= command_data[29:0];
      end else if (spoof_done && !spoof_write) begin
        spoof_mac_hi <= {spoof_rdata[SPOOF_ENABLE],
                         spoof_rdata[SPOOF_TAGGED],
                         spoof_rdata[SPOOF_VID_LSB +: VID_W],
                         spoof_rdata[SPOOF_MAC_LSB + 32 +: 16]};
      end

      if (start_spoof) begin
        spoof_write <= ~command_data[1];
      end

      // snapshot function
      if (start_snap) begin
        snap_func <= command_data[FUNC_W-1:0];
      end
    end
  end

  // command fields
  assign table_key = {table_mac_hi, table_mac_lo};

  always_comb begin
    spoof_wdata = '0;
    spoof_wdata[SPOOF_MAC_LSB +: MAC_W] = {spoof_mac_hi[15:0], spoof_mac_lo};
    spoof_wdata[SPOOF_VID_LSB +: VID_W] = spoof_mac_hi[27:16];
    spoof_wdata[SPOOF_TAGGED] = spoof_mac_hi[28];
    spoof_wdata[SPOOF_ENABLE] = spoof_mac_hi[29];
  end

  // status counters
  assign increment = {rx_miss_inc,
                      rx_flood_inc,
                      tx_flood_inc,
                      aged_out_inc,
                      learn_write_inc,
                      source_skipped_inc,
                      learn_refused_inc,
                      ecc_uncorrectable_inc,
                      ecc_corrected_inc};

  for (genvar i = 0; i < COUNTERS; i++) begin : gen_counter
    logic counter_clk;
    logic [31:0] value;

    assign clear[i] = write_access & (command_addr == ADDR_COUNTERS[11:2] + 10'(i));

    // The gate opens only for an increment, a clear or reset, so an open gate without a clear
    // means one increment.
    veb_clock_gate u_gate (
      .clk         (clk),
      .enable      (increment[i] | clear[i] | rst),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst) begin
        value <= '0;
      end else if (clear[i]) begin
        value <= {31'd0, increment[i]};
      end else begin
        value <= value + 32'd1;
      end
    end

    assign count[i] = value;
  end

  // core out of reset, for the fabric
  // Init is left out on purpose: accesses during init reach us and get ERROR here, so the
  // fabric's view is already up to date when the header links open.
  always_ff @(posedge control_clk) begin
    core_ready <= ~rst;
  end

endmodule
