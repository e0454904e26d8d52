module mutant_lane_miter (
  input logic        rx_clk,
  input logic        rx_rst_n,
  input logic [19:0] rx_data,
  input logic        core_clk,
  input logic        core_rst,
  input logic        reg_write,
  input logic        reg_read,
  input logic [5:0]  reg_addr,
  input logic [31:0] reg_wdata,
  input logic        block_ready
);

  logic [31:0]  gold_reg_rdata,   mutant_reg_rdata;
  logic         gold_block_valid, mutant_block_valid;
  logic [143:0] gold_block_data,  mutant_block_data;

  cfe_lane #(.EB_DEPTH(24)) gold (
    .rx_clk, .rx_rst_n, .rx_data, .core_clk, .core_rst,
    .reg_write, .reg_read, .reg_addr, .reg_wdata, .block_ready,
    .reg_rdata   (gold_reg_rdata),
    .block_valid (gold_block_valid),
    .block_data  (gold_block_data)
  );

  cfe_lane_mutant #(.EB_DEPTH(24)) mutant (
    .rx_clk, .rx_rst_n, .rx_data, .core_clk, .core_rst,
    .reg_write, .reg_read, .reg_addr, .reg_wdata, .block_ready,
    .reg_rdata   (mutant_reg_rdata),
    .block_valid (mutant_block_valid),
    .block_data  (mutant_block_data)
  );

`ifdef INIT_EQUAL
  `include "init_equal.svh"
`endif

  // UNIT CUT
  // The outputs of the rx pipeline, classifier, buffer and block assembler
  // are cut in both copies and shared. The script cuts the same wires.
`ifdef CUT_UNITS
  always_equal u_units_equal (
    .a ({gold.sync_lost, gold.code_violation, gold.disparity_error, gold.decoded_sync,
         gold.rx_protocol, gold.rate_count, gold.rate_valid, gold.clock_stopped, gold.client_type,
         gold.wr_overflow, gold.rd_running, gold.rd_underflow, gold.rd_deleted, gold.rd_inserted,
         gold.rd_fill, gold.block_valid, gold.block_data}),
    .b ({mutant.sync_lost, mutant.code_violation, mutant.disparity_error, mutant.decoded_sync,
         mutant.rx_protocol, mutant.rate_count, mutant.rate_valid, mutant.clock_stopped, mutant.client_type,
         mutant.wr_overflow, mutant.rd_running, mutant.rd_underflow, mutant.rd_deleted, mutant.rd_inserted,
         mutant.rd_fill, mutant.block_valid, mutant.block_data})
  );
`endif

  // CLOCKS
  // An rx cycle (2.352 ns or longer) holds at least two core edges (1 ns).
  // rx_edges counts rx edges, and the core side notes how many of its own
  // edges followed the last one it saw.
  logic [1:0] rx_edges = 2'd0;
  logic [1:0] rx_edges_seen = 2'd0;
  logic [1:0] core_edges = 2'd2;

  always_ff @(posedge rx_clk) begin
    rx_edges <= rx_edges + 2'd1;
  end

  always_ff @(posedge core_clk) begin
    rx_edges_seen <= rx_edges;
    if (rx_edges != rx_edges_seen) begin
      core_edges <= 2'd1;
    end else if (core_edges != 2'd3) begin
      core_edges <= core_edges + 2'd1;
    end
  end

`ifndef FREE_CLOCKS
  always_comb begin
    assume (rx_edges == rx_edges_seen || (rx_edges == rx_edges_seen + 2'd1 && core_edges >= 2'd2));
  end
