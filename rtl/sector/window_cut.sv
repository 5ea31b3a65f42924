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

  // EDGE REGISTERS
  // The selects of the cut reach about a thousand multiplexers spread along
  // the band. Each lane's shift and range flag are computed ahead of the edge
  // and registered in copies, one for every six strips of each shifter
  // stage, so that no select net spans the band. The copies are kept apart
  // in synthesis, which would otherwise merge them.
  localparam int PAD_STRIPS = STRIPS + 2 * WIN - 2;
  localparam int REGION = 6;
  localparam int SOURCE_REGION = 4;
  localparam int SOURCE_COPIES = (STRIPS + SOURCE_REGION - 1) / SOURCE_REGION;

  logic [1:0] cut_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_lane <= '0;
    end else begin
      cut_lane <= bc_cut_lane;
    end
  end

  // SECTOR BOUNDS
  // sector_id is tied at the top. Registering the constants that follow
  // from it keeps the static port out of the cut timing without an
  // exception, and leaves a single adder and two compares on the port path.
  localparam int CUT_LEAD = WIN - 1 - WIN / 2;
  localparam int LAST_SHIFT = STRIPS + WIN - 2;
  localparam int PLANE_STRIPS = STRIPS * SECTORS;

  logic [8:0] cut_origin;       // window start less the sector's first strip
  logic [6:0] first_position;
  logic [6:0] last_position;

  always_ff @(posedge clk) begin
    int first_strip;
    first_strip = int'(sector_id) * STRIPS;
    cut_origin <= 9'(CUT_LEAD - first_strip);
    first_position <= 7'((first_strip > CUT_LEAD) ? first_strip - CUT_LEAD : 0);
    last_position <= 7'((first_strip + LAST_SHIFT - CUT_LEAD < PLANE_STRIPS - 1) ? first_strip + LAST_SHIFT - CUT_LEAD : PLANE_STRIPS - 1);
  end

  // BUFFER SELECT
  // The reads of a frame start four cycles before its first cut, and the
  // buffer they fill is known one edge after the read register, so the
  // choice is taken from a two-edge history of fill_buffer.
  logic [1:0]               fill_history;
  logic [SOURCE_COPIES-1:0] cut_buffer;   // one copy for every four strips

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_history <= '0;
    end else begin
      fill_history <= {fill_history[0], fill_buffer};
    end
  end

  for (genvar copy = 0; copy < SOURCE_COPIES; copy++) begin : g_cut_buffer
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cut_buffer[copy] <= 1'b0;
      end else if (bc_cut_first) begin
        cut_buffer[copy] <= fill_history[1];
      end
    end
  end

  // PADDED SOURCE
  logic [STRIPS*8-1:0]     source;
  logic [PAD_STRIPS*8-1:0] padded;

  for (genvar strip = 0; strip < STRIPS; strip++) begin : g_source
    assign source[8 * strip +: 8] = cut_buffer[strip / SOURCE_REGION] ? buffer_b[8 * strip +: 8] : buffer_a[8 * strip +: 8];
  end

  assign padded = {{(WIN-1)*8{1'b0}}, source, {(WIN-1)*8{1'b0}}};

  // CUT
  // The window of a lane starts at strip pos - WIN/2 of the plane. The
  // buffer is padded with WIN - 1 zero strips on each side, so the shift
  // that brings the first window strip to index 0 runs from 0 to
  // STRIPS + WIN - 2 whenever any window strip is in this sector. The
  // shifter takes the highest shift bit first, so each stage only keeps the
  // strips that the lower bits can still reach.
  localparam int SHIFT_BITS = $clog2(LAST_SHIFT + 1);

  function automatic int stage_strips(int bit_index);
    int reach;
    reach = (1 << bit_index) - 1;
    if (reach > LAST_SHIFT) begin
      reach = LAST_SHIFT;
    end
    return WIN + reach;
  endfunction

  logic [1:0][WIN*8-1:0] window_next;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [8:0]            offset;
    logic                  in_range_next;
    logic [SHIFT_BITS-1:0] shift_next;

    assign offset = {2'b00, bc_position[lane]} + cut_origin;
    assign in_range_next = bc_cut_lane[lane] && bc_position[lane] >= first_position && bc_position[lane] <= last_position;
    assign shift_next = offset[SHIFT_BITS-1:0];

    logic [SHIFT_BITS:0][PAD_STRIPS*8-1:0] level;

    assign level[0] = padded;

    for (genvar step = 0; step < SHIFT_BITS; step++) begin : g_step
      localparam int BIT_INDEX = SHIFT_BITS - 1 - step;
      localparam int DISTANCE = 1 << BIT_INDEX;
      localparam int IN_STRIPS = (step == 0) ? PAD_STRIPS : stage_strips(BIT_INDEX + 1);
      localparam int OUT_STRIPS = stage_strips(BIT_INDEX);
      localparam int REGIONS = (OUT_STRIPS + REGION - 1) / REGION;

      if (OUT_STRIPS < PAD_STRIPS) begin : g_unused
        assign level[step+1][PAD_STRIPS*8-1:OUT_STRIPS*8] = '0;
      end

      for (genvar region = 0; region < REGIONS; region++) begin : g_region
        logic select;

        (* keep *)
        always_ff @(posedge clk) begin
          select <= shift_next[BIT_INDEX];
        end

        for (genvar strip = region * REGION; strip < OUT_STRIPS && strip < (region + 1) * REGION; strip++) begin : g_strip
          if (strip + DISTANCE < IN_STRIPS) begin : g_mux
            assign level[step+1][8 * strip +: 8] = select ? level[step][8 * (strip + DISTANCE) +: 8] : level[step][8 * strip +: 8];
          end else begin : g_clear
            assign level[step+1][8 * strip +: 8] = select ? 8'd0 : level[step][8 * strip +: 8];
          end
        end
      end
    end

    // The range flag gates the last stage, in two copies.
    for (genvar region = 0; region < 2; region++) begin : g_range
      localparam int FIRST = region * (WIN / 2);
      localparam int COUNT = (region == 0) ? WIN / 2 : WIN - WIN / 2;
      logic in_range;

      (* keep *)
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          in_range <= 1'b0;
        end else begin
          in_range <= in_range_next;
        end
      end

      assign window_next[lane][8 * FIRST +: 8 * COUNT] = in_range ? level[SHIFT_BITS][8 * FIRST +: 8 * COUNT] : '0;
    end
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
