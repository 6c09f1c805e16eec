// RGMII source model
`timescale 1ns/1fs
module rgmii_source #(
  parameter real CLOCK_DELAY = 2.0
) (
  output reg       rgmii_rxc,
  output reg       rgmii_rx_ctl,
  output reg [3:0] rgmii_rxd
);

  // Settings the testbench may change at any time
  real    period = 8.0;
  integer gap = 12;
  integer preamble = 7;
  reg     clock_on = 1'b1;

  // Frame bytes, destination address through FCS
  reg [7:0] buffer [0:4095];

  // Symbol stream of {dv, er, data}
  reg [9:0] stream [0:65535];
  integer   head = 0;
  integer   tail = 0;
  integer   frames_sent = 0;

  reg       phy_clk = 1'b0;
  reg [9:0] symbol;

  initial begin
    rgmii_rxc = 1'b0;
    rgmii_rx_ctl = 1'b0;
    rgmii_rxd = 4'd0;
  end

  // Delay the clock as an RGMII-ID PHY does
  always @(phy_clk)
    rgmii_rxc <= #(CLOCK_DELAY) phy_clk;

  // Send one symbol per clock, low nibble on the rising edge
  initial
    forever begin
      if (head != tail && clock_on) begin
        symbol = stream[head % 65536];
        head = head + 1;
      end else
        symbol = 10'd0;
      if (clock_on)
        phy_clk = 1'b1;
      rgmii_rxd = symbol[3:0];
      rgmii_rx_ctl = symbol[9];
      #(period / 2.0);
      phy_clk = 1'b0;
      rgmii_rxd = symbol[7:4];
      rgmii_rx_ctl = symbol[9] ^ symbol[8];
      #(period / 2.0);
    end

  task push(input dv, input er, input [7:0] data);
    begin
      while (tail - head >= 65535)
        #(period);
      stream[tail % 65536] = {dv, er, data};
      tail = tail + 1;
    end
  endtask

  // Append the FCS to the first length bytes of the buffer
  task append_fcs(input integer length);
    integer i, k;
    reg [31:0] crc;
    begin
      crc = 32'hffffffff;
      for (i = 0; i < length; i = i + 1) begin
        crc = crc ^ {24'd0, buffer[i]};
        for (k = 0; k < 8; k = k + 1)
          crc = crc[0] ? (crc >> 1) ^ 32'hedb88320 : crc >> 1;
      end
      crc = ~crc;
      buffer[length] = crc[7:0];
      buffer[length + 1] = crc[15:8];
      buffer[length + 2] = crc[23:16];
      buffer[length + 3] = crc[31:24];
    end
  endtask

  // Queue a frame with its preamble and the gap after it. An error_at
  // of -1 sends no RX_ER, -2 puts it in the preamble.
  task send_frame(input integer length, input integer error_at);
    integer i;
    begin
      for (i = 0; i < preamble - 1; i = i + 1)
        push(1'b1, error_at == -2 && i == 2, 8'h55);
      push(1'b1, 1'b0, 8'hd5);
      for (i = 0; i < length; i = i + 1)
        push(1'b1, i == error_at, buffer[i]);
      for (i = 0; i < gap; i = i + 1)
        push(1'b0, 1'b0, 8'h00);
      frames_sent = frames_sent + 1;
    end
  endtask

  // Wait until every queued symbol has left
  task drain;
    begin
      while (head != tail)
        #(period);
    end
  endtask

endmodule
