// Credit receiver error report testbench

`timescale 1ps / 1ps

module tb_credit_report;

  localparam integer UNIT_INTERVAL = 1667;
  localparam integer CORE_HALF = 10000;
  localparam integer MESSAGES = 400;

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
  wire        credit_error;
  wire [31:0] messages_bad;
  wire [31:0] unused_lost;

  credit_rx #(.TRAINING(0)) receiver (
    .crd_sclk(crd_sclk), .crd_eclk(crd_eclk), .crd_reset_n(reset_n),
    .lane_in(lanes),
    .core_clk(core_clk), .core_reset_n(reset_n),
    .credit_valid(credit_valid), .credit_data(credit_data), .credit_link_up(credit_link_up),
    .credit_error(credit_error), .messages_bad(messages_bad), .credit_training(),
    .board_reset_n(reset_n), .host_clk(host_clk), .host_reset_n(reset_n),
    .messages_lost(unused_lost));

  // Keep two messages waiting once feeding starts, so that every message
  // follows the one before it after a single idle column. About one in
  // four goes out with a bit of its limit or of its CRC inverted, some of
  // them two or three in a row.
  reg [55:0] expected [0:MESSAGES-1];
  reg        bad [0:MESSAGES-1];
  integer    queued = 0;
  integer    bad_queued = 0;
  integer    seed = 31;
  reg        feeding = 1'b0;

  always begin
    wait (feeding && far_end.waiting_count < 2 && queued < MESSAGES);
    begin : queue_one
      reg [7:0]  epoch;
      reg        synced;
      reg [1:0]  traffic_class;
      reg [5:0]  card;
      reg [15:0] limit;
      reg [2:0]  choice;
      epoch = $random(seed);
      synced = $random(seed);
      traffic_class = $random(seed);
      card = $random(seed);
      limit = $random(seed);
      choice = $random(seed);
      expected[queued] = {epoch, synced, 5'd0, traffic_class, 2'd0, card, limit, 16'd0};
      bad[queued] = choice < 2 || (queued > 0 && bad[queued - 1] && choice < 4);
      if (!bad[queued])
        far_end.send_message(epoch, synced, traffic_class, card, limit);
      else if (choice[0])
        far_end.send_message_limit_error(epoch, synced, 1'b0, traffic_class, card, limit, choice);
      else
        far_end.send_message_bad_crc(epoch, synced, traffic_class, card, limit);
      bad_queued = bad_queued + bad[queued];
      queued = queued + 1;
    end
  end

  // Match each delivered message with the stream, and check that every bad
  // message before it was reported in an earlier cycle
  integer next_message = 0;
  integer mismatches = 0;
  integer delivered = 0;
  integer reports = 0;
  integer late_reports = 0;
  integer bad_before = 0;
  integer cycle = 0;
  integer report_cycle = -1;
  integer smallest_margin = 1000;
  integer search;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (credit_valid) begin
      search = next_message;
      while (search < queued && expected[search] != credit_data) begin
        bad_before = bad_before + bad[search];
        search = search + 1;
      end
      if (search >= queued || bad[search]) begin
        mismatches = mismatches + 1;
        $display("  message after %0d differs, got %h", next_message, credit_data);
      end else begin
        delivered = delivered + 1;
        next_message = search + 1;
        if (reports < bad_before) begin
          late_reports = late_reports + 1;
          if (late_reports <= 3)
            $display("  message %0d reached credit_valid with %0d of the %0d bad messages before it reported",
                     search, reports, bad_before);
        end else if (search > 0 && bad[search - 1] && cycle - report_cycle < smallest_margin) begin
          smallest_margin = cycle - report_cycle;
        end
      end
    end
    if (credit_error) begin
      reports = reports + 1;
      report_cycle = cycle;
    end
  end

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

  integer waited;
  integer bad_start;
  integer reports_start;

  initial begin
    $display("Reset");
    repeat (4) @(posedge core_clk);
    reset_n = 1'b1;
    for (waited = 0; waited < 5000 && !credit_link_up; waited = waited + 1)
      @(posedge core_clk);
    repeat (100) @(posedge core_clk);
    check(credit_link_up, "link up after reset");
    check(reports == 0, "no error reported on a clean link");

    // Send the stream, then let the last message through
    $display("Sending %0d messages back to back, some with one bit inverted", MESSAGES);
    bad_start = messages_bad;
    reports_start = reports;
    feeding = 1'b1;
    wait (queued == MESSAGES);
    far_end.wait_idle;
    repeat (200) @(posedge core_clk);
    $display("  %0d bad messages sent, %0d reported, MESSAGES_BAD +%0d, %0d good delivered, smallest margin %0d cycles",
             bad_queued, reports - reports_start, messages_bad - bad_start, delivered, smallest_margin);
    check(mismatches == 0 && delivered == MESSAGES - bad_queued, "every good message delivered exact, no bad one");
    check(reports - reports_start == bad_queued && messages_bad - bad_start == bad_queued,
          "credit_error reports each bad message once, as MESSAGES_BAD counts it");
    check(late_reports == 0 && smallest_margin >= 1,
          "credit_error reports each bad message before the next good message reaches credit_valid");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
