// Credit receiver testbench

`timescale 1ps / 1ps

module tb_credit_rx;

  localparam integer UNIT_INTERVAL = 1667;
  localparam integer CORE_HALF = 10000;
  localparam integer MAX_MESSAGES = 2048;
  localparam integer RECEIVERS = 17;
  localparam integer FIRST_WIDE = 11;
  localparam integer FIRST_SLIPPING = 15;

  // Roles of a character in credit_tx_model
  localparam [2:0] ROLE_START = 3'd1;
  localparam [2:0] ROLE_AFTER = 3'd6;

  reg         core_clk = 1'b0;
  reg         core_reset_n = 1'b0;
  reg         crd_reset_n = 1'b0;
  reg         crd_eclk = 1'b0;
  reg         crd_sclk = 1'b0;
  wire [1:0]  model_lanes;
  wire        model_clock;

  always #CORE_HALF core_clk = !core_clk;

  // Host clock, its reset and the board reset pin, for the lost message count
  reg host_clk = 1'b0;
  reg host_reset_n = 1'b0;
  reg board_reset_n = 1'b0;

  always #8333 host_clk = !host_clk;

  credit_tx_model #(.UNIT_INTERVAL(UNIT_INTERVAL)) far_end (
    .lane_out(model_lanes), .clock_out(model_clock));

  // Stand in for the PLL: the edge clock a quarter period late, so it
  // samples the middle of each bit, and SCLK divided from it
  always @(model_clock)
    crd_eclk <= #(UNIT_INTERVAL / 2) model_clock;
  always @(posedge crd_eclk)
    crd_sclk <= !crd_sclk;

  // A second far end with the same bit timing, whose lanes slip against
  // each other while messages flow. Its own forwarded clock is not used.
  wire [1:0] slipping_lanes;
  wire       unused_slipping_clock;

  credit_tx_model #(.UNIT_INTERVAL(UNIT_INTERVAL), .NAME("slipping")) slipping_end (
    .lane_out(slipping_lanes), .clock_out(unused_slipping_clock));

  // Receivers and the skew of their lanes in bits at the start:
  //   0      lane 1 late by 7
  //   1      lane 0 late by 10
  //   2      lane 1 late by 10
  //   3-6    lane 1 late by 16 to 19
  //   7-10   lane 0 late by 16 to 19
  //   11-14  lane 1 late by 20, 30 and 40 and lane 0 by 25, beyond the deskew
  //   15, 16 on the slipping far end, straight and with lane 1 late by 5
  function integer start_skew(input integer receiver_number, input integer lane_number);
    begin
      start_skew = 0;
      case (receiver_number)
        0:  if (lane_number == 1) start_skew = 7;
        1:  if (lane_number == 0) start_skew = 10;
        2:  if (lane_number == 1) start_skew = 10;
        3, 4, 5, 6:
            if (lane_number == 1) start_skew = receiver_number + 13;
        7, 8, 9, 10:
            if (lane_number == 0) start_skew = receiver_number + 9;
        11: if (lane_number == 1) start_skew = 20;
        12: if (lane_number == 1) start_skew = 30;
        13: if (lane_number == 0) start_skew = 25;
        14: if (lane_number == 1) start_skew = 40;
        16: if (lane_number == 1) start_skew = 5;
        default: start_skew = 0;
      endcase
    end
  endfunction

  function integer source_of(input integer receiver_number);
    source_of = receiver_number >= FIRST_SLIPPING ? 1 : 0;
  endfunction

  integer skew [0:RECEIVERS-1][0:1];

  wire [RECEIVERS-1:0] credit_valid;
  wire [55:0]          credit_data [0:RECEIVERS-1];
  wire [RECEIVERS-1:0] credit_link_up;
  wire [31:0]          messages_bad [0:RECEIVERS-1];
  wire [31:0]          messages_lost [0:RECEIVERS-1];
  integer              deepest_queue [0:RECEIVERS-1];
  integer              lane_losses [0:RECEIVERS-1][0:1];
  integer              taken_at_loss [0:RECEIVERS-1][0:1];
  integer              returns_off_comma [0:RECEIVERS-1][0:1];

  genvar receiver_number;
  genvar lane_number;
  generate
    for (receiver_number = 0; receiver_number < RECEIVERS; receiver_number = receiver_number + 1) begin : links
      wire [1:0] sent = source_of(receiver_number) == 0 ? model_lanes : slipping_lanes;
      reg  [1:0] late = 2'b00;

      // Delay each lane by its skew, which the cases may change
      for (lane_number = 0; lane_number < 2; lane_number = lane_number + 1) begin : skews
        time    change_time [0:63];
        reg     change_value [0:63];
        integer change_head;
        integer change_count;

        initial begin
          change_head = 0;
          change_count = 0;
        end

        always @(sent[lane_number]) begin
          change_time[(change_head + change_count) % 64] = $time;
          change_value[(change_head + change_count) % 64] = sent[lane_number];
          change_count = change_count + 1;
        end

        initial forever begin
          wait (change_count != 0);
          if ($time < change_time[change_head] + skew[receiver_number][lane_number] * UNIT_INTERVAL)
            #(change_time[change_head] + skew[receiver_number][lane_number] * UNIT_INTERVAL - $time);
          late[lane_number] = change_value[change_head];
          change_head = (change_head + 1) % 64;
          change_count = change_count - 1;
        end
      end

      credit_rx #(.TRAINING(0)) receiver (
        .crd_sclk(crd_sclk), .crd_eclk(crd_eclk), .crd_reset_n(crd_reset_n),
        .lane_in(late),
        .core_clk(core_clk), .core_reset_n(core_reset_n),
        .credit_valid(credit_valid[receiver_number]), .credit_data(credit_data[receiver_number]),
        .credit_link_up(credit_link_up[receiver_number]),
        .messages_bad(messages_bad[receiver_number]), .credit_training(),
        .board_reset_n(board_reset_n),
        .host_clk(host_clk), .host_reset_n(host_reset_n),
        .messages_lost(messages_lost[receiver_number]));

      // Count each loss of alignment of a lane with the characters that it
      // took since its last comma, and each return to alignment whose first
      // character is not a comma. Sample between edges, where the lane's
      // outputs are settled.
      for (lane_number = 0; lane_number < 2; lane_number = lane_number + 1) begin : framing
        reg     was_aligned;
        reg     comma;
        integer since_comma;

        initial begin
          was_aligned = 1'b0;
          since_comma = 0;
          lane_losses[receiver_number][lane_number] = 0;
          taken_at_loss[receiver_number][lane_number] = 0;
          returns_off_comma[receiver_number][lane_number] = 0;
        end

        always @(negedge crd_sclk) begin
          comma = receiver.character_k[lane_number] && receiver.character_data[lane_number] == 8'hbc &&
                  !receiver.character_error[lane_number];
          if (receiver.character_valid[lane_number] && receiver.lane_aligned[lane_number]) begin
            if (!was_aligned && !comma)
              returns_off_comma[receiver_number][lane_number] = returns_off_comma[receiver_number][lane_number] + 1;
            since_comma = comma ? 0 : since_comma + 1;
          end
          if (was_aligned && !receiver.lane_aligned[lane_number]) begin
            lane_losses[receiver_number][lane_number] = lane_losses[receiver_number][lane_number] + 1;
            taken_at_loss[receiver_number][lane_number] = since_comma;
          end
          was_aligned = receiver.lane_aligned[lane_number];
        end
      end

      // Note the fullest deskew queue, from the receiver's own count, for
      // the log only
      always @(posedge crd_sclk) begin
        if (receiver.queue_count[0] > deepest_queue[receiver_number])
          deepest_queue[receiver_number] = receiver.queue_count[0];
        if (receiver.queue_count[1] > deepest_queue[receiver_number])
          deepest_queue[receiver_number] = receiver.queue_count[1];
      end
    end
  endgenerate

  // One more receiver on the straight far end, whose core reset arrives
  // RESET_SKEW after that of a stand-in for the scheduler's message input
  // flop, as the routed reset of the credit side's copies can in fic_top.
  // Both also follow core_reset_n.
  localparam integer RESET_SKEW = 2000;

  reg        skew_reset_n = 1'b1;
  wire       scheduler_reset_n = core_reset_n && skew_reset_n;
  reg        late_reset_n = 1'b0;
  wire       late_valid;
  wire [55:0] late_data;
  wire       late_link_up;
  wire [31:0] late_bad;
  wire [31:0] late_lost;

  always @(scheduler_reset_n)
    late_reset_n <= #RESET_SKEW scheduler_reset_n;

  credit_rx #(.TRAINING(0)) late_receiver (
    .crd_sclk(crd_sclk), .crd_eclk(crd_eclk), .crd_reset_n(crd_reset_n),
    .lane_in(model_lanes),
    .core_clk(core_clk), .core_reset_n(late_reset_n),
    .credit_valid(late_valid), .credit_data(late_data),
    .credit_link_up(late_link_up), .messages_bad(late_bad), .credit_training(),
    .board_reset_n(board_reset_n),
    .host_clk(host_clk), .host_reset_n(host_reset_n),
    .messages_lost(late_lost));

  // Take messages as the scheduler's input flop does, on the undelayed
  // reset. The count holds through the reset, so that a run can be
  // balanced after it.
  integer scheduler_taken = 0;
  integer late_offered = 0;

  always @(posedge core_clk or negedge scheduler_reset_n)
    if (scheduler_reset_n && late_valid)
      scheduler_taken <= scheduler_taken + 1;

  // Count the edges at which the receiver counts a message delivered
  always @(posedge core_clk)
    if (late_valid)
      late_offered = late_offered + 1;

  // Count the good messages that the receiver parses, and flag a change of
  // credit_valid or credit_data between core edges that no core reset
  // explains, which would let core flops outside the crd_rx reset split on it
  integer  late_good = 0;
  integer  between_edges = 0;
  realtime core_edge_at = 0;

  always @(posedge crd_sclk)
    if (late_receiver.message_good)
      late_good = late_good + 1;

  always @(posedge core_clk)
    core_edge_at = $realtime;

  always @(late_valid or late_data)
    if (late_reset_n && $realtime != core_edge_at) begin
      between_edges = between_edges + 1;
      $display("  credit_valid or credit_data changed between core edges at %0t", $time);
    end

  // Good messages sent by each far end, in order
  reg [55:0]            expected [0:1][0:MAX_MESSAGES-1];
  integer               expected_count [0:1];
  integer               next_message [0:RECEIVERS-1];
  integer               received [0:RECEIVERS-1];
  integer               mismatches [0:RECEIVERS-1];
  integer               skipped [0:RECEIVERS-1];
  reg [MAX_MESSAGES-1:0] delivered [0:RECEIVERS-1];
  reg [RECEIVERS-1:0]   lossy;
  reg [RECEIVERS-1:0]   link_fell;
  reg                   in_order;
  integer               receiver;
  integer               matching;
  integer               search;
  integer               source;

  // Match messages and note link falls. While in_order is low, or for a
  // lossy receiver, messages may be lost, never repeated, reordered or
  // changed.
  always @(posedge core_clk)
    for (matching = 0; matching < RECEIVERS; matching = matching + 1) begin
      if (!credit_link_up[matching])
        link_fell[matching] = 1'b1;
      if (credit_valid[matching]) begin
        source = source_of(matching);
        search = next_message[matching];
        if (!in_order || lossy[matching])
          while (search < expected_count[source] && expected[source][search] != credit_data[matching])
            search = search + 1;
        if (search >= expected_count[source] || expected[source][search] != credit_data[matching]) begin
          mismatches[matching] = mismatches[matching] + 1;
          $display("  receiver %0d: message %0d differs, got %h", matching,
                   next_message[matching], credit_data[matching]);
          if (in_order && !lossy[matching])
            next_message[matching] = next_message[matching] + 1;
        end else begin
          skipped[matching] = skipped[matching] + search - next_message[matching];
          delivered[matching][search] = 1'b1;
          next_message[matching] = search + 1;
        end
        received[matching] = received[matching] + 1;
      end
    end

  integer passed;
  integer failed;
  integer seed;
  integer index;
  integer start_received [0:RECEIVERS-1];
  integer start_bad [0:RECEIVERS-1];
  integer start_lost [0:RECEIVERS-1];
  integer start_mismatches [0:RECEIVERS-1];
  integer start_losses [0:RECEIVERS-1][0:1];
  integer start_returns [0:RECEIVERS-1][0:1];
  integer mark_lane;
  time    change_start;
  time    fall_time [0:1];
  time    rise_time [0:1];
  reg     stalled;
  reg [8*120-1:0] label;
  integer gap_columns;
  integer message_offset;

  task check(input condition, input [8*160-1:0] name);
    if (condition) begin
      passed = passed + 1;
      $display("PASS %0s", name);
    end else begin
      failed = failed + 1;
      $display("FAIL %0s", name);
    end
  endtask

  // Queue random good messages on one far end
  task send_to(input integer far_end_number, input integer count);
    integer number;
    reg [7:0]  epoch;
    reg        synced;
    reg [1:0]  traffic_class;
    reg [5:0]  card;
    reg [15:0] limit;
    begin
      for (number = 0; number < count; number = number + 1) begin
        epoch = $random(seed);
        synced = $random(seed);
        traffic_class = $random(seed);
        card = $random(seed);
        limit = $random(seed);
        expected[far_end_number][expected_count[far_end_number]] =
            {epoch, synced, 5'd0, traffic_class, 2'd0, card, limit, 16'd0};
        expected_count[far_end_number] = expected_count[far_end_number] + 1;
        if (far_end_number == 0)
          far_end.send_message(epoch, synced, traffic_class, card, limit);
        else
          slipping_end.send_message(epoch, synced, traffic_class, card, limit);
      end
    end
  endtask

  task send_random(input integer count);
    send_to(0, count);
  endtask

  task mark;
    begin
      for (receiver = 0; receiver < RECEIVERS; receiver = receiver + 1) begin
        start_received[receiver] = received[receiver];
        start_bad[receiver] = messages_bad[receiver];
        start_lost[receiver] = messages_lost[receiver];
        start_mismatches[receiver] = mismatches[receiver];
        skipped[receiver] = 0;
        link_fell[receiver] = 1'b0;
        deepest_queue[receiver] = 0;
        for (mark_lane = 0; mark_lane < 2; mark_lane = mark_lane + 1) begin
          start_losses[receiver][mark_lane] = lane_losses[receiver][mark_lane];
          start_returns[receiver][mark_lane] = returns_off_comma[receiver][mark_lane];
        end
      end
      stalled = 1'b0;
    end
  endtask

  // Time from now until both links go down, and until both are up again
  task watch_link(input integer limit_ns);
    integer waited;
    begin
      change_start = $time;
      fall_time[0] = 0;
      fall_time[1] = 0;
      for (waited = 0; waited < limit_ns * 1000 && (fall_time[0] == 0 || fall_time[1] == 0);
           waited = waited + 2 * CORE_HALF) begin
        @(posedge core_clk);
        for (receiver = 0; receiver < 2; receiver = receiver + 1)
          if (!credit_link_up[receiver] && fall_time[receiver] == 0)
            fall_time[receiver] = $time - change_start;
      end
    end
  endtask

  task wait_link_up(input integer limit_ns);
    integer waited;
    begin
      change_start = $time;
      for (waited = 0; waited < limit_ns * 1000 && credit_link_up[1:0] != 2'b11;
           waited = waited + 2 * CORE_HALF)
        @(posedge core_clk);
      rise_time[0] = $time - change_start;
    end
  endtask

  // Hold the core in reset for 1 us, 60 cycles after the request. This runs in
  // its own process because Verilator 5.046 fails to compile the generated C++
  // for one more fork in the initial block.
  reg hold_core_reset = 1'b0;

  always @(posedge hold_core_reset) begin
    repeat (60) @(posedge core_clk);
    @(negedge core_clk);
    core_reset_n = 1'b0;
    repeat (50) @(negedge core_clk);
    core_reset_n = 1'b1;
    hold_core_reset = 1'b0;
  end

  // The lost message count through a host reset alone and a board reset pulse
  task count_reset_checks;
    begin
      $display("Resetting the host domain alone");
      mark;
      $display("  MESSAGES_LOST %0d and %0d before the host reset", start_lost[0], start_lost[1]);
      @(negedge host_clk);
      host_reset_n = 1'b0;
      repeat (8) @(negedge host_clk);
      host_reset_n = 1'b1;
      repeat (40) @(posedge host_clk);
      $display("  MESSAGES_LOST %0d and %0d after it", messages_lost[0], messages_lost[1]);
      check(start_lost[0] != 0 && start_lost[1] != 0 &&
            messages_lost[0] == start_lost[0] && messages_lost[1] == start_lost[1],
            "host reset alone: non-zero MESSAGES_LOST kept");

      $display("Pulsing the board reset pin alone, after losing messages to a 1 us core reset");
      hold_core_reset = 1'b1;
      send_random(50);
      far_end.wait_idle;
      wait (!hold_core_reset);
      repeat (40) @(posedge host_clk);
      mark;
      $display("  MESSAGES_LOST %0d and %0d before the board reset", start_lost[0], start_lost[1]);
      @(negedge host_clk);
      board_reset_n = 1'b0;
      repeat (8) @(negedge host_clk);
      board_reset_n = 1'b1;
      repeat (40) @(posedge host_clk);
      $display("  MESSAGES_LOST %0d and %0d after it", messages_lost[0], messages_lost[1]);
      check(start_lost[0] != 0 && start_lost[1] != 0 && messages_lost[0] == 0 && messages_lost[1] == 0,
            "board reset: non-zero MESSAGES_LOST cleared");
    end
  endtask

  // Assert the stand-in's core reset at an offset in ps from a core edge at
  // which credit_valid is high, negative before the edge, and hold it for
  // 1 us in mid-traffic. Every good message of the run is either offered on
  // credit_valid or counted in MESSAGES_LOST. The stand-in takes every
  // offered message but the one offered at the edge that falls between the
  // two resets, where it is in reset and the receiver is not.
  task skewed_core_reset(input integer offset);
    integer         magnitude;
    integer         start_taken;
    integer         start_offered;
    integer         start_late_lost;
    integer         taken;
    integer         offered;
    integer         lost;
    integer         waited;
    reg             found;
    reg             placed;
    reg [8*16-1:0]  place;
    reg [8*120-1:0] label;
    begin
      magnitude = offset < 0 ? -offset : offset;
      $sformat(place, "%0d.%0d ns %0s", magnitude / 1000, (magnitude % 1000) / 100,
               offset < 0 ? "before" : "after");
      $display("Asserting the core reset %0s an edge with credit_valid high, at credit_rx %0d ps later",
               place, RESET_SKEW);
      far_end.wait_idle;
      repeat (20) @(posedge core_clk);
      start_taken = scheduler_taken;
      start_offered = late_offered;
      start_late_lost = late_lost;
      found = 1'b0;
      placed = 1'b0;

      // Queue the run, which fits the far end's queue of 64 and so does
      // not block
      send_random(30);

      // Find the sixth message that rises on credit_valid
      for (waited = 0; waited < 2000 && !found; waited = waited + 1) begin
        @(posedge core_clk);
        #1;
        found = late_valid && late_offered - start_offered >= 5;
      end

      // Aim at the next edge, at which that message is offered. Just
      // before it, each side must be in reset exactly when the offset
      // puts its reset ahead of the edge, and credit_valid high unless
      // credit_rx is in reset.
      if (offset < 0) begin
        #(2 * CORE_HALF - 1 + offset);
        skew_reset_n = 1'b0;
        #(-offset - 1);
      end else begin
        #(2 * CORE_HALF - 2);
      end
      placed = scheduler_reset_n == (offset > 0) && late_reset_n == (offset > -RESET_SKEW) &&
               late_valid == late_reset_n;
      if (offset > 0) begin
        #(offset + 1);
        skew_reset_n = 1'b0;
      end
      repeat (50) @(negedge core_clk);
      skew_reset_n = 1'b1;

      // Balance the run once MESSAGES_LOST has reached the host clock
      far_end.wait_idle;
      repeat (20) @(posedge core_clk);
      repeat (40) @(posedge host_clk);
      taken = scheduler_taken - start_taken;
      offered = late_offered - start_offered;
      lost = late_lost - start_late_lost;
      $display("  30 sent, %0d offered at a core edge, %0d taken by the stand-in, MESSAGES_LOST grew by %0d",
               offered, taken, lost);
      $sformat(label, "core reset %0s an edge with credit_valid high, credit_rx %0d ns later: MESSAGES_LOST adds each one not offered",
               place, RESET_SKEW / 1000);
      check(found && placed && taken < 30 && lost == 30 - offered, label);
      $sformat(label, "core reset %0s an edge with credit_valid high, credit_rx %0d ns later: %0s",
               place, RESET_SKEW / 1000,
               (offset < 0 && offset > -RESET_SKEW) ? "one offered message missed in the gap" : "no offered message missed");
      check(found && placed && offered - taken == ((offset < 0 && offset > -RESET_SKEW) ? 1 : 0), label);
    end
  endtask

  // Assert the crd_rx reset at an offset in ps from a core edge at which
  // credit_valid is high, negative before the edge, or with in_fifo set at
  // that offset after the receiver writes a message into the FIFO, and hold
  // it for 1 us in mid-traffic. The stand-in scheduler and the delivered
  // count are not cleared by it, so each must take exactly the messages
  // offered, and MESSAGES_LOST must add every good message not offered.
  task crd_reset_at_message(input integer offset, input in_fifo);
    integer         magnitude;
    integer         start_taken;
    integer         start_offered;
    integer         start_good;
    integer         start_lost_count;
    integer         start_delivered;
    integer         start_between;
    integer         taken;
    integer         offered;
    integer         good;
    integer         lost;
    integer         delivered_step;
    integer         waited;
    reg             found;
    reg [8*64-1:0]  place;
    reg [8*120-1:0] label;
    begin
      magnitude = offset < 0 ? -offset : offset;
      if (in_fifo)
        $sformat(place, "%0d.%0d ns after a message is written", magnitude / 1000,
                 (magnitude % 1000) / 100);
      else
        $sformat(place, "%0d.%0d ns %0s an edge with credit_valid high", magnitude / 1000,
                 (magnitude % 1000) / 100, offset < 0 ? "before" : "after");
      $display("Asserting the crd_rx reset %0s", place);
      far_end.wait_idle;
      wait_link_up(5000);
      repeat (20) @(posedge core_clk);
      repeat (40) @(posedge host_clk);
      start_taken = scheduler_taken;
      start_offered = late_offered;
      start_good = late_good;
      start_lost_count = late_lost;
      start_delivered = late_receiver.delivered_count;
      start_between = between_edges;
      found = 1'b0;

      // Queue the run and find the sixth message that rises on credit_valid,
      // or the sixth good one, and aim at the next core edge or after the
      // write
      send_random(30);
      if (in_fifo) begin
        for (waited = 0; waited < 6000 && !found; waited = waited + 1) begin
          @(posedge crd_sclk);
          #1;
          found = late_receiver.message_good && late_good - start_good >= 5;
        end
        #(offset);
      end else begin
        for (waited = 0; waited < 2000 && !found; waited = waited + 1) begin
          @(posedge core_clk);
          #1;
          found = late_valid && late_offered - start_offered >= 5;
        end
        #(2 * CORE_HALF - 1 + offset);
      end
      crd_reset_n = 1'b0;
      repeat (50) @(negedge core_clk);
      crd_reset_n = 1'b1;

      // Balance the run once MESSAGES_LOST has reached the host clock
      far_end.wait_idle;
      wait_link_up(5000);
      repeat (20) @(posedge core_clk);
      repeat (40) @(posedge host_clk);
      taken = scheduler_taken - start_taken;
      offered = late_offered - start_offered;
      good = late_good - start_good;
      lost = late_lost - start_lost_count;
      delivered_step = (late_receiver.delivered_count - start_delivered + 16) % 16;
      $display("  30 sent, %0d good, %0d offered at a core edge, %0d taken by the stand-in, delivered count +%0d, MESSAGES_LOST +%0d",
               good, offered, taken, delivered_step, lost);
      $sformat(label, "crd_rx reset %0s: stand-in and delivered count take each offered message", place);
      check(found && taken == offered && delivered_step == offered % 16, label);
      $sformat(label, "crd_rx reset %0s: MESSAGES_LOST adds each good one not offered", place);
      check(found && lost == good - offered, label);
      $sformat(label, "crd_rx reset %0s: credit_valid changes only on core edges", place);
      check(found && between_edges == start_between, label);
    end
  endtask

  // Pulse the crd_rx reset for 8 ns inside one core cycle, just before the
  // core edge that fetches a message into credit_valid. The message is
  // offered on the next edge and counted as delivered one edge later, on the
  // edge that sets the FIFO's read released flag. Let the first flop of the
  // delivered count's synchronizer resolve one crd_sclk edge late there, as
  // any first sync flop may. MESSAGES_LOST must still add exactly the good
  // messages not offered, and so must a later long crd_rx reset.
  task crd_pulse_with_late_count;
    integer         start_offered;
    integer         start_good;
    integer         start_lost_count;
    integer         offered;
    integer         good;
    integer         lost;
    integer         waited;
    reg             found;
    reg             moved;
    reg [3:0]       gray_before;
    begin
      $display("Pulsing the crd_rx reset before a fetch, delivered count one crd_sclk edge late");
      far_end.wait_idle;
      wait_link_up(5000);
      repeat (20) @(posedge core_clk);
      repeat (40) @(posedge host_clk);
      start_offered = late_offered;
      start_good = late_good;
      start_lost_count = late_lost;
      found = 1'b0;

      // Find a core edge after which the next edge fetches a message
      send_random(30);
      for (waited = 0; waited < 4000 && !found; waited = waited + 1) begin
        @(posedge core_clk);
        #1000;
        found = late_receiver.message_fifo.read_active && !late_receiver.message_fifo.ram_empty &&
                !late_receiver.message_fifo.output_valid && late_offered - start_offered >= 5;
      end

      // Pulse the reset between that edge and the fetch
      #4000;
      gray_before = late_receiver.delivered_gray;
      crd_reset_n = 1'b0;
      #8000;
      crd_reset_n = 1'b1;

      // Hold the first sync flop at its old value across one crd_sclk edge
      moved = 1'b0;
      for (waited = 0; waited < 4 && !moved; waited = waited + 1) begin
        @(posedge core_clk);
        #1;
        moved = late_receiver.delivered_gray != gray_before;
      end
      if (moved) begin
        force late_receiver.delivered_synchronizer.first = gray_before;
        @(posedge crd_sclk);
        #1;
        release late_receiver.delivered_synchronizer.first;
      end

      far_end.wait_idle;
      wait_link_up(5000);
      repeat (20) @(posedge core_clk);
      repeat (40) @(posedge host_clk);
      offered = late_offered - start_offered;
      good = late_good - start_good;
      lost = late_lost - start_lost_count;
      $display("  30 sent, %0d good, %0d offered, delivered count moved after the pulse %0d, MESSAGES_LOST +%0d",
               good, offered, moved, lost);
      check(found && lost == good - offered,
            "crd_rx reset pulse before a fetch, count resolving late: MESSAGES_LOST adds each good one not offered");

      // Lose nothing more to a long reset with an empty FIFO
      start_offered = late_offered;
      start_good = late_good;
      start_lost_count = late_lost;
      @(posedge core_clk);
      crd_reset_n = 1'b0;
      repeat (50) @(negedge core_clk);
      crd_reset_n = 1'b1;
      far_end.wait_idle;
      wait_link_up(5000);
      repeat (20) @(posedge core_clk);
      repeat (40) @(posedge host_clk);
      offered = late_offered - start_offered;
      good = late_good - start_good;
      lost = late_lost - start_lost_count;
      $display("  next crd_rx reset: %0d good, %0d offered, MESSAGES_LOST +%0d", good, offered, lost);
      check(lost == good - offered,
            "crd_rx reset after a late-resolving count: MESSAGES_LOST adds each good one not offered");
    end
  endtask

  // Start counting every receiver from the next message of its far end
  task start_batch;
    begin
      for (receiver = 0; receiver < RECEIVERS; receiver = receiver + 1)
        next_message[receiver] = expected_count[source_of(receiver)];
      mark;
    end
  endtask

  task wait_all_up(input integer limit_ns);
    integer waited;
    begin
      for (waited = 0; waited < limit_ns * 1000 && !(&credit_link_up);
           waited = waited + 2 * CORE_HALF)
        @(posedge core_clk);
    end
  endtask

  // Messages of one far end between two numbers that a receiver took
  function integer delivered_count(input integer receiver_number, input integer first,
                                   input integer last);
    integer message;
    begin
      delivered_count = 0;
      for (message = first; message <= last; message = message + 1)
        if (message >= 0 && message < MAX_MESSAGES && delivered[receiver_number][message])
          delivered_count = delivered_count + 1;
    end
  endfunction

  // Wait until the slipping far end has started a number of messages
  task wait_started(input integer count);
    integer waited;
    begin
      for (waited = 0; waited < 20000 && slipping_end.messages_started < count; waited = waited + 1)
        @(posedge core_clk);
      if (slipping_end.messages_started < count) begin
        stalled = 1'b1;
        $display("  the slipping far end has not started message %0d", count);
      end
    end
  endtask

  task settle_slipping;
    begin
      slipping_end.wait_idle;
      repeat (20) @(posedge core_clk);
    end
  endtask

  // Slip one lane by a character at one place in a message, then the other
  // lane at the same place, which brings them back in step. After each slip
  // the late lane's head is dropped once, at the next start. A K28.5 in a
  // data column makes that message bad, and every other message must arrive.
  integer slip_link_falls;

  task character_slip(input integer lane_number, input [2:0] role, input [8*32-1:0] place);
    integer         base;
    integer         first_cut;
    integer         second_cut;
    integer         cut_count;
    integer         wrong;
    reg [8*120-1:0] label;
    begin
      $display("Slipping lane %0d by a character %0s, then lane %0d", lane_number, place,
               1 - lane_number);
      start_batch;
      base = expected_count[1];
      send_to(1, 16);
      wait_started(base + 3);
      slipping_end.slip_lane(lane_number, role, 1);
      wait_started(base + 9);
      slipping_end.slip_lane(1 - lane_number, role, 1);
      settle_slipping;
      first_cut = slipping_end.inserted_message[lane_number];
      second_cut = slipping_end.inserted_message[1 - lane_number];
      cut_count = (role > ROLE_START && role < ROLE_AFTER) ? 2 : 0;

      // Check each message of the batch on both receivers
      wrong = 0;
      for (receiver = FIRST_SLIPPING; receiver < RECEIVERS; receiver = receiver + 1) begin
        for (index = base; index < base + 16; index = index + 1)
          if (delivered[receiver][index] == (cut_count != 0 && (index == first_cut || index == second_cut)))
            wrong = wrong + 1;
        if (messages_bad[receiver] - start_bad[receiver] != cut_count ||
            mismatches[receiver] != start_mismatches[receiver])
          wrong = wrong + 1;
        if (link_fell[receiver])
          slip_link_falls = slip_link_falls + 1;
        $display("  receiver %0d: %0d of 16 delivered, %0d bad, slips in messages %0d and %0d", receiver,
                 received[receiver] - start_received[receiver], messages_bad[receiver] - start_bad[receiver],
                 first_cut - base, second_cut - base);
      end
      if (cut_count != 0)
        $sformat(label, "lane %0d slips a character %0s and back: the 2 cut messages bad, the rest exact",
                 lane_number, place);
      else
        $sformat(label, "lane %0d slips a character %0s and back: every message exact", lane_number, place);
      check(!stalled && first_cut > base && second_cut > first_cut && second_cut < base + 16 && wrong == 0,
            label);
    end
  endtask

  // Slip one lane by two or more characters for about 17 messages, then the
  // other lane by as many. What is delivered must be exact and in order. A
  // receiver whose lanes are then 20 to 40 bits apart must drop its link and
  // take no message until they are back in step, and one whose lanes stay
  // under 20 bits apart must keep its link and take every message. Beyond 40
  // bits a start can pair with that of another message inside the window,
  // and only the CRC guards the link.
  task wide_slip(input integer lane_number, input integer characters);
    integer         base;
    integer         apart;
    integer         together;
    integer         changed;
    integer         refused_wrong;
    integer         inside_wrong;
    integer         missing;
    integer         lane_skew;
    reg [8*120-1:0] label;
    begin
      $display("Slipping lane %0d by %0d characters for 17 messages, then lane %0d", lane_number,
               characters, 1 - lane_number);
      start_batch;
      base = expected_count[1];
      send_to(1, 30);
      wait_started(base + 3);
      slipping_end.slip_lane(lane_number, ROLE_AFTER, characters);
      wait_started(base + 20);
      slipping_end.slip_lane(1 - lane_number, ROLE_AFTER, characters);
      settle_slipping;
      apart = slipping_end.inserted_message[lane_number] + 1;
      together = slipping_end.inserted_message[1 - lane_number] + 1;
      changed = 0;
      refused_wrong = 0;
      inside_wrong = 0;
      for (receiver = FIRST_SLIPPING; receiver < RECEIVERS; receiver = receiver + 1) begin
        changed = changed + mismatches[receiver] - start_mismatches[receiver];
        lane_skew = skew[receiver][1] - skew[receiver][0] + (lane_number == 1 ? 10 : -10) * characters;
        if (lane_skew < 0)
          lane_skew = -lane_skew;
        if (lane_skew >= 20 && lane_skew <= 40 &&
            (!link_fell[receiver] || delivered_count(receiver, apart, together - 1) != 0))
          refused_wrong = refused_wrong + 1;
        if (lane_skew < 20 &&
            (link_fell[receiver] || delivered_count(receiver, apart, together - 1) != together - apart))
          inside_wrong = inside_wrong + 1;
        $display("  receiver %0d: lanes %0d bits apart, %0d of %0d delivered while apart, %0d of %0d after, %0d bad (not defined), link %0s",
                 receiver, lane_skew, delivered_count(receiver, apart, together - 1), together - apart,
                 delivered_count(receiver, together, base + 29), base + 30 - together,
                 messages_bad[receiver] - start_bad[receiver], link_fell[receiver] ? "fell" : "stayed up");
      end
      $sformat(label, "lane %0d %0d characters late: no message changed, repeated or reordered",
               lane_number, characters);
      check(!stalled && apart > base && together > apart + 10 && together < base + 30 && changed == 0, label);
      $sformat(label, "lane %0d %0d characters late: link down and nothing taken 20 to 40 bits apart, up and all taken under 20",
               lane_number, characters);
      check(refused_wrong == 0 && inside_wrong == 0, label);

      // Back in step, every message must arrive
      start_batch;
      base = expected_count[1];
      send_to(1, 50);
      settle_slipping;
      missing = 0;
      for (receiver = FIRST_SLIPPING; receiver < RECEIVERS; receiver = receiver + 1)
        if (delivered_count(receiver, base, base + 49) != 50 ||
            received[receiver] - start_received[receiver] != 50 ||
            messages_bad[receiver] != start_bad[receiver] || !credit_link_up[receiver])
          missing = missing + 1;
      $sformat(label, "lane %0d %0d characters late, then in step: 50 messages exact, link up", lane_number,
               characters);
      check(!stalled && missing == 0, label);
    end
  endtask

  // Withhold commas on one lane from the idle column after a message X,
  // with extra idle columns before message X + 1. Counted from the comma
  // before X, the 16th character without a comma is the last that the lane
  // takes aligned. With no extra idle it is in data column 3 of X + 2,
  // which is cut, and with 5 it is the last data column of X + 1, which
  // must arrive.
  task withheld_commas(input integer lane_number, input integer gap);
    integer         base;
    integer         first_withheld;
    integer         last_whole;
    integer         cut;
    integer         resumed;
    integer         wrong_before;
    integer         wrong_cut;
    integer         wrong_first;
    integer         wrong_after;
    integer         wrong_link;
    integer         changed;
    reg             applied;
    reg [8*32-1:0]  place;
    reg [8*120-1:0] label;
    begin
      case (gap)
        0: place = "in data column 3";
        1: place = "in data column 2";
        2: place = "in data column 1";
        3: place = "at the start column";
        4: place = "in the idle column";
        default: place = "in the last data column";
      endcase
      $display("Withholding commas on lane %0d for 40 columns, the time-out %0s", lane_number, place);
      start_batch;
      base = expected_count[1];
      send_to(1, 24);
      wait_started(base + 3);
      slipping_end.withhold_commas(lane_number, 40);
      slipping_end.delay_next_message(gap);
      settle_slipping;
      first_withheld = slipping_end.withheld_message[lane_number];
      last_whole = first_withheld + 1;
      cut = gap <= 3 ? first_withheld + 2 : -1;
      resumed = slipping_end.resumed_message[lane_number];
      applied = !stalled && first_withheld >= base && resumed > last_whole + 1 && resumed < base + 23;
      wrong_before = 0;
      wrong_cut = 0;
      wrong_first = 0;
      wrong_after = 0;
      wrong_link = 0;
      changed = 0;
      for (receiver = FIRST_SLIPPING; receiver < RECEIVERS; receiver = receiver + 1) begin
        wrong_before = wrong_before + (last_whole + 1 - base) - delivered_count(receiver, base, last_whole);
        if (cut >= 0)
          wrong_cut = wrong_cut + delivered[receiver][cut];
        wrong_first = wrong_first + !delivered[receiver][resumed];
        wrong_after = wrong_after + (base + 23 - resumed) - delivered_count(receiver, resumed + 1, base + 23);
        changed = changed + mismatches[receiver] - start_mismatches[receiver];
        if (!link_fell[receiver] || !credit_link_up[receiver])
          wrong_link = wrong_link + 1;
        $display("  receiver %0d: commas withheld after message %0d, %0d of %0d after message %0d delivered while unaligned, %0d bad (not defined)",
                 receiver, first_withheld - base, delivered_count(receiver, last_whole + 1, resumed - 1),
                 resumed - last_whole - 1, last_whole - base, messages_bad[receiver] - start_bad[receiver]);
        $display("  receiver %0d: message %0d, right after the next comma, %0s", receiver, resumed - base,
                 delivered[receiver][resumed] ? "delivered" : "lost");
      end
      $sformat(label, "commas withheld on lane %0d, time-out %0s: the messages before it exact", lane_number, place);
      check(applied && wrong_before == 0, label);
      if (cut >= 0) begin
        $sformat(label, "commas withheld on lane %0d, time-out %0s: the cut message not delivered", lane_number,
                 place);
        check(applied && wrong_cut == 0, label);
      end
      $sformat(label, "commas withheld on lane %0d, time-out %0s: link down, then up again", lane_number, place);
      check(applied && wrong_link == 0, label);
      $sformat(label, "commas withheld on lane %0d, time-out %0s: the message right after the next comma exact",
               lane_number, place);
      check(applied && wrong_first == 0, label);
      $sformat(label, "commas withheld on lane %0d, time-out %0s: every later message exact, none changed",
               lane_number, place);
      check(applied && wrong_after == 0 && changed == 0, label);
    end
  endtask

  // Judge a bit slip on a range of receivers of one far end by the framing
  // rule. Each lane that slipped keeps its old boundary, where no comma
  // comes, loses alignment after the 16th character since its last comma
  // there, and aligns again at the next comma. A lane that did not slip
  // stays aligned. The messages from the first one with a late character
  // to the last before the first start after that comma are lost, the link
  // drops and returns by itself, and every other message of the batch
  // arrives exact. MESSAGES_BAD counts the loss at least once, and at most
  // once for each character taken at the old boundary.
  task judge_bit_slip(input integer first_receiver, input integer last_receiver, input [1:0] slipped,
                      input integer base, input integer count, input integer first_lost,
                      input integer first_back, input integer late_characters, input applied,
                      input [8*64-1:0] name);
    integer         lane;
    integer         message;
    integer         wrong_framing;
    integer         wrong_messages;
    integer         wrong_link;
    integer         wrong_bad;
    reg [8*160-1:0] label;
    begin
      wrong_framing = 0;
      wrong_messages = 0;
      wrong_link = 0;
      wrong_bad = 0;
      for (receiver = first_receiver; receiver <= last_receiver; receiver = receiver + 1) begin
        for (lane = 0; lane < 2; lane = lane + 1)
          if (slipped[lane]) begin
            if (lane_losses[receiver][lane] - start_losses[receiver][lane] != 1 ||
                taken_at_loss[receiver][lane] != 16 ||
                returns_off_comma[receiver][lane] != start_returns[receiver][lane])
              wrong_framing = wrong_framing + 1;
          end else if (lane_losses[receiver][lane] != start_losses[receiver][lane]) begin
            wrong_framing = wrong_framing + 1;
          end
        for (message = base; message < base + count; message = message + 1)
          if (delivered[receiver][message] == (message >= first_lost && message < first_back))
            wrong_messages = wrong_messages + 1;
        if (mismatches[receiver] != start_mismatches[receiver])
          wrong_messages = wrong_messages + 1;
        if (!link_fell[receiver] || !credit_link_up[receiver])
          wrong_link = wrong_link + 1;
        if (messages_bad[receiver] - start_bad[receiver] < 1 ||
            messages_bad[receiver] - start_bad[receiver] > late_characters)
          wrong_bad = wrong_bad + 1;
        $display("  receiver %0d: lanes lost alignment %0d and %0d times, the last time after %0d and %0d characters, %0d of %0d delivered with messages %0d to %0d to be lost, %0d bad, link %0s",
                 receiver, lane_losses[receiver][0] - start_losses[receiver][0],
                 lane_losses[receiver][1] - start_losses[receiver][1],
                 lane_losses[receiver][0] != start_losses[receiver][0] ? taken_at_loss[receiver][0] : 0,
                 lane_losses[receiver][1] != start_losses[receiver][1] ? taken_at_loss[receiver][1] : 0,
                 delivered_count(receiver, base, base + count - 1), count,
                 first_lost - base, first_back - 1 - base, messages_bad[receiver] - start_bad[receiver],
                 link_fell[receiver] ? (credit_link_up[receiver] ? "fell and returned" : "down") : "stayed up");
      end
      $sformat(label, "%0s: out of alignment after 16 characters without a comma, back at the next comma", name);
      check(applied && wrong_framing == 0, label);
      $sformat(label, "%0s: the messages up to the first start after that comma lost, the rest exact", name);
      check(applied && wrong_messages == 0, label);
      $sformat(label, "%0s: link down, then up again with no reset", name);
      check(applied && wrong_link == 0, label);
      $sformat(label, "%0s: MESSAGES_BAD rises by at least one, at most once per late character", name);
      check(applied && wrong_bad == 0, label);
    end
  endtask

  // Repeat one bit on one lane before the next character of a role
  task lane_bit_slip(input integer lane_number, input [2:0] role, input [8*32-1:0] place);
    integer         base;
    integer         first_lost;
    integer         first_back;
    reg             applied;
    reg [8*64-1:0]  name;
    begin
      $display("Slipping lane %0d by a bit %0s", lane_number, place);
      start_batch;
      base = expected_count[1];
      send_to(1, 12);
      wait_started(base + 3);
      slipping_end.slip_lane_bit(lane_number, role);
      settle_slipping;
      first_lost = slipping_end.first_misframed_message[lane_number];
      first_back = slipping_end.realigned_message[lane_number];
      applied = !stalled && slipping_end.bit_slipped_message[lane_number] > base &&
                first_lost >= slipping_end.bit_slipped_message[lane_number] &&
                first_back > first_lost && first_back < base + 11;
      $display("  slip before a character of role %0d in message %0d, %0d characters taken late",
               slipping_end.slipped_role[lane_number], slipping_end.bit_slipped_message[lane_number] - base,
               slipping_end.misframed_characters[lane_number]);
      $sformat(name, "lane %0d slips a bit %0s", lane_number, place);
      judge_bit_slip(FIRST_SLIPPING, RECEIVERS - 1, lane_number == 0 ? 2'b01 : 2'b10, base, 12, first_lost,
                     first_back, slipping_end.misframed_characters[lane_number], applied, name);
    end
  endtask

  initial begin
    passed = 0;
    failed = 0;
    seed = 11;
    expected_count[0] = 0;
    expected_count[1] = 0;
    in_order = 1'b1;
    for (receiver = 0; receiver < RECEIVERS; receiver = receiver + 1) begin
      skew[receiver][0] = start_skew(receiver, 0);
      skew[receiver][1] = start_skew(receiver, 1);
      lossy[receiver] = receiver >= FIRST_WIDE;
      next_message[receiver] = 0;
      received[receiver] = 0;
      mismatches[receiver] = 0;
      skipped[receiver] = 0;
      delivered[receiver] = 0;
    end
    mark;

    $display("Reset");
    repeat (4) @(posedge core_clk);
    board_reset_n = 1'b1;
    host_reset_n = 1'b1;
    crd_reset_n = 1'b1;
    core_reset_n = 1'b1;
    wait_link_up(5000);
    $display("  link up %0d ns after reset", rise_time[0] / 1000);
    check(credit_link_up[1:0] == 2'b11, "link up after reset, either lane late");

    $display("Sending 200 messages");
    mark;
    send_random(200);
    far_end.wait_idle;
    repeat (20) @(posedge core_clk);
    check(received[0] == 200 && mismatches[0] == 0, "lane 1 late by 7 bits: 200 messages exact");
    check(received[1] == 200 && mismatches[1] == 0, "lane 0 late by a character: 200 messages exact");
    check(messages_bad[0] == 0 && messages_bad[1] == 0, "no bad messages");

    $display("Sending a message with a bad CRC between two good ones");
    mark;
    send_random(1);
    far_end.send_message_bad_crc(8'h12, 1'b1, 2'd1, 6'd33, 16'h4567);
    send_random(1);
    far_end.wait_idle;
    repeat (20) @(posedge core_clk);
    check(received[0] - start_received[0] == 2 && received[1] - start_received[1] == 2 &&
          mismatches[0] == 0 && mismatches[1] == 0, "bad CRC: only the good messages pass");
    check(messages_bad[0] == 1 && messages_bad[1] == 1, "bad CRC: counted once");

    $display("Stopping the forwarded clock");
    in_order = 1'b0;
    far_end.stop_clock;
    watch_link(5000);
    $display("  link down after %0d ns and %0d ns", fall_time[0] / 1000, fall_time[1] / 1000);
    check(fall_time[0] != 0 && fall_time[0] <= 2000000 && fall_time[1] != 0 &&
          fall_time[1] <= 2000000, "clock stop: link down within 2 us");
    far_end.start_clock;
    wait_link_up(5000);
    $display("  link up %0d ns after the clock restarts", rise_time[0] / 1000);
    check(credit_link_up[1:0] == 2'b11, "clock stop: link up again");
    mark;
    send_random(50);
    far_end.wait_idle;
    repeat (20) @(posedge core_clk);
    check(received[0] - start_received[0] == 50 && received[1] - start_received[1] == 50 &&
          mismatches[0] == 0 && mismatches[1] == 0, "clock stop: 50 messages after recovery");

    $display("Sending characters with no comma");
    far_end.send_garbage(300);
    watch_link(5000);
    $display("  link down after %0d ns and %0d ns", fall_time[0] / 1000, fall_time[1] / 1000);
    check(fall_time[0] != 0 && fall_time[0] <= 2000000 && fall_time[1] != 0 &&
          fall_time[1] <= 2000000, "lost alignment: link down within 2 us");
    wait_link_up(10000);
    check(credit_link_up[1:0] == 2'b11, "lost alignment: link up again");
    mark;
    send_random(50);
    far_end.wait_idle;
    repeat (20) @(posedge core_clk);
    check(received[0] - start_received[0] == 50 && received[1] - start_received[1] == 50 &&
          mismatches[0] == 0 && mismatches[1] == 0, "lost alignment: 50 messages after recovery");

    // The far end numbers its messages from the first it sent, the one
    // with a bad CRC included
    $display("Slipping one bit on both lanes in mid-traffic");
    mark;
    index = expected_count[0];
    fork
      send_random(50);
      begin
        repeat (100) @(posedge core_clk);
        far_end.slip_bit;
      end
    join
    far_end.wait_idle;
    repeat (20) @(posedge core_clk);
    message_offset = far_end.messages_started - expected_count[0];
    $display("  slip before a character of role %0d in message %0d, %0d and %0d characters taken late",
             far_end.slipped_role[0], far_end.first_misframed_message[0] - message_offset - index,
             far_end.misframed_characters[0], far_end.misframed_characters[1]);
    judge_bit_slip(0, 1, 2'b11, index, 50, far_end.first_misframed_message[0] - message_offset,
                   far_end.realigned_message[0] - message_offset,
                   far_end.misframed_characters[0] + far_end.misframed_characters[1],
                   far_end.first_misframed_message[0] == far_end.first_misframed_message[1] &&
                   far_end.realigned_message[0] == far_end.realigned_message[1] &&
                   far_end.first_misframed_message[0] - message_offset > index &&
                   far_end.realigned_message[0] - message_offset < index + 49, "bit slip on both lanes");

    $display("Resetting crd_rx alone in mid-traffic");
    mark;
    fork
      send_random(50);
      begin
        repeat (60) @(posedge core_clk);
        @(negedge crd_sclk);
        crd_reset_n = 1'b0;
        repeat (3) @(negedge crd_sclk);
        crd_reset_n = 1'b1;
      end
    join
    far_end.wait_idle;
    wait_link_up(5000);
    repeat (20) @(posedge core_clk);
    mark;
    send_random(20);
    far_end.wait_idle;
    repeat (20) @(posedge core_clk);
    $display("  %0d and %0d received after the reset, %0d and %0d mismatched",
             received[0] - start_received[0], received[1] - start_received[1],
             mismatches[0], mismatches[1]);
    check(mismatches[0] == 0 && mismatches[1] == 0 &&
          received[0] - start_received[0] == 20 && received[1] - start_received[1] == 20,
          "crd_rx reset: no stale message, traffic resumes");
    check(messages_bad[0] == start_bad[0] && messages_bad[1] == start_bad[1],
          "crd_rx reset: bad count kept");

    $display("Resetting the core alone in mid-traffic");
    mark;
    fork
      send_random(50);
      begin
        repeat (60) @(posedge core_clk);
        @(negedge core_clk);
        core_reset_n = 1'b0;
        @(negedge core_clk);
        core_reset_n = 1'b1;
        @(posedge core_clk);
        check(credit_valid == 2'b00, "core reset: no message in the first cycle after reset");
      end
    join
    far_end.wait_idle;
    repeat (20) @(posedge core_clk);
    check(mismatches[0] == 0 && mismatches[1] == 0, "core reset: no stale or repeated message");
    check(messages_bad[0] == 0 && messages_bad[1] == 0, "core reset: bad count cleared and not refilled");
    mark;
    send_random(20);
    far_end.wait_idle;
    repeat (20) @(posedge core_clk);
    check(received[0] - start_received[0] == 20 && received[1] - start_received[1] == 20 &&
          mismatches[0] == 0 && mismatches[1] == 0, "core reset: traffic resumes");

    $display("Holding the core in reset for 1 us in mid-traffic");
    mark;
    fork
      send_random(50);
      begin
        repeat (60) @(posedge core_clk);
        @(negedge core_clk);
        core_reset_n = 1'b0;
        repeat (50) @(negedge core_clk);
        core_reset_n = 1'b1;
      end
    join
    far_end.wait_idle;
    repeat (40) @(posedge host_clk);
    $display("  %0d and %0d skipped, MESSAGES_LOST grew by %0d and %0d", skipped[0], skipped[1],
             messages_lost[0] - start_lost[0], messages_lost[1] - start_lost[1]);
    check(mismatches[0] == 0 && mismatches[1] == 0 && skipped[0] > 0 &&
          received[0] - start_received[0] + skipped[0] == 50 &&
          received[1] - start_received[1] + skipped[1] == 50, "long core reset: messages lost, none repeated");
    check(messages_lost[0] - start_lost[0] == skipped[0] && messages_lost[1] - start_lost[1] == skipped[1],
          "long core reset: MESSAGES_LOST counts every lost message");

    $display("Resetting crd_rx and the core together in mid-traffic");
    mark;
    fork
      send_random(50);
      begin
        repeat (60) @(posedge core_clk);
        @(negedge crd_sclk);
        crd_reset_n = 1'b0;
        repeat (20) @(negedge core_clk);
        core_reset_n = 1'b0;
        repeat (20) @(negedge core_clk);
        crd_reset_n = 1'b1;
        core_reset_n = 1'b1;
      end
    join
    far_end.wait_idle;
    wait_link_up(5000);
    repeat (40) @(posedge host_clk);
    $display("  %0d and %0d skipped, MESSAGES_LOST grew by %0d and %0d", skipped[0], skipped[1],
             messages_lost[0] - start_lost[0], messages_lost[1] - start_lost[1]);
    check(mismatches[0] == 0 && mismatches[1] == 0 &&
          messages_lost[0] - start_lost[0] <= skipped[0] && messages_lost[1] - start_lost[1] <= skipped[1],
          "both resets: none repeated, lost count within missing");

    count_reset_checks;

    // Deskew cases
    $display("Sending 250 messages back to back, lanes up to 19 bits apart and beyond the deskew");
    wait_all_up(5000);
    in_order = 1'b1;
    start_batch;
    send_random(250);
    far_end.wait_idle;
    repeat (20) @(posedge core_clk);
    for (receiver = 0; receiver < FIRST_SLIPPING; receiver = receiver + 1)
      $display("  receiver %0d: lane 0 late by %0d bits, lane 1 by %0d, %0d delivered, %0d bad, deepest queue %0d",
               receiver, skew[receiver][0], skew[receiver][1], received[receiver] - start_received[receiver],
               messages_bad[receiver] - start_bad[receiver], deepest_queue[receiver]);
    for (receiver = 2; receiver < FIRST_WIDE; receiver = receiver + 1) begin
      if (receiver == 2)
        label = "lane 1 late by a character: 250 messages back to back exact, none bad";
      else
        $sformat(label, "lane %0d late by %0d bits: 250 messages back to back exact, none bad",
                 skew[receiver][0] != 0 ? 0 : 1, skew[receiver][0] + skew[receiver][1]);
      check(received[receiver] - start_received[receiver] == 250 && skipped[receiver] == 0 &&
            mismatches[receiver] == start_mismatches[receiver] && messages_bad[receiver] == start_bad[receiver] &&
            !link_fell[receiver], label);
    end
    for (receiver = FIRST_WIDE; receiver < FIRST_SLIPPING; receiver = receiver + 1) begin
      $sformat(label, "lane %0d late by %0d bits: link down and no message taken", skew[receiver][0] != 0 ? 0 : 1,
               skew[receiver][0] + skew[receiver][1]);
      check(link_fell[receiver] && received[receiver] == start_received[receiver], label);
    end

    $display("Slipping the lanes of the second far end by a character");
    slip_link_falls = 0;
    character_slip(0, ROLE_START, "at the start column");
    character_slip(0, 3'd2, "in data column 1");
    character_slip(0, 3'd3, "in data column 2");
    character_slip(0, 3'd4, "in data column 3");
    character_slip(0, 3'd5, "in data column 4");
    character_slip(0, ROLE_AFTER, "in the idle after a message");
    character_slip(1, ROLE_START, "at the start column");
    character_slip(1, 3'd2, "in data column 1");
    character_slip(1, 3'd3, "in data column 2");
    character_slip(1, 3'd4, "in data column 3");
    character_slip(1, 3'd5, "in data column 4");
    character_slip(1, ROLE_AFTER, "in the idle after a message");
    check(slip_link_falls == 0, "character slips: link stays up");

    wide_slip(1, 2);
    wide_slip(1, 3);
    wide_slip(1, 4);
    wide_slip(0, 2);
    wide_slip(0, 3);
    wide_slip(0, 5);

    for (gap_columns = 0; gap_columns < 6; gap_columns = gap_columns + 1)
      withheld_commas(1, gap_columns);
    withheld_commas(0, 0);
    withheld_commas(0, 5);

    lane_bit_slip(1, 3'd3, "in data column 2");
    lane_bit_slip(0, 3'd5, "in data column 4");
    lane_bit_slip(1, 3'd2, "in data column 1");
    lane_bit_slip(0, ROLE_START, "at the start column");
    lane_bit_slip(1, ROLE_START, "at the start column");
    lane_bit_slip(0, ROLE_AFTER, "in the idle after a message");

    $display("Bringing the lanes beyond the deskew back in step");
    for (receiver = FIRST_WIDE; receiver < FIRST_SLIPPING; receiver = receiver + 1) begin
      $sformat(label, "lane %0d late by %0d bits: no message changed, repeated or reordered in the whole run",
               skew[receiver][0] != 0 ? 0 : 1, skew[receiver][0] + skew[receiver][1]);
      check(mismatches[receiver] == 0, label);
      skew[receiver][0] = 0;
      skew[receiver][1] = 0;
    end
    repeat (100) @(posedge core_clk);
    start_batch;
    send_random(5);
    far_end.wait_idle;
    repeat (20) @(posedge core_clk);
    for (receiver = FIRST_WIDE; receiver < FIRST_SLIPPING; receiver = receiver + 1)
      $display("  receiver %0d: %0d of 5 delivered right after (not defined)", receiver,
               received[receiver] - start_received[receiver]);
    start_batch;
    index = expected_count[0];
    send_random(50);
    far_end.wait_idle;
    repeat (20) @(posedge core_clk);
    for (receiver = FIRST_WIDE; receiver < FIRST_SLIPPING; receiver = receiver + 1) begin
      $sformat(label, "lane %0d late by %0d bits, then in step: 50 messages exact",
               start_skew(receiver, 0) != 0 ? 0 : 1, start_skew(receiver, 0) + start_skew(receiver, 1));
      check(delivered_count(receiver, index, index + 49) == 50 &&
            received[receiver] - start_received[receiver] == 50 &&
            messages_bad[receiver] == start_bad[receiver] &&
            mismatches[receiver] == start_mismatches[receiver], label);
    end

    $display("Resetting the stand-in scheduler %0d ps before credit_rx, around an offered message", RESET_SKEW);
    skewed_core_reset(-1900);
    skewed_core_reset(-1500);
    skewed_core_reset(-1000);
    skewed_core_reset(-500);
    skewed_core_reset(-100);
    skewed_core_reset(-8000);
    skewed_core_reset(-2500);
    skewed_core_reset(500);
    skewed_core_reset(8000);

    $display("Resetting crd_rx alone around an offered message");
    in_order = 1'b0;
    crd_reset_at_message(-8000, 1'b0);
    crd_reset_at_message(-500, 1'b0);
    crd_reset_at_message(-100, 1'b0);
    crd_reset_at_message(100, 1'b0);
    crd_reset_at_message(500, 1'b0);
    crd_reset_at_message(7000, 1'b1);
    crd_reset_at_message(14000, 1'b1);
    crd_reset_at_message(30000, 1'b1);
    crd_pulse_with_late_count;

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
