// Scheduler against its reference
`timescale 1ns / 1ps

module scheduler_equiv_tb #(
  parameter CLASSES = 3,
  parameter CYCLES = 100000,
  parameter SEED = 1
);

  reg clk = 1'b0;
  reg reset_n = 1'b0;

  always #10 clk = ~clk;

  // Shared inputs
  reg          admit_request = 1'b0;
  reg          admit_multicast = 1'b0;
  reg  [5:0]   admit_card = 6'd0;
  reg  [1:0]   admit_class = 2'd0;
  reg  [5:0]   admit_cells = 6'd0;
  reg  [2:0]   admit_port = 3'd0;
  reg          release_valid = 1'b0;
  reg          release_multicast = 1'b0;
  reg  [5:0]   release_card = 6'd0;
  reg  [1:0]   release_class = 2'd0;
  reg  [5:0]   release_cells = 6'd0;
  reg          cell_in_valid = 1'b0;
  reg  [575:0] cell_in_data = 576'd0;
  reg  [63:0]  bitmap = 64'd0;
  reg          credit_valid = 1'b0;
  reg  [55:0]  credit_data = 56'd0;
  reg          credit_link_up = 1'b1;
  reg          cell_ready = 1'b1;
  reg          reg_select = 1'b0;
  reg          reg_write = 1'b0;
  reg  [11:0]  reg_addr = 12'd0;
  reg  [31:0]  reg_wdata = 32'd0;

  // Outputs of each design, in one vector each
  localparam WIDTH = 1 + 2 + 1 + 9 + 30 + 1 + 10 + 1 + 288 + 1 + 1 + 64 + 1 + 32 + 1;

  wire [WIDTH-1:0] out_new;
  wire [WIDTH-1:0] out_ref;

  scheduler #(.CLASSES(CLASSES)) dut (
    .clk(clk), .reset_n(reset_n), .test_enable(1'b0), .sweep_done(out_new[0]),
    .admit_request(admit_request), .admit_multicast(admit_multicast), .admit_card(admit_card),
    .admit_class(admit_class), .admit_cells(admit_cells), .admit_port(admit_port),
    .admit_answer(out_new[2:1]),
    .release_valid(release_valid), .release_multicast(release_multicast),
    .release_card(release_card), .release_class(release_class), .release_cells(release_cells),
    .cell_in_valid(cell_in_valid), .cell_in_ready(out_new[3]), .cell_in_data(cell_in_data),
    .buffer_level(out_new[12:4]), .mcast_dequeued(out_new[42:13]),
    .bitmap_read(out_new[43]), .bitmap_group(out_new[53:44]), .bitmap(bitmap),
    .credit_valid(credit_valid), .credit_data(credit_data), .credit_link_up(credit_link_up), .credit_error(1'b0),
    .cell_valid(out_new[54]), .cell_ready(cell_ready), .cell_data(out_new[342:55]),
    .cell_last(out_new[343]), .trace_valid(out_new[344]), .trace_header(out_new[408:345]),
    .reg_select(reg_select), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(out_new[409]), .reg_rdata(out_new[441:410]), .reg_error(out_new[442]));

  scheduler_reference #(.CLASSES(CLASSES)) reference (
    .clk(clk), .reset_n(reset_n), .test_enable(1'b0), .sweep_done(out_ref[0]),
    .admit_request(admit_request), .admit_multicast(admit_multicast), .admit_card(admit_card),
    .admit_class(admit_class), .admit_cells(admit_cells), .admit_port(admit_port),
    .admit_answer(out_ref[2:1]),
    .release_valid(release_valid), .release_multicast(release_multicast),
    .release_card(release_card), .release_class(release_class), .release_cells(release_cells),
    .cell_in_valid(cell_in_valid), .cell_in_ready(out_ref[3]), .cell_in_data(cell_in_data),
    .buffer_level(out_ref[12:4]), .mcast_dequeued(out_ref[42:13]),
    .bitmap_read(out_ref[43]), .bitmap_group(out_ref[53:44]), .bitmap(bitmap),
    .credit_valid(credit_valid), .credit_data(credit_data), .credit_link_up(credit_link_up),
    .cell_valid(out_ref[54]), .cell_ready(cell_ready), .cell_data(out_ref[342:55]),
    .cell_last(out_ref[343]), .trace_valid(out_ref[344]), .trace_header(out_ref[408:345]),
    .reg_select(reg_select), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(out_ref[409]), .reg_rdata(out_ref[441:410]), .reg_error(out_ref[442]));

  wire         ref_sweep_done = out_ref[0];
  wire [1:0]   ref_answer = out_ref[2:1];
  wire         ref_in_ready = out_ref[3];
  wire         ref_bitmap_read = out_ref[43];
  wire [9:0]   ref_bitmap_group = out_ref[53:44];
  wire         ref_cell_valid = out_ref[54];
  wire [287:0] ref_cell_data = out_ref[342:55];
  wire         ref_cell_last = out_ref[343];
  wire         ref_reg_ack = out_ref[409];

  integer seed = SEED;
  integer cycle = 0;
  integer mismatches = 0;
  integer checked = 0;

  // Draw a number in [0, range)
  function integer draw;
    input integer range;
    begin
      draw = $unsigned($random(seed)) % range;
    end
  endfunction

  // Stimulus settings, changed every few thousand cycles
  integer admit_gap = 8;
  integer release_gap = 10;
  integer cell_gap = 4;
  integer ready_percent = 90;
  integer message_gap = 3;
  integer register_gap = 60;
  integer card_span = 64;
  integer multicast_percent = 25;
  integer loose = 0;
  integer quiet_cards = 0;

  task new_settings;
    begin
      admit_gap = 2 + draw(20);
      release_gap = 2 + draw(30);
      cell_gap = 1 + draw(8);
      ready_percent = (draw(4) == 0) ? 30 + draw(60) : 100;
      message_gap = 1 + draw(5);
      register_gap = 10 + draw(200);
      card_span = (draw(3) == 0) ? 4 : (draw(2) == 0) ? 16 : 64;
      multicast_percent = draw(4) == 0 ? 60 : 20;
      loose = draw(4) == 0;
      quiet_cards = draw(3) == 0 ? draw(64) : 0;
    end
  endtask

  // Compare every output in every cycle
  always @(negedge clk)
    if (cycle > 0) begin
      checked = checked + 1;
      if (out_new !== out_ref) begin
        mismatches = mismatches + 1;
        if (mismatches <= 5)
          $display("MISMATCH cycle %0d: bits %0s", cycle, differing(out_new ^ out_ref));
      end
    end

  // Name the outputs that differ
  function [8*120-1:0] differing;
    input [WIDTH-1:0] diff;
    reg [8*120-1:0] text;
    begin
      text = "";
      if (diff[0]) text = {text, " sweep_done"};
      if (|diff[2:1]) text = {text, " admit_answer"};
      if (diff[3]) text = {text, " cell_in_ready"};
      if (|diff[12:4]) text = {text, " buffer_level"};
      if (|diff[42:13]) text = {text, " mcast_dequeued"};
      if (|diff[53:43]) text = {text, " bitmap_read/group"};
      if (diff[54]) text = {text, " cell_valid"};
      if (|diff[343:55]) text = {text, " cell_data/last"};
      if (|diff[408:344]) text = {text, " trace"};
      if (|diff[442:409]) text = {text, " register reply"};
      if (^diff === 1'bx) text = {text, " (unknown)"};
      differing = text;
    end
  endfunction

  // Count what the stimulus reached, from the reference
  integer run_cycles = 0;
  integer link_cycles = 0;
  integer wait_cycles = 0;
  integer grants = 0;
  integer waits = 0;
  integer drops = 0;
  integer data_cells = 0;
  integer multicast_cells = 0;
  integer control_cells = 0;
  integer syncs = 0;
  integer down_marks = 0;
  integer takes = 0;
  integer restarts = 0;
  integer charges = 0;
  integer select_loads = 0;
  integer discards = 0;
  integer aside_opens = 0;
  integer reads = 0;
  integer resets = 0;
  reg [63:0] down_before = 64'd0;

  // Count a message, a refill read and a select load that meet the write of the
  // limit or sent count that they read, in the cycle after it
  integer old_hazards = 0;
  integer limit_hazards = 0;
  integer sent_hazards = 0;
  reg       limit_wrote = 1'b0;
  reg [7:0] limit_wrote_at = 8'd0;
  reg       sent_wrote = 1'b0;
  reg [5:0] sent_wrote_at = 6'd0;

  always @(posedge clk)
    if (reset_n) begin
      if (limit_wrote && reference.msg_arrived && limit_wrote_at == {reference.msg_class_in, reference.msg_card_in})
        old_hazards = old_hazards + 1;
      if (limit_wrote && limit_wrote_at[5:0] == reference.bank[0].credits.read_card)
        limit_hazards = limit_hazards + 1;
      if (sent_wrote && sent_wrote_at == reference.bank[0].credits.read_card)
        sent_hazards = sent_hazards + 1;
      limit_wrote = reference.msg_take;
      limit_wrote_at = {reference.msg_class, reference.msg_card};
      sent_wrote = reference.bank[0].credits.refill_write;
      sent_wrote_at = reference.refill_stage2_card;
    end

  always @(posedge clk)
    if (reset_n) begin
      if (reference.state == 3'd4) run_cycles = run_cycles + 1;
      if (reference.state == 3'd5) link_cycles = link_cycles + 1;
      if (reference.state == 3'd3) wait_cycles = wait_cycles + 1;
      if (ref_answer == 2'd1) grants = grants + 1;
      if (ref_answer == 2'd2) waits = waits + 1;
      if (ref_answer == 2'd3) drops = drops + 1;
      if (reference.data_go) data_cells = data_cells + 1;
      if (reference.data_go && reference.dec_multicast) multicast_cells = multicast_cells + 1;
      if (reference.control_go) control_cells = control_cells + 1;
      if (reference.sync_go) syncs = syncs + 1;
      if ((reference.card_down & ~down_before) != 64'd0) down_marks = down_marks + 1;
      down_before = reference.card_down;
      if (reference.msg_take) takes = takes + 1;
      if (reference.msg_restart) restarts = restarts + 1;
      if (reference.charge != 0) charges = charges + 1;
      if (reference.select_load) select_loads = select_loads + 1;
      if (reference.discard_go) discards = discards + 1;
      if (reference.open_owner || reference.open_follower) aside_opens = aside_opens + 1;
      if (reg_select && !ref_reg_ack && !reg_write) reads = reads + 1;
    end

  // Admissions, holding the fields through the answer cycle unless loose
  integer admit_hold = 0;

  always @(posedge clk) begin
    admit_request <= 1'b0;
    if (admit_hold > 0)
      admit_hold <= admit_hold - 1;
    if ((admit_hold == 0 || (loose && draw(8) == 0)) && draw(admit_gap) == 0) begin
      admit_request <= 1'b1;
      admit_multicast <= draw(100) < multicast_percent;
      admit_card <= draw(card_span);
      admit_class <= (draw(20) == 0) ? 2'd3 : draw(CLASSES);
      admit_cells <= (draw(3) == 0) ? 6'd3 : (draw(8) == 0) ? draw(64) : 1 + draw(34);
      admit_port <= (draw(30) == 0) ? 3'd6 + draw(2) : draw(6);
      admit_hold <= 2;
    end
  end

  // Releases of reserved cells
  always @(posedge clk) begin
    release_valid <= 1'b0;
    if (draw(release_gap) == 0) begin
      release_valid <= 1'b1;
      release_multicast <= draw(100) < multicast_percent;
      release_card <= draw(card_span);
      release_class <= draw(4);
      release_cells <= draw(4) == 0 ? draw(64) : draw(24);
    end
  end

  // Cells, held until taken unless loose
  integer word;

  task new_cell;
    begin
      for (word = 0; word < 18; word = word + 1)
        cell_in_data[32*word +: 32] = $random(seed);
      cell_in_data[575] = draw(30) == 0;
      cell_in_data[574] = draw(100) < multicast_percent;
      cell_in_data[573:572] = (draw(25) == 0) ? 2'd3 : draw(CLASSES);
      cell_in_data[567:562] = draw(card_span);
      cell_in_data[538] = draw(3) == 0;
    end
  endtask

  always @(posedge clk)
    if (cell_in_valid && ref_in_ready) begin
      cell_in_valid <= draw(cell_gap) == 0;
      new_cell;
    end else if (!cell_in_valid) begin
      cell_in_valid <= draw(cell_gap) == 0;
      new_cell;
    end else if (loose && draw(200) == 0) begin
      cell_in_valid <= 1'b0;
    end

  // Fabric ready
  always @(posedge clk)
    cell_ready <= draw(100) < ready_percent;

  // Group bitmaps two cycles after the read, other values in between
  reg        bitmap_pending = 1'b0;
  reg [9:0]  bitmap_pending_group = 10'd0;
  reg [63:0] group_bitmap [0:1023];
  integer    group;

  initial
    for (group = 0; group < 1024; group = group + 1)
      group_bitmap[group] = 64'd0;

  always @(posedge clk) begin
    bitmap_pending <= ref_bitmap_read;
    bitmap_pending_group <= ref_bitmap_group;
    if (bitmap_pending)
      bitmap <= group_bitmap[bitmap_pending_group];
    else
      bitmap <= {$random(seed), $random(seed)};
    // Change a group now and then
    if (draw(50) == 0) begin
      group = draw(1024);
      case (draw(4))
        0: group_bitmap[group] <= {$random(seed), $random(seed)};
        1: group_bitmap[group] <= {$random(seed), $random(seed)} & {$random(seed), $random(seed)} &
                                  {$random(seed), $random(seed)};
        2: group_bitmap[group] <= 64'd1 << draw(64);
        default: group_bitmap[group] <= 64'd0 | ((64'd1 << draw(card_span)) | (64'd1 << draw(card_span)));
      endcase
    end
  end

  // Far end: answer each SYNC after a delay with limits for every counter,
  // then keep refreshing them, with noise and lost SYNCs
  reg  [7:0]  far_epoch = 8'd0;
  reg         far_synced = 1'b0;
  reg         far_restarted = 1'b0;
  reg  [15:0] limit [0:255];
  reg  [63:0] header;
  reg  [7:0]  pending_epoch = 8'd0;
  reg         pending_restart = 1'b0;
  integer     pending_delay = -1;
  integer     sweep_index = 0;
  integer     message_timer = 0;
  reg         repeat_pending = 1'b0;
  reg         repeat_target = 1'b0;
  reg         target;
  integer     link_timer = 0;
  integer     counter;
  reg  [1:0]  message_class;
  reg  [5:0]  message_card;

  initial
    for (counter = 0; counter < 256; counter = counter + 1)
      limit[counter] = 16'd0;

  always @(posedge clk) begin
    credit_valid <= 1'b0;

    // Take a SYNC from the cells
    if (ref_cell_valid && cell_ready && !ref_cell_last) begin
      header = ref_cell_data[287:224];
      if (header[63:62] == 2'b10 && header[59:56] == 4'd0 && draw(12) != 0) begin
        pending_epoch <= header[49:42];
        pending_restart <= header[41];
        pending_delay <= draw(4) == 0 ? draw(8) : 20 + draw(300);
      end
    end

    // Start the epoch with small limits, so that a quiet card runs out of tokens
    if (pending_delay == 0) begin
      far_epoch <= pending_epoch;
      far_synced <= 1'b1;
      far_restarted <= pending_restart;
      sweep_index <= 0;
      for (counter = 0; counter < 256; counter = counter + 1)
        limit[counter] = draw(24);
    end
    if (pending_delay >= 0)
      pending_delay <= pending_delay - 1;

    // Lose the link now and then
    if (link_timer > 0) begin
      link_timer <= link_timer - 1;
      if (link_timer == 1)
        credit_link_up <= 1'b1;
    end else if (draw(20000) == 0) begin
      credit_link_up <= 1'b0;
      link_timer <= 5 + draw(600);
    end

    // Restart the far end now and then
    if (draw(40000) == 0) begin
      far_epoch <= $random(seed);
      far_synced <= 1'b0;
      far_restarted <= 1'b0;
    end

    // Send a message
    if (message_timer > 0) begin
      message_timer <= message_timer - 1;
    end else begin
      message_timer <= draw(message_gap);
      message_class = sweep_index / 64;
      message_card = sweep_index % 64;
      // Now and then lower the limit of a card that is down and raise it back two cycles
      // later, which must restart the credits
      target = !repeat_pending && reference.card_down != 64'd0 && draw(400) == 0;
      if (target) begin
        message_class = draw(CLASSES);
        message_card = 0;
        for (counter = 63; counter >= 0; counter = counter - 1)
          if (reference.card_down[counter])
            message_card = counter;
      end
      counter = 64 * message_class + message_card;
      if (draw(3000) == 0) begin
        // Noise that restarts: another epoch, unsynced or a random limit
        credit_valid <= 1'b1;
        credit_data <= {$random(seed), $random(seed)};
        if (draw(2) == 0)
          credit_data[55:48] <= far_epoch + draw(3) - 1;
      end else if (draw(40) == 0) begin
        // Noise with a bad class, which is ignored
        credit_valid <= 1'b1;
        credit_data <= {$random(seed), $random(seed)};
        credit_data[41:40] <= 2'd3;
      end else if (target || repeat_pending || message_card >= quiet_cards || draw(4) == 0) begin
        // Send a limit, a repeat a little above or below the one before
        credit_valid <= 1'b1;
        if (target)
          limit[counter] = limit[counter] - 1;
        else if (repeat_pending)
          limit[counter] = limit[counter] + (repeat_target ? 1 : draw(5) - 2);
        else if (draw(6) != 0 && message_card >= quiet_cards)
          limit[counter] = limit[counter] + draw(6);
        else if (draw(10) == 0)
          limit[counter] = limit[counter] - draw(4);
        credit_data <= {far_epoch, far_synced, far_restarted, 4'd0,
                        (draw(50) == 0 && CLASSES == 3) ? 2'd3 : message_class, 2'd0, message_card, limit[counter], 16'd0};
      end
      // Repeat a counter two cycles later now and then, so that a message meets the
      // write of the one before
      repeat_pending <= 1'b0;
      repeat_target <= target;
      if (target || (!repeat_pending && draw(8) == 0)) begin
        repeat_pending <= 1'b1;
        message_timer <= 1;
        sweep_index <= counter;
      end else if (draw(30) == 0) begin
        sweep_index <= draw(64 * CLASSES);
      end else if (draw(12) != 0) begin
        sweep_index <= (sweep_index + 1) % (64 * CLASSES);
      end
    end
  end

  // Register accesses, holding the select until the acknowledge or for one cycle
  integer register_hold = 0;

  task new_access;
    begin
      reg_select <= 1'b1;
      reg_write <= draw(3) == 0;
      reg_addr <= (draw(30) == 0) ? draw(4096) : draw(32);
      reg_wdata <= $random(seed);
      case (draw(8))
        0: begin reg_addr <= 12'h000; reg_wdata <= draw(4) == 0 ? draw(1024) : 20 + draw(80); end
        1: begin reg_addr <= 12'h001; reg_wdata <= draw(4) == 0 ? draw(1024) : 20 + draw(80); end
        2: begin reg_addr <= 12'h002; reg_wdata <= draw(8) == 0 ? $random(seed) : draw(600); end
        3: begin reg_addr <= 12'h003; reg_wdata <= (draw(4) << 8) | draw(card_span); end
        4: begin reg_addr <= 12'h00c; reg_wdata <= draw(8) == 0 ? $random(seed) : draw(500); end
        5: begin reg_addr <= 12'h00d; reg_wdata <= draw(4) == 0 ? draw(1024) : 50 + draw(150); end
        default: ;
      endcase
    end
  endtask

  reg sent_read_due = 1'b0;

  always @(posedge clk)
    if (reg_select && (ref_reg_ack || (loose && draw(4) == 0))) begin
      reg_select <= 1'b0;
    end else if (!reg_select && sent_read_due) begin
      // Read the sent count of the select card loaded just before
      sent_read_due <= 1'b0;
      reg_select <= 1'b1;
      reg_write <= 1'b0;
      reg_addr <= 12'h008;
    end else if (!reg_select && draw(300) == 0) begin
      // Aim a select write at the card that the refill writes a cycle on
      reg_select <= 1'b1;
      reg_write <= 1'b1;
      reg_addr <= 12'h003;
      reg_wdata <= (draw(4) << 8) | ((reference.refill_stage2_card + 1 + draw(3)) % 64);
      sent_read_due <= 1'b1;
    end else if (!reg_select && draw(register_gap) == 0) begin
      new_access;
      if (draw(2) == 0)
        reg_write <= 1'b0;
    end

  // Run, with resets at random points
  integer settle;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = SEED;
    $display("scheduler_equiv: %0d classes, seed %0d, %0d cycles", CLASSES, seed, CYCLES);
    new_settings;
    repeat (3) @(negedge clk);
    reset_n = 1'b1;
    while (cycle < CYCLES) begin
      @(negedge clk);
      cycle = cycle + 1;
      if (cycle % 4000 == 0)
        new_settings;
      if (cycle % 25000 == 0)
        $display("scheduler_equiv: cycle %0d, %0d mismatching", cycle, mismatches);
      if (draw(15000) == 0) begin
        // Reset at a random point inside the cycle
        resets = resets + 1;
        settle = 1 + draw(19);
        #(settle);
        reset_n = 1'b0;
        repeat (1 + draw(4)) @(negedge clk);
        reset_n = 1'b1;
      end
    end
    $display("scheduler_equiv: reached run %0d, link %0d, wait %0d cycles", run_cycles, link_cycles, wait_cycles);
    $display("scheduler_equiv: reached %0d grants, %0d waits, %0d drops, %0d set-asides opened",
             grants, waits, drops, aside_opens);
    $display("scheduler_equiv: reached %0d data cells (%0d multicast), %0d control cells, %0d SYNCs, %0d discards",
             data_cells, multicast_cells, control_cells, syncs, discards);
    $display("scheduler_equiv: reached %0d messages taken, %0d restarts, %0d charges, %0d cards marked down",
             takes, restarts, charges, down_marks);
    $display("scheduler_equiv: reached %0d register reads, %0d select loads, %0d resets", reads, select_loads, resets);
    $display("scheduler_equiv: reached %0d messages, %0d refill reads and %0d sent reads just after their row's write",
             old_hazards, limit_hazards, sent_hazards);
    $display("scheduler_equiv: %0d cycles compared, %0d mismatching cycles", checked, mismatches);
    if (mismatches == 0 && checked > 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
