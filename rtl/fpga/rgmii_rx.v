// RGMII receive pins
module rgmii_rx (
  input  wire       rgmii_rxc,
  input  wire       rgmii_rx_ctl,
  input  wire [3:0] rgmii_rxd,
  output wire       rx_clk,
  input  wire       rx_reset_n,
  output reg        rx_dv,
  output reg        rx_er,
  output reg  [7:0] rx_data
);

  wire [3:0] data_rise;
  wire [3:0] data_fall;
  wire       control_rise;
  wire       control_fall;

  // Buffer the receive clock onto a global net
  DCCA clock_buffer (
    .CLKI(rgmii_rxc), .CE(1'b1), .CLKO(rx_clk)
  );

  // Delay each data input by as much as the clock network delays RXC
  // SCLK_CENTERED is the data delay that the data sheet's centred DDR input
  // figures assume. Without it, hold would rest on a clock insertion that no
  // document gives.
  wire [3:0] data_delayed;
  wire       control_delayed;

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : data_input
      DELAYG #(
        .DEL_MODE("SCLK_CENTERED")
      ) data_delay (
        .A(rgmii_rxd[i]), .Z(data_delayed[i])
      );

      // Capture both edges in the I/O cells
      IDDRX1F data_register (
        .D(data_delayed[i]), .SCLK(rx_clk), .RST(1'b0),
        .Q0(data_rise[i]), .Q1(data_fall[i])
      );
    end
  endgenerate

  DELAYG #(
    .DEL_MODE("SCLK_CENTERED")
  ) control_delay (
    .A(rgmii_rx_ctl), .Z(control_delayed)
  );

  IDDRX1F control_register (
    .D(control_delayed), .SCLK(rx_clk), .RST(1'b0),
    .Q0(control_rise), .Q1(control_fall)
  );

  // Decode the byte and its control pair. RX_DV is held high in reset, so
  // the MAC, which leaves reset waiting for RX_DV to fall, sees a fall only
  // in a sample from the pins and never takes a payload 0xD5 for an SFD.
  always @(posedge rx_clk or negedge rx_reset_n)
    if (!rx_reset_n) begin
      rx_dv <= 1'b1;
      rx_er <= 1'b0;
    end else begin
      rx_dv <= control_rise;
      rx_er <= control_rise ^ control_fall;
    end

  always @(posedge rx_clk)
    rx_data <= {data_fall, data_rise};

endmodule
