// Two-port SRAM, behavioral
module sram_1r1w #(
  parameter DEPTH = 512,
  parameter WIDTH = 576,
  parameter LANE = WIDTH,
  parameter LATENCY = 1
) (
  input  wire                      clk,
  input  wire                      write_enable,
  input  wire [$clog2(DEPTH)-1:0]  write_address,
  input  wire [WIDTH-1:0]          write_data,
  input  wire [WIDTH/LANE-1:0]     write_mask,
  input  wire                      read_enable,
  input  wire [$clog2(DEPTH)-1:0]  read_address,
  output wire [WIDTH-1:0]          read_data
);

  localparam LANES = WIDTH / LANE;

  reg [WIDTH-1:0] rows [0:DEPTH-1];
  reg [WIDTH-1:0] read_stage;
  integer lane;

  // Write by lane
  always @(posedge clk) begin
    if (write_enable) begin
      for (lane = 0; lane < LANES; lane = lane + 1)
        if (write_mask[lane])
          rows[write_address][lane*LANE +: LANE] <= write_data[lane*LANE +: LANE];
    end
  end

  // Return X on a collision because the block RAM leaves it undefined
  always @(posedge clk) begin
    if (read_enable && write_enable && read_address == write_address) begin
      read_stage <= {WIDTH{1'bx}};
      $display("%m: read-write collision at row %0d", read_address);
    end else if (read_enable) begin
      read_stage <= rows[read_address];
    end
  end

  generate
    if (LATENCY == 2) begin : output_register
      reg [WIDTH-1:0] output_stage;

      always @(posedge clk)
        output_stage <= read_stage;
      assign read_data = output_stage;
    end else begin : no_output_register
      assign read_data = read_stage;
    end
  endgenerate

endmodule
