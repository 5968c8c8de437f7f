// ============================================================================
// cs_bridge.sv
// Code-store access from pclk to the partition
// ============================================================================

module cs_bridge (
  // pclk side
  input  logic        pclk,
  input  logic        p_rst_n,
  input  logic        aon_rst_n,
  input  logic        start,
  input  logic        cancel,
  input  logic        write,
  input  logic [10:0] addr,
  input  logic [31:0] wdata,
  output logic        done,
  output logic [31:0] rdata,

  // clk side
  input  logic        clk,
  input  logic        c_rst_n,
  input  logic        ack_in,
  input  logic [31:0] rdata_in,
  output logic        cs_req,
  output logic        cs_we,
  output logic [10:0] cs_addr,
  output logic [31:0] cs_wdata
);

  logic pending;
  logic req;
  logic ack;
  logic ack_sync;
  logic req_sync;
  logic busy;

  // ==========================================================================
  // pclk side
  // ==========================================================================

  // The acknowledge synchronizer follows its source's reset, so presetn alone never
  // shows a stale low acknowledge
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

  // Issue and wait for the partition
  always_ff @(posedge clk or negedge c_rst_n) begin
    if (!c_rst_n) begin
      cs_req <= 1'b0;
      busy   <= 1'b0;
      ack    <= 1'b0;
    end else begin
      cs_req <= 1'b0;
      if (!req_sync) begin
        busy <= 1'b0;
        ack  <= 1'b0;
      end else if (busy) begin
        if (ack_in) begin
          busy <= 1'b0;
          ack  <= 1'b1;
        end
      end else if (!ack) begin
        cs_req <= 1'b1;
        busy   <= 1'b1;
      end
    end
  end

  // Request fields are held in pclk while req is up
  always_ff @(posedge clk or negedge c_rst_n) begin
    if (!c_rst_n) begin
      cs_we    <= 1'b0;
      cs_addr  <= '0;
      cs_wdata <= '0;
    end else if (req_sync && !busy && !ack) begin
      cs_we    <= write;
      cs_addr  <= addr;
      cs_wdata <= wdata;
    end
  end

  always_ff @(posedge clk or negedge c_rst_n) begin
    if (!c_rst_n) begin
      rdata <= '0;
    end else if (busy && ack_in) begin
      rdata <= rdata_in;
    end
  end

endmodule
