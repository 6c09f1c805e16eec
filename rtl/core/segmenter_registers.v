// Segmenter registers
module segmenter_registers (
  input  wire        clk,
  input  wire        reset_n,

  input  wire        reg_select,
  input  wire        reg_write,
  input  wire [11:0] reg_addr,
  input  wire [31:0] reg_wdata,
  output reg         reg_ack,
  output reg  [31:0] reg_rdata,
  output reg         reg_error,

  input  wire        sweep_done,
  output reg  [15:0] flush_age,
  output reg  [8:0]  flush_level,
  output reg  [15:0] flush_gap,
  output reg         inject_armed,
  output reg  [1:0]  inject_bank,
  output reg  [2:0]  inject_word,
  output reg         inject_double,
  input  wire        inject_applied,

  input  wire [1:0]  ecc_single,
  input  wire [1:0]  ecc_double,
  input  wire        lookup_drop,
  input  wire        admit_drop,
  input  wire [1:0]  flush_cell,
  input  wire        multicast_read_wait,
  input  wire        multicast_write_stall,
  input  wire        multicast_write_buffered
);

  localparam STATUS             = 12'h000;
  localparam FLUSH_AGE          = 12'h001;
  localparam FLUSH_LEVEL        = 12'h002;
  localparam FLUSH_GAP          = 12'h003;
  localparam ECC_INJECT         = 12'h004;
  localparam ECC_SINGLE         = 12'h008;
  localparam ECC_DOUBLE         = 12'h009;
  localparam DROP_LOOKUP        = 12'h00a;
  localparam DROP_ADMIT         = 12'h00b;
  localparam FLUSH_CELLS        = 12'h00c;
  localparam READ_WAIT          = 12'h010;
  localparam WRITE_STALL        = 12'h012;
  localparam WRITES_BUFFERED    = 12'h013;

  reg [31:0] ecc_single_count;
  reg [31:0] ecc_double_count;
  reg [31:0] lookup_drop_count;
  reg [31:0] admit_drop_count;
  reg [31:0] flush_cell_count;
  reg [31:0] read_wait_count;
  reg [31:0] write_stall_count;
  reg [31:0] buffered_count;

  // Count events
  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      ecc_single_count <= 32'd0;
      ecc_double_count <= 32'd0;
      lookup_drop_count <= 32'd0;
      admit_drop_count <= 32'd0;
      flush_cell_count <= 32'd0;
      read_wait_count <= 32'd0;
      write_stall_count <= 32'd0;
      buffered_count <= 32'd0;
    end else begin
      ecc_single_count <= ecc_single_count + ecc_single[0] + ecc_single[1];
      ecc_double_count <= ecc_double_count + ecc_double[0] + ecc_double[1];
      lookup_drop_count <= lookup_drop_count + lookup_drop;
      admit_drop_count <= admit_drop_count + admit_drop;
      flush_cell_count <= flush_cell_count + flush_cell[0] + flush_cell[1];
      read_wait_count <= read_wait_count + multicast_read_wait;
      write_stall_count <= write_stall_count + multicast_write_stall;
      buffered_count <= buffered_count + multicast_write_buffered;
    end

  // Decode one access per request
  wire access = reg_select && !reg_ack;
  wire writable = reg_addr == FLUSH_AGE || reg_addr == FLUSH_LEVEL ||
                  reg_addr == FLUSH_GAP || reg_addr == ECC_INJECT;
  wire bad_bank = reg_addr == ECC_INJECT && reg_wdata[2:1] == 2'd3;

  reg [31:0] read_value;
  reg        mapped;

  always @(*) begin
    mapped = 1'b1;
    case (reg_addr)
      STATUS:            read_value = {30'd0, inject_armed, sweep_done};
      FLUSH_AGE:         read_value = {16'd0, flush_age};
      FLUSH_LEVEL:       read_value = {23'd0, flush_level};
      FLUSH_GAP:         read_value = {16'd0, flush_gap};
      ECC_INJECT:        read_value = {25'd0, inject_double, inject_word, inject_bank, inject_armed};
      ECC_SINGLE:        read_value = ecc_single_count;
      ECC_DOUBLE:        read_value = ecc_double_count;
      DROP_LOOKUP:       read_value = lookup_drop_count;
      DROP_ADMIT:        read_value = admit_drop_count;
      FLUSH_CELLS:       read_value = flush_cell_count;
      READ_WAIT:         read_value = read_wait_count;
      WRITE_STALL:       read_value = write_stall_count;
      WRITES_BUFFERED:   read_value = buffered_count;
      default: begin
        read_value = 32'd0;
        mapped = 1'b0;
      end
    endcase
  end

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
      reg_error <= 1'b0;
    end else begin
      reg_ack <= access;
      reg_rdata <= (access && !reg_write) ? read_value : 32'd0;
      reg_error <= access && (!mapped || (reg_write && (!writable || bad_bank)));
    end

  // Apply writes. An injection clears the armed bit unless the host rewrites it.
  wire write_ok = access && reg_write && writable && !bad_bank;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      flush_age <= 16'd100;
      flush_level <= 9'd128;
      flush_gap <= 16'd64;
      inject_armed <= 1'b0;
      inject_bank <= 2'd0;
      inject_word <= 3'd0;
      inject_double <= 1'b0;
    end else begin
      if (inject_applied)
        inject_armed <= 1'b0;
      if (write_ok) begin
        case (reg_addr)
          FLUSH_AGE:   flush_age <= reg_wdata[15:0];
          FLUSH_LEVEL: flush_level <= reg_wdata[8:0];
          FLUSH_GAP:   flush_gap <= reg_wdata[15:0];
          ECC_INJECT: begin
            inject_armed <= reg_wdata[0];
            inject_bank <= reg_wdata[2:1];
            inject_word <= reg_wdata[5:3];
            inject_double <= reg_wdata[6];
          end
          default: ;
        endcase
      end
    end

endmodule
