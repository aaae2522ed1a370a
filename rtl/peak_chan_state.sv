// ===========================================================================
// peak_chan_state.sv : search count, phase and age per channel
// ===========================================================================

module peak_chan_state
  import demod_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic [4:0] rd_chan,
  output logic [1:0] rd_count,
  output logic [5:0] rd_phase,
  output logic [3:0] rd_age,

  input  logic       wr_en,
  input  logic [4:0] wr_chan,
  input  logic [1:0] wr_count,
  input  logic [5:0] wr_phase,
  input  logic [3:0] wr_age
);

  logic [NUM_CHANNELS-1:0][1:0] count;
  logic [NUM_CHANNELS-1:0][5:0] phase;
  logic [NUM_CHANNELS-1:0][3:0] age;

  // ---------------------------------------------------------------- read port
  always_comb begin
    rd_count = '0;
    rd_phase = '0;
    rd_age   = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (rd_chan == 5'(c)) begin
        rd_count = count[c];
        rd_phase = phase[c];
        rd_age   = age[c];
      end
    end
  end

  // ---------------------------------------------------------------- write port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      phase <= '0;
      age   <= '0;
    end else if (wr_en) begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (wr_chan == 5'(c)) begin
          count[c] <= wr_count;
          phase[c] <= wr_phase;
          age[c]   <= wr_age;
        end
      end
    end
  end

endmodule
