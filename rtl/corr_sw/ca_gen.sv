// ============================================================================
// ca_gen.sv
// GPS C/A Gold code chip and register step
// ============================================================================

module ca_gen (
  input  logic [4:0] prn_index,
  input  logic [9:0] g1,
  input  logic [9:0] g2,
  output logic       chip,
  output logic [9:0] g1_next,
  output logic [9:0] g2_next
);

  logic [9:0] taps;

  function automatic logic [9:0] pair(input int first, input int second);
    pair = 10'(1 << (first - 1)) | 10'(1 << (second - 1));
  endfunction

  // G2 phase selectors per PRN, from IS-GPS-200, Navstar GPS Space
  // Segment/Navigation User Interfaces, Table 3-Ia. The octal value is the
  // table's first 10 chips, first chip in the most significant bit.
  always_comb begin
    case (prn_index)
      5'd0:    taps = pair(2, 6);   // PRN 1, 1440
      5'd1:    taps = pair(3, 7);   // PRN 2, 1620
      5'd2:    taps = pair(4, 8);   // PRN 3, 1710
      5'd3:    taps = pair(5, 9);   // PRN 4, 1744
      5'd4:    taps = pair(1, 9);   // PRN 5, 1133
      5'd5:    taps = pair(2, 10);  // PRN 6, 1455
      5'd6:    taps = pair(1, 8);   // PRN 7, 1131
      5'd7:    taps = pair(2, 9);   // PRN 8, 1454
      5'd8:    taps = pair(3, 10);  // PRN 9, 1626
      5'd9:    taps = pair(2, 3);   // PRN 10, 1504
      5'd10:   taps = pair(3, 4);   // PRN 11, 1642
      5'd11:   taps = pair(5, 6);   // PRN 12, 1750
      5'd12:   taps = pair(6, 7);   // PRN 13, 1764
      5'd13:   taps = pair(7, 8);   // PRN 14, 1772
      5'd14:   taps = pair(8, 9);   // PRN 15, 1775
      5'd15:   taps = pair(9, 10);  // PRN 16, 1776
      5'd16:   taps = pair(1, 4);   // PRN 17, 1156
      5'd17:   taps = pair(2, 5);   // PRN 18, 1467
      5'd18:   taps = pair(3, 6);   // PRN 19, 1633
      5'd19:   taps = pair(4, 7);   // PRN 20, 1715
      5'd20:   taps = pair(5, 8);   // PRN 21, 1746
      5'd21:   taps = pair(6, 9);   // PRN 22, 1763
      5'd22:   taps = pair(1, 3);   // PRN 23, 1063
      5'd23:   taps = pair(4, 6);   // PRN 24, 1706
      5'd24:   taps = pair(5, 7);   // PRN 25, 1743
      5'd25:   taps = pair(6, 8);   // PRN 26, 1761
      5'd26:   taps = pair(7, 9);   // PRN 27, 1770
      5'd27:   taps = pair(8, 10);  // PRN 28, 1774
      5'd28:   taps = pair(1, 6);   // PRN 29, 1127
      5'd29:   taps = pair(2, 7);   // PRN 30, 1453
      5'd30:   taps = pair(3, 8);   // PRN 31, 1625
      default: taps = pair(4, 9);   // PRN 32, 1712
    endcase
  end

  // Stage k is bit k-1
  assign chip    = g1[9] ^ (^(g2 & taps));
  assign g1_next = {g1[8:0], g1[2] ^ g1[9]};
  assign g2_next = {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]};

endmodule
