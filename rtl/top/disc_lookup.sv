// Asymmetry bins, plane choice and discriminant table address for both lanes.
module disc_lookup (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [1:0]      lane_valid,
  input  logic [1:0]      ebin,
  input  logic [1:0][1:0] count_x,
  input  logic [1:0][7:0] high_x,
  input  logic [1:0][7:0] second_x,
  input  logic [1:0][1:0] sep_x,
  input  logic [1:0][1:0] count_y,
  input  logic [1:0][7:0] high_y,
  input  logic [1:0][7:0] second_y,
  input  logic [1:0][1:0] sep_y,
  output logic [1:0]      table_read,
  output logic [1:0][8:0] table_addr
);

  // Bin of (E1 - E2) / (E1 + E2) against 1/4, 1/2 and 3/4, without a divider
  function automatic logic [1:0] asym_bin(input logic [1:0] count,
                                          input logic [7:0] high,
                                          input logic [7:0] second);
    logic [10:0] diff4;
    logic [10:0] sum1;
    logic [10:0] sum2;
    logic [10:0] sum3;
    logic [1:0]  bin;
    diff4 = {1'b0, high - second, 2'b00};
    sum1 = {3'b000, high} + {3'b000, second};
    sum2 = {sum1[9:0], 1'b0};
    sum3 = sum1 + sum2;
    bin = 2'd0;
    if (count != 2'd0) begin
      bin = 2'({1'b0, diff4 >= sum1} + {1'b0, diff4 >= sum2} + {1'b0, diff4 >= sum3});
    end
    return bin;
  endfunction

  logic [1:0][8:0] address;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      logic       use_y;
      logic [1:0] sep;
      logic [1:0] asym;
      use_y = second_y[l] > second_x[l];
      sep = use_y ? sep_y[l] : sep_x[l];
      asym = use_y ? asym_bin(count_y[l], high_y[l], second_y[l])
                   : asym_bin(count_x[l], high_x[l], second_x[l]);
      address[l] = {count_x[l], count_y[l], sep, asym, ebin[l]};
    end
  end

  // ADDRESS REGISTERS
  logic gclk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (|lane_valid),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  always_ff @(posedge gclk) begin
    table_addr <= address;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_read <= 2'b00;
    end else begin
      table_read <= lane_valid;
    end
  end

endmodule
