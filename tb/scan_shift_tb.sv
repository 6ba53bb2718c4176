// Kingcup-CLU scan shift testbench for the netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int Chains      = 8;
  localparam int Alternating = 32;
  localparam int MaxReported = 4;
  localparam int PeriodNs    = 10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hit_valid = 1'b0;
  logic [1:0]  hit_type = 2'd0;
  logic [63:0] hit_data = 64'd0;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = 8'd0;
  logic        asg_valid;
  logic [63:0] asg_data;
  logic        clu_valid;
  logic [71:0] clu_data;
  logic [7:0]  scan_out;

  kingcup_clu dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hit_valid (hit_valid),
    .hit_type  (hit_type),
    .hit_data  (hit_data),
    .asg_valid (asg_valid),
    .asg_data  (asg_data),
    .clu_valid (clu_valid),
    .clu_data  (clu_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int               length [Chains];
  logic [Chains-1:0] invert;
  int               longest;
  int               pattern_length;
  int               mismatches [Chains];
  int               failures;

  // Alternating bits, then a one that walks across the eight scan_in pins,
  // so that each chain sees a one every eight cycles at its own phase.
  function automatic logic pattern_bit(int chain, int index);
    if (index < 0 || index >= pattern_length)
      return 1'b0;
    if (index < Alternating)
      return index % 2 == 0;
    return (index - Alternating) % Chains == chain;
  endfunction

  always #(PeriodNs / 2.0) clk = ~clk;

  initial begin
    string name;
    int    value;

    failures = 0;
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, value) || value < 1) begin
        $display("SCAN FAIL no +length%0d=N given", chain);
        $finish(0);
      end
      length[chain] = value;
      if (length[chain] > longest) longest = length[chain];
      mismatches[chain] = 0;
    end
    if (!$value$plusargs("invert=%h", invert)) begin
      $display("SCAN FAIL no +invert=MASK given");
      $finish(0);
    end
    pattern_length = longest + 2 * Alternating;
    $display("shifting %0d bits through chains of up to %0d flops", pattern_length, longest);

    // Drive at the falling edge, read one ns before the rising edge
    for (int cycle = 0; cycle < pattern_length + longest; cycle++) begin
      for (int chain = 0; chain < Chains; chain++)
        scan_in[chain] = pattern_bit(chain, cycle);
      #(PeriodNs / 2.0 - 1.0);

      for (int chain = 0; chain < Chains; chain++) begin
        logic expected;
        if (cycle < length[chain] || cycle >= length[chain] + pattern_length) continue;
        expected = pattern_bit(chain, cycle - length[chain]) ^ invert[chain];
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= MaxReported)
            $display("SCAN FAIL chain %0d cycle %0d: bit %0d expected %b, seen %b",
                     chain, cycle, cycle - length[chain], expected, scan_out[chain]);
        end
      end
      @(negedge clk);
    end

    for (int chain = 0; chain < Chains; chain++) begin
      $display("chain %0d: %0d flops, %0s, %0d of %0d bits wrong", chain, length[chain],
               invert[chain] ? "inverted" : "not inverted", mismatches[chain], pattern_length);
      failures += mismatches[chain];
    end
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish(0);
  end

endmodule
