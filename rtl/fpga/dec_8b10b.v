// 8b/10b decoder

module dec_8b10b (
  input  wire [9:0] code,
  input  wire       disparity_in,
  output wire [7:0] data,
  output wire       k,
  output wire       code_error,
  output wire       disparity_error,
  output wire       disparity_out
);

  dec_8b10b_lookup lookup (.code(code), .data(data), .k(k));

  // Re-encode at both disparities. A code is valid at a disparity exactly
  // when the encoder gives it back from the decoded character.
  wire [9:0] code_negative;
  wire [9:0] code_positive;
  wire       unused_negative;
  wire       unused_positive;

  enc_8b10b encode_negative (
    .data(data), .k(k), .disparity_in(1'b0),
    .code(code_negative), .disparity_out(unused_negative));

  enc_8b10b encode_positive (
    .data(data), .k(k), .disparity_in(1'b1),
    .code(code_positive), .disparity_out(unused_positive));

  wire valid_negative = (code == code_negative);
  wire valid_positive = (code == code_positive);

  assign code_error = !valid_negative && !valid_positive;
  assign disparity_error = !code_error && (disparity_in ? !valid_positive : !valid_negative);

  dec_8b10b_disparity running (
    .code(code), .disparity_in(disparity_in), .disparity_out(disparity_out));

endmodule

// The lookup modules stay in this file with the decoder, so lint is told not to
// expect one module per file
/* verilator lint_off DECLFILENAME */

// Character from a code, valid or not
module dec_8b10b_lookup (
  input  wire [9:0] code,
  output wire [7:0] data,
  output wire       k
);

  // Split into abcdei and fghj, a in the top bit as in the tables
  wire [5:0] six = {code[0], code[1], code[2], code[3], code[4], code[5]};
  wire [3:0] four = {code[6], code[7], code[8], code[9]};

  // Look up x from either disparity form of the 6b sub-block
  reg [4:0] x;
  reg       k28;
  always @(*) begin
    k28 = 1'b0;
    case (six)
      6'b100111, 6'b011000: x = 5'd0;
      6'b011101, 6'b100010: x = 5'd1;
      6'b101101, 6'b010010: x = 5'd2;
      6'b110001:            x = 5'd3;
      6'b110101, 6'b001010: x = 5'd4;
      6'b101001:            x = 5'd5;
      6'b011001:            x = 5'd6;
      6'b111000, 6'b000111: x = 5'd7;
      6'b111001, 6'b000110: x = 5'd8;
      6'b100101:            x = 5'd9;
      6'b010101:            x = 5'd10;
      6'b110100:            x = 5'd11;
      6'b001101:            x = 5'd12;
      6'b101100:            x = 5'd13;
      6'b011100:            x = 5'd14;
      6'b010111, 6'b101000: x = 5'd15;
      6'b011011, 6'b100100: x = 5'd16;
      6'b100011:            x = 5'd17;
      6'b010011:            x = 5'd18;
      6'b110010:            x = 5'd19;
      6'b001011:            x = 5'd20;
      6'b101010:            x = 5'd21;
      6'b011010:            x = 5'd22;
      6'b111010, 6'b000101: x = 5'd23;
      6'b110011, 6'b001100: x = 5'd24;
      6'b100110:            x = 5'd25;
      6'b010110:            x = 5'd26;
      6'b110110, 6'b001001: x = 5'd27;
      6'b001110:            x = 5'd28;
      6'b101110, 6'b010001: x = 5'd29;
      6'b011110, 6'b100001: x = 5'd30;
      6'b101011, 6'b010100: x = 5'd31;
      6'b001111, 6'b110000: begin x = 5'd28; k28 = 1'b1; end
      default:              x = 5'd0;
    endcase
  end

  // Look up y. K28 after 110000 swaps the balanced forms of 1, 2, 5 and 6.
  wire k28_negative = k28 && six[5];
  wire alternate = (four == 4'b0111) || (four == 4'b1000);
  reg [2:0] y;
  always @(*)
    case (four)
      4'b0100, 4'b1011: y = 3'd0;
      4'b1001:          y = k28_negative ? 3'd6 : 3'd1;
      4'b0101:          y = k28_negative ? 3'd5 : 3'd2;
      4'b0011, 4'b1100: y = 3'd3;
      4'b0010, 4'b1101: y = 3'd4;
      4'b1010:          y = k28_negative ? 3'd2 : 3'd5;
      4'b0110:          y = k28_negative ? 3'd1 : 3'd6;
      default:          y = 3'd7;
    endcase

  assign data = {y, x};
  // Take K.x.7 straight from the 6b forms of x = 23, 27, 29 and 30
  wire control_six = six == 6'b111010 || six == 6'b000101 || six == 6'b110110 ||
                     six == 6'b001001 || six == 6'b101110 || six == 6'b010001 ||
                     six == 6'b011110 || six == 6'b100001;

  assign k = k28 || (alternate && control_six);

endmodule

// Running disparity after a code. It follows the received sub-blocks, as
// Clause 36 does, so a bad code still leaves a defined disparity.
module dec_8b10b_disparity (
  input  wire [9:0] code,
  input  wire       disparity_in,
  output wire       disparity_out
);

  wire [5:0] six = {code[0], code[1], code[2], code[3], code[4], code[5]};
  wire [3:0] four = {code[6], code[7], code[8], code[9]};

  function [2:0] ones(input [5:0] bits);
    ones = {2'b00, bits[0]} + {2'b00, bits[1]} + {2'b00, bits[2]} +
           {2'b00, bits[3]} + {2'b00, bits[4]} + {2'b00, bits[5]};
  endfunction

  wire [2:0] six_ones = ones(six);
  wire [2:0] four_ones = ones({2'b00, four});
  wire disparity_middle = (six_ones > 3'd3 || six == 6'b000111) ? 1'b1 :
                          (six_ones < 3'd3 || six == 6'b111000) ? 1'b0 : disparity_in;
  assign disparity_out = (four_ones > 3'd2 || four == 4'b0011) ? 1'b1 :
                         (four_ones < 3'd2 || four == 4'b1100) ? 1'b0 : disparity_middle;

endmodule

/* verilator lint_on DECLFILENAME */