`endif

  // RESETS
  // Both resets are asserted from the start, and every pulse of core_rst and
  // of rx_rst_n is sampled by at least CORE_RESET_CYCLES core edges and 8 rx
  // edges.
`ifndef CORE_RESET_CYCLES
  `define CORE_RESET_CYCLES 8
`endif
  logic       core_started = 1'b0;
  logic       rx_started = 1'b0;
  logic [3:0] core_reset_run = 4'd0;
  logic [3:0] rx_reset_run = 4'd0;

  always_ff @(posedge core_clk) begin
    core_started <= 1'b1;
    if (!core_rst) begin
      core_reset_run <= 4'd0;
    end else if (core_reset_run != 4'd15) begin
      core_reset_run <= core_reset_run + 4'd1;
    end
  end

  always_ff @(posedge rx_clk) begin
    rx_started <= 1'b1;
    if (rx_rst_n) begin
      rx_reset_run <= 4'd0;
    end else if (rx_reset_run != 4'd15) begin
      rx_reset_run <= rx_reset_run + 4'd1;
    end
  end

  always_comb begin
    if (!core_started || (core_reset_run != 4'd0 && core_reset_run < 4'(`CORE_RESET_CYCLES))) assume (core_rst);
    if (!rx_started || (rx_reset_run != 4'd0 && rx_reset_run < 4'd8)) assume (!rx_rst_n);
  end

  // POWER-UP
  // The specification, Minimum reset lengths: at power-up core_rst is held
  // until the rx side has taken 8 rx edges with rx_rst_n low.
  logic rx_powered = 1'b0;

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n && rx_reset_run == 4'd7) rx_powered <= 1'b1;
  end

`ifndef NO_POWER_UP_RULE
  always_comb begin
    if (!rx_powered) assume (core_rst);
  end
`endif

  // REGISTER ACCESS
  // The quad's register unit clears reg_read and reg_write on the core_rst
  // edge, so the lane sees no access in a cycle after core_rst was sampled.
  always_comb begin
    if (core_reset_run != 4'd0) assume (!reg_read && !reg_write);
  end

  // LEMMAS
`ifdef LEMMAS
  `include "lemmas.svh"
`endif

  // HANDSHAKE
  // After power-up no status is captured in a cycle after a sampled core
  // reset. Either core_down blocks the capture, or the core side is in WAIT
  // (or in the one RUN cycle that ends it), where both status toggles are
  // still cleared. The rx side toggles status_req no earlier than one rx edge
  // after rx_reset falls, so its copy reaches the core side after WAIT has
  // ended. These facts concern the gold copy alone. The task handshake proves
  // them on their own, and the miter of top control 110 then assumes them.
`ifdef HANDSHAKE_ONLY
  `define HANDSHAKE_FACT assert
`else
  `define HANDSHAKE_FACT assume
`endif
`ifdef HANDSHAKE_FACTS
  always_comb begin
    if (rx_powered && core_reset_run != 4'd0) `HANDSHAKE_FACT (!gold.status_capture);
    if (rx_powered && gold.core_wait) begin
      `HANDSHAKE_FACT (!gold.core_down);
      `HANDSHAKE_FACT (!gold.status_ack);
      `HANDSHAKE_FACT (!gold.status_req_core && !gold.u_status_req_sync.stage_2);
      if (gold.u_status_req_sync.stage_1) `HANDSHAKE_FACT (!gold.rx_reset_core && !gold.u_rx_reset_sync.stage_2);
      if (gold.status_req) `HANDSHAKE_FACT (!gold.u_rx_reset_sync.stage_2);
    end
  end
`endif

  // LOS_COUNT during a core reset: the mutant loads los_step, which is 0
  // from the second edge of the reset. The power-up reset starts from any
  // handshake state, but within four rx edges rx_down has crossed and holds
  // the core side in DOWN, and the copies agree two rx edges later.
`ifdef LEMMAS_110
  always_comb begin
    if (!rx_powered && rx_reset_run >= 4'd4) assert (gold.core_down && !gold.core_wait);
    if (!rx_powered && rx_reset_run >= 4'd5) assert (gold.los_step == 8'd0);
    if (!rx_powered && rx_reset_run >= 4'd6) assert (gold.counter[2] == mutant.counter[2]);
    if (rx_powered && core_reset_run >= 4'd2) assert (gold.los_step == 8'd0);
    if (rx_powered && (core_reset_run == 4'd0 || core_reset_run >= 4'd3)) assert (gold.counter[2] == mutant.counter[2]);
  end
`endif

  // CV total: a status interval is a few rx cycles, so it never reaches 128
  // once the rx side has been through a reset.
`ifdef LEMMAS_3
  logic rx_flushed = 1'b0;
  logic status_clean = 1'b0;

  logic [3:0] since_start = 4'd0;   // rx cycles since a start or reset

  always_ff @(posedge rx_clk) begin
    if (gold.rx_reset) rx_flushed <= 1'b1;
    if (rx_flushed && gold.status_start) status_clean <= 1'b1;
    if (gold.rx_reset || gold.status_start) begin
      since_start <= 4'd0;
    end else if (since_start != 4'd15) begin
      since_start <= since_start + 4'd1;
    end
  end

  always_comb begin
    if (rx_flushed) begin
      assert (since_start <= 4'd12);
      assert (gold.cv_total <= {3'd0, since_start, 1'b0} + 8'd2);
    end
    if (rx_flushed) assert (!gold.cv_total[7]);
    if (status_clean) assert (!gold.status_cv[7] && gold.status_cv == mutant.status_cv);
  end

  // Power-up and the first transfer. A capture during the power-up reset can
  // take a random status_cv, but the core side is in DOWN from the fourth rx
  // edge on, and after power-up nothing is captured before the first clean
  // transfer.
  always_comb begin
    if (!rx_powered && rx_reset_run >= 4'd4) assert (gold.core_down && !gold.core_wait);
    if (rx_powered || rx_reset_run >= 4'd5) assert (gold.cv_step == mutant.cv_step);
    if (rx_powered) assert (gold.counter[0] == mutant.counter[0]);
    if (rx_powered && !status_clean) assert (!gold.status_capture);
  end
`endif

  // COMPARED SIGNALS
  // Lane outputs, and for a change in the configuration sender, the two
  // registers through which it reaches the rest of the lane.
`ifndef HANDSHAKE_ONLY
  always_comb begin
    assert (gold_reg_rdata == mutant_reg_rdata);
    assert (gold_block_valid == mutant_block_valid);
    assert (gold_block_data == mutant_block_data);
  end
`endif

  // A change in the status sender reaches the buffer through resync.
`ifdef COMPARE_RESYNC
  always_comb begin
    if (rx_powered) assert (gold.resync == mutant.resync);
  end
`endif

  // The configuration toggles can differ only at power-up, before the rx side
  // has seen core_down through a flushed synchronizer, that is for four rx
  // edges in a row. The rx side is still down then, so forced_type_rx is not
  // yet used.
`ifdef CONFIG_BOUNDARY
  logic       rx_cleared = 1'b0;
  logic       core_down_last = 1'b1;
  logic [2:0] core_settled = 3'd0;  // core edges since rx_cleared
  logic [2:0] down_edges = 3'd0;    // rx edges in a row with core_down

  always_ff @(posedge rx_clk) begin
    down_edges <= !gold.core_down ? 3'd0 : down_edges == 3'd7 ? 3'd7 : down_edges + 3'd1;
    if (down_edges >= 3'd4) rx_cleared <= 1'b1;
  end

  always_ff @(posedge core_clk) begin
    core_down_last <= gold.core_down;
    if (rx_cleared && core_settled != 3'd4) core_settled <= core_settled + 3'd1;
  end

  // Once settled, a mutant request differs only while the core side is down,
  // and it reaches the rx side no earlier than core_down does.
  always_comb begin
    if (rx_started && !rx_cleared) assert (gold.rx_reset);
    if (rx_cleared) begin
      assert (gold.config_ack == mutant.config_ack);
      assert (gold.forced_type_rx == mutant.forced_type_rx);
      if (gold.config_req != mutant.config_req) assert (gold.core_down);
      if (gold.config_type != mutant.config_type) assert (gold.core_down || core_down_last);
      if (gold.u_config_req_sync.stage_1 != mutant.u_config_req_sync.stage_1) assert (gold.u_core_down_sync.stage_1);
      if (gold.u_config_req_sync.stage_2 != mutant.u_config_req_sync.stage_2) assert (gold.u_core_down_sync.stage_2);
      if (gold.config_req_rx != mutant.config_req_rx) assert (gold.core_down_rx);
    end
    if (core_settled == 3'd4) begin
      assert (gold.u_config_ack_sync.stage_1 == mutant.u_config_ack_sync.stage_1);
      assert (gold.u_config_ack_sync.stage_2 == mutant.u_config_ack_sync.stage_2);
      assert (gold.config_ack_core == mutant.config_ack_core);
    end
  end
`endif

endmodule
