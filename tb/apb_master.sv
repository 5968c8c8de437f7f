// ============================================================================
// apb_master.sv
// APB4 requester with one driver process
// ============================================================================

module apb_master (
  input  logic        pclk,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  output logic [2:0]  pprot,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int WAIT_LIMIT = 2000;

  bit busy     = 1'b0;
  int timeouts = 0;

  // Request and answer of the transfer in progress
  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  bit          request_immediate;
  logic [31:0] answer_data;
  bit          answer_error;
  int          issued    = 0;
  int          completed = 0;

  initial begin
    paddr   = '0;
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    pwdata  = '0;
    pstrb   = '0;
    pprot   = '0;
  end

  // ==========================================================================
  // Driver
  // ==========================================================================

  // With immediate set the setup phase is driven from the current edge, for an
  // access in the first cycle after a reset ends
  initial begin
    forever begin
      int waited;
      wait (issued != completed);
      if (!request_immediate) begin
        @(posedge pclk);
      end
      paddr   <= request_address;
      pwrite  <= request_write;
      pwdata  <= request_write ? request_data : 32'h0;
      pstrb   <= request_write ? request_strobe : 4'h0;
      pprot   <= 3'b010;
      psel    <= 1'b1;
      penable <= 1'b0;
      @(posedge pclk);
      penable <= 1'b1;
      waited = 0;
      do begin
        @(posedge pclk);
        waited++;
      end while (!pready && waited < WAIT_LIMIT);
      if (!pready) begin
        timeouts++;
        velour_tb_pkg::fail($sformatf("APB %s 0x%03h: no pready after %0d cycles",
                                      request_write ? "write" : "read", request_address, WAIT_LIMIT));
      end
      answer_data  = prdata;
      answer_error = pslverr;
      psel    <= 1'b0;
      penable <= 1'b0;
      pwrite  <= 1'b0;
      completed++;
    end
  end

  // ==========================================================================
  // Requests
  // ==========================================================================

  // Concurrent callers take turns: the flag is tested and set with no wait in
  // between, so two processes woken on the same edge cannot both pass. A
  // caller that already holds the bus (owned) skips the turn and frees it.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input logic [3:0] strobe, input bit immediate, input bit owned,
                          output logic [31:0] rdata, output bit error);
    if (!owned) begin
      while (busy) begin
        @(posedge pclk);
      end
      busy = 1'b1;
    end
    request_write     = write;
    request_address   = address;
    request_data      = data;
    request_strobe    = strobe;
    request_immediate = immediate;
    issued++;
    wait (completed == issued);
    rdata = answer_data;
    error = answer_error;
    busy  = 1'b0;
  endtask

endmodule
