// ============================================================================
// replica_window.sv
// Delayed replica window for the next channel's lanes
// ============================================================================

module replica_window
  import velour_pkg::BATCH;
#(
  parameter int LAGS = velour_pkg::LAGS
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                prefetch,
  input  logic [2:0]          prefetch_ch,
  input  logic [12:0]         prefetch_start,
  input  logic                prefetch_full,

  output logic                read_valid,
  output logic [2:0]          read_ch,
  output logic [7:0]          read_address,
  input  logic [31:0]         read_data,

  input  logic                tap_swap,
  output logic [1:0]          head_sample,
  output logic                shadow_tap_load,
  output logic [2*LAGS-1:0]   shadow_taps
);

  localparam int WORDS        = 7;
  localparam int WINDOW_BITS  = 32 * WORDS;
  localparam int HEAD_BITS    = 2 * (BATCH - 1);
  localparam int READ_LATENCY = 3;

  localparam logic [4:0] ALIGN_STEP = 5'(WORDS + READ_LATENCY);
  localparam logic [4:0] LOAD_STEP  = 5'(WORDS + READ_LATENCY + 15);

  logic                     active;
  logic [4:0]               step;
  logic [7:0]               word_address;
  logic signed [8:0]        word_index;
  logic                     full;
  logic [3:0]               align;

  logic signed [9:0]        request_index;
  logic                     request_keep;
  logic [READ_LATENCY-1:0]  arrive;
  logic [READ_LATENCY-1:0]  arrive_keep;

  logic [WINDOW_BITS-1:0]   window;
  logic [HEAD_BITS-1:0]     head;

  // --------------------------------------------------------------------------
  // Word requests
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      step   <= '0;
    end else if (prefetch) begin
      active <= 1'b1;
      step   <= '0;
    end else if (active) begin
      active <= (step != LOAD_STEP);
      step   <= step + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch) begin
      read_ch      <= prefetch_ch;
      word_address <= prefetch_start[11:4];
      word_index   <= prefetch_start[12:4];
      full         <= prefetch_full;
    end
  end

  assign read_valid    = active && (step < 5'(WORDS));
  assign read_address  = word_address + 8'(step);

  // Words before sample 0 of the start were never written and read as zero
  assign request_index = 10'(word_index) + 10'(step);
  assign request_keep  = full || (request_index >= 0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive      <= '0;
      arrive_keep <= '0;
    end else begin
      arrive      <= {arrive[READ_LATENCY-2:0], read_valid};
      arrive_keep <= {arrive_keep[READ_LATENCY-2:0], request_keep};
    end
  end

  // --------------------------------------------------------------------------
  // Window assembly and alignment
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (prefetch) begin
      align <= prefetch_start[3:0];
    end else if (active && (step >= ALIGN_STEP) && (align != '0)) begin
      align <= align - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (arrive[READ_LATENCY-1]) begin
      window <= {arrive_keep[READ_LATENCY-1] ? read_data : 32'h0, window[WINDOW_BITS-1:32]};
    end else if (active && (step >= ALIGN_STEP) && (align != '0)) begin
      window <= {2'b00, window[WINDOW_BITS-1:2]};
    end
  end

  assign shadow_tap_load = active && (step == LOAD_STEP);

  // Lane k takes window sample LAGS-1-k
  for (genvar k = 0; k < LAGS; k++) begin : g_tap
    assign shadow_taps[2*k +: 2] = window[2*(LAGS-1-k) +: 2];
  end

  // --------------------------------------------------------------------------
  // Chain head feed
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (tap_swap) begin
      head <= window[2*LAGS +: HEAD_BITS];
    end else begin
      head <= {2'b00, head[HEAD_BITS-1:2]};
    end
  end

  assign head_sample = head[1:0];

endmodule
