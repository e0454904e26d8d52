module cfe_classify_tb;

  localparam logic [8:0] K28_1 = 9'h13C;
  localparam logic [8:0] K28_5 = 9'h1BC;
  localparam logic [8:0] K28_6 = 9'h1DC;
  localparam logic [8:0] K28_7 = 9'h1FC;
  localparam logic [8:0] K23_7 = 9'h1F7;
  localparam logic [8:0] K27_7 = 9'h1FB;
  localparam logic [8:0] K29_7 = 9'h1FD;

  localparam int FC = 1;
  localparam int GBE = 2;
  localparam int ESCON = 3;
  localparam int MIXED = 4;          // FC and GbE ordered sets in one stream
  localparam int GBE_FULL = 5;       // 1518-byte frames at the minimum gap
  localparam int ESCON_SHIFTED = 6;  // ESCON locked one character off
  localparam int ESCON_SHIFTED_SEQUENCE = 7;
  localparam int ESCON_FRAMES = 8;   // K28.5 beside a control character in either order
  localparam int ESCON_ERRORS = 9;   // idles with K28.5 beside an error character
  localparam logic [8:0] ERR_CHAR = 9'h1FF;

  logic        rx_clk;
  logic        rx_rst;
  logic [17:0] rx_char;
  logic        rx_sync;
  logic [1:0]  rx_protocol;
  logic        core_clk;
  logic        core_rst;
  logic [11:0] rate_count;
  logic        rate_valid;
  logic        clock_stopped;
  logic [2:0]  client_type;

  cfe_classify u_dut (
    .rx_clk        (rx_clk),
    .rx_rst        (rx_rst),
    .rx_char       (rx_char),
    .rx_sync       (rx_sync),
    .rx_protocol   (rx_protocol),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .core_protocol (rx_protocol),
    .rate_count    (rate_count),
    .rate_valid    (rate_valid),
    .clock_stopped (clock_stopped),
    .client_type   (client_type)
  );

  // ------------------------------------------------------------------
  // CLOCKS
  // ------------------------------------------------------------------

  realtime rx_half = 1.176;
  bit      rx_running = 1'b1;

  initial core_clk = 1'b0;
  always #0.5 core_clk = ~core_clk;

  initial begin
    rx_clk = 1'b0;
    forever begin
      #(rx_half);
      if (rx_running) begin
        rx_clk = ~rx_clk;
      end
    end
  end

  // ------------------------------------------------------------------
  // WORD STREAM
  // ------------------------------------------------------------------

  int          mode;
  logic [17:0] pending [$];
  int          rx_words;

  function automatic logic [8:0] data(input logic [7:0] value);
    return {1'b0, value};
  endfunction

  function automatic logic [17:0] pair(input logic [8:0] first, input logic [8:0] second);
    return {second, first};
  endfunction

  task automatic push_fc();
    int choice;
    choice = $urandom_range(9);
    if (choice < 5) begin
      pending.push_back(pair(K28_5, data(8'h95)));
      pending.push_back(pair(data(8'hB5), data(8'hB5)));
    end else if (choice == 5) begin
      pending.push_back(pair(K28_5, data(8'h95)));
      pending.push_back(pair(data(8'h4A), data(8'h4A)));
    end else if (choice == 6) begin
      pending.push_back(pair(K28_5, data(8'h94)));
      pending.push_back(pair(data(8'hFF), data(8'hFF)));
    end else begin
      pending.push_back(pair(K28_5, data(8'hB5)));
      pending.push_back(pair(data(8'h56), data(8'h56)));
      for (int i = 0; i < 2 * $urandom_range(1, 8); i++) begin
        pending.push_back(pair(data(8'($urandom)), data(8'($urandom))));
      end
      pending.push_back(pair(K28_5, data(($urandom_range(1) == 0) ? 8'h95 : 8'hB5)));
      pending.push_back(pair(data(8'hD5), data(8'hD5)));
    end
  endtask

  task automatic push_gbe();
    int choice;
    choice = $urandom_range(5);
    if (choice < 4) begin
      pending.push_back(pair(K28_5, data(8'h50)));
    end else if (choice == 4) begin
      pending.push_back(pair(K28_5, data(8'hC5)));
    end else begin
      pending.push_back(pair(K27_7, data(8'($urandom))));
      for (int i = 0; i < $urandom_range(2, 10); i++) begin
        pending.push_back(pair(data(8'($urandom)), data(8'($urandom))));
      end
      pending.push_back(pair(K29_7, K23_7));
    end
  endtask

  task automatic push_escon();
    if ($urandom_range(3) == 0) begin
      pending.push_back(pair(K28_5, data(8'hE4)));
    end else begin
      pending.push_back(pair(K28_5, K28_5));
    end
  endtask

  // /S/ and 1517 bytes, /T/ /R/, then five /I2/ for the 12-byte gap
  task automatic push_gbe_full();
    pending.push_back(pair(K27_7, data(8'h55)));
    for (int i = 0; i < 758; i++) begin
      pending.push_back(pair(data(8'($urandom)), data(8'($urandom))));
    end
    pending.push_back(pair(K29_7, K23_7));
    for (int i = 0; i < 5; i++) begin
      pending.push_back(pair(K28_5, data(8'h50)));
    end
  endtask

  task automatic push_escon_shifted();
    if ($urandom_range(3) == 0) begin
      pending.push_back(pair(data(8'hE4), K28_5));
    end else begin
      pending.push_back(pair(K28_5, K28_5));
    end
  endtask

  // Idles or a sequence, then a frame whose delimiters put K28.5 beside a
  // control character in either order, as a lane locked one character off
  // would see them.
  task automatic push_escon_frame();
    logic [17:0] opening [5];
    logic [17:0] closing [3];
    opening = '{pair(K28_5, K27_7), pair(K27_7, K28_5), pair(K28_5, K28_7), pair(K28_1, K28_5), pair(K28_5, K28_1)};
    closing = '{pair(K29_7, K28_5), pair(K28_5, K28_6), pair(K29_7, K29_7)};
    for (int i = 0; i < $urandom_range(2, 8); i++) begin
      push_escon();
    end
    pending.push_back(opening[$urandom_range(4)]);
    for (int i = 0; i < $urandom_range(2, 10); i++) begin
      pending.push_back(pair(data(8'($urandom)), data(8'($urandom))));
    end
    pending.push_back(closing[$urandom_range(2)]);
  endtask

  // One error character beside K28.5 every 64 words, so every window misses.
  task automatic push_escon_errors();
    for (int i = 0; i < 63; i++) begin
      pending.push_back(pair(K28_5, K28_5));
    end
    pending.push_back(($urandom_range(1) == 0) ? pair(K28_5, ERR_CHAR) : pair(ERR_CHAR, K28_5));
  endtask

  always @(posedge rx_clk) begin
    if (pending.size() == 0) begin
      case (mode)
        ESCON_FRAMES: push_escon_frame();
        ESCON_ERRORS: push_escon_errors();
        FC: push_fc();
        GBE: push_gbe();
        ESCON: push_escon();
        GBE_FULL: push_gbe_full();
        ESCON_SHIFTED: push_escon_shifted();
        ESCON_SHIFTED_SEQUENCE: pending.push_back(pair(data(8'hE4), K28_5));
        default: begin
          if ($urandom_range(1) == 0) begin
            push_fc();
          end else begin
            push_gbe();
          end
        end
      endcase
    end
    rx_char <= pending.pop_front();
    rx_words++;
  end

  // ------------------------------------------------------------------
  // CHECKS
  // ------------------------------------------------------------------

  int errors = 0;

  task automatic expect_value(input string name, input int got, input int want);
    if (got != want) begin
      errors++;
      $display("ERROR %s: %0d, expected %0d", name, got, want);
    end
  endtask

  // reference for the type filter, checked before every window update
  function automatic int type_of(input int count, input int protocol);
    if (protocol == 1 && count >= 120 && count <= 326) return 1;
    if (protocol == 1 && count >= 327 && count <= 652) return 2;
    if (protocol == 1 && count >= 653 && count <= 1305) return 3;
    if (protocol == 1 && count >= 1306 && count <= 2200) return 4;
    if (protocol == 2 && count >= 230 && count <= 282) return 5;
    if (protocol == 3 && count >= 30 && count <= 52) return 6;
    return 0;
  endfunction

  int model_type = 0;
  int model_last = 0;
  int model_windows = 0;

  always @(posedge core_clk) begin
    if (core_rst) begin
      model_type = 0;
      model_last = 0;
    end else if (u_dut.candidate_ready) begin
      if (type_of(int'(rate_count), int'(rx_protocol)) == model_last) begin
        model_type = model_last;
      end
      model_last = type_of(int'(rate_count), int'(rx_protocol));
    end else if (u_dut.rate_ready) begin
      model_windows++;
      if (int'(client_type) != model_type) begin
        errors++;
        $display("ERROR client_type %0d, reference %0d", client_type, model_type);
      end
    end
  end

  // windows closed in a row with the ESCON checker at 8 hits
  int escon_full_windows = 0;

  always @(posedge rx_clk) begin
    if (!rx_rst && u_dut.window_end) begin
      escon_full_windows = u_dut.escon_hits[3] ? escon_full_windows + 1 : 0;
    end
  end

  task automatic hold_protocol(input string name, input int protocol, input int windows);
    int start;
    start = rx_words;
    while (rx_words - start < windows * 256) begin
      @(posedge rx_clk);
      if (int'(rx_protocol) != protocol) begin
        errors++;
        $display("ERROR %s: protocol %0d after %0d words", name, rx_protocol, rx_words - start);
        return;
      end
    end
    $display("%s: protocol %0d held for %0d windows", name, rx_protocol, windows);
  endtask

  // Detection takes at most two rx windows of 256 words, and the type
  // needs two agreeing core windows of 4096 cycles after that.
  task automatic run_client(input string name, input int stream, input realtime period, input int protocol, input int expected_type, input real nominal);
    mode = stream;
    rx_half = period / 2.0;
    pending.delete();
    rx_rst = 1'b1;
    core_rst = 1'b1;
    rx_sync = 1'b1;
    repeat (8) @(posedge rx_clk);
    rx_rst = 1'b0;
    repeat (8) @(posedge core_clk);
    core_rst = 1'b0;
    #(period * 2.0 * 256.0 + 4.096e3 * 3.0 + 200.0);
    expect_value({name, " rx_protocol"}, int'(rx_protocol), protocol);
    expect_value({name, " client_type"}, int'(client_type), expected_type);
    expect_value({name, " rate_valid"}, int'(rate_valid), 1);
    expect_value({name, " clock_stopped"}, int'(clock_stopped), 0);
    if (real'(rate_count) < nominal - 2.0 || real'(rate_count) > nominal + 2.0) begin
      errors++;
      $display("ERROR %s rate_count %0d, nominal %.1f", name, rate_count, nominal);
    end
    $display("%s: protocol %0d type %0d rate_count %0d", name, rx_protocol, client_type, rate_count);
  endtask

  initial begin
    int start;
    int boundary_counts [2];

    rx_char = '0;
    rx_sync = 1'b0;
    rx_rst = 1'b1;
    core_rst = 1'b1;
    rx_words = 0;
    mode = FC;

    run_client("FC1G", FC, 18.8235, 1, 1, 217.6);
    run_client("FC2G", FC, 9.4118, 1, 2, 435.2);
    run_client("FC4G", FC, 4.7059, 1, 3, 870.4);
    run_client("FC8G", FC, 2.3529, 1, 4, 1740.8);
    run_client("GbE", GBE, 16.0, 2, 5, 256.0);
    run_client("ESCON", ESCON, 100.0, 3, 6, 40.96);

    // FC below the 1GFC range is no known client
    run_client("FC at 20 MHz", FC, 50.0, 1, 0, 81.92);

    // four windows in a row with misses by the declared checker clear it
    run_client("FC4G again", FC, 4.7059, 1, 3, 870.4);
    mode = MIXED;
    start = rx_words;
    while (rx_protocol == 2'd1 && rx_words - start < 8 * 256) begin
      @(posedge rx_clk);
    end
    if (rx_words - start <= 3 * 256 || rx_words - start > 4 * 256 + 8) begin
      errors++;
      $display("ERROR undecided windows: protocol cleared after %0d words", rx_words - start);
    end
    $display("mixed stream: protocol %0d after %0d words", rx_protocol, rx_words - start);

    // long GbE frames leave fewer than 8 idles in a window, which is no
    // reason to drop the link
    run_client("GbE full frames", GBE, 16.0, 2, 5, 256.0);
    mode = GBE_FULL;
    hold_protocol("GbE full frames", 2, 8);
    expect_value("GbE full frames client_type", int'(client_type), 5);

    // ESCON with sequences as (Dx, K28.5)
    run_client("ESCON one character off", ESCON_SHIFTED, 100.0, 3, 6, 40.96);
    mode = ESCON_SHIFTED_SEQUENCE;
    hold_protocol("ESCON shifted sequence", 3, 6);
    if (escon_full_windows < 4) begin
      errors++;
      $display("ERROR ESCON shifted sequence: only %0d windows with 8 hits", escon_full_windows);
    end

    // ESCON frames, with K28.5 beside a control character
    run_client("ESCON frames", ESCON_FRAMES, 100.0, 3, 6, 40.96);
    mode = ESCON_FRAMES;
    hold_protocol("ESCON frames", 3, 6);

    // an error character beside K28.5 stays a miss
    run_client("ESCON with error characters", ESCON_ERRORS, 100.0, 0, 0, 40.96);

    // a window without sync clears the result at once
    run_client("GbE again", GBE, 16.0, 2, 5, 256.0);
    rx_sync = 1'b0;
    start = rx_words;
    while (rx_protocol == 2'd2 && rx_words - start < 8 * 256) begin
      @(posedge rx_clk);
    end
    if (rx_words - start > 2 * 256 + 8) begin
      errors++;
      $display("ERROR sync loss: protocol cleared after %0d words", rx_words - start);
    end
    $display("sync off: protocol %0d after %0d words", rx_protocol, rx_words - start);

    // stopped rx clock
    run_client("FC2G again", FC, 9.4118, 1, 2, 435.2);
    rx_running = 1'b0;
    #(4.096e3 * 3.0);
    expect_value("stopped clock_stopped", int'(clock_stopped), 1);
    expect_value("stopped rate_count", int'(rate_count), 0);
    expect_value("stopped client_type", int'(client_type), 0);
    rx_running = 1'b1;
    #(4.096e3 * 4.0);
    expect_value("restarted clock_stopped", int'(clock_stopped), 0);
    expect_value("restarted client_type", int'(client_type), 2);

    // FC at about 652.5 words a window counts 652 and 653 in turn, which
    // give FC2G and FC4G, two types one bit 0 apart. The reference checks
    // the type at every window.
    mode = FC;
    rx_half = 6.278 / 2.0;
    pending.delete();
    rx_rst = 1'b1;
    core_rst = 1'b1;
    rx_sync = 1'b1;
    repeat (8) @(posedge rx_clk);
    rx_rst = 1'b0;
    repeat (8) @(posedge core_clk);
    core_rst = 1'b0;
    boundary_counts = '{default: 0};
    for (int window = 0; window < 12; window++) begin
      @(posedge u_dut.rate_ready);
      @(posedge core_clk);
      if (rate_count == 12'd652 || rate_count == 12'd653) begin
        boundary_counts[rate_count - 12'd652]++;
      end
    end
    if (boundary_counts[0] < 2 || boundary_counts[1] < 2) begin
      errors++;
      $display("ERROR FC at 652.5 words: %0d windows of 652 and %0d of 653 in 12", boundary_counts[0], boundary_counts[1]);
    end
    expect_value("FC at 652.5 words rx_protocol", int'(rx_protocol), 1);
    $display("FC at 652.5 words: %0d windows of 652, %0d of 653, type %0d", boundary_counts[0], boundary_counts[1],
             client_type);

    $display("type filter checked over %0d windows", model_windows);
    if (errors == 0) begin
      $display("PASS cfe_classify_tb");
    end else begin
      $display("FAIL cfe_classify_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
