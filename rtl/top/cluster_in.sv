// Cluster pin registers, frame tracking and the cluster side of the broadcast.
module cluster_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] clu_data,
  input  logic [1:0]  clu_valid,
  input  logic        clu_first,
  input  logic        run,
  input  logic [9:0]  ebin_thr,
  input  logic        frame_in_range,
  input  logic        frame_read,
  input  logic        read_first,     // bc_rd_first
  output logic        first_pin,
  output logic        bc_cut_first,
  output logic [1:0]  bc_cut_lane,
  output logic [27:0] bc_pos,
  output logic [1:0]  lane_window,    // pairs whose windows are at win_data
  output logic [1:0]  lane_merged,
  output logic [1:0]  lane_peaks,
  output logic [1:0]  lane_lookup,
  output logic [1:0]  ebin_lookup,
  output logic        busy,
  output logic [1:0]  range_miss_add,
  output logic [2:0]  frame_abort_add
);

  localparam logic [1:0] NO_FRAME = 2'd3;

  // PIN REGISTERS
  logic [47:0] data_pin;
  logic [1:0]  valid_pin;
  logic        run_pin;

  always_ff @(posedge clk) begin
    data_pin <= clu_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pin <= 2'b00;
      first_pin <= 1'b0;
      run_pin <= 1'b0;
    end else begin
      valid_pin <= clu_valid;
      first_pin <= clu_first;
      run_pin <= run;
    end
  end

  // FRAME TRACKING
  logic [1:0] frame_cycle_last;
  logic [1:0] frame_cycle;
  logic       range_held;
  logic       read_held;
  logic       frame_range;
  logic       frame_reads;
  logic       abort;
  logic       abort_older;

  always_comb begin
    if (first_pin) begin
      frame_cycle = 2'd0;
    end else if (frame_cycle_last == 2'd0) begin
      frame_cycle = 2'd1;
    end else if (frame_cycle_last == 2'd1) begin
      frame_cycle = 2'd2;
    end else begin
      frame_cycle = NO_FRAME;
    end
  end

  assign frame_range = first_pin ? frame_in_range : range_held;
  assign frame_reads = first_pin ? frame_read : read_held;

  // A new frame in cycle 1 or 2 of the last one aborts it
  assign abort = first_pin && (frame_cycle_last == 2'd0 || frame_cycle_last == 2'd1);
  assign abort_older = first_pin && frame_cycle_last == 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_cycle_last <= NO_FRAME;
      range_held <= 1'b0;
      read_held <= 1'b0;
    end else begin
      frame_cycle_last <= frame_cycle;
      range_held <= frame_range;
      read_held <= frame_reads;
    end
  end

  // PAIR AT THE PIN REGISTERS
  logic [1:0]  lane_in;
  logic [1:0]  ebin_in;
  logic [27:0] pos_in;

  assign lane_in = frame_cycle == NO_FRAME ? 2'b00 : valid_pin;
  assign ebin_in[0] = data_pin[23:14] >= ebin_thr;
  assign ebin_in[1] = data_pin[47:38] >= ebin_thr;
  assign pos_in = {data_pin[37:24], data_pin[13:0]};

  // PAIR PIPELINE TO THE CUT
  // Stages 2 and 3 hold the pairs that an abort seen at the pin registers kills.
  // The read broadcast leaves a cycle after the pin registers, so the pairs
  // take four stages to meet their words at the cut. The read start enters
  // at stage 3 from the broadcast register itself.
  logic [1:0]  lane_stage [2:5];
  logic [1:0]  ebin_stage [2:5];
  logic [27:0] pos_stage  [2:5];
  logic        run_stage  [2:5];
  logic        read_stage [2:5];
  logic        first_stage [3:5];

  always_ff @(posedge clk) begin
    pos_stage[2] <= pos_in;
    pos_stage[3] <= pos_stage[2];
    pos_stage[4] <= pos_stage[3];
    pos_stage[5] <= pos_stage[4];
    ebin_stage[2] <= ebin_in;
    ebin_stage[3] <= ebin_stage[2];
    ebin_stage[4] <= ebin_stage[3];
    ebin_stage[5] <= ebin_stage[4];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 2; s <= 5; s++) begin
        lane_stage[s] <= 2'b00;
        run_stage[s] <= 1'b0;
        read_stage[s] <= 1'b0;
      end
      for (int s = 3; s <= 5; s++) begin
        first_stage[s] <= 1'b0;
      end
    end else begin
      lane_stage[2] <= lane_in;
      lane_stage[3] <= abort ? 2'b00 : lane_stage[2];
      lane_stage[4] <= abort_older ? 2'b00 : lane_stage[3];
      lane_stage[5] <= lane_stage[4];
      run_stage[2] <= run_pin;
      run_stage[3] <= run_stage[2];
      run_stage[4] <= run_stage[3];
      run_stage[5] <= run_stage[4];
      read_stage[2] <= frame_reads;
      read_stage[3] <= read_stage[2];
      read_stage[4] <= read_stage[3];
      read_stage[5] <= read_stage[4];
      first_stage[3] <= read_first;
      first_stage[4] <= first_stage[3];
      first_stage[5] <= first_stage[4];
    end
  end

  // CUT BROADCAST
  logic [1:0] lane_result;
  logic [1:0] ebin_result;

  always_ff @(posedge clk) begin
    bc_pos <= pos_stage[5];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_cut_first <= 1'b0;
      bc_cut_lane <= 2'b00;
      lane_result <= 2'b00;
    end else begin
      bc_cut_first <= first_stage[5];
      bc_cut_lane <= read_stage[5] ? lane_stage[5] : 2'b00;
      lane_result <= run_stage[5] ? lane_stage[5] : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    ebin_result <= ebin_stage[5];
  end

  // RESULT LANES TO THE LOOKUP
  logic [1:0] lane_cut;
  logic [1:0] ebin_cut;
  logic [1:0] ebin_window;
  logic [1:0] ebin_merged;
  logic [1:0] ebin_peaks;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_cut <= 2'b00;
      lane_window <= 2'b00;
      lane_merged <= 2'b00;
      lane_peaks <= 2'b00;
      lane_lookup <= 2'b00;
    end else begin
      lane_cut <= lane_result;
      lane_window <= lane_cut;
      lane_merged <= lane_window;
      lane_peaks <= lane_merged;
      lane_lookup <= lane_peaks;
    end
  end

  always_ff @(posedge clk) begin
    ebin_cut <= ebin_result;
    ebin_window <= ebin_cut;
    ebin_merged <= ebin_window;
    ebin_peaks <= ebin_merged;
    ebin_lookup <= ebin_peaks;
  end

  // Any result still on its way to the tables
  assign busy = (run_pin && lane_in != 2'b00)
             || (run_stage[2] && lane_stage[2] != 2'b00)
             || (run_stage[3] && lane_stage[3] != 2'b00)
             || (run_stage[4] && lane_stage[4] != 2'b00)
             || (run_stage[5] && lane_stage[5] != 2'b00)
             || |{lane_result, lane_cut, lane_window, lane_merged, lane_peaks, lane_lookup};

  // COUNTS FOR THE STATUS REGISTERS
  logic [1:0] miss_lanes;
  logic [1:0] abort_newer;
  logic [1:0] abort_older_lanes;

  assign miss_lanes = frame_range ? 2'b00 : lane_in;
  assign abort_newer = abort ? lane_stage[2] : 2'b00;
  assign abort_older_lanes = abort_older ? lane_stage[3] : 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_miss_add <= 2'd0;
      frame_abort_add <= 3'd0;
    end else begin
      range_miss_add <= {1'b0, miss_lanes[0]} + {1'b0, miss_lanes[1]};
      frame_abort_add <= {2'b00, abort_newer[0]} + {2'b00, abort_newer[1]}
                       + {2'b00, abort_older_lanes[0]} + {2'b00, abort_older_lanes[1]};
    end
  end

endmodule
