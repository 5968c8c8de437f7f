// ============================================================================
// velour_tb_pkg.sv
// Stimulus synthesis and stream scoreboard for the testbench
// ============================================================================

package velour_tb_pkg;

  import velour_pkg::LAGS;
  import velour_pkg::CHANNELS;
  import velour_pkg::BATCH;
  import velour_model_pkg::*;

  // Every sample driven since time 0, indexed by sample_clk edge, {sI, sQ}
  bit [3:0] sample_log [$];

  // Failures are counted and printed; the bench ends with one verdict
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("ERROR at %0t: %s", $time, message);
  endfunction

  function automatic int packet_limit();
    return 2 + CHANNELS * LAGS;
  endfunction

  // ==========================================================================
  // Packet as received
  // ==========================================================================

  class velour_packet;
    bit [31:0] words [$];
    time       first_ns;
    time       last_ns;
  endclass

  // ==========================================================================
  // Sample synthesis
  // ==========================================================================

  class velour_stimulus;

    localparam real TWO_PI = 6.283185307179586;

    // 0 noise and replicas, 1 saturating pattern on channel 0, 2 all +1
    int          mode;
    velour_model source;
    real         amplitude [CHANNELS];
    int          true_delay [CHANNELS];
    bit [31:0]   doppler [CHANNELS];
    bit [31:0]   carr_phase [CHANNELS];
    int          reference;
    real         threshold;

    function new();
      source = new();
      mode   = 0;
      foreach (amplitude[c]) begin
        amplitude[c]  = 0.0;
        true_delay[c] = 0;
        doppler[c]    = '0;
        carr_phase[c] = '0;
      end
      reference = 1 << 30;
      threshold = 1.0;
    endfunction

    // Replica source from the channel configuration and code stores
    function void configure(channel_config_t channel_config [CHANNELS], bit [63:0] code_store [2][CODE_ROWS]);
      source.channel_config = channel_config;
      source.code_store     = code_store;
      source.start();
      foreach (carr_phase[c]) begin
        carr_phase[c] = channel_config[c].carr_phase;
      end
    endfunction

    function real gaussian();
      real total;
      total = 0.0;
      for (int i = 0; i < 4; i++) begin
        total += real'($urandom_range(65535)) / 65536.0;
      end
      return (total - 2.0) * 1.7320508;
    endfunction

    function bit [1:0] quantize(real value);
      bit negative;
      bit above_threshold;
      negative = value < 0.0;
      above_threshold    = (negative ? -value : value) > threshold;
      return {negative, above_threshold};
    endfunction

    function bit [3:0] sample_at(int edge_index);
      int  n;
      real re;
      real im;
      n = edge_index - reference;

      if (mode == 2 || n < -100000) begin
        return 4'b0000;
      end

      if (mode == 1) begin
        int tap;
        tap = source.replica_at(0, n - true_delay[0]);
        // With the carrier index at 0 this gives -5 on both rails for every chip
        if (tap > 0) begin
          return 4'b1011;
        end
        if (tap < 0) begin
          return 4'b0001;
        end
        return 4'b0000;
      end

      re = gaussian();
      im = gaussian();
      for (int c = 0; c < CHANNELS; c++) begin
        if (amplitude[c] != 0.0) begin
          int        tap;
          bit [31:0] theta;
          real       angle;
          tap = source.replica_at(c, n - true_delay[c]);
          if (tap != 0) begin
            theta = carr_phase[c] + doppler[c] * n;
            angle = TWO_PI * real'(theta) / 4294967296.0;
            re += amplitude[c] * tap * $cos(angle);
            im += amplitude[c] * tap * $sin(angle);
          end
        end
      end
      return {quantize(re), quantize(im)};
    endfunction

  endclass

  // ==========================================================================
  // Powers of one epoch
  // ==========================================================================

  class velour_power;
    lag_words_t power [CHANNELS];
  endclass

  // ==========================================================================
  // One epoch of a start
  // ==========================================================================

  class velour_epoch;
    bit         stamp_known;
    bit [31:0]  stamp;
    int         strobe_edge;
    steering_t  steering [CHANNELS];
  endclass

  // ==========================================================================
  // Scoreboard of one start
  // ==========================================================================

  class velour_session;

    string           name;
    channel_config_t channel_config [CHANNELS];
    bit [63:0]       code_store [2][CODE_ROWS];
    int              incoh;
    time             start_ns;
    int              sample_zero;
    int              zero_offset;
    velour_model     model;
    velour_power     powers [$];
    velour_epoch     epochs [$];
    bit              running;
    bit              started;
    bit              lossy;
    int              packets_lossy;
    int              packets_checked;
    int              words_checked;
    int              errors;
    int              last_sum_epoch;
    int              estimated_ends;
    int              first_offset;
    int              last_offset;
    velour_packet    last_packet;

    function new(string session_name, int start_window_first, int start_window_last);
      name            = session_name;
      sample_zero     = -1;
      running         = 1'b0;
      started         = 1'b0;
      lossy           = 1'b0;
      packets_lossy   = 0;
      packets_checked = 0;
      words_checked   = 0;
      errors          = 0;
      last_sum_epoch  = -1;
      estimated_ends  = 0;
      first_offset    = start_window_first;
      last_offset     = start_window_last;
    endfunction

    // ------------------------------------------------------------------------
    // Epoch bookkeeping, called at each strobe while running
    // ------------------------------------------------------------------------
    function void add_epoch(steering_t steering [CHANNELS], int strobe_edge);
      velour_epoch epoch;
      epoch             = new();
      epoch.steering    = steering;
      epoch.strobe_edge = strobe_edge;
      epoch.stamp_known = (epochs.size() == 0);
      epoch.stamp       = '0;
      epochs.push_back(epoch);
    endfunction

    function int epoch_of_stamp(bit [31:0] stamp);
      foreach (epochs[i]) begin
        if (epochs[i].stamp_known && epochs[i].stamp == stamp) begin
          return i;
        end
      end
      return -1;
    endfunction

    // The end of epoch i is the stamp of epoch i + 1
    function bit end_known(int i);
      return (i + 1 < epochs.size());
    endfunction

    // ------------------------------------------------------------------------
    // Expected powers of epochs 0 .. last with sample 0 at a given edge
    // ------------------------------------------------------------------------
    function velour_model fresh_model();
      velour_model m;
      m = new();
      m.channel_config = channel_config;
      m.code_store     = code_store;
      m.start();
      return m;
    endfunction

    function bit [31:0] end_batch(int i, int zero);
      int estimate;
      if (epochs[i + 1].stamp_known) begin
        return epochs[i + 1].stamp;
      end
      estimate = (epochs[i + 1].strobe_edge - zero) / BATCH;
      return estimate < 0 ? 0 : estimate;
    endfunction

    function void expected_packet(int first, velour_power powers [$], output bit [31:0] words [$]);
      velour_sum sum;
      sum = new(epochs[first].stamp, first == 0);
      for (int i = first; i < first + incoh; i++) begin
        sum.add(powers[i].power);
      end
      sum.packet(words);
    endfunction

    // Extends the powers of epochs 0 .. last for sample 0 at edge zero;
    // returns 0 while the samples or the boundaries are not there yet
    function bit extend(velour_model m, int zero, int last, ref velour_power powers [$]);
      while (powers.size() <= last) begin
        int          i;
        int          stop_batch;
        velour_power result;
        i = powers.size();
        if (!end_known(i)) begin
          return 1'b0;
        end
        stop_batch = int'(end_batch(i, zero));
        if (stop_batch <= m.next_batch || sample_log.size() < zero + stop_batch * BATCH) begin
          return 1'b0;
        end
        for (int g = zero + m.sample_count; g < zero + stop_batch * BATCH; g++) begin
          m.add_sample(sample_log[g]);
        end
        result = new();
        m.correlate_epoch(stop_batch, epochs[i].steering, result.power);
        powers.push_back(result);
      end
      return 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Packet check; returns 0 while the packet cannot be checked yet
    // ------------------------------------------------------------------------
    function bit ready_for(velour_packet packet);
      int first;
      if (packet.words.size() < 2) begin
        return 1'b1;
      end
      first = epoch_of_stamp(packet.words[1]);
      if (first < 0) begin
        return 1'b0;
      end
      return end_known(first + incoh - 1);
    endfunction

    function int compare(velour_packet packet, bit [31:0] expected [$], bit report);
      int mismatches;
      mismatches = 0;
      if (packet.words.size() != expected.size()) begin
        if (report) begin
          $display("  %s: packet of %0d words, expected %0d", name, packet.words.size(), expected.size());
        end
        return 1000000;
      end
      foreach (expected[w]) begin
        if (packet.words[w] !== expected[w]) begin
          mismatches++;
          if (report && mismatches <= 8) begin
            if (w < 2) begin
              $display("  %s: word %0d seen 0x%08h expected 0x%08h", name, w, packet.words[w], expected[w]);
            end else begin
              $display("  %s: channel %0d lag %0d seen %0d expected %0d", name, (w - 2) / LAGS,
                       (w - 2) % LAGS, packet.words[w], expected[w]);
            end
          end
        end
      end
      return mismatches;
    endfunction

    function void check_packet(velour_packet packet);
      int          first;
      bit [31:0]   expected [$];
      int          best_offset;
      int          best_mismatches;
      int          matching;

      if (packet.words.size() != packet_limit()) begin
        errors++;
        fail($sformatf("%s: packet ending at %0t has %0d words, expected %0d", name, packet.last_ns,
               packet.words.size(), packet_limit()));
        return;
      end
      first = epoch_of_stamp(packet.words[1]);
      if (first < 0) begin
        errors++;
        fail($sformatf("%s: packet ending at %0t has stamp %0d, which begins no epoch", name, packet.last_ns,
               packet.words[1]));
        return;
      end
      if (first % incoh != 0 || first <= last_sum_epoch) begin
        errors++;
        fail($sformatf("%s: packet ending at %0t starts at epoch %0d (INCOH_EPOCHS %0d, previous sum at %0d)",
               name, packet.last_ns, first, incoh, last_sum_epoch));
      end
      last_sum_epoch = first;

      // Sample 0 is searched on the first packet and held afterwards
      if (sample_zero < 0) begin
        best_offset     = first_offset;
        best_mismatches = 1 << 30;
        matching         = 0;
        for (int offset = first_offset; offset <= last_offset; offset++) begin
          int          zero;
          int          mismatches;
          velour_model trial;
          velour_power trial_powers [$];
          zero  = epochs[0].strobe_edge + offset;
          trial = fresh_model();
          if (!extend(trial, zero, first + incoh - 1, trial_powers)) begin
            continue;
          end
          expected_packet(first, trial_powers, expected);
          mismatches = compare(packet, expected, 1'b0);
          if (mismatches < best_mismatches) begin
            best_mismatches = mismatches;
            best_offset     = offset;
          end
          if (mismatches == 0) begin
            matching++;
          end
        end
        sample_zero = epochs[0].strobe_edge + best_offset;
        zero_offset = best_offset;
        model       = fresh_model();
        powers.delete();
        $display("%s: sample 0 at sample_clk edge %0d, %0d edges after the start strobe (%0d candidates match)",
                 name, sample_zero, best_offset, matching);
        if (best_mismatches != 0) begin
          errors++;
          fail($sformatf("%s: no sample 0 offset in %0d..%0d reproduces the first packet (best %0d has %0d mismatching words)",
                 name, first_offset, last_offset, best_offset, best_mismatches));
        end
      end

      if (!extend(model, sample_zero, first + incoh - 1, powers)) begin
        errors++;
        fail($sformatf("%s: packet ending at %0t cannot be modelled (samples or boundaries missing)", name,
               packet.last_ns));
        return;
      end
      expected_packet(first, powers, expected);
      if (compare(packet, expected, 1'b1) != 0) begin
        errors++;
        fail($sformatf("%s: packet ending at %0t (epoch %0d, stamp %0d) differs from the model", name,
               packet.last_ns, first, packet.words[1]));
      end
      packets_checked++;
      words_checked += packet.words.size();
      last_packet = packet;
      for (int i = first; i <= first + incoh - 1; i++) begin
        if (!epochs[i + 1].stamp_known) begin
          estimated_ends++;
        end
      end
    endfunction

  endclass

endpackage
