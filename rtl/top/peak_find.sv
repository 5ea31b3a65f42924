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
  // A plateau counts once, at its lowest index, when both of its sides are
  // lower. The fall past a plateau is found for every strip at once rather
  // than by a chain along the window.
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
    for (int i = 0; i < WIN; i++) begin
      logic level_run;
      drop[i] = 1'b0;
      level_run = 1'b1;
      for (int j = i; j < WIN; j++) begin
        drop[i] = drop[i] | (level_run & fall[j]);
        level_run = level_run & flat[j];
      end
    end
    for (int i = 0; i < WIN; i++) begin
      peak[i] = strip[i] >= threshold && rise[i] && drop[i];
    end
  end

  // PEAK COUNT
  // Saturating at three, added as a tree of pairs.
  localparam int COUNT_LEAVES = 1 << INDEX_BITS;

  logic [1:0] count;

  always_comb begin
    logic [1:0] partial [COUNT_LEAVES];
    for (int i = 0; i < COUNT_LEAVES; i++) begin
      partial[i] = (i < WIN) ? {1'b0, peak[i]} : 2'd0;
    end
    for (int width = COUNT_LEAVES / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        logic [2:0] sum;
        sum = {1'b0, partial[2*i]} + {1'b0, partial[2*i+1]};
        partial[i] = (sum > 3'd3) ? 2'd3 : sum[1:0];
      end
    end
    count = partial[0];
  end

  // RANKING
  // beats[i][j] is 1 when strip i ranks above strip j, ties to the lower
  // index. The highest peak beats every other peak, so the second is the
  // peak that no other peak but the highest beats.
  logic [WIN-1:0] beats [WIN];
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
      highest[i] = peak[i];
      for (int j = 0; j < WIN; j++) begin
        if (i != j && peak[j] && beats[j][i]) begin
          highest[i] = 1'b0;
        end
      end
    end
    for (int i = 0; i < WIN; i++) begin
      second[i] = peak[i] && !highest[i];
      for (int j = 0; j < WIN; j++) begin
        if (i != j && peak[j] && !highest[j] && beats[j][i]) begin
          second[i] = 1'b0;
        end
      end
    end
  end

  // SELECTION
  logic [7:0] high_energy;
  logic [7:0] second_energy;

  always_comb begin
    high_energy = 8'd0;
    second_energy = 8'd0;
    for (int i = 0; i < WIN; i++) begin
      if (highest[i]) begin
        high_energy = high_energy | strip[i];
      end
      if (second[i]) begin
        second_energy = second_energy | strip[i];
      end
    end
  end

  // SEPARATION BIN
  // Taken straight from the two one-hot flags: bin 1 at a distance of 3,
  // bin 2 at 4 or 5, bin 3 from 6, and bin 0 nearer or without a second.
  logic [1:0] sep;

  always_comb begin
    sep = 2'd0;
    for (int i = 0; i < WIN; i++) begin
      for (int j = 0; j < WIN; j++) begin
        int distance;
        distance = (i > j) ? i - j : j - i;
        if (highest[i] && second[j]) begin
          if (distance == 3 || distance >= 6) begin
            sep[0] = 1'b1;
          end
          if (distance >= 4) begin
            sep[1] = 1'b1;
          end
        end
      end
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
