// ============================================================================
// isolation.sv
// Partition output clamps and their boundary registers
// ============================================================================

module isolation (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Clamp request from the power sequencer (pclk), 1 = engage
  input  logic        clamp_req,
  output logic        clamp_engaged,

  // Partition outputs
  input  logic [6:0]  sw_scan_out,
  input  logic        sw_cfg_req,
  input  logic [5:0]  sw_cfg_addr,
  input  logic        sw_ctl_stopped,
  input  logic        sw_cs_ack,
  input  logic [31:0] sw_cs_rdata,
  input  logic        sw_dump_valid,
  input  logic [2:0]  sw_dump_ch,
  input  logic [5:0]  sw_dump_lag,
  input  logic [31:0] sw_dump_power,
  input  logic        sw_dump_first,
  input  logic        sw_dump_last,
  input  logic        sw_dump_partial,
  input  logic [31:0] sw_dump_stamp,
  input  logic [15:0] sw_sts_lost,
  input  logic [31:0] sw_sts_stamp,
  input  logic [9:0]  sw_sts_phase,
  input  logic [31:0] sw_sts_busy,
  input  logic [31:0] sw_sts_batches,

  // Clamped, and registered except scan
  output logic [6:0]  scan_out,
  output logic        cfg_req,
  output logic [5:0]  cfg_addr,
  output logic        ctl_stopped,
  output logic        cs_ack,
  output logic [31:0] cs_rdata,
  output logic        dump_valid,
  output logic [2:0]  dump_ch,
  output logic [5:0]  dump_lag,
  output logic [31:0] dump_power,
  output logic        dump_first,
  output logic        dump_last,
  output logic        dump_partial,
  output logic [31:0] dump_stamp,
  output logic [15:0] sts_lost,
  output logic [31:0] sts_stamp,
  output logic [9:0]  sts_phase,
  output logic [31:0] sts_busy,
  output logic [31:0] sts_batches
);

  localparam int DATA_WIDTH = 1 + 6 + 1 + 32 + 1 + 3 + 6 + 32 + 1 + 1 + 1 + 32
                            + 16 + 32 + 10 + 32 + 32;

  logic                  clamp_sync;
  logic                  clamp;
  logic [DATA_WIDTH-1:0] raw;
  logic [DATA_WIDTH-1:0] held;
  logic                  stopped_held;
  logic [39:0]           held_access;
  logic                  held_dump_valid;
  logic [75:0]           held_dump;
  logic [121:0]          held_status;

  // ==========================================================================
  // Clamp enable
  // ==========================================================================

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_clamp_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (clamp_req),
    .q     (clamp_sync)
  );

  // Only rst_n engages the clamps asynchronously, and it resets every receiver too
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamp_engaged <= 1'b1;
    end else begin
      clamp_engaged <= clamp_sync;
    end
  end

  assign clamp = clamp_engaged & ~test_mode;

  // ==========================================================================
  // Clamps
  // ==========================================================================

  assign raw = {sw_cfg_req, sw_cfg_addr, sw_cs_ack, sw_cs_rdata,
                sw_dump_valid, sw_dump_ch, sw_dump_lag, sw_dump_power,
                sw_dump_first, sw_dump_last, sw_dump_partial, sw_dump_stamp,
                sw_sts_lost, sw_sts_stamp, sw_sts_phase, sw_sts_busy, sw_sts_batches};

  iso_and #(
    .WIDTH (DATA_WIDTH)
  ) u_iso_data (
    .in    (raw),
    .clamp (clamp),
    .out   (held)
  );

  iso_or #(
    .WIDTH (1)
  ) u_iso_stopped (
    .in    (sw_ctl_stopped),
    .clamp (clamp),
    .out   (stopped_held)
  );

  iso_and #(
    .WIDTH (7)
  ) u_iso_scan (
    .in    (sw_scan_out),
    .clamp (clamp),
    .out   (scan_out)
  );

  // ==========================================================================
  // Boundary registers
  // ==========================================================================

  assign {held_access, held_dump_valid, held_dump, held_status} = held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_stopped <= 1'b1;
      {cfg_req, cfg_addr, cs_ack, cs_rdata} <= '0;
      dump_valid <= 1'b0;
      {sts_lost, sts_stamp, sts_phase, sts_busy, sts_batches} <= '0;
    end else begin
      ctl_stopped <= stopped_held;
      {cfg_req, cfg_addr, cs_ack, cs_rdata} <= held_access;
      dump_valid <= held_dump_valid;
      {sts_lost, sts_stamp, sts_phase, sts_busy, sts_batches} <= held_status;
    end
  end

  // Dump data is taken only with its valid. The partition's dump registers
  // have no reset, so after a power-up they hold unknown values until the
  // first dump, which must not reach the always-on side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {dump_ch, dump_lag, dump_power, dump_first, dump_last, dump_partial, dump_stamp} <= '0;
    end else if (held_dump_valid) begin
      {dump_ch, dump_lag, dump_power, dump_first, dump_last, dump_partial, dump_stamp} <= held_dump;
    end
  end

endmodule
