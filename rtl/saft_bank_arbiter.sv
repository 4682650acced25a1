// Row port arbiter

module saft_bank_arbiter
  import saft_pkg::*;
#(
  parameter int COUNT = 1,
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic rst,
  input  logic clear,
  input  logic [COUNT-1:0] request_next,
  input  logic [COUNT-1:0][WIDTH-1:0] payload,
  output logic [COUNT-1:0] grant,
  output logic [PORTS-1:0] port_valid,
  output logic [PORTS-1:0][ROW_INDEX_BITS-1:0] port_index,
  output logic [PORTS-1:0][WIDTH-1:0] port_payload
);

  logic [COUNT-1:0] grant_first;
  logic [COUNT-1:0] grant_last;

  // The grants are chosen from the next state of the request flops and registered beside them,
  // so only the one-hot selects below lie between the flops and the macro address pins.
  if (COUNT == 1) begin : g_single
    always_ff @(posedge clk) begin
      if (rst || clear) begin
        grant_first <= '0;
      end else begin
        grant_first <= request_next;
      end
    end

    assign grant_last = '0;
    assign port_valid[0] = grant_first[0];
    assign port_valid[1] = 1'b0;
  end else begin : g_round_robin
    logic [COUNT-1:0] upper;
    logic [COUNT-1:0] upper_next;
    logic [COUNT-1:0] request_upper;
    logic [COUNT-1:0] request_lower;
    logic [COUNT-1:0] first_upper;
    logic [COUNT-1:0] first_any;
    logic [COUNT-1:0] last_lower;
    logic [COUNT-1:0] last_any;
    logic [COUNT-1:0] choose_first;
    logic [COUNT-1:0] choose_last;
    logic [PORTS-1:0] valid;

    // Split the requests at the round-robin pointer
    assign request_upper = request_next & upper;
    assign request_lower = request_next & ~upper;

    // Search upward from the pointer for port 0
    always_comb begin
      logic seen_upper;
      logic seen_any;
      seen_upper = 1'b0;
      seen_any = 1'b0;
      for (int index = 0; index < COUNT; index++) begin
        first_upper[index] = request_upper[index] && !seen_upper;
        first_any[index] = request_next[index] && !seen_any;
        seen_upper = seen_upper || request_upper[index];
        seen_any = seen_any || request_next[index];
      end
    end

    // Search downward from below the pointer for port 1
    always_comb begin
      logic seen_lower;
      logic seen_any;
      seen_lower = 1'b0;
      seen_any = 1'b0;
      for (int index = COUNT - 1; index >= 0; index--) begin
        last_lower[index] = request_lower[index] && !seen_lower;
        last_any[index] = request_next[index] && !seen_any;
        seen_lower = seen_lower || request_lower[index];
        seen_any = seen_any || request_next[index];
      end
    end

    assign choose_first = (|request_upper) ? first_upper : first_any;
    assign choose_last = (|request_lower) ? last_lower : last_any;

    // Move the pointer past the port 0 grant
    always_comb begin
      logic passed;
      passed = 1'b0;
      for (int index = 0; index < COUNT; index++) begin
        upper_next[index] = passed;
        passed = passed || choose_first[index];
      end
    end

    // Register the grants and the pointer. Both searches end on the same stream when it is the
    // only request, and port 1 then stays idle.
    always_ff @(posedge clk) begin
      if (rst || clear) begin
        upper <= '1;
        grant_first <= '0;
        grant_last <= '0;
        valid <= '0;
      end else begin
        grant_first <= choose_first;
        grant_last <= choose_last;
        valid[0] <= |request_next;
        valid[1] <= |(choose_last & ~choose_first);
        if (|request_next) begin
          upper <= upper_next;
        end
      end
    end

    assign port_valid = valid;
  end

  assign grant = grant_first | grant_last;

  // Select the granted payloads
  always_comb begin
    port_payload = '0;
    port_index = '0;
    for (int index = 0; index < COUNT; index++) begin
      port_payload[0] = port_payload[0] | (payload[index] & {WIDTH{grant_first[index]}});
      port_payload[1] = port_payload[1] | (payload[index] & {WIDTH{grant_last[index]}});
      port_index[0] = port_index[0] | (ROW_INDEX_BITS'(index) & {ROW_INDEX_BITS{grant_first[index]}});
      port_index[1] = port_index[1] | (ROW_INDEX_BITS'(index) & {ROW_INDEX_BITS{grant_last[index]}});
    end
  end

endmodule
