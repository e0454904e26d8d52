module mutant_eb_filled_check #(
  parameter int EB_DEPTH = 24
) (
  input logic       clk,
  input logic [$clog2(EB_DEPTH):0] later,
  input logic [$clog2(EB_DEPTH):0] earlier
);

  localparam int INDEX_BITS = $clog2(EB_DEPTH);
  localparam int HALF = EB_DEPTH / 2;

  // Both buffers are only hosts of their distance functions. Their ports are
  // left open.
  cfe_elastic_buf #(.EB_DEPTH(EB_DEPTH)) gold (.wr_clk(clk), .rd_clk(clk));
  cfe_elastic_buf_mutant #(.EB_DEPTH(EB_DEPTH)) mutant (.wr_clk(clk), .rd_clk(clk));

  always_comb begin
    assume (later[INDEX_BITS-1:0] < INDEX_BITS'(EB_DEPTH));
    assume (earlier[INDEX_BITS-1:0] < INDEX_BITS'(EB_DEPTH));
    assert ((gold.distance(later, earlier) >= (INDEX_BITS+1)'(HALF)) == (mutant.distance_mutant(later, earlier) >= (INDEX_BITS+1)'(HALF)));
  end

endmodule
