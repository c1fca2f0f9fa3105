// Candidate queue

module trg_queue
  import trg_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic [1:0]          ins_valid,
  input  cand_t [1:0]         ins_cand,

  output logic [3:0]          head_valid,
  output cand_t [3:0]         head_cand,
  input  logic [3:0]          remove,

  output logic [5:0]          q_count
);

  localparam int DEPTH = QUEUE_DEPTH;

  cand_t [DEPTH-1:0] entry;
  logic  [DEPTH-1:0] occupied;

  // count the removals
  logic [1:0] removed;
  logic [1:0] inserted;

  always_comb begin
    removed = '0;
    for (int i = 0; i < 4; i++) begin
      removed = removed + {1'b0, remove[i]};
    end
  end

  assign inserted = {1'b0, ins_valid[0]} + {1'b0, ins_valid[1]};

  // find the source of each head position
  logic [1:0] head_shift [4];

  always_comb begin
    logic [2:0] kept;
    for (int i = 0; i < 4; i++) begin
      head_shift[i] = 2'd3;
    end
    kept = '0;
    for (int j = 0; j < 7; j++) begin
      if (j >= 4 || !remove[j]) begin
        for (int i = 0; i < 4; i++) begin
          if (kept == 3'(i) && j >= i && j - i < 4) begin
            head_shift[i] = 2'(j - i);
          end
        end
        kept = kept + 3'd1;
      end
    end
  end

  // shift out the removed entries
  cand_t [DEPTH-1:0] shifted;
  logic  [DEPTH-1:0] shifted_occupied;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic [1:0] shift;
      shift = (i < 4) ? head_shift[i] : removed;
      shifted[i] = entry[i];
      shifted_occupied[i] = 1'b0;
      for (int s = 0; s < 4; s++) begin
        if (shift == 2'(s) && i + s < DEPTH) begin
          shifted[i] = entry[i+s];
        end
      end
      for (int s = 0; s < 4; s++) begin
        if (removed == 2'(s) && i + s < DEPTH) begin
          shifted_occupied[i] = occupied[i+s];
        end
      end
    end
  end

  // append the new candidates behind the last occupied entry
  logic [DEPTH-1:0] first_free;
  logic [DEPTH-1:0] second_free;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        first_free[i] = ~shifted_occupied[0];
        second_free[i] = 1'b0;
      end else if (i == 1) begin
        first_free[i] = ~shifted_occupied[1] & shifted_occupied[0];
        second_free[i] = ~shifted_occupied[0];
      end else begin
        first_free[i] = ~shifted_occupied[i] & shifted_occupied[i-1];
        second_free[i] = ~shifted_occupied[i-1] & shifted_occupied[i-2];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (first_free[i]) begin
        entry[i] <= ins_cand[0];
      end else if (second_free[i]) begin
        entry[i] <= ins_cand[1];
      end else begin
        entry[i] <= shifted[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      occupied <= '0;
      q_count <= '0;
    end else begin
      occupied <= shifted_occupied | (first_free & {DEPTH{ins_valid[0]}}) | (second_free & {DEPTH{ins_valid[1]}});
      q_count <= q_count - {4'd0, removed} + {4'd0, inserted};
    end
  end

  // show the oldest four
  assign head_valid = occupied[3:0];
  assign head_cand = entry[3:0];

endmodule
