// ============================================================================
// sample_select.sv
// Round copy of the batch and per-cycle sample pick
// ============================================================================

module sample_select
  import velour_pkg::*;
(
  input  logic               clk,

  input  logic               take,
  input  logic [4*BATCH-1:0] batch_data,

  input  logic [4:0]         index,
  output logic [3:0]         sample
);

  logic [4*BATCH-1:0] round_batch;

  // The copy frees the batch buffer's head while slot 7 still replays its tail
  always_ff @(posedge clk) begin
    if (take) begin
      round_batch <= batch_data;
    end
  end

  assign sample = round_batch[4*index +: 4];

endmodule
