// Register ring frame receiver and sender with hop-count addressing.
module reg_ring (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_di,
  output logic        ring_do,
  output logic        access_start,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [15:0] access_wdata,
  input  logic        access_done,
  input  logic [15:0] access_rdata,
  input  logic [1:0]  access_status
);

  // Frame after the start bit: hop[42:35] wr[34] addr[33:18] data[17:2] status[1:0]
  localparam int FRAME_BITS = 43;

  typedef enum logic [2:0] {
    IDLE,
    RECEIVE,
    DECIDE,
    ACCESS,
    SEND
  } state_t;

  state_t                state;
  logic                  data_in;
  logic [FRAME_BITS-1:0] frame;
  logic [5:0]            bit_count;

  logic [7:0] hop;

  assign hop = frame[42:35];
  assign access_write = frame[34];
  assign access_addr = frame[33:18];
  assign access_wdata = frame[17:2];

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_in <= 1'b0;
    end else begin
      data_in <= ring_di;
    end
  end

  // A start bit is taken only in IDLE, so one arriving while a frame is held is lost
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      frame <= '0;
      bit_count <= 6'd0;
      ring_do <= 1'b0;
      access_start <= 1'b0;
    end else begin
      access_start <= 1'b0;
      case (state)
        IDLE: begin
          ring_do <= 1'b0;
          if (data_in) begin
            state <= RECEIVE;
            bit_count <= 6'd0;
          end
        end
        RECEIVE: begin
          frame <= {frame[FRAME_BITS-2:0], data_in};
          bit_count <= bit_count + 6'd1;
          if (bit_count == 6'(FRAME_BITS - 1)) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (hop == 8'd0) begin
            state <= ACCESS;
            access_start <= 1'b1;
          end else begin
            frame[42:35] <= hop - 8'd1;
            state <= SEND;
            bit_count <= 6'd0;
            ring_do <= 1'b1;
          end
        end
        ACCESS: begin
          if (access_done) begin
            frame[42:35] <= 8'd255;
            frame[1:0] <= access_status;
            if (access_status == 2'b01 && !access_write) begin
              frame[17:2] <= access_rdata;
            end
            state <= SEND;
            bit_count <= 6'd0;
            ring_do <= 1'b1;
          end
        end
        SEND: begin
          ring_do <= frame[FRAME_BITS-1];
          frame <= {frame[FRAME_BITS-2:0], 1'b0};
          bit_count <= bit_count + 6'd1;
          if (bit_count == 6'(FRAME_BITS)) begin
            ring_do <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
