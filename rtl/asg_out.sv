// Assignment word from the normalizer result and the hit's meta fields
module asg_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_q,
  input  logic        test_enable,
  input  logic        nrm_valid,
  input  logic [3:0]  nrm_slot,
  input  logic [7:0]  nrm_confidence,
  input  logic        nrm_under,
  input  logic [15:0] meta_energy,
  input  logic [5:0]  meta_x,
  input  logic [5:0]  meta_y,
  input  logic [3:0]  meta_region,
  input  logic [7:0]  meta_event,
  input  logic [6:0]  meta_index,
  input  logic        meta_last,
  input  logic        meta_link_error,
  input  logic        cut_error,
  output logic        asg_valid,
  output logic [63:0] asg_data
);

  logic        valid_25;
  logic        valid_26;
  logic        stage_25_clk;
  logic        stage_26_clk;
  logic [60:0] word_25;
  logic [60:0] word_26;
  logic        drop_25;
  logic        drop_26;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      valid_25 <= 1'b0;
      valid_26 <= 1'b0;
    end else begin
      valid_25 <= nrm_valid;
      valid_26 <= valid_25;
    end
  end

  // Stage 25
  clock_gate u_stage_25_gate (
    .clk         (clk),
    .enable      (nrm_valid),
    .test_enable (test_enable),
    .gated_clk   (stage_25_clk)
  );

  always_ff @(posedge stage_25_clk) begin
    word_25 <= {meta_last, nrm_under, meta_index, meta_event, nrm_confidence,
                nrm_slot, meta_region, meta_y, meta_x, meta_energy};
    drop_25 <= meta_link_error;
  end

  // Stage 26
  clock_gate u_stage_26_gate (
    .clk         (clk),
    .enable      (valid_25),
    .test_enable (test_enable),
    .gated_clk   (stage_26_clk)
  );

  always_ff @(posedge stage_26_clk) begin
    word_26 <= word_25;
    drop_26 <= drop_25;
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      asg_valid <= 1'b0;
      asg_data  <= 64'd0;
    end else begin
      asg_valid <= valid_26;
      asg_data  <= valid_26 ? {2'b00, drop_26 | cut_error, word_26} : 64'd0;
    end
  end

endmodule
