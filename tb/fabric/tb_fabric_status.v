// Fabric status register testbench

`timescale 1ns / 1ps

module tb_fabric_status;

  reg         clk = 1'b0;
  reg         reset_n = 1'b0;
  reg         reg_select = 1'b0;
  reg         reg_write = 1'b0;
  reg  [11:0] reg_addr = 12'd0;
  reg  [31:0] reg_wdata = 32'd0;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire        reg_error;
  reg         credit_link_up = 1'b0;
  reg         credit_valid = 1'b0;
  reg  [31:0] slots_sent = 32'h1234_5678;
  reg  [31:0] idle_slots = 32'h0000_0abc;
  reg  [31:0] cells_discarded = 32'd7;
  reg  [31:0] messages_bad = 32'd3;
  reg  [31:0] credit_training = 32'h8a1c_3e22;

  always #10 clk = !clk;

  fabric_status registers (
    .clk(clk), .reset_n(reset_n),
    .reg_select(reg_select), .reg_write(reg_write), .reg_addr(reg_addr),
    .reg_wdata(reg_wdata), .reg_ack(reg_ack), .reg_rdata(reg_rdata), .reg_error(reg_error),
    .credit_link_up(credit_link_up), .credit_valid(credit_valid),
    .slots_sent(slots_sent), .idle_slots(idle_slots), .cells_discarded(cells_discarded),
    .messages_bad(messages_bad), .credit_training(credit_training));

  // Count slots as fabric_tx does, with the idle count of a slot moving a
  // cycle before, with or a cycle after the slot count, and slots three or
  // four cycles apart. Keep the idle count that belongs to every slot count.
  reg         counting = 1'b0;
  reg         slot_late = 1'b0;
  reg         idle_late = 1'b0;
  integer     slot_events = 0;
  integer     idle_events = 0;
  integer     countdown = 0;
  integer     idle_of_slots [0:8191];
  integer     skew;
  reg         idle_slot;

  always @(posedge clk) begin
    slot_late <= 1'b0;
    idle_late <= 1'b0;
    if (slot_late)
      slots_sent <= slots_sent + 32'd1;
    if (idle_late)
      idle_slots <= idle_slots + 32'd1;
    if (counting) begin
      if (countdown == 0) begin
        idle_slot = (slot_events % 5) != 2;
        skew = (slot_events / 5) % 3;
        slot_events = slot_events + 1;
        if (idle_slot)
          idle_events = idle_events + 1;
        idle_of_slots[slot_events % 8192] = idle_events;
        if (skew == 0) begin
          slots_sent <= slots_sent + 32'd1;
          if (idle_slot)
            idle_slots <= idle_slots + 32'd1;
        end else if (skew == 1) begin
          slots_sent <= slots_sent + 32'd1;
          idle_late <= idle_slot;
        end else begin
          if (idle_slot)
            idle_slots <= idle_slots + 32'd1;
          slot_late <= 1'b1;
        end
        countdown = 2 + slot_events % 2;
      end else begin
        countdown = countdown - 1;
      end
    end
  end

  integer passed = 0;
  integer failed = 0;
  integer ack_cycles;
  reg [31:0] data;
  reg        error;

  task check(input condition, input [8*64-1:0] name);
    if (condition) begin
      passed = passed + 1;
      $display("PASS %0s", name);
    end else begin
      failed = failed + 1;
      $display("FAIL %0s", name);
    end
  endtask

  // One bus access, driven at the falling edge; counts the ack cycles
  task access(input write, input [11:0] address);
    integer waited;
    begin
      @(negedge clk);
      reg_select = 1'b1;
      reg_write = write;
      reg_addr = address;
      reg_wdata = 32'hdead_beef;
      waited = 0;
      @(negedge clk);
      while (!reg_ack && waited < 10) begin
        waited = waited + 1;
        @(negedge clk);
      end
      data = reg_rdata;
      error = reg_error;
      ack_cycles = reg_ack;

      // Drop the select on the edge that takes the ack, as the router does
      @(posedge clk);
      #1;
      reg_select = 1'b0;
      @(negedge clk);
      ack_cycles = ack_cycles + reg_ack;
    end
  endtask

  integer    pair_errors;
  integer    read;
  reg [31:0] slots_value;

  initial begin
    $display("Access in the first cycle after reset");
    repeat (3) @(negedge clk);
    reset_n = 1'b1;
    access(1'b0, 12'h001);
    check(data == 32'h1234_5678 && !error && ack_cycles == 1, "slots sent, one-cycle ack");

    $display("Reading every register");
    access(1'b0, 12'h002);
    check(data == 32'h0000_0abc && !error, "idle slots");
    access(1'b0, 12'h003);
    check(data == 32'd7 && !error, "cells discarded");
    access(1'b0, 12'h005);
    check(data == 32'd3 && !error, "messages bad");
    access(1'b0, 12'h000);
    check(data == 32'd0 && !error, "link down");

    // Raise the link, pass three messages, then drop the link once
    @(negedge clk);
    credit_link_up = 1'b1;
    repeat (3) begin
      @(negedge clk);
      credit_valid = 1'b1;
      @(negedge clk);
      credit_valid = 1'b0;
    end
    access(1'b0, 12'h000);
    check(data == 32'd1, "link up");
    access(1'b0, 12'h004);
    check(data == 32'd3, "messages good");
    @(negedge clk);
    credit_link_up = 1'b0;
    access(1'b0, 12'h006);
    check(data == 32'd1, "link drops");

    $display("Refused and unmapped accesses");
    access(1'b1, 12'h001);
    check(error && ack_cycles == 1, "write refused");
    access(1'b0, 12'h007);
    check(!error && data == credit_training, "CREDIT_TRAINING reads the receiver's training word");
    access(1'b0, 12'h008);
    check(error && data == 32'd0, "unmapped address");
    access(1'b0, 12'h801);
    check(error, "unmapped high address");

    $display("Slot counts read as a pair while they move");
    @(negedge clk);
    slots_sent = 32'd0;
    idle_slots = 32'd0;
    idle_of_slots[0] = 0;
    counting = 1'b1;
    pair_errors = 0;
    for (read = 0; read < 400; read = read + 1) begin
      access(1'b0, 12'h001);
      slots_value = data;
      repeat (read % 7) @(negedge clk);
      access(1'b0, 12'h002);
      if (data != idle_of_slots[slots_value % 8192]) begin
        pair_errors = pair_errors + 1;
        if (pair_errors <= 3)
          $display("  %0d slots read with %0d idle, expected %0d", slots_value, data,
                   idle_of_slots[slots_value % 8192]);
      end
    end
    $display("  %0d slots counted, %0d pairs read", slot_events, read);
    check(pair_errors == 0, "every IDLE_SLOTS read matches the SLOTS_SENT read before it");

    // Reads of other registers and a refused write leave the copy alone
    access(1'b0, 12'h001);
    slots_value = data;
    access(1'b0, 12'h003);
    access(1'b0, 12'h000);
    access(1'b1, 12'h001);
    check(error, "a write to SLOTS_SENT is refused");
    repeat (60) @(negedge clk);
    access(1'b0, 12'h002);
    check(data == idle_of_slots[slots_value % 8192], "other accesses and a refused write keep the copy");
    access(1'b0, 12'h002);
    check(data == idle_of_slots[slots_value % 8192], "a second IDLE_SLOTS read returns the same copy");

    $display("Copy after a core reset");
    @(negedge clk);
    reset_n = 1'b0;
    @(negedge clk);
    reset_n = 1'b1;
    access(1'b0, 12'h002);
    check(data == 32'd0 && !error, "IDLE_SLOTS reads zero before the first SLOTS_SENT read");
    access(1'b0, 12'h001);
    slots_value = data;
    access(1'b0, 12'h002);
    check(slots_value != 32'd0 && data == idle_of_slots[slots_value % 8192],
          "the first SLOTS_SENT read after the reset takes a copy");
    counting = 1'b0;

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
