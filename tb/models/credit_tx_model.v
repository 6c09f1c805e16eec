// Credit link far-end transmitter model

`timescale 1ps / 1ps

module credit_tx_model #(
  parameter integer UNIT_INTERVAL = 1667,
  parameter integer CLOCK_OFFSET = 0,
  parameter integer DATA_INVALID = 0,
  parameter         NAME = "credit_tx"
) (
  output reg [1:0] lane_out,
  output reg       clock_out
);

  localparam K28_5 = 9'h1bc;
  localparam K27_7 = 9'h1fb;
  localparam K28_0 = 9'h11c;

  // Roles of a lane character, for the lane slip tasks
  localparam ROLE_IDLE = 0;
  localparam ROLE_START = 1;
  localparam ROLE_AFTER = 6;
  localparam ROLE_INSERTED = 7;

  // Messages waiting: bytes 0 to 7, byte 0 in bits 63:56
  reg [63:0] waiting [0:63];
  integer    waiting_head;
  integer    waiting_count;
  reg        clock_running;
  integer    garbage_columns;
  reg        slip_request;
  integer    messages_sent;
  integer    column;
  reg        just_sent;
  integer    lane;
  integer    bit_index;
  reg [63:0] current;
  reg [9:0]  outgoing [0:1];
  reg [1:0]  next_bit;
  reg        clock_level;
  integer    clock_offset;
  integer    data_invalid;

  // Characters made but not yet sent on each lane, oldest first, with
  // their role (data column n is role n + 1) and message number. A lane
  // that holds more than the other runs that many characters late.
  reg [8:0]  held_character [0:1][0:15];
  reg [2:0]  held_role [0:1][0:15];
  integer    held_message [0:1][0:15];
  integer    held_count [0:1];
  integer    held_message_characters;
  integer    messages_started;
  reg [8:0]  new_character [0:1];
  reg [2:0]  new_role;
  integer    entry;

  // What each lane sends in this column
  reg [2:0]  sent_role [0:1];
  integer    sent_message [0:1];

  // Lane slips armed by the testbench, and the messages they hit
  integer    insert_left [0:1];
  reg [2:0]  insert_role [0:1];
  integer    inserted_message [0:1];
  reg        bit_slip_armed [0:1];
  reg [2:0]  bit_slip_role [0:1];
  integer    bit_slipped_message [0:1];
  integer    bit_lag [0:1];
  reg        lag_step [0:1];
  reg [31:0] bit_history [0:1];
  integer    withhold_columns [0:1];
  integer    withhold_left [0:1];
  integer    withheld_message [0:1];
  integer    resume_state [0:1];
  integer    resumed_message [0:1];
  integer    pause_columns;

  // Bit errors armed by the testbench, the message each hit and the
  // character that followed it on the lane
  reg        flip_armed [0:1];
  reg [2:0]  flip_role [0:1];
  reg [9:0]  flip_code [0:1];
  integer    flip_bit_number [0:1];
  reg        flip_follows [0:1];
  integer    flipped_message [0:1];
  reg [9:0]  follower_code [0:1];
  reg [2:0]  follower_role [0:1];
  integer    follower_message [0:1];
  integer    flips [0:1];

  // Bit slips followed through the receiver's framing rule. A lane that
  // slips keeps its old boundary, where no comma comes, for 16 characters
  // after its last comma there, and aligns again at the next comma. The
  // slip costs the messages from the first one with a character sent after
  // it up to the one before the first start after that comma.
  integer    since_comma [0:1];
  integer    slip_state [0:1];
  reg        slip_pending [0:1];
  reg        slip_starts [0:1];
  reg [2:0]  slipped_role [0:1];
  integer    misframed_characters [0:1];
  integer    first_misframed_message [0:1];
  integer    realigned_message [0:1];

  // Encoders, one per lane
  reg  [8:0] character [0:1];
  reg  [1:0] disparity;
  wire [9:0] code [0:1];
  wire [1:0] next_disparity;

  genvar lane_number;
  generate
    for (lane_number = 0; lane_number < 2; lane_number = lane_number + 1) begin : encoders
      enc_8b10b encoder (
        .data(character[lane_number][7:0]), .k(character[lane_number][8]),
        .disparity_in(disparity[lane_number]),
        .code(code[lane_number]), .disparity_out(next_disparity[lane_number]));
    end
  endgenerate

  function [7:0] crc8(input [55:0] bytes);
    integer bit_index;
    reg [7:0] remainder;
    begin
      remainder = 8'd0;
      for (bit_index = 55; bit_index >= 0; bit_index = bit_index - 1)
        remainder = {remainder[6:0], 1'b0} ^
                    ((remainder[7] ^ bytes[bit_index]) ? 8'h07 : 8'h00);
      crc8 = remainder;
    end
  endfunction

  // Queue eight message bytes as given, CRC included
  task send_bytes(input [63:0] bytes);
    begin
      wait (waiting_count < 64);
      waiting[(waiting_head + waiting_count) % 64] = bytes;
      waiting_count = waiting_count + 1;
    end
  endtask

  // Send a message with the restarted flag in byte 1, bit 6
  task send_message_restarted(input [7:0] epoch, input synced, input restarted,
                              input [1:0] traffic_class, input [5:0] card, input [15:0] limit);
    reg [55:0] body;
    begin
      body = {epoch, synced, restarted, 4'd0, traffic_class, 2'd0, card, limit, 16'd0};
      send_bytes({body, crc8(body)});
    end
  endtask

  task send_message(input [7:0] epoch, input synced, input [1:0] traffic_class,
                    input [5:0] card, input [15:0] limit);
    send_message_restarted(epoch, synced, 1'b0, traffic_class, card, limit);
  endtask

  // Set the clock-to-data offset and the invalid time after each data
  // edge, both in ps and below one unit interval
  task set_timing(input integer offset, input integer invalid);
    begin
      clock_offset = offset;
      data_invalid = invalid;
    end
  endtask

  // Toggle the forwarded clock, clock_offset ps after the data edge
  task toggle_clock;
    if (clock_running) begin
      clock_level = !clock_level;
      if (clock_offset == 0)
        clock_out = clock_level;
      else
        clock_out <= #(clock_offset) clock_level;
    end
  endtask

  // Send a message whose CRC is wrong in one bit
  task send_message_bad_crc(input [7:0] epoch, input synced, input [1:0] traffic_class,
                            input [5:0] card, input [15:0] limit);
    reg [55:0] body;
    begin
      body = {epoch, synced, 5'd0, traffic_class, 2'd0, card, limit, 16'd0};
      send_bytes({body, crc8(body) ^ 8'h01});
    end
  endtask

  // Send a message whose CRC is taken before one bit of its limit's low
  // byte (byte 4) is inverted, as a bit error on the line that leaves the
  // characters valid
  task send_message_limit_error(input [7:0] epoch, input synced, input restarted,
                                input [1:0] traffic_class, input [5:0] card, input [15:0] limit,
                                input [2:0] bit_number);
    reg [55:0] body;
    begin
      body = {epoch, synced, restarted, 4'd0, traffic_class, 2'd0, card, limit, 16'd0};
      send_bytes({body ^ (56'd1 << (16 + bit_number)), crc8(body)});
    end
  endtask

  task wait_idle;
    begin
      wait (waiting_count == 0 && column == 0 && held_message_characters == 0);
      #(20 * UNIT_INTERVAL);
    end
  endtask

  task stop_clock;
    clock_running = 1'b0;
  endtask

  task start_clock;
    clock_running = 1'b1;
  endtask

  // Replace columns by a pattern with no comma and no valid code
  task send_garbage(input integer columns);
    garbage_columns = columns;
  endtask

  // Repeat one bit on both lanes, which moves the character boundary
  task slip_bit;
    slip_request = 1'b1;
  endtask

  // Send extra K28.5 characters on one lane in front of its next character
  // of the given role, so that the lane runs that many characters later
  task slip_lane(input integer lane_number, input [2:0] role, input integer characters);
    begin
      inserted_message[lane_number] = -1;
      insert_role[lane_number] = role;
      insert_left[lane_number] = characters;
    end
  endtask

  // Repeat the last bit before the next character of the given role on one
  // lane, so that the lane runs one bit later from there on
  task slip_lane_bit(input integer lane_number, input [2:0] role);
    begin
      bit_slipped_message[lane_number] = -1;
      bit_slip_role[lane_number] = role;
      bit_slip_armed[lane_number] = 1'b1;
    end
  endtask

  // Invert one bit (0 is sent first) of the next character of a role on one
  // lane that goes out as the given code, as a single bit error on the line
  task flip_bit(input integer lane_number, input [2:0] role, input [9:0] sent_code,
                input integer bit_number);
    begin
      flipped_message[lane_number] = -1;
      follower_message[lane_number] = -1;
      flip_role[lane_number] = role;
      flip_code[lane_number] = sent_code;
      flip_bit_number[lane_number] = bit_number;
      flip_armed[lane_number] = 1'b1;
    end
  endtask

  // Send extra idle columns in front of the next message
  task delay_next_message(input integer columns);
    pause_columns = columns;
  endtask

  // Send K28.0 for every K28.5 on one lane for a number of columns, from
  // the idle column after the next message
  task withhold_commas(input integer lane_number, input integer columns);
    begin
      withheld_message[lane_number] = -1;
      resumed_message[lane_number] = -1;
      withhold_columns[lane_number] = columns;
    end
  endtask

  initial begin
    lane_out = 2'b00;
    clock_out = 1'b0;
    clock_level = 1'b0;
    clock_offset = CLOCK_OFFSET;
    data_invalid = DATA_INVALID;
    waiting_head = 0;
    waiting_count = 0;
    clock_running = 1'b1;
    garbage_columns = 0;
    slip_request = 1'b0;
    messages_sent = 0;
    disparity = 2'b00;
    character[0] = K28_5;
    character[1] = K28_5;
    current = 64'd0;
    column = 0;
    just_sent = 1'b0;
    held_message_characters = 0;
    messages_started = 0;
    pause_columns = 0;
    for (lane = 0; lane < 2; lane = lane + 1) begin
      held_count[lane] = 0;
      sent_role[lane] = ROLE_IDLE;
      sent_message[lane] = -1;
      insert_left[lane] = 0;
      insert_role[lane] = ROLE_IDLE;
      inserted_message[lane] = -1;
      bit_slip_armed[lane] = 1'b0;
      bit_slip_role[lane] = ROLE_IDLE;
      bit_slipped_message[lane] = -1;
      bit_lag[lane] = 0;
      lag_step[lane] = 1'b0;
      bit_history[lane] = 32'd0;
      withhold_columns[lane] = 0;
      withhold_left[lane] = 0;
      withheld_message[lane] = -1;
      resume_state[lane] = 0;
      resumed_message[lane] = -1;
      flip_armed[lane] = 1'b0;
      flip_role[lane] = ROLE_IDLE;
      flip_code[lane] = 10'd0;
      flip_bit_number[lane] = 0;
      flip_follows[lane] = 1'b0;
      flipped_message[lane] = -1;
      follower_code[lane] = 10'd0;
      follower_role[lane] = ROLE_IDLE;
      follower_message[lane] = -1;
      flips[lane] = 0;
      since_comma[lane] = 0;
      slip_state[lane] = 0;
      slip_pending[lane] = 1'b0;
      slip_starts[lane] = 1'b0;
      slipped_role[lane] = ROLE_IDLE;
      misframed_characters[lane] = 0;
      first_misframed_message[lane] = -1;
      realigned_message[lane] = -1;
    end
  end

  // Columns: idle, or a start column and four data columns, with at least
  // one idle column after each message. A column is made only when a lane
  // has sent everything it holds.
  always begin
    if (held_count[0] == 0 || held_count[1] == 0) begin
      if (column == 0 && waiting_count != 0 && !just_sent && pause_columns == 0) begin
        current = waiting[waiting_head];
        waiting_head = (waiting_head + 1) % 64;
        waiting_count = waiting_count - 1;
        messages_started = messages_started + 1;
        new_character[0] = K27_7;
        new_character[1] = K27_7;
        new_role = ROLE_START;
        column = 1;
      end else if (column != 0) begin
        new_character[0] = {1'b0, current[63:56]};
        new_character[1] = {1'b0, current[55:48]};
        new_role = column + 1;
        current = {current[47:0], 16'd0};
        column = (column == 4) ? 0 : column + 1;
        if (column == 0) begin
          messages_sent = messages_sent + 1;
          just_sent = 1'b1;
        end
      end else begin
        new_character[0] = K28_5;
        new_character[1] = K28_5;
        new_role = just_sent ? ROLE_AFTER : ROLE_IDLE;
        if (!just_sent && waiting_count != 0 && pause_columns != 0)
          pause_columns = pause_columns - 1;
        just_sent = 1'b0;
      end

      // Hold the column on both lanes
      for (lane = 0; lane < 2; lane = lane + 1) begin
        held_character[lane][held_count[lane]] = new_character[lane];
        held_role[lane][held_count[lane]] = new_role;
        held_message[lane][held_count[lane]] = messages_started - 1;
        held_count[lane] = held_count[lane] + 1;
        if (new_role >= ROLE_START && new_role < ROLE_AFTER)
          held_message_characters = held_message_characters + 1;
      end
    end

    // Send an inserted K28.5 or the oldest character held on each lane
    for (lane = 0; lane < 2; lane = lane + 1) begin
      if (insert_left[lane] != 0 && held_role[lane][0] == insert_role[lane]) begin
        character[lane] = K28_5;
        sent_role[lane] = ROLE_INSERTED;
        sent_message[lane] = held_message[lane][0];
        inserted_message[lane] = held_message[lane][0];
        insert_left[lane] = insert_left[lane] - 1;
      end else begin
        character[lane] = held_character[lane][0];
        sent_role[lane] = held_role[lane][0];
        sent_message[lane] = held_message[lane][0];
        if (held_role[lane][0] >= ROLE_START && held_role[lane][0] < ROLE_AFTER)
          held_message_characters = held_message_characters - 1;
        for (entry = 0; entry < 15; entry = entry + 1) begin
          held_character[lane][entry] = held_character[lane][entry + 1];
          held_role[lane][entry] = held_role[lane][entry + 1];
          held_message[lane][entry] = held_message[lane][entry + 1];
        end
        held_count[lane] = held_count[lane] - 1;
      end

      // Move the lane one bit later from this character on
      if (bit_slip_armed[lane] && sent_role[lane] == bit_slip_role[lane]) begin
        lag_step[lane] = 1'b1;
        bit_slipped_message[lane] = sent_message[lane];
        bit_slip_armed[lane] = 1'b0;
        slip_starts[lane] = 1'b1;
      end
      if (slip_pending[lane]) begin
        slip_pending[lane] = 1'b0;
        slip_starts[lane] = 1'b1;
      end

      // Withhold commas from the idle column after a message, then note
      // the first message that starts after a comma again
      if (withhold_columns[lane] != 0 && sent_role[lane] == ROLE_AFTER) begin
        withhold_left[lane] = withhold_columns[lane];
        withheld_message[lane] = sent_message[lane];
        withhold_columns[lane] = 0;
      end
      if (withhold_left[lane] != 0) begin
        if (character[lane] == K28_5)
          character[lane] = K28_0;
        withhold_left[lane] = withhold_left[lane] - 1;
        if (withhold_left[lane] == 0)
          resume_state[lane] = 1;
      end else if (resume_state[lane] == 1 && character[lane] == K28_5) begin
        resume_state[lane] = 2;
      end else if (resume_state[lane] == 2 && sent_role[lane] == ROLE_START) begin
        resumed_message[lane] = sent_message[lane];
        resume_state[lane] = 0;
      end

      // Follow a bit slip from its first late character
      if (slip_starts[lane]) begin
        slip_starts[lane] = 1'b0;
        slip_state[lane] = 1;
        slipped_role[lane] = sent_role[lane];
        misframed_characters[lane] = 16 - since_comma[lane];
        first_misframed_message[lane] = -1;
        realigned_message[lane] = -1;
      end
      if (slip_state[lane] == 1 && first_misframed_message[lane] < 0 &&
          sent_role[lane] >= ROLE_START && sent_role[lane] < ROLE_AFTER)
        first_misframed_message[lane] = sent_message[lane];
      if (slip_state[lane] != 1 && character[lane] == K28_5) begin
        since_comma[lane] = 0;
        if (slip_state[lane] == 2)
          slip_state[lane] = 3;
      end else begin
        since_comma[lane] = since_comma[lane] + 1;
        if (slip_state[lane] == 1 && since_comma[lane] == 16)
          slip_state[lane] = 2;
        else if (slip_state[lane] == 3 && sent_role[lane] == ROLE_START) begin
          realigned_message[lane] = sent_message[lane];
          slip_state[lane] = 0;
        end
      end
    end

    #1;
    for (lane = 0; lane < 2; lane = lane + 1) begin
      outgoing[lane] = (garbage_columns != 0) ? 10'b1100110011 : code[lane];
      if (garbage_columns == 0)
        disparity[lane] = next_disparity[lane];

      // Invert the armed bit, and note the next character after it
      if (flip_follows[lane]) begin
        follower_code[lane] = outgoing[lane];
        follower_role[lane] = sent_role[lane];
        follower_message[lane] = sent_message[lane];
        flip_follows[lane] = 1'b0;
      end
      if (flip_armed[lane] && garbage_columns == 0 && sent_role[lane] == flip_role[lane] &&
          outgoing[lane] == flip_code[lane]) begin
        outgoing[lane] = outgoing[lane] ^ (10'd1 << flip_bit_number[lane]);
        flipped_message[lane] = sent_message[lane];
        flip_armed[lane] = 1'b0;
        flip_follows[lane] = 1'b1;
        flips[lane] = flips[lane] + 1;
      end
    end
    if (garbage_columns != 0)
      garbage_columns = garbage_columns - 1;

    // Send bit a first. A lane that changes carries random bits for
    // data_invalid ps first, and the clock edge follows the data edge by
    // clock_offset ps.
    for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1) begin
      for (lane = 0; lane < 2; lane = lane + 1) begin
        bit_history[lane] = {bit_history[lane][30:0], outgoing[lane][bit_index]};

        // Repeat the last bit of the character before, which a lane that
        // already runs late sends this many bits into the slot
        if (lag_step[lane] && bit_index == bit_lag[lane]) begin
          bit_lag[lane] = bit_lag[lane] + 1;
          lag_step[lane] = 1'b0;
        end
        next_bit[lane] = bit_history[lane][bit_lag[lane]];
      end
      toggle_clock;
      if (data_invalid != 0) begin
        for (lane = 0; lane < 2; lane = lane + 1)
          if (next_bit[lane] != lane_out[lane])
            lane_out[lane] = $random;
        #(data_invalid);
      end
      lane_out = next_bit;
      if (bit_index == 9 && slip_request) begin
        #(UNIT_INTERVAL - data_invalid);
        toggle_clock;
        slip_request = 1'b0;
        slip_pending[0] = 1'b1;
        slip_pending[1] = 1'b1;
        #(UNIT_INTERVAL - 1);
      end else begin
        #((bit_index == 9 ? UNIT_INTERVAL - 1 : UNIT_INTERVAL) - data_invalid);
      end
    end
  end

endmodule
