// Register file

module saft_regs
  import saft_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,
  input  logic                                 reg_reset_seen,

  // Access from the register port
  input  logic                                 access_req,
  input  logic                                 access_write,
  input  logic [9:0]                           access_addr,
  input  logic [31:0]                          access_wdata,
  output logic                                 access_ack,
  output logic [31:0]                          access_rdata,

  // Host port of the tables
  output logic                                 tbl_enable,
  output logic                                 tbl_write,
  output logic                                 tbl_select,
  output logic [7:0]                           tbl_addr,
  output logic [31:0]                          tbl_wdata,
  input  logic [TABLES-1:0][31:0]              tbl_rdata,

  // Configuration
  output logic [LINE_BITS-1:0]                 n_lines,
  output logic [15:0]                          t0,
  output logic [15:0]                          step,
  output logic [3:0]                           shift,
  output logic [1:0]                           delay_set,
  output logic [CLASSES-1:0][WEIGHT_BITS-1:0]  weight,

  // Engine control and status
  output logic                                 start_volume,
  output logic                                 abort_volume,
  input  logic                                 busy,
  input  logic                                 volume_done,
  input  logic                                 held_event
);

  localparam logic [8:0] ADDR_CTRL = 9'h000;
  localparam logic [8:0] ADDR_STATUS = 9'h001;
  localparam logic [8:0] ADDR_N = 9'h002;
  localparam logic [8:0] ADDR_T0 = 9'h003;
  localparam logic [8:0] ADDR_STEP = 9'h004;
  localparam logic [8:0] ADDR_SHIFT = 9'h005;
  localparam logic [8:0] ADDR_SET = 9'h006;
  localparam logic [8:0] ADDR_WEIGHT = 9'h007;
  localparam logic [8:0] ADDR_LAST = 9'h00D;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    TABLE_ISSUE,
    TABLE_READ
  } state_t;

  state_t state;
  logic   req_seen;

  saft_sync #(
    .STAGES (2)
  ) u_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (access_req),
    .q   (req_seen)
  );

  // Access decode
  logic       accept;
  logic       is_table;
  logic       table_present;
  logic [8:0] offset;
  logic       config_write;
  logic       dropped;

  assign accept = state == ACCESS_IDLE && req_seen && !access_ack && !reg_reset_seen && !rst;
  assign is_table = !access_addr[9];
  assign offset = access_addr[8:0];
  assign table_present = TABLES > 1 || !access_addr[8];

  // Configuration and tables may change only while the engine is idle
  assign config_write = accept && access_write && !is_table && offset >= ADDR_N
                     && offset <= ADDR_LAST;
  assign dropped = accept && access_write && busy && (is_table || config_write);

  // Write strobes
  logic write_ok;
  logic write_n;
  logic write_t0;
  logic write_step;
  logic write_ctrl;
  logic write_status;

  assign write_ok = accept && access_write && !is_table && !busy;
  assign write_n = write_ok && offset == ADDR_N;
  assign write_t0 = write_ok && offset == ADDR_T0;
  assign write_step = write_ok && offset == ADDR_STEP;
  assign write_ctrl = accept && access_write && !is_table && offset == ADDR_CTRL;
  assign write_status = accept && access_write && !is_table && offset == ADDR_STATUS;

  // Line count
  logic n_clk;

  saft_clock_gate u_gate_n (
    .clk         (clk),
    .enable      (write_n || rst),
    .test_enable (scan_en),
    .gated_clk   (n_clk)
  );

  always_ff @(posedge n_clk) begin
    if (rst) begin
      n_lines <= '0;
    end else begin
      n_lines <= access_wdata[LINE_BITS-1:0];
    end
  end

  // On-axis time and step
  logic t0_clk;
  logic step_clk;

  saft_clock_gate u_gate_t0 (
    .clk         (clk),
    .enable      (write_t0 || rst),
    .test_enable (scan_en),
    .gated_clk   (t0_clk)
  );

  always_ff @(posedge t0_clk) begin
    if (rst) begin
      t0 <= '0;
    end else begin
      t0 <= access_wdata[15:0];
    end
  end

  saft_clock_gate u_gate_step (
    .clk         (clk),
    .enable      (write_step || rst),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (rst) begin
      step <= '0;
    end else begin
      step <= access_wdata[15:0];
    end
  end

  // Shift and delay set
  always_ff @(posedge clk) begin
    if (rst) begin
      shift <= '0;
      delay_set <= '0;
    end else begin
      if (write_ok && offset == ADDR_SHIFT) begin
        shift <= access_wdata[3:0];
      end
      if (write_ok && offset == ADDR_SET) begin
        delay_set <= access_wdata[1:0];
      end
    end
  end

  // Weights
  for (genvar c = 0; c < CLASSES; c++) begin : g_weight
    logic [WEIGHT_BITS-1:0] value;
    logic                   weight_clk;

    saft_clock_gate u_gate_weight (
      .clk         (clk),
      .enable      ((write_ok && offset == ADDR_WEIGHT + 9'(c)) || rst),
      .test_enable (scan_en),
      .gated_clk   (weight_clk)
    );

    always_ff @(posedge weight_clk) begin
      if (rst) begin
        value <= '0;
      end else begin
        value <= access_wdata[WEIGHT_BITS-1:0];
      end
    end

    assign weight[c] = value;
  end

  // Control pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      start_volume <= 1'b0;
      abort_volume <= 1'b0;
    end else begin
      start_volume <= write_ctrl && access_wdata[0] && !access_wdata[1];
      abort_volume <= write_ctrl && access_wdata[1];
    end
  end

  // Sticky flags, where a new event wins over a clear in the same cycle
  logic done_flag;
  logic dropped_flag;
  logic held_flag;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_flag <= 1'b0;
      dropped_flag <= 1'b0;
      held_flag <= 1'b0;
    end else begin
      done_flag <= volume_done || (done_flag && !(write_status && access_wdata[1]));
      dropped_flag <= dropped || (dropped_flag && !(write_status && access_wdata[2]));
      held_flag <= held_event || (held_flag && !(write_status && access_wdata[3]));
    end
  end

  // Register read data
  logic [31:0] register_data;

  always_comb begin
    register_data = '0;
    case (offset)
      ADDR_STATUS: register_data = {28'b0, held_flag, dropped_flag, done_flag, busy};
      ADDR_N:      register_data = 32'(n_lines);
      ADDR_T0:     register_data = 32'(t0);
      ADDR_STEP:   register_data = 32'(step);
      ADDR_SHIFT:  register_data = 32'(shift);
      ADDR_SET:    register_data = 32'(delay_set);
      default: begin
        for (int c = 0; c < CLASSES; c++) begin
          if (offset == ADDR_WEIGHT + 9'(c)) begin
            register_data = 32'(weight[c]);
          end
        end
      end
    endcase
  end

  // Table access
  logic table_clk;
  logic table_access;

  assign table_access = accept && is_table && !dropped;

  saft_clock_gate u_gate_table (
    .clk         (clk),
    .enable      (table_access),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    tbl_write <= access_write;
    tbl_select <= access_addr[8];
    tbl_addr <= access_addr[7:0];
    tbl_wdata <= access_wdata;
  end

  // Access sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ACCESS_IDLE;
      access_ack <= 1'b0;
      tbl_enable <= 1'b0;
    end else begin
      tbl_enable <= 1'b0;
      if (!req_seen) begin
        access_ack <= 1'b0;
      end

      case (state)
        ACCESS_IDLE: begin
          if (table_access) begin
            state <= TABLE_ISSUE;
            tbl_enable <= table_present;
          end else if (accept) begin
            access_ack <= 1'b1;
          end
        end

        TABLE_ISSUE: begin
          state <= TABLE_READ;
        end

        TABLE_READ: begin
          state <= ACCESS_IDLE;
          access_ack <= 1'b1;
        end

        default: begin
          state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // Read data held for the register port
  // These flops have no reset and load only on a read, because the register port samples them
  // while the acknowledge is high, whatever the core's reset does.
  logic        load_register;
  logic        load_table;
  logic [31:0] table_data;
  logic [31:0] rdata_next;
  logic        rdata_clk;

  assign load_register = accept && !access_write && !is_table;
  assign load_table = state == TABLE_READ && !tbl_write && !rst;
  assign table_data = table_present ? tbl_rdata[tbl_select] : '0;
  assign rdata_next = load_table ? table_data : register_data;

  saft_clock_gate u_gate_rdata (
    .clk         (clk),
    .enable      (load_register || load_table),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    access_rdata <= rdata_next;
  end

endmodule
