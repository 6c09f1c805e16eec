// Packer queue with registered head
module packer_fifo #(
  parameter WIDTH = 8,
  parameter DEPTH = 4,
  parameter BYPASS = 1
) (
  input  wire             clk,
  input  wire             reset_n,
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  input  wire             pop,
  output reg              head_valid,
  output reg  [WIDTH-1:0] head_data,
  output wire [$clog2(DEPTH+1)-1:0] count
);

  localparam SPARE = DEPTH - 1;
  localparam POINTER_BITS = (SPARE > 1) ? $clog2(SPARE) : 1;
  localparam integer LAST = SPARE - 1;

  reg [WIDTH-1:0]           storage [0:SPARE-1];
  reg [POINTER_BITS-1:0]    read_pointer;
  reg [POINTER_BITS-1:0]    write_pointer;
  reg [$clog2(DEPTH+1)-1:0] spare_count;

  // Without the bypass every entry passes through the ring, a cycle later, so
  // the head has a single source and no wide select
  wire head_free = !head_valid || pop;
  wire from_spare = head_free && spare_count != 0;
  wire push_head = BYPASS && push && head_free && spare_count == 0;
  wire push_spare = push && !push_head;

  assign count = spare_count + {{($clog2(DEPTH+1)-1){1'b0}}, head_valid};

  function [POINTER_BITS-1:0] next_pointer(input [POINTER_BITS-1:0] pointer);
    next_pointer = (pointer == LAST[POINTER_BITS-1:0]) ? {POINTER_BITS{1'b0}} : pointer + 1'b1;
  endfunction

  // Refill the head
  always @(posedge clk or negedge reset_n)
    if (!reset_n)
      head_valid <= 1'b0;
    else if (head_free)
      head_valid <= from_spare || push_head;

  always @(posedge clk)
    if (from_spare)
      head_data <= storage[read_pointer];
    else if (push_head)
      head_data <= push_data;

  // Keep the rest in a ring
  always @(posedge clk)
    if (push_spare)
      storage[write_pointer] <= push_data;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      read_pointer <= {POINTER_BITS{1'b0}};
      write_pointer <= {POINTER_BITS{1'b0}};
      spare_count <= 0;
    end else begin
      if (push_spare)
        write_pointer <= next_pointer(write_pointer);
      if (from_spare)
        read_pointer <= next_pointer(read_pointer);
      spare_count <= spare_count + push_spare - from_spare;
    end

endmodule
