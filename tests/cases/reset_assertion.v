// Reset assertion cases

// Release a reset in one clock
module release_cell (
  input  wire clk,
  input  wire reset_n,
  output wire q
);

  (* keep *) reg first;
  (* keep *) reg second;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end

  assign q = second;

endmodule

// Count the cycles in which a flag is set
module flag_counter (
  input  wire       clk,
  input  wire       reset_n,
  input  wire       flag,
  output reg  [3:0] count
);

  always @(posedge clk or negedge reset_n)
    if (!reset_n)
      count <= 4'd0;
    else if (flag)
      count <= count + 4'd1;

endmodule

// Clear the valid from either side's reset, as a crossing FIFO's read side does
module case_combined (
  input  wire       clk_a,
  input  wire       clk_b,
  input  wire       pin_a_n,
  input  wire       pin_b_n,
  input  wire       take,
  output wire [3:0] count
);

  wire reset_a_n;
  wire reset_b_n;
  wire side_reset_n;

  release_cell release_a (.clk(clk_a), .reset_n(pin_a_n), .q(reset_a_n));
  release_cell release_b (.clk(clk_b), .reset_n(pin_b_n), .q(reset_b_n));
  release_cell release_side (.clk(clk_b), .reset_n(reset_a_n & reset_b_n), .q(side_reset_n));

  // expect valid
  reg valid;

  always @(posedge clk_b or negedge side_reset_n)
    if (!side_reset_n)
      valid <= 1'b0;
    else
      valid <= take;

  flag_counter counter (.clk(clk_b), .reset_n(reset_b_n), .flag(valid), .count(count));

endmodule

// Bring the other side's reset into the own clock before it clears the valid
module case_synchronized (
  input  wire       clk_a,
  input  wire       clk_b,
  input  wire       pin_a_n,
  input  wire       pin_b_n,
  input  wire       take,
  output wire [3:0] count
);

  wire reset_a_n;
  wire reset_b_n;
  wire side_reset_n;

  release_cell release_a (.clk(clk_a), .reset_n(pin_a_n), .q(reset_a_n));
  release_cell release_b (.clk(clk_b), .reset_n(pin_b_n), .q(reset_b_n));

  // Sample the other reset without a reset of its own
  (* keep *) reg [1:0] other_seen;

  always @(posedge clk_b)
    other_seen <= {other_seen[0], reset_a_n};

  release_cell release_side (.clk(clk_b), .reset_n(other_seen[1] & reset_b_n), .q(side_reset_n));

  reg valid;

  always @(posedge clk_b or negedge side_reset_n)
    if (!side_reset_n)
      valid <= 1'b0;
    else
      valid <= take;

  flag_counter counter (.clk(clk_b), .reset_n(reset_b_n), .flag(valid), .count(count));

endmodule

// Clear a flag straight from a pin
module case_pin (
  input  wire       clk_a,
  input  wire       pin_a_n,
  input  wire       pin_b_n,
  input  wire       take,
  output wire [3:0] count
);

  wire counter_reset_n;

  release_cell release_counter (.clk(clk_a), .reset_n(pin_b_n), .q(counter_reset_n));

  // expect flag
  reg flag;

  always @(posedge clk_a or negedge pin_a_n)
    if (!pin_a_n)
      flag <= 1'b0;
    else
      flag <= take;

  flag_counter counter (.clk(clk_a), .reset_n(counter_reset_n), .flag(flag), .count(count));

endmodule

// Clear a flag with the reset of another clock
module case_foreign (
  input  wire       clk_a,
  input  wire       clk_b,
  input  wire       pin_a_n,
  input  wire       pin_b_n,
  input  wire       take,
  output wire [3:0] count
);

  wire reset_a_n;
  wire reset_b_n;

  release_cell release_a (.clk(clk_a), .reset_n(pin_a_n), .q(reset_a_n));
  release_cell release_b (.clk(clk_b), .reset_n(pin_b_n), .q(reset_b_n));

  // expect seen
  reg seen;

  always @(posedge clk_b or negedge reset_a_n)
    if (!reset_a_n)
      seen <= 1'b0;
    else
      seen <= take;

  flag_counter counter (.clk(clk_b), .reset_n(reset_b_n), .flag(seen), .count(count));

endmodule

// Sample the flag in registers without a reset before counting it
module case_sampled (
  input  wire       clk_a,
  input  wire       clk_b,
  input  wire       pin_a_n,
  input  wire       pin_b_n,
  input  wire       take,
  output wire [3:0] count
);

  wire reset_a_n;
  wire reset_b_n;

  release_cell release_a (.clk(clk_a), .reset_n(pin_a_n), .q(reset_a_n));
  release_cell release_b (.clk(clk_b), .reset_n(pin_b_n), .q(reset_b_n));

  reg seen;
  (* keep *) reg [1:0] seen_sampled;

  always @(posedge clk_b or negedge reset_a_n)
    if (!reset_a_n)
      seen <= 1'b0;
    else
      seen <= take;

  always @(posedge clk_b)
    seen_sampled <= {seen_sampled[0], seen};

  flag_counter counter (.clk(clk_b), .reset_n(reset_b_n), .flag(seen_sampled[1]), .count(count));

