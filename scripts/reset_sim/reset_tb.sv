// Four-state reset check of pampero: no control output is unknown once both resets are released.
`timescale 1ns/10ps

module reset_tb;

  localparam real CLK_PERIOD = 8.333;
  localparam real RING_PERIOD = 100.0;
  localparam real CORE_RESET_NS = 500.0;
  localparam real RING_RESET_NS = 300.0;
  localparam int IDLE_CYCLES = 400;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // DEVICE
  logic         rst_n;
  logic         ring_rst_n;
  logic         ring_di = 1'b0;
  wire          ring_do;
  logic [127:0] strip_data = '0;
  logic         strip_valid = 1'b0;
  logic         strip_first = 1'b0;
  logic [47:0]  clu_data = '0;
  logic [1:0]   clu_valid = '0;
  logic         clu_first = 1'b0;
  logic [7:0]   clu_bx = '0;
  logic         clu_bcr = 1'b0;
  wire  [31:0]  res_data;
  wire  [1:0]   res_valid;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [35:0]  scan_in = '0;
  wire  [35:0]  scan_out;

  pampero dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_di        (ring_di),
    .ring_do        (ring_do),
    .s0_strip_data  (strip_data),
    .s0_strip_valid (strip_valid),
    .s0_strip_first (strip_first),
    .s1_strip_data  (strip_data),
    .s1_strip_valid (strip_valid),
    .s1_strip_first (strip_first),
    .s2_strip_data  (strip_data),
    .s2_strip_valid (strip_valid),
    .s2_strip_first (strip_first),
    .s3_strip_data  (strip_data),
    .s3_strip_valid (strip_valid),
    .s3_strip_first (strip_first),
    .clu_data       (clu_data),
    .clu_valid      (clu_valid),
    .clu_first      (clu_first),
    .clu_bx         (clu_bx),
    .clu_bcr        (clu_bcr),
    .res_data       (res_data),
    .res_valid      (res_valid),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CONTROL OUTPUTS
  int unknown_count = 0;
  bit checking = 1'b0;
  bit seen_valid = 1'b0;
  bit seen_data = 1'b0;
  bit seen_ring = 1'b0;
  bit seen_scan = 1'b0;

  task automatic report(input string name, input string value, inout bit seen);
    unknown_count++;
    if (!seen) begin
      $display("X: %s = %s at %0.3f ns", name, value, $realtime);
      seen = 1'b1;
    end
  endtask

  // Outputs are sampled at the falling edge, away from every clock-to-output change.
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(res_valid)) report("res_valid", $sformatf("%b", res_valid), seen_valid);
      if ($isunknown(res_data)) report("res_data", $sformatf("%b", res_data), seen_data);
      if ($isunknown(ring_do)) report("ring_do", $sformatf("%b", ring_do), seen_ring);
      if ($isunknown(scan_out)) report("scan_out", $sformatf("%b", scan_out), seen_scan);
    end
  end

  // RESET SEQUENCE
  initial begin
    rst_n = 1'bx;
    ring_rst_n = 1'bx;

    // Both resets fall after time zero so that every asynchronous clear sees an edge.
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;

    #(RING_RESET_NS);
    ring_rst_n = 1'b1;

    #(CORE_RESET_NS - RING_RESET_NS);
    rst_n = 1'b1;

    checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);

    if (unknown_count == 0) begin
      $display("RESET SIM PASS: %0d idle cycles after release, no unknown control output", IDLE_CYCLES);
    end else begin
      $display("RESET SIM FAIL: %0d samples with an unknown control output", unknown_count);
    end
    $finish;
  end

endmodule
