// ============================================================================
// replica_gen.sv
// Per-channel code and carrier NCOs, one replica sample a cycle
// ============================================================================

module replica_gen
  import velour_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        load_valid,
  input  logic [2:0]  load_ch,
  input  logic [2:0]  load_field,
  input  logic [31:0] load_data,

  input  logic        gen_start,
  input  logic [2:0]  gen_ch,

  output logic        rep_valid,
  output logic [4:0]  rep_index,
  output logic [2:0]  rep_ch,
  output logic [1:0]  rep_code,
  output logic [2:0]  rep_phase,

  output logic        cs_rd_en,
  output logic [8:0]  cs_rd_row,
  input  logic [63:0] cs_rd_b,
  input  logic [63:0] cs_rd_c
);

  // Request stages: rows asked in stages 1 and 2, their data back in stages
  // HEAD_STAGE and LOAD_STAGE, first sample computed the cycle after
  localparam int HEAD_STAGE = 1 + CS_RD_LATENCY;
  localparam int LOAD_STAGE = 2 + CS_RD_LATENCY;
  localparam int WINDOW     = 9;

  localparam logic [11:0] GPS_LAST_CHIP     = 12'd1022;
  localparam logic [11:0] GALILEO_LAST_CHIP = 12'd4091;

  localparam logic [2:0] FIELD_CH_CFG     = 3'd0;
  localparam logic [2:0] FIELD_CODE_RATE  = 3'd1;
  localparam logic [2:0] FIELD_CODE_PHASE = 3'd2;
  localparam logic [2:0] FIELD_CA_STATE   = 3'd3;
  localparam logic [2:0] FIELD_CARR_PHASE = 3'd4;
  localparam logic [2:0] FIELD_DOPPLER    = 3'd6;

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  logic [11:0] bank_chip    [CHANNELS];
  logic [31:0] bank_frac    [CHANNELS];
  logic [9:0]  bank_g1      [CHANNELS];
  logic [9:0]  bank_g2      [CHANNELS];
  logic [31:0] bank_theta   [CHANNELS];
  logic [31:0] bank_rate    [CHANNELS];
  logic [31:0] bank_doppler [CHANNELS];
  logic        bank_galileo [CHANNELS];
  logic [4:0]  bank_prn     [CHANNELS];

  logic [LOAD_STAGE:1] stage;
  logic [2:0]          req_ch;
  logic [5:0]          req_row;
  logic [5:0]          req_offset;
  logic                req_last_row;
  logic [11:0]         start_chip;

  logic [WINDOW-1:0]   head_b;
  logic [WINDOW-1:0]   head_c;
  logic [WINDOW-1:0]   window_b;
  logic [WINDOW-1:0]   window_c;
  logic [6:0]          avail;
  logic [WINDOW-1:0]   head_mask;
  logic [WINDOW-1:0]   spill_b;
  logic [WINDOW-1:0]   spill_c;

  logic                active;
  logic [4:0]          index;
  logic [2:0]          work_ch;
  logic [11:0]         work_chip;
  logic [31:0]         work_frac;
  logic [9:0]          work_g1;
  logic [9:0]          work_g2;
  logic [31:0]         work_theta;
  logic [31:0]         work_rate;
  logic [31:0]         work_doppler;
  logic                work_galileo;
  logic [4:0]          work_prn;
  logic [3:0]          work_advance;

  logic                load_now;
  logic [CHANNELS-1:0] writeback;
  logic                carry;
  logic [31:0]         frac_next;
  logic [11:0]         chip_next;
  logic [9:0]          g1_next;
  logic [9:0]          g2_next;
  logic [9:0]          g1_step;
  logic [9:0]          g2_step;
  logic [31:0]         theta_next;
  logic                ca_chip;
  logic                code_b;
  logic                code_c;
  logic [1:0]          code;

  logic                load_phase;
  logic                load_state;
  logic                load_carrier;
  logic [11:0]         chip_source;
  logic [31:0]         frac_source;
  logic [9:0]          g1_source;
  logic [9:0]          g2_source;
  logic [31:0]         theta_source;

  logic [CHANNELS-1:0] phase_write;
  logic [CHANNELS-1:0] state_write;
  logic [CHANNELS-1:0] carrier_write;
  logic [CHANNELS-1:0] config_write;
  logic [CHANNELS-1:0] rate_write;
  logic [CHANNELS-1:0] doppler_write;

  // --------------------------------------------------------------------------
  // Request and code-store rows
  // --------------------------------------------------------------------------

  assign start_chip = bank_chip[gen_ch];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage        <= '0;
      req_ch       <= '0;
      req_row      <= '0;
      req_offset   <= '0;
      req_last_row <= 1'b0;
    end else begin
      stage <= {stage[LOAD_STAGE-1:1], gen_start};
      if (gen_start) begin
        req_ch       <= gen_ch;
        req_row      <= start_chip[11:6];
        req_offset   <= start_chip[5:0];
        req_last_row <= (start_chip[11:6] == 6'd63);
      end
    end
  end

  // Current row at the request, following row one cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cs_rd_en  <= 1'b0;
      cs_rd_row <= '0;
    end else if (gen_start) begin
      cs_rd_en  <= bank_galileo[gen_ch];
      cs_rd_row <= {gen_ch, start_chip[11:6]};
    end else if (stage[1]) begin
      cs_rd_en  <= cs_rd_en;
      cs_rd_row <= {req_ch, req_row + 6'd1};
    end else begin
      cs_rd_en  <= 1'b0;
    end
  end

  // Chips from the start chip on, in the current row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_b <= '0;
      head_c <= '0;
    end else if (stage[HEAD_STAGE]) begin
      head_b <= WINDOW'(cs_rd_b >> req_offset);
      head_c <= WINDOW'(cs_rd_c >> req_offset);
    end
  end

  // Row 63 holds only 60 chips, chip 4091 is followed by chip 0 of row 0
  assign avail     = (req_last_row ? 7'd60 : 7'd64) - {1'b0, req_offset};
  assign head_mask = (avail >= 7'(WINDOW)) ? '1 : WINDOW'((10'd1 << avail) - 10'd1);
  assign spill_b   = WINDOW'({8'h00, cs_rd_b[7:0]} << avail);
  assign spill_c   = WINDOW'({8'h00, cs_rd_c[7:0]} << avail);

  // --------------------------------------------------------------------------
  // Working state
  // --------------------------------------------------------------------------

  assign load_now = stage[LOAD_STAGE];

  // Write-back strobe per channel, set the cycle before the last sample so
  // that the bank clock gates are enabled straight from a register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        writeback[c] <= !load_now && active && (index == 5'd30) && (work_ch == 3'(c));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active  <= 1'b0;
      index   <= '0;
      work_ch <= '0;
    end else if (load_now) begin
      active  <= 1'b1;
      index   <= '0;
      work_ch <= req_ch;
    end else if (active) begin
      active  <= (index != 5'd31);
      index   <= index + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_b     <= '0;
      window_c     <= '0;
      work_chip    <= '0;
      work_frac    <= '0;
      work_g1      <= '0;
      work_g2      <= '0;
      work_theta   <= '0;
      work_rate    <= '0;
      work_doppler <= '0;
      work_galileo <= 1'b0;
      work_prn     <= '0;
      work_advance <= '0;
    end else if (load_now) begin
      window_b     <= (head_b & head_mask) | (spill_b & ~head_mask);
      window_c     <= (head_c & head_mask) | (spill_c & ~head_mask);
      work_chip    <= bank_chip[req_ch];
      work_frac    <= bank_frac[req_ch];
      work_g1      <= bank_g1[req_ch];
      work_g2      <= bank_g2[req_ch];
      work_theta   <= bank_theta[req_ch];
      work_rate    <= bank_rate[req_ch];
      work_doppler <= bank_doppler[req_ch];
      work_galileo <= bank_galileo[req_ch];
      work_prn     <= bank_prn[req_ch];
      work_advance <= '0;
    end else if (active) begin
      work_chip    <= chip_next;
      work_frac    <= frac_next;
      work_g1      <= g1_next;
      work_g2      <= g2_next;
      work_theta   <= theta_next;
      work_advance <= work_advance + {3'd0, carry};
    end
  end

  // --------------------------------------------------------------------------
  // Step
  // --------------------------------------------------------------------------

  ca_gen u_ca_gen (
    .prn_index (work_prn),
    .g1        (work_g1),
    .g2        (work_g2),
    .chip      (ca_chip),
    .g1_next   (g1_step),
    .g2_next   (g2_step)
  );

  assign {carry, frac_next} = {1'b0, work_frac} + {1'b0, work_rate};
  assign theta_next         = work_theta + work_doppler;
  assign g1_next            = carry ? g1_step : work_g1;
  assign g2_next            = carry ? g2_step : work_g2;

  always_comb begin
    chip_next = work_chip;
    if (carry) begin
      if (work_chip == (work_galileo ? GALILEO_LAST_CHIP : GPS_LAST_CHIP)) begin
        chip_next = '0;
      end else begin
        chip_next = work_chip + 12'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Composite replica sample
  // --------------------------------------------------------------------------

  // At most eight chip advances fall inside one batch at 0.25 chip a sample
  assign code_b = (work_advance < 4'(WINDOW)) ? window_b[work_advance] : 1'b0;
  assign code_c = (work_advance < 4'(WINDOW)) ? window_c[work_advance] : 1'b0;

  always_comb begin
    if (!work_galileo) begin
      code = ca_chip ? 2'b11 : 2'b01;
    end else if (code_b == code_c) begin
      code = 2'b00;
    end else begin
      code = (code_b ^ work_frac[31]) ? 2'b11 : 2'b01;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rep_valid <= 1'b0;
      rep_index <= '0;
      rep_ch    <= '0;
      rep_code  <= '0;
      rep_phase <= '0;
    end else begin
      rep_valid <= active;
      rep_index <= index;
      rep_ch    <= work_ch;
      rep_code  <= code;
      rep_phase <= work_theta[31:29];
    end
  end

  // --------------------------------------------------------------------------
  // Channel bank
  // --------------------------------------------------------------------------

  // Config words and the end-of-batch write-back share one source per field
  // group. A config word wins, which only matters if the sequencer loads
  // start phases while a batch is still being generated.
  assign load_phase   = load_valid && (load_field == FIELD_CODE_PHASE);
  assign load_state   = load_valid && (load_field == FIELD_CA_STATE);
  assign load_carrier = load_valid && (load_field == FIELD_CARR_PHASE);

  assign chip_source  = load_phase ? load_data[31:20] : chip_next;
  assign frac_source  = load_phase ? {load_data[19:0], 12'h000} : frac_next;
  assign g1_source    = load_state ? load_data[9:0] : g1_next;
  assign g2_source    = load_state ? load_data[19:10] : g2_next;
  assign theta_source = load_carrier ? load_data : theta_next;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      phase_write[c]   = load_phase ? (load_ch == 3'(c)) : writeback[c];
      state_write[c]   = load_state ? (load_ch == 3'(c)) : writeback[c];
      carrier_write[c] = load_carrier ? (load_ch == 3'(c)) : writeback[c];
      config_write[c]  = load_valid && (load_ch == 3'(c)) && (load_field == FIELD_CH_CFG);
      rate_write[c]    = load_valid && (load_ch == 3'(c)) && (load_field == FIELD_CODE_RATE);
      doppler_write[c] = load_valid && (load_ch == 3'(c)) && (load_field == FIELD_DOPPLER);
    end
  end

  // A config word writes one field group, so each group of a channel has its
  // own clock gate and every bank flop takes its shared source unconditionally
  for (genvar c = 0; c < CHANNELS; c++) begin : g_bank
    logic phase_clk;
    logic state_clk;
    logic carrier_clk;
    logic config_clk;
    logic rate_clk;
    logic doppler_clk;

    logic [11:0] chip;
    logic [31:0] frac;
    logic [9:0]  g1;
    logic [9:0]  g2;
    logic [31:0] theta;
    logic [31:0] rate;
    logic [31:0] doppler;
    logic        galileo;
    logic [4:0]  prn;

    clock_gate u_phase_gate (
      .enable      (phase_write[c]),
      .test_enable (test_enable),
      .clk         (clk),
      .gclk        (phase_clk)
    );

    clock_gate u_state_gate (
      .enable      (state_write[c]),
      .test_enable (test_enable),
      .clk         (clk),
      .gclk        (state_clk)
    );

    clock_gate u_carrier_gate (
      .enable      (carrier_write[c]),
      .test_enable (test_enable),
      .clk         (clk),
      .gclk        (carrier_clk)
    );

    clock_gate u_config_gate (
      .enable      (config_write[c]),
      .test_enable (test_enable),
      .clk         (clk),
      .gclk        (config_clk)
    );

    clock_gate u_rate_gate (
      .enable      (rate_write[c]),
      .test_enable (test_enable),
      .clk         (clk),
      .gclk        (rate_clk)
    );

    clock_gate u_doppler_gate (
      .enable      (doppler_write[c]),
      .test_enable (test_enable),
      .clk         (clk),
      .gclk        (doppler_clk)
    );

    always_ff @(posedge phase_clk or negedge rst_n) begin
      if (!rst_n) begin
        chip <= '0;
        frac <= '0;
      end else begin
        chip <= chip_source;
        frac <= frac_source;
      end
    end

    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        g1 <= '0;
        g2 <= '0;
      end else begin
        g1 <= g1_source;
        g2 <= g2_source;
      end
    end

    always_ff @(posedge carrier_clk or negedge rst_n) begin
      if (!rst_n) begin
        theta <= '0;
      end else begin
        theta <= theta_source;
      end
    end

    always_ff @(posedge config_clk or negedge rst_n) begin
      if (!rst_n) begin
        galileo <= 1'b0;
        prn     <= '0;
      end else begin
        galileo <= load_data[0];
        prn     <= load_data[12:8];
      end
    end

    always_ff @(posedge rate_clk or negedge rst_n) begin
      if (!rst_n) begin
        rate <= '0;
      end else begin
        rate <= load_data;
      end
    end

    always_ff @(posedge doppler_clk or negedge rst_n) begin
      if (!rst_n) begin
        doppler <= '0;
      end else begin
        doppler <= load_data;
      end
    end

    assign bank_chip[c]    = chip;
    assign bank_frac[c]    = frac;
    assign bank_g1[c]      = g1;
    assign bank_g2[c]      = g2;
    assign bank_theta[c]   = theta;
    assign bank_rate[c]    = rate;
    assign bank_doppler[c] = doppler;
    assign bank_galileo[c] = galileo;
    assign bank_prn[c]     = prn;
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // A new batch must not cut the previous one short
  assert property (@(posedge clk) disable iff (!rst_n)
    gen_start |-> (stage == '0) && (!active || index >= 5'(BATCH - 1 - LOAD_STAGE)));

  assert property (@(posedge clk) disable iff (!rst_n)
    $past(gen_start, GEN_LATENCY) |-> rep_valid && (rep_index == 5'd0));

  assert property (@(posedge clk) disable iff (!rst_n)
    (writeback != '0) |-> !(load_phase || load_state || load_carrier));

endmodule
