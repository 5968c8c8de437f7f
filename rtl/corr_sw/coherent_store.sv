// ============================================================================
// coherent_store.sv
// Coherent sums of every channel in two two-port SRAMs
// ============================================================================

module coherent_store
  import velour_pkg::BATCH;
#(
  parameter int LAGS = velour_pkg::LAGS
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        store_go,
  input  logic [1:0]  store_mode,
  input  logic [2:0]  store_ch,

  input  logic        writeback_valid,
  input  logic [7:0]  writeback_address,
  input  logic [31:0] writeback_data_0,
  input  logic [31:0] writeback_data_1,

  output logic [31:0] reload_data_0,
  output logic [31:0] reload_data_1,

  output logic        word_valid,
  output logic [31:0] word,
  output logic [2:0]  word_ch,
  output logic [5:0]  word_lag
);

  localparam int PAIRS = LAGS / 2;

  localparam logic [1:0] MODE_NONE   = 2'd0;
  localparam logic [1:0] MODE_RELOAD = 2'd1;
  localparam logic [1:0] MODE_DUMP   = 2'd2;

  localparam logic [6:0] RELOAD_LAST  = 7'(BATCH - 1);
  localparam logic [6:0] DUMP_LAST    = 7'(2 * LAGS - 2);

  logic [1:0]  mode;
  logic [2:0]  ch;
  logic [6:0]  index;

  logic [1:0]  issue_mode;
  logic [2:0]  issue_ch;
  logic [6:0]  issue_index;
  logic [5:0]  dump_lag;
  logic        issue_0;
  logic        issue_1;
  logic [4:0]  issue_pair;
  logic        issue_dump;

  logic        a_men_0;
  logic        a_men_1;
  logic [7:0]  a_addr_0;
  logic [7:0]  a_addr_1;
  logic        a_dump;
  logic [5:0]  a_lag;
  logic [2:0]  a_ch;
  logic        a_high;
  logic        out_load_0;
  logic        out_load_1;
  logic        out_dump;
  logic [5:0]  out_lag;
  logic [2:0]  out_ch;
  logic        out_high;
  logic [31:0] a_dout_0;
  logic [31:0] a_dout_1;

  logic        b_men;
  logic [7:0]  b_addr;
  logic [31:0] b_din_0;
  logic [31:0] b_din_1;

  // --------------------------------------------------------------------------
  // Port A schedule
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode  <= MODE_NONE;
      ch    <= '0;
      index <= '0;
    end else if (store_go) begin
      mode  <= store_mode;
      ch    <= store_ch;
      index <= 7'd1;
    end else if (mode != MODE_NONE) begin
      index <= index + 7'd1;
      if ((mode == MODE_RELOAD) ? (index == RELOAD_LAST) : (index == DUMP_LAST)) begin
        mode <= MODE_NONE;
      end
    end
  end

  assign issue_mode  = store_go ? store_mode : mode;
  assign issue_ch    = store_go ? store_ch : ch;
  assign issue_index = store_go ? 7'd0 : index;
  assign dump_lag    = issue_index[6:1];

  // Reload order is pairs PAIRS-2 down to 0, then PAIRS-1 for the bypass
  always_comb begin
    issue_0    = 1'b0;
    issue_1    = 1'b0;
    issue_pair = '0;
    issue_dump = 1'b0;
    if (issue_mode == MODE_RELOAD) begin
      if (issue_index == RELOAD_LAST) begin
        issue_0    = 1'b1;
        issue_1    = 1'b1;
        issue_pair = 5'(PAIRS - 1);
      end else if ({1'b0, issue_index} + 8'(PAIRS) >= 8'(BATCH)) begin
        issue_0    = 1'b1;
        issue_1    = 1'b1;
        issue_pair = 5'(RELOAD_LAST - 7'd1 - issue_index);
      end
    end else if (issue_mode == MODE_DUMP) begin
      if (!issue_index[0]) begin
        issue_dump = 1'b1;
        if (dump_lag < 6'(PAIRS)) begin
          issue_0    = 1'b1;
          issue_pair = 5'(dump_lag);
        end else begin
          issue_1    = 1'b1;
          issue_pair = 5'(dump_lag - 6'(PAIRS));
        end
      end
    end
  end

  // Macro input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_men_0 <= 1'b0;
      a_men_1 <= 1'b0;
      a_dump  <= 1'b0;
    end else begin
      a_men_0 <= issue_0;
      a_men_1 <= issue_1;
      a_dump  <= issue_dump;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_0) begin
      a_addr_0 <= {issue_ch, issue_pair};
    end
    if (issue_1) begin
      a_addr_1 <= {issue_ch, issue_pair};
    end
    if (issue_dump) begin
      a_lag  <= dump_lag;
      a_ch   <= issue_ch;
      a_high <= issue_1;
    end
  end

  // --------------------------------------------------------------------------
  // Port A output registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_load_0 <= 1'b0;
      out_load_1 <= 1'b0;
      out_dump   <= 1'b0;
    end else begin
      out_load_0 <= a_men_0;
      out_load_1 <= a_men_1;
      out_dump   <= a_dump;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load_0) begin
      reload_data_0 <= a_dout_0;
    end
    if (out_load_1) begin
      reload_data_1 <= a_dout_1;
    end
    if (a_dump) begin
      out_lag  <= a_lag;
      out_ch   <= a_ch;
      out_high <= a_high;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= out_dump;
    end
  end

  assign word     = out_high ? reload_data_1 : reload_data_0;
  assign word_ch  = out_ch;
  assign word_lag = out_lag;

  // --------------------------------------------------------------------------
  // Port B write-back
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_men <= 1'b0;
    end else begin
      b_men <= writeback_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_valid) begin
      b_addr  <= writeback_address;
      b_din_0 <= writeback_data_0;
      b_din_1 <= writeback_data_1;
    end
  end

  // --------------------------------------------------------------------------
  // Stores
  // --------------------------------------------------------------------------

  sram_2p_256x32 u_store_0 (
    .clk    (clk),
    .a_men  (a_men_0),
    .a_ren  (a_men_0),
    .a_addr (a_addr_0),
    .a_dout (a_dout_0),
    .b_men  (b_men),
    .b_wen  (b_men),
    .b_addr (b_addr),
    .b_din  (b_din_0),
    .b_bm   (32'hFFFF_FFFF)
  );

  sram_2p_256x32 u_store_1 (
    .clk    (clk),
    .a_men  (a_men_1),
    .a_ren  (a_men_1),
    .a_addr (a_addr_1),
    .a_dout (a_dout_1),
    .b_men  (b_men),
    .b_wen  (b_men),
    .b_addr (b_addr),
    .b_din  (b_din_1),
    .b_bm   (32'hFFFF_FFFF)
  );

endmodule
