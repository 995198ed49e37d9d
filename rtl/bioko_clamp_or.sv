// isolation clamp to 1: data passes while block is low
module bioko_clamp_or #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] data_in,
  input  logic             block,
  output logic [WIDTH-1:0] data_out
);

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    OR2x2_ASAP7_75t_R u_clamp (
      .A (data_in[bit_index]),
      .B (block),
      .Y (data_out[bit_index])
    );
  end

endmodule
