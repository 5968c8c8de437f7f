// ============================================================================
// dump_power.sv
// Power of each coherent sum at an epoch dump
// ============================================================================

module dump_power
  import velour_pkg::CHANNELS;
#(
  parameter int LAGS = velour_pkg::LAGS
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        word_valid,
  input  logic [31:0] word,
  input  logic [2:0]  word_ch,
  input  logic [5:0]  word_lag,

  input  logic [31:0] epoch_stamp,
  input  logic        epoch_partial,

  output logic        dump_valid,
  output logic [2:0]  dump_ch,
  output logic [5:0]  dump_lag,
  output logic [31:0] dump_power,
  output logic        dump_first,
  output logic        dump_last,
  output logic        dump_partial,
  output logic [31:0] dump_stamp
);

  localparam logic [2:0] LAST_CH  = 3'(CHANNELS - 1);
  localparam logic [5:0] LAST_LAG = 6'(LAGS - 1);

  logic               hold_valid;
  logic signed [15:0] hold_i;
  logic signed [15:0] hold_q;
  logic [8:0]         hold_tag;

  logic               operand_valid;
  logic               operand_q;
  logic signed [15:0] operand;
  logic signed [7:0]  operand_high;
  logic [7:0]         operand_low;

  logic               part_valid;
  logic               part_q;
  logic [8:0]         part_tag;
  logic [14:0]        part_high;
  logic signed [16:0] part_cross;
  logic [15:0]        part_low;

  logic               square_valid;
  logic               square_q;
  logic [8:0]         square_tag;
  logic [31:0]        square;
  logic [31:0]        square_i;

  // --------------------------------------------------------------------------
  // Word capture
  // --------------------------------------------------------------------------

  // I is squared in the cycle after capture and Q in the next, through one squarer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid    <= 1'b0;
      operand_valid <= 1'b0;
      operand_q     <= 1'b0;
    end else begin
      hold_valid    <= word_valid;
      operand_valid <= word_valid || hold_valid;
      operand_q     <= hold_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      hold_i   <= word[31:16];
      hold_q   <= word[15:0];
      hold_tag <= {word_ch, word_lag};
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && (word_ch == '0) && (word_lag == '0)) begin
      dump_stamp   <= epoch_stamp;
      dump_partial <= epoch_partial;
    end
  end

  // --------------------------------------------------------------------------
  // Squarer: partial products, then their sum
  // --------------------------------------------------------------------------

  assign operand      = operand_q ? hold_q : hold_i;
  assign operand_high = operand[15:8];
  assign operand_low  = operand[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      part_q     <= 1'b0;
    end else begin
      part_valid <= operand_valid;
      part_q     <= operand_q;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      part_tag   <= hold_tag;
      part_high  <= 15'(operand_high * operand_high);
      part_cross <= 17'(operand_high * $signed({1'b0, operand_low}));
      part_low   <= operand_low * operand_low;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_q     <= 1'b0;
    end else begin
      square_valid <= part_valid;
      square_q     <= part_q;
    end
  end

  always_ff @(posedge clk) begin
    if (part_valid) begin
      square_tag <= part_tag;
      square     <= ({17'd0, part_high} << 16) + (32'(part_cross) << 9) + {16'd0, part_low};
    end
  end

  // --------------------------------------------------------------------------
  // Sum of squares
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (square_valid && !square_q) begin
      square_i <= square;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
    end else begin
      dump_valid <= square_valid && square_q;
    end
  end

  always_ff @(posedge clk) begin
    if (square_valid && square_q) begin
      dump_power <= square_i + square;
      dump_ch    <= square_tag[8:6];
      dump_lag   <= square_tag[5:0];
      dump_first <= (square_tag == '0);
      dump_last  <= (square_tag == {LAST_CH, LAST_LAG});
    end
  end

endmodule
