// Port B reads of one band and its two crossing buffers.
module ring_read (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         bc_rd_en,
  input  logic         bc_rd_first,
  input  logic [8:0]   bc_rd_addr,
  input  logic         read_allowed,       // low around and during BIST
  input  logic         bist_capture,       // BIST read data into buffer A word 0

  output logic         read_en,
  output logic [8:0]   read_addr,
  input  logic [31:0]  low_read_data,      // SRAM0 or SRAM2, strips 0 to 11
  input  logic [31:0]  high_read_data,     // SRAM1 or SRAM3, strips 12 to 23

  output logic [191:0] buffer_a,           // strip m in [8m+7:8m]
  output logic [191:0] buffer_b,
  output logic         fill_buffer         // 1 while buffer B is filled
);

  // EDGE REGISTERS
  // read_addr drives port B of both macros with no logic in between.
  logic read_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en <= 1'b0;
      read_first <= 1'b0;
    end else begin
      read_en <= bc_rd_en & read_allowed;
      read_first <= bc_rd_first;
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= bc_rd_addr;
  end

  // BANK ENABLES
  // Word 3 means no read in flight, so a stray read enable is never captured.
  // A frame takes the buffer that the last complete frame did not use. A frame
  // cut short by a new clu_first leaves last_full alone, so the next frame
  // refills its buffer and the buffer still being cut is not overwritten.
  logic       next_buffer;
  logic       last_full;
  logic [1:0] word;
  logic [1:0] next_word;
  logic [1:0][2:0] bank_next;
  logic [1:0][2:0] bank_enable;            // [buffer][word]

  assign next_buffer = read_first ? ~last_full : fill_buffer;

  always_comb begin
    if (read_first) begin
      next_word = 2'd0;
    end else if (word == 2'd3) begin
      next_word = 2'd3;
    end else begin
      next_word = word + 2'd1;
    end
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_enable
    for (genvar index = 0; index < 3; index++) begin : g_word
      assign bank_next[buffer][index] = read_en && next_buffer == 1'(buffer) && next_word == 2'(index);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_buffer <= 1'b0;
      last_full <= 1'b1;
      word <= 2'd3;
      bank_enable <= '0;
    end else begin
      fill_buffer <= next_buffer;
      if (read_en && next_word == 2'd2) begin
        last_full <= next_buffer;
      end
      word <= next_word;
      bank_enable <= bank_next;
    end
  end

  // CAPTURE BANKS
  // DOUT goes straight into the capture flops. Each bank of 32 flops has its
  // own clock gate, which selects the buffer and the word.
  logic [1:0][2:0][31:0] low_bank;
  logic [1:0][2:0][31:0] high_bank;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    for (genvar index = 0; index < 3; index++) begin : g_word
      logic        bank_gate;
      logic        low_clk;
      logic        high_clk;
      logic [31:0] low_word;
      logic [31:0] high_word;

      if (buffer == 0 && index == 0) begin : g_bist
        assign bank_gate = bank_enable[buffer][index] | bist_capture;
      end else begin : g_plain
        assign bank_gate = bank_enable[buffer][index];
      end

      clock_gate u_low_gate (
        .clk         (clk),
        .enable      (bank_gate),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
      );

      clock_gate u_high_gate (
        .clk         (clk),
        .enable      (bank_gate),
        .test_enable (scan_en),
        .gated_clk   (high_clk)
      );

      always_ff @(posedge low_clk) begin
        low_word <= low_read_data;
      end

      always_ff @(posedge high_clk) begin
        high_word <= high_read_data;
      end

      assign low_bank[buffer][index] = low_word;
      assign high_bank[buffer][index] = high_word;
    end
  end

  assign buffer_a = {high_bank[0], low_bank[0]};
  assign buffer_b = {high_bank[1], low_bank[1]};

endmodule
