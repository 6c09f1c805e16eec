// Residue bank
module residue_store_bank (
  input  wire          clk,
  input  wire          reset_n,
  input  wire          test_enable,
  input  wire          sweeping,
  input  wire [8:0]    sweep_row,

  input  wire          unicast_select,
  input  wire [8:0]    unicast_row,
  input  wire [575:0]  unicast_data,
  input  wire          multicast_select,
  input  wire [8:0]    multicast_row,
  input  wire [575:0]  multicast_data,

  input  wire          read_enable,
  input  wire [8:0]    read_row,
  output wire [575:0]  read_data,

  input  wire          inject_armed,
  input  wire [2:0]    inject_word,
  input  wire          inject_double,
  output wire          injected
);

  // Choose the one write of this cycle. The unicast row holds zeros during the
  // sweep, so the sweep takes the unicast side.
  wire write_enable = sweeping || unicast_select || multicast_select;
  wire take_unicast = sweeping || unicast_select;

  wire [8:0]   write_row = sweeping ? sweep_row : unicast_select ? unicast_row : multicast_row;
  wire [575:0] write_choice = take_unicast ? unicast_data : multicast_data;

  // Flip bit 0, and bit 1 for a double error, of the chosen word for a test
  assign injected = inject_armed && write_enable && !sweeping;

  wire [575:0] inject_mask;

  genvar word;
  generate
    for (word = 0; word < 8; word = word + 1) begin : inject_words
      assign inject_mask[72*word +: 72] = {70'd0, inject_double && inject_word == word, inject_word == word};
    end
  endgenerate

  wire [575:0] write_data = injected ? write_choice ^ inject_mask : write_choice;

  // Gate the block RAM while it has nothing to do
  reg read_pending;

  always @(posedge clk or negedge reset_n)
    if (!reset_n)
      read_pending <= 1'b0;
    else
      read_pending <= read_enable;

  wire gated_clk;

  clock_gate bank_gate (
    .clk(clk),
    .enable(write_enable || read_enable || read_pending),
    .test_enable(test_enable),
    .gated_clk(gated_clk),
    .clk_enable()
  );

  sram_1r1w #(
    .DEPTH(512),
    .WIDTH(576),
    .LANE(576),
    .LATENCY(2)
  ) memory (
    .clk(gated_clk),
    .write_enable(write_enable),
    .write_address(write_row),
    .write_data(write_data),
    .write_mask(1'b1),
    .read_enable(read_enable),
    .read_address(read_row),
    .read_data(read_data)
  );

endmodule
