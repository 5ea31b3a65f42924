// Window cut of one plane for both cluster lanes, registered at the sector output.
module window_cut
  import pampero_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [1:0]             sector_id,

  input  logic                   bc_cut_first,
  input  logic [1:0]             bc_cut_lane,
  input  logic [1:0][6:0]        bc_position,    // this plane's position, lane l in [l]

  input  logic [STRIPS*8-1:0]    buffer_a,
  input  logic [STRIPS*8-1:0]    buffer_b,
  input  logic                   fill_buffer,

  output logic [1:0][WIN*8-1:0]  window          // lane l strip i in [l][8i+7:8i]
);

  // The window of a lane starts at strip pos - WIN/2 of the plane. The
  // buffer is padded with WIN - 1 zero strips on each side, so the shift
  // that brings the first window strip to index 0 runs from 0 to
  // STRIPS + WIN - 2 whenever any window strip is in this sector.
  localparam int LAST_SHIFT = STRIPS + WIN - 2;
  localparam int SHIFT_BITS = (LAST_SHIFT < 32) ? 5 : 6;
  localparam int PLANE_STRIPS = STRIPS * SECTORS;

  // EDGE REGISTERS
  logic [1:0]      cut_lane;
  logic [1:0][6:0] position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_lane <= '0;
    end else begin
      cut_lane <= bc_cut_lane;
    end
  end

  always_ff @(posedge clk) begin
    position <= bc_position;
  end

  // BUFFER SELECT
  // The reads of a frame start four cycles before its first cut, and the
  // buffer they fill is known one edge after the read register, so the
  // choice is taken from a two-edge history of fill_buffer.
  logic [1:0] fill_history;
  logic       cut_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_history <= '0;
      cut_buffer <= 1'b0;
    end else begin
      fill_history <= {fill_history[0], fill_buffer};
      if (bc_cut_first) begin
        cut_buffer <= fill_history[1];
      end
    end
  end

  // PADDED SOURCE
  logic [STRIPS*8-1:0] source;
  logic [(STRIPS+2*WIN-2)*8-1:0] padded;

  assign source = cut_buffer ? buffer_b : buffer_a;
  assign padded = {{(WIN-1)*8{1'b0}}, source, {(WIN-1)*8{1'b0}}};

  // SECTOR BASE
  // sector_id is tied at the top. Registering the sector's first strip keeps
  // the static port out of the cut timing without an exception.
  logic [6:0] sector_base;

  always_ff @(posedge clk) begin
    sector_base <= 7'(sector_id) * 7'(STRIPS);
  end

  // CUT
  // The offset is computed in nine bits, where bit 8 marks a start below
  // the padded buffer.
  logic [1:0][WIN*8-1:0] window_next;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [8:0]            offset;
    logic                  in_range;
    logic [SHIFT_BITS-1:0] shift;

    assign offset = {2'b00, position[lane]} + 9'(WIN - 1 - WIN / 2) - {2'b00, sector_base};
    assign in_range = cut_lane[lane] && position[lane] < 7'(PLANE_STRIPS) && !offset[8] && offset <= 9'(LAST_SHIFT);
    assign shift = offset[SHIFT_BITS-1:0];
    assign window_next[lane] = in_range ? padded[8 * shift +: WIN * 8] : '0;
  end

  // OUTPUT REGISTERS
  // A lane's bank is clocked while it cuts and once more to load zeros. The
  // loaded flag resets to 1, so the banks also clear while rst_n is low.
  logic [1:0] loaded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 2'b11;
    end else begin
      loaded <= cut_lane;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_bank
    logic              bank_clk;
    logic [WIN*8-1:0]  strips;

    clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (cut_lane[lane] | loaded[lane]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      strips <= window_next[lane];
    end

    assign window[lane] = strips;
  end

endmodule
