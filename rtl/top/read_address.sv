// First read address of a cluster frame from its registered crossing tag.
// It is kept as a module of its own, so that synthesis maps it for its own
// critical path: flattened, this path was mapped no faster than the longest
// one of the whole top.
(* keep_hierarchy *)
module read_address (
  input  logic [7:0]        tag,
  input  logic [7:0]        crossing,
  input  logic signed [9:0] lag,
  input  logic [8:0]        read_base_0,
  input  logic [8:0]        read_base_1,
  output logic [8:0]        first_address
);
  logic       tag_ahead;
  logic       below_lag;
  logic       wrap_direct;
  logic       wrap_ahead;
  logic       slot_wrapped;
  logic [8:0] candidate_0;
  logic [8:0] candidate_1;

  // Tag above the crossing number means the lateness wrapped through 256
  assign tag_ahead = tag > crossing;

  // The slot wraps for a tag below the lag, or below the lag plus 256 (in
  // ten signed bits) once the lateness has wrapped. With the tag in 0..255
  // both come from one eight-bit compare with the lag's low byte, chosen by
  // the lag's range, which the register alone gives.
  assign below_lag = tag < lag[7:0];
  assign wrap_direct = lag > 10'sd255 || (lag > 10'sd0 && below_lag);
  assign wrap_ahead = (lag >= 10'sd0 && lag <= 10'sd255)
                   || (lag >= -10'sd256 && lag < 10'sd0 && below_lag);
  assign slot_wrapped = tag_ahead ? wrap_ahead : wrap_direct;

  assign candidate_0 = read_base_0 + {1'b0, tag} + {tag, 1'b0};
  assign candidate_1 = read_base_1 + {1'b0, tag} + {tag, 1'b0};
  assign first_address = (slot_wrapped ? candidate_1 : candidate_0) ^ {tag_ahead, 8'd0};
endmodule
