module sector (clk,
    rst_n,
    bc_read_first,
    win_data);
 input clk;
 input rst_n;
 input bc_read_first;
 output win_data;

 sg13g2_dfrbpq_1 u_window (.CLK(clk),
    .D(bc_read_first),
    .RESET_B(rst_n),
    .Q(win_data));
endmodule
