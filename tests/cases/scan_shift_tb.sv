`timescale 1ns/1ps

module scan_shift_tb;

  localparam int LANES = `LANES;
  localparam int CHAINS = `CHAINS;
  localparam real SCAN_PERIOD = 10.0;
  localparam int EXTRA_CYCLES = 128;
  localparam int MAX_CYCLES = 8192;

  // PORTS
  // Functional clocks and data stay low, and shift mode takes every domain onto scan_clk.
  logic                   core_clk = 0;
  logic                   core_rst_n = 1;
  logic [LANES-1:0]       rx_clk = '0;
  logic [LANES-1:0]       rx_rst_n = '1;
  logic [LANES-1:0][19:0] rx_data = '0;
  logic                   scan_clk = 0;
  logic                   scan_en = 1;
  logic                   test_mode = 1;
  logic [CHAINS-1:0]      scan_in = '0;
  wire  [CHAINS-1:0]      scan_out;

`ifdef SCAN_TOP
  wire                    eg_valid;
  wire  [143:0]           eg_data;
  wire  [3:0]             eg_client;
  wire                    eg_sof;
  logic                   eg_ready = 0;
  logic                   cfg_req_valid = 0;
  logic [31:0]            cfg_req_data = '0;
  logic                   cfg_req_last = 0;
  wire                    cfg_req_ready;
  wire                    cfg_rsp_valid;
  wire  [31:0]            cfg_rsp_data;
  wire                    cfg_rsp_last;
  logic                   cfg_rsp_ready = 0;
`else
  wire                    blk_valid;
  wire  [1:0]             blk_lane;
  wire  [143:0]           blk_data;
  logic                   csr_req = 0;
  logic                   csr_we = 0;
  logic [9:0]             csr_addr = '0;
  logic [31:0]            csr_wdata = '0;
  wire                    csr_ack;
  wire  [31:0]            csr_rdata;

  // The top muxes scan_clk onto the quad's core_clk, so a quad alone gets it here.
  always @* core_clk = scan_clk;
`endif

  `include "dut.svh"

  // SHIFT
  // Bit c enters before rising edge c + 1 and leaves a chain of L flops after
  // edge c + L, inverted once per flop because SDFH drives only QN.
  int length [CHAINS];
  logic [MAX_CYCLES-1:0] sent [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int longest = 0;
  int shortest = MAX_CYCLES;
  int cycles;
  int broken = 0;
  int given;
  logic expected;

  // HOLD-EXCEPTED FLOPS
  // The shift SDC drops the hold check on these D pins because SE selects SI.
  // Before every edge each one's D is forced to the opposite of its SI, so a
  // flop that loaded D would show SI on QN after the edge.
`ifndef HOLD_EXPECTED
  `define HOLD_EXPECTED 0
`endif
`ifdef HOLD_WATCH
  `include "hold_watch.svh"
`else
  localparam int HOLD_FLOPS = 1;
  wire [0:0] hold_si = 1'bx, hold_d = 1'bx, hold_qn = 1'bx;
  logic [0:0] hold_drive;
  string hold_name [1];
  task automatic hold_force;
  endtask
`endif
  logic [HOLD_FLOPS-1:0] hold_si_edge, hold_d_edge;
  int hold_edges [HOLD_FLOPS];
  int hold_took_d [HOLD_FLOPS];
  int hold_watched = 0;
  int hold_failed = 0;
  int hold_fewest = MAX_CYCLES;
  string hold_first = "";
  string verdict;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), given) || given < 1) begin
        $display("FAIL check-scan %s: no length for chain %0d", `DUT, chain);
        $finish;
      end
      length[chain] = given;
      longest = length[chain] > longest ? length[chain] : longest;
      shortest = length[chain] < shortest ? length[chain] : shortest;
      wrong[chain] = 0;
      unknown[chain] = 0;
    end
    for (int flop = 0; flop < HOLD_FLOPS; flop++) begin
      hold_edges[flop] = 0;
      hold_took_d[flop] = 0;
    end
    cycles = longest + EXTRA_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL check-scan %s: chains of %0d flops are longer than the bench holds", `DUT, longest);
      $finish;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = $urandom;
        sent[chain][cycle] = scan_in[chain];
      end
      hold_drive = ~hold_si;
      hold_force();
      #(SCAN_PERIOD / 2);
      hold_si_edge = hold_si;
      hold_d_edge = hold_d;
      scan_clk = 1;
      #(SCAN_PERIOD * 0.4);

      // An edge counts where SI was known and D its opposite.
      if (scan_en === 1'b1 && test_mode === 1'b1) begin
        for (int flop = 0; flop < HOLD_FLOPS; flop++) begin
          if ((hold_si_edge[flop] === 1'b0 || hold_si_edge[flop] === 1'b1) && hold_d_edge[flop] === ~hold_si_edge[flop]) begin
            hold_edges[flop]++;
            if (hold_qn[flop] !== ~hold_si_edge[flop])
              hold_took_d[flop]++;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= length[chain]) begin
          expected = sent[chain][cycle + 1 - length[chain]] ^ length[chain][0];
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1)
            unknown[chain]++;
          else if (scan_out[chain] !== expected)
            wrong[chain]++;
        end
      end
      #(SCAN_PERIOD * 0.1) scan_clk = 0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] + unknown[chain] > 0) begin
        broken++;
        $display("ERROR chain %0d of %0d flops: %0d of %0d bits wrong, %0d unknown", chain, length[chain],
                 wrong[chain], cycles - length[chain] + 1, unknown[chain]);
      end
    end
    for (int flop = 0; flop < HOLD_FLOPS; flop++) begin
      if (hold_edges[flop] > 0)
        hold_watched++;
      hold_fewest = hold_edges[flop] < hold_fewest ? hold_edges[flop] : hold_fewest;
      if (hold_took_d[flop] > 0) begin
        hold_failed++;
        if (hold_failed == 1)
          hold_first = hold_name[flop];
        $display("ERROR hold-excepted %s loaded D instead of SI at %0d of %0d shift edges", hold_name[flop],
                 hold_took_d[flop], hold_edges[flop]);
      end
    end

    if (broken == 0 && hold_failed == 0 && hold_watched > 0 && hold_watched == `HOLD_EXPECTED) begin
      $display("PASS check-scan %s: %0d chains of %0d to %0d flops, %0d shift cycles each, %0d of %0d hold-excepted flops loaded SI against the opposite D at %0d or more edges each",
               `DUT, CHAINS, shortest, longest, cycles, hold_watched, `HOLD_EXPECTED, hold_fewest);
    end else begin
      verdict = $sformatf("FAIL check-scan %s: %0d of %0d chains broken, %0d of %0d hold-excepted flops watched",
                          `DUT, broken, CHAINS, hold_watched, `HOLD_EXPECTED);
      if (hold_failed > 0)
        verdict = {verdict, $sformatf(", %0d loaded D, first %s", hold_failed, hold_first)};
      $display("%s", verdict);
    end
    $finish;
  end

endmodule
