// Bench types and trigger model

`timescale 1ns/1ps

package trg_bench_pkg;

  typedef struct packed {
    logic enable;
    logic rise_en;
    logic fall_en;
    logic [7:0] level;
    logic [7:0] hyst;
    logic [23:0] holdoff;
  } bench_cfg_t;

  localparam bench_cfg_t RESET_CFG = '{
    enable: 1'b0,
    rise_en: 1'b1,
    fall_en: 1'b0,
    level: 8'h80,
    hyst: 8'h04,
    holdoff: 24'd0
  };

  // register offsets
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_LEVEL = 12'h004;
  localparam logic [11:0] REG_HOLDOFF = 12'h008;
  localparam logic [11:0] REG_COMMIT = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_EVENT_COUNT = 12'h014;
  localparam logic [11:0] REG_LOSS_COUNT = 12'h018;

  // event word fields
  localparam int BIT_RISE = 54;
  localparam int BIT_FALL = 55;
  localparam int BIT_CATCHUP = 56;
  localparam int BIT_LOSS = 57;

  // Build an event word from the straddling pair
  // A crossing that lands exactly on s(i) is reported as sample i with
  // fraction zero, every other one as s(i-1) plus floor(64 n / d).
  function automatic logic [63:0] event_word(longint fire, bit falling, int previous, int current, int level);
    int numerator;
    int difference;
    longint count;
    int fraction;
    logic [63:0] word;
    if (falling) begin
      difference = previous - current;
      numerator = previous - level;
    end else begin
      difference = current - previous;
      numerator = level - previous;
    end
    if (numerator == difference) begin
      count = fire;
      fraction = 0;
    end else begin
      count = fire - 1;
      fraction = (64 * numerator) / difference;
    end
    word = '0;
    word[47:0] = count[47:0];
    word[53:48] = fraction[5:0];
    word[BIT_RISE] = !falling;
    word[BIT_FALL] = falling;
    return word;
  endfunction

  // Trigger machines over a stored record
  class trigger_model;
    byte unsigned sample[$];
    bit rise_armed;
    bit fall_armed;
    longint fired_at[$];
    logic [63:0] fired_word[$];

    function void disarm();
      rise_armed = 1'b0;
      fall_armed = 1'b0;
    endfunction

    // Run both machines over one block and list every firing
    function void run_block(bench_cfg_t cfg, longint block);
      int level;
      int hyst;
      int value;
      longint index;
      level = int'(cfg.level);
      hyst = int'(cfg.hyst);
      fired_at.delete();
      fired_word.delete();
      for (int k = 0; k < 32; k++) begin
        index = block * 32 + longint'(k);
        value = int'(sample[index]);
        if (cfg.rise_en) begin
          if (rise_armed && value >= level) begin
            fired_at.push_back(index);
            fired_word.push_back(event_word(index, 1'b0, int'(sample[index-1]), value, level));
            rise_armed = 1'b0;
          end else if (value < level - hyst) begin
            rise_armed = 1'b1;
          end
        end
        if (cfg.fall_en) begin
          if (fall_armed && value <= level) begin
            fired_at.push_back(index);
            fired_word.push_back(event_word(index, 1'b1, int'(sample[index-1]), value, level));
            fall_armed = 1'b0;
          end else if (value > level + hyst) begin
            fall_armed = 1'b1;
          end
        end
      end
    endfunction
  endclass

endpackage
