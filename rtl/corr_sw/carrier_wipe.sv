// ============================================================================
// carrier_wipe.sv
// Carrier wipe-off of one sample by a 3-bit phase
// ============================================================================

module carrier_wipe (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              in_valid,
  input  logic [3:0]        sample,
  input  logic [2:0]        phase_idx,

  output logic              out_valid,
  output logic signed [4:0] w_i,
  output logic signed [4:0] w_q
);

  logic signed [4:0] s_i;
  logic signed [4:0] s_q;
  logic signed [4:0] cos_t;
  logic signed [4:0] sin_t;
  logic signed [4:0] next_i;
  logic signed [4:0] next_q;

  // Sample levels {sign, mag}
  always_comb begin
    case (sample[3:2])
      2'b00:   s_i = 5'sd1;
      2'b01:   s_i = 5'sd3;
      2'b10:   s_i = -5'sd1;
      default: s_i = -5'sd3;
    endcase
    case (sample[1:0])
      2'b00:   s_q = 5'sd1;
      2'b01:   s_q = 5'sd3;
      2'b10:   s_q = -5'sd1;
      default: s_q = -5'sd3;
    endcase
  end

  // Rotation table
  always_comb begin
    case (phase_idx)
      3'd0:    cos_t =  5'sd2;
      3'd1:    cos_t =  5'sd1;
      3'd2:    cos_t = -5'sd1;
      3'd3:    cos_t = -5'sd2;
      3'd4:    cos_t = -5'sd2;
      3'd5:    cos_t = -5'sd1;
      3'd6:    cos_t =  5'sd1;
      default: cos_t =  5'sd2;
    endcase
    case (phase_idx)
      3'd0:    sin_t =  5'sd1;
      3'd1:    sin_t =  5'sd2;
      3'd2:    sin_t =  5'sd2;
      3'd3:    sin_t =  5'sd1;
      3'd4:    sin_t = -5'sd1;
      3'd5:    sin_t = -5'sd2;
      3'd6:    sin_t = -5'sd2;
      default: sin_t = -5'sd1;
    endcase
  end

  assign next_i = s_i * cos_t + s_q * sin_t;
  assign next_q = s_q * cos_t - s_i * sin_t;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      w_i       <= '0;
      w_q       <= '0;
    end else begin
      out_valid <= in_valid;
      w_i       <= next_i;
      w_q       <= next_q;
    end
  end

endmodule
