// ===========================================================================
// host_bridge.sv : run, configuration copy, idle and status fetch
// ===========================================================================

module host_bridge
  import demod_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_run,
  input  logic [16:0] cfg_detect_thr,
  input  logic [3:0]  cfg_soft_shift,
  output logic        run,
  output logic [16:0] detect_thr,
  output logic [3:0]  soft_shift,
  input  logic [NUM_ENGINES-1:0] eng_busy,
  input  logic        dec_busy,
  input  logic        table_empty,
  output logic        idle,
  input  logic        status_req,
  input  logic [3:0]  status_idx,
  output logic [31:0] status_data,
  output logic        status_ack,
  input  logic [15:0] cnt_badchan,
  input  logic [15:0] cnt_sync,
  input  logic [15:0] cnt_hdrfail,
  input  logic [15:0] cnt_ctxdrop,
  input  logic [15:0] cnt_windrop,
  input  logic [15:0] cnt_framedrop,
  input  logic [15:0] cnt_crcfail,
  input  logic [15:0] cnt_frameok,
  input  logic [31:0] spec_sig,
  input  logic [31:0] soft_sig,
  input  logic [15:0] perf_spectrum,
  input  logic [15:0] perf_revisit,
  input  logic [15:0] cnt_seqerr
);

  // The peak unit reads DETECT_THR and SOFT_SHIFT until 11 cycles after an
  // engine's busy falls.
  localparam logic [3:0] QUIET_LAST = 4'd15;

  logic        run_seen;
  logic [3:0]  quiet_count;
  logic        quiet;
  logic        take_config;
  logic        req_sync;
  logic [31:0] selected;

  // ---------------------------------------------------------------- synchronizers
  sync_2ff u_run_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_run),
    .q     (run_seen)
  );

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_req),
    .q     (req_sync)
  );

  // ---------------------------------------------------------------- run and configuration copy
  // The datapath reads clk_sw copies of DETECT_THR and SOFT_SHIFT. They are
  // taken as run rises, only while no window is in an engine or the peak
  // unit, so a window left over from an earlier run delays the start. The
  // host values are stable whenever run_seen is 1: writes need CTRL.RUN at
  // 0, and an access to CTRL and one to either register are at least two
  // clk_host cycles apart, longer than run_seen lags CTRL.RUN.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= QUIET_LAST;
    end else if (|eng_busy) begin
      quiet_count <= '0;
    end else if (!quiet) begin
      quiet_count <= quiet_count + 4'd1;
    end
  end

  assign quiet       = (quiet_count == QUIET_LAST);
  assign take_config = run_seen & ~run & quiet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run        <= 1'b0;
      detect_thr <= '0;
      soft_shift <= '0;
    end else begin
      run <= run_seen & (run | quiet);

      if (take_config) begin
        detect_thr <= cfg_detect_thr;
        soft_shift <= cfg_soft_shift;
      end
    end
  end

  // ---------------------------------------------------------------- status select
  // status_idx comes from clk_host and is held while the request is high, so
  // it is settled before req_sync rises.
  always_comb begin
    case (status_idx)
      ST_BADCHAN:   selected = {16'd0, cnt_badchan};
      ST_SYNC:      selected = {16'd0, cnt_sync};
      ST_HDRFAIL:   selected = {16'd0, cnt_hdrfail};
      ST_CTXDROP:   selected = {16'd0, cnt_ctxdrop};
      ST_WINDROP:   selected = {16'd0, cnt_windrop};
      ST_FRAMEDROP: selected = {16'd0, cnt_framedrop};
      ST_CRCFAIL:   selected = {16'd0, cnt_crcfail};
      ST_FRAMEOK:   selected = {16'd0, cnt_frameok};
      ST_SPECSIG:   selected = spec_sig;
      ST_SOFTSIG:   selected = soft_sig;
      ST_PERFSPEC:  selected = {16'd0, perf_spectrum};
      ST_PERFVISIT: selected = {16'd0, perf_revisit};
      ST_SEQERR:    selected = {16'd0, cnt_seqerr};
      default:      selected = '0;
    endcase
  end

  // ---------------------------------------------------------------- four-phase response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_data <= '0;
      status_ack  <= 1'b0;
    end else if (req_sync && !status_ack) begin
      status_data <= selected;
      status_ack  <= 1'b1;
    end else if (!req_sync) begin
      status_ack  <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- idle flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= ~run_seen & ~run & ~(|eng_busy) & ~dec_busy & table_empty;
    end
  end

endmodule
