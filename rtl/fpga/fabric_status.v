// Fabric status registers

module fabric_status (
  input  wire        clk,
  input  wire        reset_n,

  input  wire        reg_select,
  input  wire        reg_write,
  input  wire [11:0] reg_addr,
  input  wire [31:0] reg_wdata,
  output reg         reg_ack,
  output reg  [31:0] reg_rdata,
  output reg         reg_error,

  input  wire        credit_link_up,
  input  wire        credit_valid,
  input  wire [31:0] slots_sent,
  input  wire [31:0] idle_slots,
  input  wire [31:0] cells_discarded,
  input  wire [31:0] messages_bad,
  input  wire [31:0] credit_training
);

  localparam STATUS = 12'h000;
  localparam SLOTS_SENT = 12'h001;
  localparam IDLE_SLOTS = 12'h002;
  localparam CELLS_DISCARDED = 12'h003;
  localparam MESSAGES_GOOD = 12'h004;
  localparam MESSAGES_BAD = 12'h005;
  localparam LINK_DROPS = 12'h006;
  localparam CREDIT_TRAINING = 12'h007;

  // Count good messages and falls of the link
  reg [31:0] messages_good;
  reg [31:0] link_drops;
  reg        link_previous;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      messages_good <= 32'd0;
      link_drops <= 32'd0;
      link_previous <= 1'b0;
    end else begin
      link_previous <= credit_link_up;
      if (credit_valid)
        messages_good <= messages_good + 32'd1;
      if (link_previous && !credit_link_up)
        link_drops <= link_drops + 32'd1;
    end

  // Take the slot counts as a pair only in a cycle in which neither moved.
  // The two toggles of one slot cross with their own synchronizers and can
  // land a cycle apart, and slots are at least three cycles apart here.
  reg        slots_bit_previous;
  reg        idle_bit_previous;
  reg [31:0] pair_slots;
  reg [31:0] pair_idle;
  reg [31:0] idle_copy;
  wire       counts_quiet = slots_sent[0] == slots_bit_previous && idle_slots[0] == idle_bit_previous;
  wire       slots_read = reg_select && !reg_ack && !reg_write && reg_addr == SLOTS_SENT;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      slots_bit_previous <= 1'b0;
      idle_bit_previous <= 1'b0;
      pair_slots <= 32'd0;
      pair_idle <= 32'd0;
      idle_copy <= 32'd0;
    end else begin
      slots_bit_previous <= slots_sent[0];
      idle_bit_previous <= idle_slots[0];
      if (counts_quiet) begin
        pair_slots <= slots_sent;
        pair_idle <= idle_slots;
      end
      if (slots_read)
        idle_copy <= pair_idle;
    end

  // Every register is read-only, so a write is refused
  reg [31:0] read_value;
  reg        read_mapped;

  always @(*) begin
    read_mapped = 1'b1;
    case (reg_addr)
      STATUS:          read_value = {31'd0, credit_link_up};
      SLOTS_SENT:      read_value = pair_slots;
      IDLE_SLOTS:      read_value = idle_copy;
      CELLS_DISCARDED: read_value = cells_discarded;
      MESSAGES_GOOD:   read_value = messages_good;
      MESSAGES_BAD:    read_value = messages_bad;
      LINK_DROPS:      read_value = link_drops;
      CREDIT_TRAINING: read_value = credit_training;
      default: begin
        read_value = 32'd0;
        read_mapped = 1'b0;
      end
    endcase
  end

  // Answer one cycle after the select, for one cycle
  wire unused_wdata = ^reg_wdata;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
      reg_error <= 1'b0;
    end else begin
      reg_ack <= reg_select && !reg_ack;
      if (reg_select && !reg_ack) begin
        reg_rdata <= reg_write ? 32'd0 : read_value;
        reg_error <= reg_write || !read_mapped;
      end
    end

endmodule
