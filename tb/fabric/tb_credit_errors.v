// Credit receiver bit error testbench

`timescale 1ps / 1ps

module tb_credit_errors;

  localparam integer UNIT_INTERVAL = 1667;
  localparam integer CORE_HALF = 10000;
  localparam integer MESSAGES = 2048;
  localparam integer ERROR_WINDOW = 1024;

  // Roles of a character in credit_tx_model
  localparam [2:0] ROLE_START = 3'd1;
  localparam [2:0] ROLE_AFTER = 3'd6;

  // Codes as the far end sends them, bit 0 first on the line. K28.5 at
  // positive disparity is 1100000101 in the order sent, K27.7 at negative
  // disparity 1101101000.
  localparam [9:0] K28_5_POSITIVE = 10'b1010000011;
  localparam [9:0] K27_7_NEGATIVE = 10'b0001011011;

  reg core_clk = 1'b0;
  reg host_clk = 1'b0;
  reg reset_n = 1'b0;

  always #CORE_HALF core_clk = !core_clk;
  always #8333 host_clk = !host_clk;

  wire [1:0] lanes;
  wire       far_clock;
  reg        crd_eclk = 1'b0;
  reg        crd_sclk = 1'b0;

  credit_tx_model #(.UNIT_INTERVAL(UNIT_INTERVAL), .NAME("far end")) far_end (
    .lane_out(lanes), .clock_out(far_clock));

  // Stand in for the PLL: the edge clock a quarter period late, and SCLK
  // divided from it
  always @(far_clock)
    crd_eclk <= #(UNIT_INTERVAL / 2) far_clock;
  always @(posedge crd_eclk)
    crd_sclk <= !crd_sclk;

  wire        credit_valid;
  wire [55:0] credit_data;
  wire        credit_link_up;
  wire [31:0] messages_bad;
  wire [31:0] training_word;
  wire [31:0] unused_lost;

  credit_rx #(.TRAINING(1)) receiver (
    .crd_sclk(crd_sclk), .crd_eclk(crd_eclk), .crd_reset_n(reset_n),
    .lane_in(lanes),
    .core_clk(core_clk), .core_reset_n(reset_n),
    .credit_valid(credit_valid), .credit_data(credit_data),
    .credit_link_up(credit_link_up), .messages_bad(messages_bad), .credit_training(training_word),
    .board_reset_n(reset_n), .host_clk(host_clk), .host_reset_n(reset_n),
    .messages_lost(unused_lost));

  // Keep two messages waiting at the far end once feeding starts, so that
  // every idle column is followed by a start column
  reg [55:0] expected [0:MESSAGES-1];
  integer    queued = 0;
  integer    seed = 23;
  reg        feeding = 1'b0;

  always begin
    wait (feeding && far_end.waiting_count < 2 && queued < MESSAGES);
    begin : queue_one
      reg [7:0]  epoch;
      reg        synced;
      reg [1:0]  traffic_class;
      reg [5:0]  card;
      reg [15:0] limit;
      epoch = $random(seed);
      synced = $random(seed);
      traffic_class = $random(seed);
      card = $random(seed);
      limit = $random(seed);
      expected[queued] = {epoch, synced, 5'd0, traffic_class, 2'd0, card, limit, 16'd0};
      queued = queued + 1;
      far_end.send_message(epoch, synced, traffic_class, card, limit);
    end
  end

  // Match every delivered message against the stream. Messages may be
  // lost, never changed, repeated or reordered.
  integer            next_message = 0;
  integer            mismatches = 0;
  reg [MESSAGES-1:0] delivered = {MESSAGES{1'b0}};
  integer            search;

  always @(posedge core_clk)
    if (credit_valid) begin
      search = next_message;
      while (search < queued && expected[search] != credit_data)
        search = search + 1;
      if (search >= queued) begin
        mismatches = mismatches + 1;
        $display("  message after %0d differs, got %h", next_message, credit_data);
      end else begin
        delivered[search] = 1'b1;
        next_message = search + 1;
      end
    end

  // Watch the lanes and the training between crd_sclk edges: bit slips,
  // losses of alignment and character errors of trained lanes, and every
  // training that starts again
  integer slips [0:1];
  integer losses [0:1];
  integer errors [0:1];
  integer retrains = 0;
  integer link_falls = 0;
  reg     aligned_before [0:1];
  reg     trained_before = 1'b0;
  integer lane;

  initial
    for (lane = 0; lane < 2; lane = lane + 1) begin
      slips[lane] = 0;
      losses[lane] = 0;
      errors[lane] = 0;
      aligned_before[lane] = 1'b0;
    end

  always @(negedge crd_sclk) begin
    for (lane = 0; lane < 2; lane = lane + 1) begin
      if (receiver.trained) begin
        if (receiver.lane_slipped[lane])
          slips[lane] = slips[lane] + 1;
        if (aligned_before[lane] && !receiver.lane_aligned[lane])
          losses[lane] = losses[lane] + 1;
        if (receiver.character_valid[lane] && receiver.character_error[lane])
          errors[lane] = errors[lane] + 1;
      end
      aligned_before[lane] = receiver.lane_aligned[lane];
    end
    if (trained_before && !receiver.trained)
      retrains = retrains + 1;
    trained_before = receiver.trained;
  end

  always @(negedge credit_link_up)
    link_falls = link_falls + 1;

  integer passed = 0;
  integer failed = 0;

  task check(input condition, input [8*120-1:0] text);
    if (condition) begin
      $display("PASS %0s", text);
      passed = passed + 1;
    end else begin
      $display("FAIL %0s", text);
      failed = failed + 1;
    end
  endtask

  // Counts at the start of a case
  integer start_slips [0:1];
  integer start_losses [0:1];
  integer start_errors [0:1];
  integer start_retrains;
  integer start_falls;
  integer start_bad;
  integer start_mismatches;
  integer first_message;

  task mark;
    begin
      for (lane = 0; lane < 2; lane = lane + 1) begin
        start_slips[lane] = slips[lane];
        start_losses[lane] = losses[lane];
        start_errors[lane] = errors[lane];
      end
      start_retrains = retrains;
      start_falls = link_falls;
      start_bad = messages_bad;
      start_mismatches = mismatches;
      first_message = far_end.messages_started;
    end
  endtask

  // Wait for the link to be trained and up, after reset or after a case
  // that made it train again
  task wait_link(input integer limit_us);
    integer waited;
    begin
      for (waited = 0; waited < limit_us * 50 && !(credit_link_up && training_word[31]); waited = waited + 1)
        @(posedge core_clk);
      repeat (100) @(posedge core_clk);
    end
  endtask

  // Wait out the error window of the last case, so that no two cases
  // share one
  task close_window;
    repeat (ERROR_WINDOW + 200) @(posedge crd_sclk);
  endtask

  // Messages of the case that were not delivered, leaving out up to three
  // that may be lost, counted up to a message that has long had time to
  // arrive
  integer last_message;

  function integer missing(input integer allowed_0, input integer allowed_1, input integer allowed_2);
    integer message;
    begin
      missing = 0;
      for (message = first_message; message <= last_message; message = message + 1)
        if (!delivered[message] && message != allowed_0 && message != allowed_1 && message != allowed_2)
          missing = missing + 1;
    end
  endfunction

  // Write a code with its first bit on the left
  function [9:0] in_sent_order(input [9:0] code);
    integer position;
    for (position = 0; position < 10; position = position + 1)
      in_sent_order[9 - position] = code[position];
  endfunction

  // Put one bit error on lane 0 at the next character of a role sent as the
  // given code, and wait until it has been sent. A corrupted idle must be
  // followed by a K27.7 sent as 1101101000, so that the two characters
  // read as stated. The message that holds the errors is the one whose
  // start follows a corrupted idle, or the corrupted start's own.
  integer hit [0:2];
  reg     applied;

  task put_error(input integer number, input [2:0] role, input [9:0] sent_code, input integer bit_number);
    integer flips_before;
    integer waited;
    begin
      flips_before = far_end.flips[0];
      far_end.flip_bit(0, role, sent_code, bit_number);
      for (waited = 0; waited < 1000 && far_end.flips[0] == flips_before; waited = waited + 1)
        @(posedge core_clk);
      @(posedge core_clk);
      hit[number] = role == ROLE_AFTER ? far_end.follower_message[0] : far_end.flipped_message[0];
      applied = applied && far_end.flips[0] == flips_before + 1 && far_end.follower_message[0] >= 0 &&
                hit[number] >= first_message &&
                (role != ROLE_AFTER || (far_end.follower_code[0] == K27_7_NEGATIVE &&
                                        far_end.follower_role[0] == ROLE_START));
      $display("  bit %0d of 10 on lane 0 inverted at %0.3f us in message %0d, %0s, next character sent as %b",
               bit_number + 1, $time / 1.0e6, far_end.flipped_message[0],
               role == ROLE_AFTER ? "idle column after it" : "start column", in_sent_order(far_end.follower_code[0]));
    end
  endtask

  // One bit error and the checks that follow it
  task single_error(input [2:0] role, input [9:0] sent_code, input integer bit_number,
                    input [8*48-1:0] place);
    reg [8*120-1:0] label;
    begin
      $display("Inverting one bit of lane 0 %0s", place);
      wait_link(60);
      close_window;
      mark;
      applied = 1'b1;
      put_error(0, role, sent_code, bit_number);
      #(3000000);
      last_message = far_end.messages_started - 6;
      $display("  lane 0: %0d slips, %0d losses of alignment, %0d character errors; lane 1: %0d, %0d, %0d",
               slips[0] - start_slips[0], losses[0] - start_losses[0], errors[0] - start_errors[0],
               slips[1] - start_slips[1], losses[1] - start_losses[1], errors[1] - start_errors[1]);
      $display("  %0d trainings started, link fell %0d times, MESSAGES_BAD +%0d, %0d of messages %0d to %0d missing, message %0d %0s",
               retrains - start_retrains, link_falls - start_falls, messages_bad - start_bad,
               missing(-1, -1, -1), first_message, last_message, hit[0], delivered[hit[0]] ? "delivered" : "lost");

      $sformat(label, "bit error %0s: lane 0 keeps its framing, no slip or loss of alignment", place);
      check(applied && slips[0] == start_slips[0] && slips[1] == start_slips[1] &&
            losses[0] == start_losses[0] && losses[1] == start_losses[1], label);
      $sformat(label, "bit error %0s: one or two character errors, all on lane 0", place);
      check(applied && errors[0] - start_errors[0] >= 1 && errors[0] - start_errors[0] <= 2 &&
            errors[1] == start_errors[1], label);
      $sformat(label, "bit error %0s: no training started, credit_link_up stays high", place);
      check(applied && retrains == start_retrains && link_falls == start_falls && credit_link_up, label);
      $sformat(label, "bit error %0s: MESSAGES_BAD rises by at most one", place);
      check(applied && messages_bad - start_bad <= 1, label);
      $sformat(label, "bit error %0s: every other message exact, none changed", place);
      check(applied && last_message > hit[0] + 10 && missing(hit[0], -1, -1) == 0 &&
            mismatches == start_mismatches, label);
    end
  endtask

  integer number;
  integer bad_step;

  initial begin
    $display("Reset");
    repeat (4) @(posedge core_clk);
    reset_n = 1'b1;
    wait_link(40);
    $display("  link up and trained at %0.2f us, CREDIT_TRAINING %h", $time / 1.0e6, training_word);
    check(credit_link_up && training_word[31], "link trained and up after reset");

    $display("Sending messages on the trained link");
    feeding = 1'b1;
    mark;
    #(5000000);
    last_message = far_end.messages_started - 6;
    check(last_message - first_message >= 40 && missing(-1, -1, -1) == 0 && mismatches == 0 &&
          messages_bad == start_bad && errors[0] == 0 && errors[1] == 0 && link_falls == start_falls,
          "trained link: every message exact, no character error, none bad");

    // The idle before a start sent as 1100000101 and taken as 1100000111
    // reads 0011111 from its sixth bit into the K27.7, a comma five bits
    // off the boundary
    single_error(ROLE_AFTER, K28_5_POSITIVE, 8, "in the idle before a start");

    // A start sent as 1101101000 and taken as 1101100000 holds 1100000
    // from its fourth bit, a comma three bits off the boundary
    single_error(ROLE_START, K27_7_NEGATIVE, 6, "in a start");

    // Three bit errors, each in a window of its own
    $display("Inverting three bits of lane 0, more than %0d crd_sclk cycles apart", ERROR_WINDOW);
    wait_link(60);
    close_window;
    mark;
    applied = 1'b1;
    for (number = 0; number < 3; number = number + 1) begin
      if (number == 1)
        put_error(number, ROLE_START, K27_7_NEGATIVE, 6);
      else
        put_error(number, ROLE_AFTER, K28_5_POSITIVE, 8);
      repeat (ERROR_WINDOW + 200) @(posedge crd_sclk);
    end
    #(1000000);
    last_message = far_end.messages_started - 6;
    bad_step = messages_bad - start_bad;
    $display("  lane 0: %0d slips, %0d losses, %0d character errors; %0d trainings started, link fell %0d times, MESSAGES_BAD +%0d",
             slips[0] - start_slips[0], losses[0] - start_losses[0], errors[0] - start_errors[0],
             retrains - start_retrains, link_falls - start_falls, bad_step);
    check(applied && hit[1] > hit[0] && hit[2] > hit[1] && slips[0] == start_slips[0] && losses[0] == start_losses[0] &&
          errors[0] - start_errors[0] <= 6 && errors[1] == start_errors[1],
          "three bit errors in separate windows: no slip or loss of alignment, at most six character errors");
    check(applied && retrains == start_retrains && link_falls == start_falls && credit_link_up,
          "three bit errors in separate windows: no training started, credit_link_up stays high");
    check(applied && bad_step <= 3, "three bit errors in separate windows: MESSAGES_BAD rises by at most three");
    check(applied && last_message > hit[2] + 10 && mismatches == start_mismatches &&
          missing(hit[0], hit[1], hit[2]) == 0,
          "three bit errors in separate windows: every other message exact, none changed");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
