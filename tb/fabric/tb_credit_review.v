// Credit lane framing cases with the training on

`timescale 1ps / 1ps

// One far end and one training receiver, as fic_top builds it, with a mask
// that can flip one bit of either lane on its way to the receiver
module review_link #(
  parameter integer CLOCK_OFFSET = 0,
  parameter integer DATA_INVALID = 300,
  parameter integer MESSAGES = 1
) (
  input  wire        core_clk,
  input  wire        reset_n,
  input  wire [1:0]  flip,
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

  credit_rx #(.TRAINING(1), .MIN_RUN(4)) receiver (
    .crd_sclk(crd_sclk), .crd_eclk(crd_eclk), .crd_reset_n(reset_n),
    .lane_in(lanes ^ flip),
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

  // Count the trainings that start again after the first one ended
  integer retrains = 0;
  reg     was_done = 1'b0;

  always @(posedge crd_sclk) begin
    if (was_done && receiver.train_state == 3'd0)
      retrains = retrains + 1;
    was_done <= receiver.train_state == 3'd7;
  end

  // Count the characters delivered with a code or disparity error per lane
  integer character_errors [0:1];

  initial begin
    character_errors[0] = 0;
    character_errors[1] = 0;
  end

  always @(posedge crd_sclk) begin
    if (receiver.character_valid[0] && receiver.character_error[0])
      character_errors[0] = character_errors[0] + 1;
    if (receiver.character_valid[1] && receiver.character_error[1])
      character_errors[1] = character_errors[1] + 1;
  end

  // Send a message every 0.6 us, inside the far end's message interval
  initial if (MESSAGES) begin
    #(2000000);
    forever begin
      far_end.send_message(8'd1, 1'b1, 2'd0, 6'd3, 16'd100);
      #(600000);
    end
  end

endmodule

module tb_credit_review;

  localparam integer UNIT_INTERVAL = 1667;
  localparam integer ROLE_IDLE = 0;
  localparam integer ROLE_AFTER = 6;

  reg core_clk = 1'b0;
  reg reset_n = 1'b0;

  always #10000 core_clk = !core_clk;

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

  // Link 0 takes a one-bit slip of its far end's lane 1 between messages
  reg  [1:0]  flip0 = 2'b00;
  wire        link_up0;
  wire [31:0] training0;
  wire [31:0] bad0;
  wire [31:0] delivered0;

  review_link link0 (
    .core_clk(core_clk), .reset_n(reset_n), .flip(flip0), .link_up(link_up0),
    .training(training0), .messages_bad(bad0), .delivered(delivered0));

  // Link 1 sends messages only when asked, loses lane 0's commas for a
  // while and takes one bit error as they return
  reg  [1:0]  flip1 = 2'b00;
  wire        link_up1;
  wire [31:0] training1;
  wire [31:0] bad1;
  wire [31:0] delivered1;

  review_link #(.MESSAGES(0)) link1 (
    .core_clk(core_clk), .reset_n(reset_n), .flip(flip1), .link_up(link_up1),
    .training(training1), .messages_bad(bad1), .delivered(delivered1));

  reg [31:0] training_before;
  integer    retrains_before;
  integer    errors_before;
  reg [31:0] delivered_before;

  // Time a link from a change until it is up again
  time changed_at;
  time fell_at;
  time back_at;

  task watch_link(input integer link, input integer limit_ns);
    begin
      fell_at = 0;
      back_at = 0;
      while ($time < changed_at + limit_ns * 1000 && back_at == 0) begin
        @(posedge core_clk);
        if (!(link == 0 ? link_up0 : link_up1) && fell_at == 0)
          fell_at = $time;
        if ((link == 0 ? link_up0 : link_up1) && fell_at != 0)
          back_at = $time;
      end
    end
  endtask

  // Withhold lane 0's commas of link 1 for 30 columns, which costs the lane
  // its alignment for about 19 columns, and flip bit b of the last K28.0
  // sent in place of a K28.5 when asked. After a K28.0 of the same running
  // disparity that flip forms a comma one bit early (0 0111110100).
  task lose_commas(input flip_bit);
    reg [8*120-1:0] label;
    begin
      training_before = training1;
      retrains_before = link1.retrains;
      errors_before = link1.character_errors[0];
      link1.far_end.withhold_commas(0, 30);
      link1.far_end.send_message(8'd1, 1'b1, 2'd0, 6'd3, 16'd100);
      wait (link1.far_end.resume_state[0] == 1);
      changed_at = $time;
      if (flip_bit) begin
        wait (link1.far_end.bit_index == 1);
        flip1[0] = 1'b1;
        wait (link1.far_end.bit_index == 2);
        flip1[0] = 1'b0;
      end
      watch_link(1, 40000);
      #(changed_at + 25000000 - $time);
      $display("  link back %0.3f us after the commas returned, then %0d character errors on lane 0 and %0d trainings started in 25 us",
               back_at == 0 ? -1.0 : (back_at - changed_at) / 1.0e6, link1.character_errors[0] - errors_before,
               link1.retrains - retrains_before);
      $sformat(label, "link 1 after 30 columns without commas on lane 0%0s: back within 1 us of the first comma",
               flip_bit ? " and one bit error" : "");
      check(back_at != 0 && back_at - changed_at <= 1000000, label);
      $sformat(label, "link 1 after 30 columns without commas on lane 0%0s: no new training in 25 us, taps kept",
               flip_bit ? " and one bit error" : "");
      check(link_up1 && link1.retrains == retrains_before && training1 == training_before, label);
      $sformat(label, "link 1 after 30 columns without commas on lane 0%0s: at most two character errors after the first comma",
               flip_bit ? " and one bit error" : "");
      check(link1.character_errors[0] - errors_before <= 2, label);
    end
  endtask

  reg [8*120-1:0] label;

  initial begin
    #(1000000);
    @(posedge core_clk);
    reset_n = 1'b1;
    $display("[%0t ps] reset released, training runs", $time);

    // Wait for the first training
    while (!(link_up0 && link_up1) && $time < 45000000)
      @(posedge core_clk);
    #(3000000);
    $display("[%0t ps] link 0 up %0d, CREDIT_TRAINING %h, %0d messages delivered, %0d bad", $time, link_up0,
             training0, delivered0, bad0);
    check(link_up0 && training0[31] && delivered0 >= 4, "link 0 trained, up and delivering after its first sweep");

    // Slip lane 1 by a bit in the idle columns between two messages. The
    // specification has the link back at the next comma after at most 16
    // characters, with the delays kept.
    $display("[%0t ps] link 0: far end lane 1 slips a bit between messages", $time);
    training_before = training0;
    retrains_before = link0.retrains;
    errors_before = link0.character_errors[1];
    delivered_before = delivered0;
    wait (link0.far_end.column == 4);
    wait (link0.far_end.column == 0);
    link0.far_end.slip_lane_bit(1, ROLE_IDLE);
    wait (link0.far_end.bit_lag[1] == 1);
    changed_at = $time;
    watch_link(0, 40000);
    $display("  link fell %0.3f us and came back %0.3f us after the slip, %0d character errors on lane 1, %0d trainings started",
             fell_at == 0 ? 0.0 : (fell_at - changed_at) / 1.0e6, back_at == 0 ? -1.0 : (back_at - changed_at) / 1.0e6,
             link0.character_errors[1] - errors_before, link0.retrains - retrains_before);
    check(fell_at == 0 || (back_at != 0 && back_at - changed_at <= 2000000),
          "link 0 after a one-bit slip of lane 1: back within 2 us (16 characters and the next comma)");
    check(link0.retrains == retrains_before && training0 == training_before,
          "link 0 after a one-bit slip of lane 1: no new training, taps kept");
    delivered_before = delivered0;
    #(3000000);
    $display("[%0t ps] link 0 up %0d, CREDIT_TRAINING %h, %0d messages delivered in 3 us, %0d bad in all", $time,
             link_up0, training0, delivered0 - delivered_before, bad0);
    check(link_up0 && delivered0 - delivered_before >= 4, "link 0 delivers messages again after it returns");

    // A loss of alignment recovered at the next comma, then the same loss
    // with one bit error in the last character before that comma
    check(link_up1 && training1[31], "link 1 trained and up after its first sweep");
    $display("[%0t ps] link 1: lane 0 loses its commas for 30 columns", $time);
    lose_commas(1'b0);
    #(3000000);
    $display("[%0t ps] link 1: lane 0 loses its commas for 30 columns, one bit error as they return", $time);
    lose_commas(1'b1);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
