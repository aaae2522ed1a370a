// ===========================================================================
// power_cycle_stimulus.svh : stream and host port of the power-cycle benches
// ===========================================================================

// Included in a bench module that declares the block's ports, the two clocks
// and a fail() function.

localparam int CHANNELS      = 28;
localparam int MAX_SYMBOLS   = 16384;
localparam int INDICES       = 65536;
localparam int ACK_TIMEOUT   = 64;
localparam int POWER_POLLS   = 400;
localparam int STATUS_WORDS  = 13;
localparam int BENCH_LINES   = 8;

localparam logic [9:0] ADDR_CTRL       = 10'h001;
localparam logic [9:0] ADDR_PWR_CTRL   = 10'h002;
localparam logic [9:0] ADDR_PWR_STATUS = 10'h003;
localparam logic [9:0] ADDR_DETECT_THR = 10'h006;
localparam logic [9:0] ADDR_SOFT_SHIFT = 10'h007;
localparam logic [9:0] ADDR_OUT_LEVEL  = 10'h008;
localparam logic [9:0] ADDR_OUT_DATA   = 10'h009;
localparam logic [9:0] ADDR_OUT_DROPS  = 10'h00A;
localparam logic [9:0] ADDR_STATUS     = 10'h010;
localparam int         STATE_OFF       = 0;
localparam int         STATE_ON        = 4;
localparam int         BIT_LOST        = 6;

// ===========================================================================
// Vector files
// ===========================================================================

string       case_dir = "tests/cases";
logic [23:0] chirp_table  [128];
logic [31:0] symbol_words [MAX_SYMBOLS];
int          bucket_head  [INDICES];
int          symbol_next  [MAX_SYMBOLS];
logic [31:0] status_expect [2 * STATUS_WORDS];
logic [31:0] plan_words   [8];
logic [31:0] expect_words [1024];

// A missing or short file ends the run, and the line count bounds $readmemh
task automatic require_file(input string path, input int lines, output int count);
  int    fd;
  string line;
  fd = $fopen(path, "r");
  if (fd == 0) begin
    fail($sformatf("cannot open %s", path));
    $finish;
  end
  count = 0;
  while ($fgets(line, fd) != 0) begin
    if (line.len() > 1) begin
      count++;
    end
  end
  $fclose(fd);
  if (count < lines) begin
    fail($sformatf("%s holds %0d lines, at least %0d expected", path, count, lines));
    $finish;
  end
endtask

