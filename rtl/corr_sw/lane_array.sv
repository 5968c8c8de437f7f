// ============================================================================
// lane_array.sv
// Lag lanes, shadow chains and write-back sequencing
// ============================================================================

module lane_array
  import velour_pkg::BATCH;
#(
  parameter int LAGS = velour_pkg::LAGS
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  input  logic                w_valid,
  input  logic signed [4:0]   w_i,
  input  logic signed [4:0]   w_q,

  input  logic                tap_swap,
  input  logic                zero_start,
  input  logic                writeback,
  input  logic [2:0]          slot_ch,

  input  logic [1:0]          head_sample,
  input  logic                shadow_tap_load,
  input  logic [2*LAGS-1:0]   shadow_taps,

  input  logic [31:0]         reload_data_0,
  input  logic [31:0]         reload_data_1,

  output logic                writeback_valid,
  output logic [7:0]          writeback_address,
  output logic [31:0]         writeback_data_0,
  output logic [31:0]         writeback_data_1
);

  localparam int PAIRS       = LAGS / 2;
  localparam int FIRST_SHIFT = BATCH + 1 - PAIRS;
  localparam int GROUP       = 8;
  localparam int GROUPS      = (LAGS + GROUP - 1) / GROUP;

  logic signed [4:0] lane_w_i;
  logic signed [4:0] lane_w_q;

  logic              busy;
  logic [4:0]        step;
  logic              last_capture;
  logic              next_zero;
  logic              next_writeback;
  logic [2:0]        next_ch;
  logic              shadow_writeback;
  logic [2:0]        shadow_ch;

  logic              exchange;
  logic              accumulate;
  logic              tap_shift;
  logic              shadow_shift;
  logic              capture;
  logic [4:0]        capture_pair;

  logic              tap_enable;
  logic              shadow_enable;
  logic [GROUPS-1:0] tap_clk;
  logic [GROUPS-1:0] acc_clk;
  logic [GROUPS-1:0] shadow_clk;

  logic [1:0]        tap    [LAGS];
  logic [31:0]       shadow [LAGS];

  // --------------------------------------------------------------------------
  // Wiped sample broadcast
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (w_valid) begin
      lane_w_i <= w_i;
      lane_w_q <= w_q;
    end
  end

  // --------------------------------------------------------------------------
  // Slot steps
  // --------------------------------------------------------------------------

  // step counts the 32 accumulate cycles of a slot, the exchange being step 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      step         <= '0;
      last_capture <= 1'b0;
    end else begin
      last_capture <= busy && (step == 5'(BATCH - 1));
      if (tap_swap) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        busy <= (step != 5'(BATCH - 1));
        step <= step + 5'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_zero        <= 1'b0;
      next_writeback   <= 1'b0;
      next_ch          <= '0;
      shadow_writeback <= 1'b0;
      shadow_ch        <= '0;
    end else begin
      if (tap_swap) begin
        next_zero      <= zero_start;
        next_writeback <= writeback;
        next_ch        <= slot_ch;
      end
      if (exchange) begin
        shadow_writeback <= next_writeback;
        shadow_ch        <= next_ch - 3'd1;
      end
    end
  end

  assign exchange     = busy && (step == '0);
  assign accumulate   = busy;
  assign tap_shift    = busy && (step != 5'(BATCH - 1));
  assign shadow_shift = busy && (step >= 5'(FIRST_SHIFT));

  // Pairs leave from the top of the chain, highest pair first, pair 0 at step 32
  assign capture      = shadow_shift || last_capture;
  assign capture_pair = last_capture ? 5'd0 : 5'(6'(BATCH) - {1'b0, step});

  assign writeback_valid   = capture && shadow_writeback;
  assign writeback_address = {shadow_ch, capture_pair};
  assign writeback_data_0  = shadow[PAIRS-1];
  assign writeback_data_1  = shadow[LAGS-1];

  // --------------------------------------------------------------------------
  // Clock gates, one set for each group of eight lanes
  // --------------------------------------------------------------------------

  assign tap_enable    = tap_swap | tap_shift;
  assign shadow_enable = exchange | shadow_shift;

  for (genvar g = 0; g < GROUPS; g++) begin : g_gate
    clock_gate u_tap_gate (
      .enable      (tap_enable),
      .test_enable (test_enable),
      .clk         (clk),
      .gclk        (tap_clk[g])
    );

    clock_gate u_acc_gate (
      .enable      (accumulate),
      .test_enable (test_enable),
      .clk         (clk),
      .gclk        (acc_clk[g])
    );

    clock_gate u_shadow_gate (
      .enable      (shadow_enable),
      .test_enable (test_enable),
      .clk         (clk),
      .gclk        (shadow_clk[g])
    );
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  for (genvar k = 0; k < LAGS; k++) begin : g_lane
    logic [1:0]  tap_in;
    logic [31:0] shadow_in;
    logic [31:0] bypass_value;

    if (k == 0) begin : g_head
      assign tap_in = head_sample;
    end else begin : g_chain
      assign tap_in = tap[k-1];
    end

    if (k == 0) begin : g_load_0
      assign shadow_in = reload_data_0;
    end else if (k == PAIRS) begin : g_load_1
      assign shadow_in = reload_data_1;
    end else begin : g_shift
      assign shadow_in = shadow[k-1];
    end

    assign bypass_value = (k < PAIRS) ? reload_data_0 : reload_data_1;

    lane #(
      .BYPASS ((k == PAIRS - 1) || (k == LAGS - 1))
    ) u_lane (
      .clk             (clk),
      .tap_clk         (tap_clk[k / GROUP]),
      .acc_clk         (acc_clk[k / GROUP]),
      .shadow_clk      (shadow_clk[k / GROUP]),
      .w_i             (lane_w_i),
      .w_q             (lane_w_q),
      .tap_in          (tap_in),
      .shadow_tap_in   (shadow_taps[2*k +: 2]),
      .shadow_tap_load (shadow_tap_load),
      .tap_swap        (tap_swap),
      .tap_shift       (tap_shift),
      .exchange        (exchange),
      .zero_start      (next_zero),
      .shadow_shift    (shadow_shift),
      .shadow_in       (shadow_in),
      .bypass_value    (bypass_value),
      .tap             (tap[k]),
      .shadow          (shadow[k])
    );
  end

endmodule
