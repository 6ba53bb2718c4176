// The configuration unit sees every word at stage 0, accepted or dropped, and
// keeps the region registers and the lane masks of both memories. Accepted
// configuration words are decoded into stage 1 pulses for the datapath, with a
// commit bit on a lane 7 word whose mask is complete. Every accepted word also
// loads the registers of the region named in its payload, so a hit carries its
// own region's shifts and threshold from stage 1 on.
module config_unit (
  input  logic        clk,
  input  logic        rst_n_q,
  input  logic        test_enable,
  input  logic        rx_valid,
  input  logic [1:0]  rx_type,
  input  logic [63:0] rx_data,
  input  logic        rx_accept,
  output logic        word_cfg_query,
  output logic        word_cfg_weight,
  output logic        word_cfg_commit,
  output logic        word_region_write,
  output logic [3:0]  word_embed_shift,
  output logic [3:0]  word_key_shift,
  output logic [3:0]  word_score_shift,
  output logic [7:0]  word_threshold
);

  localparam logic [1:0] TargetQuery  = 2'd0;
  localparam logic [1:0] TargetWeight = 2'd1;
  localparam logic [1:0] TargetRegion = 2'd2;

  logic [3:0] embed_shift [16];
  logic [3:0] key_shift   [16];
  logic [3:0] score_shift [16];
  logic [7:0] threshold   [16];
  logic [6:0] query_lanes;
  logic [6:0] weight_lanes;
  logic       region_clk;

  logic       config_word;
  logic       config_accept;
  logic       config_drop;
  logic [1:0] target;
  logic [2:0] lane;
  logic       lane_last;
  logic [3:0] write_region;
  logic [3:0] hit_region;

  assign config_word   = rx_valid && rx_type == 2'd2;
  assign config_accept = config_word && rx_accept;
  assign config_drop   = config_word && !rx_accept;
  assign target        = rx_data[42:41];
  assign lane          = rx_data[40:38];
  assign lane_last     = lane == 3'd7;
  assign write_region  = rx_data[35:32];
  assign hit_region    = rx_data[51:48];

  // Stage 1 pulses
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      word_cfg_query    <= 1'b0;
      word_cfg_weight   <= 1'b0;
      word_cfg_commit   <= 1'b0;
      word_region_write <= 1'b0;
    end else begin
      word_cfg_query    <= config_accept && target == TargetQuery;
      word_cfg_weight   <= config_accept && target == TargetWeight;
      word_region_write <= config_accept && target == TargetRegion;
      word_cfg_commit   <= config_accept && lane_last &&
                           ((target == TargetQuery && &query_lanes) ||
                            (target == TargetWeight && &weight_lanes));
    end
  end

  // Lane masks
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      query_lanes  <= 7'd0;
      weight_lanes <= 7'd0;
    end else if (config_drop) begin
      query_lanes  <= 7'd0;
      weight_lanes <= 7'd0;
    end else if (config_accept && target == TargetQuery) begin
      if (lane_last)
        query_lanes <= 7'd0;
      else
        query_lanes[lane] <= 1'b1;
    end else if (config_accept && target == TargetWeight) begin
      if (lane_last)
        weight_lanes <= 7'd0;
      else
        weight_lanes[lane] <= 1'b1;
    end
  end

  // Region registers
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      for (int region = 0; region < 16; region++) begin
        embed_shift[region] <= 4'd0;
        key_shift[region]   <= 4'd0;
        score_shift[region] <= 4'd0;
        threshold[region]   <= 8'd0;
      end
    end else if (config_accept && target == TargetRegion) begin
      embed_shift[write_region] <= rx_data[3:0];
      key_shift[write_region]   <= rx_data[7:4];
      score_shift[write_region] <= rx_data[11:8];
      threshold[write_region]   <= rx_data[23:16];
    end
  end

  // Hit's region registers at stage 1
  clock_gate u_region_gate (
    .clk         (clk),
    .enable      (rx_accept),
    .test_enable (test_enable),
    .gated_clk   (region_clk)
  );

  always_ff @(posedge region_clk) begin
    word_embed_shift <= embed_shift[hit_region];
    word_key_shift   <= key_shift[hit_region];
    word_score_shift <= score_shift[hit_region];
    word_threshold   <= threshold[hit_region];
  end

endmodule
