// Finest fixed-ratio step of a write request that fits one sector.
module rfc_rate_fixed_choice
  import rfc_pkg::*;
(
  input  logic [2*CANDIDATES-1:0] sectors,
  input  logic [4*CANDIDATES-1:0] errors,
  output logic [2:0]              candidate,
  output logic [3:0]              units,
  output logic [1:0]              candidate_sectors
);

  always_comb begin
    candidate = 3'(CAND_CLAMPED);
    for (int c = 4; c >= 1; c--) begin
      if (sectors[2*c +: 2] == 2'd1) begin
        candidate = 3'(c);
      end
    end
  end

  always_comb begin
    units = 4'd0;
    candidate_sectors = 2'd0;
    for (int c = 1; c < CANDIDATES; c++) begin
      if (candidate == 3'(c)) begin
        units = errors[4*c +: 4];
        candidate_sectors = sectors[2*c +: 2];
      end
    end
  end

endmodule
