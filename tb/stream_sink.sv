// ============================================================================
// stream_sink.sv
// AXI4-Stream sink with backpressure and protocol checks
// ============================================================================

module stream_sink
  import velour_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  output logic        tready
);

  // Backpressure: ready_percent of the cycles, or none while hold is set
  int  ready_percent = 100;
  bit  hold          = 1'b0;

  velour_packet packets [$];
  velour_packet current;
  event         packet_taken;
  int  words_taken   = 0;
  int  errors        = 0;
  time last_word_ns  = 0;

  logic [31:0] held_data;
  logic        held_last;
  logic        was_stalled = 1'b0;

  initial begin
    tready = 1'b0;
  end

  always @(posedge clk) begin
    bit ready_next;

    // Protocol: a stalled word stays valid and unchanged
    if (was_stalled && rst_n) begin
      if (tvalid !== 1'b1) begin
        errors++;
        fail($sformatf("stream: tvalid fell before the word was taken at %0t", $time));
      end else if (tdata !== held_data || tlast !== held_last) begin
        errors++;
        fail($sformatf("stream: tdata or tlast changed while stalled at %0t (0x%08h to 0x%08h)",
               $time, held_data, tdata));
      end
    end
    if (rst_n && tvalid === 1'bx) begin
      errors++;
      fail($sformatf("stream: tvalid unknown at %0t", $time));
    end

    // Transfer
    if (tvalid === 1'b1 && tready === 1'b1) begin
      if (current == null) begin
        current = new();
        current.first_ns = $time;
      end
      current.words.push_back(tdata);
      words_taken++;
      last_word_ns = $time;
      if (current.words.size() > packet_limit()) begin
        errors++;
        fail($sformatf("stream: packet longer than %0d words at %0t", packet_limit(), $time));
      end
      if (tlast === 1'b1) begin
        current.last_ns = $time;
        packets.push_back(current);
        -> packet_taken;
        current = null;
      end
    end
    was_stalled = (tvalid === 1'b1 && tready !== 1'b1);
    held_data   = tdata;
    held_last   = tlast;

    if (hold) begin
      ready_next = 1'b0;
    end else if (ready_percent >= 100) begin
      ready_next = 1'b1;
    end else begin
      ready_next = ($urandom_range(99) < ready_percent);
    end
    tready <= ready_next;
  end

  // A reset of the stream side ends any packet in progress
  always @(negedge rst_n) begin
    current     = null;
    was_stalled = 1'b0;
  end

endmodule
