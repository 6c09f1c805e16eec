// Residue age scanner
module age_scanner #(
  parameter ENTRIES = 1024,
  parameter WIDTH = 51
) (
  input  wire                       clk,
  input  wire                       reset_n,
  input  wire                       enable,
  input  wire [15:0]                flush_age,
  input  wire [15:0]                now,

  output wire                       read_request,
  output wire [$clog2(ENTRIES)-1:0] read_index,
  input  wire                       read_grant,
  input  wire [WIDTH-1:0]           read_data,

  output reg                        candidate_valid,
  output reg  [$clog2(ENTRIES)-1:0] candidate_index,
  output reg  [WIDTH-1:0]           candidate_state,
  input  wire                       candidate_taken
);

  localparam INDEX_BITS = $clog2(ENTRIES);
  localparam integer LAST = ENTRIES - 1;

  reg [INDEX_BITS-1:0] pointer;
  reg                  looking;
  reg [INDEX_BITS-1:0] looked_index;
  reg                  judging;
  reg [INDEX_BITS-1:0] judged_index;
  reg [WIDTH-1:0]      judged_state;

  // Read one entry per free cycle of the table port
  assign read_request = enable && !candidate_valid && flush_age != 16'd0;
  assign read_index = pointer;

  // Register the entry before judging its age, the table output is unregistered
  wire [15:0] age = now - judged_state[37:22];
  wire        stale = judged_state[21:16] != 6'd0 && age > flush_age;
  wire        found = judging && stale;
  wire [INDEX_BITS-1:0] after_found =
      (judged_index == LAST[INDEX_BITS-1:0]) ? {INDEX_BITS{1'b0}} : judged_index + 1'b1;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      pointer <= {INDEX_BITS{1'b0}};
      looking <= 1'b0;
      looked_index <= {INDEX_BITS{1'b0}};
      candidate_valid <= 1'b0;
      candidate_index <= {INDEX_BITS{1'b0}};
      candidate_state <= {WIDTH{1'b0}};
      judging <= 1'b0;
      judged_index <= {INDEX_BITS{1'b0}};
      judged_state <= {WIDTH{1'b0}};
    end else begin
      // A stale entry drops the two reads behind it, and the scan goes on
      // from the entry after it once the flush is issued
      looking <= read_request && read_grant && !found;
      judging <= looking && !found;
      if (looking) begin
        judged_index <= looked_index;
        judged_state <= read_data;
      end
      if (read_request && read_grant)
        looked_index <= pointer;
      if (found)
        pointer <= after_found;
      else if (read_request && read_grant)
        pointer <= (pointer == LAST[INDEX_BITS-1:0]) ? {INDEX_BITS{1'b0}} : pointer + 1'b1;

      // Hold a stale entry until the flush is issued
      if (found) begin
        candidate_valid <= 1'b1;
        candidate_index <= judged_index;
        candidate_state <= judged_state;
      end else if (candidate_taken) begin
        candidate_valid <= 1'b0;
      end
    end

endmodule
