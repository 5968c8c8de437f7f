// ============================================================================
// apb_regfile.sv
// APB4 register file, staging and crossing requests
// ============================================================================

module apb_regfile
  import velour_pkg::*;
(
  input  logic                       pclk,
  input  logic                       rst_n,
  input  logic                       aon_rst_n,
  input  logic                       both_rst_n,
  input  logic                       test_enable,

  // APB4
  input  logic [11:0]                paddr,
  input  logic                       psel,
  input  logic                       penable,
  input  logic                       pwrite,
  input  logic [31:0]                pwdata,
  input  logic [3:0]                 pstrb,
  output logic [31:0]                prdata,
  output logic                       pready,
  output logic                       pslverr,

  // Power sequencer
  input  logic                       powered,
  input  logic                       sequencing,
  output logic                       power_on,
  output logic                       stopped,

  // clk-domain levels, synchronized here
  input  logic                       clk_ready,
  input  logic                       run_ack,
  input  logic                       idle,
  output logic                       run_req,

  // Steering staging
  output logic [CHANNELS-1:0]        arm_req,
  input  logic [CHANNELS-1:0]        arm_ack,
  output logic [CHANNELS-1:0][11:0]  stage_delay,
  output logic [CHANNELS-1:0][31:0]  stage_doppler,

  // Epoch length
  output logic                       epoch_req,
  input  logic                       epoch_ack,
  output logic [31:0]                epoch_cycles,

  // Static configuration
  output logic [CHANNELS-1:0][31:0]  ch_cfg,
  output logic [CHANNELS-1:0][31:0]  code_rate,
  output logic [CHANNELS-1:0][31:0]  code_phase,
  output logic [CHANNELS-1:0][31:0]  ca_state,
  output logic [CHANNELS-1:0][31:0]  carr_phase,
  output logic [7:0]                 incoh_epochs,

  // Code-store bridge
  output logic                       cs_start,
  output logic                       cs_cancel,
  output logic                       cs_write,
  output logic [10:0]                cs_addr,
  output logic [31:0]                cs_wdata,
  input  logic                       cs_done,
  input  logic [31:0]                cs_rdata,

  // Status snapshot
  output logic                       snap_start,
  output logic                       snap_cancel,
  output logic [2:0]                 snap_select,
  input  logic                       snap_done,
  input  logic [31:0]                snap_data
);

  // ==========================================================================
  // Addresses
  // ==========================================================================

  localparam logic [9:0] A_ID           = 10'h000;
  localparam logic [9:0] A_CTRL         = 10'h001;
  localparam logic [9:0] A_STATUS       = 10'h002;
  localparam logic [9:0] A_POWER        = 10'h003;
  localparam logic [9:0] A_EPOCH_CYCLES = 10'h004;
  localparam logic [9:0] A_INCOH_EPOCHS = 10'h005;
  localparam logic [9:0] A_ARM          = 10'h006;
  localparam logic [9:0] A_CS_ADDR      = 10'h010;
  localparam logic [9:0] A_CS_DATA      = 10'h011;

  localparam logic [31:0] ID_VALUE = {16'h5643, 8'h01, 8'(LAGS)};

  typedef enum logic [1:0] {
    W_NONE,
    W_CS,
    W_SNAP
  } wait_t;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  logic                      [9:0]  word_addr;
  logic                             setup;
  logic                             decoded;
  logic                             finish;
  logic                             strobe_ok;
  logic                             channel_space;
  logic                      [2:0]  channel;
  logic                      [2:0]  field;
  logic                             snap_space;
  logic                      [2:0]  snap_index;
  logic                             snap_from_partition;

  logic                             ctrl_run;
  logic [CHANNELS-1:0]              arm_pending;
  logic                             epoch_pending;
  logic [31:0]                      epoch_in_force;

  logic                             clk_ready_sync;
  logic                             run_ack_sync;
  logic                             idle_sync;
  logic [CHANNELS-1:0]              arm_ack_sync;
  logic                             epoch_ack_sync;
  logic                             static_ok;

  logic [31:0]                      read_value;
  logic                             access_error;
  wait_t                            access_wait;
  logic                             write_enable;
  wait_t                            waiting;
  logic                             delay_in_range;

  logic                             answer;
  logic                             cs_finish;
  logic                             snap_finish;
  logic                             prdata_load;
  logic [31:0]                      prdata_next;
  logic                             prdata_clk;
  logic                             cs_hold_clk;
  logic                             snap_hold_clk;
  logic                             in_force_load;
  logic                             in_force_clk;
  logic                             incoh_write;
  logic                             incoh_clk;
  logic                             cs_addr_write;
  logic                             cs_addr_step;
  logic                             cs_addr_clk;

  // ==========================================================================
  // Synchronizers from clk
  // ==========================================================================

  // Reset by rst_n only, like their sources, so presetn alone keeps them truthful
  sync_2ff #(
    .WIDTH       (3),
    .RESET_VALUE (3'b100)
  ) u_status_sync (
    .clk   (pclk),
    .rst_n (aon_rst_n),
    .d     ({idle, run_ack, clk_ready}),
    .q     ({idle_sync, run_ack_sync, clk_ready_sync})
  );

  sync_2ff #(
    .WIDTH (CHANNELS + 1)
  ) u_ack_sync (
    .clk   (pclk),
    .rst_n (aon_rst_n),
    .d     ({epoch_ack, arm_ack}),
    .q     ({epoch_ack_sync, arm_ack_sync})
  );

  // The correlator is stopped and no run change is in flight
  assign static_ok = ~ctrl_run & ~run_req & ~run_ack_sync & idle_sync;
  assign stopped   = static_ok;

  // ==========================================================================
  // Decode
  // ==========================================================================

  assign word_addr           = paddr[11:2];
  assign setup               = psel & ~decoded;
  assign finish              = psel & penable & pready;
  assign strobe_ok           = ~pwrite | (pstrb == 4'hF);
  assign channel_space       = (paddr[11:8] == 4'h1);
  assign channel             = paddr[7:5];
  assign field               = paddr[4:2];
  assign snap_space          = (word_addr >= 10'h008) && (word_addr <= 10'h00E);
  assign snap_index          = 3'(word_addr - 10'h008);
  assign snap_from_partition = (snap_index != 3'd1) && (snap_index != 3'd2);
  assign delay_in_range      = (pwdata >= 32'(DELAY_MIN)) && (pwdata <= 32'(DELAY_MAX));

  always_comb begin
    read_value   = '0;
    access_error = 1'b0;
    access_wait  = W_NONE;
    if (channel_space) begin
      case (field)
        3'd0: begin
          read_value   = ch_cfg[channel];
          access_error = pwrite & ~static_ok;
        end
        3'd1: begin
          read_value   = code_rate[channel];
          access_error = pwrite & (~static_ok | (pwdata > CODE_RATE_MAX));
        end
        3'd2: begin
          read_value   = code_phase[channel];
          access_error = pwrite & (~static_ok | (pwdata[31:20] > 12'd4091));
        end
        3'd3: begin
          read_value   = ca_state[channel];
          access_error = pwrite & ~static_ok;
        end
        3'd4: begin
          read_value   = carr_phase[channel];
          access_error = pwrite & ~static_ok;
        end
        3'd5: begin
          read_value   = {20'h0, stage_delay[channel]};
          access_error = pwrite & (arm_pending[channel] | ~delay_in_range);
        end
        3'd6: begin
          read_value   = stage_doppler[channel];
          access_error = pwrite & arm_pending[channel];
        end
        default: begin
          access_error = pwrite;
        end
      endcase
    end else if (snap_space) begin
      access_error = pwrite | ~clk_ready_sync | (snap_from_partition & ~powered);
      access_wait  = W_SNAP;
    end else begin
      case (word_addr)
        A_ID: begin
          read_value   = ID_VALUE;
          access_error = pwrite;
        end
        A_CTRL: begin
          read_value   = {31'h0, ctrl_run};
          access_error = pwrite & pwdata[0] & ~powered;
        end
        A_STATUS: begin
          read_value   = {27'h0, epoch_pending, |arm_pending, ~idle_sync, sequencing, powered};
          access_error = pwrite;
        end
        A_POWER: begin
          read_value = {31'h0, power_on};
        end
        A_EPOCH_CYCLES: begin
          read_value   = epoch_cycles;
          access_error = pwrite & ((pwdata < 32'(MIN_EPOCH_CYCLES)) | epoch_pending);
        end
        A_INCOH_EPOCHS: begin
          read_value   = {24'h0, incoh_epochs};
          access_error = pwrite & (~static_ok | (pwdata[7:0] == 8'h0));
        end
        A_ARM: begin
          read_value = {24'h0, arm_pending};
        end
        A_CS_ADDR: begin
          read_value = {21'h0, cs_addr};
        end
        A_CS_DATA: begin
          access_error = ~powered | ~static_ok | ~clk_ready_sync;
          access_wait  = W_CS;
        end
        default: begin
          access_error = 1'b1;
        end
      endcase
    end
    if (!strobe_ok) begin
      access_error = 1'b1;
    end
  end

  assign write_enable = setup & pwrite & ~access_error & (access_wait == W_NONE);

  // ==========================================================================
  // APB response
  // ==========================================================================

  // prdata, pready and pslverr come from registers, so a transfer without wait states
  // has its answer in the access phase
  // A transfer is decoded in its first cycle, normally its setup phase; one that began
  // while this block was in reset is decoded in its access phase instead
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      decoded <= 1'b0;
    end else if (finish) begin
      decoded <= 1'b0;
    end else if (setup) begin
      decoded <= 1'b1;
    end
  end


  assign answer      = setup & (access_error | (access_wait == W_NONE));
  assign cs_finish   = ~setup & (waiting == W_CS) & ~cs_cancel & cs_done;
  assign snap_finish = ~setup & (waiting == W_SNAP) & ~snap_cancel & snap_done;
  assign prdata_load = ~finish & (answer | cs_finish | snap_finish);

  always_comb begin
    if (setup) begin
      prdata_next = (access_error || pwrite) ? 32'h0 : read_value;
    end else if (waiting == W_CS) begin
      prdata_next = cs_write ? 32'h0 : cs_rdata;
    end else begin
      prdata_next = snap_data;
    end
  end

  clock_gate u_prdata_gate (
    .enable      (prdata_load),
    .test_enable (test_enable),
    .clk         (pclk),
    .gclk        (prdata_clk)
  );

  always_ff @(posedge prdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      prdata <= '0;
    end else begin
      prdata <= prdata_next;
    end
  end

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      waiting <= W_NONE;
    end else if (finish) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
    end else if (setup) begin
      if (answer) begin
        pready  <= 1'b1;
        pslverr <= access_error;
      end else begin
        waiting <= access_wait;
      end
    end else if (waiting == W_CS) begin
      if (cs_cancel) begin
        pready  <= 1'b1;
        pslverr <= 1'b1;
        waiting <= W_NONE;
      end else if (cs_done) begin
        pready  <= 1'b1;
        waiting <= W_NONE;
      end
    end else if (waiting == W_SNAP) begin
      if (snap_cancel) begin
        pready  <= 1'b1;
        pslverr <= 1'b1;
        waiting <= W_NONE;
      end else if (snap_done) begin
        pready  <= 1'b1;
        waiting <= W_NONE;
      end
    end
  end

  // ==========================================================================
  // Crossing requests
  // ==========================================================================

  assign cs_start    = setup & ~access_error & (access_wait == W_CS);
  assign snap_start  = setup & ~access_error & (access_wait == W_SNAP);
  assign cs_cancel   = (waiting == W_CS) & ~clk_ready_sync;
  assign snap_cancel = (waiting == W_SNAP) & ~clk_ready_sync;

  // Held for the bridges until the access ends
  clock_gate u_cs_hold_gate (
    .enable      (cs_start),
    .test_enable (test_enable),
    .clk         (pclk),
    .gclk        (cs_hold_clk)
  );

  clock_gate u_snap_hold_gate (
    .enable      (snap_start),
    .test_enable (test_enable),
    .clk         (pclk),
    .gclk        (snap_hold_clk)
  );

  always_ff @(posedge cs_hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      cs_write <= 1'b0;
      cs_wdata <= '0;
    end else begin
      cs_write <= pwrite;
      cs_wdata <= pwdata;
    end
  end

  always_ff @(posedge snap_hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_select <= '0;
    end else begin
      snap_select <= snap_index;
    end
  end

  // ==========================================================================
  // Control registers
  // ==========================================================================

  // CTRL and POWER are cleared by either reset, because rst_n powers the partition down
  always_ff @(posedge pclk or negedge both_rst_n) begin
    if (!both_rst_n) begin
      ctrl_run <= 1'b0;
      power_on <= 1'b0;
      run_req  <= 1'b0;
    end else begin
      if (!powered) begin
        ctrl_run <= 1'b0;
      end else if (write_enable && (word_addr == A_CTRL)) begin
        ctrl_run <= pwdata[0];
      end
      if (write_enable && (word_addr == A_POWER)) begin
        power_on <= pwdata[0];
      end
      if (run_req == run_ack_sync) begin
        run_req <= ctrl_run;
      end
    end
  end

  // Epoch length. Left on pclk because the timebase's commit subtracts from it
  // inside the clk crossing bound, which leaves no room for a gate's delay
  assign in_force_load = epoch_req & epoch_ack_sync;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_cycles <= 32'(FLIGHT_EPOCH_CYCLES);
    end else if (write_enable && (word_addr == A_EPOCH_CYCLES)) begin
      epoch_cycles <= pwdata;
    end
  end

  // The length in force in the timebase, reset with it by rst_n only. A difference
  // from EPOCH_CYCLES is committed at the next strobe, after presetn or rst_n alone too
  clock_gate u_in_force_gate (
    .enable      (in_force_load),
    .test_enable (test_enable),
    .clk         (pclk),
    .gclk        (in_force_clk)
  );

  always_ff @(posedge in_force_clk or negedge aon_rst_n) begin
    if (!aon_rst_n) begin
      epoch_in_force <= 32'(FLIGHT_EPOCH_CYCLES);
    end else begin
      epoch_in_force <= epoch_cycles;
    end
  end

  always_ff @(posedge pclk or negedge both_rst_n) begin
    if (!both_rst_n) begin
      epoch_req <= 1'b0;
    end else if (epoch_ack_sync) begin
      epoch_req <= 1'b0;
    end else if (epoch_cycles != epoch_in_force) begin
      epoch_req <= 1'b1;
    end
  end

  assign epoch_pending = epoch_req | (epoch_cycles != epoch_in_force);

  // Sum length and code-store address
  assign incoh_write   = write_enable & (word_addr == A_INCOH_EPOCHS);
  assign cs_addr_write = write_enable & (word_addr == A_CS_ADDR);
  assign cs_addr_step  = (waiting == W_CS) & cs_done & ~cs_cancel;

  clock_gate u_incoh_gate (
    .enable      (incoh_write),
    .test_enable (test_enable),
    .clk         (pclk),
    .gclk        (incoh_clk)
  );

  clock_gate u_cs_addr_gate (
    .enable      (cs_addr_write | cs_addr_step),
    .test_enable (test_enable),
    .clk         (pclk),
    .gclk        (cs_addr_clk)
  );

  always_ff @(posedge incoh_clk or negedge rst_n) begin
    if (!rst_n) begin
      incoh_epochs <= 8'd1;
    end else begin
      incoh_epochs <= pwdata[7:0];
    end
  end

  always_ff @(posedge cs_addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      cs_addr <= '0;
    end else if (cs_addr_write) begin
      cs_addr <= pwdata[10:0];
    end else begin
      cs_addr <= cs_addr + 11'd1;
    end
  end

  // ==========================================================================
  // Channel registers
  // ==========================================================================

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel

    logic        selected;
    logic [6:0]  bank_write;
    logic [6:0]  bank_clk;
    logic        system;
    logic [4:0]  prn;
    logic [31:0] rate;
    logic [31:0] phase;
    logic [19:0] ca_bits;
    logic [31:0] carrier;
    logic [11:0] delay;
    logic [31:0] doppler;

    assign selected = write_enable & channel_space & (channel == 3'(c));

    // One gate per register, fields 0 to 6
    for (genvar f = 0; f < 7; f++) begin : g_bank
      assign bank_write[f] = selected & (field == 3'(f));

      clock_gate u_gate (
        .enable      (bank_write[f]),
        .test_enable (test_enable),
        .clk         (pclk),
        .gclk        (bank_clk[f])
      );
    end

    // Static fields
    always_ff @(posedge bank_clk[0] or negedge rst_n) begin
      if (!rst_n) begin
        system <= 1'b0;
        prn    <= '0;
      end else begin
        system <= pwdata[0];
        prn    <= pwdata[12:8];
      end
    end

    always_ff @(posedge bank_clk[1] or negedge rst_n) begin
      if (!rst_n) begin
        rate <= '0;
      end else begin
        rate <= pwdata;
      end
    end

    always_ff @(posedge bank_clk[2] or negedge rst_n) begin
      if (!rst_n) begin
        phase <= '0;
      end else begin
        phase <= pwdata;
      end
    end

    always_ff @(posedge bank_clk[3] or negedge rst_n) begin
      if (!rst_n) begin
        ca_bits <= 20'hFFFFF;
      end else begin
        ca_bits <= pwdata[19:0];
      end
    end

    always_ff @(posedge bank_clk[4] or negedge rst_n) begin
      if (!rst_n) begin
        carrier <= '0;
      end else begin
        carrier <= pwdata;
      end
    end

    // Staging
    always_ff @(posedge bank_clk[5] or negedge rst_n) begin
      if (!rst_n) begin
        delay <= 12'(DELAY_MIN);
      end else begin
        delay <= pwdata[11:0];
      end
    end

    always_ff @(posedge bank_clk[6] or negedge rst_n) begin
      if (!rst_n) begin
        doppler <= '0;
      end else begin
        doppler <= pwdata;
      end
    end

    assign ch_cfg[c]        = {19'h0, prn, 7'h0, system};
    assign code_rate[c]     = rate;
    assign code_phase[c]    = phase;
    assign ca_state[c]      = {12'h0, ca_bits};
    assign carr_phase[c]    = carrier;
    assign stage_delay[c]   = delay;
    assign stage_doppler[c] = doppler;

    // Arm: pending for software, four-phase request towards the strobe
    always_ff @(posedge pclk or negedge rst_n) begin
      if (!rst_n) begin
        arm_pending[c] <= 1'b0;
        arm_req[c]     <= 1'b0;
      end else begin
        if (write_enable && (word_addr == A_ARM) && pwdata[c]) begin
          arm_pending[c] <= 1'b1;
        end else if (arm_req[c] && arm_ack_sync[c]) begin
          arm_pending[c] <= 1'b0;
        end
        if (arm_ack_sync[c]) begin
          arm_req[c] <= 1'b0;
        end else if (arm_pending[c]) begin
          arm_req[c] <= 1'b1;
        end
      end
    end

  end

endmodule
