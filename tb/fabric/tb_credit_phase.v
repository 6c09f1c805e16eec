// Credit receiver phase training testbench

`timescale 1ps / 1ps

module tb_credit_phase;

  localparam integer UNIT_INTERVAL = 1667;
  localparam integer TAP_DELAY = 25;
  localparam integer SLOW_PERIOD = 4 * UNIT_INTERVAL;
  localparam integer CHARACTER_TIME = 10 * UNIT_INTERVAL;
  localparam integer CORE_HALF = 10000;
  localparam integer RECEIVERS = 17;
  localparam integer MESSAGES = 2048;
  localparam integer EXACT_MESSAGES = 40;

  // Figures of the training rules, in crd_sclk cycles and ps
  localparam integer TRAINING_CYCLES = 2874;
  localparam integer SWEEP_CYCLES = 2589;
  localparam integer CHECK_CYCLES = 948;
  localparam integer RETRAIN_CYCLES = 1024;
  localparam integer LINK_FOLLOWS = 100000;
  localparam integer WORD_AGE = 200000;

  // Sample closer than this to a data edge or to the end of the invalid
  // time can go either way in the simulator, so such a position may pass
  // or fail
  localparam integer EDGE_MARGIN = 3;

  // Columns of withheld commas for a loss of alignment shorter and longer
  // than the retraining time. The lane loses alignment 11 columns after the
  // first withheld comma and is out for 922 and 1,072 cycles.
  localparam integer SHORT_WITHHOLD = 380;
  localparam integer LONG_WITHHOLD = 440;
  localparam integer COLUMNS_TO_LOSS = 11;
  localparam integer REPEAT_WITHHOLD = 1100;

  reg core_clk = 1'b0;
  reg core_reset_n = 1'b0;
  reg crd_reset_n = 1'b0;
  reg host_clk = 1'b0;
  reg host_reset_n = 1'b0;
  reg board_reset_n = 1'b0;

  always #CORE_HALF core_clk = !core_clk;
  always #8333 host_clk = !host_clk;

  // Settings of each receiver: the far end's clock-to-data offset and the
  // extra delay of lane 1, both in ps
  integer offset [0:RECEIVERS-1];
  integer lane_delay [0:RECEIVERS-1];
  integer invalid_time;
  reg [RECEIVERS-1:0] active = {RECEIVERS{1'b0}};

  // Message streams, queued by each receiver's own process
  reg [55:0] expected [0:RECEIVERS-1][0:MESSAGES-1];
  integer    queued [0:RECEIVERS-1];
  integer    stream_limit [0:RECEIVERS-1];
  reg [RECEIVERS-1:0] far_end_idle;
  time       withhold_start [0:RECEIVERS-1][0:1];

  reg [RECEIVERS-1:0] set_request = {RECEIVERS{1'b0}};
  reg [RECEIVERS-1:0] withhold_request = {RECEIVERS{1'b0}};
  integer             withhold_lane [0:RECEIVERS-1];
  integer             withhold_columns;

  wire [RECEIVERS-1:0] credit_valid;
  wire [55:0]          credit_data [0:RECEIVERS-1];
  wire [RECEIVERS-1:0] credit_link_up;
  wire [31:0]          messages_bad [0:RECEIVERS-1];
  wire [31:0]          training_word [0:RECEIVERS-1];

  genvar receiver_number;
  generate
    for (receiver_number = 0; receiver_number < RECEIVERS; receiver_number = receiver_number + 1) begin : links
      wire [1:0] sent;
      wire       model_clock;
      reg        crd_eclk = 1'b0;
      reg        crd_sclk = 1'b0;
      reg        late_lane = 1'b0;
      integer    seed;
      localparam [5:0] CARD = receiver_number;

      credit_tx_model #(.UNIT_INTERVAL(UNIT_INTERVAL), .CLOCK_OFFSET(0), .DATA_INVALID(0)) far_end (
        .lane_out(sent), .clock_out(model_clock));

      // Stand in for the PLL: the edge clock a quarter period late, and
      // SCLK divided from it
      always @(model_clock)
        crd_eclk <= #(UNIT_INTERVAL / 2) model_clock;
      always @(posedge crd_eclk)
        crd_sclk <= !crd_sclk;

      // Delay lane 1 through a queue, because the invalid time puts two
      // edges closer together than the delay
      time    change_time [0:63];
      reg     change_value [0:63];
      integer change_head = 0;
      integer change_count = 0;

      always @(sent[1]) begin
        change_time[(change_head + change_count) % 64] = $time;
        change_value[(change_head + change_count) % 64] = sent[1];
        change_count = change_count + 1;
      end

      initial forever begin
        wait (change_count != 0);
        if ($time < change_time[change_head] + lane_delay[receiver_number])
          #(change_time[change_head] + lane_delay[receiver_number] - $time);
        late_lane = change_value[change_head];
        change_head = (change_head + 1) % 64;
        change_count = change_count - 1;
      end

      credit_rx #(.TRAINING(1)) receiver (
        .crd_sclk(crd_sclk), .crd_eclk(crd_eclk), .crd_reset_n(crd_reset_n),
        .lane_in({late_lane, sent[0]}),
        .core_clk(core_clk), .core_reset_n(core_reset_n),
        .credit_valid(credit_valid[receiver_number]), .credit_data(credit_data[receiver_number]),
        .credit_link_up(credit_link_up[receiver_number]),
        .messages_bad(messages_bad[receiver_number]),
        .credit_training(training_word[receiver_number]),
        .board_reset_n(board_reset_n),
        .host_clk(host_clk), .host_reset_n(host_reset_n),
        .messages_lost());

      // Queue random good messages up to the stream limit, a few at a time
      initial seed = 1 + 7919 * receiver_number;

      always begin
        wait (queued[receiver_number] < stream_limit[receiver_number] && far_end.waiting_count < 2);
        begin : queue_one
          reg [7:0]  epoch;
          reg        synced;
          reg [1:0]  traffic_class;
          reg [15:0] limit;
          epoch = $random(seed);
          synced = $random(seed);
          traffic_class = $random(seed);
          limit = $random(seed);
          expected[receiver_number][queued[receiver_number]] =
              {epoch, synced, 5'd0, traffic_class, 2'd0, CARD, limit, 16'd0};
          queued[receiver_number] = queued[receiver_number] + 1;
          far_end.send_message(epoch, synced, traffic_class, CARD, limit);
        end
      end

      always @(posedge core_clk)
        far_end_idle[receiver_number] <= far_end.waiting_count == 0 && far_end.column == 0 &&
                                         far_end.held_message_characters == 0;

      // Note when each lane's commas start to be withheld
      always @(far_end.withhold_left[0])
        if (far_end.withhold_left[0] != 0 && withhold_start[receiver_number][0] == 0)
          withhold_start[receiver_number][0] = $time;
      always @(far_end.withhold_left[1])
        if (far_end.withhold_left[1] != 0 && withhold_start[receiver_number][1] == 0)
          withhold_start[receiver_number][1] = $time;

      // Set the far end's timing and withhold commas on request
      always @(posedge set_request[receiver_number]) begin
        far_end.set_timing(offset[receiver_number], invalid_time);
        set_request[receiver_number] = 1'b0;
      end
      always @(posedge withhold_request[receiver_number]) begin
        far_end.withhold_commas(withhold_lane[receiver_number], withhold_columns);
        withhold_request[receiver_number] = 1'b0;
      end
    end
  endgenerate

  // Match every delivered message against its far end's stream. Messages
  // may be lost but never changed, repeated or reordered.
  integer next_message [0:RECEIVERS-1];
  integer received [0:RECEIVERS-1];
  integer mismatches [0:RECEIVERS-1];
  reg [MESSAGES-1:0] delivered [0:RECEIVERS-1];
  integer matching;
  integer search;

  always @(posedge core_clk)
    for (matching = 0; matching < RECEIVERS; matching = matching + 1)
      if (credit_valid[matching]) begin
        search = next_message[matching];
        while (search < queued[matching] && expected[matching][search] != credit_data[matching])
          search = search + 1;
        if (search >= queued[matching]) begin
          mismatches[matching] = mismatches[matching] + 1;
          $display("  receiver %0d: message after %0d differs, got %h", matching,
                   next_message[matching], credit_data[matching]);
        end else begin
          delivered[matching][search] = 1'b1;
          next_message[matching] = search + 1;
        end
        received[matching] = received[matching] + 1;
      end

  // Link and training word events of each receiver since the last mark
  time    link_rise [0:RECEIVERS-1];
  time    link_fall [0:RECEIVERS-1];
  time    trained_fall [0:RECEIVERS-1];
  integer received_down [0:RECEIVERS-1];
  reg [31:0] word_at_mark [0:RECEIVERS-1];
  reg [31:0] word_at_fall [0:RECEIVERS-1];
  reg [RECEIVERS-1:0] word_changed;
  integer watching;

  always @(posedge core_clk)
    for (watching = 0; watching < RECEIVERS; watching = watching + 1) begin
      if (credit_link_up[watching] && link_fall[watching] != 0 && link_rise[watching] == 0)
        link_rise[watching] = $time;
      if (!credit_link_up[watching] && link_fall[watching] == 0)
        link_fall[watching] = $time;
      if (!credit_link_up[watching] && credit_valid[watching])
        received_down[watching] = received_down[watching] + 1;
      if (!training_word[watching][31] && trained_fall[watching] == 0) begin
        trained_fall[watching] = $time;
        word_at_fall[watching] = training_word[watching];
      end
      if (training_word[watching] != word_at_mark[watching])
        word_changed[watching] = 1'b1;
    end

  integer passed = 0;
  integer failed = 0;
  integer receiver;
  integer start_bad [0:RECEIVERS-1];
  integer start_received [0:RECEIVERS-1];
  integer start_mismatches [0:RECEIVERS-1];
  integer start_message [0:RECEIVERS-1];
  reg [8*160-1:0] label;

  task check(input condition, input [8*160-1:0] name);
    if (condition) begin
      passed = passed + 1;
      $display("PASS %0s", name);
    end else begin
      failed = failed + 1;
      $display("FAIL %0s", name);
    end
  endtask

  task mark;
    for (receiver = 0; receiver < RECEIVERS; receiver = receiver + 1) begin
      link_rise[receiver] = 0;
      link_fall[receiver] = 0;
      trained_fall[receiver] = 0;
      received_down[receiver] = 0;
      word_at_mark[receiver] = training_word[receiver];
      word_changed[receiver] = 1'b0;
      start_bad[receiver] = messages_bad[receiver];
      start_received[receiver] = received[receiver];
      start_mismatches[receiver] = mismatches[receiver];
      start_message[receiver] = queued[receiver];
      withhold_start[receiver][0] = 0;
      withhold_start[receiver][1] = 0;
    end
  endtask

  // Expected training result. A position's state is 0 when it fails, 1
  // when it passes and 2 when its sample lies within EDGE_MARGIN of an
  // edge of the invalid time.
  function integer position_state(input integer phase_at_zero, input integer position);
    integer phase;
    begin
      phase = phase_at_zero - 4 * position * TAP_DELAY;
      phase = ((phase % UNIT_INTERVAL) + UNIT_INTERVAL) % UNIT_INTERVAL;
      if (phase < EDGE_MARGIN || phase > UNIT_INTERVAL - EDGE_MARGIN ||
          (phase > invalid_time - EDGE_MARGIN && phase < invalid_time + EDGE_MARGIN))
        position_state = 2;
      else if (phase < invalid_time)
        position_state = 0;
      else
        position_state = 1;
    end
  endfunction

  // Sample instant within the lane's bit at tap 0: the edge clock follows
  // the far end's clock by half a bit, and lane 1 is late by its delay
  function integer phase_at_zero(input integer receiver_number, input integer lane_number);
    phase_at_zero = offset[receiver_number] + UNIT_INTERVAL / 2 -
                    (lane_number == 1 ? lane_delay[receiver_number] : 0);
  endfunction

  // Tap and run that the rules give for one set of passing positions, tap
  // -1 when no run of four positions qualifies
  task rule_result(input [31:0] passing, output integer tap, output integer run);
    integer position;
    integer first;
    integer length;
    begin
      tap = -1;
      run = 0;
      if (&passing) begin
        tap = 64;
        run = 32;
      end else begin
        for (position = 0; position < 32; position = position + 1)
          if (passing[position] && (position == 0 || !passing[position - 1])) begin
            first = position;
            length = 0;
            while (first + length < 32 && passing[first + length])
              length = length + 1;
            if (length > run) begin
              run = length;
              tap = 4 * first + 2 * (length - 1);
            end
          end
        if (run < 4) begin
          tap = -1;
          run = 0;
        end
      end
    end
  endtask

  // Check one lane's tap and run against every way its uncertain positions
  // can go, the first loose positions among them when they may have failed
  // for withheld commas, and report the passing window around the tap in
  // taps
  reg [8*200-1:0] choices;

  task check_lane(input integer receiver_number, input integer lane_number, input integer tap,
                  input integer run, input integer loose, input [8*40-1:0] when);
    integer phase0;
    integer position;
    integer uncertain [0:31];
    integer uncertain_count;
    reg [31:0] passing;
    integer combination;
    integer bit_index;
    integer rule_tap;
    integer rule_run;
    reg     found;
    integer low;
    integer high;
    integer middle_x2;
    integer state;
    integer tap_phase;
    integer results [0:15];
    integer result_count;
    begin
      phase0 = phase_at_zero(receiver_number, lane_number);
      uncertain_count = 0;
      passing = 32'd0;
      for (position = 0; position < 32; position = position + 1) begin
        state = position_state(phase0, position);
        if (state == 2 || position < loose) begin
          uncertain[uncertain_count] = position;
          uncertain_count = uncertain_count + 1;
        end else
          passing[position] = state == 1;
      end

      // Try each way the uncertain positions can go
      found = 1'b0;
      choices = "";
      result_count = 0;
      for (combination = 0; combination < (1 << uncertain_count); combination = combination + 1) begin
        for (bit_index = 0; bit_index < uncertain_count; bit_index = bit_index + 1)
          passing[uncertain[bit_index]] = combination[bit_index];
        rule_result(passing, rule_tap, rule_run);
        if (rule_tap == tap && rule_run == run)
          found = 1'b1;
        for (bit_index = 0; bit_index < result_count && results[bit_index] != 1000 * rule_tap + rule_run;
             bit_index = bit_index + 1)
          ;
        if (bit_index == result_count && result_count < 16) begin
          results[result_count] = 1000 * rule_tap + rule_run;
          result_count = result_count + 1;
          $sformat(choices, "%0s %0d/%0d", choices, rule_tap, rule_run);
        end
      end

      // Find the passing window around the chosen tap, in whole taps
      low = tap;
      high = tap;
      while (low > -200 && ((phase0 - (low - 1) * TAP_DELAY) % UNIT_INTERVAL + UNIT_INTERVAL) % UNIT_INTERVAL
                           >= invalid_time + EDGE_MARGIN)
        low = low - 1;
      while (high < 300 && ((phase0 - (high + 1) * TAP_DELAY) % UNIT_INTERVAL + UNIT_INTERVAL) % UNIT_INTERVAL
                            >= invalid_time + EDGE_MARGIN)
        high = high + 1;
      middle_x2 = low + high;
      tap_phase = ((phase0 - tap * TAP_DELAY) % UNIT_INTERVAL + UNIT_INTERVAL) % UNIT_INTERVAL;
      $display("  receiver %0d lane %0d %0s: tap %0d run %0d, rules give (tap/run)%0s, window taps %0d to %0d",
               receiver_number, lane_number, when, tap, run, choices, low, high);
      $sformat(label, "receiver %0d lane %0d %0s: offset %0d ps, tap %0d run %0d as the rules give",
               receiver_number, lane_number, when,
               offset[receiver_number] - (lane_number == 1 ? lane_delay[receiver_number] : 0), tap, run);
      check(found, label);
      // A run that touches an end of the sweep does not span its window, so
      // its tap is only held half the run's span inside the window
      if (run != 32 && (tap - 2 * (run - 1) == 0 || tap + 2 * (run - 1) == 124)) begin
        $sformat(label, "receiver %0d lane %0d %0s: tap %0d passes, at least %0d taps inside taps %0d to %0d",
                 receiver_number, lane_number, when, tap, 2 * (run - 1) - 1, low, high);
        check(tap_phase >= invalid_time + EDGE_MARGIN && tap_phase <= UNIT_INTERVAL - EDGE_MARGIN &&
              tap - low >= 2 * (run - 1) - 1 && high - tap >= 2 * (run - 1) - 1, label);
      end else if (run != 32) begin
        $sformat(label, "receiver %0d lane %0d %0s: tap %0d passes, within 2.5 taps of the middle %0d.%0d of taps %0d to %0d",
                 receiver_number, lane_number, when, tap, middle_x2 / 2, middle_x2 % 2 ? 5 : 0, low, high);
        check(tap_phase >= invalid_time + EDGE_MARGIN && tap_phase <= UNIT_INTERVAL - EDGE_MARGIN &&
              2 * tap - middle_x2 <= 5 && middle_x2 - 2 * tap <= 5, label);
      end
    end
  endtask

  task check_word(input integer receiver_number, input [31:0] word, input integer loose_lane,
                  input integer loose, input checked, input [8*40-1:0] when);
    begin
      $sformat(label, "receiver %0d %0s: CREDIT_TRAINING %h shows the lanes trained, %0s, other bits zero",
               receiver_number, when, word, checked ? "taps checked" : "taps swept");
      check(word[31] && word[30] == checked && word[23:22] == 2'b00 && !word[15] && !word[7], label);
      check_lane(receiver_number, 0, word[6:0], word[21:16], loose_lane == 0 ? loose : 0, when);
      check_lane(receiver_number, 1, word[14:8], word[29:24], loose_lane == 1 ? loose : 0, when);
    end
  endtask

  // Send a counted batch on every active far end and check that each
  // receiver takes exactly it
  task exact_batch(input [8*40-1:0] when);
    integer first [0:RECEIVERS-1];
    integer message;
    integer count;
    integer waited;
    begin
      for (receiver = 0; receiver < RECEIVERS; receiver = receiver + 1)
        stream_limit[receiver] = queued[receiver];
      for (waited = 0; waited < 2000 && (far_end_idle & active) != active; waited = waited + 1)
        @(posedge core_clk);
      repeat (50) @(posedge core_clk);
      for (receiver = 0; receiver < RECEIVERS; receiver = receiver + 1) begin
        first[receiver] = queued[receiver];
        start_received[receiver] = received[receiver];
        start_mismatches[receiver] = mismatches[receiver];
        start_bad[receiver] = messages_bad[receiver];
        if (active[receiver])
          stream_limit[receiver] = queued[receiver] + EXACT_MESSAGES;
      end
      repeat (20) @(posedge core_clk);
      for (waited = 0; waited < 5000 && (far_end_idle & active) != active; waited = waited + 1)
        @(posedge core_clk);
      repeat (100) @(posedge core_clk);
      for (receiver = 0; receiver < RECEIVERS; receiver = receiver + 1)
        if (active[receiver]) begin
          count = 0;
          for (message = first[receiver]; message < first[receiver] + EXACT_MESSAGES; message = message + 1)
            if (delivered[receiver][message])
              count = count + 1;
          $sformat(label, "receiver %0d %0s: %0d messages exact (%0d of %0d taken, %0d taken in all, %0d changed, %0d bad)",
                   receiver, when, EXACT_MESSAGES, count, EXACT_MESSAGES,
                   received[receiver] - start_received[receiver],
                   mismatches[receiver] - start_mismatches[receiver],
                   messages_bad[receiver] - start_bad[receiver]);
          check(count == EXACT_MESSAGES && received[receiver] - start_received[receiver] == EXACT_MESSAGES &&
                mismatches[receiver] == start_mismatches[receiver] &&
                messages_bad[receiver] == start_bad[receiver], label);
        end
    end
  endtask

  task stream_on;
    for (receiver = 0; receiver < RECEIVERS; receiver = receiver + 1)
      if (active[receiver])
        stream_limit[receiver] = MESSAGES - 2 * EXACT_MESSAGES;
  endtask

  // Settings and figures of a run
  integer step;
  integer cases;
  integer batch;
  integer batches;
  integer first_case;
  integer shift;
  integer repeating;
  integer index;
  integer waited;
  integer longest_lock;
  integer shortest_lock;
  integer longest_retrain;
  reg     retrain_rounds;
  time    release_time;
  time    lock_time;
  time    comma_return;
  time    loss_time;
  time    due;
  reg [31:0] word;

  initial begin
    if (!$value$plusargs("step_ps=%d", step))
      step = 75;
    if (!$value$plusargs("invalid_ps=%d", invalid_time))
      invalid_time = 1100;
    if (!$value$plusargs("lane_shift_ps=%d", shift))
      shift = 733;
    retrain_rounds = !$test$plusargs("no_retrain");
    cases = (UNIT_INTERVAL + step - 1) / step;
    batches = (cases + RECEIVERS - 1) / RECEIVERS;
    $display("Sweeping the clock-to-data offset from 0 to %0d ps in steps of %0d ps, %0d ps invalid, %0d batches",
             (cases - 1) * step, step, invalid_time, batches);
    longest_lock = 0;
    shortest_lock = 1000000000;
    longest_retrain = 0;
    for (receiver = 0; receiver < RECEIVERS; receiver = receiver + 1) begin
      queued[receiver] = 0;
      stream_limit[receiver] = 0;
      next_message[receiver] = 0;
      received[receiver] = 0;
      mismatches[receiver] = 0;
      delivered[receiver] = {MESSAGES{1'b0}};
      offset[receiver] = 0;
      lane_delay[receiver] = 0;
      withhold_lane[receiver] = 0;
    end
    #(100000);
    host_reset_n = 1'b1;
    board_reset_n = 1'b1;

    for (batch = 0; batch < batches; batch = batch + 1) begin
      // Hold crd_rx in reset and set each far end's timing. Odd cases
      // delay lane 1, so that the two lanes train at different offsets.
      for (receiver = 0; receiver < RECEIVERS; receiver = receiver + 1)
        stream_limit[receiver] = queued[receiver];
      #(2000000);
      crd_reset_n = 1'b0;
      board_reset_n = 1'b0;
      first_case = batch * RECEIVERS;
      for (receiver = 0; receiver < RECEIVERS; receiver = receiver + 1) begin
        index = first_case + receiver;
        active[receiver] = index < cases;
        offset[receiver] = active[receiver] ? index * step : 0;
        lane_delay[receiver] = index % 2 ? shift : 0;
        set_request[receiver] = 1'b1;
        queued[receiver] = 0;
        next_message[receiver] = 0;
        received[receiver] = 0;
        mismatches[receiver] = 0;
        delivered[receiver] = {MESSAGES{1'b0}};
      end
      #(1000000);
      core_reset_n = 1'b1;
      board_reset_n = 1'b1;
      mark;

      // Release crd_rx with the far ends sending messages
      $display("Batch %0d: offsets %0d to %0d ps", batch, first_case * step,
               (first_case + RECEIVERS < cases ? first_case + RECEIVERS - 1 : cases - 1) * step);
      stream_on;

      // Withhold lane 1's commas on the first receiver of the first batch
      // until just after the first sweep, which then finds no run on that
      // lane and sweeps again. Its first three positions may fail.
      repeating = batch == 0 && !$test$plusargs("no_repeat") ? 0 : -1;
      if (repeating == 0) begin
        withhold_columns = REPEAT_WITHHOLD;
        withhold_lane[0] = 1;
        withhold_request[0] = 1'b1;
      end
      #(500000);
      crd_reset_n = 1'b1;
      release_time = $time;

      // No taps shown after the reset before a sweep chooses them
      #(1000 * SLOW_PERIOD);
      for (receiver = 0; receiver < RECEIVERS; receiver = receiver + 1)
        if (active[receiver]) begin
          if (training_word[receiver] != 32'd0)
            $display("  receiver %0d: CREDIT_TRAINING %h in the first sweep", receiver, training_word[receiver]);
          $sformat(label, "receiver %0d: CREDIT_TRAINING reads zero in the first sweep after the crd_rx reset",
                   receiver);
          check(training_word[receiver] == 32'd0, label);
        end
      if (repeating >= 0) begin
        #((SWEEP_CYCLES - 400) * SLOW_PERIOD);
        $display("  receiver %0d: CREDIT_TRAINING %h in the second sweep", repeating, training_word[repeating]);
        $sformat(label, "receiver %0d: CREDIT_TRAINING reads zero in the second sweep, which the first left without taps",
                 repeating);
        check(training_word[repeating] == 32'd0, label);
      end
      for (waited = 0; waited < (TRAINING_CYCLES + SWEEP_CYCLES) * SLOW_PERIOD / 1000 + 2000 &&
                       (credit_link_up & active) != active; waited = waited + 20)
        @(posedge core_clk);
      repeat (20) @(posedge core_clk);

      // Link up at the end of the first sweep, nothing taken or counted bad before
      for (receiver = 0; receiver < RECEIVERS; receiver = receiver + 1)
        if (active[receiver] && receiver == repeating) begin
          lock_time = link_rise[receiver] - release_time;
          $sformat(label, "receiver %0d at offset %0d ps, lane 1 without commas for the first sweep: link up %0.3f us after crd_rx reset, within %0.3f to %0.3f us",
                   receiver, offset[receiver], link_rise[receiver] == 0 ? -1.0 : lock_time / 1.0e6,
                   (TRAINING_CYCLES + SWEEP_CYCLES) * SLOW_PERIOD / 1.0e6,
                   ((TRAINING_CYCLES + SWEEP_CYCLES + 1) * SLOW_PERIOD + LINK_FOLLOWS) / 1.0e6);
          check(link_rise[receiver] != 0 && lock_time >= (TRAINING_CYCLES + SWEEP_CYCLES) * SLOW_PERIOD &&
                lock_time <= (TRAINING_CYCLES + SWEEP_CYCLES + 1) * SLOW_PERIOD + LINK_FOLLOWS, label);
          $sformat(label, "receiver %0d: no message taken (%0d) or counted bad (%0d) while training",
                   receiver, received_down[receiver], messages_bad[receiver] - start_bad[receiver]);
          check(received_down[receiver] == 0 && messages_bad[receiver] == start_bad[receiver], label);
        end else if (active[receiver]) begin
          lock_time = link_rise[receiver] - release_time;
          if (link_rise[receiver] != 0 && lock_time > longest_lock)
            longest_lock = lock_time;
          if (link_rise[receiver] != 0 && lock_time < shortest_lock)
            shortest_lock = lock_time;
          $sformat(label, "receiver %0d at offset %0d ps: link up %0.3f us after crd_rx reset, within %0.3f to %0.3f us",
                   receiver, offset[receiver], link_rise[receiver] == 0 ? -1.0 : lock_time / 1.0e6,
                   TRAINING_CYCLES * SLOW_PERIOD / 1.0e6,
                   (TRAINING_CYCLES * SLOW_PERIOD + SLOW_PERIOD + LINK_FOLLOWS) / 1.0e6);
          check(link_rise[receiver] != 0 && lock_time >= TRAINING_CYCLES * SLOW_PERIOD &&
                lock_time <= TRAINING_CYCLES * SLOW_PERIOD + SLOW_PERIOD + LINK_FOLLOWS, label);
          $sformat(label, "receiver %0d: no message taken (%0d) or counted bad (%0d) while training",
                   receiver, received_down[receiver], messages_bad[receiver] - start_bad[receiver]);
          check(received_down[receiver] == 0 && messages_bad[receiver] == start_bad[receiver], label);
        end

      // Taps and runs as the rules give, read once the word has crossed
      #(WORD_AGE);
      for (receiver = 0; receiver < RECEIVERS; receiver = receiver + 1)
        if (active[receiver])
          check_word(receiver, training_word[receiver], receiver == repeating ? 1 : -1, 3, 1'b0, "after reset");
      exact_batch("after training");

      if (retrain_rounds) begin
        // Lose one lane's alignment for 922 cycles, which keeps the taps
        stream_on;
        #(300000);
        mark;
        withhold_columns = SHORT_WITHHOLD;
        for (receiver = 0; receiver < RECEIVERS; receiver = receiver + 1)
          if (active[receiver]) begin
            withhold_lane[receiver] = receiver % 2;
            withhold_request[receiver] = 1'b1;
          end
        #((SHORT_WITHHOLD + 20) * CHARACTER_TIME + 3000000);
        for (receiver = 0; receiver < RECEIVERS; receiver = receiver + 1)
          if (active[receiver]) begin
            comma_return = withhold_start[receiver][receiver % 2] + SHORT_WITHHOLD * CHARACTER_TIME;
            $sformat(label, "receiver %0d: lane %0d out for 922 cycles, link down and back %0.3f us after the commas return, taps kept",
                     receiver, receiver % 2,
                     link_rise[receiver] > comma_return ? (link_rise[receiver] - comma_return) / 1.0e6 : -1.0);
            check(withhold_start[receiver][receiver % 2] != 0 && link_fall[receiver] != 0 &&
                  link_rise[receiver] > comma_return && link_rise[receiver] < comma_return + 1000000 &&
                  trained_fall[receiver] == 0 && !word_changed[receiver], label);
          end
        exact_batch("after a short loss");

        // Lose the other lane's alignment for 1,072 cycles, which retrains
        // through a check of the kept taps
        stream_on;
        #(300000);
        mark;
        withhold_columns = LONG_WITHHOLD;
        for (receiver = 0; receiver < RECEIVERS; receiver = receiver + 1)
          if (active[receiver]) begin
            withhold_lane[receiver] = 1 - receiver % 2;
            withhold_request[receiver] = 1'b1;
          end
        #(COLUMNS_TO_LOSS * CHARACTER_TIME + (RETRAIN_CYCLES + CHECK_CYCLES) * SLOW_PERIOD + 2000000);
        for (receiver = 0; receiver < RECEIVERS; receiver = receiver + 1)
          if (active[receiver]) begin
            loss_time = withhold_start[receiver][1 - receiver % 2] + COLUMNS_TO_LOSS * CHARACTER_TIME;
            due = loss_time + RETRAIN_CYCLES * SLOW_PERIOD;
            $sformat(label, "receiver %0d: lane %0d out for 1,072 cycles, training again %0.3f us after the loss, due %0.3f to %0.3f us",
                     receiver, 1 - receiver % 2,
                     trained_fall[receiver] > loss_time ? (trained_fall[receiver] - loss_time) / 1.0e6 : -1.0,
                     RETRAIN_CYCLES * SLOW_PERIOD / 1.0e6, (RETRAIN_CYCLES * SLOW_PERIOD + 50000 + WORD_AGE) / 1.0e6);
            check(withhold_start[receiver][1 - receiver % 2] != 0 && trained_fall[receiver] >= due &&
                  trained_fall[receiver] <= due + 50000 + WORD_AGE, label);
            $sformat(label, "receiver %0d: CREDIT_TRAINING keeps the last taps and runs when the training starts again (%h, %h before)",
                     receiver, word_at_fall[receiver], word_at_mark[receiver]);
            check(trained_fall[receiver] != 0 && word_at_fall[receiver][30:0] == word_at_mark[receiver][30:0], label);
            if (link_rise[receiver] > trained_fall[receiver] && link_rise[receiver] - trained_fall[receiver] > longest_retrain)
              longest_retrain = link_rise[receiver] - trained_fall[receiver];
            $sformat(label, "receiver %0d: link back %0.3f us after the training starts again, within %0.3f to %0.3f us, no core reset",
                     receiver, link_rise[receiver] > trained_fall[receiver] ?
                               (link_rise[receiver] - trained_fall[receiver]) / 1.0e6 : -1.0,
                     (CHECK_CYCLES * SLOW_PERIOD - WORD_AGE) / 1.0e6,
                     (CHECK_CYCLES * SLOW_PERIOD + LINK_FOLLOWS) / 1.0e6);
            check(trained_fall[receiver] != 0 && link_rise[receiver] > trained_fall[receiver] &&
                  link_rise[receiver] - trained_fall[receiver] >= CHECK_CYCLES * SLOW_PERIOD - WORD_AGE &&
                  link_rise[receiver] - trained_fall[receiver] <= CHECK_CYCLES * SLOW_PERIOD + LINK_FOLLOWS &&
                  core_reset_n, label);
            $sformat(label, "receiver %0d: no message taken (%0d) or counted bad (%0d) while training again",
                     receiver, received_down[receiver], messages_bad[receiver] - start_bad[receiver]);
            check(received_down[receiver] == 0 && messages_bad[receiver] == start_bad[receiver], label);
            check_word(receiver, training_word[receiver], 1 - receiver % 2, 1, 1'b1, "after retraining");
          end
        exact_batch("after retraining");
      end

      for (receiver = 0; receiver < RECEIVERS; receiver = receiver + 1)
        if (active[receiver]) begin
          $sformat(label, "receiver %0d: no message changed in the batch (%0d)", receiver, mismatches[receiver]);
          check(mismatches[receiver] == 0, label);
        end
    end

    $display("Lock after reset %0.3f to %0.3f us, link back after a retraining start at most %0.3f us",
             shortest_lock / 1.0e6, longest_lock / 1.0e6, longest_retrain / 1.0e6);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Give up on a run that hangs
  initial begin
    #(64'd20000000000);
    $display("FAIL run time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
