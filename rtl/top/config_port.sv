// ============================================================================
// config_port.sv
// Answers the partition's channel config requests
// ============================================================================

module config_port
  import velour_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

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

  logic [2:0]  channel;
  logic [2:0]  field;
  logic [31:0] static_word;
  logic [31:0] word;

  assign channel = addr[5:3];
  assign field   = addr[2:0];

  // Field select
  always_comb begin
    case (field)
      3'd0:    static_word = ch_cfg[channel];
      3'd1:    static_word = code_rate[channel];
      3'd2:    static_word = code_phase[channel];
      3'd3:    static_word = ca_state[channel];
      3'd4:    static_word = carr_phase[channel];
      default: static_word = '0;
    endcase
  end

  always_comb begin
    case (field)
      3'd5:    word = {20'h0, active_delay[channel]};
      3'd6:    word = active_doppler[channel];
      3'd7:    word = '0;
      default: word = run ? static_word : '0;
    endcase
  end

  // Output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rvalid <= 1'b0;
      rdata  <= '0;
    end else begin
      rvalid <= req;
      if (req) begin
        rdata <= word;
      end
    end
  end

endmodule
