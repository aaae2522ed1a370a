// ===========================================================================
// sched_table.sv : pending window table with oldest-first choice
// ===========================================================================

module sched_table
  import demod_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic [15:0] n_cur,

  input  logic        req_valid,
  input  win_desc_t   req_desc,
  output logic        req_full,

  input  logic        choose,
  input  logic        take,
  input  logic        skip,
  input  logic        cancel,
  output logic        choice_busy,
  output logic        choice_done,
  output logic        held,
  output win_desc_t   held_desc,

  output logic        drop_valid,
  output win_desc_t   drop_desc,
  input  logic        drop_ready,

  output logic        table_empty,
  output logic [15:0] cnt_windrop
);

  // The choice tree below is written for 16 entries in four groups of four
  localparam int ENTRIES    = PENDING_ENTRIES;
  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int GROUPS     = 4;

  // An entry keeps start[15:8] and its age mod 256, which counts every round
  // from insertion on, so start[7:0] is rebuilt exactly when it is read.
  // Codes 128 to 255 of a live entry mean a start up to 128 rounds ahead.
  localparam logic [7:0] AGE_MIN = 8'(AGE_READY);
  localparam logic [7:0] AGE_MAX = 8'(AGE_LAST);

  typedef struct packed {
    logic [1:0] kind;
    logic [5:0] ctx;
    logic [4:0] chan;
    logic [7:0] start_high;
    logic [2:0] slot;
    logic [7:0] pos;
    logic       copy;
    logic [7:0] age;
  } entry_t;

  logic [ENTRIES-1:0]   valid;
  logic [ENTRIES-1:0]   valid_next;
  entry_t [ENTRIES-1:0] entry;
  logic [ENTRIES-1:0]   entry_expired;

  // ==========================================================================
  // Round step
  // ==========================================================================

  // The index only ever steps by one, so a change of its low bit marks a
  // new round. Ages lag n_cur by one cycle, and an insertion uses n_cur of
  // its own cycle, which keeps both on the same count.
  logic [7:0] n_last;
  logic       n_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      n_last <= 8'd0;
    end else begin
      n_last <= n_cur[7:0];
    end
  end

  assign n_step = n_cur[0] ^ n_last[0];

  // ==========================================================================
  // Insertion
  // ==========================================================================

  logic               insert;
  logic [ENTRIES-1:0] insert_onehot;
  logic [15:0]        age_in;
  logic               expired_in;

  // The late run flag clears every entry below, so insertion ignores it: an
  // entry written while run is 0 is never valid.
  assign insert = req_valid & ~req_full;
  assign age_in = n_cur - req_desc.start;

  // Ages 127 to 65407 cannot be tracked and are reported as erased at once
  assign expired_in = ~(((age_in[15:7] == 9'h000) && (age_in[6:0] != 7'h7f)) || (age_in[15:7] == 9'h1ff));

  // ---------------------------------------------------------------- lowest free entry
  always_comb begin
    insert_onehot = '0;
    for (int k = ENTRIES - 1; k >= 0; k--) begin
      if (!valid[k]) begin
        insert_onehot    = '0;
        insert_onehot[k] = insert;
      end
    end
  end

  // ==========================================================================
  // Entry storage and ages
  // ==========================================================================

  entry_t entry_in;

  always_comb begin
    entry_in.kind       = req_desc.kind;
    entry_in.ctx        = req_desc.ctx;
    entry_in.chan       = req_desc.chan;
    entry_in.start_high = req_desc.start[15:8];
    entry_in.slot       = req_desc.slot;
    entry_in.pos        = req_desc.pos;
    entry_in.copy       = req_desc.copy;
    entry_in.age        = age_in[7:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry         <= '0;
      entry_expired <= '0;
    end else begin
      for (int k = 0; k < ENTRIES; k++) begin
        if (insert_onehot[k]) begin
          entry[k]         <= entry_in;
          entry_expired[k] <= expired_in;
        end else if (n_step && valid[k]) begin
          entry[k].age <= entry[k].age + 8'd1;
          if (entry[k].age == AGE_MAX) begin
            entry_expired[k] <= 1'b1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Oldest-first choice
  // ==========================================================================

  // Stage 1 finds the oldest ready entry of each group of four, stage 2
  // the oldest group winner, which is then held for the slot.
  logic [ENTRIES-1:0]      ready;
  logic [GROUPS-1:0]       group_found;
  logic [GROUPS-1:0][6:0]  group_age;
  logic [GROUPS-1:0][1:0]  group_member;
  logic [INDEX_BITS-1:0]   held_index;
  logic                    held_entry;
  logic                    chosen;
  logic                    held_stale;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      ready[k] = valid[k] && !entry_expired[k] && entry[k].age >= AGE_MIN && entry[k].age <= AGE_MAX;
    end
  end

  // ---------------------------------------------------------------- stage 1
  logic [GROUPS-1:0]      pair_found_lo;
  logic [GROUPS-1:0]      pair_found_hi;
  logic [GROUPS-1:0][6:0] pair_age_lo;
  logic [GROUPS-1:0][6:0] pair_age_hi;
  logic [GROUPS-1:0]      pair_member_lo;
  logic [GROUPS-1:0]      pair_member_hi;
  logic [GROUPS-1:0]      pick_hi;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      pair_member_lo[g] = ready[4*g+1] && (!ready[4*g]   || entry[4*g+1].age[6:0] > entry[4*g].age[6:0]);
      pair_member_hi[g] = ready[4*g+3] && (!ready[4*g+2] || entry[4*g+3].age[6:0] > entry[4*g+2].age[6:0]);
      pair_found_lo[g]  = ready[4*g]   | ready[4*g+1];
      pair_found_hi[g]  = ready[4*g+2] | ready[4*g+3];
      pair_age_lo[g]    = pair_member_lo[g] ? entry[4*g+1].age[6:0] : entry[4*g].age[6:0];
      pair_age_hi[g]    = pair_member_hi[g] ? entry[4*g+3].age[6:0] : entry[4*g+2].age[6:0];
      pick_hi[g]        = pair_found_hi[g] && (!pair_found_lo[g] || pair_age_hi[g] > pair_age_lo[g]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      choice_busy  <= 1'b0;
      group_found  <= '0;
      group_age    <= '0;
      group_member <= '0;
    end else begin
      choice_busy <= run & choose & ~cancel & ~held_stale;
      for (int g = 0; g < GROUPS; g++) begin
        group_found[g]  <= pair_found_lo[g] | pair_found_hi[g];
        group_age[g]    <= pick_hi[g] ? pair_age_hi[g] : pair_age_lo[g];
        group_member[g] <= pick_hi[g] ? {1'b1, pair_member_hi[g]} : {1'b0, pair_member_lo[g]};
      end
    end
  end

  // ---------------------------------------------------------------- stage 2
  logic       half_hi_lo;
  logic       half_hi_hi;
  logic [6:0] half_age_lo;
  logic [6:0] half_age_hi;
  logic       half_found_lo;
  logic       half_found_hi;
  logic       final_hi;
  logic       winner_found;
  logic [1:0] winner_group;

  assign half_hi_lo    = group_found[1] && (!group_found[0] || group_age[1] > group_age[0]);
  assign half_hi_hi    = group_found[3] && (!group_found[2] || group_age[3] > group_age[2]);
  assign half_age_lo   = half_hi_lo ? group_age[1] : group_age[0];
  assign half_age_hi   = half_hi_hi ? group_age[3] : group_age[2];
  assign half_found_lo = group_found[0] | group_found[1];
  assign half_found_hi = group_found[2] | group_found[3];
  assign final_hi      = half_found_hi && (!half_found_lo || half_age_hi > half_age_lo);
  assign winner_found  = half_found_lo | half_found_hi;
  assign winner_group  = final_hi ? {1'b1, half_hi_hi} : {1'b0, half_hi_lo};

  // ---------------------------------------------------------------- held entry
  // A held entry expires like any other, so that its engine start, a cycle
  // after the slot fires, comes before round s + 128. It stays in the table
  // to be reported as erased, and the slot makes a new choice. Ages lag
  // n_cur by one cycle, so age 126 with a round step counts as 127.
  logic [ENTRIES-1:0] entry_overrun;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      entry_overrun[k] = entry_expired[k] | (n_step & (entry[k].age == AGE_MAX));
    end
  end

  assign held_stale  = held_entry & entry_overrun[held_index];
  assign held        = held_entry & ~held_stale;
  assign choice_done = chosen & ~held_stale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen     <= 1'b0;
      held_entry <= 1'b0;
      held_index <= '0;
    end else if (!run || cancel || take || skip || held_stale) begin
      chosen     <= 1'b0;
      held_entry <= 1'b0;
    end else if (choice_busy) begin
      chosen     <= 1'b1;
      held_entry <= winner_found;
      held_index <= {winner_group, group_member[winner_group]};
    end
  end

  // ==========================================================================
  // Deadline drops
  // ==========================================================================

  logic [ENTRIES-1:0]    expired;
  logic                  drop_any;
  logic [INDEX_BITS-1:0] drop_index;
  logic                  drop_load;

  always_comb begin
    drop_any   = 1'b0;
    drop_index = '0;
    for (int k = ENTRIES - 1; k >= 0; k--) begin
      expired[k] = valid[k] & entry_expired[k];
      if (expired[k]) begin
        drop_any   = 1'b1;
        drop_index = INDEX_BITS'(k);
      end
    end
  end

  // Drops wait while a choice is in flight or held, so the chosen entry can
  // never be reported as erased and both share one read mux.
  assign drop_load = run & drop_any & ~choice_busy & ~held & (~drop_valid | drop_ready);

  // ==========================================================================
  // Entry read
  // ==========================================================================

  logic [INDEX_BITS-1:0] read_index;
  entry_t                read_entry;
  win_desc_t             read_desc;

  assign read_index = held ? held_index : drop_index;

  always_comb begin
    read_entry = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      if (read_index == INDEX_BITS'(k)) begin
        read_entry = read_entry | entry[k];
      end
    end
  end

  always_comb begin
    read_desc.kind  = read_entry.kind;
    read_desc.ctx   = read_entry.ctx;
    read_desc.chan  = read_entry.chan;
    read_desc.start = {read_entry.start_high, n_last - read_entry.age};
    read_desc.slot  = read_entry.slot;
    read_desc.pos   = read_entry.pos;
    read_desc.copy  = read_entry.copy;
  end

  assign held_desc = read_desc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_valid  <= 1'b0;
      drop_desc   <= '0;
      cnt_windrop <= 16'd0;
    end else begin
      if (drop_load) begin
        drop_valid  <= 1'b1;
        drop_desc   <= read_desc;
        cnt_windrop <= cnt_windrop + 16'd1;
      end else if (drop_ready) begin
        drop_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Occupancy
  // ==========================================================================

  always_comb begin
    valid_next = (valid | insert_onehot) & {ENTRIES{run}};
    if (drop_load) begin
      valid_next[drop_index] = 1'b0;
    end
    if (take && held) begin
      valid_next[held_index] = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid       <= '0;
      req_full    <= 1'b0;
      table_empty <= 1'b1;
    end else begin
      valid       <= valid_next;
      req_full    <= &valid_next;
      table_empty <= ~|valid_next & ~(drop_load | (drop_valid & ~drop_ready));
    end
  end

endmodule
