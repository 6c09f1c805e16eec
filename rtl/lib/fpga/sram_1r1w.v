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
  localparam COLUMNS = (LANE + 35) / 36;

  genvar lane;
  genvar column;
  generate
    if (LATENCY == 2 && DEPTH <= 512) begin : registered
      // Instantiate 512 x 36 blocks and use their own output register for the
      // second read stage, so the read data leaves the block RAM from a flop
      // and no fabric register has to sit beside it
      wire [8:0] write_row = write_address;
      wire [8:0] read_row = read_address;

      for (lane = 0; lane < LANES; lane = lane + 1) begin : lane_memory
        wire lane_write = write_enable && write_mask[lane];
        wire [36*COLUMNS-1:0] lane_in;
        wire [36*COLUMNS-1:0] lane_out;

        assign lane_in[LANE-1:0] = write_data[lane*LANE +: LANE];
        if (36 * COLUMNS > LANE) begin : pad
          assign lane_in[36*COLUMNS-1:LANE] = {(36*COLUMNS-LANE){1'b0}};
        end

        for (column = 0; column < COLUMNS; column = column + 1) begin : block
          wire [35:0] data_in = lane_in[36*column +: 36];
          wire [35:0] data_out;

          DP16KD #(
            .DATA_WIDTH_A(36),
            .DATA_WIDTH_B(36),
            .REGMODE_A("OUTREG"),
            .REGMODE_B("OUTREG"),
            .RESETMODE("SYNC"),
            .ASYNC_RESET_RELEASE("SYNC"),
            .CSDECODE_A("0b000"),
            .CSDECODE_B("0b000"),
            .GSR("DISABLED")
          ) memory (
            .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(1'b1), .RSTA(1'b0),
            .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
            .ADA0(lane_write), .ADA1(lane_write), .ADA2(lane_write), .ADA3(lane_write), .ADA4(1'b0),
            .ADA5(write_row[0]), .ADA6(write_row[1]), .ADA7(write_row[2]), .ADA8(write_row[3]),
            .ADA9(write_row[4]), .ADA10(write_row[5]), .ADA11(write_row[6]), .ADA12(write_row[7]),
            .ADA13(write_row[8]),
            .DIA0(data_in[0]), .DIA1(data_in[1]), .DIA2(data_in[2]), .DIA3(data_in[3]),
            .DIA4(data_in[4]), .DIA5(data_in[5]), .DIA6(data_in[6]), .DIA7(data_in[7]),
            .DIA8(data_in[8]), .DIA9(data_in[9]), .DIA10(data_in[10]), .DIA11(data_in[11]),
            .DIA12(data_in[12]), .DIA13(data_in[13]), .DIA14(data_in[14]), .DIA15(data_in[15]),
            .DIA16(data_in[16]), .DIA17(data_in[17]),
            .DIB0(data_in[18]), .DIB1(data_in[19]), .DIB2(data_in[20]), .DIB3(data_in[21]),
            .DIB4(data_in[22]), .DIB5(data_in[23]), .DIB6(data_in[24]), .DIB7(data_in[25]),
            .DIB8(data_in[26]), .DIB9(data_in[27]), .DIB10(data_in[28]), .DIB11(data_in[29]),
            .DIB12(data_in[30]), .DIB13(data_in[31]), .DIB14(data_in[32]), .DIB15(data_in[33]),
            .DIB16(data_in[34]), .DIB17(data_in[35]),
            .CLKB(clk), .CEB(read_enable), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
            .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
            .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0), .ADB4(1'b0),
            .ADB5(read_row[0]), .ADB6(read_row[1]), .ADB7(read_row[2]), .ADB8(read_row[3]),
            .ADB9(read_row[4]), .ADB10(read_row[5]), .ADB11(read_row[6]), .ADB12(read_row[7]),
            .ADB13(read_row[8]),
            .DOA0(data_out[0]), .DOA1(data_out[1]), .DOA2(data_out[2]), .DOA3(data_out[3]),
            .DOA4(data_out[4]), .DOA5(data_out[5]), .DOA6(data_out[6]), .DOA7(data_out[7]),
            .DOA8(data_out[8]), .DOA9(data_out[9]), .DOA10(data_out[10]), .DOA11(data_out[11]),
            .DOA12(data_out[12]), .DOA13(data_out[13]), .DOA14(data_out[14]), .DOA15(data_out[15]),
            .DOA16(data_out[16]), .DOA17(data_out[17]),
            .DOB0(data_out[18]), .DOB1(data_out[19]), .DOB2(data_out[20]), .DOB3(data_out[21]),
            .DOB4(data_out[22]), .DOB5(data_out[23]), .DOB6(data_out[24]), .DOB7(data_out[25]),
            .DOB8(data_out[26]), .DOB9(data_out[27]), .DOB10(data_out[28]), .DOB11(data_out[29]),
            .DOB12(data_out[30]), .DOB13(data_out[31]), .DOB14(data_out[32]), .DOB15(data_out[33]),
            .DOB16(data_out[34]), .DOB17(data_out[35])
          );

          assign lane_out[36*column +: 36] = data_out;
        end

        assign read_data[lane*LANE +: LANE] = lane_out[LANE-1:0];
      end
    end else begin : inferred
      // Keep each lane its own memory so every lane maps to whole DP16KD columns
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
    end
  endgenerate

endmodule
