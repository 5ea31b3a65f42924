// Crossing counter, lateness check and ring-buffer address broadcast.
module xing_ctrl
  import pampero_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clu_bcr,
  input  logic       first_pin,     // clu_first at its pin register
  input  logic [7:0] clu_bx,
  input  logic       bist_busy,
  input  logic       bist_finish,
  output logic [1:0] bc_phase,
  output logic       bc_wr_en,
  output logic [8:0] bc_wr_addr,
  output logic       bc_rd_en,
  output logic       bc_rd_first,
  output logic [8:0] bc_rd_addr,
  output logic       frame_in_range,
  output logic       frame_read,
  output logic       running,
  output logic [7:0] crossing,
  output logic [7:0] written
);

  localparam int LATE_MIN = 2;
  localparam int LATE_MAX = 160;
  localparam int RING_WORDS = 3 * SLOTS;
  localparam logic [8:0] LAST_BASE = 9'(RING_WORDS - 3);
  localparam logic [8:0] RING_SPAN = 9'(RING_WORDS);
  localparam logic [8:0] NUMBER_SPAN = 9'(768);             // 3 x 256, mod 512
  localparam logic signed [9:0] SLOT_STEP = 10'(SLOTS);

  // READ-ADDRESS BASES
  // Each base is 3 x (write slot - crossing number) plus an offset, mod 512.
  // The second base's offset undoes the wrap of the slot (mod 170). A wrap of
  // the lateness (mod 256) adds 3 x 256, which is 256 mod 512, so it flips
  // bit 8 of the sum. The lags give the tag below which the slot wraps, so
  // the path from the tag is one add in parallel with compares, then a select.
  function automatic logic [8:0] base_offset(input int k);
    return k == 1 ? RING_SPAN : 9'd0;
  endfunction

  // NOMINAL STATE OF THE BEAT AT THE PINS
  // Held for the current cycle as if no restart arrives in it.
  logic                    next_running;
  logic [1:0]              next_phase;
  logic [7:0]              next_crossing;
  logic [8:0]              next_slot_base;   // 3 x write slot
  logic [7:0]              next_written;
  logic [8:0]              next_read_base [2];
  logic signed [9:0]       next_lag;         // crossing number - write slot

  logic aligned;
  logic restart;

  assign aligned = next_running && next_phase == 2'd0 && next_crossing == 8'd0;
  assign restart = clu_bcr && !aligned;

  // ADVANCE BY ONE CYCLE
  logic                    step_running;
  logic [1:0]              step_phase;
  logic [7:0]              step_crossing;
  logic [8:0]              step_slot_base;
  logic [7:0]              step_written;
  logic [8:0]              step_read_base [2];
  logic signed [9:0]       step_lag;
  logic                    crossing_end;
  logic                    slot_wrap;
  logic                    number_wrap;
  logic [8:0]              base_shift;
  logic signed [9:0]       lag_shift;

  assign crossing_end = next_phase == 2'd2;
  assign slot_wrap = crossing_end && next_slot_base == LAST_BASE;
  assign number_wrap = crossing_end && next_crossing == 8'd255;

  always_comb begin
    base_shift = 9'd0;
    lag_shift = 10'sd0;
    if (slot_wrap) begin
      base_shift = base_shift - RING_SPAN;
      lag_shift = lag_shift + SLOT_STEP;
    end
    if (number_wrap) begin
      base_shift = base_shift + NUMBER_SPAN;
      lag_shift = lag_shift - 10'sd256;
    end
  end

  always_comb begin
    step_running = next_running;
    step_phase = crossing_end ? 2'd0 : next_phase + 2'd1;
    step_crossing = next_crossing + {7'd0, crossing_end};
    step_slot_base = next_slot_base;
    if (crossing_end) begin
      step_slot_base = slot_wrap ? 9'd0 : next_slot_base + 9'd3;
    end
    step_written = next_written;
    if (crossing_end && next_written != 8'd255) begin
      step_written = next_written + 8'd1;
    end
    for (int k = 0; k < 2; k++) begin
      step_read_base[k] = next_read_base[k] + base_shift;
    end
    step_lag = next_lag + lag_shift;
    if (!next_running) begin
      step_phase = 2'd0;
      step_crossing = 8'd0;
      step_slot_base = 9'd0;
      step_written = 8'd0;
      for (int k = 0; k < 2; k++) begin
        step_read_base[k] = base_offset(k);
      end
      step_lag = 10'sd0;
    end
  end

  // A restart makes this cycle phase 0 of crossing 0, so the next one is phase 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_running <= 1'b0;
      next_phase <= 2'd0;
      next_crossing <= 8'd0;
      next_slot_base <= 9'd0;
      next_written <= 8'd0;
      for (int k = 0; k < 2; k++) begin
        next_read_base[k] <= base_offset(k);
      end
      next_lag <= 10'sd0;
    end else if (restart) begin
      next_running <= 1'b1;
      next_phase <= 2'd1;
      next_crossing <= 8'd0;
      next_slot_base <= 9'd0;
      next_written <= bist_finish ? 8'd0 : 8'd1;
      for (int k = 0; k < 2; k++) begin
        next_read_base[k] <= base_offset(k);
      end
      next_lag <= 10'sd0;
    end else begin
      next_running <= step_running;
      next_phase <= step_phase;
      next_crossing <= step_crossing;
      next_slot_base <= step_slot_base;
      next_written <= bist_finish ? 8'd0 : step_written;
      for (int k = 0; k < 2; k++) begin
        next_read_base[k] <= step_read_base[k];
      end
      next_lag <= step_lag;
    end
  end

  // RANGE WINDOW
  // Tags in range for the cycle at the pins, lowest to highest (mod 256),
  // from a lateness of LATE_MAX or the written count less one down to
  // LATE_MIN. They are compared with the registered tag in the next cycle.
  logic [7:0] late_max;
  logic       range_open;
  logic [7:0] range_low;
  logic [7:0] range_high;
  logic       range_wraps;
  logic [7:0] window_low;
  logic [7:0] window_high;

  assign late_max = next_written > 8'(LATE_MAX) ? 8'(LATE_MAX) : next_written - 8'd1;
  assign window_low = next_crossing - late_max;
  assign window_high = next_crossing - 8'(LATE_MIN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_open <= 1'b0;
      range_low <= 8'd0;
      range_high <= 8'd0;
      range_wraps <= 1'b0;
    end else begin
      range_open <= !restart && next_running && next_written > 8'(LATE_MIN);
      range_low <= window_low;
      range_high <= window_high;
      range_wraps <= window_low > window_high;
    end
  end

  // CURRENT STATE, ONE CYCLE BEHIND THE PINS
  logic [1:0] current_phase;
  logic [8:0] current_slot_base;
  logic       current_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      current_phase <= 2'd0;
      current_slot_base <= 9'd0;
      current_write <= 1'b0;
      crossing <= 8'd0;
      written <= 8'd0;
    end else if (restart) begin
      running <= 1'b1;
      current_phase <= 2'd0;
      current_slot_base <= 9'd0;
      current_write <= !bist_busy;
      crossing <= 8'd0;
      written <= 8'd1;
    end else begin
      running <= next_running;
      current_phase <= next_phase;
      current_slot_base <= next_slot_base;
      current_write <= next_running && !bist_busy;
      crossing <= next_crossing;
      written <= next_written;
    end
  end

  // WRITE BROADCAST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_phase <= 2'd0;
      bc_wr_en <= 1'b0;
      bc_wr_addr <= 9'd0;
    end else begin
      bc_phase <= current_phase;
      bc_wr_en <= current_write;
      bc_wr_addr <= current_slot_base + {7'd0, current_phase};
    end
  end

  // TAG AT THE PINS
  // The tag is registered at the pins beside the bases and lag of its cycle,
  // and the range and first read address are formed from these registers in
  // the next cycle, so no logic stands between clu_bx and its register.
  logic [7:0]        bx_pin;
  logic signed [9:0] current_lag;
  logic [8:0]        current_read_base [2];

  always_ff @(posedge clk) begin
    bx_pin <= clu_bx;
    current_lag <= next_lag;
    for (int k = 0; k < 2; k++) begin
      current_read_base[k] <= next_read_base[k];
    end
  end

  // LATENESS AND RANGE
  logic               above_low;
  logic               below_high;
  logic               in_range;
  logic [8:0]         first_address;

  assign above_low = bx_pin >= range_low;
  assign below_high = bx_pin <= range_high;
  assign in_range = range_open && (range_wraps ? above_low || below_high : above_low && below_high);

  read_address u_read_address (
    .tag           (bx_pin),
    .crossing      (crossing),
    .lag           (current_lag),
    .read_base_0   (current_read_base[0]),
    .read_base_1   (current_read_base[1]),
    .first_address (first_address)
  );

  // READ BROADCAST
  logic [1:0] words_left;

  assign frame_in_range = in_range;
  assign frame_read = first_pin && in_range && !bist_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_rd_en <= 1'b0;
      bc_rd_first <= 1'b0;
      bc_rd_addr <= 9'd0;
      words_left <= 2'd0;
    end else if (first_pin) begin
      bc_rd_en <= frame_read;
      bc_rd_first <= frame_read;
      words_left <= frame_read ? 2'd2 : 2'd0;
      bc_rd_addr <= first_address;
    end else if (words_left != 2'd0) begin
      bc_rd_en <= 1'b1;
      bc_rd_first <= 1'b0;
      bc_rd_addr <= bc_rd_addr + 9'd1;
      words_left <= words_left - 2'd1;
    end else begin
      bc_rd_en <= 1'b0;
      bc_rd_first <= 1'b0;
    end
  end

endmodule
