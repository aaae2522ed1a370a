// ===========================================================================
// window_sched_tb.sv : unit testbench of the window scheduler
// ===========================================================================

`timescale 1ns / 1ps

module window_sched_tb;

  import demod_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real PERIOD       = 8.695;
  localparam int  ROUNDS       = 64;
  localparam int  BUSY_CYCLES  = 204;
  localparam int  DONE_CYCLES  = 236;
  localparam int  SLOW_CYCLES  = 250;
  localparam int  WINDOW_CYCLES = 203;
  localparam int  LOAD_CYCLES  = 67;
  localparam int  BEAT_GAP     = 12;
  localparam int  REFUSED_LONG = 120;
  localparam int  REFUSED_BURST = 200;
  localparam int  AGE_OVERRUN  = 128;
  localparam int  HELD_BEHIND_LOAD = 120;
  localparam int  HELD_BEHIND_ENGINE = 173;
  localparam int  LATE_SEARCH_HOLD = 140;
  localparam int  RELEASE_HOLDS [6] = '{201, 202, 203, 273, 274, 275};
  localparam int  BEATS        = 32;
  localparam int  EARLY_TRIALS = 70;
  localparam int  EARLY_FIRST  = 1600;
  localparam int  EARLY_STEP   = 41;
  localparam int  HISTORY      = 65536;
  localparam int  MAX_RECORDS  = 4096;

  // ==========================================================================
  // Clock, reset and the unit
  // ==========================================================================

  logic clk   = 1'b0;
  logic rst_n = 1'b0;
  logic run   = 1'b0;

  always #(PERIOD / 2.0) clk = ~clk;

  logic [15:0]            n_cur      = '0;
  logic                   trigger    = 1'b0;
  logic [NUM_ENGINES-1:0] eng_start;
  win_desc_t              eng_desc;
  logic [NUM_ENGINES-1:0] eng_busy   = '0;
  logic [NUM_ENGINES-1:0] eng_loading = '0;
  logic [NUM_ENGINES-1:0] eng_done   = '0;
  logic                   req_valid  = 1'b0;
  win_desc_t              req_desc   = '0;
  logic                   req_full;
  logic                   drop_valid;
  win_desc_t              drop_desc;
  logic                   drop_ready = 1'b1;
  logic                   table_empty;
  logic [15:0]            cnt_windrop;
  logic [15:0]            perf_spectrum;
  logic [15:0]            perf_revisit;

  window_sched dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .run           (run),
    .n_cur         (n_cur),
    .trigger       (trigger),
    .eng_start     (eng_start),
    .eng_desc      (eng_desc),
    .eng_busy      (eng_busy),
    .eng_loading   (eng_loading),
    .eng_done      (eng_done),
    .req_valid     (req_valid),
    .req_desc      (req_desc),
    .req_full      (req_full),
    .drop_valid    (drop_valid),
    .drop_desc     (drop_desc),
    .drop_ready    (drop_ready),
    .table_empty   (table_empty),
    .cnt_windrop   (cnt_windrop),
    .perf_spectrum (perf_spectrum),
    .perf_revisit  (perf_revisit)
  );

  int cycle  = 0;
  int errors = 0;

  task automatic fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  // ==========================================================================
  // Sample index source
  // ==========================================================================

  // Round r starts floor(r * 4600 / 64) cycles after the stream start, so a
  // trigger comes exactly every 4,600 cycles. Rounds up to rush_to come one
  // a cycle, as extra channel 0 samples would bring them, and the rounds
  // after keep the regular spacing from there, so the next trigger is early.
  logic [15:0] n_history [HISTORY];
  bit          stream_on    = 0;
  int          stream_cycle = 0;
  int          round        = 0;
  int          trigger_cycle = -1;
  int          rush_to      = -1;

  always @(posedge clk) begin
    trigger <= 1'b0;
    if (!stream_on) begin
      stream_cycle = 0;
      round        = 0;
      rush_to      = -1;
    end else begin
      if (stream_cycle == (round * SYMBOL_CYCLES) / ROUNDS || round <= rush_to) begin
        stream_cycle = (round * SYMBOL_CYCLES) / ROUNDS;
        n_cur <= 16'(round);
        if (round % ROUNDS == 0 && round >= ROUNDS) begin
          trigger <= 1'b1;
        end
        round++;
      end
      stream_cycle++;
    end
  end

  // ==========================================================================
  // Engines
  // ==========================================================================

  // Overlap mode drops busy before the last pass, as an engine that loads
  // the next window during its unload would. Slow mode holds busy through
  // done and is slower than the slot period. Every window sends its 32
  // spectrum beats on the shared bus in the cycles up to its done.
  //
  // A load reads the ring for LOAD_CYCLES after the start. A search window
  // of channel refuse_channel has its ring requests refused for
  // refuse_length cycles, which holds its load and every later step that long.
  bit slow_engines   = 0;
  int busy_cycles    = BUSY_CYCLES;
  int done_cycles    = DONE_CYCLES;
  int refuse_channel = -1;
  int refuse_length  = 0;
  int refused_start  = -1;
  int refused_engine = -1;
  int refused_loaded = -1;
  int done_queue [NUM_ENGINES][$];
  int busy_until [NUM_ENGINES];
  int load_until [NUM_ENGINES];
  int started_count = 0;
  int last_done [NUM_ENGINES];
  int overlaps = 0;
  int beat_gap_min = 1 << 30;

  always @(posedge clk) begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (!rst_n) begin
        done_queue[e].delete();
        busy_until[e] = -1;
        load_until[e] = -1;
        last_done[e]  = -1;
      end else if (eng_start[e]) begin
        int done_at;
        int hold;
        if (eng_busy[e]) fail($sformatf("engine %0d started while busy", e));
        started_count++;
        hold = 0;
        if (eng_desc.kind == KIND_SEARCH && int'(eng_desc.chan) == refuse_channel) begin
          hold           = refuse_length;
          refused_start  = cycle;
          refused_engine = e;
          refused_loaded = cycle + LOAD_CYCLES + hold;
          refuse_channel = -1;
        end
        done_at       = cycle + (slow_engines ? SLOW_CYCLES : done_cycles) + hold;
        busy_until[e] = cycle + (slow_engines ? SLOW_CYCLES : busy_cycles) + hold;
        load_until[e] = cycle + LOAD_CYCLES + hold;
        done_queue[e].push_back(done_at);

        // beats on the shared bus, which need BEAT_GAP cycles between windows
        for (int other = 0; other < NUM_ENGINES; other++) begin
          if (other != e && last_done[other] >= 0) begin
            int gap;
            gap = (done_at > last_done[other]) ? done_at - BEATS + 1 - last_done[other]
                                               : last_done[other] - BEATS + 1 - done_at;
            if (gap < beat_gap_min) beat_gap_min = gap;
            if (gap < BEAT_GAP) begin
              overlaps++;
              fail($sformatf("engine %0d beats %0d to %0d come %0d cycles from engine %0d beats ending %0d",
                             e, done_at - BEATS + 1, done_at, gap, other, last_done[other]));
            end
          end
        end
        last_done[e] = done_at;
      end
      eng_busy[e]    <= (busy_until[e] > cycle);
      eng_loading[e] <= (load_until[e] > cycle);
      eng_done[e]    <= (done_queue[e].size() != 0 && done_queue[e][0] == cycle + 1);
      if (done_queue[e].size() != 0 && done_queue[e][0] == cycle + 1) begin
        void'(done_queue[e].pop_front());
      end
    end
  end

  // ==========================================================================
  // Table model
  // ==========================================================================

  typedef struct {
    int          index;
    int          id;
    logic [15:0] start;
    int          valid_from;
    int          valid_to;
    bit          closed;
  } record_t;

  record_t   records [MAX_RECORDS];
  int        record_count = 0;
  int        slot_record [PENDING_ENTRIES];
  bit        slot_used [PENDING_ENTRIES];
  int        next_id = 1;
  int        inserted = 0;
  int        refused = 0;
  int        dropped = 0;
  int        payload_started = 0;
  int        payload_slots [$];
  int        payload_ages [$];
  bit        drop_was_valid = 0;
  bit        drop_was_ready = 0;

  function automatic int desc_id(win_desc_t desc);
    return {desc.ctx, desc.pos, desc.slot, desc.copy};
  endfunction

  function automatic win_desc_t id_desc(int id, logic [15:0] start);
    win_desc_t desc;
    desc       = '0;
    desc.kind  = (id % 3 == 0) ? KIND_HEADER : KIND_PAYLOAD;
    desc.ctx   = 6'(id >> 12);
    desc.pos   = 8'(id >> 4);
    desc.slot  = 3'(id >> 1);
    desc.copy  = 1'(id);
    desc.chan  = 5'(id % NUM_CHANNELS);
    desc.start = start;
    return desc;
  endfunction

  function automatic int age_at(int when, logic [15:0] start);
    return int'(16'(n_history[when % HISTORY] - start));
  endfunction

  function automatic int find_open(int id);
    for (int r = 0; r < record_count; r++) begin
      if (!records[r].closed && records[r].id == id) return r;
    end
    return -1;
  endfunction

  task automatic close_record(int r, int last_valid);
    records[r].closed   = 1;
    records[r].valid_to = last_valid;
    slot_used[records[r].index] = 0;
  endtask

  // Winner of a choice launched in cycle 'when': entries valid then, with
  // ages from n_cur one cycle earlier
  function automatic int expected_winner(int when);
    int best = -1;
    int best_age = -1;
    for (int r = 0; r < record_count; r++) begin
      int age;
      if (records[r].valid_from > when) continue;
      if (records[r].closed && records[r].valid_to < when) continue;
      age = age_at(when - 1, records[r].start);
      if (age < AGE_READY || age > AGE_LAST) continue;
      if (age > best_age || (age == best_age && records[r].index < records[best].index)) begin
        best     = r;
        best_age = age;
      end
    end
    return best;
  endfunction

  // ==========================================================================
  // Cycle check
  // ==========================================================================

  bit check_slots = 1;
  bit exact_drops = 0;
  int release_from = -1;
  int release_cycle = -1;
  int release_engines;
  int release_window;
  bit count_searches = 0;
  int slot_base = -1;
  int search_next = 0;
  int table_count;

  always @(posedge clk) begin
    cycle++;
    n_history[cycle % HISTORY] = n_cur;

    if (!rst_n) begin
      record_count = 0;
      for (int k = 0; k < PENDING_ENTRIES; k++) slot_used[k] = 0;
      drop_was_valid = 0;
      slot_base      = -1;
    end else begin
      if (trigger && run) begin
        if (count_searches && slot_base >= 0 && cycle - slot_base >= SYMBOL_CYCLES && search_next != SEARCH_SLOTS) begin
          fail($sformatf("%0d search slots started in the symbol of cycle %0d", search_next, slot_base));
        end
        slot_base   = cycle;
        search_next = 0;
      end
      if (!run) slot_base = -1;

      // ---------------------------------------------------------- drops
      if (drop_valid && (!drop_was_valid || drop_was_ready)) begin
        int r;
        r = find_open(desc_id(drop_desc));
        dropped++;
        if (r < 0) begin
          fail($sformatf("drop of unknown window %0d", desc_id(drop_desc)));
        end else begin
          int age;
          age = age_at(cycle - 2, records[r].start);
          if (drop_desc !== id_desc(records[r].id, records[r].start)) fail("drop descriptor differs");
          if (age >= AGE_READY && age <= AGE_LAST) fail($sformatf("window dropped at age %0d", age));
          if (age < AGE_READY && records[r].valid_from < cycle - 1) fail($sformatf("window dropped at age %0d", age));
          if (exact_drops && (age != AGE_LAST + 1 || age_at(cycle - 3, records[r].start) != AGE_LAST)) begin
            fail($sformatf("window dropped late, at age %0d", age));
          end
          close_record(r, cycle - 1);
        end
      end
      drop_was_valid = drop_valid;
      drop_was_ready = drop_ready;

      // ---------------------------------------------------------- starts
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (eng_start[e] && eng_desc.kind != KIND_SEARCH) begin
          int r;
          int winner;
          r      = find_open(desc_id(eng_desc));
          winner = expected_winner(cycle - 3);
          payload_started++;
          if (r < 0) begin
            fail($sformatf("start of unknown window %0d", desc_id(eng_desc)));
          end else begin
            if (eng_desc !== id_desc(records[r].id, records[r].start)) fail("start descriptor differs");
            if (winner != r && !slow_engines) fail($sformatf("window %0d started, oldest ready is %0d", records[r].id,
                                            winner < 0 ? -1 : records[winner].id));
            close_record(r, cycle - 1);
            if (slot_base >= 0) begin
              payload_slots.push_back((cycle - slot_base - 2) / SLOT_CYCLES);
              payload_ages.push_back(age_at(cycle - 4, records[r].start));
            end
          end
        end
      end

      // ---------------------------------------------------------- start ages
      // Round s + 128 overwrites the first sample of a window. A slot decides
      // its start a cycle ahead, and a window of age 127 by then is erased or
      // skipped, so the age one cycle before the start is 126 at most.
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (eng_start[e] && age_at(cycle, eng_desc.start) >= AGE_OVERRUN) begin
          fail($sformatf("engine %0d started window %0d of channel %0d at age %0d", e, desc_id(eng_desc),
                         eng_desc.chan, age_at(cycle, eng_desc.start)));
        end
        if (eng_start[e] && age_at(cycle - 1, eng_desc.start) > AGE_LAST) begin
          fail($sformatf("engine %0d started window %0d of channel %0d decided at age %0d", e, desc_id(eng_desc),
                         eng_desc.chan, age_at(cycle - 1, eng_desc.start)));
        end
      end

      // ---------------------------------------------------------- end of a held load
      if (release_from >= 0 && release_cycle < 0 && cycle > release_from && eng_loading == '0 && eng_start == '0) begin
        release_cycle = cycle;
      end
      if (release_cycle >= 0 && cycle == release_cycle + 1) begin
        release_engines = int'(eng_start);
        release_window  = desc_id(eng_desc);
      end

      // ---------------------------------------------------------- slot times
      if (check_slots && slot_base >= 0) begin
        int offset;
        int slot;
        offset = cycle - slot_base - 2;
        slot   = offset / SLOT_CYCLES;
        for (int e = 0; e < NUM_ENGINES; e++) begin
          bit expect_start;
          expect_start = 0;
          if (offset >= 0 && offset % SLOT_CYCLES == 0 && slot < SLOTS_PER_SYMBOL && slot % NUM_ENGINES == e) begin
            if (slot < SEARCH_SLOTS) begin
              expect_start = 1;
              if (eng_start[e] && (eng_desc.kind != KIND_SEARCH || eng_desc.chan != 5'(slot)
                  || eng_desc.start != 16'(n_history[slot_base % HISTORY] - 16'd64) || eng_desc.ctx != 0)) begin
                fail($sformatf("search slot %0d descriptor", slot));
              end
            end else begin
              expect_start = expected_winner(cycle - 3) >= 0;
            end
          end
          if (eng_start[e] !== expect_start) fail($sformatf("eng_start[%0d] %0b, expected %0b", e, eng_start[e], expect_start));
        end
      end

      // ---------------------------------------------------------- search order
      // Waiting slots start late but in order, each on its own engine
      if (slot_base >= 0 && cycle - slot_base >= 2) begin
        for (int e = 0; e < NUM_ENGINES; e++) begin
          if (eng_start[e] && eng_desc.kind == KIND_SEARCH) begin
            if (eng_desc.chan != 5'(search_next) || e != search_next % NUM_ENGINES
                || eng_desc.start != 16'(n_history[slot_base % HISTORY] - 16'd64)) begin
              fail($sformatf("search slot %0d started channel %0d on engine %0d", search_next, eng_desc.chan, e));
            end else if (cycle - slot_base - 2 < SLOT_CYCLES * search_next) begin
              fail($sformatf("search slot %0d started %0d cycles after the trigger", search_next, cycle - slot_base));
            end
            search_next++;
          end
        end
      end

      // ---------------------------------------------------------- occupancy
      table_count = 0;
      for (int k = 0; k < PENDING_ENTRIES; k++) table_count += slot_used[k];
      if (req_full !== (table_count == PENDING_ENTRIES)) fail($sformatf("req_full %0b with %0d entries", req_full, table_count));
      if (table_empty !== (table_count == 0 && !drop_valid)) fail($sformatf("table_empty %0b with %0d entries", table_empty, table_count));

      // ---------------------------------------------------------- insertion
      if (req_valid && run) begin
        if (req_full) begin
          refused++;
        end else begin
          int index;
          index = 0;
          while (slot_used[index]) index++;
          slot_used[index] = 1;
          records[record_count] = '{index: index, id: desc_id(req_desc), start: req_desc.start,
                                    valid_from: cycle + 1, valid_to: 0, closed: 0};
          slot_record[index] = record_count;
          record_count++;
          inserted++;
        end
      end

      if (!run) begin
        for (int r = 0; r < record_count; r++) begin
          if (!records[r].closed) close_record(r, cycle);
        end
      end
    end
  end

  // ==========================================================================
  // Window outcomes
  // ==========================================================================

  // Drops and payload starts of every window, by its id, with the age and
  // engine of the last one
  int  drops_of [int];
  int  starts_of [int];
  int  drop_cycle_of [int];
  int  start_cycle_of [int];
  int  drop_age_of [int];
  int  start_age_of [int];
  int  engine_of [int];
  bit  drop_valid_seen = 0;
  bit  drop_ready_seen = 0;

  always @(posedge clk) begin
    if (rst_n && drop_valid && (!drop_valid_seen || drop_ready_seen)) begin
      int id;
      id = desc_id(drop_desc);
      drops_of[id]      = drops_of.exists(id) ? drops_of[id] + 1 : 1;
      drop_cycle_of[id] = cycle;
      drop_age_of[id]   = int'(16'(n_cur - drop_desc.start));
    end
    drop_valid_seen = drop_valid;
    drop_ready_seen = drop_ready;

    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (rst_n && eng_start[e] && eng_desc.kind != KIND_SEARCH) begin
        int id;
        id = desc_id(eng_desc);
        starts_of[id]      = starts_of.exists(id) ? starts_of[id] + 1 : 1;
        start_cycle_of[id] = cycle;
        start_age_of[id]   = int'(16'(n_cur - eng_desc.start));
        engine_of[id]      = e;
      end
    end
  end

  function automatic int drops_seen(int id);
    return drops_of.exists(id) ? drops_of[id] : 0;
  endfunction

  function automatic int starts_seen(int id);
    return starts_of.exists(id) ? starts_of[id] : 0;
  endfunction

  function automatic string outcome(int id);
    string text;
    text = $sformatf("window %0d: %0d drops, %0d starts", id, drops_seen(id), starts_seen(id));
    if (drops_seen(id) != 0) text = {text, $sformatf(", dropped at age %0d", drop_age_of[id])};
    if (starts_seen(id) != 0) text = {text, $sformatf(", started at age %0d on engine %0d", start_age_of[id], engine_of[id])};
    return text;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic send_request(int offset);
    @(posedge clk);
    req_valid <= 1'b1;
    req_desc  <= id_desc(next_id, 16'(int'(n_cur) + offset));
    next_id++;
    @(posedge clk);
    req_valid <= 1'b0;
  endtask

  task automatic send_window(int start);
    @(posedge clk);
    req_valid <= 1'b1;
    req_desc  <= id_desc(next_id, 16'(start));
    next_id++;
    @(posedge clk);
    req_valid <= 1'b0;
  endtask

  task automatic wait_round(int value);
    while (int'(n_cur) != value) @(posedge clk);
  endtask

  task automatic wait_trigger();
    do @(posedge clk); while (!trigger);
  endtask

  task automatic random_traffic(int cycles, int percent, bit random_ready);
    for (int t = 0; t < cycles; t++) begin
      @(posedge clk);
      drop_ready <= random_ready ? ($urandom_range(3) != 0) : 1'b1;
      if ($urandom_range(999) < percent) begin
        req_valid <= 1'b1;
        req_desc  <= id_desc(next_id, 16'(int'(n_cur) + $urandom_range(90) - 140));
        next_id++;
      end else begin
        req_valid <= 1'b0;
      end
    end
    @(posedge clk);
    req_valid  <= 1'b0;
    drop_ready <= 1'b1;
  endtask

  // ---------------------------------------------------------------- refused load
  // Holds the load of search slot 'slot' for 'length' cycles. The slots
  // before it keep the 115-cycle grid, every search slot still starts in
  // the symbol, no slot starts while that load runs, and the following
  // symbol is checked against the grid from its trigger on.
  task automatic refused_loads(int slot, int length, int engine);
    int next_start;

    wait_trigger();
    check_slots    = 1;
    count_searches = 1;
    refuse_channel = slot;
    refuse_length  = length;
    refused_start  = -1;
    while (refused_start < 0) @(posedge clk);
    check_slots = 0;
    if (refused_engine != engine) fail($sformatf("slot %0d ran on engine %0d", slot, refused_engine));

    next_start = -1;
    while (next_start < 0) begin
      @(posedge clk);
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (eng_start[e]) next_start = cycle;
      end
    end
    $display("refused load: slot %0d on engine %0d held %0d cycles, load until %0d cycles after its start, next start after %0d",
             slot, engine, length, refused_loaded - refused_start, next_start - refused_start);
    if (next_start <= refused_loaded) fail($sformatf("slot %0d started while slot %0d loaded", slot + 1, slot));

    wait_trigger();
    check_slots = 1;
    wait_round(int'(n_cur) + ROUNDS - 2);
    count_searches = 0;
  endtask

  // ---------------------------------------------------------------- held window past round s + 128
  // Holds the load of search slot 27 (engine 1) for 'length' cycles while
  // the payload slots behind it hold a choice. The windows are placed from
  // the trigger's round, so their ages at each choice do not depend on the
  // cycle in which they are sent.
  task automatic hold_slot_27(int length, output int symbol_round);
    wait_trigger();
    symbol_round   = int'(n_cur);
    check_slots    = 1;
    count_searches = 1;
    refuse_channel = SEARCH_SLOTS - 1;
    refuse_length  = length;
    refused_start  = -1;
    while (refused_start < 0) @(posedge clk);
    check_slots = 0;
    if (refused_engine != 1) fail($sformatf("slot 27 ran on engine %0d", refused_engine));
  endtask

  // ---------------------------------------------------------------- held window at a round end
  // Slot 28 holds window F until slot 27's load ends, 'length' cycles late,
  // with F at age 126 or 127 by then. Window G, 40 rounds younger, is ready
  // behind it. The slot decides the start in the cycle the load ends, so F
  // must start there if it is 126 rounds old at most, and otherwise be
  // reported as erased once and give slot 28 to G.
  int release_age [$];
  bit release_round_end [$];
  int release_start_age [$];

  task automatic held_release(int length);
    int          symbol_round;
    int          first;
    logic [15:0] start_f;
    int          age;
    bit          round_end;
    string       where;

    hold_slot_27(length, symbol_round);
    first         = next_id;
    start_f       = 16'(symbol_round + 46 - 126);
    release_from  = refused_start;
    release_cycle = -1;
    send_window(start_f);
    send_window(symbol_round + 46 - 86);
    wait_trigger();
    release_from = -1;

    age       = age_at(release_cycle, start_f);
    round_end = age_at(release_cycle + 1, start_f) != age;
    release_age.push_back(age);
    release_round_end.push_back(round_end);
    release_start_age.push_back(starts_seen(first) != 0 ? start_age_of[first] : -1);
    where = round_end ? "in the last cycle of" : "in";
    $display("held window at a round end: slot 27 held %0d cycles, load ended %s round s + %0d; %s; %s", length, where,
             age, outcome(first), outcome(first + 1));

    if (age <= AGE_LAST) begin
      if (starts_seen(first) != 1 || drops_seen(first) != 0) begin
        fail($sformatf("window F at age %0d: %0d starts, %0d drops, expected a start in slot 28",
                       age, starts_seen(first), drops_seen(first)));
      end else if (release_engines != 1 || release_window != first) begin
        fail("window F not started on engine 0 in the cycle after the load ended");
      end
      if (starts_seen(first + 1) != 1 || drops_seen(first + 1) != 0 || engine_of[first + 1] != 1) begin
        fail($sformatf("window G: %0d starts, %0d drops, expected a start in slot 29",
                       starts_seen(first + 1), drops_seen(first + 1)));
      end
    end else begin
      if (drops_seen(first) != 1 || starts_seen(first) != 0) begin
        fail($sformatf("window F at age %0d: %0d drops, %0d starts, expected 1 and 0",
                       age, drops_seen(first), starts_seen(first)));
      end else if (drop_age_of[first] != AGE_LAST + 1) begin
        fail($sformatf("window F reported erased at age %0d", drop_age_of[first]));
      end
      if (starts_seen(first + 1) != 1 || drops_seen(first + 1) != 0 || engine_of[first + 1] != 0) begin
        fail($sformatf("window G: %0d starts, %0d drops, expected a new choice of slot 28",
                       starts_seen(first + 1), drops_seen(first + 1)));
      end else if (drops_seen(first) != 0 && drop_cycle_of[first] > start_cycle_of[first + 1]) begin
        fail("window G started before window F was reported");
      end
    end
    if (!table_empty) fail("table not empty after window G");
  endtask

  // ---------------------------------------------------------------- late search slot
  // Slot 8's load is refused while slot 9 waits for it, and extra channel 0
  // samples bring round n_trig + 63, in which the search windows of the
  // symbol are 127 rounds old. The load ends in that round, so slot 9 and
  // every search slot after it must be skipped up to the next trigger.
  task automatic late_search();
    int symbol_round;
    int late_starts;
    int rush_end;

    wait_trigger();
    symbol_round   = int'(n_cur);
    check_slots    = 1;
    count_searches = 0;
    refuse_channel = 8;
    refuse_length  = LATE_SEARCH_HOLD;
    refused_start  = -1;
    while (refused_start < 0) @(posedge clk);
    check_slots = 0;

    while (cycle < refused_start + SLOT_CYCLES + 4) @(posedge clk);
    rush_to = symbol_round + ROUNDS - 1;
    wait_round(rush_to);
    rush_end    = cycle;
    late_starts = 0;
    do begin
      @(posedge clk);
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (eng_start[e] && eng_desc.kind == KIND_SEARCH) late_starts++;
      end
    end while (!trigger);
    $display("late search slot: round %0d at %0d cycles after slot 8, its load ended at %0d, trigger at %0d; %0d search starts after",
             rush_to, rush_end - refused_start, refused_loaded - refused_start, cycle - refused_start, late_starts);
    if (refused_loaded <= rush_end || refused_loaded >= cycle) fail("load of slot 8 did not end in round n_trig + 63");
    if (late_starts != 0) fail($sformatf("%0d search windows started at age 127", late_starts));

    // The symbol after starts behind engine 0, and the one after that keeps the grid
    wait_trigger();
    check_slots    = 1;
    count_searches = 1;
    wait_round(int'(n_cur) + ROUNDS - 2);
    count_searches = 0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int drops_before;
  int started_before;
  int trigger_at;
  int early_first;
  int early_last;
  int early_busy;
  int slot_start_at;
  int held_round;
  int held_first;
  int held_rush_at;
  bit round_end_127;

  initial begin
    repeat (4) @(posedge clk);
    rst_n     <= 1'b1;
    run       <= 1'b1;
    stream_on <= 1'b1;

    // ---------------------------------------------------------- search slots and revisit
    wait_round(ROUNDS * 5);
    repeat (10) @(posedge clk);
    $display("regular stream: %0d starts, perf_revisit %0d, perf_spectrum %0d", started_count, perf_revisit, perf_spectrum);
    if (perf_revisit != 16'(SYMBOL_CYCLES)) fail($sformatf("perf_revisit %0d", perf_revisit));
    if (perf_spectrum != 16'd230) fail($sformatf("perf_spectrum %0d", perf_spectrum));

    // ---------------------------------------------------------- oldest first
    // Ages at the first payload choice: 100, 100, 126, 90, 70, 60 and one
    // entry ahead. The tie sits in entries 0 and 1 and goes to entry 0.
    wait_round(ROUNDS * 5 + 8);
    send_request(-8 - 100 + 45);
    send_request(-8 - 100 + 45);
    send_request(-8 - 126 + 45);
    send_request(-8 - 90 + 45);
    send_request(-8 - 70 + 45);
    send_request(-8 - 60 + 45);
    send_request(20);
    wait_round(ROUNDS * 6 + 2);
    $display("oldest first: %0d payload windows started, %0d dropped", payload_started, dropped);

    // ---------------------------------------------------------- deadline drop
    drops_before = dropped;
    wait_round(ROUNDS * 6 + 4);
    exact_drops = 1;
    send_request(-120);
    send_request(-125);
    wait_round(ROUNDS * 6 + 20);
    exact_drops = 0;
    if (dropped != drops_before + 2 || cnt_windrop != 16'(dropped)) begin
      fail($sformatf("%0d drops, WINDROP %0d", dropped - drops_before, cnt_windrop));
    end

    // ---------------------------------------------------------- full table
    wait_round(ROUNDS * 7);
    for (int k = 0; k < PENDING_ENTRIES + 2; k++) begin
      @(posedge clk);
      req_valid <= 1'b1;
      req_desc  <= id_desc(next_id, 16'(int'(n_cur) + 30));
      next_id++;
    end
    @(posedge clk);
    req_valid <= 1'b0;
    repeat (2) @(posedge clk);
    $display("full table: req_full %0b, %0d refused", req_full, refused);
    if (!req_full || refused != 2) fail("table should be full with two refusals");

    // ---------------------------------------------------------- run low
    drops_before = dropped;
    @(posedge clk);
    run <= 1'b0;
    repeat (3) @(posedge clk);
    if (req_full || !table_empty) fail("table not cleared while run is low");
    stream_on <= 1'b0;
    repeat (50) @(posedge clk);
    run       <= 1'b1;
    stream_on <= 1'b1;
    if (dropped != drops_before) fail("drops reported while clearing");

    // ---------------------------------------------------------- random traffic
    wait_round(ROUNDS + 1);
    random_traffic(SYMBOL_CYCLES * 4, 6, 1);
    wait_round(ROUNDS * 7 + 10);
    $display("random traffic: %0d inserted, %0d refused, %0d started, %0d dropped, WINDROP %0d",
             inserted, refused, payload_started, dropped, cnt_windrop);
    if (!table_empty) fail("table not empty after the traffic");
    if (cnt_windrop != 16'(dropped)) fail("WINDROP differs from the drops seen");
    if (perf_revisit != 16'(SYMBOL_CYCLES)) fail($sformatf("perf_revisit %0d", perf_revisit));

    // ---------------------------------------------------------- slow engines
    check_slots  = 0;
    slow_engines = 1;
    wait_round(ROUNDS * 9 + 1);
    $display("slow engines: perf_spectrum %0d, perf_revisit %0d", perf_spectrum, perf_revisit);
    if (perf_spectrum != 16'(SLOW_CYCLES + 2)) fail($sformatf("perf_spectrum %0d", perf_spectrum));

    // ---------------------------------------------------------- stream pause
    // A gap of about 8,300 cycles between search starts saturates the revisit
    stream_on <= 1'b0;
    repeat (3530) @(posedge clk);
    stream_on <= 1'b1;
    wait_round(ROUNDS + 30);
    $display("stream pause: perf_revisit %0d", perf_revisit);
    if (perf_revisit != 16'd8191) fail($sformatf("perf_revisit %0d after the pause", perf_revisit));

    // ---------------------------------------------------------- idle payload slots
    // With the trigger at round 192, window A is 63 rounds old at the choice
    // of slot 28 and 65 at that of slot 29. Window B is 63 at the choice of
    // slot 32 and 64 at that of slot 33.
    slow_engines = 0;
    wait_round(ROUNDS * 2 + 1);
    check_slots    = 1;
    drops_before   = dropped;
    started_before = payload_started;
    payload_slots.delete();
    payload_ages.delete();
    send_window(ROUNDS * 3 - 19);
    send_window(ROUNDS * 3 - 12);
    wait_round(ROUNDS * 4 - 1);
    $display("idle payload slots: %0d started, %0d dropped", payload_started - started_before, dropped - drops_before);
    foreach (payload_slots[k]) $display("  slot %0d at age %0d", payload_slots[k], payload_ages[k]);
    if (payload_slots.size() != 2 || payload_slots[0] != 29 || payload_slots[1] != 33 || dropped != drops_before) begin
      fail("windows A and B not started in slots 29 and 33");
    end

    // ---------------------------------------------------------- early triggers
    // Each trial brings a trigger early, later in the symbol every time, and
    // a regular symbol follows it. Search windows only.
    check_slots    = 0;
    count_searches = 1;
    early_first    = SYMBOL_CYCLES;
    early_last     = 0;
    early_busy     = 0;
    for (int trial = 0; trial < EARLY_TRIALS; trial++) begin
      wait_trigger();
      trigger_at = cycle;
      repeat (EARLY_FIRST + trial * EARLY_STEP) @(posedge clk);
      rush_to = (int'(n_cur) / ROUNDS + 1) * ROUNDS - 1;
      wait_trigger();
      if (cycle - trigger_at < early_first) early_first = cycle - trigger_at;
      if (cycle - trigger_at > early_last) early_last = cycle - trigger_at;
      if (eng_busy[0]) early_busy++;
    end
    wait_trigger();
    $display("early triggers: %0d at %0d to %0d cycles, engine 0 busy at %0d, %0d output overlaps",
             EARLY_TRIALS, early_first, early_last, early_busy, overlaps);
    if (early_last >= SYMBOL_CYCLES || early_busy == 0) fail("early triggers missed a busy engine");

    // ---------------------------------------------------------- early trigger after a payload start
    // Slot 28 is idle, so engine 0 is free when the trigger comes a few
    // cycles after window A started on engine 1 in slot 29.
    payload_slots.delete();
    send_window(int'(n_cur) - 19);
    slot_start_at = -1;
    for (int t = 0; t < SYMBOL_CYCLES && slot_start_at < 0; t++) begin
      @(posedge clk);
      if (eng_start[1] && eng_desc.kind != KIND_SEARCH) slot_start_at = cycle;
    end
    if (slot_start_at < 0) fail("window A not started in slot 29");
    rush_to = (int'(n_cur) / ROUNDS + 1) * ROUNDS;
    wait_trigger();
    if (slot_start_at >= 0 && (eng_busy[0] || cycle - slot_start_at >= BEATS)) begin
      fail($sformatf("trigger %0d cycles after window A, engine 0 busy %0b", cycle - slot_start_at, eng_busy[0]));
    end
    wait_trigger();
    $display("early trigger after a payload start: %0d started, %0d output overlaps", payload_slots.size(), overlaps);

    // ---------------------------------------------------------- regular symbol after
    wait_trigger();
    check_slots = 1;
    wait_round(int'(n_cur) + ROUNDS - 2);
    count_searches = 0;

    // ---------------------------------------------------------- refused loads
    // The engines now keep the figures of the engine unit: beats end 203
    // cycles after the start and busy falls after the last beat. A long
    // refusal holds one load, the next slot waits for it, and the symbol
    // after keeps the regular schedule.
    busy_cycles    = WINDOW_CYCLES;
    done_cycles    = WINDOW_CYCLES;
    beat_gap_min   = 1 << 30;
    refused_loads(16, REFUSED_LONG, 0);
    refused_loads(9, REFUSED_BURST, 1);
    $display("refused loads: closest beats of two windows %0d cycles apart, %0d output overlaps", beat_gap_min, overlaps);
    if (beat_gap_min < BEAT_GAP) fail($sformatf("beats %0d cycles apart", beat_gap_min));

    // ---------------------------------------------------------- held window past round s + 128
    // Behind the other engine's load: slot 28 holds window A (age 111 at
    // its choice) while slot 27's load is refused, and extra channel 0
    // samples bring 19 rounds at once, so A passes age 128 before the load
    // ends. A must be reported as erased once and never start, and slot 28
    // must choose again and start window B (age 81 at the first choice).
    drops_before = dropped;
    hold_slot_27(HELD_BEHIND_LOAD, held_round);
    held_first  = next_id;
    send_window(held_round + 44 - 111);
    send_window(held_round + 44 - 81);
    while (cycle < refused_start + SLOT_CYCLES + 8) @(posedge clk);
    held_rush_at = int'(n_cur);
    rush_to      = held_round + ROUNDS - 1;
    wait_trigger();
    $display("held window behind a load: rounds %0d to %0d one a cycle; %s; %s", held_rush_at + 1, held_round + ROUNDS - 1,
             outcome(held_first), outcome(held_first + 1));
    if (drops_seen(held_first) != 1 || starts_seen(held_first) != 0) begin
      fail($sformatf("window A past round s + 128: %0d drops, %0d starts, expected 1 and 0",
                     drops_seen(held_first), starts_seen(held_first)));
    end
    if (starts_seen(held_first + 1) != 1 || drops_seen(held_first + 1) != 0) begin
      fail($sformatf("window B: %0d starts, %0d drops, expected a start in slot 28",
                     starts_seen(held_first + 1), drops_seen(held_first + 1)));
    end else begin
      if (engine_of[held_first + 1] != 0) fail($sformatf("window B started on engine %0d", engine_of[held_first + 1]));
      if (drops_seen(held_first) != 0 && drop_cycle_of[held_first] > start_cycle_of[held_first + 1]) begin
        fail("window B started before window A was reported");
      end
    end

    // Behind its own engine: slot 27's load ends with windows C and D at
    // age 126, so slot 28 starts C, and slot 29 chooses D and waits for
    // engine 1, which stays busy with slot 27 for 136 cycles more. Two
    // rounds pass in that time, so D must be reported as erased once, and
    // slot 29 must choose again and start window E on engine 1.
    hold_slot_27(HELD_BEHIND_ENGINE, held_round);
    held_first = next_id;
    send_window(held_round + 46 - 126);
    send_window(held_round + 46 - 126);
    send_window(held_round + 46 - 86);
    wait_trigger();
    $display("held window behind its engine: %s; %s; %s", outcome(held_first), outcome(held_first + 1),
             outcome(held_first + 2));
    if (starts_seen(held_first) != 1 || engine_of[held_first] != 0) fail("window C not started in slot 28");
    if (drops_seen(held_first + 1) != 1 || starts_seen(held_first + 1) != 0) begin
      fail($sformatf("window D past round s + 128: %0d drops, %0d starts, expected 1 and 0",
                     drops_seen(held_first + 1), starts_seen(held_first + 1)));
    end
    if (starts_seen(held_first + 2) != 1 || drops_seen(held_first + 2) != 0) begin
      fail($sformatf("window E: %0d starts, %0d drops, expected a start in slot 29",
                     starts_seen(held_first + 2), drops_seen(held_first + 2)));
    end else begin
      if (engine_of[held_first + 2] != 1) fail($sformatf("window E started on engine %0d", engine_of[held_first + 2]));
      if (drops_seen(held_first + 1) != 0 && drop_cycle_of[held_first + 1] > start_cycle_of[held_first + 2]) begin
        fail("window E started before window D was reported");
      end
    end
    if (dropped != drops_before + 2 || cnt_windrop != 16'(dropped)) begin
      fail($sformatf("%0d drops, WINDROP %0d", dropped - drops_before, cnt_windrop));
    end
    if (!table_empty) fail("table not empty after the held windows");
    count_searches = 0;

    // Released at a round end: slot 27's load ends in the last cycles of
    // round s + 126 or s + 127 of window F, so a start that slot 28 decides
    // there comes in the round after. Both round ends must be hit.
    foreach (RELEASE_HOLDS[k]) held_release(RELEASE_HOLDS[k]);
    if (!((AGE_LAST + 1) inside {release_start_age})) fail("no window F started at age 127");
    round_end_127 = 0;
    foreach (release_age[k]) if (release_age[k] == AGE_LAST + 1 && release_round_end[k]) round_end_127 = 1;
    if (!round_end_127) fail("no load of slot 27 ended in the last cycle of round s + 127");
    if (cnt_windrop != 16'(dropped)) fail($sformatf("WINDROP %0d, %0d drops seen", cnt_windrop, dropped));
    count_searches = 0;

    // ---------------------------------------------------------- search window at age 127
    late_search();

    $display("window_sched_tb: %0d cycles, %0d errors", cycle, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
