// Queue-state table
module queue_state #(
  parameter ENTRIES = 1024,
  parameter WIDTH = 51,
  parameter BLOCK = 1
) (
  input  wire                       clk,
  input  wire                       reset_n,
  input  wire                       test_enable,
  output wire                       sweep_done,

  input  wire                       packer_read,
  input  wire [$clog2(ENTRIES)-1:0] packer_index,
  input  wire                       other_read,
  input  wire [$clog2(ENTRIES)-1:0] other_index,
  output wire                       other_grant,
  output wire [WIDTH-1:0]           read_data,
  output wire [WIDTH-1:0]           other_data,

  input  wire                       write_enable,
  input  wire [$clog2(ENTRIES)-1:0] write_index,
  input  wire [WIDTH-1:0]           write_data
);

  localparam INDEX_BITS = $clog2(ENTRIES);
  localparam integer LAST = ENTRIES - 1;

  // Clear every entry after reset
  reg                  sweeping;
  reg [INDEX_BITS-1:0] sweep_index;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      sweeping <= 1'b1;
      sweep_index <= {INDEX_BITS{1'b0}};
    end else if (sweeping) begin
      sweep_index <= sweep_index + 1'b1;
      if (sweep_index == LAST[INDEX_BITS-1:0])
        sweeping <= 1'b0;
    end

  assign sweep_done = !sweeping;

  // Give the packer the read port, others take free cycles without a write
  assign other_grant = other_read && !packer_read && !write_enable && !sweeping;

  wire                  read_enable = (packer_read && !sweeping) || other_grant;
  wire                  table_write = sweeping || write_enable;
  wire [INDEX_BITS-1:0] table_index = sweeping ? sweep_index : write_index;
  wire [WIDTH-1:0]      table_data = sweeping ? {WIDTH{1'b0}} : write_data;

  wire gated_clk;
  wire clk_enable;

  clock_gate table_gate (
    .clk(clk),
    .enable(read_enable || table_write),
    .test_enable(test_enable),
    .gated_clk(gated_clk),
    .clk_enable(clk_enable)
  );

  generate
    if (BLOCK) begin : block_table
      wire [INDEX_BITS-1:0] read_index = packer_read ? packer_index : other_index;

      sram_1r1w #(
        .DEPTH(ENTRIES),
        .WIDTH(WIDTH),
        .LANE(WIDTH),
        .LATENCY(1)
      ) memory (
        .clk(gated_clk),
        .write_enable(table_write && clk_enable),
        .write_address(table_index),
        .write_data(table_data),
        .write_mask(1'b1),
        .read_enable(read_enable),
        .read_address(read_index),
        .read_data(read_data)
      );

      assign other_data = read_data;
    end else begin : flop_table
      (* ram_style = "distributed" *) reg [WIDTH-1:0] memory [0:ENTRIES-1];
      reg [WIDTH-1:0] packer_stage;
      reg [WIDTH-1:0] other_stage;

      always @(posedge gated_clk)
        if (clk_enable && table_write)
          memory[table_index] <= table_data;

      // Read each side on its own port from its own index register, so the
      // packer's late grant only enables a stage and never reaches the table
      // address. Each reader takes its data in the cycle after its own grant.
      always @(posedge gated_clk)
        if (clk_enable && packer_read && !sweeping)
          packer_stage <= memory[packer_index];

      always @(posedge gated_clk)
        if (clk_enable && other_grant)
          other_stage <= memory[other_index];

      assign read_data = packer_stage;
      assign other_data = other_stage;
    end
  endgenerate

endmodule
