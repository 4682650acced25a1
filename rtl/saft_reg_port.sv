// Register port front end

module saft_reg_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_port,
  input  logic        scan_en,
  input  logic        core_reset_seen,

  // Host side
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Core side
  output logic        access_req,
  output logic        access_write,
  output logic [9:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_ack,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } state_t;

  state_t state;
  logic   ack_seen;
  logic   ack_held;
  logic   capture;
  logic   complete;

  saft_sync #(
    .STAGES (2)
  ) u_ack_sync (
    .clk (clk),
    .rst (rst),
    .d   (access_ack),
    .q   (ack_seen)
  );

  // Take a request only once the previous acknowledge has gone
  assign capture = state == IDLE && reg_req && !ack_seen && !ack_held && !core_reset_seen && !rst;

  // An acknowledge seen while the core is in reset is ignored, and the core repeats the access.
  assign complete = state == WAIT && ack_seen && !core_reset_seen && !rst;

  // Held request
  // These flops have no reset and load only on a new access, because the core samples them while
  // a reset of either domain may be under way.
  logic hold_clk;

  saft_clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    access_write <= reg_write;
    access_addr <= reg_addr;
    access_wdata <= reg_wdata;
  end

  // Read data
  logic rdata_clk;

  saft_clock_gate u_gate_rdata (
    .clk         (clk),
    .enable      (complete && !access_write),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= access_rdata;
  end

  // Handshake state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      access_req <= 1'b0;
      ack_held <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (capture) begin
            state <= WAIT;
            access_req <= 1'b1;
          end
        end

        WAIT: begin
          if (complete) begin
            state <= DONE;
            access_req <= 1'b0;
            ack_held <= 1'b1;
          end
        end

        DONE: begin
          if (!reg_req) begin
            state <= IDLE;
            ack_held <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The synchronized reset forces the acknowledge low from the edge at which it asserts.
  assign reg_ack = ack_held && !rst_port;

endmodule
