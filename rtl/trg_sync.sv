// Two-flop synchronizer

module trg_sync #(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  // Instantiate the stages as cells so that synthesis can neither merge nor
  // retime them. Each stage is a QN flop, so the second one restores the
  // polarity. The first stage feeds only the second, with no logic between,
  // to give it the full period to resolve ("n Ways to Fool Your
  // Synchronizer", section on synchronizer design; "Can Metastable States be
  // Trapped?", conclusions).
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    logic first_n;

    DFFHQNx1_ASAP7_75t_R u_first (
      .CLK(clk),
      .D(async_in[bit_index]),
      .QN(first_n)
    );

    DFFHQNx1_ASAP7_75t_R u_second (
      .CLK(clk),
      .D(first_n),
      .QN(sync_out[bit_index])
    );
  end

endmodule
