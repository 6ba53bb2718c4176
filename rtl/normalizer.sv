// Winner and confidence of the 16 slot scores. Stages 19 and 20 find the
// largest score and the lowest slot that holds it, stage 21 turns each
// distance to the maximum into a table weight and sums the weights in groups
// of four, and stage 22 adds the group sums, looks up the confidence and
// compares it with the threshold. Stages 23 and 24 carry the result east.
module normalizer
  import kingcup_tables_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n_q,
  input  logic         test_enable,

  input  logic         stage18_hit,
  input  logic [127:0] stage18_scores,
  input  logic [7:0]   stage15_threshold,

  output logic         nrm_valid,
  output logic [3:0]   nrm_slot,
  output logic [7:0]   nrm_confidence,
  output logic         nrm_under
);

  logic [23:19] hit;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      hit <= '0;
      nrm_valid <= 1'b0;
    end else begin
      hit <= {hit[22:19], stage18_hit};
      nrm_valid <= hit[23];
    end
  end

  logic signed [7:0] score [0:15];

  for (genvar q = 0; q < 16; q++) begin : g_score
    assign score[q] = stage18_scores[8*q +: 8];
  end

  // maximum of each group of four
  // On equal scores the lower slot wins, so the upper operand is taken only
  // when it is strictly larger.
  function automatic logic [9:0] group_maximum(input logic [31:0] scores);
    logic signed [7:0] value [0:3];
    logic              low_slot;
    logic              high_slot;
    logic signed [7:0] low_max;
    logic signed [7:0] high_max;

    for (int n = 0; n < 4; n++) begin
      value[n] = scores[8*n +: 8];
    end
    low_slot = value[1] > value[0];
    low_max = low_slot ? value[1] : value[0];
    high_slot = value[3] > value[2];
    high_max = high_slot ? value[3] : value[2];
    if (high_max > low_max) begin
      return {high_max, 1'b1, high_slot};
    end
    return {low_max, 1'b0, low_slot};
  endfunction

  logic              clk19;
  logic signed [7:0] group_max [0:3];
  logic [1:0]        group_slot [0:3];
  logic [7:0]        threshold19;

  clock_gate u_gate19 (
    .clk         (clk),
    .enable      (stage18_hit),
    .test_enable (test_enable),
    .gated_clk   (clk19)
  );

  always_ff @(posedge clk19) begin
    for (int g = 0; g < 4; g++) begin
      {group_max[g], group_slot[g]} <= group_maximum(stage18_scores[32*g +: 32]);
    end
    threshold19 <= stage15_threshold;
  end

  // overall maximum
  function automatic logic [11:0] overall_maximum(input logic [31:0] maxima, input logic [7:0] slots);
    logic signed [7:0] value [0:3];
    logic signed [7:0] low_max;
    logic signed [7:0] high_max;
    logic [2:0]        low_slot;
    logic [2:0]        high_slot;

    for (int n = 0; n < 4; n++) begin
      value[n] = maxima[8*n +: 8];
    end
    if (value[1] > value[0]) begin
      low_max = value[1];
      low_slot = {1'b1, slots[3:2]};
    end else begin
      low_max = value[0];
      low_slot = {1'b0, slots[1:0]};
    end
    if (value[3] > value[2]) begin
      high_max = value[3];
      high_slot = {1'b1, slots[7:6]};
    end else begin
      high_max = value[2];
      high_slot = {1'b0, slots[5:4]};
    end
    if (high_max > low_max) begin
      return {high_max, 1'b1, high_slot};
    end
    return {low_max, 1'b0, low_slot};
  endfunction

  logic              clk20;
  logic signed [7:0] maximum;
  logic [3:0]        winner;

  clock_gate u_gate20 (
    .clk         (clk),
    .enable      (hit[19]),
    .test_enable (test_enable),
    .gated_clk   (clk20)
  );

  always_ff @(posedge clk20) begin
    {maximum, winner} <= overall_maximum({group_max[3], group_max[2], group_max[1], group_max[0]},
                                         {group_slot[3], group_slot[2], group_slot[1], group_slot[0]});
  end

  // distance to the maximum and table weight
  // The scores register is read here directly, since it holds until stage 22.
  function automatic logic [7:0] exp_weight(input logic signed [7:0] peak, input logic signed [7:0] value);
    logic [8:0] distance;

    distance = {peak[7], peak} - {value[7], value};
    if (distance > 9'd63) begin
      return EXP_TABLE[8*63 +: 8];
    end
    return EXP_TABLE[8*distance[5:0] +: 8];
  endfunction

  logic       clk21;
  logic [9:0] weight_sum [0:3];

  clock_gate u_gate21 (
    .clk         (clk),
    .enable      (hit[20]),
    .test_enable (test_enable),
    .gated_clk   (clk21)
  );

  // Each group of four weights is summed in the same stage, which is short
  // enough with the table alone to leave a quarter of the cycle idle.
  always_ff @(posedge clk21) begin
    for (int g = 0; g < 4; g++) begin
      weight_sum[g] <= 10'(exp_weight(maximum, score[4*g])) + 10'(exp_weight(maximum, score[4*g+1])) +
                       10'(exp_weight(maximum, score[4*g+2])) + 10'(exp_weight(maximum, score[4*g+3]));
    end
  end

  // total weight, confidence and threshold
  // The sum of the four group sums, the reciprocal table and the compare
  // share one stage, because each alone is far shorter than a multiply stage.
  // The winner register from stage 20 and the threshold from stage 19 still
  // hold here, so neither is copied.
  logic        clk22;
  logic [11:0] total;
  logic [7:0]  confidence;
  logic [3:0]  slot22;
  logic [7:0]  confidence22;
  logic        under22;

  always_comb begin
    total = '0;
    for (int g = 0; g < 4; g++) begin
      total = total + 12'(weight_sum[g]);
    end
  end

  assign confidence = RECIP_TABLE[8*total[11:6] +: 8];

  clock_gate u_gate22 (
    .clk         (clk),
    .enable      (hit[21]),
    .test_enable (test_enable),
    .gated_clk   (clk22)
  );

  always_ff @(posedge clk22) begin
    slot22 <= winner;
    confidence22 <= confidence;
    under22 <= confidence < threshold19;
  end

  // transport to the east
  logic       clk23;
  logic [3:0] slot23;
  logic [7:0] confidence23;
  logic       under23;

  clock_gate u_gate23 (
    .clk         (clk),
    .enable      (hit[22]),
    .test_enable (test_enable),
    .gated_clk   (clk23)
  );

  always_ff @(posedge clk23) begin
    slot23 <= slot22;
    confidence23 <= confidence22;
    under23 <= under22;
  end

  logic clk24;

  clock_gate u_gate24 (
    .clk         (clk),
    .enable      (hit[23]),
    .test_enable (test_enable),
    .gated_clk   (clk24)
  );

  always_ff @(posedge clk24) begin
    nrm_slot <= slot23;
    nrm_confidence <= confidence23;
    nrm_under <= under23;
  end

endmodule
