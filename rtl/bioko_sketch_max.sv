module bioko_sketch_max #(
  parameter int COUNT = 3
) (
  input  logic [32*COUNT-1:0] values,
  output logic [31:0]         maximum
);

  // one comparator per pair, then a one-hot select; on a tie the lower index
  // wins, so exactly one input is picked
  logic [COUNT-1:0][COUNT-1:0] at_least;
  logic [COUNT-1:0]            wins;

  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      for (int j = 0; j < COUNT; j++) begin
        if (j > i) begin
          at_least[i][j] = values[32*i +: 32] >= values[32*j +: 32];
        end else begin
          at_least[i][j] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      wins[i] = 1'b1;
      for (int j = 0; j < COUNT; j++) begin
        if (j < i) begin
          wins[i] = wins[i] & ~at_least[j][i];
        end else if (j > i) begin
          wins[i] = wins[i] & at_least[i][j];
        end
      end
    end
  end

  always_comb begin
    maximum = '0;
    for (int i = 0; i < COUNT; i++) begin
      maximum = maximum | (wins[i] ? values[32*i +: 32] : '0);
    end
  end

endmodule
