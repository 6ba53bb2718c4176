// Weight memory access for the hit pipeline. A hit reads the four words of its
// region in the four cycles of its slot, in the order embedding weights,
// biases, key rows 0-3, key rows 4-7. The embedding and key units work on four
// rows per cycle, so the outputs present rows 0-3 of a word first and rows 4-7
// one cycle later. Weight configuration lanes are collected here, and a
// committed lane 7 word is written in the cycle where a hit reads its
// embedding weights.
module weight_fetch (
  input  logic         clk,
  input  logic         rst_n_q,
  input  logic         test_enable,

  input  logic         word_hit,
  input  logic         word_cfg_query,
  input  logic         word_cfg_weight,
  input  logic         word_cfg_commit,
  input  logic [63:0]  word_data,
  input  logic [3:0]   word_embed_shift,
  input  logic [3:0]   word_key_shift,
  input  logic [3:0]   word_score_shift,
  input  logic [7:0]   word_threshold,

  output logic         weight_enable,
  output logic         weight_write,
  output logic [5:0]   weight_address,
  output logic [255:0] weight_write_data,
  input  logic [255:0] weight_read_data,

  output logic         stage3_hit,
  output logic         stage3_config,
  output logic         stage3_commit,
  output logic [31:0]  stage3_payload,
  output logic [5:0]   stage3_address,
  output logic [2:0]   stage3_lane,
  output logic [3:0]   stage3_region,
  output logic [3:0]   stage3_embed_shift,
  output logic [3:0]   stage3_key_shift,
  output logic [3:0]   stage3_score_shift,
  output logic [7:0]   stage3_threshold,

  output logic [127:0] embed_weight,
  output logic [63:0]  embed_bias,
  output logic [255:0] key_weight,
  output logic [63:0]  key_bias
);

  logic [2:0]   word_lane;
  logic [3:0]   word_region;
  logic         weight_commit;
  logic         query_commit;
  logic         hit2;
  logic         hit4;
  logic         hit5;
  logic         hit6;
  logic         hit7;
  logic         config2;
  logic         commit2;
  logic [1:0]   read_index;
  logic [223:0] lanes;

  assign word_lane = word_data[40:38];
  assign word_region = word_data[51:48];
  assign weight_commit = word_cfg_weight & word_cfg_commit & (word_lane == 3'd7);
  assign query_commit = word_cfg_query & word_cfg_commit & (word_lane == 3'd7);

  // slot sequence
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      hit2 <= 1'b0;
      stage3_hit <= 1'b0;
      hit4 <= 1'b0;
      hit5 <= 1'b0;
      hit6 <= 1'b0;
      hit7 <= 1'b0;
      config2 <= 1'b0;
      stage3_config <= 1'b0;
      commit2 <= 1'b0;
      stage3_commit <= 1'b0;
    end else begin
      hit2 <= word_hit;
      stage3_hit <= hit2;
      hit4 <= stage3_hit;
      hit5 <= hit4;
      hit6 <= hit5;
      hit7 <= hit6;
      config2 <= word_cfg_query;
      stage3_config <= config2;
      commit2 <= query_commit;
      stage3_commit <= commit2;
    end
  end

  // memory port
  always_comb begin
    if (hit2) begin
      read_index = 2'd3;
    end else if (stage3_hit) begin
      read_index = 2'd1;
    end else if (hit4) begin
      read_index = 2'd2;
    end else begin
      read_index = 2'd0;
    end
  end

  assign weight_enable = word_hit | hit2 | stage3_hit | hit4 | weight_commit;
  assign weight_write = weight_commit;
  assign weight_address = weight_commit ? word_data[37:32] : {word_region, read_index};
  assign weight_write_data = {word_data[31:0], lanes};

  // lane collection
  for (genvar lane = 0; lane < 7; lane++) begin : g_lane
    logic        lane_enable;
    logic        lane_clk;
    logic [31:0] lane_data;

    assign lane_enable = word_cfg_weight & (word_lane == lane);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_enable),
      .test_enable (test_enable),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_data <= word_data[31:0];
    end

    assign lanes[32*lane +: 32] = lane_data;
  end

  // read data
  // The embedding weights and biases move their upper half down one cycle
  // after loading, and the key rows pass through a second register, so that
  // each output shows the half of the word that the next stage multiplies.
  logic         embed_low_clk;
  logic         embed_high_clk;
  logic         bias_low_clk;
  logic         bias_high_clk;
  logic         key_bias_clk;
  logic         key_read_clk;
  logic         key_weight_clk;
  logic [127:0] embed_weight_high;
  logic [63:0]  embed_bias_high;
  logic [127:0] key_bias_rows;
  logic [255:0] key_read;

  clock_gate u_gate_embed_low (
    .clk         (clk),
    .enable      (hit2 | stage3_hit),
    .test_enable (test_enable),
    .gated_clk   (embed_low_clk)
  );

  clock_gate u_gate_embed_high (
    .clk         (clk),
    .enable      (hit2),
    .test_enable (test_enable),
    .gated_clk   (embed_high_clk)
  );

  always_ff @(posedge embed_low_clk) begin
    embed_weight <= hit2 ? weight_read_data[127:0] : embed_weight_high;
  end

  always_ff @(posedge embed_high_clk) begin
    embed_weight_high <= weight_read_data[255:128];
  end

  clock_gate u_gate_bias_low (
    .clk         (clk),
    .enable      (stage3_hit | hit4),
    .test_enable (test_enable),
    .gated_clk   (bias_low_clk)
  );

  clock_gate u_gate_bias_high (
    .clk         (clk),
    .enable      (stage3_hit),
    .test_enable (test_enable),
    .gated_clk   (bias_high_clk)
  );

  always_ff @(posedge bias_low_clk) begin
    embed_bias <= stage3_hit ? weight_read_data[63:0] : embed_bias_high;
  end

  always_ff @(posedge bias_high_clk) begin
    embed_bias_high <= weight_read_data[127:64];
    key_bias_rows <= weight_read_data[255:128];
  end

  clock_gate u_gate_key_bias (
    .clk         (clk),
    .enable      (hit6 | hit7),
    .test_enable (test_enable),
    .gated_clk   (key_bias_clk)
  );

  always_ff @(posedge key_bias_clk) begin
    key_bias <= hit6 ? key_bias_rows[63:0] : key_bias_rows[127:64];
  end

  clock_gate u_gate_key_read (
    .clk         (clk),
    .enable      (hit4 | hit5),
    .test_enable (test_enable),
    .gated_clk   (key_read_clk)
  );

  clock_gate u_gate_key_weight (
    .clk         (clk),
    .enable      (hit5 | hit7),
    .test_enable (test_enable),
    .gated_clk   (key_weight_clk)
  );

  always_ff @(posedge key_read_clk) begin
    key_read <= weight_read_data;
  end

  always_ff @(posedge key_weight_clk) begin
    key_weight <= key_read;
  end

  // word fields
  // Loaded at stage 3 rather than 2 so that they are still valid at stage 7,
  // where the key unit takes its own copy.
  logic fields_clk;

  clock_gate u_gate_fields (
    .clk         (clk),
    .enable      (hit2 | config2),
    .test_enable (test_enable),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    stage3_payload <= word_data[31:0];
    stage3_address <= word_data[37:32];
    stage3_lane <= word_lane;
    stage3_region <= word_region;
    stage3_embed_shift <= word_embed_shift;
    stage3_key_shift <= word_key_shift;
    stage3_score_shift <= word_score_shift;
    stage3_threshold <= word_threshold;
  end

endmodule
