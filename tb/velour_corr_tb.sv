// ============================================================================
// velour_corr_tb.sv
// Self-checking top-level testbench of velour_corr
// ============================================================================

module velour_corr_tb;

  import velour_pkg::*;
  import velour_model_pkg::*;
  import velour_tb_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_CTRL           = 12'h004;
  localparam logic [11:0] ADDR_STATUS         = 12'h008;
  localparam logic [11:0] ADDR_POWER          = 12'h00C;
  localparam logic [11:0] ADDR_EPOCH_CYCLES   = 12'h010;
  localparam logic [11:0] ADDR_INCOH_EPOCHS   = 12'h014;
  localparam logic [11:0] ADDR_ARM            = 12'h018;
  localparam logic [11:0] ADDR_LOST_SAMPLES   = 12'h020;
  localparam logic [11:0] ADDR_DROPPED_SUMS   = 12'h024;
  localparam logic [11:0] ADDR_DISCARDED_SUMS = 12'h028;
  localparam logic [11:0] ADDR_EPOCH_STAMP    = 12'h02C;
  localparam logic [11:0] ADDR_STROBE_PHASE   = 12'h030;
  localparam logic [11:0] ADDR_BUSY_CYCLES    = 12'h034;
  localparam logic [11:0] ADDR_BATCHES        = 12'h038;
  localparam logic [11:0] ADDR_CS_ADDR        = 12'h040;
  localparam logic [11:0] ADDR_CS_DATA        = 12'h044;

  localparam int FIELD_CH_CFG     = 0;
  localparam int FIELD_CODE_RATE  = 1;
  localparam int FIELD_CODE_PHASE = 2;
  localparam int FIELD_CA_STATE   = 3;
  localparam int FIELD_CARR_PHASE = 4;
  localparam int FIELD_DELAY      = 5;
  localparam int FIELD_DOPPLER    = 6;
  localparam int FIELD_RESERVED   = 7;

  localparam logic [31:0] GPS_CODE_RATE = 32'h1555_5555;

  function automatic logic [11:0] channel_address(int c, int field);
    return 12'h100 + 12'(32 * c) + 12'(4 * field);
  endfunction

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real   clk_period_ns    = 8.695;
  real   sample_period_ns = 81.459;
  real   pclk_period_ns   = 20.0;
  string test_name        = "workload";

  logic clk          = 1'b0;
  logic sample_clk   = 1'b0;
  logic pclk         = 1'b0;
  logic rst_n        = 1'b1;
  logic presetn      = 1'b1;
  logic sample_rst_n = 1'b1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
  end

  initial begin
    #1;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The sample clock can be stopped (it then rests low) and its period changed
  bit sample_clk_running = 1'b1;

  initial begin
    #3;
    forever begin
      #(sample_period_ns / 2.0);
      if (sample_clk_running || sample_clk) begin
        sample_clk = ~sample_clk;
      end
    end
  end

  initial begin
    #2;
    forever begin
      #(pclk_period_ns / 2.0);
      pclk = ~pclk;
    end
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
  logic        test_mode = 1'b1;
  logic        scan_en   = 1'b0;
  logic [9:0]  scan_in   = '0;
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
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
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

  // ==========================================================================
  // Bench state
  // ==========================================================================

  velour_stimulus  stimulus;
  velour_session   sessions [$];
  velour_session   session;

  channel_config_t shadow_config [CHANNELS];
  bit [63:0]       shadow_code [2][CODE_ROWS];
  int              staging_delay [CHANNELS];
  bit [31:0]       staging_doppler [CHANNELS];
  steering_t       active [CHANNELS];
  bit [7:0]        arm_pending;
  int              shadow_incoh;
  int              shadow_epoch_cycles;

  longint          cycle_count    = 0;
  int              sample_edges   = 0;
  int              strobe_count   = 0;
  time             last_strobe_ns = 0;
  longint          last_strobe_cycle = 0;
  int              last_strobe_edge  = 0;
  longint          strobe_gaps [$];
  bit              check_strobe_period = 1'b0;
  event            strobe_seen;

  // Stamp and phase reads after each strobe
  velour_session   stamp_session;
  int              stamp_index;
  longint          stamp_due;
  bit              track_phase = 1'b0;
  bit              phase_seen [1024];
  int              phase_reads = 0;
  int              last_phase  = -1;

  int              packets_total  = 0;

  logic [11:0] unmapped_addresses [8] = '{12'h01C, 12'h03C, 12'h048, 12'h0FC, 12'h200, 12'h400, 12'hFFC, 12'h080};

  typedef struct {
    logic [11:0] address;
    logic [31:0] value;
  } register_value_t;

  register_value_t reset_values [7] = '{
    '{ADDR_ID,           {16'h5643, 8'h01, 8'(LAGS)}},
    '{ADDR_CTRL,         32'h0},
    '{ADDR_POWER,        32'h0},
    '{ADDR_EPOCH_CYCLES, FLIGHT_EPOCH_CYCLES},
    '{ADDR_INCOH_EPOCHS, 32'h1},
    '{ADDR_ARM,          32'h0},
    '{ADDR_CS_ADDR,      32'h0}
  };

  function automatic logic [31:0] channel_reset_value(int field);
    case (field)
      FIELD_CA_STATE: return 32'hFFFFF;
      FIELD_DELAY:    return DELAY_MIN;
      default:        return 32'h0;
    endcase
  endfunction

  // Epoch length in effect, for predicting the next strobe
  int              epoch_in_effect = FLIGHT_EPOCH_CYCLES;
  int              epoch_pending   = 0;
  longint          release_cycle   = 0;

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
  end

  // First rising edge of clk and the period, as simulated
  realtime first_edge_ns = 0.0;
  realtime clk_edge_ns   = 0.0;

  initial begin
    @(posedge clk);
    first_edge_ns = $realtime;
    @(posedge clk);
    clk_edge_ns = $realtime - first_edge_ns;
  end

  // ==========================================================================
  // Sample port: the value present at sample_clk edge k is sample_log[k]
  // ==========================================================================

  initial begin
    stimulus = new();
    sample_log.push_back(4'b0000);
    {sample_i, sample_q} = 4'b0000;
  end

  always @(posedge sample_clk) begin
    bit [3:0] next;
    sample_edges = sample_edges + 1;
    next = stimulus.sample_at(sample_edges);
    sample_log.push_back(next);
    {sample_i, sample_q} <= next;
  end

  // ==========================================================================
  // Strobe monitor: steering commit, epochs of the running session
  // ==========================================================================

  always @(posedge clk) begin
    if (epoch_strobe === 1'b1) begin
      if (check_strobe_period && strobe_count > 0) begin
        strobe_gaps.push_back(cycle_count - last_strobe_cycle);
      end
      strobe_count      = strobe_count + 1;
      last_strobe_ns    = $time;
      last_strobe_cycle = cycle_count;
      last_strobe_edge  = sample_edges;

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
          session.started  = 1'b1;
          session.start_ns = $time;
          stimulus.reference = sample_edges + 1;
        end
        session.add_epoch(active, sample_edges);
        stamp_session = session;
        stamp_index   = session.epochs.size() - 1;
        stamp_due     = cycle_count + 800;
      end else if (track_phase) begin
        stamp_session = null;
        stamp_due     = cycle_count + 800;
      end
      -> strobe_seen;
    end
  end

  initial begin
    forever begin
      while (stamp_due == 0) begin
        @(strobe_seen);
      end
      wait_until_cycle(stamp_due);
      if (stamp_due != 0 && cycle_count >= stamp_due) begin
        velour_session target;
        int            index;
        logic [31:0]   data;
        bit            error;
        target    = stamp_session;
        index     = stamp_index;
        stamp_due = 0;
        if (target != null && target.running) begin
          u_apb.transfer(1'b0, ADDR_EPOCH_STAMP, 32'h0, 4'h0, 1'b0, 1'b0, data, error);
          if (!error) begin
            if (index == 0 && data != 0) begin
              fail($sformatf("%s: EPOCH_STAMP reads %0d in the first epoch after a start", target.name, data));
            end
            if (index > 0 && target.epochs[index - 1].stamp_known && data <= target.epochs[index - 1].stamp) begin
              fail($sformatf("%s: EPOCH_STAMP %0d does not advance past %0d", target.name, data,
                             target.epochs[index - 1].stamp));
            end
            target.epochs[index].stamp       = data;
            target.epochs[index].stamp_known = 1'b1;
          end
        end
        if (track_phase) begin
          u_apb.transfer(1'b0, ADDR_STROBE_PHASE, 32'h0, 4'h0, 1'b0, 1'b0, data, error);
          if (!error) begin
            phase_seen[data[9:0]] = 1'b1;
            phase_reads++;
            last_phase = int'(data[9:0]);
            if (phase_reads <= 4) begin
              $display("strobe %0d: STROBE_PHASE %0d", strobe_count, data);
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Packet checker
  // ==========================================================================

  function automatic velour_session session_for(velour_packet packet);
    for (int i = sessions.size() - 1; i >= 0; i--) begin
      if (sessions[i].started &&
          packet.first_ns > sessions[i].start_ns + longint'(MIN_EPOCH_CYCLES * clk_period_ns)) begin
        return sessions[i];
      end
    end
    return null;
  endfunction

  initial begin
    forever begin
      velour_packet  packet;
      velour_session owner;
      int            waited;
      while (u_sink.packets.size() == 0) begin
        @(u_sink.packet_taken);
      end
      @(posedge clk);
      if (u_sink.packets.size() != 0) begin
        packet = u_sink.packets.pop_front();
        packets_total++;
        owner  = session_for(packet);
        check_header_form(packet, owner != null && owner.lossy);
        if (owner == null) begin
          fail($sformatf("packet ending at %0t belongs to no start", packet.last_ns));
        end else if (owner.lossy) begin
          owner.packets_lossy++;
        end else begin
          waited = 0;
          while (!owner.ready_for(packet) && waited < 4 * FLIGHT_EPOCH_CYCLES) begin
            @(posedge clk);
            waited++;
          end
          owner.check_packet(packet);
          if (owner == session && stimulus.reference != owner.sample_zero && owner.sample_zero >= 0) begin
            stimulus.reference = owner.sample_zero;
          end
        end
      end
    end
  end

  // A start whose batches overflow has every sum flagged as lost, and only
  // its header is checked
  function automatic void check_header_form(velour_packet packet, bit lossy);
    bit [31:0] header;
    if (packet.words.size() != packet_limit()) begin
      fail($sformatf("packet ending at %0t has %0d words", packet.last_ns, packet.words.size()));
      return;
    end
    header = packet.words[0];
    if (header[31:24] != 8'hC5 || header[15:8] != LAGS[7:0] || header[7:3] != 0 || header[23:16] == 0) begin
      fail($sformatf("packet ending at %0t has header 0x%08h", packet.last_ns, header));
    end
    if (header[2] != lossy) begin
      fail($sformatf("packet ending at %0t has the lost flag %0d, %0d expected", packet.last_ns, header[2], lossy));
    end
  endfunction

  // ==========================================================================
  // Register access
  // ==========================================================================

  // Every access of the runs goes through one process, so that the timed APB
  // code exists once; the callers below only post a request and wait for it.
  localparam int ACCESS_WRITE       = 0;
  localparam int ACCESS_WRITE_ERROR = 1;
  localparam int ACCESS_READ        = 2;
  localparam int ACCESS_READ_ERROR  = 3;
  localparam int ACCESS_EXPECT      = 4;
  localparam int ACCESS_RAW_WRITE   = 5;
  localparam int ACCESS_RAW_READ    = 6;

  int          access_kind;
  logic [11:0] access_address;
  logic [31:0] access_data;
  logic [3:0]  access_strobe;
  string       access_what;
  logic [31:0] access_result;
  bit          access_error;
  int          access_posted = 0;
  int          access_done   = 0;

  initial begin
    forever begin
      logic [31:0] data;
      bit          error;
      bit          write;
      wait (access_posted != access_done);
      write = (access_kind == ACCESS_WRITE || access_kind == ACCESS_WRITE_ERROR || access_kind == ACCESS_RAW_WRITE);
      u_apb.transfer(write, access_address, write ? access_data : 32'h0, write ? access_strobe : 4'h0, 1'b0, 1'b0,
                     data, error);
      case (access_kind)
        ACCESS_WRITE: begin
          if (error) begin
            fail($sformatf("write 0x%08h to 0x%03h ended with PSLVERR", access_data, access_address));
          end
        end
        ACCESS_WRITE_ERROR: begin
          if (!error) begin
            fail($sformatf("%s: write 0x%08h to 0x%03h was accepted, PSLVERR expected", access_what, access_data,
                           access_address));
          end
        end
        ACCESS_READ, ACCESS_EXPECT: begin
          if (error) begin
            fail($sformatf("read of 0x%03h ended with PSLVERR", access_address));
          end else if (access_kind == ACCESS_EXPECT && data !== access_data) begin
            fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", access_what, access_address, data,
                           access_data));
          end
        end
        ACCESS_READ_ERROR: begin
          if (!error) begin
            fail($sformatf("%s: read of 0x%03h was accepted, PSLVERR expected", access_what, access_address));
          end
        end
        default: ;
      endcase
      access_result = data;
      access_error  = error;
      access_done++;
    end
  end

  task automatic access(int kind, logic [11:0] address, logic [31:0] data, string what = "",
                        logic [3:0] strobe = 4'hF);
    access_kind    = kind;
    access_address = address;
    access_data    = data;
    access_strobe  = strobe;
    access_what    = what;
    access_posted++;
    wait (access_done == access_posted);
  endtask

  task automatic write_ok(logic [11:0] address, logic [31:0] data);
    access(ACCESS_WRITE, address, data);
  endtask

  task automatic write_error(logic [11:0] address, logic [31:0] data, string what);
    access(ACCESS_WRITE_ERROR, address, data, what);
  endtask

  task automatic read_ok(logic [11:0] address, output logic [31:0] data);
    access(ACCESS_READ, address, 32'h0);
    data = access_result;
  endtask

  task automatic read_error(logic [11:0] address, string what);
    access(ACCESS_READ_ERROR, address, 32'h0, what);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] value, string what);
    access(ACCESS_EXPECT, address, value, what);
  endtask

  // Returns PSLVERR instead of judging it
  task automatic write_raw(logic [11:0] address, logic [31:0] data, output bit error, input logic [3:0] strobe = 4'hF);
    access(ACCESS_RAW_WRITE, address, data, "", strobe);
    error = access_error;
  endtask

  // Rising edges of clk up to now, the first one counted as 1
  function automatic longint edges_so_far();
    if ($realtime < first_edge_ns) begin
      return 0;
    end
    return longint'($floor(($realtime - first_edge_ns) / clk_edge_ns + 1.0e-6)) + 1;
  endfunction

  // Returns in the active region of the given rising edge, as a loop over
  // @(posedge clk) would. A long wait sleeps to half a period before that
  // edge, so that the process is not resumed in every cycle.
  task automatic wait_edge(longint number);
    realtime due;
    if (clk_edge_ns > 0.0) begin
      due = first_edge_ns + real'(number - 1) * clk_edge_ns - clk_edge_ns / 2.0;
      if (due > $realtime) begin
        #(due - $realtime);
      end
    end
    while (edges_so_far() < number) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_cycles(int count);
    wait_edge(edges_so_far() + count);
  endtask

  // cycle_count moves in the NBA region, so a waiting process sees it one
  // edge late
  task automatic wait_until_cycle(longint target);
    if (cycle_count < target) begin
      wait_edge(target + 1);
    end
  endtask

  task automatic wait_strobe();
    int seen;
    seen = strobe_count;
    while (strobe_count == seen) begin
      @(strobe_seen);
    end
    @(posedge clk);
  endtask

  task automatic wait_strobes(int count);
    int seen;
    seen = strobe_count;
    while (strobe_count < seen + count) begin
      @(strobe_seen);
    end
    @(posedge clk);
  endtask

  task automatic wait_status(int bit_index, bit value, int limit_ns, string what);
    logic [31:0] data;
    int          waited;
    waited = 0;
    read_ok(ADDR_STATUS, data);
    while (data[bit_index] !== value && waited < limit_ns) begin
      #200;
      waited += 200;
      read_ok(ADDR_STATUS, data);
    end
    if (data[bit_index] !== value) begin
      fail($sformatf("%s: STATUS[%0d] not %0d after %0d ns (0x%08h)", what, bit_index, value, limit_ns, data));
    end
  endtask

  // ==========================================================================
  // Power, configuration and runs
  // ==========================================================================

  task automatic power_up();
    write_ok(ADDR_POWER, 32'h1);
    wait_status(0, 1'b1, 60000, "power-up");
  endtask

  task automatic power_down();
    write_ok(ADDR_POWER, 32'h0);
    wait_status(0, 1'b0, 60000, "power-down");
    wait_status(1, 1'b0, 60000, "power-down sequence");
  endtask

  task automatic reset_shadow();
    foreach (shadow_config[c]) begin
      shadow_config[c].system     = 1'b0;
      shadow_config[c].prn_index  = '0;
      shadow_config[c].code_rate  = '0;
      shadow_config[c].code_phase = '0;
      shadow_config[c].ca_state   = 20'hFFFFF;
      shadow_config[c].carr_phase = '0;
      staging_delay[c]   = DELAY_MIN;
      staging_doppler[c] = '0;
    end
    arm_pending         = '0;
    shadow_incoh        = 1;
    shadow_epoch_cycles = FLIGHT_EPOCH_CYCLES;
  endtask

  function automatic logic [31:0] config_word(channel_config_t value, int field);
    case (field)
      FIELD_CH_CFG:     return {19'h0, value.prn_index, 7'h0, value.system};
      FIELD_CODE_RATE:  return value.code_rate;
      FIELD_CODE_PHASE: return value.code_phase;
      FIELD_CA_STATE:   return {12'h0, value.ca_state};
      default:          return value.carr_phase;
    endcase
  endfunction

  task automatic configure_channel(int c, channel_config_t value);
    for (int field = FIELD_CH_CFG; field <= FIELD_CARR_PHASE; field++) begin
      write_ok(channel_address(c, field), config_word(value, field));
    end
    shadow_config[c] = value;
  endtask

  function automatic channel_config_t random_channel(bit system, int prn);
    channel_config_t value;
    value.system     = system;
    value.prn_index  = 5'(prn - 1);
    value.code_rate  = GPS_CODE_RATE + $urandom_range(4000) - 2000;
    value.code_phase = {12'($urandom_range(system ? 4091 : 1022)), 20'($urandom())};
    value.ca_state   = ($urandom_range(3) == 0) ? 20'hFFFFF : {10'($urandom_range(1023, 1)), 10'($urandom_range(1023, 1))};
    value.carr_phase = $urandom();
    return value;
  endfunction

  // Generated E1-B and E1-C rows for one channel, loaded through CS_ADDR and CS_DATA
  task automatic load_code(int c, int rows = 64);
    for (int store = 0; store < 2; store++) begin
      write_ok(ADDR_CS_ADDR, {21'h0, 1'(store), 9'(c * 64), 1'b0});
      for (int word = 0; word < 2 * rows; word++) begin
        int row;
        row = c * 64 + word / 2;
        if (word % 2 == 0) begin
          shadow_code[store][row] = {$urandom(), $urandom()};
        end
        write_ok(ADDR_CS_DATA, word % 2 ? shadow_code[store][row][63:32] : shadow_code[store][row][31:0]);
      end
    end
  endtask

  task automatic verify_code(int c, int rows);
    logic [31:0] expected;
    for (int store = 0; store < 2; store++) begin
      write_ok(ADDR_CS_ADDR, {21'h0, 1'(store), 9'(c * 64), 1'b0});
      for (int word = 0; word < 2 * rows; word++) begin
        int row;
        row      = c * 64 + word / 2;
        expected = word % 2 ? shadow_code[store][row][63:32] : shadow_code[store][row][31:0];
        expect_register(ADDR_CS_DATA, expected, $sformatf("code store %0d row %0d word %0d", store, row, word % 2));
      end
    end
  endtask

  // Galileo channels get fresh code rows from the start chip on. Eight rows
  // hold the chips of about six short epochs together with the next row that
  // the generator fetches ahead; unwritten rows are unknown in a four-state
  // or randomly filled memory, so no run may go further on these rows alone.
  localparam int RELOAD_ROWS = 8;

  task automatic reload_codes();
    for (int c = 0; c < CHANNELS; c++) begin
      if (shadow_config[c].system) begin
        for (int index = 0; index < 2 * RELOAD_ROWS; index++) begin
          int store;
          int row;
          store = index % 2;
          row   = c * 64 + (int'(shadow_config[c].code_phase[31:26]) + index / 2) % 64;
          shadow_code[store][row] = {$urandom(), $urandom()};
          write_ok(ADDR_CS_ADDR, {21'h0, 1'(store), 9'(row), 1'b0});
          for (int half = 0; half < 2; half++) begin
            write_ok(ADDR_CS_DATA, half ? shadow_code[store][row][63:32] : shadow_code[store][row][31:0]);
          end
        end
      end
    end
  endtask

  task automatic verify_reload(int c);
    for (int index = 0; index < 2 * RELOAD_ROWS; index++) begin
      int store;
      int row;
      store = index % 2;
      row   = c * 64 + (int'(shadow_config[c].code_phase[31:26]) + index / 2) % 64;
      write_ok(ADDR_CS_ADDR, {21'h0, 1'(store), 9'(row), 1'b0});
      for (int half = 0; half < 2; half++) begin
        expect_register(ADDR_CS_DATA, half ? shadow_code[store][row][63:32] : shadow_code[store][row][31:0],
                        $sformatf("code store %0d row %0d", store, row));
      end
    end
  endtask

  task automatic set_steering(int c, int delay, logic [31:0] doppler);
    write_ok(channel_address(c, FIELD_DELAY), delay);
    write_ok(channel_address(c, FIELD_DOPPLER), doppler);
    staging_delay[c]   = delay;
    staging_doppler[c] = doppler;
  endtask

  task automatic arm(logic [7:0] mask);
    write_ok(ADDR_ARM, {24'h0, mask});
    arm_pending = arm_pending | mask;
  endtask

  task automatic set_epoch_cycles(int cycles);
    write_ok(ADDR_EPOCH_CYCLES, cycles);
    shadow_epoch_cycles = cycles;
    epoch_pending       = cycles;
  endtask

  function automatic longint cycles_to_strobe();
    longint next;
    next = (strobe_count == 0) ? release_cycle + FLIGHT_EPOCH_CYCLES : last_strobe_cycle + epoch_in_effect;
    return next - cycle_count;
  endfunction

  task automatic set_incoh(int epochs);
    write_ok(ADDR_INCOH_EPOCHS, epochs);
    shadow_incoh = epochs;
  endtask

  // Session of a start that the next strobe makes
  function automatic void open_session(string name);
    session = new(name, 0, 3);
    session.channel_config = shadow_config;
    session.code_store     = shadow_code;
    session.incoh          = shadow_incoh;
    session.running        = 1'b1;
    sessions.push_back(session);
    stimulus.configure(shadow_config, shadow_code);
  endfunction

  // A start well before the next strobe, so that this strobe starts the correlator
  task automatic start_run(string name);
    if (cycles_to_strobe() < 3000) begin
      wait_strobe();
      wait_cycles(20);
    end
    arm(8'hFF);
    write_ok(ADDR_CTRL, 32'h1);
    open_session(name);
  endtask

  task automatic stop_run();
    write_ok(ADDR_CTRL, 32'h0);
    wait_status(2, 1'b0, 20000, "stop");
    if (session != null) begin
      session.running = 1'b0;
    end
  endtask

  // Every packet taken and checked, up to a time limit
  task automatic drain(int limit_cycles);
    int waited;
    waited = 0;
    while ((u_sink.packets.size() != 0 || tvalid === 1'b1) && waited < limit_cycles) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(50);
  endtask

  function automatic void expect_packets(velour_session owner, int count);
    if (owner.packets_checked != count) begin
      fail($sformatf("%s: %0d packets checked, %0d expected", owner.name, owner.packets_checked, count));
    end
  endfunction

  task automatic expect_counter(logic [11:0] address, int value, string what);
    logic [31:0] data;
    read_ok(address, data);
    if (data != value) begin
      fail($sformatf("%s reads %0d, expected %0d", what, data, value));
    end
  endtask

  // ==========================================================================
  // Bring-up common to every run
  // ==========================================================================

  task automatic bring_up();
    reset_shadow();
    foreach (active[c]) begin
      active[c].delay   = DELAY_MIN;
      active[c].doppler = '0;
    end
    foreach (shadow_code[s, r]) begin
      shadow_code[s][r] = '0;
    end
    // Every synchronized reset falls at 1 ns, before the first clock edge: test
    // mode passes the resets straight through their synchronizers until 2 ns.
    // Two-state simulation starts registers at 0 or at random, so a reset held
    // low from time zero may show no falling edge to registers behind closed
    // clock gates
    #1;
    rst_n        = 1'b0;
    presetn      = 1'b0;
    sample_rst_n = 1'b0;
    #1;
    test_mode    = 1'b0;
    #98;
    rst_n        = 1'b1;
    presetn      = 1'b1;
    sample_rst_n = 1'b1;
    release_cycle = cycle_count;
    wait_cycles(10);
  endtask

  // The runs share out the GPS PRNs of channels 0 to 4, so that every PRN's
  // phase selectors are generated in some run
  function automatic int gps_prn(int c);
    int prns [5];
    case (test_name)
      "steering": prns = '{2, 11, 12, 14, 15};
      "resets":   prns = '{16, 17, 18, 22, 23};
      "power":    prns = '{24, 25, 26, 27, 28};
      "apb":      prns = '{29, 30, 32, 4, 7};
      default:    prns = '{1, 7, 13, 20, 31};
    endcase
    return prns[c];
  endfunction

  // Eight channels, GPS and Galileo, with replicas at known delays
  task automatic workload_setup(int peak_first, int peak_second, real strength, bit codes = 1'b1);
    for (int c = 0; c < CHANNELS; c++) begin
      bit system;
      int delay;
      int peak;
      system = (c >= 5);
      configure_channel(c, random_channel(system, system ? c + 1 : gps_prn(c)));
      if (system && codes) begin
        load_code(c);
      end
      delay = $urandom_range(DELAY_MAX, DELAY_MIN);
      if (c == 1) begin
        delay = DELAY_MIN;
      end
      if (c == 2) begin
        delay = DELAY_MAX;
      end
      peak = (c == 0) ? peak_first : (c == 1) ? peak_second : $urandom_range(LAGS - 1);
      set_steering(c, delay, 32'($urandom_range(3500000)) - 32'd1750000);
      stimulus.amplitude[c]  = (c < 2) ? 2.0 * strength : strength;
      stimulus.true_delay[c] = delay + peak;
      stimulus.doppler[c]    = staging_doppler[c];
    end
    stimulus.mode = 0;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  initial begin
    int watchdog_us;
    #0;
    case (test_name)
      "workload": watchdog_us = 3600;
      "steering": watchdog_us = 24000;
      "stops":    watchdog_us = 5000;
      "resets":   watchdog_us = 3500;
      default:    watchdog_us = 3000;
    endcase
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    fork
      begin
        #(longint'(watchdog_us) * 1000);
        fail($sformatf("watchdog: run %s still going at %0d us", test_name, watchdog_us));
        finish_run();
      end
    join_none
  end

  initial begin
    bring_up();
    case (test_name)
      "workload":     run_workload();
      "steering":     run_steering();
      "resets":       run_resets();
      "power":        run_power();
      "stops":        run_stops();
      "saturation":   run_saturation();
      "apb":          run_apb();
      "stream":       run_stream();
      "stale_enable": run_stale_enable();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    int checked;
    checked = 0;
    foreach (sessions[i]) begin
      checked += sessions[i].packets_checked;
      $display("start %s: %0d packets checked against the model, sample 0 offset %0d", sessions[i].name,
               sessions[i].packets_checked, sessions[i].zero_offset);
    end
    $display("run %s: %0d packets received, %0d checked, %0d failures", test_name, packets_total, checked, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("run %s failed", test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // workload: flight epochs, readout held over the next dump
  // --------------------------------------------------------------------------
  task automatic run_workload();
    logic [31:0]  busy_first;
    logic [31:0]  batches_first;
    logic [31:0]  busy_last;
    logic [31:0]  batches_last;
    real          sample_cycles;
    time          dump_from;
    time          dump_to;
    time          rounds_to;
    int           held;
    int           dump_words;
    int           rounds_words;
    int           shift;
    velour_packet last;

    power_up();
    expect_register(ADDR_EPOCH_CYCLES, FLIGHT_EPOCH_CYCLES, "EPOCH_CYCLES reset value");
    expect_register(ADDR_INCOH_EPOCHS, 1, "INCOH_EPOCHS reset value");
    // Epoch 0 runs at the minimum length. Epoch 1, whose rounds and dump the
    // figures cover, runs at flight length again.
    set_epoch_cycles(MIN_EPOCH_CYCLES);
    workload_setup(LAGS / 2 - 1, LAGS - 1, 0.3);
    start_run("workload");
    wait_strobe();
    wait_cycles(100);
    set_epoch_cycles(FLIGHT_EPOCH_CYCLES);

    // The readout of epoch 0 is held until the dump of epoch 1 is under way
    wait_strobe();
    u_sink.hold = 1'b1;
    shift = stimulus.reference;
    wait_cycles(2000);
    read_ok(ADDR_BUSY_CYCLES, busy_first);
    read_ok(ADDR_BATCHES, batches_first);
    // Power windows. The dump window runs from the dump's first word to its
    // last, the rounds window over the back-to-back rounds that follow. The
    // held readout runs through both at a tenth of the cycles
    wait_strobe();
    wait_cycles(150);
    dump_from = $time;
    held = u_sink.words_taken;
    u_sink.ready_percent = 10;
    u_sink.hold          = 1'b0;
    wait_cycles(1300);
    dump_to    = $time;
    dump_words = u_sink.words_taken - held;
    wait_cycles(2500);
    rounds_to    = $time;
    rounds_words = u_sink.words_taken - held - dump_words;
    if (dump_words < 100) begin
      fail($sformatf("only %0d words streamed in the dump window", dump_words));
    end
    if (rounds_words < 200) begin
      fail($sformatf("only %0d words streamed in the rounds window", rounds_words));
    end
    u_sink.ready_percent = 100;
    wait_cycles(2500);
    read_ok(ADDR_BUSY_CYCLES, busy_last);
    read_ok(ADDR_BATCHES, batches_last);

    sample_cycles = real'(busy_last - busy_first) / (32.0 * real'(batches_last - batches_first));
    $display("FIGURE sample_cycles %0.3f", sample_cycles);
    $display("FIGURE dump_from_ns %0d", dump_from);
    $display("FIGURE dump_to_ns %0d", dump_to);
    $display("FIGURE rounds_from_ns %0d", dump_to);
    $display("FIGURE rounds_to_ns %0d", rounds_to);
    if (sample_cycles > 8.2) begin
      fail($sformatf("%0.3f core cycles a sample, goal at most 8.2", sample_cycles));
    end

    drain(20000);
    expect_packets(session, 2);
    expect_counter(ADDR_LOST_SAMPLES, 0, "LOST_SAMPLES");
    expect_counter(ADDR_DROPPED_SUMS, 0, "DROPPED_SUMS");

    // Last-pair bypass: peaks of channels 0 and 1 at lags LAGS/2-1 and LAGS-1,
    // moved by the difference between the guessed and the found sample 0
    last = session.last_packet;
    if (last != null) begin
      shift = shift - session.sample_zero;
      check_peak(last, 0, LAGS / 2 - 1 + shift);
      check_peak(last, 1, LAGS - 1 + shift);
    end
  endtask

  function automatic void check_peak(velour_packet packet, int c, int lag);
    int best;
    best = 0;
    for (int k = 1; k < LAGS; k++) begin
      if (packet.words[2 + c * LAGS + k] > packet.words[2 + c * LAGS + best]) begin
        best = k;
      end
    end
    $display("channel %0d peak at lag %0d (power %0d), placed at lag %0d", c, best,
             packet.words[2 + c * LAGS + best], lag);
    if (best != lag) begin
      fail($sformatf("channel %0d peak at lag %0d, expected %0d", c, best, lag));
    end
  endfunction

  // --------------------------------------------------------------------------
  // steering: strobe at every round phase, steering changed every epoch
  // --------------------------------------------------------------------------

  // Round length in clk cycles, from the clock periods as simulated
  real batch_cycles;

  initial begin
    realtime clk_edge;
    realtime sample_edge;
    @(posedge clk);
    clk_edge = $realtime;
    @(posedge clk);
    clk_edge = $realtime - clk_edge;
    @(posedge sample_clk);
    sample_edge = $realtime;
    @(posedge sample_clk);
    sample_edge = $realtime - sample_edge;
    batch_cycles = real'(BATCH) * sample_edge / clk_edge;
  end

  // Round phase bin of a real phase, 0 to 299. The last bin is narrower
  // than one cycle, because the round is under 300 cycles.
  function automatic int phase_bin(real phase);
    real wrapped;
    wrapped = phase - batch_cycles * $floor(phase / batch_cycles);
    return ($rtoi($floor(wrapped)) > 299) ? 299 : $rtoi($floor(wrapped));
  endfunction

  // Real phase of the last strobe, as far as the readings tell it
  real phase_low  = -1.0;
  real phase_high = -1.0;

  // STROBE_PHASE reads the real phase rounded down, and the real phase moves
  // by exactly the strobe gap, modulo the round, from one strobe to the next.
  // Each reading therefore narrows the interval that the earlier ones left.
  function automatic void narrow_phase(int phase, longint gap);
    real low;
    real high;
    real shift;
    if (phase_low < 0.0) begin
      phase_low  = real'(phase);
      phase_high = real'(phase) + 1.0;
      return;
    end
    low   = phase_low + real'(gap);
    high  = phase_high + real'(gap);
    shift = batch_cycles * $floor((low - real'(phase) + batch_cycles / 2.0) / batch_cycles);
    low   = low - shift;
    high  = high - shift;
    if (low < real'(phase)) begin
      low = real'(phase);
    end
    if (high > real'(phase) + 1.0) begin
      high = real'(phase) + 1.0;
    end
    // A reading outside the prediction starts the interval afresh
    if (low >= high) begin
      low  = real'(phase);
      high = real'(phase) + 1.0;
    end
    phase_low  = low;
    phase_high = high;
  endfunction

  // Shortest epoch from MIN_EPOCH_CYCLES on whose strobe lands in phases not
  // seen yet. A length written now takes effect one strobe later, so the
  // phases of the coming strobe are predicted and kept out as well.
  function automatic int next_length();
    real low;
    real high;
    int  coming_first;
    int  coming_last;
    low          = phase_low + real'(epoch_in_effect);
    high         = phase_high + real'(epoch_in_effect) - 1.0e-6;
    coming_first = phase_bin(low);
    coming_last  = phase_bin(high);
    for (int length = MIN_EPOCH_CYCLES; length < MIN_EPOCH_CYCLES + 2 * 300; length++) begin
      int first;
      int last;
      first = phase_bin(low + real'(length));
      last  = phase_bin(high + real'(length));
      if (!phase_seen[first] && !phase_seen[last] && first != coming_first && first != coming_last &&
          last != coming_first && last != coming_last) begin
        return length;
      end
    end
    for (int length = MIN_EPOCH_CYCLES; length < MIN_EPOCH_CYCLES + 2 * 300; length++) begin
      if (!phase_seen[phase_bin((low + high) / 2.0 + real'(length))]) begin
        return length;
      end
    end
    return MIN_EPOCH_CYCLES;
  endfunction

  // Every epoch's packet is compared with the model, which takes a small
  // share of the run next to the design.
  //
  // The strobe phase moves by the epoch length modulo the round (299.77
  // cycles), so the lengths from MIN_EPOCH_CYCLES up reach every phase within
  // one round's worth of cycles. Each epoch takes the shortest length that
  // aims the strobe at a phase not seen yet, and the walk needs little more
  // than one strobe a phase.
  task automatic run_steering();
    int     epochs;
    int     missing;
    int     first_missing;
    int     walk_limit;
    int     reads_before;
    longint strobe_before;

    power_up();
    write_error(ADDR_EPOCH_CYCLES, MIN_EPOCH_CYCLES - 1, "EPOCH_CYCLES below the minimum");
    expect_register(ADDR_EPOCH_CYCLES, FLIGHT_EPOCH_CYCLES, "EPOCH_CYCLES after a rejected write");
    set_epoch_cycles(MIN_EPOCH_CYCLES);
    write_error(ADDR_EPOCH_CYCLES, MIN_EPOCH_CYCLES + 5, "EPOCH_CYCLES while a commit is pending");
    workload_setup(3, LAGS - 1, 0.2);
    // The code rates of the other runs all have bit 16 set. Here every channel
    // runs 2^16 steps lower, a code drift of several chips over the walk.
    for (int c = 0; c < CHANNELS; c++) begin
      shadow_config[c].code_rate -= 32'h0001_0000;
      write_ok(channel_address(c, FIELD_CODE_RATE), shadow_config[c].code_rate);
    end
    start_run("steering");
    track_phase = 1'b1;
    $display("phase walk: %0.4f cycles a round, EPOCH_CYCLES from %0d", batch_cycles, MIN_EPOCH_CYCLES);

    epochs        = 0;
    walk_limit    = 340;
    reads_before  = 0;
    strobe_before = -1;
    void'($value$plusargs("walk=%d", walk_limit));
    while (epochs < walk_limit && !phases_complete()) begin
      int wanted;
      wait_strobe();
      wait_cycles(1500);
      new_steering(epochs);
      if (phase_reads != reads_before) begin
        narrow_phase(last_phase, strobe_before < 0 ? 0 : last_strobe_cycle - strobe_before);
      end else begin
        phase_low  = -1.0;
        phase_high = -1.0;
      end
      reads_before  = phase_reads;
      strobe_before = last_strobe_cycle;
      wanted = (phase_low < 0.0) ? MIN_EPOCH_CYCLES : next_length();
      if (wanted != shadow_epoch_cycles) begin
        set_epoch_cycles(wanted);
      end
      epochs++;
    end
    track_phase   = 1'b0;
    missing       = 0;
    first_missing = -1;
    for (int p = 0; p < 300; p++) begin
      if (!phase_seen[p]) begin
        missing++;
        if (first_missing < 0) begin
          first_missing = p;
        end
      end
    end
    $display("strobe phases: %0d reads over %0d epochs, %0d of 0..299 missing", phase_reads, epochs, missing);
    if (missing != 0 || !phase_seen[262]) begin
      fail($sformatf("strobe phases 0..299 not all seen (%0d missing, first %0d)", missing, first_missing));
    end
    expect_counter(ADDR_LOST_SAMPLES, 0, "LOST_SAMPLES");
    stop_run();
    drain(20000);
    if (session.packets_checked < epochs - 2) begin
      fail($sformatf("%s: %0d packets checked over %0d epochs", session.name, session.packets_checked, epochs));
    end
  endtask

  function automatic bit phases_complete();
    for (int p = 0; p < 300; p++) begin
      if (!phase_seen[p]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Random steering, with the extreme delays on channels 0 and 1 in turn
  task automatic new_steering(int e);
    for (int c = 0; c < CHANNELS; c++) begin
      int delay;
      delay = $urandom_range(DELAY_MAX, DELAY_MIN);
      if (c == 0) begin
        delay = (e % 2 == 0) ? DELAY_MIN : DELAY_MAX;
      end
      if (c == 1) begin
        delay = (e % 2 == 0) ? DELAY_MAX : DELAY_MIN;
      end
      set_steering(c, delay, 32'($urandom_range(3500000)) - 32'd1750000);
      stimulus.doppler[c] = staging_doppler[c];
    end

    // Every fourth epoch channel 2 keeps its active values over new staging
    arm((e % 4 == 1) ? 8'hFB : 8'hFF);
  endtask

  // --------------------------------------------------------------------------
  // resets: sample_rst_n, rst_n and presetn each alone in mid-traffic
  // --------------------------------------------------------------------------

  // rst_n restarts the timebase at the flight length, so the run waits one
  // flight epoch for the presetn part. presetn comes last: it resets
  // EPOCH_CYCLES, whose flight value is then committed at the next strobe.
  task automatic run_resets();
    logic [31:0] data;
    logic [31:0] discarded;
    bit          error;

    // sample_rst_n alone while a sum of two epochs holds one: the correlator
    // stops, counts the sum, and starts afresh at the next strobe
    power_up();
    set_epoch_cycles(MIN_EPOCH_CYCLES);
    set_incoh(2);
    workload_setup(9, 50, 0.3, 1'b0);
    reload_codes();
    start_run("before sample_rst_n");
    wait_strobes(2);
    wait_cycles(3000);
    read_ok(ADDR_DISCARDED_SUMS, discarded);
    session.running = 1'b0;
    sample_rst_n = 1'b0;
    #300;

    // Released half a period after a rising edge. An event control on a
    // falling clock edge makes the compiled simulation evaluate the design's
    // clock-gate logic at every falling edge of every run
    @(posedge sample_clk);
    #(sample_period_ns / 2.0);
    sample_rst_n = 1'b1;
    open_session("after sample_rst_n");
    wait_strobes(3);
    wait_cycles(3000);
    stop_run();
    drain(5000);
    expect_counter(ADDR_DISCARDED_SUMS, discarded + 1, "DISCARDED_SUMS after sample_rst_n and a stop");
    expect_packets(sessions[0], 0);
    expect_packets(session, 1);
    expect_counter(ADDR_LOST_SAMPLES, 0, "LOST_SAMPLES");

    // rst_n alone, during a dump and in the wait states of a snapshot read,
    // which must end at once with PSLVERR
    set_incoh(1);
    start_run("before rst_n");
    wait_strobes(2);
    wait_cycles(300);
    fork
      u_apb.transfer(1'b0, ADDR_DROPPED_SUMS, 32'h0, 4'h0, 1'b0, 1'b0, data, error);
      begin
        do begin
          @(posedge pclk);
        end while (!(psel === 1'b1 && penable === 1'b1 && paddr === ADDR_DROPPED_SUMS));
        #1;
        rst_n = 1'b0;
      end
    join
    if (!error) begin
      fail("snapshot read cut by rst_n in its wait states ended without PSLVERR");
    end
    if (rst_n !== 1'b0) begin
      fail("snapshot read cut by rst_n waited for the reset to end");
    end
    #50;
    if (pwr_sw_req !== 1'b0) begin
      fail("pwr_sw_req still high while rst_n is asserted");
    end
    if (tvalid !== 1'b0) begin
      fail("m_axis_tvalid high while rst_n is asserted");
    end
    read_error(ADDR_DROPPED_SUMS, "snapshot register while rst_n is asserted");
    session.running = 1'b0;
    wait_cycles(5);
    @(posedge clk);
    #(clk_period_ns / 2.0);
    rst_n = 1'b1;
    last_strobe_cycle = cycle_count;
    epoch_in_effect   = FLIGHT_EPOCH_CYCLES;
    epoch_pending     = shadow_epoch_cycles;
    @(posedge clk);
    if (tvalid !== 1'b0) begin
      fail("m_axis_tvalid high in the first cycle after rst_n");
    end
    expect_register(ADDR_CTRL, 0, "CTRL after rst_n");
    expect_register(channel_address(3, FIELD_CARR_PHASE), shadow_config[3].carr_phase, "CARR_PHASE kept over rst_n");
    expect_register(ADDR_EPOCH_CYCLES, MIN_EPOCH_CYCLES, "EPOCH_CYCLES kept over rst_n");
    wait_status(0, 1'b0, 60000, "power-down after rst_n");
    wait_status(1, 1'b0, 60000, "power sequence after rst_n");
    read_error(ADDR_EPOCH_STAMP, "EPOCH_STAMP with the partition off after rst_n");
    expect_counter(ADDR_DROPPED_SUMS, 0, "DROPPED_SUMS after rst_n");
    expect_counter(ADDR_DISCARDED_SUMS, 0, "DISCARDED_SUMS after rst_n");
    drain(5000);

    // presetn alone while a sum of two epochs holds one: the sum is counted
    power_up();
    reload_codes();
    verify_reload(5);
    set_incoh(2);
    for (int c = 0; c < CHANNELS; c++) begin
      set_steering(c, staging_delay[c], staging_doppler[c]);
    end
    start_run("before presetn");
    wait_strobes(2);
    wait_cycles(3000);
    session.running = 1'b0;
    claim_apb();
    presetn = 1'b0;
    wait_cycles(30);
    @(posedge pclk);
    presetn <= 1'b1;
    u_apb.transfer(1'b0, ADDR_ID, 32'h0, 4'h0, 1'b1, 1'b1, data, error);
    if (error || data !== {16'h5643, 8'h01, 8'(LAGS)}) begin
      fail($sformatf("ID in the first cycle after presetn reads 0x%08h (PSLVERR %0d)", data, error));
    end
    reset_shadow();
    epoch_pending = FLIGHT_EPOCH_CYCLES;
    expect_register(ADDR_CTRL, 0, "CTRL after presetn");
    expect_register(ADDR_POWER, 0, "POWER after presetn");
    expect_register(ADDR_EPOCH_CYCLES, FLIGHT_EPOCH_CYCLES, "EPOCH_CYCLES after presetn");
    expect_register(ADDR_INCOH_EPOCHS, 1, "INCOH_EPOCHS after presetn");
    expect_register(channel_address(2, FIELD_CA_STATE), 32'hFFFFF, "CA_STATE after presetn");
    expect_register(channel_address(2, FIELD_DELAY), DELAY_MIN, "DELAY after presetn");
    expect_register(channel_address(2, FIELD_CH_CFG), 0, "CH_CFG after presetn");
    wait_status(0, 1'b0, 60000, "power-down after presetn");
    wait_status(1, 1'b0, 60000, "power sequence after presetn");
    wait_cycles(400);
    if (pwr_sw_req !== 1'b0) begin
      fail("pwr_sw_req high after presetn");
    end
    expect_counter(ADDR_DISCARDED_SUMS, 1, "DISCARDED_SUMS after presetn cut a sum holding one epoch");
    drain(5000);
    expect_packets(session, 0);

    // Short presetn while the regulator still answers high
    power_up();
    u_regulator.fall_min_ns = 6000;
    u_regulator.fall_max_ns = 9000;
    claim_apb();
    presetn = 1'b0;
    repeat (2) @(posedge pclk);
    presetn <= 1'b1;
    u_apb.transfer(1'b1, ADDR_POWER, 32'h1, 4'hF, 1'b1, 1'b1, data, error);
    $display("POWER.ON written while the regulator still answers high: %s", error ? "rejected" : "accepted");
    wait_power_settled(20000);
    if (error) begin
      write_ok(ADDR_POWER, 32'h1);
    end
    wait_status(0, 1'b1, 60000, "power-up after a short presetn");
    write_raw(ADDR_CS_ADDR, 32'h0, error);
    expect_register(ADDR_CS_ADDR, 32'h0, "CS_ADDR after a short presetn");
  endtask

  task automatic claim_apb();
    while (u_apb.busy) begin
      @(posedge pclk);
    end
    u_apb.busy = 1'b1;
  endtask

  // The request may rise only once the regulator has answered low
  logic request_before = 1'b0;

  always @(posedge pclk) begin
    if (pwr_sw_req === 1'b1 && request_before === 1'b0 && pwr_sw_ack !== 1'b0) begin
      fail("pwr_sw_req rose while pwr_sw_ack was still high");
    end
    request_before <= pwr_sw_req;
  end

  task automatic wait_power_settled(int limit_cycles);
    int waited;
    waited = 0;
    while (pwr_sw_req !== pwr_sw_ack && waited < limit_cycles) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // --------------------------------------------------------------------------
  // power: always-on operation with the partition off, reload, delays 32 and
  // 4000 (R3), a sum cut by a power-down, and the start of a long epoch
  // --------------------------------------------------------------------------
  task automatic run_power();
    logic [31:0] data;
    logic [31:0] discarded;
    int          gap_errors;

    u_regulator.rise_min_ns = 500;
    u_regulator.rise_max_ns = 6000;
    u_regulator.fall_min_ns = 500;
    u_regulator.fall_max_ns = 6000;

    // Off: timebase, registers and stream keep working, clamped outputs idle
    set_epoch_cycles(MIN_EPOCH_CYCLES);
    write_error(ADDR_CTRL, 32'h1, "RUN while VDD_SW is off");
    write_error(ADDR_CS_DATA, 32'h0, "CS_DATA while VDD_SW is off");
    read_error(ADDR_LOST_SAMPLES, "LOST_SAMPLES while VDD_SW is off");
    read_error(ADDR_EPOCH_STAMP, "EPOCH_STAMP while VDD_SW is off");
    read_error(ADDR_BATCHES, "BATCHES while VDD_SW is off");
    expect_counter(ADDR_DROPPED_SUMS, 0, "DROPPED_SUMS while off");
    expect_counter(ADDR_DISCARDED_SUMS, 0, "DISCARDED_SUMS while off");
    workload_setup(20, 33, 0.3, 1'b0);
    wait_strobe();
    check_strobe_period = 1'b1;
    for (int i = 0; i < 3; i++) begin
      wait_strobe();
      read_ok(ADDR_STATUS, data);
      // Only the partition's chains pass the clamps; the top's own chains end
      // on functional flops once the netlist is stitched
      if (data[2:0] !== 3'b000 || tvalid !== 1'b0 || scan_out[6:0] !== '0 || pwr_sw_req !== 1'b0) begin
        fail($sformatf("partition off: STATUS 0x%08h tvalid %b scan_out %b pwr_sw_req %b", data, tvalid,
                       scan_out, pwr_sw_req));
      end
    end
    check_strobe_period = 1'b0;
    gap_errors = 0;
    foreach (strobe_gaps[i]) begin
      if (strobe_gaps[i] != MIN_EPOCH_CYCLES) begin
        gap_errors++;
      end
    end
    if (gap_errors != 0 || strobe_gaps.size() != 3) begin
      fail($sformatf("epoch strobe period wrong while off (%0d of %0d gaps)", gap_errors, strobe_gaps.size()));
    end

    // Up, codes loaded and read back, delays 32 and 4000 (R3)
    power_up();
    reload_codes();
    verify_reload(5);
    set_steering(0, 32, staging_doppler[0]);
    set_steering(1, 4000, staging_doppler[1]);
    stimulus.true_delay[0] = 32 + 20;
    stimulus.true_delay[1] = 4000 + 33;
    start_run("delays 32 and 4000");
    wait_strobes(3);
    wait_cycles(3000);
    stop_run();
    drain(5000);
    expect_packets(session, 2);

    // A sum of two epochs cut by a power-down while it holds one epoch is
    // counted and does not continue afterwards
    set_incoh(2);
    start_run("sum before power-down");
    wait_strobes(2);
    wait_cycles(3000);
    read_ok(ADDR_DISCARDED_SUMS, discarded);
    power_down();
    session.running = 1'b0;
    expect_counter(ADDR_DISCARDED_SUMS, discarded + 1, "DISCARDED_SUMS after a power-down cut a sum");
    power_up();
    reload_codes();
    start_run("sum after power-up");
    wait_strobes(3);
    wait_cycles(3000);
    stop_run();
    drain(5000);
    expect_counter(ADDR_DISCARDED_SUMS, discarded + 1, "DISCARDED_SUMS after a stop with no epoch in the sum");
    expect_packets(sessions[1], 0);
    expect_packets(session, 1);
    expect_counter(ADDR_LOST_SAMPLES, 0, "LOST_SAMPLES");
    power_down();
    run_power_without_samples();
    run_long_epoch();
    test_mode_power_up();
  endtask

  // --------------------------------------------------------------------------
  // Power-up held in test mode
  // --------------------------------------------------------------------------

  // In test mode the top's copy of the partition's core reset synchronizer
  // follows its released input, as the partition's own does, so a power-up
  // completes while test_mode is high. From the regulator's answer it takes
  // about 30 pclk cycles. STATUS is read in the first transfer after
  // test_mode falls, long before a sequencer that had waited for the falling
  // edge could finish the 16-cycle settle wait.
  task automatic test_mode_power_up();
    logic [31:0] data;

    write_ok(ADDR_POWER, 32'h1);
    test_mode = 1'b1;
    wait (pwr_sw_ack === 1'b1);
    repeat (60) @(posedge pclk);
    test_mode = 1'b0;
    read_ok(ADDR_STATUS, data);
    if (data[0] !== 1'b1) begin
      fail($sformatf("power-up held in test mode: STATUS 0x%08h once test_mode falls", data));
    end
  endtask

  // An epoch just over 2^19 cycles, of which only the start is watched. A
  // counter that loses its top bit ends it within the watch.
  localparam int LONG_EPOCH_CYCLES = (1 << 19) + 1000;
  localparam int LONG_EPOCH_WATCH  = 4000;

  task automatic run_long_epoch();
    int seen;

    set_epoch_cycles(LONG_EPOCH_CYCLES);
    wait_strobe();
    seen = strobe_count;
    wait_cycles(LONG_EPOCH_WATCH);
    if (strobe_count != seen) begin
      fail($sformatf("%0d epoch strobes within %0d cycles of EPOCH_CYCLES %0d taking effect", strobe_count - seen,
                     LONG_EPOCH_WATCH, LONG_EPOCH_CYCLES));
    end
  endtask

  // The partition's sample side is held in reset while VDD_SW is off and can
  // leave it only on sample_clk edges. Powered up with sample_clk stopped, the
  // correlator must let a strobe pass with RUN set and start only once the
  // clock is back, with sample 0 at the next strobe as after any start. A
  // correlator started at the earlier strobe dumps an epoch 0 that the model
  // of the later start does not reproduce.
  task automatic run_power_without_samples();
    logic [31:0] data;
    bit          run_set;
    int          waited;

    set_incoh(1);
    sample_clk_running = 1'b0;
    write_ok(ADDR_POWER, 32'h1);
    waited = 0;
    read_ok(ADDR_STATUS, data);
    while (!data[0] && waited < 20000) begin
      #500;
      waited += 500;
      read_ok(ADDR_STATUS, data);
    end
    run_set = data[0];
    if (run_set) begin
      reload_codes();
      arm(8'hFF);
      write_ok(ADDR_CTRL, 32'h1);
      wait_strobe();
      wait_cycles(20);
      open_session("sample clock back after power-up");
      sample_clk_running = 1'b1;
    end else begin
      sample_clk_running = 1'b1;
      wait_status(0, 1'b1, 60000, "power-up with sample_clk back");
      reload_codes();
      start_run("sample clock back after power-up");
    end
    wait_strobes(2);
    wait_cycles(3000);
    stop_run();
    drain(5000);
    expect_packets(session, 1);
    power_down();
  endtask

  // --------------------------------------------------------------------------
  // stops: starts stopped before their first strobe, then stop and power-down
  // requested in the slots of the rounds around an epoch boundary (R4)
  // --------------------------------------------------------------------------

  // A stop takes effect at a round boundary outside a dump, so either before
  // the dump of epoch 0 or after the first round of epoch 1. EPOCH_STAMP
  // tells which: it stays 0 unless epoch 1 began. A sum is counted in
  // DISCARDED_SUMS only if an epoch was dumped into it, which with
  // INCOH_EPOCHS 1 never holds at a stop. Every slot gets a stop, with
  // INCOH_EPOCHS 1 and 2 in turn, and the slots of the dump get a power-down.
  task automatic run_stops();
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] stamp;
    int          dumped_total;
    int          trials;

    u_regulator.rise_min_ns = 200;
    u_regulator.rise_max_ns = 1500;
    u_regulator.fall_min_ns = 200;
    u_regulator.fall_max_ns = 1500;
    power_up();
    set_epoch_cycles(MIN_EPOCH_CYCLES);
    workload_setup(10, 30, 0.3, 1'b0);
    // Channels 5 to 7 as GPS with PRNs 19 to 21, at delays short enough that
    // their codes reach the partial epoch 0 that each trial dumps
    for (int c = 5; c < CHANNELS; c++) begin
      channel_config_t gps;
      gps = random_channel(1'b0, c + 14);
      configure_channel(c, gps);
      set_steering(c, 40 * c, staging_doppler[c]);
      stimulus.true_delay[c] = 40 * c + 10;
    end
    abandoned_starts();

    dumped_total = 0;
    trials       = 0;
    for (int trial = 0; trial < 24; trial++) begin
      bit     power_trial;
      bit     dumped;
      int     slot;
      int     incoh;
      longint target;
      power_trial = trial >= 16;
      slot        = power_trial ? trial - 16 - 4 : trial - 8;
      incoh       = (power_trial || trial % 2 == 0) ? 1 : 2;
      if (incoh != shadow_incoh) begin
        set_incoh(incoh);
      end
      read_ok(ADDR_DISCARDED_SUMS, count_before);
      start_run($sformatf("%s in slot %0d, INCOH_EPOCHS %0d", power_trial ? "power-down" : "stop", slot, incoh));

      // Request near the strobe that ends epoch 0
      wait_strobe();
      target = last_strobe_cycle + MIN_EPOCH_CYCLES + slot * 32 + int'($urandom_range(31));
      wait_until_cycle(target);
      if (power_trial) begin
        power_down();
        session.running = 1'b0;
      end else begin
        stop_run();
        read_ok(ADDR_EPOCH_STAMP, stamp);
        dumped = (stamp != 0);
        dumped_total += dumped;
      end
      read_ok(ADDR_DISCARDED_SUMS, count_after);
      if (count_after != count_before + ((!power_trial && incoh == 2 && dumped) ? 1 : 0)) begin
        fail($sformatf("%s: DISCARDED_SUMS went from %0d to %0d (epoch 0 %s)", session.name, count_before,
                       count_after, power_trial ? "dumped or not" : dumped ? "dumped" : "not dumped"));
      end
      drain(3000);
      if (!power_trial && incoh == 1) begin
        expect_packets(session, dumped);
      end
      if (power_trial) begin
        power_up();
      end
      trials++;
    end
    drain(5000);
    $display("stops: %0d trials, epoch 0 dumped before %0d of the 16 stops", trials, dumped_total);
    if (dumped_total == 0 || dumped_total == 16) begin
      fail("the stop slots do not straddle the dump of epoch 0");
    end
    expect_counter(ADDR_LOST_SAMPLES, 0, "LOST_SAMPLES");
  endtask

  // A stop while the start still fetches the configuration, and one while it
  // waits for its first strobe. The correlator must be idle again, and the
  // strobe that would have begun epoch 0 must start nothing.
  task automatic abandoned_starts();
    logic [31:0] discarded;
    logic [31:0] data;
    int          packets;

    read_ok(ADDR_DISCARDED_SUMS, discarded);
    packets = packets_total;
    if (cycles_to_strobe() < 4000) begin
      wait_strobe();
      wait_cycles(20);
    end

    // RUN cleared again by the very next write
    write_ok(ADDR_CTRL, 32'h1);
    write_ok(ADDR_CTRL, 32'h0);
    wait_cycles(100);
    wait_status(2, 1'b0, 20000, "stop during the configuration fetch");

    // RUN cleared once the start is armed
    write_ok(ADDR_CTRL, 32'h1);
    wait_cycles(400);
    wait_status(2, 1'b1, 2000, "start before the armed stop");
    write_ok(ADDR_CTRL, 32'h0);
    wait_status(2, 1'b0, 20000, "stop while armed");

    wait_strobe();
    wait_cycles(1000);
    read_ok(ADDR_STATUS, data);
    if (data[2] !== 1'b0) begin
      fail($sformatf("STATUS 0x%08h after the strobe that follows two abandoned starts", data));
    end
    expect_counter(ADDR_DISCARDED_SUMS, discarded, "DISCARDED_SUMS after two abandoned starts");
    if (packets_total != packets) begin
      fail($sformatf("%0d packets after two abandoned starts", packets_total - packets));
    end
  endtask

  // --------------------------------------------------------------------------
  // saturation: two-epoch sums whose powers overflow 32 bits (R9)
  // --------------------------------------------------------------------------

  // Channel 0 sees -5 on both rails at every chip, so its peak lag reaches
  // -32768 after 6554 samples and two such epochs sum to 2^32. An epoch of
  // 64000 cycles holds about 6830 samples.
  localparam int SATURATION_EPOCH_CYCLES = 64000;

  // Channel 1 has channel 0's code with the carrier half a cycle on. It sees
  // +5 and stops at +32767 on both rails, and two such epochs sum to
  // 4 * 32767^2.
  localparam logic [31:0] POSITIVE_PEAK_SUM = 32'hFFFC_0004;

  task automatic run_saturation();
    channel_config_t value;
    channel_config_t first;

    power_up();
    set_epoch_cycles(SATURATION_EPOCH_CYCLES);
    set_incoh(2);
    for (int c = 0; c < CHANNELS; c++) begin
      value            = random_channel(1'b0, c + 3);
      value.carr_phase = '0;
      if (c == 0) begin
        first = value;
      end
      if (c == 1) begin
        value            = first;
        value.carr_phase = 32'h8000_0000;
      end
      configure_channel(c, value);
      set_steering(c, 100 + c, '0);
    end
    stimulus.mode          = 1;
    stimulus.true_delay[0] = 100 + 12;
    start_run("saturation");
    wait_strobes(3);
    wait_cycles(3000);
    stop_run();
    drain(5000);
    expect_packets(session, 1);
    if (session.last_packet != null) begin
      bit [31:0] highest;
      highest = '0;
      for (int k = 0; k < LAGS; k++) begin
        if (session.last_packet.words[2 + k] > highest) begin
          highest = session.last_packet.words[2 + k];
        end
      end
      if (!session.last_packet.words[0][1]) begin
        fail("saturation flag clear in a sum that saturates");
      end
      if (highest != 32'hFFFF_FFFF) begin
        fail($sformatf("channel 0 peaks at 0x%08h, a saturated sum expected", highest));
      end
      highest = '0;
      for (int k = 0; k < LAGS; k++) begin
        if (session.last_packet.words[2 + LAGS + k] > highest) begin
          highest = session.last_packet.words[2 + LAGS + k];
        end
      end
      if (highest != POSITIVE_PEAK_SUM) begin
        fail($sformatf("channel 1 peaks at 0x%08h, 0x%08h expected", highest, POSITIVE_PEAK_SUM));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // apb: reset values, every PSLVERR case, contention
  // --------------------------------------------------------------------------
  task automatic run_apb();
    logic [31:0]     data;
    bit              error;
    channel_config_t fastest;

    // Reset values
    foreach (reset_values[i]) begin
      expect_register(reset_values[i].address, reset_values[i].value, "reset value");
    end
    read_ok(ADDR_STATUS, data);
    if (data[4:0] !== 5'b00000) begin
      fail($sformatf("STATUS after reset 0x%08h", data));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      for (int field = FIELD_CH_CFG; field <= FIELD_RESERVED; field++) begin
        expect_register(channel_address(c, field), channel_reset_value(field), "channel register reset value");
      end
    end

    // CH_CFG of every channel takes Galileo and GPS, and every PRN bit
    for (int c = 0; c < CHANNELS; c++) begin
      logic [31:0] galileo;
      logic [31:0] gps;
      galileo = {19'h0, 5'(31 - c), 7'h0, 1'b1};
      gps     = {19'h0, 5'(c), 7'h0, 1'b0};
      write_ok(channel_address(c, FIELD_CH_CFG), galileo);
      expect_register(channel_address(c, FIELD_CH_CFG), galileo, "CH_CFG with Galileo");
      write_ok(channel_address(c, FIELD_CH_CFG), gps);
      expect_register(channel_address(c, FIELD_CH_CFG), gps, "CH_CFG with GPS");
      shadow_config[c].prn_index = 5'(c);
    end

    // Unmapped addresses
    foreach (unmapped_addresses[i]) begin
      write_error(unmapped_addresses[i], 32'h1, "unmapped address");
      read_error(unmapped_addresses[i], "unmapped address");
    end

    // Partial strobes change nothing
    access(ACCESS_WRITE_ERROR, ADDR_EPOCH_CYCLES, 32'd9000, "write with pstrb 4'h7", 4'h7);
    access(ACCESS_WRITE_ERROR, channel_address(1, FIELD_CARR_PHASE), 32'h1111_1111, "write with pstrb 4'h1", 4'h1);
    expect_register(ADDR_EPOCH_CYCLES, FLIGHT_EPOCH_CYCLES, "EPOCH_CYCLES after a partial write");
    expect_register(channel_address(1, FIELD_CARR_PHASE), 0, "CARR_PHASE after a partial write");

    // Range checks
    write_error(ADDR_INCOH_EPOCHS, 0, "INCOH_EPOCHS 0");
    write_ok(ADDR_INCOH_EPOCHS, 255);
    write_ok(ADDR_INCOH_EPOCHS, 1);
    write_error(channel_address(0, FIELD_DELAY), DELAY_MIN - 1, "DELAY below DELAY_MIN");
    write_error(channel_address(0, FIELD_DELAY), DELAY_MAX + 1, "DELAY above DELAY_MAX");
    write_error(channel_address(0, FIELD_DELAY), 32'hFFF, "DELAY 0xFFF");
    write_ok(channel_address(0, FIELD_DELAY), DELAY_MAX);
    write_ok(channel_address(0, FIELD_DELAY), DELAY_MIN);
    write_error(channel_address(2, FIELD_CODE_RATE), CODE_RATE_MAX + 1, "CODE_RATE above the maximum");
    write_error(channel_address(2, FIELD_CODE_RATE), 32'hFFFF_FFFF, "CODE_RATE 0xFFFFFFFF");
    write_ok(channel_address(2, FIELD_CODE_RATE), CODE_RATE_MAX);
    write_error(channel_address(2, FIELD_CODE_PHASE), {12'd4092, 20'h0}, "CODE_PHASE chip 4092");
    write_ok(channel_address(2, FIELD_CODE_PHASE), {12'd4091, 20'hFFFFF});
    write_error(ADDR_EPOCH_CYCLES, MIN_EPOCH_CYCLES - 1, "EPOCH_CYCLES below the minimum");
    write_error(ADDR_EPOCH_CYCLES, 0, "EPOCH_CYCLES 0");

    // Off: RUN and CS_DATA refused, partition snapshots refused
    write_error(ADDR_CTRL, 32'h1, "RUN while off");
    write_error(ADDR_CS_DATA, 32'h5, "CS_DATA while off");
    read_error(ADDR_CS_DATA, "CS_DATA read while off");
    read_error(ADDR_STROBE_PHASE, "STROBE_PHASE while off");
    read_error(ADDR_BUSY_CYCLES, "BUSY_CYCLES while off");

    // POWER.ON during a power-down: remembered or refused, never acted on early
    power_up();
    write_ok(ADDR_POWER, 32'h0);
    write_raw(ADDR_POWER, 32'h1, error);
    $display("POWER.ON during a power-down: %s", error ? "refused" : "accepted");
    wait_power_settled(40000);
    if (error) begin
      write_ok(ADDR_POWER, 32'h1);
    end
    wait_status(0, 1'b1, 60000, "power-up after a POWER.ON during power-down");

    // Code store write and read-back, CS_ADDR increments
    load_code(6);
    verify_code(6, 64);
    expect_register(ADDR_CS_ADDR, {21'h0, 1'b1, 9'(6 * 64 + 64), 1'b0}, "CS_ADDR after reads");

    // Staging while arm pending, EPOCH_CYCLES while commit pending, all
    // before the first strobe
    set_steering(4, 1000, 32'h10);
    arm(8'h10);
    expect_register(ADDR_ARM, 32'h10, "ARM pending");
    read_ok(ADDR_STATUS, data);
    if (!data[3]) begin
      fail("STATUS[3] clear while an arm is pending");
    end
    write_error(channel_address(4, FIELD_DELAY), 2000, "DELAY while its arm is pending");
    write_error(channel_address(4, FIELD_DOPPLER), 5, "DOPPLER while its arm is pending");
    write_ok(channel_address(5, FIELD_DELAY), 2000);
    staging_delay[5] = 2000;
    set_epoch_cycles(MIN_EPOCH_CYCLES);
    read_ok(ADDR_STATUS, data);
    if (!data[4]) begin
      fail("STATUS[4] clear while an EPOCH_CYCLES commit is pending");
    end
    write_error(ADDR_EPOCH_CYCLES, 8000, "EPOCH_CYCLES while a commit is pending");
    if (cycles_to_strobe() < 200) begin
      fail("set-up too slow for the first strobe");
    end
    wait_strobe();
    wait_cycles(100);
    expect_register(ADDR_ARM, 0, "ARM after the strobe");
    read_ok(ADDR_STATUS, data);
    if (data[4:3] !== 2'b00) begin
      fail($sformatf("STATUS 0x%08h after the strobe committed", data));
    end
    expect_register(channel_address(4, FIELD_DELAY), 1000, "DELAY after the commit");
    check_strobe_period = 1'b1;
    wait_strobes(2);
    check_strobe_period = 1'b0;
    foreach (strobe_gaps[i]) begin
      if (strobe_gaps[i] != MIN_EPOCH_CYCLES) begin
        fail($sformatf("epoch strobe gap %0d cycles, EPOCH_CYCLES %0d", strobe_gaps[i], MIN_EPOCH_CYCLES));
      end
    end

    // ARM written at every offset around a strobe: each arm commits at one strobe
    for (int offset = -3; offset <= 3; offset++) begin
      wait_until_cycle(last_strobe_cycle + MIN_EPOCH_CYCLES + offset - 12);
      write_raw(ADDR_ARM, 32'h01, error);
      wait_cycles(200);
      read_ok(ADDR_ARM, data);
      if (data[0]) begin
        wait_strobe();
        wait_cycles(200);
        expect_register(ADDR_ARM, 0, "ARM one strobe later");
      end
    end
    arm_pending = '0;

    // Running: static registers, CS_DATA and INCOH_EPOCHS refused. Galileo
    // channel 6 runs at the highest code rate, eight chips a batch.
    workload_setup(7, 8, 0.3, 1'b0);
    fastest           = shadow_config[6];
    fastest.code_rate = CODE_RATE_MAX;
    configure_channel(6, fastest);
    reload_codes();
    start_run("apb");
    wait_strobe();
    wait_cycles(200);
    write_error(channel_address(3, FIELD_CH_CFG), 32'h0, "CH_CFG while running");
    write_error(channel_address(3, FIELD_CODE_RATE), 32'h1000, "CODE_RATE while running");
    write_error(channel_address(3, FIELD_CODE_PHASE), 32'h0, "CODE_PHASE while running");
    write_error(channel_address(3, FIELD_CA_STATE), 32'h0, "CA_STATE while running");
    write_error(channel_address(3, FIELD_CARR_PHASE), 32'h0, "CARR_PHASE while running");
    write_error(ADDR_INCOH_EPOCHS, 32'h2, "INCOH_EPOCHS while running");
    write_error(ADDR_CS_DATA, 32'h0, "CS_DATA while running");
    read_error(ADDR_CS_DATA, "CS_DATA read while running");
    expect_register(channel_address(3, FIELD_CODE_RATE), shadow_config[3].code_rate, "CODE_RATE after a refused write");
    read_ok(ADDR_STATUS, data);
    if (data[2:0] !== 3'b101) begin
      fail($sformatf("STATUS while running 0x%08h", data));
    end
    wait_strobe();
    wait_cycles(3000);
    stop_run();
    write_ok(channel_address(3, FIELD_CARR_PHASE), 32'h0);
    shadow_config[3].carr_phase = 0;

    // A RUN after a stop is a start
    start_run("apb restart");
    wait_strobes(2);
    wait_cycles(3000);
    stop_run();
    drain(5000);
    expect_packets(sessions[0], 1);
    expect_packets(session, 1);
    test_mode_pulse();
    test_mode_reset_in_fetch();
  endtask

  // In test mode every reset follows its port, so with all resets released a
  // short test_mode pulse must leave the partition's state alone. The pulse is
  // placed where clk, pclk and sample_clk are all high, because every clock
  // gate then holds its state and none of them is forced open.
  task automatic test_mode_pulse();
    logic [31:0] batches;
    logic [31:0] stamp;

    read_ok(ADDR_BATCHES, batches);
    read_ok(ADDR_EPOCH_STAMP, stamp);
    if (batches == 0) begin
      fail("BATCHES reads 0 before the test_mode pulse");
    end
    @(posedge sample_clk);
    @(posedge pclk);
    @(posedge clk);
    #0.1;
    test_mode = 1'b1;
    #1;
    test_mode = 1'b0;
    wait_cycles(20);
    expect_register(ADDR_BATCHES, batches, "BATCHES after a test_mode pulse");
    expect_register(ADDR_EPOCH_STAMP, stamp, "EPOCH_STAMP after a test_mode pulse");
  endtask

  // --------------------------------------------------------------------------
  // rst_n in test mode during a configuration fetch
  // --------------------------------------------------------------------------

  // In test mode rst_n reaches every register straight through the
  // synchronizer bypasses, the partition's boundary registers among them. A
  // pulse between two clk edges while the partition fetches its
  // configuration must leave no request behind, and the partition's
  // sequencer asserts that every answer it gets was asked for. The fetch
  // runs from about 7 to 46 cycles after the RUN write. The pulse resets the
  // whole block, so nothing follows it in the run.
  task automatic test_mode_reset_in_fetch();
    write_ok(ADDR_CTRL, 32'h1);
    wait_cycles(25);
    test_mode = 1'b1;
    #1;
    rst_n = 1'b0;
    #1;
    rst_n = 1'b1;
    wait_cycles(4);
    test_mode = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // stream: backpressure and an overrun that drops a sum
  // --------------------------------------------------------------------------

  // The sink is held from the start: sum 0 waits in buffer 0, sum 1 fills
  // buffer 1, and sum 2 finds buffer 0 still being read and is dropped. Once
  // released at 30 percent ready, both packets are out long before sum 3.
  task automatic run_stream();
    power_up();
    set_epoch_cycles(MIN_EPOCH_CYCLES);
    workload_setup(2, 61, 0.3, 1'b0);
    reload_codes();
    u_sink.ready_percent = 30;
    u_sink.hold          = 1'b1;
    start_run("stream");
    wait_strobes(4);
    wait_cycles(1500);
    u_sink.hold = 1'b0;
    wait_strobe();
    wait_cycles(3000);
    stop_run();
    drain(5000);
    expect_counter(ADDR_DROPPED_SUMS, 1, "DROPPED_SUMS after the overrun");
    expect_packets(session, 3);
    expect_counter(ADDR_LOST_SAMPLES, 0, "LOST_SAMPLES");
    run_overflow();
  endtask

  // Samples at 25 MHz come faster than the rounds take them, so the batch
  // buffer fills within epoch 0 and drops about every other batch after that.
  // A dropped batch counts 32 samples, so LOST_SAMPLES over 32 and BATCHES
  // together cover the samples taken. The next start loses nothing, and its
  // sum must not carry the lost flag of the earlier one.
  localparam real OVERFLOW_SAMPLE_NS = 40.0;

  task automatic run_overflow();
    real           nominal_ns;
    int            first_edge;
    int            taken;
    int            covered;
    logic [31:0]   lost;
    logic [31:0]   batches;
    velour_session overflow;

    nominal_ns       = sample_period_ns;
    sample_period_ns = OVERFLOW_SAMPLE_NS;
    start_run("batch overflow");
    overflow       = session;
    overflow.lossy = 1'b1;
    wait_strobe();
    first_edge = sample_edges;
    wait_strobe();
    wait_cycles(3000);
    stop_run();
    taken            = (sample_edges - first_edge) / BATCH;
    sample_period_ns = nominal_ns;
    read_ok(ADDR_LOST_SAMPLES, lost);
    read_ok(ADDR_BATCHES, batches);
    covered = int'(lost / BATCH) + int'(batches);
    $display("overflow: %0d samples lost, %0d batches correlated, %0d batches taken", lost, batches, taken);
    if (lost == 0 || lost % BATCH != 0 || covered > taken + 1 || covered < taken - 12) begin
      fail($sformatf("overflow: LOST_SAMPLES %0d and BATCHES %0d for %0d batches taken", lost, batches, taken));
    end

    start_run("after the overflow");
    wait_strobes(2);
    wait_cycles(3000);
    stop_run();
    drain(5000);
    if (overflow.packets_lossy != 1) begin
      fail($sformatf("overflow: %0d packets with the lost flag, 1 expected", overflow.packets_lossy));
    end
    expect_packets(session, 1);
    expect_counter(ADDR_LOST_SAMPLES, lost, "LOST_SAMPLES after a start without loss");
  endtask

  // --------------------------------------------------------------------------
  // stale_enable: a stop and the next start's strobe with sample_clk stopped
  // --------------------------------------------------------------------------

  // The sample side marks its first sample only after it has seen its enable
  // low on a sample_clk edge. Here it never does, so the batch buffer waits
  // for a mark that does not come and the start correlates nothing. This run
  // is a known miss of both releases and stays out of the sign-off runs.
  localparam int STALE_RUN_CYCLES   = 2000;
  localparam int STALE_WATCH_CYCLES = 6000;

  task automatic run_stale_enable();
    logic [31:0] batches;
    logic [31:0] status;
    longint      strobe_cycle;
    int          failures_before;

    power_up();
    set_epoch_cycles(MIN_EPOCH_CYCLES);
    workload_setup(10, 30, 0.3, 1'b0);
    reload_codes();

    // Stop taken with sample_clk stopped
    start_run("stopped with sample_clk stopped");
    wait_strobe();
    wait_cycles(STALE_RUN_CYCLES);
    sample_clk_running = 1'b0;
    wait_cycles(500);
    stop_run();
    read_ok(ADDR_BATCHES, batches);
    $display("first start: %0d batches correlated, stopped with sample_clk stopped", batches);

    // Next start's strobe before sample_clk returns
    start_run("sample_clk back after the strobe");
    wait_strobe();
    strobe_cycle = last_strobe_cycle;
    wait_cycles(200);
    sample_clk_running = 1'b1;
    wait_cycles(STALE_WATCH_CYCLES);
    read_ok(ADDR_BATCHES, batches);
    read_ok(ADDR_STATUS, status);
    $display("FIGURE stale_enable_cycles %0d", cycle_count - strobe_cycle);
    $display("FIGURE stale_enable_batches %0d", batches);
    if (batches == 0) begin
      failures++;
      $display("FAIL stale enable: no batch correlated in %0d cycles after the start (STATUS 0x%08h)",
               cycle_count - strobe_cycle, status);
    end else begin
      $display("PASS stale enable: %0d batches correlated in %0d cycles after the start", batches,
               cycle_count - strobe_cycle);
    end

    // Software recovery: RUN cleared and set again once sample_clk runs
    failures_before = failures;
    stop_run();
    start_run("restarted with sample_clk back");
    wait_strobe();
    strobe_cycle = last_strobe_cycle;
    wait_cycles(STALE_WATCH_CYCLES);
    read_ok(ADDR_BATCHES, batches);
    if (batches == 0) begin
      fail($sformatf("restart: no batch correlated in %0d cycles after the start", cycle_count - strobe_cycle));
    end
    wait_strobe();
    wait_cycles(3000);
    stop_run();
    drain(5000);
    expect_packets(session, 1);
    expect_counter(ADDR_LOST_SAMPLES, 0, "LOST_SAMPLES");
    if (failures == failures_before) begin
      $display("PASS stale enable restart: %0d batches correlated in %0d cycles, epoch 0 matches the model", batches,
               STALE_WATCH_CYCLES);
    end else begin
      $display("FAIL stale enable restart: %0d failures after RUN was cleared and set again",
               failures - failures_before);
    end
  endtask

endmodule
