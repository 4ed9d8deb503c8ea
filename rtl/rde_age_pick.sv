module rde_age_pick #(
  parameter int CANDIDATES = 9,
  parameter int STAMP_BITS = 16
) (
  input  logic [CANDIDATES-1:0] candidate_valid,
  input  logic [CANDIDATES-1:0][STAMP_BITS-1:0] candidate_stamp,
  output logic [CANDIDATES-1:0] winner
);

  // pairwise older-than, one subtractor per pair
  // equal stamps go to the higher index, so the result stays one-hot
  logic [CANDIDATES-1:0][CANDIDATES-1:0] beats;

  always_comb begin
    beats = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      for (int j = i + 1; j < CANDIDATES; j++) begin
        logic [STAMP_BITS-1:0] difference;
        difference = candidate_stamp[i] - candidate_stamp[j];
        beats[i][j] = difference[STAMP_BITS-1];
        beats[j][i] = !difference[STAMP_BITS-1];
      end
    end
  end

  // a candidate wins when it beats every other valid candidate
  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      logic clear;
      clear = candidate_valid[i];
      for (int j = 0; j < CANDIDATES; j++) begin
        if (j != i)
          clear = clear & (!candidate_valid[j] | beats[i][j]);
      end
      winner[i] = clear;
    end
  end

endmodule
