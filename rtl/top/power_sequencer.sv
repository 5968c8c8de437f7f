// ============================================================================
// power_sequencer.sv
// VDD_SW power-up and power-down sequencing
// ============================================================================

module power_sequencer (
  input  logic pclk,
  input  logic rst_n,
  input  logic aon_rst_n,
  input  logic test_mode,

  input  logic power_on,
  input  logic stopped,

  // Asynchronous to pclk
  input  logic pwr_ack,
  input  logic clamp_engaged,
  input  logic core_released,

  output logic pwr_req,
  output logic partition_release,
  output logic clamp_req,
  output logic powered,
  output logic sequencing
);

  typedef enum logic [3:0] {
    S_OFF,
    S_UP_ACK,
    S_UP_RELEASE,
    S_UP_SETTLE,
    S_UP_OPEN,
    S_ON,
    S_DOWN_STOP,
    S_DOWN_CLAMP,
    S_DOWN_RESET,
    S_DOWN_ACK
  } state_t;

  localparam int SETTLE_CYCLES = 16;

  state_t     state;
  logic [3:0] settle;
  logic       req;
  logic       release_reset;
  logic       open;
  logic       ack_sync;
  logic       engaged_sync;
  logic       core_sync;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  sync_2ff u_ack_sync (
    .clk   (pclk),
    .rst_n (aon_rst_n),
    .d     (pwr_ack),
    .q     (ack_sync)
  );

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_engaged_sync (
    .clk   (pclk),
    .rst_n (aon_rst_n),
    .d     (clamp_engaged),
    .q     (engaged_sync)
  );

  sync_2ff u_released_sync (
    .clk   (pclk),
    .rst_n (aon_rst_n),
    .d     (core_released),
    .q     (core_sync)
  );

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // presetn restarts the sequence in its power-down path but leaves the request, the
  // partition reset and the clamp request to rst_n, so the supply never drops before
  // the clamps are seen engaged
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_DOWN_CLAMP;
    end else begin
      case (state)
        S_OFF: begin
          if (power_on) begin
            state <= S_UP_ACK;
          end
        end
        S_UP_ACK: begin
          if (!power_on) begin
            state <= S_DOWN_ACK;
          end else if (req && ack_sync) begin
            state <= S_UP_RELEASE;
          end
        end
        S_UP_RELEASE: begin
          if (release_reset && core_sync) begin
            state <= S_UP_SETTLE;
          end
        end
        S_UP_SETTLE: begin
          if (settle == 4'(SETTLE_CYCLES - 1)) begin
            state <= S_UP_OPEN;
          end
        end
        S_UP_OPEN: begin
          if (open && !engaged_sync) begin
            state <= S_ON;
          end
        end
        S_ON: begin
          if (!power_on) begin
            state <= S_DOWN_STOP;
          end
        end
        S_DOWN_STOP: begin
          if (stopped) begin
            state <= S_DOWN_CLAMP;
          end
        end
        S_DOWN_CLAMP: begin
          if (!open && engaged_sync) begin
            state <= S_DOWN_RESET;
          end
        end
        S_DOWN_RESET: begin
          state <= S_DOWN_ACK;
        end
        S_DOWN_ACK: begin
          if (!req && !ack_sync) begin
            state <= S_OFF;
          end
        end
        default: begin
          state <= S_DOWN_CLAMP;
        end
      endcase
    end
  end

  // Settle wait in place of watching the sample side's release, which needs
  // sample_clk. That side is held in reset asynchronously until the release,
  // and 16 pclk cycles (about four sample_clk periods) cover its two-stage
  // synchronizer. Without sample_clk, sample_ready stays low and the correlator
  // does not start.
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (state == S_UP_SETTLE) begin
      settle <= settle + 4'd1;
    end else begin
      settle <= '0;
    end
  end

  // ==========================================================================
  // Supply request, partition reset, clamp request
  // ==========================================================================

  // The clamp request changes only once the previous change is seen in clk
  always_ff @(posedge pclk or negedge aon_rst_n) begin
    if (!aon_rst_n) begin
      req           <= 1'b0;
      release_reset <= 1'b0;
      open          <= 1'b0;
    end else begin
      case (state)
        S_OFF: begin
          if (power_on) begin
            req <= 1'b1;
            // Never on the regulator's stale answer
            assert (!ack_sync);
          end
        end
        S_UP_RELEASE: begin
          release_reset <= 1'b1;
        end
        S_UP_OPEN: begin
          if (!open && engaged_sync) begin
            open <= 1'b1;
          end
        end
        S_DOWN_CLAMP: begin
          if (open && !engaged_sync) begin
            open <= 1'b0;
          end
        end
        S_DOWN_RESET: begin
          release_reset <= 1'b0;
          // Partition reset only behind engaged clamps
          assert (engaged_sync && !open);
        end
        S_DOWN_ACK: begin
          req <= 1'b0;
          // Supply request dropped only behind engaged clamps
          assert (engaged_sync && !open);
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // Scan shift must never toggle the regulator request or the partition reset
  assign pwr_req           = req | test_mode;
  assign partition_release = release_reset | test_mode;
  assign clamp_req         = ~open;
  assign powered           = (state == S_ON);
  assign sequencing        = (state != S_ON) && (state != S_OFF);

endmodule
