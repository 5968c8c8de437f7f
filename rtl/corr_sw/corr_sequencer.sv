// ============================================================================
// corr_sequencer.sv
// Rounds, slots, epochs, starts, stops and the config port
// ============================================================================

module corr_sequencer
  import velour_pkg::BATCH;
  import velour_pkg::CHANNELS;
  import velour_pkg::GEN_LATENCY;
#(
  parameter int LAGS = velour_pkg::LAGS
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ctl_run,
  input  logic        ctl_epoch,
  output logic        ctl_stopped,
  input  logic        sample_ready,

  output logic        cfg_req,
  output logic [5:0]  cfg_addr,
  input  logic        cfg_rvalid,
  input  logic [31:0] cfg_rdata,

  output logic        load_valid,
  output logic [2:0]  load_ch,
  output logic [2:0]  load_field,
  output logic [31:0] load_data,

  output logic        gen_start,
  output logic [2:0]  gen_ch,
  output logic [6:0]  position,

  output logic        sampling,
  input  logic        batch_ready,
  input  logic [31:0] batch_stamp,
  output logic        batch_take,

  output logic        tap_swap,
  output logic        zero_start,
  output logic        writeback,
  output logic [2:0]  slot_ch,

  output logic        store_go,
  output logic [1:0]  store_mode,
  output logic [2:0]  store_ch,

  output logic        prefetch,
  output logic [2:0]  prefetch_ch,
  output logic [12:0] prefetch_start,
  output logic        prefetch_full,

  output logic [31:0] epoch_stamp,
  output logic        epoch_partial,

  output logic [9:0]  sts_phase,
  output logic [31:0] sts_busy,
  output logic [31:0] sts_batches
);

  // --------------------------------------------------------------------------
  // Slot schedule (cycle of the slot at which each step is issued)
  // --------------------------------------------------------------------------

  localparam int SLOT_CYCLES     = BATCH;
  localparam int DUMP_CYCLES     = 2 * LAGS;
  localparam int TAKE_AT         = GEN_LATENCY - 1;
  localparam int DELAY_FETCH_AT  = 1;
  localparam int RATE_FETCH_AT   = 2;
  localparam int STORE_AT        = GEN_LATENCY;
  localparam int SWAP_AT         = GEN_LATENCY + 1;
  localparam int ZERO_RATE_AT    = GEN_LATENCY + 1;
  localparam int PREFETCH_AT     = GEN_LATENCY + 5;
  localparam int DRAIN_CYCLES    = 63;
  localparam int CFG_LATENCY     = 4;

  localparam logic [2:0] FIELD_LAST_STATIC = 3'd4;
  localparam logic [2:0] FIELD_DELAY       = 3'd5;
  localparam logic [2:0] FIELD_DOPPLER     = 3'd6;

  localparam logic [1:0] MODE_NONE   = 2'd0;
  localparam logic [1:0] MODE_RELOAD = 2'd1;
  localparam logic [1:0] MODE_DUMP   = 2'd2;

  localparam logic [12:0] WINDOW_SPAN = 13'(LAGS - 1);

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    ARMED,
    WAIT,
    ROUND,
    INSERT,
    DRAIN
  } state_t;

  state_t      state;
  logic [2:0]  slot;
  logic [6:0]  cycle;
  logic        slot_dump;
  logic        first_round;
  logic        dump_round;
  logic        epoch_change;
  logic        dump_due;
  logic        strobe_pending;
  logic        insert_dump;
  logic        insert_late;
  logic        stop_pending;
  logic        run_seen;
  logic        shadow_live;
  logic        start_epoch;
  logic [5:0]  drain_count;

  logic [6:0]  batch;
  logic        history;
  logic [6:0]  next_batch;
  logic        next_history;
  logic [11:0] delay [CHANNELS];
  logic [12:0] zero_address;
  logic        zero_full;
  logic        zero_request;
  logic        zero_formed;

  logic [2:0]  fetch_ch;
  logic [2:0]  fetch_field;
  logic        fetch_done;
  logic [CFG_LATENCY-1:0] tag_valid;
  logic [5:0]  tag_addr [CFG_LATENCY];

  logic [9:0]  phase;

  logic        strobe;
  logic        strobe_taken;
  logic        strobe_seen;
  logic        run_fell;
  logic        start;
  logic        abort;
  logic        in_round;
  logic        in_insert;
  logic [6:0]  slot_length;
  logic        slot_end;
  logic        decide;
  logic        boundary;
  logic        inside_dump;
  logic        stop_now;
  logic        go_insert;
  logic        go_round;
  logic [2:0]  next_ch;

  logic        slot_request;
  logic [5:0]  slot_request_addr;
  logic        zero_issue;
  logic        response;
  logic [2:0]  response_ch;
  logic [2:0]  response_field;
  logic        zero_delay;
  logic        address_batch_step;
  logic [6:0]  address_batch;
  logic [11:0] address_delay;

  // --------------------------------------------------------------------------
  // Window start of a batch: 32*batch - delay - (LAGS-1), modulo 8192
  // --------------------------------------------------------------------------

  function automatic logic [12:0] window_start(input logic [6:0] index, input logic [11:0] lag_delay);
    window_start = {1'b0, index, 5'b00000} - {1'b0, lag_delay} - WINDOW_SPAN;
  endfunction

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  assign in_round     = (state == ROUND);
  assign in_insert    = (state == INSERT);
  assign strobe       = ctl_epoch;
  assign strobe_taken = strobe && ((state == ARMED) || (state == WAIT) || in_round || in_insert);
  assign strobe_seen  = strobe_pending || strobe;
  assign run_fell     = run_seen && !ctl_run;
  // A lost sample side stops at once, its return starts again while ctl_run is high
  assign start        = (state == IDLE) && ctl_run && sample_ready;
  assign abort        = !sample_ready && (state != IDLE) && (state != DRAIN);
  assign next_ch      = slot + 3'd1;

  always_comb begin
    if (in_round) begin
      slot_length = slot_dump ? 7'(DUMP_CYCLES - 1) : 7'(SLOT_CYCLES - 1);
    end else begin
      slot_length = insert_dump ? 7'(DUMP_CYCLES - 1) : 7'(SLOT_CYCLES - 1);
    end
  end

  assign slot_end = (in_round || in_insert) && (cycle == slot_length);

  // Slot 7 commits channel 0's prefetch and swap-in here, a later strobe needs an insertion
  assign decide = in_round && (slot == 3'd7) && (cycle == 7'(STORE_AT));

  assign boundary    = (in_round && (slot == 3'd7) && slot_end) || (in_insert && slot_end) || (state == WAIT);
  assign inside_dump = (epoch_change && dump_due) || (strobe_seen && !epoch_change);
  assign stop_now    = boundary && (stop_pending || run_fell) && !inside_dump;
  assign go_insert   = boundary && !stop_now && strobe_seen;
  assign go_round    = boundary && !stop_now && !strobe_seen && batch_ready;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      slot        <= '0;
      cycle       <= '0;
      drain_count <= '0;
    end else if (abort) begin
      state       <= DRAIN;
      drain_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= FETCH;
          end
        end

        FETCH: begin
          if (stop_pending || run_fell) begin
            state       <= DRAIN;
            drain_count <= '0;
          end else if (fetch_done && (tag_valid == '0)) begin
            state <= ARMED;
          end
        end

        ARMED: begin
          if (stop_pending || run_fell) begin
            state       <= DRAIN;
            drain_count <= '0;
          end else if (strobe) begin
            state <= INSERT;
            cycle <= '0;
          end
        end

        DRAIN: begin
          drain_count <= drain_count + 6'd1;
          if (drain_count == 6'(DRAIN_CYCLES - 1)) begin
            state <= IDLE;
          end
        end

        default: begin
          if (stop_now) begin
            state       <= DRAIN;
            drain_count <= '0;
          end else if (go_insert) begin
            state <= INSERT;
            cycle <= '0;
          end else if (go_round) begin
            state <= ROUND;
            slot  <= '0;
            cycle <= '0;
          end else if (boundary) begin
            state <= WAIT;
          end else if (slot_end) begin
            slot  <= next_ch;
            cycle <= '0;
          end else begin
            cycle <= cycle + 7'd1;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Epoch bookkeeping
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_dump      <= 1'b0;
      first_round    <= 1'b0;
      dump_round     <= 1'b0;
      epoch_change   <= 1'b0;
      dump_due       <= 1'b0;
      strobe_pending <= 1'b0;
      insert_dump    <= 1'b0;
      insert_late    <= 1'b0;
      shadow_live    <= 1'b0;
    end else if (state == ARMED) begin
      if (strobe) begin
        epoch_change   <= 1'b1;
        dump_due       <= 1'b0;
        strobe_pending <= 1'b0;
        insert_dump    <= 1'b0;
        insert_late    <= 1'b0;
        shadow_live    <= 1'b0;
      end
    end else if (in_round || in_insert || (state == WAIT)) begin
      if (stop_now) begin
        strobe_pending <= 1'b0;
        epoch_change   <= 1'b0;
      end else if (go_insert) begin
        strobe_pending <= 1'b0;
        insert_dump    <= !epoch_change;
        insert_late    <= 1'b1;
        epoch_change   <= 1'b1;
        dump_due       <= dump_due || !epoch_change;
      end else if (go_round) begin
        first_round  <= epoch_change;
        dump_round   <= epoch_change && dump_due;
        slot_dump    <= epoch_change && dump_due;
        epoch_change <= 1'b0;
        dump_due     <= 1'b0;
      end else if (decide && strobe_seen) begin
        slot_dump      <= 1'b1;
        epoch_change   <= 1'b1;
        dump_due       <= 1'b1;
        strobe_pending <= 1'b0;
      end else begin
        if (strobe) begin
          strobe_pending <= 1'b1;
        end
        if (in_round && slot_end) begin
          slot_dump <= dump_round && (next_ch != 3'd7);
        end
      end
      if (tap_swap) begin
        shadow_live <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Start, stop and sample side
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_seen     <= 1'b0;
      stop_pending <= 1'b0;
      sampling     <= 1'b0;
      ctl_stopped  <= 1'b1;
    end else begin
      run_seen <= ctl_run;
      if (start) begin
        ctl_stopped  <= 1'b0;
        stop_pending <= 1'b0;
      end else if ((state == DRAIN) && (drain_count == 6'(DRAIN_CYCLES - 1))) begin
        ctl_stopped <= 1'b1;
      end else if (state != IDLE && state != DRAIN && run_fell) begin
        stop_pending <= 1'b1;
      end
      if ((state == ARMED) && strobe && !(stop_pending || run_fell)) begin
        sampling <= 1'b1;
      end else if (state == DRAIN) begin
        sampling <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Batch position and the start epoch
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      batch        <= '0;
      history      <= 1'b0;
      next_batch   <= '0;
      next_history <= 1'b0;
    end else if ((state == ARMED) && strobe) begin
      next_batch   <= '0;
      next_history <= 1'b0;
    end else if (go_round) begin
      batch        <= next_batch;
      history      <= next_history;
      next_batch   <= next_batch + 7'd1;
      next_history <= next_history || (next_batch == 7'h7F);
    end
  end

  assign position = batch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_stamp   <= '0;
      epoch_partial <= 1'b0;
      start_epoch   <= 1'b0;
    end else if (start) begin
      epoch_stamp   <= '0;
      epoch_partial <= 1'b0;
      start_epoch   <= 1'b1;
    end else if (batch_take && first_round) begin
      epoch_stamp   <= batch_stamp;
      epoch_partial <= start_epoch;
      start_epoch   <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Slot steps
  // --------------------------------------------------------------------------

  assign gen_start  = in_round && (cycle == '0);
  assign gen_ch     = slot;
  assign batch_take = in_round && (slot == 3'd0) && (cycle == 7'(TAKE_AT));

  assign tap_swap   = in_round && (cycle == 7'(SWAP_AT));
  assign zero_start = first_round;
  assign writeback  = shadow_live;
  assign slot_ch    = slot;

  assign store_go = (in_round || in_insert) && (cycle == 7'(STORE_AT));
  assign store_ch = in_round ? next_ch : 3'd0;

  always_comb begin
    if (in_insert) begin
      store_mode = insert_dump ? MODE_DUMP : MODE_NONE;
    end else if (slot == 3'd7) begin
      store_mode = strobe_seen ? MODE_DUMP : MODE_RELOAD;
    end else if (dump_round) begin
      store_mode = MODE_DUMP;
    end else begin
      store_mode = first_round ? MODE_NONE : MODE_RELOAD;
    end
  end

  assign prefetch    = (in_round || in_insert) && (cycle == 7'(PREFETCH_AT));
  assign prefetch_ch = in_round ? next_ch : 3'd0;

  always_comb begin
    if (in_round && (slot != 3'd7)) begin
      prefetch_start = window_start(batch, delay[next_ch]);
      prefetch_full  = history;
    end else begin
      prefetch_start = zero_address;
      prefetch_full  = zero_full;
    end
  end

  // --------------------------------------------------------------------------
  // Config port
  // --------------------------------------------------------------------------

  // Delay and Doppler of channel c are taken in the slot before its first batch of an epoch
  always_comb begin
    slot_request      = 1'b0;
    slot_request_addr = '0;
    if (in_round && first_round && (slot != 3'd7)) begin
      if (cycle == 7'(DELAY_FETCH_AT)) begin
        slot_request      = 1'b1;
        slot_request_addr = {next_ch, FIELD_DELAY};
      end else if (cycle == 7'(RATE_FETCH_AT)) begin
        slot_request      = 1'b1;
        slot_request_addr = {next_ch, FIELD_DOPPLER};
      end
    end
    if ((in_insert || (in_round && (slot == 3'd7) && slot_dump)) && (cycle == 7'(ZERO_RATE_AT))) begin
      slot_request      = 1'b1;
      slot_request_addr = {3'd0, FIELD_DOPPLER};
    end
  end

  always_comb begin
    cfg_req    = 1'b0;
    cfg_addr   = '0;
    zero_issue = 1'b0;
    if ((state == FETCH) && !fetch_done) begin
      cfg_req  = 1'b1;
      cfg_addr = {fetch_ch, fetch_field};
    end else if (slot_request) begin
      cfg_req  = 1'b1;
      cfg_addr = slot_request_addr;
    end else if (zero_request || strobe_taken) begin
      cfg_req    = 1'b1;
      cfg_addr   = {3'd0, FIELD_DELAY};
      zero_issue = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_ch     <= '0;
      fetch_field  <= '0;
      fetch_done   <= 1'b0;
      zero_request <= 1'b0;
    end else begin
      if (start) begin
        fetch_ch    <= '0;
        fetch_field <= '0;
        fetch_done  <= 1'b0;
      end else if ((state == FETCH) && !fetch_done) begin
        if (fetch_field == FIELD_LAST_STATIC) begin
          fetch_field <= '0;
          fetch_ch    <= fetch_ch + 3'd1;
          fetch_done  <= (fetch_ch == 3'(CHANNELS - 1));
        end else begin
          fetch_field <= fetch_field + 3'd1;
        end
      end
      zero_request <= (zero_request || strobe_taken) && !zero_issue;
    end
  end

  // The answer reaches the input register four cycles after the request is decided
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      for (int i = 0; i < CFG_LATENCY; i++) begin
        tag_addr[i] <= '0;
      end
    end else begin
      tag_valid <= {tag_valid[CFG_LATENCY-2:0], cfg_req};
      tag_addr[0] <= cfg_addr;
      for (int i = 1; i < CFG_LATENCY; i++) begin
        tag_addr[i] <= tag_addr[i-1];
      end
    end
  end

  assign response       = cfg_rvalid && tag_valid[CFG_LATENCY-1];
  assign response_ch    = tag_addr[CFG_LATENCY-1][5:3];
  assign response_field = tag_addr[CFG_LATENCY-1][2:0];

  assign load_valid = response && (response_field != FIELD_DELAY);
  assign load_ch    = response_ch;
  assign load_field = response_field;
  assign load_data  = cfg_rdata;

  // --------------------------------------------------------------------------
  // Delays and channel 0's window address
  // --------------------------------------------------------------------------

  assign zero_delay         = response && (response_field == FIELD_DELAY) && (response_ch == 3'd0);
  assign address_batch_step = go_round;
  assign address_batch      = address_batch_step ? next_batch + 7'd1 : next_batch;
  assign address_delay      = zero_delay ? cfg_rdata[11:0] : delay[0];

  always_ff @(posedge clk) begin
    if (response && (response_field == FIELD_DELAY)) begin
      delay[response_ch] <= cfg_rdata[11:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_address <= '0;
      zero_full    <= 1'b0;
      zero_formed  <= 1'b0;
    end else begin
      zero_formed <= zero_delay;
      if (zero_delay || address_batch_step) begin
        zero_address <= window_start(address_batch, address_delay);
        zero_full    <= address_batch_step ? (next_history || (next_batch == 7'h7F)) : next_history;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase       <= 10'h3FF;
      sts_phase   <= '0;
      sts_busy    <= '0;
      sts_batches <= '0;
    end else begin
      if (start) begin
        phase <= 10'h3FF;
      end else if (go_round) begin
        phase <= '0;
      end else if (phase != 10'h3FF) begin
        phase <= phase + 10'd1;
      end
      if (strobe) begin
        sts_phase <= phase;
      end
      if (start) begin
        sts_busy <= '0;
      end else if (in_round || (in_insert && insert_late)) begin
        sts_busy <= sts_busy + 32'd1;
      end
      if (start) begin
        sts_batches <= '0;
      end else if (go_round) begin
        sts_batches <= sts_batches + 32'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Channel 0's new window address is formed within seven cycles of the strobe
  assert property (@(posedge clk) disable iff (!rst_n)
    $past(strobe_taken, 7) |-> zero_formed || $past(zero_formed, 1) || $past(zero_formed, 2)
      || $past(zero_formed, 3) || $past(zero_formed, 4) || $past(zero_formed, 5) || $past(zero_formed, 6));

  assert property (@(posedge clk) disable iff (!rst_n) tag_valid[CFG_LATENCY-1] == cfg_rvalid);

endmodule
