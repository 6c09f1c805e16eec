// Cell buffer against its reference
`timescale 1ns/1ps
module cell_buffer_equiv_tb;
  parameter CLASSES = 3;
  parameter QUEUES = 65 * CLASSES;
  parameter CYCLES = 200000;
  parameter SEED = 1;

  reg          clk = 1'b0;
  reg          reset_n = 1'b0;
  reg          sweep_active = 1'b0;
  reg  [7:0]   sweep_index = 8'd0;
  reg          running = 1'b0;
  reg  [1:0]   phase = 2'd0;
  reg  [63:0]  card_down = 64'd0;
  reg          cell_in_valid = 1'b0;
  reg  [575:0] cell_in_data = 576'd0;
  reg          pop_valid = 1'b0;
  reg  [7:0]   pop_queue = 8'd0;
  reg          pop_read = 1'b0;

  wire              ready_new, ready_ref;
  wire [5:0]        arrival_new, arrival_ref;
  wire [5:0]        card_new, card_ref;
  wire [QUEUES-1:0] nonempty_new, nonempty_ref;
  wire [287:0]      read_new, read_ref;
  wire              event_new, event_ref, fresh_new, fresh_ref;
  wire [1:0]        class_new, class_ref;
  wire [9:0]        group_new, group_ref;
  wire [8:0]        level_new, level_ref;

  cell_buffer #(.CLASSES(CLASSES)) dut (
    .clk(clk), .reset_n(reset_n), .test_enable(1'b0),
    .sweep_active(sweep_active), .sweep_index(sweep_index), .running(running), .phase(phase),
    .card_down(card_down), .cell_in_valid(cell_in_valid), .cell_in_ready(ready_new),
    .cell_in_data(cell_in_data),
    .arrival_valid(arrival_new[0]), .arrival_stored(arrival_new[1]), .arrival_bad(arrival_new[2]),
    .arrival_card(card_new), .arrival_multicast(arrival_new[3]), .arrival_pad(arrival_new[4]),
    .nonempty(nonempty_new), .pop_valid(pop_valid), .pop_queue(pop_queue), .pop_read(pop_read),
    .read_data(read_new), .head_event(event_new), .head_class(class_new), .head_group(group_new),
    .head_fresh(fresh_new), .buffer_level(level_new));

  cell_buffer_reference #(.CLASSES(CLASSES)) reference (
    .clk(clk), .reset_n(reset_n), .test_enable(1'b0),
    .sweep_active(sweep_active), .sweep_index(sweep_index), .running(running), .phase(phase),
    .card_down(card_down), .cell_in_valid(cell_in_valid), .cell_in_ready(ready_ref),
    .cell_in_data(cell_in_data),
    .arrival_valid(arrival_ref[0]), .arrival_stored(arrival_ref[1]), .arrival_bad(arrival_ref[2]),
    .arrival_card(card_ref), .arrival_multicast(arrival_ref[3]), .arrival_pad(arrival_ref[4]),
    .nonempty(nonempty_ref), .pop_valid(pop_valid), .pop_queue(pop_queue), .pop_read(pop_read),
    .read_data(read_ref), .head_event(event_ref), .head_class(class_ref), .head_group(group_ref),
    .head_fresh(fresh_ref), .buffer_level(level_ref));

  assign arrival_new[5] = 1'b0;
  assign arrival_ref[5] = 1'b0;

  always #10 clk = ~clk;

  integer seed = SEED;
  integer cycle;
  integer mismatches = 0;
  integer pops = 0;
  integer cells = 0;
  integer pick;
  integer tries;
  integer word;
  reg [1:0] reset_phase = 2'd0;
  integer pop_faults = 0;

  // Count the cases of the late flag clear
  localparam MCAST_BASE = 64 * CLASSES;
  localparam CASES = 11;
  integer reached [0:CASES-1];
  integer case_index;
  integer emptied_cycle = -10;
  integer run_cycle = 0;
  reg     refill_multicast = 1'b0;
  reg     grow_valid = 1'b0;
  reg [7:0] grow_queue = 8'd0;

  initial
    for (case_index = 0; case_index < CASES; case_index = case_index + 1)
      reached[case_index] = 0;

  always @(posedge clk)
    if (reset_n && running) begin
      run_cycle = run_cycle + 1;

      // Refill in cycle 2 after an emptying pop
      if (dut.enq_now && dut.enq_after_last) begin
        reached[0] = reached[0] + 1;
        if (dut.enq_multicast)
          reached[1] = reached[1] + 1;
      end

      // Enqueue to another queue beside an emptying pop
      if (dut.enq_now && phase == 2'd2 && dut.deq_valid && dut.deq_last && dut.enq_queue != dut.deq_queue)
        reached[2] = reached[2] + 1;

      // Enqueue in cycle 0 to a queue emptied in the frame before
      if (dut.deq_finish && dut.deq_last && !dut.refilled)
        emptied_cycle = run_cycle;
      if (dut.enq_now && phase == 2'd0 && run_cycle == emptied_cycle + 1 && dut.enq_queue == dut.deq_queue)
        reached[3] = reached[3] + 1;

      // One-cell queue grown in cycle 0 and popped in cycle 1
      if (phase == 2'd0) begin
        grow_valid = dut.enq_now && !dut.enq_empty &&
                     dut.head_table[dut.enq_queue] == dut.tail_table[dut.enq_queue];
        grow_queue = dut.enq_queue;
      end
      if (dut.pop_now && grow_valid && pop_queue == grow_queue)
        reached[4] = reached[4] + 1;

      // Emptying discard and pop of a down card
      if (dut.pop_now && !pop_read && dut.pop_head == dut.pop_tail)
        reached[5] = reached[5] + 1;
      if (dut.pop_now && pop_queue < MCAST_BASE && card_down[pop_queue[5:0]])
        reached[6] = reached[6] + 1;

      // Free FIFO bypass and multicast heads
      if (dut.free_bypass)
        reached[7] = reached[7] + 1;
      if (event_ref && !fresh_ref)
        reached[8] = reached[8] + 1;
      if (event_ref && fresh_ref && refill_multicast)
        reached[9] = reached[9] + 1;
      refill_multicast = dut.enq_now && dut.enq_after_last && dut.enq_multicast;

      // Check each pop lands in cycle 1 with no dequeue in flight
      if (pop_valid && (phase != 2'd1 || dut.deq_valid || !nonempty_ref[pop_queue]))
        pop_faults = pop_faults + 1;
    end

  // Compare every output in every cycle
  always @(negedge clk)
    if (reset_n && (ready_new !== ready_ref || arrival_new !== arrival_ref || card_new !== card_ref ||
        nonempty_new !== nonempty_ref || read_new !== read_ref || event_new !== event_ref ||
        class_new !== class_ref || group_new !== group_ref || fresh_new !== fresh_ref ||
        level_new !== level_ref)) begin
      mismatches = mismatches + 1;
      if (mismatches <= 5)
        $display("MISMATCH cycle %0d phase %0d nonempty %0d/%0d level %0d/%0d ready %b/%b event %b/%b",
                 cycle, phase, $countones(nonempty_new), $countones(nonempty_ref), level_new, level_ref,
                 ready_new, ready_ref, event_new, event_ref);
    end

  // Offer a new cell with a random queue, holding it until taken
  task new_cell;
    begin
      for (word = 0; word < 18; word = word + 1)
        cell_in_data[32*word +: 32] = $random(seed);
      cell_in_data[575] = ($random(seed) % 16) == 0;
      cell_in_data[574] = ($random(seed) % 4) == 0;
      cell_in_data[573:572] = $unsigned($random(seed)) % (($random(seed) % 32) == 0 ? 4 : CLASSES);
      cell_in_data[567:562] = $unsigned($random(seed)) % (($random(seed) % 2) ? 4 : 64);
      cell_in_valid = 1'b1;
    end
  endtask

  // Sweep the tables as the scheduler does after reset
  task sweep;
    integer index;
    begin
      @(posedge clk);
      sweep_active <= 1'b1;
      running <= 1'b0;
      for (index = 0; index < 256; index = index + 1) begin
        sweep_index <= index[7:0];
        @(posedge clk);
        phase <= phase + 2'd1;
      end
      sweep_active <= 1'b0;
      running <= 1'b1;
    end
  endtask

  // Reset both copies in mid-traffic and sweep again
  task reset_both;
    begin
      #5;
      reset_n = 1'b0;
      running = 1'b0;
      @(posedge clk);
      phase <= 2'd0;
      pop_valid <= 1'b0;
      @(posedge clk);
      #5;
      reset_n = 1'b1;
      sweep;
    end
  endtask

  initial begin
    $display("cell_buffer_equiv: %0d cycles, seed %0d, %0d classes", CYCLES, SEED, CLASSES);
    repeat (3) @(posedge clk);
    reset_n = 1'b1;

    sweep;

    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(posedge clk);
      phase <= phase + 2'd1;
      if (ready_ref && cell_in_valid)
        cells = cells + 1;
      if (cell_in_valid && ready_ref)
        cell_in_valid <= 1'b0;
      if ((!cell_in_valid || (ready_ref && cell_in_valid)) && ($random(seed) % 8) < ((cycle / 20000) % 2 ? 7 : 3))
        new_cell;
      // Toggle a card, half the time one of the four busy ones, so that pops find down cards with cells
      if (($random(seed) % 4096) == 0) begin
        pick = $unsigned($random(seed)) % (($random(seed) % 2) ? 4 : 64);
        card_down[pick] <= ~card_down[pick];
      end

      // Pop a nonempty queue in cycle 1, favouring the queues a cycle has just filled. Stop popping
      // for 2,000 cycles in every 50,000 to fill the buffer, which the free FIFO bypass needs.
      pop_valid <= 1'b0;
      if (phase == 2'd0 && cycle % 50000 >= 2000 && ($random(seed) % 8) < ((cycle / 30000) % 2 ? 7 : 4)) begin
        pick = -1;
        for (tries = 0; tries < 64 && pick < 0; tries = tries + 1) begin
          word = $unsigned($random(seed)) % QUEUES;
          if (nonempty_ref[word])
            pick = word;
        end
        if (pick >= 0) begin
          pop_valid <= 1'b1;
          pop_queue <= pick[7:0];
          pop_read <= $random(seed) % 2;
          pops = pops + 1;
        end
      end

      // Reset four times a run in cycle 2 or 3 of an emptying pop
      if (cycle % (CYCLES / 4) == CYCLES / 8)
        reset_phase = (cycle % (CYCLES / 2) == CYCLES / 8) ? 2'd2 : 2'd3;
      if (reset_phase == 2'd2 && phase == 2'd1 && dut.pop_now && dut.pop_head == dut.pop_tail ||
          reset_phase == 2'd3 && phase == 2'd2 && dut.deq_valid && dut.deq_last) begin
        $display("cell_buffer_equiv: reset in cycle %0d of an emptying pop, cycle %0d", reset_phase, cycle);
        reached[10] = reached[10] + 1;
        reset_phase = 2'd0;
        reset_both;
      end
    end

    $display("cell_buffer_equiv: %0d cells offered and taken, %0d pops, %0d mismatching cycles", cells, pops, mismatches);

    // Report the cases reached, each of which must occur
    $display("cell_buffer_equiv: refill in cycle 2 %0d (multicast %0d), other queue beside an emptying pop %0d",
             reached[0], reached[1], reached[2]);
    $display("cell_buffer_equiv: cycle 0 enqueue after an emptying pop %0d, one-cell queue grown in cycle 0 and popped %0d",
             reached[3], reached[4]);
    $display("cell_buffer_equiv: emptying discard %0d, pop of a down card %0d, free FIFO bypass %0d",
             reached[5], reached[6], reached[7]);
    $display("cell_buffer_equiv: multicast head after a pop %0d, fresh head after a refill %0d, resets in a pop %0d",
             reached[8], reached[9], reached[10]);
    $display("cell_buffer_equiv: %0d pops outside cycle 1, beside a dequeue or of an empty queue", pop_faults);
    tries = 0;
    for (case_index = 0; case_index < CASES; case_index = case_index + 1)
      if (reached[case_index] == 0) begin
        $display("cell_buffer_equiv: case %0d never reached", case_index);
        tries = tries + 1;
      end
    if (mismatches == 0 && pops > 1000 && cells > 1000 && tries == 0 && pop_faults == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end
endmodule
