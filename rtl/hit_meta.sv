// The hit meta buffer keeps the fields of each accepted hit that the datapath
// does not carry, from stage 1 until the normalizer returns the hit's result.
// Results come back in arrival order, so the buffer is a plain 8-entry ring:
// an entry is written the cycle after word_hit, and the read pointer moves on
// with each nrm_valid. At one hit every 4 cycles at most 7 hits are in flight.
module hit_meta (
  input  logic        clk,
  input  logic        rst_n_q,
  input  logic        test_enable,
  input  logic        word_hit,
  input  logic        word_last,
  input  logic [63:0] word_data,
  input  logic [7:0]  word_event,
  input  logic [6:0]  word_index,
  input  logic        word_link_error,
  input  logic        nrm_valid,
  output logic [15:0] meta_energy,
  output logic [5:0]  meta_x,
  output logic [5:0]  meta_y,
  output logic [3:0]  meta_region,
  output logic [7:0]  meta_event,
  output logic [6:0]  meta_index,
  output logic        meta_last,
  output logic        meta_link_error
);

  localparam int Width = 49;

  logic [2:0]            write_pointer;
  logic [2:0]            read_pointer;
  logic [7:0][Width-1:0] entry;
  logic [Width-1:0]      head;

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
    end else begin
      if (word_hit)
        write_pointer <= write_pointer + 3'd1;
      if (nrm_valid)
        read_pointer <= read_pointer + 3'd1;
    end
  end

  // Entries
  for (genvar slot = 0; slot < 8; slot++) begin : g_entry
    logic             entry_write;
    logic             entry_clk;
    logic [Width-1:0] fields;

    assign entry_write = word_hit && write_pointer == slot;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fields <= {word_link_error, word_last, word_index, word_event,
                 word_data[51:48], word_data[63:58], word_data[57:52],
                 word_data[47:32]};
    end

    assign entry[slot] = fields;
  end

  // Oldest hit
  assign head = entry[read_pointer];

  assign meta_energy     = head[15:0];
  assign meta_x          = head[21:16];
  assign meta_y          = head[27:22];
  assign meta_region     = head[31:28];
  assign meta_event      = head[39:32];
  assign meta_index      = head[46:40];
  assign meta_last       = head[47];
  assign meta_link_error = head[48];

endmodule
