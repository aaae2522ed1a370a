// ===========================================================================
// window_sched.sv : slot schedule of search and payload windows
// ===========================================================================

module window_sched
  import demod_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   run,

  input  logic [15:0]            n_cur,
  input  logic                   trigger,

  output logic [NUM_ENGINES-1:0] eng_start,
  output win_desc_t              eng_desc,
  input  logic [NUM_ENGINES-1:0] eng_busy,
  input  logic [NUM_ENGINES-1:0] eng_loading,
  input  logic [NUM_ENGINES-1:0] eng_done,

  input  logic                   req_valid,
  input  win_desc_t              req_desc,
  output logic                   req_full,

  output logic                   drop_valid,
  output win_desc_t              drop_desc,
  input  logic                   drop_ready,

  output logic                   table_empty,
  output logic [15:0]            cnt_windrop,
  output logic [15:0]            perf_spectrum,
  output logic [15:0]            perf_revisit
);

  localparam int SLOT_BITS   = $clog2(SLOTS_PER_SYMBOL + 1);
  localparam int TIMER_BITS  = $clog2(SLOT_CYCLES);
  localparam int ENGINE_BITS = (NUM_ENGINES > 1) ? $clog2(NUM_ENGINES) : 1;

  // The choice takes two cycles, so it is launched two cycles before the
  // slot falls due and the payload window starts on time.
  localparam int CHOICE_LEAD = 2;

  // A window's beats come a fixed 105 to 136 cycles after its load ends, and
  // a load lasts at least 67 cycles. A slot starts only once no other load
  // runs, so its first beat comes at least 38 cycles after the last beat of
  // the window before, however long ring refusals hold either load.

  localparam logic [SLOT_BITS-1:0]   SLOT_END     = SLOT_BITS'(SLOTS_PER_SYMBOL);
  localparam logic [SLOT_BITS-1:0]   SLOT_SEARCH  = SLOT_BITS'(SEARCH_SLOTS);
  localparam logic [TIMER_BITS-1:0]  TIMER_LAST   = TIMER_BITS'(SLOT_CYCLES - 1);
  localparam logic [TIMER_BITS-1:0]  TIMER_CHOOSE = TIMER_BITS'(SLOT_CYCLES - CHOICE_LEAD);
  localparam logic [ENGINE_BITS-1:0] ENGINE_LAST  = ENGINE_BITS'(NUM_ENGINES - 1);

  // ==========================================================================
  // Slot timing
  // ==========================================================================

  logic                  restart;
  logic [TIMER_BITS-1:0] slot_timer;
  logic [SLOT_BITS-1:0]  slot_due;
  logic [15:0]           search_start;

  assign restart = run & trigger;

  // slot_due counts the slots whose start time has come since the trigger
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_timer <= '0;
      slot_due   <= SLOT_END;
    end else if (!run) begin
      slot_timer <= '0;
      slot_due   <= SLOT_END;
    end else if (trigger) begin
      slot_timer <= '0;
      slot_due   <= SLOT_BITS'(1);
    end else if (slot_due != SLOT_END) begin
      if (slot_timer == TIMER_LAST) begin
        slot_timer <= '0;
        slot_due   <= slot_due + 1'b1;
      end else begin
        slot_timer <= slot_timer + 1'b1;
      end
    end
  end

  // The trigger index is a multiple of 64
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_start <= 16'd0;
    end else if (restart) begin
      search_start <= {n_cur[15:6] - 10'd1, 6'd0};
    end
  end

  // ==========================================================================
  // Slot sequence
  // ==========================================================================

  logic [SLOT_BITS-1:0]   slot_next;
  logic [ENGINE_BITS-1:0] slot_engine;
  logic                   slot_open;
  logic                   slot_search;
  logic                   slot_payload;
  logic                   engine_free;
  logic                   loads_done;
  logic                   slot_fire;
  logic                   slot_skip;
  logic                   choose;
  logic                   choice_busy;
  logic                   choice_done;
  logic                   held;
  win_desc_t              held_desc;
  win_desc_t              search_desc;

  assign slot_open    = slot_next != slot_due;
  assign slot_search  = slot_next < SLOT_SEARCH;
  assign slot_payload = ~slot_search & (slot_next != SLOT_END);
  assign engine_free  = ~eng_busy[slot_engine] & ~eng_start[slot_engine];
  assign loads_done   = ~|(eng_loading | eng_start);

  // A search window of age 127 would start in round s + 128, so its slot
  // is skipped like one abandoned by a trigger.
  logic [15:0] search_age;
  logic        search_late;

  assign search_age  = n_cur - search_start;
  assign search_late = search_age > 16'd126;

  assign slot_fire = run & ~trigger & slot_open & engine_free & loads_done
                   & ((slot_search & ~search_late) | held);
  assign slot_skip = run & ~trigger & slot_open
                   & ((slot_payload & choice_done & ~held) | (slot_search & search_late));

  assign choose = run & ~trigger & slot_payload & ~choice_busy & ~choice_done
                & (slot_open | slot_timer >= TIMER_CHOOSE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_next   <= SLOT_END;
      slot_engine <= '0;
    end else if (!run) begin
      slot_next   <= SLOT_END;
      slot_engine <= '0;
    end else if (trigger) begin
      slot_next   <= '0;
      slot_engine <= '0;
    end else if (slot_fire || slot_skip) begin
      slot_next   <= slot_next + 1'b1;
      slot_engine <= (slot_engine == ENGINE_LAST) ? '0 : slot_engine + 1'b1;
    end
  end

  // ---------------------------------------------------------------- search descriptor
  always_comb begin
    search_desc       = '0;
    search_desc.kind  = KIND_SEARCH;
    search_desc.chan  = slot_next[4:0];
    search_desc.start = search_start;
  end

  // ---------------------------------------------------------------- engine start
  logic search_started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eng_start      <= '0;
      eng_desc       <= '0;
      search_started <= 1'b0;
    end else begin
      search_started <= slot_fire & slot_search;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        eng_start[e] <= slot_fire & (slot_engine == ENGINE_BITS'(e));
      end
      if (slot_fire) begin
        eng_desc <= slot_search ? search_desc : held_desc;
      end
    end
  end

  // ==========================================================================
  // Pending table
  // ==========================================================================

  sched_table u_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .run         (run),
    .n_cur       (n_cur),
    .req_valid   (req_valid),
    .req_desc    (req_desc),
    .req_full    (req_full),
    .choose      (choose),
    .take        (slot_fire & slot_payload),
    .skip        (slot_skip),
    .cancel      (trigger),
    .choice_busy (choice_busy),
    .choice_done (choice_done),
    .held        (held),
    .held_desc   (held_desc),
    .drop_valid  (drop_valid),
    .drop_desc   (drop_desc),
    .drop_ready  (drop_ready),
    .table_empty (table_empty),
    .cnt_windrop (cnt_windrop)
  );

  // A window starts before round s + 128 replaces its first sample
  window_whole_at_start : assert property (@(posedge clk) disable iff (!rst_n)
    (eng_start != '0) |-> (n_cur - eng_desc.start) <= 16'd127);

  // ==========================================================================
  // Performance monitors
  // ==========================================================================

  sched_perf u_perf (
    .clk           (clk),
    .rst_n         (rst_n),
    .run           (run),
    .eng_start     (eng_start),
    .eng_done      (eng_done),
    .search_valid  (search_started),
    .search_skip   ((restart & (slot_next < SLOT_SEARCH)) | (slot_skip & slot_search)),
    .perf_spectrum (perf_spectrum),
    .perf_revisit  (perf_revisit)
  );

endmodule
