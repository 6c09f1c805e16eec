// Credit receiver phase training testbench

`timescale 1ps / 1ps

// One far end and one training receiver, with the far end's clock offset
// and data-invalid time given in ps
module training_link #(
  parameter integer CLOCK_OFFSET = 0,
  parameter integer DATA_INVALID = 0,
  parameter integer GARBAGE_COLUMNS = 0,
  parameter integer MIN_RUN = 4
) (
  input  wire        core_clk,
  input  wire        reset_n,
  input  wire        crd_reset_n,
  output wire        link_up,
  output wire [31:0] training,
  output wire [31:0] messages_bad,
  output reg  [31:0] delivered
);

  localparam integer UNIT_INTERVAL = 1667;

  wire [1:0] lanes;
  wire       far_clock;
  reg        crd_eclk = 1'b0;
  reg        crd_sclk = 1'b0;

  credit_tx_model #(.UNIT_INTERVAL(UNIT_INTERVAL), .CLOCK_OFFSET(CLOCK_OFFSET),
                    .DATA_INVALID(DATA_INVALID)) far_end (
    .lane_out(lanes), .clock_out(far_clock));

  // Stand in for the PLL: the edge clock a quarter period late, and SCLK
  // divided from it
  always @(far_clock)
    crd_eclk <= #(UNIT_INTERVAL / 2) far_clock;
  always @(posedge crd_eclk)
    crd_sclk <= !crd_sclk;

  wire        credit_valid;
  wire [55:0] unused_data;
  wire [31:0] unused_lost;

  credit_rx #(.TRAINING(1), .MIN_RUN(MIN_RUN)) receiver (
    .crd_sclk(crd_sclk), .crd_eclk(crd_eclk), .crd_reset_n(reset_n && crd_reset_n),
    .lane_in(lanes),
    .core_clk(core_clk), .core_reset_n(reset_n),
    .credit_valid(credit_valid), .credit_data(unused_data),
    .credit_link_up(link_up), .messages_bad(messages_bad), .credit_training(training),
    .board_reset_n(reset_n), .host_clk(core_clk), .host_reset_n(reset_n),
    .messages_lost(unused_lost));

  // Count the messages delivered to the core
  initial delivered = 0;

  always @(posedge core_clk)
    if (credit_valid)
      delivered <= delivered + 1;

  // Count the sweeps that found no run and started again
  integer repeated_sweeps = 0;

  always @(posedge crd_sclk)
    if (receiver.train_state == 3'd5 && !(&receiver.choice_found))
      repeated_sweeps = repeated_sweeps + 1;

  // Count the trainings started again by character errors, from a lane
  // at its error limit that leaves the trained state
  integer error_retrains = 0;
  reg     error_limit = 1'b0;

  always @(posedge crd_sclk) begin
    if (error_limit && receiver.train_state == 3'd0)
      error_retrains = error_retrains + 1;
    error_limit <= receiver.train_state == 3'd7 &&
                   (receiver.error_count[0] == 3'd4 || receiver.error_count[1] == 3'd4);
  end

  // Send columns with no comma and no valid code first, for a far end
  // whose lanes start after its clock. The call waits 1 ns, because the
  // model's own initial block, which clears the count, can run after this
  // one in Verilator.
  initial
    if (GARBAGE_COLUMNS != 0) begin
      #(1000);
      far_end.send_garbage(GARBAGE_COLUMNS);
    end

  // Send a message every 0.6 us, inside the far end's message interval
  initial begin
    #(2000000);
    forever begin
      far_end.send_message(8'd1, 1'b1, 2'd0, 6'd3, 16'd100);
      #(600000);
    end
  end

endmodule

module tb_credit_training;

  localparam integer LINKS = 7;

  reg core_clk = 1'b0;
  reg reset_n = 1'b0;

  always #10000 core_clk = !core_clk;

  // Links and their far-end timing. The sampling instant falls at
  // CLOCK_OFFSET + 833 ps after each data edge, and the data is invalid for
  // DATA_INVALID ps after it.
  //   0  clean edges, every position passes
  //   1  invalid 300 ps, failing positions 14 to 16 and 31
  //   2  invalid 200 ps, failing positions 15 and 16 only
  //   3  invalid 150 ps, failing positions 15 and 16 only
  //   4  as link 1, but the lanes carry no valid code until position 29 of
  //      the first sweep, so that its only run is positions 29 and 30
  //   5  as link 4, with a receiver that takes a run of two positions, to
  //      show that character errors start a new training
  //   6  as link 1, with crd_rx reset alone twice, first with the far end's
  //      timing kept and then with it moved by half a bit
  // Links 2 and 3 pass more positions than link 1, but one bit and their
  // passing window do not fit in the 124 taps swept, so no run lies inside.
  reg              restart_n = 1'b1;
  wire [LINKS-1:0] link_up;
  wire [31:0]      training [0:LINKS-1];
  wire [31:0]      bad [0:LINKS-1];
  wire [31:0]      delivered [0:LINKS-1];

  training_link #(.CLOCK_OFFSET(0), .DATA_INVALID(0)) link0 (
    .core_clk(core_clk), .reset_n(reset_n), .crd_reset_n(1'b1), .link_up(link_up[0]), .training(training[0]),
    .messages_bad(bad[0]), .delivered(delivered[0]));
  training_link #(.CLOCK_OFFSET(817), .DATA_INVALID(300)) link1 (
    .core_clk(core_clk), .reset_n(reset_n), .crd_reset_n(1'b1), .link_up(link_up[1]), .training(training[1]),
    .messages_bad(bad[1]), .delivered(delivered[1]));
  training_link #(.CLOCK_OFFSET(817), .DATA_INVALID(200)) link2 (
    .core_clk(core_clk), .reset_n(reset_n), .crd_reset_n(1'b1), .link_up(link_up[2]), .training(training[2]),
    .messages_bad(bad[2]), .delivered(delivered[2]));
  training_link #(.CLOCK_OFFSET(767), .DATA_INVALID(150)) link3 (
    .core_clk(core_clk), .reset_n(reset_n), .crd_reset_n(1'b1), .link_up(link_up[3]), .training(training[3]),
    .messages_bad(bad[3]), .delivered(delivered[3]));
  training_link #(.CLOCK_OFFSET(817), .DATA_INVALID(300), .GARBAGE_COLUMNS(995)) link4 (
    .core_clk(core_clk), .reset_n(reset_n), .crd_reset_n(1'b1), .link_up(link_up[4]), .training(training[4]),
    .messages_bad(bad[4]), .delivered(delivered[4]));
  training_link #(.CLOCK_OFFSET(817), .DATA_INVALID(300), .GARBAGE_COLUMNS(995), .MIN_RUN(2)) link5 (
    .core_clk(core_clk), .reset_n(reset_n), .crd_reset_n(1'b1), .link_up(link_up[5]), .training(training[5]),
    .messages_bad(bad[5]), .delivered(delivered[5]));

  training_link #(.CLOCK_OFFSET(817), .DATA_INVALID(300)) link6 (
    .core_clk(core_clk), .reset_n(reset_n), .crd_reset_n(restart_n), .link_up(link_up[6]),
    .training(training[6]), .messages_bad(bad[6]), .delivered(delivered[6]));

  wire [31:0] repeats [0:LINKS-1];

  assign repeats[0] = link0.repeated_sweeps;
  assign repeats[1] = link1.repeated_sweeps;
  assign repeats[2] = link2.repeated_sweeps;
  assign repeats[3] = link3.repeated_sweeps;
  assign repeats[4] = link4.repeated_sweeps;
  assign repeats[5] = link5.repeated_sweeps;
  assign repeats[6] = link6.repeated_sweeps;

  integer passed = 0;
  integer failed = 0;
  integer link;
  reg [31:0] bad_before [0:LINKS-1];
  reg [31:0] delivered_before [0:LINKS-1];
  reg [LINKS-1:0] dropped;
  reg [31:0] early_training [0:LINKS-1];
  reg [31:0] training_before [0:LINKS-1];
  integer    error_retrains_before;

  // Note a link that falls after it came up
  always @(negedge link_up[1]) dropped[1] = 1'b1;
  always @(negedge link_up[4]) dropped[4] = 1'b1;
  always @(negedge link_up[5]) dropped[5] = 1'b1;

  task check(input condition, input [8*96-1:0] text);
    if (condition) begin
      $display("PASS %0s", text);
      passed = passed + 1;
    end else begin
      $display("FAIL %0s", text);
      failed = failed + 1;
    end
  endtask

  // Reset link 6's crd_rx domain alone, as the PLL does when the far end's
  // clock stops, and time the training from the release to the link
  localparam integer SLOW_PERIOD = 4 * 1667;
  localparam integer TRAINING_CYCLES = 2874;
  localparam integer CHECK_CYCLES = 948;
  localparam integer FAILED_CHECK_CYCLES = 663;

  time       released;
  reg [31:0] word_before;
  reg [31:0] delivered_at;

  task restart_link6(output time lock);
    begin
      restart_n = 1'b0;
      #(1000000);
      restart_n = 1'b1;
      released = $time;
      lock = 0;
      while (link_up[6] && $time < released + 1000000)
        @(posedge core_clk);
      while (!link_up[6] && $time < released + 40000000)
        @(posedge core_clk);
      if (link_up[6])
        lock = $time - released;
    end
  endtask

  task restarts;
    time lock;
    reg [8*96-1:0] label;
    begin
      wait (link_up[6]);
      #(3000000);
      word_before = training[6];
      $display("[%0t ps] link 6 trained (CREDIT_TRAINING %h), crd_rx reset alone", $time, word_before);
      restart_link6(lock);
      #(300000);
      $display("[%0t ps] link 6 up %0.3f us after the release, CREDIT_TRAINING %h", $time, lock / 1.0e6, training[6]);
      $sformat(label, "link 6 back %0.3f us after a crd_rx reset, the check's %0.3f us", lock / 1.0e6,
               CHECK_CYCLES * SLOW_PERIOD / 1.0e6);
      check(lock >= CHECK_CYCLES * SLOW_PERIOD && lock <= CHECK_CYCLES * SLOW_PERIOD + SLOW_PERIOD + 100000, label);
      check(training[6] == {2'b11, word_before[29:0]} && word_before[31] && !word_before[30],
            "link 6 keeps the checked taps and runs, and shows them checked");
      delivered_at = delivered[6];
      #(5000000);
      check(delivered[6] - delivered_at >= 7, "link 6 delivers messages on the checked taps");

      // Move the sampling instant half a bit, so the kept taps fail the check
      link6.far_end.set_timing(1650, 300);
      word_before = training[6];
      $display("[%0t ps] link 6 moved half a bit, crd_rx reset alone", $time);
      restart_link6(lock);
      #(300000);
      $display("[%0t ps] link 6 up %0.3f us after the release, CREDIT_TRAINING %h", $time, lock / 1.0e6, training[6]);
      $sformat(label, "link 6 back %0.3f us after a failed check, the check's %0.3f us and a sweep", lock / 1.0e6,
               (FAILED_CHECK_CYCLES + TRAINING_CYCLES) * SLOW_PERIOD / 1.0e6);
      check(lock >= (FAILED_CHECK_CYCLES + TRAINING_CYCLES) * SLOW_PERIOD &&
            lock <= (FAILED_CHECK_CYCLES + TRAINING_CYCLES) * SLOW_PERIOD + SLOW_PERIOD + 100000, label);
      check(training[6][31:30] == 2'b10 && training[6][6:0] != word_before[6:0] && training[6][14:8] != word_before[14:8],
            "link 6 sweeps in full and takes other taps");
      delivered_at = delivered[6];
      #(5000000);
      check(delivered[6] - delivered_at >= 7, "link 6 delivers messages on the new taps");
    end
  endtask

  initial begin
    #(1000000);
    @(posedge core_clk);
    reset_n = 1'b1;
    $display("[%0t ps] reset released, training runs", $time);
    fork
      restarts;
    join_none

    // Read CREDIT_TRAINING in the first sweep, and for links 4 and 5 in the
    // second sweep that follows a first one with no run of four positions
    dropped = {LINKS{1'b0}};
    #(15000000);
    for (link = 0; link < LINKS; link = link + 1)
      early_training[link] = training[link];
    $display("[%0t ps] first sweep: CREDIT_TRAINING of links 0 to 5 %h %h %h %h %h %h", $time,
             training[0], training[1], training[2], training[3], training[4], training[5]);
    #(15000000);
    $display("[%0t ps] second sweep of link 4: CREDIT_TRAINING %h, link 5 %h", $time, training[4], training[5]);
    check(early_training[0] == 32'd0 && early_training[1] == 32'd0 && early_training[2] == 32'd0 &&
          early_training[3] == 32'd0 && early_training[4] == 32'd0 && early_training[5] == 32'd0,
          "CREDIT_TRAINING reads zero in the first sweep");
    check(training[4] == 32'd0 && repeats[4] == 1,
          "link 4 refuses its two-position run and reads zero in its second sweep");

    // Allow the link to come up
    #(9000000);
    for (link = 0; link < LINKS; link = link + 1)
    begin
      bad_before[link] = bad[link];
      delivered_before[link] = delivered[link];
      training_before[link] = training[link];
    end
    error_retrains_before = link5.error_retrains;
    dropped = {LINKS{1'b0}};

    // Move the sampling instant 0.10 ns early on links 1 and 4, the drift
    // after training that the budget allows
    link1.far_end.set_timing(717, 300);
    link4.far_end.set_timing(717, 300);
    link5.far_end.set_timing(717, 300);
    $display("[%0t ps] links 1, 4 and 5 drift by 0.10 ns", $time);
    #(41000000);

    for (link = 0; link < LINKS; link = link + 1)
      $display("  link %0d: link up %0d, trained %0d, taps %0d and %0d, windows %0d and %0d, %0d sweeps repeated",
               link, link_up[link], training[link][31], training[link][6:0], training[link][14:8],
               training[link][21:16], training[link][29:24], repeats[link]);

    check(link_up[0] && training[0][31], "link 0 (clean edges) trained and up");
    check(link_up[1] && training[1][31], "link 1 (invalid 300 ps) trained and up");
    check(link_up[2] && training[2][31], "link 2 (invalid 200 ps) trained and up");
    check(link_up[3] && training[3][31], "link 3 (invalid 150 ps) trained and up");
    // Link 2 trains once a run may touch an end of the sweep, so the word
    // must read zero only while it has not
    check(training[2][31] || training[2] == 32'd0, "link 2 CREDIT_TRAINING reads zero while no training has chosen taps");
    for (link = 1; link < LINKS; link = link + 3)
      $display("  link %0d after the drift: %0d messages delivered, %0d bad, link %0s", link,
               delivered[link] - delivered_before[link], bad[link] - bad_before[link],
               dropped[link] ? "fell" : "stayed up");
    check(delivered[1] - delivered_before[1] >= 65 && bad[1] == bad_before[1] && !dropped[1],
          "link 1 delivers every message through the drift");
    check(delivered[4] - delivered_before[4] >= 65 && bad[4] == bad_before[4] && !dropped[4],
          "link 4 (late lanes) delivers every message through the drift");

    // Link 5 trains on two positions and must train again from the errors
    $display("  link 5 before the drift: CREDIT_TRAINING %h; after it: %h, %0d messages delivered, %0d bad, %0d trainings started by errors",
             training_before[5], training[5], delivered[5] - delivered_before[5], bad[5] - bad_before[5],
             link5.error_retrains - error_retrains_before);
    check(training_before[5][6:0] == 7'd118 && training_before[5][14:8] == 7'd118 && training_before[5][31],
          "link 5 (shortest run 2) trains on positions 29 and 30");
    check(link5.error_retrains > error_retrains_before,
          "link 5 trains again after character errors");
    check(link_up[5] && training[5][31] && training[5][6:0] != 7'd118 && training[5][14:8] != 7'd118,
          "link 5 trained again on other taps and up");
    check(bad[5] != bad_before[5], "link 5 counts the corrupted messages in MESSAGES_BAD");
    check(delivered[5] - delivered_before[5] >= 20, "link 5 delivers messages again after training");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
