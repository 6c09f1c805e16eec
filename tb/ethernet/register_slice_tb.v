// Register slice testbench
`timescale 1ns/1ps
module register_slice_tb;

  parameter WIDTH = 36;
  parameter SEED = 1;

  localparam QUEUE_SIZE = 1024;

  reg              clk = 1'b0;
  reg              reset_n = 1'b1;
  reg              in_valid = 1'b0;
  reg  [WIDTH-1:0] in_data = {WIDTH{1'b0}};
  wire             in_ready;
  wire             out_valid;
  wire [WIDTH-1:0] out_data;
  reg              out_ready = 1'b0;

  register_slice #(.WIDTH(WIDTH)) dut (
    .clk(clk), .reset_n(reset_n),
    .in_valid(in_valid), .in_data(in_data), .in_ready(in_ready),
    .out_valid(out_valid), .out_data(out_data), .out_ready(out_ready)
  );

  always #5 clk = ~clk;

  integer passed = 0;
  integer failed = 0;
  integer seed = SEED;

  task check(input condition, input [8*72-1:0] name);
    begin
      if (condition) begin
        passed = passed + 1;
        $display("  pass  %0s", name);
      end else begin
        failed = failed + 1;
        $display("  FAIL  %0s", name);
      end
    end
  endtask

  // Fresh words carry a running count in their low bits
  reg [15:0] word_count = 16'd0;

  function [WIDTH-1:0] fresh_word(input integer unused);
    reg [95:0] bits;
    begin
      word_count = word_count + 16'd1;
      bits = {$random(seed), $random(seed), $random(seed)};
      bits[15:0] = word_count;
      fresh_word = bits[WIDTH-1:0];
    end
  endfunction

  function integer percent(input integer unused);
    begin
      percent = ($random(seed) % 100 + 100) % 100;
    end
  endfunction

  // Scoreboard
  reg [WIDTH-1:0] queue_data [0:QUEUE_SIZE-1];
  integer         queue_edge [0:QUEUE_SIZE-1];
  integer head = 0;
  integer tail = 0;
  integer held = 0;
  integer edges = 0;
  integer accepted = 0;
  integer delivered = 0;
  integer order_errors = 0;
  integer limit_errors = 0;
  integer flag_errors = 0;
  integer hold_errors = 0;
  integer reset_errors = 0;
  integer change_errors = 0;
  integer slow_words = 0;
  integer reported = 0;
  integer dropped = 0;
  reg             stalled = 1'b0;
  reg [WIDTH-1:0] stalled_data = {WIDTH{1'b0}};

  // Print the first few errors only
  task report(input [8*48-1:0] what);
    begin
      if (reported < 20)
        $display("  %0s at %0t: held %0d, in %b/%b, out %b/%b %h", what, $time, held,
                 in_valid, in_ready, out_valid, out_ready, out_data);
      reported = reported + 1;
    end
  endtask

  // Drop every word in flight
  task discard;
    begin
      dropped = dropped + held;
      head = tail;
      held = 0;
      stalled = 1'b0;
    end
  endtask

  always @(negedge reset_n)
    discard;

  // Sample both sides at the rising edge
  always @(posedge clk) begin
    edges = edges + 1;
    if (!reset_n) begin
      discard;
      if (out_valid !== 1'b0 || in_ready !== 1'b1) begin
        reset_errors = reset_errors + 1;
        report("flags wrong in reset");
      end
    end else begin

      // Check a stalled output
      if (stalled && (out_valid !== 1'b1 || out_data !== stalled_data)) begin
        hold_errors = hold_errors + 1;
        report("stalled output moved");
      end

      // Compare the flags with the words held
      if (out_valid !== (held > 0) || in_ready !== (held < 2)) begin
        flag_errors = flag_errors + 1;
        report("flags do not follow the words held");
      end

      // Take a word from the output
      if (out_valid === 1'b1 && out_ready) begin
        delivered = delivered + 1;
        if (held == 0) begin
          order_errors = order_errors + 1;
          report("word out of nowhere");
        end else begin
          if (out_data !== queue_data[head]) begin
            order_errors = order_errors + 1;
            report("wrong word");
            $display("    expected %h", queue_data[head]);
          end
          if (edges - queue_edge[head] != 1)
            slow_words = slow_words + 1;
          head = (head + 1) % QUEUE_SIZE;
          held = held - 1;
        end
      end

      // Give a word to the input
      if (in_valid && in_ready === 1'b1) begin
        accepted = accepted + 1;
        if (held < QUEUE_SIZE - 1) begin
          queue_data[tail] = in_data;
          queue_edge[tail] = edges;
          tail = (tail + 1) % QUEUE_SIZE;
          held = held + 1;
        end
        if (held > 2) begin
          limit_errors = limit_errors + 1;
          report("more than two words held");
        end
      end

      stalled = out_valid === 1'b1 && !out_ready;
      stalled_data = out_data;
    end
  end

  // Outputs move only at a rising edge or when reset is asserted. Skip the
  // power-up values before the first edge.
  realtime last_rise = -1.0;

  always @(posedge clk)
    last_rise = $realtime;

  always @(in_ready or out_valid or out_data)
    if (reset_n === 1'b1 && last_rise >= 0.0 && $realtime != last_rise) begin
      change_errors = change_errors + 1;
      report("output moved between rising edges");
    end

  // Random producer and consumer, each changing again in mid-cycle
  reg     random_traffic = 1'b0;
  integer valid_percent = 50;
  integer ready_percent = 50;
  integer change_delay;

  always @(posedge clk)
    if (random_traffic) begin
      #1;
      in_valid = percent(0) < valid_percent;
      in_data = fresh_word(0);
      out_ready = percent(0) < ready_percent;

      change_delay = ($random(seed) % 7 + 7) % 7 + 1;
      #(change_delay);
      if (percent(0) < 25)
        out_ready = !out_ready;
      if (percent(0) < 25)
        in_valid = !in_valid;
      if (percent(0) < 25)
        in_data = fresh_word(0);
    end

  task run_traffic(input integer cycles, input integer valid_chance, input integer ready_chance);
    integer accepted_before;
    integer delivered_before;
    begin
      accepted_before = accepted;
      delivered_before = delivered;
      valid_percent = valid_chance;
      ready_percent = ready_chance;
      random_traffic = 1'b1;
      repeat (cycles) @(posedge clk);
      $display("valid %0d%%, ready %0d%%: %0d words in, %0d out", valid_chance, ready_chance,
               accepted - accepted_before, delivered - delivered_before);
    end
  endtask

  // Directed stimulus, one step after the rising edge
  task next_cycle;
    begin
      @(posedge clk);
      #1;
    end
  endtask

  task stop_traffic;
    begin
      random_traffic = 1'b0;
      next_cycle;
      in_valid = 1'b0;
      out_ready = 1'b0;
    end
  endtask

  task drain;
    begin
      in_valid = 1'b0;
      out_ready = 1'b1;
      repeat (4) next_cycle;
      out_ready = 1'b0;
    end
  endtask

  // Load a given number of words behind a stalled output
  task fill(input integer words);
    begin
      drain;
      in_valid = 1'b1;
      repeat (words) begin
        in_data = fresh_word(0);
        next_cycle;
      end
      in_valid = 1'b0;
    end
  endtask

  // Toggle every input in the low half of the cycle and watch the outputs
  reg             steady_flags;
  reg             steady_data;
  reg             ready_seen;
  reg             valid_seen;
  reg [WIDTH-1:0] data_seen;

  task sample_outputs;
    begin
      #0.5;
      if (in_ready !== ready_seen || out_valid !== valid_seen)
        steady_flags = 1'b0;
      if (out_data !== data_seen)
        steady_data = 1'b0;
    end
  endtask

  task toggle_inputs(input integer words);
    begin
      fill(words);
      @(negedge clk);
      steady_flags = held == words;
      steady_data = 1'b1;
      ready_seen = in_ready;
      valid_seen = out_valid;
      data_seen = out_data;
      out_ready = 1'b1;
      sample_outputs;
      in_valid = 1'b1;
      sample_outputs;
      in_data = fresh_word(0);
      sample_outputs;
      out_ready = 1'b0;
      sample_outputs;
      in_valid = 1'b0;
      in_data = fresh_word(0);
      sample_outputs;
      out_ready = 1'b1;
      in_valid = 1'b1;
      sample_outputs;
      out_ready = 1'b0;
      in_valid = 1'b0;
      sample_outputs;
      // Expect no transfer at the edge. Only a valid word must keep its data.
      next_cycle;
      if (held != words || in_ready !== ready_seen || out_valid !== valid_seen)
        steady_flags = 1'b0;
      if (words > 0 && out_data !== data_seen)
        steady_data = 1'b0;
    end
  endtask

  integer accepted_before;
  integer delivered_before;
  integer slow_before;
  integer order_before;
  integer index;
  reg     ready_low;
  reg     output_held;
  reg [WIDTH-1:0] first_word;
  reg [WIDTH-1:0] second_word;
  reg [8*72-1:0]  label;

  initial begin
    $display("register_slice_tb: width %0d, seed %0d", WIDTH, SEED);

    // Reset and the first cycle after it
    #1;
    reset_n = 1'b0;
    #1;
    check(out_valid === 1'b0 && in_ready === 1'b1, "out_valid low and in_ready high in reset");
    repeat (3) @(posedge clk);
    #1;
    in_valid = 1'b1;
    in_data = fresh_word(0);
    first_word = in_data;
    out_ready = 1'b1;
    @(negedge clk);
    reset_n = 1'b1;
    next_cycle;
    in_valid = 1'b0;
    check(accepted == 1 && out_valid === 1'b1 && out_data === first_word,
          "word taken in the first cycle after reset");
    next_cycle;
    check(delivered == 1 && order_errors == 0, "first word out one cycle later");

    $display("full throughput");
    drain;
    accepted_before = accepted;
    delivered_before = delivered;
    slow_before = slow_words;
    in_valid = 1'b1;
    out_ready = 1'b1;
    repeat (200) begin
      in_data = fresh_word(0);
      next_cycle;
    end
    in_valid = 1'b0;
    check(accepted - accepted_before == 200 && delivered - delivered_before == 199,
          "one word in and one out every cycle");
    check(slow_words == slow_before, "one cycle from input to output");
    next_cycle;
    check(delivered - delivered_before == 200 && order_errors == 0, "every word out in order at full rate");

    $display("two-word limit");
    drain;
    accepted_before = accepted;
    delivered_before = delivered;
    in_valid = 1'b1;
    in_data = fresh_word(0);
    first_word = in_data;
    next_cycle;
    in_data = fresh_word(0);
    second_word = in_data;
    next_cycle;
    check(accepted - accepted_before == 2, "second word taken while the output is stalled");
    ready_low = 1'b1;
    output_held = 1'b1;
    for (index = 0; index < 20; index = index + 1) begin
      in_data = fresh_word(0);
      if (in_ready !== 1'b0)
        ready_low = 1'b0;
      if (out_valid !== 1'b1 || out_data !== first_word)
        output_held = 1'b0;
      next_cycle;
    end
    check(ready_low && accepted - accepted_before == 2, "in_ready low with two words held");
    check(output_held, "out_valid and out_data hold while stalled");
    in_valid = 1'b0;
    out_ready = 1'b1;
    next_cycle;
    check(out_valid === 1'b1 && out_data === second_word && in_ready === 1'b1,
          "second word next, in_ready high again");
    next_cycle;
    check(out_valid === 1'b0 && delivered - delivered_before == 2 && order_errors == 0,
          "both words out in order, then empty");

    $display("inputs changed in mid-cycle");
    for (index = 0; index <= 2; index = index + 1) begin
      toggle_inputs(index);
      $sformat(label, "in_ready and out_valid move only at the rising edge, %0d held", index);
      check(steady_flags, label);
      $sformat(label, "out_data moves only at the rising edge, %0d held", index);
      check(steady_data, label);
    end
    drain;

    $display("random traffic");
    order_before = order_errors;
    run_traffic(1000, 50, 50);
    run_traffic(1000, 90, 30);
    run_traffic(1000, 30, 90);
    run_traffic(1000, 95, 95);
    run_traffic(500, 100, 10);
    run_traffic(500, 10, 100);
    run_traffic(1000, 70, 70);
    stop_traffic;
    drain;
    check(order_errors == order_before && accepted == delivered && held == 0 && out_valid === 1'b0,
          "every word out once, in order and unchanged");

    $display("reset in mid-traffic");
    order_before = order_errors;
    run_traffic(300, 90, 40);
    index = 0;
    while (held != 2 && index < 200) begin
      @(posedge clk);
      #0.2;
      index = index + 1;
    end
    check(held == 2, "two words held before the reset");
    #3.3;
    reset_n = 1'b0;
    #0.1;
    check(out_valid === 1'b0 && in_ready === 1'b1, "out_valid low and in_ready high at once on reset");

    // Keep the traffic going through reset, then stop it for the release
    repeat (4) @(posedge clk);
    #2;
    random_traffic = 1'b0;
    @(posedge clk);
    #1;
    in_valid = 1'b1;
    in_data = fresh_word(0);
    first_word = in_data;
    out_ready = 1'b1;
    accepted_before = accepted;
    delivered_before = delivered;
    @(negedge clk);
    reset_n = 1'b1;
    next_cycle;
    in_valid = 1'b0;
    check(accepted - accepted_before == 1 && out_valid === 1'b1 && out_data === first_word,
          "word taken in the first cycle after the second reset");
    next_cycle;
    check(delivered - delivered_before == 1 && order_errors == order_before,
          "only the new word out after reset");
    run_traffic(1000, 60, 60);
    stop_traffic;
    drain;
    check(order_errors == order_before && held == 0 && out_valid === 1'b0,
          "every word after reset out once, in order");

    $display("whole run, %0d cycles", edges);
    check(limit_errors == 0, "never more than two words held");
    check(flag_errors == 0, "in_ready and out_valid follow the words held");
    check(hold_errors == 0, "stalled output holds its word");
    check(reset_errors == 0, "out_valid low and in_ready high through reset");
    check(change_errors == 0, "outputs move only at a rising edge or reset");
    check(order_errors == 0 && accepted == delivered + dropped, "no word lost, repeated, changed or created");

    $display("%0d words in, %0d out, %0d dropped by reset", accepted, delivered, dropped);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a hung run
  initial begin
    #1000000;
    $display("  FAIL  time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
