// BIST collar of the four ring-buffer SRAMs.
module sector_bist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         bist_en,
  input  logic         bist_we,
  input  logic         bist_re,
  input  logic [8:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_clear,

  output logic         macro_bist_en,
  output logic         macro_write_en,
  output logic         macro_read_en,
  output logic [8:0]   macro_addr,
  output logic [31:0]  macro_data,
  output logic         functional_allowed,

  output logic         capture,            // port B data into buffer A word 0
  input  logic [127:0] captured,           // buffer A word 0 of SRAM s in [32s+31:32s]
  output logic [3:0]   fail_next
);

  // MODE PIPELINE
  // BIST_EN is the third register stage of bist_en. Functional enables
  // are loaded only while all three stages are 0 and BIST enables only while
  // all three are 1, so every enable is low in the cycle before BIST_EN
  // changes and in the cycle after.
  logic [2:0] mode;
  logic       bist_allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= '0;
    end else begin
      mode <= {mode[1:0], bist_en};
    end
  end

  assign macro_bist_en = mode[2];
  assign functional_allowed = ~|mode;
  assign bist_allowed = &mode;

  // OPERATION REGISTERS
  logic operation_clk;
  logic data_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_write_en <= 1'b0;
      macro_read_en <= 1'b0;
    end else begin
      macro_write_en <= bist_we & bist_allowed;
      macro_read_en <= bist_re & bist_allowed;
    end
  end

  clock_gate u_operation_gate (
    .clk         (clk),
    .enable      (bist_we | bist_re),
    .test_enable (scan_en),
    .gated_clk   (operation_clk)
  );

  always_ff @(posedge operation_clk) begin
    macro_addr <= bist_addr;
    data_bit <= bist_data;
  end

  assign macro_data = {32{data_bit}};

  // COMPARE
  // DOUT is captured without logic one edge after the read and compared on
  // the next edge, because 6.6 ns clock to DOUT leaves no room for the
  // compare tree in the read cycle.
  logic       compare;
  logic       clear;
  logic [1:0] expected;
  logic [3:0] mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 1'b0;
      compare <= 1'b0;
      clear <= 1'b0;
    end else begin
      capture <= macro_read_en;
      compare <= capture;
      clear <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    expected <= {expected[0], data_bit};
  end

  for (genvar sram = 0; sram < 4; sram++) begin : g_sram
    assign mismatch[sram] = compare && captured[32 * sram +: 32] != {32{expected[1]}};
  end

  // STICKY FAIL
  logic [3:0] fail;

  assign fail_next = clear ? 4'b0000 : fail | mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else begin
      fail <= fail_next;
    end
  end

endmodule
