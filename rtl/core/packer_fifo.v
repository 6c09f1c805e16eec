// Packer queue with registered head
module packer_fifo #(
  parameter WIDTH = 8,
  parameter DEPTH = 4,
  parameter BYPASS = 1,
  parameter COPIES = 1
) (
  input  wire             clk,
  input  wire             reset_n,
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  input  wire             pop,
  output reg              head_valid,
  output wire [WIDTH-1:0] head_data,
  output wire [$clog2(DEPTH+1)-1:0] count
);

  localparam SPARE = DEPTH - 1;
  localparam POINTER_BITS = (SPARE > 1) ? $clog2(SPARE) : 1;
  localparam integer LAST = SPARE - 1;
  localparam PART = WIDTH / COPIES;

  reg [$clog2(DEPTH+1)-1:0] spare_count;

  // Without the bypass every entry passes through the ring, a cycle later, so
  // the head has a single source and no wide select
  wire head_free = !head_valid || pop;
  wire from_spare = head_free && spare_count != 0;
  wire push_head = BYPASS && push && head_free && spare_count == 0;
  wire push_spare = push && !push_head;
  wire [$clog2(DEPTH+1)-1:0] spare_next = spare_count + push_spare - from_spare;

  assign count = spare_count + {{($clog2(DEPTH+1)-1){1'b0}}, head_valid};

  function [POINTER_BITS-1:0] next_pointer(input [POINTER_BITS-1:0] pointer);
    next_pointer = (pointer == LAST[POINTER_BITS-1:0]) ? {POINTER_BITS{1'b0}} : pointer + 1'b1;
  endfunction

  // Refill the head
  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      head_valid <= 1'b0;
      spare_count <= 0;
    end else begin
      if (head_free)
        head_valid <= from_spare || push_head;
      spare_count <= spare_next;
    end

  genvar part;
  generate
    if (COPIES == 1 || SPARE > 1) begin : ring
      reg [WIDTH-1:0]        storage [0:SPARE-1];
      reg [POINTER_BITS-1:0] read_pointer;
      reg [POINTER_BITS-1:0] write_pointer;

      // Keep the rest in a ring
      always @(posedge clk or negedge reset_n)
        if (!reset_n) begin
          read_pointer <= {POINTER_BITS{1'b0}};
          write_pointer <= {POINTER_BITS{1'b0}};
        end else begin
          if (push_spare)
            write_pointer <= next_pointer(write_pointer);
          if (from_spare)
            read_pointer <= next_pointer(read_pointer);
        end

      always @(posedge clk)
        if (push_spare)
          storage[write_pointer] <= push_data;

      if (COPIES == 1) begin : single
        reg [WIDTH-1:0] head;

        always @(posedge clk)
          if (from_spare)
            head <= storage[read_pointer];
          else if (push_head)
            head <= push_data;

        assign head_data = head;
      end else begin : copied
        // Split the head into parts, each loaded from its own copy of the
        // queue state, so no enable reaches the whole width. Copies need
        // BYPASS 0.
        for (part = 0; part < COPIES; part = part + 1) begin : head_part
          localparam LOW = PART * part;
          localparam BITS = (part == COPIES - 1) ? WIDTH - LOW : PART;

          (* keep *) reg valid;
          (* keep *) reg spare_valid;
          reg [BITS-1:0] head;

          (* keep *)
          always @(posedge clk or negedge reset_n)
            if (!reset_n) begin
              valid <= 1'b0;
              spare_valid <= 1'b0;
            end else begin
              if (!valid || pop)
                valid <= spare_valid;
              spare_valid <= spare_next != 0;
            end

          always @(posedge clk)
            if ((!valid || pop) && spare_valid)
              head <= storage[read_pointer][LOW +: BITS];

          assign head_data[LOW +: BITS] = head;
        end
      end
    end else begin : single_spare
      // Split the spare entry and the head into parts as above. Each spare
      // part loads in every cycle in which it is free, so its enable does not
      // wait for push, because nothing is pushed while the spare is full.
      for (part = 0; part < COPIES; part = part + 1) begin : head_part
        localparam LOW = PART * part;
        localparam BITS = (part == COPIES - 1) ? WIDTH - LOW : PART;

        (* keep *) reg valid;
        (* keep *) reg spare_valid;
        reg [BITS-1:0] spare;
        reg [BITS-1:0] head;

        (* keep *)
        always @(posedge clk or negedge reset_n)
          if (!reset_n) begin
            valid <= 1'b0;
            spare_valid <= 1'b0;
          end else begin
            if (!valid || pop)
              valid <= spare_valid;
            spare_valid <= spare_next != 0;
          end

        always @(posedge clk)
          if (!valid || pop || !spare_valid)
            spare <= push_data[LOW +: BITS];

        always @(posedge clk)
          if ((!valid || pop) && spare_valid)
            head <= spare;

        assign head_data[LOW +: BITS] = head;
      end
    end
  endgenerate

endmodule
