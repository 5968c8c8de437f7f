// ============================================================================
// config_port.sv
// Answers the partition's channel config requests
// ============================================================================

module config_port
  import velour_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,

  // Request, already registered after the clamps
  input  logic                       req,
  input  logic [5:0]                 addr,

  // Static fields (pclk, written only while idle) are read only while ctl_run is up
  input  logic                       run,
  input  logic [CHANNELS-1:0][31:0]  ch_cfg,
  input  logic [CHANNELS-1:0][31:0]  code_rate,
  input  logic [CHANNELS-1:0][31:0]  code_phase,
  input  logic [CHANNELS-1:0][31:0]  ca_state,
  input  logic [CHANNELS-1:0][31:0]  carr_phase,
  input  logic [CHANNELS-1:0][11:0]  active_delay,
  input  logic [CHANNELS-1:0][31:0]  active_doppler,

  output logic                       rvalid,
  output logic [31:0]                rdata
);

  logic [2:0]       channel;
  logic [2:0]       field;
  logic [7:0][31:0] by_field;
  logic [31:0]      word;
  logic             rdata_clk;

  assign channel = addr[5:3];
  assign field   = addr[2:0];

  // Channel select per field, then field select
  assign by_field[0] = run ? ch_cfg[channel]     : '0;
  assign by_field[1] = run ? code_rate[channel]  : '0;
  assign by_field[2] = run ? code_phase[channel] : '0;
  assign by_field[3] = run ? ca_state[channel]   : '0;
  assign by_field[4] = run ? carr_phase[channel] : '0;
  assign by_field[5] = {20'h0, active_delay[channel]};
  assign by_field[6] = active_doppler[channel];
  assign by_field[7] = '0;

  assign word = by_field[field];

  // Output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rvalid <= 1'b0;
    end else begin
      rvalid <= req;
    end
  end

  clock_gate u_rdata_gate (
    .enable      (req),
    .test_enable (test_enable),
    .clk         (clk),
    .gclk        (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= word;
    end
  end

endmodule
