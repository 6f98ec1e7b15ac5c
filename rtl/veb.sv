// Bridge lookup block top: link ingress, bank crossbar, lookup, learning, decisions, counters and AHB-Lite
module veb
  import veb_pkg::*;
#(
  parameter int BANKS = 8
) (
  // core clock, reset and test
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out,

  // transmit headers (host side)
  input  logic                 tx_hdr_valid,
  output logic                 tx_hdr_ready,
  input  logic [HDR_W-1:0]     tx_hdr_data,

  // receive decisions (host side)
  output logic                 rx_dec_valid,
  output logic [DEC_W-1:0]     rx_dec_data,

  // receive headers (wire side)
  input  logic                 rx_hdr_valid,
  output logic                 rx_hdr_ready,
  input  logic [HDR_W-1:0]     rx_hdr_data,

  // transmit decisions (wire side)
  output logic                 tx_dec_valid,
  output logic [DEC_W-1:0]     tx_dec_data,

  // AHB-Lite on the fabric clock
  input  logic                 hclk,
  input  logic                 hresetn,
  input  logic                 hsel,
  input  logic [11:0]          haddr,
  input  logic [1:0]           htrans,
  input  logic                 hwrite,
  input  logic [2:0]           hsize,
  input  logic [2:0]           hburst,
  input  logic [3:0]           hprot,
  input  logic [31:0]          hwdata,
  input  logic                 hready,
  output logic                 hreadyout,
  output logic                 hresp,
  output logic [31:0]          hrdata
);

  localparam int BANK_W = (BANKS > 8) ? 4 : 3;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // resets
  logic rst_early;
  logic rst;

  veb_reset_sync u_reset_core (
    .clk         (clk),
    .test_mode   (test_mode),
    .reset_n_in  (rst_n),
    .reset_early (rst_early),
    .reset       (rst)
  );

  // link credit phase
  // Both header links gain a credit on every second edge counted from the core reset, so
  // this flop stays on the free-running clock and keeps counting in idle.
  logic credit_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_phase <= 1'b0;
    end else begin
      credit_phase <= ~credit_phase;
    end
  end

  // init sweep of every table after a core reset
  logic             init_busy;
  logic [ROW_W-1:0] init_row;

  // crossbar requests
  logic [REQUESTERS-1:0]             req_valid;
  logic [REQUESTERS-1:0][BANK_W-1:0] req_bank;
  logic [REQUESTERS-1:0][ROW_W-1:0]  req_row;
  logic [REQUESTERS-1:0][KEY_W-1:0]  req_key;
  logic [REQUESTERS-1:0][META_W-1:0] req_meta;
  logic [REQUESTERS-1:0]             req_grant;
  logic                              update_write;
  logic [LINE_W-1:0]                 update_wdata;

  // bank accesses
  logic [BANKS-1:0]                  bank_enable;
  logic [BANKS-1:0]                  bank_valid;
  logic [BANKS-1:0]                  bank_write;
  logic [BANKS-1:0][ROW_W-1:0]       bank_row;
  logic [LINE_W-1:0]                 bank_wdata;
  logic [BANKS-1:0][LINE_W-1:0]      bank_rdata;

  // requests in flight, macro read stage
  logic [REQUESTERS-1:0]             e3_valid;
  logic [REQUESTERS-1:0][BANK_W-1:0] e3_bank;
  logic [REQUESTERS-1:0][ROW_W-1:0]  e3_row;
  logic [REQUESTERS-1:0][KEY_W-1:0]  e3_key;
  logic [REQUESTERS-1:0][META_W-1:0] e3_meta;
  logic [REQUESTERS-1:0]             e3_copy;

  // rows returned to the centre
  logic [REQUESTERS-1:0]             e4_valid;
  logic [REQUESTERS-1:0][BANK_W-1:0] e4_bank;
  logic [REQUESTERS-1:0][ROW_W-1:0]  e4_row;
  logic [REQUESTERS-1:0][KEY_W-1:0]  e4_key;
  logic [REQUESTERS-1:0][META_W-1:0] e4_meta;
  logic [REQUESTERS-1:0][LINE_W-1:0] e4_data;

  // pending learns seen by every lookup
  logic [PENDING-1:0]                pending_valid;
  logic [PENDING-1:0][KEY_W-1:0]     pending_key;
  logic [PENDING-1:0][FUNC_W-1:0]    pending_func;

  // lookup results
  logic [2:0]                        res_valid;
  logic [2:0]                        res_hit;
  logic [2:0][FUNC_W-1:0]            res_func;
  logic [2:0]                        res_static;
  logic [2:0][AGE_W-1:0]             res_age;
  logic [2:0][KEY_W-1:0]             res_key;
  logic [2:0][META_W-1:0]            res_meta;
  logic [2:0]                        res_no_way;

  // source lookup reservations
  logic reserve_ready;
  logic reserve_take;
  logic reserve_return;

  // header records awaiting their decisions
  logic                tx_info_valid;
  logic [TAG_W-1:0]    tx_info_tag;
  logic [FUNC_W-1:0]   tx_info_func;
  logic                tx_info_spoof_ok;
  logic                tx_info_group;
  logic                rx_info_valid;
  logic [TAG_W-1:0]    rx_info_tag;
  logic                rx_info_group;

  // counter updates
  logic                tx_count_valid;
  logic [FUNC_W-1:0]   tx_count_func;
  logic [1:0]          tx_count_kind;
  logic                rx_count_valid;
  logic [FUNC_W-1:0]   rx_count_func;
  logic                count_hold;

  // register controls
  logic                learn_enable;
  logic                age_enable;
  logic [SWEEP_W-1:0]  sweep_interval;
  logic [INJECT_W-1:0] ecc_inject;
  logic                ecc_inject_clear;

  // table commands
  logic                table_req;
  logic [1:0]          table_cmd;
  logic [KEY_W-1:0]    table_key;
  logic [FUNC_W-1:0]   table_func;
  logic                table_static;
  logic                table_done;
  logic                table_found;
  logic                table_refused;
  logic [FUNC_W-1:0]   table_read_func;
  logic                table_read_static;
  logic [AGE_W-1:0]    table_read_age;

  // anti-spoof table access
  logic                spoof_req;
  logic                spoof_write;
  logic [FUNC_W-1:0]   spoof_index;
  logic [63:0]         spoof_wdata;
  logic                spoof_done;
  logic [63:0]         spoof_rdata;

  // counter snapshots
  logic                snap_req;
  logic [FUNC_W-1:0]   snap_func;
  logic                snap_done;
  logic [31:0]         snap_looped_back;
  logic [31:0]         snap_to_wire;
  logic [31:0]         snap_spoof_drops;
  logic [31:0]         snap_received;

  // status events
  logic source_skipped_inc;
  logic ecc_corrected_inc;
  logic ecc_uncorrectable_inc;
  logic learn_refused_inc;
  logic learn_write_inc;
  logic aged_out_inc;
  logic tx_flood_inc;
  logic rx_flood_inc;
  logic rx_miss_inc;

  // fabric to core handshake
  logic        hs_req;
  logic        hs_write;
  logic [11:0] hs_addr;
  logic [31:0] hs_wdata;
  logic        hs_ack;
  logic [31:0] hs_rdata;
  logic        hs_error;
  logic        core_ready;
  logic        fabric_reset_req;
  logic        fabric_reset_done;
  logic        fabric_reset_direct;

  // In test mode the fabric reset pin reaches the core end of the handshake without a synchronizer.
  assign fabric_reset_direct = test_mode & ~hresetn;

  // transmit ingress
  veb_tx_ingress #(.BANKS(BANKS)) u_tx_ingress (
    .clk                (clk),
    .rst                (rst),
    .rst_early          (rst_early),
    .scan_en            (scan_en),
    .init_busy          (init_busy),
    .init_row           (init_row),
    .credit_phase       (credit_phase),
    .tx_hdr_valid       (tx_hdr_valid),
    .tx_hdr_ready       (tx_hdr_ready),
    .tx_hdr_data        (tx_hdr_data),
    .dst_req_valid      (req_valid[REQ_TX_DST]),
    .dst_req_bank       (req_bank[REQ_TX_DST]),
    .dst_req_row        (req_row[REQ_TX_DST]),
    .dst_req_key        (req_key[REQ_TX_DST]),
    .dst_req_grant      (req_grant[REQ_TX_DST]),
    .src_req_valid      (req_valid[REQ_TX_SRC]),
    .src_req_bank       (req_bank[REQ_TX_SRC]),
    .src_req_row        (req_row[REQ_TX_SRC]),
    .src_req_key        (req_key[REQ_TX_SRC]),
    .src_req_meta       (req_meta[REQ_TX_SRC]),
    .src_req_grant      (req_grant[REQ_TX_SRC]),
    .learn_enable       (learn_enable),
    .reserve_ready      (reserve_ready),
    .reserve_take       (reserve_take),
    .reserve_return     (reserve_return),
    .info_valid         (tx_info_valid),
    .info_tag           (tx_info_tag),
    .info_func          (tx_info_func),
    .info_spoof_ok      (tx_info_spoof_ok),
    .info_group         (tx_info_group),
    .header_retire      (tx_dec_valid),
    .count_hold         (count_hold),
    .spoof_req          (spoof_req),
    .spoof_write        (spoof_write),
    .spoof_index        (spoof_index),
    .spoof_wdata        (spoof_wdata),
    .spoof_done         (spoof_done),
    .spoof_rdata        (spoof_rdata),
    .source_skipped_inc (source_skipped_inc)
  );

  // receive ingress
  veb_rx_ingress #(.BANKS(BANKS)) u_rx_ingress (
    .clk           (clk),
    .rst           (rst),
    .rst_early     (rst_early),
    .scan_en       (scan_en),
    .init_busy     (init_busy),
    .credit_phase  (credit_phase),
    .rx_hdr_valid  (rx_hdr_valid),
    .rx_hdr_ready  (rx_hdr_ready),
    .rx_hdr_data   (rx_hdr_data),
    .dst_req_valid (req_valid[REQ_RX_DST]),
    .dst_req_bank  (req_bank[REQ_RX_DST]),
    .dst_req_row   (req_row[REQ_RX_DST]),
    .dst_req_key   (req_key[REQ_RX_DST]),
    .dst_req_grant (req_grant[REQ_RX_DST]),
    .info_valid    (rx_info_valid),
    .info_tag      (rx_info_tag),
    .info_group    (rx_info_group),
    .header_retire (rx_dec_valid)
  );

  // destination requesters carry no metadata
  assign req_meta[REQ_TX_DST] = '0;
  assign req_meta[REQ_RX_DST] = '0;
  assign req_meta[REQ_UPDATE] = '0;
  assign req_key[REQ_UPDATE] = '0;

  // request crossbar
  veb_xbar_req #(.BANKS(BANKS)) u_xbar_req (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .init_busy    (init_busy),
    .init_row     (init_row),
    .req_valid    (req_valid),
    .req_bank     (req_bank),
    .req_row      (req_row),
    .req_key      (req_key),
    .req_meta     (req_meta),
    .req_grant    (req_grant),
    .update_write (update_write),
    .update_wdata (update_wdata),
    .bank_enable  (bank_enable),
    .bank_valid   (bank_valid),
    .bank_write   (bank_write),
    .bank_row     (bank_row),
    .bank_wdata   (bank_wdata),
    .e3_valid     (e3_valid),
    .e3_bank      (e3_bank),
    .e3_row       (e3_row),
    .e3_key       (e3_key),
    .e3_meta      (e3_meta),
    .e3_copy      (e3_copy)
  );

  // banks
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    veb_bank u_bank (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .access_enable (bank_enable[b]),
      .access_valid  (bank_valid[b]),
      .access_write  (bank_write[b]),
      .access_row    (bank_row[b]),
      .write_data    (bank_wdata),
      .read_data     (bank_rdata[b])
    );
  end

  // return crossbar
  veb_xbar_rsp #(.BANKS(BANKS)) u_xbar_rsp (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .bank_rdata (bank_rdata),
    .e3_valid   (e3_valid),
    .e3_bank    (e3_bank),
    .e3_row     (e3_row),
    .e3_key     (e3_key),
    .e3_meta    (e3_meta),
    .e3_copy    (e3_copy),
    .e4_valid   (e4_valid),
    .e4_bank    (e4_bank),
    .e4_row     (e4_row),
    .e4_key     (e4_key),
    .e4_meta    (e4_meta),
    .e4_data    (e4_data)
  );

  // correction, compare and bypass for the three lookup requesters
  for (genvar r = 0; r < 3; r++) begin : gen_cmp
    veb_lookup_cmp u_cmp (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .e4_valid      (e4_valid[r]),
      .e4_key        (e4_key[r]),
      .e4_meta       (e4_meta[r]),
      .e4_data       (e4_data[r]),
      .pending_valid (pending_valid),
      .pending_key   (pending_key),
      .pending_func  (pending_func),
      .res_valid     (res_valid[r]),
      .res_hit       (res_hit[r]),
      .res_func      (res_func[r]),
      .res_static    (res_static[r]),
      .res_age       (res_age[r]),
      .res_key       (res_key[r]),
      .res_meta      (res_meta[r]),
      .res_no_way    (res_no_way[r])
    );
  end

  // learning, aging, table commands and init
  veb_learn #(.BANKS(BANKS)) u_learn (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .src_valid             (res_valid[REQ_TX_SRC]),
    .src_hit               (res_hit[REQ_TX_SRC]),
    .src_func              (res_func[REQ_TX_SRC]),
    .src_static            (res_static[REQ_TX_SRC]),
    .src_age               (res_age[REQ_TX_SRC]),
    .src_key               (res_key[REQ_TX_SRC]),
    .src_meta              (res_meta[REQ_TX_SRC]),
    .src_no_way            (res_no_way[REQ_TX_SRC]),
    .tx_info_valid         (tx_info_valid),
    .reserve_ready         (reserve_ready),
    .reserve_take          (reserve_take),
    .reserve_return        (reserve_return),
    .pending_valid         (pending_valid),
    .pending_key           (pending_key),
    .pending_func          (pending_func),
    .upd_req_valid         (req_valid[REQ_UPDATE]),
    .upd_req_bank          (req_bank[REQ_UPDATE]),
    .upd_req_row           (req_row[REQ_UPDATE]),
    .upd_req_write         (update_write),
    .upd_req_wdata         (update_wdata),
    .upd_req_grant         (req_grant[REQ_UPDATE]),
    .upd_e4_valid          (e4_valid[REQ_UPDATE]),
    .upd_e4_bank           (e4_bank[REQ_UPDATE]),
    .upd_e4_row            (e4_row[REQ_UPDATE]),
    .upd_e4_data           (e4_data[REQ_UPDATE]),
    .table_req             (table_req),
    .table_cmd             (table_cmd),
    .table_key             (table_key),
    .table_func            (table_func),
    .table_static          (table_static),
    .table_done            (table_done),
    .table_found           (table_found),
    .table_refused         (table_refused),
    .table_read_func       (table_read_func),
    .table_read_static     (table_read_static),
    .table_read_age        (table_read_age),
    .age_enable            (age_enable),
    .sweep_interval        (sweep_interval),
    .ecc_inject            (ecc_inject),
    .ecc_inject_clear      (ecc_inject_clear),
    .init_busy             (init_busy),
    .init_row              (init_row),
    .ecc_corrected_inc     (ecc_corrected_inc),
    .ecc_uncorrectable_inc (ecc_uncorrectable_inc),
    .learn_refused_inc     (learn_refused_inc),
    .learn_write_inc       (learn_write_inc),
    .aged_out_inc          (aged_out_inc)
  );

  // transmit decisions
  veb_tx_decide u_tx_decide (
    .clk           (clk),
    .rst           (rst),
    .rst_early     (rst_early),
    .scan_en       (scan_en),
    .info_valid    (tx_info_valid),
    .info_tag      (tx_info_tag),
    .info_func     (tx_info_func),
    .info_spoof_ok (tx_info_spoof_ok),
    .info_group    (tx_info_group),
    .res_valid     (res_valid[REQ_TX_DST]),
    .res_hit       (res_hit[REQ_TX_DST]),
    .res_func      (res_func[REQ_TX_DST]),
    .dec_valid     (tx_dec_valid),
    .dec_data      (tx_dec_data),
    .count_valid   (tx_count_valid),
    .count_func    (tx_count_func),
    .count_kind    (tx_count_kind),
    .flood_inc     (tx_flood_inc)
  );

  // receive decisions
  veb_rx_decide u_rx_decide (
    .clk         (clk),
    .rst         (rst),
    .rst_early   (rst_early),
    .scan_en     (scan_en),
    .info_valid  (rx_info_valid),
    .info_tag    (rx_info_tag),
    .info_group  (rx_info_group),
    .res_valid   (res_valid[2]),
    .res_hit     (res_hit[2]),
    .res_func    (res_func[2]),
    .dec_valid   (rx_dec_valid),
    .dec_data    (rx_dec_data),
    .count_valid (rx_count_valid),
    .count_func  (rx_count_func),
    .flood_inc   (rx_flood_inc),
    .miss_inc    (rx_miss_inc)
  );

  // per-function counters
  veb_counters u_counters (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .init_busy        (init_busy),
    .init_row         (init_row),
    .tx_count_valid   (tx_count_valid),
    .tx_count_func    (tx_count_func),
    .tx_count_kind    (tx_count_kind),
    .rx_count_valid   (rx_count_valid),
    .rx_count_func    (rx_count_func),
    .count_hold       (count_hold),
    .snap_req         (snap_req),
    .snap_func        (snap_func),
    .snap_done        (snap_done),
    .snap_looped_back (snap_looped_back),
    .snap_to_wire     (snap_to_wire),
    .snap_spoof_drops (snap_spoof_drops),
    .snap_received    (snap_received)
  );

  // control and status registers
  veb_regs #(.BANKS(BANKS)) u_regs (
    .clk                   (clk),
    .rst                   (rst),
    .fabric_reset_req      (fabric_reset_req),
    .fabric_reset_done     (fabric_reset_done),
    .fabric_reset_direct   (fabric_reset_direct),
    .scan_en               (scan_en),
    .init_busy             (init_busy),
    .hs_req                (hs_req),
    .hs_write              (hs_write),
    .hs_addr               (hs_addr),
    .hs_wdata              (hs_wdata),
    .hs_ack                (hs_ack),
    .hs_rdata              (hs_rdata),
    .hs_error              (hs_error),
    .core_ready            (core_ready),
    .learn_enable          (learn_enable),
    .age_enable            (age_enable),
    .sweep_interval        (sweep_interval),
    .ecc_inject            (ecc_inject),
    .ecc_inject_clear      (ecc_inject_clear),
    .table_req             (table_req),
    .table_cmd             (table_cmd),
    .table_key             (table_key),
    .table_func            (table_func),
    .table_static          (table_static),
    .table_done            (table_done),
    .table_found           (table_found),
    .table_refused         (table_refused),
    .table_read_func       (table_read_func),
    .table_read_static     (table_read_static),
    .table_read_age        (table_read_age),
    .spoof_req             (spoof_req),
    .spoof_write           (spoof_write),
    .spoof_index           (spoof_index),
    .spoof_wdata           (spoof_wdata),
    .spoof_done            (spoof_done),
    .spoof_rdata           (spoof_rdata),
    .snap_req              (snap_req),
    .snap_func             (snap_func),
    .snap_done             (snap_done),
    .snap_looped_back      (snap_looped_back),
    .snap_to_wire          (snap_to_wire),
    .snap_spoof_drops      (snap_spoof_drops),
    .snap_received         (snap_received),
    .source_skipped_inc    (source_skipped_inc),
    .ecc_corrected_inc     (ecc_corrected_inc),
    .ecc_uncorrectable_inc (ecc_uncorrectable_inc),
    .learn_refused_inc     (learn_refused_inc),
    .learn_write_inc       (learn_write_inc),
    .aged_out_inc          (aged_out_inc),
    .tx_flood_inc          (tx_flood_inc),
    .rx_flood_inc          (rx_flood_inc),
    .rx_miss_inc           (rx_miss_inc)
  );

  // AHB-Lite slave
  veb_ahb_slave u_ahb (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .scan_en         (scan_en),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hburst          (hburst),
    .hprot           (hprot),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .hs_req          (hs_req),
    .hs_write        (hs_write),
    .hs_addr         (hs_addr),
    .hs_wdata        (hs_wdata),
    .hs_ack          (hs_ack),
    .hs_rdata        (hs_rdata),
    .hs_error        (hs_error),
    .core_ready      (core_ready),
    .core_reset_req  (fabric_reset_req),
    .core_reset_done (fabric_reset_done)
  );

endmodule
