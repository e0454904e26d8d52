module mutant_classify_miter (
  input logic        rx_clk,
  input logic        rx_rst,
  input logic [17:0] rx_char,
  input logic        rx_sync,
  input logic        core_clk,
  input logic        core_rst,
  input logic [1:0]  core_protocol
);

  logic [1:0]  gold_rx_protocol,   mutant_rx_protocol;
  logic [11:0] gold_rate_count,    mutant_rate_count;
  logic        gold_rate_valid,    mutant_rate_valid;
  logic        gold_clock_stopped, mutant_clock_stopped;
  logic [2:0]  gold_client_type,   mutant_client_type;

  cfe_classify gold (
    .rx_clk, .rx_rst, .rx_char, .rx_sync, .core_clk, .core_rst, .core_protocol,
    .rx_protocol   (gold_rx_protocol),
    .rate_count    (gold_rate_count),
    .rate_valid    (gold_rate_valid),
    .clock_stopped (gold_clock_stopped),
    .client_type   (gold_client_type)
  );

  cfe_classify_mutant mutant (
    .rx_clk, .rx_rst, .rx_char, .rx_sync, .core_clk, .core_rst, .core_protocol,
    .rx_protocol   (mutant_rx_protocol),
    .rate_count    (mutant_rate_count),
    .rate_valid    (mutant_rate_valid),
    .clock_stopped (mutant_clock_stopped),
    .client_type   (mutant_client_type)
  );

`ifdef INIT_EQUAL
  `include "init_equal.svh"
`endif

  // RATE METER CUT
  // The synchronized word count is cut in both copies and shared, because
  // no changed cell lies in its fan-in.
  always_equal u_words_equal (
    .a (gold.gray_sync),
    .b (mutant.gray_sync)
  );

  // CORE RESET FIRST
  // Every lane starts with its core side in reset, so the first core edge
  // is taken with core_rst high. Its later pulses are free.
  logic core_started = 1'b0;

  always_ff @(posedge core_clk) begin
    core_started <= 1'b1;
  end

`ifndef NO_RESET
  always_comb begin
    if (!core_started) assume (core_rst);
  end
`endif

  // LEMMAS
  // The copies differ only in candidate_last, which the mutant toggles in
  // every cycle out of reset. The window timer has an even period and type_ready
  // comes at a fixed timer value, so the difference is the timer's low bit.
`ifndef NO_LEMMAS
  always_comb begin
    if (core_started) begin
      assert (mutant.candidate_last == (gold.candidate_last ^ {2'd0, gold.window_timer[0]}));
      assert (!gold.sample_now || gold.window_timer == 12'd0);
      assert (!gold.split_ready || gold.window_timer == 12'd1);
      assert (!gold.rate_ready || gold.window_timer == 12'd2);
      assert (!gold.candidate_ready || gold.window_timer == 12'd3);
      assert (!gold.type_ready || gold.window_timer == 12'd4);
      assert (mutant.window_timer == gold.window_timer);
      assert (mutant.sample_now == gold.sample_now);
      assert (mutant.split_ready == gold.split_ready);
      assert (mutant.rate_ready == gold.rate_ready);
      assert (mutant.candidate_ready == gold.candidate_ready);
      assert (mutant.type_ready == gold.type_ready);
      assert (mutant.candidate == gold.candidate);
      assert (mutant.core_words == gold.core_words);
      assert (mutant.sample == gold.sample);
      assert (mutant.sample_last == gold.sample_last);
      assert (mutant.low_difference == gold.low_difference);
      assert (mutant.high_difference == gold.high_difference);
    end
  end
`endif

  // OUTPUTS
  always_comb begin
    assert (gold_rx_protocol == mutant_rx_protocol);
    assert (gold_rate_count == mutant_rate_count);
    assert (gold_rate_valid == mutant_rate_valid);
    assert (gold_clock_stopped == mutant_clock_stopped);
    assert (gold_client_type == mutant_client_type);
  end

endmodule
