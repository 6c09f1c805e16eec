// Ethernet receive MAC
module mac_rx #(
  parameter MAX_LENGTH = 2000,
  parameter MIN_LENGTH = 64
) (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        flush,
  input  wire        rx_dv,
  input  wire        rx_er,
  input  wire [7:0]  rx_data,
  output wire        word_valid,
  output wire [35:0] word_data,
  input  wire        word_ready
);

  localparam [7:0]  PREAMBLE = 8'h55;
  localparam [7:0]  SFD = 8'hd5;
  localparam [31:0] CRC_RESIDUE = 32'hdebb20e3;

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] DATA = 2'd1;
  localparam [1:0] SKIP = 2'd2;

  function [31:0] crc_next(input [31:0] crc, input [7:0] data);
    integer i;
    reg [31:0] value;
    begin
      value = crc ^ {24'd0, data};
      for (i = 0; i < 8; i = i + 1)
        value = value[0] ? (value >> 1) ^ 32'hedb88320 : value >> 1;
      crc_next = value;
    end
  endfunction

  reg  [1:0]  state;
  reg  [31:0] crc;
  reg  [10:0] length;
  reg  [31:0] word;
  reg  [2:0]  fill;
  reg         line_error;
  reg         error_owed;

  // Flags of the fields, each loaded with its field, so that the word and
  // frame decisions start from flops instead of the compares
  reg         length_full;
  reg         length_short;
  reg         fill_started;
  reg         fill_full;
  reg         crc_good;

  wire byte_in = rx_dv & (state == DATA);
  wire frame_end = ~rx_dv & (state == DATA) & fill_started;
  wire oversize = byte_in & length_full;
  wire word_done = byte_in & fill_full & ~oversize;
  wire frame_bad = line_error | ~crc_good | length_short;
  wire [31:0] crc_updated = crc_next(crc, rx_data);
  wire owed_after = error_owed & ~word_ready;

  // Pick the word to send
  reg        emit;
  reg [35:0] emit_word;
  reg [31:0] last_data;

  always @(*) begin
    case (fill)
      3'd1:    last_data = {word[7:0], 24'd0};
      3'd2:    last_data = {word[15:0], 16'd0};
      3'd3:    last_data = {word[23:0], 8'd0};
      default: last_data = word;
    endcase

    emit = 1'b1;
    if (word_done)
      emit_word = {2'b00, 2'd3, word};
    else if (oversize)
      emit_word = {2'b11, fill[1:0] - 2'd1, last_data};
    else if (frame_end)
      emit_word = {1'b1, frame_bad, fill[1:0] - 2'd1, last_data};
    else begin
      emit = error_owed;
      emit_word = {2'b11, 2'd3, 32'd0};
    end
  end

  assign word_valid = emit & word_ready;
  assign word_data = emit_word;

  // Leave reset through SKIP so that a frame already under way is not
  // taken up in its middle
  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      state <= SKIP;
      error_owed <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (rx_dv) begin
            if (rx_er || (rx_data != PREAMBLE && rx_data != SFD))
              state <= SKIP;
            else if (rx_data == SFD)
              state <= owed_after ? SKIP : DATA;
          end

        DATA:
          if (!rx_dv)
            state <= IDLE;
          else if (oversize)
            state <= SKIP;

        default:
          if (!rx_dv)
            state <= IDLE;
      endcase

      // Drop the rest of a frame whose head a core-side reset has flushed, with no error
      // word, because the core holds nothing of it
      if (flush) begin
        state <= SKIP;
        error_owed <= 1'b0;
      end else if (emit && !word_ready) begin
        // Drop the rest of a frame that finds no space and owe its error word
        error_owed <= 1'b1;
        if (word_done)
          state <= SKIP;
      end else if (error_owed && word_ready && !word_done && !oversize && !frame_end)
        error_owed <= 1'b0;
    end

  // Accumulate the frame without reset. Every field starts again in IDLE,
  // and reset leaves the MAC in SKIP, which always passes through IDLE.
  always @(posedge clk)
    if (state == IDLE && rx_dv) begin
      crc <= 32'hffffffff;
      length <= 11'd0;
      fill <= 3'd0;
      line_error <= 1'b0;
      crc_good <= 1'b0;
      length_full <= MAX_LENGTH == 0;
      length_short <= MIN_LENGTH > 0;
      fill_started <= 1'b0;
      fill_full <= 1'b0;
    end else if (state == DATA && rx_dv && !oversize) begin
      crc <= crc_updated;
      length <= length + 1'b1;
      word <= {word[23:0], rx_data};
      fill <= word_done ? 3'd1 : fill + 1'b1;
      line_error <= line_error | rx_er;
      crc_good <= crc_updated == CRC_RESIDUE;
      length_full <= length == MAX_LENGTH - 1;
      length_short <= length < MIN_LENGTH - 1;
      fill_started <= 1'b1;
      fill_full <= !word_done && fill == 3'd3;
    end

endmodule
