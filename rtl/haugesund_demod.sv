// ===========================================================================
// haugesund_demod.sv : top level, chirp demodulator and decoder
// ===========================================================================

module haugesund_demod
  import demod_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_host,
  input  logic        rst_core_n,
  input  logic        rst_host_n,

  input  logic        smp_valid,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic [4:0]  smp_chan,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  output logic        pwr_en,
  input  logic        pwr_good,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // ==========================================================================
  // Always-on: clocks, resets, power control
  // ==========================================================================

  logic        host_rst_n;
  logic        clk_sw;
  logic        sw_rst_n;
  logic        aon_core_rst_n;
  logic        gate_open;
  logic        sw_rst_req_n;
  logic        clamp_host;
  logic        clamp_core;
  logic        pwr_lost;
  logic        pwr_on_cmd;
  logic [15:0] pwr_status;
  logic        pwr_irq_lost;
  logic        pwr_irq_timeout;
  logic        pwr_irq_done;

  sync_reset u_host_rst (
    .clk       (clk_host),
    .rst_in_n  (rst_host_n),
    .test_mode (test_mode),
    .rst_out_n (host_rst_n)
  );

  core_clocks u_core_clocks (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .sw_rst_req_n   (sw_rst_req_n),
    .gate_open      (gate_open),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .clk_sw         (clk_sw),
    .sw_rst_n       (sw_rst_n),
    .aon_core_rst_n (aon_core_rst_n)
  );

  // ---------------------------------------------------------------- clamped crossings
  logic        sw_fifo_wr_valid;
  logic        sw_fifo_wr_first;
  logic        sw_fifo_wr_last;
  logic        sw_fifo_wr_good;
  logic [15:0] sw_fifo_wr_data;
  logic [31:0] sw_status_data;
  logic        sw_status_ack;
  logic        sw_idle;
  logic [7:0]  scan_tail;

  logic        fifo_wr_valid;
  logic        fifo_wr_first;
  logic        fifo_wr_last;
  logic        fifo_wr_good;
  logic [15:0] fifo_wr_data;
  logic [31:0] status_data;
  logic        status_ack;
  logic        datapath_idle;

  logic        idle_to_ctrl;

  pwr_ctrl u_pwr_ctrl (
    .clk          (clk_host),
    .rst_n        (host_rst_n),
    .test_mode    (test_mode),
    .pwr_good     (pwr_good),
    .on_cmd       (pwr_on_cmd),
    .idle         (idle_to_ctrl),
    .clamp_core   (clamp_core),
    .pwr_en       (pwr_en),
    .gate_open    (gate_open),
    .sw_rst_req_n (sw_rst_req_n),
    .clamp_host   (clamp_host),
    .pwr_lost     (pwr_lost),
    .status       (pwr_status),
    .irq_lost     (pwr_irq_lost),
    .irq_timeout  (pwr_irq_timeout),
    .irq_done     (pwr_irq_done)
  );

  assign idle_to_ctrl = datapath_idle;

  aon_clamps u_aon_clamps (
    .clk_core         (clk_core),
    .rst_n            (aon_core_rst_n),
    .test_mode        (test_mode),
    .clamp_host       (clamp_host),
    .pwr_lost         (pwr_lost),
    .clamp_core       (clamp_core),
    .sw_fifo_wr_valid (sw_fifo_wr_valid),
    .sw_fifo_wr_first (sw_fifo_wr_first),
    .sw_fifo_wr_last  (sw_fifo_wr_last),
    .sw_fifo_wr_good  (sw_fifo_wr_good),
    .sw_fifo_wr_data  (sw_fifo_wr_data),
    .sw_status_data   (sw_status_data),
    .sw_status_ack    (sw_status_ack),
    .sw_idle          (sw_idle),
    .sw_scan_tail     (scan_tail),
    .fifo_wr_valid    (fifo_wr_valid),
    .fifo_wr_first    (fifo_wr_first),
    .fifo_wr_last     (fifo_wr_last),
    .fifo_wr_good     (fifo_wr_good),
    .fifo_wr_data     (fifo_wr_data),
    .status_data      (status_data),
    .status_ack       (status_ack),
    .idle             (datapath_idle),
    .scan_out_sw      (scan_out[7:0])
  );

  // ---------------------------------------------------------------- output buffer
  logic        fifo_pop;
  logic [15:0] fifo_rd_data;
  logic        fifo_rd_valid;
  logic [8:0]  fifo_level;
  logic        fifo_rd_ready;
  logic        fifo_drop_toggle;

  out_fifo u_out_fifo (
    .clk_core     (clk_core),
    .clk_host     (clk_host),
    .rst_core_n   (rst_core_n),
    .rst_host_n   (rst_host_n),
    .test_mode    (test_mode),
    .clamp_core   (clamp_core),
    .wr_valid     (fifo_wr_valid),
    .wr_first     (fifo_wr_first),
    .wr_last      (fifo_wr_last),
    .wr_good      (fifo_wr_good),
    .wr_data      (fifo_wr_data),
    .drop_toggle  (fifo_drop_toggle),
    .rd_pop       (fifo_pop),
    .rd_data      (fifo_rd_data),
    .rd_valid     (fifo_rd_valid),
    .rd_level     (fifo_level),
    .rd_ready     (fifo_rd_ready)
  );

  // ---------------------------------------------------------------- registers
  logic        cfg_run;
  logic [16:0] cfg_detect_thr;
  logic [3:0]  cfg_soft_shift;
  logic        status_req;
  logic [3:0]  status_idx;

  host_regs u_host_regs (
    .clk            (clk_host),
    .rst_n          (host_rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_irq        (reg_irq),
    .pwr_on_cmd     (pwr_on_cmd),
    .pwr_status     (pwr_status),
    .pwr_irq_lost   (pwr_irq_lost),
    .pwr_irq_timeout(pwr_irq_timeout),
    .pwr_irq_done   (pwr_irq_done),
    .clamp_host     (clamp_host),
    .sw_rst_n       (sw_rst_n),
    .fifo_pop       (fifo_pop),
    .fifo_rd_data   (fifo_rd_data),
    .fifo_rd_valid  (fifo_rd_valid),
    .fifo_level     (fifo_level),
    .fifo_rd_ready  (fifo_rd_ready),
    .fifo_drop_toggle(fifo_drop_toggle),
    .status_req     (status_req),
    .status_idx     (status_idx),
    .status_data    (status_data),
    .status_ack     (status_ack),
    .cfg_run        (cfg_run),
    .cfg_detect_thr (cfg_detect_thr),
    .cfg_soft_shift (cfg_soft_shift)
  );

  // ---------------------------------------------------------------- always-on scan chains
  // The always-on chains have no clamp; stitching inserts their flops here.
  assign scan_out[8] = scan_in[8];
  assign scan_out[9] = scan_in[9];

  // ==========================================================================
  // Switched datapath (PD_SW)
  // ==========================================================================

  // Switched chains are empty until stitching places their flops in front
  // of the clamps.
  assign scan_tail = scan_in[7:0];

  logic        run_core;
  logic [16:0] detect_thr_core;
  logic [3:0]  soft_shift_core;

  // ---------------------------------------------------------------- sample rings
  logic [15:0] n_cur;
  logic        trigger;
  logic [NUM_ENGINES-1:0]       ring_rd_req;
  logic [NUM_ENGINES-1:0][1:0]  ring_rd_ring;
  logic [NUM_ENGINES-1:0][8:0]  ring_rd_addr;
  logic [NUM_ENGINES-1:0]       ring_rd_gnt;
  logic [NUM_ENGINES-1:0]       ring_rd_valid;
  logic [3:0][47:0]             ring_rdata;
  logic [15:0] cnt_badchan;
  logic [15:0] cnt_seqerr;

  ring_bank u_ring_bank (
    .clk         (clk_sw),
    .rst_n       (sw_rst_n),
    .run         (run_core),
    .smp_valid   (smp_valid),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .smp_chan    (smp_chan),
    .n_cur       (n_cur),
    .trigger     (trigger),
    .rd_req      (ring_rd_req),
    .rd_ring     (ring_rd_ring),
    .rd_addr     (ring_rd_addr),
    .rd_gnt      (ring_rd_gnt),
    .rd_valid    (ring_rd_valid),
    .rdata       (ring_rdata),
    .cnt_badchan (cnt_badchan),
    .cnt_seqerr  (cnt_seqerr)
  );

  // ---------------------------------------------------------------- window scheduler
  logic [NUM_ENGINES-1:0] eng_start;
  win_desc_t              eng_desc;
  logic [NUM_ENGINES-1:0] eng_busy;
  logic [NUM_ENGINES-1:0] eng_loading;
  logic [NUM_ENGINES-1:0] eng_done;
  logic                   req_valid;
  win_desc_t              req_desc;
  logic                   req_full;
  logic                   drop_valid;
  win_desc_t              drop_desc;
  logic                   drop_ready;
  logic                   table_empty;
  logic [15:0]            cnt_windrop;
  logic [15:0]            perf_spectrum;
  logic [15:0]            perf_revisit;

  window_sched u_window_sched (
    .clk           (clk_sw),
    .rst_n         (sw_rst_n),
    .run           (run_core),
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

  // ---------------------------------------------------------------- dechirp-FFT engines
  logic [NUM_ENGINES-1:0]       spec_valid;
  logic [NUM_ENGINES-1:0]       spec_last;
  logic [NUM_ENGINES-1:0][5:0]  spec_bin0;
  logic [NUM_ENGINES-1:0][31:0] spec_val0;
  logic [NUM_ENGINES-1:0][5:0]  spec_bin1;
  logic [NUM_ENGINES-1:0][31:0] spec_val1;
  win_desc_t [NUM_ENGINES-1:0]  spec_desc;

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    fft_engine u_engine (
      .clk        (clk_sw),
      .rst_n      (sw_rst_n),
      .scan_en    (scan_en),
      .start      (eng_start[e]),
      .desc_in    (eng_desc),
      .busy       (eng_busy[e]),
      .loading    (eng_loading[e]),
      .done       (eng_done[e]),
      .rd_req     (ring_rd_req[e]),
      .rd_ring    (ring_rd_ring[e]),
      .rd_addr    (ring_rd_addr[e]),
      .rd_gnt     (ring_rd_gnt[e]),
      .rd_valid   (ring_rd_valid[e]),
      .ring_rdata (ring_rdata),
      .spec_valid (spec_valid[e]),
      .spec_last  (spec_last[e]),
      .spec_bin0  (spec_bin0[e]),
      .spec_val0  (spec_val0[e]),
      .spec_bin1  (spec_bin1[e]),
      .spec_val1  (spec_val1[e]),
      .spec_desc  (spec_desc[e])
    );
  end

  // ---------------------------------------------------------------- peak unit
  logic        res_valid;
  logic        match_ready;
  logic        comb_ready;
  win_desc_t   res_desc;
  logic        res_erased;
  logic [5:0]  res_value;
  logic [47:0] res_soft;
  logic [15:0] res_s0;
  logic [7:0]  res_foff;
  logic [15:0] cnt_sync;
  logic [31:0] spec_sig;

  peak_unit u_peak_unit (
    .clk         (clk_sw),
    .rst_n       (sw_rst_n),
    .detect_thr  (detect_thr_core),
    .soft_shift  (soft_shift_core),
    .spec_valid  (spec_valid),
    .spec_last   (spec_last),
    .spec_bin0   (spec_bin0),
    .spec_val0   (spec_val0),
    .spec_bin1   (spec_bin1),
    .spec_val1   (spec_val1),
    .spec_desc   (spec_desc),
    .drop_valid  (drop_valid),
    .drop_desc   (drop_desc),
    .drop_ready  (drop_ready),
    .res_valid   (res_valid),
    .res_ready_match (match_ready),
    .res_ready_comb  (comb_ready),
    .res_desc    (res_desc),
    .res_erased  (res_erased),
    .res_value   (res_value),
    .res_soft    (res_soft),
    .res_s0      (res_s0),
    .res_foff    (res_foff),
    .cnt_sync    (cnt_sync),
    .spec_sig    (spec_sig)
  );

  // ---------------------------------------------------------------- fragment matcher
  logic        dq_valid;
  logic        dq_ready;
  logic [2:0]  dq_slot;
  logic [8:0]  dq_len;
  logic [3:0]  dq_pat;
  logic        dq_rep;
  logic [4:0]  dq_chan;
  logic [7:0]  dq_foff;
  logic        slot_release;
  logic [2:0]  slot_release_id;
  logic [15:0] cnt_hdrfail;
  logic [15:0] cnt_ctxdrop;
  logic [15:0] cnt_framedrop;

  frag_matcher u_frag_matcher (
    .clk             (clk_sw),
    .rst_n           (sw_rst_n),
    .run             (run_core),
    .res_valid       (res_valid),
    .res_peer_ready  (comb_ready),
    .res_ready       (match_ready),
    .res_desc        (res_desc),
    .res_erased      (res_erased),
    .res_value       (res_value),
    .res_s0          (res_s0),
    .res_foff        (res_foff),
    .req_valid       (req_valid),
    .req_desc        (req_desc),
    .req_full        (req_full),
    .dq_valid        (dq_valid),
    .dq_ready        (dq_ready),
    .dq_slot         (dq_slot),
    .dq_len          (dq_len),
    .dq_pat          (dq_pat),
    .dq_rep          (dq_rep),
    .dq_chan         (dq_chan),
    .dq_foff         (dq_foff),
    .slot_release    (slot_release),
    .slot_release_id (slot_release_id),
    .cnt_hdrfail     (cnt_hdrfail),
    .cnt_ctxdrop     (cnt_ctxdrop),
    .cnt_framedrop   (cnt_framedrop)
  );

  // ---------------------------------------------------------------- combiner
  logic        soft_rd_req;
  logic [2:0]  soft_rd_slot;
  logic [6:0]  soft_rd_word;
  logic        soft_rd_gnt;
  logic        soft_rd_valid;
  logic [63:0] soft_rd_data;
  logic [31:0] soft_sig;

  combiner u_combiner (
    .clk        (clk_sw),
    .rst_n      (sw_rst_n),
    .res_valid  (res_valid),
    .res_peer_ready (match_ready),
    .res_ready  (comb_ready),
    .res_desc   (res_desc),
    .res_erased (res_erased),
    .res_soft   (res_soft),
    .rd_req     (soft_rd_req),
    .rd_slot    (soft_rd_slot),
    .rd_word    (soft_rd_word),
    .rd_gnt     (soft_rd_gnt),
    .rd_valid   (soft_rd_valid),
    .rd_data    (soft_rd_data),
    .soft_sig   (soft_sig)
  );

  // ---------------------------------------------------------------- decoder
  logic        dec_busy;
  logic [15:0] cnt_crcfail;
  logic [15:0] cnt_frameok;

  viterbi u_viterbi (
    .clk             (clk_sw),
    .rst_n           (sw_rst_n),
    .scan_en         (scan_en),
    .dq_valid        (dq_valid),
    .dq_ready        (dq_ready),
    .dq_slot         (dq_slot),
    .dq_len          (dq_len),
    .dq_pat          (dq_pat),
    .dq_rep          (dq_rep),
    .dq_chan         (dq_chan),
    .dq_foff         (dq_foff),
    .rd_req          (soft_rd_req),
    .rd_slot         (soft_rd_slot),
    .rd_word         (soft_rd_word),
    .rd_gnt          (soft_rd_gnt),
    .rd_valid        (soft_rd_valid),
    .rd_data         (soft_rd_data),
    .slot_release    (slot_release),
    .slot_release_id (slot_release_id),
    .wr_valid        (sw_fifo_wr_valid),
    .wr_first        (sw_fifo_wr_first),
    .wr_last         (sw_fifo_wr_last),
    .wr_good         (sw_fifo_wr_good),
    .wr_data         (sw_fifo_wr_data),
    .busy            (dec_busy),
    .cnt_crcfail     (cnt_crcfail),
    .cnt_frameok     (cnt_frameok)
  );

  // ---------------------------------------------------------------- host bridge
  host_bridge u_host_bridge (
    .clk            (clk_sw),
    .rst_n          (sw_rst_n),
    .cfg_run        (cfg_run),
    .cfg_detect_thr (cfg_detect_thr),
    .cfg_soft_shift (cfg_soft_shift),
    .run            (run_core),
    .detect_thr     (detect_thr_core),
    .soft_shift     (soft_shift_core),
    .eng_busy       (eng_busy),
    .dec_busy       (dec_busy),
    .table_empty    (table_empty),
    .idle           (sw_idle),
    .status_req     (status_req),
    .status_idx     (status_idx),
    .status_data    (sw_status_data),
    .status_ack     (sw_status_ack),
    .cnt_badchan    (cnt_badchan),
    .cnt_sync       (cnt_sync),
    .cnt_hdrfail    (cnt_hdrfail),
    .cnt_ctxdrop    (cnt_ctxdrop),
    .cnt_windrop    (cnt_windrop),
    .cnt_framedrop  (cnt_framedrop),
    .cnt_crcfail    (cnt_crcfail),
    .cnt_frameok    (cnt_frameok),
    .spec_sig       (spec_sig),
    .soft_sig       (soft_sig),
    .perf_spectrum  (perf_spectrum),
    .perf_revisit   (perf_revisit),
    .cnt_seqerr     (cnt_seqerr)
  );

endmodule
