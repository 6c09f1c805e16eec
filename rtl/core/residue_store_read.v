// Residue read path with forwarding and SECDED decode
module residue_store_read (
  input  wire          clk,
  input  wire          reset_n,

  input  wire          read_grant,
  input  wire [1:0]    read_bank,
  input  wire [8:0]    read_row,

  input  wire          incoming_valid,
  input  wire [1:0]    incoming_bank,
  input  wire [8:0]    incoming_row,
  input  wire          stage_valid,
  input  wire [1:0]    stage_bank,
  input  wire [8:0]    stage_row,
  input  wire [575:0]  stage_data,
  input  wire [1:0]    buffer_count,
  input  wire [17:0]   buffer_rows,
  input  wire [1151:0] buffer_data,

  input  wire [3*576-1:0] bank_read_data,
  output wire          forwarding,

  output reg           read_valid,
  output reg  [511:0]  read_data,
  output reg           read_single,
  output reg           read_double
);

  // Find the newest pending copy of the row
  wire incoming_hit = incoming_valid && incoming_bank == read_bank && incoming_row == read_row;
  wire stage_hit = stage_valid && stage_bank == read_bank && stage_row == read_row;
  wire newer_hit = buffer_count == 2'd2 && buffer_rows[17:9] == read_row;
  wire older_hit = buffer_count != 2'd0 && buffer_rows[8:0] == read_row;

  assign forwarding = incoming_hit || stage_hit || newer_hit || older_hit;

  reg         issue_valid;
  reg [1:0]   issue_bank;
  reg         issue_forward;
  reg         issue_late;
  reg [575:0] issue_data;
  reg         wait_valid;
  reg [1:0]   wait_bank;
  reg         wait_forward;
  reg [575:0] wait_data;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      issue_valid <= 1'b0;
      issue_bank <= 2'd0;
      issue_forward <= 1'b0;
      issue_late <= 1'b0;
      wait_valid <= 1'b0;
      wait_bank <= 2'd0;
      wait_forward <= 1'b0;
    end else begin
      issue_valid <= read_grant;
      issue_bank <= read_bank;
      issue_forward <= read_grant && forwarding;
      issue_late <= read_grant && incoming_hit;
      wait_valid <= issue_valid;
      wait_bank <= issue_bank;
      wait_forward <= issue_forward;
    end

  // A write accepted with the read reaches the stage one cycle later, so take it from there
  always @(posedge clk) begin
    if (read_grant)
      issue_data <= stage_hit ? stage_data :
                    newer_hit ? buffer_data[1151:576] : buffer_data[575:0];
    wait_data <= issue_late ? stage_data : issue_data;
  end

  // Capture the block RAM or the forwarded row
  reg         capture_valid;
  reg [575:0] capture_row;

  always @(posedge clk or negedge reset_n)
    if (!reset_n)
      capture_valid <= 1'b0;
    else
      capture_valid <= wait_valid;

  always @(posedge clk)
    if (wait_valid)
      capture_row <= wait_forward ? wait_data : bank_read_data[576*wait_bank +: 576];

  // Compute syndromes
  reg         syndrome_valid;
  reg [511:0] syndrome_data;
  reg [63:0]  syndrome;
  wire [63:0] syndrome_next;

  genvar word;
  generate
    for (word = 0; word < 8; word = word + 1) begin : syndromes
      secded_72_64_syndrome word_syndrome (
        .codeword(capture_row[72*word +: 72]),
        .syndrome(syndrome_next[8*word +: 8])
      );
    end
  endgenerate

  always @(posedge clk or negedge reset_n)
    if (!reset_n)
      syndrome_valid <= 1'b0;
    else
      syndrome_valid <= capture_valid;

  integer index;
  always @(posedge clk)
    if (capture_valid) begin
      syndrome <= syndrome_next;
      for (index = 0; index < 8; index = index + 1)
        syndrome_data[64*index +: 64] <= capture_row[72*index +: 64];
    end

  // Correct and flag
  wire [511:0] corrected;
  wire [7:0]   single;
  wire [7:0]   double;

  generate
    for (word = 0; word < 8; word = word + 1) begin : corrections
      secded_72_64_correct word_correct (
        .data(syndrome_data[64*word +: 64]),
        .syndrome(syndrome[8*word +: 8]),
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
      read_valid <= syndrome_valid;
      read_single <= syndrome_valid && |single;
      read_double <= syndrome_valid && |double;
    end

  always @(posedge clk)
    if (syndrome_valid)
      read_data <= corrected;

endmodule
