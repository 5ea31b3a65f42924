// Result output registers at the pins.
module result_out (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       table_read,
  input  logic [1:0][15:0] table_data,
  output logic [31:0]      res_data,
  output logic [1:0]       res_valid
);

  logic [1:0] word_ready;   // table word on DOUT this cycle

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_ready <= 2'b00;
      res_valid <= 2'b00;
      res_data <= 32'd0;
    end else begin
      word_ready <= table_read;
      res_valid <= word_ready;
      res_data[15:0] <= word_ready[0] ? table_data[0] : 16'd0;
      res_data[31:16] <= word_ready[1] ? table_data[1] : 16'd0;
    end
  end

endmodule
