// MDIO master testbench
`timescale 1ns/1ps
module mdio_master_tb;

  reg         clk = 1'b0;
  reg         reset_n = 1'b0;
  reg         reg_select = 1'b0;
  reg         reg_write = 1'b0;
  reg  [11:0] reg_addr = 12'd0;
  reg  [31:0] reg_wdata = 32'd0;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire        reg_error;
  wire        mdc;
  wire        mdio_out;
  wire        mdio_oe;
  wire        phy_reset_n;

  // Open-drain line with a pull-up
  reg  phy_drive = 1'b0;
  reg  phy_value = 1'b1;
  wire mdio_line = mdio_oe ? mdio_out : (phy_drive ? phy_value : 1'b1);

  mdio_master dut (
    .clk(clk), .reset_n(reset_n),
    .reg_select(reg_select), .reg_write(reg_write), .reg_addr(reg_addr),
    .reg_wdata(reg_wdata), .reg_ack(reg_ack), .reg_rdata(reg_rdata), .reg_error(reg_error),
    .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio_line),
    .phy_reset_n(phy_reset_n)
  );

  always #10 clk = ~clk;

  // PHY at address 5 with 32 registers and a 300 ns output delay. Bit 32
  // is the first zero after at least 32 ones.
  reg [15:0] phy_registers [0:31];
  reg [63:0] heard = 64'd0;
  integer    ones = 0;
  integer    index = 0;
  integer    frames_heard = 0;
  integer    i;
  realtime   last_rise = 0;
  realtime   last_fall = 0;
  realtime   shortest_period = 1.0e9;
  realtime   shortest_high = 1.0e9;
  realtime   shortest_low = 1.0e9;

  always @(negedge mdc) begin
    last_fall = $realtime;
    if (last_rise > 0 && $realtime - last_rise < shortest_high)
      shortest_high = $realtime - last_rise;
  end

  reg  [4:0] read_register = 5'd0;

  initial
    for (i = 0; i < 32; i = i + 1)
      phy_registers[i] = 16'h1000 + i;

  always @(posedge mdc) begin
    if (last_rise > 0 && $realtime - last_rise < shortest_period)
      shortest_period = $realtime - last_rise;
    if (last_fall > 0 && $realtime - last_fall < shortest_low)
      shortest_low = $realtime - last_fall;
    last_rise = $realtime;
    heard = {heard[62:0], mdio_line};

    // Find the start of a frame
    if (index == 0) begin
      if (mdio_line)
        ones = ones + 1;
      else if (ones >= 32)
        index = 32;
      if (mdio_line == 1'b0)
        ones = 0;
    end else
      index = index + 1;

    // Answer a read addressed to this PHY
    if (index == 46 && heard[14:11] == 4'b0110 && heard[10:6] == 5'd5) begin
      read_register = heard[5:1];
      phy_value <= #300 1'b0;
      phy_drive <= #300 1'b1;
    end
    if (index >= 47 && index < 63 && phy_drive)
      phy_value <= #300 phy_registers[read_register][62 - index];
    if (index == 63) begin
      phy_drive <= #300 1'b0;
      if (heard[31:28] == 4'b0101 && heard[27:23] == 5'd5 && heard[17:16] == 2'b10)
        phy_registers[heard[22:18]] = heard[15:0];
      frames_heard = frames_heard + 1;
      index = 0;
    end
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

  reg [31:0] read_data;
  reg        error_seen;
  integer    ack_count;

  // Register access, holding the request until the acknowledge
  task access(input write, input [11:0] address, input [31:0] data);
    begin
      @(posedge clk);
      reg_select <= 1'b1;
      reg_write <= write;
      reg_addr <= address;
      reg_wdata <= data;
      @(posedge clk);
      while (!reg_ack)
        @(posedge clk);
      read_data = reg_rdata;
      error_seen = reg_error;
      reg_select <= 1'b0;
    end
  endtask

  // Acknowledge lasts one cycle
  reg ack_last = 1'b0;

  always @(posedge clk) begin
    if (reg_ack && ack_last)
      ack_count = ack_count + 1;
    ack_last <= reg_ack;
  end

  task wait_idle;
    begin
      access(1'b0, 12'h001, 32'd0);
      while (read_data[31])
        access(1'b0, 12'h001, 32'd0);
    end
  endtask

  initial begin
    $display("mdio_master_tb: PHY model at address 5");
    ack_count = 0;
    repeat (3) @(posedge clk);
    reset_n <= 1'b1;

    $display("registers");
    access(1'b0, 12'h002, 32'd0);
    check(read_data == 32'd0 && !error_seen && phy_reset_n, "PHY reset released out of reset");
    access(1'b1, 12'h002, 32'd1);
    #1;
    check(!phy_reset_n, "PHY reset asserted by a write");
    access(1'b1, 12'h002, 32'd0);
    #1;
    check(phy_reset_n, "PHY reset released by a write");
    access(1'b0, 12'h0ff, 32'd0);
    check(error_seen, "unmapped address answers with an error");
    access(1'b1, 12'h001, 32'd0);
    check(error_seen, "write to the status register refused");

    $display("clause 22 write");
    access(1'b1, 12'h000, {5'd0, 1'b1, 5'd5, 5'd9, 16'hbeef});
    check(!error_seen, "write command accepted");
    access(1'b1, 12'h000, {5'd0, 1'b1, 5'd5, 5'd9, 16'h0000});
    check(error_seen, "command refused while busy");
    wait_idle;
    check(phy_registers[9] == 16'hbeef, "PHY register 9 written");
    $display("  MDC period %0.1f ns, high %0.1f ns, low %0.1f ns",
             shortest_period, shortest_high, shortest_low);
    check(shortest_period >= 400.0 - 0.1, "MDC at 2.5 MHz or slower");
    check(shortest_high >= 160.0 && shortest_low >= 160.0, "MDC high and low for at least 160 ns");

    $display("clause 22 read");
    access(1'b1, 12'h000, {5'd0, 1'b0, 5'd5, 5'd3, 16'h0000});
    wait_idle;
    check(read_data[15:0] == 16'h1003 && !read_data[16], "PHY register 3 read");
    access(1'b1, 12'h000, {5'd0, 1'b0, 5'd5, 5'd9, 16'h0000});
    wait_idle;
    check(read_data[15:0] == 16'hbeef, "PHY register 9 read back");
    access(1'b1, 12'h000, {5'd0, 1'b0, 5'd7, 5'd3, 16'h0000});
    wait_idle;
    check(read_data[16] && read_data[15:0] == 16'hffff, "absent PHY flagged as no response");
    check(frames_heard == 4, "four frames on the line");
    check(ack_count == 0, "every acknowledge one cycle long");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a hung run
  initial begin
    #2000000;
    $display("  FAIL  time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
