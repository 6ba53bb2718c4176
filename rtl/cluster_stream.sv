// The cluster stream sends the touched clusters of each finished event, one a
// cycle in ascending order. An event end reaches the swap at edge t_e + 29,
// which copies the finished bank's touched flags into the pending register,
// clears them in the accumulator and snapshots the output shifts. From then on
// the lowest pending cluster is picked each cycle, read from its bank, rounded,
// saturated and sent six cycles later. A swap that finds clusters still
// pending cuts the stream and sends the closing word in their place.
module cluster_stream (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_n_q,
  input  logic              test_enable,
  input  logic              word_end,
  input  logic              word_region_write,
  input  logic [3:0]        word_region,
  input  logic [3:0]        word_output_shift,
  input  logic [1:0][255:0] touched,
  output logic [1:0]        touched_clear,
  output logic              stream_read,
  output logic              stream_bank,
  output logic [7:0]        stream_cluster,
  input  logic [1:0][95:0]  read_data,
  output logic              cut_error,
  output logic              clu_valid,
  output logic [71:0]       clu_data
);

  // Delay from stage 1 to the swap register (stage 28)
  localparam int Delay = 27;

  logic [Delay-1:0] end_line;
  logic [Delay-1:0] write_line;
  logic             swap;
  logic             shift_write;

  logic [2:0]       fifo_write_pointer;
  logic [2:0]       fifo_read_pointer;
  logic [7:0][7:0]  fifo;
  logic [15:0][3:0] output_shift;
  logic [15:0][3:0] snapshot;

  logic [255:0]     pending;
  logic             fresh;
  logic [2:0]       event_next;
  logic [2:0]       event_stream;

  // Event end and region write delay lines
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      end_line   <= '0;
      write_line <= '0;
    end else begin
      end_line   <= {end_line[Delay-2:0], word_end};
      write_line <= {write_line[Delay-2:0], word_region_write};
    end
  end

  assign swap        = end_line[Delay-1];
  assign shift_write = write_line[Delay-1];

  // Region and output shift of each region write wait here for the delay line
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      fifo_write_pointer <= 3'd0;
      fifo_read_pointer  <= 3'd0;
    end else begin
      if (write_line[0])
        fifo_write_pointer <= fifo_write_pointer + 3'd1;
      if (shift_write)
        fifo_read_pointer <= fifo_read_pointer + 3'd1;
    end
  end

  for (genvar entry = 0; entry < 8; entry++) begin : g_fifo
    logic       entry_write;
    logic       entry_clk;
    logic [7:0] region_shift;

    assign entry_write = write_line[0] && fifo_write_pointer == entry;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      region_shift <= {word_region, word_output_shift};

    assign fifo[entry] = region_shift;
  end

  // Output shifts and the snapshot taken at each swap
  logic [7:0] fifo_head;

  assign fifo_head = fifo[fifo_read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      output_shift <= '0;
      snapshot     <= '0;
    end else begin
      if (shift_write)
        output_shift[fifo_head[7:4]] <= fifo_head[3:0];
      if (swap)
        snapshot <= output_shift;
    end
  end

  // Lowest pending cluster, in two levels of 16
  logic [15:0]       region_any;
  logic [15:0][15:0] slot_first;
  logic [15:0]       region_first;
  logic [3:0]        pick_region;
  logic [3:0]        pick_slot;
  logic [255:0]      pick_mask;
  logic              pending_any;

  function automatic logic [15:0] lowest(input logic [15:0] bits);
    logic [15:0] below;
    below = 16'd0;
    for (int i = 1; i < 16; i++)
      below[i] = below[i-1] | bits[i-1];
    return bits & ~below;
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] one_hot);
    logic [3:0] index;
    index = 4'd0;
    for (int i = 0; i < 16; i++)
      index |= one_hot[i] ? 4'(i) : 4'd0;
    return index;
  endfunction

  always_comb begin
    for (int region = 0; region < 16; region++) begin
      region_any[region] = |pending[16*region +: 16];
      slot_first[region] = lowest(pending[16*region +: 16]);
    end
    region_first = lowest(region_any);
    pick_region  = encode(region_first);
    pick_slot    = 4'd0;
    for (int region = 0; region < 16; region++) begin
      pick_mask[16*region +: 16] = region_first[region] ? slot_first[region] : 16'd0;
      pick_slot |= region_first[region] ? encode(slot_first[region]) : 4'd0;
    end
    pending_any = |region_any;
  end

  // Pick
  // An event with no touched cluster sends its empty word in the first pick
  // slot after its swap, which fresh marks, even when that slot is the next swap.
  logic pick_cluster;
  logic pick_closing;
  logic pick_empty;

  assign pick_cluster  = pending_any && !swap;
  assign pick_closing  = pending_any && swap;
  assign pick_empty    = fresh && !pending_any;
  assign touched_clear = {swap && event_next[0], swap && !event_next[0]};

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      pending      <= '0;
      fresh        <= 1'b0;
      event_next   <= 3'd0;
      event_stream <= 3'd0;
    end else if (swap) begin
      pending      <= touched[event_next[0]];
      fresh        <= 1'b1;
      event_next   <= event_next + 3'd1;
      event_stream <= event_next;
    end else begin
      pending <= pending & ~pick_mask;
      fresh   <= 1'b0;
    end
  end

  // Stream pipeline, each stage named by its edge for the pick at t_e + 30
  logic        valid_30;
  logic        empty_30;
  logic        closing_30;
  logic        valid_31;
  logic        empty_31;
  logic        closing_31;
  logic        last_31;
  logic        valid_32;
  logic        empty_32;
  logic        closing_32;
  logic        last_32;
  logic        valid_33;
  logic        empty_33;
  logic        closing_33;
  logic        last_33;
  logic        valid_34;
  logic        empty_34;
  logic        closing_34;
  logic        last_34;

  logic [7:0]  cluster_30;
  logic [2:0]  event_30;
  logic [3:0]  shift_30;
  logic [7:0]  cluster_31;
  logic [2:0]  event_31;
  logic [3:0]  shift_31;
  logic [7:0]  cluster_32;
  logic [2:0]  event_32;
  logic [3:0]  shift_32;
  logic        bank_32;
  logic [7:0]  cluster_33;
  logic [2:0]  event_33;
  logic [22:0] energy_33;
  logic [17:0] x_quotient_33;
  logic        x_over_33;
  logic        x_up_33;
  logic [17:0] y_quotient_33;
  logic        y_over_33;
  logic        y_up_33;
  logic [7:0]  cluster_34;
  logic [2:0]  event_34;
  logic [22:0] energy_34;
  logic [17:0] x_sum_34;
  logic [17:0] y_sum_34;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      valid_30   <= 1'b0;
      empty_30   <= 1'b0;
      closing_30 <= 1'b0;
      valid_31   <= 1'b0;
      empty_31   <= 1'b0;
      closing_31 <= 1'b0;
      last_31    <= 1'b0;
      valid_32   <= 1'b0;
      empty_32   <= 1'b0;
      closing_32 <= 1'b0;
      last_32    <= 1'b0;
      valid_33   <= 1'b0;
      empty_33   <= 1'b0;
      closing_33 <= 1'b0;
      last_33    <= 1'b0;
      valid_34   <= 1'b0;
      empty_34   <= 1'b0;
      closing_34 <= 1'b0;
      last_34    <= 1'b0;
    end else begin
      valid_30   <= pick_cluster || pick_closing || pick_empty;
      empty_30   <= pick_closing || pick_empty;
      closing_30 <= pick_closing;

      // A picked cluster is the last one when nothing is pending after it.
      valid_31   <= valid_30;
      empty_31   <= empty_30;
      closing_31 <= closing_30;
      last_31    <= empty_30 || !pending_any;

      valid_32   <= valid_31;
      empty_32   <= empty_31;
      closing_32 <= closing_31;
      last_32    <= last_31;

      valid_33   <= valid_32;
      empty_33   <= empty_32;
      closing_33 <= closing_32;
      last_33    <= last_32;

      valid_34   <= valid_33;
      empty_34   <= empty_33;
      closing_34 <= closing_33;
      last_34    <= last_33;
    end
  end

  // Picked cluster, read in the next edge
  logic stage_30_clk;

  clock_gate u_stage_30_gate (
    .clk         (clk),
    .enable      (pick_cluster || pick_closing || pick_empty),
    .test_enable (test_enable),
    .gated_clk   (stage_30_clk)
  );

  always_ff @(posedge stage_30_clk) begin
    cluster_30 <= {pick_region, pick_slot};
    event_30   <= event_stream;
    shift_30   <= snapshot[pick_region];
  end

  assign stream_read    = valid_30 && !empty_30;
  assign stream_bank    = event_30[0];
  assign stream_cluster = cluster_30;

  // Memory read in flight
  logic stage_31_clk;
  logic stage_32_clk;

  clock_gate u_stage_31_gate (
    .clk         (clk),
    .enable      (valid_30),
    .test_enable (test_enable),
    .gated_clk   (stage_31_clk)
  );

  always_ff @(posedge stage_31_clk) begin
    cluster_31 <= cluster_30;
    event_31   <= event_30;
    shift_31   <= shift_30;
  end

  clock_gate u_stage_32_gate (
    .clk         (clk),
    .enable      (valid_31),
    .test_enable (test_enable),
    .gated_clk   (stage_32_clk)
  );

  always_ff @(posedge stage_32_clk) begin
    cluster_32 <= cluster_31;
    event_32   <= event_31;
    shift_32   <= shift_31;
    bank_32    <= event_31[0];
  end

  // Output shift
  logic [95:0] sums;
  logic [31:0] x_quotient;
  logic [31:0] y_quotient;
  logic [31:0] half_bit;
  logic        x_guard;
  logic        y_guard;
  logic        x_sticky;
  logic        y_sticky;
  logic        stage_33_clk;

  assign sums       = read_data[bank_32];
  assign x_quotient = sums[63:32] >> shift_32;
  assign y_quotient = sums[95:64] >> shift_32;

  // With a zero shift the 4-bit decrement wraps, which is harmless because
  // the guard is forced low.
  assign half_bit = 32'd1 << (shift_32 - 4'd1);
  assign x_guard  = shift_32 != 4'd0 && |(sums[63:32] & half_bit);
  assign y_guard  = shift_32 != 4'd0 && |(sums[95:64] & half_bit);
  assign x_sticky = |(sums[63:32] & (half_bit - 32'd1));
  assign y_sticky = |(sums[95:64] & (half_bit - 32'd1));

  clock_gate u_stage_33_gate (
    .clk         (clk),
    .enable      (valid_32),
    .test_enable (test_enable),
    .gated_clk   (stage_33_clk)
  );

  always_ff @(posedge stage_33_clk) begin
    cluster_33    <= cluster_32;
    event_33      <= event_32;
    energy_33     <= |sums[31:23] ? 23'h7fffff : sums[22:0];
    x_quotient_33 <= x_quotient[17:0];
    x_over_33     <= |x_quotient[31:18];
    x_up_33       <= x_guard && (x_sticky || x_quotient[0]);
    y_quotient_33 <= y_quotient[17:0];
    y_over_33     <= |y_quotient[31:18];
    y_up_33       <= y_guard && (y_sticky || y_quotient[0]);
  end

  // Rounding and saturation
  logic [18:0] x_rounded;
  logic [18:0] y_rounded;
  logic        stage_34_clk;

  assign x_rounded = {1'b0, x_quotient_33} + {18'd0, x_up_33};
  assign y_rounded = {1'b0, y_quotient_33} + {18'd0, y_up_33};

  clock_gate u_stage_34_gate (
    .clk         (clk),
    .enable      (valid_33),
    .test_enable (test_enable),
    .gated_clk   (stage_34_clk)
  );

  always_ff @(posedge stage_34_clk) begin
    cluster_34 <= cluster_33;
    event_34   <= event_33;
    energy_34  <= energy_33;
    x_sum_34   <= x_over_33 || x_rounded[18] ? 18'h3ffff : x_rounded[17:0];
    y_sum_34   <= y_over_33 || y_rounded[18] ? 18'h3ffff : y_rounded[17:0];
  end

  // Output register and the cut flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clu_valid <= 1'b0;
      clu_data  <= 72'd0;
    end else begin
      clu_valid <= valid_34;
      if (!valid_34)
        clu_data <= 72'd0;
      else if (empty_34)
        clu_data <= {last_34, 1'b1, event_34, 67'd0};
      else
        clu_data <= {last_34, 1'b0, event_34, y_sum_34, x_sum_34, energy_34, cluster_34};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q)
      cut_error <= 1'b0;
    else if (valid_34 && closing_34)
      cut_error <= 1'b1;
  end

endmodule
