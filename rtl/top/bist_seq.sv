// March C- sequencer for the ring-buffer SRAMs and both tables.
module bist_seq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  output logic       busy,
  output logic       done,
  output logic       finish,
  output logic       bist_en,
  output logic       bist_we,
  output logic       bist_re,
  output logic [8:0] bist_addr,
  output logic       bist_data,
  output logic       bist_clear
);

  // Idle cycles around each change of bist_en. The lead-in also lets the strip
  // writes already in the sectors drain, and the exit covers every collar's
  // own register and guard before the written count may run again.
  localparam logic [3:0] LEAD_CYCLES = 4'd8;
  localparam logic [3:0] GUARD_CYCLES = 4'd4;
  localparam logic [3:0] EXIT_CYCLES = 4'd8;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    LEAD,
    ENTER,
    MARCH,
    TAIL,
    EXIT
  } state_t;

  state_t     state;
  logic [3:0] wait_count;
  logic [2:0] element;      // {up w0} {up r0,w1} {up r1,w0} {down r0,w1} {down r1,w0} {up r0}
  logic       second_op;
  logic [8:0] address;

  // MARCH ELEMENT DECODE
  logic single_op;
  logic descending;
  logic op_read;
  logic op_value;
  logic last_op;
  logic last_address;
  logic next_descending;

  assign single_op = element == 3'd0 || element == LAST_ELEMENT;
  assign descending = element == 3'd3 || element == 3'd4;
  assign next_descending = element == 3'd2 || element == 3'd3;
  assign op_read = element != 3'd0 && !second_op;

  // Elements 1 to 4 read the old background and write its inverse
  assign op_value = element == 3'd0 ? 1'b0 : (op_read ? !element[0] : element[0]);
  assign last_op = single_op || second_op;
  assign last_address = descending ? address == 9'd0 : address == 9'd511;

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= 4'd0;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= 9'd0;
      busy <= 1'b0;
      done <= 1'b0;
      finish <= 1'b0;
    end else begin
      finish <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= LEAD;
            wait_count <= LEAD_CYCLES;
            busy <= 1'b1;
            done <= 1'b0;
          end
        end
        LEAD: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == 4'd1) begin
            state <= ENTER;
            wait_count <= GUARD_CYCLES;
          end
        end
        ENTER: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == 4'd1) begin
            state <= MARCH;
            element <= 3'd0;
            second_op <= 1'b0;
            address <= 9'd0;
          end
        end
        MARCH: begin
          if (!last_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 9'd1 : address + 9'd1;
            end else if (element != LAST_ELEMENT) begin
              element <= element + 3'd1;
              address <= next_descending ? 9'd511 : 9'd0;
            end else begin
              state <= TAIL;
              wait_count <= GUARD_CYCLES;
            end
          end
        end
        TAIL: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == 4'd1) begin
            state <= EXIT;
            wait_count <= EXIT_CYCLES;
          end
        end
        EXIT: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == 4'd2) begin
            finish <= 1'b1;
          end
          if (wait_count == 4'd1) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // COMMAND REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_we <= 1'b0;
      bist_re <= 1'b0;
      bist_addr <= 9'd0;
      bist_data <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_en <= state == ENTER || state == MARCH || state == TAIL;
      bist_we <= state == MARCH && !op_read;
      bist_re <= state == MARCH && op_read;
      bist_addr <= state == MARCH ? address : 9'd0;
      bist_data <= state == MARCH && op_value;
      bist_clear <= state == IDLE && start;
    end
  end

endmodule
