// MDIO master, clause 22
module mdio_master #(
  parameter MDC_DIVIDE = 20
) (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        reg_select,
  input  wire        reg_write,
  input  wire [11:0] reg_addr,
  // Command bits 31:27 are reserved and ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg         reg_ack,
  output reg  [31:0] reg_rdata,
  output reg         reg_error,
  output reg         mdc,
  output reg         mdio_out,
  output reg         mdio_oe,
  input  wire        mdio_in,
  output wire        phy_reset_n
);

  localparam [11:0] COMMAND = 12'h000;
  localparam [11:0] STATUS = 12'h001;
  localparam [11:0] PHY_RESET = 12'h002;

  localparam HALF = MDC_DIVIDE / 2;
  localparam FRAME_BITS = 64;
  localparam ADDRESS_BITS = 46;

  reg        busy;
  reg        write_op;
  reg [4:0]  phy;
  reg [4:0]  register;
  reg [15:0] write_value;
  reg [15:0] read_value;
  reg        no_response;
  reg        phy_reset;

  reg [$clog2(MDC_DIVIDE)-1:0] phase;
  reg [6:0]                    bit_index;
  reg [63:0]                   shifter;
  wire                         mdio_synced;

  sync_cell mdio_sync (.clk(clk), .reset_n(reset_n), .d(mdio_in), .q(mdio_synced));

  assign phy_reset_n = ~phy_reset;

  // Register access
  wire access = reg_select & ~reg_ack;
  wire start = access & reg_write & (reg_addr == COMMAND) & ~busy;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
      reg_error <= 1'b0;
      write_op <= 1'b0;
      phy <= 5'd0;
      register <= 5'd0;
      write_value <= 16'd0;
      phy_reset <= 1'b0;
    end else begin
      reg_ack <= access;
      reg_rdata <= 32'd0;
      reg_error <= 1'b0;
      if (access)
        case (reg_addr)
          COMMAND:
            if (reg_write) begin
              reg_error <= busy;
              if (!busy) begin
                write_op <= reg_wdata[26];
                phy <= reg_wdata[25:21];
                register <= reg_wdata[20:16];
                write_value <= reg_wdata[15:0];
              end
            end else
              reg_rdata <= {5'd0, write_op, phy, register, write_value};
          STATUS:
            if (reg_write)
              reg_error <= 1'b1;
            else
              reg_rdata <= {busy, 14'd0, no_response, read_value};
          PHY_RESET:
            if (reg_write)
              phy_reset <= reg_wdata[0];
            else
              reg_rdata <= {31'd0, phy_reset};
          default:
            reg_error <= 1'b1;
        endcase
    end

  // Serial frame
  wire mdc_fall = phase == 0;
  wire mdc_rise = phase == HALF;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      busy <= 1'b0;
      phase <= 0;
      bit_index <= 7'd0;
      shifter <= 64'd0;
      mdc <= 1'b0;
      mdio_out <= 1'b1;
      mdio_oe <= 1'b0;
      read_value <= 16'd0;
      no_response <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      no_response <= 1'b0;
      phase <= 0;
      bit_index <= 7'd0;
      shifter <= {32'hffffffff, 2'b01, reg_wdata[26] ? 2'b01 : 2'b10,
                  reg_wdata[25:21], reg_wdata[20:16], 2'b10, reg_wdata[15:0]};
    end else if (busy) begin
      phase <= (phase == MDC_DIVIDE - 1) ? 0 : phase + 1'b1;

      // Change the line on the falling edge
      if (mdc_fall) begin
        mdc <= 1'b0;
        if (bit_index == FRAME_BITS) begin
          busy <= 1'b0;
          mdio_oe <= 1'b0;
          mdio_out <= 1'b1;
        end else begin
          mdio_out <= shifter[63];
          mdio_oe <= write_op | (bit_index < ADDRESS_BITS);
          shifter <= {shifter[62:0], 1'b0};
        end
      end

      // Sample the PHY on the rising edge
      if (mdc_rise) begin
        mdc <= 1'b1;
        bit_index <= bit_index + 1'b1;
        if (!write_op && bit_index == ADDRESS_BITS + 1)
          no_response <= mdio_synced;
        if (!write_op && bit_index >= ADDRESS_BITS + 2)
          read_value <= {read_value[14:0], mdio_synced};
      end
    end

endmodule
