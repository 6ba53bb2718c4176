// Attention scores of the 16 cluster slots of a region against the hit's key.
// The query memory is read at stages 11 to 14 of the hit's slot, one word (two
// key dimensions of every slot) per cycle. With KEY_DIMS = 2 the products of
// one word are formed at stages 13 to 16 and accumulated one cycle later. With
// KEY_DIMS = 4 the words are staged so that two of them are multiplied
// together at stages 15 and 16, and stage 17 completes the sum. Stage 18
// rounds, shifts and saturates. Query configuration lanes are collected beside
// the memory and a committed lane 7 word is written at stage 11 of its slot,
// where a hit makes its first read.
module score_array #(
  parameter int KEY_DIMS = 2
) (
  input  logic         clk,
  input  logic         rst_n_q,
  input  logic         test_enable,

  input  logic         stage7_hit,
  input  logic         stage7_config,
  input  logic         stage7_commit,
  input  logic [31:0]  stage7_payload,
  input  logic [5:0]   stage7_address,
  input  logic [2:0]   stage7_lane,
  input  logic [3:0]   stage7_region,
  input  logic [3:0]   stage7_score_shift,
  input  logic [7:0]   stage7_threshold,
  input  logic [63:0]  stage12_key,

  output logic         query_enable,
  output logic         query_write,
  output logic [5:0]   query_address,
  output logic [255:0] query_write_data,
  input  logic [255:0] query_read_data,

  output logic         stage18_hit,
  output logic [127:0] stage18_scores,
  output logic [7:0]   stage15_threshold
);

  // slot sequence
  logic [17:8] hit;
  logic        config8;
  logic        config9;
  logic        commit8;
  logic        commit9;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      hit <= '0;
      config8 <= 1'b0;
      config9 <= 1'b0;
      commit8 <= 1'b0;
      commit9 <= 1'b0;
      stage18_hit <= 1'b0;
    end else begin
      hit <= {hit[16:8], stage7_hit};
      config8 <= stage7_config;
      config9 <= config8;
      commit8 <= stage7_commit;
      commit9 <= commit8;
      stage18_hit <= hit[17];
    end
  end

  // query lane collection
  logic [223:0] lanes;

  for (genvar lane = 0; lane < 7; lane++) begin : g_lane
    logic        lane_enable;
    logic        lane_clk;
    logic [31:0] lane_data;

    assign lane_enable = config9 & (stage7_lane == lane);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_enable),
      .test_enable (test_enable),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_data <= stage7_payload;
    end

    assign lanes[32*lane +: 32] = lane_data;
  end

  // memory port
  // Words are read in the order 0, 2, 1, 3 with KEY_DIMS = 4, so that the two
  // words used together arrive one and two cycles apart in the staging chain.
  logic       address_clk;
  logic [1:0] next_word;

  always_comb begin
    if (KEY_DIMS == 4) begin
      next_word = {hit[10], hit[11]} | {hit[12], hit[12]};
    end else begin
      next_word = {hit[11] | hit[12], hit[10] | hit[12]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      query_enable <= 1'b0;
      query_write <= 1'b0;
    end else begin
      query_enable <= commit9 | (|hit[12:9]);
      query_write <= commit9;
    end
  end

  clock_gate u_gate_address (
    .clk         (clk),
    .enable      (commit9 | (|hit[12:9])),
    .test_enable (test_enable),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (commit9) begin
      query_address <= stage7_address;
    end else if (hit[9]) begin
      query_address <= {stage7_region, 2'd0};
    end else begin
      query_address <= {query_address[5:2], next_word};
    end
  end

  assign query_write_data = {stage7_payload, lanes};

  // word fields
  logic       clk11;
  logic       clk15;
  logic [3:0] score_shift11;
  logic [7:0] threshold11;
  logic [3:0] score_shift15;

  clock_gate u_gate11 (
    .clk         (clk),
    .enable      (hit[10]),
    .test_enable (test_enable),
    .gated_clk   (clk11)
  );

  always_ff @(posedge clk11) begin
    score_shift11 <= stage7_score_shift;
    threshold11 <= stage7_threshold;
  end

  clock_gate u_gate15 (
    .clk         (clk),
    .enable      (hit[14]),
    .test_enable (test_enable),
    .gated_clk   (clk15)
  );

  always_ff @(posedge clk15) begin
    score_shift15 <= score_shift11;
    stage15_threshold <= threshold11;
  end


  // Radix-4 Booth digits of a signed byte, three bits each (negate, one, two)
  function automatic logic [11:0] booth_digits(input logic [7:0] value);
    logic [8:0] bits;
    logic [2:0] window;

    bits = {value, 1'b0};
    for (int d = 0; d < 4; d++) begin
      window = bits[2*d +: 3];
      booth_digits[3*d]     = window[2] & ~(window[1] & window[0]);
      booth_digits[3*d + 1] = window[1] ^ window[0];
      booth_digits[3*d + 2] = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
    end
  endfunction

  // Product of a signed byte and a Booth-coded signed byte
  function automatic logic signed [15:0] booth_product(input logic [11:0] digits, input logic [7:0] value);
    logic [9:0]  magnitude;
    logic [15:0] total;
    logic [15:0] carries;

    total = '0;
    carries = '0;
    for (int d = 0; d < 4; d++) begin
      magnitude = digits[3*d + 2] ? {value[7], value, 1'b0} :
                  digits[3*d + 1] ? {{2{value[7]}}, value} : 10'd0;
      magnitude = magnitude ^ {10{digits[3*d]}};
      total = total + (16'($signed(magnitude)) << (2*d));
      carries[2*d] = digits[3*d];
    end
    return total + carries;
  endfunction

  // query words and key operands
  // The key operand register holds the dimensions used by the next products,
  // in Booth digits. It is the only register driving the multipliers' key
  // inputs, and it is loaded from the key unit, whose halves hold through
  // stages 15 and 16.
  logic                  read_clk;
  logic                  operand_clk;
  logic                  product_clk;
  logic                  sum_clk;
  logic [255:0]          query_word;
  logic [12*KEY_DIMS-1:0] key_operand;
  logic signed [18:0]    sum [0:15];

  clock_gate u_gate_read (
    .clk         (clk),
    .enable      (|hit[14:11]),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    query_word <= query_read_data;
  end

  if (KEY_DIMS == 4) begin : g_four
    logic [255:0]       query_staged;
    logic [255:0]       query_paired;
    logic signed [15:0] product [0:63];
    logic signed [17:0] partial [0:15];
    logic               partial_clk;

    always_ff @(posedge read_clk) begin
      query_staged <= query_word;
      query_paired <= query_staged;
    end

    clock_gate u_gate_operand (
      .clk         (clk),
      .enable      (hit[13] | hit[14]),
      .test_enable (test_enable),
      .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      for (int d = 0; d < 4; d++) begin
        key_operand[12*d +: 12] <= booth_digits(hit[13] ? stage12_key[8*d +: 8] : stage12_key[32+8*d +: 8]);
      end
    end

    // products
    clock_gate u_gate_product (
      .clk         (clk),
      .enable      (hit[14] | hit[15]),
      .test_enable (test_enable),
      .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk) begin
      for (int q = 0; q < 16; q++) begin
        for (int r = 0; r < 2; r++) begin
          product[4*q+r] <= booth_product(key_operand[12*r +: 12], query_paired[16*q+8*r +: 8]);
          product[4*q+2+r] <= booth_product(key_operand[12*(2+r) +: 12], query_word[16*q+8*r +: 8]);
        end
      end
    end

    // sums of dimensions 0-3, then 4-7
    clock_gate u_gate_partial (
      .clk         (clk),
      .enable      (hit[15]),
      .test_enable (test_enable),
      .gated_clk   (partial_clk)
    );

    clock_gate u_gate_sum (
      .clk         (clk),
      .enable      (hit[16]),
      .test_enable (test_enable),
      .gated_clk   (sum_clk)
    );

    always_ff @(posedge partial_clk) begin
      for (int q = 0; q < 16; q++) begin
        partial[q] <= 18'(product[4*q]) + 18'(product[4*q+1]) + 18'(product[4*q+2]) + 18'(product[4*q+3]);
      end
    end

    always_ff @(posedge sum_clk) begin
      for (int q = 0; q < 16; q++) begin
        sum[q] <= 19'(partial[q]) + 19'(product[4*q]) + 19'(product[4*q+1]) + 19'(product[4*q+2]) + 19'(product[4*q+3]);
      end
    end
  end else begin : g_two
    logic signed [15:0] product [0:31];
    logic [1:0]         pair;

    assign pair = {hit[13] | hit[14], hit[12] | hit[14]};

    clock_gate u_gate_operand (
      .clk         (clk),
      .enable      (|hit[14:11]),
      .test_enable (test_enable),
      .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      key_operand <= {booth_digits(stage12_key[16*pair + 8 +: 8]), booth_digits(stage12_key[16*pair +: 8])};
    end

    // products
    clock_gate u_gate_product (
      .clk         (clk),
      .enable      (|hit[15:12]),
      .test_enable (test_enable),
      .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk) begin
      for (int q = 0; q < 16; q++) begin
        for (int r = 0; r < 2; r++) begin
          product[2*q+r] <= booth_product(key_operand[12*r +: 12], query_word[16*q+8*r +: 8]);
        end
      end
    end

    // accumulation over the four dimension pairs
    // The first-pair flag clears all 16 accumulators. It stays a single
    // register here and is left for the flow to clone.
    clock_gate u_gate_sum (
      .clk         (clk),
      .enable      (|hit[16:13]),
      .test_enable (test_enable),
      .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      for (int q = 0; q < 16; q++) begin
        sum[q] <= (hit[13] ? 19'sd0 : sum[q]) + 19'(product[2*q]) + 19'(product[2*q+1]);
      end
    end
  end

  // rounding shift and saturation
  function automatic logic [7:0] score_round(input logic signed [18:0] value, input logic [3:0] shift);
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

  logic clk18;

  clock_gate u_gate18 (
    .clk         (clk),
    .enable      (hit[17]),
    .test_enable (test_enable),
    .gated_clk   (clk18)
  );

  always_ff @(posedge clk18) begin
    for (int q = 0; q < 16; q++) begin
      stage18_scores[8*q +: 8] <= score_round(sum[q], score_shift15);
    end
  end

endmodule
