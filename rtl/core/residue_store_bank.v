// Residue bank with multicast write buffer
module residue_store_bank (
  input  wire          clk,
  input  wire          reset_n,
  input  wire          test_enable,
  input  wire          sweeping,
  input  wire [8:0]    sweep_row,

  input  wire          unicast_valid,
  input  wire [8:0]    unicast_row,
  input  wire [575:0]  unicast_data,
  input  wire          multicast_valid,
  input  wire [8:0]    multicast_row,
  input  wire [575:0]  multicast_data,

  output wire          buffer_full,
  output wire [1:0]    buffer_count,
  output wire [17:0]   buffer_rows,
  output wire [1151:0] buffer_data,
  output wire          buffered,

  input  wire          read_enable,
  input  wire [8:0]    read_row,
  output wire [575:0]  read_data,

  input  wire          inject_armed,
  input  wire [2:0]    inject_word,
  input  wire          inject_double,
  output wire          injected
);

  reg [1:0]   count;
  reg [8:0]   row0;
  reg [8:0]   row1;
  reg [575:0] data0;
  reg [575:0] data1;

  // Choose the one write of this cycle
  wire multicast_go = multicast_valid && !buffer_full;
  wire drain = count != 2'd0 && !unicast_valid;
  wire push = multicast_go && (unicast_valid || count != 2'd0);
  wire direct = multicast_go && !push;

  wire         write_enable = sweeping || unicast_valid || drain || direct;
  wire [8:0]   write_row = sweeping ? sweep_row :
                           unicast_valid ? unicast_row :
                           drain ? row0 : multicast_row;
  wire [575:0] write_choice = (sweeping || unicast_valid) ? unicast_data :
                              drain ? data0 : multicast_data;

  // Flip one or two bits of the chosen word for a test
  wire [575:0] inject_mask = {{574{1'b0}}, inject_double, 1'b1} << (72 * inject_word);
  assign injected = inject_armed && write_enable && !sweeping;
  wire [575:0] write_data = injected ? write_choice ^ inject_mask : write_choice;

  // Gate the block RAM while it has nothing to do. The write buffer stays on
  // the core clock because a gate enable that includes the read grant would
  // reach every buffer flop in the same cycle.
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

  // Shift the buffer on a drain, then append
  wire [1:0] append_index = count - {1'b0, drain};

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      count <= 2'd0;
      row0 <= 9'd0;
      row1 <= 9'd0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, drain};
      if (drain)
        row0 <= row1;
      if (push && append_index == 2'd0)
        row0 <= multicast_row;
      if (push && append_index == 2'd1)
        row1 <= multicast_row;
    end

  always @(posedge clk)
    begin
      if (drain)
        data0 <= data1;
      if (push && append_index == 2'd0)
        data0 <= multicast_data;
      if (push && append_index == 2'd1)
        data1 <= multicast_data;
    end

  assign buffer_full = count == 2'd2;
  assign buffer_count = count;
  assign buffer_rows = {row1, row0};
  assign buffer_data = {data1, data0};
  assign buffered = push;

endmodule
