// Residue read capture and SECDED decode
module residue_store_read (
  input  wire          clk,
  input  wire          reset_n,

  input  wire          issue_valid,
  input  wire [1:0]    issue_bank,

  input  wire [3*576-1:0] bank_read_data,

  output reg           read_valid,
  output reg  [511:0]  read_data,
  output reg           read_single,
  output reg           read_double
);

  // Follow the read through the block RAM latency
  reg       latch_valid;
  reg [1:0] latch_bank;
  reg       output_valid;
  reg [1:0] output_bank;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      latch_valid <= 1'b0;
      latch_bank <= 2'd0;
      output_valid <= 1'b0;
      output_bank <= 2'd0;
    end else begin
      latch_valid <= issue_valid;
      latch_bank <= issue_bank;
      output_valid <= latch_valid;
      output_bank <= latch_bank;
    end

  // Capture the row of the bank that was read
  reg         capture_valid;
  reg [575:0] capture_row;

  always @(posedge clk or negedge reset_n)
    if (!reset_n)
      capture_valid <= 1'b0;
    else
      capture_valid <= output_valid;

  always @(posedge clk)
    capture_row <= output_bank == 2'd2 ? bank_read_data[1727:1152] :
                   output_bank == 2'd1 ? bank_read_data[1151:576] : bank_read_data[575:0];

  // Correct and flag
  wire [511:0] corrected;
  wire [7:0]   single;
  wire [7:0]   double;

  genvar word;
  generate
    for (word = 0; word < 8; word = word + 1) begin : words
      wire [7:0] syndrome;

      secded_72_64_syndrome word_syndrome (
        .codeword(capture_row[72*word +: 72]),
        .syndrome(syndrome)
      );

      secded_72_64_correct word_correct (
        .data(capture_row[72*word +: 64]),
        .syndrome(syndrome),
        .corrected(corrected[64*word +: 64]),
        .single(single[word]),
        .double(double[word])
      );
    end
  endgenerate

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_single <= 1'b0;
      read_double <= 1'b0;
    end else begin
      read_valid <= capture_valid;
      read_single <= capture_valid && |single;
      read_double <= capture_valid && |double;
    end

  always @(posedge clk)
    read_data <= corrected;

endmodule
