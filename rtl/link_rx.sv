// The link receiver captures the west link in the port registers and decides,
// one cycle later, whether the word is accepted or dropped by the 4-cycle
// spacing rule. It counts events and the hits of each event, keeps the sticky
// drop flag, and presents every accepted word at stage 1 for the datapath and
// the hit meta buffer.
module link_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_q,
  input  logic        test_enable,
  input  logic        hit_valid,
  input  logic [1:0]  hit_type,
  input  logic [63:0] hit_data,
  output logic        rx_valid,
  output logic [1:0]  rx_type,
  output logic [63:0] rx_data,
  output logic        rx_accept,
  output logic        word_hit,
  output logic        word_end,
  output logic        word_last,
  output logic [63:0] word_data,
  output logic [7:0]  word_event,
  output logic [6:0]  word_index,
  output logic        word_link_error
);

  logic       port_clk;
  logic       word_clk;
  logic [1:0] holdoff;
  logic [7:0] event_count;
  logic [6:0] hit_count;
  logic       drop_seen;
  logic       rx_end;
  logic       rx_hit;

  // Port registers
  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (hit_valid),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      rx_valid <= 1'b0;
    else
      rx_valid <= hit_valid;
  end

  always_ff @(posedge port_clk) begin
    rx_type <= hit_type;
    rx_data <= hit_data;
  end

  // Spacing check
  assign rx_accept = rx_valid && holdoff == 2'd0;
  assign rx_end    = rx_valid && rx_type[0];
  assign rx_hit    = rx_accept && !rx_type[1];

  always_ff @(posedge clk) begin
    if (!rst_n_q)
      holdoff <= 2'd0;
    else if (rx_accept)
      holdoff <= 2'd3;
    else if (holdoff != 2'd0)
      holdoff <= holdoff - 2'd1;
  end

  // Event number, hit index and drop flag
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      word_hit    <= 1'b0;
      word_end    <= 1'b0;
      event_count <= 8'd0;
      hit_count   <= 7'd0;
      drop_seen   <= 1'b0;
    end else begin
      word_hit <= rx_hit;
      word_end <= rx_end;

      if (rx_end)
        event_count <= event_count + 8'd1;

      if (rx_end)
        hit_count <= 7'd0;
      else if (rx_hit)
        hit_count <= hit_count + 7'd1;

      if (rx_valid && !rx_accept)
        drop_seen <= 1'b1;
    end
  end

  // Stage 1 word, held until the next accepted word
  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (rx_accept),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data       <= rx_data;
    word_last       <= rx_type[0];
    word_event      <= event_count;
    word_index      <= hit_count;
    word_link_error <= drop_seen;
  end

endmodule
