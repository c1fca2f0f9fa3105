// Reset-order grid bench

`timescale 1ns/1ps

module trg_reset_grid_tb;
  import trg_bench_pkg::*;

  localparam int MAX_EDGES = 32768;
  localparam int WATCHDOG_CYCLES = 12000;
  localparam longint EDGE_GUARD_PS = 30;
  localparam longint CROSSING_PS = 600;
  localparam int TRIANGLE = 56;

  // load outcomes
  localparam int DROP = 0;
  localparam int LOAD = 1;
  localparam int EITHER = 2;

  // bundles: after power-up, under test, after both resets
  localparam int BUNDLE_POWER = 0;
  localparam int BUNDLE_TEST = 1;
  localparam int BUNDLE_AFTER = 2;
  localparam int BUNDLE_PARTIAL = 3;

  // run options, times in ps
  string point_name = "point";
  longint core_ps = 800;
  longint hclk_ps = 4000;
  longint hclk_first_ps = 1370;
  longint up_core_rise_ps = 24000;
  longint up_ahb_fall_ps = 0;
  longint up_ahb_rise_ps = 28000;
  bit order_run = 1'b0;
  bit release_at_ready = 1'b0;
  bit trace = 1'b0;
  longint order_core_fall_ps = 0;
  longint order_core_rise_ps = 0;
  longint order_ahb_fall_ps = 0;
  longint order_ahb_rise_ps = 0;

  function automatic logic ahb_pin_at_start();
    longint value;
    if ($value$plusargs("up_ahb_fall_ps=%d", value) && value > 0) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // pins
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ahb_n = ahb_pin_at_start();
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
  logic [31:0] bus_wdata = '0;
  logic bus_data_phase = 1'b0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [15:0] scan_out;

  // Keep HREADY high outside the data phase, as a default slave does
  assign ahb_hready = bus_data_phase ? ahb_hreadyout : 1'b1;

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
    .ahb_hsize(3'b010),
    .ahb_hwdata(bus_wdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_clk(1'b0),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  // ------------------------------------------------------------------
  // Options and clocks
  // ------------------------------------------------------------------

  function automatic void read_options();
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_ps = longint'(period_ns * 1000.0);
    end
    void'($value$plusargs("point=%s", point_name));
    trace = $test$plusargs("trace");
    release_at_ready = $test$plusargs("release_at_ready");
    void'($value$plusargs("hclk_ps=%d", hclk_ps));
    void'($value$plusargs("hclk_first_ps=%d", hclk_first_ps));
    void'($value$plusargs("up_core_rise_ps=%d", up_core_rise_ps));
    void'($value$plusargs("up_ahb_fall_ps=%d", up_ahb_fall_ps));
    void'($value$plusargs("up_ahb_rise_ps=%d", up_ahb_rise_ps));
    order_run = $value$plusargs("order_core_fall_ps=%d", order_core_fall_ps);
    void'($value$plusargs("order_core_rise_ps=%d", order_core_rise_ps));
    void'($value$plusargs("order_ahb_fall_ps=%d", order_ahb_fall_ps));
    void'($value$plusargs("order_ahb_rise_ps=%d", order_ahb_rise_ps));
  endfunction

  initial begin
    read_options();
  end

  initial begin : core_clock
    #0;
    forever begin
      #(core_ps / 2000.0);
      clk_core = ~clk_core;
    end
  end

  initial begin : bus_clock
    #0;
    #(hclk_first_ps / 1000.0);
    forever begin
      hclk = 1'b1;
      #(hclk_ps / 2000.0);
      hclk = 1'b0;
      #(hclk_ps / 2000.0);
    end
  end

  // Read the time into a variable first, since Verilator scales $realtime in an expression from whole ns
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // Time of the n-th rising edge strictly after a time
  function automatic longint core_edge_after(longint at_ps, int n);
    longint first;
    longint index;
    first = core_ps / 2;
    index = (at_ps < first) ? 0 : (at_ps - first) / core_ps + 1;
    return first + (index + n - 1) * core_ps;
  endfunction

  function automatic longint hclk_edge_after(longint at_ps, int n);
    longint index;
    index = (at_ps < hclk_first_ps) ? 0 : (at_ps - hclk_first_ps) / hclk_ps + 1;
    return hclk_first_ps + (index + n - 1) * hclk_ps;
  endfunction

  // ------------------------------------------------------------------
  // Messages and verdict
  // ------------------------------------------------------------------

  int error_count = 0;
  string first_failure = "";
  string verdict_expect = "-";
  string verdict_load = "-";
  string verdict_response = "-";
  string verdict_rule = "-";

  function automatic void fail(string text);
    error_count++;
    if (first_failure == "") begin
      first_failure = text;
    end
    $display("BENCH FAIL t=%0t %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("bench: t=%0t %s", $realtime, text);
  endfunction

  function automatic void finish_point();
    $display("GRID VERDICT %s %s expect=%s load=%s response=%s rule=\"%s\" detail=\"%s\"", point_name,
             error_count == 0 ? "PASS" : "FAIL", verdict_expect, verdict_load, verdict_response, verdict_rule,
             first_failure);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  endfunction

  // ------------------------------------------------------------------
  // Sample stream and event monitor
  // ------------------------------------------------------------------

  // A triangle from 16 to 240 in steps of 8, one word in every cycle
  function automatic int stream_sample(longint index);
    int phase;
    phase = int'(index % TRIANGLE);
    return phase < TRIANGLE / 2 ? 16 + 8 * phase : 240 - 8 * (phase - TRIANGLE / 2);
  endfunction

  int core_edges = 0;
  longint word_count = 0;
  longint word_at_edge [MAX_EDGES];
  longint origin_word = -1;
  int origin_count = 0;

  logic [63:0] event_word_seen[$];
  longint event_ps[$];
  int event_bundle[$];

  bench_cfg_t bundle_cfg [4];

  always @(posedge clk_core) begin
    core_edges++;
  end

  // Tell which bundle an event comes from, or -1
  function automatic int event_source(logic [63:0] word);
    longint count;
    longint fire;
    int previous;
    int current;
    logic [63:0] expected;
    bit falling;
    if (word[63:58] != 0 || word[BIT_RISE] == word[BIT_FALL] || origin_word < 0) begin
      return -1;
    end
    falling = word[BIT_FALL];
    count = longint'(word[47:0]);
    for (int bundle = 0; bundle < 4; bundle++) begin
      if (!bundle_cfg[bundle].enable || (falling ? !bundle_cfg[bundle].fall_en : !bundle_cfg[bundle].rise_en)) begin
        continue;
      end
      for (int exact = 0; exact < 2; exact++) begin
        fire = count + longint'(1 - exact);
        if (fire < 1) begin
          continue;
        end
        previous = stream_sample(16 * origin_word + fire - 1);
        current = stream_sample(16 * origin_word + fire);
        if (falling ? !(previous > int'(bundle_cfg[bundle].level) && int'(bundle_cfg[bundle].level) >= current)
                    : !(previous < int'(bundle_cfg[bundle].level) && int'(bundle_cfg[bundle].level) <= current)) begin
          continue;
        end
        expected = event_word(fire, falling, previous, current, int'(bundle_cfg[bundle].level));
        if (expected[55:0] == word[55:0]) begin
          return bundle;
        end
      end
    end
    return -1;
  endfunction

  function automatic void record_event(logic [63:0] word);
    event_word_seen.push_back(word);
    event_ps.push_back(now_ps());
    event_bundle.push_back(event_source(word));
    if (trace) begin
      note($sformatf("event %h from bundle %0d", word, event_bundle[event_bundle.size() - 1]));
    end
  endfunction

  // Drive a word and watch the event port at every falling edge
  always @(negedge clk_core) begin
    if (core_edges + 1 < MAX_EDGES) begin
      word_at_edge[core_edges + 1] = word_count;
    end
    for (int k = 0; k < 16; k++) begin
      smp_data[8 * k +: 8] = 8'(stream_sample(16 * word_count + k));
    end
    smp_valid = 1'b1;
    word_count++;
    if (core_edges > 4 && core_edges < MAX_EDGES) begin
      if (origin_count > 0 && $isunknown({ts_valid0, ts_valid1, ts_origin})) begin
        fail("unknown value on the event port");
      end
      if (ts_origin === 1'b1) begin
        origin_word = word_at_edge[core_edges - 4];
        origin_count++;
        if (trace) begin
          note($sformatf("ts_origin: word 0 is stream word %0d", origin_word));
        end
      end
      if (ts_valid0 === 1'b1) begin
        record_event(ts_event0);
      end
      if (ts_valid1 === 1'b1) begin
        record_event(ts_event1);
      end
    end
  end

  // Count the events of one bundle after a time
  function automatic int events_of(int bundle, longint from_ps, longint to_ps);
    int count;
    count = 0;
    for (int i = 0; i < event_ps.size(); i++) begin
      if (event_bundle[i] == bundle && event_ps[i] > from_ps && event_ps[i] <= to_ps) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int events_other(int bundle, longint from_ps, longint to_ps);
    int count;
    count = 0;
    for (int i = 0; i < event_ps.size(); i++) begin
      if (event_bundle[i] != bundle && event_ps[i] > from_ps && event_ps[i] <= to_ps) begin
        count++;
      end
    end
    return count;
  endfunction

  // Fail on events that no bundle explains, or that mix a bundle with the reset values
  function automatic void check_sources();
    for (int i = 0; i < event_ps.size(); i++) begin
      if (event_bundle[i] < 0) begin
        fail($sformatf("event %h at %0d ps matches no committed bundle", event_word_seen[i], event_ps[i]));
        return;
      end
      if (event_bundle[i] == BUNDLE_PARTIAL) begin
        fail($sformatf("event %h at %0d ps has the reset LEVEL and CTRL with the arm bit set", event_word_seen[i],
                       event_ps[i]));
        return;
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // AHB master, one transfer at a time
  // ------------------------------------------------------------------

  bit last_error;
  logic [31:0] last_rdata;
  longint last_done_ps;

  // Run one transfer from a falling edge of hclk
  task automatic transfer_now(bit write, logic [11:0] addr, logic [31:0] wdata);
    int waits;
    bus_sel = 1'b1;
    bus_trans = 2'b10;
    bus_addr = addr;
    bus_write = write;
    @(negedge hclk);
    bus_sel = 1'b0;
    bus_trans = 2'b00;
    bus_wdata = write ? wdata : 32'h0;
    bus_data_phase = 1'b1;
    waits = 0;
    #0.1;
    while (ahb_hreadyout !== 1'b1) begin
      if (waits++ > 200) begin
        fail($sformatf("transfer at %h never completed", addr));
        break;
      end
      @(negedge hclk);
      #0.1;
    end
    last_error = ahb_hresp === 1'b1;
    last_rdata = ahb_hrdata;
    last_done_ps = hclk_edge_after(now_ps(), 1);
    @(negedge hclk);
    bus_data_phase = 1'b0;
  endtask

  task automatic transfer(bit write, logic [11:0] addr, logic [31:0] wdata);
    @(negedge hclk);
    transfer_now(write, addr, wdata);
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] wdata);
    transfer(1'b1, addr, wdata);
    if (last_error) begin
      fail($sformatf("write of %h to %h got ERROR", wdata, addr));
    end
  endtask

  task automatic read_status(output logic [31:0] value);
    transfer(1'b0, REG_STATUS, 32'h0);
    if (last_error) begin
      fail("STATUS read got ERROR");
    end
    value = last_rdata;
  endtask

  task automatic write_bundle(bench_cfg_t cfg);
    write_reg(REG_CTRL, {29'b0, cfg.fall_en, cfg.rise_en, cfg.enable});
    write_reg(REG_LEVEL, {16'b0, cfg.hyst, cfg.level});
    write_reg(REG_HOLDOFF, {8'b0, cfg.holdoff});
  endtask

  task automatic wait_ready(string after);
    logic [31:0] value;
    for (int tries = 0; tries < 60; tries++) begin
      read_status(value);
      if (value[0]) begin
        return;
      end
    end
    fail($sformatf("CORE_READY never rose after %s", after));
  endtask

  task automatic wait_idle(string after);
    logic [31:0] value;
    for (int tries = 0; tries < 60; tries++) begin
      read_status(value);
      if (!value[1]) begin
        return;
      end
    end
    fail($sformatf("BUSY never fell after %s", after));
  endtask

  // ------------------------------------------------------------------
  // Pins
  // ------------------------------------------------------------------

  longint core_fall_ps[$];
  longint core_rise_ps[$];
  longint ahb_fall_ps[$];
  longint ahb_rise_ps[$];
  int pin_edges_left = 0;

  // Refuse a pin edge that races a clock edge in zero-delay simulation
  function automatic void check_edge_room(longint at_ps, string pin);
    longint core_next;
    longint hclk_next;
    core_next = core_edge_after(at_ps - EDGE_GUARD_PS, 1);
    hclk_next = hclk_edge_after(at_ps - EDGE_GUARD_PS, 1);
    if (core_next - at_ps <= EDGE_GUARD_PS || hclk_next - at_ps <= EDGE_GUARD_PS) begin
      fail($sformatf("%s edge at %0d ps lies within %0d ps of a clock edge", pin, at_ps, EDGE_GUARD_PS));
    end
  endfunction

  task automatic pin_at(longint at_ps, bit core_pin, bit level);
    check_edge_room(at_ps, core_pin ? "rst_core_n" : "rst_ahb_n");
    if (at_ps < now_ps()) begin
      fail($sformatf("pin edge at %0d ps is in the past", at_ps));
      at_ps = now_ps();
    end
    pin_edges_left++;
    fork
      begin
        #((at_ps - now_ps()) / 1000.0);
        if (core_pin) begin
          rst_core_n = level;
          if (level) core_rise_ps.push_back(now_ps()); else core_fall_ps.push_back(now_ps());
        end else begin
          rst_ahb_n = level;
          if (level) ahb_rise_ps.push_back(now_ps()); else ahb_fall_ps.push_back(now_ps());
        end
        note($sformatf("%s %s", core_pin ? "rst_core_n" : "rst_ahb_n", level ? "released" : "asserted"));
        pin_edges_left--;
      end
    join_none
  endtask

  // ------------------------------------------------------------------
  // Load rule
  // ------------------------------------------------------------------

  // Judge a COMMIT against the core reset pulse whose release it precedes
  // The bus enters reset at the second or third hclk edge after its pin falls
  // and the core leaves it at the fourth or fifth clk_core edge after its pin
  // rises. A COMMIT within one hclk period and the crossing bound of a bus
  // reset entry may go either way.
  function automatic int judge_commit(longint commit_ps, bit okay, int pulse, output string rule);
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
      return DROP;
    end
    enter_late = core_edge_after(core_fall_ps[pulse], 3);
    leave_early = core_edge_after(core_rise_ps[pulse], 4);
    leave_late = core_edge_after(core_rise_ps[pulse], 5);

    // Take the release where the bus side sees it, when CORE_READY returns, if asked
    if (release_at_ready) begin
      leave_early = hclk_edge_after(core_rise_ps[pulse], 4);
      leave_late = hclk_edge_after(core_rise_ps[pulse], 5);
    end
    slack = hclk_ps + CROSSING_PS;
    drop_sure = 1'b0;
    drop_maybe = 1'b0;
    for (int i = 0; i < ahb_fall_ps.size(); i++) begin
      bus_early = hclk_edge_after(ahb_fall_ps[i], 2);
      bus_late = hclk_edge_after(ahb_fall_ps[i], 3);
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
      return DROP;
    end
    if (drop_maybe) begin
      return EITHER;
    end
    if (commit_ps > leave_late) begin
      rule = "committed after both resets";
      return LOAD;
    end
    if (commit_ps > enter_late) begin
      rule = "accepted while the core alone is in reset";
      return LOAD;
    end
    rule = "committed before the core reset, with no bus reset entry before the release";
    return EITHER;
  endfunction

  function automatic string outcome_name(int outcome);
    case (outcome)
      DROP: return "drop";
      LOAD: return "load";
      default: return "either";
    endcase
  endfunction

  // Compare the events of a bundle after a core release with the rule
  function automatic void check_load(string what, int bundle, int outcome, string rule, longint from_ps,
                                     longint to_ps, output bit loaded);
    int count;
    count = events_of(bundle, from_ps, to_ps);
    loaded = count > 0;
    note($sformatf("%s: %0d events, expected %s (%s)", what, count, outcome_name(outcome), rule));
    if (outcome == LOAD && !loaded) begin
      fail($sformatf("%s did not load, but it must: %s", what, rule));
    end
    if (outcome == DROP && loaded) begin
      fail($sformatf("%s loaded %0d events after the core release, but it must be dropped: %s", what, count, rule));
    end
  endfunction

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------

  // Commit a bundle after both resets and wait for its events
  task automatic commit_after(string what, int bundle, int pulse);
    int outcome;
    string rule;
    longint commit_ps;
    bit okay;
    write_bundle(bundle_cfg[bundle]);
    transfer(1'b1, REG_COMMIT, 32'h1);
    commit_ps = last_done_ps;
    okay = !last_error;
    if (!okay) begin
      fail($sformatf("%s got ERROR", what));
    end
    outcome = judge_commit(commit_ps, okay, pulse, rule);
    wait_idle(what);
    for (int t = 0; t < 600 && events_of(bundle, commit_ps, now_ps()) < 2; t++) begin
      @(negedge clk_core);
    end
    if (outcome == LOAD && events_of(bundle, commit_ps, now_ps()) < 2) begin
      fail($sformatf("%s did not load, but it must: %s", what, rule));
    end
    note($sformatf("%s: %0d events", what, events_of(bundle, commit_ps, now_ps())));
  endtask

  task automatic power_up();
    core_fall_ps.push_back(0);
    if (!rst_ahb_n) begin
      ahb_fall_ps.push_back(0);
    end else begin
      pin_at(up_ahb_fall_ps, 1'b0, 1'b0);
    end
    pin_at(up_ahb_rise_ps, 1'b0, 1'b1);
    pin_at(up_core_rise_ps, 1'b1, 1'b1);
    wait (pin_edges_left == 0);
    wait_ready("power-up");

    // Expect no event before the first COMMIT
    repeat (200) @(negedge clk_core);
    if (event_ps.size() > 0) begin
      fail($sformatf("the power-up state loaded: event %h at %0d ps before the first COMMIT", event_word_seen[0],
                     event_ps[0]));
    end
    if (origin_count == 0) begin
      fail("no ts_origin after power-up");
    end
    commit_after("bundle committed after power-up", BUNDLE_POWER, 0);
  endtask

  // Commit the bundle under test at a fixed hclk edge and move the pins around it
  task automatic reset_order();
    longint anchor_ps;
    longint commit_ps;
    longint released_ps;
    longint window_ps;
    bit okay;
    bit loaded;
    int outcome;
    int origins;
    string rule;
    write_bundle(bundle_cfg[BUNDLE_TEST]);
    anchor_ps = hclk_edge_after(now_ps() + 60000, 1);
    pin_at(anchor_ps + order_core_fall_ps, 1'b1, 1'b0);
    pin_at(anchor_ps + order_core_rise_ps, 1'b1, 1'b1);
    pin_at(anchor_ps + order_ahb_fall_ps, 1'b0, 1'b0);
    pin_at(anchor_ps + order_ahb_rise_ps, 1'b0, 1'b1);
    origins = origin_count;

    // Start the COMMIT just after the falling edge that puts its data phase at the anchor edge
    #((anchor_ps - 3 * hclk_ps / 2 + 50 - now_ps()) / 1000.0);
    transfer_now(1'b1, REG_COMMIT, 32'h1);
    commit_ps = last_done_ps;
    okay = !last_error;
    verdict_response = okay ? "okay" : "error";
    note($sformatf("COMMIT %s at %0d ps, %0d ps after the anchor", okay ? "OKAY" : "ERROR", commit_ps,
                   commit_ps - anchor_ps));

    // Refuse a point whose bus reset entered before the COMMIT, which then commits the reset values
    for (int i = 0; i < ahb_fall_ps.size(); i++) begin
      if (okay && ahb_fall_ps[i] > 0 && hclk_edge_after(ahb_fall_ps[i], 2) <= commit_ps) begin
        fail($sformatf("the bus reset entered at %0d ps, before the COMMIT", hclk_edge_after(ahb_fall_ps[i], 2)));
      end
    end

    // Wait out both resets
    wait (pin_edges_left == 0);
    wait_ready("the resets");
    wait_idle("the resets");
    repeat (300) @(negedge clk_core);
    window_ps = now_ps();
    released_ps = core_edge_after(core_rise_ps[1], 4);
    if (origin_count == origins) begin
      fail("no ts_origin after the core release");
    end

    // Judge the bundle under test
    outcome = judge_commit(commit_ps, okay, 1, rule);
    verdict_expect = outcome_name(outcome);
    verdict_rule = rule;
    check_load("bundle under test", BUNDLE_TEST, outcome, rule, released_ps, window_ps, loaded);
    verdict_load = loaded ? "yes" : "no";
    if (events_other(BUNDLE_TEST, released_ps, window_ps) > 0) begin
      fail($sformatf("%0d events of another bundle after the core release",
                     events_other(BUNDLE_TEST, released_ps, window_ps)));
    end
    commit_after("bundle committed after both resets", BUNDLE_AFTER, 1);
  endtask

  initial begin : watchdog
    #1;
    wait (core_edges > WATCHDOG_CYCLES);
    fail($sformatf("watchdog: no verdict in %0d core cycles", WATCHDOG_CYCLES));
    finish_point();
  end

  initial begin : main
    #0;
    bundle_cfg[BUNDLE_POWER] = '{enable: 1'b1, rise_en: 1'b1, fall_en: 1'b0, level: 8'd58, hyst: 8'd4, holdoff: 24'd0};
    bundle_cfg[BUNDLE_TEST] = '{enable: 1'b1, rise_en: 1'b0, fall_en: 1'b1, level: 8'd91, hyst: 8'd6, holdoff: 24'd0};
    bundle_cfg[BUNDLE_AFTER] = '{enable: 1'b1, rise_en: 1'b1, fall_en: 1'b0, level: 8'd206, hyst: 8'd4, holdoff: 24'd0};
    bundle_cfg[BUNDLE_PARTIAL] = RESET_CFG;
    bundle_cfg[BUNDLE_PARTIAL].enable = 1'b1;
    note($sformatf("point %s: clk_core %0d ps, hclk %0d ps from %0d ps", point_name, core_ps, hclk_ps, hclk_first_ps));
    power_up();
    if (order_run) begin
      reset_order();
    end
    check_sources();
    finish_point();
  end

endmodule
