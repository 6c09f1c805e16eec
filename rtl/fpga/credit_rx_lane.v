// Credit link lane receiver

module credit_rx_lane #(
  parameter COMMA_TIMEOUT = 16
) (
  input  wire       crd_sclk,
  input  wire       crd_eclk,
  input  wire       crd_reset_n,
  input  wire       lane_in,
  input  wire       delay_load_n,
  input  wire       delay_move,
  input  wire       delay_direction,

  output reg        character_valid,
  output reg  [7:0] character_data,
  output reg        character_k,
  output reg        character_error,
  output reg  [1:0] character_offset,
  output wire       slipped,
  output reg        aligned
);

  // Delay the lane by the taps that the training sets. CFLAG stays
  // unconnected, because the timing database has no arc for it.
  wire delayed;

  /* verilator lint_off PINCONNECTEMPTY */
  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) input_delay (
    .A(lane_in), .LOADN(delay_load_n), .MOVE(delay_move), .DIRECTION(delay_direction),
    .Z(delayed), .CFLAG());
  /* verilator lint_on PINCONNECTEMPTY */

  // Four bits per SCLK cycle, Q0 received first
  wire [3:0] word;

  IDDRX2F deserializer (
    .D(delayed), .SCLK(crd_sclk), .ECLK(crd_eclk), .RST(!crd_reset_n), .ALIGNWD(1'b0),
    .Q0(word[0]), .Q1(word[1]), .Q2(word[2]), .Q3(word[3]));

  // Bit history, oldest in the lowest bit, numbered as in a 24-bit window
  // of which only the top 17 bits are needed. The top `unused` bits are not
  // yet taken.
  reg [23:7] history;
  reg [3:0]  unused;
  reg [9:0]  code;
  reg        code_valid;
  reg        code_slipped;

  // Look for a comma at each offset (11 to 14) where a whole character can
  // start. The flags are found from the incoming word a cycle early, to
  // keep the slip decision short.
  wire [23:7] history_next = {word, history[23:11]};
  wire [3:0]  comma_next;
  wire [9:0]  candidate [0:3];
  reg         take_valid;
  reg         take_slipped;

  // Yosys 0.69 fails an assertion when it extracts this as a state machine
  (* fsm_encoding = "none" *) reg [1:0] take_index;
  reg  [3:0]  comma_at;

  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : offsets
      assign comma_next[index] = history_next[11 + index +: 7] == 7'b1111100 ||
                                 history_next[11 + index +: 7] == 7'b0000011;
      assign candidate[index] = history[7 + index +: 10];
    end
  endgenerate

  // Find the offset of the next character, when it is whole
  reg       whole;
  reg [1:0] whole_index;
  always @(*)
    case (unused)
      4'd13:   {whole, whole_index} = 3'b1_00;
      4'd12:   {whole, whole_index} = 3'b1_01;
      4'd11:   {whole, whole_index} = 3'b1_10;
      4'd10:   {whole, whole_index} = 3'b1_11;
      default: {whole, whole_index} = 3'b0_00;
    endcase

  // Slip to a comma off the current boundary only while the lane is not
  // framed or its boundary is not yet confirmed by a comma found at it. A
  // confirmed lane ignores commas elsewhere, because one bit error can form
  // one there.
  reg        framed;
  reg        reframe;
  reg [2:0]  move_hold;
  reg [4:0]  since_comma;
  reg        take_aligned;
  wire       may_slip = !framed || reframe;
  wire [3:0] expected = (framed && whole) ? (4'b0001 << whole_index) : 4'b0000;
  wire       take_is_comma = |(expected & comma_at);
  wire [3:0] slip_at = may_slip ? comma_at & ~expected : 4'b0000;
  wire       slip = |slip_at;
  wire [1:0] slip_index = slip_at[3] ? 2'd3 : slip_at[2] ? 2'd2 : slip_at[1] ? 2'd1 : 2'd0;

  // Decide which character to take, then take it a cycle later, four bits
  // further down the history, to keep the decision off the data path. The
  // lane is framed from the comma that it slips to, and it still takes the
  // 16th character after its last comma before the framing is dropped.
  always @(posedge crd_sclk or negedge crd_reset_n)
    if (!crd_reset_n) begin
      history <= 17'd0;
      comma_at <= 4'd0;
      unused <= 4'd4;
      framed <= 1'b0;
      reframe <= 1'b0;
      move_hold <= 3'd0;
      since_comma <= 5'd0;
      take_valid <= 1'b0;
      take_slipped <= 1'b0;
      take_aligned <= 1'b0;
      take_index <= 2'd0;
      code_valid <= 1'b0;
      code_slipped <= 1'b0;
    end else begin
      history <= history_next;
      comma_at <= comma_next;

      // Ask for a confirming comma after each slip and each delay move, and
      // let the bits sampled before a move leave the window first
      if (!delay_load_n || delay_move) begin
        reframe <= 1'b1;
        move_hold <= 3'd7;
      end else if (move_hold != 3'd0) begin
        move_hold <= move_hold - 3'd1;
      end else if (slip) begin
        reframe <= 1'b1;
      end else if (take_is_comma) begin
        reframe <= 1'b0;
      end
      take_valid <= 1'b0;
      take_slipped <= 1'b0;
      take_aligned <= slip || framed;
      if (slip) begin
        take_valid <= 1'b1;
        take_slipped <= 1'b1;
        take_index <= slip_index;
        unused <= 4'd7 - {2'b00, slip_index};
        framed <= 1'b1;
        since_comma <= 5'd0;
      end else if (whole) begin
        take_valid <= framed;
        take_index <= whole_index;
        unused <= unused - 4'd6;
        if (framed) begin
          if (take_is_comma)
            since_comma <= 5'd0;
          else if (since_comma == COMMA_TIMEOUT - 1)
            framed <= 1'b0;
          else
            since_comma <= since_comma + 5'd1;
        end
      end else begin
        unused <= unused + 4'd4;
      end

      code_valid <= take_valid;
      code_slipped <= take_slipped;
    end

  assign slipped = code_slipped;

  // Take the code, qualified by code_valid
  always @(posedge crd_sclk)
    code <= candidate[take_index];

  // Running disparity, taken from the comma after a slip
  reg        disparity;
  wire       disparity_before = code_slipped ? code[0] : disparity;
  wire       disparity_after;
  wire [7:0] lookup_data;
  wire       lookup_k;

  dec_8b10b_disparity running (
    .code(code), .disparity_in(disparity_before), .disparity_out(disparity_after));

  (* keep_hierarchy *) dec_8b10b_lookup lookup (.code(code), .data(lookup_data), .k(lookup_k));

  // Check the code over three stages: decode, encoder tables, both codes.
  // A code is valid at a disparity exactly when the encoder gives it back.
  reg        decoded_valid;
  reg [9:0]  decoded_code;
  reg [7:0]  decoded_data;
  reg        decoded_k;
  reg        decoded_disparity;
  reg        parts_valid;
  reg [9:0]  parts_code;
  reg [7:0]  parts_data;
  reg        parts_k;
  reg        parts_disparity;
  reg [19:0] parts;
  reg        encoded_valid;
  reg [9:0]  encoded_code;
  reg [7:0]  encoded_data;
  reg        encoded_k;
  reg        encoded_disparity;
  reg [9:0]  encoded_negative;
  reg [9:0]  encoded_positive;
  wire [19:0] lookup_parts;
  wire [9:0] select_negative;
  wire [9:0] select_positive;
  wire       unused_negative;
  wire       unused_positive;

  (* keep_hierarchy *) enc_8b10b_lookup encoder_lookup (
    .data(decoded_data), .k(decoded_k), .parts(lookup_parts));

  enc_8b10b_select encoder_negative (
    .parts(parts), .disparity_in(1'b0),
    .code(select_negative), .disparity_out(unused_negative));

  enc_8b10b_select encoder_positive (
    .parts(parts), .disparity_in(1'b1),
    .code(select_positive), .disparity_out(unused_positive));

  wire valid_negative = encoded_code == encoded_negative;
  wire valid_positive = encoded_code == encoded_positive;
  wire code_error = !valid_negative && !valid_positive;
  wire disparity_error = encoded_disparity ? !valid_positive : !valid_negative;

  // Carry the framing and the bit offset along with each character, so
  // that aligned rises with the first character and falls after the last
  reg       code_aligned;
  reg       decoded_aligned;
  reg       parts_aligned;
  reg       encoded_aligned;
  reg [1:0] code_offset;
  reg [1:0] decoded_offset;
  reg [1:0] parts_offset;
  reg [1:0] encoded_offset;

  // Reset only the disparity, the valid and the framing flags
  always @(posedge crd_sclk or negedge crd_reset_n)
    if (!crd_reset_n) begin
      disparity <= 1'b0;
      decoded_valid <= 1'b0;
      parts_valid <= 1'b0;
      encoded_valid <= 1'b0;
      character_valid <= 1'b0;
      code_aligned <= 1'b0;
      decoded_aligned <= 1'b0;
      parts_aligned <= 1'b0;
      encoded_aligned <= 1'b0;
      aligned <= 1'b0;
    end else begin
      if (code_valid)
        disparity <= disparity_after;
      decoded_valid <= code_valid;
      parts_valid <= decoded_valid;
      encoded_valid <= parts_valid;
      character_valid <= encoded_valid;
      code_aligned <= take_aligned;
      decoded_aligned <= code_aligned;
      parts_aligned <= decoded_aligned;
      encoded_aligned <= parts_aligned;
      aligned <= encoded_aligned;
    end

  always @(posedge crd_sclk) begin
    code_offset <= take_index;
    decoded_offset <= code_offset;
    parts_offset <= decoded_offset;
    encoded_offset <= parts_offset;
    character_offset <= encoded_offset;
  end

  always @(posedge crd_sclk) begin
    decoded_code <= code;
    decoded_data <= lookup_data;
    decoded_k <= lookup_k;
    decoded_disparity <= disparity_before;

    parts_code <= decoded_code;
    parts_data <= decoded_data;
    parts_k <= decoded_k;
    parts_disparity <= decoded_disparity;
    parts <= lookup_parts;

    encoded_code <= parts_code;
    encoded_data <= parts_data;
    encoded_k <= parts_k;
    encoded_disparity <= parts_disparity;
    encoded_negative <= select_negative;
    encoded_positive <= select_positive;

    character_data <= encoded_data;
    character_k <= encoded_k;
    character_error <= code_error || disparity_error;
  end

endmodule
