package cfe_client_gen_pkg;

  import cfe_line_pkg::*;
  import cfe_ref_model_pkg::*;

  typedef enum int {
    GEN_RANDOM,                 // unencoded bits, nothing expected
    GEN_FC_FRAMES,              // frames with Idle or ARB(ff) between them
    GEN_FC_MIN_GAP,             // short frames with the shortest legal gap
    GEN_FC_LINK_UP,             // NOS, OLS, LR, LRR, Idle, then a few frames
    GEN_FC_FILL,                // fill words only
    GEN_FC_OPEN_END,            // short frames ended by an unknown set, one Idle and one ARB(ff)
    GEN_FC_EVERY_SET,           // every FC ordered set in each 160 words
    GEN_FC_PRIMITIVES,          // long NOS, OLS, LR and LRR sequences in turn
    GEN_GBE_FRAMES,
    GEN_GBE_AN,                 // /C1/ /C2/ only
    GEN_ESCON,                  // idle, sequences and frames
    GEN_ESCON_SEQ,              // continuous sequences
    GEN_ESCON_STEADY,           // one continuous sequence that never changes
    GEN_FALSE_COMMA,            // K28.7 D12.1 words, with a second comma five bits on
    GEN_COMMA_WORDS             // K28.5 D8.4 words
  } gen_mode_e;

  localparam int SPECIAL_NONE = 0;
  localparam int SPECIAL_EOF = 1;          // second character follows the disparity
  localparam int SPECIAL_GBE_IDLE = 2;     // /I1/ or /I2/ by the disparity
  localparam int SPECIAL_RD_PLUS = 3;      // payload word that ends at positive disparity
  localparam int SPECIAL_RD_MINUS = 4;
  localparam int SPECIAL_FOREIGN = 5;      // a set that the lane's own checker does not know
  localparam int SPECIAL_BAD_SECOND = 6;   // character 1 goes out as a code violation
  localparam int SPECIAL_SYNC_LOST = 7;    // first word after the receiver has lost sync
  localparam int SPECIAL_BAD_FIRST = 8;    // character 0 goes out as a code violation
  localparam int SPECIAL_ODD_COMMA = 9;    // D3.3 K28.5, a comma on an odd character
  localparam int SPECIAL_LOST_EOF = 10;    // EOF with one character sent as a code violation

  // aligned words passed on in sync after the fourth bad word (the
  // specification, Capture and comma alignment)
  localparam int LOSS_WORDS = 1;

  localparam char_t K28_1 = 9'h13C;
  localparam char_t K28_7 = 9'h1FC;

  typedef struct {
    unit_t unit;
    int special;
    bit data;                   // frame payload word, where errors are injected
  } plan_t;

  class client_gen;
    int lane;
    gen_mode_e mode = GEN_RANDOM;
    client_ref expected;

    // TRAFFIC SHAPE
    bit arb_fill = 0;
    int frame_min = 36;         // bytes
    int frame_max = 2140;
    int gap_min = 6;            // fill words
    int gap_max = 12;
    int short_gap_percent = 0;  // FC gaps of two fill words
    bit ficon = 0;
    int eof_kind = -1;          // 0 EOFt, 1 EOFn, 2 EOFa, 3 EOFni, -1 any
    bit foreign_sets = 0;       // K28.5 D5.6 D5.6 D5.6 at the start of every FC gap, an FC Idle before every GbE /S/
    logic [35:0] near_miss = '0; // if nonzero, this set opens every FC gap instead
    int foreign_sent = 0;
    bit fill_r_rdy = 0;         // an R_RDY among every 16 fill words of GEN_FC_FILL
    int primitive_words = 600;
    int primitive_kind = 0;
    bit frame_faults = 0;       // unknown ordered set and fill words near the end of every FC frame
    int data_run = 0;           // identical data words early in every frame, D21.2, D21.1 or D9.2 in both characters
    int lookalike_sets = 0;     // NOS, OLS, LR or LRR with D28.5 for K28.5, repeated at the end of every payload
    bit eof_alternate = 0;      // EOF after negative and positive disparity in turn
    bit silent = 0;             // line held at zero, no code groups sent
    char_t escon_foreign = '0;  // if nonzero, K28.5 and this character open every ESCON idle run
    bit an_idles = 0;           // a run of /I2/ after every run of GEN_GBE_AN pairs

    // LINE STATE
    bit rd = 0;
    logic [63:0] bits = '0;
    int nbits = 0;
    int slipped = 0;            // bits dropped from the line so far
    plan_t plan[$];
    plan_t current;
    int position = 0;
    bit current_valid = 0;
    int error_kind [8];

    // ERROR INJECTION
    int cv_requests = 0;
    int de_requests = 0;
    int de_pair_requests = 0;   // data words with both characters in the wrong column
    int mixed_requests = 0;     // data words with valid sub-blocks in neither column
    int mixed_sent = 0;         // words
    int burst_words = 0;
    int words_since_error = 0;
    int error_spacing = 64;     // words from one error to the next
    int cv_sent = 0;
    int de_sent = 0;

    // Four bad words inside one frame, three in a row and the fourth after
    // four good words. The aligner's error count must drop by one after the
    // four good words, so it peaks at three and sync holds.
    localparam int PATTERN_GAPS [3] = '{0, 0, 4};
    int pattern_requests = 0;
    int pattern_bad = 0;        // bad words of the pattern in progress
    int pattern_wait = 0;

    // Units sent clean (positive) and with a bad code group in every word
    // (negative), in turn. Each bad stretch ends in a slip break.
    int script [$];

    int frame_number = 0;
    logic [15:0] an_config = 16'h01A0;
    logic [15:0] an_previous = 16'h0000;
    int escon_sequence = 0;
    bit sequence_changed = 1;
    int sequence_chunks = 0;
    // An ESCON link opens with a sequence, so that the receiver locks with
    // K28.5 in character 0. Idles alone would let it lock one character off.
    bit escon_opening = 1;
    // Idle words that open the link instead. Both code groups of an idle
    // word carry a comma, so the receiver can lock with K28.5 in either
    // character of its words. No more idles follow them at once, so that
    // their run closes before the receiver has adapted it.
    int opening_idles = 0;
    // Groups of two comma words and a data word that open the link instead.
    // The gaps between commas are then even and odd in turn, and the aligner
    // must still reach sync on its third comma at the locked offset.
    int opening_groups = 0;
    // While plain_data is set, the line carries data words without a comma.
    // comma_words GbE idle words go out first at the next refill, so that the
    // receiver sees exactly that many commas.
    bit plain_data = 0;
    int comma_words = 0;
    // Groups of idle_group idle words, each after idle_spacing data words.
    int idle_group = 0;
    int idle_spacing = 280;
    int plain_words = 0;
    // Words with K28.1 in character 0 go out ahead of them. They carry a
    // comma but are no K28.5 word, so the receiver gains sync on them while
    // no checker counts a hit or a miss. FC Idle sets follow.
    int k28_1_words = 0;
    int fc_idle_sets = 0;
    // An ESCON idle run opens with K28.5 beside a violation.
    bit escon_error = 0;
    // The next FC frame ends in a loss of sync right after the first word of
    // an Idle (see add_sync_loss).
    bit sync_loss = 0;
    // The next refill sends odd_bad_words words with a violation in
    // character 0, odd_data_words data words, one D3.3 K28.5 word and fill
    // (see add_odd_comma). odd_rd, if not -1, is the disparity in front of
    // the D3.3.
    bit odd_comma = 0;
    int odd_bad_words = 4;
    int odd_data_words = 40;
    int odd_rd = -1;
    int odd_plans = 0;
    int odd_commas_sent = 0;
    // The next FC frame is a short one whose EOFt carries a violation in
    // character lost_eof, and only fill follows it (see add_lost_eof).
    int lost_eof = -1;
    int lost_eof_char = 0;
    int lost_eof_sets = 1100;   // fill sets after it
    int lost_eofs_sent = 0;
    // The code group of the next K28.5 that opens a fill unit goes out twice,
    // as a slip that gains a code group at a comma leaves it.
    int comma_repeats = 0;
    bit repeat_pending = 0;
    logic [9:0] repeat_code;

    function new(int lane_number, client_ref scoreboard);
      lane = lane_number;
      expected = scoreboard;
      foreach (error_kind[i])
        error_kind[i] = 0;
    endfunction

    // PLAN BUILDING
    function void add_set(logic [35:0] chars, bit deletable, bit repeatable, int special = SPECIAL_NONE);
      plan_t entry;
      entry.unit.pattern = {36'b0, chars};
      entry.unit.length = 4'd4;
      entry.unit.deletable = deletable;
      entry.unit.repeatable = repeatable;
      entry.special = special;
      entry.data = 0;
      plan.push_back(entry);
    endfunction

    function void add_word(logic [17:0] chars, bit deletable, bit repeatable, bit data = 0, int special = SPECIAL_NONE);
      plan_t entry;
      entry.unit.pattern = {54'b0, chars};
      entry.unit.length = 4'd2;
      entry.unit.deletable = deletable;
      entry.unit.repeatable = repeatable;
      entry.special = special;
      entry.data = data;
      plan.push_back(entry);
    endfunction

    function void add_pair(logic [71:0] chars, bit fill);
      plan_t entry;
      entry.unit.pattern = chars;
      entry.unit.length = 4'd8;
      entry.unit.deletable = fill;
      entry.unit.repeatable = fill;
      entry.special = SPECIAL_NONE;
      entry.data = 0;
      plan.push_back(entry);
    endfunction

    function logic [17:0] random_word();
      logic [15:0] value = 16'($urandom);
      return {1'b0, value[15:8], 1'b0, value[7:0]};
    endfunction

    // Payload words carry a running number in front, so that every frame
    // of a client is different.
    function void add_payload(int words);
      for (int i = 0; i < words; i++) begin
        logic [17:0] word = random_word();
        if (i == 0)
          word = {1'b0, 8'(frame_number >> 8), 1'b0, 8'(frame_number)};
        if (i == 1)
          word = {1'b0, 8'(lane), 1'b0, ficon ? 8'h1B : 8'h08};
        if (i >= 2 && i < 2 + data_run) begin
          char_t run_char = (frame_number % 3 == 0) ? dchar(21, 2) : (frame_number % 3 == 1) ? dchar(21, 1) : dchar(9, 2);
          word = {run_char, run_char};
        end
        if (i >= words - 2 * lookalike_sets && i >= 2 + data_run)
          word = lookalike_word((i - words) % 2 == 0 ? 0 : 1);
        add_word(word, 0, 0, 1);
      end
      frame_number++;
    endfunction

    // A primitive sequence as data, with D28.5 in place of K28.5. Only a
    // real K28.5 makes a primitive sequence, so these words are payload.
    function logic [17:0] lookalike_word(int half);
      logic [35:0] chars;
      case (frame_number % 4)
        0: chars = fc_nos();
        1: chars = fc_ols();
        2: chars = fc_lr();
        default: chars = fc_lrr();
      endcase
      chars[8:0] = dchar(28, 5);
      return chars[18 * half +: 18];
    endfunction

    function void add_fc_frame(int bytes);
      add_set(fc_sof($urandom_range(0, 7)), 0, 0);
      if (frame_faults && bytes / 2 > 2 * FAULT_TAIL) begin
        add_payload(bytes / 2 - FAULT_TAIL);
        add_frame_fault();
        for (int i = 0; i < FAULT_TAIL; i++)
          add_word(random_word(), 0, 0, 1);
      end else begin
        add_payload(bytes / 2);
      end
      if (eof_alternate)
        plan[plan.size() - 1].special = (frame_number % 2 == 0) ? SPECIAL_RD_PLUS : SPECIAL_RD_MINUS;
      add_set(fc_eof((eof_kind >= 0) ? eof_kind : $urandom_range(0, 3), 0), 0, 0, SPECIAL_EOF);
    endfunction

    // Each unknown set ends like an EOF but starts with another character, so
    // it is no EOF. FC frame content is data words only, so the fill words
    // after it lie between frames and may be deleted or repeated. Payload
    // words follow them, so no SOF stands within two words of any of them.
    localparam int FAULT_TAIL = 12;     // payload words after the fault

    // Each set is assigned on its own line, because Verilator fills only the
    // first element of an array initialiser made of function calls.
    function void add_frame_fault();
      logic [35:0] unknown [4];
      unknown[0] = set4(K28_5, dchar(10, 4), dchar(21, 3), dchar(21, 3));
      unknown[1] = set4(K28_5, dchar(21, 1), dchar(21, 6), dchar(21, 6));
      unknown[2] = set4(K28_5, dchar(20, 4), dchar(21, 7), dchar(21, 7));
      unknown[3] = set4(K28_5, dchar(10, 5), dchar(21, 3), dchar(21, 3));
      add_set(unknown[frame_number % 4], 0, 0);
      for (int i = 0; i < 4; i++)
        add_set((frame_number % 8 < 4) ? fc_idle() : fc_arb_ff(), 1, 1);
    endfunction

    // Four bad words, three good words apart, take the receiver out of sync,
    // and LOSS_WORDS words after the fourth still pass. The fourth is placed
    // among R_RDY words after an EOF so that the last word written is the
    // first word of an Idle, which is no whole fill unit. Comma-free data
    // follows for longer than the buffer holds, so that the buffer drains to
    // an underflow, and R_RDY sets bring sync back without any fill word.
    function void add_sync_loss();
      logic [35:0] r_rdy = fc_r_rdy();
      int rdy_words = 2 * ((LOSS_WORDS + 1) / 2);
      add_set(fc_sof($urandom_range(0, 7)), 0, 0);
      add_payload(12);
      for (int i = 0; i < 3; i++) begin
        add_word(random_word(), 0, 0, 1, SPECIAL_BAD_SECOND);
        if (i < 2)
          for (int j = 0; j < 3; j++)
            add_word(random_word(), 0, 0, 1);
      end
      for (int i = 0; i < 1 - (rdy_words - LOSS_WORDS); i++)
        add_word(random_word(), 0, 0, 1);
      add_set(fc_eof($urandom_range(0, 3), 0), 0, 0, SPECIAL_EOF);
      for (int i = 0; i < rdy_words; i++)
        add_word(i % 2 ? r_rdy[35:18] : r_rdy[17:0], 0, 0, 0,
                 i == rdy_words - LOSS_WORDS ? SPECIAL_BAD_SECOND : SPECIAL_NONE);
      add_set(fc_idle(), 0, 0);
      add_word(random_word(), 0, 0, 0, SPECIAL_SYNC_LOST);
      for (int i = 0; i < 47; i++)
        add_word(random_word(), 0, 0);
      for (int i = 0; i < 4; i++)
        add_set(fc_r_rdy(), 0, 0);
    endfunction

    // Four bad words take the receiver out of sync, and the data words after
    // them hold no comma, so the K28.5 of the D3.3 K28.5 word is the first
    // comma it sees, one character off the word pairing of the stream. The
    // fill after it has K28.5 on character 0 again. Without the bad words
    // the bench resets the lane as the data words start. A GbE gap opens
    // after a data word here, so its first idle is no fill unit.
    function void add_odd_comma();
      for (int i = 0; i < odd_bad_words; i++)
        add_word(random_word(), 0, 0, 1, SPECIAL_BAD_FIRST);
      for (int i = 0; i < odd_data_words; i++)
        add_word(random_word(), 0, 0, 1, (odd_bad_words >= 4 && i == LOSS_WORDS) ? SPECIAL_SYNC_LOST : SPECIAL_NONE);
      if (odd_rd >= 0)
        plan[plan.size() - 1].special = odd_rd ? SPECIAL_RD_PLUS : SPECIAL_RD_MINUS;
      add_word({K28_5, dchar(3, 3)}, 0, 0, 0, SPECIAL_ODD_COMMA);
      if (mode == GEN_GBE_FRAMES)
        for (int i = 0; i < 12; i++)
          add_word(gbe_i2(), i > 0 && i < 11, i > 0, 0, (i == 0) ? SPECIAL_GBE_IDLE : SPECIAL_NONE);
      else
        add_fc_gap(8, 0, 1);
      odd_plans++;
    endfunction

    // SOFi3, 40 data characters and an EOFt with one bad character. FC frame
    // content is data words only, so the fill after it lies between frames,
    // and every fill word may go but the two before the next SOF.
    function void add_lost_eof();
      add_set(fc_sof(0), 0, 0);
      add_payload(20);
      add_set(fc_eof(0, 0), 0, 0, SPECIAL_LOST_EOF);
      add_fc_gap(lost_eof_sets, 0, 1);
    endfunction

    // A fill word may go only if neither of the next two transmission words
    // is the SOF that ends the gap.
    function void add_fc_gap(int words, bit with_r_rdy, bit sof_follows);
      int r_rdy_at = (with_r_rdy && words >= 3) ? $urandom_range(0, words - 3) : -1;
      if (near_miss != '0)
        add_set(near_miss, 0, 0, SPECIAL_FOREIGN);
      else if (foreign_sets)
        add_set(set4(K28_5, dchar(5, 6), dchar(5, 6), dchar(5, 6)), 0, 0, SPECIAL_FOREIGN);
      for (int i = 0; i < words; i++) begin
        if (i == r_rdy_at)
          add_set(fc_r_rdy(), 0, 0);
        else
          add_set(arb_fill ? fc_arb_ff() : fc_idle(), !sof_follows || i < words - 2, 1);
      end
    endfunction

    function void add_fc_sequence(logic [35:0] chars, int words);
      for (int i = 0; i < words; i++)
        add_set(chars, i >= 3, i >= 3);
    endfunction

    function int frame_bytes();
      return 4 * $urandom_range(frame_min / 4, frame_max / 4);
    endfunction

    function int gap_words();
      if ($urandom_range(0, 99) < short_gap_percent)
        return 2;
      return $urandom_range(gap_min, gap_max);
    endfunction

    function void refill();
      if (plain_data) begin
        if (idle_group > 0 && plain_words >= idle_spacing) begin
          comma_words = idle_group;
          plain_words = 0;
        end
        for (int i = 0; i < comma_words; i++)
          add_word(gbe_i2(), 0, 0, 0, SPECIAL_GBE_IDLE);
        comma_words = 0;
        for (int i = 0; i < k28_1_words; i++)
          add_word({dchar(10, 2), K28_1}, 0, 0);
        k28_1_words = 0;
        for (int i = 0; i < fc_idle_sets; i++)
          add_set(fc_idle(), 0, 0);
        fc_idle_sets = 0;
        for (int i = 0; i < 4; i++)
          add_word(random_word(), 0, 0, 1);
        plain_words += 4;
        return;
      end
      if (opening_idles > 0) begin
        for (int i = 0; i < opening_idles; i++)
          add_word({K28_5, K28_5}, 1, 1);
        opening_idles = 0;
        escon_opening = 0;
      end
      for (int i = 0; i < opening_groups; i++) begin
        add_word({escon_char(0), K28_5}, 0, 0);
        add_word({escon_char(1), K28_5}, 0, 0);
        add_word(random_word(), 0, 0, 1);
      end
      opening_groups = 0;
      if (odd_comma) begin
        add_odd_comma();
        odd_comma = 0;
        return;
      end
      case (mode)
        GEN_FC_FRAMES: begin
          if (sync_loss) begin
            add_sync_loss();
            sync_loss = 0;
            return;
          end
          if (lost_eof >= 0) begin
            lost_eof_char = lost_eof;
            lost_eof = -1;
            add_lost_eof();
            return;
          end
          add_fc_frame(frame_bytes());
          add_fc_gap(gap_words(), $urandom_range(0, 3) == 0, 1);
        end
        GEN_FC_MIN_GAP: begin
          add_fc_frame(frame_bytes());
          add_set(fc_idle(), 1, 1);
          add_set(fc_idle(), 1, 1);
          add_set(fc_idle(), 1, 1);
          add_set(fc_r_rdy(), 0, 0);
          add_set(fc_idle(), 0, 1);
          add_set(fc_idle(), 0, 1);
        end
        GEN_FC_LINK_UP: begin
          add_fc_sequence(fc_nos(), $urandom_range(2, 60));
          add_fc_sequence(fc_ols(), $urandom_range(2, 60));
          add_fc_sequence(fc_lr(), $urandom_range(2, 60));
          add_fc_sequence(fc_lrr(), $urandom_range(2, 60));
          add_fc_gap($urandom_range(6, 20), 0, 1);
          for (int i = 0; i < 3; i++) begin
            add_fc_frame(frame_bytes());
            add_fc_gap(gap_words(), 0, i < 2);
          end
        end
        GEN_FC_FILL:
          add_fc_gap(16, fill_r_rdy, 0);
        // The unknown set ends like an EOF, so the Idle after it stands in
        // for the EOF, and the SOF that follows keeps the ARB(ff).
        GEN_FC_OPEN_END: begin
          add_set(fc_sof($urandom_range(0, 7)), 0, 0);
          add_payload(16);
          add_set(set4(K28_5, dchar(21, 1), dchar(21, 6), dchar(21, 6)), 0, 0);
          add_set(fc_idle(), 0, 0);
          add_set(fc_arb_ff(), 0, 1);
        end
        GEN_FC_PRIMITIVES: begin
          case (primitive_kind)
            0: add_fc_sequence(fc_nos(), primitive_words);
            1: add_fc_sequence(fc_ols(), primitive_words);
            2: add_fc_sequence(fc_lr(), primitive_words);
            default: add_fc_sequence(fc_lrr(), primitive_words);
          endcase
          primitive_kind = (primitive_kind + 1) % 4;
        end
        GEN_FC_EVERY_SET: begin
          add_fc_sequence(fc_nos(), 2);
          add_fc_sequence(fc_ols(), 2);
          add_fc_sequence(fc_lr(), 2);
          add_fc_sequence(fc_lrr(), 2);
          add_set(fc_idle(), 1, 1);
          add_set(fc_arb_ff(), 1, 1);
          add_set(fc_r_rdy(), 0, 0);
          add_set(fc_idle(), 0, 1);
          add_set(fc_arb_ff(), 0, 1);
          for (int kind = 0; kind < 8; kind++) begin
            add_set(fc_sof(kind), 0, 0);
            add_payload(8);
            plan[plan.size() - 1].special = (kind % 2 == 0) ? SPECIAL_RD_PLUS : SPECIAL_RD_MINUS;
            add_set(fc_eof(kind / 2, 0), 0, 0, SPECIAL_EOF);
            add_fc_gap(2, 0, kind < 7);
          end
        end
        GEN_GBE_FRAMES: begin
          int payload = $urandom_range(frame_min / 2, frame_max / 2);
          int idles = $urandom_range(gap_min, gap_max);
          add_word({dchar(21, 2), K27_7}, 0, 0);
          add_word({dchar(21, 2), dchar(21, 2)}, 0, 0);
          add_word({dchar(21, 2), dchar(21, 2)}, 0, 0);
          add_word({dchar(21, 6), dchar(21, 2)}, 0, 0);
          add_payload(payload);
          add_word({K23_7, K29_7}, 0, 0);
          add_word(gbe_i2(), idles > 1, 1, 0, SPECIAL_GBE_IDLE);
          for (int i = 1; i < idles; i++)
            add_word(gbe_i2(), i < idles - 1, 1);
          if (foreign_sets) begin
            add_word({dchar(21, 4), K28_5}, 0, 0, 0, SPECIAL_FOREIGN);
            add_word({dchar(21, 5), dchar(21, 5)}, 0, 0);
          end
        end
        GEN_GBE_AN: begin
          logic [71:0] pair;
          int count = an_idles ? $urandom_range(3, 6) : $urandom_range(3, 40);
          case ($urandom_range(0, 3))
            0: an_config = 16'h01A0;
            1: an_config = 16'h41A0;
            2: an_config = 16'h4020;
            default: an_config = 16'h0000;
          endcase
          pair = {1'b0, an_config[15:8], 1'b0, an_config[7:0], dchar(2, 2), K28_5,
                  1'b0, an_config[15:8], 1'b0, an_config[7:0], dchar(21, 5), K28_5};
          for (int i = 0; i < count; i++)
            add_pair(pair, i > 0 || (an_config == an_previous && !an_idles));
          an_previous = an_config;

          // The first /I2/ follows a data word and is no fill unit. The
          // second stays because a /C1/ follows. The egress sees only the
          // length of a run, so the runs are kept this short.
          if (an_idles) begin
            add_word(gbe_i2(), 0, 0);
            if ($urandom_range(0, 1))
              add_word(gbe_i2(), 0, 1);
          end
        end
        GEN_ESCON: begin
          int idles = (plan.size() > 0) ? 0 : $urandom_range(4, 40);
          if (escon_opening) begin
            for (int i = 0; i < 64; i++)
              add_word({escon_char(0), K28_5}, i >= 3, i >= 3);
            escon_opening = 0;
          end
          // An idle follows the foreign word, so that a lane locked one
          // character off still sees it beside a K28.5.
          if (escon_foreign != 0 && idles > 0)
            add_word({escon_foreign, K28_5}, 0, 0);
          if (escon_error && idles > 0)
            add_word({escon_char(0), K28_5}, 0, 0, 0, SPECIAL_BAD_SECOND);
          for (int i = 0; i < idles; i++)
            add_word({K28_5, K28_5}, 1, 1);
          if ($urandom_range(0, 1) == 1) begin
            char_t code = escon_char($urandom_range(0, 3));
            int count = $urandom_range(2, 12);
            for (int i = 0; i < count; i++)
              add_word({code, K28_5}, i >= 3, i >= 3);
            for (int i = 0; i < 4; i++)
              add_word({K28_5, K28_5}, 1, 1);
          end
          add_word({dchar(frame_number % 32, 0), K27_7}, 0, 0);
          add_payload($urandom_range(8, 40));
          add_word({K29_7, K29_7}, 0, 0);
        end
        GEN_ESCON_SEQ: begin
          char_t code = escon_char(escon_sequence);
          for (int i = 0; i < 64; i++)
            add_word({code, K28_5}, i >= 3 || !sequence_changed, i >= 3 || !sequence_changed);
          sequence_changed = 0;
          sequence_chunks++;
          if (sequence_chunks % 3 == 0) begin
            escon_sequence = (escon_sequence + 1) % 4;
            sequence_changed = 1;
          end
        end
        GEN_ESCON_STEADY:
          for (int i = 0; i < 16; i++)
            add_word({escon_char(0), K28_5}, 1, 1);
        GEN_FALSE_COMMA:
          for (int i = 0; i < 16; i++)
            add_word({dchar(12, 1), K28_7}, 0, 0);
        GEN_COMMA_WORDS:
          for (int i = 0; i < 16; i++)
            add_word({dchar(8, 4), K28_5}, 0, 0);
        default:
          add_fc_gap(16, 0, 0);
      endcase
    endfunction

    // The first data character from c on that leaves the wanted disparity.
    function char_t steer(char_t c, bit rd_before, bit positive);
      for (int i = 0; i < 256; i++) begin
        char_t candidate = {1'b0, 8'(int'(c[7:0]) + i)};
        if (enc_rd[rd_before][candidate] == positive)
          return candidate;
      end
      return c;
    endfunction

    // Drops the rest of the frame in progress, so that no EOF closes it, and
    // carries on with fill words.
    function void cut_frame();
      plan.delete();
      mode = GEN_FC_FILL;
    endfunction

    // Data characters that no FC or GbE ordered set uses second.
    function char_t escon_char(int index);
      case (index)
        0: return dchar(12, 1);
        1: return dchar(19, 3);
        2: return dchar(6, 6);
        default: return dchar(27, 4);
      endcase
    endfunction

    // UNIT START
    function void start_unit();
      if (plan.size() == 0)
        refill();
      current = plan.pop_front();
      position = 0;
      current_valid = 1;
      foreach (error_kind[i])
        error_kind[i] = 0;
      if (current.special == SPECIAL_FOREIGN)
        foreign_sent++;
      if (current.special == SPECIAL_SYNC_LOST)
        expected.mark_break(1);
      if (current.special == SPECIAL_BAD_SECOND || current.special == SPECIAL_BAD_FIRST) begin
        error_kind[(current.special == SPECIAL_BAD_FIRST) ? 0 : 1] = 1;
        cv_sent++;
        push_expected();
        return;
      end
      if (current.special == SPECIAL_ODD_COMMA)
        odd_commas_sent++;

      if ((current.special == SPECIAL_EOF || current.special == SPECIAL_LOST_EOF) && rd)
        current.unit.pattern[17:9] = current.unit.pattern[17:9] + 9'd32;
      if (current.special == SPECIAL_LOST_EOF) begin
        error_kind[lost_eof_char] = 1;
        cv_sent++;
        lost_eofs_sent++;
        push_expected();
        return;
      end
      if (current.special == SPECIAL_GBE_IDLE && rd) begin
        current.unit.pattern[17:0] = gbe_i1();
        current.unit.deletable = 0;
        current.unit.repeatable = 0;
      end
      if (current.special == SPECIAL_RD_PLUS || current.special == SPECIAL_RD_MINUS)
        current.unit.pattern[17:9] = steer(current.unit.pattern[17:9], enc_rd[rd][current.unit.pattern[8:0]],
                                           current.special == SPECIAL_RD_PLUS);

      words_since_error += int'(current.unit.length) / 2;
      if (script.size() > 0) begin
        if (script[0] > 0) begin
          script[0]--;
        end else begin
          for (int i = 1; i < int'(current.unit.length); i += 2)
            error_kind[i] = 1;
          script[0]++;
        end
        if (script[0] == 0) begin
          bit bad = error_kind[1] != 0;
          void'(script.pop_front());
          if (bad) begin
            push_expected();
            expected.mark_break(1);
            return;
          end
        end
      end else if (burst_words > 0) begin
        for (int i = 1; i < int'(current.unit.length); i += 2)
          if (burst_words > 0) begin
            error_kind[i] = 1;
            burst_words--;
          end
        if (burst_words == 0) begin
          push_expected();
          expected.mark_break(1);
          return;
        end
      end else if (pattern_bad > 0 && current.data) begin
        if (pattern_wait > 0) begin
          pattern_wait--;
        end else begin
          error_kind[0] = 1;
          cv_sent++;
          words_since_error = 0;
          pattern_bad++;
          if (pattern_bad == 4)
            pattern_bad = 0;
          else
            pattern_wait = PATTERN_GAPS[pattern_bad - 1];
        end
      end else if (current.data && words_since_error >= error_spacing && pattern_requests > 0 && data_ahead(7)) begin
        error_kind[0] = 1;
        cv_sent++;
        pattern_requests--;
        pattern_bad = 1;
        pattern_wait = PATTERN_GAPS[0];
        words_since_error = 0;
      end else if (current.data && words_since_error >= error_spacing && cv_requests > 0) begin
        error_kind[0] = 1;
        cv_requests--;
        cv_sent++;
        words_since_error = 0;
      end else if (current.data && words_since_error >= error_spacing && mixed_requests > 0) begin
        // In turn, both characters of the word or character 0 alone (see
        // next_code).
        error_kind[0] = (mixed_sent % 2 == 0) ? 3 : 4;
        error_kind[1] = (mixed_sent % 2 == 0) ? 3 : 0;
        cv_sent += (mixed_sent % 2 == 0) ? 2 : 1;
        mixed_sent++;
        mixed_requests--;
        words_since_error = 0;
      end else if (current.data && words_since_error >= error_spacing && de_requests > 0) begin
        // Every other one is D3.3, whose wrong-column 4b block is neutral,
        // so the decoder must take the disparity after it from the code group.
        current.unit.pattern[8:0] = dchar(3, (de_sent % 2 == 0) ? 0 : 3);
        error_kind[0] = 2;
        de_requests--;
        de_sent++;
        words_since_error = 0;
      end else if (current.data && words_since_error >= error_spacing && de_pair_requests > 0) begin
        current.unit.pattern[17:0] = {dchar(3, 0), dchar(3, 0)};
        error_kind[0] = 2;
        error_kind[1] = 2;
        de_pair_requests--;
        de_sent += 2;
        words_since_error = 0;
      end
      push_expected();
    endfunction

    function bit data_ahead(int words);
      if (plan.size() < words)
        return 0;
      for (int i = 0; i < words; i++)
        if (!plan[i].data)
          return 0;
      return 1;
    endfunction

    function void push_expected();
      unit_t unit = current.unit;
      bit marked = 0;
      for (int i = 0; i < int'(unit.length); i++)
        if (error_kind[i] != 0) begin
          unit.pattern[9 * i +: 9] = ERR_CHAR;
          marked = 1;
        end
      if (marked) begin
        unit.deletable = 0;
        unit.repeatable = 0;
      end
      expected.push_unit(unit);
    endfunction

    // CODE GROUPS
    // A violation is sent as all zeros or all ones, matching the disparity
    // in force, so that the disparity is the same whatever the receiver
    // makes of a bad code group. A disparity error is the other column's
    // code group, and the transmitter then carries on from the disparity
    // that the receiver computes. Kinds 3 and 4 are valid sub-blocks in
    // neither column (see mixed_code in the line package).
    function logic [9:0] next_code();
      char_t c;
      logic [9:0] code;
      if (repeat_pending) begin
        repeat_pending = 0;
        return repeat_code;
      end
      if (!current_valid || position == int'(current.unit.length))
        start_unit();
      c = current.unit.pattern[9 * position +: 9];
      case (error_kind[position])
        1: code = rd ? 10'h3FF : 10'h000;
        2: begin
          code = enc_code[!rd][c];
          rd = rd_after(code, rd);
        end
        3, 4: begin
          code = mixed_code(error_kind[position], rd);
          rd = rd_after(code, rd);
        end
        default: begin
          code = enc_code[rd][c];
          rd = enc_rd[rd][c];
        end
      endcase
      if (comma_repeats > 0 && position == 0 && c == K28_5 && error_kind[0] == 0 && current.unit.repeatable) begin
        comma_repeats--;
        repeat_pending = 1;
        repeat_code = code;
        slipped += 10;
      end
      position++;
      return code;
    endfunction

    function logic [19:0] next_word();
      logic [19:0] word;
      if (mode == GEN_RANDOM)
        return 20'($urandom);
      if (silent)
        return '0;
      while (nbits < 20) begin
        bits |= 64'(next_code()) << nbits;
        nbits += 10;
      end
      word = bits[19:0];
      bits >>= 20;
      nbits -= 20;
      return word;
    endfunction

    // Drops bits from the line, which moves every later code group against
    // the receiver's word boundary.
    function void slip(int count);
      while (nbits < count + 20) begin
        bits |= 64'(next_code()) << nbits;
        nbits += 10;
      end
      bits >>= count;
      nbits -= count;
      slipped += count;
    endfunction

    // Sends the next count bits twice, which moves every later code group
    // against the receiver's word boundary the other way.
    function void stutter(int count);
      while (nbits < count) begin
        bits |= 64'(next_code()) << nbits;
        nbits += 10;
      end
      bits = (bits << count) | (bits & ((64'(1) << count) - 1));
      nbits += count;
      slipped += 20 - count;
    endfunction

    // Sets the bit phase of the line, counted from its first code group.
    function void set_phase(int phase);
      slip((phase - slipped % 20 + 20) % 20);
    endfunction

    // Closes the sequence in progress after the current word, so that its
    // run can be counted at the egress.
    function void next_sequence();
      plan.delete();
      escon_sequence = (escon_sequence + 1) % 4;
      sequence_changed = 1;
      sequence_chunks = 0;
    endfunction

    // One sequence word with a violation in character 1, ahead of the plan.
    function void bad_word_next();
      add_word({escon_char(0), K28_5}, 0, 0, 0, SPECIAL_BAD_SECOND);
      plan.push_front(plan.pop_back());
    endfunction

    // The new mode takes over after the frame or gap already planned.
    function void set_mode(gen_mode_e new_mode);
      mode = new_mode;
    endfunction
  endclass

endpackage
