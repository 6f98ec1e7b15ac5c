// AHB-Lite slave on hclk, the fabric end of the register handshake.
// A transfer that passes the size, alignment, address map and core-ready checks holds its address
// and write data on hs_addr/hs_wdata and raises hs_req once the previous acknowledge has been seen low
// and the core end is known to be clean. The synchronized acknowledge loads the core's read data and
// error flag, and the transfer then ends with OKAY or ERROR. Failed checks, and a core that drops
// core_ready while we wait, give ERROR at once. After a fabric reset, or a request abandoned that way,
// the core end is asked to reset its half of the handshake, and new requests wait until it has.
module veb_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        hs_req,
  output logic        hs_write,
  output logic [11:0] hs_addr,
  output logic [31:0] hs_wdata,
  input  logic        hs_ack,
  input  logic [31:0] hs_rdata,
  input  logic        hs_error,
  input  logic        core_ready,
  output logic        core_reset_req,
  input  logic        core_reset_done
);

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  typedef enum logic [2:0] {
    READY,
    WRITE_DATA,
    REQUEST,
    ACKNOWLEDGE,
    RESPOND,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t state;
  state_t from_state;
  state_t state_next;

  logic reset_sample;
  logic ready_q;
  logic error_q;
  logic core_reset_owed;
  logic core_reset_seen;
  logic core_reset_start;
  logic core_free;
  logic ack_seen;
  logic ready_seen;
  logic take;
  logic mapped;
  logic acceptable;
  logic request_next;
  logic raise;
  logic [11:2] address;
  logic write;
  logic [31:0] write_data;
  logic address_clk;
  logic request_clk;
  logic capture;
  logic response_error;
  logic data_clk;
  logic response_clk;

  // fabric reset sample
  // hresetn may fall at any point of the cycle, so this is the only register that samples it and
  // every other register of the slave follows this one. A fall close to an edge then resets the
  // whole slave one cycle later or none of it, never a part. The sample has a full hclk cycle to
  // settle before it is used, and it forces hreadyout high and hresp low at once.
  always_ff @(posedge hclk) begin
    reset_sample <= ~hresetn;
  end

  // core handshake synchronizers
  // These are left out of the fabric reset, so that they show the core's real state in the first
  // cycle after hresetn rises.
  veb_sync u_ack_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (hs_ack),
    .q   (ack_seen)
  );

  veb_sync u_ready_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (core_ready),
    .q   (ready_seen)
  );

  veb_sync u_core_reset_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (core_reset_done),
    .q   (core_reset_seen)
  );

  // core end reset handshake
  // A four-phase handshake of its own: the request rises only with the done level seen low, and
  // falls when it is seen high. A new request to the core waits until the whole exchange is over,
  // so an acknowledge of an abandoned access is cleared before any later access can see it.
  // The exchange starts again after every fabric reset and whenever the core is seen in reset,
  // which covers an access abandoned because core_ready fell. The second condition also gives
  // these registers a known value after power-up when hresetn is released before the core end
  // has left its unknown state.
  assign core_reset_start = core_reset_owed & ~core_reset_req & ~core_reset_seen;
  assign core_free = ~reset_sample & ~core_reset_owed & ~core_reset_req & ~core_reset_seen;

  always_ff @(posedge hclk) begin
    if (reset_sample || !ready_seen) begin
      core_reset_owed <= 1'b1;
      core_reset_req <= 1'b0;
    end else if (core_reset_start) begin
      core_reset_owed <= 1'b0;
      core_reset_req <= 1'b1;
    end else if (core_reset_seen) begin
      core_reset_req <= 1'b0;
    end
  end

  // address phase checks
  assign take = hsel & hready & ((htrans == HTRANS_NONSEQ) | (htrans == HTRANS_SEQ));

  always_comb begin
    case (haddr[11:8])
      4'h0: mapped = (haddr[7:2] <= 6'h0c);
      4'h1: mapped = (haddr[7:2] <= 6'h04);
      4'h2: mapped = (haddr[7:2] <= 6'h03);
      4'h3: mapped = (haddr[7:2] <= 6'h04);
      default: mapped = 1'b0;
    endcase
  end

  assign acceptable = mapped & (haddr[1:0] == 2'b00) & (hsize == 3'b010) & ready_seen;

  // transfer sequence
  // In the cycle after a fabric reset was sampled the slave starts from READY, and it takes an
  // address phase in that same cycle. AHB masters drive IDLE while hresetn is low, so nothing is
  // taken during the reset itself.
  assign from_state = reset_sample ? READY : state;

  always_comb begin
    state_next = from_state;
    request_next = hs_req & ~reset_sample;
    capture = 1'b0;

    case (from_state)
      READY, ERROR_LAST: begin
        state_next = READY;
        if (take) begin
          if (!acceptable) begin
            state_next = ERROR_FIRST;
          end else if (hwrite) begin
            state_next = WRITE_DATA;
          end else if (ack_seen || !core_free) begin
            state_next = REQUEST;
          end else begin
            state_next = ACKNOWLEDGE;
            request_next = 1'b1;
          end
        end
      end

      WRITE_DATA, REQUEST: begin
        if (!ready_seen) begin
          state_next = ERROR_FIRST;
        end else if (!ack_seen && core_free) begin
          state_next = ACKNOWLEDGE;
          request_next = 1'b1;
        end else begin
          state_next = REQUEST;
        end
      end

      ACKNOWLEDGE: begin
        if (ack_seen) begin
          state_next = RESPOND;
          request_next = 1'b0;
          capture = 1'b1;
        end else if (!ready_seen) begin
          state_next = ERROR_FIRST;
          request_next = 1'b0;
        end
      end

      RESPOND: begin
        if (response_error) begin
          state_next = ERROR_FIRST;
        end else begin
          state_next = READY;
        end
      end

      // first error cycle
      default: begin
        state_next = ERROR_LAST;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    state <= state_next;
    ready_q <= (state_next == READY) | (state_next == ERROR_LAST);
    error_q <= (state_next == ERROR_FIRST) | (state_next == ERROR_LAST);
    hs_req <= request_next;
  end

  assign hreadyout = ready_q | reset_sample;
  assign hresp = error_q & ~reset_sample;

  // address phase and write data
  veb_clock_gate u_address_gate (
    .clk         (hclk),
    .enable      (take & ((from_state == READY) | (from_state == ERROR_LAST))),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address <= haddr[11:2];
    write <= hwrite;
  end

  veb_clock_gate u_data_gate (
    .clk         (hclk),
    .enable      (state == WRITE_DATA),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= hwdata;
  end

  // held address, direction and data
  // These change only at the edge that raises hs_req. After a reset the core may still take the
  // abandoned request for a few cycles, and the next request waits for the core end's reset, so
  // the core never loads a field that is changing.
  assign raise = request_next & ~hs_req;

  veb_clock_gate u_request_gate (
    .clk         (hclk),
    .enable      (raise),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (from_state == READY || from_state == ERROR_LAST) begin
      hs_addr[11:2] <= haddr[11:2];
      hs_write <= hwrite;
    end else begin
      hs_addr[11:2] <= address;
      hs_write <= write;
    end

    if (from_state == WRITE_DATA) begin
      hs_wdata <= hwdata;
    end else begin
      hs_wdata <= write_data;
    end
  end

  assign hs_addr[1:0] = 2'b00;

  // response from the core
  veb_clock_gate u_response_gate (
    .clk         (hclk),
    .enable      (capture | reset_sample),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (reset_sample) begin
      hrdata <= '0;
      response_error <= 1'b0;
    end else begin
      hrdata <= hs_rdata;
      response_error <= hs_error;
    end
  end

endmodule
