// ============================================================================
// gated_capture_tb.sv
// Batch stamps under either order of gated capture
// ============================================================================

`timescale 1ns / 1ps

module gated_capture_tb;

  import velour_pkg::*;

  localparam realtime CLK_PERIOD = 8.695ns;
  localparam int      STARTS     = 2;
  localparam int      BATCHES    = 3;
  localparam int      WAIT_LIMIT = 4000;

  logic               clk        = 1'b0;
  logic               rst_n      = 1'b0;
  logic               run        = 1'b0;
  logic               fifo_valid = 1'b0;
  logic [3:0]         fifo_data  = '0;
  logic               fifo_mark  = 1'b0;
  logic               fifo_pop;
  logic               batch_ready;
  logic [4*BATCH-1:0] batch_data;
  logic [31:0]        batch_stamp;
  logic               batch_pop  = 1'b0;
  logic [15:0]        lost;

  int sample   = 0;
  int gap      = 0;
  int failures = 0;
  bit stamps_only;

  always #(CLK_PERIOD / 2) clk = ~clk;

  batch_buffer dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .fifo_valid  (fifo_valid),
    .fifo_data   (fifo_data),
    .fifo_mark   (fifo_mark),
    .fifo_pop    (fifo_pop),
    .run         (run),
    .batch_ready (batch_ready),
    .batch_data  (batch_data),
    .batch_stamp (batch_stamp),
    .batch_pop   (batch_pop),
    .lost        (lost)
  );

  function automatic logic [3:0] sample_value(int n);
    return 4'(7 * n + 3);
  endfunction

  // --------------------------------------------------------------------------
  // Sample source
  // --------------------------------------------------------------------------

  // Like the FIFO's read side, the next entry can replace the popped one on
  // the pop edge itself, so samples also change on the edges that capture
  always_ff @(posedge clk) begin
    if (!run) begin
      fifo_valid <= 1'b0;
      sample     <= 0;
      gap        <= 0;
    end else if (fifo_valid && fifo_pop) begin
      sample     <= sample + 1;
      gap        <= $urandom_range(0, 3);
      fifo_valid <= 1'b0;
      if ($urandom_range(0, 1) == 0) begin
        fifo_valid <= 1'b1;
        fifo_data  <= sample_value(sample + 1);
        fifo_mark  <= 1'b0;
      end
    end else if (!fifo_valid) begin
      if (gap == 0) begin
        fifo_valid <= 1'b1;
        fifo_data  <= sample_value(sample);
        fifo_mark  <= (sample == 0);
      end else begin
        gap <= gap - 1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Batches of each start
  // --------------------------------------------------------------------------

  task automatic check_batch(int start, int index);
    int waited = 0;
    while (!batch_ready && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (!batch_ready) begin
      $display("FAIL start %0d batch %0d: not ready after %0d cycles", start, index, WAIT_LIMIT);
      failures++;
      return;
    end
    if (batch_stamp !== 32'(index)) begin
      $display("FAIL stamp: start %0d batch %0d stamped %0d", start, index, batch_stamp);
      failures++;
    end
    if (!stamps_only) begin
      for (int j = 0; j < BATCH; j++) begin
        if (batch_data[4*j +: 4] !== sample_value(BATCH * index + j)) begin
          $display("FAIL data: start %0d batch %0d sample %0d reads %h, expected %h", start, index, j,
                   batch_data[4*j +: 4], sample_value(BATCH * index + j));
          failures++;
          break;
        end
      end
    end
    batch_pop = 1'b1;
    @(negedge clk);
    batch_pop = 1'b0;
  endtask

  initial begin
    stamps_only = $test$plusargs("stamps_only");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int start = 0; start < STARTS; start++) begin
      repeat (4) @(negedge clk);
      run = 1'b1;
      for (int index = 0; index < BATCHES; index++) begin
        check_batch(start, index);
      end
      @(negedge clk);
      run = 1'b0;
    end
    if (failures == 0) begin
      $display("PASS all %0d starts of %0d batches%s", STARTS, BATCHES, stamps_only ? ", stamps only" : "");
    end else begin
      $error("%0d failures", failures);
    end
    $finish;
  end

endmodule
