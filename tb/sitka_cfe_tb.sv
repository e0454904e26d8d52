module sitka_cfe_tb;

  import cfe_line_pkg::*;
  import cfe_ref_model_pkg::*;
  import cfe_client_gen_pkg::*;

  // CLIENT TYPES
  localparam int FC1G = 1;
  localparam int FC2G = 2;
  localparam int FC4G = 3;
  localparam int FC8G = 4;
  localparam int GBE = 5;
  localparam int ESCON = 6;
  localparam real NOMINAL_NS [7] = '{0.0, 18.823529, 9.411765, 4.705882, 2.352941, 16.0, 100.0};
  localparam int PROTOCOL [7] = '{0, 1, 1, 1, 1, 2, 3};
  localparam real RATE_BLOCKS_PER_NS [7] = '{0.0, 0.00664063, 0.01328125, 0.0265625, 0.053125, 0.0078125, 0.00125};
  localparam int EB_DEPTH = 24;

  // LANE REGISTERS
  localparam int LANE_CTRL = 'h00;
  localparam int LANE_STATUS = 'h01;
  localparam int RATE_COUNT = 'h02;
  localparam int CV_COUNT = 'h03;
  localparam int DE_COUNT = 'h04;
  localparam int LOS_COUNT = 'h05;
  localparam int OVF_COUNT = 'h06;
  localparam int UNF_COUNT = 'h07;
  localparam int DEL_COUNT = 'h08;
  localparam int INS_COUNT = 'h09;
  localparam int BLOCK_COUNT = 'h0A;

  // GLOBAL REGISTERS
  localparam logic [12:0] REG_ID = 13'h000;
  localparam logic [12:0] REG_SCRATCH = 13'h001;
  localparam logic [12:0] REG_CFG_ERR = 13'h002;
  localparam logic [12:0] REG_EG_BLOCKS = 13'h003;
  localparam logic [12:0] REG_DROP = 13'h010;
  localparam logic [12:0] REG_LEVEL = 13'h020;

  // Causes that hold a lane down, as the bench applies them
  localparam int CAUSE_RX_RESET = 1;
  localparam int CAUSE_LANE_RESET = 2;
  localparam int CAUSE_CORE_RESET = 4;
  localparam int CAUSE_CLOCK = 8;

  // Blocks of a lane that may leave egress after it goes down (the
  // specification, Resets). With eg_ready at 1 for SETTLE_NS every queue is
  // short and at most two are past the assembler. Otherwise the bound is all
  // the storage behind it: the arbiter and pipeline (1), the quad buffer (32)
  // and the egress (8). A stopped rx_clk leaves the buffer to be read out,
  // which holds up to 29 words with 7 more in the assembler, so 4 blocks.
  localparam int DRAIN_SETTLED = 2;
  localparam int DRAIN_STORED = 41;
  localparam int DRAIN_CLOCK_EXTRA = 4;
  localparam real SETTLE_NS = 5000.0;

  // DUT PORTS
  logic         core_clk = 0;
  logic         core_rst_n = 1;
  logic         rx_clk [16] = '{default: 1'b0};
  logic [19:0]  rx_data [16] = '{default: 20'b0};
  logic         rx_rst_n [16] = '{default: 1'b1};
  logic         eg_valid;
  logic [143:0] eg_data;
  logic [3:0]   eg_client;
  logic         eg_sof;
  logic         eg_ready = 0;
  logic         cfg_req_valid = 0;
  logic [31:0]  cfg_req_data = '0;
  logic         cfg_req_last = 0;
  logic         cfg_req_ready;
  logic         cfg_rsp_valid;
  logic [31:0]  cfg_rsp_data;
  logic         cfg_rsp_last;
  logic         cfg_rsp_ready = 0;
  logic         scan_clk = 0;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [35:0]  scan_out;


  // BENCH STATE
  client_ref    scoreboard [16];
  client_gen    generator [16];
  string        test_name = "workload";
  real          core_period = 1.0;
  bit           core_running = 1;
  bit           clocks_started = 0;
  bit           scan_running = 0;
  bit           scan_alone = 0;       // scan_clk on its own 10 ns period, apart from core_clk
  real          rx_period [16] = '{default: 2.352941};
  bit           rx_running [16] = '{default: 1'b1};
  int           rx_rises [16] = '{default: 0};
  int           rx_falls [16] = '{default: 0};
  int           rx_budget [16] = '{default: 0};    // rising edges left before the clock stops, if not 0
  logic [19:0]  line_words [16][$];                // sent ahead of the generator's words
  int           lane_type [16] = '{default: 0};
  int           lane_force [16] = '{default: 0};
  bit           lane_active [16] = '{default: 1'b0};
  int           lane_causes [16] = '{default: 0};
  real          reset_delays [16][$];
  int           reset_pending [16] = '{default: 0};
  event         reset_request [16];
  real          excursion_end [16] = '{default: 0.0};
  real          excursion_shift [16] = '{default: 0.0};
  real          ready_since = 0.0;
  bit           drain_open [16] = '{default: 1'b0};
  bit           drain_pending [16] = '{default: 1'b0};   // lane reset written, lane not yet known down
  int           drain_allowed [16] = '{default: 0};
  int           drain_seen [16] = '{default: 0};
  int           drain_most [16] = '{default: 0};
  real          drain_start [16] = '{default: 0.0};
  real          resume_time [16] = '{default: 0.0};
  longint       cycle = 0;
  bit           monitors_on = 0;
  bit           reset_fell = 0;
  bit           reset_was_low = 0;

  // egress
  int           eg_ready_percent = 100;
  bit           eg_prev_valid = 0;
  bit           eg_prev_ready = 0;
  logic [143:0] eg_prev_data = '0;
  logic [3:0]   eg_prev_client = '0;
  logic         eg_prev_sof = 0;
  int           ready_run = 0;
  bit           last_transfer_valid = 0;
  int           last_client = 0;
  bit           phase_valid = 0;
  int           steady_phase = 0;
  longint       last_frame = -1;
  int           delivered [16] = '{default: 0};
  longint       delivered_total = 0;
  bit           measuring = 0;
  real          first_time [16] = '{default: -1.0};
  int           first_count [16] = '{default: 0};
  real          last_time [16] = '{default: -1.0};
  int           last_count [16] = '{default: 0};
  int           swapped_words [16] = '{default: 0};    // K28.5 in character 1 only
  bit           stream_paused [16] = '{default: 1'b0};
  bit           identity_lost [16] = '{default: 1'b0};

  // configuration link
  typedef struct packed {
    logic [31:0] data;
    logic        last;
  } cfg_word_t;
  cfg_word_t    request_queue [$];
  cfg_word_t    response_queue [$];
  bit           cfg_blocked = 0;
  int           request_gap_percent = 0;
  int           response_ready_percent = 100;
  bit           cfg_outstanding = 0;
  longint       request_done_cycle = 0;
  bit           response_started = 0;
  bit           rsp_prev_valid = 0;
  bit           rsp_prev_ready = 0;
  logic [31:0]  rsp_prev_data = '0;
  logic         rsp_prev_last = 0;
  logic [7:0]   next_tag = 8'h01;

  function automatic real now();
    return $realtime;
  endfunction

  function automatic void fail(string message);
    bench_fail(now(), message);
  endfunction

  // CLOCKS
  // The core clock stops low. Each rx clock keeps an exact edge time and
  // rounds only the delay to it, so its mean period holds to the ppm.
  initial begin
    wait (clocks_started);
    forever begin
      if (!core_running && !core_clk)
        wait (core_running);
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  for (genvar lane = 0; lane < 16; lane++) begin : g_rx
    initial begin
      real edge_time;
      real period;
      wait (clocks_started);
      edge_time = $realtime + 0.137 * lane;
      forever begin
        if (!rx_running[lane]) begin
          wait (rx_running[lane]);
          edge_time = $realtime;
        end
        period = ($realtime < excursion_end[lane]) ? rx_period[lane] / (1.0 + excursion_shift[lane]) : rx_period[lane];
        edge_time += period / 2.0;
        #(edge_time - $realtime);
        rx_clk[lane] = 1;
        rx_rises[lane]++;
        if (rx_budget[lane] > 0) begin
          rx_budget[lane]--;
          if (rx_budget[lane] == 0)
            rx_running[lane] = 0;
        end
        edge_time += period / 2.0;
        #(edge_time - $realtime);
        rx_clk[lane] = 0;
        if (!scan_running)
          rx_data[lane] = (line_words[lane].size() > 0) ? line_words[lane].pop_front() : generator[lane].next_word();
        rx_falls[lane]++;
      end
    end

    // rx resets of this lane, each after its own delay
    initial begin
      forever begin
        @(reset_request[lane]);
        while (reset_delays[lane].size() > 0) begin
          #(reset_delays[lane][0]);
          rx_rst_n[lane] = 0;
          set_cause(lane, CAUSE_RX_RESET, 1);
          repeat (8)
            @(posedge rx_clk[lane]);
          @(negedge rx_clk[lane]);
          rx_rst_n[lane] = 1;
          set_cause(lane, CAUSE_RX_RESET, 0);
          void'(reset_delays[lane].pop_front());
          reset_pending[lane]--;
        end
      end
    end
  end

  // DUT
  sitka_cfe dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rx_clk_0      (rx_clk[0]),
    .rx_clk_1      (rx_clk[1]),
    .rx_clk_2      (rx_clk[2]),
    .rx_clk_3      (rx_clk[3]),
    .rx_clk_4      (rx_clk[4]),
    .rx_clk_5      (rx_clk[5]),
    .rx_clk_6      (rx_clk[6]),
    .rx_clk_7      (rx_clk[7]),
    .rx_clk_8      (rx_clk[8]),
    .rx_clk_9      (rx_clk[9]),
    .rx_clk_10     (rx_clk[10]),
    .rx_clk_11     (rx_clk[11]),
    .rx_clk_12     (rx_clk[12]),
    .rx_clk_13     (rx_clk[13]),
    .rx_clk_14     (rx_clk[14]),
    .rx_clk_15     (rx_clk[15]),
    .rx_data_0     (rx_data[0]),
    .rx_data_1     (rx_data[1]),
    .rx_data_2     (rx_data[2]),
    .rx_data_3     (rx_data[3]),
    .rx_data_4     (rx_data[4]),
    .rx_data_5     (rx_data[5]),
    .rx_data_6     (rx_data[6]),
    .rx_data_7     (rx_data[7]),
    .rx_data_8     (rx_data[8]),
    .rx_data_9     (rx_data[9]),
    .rx_data_10    (rx_data[10]),
    .rx_data_11    (rx_data[11]),
    .rx_data_12    (rx_data[12]),
    .rx_data_13    (rx_data[13]),
    .rx_data_14    (rx_data[14]),
    .rx_data_15    (rx_data[15]),
    .rx_rst_n_0    (rx_rst_n[0]),
    .rx_rst_n_1    (rx_rst_n[1]),
    .rx_rst_n_2    (rx_rst_n[2]),
    .rx_rst_n_3    (rx_rst_n[3]),
    .rx_rst_n_4    (rx_rst_n[4]),
    .rx_rst_n_5    (rx_rst_n[5]),
    .rx_rst_n_6    (rx_rst_n[6]),
    .rx_rst_n_7    (rx_rst_n[7]),
    .rx_rst_n_8    (rx_rst_n[8]),
    .rx_rst_n_9    (rx_rst_n[9]),
    .rx_rst_n_10   (rx_rst_n[10]),
    .rx_rst_n_11   (rx_rst_n[11]),
    .rx_rst_n_12   (rx_rst_n[12]),
    .rx_rst_n_13   (rx_rst_n[13]),
    .rx_rst_n_14   (rx_rst_n[14]),
    .rx_rst_n_15   (rx_rst_n[15]),
    .eg_valid      (eg_valid),
    .eg_data       (eg_data),
    .eg_client     (eg_client),
    .eg_sof        (eg_sof),
    .eg_ready      (eg_ready),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_data  (cfg_req_data),
    .cfg_req_last  (cfg_req_last),
    .cfg_req_ready (cfg_req_ready),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_data  (cfg_rsp_data),
    .cfg_rsp_last  (cfg_rsp_last),
    .cfg_rsp_ready (cfg_rsp_ready),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in_0     (1'b0),
    .scan_in_1     (1'b0),
    .scan_in_2     (1'b0),
    .scan_in_3     (1'b0),
    .scan_in_4     (1'b0),
    .scan_in_5     (1'b0),
    .scan_in_6     (1'b0),
    .scan_in_7     (1'b0),
    .scan_in_8     (1'b0),
    .scan_in_9     (1'b0),
    .scan_in_10    (1'b0),
    .scan_in_11    (1'b0),
    .scan_in_12    (1'b0),
    .scan_in_13    (1'b0),
    .scan_in_14    (1'b0),
    .scan_in_15    (1'b0),
    .scan_in_16    (1'b0),
    .scan_in_17    (1'b0),
    .scan_in_18    (1'b0),
    .scan_in_19    (1'b0),
    .scan_in_20    (1'b0),
    .scan_in_21    (1'b0),
    .scan_in_22    (1'b0),
    .scan_in_23    (1'b0),
    .scan_in_24    (1'b0),
    .scan_in_25    (1'b0),
    .scan_in_26    (1'b0),
    .scan_in_27    (1'b0),
    .scan_in_28    (1'b0),
    .scan_in_29    (1'b0),
    .scan_in_30    (1'b0),
    .scan_in_31    (1'b0),
    .scan_in_32    (1'b0),
    .scan_in_33    (1'b0),
    .scan_in_34    (1'b0),
    .scan_in_35    (1'b0),
    .scan_out_0    (scan_out[0]),
    .scan_out_1    (scan_out[1]),
    .scan_out_2    (scan_out[2]),
    .scan_out_3    (scan_out[3]),
    .scan_out_4    (scan_out[4]),
    .scan_out_5    (scan_out[5]),
    .scan_out_6    (scan_out[6]),
    .scan_out_7    (scan_out[7]),
    .scan_out_8    (scan_out[8]),
    .scan_out_9    (scan_out[9]),
    .scan_out_10   (scan_out[10]),
    .scan_out_11   (scan_out[11]),
    .scan_out_12   (scan_out[12]),
    .scan_out_13   (scan_out[13]),
    .scan_out_14   (scan_out[14]),
    .scan_out_15   (scan_out[15]),
    .scan_out_16   (scan_out[16]),
    .scan_out_17   (scan_out[17]),
    .scan_out_18   (scan_out[18]),
    .scan_out_19   (scan_out[19]),
    .scan_out_20   (scan_out[20]),
    .scan_out_21   (scan_out[21]),
    .scan_out_22   (scan_out[22]),
    .scan_out_23   (scan_out[23]),
    .scan_out_24   (scan_out[24]),
    .scan_out_25   (scan_out[25]),
    .scan_out_26   (scan_out[26]),
    .scan_out_27   (scan_out[27]),
    .scan_out_28   (scan_out[28]),
    .scan_out_29   (scan_out[29]),
    .scan_out_30   (scan_out[30]),
    .scan_out_31   (scan_out[31]),
    .scan_out_32   (scan_out[32]),
    .scan_out_33   (scan_out[33]),
    .scan_out_34   (scan_out[34]),
    .scan_out_35   (scan_out[35])
  );

  // RESET GATING
  // The three handshake outputs must drop with core_rst_n itself, with or
  // without a clock edge.
  function automatic void check_gated(string when);
    if (eg_valid !== 1'b0 || cfg_req_ready !== 1'b0 || cfg_rsp_valid !== 1'b0)
      fail($sformatf("%s: eg_valid %b cfg_req_ready %b cfg_rsp_valid %b while core_rst_n is low",
                     when, eg_valid, cfg_req_ready, cfg_rsp_valid));
  endfunction

  always @(negedge core_rst_n) begin
    reset_fell = 1;
    if (monitors_on) begin
      #0.001;
      check_gated("just after core_rst_n fell");
    end
  end

  // EGRESS MONITOR
  function automatic void egress_monitor();
    if (!core_rst_n || reset_fell) begin
      eg_prev_valid = 0;
      ready_run = 0;
      last_transfer_valid = 0;
      phase_valid = 0;
      return;
    end

    assert (!(eg_prev_valid && !eg_prev_ready) || (eg_valid && eg_data == eg_prev_data
            && eg_client == eg_prev_client && eg_sof == eg_prev_sof))
    else fail($sformatf("egress changed while stalled: valid %b client %0d sof %b, before client %0d sof %b",
                        eg_valid, eg_client, eg_sof, eg_prev_client, eg_prev_sof));

    if (eg_valid && eg_ready)
      egress_transfer();

    if (!eg_ready)
      ready_since = now();
    ready_run = eg_ready ? ready_run + 1 : 0;
    if (ready_run < 64)
      phase_valid = 0;
    eg_prev_valid = eg_valid;
    eg_prev_ready = eg_ready;
    eg_prev_data = eg_data;
    eg_prev_client = eg_client;
    eg_prev_sof = eg_sof;
  endfunction

  function automatic void egress_transfer();
    int client = int'(eg_client);
    int phase;
    longint frame;

    // frame order and eg_sof
    if (last_transfer_valid && !eg_sof && client <= last_client)
      fail($sformatf("client %0d follows client %0d in one calendar frame (eg_sof 0)", client, last_client));
    if (ready_run >= 64) begin
      phase = int'((cycle - longint'(client)) % 16);
      frame = (cycle - longint'(client) - longint'(phase)) / 16;
      if (phase_valid && phase != steady_phase)
        fail($sformatf("client %0d left its calendar slot with eg_ready held at 1 (phase %0d, was %0d)",
                       client, phase, steady_phase));
      if (phase_valid && eg_sof != (frame != last_frame))
        fail($sformatf("eg_sof %b on client %0d, first block of its frame %b", eg_sof, client, frame != last_frame));
      phase_valid = 1;
      steady_phase = phase;
      last_frame = frame;
    end
    last_transfer_valid = 1;
    last_client = client;

    if (!stream_paused[client]) begin
      int failures = scoreboard[client].failures;
      scoreboard[client].deliver(eg_data, now());
      if (drain_open[client] && scoreboard[client].failures == failures)
        count_drain(client);
    end
    for (int i = 0; i < 8; i++)
      if (eg_data[18 * i +: 9] != K28_5 && eg_data[18 * i + 9 +: 9] == K28_5)
        swapped_words[client]++;
    delivered[client]++;
    delivered_total++;
    if (measuring) begin
      if (first_time[client] < 0.0) begin
        first_time[client] = now();
        first_count[client] = delivered[client];
      end
      last_time[client] = now();
      last_count[client] = delivered[client];
    end
  endfunction

  // BLOCKS AFTER A RESET
  // Blocks that continue the stream from before the latest reset are
  // counted until the first block sent after the release arrives. No block
  // from after the release can leave within 20 rx cycles of it (an aligner
  // lock, half the buffer and one block), so a block of fill that fits both
  // streams is counted before that and left out after it.
  function automatic void count_drain(int client);
    if (scoreboard[client].after_last_break()) begin
      drain_open[client] = 0;
      scoreboard[client].close_early();
      return;
    end
    if (lane_causes[client] == 0 && now() > resume_time[client] + 20.0 * rx_period[client]
        && scoreboard[client].fits_after_break(eg_data))
      return;
    drain_seen[client]++;
    if (drain_seen[client] > drain_most[client])
      drain_most[client] = drain_seen[client];
    if (drain_seen[client] > drain_allowed[client])
      fail($sformatf("client %0d: block %0d from before the reset at %0.3f ns left egress after it, at most %0d may",
                     client, drain_seen[client], drain_start[client], drain_allowed[client]));
  endfunction

  function automatic void open_drain(int lane, int extra = 0);
    drain_open[lane] = 1;
    drain_pending[lane] = 0;
    drain_seen[lane] = 0;
    drain_start[lane] = now();
    drain_allowed[lane] = ((now() - ready_since >= SETTLE_NS) ? DRAIN_SETTLED : DRAIN_STORED) + extra;
  endfunction

  // CONFIGURATION MONITOR
  function automatic void cfg_monitor();
    if (!core_rst_n || reset_fell) begin
      cfg_outstanding = 0;
      rsp_prev_valid = 0;
      response_queue.delete();
      return;
    end

    assert (!(cfg_outstanding && cfg_req_ready))
    else fail("cfg_req_ready is 1 while a response is still owed");

    assert (!(rsp_prev_valid && !rsp_prev_ready) || (cfg_rsp_valid && cfg_rsp_data == rsp_prev_data
            && cfg_rsp_last == rsp_prev_last))
    else fail($sformatf("response changed while stalled: valid %b data %08h, before %08h",
                        cfg_rsp_valid, cfg_rsp_data, rsp_prev_data));

    assert (!cfg_rsp_valid || cfg_outstanding)
    else fail($sformatf("response word %08h without a request", cfg_rsp_data));

    if (cfg_outstanding && !response_started && !cfg_rsp_valid && cycle - request_done_cycle > 20)
      fail("no response 20 cycles after the request's last word");
    if (cfg_rsp_valid)
      response_started = 1;

    if (cfg_rsp_valid && cfg_rsp_ready) begin
      response_queue.push_back('{data: cfg_rsp_data, last: cfg_rsp_last});
      if (cfg_rsp_last)
        cfg_outstanding = 0;
    end

    if (cfg_req_valid && cfg_req_ready) begin
      void'(request_queue.pop_front());
      if (cfg_req_last) begin
        cfg_outstanding = 1;
        response_started = 0;
        request_done_cycle = cycle;
      end
    end

    rsp_prev_valid = cfg_rsp_valid;
    rsp_prev_ready = cfg_rsp_ready;
    rsp_prev_data = cfg_rsp_data;
    rsp_prev_last = cfg_rsp_last;
  endfunction

  // CORE-SIDE DRIVERS
  always @(posedge core_clk) begin
    cycle++;
    if (monitors_on) begin
      if (!core_rst_n && reset_was_low)
        check_gated("at a core_clk edge");
      egress_monitor();
      cfg_monitor();
    end else if (cfg_req_valid && cfg_req_ready) begin
      void'(request_queue.pop_front());
    end
    reset_fell = 0;
    reset_was_low = !core_rst_n;

    if (!core_rst_n || cfg_blocked)
      cfg_req_valid <= 0;
    else if (!(cfg_req_valid && !cfg_req_ready)) begin
      if (request_queue.size() > 0 && $urandom_range(0, 99) >= request_gap_percent) begin
        cfg_req_valid <= 1;
        cfg_req_data <= request_queue[0].data;
        cfg_req_last <= request_queue[0].last;
      end else begin
        cfg_req_valid <= 0;
      end
    end
    cfg_rsp_ready <= $urandom_range(0, 99) < response_ready_percent;
    eg_ready <= $urandom_range(0, 99) < eg_ready_percent;
  end

  // CONFIGURATION MASTER
  function automatic logic [31:0] header(logic [1:0] opcode, logic [7:0] tag, logic [12:0] address);
    return {opcode, 6'b0, tag, 3'b0, address};
  endfunction

  function automatic logic [12:0] lane_address(int lane, int register);
    return 13'h1000 | 13'((lane / 4) << 10) | 13'((lane % 4) << 6) | 13'(register);
  endfunction

  // Sends one packet and collects one response packet.
  task automatic cfg_exchange(input cfg_word_t words [$], output cfg_word_t response [$]);
    longint start;
    response.delete();
    foreach (words[i])
      request_queue.push_back(words[i]);
    start = cycle;
    forever begin
      @(posedge core_clk);
      while (response_queue.size() > 0) begin
        cfg_word_t word = response_queue.pop_front();
        response.push_back(word);
        if (word.last)
          return;
      end
      if (cycle - start > 4000) begin
        fail($sformatf("configuration packet %08h got no complete response", words[0].data));
        request_queue.delete();
        return;
      end
    end
  endtask

  task automatic cfg_check_header(cfg_word_t response [$], logic [31:0] request, logic [1:0] status, int words);
    logic [31:0] expected = request & 32'hC0FF_1FFF | (32'(status) << 28);
    if (response.size() == 0)
      return;
    if (response[0].data !== expected || response.size() != words || !response[words - 1].last
        || (words == 2 && response[0].last))
      fail($sformatf("request %08h: response %08h%s in %0d words, expected %08h in %0d", request,
                     response[0].data, response[0].last ? " (last)" : "", response.size(), expected, words));
  endtask

  task automatic cfg_read(input logic [12:0] address, output logic [31:0] data, input logic [1:0] status = 2'b00);
    cfg_word_t words [$];
    cfg_word_t response [$];
    logic [31:0] request = header(2'b01, next_tag, address);
    next_tag++;
    words.push_back('{data: request, last: 1'b1});
    cfg_exchange(words, response);
    cfg_check_header(response, request, status, status == 2'b00 ? 2 : 1);
    data = (response.size() == 2) ? response[1].data : 32'hDEAD_BEEF;
  endtask

  task automatic cfg_write(input logic [12:0] address, input logic [31:0] data, input logic [1:0] status = 2'b00);
    cfg_word_t words [$];
    cfg_word_t response [$];
    logic [31:0] request = header(2'b10, next_tag, address);
    next_tag++;
    words.push_back('{data: request, last: 1'b0});
    words.push_back('{data: data, last: 1'b1});
    cfg_exchange(words, response);
    cfg_check_header(response, request, status, 1);
  endtask

  task automatic expect_read(logic [12:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    cfg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %04h reads %08h, expected %08h (mask %08h)", address, data, expected, mask));
  endtask

  task automatic read_lane(int lane, int register, output logic [31:0] data);
    cfg_read(lane_address(lane, register), data);
  endtask

  // LANE CAUSES
  // The scoreboard learns of every reset when the bench applies it, so a
  // block after that point must come from data sent after the release.
  function automatic void set_cause(int lane, int cause, bit on);
    int previous = lane_causes[lane];
    if (on)
      lane_causes[lane] |= cause;
    else
      lane_causes[lane] &= ~cause;
    if (previous == 0 && lane_causes[lane] != 0) begin
      scoreboard[lane].mark_break(0);
      drain_open[lane] = 0;
      drain_pending[lane] = 0;
      case (cause)
        CAUSE_RX_RESET: open_drain(lane);
        CAUSE_CLOCK: open_drain(lane, DRAIN_CLOCK_EXTRA);
        CAUSE_LANE_RESET: drain_pending[lane] = 1;
        default: ;
      endcase
    end
    if (previous != 0 && lane_causes[lane] == 0) begin
      scoreboard[lane].mark_resume();
      resume_time[lane] = now();
    end
  endfunction

  // A lane reset by register is DOWN before the write's response, so the
  // count starts there.
  task automatic write_lane_ctrl(int lane, bit hold);
    if (hold)
      set_cause(lane, CAUSE_LANE_RESET, 1);
    cfg_write(lane_address(lane, LANE_CTRL), 32'((lane_force[lane] << 1) | int'(hold)));
    if (hold && drain_pending[lane])
      open_drain(lane);
    if (!hold)
      set_cause(lane, CAUSE_LANE_RESET, 0);
  endtask

  // RESETS
  // An rx reset is held for the minimum of 8 cycles of its lane's clock,
  // asserted at any point of a cycle and released on a falling edge. Each
  // lane runs its own resets, so that several can overlap.
  task automatic rx_reset_after(int lane, real delay, real again = -1.0);
    bit idle = reset_pending[lane] == 0;
    reset_delays[lane].push_back(delay);
    reset_pending[lane]++;
    if (again >= 0.0) begin
      reset_delays[lane].push_back(again);
      reset_pending[lane]++;
    end
    if (idle)
      -> reset_request[lane];
  endtask

  function automatic bit rx_resets_pending();
    for (int lane = 0; lane < 16; lane++)
      if (reset_pending[lane] > 0)
        return 1;
    return 0;
  endfunction

  task automatic rx_reset(int lane);
    rx_reset_after(lane, 0.0);
    while (reset_pending[lane] != 0)
      #10;
  endtask

  // The core reset empties every buffer, so no block from before it may
  // leave afterwards.
  function automatic void assert_core_reset();
    core_rst_n = 0;
    cfg_blocked = 1;
    request_queue.delete();
    response_queue.delete();
    for (int lane = 0; lane < 16; lane++) begin
      set_cause(lane, CAUSE_CORE_RESET, 1);
      if (!drain_open[lane])
        open_drain(lane);
      drain_allowed[lane] = drain_seen[lane];
      drain_pending[lane] = 0;
    end
    ready_since = now() - SETTLE_NS;
  endfunction

  // The first request word is on the link in the first cycle after the
  // release, and must be taken within five cycles.
  task automatic release_core_reset(logic [31:0] first_request);
    longint released;
    @(negedge core_clk);
    core_rst_n = 1;
    for (int lane = 0; lane < 16; lane++)
      set_cause(lane, CAUSE_CORE_RESET, 0);
    request_queue.push_back('{data: first_request, last: 1'b1});
    cfg_req_valid = 1;
    cfg_req_data = first_request;
    cfg_req_last = 1;
    cfg_blocked = 0;
    released = cycle;
    while (request_queue.size() > 0 && cycle - released < 10)
      @(posedge core_clk);
    if (request_queue.size() > 0 || cycle - released > 5)
      fail($sformatf("first request after the core reset taken %0d cycles after the release", cycle - released));
  endtask

  task automatic core_reset(int cycles = 8, bit stop_clock = 0);
    #(core_period * $urandom_range(0, 999) / 1000.0);
    if (stop_clock) begin
      core_running = 0;
      wait (!core_clk);
      #(core_period * 1.3);
    end
    assert_core_reset();
    if (stop_clock) begin
      repeat (5) begin
        #(core_period * 0.7);
        check_gated("core_clk stopped");
      end
      core_running = 1;
    end
    repeat (cycles)
      @(posedge core_clk);
    release_first_read();
  endtask

  task automatic release_first_read();
    cfg_word_t none [$];
    cfg_word_t response [$];
    logic [31:0] request = header(2'b01, next_tag, REG_ID);
    next_tag++;
    release_core_reset(request);
    cfg_exchange(none, response);
    cfg_check_header(response, request, 2'b00, 2);
    if (response.size() == 2 && response[1].data !== 32'h5CFE_0100)
      fail($sformatf("ID reads %08h in the first request after the core reset", response[1].data));
  endtask

  // LANE SETUP
  // An ESCON line that opens with idle words is slipped by idle_phase bits
  // (1 to 9). The lowest comma offset, 10 - idle_phase, is then the second
  // character of each idle word, which carries the positive-disparity comma.
  // The aligner locks one character off and a sequence arrives as a data
  // character followed by K28.5. Lanes use different phases, so that the
  // comma search is seen at several offsets.
  function automatic void configure_lane(int lane, int client_type, gen_mode_e mode, real ppm, bit arb = 0,
                                         int idle_phase = 0);
    lane_type[lane] = client_type;
    lane_active[lane] = 1;
    rx_period[lane] = NOMINAL_NS[client_type] / (1.0 + ppm * 1.0e-6);
    if (idle_phase != 0)
      generator[lane].opening_idles = 40;
    generator[lane].set_mode(mode);
    generator[lane].arb_fill = arb;
    if (client_type <= FC2G || client_type == ESCON) begin
      generator[lane].frame_max = 400;
      generator[lane].gap_max = 10;
    end
    if (client_type == GBE) begin
      generator[lane].frame_min = 64;
      generator[lane].frame_max = 400;
      generator[lane].gap_min = 8;
      generator[lane].gap_max = 12;
    end
    if (idle_phase != 0)
      generator[lane].set_phase(idle_phase);
    else if (mode != GEN_RANDOM)
      generator[lane].slip($urandom_range(0, 19));
  endfunction

  function automatic void set_ppm(int lane, real ppm);
    rx_period[lane] = NOMINAL_NS[lane_type[lane]] / (1.0 + ppm * 1.0e-6);
  endfunction

  // Power-up: every reset falls after time zero, so that it acts as an
  // edge, and is held for at least its minimum length.
  task automatic power_up(bit forced, bit random_start = 0);
    real longest = 20.0;
    clocks_started = 1;
    if (random_start)
      #300;
    #1;
    monitors_on = 1;
    assert_core_reset();
    for (int lane = 0; lane < 16; lane++) begin
      rx_rst_n[lane] = 0;
      set_cause(lane, CAUSE_RX_RESET, 1);
      if (rx_period[lane] * 10.0 > longest)
        longest = rx_period[lane] * 10.0;
    end
    #(longest);
    for (int lane = 0; lane < 16; lane++) begin
      wait (rx_clk[lane] == 0);
      rx_rst_n[lane] = 1;
      set_cause(lane, CAUSE_RX_RESET, 0);
    end
    release_first_read();
    if (forced)
      force_types();
  endtask

  task automatic force_types();
    for (int lane = 0; lane < 16; lane++)
      if (lane_active[lane]) begin
        lane_force[lane] = lane_type[lane];
        cfg_write(lane_address(lane, LANE_CTRL), 32'(lane_force[lane] << 1));
      end
  endtask

  // Lanes in watch keep their identity at every poll. An ESCON lane that
  // leaves reset in the middle of a frame gains sync only at the next idle
  // run, and then needs 1.6 us of words before reading starts, so its wait
  // is 8 us longer.
  task automatic wait_running(bit [15:0] lanes, real timeout_ns, bit check_type = 0, bit [15:0] watch = '0);
    real start = now();
    bit [15:0] pending = lanes;
    logic [31:0] status;
    for (int lane = 0; lane < 16; lane++)
      if (lanes[lane] && lane_type[lane] == ESCON && timeout_ns < 14000.0)
        timeout_ns += 8000.0;
    while (pending != 0) begin
      for (int lane = 0; lane < 16; lane++)
        if (watch[lane])
          check_identity(lane, 0, "while others are identified");
      for (int lane = 0; lane < 16; lane++)
        if (pending[lane]) begin
          read_lane(lane, LANE_STATUS, status);
          if (status[6] && !status[0] && (!check_type || int'(status[4:2]) == lane_type[lane]))
            pending[lane] = 0;
        end
      if (pending == 0)
        break;
      if (now() - start > timeout_ns) begin
        for (int lane = 0; lane < 16; lane++)
          if (pending[lane]) begin
            read_lane(lane, LANE_STATUS, status);
            fail($sformatf("lane %0d not running %0.0f ns after the start (LANE_STATUS %08h)", lane, timeout_ns, status));
          end
        return;
      end
      #200;
    end
  endtask

  // A forced lane still reports the protocol that it detects, which is
  // checked where the run has given the classifier time to declare it.
  // Each lane reports a lost identity once. The thresholds keep the fill of
  // a running lane below the depth, and the status field trails it.
  task automatic check_identity(int lane, bit detected = 0, string when = "at the end");
    logic [31:0] status;
    read_lane(lane, LANE_STATUS, status);
    if (int'(status[4:2]) != lane_type[lane]
        || ((lane_force[lane] == 0 || detected) && int'(status[9:8]) != PROTOCOL[lane_type[lane]])
        || !status[1] || !status[6] || status[0] || status[5] != (lane_force[lane] != 0)) begin
      if (!identity_lost[lane])
        fail($sformatf("lane %0d LANE_STATUS %08h %s: type %0d protocol %0d, expected type %0d protocol %0d, sync, running",
                       lane, status, when, status[4:2], status[9:8], lane_type[lane], PROTOCOL[lane_type[lane]]));
      identity_lost[lane] = 1;
    end
    if (status[6] && int'(status[16:10]) >= EB_DEPTH)
      fail($sformatf("lane %0d LANE_STATUS %08h %s: EB fill %0d while running, the depth is %0d", lane, status, when,
                     status[16:10], EB_DEPTH));
  endtask

  task automatic expect_protocol(int lane, int protocol, string when);
    logic [31:0] status;
    read_lane(lane, LANE_STATUS, status);
    if (int'(status[9:8]) != protocol)
      fail($sformatf("lane %0d LANE_STATUS %08h %s: protocol %0d, expected %0d", lane, status, when, status[9:8], protocol));
  endtask

  task automatic hold_identity(bit [15:0] lanes, real duration_ns, string when);
    real finish = now() + duration_ns;
    while (now() < finish) begin
      for (int lane = 0; lane < 16; lane++)
        if (lanes[lane])
          check_identity(lane, 1, when);
      #500;
    end
  endtask

  // Each lane of the set must report the protocol within the time given.
  task automatic wait_protocol(bit [15:0] lanes, int protocol, real timeout_ns, string when);
    real start = now();
    bit [15:0] pending = lanes;
    logic [31:0] status;
    while (pending != 0) begin
      for (int lane = 0; lane < 16; lane++)
        if (pending[lane]) begin
          read_lane(lane, LANE_STATUS, status);
          if (int'(status[9:8]) == protocol)
            pending[lane] = 0;
          else if (now() - start > timeout_ns) begin
            fail($sformatf("lane %0d LANE_STATUS %08h %s: protocol %0d, expected %0d within %0.0f ns", lane, status,
                           when, status[9:8], protocol, timeout_ns));
            pending[lane] = 0;
          end
        end
      #200;
    end
  endtask

  // Error counters CV, DE, LOS, OVF and UNF, which clear on read.
  task automatic expect_no_errors(int lane, string when);
    logic [31:0] count;
    for (int register = CV_COUNT; register <= UNF_COUNT; register++) begin
      read_lane(lane, register, count);
      if (count != 0)
        fail($sformatf("lane %0d %s: counter %0h reads %0d", lane, when, register, count));
    end
  endtask

  // Lane control and every counter read 0 after a core reset. Without a
  // forced type no lane runs for two rate windows, so nothing counts yet.
  task automatic expect_cleared(string when);
    logic [31:0] value;
    for (int lane = 0; lane < 16; lane++) begin
      lane_force[lane] = 0;
      for (int register = LANE_CTRL; register <= BLOCK_COUNT; register++)
        if (register != LANE_STATUS && register != RATE_COUNT) begin
          read_lane(lane, register, value);
          if (value != 0)
            fail($sformatf("lane %0d register %0h reads %0d %s", lane, register, value, when));
        end
    end
  endtask

  task automatic clear_counters(int lane);
    logic [31:0] count;
    for (int register = CV_COUNT; register <= BLOCK_COUNT; register++)
      read_lane(lane, register, count);
  endtask

  // END OF RUN
  task automatic finish_run();
    for (int lane = 0; lane < 16; lane++)
      if (lane_active[lane] && lane_causes[lane] == 0) begin
        if (!scoreboard[lane].locked)
          fail($sformatf("client %0d is not delivering a matching stream at the end (%0d blocks)",
                         lane, scoreboard[lane].blocks));
      end
    begin
      int most = 0;
      for (int lane = 0; lane < 16; lane++)
        if (drain_most[lane] > most)
          most = drain_most[lane];
      $display("bench: at most %0d blocks of a client from before its reset left egress after it", most);
    end
    $display("bench: %0d blocks delivered, %0d check failures", delivered_total, fail_count);
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d check failures", fail_count);
    $finish;
  endtask

  // TEST WORKLOAD
  task automatic test_workload();
    real lowest = 1.0e9;
    int worst = 0;
    for (int lane = 0; lane < 16; lane++) begin
      configure_lane(lane, FC8G, GEN_FC_FRAMES, -100.0 + 200.0 * ((lane * 7) % 16) / 15.0, lane % 4 != 3);
      generator[lane].gap_min = 6;
      generator[lane].gap_max = 14;
    end
    power_up(1);
    wait_running(16'hFFFF, 8000.0, 1);
    for (int lane = 0; lane < 16; lane++)
      clear_counters(lane);
    #500;
    measuring = 1;
    #65500;
    measuring = 0;

    for (int lane = 0; lane < 16; lane++) begin
      int blocks = last_count[lane] - first_count[lane];
      real figure = (blocks > 0) ? 16.0 * blocks / (last_time[lane] - first_time[lane]) * 1000.0 : 0.0;
      $display("bench: client %0d delivered %0d blocks in %0.1f ns, %0.3f Mchar/s", lane, blocks,
               last_time[lane] - first_time[lane], figure);
      if (blocks < 3400)
        fail($sformatf("client %0d: only %0d blocks between its first and last delivery", lane, blocks));
      if (figure < lowest) begin
        lowest = figure;
        worst = lane;
      end
    end
    $display("FIGURE client_mchar_per_s %0d", int'(lowest + 0.5));
    if (int'(lowest + 0.5) < 850)
      fail($sformatf("client %0d delivers %0.3f Mchar/s, below 850", worst, lowest));

    for (int lane = 0; lane < 16; lane++) begin
      check_identity(lane);
      expect_no_errors(lane, "after the workload");
      expect_read(REG_DROP + 13'(lane), 0);
    end
  endtask

  // COUNTER CARRY
  // Every lane takes 260 code violations and 130 words with two disparity
  // errors, six words apart, which the aligner's error count forgets in
  // between. It then carries fill alone, 7 us at 20% fast and 7 us at 20%
  // slow. CV_COUNT, DE_COUNT, DEL_COUNT and INS_COUNT all pass 255, across
  // the carry into the upper byte, and must read back exactly. Each fill
  // stretch is cut by an R_RDY, so that the egress can count the units of
  // every run.
  task automatic counter_carry();
    logic [31:0] count;
    logic [31:0] deleted [16];
    logic [31:0] inserted [16];
    int seen_deleted [16];
    int seen_inserted [16];
    real start = now();
    bit waiting = 1;
    for (int lane = 0; lane < 16; lane++) begin
      generator[lane].error_spacing = 6;
      generator[lane].cv_requests = 260;
      generator[lane].de_pair_requests = 130;
    end
    while (waiting && now() - start < 20000.0) begin
      #500;
      waiting = 0;
      for (int lane = 0; lane < 16; lane++)
        if (generator[lane].cv_requests != 0 || generator[lane].de_pair_requests != 0)
          waiting = 1;
    end
    #500;
    for (int lane = 0; lane < 16; lane++) begin
      read_lane(lane, CV_COUNT, count);
      if (int'(count) != generator[lane].cv_sent || generator[lane].cv_sent != 260)
        fail($sformatf("lane %0d CV_COUNT %0d, %0d violations sent of 260", lane, count, generator[lane].cv_sent));
      read_lane(lane, DE_COUNT, count);
      if (int'(count) != generator[lane].de_sent || generator[lane].de_sent != 260)
        fail($sformatf("lane %0d DE_COUNT %0d, %0d disparity errors sent of 260", lane, count, generator[lane].de_sent));
      for (int register = LOS_COUNT; register <= UNF_COUNT; register++) begin
        read_lane(lane, register, count);
        if (count != 0)
          fail($sformatf("lane %0d counter %0h reads %0d after dense errors", lane, register, count));
      end
    end

    // fill alone, counted from a settled start
    for (int lane = 0; lane < 16; lane++) begin
      generator[lane].fill_r_rdy = 1;
      generator[lane].set_mode(GEN_FC_FILL);
    end
    #6000;
    for (int lane = 0; lane < 16; lane++) begin
      read_lane(lane, DEL_COUNT, deleted[lane]);
      read_lane(lane, INS_COUNT, inserted[lane]);
      seen_deleted[lane] = scoreboard[lane].deleted_seen();
      seen_inserted[lane] = scoreboard[lane].inserted_seen();
      set_ppm(lane, (lane % 2 == 0) ? 200000.0 : -200000.0);
    end
    #7000;
    for (int lane = 0; lane < 16; lane++)
      set_ppm(lane, (lane % 2 == 0) ? -200000.0 : 200000.0);
    #7000;
    for (int lane = 0; lane < 16; lane++)
      set_ppm(lane, 0.0);
    #3000;
    for (int lane = 0; lane < 16; lane++) begin
      read_lane(lane, DEL_COUNT, deleted[lane]);
      read_lane(lane, INS_COUNT, inserted[lane]);
      expect_no_errors(lane, "on fill 20% off nominal");
    end
    for (int lane = 0; lane < 16; lane++) begin
      seen_deleted[lane] = scoreboard[lane].deleted_seen() - seen_deleted[lane];
      seen_inserted[lane] = scoreboard[lane].inserted_seen() - seen_inserted[lane];
      $display("bench: lane %0d DEL_COUNT %0d INS_COUNT %0d, seen at egress %0d deleted %0d inserted",
               lane, deleted[lane], inserted[lane], seen_deleted[lane], seen_inserted[lane]);
      if (deleted[lane] < 256 || inserted[lane] < 256)
        fail($sformatf("lane %0d deleted %0d and inserted %0d units on fill 20%% fast and slow", lane,
                       deleted[lane], inserted[lane]));
      if (int'(deleted[lane]) > seen_deleted[lane] + 2 || int'(deleted[lane]) < seen_deleted[lane] - 2
          || int'(inserted[lane]) > seen_inserted[lane] + 2 || int'(inserted[lane]) < seen_inserted[lane] - 2)
        fail($sformatf("lane %0d counts %0d deleted and %0d inserted units, the egress shows %0d and %0d",
                       lane, deleted[lane], inserted[lane], seen_deleted[lane], seen_inserted[lane]));
    end
  endtask

  // TEST PROTOCOL MIX
  // Once identified, lane 14 carries 1518-byte frames at the minimum gap
  // (/T/ /R/ and five idle words). A 256-word window then holds five idles
  // at most, too few to declare GbE again, and no miss, so the identity
  // must hold for the six windows that follow. ESCON lanes 0, 6 and 10 open
  // with idle words and lock one character off. Lane 0 then carries a
  // continuous sequence, and lanes 6 and 10 carry frames, whose delimiters
  // arrive beside the K28.5 of an idle.
  task automatic test_protocol_mix();
    int types [16] = '{ESCON, FC2G, FC4G, FC8G, FC2G, GBE, ESCON, FC1G, FC4G, GBE, ESCON, FC1G, FC4G, FC2G, GBE, FC8G};
    int phases [16] = '{4, 0, 0, 0, 0, 0, 3, 0, 0, 0, 8, 0, 0, 0, 0, 0};
    real heavy_end;
    for (int lane = 0; lane < 16; lane++) begin
      gen_mode_e mode = (types[lane] == GBE) ? GEN_GBE_FRAMES : (types[lane] == ESCON) ? GEN_ESCON : GEN_FC_FRAMES;
      if (lane == 0)
        mode = GEN_ESCON_SEQ;
      configure_lane(lane, types[lane], mode, -50.0 + 7.0 * lane, types[lane] == FC8G, phases[lane]);
      generator[lane].ficon = (lane == 4 || lane == 12);
    end
    power_up(0);

    // full-size GbE frames
    wait_running(16'h4000, 30000.0, 1);
    generator[14].frame_min = 1518;
    generator[14].frame_max = 1518;
    generator[14].gap_min = 5;
    generator[14].gap_max = 5;
    heavy_end = now() + 7.0 * 256.0 * NOMINAL_NS[GBE];

    wait_running(16'hBFFF, 70000.0, 1, 16'h4000);
    while (now() < heavy_end) begin
      check_identity(14, 0, "under full-size frames");
      #1000;
    end
    #2000;
    for (int lane = 0; lane < 16; lane++) begin
      check_identity(lane);
      expect_no_errors(lane, "after identification");
      if (scoreboard[lane].blocks_checked == 0)
        fail($sformatf("client %0d: no block checked", lane));
    end
    for (int lane = 0; lane < 16; lane++)
      if (phases[lane] != 0 && swapped_words[lane] == 0)
        fail($sformatf("lane %0d delivered no word with K28.5 in character 1, so it did not lock one character off", lane));
  endtask

  // TEST RATE ADAPT
  // Framed lanes run at 200 ppm and are pushed past a threshold by a short
  // 5% excursion of their clock, which lasts 100 words and moves the fill
  // by five, one word past the threshold. Lanes that carry only fill units
  // run at a larger offset for longer than their overflow time. Half the
  // gaps of fast FC lanes hold only the two fill words that must stay in
  // front of an SOF. Seed 2 gives every lane that ran FC under seed 1 a
  // GbE or ESCON entry and the other way round, mostly in the other
  // direction, so that each lane adapts every unit size across both seeds.
  typedef struct {
    int client_type;
    gen_mode_e mode;
    bit arb;
    real ppm;
    real excursion;
    int idle_phase;
  } adapt_lane_t;

  task automatic test_rate_adapt(int seed);
    adapt_lane_t plan [16] = '{
      '{FC8G, GEN_FC_FRAMES, 1, 200.0, 5.0, 0},
      '{FC8G, GEN_FC_FRAMES, 1, -200.0, -5.0, 0},
      '{FC8G, GEN_FC_LINK_UP, 0, 7500.0, 0.0, 0},
      '{FC8G, GEN_FC_LINK_UP, 1, -7500.0, 0.0, 0},
      '{FC8G, GEN_FC_MIN_GAP, 0, -200.0, -5.0, 0},
      '{ESCON, GEN_ESCON, 0, -100000.0, 0.0, 7},
      '{FC2G, GEN_FC_MIN_GAP, 0, 200.0, 5.0, 0},
      '{FC1G, GEN_FC_FRAMES, 0, -200.0, -5.0, 0},
      '{GBE, GEN_GBE_FRAMES, 0, 200.0, 5.0, 0},
      '{GBE, GEN_GBE_FRAMES, 0, -200.0, -5.0, 0},
      '{GBE, GEN_GBE_AN, 0, 30000.0, 0.0, 0},
      '{GBE, GEN_GBE_AN, 0, -30000.0, 0.0, 0},
      '{ESCON, GEN_ESCON, 0, 100000.0, 0.0, 0},
      '{FC4G, GEN_FC_FRAMES, 0, -200.0, -5.0, 0},
      '{ESCON, GEN_ESCON_SEQ, 0, 100000.0, 0.0, 2},
      '{ESCON, GEN_ESCON_SEQ, 0, -100000.0, 0.0, 9}};
    logic [31:0] deleted [16];
    logic [31:0] inserted [16];
    logic [31:0] deleted_early [16];
    logic [31:0] inserted_early [16];
    int second_plan [16] = '{5, 8, 9, 10, 12, 0, 11, 14, 1, 2, 3, 6, 4, 15, 7, 13};
    adapt_lane_t rotated [16];
    for (int lane = 0; lane < 16; lane++)
      rotated[lane] = plan[(seed == 1) ? lane : second_plan[lane]];
    plan = rotated;
    // Frame sizes are set before configure_lane plans the first frames. A
    // 2 KB frame on a lane 7500 ppm slow would underflow before its EOF.
    for (int lane = 0; lane < 16; lane++) begin
      generator[lane].frame_min = 36;
      generator[lane].frame_max = (seed == 1) ? 400 : 160;
      configure_lane(lane, plan[lane].client_type, plan[lane].mode, plan[lane].ppm, plan[lane].arb, plan[lane].idle_phase);
      generator[lane].frame_max = (seed == 1) ? 400 : 160;
      if (plan[lane].client_type <= FC8G && plan[lane].ppm + plan[lane].excursion * 1.0e4 > 0.0)
        generator[lane].short_gap_percent = 50;
    end
    power_up(1);
    wait_running(16'hFFFF, 6000.0);
    for (int lane = 0; lane < 16; lane++) begin
      read_lane(lane, DEL_COUNT, deleted_early[lane]);
      read_lane(lane, INS_COUNT, inserted_early[lane]);
      clear_counters(lane);
    end
    for (int lane = 0; lane < 16; lane++) begin
      excursion_shift[lane] = plan[lane].excursion / 100.0;
      excursion_end[lane] = now() + 100.0 * rx_period[lane];
    end
    #22000;

    // Both ends are compared once the lanes have settled, because the
    // egress sees a unit up to 2.5 us after the EB drops it, and counts it
    // only once its run has closed. An ESCON idle run can stay open for
    // another 4 us, and a continuous sequence is closed here.
    for (int lane = 0; lane < 16; lane++)
      if (plan[lane].excursion == 0.0) begin
        set_ppm(lane, 0.0);
        if (plan[lane].mode == GEN_ESCON_SEQ)
          generator[lane].next_sequence();
      end
    #6500;
    for (int lane = 0; lane < 16; lane++) begin
      read_lane(lane, DEL_COUNT, deleted[lane]);
      read_lane(lane, INS_COUNT, inserted[lane]);
      deleted[lane] += deleted_early[lane];
      inserted[lane] += inserted_early[lane];
      expect_no_errors(lane, "during rate adaptation");
    end
    for (int lane = 0; lane < 16; lane++) begin
      bit faster = (plan[lane].ppm + plan[lane].excursion * 1.0e4) > 0.0;
      int seen_deleted = scoreboard[lane].deleted_seen();
      int seen_inserted = scoreboard[lane].inserted_seen();
      $display("bench: lane %0d DEL_COUNT %0d INS_COUNT %0d, seen at egress %0d deleted %0d inserted",
               lane, deleted[lane], inserted[lane], seen_deleted, seen_inserted);
      if (faster && (deleted[lane] == 0 || inserted[lane] != 0))
        fail($sformatf("lane %0d runs fast but deleted %0d and inserted %0d units", lane, deleted[lane], inserted[lane]));
      if (!faster && (inserted[lane] == 0 || deleted[lane] != 0))
        fail($sformatf("lane %0d runs slow but deleted %0d and inserted %0d units", lane, deleted[lane], inserted[lane]));
      if (int'(deleted[lane]) > seen_deleted + 2 || int'(deleted[lane]) < seen_deleted - 2
          || int'(inserted[lane]) > seen_inserted + 2 || int'(inserted[lane]) < seen_inserted - 2)
        fail($sformatf("lane %0d counts %0d deleted and %0d inserted units, the egress shows %0d and %0d",
                       lane, deleted[lane], inserted[lane], seen_deleted, seen_inserted));
    end

    // Idle start, locked one character off
    for (int lane = 0; lane < 16; lane++)
      if (plan[lane].idle_phase != 0 && swapped_words[lane] == 0)
        fail($sformatf("lane %0d delivered no word with K28.5 in character 1, so it did not lock one character off", lane));
    for (int lane = 0; lane < 16; lane++)
      check_identity(lane, 1);
  endtask

  // TEST LINE ERRORS
  // The last lane of each quad carries GbE, the others FC.

  // A set that the lane's own checker misses goes out for half a window
  // from the first one sent, so that at most three windows hold a miss. The
  // declared protocol must hold 1.2 windows after that first miss, when one
  // window with a miss has closed.
  task automatic check_first_strike();
    real first [16] = '{default: -1.0};
    bit [15:0] pending = 16'hFFFF;
    while (pending != 0) begin
      for (int lane = 0; lane < 16; lane++)
        if (pending[lane]) begin
          real window = 256.0 * NOMINAL_NS[lane_type[lane]];
          if (first[lane] < 0.0 && generator[lane].foreign_sent > 0)
            first[lane] = now();
          if (first[lane] >= 0.0 && now() > first[lane] + 0.5 * window)
            generator[lane].foreign_sets = 0;
          if (first[lane] >= 0.0 && now() > first[lane] + 1.2 * window) begin
            expect_protocol(lane, PROTOCOL[lane_type[lane]], "1.2 windows after its first miss");
            pending[lane] = 0;
          end
        end
      #20;
    end
  endtask

  task automatic test_line_errors();
    logic [31:0] count;
    logic [31:0] status;
    real released;
    int sent_cv [16];
    int sent_de [16];
    real offset [16];
    int lost [$] = '{0, 1, 2, 6, 8, 9, 10, 12, 13, 14};
    for (int lane = 0; lane < 16; lane++) begin
      int client_type = (lane % 4 == 3) ? GBE : (lane < 8) ? FC8G : FC4G;
      offset[lane] = 30.0 * (lane % 5) - 60.0;
      configure_lane(lane, client_type, client_type == GBE ? GEN_GBE_FRAMES : GEN_FC_FRAMES, offset[lane],
                     client_type == FC8G);
      generator[lane].frame_min = 200;
      generator[lane].frame_max = 600;
      generator[lane].plain_data = 1;
      generator[lane].plan.delete();
      generator[lane].set_phase(lane + 1);
    end
    power_up(0);

    // SYNC ON THE THIRD COMMA
    // The lines carry data words alone until the lanes have left reset, then
    // three GbE idle words at one offset and data again. Lanes take bit phases
    // 1 to 16, so that the commas never arrive on the word boundary.
    released = now();
    #300;
    for (int lane = 0; lane < 16; lane++)
      generator[lane].comma_words = 3;
    #200;

    // Six more idles make at most seven words in sync, one short of a GbE
    // decision, whichever windows they fall in and whichever comma word first
    // carries sync. Each lane gets them right after its check, to keep them
    // in its first window where possible. The data that follows has no
    // comma, so the protocol must stay 0 once the slowest lane has closed
    // its first window. Groups of seven idles then follow every 280 data
    // words, more than a window apart, so each window still holds seven
    // hits at most, and each group meets the hit count at another phase.
    for (int lane = 0; lane < 16; lane++) begin
      read_lane(lane, LANE_STATUS, status);
      if (status[0] || !status[1])
        fail($sformatf("lane %0d LANE_STATUS %08h: no sync after three commas at one offset", lane, status));
      generator[lane].comma_words = 6;
      generator[lane].plain_words = 0;
      generator[lane].idle_group = 7;
    end
    #(released + 256 * NOMINAL_NS[GBE] + 1500.0 - now());
    for (int lane = 0; lane < 16; lane++)
      expect_protocol(lane, 0, "after at most seven idles in sync");
    #(released + 1100 * NOMINAL_NS[GBE] + 1500.0 - now());
    for (int lane = 0; lane < 16; lane++) begin
      expect_protocol(lane, 0, "after groups of seven idles in sync");
      generator[lane].idle_group = 0;
    end
    for (int lane = 0; lane < 16; lane++)
      generator[lane].plain_data = 0;
    force_types();

    wait_running(16'hFFFF, 6000.0);
    for (int lane = 0; lane < 16; lane++)
      clear_counters(lane);

    // isolated violations and disparity errors, words with two, and the
    // four-word pattern, with foreign sets on every lane meanwhile
    wait_protocol(16'h7777, 1, 20000.0, "before the foreign sets");
    wait_protocol(16'h8888, 2, 20000.0, "before the foreign sets");
    for (int lane = 0; lane < 16; lane++) begin
      generator[lane].cv_requests = (lane_type[lane] == FC8G) ? 4 : 2;
      generator[lane].de_requests = (lane_type[lane] == FC8G) ? 4 : 2;
      generator[lane].de_pair_requests = (lane_type[lane] == GBE) ? 1 : 2;
      generator[lane].pattern_requests = (lane_type[lane] == GBE) ? 1 : 2;
      generator[lane].foreign_sets = 1;
    end
    fork
      #8500;
      check_first_strike();
    join
    for (int lane = 0; lane < 16; lane++) begin
      sent_cv[lane] = generator[lane].cv_sent;
      sent_de[lane] = generator[lane].de_sent;
      if (generator[lane].cv_requests != 0 || generator[lane].de_requests != 0 || generator[lane].de_pair_requests != 0
          || generator[lane].pattern_requests != 0 || generator[lane].pattern_bad != 0)
        fail($sformatf("lane %0d: errors still waiting to be sent", lane));
    end
    #500;
    for (int lane = 0; lane < 16; lane++) begin
      read_lane(lane, CV_COUNT, count);
      if (int'(count) != sent_cv[lane])
        fail($sformatf("lane %0d CV_COUNT %0d, %0d violations sent", lane, count, sent_cv[lane]));
      read_lane(lane, DE_COUNT, count);
      if (int'(count) != sent_de[lane])
        fail($sformatf("lane %0d DE_COUNT %0d, %0d disparity errors sent", lane, count, sent_de[lane]));
      for (int register = LOS_COUNT; register <= UNF_COUNT; register++) begin
        read_lane(lane, register, count);
        if (count != 0)
          fail($sformatf("lane %0d counter %0h reads %0d after isolated errors", lane, register, count));
      end
    end

    // Every FC gap of lane 4 opens with a set that no FC entry matches, and
    // lane 5 goes silent for longer than four windows of 256 words.
    generator[4].foreign_sets = 1;
    generator[5].silent = 1;
    scoreboard[5].mark_break(1);
    #1500;
    expect_protocol(4, 1, "after three windows with FC misses");
    read_lane(5, LANE_STATUS, status);
    if (status[1])
      fail($sformatf("lane 5 LANE_STATUS %08h shows sync with its line silent", status));

    // Loss of sync inside a frame, by a bit slip on lanes 0, 1 and 12 and by
    // four bad words on the other FC lanes of the list. The rest of the
    // frame is never sent, so no EOF opens the gap, and the fill words that
    // follow must be tagged once sync returns. The lanes then run 2% (8GFC)
    // or 6% (4GFC) slow, about ten words in 1.5 us, which the buffer can
    // only make up by inserting fill.
    foreach (lost[i])
      read_lane(lost[i], INS_COUNT, count);
    foreach (lost[i]) begin
      int lane = lost[i];
      while (!generator[lane].current.data)
        #1;
      generator[lane].cut_frame();
      if (lane == 0 || lane == 1 || lane == 12) begin
        generator[lane].slip((lane == 1) ? 17 : 3);
        scoreboard[lane].mark_break(1);
      end else begin
        generator[lane].burst_words = 4;
      end
      set_ppm(lane, (lane_type[lane] == FC8G) ? -20000.0 : -60000.0);
    end
    #1500;
    expect_protocol(5, 0, "with its line silent");
    generator[5].silent = 0;
    foreach (lost[i]) begin
      int lane = lost[i];
      set_ppm(lane, offset[lane]);
      read_lane(lane, LOS_COUNT, count);
      if (count != 1)
        fail($sformatf("lane %0d LOS_COUNT %0d after one loss of sync", lane, count));
      if (lane != 0 && lane != 1 && lane != 12) begin
        read_lane(lane, CV_COUNT, count);
        if (count != 4)
          fail($sformatf("lane %0d CV_COUNT %0d after four bad words", lane, count));
      end
      read_lane(lane, INS_COUNT, count);
      if (count == 0)
        fail($sformatf("lane %0d inserted no fill after losing sync inside a frame", lane));
      read_lane(lane, OVF_COUNT, count);
      if (count != 0)
        fail($sformatf("lane %0d OVF_COUNT %0d after losing sync inside a frame", lane, count));
      read_lane(lane, UNF_COUNT, count);
      if (count != 0)
        fail($sformatf("lane %0d UNF_COUNT %0d after losing sync inside a frame", lane, count));
      if (scoreboard[lane].resyncs == 0)
        fail($sformatf("client %0d: the stream never broke off at its loss of sync", lane));
    end

    // A lane that regains sync starts with a clean error count, so two bad
    // words right after it may not take the lane down again. Six rounds of
    // four bad words, then 6 to 16 good ones and two bad ones, move the pair
    // across the point where sync returns. Only the four cause a loss.
    foreach (lost[i])
      for (int gap = 3; gap <= 8; gap++) begin
        generator[lost[i]].script.push_back(-2);
        generator[lost[i]].script.push_back(gap);
        generator[lost[i]].script.push_back(-1);
        generator[lost[i]].script.push_back(12);
      end
    foreach (lost[i])
      while (generator[lost[i]].script.size() != 0)
        #100;
    #300;
    foreach (lost[i]) begin
      read_lane(lost[i], LOS_COUNT, count);
      if (count != 6)
        fail($sformatf("lane %0d LOS_COUNT %0d after six bursts of four bad words", lost[i], count));
      generator[lost[i]].set_mode(GEN_FC_FRAMES);
    end
    expect_protocol(4, 0, "after seven windows with FC misses");
    generator[4].foreign_sets = 0;
    #2500;

    // both lanes identified again
    expect_protocol(4, 1, "once the foreign sets stop");
    expect_protocol(5, 1, "once its line is back");
    expect_no_errors(4, "after the foreign sets");
    read_lane(5, CV_COUNT, count);
    read_lane(5, DE_COUNT, count);
    for (int register = LOS_COUNT; register <= UNF_COUNT; register++) begin
      read_lane(5, register, count);
      if (count != ((register == OVF_COUNT) ? 0 : 1))
        fail($sformatf("lane 5 counter %0h reads %0d after its silent line", register, count));
    end
    if (scoreboard[5].resyncs == 0)
      fail("client 5: the stream never broke off when its line went silent");
    first_window_hits(7, 0);
    first_window_hits(8, 1);

    // Four bad words three good words apart. The error count drops only
    // after four good words in a row, so it reaches four and sync is lost.
    for (int lane = 0; lane < 16; lane++) begin
      read_lane(lane, LOS_COUNT, count);
      generator[lane].script = '{-1, 3, -1, 3, -1, 3, -1, 12};
    end
    foreach (generator[lane])
      while (generator[lane].script.size() != 0)
        #100;
    #300;
    for (int lane = 0; lane < 16; lane++) begin
      read_lane(lane, LOS_COUNT, count);
      if (count != 1)
        fail($sformatf("lane %0d LOS_COUNT %0d after four bad words with three good words between them", lane, count));
    end

    // frames again
    for (int lane = 0; lane < 16; lane++)
      generator[lane].plain_data = 0;
    wait_running(16'hFFFF, 6000.0);
    #1000;
    lock_offset_move();
    idle_before_loss();
    word_phase_faults();
  endtask

  // IDLE CUT BY A LOSS OF SYNC
  // Each FC lane loses sync right after the first word of an Idle, and its
  // buffer then drains to an underflow. That word is no whole fill unit, so
  // it may not be repeated, and nothing else read at a low fill is fill.
  task automatic idle_before_loss();
    logic [31:0] count;
    bit [15:0] lanes = 16'h7777;
    int expected [4] = '{1, 4, 1, 0};
    int register [4] = '{LOS_COUNT, CV_COUNT, UNF_COUNT, INS_COUNT};
    for (int lane = 0; lane < 16; lane++)
      if (lanes[lane]) begin
        clear_counters(lane);
        generator[lane].sync_loss = 1;
      end
    for (int lane = 0; lane < 16; lane++)
      while (lanes[lane] && generator[lane].sync_loss)
        #20;
    #2500;
    for (int lane = 0; lane < 16; lane++)
      if (lanes[lane])
        for (int i = 0; i < 4; i++) begin
          read_lane(lane, register[i], count);
          if (int'(count) != expected[i])
            fail($sformatf("lane %0d counter %0h reads %0d after a loss of sync that cut an Idle, expected %0d", lane,
                           register[i], count, expected[i]));
        end
    wait_running(lanes, 6000.0);
    stale_word_at_release();
  endtask

  // STALE WORD AT AN RX RESET RELEASE
  // The rx clocks are stopped and then stepped one edge at a time, with
  // time for the core side to answer between edges. Every lane is reset
  // while its line carries K28.5 D21.4 words, which the character path
  // still holds when the reset ends. They go on for four edges after the
  // release, and then K28.1 words follow, on which the lane gains sync while
  // no checker counts, and eight FC Idle sets. A checker that took the held
  // K28.5 word as a word in sync would count an FC miss in the first
  // window, and FC must be declared from that window.
  localparam int RESET_EDGES = 9;

  function automatic logic [19:0] encode_word(int lane, char_t first, char_t second);
    logic [9:0] code [2];
    char_t chars [2] = '{first, second};
    for (int i = 0; i < 2; i++) begin
      code[i] = enc_code[generator[lane].rd][chars[i]];
      generator[lane].rd = enc_rd[generator[lane].rd][chars[i]];
    end
    return {code[1], code[0]};
  endfunction

  task automatic stale_word_at_release();
    real longest = 0.0;
    for (int lane = 0; lane < 16; lane++) begin
      stream_paused[lane] = 1;
      scoreboard[lane].mark_break(1);
      rx_running[lane] = 0;
      if (rx_period[lane] > longest)
        longest = rx_period[lane];
    end
    #(longest + 10.0);

    // line words, from the next edge on
    for (int lane = 0; lane < 16; lane++) begin
      generator[lane].plan.delete();
      generator[lane].current_valid = 0;
      generator[lane].bits = '0;
      generator[lane].nbits = 0;
      generator[lane].slipped = 0;
      generator[lane].plain_data = 1;
      line_words[lane].delete();
      repeat (RESET_EDGES + 3)
        line_words[lane].push_back(encode_word(lane, K28_5, dchar(21, 4)));
      repeat (48)
        line_words[lane].push_back(encode_word(lane, K28_1, dchar(10, 2)));
      repeat (8) begin
        line_words[lane].push_back(encode_word(lane, K28_5, dchar(21, 4)));
        line_words[lane].push_back(encode_word(lane, dchar(21, 5), dchar(21, 5)));
      end
    end

    // reset held for RESET_EDGES edges, released with the clock low
    for (int lane = 0; lane < 16; lane++) begin
      rx_rst_n[lane] = 0;
      set_cause(lane, CAUSE_RX_RESET, 1);
    end
    feed(16'hFFFF, RESET_EDGES);
    #20;
    for (int lane = 0; lane < 16; lane++) begin
      rx_rst_n[lane] = 1;
      set_cause(lane, CAUSE_RX_RESET, 0);
    end
    repeat (16) begin
      #20;
      feed(16'hFFFF, 1);
    end
    for (int lane = 0; lane < 16; lane++)
      rx_running[lane] = 1;
    #(400.0 * longest + 500.0);
    for (int lane = 0; lane < 16; lane++)
      expect_protocol(lane, 1, "after a reset released on held K28.5 words and eight FC Idle sets");

    // frames again
    for (int lane = 0; lane < 16; lane++)
      generator[lane].plain_data = 0;
    wait_running(16'hFFFF, 6000.0);
    #1000;
    for (int lane = 0; lane < 16; lane++)
      stream_paused[lane] = 0;
    #2000;
  endtask

  // FC HITS IN THE FIRST WINDOW
  // Each lane is reset while it carries data words alone. The line then
  // sends 48 K28.1 words, on which the lane gains sync, and the given number
  // of FC Idle sets. The lane leaves reset about 25 words after the reset
  // starts, so the idles end near word 45 of its first window. Seven hits
  // are one short of a decision and the protocol must stay 0. Eight
  // declare FC, which holds while only data follows.
  task automatic first_window_hits(int sets, int protocol);
    real longest = 0.0;
    for (int lane = 0; lane < 16; lane++) begin
      generator[lane].plain_data = 1;
      generator[lane].plan.delete();
    end
    #200;
    for (int lane = 0; lane < 16; lane++) begin
      generator[lane].k28_1_words = 48;
      generator[lane].fc_idle_sets = sets;
      rx_reset_after(lane, 0.0);
      if (rx_period[lane] > longest)
        longest = rx_period[lane];
    end
    #(400.0 * longest + 500.0);
    for (int lane = 0; lane < 16; lane++)
      expect_protocol(lane, protocol, $sformatf("after %0d FC Idle sets in the first window", sets));
  endtask

  // WORD PHASE FAULTS
  // Lanes 12 to 14 turn into ESCON lanes, forced to ESCON and 10% or 20%
  // off nominal, while the others take a K28.5 on an odd character in two
  // rounds and lanes 1, 6, 8 and 10 then take code groups in neither
  // column. Lanes 2, 3, 4, 6 and 7 run 3,000 to 5,000 ppm off nominal
  // throughout and last slip by one code group together with the ESCON
  // lanes. GbE frames are kept to 100 words, so that every lane sees a gap
  // within 2 us.
  localparam bit [15:0] ODD_COMMA_LANES = 16'h8FFF;
  localparam bit [15:0] MIXED_LANES = 16'h0542;
  localparam bit [15:0] SLIP_LANES = 16'h00DC;
  localparam bit [15:0] ESCON_LANES = 16'h7000;
  localparam int ODD_COMMA_WORDS = 24;   // clean words before LANE_STATUS must show sync
  localparam real SLIP_SETTLE_NS = 3000.0;
  real escon_started = 0.0;

  task automatic word_phase_faults();
    for (int lane = 3; lane < 16; lane += 4) begin
      generator[lane].frame_min = 64;
      generator[lane].frame_max = 200;
    end
    generator[4].arb_fill = 0;
    set_ppm(2, 5000.0);
    set_ppm(3, 3000.0);
    set_ppm(4, -5000.0);
    set_ppm(6, 4000.0);
    set_ppm(7, -4000.0);
    escon_start();
    for (int round = 0; round < 2; round++) begin
      odd_comma_phase(round);
      odd_comma_sync(0);
      odd_comma_sync(1);
    end
    mixed_column_groups();
    code_group_slip();
    comma_repeat();
  endtask

  // Lanes 12 and 13 carry continuous sequences 20% fast and slow, and lane
  // 14 idles, sequences and frames 10% fast. The lanes are reset before
  // their clock and line change, so that their buffers still read at 4GFC
  // when the reset reaches the assembler.
  task automatic escon_start();
    for (int lane = 0; lane < 16; lane++)
      if (ESCON_LANES[lane])
        rx_reset_after(lane, 0.0);
    #30;
    for (int lane = 0; lane < 16; lane++)
      if (ESCON_LANES[lane]) begin
        lane_type[lane] = ESCON;
        rx_period[lane] = NOMINAL_NS[ESCON] / ((lane == 12) ? 1.2 : (lane == 13) ? 0.8 : 1.1);
        generator[lane].plan.delete();
        generator[lane].set_mode((lane == 14) ? GEN_ESCON : GEN_ESCON_SEQ);
        lane_force[lane] = ESCON;
        cfg_write(lane_address(lane, LANE_CTRL), 32'(ESCON << 1));
        clear_counters(lane);
      end
    escon_started = now();
  endtask

  // ODD COMMA DURING ACQUISITION
  // The aligner follows clause 36, where a comma in the odd position is an
  // invalid code group while the machine acquires. The odd K28.5 may
  // therefore delay sync by a comma or two but no more. Each lane takes it
  // after a loss of sync by four bad words and 40 comma-free words, or as
  // the first comma after an rx reset, held on 80 comma-free words. Each
  // round first moves every lane to its own bit phase, 1 to 13, and fixes
  // the disparity in front of the D3.3, in turn on FC lanes and positive on
  // GbE lanes.
  //
  // A move by exactly one code group leaves every character valid, and the
  // lane then holds sync in the shifted pairing until the odd words of a
  // gap drop it, possibly in the middle of the next case. Four units with a
  // bad code group in every word therefore follow the move at once, so that
  // every lane loses sync there, and the slip break after them covers the
  // realignment. The EB still runs while the lane is in LOSS, so the round
  // waits for sync itself, from 500 ns after the bad words, by when their
  // loss has reached LANE_STATUS.
  int odd_phase [16];

  task automatic odd_comma_phase(int round);
    logic [31:0] status;
    bit [15:0] pending = ODD_COMMA_LANES;
    real start;
    for (int lane = 0; lane < 16; lane++)
      if (ODD_COMMA_LANES[lane]) begin
        odd_phase[lane] = (round == 0) ? 1 + (lane * 5) % 13 : 4 + (lane * 3) % 10;
        generator[lane].set_phase(odd_phase[lane]);
        generator[lane].odd_rd = (lane_type[lane] == GBE) ? 1 : (lane + round) % 2;
        generator[lane].plan.delete();
        generator[lane].script = '{-4};
        scoreboard[lane].mark_break(1);
      end
    foreach (generator[lane])
      while (generator[lane].script.size() != 0)
        #20;
    #500;

    start = now();
    while (pending != 0) begin
      for (int lane = 0; lane < 16; lane++)
        if (pending[lane]) begin
          read_lane(lane, LANE_STATUS, status);
          if (status[1] && status[6] && !status[0])
            pending[lane] = 0;
          else if (now() - start > 6000.0) begin
            fail($sformatf("lane %0d LANE_STATUS %08h 6 us after its move to bit phase %0d: expected sync and running",
                           lane, status, odd_phase[lane]));
            pending[lane] = 0;
          end
        end
      #200;
    end
    #500;
  endtask

  task automatic odd_comma_sync(bit after_reset);
    logic [31:0] status;
    logic [31:0] count;
    int plans [16];
    int commas [16];
    real due [16] = '{default: -1.0};
    bit [15:0] pending = ODD_COMMA_LANES;
    string when [16];
    string cause = "after a loss of sync";
    if (after_reset)
      cause = "that was the first comma after an rx reset";
    for (int lane = 0; lane < 16; lane++)
      if (ODD_COMMA_LANES[lane]) begin
        read_lane(lane, CV_COUNT, count);
        read_lane(lane, LOS_COUNT, count);
      end
    for (int lane = 0; lane < 16; lane++)
      if (ODD_COMMA_LANES[lane]) begin
        when[lane] = $sformatf("%s, at bit phase %0d after RD%s", cause, odd_phase[lane], generator[lane].odd_rd ? "+" : "-");
        plans[lane] = generator[lane].odd_plans;
        commas[lane] = generator[lane].odd_commas_sent;
        generator[lane].odd_bad_words = after_reset ? 0 : 4;
        generator[lane].odd_data_words = after_reset ? 80 : 40;
        generator[lane].odd_comma = 1;
        generator[lane].plan.delete();
      end

    // reset as the comma-free words start
    while (after_reset && pending != 0) begin
      for (int lane = 0; lane < 16; lane++)
        if (pending[lane] && generator[lane].odd_plans != plans[lane]) begin
          rx_reset_after(lane, 0.0);
          pending[lane] = 0;
        end
      #1;
    end

    // sync a few words into the clean stream
    pending = ODD_COMMA_LANES;
    while (pending != 0) begin
      for (int lane = 0; lane < 16; lane++)
        if (pending[lane]) begin
          if (due[lane] < 0.0 && generator[lane].odd_commas_sent != commas[lane])
            due[lane] = now() + ODD_COMMA_WORDS * rx_period[lane] + 100.0;
          if (due[lane] >= 0.0 && now() >= due[lane]) begin
            read_lane(lane, LANE_STATUS, status);
            if (!status[1])
              fail($sformatf("lane %0d LANE_STATUS %08h %0d words after a K28.5 on an odd character %s: no sync",
                             lane, status, ODD_COMMA_WORDS, when[lane]));
            pending[lane] = 0;
          end
        end
      #1;
    end
    #1000;
    for (int lane = 0; lane < 16; lane++)
      if (ODD_COMMA_LANES[lane]) begin
        read_lane(lane, LANE_STATUS, status);
        if (!status[1] || !status[6])
          fail($sformatf("lane %0d LANE_STATUS %08h 1 us after a K28.5 on an odd character %s: expected sync and running",
                         lane, status, when[lane]));
        if (!status[1])
          rx_reset_after(lane, 0.0);
        read_lane(lane, CV_COUNT, count);
        if (count != (after_reset ? 0 : 4))
          fail($sformatf("lane %0d CV_COUNT %0d after %0d bad words and a K28.5 on an odd character", lane, count,
                         after_reset ? 0 : 4));
        if (!after_reset) begin
          read_lane(lane, LOS_COUNT, count);
          if (count != 1)
            fail($sformatf("lane %0d LOS_COUNT %0d after four bad words and a K28.5 on an odd character", lane, count));
        end
      end
    while (rx_resets_pending())
      #10;
    wait_running(ODD_COMMA_LANES, 6000.0);
  endtask

  // VALID SUB-BLOCKS IN NEITHER COLUMN
  // Each lane sends six words with such code groups in frame data, three
  // with two and three with one (see the generator's next_code), and two
  // true disparity errors. The nine groups are code violations only.
  task automatic mixed_column_groups();
    logic [31:0] count;
    int cv [16];
    int de [16];
    bit waiting = 1;
    real start = now();
    for (int lane = 0; lane < 16; lane++)
      if (MIXED_LANES[lane]) begin
        clear_counters(lane);
        cv[lane] = generator[lane].cv_sent;
        de[lane] = generator[lane].de_sent;
        generator[lane].error_spacing = 16;
        generator[lane].mixed_requests = 6;
        generator[lane].de_requests = 2;
      end
    while (waiting && now() - start < 10000.0) begin
      #200;
      waiting = 0;
      for (int lane = 0; lane < 16; lane++)
        if (MIXED_LANES[lane] && (generator[lane].mixed_requests != 0 || generator[lane].de_requests != 0))
          waiting = 1;
    end
    #500;
    for (int lane = 0; lane < 16; lane++)
      if (MIXED_LANES[lane]) begin
        logic [31:0] violations;
        logic [31:0] disparity;
        generator[lane].error_spacing = 64;
        cv[lane] = generator[lane].cv_sent - cv[lane];
        de[lane] = generator[lane].de_sent - de[lane];
        if (generator[lane].mixed_requests != 0 || generator[lane].de_requests != 0 || cv[lane] != 9 || de[lane] != 2)
          fail($sformatf("lane %0d sent %0d groups in neither column and %0d disparity errors of 9 and 2", lane,
                         cv[lane], de[lane]));
        read_lane(lane, CV_COUNT, violations);
        read_lane(lane, DE_COUNT, disparity);
        if (int'(violations) != cv[lane] || int'(disparity) != de[lane])
          fail($sformatf("lane %0d CV_COUNT %0d DE_COUNT %0d after %0d code groups of valid sub-blocks in neither column and %0d disparity errors, expected %0d and %0d",
                         lane, violations, disparity, cv[lane], de[lane], cv[lane], de[lane]));
        read_lane(lane, LOS_COUNT, count);
        if (count != 0)
          fail($sformatf("lane %0d LOS_COUNT %0d after isolated code groups in neither column", lane, count));
      end
  endtask

  // SLIP OF ONE CODE GROUP
  // Lanes 2, 3, 12 and 14 lose a code group and lanes 4, 6, 7 and 13 gain
  // one. An FC or GbE lane then sees its commas in code group 1, which
  // clause 36 takes for invalid code groups in sync, so it must lose sync
  // once, realign and adapt its fill again. The ESCON lanes carry idle
  // words, with a comma in both code groups, and continuous sequences,
  // which arrive as a data character followed by K28.5 after the slip.
  // They must keep sync and their fill units in both word phases. The
  // missing or repeated code group can cost a disparity error or two.
  // The FC and GbE lanes pass valid characters in the shifted pairing
  // until the next gap and only then drop words, so their blocks go
  // unchecked until an rx reset has ended the test.
  task automatic code_group_slip();
    logic [31:0] count;
    logic [31:0] status;
    logic [31:0] deleted;
    logic [31:0] inserted;
    int swapped [16];
    bit [15:0] lanes = SLIP_LANES | ESCON_LANES;
    if (now() < escon_started + 7000.0)
      #(escon_started + 7000.0 - now());

    // ESCON lanes with K28.5 on character 0
    for (int lane = 0; lane < 16; lane++)
      if (ESCON_LANES[lane]) begin
        bit fast = rx_period[lane] < NOMINAL_NS[ESCON];
        read_lane(lane, DEL_COUNT, deleted);
        read_lane(lane, INS_COUNT, inserted);
        $display("bench: lane %0d ESCON %0.0f%% off with K28.5 on character 0: DEL_COUNT %0d INS_COUNT %0d", lane,
                 100.0 * (NOMINAL_NS[ESCON] / rx_period[lane] - 1.0), deleted, inserted);
        if ((fast && deleted == 0) || (!fast && inserted == 0))
          fail($sformatf("lane %0d ESCON %0.0f%% off with K28.5 on character 0: DEL_COUNT %0d INS_COUNT %0d", lane,
                         100.0 * (NOMINAL_NS[ESCON] / rx_period[lane] - 1.0), deleted, inserted));
        for (int register = LOS_COUNT; register <= UNF_COUNT; register++) begin
          read_lane(lane, register, count);
          if (count != 0)
            fail($sformatf("lane %0d ESCON with K28.5 on character 0: counter %0h reads %0d", lane, register, count));
        end
        read_lane(lane, CV_COUNT, count);
        read_lane(lane, DE_COUNT, count);
      end
    for (int lane = 0; lane < 16; lane++)
      if (SLIP_LANES[lane])
        clear_counters(lane);

    // one code group lost or gained at one rx edge
    for (int lane = 0; lane < 16; lane++)
      if (lanes[lane]) begin
        if (lane == 2 || lane == 3 || lane == 12 || lane == 14)
          generator[lane].slip(10);
        else
          generator[lane].stutter(10);
        if (SLIP_LANES[lane])
          stream_paused[lane] = 1;
        else
          scoreboard[lane].mark_break(1);
        swapped[lane] = swapped_words[lane];
      end
    #(SLIP_SETTLE_NS);
    for (int lane = 0; lane < 16; lane++)
      if (SLIP_LANES[lane])
        swapped[lane] = swapped_words[lane];
    #(SLIP_SETTLE_NS);

    // FC and GbE lanes realigned
    for (int lane = 0; lane < 16; lane++)
      if (SLIP_LANES[lane]) begin
        string what = (lane == 2 || lane == 3) ? "lost" : "gained";
        read_lane(lane, LOS_COUNT, count);
        if (count != 1)
          fail($sformatf("lane %0d LOS_COUNT %0d after its line %s one code group, expected one loss of sync and a realignment",
                         lane, count, what));
        read_lane(lane, LANE_STATUS, status);
        if (!status[1] || !status[6])
          fail($sformatf("lane %0d LANE_STATUS %08h after its line %s one code group: expected sync and running", lane,
                         status, what));
        if (swapped_words[lane] != swapped[lane])
          fail($sformatf("lane %0d delivered %0d words with K28.5 in character 1 from %0.0f ns after its line %s one code group",
                         lane, swapped_words[lane] - swapped[lane], SLIP_SETTLE_NS, what));
        read_lane(lane, OVF_COUNT, count);
        if (count != 0)
          fail($sformatf("lane %0d OVF_COUNT %0d after its line %s one code group", lane, count, what));
        read_lane(lane, DEL_COUNT, deleted);
        read_lane(lane, INS_COUNT, inserted);
        if (lane_type[lane] == FC8G && deleted == 0 && inserted == 0)
          fail($sformatf("lane %0d at %0.0f ppm deleted and inserted no fill unit in the %0.0f ns after its line %s one code group",
                         lane, 1.0e6 * (NOMINAL_NS[FC8G] / rx_period[lane] - 1.0), 2.0 * SLIP_SETTLE_NS, what));
      end

    // ESCON lanes in the other word phase
    for (int lane = 0; lane < 16; lane++)
      if (ESCON_LANES[lane]) begin
        bit fast = rx_period[lane] < NOMINAL_NS[ESCON];
        logic [31:0] violations;
        logic [31:0] disparity;
        read_lane(lane, LANE_STATUS, status);
        if (!status[1] || !status[6])
          fail($sformatf("lane %0d ESCON LANE_STATUS %08h after a slip of one code group: expected sync and running", lane,
                         status));
        read_lane(lane, DEL_COUNT, deleted);
        read_lane(lane, INS_COUNT, inserted);
        $display("bench: lane %0d ESCON %0.0f%% off after a slip of one code group: DEL_COUNT %0d INS_COUNT %0d", lane,
                 100.0 * (NOMINAL_NS[ESCON] / rx_period[lane] - 1.0), deleted, inserted);
        if ((fast && deleted == 0) || (!fast && inserted == 0))
          fail($sformatf("lane %0d ESCON %0.0f%% off after a slip of one code group: DEL_COUNT %0d INS_COUNT %0d", lane,
                         100.0 * (NOMINAL_NS[ESCON] / rx_period[lane] - 1.0), deleted, inserted));
        for (int register = LOS_COUNT; register <= UNF_COUNT; register++) begin
          read_lane(lane, register, count);
          if (count != 0)
            fail($sformatf("lane %0d ESCON after a slip of one code group: counter %0h reads %0d", lane, register, count));
        end
        read_lane(lane, CV_COUNT, violations);
        read_lane(lane, DE_COUNT, disparity);
        if (violations + disparity > 2)
          fail($sformatf("lane %0d ESCON after a slip of one code group: CV_COUNT %0d DE_COUNT %0d, at most two bad characters",
                         lane, violations, disparity));
        if (lane != 14 && swapped_words[lane] == swapped[lane])
          fail($sformatf("lane %0d ESCON delivered no word with K28.5 in character 1 after a slip of one code group", lane));
      end

    // FC and GbE lanes back at their own rate
    for (int lane = 0; lane < 16; lane++)
      if (SLIP_LANES[lane]) begin
        set_ppm(lane, 30.0 * (lane % 5) - 60.0);
        rx_reset_after(lane, 0.0);
      end
    while (rx_resets_pending())
      #10;
    wait_running(SLIP_LANES, 6000.0);
    for (int lane = 0; lane < 16; lane++)
      if (SLIP_LANES[lane])
        stream_paused[lane] = 0;
    #1000;
  endtask

  // K28.5 SENT TWICE
  // Each FC lane sends the code group of one K28.5 twice, at the start of a
  // fill word, as a slip that gains a code group at a comma would. The
  // aligner sees one word with a comma in both code groups, the second one
  // a disparity error, and then its commas in code group 1. Only two such
  // words in a row free the word phase, so the odd words are bad words and
  // the lane must lose sync once and realign. Blocks go unchecked until an
  // rx reset has ended the test, as for a slip of one code group.
  localparam bit [15:0] REPEAT_LANES = 16'h0777;
  localparam real REPEAT_SETTLE_NS = 2500.0;

  task automatic comma_repeat();
    logic [31:0] count;
    logic [31:0] status;
    int swapped [16];
    int expected [3] = '{0, 1, 1};
    int register [3] = '{CV_COUNT, DE_COUNT, LOS_COUNT};
    for (int lane = 0; lane < 16; lane++)
      if (REPEAT_LANES[lane]) begin
        clear_counters(lane);
        stream_paused[lane] = 1;
        generator[lane].comma_repeats = 1;
      end
    for (int lane = 0; lane < 16; lane++)
      while (REPEAT_LANES[lane] && generator[lane].comma_repeats != 0)
        #20;
    #(REPEAT_SETTLE_NS);
    for (int lane = 0; lane < 16; lane++)
      swapped[lane] = swapped_words[lane];
    #500;

    for (int lane = 0; lane < 16; lane++)
      if (REPEAT_LANES[lane]) begin
        for (int i = 0; i < 3; i++) begin
          read_lane(lane, register[i], count);
          if (int'(count) != expected[i])
            fail($sformatf("lane %0d counter %0h reads %0d after one K28.5 sent twice and odd commas, expected %0d", lane,
                           register[i], count, expected[i]));
        end
        read_lane(lane, LANE_STATUS, status);
        if (!status[1] || !status[6])
          fail($sformatf("lane %0d LANE_STATUS %08h after one K28.5 sent twice: expected sync and running", lane, status));
        if (swapped_words[lane] != swapped[lane])
          fail($sformatf("lane %0d delivered %0d words with K28.5 in character 1 from %0.0f ns after one K28.5 sent twice",
                         lane, swapped_words[lane] - swapped[lane], REPEAT_SETTLE_NS));
      end

    for (int lane = 0; lane < 16; lane++)
      if (REPEAT_LANES[lane])
        rx_reset_after(lane, 0.0);
    while (rx_resets_pending())
      #10;
    wait_running(REPEAT_LANES, 6000.0);
    for (int lane = 0; lane < 16; lane++)
      if (REPEAT_LANES[lane])
        stream_paused[lane] = 0;
    #1000;
  endtask

  // TEST RESETS
  task automatic test_resets();
    logic [31:0] status;
    int types [16] = '{FC8G, FC4G, FC8G, FC2G, FC1G, FC8G, FC8G, FC2G, FC4G, FC8G, FC2G, FC4G, GBE, FC1G, ESCON, FC4G};
    for (int lane = 0; lane < 16; lane++) begin
      gen_mode_e mode = (types[lane] == GBE) ? GEN_GBE_FRAMES : (types[lane] == ESCON) ? GEN_ESCON : GEN_FC_FRAMES;
      configure_lane(lane, types[lane], mode, 11.0 * lane - 80.0, types[lane] == FC8G);
    end
    power_up(1);
    wait_running(16'hFFFF, 6000.0);
    #1000;

    // stopped rx clock on lane 9, left stopped during the next steps
    rx_running[9] = 0;
    set_cause(9, CAUSE_CLOCK, 1);

    // rx reset of one lane, and of the ESCON lane, at their minimum lengths
    #($urandom_range(0, 999) / 1000.0 * 2.35);
    rx_reset(5);
    read_lane(5, LANE_STATUS, status);
    #3000;
    rx_reset(14);
    read_lane(14, LANE_STATUS, status);

    // one-write lane reset, status read right after its response
    write_lane_ctrl(6, 1);
    read_lane(6, LANE_STATUS, status);
    if (!status[0] || status[6])
      fail($sformatf("lane 6 LANE_STATUS %08h after lane_reset = 1", status));
    write_lane_ctrl(6, 0);
    read_lane(6, LANE_STATUS, status);
    wait_running(16'hFDFF, 6000.0);

    // lane 9 is down and stays down, the rest run on
    #6000;
    read_lane(9, LANE_STATUS, status);
    if (!status[0] || status[6] || !status[7])
      fail($sformatf("lane 9 with its rx_clk stopped: LANE_STATUS %08h, expected in reset, not running, with clock_stopped", status));
    for (int lane = 0; lane < 16; lane++)
      if (lane != 5 && lane != 6 && lane != 9 && lane != 14 && scoreboard[lane].resyncs != 0)
        fail($sformatf("client %0d broke off during another lane's reset", lane));

    // core reset in mid-traffic, and again with core_clk stopped
    core_reset(8, 0);
    expect_cleared("right after the core reset");
    force_types();
    wait_running(16'hFDFF, 6000.0);
    #500;
    core_reset(8, 1);
    force_types();
    wait_running(16'hFDFF, 6000.0);
    read_lane(9, LANE_STATUS, status);
    if (!status[0])
      fail($sformatf("lane 9 left reset with its rx_clk stopped: LANE_STATUS %08h", status));

    // The core reset cleared every counter, and a clean restart adds no
    // error and, starting from half the depth, no fill unit.
    for (int lane = 0; lane < 16; lane++)
      for (int register = CV_COUNT; register <= INS_COUNT; register++) begin
        logic [31:0] count;
        read_lane(lane, register, count);
        if (count != 0)
          fail($sformatf("lane %0d counter %0h reads %0d after the core reset", lane, register, count));
      end

    // lane 9 comes back with its clock
    rx_running[9] = 1;
    set_cause(9, CAUSE_CLOCK, 0);
    wait_running(16'hFFFF, 12000.0);
    for (int lane = 0; lane < 16; lane++)
      clear_counters(lane);
    #2000;
    for (int lane = 0; lane < 16; lane++)
      expect_no_errors(lane, "after the resets");
    stop_every_clock();

    // lane 0 alone from here on, 8GFC on fill
    for (int lane = 1; lane < 16; lane++) begin
      write_lane_ctrl(lane, 1);
      rx_running[lane] = 0;
      set_cause(lane, CAUSE_CLOCK, 1);
    end
    generator[0].set_mode(GEN_FC_MIN_GAP);
    drain_sweep();
    generator[0].set_mode(GEN_FC_FILL);
    config_sweep(0.0, 0, 0);
    config_sweep(200000.0, 0, 1);
    config_sweep(0.0, 1, 1);
    config_sweep(200000.0, 1, 0);
    wait_sweep();
  endtask

  // BLOCKS LEFT AFTER AN RX RESET
  // Frames with the shortest gap leave few blocks of fill alone, so nearly
  // every block tells which side of the reset it came from. With eg_ready at 1 the
  // count is checked against the settled bound. Behind eg_ready at 0 the
  // egress holds 8 blocks of lane 0 once its buffer holds any, and the
  // buffer holds BUF_LEVEL_0, read after the last block the arbiter can take
  // has reached it. Exactly those must leave before the first block sent
  // after the release.
  //
  // On full-size frames lane 0 wrote nothing to its EB for over 3 us after
  // an rx reset, so the steps and the stall never saw a block of it. Each
  // step now waits for its first block after the release, and the frames
  // are kept to 400 bytes to make that wait short.
  task automatic drain_sweep();
    logic [31:0] level;
    int expected;
    generator[0].frame_max = 400;
    for (int step = 0; step < 8; step++) begin
      #(2.35 * step + 5.0);
      rx_reset(0);
      wait_delivering(0, 4000.0);
      #400;
    end

    // A block of fill alone that fits the stream after the release is not
    // counted, which would also drop such blocks from before it. The line
    // therefore carries data words without commas from the reset on, so the
    // lane cannot regain sync and nothing sent after the release matches
    // fill. Client 0's slot comes once in 16 cycles, so the 41 blocks that
    // can wait leave within 700 ns.
    eg_ready_percent = 0;
    #300;
    generator[0].plan.delete();
    generator[0].plain_data = 1;
    rx_reset_after(0, 0.0);
    #12;
    cfg_read(REG_LEVEL, level);
    if (level[5:0] == 0)
      fail("client 0: no block buffered behind eg_ready 0 at its rx reset, so the egress content is unknown");
    expected = 8 + int'(level[5:0]);
    drain_allowed[0] = expected;
    while (reset_pending[0] != 0)
      #10;
    #300;
    eg_ready_percent = 100;
    #700;
    $display("bench: client 0 reset behind eg_ready 0 with %0d blocks buffered, %0d from before it left afterwards",
             level[5:0], drain_seen[0]);
    if (!drain_open[0] || drain_seen[0] != expected)
      fail($sformatf("client 0: %0d blocks from before the reset left egress after it, expected %0d (8 in the egress, %0d buffered)%s",
                     drain_seen[0], expected, level[5:0], drain_open[0] ? "" : ", and a block sent after the release came"));
    generator[0].plain_data = 0;
    wait_delivering(0, 4000.0);
    #200;
  endtask

  // The first block sent after the latest release has left egress
  task automatic wait_delivering(int lane, real timeout_ns);
    real start = now();
    while (drain_open[lane] && now() - start < timeout_ns)
      #20;
    if (drain_open[lane])
      fail($sformatf("client %0d delivered no block sent after its reset within %0.0f ns", lane, timeout_ns));
  endtask

  // CONFIGURATION ACROSS AN RX RESET
  // Each trial writes LANE_CTRL of lane 0 once, at an offset from the fall
  // of its rx_rst_n that grows by 1 ns from trial to trial, so that over a
  // pass the access cycle takes every core cycle from before the reset to
  // after the lane is up again. With hold the write also sets lane_reset,
  // which a second write clears after the rx reset. The type alternates
  // between 7 (automatic) and 8GFC. On 8GFC 20% fast, the buffer overflows
  // within 200 ns of running unless the rx side deletes FC fill, so an rx
  // side left without the forced type shows in OVF_COUNT and the scoreboard.
  task automatic config_sweep(real ppm, bit hold, bit parity);
    logic [31:0] status;
    logic [31:0] count;
    string note = "";
    if (hold)
      note = " with lane_reset";
    set_ppm(0, ppm);
    clear_counters(0);
    for (int offset = -30; offset <= 42; offset++) begin
      int value = ((offset + int'(parity)) % 2 == 0) ? FC8G : 7;
      fork
        begin
          if (offset > 0)
            #(offset);
          if (hold)
            set_cause(0, CAUSE_LANE_RESET, 1);
          cfg_write(lane_address(0, LANE_CTRL), 32'((value << 1) | int'(hold)));
          if (drain_pending[0])
            open_drain(0);
        end
        begin
          if (offset < 0)
            #(-offset);
          rx_reset(0);
        end
      join
      lane_force[0] = value;
      if (hold)
        write_lane_ctrl(0, 0);
      if (value == 7)
        lane_force[0] = 0;
      if (value == FC8G) begin
        #((ppm != 0.0) ? 300 : 100);
        read_lane(0, LANE_STATUS, status);
        if (status[0] || !status[6] || int'(status[5:2]) != 8 + FC8G)
          fail($sformatf("lane 0 LANE_STATUS %08h after 8GFC written %0d ns from its rx reset%s: expected running, forced 8GFC",
                         status, offset, note));
      end else begin
        read_lane(0, LANE_STATUS, status);
        if (int'(status[5:2]) != 0 || status[6])
          fail($sformatf("lane 0 LANE_STATUS %08h after type 7 written %0d ns from its rx reset%s: expected automatic, no type, not running",
                         status, offset, note));
      end
    end
    for (int register = OVF_COUNT; register <= UNF_COUNT; register++) begin
      read_lane(0, register, count);
      if (count != 0)
        fail($sformatf("lane 0 counter %0h reads %0d after the configuration sweep at %0.0f ppm%s", register, count, ppm,
                       note));
    end
    read_lane(0, DEL_COUNT, count);
    $display("bench: configuration sweep at %0.0f ppm%s ending at %0.0f ns: %0d fill units deleted", ppm, note, now(), count);
    if (ppm > 0.0 && count == 0)
      fail($sformatf("lane 0 deleted no fill unit in the configuration sweep at %0.0f ppm", ppm));
  endtask

  // CAUSES IN WAIT
  // Lane 0 is held down by lane_reset, its rx_clk is stopped in HOLD, and a
  // LANE_CTRL write releases it, so the core side stays in WAIT until the
  // clock returns. A second cause then lands at a set cycle from the release
  // and must wait there. LANE_STATUS [0] must read 1 while it waits, and the
  // lane must run and deliver once the clock is back. By the reset table
  // the lane's core side enters DOWN on the second or third edge after
  // core_rst_n falls (the quad's input register, then at most one stage
  // more). A fall just after edge E0 - 2 + offset, where edge E0 ends DOWN,
  // therefore reaches the lane in cycle offset or offset + 1 of WAIT. A fall
  // one edge earlier could still meet DOWN and is left out. The second
  // write comes at the closest spacing the link allows and 1 to 3 cycles
  // later.
  localparam int RELEASE_EDGES = 8;     // write taken to the edge that ends DOWN (the interface, Register bus timing)

  function automatic cfg_word_t lane_ctrl_word(int lane, bit hold);
    return '{data: 32'((lane_force[lane] << 1) | int'(hold)), last: 1'b1};
  endfunction

  // Queues a LANE_CTRL write, taken at cycle at or as soon as the link is
  // free if at is 0, and returns the cycle of its last word.
  task automatic lane_ctrl_at(int lane, bit hold, longint at, output longint taken);
    longint previous = request_done_cycle;
    if (at != 0)
      while (cycle < at - 3)
        next_cycle();
    request_queue.push_back('{data: header(2'b10, next_tag, lane_address(lane, LANE_CTRL)), last: 1'b0});
    request_queue.push_back(lane_ctrl_word(lane, hold));
    next_tag++;
    do
      next_cycle();
    while (request_done_cycle == previous && core_rst_n);
    taken = request_done_cycle;
    if (at != 0 && taken != at)
      fail($sformatf("lane %0d LANE_CTRL write taken at cycle %0d, the bench aimed at %0d", lane, taken, at));
  endtask

  task automatic collect_responses(int packets);
    longint start = cycle;
    while (packets > 0 && cycle - start < 200) begin
      next_cycle();
      while (response_queue.size() > 0)
        if (response_queue.pop_front().last)
          packets--;
    end
    if (packets > 0)
      fail($sformatf("%0d LANE_CTRL responses missing in the WAIT sweep", packets));
  endtask

  // Holds lane 0 down, stops its clock in HOLD and releases it
  task automatic release_stopped(output longint released);
    longint taken;
    write_lane_ctrl(0, 1);
    #100;
    rx_running[0] = 0;
    #10;
    lane_ctrl_at(0, 0, 0, taken);
    released = taken + RELEASE_EDGES;
  endtask

  task automatic expect_waiting(string cause);
    logic [31:0] status;
    read_lane(0, LANE_STATUS, status);
    if (!status[0] || status[6])
      fail($sformatf("lane 0 LANE_STATUS %08h with %s waiting in WAIT: expected [0] set, not running", status, cause));
  endtask

  task automatic wait_sweep();
    longint released;
    longint taken;
    int     spacing = 0;
    int     cycles [$];
    // frames with the shortest gap, so that a block after each release is
    // known as one
    set_ppm(0, 0.0);
    generator[0].set_mode(GEN_FC_MIN_GAP);
    lane_force[0] = FC8G;
    write_lane_ctrl(0, 0);
    wait_running(16'h0001, 3000.0, 1);

    // core reset
    for (int offset = 1; offset <= 4; offset++) begin
      release_stopped(released);
      while (cycle < released - 2 + offset)
        next_cycle();
      assert_core_reset();
      repeat (8)
        @(posedge core_clk);
      release_first_read();
      set_cause(0, CAUSE_LANE_RESET, 0);
      lane_force[0] = 0;
      expect_waiting($sformatf("a core reset from cycle %0d or %0d after the release", offset, offset + 1));
      lane_force[0] = FC8G;
      cfg_write(lane_address(0, LANE_CTRL), 32'(FC8G << 1));
      rx_running[0] = 1;
      wait_running(16'h0001, 3000.0, 1);
      wait_delivering(0, 4000.0);
      if (drain_open[0])
        return;
    end

    // second LANE_CTRL write
    for (int extra = 0; extra < 4; extra++) begin
      release_stopped(released);
      lane_ctrl_at(0, 1, (extra == 0) ? 0 : released - RELEASE_EDGES + spacing + extra, taken);
      if (extra == 0)
        spacing = int'(taken - released + RELEASE_EDGES);
      cycles.push_back(int'(taken - released + RELEASE_EDGES));
      collect_responses(2);
      expect_waiting($sformatf("lane_reset written %0d cycles after the release", taken - released + RELEASE_EDGES));
      rx_running[0] = 1;
      #100;
      write_lane_ctrl(0, 0);
      wait_running(16'h0001, 3000.0, 1);
      wait_delivering(0, 4000.0);
      if (drain_open[0])
        return;
    end
    #500;
    $display("bench: WAIT sweep ending at %0.0f ns, lane_reset in cycles %p after the release", now(), cycles);
  endtask

  // STOPPED CLOCK ON EVERY LANE
  // Every lane must have a valid rate before its clock stops, because only
  // then is a window without words a cause. Two windows of 4.096 us, the
  // second free of words, fit in 9 us. The EB of a lane held down this way
  // never sees the rx side's reset, and must still not show itself running.
  task automatic stop_every_clock();
    logic [31:0] status;
    bit [15:0] pending = 16'hFFFF;
    real start = now();
    while (pending != 0 && now() - start < 10000.0) begin
      for (int lane = 0; lane < 16; lane++)
        if (pending[lane]) begin
          read_lane(lane, RATE_COUNT, status);
          if (status[12])
            pending[lane] = 0;
        end
      #200;
    end
    if (pending != 0)
      fail($sformatf("lanes %04h without a valid rate 10 us after the resets", pending));

    // stop at staggered phases
    for (int lane = 0; lane < 16; lane++) begin
      rx_running[lane] = 0;
      set_cause(lane, CAUSE_CLOCK, 1);
      #0.61;
    end
    #9000;
    for (int lane = 0; lane < 16; lane++) begin
      read_lane(lane, LANE_STATUS, status);
      if (!status[0] || status[6] || !status[7])
        fail($sformatf("lane %0d with its rx_clk stopped: LANE_STATUS %08h, expected in reset, not running, clock_stopped",
                       lane, status));
    end

    for (int lane = 0; lane < 16; lane++) begin
      rx_running[lane] = 1;
      set_cause(lane, CAUSE_CLOCK, 0);
    end
    wait_running(16'hFFFF, 12000.0);
    for (int lane = 0; lane < 16; lane++) begin
      read_lane(lane, LANE_STATUS, status);
      if (status[7])
        fail($sformatf("lane %0d LANE_STATUS %08h running again with clock_stopped still set", lane, status));
      clear_counters(lane);
    end
    #2000;
    for (int lane = 0; lane < 16; lane++)
      expect_no_errors(lane, "after every rx_clk stopped");
  endtask

  // TEST RESET STRESS
  // Offsets step by a fraction of a cycle from lane to lane and round to
  // round, so that together they cover a reset handshake and a status
  // transfer.
  task automatic test_reset_stress();
    for (int lane = 0; lane < 16; lane++) begin
      int client_type = (lane == 14) ? GBE : (lane == 15) ? ESCON : (lane >= 8) ? FC2G + lane % 2 : FC8G;
      configure_lane(lane, client_type, GEN_RANDOM, 9.0 * lane - 70.0, client_type == FC8G);
    end
    clocks_started = 1;
    #300;
    for (int lane = 0; lane < 16; lane++) begin
      generator[lane].set_mode(lane == 14 ? GEN_GBE_FRAMES : lane == 15 ? GEN_ESCON : GEN_FC_FRAMES);
      generator[lane].slip($urandom_range(0, 19));
    end
    power_up(1, 1);
    wait_running(16'hFFFF, 6000.0);

    // second rx reset at a growing offset after the first one ends
    for (int round = 0; round < 2; round++) begin
      for (int lane = 0; lane < 16; lane++)
        rx_reset_after(lane, 0.0, (lane < 14) ? (round * 14 + lane) * rx_period[lane] / 2.4 : (round * 2 + lane - 13) * rx_period[lane] / 2.0);
      while (rx_resets_pending())
        #10;
      wait_running(16'hFFFF, 6000.0);
    end

    // core reset against rx resets spread over one handshake
    for (int lane = 0; lane < 16; lane++)
      rx_reset_after(lane, lane * 2.1);
    #12.3;
    assert_core_reset();
    repeat (8)
      @(posedge core_clk);
    release_first_read();
    while (rx_resets_pending())
      #10;
    force_types();
    wait_running(16'hFFFF, 6000.0);

    // rx resets spread across running status transfers
    for (int round = 0; round < 1; round++) begin
      for (int lane = 0; lane < 16; lane++)
        rx_reset_after(lane, lane * 1.37);
      while (rx_resets_pending())
        #10;
      wait_running(16'hFFFF, 6000.0);
    end

    // lane resets by register against rx resets
    for (int lane = 0; lane < 4; lane++) begin
      rx_reset_after(lane, lane * 3.0);
      write_lane_ctrl(lane, 1);
      write_lane_ctrl(lane, 0);
    end
    while (rx_resets_pending())
      #10;

    // all resets together
    #($urandom_range(0, 999) / 1000.0);
    for (int lane = 0; lane < 16; lane++)
      rx_reset_after(lane, 0.0);
    assert_core_reset();
    repeat (8)
      @(posedge core_clk);
    release_first_read();
    while (rx_resets_pending())
      #10;
    force_types();
    wait_running(16'hFFFF, 6000.0);

    for (int lane = 0; lane < 16; lane++)
      clear_counters(lane);
    #2500;
    for (int lane = 0; lane < 16; lane++) begin
      expect_no_errors(lane, "after the reset sweep");
      if (scoreboard[lane].blocks_checked == 0)
        fail($sformatf("client %0d: no block checked", lane));
    end
  endtask

  // TEST CONFIG LINK
  logic [31:0] scratch = '0;

  task automatic send_bad(cfg_word_t words [$], logic [1:0] status);
    cfg_word_t response [$];
    cfg_exchange(words, response);
    cfg_check_header(response, words[0].data, status, 1);
    expect_read(REG_SCRATCH, scratch);
    scratch = $urandom;
    cfg_write(REG_SCRATCH, scratch);
  endtask

  localparam bit [15:0] POSITIVE_LANES = 16'h1842;
  localparam bit [15:0] NEGATIVE_LANES = 16'h2184;

  task automatic test_config_link();
    logic [31:0] data;
    logic [31:0] first;
    int errors = 0;
    bit fast;
    longint blocks_before;
    real start;

    // Lanes 1, 6, 11 and 12 carry fill alone on a line that starts at
    // positive running disparity. Every K28.5 they see is then the RD+ form
    // (1100000). Lanes 2, 7, 8 and 13 carry fill alone from negative
    // disparity and see only the RD- form (0011111).
    for (int lane = 0; lane < 16; lane++) begin
      fast = (lane % 5 == 0) || lane == 3;
      if (lane == 9) begin
        configure_lane(lane, GBE, GEN_GBE_FRAMES, 12.0 * lane - 90.0);
      end else if (POSITIVE_LANES[lane] || NEGATIVE_LANES[lane]) begin
        generator[lane].rd = POSITIVE_LANES[lane];
        configure_lane(lane, FC2G, GEN_FC_FILL, 12.0 * lane - 90.0);
      end else begin
        configure_lane(lane, fast ? FC8G : FC2G, GEN_FC_FRAMES, 12.0 * lane - 90.0, fast);
      end
      generator[lane].frame_max = 400;
    end
    power_up(1);

    // Lane 9 carries GbE but is forced to 1GFC, which is read 15% slower
    // and has no fill unit in GbE traffic. Its buffer overflows and
    // re-centres about every 1.7 us, and its stream loses words.
    lane_force[9] = FC1G;
    scoreboard[9].drops_allowed = 1;
    scoreboard[9].drop_garbage = 16;
    cfg_write(lane_address(9, LANE_CTRL), 32'(FC1G << 1));

    // global registers
    expect_read(REG_ID, 32'h5CFE_0100);
    expect_read(REG_SCRATCH, 0);
    cfg_write(REG_SCRATCH, 32'hA5A5_5A5A);
    expect_read(REG_SCRATCH, 32'hA5A5_5A5A);
    cfg_write(REG_ID, 32'h0);
    expect_read(REG_ID, 32'h5CFE_0100);
    expect_read(REG_CFG_ERR, 0);
    cfg_write(REG_LEVEL + 13'd3, 32'h3F);
    for (int quad = 0; quad < 4; quad++) begin
      expect_read(13'h1100 | 13'(quad << 10), 32'h0000_0004 | (EB_DEPTH << 8));
      cfg_write(13'h1100 | 13'(quad << 10), 32'h0);
      expect_read(13'h1100 | 13'(quad << 10), 32'h0000_0004 | (EB_DEPTH << 8));
      cfg_write(13'h1201 | 13'(quad << 10), 32'hFFFF_FFFF);
      expect_read(13'h1201 | 13'(quad << 10), 0);
      expect_read(13'h13FF | 13'(quad << 10), 0);
    end
    wait_running(16'hFFFF, 6000.0);
    for (int lane = 0; lane < 16; lane++)
      clear_counters(lane);

    // lane registers
    for (int lane = 0; lane < 16; lane += 5) begin
      expect_read(lane_address(lane, LANE_CTRL), 32'(FC8G << 1));
      cfg_write(lane_address(lane, LANE_STATUS), 32'hFFFF_FFFF);
      read_lane(lane, LANE_STATUS, data);
      if (data[31:17] != 0 || data[4:2] != 3'(FC8G) || !data[5] || !data[6])
        fail($sformatf("lane %0d LANE_STATUS %08h", lane, data));
      expect_read(lane_address(lane, 13'h0B), 0);
      expect_read(lane_address(lane, 13'h3F), 0);
      cfg_write(lane_address(lane, CV_COUNT), 32'h1234);
      expect_read(lane_address(lane, CV_COUNT), 0);
    end

    // malformed packets, each followed by good ones
    scratch = 32'h600D_0001;
    cfg_write(REG_SCRATCH, scratch);
    send_bad('{'{header(2'b00, 8'h21, REG_SCRATCH), 1'b1}}, 2'b10);
    send_bad('{'{header(2'b11, 8'h22, REG_SCRATCH), 1'b0}, '{32'h1, 1'b0}, '{32'h2, 1'b1}}, 2'b10);
    send_bad('{'{header(2'b10, 8'h23, REG_SCRATCH), 1'b1}}, 2'b01);
    send_bad('{'{header(2'b01, 8'h24, REG_SCRATCH), 1'b0}, '{32'h0, 1'b1}}, 2'b01);
    send_bad('{'{header(2'b10, 8'h25, REG_SCRATCH), 1'b0}, '{32'hBAD0_0001, 1'b0}, '{32'hBAD0_0002, 1'b1}}, 2'b01);
    send_bad('{'{header(2'b01, 8'h26, 13'h004), 1'b1}}, 2'b11);
    send_bad('{'{header(2'b10, 8'h27, 13'h030), 1'b0}, '{32'hBAD0_0003, 1'b1}}, 2'b11);
    send_bad('{'{header(2'b01, 8'h28, 13'h0FFF), 1'b1}}, 2'b11);
    send_bad('{'{header(2'b00, 8'h29, 13'h005), 1'b0}, '{32'h0, 1'b1}}, 2'b10);
    send_bad('{'{header(2'b10, 8'h2A, 13'h005), 1'b1}}, 2'b01);
    send_bad('{'{header(2'b01, 8'h2B, REG_CFG_ERR), 1'b0}, '{32'h0, 1'b1}}, 2'b01);
    errors = 11;
    expect_read(REG_CFG_ERR, 32'(errors));
    expect_read(REG_CFG_ERR, 0);

    // back-pressure on responses and gaps in requests
    response_ready_percent = 30;
    request_gap_percent = 30;
    for (int i = 0; i < 40; i++) begin
      int lane = $urandom_range(0, 15);
      scratch = $urandom;
      cfg_write(REG_SCRATCH, scratch);
      expect_read(REG_SCRATCH, scratch);
      expect_read(lane_address(lane, LANE_CTRL), 32'(lane_force[lane] << 1));
      if (i % 8 == 0)
        send_bad('{'{header(2'b11, 8'h30, REG_SCRATCH), 1'b1}}, 2'b10);
    end
    expect_read(REG_CFG_ERR, 5);
    response_ready_percent = 100;
    request_gap_percent = 0;

    // clear on read, with the egress held so that the count is exact
    eg_ready_percent = 0;
    repeat (40)
      @(posedge core_clk);
    cfg_read(REG_EG_BLOCKS, data);
    expect_read(REG_EG_BLOCKS, 0);
    blocks_before = delivered_total;
    eg_ready_percent = 100;
    #1500;
    eg_ready_percent = 0;
    repeat (40)
      @(posedge core_clk);
    expect_read(REG_EG_BLOCKS, 32'(delivered_total - blocks_before));
    expect_read(REG_EG_BLOCKS, 0);
    eg_ready_percent = 100;

    // lane 9 back at its own rate, block count of lane 3
    lane_force[9] = GBE;
    cfg_write(lane_address(9, LANE_CTRL), 32'(GBE << 1));
    read_lane(3, BLOCK_COUNT, first);
    start = now();
    #2000;
    read_lane(3, BLOCK_COUNT, data);
    if (real'(data) < (now() - start) * RATE_BLOCKS_PER_NS[FC8G] - 3.0
        || real'(data) > (now() - start) * RATE_BLOCKS_PER_NS[FC8G] + 3.0)
      fail($sformatf("lane 3 BLOCK_COUNT %0d over %0.1f ns", data, now() - start));

    // Each single-polarity line slips by one bit at a time, so that its
    // commas arrive at every bit offset in turn. Every slip costs exactly
    // one loss of sync, and the lane must be back in sync 400 ns later.
    // Their blocks go unchecked until the sweep is over, because the bad
    // words of a slip can land in the middle of a block of fill.
    for (int lane = 0; lane < 16; lane++)
      if (POSITIVE_LANES[lane] || NEGATIVE_LANES[lane])
        stream_paused[lane] = 1;
    for (int offset = 0; offset < 20; offset++) begin
      for (int lane = 0; lane < 16; lane++)
        if (POSITIVE_LANES[lane] || NEGATIVE_LANES[lane])
          generator[lane].slip(1);
      #400;
      for (int lane = 0; lane < 16; lane++)
        if (POSITIVE_LANES[lane] || NEGATIVE_LANES[lane]) begin
          read_lane(lane, LANE_STATUS, data);
          if (!data[1])
            fail($sformatf("lane %0d LANE_STATUS %08h, no sync 400 ns after a slip to bit phase %0d of %s commas",
                           lane, data, generator[lane].slipped % 20, POSITIVE_LANES[lane] ? "RD+" : "RD-"));
        end
    end
    for (int lane = 0; lane < 16; lane++)
      if (POSITIVE_LANES[lane] || NEGATIVE_LANES[lane]) begin
        read_lane(lane, LOS_COUNT, data);
        if (data != 20)
          fail($sformatf("lane %0d LOS_COUNT %0d after 20 slips", lane, data));
        read_lane(lane, CV_COUNT, data);
        read_lane(lane, DE_COUNT, data);
      end
    #1000;
    for (int lane = 0; lane < 16; lane++)
      if (stream_paused[lane]) begin
        scoreboard[lane].mark_break(1);
        stream_paused[lane] = 0;
      end

    for (int lane = 0; lane < 16; lane++) begin
      read_lane(lane, RATE_COUNT, data);
      if (!data[12] || data[31:13] != 0 || (lane_type[lane] == FC8G && (data[11:0] < 1306 || data[11:0] > 2200))
          || (lane_type[lane] == FC2G && (data[11:0] < 327 || data[11:0] > 652))
          || (lane_type[lane] == GBE && (data[11:0] < 230 || data[11:0] > 282)))
        fail($sformatf("lane %0d RATE_COUNT %08h", lane, data));
      if (lane == 9) begin
        for (int register = CV_COUNT; register <= UNF_COUNT; register++) begin
          read_lane(lane, register, data);
          if ((register == OVF_COUNT) != (data != 0))
            fail($sformatf("lane 9 after its slow read: counter %0h reads %0d", register, data));
        end
      end else begin
        expect_no_errors(lane, "in the configuration run");
      end
      expect_read(REG_DROP + 13'(lane), 0);
      expect_read(REG_LEVEL + 13'(lane), 0, 32'hFFFF_FFC0);
      if (POSITIVE_LANES[lane] || NEGATIVE_LANES[lane])
        check_identity(lane, 0, "on commas of one polarity");
    end

    // Every lane then sweeps all twenty bit offsets three times. Lane 9
    // runs at the 2GFC word rate meanwhile, so that it regains sync as
    // quickly as the others.
    rx_period[9] = NOMINAL_NS[FC2G];
    for (int kind = 0; kind < 3; kind++)
      comma_sweep(kind);
    false_comma_sweep();

    // fill again on every lane
    set_ppm(9, 12.0 * 9 - 90.0);
    for (int lane = 0; lane < 16; lane++)
      generator[lane].set_mode(GEN_FC_FILL);
    wait_running(16'hFFFF, 6000.0);
    for (int lane = 0; lane < 16; lane++) begin
      scoreboard[lane].mark_break(1);
      stream_paused[lane] = 0;
    end
    #2000;
  endtask

  // COMMA SWEEP
  // The line carries fill with RD- commas alone (kind 0), fill with RD+
  // commas alone (kind 1), or K28.5 D8.4 words (kind 2). Fill keeps the
  // disparity in front of every K28.5, so the polarity is set once at the
  // switch, which may cost a disparity error but no loss of sync. K28.5
  // D8.4 puts six patterns that differ from a comma in one bit beside every
  // comma. A lane that misses the comma at one offset is out of sync at the
  // next slip and cannot lose sync there, so LOS_COUNT must read exactly 20.
  task automatic comma_sweep(int kind);
    logic [31:0] data;
    string name = (kind == 0) ? "fill with RD- commas" : (kind == 1) ? "fill with RD+ commas" : "K28.5 D8.4 words";
    for (int lane = 0; lane < 16; lane++) begin
      stream_paused[lane] = 1;
      generator[lane].plan.delete();
      generator[lane].fill_r_rdy = 0;
      generator[lane].set_mode((kind == 2) ? GEN_COMMA_WORDS : GEN_FC_FILL);
      if (kind < 2)
        generator[lane].rd = bit'(kind);
    end
    #500;
    for (int lane = 0; lane < 16; lane++) begin
      read_lane(lane, LANE_STATUS, data);
      if (!data[1])
        fail($sformatf("lane %0d LANE_STATUS %08h, no sync on %s", lane, data, name));
      read_lane(lane, LOS_COUNT, data);
      if (data != 0)
        fail($sformatf("lane %0d LOS_COUNT %0d after its line changed to %s", lane, data, name));
    end

    for (int offset = 0; offset < 20; offset++) begin
      for (int lane = 0; lane < 16; lane++)
        generator[lane].slip(1);
      #400;
    end
    for (int lane = 0; lane < 16; lane++) begin
      read_lane(lane, LANE_STATUS, data);
      if (!data[1])
        fail($sformatf("lane %0d LANE_STATUS %08h, no sync after 20 slips on %s", lane, data, name));
      read_lane(lane, LOS_COUNT, data);
      if (data != 20)
        fail($sformatf("lane %0d LOS_COUNT %0d after 20 slips on %s", lane, data, name));
    end
  endtask

  // FALSE COMMAS
  // K28.7 followed by D12.1 at negative disparity carries a second comma
  // five bits after its own, and the words still decode cleanly. Once a
  // silence has taken sync away, the aligner finds two offsets that
  // disagree and must never reach sync again. Each slip moves the pair to
  // the next bit offset. Only the first silence may cost a loss of sync.
  task automatic false_comma_sweep();
    logic [31:0] data;
    for (int lane = 0; lane < 16; lane++) begin
      generator[lane].plan.delete();
      generator[lane].set_mode(GEN_FALSE_COMMA);
      generator[lane].rd = 0;
    end
    for (int offset = 0; offset < 20; offset++) begin
      for (int lane = 0; lane < 16; lane++)
        generator[lane].silent = 1;
      #100;
      for (int lane = 0; lane < 16; lane++) begin
        generator[lane].slip(1);
        generator[lane].silent = 0;
      end
      #600;
    end
    for (int lane = 0; lane < 16; lane++) begin
      read_lane(lane, LANE_STATUS, data);
      if (data[1])
        fail($sformatf("lane %0d LANE_STATUS %08h, sync on K28.7 D12.1 words, whose commas lie five bits apart", lane, data));
      read_lane(lane, LOS_COUNT, data);
      if (data != 1)
        fail($sformatf("lane %0d LOS_COUNT %0d after 20 silences on K28.7 D12.1 words, so it gained sync on them",
                       lane, data));
    end
  endtask

  // TEST EGRESS BACKPRESSURE
  task automatic test_egress_backpressure();
    logic [31:0] data;
    int drops [16] = '{default: 0};
    int start_count [16];
    longint start_total;
    for (int lane = 0; lane < 16; lane++) begin
      configure_lane(lane, FC8G, GEN_FC_FRAMES, 12.0 * lane - 90.0, lane % 2 == 0);
      generator[lane].frame_max = 600;
    end
    power_up(1);
    wait_running(16'hFFFF, 6000.0);

    // a clean start for the block accounting
    for (int lane = 0; lane < 16; lane++)
      write_lane_ctrl(lane, 1);
    #1200;
    for (int lane = 0; lane < 16; lane++) begin
      expect_read(REG_LEVEL + 13'(lane), 0);
      read_lane(lane, BLOCK_COUNT, data);
      cfg_read(REG_DROP + 13'(lane), data);
      start_count[lane] = delivered[lane];
      scoreboard[lane].drops_allowed = 1;
    end
    cfg_read(REG_EG_BLOCKS, data);
    start_total = delivered_total;

    // stall until every buffer is full and dropping
    eg_ready_percent = 0;
    for (int lane = 0; lane < 16; lane++)
      write_lane_ctrl(lane, 0);
    #1500;
    for (int lane = 0; lane < 16; lane++) begin
      expect_read(REG_LEVEL + 13'(lane), 32);
      cfg_read(REG_DROP + 13'(lane), data);
      drops[lane] += int'(data);
      if (data == 0)
        fail($sformatf("client %0d dropped nothing behind a full buffer", lane));
    end

    // recovery, then random eg_ready
    eg_ready_percent = 100;
    #2000;
    eg_ready_percent = 55;
    #1200;
    eg_ready_percent = 93;
    #1500;
    eg_ready_percent = 100;
    #800;

    // stop the lanes, drain, and account for every block
    for (int lane = 0; lane < 16; lane++)
      write_lane_ctrl(lane, 1);
    #1200;
    for (int lane = 0; lane < 16; lane++) begin
      int produced;
      read_lane(lane, BLOCK_COUNT, data);
      produced = int'(data);
      cfg_read(REG_DROP + 13'(lane), data);
      drops[lane] += int'(data);
      $display("bench: client %0d handed %0d blocks, delivered %0d, dropped %0d", lane, produced,
               delivered[lane] - start_count[lane], drops[lane]);
      if (produced != delivered[lane] - start_count[lane] + drops[lane])
        fail($sformatf("client %0d: %0d blocks handed on, %0d delivered and %0d dropped", lane, produced,
                       delivered[lane] - start_count[lane], drops[lane]));
      scoreboard[lane].drops_allowed = 0;
    end
    expect_read(REG_EG_BLOCKS, 32'(delivered_total - start_total));
    for (int lane = 0; lane < 16; lane++)
      write_lane_ctrl(lane, 0);
    wait_running(16'hFFFF, 6000.0);
    #1000;
    exact_fill();
    scan_clock_traffic();
    walk_back_restart();
    overflow_write();
    delta_at_reset();
    traffic_again();
    arbiter_order();
  endtask

  // EXACT FILL
  // A lane whose rx clock is stopped writes nothing, so the bench can clock
  // in words one at a time and knows the fill to the word. The lanes are
  // forced to ESCON, which reads a word every 100 core cycles, and carry one
  // continuous sequence, whose words are fill units from the fourth on. A
  // round goes as follows:
  //  - 11 words after an underflow leave the lane in acquisition, with the
  //    read pointer half the depth behind, so the fill reads 12,
  //  - the 12th word starts reading at a fill of 12, and 17 more raise it to
  //    29, the overflow level, before the first read is due,
  //  - a change to 8GFC restarts reading at once and drains the buffer, with
  //    one repeat at each fill from 7 to 1 and then an underflow,
  //  - 48 more words overflow at once, because the rx side still holds the
  //    image from before the stop, and the lane re-centres, runs at 8GFC
  //    and underflows when the clock stops again.
  // A round moves the write pointer by 77 words, so over five rounds the
  // fill of 29 is read with the write pointer at every fifth entry, and the
  // underflows fall at every pointer value modulo 4.
  localparam int EXACT_ROUNDS = 5;

  // Clocks exactly that many words into each lane of the set.
  task automatic feed(bit [15:0] lanes, int edges);
    bit busy = 1;
    for (int lane = 0; lane < 16; lane++)
      if (lanes[lane]) begin
        rx_budget[lane] = edges;
        rx_running[lane] = 1;
      end
    while (busy) begin
      #0.5;
      busy = 0;
      for (int lane = 0; lane < 16; lane++)
        if (lanes[lane] && rx_budget[lane] != 0)
          busy = 1;
    end
  endtask

  real hold_start = 0.0;
  int  hold_slots = 0;

  task automatic hold_fill();
    for (int slot = 5; hold_slots > 0; slot++) begin
      #(hold_start + 100.0 * slot + 50.0 - now());
      feed(16'hFFFF, 1);
      hold_slots--;
    end
  endtask

  task automatic force_all(int client_type);
    for (int lane = 0; lane < 16; lane++) begin
      lane_force[lane] = client_type;
      cfg_write(lane_address(lane, LANE_CTRL), 32'(client_type << 1));
    end
  endtask

  task automatic exact_fill();
    logic [31:0] status;
    logic [31:0] count;
    real started;
    for (int lane = 0; lane < 16; lane++) begin
      stream_paused[lane] = 1;
      scoreboard[lane].mark_break(1);
      generator[lane].plan.delete();
      generator[lane].set_mode(GEN_ESCON_STEADY);
      clear_counters(lane);
    end

    // first underflow at 8GFC
    for (int lane = 0; lane < 16; lane++)
      rx_running[lane] = 0;
    #200;
    force_all(ESCON);
    for (int lane = 0; lane < 16; lane++)
      clear_counters(lane);

    for (int round = 0; round < EXACT_ROUNDS; round++) begin
      feed(16'hFFFF, EB_DEPTH / 2 - 1);
      #30;
      for (int lane = 0; lane < 16; lane++) begin
        read_lane(lane, LANE_STATUS, status);
        if (status[0] || status[6] || int'(status[16:10]) != EB_DEPTH / 2)
          fail($sformatf("lane %0d LANE_STATUS %08h with %0d words since its underflow: expected acquisition at fill %0d",
                         lane, status, EB_DEPTH / 2 - 1, EB_DEPTH / 2));
      end

      for (int lane = 0; lane < 16; lane++) begin
        feed(16'(1 << lane), 1);
        started = now();
        #15;
        feed(16'(1 << lane), EB_DEPTH + 5 - EB_DEPTH / 2);
        #8;
        read_lane(lane, LANE_STATUS, status);
        if (!status[6] || int'(status[16:10]) != EB_DEPTH + 5)
          fail($sformatf("lane %0d LANE_STATUS %08h %0.0f ns after reading started at fill %0d and %0d more words: expected running at fill %0d",
                         lane, status, now() - started, EB_DEPTH / 2, EB_DEPTH + 5 - EB_DEPTH / 2, EB_DEPTH + 5));
        lane_force[lane] = FC8G;
        cfg_write(lane_address(lane, LANE_CTRL), 32'(FC8G << 1));
      end

      // overflow, re-centre and underflow at 8GFC
      #100;
      feed(16'hFFFF, 2 * EB_DEPTH);
      #50;
      force_all(ESCON);
    end

    for (int lane = 0; lane < 16; lane++) begin
      read_lane(lane, UNF_COUNT, count);
      if (int'(count) != 2 * EXACT_ROUNDS)
        fail($sformatf("lane %0d UNF_COUNT %0d after %0d drains to empty", lane, count, 2 * EXACT_ROUNDS));
      read_lane(lane, OVF_COUNT, count);
      if (int'(count) != EXACT_ROUNDS)
        fail($sformatf("lane %0d OVF_COUNT %0d after %0d restarts over the overflow level", lane, count, EXACT_ROUNDS));
      read_lane(lane, INS_COUNT, count);
      if (int'(count) != (EB_DEPTH / 2 - 5) * EXACT_ROUNDS)
        fail($sformatf("lane %0d INS_COUNT %0d after %0d drains of tagged words from a fill of %0d, expected %0d", lane,
                       count, EXACT_ROUNDS, EB_DEPTH / 2, (EB_DEPTH / 2 - 5) * EXACT_ROUNDS));
      read_lane(lane, DEL_COUNT, count);
      if (count != 0)
        fail($sformatf("lane %0d DEL_COUNT %0d with the fill never above HIGH at a read", lane, count));
    end

    // FILL HELD AT LOW
    // Reading starts at a fill of 12 and is due every 100 cycles from about
    // 107 ns on, so the fifth read finds a fill of 8. From then on one word
    // is clocked in halfway between reads, and every read finds exactly 8,
    // which is not below LOW. The sequence words carry repeat_tag, so
    // nothing may be repeated while the fill is held.
    for (int lane = 0; lane < 16; lane++)
      read_lane(lane, INS_COUNT, count);
    feed(16'hFFFF, EB_DEPTH / 2);
    hold_start = now();
    hold_slots = 24;
    fork
      hold_fill();
    join_none
    #(hold_start + 1050.0 - now());
    for (int lane = 0; lane < 16; lane++) begin
      read_lane(lane, INS_COUNT, count);
      if (count != 0)
        fail($sformatf("lane %0d INS_COUNT %0d with every read due at a fill of %0d", lane, count, EB_DEPTH / 2 - 4));
    end

    // RESTART AFTER A RATE CHANGE
    // At a fill of 7 or 8 the read pointer re-centres 4 or 5 words back, and
    // the image walks down to it one step a cycle. Reading must restart at
    // once, so the lane runs again by the first status read after the write,
    // which samples it 14 core cycles after the write has landed.
    for (int lane = 0; lane < 16; lane++) begin
      lane_force[lane] = FC1G;
      cfg_write(lane_address(lane, LANE_CTRL), 32'(FC1G << 1));
      read_lane(lane, LANE_STATUS, status);
      if (!status[6] || int'(status[4:2]) != FC1G)
        fail($sformatf("lane %0d LANE_STATUS %08h right after a change from ESCON to 1GFC at a fill of %0d or %0d: not running",
                       lane, status, EB_DEPTH / 2 - 5, EB_DEPTH / 2 - 4));
    end
    wait (hold_slots == 0);

    // back to 8GFC
    for (int lane = 0; lane < 16; lane++) begin
      generator[lane].plan.delete();
      generator[lane].set_mode(GEN_FC_FRAMES);
    end
    force_all(FC8G);
    for (int lane = 0; lane < 16; lane++)
      rx_running[lane] = 1;
    wait_running(16'hFFFF, 6000.0);
    #1000;
    for (int lane = 0; lane < 16; lane++)
      stream_paused[lane] = 0;
  endtask

  // RESTART AFTER A WALK BACK
  // The lanes drain at ESCON with their rx clocks stopped, as in the exact
  // fill phase, each starting 150 ns after the one before. Once a lane's
  // fill is seen to step down to 2 in the first drain, or to 1 in the
  // second, a change to 1GFC re-centres its read pointer 10 or 11 words
  // back and the image walks down to it. A lane that is late for that fill
  // takes the next step. Two LANE_STATUS reads, timed from the cycle the
  // LANE_CTRL write was taken at the port, must find the lane in
  // acquisition in the cycle before the restart, and showing its first
  // 1GFC read in the first cycle that read can show. The first read is
  // queued behind the write, so that it is taken as soon as the write's
  // response has gone.
  localparam int TYPE_EDGES = 8;        // write taken to rd_client_type (the specification, Lane control)
  localparam int RESTART_EDGES = 2;     // image arrived to rd_running (the specification, Elastic buffer)
  localparam int FIRST_READ_EDGES = 21; // rd_running to a 1GFC read in rd_fill (the specification, Elastic buffer)
  localparam int STATUS_EDGES = 6;      // read taken to the status it returns (the interface, Register bus timing)

  task automatic next_cycle();
    @(posedge core_clk);
    #(core_period / 4.0);
  endtask

  // Sends a lane register read whose last word is taken exactly at cycle at.
  task automatic read_lane_at(int lane, int register, longint at, output logic [31:0] data);
    do
      next_cycle();
    while (cycle < at - 2);
    read_lane(lane, register, data);
    if (request_done_cycle != at)
      fail($sformatf("lane %0d register %0h read taken at cycle %0d, the bench aimed at %0d", lane, register,
                     request_done_cycle, at));
  endtask

  // Writes LANE_CTRL, then reads LANE_STATUS with the read's word taken
  // exactly the given number of cycles after the write's last word.
  task automatic write_then_status(int lane, int client_type, int after, output longint written,
                                   output logic [31:0] status);
    logic [31:0] write_header = header(2'b10, next_tag, lane_address(lane, LANE_CTRL));
    logic [31:0] read_header = header(2'b01, next_tag + 8'd1, lane_address(lane, LANE_STATUS));
    cfg_word_t   response [$];
    longint      start = cycle;
    next_tag += 8'd2;
    lane_force[lane] = client_type;
    request_queue.push_back('{data: write_header, last: 1'b0});
    request_queue.push_back('{data: 32'(client_type << 1), last: 1'b1});
    do
      next_cycle();
    while (!cfg_outstanding);
    written = request_done_cycle;
    while (cycle < written + after - 2)
      next_cycle();
    request_queue.push_back('{data: read_header, last: 1'b1});
    while (response.size() < 3 && cycle - start < 200) begin
      next_cycle();
      while (response_queue.size() > 0)
        response.push_back(response_queue.pop_front());
    end
    if (response.size() != 3 || response[0].data != (write_header & 32'hC0FF_1FFF) || !response[0].last
        || response[1].data != (read_header & 32'hC0FF_1FFF) || !response[2].last)
      fail($sformatf("lane %0d: LANE_CTRL write and LANE_STATUS read back to back got %0d response words",
                     lane, response.size()));
    status = (response.size() == 3) ? response[2].data : 32'hDEAD_BEEF;
    if (request_done_cycle != written + after)
      fail($sformatf("lane %0d LANE_STATUS read taken %0d cycles after the LANE_CTRL write, the bench aimed at %0d",
                     lane, request_done_cycle - written, after));
  endtask

  task automatic walk_back_restart();
    real         base;
    int          walk;
    int          seen;
    longint      written;
    longint      restart;
    logic [31:0] status;
    for (int lane = 0; lane < 16; lane++) begin
      stream_paused[lane] = 1;
      scoreboard[lane].mark_break(1);
      generator[lane].plan.delete();
      generator[lane].set_mode(GEN_ESCON_STEADY);
    end

    // ESCON words through the whole rx path first, so that no FC unit is
    // repeated, which would move the read pointer back during a drain
    #200;
    for (int lane = 0; lane < 16; lane++)
      rx_running[lane] = 0;
    #200;

    for (int fill = 2; fill >= 1; fill--) begin
      string walks = "";
      force_all(ESCON);
      feed(16'hFFFF, EB_DEPTH / 2 - 1);
      #30;
      base = now();
      fork
        for (int lane = 0; lane < 16; lane++) begin
          #(base + 150.0 * lane - now());
          feed(16'(1 << lane), 1);
        end
      join_none

      // The fill steps down at most once every 100 ns, so a write sent on
      // seeing a step lands on the level just seen. A lane seen below the
      // target already waits for its next step.
      #(base + 500.0 - now());
      for (int lane = 0; lane < 16; lane++) begin
        int last;
        read_lane(lane, LANE_STATUS, status);
        seen = int'(status[16:10]);
        do begin
          last = seen;
          read_lane(lane, LANE_STATUS, status);
          seen = int'(status[16:10]);
        end while (status[6] && !(seen < last && seen <= fill));
        if (!status[6]) begin
          fail($sformatf("lane %0d LANE_STATUS %08h: not running while it drains", lane, status));
          continue;
        end
        walk = EB_DEPTH / 2 - seen;
        walks = {walks, $sformatf(" %0d", walk)};

        restart = TYPE_EDGES + walk + RESTART_EDGES;
        write_then_status(lane, FC1G, restart - STATUS_EDGES - 1, written, status);
        if (status[6])
          fail($sformatf("lane %0d LANE_STATUS %08h one cycle before reading may restart after a walk back of %0d words (write taken at cycle %0d)",
                         lane, status, walk, written));

        read_lane_at(lane, LANE_STATUS, written + restart + FIRST_READ_EDGES - STATUS_EDGES, status);
        if (!status[6] || int'(status[4:2]) != FC1G || int'(status[16:10]) != EB_DEPTH / 2 - 1)
          fail($sformatf("lane %0d LANE_STATUS %08h when the first 1GFC read after a walk back of %0d words must show: expected running at fill %0d",
                         lane, status, walk, EB_DEPTH / 2 - 1));

        // An rx clock stopped for a whole rate window takes the lane down.
        feed(16'(1 << lane), 1);
      end
      $display("bench: restarts timed after walks back of%s words, lanes 0 to 15", walks);
      #500;
    end
  endtask

  // OVERFLOW AT AN EXACT WRITE
  // With its rx clock stopped and then stepped 5 ns or more an edge, a lane
  // starts a status transfer on every fourth edge, and an overflow flagged
  // on a write is carried by the first transfer that starts two or more
  // edges later. Each lane starts reading at ESCON at a fill of 12, and
  // the 18th write after the one that started it must be flagged. A first
  // pass finds each lane's transfer edges from the edge at which its flag
  // arrives. Extra words before each later pass then place a transfer start
  // exactly two edges after that write, where a flag one write late would
  // miss it, or exactly one edge after, where a flag one write early would
  // be carried. An image that stepped past a level target and back would
  // be seen one word ahead by the rx side on every other core cycle only,
  // so the late pass runs twice with the sampling edge moved by 1 ns.
  localparam int OVERFLOW_WRITE = EB_DEPTH / 2 + 6;   // writes after the start (the specification, Elastic buffer)
  localparam int TRANSFER_EDGES = 4;                  // status transfer period (the specification, Lane control)
  localparam int CARRY_EDGES = 2;                     // flagged write to a transfer that carries it (the specification, Lane control)
  localparam real STEP_NS = 5.0;

  // From a resync or an underflow to reading at a fill of 12, with the
  // given extra words first, and on to the write before the flagged one.
  // The flagged write is then EB_DEPTH + OVERFLOW_WRITE edges after the
  // extra words.
  task automatic overflow_start(int extra [16]);
    for (int lane = 0; lane < 16; lane++)
      if (extra[lane] > 0)
        feed(16'(1 << lane), extra[lane]);
    feed(16'hFFFF, EB_DEPTH / 2);
    force_all(FC8G);
    #200;
    force_all(ESCON);
    feed(16'hFFFF, EB_DEPTH / 2 - 1);
    #30;
    feed(16'hFFFF, 1);
    #15;
    feed(16'hFFFF, OVERFLOW_WRITE - 1);
  endtask

  task automatic read_overflows(int expected, string when);
    logic [31:0] count;
    #10;
    for (int lane = 0; lane < 16; lane++) begin
      read_lane(lane, OVF_COUNT, count);
      if (int'(count) != expected)
        fail($sformatf("lane %0d OVF_COUNT %0d %s, expected %0d", lane, count, when, expected));
    end
  endtask

  task automatic overflow_write();
    real         saved_period [16];
    int          arrival [16];
    int          extra [16] = '{default: 0};
    bit [15:0]   waiting = 16'hFFFF;
    logic [31:0] count;
    for (int lane = 0; lane < 16; lane++) begin
      saved_period[lane] = rx_period[lane];
      rx_period[lane] = STEP_NS;
      read_lane(lane, OVF_COUNT, count);
    end

    // transfer edges
    overflow_start(extra);
    read_overflows(0, "with the fill at 29 after a start at 12");
    for (int step = 0; step < CARRY_EDGES + TRANSFER_EDGES && waiting != 0; step++) begin
      feed(16'hFFFF, 1);
      #10;
      for (int lane = 0; lane < 16; lane++)
        if (waiting[lane]) begin
          read_lane(lane, OVF_COUNT, count);
          if (count != 0) begin
            arrival[lane] = rx_rises[lane];
            waiting[lane] = 0;
          end
        end
    end
    if (waiting != 0)
      fail($sformatf("lanes %04h flagged no overflow at a fill of 29 and %0d words more", waiting,
                     CARRY_EDGES + TRANSFER_EDGES));

    // a flag one write late misses the transfer two edges after the write
    for (int pass = 0; pass < 2; pass++) begin
      for (int lane = 0; lane < 16; lane++) begin
        int flagged = rx_rises[lane] + EB_DEPTH + OVERFLOW_WRITE;
        extra[lane] = ((arrival[lane] - flagged - CARRY_EDGES) % TRANSFER_EDGES + TRANSFER_EDGES) % TRANSFER_EDGES;
        // 1 ns later by the edge that samples the image for the flagged write
        rx_period[lane] = STEP_NS + ((lane + pass) % 2) / real'(OVERFLOW_WRITE - 4);
      end
      overflow_start(extra);
      feed(16'hFFFF, CARRY_EDGES);
      read_overflows(0, "one edge before the transfer that must carry the flag");
      feed(16'hFFFF, 1);
      read_overflows(1, $sformatf("after the transfer that starts %0d edges after the flagged write", CARRY_EDGES));
    end

    // a flag one write early is carried by the transfer one edge after
    for (int lane = 0; lane < 16; lane++) begin
      int flagged = rx_rises[lane] + EB_DEPTH + OVERFLOW_WRITE;
      extra[lane] = ((arrival[lane] - flagged - CARRY_EDGES + 1) % TRANSFER_EDGES + TRANSFER_EDGES) % TRANSFER_EDGES;
      rx_period[lane] = STEP_NS;
    end
    overflow_start(extra);
    feed(16'hFFFF, CARRY_EDGES);
    read_overflows(0, "after the transfer that starts one edge after the flagged write");
    feed(16'hFFFF, TRANSFER_EDGES);
    read_overflows(1, "after the next transfer");

    for (int lane = 0; lane < 16; lane++)
      rx_period[lane] = saved_period[lane];
  endtask

  // DELTA PENDING AT AN RX RESET
  // Counts not yet transferred when an rx reset is taken are lost, also when
  // the core clock stands still across the reset, so that the core side
  // sees the lane go down only when its clock returns. A first pass finds
  // each lane's transfer edges from the edge at which one code violation
  // reaches CV_COUNT. The second pass sends the same violation a whole
  // number of transfer periods later, stops the core clock two edges before
  // the transfer that would carry it and resets the lane on the next edge.
  localparam int ARRIVAL_EDGES = 16;

  task automatic delta_at_reset();
    real         saved_period [16];
    int          sent [16];
    int          delay [16];
    bit [15:0]   waiting = 16'hFFFF;
    logic [31:0] count;
    for (int lane = 0; lane < 16; lane++) begin
      saved_period[lane] = rx_period[lane];
      rx_period[lane] = STEP_NS;
      read_lane(lane, CV_COUNT, count);
    end

    // transfer edges
    for (int lane = 0; lane < 16; lane++) begin
      sent[lane] = rx_rises[lane];
      generator[lane].bad_word_next();
    end
    for (int step = 0; step < ARRIVAL_EDGES && waiting != 0; step++) begin
      feed(16'hFFFF, 1);
      #10;
      for (int lane = 0; lane < 16; lane++)
        if (waiting[lane]) begin
          read_lane(lane, CV_COUNT, count);
          if (count != 0) begin
            delay[lane] = rx_rises[lane] - sent[lane];
            waiting[lane] = 0;
            if (count != 1 || delay[lane] < 3)
              fail($sformatf("lane %0d CV_COUNT %0d %0d edges after one code violation was sent", lane, count,
                             delay[lane]));
          end
        end
    end
    if (waiting != 0)
      fail($sformatf("lanes %04h counted no code violation %0d edges after it was sent", waiting, ARRIVAL_EDGES));

    // the same violation whole transfer periods later, then the reset
    for (int lane = 0; lane < 16; lane++) begin
      int extra = ((sent[lane] - rx_rises[lane]) % TRANSFER_EDGES + TRANSFER_EDGES) % TRANSFER_EDGES + TRANSFER_EDGES;
      feed(16'(1 << lane), extra);
      sent[lane] = rx_rises[lane];
      generator[lane].bad_word_next();
    end
    for (int lane = 0; lane < 16; lane++)
      if (!waiting[lane] && delay[lane] >= 3)
        feed(16'(1 << lane), delay[lane] - 2);
    core_running = 0;
    #(2.0 * core_period);
    for (int lane = 0; lane < 16; lane++) begin
      rx_rst_n[lane] = 0;
      set_cause(lane, CAUSE_RX_RESET, 1);
    end
    feed(16'hFFFF, 10);
    for (int lane = 0; lane < 16; lane++) begin
      rx_rst_n[lane] = 1;
      set_cause(lane, CAUSE_RX_RESET, 0);
    end
    core_running = 1;
    #100;
    for (int lane = 0; lane < 16; lane++) begin
      read_lane(lane, CV_COUNT, count);
      if (count != 0)
        fail($sformatf("lane %0d CV_COUNT %0d after an rx reset taken one edge before the transfer due to carry its violation, expected 0",
                       lane, count));
      rx_period[lane] = saved_period[lane];
    end
  endtask

  task automatic traffic_again();
    for (int lane = 0; lane < 16; lane++) begin
      generator[lane].plan.delete();
      generator[lane].set_mode(GEN_FC_FILL);
    end
    force_all(FC8G);
    for (int lane = 0; lane < 16; lane++)
      rx_running[lane] = 1;
    wait_running(16'hFFFF, 6000.0);
    #1000;
    for (int lane = 0; lane < 16; lane++)
      stream_paused[lane] = 0;
  endtask

  // SCAN CLOCK
  // With test_mode = 1 every clock root takes scan_clk, the core and each
  // lane's rx side alike. The bench stops its own clocks low before it
  // switches, so that no mux output glitches, and then runs scan_clk at its
  // 10 ns period in step with core_clk, which the bench's own core-side
  // processes follow. The rx data change on falling scan_clk edges. The rx
  // clocks are restarted at their own rates once test_mode is 1, and every
  // clock mux must keep them out of its domain.
  //
  // The lanes carry fill alone. Each writes a word every cycle and reads
  // 0.425, so its fill passes HIGH within a few cycles and every read
  // skips a unit until the buffer overflows. A lane whose rx side does not
  // run on scan_clk never passes HIGH. After the overflow the image cannot
  // catch a read pointer that moves every cycle, so the lane waits in
  // acquisition until the functional clocks return.
  //
  // For the first 2 us of test mode scan_clk runs alone and core_clk keeps
  // toggling at 1.3 ns. A core clock mux that lets core_clk through clocks
  // the read side faster than the lanes write, so the lanes underflow and
  // delete nothing. The bench holds eg_ready at 0 and sends no request
  // meanwhile, because its own processes still follow core_clk.
  //
  // Every rx reset is pulsed twice in test mode, once with scan_clk running
  // and once with all clocks stopped just before test_mode falls. The reset
  // synchronizers must ignore both, so every lane keeps rate_valid, which a
  // lane reset would clear. The line stays free of errors throughout, so
  // CV, DE and LOS must read 0 afterwards.

  always @(core_clk)
    if (scan_running && !scan_alone)
      scan_clk = core_clk;

  initial
    forever begin
      wait (scan_alone);
      while (scan_alone || scan_clk) begin
        #5.0;
        scan_clk = ~scan_clk;
      end
    end

  always @(negedge scan_clk)
    if (scan_running)
      for (int lane = 0; lane < 16; lane++)
        rx_data[lane] = generator[lane].next_word();

  task automatic stop_clocks();
    core_running = 0;
    for (int lane = 0; lane < 16; lane++)
      rx_running[lane] = 0;
    #(2.0 * core_period + 25.0);
    if (core_clk || scan_clk)
      fail("clocks did not stop low before the clock switch");
  endtask

  task automatic scan_clock_traffic();
    logic [31:0] deleted;
    logic [31:0] rate;
    logic [31:0] count;
    for (int lane = 0; lane < 16; lane++) begin
      generator[lane].set_mode(GEN_FC_FILL);
      scoreboard[lane].drops_allowed = 1;
      scoreboard[lane].drop_garbage = 16;
    end
    #2500;
    for (int lane = 0; lane < 16; lane++) begin
      read_lane(lane, DEL_COUNT, deleted);
      for (int register = CV_COUNT; register <= UNF_COUNT; register++)
        read_lane(lane, register, count);
    end
    eg_ready_percent = 0;
    #20;

    stop_clocks();
    test_mode = 1;
    core_period = 1.3;
    scan_alone = 1;
    scan_running = 1;
    core_running = 1;
    #100;
    for (int lane = 0; lane < 16; lane++)
      rx_running[lane] = 1;
    #900;

    // rx resets with scan_clk running
    for (int lane = 0; lane < 16; lane++)
      rx_rst_n[lane] = 0;
    #40;
    for (int lane = 0; lane < 16; lane++)
      rx_rst_n[lane] = 1;
    #1060;

    // core_clk back in step with scan_clk
    // core_clk stops first, so that the follower never cuts a scan_clk pulse.
    core_running = 0;
    #5;
    scan_alone = 0;
    stop_clocks();
    scan_running = 1;
    core_period = 10.0;
    core_running = 1;
    for (int lane = 0; lane < 16; lane++)
      rx_running[lane] = 1;
    #50;
    eg_ready_percent = 100;
    for (int lane = 0; lane < 16; lane++) begin
      read_lane(lane, DEL_COUNT, deleted);
      if (deleted < 4)
        fail($sformatf("lane %0d deleted %0d units in 2 us on scan_clk, writing every cycle", lane, deleted));
      read_lane(lane, UNF_COUNT, count);
      if (count != 0)
        fail($sformatf("lane %0d UNF_COUNT %0d on scan_clk, writing every cycle and reading 0.425", lane, count));
    end

    // rx resets with every clock stopped
    stop_clocks();
    for (int lane = 0; lane < 16; lane++)
      rx_rst_n[lane] = 0;
    #20;
    for (int lane = 0; lane < 16; lane++)
      rx_rst_n[lane] = 1;
    #20;

    // back to the functional clocks
    scan_running = 0;
    test_mode = 0;
    core_period = 1.0;
    core_running = 1;
    for (int lane = 0; lane < 16; lane++)
      rx_running[lane] = 1;
    #3000;
    for (int lane = 0; lane < 16; lane++) begin
      read_lane(lane, RATE_COUNT, rate);
      if (!rate[12])
        fail($sformatf("lane %0d RATE_COUNT %08h after test mode, so an rx reset in test mode reached the lane",
                       lane, rate));
      for (int register = CV_COUNT; register <= LOS_COUNT; register++) begin
        read_lane(lane, register, count);
        if (count != 0)
          fail($sformatf("lane %0d counter %0h reads %0d across test mode on an error-free line", lane, register,
                         count));
      end
    end
  endtask

  // TEST COLD START
  // A client type needs two agreeing rate windows of 4.096 us, counted from
  // the reset, so no lane may show one within 8 us of its reset. FC frames
  // end after negative and positive disparity in turn, and lanes 1, 10 and
  // 14 send short frames that all end with EOFni. Each of their windows then
  // holds both forms of EOFni, and a miss on either one keeps the lane from
  // being identified.
  task automatic test_cold_start();
    logic [31:0] status;
    int types [16] = '{FC1G, FC2G, FC4G, FC8G, GBE, ESCON, FC4G, ESCON, FC1G, FC2G, FC4G, FC8G, GBE, ESCON, FC2G, GBE};
    bit [15:0] checked = '0;
    real start;
    real reset_end [16];
    for (int lane = 0; lane < 16; lane++) begin
      gen_mode_e mode = (types[lane] == GBE) ? GEN_GBE_FRAMES : (types[lane] == ESCON) ? GEN_ESCON : GEN_FC_FRAMES;
      configure_lane(lane, types[lane], mode, 13.0 * lane - 95.0, types[lane] == FC8G);
      generator[lane].ficon = (lane == 6);
      generator[lane].eof_alternate = 1;
    end
    foreach (generator[lane])
      if (lane == 1 || lane == 10 || lane == 14) begin
        generator[lane].eof_kind = 3;
        generator[lane].frame_max = 160;
      end
    power_up(0);
    start = now();
    foreach (reset_end[lane])
      reset_end[lane] = start;

    // each lane's counters after its own start, read once it runs
    while (checked != 16'hFFFF && now() - start < 70000.0) begin
      for (int lane = 0; lane < 16; lane++)
        if (!checked[lane]) begin
          read_lane(lane, LANE_STATUS, status);
          if (status[4:2] != 0 && lane_force[lane] == 0 && now() - reset_end[lane] < 8000.0)
            fail($sformatf("lane %0d shows client type %0d only %0.0f ns after its reset", lane, status[4:2],
                           now() - reset_end[lane]));
          if (status[6] && int'(status[4:2]) == lane_type[lane]) begin
            expect_no_errors(lane, "after its cold start");
            checked[lane] = 1;
          end
        end

      // forced 8GFC with a lane reset on lane 3
      if (checked[3] && lane_force[3] == 0) begin
        lane_force[3] = FC8G;
        write_lane_ctrl(3, 1);
        write_lane_ctrl(3, 0);
        wait_running(16'h0008, 6000.0, 1);
        #1000;
        expect_no_errors(3, "after the forced start");
        check_identity(3);
      end

      // lane 2 retrains from 4GFC to 8GFC
      if (checked[2] && lane_type[2] == FC4G) begin
        scoreboard[2].lenient = 1;
        lane_type[2] = FC8G;
        checked[2] = 0;
        rx_period[2] = NOMINAL_NS[FC8G] / (1.0 + 40.0e-6);
        rx_reset_after(2, 0.0);
        reset_end[2] = now();
      end
      if (checked[2] && lane_type[2] == FC8G)
        scoreboard[2].lenient = 0;
      #1000;
    end
    while (rx_resets_pending())
      #10;
    for (int lane = 0; lane < 16; lane++) begin
      if (!checked[lane])
        fail($sformatf("lane %0d never ran as client type %0d", lane, lane_type[lane]));
      else
        check_identity(lane);
    end
    #2000;
    for (int lane = 0; lane < 16; lane++)
      expect_no_errors(lane, "at the end");
  endtask

  // TEST ORDERED SETS
  // Each quad carries the same four lanes. A checker that takes a valid set
  // for a miss clears the protocol after four windows of 256 words, so every
  // window of the FC stream holds every FC set, and each EOF after both
  // disparities, for eight windows. After a silence, long primitive
  // sequences follow, 3% fast or slow, which the buffer can only absorb by
  // deleting or repeating sequence words. The lanes then carry ESCON at the
  // 8GFC word rate, where only the detected protocol is judged, and every
  // second character that ESCON excludes must clear it in turn. Last they
  // retrain to GbE, are identified from /C1/ /C2/ alone, deleted and
  // repeated in whole /C1/ /C2/ pairs, and keep GbE once frames follow,
  // which are adapted by their idles.
  localparam real WINDOW_NS = 256.0 * 2.352941;

  task automatic retrain(int lane, int client_type, gen_mode_e mode, real ppm);
    scoreboard[lane].lenient = 1;
    generator[lane].plan.delete();
    configure_lane(lane, client_type, mode, ppm);
    rx_reset_after(lane, 0.0);
  endtask

  // Each lane of the set must show the protocol at every poll.
  task automatic hold_protocol(bit [15:0] lanes, int protocol, real duration_ns, string when);
    real finish = now() + duration_ns;
    while (now() < finish) begin
      for (int lane = 0; lane < 16; lane++)
        if (lanes[lane])
          expect_protocol(lane, protocol, when);
      #100;
    end
  endtask

  // The egress sees only the net change of a run, so each lane changes
  // direction where a new sequence starts.
  task automatic primitive_rates();
    int started [16] = '{default: 0};
    int kind [16];
    bit [15:0] pending = 16'hFFFF;
    for (int lane = 0; lane < 16; lane++) begin
      kind[lane] = generator[lane].primitive_kind;
      generator[lane].set_mode(GEN_FC_PRIMITIVES);
    end
    while (pending != 0) begin
      for (int lane = 0; lane < 16; lane++)
        if (generator[lane].primitive_kind != kind[lane]) begin
          kind[lane] = generator[lane].primitive_kind;
          started[lane]++;
          if (started[lane] == 1)
            set_ppm(lane, (lane % 2 == 0) ? 30000.0 : -30000.0);
          if (started[lane] == 5)
            set_ppm(lane, (lane % 2 == 0) ? -30000.0 : 30000.0);
          if (started[lane] == 8) begin
            generator[lane].set_mode(GEN_FC_EVERY_SET);
            pending[lane] = 0;
          end
        end
      #5;
    end
  endtask

  task automatic test_ordered_sets();
    int excluded_x [11] = '{21, 21, 20, 21, 21, 9, 10, 10, 5, 16, 2};
    int excluded_y [11] = '{4, 5, 4, 2, 1, 2, 4, 5, 6, 2, 2};
    logic [31:0] deleted [16];
    logic [31:0] inserted [16];
    int seen_deleted [16];
    int seen_inserted [16];
    real silence_end;
    int silent_reads = 0;
    for (int lane = 0; lane < 16; lane++)
      configure_lane(lane, FC8G, GEN_FC_EVERY_SET, 30.0 * (lane % 4) - 45.0 + 2.0 * (lane / 4), lane % 2 == 1);
    power_up(0);

    // every FC set, with fill deleted and then repeated on each lane
    wait_running(16'hFFFF, 20000.0, 1);
    for (int lane = 0; lane < 16; lane++)
      set_ppm(lane, (lane % 2 == 0) ? 7500.0 : -7500.0);
    hold_identity(16'hFFFF, 4.0 * WINDOW_NS, "under every FC ordered set");
    for (int lane = 0; lane < 16; lane++)
      set_ppm(lane, (lane % 2 == 0) ? -7500.0 : 7500.0);
    hold_identity(16'hFFFF, 4.0 * WINDOW_NS, "under every FC ordered set");
    for (int lane = 0; lane < 16; lane++) begin
      expect_no_errors(lane, "under every FC ordered set");
      if (scoreboard[lane].blocks_checked == 0)
        fail($sformatf("client %0d: no block checked", lane));
    end

    // A silence of half a window drops sync and underflows the buffer,
    // which re-centres its read pointer backwards, but keeps the protocol.
    // The words written before sync drops can be odd in number, and the
    // primitive sequences that follow then start on odd buffer entries.
    // Sync must read 0 within two status transfers of the loss. A read
    // starts only while the silence has 40 ns to run, so that it stays
    // close to half a window.
    silence_end = now() + WINDOW_NS / 2.0;
    for (int lane = 0; lane < 16; lane++) begin
      generator[lane].silent = 1;
      scoreboard[lane].mark_break(1);
    end
    #(WINDOW_NS / 8.0);
    for (int lane = 0; lane < 16 && now() + 40.0 < silence_end; lane++) begin
      logic [31:0] status;
      read_lane(lane, LANE_STATUS, status);
      silent_reads++;
      if (status[1])
        fail($sformatf("lane %0d LANE_STATUS %08h shows sync with its line silent", lane, status));
    end
    if (silent_reads < 4)
      fail($sformatf("only %0d lanes read during the silence", silent_reads));
    if (now() < silence_end)
      #(silence_end - now());
    for (int lane = 0; lane < 16; lane++)
      generator[lane].silent = 0;
    #1500;
    for (int lane = 0; lane < 16; lane++) begin
      logic [31:0] count;
      read_lane(lane, CV_COUNT, count);
      read_lane(lane, DE_COUNT, count);
      for (int register = LOS_COUNT; register <= UNF_COUNT; register++) begin
        read_lane(lane, register, count);
        if (count != ((register == OVF_COUNT) ? 0 : 1))
          fail($sformatf("lane %0d counter %0h reads %0d after a silence of half a window", lane, register, count));
      end
    end
    hold_identity(16'hFFFF, 2.0 * WINDOW_NS, "after the silence");
    for (int lane = 0; lane < 16; lane++)
      expect_no_errors(lane, "after the silence");

    // PRIMITIVE SEQUENCES
    // Each sequence is 600 words, which moves the fill by 18 words at 3%,
    // more than the buffer holds. Every lane sees all four primitives in
    // both directions. The lanes first settle at their own rate, so that no
    // fill unit is still on its way to the egress when the counts start.
    for (int lane = 0; lane < 16; lane++)
      set_ppm(lane, 30.0 * (lane % 4) - 45.0 + 2.0 * (lane / 4));
    #3000;
    for (int lane = 0; lane < 16; lane++) begin
      read_lane(lane, DEL_COUNT, deleted[lane]);
      read_lane(lane, INS_COUNT, inserted[lane]);
      seen_deleted[lane] = scoreboard[lane].deleted_seen();
      seen_inserted[lane] = scoreboard[lane].inserted_seen();
    end
    fork
      primitive_rates();
      hold_identity(16'hFFFF, 9.0 * 600.0 * NOMINAL_NS[FC8G], "under primitive sequences");
    join
    for (int lane = 0; lane < 16; lane++)
      set_ppm(lane, 0.0);
    #3000;
    for (int lane = 0; lane < 16; lane++) begin
      read_lane(lane, DEL_COUNT, deleted[lane]);
      read_lane(lane, INS_COUNT, inserted[lane]);
      expect_no_errors(lane, "under primitive sequences");
    end
    for (int lane = 0; lane < 16; lane++) begin
      seen_deleted[lane] = scoreboard[lane].deleted_seen() - seen_deleted[lane];
      seen_inserted[lane] = scoreboard[lane].inserted_seen() - seen_inserted[lane];
      $display("bench: lane %0d DEL_COUNT %0d INS_COUNT %0d, seen at egress %0d deleted %0d inserted",
               lane, deleted[lane], inserted[lane], seen_deleted[lane], seen_inserted[lane]);
      if (deleted[lane] < 8 || inserted[lane] < 8)
        fail($sformatf("lane %0d deleted %0d and inserted %0d units in primitive sequences 3%% fast and slow",
                       lane, deleted[lane], inserted[lane]));
      if (int'(deleted[lane]) > seen_deleted[lane] + 2 || int'(deleted[lane]) < seen_deleted[lane] - 2
          || int'(inserted[lane]) > seen_inserted[lane] + 2 || int'(inserted[lane]) < seen_inserted[lane] - 2)
        fail($sformatf("lane %0d counts %0d deleted and %0d inserted units, the egress shows %0d and %0d",
                       lane, deleted[lane], inserted[lane], seen_deleted[lane], seen_inserted[lane]));
    end

    // ESCON and its excluded characters
    for (int lane = 0; lane < 16; lane++) begin
      retrain(lane, ESCON, GEN_ESCON, 0.0);
      rx_period[lane] = NOMINAL_NS[FC8G];
    end
    while (rx_resets_pending())
      #10;
    wait_protocol(16'hFFFF, 3, 8.0 * WINDOW_NS, "on ESCON words");
    for (int i = 0; i < 11; i++) begin
      for (int lane = 0; lane < 16; lane++)
        generator[lane].escon_foreign = dchar(excluded_x[(i + lane) % 11], excluded_y[(i + lane) % 11]);
      wait_protocol(16'hFFFF, 0, 7.0 * WINDOW_NS, "on ESCON words with foreign sets");
      for (int lane = 0; lane < 16; lane++)
        generator[lane].escon_foreign = '0;
      wait_protocol(16'hFFFF, 3, 4.0 * WINDOW_NS, "once the foreign sets stop");
    end

    // Foreign sets for 1.75 windows reach at most three windows, which the
    // declared protocol must outlast. It is cleared only on the fourth.
    #(2.0 * WINDOW_NS);
    for (int lane = 0; lane < 16; lane++)
      generator[lane].escon_foreign = dchar(excluded_x[lane % 11], excluded_y[lane % 11]);
    fork
      begin
        #(1.75 * WINDOW_NS);
        for (int lane = 0; lane < 16; lane++)
          generator[lane].escon_foreign = '0;
      end
    join_none
    hold_protocol(16'hFFFF, 3, 4.0 * WINDOW_NS, "with ESCON misses in three windows at most");

    // ESCON counted at 57 or 58 words a rate window, above the ESCON range
    // of 30 to 52. The client type must stay unknown.
    for (int lane = 0; lane < 16; lane++)
      rx_period[lane] = 4096.0 / 57.5;
    #(4.5 * 4096.0);
    for (int lane = 0; lane < 16; lane++) begin
      logic [31:0] status;
      logic [31:0] rate;
      read_lane(lane, LANE_STATUS, status);
      read_lane(lane, RATE_COUNT, rate);
      if (int'(status[4:2]) != 0 || int'(status[9:8]) != 3)
        fail($sformatf("lane %0d LANE_STATUS %08h on ESCON with RATE_COUNT %08h: type %0d protocol %0d, expected type 0 protocol 3",
                       lane, status, rate, status[4:2], status[9:8]));
    end

    // GbE from configuration words, then frames
    for (int lane = 0; lane < 16; lane++)
      retrain(lane, GBE, GEN_GBE_AN, 20.0 * (lane % 4) - 30.0 + 2.0 * (lane / 4));
    while (rx_resets_pending())
      #10;
    wait_running(16'hFFFF, 30000.0, 1);
    for (int lane = 0; lane < 16; lane++)
      scoreboard[lane].lenient = 0;

    // Configuration words 8% fast and then 8% slow, so that whole /C1/ /C2/
    // pairs are skipped and repeated. A rate count of 276 or 235 still
    // reads as GbE. At exactly 8% the skips fall at a fixed period and can
    // keep missing the few entries from which a skip of five crosses the
    // pointer wrap. Each stretch therefore ends at 7.5%, which moves them
    // along. At 7.5% one or two /I2/ follow every run of three to six
    // pairs. The first idle follows a data word and the second comes just
    // before a /C1/, so neither may be deleted, and the first may not be
    // repeated either.
    for (int lane = 0; lane < 16; lane++)
      clear_counters(lane);
    for (int lane = 0; lane < 16; lane++)
      set_ppm(lane, (lane % 2 == 0) ? 80000.0 : -80000.0);
    hold_identity(16'hFFFF, 6000.0, "on configuration words 8% off nominal");
    for (int lane = 0; lane < 16; lane++) begin
      set_ppm(lane, (lane % 2 == 0) ? 75000.0 : -75000.0);
      generator[lane].an_idles = 1;
    end
    hold_identity(16'hFFFF, 6000.0, "on configuration words and idles 7.5% off nominal");
    for (int lane = 0; lane < 16; lane++) begin
      set_ppm(lane, (lane % 2 == 0) ? -80000.0 : 80000.0);
      generator[lane].an_idles = 0;
    end
    hold_identity(16'hFFFF, 6000.0, "on configuration words 8% off nominal");
    for (int lane = 0; lane < 16; lane++) begin
      set_ppm(lane, (lane % 2 == 0) ? -75000.0 : 75000.0);
      generator[lane].an_idles = 1;
    end
    hold_identity(16'hFFFF, 6000.0, "on configuration words and idles 7.5% off nominal");
    for (int lane = 0; lane < 16; lane++) begin
      logic [31:0] count;
      generator[lane].an_idles = 0;
      set_ppm(lane, 20.0 * (lane % 4) - 30.0 + 2.0 * (lane / 4));
      read_lane(lane, DEL_COUNT, count);
      if (count == 0)
        fail($sformatf("lane %0d deleted no configuration pair 8%% fast", lane));
      read_lane(lane, INS_COUNT, count);
      if (count == 0)
        fail($sformatf("lane %0d repeated no configuration pair 8%% slow", lane));
      expect_no_errors(lane, "on configuration words 8% off nominal");
      generator[lane].set_mode(GEN_GBE_FRAMES);
    end

    // frames 3% fast and then 3% slow, adapted by idles in the gaps. A
    // 200-word frame then moves the fill by six words at most.
    for (int lane = 0; lane < 16; lane++)
      set_ppm(lane, (lane % 2 == 0) ? 30000.0 : -30000.0);
    hold_identity(16'hFFFF, 2.5 * 256.0 * NOMINAL_NS[GBE], "on GbE frames 3% off nominal");
    for (int lane = 0; lane < 16; lane++)
      set_ppm(lane, (lane % 2 == 0) ? -30000.0 : 30000.0);
    hold_identity(16'hFFFF, 2.5 * 256.0 * NOMINAL_NS[GBE], "on GbE frames 3% off nominal");
    for (int lane = 0; lane < 16; lane++) begin
      logic [31:0] count;
      set_ppm(lane, 20.0 * (lane % 4) - 30.0 + 2.0 * (lane / 4));
      read_lane(lane, DEL_COUNT, count);
      if (count == 0)
        fail($sformatf("lane %0d deleted no idle on GbE frames 3%% fast", lane));
      read_lane(lane, INS_COUNT, count);
      if (count == 0)
        fail($sformatf("lane %0d repeated no idle on GbE frames 3%% slow", lane));
      expect_no_errors(lane, "on GbE frames 3% off nominal");
    end

    // ESCON again, with a violation beside the K28.5 that opens every idle
    // run. That word is no idle and no sequence, so each window holds an
    // ESCON miss and the protocol must clear.
    for (int lane = 0; lane < 16; lane++) begin
      retrain(lane, ESCON, GEN_ESCON, 0.0);
      rx_period[lane] = NOMINAL_NS[FC8G];
    end
    while (rx_resets_pending())
      #10;
    wait_protocol(16'hFFFF, 3, 8.0 * WINDOW_NS, "on ESCON words again");
    for (int lane = 0; lane < 16; lane++)
      generator[lane].escon_error = 1;
    wait_protocol(16'hFFFF, 0, 7.0 * WINDOW_NS, "with K28.5 beside a violation in every idle run");
    for (int lane = 0; lane < 16; lane++)
      generator[lane].escon_error = 0;
    wait_protocol(16'hFFFF, 3, 4.0 * WINDOW_NS, "once the violations stop");
    fc_near_miss();
  endtask

  // FC NEAR MISS
  // An LR whose third character is D10.2 matches no FC entry, so the FC
  // checker must count a miss for it. One opens every gap of the FC stream,
  // and the protocol must clear.
  task automatic fc_near_miss();
    logic [35:0] near_miss = set4(K28_5, dchar(9, 2), dchar(10, 2), dchar(9, 2));
    int sent [16];
    for (int lane = 0; lane < 16; lane++)
      retrain(lane, FC8G, GEN_FC_EVERY_SET, 0.0);
    while (rx_resets_pending())
      #10;
    wait_protocol(16'hFFFF, 1, 8.0 * WINDOW_NS, "on every FC set before the near miss");

    for (int lane = 0; lane < 16; lane++) begin
      generator[lane].near_miss = near_miss;
      sent[lane] = generator[lane].foreign_sent;
    end
    wait_protocol(16'hFFFF, 0, 7.0 * WINDOW_NS, "with an LR near miss in every gap");
    for (int lane = 0; lane < 16; lane++) begin
      if (generator[lane].foreign_sent - sent[lane] < 8)
        fail($sformatf("lane %0d sent only %0d near misses", lane, generator[lane].foreign_sent - sent[lane]));
      generator[lane].near_miss = '0;
    end
    wait_protocol(16'hFFFF, 1, 4.0 * WINDOW_NS, "once the near misses stop");
  endtask

  // TEST FRAME FAULTS
  // Every client carries 8GFC frames that hold an unknown ordered set, ended
  // like an EOF, followed by four fill words. FC frame content is data
  // words only, so these fill words lie between frames and may be deleted
  // or repeated. The lanes run
  // 2.5% off nominal, which moves the fill by about five words a frame and
  // takes it past a threshold before the fault arrives. On a fast lane the
  // fill then peaks near 21 words, which must not be flagged as an overflow.
  // Each lane runs fast and then slow. Every frame also carries twelve
  // identical data words that repeat the second character of NOS, OLS or
  // LR, which must not pass for a primitive sequence. Its payload ends with
  // six copies of NOS, OLS, LR or LRR in which D28.5 stands for the K28.5,
  // and these are data too, so none of them may be deleted or repeated
  // wherever the fill stands. Faults start only once the lanes run, because
  // an adapter that takes the forced protocol in mid-frame counts as between
  // frames until the next SOF. The link opens with 8.5 us of two comma words
  // and a data word in turn, at the nominal rate, and each lane must gain
  // sync and run within its first 6 us.
  localparam int OPENING_GROUPS = 1200;

  task automatic test_frame_faults();
    logic [31:0] deleted [16];
    logic [31:0] inserted [16];
    for (int lane = 0; lane < 16; lane++) begin
      generator[lane].frame_min = 392;
      generator[lane].frame_max = 424;
      generator[lane].opening_groups = OPENING_GROUPS;
      configure_lane(lane, FC8G, GEN_FC_FRAMES, 0.0, lane % 4 >= 2);
      generator[lane].gap_min = 8;
      generator[lane].gap_max = 14;
    end
    power_up(1);
    wait_running(16'hFFFF, 6000.0, 1);
    for (int lane = 0; lane < 16; lane++) begin
      clear_counters(lane);
      generator[lane].frame_faults = 1;
      generator[lane].data_run = 12;
      generator[lane].lookalike_sets = 6;
    end
    #(3.0 * OPENING_GROUPS * NOMINAL_NS[FC8G] - now());
    for (int lane = 0; lane < 16; lane++)
      set_ppm(lane, (lane % 2 == 0) ? 25000.0 : -25000.0);
    #10000;
    for (int lane = 0; lane < 16; lane++)
      set_ppm(lane, (lane % 2 == 0) ? -25000.0 : 25000.0);
    #10000;

    // Counts at both ends, once the last units have reached the egress
    for (int lane = 0; lane < 16; lane++)
      set_ppm(lane, 0.0);
    #3000;
    for (int lane = 0; lane < 16; lane++) begin
      read_lane(lane, DEL_COUNT, deleted[lane]);
      read_lane(lane, INS_COUNT, inserted[lane]);
      expect_no_errors(lane, "with faults inside frames");
      check_identity(lane);
    end
    for (int lane = 0; lane < 16; lane++) begin
      int seen_deleted = scoreboard[lane].deleted_seen();
      int seen_inserted = scoreboard[lane].inserted_seen();
      $display("bench: lane %0d DEL_COUNT %0d INS_COUNT %0d, seen at egress %0d deleted %0d inserted",
               lane, deleted[lane], inserted[lane], seen_deleted, seen_inserted);
      if (deleted[lane] == 0 || inserted[lane] == 0)
        fail($sformatf("lane %0d ran fast and slow but deleted %0d and inserted %0d units", lane, deleted[lane],
                       inserted[lane]));
      if (int'(deleted[lane]) > seen_deleted + 2 || int'(deleted[lane]) < seen_deleted - 2
          || int'(inserted[lane]) > seen_inserted + 2 || int'(inserted[lane]) < seen_inserted - 2)
        fail($sformatf("lane %0d counts %0d deleted and %0d inserted units, the egress shows %0d and %0d",
                       lane, deleted[lane], inserted[lane], seen_deleted, seen_inserted));
      if (scoreboard[lane].blocks_checked == 0)
        fail($sformatf("client %0d: no block checked", lane));
    end
    counter_carry();

    // FC misses in every window
    // Frames of 100 to 150 words put a gap, and so a foreign set, in every
    // window. The detected protocol must fall to 0 within four windows of
    // the first one. The forced type keeps the lanes running meanwhile.
    for (int lane = 0; lane < 16; lane++) begin
      generator[lane].frame_min = 200;
      generator[lane].frame_max = 300;
      generator[lane].set_mode(GEN_FC_FRAMES);
    end
    wait_protocol(16'hFFFF, 1, 4.0 * WINDOW_NS, "on FC frames");
    for (int lane = 0; lane < 16; lane++)
      generator[lane].foreign_sets = 1;
    wait_protocol(16'hFFFF, 0, 8.0 * WINDOW_NS, "with a foreign set in every FC gap");
    for (int lane = 0; lane < 16; lane++)
      generator[lane].foreign_sets = 0;
    lost_eof_fill();
    unknown_set_fill();
  endtask

  // FILL AFTER A LOST EOF
  // Every lane sends SOFi3, 40 data characters and an EOFt whose character
  // lane % 4 goes out as a code violation, and then 1100 fill sets. Lanes 0
  // to 3 and 8 to 11 run 2.5% fast and the others 2.5% slow for 4.5 us
  // from their EOF, which moves the fill by 10.6 words a microsecond, so a
  // buffer that kept the fill would overflow or underflow within 2 us. The
  // fill after the lost EOF lies between frames and must be deleted or
  // repeated, and the last two sets before the next SOF must stay.
  localparam real LOST_EOF_NS = 4500.0;

  task automatic lost_eof_fill();
    logic [31:0] count;
    logic [31:0] deleted [16];
    logic [31:0] inserted [16];
    int seen_deleted [16];
    int seen_inserted [16];
    int sent [16];
    real due [16] = '{default: -1.0};
    bit [15:0] pending = 16'hFFFF;
    for (int lane = 0; lane < 16; lane++) begin
      clear_counters(lane);
      sent[lane] = generator[lane].lost_eofs_sent;
      seen_deleted[lane] = scoreboard[lane].deleted_seen();
      seen_inserted[lane] = scoreboard[lane].inserted_seen();
      generator[lane].lost_eof = lane % 4;
    end
    while (pending != 0) begin
      for (int lane = 0; lane < 16; lane++) begin
        if (pending[lane] && due[lane] < 0.0 && generator[lane].lost_eofs_sent != sent[lane]) begin
          set_ppm(lane, ((lane / 4) % 2 == 0) ? 25000.0 : -25000.0);
          due[lane] = now() + LOST_EOF_NS;
        end
        if (pending[lane] && due[lane] >= 0.0 && now() >= due[lane]) begin
          set_ppm(lane, 0.0);
          pending[lane] = 0;
        end
      end
      #1;
    end

    // counts at both ends, once the next SOF has closed the fill run
    #2500;
    for (int lane = 0; lane < 16; lane++) begin
      bit fast = (lane / 4) % 2 == 0;
      read_lane(lane, DEL_COUNT, deleted[lane]);
      read_lane(lane, INS_COUNT, inserted[lane]);
      seen_deleted[lane] = scoreboard[lane].deleted_seen() - seen_deleted[lane];
      seen_inserted[lane] = scoreboard[lane].inserted_seen() - seen_inserted[lane];
      $display("bench: lane %0d after a lost EOF DEL_COUNT %0d INS_COUNT %0d, seen at egress %0d deleted %0d inserted",
               lane, deleted[lane], inserted[lane], seen_deleted[lane], seen_inserted[lane]);
      if ((fast && deleted[lane] == 0) || (!fast && inserted[lane] == 0))
        fail($sformatf("lane %0d 2.5%% %s on fill after an EOF with a violation in character %0d: DEL_COUNT %0d INS_COUNT %0d",
                       lane, fast ? "fast" : "slow", lane % 4, deleted[lane], inserted[lane]));
      if (int'(deleted[lane]) > seen_deleted[lane] + 2 || int'(deleted[lane]) < seen_deleted[lane] - 2
          || int'(inserted[lane]) > seen_inserted[lane] + 2 || int'(inserted[lane]) < seen_inserted[lane] - 2)
        fail($sformatf("lane %0d counts %0d deleted and %0d inserted units after a lost EOF, the egress shows %0d and %0d",
                       lane, deleted[lane], inserted[lane], seen_deleted[lane], seen_inserted[lane]));
      for (int register = CV_COUNT; register <= UNF_COUNT; register++) begin
        read_lane(lane, register, count);
        if (count != ((register == CV_COUNT) ? 1 : 0))
          fail($sformatf("lane %0d 2.5%% %s on fill after an EOF with a violation in character %0d: counter %0h reads %0d, expected %0d",
                         lane, fast ? "fast" : "slow", lane % 4, register, count, (register == CV_COUNT) ? 1 : 0));
      end
    end
  endtask

  // FILL AFTER AN UNKNOWN SET
  // Frames of 16 data words end with K28.5 D21.1 D21.6 D21.6, which ends
  // like an EOF but is none, and then one Idle and one ARB(ff) before the
  // next SOF. The Idle stands in for the EOF and may be neither deleted nor
  // repeated, and the ARB(ff) may be repeated but not deleted. Every lane
  // runs 2.5% slow for 4 us, so that its buffer must insert a unit every
  // few frames.
  localparam real UNKNOWN_SLOW_NS = 4000.0;

  task automatic unknown_set_fill();
    logic [31:0] count;
    logic [31:0] inserted [16];
    int seen_inserted [16];
    for (int lane = 0; lane < 16; lane++)
      generator[lane].set_mode(GEN_FC_OPEN_END);
    #1000;
    for (int lane = 0; lane < 16; lane++) begin
      clear_counters(lane);
      seen_inserted[lane] = scoreboard[lane].inserted_seen();
      set_ppm(lane, -25000.0);
    end
    #(UNKNOWN_SLOW_NS);
    for (int lane = 0; lane < 16; lane++)
      set_ppm(lane, 0.0);
    #2000;

    for (int lane = 0; lane < 16; lane++) begin
      read_lane(lane, INS_COUNT, inserted[lane]);
      seen_inserted[lane] = scoreboard[lane].inserted_seen() - seen_inserted[lane];
      $display("bench: lane %0d after unknown sets INS_COUNT %0d, seen at egress %0d inserted", lane, inserted[lane],
               seen_inserted[lane]);
      if (inserted[lane] == 0 || int'(inserted[lane]) > seen_inserted[lane] + 2
          || int'(inserted[lane]) < seen_inserted[lane] - 2)
        fail($sformatf("lane %0d 2.5%% slow on frames ended by an unknown set: INS_COUNT %0d, the egress shows %0d",
                       lane, inserted[lane], seen_inserted[lane]));
      for (int register = CV_COUNT; register <= DEL_COUNT; register++) begin
        read_lane(lane, register, count);
        if (count != 0)
          fail($sformatf("lane %0d 2.5%% slow on frames ended by an unknown set: counter %0h reads %0d", lane,
                         register, count));
      end
    end
  endtask

  // ARBITER ORDER OF QUAD 0
  // Lanes 0 to 3 are restarted on one train of clock edges and carry the
  // same words, so all four finish each block in the same core cycle. The
  // arbiter then takes them in one fixed rotation every round. With
  // eg_ready held at 1 each client keeps its calendar slot, so neighbouring
  // lanes leave egress in consecutive cycles, except for the one pair that
  // the rotation splits, whose second lane can reach the buffer after its
  // slot has passed.
  localparam int ORDER_BLOCKS = 64;     // blocks of each lane under watch

  bit     order_watch = 0;
  longint order_last [4];
  int     order_count [4];
  int     order_splits [4];

  // Sampled at the falling edge, where eg_valid and eg_ready hold the values
  // of the next rising edge.
  always @(negedge core_clk)
    if (order_watch && eg_valid && eg_ready && eg_client < 4) begin
      int lane = int'(eg_client);
      if (lane > 0 && order_last[lane - 1] >= 0 && cycle - order_last[lane - 1] != 1)
        order_splits[lane]++;
      order_last[lane] = cycle;
      order_count[lane]++;
    end

  task automatic arbiter_order();
    real saved_period [4];
    int  split_pairs = 0;
    for (int lane = 0; lane < 4; lane++) begin
      stream_paused[lane] = 1;
      scoreboard[lane].mark_break(1);
      rx_running[lane] = 0;
      saved_period[lane] = rx_period[lane];
    end
    #20;

    // one word stream on all four
    for (int lane = 0; lane < 4; lane++) begin
      rx_period[lane] = NOMINAL_NS[FC8G];
      generator[lane].plan.delete();
      generator[lane].current_valid = 0;
      generator[lane].bits = '0;
      generator[lane].nbits = 0;
      generator[lane].slipped = 0;
      generator[lane].plain_data = 1;
      generator[lane].rd = 0;
      line_words[lane].delete();
      repeat (RESET_EDGES + 3)
        line_words[lane].push_back(encode_word(lane, K28_5, dchar(21, 4)));
      repeat (16) begin
        line_words[lane].push_back(encode_word(lane, K28_5, dchar(21, 4)));
        line_words[lane].push_back(encode_word(lane, dchar(21, 5), dchar(21, 5)));
      end
    end

    // clocks restarted together under reset
    for (int lane = 0; lane < 4; lane++) begin
      rx_rst_n[lane] = 0;
      set_cause(lane, CAUSE_RX_RESET, 1);
    end
    for (int lane = 0; lane < 4; lane++)
      rx_running[lane] = 1;
    repeat (RESET_EDGES)
      @(posedge rx_clk[0]);
    @(negedge rx_clk[0]);
    for (int lane = 0; lane < 4; lane++) begin
      rx_rst_n[lane] = 1;
      set_cause(lane, CAUSE_RX_RESET, 0);
    end
    eg_ready_percent = 100;
    wait_running(16'h000F, 6000.0);
    #1000;

    // egress cycles of each round
    for (int lane = 0; lane < 4; lane++) begin
      order_last[lane] = -1;
      order_count[lane] = 0;
      order_splits[lane] = 0;
    end
    order_watch = 1;
    #(ORDER_BLOCKS * 8.0 * NOMINAL_NS[FC8G] + 100.0);
    order_watch = 0;
    for (int lane = 0; lane < 4; lane++)
      if (order_count[lane] < ORDER_BLOCKS - 2)
        fail($sformatf("client %0d delivered %0d blocks in %0d block times on one stream with lanes 0 to 3",
                       lane, order_count[lane], ORDER_BLOCKS));
    for (int lane = 1; lane < 4; lane++)
      if (order_splits[lane] != 0)
        split_pairs++;
    $display("bench: quad 0 lanes in step, %0d blocks each, clients 1 to 3 apart from the one before in %0d, %0d and %0d",
             order_count[0], order_splits[1], order_splits[2], order_splits[3]);
    if (split_pairs > 1)
      fail($sformatf("quad 0: blocks finished in one cycle by lanes 0 to 3 left egress out of round-robin order, clients 1, 2 and 3 apart from the client before in %0d, %0d and %0d of %0d blocks",
                     order_splits[1], order_splits[2], order_splits[3], order_count[0]));

    // own streams again
    for (int lane = 0; lane < 4; lane++) begin
      rx_period[lane] = saved_period[lane];
      generator[lane].plain_data = 0;
    end
    wait_running(16'h000F, 6000.0);
    #1000;
    for (int lane = 0; lane < 4; lane++)
      stream_paused[lane] = 0;
    #2000;
  endtask

  // LOCK AT A NEW OFFSET
  // Lane 13 holds sync at offset 10 and loses it on four bad words. One
  // extra code group in the comma-free words that follow moves its commas
  // to offset 0, where it locks on K28.5 D21.4, a comma in code group 0
  // alone, sends a single K28.5 K28.5 word and reaches SYNC. Four odd words
  // (D21.5 K28.5) then follow. Only one word with commas in both code
  // groups has arrived since LOSS, so the word phase is still fixed and the
  // odd words must cost a second loss of sync.
  localparam int MOVE_LANE = 13;

  logic [9:0] move_groups [$];

  function automatic void move_char(char_t c);
    move_groups.push_back(enc_code[generator[MOVE_LANE].rd][c]);
    generator[MOVE_LANE].rd = enc_rd[generator[MOVE_LANE].rd][c];
  endfunction

  function automatic void move_word(char_t first, char_t second);
    move_char(first);
    move_char(second);
  endfunction

  task automatic lock_offset_move();
    char_t       d21_4 = dchar(21, 4);
    char_t       d21_5 = dchar(21, 5);
    logic [31:0] count;
    read_lane(MOVE_LANE, LOS_COUNT, count);
    stream_paused[MOVE_LANE] = 1;
    scoreboard[MOVE_LANE].mark_break(1);
    generator[MOVE_LANE].plan.delete();
    generator[MOVE_LANE].current_valid = 0;
    generator[MOVE_LANE].bits = '0;
    generator[MOVE_LANE].nbits = 0;
    generator[MOVE_LANE].slipped = 0;

    // offset 10, after one leading code group
    move_groups.delete();
    move_char(d21_5);
    repeat (16)
      move_word(d21_5, d21_5);
    repeat (24) begin
      move_word(K28_5, d21_4);
      move_word(d21_5, d21_5);
    end

    // four bad words, then comma-free words and the extra code group
    repeat (4) begin
      move_groups.push_back(generator[MOVE_LANE].rd ? 10'h3FF : 10'h000);
      move_char(d21_5);
    end
    repeat (12)
      move_word(d21_5, d21_5);
    move_char(d21_5);

    // offset 0
    move_word(K28_5, d21_4);
    move_word(K28_5, K28_5);
    move_word(K28_5, d21_4);
    repeat (6) begin
      move_word(d21_5, d21_5);
      move_word(K28_5, d21_4);
    end
    repeat (4)
      move_word(d21_5, K28_5);
    repeat (24) begin
      move_word(K28_5, d21_4);
      move_word(d21_5, d21_5);
    end

    line_words[MOVE_LANE].delete();
    for (int i = 0; i + 1 < move_groups.size(); i += 2)
      line_words[MOVE_LANE].push_back({move_groups[i + 1], move_groups[i]});
    rx_reset_after(MOVE_LANE, 0.0);
    while (line_words[MOVE_LANE].size() != 0)
      #20;
    #500;
    read_lane(MOVE_LANE, LOS_COUNT, count);
    if (count != 2)
      fail($sformatf("lane %0d LOS_COUNT %0d after a move from offset 10 to 0, one word with commas in both code groups and four odd words, expected 2",
                     MOVE_LANE, count));

    // frames again
    wait_running(16'(1 << MOVE_LANE), 6000.0);
    #1000;
    stream_paused[MOVE_LANE] = 0;
    #2000;
  endtask

  // MAIN
  initial begin
    int seed = 1;
    real limit_ns;
    process self;
    build_tables();
    check_tables();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    self = process::self();
    self.srandom(seed);
    $timeformat(-9, 3, " ns", 12);
    for (int lane = 0; lane < 16; lane++) begin
      scoreboard[lane] = new(lane);
      generator[lane] = new(lane, scoreboard[lane]);
    end

    case (test_name)
      "workload": limit_ns = 110000.0;
      "protocol_mix": limit_ns = 90000.0;
      "cold_start": limit_ns = 95000.0;
      "ordered_sets": limit_ns = 230000.0;
      "frame_faults": limit_ns = 110000.0;
      "config_link": limit_ns = 150000.0;
      "resets": limit_ns = 150000.0;
      "line_errors": limit_ns = 140000.0;
      "egress_backpressure": limit_ns = 90000.0;
      default: limit_ns = 60000.0;
    endcase
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: %s still running at %0.0f ns", test_name, limit_ns));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    $display("bench: test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period);
    case (test_name)
      "workload": test_workload();
      "protocol_mix": test_protocol_mix();
      "rate_adapt": test_rate_adapt(seed);
      "line_errors": test_line_errors();
      "resets": test_resets();
      "reset_stress": test_reset_stress();
      "config_link": test_config_link();
      "egress_backpressure": test_egress_backpressure();
      "cold_start": test_cold_start();
      "ordered_sets": test_ordered_sets();
      "frame_faults": test_frame_faults();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Bad code groups must decode as the bench means them to.
  function automatic void check_tables();
    bit rd;
    bit violation;
    bit disparity;
    char_t c;
    for (int start = 0; start < 2; start++) begin
      rd = bit'(start);
      c = decode_code(start ? 10'h3FF : 10'h000, rd, violation, disparity);
      if (!violation || rd != bit'(start) || c != ERR_CHAR)
        fail("violation code group does not decode as one");
      for (int y = 0; y < 4; y += 3) begin
        rd = bit'(start);
        c = decode_code(enc_code[!start][dchar(3, y)], rd, violation, disparity);
        if (!disparity || violation || c != ERR_CHAR)
          fail("disparity error code group does not decode as one");
      end
    end
    for (int start = 0; start < 2; start++)
      for (int kind = 3; kind <= 4; kind++) begin
        rd = bit'(start);
        c = decode_code(mixed_code(kind, bit'(start)), rd, violation, disparity);
        if (!violation || disparity || c != ERR_CHAR || rd != bit'(kind == 3 ? !start : start))
          fail($sformatf("code group %010b of valid sub-blocks in neither column does not decode as a violation",
                         mixed_code(kind, bit'(start))));
      end
    if (mixed_code(3, 0) != 10'b1011_101101 || mixed_code(4, 0) != 10'b0010_000111)
      fail("valid sub-blocks in neither column are packed wrongly");
    if (enc_code[0][K28_5] != 10'b0101111100 || !has_comma(enc_code[1][K28_5]))
      fail("K28.5 encodes wrongly");
  endfunction

endmodule
