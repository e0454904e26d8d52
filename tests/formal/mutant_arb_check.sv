module mutant_arb_check (
  input logic         clk,
  input logic         rst,
  input logic [3:0]   block_done,
  input logic [3:0]   lane_down,
  input logic [575:0] lane_data
);

  localparam int BLOCK_CYCLES = 18;   // fastest block of one lane

  // LANE MODEL
  // Each lane's valid behaves as the block assembler's: set when a block is
  // done, cleared when taken or when the lane goes down. Blocks of one lane
  // are done at least BLOCK_CYCLES apart.
  logic [3:0] lane_valid;
  logic [3:0] lane_ready;
  logic [4:0] since_done [4];
  logic       started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (rst);
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      if (rst || lane_down[lane]) begin
        lane_valid[lane] <= 1'b0;
      end else if (block_done[lane]) begin
        lane_valid[lane] <= 1'b1;
      end else if (lane_ready[lane]) begin
        lane_valid[lane] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        since_done[lane] <= 5'(BLOCK_CYCLES);
      end else if (block_done[lane]) begin
        since_done[lane] <= 5'd1;
      end else if (since_done[lane] != 5'(BLOCK_CYCLES)) begin
        since_done[lane] <= since_done[lane] + 5'd1;
      end
    end

`ifndef BACK_TO_BACK
    always_comb begin
      if (block_done[lane]) assume (since_done[lane] == 5'(BLOCK_CYCLES));
    end
`endif
  end

  // ARBITER
  // ARBITER is cfe_quad_arb for the RTL or cfe_quad_arb_mutant.
  logic         blk_valid;
  logic [1:0]   blk_lane;
  logic [143:0] blk_data;

  `ARBITER dut (
    .clk, .rst, .lane_valid, .lane_data, .lane_ready, .blk_valid, .blk_lane, .blk_data
  );

  // SERVICE
  // Every grant takes exactly one valid lane and delivers its block. A lane
  // waits at most three cycles, so the assembler never overruns.
  logic [2:0]   waiting [4];
  logic [3:0]   taken;
  logic [143:0] taken_data;

  for (genvar lane = 0; lane < 4; lane++) begin : g_wait
    always_ff @(posedge clk) begin
      if (rst || !lane_valid[lane] || lane_ready[lane]) begin
        waiting[lane] <= 3'd0;
      end else if (waiting[lane] != 3'd7) begin
        waiting[lane] <= waiting[lane] + 3'd1;
      end
    end

    always_comb begin
      if (started) begin
        assert (waiting[lane] <= 3'd3);
`ifndef BACK_TO_BACK
        if (!rst && block_done[lane]) assert (!lane_valid[lane] || lane_ready[lane]);
`endif
      end
    end
  end

  always_ff @(posedge clk) begin
    taken <= lane_ready;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_ready[lane]) taken_data <= lane_data[144*lane +: 144];
    end
  end

  always_comb begin
    assert ((lane_ready & ~lane_valid) == 4'd0);
    assert ((lane_ready & (lane_ready - 4'd1)) == 4'd0);
    assert ((lane_ready != 4'd0) == (lane_valid != 4'd0));
    if (started && blk_valid) begin
      assert (taken == 4'b0001 << blk_lane);
      assert (blk_data == taken_data);
    end
  end

endmodule
