// Edge clock stop simulation model
module ECLKSYNCB (
  input  wire ECLKI,
  input  wire STOP,
  output wire ECLKO
);

  reg [1:0] stop_sync;

  initial stop_sync = 2'b11;

  // Resynchronize STOP on falling edges so the gate only moves while the clock is low
  always @(negedge ECLKI)
    stop_sync <= {stop_sync[0], STOP};

  assign ECLKO = ECLKI & ~stop_sync[1];

endmodule
