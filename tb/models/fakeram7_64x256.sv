// Behavioural model of the fakeram7_64x256 macro for simulation
//
// Single port with a registered read. A read returns the addressed word after
// the edge. A write cycle stores wd_in and makes rd_out unknown, because the
// Liberty model gives no read timing for a write cycle. With ce_in low, rd_out
// keeps its value. Contents are unknown until written.
module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] memory [0:63];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= {256{1'bx}};
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
