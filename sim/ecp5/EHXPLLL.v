// PLL simulation model
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module EHXPLLL #(
  parameter CLKI_DIV = 1,
  parameter CLKFB_DIV = 1,
  parameter CLKOP_DIV = 8,
  parameter CLKOS_DIV = 8,
  parameter CLKOS2_DIV = 8,
  parameter CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter CLKOP_CPHASE = 0,
  parameter CLKOS_CPHASE = 0,
  parameter CLKOS2_CPHASE = 0,
  parameter CLKOS3_CPHASE = 0,
  parameter CLKOP_FPHASE = 0,
  parameter CLKOS_FPHASE = 0,
  parameter CLKOS2_FPHASE = 0,
  parameter CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter PLL_LOCK_MODE = 0,
  parameter PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED",
  parameter SIM_LOCK_CYCLES = 32
) (
  input  wire CLKI,
  input  wire CLKFB,
  input  wire PHASESEL1,
  input  wire PHASESEL0,
  input  wire PHASEDIR,
  input  wire PHASESTEP,
  input  wire PHASELOADREG,
  input  wire STDBY,
  input  wire PLLWAKESYNC,
  input  wire RST,
  input  wire ENCLKOP,
  input  wire ENCLKOS,
  input  wire ENCLKOS2,
  input  wire ENCLKOS3,
  output reg  CLKOP,
  output reg  CLKOS,
  output reg  CLKOS2,
  output reg  CLKOS3,
  output reg  LOCK,
  output wire INTLOCK,
  output wire REFCLK,
  output wire CLKINTFB
);
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */

  /* verilator lint_off WIDTHEXPAND */
  // Find the feedback divider seen by the VCO
  localparam FEEDBACK_OUTPUT_DIV =
    (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") ? CLKOS_DIV :
    (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
    (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : CLKOP_DIV;

  // Express each phase in eighths of a VCO period, zero when CPHASE is DIV - 1
  localparam integer CLKOP_STEPS = 8 * (CLKOP_CPHASE - CLKOP_DIV + 1) + CLKOP_FPHASE;
  localparam integer CLKOS_STEPS = 8 * (CLKOS_CPHASE - CLKOS_DIV + 1) + CLKOS_FPHASE;
  localparam integer CLKOS2_STEPS = 8 * (CLKOS2_CPHASE - CLKOS2_DIV + 1) + CLKOS2_FPHASE;
  localparam integer CLKOS3_STEPS = 8 * (CLKOS3_CPHASE - CLKOS3_DIV + 1) + CLKOS3_FPHASE;

  /* verilator lint_on WIDTHEXPAND */

  realtime last_edge;
  realtime input_period;
  realtime vco_period;
  integer  stable_edges;
  reg      running;

  /* verilator lint_off WIDTHEXPAND */
  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;
  assign CLKINTFB = (FEEDBK_PATH == "INT_OS") ? CLKOS :
                    (FEEDBK_PATH == "INT_OS2") ? CLKOS2 :
                    (FEEDBK_PATH == "INT_OS3") ? CLKOS3 : CLKOP;

  /* verilator lint_on WIDTHEXPAND */

  // Drop LOCK from unknown to low only after every process has started, so an
  // asynchronous reset built from LOCK sees a falling edge at time zero
  initial begin
    CLKOP = 1'b0;
    CLKOS = 1'b0;
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
    LOCK = 1'bx;
    running = 1'b0;
    last_edge = 0;
    input_period = 0;
    vco_period = 0;
    stable_edges = 0;
    #0 LOCK = 1'b0;
  end

  // Behavioural timing code, blocking assignments throughout
  /* verilator lint_off BLKSEQ */
  /* verilator lint_off ZERODLY */
  // Measure the reference and lock once its period has held steady
  always @(posedge CLKI or posedge RST)
    if (RST) begin
      stable_edges = 0;
      input_period = 0;
      LOCK = 1'b0;
      running = 1'b0;
    end else begin
      if (last_edge > 0) begin
        if (input_period > 0 && ($realtime - last_edge) > 0.99 * input_period
            && ($realtime - last_edge) < 1.01 * input_period)
          stable_edges = stable_edges + 1;
        else
          stable_edges = 0;
        input_period = $realtime - last_edge;
      end
      last_edge = $realtime;
      vco_period = input_period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_OUTPUT_DIV);
      if (stable_edges >= SIM_LOCK_CYCLES && !LOCK) begin
        LOCK = 1'b1;
        running = 1'b1;
      end
    end

  // Drop lock when the reference stops or drifts away
  always begin
    if (input_period > 0) begin
      #(input_period / 4);
      if (LOCK && ($realtime - last_edge) > 1.5 * input_period) begin
        LOCK = 1'b0;
        running = 1'b0;
        stable_edges = 0;
        input_period = 0;
        last_edge = 0;
      end
    end else
      @(posedge CLKI);
  end

  // Start each output on the reference edge that set running. Count every edge time
  // from that start, so delay rounding never accumulates into drift.
  task automatic drive_output(input integer divider, input integer steps, input integer select);
    realtime half;
    realtime first;
    realtime wait_time;
    integer  edges;
    begin
      half = vco_period * divider / 2.0;
      first = vco_period * steps / 8.0;
      while (first < 0)
        first = first + 2.0 * half;
      first = first + $realtime;
      edges = 0;
      while (running) begin
        wait_time = first + edges * half - $realtime;
        if (wait_time > 0)
          #(wait_time);
        set_output(select, (edges % 2) == 0);
        edges = edges + 1;
      end
      set_output(select, 1'b0);
    end
  endtask

  task automatic set_output(input integer select, input reg level);
    case (select)
      0: CLKOP = level;
      1: CLKOS = level;
      2: CLKOS2 = level;
      default: CLKOS3 = level;
    endcase
  endtask

  /* verilator lint_off WIDTHEXPAND */
  always begin
    @(posedge running);
    if (CLKOP_ENABLE == "ENABLED")
      drive_output(CLKOP_DIV, CLKOP_STEPS, 0);
  end

  always begin
    @(posedge running);
    if (CLKOS_ENABLE == "ENABLED")
      drive_output(CLKOS_DIV, CLKOS_STEPS, 1);
  end

  always begin
    @(posedge running);
    if (CLKOS2_ENABLE == "ENABLED")
      drive_output(CLKOS2_DIV, CLKOS2_STEPS, 2);
  end

  always begin
    @(posedge running);
    if (CLKOS3_ENABLE == "ENABLED")
      drive_output(CLKOS3_DIV, CLKOS3_STEPS, 3);
  end
  /* verilator lint_on WIDTHEXPAND */

  /* verilator lint_on ZERODLY */
  /* verilator lint_on BLKSEQ */

endmodule
