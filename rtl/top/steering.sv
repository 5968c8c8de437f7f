// ============================================================================
// steering.sv
// Active delay and Doppler registers, armed commit
// ============================================================================

module steering
  import velour_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       link_rst_n,
  input  logic                       test_enable,
  input  logic                       strobe,

  // Staging and arms from the register file (pclk)
  input  logic [CHANNELS-1:0]        arm_req,
  input  logic [CHANNELS-1:0][11:0]  stage_delay,
  input  logic [CHANNELS-1:0][31:0]  stage_doppler,
  output logic [CHANNELS-1:0]        arm_ack,

  output logic [CHANNELS-1:0][11:0]  active_delay,
  output logic [CHANNELS-1:0][31:0]  active_doppler
);

  logic [CHANNELS-1:0] arm_sync;
  logic [CHANNELS-1:0] take;

  sync_2ff #(
    .WIDTH (CHANNELS)
  ) u_arm_sync (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (arm_req),
    .q     (arm_sync)
  );

  // Staging is stable while its arm is up, so a whole channel is copied in one edge
  assign take = {CHANNELS{strobe}} & arm_sync & ~arm_ack;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel

    logic        active_clk;
    logic [11:0] delay;
    logic [31:0] doppler;

    // Active registers
    clock_gate u_gate (
      .enable      (take[c]),
      .test_enable (test_enable),
      .clk         (clk),
      .gclk        (active_clk)
    );

    always_ff @(posedge active_clk or negedge rst_n) begin
      if (!rst_n) begin
        delay   <= 12'(DELAY_MIN);
        doppler <= '0;
      end else begin
        delay   <= stage_delay[c];
        doppler <= stage_doppler[c];
      end
    end

    assign active_delay[c]   = delay;
    assign active_doppler[c] = doppler;

    // Four-phase acknowledge
    always_ff @(posedge clk or negedge link_rst_n) begin
      if (!link_rst_n) begin
        arm_ack[c] <= 1'b0;
      end else if (!arm_sync[c]) begin
        arm_ack[c] <= 1'b0;
      end else if (take[c]) begin
        arm_ack[c] <= 1'b1;
      end
    end

  end

endmodule
