// Ingress segmenter core
module fic_core #(
  parameter CLASSES = 2
) (
  input  wire             clk,
  input  wire             reset_n,
  input  wire             test_enable,
  input  wire [5:0]       port_valid,
  input  wire [6*36-1:0]  port_data,
  output wire [5:0]       port_ready,
  input  wire [5:0]       port_isolate,
  output wire             cell_valid,
  input  wire             cell_ready,
  output wire [287:0]     cell_data,
  output wire             cell_last,
  input  wire             credit_valid,
  input  wire [55:0]      credit_data,
  input  wire             credit_link_up,
  input  wire             credit_error,
  input  wire             reg_req,
  input  wire             reg_write,
  input  wire [15:0]      reg_addr,
  input  wire [31:0]      reg_wdata,
  output wire             reg_ack,
  output wire             reg_error,
  output wire [31:0]      reg_rdata,
  output wire             trace_valid,
  output wire [63:0]      trace_header,
  output wire             core_ready
);

  localparam PORTS = 6;

  // Decode the register blocks
  wire [3:0] block = reg_addr[15:12];
  wire [3:0] port_block = reg_addr[11:8];
  wire [PORTS-1:0] port_select;
  wire       lookup_select = reg_req && block == 4'h2;
  wire       segmenter_select = reg_req && block == 4'h3;
  wire       scheduler_select = reg_req && block == 4'h4;
  wire       unmapped = reg_req && !(|port_select) && !lookup_select
                        && !segmenter_select && !scheduler_select;

  genvar p;
  generate
    for (p = 0; p < PORTS; p = p + 1) begin : port_decode
      assign port_select[p] = reg_req && block == 4'h1 && port_block == p;
    end
  endgenerate

  // Hold the ports until every sweep ends
  wire lookup_sweep_done;
  wire segmenter_sweep_done;
  wire scheduler_sweep_done;

  assign core_ready = lookup_sweep_done && segmenter_sweep_done && scheduler_sweep_done;

  // Copy the end of the sweeps once for each ingress port, in a flop beside
  // it, because the three units sit apart
  (* keep *) reg [PORTS-1:0] port_enable;

  always @(posedge clk or negedge reset_n)
    if (!reset_n)
      port_enable <= {PORTS{1'b0}};
    else
      port_enable <= {PORTS{core_ready}};

  // Connect the ingress ports
  wire [PORTS-1:0]     head_valid;
  wire [PORTS*9-1:0]   head_row;
  wire [PORTS*11-1:0]  head_length;
  wire [PORTS*12-1:0]  head_sequence;
  wire [PORTS*48-1:0]  head_dmac;
  wire [PORTS*3-1:0]   head_pcp;
  wire [PORTS-1:0]     head_pop;
  wire [PORTS-1:0]     read_enable;
  wire [PORTS*9-1:0]   read_row;
  wire [PORTS*256-1:0] read_data;
  wire [PORTS-1:0]     port_ack;
  wire [PORTS*32-1:0]  port_rdata;
  wire [PORTS-1:0]     port_error;

  generate
    for (p = 0; p < PORTS; p = p + 1) begin : ingress
      ingress_port #(
        .PORT (p)
      ) port (
        .clk           (clk),
        .reset_n       (reset_n),
        .test_enable   (test_enable),
        .enable        (port_enable[p]),
        .port_valid    (port_valid[p]),
        .port_data     (port_data[36*p +: 36]),
        .port_ready    (port_ready[p]),
        .isolate       (port_isolate[p]),
        .head_valid    (head_valid[p]),
        .head_row      (head_row[9*p +: 9]),
        .head_length   (head_length[11*p +: 11]),
        .head_sequence (head_sequence[12*p +: 12]),
        .head_dmac     (head_dmac[48*p +: 48]),
        .head_pcp      (head_pcp[3*p +: 3]),
        .head_pop      (head_pop[p]),
        .read_enable   (read_enable[p]),
        .read_row      (read_row[9*p +: 9]),
        .read_data     (read_data[256*p +: 256]),
        .reg_select    (port_select[p]),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr[11:0]),
        .reg_wdata     (reg_wdata),
        .reg_ack       (port_ack[p]),
        .reg_rdata     (port_rdata[32*p +: 32]),
        .reg_error     (port_error[p])
      );
    end
  endgenerate

  // Connect the lookup
  wire        lookup_request;
  wire [47:0] lookup_dmac;
  wire [2:0]  lookup_pcp;
  wire        lookup_done;
  wire        lookup_hit;
  wire        lookup_drop;
  wire        lookup_multicast;
  wire [9:0]  lookup_destination;
  wire [1:0]  lookup_class;
  wire        group_write_request;
  wire [9:0]  group_write_group;
  wire        group_write_ack;
  wire        group_write_busy;
  wire        bitmap_read;
  wire [9:0]  bitmap_group;
  wire [63:0] bitmap;
  wire        lookup_ack;
  wire [31:0] lookup_rdata;
  wire        lookup_error;

  lookup #(
    .CLASSES (CLASSES)
  ) destination_lookup (
    .clk                 (clk),
    .reset_n             (reset_n),
    .test_enable         (test_enable),
    .sweep_done          (lookup_sweep_done),
    .lookup_request      (lookup_request),
    .lookup_dmac         (lookup_dmac),
    .lookup_pcp          (lookup_pcp),
    .lookup_done         (lookup_done),
    .lookup_hit          (lookup_hit),
    .lookup_drop         (lookup_drop),
    .lookup_multicast    (lookup_multicast),
    .lookup_destination  (lookup_destination),
    .lookup_class        (lookup_class),
    .group_write_request (group_write_request),
    .group_write_group   (group_write_group),
    .group_write_ack     (group_write_ack),
    .group_write_busy    (group_write_busy),
    .bitmap_read         (bitmap_read),
    .bitmap_group        (bitmap_group),
    .bitmap              (bitmap),
    .reg_select          (lookup_select),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr[11:0]),
    .reg_wdata           (reg_wdata),
    .reg_ack             (lookup_ack),
    .reg_rdata           (lookup_rdata),
    .reg_error           (lookup_error)
  );

  // Connect the segmenter
  wire         admit_request;
  wire         admit_multicast;
  wire [5:0]   admit_card;
  wire [1:0]   admit_class;
  wire [5:0]   admit_cells;
  wire [2:0]   admit_port;
  wire [1:0]   admit_answer;
  wire         release_valid;
  wire         release_multicast;
  wire [5:0]   release_card;
  wire [1:0]   release_class;
  wire [5:0]   release_cells;
  wire         segment_valid;
  wire         segment_ready;
  wire [575:0] segment_data;
  wire [8:0]   buffer_level;
  wire [3*10-1:0] mcast_dequeued;
  wire         segmenter_ack;
  wire [31:0]  segmenter_rdata;
  wire         segmenter_error;

  segmenter #(
    .CLASSES (CLASSES)
  ) packer (
    .clk                 (clk),
    .reset_n             (reset_n),
    .test_enable         (test_enable),
    .sweep_done          (segmenter_sweep_done),
    .head_valid          (head_valid),
    .head_row            (head_row),
    .head_length         (head_length),
    .head_sequence       (head_sequence),
    .head_dmac           (head_dmac),
    .head_pcp            (head_pcp),
    .head_pop            (head_pop),
    .read_enable         (read_enable),
    .read_row            (read_row),
    .read_data           (read_data),
    .lookup_request      (lookup_request),
    .lookup_dmac         (lookup_dmac),
    .lookup_pcp          (lookup_pcp),
    .lookup_done         (lookup_done),
    .lookup_hit          (lookup_hit),
    .lookup_drop         (lookup_drop),
    .lookup_multicast    (lookup_multicast),
    .lookup_destination  (lookup_destination),
    .lookup_class        (lookup_class),
    .group_write_request (group_write_request),
    .group_write_group   (group_write_group),
    .group_write_ack     (group_write_ack),
    .group_write_busy    (group_write_busy),
    .admit_request       (admit_request),
    .admit_multicast     (admit_multicast),
    .admit_card          (admit_card),
    .admit_class         (admit_class),
    .admit_cells         (admit_cells),
    .admit_port          (admit_port),
    .admit_answer        (admit_answer),
    .release_valid       (release_valid),
    .release_multicast   (release_multicast),
    .release_card        (release_card),
    .release_class       (release_class),
    .release_cells       (release_cells),
    .cell_valid          (segment_valid),
    .cell_ready          (segment_ready),
    .cell_data           (segment_data),
    .buffer_level        (buffer_level),
    .mcast_dequeued      (mcast_dequeued),
    .reg_select          (segmenter_select),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr[11:0]),
    .reg_wdata           (reg_wdata),
    .reg_ack             (segmenter_ack),
    .reg_rdata           (segmenter_rdata),
    .reg_error           (segmenter_error)
  );

  // Connect the scheduler
  wire        scheduler_ack;
  wire [31:0] scheduler_rdata;
  wire        scheduler_error;

  scheduler #(
    .CLASSES (CLASSES)
  ) cell_scheduler (
    .clk               (clk),
    .reset_n           (reset_n),
    .test_enable       (test_enable),
    .sweep_done        (scheduler_sweep_done),
    .admit_request     (admit_request),
    .admit_multicast   (admit_multicast),
    .admit_card        (admit_card),
    .admit_class       (admit_class),
    .admit_cells       (admit_cells),
    .admit_port        (admit_port),
    .admit_answer      (admit_answer),
    .release_valid     (release_valid),
    .release_multicast (release_multicast),
    .release_card      (release_card),
    .release_class     (release_class),
    .release_cells     (release_cells),
    .cell_in_valid     (segment_valid),
    .cell_in_ready     (segment_ready),
    .cell_in_data      (segment_data),
    .buffer_level      (buffer_level),
    .mcast_dequeued    (mcast_dequeued),
    .bitmap_read       (bitmap_read),
    .bitmap_group      (bitmap_group),
    .bitmap            (bitmap),
    .credit_valid      (credit_valid),
    .credit_data       (credit_data),
    .credit_link_up    (credit_link_up),
    .credit_error      (credit_error),
    .cell_valid        (cell_valid),
    .cell_ready        (cell_ready),
    .cell_data         (cell_data),
    .cell_last         (cell_last),
    .trace_valid       (trace_valid),
    .trace_header      (trace_header),
    .reg_select        (scheduler_select),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr[11:0]),
    .reg_wdata         (reg_wdata),
    .reg_ack           (scheduler_ack),
    .reg_rdata         (scheduler_rdata),
    .reg_error         (scheduler_error)
  );

  // Answer addresses outside every unit
  reg unmapped_ack;

  always @(posedge clk or negedge reset_n)
    if (!reset_n)
      unmapped_ack <= 1'b0;
    else
      unmapped_ack <= unmapped && !unmapped_ack;

  // Merge the unit answers
  reg [31:0] unit_rdata;
  integer    q;

  always @(*) begin
    unit_rdata = 32'd0;
    for (q = 0; q < PORTS; q = q + 1)
      if (port_select[q])
        unit_rdata = port_rdata[32*q +: 32];
    if (lookup_select)
      unit_rdata = lookup_rdata;
    if (segmenter_select)
      unit_rdata = segmenter_rdata;
    if (scheduler_select)
      unit_rdata = scheduler_rdata;
  end

  assign reg_ack = |port_ack || lookup_ack || segmenter_ack || scheduler_ack || unmapped_ack;
  assign reg_error = (|(port_ack & port_error)) || (lookup_ack && lookup_error)
                     || (segmenter_ack && segmenter_error) || (scheduler_ack && scheduler_error)
                     || unmapped_ack;
  assign reg_rdata = unit_rdata;

endmodule
