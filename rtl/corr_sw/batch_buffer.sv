// ============================================================================
// batch_buffer.sv
// Ring of sample batches with stamps and drop count
// ============================================================================

module batch_buffer
  import velour_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  input  logic                 fifo_valid,
  input  logic [3:0]           fifo_data,
  input  logic                 fifo_mark,
  output logic                 fifo_pop,

  input  logic                 run,

  output logic                 batch_ready,
  output logic [4*BATCH-1:0]   batch_data,
  output logic [31:0]          batch_stamp,
  input  logic                 batch_pop,

  output logic [15:0]          lost
);

  localparam int SLOT_W  = $clog2(BATCH_SLOTS);
  localparam int COUNT_W = $clog2(BATCH_SLOTS + 1);
  localparam int INDEX_W = $clog2(BATCH);

  localparam logic [SLOT_W-1:0]  LAST_SLOT  = SLOT_W'(BATCH_SLOTS - 1);
  localparam logic [COUNT_W-1:0] ALL_SLOTS  = COUNT_W'(BATCH_SLOTS);
  localparam logic [INDEX_W-1:0] LAST_INDEX = INDEX_W'(BATCH - 1);
  localparam logic [15:0]        BATCH_LOST = 16'(BATCH);

  logic [4*BATCH-1:0] slot_data  [BATCH_SLOTS];
  logic [31:0]        slot_stamp [BATCH_SLOTS];

  logic               started;
  logic               dropping;
  logic [INDEX_W-1:0] fill_index;
  logic [SLOT_W-1:0]  fill_slot;
  logic [SLOT_W-1:0]  read_slot;
  logic [COUNT_W-1:0] count;
  logic [31:0]        fill_stamp;

  logic               take;
  logic               batch_first;
  logic               batch_last;
  logic               drop_sample;
  logic               complete;
  logic               release_slot;
  logic               slot_fill;
  logic [16:0]        lost_sum;

  logic [BATCH_SLOTS-1:0] slot_write;

  // --------------------------------------------------------------------------
  // Intake
  // --------------------------------------------------------------------------

  assign fifo_pop = fifo_valid;

  // Entries before the mark belong to the idle time and are discarded
  assign take         = fifo_valid && run && (started || fifo_mark);
  assign batch_first  = (fill_index == '0);
  assign batch_last   = (fill_index == LAST_INDEX);
  assign drop_sample  = batch_first ? (count == ALL_SLOTS) : dropping;
  assign complete     = take && batch_last && !drop_sample;
  assign release_slot = batch_pop && (count != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started    <= 1'b0;
      dropping   <= 1'b0;
      fill_index <= '0;
      fill_stamp <= '0;
    end else if (!run) begin
      started    <= 1'b0;
      dropping   <= 1'b0;
      fill_index <= '0;
      fill_stamp <= '0;
    end else if (take) begin
      started    <= 1'b1;
      dropping   <= drop_sample;
      fill_index <= fill_index + 1'b1;
      if (batch_last) begin
        fill_stamp <= fill_stamp + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot storage
  // --------------------------------------------------------------------------

  assign slot_fill = take && !drop_sample;

  always_comb begin
    for (int s = 0; s < BATCH_SLOTS; s++) begin
      slot_write[s] = slot_fill && (fill_slot == SLOT_W'(s));
    end
  end

  // Each slot shifts its samples in from the top, so after the 32nd write
  // sample j sits in bits 4j+3:4j. fill_stamp holds the batch's stamp for
  // the whole fill and steps only after the last write, so the stamp can be
  // taken on every write without its own enable.
  for (genvar s = 0; s < BATCH_SLOTS; s++) begin : g_slot
    logic               slot_clk;
    logic [4*BATCH-1:0] data;
    logic [31:0]        stamp;

    clock_gate u_gate (
      .enable      (slot_write[s]),
      .test_enable (test_enable),
      .clk         (clk),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        data  <= '0;
        stamp <= '0;
      end else begin
        data  <= {fifo_data, data[4*BATCH-1:4]};
        stamp <= fill_stamp;
      end
    end

    assign slot_data[s]  = data;
    assign slot_stamp[s] = stamp;
  end

  // --------------------------------------------------------------------------
  // Ring pointers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_slot <= '0;
      read_slot <= '0;
      count     <= '0;
    end else if (!run) begin
      fill_slot <= '0;
      read_slot <= '0;
      count     <= '0;
    end else begin
      if (complete) begin
        fill_slot <= (fill_slot == LAST_SLOT) ? '0 : fill_slot + 1'b1;
      end
      if (release_slot) begin
        read_slot <= (read_slot == LAST_SLOT) ? '0 : read_slot + 1'b1;
      end
      if (complete && !release_slot) begin
        count <= count + 1'b1;
      end else if (release_slot && !complete) begin
        count <= count - 1'b1;
      end
    end
  end

  assign batch_ready = (count != '0);

  always_comb begin
    batch_data  = slot_data[0];
    batch_stamp = slot_stamp[0];
    for (int s = 1; s < BATCH_SLOTS; s++) begin
      if (read_slot == SLOT_W'(s)) begin
        batch_data  = slot_data[s];
        batch_stamp = slot_stamp[s];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lost samples
  // --------------------------------------------------------------------------

  // A dropped batch is counted whole when its first sample arrives
  assign lost_sum = {1'b0, lost} + {1'b0, BATCH_LOST};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost <= '0;
    end else if (take && batch_first && drop_sample) begin
      lost <= lost_sum[16] ? 16'hFFFF : lost_sum[15:0];
    end
  end

endmodule