task automatic load_scenario(input string name);
  string path;
  int    lines;
  int    count;
  int    start;

  void'($value$plusargs("cases=%s", case_dir));
  path = {case_dir, "/chirp_table.hex"};
  require_file(path, 128, lines);
  $readmemh(path, chirp_table);

  path = {case_dir, "/", name, "_symbols.hex"};
  require_file(path, 1, lines);
  if (lines > MAX_SYMBOLS) begin
    fail($sformatf("%s holds more than %0d symbols", path, MAX_SYMBOLS));
    $finish;
  end
  foreach (symbol_words[k]) begin
    symbol_words[k] = 32'hFFFF_FFFF;
  end
  $readmemh(path, symbol_words, 0, lines - 1);
  foreach (bucket_head[k]) begin
    bucket_head[k] = -1;
  end
  count = 0;
  while (count < MAX_SYMBOLS && symbol_words[count] !== 32'hFFFF_FFFF) begin
    start = int'(symbol_words[count][15:0]);
    symbol_next[count] = bucket_head[start];
    bucket_head[start] = count;
    count++;
  end
  if (count == 0 || count == MAX_SYMBOLS) begin
    fail($sformatf("%s holds no symbol or no end mark", path));
    $finish;
  end

  path = {case_dir, "/", name, "_status.hex"};
  require_file(path, 2 * STATUS_WORDS, lines);
  $readmemh(path, status_expect);

  path = {case_dir, "/", name, "_plan.hex"};
  require_file(path, 8, lines);
  $readmemh(path, plan_words);

  path = {case_dir, "/", name, "_expect.hex"};
  require_file(path, 1, lines);
  if (lines > 1024) begin
    fail($sformatf("%s holds more than 1024 words", path));
    $finish;
  end
  foreach (expect_words[k]) begin
    expect_words[k] = 32'hFFFF_FFFF;
  end
  $readmemh(path, expect_words, 0, lines - 1);
endtask

// ===========================================================================
// Sample stream
// ===========================================================================

// Round r lasts 71 clk_core cycles when r mod 8 is 0 and 72 otherwise, and
// channel c goes out in its cycle 2c, as in the top-level testbench.
bit stream_active = 1'b0;
int stream_round  = 0;
int stream_cycle  = 0;
int stream_cycles = 0;
int round_i [CHANNELS];
int round_q [CHANNELS];

function automatic int clamp_sample(input int value);
  if (value > 2047) begin
    return 2047;
  end
  if (value < -2047) begin
    return -2047;
  end
  return value;
endfunction

// Icarus treats "x += y >>> n" as unsigned and turns a negative part into a
// large positive one, so each shifted part goes through a variable first.
function automatic void build_round(input int round);
  int          start;
  int          k;
  int          shift;
  int          channel;
  int          part_i;
  int          part_q;
  logic [31:0] word;

  for (int c = 0; c < CHANNELS; c++) begin
    round_i[c] = 0;
    round_q[c] = 0;
  end
  for (int back = 0; back < 64; back++) begin
    start = round - back;
    if (start < 0) begin
      break;
    end
    for (int s = bucket_head[start]; s >= 0; s = symbol_next[s]) begin
      word    = symbol_words[s];
      shift   = int'(word[31:29]);
      channel = int'(word[28:24]);
      k       = (back * back + 2 * int'(word[21:16]) * back - 64 * back) & 127;
      part_i  = int'($signed(chirp_table[k][11:0])) >>> shift;
      part_q  = int'($signed(chirp_table[k][23:12])) >>> shift;
      if (channel < CHANNELS) begin
        round_i[channel] += part_i;
        round_q[channel] += part_q;
      end
    end
  end
  for (int c = 0; c < CHANNELS; c++) begin
    round_i[c] = clamp_sample(round_i[c]);
    round_q[c] = clamp_sample(round_q[c]);
  end
endfunction

// Called at every falling edge of clk_core
function automatic void stream_step();
  smp_valid = 1'b0;
  if (!stream_active) begin
    return;
  end
  if (stream_cycle == 0) begin
    build_round(stream_round);
  end
  if (stream_cycle % 2 == 0 && stream_cycle < 2 * CHANNELS) begin
    smp_valid = 1'b1;
    smp_chan  = 5'(stream_cycle / 2);
    smp_i     = 12'(round_i[stream_cycle / 2]);
    smp_q     = 12'(round_q[stream_cycle / 2]);
  end
  stream_cycles++;
  stream_cycle++;
  if (stream_cycle == ((stream_round % 8 == 0) ? 71 : 72)) begin
    stream_cycle = 0;
    stream_round++;
  end
endfunction

function automatic void start_stream();
  stream_round  = 0;
  stream_cycle  = 0;
  stream_cycles = 0;
  stream_active = 1'b1;
endfunction

// ===========================================================================
// Register port
// ===========================================================================

task automatic access(input logic write, input logic [9:0] address,
                      input logic [31:0] data, output logic [31:0] read_data);
  int cycles;
  @(negedge clk_host);
  reg_req   = 1'b1;
  reg_we    = write;
  reg_addr  = address;
  reg_wdata = data;
  cycles = 0;
  do begin
    @(negedge clk_host);
    cycles++;
  end while (reg_ack !== 1'b1 && cycles < ACK_TIMEOUT);
  if (reg_ack !== 1'b1) begin
    fail($sformatf("no reg_ack for %s of 0x%03h in %0d cycles", write ? "write" : "read", address, cycles));
    $finish;
  end
  read_data = reg_rdata;
  reg_req = 1'b0;
  @(negedge clk_host);
endtask

task automatic write_register(input logic [9:0] address, input logic [31:0] data);
  logic [31:0] unused;
  access(1'b1, address, data, unused);
endtask

task automatic read_register(input logic [9:0] address, output logic [31:0] data);
  access(1'b0, address, 32'd0, data);
endtask

task automatic wait_state(input int state, output logic [31:0] status);
  int polls;
  polls = 0;
  do begin
    read_register(ADDR_PWR_STATUS, status);
    polls++;
  end while (status[2:0] !== 3'(state) && polls < POWER_POLLS);
  if (status[2:0] !== 3'(state)) begin
    fail($sformatf("power state %b after %0d polls, expected %0d", status[2:0], polls, state));
    $finish;
  end
endtask
