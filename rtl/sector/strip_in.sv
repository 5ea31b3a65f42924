// Strip input registers and the check of the first-beat flag against the crossing phase.
module strip_in (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] strip_data,
  input  logic         strip_valid,
  input  logic         strip_first,

  input  logic [1:0]   beat_phase,         // phase of the beat registered three cycles ago
  input  logic         beat_written,
  input  logic         first_error_clear,

  output logic [127:0] beat,
  output logic         first_error_next
);

  // INPUT REGISTERS
  // An invalid beat is stored as sixteen zero strips.
  always_ff @(posedge clk) begin
    beat <= strip_valid ? strip_data : '0;
  end

  // FIRST FLAG PIPELINE
  // The top sends the phase of a beat two cycles after the beat, so the flag
  // waits three edges to meet the registered phase.
  logic [2:0] valid_delay;
  logic [2:0] first_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
      first_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[1:0], strip_valid};
      first_delay <= {first_delay[1:0], strip_first};
    end
  end

  // STICKY ERROR
  logic mismatch;
  logic first_error;

  assign mismatch = valid_delay[2] & beat_written & (first_delay[2] != (beat_phase == 2'd0));
  assign first_error_next = (first_error & ~first_error_clear) | mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_error <= 1'b0;
    end else begin
      first_error <= first_error_next;
    end
  end

endmodule
