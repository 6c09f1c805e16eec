// Ingress segmenter
module segmenter #(
  parameter CLASSES = 2
) (
  input  wire             clk,
  input  wire             reset_n,
  input  wire             test_enable,
  output wire             sweep_done,

  input  wire [5:0]       head_valid,
  input  wire [6*9-1:0]   head_row,
  input  wire [6*11-1:0]  head_length,
  input  wire [6*12-1:0]  head_sequence,
  input  wire [6*48-1:0]  head_dmac,
  input  wire [6*3-1:0]   head_pcp,
  output wire [5:0]       head_pop,
  output wire [5:0]       read_enable,
  output wire [6*9-1:0]   read_row,
  input  wire [6*256-1:0] read_data,

  output wire             lookup_request,
  output wire [47:0]      lookup_dmac,
  output wire [2:0]       lookup_pcp,
  input  wire             lookup_done,
  input  wire             lookup_hit,
  input  wire             lookup_drop,
  input  wire             lookup_multicast,
  input  wire [9:0]       lookup_destination,
  input  wire [1:0]       lookup_class,
  input  wire             group_write_request,
  input  wire [9:0]       group_write_group,
  output wire             group_write_ack,
  output wire             group_write_busy,

  output wire             admit_request,
  output wire             admit_multicast,
  output wire [5:0]       admit_card,
  output wire [1:0]       admit_class,
  output wire [5:0]       admit_cells,
  output wire [2:0]       admit_port,
  input  wire [1:0]       admit_answer,
  output reg              release_valid,
  output reg              release_multicast,
  output reg  [5:0]       release_card,
  output reg  [1:0]       release_class,
  output reg  [5:0]       release_cells,

  output reg              cell_valid,
  input  wire             cell_ready,
  output reg  [575:0]     cell_data,
  input  wire [8:0]       buffer_level,
  input  wire [3*10-1:0]  mcast_dequeued,

  input  wire             reg_select,
  input  wire             reg_write,
  input  wire [11:0]      reg_addr,
  input  wire [31:0]      reg_wdata,
  output wire             reg_ack,
  output wire [31:0]      reg_rdata,
  output wire             reg_error
);

  localparam UNICAST_QUEUES = 64 * CLASSES;
  localparam UNICAST_INDEX_BITS = $clog2(UNICAST_QUEUES);
  localparam UNICAST_STATE_BITS = 38;
  localparam MULTICAST_STATE_BITS = 51;
  localparam CYCLES_PER_MICROSECOND = 50;

  // Count microseconds for the age tables
  reg [5:0]  tick;
  reg [15:0] now;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      tick <= 6'd0;
      now <= 16'd0;
    end else if (tick == CYCLES_PER_MICROSECOND - 1) begin
      tick <= 6'd0;
      now <= now + 1'b1;
    end else begin
      tick <= tick + 1'b1;
    end

  // Registers
  wire [15:0] flush_age;
  wire [8:0]  flush_level;
  wire [15:0] flush_gap;
  wire        inject_armed;
  wire [1:0]  inject_bank;
  wire [2:0]  inject_word;
  wire        inject_double;
  wire        inject_applied;
  wire [1:0]  ecc_single;
  wire [1:0]  ecc_double;
  wire        lookup_drop_event;
  wire        admit_drop_event;
  wire [1:0]  flush_cell;
  wire        multicast_read_wait;
  wire        multicast_write_stall;
  wire        multicast_write_buffered;

  segmenter_registers registers (
    .clk(clk),
    .reset_n(reset_n),
    .reg_select(reg_select),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .sweep_done(sweep_done),
    .flush_age(flush_age),
    .flush_level(flush_level),
    .flush_gap(flush_gap),
    .inject_armed(inject_armed),
    .inject_bank(inject_bank),
    .inject_word(inject_word),
    .inject_double(inject_double),
    .inject_applied(inject_applied),
    .ecc_single(ecc_single),
    .ecc_double(ecc_double),
    .lookup_drop(lookup_drop_event),
    .admit_drop(admit_drop_event),
    .flush_cell(flush_cell),
    .multicast_read_wait(multicast_read_wait),
    .multicast_write_stall(multicast_write_stall),
    .multicast_write_buffered(multicast_write_buffered)
  );

  // Residue store
  wire         store_sweep_done;
  wire         unicast_read_request;
  wire [1:0]   unicast_read_bank;
  wire [8:0]   unicast_read_row;
  wire         unicast_read_grant;
  wire         unicast_read_valid;
  wire [511:0] unicast_read_data;
  wire         unicast_read_single;
  wire         unicast_read_double;
  wire         multicast_read_request;
  wire [1:0]   multicast_read_bank;
  wire [8:0]   multicast_read_row;
  wire         multicast_read_grant;
  wire         multicast_read_valid;
  wire [511:0] multicast_read_data;
  wire         multicast_read_single;
  wire         multicast_read_double;
  wire         unicast_write_request;
  wire [1:0]   unicast_write_bank;
  wire [8:0]   unicast_write_row;
  wire [511:0] unicast_write_data;
  wire         unicast_write_ready;
  wire         multicast_write_request;
  wire [1:0]   multicast_write_bank;
  wire [8:0]   multicast_write_row;
  wire [511:0] multicast_write_data;
  wire         multicast_write_ready;

  residue_store store (
    .clk(clk),
    .reset_n(reset_n),
    .test_enable(test_enable),
    .sweep_done(store_sweep_done),
    .unicast_read_request(unicast_read_request),
    .unicast_read_bank(unicast_read_bank),
    .unicast_read_row(unicast_read_row),
    .unicast_read_grant(unicast_read_grant),
    .unicast_read_valid(unicast_read_valid),
    .unicast_read_data(unicast_read_data),
    .unicast_read_single(unicast_read_single),
    .unicast_read_double(unicast_read_double),
    .multicast_read_request(multicast_read_request),
    .multicast_read_bank(multicast_read_bank),
    .multicast_read_row(multicast_read_row),
    .multicast_read_grant(multicast_read_grant),
    .multicast_read_valid(multicast_read_valid),
    .multicast_read_data(multicast_read_data),
    .multicast_read_single(multicast_read_single),
    .multicast_read_double(multicast_read_double),
    .unicast_write_request(unicast_write_request),
    .unicast_write_bank(unicast_write_bank),
    .unicast_write_row(unicast_write_row),
    .unicast_write_data(unicast_write_data),
    .unicast_write_ready(unicast_write_ready),
    .multicast_write_request(multicast_write_request),
    .multicast_write_bank(multicast_write_bank),
    .multicast_write_row(multicast_write_row),
    .multicast_write_data(multicast_write_data),
    .multicast_write_ready(multicast_write_ready),
    .inject_armed(inject_armed),
    .inject_bank(inject_bank),
    .inject_word(inject_word),
    .inject_double(inject_double),
    .inject_applied(inject_applied),
    .unicast_read_wait(),
    .multicast_read_wait(multicast_read_wait),
    .multicast_write_stall(multicast_write_stall),
    .multicast_write_buffered(multicast_write_buffered)
  );

  assign ecc_single = {multicast_read_single, unicast_read_single};
  assign ecc_double = {multicast_read_double, unicast_read_double};

  // Queue-state tables, one per packer
  wire                            unicast_state_sweep_done;
  wire                            unicast_state_read;
  wire [UNICAST_INDEX_BITS-1:0]   unicast_state_index;
  wire                            unicast_scan_request;
  wire [UNICAST_INDEX_BITS-1:0]   unicast_scan_index;
  wire                            unicast_scan_grant;
  wire [UNICAST_STATE_BITS-1:0]   unicast_state_data;
  wire [UNICAST_STATE_BITS-1:0]   unicast_scan_data;
  wire                            unicast_state_write;
  wire [UNICAST_INDEX_BITS-1:0]   unicast_state_write_index;
  wire [UNICAST_STATE_BITS-1:0]   unicast_state_write_data;

  queue_state #(
    .ENTRIES(UNICAST_QUEUES),
    .WIDTH(UNICAST_STATE_BITS),
    .BLOCK(0)
  ) unicast_state (
    .clk(clk),
    .reset_n(reset_n),
    .test_enable(test_enable),
    .sweep_done(unicast_state_sweep_done),
    .packer_read(unicast_state_read),
    .packer_index(unicast_state_index),
    .other_read(unicast_scan_request),
    .other_index(unicast_scan_index),
    .other_grant(unicast_scan_grant),
    .read_data(unicast_state_data),
    .other_data(unicast_scan_data),
    .write_enable(unicast_state_write),
    .write_index(unicast_state_write_index),
    .write_data(unicast_state_write_data)
  );

  wire                            multicast_state_sweep_done;
  wire                            multicast_state_read;
  wire [9:0]                      multicast_state_index;
  wire                            multicast_other_read;
  wire [9:0]                      multicast_other_index;
  wire                            multicast_other_grant;
  wire [MULTICAST_STATE_BITS-1:0] multicast_state_data;
  wire                            multicast_state_write;
  wire [9:0]                      multicast_state_write_index;
  wire [MULTICAST_STATE_BITS-1:0] multicast_state_write_data;

  queue_state #(
    .ENTRIES(1024),
    .WIDTH(MULTICAST_STATE_BITS),
    .BLOCK(1)
  ) multicast_state (
    .clk(clk),
    .reset_n(reset_n),
    .test_enable(test_enable),
    .sweep_done(multicast_state_sweep_done),
    .packer_read(multicast_state_read),
    .packer_index(multicast_state_index),
    .other_read(multicast_other_read),
    .other_index(multicast_other_index),
    .other_grant(multicast_other_grant),
    .read_data(multicast_state_data),
    .other_data(),
    .write_enable(multicast_state_write),
    .write_index(multicast_state_write_index),
    .write_data(multicast_state_write_data)
  );

  reg swept;

  always @(posedge clk or negedge reset_n)
    if (!reset_n)
      swept <= 1'b0;
    else
      swept <= store_sweep_done && unicast_state_sweep_done && multicast_state_sweep_done;

  assign sweep_done = swept;

  // Arbiter
  wire [5:0]  drop_pop;
  wire [1:0]  dispatch_valid;
  wire [1:0]  dispatch_taken;
  wire [21:0] dispatch_entry;
  wire [19:0] dispatch_queue;
  wire [3:0]  dispatch_class;
  wire [5:0]  dispatch_port;
  wire [17:0] dispatch_row;
  wire [21:0] dispatch_length;
  wire [23:0] dispatch_sequence;
  wire [11:0] dispatch_cells;
  wire [9:0]  check_group;
  wire        multicast_check_match;
  wire        check_read_request;
  wire [29:0] multicast_emitted;
  reg         unicast_flush_valid;
  reg  [10:0] unicast_flush_entry;
  reg         multicast_flush_valid;
  reg  [9:0]  multicast_flush_group;
  reg  [1:0]  multicast_flush_class;

  segmenter_arbiter arbiter (
    .clk(clk),
    .reset_n(reset_n),
    .enable(sweep_done),
    .head_valid(head_valid),
    .head_row(head_row),
    .head_length(head_length),
    .head_sequence(head_sequence),
    .head_dmac(head_dmac),
    .head_pcp(head_pcp),
    .head_pop(head_pop),
    .drop_pop(drop_pop),
    .lookup_request(lookup_request),
    .lookup_dmac(lookup_dmac),
    .lookup_pcp(lookup_pcp),
    .lookup_done(lookup_done),
    .lookup_drop(lookup_drop),
    .lookup_multicast(lookup_multicast),
    .lookup_destination(lookup_destination),
    .lookup_class(lookup_class),
    .group_write_request(group_write_request),
    .group_write_group(group_write_group),
    .group_write_ack(group_write_ack),
    .group_write_busy(group_write_busy),
    .admit_request(admit_request),
    .admit_multicast(admit_multicast),
    .admit_card(admit_card),
    .admit_class(admit_class),
    .admit_cells(admit_cells),
    .admit_port(admit_port),
    .admit_answer(admit_answer),
    .dispatch_valid(dispatch_valid),
    .dispatch_taken(dispatch_taken),
    .dispatch_entry(dispatch_entry),
    .dispatch_queue(dispatch_queue),
    .dispatch_class(dispatch_class),
    .dispatch_port(dispatch_port),
    .dispatch_row(dispatch_row),
    .dispatch_length(dispatch_length),
    .dispatch_sequence(dispatch_sequence),
    .dispatch_cells(dispatch_cells),
    .check_group(check_group),
    .check_match(multicast_check_match || (multicast_flush_valid && multicast_flush_group == check_group)),
    .state_read_request(check_read_request),
    .state_read_grant(multicast_other_grant && check_read_request),
    .state_read_data(multicast_state_data),
    .emitted(multicast_emitted),
    .mcast_dequeued(mcast_dequeued),
    .lookup_drop_event(lookup_drop_event),
    .admit_drop_event(admit_drop_event)
  );

  // Age scanners, the group check goes first on the multicast table
  wire                          unicast_candidate_valid;
  wire [UNICAST_INDEX_BITS-1:0] unicast_candidate_index;
  wire                          unicast_candidate_taken;
  wire                          multicast_scan_request;
  wire [9:0]                    multicast_scan_index;
  wire                          multicast_candidate_valid;
  wire [9:0]                    multicast_candidate_index;
  wire [MULTICAST_STATE_BITS-1:0] multicast_candidate_state;
  wire                          multicast_candidate_taken;

  age_scanner #(
    .ENTRIES(UNICAST_QUEUES),
    .WIDTH(UNICAST_STATE_BITS)
  ) unicast_scanner (
    .clk(clk),
    .reset_n(reset_n),
    .enable(sweep_done),
    .flush_age(flush_age),
    .now(now),
    .read_request(unicast_scan_request),
    .read_index(unicast_scan_index),
    .read_grant(unicast_scan_grant),
    .read_data(unicast_scan_data),
    .candidate_valid(unicast_candidate_valid),
    .candidate_index(unicast_candidate_index),
    .candidate_state(),
    .candidate_taken(unicast_candidate_taken)
  );

  assign multicast_other_read = check_read_request || multicast_scan_request;
  assign multicast_other_index = check_read_request ? check_group : multicast_scan_index;

  age_scanner #(
    .ENTRIES(1024),
    .WIDTH(MULTICAST_STATE_BITS)
  ) multicast_scanner (
    .clk(clk),
    .reset_n(reset_n),
    .enable(sweep_done && !check_read_request),
    .flush_age(flush_age),
    .now(now),
    .read_request(multicast_scan_request),
    .read_index(multicast_scan_index),
    .read_grant(multicast_other_grant && !check_read_request),
    .read_data(multicast_state_data),
    .candidate_valid(multicast_candidate_valid),
    .candidate_index(multicast_candidate_index),
    .candidate_state(multicast_candidate_state),
    .candidate_taken(multicast_candidate_taken)
  );

  // Issue flushes at a bounded rate while the cell buffer has room
  reg  [15:0] flush_wait;
  reg         flush_turn;
  wire        flush_allowed = sweep_done && flush_wait == 16'd0 && buffer_level < flush_level;
  wire        unicast_flush_free = !unicast_flush_valid;
  wire        multicast_flush_free = !multicast_flush_valid;
  wire        unicast_flush_ready = flush_allowed && unicast_candidate_valid && unicast_flush_free;
  wire        multicast_flush_ready = flush_allowed && multicast_candidate_valid && multicast_flush_free;

  assign multicast_candidate_taken = multicast_flush_ready && (flush_turn || !unicast_flush_ready);
  assign unicast_candidate_taken = unicast_flush_ready && !multicast_candidate_taken;

  wire unicast_flush_taken;
  wire multicast_flush_taken;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      flush_wait <= 16'd0;
      flush_turn <= 1'b0;
      unicast_flush_valid <= 1'b0;
      unicast_flush_entry <= 11'd0;
      multicast_flush_valid <= 1'b0;
      multicast_flush_group <= 10'd0;
      multicast_flush_class <= 2'd0;
    end else begin
      if (unicast_candidate_taken || multicast_candidate_taken) begin
        flush_wait <= flush_gap;
        flush_turn <= unicast_candidate_taken;
      end else if (flush_wait != 16'd0) begin
        flush_wait <= flush_wait - 1'b1;
      end

      if (unicast_candidate_taken) begin
        unicast_flush_valid <= 1'b1;
        unicast_flush_entry <= 11'd1024 + {{(11-UNICAST_INDEX_BITS){1'b0}}, unicast_candidate_index};
      end else if (unicast_flush_taken) begin
        unicast_flush_valid <= 1'b0;
      end

      if (multicast_candidate_taken) begin
        multicast_flush_valid <= 1'b1;
        multicast_flush_group <= multicast_candidate_index;
        multicast_flush_class <= multicast_candidate_state[49:48];
      end else if (multicast_flush_taken) begin
        multicast_flush_valid <= 1'b0;
      end
    end

  // Packer requests, packets before flushes
  wire unicast_request_ready;
  wire multicast_request_ready;
  wire [5:0] unicast_flush_card = unicast_flush_entry[5:0];
  wire [1:0] unicast_flush_class = unicast_flush_entry[7:6];

  assign dispatch_taken = {multicast_request_ready && dispatch_valid[1],
                           unicast_request_ready && dispatch_valid[0]};
  assign unicast_flush_taken = unicast_request_ready && !dispatch_valid[0] && unicast_flush_valid;
  assign multicast_flush_taken = multicast_request_ready && !dispatch_valid[1] && multicast_flush_valid;

  // Share one row bus between the packers, one port read in a cycle, taking
  // turns when both ask
  wire         unicast_fetch_request;
  wire         multicast_fetch_request;
  reg          fetch_last_multicast;
  reg  [2:0]   fetch_port;
  reg  [2:0]   arrive_port;
  wire [255:0] row_data = read_data[256*arrive_port +: 256];

  wire multicast_fetch_grant = multicast_fetch_request && (!unicast_fetch_request || !fetch_last_multicast);
  wire unicast_fetch_grant = unicast_fetch_request && !multicast_fetch_grant;

  // Packers
  wire [5:0]   unicast_read_enable;
  wire [8:0]   unicast_read_row_out;
  wire [5:0]   unicast_head_pop;
  wire         unicast_cell_valid;
  wire         unicast_cell_taken;
  wire [575:0] unicast_cell_data;
  wire         unicast_release_valid;
  wire         unicast_release_taken;
  wire [5:0]   unicast_release_card;
  wire [1:0]   unicast_release_class;
  wire [5:0]   unicast_release_cells;

  packer #(
    .MULTICAST(0),
    .STATE_INDEX_BITS(UNICAST_INDEX_BITS),
    .STATE_BITS(UNICAST_STATE_BITS)
  ) unicast_packer (
    .clk(clk),
    .reset_n(reset_n),
    .request_valid(dispatch_valid[0] || unicast_flush_valid),
    .request_ready(unicast_request_ready),
    .request_flush(!dispatch_valid[0]),
    .request_entry(dispatch_valid[0] ? dispatch_entry[10:0] : unicast_flush_entry),
    .request_queue(dispatch_valid[0] ? dispatch_queue[9:0] : {4'd0, unicast_flush_card}),
    .request_class(dispatch_valid[0] ? dispatch_class[1:0] : unicast_flush_class),
    .request_port(dispatch_port[2:0]),
    .request_row(dispatch_row[8:0]),
    .request_length(dispatch_length[10:0]),
    .request_sequence(dispatch_sequence[11:0]),
    .request_cells(dispatch_cells[5:0]),
    .fetch_request(unicast_fetch_request),
    .fetch_grant(unicast_fetch_grant),
    .read_enable(unicast_read_enable),
    .read_row(unicast_read_row_out),
    .row_data(row_data),
    .head_pop(unicast_head_pop),
    .store_read_request(unicast_read_request),
    .store_read_bank(unicast_read_bank),
    .store_read_row(unicast_read_row),
    .store_read_grant(unicast_read_grant),
    .store_read_valid(unicast_read_valid),
    .store_read_data(unicast_read_data),
    .store_read_double(unicast_read_double),
    .store_write_request(unicast_write_request),
    .store_write_bank(unicast_write_bank),
    .store_write_row(unicast_write_row),
    .store_write_data(unicast_write_data),
    .store_write_ready(unicast_write_ready),
    .state_read_enable(unicast_state_read),
    .state_read_index(unicast_state_index),
    .state_read_data(unicast_state_data),
    .state_write_enable(unicast_state_write),
    .state_write_index(unicast_state_write_index),
    .state_write_data(unicast_state_write_data),
    .now(now),
    .cell_valid(unicast_cell_valid),
    .cell_taken(unicast_cell_taken),
    .cell_data(unicast_cell_data),
    .flush_emitted(flush_cell[0]),
    .release_valid(unicast_release_valid),
    .release_taken(unicast_release_taken),
    .release_card(unicast_release_card),
    .release_class(unicast_release_class),
    .release_cells(unicast_release_cells),
    .check_entry(11'h7ff),
    .check_match(),
    .emitted()
  );

  wire [5:0]   multicast_read_enable;
  wire [8:0]   multicast_read_row_out;
  wire [5:0]   multicast_head_pop;
  wire         multicast_cell_valid;
  wire         multicast_cell_taken;
  wire [575:0] multicast_cell_data;
  wire         multicast_release_valid;
  wire         multicast_release_taken;
  wire [5:0]   multicast_release_card;
  wire [1:0]   multicast_release_class;
  wire [5:0]   multicast_release_cells;

  packer #(
    .MULTICAST(1),
    .STATE_INDEX_BITS(10),
    .STATE_BITS(MULTICAST_STATE_BITS)
  ) multicast_packer (
    .clk(clk),
    .reset_n(reset_n),
    .request_valid(dispatch_valid[1] || multicast_flush_valid),
    .request_ready(multicast_request_ready),
    .request_flush(!dispatch_valid[1]),
    .request_entry(dispatch_valid[1] ? dispatch_entry[21:11] : {1'b0, multicast_flush_group}),
    .request_queue(dispatch_valid[1] ? dispatch_queue[19:10] : multicast_flush_group),
    .request_class(dispatch_valid[1] ? dispatch_class[3:2] : multicast_flush_class),
    .request_port(dispatch_port[5:3]),
    .request_row(dispatch_row[17:9]),
    .request_length(dispatch_length[21:11]),
    .request_sequence(dispatch_sequence[23:12]),
    .request_cells(dispatch_cells[11:6]),
    .fetch_request(multicast_fetch_request),
    .fetch_grant(multicast_fetch_grant),
    .read_enable(multicast_read_enable),
    .read_row(multicast_read_row_out),
    .row_data(row_data),
    .head_pop(multicast_head_pop),
    .store_read_request(multicast_read_request),
    .store_read_bank(multicast_read_bank),
    .store_read_row(multicast_read_row),
    .store_read_grant(multicast_read_grant),
    .store_read_valid(multicast_read_valid),
    .store_read_data(multicast_read_data),
    .store_read_double(multicast_read_double),
    .store_write_request(multicast_write_request),
    .store_write_bank(multicast_write_bank),
    .store_write_row(multicast_write_row),
    .store_write_data(multicast_write_data),
    .store_write_ready(multicast_write_ready),
    .state_read_enable(multicast_state_read),
    .state_read_index(multicast_state_index),
    .state_read_data(multicast_state_data),
    .state_write_enable(multicast_state_write),
    .state_write_index(multicast_state_write_index),
    .state_write_data(multicast_state_write_data),
    .now(now),
    .cell_valid(multicast_cell_valid),
    .cell_taken(multicast_cell_taken),
    .cell_data(multicast_cell_data),
    .flush_emitted(flush_cell[1]),
    .release_valid(multicast_release_valid),
    .release_taken(multicast_release_taken),
    .release_card(multicast_release_card),
    .release_class(multicast_release_class),
    .release_cells(multicast_release_cells),
    .check_entry({1'b0, check_group}),
    .check_match(multicast_check_match),
    .emitted(multicast_emitted)
  );

  // Drive the granted read to every port, and follow its port to the row bus
  wire [8:0] granted_row = multicast_fetch_grant ? multicast_read_row_out : unicast_read_row_out;
  wire [5:0] granted_read = unicast_read_enable | multicast_read_enable;
  reg  [2:0] granted_port;
  integer    port;

  always @(*) begin
    granted_port = 3'd0;
    for (port = 0; port < 6; port = port + 1)
      if (granted_read[port])
        granted_port = port[2:0];
  end

  assign read_row = {6{granted_row}};
  assign read_enable = granted_read;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      fetch_last_multicast <= 1'b0;
      fetch_port <= 3'd0;
      arrive_port <= 3'd0;
    end else begin
      if (unicast_fetch_request || multicast_fetch_request)
        fetch_last_multicast <= multicast_fetch_grant;
      fetch_port <= granted_port;
      arrive_port <= fetch_port;
    end
  assign head_pop = drop_pop | unicast_head_pop | multicast_head_pop;

  // Merge cells, taking turns when both packers have one
  reg  last_multicast;
  wire cell_load = !cell_valid || cell_ready;
  wire pick_multicast = multicast_cell_valid && (!unicast_cell_valid || !last_multicast);

  assign multicast_cell_taken = cell_load && pick_multicast;
  assign unicast_cell_taken = cell_load && unicast_cell_valid && !pick_multicast;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      cell_valid <= 1'b0;
      last_multicast <= 1'b0;
    end else if (cell_load) begin
      cell_valid <= unicast_cell_valid || multicast_cell_valid;
      if (unicast_cell_valid || multicast_cell_valid)
        last_multicast <= pick_multicast;
    end

  always @(posedge clk)
    if (cell_load)
      cell_data <= pick_multicast ? multicast_cell_data : unicast_cell_data;

  // Merge reservation releases, unicast first
  assign unicast_release_taken = unicast_release_valid;
  assign multicast_release_taken = multicast_release_valid && !unicast_release_valid;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      release_valid <= 1'b0;
      release_multicast <= 1'b0;
      release_card <= 6'd0;
      release_class <= 2'd0;
      release_cells <= 6'd0;
    end else begin
      release_valid <= unicast_release_valid || multicast_release_valid;
      release_multicast <= !unicast_release_valid;
      release_card <= unicast_release_valid ? unicast_release_card : multicast_release_card;
      release_class <= unicast_release_valid ? unicast_release_class : multicast_release_class;
      release_cells <= unicast_release_valid ? unicast_release_cells : multicast_release_cells;
    end

endmodule
