// Peak count, two highest peaks and separation bin of one plane window.
module peak_find
  import pampero_pkg::*;
(
  input  logic           clk,
  input  logic           scan_en,
  input  logic           enable,
  input  logic [7:0]     threshold,
  input  logic [WIN*8-1:0] window,
  output logic [1:0]     peak_count,
  output logic [7:0]     peak_high,
  output logic [7:0]     peak_second,
  output logic [1:0]     sep_bin
);

  localparam int INDEX_BITS = $clog2(WIN);

  logic [7:0] strip [WIN];

  always_comb begin
    for (int i = 0; i < WIN; i++) begin
      strip[i] = window[8*i +: 8];
    end
  end

  // PEAK FLAGS
  // A plateau counts once, at its lowest index, when both of its sides are lower.
  logic [WIN-1:0] rise;
  logic [WIN-1:0] fall;
  logic [WIN-1:0] flat;
  logic [WIN-1:0] drop;
  logic [WIN-1:0] peak;

  always_comb begin
    for (int i = 0; i < WIN; i++) begin
      if (i == 0) begin
        rise[i] = strip[i] != 8'd0;
      end else begin
        rise[i] = strip[i] > strip[i-1];
      end
      if (i == WIN - 1) begin
        fall[i] = strip[i] != 8'd0;
        flat[i] = 1'b0;
      end else begin
        fall[i] = strip[i] > strip[i+1];
        flat[i] = strip[i] == strip[i+1];
      end
    end
    drop[WIN-1] = fall[WIN-1];
    for (int i = WIN - 2; i >= 0; i--) begin
      drop[i] = fall[i] || (flat[i] && drop[i+1]);
    end
    for (int i = 0; i < WIN; i++) begin
      peak[i] = strip[i] >= threshold && rise[i] && drop[i];
    end
  end

  // PEAK COUNT
  logic [1:0] count;

  always_comb begin
    count = 2'd0;
    for (int i = 0; i < WIN; i++) begin
      if (peak[i] && count != 2'd3) begin
        count = count + 2'd1;
      end
    end
  end

  // RANKING
  // beats[i][j] is 1 when strip i ranks above strip j, ties to the lower index.
  logic [WIN-1:0] beats [WIN];
  logic [WIN-1:0] beaten_by [WIN];
  logic [WIN-1:0] highest;
  logic [WIN-1:0] second;

  always_comb begin
    for (int i = 0; i < WIN; i++) begin
      for (int j = 0; j < WIN; j++) begin
        if (i < j) begin
          beats[i][j] = strip[i] >= strip[j];
        end else begin
          beats[i][j] = strip[i] > strip[j];
        end
      end
    end
    for (int i = 0; i < WIN; i++) begin
      for (int j = 0; j < WIN; j++) begin
        beaten_by[i][j] = i != j && peak[j] && beats[j][i];
      end
      highest[i] = peak[i] && beaten_by[i] == '0;
      second[i] = peak[i] && beaten_by[i] != '0 && (beaten_by[i] & (beaten_by[i] - 1'b1)) == '0;
    end
  end

  // SELECTION
  logic [7:0]            high_energy;
  logic [7:0]            second_energy;
  logic [INDEX_BITS-1:0] high_index;
  logic [INDEX_BITS-1:0] second_index;
  logic [INDEX_BITS-1:0] distance;
  logic [1:0]            sep;

  always_comb begin
    high_energy = 8'd0;
    second_energy = 8'd0;
    high_index = '0;
    second_index = '0;
    for (int i = 0; i < WIN; i++) begin
      if (highest[i]) begin
        high_energy = high_energy | strip[i];
        high_index = high_index | INDEX_BITS'(i);
      end
      if (second[i]) begin
        second_energy = second_energy | strip[i];
        second_index = second_index | INDEX_BITS'(i);
      end
    end
  end

  assign distance = high_index > second_index ? high_index - second_index : second_index - high_index;

  always_comb begin
    if (second == '0 || distance <= INDEX_BITS'(2)) begin
      sep = 2'd0;
    end else if (distance == INDEX_BITS'(3)) begin
      sep = 2'd1;
    end else if (distance <= INDEX_BITS'(5)) begin
      sep = 2'd2;
    end else begin
      sep = 2'd3;
    end
  end

  // PEAK REGISTERS
  logic gclk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  always_ff @(posedge gclk) begin
    peak_count <= count;
    peak_high <= high_energy;
    peak_second <= second_energy;
    sep_bin <= sep;
  end

endmodule
