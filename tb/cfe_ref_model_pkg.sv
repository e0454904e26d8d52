package cfe_ref_model_pkg;

  import cfe_line_pkg::*;

  // FAILURE REPORTING
  int fail_count = 0;

  function automatic void bench_fail(real now_ns, string message);
    fail_count++;
    if (fail_count <= 200)
      $display("BENCH FAIL %0.3f ns: %s", now_ns, message);
  endfunction

  // EXPECTED STREAM
  // A unit is what the receiver may delete or repeat as a whole: one word
  // of data, or a fill word of 1, 2 or 4 words. Units with identical
  // characters in a row are merged into one run, and only the number of
  // units in a run can change on the way through.
  typedef struct packed {
    logic [71:0] pattern;
    logic [3:0]  length;        // characters
    logic        deletable;
    logic        repeatable;
  } unit_t;

  localparam int RUN_DATA  = 0;
  localparam int RUN_BREAK = 1;

  typedef struct {
    logic [71:0] pattern;
    int length;
    int kind;
    bit slip;                   // break without reset: garbage and loss allowed
    int count;
    int fixed_count;            // units that may not be deleted
    int repeat_count;           // units that may be repeated
    bit closed;
  } run_t;

  typedef struct {
    int run;                    // absolute run index
    int offset;                 // character within the unit
    int units;                  // units delivered for this run so far
    bit known;                  // units counted from the start of the run
    int deleted;
    int inserted;
    bit exact;                  // every run left so far was counted from its start
  } hyp_t;

  localparam int SEARCH_WINDOW = 3000;
  localparam int LOCK_CHARS = 48;
  localparam int SLIP_GARBAGE = 96;

  // PER-CLIENT SCOREBOARD
  class client_ref;
    int client;
    run_t runs[$];
    int base = 0;
    bit in_break = 0;
    unit_t held_unit;
    bit held_valid = 0;

    hyp_t hyps[$];
    hyp_t candidates[$];
    bit locked = 0;
    int matched = 0;
    int garbage_left = 0;
    int seed_from = 0;
    int early_from = 0;         // first run of a block already on its way at a reset
    bit early_open = 0;
    int last_break = -1;        // run index of the latest reset break
    real now = 0.0;

    char_t stale [$];           // sent before the last reset, to name stale data

    bit drops_allowed = 0;
    int drop_garbage = 0;       // unmatched characters allowed after a drop
    bit lenient = 0;
    int blocks = 0;
    int blocks_checked = 0;
    int jumps = 0;
    int failures = 0;
    int resyncs = 0;
    int deleted_total = 0;
    int inserted_total = 0;

    function new(int client_number);
      client = client_number;
    endfunction

    // GENERATOR SIDE
    function void append_unit(unit_t unit);
      int last = runs.size() - 1;
      if (last >= 0 && runs[last].kind == RUN_DATA && !runs[last].closed
          && runs[last].pattern == unit.pattern && runs[last].length == int'(unit.length)) begin
        runs[last].count++;
        if (!unit.deletable)
          runs[last].fixed_count++;
        if (unit.repeatable)
          runs[last].repeat_count++;
        return;
      end
      close_last();
      runs.push_back('{pattern: unit.pattern, length: int'(unit.length), kind: RUN_DATA, slip: 0, count: 1,
                       fixed_count: int'(!unit.deletable), repeat_count: int'(unit.repeatable), closed: 0});
      if (!locked && hyps.size() == 0 && runs.size() > SEARCH_WINDOW + 512)
        trim_to(runs.size() - SEARCH_WINDOW);
    endfunction

    function void push_unit(unit_t unit);
      if (in_break) begin
        held_unit = unit;
        held_valid = 1;
        return;
      end
      append_unit(unit);
    endfunction

    function void close_last();
      if (runs.size() > 0)
        runs[runs.size() - 1].closed = 1;
    endfunction

    // A reset break stops storing units until the lane is released. The unit
    // in transmission at the release is kept, because its tail can be the
    // first thing the lane writes. A lane that has delivered nothing yet may
    // still hand on blocks written before a reset, so the search for its
    // first block starts before the break until the bench calls close_early.
    function void mark_break(bit slip);
      if (!slip)
        keep_stale();
      if (!locked && hyps.size() == 0) begin
        early_from = seed_from;
        early_open = !slip;
        seed_from = base + runs.size();
      end
      close_last();
      runs.push_back('{pattern: '0, length: 0, kind: RUN_BREAK, slip: slip, count: 0,
                       fixed_count: 0, repeat_count: 0, closed: 1});
      if (!slip) begin
        last_break = base + runs.size() - 1;
        in_break = 1;
        held_valid = 0;
      end
    endfunction

    function void close_early();
      early_open = 0;
    endfunction

    // The last block delivered continued the stream after the latest reset
    // break, rather than the stream from before it.
    function bit after_last_break();
      return hyps.size() > 0 && lowest_run() > last_break;
    endfunction

    // A block of fill alone can continue a repeatable run from before the
    // break as well as the stream after it. This tries the second reading
    // and leaves the matching state as it was.
    function bit fits_after_break(logic [143:0] data);
      char_t chars[16];
      hyp_t saved[$] = hyps;
      bit saved_locked = locked;
      bit saved_early = early_open;
      int saved_matched = matched;
      int saved_garbage = garbage_left;
      int saved_seed = seed_from;
      bit fits;
      foreach (chars[i])
        chars[i] = data[9 * i +: 9];
      hyps.delete();
      early_open = 0;
      garbage_left = 0;
      seed_from = last_break + 1;
      fits = run_block(chars, 0) == 16;
      hyps = saved;
      locked = saved_locked;
      early_open = saved_early;
      matched = saved_matched;
      garbage_left = saved_garbage;
      seed_from = saved_seed;
      return fits;
    endfunction

    function void keep_stale();
      stale.delete();
      for (int index = (runs.size() > 600) ? runs.size() - 600 : 0; index < runs.size(); index++)
        if (runs[index].kind == RUN_DATA)
          for (int unit = 0; unit < runs[index].count && unit < 64; unit++)
            for (int offset = 0; offset < runs[index].length; offset++)
              stale.push_back(runs[index].pattern[9 * offset +: 9]);
    endfunction

    function string stale_note(char_t chars[16]);
      for (int start = 0; start + 16 <= stale.size(); start++) begin
        bit same = 1;
        for (int i = 0; i < 16 && same; i++)
          same = stale[start + i] == chars[i];
        if (same)
          return $sformatf(" (sent before the last reset, %0d characters before it)", stale.size() - start);
      end
      return "";
    endfunction

    function void mark_resume();
      if (!in_break)
        return;
      in_break = 0;
      if (held_valid)
        append_unit(held_unit);
      held_valid = 0;
    endfunction

    function void trim_to(int keep_from);
      int drop = keep_from - base;
      if (drop <= 0)
        return;
      if (drop > runs.size())
        drop = runs.size();
      repeat (drop)
        void'(runs.pop_front());
      base += drop;
      if (seed_from < base)
        seed_from = base;
    endfunction

    // MATCHING
    function void expand(hyp_t h);
      run_t x;
      forever begin
        int index = h.run - base;
        if (index < 0 || index >= runs.size())
          return;
        x = runs[index];
        if (x.kind != RUN_DATA)
          return;
        if (h.offset != 0) begin
          candidates.push_back(h);
          return;
        end
        if (!h.known || h.units < x.count || x.repeat_count > 0)
          candidates.push_back(h);
        if (!x.closed)
          return;
        if (h.known) begin
          if (h.units < x.fixed_count)
            return;
          if (x.repeat_count == 0 && h.units > x.count)
            return;
          if (h.units < x.count)
            h.deleted += x.count - h.units;
          else
            h.inserted += h.units - x.count;
        end else begin
          h.exact = 0;
        end
        h.run++;
        h.units = 0;
        h.known = 1;
      end
    endfunction

    function bit same_state(hyp_t a, hyp_t b);
      return a.run == b.run && a.offset == b.offset && a.units == b.units && a.known == b.known;
    endfunction

    // Two paths that meet in one state explain the stream equally well. The
    // one that counted every run it passed keeps its fill-unit counts.
    function void add_unique(ref hyp_t set[$], hyp_t h, ref int seen[longint]);
      longint key;
      if (set.size() < 24) begin
        foreach (set[i])
          if (same_state(set[i], h)) begin
            if (h.exact && !set[i].exact)
              set[i] = h;
            return;
          end
        set.push_back(h);
        return;
      end
      if (seen.size() == 0)
        foreach (set[i])
          seen[state_key(set[i])] = i;
      key = state_key(h);
      if (seen.exists(key)) begin
        if (h.exact && !set[seen[key]].exact)
          set[seen[key]] = h;
        return;
      end
      seen[key] = set.size();
      set.push_back(h);
    endfunction

    function longint state_key(hyp_t h);
      return (longint'(h.run) << 32) ^ (longint'(h.offset) << 26) ^ (longint'(h.units) << 1) ^ longint'(h.known);
    endfunction

    function void step(char_t c);
      hyp_t next[$];
      int seen[longint];
      candidates.delete();
      foreach (hyps[i])
        expand(hyps[i]);
      foreach (candidates[i]) begin
        hyp_t h = candidates[i];
        int index = h.run - base;
        if (runs[index].pattern[9 * h.offset +: 9] != c)
          continue;
        h.offset++;
        if (h.offset == runs[index].length) begin
          h.offset = 0;
          h.units++;
        end
        add_unique(next, h, seen);
      end
      hyps = next;
    endfunction

    function void seed(char_t c);
      int first = (early_open ? early_from : seed_from) - base;
      if (first < 0)
        first = 0;
      for (int index = first; index < runs.size(); index++) begin
        if (runs[index].kind != RUN_DATA)
          continue;
        for (int offset = 0; offset < runs[index].length; offset++)
          if (runs[index].pattern[9 * offset +: 9] == c) begin
            hyp_t h;
            h.run = base + index;
            h.offset = offset + 1;
            h.units = 0;
            h.known = runs[index].count == 1;
            h.deleted = 0;
            h.inserted = 0;
            h.exact = 1;
            if (h.offset == runs[index].length) begin
              h.offset = 0;
              h.units = 1;
            end
            hyps.push_back(h);
          end
      end
    endfunction

    function int lowest_run();
      int lowest = -1;
      foreach (hyps[i])
        if (lowest < 0 || hyps[i].run < lowest)
          lowest = hyps[i].run;
      return lowest;
    endfunction

    // Steps a block from character first on. Returns the character at which
    // nothing matched any more, or 16.
    function int run_block(char_t chars[16], int first);
      for (int j = first; j < 16; j++) begin
        if (hyps.size() > 0) begin
          step(chars[j]);
          if (hyps.size() > 0) begin
            matched++;
            if (!locked && matched >= LOCK_CHARS)
              locked = 1;
            continue;
          end
          if (locked)
            return j;
        end
        if (j == 0 || garbage_left > 0) begin
          seed(chars[j]);
          if (hyps.size() > 0) begin
            matched = 1;
            continue;
          end
        end
        if (garbage_left > 0) begin
          garbage_left--;
          continue;
        end
        return j;
      end
      if (hyps.size() > 4096)
        hyps = hyps[hyps.size() - 4096:$];
      return 16;
    endfunction

    function string expected_text(hyp_t h);
      string text = "";
      int run = h.run;
      int offset = h.offset;
      int units = h.units;
      int shown = 0;
      while (shown < 16 && run - base < runs.size()) begin
        run_t x = runs[run - base];
        if (x.kind != RUN_DATA) begin
          text = {text, " <break>"};
          break;
        end
        if (units >= x.count && offset == 0) begin
          run++;
          units = 0;
          continue;
        end
        text = {text, $sformatf(" %03h", x.pattern[9 * offset +: 9])};
        shown++;
        offset++;
        if (offset == x.length) begin
          offset = 0;
          units++;
        end
      end
      return text;
    endfunction

    function string block_text(char_t chars[16]);
      string text = "";
      foreach (chars[i])
        text = {text, $sformatf(" %03h", chars[i])};
      return text;
    endfunction

    function int find_break(int from_run);
      for (int index = from_run - base; index < runs.size(); index++)
        if (index >= 0 && runs[index].kind == RUN_BREAK)
          return base + index;
      return -1;
    endfunction

    function void restart(int from_run, int garbage);
      hyps.delete();
      locked = 0;
      matched = 0;
      seed_from = from_run;
      garbage_left = garbage;
    endfunction

    // DELIVERY SIDE
    function void deliver(logic [143:0] data, real now_ns);
      char_t chars[16];
      hyp_t earlier[$];
      int low;
      int stop;
      foreach (chars[i])
        chars[i] = data[9 * i +: 9];
      now = now_ns;
      blocks++;
      earlier = hyps;
      low = lowest_run();
      stop = run_block(chars, 0);
      if (stop == 16) begin
        blocks_checked += int'(locked);
        tidy();
        return;
      end

      if (earlier.size() > 0) begin
        int break_run = find_break(low);
        deleted_total += earlier[counted(earlier)].deleted;
        inserted_total += earlier[counted(earlier)].inserted;
        if (break_run >= 0) begin
          bit slip = runs[break_run - base].slip;
          if (!slip && in_break && break_run - base == runs.size() - 1) begin
            failures++;
            bench_fail(now_ns, $sformatf("client %0d: block delivered while its lane is held in reset:%s",
                                         client, block_text(chars)));
            restart(base + runs.size(), 0);
            return;
          end
          trim_to(break_run + 1);
          restart(break_run + 1, slip ? SLIP_GARBAGE : 0);
          resyncs++;
        end else if (drops_allowed) begin
          restart(low, drop_garbage);
          jumps++;
        end else if (lenient) begin
          restart(low - 64, 0);
          jumps++;
        end else begin
          failures++;
          bench_fail(now_ns, $sformatf("client %0d block %0d: stream broken at character %0d, expected%s, seen%s",
                                       client, blocks, stop, expected_text(earlier[0]), block_text(chars)));
          restart(low, 0);
          return;
        end
        stop = run_block(chars, 0);
        if (stop == 16) begin
          tidy();
          return;
        end
      end

      failures++;
      if (earlier.size() > 0 || seed_from > 0 || runs.size() > 0)
        bench_fail(now_ns, $sformatf("client %0d block %0d: no place in the sent stream matches at character %0d, seen%s%s",
                                     client, blocks, stop, block_text(chars), stale_note(chars)));
      else
        bench_fail(now_ns, $sformatf("client %0d block %0d: block for a client that sends nothing:%s",
                                     client, blocks, block_text(chars)));
      restart(seed_from, 0);
    endfunction

    function void tidy();
      if (locked && hyps.size() > 0)
        trim_to(lowest_run() - 64);
    endfunction

    function int counted(hyp_t set[$]);
      foreach (set[i])
        if (set[i].exact)
          return i;
      return 0;
    endfunction

    function int deleted_seen();
      return deleted_total + (hyps.size() > 0 ? hyps[counted(hyps)].deleted : 0);
    endfunction

    function int inserted_seen();
      return inserted_total + (hyps.size() > 0 ? hyps[counted(hyps)].inserted : 0);
    endfunction
  endclass

endpackage
