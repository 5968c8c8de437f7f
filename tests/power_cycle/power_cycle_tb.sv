// ============================================================================
// power_cycle_tb.sv
// Power cycles of the final netlists against the model
// ============================================================================

`timescale 1ns / 1ps

module power_cycle_tb;

  import velour_pkg::*;
  import velour_model_pkg::*;
  import velour_tb_pkg::*;
  import switched_supply_pkg::vdd_sw;
  import switched_supply_pkg::clock_on;
  import switched_supply_pkg::loss;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_POWER        = 12'h00C;
  localparam logic [11:0] ADDR_EPOCH_CYCLES = 12'h010;
  localparam logic [11:0] ADDR_ARM          = 12'h018;
  localparam logic [11:0] ADDR_EPOCH_STAMP  = 12'h02C;
  localparam logic [11:0] ADDR_CS_ADDR      = 12'h040;
  localparam logic [11:0] ADDR_CS_DATA      = 12'h044;

  localparam int FIELD_CH_CFG     = 0;
  localparam int FIELD_CODE_RATE  = 1;
  localparam int FIELD_CODE_PHASE = 2;
  localparam int FIELD_CA_STATE   = 3;
  localparam int FIELD_CARR_PHASE = 4;
  localparam int FIELD_DELAY      = 5;
  localparam int FIELD_DOPPLER    = 6;

  localparam logic [31:0] GPS_CODE_RATE = 32'h1555_5555;
  localparam int          RELOAD_ROWS   = 8;
  localparam int          EPOCH_CYCLES  = MIN_EPOCH_CYCLES;

  function automatic logic [11:0] channel_address(int c, int field);
    return 12'h100 + 12'(32 * c) + 12'(4 * field);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam realtime CLK_PERIOD    = 8.695ns;
  localparam realtime SAMPLE_PERIOD = 81.459ns;
  localparam realtime PCLK_PERIOD   = 20ns;

  logic clk          = 1'b0;
  logic sample_clk   = 1'b0;
  logic pclk         = 1'b0;
  logic rst_n        = 1'b1;
  logic presetn      = 1'b1;
  logic sample_rst_n = 1'b1;

  initial begin
    #1;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #3;
    forever #(SAMPLE_PERIOD / 2) sample_clk = ~sample_clk;
  end

  initial begin
    #2;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // ==========================================================================
  // Design and bench units
  // ==========================================================================

  logic [1:0]  sample_i;
  logic [1:0]  sample_q;
  logic [11:0] paddr;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [31:0] pwdata;
  logic [3:0]  pstrb;
  logic [2:0]  pprot;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        pwr_sw_req;
  logic        pwr_sw_ack;
  logic [31:0] tdata;
  logic        tvalid;
  logic        tlast;
  logic        tready;
  logic        epoch_strobe;
  logic [9:0]  scan_out;

  velour_corr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .sample_clk    (sample_clk),
    .sample_rst_n  (sample_rst_n),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .s_apb_paddr   (paddr),
    .s_apb_psel    (psel),
    .s_apb_penable (penable),
    .s_apb_pwrite  (pwrite),
    .s_apb_pwdata  (pwdata),
    .s_apb_pstrb   (pstrb),
    .s_apb_pprot   (pprot),
    .s_apb_prdata  (prdata),
    .s_apb_pready  (pready),
    .s_apb_pslverr (pslverr),
    .pwr_sw_req    (pwr_sw_req),
    .pwr_sw_ack    (pwr_sw_ack),
    .m_axis_tdata  (tdata),
    .m_axis_tvalid (tvalid),
    .m_axis_tlast  (tlast),
    .m_axis_tready (tready),
    .epoch_strobe  (epoch_strobe),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (10'h000),
    .scan_out      (scan_out)
  );

  apb_master u_apb (
    .pclk    (pclk),
    .paddr   (paddr),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .pwdata  (pwdata),
    .pstrb   (pstrb),
    .pprot   (pprot),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr)
  );

  stream_sink u_sink (
    .clk    (clk),
    .rst_n  (rst_n),
    .tdata  (tdata),
    .tvalid (tvalid),
    .tlast  (tlast),
    .tready (tready)
  );

  power_regulator u_regulator (
    .req (pwr_sw_req),
    .ack (pwr_sw_ack)
  );

  // Netlist probes
  `include "power_cycle.svh"

  // ==========================================================================
  // Switched supply
  // ==========================================================================

  // VDD_SW counts as off from the fall of the request until the next
  // acknowledge, the widest window that the regulator allows. The partition's
  // outputs are forced unknown for that time, because an unpowered driver
  // gives no level even where the netlist has a tie cell.
  logic sw_on;

  assign sw_on = (pwr_sw_req === 1'b1) && (pwr_sw_ack === 1'b1);

  int      power_downs     = 0;
  int      power_ups       = 0;
  int      loss_failures   = 0;
  int      words_at_up     [$];
  int      flops_after_up  [$];

  initial begin
    forever begin
      if (sw_on) begin
        int words;
        int flops;
        words = sw_unknown_words();
        flops = sw_unknown_flops();
        // Outputs are released once the resets held at power-up have acted
        vdd_sw = 1'b1;
        #0;
        release_sw_outputs();
        power_ups++;
        words_at_up.push_back(words);
        $display("%0.1f ns  VDD_SW on: %0d of %0d SRAM words and %0d of %0d flops unknown", $realtime / 1ns,
                 words, SW_WORDS, flops, SW_FLOPS);
        if (words != SW_WORDS || flops != SW_FLOPS) begin
          $display("%0.1f ns  state survived VDD_SW off", $realtime / 1ns);
          loss_failures++;
        end
        fork
          begin
            #1;
            flops_after_up.push_back(sw_unknown_flops());
          end
          begin
            // Clocks start at a low phase of both, so that no flop sees a
            // rising edge from the supply alone
            wait (dut.u_sw.clk === 1'b0 && dut.u_sw.sample_clk === 1'b0);
            clock_on = sw_on;
          end
        join_none
      end else begin
        // The loss is toggled after the flops' resets have fallen, because the
        // kit's flop table lets an asserted reset win over the notifier
        if ($realtime > 0) begin
          power_downs++;
        end
        force_sw_outputs();
        vdd_sw   = 1'b0;
        clock_on = 1'b0;
        #1ps;
        loss     = ~loss;
        fill_sw_memories();
      end
      @(sw_on);
    end
  end

  // ==========================================================================
  // Unknown-value monitor
  // ==========================================================================

  string   phase    = "chip reset";
  bit      checking = 1'b0;
  string   phases          [$];
  int      samples         [string];
  int      unknowns        [string];
  string   first_name      [string];
  realtime first_time      [string];
  int      off_samples     [string];
  int      open_outputs    [string];
  int      open_clamps     [string];
  int      flops_lost      [string];

  bit reported [string];

  function automatic void note(string name, bit unknown);
    samples[phase]++;
    if (unknown) begin
      if (unknowns[phase] == 0) begin
        first_name[phase] = name;
        first_time[phase] = $realtime;
      end
      if (!reported.exists({phase, name})) begin
        reported[{phase, name}] = 1'b1;
        $display("%0.1f ns  %s: %s is unknown", $realtime / 1ns, phase, name);
      end
      unknowns[phase]++;
    end
  endfunction

  // Control outputs at every edge of their clock, data when it is qualified
  always @(negedge clk) begin
    if (checking) begin
      note("m_axis_tvalid", $isunknown(tvalid));
      note("m_axis_tlast", $isunknown(tlast));
      note("epoch_strobe", $isunknown(epoch_strobe));
      if (tvalid === 1'b1) begin
        note("m_axis_tdata", $isunknown(tdata));
      end
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      note("pwr_sw_req", $isunknown(pwr_sw_req));
      note("s_apb_pready", $isunknown(pready));
      note("s_apb_pslverr", $isunknown(pslverr));
    end
  end

  always @(posedge pclk) begin
    if (checking && psel === 1'b1 && penable === 1'b1 && pready === 1'b1 && pwrite === 1'b0) begin
      note("s_apb_prdata", $isunknown(prdata));
    end
  end

  // A top flop, once known, must never be unknown again. Flops without a reset
  // count from their first known value. scan_out is left out, because its
  // partition bits pass the clamps, which are checked as such, and the top's
  // bits come from flops checked here.

  // Flop names
  function automatic string flop_of(string name);
    for (int index = 0; index < name.len(); index++) begin
      if (name[index] == "$") begin
        return name.substr(0, index - 1);
      end
    end
    return name;
  endfunction

  function automatic string register_of(string name);
    string flop = flop_of(name);
    for (int index = 0; index < flop.len(); index++) begin
      if (flop[index] == "[") begin
        return flop.substr(0, index - 1);
      end
    end
    return flop;
  endfunction

  bit [AO_FLOPS-1:0] ao_known = '0;

  task automatic check_always_on();
    bit [AO_FLOPS-1:0] now_known;
    bit [AO_FLOPS-1:0] lost;
    now_known = ~(ao_q ^ ao_q);
    lost      = ao_known & ~now_known;
    if (checking && lost != '0) begin
      for (int index = 0; index < AO_FLOPS; index++) begin
        if (lost[index]) begin
          flops_lost[phase]++;
          note({"flop ", register_of(ao_flop_name[index])}, 1'b1);
        end
      end
    end
    if (checking) begin
      note("always-on flops", lost != '0);
    end
    ao_known = ao_known | now_known;
  endtask

  always @(negedge clk) check_always_on();
  always @(negedge pclk) check_always_on();

  // Partition outputs and clamps while VDD_SW is off
  always @(negedge clk) begin
    if (checking && !sw_on) begin
      off_samples[phase]++;
      if (!$isunknown(dut.u_sw.ctl_stopped) || !$isunknown(dut.u_sw.dump_valid)) begin
        open_outputs[phase]++;
      end
      if (clamps_holding() != ISO_CELLS) begin
        open_clamps[phase]++;
      end
    end
  end

  task automatic enter(string name);
    phase = name;
    phases.push_back(name);
    samples[name]      = 0;
    unknowns[name]     = 0;
    off_samples[name]  = 0;
    open_outputs[name] = 0;
    open_clamps[name]  = 0;
    flops_lost[name]   = 0;
    $display("%0.1f ns  phase %s", $realtime / 1ns, name);
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0);
    logic [31:0] unused;
    bit          error;
    u_apb.transfer(1'b1, address, data, 4'hF, 1'b0, 1'b0, unused, error);
    if (error != expect_error) begin
      fail($sformatf("write 0x%08h to 0x%03h: PSLVERR %0d", data, address, error));
    end
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data);
    bit error;
    u_apb.transfer(1'b0, address, 32'h0, 4'h0, 1'b0, 1'b0, data, error);
    if (error) begin
      fail($sformatf("read of 0x%03h ended with PSLVERR", address));
    end
  endtask

  task automatic wait_status(int bit_index, bit value, int limit_ns, string what);
    logic [31:0] data;
    int          waited = 0;
    read(ADDR_STATUS, data);
    while (data[bit_index] !== value && waited < limit_ns) begin
      #200;
      waited += 200;
      read(ADDR_STATUS, data);
    end
    if (data[bit_index] !== value) begin
      fail($sformatf("%s: STATUS[%0d] not %0d after %0d ns (0x%08h)", what, bit_index, value, limit_ns, data));
    end
  endtask

  task automatic wait_off(string what);
    int waited = 0;
    wait_status(1, 1'b0, 60000, what);
    wait_status(0, 1'b0, 60000, what);
    while (pwr_sw_ack !== 1'b0 && waited < 60000) begin
      #100;
      waited += 100;
    end
    if (pwr_sw_ack !== 1'b0) begin
      fail($sformatf("%s: pwr_sw_ack still %b after %0d ns", what, pwr_sw_ack, waited));
    end
  endtask

  // ==========================================================================
  // Epochs, steering and the model
  // ==========================================================================

  velour_stimulus  stimulus;
  velour_session   sessions [$];
  velour_session   session;
  channel_config_t shadow_config [CHANNELS];
  bit [63:0]       shadow_code [2][CODE_ROWS];
  int              staging_delay [CHANNELS];
  bit [31:0]       staging_doppler [CHANNELS];
  steering_t       active [CHANNELS];
  bit [7:0]        arm_pending = '0;

  longint          cycle_count       = 0;
  int              sample_edges      = 0;
  int              strobe_count      = 0;
  longint          last_strobe_cycle = 0;
  longint          release_cycle     = 0;
  int              epoch_in_effect   = FLIGHT_EPOCH_CYCLES;
  int              epoch_pending     = 0;
  int              packets_total     = 0;
  velour_session   stamp_session;
  int              stamp_index;
  longint          stamp_due         = 0;

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
  end

  // Sample port: the value present at sample_clk edge k is sample_log[k]
  initial begin
    stimulus = new();
    sample_log.push_back(4'b0000);
    {sample_i, sample_q} = 4'b0000;
  end

  // Sample 0 of a start is taken on the second rising edge of sample_clk
  // after the enable rises, on the clk edge that ends the strobe's cycle, and
  // edge k takes sample_log[k - 1]. The edges are counted where they are
  // numbered, so that an edge at the very time of the rise is never counted,
  // whichever process the simulator runs first.
  velour_session zero_session;
  realtime       enable_rise_ns;
  int            edges_after_enable;

  always @(posedge sample_clk) begin
    bit [3:0] next;
    sample_edges = sample_edges + 1;
    next = stimulus.sample_at(sample_edges);
    sample_log.push_back(next);
    {sample_i, sample_q} <= next;
    if (zero_session != null && $realtime > enable_rise_ns) begin
      edges_after_enable++;
      if (edges_after_enable == 2) begin
        zero_session.zero_edge = sample_edges - 1;
        zero_session           = null;
      end
    end
  end

  // Strobe: steering commit and the epochs of the running start
  always @(posedge clk) begin
    if (epoch_strobe === 1'b1) begin
      strobe_count      = strobe_count + 1;
      last_strobe_cycle = cycle_count;
      for (int c = 0; c < CHANNELS; c++) begin
        if (arm_pending[c]) begin
          active[c].delay   = staging_delay[c];
          active[c].doppler = staging_doppler[c];
        end
      end
      arm_pending = '0;
      if (epoch_pending != 0) begin
        epoch_in_effect = epoch_pending;
        epoch_pending   = 0;
      end
      if (session != null && session.running) begin
        if (!session.started) begin
          session.started    = 1'b1;
          session.start_ns   = $time;
          stimulus.reference = sample_edges + 1;
          zero_session       = session;
          enable_rise_ns     = $realtime;
          edges_after_enable = 0;
        end
        session.add_epoch(active, sample_edges);
        stamp_session = session;
        stamp_index   = session.epochs.size() - 1;
        stamp_due     = cycle_count + 800;
      end
    end
  end

  // EPOCH_STAMP after every strobe of a start, for the packet checker
  initial begin
    forever begin
      @(posedge clk);
      if (stamp_due != 0 && cycle_count >= stamp_due) begin
        logic [31:0] data;
        bit          error;
        stamp_due = 0;
        if (stamp_session != null && stamp_session.running) begin
          u_apb.transfer(1'b0, ADDR_EPOCH_STAMP, 32'h0, 4'h0, 1'b0, 1'b0, data, error);
          if (!error && !$isunknown(data)) begin
            stamp_session.epochs[stamp_index].stamp       = data;
            stamp_session.epochs[stamp_index].stamp_known = 1'b1;
          end
        end
      end
    end
  end

  function automatic velour_session session_for(velour_packet packet);
    for (int i = sessions.size() - 1; i >= 0; i--) begin
      if (sessions[i].started && packet.first_ns > sessions[i].start_ns) begin
        return sessions[i];
      end
    end
    return null;
  endfunction

  // Every packet against the model. A start's first packet must match with
  // sample 0 on its own edge and add no error
  int zero_starts  = 0;
  int zero_on_edge = 0;

  initial begin
    forever begin
      velour_packet  packet;
      velour_session owner;
      int            waited;
      bit            first;
      int            errors_before;
      @(posedge clk);
      if (u_sink.packets.size() != 0) begin
        packet = u_sink.packets.pop_front();
        packets_total++;
        owner  = session_for(packet);
        if (owner == null) begin
          fail($sformatf("packet ending at %0t belongs to no start", packet.last_ns));
        end else begin
          waited = 0;
          while (!owner.ready_for(packet) && waited < 4 * EPOCH_CYCLES) begin
            @(posedge clk);
            waited++;
          end
          first         = (owner.sample_zero < 0);
          errors_before = owner.errors;
          owner.check_packet(packet);
          if (first) begin
            zero_starts++;
            if (owner.zero_edge >= 0 && owner.sample_zero == owner.zero_edge && owner.errors == errors_before) begin
              zero_on_edge++;
            end
          end
          if (owner == session && owner.sample_zero >= 0) begin
            stimulus.reference = owner.sample_zero;
          end
        end
      end
    end
  end

  function automatic longint cycles_to_strobe();
    longint next;
    next = (strobe_count == 0) ? release_cycle + FLIGHT_EPOCH_CYCLES : last_strobe_cycle + epoch_in_effect;
    return next - cycle_count;
  endfunction

  task automatic wait_strobes(int count);
    int seen = strobe_count;
    while (strobe_count < seen + count) begin
      @(posedge clk);
    end
  endtask

  // ==========================================================================
  // Configuration
  // ==========================================================================

  function automatic logic [31:0] config_word(channel_config_t value, int field);
    case (field)
      FIELD_CH_CFG:     return {19'h0, value.prn_index, 7'h0, value.system};
      FIELD_CODE_RATE:  return value.code_rate;
      FIELD_CODE_PHASE: return value.code_phase;
      FIELD_CA_STATE:   return {12'h0, value.ca_state};
      default:          return value.carr_phase;
    endcase
  endfunction

  // Channels 0 to 4 are GPS and 5 to 7 Galileo. Channels 0 and 1 take the
  // given delays, the others random ones
  task automatic configure(int delay_first, int delay_second);
    int prn_list [5] = '{1, 7, 13, 20, 31};
    for (int c = 0; c < CHANNELS; c++) begin
      channel_config_t value;
      int              delay;
      int              peak;
      value.system     = (c >= 5);
      value.prn_index  = 5'((value.system ? c + 1 : prn_list[c]) - 1);
      value.code_rate  = GPS_CODE_RATE + $urandom_range(4000) - 2000;
      value.code_phase = {12'($urandom_range(value.system ? 4091 : 1022)), 20'($urandom())};
      value.ca_state   = {10'($urandom_range(1023, 1)), 10'($urandom_range(1023, 1))};
      value.carr_phase = $urandom();
      for (int field = FIELD_CH_CFG; field <= FIELD_CARR_PHASE; field++) begin
        write(channel_address(c, field), config_word(value, field));
      end
      shadow_config[c] = value;
      delay = (c == 0) ? delay_first : (c == 1) ? delay_second : $urandom_range(DELAY_MAX, DELAY_MIN);
      peak  = $urandom_range(LAGS - 1);
      staging_delay[c]   = delay;
      staging_doppler[c] = 32'($urandom_range(3500000)) - 32'd1750000;
      write(channel_address(c, FIELD_DELAY), staging_delay[c]);
      write(channel_address(c, FIELD_DOPPLER), staging_doppler[c]);
      stimulus.amplitude[c]  = (c < 2) ? 0.6 : 0.3;
      stimulus.true_delay[c] = delay + peak;
      stimulus.doppler[c]    = staging_doppler[c];
    end
    stimulus.mode = 0;
  endtask

  // Fresh code rows of the Galileo channels from their start chip on, enough
  // for a few short epochs. The rest of both stores stays unknown.
  task automatic reload_codes();
    for (int c = 0; c < CHANNELS; c++) begin
      if (shadow_config[c].system) begin
        for (int index = 0; index < 2 * RELOAD_ROWS; index++) begin
          int store = index % 2;
          int row   = c * 64 + (int'(shadow_config[c].code_phase[31:26]) + index / 2) % 64;
          shadow_code[store][row] = {$urandom(), $urandom()};
          write(ADDR_CS_ADDR, {21'h0, 1'(store), 9'(row), 1'b0});
          write(ADDR_CS_DATA, shadow_code[store][row][31:0]);
          write(ADDR_CS_DATA, shadow_code[store][row][63:32]);
        end
      end
    end
  endtask

  // Code words read back unknown or wrong
  task automatic verify_codes(output int wrong, output int words);
    wrong = 0;
    words = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (shadow_config[c].system) begin
        for (int index = 0; index < 2 * RELOAD_ROWS; index++) begin
          int store = index % 2;
          int row   = c * 64 + (int'(shadow_config[c].code_phase[31:26]) + index / 2) % 64;
          write(ADDR_CS_ADDR, {21'h0, 1'(store), 9'(row), 1'b0});
          for (int half = 0; half < 2; half++) begin
            logic [31:0] data;
            read(ADDR_CS_DATA, data);
            words++;
            if (data !== (half ? shadow_code[store][row][63:32] : shadow_code[store][row][31:0])) begin
              wrong++;
            end
          end
        end
      end
    end
  endtask

  task automatic start_run(string name);
    if (cycles_to_strobe() < 3000) begin
      wait_strobes(1);
      repeat (20) @(posedge clk);
    end
    write(ADDR_ARM, 32'hFF);
    arm_pending = 8'hFF;
    write(ADDR_CTRL, 32'h1);
    session = new(name, 1, 1);
    session.channel_config = shadow_config;
    session.code_store     = shadow_code;
    session.incoh          = 1;
    session.running        = 1'b1;
    sessions.push_back(session);
    stimulus.configure(shadow_config, shadow_code);
  endtask

  task automatic drain(int limit_cycles);
    int waited = 0;
    while ((u_sink.packets.size() != 0 || tvalid === 1'b1) && waited < limit_cycles) begin
      @(posedge clk);
      waited++;
    end
    repeat (50) @(posedge clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // R7 times
  realtime presetn_time;
  realtime clamp_time;
  realtime sw_reset_time;
  realtime request_time;
  int      clamps_at_reset;
  int      clamps_at_request;

  // R8 sample side
  int      sample_rst_n_falls   = 0;
  int      sample_unknown_off   = -1;
  int      sample_unknown_ready = -1;
  int      sample_unknown_run   = -1;

  // R3 code store and workload
  int      code_wrong     = 0;
  int      code_words     = 0;
  int      packets_first  = 0;
  int      packets_second = 0;

  always @(negedge sample_rst_n) begin
    if (checking) begin
      sample_rst_n_falls++;
    end
  end

  realtime run_start;

  initial begin
    run_start = $realtime;
    foreach (active[c]) begin
      active[c].delay   = DELAY_MIN;
      active[c].doppler = '0;
    end
    foreach (shadow_code[s, r]) begin
      shadow_code[s][r] = '0;
    end

    // Chip reset with VDD_SW off
    enter("chip reset");
    #1;
    rst_n        = 1'b0;
    presetn      = 1'b0;
    sample_rst_n = 1'b0;
    repeat (2) @(posedge pclk);
    checking = 1'b1;
    repeat (10) @(posedge pclk);
    rst_n        = 1'b1;
    presetn      = 1'b1;
    sample_rst_n = 1'b1;
    release_cycle = cycle_count;
    repeat (10) @(posedge pclk);

    // The first strobe comes after the reset epoch length, and the short
    // length takes effect from it. The partition stays off until shortly
    // before.
    enter("VDD_SW off after the chip reset");
    write(ADDR_EPOCH_CYCLES, EPOCH_CYCLES);
    epoch_pending = EPOCH_CYCLES;

    // RUN is refused while VDD_SW is off
    write(ADDR_CTRL, 32'h1, 1'b1);
    configure(DELAY_MIN, 1000);
    while (cycles_to_strobe() > 12000) begin
      repeat (500) @(posedge clk);
    end

    // Traffic, then presetn alone in the second epoch (R7)
    enter("power-up 1 and traffic");
    write(ADDR_POWER, 32'h1);
    wait_status(0, 1'b1, 60000, "power-up 1");
    reload_codes();
    start_run("before presetn");
    wait_strobes(2);
    repeat (3000) @(posedge clk);
    packets_first = session.packets_checked;

    enter("presetn in traffic");
    @(posedge pclk);
    #3;
    presetn = 1'b0;
    presetn_time  = $realtime;
    epoch_pending = FLIGHT_EPOCH_CYCLES;
    clamp_time    = 0;
    sw_reset_time = 0;
    request_time  = 0;
    // Each time stays 0 if its event never comes, which fails R7
    fork
      begin
        fork
          begin
            while (clamps_engaged() != ISO_CELLS) @(posedge clk or negedge clk);
            clamp_time = $realtime;
          end
          begin
            @(negedge dut.u_sw.rst_n);
            sw_reset_time   = $realtime;
            clamps_at_reset = clamps_engaged();
          end
          begin
            @(negedge pwr_sw_req);
            request_time      = $realtime;
            clamps_at_request = clamps_engaged();
          end
          begin
            repeat (4) @(posedge pclk);
            presetn <= 1'b1;
          end
        join
      end
      repeat (5000) @(posedge pclk);
    join_any
    disable fork;
    presetn = 1'b1;
    session.running = 1'b0;
    wait_off("presetn");
    foreach (shadow_code[s, r]) begin
      shadow_code[s][r] = '0;
    end

    // presetn returned EPOCH_CYCLES to its reset value, which the next strobe
    // commits. The short length is written again after that strobe, and the
    // partition stays off until shortly before the end of the long epoch.
    enter("VDD_SW off after presetn");
    sample_unknown_off = sample_unknown_flops(1'b0);
    wait_strobes(1);
    repeat (20) @(posedge clk);
    write(ADDR_EPOCH_CYCLES, EPOCH_CYCLES);
    epoch_pending = EPOCH_CYCLES;
    while (cycles_to_strobe() > 15000) begin
      repeat (500) @(posedge clk);
    end

    // Power-up, reconfiguration and reload (R3, R8)
    enter("power-up 2 and reload");
    write(ADDR_POWER, 32'h1);
    wait_status(0, 1'b1, 60000, "power-up 2");
    sample_unknown_ready = sample_unknown_flops(1'b1);
    configure(DELAY_MIN, 4000);
    reload_codes();
    verify_codes(code_wrong, code_words);

    enter("workload after power-up 2");
    start_run("delays 32 and 4000");
    wait_strobes(3);
    repeat (2000) @(posedge clk);
    sample_unknown_run = sample_unknown_flops(1'b0);
    write(ADDR_CTRL, 32'h0);
    wait_status(2, 1'b0, 20000, "stop");
    session.running = 1'b0;
    drain(5000);
    packets_second = session.packets_checked;

    enter("POWER.ON cleared");
    write(ADDR_POWER, 32'h0);
    wait_off("power-down");
    repeat (100) @(posedge clk);
    report(1'b0);
  end

  // ==========================================================================
  // Verdicts
  // ==========================================================================

  // Also called by the watchdog, so that a run that hangs still gives the
  // verdicts of the parts it reached
  task automatic report(bit timed_out);
    int failed;
    checking = 1'b0;
    failed   = int'(timed_out);

    // Unknown values per phase
    foreach (phases[index]) begin
      automatic string name = phases[index];
      if (unknowns[name] == 0) begin
        $display("PASS %s: %0d samples, %0d with VDD_SW off, none unknown", name, samples[name], off_samples[name]);
      end else begin
        $display("FAIL %s: %0d samples, %0d with VDD_SW off, %0d unknown (%0d always-on flops), first %s at %0.1f ns",
                 name, samples[name], off_samples[name], unknowns[name], flops_lost[name], first_name[name],
                 first_time[name] / 1ns);
        failed++;
      end
    end

    // Isolation while off
    begin
      int off_total;
      int known_total;
      int open_total;
      off_total   = 0;
      known_total = 0;
      open_total  = 0;
      foreach (phases[index]) begin
        off_total   += off_samples[phases[index]];
        known_total += open_outputs[phases[index]];
        open_total  += open_clamps[phases[index]];
      end
      if (off_total > 0 && known_total == 0 && open_total == 0) begin
        $display("PASS isolation: %0d clk samples with VDD_SW off, partition outputs unknown and all %0d clamps holding in every one",
                 off_total, ISO_CELLS);
      end else begin
        $display("FAIL isolation: %0d clk samples with VDD_SW off, partition outputs known in %0d, clamps open in %0d",
                 off_total, known_total, open_total);
        failed++;
      end
    end

    // State loss
    if (power_ups == 2 && power_downs == 2 && loss_failures == 0 && words_at_up[1] == SW_WORDS &&
        flops_after_up[1] > 0) begin
      $display("PASS state loss: %0d power-ups, at each all %0d SRAM words and all %0d flops unknown; %0d flops left unknown by the partition reset at power-up 2",
               power_ups, SW_WORDS, SW_FLOPS, flops_after_up[1]);
    end else begin
      $display("FAIL state loss: %0d power-ups, %0d power-downs, %0d with state kept over VDD_SW off",
               power_ups, power_downs, loss_failures);
      failed++;
    end
    $display("FIGURE sw_flops %0d", SW_FLOPS);
    $display("FIGURE sw_sram_words %0d", SW_WORDS);
    if (flops_after_up.size() > 1) begin
      $display("FIGURE sw_flops_unknown_after_reset %0d", flops_after_up[1]);
    end

    // R7
    if (clamp_time > presetn_time && sw_reset_time >= clamp_time && request_time >= sw_reset_time &&
        clamps_at_reset == ISO_CELLS && clamps_at_request == ISO_CELLS &&
        request_time - presetn_time < 200 * PCLK_PERIOD) begin
      $display("PASS R7 presetn: clamps engaged %0.1f ns after presetn, partition reset at %0.1f ns, pwr_sw_req low at %0.1f ns",
               (clamp_time - presetn_time) / 1ns, (sw_reset_time - presetn_time) / 1ns,
               (request_time - presetn_time) / 1ns);
    end else begin
      $display("FAIL R7 presetn: clamps %0.1f ns, partition reset %0.1f ns (%0d of %0d clamps), request %0.1f ns (%0d clamps) after presetn",
               (clamp_time - presetn_time) / 1ns, (sw_reset_time - presetn_time) / 1ns, clamps_at_reset, ISO_CELLS,
               (request_time - presetn_time) / 1ns, clamps_at_request);
      failed++;
    end
    $display("FIGURE presetn_to_request_ns %0.1f", (request_time - presetn_time) / 1ns);

    // R8
    if (sample_rst_n_falls == 0 && sample_unknown_off == SAMPLE_FLOPS && sample_unknown_ready == 0 &&
        sample_unknown_run == 0) begin
      $display("PASS R8 sample side: sample_rst_n high throughout, %0d flops unknown while off, all %0d with a reset known at power-up, all known in the workload",
               SAMPLE_FLOPS, SAMPLE_RESET_FLOPS);
    end else begin
      $display("FAIL R8 sample side: sample_rst_n fell %0d times, %0d of %0d flops unknown while off, %0d of %0d with a reset unknown at power-up, %0d unknown in the workload",
               sample_rst_n_falls, sample_unknown_off, SAMPLE_FLOPS, sample_unknown_ready, SAMPLE_RESET_FLOPS,
               sample_unknown_run);
      failed++;
    end

    // R3
    if (code_wrong == 0 && code_words > 0 && packets_second == 2 && session != null && session.errors == 0) begin
      $display("PASS R3 workload: %0d code words read back, 2 packets match the model at delays 32 and 4000",
               code_words);
    end else begin
      $display("FAIL R3 workload: %0d of %0d code words wrong, %0d packets checked, %0d differ from the model",
               code_wrong, code_words, packets_second, (session == null) ? 0 : session.errors);
      failed++;
    end

    // Sample 0
    if (sessions.size() > 0 && zero_starts == sessions.size() && zero_on_edge == zero_starts) begin
      $display("PASS sample 0: the first packet of all %0d starts matches with sample 0 on the second sample_clk edge after the enable",
               zero_starts);
    end else begin
      $display("FAIL sample 0: %0d of %0d starts checked, %0d with sample 0 on the second sample_clk edge after the enable",
               zero_starts, sessions.size(), zero_on_edge);
      failed++;
    end

    // Scoreboard, stream and registers
    if (failures == 0) begin
      $display("PASS bench: %0d packets checked against the model, no errors", packets_total);
    end else begin
      $display("FAIL bench: %0d errors", failures);
      failed++;
    end
    $display("FIGURE packets_before_presetn %0d", packets_first);
    $display("FIGURE packets_total %0d", packets_total);
    $display("FIGURE power_cycle_time_us %0.1f", ($realtime - run_start) / 1us);

    if (failed > 0) begin
      $error("power cycle failed in %0d parts", failed);
    end else begin
      $display("PASS all %0d checks", phases.size() + 7);
    end
    $finish;
  endtask


  // Watchdog
  initial begin
    #4ms;
    $display("FAIL watchdog: run still going at %0.1f us in phase %s, %0d strobes, %0d packets",
             $realtime / 1us, phase, strobe_count, packets_total);
    report(1'b1);
  end

endmodule
