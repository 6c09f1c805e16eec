// Primitive model check against the behavioral wrappers
`timescale 1ns / 1ps
module primitives_tb;

  localparam integer CYCLES = 20000;

  reg        clk = 1'b0;
  reg        reset_n = 1'b0;
  reg        write_enable = 1'b0;
  reg [10:0] write_address = 11'd0;
  reg [71:0] write_data = 72'd0;
  reg [1:0]  write_mask = 2'b00;
  reg        read_enable = 1'b0;
  reg [10:0] read_address = 11'd0;
  reg [17:0] factor_a = 18'd0;
  reg [17:0] factor_b = 18'd0;

  wire [71:0] wide_data [0:1];
  wire [35:0] deep_data [0:1];
  wire [8:0]  narrow_data [0:1];
  wire [63:0] registered_data [0:1];
  wire [8:0]  reset_data [0:1];
  wire [35:0] product [0:1];
  wire [35:0] scaled [0:1];

  always #5 clk = !clk;

  // Run the behavioral reference and the netlist side by side
  primitive_cases reference (
    .clk(clk), .reset_n(reset_n), .write_enable(write_enable), .write_address(write_address),
    .write_data(write_data), .write_mask(write_mask), .read_enable(read_enable),
    .read_address(read_address), .factor_a(factor_a), .factor_b(factor_b),
    .wide_data(wide_data[0]), .deep_data(deep_data[0]), .narrow_data(narrow_data[0]),
    .registered_data(registered_data[0]),
    .reset_data(reset_data[0]), .product(product[0]), .scaled(scaled[0]));

  primitive_cases_netlist netlist (
    .clk(clk), .reset_n(reset_n), .write_enable(write_enable), .write_address(write_address),
    .write_data(write_data), .write_mask(write_mask), .read_enable(read_enable),
    .read_address(read_address), .factor_a(factor_a), .factor_b(factor_b),
    .wide_data(wide_data[1]), .deep_data(deep_data[1]), .narrow_data(narrow_data[1]),
    .registered_data(registered_data[1]),
    .reset_data(reset_data[1]), .product(product[1]), .scaled(scaled[1]));

  // Count the cycles in which each output differs
  integer wide_off = 0;
  integer deep_off = 0;
  integer narrow_off = 0;
  integer registered_off = 0;
  integer reset_off = 0;
  integer product_off = 0;
  integer compared = 0;
  integer passed = 0;
  integer failed = 0;

  task compare;
    begin
      compared = compared + 1;
      if (wide_data[0] !== wide_data[1]) wide_off = wide_off + 1;
      if (deep_data[0] !== deep_data[1]) deep_off = deep_off + 1;
      if (narrow_data[0] !== narrow_data[1]) narrow_off = narrow_off + 1;
      if (registered_data[0] !== registered_data[1]) registered_off = registered_off + 1;
      if (reset_data[0] !== reset_data[1]) reset_off = reset_off + 1;
      if (product[0] !== product[1] || scaled[0] !== scaled[1]) product_off = product_off + 1;
    end
  endtask

  task check(input condition, input string what);
    begin
      if (condition) begin
        passed = passed + 1;
        $display("PASS %0s", what);
      end else begin
        failed = failed + 1;
        $display("FAIL %0s", what);
      end
    end
  endtask

  // Compare and drive at the falling edge, never reading the row written in the same cycle
  integer cycle;
  initial begin
    $display("primitives: %0d cycles of random reads, writes and products", CYCLES);
    repeat (4) @(negedge clk);
    reset_n = 1'b1;
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      if (reset_n)
        compare;
      write_enable = ($random & 3) != 0;
      write_address = $random;
      write_data = {$random, $random, $random};
      write_mask = $random;
      read_enable = ($random & 3) != 0;
      read_address = $random;
      if (read_address[8:0] == write_address[8:0])
        read_address = read_address + 11'd1;
      factor_a = $random;
      factor_b = $random;

      // Pulse the reset now and then to see the read register clear
      reset_n = (cycle % 5000 != 4999);
    end
    @(negedge clk);
    check(wide_off == 0, $sformatf("512 x 72 in 36-bit lanes matches in %0d of %0d cycles", compared - wide_off, compared));
    check(deep_off == 0, $sformatf("1,024 x 36 with latency 2 matches in %0d of %0d cycles", compared - deep_off, compared));
    check(narrow_off == 0, $sformatf("2,048 x 9 matches in %0d of %0d cycles", compared - narrow_off, compared));
    check(registered_off == 0, $sformatf("512 x 64 in 32-bit lanes with the output register matches in %0d of %0d cycles",
                                          compared - registered_off, compared));
    check(reset_off == 0, $sformatf("read register with asynchronous reset matches in %0d of %0d cycles",
                                     compared - reset_off, compared));
    check(product_off == 0, $sformatf("products match in %0d of %0d cycles", compared - product_off, compared));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
