// ============================================================================
// code_store.sv
// Galileo E1-B and E1-C code memories
// ============================================================================

module code_store (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cs_req,
  input  logic        cs_we,
  input  logic [10:0] cs_addr,
  input  logic [31:0] cs_wdata,
  output logic        cs_ack,
  output logic [31:0] cs_rdata,

  input  logic        rd_en,
  input  logic [8:0]  rd_row,
  output logic [63:0] rd_b,
  output logic [63:0] rd_c
);

  // --------------------------------------------------------------------------
  // Register access waiting for a free port
  // --------------------------------------------------------------------------

  logic        apb_pending;
  logic        apb_we;
  logic        apb_store;
  logic [8:0]  apb_row;
  logic        apb_half;
  logic [31:0] apb_wdata;
  logic        apb_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_pending <= 1'b0;
      apb_we      <= 1'b0;
      apb_store   <= 1'b0;
      apb_row     <= '0;
      apb_half    <= 1'b0;
      apb_wdata   <= '0;
    end else if (cs_req) begin
      apb_pending <= 1'b1;
      apb_we      <= cs_we;
      apb_store   <= cs_addr[10];
      apb_row     <= cs_addr[9:1];
      apb_half    <= cs_addr[0];
      apb_wdata   <= cs_wdata;
    end else if (apb_issue) begin
      apb_pending <= 1'b0;
    end
  end

  // Generator reads take the port first
  assign apb_issue = apb_pending && !rd_en;

  // --------------------------------------------------------------------------
  // Macro input registers, one set per store
  // --------------------------------------------------------------------------

  logic        b_men;
  logic        b_wen;
  logic        b_ren;
  logic [8:0]  b_addr;
  logic [31:0] b_din;
  logic        b_bm_high;
  logic [63:0] b_dout;

  logic        c_men;
  logic        c_wen;
  logic        c_ren;
  logic [8:0]  c_addr;
  logic [31:0] c_din;
  logic        c_bm_high;
  logic [63:0] c_dout;

  logic        apb_to_b;
  logic        apb_to_c;

  assign apb_to_b = apb_issue && !apb_store;
  assign apb_to_c = apb_issue && apb_store;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_men     <= 1'b0;
      b_wen     <= 1'b0;
      b_ren     <= 1'b0;
      b_addr    <= '0;
      b_din     <= '0;
      b_bm_high <= 1'b0;
    end else if (rd_en) begin
      b_men     <= 1'b1;
      b_wen     <= 1'b0;
      b_ren     <= 1'b1;
      b_addr    <= rd_row;
    end else if (apb_to_b) begin
      b_men     <= 1'b1;
      b_wen     <= apb_we;
      b_ren     <= !apb_we;
      b_addr    <= apb_row;
      b_din     <= apb_wdata;
      b_bm_high <= apb_half;
    end else begin
      b_men     <= 1'b0;
      b_wen     <= 1'b0;
      b_ren     <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_men     <= 1'b0;
      c_wen     <= 1'b0;
      c_ren     <= 1'b0;
      c_addr    <= '0;
      c_din     <= '0;
      c_bm_high <= 1'b0;
    end else if (rd_en) begin
      c_men     <= 1'b1;
      c_wen     <= 1'b0;
      c_ren     <= 1'b1;
      c_addr    <= rd_row;
    end else if (apb_to_c) begin
      c_men     <= 1'b1;
      c_wen     <= apb_we;
      c_ren     <= !apb_we;
      c_addr    <= apb_row;
      c_din     <= apb_wdata;
      c_bm_high <= apb_half;
    end else begin
      c_men     <= 1'b0;
      c_wen     <= 1'b0;
      c_ren     <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Memories
  // --------------------------------------------------------------------------

  sram_1p_512x64 u_store_b (
    .clk  (clk),
    .men  (b_men),
    .wen  (b_wen),
    .ren  (b_ren),
    .addr (b_addr),
    .din  ({b_din, b_din}),
    .bm   ({{32{b_bm_high}}, {32{!b_bm_high}}}),
    .dout (b_dout)
  );

  sram_1p_512x64 u_store_c (
    .clk  (clk),
    .men  (c_men),
    .wen  (c_wen),
    .ren  (c_ren),
    .addr (c_addr),
    .din  ({c_din, c_din}),
    .bm   ({{32{c_bm_high}}, {32{!c_bm_high}}}),
    .dout (c_dout)
  );

  // Read data is registered at the macro pins before any logic
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_b <= '0;
      rd_c <= '0;
    end else begin
      rd_b <= b_dout;
      rd_c <= c_dout;
    end
  end

  // --------------------------------------------------------------------------
  // Register access completion
  // --------------------------------------------------------------------------

  logic [2:0]  tag_valid;
  logic [2:0]  tag_read;
  logic [2:0]  tag_store;
  logic [2:0]  tag_half;
  logic [63:0] tag_row;

  // Issue, macro, output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_read  <= '0;
      tag_store <= '0;
      tag_half  <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], apb_issue};
      tag_read  <= {tag_read[1:0], !apb_we};
      tag_store <= {tag_store[1:0], apb_store};
      tag_half  <= {tag_half[1:0], apb_half};
    end
  end

  assign tag_row = tag_store[2] ? rd_c : rd_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cs_ack   <= 1'b0;
      cs_rdata <= '0;
    end else begin
      cs_ack <= tag_valid[2];
      if (tag_valid[2] && tag_read[2]) begin
        cs_rdata <= tag_half[2] ? tag_row[63:32] : tag_row[31:0];
      end
    end
  end

endmodule
