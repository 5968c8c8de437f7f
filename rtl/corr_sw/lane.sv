// ============================================================================
// lane.sv
// One lag lane with saturating I and Q accumulators
// ============================================================================

module lane #(
  parameter bit BYPASS = 1'b0
) (
  input  logic              clk,
  input  logic              tap_clk,
  input  logic              acc_clk,
  input  logic              shadow_clk,

  input  logic signed [4:0] w_i,
  input  logic signed [4:0] w_q,

  input  logic [1:0]        tap_in,
  input  logic [1:0]        shadow_tap_in,
  input  logic              shadow_tap_load,
  input  logic              tap_swap,
  input  logic              tap_shift,

  input  logic              exchange,
  input  logic              zero_start,

  input  logic              shadow_shift,
  input  logic [31:0]       shadow_in,
  input  logic [31:0]       bypass_value,

  output logic [1:0]        tap,
  output logic [31:0]       shadow
);

  logic [1:0]        shadow_tap;
  logic signed [15:0] acc_i;
  logic signed [15:0] acc_q;

  logic [31:0]        start_value;
  logic signed [15:0] base_i;
  logic signed [15:0] base_q;
  logic signed [5:0]  product_i;
  logic signed [5:0]  product_q;
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic signed [15:0] next_i;
  logic signed [15:0] next_q;

  // --------------------------------------------------------------------------
  // Replica taps
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (shadow_tap_load) begin
      shadow_tap <= shadow_tap_in;
    end
  end

  always_ff @(posedge tap_clk) begin
    if (tap_swap) begin
      tap <= shadow_tap;
    end else if (tap_shift) begin
      tap <= tap_in;
    end
  end

  // --------------------------------------------------------------------------
  // Accumulate
  // --------------------------------------------------------------------------

  // The last pair starts from the store's read register, its shadow is one reload short
  assign start_value = BYPASS ? bypass_value : shadow;

  always_comb begin
    if (!exchange) begin
      base_i = acc_i;
      base_q = acc_q;
    end else if (zero_start) begin
      base_i = '0;
      base_q = '0;
    end else begin
      base_i = start_value[31:16];
      base_q = start_value[15:0];
    end
  end

  always_comb begin
    if (!tap[0]) begin
      product_i = '0;
      product_q = '0;
    end else if (tap[1]) begin
      product_i = -6'(w_i);
      product_q = -6'(w_q);
    end else begin
      product_i = 6'(w_i);
      product_q = 6'(w_q);
    end
  end

  assign sum_i = 17'(base_i) + 17'(product_i);
  assign sum_q = 17'(base_q) + 17'(product_q);

  always_comb begin
    if (sum_i[16] != sum_i[15]) begin
      next_i = sum_i[16] ? 16'sh8000 : 16'sh7FFF;
    end else begin
      next_i = sum_i[15:0];
    end
    if (sum_q[16] != sum_q[15]) begin
      next_q = sum_q[16] ? 16'sh8000 : 16'sh7FFF;
    end else begin
      next_q = sum_q[15:0];
    end
  end

  always_ff @(posedge acc_clk) begin
    acc_i <= next_i;
    acc_q <= next_q;
  end

  // --------------------------------------------------------------------------
  // Shadow
  // --------------------------------------------------------------------------

  always_ff @(posedge shadow_clk) begin
    if (exchange) begin
      shadow <= {acc_i, acc_q};
    end else if (shadow_shift) begin
      shadow <= shadow_in;
    end
  end

endmodule
