// Unicast or multicast packer
module packer #(
  parameter MULTICAST = 0,
  parameter STATE_INDEX_BITS = 7,
  parameter STATE_BITS = 38
) (
  input  wire                        clk,
  input  wire                        reset_n,

  input  wire                        request_valid,
  output wire                        request_ready,
  input  wire                        request_flush,
  input  wire [10:0]                 request_entry,
  input  wire [9:0]                  request_queue,
  input  wire [1:0]                  request_class,
  input  wire [2:0]                  request_port,
  input  wire [8:0]                  request_row,
  input  wire [10:0]                 request_length,
  input  wire [11:0]                 request_sequence,
  input  wire [5:0]                  request_cells,

  output wire                        fetch_request,
  input  wire                        fetch_grant,
  output wire [5:0]                  read_enable,
  output wire [8:0]                  read_row,
  input  wire [255:0]                row_data,
  output reg  [5:0]                  head_pop,

  output wire                        store_read_request,
  output wire [1:0]                  store_read_bank,
  output wire [8:0]                  store_read_row,
  input  wire                        store_read_grant,
  input  wire                        store_read_valid,
  input  wire [511:0]                store_read_data,
  input  wire                        store_read_double,
  output wire                        store_write_request,
  output wire [1:0]                  store_write_bank,
  output wire [8:0]                  store_write_row,
  output wire [511:0]                store_write_data,
  input  wire                        store_write_ready,

  output wire                        state_read_enable,
  output wire [STATE_INDEX_BITS-1:0] state_read_index,
  input  wire [STATE_BITS-1:0]       state_read_data,
  output wire                        state_write_enable,
  output wire [STATE_INDEX_BITS-1:0] state_write_index,
  output wire [STATE_BITS-1:0]       state_write_data,
  input  wire [15:0]                 now,

  output wire                        cell_valid,
  input  wire                        cell_taken,
  output wire [575:0]                cell_data,
  output wire                        flush_emitted,

  output reg                         release_valid,
  input  wire                        release_taken,
  output reg  [5:0]                  release_card,
  output reg  [1:0]                  release_class,
  output reg  [5:0]                  release_cells,

  input  wire [10:0]                 check_entry,
  output wire                        check_match,
  output wire [3*10-1:0]             emitted
);

  localparam SLOTS = 3;
  localparam BEATS = 4;
  localparam BEAT_ENTRIES = BEATS + 1;
  localparam STORE_LATENCY = 5;
  localparam COPIES = 4;
  localparam RESIDUE_PART = 504 / COPIES;

  function [1:0] slot_after(input [1:0] slot, input [1:0] step);
    slot_after = (slot + step >= SLOTS) ? slot + step - SLOTS : slot + step;
  endfunction

  // Header check, CRC-8 with polynomial 0x07 over bytes 0 to 6
  function [7:0] header_check(input [55:0] bytes);
    integer bit_index;
    reg [7:0] crc;
    begin
      crc = 8'h00;
      for (bit_index = 55; bit_index >= 0; bit_index = bit_index - 1)
        crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ bytes[bit_index]) ? 8'h07 : 8'h00);
      header_check = crc;
    end
  endfunction

  // Request register
  reg        r_valid;
  reg [2:0]  r_id;
  reg        r_flush;
  reg [10:0] r_entry;
  reg [1:0]  r_bank;
  reg [8:0]  r_row;
  reg [9:0]  r_queue;
  reg [1:0]  r_class;
  reg [5:0]  r_cells;
  reg [2:0]  next_id;

  wire [2:0] job_count;
  wire       r_done;

  assign request_ready = !r_valid && job_count != BEATS;
  wire request_accept = request_valid && request_ready;

  // Split the entry into bank and row, row = entry div 3
  wire [21:0] entry_scaled = {11'd0, request_entry} * 22'd683;
  wire [8:0]  entry_row = entry_scaled[19:11];
  wire [10:0] entry_base = {entry_row, 1'b0} + {2'b00, entry_row};
  wire [1:0]  entry_bank = request_entry[1:0] - entry_base[1:0];

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      r_valid <= 1'b0;
      r_id <= 3'd0;
      r_flush <= 1'b0;
      r_entry <= 11'd0;
      r_bank <= 2'd0;
      r_row <= 9'd0;
      r_queue <= 10'd0;
      r_class <= 2'd0;
      r_cells <= 6'd0;
      next_id <= 3'd0;
    end else if (request_accept) begin
      r_valid <= 1'b1;
      r_id <= next_id;
      r_flush <= request_flush;
      r_entry <= request_entry;
      r_bank <= entry_bank;
      r_row <= entry_row;
      r_queue <= request_queue;
      r_class <= request_class;
      r_cells <= request_cells;
      next_id <= next_id + 1'b1;
    end else if (r_done) begin
      r_valid <= 1'b0;
    end

  // Slots
  reg [1:0]   slot_head;
  reg [1:0]   slot_count;
  reg [2:0]   slot_id          [0:SLOTS-1];
  reg         slot_flush       [0:SLOTS-1];
  reg [10:0]  slot_entry       [0:SLOTS-1];
  reg [1:0]   slot_bank        [0:SLOTS-1];
  reg [8:0]   slot_row         [0:SLOTS-1];
  reg [9:0]   slot_queue       [0:SLOTS-1];
  reg [1:0]   slot_class       [0:SLOTS-1];
  reg [5:0]   slot_cells       [0:SLOTS-1];
  reg         slot_wait        [0:SLOTS-1];
  reg [2:0]   slot_wait_id     [0:SLOTS-1];
  reg         slot_ready       [0:SLOTS-1];
  reg [5:0]   slot_fill        [0:SLOTS-1];
  reg [15:0]  slot_sequence    [0:SLOTS-1];
  reg [9:0]   slot_tag         [0:SLOTS-1];
  reg         slot_tag_valid   [0:SLOTS-1];

  reg [SLOTS-1:0] slot_live;
  integer slot;
  integer older;
  integer flag_slot;
  integer next_slot;
  integer data_slot;
  integer write_slot;
  integer check_slot;

  always @(*)
    for (slot = 0; slot < SLOTS; slot = slot + 1)
      slot_live[slot] = slot_after(slot[1:0], SLOTS - slot_head) < slot_count;

  wire [1:0] tail = slot_after(slot_head, slot_count);

  // Stream and encode registers
  reg         s_valid;
  reg         s_first;
  reg         s_flush;
  reg [2:0]   s_id;
  reg [10:0]  s_entry;
  reg [1:0]   s_bank;
  reg [8:0]   s_row;
  reg [9:0]   s_queue;
  reg [1:0]   s_class;
  reg [5:0]   s_cells;
  reg [5:0]   s_emitted;
  reg         s_descriptor_pending;
  reg [5:0]   s_descriptor_offset;
  reg [503:0] working_residue;
  reg [5:0]   working_fill;
  reg [15:0]  working_sequence;
  reg [9:0]   working_tag;
  reg         working_tag_valid;
  reg         exit_valid;
  reg [2:0]   exit_id;

  reg         e_valid;
  reg [2:0]   e_id;
  reg [10:0]  e_entry;
  reg [1:0]   e_bank;
  reg [8:0]   e_row;
  reg [1:0]   e_class;
  reg [503:0] e_residue;
  reg [5:0]   e_fill;
  reg [15:0]  e_sequence;
  reg [9:0]   e_tag;
  reg         e_tag_valid;

  reg         w_valid;
  reg [10:0]  w_entry;
  reg [1:0]   w_class;
  reg [5:0]   w_fill;
  reg [15:0]  w_sequence;
  reg [9:0]   w_tag;
  reg         w_tag_valid;

  // Stage R
  // Compare with every older request that has not written back. Only the
  // youngest match matters for the wait, the hit itself needs no ordering.
  reg [SLOTS-1:0] slot_hit;
  reg [SLOTS-1:0] slot_takes_e;
  reg [2:0]       slot_match_id;
  reg [1:0]       position;

  always @(*) begin
    for (older = 0; older < SLOTS; older = older + 1)
      slot_hit[older] = slot_live[older] && slot_entry[older] == r_entry;
    slot_match_id = 3'd0;
    position = 2'd0;
    for (older = 0; older < SLOTS; older = older + 1) begin
      position = slot_after(slot_head, older[1:0]);
      if (slot_hit[position])
        slot_match_id = slot_id[position];
    end
  end

  wire slot_match = |slot_hit;

  // A copy from E gives way to a store answer and is taken in the next cycle,
  // which has none because reads are issued at most every second cycle. E's
  // residue is still there then, because it changes only as a packet leaves S
  // and none leaves while E is valid. Whether a live slot waits for the packet
  // in E is kept in a register, so the slots' write port decides from flops.
  wire            read_returned;
  reg [SLOTS-1:0] slot_waits_e;

  always @(*)
    for (older = 0; older < SLOTS; older = older + 1)
      slot_takes_e[older] = slot_waits_e[older] && !read_returned;
  wire       s_match = s_valid && s_entry == r_entry;
  wire       e_match = e_valid && e_entry == r_entry;
  wire       w_match = w_valid && w_entry == r_entry;
  wire       r_copy_later = !slot_match && !s_match && e_match && read_returned;
  wire       r_wait = slot_match || s_match || r_copy_later;
  wire [2:0] r_wait_id = slot_match ? slot_match_id : s_match ? s_id : e_id;
  wire       r_final = !r_wait && e_match;
  wire       r_read_needed = !slot_match && !s_match && !e_match;

  // A match in E is final. A match in W alone waits until W has left and then
  // reads the store, which has taken that write. The wait is for the
  // queue-state table, which is written as W leaves.
  wire       r_after_w = r_read_needed && w_match;

  // The read waits in its own register, so the store sees only flops
  reg        read_request;
  reg [2:0]  read_id;
  reg [1:0]  read_slot;
  reg [STATE_INDEX_BITS-1:0] read_state_index;
  reg [1:0]  read_bank;
  reg [8:0]  read_row_number;

  assign r_done = r_valid && slot_count != SLOTS && (!r_read_needed || !read_request) &&
                  !r_after_w;

  assign store_read_request = read_request;
  assign store_read_bank = read_bank;
  assign store_read_row = read_row_number;

  wire read_issued = read_request && store_read_grant;

  assign state_read_enable = read_issued;
  assign state_read_index = read_state_index;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      read_request <= 1'b0;
      read_id <= 3'd0;
      read_slot <= 2'd0;
      read_state_index <= {STATE_INDEX_BITS{1'b0}};
      read_bank <= 2'd0;
      read_row_number <= 9'd0;
    end else if (r_done && r_read_needed) begin
      read_request <= 1'b1;
      read_id <= r_id;
      read_slot <= tail;
      read_state_index <= r_entry[STATE_INDEX_BITS-1:0];
      read_bank <= r_bank;
      read_row_number <= r_row;
    end else if (read_issued) begin
      read_request <= 1'b0;
    end

  // Only the multicast table keeps the group emit tag
  wire [9:0] state_tag;
  wire       state_tag_valid;

  generate
    if (MULTICAST) begin : multicast_tag
      assign state_tag = state_read_data[47:38];
      assign state_tag_valid = state_read_data[50];
    end else begin : unicast_tag
      assign state_tag = 10'd0;
      assign state_tag_valid = 1'b0;
    end
  endgenerate

  // Track reads in flight by packet
  reg [STORE_LATENCY-1:0] read_pending;
  reg [3*STORE_LATENCY-1:0] read_pending_id;
  reg [2*STORE_LATENCY-3:0] read_pending_slot;
  reg       state_pending;
  reg [2:0] state_pending_id;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      read_pending <= {STORE_LATENCY{1'b0}};
      read_pending_id <= {3*STORE_LATENCY{1'b0}};
      read_pending_slot <= {2*STORE_LATENCY-2{1'b0}};
      state_pending <= 1'b0;
      state_pending_id <= 3'd0;
    end else begin
      read_pending <= {read_pending[STORE_LATENCY-2:0], read_issued};
      read_pending_id <= {read_pending_id[3*STORE_LATENCY-4:0], read_id};
      read_pending_slot <= {read_pending_slot[2*STORE_LATENCY-5:0], read_slot};
      state_pending <= read_issued;
      state_pending_id <= read_id;
    end

  assign     read_returned = store_read_valid && read_pending[STORE_LATENCY-1];
  wire [2:0] read_returned_id = read_pending_id[3*STORE_LATENCY-1 -: 3];

  // Clear the residue after a double error. Every write leaves the bytes past
  // the fill at zero, so a good entry needs no mask.
  wire [5:0]   returned_fill = store_read_double ? 6'd0 : store_read_data[5:0];
  wire [503:0] returned_residue = store_read_double ? 504'd0 : store_read_data[511:8];
  wire [5:0]   slot_input_fill = read_returned ? returned_fill : e_fill;
  integer beat_byte;

  // Stage S control
  wire         beat_valid;
  wire [262:0] beat_head;
  wire [255:0] beat = beat_head[262:7];
  wire [5:0]   beat_bytes = beat_head[6:1];
  wire         beat_last = beat_head[0];

  wire [1:0] cell_count;
  wire       cell_space = cell_count != 2'd2;

  // Merge only from registers, and load the next packet as the current one leaves
  wire last = s_flush || beat_last;
  wire go = s_valid && (s_flush || beat_valid) && cell_space &&
            (!last || (!e_valid && (s_flush || !release_valid)));
  wire leaving = go && last;

  wire [1:0] head = slot_head;
  wire       head_live = slot_count != 2'd0;
  wire       head_follows_current = slot_wait[head] && s_valid && slot_wait_id[head] == s_id;
  wire       head_follows_last = slot_wait[head] && exit_valid && slot_wait_id[head] == exit_id;
  wire       load_after = leaving && head_live && (slot_ready[head] || head_follows_current);
  wire       load_idle = !s_valid && head_live && (slot_ready[head] || head_follows_last);
  wire       load = load_after || load_idle;

  // Stage S merge
  // Rotate the beat by the fill modulo 32, then split it over two 32-byte chunks
  wire [4:0]   offset = working_fill[4:0];
  wire         upper_half = working_fill[5];
  wire [255:0] rotate1 = offset[0] ? {beat[7:0], beat[255:8]} : beat;
  wire [255:0] rotate2 = offset[1] ? {rotate1[15:0], rotate1[255:16]} : rotate1;
  wire [255:0] rotate4 = offset[2] ? {rotate2[31:0], rotate2[255:32]} : rotate2;
  wire [255:0] rotate8 = offset[3] ? {rotate4[63:0], rotate4[255:64]} : rotate4;
  wire [255:0] rotated = offset[4] ? {rotate8[127:0], rotate8[255:128]} : rotate8;

  // Merge the residue in the parts of the working residue below, each from
  // its own copy of the fill and flush flag. Only the cell's last byte is
  // merged here, and it takes a beat byte only when the fill is 32 or more.
  wire [7:0]   low_byte = rotated[7:0] & {8{upper_half && !s_flush}};
  wire [503:0] merged_parts;
  wire [503:0] residue_parts;
  wire [511:0] merged = {merged_parts, low_byte};
  wire [6:0]   total = {1'b0, working_fill} + {1'b0, s_flush ? 6'd0 : beat_bytes};
  wire         emit = s_flush ? working_fill != 6'd0 : total[6];

  wire [511:0] payload = merged;
  wire [5:0]   fill_out = s_flush ? 6'd0 : total[5:0];

  wire       first_valid = !s_flush && (s_first || s_descriptor_pending);
  wire [5:0] first_offset = s_first ? working_fill : s_descriptor_offset;

  // Count multicast cells per class for the group emit tag
  reg [9:0] class_emitted [0:3];
  wire [9:0] tag_next = class_emitted[s_class] + 1'b1;
  wire [9:0] tag_out = (MULTICAST && emit) ? tag_next : working_tag;
  wire       tag_valid_out = working_tag_valid || (MULTICAST && emit);

  // Build the header
  wire [55:0] header_fields = {MULTICAST ? 2'd1 : 2'd0, s_class,
                               MULTICAST ? s_queue : {4'd0, s_queue[5:0]},
                               working_sequence,
                               first_valid, first_valid ? first_offset : 6'd0,
                               s_flush, s_flush ? working_fill : 6'd0,
                               12'd0};
  wire [63:0] header = {header_fields, header_check(header_fields)};

  wire [15:0] sequence_out = working_sequence + {15'd0, emit};
  wire [5:0]  emitted_out = s_emitted + {5'd0, emit};

  // Slot and S updates
  wire       push_slot = r_done;
  wire [1:0] head_next = load ? slot_after(slot_head, 2'd1) : slot_head;
  wire [1:0] count_next = slot_count + {1'b0, push_slot} - {1'b0, load};
  wire [1:0] tail_next = slot_after(head_next, count_next);
  wire       s_valid_next = load || (s_valid && !leaving);
  wire       exit_next = exit_valid || leaving;
  wire [2:0] e_id_next = leaving ? s_id : e_id;

  reg [SLOTS-1:0] wait_next;
  reg [SLOTS-1:0] ready_next;
  reg [SLOTS-1:0] waits_e_next;

  always @(*)
    for (next_slot = 0; next_slot < SLOTS; next_slot = next_slot + 1) begin
      wait_next[next_slot] = slot_wait[next_slot];
      ready_next[next_slot] = slot_ready[next_slot];
      if (push_slot && tail == next_slot[1:0]) begin
        wait_next[next_slot] = r_wait;
        ready_next[next_slot] = r_final;
      end else if (slot_live[next_slot]) begin
        if (slot_takes_e[next_slot]) begin
          wait_next[next_slot] = 1'b0;
          ready_next[next_slot] = 1'b1;
        end
        if (!slot_wait[next_slot] && read_returned && slot_id[next_slot] == read_returned_id)
          ready_next[next_slot] = 1'b1;
      end

      // Wait for the packet in E, as the slot will stand in the next cycle
      if (push_slot && tail == next_slot[1:0])
        waits_e_next[next_slot] = r_wait && exit_next && r_wait_id == e_id_next;
      else if (load && slot_head == next_slot[1:0])
        waits_e_next[next_slot] = 1'b0;
      else
        waits_e_next[next_slot] = slot_live[next_slot] && wait_next[next_slot] && exit_next &&
                                  slot_wait_id[next_slot] == e_id_next;
    end

  wire head_ready_next = count_next != 2'd0 && ready_next[head_next];

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      slot_head <= 2'd0;
      slot_count <= 2'd0;
      slot_waits_e <= {SLOTS{1'b0}};
      for (flag_slot = 0; flag_slot < SLOTS; flag_slot = flag_slot + 1) begin
        slot_wait[flag_slot] <= 1'b0;
        slot_ready[flag_slot] <= 1'b0;
      end
    end else begin
      slot_head <= head_next;
      slot_count <= count_next;
      slot_waits_e <= waits_e_next;
      for (flag_slot = 0; flag_slot < SLOTS; flag_slot = flag_slot + 1) begin
        slot_wait[flag_slot] <= wait_next[flag_slot];
        slot_ready[flag_slot] <= ready_next[flag_slot];
      end
    end

  // Write one slot residue a cycle: the store's answer, the copy a waiting
  // slot takes from E, or else the tail while it is free, so a request pushed
  // with a final match finds E's copy in its slot. Only one request can take a
  // given copy from E, because a later request of the same entry matches that
  // one first, so no two of them meet. The port is decided a cycle ahead, in
  // one register copy per part of the register file, and the answer's slot
  // travels with its read.
  reg [1:0] port_index_next;

  always @(*) begin
    port_index_next = tail_next;
    for (write_slot = 0; write_slot < SLOTS; write_slot = write_slot + 1)
      if (waits_e_next[write_slot])
        port_index_next = write_slot[1:0];
  end

  wire port_take_next = |waits_e_next || count_next != SLOTS;
  wire [503:0] head_residue;

  genvar part;
  generate
    for (part = 0; part < COPIES; part = part + 1) begin : slot_part
      reg [RESIDUE_PART-1:0] residue [0:SLOTS-1];
      (* keep *) reg         take;
      (* keep *) reg [1:0]   take_index;
      (* keep *) reg         answer_due;
      (* keep *) reg [1:0]   answer_index;

      (* keep *)
      always @(posedge clk or negedge reset_n)
        if (!reset_n) begin
          take <= 1'b0;
          take_index <= 2'd0;
          answer_due <= 1'b0;
          answer_index <= 2'd0;
        end else begin
          take <= port_take_next;
          take_index <= port_index_next;
          answer_due <= read_pending[STORE_LATENCY-2];
          answer_index <= read_pending_slot[2*STORE_LATENCY-3 -: 2];
        end

      wire       answer = store_read_valid && answer_due;
      wire [1:0] index = answer ? answer_index : take_index;

      always @(posedge clk)
        if (answer || take)
          residue[index] <= answer ? returned_residue[RESIDUE_PART*part +: RESIDUE_PART] :
                                     e_residue[RESIDUE_PART*part +: RESIDUE_PART];

      assign head_residue[RESIDUE_PART*part +: RESIDUE_PART] = residue[slot_head];
    end
  endgenerate

  always @(posedge clk)
    for (data_slot = 0; data_slot < SLOTS; data_slot = data_slot + 1) begin
      if (push_slot && tail == data_slot[1:0]) begin
        slot_id[data_slot] <= r_id;
        slot_flush[data_slot] <= r_flush;
        slot_entry[data_slot] <= r_entry;
        slot_bank[data_slot] <= r_bank;
        slot_row[data_slot] <= r_row;
        slot_queue[data_slot] <= r_queue;
        slot_class[data_slot] <= r_class;
        slot_cells[data_slot] <= r_cells;
        slot_wait_id[data_slot] <= r_wait_id;
      end

      // Take the fill from the store or from E, and the state from its table
      // or from E. A free slot loads them in every cycle, so a final match is
      // held as the slot is pushed. Any other push loads a copy that the
      // store's answer or E replaces before the slot is ready, and the enable
      // stays off the in-flight compare.
      if (!slot_live[data_slot] || slot_takes_e[data_slot] ||
          (read_returned && slot_id[data_slot] == read_returned_id))
        slot_fill[data_slot] <= slot_input_fill;
      if (!slot_live[data_slot] || slot_takes_e[data_slot]) begin
        slot_sequence[data_slot] <= e_sequence;
        slot_tag[data_slot] <= e_tag;
        slot_tag_valid[data_slot] <= e_tag_valid;
      end else if (state_pending && slot_id[data_slot] == state_pending_id) begin
        slot_sequence[data_slot] <= state_read_data[15:0];
        slot_tag[data_slot] <= state_tag;
        slot_tag_valid[data_slot] <= state_tag_valid;
      end
    end

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      s_valid <= 1'b0;
      s_first <= 1'b0;
      s_flush <= 1'b0;
      s_id <= 3'd0;
      s_entry <= 11'd0;
      s_bank <= 2'd0;
      s_row <= 9'd0;
      s_queue <= 10'd0;
      s_class <= 2'd0;
      s_cells <= 6'd0;
      s_emitted <= 6'd0;
      s_descriptor_pending <= 1'b0;
      s_descriptor_offset <= 6'd0;
      exit_valid <= 1'b0;
      exit_id <= 3'd0;
    end else begin
      if (go) begin
        s_first <= 1'b0;
        s_emitted <= emitted_out;
        s_descriptor_pending <= first_valid && !emit;
        if (s_first)
          s_descriptor_offset <= working_fill;
      end
      if (leaving) begin
        s_valid <= 1'b0;
        exit_valid <= 1'b1;
        exit_id <= s_id;
      end
      if (load) begin
        s_valid <= 1'b1;
        s_first <= 1'b1;
        s_flush <= slot_flush[head];
        s_id <= slot_id[head];
        s_entry <= slot_entry[head];
        s_bank <= slot_bank[head];
        s_row <= slot_row[head];
        s_queue <= slot_queue[head];
        s_class <= slot_class[head];
        s_cells <= slot_cells[head];
        s_emitted <= 6'd0;
        s_descriptor_pending <= 1'b0;
      end
    end

  // Keep the working residue, or replace it with the next packet's own. A
  // ready slot never waits, so the slot is taken whenever the head is ready as
  // the current packet leaves or while S is idle. Both decisions are made a
  // cycle ahead, in one register copy per part of the working residue, so the
  // enable of each part waits only for go and a flop beside it. The choice
  // leaves go out, because an idle take never meets go and a part that is
  // enabled without an idle take moves exactly when go is set.
  wire [COPIES-1:0] working_enable;
  wire [COPIES-1:0] working_take;
  genvar merge_byte;

  generate
    for (part = 0; part < COPIES; part = part + 1) begin : working_part
      (* keep *) reg       head_ready;
      (* keep *) reg       idle_take;
      (* keep *) reg       flush;
      (* keep *) reg [5:0] fill;

      // Enable the bytes after the fill, none for a flush
      wire [6:0]   part_total = {1'b0, fill} + {1'b0, flush ? 6'd0 : beat_bytes};
      wire [31:0]  part_after;
      wire [255:0] part_chunk0;
      wire [255:0] part_chunk1;
      wire [247:0] part_chunk2;

      for (merge_byte = 0; merge_byte < 32; merge_byte = merge_byte + 1) begin : after
        assign part_after[31 - merge_byte] = merge_byte >= fill[4:0];
      end

      wire [31:0] part_enable0 = (fill[5] || flush) ? 32'd0 : part_after;
      wire [31:0] part_enable1 = flush ? 32'd0 : fill[5] ? part_after : ~part_after;
      wire [30:0] part_enable2 = (fill[5] && !flush) ? ~part_after[31:1] : 31'd0;

      for (merge_byte = 0; merge_byte < 32; merge_byte = merge_byte + 1) begin : chunk
        assign part_chunk0[255 - 8*merge_byte -: 8] = rotated[255 - 8*merge_byte -: 8] &
                                                      {8{part_enable0[31 - merge_byte]}};
        assign part_chunk1[255 - 8*merge_byte -: 8] = rotated[255 - 8*merge_byte -: 8] &
                                                      {8{part_enable1[31 - merge_byte]}};
        if (merge_byte < 31) begin : upper
          assign part_chunk2[247 - 8*merge_byte -: 8] = rotated[255 - 8*merge_byte -: 8] &
                                                        {8{part_enable2[30 - merge_byte]}};
        end
      end

      // Keep the bytes past the cell, or none after a flush
      wire [503:0] part_merged = {part_chunk0, part_chunk1[255:8]} | working_residue;
      wire [503:0] part_residue = flush ? 504'd0 : part_total[6] ? {part_chunk2, 256'd0} : part_merged;

      assign merged_parts[RESIDUE_PART*part +: RESIDUE_PART] = part_merged[RESIDUE_PART*part +: RESIDUE_PART];
      assign residue_parts[RESIDUE_PART*part +: RESIDUE_PART] = part_residue[RESIDUE_PART*part +: RESIDUE_PART];

      (* keep *)
      always @(posedge clk or negedge reset_n)
        if (!reset_n) begin
          head_ready <= 1'b0;
          idle_take <= 1'b0;
          flush <= 1'b0;
          fill <= 6'd0;
        end else begin
          head_ready <= head_ready_next;
          idle_take <= !s_valid_next && head_ready_next;
          if (load)
            flush <= slot_flush[head];
          if (working_enable[part])
            fill <= working_take[part] ? slot_fill[head] : flush ? 6'd0 : part_total[5:0];
        end

      assign working_enable[part] = go || idle_take;
      assign working_take[part] = ((flush || beat_last) && head_ready) || idle_take;

      always @(posedge clk or negedge reset_n)
        if (!reset_n)
          working_residue[RESIDUE_PART*part +: RESIDUE_PART] <= {RESIDUE_PART{1'b0}};
        else if (working_enable[part])
          working_residue[RESIDUE_PART*part +: RESIDUE_PART] <=
            working_take[part] ? head_residue[RESIDUE_PART*part +: RESIDUE_PART] :
                                 residue_parts[RESIDUE_PART*part +: RESIDUE_PART];
    end
  endgenerate

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      working_fill <= 6'd0;
      working_sequence <= 16'd0;
      working_tag <= 10'd0;
      working_tag_valid <= 1'b0;
    end else if (working_enable[0]) begin
      if (working_take[0]) begin
        working_fill <= slot_fill[head];
        working_sequence <= slot_sequence[head];
        working_tag <= slot_tag[head];
        working_tag_valid <= slot_tag_valid[head];
      end else begin
        working_fill <= fill_out;
        working_sequence <= sequence_out;
        working_tag <= tag_out;
        working_tag_valid <= tag_valid_out;
      end
    end

  integer class_index;
  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      for (class_index = 0; class_index < 4; class_index = class_index + 1)
        class_emitted[class_index] <= 10'd0;
    end else if (MULTICAST && go && emit) begin
      class_emitted[s_class] <= tag_next;
    end

  assign emitted = {class_emitted[2], class_emitted[1], class_emitted[0]};

  // Stage E
  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      e_valid <= 1'b0;
      e_id <= 3'd0;
      e_entry <= 11'd0;
      e_bank <= 2'd0;
      e_row <= 9'd0;
      e_class <= 2'd0;
      e_fill <= 6'd0;
      e_sequence <= 16'd0;
      e_tag <= 10'd0;
      e_tag_valid <= 1'b0;
    end else if (leaving) begin
      e_valid <= 1'b1;
      e_id <= s_id;
      e_entry <= s_entry;
      e_bank <= s_bank;
      e_row <= s_row;
      e_class <= s_class;
      e_fill <= fill_out;
      e_sequence <= sequence_out;
      e_tag <= tag_out;
      e_tag_valid <= tag_valid_out;
    end else if (store_write_ready) begin
      e_valid <= 1'b0;
    end

  // Load E's residue in parts, each with its own copy of the flush flag, so
  // the enable of a part waits only for go and a flop beside it
  generate
    for (part = 0; part < COPIES; part = part + 1) begin : exit_part
      (* keep *) reg flush;

      (* keep *)
      always @(posedge clk or negedge reset_n)
        if (!reset_n)
          flush <= 1'b0;
        else if (load)
          flush <= slot_flush[head];

      always @(posedge clk)
        if (go && (flush || beat_last))
          e_residue[RESIDUE_PART*part +: RESIDUE_PART] <= residue_parts[RESIDUE_PART*part +: RESIDUE_PART];
    end
  endgenerate

  // Stage W
  // Keep W's control fields only, because the store holds the residue. W loads
  // in every ready cycle and holds while the store's write port is not ready.
  wire w_leaving = w_valid && store_write_ready;

  assign store_write_request = e_valid;
  assign store_write_bank = e_bank;
  assign store_write_row = e_row;
  assign store_write_data = {e_residue, 2'b00, e_fill};

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      w_valid <= 1'b0;
      w_entry <= 11'd0;
      w_class <= 2'd0;
      w_fill <= 6'd0;
      w_sequence <= 16'd0;
      w_tag <= 10'd0;
      w_tag_valid <= 1'b0;
    end else if (store_write_ready) begin
      w_valid <= e_valid;
      w_entry <= e_entry;
      w_class <= e_class;
      w_fill <= e_fill;
      w_sequence <= e_sequence;
      w_tag <= e_tag;
      w_tag_valid <= e_tag_valid;
    end

  // Write the queue state as W leaves
  assign state_write_enable = w_leaving;
  assign state_write_index = w_entry[STATE_INDEX_BITS-1:0];
  generate
    if (MULTICAST) begin : multicast_state
      assign state_write_data = {w_tag_valid, w_class, w_tag, now, w_fill, w_sequence};
    end else begin : unicast_state
      assign state_write_data = {now, w_fill, w_sequence};
    end
  endgenerate

  // Releases and cells
  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      release_valid <= 1'b0;
      release_card <= 6'd0;
      release_class <= 2'd0;
      release_cells <= 6'd0;
    end else if (leaving && !s_flush) begin
      release_valid <= 1'b1;
      release_card <= MULTICAST ? 6'd0 : s_queue[5:0];
      release_class <= s_class;
      release_cells <= s_cells - emitted_out;
    end else if (release_taken) begin
      release_valid <= 1'b0;
    end

  wire [1:0] cell_fifo_count;

  packer_fifo #(.WIDTH(576), .DEPTH(2), .BYPASS(0), .COPIES(COPIES)) cell_fifo (
    .clk(clk),
    .reset_n(reset_n),
    .push(go && emit),
    .push_data({header, payload}),
    .pop(cell_taken),
    .head_valid(cell_valid),
    .head_data(cell_data),
    .count(cell_fifo_count)
  );

  assign cell_count = cell_fifo_count;
  assign flush_emitted = go && emit && s_flush;

  // Group check
  reg slot_check;

  always @(*) begin
    slot_check = 1'b0;
    for (check_slot = 0; check_slot < SLOTS; check_slot = check_slot + 1)
      if (slot_live[check_slot] && slot_entry[check_slot] == check_entry)
        slot_check = 1'b1;
  end

  assign check_match = slot_check ||
                       (r_valid && r_entry == check_entry) ||
                       (s_valid && s_entry == check_entry) ||
                       (e_valid && e_entry == check_entry) ||
                       (w_valid && w_entry == check_entry);

  // Fetch
  wire        job_valid;
  wire [34:0] job;
  wire [2:0]  job_port = job[34:32];
  wire [8:0]  job_row = job[31:23];
  wire [10:0] job_length = job[22:12];
  wire [11:0] job_sequence = job[11:0];

  reg  [5:0]  beat_number;
  wire [11:0] stream_bytes = {1'b0, job_length} + 12'd4;
  wire [11:0] beat_bytes_rounded = stream_bytes + 12'd31;
  wire [11:0] row_bytes_rounded = {1'b0, job_length} + 12'd31;
  wire [5:0]  job_beats = beat_bytes_rounded[10:5];
  wire [5:0]  job_rows = row_bytes_rounded[10:5];
  wire        token_last = beat_number == job_beats - 1'b1;
  wire        token_read = beat_number < job_rows;
  wire [11:0] remaining = stream_bytes - {1'b0, beat_number, 5'd0};
  wire [5:0]  token_bytes = token_last ? remaining[5:0] : 6'd32;

  wire [2:0] beat_count;
  reg        fetch_valid;
  reg        fetch_read;
  reg        fetch_first;
  reg        fetch_last;
  reg        fetch_pop;
  reg [5:0]  fetch_bytes;
  reg [5:0]  fetch_port;
  reg [31:0] fetch_descriptor;
  reg        arrive_valid;
  reg        arrive_read;
  reg        arrive_first;
  reg        arrive_last;
  reg        arrive_pop;
  reg [5:0]  arrive_bytes;
  reg [5:0]  arrive_port;
  reg [31:0] arrive_descriptor;
  reg [31:0] carry;

  // Every beat passes through the ring of the beat queue, so a beat holds its
  // credit for a cycle longer and the queue has one entry more than BEATS.
  // A beat that reads a row waits for the shared row bus.
  wire credit = {1'b0, beat_count} + {3'b000, fetch_valid} + {3'b000, arrive_valid} < BEAT_ENTRIES;
  wire issue = job_valid && credit && (fetch_grant || !token_read);

  assign fetch_request = job_valid && credit && token_read;

  packer_fifo #(.WIDTH(35), .DEPTH(BEATS)) job_fifo (
    .clk(clk),
    .reset_n(reset_n),
    .push(request_accept && !request_flush),
    .push_data({request_port, request_row, request_length, request_sequence}),
    .pop(issue && token_last),
    .head_valid(job_valid),
    .head_data(job),
    .count(job_count)
  );

  assign read_enable = (issue && token_read) ? (6'd1 << job_port) : 6'd0;
  assign read_row = job_row + {3'd0, beat_number};

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      beat_number <= 6'd0;
      fetch_valid <= 1'b0;
      fetch_read <= 1'b0;
      fetch_first <= 1'b0;
      fetch_last <= 1'b0;
      fetch_pop <= 1'b0;
      fetch_bytes <= 6'd0;
      fetch_port <= 6'd0;
      fetch_descriptor <= 32'd0;
      arrive_valid <= 1'b0;
      arrive_read <= 1'b0;
      arrive_first <= 1'b0;
      arrive_last <= 1'b0;
      arrive_pop <= 1'b0;
      arrive_bytes <= 6'd0;
      arrive_port <= 6'd0;
      arrive_descriptor <= 32'd0;
      carry <= 32'd0;
      head_pop <= 6'd0;
    end else begin
      if (issue)
        beat_number <= token_last ? 6'd0 : beat_number + 1'b1;

      fetch_valid <= issue;
      fetch_read <= token_read;
      fetch_first <= beat_number == 6'd0;
      fetch_last <= token_last;
      fetch_pop <= issue && beat_number == job_rows - 1'b1;
      fetch_bytes <= token_bytes;
      fetch_port <= 6'd1 << job_port;
      fetch_descriptor <= {job_length, job_port, job_sequence, MULTICAST ? 1'b1 : 1'b0, 5'd0};

      arrive_valid <= fetch_valid;
      arrive_read <= fetch_read;
      arrive_first <= fetch_first;
      arrive_last <= fetch_last;
      arrive_pop <= fetch_pop;
      arrive_bytes <= fetch_bytes;
      arrive_port <= fetch_port;
      arrive_descriptor <= fetch_descriptor;

      if (arrive_valid)
        carry <= row_data[31:0];
      head_pop <= arrive_pop ? arrive_port : 6'd0;
    end

  // Build the beat from the carried bytes and the new row
  wire [255:0] beat_raw = {arrive_first ? arrive_descriptor : carry,
                           arrive_read ? row_data[255:32] : 224'd0};
  reg  [255:0] beat_mask;

  always @(*)
    for (beat_byte = 0; beat_byte < 32; beat_byte = beat_byte + 1)
      beat_mask[255 - 8*beat_byte -: 8] = (beat_byte < arrive_bytes) ? 8'hff : 8'h00;

  packer_fifo #(.WIDTH(263), .DEPTH(BEAT_ENTRIES), .BYPASS(0), .COPIES(COPIES)) beat_fifo (
    .clk(clk),
    .reset_n(reset_n),
    .push(arrive_valid),
    .push_data({beat_raw & beat_mask, arrive_bytes, arrive_last}),
    .pop(go && !s_flush),
    .head_valid(beat_valid),
    .head_data(beat_head),
    .count(beat_count)
  );

endmodule
