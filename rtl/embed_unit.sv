// Embedding of the four hit features into eight unsigned 7-bit values, four
// rows per cycle. Rows 0-3 form their products at stage 4, add them with the
// bias at stage 5 and are rounded and clamped at stage 6. Rows 4-7 follow one
// cycle behind on the same hardware, so the full embedding is ready at stage 7.
module embed_unit (
  input  logic         clk,
  input  logic         rst_n_q,
  input  logic         test_enable,

  input  logic         stage3_hit,
  input  logic [31:0]  stage3_payload,
  input  logic [3:0]   stage3_embed_shift,
  input  logic [127:0] embed_weight,
  input  logic [63:0]  embed_bias,

  output logic         stage6_hit,
  output logic [55:0]  stage7_embedding
);

  logic hit4;
  logic hit5;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      hit4 <= 1'b0;
      hit5 <= 1'b0;
      stage6_hit <= 1'b0;
    end else begin
      hit4 <= stage3_hit;
      hit5 <= hit4;
      stage6_hit <= hit5;
    end
  end

  // operands
  logic signed [7:0]  feature [0:3];
  logic signed [7:0]  weight [0:15];
  logic signed [15:0] bias [0:3];

  for (genvar j = 0; j < 4; j++) begin : g_feature
    assign feature[j] = stage3_payload[8*j +: 8];
  end

  for (genvar n = 0; n < 16; n++) begin : g_weight
    assign weight[n] = embed_weight[8*n +: 8];
  end

  for (genvar i = 0; i < 4; i++) begin : g_bias
    assign bias[i] = embed_bias[16*i +: 16];
  end

  // products
  logic               product_clk;
  logic signed [15:0] product [0:15];

  clock_gate u_gate_product (
    .clk         (clk),
    .enable      (stage3_hit | hit4),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int n = 0; n < 16; n++) begin
      product[n] <= feature[n % 4] * weight[n];
    end
  end

  // row sums
  logic               sum_clk;
  logic signed [17:0] row_sum [0:3];

  clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (hit4 | hit5),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int i = 0; i < 4; i++) begin
      row_sum[i] <= 18'(product[4*i]) + 18'(product[4*i+1]) + 18'(product[4*i+2]) + 18'(product[4*i+3]) + 18'(bias[i]);
    end
  end

  // ReLU, rounding shift and clamp
  function automatic logic [6:0] embed_round(input logic signed [17:0] value, input logic [3:0] shift);
    logic [16:0] magnitude;
    logic [17:0] extended;
    logic [16:0] quotient;
    logic        sticky;
    logic        round_up;
    logic [7:0]  rounded;

    magnitude = value[17] ? 17'd0 : value[16:0];
    extended = {magnitude, 1'b0} >> shift;
    quotient = extended[17:1];
    sticky = 1'b0;
    for (int b = 0; b < 15; b++) begin
      if (b + 1 < shift) begin
        sticky = sticky | magnitude[b];
      end
    end
    round_up = extended[0] & (sticky | quotient[0]);
    rounded = {1'b0, quotient[6:0]} + {7'd0, round_up};
    if ((|quotient[16:7]) | rounded[7]) begin
      return 7'd127;
    end
    return rounded[6:0];
  endfunction

  logic [27:0] rounded;
  logic        low_clk;
  logic        high_clk;
  logic [27:0] embedding_low;
  logic [27:0] embedding_high;

  for (genvar i = 0; i < 4; i++) begin : g_round
    assign rounded[7*i +: 7] = embed_round(row_sum[i], stage3_embed_shift);
  end

  clock_gate u_gate_low (
    .clk         (clk),
    .enable      (hit5),
    .test_enable (test_enable),
    .gated_clk   (low_clk)
  );

  clock_gate u_gate_high (
    .clk         (clk),
    .enable      (stage6_hit),
    .test_enable (test_enable),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    embedding_low <= rounded;
  end

  always_ff @(posedge high_clk) begin
    embedding_high <= rounded;
  end

  assign stage7_embedding = {embedding_high, embedding_low};

endmodule
