module block (clk,
    data,
    result);
 input clk;
 input [1:0] data;
 output [1:0] result;

 wire net1;

 sg13g2_dfrbpq_1 result_reg_0 (.CLK(clk), .D(data[0]), .Q(result[0]));
 sg13g2_dfrbpq_1 result_reg_1 (.CLK(clk), .D(data[1]), .Q(result[1]));
endmodule
