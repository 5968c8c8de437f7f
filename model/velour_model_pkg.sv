// ============================================================================
// velour_model_pkg.sv
// Bit-exact reference model of the correlator stream
// ============================================================================

package velour_model_pkg;

  import velour_pkg::LAGS;
  import velour_pkg::CHANNELS;
  import velour_pkg::BATCH;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct {
    bit        system;
    bit [4:0]  prn_index;
    bit [31:0] code_rate;
    bit [31:0] code_phase;
    bit [19:0] ca_state;
    bit [31:0] carr_phase;
  } channel_config_t;

  typedef struct {
    int        delay;
    bit [31:0] doppler;
  } steering_t;

  typedef bit [31:0] lag_words_t [LAGS];

  localparam int GPS_CODE_LENGTH     = 1023;
  localparam int GALILEO_CODE_LENGTH = 4092;
  localparam int CODE_ROWS           = 512;

  // ==========================================================================
  // C/A code generator
  // ==========================================================================

  // G2 phase selector taps for PRN 1 to 32, from IS-GPS-200, Navstar GPS Space
  // Segment/Navigation User Interfaces, Table 3-Ia.
  localparam int G2_TAP_FIRST  [32] = '{ 2,  3,  4,  5,  1,  2,  1,  2,
                                         3,  2,  3,  5,  6,  7,  8,  9,
                                         1,  2,  3,  4,  5,  6,  1,  4,
                                         5,  6,  7,  8,  1,  2,  3,  4};
  localparam int G2_TAP_SECOND [32] = '{ 6,  7,  8,  9,  9, 10,  8,  9,
                                        10,  3,  4,  6,  7,  8,  9, 10,
                                         4,  5,  6,  7,  8,  9,  3,  6,
                                         7,  8,  9, 10,  6,  7,  8,  9};

  // Bit 0 holds stage 1 and bit 9 stage 10
  function automatic bit [9:0] g1_step(bit [9:0] g1);
    bit feedback;
    feedback = g1[2] ^ g1[9];
    return {g1[8:0], feedback};
  endfunction

  function automatic bit [9:0] g2_step(bit [9:0] g2);
    bit feedback;
    feedback = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9];
    return {g2[8:0], feedback};
  endfunction

  function automatic bit ca_chip(bit [9:0] g1, bit [9:0] g2, bit [4:0] prn_index);
    int first;
    int second;
    first  = G2_TAP_FIRST[prn_index];
    second = G2_TAP_SECOND[prn_index];
    return g1[9] ^ g2[first - 1] ^ g2[second - 1];
  endfunction

  // ==========================================================================
  // Samples and carrier wipe-off
  // ==========================================================================

  function automatic int sample_value(bit [1:0] sign_magnitude);
    int magnitude;
    magnitude = sign_magnitude[0] ? 3 : 1;
    return sign_magnitude[1] ? -magnitude : magnitude;
  endfunction

  function automatic int wipe_cos(bit [2:0] index);
    int table_cos [8] = '{2, 1, -1, -2, -2, -1, 1, 2};
    return table_cos[index];
  endfunction

  function automatic int wipe_sin(bit [2:0] index);
    int table_sin [8] = '{1, 2, 2, 1, -1, -2, -2, -1};
    return table_sin[index];
  endfunction

  // Sample is {sI[1:0], sQ[1:0]}
  function automatic void wipe(input bit [3:0] sample, input bit [2:0] index,
                               output int wiped_i, output int wiped_q);
    int si;
    int sq;
    si = sample_value(sample[3:2]);
    sq = sample_value(sample[1:0]);
    wiped_i = si * wipe_cos(index) + sq * wipe_sin(index);
    wiped_q = sq * wipe_cos(index) - si * wipe_sin(index);
  endfunction

  // ==========================================================================
  // Saturating arithmetic
  // ==========================================================================

  function automatic int sat16(int value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return value;
  endfunction

  function automatic bit [31:0] power_of(int sum_i, int sum_q);
    longint total;
    total = longint'(sum_i) * sum_i + longint'(sum_q) * sum_q;
    return total[31:0];
  endfunction

  // The flag is raised only when the true sum exceeds 32'hFFFF_FFFF
  function automatic bit [31:0] sat32_add(input bit [31:0] a, input bit [31:0] b,
                                          output bit saturated);
    bit [32:0] total;
    total = {1'b0, a} + {1'b0, b};
    saturated = total[32];
    return total[32] ? 32'hFFFF_FFFF : total[31:0];
  endfunction

  // ==========================================================================
  // Stream header
  // ==========================================================================

  function automatic bit [31:0] header_word(int epochs, bit lost, bit saturated, bit partial);
    bit [31:0] word;
    word        = '0;
    word[31:24] = 8'hC5;
    word[23:16] = epochs[7:0];
    word[15:8]  = LAGS[7:0];
    word[2]     = lost;
    word[1]     = saturated;
    word[0]     = partial;
    return word;
  endfunction

  function automatic int packet_words();
    return 2 + CHANNELS * LAGS;
  endfunction

  // ==========================================================================
  // Correlator model of one start
  // ==========================================================================

  // Replica and sample histories are rings, so an index n is valid while it
  // is less than HISTORY behind the newest entry. The longest epoch the model
  // takes is EPOCH_SAMPLES_MAX samples.
  localparam int HISTORY           = 32768;
  localparam int HISTORY_MASK      = HISTORY - 1;
  localparam int EPOCH_SAMPLES_MAX = 16384;

  class velour_model;

    channel_config_t channel_config [CHANNELS];
    bit [63:0]       code_store [2][CODE_ROWS];

    // Samples from n = 0, {sI, sQ}
    bit [3:0]        samples [HISTORY];
    int              sample_count;

    // Replica r_c[n] and the code NCO state that produces the next one
    byte             replica [CHANNELS][HISTORY];
    int              replica_count [CHANNELS];
    bit [11:0]       nco_chip [CHANNELS];
    bit [31:0]       nco_frac [CHANNELS];
    bit [9:0]        nco_g1 [CHANNELS];
    bit [9:0]        nco_g2 [CHANNELS];

    // Carrier phase at the first sample of the next epoch
    bit [31:0]       theta [CHANNELS];
    int              next_batch;

    // Work arrays of one channel's epoch
    byte             taps [EPOCH_SAMPLES_MAX + LAGS];
    byte             wiped_i [EPOCH_SAMPLES_MAX];
    byte             wiped_q [EPOCH_SAMPLES_MAX];

    function new();
      foreach (channel_config[c]) begin
        channel_config[c].system     = 1'b0;
        channel_config[c].prn_index  = '0;
        channel_config[c].code_rate  = '0;
        channel_config[c].code_phase = '0;
        channel_config[c].ca_state   = 20'hFFFFF;
        channel_config[c].carr_phase = '0;
      end
      foreach (code_store[s, r]) begin
        code_store[s][r] = '0;
      end
      start();
    endfunction

    // ------------------------------------------------------------------------
    // Start: NCOs from the static configuration, no samples, no history
    // ------------------------------------------------------------------------
    function void start();
      sample_count = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        replica_count[c] = 0;
        nco_chip[c] = channel_config[c].code_phase[31:20];
        nco_frac[c] = {channel_config[c].code_phase[19:0], 12'h000};
        nco_g1[c]   = channel_config[c].ca_state[9:0];
        nco_g2[c]   = channel_config[c].ca_state[19:10];
        theta[c]    = channel_config[c].carr_phase;
      end
      next_batch = 0;
    endfunction

    function void add_sample(bit [3:0] sample);
      samples[sample_count & HISTORY_MASK] = sample;
      sample_count++;
    endfunction

    // ------------------------------------------------------------------------
    // Replica
    // ------------------------------------------------------------------------
    function byte composite(int c);
      bit        chip_bit;
      bit        code_b;
      bit        code_c;
      int        row;
      int        subcarrier;
      if (!channel_config[c].system) begin
        chip_bit = ca_chip(nco_g1[c], nco_g2[c], channel_config[c].prn_index);
        return chip_bit ? -1 : 1;
      end
      row        = c * 64 + int'(nco_chip[c][11:6]);
      code_b     = code_store[0][row][nco_chip[c][5:0]];
      code_c     = code_store[1][row][nco_chip[c][5:0]];
      subcarrier = nco_frac[c][31] ? -1 : 1;
      if (code_b == code_c) begin
        return 0;
      end
      return byte'(code_b ? -subcarrier : subcarrier);
    endfunction

    function void step_code(int c);
      bit [32:0] total;
      int        length;
      total       = {1'b0, nco_frac[c]} + {1'b0, channel_config[c].code_rate};
      nco_frac[c] = total[31:0];
      if (total[32]) begin
        length = channel_config[c].system ? GALILEO_CODE_LENGTH : GPS_CODE_LENGTH;
        if (int'(nco_chip[c]) == length - 1) begin
          nco_chip[c] = '0;
        end else begin
          nco_chip[c] = nco_chip[c] + 12'd1;
        end
        nco_g1[c] = g1_step(nco_g1[c]);
        nco_g2[c] = g2_step(nco_g2[c]);
      end
    endfunction

    // r_c[n] for n = 0 .. count - 1
    function void extend_replica(int c, int count);
      while (replica_count[c] < count) begin
        replica[c][replica_count[c] & HISTORY_MASK] = composite(c);
        step_code(c);
        replica_count[c]++;
      end
    endfunction

    function int replica_at(int c, int n);
      if (n < 0) begin
        return 0;
      end
      extend_replica(c, n + 1);
      return replica[c][n & HISTORY_MASK];
    endfunction

    // ------------------------------------------------------------------------
    // One epoch of one channel: batches first_batch .. end_batch - 1
    // ------------------------------------------------------------------------
    function void correlate_channel(input int c, input int first_batch, input int end_batch,
                                    input steering_t steering, output lag_words_t power);
      int        first_sample;
      int        count;
      int        base;
      bit [31:0] phase;

      first_sample = first_batch * BATCH;
      count        = (end_batch - first_batch) * BATCH;
      if (count > EPOCH_SAMPLES_MAX) begin
        $fatal(1, "model: epoch of %0d samples, at most %0d", count, EPOCH_SAMPLES_MAX);
      end
      extend_replica(c, first_sample + count);

      // Wiped samples
      phase = theta[c];
      for (int j = 0; j < count; j++) begin
        int wiped_value_i;
        int wiped_value_q;
        wipe(samples[(first_sample + j) & HISTORY_MASK], phase[31:29], wiped_value_i, wiped_value_q);
        wiped_i[j] = byte'(wiped_value_i);
        wiped_q[j] = byte'(wiped_value_q);
        phase = phase + steering.doppler;
      end
      theta[c] = phase;

      // Replica taps: lag k of sample j is taps[j + LAGS - 1 - k]
      base = first_sample - steering.delay - (LAGS - 1);
      for (int m = 0; m < count + LAGS - 1; m++) begin
        taps[m] = (base + m >= 0) ? replica[c][(base + m) & HISTORY_MASK] : 8'sd0;
      end

      for (int k = 0; k < LAGS; k++) begin
        int sum_i;
        int sum_q;
        int shift;
        sum_i = 0;
        sum_q = 0;
        shift = LAGS - 1 - k;
        for (int j = 0; j < count; j++) begin
          int tap;
          tap   = taps[j + shift];
          sum_i = sat16(sum_i + int'(wiped_i[j]) * tap);
          sum_q = sat16(sum_q + int'(wiped_q[j]) * tap);
        end
        power[k] = power_of(sum_i, sum_q);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Next epoch of every channel. Epochs must come in order and the samples
    // up to end_batch must be present.
    // ------------------------------------------------------------------------
    function bit epoch_ready(int end_batch);
      return sample_count >= end_batch * BATCH;
    endfunction

    function void correlate_epoch(input int end_batch, input steering_t steering [CHANNELS],
                                  output lag_words_t power [CHANNELS]);
      for (int c = 0; c < CHANNELS; c++) begin
        correlate_channel(c, next_batch, end_batch, steering[c], power[c]);
      end
      next_batch = end_batch;
    endfunction

  endclass

  // ==========================================================================
  // Incoherent sum and packet
  // ==========================================================================

  class velour_sum;

    bit [31:0] words [CHANNELS][LAGS];
    int        epochs;
    bit        saturated;
    bit        partial;
    bit        lost;
    bit [31:0] stamp;

    function new(bit [31:0] first_stamp, bit first_after_start);
      foreach (words[c, k]) begin
        words[c][k] = '0;
      end
      epochs    = 0;
      saturated = 1'b0;
      partial   = first_after_start;
      lost      = 1'b0;
      stamp     = first_stamp;
    endfunction

    function void add(lag_words_t power [CHANNELS]);
      bit overflow;
      foreach (words[c, k]) begin
        words[c][k] = sat32_add(words[c][k], power[c][k], overflow);
        saturated   = saturated | overflow;
      end
      epochs++;
    endfunction

    function void packet(output bit [31:0] stream [$]);
      stream.delete();
      stream.push_back(header_word(epochs, lost, saturated, partial));
      stream.push_back(stamp);
      for (int c = 0; c < CHANNELS; c++) begin
        for (int k = 0; k < LAGS; k++) begin
          stream.push_back(words[c][k]);
        end
      end
    endfunction

  endclass

endpackage
