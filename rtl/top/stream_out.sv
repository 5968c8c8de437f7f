// ============================================================================
// stream_out.sv
// AXI4-Stream readout of finished incoherent sums
// ============================================================================

module stream_out
  import velour_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  // Finished sums
  input  logic [1:0]       full,
  input  logic [1:0][7:0]  sum_epochs,
  input  logic [1:0]       sum_lost,
  input  logic [1:0]       sum_saturated,
  input  logic [1:0]       sum_partial,
  input  logic [1:0][31:0] sum_stamp,
  output logic             read_en,
  output logic             read_buffer,
  output logic [8:0]       read_addr,
  input  logic [1:0][31:0] read_data,
  output logic             release_en,
  output logic             release_buffer,

  // AXI4-Stream
  output logic [31:0]      tdata,
  output logic             tvalid,
  output logic             tlast,
  input  logic             tready
);

  localparam int WORDS       = 2 + CHANNELS * LAGS;
  localparam int INDEX_WIDTH = 10;
  localparam int DEPTH       = 4;

  typedef enum logic [1:0] {
    K_DATA,
    K_HEADER,
    K_STAMP
  } kind_t;

  typedef struct packed {
    logic  valid;
    logic  buffer;
    kind_t kind;
    logic  last;
  } entry_t;

  logic                    active;
  logic                    buffer;
  logic [INDEX_WIDTH-1:0]  index;
  logic [2:0]              channel;
  logic [5:0]              lag;
  logic                    issue;
  logic                    last_word;
  entry_t                  issued;
  entry_t                  stage_1;
  entry_t                  stage_2;
  entry_t                  stage_3;
  logic [31:0]             word;

  logic [DEPTH-1:0][32:0]  fifo;
  logic [1:0]              fifo_write;
  logic [1:0]              fifo_read;
  logic [2:0]              fifo_count;
  logic [2:0]              occupancy;
  logic                    push;
  logic                    pop;
  logic [DEPTH-1:0]        entry_clk;
  logic                    out_clk;

  // ==========================================================================
  // Word issue
  // ==========================================================================

  assign occupancy = fifo_count + 3'(stage_1.valid) + 3'(stage_2.valid) + 3'(stage_3.valid);
  assign pop       = (fifo_count != '0) & (~tvalid | tready);
  assign issue     = active & ((occupancy < 3'(DEPTH)) | ((occupancy == 3'(DEPTH)) & pop));
  assign last_word = (index == INDEX_WIDTH'(WORDS - 1));

  assign read_en        = issue & (index >= INDEX_WIDTH'(2));
  assign read_buffer    = buffer;
  assign read_addr      = {channel, lag};
  assign release_en     = issue & last_word;
  assign release_buffer = buffer;

  assign issued.valid  = issue;
  assign issued.buffer = buffer;
  assign issued.kind   = (index == '0) ? K_HEADER : ((index == INDEX_WIDTH'(1)) ? K_STAMP : K_DATA);
  assign issued.last   = last_word;

  // Packet position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active  <= 1'b0;
      buffer  <= 1'b0;
      index   <= '0;
      channel <= '0;
      lag     <= '0;
    end else if (!active) begin
      active <= full[buffer];
    end else if (issue) begin
      if (last_word) begin
        active <= 1'b0;
        buffer <= ~buffer;
        index  <= '0;
      end else begin
        index <= index + INDEX_WIDTH'(1);
      end
      if (index >= INDEX_WIDTH'(2)) begin
        if (lag == 6'(LAGS - 1)) begin
          lag     <= '0;
          channel <= channel + 3'd1;
        end else begin
          lag <= lag + 6'd1;
        end
      end
    end
  end

  // Matches the buffer read: input registers, macro, output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_1 <= '0;
      stage_2 <= '0;
      stage_3 <= '0;
    end else begin
      stage_1 <= issued;
      stage_2 <= stage_1;
      stage_3 <= stage_2;
    end
  end

  // ==========================================================================
  // Word assembly
  // ==========================================================================

  always_comb begin
    case (stage_3.kind)
      K_HEADER: word = {8'hC5, sum_epochs[stage_3.buffer], 8'(LAGS), 5'h0,
                        sum_lost[stage_3.buffer], sum_saturated[stage_3.buffer],
                        sum_partial[stage_3.buffer]};
      K_STAMP:  word = sum_stamp[stage_3.buffer];
      default:  word = read_data[stage_3.buffer];
    endcase
  end

  assign push = stage_3.valid;

  // ==========================================================================
  // Output queue and register
  // ==========================================================================

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [32:0] entry;

    clock_gate u_gate (
      .enable      (push & (fifo_write == 2'(i))),
      .test_enable (test_enable),
      .clk         (clk),
      .gclk        (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry <= {stage_3.last, word};
    end

    assign fifo[i] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read  <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + 3'(push) - 3'(pop);
    end
  end

  // tvalid never waits for tready, and the word holds until it is taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tvalid <= 1'b0;
    end else if (pop) begin
      tvalid <= 1'b1;
    end else if (tready) begin
      tvalid <= 1'b0;
    end
  end

  clock_gate u_out_gate (
    .enable      (pop),
    .test_enable (test_enable),
    .clk         (clk),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      tdata <= '0;
      tlast <= 1'b0;
    end else begin
      {tlast, tdata} <= fifo[fifo_read];
    end
  end

endmodule
