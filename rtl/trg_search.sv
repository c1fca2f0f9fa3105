// Candidate search and commit control

module trg_search
  import trg_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 cfg_load,
  input  cfg_t                 cfg_bundle,
  output cfg_t                 cfg,

  input  logic                 blk_valid,
  input  logic [31:0]          blk_extrema,
  input  logic [BLOCK_W-1:0]   blk_next,
  input  logic                 blk_ending,

  input  logic                 ent_pending,
  input  logic                 ent_held,
  input  logic [BLOCK_W-2:0]   ent_entry,
  input  logic [63:0]          ent_data,

  output logic                 xr_valid,
  output logic                 xr_macro,
  output logic [7:0]           xr_addr,
  input  logic [63:0]          xr_data,

  input  logic [5:0]           q_count,
  output logic [1:0]           ins_valid,
  output qcand_t [1:0]         ins_cand,

  input  logic [SEQ_W-1:0]     retire_seq,
  input  logic                 retire_empty,

  output logic                 loss_queue
);

  localparam int ENTRY_W = BLOCK_W - 1;

  // Leave room for the three scan steps in flight (two candidates each) and
  // one live candidate, so the scan never overfills the queue.
  localparam logic [5:0] SCAN_CREDIT = 6'(QUEUE_DEPTH - 8);

  localparam cfg_t CFG_RESET = '{
    enable:  1'b0,
    rise_en: 1'b1,
    fall_en: 1'b0,
    level:   8'h80,
    hyst:    8'h04,
    holdoff: '0
  };

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    HANDOVER,
    LIVE,
    STOP
  } state_t;

  state_t               state;
  logic [ENTRY_W-1:0]   scan_entry;
  logic [BLOCK_W-1:0]   live_next;
  logic [ENTRY_W-1:0]   stop_entry;
  logic                 pend_valid;
  cfg_t                 pend;

  logic                 sd_valid;
  logic                 sd_bypass;
  logic [QBLOCK_W-2:0]  sd_entry;
  logic [63:0]          bypass_data;

  logic [1:0]           s1_valid;
  logic [1:0]           s1_cand;
  logic [1:0]           s1_arm;
  logic [1:0]           s1_arm_fall;
  logic [1:0][7:0]      s1_prev;
  logic [QBLOCK_W-1:0]  s1_block;
  logic                 s1_catchup;

  logic                 stream_first;
  logic [7:0]           stream_last;

  logic                 hint_valid;
  logic                 hint_fall;
  logic                 loss_pending;
  logic                 start_pending;
  logic [SEQ_W-1:0]     seq_next;

  logic                 drained;
  logic [ENTRY_W-1:0]   written_entries;
  logic [ENTRY_W-1:0]   first_entry;
  logic                 resume_far;
  logic                 resume_skip;

  // locate the scan against the write point
  // The scan ends only while the next block is not yet complete, so the live
  // search picks up exactly the block after the last one scanned. An entry
  // still held by the writer is taken from its register.
  logic [BLOCK_W:0]     scan_block;
  logic [BLOCK_W:0]     scan_after;
  logic                 entry_complete;
  logic                 end_before;
  logic                 end_after;
  logic                 held_entry;
  logic                 macro_forced;
  logic                 scan_go;
  logic                 scan_issue;

  assign scan_block = {1'b0, scan_entry, 1'b0};
  assign scan_after = scan_block + (BLOCK_W+1)'(2);
  assign entry_complete = blk_next[BLOCK_W-1:1] > scan_entry;
  assign end_before = blk_ending ? ({1'b0, blk_next} < scan_block) : ({1'b0, blk_next} <= scan_block);
  assign end_after = blk_ending ? ({1'b0, blk_next} < scan_after) : ({1'b0, blk_next} <= scan_after);
  assign held_entry = ent_pending & (ent_entry == scan_entry);
  assign macro_forced = ent_pending & ent_held & (ent_entry[0] == scan_entry[0]);
  assign scan_go = (state == SCAN) & ~pend_valid;
  assign scan_issue = scan_go & entry_complete & (q_count <= SCAN_CREDIT) & (held_entry | ~macro_forced);

  // read the extrema entry, or take it from the writer
  assign xr_valid = scan_issue & ~held_entry;
  assign xr_macro = scan_entry[0];
  assign xr_addr = scan_entry[8:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      sd_valid <= 1'b0;
    end else begin
      sd_valid <= scan_issue;
    end
  end

  always_ff @(posedge clk) begin
    sd_bypass <= held_entry;
    sd_entry <= scan_entry[QBLOCK_W-2:0];
    bypass_data <= ent_data;
  end

  // pick the blocks to test
  logic                 live_stop;
  logic                 live_take;
  logic [63:0]          scan_data;
  logic [1:0][31:0]     extrema;
  logic [1:0][7:0]      prev;

  assign live_stop = pend_valid & ~live_next[0];
  assign live_take = (state == LIVE) & blk_valid & ~live_stop;
  assign scan_data = sd_bypass ? bypass_data : xr_data;

  always_comb begin
    if (sd_valid) begin
      extrema = scan_data;
    end else begin
      extrema = {32'd0, blk_extrema};
    end
    prev[0] = stream_first ? extrema[0][23:16] : stream_last;
    prev[1] = extrema[0][31:24];
  end

  // test each block against the level
  logic [1:0] test_cand;
  logic [1:0] test_arm;
  logic [1:0] test_arm_fall;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      logic [7:0] low;
      logic [7:0] high;
      logic       rising;
      logic       falling;
      low = extrema[j][7:0];
      high = extrema[j][15:8];
      rising = ((low < cfg.level) | (prev[j] < cfg.level)) & ((high >= cfg.level) | (prev[j] >= cfg.level));
      falling = ((low <= cfg.level) | (prev[j] <= cfg.level)) & ((high > cfg.level) | (prev[j] > cfg.level));
      test_cand[j] = (cfg.rise_en & rising) | (cfg.fall_en & falling);
      test_arm[j] = (cfg.rise_en & ({1'b0, low} + {1'b0, cfg.hyst} < {1'b0, cfg.level}))
                  | (cfg.fall_en & ({1'b0, high} > {1'b0, cfg.level} + {1'b0, cfg.hyst}));
      test_arm_fall[j] = ~(cfg.rise_en & ({1'b0, low} + {1'b0, cfg.hyst} < {1'b0, cfg.level}));
    end
  end

  // register the test results
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= '0;
    end else begin
      s1_valid <= {sd_valid, sd_valid | live_take};
    end
  end

  always_ff @(posedge clk) begin
    s1_cand <= test_cand;
    s1_arm <= test_arm;
    s1_arm_fall <= test_arm_fall;
    s1_prev <= prev;
    s1_block <= sd_valid ? {sd_entry[QBLOCK_W-2:0], 1'b0} : live_next[QBLOCK_W-1:0];
    s1_catchup <= sd_valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_first <= 1'b1;
      stream_last <= '0;
    end else if (state == STOP) begin
      stream_first <= 1'b1;
    end else if (sd_valid) begin
      stream_first <= 1'b0;
      stream_last <= extrema[1][31:24];
    end else if (live_take) begin
      stream_first <= 1'b0;
      stream_last <= extrema[0][31:24];
    end
  end

  // number the candidates and fill the queue
  logic             next_hint_valid;
  logic             next_hint_fall;
  logic             next_loss_pending;
  logic             next_start_pending;
  logic [SEQ_W-1:0] next_seq;
  logic             drop;

  always_comb begin
    int count;
    next_hint_valid = hint_valid;
    next_hint_fall = hint_fall;
    next_loss_pending = loss_pending;
    next_start_pending = start_pending;
    next_seq = seq_next;
    drop = 1'b0;
    ins_valid = '0;
    ins_cand = '0;
    count = 0;
    for (int j = 0; j < 2; j++) begin
      if (s1_valid[j] && s1_cand[j]) begin
        if (!s1_catchup && q_count == 6'(QUEUE_DEPTH)) begin
          drop = 1'b1;
          next_loss_pending = 1'b1;
          next_hint_valid = 1'b0;
          next_start_pending = 1'b0;
        end else begin
          for (int n = 0; n < 2; n++) begin
            if (count == n) begin
              ins_valid[n] = 1'b1;
              ins_cand[n].block = (j == 0) ? s1_block : {s1_block[QBLOCK_W-1:1], 1'b1};
              ins_cand[n].seq = next_seq;
              ins_cand[n].prev_sample = s1_prev[j];
              ins_cand[n].hint_valid = next_hint_valid;
              ins_cand[n].hint_fall = next_hint_fall;
              ins_cand[n].after_loss = next_loss_pending;
              ins_cand[n].start = next_start_pending;
              ins_cand[n].catchup = s1_catchup;
            end
          end
          count = count + 1;
          next_seq = next_seq + 1'b1;
          next_hint_valid = 1'b0;
          next_loss_pending = 1'b0;
          next_start_pending = 1'b0;
        end
      end else if (s1_valid[j] && s1_arm[j]) begin
        next_hint_valid = 1'b1;
        next_hint_fall = s1_arm_fall[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hint_valid <= 1'b0;
      hint_fall <= 1'b0;
      loss_pending <= 1'b0;
      start_pending <= 1'b0;
      seq_next <= '0;
      loss_queue <= 1'b0;
    end else begin
      loss_queue <= drop | resume_skip;
      seq_next <= next_seq;
      loss_pending <= next_loss_pending | resume_skip;
      if (state == STOP && drained) begin
        hint_valid <= 1'b0;
        start_pending <= 1'b1;
      end else begin
        hint_valid <= next_hint_valid;
        hint_fall <= next_hint_fall;
        start_pending <= next_start_pending;
      end
    end
  end

  // stop, drain, load and resume
  assign drained = ~sd_valid & (s1_valid == 2'b00) & (q_count == 6'd0)
                 & (retire_seq == seq_next) & retire_empty;
  assign written_entries = blk_next[BLOCK_W-1:1];
  assign first_entry = (written_entries >= ENTRY_W'(CATCHUP_SPAN / 2)) ? written_entries - ENTRY_W'(CATCHUP_SPAN / 2) : '0;

  // clamp a resume that lies too far behind
  // A resume below first_entry would read extrema that are about to be
  // overwritten, so the scan starts at first_entry instead and the skipped
  // blocks count as one loss. Drops and skips never share a cycle, because a
  // drop needs a test result and a drain needs none.
  assign resume_far = stop_entry < first_entry;
  assign resume_skip = (state == STOP) & drained & cfg.enable & pend.enable & resume_far;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      cfg <= CFG_RESET;
      pend_valid <= 1'b0;
      scan_entry <= '0;
      live_next <= '0;
      stop_entry <= '0;
    end else begin
      if (cfg_load) begin
        pend_valid <= 1'b1;
        pend <= cfg_bundle;
      end

      case (state)
        IDLE: begin
          if (pend_valid) begin
            state <= STOP;
          end
        end

        SCAN: begin
          if (pend_valid) begin
            state <= STOP;
            stop_entry <= scan_entry;
          end else if (end_before) begin
            state <= HANDOVER;
            live_next <= scan_block[BLOCK_W-1:0];
          end else if (scan_issue) begin
            if (end_after) begin
              state <= HANDOVER;
              live_next <= scan_after[BLOCK_W-1:0];
            end else begin
              scan_entry <= scan_entry + 1'b1;
            end
          end
        end

        HANDOVER: begin
          if (pend_valid) begin
            state <= STOP;
            stop_entry <= live_next[BLOCK_W-1:1];
          end else begin
            state <= LIVE;
          end
        end

        LIVE: begin
          if (live_stop) begin
            state <= STOP;
            stop_entry <= live_next[BLOCK_W-1:1];
          end else if (live_take) begin
            live_next <= live_next + 1'b1;
          end
        end

        STOP: begin
          if (drained) begin
            cfg <= pend;
            if (!cfg_load) begin
              pend_valid <= 1'b0;
            end
            if (pend.enable) begin
              state <= SCAN;
              scan_entry <= (cfg.enable & ~resume_far) ? stop_entry : first_entry;
            end else begin
              state <= IDLE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // check that a scan never starts or resumes more than 960 blocks behind the write point
  // The distance counts from the write point of the deciding cycle, rounded down to an even block as the start rule rounds.
  resume_distance: assert property (@(posedge clk) disable iff (rst)
    (state == SCAN && $past(state) == STOP) |->
      ({$past(blk_next[BLOCK_W-1:1]), 1'b0} - {scan_entry, 1'b0}) <= BLOCK_W'(CATCHUP_SPAN));

  // check that an empty pipeline with every sequence retired leaves the queue empty
  // This makes the queue term of drained redundant, which is why removing it changes nothing at the ports.
  drained_queue: assert property (@(posedge clk) disable iff (rst)
    (~sd_valid && s1_valid == 2'b00 && retire_seq == seq_next && retire_empty) |-> q_count == 6'd0);

endmodule
