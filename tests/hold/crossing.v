// Clock crossing test
module crossing (
  input  wire osc_25m,
  input  wire crd_clk,
  input  wire board_reset_n,
  input  wire data_in,
  output wire core_out,
  output wire sdram_out
);

  wire       eth_tx_clk;
  wire       eth_tx_clk90;
  wire       core_clk;
  wire       sdram_clk;
  wire       fab_sclk;
  wire [1:0] fab_eclk;
  wire       crd_sclk;
  wire       crd_eclk;
  wire [2:0] pll_lock;
  wire       fab_running;
  wire       crd_running;

  /* verilator lint_off PINCONNECTEMPTY */
  clocks clock_generation (
    .osc_25m(osc_25m), .crd_clk(crd_clk),
    .eth_tx_clk(eth_tx_clk), .eth_tx_clk90(eth_tx_clk90), .core_clk(core_clk),
    .sdram_clk(sdram_clk), .fab_sclk(fab_sclk), .fab_eclk(fab_eclk),
    .crd_sclk(crd_sclk), .crd_eclk(crd_eclk), .pll_lock(pll_lock),
    .fab_clocks_running(fab_running), .crd_clocks_running(crd_running)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Release each domain on lock
  wire core_reset_n;
  wire sdram_reset_n;
  sync_cell core_release (
    .clk(core_clk), .reset_n(board_reset_n & pll_lock[1]), .d(1'b1), .q(core_reset_n)
  );
  sync_cell sdram_release (
    .clk(sdram_clk), .reset_n(board_reset_n & pll_lock[1]), .d(1'b1), .q(sdram_reset_n)
  );

  // Core counter, its words and a toggle toward the SDRAM clock
  reg  [7:0] core_count;
  reg        core_toggle;
  wire       core_ready;
  always @(posedge core_clk or negedge core_reset_n)
    if (!core_reset_n) begin
      core_count <= 8'd0;
      core_toggle <= 1'b0;
    end else begin
      core_count <= core_count + {7'd0, data_in};
      core_toggle <= core_toggle ^ core_count[7];
    end

  /* verilator lint_off PINCONNECTEMPTY */
  wire       word_valid;
  wire [7:0] word_data;
  async_fifo #(.WIDTH(8), .ADDR_BITS(4), .BLOCK_RAM(0)) small_fifo (
    .write_clk(core_clk), .write_reset_n(core_reset_n),
    .write_valid(core_count[0]), .write_data(core_count), .write_ready(core_ready), .write_level(),
    .read_clk(sdram_clk), .read_reset_n(sdram_reset_n),
    .read_valid(word_valid), .read_data(word_data), .read_ready(1'b1), .read_level()
  );

  // SDRAM side counter, its words back to the core and a status snapshot
  reg  [35:0] sdram_count;
  wire        toggle_seen;
  wire        back_valid;
  wire [35:0] back_data;
  wire [15:0] snapshot;
  sync_cell toggle_sync (.clk(sdram_clk), .reset_n(sdram_reset_n), .d(core_toggle), .q(toggle_seen));
  always @(posedge sdram_clk or negedge sdram_reset_n)
    if (!sdram_reset_n)
      sdram_count <= 36'd0;
    else if (word_valid)
      sdram_count <= sdram_count + {28'd0, word_data} + {35'd0, toggle_seen};

  async_fifo #(.WIDTH(36), .ADDR_BITS(9), .BLOCK_RAM(1)) large_fifo (
    .write_clk(sdram_clk), .write_reset_n(sdram_reset_n),
    .write_valid(sdram_count[1]), .write_data(sdram_count), .write_ready(), .write_level(),
    .read_clk(core_clk), .read_reset_n(core_reset_n),
    .read_valid(back_valid), .read_data(back_data), .read_ready(1'b1), .read_level()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  trace_status_sync #(.WIDTH(16)) status_crossing (
    .source_clk(sdram_clk), .source_reset_n(sdram_reset_n), .source_data(sdram_count[15:0]),
    .target_clk(core_clk), .target_reset_n(core_reset_n), .target_data(snapshot)
  );

  // Reduce each side to a pin
  reg core_sum;
  reg sdram_sum;
`ifdef PLANTED_PAD_RESET
  // Reset a core register straight from the board reset pin
  reg pad_reset_flag;
  always @(posedge core_clk or negedge board_reset_n)
    if (!board_reset_n)
      pad_reset_flag <= 1'b0;
    else
      pad_reset_flag <= data_in;

  always @(posedge core_clk)
    core_sum <= ^{back_valid, back_data, snapshot, core_ready, pad_reset_flag};
`else
  always @(posedge core_clk)
    core_sum <= ^{back_valid, back_data, snapshot, core_ready};
`endif

`ifdef PLANTED
  // Sample a core bit in the SDRAM clock with no synchronizer
  always @(posedge sdram_clk)
    sdram_sum <= ^{sdram_count, core_count[3]};
`else
  always @(posedge sdram_clk)
    sdram_sum <= ^sdram_count;
`endif

  assign core_out = core_sum;
  assign sdram_out = sdram_sum;

endmodule
