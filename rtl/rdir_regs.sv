// Configuration, status and error-count registers, and the macro sweep after reset.
module rdir_regs #(
  parameter int PWT_ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [17:0] access_write_data,
  output logic [31:0] read_data,

  output logic        sweep_active,
  output logic [7:0]  sweep_addr,
  output logic        init_done,

  output logic [5:0]  slice_id,
  output logic        repl_en,

  output logic        dir_inject_arm,
  input  logic        dir_inject_done,
  output logic        rtb_inject_arm,
  input  logic        rtb_inject_done,
  output logic        inject_double,
  output logic [5:0]  inject_bit_a,
  output logic [5:0]  inject_bit_b,
  output logic [2:0]  inject_way,

  output logic        poison_req,
  output logic [8:0]  poison_set,
  output logic [2:0]  poison_way,
  input  logic        poison_done,

  input  logic [3:0]  ecc_single_count,
  input  logic [3:0]  ecc_double_count,
  input  logic        ecc_log_valid,
  input  logic [8:0]  ecc_log_set,
  input  logic [2:0]  ecc_log_way,
  input  logic        ecc_log_double,
  input  logic        ack_drop,
  input  logic [1:0]  rtb_parity_errors
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_ECC_SINGLE_COUNT = 8'h03;
  localparam logic [7:0] ADDR_ECC_DOUBLE_COUNT = 8'h04;
  localparam logic [7:0] ADDR_ECC_LOG = 8'h05;
  localparam logic [7:0] ADDR_ACK_DROP_COUNT = 8'h06;
  localparam logic [7:0] ADDR_RTB_PARITY_COUNT = 8'h07;
  localparam logic [7:0] ADDR_INJECT = 8'h08;
  localparam logic [7:0] ADDR_POISON_CLEAR = 8'h09;
  localparam logic [7:0] REVISION = 8'h01;

  // MACRO SWEEP
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b0;
      sweep_addr <= 8'd0;
      init_done <= 1'b0;
    end else if (sweep_active) begin
      sweep_addr <= sweep_addr + 8'd1;
      if (sweep_addr == 8'hff) begin
        sweep_active <= 1'b0;
        init_done <= 1'b1;
      end
    end else if (~init_done) begin
      sweep_active <= 1'b1;
    end
  end

  // WRITE DECODE
  logic write;
  logic write_control;
  logic write_status;
  logic write_inject;
  logic write_poison;

  assign write = access_valid & access_write;
  assign write_control = write & (access_address == ADDR_CONTROL);
  assign write_status = write & (access_address == ADDR_STATUS);
  assign write_inject = write & (access_address == ADDR_INJECT);
  assign write_poison = write & (access_address == ADDR_POISON_CLEAR);

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      slice_id <= 6'd0;
      repl_en <= 1'b0;
    end else if (write_control) begin
      slice_id <= access_write_data[5:0];
      repl_en <= access_write_data[8];
    end
  end

  // STATUS
  // An event in the cycle of a clearing write leaves its bit set.
  logic ecc_single_seen;
  logic ecc_double_seen;
  logic ack_dropped_seen;
  logic rtb_parity_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      ecc_single_seen <= 1'b0;
      ecc_double_seen <= 1'b0;
      ack_dropped_seen <= 1'b0;
      rtb_parity_seen <= 1'b0;
    end else begin
      ecc_single_seen <= (ecc_single_count != 4'd0) | (ecc_single_seen & ~(write_status & access_write_data[1]));
      ecc_double_seen <= (ecc_double_count != 4'd0) | (ecc_double_seen & ~(write_status & access_write_data[2]));
      ack_dropped_seen <= ack_drop | (ack_dropped_seen & ~(write_status & access_write_data[4]));
      rtb_parity_seen <= (rtb_parity_errors != 2'd0) | (rtb_parity_seen & ~(write_status & access_write_data[5]));
    end
  end

  // ERROR COUNTERS
  // A clearing write restarts the count from the events of its own cycle.
  logic [15:0] ecc_single_total;
  logic [15:0] ecc_double_total;
  logic [15:0] ack_drop_total;
  logic [15:0] rtb_parity_total;
  logic [3:0]  counter_event [4];
  logic [15:0] counter_value [4];
  logic [16:0] counter_sum [4];
  logic [15:0] counter_next [4];
  logic [3:0]  counter_clear;

  assign counter_event[0] = ecc_single_count;
  assign counter_event[1] = ecc_double_count;
  assign counter_event[2] = {3'd0, ack_drop};
  assign counter_event[3] = {2'd0, rtb_parity_errors};
  assign counter_value[0] = ecc_single_total;
  assign counter_value[1] = ecc_double_total;
  assign counter_value[2] = ack_drop_total;
  assign counter_value[3] = rtb_parity_total;
  assign counter_clear[0] = write & (access_address == ADDR_ECC_SINGLE_COUNT);
  assign counter_clear[1] = write & (access_address == ADDR_ECC_DOUBLE_COUNT);
  assign counter_clear[2] = write & (access_address == ADDR_ACK_DROP_COUNT);
  assign counter_clear[3] = write & (access_address == ADDR_RTB_PARITY_COUNT);

  for (genvar i = 0; i < 4; i++) begin : g_counter
    assign counter_sum[i] = {1'b0, counter_value[i]} + {13'd0, counter_event[i]};
    assign counter_next[i] = counter_clear[i] ? {12'd0, counter_event[i]} : (counter_sum[i][16] ? 16'hffff : counter_sum[i][15:0]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ecc_single_total <= 16'd0;
      ecc_double_total <= 16'd0;
      ack_drop_total <= 16'd0;
      rtb_parity_total <= 16'd0;
    end else begin
      ecc_single_total <= counter_next[0];
      ecc_double_total <= counter_next[1];
      ack_drop_total <= counter_next[2];
      rtb_parity_total <= counter_next[3];
    end
  end

  // ERROR LOG
  logic        log_valid;
  logic [8:0]  log_set;
  logic [2:0]  log_way;
  logic        log_double;

  always_ff @(posedge clk) begin
    if (rst) begin
      log_valid <= 1'b0;
      log_set <= 9'd0;
      log_way <= 3'd0;
      log_double <= 1'b0;
    end else if (ecc_log_valid) begin
      log_valid <= 1'b1;
      log_set <= ecc_log_set;
      log_way <= ecc_log_way;
      log_double <= ecc_log_double;
    end else if (write & (access_address == ADDR_ECC_LOG)) begin
      log_valid <= 1'b0;
      log_set <= 9'd0;
      log_way <= 3'd0;
      log_double <= 1'b0;
    end
  end

  // INJECT
  // ARM goes to the directory or to the replica tag bank, as RTB selects. A done pulse reports a
  // decision taken one cycle earlier, from the fields of that cycle, so the pulse in the cycle after
  // an INJECT write reports the old arming and leaves the new ARM set.
  logic inject_arm;
  logic inject_rtb;
  logic inject_written;

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_written <= 1'b0;
    end else begin
      inject_written <= write_inject;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_arm <= 1'b0;
      inject_double <= 1'b0;
      inject_bit_a <= 6'd0;
      inject_bit_b <= 6'd0;
      inject_way <= 3'd0;
      inject_rtb <= 1'b0;
    end else if (write_inject) begin
      inject_arm <= access_write_data[0];
      inject_double <= access_write_data[1];
      inject_bit_a <= access_write_data[7:2];
      inject_bit_b <= access_write_data[13:8];
      inject_way <= access_write_data[16:14];
      inject_rtb <= access_write_data[17];
    end else if ((dir_inject_done | rtb_inject_done) & ~inject_written) begin
      inject_arm <= 1'b0;
    end
  end

  assign dir_inject_arm = inject_arm & ~inject_rtb;
  assign rtb_inject_arm = inject_arm & inject_rtb;

  // POISON CLEAR
  always_ff @(posedge clk) begin
    if (rst) begin
      poison_req <= 1'b0;
      poison_set <= 9'd0;
      poison_way <= 3'd0;
    end else if (poison_req) begin
      if (poison_done) begin
        poison_req <= 1'b0;
      end
    end else if (write_poison) begin
      poison_req <= 1'b1;
      poison_set <= access_write_data[8:0];
      poison_way <= access_write_data[11:9];
    end
  end

  // READ MUX
  always_comb begin
    case (access_address)
      ADDR_ID: read_data = {16'd0, REVISION, 8'(PWT_ENTRIES)};
      ADDR_CONTROL: read_data = {23'd0, repl_en, 2'd0, slice_id};
      ADDR_STATUS: read_data = {26'd0, rtb_parity_seen, ack_dropped_seen, poison_req, ecc_double_seen, ecc_single_seen, init_done};
      ADDR_ECC_SINGLE_COUNT: read_data = {16'd0, ecc_single_total};
      ADDR_ECC_DOUBLE_COUNT: read_data = {16'd0, ecc_double_total};
      ADDR_ECC_LOG: read_data = {log_valid, 18'd0, log_double, log_way, log_set};
      ADDR_ACK_DROP_COUNT: read_data = {16'd0, ack_drop_total};
      ADDR_RTB_PARITY_COUNT: read_data = {16'd0, rtb_parity_total};
      ADDR_INJECT: read_data = {14'd0, inject_rtb, inject_way, inject_bit_b, inject_bit_a, inject_double, inject_arm};
      ADDR_POISON_CLEAR: read_data = {poison_req, 19'd0, poison_way, poison_set};
      default: read_data = 32'd0;
    endcase
  end

endmodule
