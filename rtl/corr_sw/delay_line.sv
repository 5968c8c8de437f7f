// ============================================================================
// delay_line.sv
// Replica history of every channel, one SRAM each
// ============================================================================

module delay_line
  import velour_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rep_valid,
  input  logic [4:0]  rep_index,
  input  logic [2:0]  rep_ch,
  input  logic [1:0]  rep_code,
  input  logic [6:0]  position,

  input  logic        read_valid,
  input  logic [2:0]  read_ch,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic [29:0] pack;
  logic [31:0] word;
  logic [6:0]  write_position;
  logic        write_valid;
  logic [2:0]  read_select;

  logic [7:0]  addr     [CHANNELS];
  logic [31:0] din      [CHANNELS];
  logic [31:0] dout     [CHANNELS];

  // Single-bit controls and the output words are packed, so that every
  // reader names their bits by channel
  logic [CHANNELS-1:0]       men;
  logic [CHANNELS-1:0]       wen;
  logic [CHANNELS-1:0]       ren;
  logic [CHANNELS-1:0]       out_load;
  logic [CHANNELS-1:0][31:0] out_data;

  // --------------------------------------------------------------------------
  // Word packing
  // --------------------------------------------------------------------------

  // Sample n sits at bits 2*(n mod 16), so each new sample enters at the top
  assign word        = {rep_code, pack};
  assign write_valid = rep_valid && (rep_index[3:0] == 4'hF);

  always_ff @(posedge clk) begin
    if (rep_valid) begin
      pack <= word[31:2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_position <= '0;
    end else if (rep_valid && (rep_index == '0)) begin
      write_position <= position;
    end
  end

  // --------------------------------------------------------------------------
  // Macros and their registers
  // --------------------------------------------------------------------------

  for (genvar c = 0; c < CHANNELS; c++) begin : g_line
    logic write_here;
    logic read_here;

    assign write_here = write_valid && (rep_ch == 3'(c));
    assign read_here  = read_valid && (read_ch == 3'(c));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        men[c]      <= 1'b0;
        wen[c]      <= 1'b0;
        ren[c]      <= 1'b0;
        out_load[c] <= 1'b0;
      end else begin
        men[c]      <= write_here || read_here;
        wen[c]      <= write_here;
        ren[c]      <= read_here && !write_here;
        out_load[c] <= ren[c];
      end
    end

    always_ff @(posedge clk) begin
      if (write_here) begin
        addr[c] <= {write_position, rep_index[4]};
        din[c]  <= word;
      end else if (read_here) begin
        addr[c] <= read_address;
      end
    end

    sram_1p_256x32 u_mem (
      .clk  (clk),
      .men  (men[c]),
      .wen  (wen[c]),
      .ren  (ren[c]),
      .addr (addr[c]),
      .din  (din[c]),
      .bm   (32'hFFFF_FFFF),
      .dout (dout[c])
    );

    always_ff @(posedge clk) begin
      if (out_load[c]) begin
        out_data[c] <= dout[c];
      end
    end

    // Writes and window reads of one channel are slotted apart
    assert property (@(posedge clk) disable iff (!rst_n) !(write_here && read_here));
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_select <= read_ch;
    end
  end

  assign read_data = out_data[read_select];

endmodule
