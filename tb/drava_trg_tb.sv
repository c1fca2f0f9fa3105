// Drava-TRG top-level testbench

`timescale 1ns/1ps

module drava_trg_tb;
  import trg_bench_pkg::*;

  localparam int MAX_EDGES = 65536;
  localparam int MAX_EPOCHS = 64;
  localparam int LIVE_BOUND = 64;
  localparam int LATENCY_LIMIT = 20;
  localparam int RATE_MINIMUM = 1800;
  localparam int ORIGIN_DELAY = 4;
  localparam int SEARCH_LIMIT = 20000;

  // stimulus sources and waveforms
  localparam int SRC_IDLE = 0;
  localparam int SRC_GEN = 1;
  localparam int SRC_CASE = 2;

  localparam int GEN_FLAT = 0;
  localparam int GEN_EVERY = 1;
  localparam int GEN_BOTH = 2;
  localparam int GEN_SPARSE = 3;
  localparam int GEN_TRIANGLE = 4;
  localparam int GEN_RANDOM = 5;
  localparam int GEN_LEVELS = 6;
  localparam int GEN_HINT = 7;
  localparam int GEN_SHELF = 8;
  localparam int GEN_CARRY = 9;

  // run options
  string test_name = "workload";
  string then_name = "";
  bit then_given = 1'b0;
  string run_name = "workload";
  int seed = 1;
  real core_period = 1.0;
  real hclk_half = 2.012;
  real hclk_phase = 0.370;
  bit options_read = 1'b0;
  bit bus_trace = 1'b0;
  bit check_trace = 1'b0;
  bit loss_allowed = 1'b0;
  int watchdog_cycles = 40000;
  int watchdog_start = 0;

  // pins
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ahb_n = 1'b0;
  logic smp_valid = 1'b0;
  logic [127:0] smp_data = '0;
  logic ts_valid0;
  logic [63:0] ts_event0;
  logic ts_valid1;
  logic [63:0] ts_event1;
  logic ts_origin;
  logic bus_sel = 1'b0;
  logic [11:0] bus_addr = '0;
  logic [1:0] bus_trans = 2'b00;
  logic bus_write = 1'b0;
  logic [2:0] bus_size = 3'b010;
  logic [31:0] bus_wdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // bus multiplexer state
  bit owner_dut = 1'b0;
  bit owner_other = 1'b0;
  int other_wait = 0;

  assign ahb_hready = owner_dut ? ahb_hreadyout : (owner_other ? (other_wait == 0) : 1'b1);

  drava_trg dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .ts_valid0(ts_valid0),
    .ts_event0(ts_event0),
    .ts_valid1(ts_valid1),
    .ts_event1(ts_event1),
    .ts_origin(ts_origin),
    .hclk(hclk),
    .rst_ahb_n(rst_ahb_n),
    .ahb_hsel(bus_sel),
    .ahb_haddr(bus_addr),
    .ahb_htrans(bus_trans),
    .ahb_hwrite(bus_write),
    .ahb_hsize(bus_size),
    .ahb_hwdata(bus_wdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ------------------------------------------------------------------
  // Options and clocks
  // ------------------------------------------------------------------

  function automatic void read_options();
    real period;
    if (options_read) begin
      return;
    end
    options_read = 1'b1;
    period = 1.0;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
    end

    // Take a slower core clock where a run asks for one. At 4 ns the bundles
    // of back-to-back commits reach the core some ten core cycles apart
    // instead of 35, which is the only way to drive a resume past 960 blocks.
    if ($value$plusargs("core_ns=%f", period)) begin
      core_period = period;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    then_given = $value$plusargs("then=%s", then_name);
    bus_trace = $test$plusargs("bus_trace");
    check_trace = $test$plusargs("check_trace");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // Keep the hclk edges off the core edges: with a 500 ps core half
    // period, a phase of 2 mod 4 ps never lines up with 2,012 ps steps.
    hclk_phase = 0.370 + 0.004 * (seed % 30);
  endfunction

  initial begin : core_clock
    read_options();
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin : bus_clock
    read_options();
    #(hclk_phase);
    forever begin
      #(hclk_half);
      hclk = ~hclk;
    end
  end

  initial begin : shift_clock
    forever begin
      #5.0;
      scan_clk = ~scan_clk;
    end
  end

  // ------------------------------------------------------------------
  // Bench state
  // ------------------------------------------------------------------

  int core_cycle = 0;
  int hclk_cycle = 0;
  int error_count = 0;

  always @(posedge clk_core) begin
    core_cycle = core_cycle + 1;
  end

  always @(posedge hclk) begin
    hclk_cycle = hclk_cycle + 1;
  end

  // stimulus log, indexed by the edge that registers the word
  bit wire_valid [MAX_EDGES];
  logic [127:0] wire_data [MAX_EDGES];
  int obs_cum [MAX_EDGES];

  // observed events
  logic [63:0] obs_word[$];
  int obs_edge[$];
  int obs_epoch[$];
  longint obs_block[$];

  // epochs: one per core reset release
  int epoch_count = 0;
  int epoch_release [MAX_EPOCHS];
  int epoch_assert [MAX_EPOCHS];
  int epoch_word0 [MAX_EPOCHS];
  int epoch_first_obs [MAX_EPOCHS];
  int epoch_loss [MAX_EPOCHS];
  bit epoch_is_case [MAX_EPOCHS];
  int epoch_case_index [MAX_EPOCHS];
  int epoch_words = 0;
  bit word0_known = 1'b0;
  int quiet_from = 4;
  int quiet_to = 1 << 30;
  bit core_in_reset = 1'b1;

  // commits
  bench_cfg_t commit_cfg[$];
  int commit_done[$];
  int commit_idle[$];
  int commit_epoch[$];

  // bus resets, in core edges
  int ahb_release_edge[$];
  realtime ahb_release_time[$];
  int core_assert_edge[$];
  realtime core_assert_time[$];

  // count reads
  realtime count_time[$];
  int count_value[$];
  bit count_is_loss[$];
  bit count_loss_allowed[$];

  // shadow registers as the bench expects them
  bench_cfg_t shadow = RESET_CFG;

  // stimulus controls
  int source = SRC_IDLE;
  bit stop_request = 1'b0;
  int gen_kind = GEN_FLAT;
  int gen_level = 128;
  int gen_hyst = 4;
  int gen_flat = 140;
  int gen_period = 37;
  int gap_percent = 0;
  int gen_words = 0;
  int gen_blocks = 0;
  longint gen_samples = 0;
  bit gen_ends_low = 1'b0;
  int gen_last = 128;
  byte unsigned gen_block [32];

  // case data
  logic [131:0] case_stim [4096];
  logic [31:0] case_cfg [64];
  logic [63:0] case_events [2049];
  int case_line = 0;
  int case_stop = 0;
  int case_lines = 0;
  string case_names[$];
  logic [63:0] case_expect[$];
  int case_expect_first[$];
  int case_expect_count[$];

  // figures
  int figure_latency = -1;
  int figure_rate = -1;
  int workload_epoch = -1;
  int workload_commit = -1;
  int latency_epoch = -1;
  int scan_epoch = -1;
  int scan_commit = -1;
  longint scan_from = 0;

  // model
  trigger_model model = new();

  // ------------------------------------------------------------------
  // Messages and random numbers
  // ------------------------------------------------------------------

  function automatic void fail(string text);
    error_count++;
    $display("BENCH FAIL t=%0t core=%0d %s", $realtime, core_cycle, text);
  endfunction

  function automatic void note(string text);
    $display("bench: t=%0t core=%0d %s", $realtime, core_cycle, text);
  endfunction

  logic [63:0] core_rng = 64'h2545F4914F6CDD1D;
  logic [63:0] bus_rng = 64'h9E3779B97F4A7C15;

  function automatic int unsigned core_random();
    core_rng = core_rng ^ (core_rng << 13);
    core_rng = core_rng ^ (core_rng >> 7);
    core_rng = core_rng ^ (core_rng << 17);
    return core_rng[40:9];
  endfunction

  function automatic int core_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(core_random() % (high - low + 1));
  endfunction

  function automatic int unsigned bus_random();
    bus_rng = bus_rng ^ (bus_rng << 13);
    bus_rng = bus_rng ^ (bus_rng >> 7);
    bus_rng = bus_rng ^ (bus_rng << 17);
    return bus_rng[40:9];
  endfunction

  function automatic int bus_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(bus_random() % (high - low + 1));
  endfunction

  function automatic int clip(int value);
    if (value < 0) begin
      return 0;
    end
    if (value > 255) begin
      return 255;
    end
    return value;
  endfunction

  // Count the core edges up to a time
  function automatic int edges_before(realtime at);
    return int'($floor(at / core_period + 0.5));
  endfunction

  // ------------------------------------------------------------------
  // Sample generator
  // ------------------------------------------------------------------

  function automatic int gen_low();
    int top;
    top = gen_level - gen_hyst - 1;
    if (top < 0) begin
      top = 0;
    end
    return core_range(0, top);
  endfunction

  function automatic int gen_high(bit above_band);
    int bottom;
    bottom = above_band ? gen_level + gen_hyst + 1 : gen_level;
    if (bottom > 255) begin
      bottom = 255;
    end
    return core_range(bottom, 255);
  endfunction

  // Pick a sample that neither arms nor fires the rising machine
  function automatic int gen_band();
    int bottom;
    bottom = gen_level - gen_hyst;
    if (bottom < 0) begin
      bottom = 0;
    end
    return core_range(bottom, gen_level - 1);
  endfunction

  // Fill the next block of the waveform
  function automatic void make_block();
    int first_high;
    int last_high;
    int value;
    int phase;
    int special [9];
    bit inverted;

    case (gen_kind)
      GEN_EVERY, GEN_BOTH: begin
        inverted = (gen_kind == GEN_BOTH) && core_range(0, 2) == 0 && !gen_ends_low;
        first_high = core_range(gen_ends_low ? 0 : 1, 31);
        last_high = core_range(first_high + 1, 32);
        for (int k = 0; k < 32; k++) begin
          if ((k >= first_high && k < last_high) != inverted) begin
            gen_block[k] = byte'(gen_high(gen_kind == GEN_BOTH));
          end else begin
            gen_block[k] = byte'(gen_low());
          end
        end
        gen_ends_low = inverted ? (last_high == 32) : (last_high < 32);
      end

      GEN_SPARSE: begin
        first_high = core_range(1, 31);
        for (int k = 0; k < 32; k++) begin
          if (gen_blocks % gen_period == 0 && k < first_high) begin
            gen_block[k] = byte'(gen_low());
          end else if (gen_blocks % gen_period == 0) begin
            gen_block[k] = byte'(gen_high(1'b0));
          end else begin
            gen_block[k] = byte'(gen_flat);
          end
        end
      end

      GEN_TRIANGLE: begin
        for (int k = 0; k < 32; k++) begin
          phase = int'((gen_samples + longint'(k)) % longint'(gen_period));
          if (phase < gen_period / 2) begin
            value = gen_level - gen_hyst - 24 + (phase * (2 * gen_hyst + 48)) / (gen_period / 2);
          end else begin
            value = gen_level + gen_hyst + 24 - ((phase - gen_period / 2) * (2 * gen_hyst + 48)) / (gen_period - gen_period / 2);
          end
          gen_block[k] = byte'(clip(value + core_range(-3, 3)));
        end
      end

      GEN_RANDOM: begin
        for (int k = 0; k < 32; k++) begin
          if (core_range(0, 99) < 3) begin
            gen_last = core_range(0, 255);
          end else begin
            gen_last = clip(gen_last + core_range(-14, 14));
          end
          gen_block[k] = byte'(gen_last);
        end
      end

      GEN_LEVELS: begin
        special[0] = 0;
        special[1] = 255;
        special[2] = gen_level;
        special[3] = clip(gen_level - 1);
        special[4] = clip(gen_level + 1);
        special[5] = clip(gen_level - gen_hyst - 1);
        special[6] = clip(gen_level - gen_hyst);
        special[7] = clip(gen_level + gen_hyst);
        special[8] = clip(gen_level + gen_hyst + 1);
        for (int k = 0; k < 32; k++) begin
          if (core_range(0, 99) < 35) begin
            gen_last = special[core_range(0, 8)];
          end
          gen_block[k] = byte'(gen_last);
        end
      end

      // Two edges, a block that only arms, and an edge at sample 0 that
      // needs the arming hint, because each edge block ends inside the band.
      GEN_HINT: begin
        phase = gen_blocks % 4;
        first_high = core_range(1, 24);
        last_high = core_range(first_high + 1, 30);
        for (int k = 0; k < 32; k++) begin
          if (phase == 2) begin
            value = gen_low();
          end else if (phase == 3) begin
            value = (k < last_high) ? gen_high(1'b0) : gen_band();
          end else if (k < first_high) begin
            value = gen_low();
          end else begin
            value = (k < last_high) ? gen_high(1'b0) : gen_band();
          end
          gen_block[k] = byte'(value);
        end
      end

      // A shelf just above the level that never arms the falling machine,
      // then a drop at sample 0. With L = 128 and H = 8 the shelf values
      // have bit 3 clear, so a maximum read with bit 3 set looks above L + H.
      GEN_SHELF: begin
        phase = gen_blocks % 4;
        inverted = phase == 2 && core_range(0, 2) == 0;
        first_high = core_range(4, 20);
        for (int k = 0; k < 32; k++) begin
          if (phase == 0) begin
            value = core_range(gen_level - 40, gen_level - 1);
          end else if (inverted && k >= first_high && k < first_high + 4) begin
            value = core_range(gen_level + gen_hyst + 1, 255);
          end else begin
            value = core_range(gen_level + 1, gen_level + gen_hyst - 1);
          end
          gen_block[k] = byte'(clip(value));
        end
      end

      // An edge late in a block whose holdoff carries into the next block,
      // which fires early (suppressed) and again late (sent)
      GEN_CARRY: begin
        phase = gen_blocks % 4;
        first_high = core_range(1, 31);
        last_high = core_range(1, 8);
        special[0] = core_range(26, 30);
        special[1] = core_range(24, 30);
        for (int k = 0; k < 32; k++) begin
          case (phase)
            0: value = (k < first_high) ? gen_low() : gen_high(1'b0);
            1: value = gen_high(1'b0);
            2: value = (k == special[0]) ? gen_high(1'b0) : gen_low();
            default: begin
              if (k < last_high || (k >= 12 && k < special[1])) begin
                value = gen_low();
              end else begin
                value = gen_high(1'b0);
              end
            end
          endcase
          gen_block[k] = byte'(value);
        end
      end

      default: begin
        for (int k = 0; k < 32; k++) begin
          gen_block[k] = byte'(gen_flat);
        end
      end
    endcase
    gen_blocks++;
  endfunction

  function automatic logic [127:0] next_word();
    logic [127:0] word;
    if (gen_words % 2 == 0) begin
      make_block();
    end
    for (int k = 0; k < 16; k++) begin
      word[8*k +: 8] = gen_block[(gen_words % 2) * 16 + k];
    end
    gen_words++;
    gen_samples += 16;
    return word;
  endfunction

  function automatic logic [127:0] junk_word();
    logic [127:0] word;
    for (int k = 0; k < 4; k++) begin
      word[32*k +: 32] = core_random();
    end
    return word;
  endfunction

  // ------------------------------------------------------------------
  // Core side: monitor and driver, both at the falling edge
  // ------------------------------------------------------------------

  function automatic void record_event(logic [63:0] word, int edge_number);
    obs_word.push_back(word);
    obs_edge.push_back(edge_number);
    obs_epoch.push_back(epoch_count - 1);
    obs_block.push_back(-1);
    if (word[63:58] != 0) begin
      fail($sformatf("event %h has nonzero bits 63:58", word));
    end
    if (word[BIT_RISE] == word[BIT_FALL]) begin
      fail($sformatf("event %h must have exactly one edge bit", word));
    end
    if (!loss_allowed && word[BIT_LOSS]) begin
      fail($sformatf("event %h has the loss flag in a run without losses", word));
    end
  endfunction

  // First valid edge in a range, or -1
  function automatic int first_valid_from(int first, int last);
    for (int edge_index = first; edge_index <= last; edge_index++) begin
      if (wire_valid[edge_index]) begin
        return edge_index;
      end
    end
    return -1;
  endfunction

  function automatic void monitor_core();
    int k;
    int release_edge;
    k = core_cycle;
    if (k < 4) begin
      return;
    end

    // check the lane rules
    if (!ts_valid0 && ts_valid1) begin
      fail("ts_valid1 without ts_valid0");
    end
    if (!ts_valid0 && ts_event0 != 0) begin
      fail($sformatf("ts_event0 %h while ts_valid0 is low", ts_event0));
    end
    if (!ts_valid1 && ts_event1 != 0) begin
      fail($sformatf("ts_event1 %h while ts_valid1 is low", ts_event1));
    end
    if (ts_valid0 && ts_valid1 && ts_event1[47:0] <= ts_event0[47:0]) begin
      fail($sformatf("lane 1 event %h is not later than lane 0 event %h", ts_event1, ts_event0));
    end
    if ($isunknown({ts_valid0, ts_valid1, ts_origin, ts_event0, ts_event1})) begin
      fail("unknown value on the event port");
    end

    // check the reset window
    if (k >= quiet_from && k <= quiet_to && (ts_valid0 || ts_valid1 || ts_origin)) begin
      fail("event port active while the core is in reset");
    end

    // check the count origin pulse
    // The core leaves reset at the fourth or fifth edge after the pin rises,
    // so word 0 is the first valid word from edge r+4 or from edge r+5.
    if (epoch_count > 0 && !word0_known && k >= epoch_release[epoch_count - 1] + 4) begin
      release_edge = epoch_release[epoch_count - 1];
      if (ts_origin) begin
        if (first_valid_from(release_edge + 4, k - ORIGIN_DELAY) == k - ORIGIN_DELAY
            || first_valid_from(release_edge + 5, k - ORIGIN_DELAY) == k - ORIGIN_DELAY) begin
          word0_known = 1'b1;
          epoch_word0[epoch_count - 1] = k - ORIGIN_DELAY;
          epoch_words = 0;
          for (int edge_index = k - ORIGIN_DELAY; edge_index < k; edge_index++) begin
            epoch_words += wire_valid[edge_index];
          end
          note($sformatf("word 0 taken at edge %0d, %0d edges after release", k - ORIGIN_DELAY, k - ORIGIN_DELAY - release_edge));
        end else begin
          fail($sformatf("ts_origin at edge %0d marks no first word", k));
          word0_known = 1'b1;
          epoch_word0[epoch_count - 1] = k - ORIGIN_DELAY;
        end
      end else if (first_valid_from(release_edge + 5, k) >= 0 && first_valid_from(release_edge + 5, k) + ORIGIN_DELAY < k) begin
        fail($sformatf("no ts_origin for the word taken at edge %0d", first_valid_from(release_edge + 5, k)));
        word0_known = 1'b1;
        epoch_word0[epoch_count - 1] = first_valid_from(release_edge + 5, k);
      end
    end else if (ts_origin && k >= 4) begin
      fail($sformatf("ts_origin at edge %0d without a new word 0", k));
    end

    // count words of this reset
    if (word0_known && wire_valid[k]) begin
      epoch_words++;
    end

    // record events
    if (ts_valid0) begin
      record_event(ts_event0, k);
    end
    if (ts_valid1) begin
      record_event(ts_event1, k);
    end
    obs_cum[k] = obs_word.size();
  endfunction

  function automatic void drive_core();
    int k;
    bit valid;
    logic [127:0] data;
    k = core_cycle + 1;
    valid = 1'b0;
    data = junk_word();

    if (source == SRC_GEN && stop_request && epoch_words % 4 == 0) begin
      source = SRC_IDLE;
      stop_request = 1'b0;
    end

    case (source)
      SRC_GEN: begin
        if (gap_percent == 0 || core_range(0, 99) >= gap_percent) begin
          valid = 1'b1;
          data = next_word();
        end
      end
      SRC_CASE: begin
        data = '0;
        if (case_line < case_stop) begin
          valid = case_stim[case_line][128];
          data = case_stim[case_line][127:0];
          case_line++;
        end
      end
      default: begin
      end
    endcase

    smp_valid = valid;
    smp_data = data;
    if (k < MAX_EDGES) begin
      wire_valid[k] = valid;
      wire_data[k] = data;
    end
  endfunction

  always @(negedge clk_core) begin
    if (core_cycle >= MAX_EDGES - 2) begin
      fail("run exceeds the stimulus log");
      $finish;
    end
    monitor_core();
    drive_core();
  end

  // ------------------------------------------------------------------
  // AHB master with a two-slave multiplexer
  // ------------------------------------------------------------------

  typedef struct {
    bit to_dut;
    bit write;
    bit sequential;
    logic [11:0] addr;
    logic [2:0] size;
    logic [31:0] wdata;
    int idle_before;
    int waits;
    bit reset_hook;
    logic [31:0] rdata;
    bit error;
    realtime done_time;
  } bus_xfer_t;

  bus_xfer_t bus_list[$];
  bit bus_first_after_reset = 1'b0;
  bit ahb_in_reset = 1'b1;

  function automatic bus_xfer_t xfer(bit write, logic [11:0] addr, logic [31:0] wdata);
    bus_xfer_t item;
    item.to_dut = 1'b1;
    item.write = write;
    item.sequential = 1'b0;
    item.addr = addr;
    item.size = 3'b010;
    item.wdata = wdata;
    item.idle_before = 0;
    item.waits = 0;
    item.reset_hook = 1'b0;
    item.rdata = '0;
    item.error = 1'b0;
    item.done_time = 0;
    return item;
  endfunction

  function automatic void drive_address(int index);
    if (index < 0) begin
      bus_sel = bus_random() % 2 == 1;
      bus_trans = 2'b00;
      bus_addr = 12'(bus_random());
      bus_write = bus_random() % 2 == 1;
      bus_size = 3'b010;
    end else begin
      bus_sel = bus_list[index].to_dut;
      bus_trans = bus_list[index].sequential ? 2'b11 : 2'b10;
      bus_addr = bus_list[index].addr;
      bus_write = bus_list[index].write;
      bus_size = bus_list[index].size;
    end
  endfunction

  task automatic core_reset_assert_now();
    rst_core_n = 1'b0;
    core_in_reset = 1'b1;
    core_assert_edge.push_back(core_cycle + 1);
    core_assert_time.push_back($realtime);
    epoch_assert[epoch_count - 1] = core_cycle + 1;
    quiet_from = core_cycle + 1 + 3;
    quiet_to = 1 << 30;
    note("rst_core_n asserted");
  endtask

  task automatic core_reset_release_now();
    rst_core_n = 1'b1;
    core_in_reset = 1'b0;
    epoch_release[epoch_count] = core_cycle + 1;
    epoch_assert[epoch_count] = -1;
    epoch_word0[epoch_count] = -1;
    epoch_first_obs[epoch_count] = obs_word.size();
    epoch_is_case[epoch_count] = 1'b0;
    epoch_case_index[epoch_count] = -1;
    epoch_count++;
    word0_known = 1'b0;
    epoch_words = 0;
    quiet_to = core_cycle + 1 + 4;
    note("rst_core_n released");
  endtask

  // Run the transfers of bus_list, starting at a falling edge of hclk
  // One process serves every request, so that the master's body is built once.
  bit bus_go = 1'b0;

  bit req_single = 1'b0;
  bit req_write = 1'b0;
  logic [11:0] req_addr = '0;
  logic [31:0] req_wdata = '0;
  bit req_error = 1'b0;
  bit req_check = 1'b0;
  logic [31:0] req_value = '0;
  logic [31:0] res_rdata = '0;

  task automatic bus_run();
    req_single = 1'b0;
    bus_go = 1'b1;
    wait (!bus_go);
  endtask

  // Tell whether now is a falling edge of hclk
  function automatic bit at_hclk_fall();
    realtime now;
    longint now_ps;
    longint phase_ps;
    longint half_ps;

    // Round with $floor, since a cast to an integer type rounds by itself and
    // would round the added half up a second time. Copy $realtime first,
    // because Verilator takes it in whole nanoseconds in $realtime * 1000.0.
    now = $realtime;
    now_ps = longint'($floor(now * 1000.0 + 0.5));
    phase_ps = longint'($floor(hclk_phase * 1000.0 + 0.5));
    half_ps = longint'($floor(hclk_half * 1000.0 + 0.5));
    return now_ps > phase_ps && (now_ps - phase_ps) % (2 * half_ps) == 0;
  endfunction

  initial begin : bus_master
    forever begin
      wait (bus_go);
      if (!at_hclk_fall()) begin
        @(negedge hclk);
      end
      if (req_single) begin
        bus_list.delete();
        bus_list.push_back(xfer(req_write, req_addr, req_wdata));
      end
      bus_serve();
      if (req_single) begin
        finish_single();
      end
      bus_go = 1'b0;
    end
  end

  // Check the response of a single transfer
  function automatic void finish_single();
    res_rdata = bus_list[0].rdata;
    if (bus_list[0].error != req_error) begin
      fail($sformatf("%s at %h: response %s, expected %s", req_write ? "write" : "read", req_addr,
                     bus_list[0].error ? "ERROR" : "OKAY", req_error ? "ERROR" : "OKAY"));
    end
    if (req_write && !bus_list[0].error) begin
      apply_shadow(req_addr, req_wdata);
    end
    if (req_check && bus_list[0].rdata !== req_value) begin
      fail($sformatf("register %h reads %h, expected %h", req_addr, bus_list[0].rdata, req_value));
    end
  endfunction

  task automatic bus_serve();
    int issue;
    int in_addr;
    int in_data;
    int idle;
    bit ready_now;
    bit error_first;
    bit first_cycle;
    issue = 0;
    in_addr = -1;
    in_data = -1;
    idle = 0;
    error_first = 1'b0;
    first_cycle = 1'b1;
    while (issue < bus_list.size() || in_addr >= 0 || in_data >= 0) begin
      // issue the next address phase
      if (in_addr < 0 && issue < bus_list.size()) begin
        if (idle < bus_list[issue].idle_before) begin
          idle++;
        end else begin
          in_addr = issue;
          issue++;
          idle = 0;
        end
      end
      drive_address(in_addr);

      // drive the data phase
      owner_dut = in_data >= 0 && bus_list[in_data].to_dut;
      owner_other = in_data >= 0 && !bus_list[in_data].to_dut;
      bus_wdata = (in_data >= 0 && bus_list[in_data].write) ? bus_list[in_data].wdata : bus_random();
      ready_now = owner_dut ? ahb_hreadyout : (owner_other ? (other_wait == 0) : 1'b1);

      // take the response
      if (owner_dut) begin
        if (ahb_hresp && ready_now && !error_first) begin
          fail($sformatf("one-cycle ERROR response at address %h", bus_list[in_data].addr));
        end
        if (!ahb_hresp && error_first) begin
          fail($sformatf("ERROR response at address %h not completed", bus_list[in_data].addr));
        end
        if (!ahb_hresp && !ready_now && !bus_first_after_reset) begin
          fail($sformatf("wait state on an OKAY transfer at address %h", bus_list[in_data].addr));
        end
        if (!(bus_list[in_data].write == 1'b0 && !ahb_hresp) && ahb_hrdata != 0) begin
          fail($sformatf("HRDATA %h outside an OKAY read", ahb_hrdata));
        end
        error_first = ahb_hresp && !ready_now;
      end
      if (bus_trace && in_data >= 0) begin
        note($sformatf("bus %s %h ready %b resp %b rdata %h", bus_list[in_data].write ? "write" : "read",
                       bus_list[in_data].addr, ready_now, ahb_hresp, ahb_hrdata));
      end
      if (ready_now && in_data >= 0) begin
        bus_list[in_data].rdata = owner_dut ? ahb_hrdata : 32'hDEAD0000;
        bus_list[in_data].error = owner_dut ? ahb_hresp : 1'b0;
        bus_list[in_data].done_time = $realtime + hclk_half;
        if (owner_dut) begin
          bus_first_after_reset = 1'b0;
        end
        if (bus_list[in_data].reset_hook) begin
          core_reset_assert_now();
        end
      end

      @(negedge hclk);
      if (ready_now) begin
        in_data = in_addr;
        in_addr = -1;
        if (in_data >= 0 && !bus_list[in_data].to_dut) begin
          other_wait = bus_list[in_data].waits;
        end
      end else if (owner_other && other_wait > 0) begin
        other_wait--;
      end
    end
    drive_address(-1);
    owner_dut = 1'b0;
    owner_other = 1'b0;
  endtask

  // Watch the slave outside its data phases
  always @(negedge hclk) begin
    #0.1;
    if (!owner_dut && !ahb_in_reset && rst_ahb_n && !bus_first_after_reset) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'h0) begin
        fail($sformatf("idle slave drives HREADYOUT %b HRESP %b HRDATA %h", ahb_hreadyout, ahb_hresp, ahb_hrdata));
      end
    end
    if (!rst_ahb_n && ahb_hreadyout !== 1'b1 && hclk_cycle > 4) begin
      fail("HREADYOUT low while rst_ahb_n is low");
    end
  end

  task automatic bus_single(bit write, logic [11:0] addr, logic [31:0] wdata, bit expect_error, output logic [31:0] rdata);
    req_write = write;
    req_addr = addr;
    req_wdata = wdata;
    req_error = expect_error;
    req_check = 1'b0;
    req_single = 1'b1;
    bus_go = 1'b1;
    wait (!bus_go);
    rdata = res_rdata;
  endtask

  function automatic void apply_shadow(logic [11:0] addr, logic [31:0] wdata);
    case (addr)
      REG_CTRL: begin
        shadow.enable = wdata[0];
        shadow.rise_en = wdata[1];
        shadow.fall_en = wdata[2];
      end
      REG_LEVEL: begin
        shadow.level = wdata[7:0];
        shadow.hyst = wdata[15:8];
      end
      REG_HOLDOFF: begin
        shadow.holdoff = wdata[23:0];
      end
      default: begin
      end
    endcase
  endfunction

  task automatic bus_write_reg(logic [11:0] addr, logic [31:0] wdata);
    logic [31:0] unused;
    bus_single(1'b1, addr, wdata, 1'b0, unused);
  endtask

  task automatic bus_read_reg(logic [11:0] addr, output logic [31:0] rdata);
    bus_single(1'b0, addr, 32'h0, 1'b0, rdata);
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] expected);
    req_write = 1'b0;
    req_addr = addr;
    req_wdata = '0;
    req_error = 1'b0;
    req_check = 1'b1;
    req_value = expected;
    req_single = 1'b1;
    bus_go = 1'b1;
    wait (!bus_go);
  endtask

  function automatic logic [31:0] shadow_value(logic [11:0] addr);
    case (addr)
      REG_CTRL: return {29'b0, shadow.fall_en, shadow.rise_en, shadow.enable};
      REG_LEVEL: return {16'b0, shadow.hyst, shadow.level};
      REG_HOLDOFF: return {8'b0, shadow.holdoff};
      default: return 32'h0;
    endcase
  endfunction

  task automatic read_count(logic [11:0] addr);
    logic [31:0] value;
    bus_read_reg(addr, value);
    count_time.push_back(bus_list[0].done_time);
    count_value.push_back(int'(value));
    count_is_loss.push_back(addr == REG_LOSS_COUNT);
    count_loss_allowed.push_back(loss_allowed);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(negedge hclk);
  endtask

  task automatic wait_ready();
    logic [31:0] value;
    for (int tries = 0; tries < 100; tries++) begin
      bus_read_reg(REG_STATUS, value);
      if (value[0]) begin
        return;
      end
    end
    fail("CORE_READY never rose");
  endtask

  // Write the configuration and commit it
  task automatic commit_config(bench_cfg_t cfg, bit wait_idle);
    logic [31:0] value;
    int index;
    bus_write_reg(REG_CTRL, {29'b0, cfg.fall_en, cfg.rise_en, cfg.enable});
    bus_write_reg(REG_LEVEL, {16'b0, cfg.hyst, cfg.level});
    bus_write_reg(REG_HOLDOFF, {8'b0, cfg.holdoff});
    bus_write_reg(REG_COMMIT, 32'h1);
    commit_cfg.push_back(shadow);
    commit_done.push_back(edges_before(bus_list[0].done_time));
    commit_idle.push_back(edges_before(bus_list[0].done_time) + 400);
    commit_epoch.push_back(epoch_count - 1);
    index = commit_cfg.size() - 1;
    note($sformatf("commit enable %0d rise %0d fall %0d level %0d hyst %0d holdoff %0d",
                   cfg.enable, cfg.rise_en, cfg.fall_en, cfg.level, cfg.hyst, cfg.holdoff));
    if (wait_idle) begin
      wait_busy_clear(index);
    end
  endtask

  task automatic wait_busy_clear(int index);
    logic [31:0] value;
    for (int tries = 0; tries < 200; tries++) begin
      bus_read_reg(REG_STATUS, value);
      if (!value[1]) begin
        commit_idle[index] = edges_before(bus_list[0].done_time);
        return;
      end
    end
    fail("BUSY never fell after a commit");
  endtask

  function automatic bench_cfg_t make_cfg(bit enable, bit rise, bit fall, int level, int hyst, int holdoff);
    bench_cfg_t cfg;
    cfg.enable = enable;
    cfg.rise_en = rise;
    cfg.fall_en = fall;
    cfg.level = 8'(level);
    cfg.hyst = 8'(hyst);
    cfg.holdoff = 24'(holdoff);
    return cfg;
  endfunction

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  task automatic core_reset_pulse(int cycles);
    @(negedge clk_core);
    core_reset_assert_now();
    wait_core(cycles);
    core_reset_release_now();
  endtask

  task automatic ahb_reset_assert_now();
    rst_ahb_n = 1'b0;
    ahb_in_reset = 1'b1;
    shadow = RESET_CFG;
    note("rst_ahb_n asserted");
  endtask

  task automatic ahb_reset_release_now();
    rst_ahb_n = 1'b1;
    ahb_release_edge.push_back(core_cycle + 1);
    ahb_release_time.push_back($realtime);
    bus_first_after_reset = 1'b1;
    ahb_in_reset = 1'b0;
    note("rst_ahb_n released");
  endtask

  // Reset both domains and wait for the core
  task automatic full_reset();
    source = SRC_IDLE;
    @(negedge clk_core);
    if (epoch_count > 0) begin
      core_reset_assert_now();
    end
    @(negedge hclk);
    ahb_reset_assert_now();
    // Release the core after exactly the minimum overlap, three hclk periods less two clk_core periods plus 1.7 ns
    #(6.0 * hclk_half - 2.0 * core_period + 1.7);
    core_reset_release_now();
    wait_hclk(2);
    ahb_reset_release_now();
    wait_ready();
    gen_words = 0;
    gen_blocks = 0;
    gen_samples = 0;
    gen_ends_low = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Stream control
  // ------------------------------------------------------------------

  task automatic stream_stop();
    if (source == SRC_GEN) begin
      stop_request = 1'b1;
      while (source != SRC_IDLE) begin
        @(negedge clk_core);
      end
    end
    source = SRC_IDLE;
  endtask

  task automatic drain(int quiet);
    int last;
    int start;
    stream_stop();
    last = obs_word.size();
    start = core_cycle;
    for (int idle = 0; idle < quiet; idle++) begin
      @(negedge clk_core);
      if (obs_word.size() != last) begin
        last = obs_word.size();
        idle = 0;
      end
      if (core_cycle - start > 8000) begin
        fail("events do not stop after the stream stops");
        return;
      end
    end
  endtask

  task automatic check_counts_final();
    logic [31:0] value;
    int expected;
    int slack;
    bit bus_reset;
    wait_hclk(8);
    bus_read_reg(REG_EVENT_COUNT, value);
    expected = obs_word.size() - epoch_first_obs[epoch_count - 1];
    slack = 0;
    bus_reset = ahb_release_edge.size() > 0 && ahb_release_edge[ahb_release_edge.size() - 1] > epoch_release[epoch_count - 1];
    if (bus_reset) begin
      expected = obs_word.size() - obs_cum[ahb_release_edge[ahb_release_edge.size() - 1]];
      slack = obs_cum[ahb_release_edge[ahb_release_edge.size() - 1]]
              - obs_cum[edges_before(ahb_release_time[ahb_release_time.size() - 1] - 8.0 * hclk_half) - 1];
    end
    if (int'(value) < expected || int'(value) > expected + slack) begin
      fail($sformatf("EVENT_COUNT reads %0d, %0d events were sent", value, expected));
    end
    bus_read_reg(REG_LOSS_COUNT, value);
    if (!bus_reset) begin
      epoch_loss[epoch_count - 1] = int'(value);
    end
    note($sformatf("EVENT_COUNT %0d, LOSS_COUNT %0d", expected, value));
    if (!loss_allowed && value != 0) begin
      fail($sformatf("LOSS_COUNT reads %0d in a run without losses", value));
    end
  endtask

  // ------------------------------------------------------------------
  // Directed cases from the reference model
  // ------------------------------------------------------------------

  task automatic run_case(string name);
    int fd;
    int lines;
    int events;
    int commits;
    int end_wait;
    int at_line;
    int hold;
    int next_commit;
    bench_cfg_t cfg;
    string path;

    path = {"tests/cases/", name, ".stim"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("case file %s is missing", path));
      return;
    end
    $fclose(fd);
    fd = $fopen({"tests/cases/", name, ".events"}, "r");
    if (fd == 0) begin
      fail($sformatf("case file tests/cases/%s.events is missing", name));
      return;
    end
    $fclose(fd);
    fd = $fopen({"tests/cases/", name, ".cfg"}, "r");
    if (fd == 0) begin
      fail($sformatf("case file tests/cases/%s.cfg is missing", name));
      return;
    end
    $fclose(fd);

    for (int i = 0; i < 4096; i++) begin
      case_stim[i] = '0;
    end
    for (int i = 0; i < 64; i++) begin
      case_cfg[i] = '0;
    end
    for (int i = 0; i < 2049; i++) begin
      case_events[i] = '1;
    end
    $readmemh({"tests/cases/", name, ".stim"}, case_stim);
    $readmemh({"tests/cases/", name, ".cfg"}, case_cfg);
    $readmemh({"tests/cases/", name, ".events"}, case_events);
    lines = int'(case_cfg[0]);
    events = int'(case_cfg[1]);
    commits = int'(case_cfg[2]);
    end_wait = int'(case_cfg[3]);
    if (lines > 4096 || events > 2048 || commits < 1 || commits > 4 || case_events[events] != '1) begin
      fail($sformatf("case %s has a bad header", name));
      return;
    end
    note($sformatf("case %s: %0d lines, %0d events, %0d commits", name, lines, events, commits));

    full_reset();
    epoch_is_case[epoch_count - 1] = 1'b1;
    epoch_case_index[epoch_count - 1] = case_names.size();
    case_names.push_back(name);
    case_expect_first.push_back(case_expect.size());
    case_expect_count.push_back(events);
    for (int i = 0; i < events; i++) begin
      case_expect.push_back(case_events[i]);
    end

    case_line = 0;
    case_stop = 0;
    source = SRC_CASE;
    next_commit = 0;
    while (next_commit < commits || case_line < lines) begin
      at_line = next_commit < commits ? int'(case_cfg[4 + 5 * next_commit]) : lines;
      case_stop = at_line < lines ? at_line : lines;
      while (case_line < case_stop) begin
        @(negedge clk_core);
      end
      wait_core(2);
      if (next_commit < commits) begin
        cfg.enable = case_cfg[5 + 5 * next_commit][0];
        cfg.rise_en = case_cfg[5 + 5 * next_commit][1];
        cfg.fall_en = case_cfg[5 + 5 * next_commit][2];
        cfg.level = case_cfg[6 + 5 * next_commit][7:0];
        cfg.hyst = case_cfg[6 + 5 * next_commit][15:8];
        cfg.holdoff = case_cfg[7 + 5 * next_commit][23:0];
        hold = int'(case_cfg[8 + 5 * next_commit]);
        commit_config(cfg, 1'b1);
        wait_core(hold);
        if (name == "workload") begin
          workload_commit = commit_done.size() - 1;
        end
        next_commit++;
      end
    end
    wait_core(end_wait);
    drain(400);
    source = SRC_IDLE;
    check_counts_final();
  endtask

  // ------------------------------------------------------------------
  // Event check against the model
  // ------------------------------------------------------------------

  int search_calls = 0;
  int match_reach = 0;
  longint match_block = 0;
  longint skip_above [65];
  int best_reach = -1;
  string best_note = "";
  string match_note = "";
  longint word_edge[$];
  int words_to[$];
  int epoch_base = 0;
  int epoch_end_edge = 0;

  // Blocks complete at an edge
  function automatic longint blocks_at(int edge_number);
    int index;
    index = edge_number - epoch_base;
    if (index < 0) begin
      return 0;
    end
    if (index >= words_to.size()) begin
      index = words_to.size() - 1;
    end
    if (index < 0) begin
      return 0;
    end
    return longint'(words_to[index] / 2);
  endfunction

  function automatic longint block_low(int p);
    longint count;
    count = longint'(obs_word[p][47:0]);
    if (obs_word[p][53:48] != 0) begin
      return (count + 1) / 32;
    end
    return count / 32;
  endfunction

  function automatic longint block_high(int p);
    return (longint'(obs_word[p][47:0]) + 1) / 32;
  endfunction

  // List the samples around an event for a report
  function automatic string samples_near(logic [63:0] word);
    string text;
    longint count;
    count = longint'(word[47:0]);
    text = "";
    for (longint i = count - 2; i <= count + 2; i++) begin
      if (i >= 0 && i < model.sample.size()) begin
        text = {text, $sformatf(" %0d", model.sample[i])};
      end
    end
    return text;
  endfunction

  // Compare one run of events with the machines
  function automatic bit match_run(bench_cfg_t cfg, longint first_block, longint end_block, int p_begin, int p_end,
                                   longint catchup_below, longint tail_from, bit annotate, inout bit need_flag);
    longint last_fire;
    int p;
    int chosen;
    int first_qualifying;
    bit seen_live;
    bit tail_missing;
    longint previous_block;
    logic [63:0] word;

    last_fire = -1;
    p = p_begin;
    seen_live = 1'b0;
    tail_missing = 1'b0;
    previous_block = -1;
    model.disarm();
    search_calls++;

    match_block = end_block;
    for (longint b = first_block; b < end_block; b++) begin
      match_block = b;
      model.run_block(cfg, b);
      first_qualifying = -1;
      for (int f = 0; f < model.fired_at.size(); f++) begin
        if (first_qualifying < 0 && (last_fire < 0 || model.fired_at[f] >= last_fire + longint'(cfg.holdoff))) begin
          first_qualifying = f;
        end
      end

      // match the next event to this block
      chosen = -1;
      word = '0;
      if (p < p_end) begin
        word = obs_word[p];
        if (first_qualifying >= 0 && word[55:0] == model.fired_word[first_qualifying][55:0]) begin
          chosen = first_qualifying;
        end
      end

      if (chosen >= 0) begin
        if (tail_missing) begin
          match_note = $sformatf("event %h at edge %0d follows a missing event", word, obs_edge[p]);
          match_reach = p;
          return 1'b0;
        end
        if (need_flag && !word[BIT_LOSS]) begin
          match_note = $sformatf("event %h at edge %0d follows a skip but has no loss flag", word, obs_edge[p]);
          match_reach = p;
          return 1'b0;
        end
        if (!need_flag && word[BIT_LOSS]) begin
          match_note = $sformatf("event %h at edge %0d has the loss flag, but no skip comes before it", word, obs_edge[p]);
          match_reach = p;
          return 1'b0;
        end
        need_flag = 1'b0;
        if (word[BIT_CATCHUP] && seen_live) begin
          match_note = $sformatf("catch-up event %h at edge %0d after a live one", word, obs_edge[p]);
          match_reach = p;
          return 1'b0;
        end
        if (!word[BIT_CATCHUP]) begin
          seen_live = 1'b1;
        end
        if (b < catchup_below && !word[BIT_CATCHUP]) begin
          match_note = $sformatf("event %h of block %0d, written before the commit, lacks the catch-up flag", word, b);
          match_reach = p;
          return 1'b0;
        end
        last_fire = model.fired_at[chosen];
        previous_block = b;
        if (annotate) begin
          obs_block[p] = b;
        end
        p++;
      end else begin
        if (p < p_end && b >= block_high(p)) begin
          if (first_qualifying >= 0) begin
            match_note = $sformatf("block %0d (run from %0d, level %0d, hyst %0d, holdoff %0d): expected %h, seen %h at edge %0d, samples %s",
                                   b, first_block, cfg.level, cfg.hyst, cfg.holdoff,
                                   model.fired_word[first_qualifying][55:0], word, obs_edge[p], samples_near(word));
          end else begin
            match_note = $sformatf("block %0d (run from %0d, level %0d): no event expected, seen %h at edge %0d, samples %s",
                                   b, first_block, cfg.level, word, obs_edge[p], samples_near(word));
          end
          match_reach = p;
          return 1'b0;
        end
        if (first_qualifying >= 0) begin
          if (b >= tail_from || (b < catchup_below && !seen_live && tail_from < end_block)) begin
            tail_missing = 1'b1;
          end else begin
            match_note = $sformatf("block %0d: event %h missing", b, model.fired_word[first_qualifying][55:0]);
            match_reach = p;
            return 1'b0;
          end
        end
      end
    end

    match_block = end_block;
    if (p < p_end) begin
      match_note = $sformatf("event %h at edge %0d lies beyond the run (blocks %0d to %0d)", obs_word[p], obs_edge[p],
                             first_block, end_block - 1);
      match_reach = p;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // search frames, one per commit of the reset
  bit frame_armed [65];
  bench_cfg_t frame_cfg [65];
  longint frame_start [65];
  int frame_p [65];
  bit frame_flag [65];
  longint frame_catchup [65];
  int frame_skips [65];
  bit frame_merged [65];
  longint cand_block[$];
  longint cand_resume[$];
  int cand_split[$];
  bit cand_merge[$];
  int cand_first [65];
  int cand_next [65];
  longint stop_block[$];
  int stop_split[$];

  // Block at which a run stopped at b resumes under the write point w
  function automatic longint resume_block(longint b, longint w);
    longint first;
    first = w - 960;
    if (first < 0) begin
      first = 0;
    end
    first = first - (first % 2);
    return (b >= first) ? b : first;
  endfunction

  // List the resumes of a run that commit c stops at block b
  // The write point counts when the drain ends, which lies after the bundle
  // arrives and after the last event of the stopped run, and before the first
  // event of the next run. The lower bound allows five edges for the ingest
  // pipeline. A commit that arrives during the drain of the one before loads
  // at the same boundary, so that one may also end in an empty merged run.
  function automatic void add_resumes(int c, longint b, int split, int p0, int p_stop, longint end_block, bit may_merge);
    int from_edge;
    longint w_low;
    longint w_high;
    longint resume;
    longint last;
    if (commit_cfg[c].enable) begin
      from_edge = commit_done[c];
      if (split > p0 && obs_edge[split - 1] > from_edge) begin
        from_edge = obs_edge[split - 1];
      end
      w_low = blocks_at(from_edge - 5);
      w_high = (split < p_stop) ? blocks_at(obs_edge[split]) : end_block;
      last = -1;
      for (longint w = w_low; w <= w_high; w++) begin
        resume = resume_block(b, w);
        if (resume != last) begin
          cand_block.push_back(b);
          cand_resume.push_back(resume);
          cand_split.push_back(split);
          cand_merge.push_back(1'b0);
          last = resume;
        end
      end
    end else begin
      cand_block.push_back(b);
      cand_resume.push_back(b);
      cand_split.push_back(split);
      cand_merge.push_back(1'b0);
    end
    if (may_merge) begin
      cand_block.push_back(b);
      cand_resume.push_back(b);
      cand_split.push_back(split);
      cand_merge.push_back(1'b1);
    end
  endfunction

  // A run that a commit stops ends at block b, and its events come out
  // before the next run's, which may go back to block 0 after a disarm.
  function automatic void add_candidates(int depth, longint b, int p, int p_stop, int edge_limit);
    int split_low;
    int split_high;
    split_low = p;
    while (split_low < p_stop && block_high(split_low) < b && obs_edge[split_low] < edge_limit) begin
      split_low++;
    end
    split_high = split_low;
    while (split_high < p_stop && block_low(split_high) < b && obs_edge[split_high] < edge_limit && split_high < split_low + 2) begin
      split_high++;
    end
    for (int s = split_low; s <= split_high; s++) begin
      stop_block.push_back(b);
      stop_split.push_back(s);
    end
  endfunction

  function automatic void check_epoch(int e);
    int p0;
    int p_stop;
    int depth;
    int n;
    int c;
    longint end_block;
    longint b_low;
    longint b_high;
    longint w;
    longint start;
    bit ok;
    longint tail;
    bit flag;
    bit found;
    bit scanning;
    longint b_sent;
    int edge_limit;
    int index;
    int words;
    int last_edge;
    int commit_list[$];
    bench_cfg_t cfg;

    if (epoch_word0[e] < 0) begin
      note($sformatf("reset %0d: no word taken", e));
      return;
    end

    // collect this reset's samples
    epoch_base = epoch_word0[e];
    last_edge = (epoch_assert[e] >= 0) ? epoch_assert[e] + 1 : core_cycle;
    model.sample.delete();
    word_edge.delete();
    words_to.delete();
    words = 0;
    for (int k = epoch_base; k <= last_edge; k++) begin
      if (wire_valid[k]) begin
        for (int s = 0; s < 16; s++) begin
          model.sample.push_back(wire_data[k][8*s +: 8]);
        end
        word_edge.push_back(longint'(k));
        words++;
      end
      words_to.push_back(words);
    end
    end_block = longint'(words / 2);

    // Allow the events of the last blocks before a core reset to be cut off
    tail = end_block;
    if (epoch_assert[e] >= 0) begin
      tail = blocks_at(epoch_assert[e] - 40);
    end

    p0 = epoch_first_obs[e];
    p_stop = p0;
    while (p_stop < obs_word.size() && obs_epoch[p_stop] == e) begin
      p_stop++;
    end
    for (int i = 0; i < commit_cfg.size(); i++) begin
      if (commit_epoch[i] == e) begin
        commit_list.push_back(i);
      end
    end
    n = commit_list.size();

    note($sformatf("checking reset %0d: %0d blocks, %0d events, %0d commits", e, end_block, p_stop - p0, n));

    // search the switch blocks depth first
    search_calls = 0;
    best_reach = -1;
    best_note = "";
    depth = 0;
    frame_armed[0] = 1'b0;
    frame_cfg[0] = RESET_CFG;
    frame_start[0] = 0;
    frame_p[0] = p0;
    frame_flag[0] = 1'b0;
    frame_catchup[0] = 0;
    frame_skips[0] = 0;
    frame_merged[0] = 1'b0;
    cand_next[0] = -1;
    cand_block.delete();
    cand_resume.delete();
    cand_split.delete();
    cand_merge.delete();
    for (int d = 0; d < 65; d++) begin
      cand_first[d] = -1;
    end
    found = 1'b0;
    while (depth >= 0 && !found) begin
      if (search_calls > SEARCH_LIMIT) begin
        fail($sformatf("reset %0d: event check gave up after %0d trials", e, search_calls));
        return;
      end

      // finish at the last commit
      if (depth == n) begin
        flag = frame_flag[depth];
        if (frame_armed[depth]) begin
          ok = match_run(frame_cfg[depth], frame_start[depth], end_block, frame_p[depth], p_stop,
                         frame_catchup[depth], tail, 1'b0, flag);
        end else begin
          ok = frame_p[depth] == p_stop;
          if (!ok) begin
            match_note = $sformatf("event %h at edge %0d while disarmed", obs_word[frame_p[depth]], obs_edge[frame_p[depth]]);
            match_reach = frame_p[depth];
          end
        end
        if (check_trace) begin
          note($sformatf("trial: last run from %0d, events from %0d: %s", frame_start[depth], frame_p[depth], ok ? "match" : match_note));
        end
        if (ok && epoch_loss[e] >= 0 && frame_skips[depth] != epoch_loss[e]) begin
          ok = 1'b0;
          match_note = $sformatf("LOSS_COUNT reads %0d, but the runs that match the events skip %0d times", epoch_loss[e],
                                 frame_skips[depth]);
          match_reach = p_stop;
        end
        if (ok) begin
          found = 1'b1;
        end else begin
          if (match_reach > best_reach) begin
            best_reach = match_reach;
            best_note = match_note;
          end
          depth--;
        end
        continue;
      end

      // list the candidates for this commit
      c = commit_list[depth];
      if (cand_next[depth] < 0) begin
        cand_first[depth] = cand_block.size();
        stop_block.delete();
        stop_split.delete();
        if (frame_armed[depth] && frame_merged[depth]) begin
          stop_block.push_back(frame_start[depth]);
          stop_split.push_back(frame_p[depth]);
          skip_above[depth] = longint'(1) << 60;
        end else if (frame_armed[depth]) begin
          edge_limit = 1 << 30;
          if (!commit_cfg[c].enable && depth + 1 < n) begin
            edge_limit = commit_done[commit_list[depth + 1]];
          end
          b_low = blocks_at(commit_done[c] - 2);
          b_high = blocks_at(commit_idle[c]) + 2;
          b_low = b_low - (b_low % 2) - 2;
          if (b_low < frame_start[depth]) begin
            b_low = frame_start[depth];
          end
          if (b_high > end_block) begin
            b_high = end_block + (end_block % 2);
          end
          for (longint b = b_low; b <= b_high; b += 2) begin
            add_candidates(depth, b, frame_p[depth], p_stop, edge_limit);
          end
          // Try blocks behind the live point only while the scan had not
          // handed over, and never at or below a block already sent
          scanning = 1'b1;
          b_sent = frame_start[depth];
          for (int q = frame_p[depth]; q < p_stop && obs_edge[q] <= commit_done[c]; q++) begin
            if (!obs_word[q][BIT_CATCHUP]) begin
              scanning = 1'b0;
            end
            if (block_low(q) + 1 > b_sent) begin
              b_sent = block_low(q) + 1;
            end
          end
          for (longint b = b_sent + (b_sent % 2); b < b_low && scanning; b += 2) begin
            add_candidates(depth, b, frame_p[depth], p_stop, edge_limit);
          end
          skip_above[depth] = longint'(1) << 60;
        end else if (commit_cfg[c].enable) begin
          for (int t = commit_done[c]; t <= commit_idle[c]; t++) begin
            w = blocks_at(t) - 960;
            if (w < 0) begin
              w = 0;
            end
            w = w - (w % 2);
            found = 1'b0;
            for (int i = cand_first[depth]; i < cand_block.size(); i++) begin
              if (cand_block[i] == w) begin
                found = 1'b1;
              end
            end
            if (!found) begin
              cand_block.push_back(w);
              cand_resume.push_back(w);
              cand_split.push_back(frame_p[depth]);
              cand_merge.push_back(1'b0);
            end
          end
          found = 1'b0;
        end else begin
          cand_block.push_back(0);
          cand_resume.push_back(0);
          cand_split.push_back(frame_p[depth]);
          cand_merge.push_back(1'b0);
        end
        for (int i = 0; i < stop_block.size(); i++) begin
          add_resumes(c, stop_block[i], stop_split[i], p0, p_stop, end_block, depth + 1 < n);
        end
        cand_next[depth] = cand_first[depth];
        if (check_trace) begin
          note($sformatf("trial: commit %0d has %0d candidates, first %0d, last %0d", depth, cand_block.size() - cand_first[depth],
                         cand_block[cand_first[depth]], cand_block[cand_block.size() - 1]));
        end
      end

      if (cand_next[depth] >= cand_block.size()) begin
        while (cand_block.size() > cand_first[depth]) begin
          void'(cand_block.pop_back());
          void'(cand_resume.pop_back());
          void'(cand_split.pop_back());
          void'(cand_merge.pop_back());
        end
        cand_next[depth] = -1;
        depth--;
        continue;
      end
      index = cand_next[depth];
      cand_next[depth]++;
      start = cand_block[index];
      flag = frame_flag[depth];
      if (frame_armed[depth] && start > skip_above[depth]) begin
        continue;
      end

      // move to the next run
      if (frame_armed[depth]) begin
        ok = match_run(frame_cfg[depth], frame_start[depth], start, frame_p[depth], cand_split[index],
                       frame_catchup[depth], start + 1, 1'b0, flag);
        if (check_trace) begin
          note($sformatf("trial: commit %0d, runs from %0d to %0d, events %0d to %0d: %s", depth, frame_start[depth], start,
                         frame_p[depth], cand_split[index], ok ? "match" : match_note));
        end
        if (!ok && match_reach > best_reach) begin
          best_reach = match_reach;
          best_note = match_note;
        end
        if (!ok && match_block < start - 2 && match_block < skip_above[depth]) begin
          skip_above[depth] = match_block;
        end
      end else if (commit_cfg[c].enable) begin
        ok = frame_p[depth] >= p_stop || obs_edge[frame_p[depth]] > commit_done[c];
        if (!ok && frame_p[depth] > best_reach) begin
          best_reach = frame_p[depth];
          best_note = $sformatf("event %h at edge %0d while disarmed", obs_word[frame_p[depth]], obs_edge[frame_p[depth]]);
        end
      end else begin
        ok = 1'b1;
      end
      if (ok) begin
        frame_armed[depth + 1] = commit_cfg[c].enable || cand_merge[index];
        frame_cfg[depth + 1] = commit_cfg[c];
        frame_start[depth + 1] = frame_armed[depth] || commit_cfg[c].enable ? cand_resume[index] : 0;
        frame_p[depth + 1] = cand_split[index];
        frame_flag[depth + 1] = flag || cand_resume[index] > start;
        frame_skips[depth + 1] = frame_skips[depth] + int'(cand_resume[index] > start);
        frame_merged[depth + 1] = cand_merge[index];
        frame_catchup[depth + 1] = blocks_at(commit_done[c]) - 1;
        cand_next[depth + 1] = -1;
        depth++;
      end
    end

    if (!found) begin
      fail($sformatf("reset %0d: events differ from the model: %s", e, best_note));
      return;
    end

    // annotate the chosen path and check live latency
    for (int d = 0; d <= n; d++) begin
      flag = frame_flag[d];
      if (!frame_armed[d]) begin
        continue;
      end
      if (d == n) begin
        ok = match_run(frame_cfg[d], frame_start[d], end_block, frame_p[d], p_stop, frame_catchup[d], tail, 1'b1, flag);
      end else begin
        ok = match_run(frame_cfg[d], frame_start[d], cand_block[cand_next[d] - 1], frame_p[d],
                       cand_split[cand_next[d] - 1], frame_catchup[d], cand_block[cand_next[d] - 1] + 1, 1'b1, flag);
      end
      note($sformatf("reset %0d: run %0d from block %0d", e, d, frame_start[d]));
    end
    for (int p = p0; p < p_stop; p++) begin
      if (obs_block[p] >= 0 && !obs_word[p][BIT_CATCHUP]) begin
        if (obs_edge[p] - int'(word_edge[2 * obs_block[p] + 1]) + 1 > LIVE_BOUND) begin
          fail($sformatf("live event %h left %0d cycles after its block", obs_word[p],
                         obs_edge[p] - int'(word_edge[2 * obs_block[p] + 1]) + 1));
        end
      end
    end
    note($sformatf("reset %0d: %0d events match the model", e, p_stop - p0));

    // compare a directed case exactly
    if (epoch_is_case[e]) begin
      index = epoch_case_index[e];
      if (p_stop - p0 != case_expect_count[index]) begin
        fail($sformatf("case %s: %0d events, expected %0d", case_names[index], p_stop - p0, case_expect_count[index]));
      end
      for (int i = 0; i < case_expect_count[index] && p0 + i < p_stop; i++) begin
        if (obs_word[p0 + i] !== case_expect[case_expect_first[index] + i]) begin
          fail($sformatf("case %s event %0d: expected %h, seen %h at edge %0d", case_names[index], i,
                         case_expect[case_expect_first[index] + i], obs_word[p0 + i], obs_edge[p0 + i]));
          break;
        end
      end
      note($sformatf("case %s compared", case_names[index]));
    end
  endfunction

  // Check every count read against the events sent
  function automatic void check_count_reads();
    int base_low;
    int base_high;
    int e_low;
    int e_high;
    int low;
    int high;
    int value;
    int core_reset_index;
    bit near_reset;
    bit in_reset;
    for (int r = 0; r < count_time.size(); r++) begin
      value = count_value[r];
      if (count_is_loss[r]) begin
        if (!count_loss_allowed[r] && value != 0) begin
          fail($sformatf("LOSS_COUNT read %0d in a run without losses", value));
        end
        continue;
      end

      // find the later of the two resets
      base_low = 0;
      base_high = 0;
      near_reset = 1'b0;
      in_reset = 1'b0;
      for (int i = 0; i < core_assert_time.size(); i++) begin
        if (core_assert_time[i] < count_time[r]) begin
          base_low = core_assert_edge[i] + 3;
          base_high = base_low;
          if (count_time[r] - core_assert_time[i] < 6 * 2.0 * hclk_half) begin
            near_reset = 1'b1;
          end
        end
      end
      for (int i = 0; i < ahb_release_time.size(); i++) begin
        if (ahb_release_time[i] < count_time[r] && ahb_release_edge[i] > base_high) begin
          base_high = ahb_release_edge[i];
          base_low = edges_before(ahb_release_time[i] - 8.0 * hclk_half);
        end
      end
      e_high = edges_before(count_time[r]);
      e_low = edges_before(count_time[r] - 8.0 * hclk_half) - 1;
      low = (e_low > base_high) ? obs_cum[e_low] - obs_cum[base_high] : 0;
      high = (e_high > base_low) ? obs_cum[e_high] - obs_cum[base_low] : 0;
      if (value < low || value > high) begin
        if (!(near_reset && (value == 0 || value <= obs_cum[e_high]))) begin
          fail($sformatf("EVENT_COUNT read %0d at %0t, allowed %0d to %0d", value, count_time[r], low, high));
        end
      end
    end
    note($sformatf("%0d count reads checked", count_time.size()));
  endfunction

  // ------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------

  task automatic power_up();
    note($sformatf("run %s, seed %0d", run_name, seed));
    rst_core_n = 1'b0;
    rst_ahb_n = 1'b0;
    ahb_in_reset = 1'b1;
    // Release the core after exactly the minimum overlap, three hclk periods less two clk_core periods plus 1.7 ns
    #(6.0 * hclk_half - 2.0 * core_period + 1.7);
    core_reset_release_now();
    wait_hclk(2);
    ahb_reset_release_now();
    wait_ready();
  endtask

  task automatic start_stream(int kind);
    gen_kind = kind;
    source = SRC_GEN;
  endtask

  // Record a waveform from word 0 and arm with the stream running
  task automatic arm_after_record(int kind, int blocks, bench_cfg_t cfg, int after);
    int events;
    full_reset();
    start_stream(kind);
    while (gen_blocks < blocks) begin
      @(negedge clk_core);
    end
    commit_config(cfg, 1'b1);

    // wait for the scan to hand over
    events = obs_word.size();
    for (int t = 0; t < 4000; t++) begin
      @(negedge clk_core);
      if (obs_word.size() > events && !obs_word[obs_word.size() - 1][BIT_CATCHUP]) begin
        break;
      end
    end
    wait_core(after);
    drain(200);
    check_counts_final();
  endtask

  // Catch-up rate and live traffic
  task automatic test_workload();
    int first_event;
    int last_event;
    int index;
    loss_allowed = 1'b0;
    watchdog_cycles = 30000;
    power_up();

    note("filling the ring with one edge in every block");
    gen_level = 128;
    gen_hyst = 4;
    start_stream(GEN_EVERY);
    wait_core(2160);
    workload_epoch = epoch_count - 1;
    first_event = obs_word.size();
    commit_config(make_cfg(1, 1, 0, 128, 4, 0), 1'b1);
    workload_commit = commit_done.size() - 1;

    // Measure the rate from the first to the last catch-up event. The
    // stream keeps running, so the scan starts 960 blocks behind the write
    // point and chases it while one word is written in every cycle.
    for (int t = 0; t < 4000; t++) begin
      @(negedge clk_core);
      if (obs_word.size() > first_event && !obs_word[obs_word.size() - 1][BIT_CATCHUP]) begin
        break;
      end
    end
    last_event = first_event;
    while (last_event < obs_word.size() && obs_word[last_event][BIT_CATCHUP]) begin
      last_event++;
    end
    if (last_event - first_event > 1) begin
      figure_rate = (1000 * (last_event - first_event - 1)) / (obs_edge[last_event - 1] - obs_edge[first_event]);
      note($sformatf("catch-up scan sent %0d events from edge %0d to edge %0d", last_event - first_event,
                     obs_edge[first_event], obs_edge[last_event - 1]));
    end

    note("live traffic");
    gen_kind = GEN_TRIANGLE;
    gen_period = 90;
    wait_core(1200);
    gen_kind = GEN_EVERY;
    wait_core(1200);
    gen_kind = GEN_RANDOM;
    wait_core(800);
    drain(200);
    check_counts_final();

    run_case("every_block");
    run_case("workload");
  endtask

  // Uncontended latency
  task automatic test_latency();
    loss_allowed = 1'b0;
    watchdog_cycles = 20000;
    power_up();
    gen_level = 128;
    gen_hyst = 4;
    gen_flat = 140;
    gen_period = 37;
    commit_config(make_cfg(1, 1, 0, 128, 4, 0), 1'b1);
    latency_epoch = epoch_count - 1;
    note("isolated edges, one every 37 blocks");
    start_stream(GEN_SPARSE);
    wait_core(40 * 37 * 2);
    drain(100);
    check_counts_final();

    note("catch-up over isolated edges with the stream running");
    full_reset();
    start_stream(GEN_SPARSE);
    wait_core(2200);
    stream_stop();
    scan_epoch = epoch_count - 1;
    scan_from = longint'(epoch_words / 2) - 960;
    commit_config(make_cfg(1, 1, 0, 128, 4, 0), 1'b1);
    scan_commit = commit_cfg.size() - 1;
    start_stream(GEN_SPARSE);
    wait_core(1000);
    drain(100);
    check_counts_final();
  endtask

  // Check that the scan read one entry per cycle
  // With isolated edges the queue never holds the scan back, and the
  // writer must not either. Block b is read (b - S) / 2 cycles after the
  // scan starts at S, which is before BUSY reads 0, and its event then
  // takes no more than the 20 cycles of the latency limit.
  function automatic void check_scan_rate();
    int allowed;
    int margin;
    int events;
    margin = 1 << 30;
    events = 0;
    for (int p = epoch_first_obs[scan_epoch]; p < obs_word.size() && obs_epoch[p] == scan_epoch; p++) begin
      if (!obs_word[p][BIT_CATCHUP] || obs_block[p] < 0) begin
        continue;
      end
      allowed = commit_idle[scan_commit] + int'((obs_block[p] - scan_from) / 2) + LATENCY_LIMIT;
      if (allowed - obs_edge[p] < margin) begin
        margin = allowed - obs_edge[p];
      end
      if (obs_edge[p] > allowed) begin
        fail($sformatf("catch-up event %h of block %0d left at edge %0d, after edge %0d", obs_word[p], obs_block[p],
                       obs_edge[p], allowed));
      end
      events++;
    end
    note($sformatf("scan rate: %0d catch-up events, least margin %0d cycles", events, margin));
    if (events == 0) begin
      fail("no catch-up events for the scan rate");
    end
  endfunction

  // Read the counts until told to stop
  bit reader_stop = 1'b0;

  task automatic count_reader();
    logic [31:0] value;
    while (!reader_stop) begin
      read_count(REG_EVENT_COUNT);
      read_count(REG_LOSS_COUNT);
      bus_read_reg(REG_STATUS, value);
    end
  endtask

  // Core reset alone
  task automatic test_reset_core();
    logic [31:0] value;
    bit saw_not_ready;
    loss_allowed = 1'b0;
    watchdog_cycles = 20000;
    power_up();
    gen_level = 128;
    gen_hyst = 4;
    gen_period = 150;
    start_stream(GEN_TRIANGLE);
    commit_config(make_cfg(1, 1, 1, 128, 4, 0), 1'b1);
    wait_core(600);

    note("core reset in mid-traffic with counts read throughout");
    reader_stop = 1'b0;
    fork
      count_reader();
      begin
        wait_core(300);
        core_reset_pulse(40);
        reader_stop = 1'b1;
      end
    join
    saw_not_ready = 1'b0;

    note("COMMIT in the first hclk cycle after the core reset");
    bus_write_reg(REG_LEVEL, 32'h0000_0870);
    @(negedge hclk);
    core_reset_assert_now();
    wait_core(30);
    bus_read_reg(REG_STATUS, value);
    if (value[0]) begin
      fail("CORE_READY reads 1 during a core reset");
    end
    expect_reg(REG_LEVEL, 32'h0000_0870);
    read_count(REG_EVENT_COUNT);
    @(negedge hclk);
    core_reset_release_now();
    bus_list.delete();
    bus_list.push_back(xfer(1'b1, REG_COMMIT, 32'h1));
    bus_run();
    if (!bus_list[0].error) begin
      fail("COMMIT in the first cycle after a core reset was not refused");
    end
    wait_ready();
    expect_reg(REG_LEVEL, 32'h0000_0870);
    wait_core(200);
    read_count(REG_EVENT_COUNT);
    commit_config(make_cfg(1, 1, 0, 112, 8, 0), 1'b1);
    wait_core(800);

    note("core reset with a COMMIT in flight");
    bus_write_reg(REG_CTRL, 32'h5);
    bus_write_reg(REG_LEVEL, 32'h0000_0696);
    bus_write_reg(REG_HOLDOFF, 32'd40);
    bus_list.delete();
    bus_list.push_back(xfer(1'b1, REG_COMMIT, 32'h1));
    bus_list[0].reset_hook = 1'b1;
    bus_run();
    if (bus_list[0].error) begin
      fail("COMMIT just before a core reset was refused");
    end
    bus_read_reg(REG_STATUS, value);
    if (!value[1]) begin
      fail("BUSY reads 0 while a handshake waits for the core reset");
    end
    wait_core(40);
    bus_read_reg(REG_STATUS, value);
    if (!value[1] || value[0]) begin
      fail($sformatf("STATUS reads %h during the core reset, expected BUSY and not CORE_READY", value));
    end
    @(negedge clk_core);
    core_reset_release_now();
    commit_cfg.push_back(shadow);
    commit_done.push_back(core_cycle);
    commit_epoch.push_back(epoch_count - 1);
    commit_idle.push_back(core_cycle + 400);
    wait_busy_clear(commit_cfg.size() - 1);
    reader_stop = 1'b0;
    fork
      count_reader();
      begin
        wait_core(1200);
        reader_stop = 1'b1;
      end
    join
    drain(200);
    check_counts_final();
  endtask

  // Bus reset alone
  task automatic test_reset_ahb();
    logic [31:0] value;
    loss_allowed = 1'b0;
    watchdog_cycles = 20000;
    power_up();
    gen_level = 128;
    gen_hyst = 4;
    gen_period = 120;
    start_stream(GEN_TRIANGLE);
    commit_config(make_cfg(1, 1, 0, 128, 4, 0), 1'b1);
    wait_core(500);

    note("bus reset during a handshake");
    bus_write_reg(REG_LEVEL, 32'h0000_0870);
    bus_write_reg(REG_CTRL, 32'h5);
    bus_write_reg(REG_COMMIT, 32'h1);
    commit_cfg.push_back(shadow);
    commit_done.push_back(edges_before(bus_list[0].done_time));
    commit_idle.push_back(edges_before(bus_list[0].done_time) + 200);
    commit_epoch.push_back(epoch_count - 1);
    ahb_reset_assert_now();
    wait_hclk(6);

    note("write in the first cycle after the bus reset");
    ahb_reset_release_now();
    bus_list.delete();
    bus_list.push_back(xfer(1'b1, REG_LEVEL, 32'h0000_0460));
    bus_run();
    if (bus_list[0].error) begin
      fail("write in the first cycle after the bus reset got ERROR");
    end
    apply_shadow(REG_LEVEL, 32'h0000_0460);
    expect_reg(REG_LEVEL, 32'h0000_0460);
    expect_reg(REG_CTRL, 32'h0000_0002);
    expect_reg(REG_HOLDOFF, 32'h0);
    wait_busy_clear(commit_cfg.size() - 1);
    wait_core(400);
    read_count(REG_EVENT_COUNT);

    note("read in the first cycle after a second bus reset");
    @(negedge hclk);
    ahb_reset_assert_now();
    wait_hclk(3);
    ahb_reset_release_now();
    bus_list.delete();
    bus_list.push_back(xfer(1'b0, REG_STATUS, 32'h0));
    bus_run();
    if (bus_list[0].error || bus_list[0].rdata !== 32'h1) begin
      fail($sformatf("STATUS read in the first cycle after a bus reset returned %h", bus_list[0].rdata));
    end

    note("bus reset in mid-traffic with counts read");
    reader_stop = 1'b0;
    fork
      count_reader();
      begin
        wait_core(300);
        reader_stop = 1'b1;
      end
    join
    @(negedge hclk);
    ahb_reset_assert_now();
    wait_hclk(5);
    ahb_reset_release_now();
    reader_stop = 1'b0;
    fork
      count_reader();
      begin
        wait_core(600);
        reader_stop = 1'b1;
      end
    join
    commit_config(make_cfg(1, 0, 1, 140, 2, 16), 1'b1);
    wait_core(600);
    drain(200);
    check_counts_final();
  endtask

  // Commits live and during catch-up
  task automatic test_commit();
    logic [31:0] value;
    bench_cfg_t cfg;
    bit rise;
    bit fall;
    int level;
    int hyst;
    int holdoff;
    loss_allowed = 1'b1;
    watchdog_cycles = 40000;
    power_up();
    gen_level = 128;
    gen_hyst = 4;
    start_stream(GEN_EVERY);
    commit_config(make_cfg(1, 1, 0, 128, 4, 0), 1'b1);
    for (int i = 0; i < 6; i++) begin
      wait_core(core_range(200, 400));
      rise = core_range(0, 3) != 0;
      fall = core_range(0, 1) == 1;
      level = core_range(100, 160);
      hyst = core_range(0, 12);
      holdoff = core_range(0, 3) * 40;
      cfg = make_cfg(1, rise, fall, level, hyst, holdoff);
      if (!cfg.rise_en && !cfg.fall_en) begin
        cfg.rise_en = 1'b1;
      end
      note("live commit");
      commit_config(cfg, 1'b1);
    end

    note("shadow write during a handshake");
    bus_write_reg(REG_CTRL, 32'h7);
    bus_write_reg(REG_LEVEL, 32'h0000_0480);
    bus_write_reg(REG_HOLDOFF, 32'h0);
    bus_list.delete();
    bus_list.push_back(xfer(1'b1, REG_COMMIT, 32'h1));
    bus_list.push_back(xfer(1'b1, REG_LEVEL, 32'h0000_0a20));
    bus_list.push_back(xfer(1'b1, REG_COMMIT, 32'h0));
    bus_list.push_back(xfer(1'b0, REG_LEVEL, 32'h0));
    bus_run();
    if (bus_list[0].error || bus_list[1].error || !bus_list[2].error || bus_list[3].error || bus_list[3].rdata !== 32'h0000_0a20) begin
      fail($sformatf("COMMIT, LEVEL write, COMMIT 0, LEVEL read: responses %0d %0d %0d %0d, LEVEL %h", bus_list[0].error,
                     bus_list[1].error, bus_list[2].error, bus_list[3].error, bus_list[3].rdata));
    end
    commit_cfg.push_back(shadow);
    commit_done.push_back(edges_before(bus_list[0].done_time));
    commit_idle.push_back(edges_before(bus_list[0].done_time) + 400);
    commit_epoch.push_back(epoch_count - 1);
    apply_shadow(REG_LEVEL, 32'h0000_0a20);
    wait_busy_clear(commit_cfg.size() - 1);
    bus_write_reg(REG_COMMIT, 32'h0);
    expect_reg(REG_STATUS, 32'h1);
    wait_core(300);

    note("COMMIT while BUSY");
    bus_write_reg(REG_LEVEL, 32'h0000_0480);
    bus_list.delete();
    bus_list.push_back(xfer(1'b1, REG_COMMIT, 32'h1));
    bus_list.push_back(xfer(1'b1, REG_COMMIT, 32'h1));
    bus_list.push_back(xfer(1'b0, REG_COMMIT, 32'h0));
    bus_run();
    if (bus_list[0].error || !bus_list[1].error || bus_list[2].error || bus_list[2].rdata !== 32'h1) begin
      fail($sformatf("COMMIT, COMMIT, read: responses %0d %0d %0d, BUSY %h", bus_list[0].error, bus_list[1].error,
                     bus_list[2].error, bus_list[2].rdata));
    end
    commit_cfg.push_back(shadow);
    commit_done.push_back(edges_before(bus_list[0].done_time));
    commit_idle.push_back(edges_before(bus_list[0].done_time) + 400);
    commit_epoch.push_back(epoch_count - 1);
    wait_busy_clear(commit_cfg.size() - 1);
    wait_core(300);

    note("disarm, fill the ring and arm");
    commit_config(make_cfg(0, 1, 0, 128, 4, 0), 1'b1);
    wait_core(2100);
    commit_config(make_cfg(1, 1, 0, 128, 4, 0), 1'b1);
    wait_core(150);
    note("commit during the catch-up scan");
    commit_config(make_cfg(1, 1, 0, 120, 2, 0), 1'b1);
    wait_core(100);
    commit_config(make_cfg(1, 1, 1, 130, 6, 50), 1'b1);
    wait_core(1200);
    drain(200);
    check_counts_final();

    // Lengthen the record by one entry per trial, so that the scan's end
    // moves one cycle against the commits that follow the arming. Every
    // other trial keeps the stream running, which varies the drains.
    note("commits across the hand-over and the end of a drain");
    for (int trial = 0; trial < 32; trial++) begin
      full_reset();
      start_stream(GEN_EVERY);
      while (gen_blocks < 40 + 2 * trial + (trial % 2) * 60) begin
        @(negedge clk_core);
      end
      if (trial % 2 == 0) begin
        stream_stop();
      end
      commit_config(make_cfg(1, 1, 0, 128, 4, (trial % 2) * 40), 1'b1);
      commit_burst(8, trial, 1'b0);
      drain(100);
      check_counts_final();
    end
  endtask

  // Arming at every write phase
  task automatic test_rearm();
    int events;
    loss_allowed = 1'b1;
    watchdog_cycles = 30000;
    power_up();
    gen_level = 128;
    gen_hyst = 4;
    start_stream(GEN_EVERY);
    wait_core(40);
    for (int i = 0; i < 10; i++) begin
      // shift the word phase against hclk
      source = SRC_IDLE;
      wait_core(i % 4);
      source = SRC_GEN;
      gap_percent = (i % 3 == 2) ? 30 : 0;
      note($sformatf("arm %0d", i));
      commit_config(make_cfg(1, 1, i % 5 == 4, 128, 4, 0), 1'b1);
      events = obs_word.size();
      for (int t = 0; t < 2000; t++) begin
        @(negedge clk_core);
        if (obs_word.size() > events && !obs_word[obs_word.size() - 1][BIT_CATCHUP]) begin
          break;
        end
      end
      wait_core(core_range(20, 120));
      commit_config(make_cfg(0, 1, 0, 128, 4, 0), 1'b1);
      wait_core(core_range(10, 60) + (i >= 5 ? 900 : 0));
    end
    gap_percent = 0;
    drain(200);
    check_counts_final();

    note("catch-up over edges that need the arming hint");
    gen_level = 128;
    gen_hyst = 4;
    arm_after_record(GEN_HINT, 600, make_cfg(1, 1, 0, 128, 4, 0), 200);
    run_case("rearm_stopped");
  endtask

  // Holdoff ending inside blocks
  task automatic test_holdoff();
    int values [10];
    loss_allowed = 1'b0;
    watchdog_cycles = 20000;
    values = '{0, 1, 24, 31, 32, 33, 40, 57, 100, 333};
    power_up();
    gen_level = 128;
    gen_hyst = 4;
    gen_period = 24;
    start_stream(GEN_TRIANGLE);
    for (int i = 0; i < 10; i++) begin
      gen_period = (i % 3 == 0) ? 24 : ((i % 3 == 1) ? 37 : 50);
      commit_config(make_cfg(1, 1, i % 4 == 3, 128, 4, values[i]), 1'b1);
      wait_core(260);
    end
    drain(200);
    check_counts_final();

    note("catch-up with holdoff carried across paired blocks");
    gen_level = 128;
    gen_hyst = 4;
    arm_after_record(GEN_CARRY, 600, make_cfg(1, 1, 0, 128, 4, 24), 200);
    run_case("holdoff_24");
    run_case("holdoff_8");
  endtask

  // Both edges at full rate
  task automatic test_both_edges();
    loss_allowed = 1'b1;
    watchdog_cycles = 20000;
    power_up();
    gen_level = 128;
    gen_hyst = 4;
    start_stream(GEN_BOTH);
    commit_config(make_cfg(1, 1, 1, 128, 4, 0), 1'b1);
    wait_core(1500);
    commit_config(make_cfg(0, 1, 1, 128, 4, 0), 1'b1);
    wait_core(2100);
    commit_config(make_cfg(1, 1, 1, 128, 4, 0), 1'b1);
    wait_core(1000);
    drain(200);
    check_counts_final();

    note("catch-up over a shelf inside the falling band");
    gen_level = 128;
    gen_hyst = 8;
    arm_after_record(GEN_SHELF, 600, make_cfg(1, 0, 1, 128, 8, 0), 200);
    run_case("both_edges");
    run_case("block_edge");
  endtask

  // Commits that hold the catch-up scan back
  // Each round fills the ring with an edge in every block, arms, and offers
  // COMMIT in every cycle from then on, so the first resume comes while the
  // scan is still about 960 blocks behind with a full queue. Holdoff keeps
  // retirement to one result per cycle, which makes each drain as long as it
  // can be. The commits that follow come one drain apart. Run it with a core
  // period of 4 ns, so that the resumes fall behind and the clamp acts.
  task automatic test_commit_burst();
    int holdoffs [3];
    int arm;
    loss_allowed = 1'b1;
    watchdog_cycles = 40000;
    holdoffs = '{40, 0, 24};
    power_up();
    gen_level = 128;
    gen_hyst = 4;
    for (int round = 0; round < 3; round++) begin
      if (round > 0) begin
        full_reset();
      end
      start_stream(round == 2 ? GEN_BOTH : GEN_EVERY);
      wait_core(2150);
      note($sformatf("round %0d: arm over a full ring and commit at once, holdoff %0d", round, holdoffs[round]));
      commit_config(make_cfg(1, 1, round == 2, 128, 4, holdoffs[round]), 1'b0);
      arm = commit_cfg.size() - 1;
      commit_burst(16, round, 1'b1);
      commit_idle[arm] = commit_done[arm + 1];
      for (int i = 0; i < 4; i++) begin
        wait_core(core_range(0, 40));
        commit_shadow();
      end
      wait_core(1500);
      drain(200);
      check_loss_flags();
      check_counts_final();
    end

    note("arm over a full ring and keep committing");
    full_reset();
    start_stream(GEN_EVERY);
    wait_core(2150);
    commit_config(make_cfg(1, 1, 0, 128, 4, 40), 1'b1);
    for (int i = 0; i < 24; i++) begin
      commit_config(make_cfg(1, 1, 0, 128, 4, 40 + i), 1'b1);
    end
    wait_core(1500);
    drain(200);
    check_loss_flags();
    check_counts_final();

    note("arm over a full ring and commit again as soon as BUSY falls");
    full_reset();
    start_stream(GEN_EVERY);
    wait_core(2150);
    commit_config(make_cfg(1, 1, 0, 128, 4, 40), 1'b1);
    for (int i = 0; i < 3; i++) begin
      commit_burst(40, i, 1'b0);
    end
    wait_core(1500);
    drain(200);
    check_loss_flags();
    check_counts_final();
  endtask

  // Commit the shadow registers as they stand
  task automatic commit_shadow();
    bus_write_reg(REG_COMMIT, 32'h1);
    commit_cfg.push_back(shadow);
    commit_done.push_back(edges_before(bus_list[0].done_time));
    commit_idle.push_back(edges_before(bus_list[0].done_time) + 400);
    commit_epoch.push_back(epoch_count - 1);
    wait_busy_clear(commit_cfg.size() - 1);
  endtask

  // Compare LOSS_COUNT with the loss flags of this reset
  task automatic check_loss_flags();
    logic [31:0] value;
    int flagged;
    bus_read_reg(REG_LOSS_COUNT, value);
    flagged = 0;
    for (int p = epoch_first_obs[epoch_count - 1]; p < obs_word.size(); p++) begin
      if (obs_word[p][BIT_LOSS]) begin
        flagged++;
      end
    end
    note($sformatf("losses counted %0d, events with the loss flag %0d", value, flagged));
    if ((value == 0) != (flagged == 0)) begin
      fail($sformatf("LOSS_COUNT %0d does not agree with %0d flagged events", value, flagged));
    end
  endtask

  // Offer a COMMIT in every cycle of the handshake and keep the accepted ones
  // BUSY must hold for at least three hclk cycles after an accepted COMMIT,
  // because the acknowledge has to be registered on hclk once high and once
  // low. The idle cycles shift the offers against the handshake.
  task automatic commit_burst(int writes, int round, bit after_commit);
    int accepted;
    bus_list.delete();
    for (int i = 0; i < writes; i++) begin
      bus_list.push_back(xfer(1'b1, REG_COMMIT, 32'h1));
      bus_list[i].idle_before = ((i + round) % 3 == 0) ? 1 : 0;
    end
    bus_run();
    if (bus_list[0].error && !after_commit) begin
      fail("first COMMIT of a burst refused");
    end

    // check the spacing and note the commits
    accepted = -1;
    for (int i = 0; i < writes; i++) begin
      if (bus_list[i].error) begin
        continue;
      end
      if (accepted >= 0 && bus_list[i].done_time - bus_list[accepted].done_time < 8.0 * hclk_half - 0.01) begin
        fail($sformatf("COMMIT %0d of a burst accepted %0.1f ns after COMMIT %0d", i,
                       bus_list[i].done_time - bus_list[accepted].done_time, accepted));
      end
      commit_cfg.push_back(shadow);
      commit_done.push_back(edges_before(bus_list[i].done_time));
      commit_idle.push_back(edges_before(bus_list[i].done_time) + 400);
      commit_epoch.push_back(epoch_count - 1);
      accepted = i;
    end
    wait_busy_clear(commit_cfg.size() - 1);
  endtask

  // Levels at the limits and samples equal to L
  task automatic test_levels();
    int levels [12];
    int hysts [12];
    int edges [12];
    loss_allowed = 1'b0;
    watchdog_cycles = 20000;
    levels = '{0, 0, 0, 255, 255, 255, 1, 254, 128, 128, 64, 200};
    hysts = '{0, 0, 4, 0, 0, 3, 1, 1, 0, 200, 8, 10};
    edges = '{1, 2, 3, 1, 2, 3, 3, 3, 3, 3, 1, 2};
    power_up();
    start_stream(GEN_LEVELS);
    for (int i = 0; i < 12; i++) begin
      gen_level = levels[i];
      gen_hyst = hysts[i];
      commit_config(make_cfg(1, edges[i] % 2 == 1, edges[i] / 2 == 1, levels[i], hysts[i], 0), 1'b1);
      wait_core(250);
    end
    drain(200);
    check_counts_final();
    run_case("level_equal");
    run_case("level_zero");
    run_case("level_max");
    run_case("exact_landing");
    run_case("hysteresis");
  endtask

  // Register access, responses and wait states
  task automatic test_ahb();
    logic [31:0] value;
    logic [31:0] pattern;
    logic [11:0] unmapped [5];
    loss_allowed = 1'b0;
    watchdog_cycles = 20000;
    unmapped = '{12'h01C, 12'h020, 12'h100, 12'hFFC, 12'h006};
    power_up();

    note("reset values");
    expect_reg(REG_CTRL, 32'h0000_0002);
    expect_reg(REG_LEVEL, 32'h0000_0480);
    expect_reg(REG_HOLDOFF, 32'h0);
    expect_reg(REG_COMMIT, 32'h0);
    expect_reg(REG_STATUS, 32'h1);
    expect_reg(REG_EVENT_COUNT, 32'h0);
    expect_reg(REG_LOSS_COUNT, 32'h0);

    note("write and read back");
    for (int i = 0; i < 6; i++) begin
      pattern = (i == 0) ? 32'hFFFF_FFFF : bus_random();
      bus_write_reg(REG_CTRL, pattern);
      expect_reg(REG_CTRL, shadow_value(REG_CTRL));
      bus_write_reg(REG_LEVEL, ~pattern);
      expect_reg(REG_LEVEL, shadow_value(REG_LEVEL));
      bus_write_reg(REG_HOLDOFF, pattern ^ 32'h00A5_5A5A);
      expect_reg(REG_HOLDOFF, shadow_value(REG_HOLDOFF));
    end

    note("read-only registers ignore writes");
    bus_write_reg(REG_STATUS, 32'hFFFF_FFFF);
    bus_write_reg(REG_EVENT_COUNT, 32'h1234_5678);
    bus_write_reg(REG_LOSS_COUNT, 32'h8765_4321);
    expect_reg(REG_STATUS, 32'h1);
    expect_reg(REG_EVENT_COUNT, 32'h0);
    expect_reg(REG_LOSS_COUNT, 32'h0);

    note("ERROR on unmapped addresses and sizes");
    for (int i = 0; i < 5; i++) begin
      bus_single(1'b1, unmapped[i], 32'h0000_0001, 1'b1, value);
      bus_single(1'b0, unmapped[i], 32'h0, 1'b1, value);
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2) begin
        continue;
      end
      bus_list.delete();
      bus_list.push_back(xfer(1'b1, REG_LEVEL, 32'h0000_1111));
      bus_list[0].size = 3'(size);
      bus_list.push_back(xfer(1'b0, REG_CTRL, 32'h0));
      bus_list[1].size = 3'(size);
      bus_list.push_back(xfer(1'b1, REG_COMMIT, 32'h1));
      bus_list[2].size = 3'(size);
      bus_run();
      if (!bus_list[0].error || !bus_list[1].error || !bus_list[2].error) begin
        fail($sformatf("HSIZE %0d not refused", size));
      end
    end
    expect_reg(REG_LEVEL, shadow_value(REG_LEVEL));
    expect_reg(REG_STATUS, 32'h1);

    note("back-to-back transfers and wait states from another slave");
    for (int round = 0; round < 8; round++) begin
      bus_list.delete();
      for (int i = 0; i < 12; i++) begin
        bus_list.push_back(xfer(1'b0, 12'(4 * bus_range(0, 2)), 32'h0));
        bus_list[i].write = bus_range(0, 1) == 1;
        bus_list[i].wdata = bus_random();
        bus_list[i].sequential = bus_range(0, 1) == 1;
        bus_list[i].to_dut = bus_range(0, 3) != 0;
        bus_list[i].waits = bus_range(0, 3);
        bus_list[i].idle_before = (round % 2 == 1) ? bus_range(0, 2) : 0;
      end
      bus_run();
      for (int i = 0; i < 12; i++) begin
        if (!bus_list[i].to_dut) begin
          continue;
        end
        if (bus_list[i].error) begin
          fail($sformatf("back-to-back transfer %0d at %h got ERROR", i, bus_list[i].addr));
        end
        if (bus_list[i].write) begin
          apply_shadow(bus_list[i].addr, bus_list[i].wdata);
        end else if (bus_list[i].rdata !== shadow_value(bus_list[i].addr)) begin
          fail($sformatf("back-to-back read %0d at %h returned %h, expected %h", i, bus_list[i].addr,
                         bus_list[i].rdata, shadow_value(bus_list[i].addr)));
        end
      end
    end

    note("COMMIT bursts against BUSY");
    bus_write_reg(REG_CTRL, 32'h2);
    for (int round = 0; round < 6; round++) begin
      commit_burst(16, round, 1'b0);
    end

    note("COMMIT while BUSY and while the core is in reset");
    bus_write_reg(REG_CTRL, 32'h3);
    bus_write_reg(REG_LEVEL, 32'h0000_0480);
    bus_write_reg(REG_HOLDOFF, 32'h0);
    bus_list.delete();
    bus_list.push_back(xfer(1'b1, REG_COMMIT, 32'h1));
    bus_list.push_back(xfer(1'b1, REG_COMMIT, 32'h1));
    bus_run();
    if (bus_list[0].error || !bus_list[1].error) begin
      fail("back-to-back COMMIT: the second was not refused");
    end
    commit_cfg.push_back(shadow);
    commit_done.push_back(edges_before(bus_list[0].done_time));
    commit_idle.push_back(edges_before(bus_list[0].done_time) + 400);
    commit_epoch.push_back(epoch_count - 1);
    wait_busy_clear(commit_cfg.size() - 1);
    gen_level = 128;
    gen_hyst = 4;
    gen_period = 100;
    start_stream(GEN_TRIANGLE);
    wait_core(600);
    drain(200);
    check_counts_final();
    @(negedge clk_core);
    core_reset_assert_now();
    wait_core(40);
    bus_single(1'b1, REG_COMMIT, 32'h1, 1'b1, value);
    expect_reg(REG_STATUS, 32'h0);
    @(negedge clk_core);
    core_reset_release_now();
    wait_ready();
    expect_reg(REG_STATUS, 32'h1);
    expect_reg(REG_EVENT_COUNT, 32'h0);
  endtask

  // Random configurations and traffic
  task automatic test_random();
    bench_cfg_t cfg;
    int kinds [5];
    bit armed;
    bit enable;
    bit rise;
    bit fall;
    int holdoff;
    loss_allowed = 1'b1;
    watchdog_cycles = 30000;
    kinds = '{GEN_EVERY, GEN_BOTH, GEN_TRIANGLE, GEN_RANDOM, GEN_LEVELS};
    core_rng = core_rng ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    bus_rng = bus_rng ^ (64'(seed) * 64'hC2B2_AE3D_27D4_EB4F);
    power_up();
    armed = 1'b0;
    gen_level = 128;
    gen_hyst = 4;
    gen_period = 60;
    start_stream(GEN_RANDOM);
    for (int i = 0; i < 14; i++) begin
      gen_kind = kinds[core_range(0, 4)];
      gen_level = core_range(20, 235);
      gen_hyst = core_range(0, 12);
      gen_period = core_range(20, 200);

      // Draw one value per statement, because the simulators take the
      // arguments of one call in opposite orders.
      gap_percent = 0;
      if (core_range(0, 3) == 0) begin
        gap_percent = core_range(5, 40);
      end
      enable = core_range(0, 4) != 0;
      rise = core_range(0, 1) == 1;
      fall = core_range(0, 1) == 1;
      holdoff = 0;
      if (core_range(0, 2) == 0) begin
        holdoff = core_range(0, 200);
      end
      cfg = make_cfg(enable, rise, fall, gen_level, gen_hyst, holdoff);
      if (!cfg.rise_en && !cfg.fall_en) begin
        cfg.fall_en = 1'b1;
      end
      commit_config(cfg, 1'b1);
      wait_core(core_range(100, 700));
    end
    gap_percent = 0;

    // Wait out a whole catch-up scan before the counts and the next reset. The last
    // commit may arm the core, and its scan of up to 960 blocks, at one block per
    // cycle or more, can go that many cycles without a crossing.
    drain(960 + LATENCY_LIMIT);
    check_counts_final();
    run_case($sformatf("random_%0d", seed % 4));
  endtask

  // Core reset alone, then bus reset alone, in one run
  task automatic test_reset_domains();
    test_reset_core();

    // Reset both domains, so that the bus reset run starts from its own power-up
    note("both domains reset for the bus reset run");
    @(negedge clk_core);
    core_reset_assert_now();
    @(negedge hclk);
    ahb_reset_assert_now();
    test_reset_ahb();
  endtask

  // ------------------------------------------------------------------
  // Reset order
  // ------------------------------------------------------------------

  localparam int ORDER_DROP = 0;
  localparam int ORDER_LOAD = 1;
  localparam int ORDER_EITHER = 2;
  localparam longint ORDER_CROSSING_PS = 600;

  longint order_core_fall[$];
  longint order_core_rise[$];
  longint order_ahb_fall[$];
  int order_pins_left = 0;

  // Read the time into a variable first, since Verilator scales $realtime in an expression from whole ns
  function automatic longint order_now();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // Time of the n-th rising clock edge after a time, in ps
  function automatic longint order_edge_after(longint at_ps, int n, bit bus_side);
    longint first;
    longint period;
    longint index;
    if (bus_side) begin
      first = longint'(hclk_phase * 1000.0) + longint'(hclk_half * 1000.0);
      period = 2 * longint'(hclk_half * 1000.0);
    end else begin
      first = longint'(core_period * 500.0);
      period = longint'(core_period * 1000.0);
    end
    index = (at_ps < first) ? 0 : (at_ps - first) / period + 1;
    return first + (index + n - 1) * period;
  endfunction

  // Move a pin edge at a time, keeping the epoch records
  task automatic order_pin(longint at_ps, bit core_pin, bit level);
    order_pins_left++;
    fork
      begin
        #((at_ps - order_now()) / 1000.0);
        if (core_pin && !level) begin
          core_reset_assert_now();
          order_core_fall.push_back(order_now());
        end else if (core_pin) begin
          core_reset_release_now();
          order_core_rise.push_back(order_now());
        end else if (!level) begin
          ahb_reset_assert_now();
          order_ahb_fall.push_back(order_now());
        end else begin
          ahb_reset_release_now();
        end
        order_pins_left--;
      end
    join_none
  endtask

  // Judge a COMMIT by the load rule against the core reset pulse after it
  // The bus enters reset at the second or third hclk edge after its pin falls
  // and the core leaves it at the fourth or fifth clk_core edge after its pin
  // rises. A COMMIT within one hclk period and the crossing bound of a bus
  // reset entry may go either way.
  function automatic int order_judge(longint commit_ps, bit okay, int pulse, output string rule);
    longint enter_late;
    longint leave_early;
    longint leave_late;
    longint bus_early;
    longint bus_late;
    longint slack;
    bit drop_sure;
    bit drop_maybe;
    if (!okay) begin
      rule = "an ERROR response commits nothing";
      return ORDER_DROP;
    end
    enter_late = order_edge_after(order_core_fall[pulse], 3, 1'b0);
    leave_early = order_edge_after(order_core_rise[pulse], 4, 1'b0);
    leave_late = order_edge_after(order_core_rise[pulse], 5, 1'b0);
    slack = 2 * longint'(hclk_half * 1000.0) + ORDER_CROSSING_PS;
    drop_sure = 1'b0;
    drop_maybe = 1'b0;
    for (int i = 0; i < order_ahb_fall.size(); i++) begin
      bus_early = order_edge_after(order_ahb_fall[i], 2, 1'b1);
      bus_late = order_edge_after(order_ahb_fall[i], 3, 1'b1);
      if (bus_early - commit_ps > slack && bus_late < leave_early) begin
        drop_sure = 1'b1;
        rule = $sformatf("committed before the bus reset entry at %0d ps that precedes the core release at %0d ps",
                         bus_early, leave_early);
      end else if (bus_late - commit_ps >= -slack && bus_early < leave_late && !drop_sure) begin
        drop_maybe = 1'b1;
        rule = $sformatf("bus reset entry at %0d ps is too close to the COMMIT or the core release", bus_early);
      end
    end
    if (drop_sure) begin
      return ORDER_DROP;
    end
    if (drop_maybe) begin
      return ORDER_EITHER;
    end
    if (commit_ps > leave_late) begin
      rule = "committed after both resets";
      return ORDER_LOAD;
    end
    if (commit_ps > enter_late) begin
      rule = "accepted while the core alone is in reset";
      return ORDER_LOAD;
    end
    rule = "committed before the core reset, with no bus reset entry before the release";
    return ORDER_EITHER;
  endfunction

  // Move a pin edge off the edges of both clocks, where zero-delay simulation races
  function automatic longint order_clear(longint at_ps);
    while (order_edge_after(at_ps - 31, 1, 1'b0) - at_ps <= 30 || order_edge_after(at_ps - 31, 1, 1'b1) - at_ps <= 30) begin
      at_ps += 60;
    end
    return at_ps;
  endfunction

  // Power up at the shortest pulse, rst_core_n released first
  task automatic order_power_up();
    note($sformatf("run %s, seed %0d", run_name, seed));
    order_core_fall.push_back(0);
    order_ahb_fall.push_back(0);
    ahb_in_reset = 1'b1;
    order_pin(order_clear(longint'(6.0 * hclk_half * 1000.0) + 50), 1'b1, 1'b1);
    order_pin(order_clear(longint'(6.0 * hclk_half * 1000.0) + 500), 1'b0, 1'b1);
    wait (order_pins_left == 0);
    wait_ready();
    gen_level = 128;
    gen_hyst = 4;
    start_stream(GEN_EVERY);

    // Expect no event from the power-up state before the first COMMIT
    wait_core(300);
    if (obs_word.size() > 0) begin
      fail($sformatf("the power-up state loaded: event %h before the first COMMIT", obs_word[0]));
    end
  endtask

  // COMMIT at a planned hclk edge and move both pins around it
  task automatic order_case(string name, int kind);
    bench_cfg_t cfg;
    longint hclk_ps;
    longint core_ps;
    longint start;
    longint anchor;
    longint core_fall;
    longint core_rise;
    longint ahb_fall;
    longint ahb_rise;
    longint commit_ps;
    longint idle_ps;
    logic [31:0] value;
    longint pulse_ps;
    int pulse_index;
    int outcome;
    int events;
    int first;
    int epoch;
    bit okay;
    string rule;

    // Start from a core reset with the stream stopped, so that a bundle that loads before the resets finds no samples
    note($sformatf("reset order: %s", name));
    drain(100);
    core_reset_pulse(30);
    cfg = make_cfg(1, 0, 1, 91, 6, 0);
    bus_write_reg(REG_CTRL, {29'b0, cfg.fall_en, cfg.rise_en, cfg.enable});
    bus_write_reg(REG_LEVEL, {16'b0, cfg.hyst, cfg.level});
    bus_write_reg(REG_HOLDOFF, {8'b0, cfg.holdoff});

    // Plan the COMMIT to end at the second rising hclk edge after the falling edge that starts it
    @(negedge hclk);
    hclk_ps = 2 * longint'(hclk_half * 1000.0);
    core_ps = longint'(core_period * 1000.0);
    pulse_ps = 3 * hclk_ps + 500;
    start = order_now() + 3 * hclk_ps + 500;
    anchor = start - 500 + 5 * hclk_ps / 2;

    // Place the pins from the COMMIT edge, each a little after an edge of its own clock
    case (kind)
      // Core first with the request held over the core reset, the core released just after the fifth hclk edge
      0, 1: begin
        core_fall = order_edge_after(anchor, 1, 1'b0) + 350;
        core_rise = order_edge_after(anchor + 5 * hclk_ps + 50, 1, 1'b0) - 4 * core_ps + 200;
        ahb_fall = anchor + (kind == 0 ? 2 : 1) * hclk_ps + 300;
        ahb_rise = (core_rise + 3000 > ahb_fall + pulse_ps) ? core_rise + 3000 : ahb_fall + pulse_ps;
      end
      // COMMIT while the core alone is in reset, bus pulse after CORE_READY returns
      2: begin
        core_fall = order_edge_after(anchor - 3350, 1, 1'b0) + 200;
        core_rise = core_fall + pulse_ps;
        ahb_fall = anchor + 7 * hclk_ps + 300;
        ahb_rise = ahb_fall + pulse_ps;
      end
      // COMMIT after CORE_READY has fallen
      3: begin
        core_fall = order_edge_after(anchor - 9000, 1, 1'b0) + 200;
        core_rise = core_fall + pulse_ps;
        ahb_fall = anchor + hclk_ps + 300;
        ahb_rise = ahb_fall + pulse_ps;
      end
      // Bus first, COMMIT just before it falls, 4 ns of overlap
      4: begin
        ahb_fall = anchor + 1150;
        ahb_rise = ahb_fall + pulse_ps;
        core_fall = order_edge_after(ahb_rise - 4000, 1, 1'b0) + 200;
        core_rise = core_fall + pulse_ps;
      end
      // Bus pin falling in the hclk cycle before the COMMIT edge
      5: begin
        ahb_fall = anchor - 1550;
        ahb_rise = ahb_fall + pulse_ps;
        core_fall = order_edge_after(ahb_fall + 6000, 1, 1'b0) + 200;
        core_rise = core_fall + pulse_ps;
      end
      // Core first, bus pulse 8 ns after the core pin rises
      default: begin
        core_fall = order_edge_after(anchor, 1, 1'b0) + 350;
        core_rise = core_fall + pulse_ps;
        ahb_fall = core_rise + 8000;
        ahb_rise = ahb_fall + pulse_ps;
      end
    endcase
    pulse_index = order_core_fall.size();
    order_pin(order_clear(core_fall), 1'b1, 1'b0);
    order_pin(order_clear(core_rise), 1'b1, 1'b1);
    order_pin(order_clear(ahb_fall), 1'b0, 1'b0);
    order_pin(order_clear(ahb_rise), 1'b0, 1'b1);

    // Start the COMMIT between falling edges, so that it begins at the next one
    #((start - order_now()) / 1000.0);
    bus_list.delete();
    bus_list.push_back(xfer(1'b1, REG_COMMIT, 32'h1));
    bus_run();
    okay = !bus_list[0].error;
    commit_ps = longint'(bus_list[0].done_time * 1000.0);
    if (okay && commit_ps != anchor) begin
      fail($sformatf("reset order %s: COMMIT ended at %0d ps, not at the planned %0d ps", name, commit_ps, anchor));
    end

    // Wait out both resets, with samples for the new core epoch
    wait (order_pins_left == 0);
    start_stream(GEN_EVERY);
    wait_ready();
    idle_ps = -1;
    for (int tries = 0; tries < 60 && idle_ps < 0; tries++) begin
      bus_read_reg(REG_STATUS, value);
      if (!value[1]) begin
        idle_ps = longint'(bus_list[0].done_time * 1000.0);
      end
    end
    if (idle_ps < 0) begin
      fail($sformatf("reset order %s: BUSY never fell after the resets", name));
    end
    wait_core(300);

    // Judge the bundle by its events in the new epoch
    epoch = epoch_count - 1;
    events = 0;
    for (int p = epoch_first_obs[epoch]; p < obs_word.size(); p++) begin
      events += obs_epoch[p] == epoch;
    end
    outcome = order_judge(commit_ps, okay, pulse_index, rule);
    note($sformatf("reset order %s: COMMIT %s, %0d events after the release, expected %s (%s)", name,
                   okay ? "OKAY" : "ERROR", events,
                   outcome == ORDER_LOAD ? "load" : (outcome == ORDER_DROP ? "drop" : "either"), rule));
    if (outcome == ORDER_LOAD && events == 0) begin
      fail($sformatf("reset order %s: the bundle did not load, but it must: %s", name, rule));
    end
    if (outcome == ORDER_DROP && events > 0) begin
      fail($sformatf("reset order %s: the bundle loaded after the core release, but it must be dropped: %s", name,
                     rule));
    end

    // Let the model check the events of a bundle that loaded
    if (events > 0) begin
      commit_cfg.push_back(cfg);
      commit_done.push_back(epoch_release[epoch]);
      commit_idle.push_back(edges_before(idle_ps / 1000.0));
      commit_epoch.push_back(epoch);
    end

    // Commit after both resets, which must load
    first = obs_word.size();
    commit_config(make_cfg(1, 1, 0, 200, 4, 0), 1'b1);
    wait_core(300);
    if (obs_word.size() == first) begin
      fail($sformatf("reset order %s: the bundle committed after both resets did not load", name));
    end
  endtask

  // The power-up order, then COMMITs before, during and after resets of both domains
  task automatic test_reset_order();
    loss_allowed = 1'b0;
    watchdog_cycles = 20000;
    order_power_up();
    order_case("core first, COMMIT before, bus reset entry just before the core release", 0);
    order_case("core first, COMMIT before, bus reset entry one hclk period earlier", 1);
    order_case("COMMIT while the core alone is in reset", 2);
    order_case("COMMIT after CORE_READY falls", 3);
    order_case("bus first, COMMIT before, 4 ns overlap", 4);
    order_case("bus pin falling in the hclk cycle before the COMMIT edge", 5);
    order_case("core first, COMMIT before, bus pulse after the core pulse", 6);
    drain(200);
  endtask

  // ------------------------------------------------------------------
  // Stream held still at the write point
  // ------------------------------------------------------------------

  localparam int STOP_CEILING = 4000;
  localparam int DRAIN_LIMIT = 56;

  int stop_parts = 0;
  int stop_failed_parts = 0;

  // Fill the stimulus with blocks of 20 up to a random sample and 180 from there on
  function automatic void stop_stimulus(int words);
    int first_high;
    first_high = 1;
    for (int w = 0; w < words; w++) begin
      if (w % 2 == 0) begin
        first_high = core_range(1, 31);
      end
      case_stim[w] = '0;
      case_stim[w][128] = 1'b1;
      for (int k = 0; k < 16; k++) begin
        case_stim[w][8*k +: 8] = (16 * (w % 2) + k < first_high) ? 8'd20 : 8'd180;
      end
    end
  endfunction

  // Cycles from BUSY reading 0 to the last event of a scan over blocks 0 to W - 1
  // The core has the bundle once BUSY reads 0 and, disarmed, loads it within a few
  // cycles. The first event leaves within the 20-cycle latency limit, and at the minimum
  // rate of 1,800 crossings per 1,000 cycles the other W - 1 follow within (W - 1) / 1.8
  // cycles. The bound adds a quarter of the scan time and a second latency limit as margin.
  function automatic int stop_bound(longint blocks);
    int scan;
    scan = int'((blocks * 1000 + RATE_MINIMUM - 1) / RATE_MINIMUM);
    return scan + scan / 4 + 2 * LATENCY_LIMIT;
  endfunction

  // Match the events of reset e sent up to an edge with the machines, catch-up below W
  function automatic bit stop_match(int e, bench_cfg_t cfg, longint blocks, longint scanned, int last_edge,
                                    output int p_end);
    bit flag;
    model.sample.delete();
    for (int k = epoch_word0[e]; k <= core_cycle; k++) begin
      if (wire_valid[k]) begin
        for (int s = 0; s < 16; s++) begin
          model.sample.push_back(wire_data[k][8*s +: 8]);
        end
      end
    end
    p_end = epoch_first_obs[e];
    while (p_end < obs_word.size() && obs_epoch[p_end] == e && obs_edge[p_end] <= last_edge) begin
      p_end++;
    end
    flag = 1'b0;
    return match_run(cfg, 0, blocks, epoch_first_obs[e], p_end, scanned, blocks, 1'b0, flag);
  endfunction

  // Stream a record, hold the stream still after some words and arm over it
  // With resume set, a second COMMIT stops the scan early and resumes it, so
  // that the resumed scan is the one that meets the write point. The stream
  // then moves on by 40 blocks, which the live search must take from W on.
  task automatic stop_part(int words, bit resume);
    bench_cfg_t cfg;
    string part;
    string label;
    longint blocks;
    int errors;
    int e;
    int arm;
    int last;
    int deadline;
    int p_end;
    int late;
    bit ok;

    blocks = longint'(words / 2);
    label = "4m";
    if (words % 4 != 0) begin
      label = $sformatf("4m + %0d", words % 4);
    end
    part = $sformatf("%0d words (%s), W = %0d", words, label, blocks);
    if (resume) begin
      part = {part, ", resumed"};
    end
    errors = error_count;
    if (stop_parts > 0) begin
      full_reset();
    end
    stop_parts++;
    e = epoch_count - 1;
    note({"stream stop: ", part});

    // write the shadows while disarmed
    cfg = make_cfg(1, 1, 0, 100, 3, 0);
    bus_write_reg(REG_CTRL, 32'h0000_0003);
    bus_write_reg(REG_LEVEL, 32'h0000_0364);
    bus_write_reg(REG_HOLDOFF, 32'h0);

    // stream the words with smp_valid high in every cycle, then hold it low
    stop_stimulus(words + 80);
    case_line = 0;
    case_stop = words;
    source = SRC_CASE;
    while (case_line < case_stop) begin
      @(negedge clk_core);
    end
    wait_core(8);
    if (obs_word.size() != epoch_first_obs[e]) begin
      fail($sformatf("stream stop %s: %0d events while disarmed", part, obs_word.size() - epoch_first_obs[e]));
    end

    // arm, and resume once if asked
    commit_shadow();
    arm = commit_cfg.size() - 1;
    last = arm;
    if (resume) begin
      commit_shadow();
      last = commit_cfg.size() - 1;
      note($sformatf("stream stop %s: second COMMIT after %0d events", part, obs_cum[commit_done[last]] - epoch_first_obs[e]));
      if (obs_cum[commit_idle[last]] - epoch_first_obs[e] >= blocks / 2) begin
        fail($sformatf("stream stop %s: the second COMMIT came after %0d of %0d events, too late to resume the scan", part,
                       obs_cum[commit_idle[last]] - epoch_first_obs[e], blocks));
      end
    end

    // require every event below W by the deadline
    // A resume adds the longest drain, because BUSY falls before the drain.
    deadline = commit_idle[last] + stop_bound(blocks) + (resume ? DRAIN_LIMIT : 0);
    while (core_cycle <= deadline + 1) begin
      @(negedge clk_core);
    end
    ok = stop_match(e, cfg, blocks, blocks, deadline, p_end);
    if (!ok) begin
      fail($sformatf("stream stop %s: by edge %0d, %0d cycles after BUSY read 0: %s", part, deadline,
                     deadline - commit_idle[last], match_note));
    end else begin
      note($sformatf("stream stop %s: %0d catch-up events, the last at edge %0d, BUSY read 0 at edge %0d, bound %0d cycles",
                     part, p_end - epoch_first_obs[e], (p_end > epoch_first_obs[e]) ? obs_edge[p_end - 1] : -1,
                     commit_idle[last], deadline - commit_idle[last]));
    end

    // keep the stream still and list what leaves later
    if (ok) begin
      wait_core(100);
    end else begin
      while (core_cycle <= commit_done[arm] + STOP_CEILING) begin
        @(negedge clk_core);
      end
    end
    late = 0;
    for (int p = p_end; p < obs_word.size() && obs_epoch[p] == e; p++) begin
      late++;
      fail($sformatf("stream stop %s: event %h of block %0d left at edge %0d, %0d cycles after BUSY read 0", part,
                     obs_word[p], block_low(p), obs_edge[p], obs_edge[p] - commit_idle[last]));
    end
    if (!ok && late == 0) begin
      note($sformatf("stream stop %s: no further event up to %0d cycles after the COMMIT", part, STOP_CEILING));
    end
    if (epoch_words != words) begin
      fail($sformatf("stream stop %s: the core took %0d words, the stream stopped after %0d", part, epoch_words, words));
    end

    // restart the stream and expect the blocks from W on as live events
    case_stop = words + 80;
    while (case_line < case_stop) begin
      @(negedge clk_core);
    end
    wait_core(LIVE_BOUND + 40);
    if (!stop_match(e, cfg, blocks + 40, blocks, core_cycle, p_end)) begin
      fail($sformatf("stream stop %s: after the restart: %s", part, match_note));
    end
    for (int p = epoch_first_obs[e]; p < obs_word.size() && obs_epoch[p] == e; p++) begin
      if (block_low(p) >= blocks && obs_word[p][BIT_CATCHUP]) begin
        fail($sformatf("stream stop %s: event %h of block %0d, at or above W, has the catch-up flag", part, obs_word[p],
                       block_low(p)));
      end
    end
    source = SRC_IDLE;
    check_counts_final();
    if (error_count != errors) begin
      stop_failed_parts++;
    end
    note($sformatf("stream stop %s: %s", part, error_count == errors ? "PASS" : "FAIL"));
  endtask

  // Arm over a stream held still at an odd write point, and the even controls
  task automatic test_stream_stop();
    loss_allowed = 1'b0;
    watchdog_cycles = 50000;
    power_up();
    stop_part(1170, 1'b0);
    stop_part(535, 1'b0);
    stop_part(2, 1'b0);
    stop_part(7, 1'b0);
    stop_part(800, 1'b0);
    stop_part(601, 1'b0);
    stop_part(1802, 1'b1);
    stop_part(1703, 1'b1);
    note($sformatf("stream stop: %0d parts run, %0d failed", stop_parts, stop_failed_parts));
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  // Start a run by name, with its watchdog limit counted from now
  task automatic run_test(string name);
    run_name = name;
    watchdog_start = core_cycle;
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "reset_core": test_reset_core();
      "reset_ahb": test_reset_ahb();
      "reset_domains": test_reset_domains();
      "reset_order": test_reset_order();
      "stream_stop": test_stream_stop();
      "commit": test_commit();
      "rearm": test_rearm();
      "holdoff": test_holdoff();
      "both_edges": test_both_edges();
      "commit_burst": test_commit_burst();
      "levels": test_levels();
      "ahb": test_ahb();
      "random": test_random();
      default: fail($sformatf("unknown run %s", name));
    endcase
  endtask

  initial begin : watchdog
    read_options();
    wait (core_cycle > 10);
    forever begin
      @(negedge clk_core);
      if (core_cycle - watchdog_start > watchdog_cycles) begin
        fail($sformatf("watchdog: run %s did not finish in %0d core cycles", run_name, watchdog_cycles));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    end
  end

  initial begin : main
    read_options();
    for (int k = 0; k < MAX_EDGES; k++) begin
      wire_valid[k] = 1'b0;
      wire_data[k] = '0;
      obs_cum[k] = 0;
    end
    for (int e = 0; e < MAX_EPOCHS; e++) begin
      epoch_release[e] = -1;
      epoch_assert[e] = -1;
      epoch_word0[e] = -1;
      epoch_first_obs[e] = 0;
      epoch_loss[e] = -1;
      epoch_is_case[e] = 1'b0;
      epoch_case_index[e] = -1;
    end

    run_test(test_name);

    // Reset both domains, so that the second run starts from its own power-up
    if (then_given) begin
      note($sformatf("both domains reset for the run %s", then_name));
      source = SRC_IDLE;
      @(negedge clk_core);
      if (epoch_count > 0) begin
        core_reset_assert_now();
      end
      @(negedge hclk);
      ahb_reset_assert_now();
      gen_words = 0;
      gen_blocks = 0;
      gen_samples = 0;
      gen_ends_low = 1'b0;
      run_test(then_name);
    end

    // check every reset's events
    for (int e = 0; e < epoch_count; e++) begin
      check_epoch(e);
    end
    check_count_reads();
    report_figures();

    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  end

  // Tell whether the run holds a test, first or second
  function automatic bit runs_test(string name);
    return test_name == name || (then_given && then_name == name);
  endfunction

  // Print the bench figures
  function automatic void report_figures();
    int latency;
    int low;
    int high;
    if (runs_test("workload")) begin
      if (figure_rate < 0) begin
        fail("no catch-up events for the rate figure");
      end else begin
        $display("FIGURE crossings_per_kcycle %0d", figure_rate);
        if (figure_rate < RATE_MINIMUM) begin
          fail($sformatf("catch-up rate %0d crossings per kcycle is below %0d", figure_rate, RATE_MINIMUM));
        end
      end
    end
    if (runs_test("latency")) begin
      check_scan_rate();
      low = 1 << 30;
      high = -1;
      for (int p = 0; p < obs_word.size(); p++) begin
        if (obs_epoch[p] != latency_epoch || obs_block[p] < 0 || obs_word[p][BIT_CATCHUP]) begin
          continue;
        end
        latency = obs_edge[p] - int'(word_edge_of(latency_epoch, 2 * obs_block[p] + 1)) + 1;
        if (latency < low) begin
          low = latency;
        end
        if (latency > high) begin
          high = latency;
        end
      end
      if (high < 0) begin
        fail("no live events for the latency figure");
      end else begin
        note($sformatf("latency from %0d to %0d cycles", low, high));
        if (low != high) begin
          fail($sformatf("uncontended latency varies from %0d to %0d cycles", low, high));
        end
        if (high > LATENCY_LIMIT) begin
          fail($sformatf("latency %0d cycles exceeds %0d", high, LATENCY_LIMIT));
        end
        $display("FIGURE latency_cycles %0d", high);
      end
    end
  endfunction

  // Edge that took a word of one reset
  function automatic int word_edge_of(int e, longint word_index);
    longint count;
    count = 0;
    for (int k = epoch_word0[e]; k < MAX_EDGES; k++) begin
      if (wire_valid[k]) begin
        if (count == word_index) begin
          return k;
        end
        count++;
      end
    end
    return -1;
  endfunction

endmodule
