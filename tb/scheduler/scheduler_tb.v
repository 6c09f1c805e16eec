// Scheduler unit testbench
`timescale 1ns / 1ps

module scheduler_tb #(
  parameter CLASSES = 2
);

  localparam COUNTERS = 64 * CLASSES;
  localparam FIFO_DEPTH = 4096;

  reg clk = 1'b0;
  reg reset_n = 1'b0;

  always #10 clk = ~clk;

  // Device under test
  reg          admit_request = 1'b0;
  reg          admit_multicast = 1'b0;
  reg  [5:0]   admit_card = 6'd0;
  reg  [1:0]   admit_class = 2'd0;
  reg  [5:0]   admit_cells = 6'd0;
  reg  [2:0]   admit_port = 3'd0;
  wire [1:0]   admit_answer;
  reg          release_valid = 1'b0;
  reg          release_multicast = 1'b0;
  reg  [5:0]   release_card = 6'd0;
  reg  [1:0]   release_class = 2'd0;
  reg  [5:0]   release_cells = 6'd0;
  wire         cell_in_valid;
  wire         cell_in_ready;
  wire [575:0] cell_in_data;
  wire [8:0]   buffer_level;
  wire [29:0]  mcast_dequeued;
  wire         bitmap_read;
  wire [9:0]   bitmap_group;
  reg  [63:0]  bitmap = 64'd0;
  wire         credit_valid;
  wire [55:0]  credit_data;
  wire         credit_link_up;
  reg          credit_error = 1'b0;
  wire         cell_valid;
  reg          cell_ready = 1'b1;
  wire [287:0] cell_data;
  wire         cell_last;
  wire         trace_valid;
  wire [63:0]  trace_header;
  wire         sweep_done;
  reg          reg_select = 1'b0;
  reg          reg_write = 1'b0;
  reg  [11:0]  reg_addr = 12'd0;
  reg  [31:0]  reg_wdata = 32'd0;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire         reg_error;

  scheduler #(.CLASSES(CLASSES)) dut (
    .clk(clk), .reset_n(reset_n), .test_enable(1'b0), .sweep_done(sweep_done),
    .admit_request(admit_request), .admit_multicast(admit_multicast), .admit_card(admit_card),
    .admit_class(admit_class), .admit_cells(admit_cells), .admit_port(admit_port),
    .admit_answer(admit_answer),
    .release_valid(release_valid), .release_multicast(release_multicast),
    .release_card(release_card), .release_class(release_class), .release_cells(release_cells),
    .cell_in_valid(cell_in_valid), .cell_in_ready(cell_in_ready), .cell_in_data(cell_in_data),
    .buffer_level(buffer_level), .mcast_dequeued(mcast_dequeued),
    .bitmap_read(bitmap_read), .bitmap_group(bitmap_group), .bitmap(bitmap),
    .credit_valid(credit_valid), .credit_data(credit_data), .credit_link_up(credit_link_up),
    .credit_error(credit_error),
    .cell_valid(cell_valid), .cell_ready(cell_ready), .cell_data(cell_data), .cell_last(cell_last),
    .trace_valid(trace_valid), .trace_header(trace_header),
    .reg_select(reg_select), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata), .reg_error(reg_error));

  // Settings written by the test sequence only
  reg          segment_on = 1'b0;
  reg          stream_on [0:15];
  reg          stream_multicast [0:15];
  reg  [9:0]   stream_destination [0:15];
  reg  [1:0]   stream_class [0:15];
  reg  [5:0]   stream_cells [0:15];
  reg  [63:0]  group_bitmap [0:1023];
  integer      share = 16;
  integer      drain_gap = 2;
  integer      message_gap = 6;
  integer      ready_gap = 0;
  reg          link_on = 1'b1;
  reg          card_dead [0:63];
  reg          card_lossy [0:63];
  reg          counter_held [0:255];
  reg          model_init = 1'b0;
  reg  [7:0]   init_epoch = 8'd0;
  reg          init_synced = 1'b0;
  integer      lose_request = 0;
  reg          lose_arm = 1'b0;
  integer      sync_delay = 0;
  integer      lose_syncs = 0;
  reg          stale_arm = 1'b0;
  integer      stale_counter = 0;
  integer      stale_offset = 0;
  reg          far_quiet = 1'b0;
  reg          withheld [0:255];
  reg          released [0:255];
  reg          offer_valid = 1'b0;
  reg  [55:0]  offer_data = 56'd0;

  assign credit_link_up = link_on;

  // Payload pattern derived from the header
  function [575:0] make_cell;
    input [63:0] header;
    begin
      make_cell = {header, {8{header ^ 64'ha5a5_0f0f_3c3c_5a5a}}};
    end
  endfunction

  // Segmenter model: admission, cells, releases
  reg  [63:0]  fifo_header [0:FIFO_DEPTH-1];
  reg  [6:0]   fifo_release [0:FIFO_DEPTH-1];
  integer      fifo_read = 0;
  integer      fifo_write = 0;
  reg  [15:0]  send_sequence [0:1279];
  integer      admit_stream = 0;
  reg          admit_waiting = 1'b0;
  integer      answered_grant = 0;
  integer      answered_wait = 0;
  integer      answered_drop = 0;
  integer      answered_none = 0;
  integer      stream_granted [0:15];
  integer      stream_dropped [0:15];
  integer      scan;
  integer      index;
  integer      flow;
  reg          found;

  assign cell_in_valid = fifo_read != fifo_write;
  assign cell_in_data = make_cell(fifo_header[fifo_read % FIFO_DEPTH]);

  always @(posedge clk) begin
    release_valid <= 1'b0;
    if (!reset_n && !model_init) begin
      // Core reset also resets the segmenter, which loses its cells and starts every sequence at 0
      fifo_read <= fifo_write;
      admit_request <= 1'b0;
      admit_waiting <= 1'b0;
      for (index = 0; index < 1280; index = index + 1)
        send_sequence[index] = 16'd0;
    end else if (model_init) begin
      fifo_read <= 0;
      fifo_write <= 0;
      admit_request <= 1'b0;
      admit_waiting <= 1'b0;
      answered_grant <= 0;
      answered_wait <= 0;
      answered_drop <= 0;
      answered_none <= 0;
      for (index = 0; index < 1280; index = index + 1)
        send_sequence[index] = 16'd0;
      for (index = 0; index < 16; index = index + 1) begin
        stream_granted[index] = 0;
        stream_dropped[index] = 0;
      end
    end else begin
      // Take the answer and queue the granted cells
      if (admit_waiting) begin
        admit_waiting <= 1'b0;
        case (admit_answer)
          2'd1: begin
            answered_grant <= answered_grant + 1;
            stream_granted[admit_stream] = stream_granted[admit_stream] + 1;
            flow = admit_multicast ? 256 + stream_destination[admit_stream] :
                                     64 * admit_class + admit_card;
            for (index = 0; index < stream_cells[admit_stream]; index = index + 1) begin
              fifo_header[(fifo_write + index) % FIFO_DEPTH] =
                {1'b0, admit_multicast, admit_class, stream_destination[admit_stream],
                 send_sequence[flow], 34'd0};
              fifo_release[(fifo_write + index) % FIFO_DEPTH] =
                (index == stream_cells[admit_stream] - 1) ? {1'b1, 6'd1} : 7'd0;
              send_sequence[flow] = send_sequence[flow] + 16'd1;
            end
            fifo_write <= fifo_write + stream_cells[admit_stream];
          end
          2'd2: answered_wait <= answered_wait + 1;
          2'd3: begin
            answered_drop <= answered_drop + 1;
            stream_dropped[admit_stream] = stream_dropped[admit_stream] + 1;
          end
          default: answered_none <= answered_none + 1;
        endcase
      end

      // Ask for the next stream's packet, one request every other cycle
      admit_request <= 1'b0;
      if (segment_on && !admit_request && !admit_waiting &&
          (fifo_write - fifo_read) < FIFO_DEPTH - 64) begin
        found = 1'b0;
        for (scan = 1; scan <= 16; scan = scan + 1)
          if (!found && stream_on[(admit_stream + scan) % 16]) begin
            found = 1'b1;
            index = (admit_stream + scan) % 16;
          end
        if (found) begin
          admit_stream <= index;
          admit_request <= 1'b1;
          admit_multicast <= stream_multicast[index];
          admit_card <= stream_multicast[index] ? {4'd0, stream_class[index]} : stream_destination[index][5:0];
          admit_class <= stream_class[index];
          admit_cells <= stream_cells[index] + 6'd1;
          admit_port <= index % 6;
        end
      end
      if (admit_request)
        admit_waiting <= 1'b1;

      // Send cells and return the unused reservation after a packet's last cell
      if (cell_in_valid && cell_in_ready) begin
        if (fifo_release[fifo_read % FIFO_DEPTH][6]) begin
          release_valid <= 1'b1;
          release_multicast <= fifo_header[fifo_read % FIFO_DEPTH][62];
          release_card <= fifo_header[fifo_read % FIFO_DEPTH][55:50];
          release_class <= fifo_header[fifo_read % FIFO_DEPTH][61:60];
          release_cells <= fifo_release[fifo_read % FIFO_DEPTH][5:0];
        end
        fifo_read <= fifo_read + 1;
      end
    end
  end

  // Group bitmap port, two cycles of latency
  reg [63:0] bitmap_stage = 64'd0;

  always @(posedge clk) begin
    bitmap_stage <= bitmap_read ? group_bitmap[bitmap_group] : 64'hdead_beef_dead_beef;
    bitmap <= bitmap_stage;
  end

  // Fabric ready pacing
  integer ready_count = 0;

  always @(posedge clk) begin
    if (ready_gap == 0) begin
      cell_ready <= 1'b1;
    end else if (ready_count >= ready_gap) begin
      cell_ready <= 1'b1;
      ready_count <= 0;
    end else begin
      cell_ready <= 1'b0;
      ready_count <= ready_count + 1;
    end
  end

  // Far end: receive cells, count occupancy, free cells and send limits
  reg          message_valid = 1'b0;
  reg  [55:0]  message_data = 56'd0;
  reg  [7:0]   far_epoch = 8'd0;
  reg          far_synced = 1'b0;
  reg          far_restarted = 1'b0;
  reg          await_restart = 1'b0;
  integer      restart_early = 0;
  integer      restart_copies = 0;
  integer      occupancy [0:COUNTERS-1];
  reg  [15:0]  freed [0:COUNTERS-1];
  reg  [15:0]  base [0:COUNTERS-1];
  reg          dirty [0:COUNTERS-1];
  reg          far_down [0:63];
  reg  [15:0]  expect_sequence [0:1279];
  reg          expect_valid [0:1279];
  reg  [287:0] first_beat = 288'd0;
  reg          await_sync = 1'b0;
  integer      lose_left = 0;
  reg          sync_pending = 1'b0;
  reg  [7:0]   sync_pending_epoch = 8'd0;
  reg          sync_pending_restart = 1'b0;
  integer      sync_timer = 0;
  reg          stale_pending = 1'b0;
  reg          announced [0:COUNTERS-1];
  integer      unannounced = 0;
  integer      message_timer = 0;
  integer      message_turn = 0;
  integer      refresh_pointer = 0;
  integer      dirty_pointer = 0;
  integer      drain_timer = 0;
  integer      drain_pointer = 0;
  integer      received_data = 0;
  integer      received_unicast [0:63];
  integer      received_group = 0;
  integer      received_sync = 0;
  integer      received_copies = 0;
  integer      copies_after_apply = 0;
  integer      copy_steps = 0;
  integer      copy_errors = 0;
  integer      lost_syncs = 0;
  time         lost_sync_time = 0;
  time         first_sync_time = 0;
  reg          data_since_sync = 1'b0;
  reg          sync_restart = 1'b0;
  integer      received_down = 0;
  integer      down_card_seen [0:63];
  integer      sync_epoch = -1;
  integer      epoch_before_sync = -1;
  integer      overruns = 0;
  integer      order_errors = 0;
  integer      data_errors = 0;
  integer      early_data = 0;
  integer      lost_cells = 0;
  integer      traces = 0;
  integer      trace_errors = 0;
  integer      member;
  integer      counter;
  reg  [63:0]  header;
  reg  [575:0] expected;
  reg  [1:0]   cell_class;
  reg  [5:0]   cell_card;
  reg  [63:0]  members;
  integer      cell_flow;

  // Time each stream's wait from its first wait answer, in cells that left for the watched card
  integer watch_card = 0;
  integer wait_mark [0:15];
  integer longest_wait [0:15];
  integer watch_sent;
  integer watch_index;

  always @(posedge clk)
    if (model_init) begin
      for (watch_index = 0; watch_index < 16; watch_index = watch_index + 1) begin
        wait_mark[watch_index] = -1;
        longest_wait[watch_index] = 0;
      end
    end else if (admit_waiting) begin
      watch_sent = watch_card < 0 ? received_group : received_unicast[watch_card];
      if (admit_answer == 2'd2 && wait_mark[admit_stream] < 0)
        wait_mark[admit_stream] = watch_sent;
      if (admit_answer != 2'd2 && wait_mark[admit_stream] >= 0) begin
        if (watch_sent - wait_mark[admit_stream] > longest_wait[admit_stream])
          longest_wait[admit_stream] = watch_sent - wait_mark[admit_stream];
        wait_mark[admit_stream] = -1;
      end
    end

  // Pass a message offered by the test sequence in place of the far end's
  assign credit_valid = message_valid | offer_valid;
  assign credit_data = offer_valid ? offer_data : message_data;

  task count_copy;
    input integer card;
    input integer cls;
    begin
      counter = 64 * cls + card;
      occupancy[counter] = occupancy[counter] + 1;
      if (occupancy[counter] > share) begin
        overruns = overruns + 1;
        if (overruns <= 5)
          $display("  far end: credit overrun, card %0d class %0d holds %0d", card, cls, occupancy[counter]);
      end
    end
  endtask

  // Restart every sequence, as a SYNC with restart set tells the far end
  task apply_restart;
    begin
      await_restart <= 1'b0;
      far_restarted <= 1'b1;
      for (index = 0; index < 1280; index = index + 1)
        expect_valid[index] = 1'b0;
    end
  endtask

  // Start the epoch of a SYNC with limits from the actual free space
  task apply_sync;
    input [7:0] epoch;
    input       restart;
    begin
      await_sync <= 1'b0;
      far_epoch <= epoch;
      far_synced <= 1'b1;
      far_restarted <= 1'b0;
      if (restart)
        apply_restart;
      for (index = 0; index < COUNTERS; index = index + 1) begin
        base[index] = share[15:0] - occupancy[index][15:0];
        freed[index] = 16'd0;
        dirty[index] = 1'b1;
      end
      unannounced = COUNTERS;
      for (index = 0; index < 64; index = index + 1)
        far_down[index] = 1'b0;
    end
  endtask

  // Take a copy of the SYNC already taken. No cell has arrived since, so the
  // limit from the free space must equal the limit being sent.
  task apply_copy;
    begin
      for (index = 0; index < COUNTERS; index = index + 1) begin
        if (share[15:0] - occupancy[index][15:0] != base[index] + freed[index])
          copy_steps = copy_steps + 1;
        base[index] = share[15:0] - occupancy[index][15:0];
        freed[index] = 16'd0;
      end
    end
  endtask

  always @(posedge clk) begin
    message_valid <= 1'b0;
    // Expect a SYNC after a core reset, and sequences from 0 only after one with restart
    if (!reset_n && !model_init) begin
      await_sync <= 1'b1;
      await_restart <= 1'b1;
    end
    if (model_init) begin
      far_epoch <= init_epoch;
      far_synced <= init_synced;
      far_restarted <= 1'b0;
      await_restart <= 1'b0;
      restart_early <= 0;
      restart_copies <= 0;
      for (index = 0; index < COUNTERS; index = index + 1) begin
        occupancy[index] = 0;
        freed[index] = 16'd0;
        base[index] = share[15:0];
        dirty[index] = 1'b0;
      end
      for (index = 0; index < 64; index = index + 1) begin
        far_down[index] = 1'b0;
        received_unicast[index] = 0;
        down_card_seen[index] = 0;
      end
      for (index = 0; index < 1280; index = index + 1)
        expect_valid[index] = 1'b0;
      await_sync <= 1'b1;
      lose_left <= 0;
      sync_pending <= 1'b0;
      stale_pending <= 1'b0;
      for (index = 0; index < COUNTERS; index = index + 1)
        announced[index] = 1'b0;
      unannounced = COUNTERS;
      received_data <= 0;
      received_group <= 0;
      received_sync <= 0;
      received_copies <= 0;
      copies_after_apply <= 0;
      copy_steps = 0;
      copy_errors <= 0;
      lost_syncs <= 0;
      data_since_sync <= 1'b0;
      received_down <= 0;
      sync_epoch <= -1;
      epoch_before_sync <= -1;
      overruns = 0;
      order_errors <= 0;
      data_errors <= 0;
      early_data <= 0;
      lost_cells <= 0;
      traces <= 0;
      trace_errors <= 0;
    end else begin
      if (lose_arm && lose_request == 0) begin
        far_epoch <= far_epoch + 8'd1;
        far_synced <= 1'b0;
        far_restarted <= 1'b0;
      end else if (lose_arm) begin
        lose_left <= lose_request;
      end
      if (stale_arm)
        stale_pending <= 1'b1;

      // Apply a SYNC late, as a far end with cells still in its queues would
      if (sync_pending) begin
        if (sync_timer <= 1) begin
          sync_pending <= 1'b0;
          apply_sync(sync_pending_epoch, sync_pending_restart);
        end else begin
          sync_timer <= sync_timer - 1;
        end
      end

      // Cells
      if (cell_valid && cell_ready && !cell_last)
        first_beat <= cell_data;
      if (cell_valid && cell_ready && cell_last) begin
        header = first_beat[287:224];
        expected = make_cell(header);
        cell_class = header[61:60];
        cell_card = header[55:50];
        if (lose_left > 0) begin
          lost_cells <= lost_cells + 1;
          if (lose_left == 1) begin
            far_epoch <= far_epoch + 8'd1;
            far_synced <= 1'b0;
            far_restarted <= 1'b0;
          end
          lose_left <= lose_left - 1;
          for (index = 0; index < 1280; index = index + 1)
            expect_valid[index] = 1'b0;
        end else if (header[63:62] == 2'd2) begin
          if ({first_beat[223:0], cell_data} != 512'd0)
            data_errors <= data_errors + 1;
          if (header[59:56] == 4'd0 && lost_syncs < lose_syncs) begin
            // Lose the SYNC on the link
            lost_syncs <= lost_syncs + 1;
            lost_sync_time <= $time;
          end else if (header[59:56] == 4'd0 && header[49:42] == sync_epoch && !data_since_sync &&
                       received_sync > 0) begin
            // A copy: applied with a pending SYNC, else taken at once. A copy
            // with restart where the epoch's SYNC had none restarts the sequences.
            received_copies <= received_copies + 1;
            if (!header[41] && sync_restart)
              copy_errors <= copy_errors + 1;
            if (header[41] && !sync_restart) begin
              restart_copies <= restart_copies + 1;
              sync_restart <= 1'b1;
            end
            if (!sync_pending) begin
              copies_after_apply <= copies_after_apply + 1;
              apply_copy;
              if (header[41])
                apply_restart;
            end else if (header[41]) begin
              sync_pending_restart <= 1'b1;
            end
          end else if (header[59:56] == 4'd0) begin
            if (header[49:42] == sync_epoch && received_sync > 0) begin
              copy_errors <= copy_errors + 1;
              $display("  far end: SYNC of epoch %0d again after data cells", header[49:42]);
            end
            received_sync <= received_sync + 1;
            first_sync_time <= $time;
            sync_epoch <= header[49:42];
            sync_restart <= header[41];
            data_since_sync <= 1'b0;
            epoch_before_sync <= far_epoch;
            if (sync_delay == 0) begin
              apply_sync(header[49:42], header[41]);
            end else begin
              sync_pending <= 1'b1;
              sync_pending_epoch <= header[49:42];
              sync_pending_restart <= header[41];
              sync_timer <= sync_delay;
            end
          end else begin
            received_down <= received_down + 1;
            down_card_seen[cell_card] = down_card_seen[cell_card] + 1;
            far_down[cell_card] = 1'b1;
            for (index = 0; index < CLASSES; index = index + 1)
              occupancy[64 * index + cell_card] = 0;
          end
        end else begin
          if (await_restart) begin
            restart_early <= restart_early + 1;
            if (restart_early < 3)
              $display("  far end: data cell of the reset core before a SYNC with restart");
          end
          if (await_sync)
            early_data <= early_data + 1;
          received_data <= received_data + 1;
          data_since_sync <= 1'b1;
          if ({first_beat, cell_data} != expected)
            data_errors <= data_errors + 1;
          cell_flow = header[62] ? 256 + header[59:50] : 64 * cell_class + cell_card;
          if (expect_valid[cell_flow] && header[49:34] != expect_sequence[cell_flow] &&
              !(header[62] == 1'b0 && card_lossy[cell_card])) begin
            order_errors <= order_errors + 1;
            $display("  far end: flow %0d sequence %0d, expected %0d", cell_flow, header[49:34], expect_sequence[cell_flow]);
          end
          expect_valid[cell_flow] = 1'b1;
          expect_sequence[cell_flow] = header[49:34] + 16'd1;
          if (header[62]) begin
            received_group <= received_group + 1;
            members = group_bitmap[header[59:50]];
            for (member = 0; member < 64; member = member + 1)
              if (members[member] && !far_down[member])
                count_copy(member, cell_class);
          end else if (!far_down[cell_card]) begin
            received_unicast[cell_card] = received_unicast[cell_card] + 1;
            count_copy(cell_card, cell_class);
          end
        end
      end

      // Free one cell of every counter at once for a fast far end, else one
      // cell of the next counter that holds any
      if (drain_gap == 0) begin
        for (counter = 0; counter < COUNTERS; counter = counter + 1)
          if (occupancy[counter] > 0 && !card_dead[counter % 64] && !counter_held[counter]) begin
            occupancy[counter] = occupancy[counter] - 1;
            freed[counter] = freed[counter] + 16'd1;
            dirty[counter] = 1'b1;
          end
      end else if (drain_timer >= drain_gap) begin
        drain_timer <= 0;
        found = 1'b0;
        for (scan = 0; scan < COUNTERS; scan = scan + 1) begin
          counter = (drain_pointer + scan) % COUNTERS;
          if (!found && occupancy[counter] > 0 && !card_dead[counter % 64] && !counter_held[counter]) begin
            found = 1'b1;
            occupancy[counter] = occupancy[counter] - 1;
            freed[counter] = freed[counter] + 16'd1;
            dirty[counter] = 1'b1;
            drain_pointer <= (counter + 1) % COUNTERS;
          end
        end
      end else begin
        drain_timer <= drain_timer + 1;
      end

      // Alternate a refresh in turn with a changed counter
      if (link_on && !far_quiet && message_timer >= message_gap) begin
        message_timer <= 0;
        message_turn <= message_turn + 1;
        found = 1'b0;

        // Send a counter that the test sequence has just released first
        for (scan = 0; scan < COUNTERS; scan = scan + 1)
          if (!found && released[scan]) begin
            found = 1'b1;
            index = scan;
            released[scan] = 1'b0;
          end
        if (message_turn % 2 == 1)
          for (scan = 0; scan < COUNTERS; scan = scan + 1) begin
            counter = (dirty_pointer + scan) % COUNTERS;
            if (!found && dirty[counter] && !withheld[counter]) begin
              found = 1'b1;
              index = counter;
              dirty_pointer <= (counter + 1) % COUNTERS;
            end
          end

        // Refresh the next counter in turn that the test sequence does not withhold
        for (scan = 0; scan < COUNTERS; scan = scan + 1) begin
          counter = (refresh_pointer + scan) % COUNTERS;
          if (!found && !withheld[counter]) begin
            found = 1'b1;
            index = counter;
            refresh_pointer <= (counter + 1) % COUNTERS;
          end
        end
        if (stale_pending) begin
          // Send a limit that lags the counter, as a stale message would
          stale_pending <= 1'b0;
          message_data <= {far_epoch, far_synced, far_restarted, 4'd0, stale_counter[7:6], 2'd0, stale_counter[5:0],
                           base[stale_counter] + freed[stale_counter] - stale_offset[15:0], 16'd0};
        end else if (found) begin
          dirty[index] = 1'b0;
          if (!announced[index] && far_synced) begin
            announced[index] = 1'b1;
            unannounced = unannounced - 1;
          end
          message_data <= {far_epoch, far_synced, far_restarted, 4'd0, index[7:6], 2'd0, index[5:0],
                           base[index] + freed[index], 16'd0};
        end
        message_valid <= found | stale_pending;
      end else begin
        message_timer <= message_timer + 1;
      end

      // Trace taps match the cells
      if (trace_valid) begin
        traces <= traces + 1;
        if (trace_header != first_beat[287:224])
          trace_errors <= trace_errors + 1;
      end
    end
  end

  // A SYNC copy leaves only in the wait state, so none can stand in for the
  // SYNC of a flush or follow a data cell of its epoch
  integer copies_outside_wait = 0;

  always @(posedge clk)
    if (model_init)
      copies_outside_wait <= 0;
    else if (dut.control_go && dut.dec_resend && dut.state != 3'd3)
      copies_outside_wait <= copies_outside_wait + 1;

  // Count cycles in which a pop and an arrival could both step the usage table
  integer usage_collisions = 0;

  always @(posedge clk)
    if (model_init)
      usage_collisions <= 0;
    else if (dut.pop_free && dut.arrival_valid)
      usage_collisions <= usage_collisions + 1;

  // Count cycles in which the learned epoch is that of the sweep messages
  reg          watch_epoch = 1'b0;
  reg  [7:0]   sweep_epoch = 8'd0;
  integer      sweep_epoch_cycles = 0;

  always @(posedge clk)
    if (watch_epoch && dut.far_epoch == sweep_epoch)
      sweep_epoch_cycles <= sweep_epoch_cycles + 1;

  // Count cycles, and note the cycle in which a SYNC's first beat leaves
  integer cycle_count = 0;
  integer release_cycle = 0;
  integer offer_cycle = 0;
  integer learn_cycles = 0;
  integer sync_leave_cycle = -1;
  integer far_interval = 50;

  initial
    if ($value$plusargs("far_interval=%d", far_interval))
      $display("far end message interval %0d cycles", far_interval);

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
    if (!reset_n)
      sync_leave_cycle <= -1;
    else if (sync_leave_cycle < 0 && cell_valid && cell_ready && !cell_last &&
             cell_data[287:286] == 2'd2 && cell_data[283:280] == 4'd0)
      sync_leave_cycle <= cycle_count;
  end

  // Credit seen at the unit's boundary. A counter is known once a message of
  // the epoch of the last SYNC that left has reached the unit, and each data
  // cell is charged to its counters against the limits of those messages.
  // After a link loss no data cell may leave until a message of that epoch
  // has arrived with the link up. A cell that leaves fewer than RESUME_MARGIN
  // cycles after the message that allowed it cannot have been decided on that
  // message, and cells that leave within LINK_GRACE cycles of a link loss
  // were decided before it.
  localparam RESUME_MARGIN = 4;
  localparam LINK_GRACE = 40;
  reg  [7:0]   boundary_epoch = 8'd0;
  reg          boundary_synced = 1'b0;
  reg          boundary_restart = 1'b1;
  reg          boundary_data = 1'b0;
  reg          known [0:255];
  integer      known_cycle [0:255];
  reg  [15:0]  boundary_limit [0:255];
  reg  [15:0]  boundary_sent [0:255];
  reg          boundary_down [0:63];
  reg          link_was_up = 1'b1;
  reg          link_lost = 1'b0;
  integer      link_fall_cycle = -1000;
  integer      confirm_cycle = 0;
  integer      unknown_sends = 0;
  integer      unconfirmed_sends = 0;
  integer      data_sends = 0;
  integer      data_at_sync = 0;
  reg          answered = 1'b0;
  integer      answer_cycle = 0;
  integer      down_cycle [0:63];
  integer      limit_passes = 0;
  integer      fastest_resume = 1000000;
  integer      counter_sends [0:255];
  integer      sends_at_sync [0:255];
  integer      boundary_index;
  integer      charge_counter;
  reg  [63:0]  boundary_header;
  reg  [63:0]  charged;

  task clear_boundary;
    begin
      for (boundary_index = 0; boundary_index < 256; boundary_index = boundary_index + 1) begin
        known[boundary_index] = 1'b0;
        boundary_limit[boundary_index] = 16'd0;
        boundary_sent[boundary_index] = 16'd0;
        sends_at_sync[boundary_index] = counter_sends[boundary_index];
      end
      for (boundary_index = 0; boundary_index < 64; boundary_index = boundary_index + 1)
        boundary_down[boundary_index] = 1'b0;
    end
  endtask

  always @(posedge clk)
    if (model_init) begin
      unknown_sends = 0;
      unconfirmed_sends = 0;
      data_sends = 0;
      data_at_sync = 0;
      limit_passes = 0;
      fastest_resume = 1000000;
      for (boundary_index = 0; boundary_index < 256; boundary_index = boundary_index + 1) begin
        counter_sends[boundary_index] = 0;
        sends_at_sync[boundary_index] = 0;
      end
      for (boundary_index = 0; boundary_index < 64; boundary_index = boundary_index + 1)
        down_cycle[boundary_index] = 0;
    end

  always @(posedge clk)
    if (!reset_n) begin
      boundary_synced <= 1'b0;
      boundary_restart <= 1'b1;
      boundary_data <= 1'b0;
      link_lost = 1'b0;
      clear_boundary;
    end else begin
      // Take a message as the unit would
      if (credit_valid && sweep_done && credit_data[41:40] < CLASSES && credit_data[47] && boundary_synced &&
          credit_data[55:48] == boundary_epoch && (!boundary_restart || credit_data[46])) begin
        charge_counter = 64 * credit_data[41:40] + credit_data[37:32];
        if (!known[charge_counter]) begin
          known[charge_counter] = 1'b1;
          known_cycle[charge_counter] = cycle_count;
        end
        boundary_limit[charge_counter] = credit_data[31:16];
        boundary_restart <= 1'b0;
        if (!answered) begin
          answered = 1'b1;
          answer_cycle = cycle_count;
        end
        if (link_lost && credit_link_up) begin
          link_lost = 1'b0;
          confirm_cycle = cycle_count;
        end
      end

      // Hold every data cell after a link loss until a message confirms the epoch
      link_was_up <= credit_link_up;
      if (link_was_up && !credit_link_up) begin
        link_lost = 1'b1;
        link_fall_cycle = cycle_count;
      end

      // Charge each cell as its first beat leaves
      if (cell_valid && cell_ready && !cell_last) begin
        boundary_header = cell_data[287:224];
        if (boundary_header[63:62] == 2'd2 && boundary_header[59:56] == 4'd0) begin
          if (!boundary_synced || boundary_data || boundary_header[49:42] != boundary_epoch) begin
            boundary_synced <= 1'b1;
            boundary_epoch <= boundary_header[49:42];
            boundary_data <= 1'b0;
            data_at_sync = data_sends;
            answered = 1'b0;
            clear_boundary;
          end
        end else if (boundary_header[63:62] == 2'd2) begin
          boundary_down[boundary_header[55:50]] = 1'b1;
          down_cycle[boundary_header[55:50]] = cycle_count;
        end else begin
          boundary_data <= 1'b1;
          data_sends = data_sends + 1;
          if ((link_lost || cycle_count < confirm_cycle + RESUME_MARGIN) &&
              cycle_count >= link_fall_cycle + LINK_GRACE) begin
            if (unconfirmed_sends < 3)
              $display("  unit: data cell after a link loss before a message confirmed the epoch");
            unconfirmed_sends = unconfirmed_sends + 1;
          end
          if (boundary_header[62])
            charged = group_bitmap[boundary_header[59:50]];
          else
            charged = 64'd1 << boundary_header[55:50];
          for (boundary_index = 0; boundary_index < 64; boundary_index = boundary_index + 1)
            if (charged[boundary_index] && !(boundary_header[62] && boundary_down[boundary_index])) begin
              charge_counter = 64 * boundary_header[61:60] + boundary_index;
              counter_sends[charge_counter] = counter_sends[charge_counter] + 1;
              if (known[charge_counter] && cycle_count - known_cycle[charge_counter] < fastest_resume)
                fastest_resume = cycle_count - known_cycle[charge_counter];
              if (!known[charge_counter] || cycle_count < known_cycle[charge_counter] + RESUME_MARGIN) begin
                if (unknown_sends < 3)
                  $display("  unit: cell for card %0d class %0d before its counter was refreshed",
                           boundary_index, boundary_header[61:60]);
                unknown_sends = unknown_sends + 1;
              end
              boundary_sent[charge_counter] = boundary_sent[charge_counter] + 16'd1;
              if (boundary_limit[charge_counter] - boundary_sent[charge_counter] >= 16'h8000) begin
                if (limit_passes < 3)
                  $display("  unit: cell for card %0d class %0d passes the limit %0d with %0d sent",
                           boundary_index, boundary_header[61:60], boundary_limit[charge_counter],
                           boundary_sent[charge_counter]);
                limit_passes = limit_passes + 1;
              end
            end
        end
      end
    end

  // Register access
  reg [31:0] read_word;
  reg        read_error;

  task register_access;
    input        write;
    input [11:0] address;
    input [31:0] data;
    begin
      @(negedge clk);
      reg_select = 1'b1;
      reg_write = write;
      reg_addr = address;
      reg_wdata = data;
      @(negedge clk);
      while (!reg_ack)
        @(negedge clk);
      read_word = reg_rdata;
      read_error = reg_error;
      reg_select = 1'b0;
      reg_write = 1'b0;
    end
  endtask

  task register_read;
    input [11:0] address;
    begin
      register_access(1'b0, address, 32'd0);
    end
  endtask

  task register_write;
    input [11:0] address;
    input [31:0] data;
    begin
      register_access(1'b1, address, data);
    end
  endtask

  // Watch every list pop
  integer pop_faults = 0;

  always @(posedge clk)
    if (reset_n && dut.pop_valid &&
        (dut.phase != 2'd1 || dut.buffer.deq_valid || !dut.buffer.nonempty[dut.pop_queue])) begin
      if (pop_faults < 3)
        $display("  pop of queue %0d in cycle %0d, flag %b, dequeue in flight %b", dut.pop_queue, dut.phase,
                 dut.buffer.nonempty[dut.pop_queue], dut.buffer.deq_valid);
      pop_faults = pop_faults + 1;
    end

  // Test bookkeeping
  integer passed = 0;
  integer failed = 0;
  integer test_failures = 0;

  task check;
    input        condition;
    input [8*72-1:0] message;
    begin
      if (condition) begin
        $display("  ok     %0s", message);
      end else begin
        $display("  FAIL   %0s", message);
        test_failures = test_failures + 1;
      end
    end
  endtask

  task begin_test;
    input [8*48-1:0] name;
    begin
      $display("test %0s", name);
      test_failures = 0;
      pop_faults = 0;
    end
  endtask

  task end_test;
    begin
      check(overruns == 0, "far end never received more cells than its limits allowed");
      check(order_errors == 0, "every flow arrived in sequence");
      check(data_errors == 0, "every cell arrived intact");
      check(trace_errors == 0, "every trace header matched its cell");
      check(unknown_sends == 0, "no data cell left for a counter before its first message of the epoch");
      check(unconfirmed_sends == 0, "no data cell left after a link loss before a message confirmed the epoch");
      check(limit_passes == 0, "no counter's sent count passed its limit");
      check(restart_early == 0, "no data cell of a reset core before the far end took a SYNC with restart");
      check(copy_steps == 0 && copy_errors == 0, "every SYNC copy was exact and left every limit unchanged");
      check(copies_outside_wait == 0, "no SYNC copy left outside the wait state");
      check(pop_faults == 0, "every pop came in cycle 1 to a nonempty queue with no dequeue in flight");
      if (test_failures == 0)
        passed = passed + 1;
      else
        failed = failed + 1;
    end
  endtask

  task wait_cycles;
    input integer cycles;
    begin
      repeat (cycles) @(posedge clk);
    end
  endtask

  // Wait until the far end has sent every counter in its epoch, and the last
  // message has had time to reach the limit tables
  task wait_announced;
    integer waited;
    begin
      waited = 0;
      while (unannounced > 0 && waited < 6000) begin
        wait_cycles(1);
        waited = waited + 1;
      end
      wait_cycles(20);
    end
  endtask

  // Hold a core reset with the far end already in an epoch
  task hold_reset;
    input [7:0] epoch;
    input       synced;
    input       link;
    begin
      segment_on = 1'b0;
      link_on = link;
      ready_gap = 0;
      share = 16;
      sync_delay = 0;
      lose_syncs = 0;
      drain_gap = 2;
      message_gap = 6;
      for (index = 0; index < 16; index = index + 1)
        stream_on[index] = 1'b0;
      for (index = 0; index < 64; index = index + 1) begin
        card_dead[index] = 1'b0;
        card_lossy[index] = 1'b0;
      end
      for (index = 0; index < 256; index = index + 1) begin
        withheld[index] = 1'b0;
        released[index] = 1'b0;
        counter_held[index] = 1'b0;
      end
      init_epoch = epoch;
      init_synced = synced;
      reset_n = 1'b0;
      model_init = 1'b1;
      wait_cycles(4);
      @(negedge clk);
      model_init = 1'b0;
    end
  endtask

  // Start from a core reset with the far end already in an epoch
  task start;
    input [7:0] epoch;
    input       synced;
    input       link;
    begin
      far_quiet = 1'b0;
      hold_reset(epoch, synced, link);
      reset_n = 1'b1;
      wait (sweep_done);
      @(negedge clk);
    end
  endtask

  // Offer one message in the cycle that ends at the next rising edge
  task offer;
    input [7:0]  epoch;
    input        synced;
    input        restarted;
    input [1:0]  cls;
    input [5:0]  card;
    input [15:0] limit;
    begin
      offer_data = {epoch, synced, restarted, 4'd0, cls, 2'd0, card, limit, 16'd0};
      offer_valid = 1'b1;
      @(negedge clk);
      offer_valid = 1'b0;
    end
  endtask

  // Read the limit of one counter
  task read_limit;
    input [1:0] cls;
    input [5:0] card;
    begin
      register_write(12'h003, {22'd0, cls, 2'd0, card});
      register_read(12'h007);
    end
  endtask

  task add_stream;
    input integer number;
    input         multicast;
    input integer destination;
    input integer cls;
    input integer cells;
    begin
      stream_multicast[number] = multicast;
      stream_destination[number] = destination[9:0];
      stream_class[number] = cls[1:0];
      stream_cells[number] = cells[5:0];
      stream_on[number] = 1'b1;
    end
  endtask

  task wait_state;
    input [2:0] wanted;
    input integer limit;
    integer waited;
    begin
      waited = 0;
      register_read(12'h004);
      while (read_word[10:8] != wanted && waited < limit) begin
        wait_cycles(100);
        waited = waited + 100;
        register_read(12'h004);
      end
    end
  endtask

  // Send every counter once a round at a fixed spacing, as a far end at its
  // refresh limit would. A step takes round_spacing - 1 cycles, which the
  // cases' timing assumes. The counters of one card come first and its counter
  // under test last, and that counter's message of one round can be lost.
  // Setting lose_next loses the next message of any counter instead. Each
  // lost message pulses credit_error, as the receiver reports a drop.
  integer round_index;
  integer round_step;
  integer round_spacing = 14;
  integer round_cycles = 2688;

  initial
    if ($value$plusargs("round_cycles=%d", round_cycles))
      $display("far end rounds of %0d cycles", round_cycles);
  integer round_counter;
  integer round_order [0:COUNTERS-1];
  reg     lose_next = 1'b0;
  integer error_cycle = -1;

  task send_rounds;
    input integer rounds;
    input integer last_counter;
    input integer lose_round;
    begin
      round_step = 0;
      for (index = 0; index < CLASSES; index = index + 1)
        if (64 * index + last_counter % 64 != last_counter) begin
          round_order[round_step] = 64 * index + last_counter % 64;
          round_step = round_step + 1;
        end
      for (index = 0; index < COUNTERS; index = index + 1)
        if (index % 64 != last_counter % 64) begin
          round_order[round_step] = index;
          round_step = round_step + 1;
        end
      round_order[COUNTERS - 1] = last_counter;
      for (round_index = 0; round_index < rounds; round_index = round_index + 1)
        for (round_step = 0; round_step < COUNTERS; round_step = round_step + 1) begin
          round_counter = round_order[round_step];
          @(negedge clk);
          if ((round_index == lose_round && round_step == COUNTERS - 1) || lose_next) begin
            // Report the loss as the receiver does, in the cycle of the message
            $display("  [cycle %0d] message of card %0d class %0d lost, error reported", cycle_count,
                     round_counter % 64, round_counter / 64);
            lose_next = 1'b0;
            error_cycle = cycle_count;
            credit_error = 1'b1;
            @(negedge clk);
            credit_error = 1'b0;
          end else begin
            offer(far_epoch, far_synced, far_restarted, round_counter / 64, round_counter % 64,
                  base[round_counter] + freed[round_counter]);
            if (far_synced) begin
              if (!announced[round_counter]) begin
                announced[round_counter] = 1'b1;
                unannounced = unannounced - 1;
              end
            end
          end
          wait_cycles(round_spacing - 2);
        end
    end
  endtask

  // Run a live card's first refresh after a SYNC late in the round, lost or not
  integer resume_cycle;
  integer late_down_cycle;

  task first_message_run;
    input lose;
    begin
      start(8'd110, 1'b1, 1'b1);
      far_quiet = 1'b1;
      round_spacing = round_cycles / COUNTERS;
      register_write(12'h002, 32'd4000);
      add_stream(0, 0, 9, CLASSES - 1, 4);
      add_stream(1, 0, 20, 0, 4);
      segment_on = 1'b1;
      @(negedge clk);
      offer(far_epoch, far_synced, 1'b0, 2'd0, 6'd0, base[0] + freed[0]);
      wait (far_epoch == 8'd111 && far_synced);
      resume_cycle = cycle_count;
      $display("  [cycle %0d] far end took the SYNC, rounds of %0d cycles, DOWN_TIME 4000", cycle_count,
               (round_spacing - 1) * COUNTERS);
      fork
        send_rounds(3, 64 * (CLASSES - 1) + 9, lose ? 0 : -1);
        begin
          late_down_cycle = -1;
          while (down_card_seen[9] == 0 && cycle_count < resume_cycle + 3 * round_cycles)
            wait_cycles(1);
          if (down_card_seen[9] != 0) begin
            late_down_cycle = cycle_count;
            $display("  [cycle %0d] CARD_DOWN for card 9, %0d cycles after the SYNC was taken", cycle_count,
                     cycle_count - resume_cycle);
          end
        end
      join
      register_read(12'h012);
      $display("  card 9: %0d cells received, %0d packets dropped, CELLS_DISCARDED %0d, %0d SYNCs",
               received_unicast[9], stream_dropped[0], read_word, received_sync);
      check(received_unicast[20] > 0, "card 20 flows on the rounds' limits");
      segment_on = 1'b0;
      far_quiet = 1'b0;
    end
  endtask

  integer mark;
  integer later;
  integer cycles;
  integer value;
  integer usage_peak;
  integer round;

  // Run six streams against one cap and check the large wait and the cap. A waiting port
  // takes every second cell that its card frees, so it waits for at most twice its 33
  // cells. The small streams race each other, so their longest wait is only reported.
  // A small unicast stream of class 1 or 2 gets only what the large stream's class leaves
  // when that is class 0, so it is only reported as well.
  task admission_share_run;
    input [11:0] usage_address;
    input integer usage_cap;
    integer sample;
    integer small_longest;
    reg     small_granted;
    begin
      register_write(12'h003, {26'd0, watch_card[5:0]});
      segment_on = 1'b1;
      usage_peak = 0;
      for (sample = 0; sample < 120; sample = sample + 1) begin
        wait_cycles(250);
        register_read(usage_address);
        if (read_word > usage_peak)
          usage_peak = read_word;
      end
      segment_on = 1'b0;
      if (wait_mark[0] >= 0 && watch_sent - wait_mark[0] > longest_wait[0])
        longest_wait[0] = watch_sent - wait_mark[0];
      small_longest = 0;
      for (sample = 1; sample < 6; sample = sample + 1)
        if (longest_wait[sample] > small_longest)
          small_longest = longest_wait[sample];
      $display("  %0d large and %0d, %0d, %0d, %0d, %0d small packets granted, usage peak %0d",
               stream_granted[0], stream_granted[1], stream_granted[2], stream_granted[3],
               stream_granted[4], stream_granted[5], usage_peak);
      $display("  longest wait in cells sent: large %0d (bound 70), small %0d", longest_wait[0], small_longest);
      check(stream_granted[0] >= 10, "the large packets keep being granted");
      check(longest_wait[0] <= 70, "a large packet waits for at most 2 x 33 cells, with 4 in flight");
      small_granted = 1'b1;
      for (sample = 1; sample < 6; sample = sample + 1)
        if ((stream_multicast[sample] || stream_class[sample] == stream_class[0]) && stream_granted[sample] < 10)
          small_granted = 1'b0;
      check(small_granted, "every small stream of the large stream's class keeps being granted");
      $display("  usage limit %0d", usage_cap);
      check(usage_peak <= usage_cap, "usage stays within the cap, or half the cap for the lowest class");
      wait_cycles(3000);
    end
  endtask

  // Withhold the far end's messages of every counter
  integer resume_index;

  task withhold_every;
    begin
      for (resume_index = 0; resume_index < 256; resume_index = resume_index + 1)
        withheld[resume_index] = 1'b1;
    end
  endtask

  // Let the far end send a withheld counter again, ahead of its other messages
  task release_counter;
    input integer cls;
    input integer card;
    begin
      withheld[64 * cls + card] = 1'b0;
      released[64 * cls + card] = 1'b1;
    end
  endtask

  task release_every;
    begin
      for (resume_index = 0; resume_index < 256; resume_index = resume_index + 1)
        if (withheld[resume_index]) begin
          withheld[resume_index] = 1'b0;
          released[resume_index] = resume_index < COUNTERS;
        end
    end
  endtask

  // Count the cells charged to one counter since the last SYNC left
  function integer since_sync;
    input integer cls;
    input integer card;
    begin
      since_sync = counter_sends[64 * cls + card] - sends_at_sync[64 * cls + card];
    end
  endfunction

  // Wait until the far end has received another SYNC, or give up
  task wait_sync;
    input integer received;
    input integer limit;
    integer waited;
    begin
      waited = 0;
      while (received_sync <= received && waited < limit) begin
        wait_cycles(10);
        waited = waited + 10;
      end
    end
  endtask

  // Set the far end of the resume cases. A cell is freed every nine cycles,
  // below the fabric's rate, so class 0 leaves frames to the lower classes.
  task resume_start;
    input [7:0] epoch;
    begin
      start(epoch, 1'b1, 1'b1);
      drain_gap = 8;
      message_gap = 4;
      withhold_every;
    end
  endtask

  // After a core reset and after an epoch change in mid-traffic, the far end
  // refreshes only a few counters in the new epoch. Their queues must send
  // while the others wait, and a withheld counter sends once it has a message.
  task resume_unicast;
    begin
      begin_test("resume_unicast");
      resume_start(8'd50);
      release_counter(0, 3);
      release_counter(CLASSES - 1, 4);
      add_stream(0, 0, 3, 0, 4);
      add_stream(1, 0, 9, 0, 4);
      add_stream(2, 0, 4, CLASSES - 1, 4);
      add_stream(3, 0, 3, 1, 4);
      segment_on = 1'b1;
      wait_sync(0, 2000);
      wait_cycles(800);
      $display("  after SYNC %0d: card 3 class 0 %0d, card 4 class %0d %0d, card 9 class 0 %0d, card 3 class 1 %0d cells",
               sync_epoch, since_sync(0, 3), CLASSES - 1, since_sync(CLASSES - 1, 4), since_sync(0, 9),
               since_sync(1, 3));
      check(received_sync == 1 && sync_epoch == 51, "one SYNC with epoch 51 after the reset");
      check(since_sync(0, 3) > 20 && since_sync(CLASSES - 1, 4) > 20,
            "two refreshed counters send while the others wait for a message");
      check(since_sync(0, 9) == 0 && since_sync(1, 3) == 0, "no cell leaves for the two withheld counters");

      // Release card 9 in class 0 alone
      release_counter(0, 9);
      wait_cycles(400);
      $display("  card 9 released: card 9 class 0 %0d, card 3 class 1 %0d cells", since_sync(0, 9), since_sync(1, 3));
      check(since_sync(0, 9) > 10, "card 9 sends once its counter has a message, the rest withheld");
      check(since_sync(1, 3) == 0, "card 3 in class 1 still waits beside its class 0 queue");
      release_every;
      wait_cycles(2500);
      check(since_sync(1, 3) > 10, "card 3 in class 1 sends once every counter is refreshed");

      // Move the far end to a new epoch with card 3 in class 0 alone refreshed after it
      withhold_every;
      release_counter(0, 3);
      value = received_sync;
      lose_request = 0;
      @(negedge clk);
      lose_arm = 1'b1;
      @(negedge clk);
      lose_arm = 1'b0;
      wait_sync(value, 3000);
      wait_cycles(800);
      $display("  after SYNC %0d: card 3 class 0 %0d, card 9 class 0 %0d, card 4 class %0d %0d cells", sync_epoch,
               since_sync(0, 3), since_sync(0, 9), CLASSES - 1, since_sync(CLASSES - 1, 4));
      check(received_sync == 2 && sync_epoch == 53, "a second SYNC with epoch 53 after the far end moved to 52");
      check(since_sync(0, 3) > 20, "card 3 sends in the new epoch while the others wait");
      check(since_sync(0, 9) == 0 && since_sync(CLASSES - 1, 4) == 0,
            "cards 9 and 4 send nothing in the new epoch before their messages");
      release_every;
      wait_cycles(2500);
      $display("  every counter released: card 9 class 0 %0d, card 4 class %0d %0d cells",
               since_sync(0, 9), CLASSES - 1, since_sync(CLASSES - 1, 4));
      check(since_sync(0, 9) > 10 && since_sync(CLASSES - 1, 4) > 10, "cards 9 and 4 send once every counter is refreshed");
      $display("  fastest cell after its counter's first message: %0d cycles", fastest_resume);
      segment_on = 1'b0;
      wait_cycles(3000);
      check(received_data == fifo_write, "every granted cell reached the far end");
      end_test;
    end
  endtask

  // A group waits for the message of its one withheld member while a unicast
  // queue of its class sends, and sends while non-member counters are withheld
  task resume_multicast;
    begin
      begin_test("resume_multicast");
      resume_start(8'd60);
      release_counter(0, 1);
      release_counter(0, 4);
      release_counter(0, 20);
      add_stream(0, 1, 5, 0, 4);
      add_stream(1, 0, 20, 0, 4);
      add_stream(2, 0, 1, 0, 2);
      segment_on = 1'b1;
      wait_sync(0, 2000);
      wait_cycles(800);
      $display("  group 5 (cards 1, 4, 9) charged card 4 %0d times, card 20 %0d cells, card 1 %0d cells",
               since_sync(0, 4), since_sync(0, 20), since_sync(0, 1));
      check(since_sync(0, 4) == 0 && since_sync(0, 9) == 0, "group 5 waits while member card 9 has had no message");
      check(since_sync(0, 20) > 20 && since_sync(0, 1) > 10, "cards 20 and 1 send in class 0 while the group waits");

      // Release member card 9, stop card 1's unicast and keep every other counter withheld
      release_counter(0, 9);
      stream_on[2] = 1'b0;
      wait_cycles(600);
      $display("  card 9 released: group 5 charged card 4 %0d times, card 9 %0d times", since_sync(0, 4),
               since_sync(0, 9));
      check(since_sync(0, 4) > 5 && since_sync(0, 9) == since_sync(0, 4),
            "group 5 sends once every member has a message, the rest withheld");
      release_every;
      wait_cycles(2500);
      segment_on = 1'b0;
      wait_cycles(3000);
      check(received_data == fifo_write, "every granted cell reached the far end");
      end_test;
    end
  endtask

  // Limits offered for one withheld counter after the SYNC. Exactly the
  // credit of each limit leaves, and a limit behind the sent count gives none.
  task resume_limit;
    begin
      begin_test("resume_limit");
      resume_start(8'd70);
      release_counter(0, 5);
      add_stream(0, 0, 12, 0, 4);
      add_stream(1, 0, 5, 0, 4);
      segment_on = 1'b1;
      wait_sync(0, 2000);
      wait_cycles(500);
      check(since_sync(0, 12) == 0 && since_sync(0, 5) > 10, "card 5 sends and card 12 waits for its message");
      @(negedge clk);
      offer(sync_epoch, 1'b1, far_restarted, 2'd0, 6'd12, 16'd3);
      wait_cycles(300);
      $display("  limit 3: %0d cells for card 12", since_sync(0, 12));
      check(since_sync(0, 12) == 3, "a first limit of 3 lets exactly 3 cells leave");
      mark = since_sync(0, 12);
      @(negedge clk);
      offer(sync_epoch, 1'b1, far_restarted, 2'd0, 6'd12, mark[15:0] - 16'd1000);
      wait_cycles(300);
      check(since_sync(0, 12) == mark, "a limit 1,000 behind the sent count gives no credit");
      @(negedge clk);
      offer(sync_epoch, 1'b1, far_restarted, 2'd0, 6'd12, 16'd7);
      wait_cycles(300);
      $display("  limit 7: %0d cells for card 12", since_sync(0, 12));
      check(since_sync(0, 12) == 7, "a limit of 7 lets exactly 7 cells leave in the epoch");
      release_every;
      wait_cycles(2500);
      check(since_sync(0, 12) > 10, "card 12 sends once the far end refreshes its counter");
      segment_on = 1'b0;
      wait_cycles(3000);
      check(received_data == fifo_write, "every granted cell reached the far end");
      end_test;
    end
  endtask

  // A credit link loss in the same epoch, then one in which the far end
  // starts an epoch of its own. After each loss the far end stays quiet for
  // 45 cycles, within its message interval of 50. After the first it then
  // refreshes card 6 alone, and card 14, idle before the loss, sends on the
  // limit that it held.
  task resume_link;
    integer sent_before;
    begin
      begin_test("resume_link");
      start(8'd80, 1'b1, 1'b1);
      drain_gap = 8;
      message_gap = 4;
      add_stream(0, 0, 6, 0, 4);
      add_stream(1, 0, 21, CLASSES - 1, 4);
      segment_on = 1'b1;
      wait_cycles(4000);
      check(received_sync == 1 && since_sync(0, 6) > 50, "running in epoch 81");

      // Lose the link with card 14 idle, and queue its cells during the outage
      @(negedge clk);
      link_on = 1'b0;
      far_quiet = 1'b1;
      wait_cycles(LINK_GRACE);
      mark = data_sends;
      add_stream(2, 0, 14, 1, 4);
      wait_cycles(1000);
      @(negedge clk);
      link_on = 1'b1;
      wait_cycles(45);
      $display("  %0d data cells while the link was down and 45 cycles after it returned", data_sends - mark);
      check(data_sends == mark, "no data cell leaves after realignment before a message");
      sent_before = since_sync(1, 14);

      // Let the far end send card 6 alone
      withhold_every;
      release_counter(0, 6);
      far_quiet = 1'b0;
      wait_cycles(600);
      $display("  card 6 refreshed alone: card 14 class 1 %0d cells, card 21 class %0d %0d cells",
               since_sync(1, 14) - sent_before, CLASSES - 1, since_sync(CLASSES - 1, 21));
      check(since_sync(1, 14) - sent_before == share, "card 14 sends exactly the 16 cells of the limit it held");
      check(received_sync == 1, "the loss in the same epoch sends no SYNC");
      release_every;
      wait_cycles(2500);
      check(since_sync(1, 14) - sent_before > share + 10, "card 14 goes on once the far end refreshes it");

      // Lose the link again and move the far end to an epoch of its own meanwhile
      @(negedge clk);
      link_on = 1'b0;
      far_quiet = 1'b1;
      wait_cycles(LINK_GRACE);
      mark = data_sends;
      value = received_sync;
      lose_request = 0;
      @(negedge clk);
      lose_arm = 1'b1;
      @(negedge clk);
      lose_arm = 1'b0;
      wait_cycles(1000);
      @(negedge clk);
      link_on = 1'b1;
      wait_cycles(45);
      far_quiet = 1'b0;
      wait_sync(value, 3000);
      $display("  %0d data cells between the loss and the SYNC of epoch %0d", data_at_sync - mark, sync_epoch);
      check(received_sync == value + 1 && sync_epoch == 83, "the far end's epoch 82 after the loss starts SYNC 83");
      check(data_at_sync == mark, "no data cell leaves between the loss and the SYNC");
      wait_cycles(3000);
      check(since_sync(0, 6) > 20 && since_sync(1, 14) > 20, "traffic resumes in epoch 83");
      segment_on = 1'b0;
      wait_cycles(3000);
      check(received_data == fifo_write, "every granted cell reached the far end");
      end_test;
    end
  endtask

  // A group with a dead member that has gone down resumes after a link loss
  // on the limits of its other members, with the far end refreshing
  // card 20 alone. The far end frees a cell every three cycles, so the
  // group's queue empties and its members' credit returns while it idles.
  task resume_link_multicast;
    begin
      begin_test("resume_link_multicast");
      start(8'd90, 1'b1, 1'b1);
      drain_gap = 2;
      message_gap = 4;
      register_write(12'h002, 32'd2000);
      card_dead[9] = 1'b1;
      add_stream(0, 1, 5, 0, 4);
      add_stream(1, 0, 20, 0, 4);
      segment_on = 1'b1;
      round = 0;
      while (down_card_seen[9] == 0 && round < 80) begin
        wait_cycles(100);
        round = round + 1;
      end
      check(down_card_seen[9] == 1, "member card 9 goes down");

      // Idle the group until the far end has refreshed cards 1 and 4
      wait_cycles(1000);
      stream_on[0] = 1'b0;
      wait_cycles(2000);
      @(negedge clk);
      link_on = 1'b0;
      stream_on[0] = 1'b1;
      wait_cycles(1000);
      withhold_every;
      release_counter(0, 20);
      mark = since_sync(0, 4);
      value = since_sync(0, 1);
      later = since_sync(0, 20);
      @(negedge clk);
      link_on = 1'b1;
      wait_cycles(600);
      $display("  after the loss: group 5 charged card 4 %0d times and card 1 %0d times, card 20 %0d cells",
               since_sync(0, 4) - mark, since_sync(0, 1) - value, since_sync(0, 20) - later);
      check(since_sync(0, 4) - mark == share, "group 5 sends the 16 cells of its up members' limits");
      register_read(12'h005);
      check(read_word[9] && received_sync == 1, "card 9 stays down and no SYNC leaves");
      release_every;
      wait_cycles(2000);
      segment_on = 1'b0;
      wait_cycles(3000);
      check(received_data == fifo_write, "every granted cell reached the far end");
      end_test;
    end
  endtask

  // A card whose counter the far end never refreshes after the SYNC waits
  // for credit in the run state, goes down within DOWN_TIME of the answer
  // and comes back with a resynchronization once its limit advances
  task resume_down;
    begin
      begin_test("resume_down");
      resume_start(8'd100);
      register_write(12'h002, 32'd1000);
      release_counter(0, 3);
      add_stream(0, 0, 3, 0, 4);
      add_stream(1, 0, 11, 0, 4);
      segment_on = 1'b1;
      wait_sync(0, 2000);
      wait_cycles(1200);
      $display("  CARD_DOWN for card 11 %0d cycles after the answer", down_cycle[11] - answer_cycle);
      check(down_card_seen[11] == 1 && down_cycle[11] - answer_cycle >= 875 &&
            down_cycle[11] - answer_cycle <= 1050, "card 11 goes down 875 to 1,050 cycles after the answer");
      release_every;
      wait_sync(1, 3000);
      check(received_sync == 2 && sync_epoch == 102, "its first message starts SYNC 102");
      wait_cycles(3000);
      check(since_sync(0, 11) > 20, "card 11 sends in epoch 102");
      segment_on = 1'b0;
      wait_cycles(3000);
      register_read(12'h012);
      $display("  %0d cells granted, %0d received, %0d discarded", fifo_write, received_data, read_word);
      check(received_data + read_word == fifo_write, "every granted cell reached the far end or was discarded");
      end_test;
    end
  endtask

  // A live card refreshed last in the rounds after a SYNC, whose first
  // message of the epoch is lost on the credit link. Its next message comes
  // one round later, after DOWN_TIME has run out.
  task first_message_lost;
    begin
      begin_test("first_message_lost");
      first_message_run(1'b1);
      check(down_card_seen[9] == 0, "card 9, whose first message was lost, stays up");
      check(stream_dropped[0] == 0, "no packet for card 9 is dropped");
      end_test;
    end
  endtask

  // A live card at a far end that refreshes each counter once a round, in
  // the run state long after the SYNC, with one of its refreshes lost
  task refresh_message_lost;
    begin
      begin_test("refresh_message_lost");
      start(8'd120, 1'b1, 1'b1);
      register_write(12'h002, 32'd4000);
      add_stream(0, 0, 9, CLASSES - 1, 4);
      add_stream(1, 0, 20, 0, 4);
      segment_on = 1'b1;
      wait_state(3'd4, 20000);
      wait_announced;
      wait_cycles(1000);
      far_quiet = 1'b1;
      round_spacing = round_cycles / COUNTERS;
      resume_cycle = cycle_count;
      send_rounds(2, 64 * (CLASSES - 1) + 9, -1);
      check(down_card_seen[9] == 0, "card 9 stays up through two rounds at the refresh limit");
      send_rounds(3, 64 * (CLASSES - 1) + 9, 0);
      register_read(12'h012);
      $display("  card 9: %0d cells received, %0d packets dropped, CELLS_DISCARDED %0d, %0d SYNCs",
               received_unicast[9], stream_dropped[0], read_word, received_sync);
      check(down_card_seen[9] == 0, "card 9, one of whose refreshes in run was lost, stays up");
      segment_on = 1'b0;
      far_quiet = 1'b0;
      end_test;
    end
  endtask

  // Note when the watched card's cells start to wait, the cycle of the last
  // DOWN_TIME/8 tick, and each message of the watched counter as it reaches
  // the unit
  integer      watch_wait_card = 0;
  reg          watch_blocked = 1'b0;
  integer      wait_start_cycle = -1;
  integer      last_tick_cycle = -1;
  integer      watch_counter = -1;
  integer      watch_messages = 0;
  integer      watch_message_cycle = -1;
  reg  [15:0]  watch_limit = 16'd0;
  reg          watch_advanced = 1'b0;

  always @(posedge clk) begin
    watch_blocked <= dut.blocked[watch_wait_card];
    if (dut.blocked[watch_wait_card] && !watch_blocked)
      wait_start_cycle <= cycle_count;
    if (dut.tick)
      last_tick_cycle <= cycle_count;
    if (credit_valid && sweep_done && 64 * credit_data[41:40] + credit_data[37:32] == watch_counter) begin
      watch_messages <= watch_messages + 1;
      watch_message_cycle <= cycle_count;
      watch_advanced <= credit_data[31:16] != watch_limit;
      watch_limit <= credit_data[31:16];
    end
  end

  // Note the cycle by which every counter of the watched card has had a
  // message since the last error on the credit link
  reg          counter_seen [0:3];
  integer      seen_class;
  integer      doubt_end_cycle = -1;

  initial
    for (seen_class = 0; seen_class < 4; seen_class = seen_class + 1)
      counter_seen[seen_class] = 1'b0;

  always @(posedge clk)
    if (credit_error) begin
      for (seen_class = 0; seen_class < 4; seen_class = seen_class + 1)
        counter_seen[seen_class] = seen_class >= CLASSES;
      doubt_end_cycle = -1;
    end else if (credit_valid && sweep_done && credit_data[37:32] == watch_wait_card &&
                 credit_data[41:40] < CLASSES) begin
      counter_seen[credit_data[41:40]] = 1'b1;
      if (doubt_end_cycle < 0 && counter_seen[0] && counter_seen[1] && counter_seen[2] && counter_seen[3])
        doubt_end_cycle = cycle_count;
    end

  // A CARD_DOWN cell leaves a few frames after the tick that marks its card down
  localparam DOWN_LATENCY = 20;

  integer doubt_counter;
  integer doubt_round;
  integer doubt_mark;
  integer doubt_tick;
  integer stale_cycle;
  integer wait_cycle;
  integer next_cycle;
  integer late_cycle;
  integer first_cell_cycle;
  integer discarded_before;
  integer received_before;

  // Wait for the next DOWN_TIME/8 tick, or give up after 10,000 cycles
  task wait_tick;
    integer waited;
    begin
      mark = last_tick_cycle;
      waited = 0;
      while (last_tick_cycle == mark && waited < 10000) begin
        wait_cycles(1);
        waited = waited + 1;
      end
    end
  endtask

  // Hand the far end to the rounds once every counter has been sent, and
  // watch one card and its counter of the lowest class. Card 20 is fed only
  // where a round is shorter than 7/8 of DOWN_TIME, since it waits for
  // credit between its refreshes.
  task doubt_start;
    input [7:0]   epoch;
    input integer card;
    input integer down_time;
    input integer spacing;
    begin
      start(epoch, 1'b1, 1'b1);
      register_write(12'h002, down_time);
      if (8 * spacing * COUNTERS < 7 * down_time)
        add_stream(1, 0, 20, 0, 4);
      segment_on = 1'b1;
      wait_state(3'd4, 20000);
      wait_announced;
      register_read(12'h012);
      discarded_before = read_word;
      far_quiet = 1'b1;
      round_spacing = spacing;
      doubt_round = spacing * COUNTERS;
      doubt_counter = 64 * (CLASSES - 1) + card;
      watch_wait_card = card;
      watch_counter = doubt_counter;
      doubt_mark = watch_messages;
      error_cycle = -1;
      $display("  [cycle %0d] rounds of %0d cycles, DOWN_TIME %0d, card %0d class %0d sent last", cycle_count,
               (spacing - 1) * COUNTERS, down_time, card, CLASSES - 1);
    end
  endtask

  // A live card waits while its far end has no space, then the far end
  // frees space and the message with the advance is lost
  task lost_advance;
    begin
      begin_test("lost_advance");
      doubt_start(8'd130, 9, 5000, 1920 / COUNTERS);
      card_dead[9] = 1'b1;
      fork
        send_rounds(4, doubt_counter, 2);
        begin
          // Feed card 9 from its first message, so that it waits within a few
          // frames, and free its space after its second
          wait (watch_messages == doubt_mark + 1);
          add_stream(0, 0, 9, CLASSES - 1, 4);
          wait (watch_messages == doubt_mark + 2);
          stale_cycle = watch_message_cycle;
          wait_cycle = wait_start_cycle;
          received_before = received_unicast[9];
          $display("  [cycle %0d] card 9 waits from cycle %0d, its message has %0s advance, the far end frees space",
                   stale_cycle, wait_start_cycle, watch_advanced ? "an" : "no");
          check(!watch_advanced && dut.blocked[9] && wait_start_cycle < stale_cycle,
                "card 9's message while it waits carries no advance");
          card_dead[9] = 1'b0;
          wait (watch_messages == doubt_mark + 3);
          next_cycle = watch_message_cycle;
          check(received_unicast[9] == received_before && watch_advanced,
                "card 9 sends nothing until its next message, which advances");
          while (received_unicast[9] == received_before && cycle_count < next_cycle + 1000)
            wait_cycles(1);
          first_cell_cycle = cycle_count;
        end
      join
      $display("  advance lost %0d cycles into the wait, next message %0d cycles into it, first cell %0d cycles after it",
               error_cycle - wait_cycle, next_cycle - wait_cycle, first_cell_cycle - next_cycle);
      check(error_cycle > stale_cycle && error_cycle - wait_cycle < 4375,
            "the advance is lost before 7/8 of DOWN_TIME into the wait");
      check(next_cycle - wait_cycle > 5000, "card 9's next message comes after DOWN_TIME");
      check(down_card_seen[9] == 0, "card 9, whose advance was lost, stays up");
      check(received_down == 0 && received_sync == 1, "no other card goes down, no SYNC follows");
      check(first_cell_cycle - next_cycle <= 100, "card 9's cells leave within 100 cycles of its next message");
      check(stream_dropped[0] == 0, "no packet for card 9 is dropped while it waits");
      register_read(12'h012);
      check(read_word == discarded_before, "CELLS_DISCARDED does not rise");
      segment_on = 1'b0;
      far_quiet = 1'b0;
      wait_cycles(3000);
      check(received_data == fifo_write, "every granted cell reached the far end");
      end_test;
    end
  endtask

  // A dead card whose counter is sent in every round with its limit
  // unchanged. Its second message in the wait comes about 3,900 cycles
  // after the wait starts, and an error on the credit link can follow it.
  // The rounds stop after the fourth, so the card's counters of the other
  // classes have no message after the error.
  task dead_card_run;
    input error;
    begin
      doubt_start(error ? 8'd140 : 8'd150, 11, 5000, 3200 / COUNTERS);
      card_dead[11] = 1'b1;
      card_lossy[11] = 1'b1;
      late_cycle = -1;
      fork
        send_rounds(4, doubt_counter, -1);
        begin
          wait (watch_messages == doubt_mark + 1);
          wait_cycles(2 * doubt_round - 4400);
          add_stream(0, 0, 11, CLASSES - 1, 4);
          wait (watch_messages == doubt_mark + 3);
          late_cycle = watch_message_cycle;
          wait_cycle = wait_start_cycle;
          if (error) begin
            wait_cycles(20);
            lose_next = 1'b1;
          end
          wait (watch_messages == doubt_mark + 4);
          next_cycle = watch_message_cycle;
        end
      join
      wait_cycles(1000);
      $display("  card 11 waits from cycle %0d, messages %0d and %0d cycles into the wait, %0d advances",
               wait_cycle, late_cycle - wait_cycle, next_cycle - wait_cycle,
               watch_advanced);
      if (error)
        $display("  error %0d cycles into the wait, CARD_DOWN %0d cycles into it, %0d after the next message and %0d after the error",
                 error_cycle - wait_cycle, down_cycle[11] - wait_cycle, down_cycle[11] - next_cycle,
                 down_cycle[11] - error_cycle);
      else
        $display("  CARD_DOWN %0d cycles into the wait", down_cycle[11] - wait_cycle);
      check(!watch_advanced && late_cycle - wait_cycle >= 3500 && next_cycle - wait_cycle > 5000,
            "card 11's messages in its wait carry no advance");
      check(received_down == down_card_seen[11] && received_sync == 1, "no other card goes down, no SYNC follows");
      segment_on = 1'b0;
      far_quiet = 1'b0;
    end
  endtask

  // Check that card 11, with a counter that has had no message since the
  // error, goes down at its twelfth strike. Its wait begins in a period
  // without an advance, so that strike comes 11 to 12 periods into it.
  task twelfth_strike_check;
    input integer down_time;
    begin
      check(down_card_seen[11] == 1 && (doubt_end_cycle < 0 || doubt_end_cycle > down_cycle[11]),
            "card 11 still has a counter with no message since the error when down");
      check(down_card_seen[11] == 1 && down_cycle[11] - wait_cycle > 11 * down_time / 8 &&
            down_cycle[11] - wait_cycle <= 12 * down_time / 8 + DOWN_LATENCY,
            "card 11 goes down at strike 12, 11/8 to 12/8 DOWN_TIME into its wait");
    end
  endtask

  task dead_card_late_error;
    begin
      begin_test("dead_card_late_error");
      dead_card_run(1'b1);
      check(error_cycle > late_cycle && error_cycle - wait_cycle < 4375,
            "the error follows card 11's message, before 7/8 of DOWN_TIME");
      check(down_card_seen[11] == 1 && down_cycle[11] - wait_cycle > 5000 + DOWN_LATENCY,
            "card 11 is held past its eighth strike, beyond DOWN_TIME into its wait");
      twelfth_strike_check(5000);
      check(down_card_seen[11] == 1 && down_cycle[11] - error_cycle <= 3200 + 625 + DOWN_LATENCY,
            "card 11 goes down within 64 us + DOWN_TIME/8 of the error");
      end_test;
    end
  endtask

  task dead_card_no_error;
    begin
      begin_test("dead_card_no_error");
      dead_card_run(1'b0);
      check(down_card_seen[11] == 1 && down_cycle[11] - wait_cycle >= 4375 &&
            down_cycle[11] - wait_cycle <= 5000 + DOWN_LATENCY,
            "card 11 goes down between 7/8 of DOWN_TIME and DOWN_TIME into its wait");
      end_test;
    end
  endtask

  // A dead card with an error on the credit link while its cells do not
  // wait. They start to wait in the period of the error or in the next,
  // and the card's next message comes after DOWN_TIME (2,000 cycles). The
  // rounds stop after the second, so the card's counters of the other
  // classes have no message after the error.
  task idle_error_run;
    input same_period;
    begin
      doubt_start(same_period ? 8'd170 : 8'd160, 11, 2000, 3200 / COUNTERS);
      card_dead[11] = 1'b1;
      card_lossy[11] = 1'b1;
      fork
        send_rounds(2, doubt_counter, -1);
        begin
          wait (watch_messages == doubt_mark + 1);
          late_cycle = watch_message_cycle;
          wait_tick;
          doubt_tick = last_tick_cycle;
          wait_cycles(20);
          lose_next = 1'b1;
          wait (error_cycle >= 0);
          if (!same_period)
            wait_tick;
          add_stream(0, 0, 11, CLASSES - 1, 4);
          while (wait_start_cycle <= error_cycle && cycle_count < error_cycle + 2000)
            wait_cycles(1);
          wait_cycle = wait_start_cycle;
          wait (watch_messages == doubt_mark + 2);
          next_cycle = watch_message_cycle;
        end
      join
      wait_cycles(1000);
      $display("  error %0d cycles after a tick, card 11 waits from %0d cycles after it, next message %0d cycles into the wait, CARD_DOWN %0d cycles into it",
               error_cycle - doubt_tick, wait_cycle - doubt_tick, next_cycle - wait_cycle,
               down_cycle[11] - wait_cycle);
      check(wait_cycle - doubt_tick >= (same_period ? 0 : 250) &&
            wait_cycle - doubt_tick < (same_period ? 250 : 500) && next_cycle - wait_cycle > 2000 + DOWN_LATENCY,
            same_period ? "card 11 waits from the period of the error, next message after DOWN_TIME" :
                          "card 11 waits from the next period, its next message after DOWN_TIME");
      check(received_down == down_card_seen[11] && received_sync == 1, "no other card goes down, no SYNC follows");
      segment_on = 1'b0;
      far_quiet = 1'b0;
    end
  endtask

  task error_before_wait;
    begin
      begin_test("error_before_wait");
      idle_error_run(1'b0);
      check(down_card_seen[11] == 1 && down_cycle[11] - wait_cycle > 2000 + DOWN_LATENCY,
            "card 11, in doubt from before its wait, is held past its eighth strike");
      twelfth_strike_check(2000);
      end_test;
    end
  endtask

  task error_at_wait_start;
    begin
      begin_test("error_at_wait_start");
      idle_error_run(1'b1);
      check(down_card_seen[11] == 1 && down_cycle[11] > next_cycle,
            "card 11 does not go down at DOWN_TIME, only after its next message");
      twelfth_strike_check(2000);
      end_test;
    end
  endtask

  // A dead card waits, its far end frees one cell just after a DOWN_TIME/8
  // tick, and the card waits again once that cell has left. The far end
  // sends only this counter, so no other card may wait.
  integer advance_cycle;

  task advance_in_wait;
    begin
      begin_test("advance_in_wait");
      start(8'd180, 1'b1, 1'b1);
      wait_state(3'd4, 20000);
      wait_announced;
      far_quiet = 1'b1;
      doubt_counter = 64 * (CLASSES - 1) + 11;
      watch_wait_card = 11;
      card_dead[11] = 1'b1;
      card_lossy[11] = 1'b1;
      add_stream(0, 0, 11, CLASSES - 1, 4);
      segment_on = 1'b1;
      wait_cycles(3000);
      wait_cycle = wait_start_cycle;
      wait_tick;
      doubt_tick = last_tick_cycle;
      wait_cycles(4);
      @(negedge clk);
      occupancy[doubt_counter] = occupancy[doubt_counter] - 1;
      freed[doubt_counter] = freed[doubt_counter] + 16'd1;
      advance_cycle = cycle_count;
      offer(far_epoch, far_synced, far_restarted, CLASSES - 1, 11, base[doubt_counter] + freed[doubt_counter]);
      while (wait_start_cycle <= advance_cycle && cycle_count < advance_cycle + 1000)
        wait_cycles(1);
      next_cycle = wait_start_cycle;
      repeat (4) begin
        wait_cycles(2000);
        @(negedge clk);
        offer(far_epoch, far_synced, far_restarted, CLASSES - 1, 11, base[doubt_counter] + freed[doubt_counter]);
      end
      $display("  card 11 waits from cycle %0d, its limit advances %0d cycles after a tick, it waits again %0d cycles later, CARD_DOWN %0d cycles after that",
               wait_cycle, advance_cycle - doubt_tick, next_cycle - advance_cycle,
               down_cycle[11] - next_cycle);
      check((down_card_seen[11] == 0 || down_cycle[11] > advance_cycle) && next_cycle > advance_cycle,
            "card 11 is still up when its limit advances, and waits again after it");
      check(down_card_seen[11] == 1 && down_cycle[11] - next_cycle >= 4375 &&
            down_cycle[11] - next_cycle <= 5625 + DOWN_LATENCY,
            "card 11 goes down 7/8 to 9/8 DOWN_TIME into its wait after the advance");
      segment_on = 1'b0;
      far_quiet = 1'b0;
      end_test;
    end
  endtask

  // Send a few counters once a refresh period of 64 us (3,200 cycles), each
  // at its own offset in the round and with the limit that the far end
  // holds. One message of one round can be lost and reported, and an error
  // can follow the last message of one round or of every round by 4 cycles.
  localparam REFRESH_CYCLES = 3200;
  localparam EVERY_ROUND = -2;
  integer plan_counter [0:7];
  integer plan_offset [0:7];
  integer plan_size = 0;
  integer plan_lose_round = -1;
  integer plan_lose_step = -1;
  integer plan_error_round = -1;
  integer plan_round;
  integer plan_step;
  integer plan_start;
  integer errors_placed = 0;

  task plan_clear;
    begin
      plan_size = 0;
      plan_lose_round = -1;
      plan_lose_step = -1;
      plan_error_round = -1;
      errors_placed = 0;
      error_cycle = -1;
    end
  endtask

  task plan_message;
    input integer cls;
    input integer card;
    input integer offset;
    begin
      plan_counter[plan_size] = 64 * cls + card;
      plan_offset[plan_size] = offset;
      plan_size = plan_size + 1;
    end
  endtask

  task send_plan;
    input integer rounds;
    begin
      plan_start = cycle_count;
      for (plan_round = 0; plan_round < rounds; plan_round = plan_round + 1)
        for (plan_step = 0; plan_step < plan_size; plan_step = plan_step + 1) begin
          while (cycle_count < plan_start + REFRESH_CYCLES * plan_round + plan_offset[plan_step])
            wait_cycles(1);
          @(negedge clk);
          round_counter = plan_counter[plan_step];
          if (plan_round == plan_lose_round && plan_step == plan_lose_step) begin
            $display("  [cycle %0d] message of card %0d class %0d lost, error reported", cycle_count,
                     round_counter % 64, round_counter / 64);
            error_cycle = cycle_count;
            credit_error = 1'b1;
            @(negedge clk);
            credit_error = 1'b0;
          end else begin
            offer(far_epoch, far_synced, far_restarted, round_counter / 64, round_counter % 64,
                  base[round_counter] + freed[round_counter]);
          end

          // Follow the round's last message with an error
          if (plan_step == plan_size - 1 && (plan_round == plan_error_round || plan_error_round == EVERY_ROUND)) begin
            wait_cycles(3);
            @(negedge clk);
            error_cycle = cycle_count;
            if (down_card_seen[watch_wait_card] == 0)
              errors_placed = errors_placed + 1;
            credit_error = 1'b1;
            @(negedge clk);
            credit_error = 1'b0;
          end
        end
      while (cycle_count < plan_start + REFRESH_CYCLES * rounds)
        wait_cycles(1);
    end
  endtask

  // Card 9 has cells of two classes queued. The far end holds the space of
  // one of its counters and refreshes it unchanged early in each round, and
  // the other counter frees cells and advances late in each round. That
  // advance is lost in the second round. In the multicast form the held
  // counter is class 1, which a group of card 9 alone waits for, and the
  // lost advance is class 0's.
  integer held_counter;
  integer lost_counter;
  integer held_queued;
  integer lost_queued;
  integer held_sends;
  integer lost_sends;
  integer advance_mark;

  task held_counter_run;
    input multicast;
    begin
      start(multicast ? 8'd200 : 8'd190, 1'b1, 1'b1);
      held_counter = multicast ? 64 + 9 : 9;
      lost_counter = multicast ? 9 : 64 + 9;
      group_bitmap[30] = 64'h0000_0000_0000_0200;
      if (multicast)
        add_stream(0, 1, 30, 1, 4);
      else
        add_stream(0, 0, 9, 0, 1);
      add_stream(1, 0, 9, lost_counter / 64, 4);
      segment_on = 1'b1;
      wait_state(3'd4, 20000);
      wait_announced;
      stream_on[0] = 1'b0;
      wait_cycles(500);
      register_read(12'h012);
      discarded_before = read_word;

      // Hold one counter and send card 9's counters once a round
      far_quiet = 1'b1;
      counter_held[held_counter] = 1'b1;
      watch_wait_card = 9;
      watch_counter = lost_counter;
      plan_clear;
      plan_message(held_counter / 64, 9, 100);
      if (CLASSES > 2)
        plan_message(2, 9, 200);
      plan_message(lost_counter / 64, 9, 3000);
      plan_lose_round = 1;
      plan_lose_step = plan_size - 1;
      $display("  [cycle %0d] card 9 class %0d held, class %0d advances once a round", cycle_count,
               held_counter / 64, lost_counter / 64);
      fork
        send_plan(4);
        begin
          // Queue cells of the held counter once its credit is spent
          stream_on[0] = 1'b1;
          wait_cycles(120);
          stream_on[0] = 1'b0;
          doubt_mark = watch_messages;
          wait (watch_messages == doubt_mark + 1);
          advance_mark = watch_message_cycle;
          wait (error_cycle >= 0);
          held_sends = counter_sends[held_counter];
          lost_sends = counter_sends[lost_counter];
          held_queued = (multicast ? 4 : 1) * stream_granted[0] - held_sends;
          lost_queued = 4 * stream_granted[1] - lost_sends;
          wait (watch_messages == doubt_mark + 2);
          next_cycle = watch_message_cycle;
          received_before = counter_sends[lost_counter];
          while (counter_sends[lost_counter] == received_before && cycle_count < next_cycle + 1000)
            wait_cycles(1);
          first_cell_cycle = cycle_count;
        end
      join
      register_read(12'h012);
      $display("  last advance of class %0d at cycle %0d, lost %0d cycles after it, next message %0d cycles after it",
               lost_counter / 64, advance_mark, error_cycle - advance_mark, next_cycle - advance_mark);
      $display("  %0d cells of class %0d and %0d of class %0d wait at the loss, the first of class %0d leaves %0d cycles after the next message",
               held_queued, held_counter / 64, lost_queued, lost_counter / 64, lost_counter / 64,
               first_cell_cycle - next_cycle);
      $display("  card 9: %0d packets dropped, CELLS_DISCARDED %0d, %0d CARD_DOWN cells, %0d SYNCs",
               stream_dropped[0] + stream_dropped[1], read_word - discarded_before, received_down, received_sync);
      if (down_card_seen[9] != 0)
        $display("  CARD_DOWN for card 9 %0d cycles after the loss", down_cycle[9] - error_cycle);
      check(watch_advanced && next_cycle - advance_mark > 5000,
            "the lost counter's next message advances, over DOWN_TIME after the last");
      check(held_queued > 0 && counter_sends[held_counter] == held_sends,
            multicast ? "card 9's class 1 group cells wait without credit to the end" :
                        "card 9's class 0 cells wait without credit to the end");
      check(lost_queued > 0 && received_before == lost_sends,
            multicast ? "card 9's class 0 cells wait from the loss to its next message" :
                        "card 9's class 1 cells wait from the loss to its next message");
      check(first_cell_cycle - next_cycle <= 100,
            "card 9's cells of that class leave within 100 cycles of the message");
      check(down_card_seen[9] == 0, "card 9, whose advance was lost, stays up");
      check(stream_dropped[0] == 0 && stream_dropped[1] == 0 && read_word == discarded_before,
            "no packet for card 9 is dropped, CELLS_DISCARDED does not rise");
      check(received_down == 0 && received_sync == 1, "no card goes down, no SYNC follows");
      segment_on = 1'b0;
      far_quiet = 1'b0;
      group_bitmap[30] = 64'd0;
    end
  endtask

  task held_class_lost;
    begin
      begin_test("held_class_lost");
      held_counter_run(1'b0);
      end_test;
    end
  endtask

  task held_group_lost;
    begin
      begin_test("held_group_lost");
      held_counter_run(1'b1);
      end_test;
    end
  endtask

  // Dead card 21 has its counters sent once a round with their limits
  // unchanged, and an error on the credit link follows each round's last
  // message, the counter that its cells wait for
  task dead_card_errors;
    begin
      begin_test("dead_card_errors");
      start(8'd210, 1'b1, 1'b1);
      wait_state(3'd4, 20000);
      wait_announced;
      far_quiet = 1'b1;
      card_dead[21] = 1'b1;
      card_lossy[21] = 1'b1;
      watch_wait_card = 21;
      plan_clear;
      for (index = 0; index < CLASSES; index = index + 1)
        plan_message(index, 21, 100 + 14 * index);
      plan_error_round = EVERY_ROUND;
      mark = cycle_count;
      add_stream(0, 0, 21, CLASSES - 1, 4);
      segment_on = 1'b1;
      send_plan(4);
      wait_cycle = wait_start_cycle;
      if (down_card_seen[21] != 0)
        $display("  card 21 waits from %0d cycles after the rounds start, %0d errors before its CARD_DOWN %0d cycles into the wait",
                 wait_cycle - mark, errors_placed, down_cycle[21] - wait_cycle);
      else
        $display("  card 21 waits from %0d cycles after the rounds start, %0d errors, still up %0d cycles into the wait",
                 wait_cycle - mark, errors_placed, cycle_count - wait_cycle);
      check(wait_cycle > mark && errors_placed >= 2, "an error follows each refresh of card 21, two or more in its wait");
      check(down_card_seen[21] == 1 && down_cycle[21] - wait_cycle > 5000 + DOWN_LATENCY,
            "card 21 is held past its eighth strike by the errors");
      check(down_card_seen[21] == 1 && down_cycle[21] - wait_cycle <= 13 * 5000 / 8 + DOWN_LATENCY,
            "card 21 goes down within 13/8 DOWN_TIME of its wait, by its 12th strike");
      check(received_down == 1 && received_sync == 1, "no other card goes down, no SYNC follows");
      segment_on = 1'b0;
      far_quiet = 1'b0;
      end_test;
    end
  endtask

  // Dead card 21 has its counter of class 0, which its cells wait for,
  // sent early in each round and its other counters later. One error follows
  // the second round's last message, 2,000 to 3,000 cycles into the wait.
  task dead_card_one_error;
    begin
      begin_test("dead_card_one_error");
      start(8'd220, 1'b1, 1'b1);
      wait_state(3'd4, 20000);
      wait_announced;
      far_quiet = 1'b1;
      card_dead[21] = 1'b1;
      card_lossy[21] = 1'b1;
      watch_wait_card = 21;
      plan_clear;
      plan_message(0, 21, 100);
      for (index = 1; index < CLASSES; index = index + 1)
        plan_message(index, 21, 1700 + 14 * index);
      plan_error_round = 1;
      mark = cycle_count;
      segment_on = 1'b1;
      fork
        send_plan(4);
        begin
          wait_cycles(2380);
          add_stream(0, 0, 21, 0, 4);
        end
      join
      wait_cycle = wait_start_cycle;
      $display("  card 21 waits from cycle %0d, error %0d cycles into the wait, its counters' next messages by %0d",
               wait_cycle, error_cycle - wait_cycle, doubt_end_cycle - wait_cycle);
      $display("  CARD_DOWN %0d cycles into the wait, %0d after those messages and %0d after the error",
               down_cycle[21] - wait_cycle, down_cycle[21] - doubt_end_cycle, down_cycle[21] - error_cycle);
      check(wait_cycle > mark && error_cycle - wait_cycle >= 2000 && error_cycle - wait_cycle <= 3000 &&
            doubt_end_cycle - wait_cycle > 5000,
            "error 2,000 to 3,000 cycles into the wait, next messages after DOWN_TIME");
      check(down_card_seen[21] == 1 && down_cycle[21] > doubt_end_cycle,
            "card 21 is not down before the last of its counters' next messages");
      check(down_card_seen[21] == 1 && down_cycle[21] - doubt_end_cycle <= 625 + 4 + DOWN_LATENCY,
            "card 21 goes down at the first tick after that message");
      check(down_card_seen[21] == 1 && down_cycle[21] - error_cycle <= REFRESH_CYCLES + 625 + DOWN_LATENCY &&
            down_cycle[21] - wait_cycle <= 13 * 5000 / 8 + DOWN_LATENCY,
            "card 21 down by 64 us + DOWN_TIME/8 after the error, 13/8 DOWN_TIME in");
      check(received_down == 1 && received_sync == 1, "no other card goes down, no SYNC follows");
      segment_on = 1'b0;
      far_quiet = 1'b0;
      end_test;
    end
  endtask

  // Dead card 11 has no credit, since its counter of the lowest class is never
  // sent after the SYNC, and its cells begin to wait in the last cycles of a
  // period without an advance
  integer lead_cycles = 16;
  integer previous_wait;

  task wait_at_period_end;
    begin
      begin_test("wait_at_period_end");
      start(8'd230, 1'b1, 1'b1);
      withheld[64 * (CLASSES - 1) + 11] = 1'b1;
      card_dead[11] = 1'b1;
      card_lossy[11] = 1'b1;
      watch_wait_card = 11;
      wait_state(3'd4, 20000);
      wait_cycles(COUNTERS * 14);
      far_quiet = 1'b1;
      segment_on = 1'b1;
      wait_tick;
      previous_wait = wait_start_cycle;
      wait_cycles(625 - lead_cycles);
      add_stream(0, 0, 11, CLASSES - 1, 4);
      while (wait_start_cycle == previous_wait && cycle_count < last_tick_cycle + 2000)
        wait_cycles(1);
      wait_cycle = wait_start_cycle;
      wait_tick;
      doubt_tick = last_tick_cycle;
      while (down_card_seen[11] == 0 && cycle_count < wait_cycle + 8000)
        wait_cycles(1);
      wait_cycles(100);
      $display("  card 11 waits from %0d cycles before a tick, CARD_DOWN %0d cycles into the wait, %0d CARD_DOWN cells, %0d SYNCs",
               doubt_tick - wait_cycle, down_cycle[11] - wait_cycle, received_down, received_sync);
      check(wait_cycle != previous_wait && doubt_tick - wait_cycle >= 2 && doubt_tick - wait_cycle <= 20,
            "card 11 begins to wait 2 to 20 cycles before a tick");
      check(down_card_seen[11] == 1 && down_cycle[11] - wait_cycle >= 4375 &&
            down_cycle[11] - wait_cycle <= 5625 + DOWN_LATENCY,
            "card 11 goes down 7/8 to 9/8 DOWN_TIME into its wait");
      check(received_down == 1 && received_sync == 1, "no other card goes down, no SYNC follows");
      segment_on = 1'b0;
      far_quiet = 1'b0;
      end_test;
    end
  endtask

  // Run a stream of larger packets and one stream of 3-cell packets against one card's cap
  task admission_pair_run;
    input [7:0]   epoch_start;
    input integer gap;
    input integer owner_cells;
    input integer card;
    integer sample;
    begin
      begin_test("admission_pair");
      start(epoch_start, 1'b1, 1'b1);
      drain_gap = gap;
      watch_card = card;
      add_stream(0, 0, card, 0, owner_cells);
      add_stream(1, 0, card, 0, 2);
      register_write(12'h003, card);
      segment_on = 1'b1;
      usage_peak = 0;
      for (sample = 0; sample < 120; sample = sample + 1) begin
        wait_cycles(250 * (gap / 8 + 1));
        register_read(12'h009);
        if (read_word > usage_peak)
          usage_peak = read_word;
      end
      segment_on = 1'b0;
      if (wait_mark[1] >= 0 && watch_sent - wait_mark[1] > longest_wait[1])
        longest_wait[1] = watch_sent - wait_mark[1];
      $display("  drain gap %0d: %0d packets of %0d cells and %0d of 3 cells granted, usage peak %0d", gap,
               stream_granted[0], owner_cells + 1, stream_granted[1], usage_peak);
      $display("  longest wait in cells sent: owner %0d, 3-cell stream %0d (bound 12)",
               longest_wait[0], longest_wait[1]);
      check(stream_granted[1] >= 10, "the 3-cell stream keeps being granted");
      check(longest_wait[1] <= 16, "a 3-cell packet behind the owner waits for at most 4 x 3 cells and 4 in flight");
      wait_cycles(3000);
      end_test;
    end
  endtask

  initial begin : cases
    $display("scheduler testbench, %0d classes", CLASSES);
    for (index = 0; index < 1024; index = index + 1)
      group_bitmap[index] = 64'd0;
    group_bitmap[5] = 64'h0000_0000_0000_0212;
    group_bitmap[9] = 64'h0000_0100_0000_0024;
    group_bitmap[12] = 64'h0000_0000_00ff_0000;

    // Run only the cases of a card going down after an error on the credit link
    if ($test$plusargs("card_down")) begin
      first_message_lost;
      refresh_message_lost;
      lost_advance;
      dead_card_late_error;
      dead_card_no_error;
      error_before_wait;
      error_at_wait_start;
      advance_in_wait;
      wait_at_period_end;
      held_class_lost;
      held_group_lost;
      dead_card_errors;
      dead_card_one_error;
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
      disable cases;
    end

    // Run only the cases of the resume rule
    if ($test$plusargs("resume")) begin
      resume_unicast;
      resume_multicast;
      resume_limit;
      resume_link;
      resume_link_multicast;
      resume_down;
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
      disable cases;
    end

    // Registers after reset
    begin_test("registers");
    wait_cycles(3);
    @(negedge clk);
    check(^{sweep_done, cell_in_ready, cell_valid, admit_answer, bitmap_read, trace_valid,
            reg_ack, reg_error, buffer_level, mcast_dequeued} !== 1'bx,
          "no unknown control output in the power-up reset");
    start(8'd3, 1'b1, 1'b0);
    // Access in the first cycle after a reset ends
    @(negedge clk);
    reset_n = 1'b0;
    wait_cycles(3);
    @(negedge clk);
    check(^{sweep_done, cell_in_ready, cell_valid, admit_answer, bitmap_read, trace_valid,
            reg_ack, reg_error, buffer_level, mcast_dequeued} !== 1'bx,
          "no unknown control output in reset");
    reset_n = 1'b1;
    reg_select = 1'b1;
    reg_addr = 12'h000;
    admit_request = 1'b1;
    admit_multicast = 1'b0;
    admit_card = 6'd3;
    admit_class = 2'd0;
    admit_cells = 6'd4;
    @(negedge clk);
    check(admit_answer == 2'd2, "an admission in the first cycle after reset answers wait");
    check(^{sweep_done, cell_in_ready, cell_valid, admit_answer, bitmap_read, trace_valid,
            reg_ack, reg_error, buffer_level, mcast_dequeued} !== 1'bx,
          "no unknown control output in the first cycle after reset");
    check(!cell_in_ready && !cell_valid, "no cell moves in the first cycle after reset");
    admit_request = 1'b0;
    while (!reg_ack)
      @(negedge clk);
    check(reg_rdata == 32'd66 && !reg_error, "a read in the first cycle after reset answers");
    reg_select = 1'b0;
    wait (sweep_done);
    register_read(12'h000);
    check(read_word == 32'd66 && !read_error, "UCAST_CAP resets to 66");
    register_read(12'h002);
    check(read_word == 32'd5000, "DOWN_TIME resets to 5000");
    register_read(12'h00c);
    check(read_word == 32'd256 && !read_error, "SYNC_TIME resets to 256");
    register_write(12'h00c, 32'h0001_0123);
    register_read(12'h00c);
    check(read_word == 32'h0123, "SYNC_TIME takes a 16-bit write");
    register_read(12'h000);
    check(read_word == 32'd66, "a SYNC_TIME write leaves UCAST_CAP alone");
    register_write(12'h019, 32'd1);
    check(read_error, "a write to SYNCS_RESENT is refused");
    register_read(12'h019);
    check(read_word == 32'd0 && !read_error, "SYNCS_RESENT reads zero");
    register_write(12'h001, 32'd40);
    register_read(12'h001);
    check(read_word == 32'd40, "MCAST_CAP takes a write");
    register_read(12'h00d);
    check(read_word == 32'd132 && !read_error, "MCAST_TOTAL resets to 132");
    register_write(12'h00d, 32'h0000_0c50);
    register_read(12'h00d);
    check(read_word == 32'h050, "MCAST_TOTAL takes a 10-bit write");
    register_read(12'h00e);
    check(read_word == 32'd0 && !read_error, "MCAST_CLASS_USAGE reads zero with no traffic");
    register_write(12'h00e, 32'd1);
    check(read_error, "a write to MCAST_CLASS_USAGE is refused");
    register_write(12'h010, 32'd1);
    check(read_error, "a write to a counter is refused");
    register_read(12'h0ff);
    check(read_error, "an unmapped read is refused");
    register_read(12'h004);
    check(read_word[10:8] == 3'd1, "state waits to learn the far end's epoch");
    end_test;

    // Finding 4: start-up from reset against the far end's initial limits
    begin_test("startup");
    start(8'd7, 1'b1, 1'b1);
    add_stream(0, 0, 1, 0, 2);
    add_stream(1, 0, 2, 0, 32);
    add_stream(2, 0, 3, CLASSES - 1, 5);
    add_stream(3, 1, 5, 0, 4);
    add_stream(4, 1, 12, 0, 3);
    segment_on = 1'b1;
    wait_cycles(20000);
    check(received_sync == 1 && sync_epoch == 8, "one SYNC with epoch 8 after reset");
    check(early_data == 0, "no data cell before the SYNC");
    check(received_data > 2000, "data cells flow once the limits are fresh");
    register_read(12'h004);
    check(read_word[10:8] == 3'd4 && read_word[23:16] == 8'd8, "state is run in epoch 8");
    segment_on = 1'b0;
    wait_cycles(3000);
    $display("  %0d cells granted, %0d received", fifo_write, received_data);
    check(received_data == fifo_write, "every granted cell reached the far end");
    check(mcast_dequeued[9:0] == received_group[9:0], "mcast_dequeued counts the group cells");
    check(traces == received_data + received_sync + received_copies + received_down, "one trace record per cell");
    check(received_copies == 0, "a far end that answers at once receives no SYNC copy");
    check(^{cell_in_ready, cell_valid, cell_last, admit_answer, bitmap_read, bitmap_group,
            trace_valid, reg_ack, reg_error, buffer_level, mcast_dequeued} !== 1'bx,
          "no unknown control output after traffic");
    end_test;

    // Stop here for a short four-state run
    if ($test$plusargs("short")) begin
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end

    // Finding 9: a stalled card fed maximum frames in two classes
    begin_test("stalled_card");
    start(8'd0, 1'b0, 1'b1);
    register_write(12'h002, 32'd4000);
    card_dead[7] = 1'b1;
    card_lossy[7] = 1'b1;
    add_stream(0, 0, 7, 0, 32);
    add_stream(1, 0, 7, 1, 32);
    add_stream(2, 0, 8, 0, 32);
    segment_on = 1'b1;
    usage_peak = 0;
    register_write(12'h003, 32'd7);
    for (index = 0; index < 40; index = index + 1) begin
      wait_cycles(100);
      register_read(12'h009);
      if (read_word > usage_peak)
        usage_peak = read_word;
    end
    check(usage_peak <= 66 && usage_peak >= 33, "card 7 holds no more than its cap of 66");
    mark = received_unicast[8];
    wait_cycles(8000);
    check(down_card_seen[7] == 1, "CARD_DOWN for card 7 after DOWN_TIME");
    check(received_unicast[8] - mark > 1000, "card 8 keeps flowing");
    register_read(12'h005);
    check(read_word[7], "card 7 reads as down");
    check(stream_dropped[0] > 0 && stream_dropped[1] > 0, "admissions for card 7 answer drop");
    register_read(12'h012);
    check(read_word > 0, "discarded cells are counted");
    register_read(12'h009);
    check(read_word == 0, "card 7's buffer space is returned");
    end_test;

    // Case 5: eight stalled cards while a healthy card keeps flowing
    begin_test("eight_stalled_cards");
    start(8'd20, 1'b1, 1'b1);
    register_write(12'h002, 32'd4000);
    for (index = 0; index < 8; index = index + 1) begin
      card_dead[10 + index] = 1'b1;
      card_lossy[10 + index] = 1'b1;
      add_stream(index, 0, 10 + index, index % 2, 32);
    end
    add_stream(8, 0, 20, 0, 32);
    segment_on = 1'b1;
    wait_cycles(16000);
    register_read(12'h005);
    check(read_word[17:10] == 8'hff, "all eight stalled cards are down");
    check(received_down == 8, "one CARD_DOWN each");
    mark = received_unicast[20];
    wait_cycles(4000);
    check(received_unicast[20] - mark > 500, "card 20 keeps flowing after the discards");
    check(buffer_level < 9'd100, "the buffer does not stay full of stalled cells");
    end_test;

    // Case 1: a dead member card does not stop its group
    begin_test("dead_group_member");
    start(8'd40, 1'b1, 1'b1);
    register_write(12'h002, 32'd4000);
    card_dead[40] = 1'b1;
    card_lossy[40] = 1'b1;
    add_stream(0, 1, 9, 0, 8);
    add_stream(1, 0, 2, 1, 4);
    segment_on = 1'b1;

    // Wait until card 40's share is used, then watch the group
    wait_cycles(2500);
    for (round = 0; round < 20 && occupancy[40] < share; round = round + 1)
      wait_cycles(100);
    mark = received_group;
    wait_cycles(500);
    check(received_group == mark && down_card_seen[40] == 0, "group 9 waits while card 40 is still up");
    wait_cycles(9000);
    check(down_card_seen[40] == 1, "CARD_DOWN for member card 40");
    mark = received_group;
    wait_cycles(4000);
    $display("  %0d group cells in 4000 cycles after card 40 went down", received_group - mark);
    check(received_group - mark > 300, "group 9 keeps flowing without card 40");
    check(occupancy[40] == 0, "no copy is charged to card 40 once it is down");
    end_test;

    // Case 3: core reset in mid-traffic, then the SYNC handshake
    begin_test("core_reset");
    start(8'd90, 1'b1, 1'b1);
    sync_delay = 3000;
    add_stream(0, 0, 1, 0, 32);
    add_stream(1, 0, 2, 1, 3);
    add_stream(2, 1, 12, 1, 6);
    segment_on = 1'b1;
    wait_cycles(6000);
    check(received_sync == 1, "first SYNC");
    // Reset the core and the segmenter, the far end keeps its buffers
    @(negedge clk);
    reset_n = 1'b0;
    segment_on = 1'b0;
    wait_cycles(5);
    @(negedge clk);
    reset_n = 1'b1;
    mark = received_sync;
    wait (sweep_done);
    segment_on = 1'b1;
    value = received_data;
    wait_cycles(11000);
    check(received_sync == mark + 1 && sync_epoch == 92, "second SYNC carries epoch 92");
    check(early_data == 0, "no data cell left before the SYNC handshake");
    $display("  %0d data cells in 11000 cycles after the reset", received_data - value);
    check(received_data > value + 300, "traffic resumes");
    end_test;

    // The first SYNC after a core reset is lost and the far end keeps its epoch
    begin_test("lost_sync");
    start(8'd30, 1'b1, 1'b1);
    add_stream(0, 0, 3, 0, 8);
    add_stream(1, 1, 5, 1, 4);
    segment_on = 1'b1;
    wait_cycles(4000);
    check(received_sync == 1 && sync_epoch == 31, "running in epoch 31");
    @(negedge clk);
    reset_n = 1'b0;
    segment_on = 1'b0;
    wait_cycles(5);
    @(negedge clk);
    lose_syncs = 1;
    reset_n = 1'b1;
    wait (sweep_done);
    segment_on = 1'b1;
    mark = received_data;
    wait_cycles(8000);
    check(lost_syncs == 1, "the link lost the first SYNC after the reset");
    check(received_sync == 2 && sync_epoch == 32 && sync_restart,
          "its copy reached the far end with epoch 32 and restart set");
    $display("  copy %0d ns after the lost SYNC", first_sync_time - lost_sync_time);
    check(first_sync_time - lost_sync_time >= 256 * 20 && first_sync_time - lost_sync_time <= 264 * 20,
          "the copy left 256 to 264 cycles after the lost SYNC");
    register_read(12'h019);
    check(read_word == 1, "SYNCS_RESENT counts the one copy");
    check(early_data == 0, "no data cell before the copy was answered");
    check(received_data > mark + 300, "traffic resumes after the copy");
    end_test;

    // A far end that holds the SYNC for 2,000 cycles receives a copy every SYNC_TIME
    begin_test("late_answer");
    start(8'd110, 1'b1, 1'b1);
    register_write(12'h00c, 32'd300);
    register_write(12'h002, 32'd2000);
    sync_delay = 2000;
    card_dead[21] = 1'b1;
    card_lossy[21] = 1'b1;
    add_stream(0, 0, 21, 0, 4);
    add_stream(1, 0, 22, 1, 8);
    segment_on = 1'b1;
    wait_cycles(1500);
    register_read(12'h004);
    check(read_word[10:8] == 3'd3, "state still waits for the answer");
    check(received_down == 0, "no card goes down while the scheduler waits");
    wait_cycles(6000);
    $display("  %0d copies, %0d after the far end took the SYNC", received_copies, copies_after_apply);
    check(received_sync == 1 && sync_epoch == 111, "one SYNC of epoch 111");
    check(received_copies >= 5 && received_copies <= 7, "a copy about every 300 cycles while the far end held it");
    register_read(12'h019);
    $display("  SYNCS_RESENT %0d", read_word);
    check(read_word == received_copies, "SYNCS_RESENT counts every copy");
    register_read(12'h014);
    $display("  CONTROL_CELLS %0d", read_word);
    check(read_word == received_sync + received_copies + received_down, "CONTROL_CELLS counts the copies");
    check(down_card_seen[21] == 1, "the dead card goes down in the run state");
    check(received_data > 500, "traffic flows after the late answer");
    end_test;

    // Copies sent after the far end took the SYNC, before its answer was taken
    begin_test("answer_meets_copy");
    start(8'd150, 1'b1, 1'b1);
    register_write(12'h00c, 32'd8);
    sync_delay = 500;
    add_stream(0, 0, 9, 0, 6);
    add_stream(1, 1, 5, 0, 3);
    segment_on = 1'b1;
    wait_cycles(6000);
    $display("  %0d copies, %0d after the far end took the SYNC", received_copies, copies_after_apply);
    check(copies_after_apply > 0, "a copy reached the far end after it had taken the SYNC");
    check(copy_steps == 0, "the limits from the free space at the copy equal the limits already sent");
    check(received_data > 300, "traffic flows");
    segment_on = 1'b0;
    wait_cycles(3000);
    check(received_data == fifo_write, "every granted cell reached the far end");
    end_test;

    // The far end moves two epochs on while it holds the SYNC
    begin_test("epoch_change_waiting");
    start(8'd120, 1'b1, 1'b1);
    sync_delay = 1500;
    add_stream(0, 0, 4, 0, 8);
    add_stream(1, 1, 9, 1, 2);
    segment_on = 1'b1;
    wait_cycles(800);
    lose_request = 0;
    repeat (2) begin
      @(negedge clk);
      lose_arm = 1'b1;
      @(negedge clk);
      lose_arm = 1'b0;
    end
    wait_cycles(8000);
    check(received_sync == 2 && sync_epoch == 123, "a new SYNC with epoch 123 after the far end moved to 122");
    register_read(12'h004);
    check(read_word[10:8] == 3'd4 && read_word[23:16] == 8'd123, "state is run in epoch 123");
    check(received_data > 500, "traffic resumes");
    end_test;

    // The credit link drops while the scheduler waits for the answer
    begin_test("link_loss_waiting");
    start(8'd130, 1'b1, 1'b1);
    sync_delay = 3000;
    add_stream(0, 0, 6, 0, 8);
    segment_on = 1'b1;
    wait_cycles(700);
    @(negedge clk);
    link_on = 1'b0;
    register_read(12'h019);
    mark = read_word;
    wait_cycles(2000);
    register_read(12'h019);
    check(read_word == mark && mark > 0, "no copy leaves while the credit link is down");
    @(negedge clk);
    link_on = 1'b1;
    wait_cycles(600);
    register_read(12'h019);
    check(read_word > mark, "copies go on when the link returns");
    wait_cycles(6000);
    check(received_data > 500, "traffic resumes after the answer");
    end_test;

    // Restarts while a copy is decided in every frame
    begin_test("restart_during_copies");
    start(8'd160, 1'b1, 1'b1);
    register_write(12'h00c, 32'd0);
    sync_delay = 2500;
    add_stream(0, 0, 8, 0, 8);
    segment_on = 1'b1;
    wait_cycles(300);
    lose_request = 0;
    for (value = 0; value < 12; value = value + 1) begin
      @(negedge clk);
      lose_arm = 1'b1;
      @(negedge clk);
      lose_arm = 1'b0;
      wait_cycles(150 + 7 * value);
    end
    wait_cycles(9000);
    register_read(12'h004);
    $display("  %0d SYNCs and %0d copies, state %0d in epoch %0d", received_sync, received_copies,
             read_word[10:8], read_word[23:16]);
    check(read_word[10:8] == 3'd4 && read_word[23:16] == 8'd173, "state is run in epoch 173 after twelve restarts");
    check(received_data > 300, "traffic resumes");
    end_test;

    // A core reset while the far end holds the SYNC
    begin_test("core_reset_waiting");
    start(8'd140, 1'b1, 1'b1);
    sync_delay = 2000;
    add_stream(0, 0, 7, 0, 8);
    add_stream(1, 1, 12, 0, 3);
    segment_on = 1'b1;
    wait_cycles(1000);
    @(negedge clk);
    reset_n = 1'b0;
    segment_on = 1'b0;
    wait_cycles(5);
    @(negedge clk);
    reset_n = 1'b1;
    wait (sweep_done);
    segment_on = 1'b1;
    wait_cycles(10000);
    check(sync_epoch == 141 && sync_restart, "the SYNC after the reset has epoch 141 and restart set");
    check(early_data == 0, "no data cell before the far end took a SYNC");
    check(received_data > 500, "traffic resumes");
    end_test;

    // A core reset while the far end holds a SYNC without restart, the new SYNC lost.
    // Both SYNCs carry epoch 143, and the answer to the old one must not be taken.
    begin_test("old_sync_answer");
    start(8'd140, 1'b1, 1'b1);
    add_stream(0, 0, 7, 0, 8);
    add_stream(1, 1, 12, 1, 3);
    add_stream(2, 0, 9, 1, 4);
    segment_on = 1'b1;
    wait_cycles(6000);
    $display("  %0d SYNC, epoch %0d, %0d data cells", received_sync, sync_epoch, received_data);
    check(received_sync == 1 && sync_epoch == 141 && received_data > 300, "running in epoch 141");
    sync_delay = 500;
    mark = received_sync;
    lose_request = 0;
    @(negedge clk);
    lose_arm = 1'b1;
    @(negedge clk);
    lose_arm = 1'b0;
    wait (received_sync > mark);
    check(sync_epoch == 143 && !sync_restart, "the far end moved to 142 and SYNC 143 without restart left");
    wait_cycles(60);
    @(negedge clk);
    reset_n = 1'b0;
    segment_on = 1'b0;
    wait_cycles(54);
    @(negedge clk);
    lose_syncs = lost_syncs + 1;
    reset_n = 1'b1;
    wait (sweep_done);
    segment_on = 1'b1;
    value = received_data;
    wait_cycles(12000);
    check(lost_syncs == 1, "the link lost the new SYNC");
    $display("  %0d copies, %0d after the far end took the old SYNC, %0d with restart over it",
             received_copies, copies_after_apply, restart_copies);
    check(copies_after_apply > 0 && restart_copies > 0,
          "a restart copy reached the far end after it had answered the old SYNC");
    register_read(12'h019);
    check(read_word == received_copies, "SYNCS_RESENT counts the copies");
    register_read(12'h004);
    check(read_word[10:8] == 3'd4 && read_word[23:16] == 8'd143, "state is run in epoch 143");
    check(early_data == 0, "no data cell before the far end took a SYNC");
    check(received_data > value + 300, "traffic resumes");
    end_test;

    // Messages in the first, a middle and the last cycle of the sweep after a
    // core reset and in the first cycle after it. The sweep messages look like
    // answers to the coming SYNC, and each names its own counter and limit.
    begin_test("sweep_messages");
    far_quiet = 1'b1;
    hold_reset(8'd80, 1'b1, 1'b1);
    sweep_epoch = 8'd81;
    sweep_epoch_cycles = 0;
    watch_epoch = 1'b1;
    reset_n = 1'b1;
    check(!sweep_done, "sweep_done is low in sweep cycle 0, the first after the reset");
    offer(8'd81, 1'b1, 1'b1, 2'd0, 6'd5, 16'h1234);
    wait_cycles(127);
    @(negedge clk);
    check(!sweep_done, "sweep_done is low in sweep cycle 128");
    offer(8'd81, 1'b1, 1'b1, 2'd1, 6'd9, 16'h2345);
    wait_cycles(126);
    @(negedge clk);
    check(!sweep_done, "sweep_done is low in sweep cycle 255");
    offer(8'd81, 1'b1, 1'b1, 2'd0, 6'd33, 16'h3456);
    check(sweep_done, "sweep_done is high in cycle 256");
    offer(8'd80, 1'b1, 1'b0, 2'd0, 6'd2, 16'h0777);

    // Read the counters once the SYNC has left, with the far end still quiet
    mark = 0;
    while (received_sync == 0 && mark < 2000) begin
      wait_cycles(1);
      mark = mark + 1;
    end
    wait_cycles(20);
    register_read(12'h004);
    $display("  STATUS 0x%08h", read_word);
    check(read_word[10:8] == 3'd3 && read_word[31:24] == 8'd80 && read_word[23:16] == 8'd81,
          "state wait, epoch 80 learned after the sweep, own epoch 81");
    check(received_sync == 1 && sync_epoch == 81 && sync_restart, "one SYNC, with epoch 81 and restart");
    register_read(12'h015);
    check(read_word == 32'd0, "MESSAGES_TAKEN reads 0");
    register_read(12'h016);
    $display("  MESSAGES_IGNORED %0d", read_word);
    check(read_word == 32'd1, "MESSAGES_IGNORED counts only the message after the sweep");
    register_read(12'h017);
    check(read_word == 32'd1, "RESYNCS counts the one resynchronization");
    read_limit(2'd0, 6'd5);
    value = read_word;
    read_limit(2'd1, 6'd9);
    value = value | read_word;
    read_limit(2'd0, 6'd33);
    value = value | read_word;
    check(value == 0, "no limit of a sweep message was written");

    // Let the far end answer and check the limits of the new epoch
    far_quiet = 1'b0;
    wait_state(3'd4, 6000);
    check(read_word[10:8] == 3'd4 && read_word[23:16] == 8'd81, "state is run in epoch 81");
    wait_announced;
    value = 0;
    read_limit(2'd0, 6'd5);
    if (read_word != share)
      value = value + 1;
    read_limit(2'd1, 6'd9);
    if (read_word != share)
      value = value + 1;
    read_limit(2'd0, 6'd33);
    if (read_word != share)
      value = value + 1;
    check(value == 0, "the three counters hold the far end's limit of 16");
    watch_epoch = 1'b0;
    check(sweep_epoch_cycles == 0, "the learned epoch was never that of the sweep messages");
    end_test;

    // Case 4: epoch change at the far end with cells in flight
    begin_test("epoch_change");
    start(8'd200, 1'b1, 1'b1);
    add_stream(0, 0, 4, 0, 32);
    add_stream(1, 0, 5, 1, 2);
    add_stream(2, 1, 5, 0, 4);
    segment_on = 1'b1;
    wait_cycles(6000);
    lose_request = 5;
    @(negedge clk);
    lose_arm = 1'b1;
    @(negedge clk);
    lose_arm = 1'b0;
    wait_cycles(6000);
    check(lost_cells == 5, "the far end lost five cells");
    check(received_sync == 2 && sync_epoch == 203, "SYNC with epoch 203 after the far end moved to 202");
    mark = received_data;
    wait_cycles(4000);
    check(received_data > mark, "traffic resumes in the new epoch");
    segment_on = 1'b0;
    wait_cycles(4000);
    value = 0;
    for (index = 0; index < 3; index = index + 1) begin
      register_write(12'h003, index == 0 ? 32'd4 : index == 1 ? 32'h105 : 32'd1);
      register_read(12'h007);
      later = read_word;
      register_read(12'h008);
      if (((later - read_word) & 32'hffff) != share)
        value = value + 1;
    end
    check(value == 0, "limit minus sent equals the far end's share once drained");
    end_test;

    // Credit link loss and recovery, same epoch then a new one
    begin_test("credit_link_loss");
    start(8'd60, 1'b1, 1'b1);
    add_stream(0, 0, 6, 0, 32);
    add_stream(1, 1, 5, 1, 3);
    segment_on = 1'b1;
    wait_cycles(6000);
    @(negedge clk);
    link_on = 1'b0;
    wait_cycles(40);
    mark = received_data;
    wait_cycles(2000);
    check(received_data == mark, "no data cell while the link is down");
    @(negedge clk);
    link_on = 1'b1;
    wait_cycles(3000);
    check(received_data > mark && received_sync == 1, "traffic resumes in the same epoch without a SYNC");
    @(negedge clk);
    link_on = 1'b0;
    wait_cycles(40);
    mark = received_data;
    lose_request = 0;
    @(negedge clk);
    lose_arm = 1'b1;
    @(negedge clk);
    lose_arm = 1'b0;
    wait_cycles(2000);
    check(received_data == mark, "no data cell during the second loss");
    @(negedge clk);
    link_on = 1'b1;
    wait_cycles(6000);
    check(received_sync == 2, "a SYNC follows the far end's epoch change");
    check(received_data > mark, "traffic resumes after the resynchronization");
    end_test;

    // A stale limit behind the sent count gives no credit
    begin_test("stale_limit");
    start(8'd70, 1'b1, 1'b1);
    register_write(12'h002, 32'hff_ffff);
    card_dead[33] = 1'b1;
    add_stream(0, 0, 33, 0, 4);
    add_stream(1, 0, 34, 0, 4);
    segment_on = 1'b1;
    wait_cycles(4000);
    check(occupancy[33] == share, "card 33 has used its whole limit");
    stale_counter = 33;
    stale_offset = 1000;
    @(negedge clk);
    stale_arm = 1'b1;
    @(negedge clk);
    stale_arm = 1'b0;
    wait_cycles(2000);
    register_read(12'h004);
    check(read_word[10:8] == 3'd4, "a stale limit in the same epoch starts no resynchronization");
    end_test;

    // Many queues at once, measured rate
    begin_test("throughput");
    start(8'd1, 1'b1, 1'b1);
    share = 48;
    drain_gap = 0;
    message_gap = 5;
    for (index = 0; index < 12; index = index + 1)
      add_stream(index, 0, 3 * index + 1, index % 2, 32);
    add_stream(12, 1, 12, 0, 8);
    add_stream(13, 0, 50, 1, 2);
    segment_on = 1'b1;
    wait_cycles(6000);
    mark = received_data;
    cycles = 20000;
    wait_cycles(cycles);
    value = received_data - mark;
    $display("  %0d cells in %0d cycles, %0d.%02d M cells/s at 50 MHz", value, cycles,
             value * 50 / cycles, (value * 5000 / cycles) % 100);
    check(value * 50 * 10 >= cycles * 120, "at least 12.0 M cells/s");
    end_test;

    // One group alone, as when every port sends maximum multicast frames
    begin_test("multicast_throughput");
    start(8'd2, 1'b1, 1'b1);
    share = 48;
    drain_gap = 0;
    message_gap = 5;
    add_stream(0, 1, 12, 0, 32);
    segment_on = 1'b1;
    wait_cycles(6000);
    mark = received_group;
    cycles = 20000;
    wait_cycles(cycles);
    value = received_group - mark;
    $display("  %0d group cells in %0d cycles, %0d.%02d M cells/s at 50 MHz", value, cycles,
             value * 50 / cycles, (value * 5000 / cycles) % 100);
    check(value * 5000 >= cycles * 1163, "at least the 11.63 M cells/s of maximum frames");
    end_test;

    // Admission waits at the cap and answers in the next cycle
    begin_test("admission_cap");
    start(8'd9, 1'b1, 1'b0);
    register_write(12'h000, 32'd10);
    card_dead[30] = 1'b1;
    add_stream(0, 0, 30, 0, 4);
    segment_on = 1'b1;
    wait_cycles(2000);
    segment_on = 1'b0;
    wait_cycles(100);
    check(stream_granted[0] == 2 && answered_wait > 0, "two packets of five cells fill a cap of 10");
    check(answered_none == 0, "every request was answered in the next cycle");
    register_write(12'h003, 32'd30);
    register_read(12'h009);
    check(read_word == 32'd8, "usage is the eight cells held");
    end_test;

    // Messages of every class not below CLASSES in learn, flush, wait and run. Each carries an epoch
    // that would start a resynchronization or be learned if its class were valid.
    begin_test("invalid_class");
    far_quiet = 1'b1;
    hold_reset(8'd90, 1'b1, 1'b1);
    reset_n = 1'b1;
    wait (sweep_done);
    @(negedge clk);
    for (value = CLASSES; value < 4; value = value + 1) begin
      offer(8'd30 + value, 1'b1, 1'b0, value, 6'd4, 16'h0100);
      wait_cycles(3);
      @(negedge clk);
    end
    wait_cycles(100);
    register_read(12'h004);
    $display("  STATUS 0x%08h after %0d invalid messages in learn", read_word, 4 - CLASSES);
    check(read_word[10:8] == 3'd1 && received_sync == 0, "state stays learn and no SYNC leaves");

    // Learn the far end's epoch, then offer the invalid classes in flush
    offer(8'd90, 1'b1, 1'b0, 2'd0, 6'd4, 16'h0010);
    wait_cycles(2);
    @(negedge clk);
    register_read(12'h004);
    check(read_word[10:8] == 3'd2 && read_word[31:24] == 8'd90, "state flush with epoch 90 learned");
    for (value = CLASSES; value < 4; value = value + 1) begin
      offer(8'd60 + value, 1'b1, 1'b0, value, 6'd5, 16'h0200);
      wait_cycles(3);
      @(negedge clk);
    end
    mark = 0;
    while (received_sync == 0 && mark < 2000) begin
      wait_cycles(1);
      mark = mark + 1;
    end
    wait_cycles(20);
    register_read(12'h004);
    $display("  STATUS 0x%08h, SYNC epoch %0d", read_word, sync_epoch);
    check(received_sync == 1 && sync_epoch == 91 && read_word[10:8] == 3'd3 && read_word[31:24] == 8'd90,
          "one SYNC with epoch 91, state wait with epoch 90 learned");
    register_read(12'h016);
    $display("  MESSAGES_IGNORED %0d", read_word);
    check(read_word == 2 * (4 - CLASSES) + 1, "MESSAGES_IGNORED counts the invalid and the learned messages");

    // In wait an answer of an invalid class is not taken and another epoch starts nothing
    offer(8'd91, 1'b1, 1'b1, CLASSES, 6'd4, 16'h0300);
    wait_cycles(3);
    @(negedge clk);
    offer(8'd17, 1'b1, 1'b0, 2'd3, 6'd4, 16'h0300);
    wait_cycles(50);
    register_read(12'h004);
    value = read_word;
    register_read(12'h017);
    check(value[10:8] == 3'd3 && read_word == 32'd1, "state stays wait after invalid messages, RESYNCS 1");
    register_read(12'h015);
    check(read_word == 32'd0, "MESSAGES_TAKEN reads 0 in wait");

    // In run another epoch of an invalid class starts no resynchronization
    far_quiet = 1'b0;
    wait_state(3'd4, 6000);
    check(read_word[10:8] == 3'd4 && read_word[23:16] == 8'd91, "state is run in epoch 91");
    @(negedge clk);
    offer(8'd45, 1'b1, 1'b0, 2'd3, 6'd6, 16'h0400);
    wait_cycles(200);
    register_read(12'h004);
    value = read_word;
    register_read(12'h017);
    check(value[10:8] == 3'd4 && read_word == 32'd1, "state stays run after an invalid message, RESYNCS 1");
    end_test;

    // The far end at its longest message interval, 50 cycles, with its last message before a
    // pause in the last cycle of the sweep after a core reset
    begin_test("sweep_last_message");
    far_quiet = 1'b1;
    hold_reset(8'd90, 1'b1, 1'b1);
    add_stream(0, 0, 7, 0, 4);
    segment_on = 1'b1;
    reset_n = 1'b1;
    release_cycle = cycle_count;
    wait_cycles(255);
    @(negedge clk);
    check(!sweep_done, "sweep_done is low in sweep cycle 255");
    offer_cycle = cycle_count;
    offer(8'd90, 1'b1, 1'b0, 2'd0, 6'd5, 16'h0010);
    check(sweep_done, "sweep_done is high in cycle 256");
    wait_cycles(40);
    register_read(12'h004);
    check(read_word[10:8] == 3'd1 && received_sync == 0, "state learn after the sweep message");

    // Offer the next message one interval after the last, and time the learn state and the SYNC
    while (cycle_count < offer_cycle + far_interval)
      @(negedge clk);
    offer_cycle = cycle_count;
    offer(8'd90, 1'b1, 1'b0, 2'd1, 6'd6, 16'h0010);
    wait (dut.state != 3'd1 || cycle_count > offer_cycle + 20);
    learn_cycles = cycle_count - offer_cycle;
    wait (sync_leave_cycle > release_cycle || cycle_count > release_cycle + 2000);
    $display("  learn ended %0d cycles after the message offered in cycle %0d of the reset, SYNC left in cycle %0d",
             learn_cycles, offer_cycle - release_cycle, sync_leave_cycle - release_cycle);
    check(learn_cycles <= 3, "learn ends in the third cycle after the first message after the sweep");
    check(sync_leave_cycle > release_cycle && sync_leave_cycle - release_cycle <= 380,
          "first SYNC leaves within 380 cycles of the reset");

    // Let the far end answer and send at its usual rate
    far_quiet = 1'b0;
    wait_state(3'd4, 6000);
    check(read_word[10:8] == 3'd4 && read_word[23:16] == 8'd91, "state is run in epoch 91");
    wait_announced;
    mark = received_data;
    wait_cycles(2000);
    check(received_data > mark + 100, "data cells flow after the SYNC");
    end_test;

    // A far end that falls silent after its last message in the sweep holds the scheduler in learn
    begin_test("sweep_then_silent");
    far_quiet = 1'b1;
    hold_reset(8'd90, 1'b1, 1'b1);
    add_stream(0, 0, 7, 0, 4);
    segment_on = 1'b1;
    reset_n = 1'b1;
    wait_cycles(240);
    @(negedge clk);
    offer(8'd90, 1'b1, 1'b0, 2'd0, 6'd5, 16'h0010);
    wait (sweep_done);
    wait_cycles(5000);
    register_read(12'h004);
    value = read_word;
    register_read(12'h016);
    check(value[10:8] == 3'd1 && received_sync == 0 && received_data == 0 && read_word == 0,
          "state stays learn for 5,000 cycles, no SYNC, no data, nothing ignored");
    far_quiet = 1'b0;
    wait_state(3'd4, 6000);
    check(read_word[10:8] == 3'd4 && read_word[23:16] == 8'd91, "state is run in epoch 91 once the far end sends");

    // A maximum packet at a busy card's cap against small packets of the five other ports
    begin_test("admission_share");
    start(8'd11, 1'b1, 1'b1);
    drain_gap = 8;
    watch_card = 20;
    add_stream(0, 0, 20, 0, 32);
    for (index = 1; index < 6; index = index + 1)
      add_stream(index, 0, 20, index % CLASSES, 2);
    admission_share_run(12'h009, 66);
    end_test;

    // The same in the lowest class, which is granted within half the cap and 3 cells
    begin_test("admission_share_lower");
    start(8'd21, 1'b1, 1'b1);
    drain_gap = 8;
    watch_card = 28;
    for (index = 0; index < 6; index = index + 1)
      add_stream(index, 0, 28, CLASSES - 1, index == 0 ? 32 : 2);
    admission_share_run(12'h009, 36);
    end_test;

    // The same at the multicast cap, with one group for every port
    begin_test("admission_multicast");
    start(8'd12, 1'b1, 1'b1);
    drain_gap = 8;
    watch_card = -1;
    add_stream(0, 1, 5, 0, 32);
    for (index = 1; index < 6; index = index + 1)
      add_stream(index, 1, 5, 0, 2);
    admission_share_run(12'h00a, 66);
    end_test;

    // A cap written below the large stream's 33 cells while it owns the set-aside
    begin_test("admission_low_cap");
    start(8'd13, 1'b1, 1'b1);
    drain_gap = 8;
    watch_card = 21;
    add_stream(0, 0, 21, 0, 32);
    for (index = 1; index < 6; index = index + 1)
      add_stream(index, 0, 21, index % CLASSES, 2);
    segment_on = 1'b1;
    wait_cycles(3000);
    register_write(12'h000, 32'd32);
    wait_cycles(1000);
    mark = stream_granted[1] + stream_granted[2] + stream_granted[3] + stream_granted[4] + stream_granted[5];
    later = stream_granted[0];
    wait_cycles(6000);
    value = stream_granted[1] + stream_granted[2] + stream_granted[3] + stream_granted[4] + stream_granted[5];
    segment_on = 1'b0;
    $display("  after the cap of 32: %0d small packets and %0d large ones granted", value - mark,
             stream_granted[0] - later);
    check(value - mark >= 50, "small packets keep being granted under a cap below 33");
    check(stream_granted[0] == later, "no 33-cell packet is granted under a cap of 32");
    wait_cycles(3000);
    end_test;

    // A 4- or 5-cell stream owns the set-aside of a card's cap against one 3-cell stream
    admission_pair_run(8'd14, 8, 3, 22);
    admission_pair_run(8'd15, 100, 3, 23);
    admission_pair_run(8'd16, 100, 4, 24);
    admission_pair_run(8'd17, 300, 3, 25);
    admission_pair_run(8'd18, 8, 4, 26);
    admission_pair_run(8'd19, 300, 4, 27);

    // Two stalled cards fed 1-cell packets in class 0 and through groups of two classes,
    // which filled the buffer with 4 x 65 cells while healthy card 33 waited
    begin_test("shared_limit");
    start(8'd22, 1'b1, 1'b1);
    register_write(12'h002, 32'h00ff_ffff);
    share = 48;
    drain_gap = 0;
    message_gap = 5;
    card_dead[1] = 1'b1;
    card_dead[16] = 1'b1;
    add_stream(0, 0, 1, 0, 1);
    add_stream(1, 0, 16, 0, 1);
    add_stream(2, 1, 5, CLASSES - 1, 1);
    add_stream(3, 1, 12, CLASSES - 2, 1);
    add_stream(4, 0, 33, 0, 32);
    segment_on = 1'b1;
    wait_cycles(6000);
    usage_peak = 0;
    mark = received_unicast[33];
    for (round = 0; round < 16; round = round + 1) begin
      wait_cycles(250);
      register_read(12'h00f);
      if (read_word > usage_peak)
        usage_peak = read_word;
    end
    register_write(12'h003, 32'd1);
    register_read(12'h009);
    value = read_word;
    register_write(12'h003, 32'd16);
    register_read(12'h009);
    later = read_word;
    register_read(12'h00a);
    $display("  usage of cards 1 and 16 %0d and %0d, multicast %0d, buffer level %0d", value, later, read_word,
             buffer_level);
    segment_on = 1'b0;
    $display("  card 33 received %0d cells in 4,000 cycles, TOTAL_USAGE peak %0d",
             received_unicast[33] - mark, usage_peak);
    register_read(12'h005);
    check(read_word[1] == 1'b0 && read_word[16] == 1'b0, "the stalled cards stay up");
    check(received_unicast[33] - mark > 300, "healthy card 33 keeps flowing");
    check(usage_peak <= 198 + 33, "TOTAL_USAGE stays within 4 x 33 + 66 and the healthy card's 33");
    end_test;

    // A class 0 follower beside a lowest class owner whose set-aside is full. Class 0 counts no
    // set-aside of a lower class, so the follower waits as behind any owner.
    begin_test("class0_follower");
    start(8'd23, 1'b1, 1'b1);
    drain_gap = 8;
    watch_card = 40;
    add_stream(2, 0, 40, 0, 32);
    segment_on = 1'b1;
    wait_cycles(1500);
    add_stream(0, 0, 40, CLASSES - 1, 32);
    wait_cycles(2000);
    $display("  lowest class owner: entry %0d, %0d of %0d cells set aside", dut.aside_valid[0],
             dut.aside_cells[5:0], dut.aside_need[5:0]);
    check(dut.aside_valid[0] && !dut.aside_follower[0] && dut.aside_cells[5:0] == 6'd33,
          "the lowest class port owns card 40's set-aside with 33 cells");
    mark = stream_granted[2];
    add_stream(1, 0, 40, 0, 2);
    register_write(12'h003, 32'd40);
    usage_peak = 0;
    for (round = 0; round < 60; round = round + 1) begin
      wait_cycles(250);
      register_read(12'h009);
      if (read_word > usage_peak)
        usage_peak = read_word;
    end
    segment_on = 1'b0;
    if (wait_mark[1] >= 0 && watch_sent - wait_mark[1] > longest_wait[1])
      longest_wait[1] = watch_sent - wait_mark[1];
    $display("  %0d class 0 packets of 3 cells and %0d of 33 granted, %0d lowest class, usage peak %0d",
             stream_granted[1], stream_granted[2] - mark, stream_granted[0], usage_peak);
    $display("  longest wait in cells sent: class 0 3-cell stream %0d (bound 12)", longest_wait[1]);
    check(stream_granted[1] >= 10, "the class 0 3-cell stream keeps being granted");
    check(longest_wait[1] <= 16, "a class 0 follower waits for at most 4 x 3 cells and 4 in flight");
    wait_cycles(3000);
    end_test;

    // The admission_share streams in class 0 at busy card 42, where a lowest class port
    // asked first with a maximum packet and owns the set-aside
    begin_test("lower_owner_share");
    start(8'd27, 1'b1, 1'b1);
    drain_gap = 8;
    watch_card = 42;
    for (index = 1; index < 5; index = index + 1)
      add_stream(index, 0, 42, 0, 2);
    segment_on = 1'b1;
    wait_cycles(1000);
    add_stream(0, 0, 42, CLASSES - 1, 32);
    wait_cycles(200);
    check(dut.aside_valid[0] && !dut.aside_follower[0], "the lowest class port owns card 42's set-aside");
    add_stream(5, 0, 42, 0, 32);
    for (round = 0; round < 120; round = round + 1)
      wait_cycles(250);
    segment_on = 1'b0;
    if (wait_mark[5] >= 0 && watch_sent - wait_mark[5] > longest_wait[5])
      longest_wait[5] = watch_sent - wait_mark[5];
    $display("  %0d class 0 packets of 33 cells, %0d of the lowest class and %0d, %0d, %0d, %0d of 3 cells granted",
             stream_granted[5], stream_granted[0], stream_granted[1], stream_granted[2], stream_granted[3],
             stream_granted[4]);
    $display("  longest wait of the class 0 maximum packets in cells sent: %0d (bound 70)", longest_wait[5]);
    check(stream_granted[5] >= 10, "the class 0 large packets keep being granted");
    check(longest_wait[5] <= 70, "a class 0 large packet waits for at most 2 x 33 cells, with 4 in flight");
    wait_cycles(3000);
    end_test;

    // A maximum packet stream and three 3-cell streams at busy card 33, while stalled
    // cards 1, 16 and 20 hold 160 cells under the shared limit
    begin_test("shared_limit_owner");
    start(8'd24, 1'b1, 1'b1);
    register_write(12'h002, 32'h00ff_ffff);
    drain_gap = 8;
    watch_card = 33;
    card_dead[1] = 1'b1;
    card_dead[16] = 1'b1;
    card_dead[20] = 1'b1;
    add_stream(4, 0, 1, 0, 32);
    add_stream(5, 0, 16, 0, 32);
    add_stream(6, 0, 20, 0, 32);
    segment_on = 1'b1;
    wait_cycles(1000);
    stream_on[4] = 1'b0;
    stream_on[5] = 1'b0;
    stream_on[6] = 1'b0;
    wait_cycles(20);
    register_read(12'h00f);
    $display("  TOTAL_USAGE %0d with cards 1, 16 and 20 stalled", read_word);
    check(read_word == 32'd160, "stalled cards 1, 16 and 20 hold 64, 64 and 32 cells");
    add_stream(0, 0, 33, 0, 32);
    for (index = 1; index < 4; index = index + 1)
      add_stream(index, 0, 33, 0, 2);
    mark = received_unicast[33];
    wait_cycles(30000);
    segment_on = 1'b0;
    if (wait_mark[0] >= 0 && watch_sent - wait_mark[0] > longest_wait[0])
      longest_wait[0] = watch_sent - wait_mark[0];
    $display("  card 33 received %0d cells, %0d large and %0d, %0d, %0d small packets granted",
             received_unicast[33] - mark, stream_granted[0], stream_granted[1], stream_granted[2],
             stream_granted[3]);
    $display("  longest wait of the large stream in cells sent: %0d (bound 99)", longest_wait[0]);
    check(stream_granted[0] >= 10, "the large packets keep being granted, one at a time");
    check(longest_wait[0] <= 103, "a large packet waits for at most 99 freed cells, with 4 in flight");
    register_read(12'h005);
    check(read_word[1] == 1'b0 && read_word[16] == 1'b0, "the stalled cards stay up");
    end_test;

    // A cap lowered to 40, under which the lowest class owner's 33 cells still fit in its 36
    begin_test("lowered_cap_owner");
    start(8'd25, 1'b1, 1'b1);
    drain_gap = 8;
    watch_card = 41;
    add_stream(2, 0, 41, 0, 32);
    segment_on = 1'b1;
    wait_cycles(1500);
    add_stream(0, 0, 41, CLASSES - 1, 32);
    round = 0;
    while (!(dut.aside_valid[0] && dut.aside_cells[5:0] >= 6'd10) && round < 100) begin
      wait_cycles(50);
      round = round + 1;
    end
    value = dut.aside_cells[5:0];
    $display("  lowest class owner: entry %0d, %0d cells set aside before the write", dut.aside_valid[0],
             value);
    check(dut.aside_valid[0] && !dut.aside_follower[0] && value >= 10,
          "the lowest class port owns card 41's set-aside");
    register_write(12'h000, 32'd40);
    wait_cycles(4);
    $display("  after UCAST_CAP 40: entry %0d, %0d cells set aside", dut.aside_valid[0], dut.aside_cells[5:0]);
    check(dut.aside_valid[0] && dut.aside_cells[5:0] >= value,
          "an owner whose 33 cells fit under the lowered cap keeps its set-aside");
    segment_on = 1'b0;
    wait_cycles(3000);
    end_test;

    // Two stalled cards fed 1-cell packets in class 0 and then through a group of every
    // class, five holders with three classes and four with two. The cards take 66 cells
    // each first, so the holders reach their bound of 231 (198 with two classes).
    begin_test("stalled_holders");
    start(8'd28, 1'b1, 1'b1);
    register_write(12'h002, 32'h00ff_ffff);
    share = 48;
    drain_gap = 0;
    message_gap = 5;
    card_dead[1] = 1'b1;
    card_dead[16] = 1'b1;
    group_bitmap[20] = 64'h0000_0000_0001_0002;
    add_stream(0, 0, 1, 0, 1);
    add_stream(1, 0, 16, 0, 1);
    segment_on = 1'b1;
    wait_cycles(2000);
    register_read(12'h00f);
    $display("  TOTAL_USAGE %0d with the two cards alone", read_word);
    add_stream(2, 1, 5, 0, 1);
    add_stream(3, 1, 12, 1, 1);
    if (CLASSES > 2)
      add_stream(5, 1, 20, 2, 1);
    add_stream(4, 0, 33, 0, 32);
    wait_cycles(6000);
    usage_peak = 0;
    mark = received_unicast[33];
    for (round = 0; round < 16; round = round + 1) begin
      wait_cycles(250);
      register_read(12'h00f);
      if (read_word > usage_peak)
        usage_peak = read_word;
    end
    segment_on = 1'b0;
    value = CLASSES == 3 ? 231 : 198;
    $display("  %0d holders: TOTAL_USAGE peak %0d against %0d and card 33's 33, buffer level %0d",
             2 + CLASSES, usage_peak, value, buffer_level);
    $display("  card 33 received %0d cells in 4,000 cycles", received_unicast[33] - mark);
    check(usage_peak <= value + 33, "TOTAL_USAGE stays within the holders' bound and the healthy card's 33");
    check(received_unicast[33] - mark > 100, "healthy card 33 keeps flowing");
    group_bitmap[20] = 64'd0;
    end_test;

    // Unicast of every class, groups of every class and a card that goes down holding
    // lower-class cells, then idle. Every usage returns to zero.
    begin_test("usage_idle");
    start(8'd26, 1'b1, 1'b1);
    drain_gap = 2;
    card_dead[7] = 1'b1;
    for (index = 0; index < CLASSES; index = index + 1) begin
      add_stream(index, 0, 2 + index, index, 32);
      add_stream(3 + index, 1, index == 0 ? 5 : index == 1 ? 9 : 12, index, 3);
    end
    add_stream(6, 0, 7, CLASSES - 1, 20);
    add_stream(7, 0, 7, CLASSES - 2, 2);
    segment_on = 1'b1;
    wait_cycles(4000);
    register_read(12'h00f);
    $display("  TOTAL_USAGE %0d under traffic", read_word);
    check(read_word > 0, "TOTAL_USAGE counts the traffic");
    wait_cycles(4000);
    register_read(12'h005);
    check(read_word[7], "card 7 went down holding cells of the lower classes");
    segment_on = 1'b0;
    wait_cycles(4000);
    register_read(12'h00f);
    value = read_word;
    register_read(12'h00a);
    later = read_word;
    $display("  at idle: TOTAL_USAGE %0d, MCAST_USAGE %0d, buffer level %0d", value, later, buffer_level);
    check(value == 0 && later == 0 && buffer_level == 0, "TOTAL_USAGE and MCAST_USAGE return to zero");
    cycles = 0;
    for (index = 0; index < CLASSES; index = index + 1) begin
      register_write(12'h003, index << 8);
      register_read(12'h00e);
      if (read_word != 0)
        cycles = cycles + 1;
    end
    check(cycles == 0, "MCAST_CLASS_USAGE of every class returns to zero");
    cycles = 0;
    for (index = 2; index < 8; index = index + 1) begin
      register_write(12'h003, index);
      register_read(12'h009);
      if (read_word != 0)
        cycles = cycles + 1;
    end
    check(cycles == 0, "CARD_USAGE of every card returns to zero, down card 7 included");
    check(usage_collisions == 0, "the usage table never took a pop and an arrival in one cycle");
    end_test;

    // A live card refreshed last after a SYNC, at a far end that keeps the
    // refresh period: it stays up, since the round is below 7/8 of DOWN_TIME
    begin_test("first_message_late");
    first_message_run(1'b0);
    check(down_card_seen[9] == 0, "card 9, refreshed last in the round, stays up");
    check(received_unicast[9] > 0, "card 9 receives once its counter is refreshed");
    end_test;

    first_message_lost;
    refresh_message_lost;

    resume_unicast;
    resume_multicast;
    resume_limit;
    resume_link;
    resume_link_multicast;
    resume_down;

    lost_advance;
    dead_card_late_error;
    dead_card_no_error;
    error_before_wait;
    error_at_wait_start;
    advance_in_wait;
    wait_at_period_end;
    held_class_lost;
    held_group_lost;
    dead_card_errors;
    dead_card_one_error;

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
