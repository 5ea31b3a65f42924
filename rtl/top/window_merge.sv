// One stage of the window merge, an OR of two sector buses into a gated register.
module window_merge #(
  parameter int WIDTH = pampero_pkg::WIN_BITS
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] west,
  input  logic [WIDTH-1:0] east,
  output logic [WIDTH-1:0] merged
);

  logic gclk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  // Each sector drives zero outside its own strips
  always_ff @(posedge gclk) begin
    merged <= west | east;
  end

endmodule
