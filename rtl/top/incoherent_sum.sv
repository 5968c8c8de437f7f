// ============================================================================
// incoherent_sum.sv
// Ping-pong incoherent buffers with saturating read-modify-write
// ============================================================================

module incoherent_sum
  import velour_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Dump words, registered after the clamps
  input  logic             dump_valid,
  input  logic [2:0]       dump_ch,
  input  logic [5:0]       dump_lag,
  input  logic [31:0]      dump_power,
  input  logic             dump_first,
  input  logic             dump_last,
  input  logic             dump_partial,
  input  logic [31:0]      dump_stamp,
  input  logic             stopped,
  input  logic [15:0]      lost,

  // Run start, and the static sum length (pclk, stable while running)
  input  logic             start,
  input  logic [7:0]       incoh_epochs,

  // Readout
  output logic [1:0]       full,
  output logic [1:0][7:0]  sum_epochs,
  output logic [1:0]       sum_lost,
  output logic [1:0]       sum_saturated,
  output logic [1:0]       sum_partial,
  output logic [1:0][31:0] sum_stamp,
  input  logic             read_en,
  input  logic             read_buffer,
  input  logic [8:0]       read_addr,
  output logic [1:0][31:0] read_data,
  input  logic             release_en,
  input  logic             release_buffer,

  // Counters
  output logic [31:0]      dropped,
  output logic [31:0]      discarded
);

  // One word in flight
  typedef struct packed {
    logic        valid;
    logic        buffer;
    logic [8:0]  addr;
    logic [31:0] power;
    logic        write_only;
    logic        complete;
  } word_t;

  logic [7:0]  epochs;
  logic        stopped_seen;
  logic        stop_edge;
  logic        phase;

  logic        sum_active;
  logic        dropping;
  logic        sum_buffer;
  logic [7:0]  epoch_index;
  logic        partial;
  logic [31:0] stamp;
  logic [15:0] lost_base;
  logic        saturated;

  logic        new_sum;
  logic        word_keep;
  logic [7:0]  word_epoch;
  logic        ends_sum;
  word_t       arriving;
  word_t       held;
  word_t       issue;
  word_t       stage_1;
  word_t       stage_2;
  word_t       stage_3;

  logic [32:0] total;
  logic        word_saturated;
  logic [31:0] sum_value;

  logic [1:0]        mem_men;
  logic [1:0]        mem_wen;
  logic [1:0]        mem_ren;
  logic [1:0][8:0]   mem_addr;
  logic [1:0][31:0]  mem_din;
  logic [1:0][31:0]  mem_dout;

  // ==========================================================================
  // Run start and stop
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epochs       <= 8'd1;
      stopped_seen <= 1'b1;
      phase        <= 1'b0;
    end else begin
      if (start) begin
        epochs <= incoh_epochs;
      end
      stopped_seen <= stopped;
      phase        <= ~phase;
    end
  end

  assign stop_edge = stopped & ~stopped_seen;

  // ==========================================================================
  // Sum bookkeeping at each arriving word
  // ==========================================================================

  // A partial dump always opens a new sum; so does any first word while no sum is open
  assign new_sum    = dump_first & (dump_partial | ~sum_active);
  assign word_keep  = new_sum ? ~full[sum_buffer] : (sum_active & ~dropping);
  assign word_epoch = new_sum ? 8'd0 : epoch_index;
  assign ends_sum   = dump_last & (new_sum | sum_active) & (word_epoch + 8'd1 == epochs);

  assign arriving.valid      = dump_valid & word_keep & ~stop_edge;
  assign arriving.buffer     = sum_buffer;
  assign arriving.addr       = {dump_ch, dump_lag};
  assign arriving.power      = dump_power;
  assign arriving.write_only = (word_epoch == 8'd0);
  assign arriving.complete   = ends_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_active  <= 1'b0;
      dropping    <= 1'b0;
      sum_buffer  <= 1'b0;
      epoch_index <= '0;
      partial     <= 1'b0;
      stamp       <= '0;
      lost_base   <= '0;
      dropped     <= '0;
      discarded   <= '0;
    end else if (stop_edge) begin
      if (sum_active && !dropping && (discarded != '1)) begin
        discarded <= discarded + 32'd1;
      end
      sum_active <= 1'b0;
      dropping   <= 1'b0;
    end else begin
      if (start) begin
        lost_base <= lost;
      end
      if (dump_valid && new_sum) begin
        if (sum_active && !dropping && (discarded != '1)) begin
          discarded <= discarded + 32'd1;
        end
        if (full[sum_buffer] && (dropped != '1)) begin
          dropped <= dropped + 32'd1;
        end
        sum_active  <= 1'b1;
        dropping    <= full[sum_buffer];
        epoch_index <= '0;
        partial     <= dump_partial;
        stamp       <= dump_stamp;
      end
      if (dump_valid && dump_last && (new_sum || sum_active)) begin
        if (ends_sum) begin
          sum_active  <= 1'b0;
          dropping    <= 1'b0;
          epoch_index <= '0;
          lost_base   <= lost;
          if (word_keep) begin
            sum_buffer <= ~sum_buffer;
          end
        end else begin
          epoch_index <= word_epoch + 8'd1;
        end
      end
    end
  end

  // Header fields of a finishing sum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_epochs  <= '0;
      sum_lost    <= '0;
      sum_partial <= '0;
      sum_stamp   <= '0;
    end else if (dump_valid && ends_sum && word_keep && !stop_edge) begin
      sum_epochs[sum_buffer]  <= epochs;
      sum_lost[sum_buffer]    <= (lost != lost_base);
      sum_partial[sum_buffer] <= new_sum ? dump_partial : partial;
      sum_stamp[sum_buffer]   <= new_sum ? dump_stamp : stamp;
    end
  end

  // ==========================================================================
  // Issue on even cycles
  // ==========================================================================

  // Reads go to the buffers on even cycles and writes on odd ones, so a word that
  // arrives on an odd cycle waits one cycle here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
    end else if (phase) begin
      held <= arriving;
    end else begin
      held.valid <= 1'b0;
    end
  end

  assign issue = held.valid ? held : (phase ? '0 : arriving);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_1 <= '0;
      stage_2 <= '0;
      stage_3 <= '0;
    end else begin
      stage_1 <= issue;
      stage_2 <= stage_1;
      stage_3 <= stage_2;
    end
  end

  // ==========================================================================
  // Add and saturate
  // ==========================================================================

  assign total          = {1'b0, read_data[stage_3.buffer]} + {1'b0, stage_3.power};
  assign word_saturated = ~stage_3.write_only & total[32];
  assign sum_value      = stage_3.write_only ? stage_3.power
                        : (total[32] ? 32'hFFFF_FFFF : total[31:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated     <= 1'b0;
      sum_saturated <= '0;
      full          <= '0;
    end else begin
      // Sums are an epoch apart, so the flag is cleared long before the next sum's words
      if (dump_valid && new_sum) begin
        saturated <= 1'b0;
      end else if (stage_3.valid) begin
        saturated <= saturated | word_saturated;
      end
      if (stage_3.valid && stage_3.complete) begin
        sum_saturated[stage_3.buffer] <= saturated | word_saturated;
      end
      for (int b = 0; b < 2; b++) begin
        if (stage_3.valid && stage_3.complete && (stage_3.buffer == 1'(b))) begin
          full[b] <= 1'b1;
        end else if (release_en && (release_buffer == 1'(b))) begin
          full[b] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Buffers
  // ==========================================================================

  for (genvar b = 0; b < 2; b++) begin : g_buffer

    logic sum_read;
    logic sum_write;
    logic stream_read;

    assign sum_read    = issue.valid & ~issue.write_only & (issue.buffer == 1'(b));
    assign sum_write   = stage_3.valid & (stage_3.buffer == 1'(b));
    assign stream_read = read_en & (read_buffer == 1'(b));

    // Input registers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mem_men[b]  <= 1'b0;
        mem_wen[b]  <= 1'b0;
        mem_ren[b]  <= 1'b0;
        mem_addr[b] <= '0;
        mem_din[b]  <= '0;
      end else begin
        mem_men[b] <= sum_read | sum_write | stream_read;
        mem_wen[b] <= sum_write;
        mem_ren[b] <= sum_read | stream_read;
        if (sum_write) begin
          mem_addr[b] <= stage_3.addr;
          mem_din[b]  <= sum_value;
        end else if (sum_read) begin
          mem_addr[b] <= issue.addr;
        end else if (stream_read) begin
          mem_addr[b] <= read_addr;
        end
      end
    end

    sram_1p_512x32 u_buffer (
      .clk  (clk),
      .men  (mem_men[b]),
      .wen  (mem_wen[b]),
      .ren  (mem_ren[b]),
      .addr (mem_addr[b]),
      .din  (mem_din[b]),
      .bm   (32'hFFFF_FFFF),
      .dout (mem_dout[b])
    );

    // Output register, loaded every cycle; the macro holds its last read
    always_ff @(posedge clk) begin
      read_data[b] <= mem_dout[b];
    end

  end

endmodule
