// ============================================================================
// epoch_timebase.sv
// Epoch counter, strobe and epoch length commit
// ============================================================================

module epoch_timebase
  import velour_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_rst_n,

  // Length commit from the register file (pclk)
  input  logic        commit_req,
  input  logic [31:0] epoch_cycles,
  output logic        commit_ack,

  output logic        strobe,
  output logic        early_strobe
);

  logic        commit_req_sync;
  logic [31:0] last_count;
  logic [31:0] remaining;
  logic        wrap;
  logic        early;
  logic        commit_take;

  sync_2ff u_commit_sync (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (commit_req),
    .q     (commit_req_sync)
  );

  // Down counter: compares against constants, so the wrap is not a long path
  assign wrap  = (remaining == 32'd0);

  // The partition's copy leaves two cycles early and crosses two boundary
  // registers, so the partition sees the strobe in the same cycle as the port
  assign early = (remaining == 32'd2);

  // epoch_cycles is held by the register file while the request is up. The
  // new length is taken two cycles ahead of the strobe and counts from it
  assign commit_take = commit_req_sync & ~commit_ack & early;

  // Cycle counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining    <= 32'(FLIGHT_EPOCH_CYCLES - 1);
      strobe       <= 1'b0;
      early_strobe <= 1'b0;
    end else begin
      strobe       <= wrap;
      early_strobe <= early;
      if (wrap) begin
        remaining <= last_count;
      end else begin
        remaining <= remaining - 32'd1;
      end
    end
  end

  // Committed length, kept as its last count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_count <= 32'(FLIGHT_EPOCH_CYCLES - 1);
    end else if (commit_take) begin
      last_count <= epoch_cycles - 32'd1;
    end
  end

  // Four-phase acknowledge
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      commit_ack <= 1'b0;
    end else if (!commit_req_sync) begin
      commit_ack <= 1'b0;
    end else if (commit_take) begin
      commit_ack <= 1'b1;
    end
  end

endmodule
