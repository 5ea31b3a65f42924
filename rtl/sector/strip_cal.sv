// Gain and threshold of every strip, applied to the four write words of a cycle.
module strip_cal (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [1:0]   word_index,         // word k selected into raw_words at the next edge
  input  logic         word_valid,
  input  logic [127:0] raw_words,
  input  logic [767:0] gain_threshold,     // strip n: {threshold, gain} in [16n+15:16n]

  output logic [127:0] calibrated_words
);

  // CONTROL PIPELINE
  logic       product_valid;
  logic       saturate_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      saturate_valid <= 1'b0;
    end else begin
      product_valid <= word_valid;
      saturate_valid <= product_valid;
    end
  end

  // STAGE CLOCKS
  logic gain_clk;
  logic product_clk;
  logic saturate_clk;

  clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  clock_gate u_saturate_gate (
    .clk         (clk),
    .enable      (saturate_valid),
    .test_enable (scan_en),
    .gated_clk   (saturate_clk)
  );

  // SIXTEEN STRIP LANES
  // Lane 4s + j carries byte j of the word for SRAM s, which is strip
  // 12s + 4k + j of the sector while word k is written.
  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    localparam int BASE = 12 * (lane / 4) + lane % 4;

    logic [7:0]  gain_next;
    logic [7:0]  threshold_next;
    logic [7:0]  gain;
    logic [7:0]  threshold_taken;        // taken at the gain's edge
    logic [8:0]  product;
    logic [7:0]  threshold;
    logic [7:0]  saturated;

    // gain and threshold select: both halves of a strip's register are
    // taken at one edge, so a write gives a word the old pair or the new one
    always_comb begin
      case (word_index)
        2'd0: begin
          gain_next = gain_threshold[16 * BASE +: 8];
          threshold_next = gain_threshold[16 * BASE + 8 +: 8];
        end
        2'd1: begin
          gain_next = gain_threshold[16 * (BASE + 4) +: 8];
          threshold_next = gain_threshold[16 * (BASE + 4) + 8 +: 8];
        end
        default: begin
          gain_next = gain_threshold[16 * (BASE + 8) +: 8];
          threshold_next = gain_threshold[16 * (BASE + 8) + 8 +: 8];
        end
      endcase
    end

    always_ff @(posedge gain_clk) begin
      gain <= gain_next;
      threshold_taken <= threshold_next;
    end

    // multiply, keep bits 15 to 7; the threshold moves on beside the product
    always_ff @(posedge product_clk) begin
      product <= 9'((16'(raw_words[8 * lane +: 8]) * 16'(gain)) >> 7);
      threshold <= threshold_taken;
    end

    // saturate and threshold
    assign saturated = product[8] ? 8'hFF : product[7:0];

    always_ff @(posedge saturate_clk) begin
      calibrated_words[8 * lane +: 8] <= (saturated < threshold) ? 8'h00 : saturated;
    end
  end

endmodule
