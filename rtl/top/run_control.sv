// ============================================================================
// run_control.sv
// ctl_run and ctl_epoch boundary registers, idle status
// ============================================================================

module run_control (
  input  logic clk,
  input  logic rst_n,
  input  logic link_rst_n,

  input  logic run_req,
  input  logic strobe,
  input  logic stopped,

  output logic run_sync,
  output logic ctl_run,
  output logic ctl_epoch,
  output logic start,
  output logic idle
);

  // ctl_stopped must have answered a ctl_run change before idle is trusted again
  localparam logic [3:0] SETTLE_CYCLES = 4'd15;

  logic [3:0] settle;
  logic       settled;

  sync_2ff u_run_sync (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (run_req),
    .q     (run_sync)
  );

  assign start   = run_sync & ~ctl_run;
  assign settled = (settle == SETTLE_CYCLES);

  // Boundary registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_run   <= 1'b0;
      ctl_epoch <= 1'b0;
    end else begin
      ctl_run   <= run_sync;
      ctl_epoch <= strobe;
    end
  end

  // Settling time after a run change
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= SETTLE_CYCLES;
    end else if (run_sync != ctl_run) begin
      settle <= '0;
    end else if (!settled) begin
      settle <= settle + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= stopped & ~run_sync & ~ctl_run & settled;
    end
  end

endmodule
