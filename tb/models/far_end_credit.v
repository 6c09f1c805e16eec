// Far-end credit policy model
`timescale 1ps / 1ps
module far_end_credit #(
  parameter integer CARDS = 64,
  parameter integer CLASSES = 3,
  parameter integer SHARE = 64,
  parameter [7:0]   FIRST_EPOCH = 8'h40,
  parameter         NAME = "far_end"
) (
  input  wire [31:0]  cell_count,
  input  wire [575:0] cell_data,
  output wire [1:0]   lane_out,
  output wire         clock_out
);

  localparam COUNTERS = CARDS * CLASSES;

  // Keep settings the testbench may change at any time
  integer share = SHARE;
  real    drain_rate [0:CARDS-1];
  reg     link_on = 1'b1;
  reg     drain_on = 1'b1;
  reg     verbose = 1'b0;

  // Track the buffer per counter (card x CLASSES + class)
  integer    unicast_held [0:COUNTERS-1];
  integer    multicast_held [0:COUNTERS-1];
  integer    held_back [0:COUNTERS-1];
  reg [15:0] base [0:COUNTERS-1];
  reg [15:0] freed [0:COUNTERS-1];
  reg        dirty [0:COUNTERS-1];
  real       drain_credit [0:CARDS-1];
  reg        card_down [0:CARDS-1];
  reg [63:0] group_bitmap [0:1023];
  reg [7:0]  epoch = FIRST_EPOCH;
  reg        synced = 1'b0;
  reg        restarted = 1'b0;
  reg        awaiting_sync = 1'b1;
  time       grace_until = 0;

  // A counter that the far end leaves to the testbench (card x CLASSES +
  // class, -1 for none), the time it waits after a SYNC before its answer,
  // and a card whose counters it sends first in that answer
  integer    held_counter = -1;
  time       answer_delay = 0;
  integer    answer_card = -1;
  time       quiet_until = 0;
  integer    first_counters [$];

  // Count results
  integer overruns = 0;
  integer early_cells = 0;
  integer late_unicast = 0;
  integer data_cells = 0;
  integer syncs = 0;
  integer restarts = 0;
  integer card_downs = 0;
  integer messages = 0;
  integer largest_held = 0;
  integer cells_to_card [0:CARDS-1];

  credit_tx_model #(.NAME({NAME, ".credit"})) transmitter (
    .lane_out(lane_out), .clock_out(clock_out));

  integer index;
  integer card;
  integer cls;

  initial begin
    for (index = 0; index < COUNTERS; index = index + 1) begin
      unicast_held[index] = 0;
      multicast_held[index] = 0;
      held_back[index] = 0;
      base[index] = SHARE;
      freed[index] = 16'd0;
      dirty[index] = 1'b1;
    end
    for (card = 0; card < CARDS; card = card + 1) begin
      drain_rate[card] = 20.0;
      drain_credit[card] = 0.0;
      card_down[card] = 1'b0;
      cells_to_card[card] = 0;
    end
    for (index = 0; index < 1024; index = index + 1)
      group_bitmap[index] = 64'd0;
  end

  task set_group(input integer group, input [63:0] bitmap);
    group_bitmap[group] = bitmap;
  endtask

  // Expect no data cell until the next SYNC, after a short grace for cells already on the lanes
  task expect_sync(input time grace);
    begin
      awaiting_sync = 1'b1;
      grace_until = $time + grace;
    end
  endtask

  // Start a new epoch, as the far end does after losing cells
  task new_epoch;
    begin
      epoch = epoch + 8'd1;
      synced = 1'b0;
      restarted = 1'b0;
      for (index = 0; index < COUNTERS; index = index + 1)
        dirty[index] = 1'b1;
    end
  endtask

  function integer held(input integer counter);
    held = unicast_held[counter] + multicast_held[counter];
  endfunction

  // Store one data cell for one card
  task store(input integer card_number, input integer class_number, input multicast);
    integer counter;
    begin
      counter = card_number * CLASSES + class_number;
      if (multicast)
        multicast_held[counter] = multicast_held[counter] + 1;
      else
        unicast_held[counter] = unicast_held[counter] + 1;
      cells_to_card[card_number] = cells_to_card[card_number] + 1;
      if (held(counter) > largest_held)
        largest_held = held(counter);
      if (held(counter) > share) begin
        overruns = overruns + 1;
        if (overruns <= 10)
          $display("%0s: credit overrun, card %0d class %0d holds %0d at %0t", NAME, card_number,
                   class_number, held(counter), $time);
      end
    end
  endtask

  // Take each cell from the fabric receiver
  reg [63:0] header;
  reg [1:0]  cell_type;
  reg [1:0]  cell_class;
  reg [9:0]  queue;
  reg [63:0] members;

  always @(cell_count) if (cell_count != 0) begin
    header = cell_data[575:512];
    cell_type = header[63:62];
    cell_class = header[61:60];
    queue = header[59:50];
    if (cell_type == 2'd2) begin
      if (queue[9:6] == 4'd0) begin
        // SYNC: every cell sent before it has arrived, limits from the actual free space.
        // Answer restarted once a SYNC of the epoch has carried restart.
        if (header[49:42] == epoch && synced)
          restarted = restarted | header[41];
        else
          restarted = header[41];
        epoch = header[49:42];
        synced = 1'b1;
        awaiting_sync = 1'b0;
        syncs = syncs + 1;
        if (header[41])
          restarts = restarts + 1;
        for (card = 0; card < CARDS; card = card + 1)
          card_down[card] = 1'b0;
        for (index = 0; index < COUNTERS; index = index + 1) begin
          held_back[index] = 0;
          base[index] = share - held(index);
          freed[index] = 16'd0;
          dirty[index] = 1'b1;
        end
        quiet_until = $time + answer_delay;
        first_counters.delete();
        if (answer_card >= 0)
          for (cls = 0; cls < CLASSES; cls = cls + 1)
            if (answer_card * CLASSES + cls != held_counter)
              first_counters.push_back(answer_card * CLASSES + cls);
        if (verbose)
          $display("%0s: SYNC epoch %0d restart %0d at %0t", NAME, epoch, header[41], $time);
      end else if (queue[9:6] == 4'd1) begin
        // CARD_DOWN: discard its unicast cells and keep their credit until it drains again
        card_downs = card_downs + 1;
        card_down[queue[5:0]] = 1'b1;
        for (cls = 0; cls < CLASSES; cls = cls + 1) begin
          index = queue[5:0] * CLASSES + cls;
          held_back[index] = held_back[index] + unicast_held[index];
          unicast_held[index] = 0;
        end
        $display("%0s: CARD_DOWN card %0d at %0t", NAME, queue[5:0], $time);
      end
    end else if (cell_type == 2'd0 || cell_type == 2'd1) begin
      data_cells = data_cells + 1;
      if (awaiting_sync && $time > grace_until) begin
        early_cells = early_cells + 1;
        if (early_cells <= 10)
          $display("%0s: data cell before SYNC at %0t", NAME, $time);
      end
      if (cell_class >= CLASSES) begin
        overruns = overruns + 1;
        $display("%0s: cell of class %0d at %0t", NAME, cell_class, $time);
      end else if (cell_type == 2'd0) begin
        if (card_down[queue[5:0]])
          late_unicast = late_unicast + 1;
        store(queue[5:0], cell_class, 1'b0);
      end else begin
        members = group_bitmap[queue];
        for (card = 0; card < CARDS; card = card + 1)
          if (members[card] && !card_down[card])
            store(card, cell_class, 1'b1);
      end
    end
  end

  // Drain every card at its own rate, class 0 first
  integer counter;
  always begin
    #(100000);
    for (card = 0; card < CARDS && drain_on; card = card + 1) begin
      if (drain_rate[card] > 0.0) begin
        drain_credit[card] = drain_credit[card] + drain_rate[card] * 0.1;
        for (cls = 0; cls < CLASSES; cls = cls + 1) begin
          counter = card * CLASSES + cls;
          if (held_back[counter] != 0) begin
            freed[counter] = freed[counter] + held_back[counter][15:0];
            held_back[counter] = 0;
            dirty[counter] = 1'b1;
          end
        end
        for (cls = 0; cls < CLASSES; cls = cls + 1) begin
          counter = card * CLASSES + cls;
          while (drain_credit[card] >= 1.0 && held(counter) > 0) begin
            if (multicast_held[counter] > 0)
              multicast_held[counter] = multicast_held[counter] - 1;
            else
              unicast_held[counter] = unicast_held[counter] - 1;
            freed[counter] = freed[counter] + 16'd1;
            dirty[counter] = 1'b1;
            drain_credit[card] = drain_credit[card] - 1.0;
          end
        end
        if (drain_credit[card] > 1.0)
          drain_credit[card] = 1.0;
      end
    end
  end

  // Refresh every counter in turn, with a changed counter between two turns
  integer sweep_next = 0;
  integer dirty_next = 0;
  reg     take_dirty = 1'b0;
  integer pick;
  integer tries;
  reg [15:0] limit;

  always begin
    #(20000);
    if (link_on && transmitter.waiting_count < 2 && $time >= quiet_until) begin
      pick = -1;
      if (first_counters.size() != 0) begin
        pick = first_counters.pop_front();
      end else begin
        if (take_dirty)
          for (tries = 0; tries < COUNTERS && pick < 0; tries = tries + 1) begin
            if (dirty[(dirty_next + tries) % COUNTERS] && (dirty_next + tries) % COUNTERS != held_counter)
              pick = (dirty_next + tries) % COUNTERS;
          end
        if (pick < 0) begin
          pick = sweep_next;
          sweep_next = (sweep_next + 1) % COUNTERS;
          if (pick == held_counter) begin
            pick = sweep_next;
            sweep_next = (sweep_next + 1) % COUNTERS;
          end
        end else
          dirty_next = (pick + 1) % COUNTERS;
        take_dirty = !take_dirty;
      end
      dirty[pick] = 1'b0;
      limit = base[pick] + freed[pick];
      transmitter.send_message_restarted(epoch, synced, restarted, pick % CLASSES, pick / CLASSES, limit);
      messages = messages + 1;
    end
  end

  // Send the current limit of one counter now, with one bit of the limit
  // inverted after the CRC when asked, so that the receiver drops it
  task send_counter(input integer counter, input corrupt);
    reg [15:0] value;
    begin
      value = base[counter] + freed[counter];
      dirty[counter] = 1'b0;
      if (corrupt)
        transmitter.send_message_limit_error(epoch, synced, restarted, counter % CLASSES, counter / CLASSES,
                                             value, 3'd0);
      else
        transmitter.send_message_restarted(epoch, synced, restarted, counter % CLASSES, counter / CLASSES,
                                           value);
      messages = messages + 1;
    end
  endtask

  // Sum the cells the far end still holds
  function integer total_held(input integer dummy);
    integer counter_number;
    begin
      total_held = 0;
      for (counter_number = 0; counter_number < COUNTERS; counter_number = counter_number + 1)
        total_held = total_held + held(counter_number);
    end
  endfunction

endmodule