endmodule

// Clear the flag and its counter from the same combined reset
module case_shared (
  input  wire       clk_a,
  input  wire       clk_b,
  input  wire       pin_a_n,
  input  wire       pin_b_n,
  input  wire       take,
  output wire [3:0] count
);

  wire reset_a_n;
  wire reset_b_n;
  wire side_reset_n;

  release_cell release_a (.clk(clk_a), .reset_n(pin_a_n), .q(reset_a_n));
  release_cell release_b (.clk(clk_b), .reset_n(pin_b_n), .q(reset_b_n));
  release_cell release_side (.clk(clk_b), .reset_n(reset_a_n & reset_b_n), .q(side_reset_n));

  reg valid;

  always @(posedge clk_b or negedge side_reset_n)
    if (!side_reset_n)
      valid <= 1'b0;
    else
      valid <= take;

  flag_counter counter (.clk(clk_b), .reset_n(side_reset_n), .flag(valid), .count(count));

endmodule

// Release the flag's reset in another clock from the counter's own pin
module case_same_pin (
  input  wire       clk_a,
  input  wire       clk_b,
  input  wire       pin_b_n,
  input  wire       take,
  output wire [3:0] count
);

  wire reset_a_n;
  wire reset_b_n;

  release_cell release_a (.clk(clk_a), .reset_n(pin_b_n), .q(reset_a_n));
  release_cell release_b (.clk(clk_b), .reset_n(pin_b_n), .q(reset_b_n));

  reg seen;

  always @(posedge clk_b or negedge reset_a_n)
    if (!reset_a_n)
      seen <= 1'b0;
    else
      seen <= take;

  flag_counter counter (.clk(clk_b), .reset_n(reset_b_n), .flag(seen), .count(count));

endmodule

// Keep a value through the domain's own reset, taken straight from the state it clears
module case_own_kept (
  input  wire       clk_a,
  input  wire       pin_a_n,
  input  wire       pin_b_n,
  input  wire       take,
  input  wire [3:0] value,
  output reg  [3:0] kept
);

  wire domain_reset_n;
  wire board_reset_n;

  release_cell release_domain (.clk(clk_a), .reset_n(pin_a_n & pin_b_n), .q(domain_reset_n));
  release_cell release_board (.clk(clk_a), .reset_n(pin_b_n), .q(board_reset_n));

  // expect chosen chosen[1] chosen[2] chosen[3]
  reg [3:0] chosen;
  // expect done
  reg       done;

  always @(posedge clk_a or negedge domain_reset_n)
    if (!domain_reset_n) begin
      chosen <= 4'd0;
      done <= 1'b0;
    end else begin
      done <= take;
      if (take)
        chosen <= value;
    end

  always @(posedge clk_a or negedge board_reset_n)
    if (!board_reset_n)
      kept <= 4'd0;
    else if (done)
      kept <= chosen;

endmodule

// Keep the same value through stages that no reset clears
module case_own_staged (
  input  wire       clk_a,
  input  wire       pin_a_n,
  input  wire       pin_b_n,
  input  wire       take,
  input  wire [3:0] value,
  output reg  [3:0] kept
);

  wire domain_reset_n;
  wire board_reset_n;

  release_cell release_domain (.clk(clk_a), .reset_n(pin_a_n & pin_b_n), .q(domain_reset_n));
  release_cell release_board (.clk(clk_a), .reset_n(pin_b_n), .q(board_reset_n));

  reg [3:0] chosen;
  reg       done;

  always @(posedge clk_a or negedge domain_reset_n)
    if (!domain_reset_n) begin
      chosen <= 4'd0;
      done <= 1'b0;
    end else begin
      done <= take;
      if (take)
        chosen <= value;
    end

  // Stage the load and see the domain reset without a reset
  (* keep *) reg [2:0] done_stage;
  (* keep *) reg [11:0] chosen_stage;
  (* keep *) reg [1:0] domain_seen;

  always @(posedge clk_a) begin
    done_stage <= {done_stage[1:0], done};
    chosen_stage <= {chosen_stage[7:0], chosen};
    domain_seen <= {domain_seen[0], domain_reset_n};
  end

  always @(posedge clk_a or negedge board_reset_n)
    if (!board_reset_n)
      kept <= 4'd0;
    else if (done_stage[2] && domain_seen[1])
      kept <= chosen_stage[11:8];

endmodule
