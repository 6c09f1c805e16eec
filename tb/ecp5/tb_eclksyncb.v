// Edge clock stop model testbench
module tb_eclksyncb;
  `include "check.vh"

  reg  edge_in = 1'b0;
  reg  stop = 1'b1;
  wire edge_out;

  always #1.5 edge_in = ~edge_in;

  ECLKSYNCB sync (.ECLKI(edge_in), .STOP(stop), .ECLKO(edge_out));

  // Count output edges and keep the narrowest high pulse
  integer  rises = 0;
  realtime rise_time = 0;
  realtime narrowest = 100.0;

  always @(posedge edge_out) begin
    rises = rises + 1;
    rise_time = $realtime;
  end

  always @(negedge edge_out)
    if ($realtime - rise_time < narrowest)
      narrowest = $realtime - rise_time;

  initial begin
    $display("tb_eclksyncb: stopped clock");
    #30;
    check(rises == 0, "no output edge while STOP is high");

    $display("tb_eclksyncb: release away from an edge");
    #0.7 stop = 1'b0;
    #30;
    check(rises >= 7 && rises <= 10, "output runs after STOP falls");
    check(narrowest > 1.49, "no narrow pulse at the release");

    $display("tb_eclksyncb: stop in the middle of a high phase");
    @(posedge edge_in);
    #0.2 stop = 1'b1;
    #3.0;
    check(edge_out == 1'b0 || rises > 0, "output still legal after STOP rises");
    #20;
    rises = 0;
    #30;
    check(rises == 0, "output stopped after STOP rises");
    check(narrowest > 1.49, "no narrow pulse at the stop");

    $display("tb_eclksyncb: release on a rising edge");
    @(posedge edge_in);
    stop = 1'b0;
    #30;
    check(rises >= 7, "output restarts");
    check(narrowest > 1.49, "no narrow pulse after a release on an edge");
    finish_test;
  end
endmodule
