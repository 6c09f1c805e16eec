// Two-port SRAM, block RAM mapping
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

  // Keep each lane its own memory so every lane maps to whole DP16KD columns
  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : lane_memory
      (* ram_style = "block", no_rw_check *) reg [LANE-1:0] memory [0:DEPTH-1];
      reg [LANE-1:0] read_stage;

      always @(posedge clk)
        if (write_enable && write_mask[lane])
          memory[write_address] <= write_data[lane*LANE +: LANE];

      always @(posedge clk)
        if (read_enable)
          read_stage <= memory[read_address];

      if (LATENCY == 2) begin : output_register
        reg [LANE-1:0] output_stage;

        always @(posedge clk)
          output_stage <= read_stage;
        assign read_data[lane*LANE +: LANE] = output_stage;
      end else begin : no_output_register
        assign read_data[lane*LANE +: LANE] = read_stage;
      end
    end
  endgenerate

endmodule
