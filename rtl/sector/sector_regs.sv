// Gain, threshold and status registers of the sector on the configuration bus.
module sector_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   sector_id,

  input  logic         cfg_en,
  input  logic         cfg_we,
  input  logic [1:0]   cfg_sector,
  input  logic [6:0]   cfg_addr,
  input  logic [15:0]  cfg_wdata,
  output logic [15:0]  cfg_rdata,

  output logic [767:0] gain_threshold,     // strip n: {threshold, gain} in [16n+15:16n]
  input  logic         first_error_next,
  input  logic [3:0]   bist_fail_next,
  output logic         first_error_clear
);

  localparam logic [6:0] STATUS_ADDR = 7'h40;

  // EDGE REGISTERS
  logic        access;
  logic        access_write;
  logic [6:0]  access_addr;
  logic [15:0] access_data;
  logic        access_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= 1'b0;
    end else begin
      access <= cfg_en && cfg_sector == sector_id;
    end
  end

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (cfg_en),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= cfg_we;
    access_addr <= cfg_addr;
    access_data <= cfg_wdata;
  end

  // DECODE
  logic write_strobe;
  logic status_write;

  assign write_strobe = access && access_write;
  assign status_write = write_strobe && access_addr == STATUS_ADDR;
  assign first_error_clear = status_write && access_data[0];

  // GAIN AND THRESHOLD BANKS
  // Reset value 0x0080 is a gain of 1.0 and a threshold of 0. Each bank is
  // also clocked while rst_n is low, so that a simulation that starts with
  // rst_n already low, and so never sees its falling edge, still loads it.
  for (genvar strip = 0; strip < 48; strip++) begin : g_strip
    logic        strip_clk;
    logic [15:0] value;

    clock_gate u_strip_gate (
      .clk         (clk),
      .enable      ((write_strobe && access_addr == 7'(strip)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (strip_clk)
    );

    always_ff @(posedge strip_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= 16'h0080;
      end else begin
        value <= access_data;
      end
    end

    assign gain_threshold[16 * strip +: 16] = value;
  end

  // READ DATA
  // cfg_rdata takes the value that the register holds after this edge, so a
  // status bit set in the cycle of the access is not missed.
  logic [15:0] read_value;

  always_comb begin
    if (access_addr == STATUS_ADDR) begin
      read_value = {8'h00, bist_fail_next, 3'b000, first_error_next};
    end else if (access_addr < 7'd48) begin
      read_value = access_write ? access_data : gain_threshold[16 * access_addr +: 16];
    end else begin
      read_value = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else if (access) begin
      cfg_rdata <= read_value;
    end
  end

endmodule
