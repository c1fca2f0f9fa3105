// Sample ingest and write schedule

module trg_ingest
  import trg_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 smp_valid,
  input  logic [127:0]         smp_data,

  output logic                 wr_valid,
  output logic [2:0]           wr_bank,
  output logic [7:0]           wr_addr,
  output logic [127:0]         wr_data,
  output logic [43:0]          word_count,
  output logic                 excl_valid,
  output logic [1:0]           excl_pair,

  output logic                 blk_valid,
  output logic [31:0]          blk_extrema,
  output logic [BLOCK_W-1:0]   blk_next,
  output logic                 blk_ending,

  input  logic                 xr_valid,
  input  logic                 xr_macro,
  output logic                 ent_pending,
  output logic                 ent_held,
  output logic [BLOCK_W-2:0]   ent_entry,
  output logic [63:0]          ent_data,
  output logic                 xw_valid,
  output logic                 xw_macro,
  output logic [7:0]           xw_addr,
  output logic [63:0]          xw_data,

  output logic                 origin
);

  // register the sample bus
  logic         in_valid;
  logic         in_first;
  logic [127:0] in_data;
  logic         started;
  logic [2:0]   pin_word;

  always_ff @(posedge clk) begin
    in_data <= smp_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      started <= 1'b0;
      pin_word <= '0;
    end else begin
      in_valid <= smp_valid;
      in_first <= smp_valid & ~started;
      if (smp_valid) begin
        started <= 1'b1;
        pin_word <= pin_word + 3'd1;
      end
    end
  end

  // count the words ahead of the input register
  always_ff @(posedge clk) begin
    if (rst) begin
      word_count <= '0;
    end else if (in_valid) begin
      word_count <= word_count + 44'd1;
    end
  end

  // place the registered word in the ring
  assign wr_valid = in_valid;
  assign wr_bank = word_count[2:0];
  assign wr_addr = word_count[10:3];
  assign wr_data = in_data;

  // flag the pair written at the next read
  // The ring writes a word three cycles after the input register takes it,
  // at the SRAM edge of a read granted now, so its pair is excluded only
  // while that word is valid. Two flops of its own copy in_valid and
  // word_count[2:1], to keep the arbiter's loop short.
  always_ff @(posedge clk) begin
    if (rst) begin
      excl_valid <= 1'b0;
      excl_pair <= '0;
    end else begin
      excl_valid <= smp_valid;
      excl_pair <= pin_word[2:1];
    end
  end

  // flag the count origin
  always_ff @(posedge clk) begin
    if (rst) begin
      origin <= 1'b0;
    end else begin
      origin <= in_valid & in_first;
    end
  end

  // reduce each half word
  logic [7:0] sample [16];
  logic [7:0] pair_min [8];
  logic [7:0] pair_max [8];
  logic [7:0] quad_min [4];
  logic [7:0] quad_max [4];
  logic [7:0] half_min [2];
  logic [7:0] half_max [2];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      sample[i] = in_data[8*i +: 8];
    end
    for (int i = 0; i < 8; i++) begin
      if (sample[2*i] < sample[2*i+1]) begin
        pair_min[i] = sample[2*i];
        pair_max[i] = sample[2*i+1];
      end else begin
        pair_min[i] = sample[2*i+1];
        pair_max[i] = sample[2*i];
      end
    end
    for (int i = 0; i < 4; i++) begin
      quad_min[i] = (pair_min[2*i] < pair_min[2*i+1]) ? pair_min[2*i] : pair_min[2*i+1];
      quad_max[i] = (pair_max[2*i] > pair_max[2*i+1]) ? pair_max[2*i] : pair_max[2*i+1];
    end
    for (int i = 0; i < 2; i++) begin
      half_min[i] = (quad_min[2*i] < quad_min[2*i+1]) ? quad_min[2*i] : quad_min[2*i+1];
      half_max[i] = (quad_max[2*i] > quad_max[2*i+1]) ? quad_max[2*i] : quad_max[2*i+1];
    end
  end

  // register the word extrema
  logic       a_valid;
  logic       a_odd;
  logic       a_block_odd;
  logic [7:0] a_min [2];
  logic [7:0] a_max [2];
  logic [7:0] a_first;
  logic [7:0] a_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_odd <= word_count[0];
    a_block_odd <= word_count[1];
    a_min <= half_min;
    a_max <= half_max;
    a_first <= sample[0];
    a_last <= sample[15];
  end

  assign blk_ending = a_valid & a_odd;

  // combine the two words of a block
  logic [7:0] even_min;
  logic [7:0] even_max;
  logic [7:0] even_first;
  logic [7:0] word_min;
  logic [7:0] word_max;
  logic [7:0] block_min;
  logic [7:0] block_max;
  logic [31:0] block_extrema;

  assign word_min = (a_min[0] < a_min[1]) ? a_min[0] : a_min[1];
  assign word_max = (a_max[0] > a_max[1]) ? a_max[0] : a_max[1];
  assign block_min = (even_min < word_min) ? even_min : word_min;
  assign block_max = (even_max > word_max) ? even_max : word_max;
  assign block_extrema = {a_last, even_first, block_max, block_min};

  always_ff @(posedge clk) begin
    if (a_valid & ~a_odd) begin
      even_min <= word_min;
      even_max <= word_max;
      even_first <= a_first;
    end
  end

  // present each block
  always_ff @(posedge clk) begin
    if (rst) begin
      blk_valid <= 1'b0;
      blk_next <= '0;
    end else begin
      blk_valid <= blk_ending;
      if (blk_ending) begin
        blk_next <= blk_next + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (blk_ending) begin
      blk_extrema <= block_extrema;
    end
  end

  // write each extrema entry
  // The writer gives the macro to a scan read for one cycle at most. The scan
  // alternates macros, so it never meets the same macro in the next cycle.
  logic write_go;

  assign write_go = ent_held | ~(xr_valid & (xr_macro == ent_entry[0]));
  assign xw_valid = ent_pending & write_go;
  assign xw_macro = ent_entry[0];
  assign xw_addr = ent_entry[8:1];
  assign xw_data = ent_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      ent_pending <= 1'b0;
      ent_held <= 1'b0;
    end else if (blk_ending & a_block_odd) begin
      ent_pending <= 1'b1;
      ent_held <= 1'b0;
    end else if (ent_pending) begin
      ent_pending <= ~write_go;
      ent_held <= ~write_go;
    end
  end

  always_ff @(posedge clk) begin
    if (blk_ending & a_block_odd) begin
      ent_entry <= blk_next[BLOCK_W-1:1];
      ent_data <= {block_extrema, blk_extrema};
    end
  end

endmodule
