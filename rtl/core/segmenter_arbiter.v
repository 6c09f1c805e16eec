// Port arbiter, admission and group-write check
module segmenter_arbiter (
  input  wire            clk,
  input  wire            reset_n,
  input  wire            enable,

  input  wire [5:0]      head_valid,
  input  wire [6*9-1:0]  head_row,
  input  wire [6*11-1:0] head_length,
  input  wire [6*12-1:0] head_sequence,
  input  wire [6*48-1:0] head_dmac,
  input  wire [6*3-1:0]  head_pcp,
  input  wire [5:0]      head_pop,
  output reg  [5:0]      drop_pop,

  output wire            lookup_request,
  output wire [47:0]     lookup_dmac,
  output wire [2:0]      lookup_pcp,
  input  wire            lookup_done,
  input  wire            lookup_drop,
  input  wire            lookup_multicast,
  input  wire [9:0]      lookup_destination,
  input  wire [1:0]      lookup_class,

  input  wire            group_write_request,
  input  wire [9:0]      group_write_group,
  output reg             group_write_ack,
  output reg             group_write_busy,

  output reg             admit_request,
  output reg             admit_multicast,
  output reg  [5:0]      admit_card,
  output reg  [1:0]      admit_class,
  output reg  [5:0]      admit_cells,
  output reg  [2:0]      admit_port,
  input  wire [1:0]      admit_answer,

  output reg  [1:0]      dispatch_valid,
  input  wire [1:0]      dispatch_taken,
  output reg  [21:0]     dispatch_entry,
  output reg  [19:0]     dispatch_queue,
  output reg  [3:0]      dispatch_class,
  output reg  [5:0]      dispatch_port,
  output reg  [17:0]     dispatch_row,
  output reg  [21:0]     dispatch_length,
  output reg  [23:0]     dispatch_sequence,
  output reg  [11:0]     dispatch_cells,

  output wire [9:0]      check_group,
  input  wire            check_match,
  output wire            state_read_request,
  input  wire            state_read_grant,
  input  wire [50:0]     state_read_data,
  input  wire [3*10-1:0] emitted,
  input  wire [3*10-1:0] mcast_dequeued,

  output reg             lookup_drop_event,
  output reg             admit_drop_event
);

  localparam IDLE = 2'd0;
  localparam LOOKING = 2'd1;
  localparam READY = 2'd2;
  localparam SENT = 2'd3;

  localparam ANSWER_GRANT = 2'd1;
  localparam ANSWER_DROP = 2'd3;

  function [2:0] next_port(input [2:0] port);
    next_port = (port == 3'd5) ? 3'd0 : port + 1'b1;
  endfunction

  // Pick the first set port at or after the pointer
  function [3:0] pick(input [5:0] candidates, input [2:0] pointer);
    integer step;
    reg [2:0] port;
    begin
      pick = 4'd0;
      port = pointer;
      for (step = 0; step < 6; step = step + 1) begin
        if (!pick[3] && candidates[port])
          pick = {1'b1, port};
        port = next_port(port);
      end
    end
  endfunction

  reg [1:0] port_state       [0:5];
  reg [1:0] port_holdoff     [0:5];
  reg       port_multicast   [0:5];
  reg [9:0] port_destination [0:5];
  reg [1:0] port_class       [0:5];

  wire hold;
  integer lookup_index;
  integer admit_index;
  integer state_index;
  integer name_index;

  // Issue one lookup per cycle to a port whose head is new
  reg [5:0] lookup_candidates;

  always @(*)
    for (lookup_index = 0; lookup_index < 6; lookup_index = lookup_index + 1)
      lookup_candidates[lookup_index] = head_valid[lookup_index] && port_state[lookup_index] == IDLE &&
                                port_holdoff[lookup_index] == 2'd0;

  reg  [2:0] lookup_pointer;
  wire [3:0] lookup_pick = pick(lookup_candidates, lookup_pointer);
  wire [2:0] lookup_port = lookup_pick[2:0];

  assign lookup_request = enable && !hold && lookup_pick[3];
  assign lookup_dmac = head_dmac[48*lookup_port +: 48];
  assign lookup_pcp = head_pcp[3*lookup_port +: 3];

  reg       look1_valid;
  reg [2:0] look1_port;
  reg       look2_valid;
  reg [2:0] look2_port;
  reg       look3_valid;
  reg [2:0] look3_port;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      lookup_pointer <= 3'd0;
      look1_valid <= 1'b0;
      look1_port <= 3'd0;
      look2_valid <= 1'b0;
      look2_port <= 3'd0;
      look3_valid <= 1'b0;
      look3_port <= 3'd0;
    end else begin
      if (lookup_request)
        lookup_pointer <= next_port(lookup_port);
      look1_valid <= lookup_request;
      look1_port <= lookup_port;
      look2_valid <= look1_valid;
      look2_port <= look1_port;
      look3_valid <= look2_valid;
      look3_port <= look2_port;
    end

  // Ask admission for one ready port at a time
  // The request is registered here and answered a cycle after it reaches the
  // scheduler, because the two units sit far apart and the scheduler's card
  // usage read-modify-write needs the whole cycle. A port is asked again only
  // after its answer, so the two cycles in flight never see a stale state.
  reg        admit_pending;
  reg        admit_target;
  reg [2:0]  admit_pointer;
  reg [5:0]  admit_candidates;

  always @(*)
    for (admit_index = 0; admit_index < 6; admit_index = admit_index + 1)
      admit_candidates[admit_index] = port_state[admit_index] == READY &&
                               !dispatch_valid[port_multicast[admit_index]];

  wire [3:0]  admit_pick = pick(admit_candidates, admit_pointer);
  wire [2:0]  chosen = admit_pick[2:0];
  wire [10:0] chosen_length = head_length[11*chosen +: 11];
  wire [11:0] worst_bytes = {1'b0, chosen_length} + 12'd67;
  wire        admit_issue = enable && !hold && !admit_request && !admit_pending && admit_pick[3];

  wire [2:0]  answered = admit_port;
  wire        granted = admit_pending && admit_answer == ANSWER_GRANT;
  wire        refused = admit_pending && admit_answer == ANSWER_DROP;
  wire        answered_target = admit_target;
  wire [10:0] answered_length = head_length[11*answered +: 11];
  wire [11:0] answered_worst = {1'b0, answered_length} + 12'd67;
  wire [9:0]  answered_queue = port_destination[answered];
  wire [1:0]  answered_class = port_class[answered];
  wire [10:0] unicast_entry = 11'd1024 + {3'd0, answered_class, 6'd0} + {5'd0, answered_queue[5:0]};

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      admit_request <= 1'b0;
      admit_pending <= 1'b0;
      admit_port <= 3'd0;
      admit_target <= 1'b0;
      admit_pointer <= 3'd0;
    end else begin
      admit_request <= admit_issue;
      admit_pending <= admit_request;
      if (admit_issue) begin
        admit_port <= chosen;
        admit_target <= port_multicast[chosen];
        admit_pointer <= next_port(chosen);
      end
    end

  // Hold the request fields for the scheduler
  always @(posedge clk)
    if (admit_issue) begin
      admit_multicast <= port_multicast[chosen];
      admit_card <= port_multicast[chosen] ? {4'd0, port_class[chosen]} : port_destination[chosen][5:0];
      admit_class <= port_class[chosen];
      admit_cells <= worst_bytes[11:6] + 1'b1;
    end

  // Hand a granted packet to its packer
  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      dispatch_valid <= 2'b00;
      dispatch_entry <= 22'd0;
      dispatch_queue <= 20'd0;
      dispatch_class <= 4'd0;
      dispatch_port <= 6'd0;
      dispatch_row <= 18'd0;
      dispatch_length <= 22'd0;
      dispatch_sequence <= 24'd0;
      dispatch_cells <= 12'd0;
    end else begin
      dispatch_valid <= dispatch_valid & ~dispatch_taken;
      if (granted) begin
        dispatch_valid[answered_target] <= 1'b1;
        dispatch_entry[11*answered_target +: 11] <=
          answered_target ? {1'b0, answered_queue} : unicast_entry;
        dispatch_queue[10*answered_target +: 10] <= answered_queue;
        dispatch_class[2*answered_target +: 2] <= answered_class;
        dispatch_port[3*answered_target +: 3] <= answered;
        dispatch_row[9*answered_target +: 9] <= head_row[9*answered +: 9];
        dispatch_length[11*answered_target +: 11] <= answered_length;
        dispatch_sequence[12*answered_target +: 12] <= head_sequence[12*answered +: 12];
        dispatch_cells[6*answered_target +: 6] <= answered_worst[11:6] + 1'b1;
      end
    end

  // Track each port's head
  wire lookup_back = look3_valid && lookup_done;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      for (state_index = 0; state_index < 6; state_index = state_index + 1) begin
        port_state[state_index] <= IDLE;
        port_holdoff[state_index] <= 2'd0;
        port_multicast[state_index] <= 1'b0;
        port_destination[state_index] <= 10'd0;
        port_class[state_index] <= 2'd0;
      end
      drop_pop <= 6'd0;
      lookup_drop_event <= 1'b0;
      admit_drop_event <= 1'b0;
    end else begin
      drop_pop <= 6'd0;
      lookup_drop_event <= 1'b0;
      admit_drop_event <= 1'b0;

      for (state_index = 0; state_index < 6; state_index = state_index + 1)
        if (port_holdoff[state_index] != 2'd0)
          port_holdoff[state_index] <= port_holdoff[state_index] - 1'b1;

      if (lookup_request)
        port_state[lookup_port] <= LOOKING;

      // A lookup that did not come back is asked again
      if (look3_valid && !lookup_done)
        port_state[look3_port] <= IDLE;
      if (lookup_back && lookup_drop) begin
        port_state[look3_port] <= IDLE;
        port_holdoff[look3_port] <= 2'd1;
        drop_pop[look3_port] <= 1'b1;
        lookup_drop_event <= 1'b1;
      end
      if (lookup_back && !lookup_drop) begin
        port_state[look3_port] <= READY;
        port_multicast[look3_port] <= lookup_multicast;
        port_destination[look3_port] <= lookup_multicast ? lookup_destination :
                                        {4'd0, lookup_destination[5:0]};
        port_class[look3_port] <= lookup_class;
      end

      if (granted)
        port_state[answered] <= SENT;
      if (refused) begin
        port_state[answered] <= IDLE;
        port_holdoff[answered] <= 2'd1;
        drop_pop[answered] <= 1'b1;
        admit_drop_event <= 1'b1;
      end

      // The packer pops a sent packet once its last row is read. The port shows
      // its next head one cycle after a pop, so a packer pop needs no holdoff,
      // but an arbiter drop is popped one cycle late and blocks that cycle.
      for (state_index = 0; state_index < 6; state_index = state_index + 1)
        if (head_pop[state_index] && port_state[state_index] == SENT)
          port_state[state_index] <= IDLE;
    end

  // Serialize group writes with lookups and packing
  localparam CHECK_IDLE = 3'd0;
  localparam CHECK_DRAIN = 3'd1;
  localparam CHECK_READ = 3'd2;
  localparam CHECK_TABLE = 3'd3;
  localparam CHECK_JUDGE = 3'd4;
  localparam CHECK_ANSWER = 3'd5;
  localparam CHECK_REST = 3'd6;

  reg [2:0] check_state;
  reg [9:0] group;
  reg       seen_busy;

  assign hold = check_state != CHECK_IDLE && check_state != CHECK_REST;
  assign check_group = group;
  assign state_read_request = check_state == CHECK_READ;

  reg port_names_group;

  always @(*) begin
    port_names_group = dispatch_valid[1] && dispatch_queue[19:10] == group;
    for (name_index = 0; name_index < 6; name_index = name_index + 1)
      if ((port_state[name_index] == READY || port_state[name_index] == SENT) &&
          port_multicast[name_index] && port_destination[name_index] == group)
        port_names_group = 1'b1;
  end

  // The last cell is still queued when its tag lies after the dequeued count
  reg  [18:0] state_entry;
  wire [9:0]  state_tag = state_entry[15:6];
  wire [1:0]  state_class = state_entry[17:16];
  wire        state_tag_valid = state_entry[18];
  wire [5:0]  state_fill = state_entry[5:0];
  wire [1:0] class_index = (state_class == 2'd3) ? 2'd2 : state_class;
  wire [9:0] class_dequeued = mcast_dequeued[10*class_index +: 10];
  wire [9:0] class_emitted = emitted[10*class_index +: 10];
  wire [9:0] queued = class_emitted - class_dequeued;
  wire [9:0] tag_distance = state_tag - class_dequeued;
  wire       tag_queued = state_tag_valid && tag_distance != 10'd0 && tag_distance <= queued;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      check_state <= CHECK_IDLE;
      group <= 10'd0;
      seen_busy <= 1'b0;
      group_write_ack <= 1'b0;
      group_write_busy <= 1'b0;
      state_entry <= 19'd0;
    end else begin
      group_write_ack <= 1'b0;
      group_write_busy <= 1'b0;
      case (check_state)
        CHECK_IDLE:
          if (group_write_request && enable) begin
            check_state <= CHECK_DRAIN;
            group <= group_write_group;
            seen_busy <= 1'b0;
          end
        CHECK_DRAIN:
          if (!look1_valid && !look2_valid && !look3_valid && !admit_request && !admit_pending)
            check_state <= CHECK_READ;
        CHECK_READ: begin
          seen_busy <= seen_busy || check_match || port_names_group;
          if (state_read_grant)
            check_state <= CHECK_TABLE;
        end
        CHECK_TABLE: begin
          check_state <= CHECK_JUDGE;
          seen_busy <= seen_busy || check_match || port_names_group;
          state_entry <= {state_read_data[50:38], state_read_data[21:16]};
        end
        CHECK_JUDGE: begin
          check_state <= CHECK_ANSWER;
          group_write_ack <= 1'b1;
          group_write_busy <= seen_busy || check_match || port_names_group ||
                              state_fill != 6'd0 || tag_queued;
        end
        CHECK_ANSWER:
          check_state <= CHECK_REST;
        default:
          check_state <= CHECK_IDLE;
      endcase
    end

endmodule
