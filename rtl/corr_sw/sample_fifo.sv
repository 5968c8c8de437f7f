// ============================================================================
// sample_fifo.sv
// Sample crossing from sample_clk to clk
// ============================================================================

module sample_fifo (
  input  logic       sample_clk,
  input  logic       sample_rst_n,
  input  logic [1:0] sample_i,
  input  logic [1:0] sample_q,

  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,

  output logic       sample_ready,
  output logic       rd_valid,
  output logic [3:0] rd_data,
  output logic       rd_mark,
  input  logic       rd_pop
);

  localparam int DEPTH = 8;
  localparam int PTR_W = $clog2(DEPTH) + 1;

  logic [3:0]       sample_reg;
  logic             enable_sync;
  logic             mark_pending;
  logic [PTR_W-1:0] wr_bin;
  logic [PTR_W-1:0] wr_gray;
  logic [PTR_W-1:0] wr_bin_next;
  logic [PTR_W-1:0] rd_gray_sync;
  logic             full;
  logic             write;

  logic [4:0]       entries [DEPTH];

  logic [PTR_W-1:0] rd_bin;
  logic [PTR_W-1:0] rd_gray;
  logic [PTR_W-1:0] wr_gray_sync;
  logic [PTR_W-1:0] wr_gray_delay;
  logic [PTR_W-1:0] wr_gray_seen;
  logic [PTR_W-1:0] rd_bin_next;

  // --------------------------------------------------------------------------
  // Write side (sample_clk)
  // --------------------------------------------------------------------------

  always_ff @(posedge sample_clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      sample_reg <= 4'h0;
    end else begin
      sample_reg <= {sample_i, sample_q};
    end
  end

  sync_2ff #(
    .WIDTH (1)
  ) u_enable_sync (
    .clk   (sample_clk),
    .rst_n (sample_rst_n),
    .d     (enable),
    .q     (enable_sync)
  );

  sync_2ff #(
    .WIDTH (PTR_W)
  ) u_rd_gray_sync (
    .clk   (sample_clk),
    .rst_n (sample_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  assign wr_bin_next = wr_bin + 1'b1;
  assign full        = (wr_gray == {~rd_gray_sync[PTR_W-1:PTR_W-2], rd_gray_sync[PTR_W-3:0]});
  assign write       = enable_sync && !full;

  // The mark stays pending until an entry is actually written
  always_ff @(posedge sample_clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      mark_pending <= 1'b1;
    end else if (!enable_sync) begin
      mark_pending <= 1'b1;
    end else if (write) begin
      mark_pending <= 1'b0;
    end
  end

  always_ff @(posedge sample_clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // The entries have no reset, so that an entry being read when the sample
  // side enters reset keeps its value until the read side stops
  always_ff @(posedge sample_clk) begin
    if (write) begin
      entries[wr_bin[PTR_W-2:0]] <= {mark_pending, sample_reg};
    end
  end

  // --------------------------------------------------------------------------
  // Read side (clk)
  // --------------------------------------------------------------------------

  // Sample-side reset state
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sample_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sample_rst_n),
    .q     (sample_ready)
  );

  sync_2ff #(
    .WIDTH (PTR_W)
  ) u_wr_gray_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  // A sample-side reset clears the write pointer at once, which is no Gray
  // step. The pointer therefore trails sample_ready by two more stages, so
  // that sample_ready has fallen before any jumped value can reach the
  // compare, with up to one clk period of skew between the two crossings.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_gray_delay <= '0;
      wr_gray_seen  <= '0;
    end else begin
      wr_gray_delay <= wr_gray_sync;
      wr_gray_seen  <= wr_gray_delay;
    end
  end

  assign rd_valid    = sample_ready && (rd_gray != wr_gray_seen);
  assign rd_bin_next = rd_bin + 1'b1;

  // The read pointer is held at zero while the sample side is in reset. The
  // sample-side reset lasts at least one sample_clk period, longer than the
  // four clk edges this takes at most, so the write side leaves reset seeing
  // zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (!sample_ready) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_pop && rd_valid) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  assign rd_mark = entries[rd_bin[PTR_W-2:0]][4];
  assign rd_data = entries[rd_bin[PTR_W-2:0]][3:0];

endmodule
