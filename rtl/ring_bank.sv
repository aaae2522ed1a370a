// ===========================================================================
// ring_bank.sv : sample ingest, sample index and four rings
// ===========================================================================

module ring_bank
  import demod_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        run,

  input  logic                        smp_valid,
  input  logic [11:0]                 smp_i,
  input  logic [11:0]                 smp_q,
  input  logic [4:0]                  smp_chan,

  output logic [15:0]                 n_cur,
  output logic                        trigger,

  input  logic [NUM_ENGINES-1:0]      rd_req,
  input  logic [NUM_ENGINES-1:0][1:0] rd_ring,
  input  logic [NUM_ENGINES-1:0][8:0] rd_addr,
  output logic [NUM_ENGINES-1:0]      rd_gnt,
  output logic [NUM_ENGINES-1:0]      rd_valid,
  output logic [3:0][47:0]            rdata,

  output logic [15:0]                 cnt_badchan,
  output logic [15:0]                 cnt_seqerr
);

  localparam int RINGS     = 4;
  localparam int LAST_CHAN = NUM_CHANNELS - 1;

  // ==========================================================================
  // Input capture
  // ==========================================================================

  logic        in_valid;
  logic [4:0]  in_chan;
  logic [11:0] in_i;
  logic [11:0] in_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_chan  <= 5'd0;
    end else begin
      in_valid <= smp_valid;
      in_chan  <= smp_chan;
    end
  end

  always_ff @(posedge clk) begin
    in_i <= smp_i;
    in_q <= smp_q;
  end

  // ==========================================================================
  // Sample index
  // ==========================================================================

  logic        indexed;
  logic        window_full;
  logic [15:0] n_next;
  logic [4:0]  chan_expected;
  logic        chan_ok;
  logic        round_start;
  logic        store;
  logic        bad_sample;
  logic        seq_error;
  logic [6:0]  sample_n;

  assign chan_ok     = in_chan < 5'(NUM_CHANNELS);
  assign round_start = in_valid & run & (in_chan == 5'd0);
  assign store       = in_valid & run & chan_ok & (indexed | round_start);
  assign bad_sample  = in_valid & run & ~chan_ok;
  assign seq_error   = store & indexed & (in_chan != chan_expected);
  assign n_next      = indexed ? n_cur + 16'd1 : 16'd0;

  // The write index follows the channel alone. It is used only on a store,
  // where a channel 0 sample is a round start, so the late run flag and the
  // valid input stay off the SRAM address and bit mask.
  assign sample_n    = (in_chan == 5'd0) ? n_next[6:0] : n_cur[6:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      indexed       <= 1'b0;
      window_full   <= 1'b0;
      n_cur         <= 16'd0;
      trigger       <= 1'b0;
      chan_expected <= 5'd0;
    end else begin
      trigger <= round_start & window_full & (n_next[5:0] == 6'd0);

      if (!run) begin
        indexed     <= 1'b0;
        window_full <= 1'b0;
      end else if (round_start) begin
        indexed <= 1'b1;
        n_cur   <= n_next;
        if (n_next[5:0] == 6'd63) begin
          window_full <= 1'b1;
        end
      end

      if (store) begin
        chan_expected <= (in_chan == 5'(LAST_CHAN)) ? 5'd0 : in_chan + 5'd1;
      end
    end
  end

  // ---------------------------------------------------------------- error counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_badchan <= 16'd0;
      cnt_seqerr  <= 16'd0;
    end else begin
      if (bad_sample) begin
        cnt_badchan <= cnt_badchan + 16'd1;
      end
      if (seq_error) begin
        cnt_seqerr <= cnt_seqerr + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Ring access
  // ==========================================================================

  logic [8:0]  write_addr;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  // Each sample is written alone into its half word under the bit mask
  assign write_addr = {in_chan[4:2], sample_n[6:1]};
  assign write_data = {16'd0, in_q, in_i, in_q, in_i};
  assign write_mask = sample_n[0] ? {16'd0, {24{1'b1}}, 24'd0} : {40'd0, {24{1'b1}}};

  // ---------------------------------------------------------------- grant
  logic [RINGS-1:0]      ring_write;
  logic [RINGS-1:0]      ring_read;
  logic [RINGS-1:0][8:0] read_addr;

  always_comb begin
    for (int r = 0; r < RINGS; r++) begin
      ring_write[r] = store & (in_chan[1:0] == 2'(r));
    end
  end

  // Write first, then the lowest engine
  always_comb begin
    ring_read = '0;
    read_addr = '0;
    rd_gnt    = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (rd_req[e] && !ring_write[rd_ring[e]] && !ring_read[rd_ring[e]]) begin
        rd_gnt[e]             = 1'b1;
        ring_read[rd_ring[e]] = 1'b1;
        read_addr[rd_ring[e]] = rd_addr[e];
      end
    end
  end

  // ---------------------------------------------------------------- read return
  logic [NUM_ENGINES-1:0] gnt_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gnt_q    <= '0;
      rd_valid <= '0;
    end else begin
      gnt_q    <= rd_gnt;
      rd_valid <= gnt_q;
    end
  end

  // ==========================================================================
  // Ring memories
  // ==========================================================================

  logic [RINGS-1:0]      ram_cs;
  logic [RINGS-1:0][8:0] ram_addr;
  // Bits 63:48 of every ring word are never written or read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [RINGS-1:0][63:0] ram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int r = 0; r < RINGS; r++) begin
      ram_cs[r]   = ring_write[r] | ring_read[r];
      ram_addr[r] = ring_write[r] ? write_addr : read_addr[r];
    end
  end

  sram_sp #(.WORDS(512), .BITS(64)) u_ram_0 (
    .clk   (clk),
    .cs    (ram_cs[0]),
    .we    (ring_write[0]),
    .addr  (ram_addr[0]),
    .wdata (write_data),
    .wmask (write_mask),
    .rdata (ram_rdata[0])
  );

  sram_sp #(.WORDS(512), .BITS(64)) u_ram_1 (
    .clk   (clk),
    .cs    (ram_cs[1]),
    .we    (ring_write[1]),
    .addr  (ram_addr[1]),
    .wdata (write_data),
    .wmask (write_mask),
    .rdata (ram_rdata[1])
  );

  sram_sp #(.WORDS(512), .BITS(64)) u_ram_2 (
    .clk   (clk),
    .cs    (ram_cs[2]),
    .we    (ring_write[2]),
    .addr  (ram_addr[2]),
    .wdata (write_data),
    .wmask (write_mask),
    .rdata (ram_rdata[2])
  );

  sram_sp #(.WORDS(512), .BITS(64)) u_ram_3 (
    .clk   (clk),
    .cs    (ram_cs[3]),
    .we    (ring_write[3]),
    .addr  (ram_addr[3]),
    .wdata (write_data),
    .wmask (write_mask),
    .rdata (ram_rdata[3])
  );

  // ---------------------------------------------------------------- capture
  // Captured every cycle straight from the macro pins: the 512x64 read leaves
  // too little of the period for an enable mux in front of these flops.
  always_ff @(posedge clk) begin
    for (int r = 0; r < RINGS; r++) begin
      rdata[r] <= ram_rdata[r][47:0];
    end
  end

endmodule
