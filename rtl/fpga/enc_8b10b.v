// 8b/10b encoder

module enc_8b10b (
  input  wire [7:0] data,
  input  wire       k,
  input  wire       disparity_in,
  output wire [9:0] code,
  output wire       disparity_out
);

  wire [19:0] parts;

  enc_8b10b_lookup lookup (.data(data), .k(k), .parts(parts));
  enc_8b10b_select select (.parts(parts), .disparity_in(disparity_in),
                           .code(code), .disparity_out(disparity_out));

endmodule

// The two halves stay in this file with their tables, so lint is told
// not to expect one module per file
/* verilator lint_off DECLFILENAME */

// Disparity-free half of the encoder, which a pipeline can register
module enc_8b10b_lookup (
  input  wire [7:0]  data,
  input  wire        k,
  output wire [19:0] parts
);

  wire [4:0] x = data[4:0];
  wire [2:0] y = data[7:5];
  wire       k28 = k && (x == 5'd28);

  // The tables are those of IEEE Std 802.3, Clause 36 (Physical Coding
  // Sublayer for 1000BASE-X), 36.2.4. Disparity 1 is positive.

  // 5b/6b: negative-disparity form (abcdei, a in bit 5), whether the
  // positive form is its complement, and whether it is unbalanced
  reg [5:0] six_minus;
  reg       six_complement;
  reg       six_unbalanced;
  always @(*)
    case (x)
      5'd0:    {six_minus, six_complement, six_unbalanced} = 8'b100111_1_1;
      5'd1:    {six_minus, six_complement, six_unbalanced} = 8'b011101_1_1;
      5'd2:    {six_minus, six_complement, six_unbalanced} = 8'b101101_1_1;
      5'd3:    {six_minus, six_complement, six_unbalanced} = 8'b110001_0_0;
      5'd4:    {six_minus, six_complement, six_unbalanced} = 8'b110101_1_1;
      5'd5:    {six_minus, six_complement, six_unbalanced} = 8'b101001_0_0;
      5'd6:    {six_minus, six_complement, six_unbalanced} = 8'b011001_0_0;
      5'd7:    {six_minus, six_complement, six_unbalanced} = 8'b111000_1_0;
      5'd8:    {six_minus, six_complement, six_unbalanced} = 8'b111001_1_1;
      5'd9:    {six_minus, six_complement, six_unbalanced} = 8'b100101_0_0;
      5'd10:   {six_minus, six_complement, six_unbalanced} = 8'b010101_0_0;
      5'd11:   {six_minus, six_complement, six_unbalanced} = 8'b110100_0_0;
      5'd12:   {six_minus, six_complement, six_unbalanced} = 8'b001101_0_0;
      5'd13:   {six_minus, six_complement, six_unbalanced} = 8'b101100_0_0;
      5'd14:   {six_minus, six_complement, six_unbalanced} = 8'b011100_0_0;
      5'd15:   {six_minus, six_complement, six_unbalanced} = 8'b010111_1_1;
      5'd16:   {six_minus, six_complement, six_unbalanced} = 8'b011011_1_1;
      5'd17:   {six_minus, six_complement, six_unbalanced} = 8'b100011_0_0;
      5'd18:   {six_minus, six_complement, six_unbalanced} = 8'b010011_0_0;
      5'd19:   {six_minus, six_complement, six_unbalanced} = 8'b110010_0_0;
      5'd20:   {six_minus, six_complement, six_unbalanced} = 8'b001011_0_0;
      5'd21:   {six_minus, six_complement, six_unbalanced} = 8'b101010_0_0;
      5'd22:   {six_minus, six_complement, six_unbalanced} = 8'b011010_0_0;
      5'd23:   {six_minus, six_complement, six_unbalanced} = 8'b111010_1_1;
      5'd24:   {six_minus, six_complement, six_unbalanced} = 8'b110011_1_1;
      5'd25:   {six_minus, six_complement, six_unbalanced} = 8'b100110_0_0;
      5'd26:   {six_minus, six_complement, six_unbalanced} = 8'b010110_0_0;
      5'd27:   {six_minus, six_complement, six_unbalanced} = 8'b110110_1_1;
      5'd28:   {six_minus, six_complement, six_unbalanced} = k28 ? 8'b001111_1_1 : 8'b001110_0_0;
      5'd29:   {six_minus, six_complement, six_unbalanced} = 8'b101110_1_1;
      5'd30:   {six_minus, six_complement, six_unbalanced} = 8'b011110_1_1;
      default: {six_minus, six_complement, six_unbalanced} = 8'b101011_1_1;
    endcase

  // 3b/4b: positive-disparity form (fghj, f in bit 3) and balance
  reg [3:0] four_plus;
  reg       four_unbalanced;
  always @(*)
    case (y)
      3'd0:    {four_plus, four_unbalanced} = 5'b0100_1;
      3'd1:    {four_plus, four_unbalanced} = 5'b1001_0;
      3'd2:    {four_plus, four_unbalanced} = 5'b0101_0;
      3'd3:    {four_plus, four_unbalanced} = 5'b0011_0;
      3'd4:    {four_plus, four_unbalanced} = 5'b0010_1;
      3'd5:    {four_plus, four_unbalanced} = 5'b1010_0;
      3'd6:    {four_plus, four_unbalanced} = 5'b0110_0;
      default: {four_plus, four_unbalanced} = 5'b0001_1;
    endcase

  // Flags for y = 7, finished once the disparity is known. Each part
  // depends on six inputs at most, which keeps the lookup shallow.
  wire seven = y == 3'd7;
  wire control_x = x == 5'd23 || x == 5'd27 || x == 5'd29 || x == 5'd30;
  wire alternate_negative = x == 5'd17 || x == 5'd18 || x == 5'd20;
  wire alternate_positive = x == 5'd11 || x == 5'd13 || x == 5'd14;
  wire four_invert = four_unbalanced || y == 3'd3;

  assign parts = {six_minus, six_complement, six_unbalanced, four_plus, four_unbalanced,
                  four_invert, k28, k, seven, control_x, alternate_negative,
                  alternate_positive};

endmodule

// Table half for data characters only, which leaves the K flag out of every
// path and the table about half as deep
module enc_8b10b_data_lookup (
  input  wire [7:0]  data,
  output wire [19:0] parts
);

  enc_8b10b_lookup lookup (.data(data), .k(1'b0), .parts(parts));

endmodule

// Disparity half of the encoder
module enc_8b10b_select (
  input  wire [19:0] parts,
  input  wire        disparity_in,
  output wire [9:0]  code,
  output wire        disparity_out
);

  wire [5:0] six_minus = parts[19:14];
  wire       six_complement = parts[13];
  wire       six_unbalanced = parts[12];
  wire [3:0] four_plus = parts[11:8];
  wire       four_unbalanced = parts[7];
  wire       four_invert = parts[6];
  wire       k28 = parts[5];
  wire       k = parts[4];
  wire       seven = parts[3];
  wire       control_x = parts[2];
  wire       alternate_negative = parts[1];
  wire       alternate_positive = parts[0];

  wire [5:0] six = (disparity_in && six_complement) ? ~six_minus : six_minus;
  wire disparity_middle = disparity_in ^ six_unbalanced;

  // D.x.A7 keeps a run of five from crossing the boundary
  wire alternate = seven && (k28 || (k && control_x) ||
                   (disparity_middle ? alternate_positive : alternate_negative));
  wire [3:0] four_chosen = alternate ? 4'b1000 : four_plus;

  // K28 takes the complement for every y, because its negative form
  // differs from the data form for y = 1, 2, 5 and 6
  wire [3:0] four = (!disparity_middle && (four_invert || k28)) ? ~four_chosen : four_chosen;

  // Put bit a in code[0], because it is the first bit on the wire
  assign code = {four[0], four[1], four[2], four[3],
                 six[0], six[1], six[2], six[3], six[4], six[5]};
  assign disparity_out = disparity_middle ^ four_unbalanced;

endmodule

/* verilator lint_on DECLFILENAME */
