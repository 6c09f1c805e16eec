// Clock monitor testbench
`timescale 1ns/1ps
module clock_monitor_tb;

  parameter GOOD_TIME = 10;

  reg  core_clk = 1'b0;
  reg  core_reset_n = 1'b0;
  reg  monitored_clk = 1'b0;
  reg  monitored_on = 1'b1;
  real monitored_period = 8.0;
  wire clock_lost;

  clock_monitor #(.CORE_CLOCK_MHZ(50), .CLOCK_GOOD_TIME(GOOD_TIME)) dut (
    .core_clk(core_clk), .core_reset_n(core_reset_n),
    .monitored_clk(monitored_clk), .clock_lost(clock_lost)
  );

  always #10 core_clk = ~core_clk;

  initial
    forever begin
      #(monitored_period / 2.0);
      if (monitored_on)
        monitored_clk = ~monitored_clk;
    end

  integer passed = 0;
  integer failed = 0;

  task check(input condition, input [8*64-1:0] name);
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

  // Count changes of clock_lost
  integer changes = 0;

  always @(clock_lost)
    changes = changes + 1;

  realtime started;
  realtime changed_at;
  integer  changes_before;

  initial begin
    $display("clock_monitor_tb: 125 MHz monitored clock, 50 MHz core, good time %0d us", GOOD_TIME);
    repeat (3) @(posedge core_clk);
    core_reset_n <= 1'b1;
    started = $realtime;

    $display("release after reset with the clock running");
    changes_before = changes;
    #1;
    check(clock_lost === 1'b0, "clock_lost low out of reset");
    #(GOOD_TIME * 1500.0);
    check(changes == changes_before && clock_lost === 1'b0, "no isolation after a reset while the clock runs");

    $display("running clock with drift");
    changes_before = changes;
    monitored_period = 8.0 * (1.0 + 100e-6);
    #20000;
    monitored_period = 7.3;
    #20000;
    monitored_period = 8.0;
    check(changes == changes_before, "no loss reported while the clock runs");

    $display("clock stopped");
    #3.3;
    monitored_on = 1'b0;
    started = $realtime;
    wait (clock_lost === 1'b1);
    changed_at = $realtime;
    $display("  lost after %0.2f us", (changed_at - started) / 1000.0);
    check(changed_at - started <= 2000.0, "clock_lost within 2 us of the stop");

    $display("clock restarted briefly");
    changes_before = changes;
    #5000;
    monitored_on = 1'b1;
    #(GOOD_TIME * 500.0);
    monitored_on = 1'b0;
    #(GOOD_TIME * 1000.0);
    check(changes == changes_before && clock_lost === 1'b1, "held lost over an interrupted run");

    $display("clock restarted");
    monitored_on = 1'b1;
    started = $realtime;
    wait (clock_lost === 1'b0);
    changed_at = $realtime;
    $display("  released after %0.2f us", (changed_at - started) / 1000.0);
    check(changed_at - started >= GOOD_TIME * 1000.0 && changed_at - started <= GOOD_TIME * 1000.0 + 2000.0,
          "released after the good time of continuous running");

    $display("core reset with the clock stopped");
    monitored_on = 1'b0;
    #3000;
    core_reset_n = 1'b0;
    #100;
    core_reset_n = 1'b1;
    #(GOOD_TIME * 2000.0);
    check(clock_lost === 1'b1, "stays lost after a core reset while stopped");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a hung run
  initial begin
    #(GOOD_TIME * 20000.0 + 200000.0);
    $display("  FAIL  time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
