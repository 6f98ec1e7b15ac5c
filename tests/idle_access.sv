// Macro accesses in idle windows, bound to the macro models and to veb (make check-idle-access)

package idle_access_pkg;

  // macro kinds
  localparam int WIDE = 0;
  localparam int NARROW = 1;
  localparam int SPOOF = 2;
  localparam int COUNTER = 3;
  localparam int KINDS = 4;

  // A bank write must follow the read of its row within this many edges to count as a sweep visit.
  localparam int VISIT_SPAN = 16;

  // core clock edges, counted on the falling edge so that the macros' rising edges see a stable count
  longint unsigned cycle = 0;

  // window state and counts of the window that is open
  bit              open = 1'b0;
  int              reads [KINDS];
  int              writes [KINDS];
  int              visits = 0;
  int              strays = 0;
  int              closest = 0;
  int              longest_span = 0;
  longint unsigned last_visit = 0;
  string           first_stray = "";

  function automatic void stray(string what);
    if (open) begin
      strays++;
      if (first_stray == "") begin
        first_stray = $sformatf("%s at edge %0d", what, cycle);
      end
    end
  endfunction

  // A visit is counted once, on the wide macro of its bank.
  function automatic void visit(int kind, longint unsigned read_cycle, int span);
    if (!open || kind != WIDE) begin
      return;
    end
    if (visits > 0 && (closest == 0 || int'(read_cycle - last_visit) < closest)) begin
      closest = int'(read_cycle - last_visit);
    end
    if (span > longest_span) begin
      longest_span = span;
    end
    visits++;
    last_visit = read_cycle;
  endfunction

endpackage

// One port of a macro model. An access is a rising edge of the port's clock with its enable high.
module idle_access_port #(
  parameter int KIND = 0,
  parameter int ADDR_W = 8,
  parameter bit BANK = 1'b0
) (
  input wire              clk,
  input wire              enable,
  input wire              write,
  input wire [ADDR_W-1:0] addr
);

  // Bank state is kept outside the windows too, so that a visit whose read comes just before a
  // window opens still pairs with its write.
  bit                read_open = 1'b0;
  logic [ADDR_W-1:0] read_row = '0;
  longint unsigned   read_cycle = 0;
  longint unsigned   span;

  always @(posedge clk) begin
    if (enable) begin
      if (idle_access_pkg::open) begin
        if (write) begin
          idle_access_pkg::writes[KIND]++;
        end else begin
          idle_access_pkg::reads[KIND]++;
        end
      end

      // sweep visit: a read of a row, then a write of the same row
      span = idle_access_pkg::cycle - read_cycle;
      if (BANK && !write) begin
        if (read_open && span < idle_access_pkg::VISIT_SPAN) begin
          idle_access_pkg::stray($sformatf("read of row %0d %0d edges after a read of row %0d without a write, %m",
                                           addr, span, read_row));
        end
        read_open = 1'b1;
        read_row = addr;
        read_cycle = idle_access_pkg::cycle;
      end else if (BANK) begin
        if (!read_open || addr != read_row || span >= idle_access_pkg::VISIT_SPAN) begin
          idle_access_pkg::stray($sformatf("write of row %0d without a read of that row in the %0d edges before, %m",
                                           addr, idle_access_pkg::VISIT_SPAN));
        end else begin
          idle_access_pkg::visit(KIND, read_cycle, int'(span));
        end
        read_open = 1'b0;
      end
    end
  end

endmodule

// Idle windows, seen from the ports of veb. A core cycle is quiet when no header is offered,
// no decision leaves, no AHB transfer is under way, and the core is out of reset and clearing.
// A window opens after SETTLE quiet cycles, so that the learns, refreshes and counter updates
// of the last headers and table commands have landed, and closes at the first cycle that is
// not quiet. Each window prints one line when it closes.
module idle_access_window #(
  parameter int SETTLE = 64,
  parameter int SWEEP_W = 24
) (
  input wire               clk,
  input wire               rst,
  input wire               init_busy,
  input wire               tx_hdr_valid,
  input wire               rx_hdr_valid,
  input wire               tx_dec_valid,
  input wire               rx_dec_valid,
  input wire               hsel,
  input wire [1:0]         htrans,
  input wire               hreadyout,
  input wire               age_enable,
  input wire [SWEEP_W-1:0] sweep_interval
);

  int              quiet = 0;
  int              windows = 0;
  longint unsigned opened_at = 0;
  bit              opened_age;
  int              opened_interval;
  bit              changed;
  bit              busy;

  function automatic void close_window();
    idle_access_pkg::open = 1'b0;
    windows++;
    $display("IDLE_WINDOW from %0d cycles %0d age %0d interval %0d wide %0d %0d narrow %0d %0d spoof %0d %0d counter %0d %0d visits %0d closest %0d span %0d strays %0d changed %0d",
             opened_at, idle_access_pkg::cycle - opened_at, opened_age, opened_interval,
             idle_access_pkg::reads[idle_access_pkg::WIDE], idle_access_pkg::writes[idle_access_pkg::WIDE],
             idle_access_pkg::reads[idle_access_pkg::NARROW], idle_access_pkg::writes[idle_access_pkg::NARROW],
             idle_access_pkg::reads[idle_access_pkg::SPOOF], idle_access_pkg::writes[idle_access_pkg::SPOOF],
             idle_access_pkg::reads[idle_access_pkg::COUNTER], idle_access_pkg::writes[idle_access_pkg::COUNTER],
             idle_access_pkg::visits, idle_access_pkg::closest, idle_access_pkg::longest_span,
             idle_access_pkg::strays, changed);
    if (idle_access_pkg::first_stray != "") begin
      $display("IDLE_STRAY %s", idle_access_pkg::first_stray);
    end
  endfunction

  function automatic void open_window();
    idle_access_pkg::open = 1'b1;
    for (int k = 0; k < idle_access_pkg::KINDS; k++) begin
      idle_access_pkg::reads[k] = 0;
      idle_access_pkg::writes[k] = 0;
    end
    idle_access_pkg::visits = 0;
    idle_access_pkg::strays = 0;
    idle_access_pkg::closest = 0;
    idle_access_pkg::longest_span = 0;
    idle_access_pkg::first_stray = "";
    opened_at = idle_access_pkg::cycle;
    opened_age = age_enable;
    opened_interval = int'(sweep_interval);
    changed = 1'b0;
  endfunction

  always @(negedge clk) begin
    idle_access_pkg::cycle++;
    busy = rst | init_busy | tx_hdr_valid | rx_hdr_valid | tx_dec_valid | rx_dec_valid | (hsel & htrans[1])
         | !hreadyout;

    // A register write must land within SETTLE quiet cycles, so a change of CTRL.age or
    // SWEEP_INTERVAL inside a window means that the window was not idle.
    if (idle_access_pkg::open && (age_enable != opened_age || int'(sweep_interval) != opened_interval)) begin
      changed = 1'b1;
    end

    if (busy) begin
      if (idle_access_pkg::open) begin
        close_window();
      end
      quiet = 0;
    end else begin
      quiet++;
      if (!idle_access_pkg::open && quiet >= SETTLE) begin
        open_window();
      end
    end
  end

  final begin
    if (idle_access_pkg::open) begin
      close_window();
    end
    $display("IDLE_END windows %0d settle %0d", windows, SETTLE);
  end

endmodule

// the two macros of each bank, the anti-spoof macro and the two ports of each counter macro
bind fakeram_256x128 idle_access_port #(.KIND(idle_access_pkg::WIDE), .ADDR_W(8), .BANK(1'b1))
  u_idle_access (.clk(clk), .enable(ce_in), .write(we_in), .addr(addr_in));
bind fakeram7_256x32 idle_access_port #(.KIND(idle_access_pkg::NARROW), .ADDR_W(8), .BANK(1'b1))
  u_idle_access (.clk(clk), .enable(ce_in), .write(we_in), .addr(addr_in));
bind fakeram7_128x64 idle_access_port #(.KIND(idle_access_pkg::SPOOF), .ADDR_W(7))
  u_idle_access (.clk(clk), .enable(ce_in), .write(we_in), .addr(addr_in));
bind fakeregfile_128x64 idle_access_port #(.KIND(idle_access_pkg::COUNTER), .ADDR_W(7))
  u_idle_read (.clk(rclk), .enable(ren_in), .write(1'b0), .addr(raddr_in));
bind fakeregfile_128x64 idle_access_port #(.KIND(idle_access_pkg::COUNTER), .ADDR_W(7))
  u_idle_write (.clk(wclk), .enable(wen_in), .write(1'b1), .addr(waddr_in));

bind veb idle_access_window #(.SETTLE(64), .SWEEP_W(veb_pkg::SWEEP_W))
  u_idle_access (.clk(clk), .rst(rst), .init_busy(init_busy), .tx_hdr_valid(tx_hdr_valid),
                 .rx_hdr_valid(rx_hdr_valid), .tx_dec_valid(tx_dec_valid), .rx_dec_valid(rx_dec_valid),
                 .hsel(hsel), .htrans(htrans), .hreadyout(hreadyout), .age_enable(age_enable),
                 .sweep_interval(sweep_interval));
