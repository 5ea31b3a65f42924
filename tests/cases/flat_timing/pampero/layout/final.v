module pampero (clk,
    rst_n,
    s0_strip_valid,
    res_valid);
 input clk;
 input rst_n;
 input s0_strip_valid;
 output [1:0] res_valid;

 wire rd_first;
 wire [3:0] win;

 sg13g2_buf_1 u_first (.A(s0_strip_valid),
    .X(rd_first));
 sector u_sector0 (.clk(clk),
    .rst_n(rst_n),
    .bc_rd_first(rd_first),
    .win_data(win[0]));
 sector u_sector1 (.clk(clk),
    .rst_n(rst_n),
    .bc_rd_first(rd_first),
    .win_data(win[1]));
 sector u_sector2 (.clk(clk),
    .rst_n(rst_n),
    .bc_rd_first(rd_first),
    .win_data(win[2]));
 sector u_sector3 (.clk(clk),
    .rst_n(rst_n),
    .bc_rd_first(rd_first),
    .win_data(win[3]));
 sg13g2_or2_1 u_merge_west (.A(win[0]),
    .B(win[1]),
    .X(res_valid[0]));
 sg13g2_or2_1 u_merge_east (.A(win[2]),
    .B(win[3]),
    .X(res_valid[1]));
endmodule
