// Credit link receiver

module credit_rx #(
  parameter COMMA_TIMEOUT = 16,
  parameter CLOCK_TIMEOUT = 64,
  parameter TRAINING = 1,
  parameter MIN_RUN = 4
) (
  input  wire        crd_sclk,
  input  wire        crd_eclk,
  input  wire        crd_reset_n,
  input  wire [1:0]  lane_in,

  input  wire        core_clk,
  input  wire        core_reset_n,
  output wire        credit_valid,
  output wire [55:0] credit_data,
  output wire        credit_link_up,
  output reg         credit_error,
  output reg  [31:0] messages_bad,
  output wire [31:0] credit_training,

  input  wire        board_reset_n,
  input  wire        host_clk,
  input  wire        host_reset_n,
  output wire [31:0] messages_lost
);

  localparam K27_7 = 9'h1fb;

  // Copy the release once per lane and once for the deskew and parser, all
  // on the same edge, one cycle after crd_reset_n
  wire [1:0] lane_reset_n;
  wire       parser_reset_n;

  genvar region;
  generate
    for (region = 0; region < 3; region = region + 1) begin : reset_region
      // The kept-tap capture also samples the parser copy as data
      /* verilator lint_off SYNCASYNCNET */
      (* keep *) reg release_copy;
      /* verilator lint_on SYNCASYNCNET */

      (* keep *)
      always @(posedge crd_sclk or negedge crd_reset_n)
        if (!crd_reset_n)
          release_copy <= 1'b0;
        else
          release_copy <= 1'b1;

      if (region == 2) begin : parser
        assign parser_reset_n = release_copy;
      end else begin : lane
        assign lane_reset_n[region] = release_copy;
      end
    end
  endgenerate

  // Lanes
  wire [1:0] character_valid;
  wire [7:0] character_data [0:1];
  wire [1:0] character_k;
  wire [1:0] character_error;
  wire [1:0] character_offset [0:1];
  wire [1:0] lane_slipped;
  wire [1:0] lane_aligned;
  // The delay loads its tap at once, and the lanes also sample the load
  /* verilator lint_off SYNCASYNCNET */
  reg        delay_load_n;
  /* verilator lint_on SYNCASYNCNET */
  reg  [1:0] delay_move;

  genvar lane;
  generate
    for (lane = 0; lane < 2; lane = lane + 1) begin : lanes
      credit_rx_lane #(.COMMA_TIMEOUT(COMMA_TIMEOUT)) receiver (
        .crd_sclk(crd_sclk), .crd_eclk(crd_eclk), .crd_reset_n(lane_reset_n[lane]),
        .lane_in(lane_in[lane]),
        .delay_load_n(delay_load_n), .delay_move(delay_move[lane]), .delay_direction(1'b0),
        .character_valid(character_valid[lane]), .character_data(character_data[lane]),
        .character_k(character_k[lane]), .character_error(character_error[lane]),
        .character_offset(character_offset[lane]), .slipped(lane_slipped[lane]),
        .aligned(lane_aligned[lane]));
    end
  endgenerate

  // Sampling phase training. Sweep both lanes' delays together over 32
  // positions of 4 taps, judge each lane at each position, and then load
  // each lane's delay with the middle of its longest passing run, which
  // must hold MIN_RUN positions.
  //
  // After a domain reset or a loss of alignment, taps kept from an earlier
  // training are checked first at five positions from 8 taps below them to
  // 8 above, and kept when both lanes pass all of them. The taps survive the
  // domain reset because the PLL resets the domain whenever the far end's
  // clock stops, and only the board reset clears them.
  localparam POSITION_TAPS = 4;
  localparam CHECK_POSITIONS = 5;
  localparam [6:0] CHECK_SPAN = POSITION_TAPS * (CHECK_POSITIONS - 1) / 2;
  localparam SETTLE_CYCLES = 24;
  localparam OBSERVE_CYCLES = 48;
  localparam [9:0] RETRAIN_LAST = 10'd1023;
  localparam [9:0] ERROR_WINDOW_LAST = 10'd1023;
  localparam [2:0] ERROR_LIMIT = 3'd4;

  localparam [2:0] TRAIN_LOAD = 3'd0;
  localparam [2:0] TRAIN_SETTLE = 3'd1;
  localparam [2:0] TRAIN_OBSERVE = 3'd2;
  localparam [2:0] TRAIN_RECORD = 3'd3;
  localparam [2:0] TRAIN_STEP = 3'd4;
  localparam [2:0] TRAIN_CHOOSE = 3'd5;
  localparam [2:0] TRAIN_CENTER = 3'd6;
  localparam [2:0] TRAIN_DONE = 3'd7;

  reg [2:0] train_state;
  reg [8:0] train_timer;
  reg [4:0] position;
  reg       trained;
  reg       final_settle;
  reg [1:0] position_pass;
  reg [1:0] every_pass;
  reg [1:0] in_run;
  reg [4:0] run_first [0:1];
  reg [5:0] run_length [0:1];
  reg [1:0] run_longer;
  reg [1:0] run_at_least;
  reg [6:0] moves_left [0:1];
  reg [4:0] best_first [0:1];
  reg [5:0] best_length [0:1];
  reg [6:0] chosen_tap [0:1];
  reg [5:0] chosen_window [0:1];
  reg [9:0] unaligned_cycles [0:1];
  reg [9:0] error_window;
  reg [2:0] error_count [0:1];
  reg       check_first;
  reg       checking;
  reg [1:0] check_pass;
  reg [1:0] check_low;
  reg       taps_checked;
  integer   train_lane;

  // Taps of the last training, on the board reset alone
  wire      crd_count_reset_n;
  wire      kept;
  wire [6:0] kept_tap [0:1];
  wire [5:0] kept_window [0:1];

  // Note a lane that has a run to take its tap from
  wire [1:0] choice_found = {every_pass[1] || best_length[1] >= MIN_RUN,
                             every_pass[0] || best_length[0] >= MIN_RUN};
  wire [1:0] new_error = character_valid & character_error;

  always @(posedge crd_sclk or negedge parser_reset_n)
    if (!parser_reset_n) begin
      train_state <= TRAINING ? TRAIN_LOAD : TRAIN_DONE;
      train_timer <= 9'd0;
      position <= 5'd0;
      trained <= !TRAINING;
      final_settle <= 1'b0;
      check_first <= 1'b1;
      checking <= 1'b0;
      check_pass <= 2'b00;
      check_low <= 2'b00;
      taps_checked <= 1'b0;
      delay_load_n <= 1'b1;
      delay_move <= 2'b00;
      position_pass <= 2'b00;
      every_pass <= 2'b00;
      in_run <= 2'b00;
      for (train_lane = 0; train_lane < 2; train_lane = train_lane + 1) begin
        run_first[train_lane] <= 5'd0;
        run_length[train_lane] <= 6'd0;
        moves_left[train_lane] <= 7'd0;
        best_first[train_lane] <= 5'd0;
        best_length[train_lane] <= 6'd0;
        chosen_tap[train_lane] <= 7'd0;
        chosen_window[train_lane] <= 6'd0;
        unaligned_cycles[train_lane] <= 10'd0;
        error_count[train_lane] <= 3'd0;
      end
      error_window <= 10'd0;
    end else begin
      train_timer <= train_timer + 9'd1;
      delay_move <= 2'b00;

      // Compare each open run with the best one a cycle ahead, from flops,
      // both as it stands and one position longer
      for (train_lane = 0; train_lane < 2; train_lane = train_lane + 1) begin
        run_longer[train_lane] <= in_run[train_lane] && run_length[train_lane] > best_length[train_lane];
        run_at_least[train_lane] <= in_run[train_lane] ? run_length[train_lane] >= best_length[train_lane]
                                                       : best_length[train_lane] == 6'd0;
      end

      case (train_state)
        // Load tap 0 into both delays
        TRAIN_LOAD: begin
          trained <= 1'b0;
          delay_load_n <= train_timer >= 9'd3;
          position <= 5'd0;
          every_pass <= 2'b11;
          in_run <= 2'b00;
          best_length[0] <= 6'd0;
          best_length[1] <= 6'd0;
          error_count[0] <= 3'd0;
          error_count[1] <= 3'd0;
          taps_checked <= 1'b0;
          check_pass <= 2'b11;
          if (train_timer == 9'd3) begin
            train_state <= check_first && kept ? TRAIN_CENTER : TRAIN_SETTLE;
            checking <= check_first && kept;
            check_first <= 1'b0;
            train_timer <= 9'd0;
          end
        end

        // Let each lane find a comma at the new position
        TRAIN_SETTLE: begin
          position_pass <= 2'b11;
          if (train_timer == SETTLE_CYCLES - 1) begin
            train_state <= final_settle ? TRAIN_DONE : TRAIN_OBSERVE;
            trained <= final_settle;
            final_settle <= 1'b0;
            train_timer <= 9'd0;
          end
        end

        // Fail a lane that leaves alignment, slips or takes a bad code
        TRAIN_OBSERVE: begin
          for (train_lane = 0; train_lane < 2; train_lane = train_lane + 1)
            if (!lane_aligned[train_lane] || lane_slipped[train_lane] ||
                (character_valid[train_lane] && character_error[train_lane]))
              position_pass[train_lane] <= 1'b0;
          if (train_timer == OBSERVE_CYCLES - 1)
            train_state <= TRAIN_RECORD;
        end

        // Open or close each lane's run of passing positions, and close a
        // run that reaches the last position
        TRAIN_RECORD: begin
          for (train_lane = 0; train_lane < 2; train_lane = train_lane + 1)
            if (checking) begin
              check_pass[train_lane] <= check_pass[train_lane] && position_pass[train_lane];
            end else if (position_pass[train_lane]) begin
              in_run[train_lane] <= 1'b1;
              run_length[train_lane] <= in_run[train_lane] ? run_length[train_lane] + 6'd1 : 6'd1;
              if (!in_run[train_lane])
                run_first[train_lane] <= position;
              if (position == 5'd31 && run_at_least[train_lane]) begin
                best_first[train_lane] <= in_run[train_lane] ? run_first[train_lane] : position;
                best_length[train_lane] <= in_run[train_lane] ? run_length[train_lane] + 6'd1 : 6'd1;
              end
            end else begin
              every_pass[train_lane] <= 1'b0;
              in_run[train_lane] <= 1'b0;
              if (run_longer[train_lane]) begin
                best_first[train_lane] <= run_first[train_lane];
                best_length[train_lane] <= run_length[train_lane];
              end
            end
          if (checking)
            train_state <= position == CHECK_POSITIONS - 1 ? TRAIN_CHOOSE : TRAIN_STEP;
          else
            train_state <= position == 5'd31 ? TRAIN_CHOOSE : TRAIN_STEP;
          position <= position + 5'd1;
          train_timer <= 9'd0;
        end

        // Move both delays up by four taps, one pulse every other cycle. A
        // lane whose lowest check position lies below tap 0 starts at its
        // second position and stays there for the first step.
        TRAIN_STEP: begin
          delay_move <= {2{train_timer[0] == 1'b0 && train_timer < 2 * POSITION_TAPS}} &
                        ~({2{checking && position == 5'd1}} & check_low);
          if (train_timer == 2 * POSITION_TAPS - 1) begin
            train_state <= TRAIN_SETTLE;
            train_timer <= 9'd0;
          end
        end

        // Take the middle of the best run, or the middle of the range when
        // every position passed, and sweep again with the last taps kept
        // if a lane has neither
        TRAIN_CHOOSE: begin
          for (train_lane = 0; train_lane < 2; train_lane = train_lane + 1)
            if (checking) begin
              if (&check_pass) begin
                chosen_tap[train_lane] <= kept_tap[train_lane];
                chosen_window[train_lane] <= kept_window[train_lane];
              end
            end else if (&choice_found && every_pass[train_lane]) begin
              chosen_tap[train_lane] <= 7'd64;
              chosen_window[train_lane] <= 6'd32;
            end else if (&choice_found) begin
              chosen_tap[train_lane] <= {best_first[train_lane], 2'b00} +
                                        {best_length[train_lane] - 6'd1, 1'b0};
              chosen_window[train_lane] <= best_length[train_lane];
            end
          if (checking)
            train_state <= &check_pass ? TRAIN_CENTER : TRAIN_LOAD;
          else
            train_state <= &choice_found ? TRAIN_CENTER : TRAIN_LOAD;
          taps_checked <= checking && &check_pass;
          checking <= 1'b0;
          train_timer <= 9'd0;
        end

        // Load tap 0 again, then move each lane up to its chosen tap, or
        // to the first position of a check inside the delay. A sweep never
        // keeps a tap below 6, so only the lowest position can fall outside.
        TRAIN_CENTER: begin
          delay_load_n <= train_timer >= 9'd2;
          for (train_lane = 0; train_lane < 2; train_lane = train_lane + 1)
            if (train_timer == 9'd0) begin
              check_low[train_lane] <= checking && kept_tap[train_lane] < CHECK_SPAN;
              if (!checking)
                moves_left[train_lane] <= chosen_tap[train_lane];
              else if (kept_tap[train_lane] < CHECK_SPAN)
                moves_left[train_lane] <= kept_tap[train_lane] - CHECK_SPAN + POSITION_TAPS;
              else
                moves_left[train_lane] <= kept_tap[train_lane] - CHECK_SPAN;
            end else if (train_timer >= 9'd4 && train_timer[0] == 1'b0 && moves_left[train_lane] != 7'd0) begin
              delay_move[train_lane] <= 1'b1;
              moves_left[train_lane] <= moves_left[train_lane] - 7'd1;
            end
          if (train_timer == 9'd260) begin
            train_state <= TRAIN_SETTLE;
            final_settle <= !checking;
            train_timer <= 9'd0;
          end
        end

        // Train again after a lane stays out of alignment, or takes four
        // character errors inside one window
        default: begin
          error_window <= error_window + 10'd1;
          for (train_lane = 0; train_lane < 2; train_lane = train_lane + 1) begin
            if (lane_aligned[train_lane])
              unaligned_cycles[train_lane] <= 10'd0;
            else if (unaligned_cycles[train_lane] != RETRAIN_LAST)
              unaligned_cycles[train_lane] <= unaligned_cycles[train_lane] + 10'd1;
            if (error_window == ERROR_WINDOW_LAST)
              error_count[train_lane] <= {2'b00, new_error[train_lane]};
            else if (error_count[train_lane] != ERROR_LIMIT)
              error_count[train_lane] <= error_count[train_lane] + {2'b00, new_error[train_lane]};
          end
          if (TRAINING && (unaligned_cycles[0] == RETRAIN_LAST || unaligned_cycles[1] == RETRAIN_LAST ||
                           error_count[0] == ERROR_LIMIT || error_count[1] == ERROR_LIMIT)) begin
            train_state <= TRAIN_LOAD;
            trained <= 1'b0;
            check_first <= error_count[0] != ERROR_LIMIT && error_count[1] != ERROR_LIMIT;
            unaligned_cycles[0] <= 10'd0;
            unaligned_cycles[1] <= 10'd0;
            train_timer <= 9'd0;
          end
        end
      endcase
    end

  // Keep the taps of every training that ends. The crd_rx reset clears the
  // training logic at any point of the cycle, so the taps pass unreset
  // stages, and a reset as a training ends may leave the taps kept before.
  wire        training_ends = train_state == TRAIN_SETTLE && final_settle && train_timer == SETTLE_CYCLES - 1;
  wire [26:0] kept_set;

  keep_capture #(.WIDTH(27)) kept_capture (
    .clk(crd_sclk), .keep_reset_n(crd_count_reset_n), .domain_reset_n(parser_reset_n),
    .load(training_ends),
    .data({1'b1, chosen_window[1], chosen_window[0], chosen_tap[1], chosen_tap[0]}),
    .kept(kept_set));

  assign kept = kept_set[26];
  assign kept_window[1] = kept_set[25:20];
  assign kept_window[0] = kept_set[19:14];
  assign kept_tap[1] = kept_set[13:7];
  assign kept_tap[0] = kept_set[6:0];

  // Show the chosen taps and windows to the core clock
  wire [31:0] training_status = {trained, taps_checked, chosen_window[1], 2'b00, chosen_window[0],
                                 1'b0, chosen_tap[1], 1'b0, chosen_tap[0]};

  trace_status_sync #(.WIDTH(32)) training_crossing (
    .source_clk(crd_sclk), .source_reset_n(parser_reset_n), .source_data(training_status),
    .target_clk(core_clk), .target_reset_n(core_reset_n), .target_data(credit_training));

  // Deskew and parse only what trained lanes deliver
  wire [1:0] lane_ready = lane_aligned & {2{trained}};

  // Stamp each character with the bit time of its boundary, modulo 128
  // bits. Both lanes have the same pipeline, so the difference of two
  // stamps is the skew of the two characters in bits.
  reg [4:0] stamp_cycle;

  always @(posedge crd_sclk or negedge parser_reset_n)
    if (!parser_reset_n)
      stamp_cycle <= 5'd0;
    else
      stamp_cycle <= stamp_cycle + 5'd1;

  // Deskew queues, four characters each: {stamp, start, error, k, data}.
  // The start flag (a K27.7 character) is set when the character is
  // appended, so that the pop below is one level of logic from flops.
  reg  [17:0] queue [0:1][0:3];
  reg  [2:0]  queue_count [0:1];
  reg  [1:0]  queue_filled;
  reg  [1:0]  queue_held;
  wire [17:0] head [0:1];
  wire        both_aligned = &lane_ready;
  wire        both_waiting = &queue_filled;
  wire [1:0]  head_start;

  assign head[0] = queue[0][0];
  assign head[1] = queue[1][0];
  assign head_start = {head[1][10], head[0][10]};

  // Drop a lane's queue once the lane has been out of alignment for eight
  // cycles, which is longer than the other lane can lag inside the window
  reg [2:0] unaligned_time [0:1];
  reg [1:0] lane_stale;
  integer   stale_lane;

  always @(posedge crd_sclk or negedge parser_reset_n)
    if (!parser_reset_n) begin
      unaligned_time[0] <= 3'd0;
      unaligned_time[1] <= 3'd0;
      lane_stale <= 2'b00;
    end else begin
      for (stale_lane = 0; stale_lane < 2; stale_lane = stale_lane + 1) begin
        if (lane_ready[stale_lane])
          unaligned_time[stale_lane] <= 3'd0;
        else if (unaligned_time[stale_lane] != 3'd7)
          unaligned_time[stale_lane] <= unaligned_time[stale_lane] + 3'd1;
        lane_stale[stale_lane] <= !lane_ready[stale_lane] && unaligned_time[stale_lane] >= 3'd6;
      end
    end

  // A start on one lane only means the other lane is a character behind,
  // because the skew is less than two characters, so its head is dropped.
  // While the other lane is out of alignment and empty, a lane keeps only
  // its last two characters, which the other lane can need when it aligns
  // again.
  wire drop_lane0 = both_waiting && !head_start[0] && head_start[1];
  wire drop_lane1 = both_waiting && !head_start[1] && head_start[0];
  wire take_column = both_waiting && !drop_lane0 && !drop_lane1;
  wire trim_lane0 = !lane_ready[1] && !queue_filled[1] && queue_held[0];
  wire trim_lane1 = !lane_ready[0] && !queue_filled[0] && queue_held[1];
  wire [1:0] pop = {take_column || drop_lane1 || trim_lane1, take_column || drop_lane0 || trim_lane0};
  wire [1:0] overflow = {queue_count[1][2], queue_count[0][2]};

  // Append at the tail, which is one entry lower when the head pops. Both
  // choices are decoded from flops, and the pop picks one.
  reg [3:0] append_slot [0:1];
  reg [2:0] count_next [0:1];
  integer decode_lane;
  integer decode_slot;
  integer entry_lane;
  integer slot;

  always @(*)
    for (decode_lane = 0; decode_lane < 2; decode_lane = decode_lane + 1) begin
      for (decode_slot = 0; decode_slot < 4; decode_slot = decode_slot + 1)
        append_slot[decode_lane][decode_slot] =
            character_valid[decode_lane] && !queue_count[decode_lane][2] &&
            (pop[decode_lane] ? {1'b0, queue_count[decode_lane][1:0]} == decode_slot[2:0] + 3'd1
                             : {1'b0, queue_count[decode_lane][1:0]} == decode_slot[2:0]);
      // Empty a queue that overflows, which happens only if the lanes drift
      // apart, or whose lane has lost alignment
      if (queue_count[decode_lane][2] || (lane_stale[decode_lane] && !lane_ready[decode_lane]))
        count_next[decode_lane] = 3'd0;
      else
        count_next[decode_lane] = queue_count[decode_lane] + {2'b00, character_valid[decode_lane]}
                                 - {2'b00, pop[decode_lane]};
    end

  // Shift out the head, then append behind what is left. The entries carry
  // no reset, because queue_count says which of them hold a character.
  always @(posedge crd_sclk)
    for (entry_lane = 0; entry_lane < 2; entry_lane = entry_lane + 1)
      for (slot = 0; slot < 4; slot = slot + 1)
        if (append_slot[entry_lane][slot])
          queue[entry_lane][slot] <=
              {stamp_cycle, character_offset[entry_lane],
               {character_k[entry_lane], character_data[entry_lane]} == K27_7,
               character_error[entry_lane], character_k[entry_lane],
               character_data[entry_lane]};
        else if (pop[entry_lane] && slot < 3)
          queue[entry_lane][slot] <= queue[entry_lane][(slot + 1) % 4];

  always @(posedge crd_sclk or negedge parser_reset_n)
    if (!parser_reset_n) begin
      queue_count[0] <= 3'd0;
      queue_count[1] <= 3'd0;
      queue_filled <= 2'b00;
      queue_held <= 2'b00;
    end else begin
      queue_count[0] <= count_next[0];
      queue_count[1] <= count_next[1];
      queue_filled <= {count_next[1] != 3'd0, count_next[0] != 3'd0};
      queue_held <= {count_next[1] >= 3'd2, count_next[0] >= 3'd2};
    end

  // CRC-8 (x^8 + x^2 + x + 1) of one more byte
  function [7:0] crc8_byte(input [7:0] remainder_in, input [7:0] byte_in);
    integer bit_index;
    reg [7:0] remainder;
    begin
      remainder = remainder_in;
      for (bit_index = 7; bit_index >= 0; bit_index = bit_index - 1)
        remainder = {remainder[6:0], 1'b0} ^
                    ((remainder[7] ^ byte_in[bit_index]) ? 8'h07 : 8'h00);
      crc8_byte = remainder;
    end
  endfunction

  // Register each deskewed column with its start and data flags, so that
  // the parser's wide enables start from flops. This costs one crd_sclk
  // cycle per message.
  reg       column_valid;
  reg       column_aligned;
  reg       column_dropped_error;
  reg       column_error;
  reg       column_control;
  reg       column_start;
  reg       column_refused;
  reg       column_data;
  reg [7:0] column_byte0;
  reg [7:0] column_byte1;
  reg [7:0] column_crc_even;
  reg [7:0] column_crc_both;

  always @(posedge crd_sclk or negedge parser_reset_n)
    if (!parser_reset_n) begin
      column_valid <= 1'b0;
      column_aligned <= 1'b0;
      column_dropped_error <= 1'b0;
    end else begin
      column_valid <= take_column;
      column_aligned <= !(|lane_stale) && !(|overflow);
      column_dropped_error <= (drop_lane0 && head[0][9]) || (drop_lane1 && head[1][9]);
    end

  // Refuse a start column whose two starts arrived two characters (20
  // bits) or more apart. With messages six columns apart, lanes 20 to 40
  // bits apart pair starts at least that far apart and are always refused.
  wire [6:0] start_skew = head[0][17:11] - head[1][17:11];
  wire       skew_inside = start_skew <= 7'd19 || start_skew >= 7'd109;

  always @(posedge crd_sclk) begin
    column_start <= &head_start;
    column_error <= head[0][9] || head[1][9];
    column_control <= !head[0][9] && head[0][8] && !head[1][9] && head[1][8];
    column_refused <= &head_start && !skew_inside;
    column_data <= !head[0][9] && !head[0][8] && !head[1][9] && !head[1][8];
    column_byte0 <= head[0][7:0];
    column_byte1 <= head[1][7:0];
    column_crc_even <= crc8_byte(8'd0, head[0][7:0]);
    column_crc_both <= crc8_byte(crc8_byte(8'd0, head[0][7:0]), head[1][7:0]);
  end

  // Message parse: a K27.7 column, then four data columns. The CRC runs
  // over the columns as they come, because a 56-bit check in one cycle
  // would not meet the clock. The CRC is linear, so each column's share of
  // it is taken with the column, and the running CRC adds only its own
  // shifted remainder.
  reg  [2:0]  message_column;
  reg  [63:0] message;
  reg  [7:0]  message_crc;
  reg         message_crc_match;
  reg         message_done;
  reg         message_bad;
  reg         start_bad;
  reg         after_drop;
  wire [7:0]  crc_shifted = crc8_byte(message_crc, 8'd0);
  wire [7:0]  crc_even = crc_shifted ^ column_crc_even;
  wire [7:0]  crc_both = crc8_byte(crc_shifted, 8'd0) ^ column_crc_both;
  wire        crc_failed = message_done && !message_crc_match;

  always @(posedge crd_sclk or negedge parser_reset_n)
    if (!parser_reset_n) begin
      message_column <= 3'd0;
      message_done <= 1'b0;
      message_bad <= 1'b0;
      start_bad <= 1'b0;
      after_drop <= 1'b0;
    end else begin
      message_done <= 1'b0;
      message_bad <= 1'b0;

      // Count an errored character between messages, which may have been
      // a K27.7, so that a message that never starts is seen. What follows
      // a dropped message is not counted again, up to the next column of
      // two control characters.
      start_bad <= column_aligned && message_column == 3'd0 && !after_drop && !crc_failed &&
                   ((column_valid && column_error) || column_dropped_error);
      if ((column_aligned && column_valid && message_column != 3'd0 && !column_data && !column_start) ||
          crc_failed)
        after_drop <= 1'b1;
      else if (column_valid && column_control)
        after_drop <= 1'b0;

      if (!column_aligned) begin
        message_column <= 3'd0;
      end else if (column_valid) begin
        if (message_column == 3'd0) begin
          if (column_start && !column_refused)
            message_column <= 3'd1;
        end else if (!column_data) begin
          message_bad <= 1'b1;
          message_column <= (column_start && !column_refused) ? 3'd1 : 3'd0;
        end else begin
          message_column <= (message_column == 3'd4) ? 3'd0 : message_column + 3'd1;
          message_done <= message_column == 3'd4;
        end
      end
    end

  // Gather the message bytes and their CRC, qualified by message_column and
  // message_done
  always @(posedge crd_sclk)
    if (column_valid) begin
      if (message_column == 3'd0 || !column_data) begin
        message_crc <= 8'd0;
      end else begin
        message <= {message[47:0], column_byte0, column_byte1};
        message_crc <= (message_column == 3'd4) ? crc_even : crc_both;
        message_crc_match <= crc_even == column_byte1;
      end
    end

  // Compare the CRC byte as the last column arrives, so that the good flag
  // is one level from flops
  wire message_good = message_done && message_crc_match;

  // Count bad messages in Gray code for the core clock
  reg [3:0] bad_count;
  reg [3:0] bad_gray;
  wire      bad_event = message_bad || start_bad || (message_done && !message_good);

  always @(posedge crd_sclk or negedge parser_reset_n)
    if (!parser_reset_n) begin
      bad_count <= 4'd0;
      bad_gray <= 4'd0;
    end else if (bad_event) begin
      bad_count <= bad_count + 4'd1;
      bad_gray <= (bad_count + 4'd1) ^ ((bad_count + 4'd1) >> 1);
    end

  // Hold the link down from a refused start column until a start column is
  // taken inside the window
  reg skew_fault;

  always @(posedge crd_sclk or negedge parser_reset_n)
    if (!parser_reset_n)
      skew_fault <= 1'b0;
    else if (column_valid && column_refused)
      skew_fault <= 1'b1;
    else if (column_valid && column_start)
      skew_fault <= 1'b0;

  // Divide SCLK for the clock watchdog in the core clock
  reg [3:0] heartbeat;
  reg       link_ok;
  reg       crd_out_of_reset;

  always @(posedge crd_sclk or negedge parser_reset_n)
    if (!parser_reset_n) begin
      heartbeat <= 4'd0;
      link_ok <= 1'b0;
      crd_out_of_reset <= 1'b0;
    end else begin
      heartbeat <= heartbeat + 4'd1;
      link_ok <= both_aligned && !skew_fault;
      crd_out_of_reset <= 1'b1;
    end

  // Messages to the core clock
  wire unused_write_ready;
  wire [4:0] unused_write_level;
  wire [4:0] unused_read_level;
  wire message_open;

  async_fifo #(.WIDTH(56), .ADDR_BITS(4), .BLOCK_RAM(0)) message_fifo (
    .write_clk(crd_sclk), .write_reset_n(crd_reset_n),
    .write_valid(message_good), .write_data(message[63:8]),
    .write_ready(unused_write_ready), .write_level(unused_write_level),
    .write_open(message_open),
    .read_clk(core_clk), .read_reset_n(core_reset_n),
    .read_valid(credit_valid), .read_data(credit_data),
    .read_ready(1'b1), .read_level(unused_read_level));

  // Count good messages lost to a reset of the message FIFO. The counts
  // take only the board reset, released in each clock, so that they run
  // through the core and crd_rx resets that lose the messages.
  wire core_count_reset_n;

  sync_cell crd_count_release (
    .clk(crd_sclk), .reset_n(board_reset_n), .d(1'b1), .q(crd_count_reset_n));

  sync_cell core_count_release (
    .clk(core_clk), .reset_n(board_reset_n), .d(1'b1), .q(core_count_reset_n));

  // Count the messages the core takes, in Gray code for the crd_rx clock.
  // The core reset clears credit_valid at any point of the cycle while the
  // count runs through it, so credit_valid passes two unreset flops first,
  // and the message offered at the edge where that reset lands is counted
  // whole or not at all.
  wire      delivered_taken;
  reg [3:0] delivered_count;
  reg [3:0] delivered_gray;

  sync_cell delivered_settle (
    .clk(core_clk), .reset_n(1'b1), .d(credit_valid), .q(delivered_taken));

  always @(posedge core_clk or negedge core_count_reset_n)
    if (!core_count_reset_n) begin
      delivered_count <= 4'd0;
      delivered_gray <= 4'd0;
    end else begin
      if (delivered_taken) begin
        delivered_count <= delivered_count + 4'd1;
        delivered_gray <= (delivered_count + 4'd1) ^ ((delivered_count + 4'd1) >> 1);
      end
    end

  // Keep the good messages that the core has not yet taken. When the FIFO
  // opens again after a reset, the delivered count has long settled and
  // every message still unanswered was lost. A message that arrives in the
  // cycle that the FIFO opens is written.
  wire [3:0] delivered_gray_crd;
  reg  [3:0] delivered_seen;
  reg  [3:0] delivered_step;
  reg  [4:0] unanswered;
  wire       good_settled;
  wire       open_settled;
  reg  [2:0] good_delay;
  reg  [2:0] open_delay;
  wire       good_taken = good_delay[2];
  wire       open_taken = open_delay[2];
  reg        open_before;
  reg        lost_due;
  reg  [4:0] lost_step;
  reg  [31:0] lost_count;

  sync_cell #(.WIDTH(4)) delivered_synchronizer (
    .clk(crd_sclk), .reset_n(crd_count_reset_n), .d(delivered_gray), .q(delivered_gray_crd));

  wire [3:0] delivered_now = {delivered_gray_crd[3], ^delivered_gray_crd[3:2],
                              ^delivered_gray_crd[3:1], ^delivered_gray_crd[3:0]};
  wire [4:0] unanswered_left = unanswered - {1'b0, delivered_step};
  wire       reopened = open_taken && !open_before;

  // Take the good and open flags through two unreset flops, because the
  // crd_rx reset clears them at any point of the cycle and the counts run
  // through it. Both then wait three more cycles side by side, so that the
  // delivered count, a core cycle later through its own unreset flops,
  // still settles before the FIFO is seen to open.
  sync_cell #(.WIDTH(2)) write_settle (
    .clk(crd_sclk), .reset_n(1'b1), .d({message_open, message_good}),
    .q({open_settled, good_settled}));

  // Register the step taken and the messages lost, to keep the Gray decode,
  // the subtraction and the 32-bit sum in separate cycles
  always @(posedge crd_sclk or negedge crd_count_reset_n)
    if (!crd_count_reset_n) begin
      delivered_seen <= 4'd0;
      delivered_step <= 4'd0;
      unanswered <= 5'd0;
      good_delay <= 3'b000;
      open_delay <= 3'b000;
      open_before <= 1'b0;
      lost_due <= 1'b0;
      lost_step <= 5'd0;
      lost_count <= 32'd0;
    end else begin
      delivered_seen <= delivered_now;
      delivered_step <= delivered_now - delivered_seen;
      good_delay <= {good_delay[1:0], good_settled};
      open_delay <= {open_delay[1:0], open_settled};
      open_before <= open_taken;
      unanswered <= (reopened ? 5'd0 : unanswered_left) + {4'd0, good_taken};
      lost_due <= reopened;
      lost_step <= unanswered_left;
      if (lost_due)
        lost_count <= lost_count + {27'd0, lost_step};
    end

  // Show the lost count to the host block
  trace_status_sync #(.WIDTH(32)) lost_crossing (
    .source_clk(crd_sclk), .source_reset_n(crd_count_reset_n), .source_data(lost_count),
    .target_clk(host_clk), .target_reset_n(host_reset_n), .target_data(messages_lost));

  // Status in the core clock
  wire [3:0] bad_gray_core;
  wire [2:0] status_core;
  reg  [3:0] bad_gray_delayed;
  reg  [3:0] bad_seen;
  reg        heartbeat_previous;
  reg  [7:0] clock_silent;
  reg  [2:0] clock_edges;
  reg  [1:0] crd_running_history;

  sync_cell #(.WIDTH(4)) bad_synchronizer (
    .clk(core_clk), .reset_n(core_reset_n), .d(bad_gray), .q(bad_gray_core));

  sync_cell #(.WIDTH(3)) status_synchronizer (
    .clk(core_clk), .reset_n(core_reset_n),
    .d({crd_out_of_reset, heartbeat[3], link_ok}), .q(status_core));

  wire crd_running = status_core[2];
  wire clock_alive = clock_edges == 3'd7 && clock_silent < CLOCK_TIMEOUT;

  function [3:0] gray_to_binary(input [3:0] gray);
    begin
      gray_to_binary = {gray[3], gray[3] ^ gray[2], gray[3] ^ gray[2] ^ gray[1],
                        gray[3] ^ gray[2] ^ gray[1] ^ gray[0]};
    end
  endfunction

  wire [3:0] bad_new = gray_to_binary(bad_gray_delayed) - bad_seen;

  wire crd_settled = crd_running && (&crd_running_history);

  assign credit_link_up = crd_settled && clock_alive && status_core[0];

  always @(posedge core_clk or negedge core_reset_n)
    if (!core_reset_n) begin
      bad_gray_delayed <= 4'd0;
      bad_seen <= 4'd0;
      credit_error <= 1'b0;
      messages_bad <= 32'd0;
      heartbeat_previous <= 1'b0;
      clock_silent <= 8'd0;
      clock_edges <= 3'd0;
      crd_running_history <= 2'b00;
    end else begin
      crd_running_history <= {crd_running_history[0], crd_running};

      // Add bad messages. The Gray count takes one cycle more than the
      // reset, and counting waits two more, so a count cleared or first
      // seen after a reset is followed, not added.
      bad_gray_delayed <= bad_gray_core;
      bad_seen <= gray_to_binary(bad_gray_delayed);

      // Report each step of the count at once, ahead of the message FIFO's
      // path, so that the scheduler hears of a lost message before any
      // message that came after it. The report is not held back by
      // crd_settled, since a false one only delays a card down.
      credit_error <= bad_gray_core != bad_gray_delayed;

      if (crd_settled)
        messages_bad <= messages_bad + {28'd0, bad_new};

      // Watch the divided clock. Seven edges in a row bring it back.
      heartbeat_previous <= status_core[1];
      if (status_core[1] != heartbeat_previous) begin
        clock_silent <= 8'd0;
        if (clock_edges != 3'd7)
          clock_edges <= clock_edges + 3'd1;
      end else if (clock_silent < CLOCK_TIMEOUT) begin
        clock_silent <= clock_silent + 8'd1;
      end else begin
        clock_edges <= 3'd0;
      end
    end

endmodule
