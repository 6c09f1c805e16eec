// Segmenter four-state reset check
`timescale 1ns / 1ps
module segmenter_xcheck;

  reg clk = 1'b0;
  reg reset_n = 1'b0;

  wire         sweep_done;
  wire [5:0]   head_pop;
  wire [5:0]   read_enable;
  wire [53:0]  read_row;
  wire         lookup_request;
  wire [47:0]  lookup_dmac;
  wire [2:0]   lookup_pcp;
  wire         group_write_ack;
  wire         group_write_busy;
  wire         admit_request;
  wire         admit_multicast;
  wire [5:0]   admit_card;
  wire [1:0]   admit_class;
  wire [5:0]   admit_cells;
  wire         release_valid;
  wire         release_multicast;
  wire [5:0]   release_card;
  wire [1:0]   release_class;
  wire [5:0]   release_cells;
  wire         cell_valid;
  wire [575:0] cell_data;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire         reg_error;

  segmenter dut (
    .clk(clk), .reset_n(reset_n), .test_enable(1'b0), .sweep_done(sweep_done),
    .head_valid(6'd0), .head_row(54'd0), .head_length(66'd0), .head_sequence(72'd0),
    .head_dmac(288'd0), .head_pcp(18'd0), .head_pop(head_pop),
    .read_enable(read_enable), .read_row(read_row), .read_data(1536'd0),
    .lookup_request(lookup_request), .lookup_dmac(lookup_dmac), .lookup_pcp(lookup_pcp),
    .lookup_done(1'b0), .lookup_hit(1'b0), .lookup_drop(1'b0), .lookup_multicast(1'b0),
    .lookup_destination(10'd0), .lookup_class(2'd0),
    .group_write_request(1'b0), .group_write_group(10'd0),
    .group_write_ack(group_write_ack), .group_write_busy(group_write_busy),
    .admit_request(admit_request), .admit_multicast(admit_multicast), .admit_card(admit_card),
    .admit_class(admit_class), .admit_cells(admit_cells), .admit_answer(2'd0),
    .release_valid(release_valid), .release_multicast(release_multicast),
    .release_card(release_card), .release_class(release_class), .release_cells(release_cells),
    .cell_valid(cell_valid), .cell_ready(1'b1), .cell_data(cell_data),
    .buffer_level(9'd0), .mcast_dequeued(30'd0),
    .reg_select(1'b0), .reg_write(1'b0), .reg_addr(12'd0), .reg_wdata(32'd0),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata), .reg_error(reg_error)
  );

  always #10 clk = !clk;

  wire [15:0] control = {sweep_done, head_pop, read_enable[0], lookup_request, group_write_ack,
                         group_write_busy, admit_request, release_valid, cell_valid, reg_ack,
                         reg_error};

  // Check the control outputs every cycle from the first edge after reset
  integer cycle;
  integer unknown;
  initial begin
    unknown = 0;
    $display("four-state reset check");
    repeat (3) @(negedge clk);
    if (^control === 1'bx) begin
      unknown = unknown + 1;
      $display("  in reset: unknown control output %b", control);
    end

    // Release the reset away from a clock edge, then look before every edge
    reset_n = 1'b1;
    for (cycle = 0; cycle < 1200; cycle = cycle + 1) begin
      if (cycle != 0)
        @(negedge clk);
      if (^control === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("  cycle %0d: unknown control output %b", cycle, control);
      end
      if (cycle % 400 == 0)
        $display("  cycle %0d", cycle);
    end
    if (sweep_done !== 1'b1)
      unknown = unknown + 1;
    $display("  sweep_done %b after 1200 cycles", sweep_done);
    if (unknown == 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed");
    $finish;
  end

endmodule
