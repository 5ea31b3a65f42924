// Four-phase request and acknowledge between the ring and core clock domains.
module reg_bridge (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_start,
  input  logic        ring_write,
  input  logic [15:0] ring_addr,
  input  logic [15:0] ring_wdata,
  output logic        ring_done,
  output logic [15:0] ring_rdata,
  output logic [1:0]  ring_status,

  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        regs_busy,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [15:0] access_wdata,
  input  logic        access_done,
  input  logic [15:0] access_rdata,
  input  logic [1:0]  access_status
);

  localparam logic [1:0] STATUS_CORE_RESET = 2'b10;

  typedef enum logic [1:0] {
    RING_IDLE,
    RING_LOAD,
    RING_WAIT,
    RING_REFUSE
  } ring_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_PENDING,
    CORE_HOLD,
    CORE_ACK
  } core_state_t;

  logic        core_ready;        // ring domain, core out of reset
  logic        ring_ready;        // core domain, ring out of reset
  ring_state_t ring_state;
  logic        request;
  logic        ack_ring;
  logic        held_write;
  logic [15:0] held_addr;
  logic [15:0] held_wdata;
  core_state_t core_state;
  logic        request_core;
  logic        answer_ack;
  logic [15:0] answer_rdata;
  logic [1:0]  answer_status;

  // RESETS ACROSS THE BRIDGE
  // Each side takes the other side's reset as a level through a two-stage
  // synchroniser of its own clock, for its assertion as for its release, and
  // no flop of one side is cleared by the other side's reset.
  sync2 u_core_to_ring (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_rst_n),
    .q     (core_ready)
  );

  sync2 u_ring_to_core (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (ring_rst_n),
    .q     (ring_ready)
  );

  // RING SIDE
  sync2 u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (answer_ack),
    .q     (ack_ring)
  );

  // Held for the whole handshake, so they need no reset
  always_ff @(posedge ring_clk) begin
    if (ring_state == RING_IDLE && ring_start) begin
      held_write <= ring_write;
      held_addr <= ring_addr;
      held_wdata <= ring_wdata;
    end
    if (ring_state == RING_WAIT && ack_ring) begin
      ring_rdata <= answer_rdata;
    end
  end

  // The request is 1 only in RING_WAIT. A core reset seen by the ring side
  // drops it at the next edge, and the access is refused.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_state <= RING_IDLE;
      request <= 1'b0;
      ring_done <= 1'b0;
      ring_status <= 2'b00;
    end else begin
      ring_done <= 1'b0;
      request <= 1'b0;
      case (ring_state)
        RING_IDLE: begin
          if (ring_start && core_ready) begin
            ring_state <= RING_LOAD;
          end else if (ring_start) begin
            ring_state <= RING_REFUSE;
          end
        end
        RING_LOAD: begin
          if (!core_ready) begin
            ring_state <= RING_REFUSE;
          end else if (!ack_ring) begin
            request <= 1'b1;
            ring_state <= RING_WAIT;
          end
        end
        RING_WAIT: begin
          if (!core_ready) begin
            ring_state <= RING_REFUSE;
          end else if (ack_ring) begin
            ring_done <= 1'b1;
            ring_status <= answer_status;
            ring_state <= RING_IDLE;
          end else begin
            request <= 1'b1;
          end
        end
        RING_REFUSE: begin
          ring_done <= 1'b1;
          ring_status <= STATUS_CORE_RESET;
          ring_state <= RING_IDLE;
        end
        default: begin
          ring_state <= RING_IDLE;
        end
      endcase
    end
  end

  // CORE SIDE
  sync2 u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_core)
  );

  assign access_write = held_write;
  assign access_addr = held_addr;
  assign access_wdata = held_wdata;

  always_ff @(posedge clk) begin
    if (core_state == CORE_PENDING && access_done) begin
      answer_rdata <= access_rdata;
      answer_status <= access_status;
    end
  end

  // The answer is held one cycle before the acknowledge rises. Only the core
  // reset clears this side; a ring reset, once synchronised, ends the
  // handshake at a clock edge, and an access already issued stays performed.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      access_valid <= 1'b0;
      answer_ack <= 1'b0;
    end else if (!ring_ready) begin
      core_state <= CORE_IDLE;
      access_valid <= 1'b0;
      answer_ack <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_core && !regs_busy) begin
            access_valid <= 1'b1;
            core_state <= CORE_PENDING;
          end
        end
        CORE_PENDING: begin
          if (access_done) begin
            core_state <= CORE_HOLD;
          end
        end
        CORE_HOLD: begin
          answer_ack <= 1'b1;
          core_state <= CORE_ACK;
        end
        CORE_ACK: begin
          if (!request_core) begin
            answer_ack <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

endmodule
