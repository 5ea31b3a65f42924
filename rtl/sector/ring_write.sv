// Write staging of a crossing into the four ring-buffer SRAMs through port A.
module ring_write (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [1:0]   bc_phase,
  input  logic         bc_wr_en,
  input  logic [8:0]   bc_wr_addr,
  input  logic         write_allowed,      // low around and during BIST

  input  logic [127:0] beat,               // input register, one strip beat

  output logic [1:0]   beat_phase,
  output logic         beat_written,
  output logic [127:0] raw_words,          // SRAM s word in [32s+31:32s]
  output logic         write_en,
  output logic [8:0]   write_addr
);

  // EDGE REGISTERS
  // beat_phase is the phase of the beat that entered the input register two
  // edges earlier, which is also the word that is written four edges later.
  logic [8:0] beat_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_written <= 1'b0;
    end else begin
      beat_written <= bc_wr_en;
    end
  end

  always_ff @(posedge clk) begin
    beat_phase <= bc_phase;
    beat_addr <= bc_wr_addr;
  end

  // BEAT HISTORY
  // Each group of four strips is kept only as long as some word still needs it.
  logic [3:0][31:0] group;
  logic [1:0][31:0] group0_history;
  logic [2:0][31:0] group1_history;
  logic [3:0][31:0] group2_history;
  logic [1:0][31:0] group3_history;

  assign group = beat;

  always_ff @(posedge clk) begin
    group0_history <= {group0_history[0], group[0]};
    group1_history <= {group1_history[1:0], group[1]};
    group2_history <= {group2_history[2:0], group[2]};
    group3_history <= {group3_history[0], group[3]};
  end

  // WORD SELECT
  // Word k of a crossing is picked three edges before its write, when beat 0
  // is two to four edges old and beat 2 between zero and two. History index
  // n holds the group n + 1 edges old.
  logic [3:0][31:0] word_next;

  always_comb begin
    case (beat_phase)
      2'd0: begin
        word_next[0] = group0_history[1];   // X0 to X3
        word_next[1] = group3_history[1];   // X12 to X15
        word_next[2] = group2_history[0];   // Y0 to Y3
        word_next[3] = group[1];            // Y12 to Y15
      end
      2'd1: begin
        word_next[0] = group1_history[2];   // X4 to X7
        word_next[1] = group0_history[1];   // X16 to X19
        word_next[2] = group3_history[1];   // Y4 to Y7
        word_next[3] = group2_history[0];   // Y16 to Y19
      end
      default: begin
        word_next[0] = group2_history[3];   // X8 to X11
        word_next[1] = group1_history[2];   // X20 to X23
        word_next[2] = group0_history[1];   // Y8 to Y11
        word_next[3] = group3_history[1];   // Y20 to Y23
      end
    endcase
  end

  // RAW WORD BANK
  logic word_clk;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (beat_written),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    raw_words <= word_next;
  end

  // PORT A CONTROL
  // The address and enable follow the calibration pipeline by three edges.
  logic [1:0] stage_written;
  logic [1:0][8:0] stage_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_written <= '0;
      write_en <= 1'b0;
    end else begin
      stage_written <= {stage_written[0], beat_written};
      write_en <= stage_written[1] & write_allowed;
    end
  end

  always_ff @(posedge clk) begin
    stage_addr <= {stage_addr[0], beat_addr};
    write_addr <= stage_addr[1];
  end

endmodule
