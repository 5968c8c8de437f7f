// ============================================================================
// status_snapshot.sv
// Status counter reads from pclk into clk
// ============================================================================

module status_snapshot (
  // pclk side
  input  logic        pclk,
  input  logic        p_rst_n,
  input  logic        aon_rst_n,
  input  logic        start,
  input  logic        cancel,
  input  logic [2:0]  select,
  output logic        done,
  output logic [31:0] data,

  // clk side
  input  logic        clk,
  input  logic        c_rst_n,
  input  logic [15:0] lost,
  input  logic [31:0] dropped,
  input  logic [31:0] discarded,
  input  logic [31:0] stamp,
  input  logic [9:0]  phase,
  input  logic [31:0] busy,
  input  logic [31:0] batches
);

  logic        pending;
  logic        req;
  logic        ack;
  logic        ack_sync;
  logic        req_sync;
  logic [31:0] value;

  // ==========================================================================
  // pclk side
  // ==========================================================================

  sync_2ff u_ack_sync (
    .clk   (pclk),
    .rst_n (aon_rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  always_ff @(posedge pclk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      pending <= 1'b0;
      req     <= 1'b0;
    end else if (cancel) begin
      pending <= 1'b0;
      req     <= 1'b0;
    end else if (req) begin
      if (ack_sync) begin
        req <= 1'b0;
      end
    end else if ((start || pending) && !ack_sync) begin
      pending <= 1'b0;
      req     <= 1'b1;
    end else if (start) begin
      pending <= 1'b1;
    end
  end

  assign done = req & ack_sync & ~cancel;

  // ==========================================================================
  // clk side
  // ==========================================================================

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (c_rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // select is held in pclk while req is up
  always_comb begin
    case (select)
      3'd0:    value = {16'h0, lost};
      3'd1:    value = dropped;
      3'd2:    value = discarded;
      3'd3:    value = stamp;
      3'd4:    value = {22'h0, phase};
      3'd5:    value = busy;
      3'd6:    value = batches;
      default: value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge c_rst_n) begin
    if (!c_rst_n) begin
      ack  <= 1'b0;
      data <= '0;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end else if (!ack) begin
      ack  <= 1'b1;
      data <= value;
    end
  end

endmodule
