// The accumulator adds each hit that is not under threshold into its cluster
// in the bank of its event, one memory per bank. A hit looks up and sets its
// touched flag at edge t + 27, reads the old sums at t + 28 unless the flag
// was clear, and writes the new sums at t + 30, so the first hit of an event
// to a cluster never uses the memory's old contents. The cluster stream's
// reads share the memory ports and never meet a hit access.
module accumulator (
  input  logic                  clk,
  input  logic                  rst_n_q,
  input  logic                  test_enable,
  input  logic                  nrm_valid,
  input  logic [3:0]            nrm_slot,
  input  logic                  nrm_under,
  input  logic [15:0]           meta_energy,
  input  logic [5:0]            meta_x,
  input  logic [5:0]            meta_y,
  input  logic [3:0]            meta_region,
  input  logic                  meta_bank,
  input  logic [1:0]            touched_clear,
  output logic [1:0][255:0]     touched,
  input  logic                  stream_read,
  input  logic                  stream_bank,
  input  logic [7:0]            stream_cluster,
  output logic [1:0][95:0]      read_data,
  output logic [1:0]            mem_enable,
  output logic [1:0]            mem_write,
  output logic [1:0][7:0]       mem_address,
  output logic [127:0]          mem_write_data,
  input  logic [1:0][127:0]     mem_read_data
);

  logic        valid_25;
  logic        valid_26;
  logic        valid_27;
  logic        read_27;
  logic        valid_28;
  logic        valid_29;
  logic [1:0]  read_pending;

  logic        bank_25;
  logic [7:0]  cluster_25;
  logic [15:0] energy_25;
  logic [5:0]  x_25;
  logic [5:0]  y_25;
  logic        bank_26;
  logic [7:0]  cluster_26;
  logic [15:0] energy_26;
  logic [5:0]  x_26;
  logic [5:0]  y_26;
  logic        bank_27;
  logic [7:0]  cluster_27;
  logic [15:0] energy_27;
  logic [5:0]  x_27;
  logic [5:0]  y_27;
  logic        first_28;
  logic        bank_28;
  logic [7:0]  cluster_28;
  logic [15:0] energy_28;
  logic [5:0]  x_28;
  logic [5:0]  y_28;
  logic        first_29;
  logic        bank_29;
  logic [7:0]  cluster_29;
  logic [15:0] energy_29;
  logic [21:0] x_energy_29;
  logic [21:0] y_energy_29;

  logic        stage_25_clk;
  logic        stage_26_clk;
  logic        stage_27_clk;
  logic        stage_28_clk;
  logic        stage_29_clk;
  logic        add_25;
  logic        seen_26;
  logic [95:0] old_sums;

  assign add_25 = nrm_valid && !nrm_under;

  // Valids
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      valid_25 <= 1'b0;
      valid_26 <= 1'b0;
      valid_27 <= 1'b0;
      read_27  <= 1'b0;
      valid_28 <= 1'b0;
      valid_29 <= 1'b0;
    end else begin
      valid_25 <= add_25;
      valid_26 <= valid_25;
      valid_27 <= valid_26;
      read_27  <= valid_26 && seen_26;
      valid_28 <= valid_27;
      valid_29 <= valid_28;
    end
  end

  // Stage 25
  clock_gate u_stage_25_gate (
    .clk         (clk),
    .enable      (add_25),
    .test_enable (test_enable),
    .gated_clk   (stage_25_clk)
  );

  always_ff @(posedge stage_25_clk) begin
    bank_25    <= meta_bank;
    cluster_25 <= {meta_region, nrm_slot};
    energy_25  <= meta_energy;
    x_25       <= meta_x;
    y_25       <= meta_y;
  end

  // Stage 26
  clock_gate u_stage_26_gate (
    .clk         (clk),
    .enable      (valid_25),
    .test_enable (test_enable),
    .gated_clk   (stage_26_clk)
  );

  always_ff @(posedge stage_26_clk) begin
    bank_26    <= bank_25;
    cluster_26 <= cluster_25;
    energy_26  <= energy_25;
    x_26       <= x_25;
    y_26       <= y_25;
  end

  // Touched flags, set at stage 27
  // The swap of a finished bank can fall on the same edge as the first lookup
  // of the event after next in that bank, so a flag being cleared counts as clear.
  logic [511:0] touched_bits;
  logic [255:0] set_mask;

  assign touched_bits = touched;
  assign seen_26      = touched_bits[{bank_26, cluster_26}] && !touched_clear[bank_26];
  assign set_mask     = valid_26 ? 256'd1 << cluster_26 : 256'd0;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      touched <= '0;
    end else begin
      touched[0] <= touched[0] & ~{256{touched_clear[0]}} | (bank_26 ? 256'd0 : set_mask);
      touched[1] <= touched[1] & ~{256{touched_clear[1]}} | (bank_26 ? set_mask : 256'd0);
    end
  end

  // Stage 27
  clock_gate u_stage_27_gate (
    .clk         (clk),
    .enable      (valid_26),
    .test_enable (test_enable),
    .gated_clk   (stage_27_clk)
  );

  always_ff @(posedge stage_27_clk) begin
    bank_27    <= bank_26;
    cluster_27 <= cluster_26;
    energy_27  <= energy_26;
    x_27       <= x_26;
    y_27       <= y_26;
  end

  // Stage 28, old sums read in this edge
  clock_gate u_stage_28_gate (
    .clk         (clk),
    .enable      (valid_27),
    .test_enable (test_enable),
    .gated_clk   (stage_28_clk)
  );

  always_ff @(posedge stage_28_clk) begin
    first_28   <= !read_27;
    bank_28    <= bank_27;
    cluster_28 <= cluster_27;
    energy_28  <= energy_27;
    x_28       <= x_27;
    y_28       <= y_27;
  end

  // Stage 29, contributions
  clock_gate u_stage_29_gate (
    .clk         (clk),
    .enable      (valid_28),
    .test_enable (test_enable),
    .gated_clk   (stage_29_clk)
  );

  always_ff @(posedge stage_29_clk) begin
    first_29    <= first_28;
    bank_29     <= bank_28;
    cluster_29  <= cluster_28;
    energy_29   <= energy_28;
    x_energy_29 <= x_28 * energy_28;
    y_energy_29 <= y_28 * energy_28;
  end

  // Memory read data
  always_ff @(posedge clk) begin
    if (!rst_n_q)
      read_pending <= 2'b00;
    else
      read_pending <= mem_enable & ~mem_write;
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_read
    logic        read_clk;
    logic [95:0] read_word;

    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_pending[bank]),
      .test_enable (test_enable),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk)
      read_word <= mem_read_data[bank][95:0];

    assign read_data[bank] = read_word;
  end

  // New sums, written at edge t + 30
  assign old_sums = first_29 ? 96'd0 : read_data[bank_29];

  assign mem_write_data[31:0]   = old_sums[31:0] + {16'd0, energy_29};
  assign mem_write_data[63:32]  = old_sums[63:32] + {10'd0, x_energy_29};
  assign mem_write_data[95:64]  = old_sums[95:64] + {10'd0, y_energy_29};
  assign mem_write_data[127:96] = 32'd0;

  // Memory ports
  // A hit writes at t + 30 and the next hit of its bank reads at t + 32 at the
  // earliest. A cut stream reads its bank up to edge t_n + 29 (t_n is the next
  // event end), and the event after next writes that bank from t_n + 31 on.
  // Its first hit there reads nothing, so a stream read never meets a hit.
  for (genvar bank = 0; bank < 2; bank++) begin : g_port
    logic hit_write;
    logic hit_read;
    logic scan_read;

    assign hit_write = valid_29 && bank_29 == bank;
    assign hit_read  = read_27 && bank_27 == bank;
    assign scan_read = stream_read && stream_bank == bank;

    assign mem_enable[bank]  = hit_write || hit_read || scan_read;
    assign mem_write[bank]   = hit_write;
    assign mem_address[bank] = hit_write ? cluster_29 :
                               hit_read  ? cluster_27 : stream_cluster;
  end

endmodule
