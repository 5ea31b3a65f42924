// Top level of the Pampero-PID preshower discriminator.
module pampero
  import pampero_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_di,
  output logic         ring_do,
  input  logic [127:0] s0_strip_data,
  input  logic         s0_strip_valid,
  input  logic         s0_strip_first,
  input  logic [127:0] s1_strip_data,
  input  logic         s1_strip_valid,
  input  logic         s1_strip_first,
  input  logic [127:0] s2_strip_data,
  input  logic         s2_strip_valid,
  input  logic         s2_strip_first,
  input  logic [127:0] s3_strip_data,
  input  logic         s3_strip_valid,
  input  logic         s3_strip_first,
  input  logic [47:0]  clu_data,
  input  logic [1:0]   clu_valid,
  input  logic         clu_first,
  input  logic [7:0]   clu_bx,
  input  logic         clu_bcr,
  output logic [31:0]  res_data,
  output logic [1:0]   res_valid,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // CORE RESET TREE
  // Two synchroniser flops and two tree stages, so the top and all four
  // sectors leave reset together after the fourth clock edge with rst_n high.
  logic       core_sync_n;
  logic       reset_trunk;
  logic [4:0] reset_leaf;      // [0] top, [K+1] sector K
  logic       core_rst_n;
  logic [3:0] sector_rst_n;

  reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_sync_n)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_trunk <= 1'b0;
    end else begin
      reset_trunk <= core_sync_n;
    end
  end

  // One leaf flop is placed beside each sector and one in the top band.
  // The keep attribute stops synthesis from merging the identical leaves.
  for (genvar leaf = 0; leaf < 5; leaf++) begin : g_reset_leaf
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        reset_leaf[leaf] <= 1'b0;
      end else begin
        reset_leaf[leaf] <= reset_trunk;
      end
    end
  end

  assign core_rst_n = test_mode ? rst_n : reset_leaf[0];
  assign sector_rst_n = test_mode ? {4{rst_n}} : reset_leaf[4:1];

  // RING RESET
  logic ring_sync_n;

  reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_sync_n)
  );

  // REGISTER RING AND BRIDGE
  logic        ring_start;
  logic        ring_write;
  logic [15:0] ring_addr;
  logic [15:0] ring_wdata;
  logic        ring_done;
  logic [15:0] ring_rdata;
  logic [1:0]  ring_status;
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_addr;
  logic [15:0] access_wdata;
  logic        access_done;
  logic [15:0] access_rdata;
  logic [1:0]  access_status;
  logic        regs_busy;

  reg_ring u_ring (
    .ring_clk      (ring_clk),
    .rst_n         (ring_sync_n),
    .ring_di       (ring_di),
    .ring_do       (ring_do),
    .access_start  (ring_start),
    .access_write  (ring_write),
    .access_addr   (ring_addr),
    .access_wdata  (ring_wdata),
    .access_done   (ring_done),
    .access_rdata  (ring_rdata),
    .access_status (ring_status)
  );

  reg_bridge u_bridge (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_sync_n),
    .ring_start    (ring_start),
    .ring_write    (ring_write),
    .ring_addr     (ring_addr),
    .ring_wdata    (ring_wdata),
    .ring_done     (ring_done),
    .ring_rdata    (ring_rdata),
    .ring_status   (ring_status),
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .regs_busy     (regs_busy),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_done   (access_done),
    .access_rdata  (access_rdata),
    .access_status (access_status)
  );

  // REGISTER FILE
  logic             run;
  logic [7:0]       peak_thr;
  logic [9:0]       ebin_thr;
  logic             bist_start;
  logic             bist_busy;
  logic             bist_done;
  logic             bist_finish;
  logic [1:0]       table_fail;
  logic             counter_running;
  logic [7:0]       crossing;
  logic [7:0]       written;
  logic [1:0]       range_miss_add;
  logic [2:0]       frame_abort_add;
  logic             lookup_idle;
  logic             cfg_en;
  logic             cfg_we;
  logic [1:0]       cfg_sector;
  logic [6:0]       cfg_addr;
  logic [15:0]      cfg_wdata;
  logic [3:0][15:0] cfg_rdata;
  logic             ring_table_en;
  logic             ring_table_we;
  logic             ring_table_select;
  logic [8:0]       ring_table_addr;
  logic [15:0]      ring_table_wdata;
  logic [1:0][15:0] table_data;
  logic [1:0][15:0] ring_table_data;

  top_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .access_status   (access_status),
    .busy            (regs_busy),
    .run             (run),
    .peak_thr        (peak_thr),
    .ebin_thr        (ebin_thr),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .table_fail      (table_fail),
    .counter_running (counter_running),
    .crossing        (crossing),
    .written         (written),
    .range_miss_add  (range_miss_add),
    .frame_abort_add (frame_abort_add),
    .lookup_idle     (lookup_idle),
    .cfg_en          (cfg_en),
    .cfg_we          (cfg_we),
    .cfg_sector      (cfg_sector),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .table_en        (ring_table_en),
    .table_we        (ring_table_we),
    .table_select    (ring_table_select),
    .table_addr      (ring_table_addr),
    .table_wdata     (ring_table_wdata),
    .table_data      (ring_table_data)
  );

  // MEMORY BIST
  logic       bist_en;
  logic       bist_we;
  logic       bist_re;
  logic [8:0] bist_addr;
  logic       bist_data;
  logic       bist_clear;

  bist_seq u_bist (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .start      (bist_start),
    .busy       (bist_busy),
    .done       (bist_done),
    .finish     (bist_finish),
    .bist_en    (bist_en),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear)
  );

  // CROSSING COUNTER AND BROADCAST
  logic [1:0]  bc_phase;
  logic        bc_wr_en;
  logic [8:0]  bc_wr_addr;
  logic        bc_rd_en;
  logic        bc_rd_first;
  logic [8:0]  bc_rd_addr;
  logic        bc_cut_first;
  logic [1:0]  bc_cut_lane;
  logic [27:0] bc_pos;
  logic        frame_in_range;
  logic        frame_read;
  logic        cluster_first;

  xing_ctrl u_xing (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .clu_bcr        (clu_bcr),
    .first_pin      (cluster_first),
    .clu_bx         (clu_bx),
    .bist_busy      (bist_busy),
    .bist_finish    (bist_finish),
    .bc_phase       (bc_phase),
    .bc_wr_en       (bc_wr_en),
    .bc_wr_addr     (bc_wr_addr),
    .bc_rd_en       (bc_rd_en),
    .bc_rd_first    (bc_rd_first),
    .bc_rd_addr     (bc_rd_addr),
    .frame_in_range (frame_in_range),
    .frame_read     (frame_read),
    .running        (counter_running),
    .crossing       (crossing),
    .written        (written)
  );

  // CLUSTER INPUT
  logic [1:0] lane_window;
  logic [1:0] lane_merged;
  logic [1:0] lane_peaks;
  logic [1:0] lane_lookup;
  logic [1:0] ebin_lookup;
  logic       cluster_busy;

  cluster_in u_cluster (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .clu_data        (clu_data),
    .clu_valid       (clu_valid),
    .clu_first       (clu_first),
    .run             (run),
    .ebin_thr        (ebin_thr),
    .frame_in_range  (frame_in_range),
    .frame_read      (frame_read),
    .read_first      (bc_rd_first),
    .first_pin       (cluster_first),
    .bc_cut_first    (bc_cut_first),
    .bc_cut_lane     (bc_cut_lane),
    .bc_pos          (bc_pos),
    .lane_window     (lane_window),
    .lane_merged     (lane_merged),
    .lane_peaks      (lane_peaks),
    .lane_lookup     (lane_lookup),
    .ebin_lookup     (ebin_lookup),
    .busy            (cluster_busy),
    .range_miss_add  (range_miss_add),
    .frame_abort_add (frame_abort_add)
  );

  // SECTORS
  logic [3:0][WIN_BITS-1:0] win_data;

  sector u_sector0 (
    .clk          (clk),
    .rst_n        (sector_rst_n[0]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[6:0]),
    .scan_out     (scan_out[6:0]),
    .sector_id    (2'd0),
    .strip_data   (s0_strip_data),
    .strip_valid  (s0_strip_valid),
    .strip_first  (s0_strip_first),
    .bc_phase     (bc_phase),
    .bc_wr_en     (bc_wr_en),
    .bc_wr_addr   (bc_wr_addr),
    .bc_rd_en     (bc_rd_en),
    .bc_rd_first  (bc_rd_first),
    .bc_rd_addr   (bc_rd_addr),
    .bc_cut_first (bc_cut_first),
    .bc_cut_lane  (bc_cut_lane),
    .bc_pos       (bc_pos),
    .win_data     (win_data[0]),
    .cfg_en       (cfg_en),
    .cfg_we       (cfg_we),
    .cfg_sector   (cfg_sector),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata[0]),
    .bist_en      (bist_en),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear)
  );

  sector u_sector1 (
    .clk          (clk),
    .rst_n        (sector_rst_n[1]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[13:7]),
    .scan_out     (scan_out[13:7]),
    .sector_id    (2'd1),
    .strip_data   (s1_strip_data),
    .strip_valid  (s1_strip_valid),
    .strip_first  (s1_strip_first),
    .bc_phase     (bc_phase),
    .bc_wr_en     (bc_wr_en),
    .bc_wr_addr   (bc_wr_addr),
    .bc_rd_en     (bc_rd_en),
    .bc_rd_first  (bc_rd_first),
    .bc_rd_addr   (bc_rd_addr),
    .bc_cut_first (bc_cut_first),
    .bc_cut_lane  (bc_cut_lane),
    .bc_pos       (bc_pos),
    .win_data     (win_data[1]),
    .cfg_en       (cfg_en),
    .cfg_we       (cfg_we),
    .cfg_sector   (cfg_sector),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata[1]),
    .bist_en      (bist_en),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear)
  );

  sector u_sector2 (
    .clk          (clk),
    .rst_n        (sector_rst_n[2]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[20:14]),
    .scan_out     (scan_out[20:14]),
    .sector_id    (2'd2),
    .strip_data   (s2_strip_data),
    .strip_valid  (s2_strip_valid),
    .strip_first  (s2_strip_first),
    .bc_phase     (bc_phase),
    .bc_wr_en     (bc_wr_en),
    .bc_wr_addr   (bc_wr_addr),
    .bc_rd_en     (bc_rd_en),
    .bc_rd_first  (bc_rd_first),
    .bc_rd_addr   (bc_rd_addr),
    .bc_cut_first (bc_cut_first),
    .bc_cut_lane  (bc_cut_lane),
    .bc_pos       (bc_pos),
    .win_data     (win_data[2]),
    .cfg_en       (cfg_en),
    .cfg_we       (cfg_we),
    .cfg_sector   (cfg_sector),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata[2]),
    .bist_en      (bist_en),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear)
  );

  sector u_sector3 (
    .clk          (clk),
    .rst_n        (sector_rst_n[3]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[27:21]),
    .scan_out     (scan_out[27:21]),
    .sector_id    (2'd3),
    .strip_data   (s3_strip_data),
    .strip_valid  (s3_strip_valid),
    .strip_first  (s3_strip_first),
    .bc_phase     (bc_phase),
    .bc_wr_en     (bc_wr_en),
    .bc_wr_addr   (bc_wr_addr),
    .bc_rd_en     (bc_rd_en),
    .bc_rd_first  (bc_rd_first),
    .bc_rd_addr   (bc_rd_addr),
    .bc_cut_first (bc_cut_first),
    .bc_cut_lane  (bc_cut_lane),
    .bc_pos       (bc_pos),
    .win_data     (win_data[3]),
    .cfg_en       (cfg_en),
    .cfg_we       (cfg_we),
    .cfg_sector   (cfg_sector),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata[3]),
    .bist_en      (bist_en),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear)
  );

  // TOP SCAN CHAINS
  // The top's own chains are stitched at scan insertion.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in = scan_in[35:28];
  assign scan_out[35:28] = 8'd0;

  // WINDOW MERGE
  logic [WIN_BITS-1:0] west_window;
  logic [WIN_BITS-1:0] east_window;
  logic [WIN_BITS-1:0] window;

  window_merge u_merge_west (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (|lane_window),
    .west    (win_data[0]),
    .east    (win_data[1]),
    .merged  (west_window)
  );

  window_merge u_merge_east (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (|lane_window),
    .west    (win_data[2]),
    .east    (win_data[3]),
    .merged  (east_window)
  );

  window_merge u_merge_centre (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (|lane_merged),
    .west    (west_window),
    .east    (east_window),
    .merged  (window)
  );

  // PEAKS, LANE BY PLANE
  localparam int PLANE_BITS = WIN * 8;

  logic [1:0][1:0] count_x;
  logic [1:0][7:0] high_x;
  logic [1:0][7:0] second_x;
  logic [1:0][1:0] sep_x;
  logic [1:0][1:0] count_y;
  logic [1:0][7:0] high_y;
  logic [1:0][7:0] second_y;
  logic [1:0][1:0] sep_y;

  peak_find u_peak_lane0_x (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (lane_peaks[0]),
    .threshold   (peak_thr),
    .window      (window[0*PLANE_BITS +: PLANE_BITS]),
    .peak_count  (count_x[0]),
    .peak_high   (high_x[0]),
    .peak_second (second_x[0]),
    .sep_bin     (sep_x[0])
  );

  peak_find u_peak_lane0_y (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (lane_peaks[0]),
    .threshold   (peak_thr),
    .window      (window[1*PLANE_BITS +: PLANE_BITS]),
    .peak_count  (count_y[0]),
    .peak_high   (high_y[0]),
    .peak_second (second_y[0]),
    .sep_bin     (sep_y[0])
  );

  peak_find u_peak_lane1_x (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (lane_peaks[1]),
    .threshold   (peak_thr),
    .window      (window[2*PLANE_BITS +: PLANE_BITS]),
    .peak_count  (count_x[1]),
    .peak_high   (high_x[1]),
    .peak_second (second_x[1]),
    .sep_bin     (sep_x[1])
  );

  peak_find u_peak_lane1_y (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (lane_peaks[1]),
    .threshold   (peak_thr),
    .window      (window[3*PLANE_BITS +: PLANE_BITS]),
    .peak_count  (count_y[1]),
    .peak_high   (high_y[1]),
    .peak_second (second_y[1]),
    .sep_bin     (sep_y[1])
  );

  // LOOKUP
  logic [1:0]      table_read;
  logic [1:0][8:0] table_addr;

  disc_lookup u_lookup (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .lane_valid (lane_lookup),
    .ebin       (ebin_lookup),
    .count_x    (count_x),
    .high_x     (high_x),
    .second_x   (second_x),
    .sep_x      (sep_x),
    .count_y    (count_y),
    .high_y     (high_y),
    .second_y   (second_y),
    .sep_y      (sep_y),
    .table_read (table_read),
    .table_addr (table_addr)
  );

  assign lookup_idle = !cluster_busy && table_read == 2'b00;

  // DISCRIMINANT TABLES
  table_collar u_tables (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (table_fail),
    .lookup_read (table_read),
    .lookup_addr (table_addr),
    .ring_en     (ring_table_en),
    .ring_we     (ring_table_we),
    .ring_table  (ring_table_select),
    .ring_addr   (ring_table_addr),
    .ring_wdata  (ring_table_wdata),
    .table_data  (table_data),
    .ring_data   (ring_table_data)
  );

  // RESULTS
  result_out u_result (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .table_read (table_read),
    .table_data (table_data),
    .res_data   (res_data),
    .res_valid  (res_valid)
  );

endmodule
