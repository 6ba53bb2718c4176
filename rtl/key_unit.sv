// Key projection of the eight embedding values into eight signed 8-bit keys,
// four rows per cycle. Rows 0-3 form their products at stage 8, two partial
// sums with the bias at stage 9 and the total at stage 10, and are shifted,
// rounded and saturated at stage 11. Rows 4-7 follow one cycle behind, which
// matches the order in which the score array uses the keys. The
// unit also copies the word fields at stage 7 for the score array, which is
// where query configuration words go next.
module key_unit (
  input  logic         clk,
  input  logic         rst_n_q,
  input  logic         test_enable,

  input  logic         stage6_hit,
  input  logic [55:0]  stage7_embedding,
  input  logic [255:0] key_weight,
  input  logic [63:0]  key_bias,

  input  logic         stage3_config,
  input  logic         stage3_commit,
  input  logic [31:0]  stage3_payload,
  input  logic [5:0]   stage3_address,
  input  logic [2:0]   stage3_lane,
  input  logic [3:0]   stage3_region,
  input  logic [3:0]   stage3_key_shift,
  input  logic [3:0]   stage3_score_shift,
  input  logic [7:0]   stage3_threshold,

  output logic         stage7_hit,
  output logic         stage7_config,
  output logic         stage7_commit,
  output logic [31:0]  stage7_payload,
  output logic [5:0]   stage7_address,
  output logic [2:0]   stage7_lane,
  output logic [3:0]   stage7_region,
  output logic [3:0]   stage7_score_shift,
  output logic [7:0]   stage7_threshold,

  output logic [63:0]  stage12_key
);

  logic       hit8;
  logic       hit9;
  logic       hit10;
  logic       hit11;
  logic [2:0] config_delay;
  logic [2:0] commit_delay;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      stage7_hit <= 1'b0;
      hit8 <= 1'b0;
      hit9 <= 1'b0;
      hit10 <= 1'b0;
      hit11 <= 1'b0;
      config_delay <= 3'd0;
      commit_delay <= 3'd0;
      stage7_config <= 1'b0;
      stage7_commit <= 1'b0;
    end else begin
      stage7_hit <= stage6_hit;
      hit8 <= stage7_hit;
      hit9 <= hit8;
      hit10 <= hit9;
      hit11 <= hit10;
      config_delay <= {config_delay[1:0], stage3_config};
      commit_delay <= {commit_delay[1:0], stage3_commit};
      stage7_config <= config_delay[2];
      stage7_commit <= commit_delay[2];
    end
  end

  // word fields
  logic       fields_clk;
  logic [3:0] stage7_key_shift;

  clock_gate u_gate_fields (
    .clk         (clk),
    .enable      (stage6_hit | config_delay[2]),
    .test_enable (test_enable),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    stage7_payload <= stage3_payload;
    stage7_address <= stage3_address;
    stage7_lane <= stage3_lane;
    stage7_region <= stage3_region;
    stage7_key_shift <= stage3_key_shift;
    stage7_score_shift <= stage3_score_shift;
    stage7_threshold <= stage3_threshold;
  end

  // operands
  logic signed [7:0]  embedding [0:7];
  logic signed [7:0]  weight [0:31];

  for (genvar j = 0; j < 8; j++) begin : g_embedding
    assign embedding[j] = {1'b0, stage7_embedding[7*j +: 7]};
  end

  for (genvar n = 0; n < 32; n++) begin : g_weight
    assign weight[n] = key_weight[8*n +: 8];
  end

  // products
  logic               product_clk;
  logic signed [14:0] product [0:31];
  logic signed [15:0] product_bias [0:3];

  clock_gate u_gate_product (
    .clk         (clk),
    .enable      (stage7_hit | hit8),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int n = 0; n < 32; n++) begin
      product[n] <= embedding[n % 8] * weight[n];
    end
    for (int i = 0; i < 4; i++) begin
      product_bias[i] <= key_bias[16*i +: 16];
    end
  end

  // partial sums
  logic               sum_clk;
  logic signed [17:0] low_sum [0:3];
  logic signed [16:0] high_sum [0:3];

  clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (hit8 | hit9),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int i = 0; i < 4; i++) begin
      low_sum[i] <= 18'(product[8*i]) + 18'(product[8*i+1]) + 18'(product[8*i+2]) + 18'(product[8*i+3]) + 18'(product_bias[i]);
      high_sum[i] <= 17'(product[8*i+4]) + 17'(product[8*i+5]) + 17'(product[8*i+6]) + 17'(product[8*i+7]);
    end
  end

  // total
  // The key shift is copied with the totals because the word fields are
  // reloaded before rows 4-7 reach the rounding stage.
  logic               total_clk;
  logic signed [18:0] total [0:3];
  logic [3:0]         total_shift;

  clock_gate u_gate_total (
    .clk         (clk),
    .enable      (hit9 | hit10),
    .test_enable (test_enable),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    for (int i = 0; i < 4; i++) begin
      total[i] <= low_sum[i] + 19'(high_sum[i]);
    end
    total_shift <= stage7_key_shift;
  end

  // rounding shift and saturation
  function automatic logic [7:0] key_round(input logic signed [18:0] value, input logic [3:0] shift);
    logic signed [19:0] extended;
    logic               sticky;
    logic               round_up;
    logic [7:0]         quotient;

    extended = $signed({value, 1'b0}) >>> shift;
    quotient = extended[8:1];
    sticky = 1'b0;
    for (int b = 0; b < 15; b++) begin
      if (b + 1 < shift) begin
        sticky = sticky | value[b];
      end
    end
    round_up = extended[0] & (sticky | extended[1]);
    if ((extended[19:8] != '0) & (extended[19:8] != '1)) begin
      return extended[19] ? 8'h80 : 8'h7f;
    end
    if (round_up & (quotient == 8'h7f)) begin
      return 8'h7f;
    end
    return quotient + {7'd0, round_up};
  endfunction

  logic [31:0] key_rows;
  logic        low_clk;
  logic        high_clk;
  logic [31:0] key_low;
  logic [31:0] key_high;

  for (genvar i = 0; i < 4; i++) begin : g_key
    assign key_rows[8*i +: 8] = key_round(total[i], total_shift);
  end

  clock_gate u_gate_low (
    .clk         (clk),
    .enable      (hit10),
    .test_enable (test_enable),
    .gated_clk   (low_clk)
  );

  clock_gate u_gate_high (
    .clk         (clk),
    .enable      (hit11),
    .test_enable (test_enable),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    key_low <= key_rows;
  end

  always_ff @(posedge high_clk) begin
    key_high <= key_rows;
  end

  assign stage12_key = {key_high, key_low};

endmodule
