// Fabric credit counters of one class
module credit_class #(
  parameter TOKEN_BITS = 5
) (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        test_enable,

  input  wire        clear_active,
  input  wire [5:0]  clear_index,
  input  wire        tokens_clear,
  input  wire        refill_enable,

  input  wire        limit_write,
  input  wire [5:0]  limit_card,
  input  wire [15:0] limit_value,
  input  wire [5:0]  old_card,
  output wire [15:0] limit_old,

  input  wire        charge,
  input  wire [63:0] charge_cards,
  output wire [63:0] has_token,

  input  wire [5:0]  select_card,
  output wire [15:0] select_limit,
  output wire [15:0] select_sent
);

  localparam [TOKEN_BITS-1:0] TOKEN_MAX = {TOKEN_BITS{1'b1}};

  reg  [15:0]            limit_table [0:63];
  reg  [15:0]            sent_table [0:63];
  reg  [64*TOKEN_BITS-1:0] tokens;

  // Refill pipeline state
  reg  [5:0]             refill_card;
  reg                    stage1_valid;
  reg  [5:0]             stage1_card;
  reg  [15:0]            stage1_avail;
  reg  [15:0]            stage1_sent;
  reg                    stage2_valid;
  reg  [5:0]             stage2_card;
  reg  [TOKEN_BITS-1:0]  stage2_take;
  reg  [15:0]            stage2_sent;

  assign limit_old = limit_table[old_card];
  assign select_limit = limit_table[select_card];

  genvar card;
  generate
    for (card = 0; card < 64; card = card + 1) begin : token_flag
      assign has_token[card] = |tokens[card*TOKEN_BITS +: TOKEN_BITS];
    end
  endgenerate

  assign select_sent = sent_table[select_card] - {{(16-TOKEN_BITS){1'b0}}, tokens[select_card*TOKEN_BITS +: TOKEN_BITS]};

  // Write the limit table
  wire limit_clk;
  wire limit_clk_enable;

  clock_gate limit_gate (
    .clk(clk), .enable(limit_write | clear_active), .test_enable(test_enable),
    .gated_clk(limit_clk), .clk_enable(limit_clk_enable));

  always @(posedge limit_clk)
    if (limit_clk_enable)
      limit_table[clear_active ? clear_index : limit_card] <= clear_active ? 16'd0 : limit_value;

  // Read one counter, as a signed difference
  wire [15:0] read_limit = limit_table[refill_card];
  wire [15:0] read_sent = sent_table[refill_card];

  // Bound the take by the room left in the token count
  wire [TOKEN_BITS-1:0] stage1_tokens = tokens[stage1_card*TOKEN_BITS +: TOKEN_BITS];
  wire [TOKEN_BITS-1:0] room = TOKEN_MAX - stage1_tokens;
  wire                  avail_positive = ~stage1_avail[15] & (stage1_avail != 16'd0);
  wire                  avail_large = (stage1_avail[15:TOKEN_BITS] != 0) | (stage1_avail[TOKEN_BITS-1:0] > room);
  wire [TOKEN_BITS-1:0] take = !avail_positive ? {TOKEN_BITS{1'b0}} :
                               avail_large ? room : stage1_avail[TOKEN_BITS-1:0];

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      refill_card <= 6'd0;
      stage1_valid <= 1'b0;
      stage1_card <= 6'd0;
      stage1_avail <= 16'd0;
      stage1_sent <= 16'd0;
      stage2_valid <= 1'b0;
      stage2_card <= 6'd0;
      stage2_take <= {TOKEN_BITS{1'b0}};
      stage2_sent <= 16'd0;
    end else if (!refill_enable) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      refill_card <= refill_card + 6'd1;
      stage1_valid <= 1'b1;
      stage1_card <= refill_card;
      stage1_avail <= read_limit - read_sent;
      stage1_sent <= read_sent;
      stage2_valid <= stage1_valid & (take != {TOKEN_BITS{1'b0}});
      stage2_card <= stage1_card;
      stage2_take <= take;
      stage2_sent <= stage1_sent + {{(16-TOKEN_BITS){1'b0}}, take};
    end

  // Count the tokens drawn as sent
  wire refill_write = stage2_valid & refill_enable;
  wire sent_clk;
  wire sent_clk_enable;

  clock_gate sent_gate (
    .clk(clk), .enable(refill_write | clear_active), .test_enable(test_enable),
    .gated_clk(sent_clk), .clk_enable(sent_clk_enable));

  always @(posedge sent_clk)
    if (sent_clk_enable)
      sent_table[clear_active ? clear_index : stage2_card] <= clear_active ? 16'd0 : stage2_sent;

  // Charge and refill the tokens
  wire [TOKEN_BITS-1:0] refill_tokens = tokens[stage2_card*TOKEN_BITS +: TOKEN_BITS];
  wire                  refill_charge = charge & charge_cards[stage2_card] & has_token[stage2_card];
  wire [TOKEN_BITS-1:0] refill_value = refill_tokens + stage2_take - {{(TOKEN_BITS-1){1'b0}}, refill_charge};
  wire                  token_clk;
  wire                  token_clk_enable;
  integer               index;

  clock_gate token_gate (
    .clk(clk), .enable(tokens_clear | charge | refill_write), .test_enable(test_enable),
    .gated_clk(token_clk), .clk_enable(token_clk_enable));

  always @(posedge token_clk)
    if (token_clk_enable)
      for (index = 0; index < 64; index = index + 1)
        if (tokens_clear)
          tokens[index*TOKEN_BITS +: TOKEN_BITS] <= {TOKEN_BITS{1'b0}};
        else if (refill_write && stage2_card == index[5:0])
          tokens[index*TOKEN_BITS +: TOKEN_BITS] <= refill_value;
        else if (charge && charge_cards[index] && has_token[index])
          tokens[index*TOKEN_BITS +: TOKEN_BITS] <= tokens[index*TOKEN_BITS +: TOKEN_BITS] - 1'b1;

endmodule
