// Strip-sector partition, placed four times in pampero.
module sector
  import pampero_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [6:0]          scan_in,
  output logic [6:0]          scan_out,
  input  logic [1:0]          sector_id,

  // STRIPS
  input  logic [127:0]        strip_data,
  input  logic                strip_valid,
  input  logic                strip_first,

  // BROADCAST
  input  logic [1:0]          bc_phase,
  input  logic                bc_wr_en,
  input  logic [8:0]          bc_wr_addr,
  input  logic                bc_rd_en,
  input  logic                bc_rd_first,
  input  logic [8:0]          bc_rd_addr,
  input  logic                bc_cut_first,
  input  logic [1:0]          bc_cut_lane,
  input  logic [27:0]         bc_pos,

  // WINDOWS
  output logic [WIN_BITS-1:0] win_data,

  // CONFIGURATION
  input  logic                cfg_en,
  input  logic                cfg_we,
  input  logic [1:0]          cfg_sector,
  input  logic [6:0]          cfg_addr,
  input  logic [15:0]         cfg_wdata,
  output logic [15:0]         cfg_rdata,

  // BIST
  input  logic                bist_en,
  input  logic                bist_we,
  input  logic                bist_re,
  input  logic [8:0]          bist_addr,
  input  logic                bist_data,
  input  logic                bist_clear
);

  // SCAN
  // The chains are stitched by the flow after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0] scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = scan_in;
  assign scan_out = '0;

  // STRIP INPUT
  logic [127:0] beat;
  logic [1:0]   beat_phase;
  logic         beat_written;
  logic         first_error_next;
  logic         first_error_clear;

  strip_in u_strip_in (
    .clk               (clk),
    .rst_n             (rst_n),
    .strip_data        (strip_data),
    .strip_valid       (strip_valid),
    .strip_first       (strip_first),
    .beat_phase        (beat_phase),
    .beat_written      (beat_written),
    .first_error_clear (first_error_clear),
    .beat              (beat),
    .first_error_next  (first_error_next)
  );

  // WRITE STAGING
  logic [127:0] raw_words;
  logic         functional_allowed;
  logic         write_en;
  logic [8:0]   write_addr;

  ring_write u_ring_write (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .bc_phase      (bc_phase),
    .bc_wr_en      (bc_wr_en),
    .bc_wr_addr    (bc_wr_addr),
    .write_allowed (functional_allowed),
    .beat          (beat),
    .beat_phase    (beat_phase),
    .beat_written  (beat_written),
    .raw_words     (raw_words),
    .write_en      (write_en),
    .write_addr    (write_addr)
  );

  // CALIBRATION
  logic [767:0] gain_threshold;
  logic [127:0] calibrated_words;

  strip_cal u_strip_cal (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .word_index       (beat_phase),
    .word_valid       (beat_written),
    .raw_words        (raw_words),
    .gain_threshold   (gain_threshold),
    .calibrated_words (calibrated_words)
  );

  // REGISTERS
  logic [3:0] bist_fail_next;

  sector_regs u_sector_regs (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .sector_id         (sector_id),
    .cfg_en            (cfg_en),
    .cfg_we            (cfg_we),
    .cfg_sector        (cfg_sector),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata),
    .gain_threshold    (gain_threshold),
    .first_error_next  (first_error_next),
    .bist_fail_next    (bist_fail_next),
    .first_error_clear (first_error_clear)
  );

  // BIST COLLAR
  logic         macro_bist_en;
  logic         macro_write_en;
  logic         macro_read_en;
  logic [8:0]   macro_addr;
  logic [31:0]  macro_data;
  logic         bist_capture;
  logic [127:0] bist_captured;

  sector_bist u_sector_bist (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .bist_en            (bist_en),
    .bist_we            (bist_we),
    .bist_re            (bist_re),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_clear         (bist_clear),
    .macro_bist_en      (macro_bist_en),
    .macro_write_en     (macro_write_en),
    .macro_read_en      (macro_read_en),
    .macro_addr         (macro_addr),
    .macro_data         (macro_data),
    .functional_allowed (functional_allowed),
    .capture            (bist_capture),
    .captured           (bist_captured),
    .fail_next          (bist_fail_next)
  );

  // BANDS X AND Y
  // Band X holds SRAM0 and SRAM1 with plane X, band Y holds SRAM2 and
  // SRAM3 with plane Y.
  logic [3:0][31:0]          read_data;
  logic [1:0][1:0][WIN*8-1:0] band_window;   // [plane][lane]

  for (genvar band = 0; band < 2; band++) begin : g_band
    logic                read_en;
    logic [8:0]          read_addr;
    logic [STRIPS*8-1:0] buffer_a;
    logic [STRIPS*8-1:0] buffer_b;
    logic                fill_buffer;

    ring_read u_ring_read (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .bc_rd_en       (bc_rd_en),
      .bc_rd_first    (bc_rd_first),
      .bc_rd_addr     (bc_rd_addr),
      .read_allowed   (functional_allowed),
      .bist_capture   (bist_capture),
      .read_en        (read_en),
      .read_addr      (read_addr),
      .low_read_data  (read_data[2 * band]),
      .high_read_data (read_data[2 * band + 1]),
      .buffer_a       (buffer_a),
      .buffer_b       (buffer_b),
      .fill_buffer    (fill_buffer)
    );

    assign bist_captured[64 * band +: 32] = buffer_a[31:0];
    assign bist_captured[64 * band + 32 +: 32] = buffer_a[96 +: 32];

    for (genvar side = 0; side < 2; side++) begin : g_sram
      localparam int SRAM = 2 * band + side;

      sram_2p_512x32 u_sram (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .write_en        (write_en),
        .write_addr      (write_addr),
        .write_data      (calibrated_words[32 * SRAM +: 32]),
        .read_en         (read_en),
        .read_addr       (read_addr),
        .read_data       (read_data[SRAM]),
        .bist_en         (macro_bist_en),
        .bist_write_en   (macro_write_en),
        .bist_write_addr (macro_addr),
        .bist_write_data (macro_data),
        .bist_read_en    (macro_read_en),
        .bist_read_addr  (macro_addr)
      );
    end

    window_cut u_window_cut (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .sector_id    (sector_id),
      .bc_cut_first (bc_cut_first),
      .bc_cut_lane  (bc_cut_lane),
      .bc_position  ({bc_pos[14 + 7 * band +: 7], bc_pos[7 * band +: 7]}),
      .buffer_a     (buffer_a),
      .buffer_b     (buffer_b),
      .fill_buffer  (fill_buffer),
      .window       (band_window[band])
    );
  end

  // WINDOW BUS
  // Lane l, plane p, strip i sits at byte (2l + p) * WIN + i.
  assign win_data = {band_window[1][1], band_window[0][1], band_window[1][0], band_window[0][0]};

endmodule
