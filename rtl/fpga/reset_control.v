// Reset controller and host block
module reset_control #(
  parameter [31:0] IDENTITY = 32'h4649_4353,
  parameter [31:0] VERSION = 32'h0001_0000,
  parameter HOLD_CYCLES = 64
) (
  input  wire        board_reset_n,
  input  wire [2:0]  pll_lock,
  input  wire        host_lock,
  input  wire        fab_clocks_running,
  input  wire        crd_clocks_running,
  input  wire [5:0]  clock_lost,
  input  wire [31:0] messages_lost,

  // Domain clocks
  input  wire [5:0]  rx_clk,
  input  wire        eth_tx_clk,
  input  wire        core_clk,
  input  wire        fab_sclk,
  input  wire        crd_sclk,
  input  wire        sdram_clk,
  input  wire        host_clk,

  // Domain resets
  output wire [5:0]  rx_reset_n,
  output wire        eth_tx_reset_n,
  output wire        core_reset_n,
  output wire        fab_tx_reset_n,
  output wire        fab_tx_enter_n,
  output wire        crd_rx_reset_n,
  output wire        sdram_reset_n,
  output wire        host_reset_n,
  output wire        host_board_reset_n,

  // Register block 0x0000, host clock
  input  wire        reg_select,
  input  wire        reg_write,
  input  wire [11:0] reg_addr,
  input  wire [31:0] reg_wdata,
  output reg         reg_ack,
  output reg  [31:0] reg_rdata,
  output reg         reg_error
);

  localparam DOMAINS = 11;
  localparam HOLD_BITS = $clog2(HOLD_CYCLES + 1);
  localparam [HOLD_BITS-1:0] HOLD_LOAD = HOLD_CYCLES;
  localparam ADDRESS_IDENTITY = 12'h000;
  localparam ADDRESS_VERSION = 12'h001;
  localparam ADDRESS_RESET = 12'h002;
  localparam ADDRESS_PLL = 12'h003;
  localparam ADDRESS_CLOCKS = 12'h004;
  localparam ADDRESS_MESSAGES_LOST = 12'h005;

  wire lower_right_lock = pll_lock[0];
  wire upper_right_lock = pll_lock[1];
  wire lower_left_lock = pll_lock[2];

  reg  [DOMAINS-1:0] request;
  wire [DOMAINS-1:0] domain_clk;
  wire [DOMAINS-1:0] domain_enter_n;
  wire [DOMAINS-1:0] domain_reset_n;

  // Release the host domain on board reset and host PLL lock only
  sync_cell #(.WIDTH(1)) host_release (
    .clk(host_clk), .reset_n(board_reset_n & host_lock), .d(1'b1), .q(host_reset_n)
  );

  // Release a host copy of the board reset alone
  sync_cell #(.WIDTH(1)) host_board_release (
    .clk(host_clk), .reset_n(board_reset_n), .d(1'b1), .q(host_board_reset_n)
  );

  // Collect the reset sources of rx0..rx5, eth_tx, core, fab_tx, crd_rx and sdram
  assign domain_clk = {sdram_clk, crd_sclk, fab_sclk, core_clk, eth_tx_clk, rx_clk};
  assign domain_enter_n[5:0] = {6{board_reset_n}} & ~clock_lost & ~request[5:0];
  assign domain_enter_n[6] = board_reset_n & lower_right_lock & ~request[6];
  assign domain_enter_n[7] = board_reset_n & upper_right_lock & ~request[7];
  assign domain_enter_n[8] = board_reset_n & upper_right_lock & fab_clocks_running & ~request[8];
  assign domain_enter_n[9] = board_reset_n & lower_left_lock & crd_clocks_running & ~request[9];
  assign domain_enter_n[10] = board_reset_n & upper_right_lock & ~request[10];

  // Assert at once, release on the domain's own clock
  genvar domain;
  generate
    for (domain = 0; domain < DOMAINS; domain = domain + 1) begin : domain_release
      sync_cell #(.WIDTH(1)) release_sync (
        .clk(domain_clk[domain]), .reset_n(domain_enter_n[domain]), .d(1'b1), .q(domain_reset_n[domain])
      );
    end
  endgenerate

  assign rx_reset_n = domain_reset_n[5:0];
  assign eth_tx_reset_n = domain_reset_n[6];
  assign core_reset_n = domain_reset_n[7];
  assign fab_tx_reset_n = domain_reset_n[8];
  assign fab_tx_enter_n = domain_enter_n[8];
  assign crd_rx_reset_n = domain_reset_n[9];
  assign sdram_reset_n = domain_reset_n[10];

  // Bring status into the host clock
  wire [DOMAINS-1:0] in_reset_n;
  wire [2:0]         lock_now;
  wire [5:0]         lost_now;

  sync_cell #(.WIDTH(DOMAINS)) reset_status (
    .clk(host_clk), .reset_n(host_reset_n), .d(domain_reset_n), .q(in_reset_n)
  );
  sync_cell #(.WIDTH(3)) lock_status (
    .clk(host_clk), .reset_n(host_reset_n), .d(pll_lock), .q(lock_now)
  );
  sync_cell #(.WIDTH(6)) clock_status (
    .clk(host_clk), .reset_n(host_reset_n), .d(clock_lost), .q(lost_now)
  );

  // Answer register accesses
  // A reset write is acknowledged first and applied from the third cycle after the
  // acknowledge, so a reset never cuts off the answer to the write that asked for it.
  reg [HOLD_BITS-1:0]   hold_count;
  reg [2:0]             lock_seen;
  reg [2:0]             lock_lost;
  reg [5:0]             clock_seen;
  reg [5:0]             clock_lost_sticky;

  wire access = reg_select && !reg_ack;
  wire known = (reg_addr <= ADDRESS_MESSAGES_LOST);
  wire writable = (reg_addr >= ADDRESS_RESET) && (reg_addr <= ADDRESS_CLOCKS);

  wire reset_write = access && reg_write && reg_addr == ADDRESS_RESET;

  // Stage RESET writes through flops that no reset clears
  // The host reset clears the bus and the acknowledge at any point of the cycle, so the
  // first stage can take part of a write. The requests take the third stage only while
  // the host reset, seen through two flops, was high on three edges in a row, as
  // keep_capture does, so a write that a host reset cuts is dropped whole and never
  // asserts a domain reset that nobody wrote.
  reg                write_stage [0:2];
  reg [DOMAINS-1:0]  mask_stage [0:2];
  wire               host_running;

  always @(posedge host_clk) begin
    write_stage[0] <= reset_write && (reg_wdata[DOMAINS-1:0] != {DOMAINS{1'b0}});
    mask_stage[0] <= reg_wdata[DOMAINS-1:0];
    write_stage[1] <= write_stage[0];
    mask_stage[1] <= mask_stage[0];
    write_stage[2] <= write_stage[1];
    mask_stage[2] <= mask_stage[1];
  end

  // Copy the host release into a flop that the stages sample, so that no reset net is
  // read as data
  reg host_active;

  always @(posedge host_clk or negedge host_reset_n)
    if (!host_reset_n)
      host_active <= 1'b0;
    else
      host_active <= 1'b1;

  reg [1:0] host_history;

  sync_cell #(.WIDTH(1)) host_seen (
    .clk(host_clk), .reset_n(1'b1), .d(host_active), .q(host_running));

  always @(posedge host_clk)
    host_history <= {host_history[0], host_running};

  wire write_taken = write_stage[2] && host_running && host_history[0] && host_history[1];

  // Keep the held resets through a loss of host PLL lock
  // Only the board reset clears the requests and the hold, and the hold reloads while
  // the host domain is seen in reset, so a reset written before usb_clk stopped lasts
  // until HOLD_CYCLES after the host domain is seen out of reset.
  always @(posedge host_clk or negedge host_board_reset_n)
    if (!host_board_reset_n) begin
      request <= {DOMAINS{1'b0}};
      hold_count <= HOLD_LOAD;
    end else begin
      if (write_taken)
        request <= request | mask_stage[2];
      else if (hold_count == 0)
        request <= {DOMAINS{1'b0}};

      if (write_taken || !host_running)
        hold_count <= HOLD_LOAD;
      else if (hold_count != 0)
        hold_count <= hold_count - 1'b1;
    end

  always @(posedge host_clk or negedge host_reset_n)
    if (!host_reset_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
      reg_error <= 1'b0;
      lock_seen <= 3'b000;
      lock_lost <= 3'b000;
      clock_seen <= 6'd0;
      clock_lost_sticky <= 6'd0;
    end else begin
      reg_ack <= access;
      reg_error <= access && (!known || (reg_write && !writable));

      // Return read data
      if (access && !reg_write)
        case (reg_addr)
          ADDRESS_IDENTITY: reg_rdata <= IDENTITY;
          ADDRESS_VERSION:  reg_rdata <= VERSION;
          ADDRESS_RESET:    reg_rdata <= {{(32-DOMAINS){1'b0}}, ~in_reset_n};
          ADDRESS_PLL:      reg_rdata <= {21'd0, lock_lost, 5'd0, lock_now};
          ADDRESS_CLOCKS:   reg_rdata <= {18'd0, clock_lost_sticky, 2'd0, lost_now};
          ADDRESS_MESSAGES_LOST: reg_rdata <= messages_lost;
          default:          reg_rdata <= 32'd0;
        endcase
      else if (access)
        reg_rdata <= 32'd0;

      // Keep sticky loss flags, cleared by writing one
      lock_seen <= lock_now;
      clock_seen <= lost_now;
      // A loss in the cycle of a clearing write stays set
      lock_lost <= (lock_lost & ~((access && reg_write && reg_addr == ADDRESS_PLL) ? reg_wdata[10:8] : 3'b000))
                 | (lock_seen & ~lock_now);
      clock_lost_sticky <= (clock_lost_sticky
                            & ~((access && reg_write && reg_addr == ADDRESS_CLOCKS) ? reg_wdata[13:8] : 6'd0))
                         | (lost_now & ~clock_seen);
    end

  /* verilator lint_off UNUSEDSIGNAL */
  wire unused = &{1'b0, reg_wdata[31:14]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
