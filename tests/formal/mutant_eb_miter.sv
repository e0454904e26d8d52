module mutant_eb_miter #(
  parameter int EB_DEPTH = 24
) (
  input logic        wr_clk,
  input logic        wr_valid,
  input logic [17:0] wr_word,
  input logic        wr_delete_tag,
  input logic        wr_repeat_tag,
  input logic [1:0]  wr_unit_code,
  input logic        rd_clk,
  input logic        rd_lane_reset,
  input logic [2:0]  rd_client_type,
  input logic        rd_resync
);

  // LANE RESET
  // In the lane the write side's reset is the core side's DOWN through a
  // cfe_sync, and the core side leaves DOWN only while it sees the write
  // side's reset flag.
  logic wr_lane_reset;

  cfe_sync u_lane_reset_sync (
    .clk (wr_clk),
    .d   (rd_lane_reset),
    .q   (wr_lane_reset)
  );

  // Power-up leaves the synchronizers random, so the first release also
  // waits until the write side has been in reset for three of its edges,
  // as the rx reset of at least eight rx cycles ensures in the lane. The
  // outputs are compared from that release on.
  logic       rd_started = 1'b0;
  logic       rd_reset_last = 1'b1;
  logic       settled = 1'b0;
  logic [1:0] wr_reset_edges = 2'd0;

  always_ff @(posedge wr_clk) begin
    if (!wr_lane_reset) begin
      wr_reset_edges <= 2'd0;
    end else if (wr_reset_edges != 2'd3) begin
      wr_reset_edges <= wr_reset_edges + 2'd1;
    end
  end

  always_ff @(posedge rd_clk) begin
    rd_started <= 1'b1;
    rd_reset_last <= rd_lane_reset;
    if (rd_reset_last && !rd_lane_reset) settled <= 1'b1;
  end

  always_comb begin
    if (!rd_started) assume (rd_lane_reset);
    if (rd_reset_last && !rd_lane_reset) assume (gold.write_reset_core);
    if (!settled && rd_reset_last && !rd_lane_reset) assume (wr_reset_edges == 2'd3);
  end

  // BUFFERS
  logic        gold_wr_overflow, mutant_wr_overflow;
  logic        gold_rd_valid,    mutant_rd_valid;
  logic [17:0] gold_rd_word,     mutant_rd_word;
  logic        gold_rd_running,  mutant_rd_running;
  logic        gold_rd_underflow, mutant_rd_underflow;
  logic        gold_rd_deleted,  mutant_rd_deleted;
  logic        gold_rd_inserted, mutant_rd_inserted;
  logic [6:0]  gold_rd_fill,     mutant_rd_fill;

  cfe_elastic_buf #(.EB_DEPTH(EB_DEPTH)) gold (
    .wr_clk, .wr_lane_reset, .wr_valid, .wr_word, .wr_delete_tag, .wr_repeat_tag, .wr_unit_code,
    .rd_clk, .rd_lane_reset, .rd_client_type, .rd_resync,
    .wr_overflow  (gold_wr_overflow),
    .rd_valid     (gold_rd_valid),
    .rd_word      (gold_rd_word),
    .rd_running   (gold_rd_running),
    .rd_underflow (gold_rd_underflow),
    .rd_deleted   (gold_rd_deleted),
    .rd_inserted  (gold_rd_inserted),
    .rd_fill      (gold_rd_fill)
  );

  cfe_elastic_buf_mutant #(.EB_DEPTH(EB_DEPTH)) mutant (
    .wr_clk, .wr_lane_reset, .wr_valid, .wr_word, .wr_delete_tag, .wr_repeat_tag, .wr_unit_code,
    .rd_clk, .rd_lane_reset, .rd_client_type, .rd_resync,
    .wr_overflow  (mutant_wr_overflow),
    .rd_valid     (mutant_rd_valid),
    .rd_word      (mutant_rd_word),
    .rd_running   (mutant_rd_running),
    .rd_underflow (mutant_rd_underflow),
    .rd_deleted   (mutant_rd_deleted),
    .rd_inserted  (mutant_rd_inserted),
    .rd_fill      (mutant_rd_fill)
  );

`ifdef INIT_EQUAL
  `include "init_equal.svh"
`endif

  // CLOCKS
  // An rx cycle (2.352 ns or longer) holds at least two core edges (1 ns).
  logic [1:0] wr_edges = 2'd0;
  logic [1:0] wr_edges_seen = 2'd0;
  logic [1:0] rd_edges = 2'd2;

  always_ff @(posedge wr_clk) begin
    wr_edges <= wr_edges + 2'd1;
  end

  always_ff @(posedge rd_clk) begin
    wr_edges_seen <= wr_edges;
    if (wr_edges != wr_edges_seen) begin
      rd_edges <= 2'd1;
    end else if (rd_edges != 2'd3) begin
      rd_edges <= rd_edges + 2'd1;
    end
  end

  always_comb begin
    assume (wr_edges == wr_edges_seen || (wr_edges == wr_edges_seen + 2'd1 && rd_edges >= 2'd2));
  end

  // OUTPUTS
  // The lane's block assembler takes rd_word only with rd_valid, so the word
  // is compared only then. Before the first write it can come from an index
  // past the last entry, which reads a free value in each copy.
  always_comb begin
    if (settled) begin
      assert (gold_wr_overflow == mutant_wr_overflow);
      assert (gold_rd_valid == mutant_rd_valid);
      if (gold_rd_valid) assert (gold_rd_word == mutant_rd_word);
      assert (gold_rd_running == mutant_rd_running);
      assert (gold_rd_underflow == mutant_rd_underflow);
      assert (gold_rd_deleted == mutant_rd_deleted);
      assert (gold_rd_inserted == mutant_rd_inserted);
      assert (gold_rd_fill == mutant_rd_fill);
    end
  end

endmodule
