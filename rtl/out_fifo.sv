// ===========================================================================
// out_fifo.sv : always-on frame buffer, clk_core to clk_host
// ===========================================================================

module out_fifo (
  input  logic        clk_core,
  input  logic        clk_host,
  input  logic        rst_core_n,
  input  logic        rst_host_n,
  input  logic        test_mode,
  input  logic        clamp_core,
  input  logic        wr_valid,
  input  logic        wr_first,
  input  logic        wr_last,
  input  logic        wr_good,
  input  logic [15:0] wr_data,
  output logic        drop_toggle,
  input  logic        rd_pop,
  output logic [15:0] rd_data,
  output logic        rd_valid,
  output logic [8:0]  rd_level,
  output logic        rd_ready
);

  localparam int PTR_BITS = 9;

  typedef logic [PTR_BITS-1:0] pointer_t;

  typedef struct packed {
    logic        first;
    logic        last;
    logic        good;
    logic [15:0] data;
  } write_word_t;

  function automatic pointer_t to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(pointer_t gray);
    pointer_t value;
    value[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  logic        buffer_rst_n;
  logic        wr_rst_n;
  logic        rd_rst_n;
  logic        rd_core_rst_n;
  logic        rd_rst_sync_n;
  logic        drop_rst_n;

  logic        clamp_sync;
  logic [2:0]  stage_valid;
  write_word_t stage [3];
  write_word_t tail;
  logic        tail_valid;
  pointer_t    wr_ptr;
  pointer_t    commit_ptr;
  pointer_t    word_ptr;
  pointer_t    published_ptr;
  pointer_t    published_gray;
  pointer_t    rd_gray_core;
  pointer_t    rd_ptr_core;
  logic        in_frame;
  logic        overflow;
  logic        take;
  logic        room;
  logic        overflow_now;
  logic        ram_write;
  logic        commit;
  logic        drop_full;

  pointer_t    published_gray_host;
  pointer_t    wr_seen;
  pointer_t    rd_ptr;
  pointer_t    rd_gray;
  logic        read_en;
  logic        pop_q;
  logic        hit_q;
  logic [15:0] ram_rdata;
  logic [15:0] unused_port_a_rdata;

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Either reset input empties the buffer. Each side leaves reset on its own
  // clock, and both pointers restart from 0 together.
  assign buffer_rst_n = rst_core_n & rst_host_n;

  sync_reset u_wr_rst (
    .clk       (clk_core),
    .rst_in_n  (buffer_rst_n),
    .test_mode (test_mode),
    .rst_out_n (wr_rst_n)
  );

  // The read side's outputs feed host_regs, which rst_core_n does not reset,
  // so rst_core_n reaches the read side only at a clk_host edge, its
  // assertion too. u_rd_core_rst holds even a short core reset until
  // clk_host has seen it, and u_rd_rst asserts it two edges later.
  sync_reset u_rd_core_rst (
    .clk       (clk_host),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rd_core_rst_n)
  );

  sync_2ff u_rd_rst (
    .clk   (clk_host),
    .rst_n (rst_host_n),
    .d     (rd_core_rst_n),
    .q     (rd_rst_sync_n)
  );

  // Scan bypass as in sync_reset
  assign rd_rst_n = test_mode ? buffer_rst_n : rd_rst_sync_n;

  // The drop toggle is counted in clk_host, so it follows the host reset
  // only. A core reset alone would otherwise fake one drop.
  sync_reset u_drop_rst (
    .clk       (clk_core),
    .rst_in_n  (rst_host_n),
    .test_mode (test_mode),
    .rst_out_n (drop_rst_n)
  );

  assign rd_ready = rd_rst_n;

  // ==========================================================================
  // Write pipeline (clk_core)
  // ==========================================================================

  // Three registers stand between the clamps and the pointers. A clamp edge
  // inside a setup window can corrupt at most the word taken on that edge,
  // and the synchronized clamp reaches the tail before that word does.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_clamp_sync (
    .clk   (clk_core),
    .rst_n (wr_rst_n),
    .d     (clamp_core),
    .q     (clamp_sync)
  );

  always_ff @(posedge clk_core or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      stage_valid <= '0;
      stage[0]    <= '0;
      stage[1]    <= '0;
      stage[2]    <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], wr_valid} & {3{~clamp_sync}};
      stage[0]    <= {wr_first, wr_last, wr_good, wr_data};
      stage[1]    <= stage[0];
      stage[2]    <= stage[1];
    end
  end

  assign tail       = stage[2];
  assign tail_valid = stage_valid[2];

  // ---------------------------------------------------------------- frame assembly
  assign word_ptr     = (tail_valid & tail.first) ? commit_ptr : wr_ptr;
  assign room         = (word_ptr[8] == rd_ptr_core[8]) | (word_ptr[7:0] != rd_ptr_core[7:0]);
  assign take         = tail_valid & (tail.first | in_frame) & ~clamp_sync;
  assign overflow_now = (overflow & ~tail.first) | ~room;
  assign ram_write    = take & ~overflow_now;
  assign commit       = take & tail.last & tail.good & ~overflow_now;
  assign drop_full    = take & tail.last & tail.good & overflow_now;

  always_ff @(posedge clk_core or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ptr     <= '0;
      commit_ptr <= '0;
      in_frame   <= 1'b0;
      overflow   <= 1'b0;
    end else if (clamp_sync) begin
      in_frame   <= 1'b0;
      overflow   <= 1'b0;
    end else if (take) begin
      in_frame   <= ~tail.last;
      overflow   <= overflow_now;

      if (ram_write) begin
        wr_ptr <= word_ptr + 1'b1;
      end

      if (commit) begin
        commit_ptr <= word_ptr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core or negedge drop_rst_n) begin
    if (!drop_rst_n) begin
      drop_toggle <= 1'b0;
    end else if (drop_full) begin
      drop_toggle <= ~drop_toggle;
    end
  end

  // ---------------------------------------------------------------- published pointer
  // A commit moves commit_ptr by a whole frame. The published copy steps one
  // word a cycle, so its Gray code never changes in more than one bit.
  always_ff @(posedge clk_core or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      published_ptr  <= '0;
      published_gray <= '0;
    end else if (published_ptr != commit_ptr) begin
      published_ptr  <= published_ptr + 1'b1;
      published_gray <= to_gray(published_ptr + 1'b1);
    end
  end

  // ---------------------------------------------------------------- read pointer from clk_host
  for (genvar i = 0; i < PTR_BITS; i++) begin : g_rd_ptr_sync
    sync_2ff u_sync (
      .clk   (clk_core),
      .rst_n (wr_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_core[i])
    );
  end

  always_ff @(posedge clk_core or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      rd_ptr_core <= '0;
    end else begin
      rd_ptr_core <= from_gray(rd_gray_core);
    end
  end

  // ==========================================================================
  // Memory
  // ==========================================================================

  sram_tp #(
    .WORDS (256),
    .BITS  (16)
  ) u_ram (
    .a_clk   (clk_core),
    .a_cs    (ram_write),
    .a_we    (ram_write),
    .a_addr  (word_ptr[7:0]),
    .a_wdata (tail.data),
    .a_wmask (16'hFFFF),
    .a_rdata (unused_port_a_rdata),
    .b_clk   (clk_host),
    .b_cs    (read_en),
    .b_we    (1'b0),
    .b_addr  (rd_ptr[7:0]),
    .b_wdata (16'h0000),
    .b_wmask (16'h0000),
    .b_rdata (ram_rdata)
  );

  // ==========================================================================
  // Read side (clk_host)
  // ==========================================================================

  for (genvar i = 0; i < PTR_BITS; i++) begin : g_published_ptr_sync
    sync_2ff u_sync (
      .clk   (clk_host),
      .rst_n (rd_rst_n),
      .d     (published_gray[i]),
      .q     (published_gray_host[i])
    );
  end

  assign read_en  = rd_pop & (wr_seen != rd_ptr);
  assign rd_level = wr_seen - rd_ptr;

  always_ff @(posedge clk_host or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      wr_seen <= '0;
      rd_ptr  <= '0;
      rd_gray <= '0;
    end else begin
      wr_seen <= from_gray(published_gray_host);

      if (read_en) begin
        rd_ptr  <= rd_ptr + 1'b1;
        rd_gray <= to_gray(rd_ptr + 1'b1);
      end
    end
  end

  // ---------------------------------------------------------------- pop result
  // The read-data register loads only after a hit, so it never takes the
  // macro's output before a first read. The load mux fits easily in the
  // clk_host period after the macro's clock-to-output.
  always_ff @(posedge clk_host or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      pop_q    <= 1'b0;
      hit_q    <= 1'b0;
      rd_valid <= 1'b0;
      rd_data  <= '0;
    end else begin
      pop_q <= rd_pop;
      hit_q <= read_en;

      if (pop_q) begin
        rd_valid <= hit_q;
      end

      if (hit_q) begin
        rd_data <= ram_rdata;
      end
    end
  end

  // ---------------------------------------------------------------- crossing checks
  // Each Gray pointer that crosses to the other clock changes in at most one
  // bit between two edges of its own clock, so a capture is always a value
  // that the pointer held.
  pointer_t published_gray_last;
  pointer_t rd_gray_last;

  always_ff @(posedge clk_core or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      published_gray_last <= '0;
    end else begin
      published_gray_last <= published_gray;
    end
  end

  always_ff @(posedge clk_host or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_gray_last <= '0;
    end else begin
      rd_gray_last <= rd_gray;
    end
  end

  published_one_step : assert property (@(posedge clk_core) disable iff (!wr_rst_n)
    $countones(published_gray ^ published_gray_last) <= 1);

  read_one_step : assert property (@(posedge clk_host) disable iff (!rd_rst_n)
    $countones(rd_gray ^ rd_gray_last) <= 1);

endmodule
