// Configuration target for the control registers and the two copies of the connection maps.
module psw_ctrl_regs
  import psw_pkg::*;
#(
  parameter int INTERNAL_SLOTS = 40
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          cfg_req,
  input  logic                          cfg_write,
  input  logic [15:2]                   cfg_addr,
  input  logic [31:0]                   cfg_wdata,
  output logic                          cfg_done,
  output logic [31:0]                   cfg_rdata,
  output logic                          cfg_err,

  input  logic [4:0]                    cal_slot,
  input  logic [PORTS-1:0][4:0]         read_word,
  output logic                          read_capture,

  input  logic                          hold_request,
  input  logic                          hold_granted,
  input  logic                          commit_pending,
  input  logic                          commit_armed,
  input  logic                          commit_done,
  input  logic                          eng_step_busy,
  output logic                          hold_write,
  output logic                          hold_value,
  output logic                          sw_commit_req,
  output logic [11:0]                   mf_length,

  output logic                          sw_write,
  output logic [1:0]                    sw_write_map,
  output logic [2:0]                    sw_write_port,
  output logic [5:0]                    sw_write_slot,
  output logic [4:0]                    sw_write_data,

  input  logic                          strobe_error,
  input  logic                          strobe_missing,
  input  logic                          irq_engine_fail,
  input  logic                          irq_far_end,
  input  logic                          irq_oam,
  output logic                          core_irq
);

  // REGISTER OFFSETS
  localparam logic [5:0] REG_CONTROL = 6'h00;
  localparam logic [5:0] REG_STATUS = 6'h01;
  localparam logic [5:0] REG_MF_LENGTH = 6'h02;
  localparam logic [5:0] REG_COMMIT_COUNT = 6'h03;
  localparam logic [5:0] REG_IRQ_STATUS = 6'h04;
  localparam logic [5:0] REG_IRQ_MASK = 6'h05;

  // A read that misses its slot this many cycles ends with an error.
  localparam logic [5:0] READ_TIMEOUT = 6'd39;

  logic        is_control;
  logic        is_shadow;
  logic        is_active;
  logic        slot_valid;
  logic        value_valid;
  logic        control_write_ok;
  logic        control_read_ok;
  logic        access;
  logic        map_read;
  logic        request_err;
  logic [5:0]  offset;

  logic        waiting;
  logic [5:0]  wait_count;
  logic        respond;
  logic        respond_map;
  logic        respond_err;
  logic [31:0] control_value;
  logic [31:0] response_value;

  logic [15:0] commit_count;
  logic [3:0]  irq_status;
  logic [3:0]  irq_mask;
  logic [3:0]  irq_event;
  logic [3:0]  irq_clear;
  logic        far_end;
  logic        far_end_enable;
  logic        far_end_clear;

  // ADDRESS DECODE
  assign offset = cfg_addr[7:2];
  assign is_control = cfg_addr[15:8] == 8'h01;
  assign is_shadow = (cfg_addr[15:13] == 3'b001) && (cfg_addr[12:11] != 2'b11);
  assign is_active = (cfg_addr[15:13] == 3'b010) && (cfg_addr[12:11] != 2'b11);
  assign slot_valid = offset < 6'(INTERNAL_SLOTS);
  assign value_valid = (cfg_addr[12:11] == 2'd1) || (cfg_wdata[4:0] < 5'(CAL_SLOTS));
  assign control_write_ok = (offset == REG_CONTROL) || (offset == REG_MF_LENGTH)
                            || (offset == REG_IRQ_STATUS) || (offset == REG_IRQ_MASK);
  assign control_read_ok = offset <= REG_IRQ_MASK;
  assign access = cfg_req && (is_control || is_shadow || is_active);
  assign map_read = access && !cfg_write && (is_shadow || is_active) && slot_valid;

  always_comb begin
    request_err = 1'b0;
    if (is_control) begin
      request_err = cfg_write ? !control_write_ok : !control_read_ok;
    end else if (is_shadow && cfg_write) begin
      request_err = !hold_granted || !slot_valid || !value_valid;
    end else if (is_active && cfg_write) begin
      request_err = 1'b1;
    end
  end

  // WRITE SIDE EFFECTS
  assign hold_write = access && cfg_write && is_control && (offset == REG_CONTROL);
  assign hold_value = cfg_wdata[0];
  assign sw_commit_req = hold_write && cfg_wdata[1];

  assign sw_write = access && cfg_write && is_shadow && !request_err;
  assign sw_write_map = cfg_addr[12:11];
  assign sw_write_port = cfg_addr[10:8];
  assign sw_write_slot = offset;
  assign sw_write_data = cfg_wdata[4:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      mf_length <= 12'd8;
      irq_mask <= 4'hF;
    end else if (access && cfg_write && is_control) begin
      if (offset == REG_MF_LENGTH) begin
        mf_length <= cfg_wdata[11:0];
      end
      if (offset == REG_IRQ_MASK) begin
        irq_mask <= cfg_wdata[3:0];
      end
    end
  end

  // IRQ_MASK bit 4 enables FAR_END, so that every value that software for release 1.2 writes
  // leaves it off. Its own register keeps the mask bits as they were.
  always_ff @(posedge clk) begin
    if (rst) begin
      far_end_enable <= 1'b0;
    end else if (access && cfg_write && is_control && (offset == REG_IRQ_MASK)) begin
      far_end_enable <= cfg_wdata[4];
    end
  end

  // INTERRUPTS
  // A new event in the cycle of a clear wins, so no event is lost.
  assign irq_event = {irq_oam, irq_engine_fail, strobe_missing, strobe_error};
  assign irq_clear = (access && cfg_write && is_control && (offset == REG_IRQ_STATUS))
                     ? cfg_wdata[3:0] : 4'h0;

  assign far_end_clear = access && cfg_write && is_control && (offset == REG_IRQ_STATUS) && cfg_wdata[4];

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= 4'h0;
      far_end <= 1'b0;
      core_irq <= 1'b0;
      commit_count <= 16'd0;
    end else begin
      irq_status <= irq_event | (irq_status & ~irq_clear);
      far_end <= irq_far_end || (far_end && !far_end_clear);
      core_irq <= |(irq_status & ~irq_mask) || (far_end && far_end_enable);
      if (commit_done) begin
        commit_count <= commit_count + 16'd1;
      end
    end
  end

  // MAP READ WAIT
  // Map reads are taken from the lane lookups when the calendar passes the entry's cycle.
  assign read_capture = waiting && (cal_slot == cfg_addr[7:3]);

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b0;
      wait_count <= 6'd0;
      respond <= 1'b0;
      respond_map <= 1'b0;
      respond_err <= 1'b0;
    end else begin
      respond <= 1'b0;
      if (map_read) begin
        waiting <= 1'b1;
        wait_count <= 6'd0;
      end else if (access) begin
        respond <= 1'b1;
        respond_map <= 1'b0;
        respond_err <= request_err;
      end else if (read_capture) begin
        waiting <= 1'b0;
        respond <= 1'b1;
        respond_map <= 1'b1;
        respond_err <= 1'b0;
      end else if (waiting && (wait_count == READ_TIMEOUT)) begin
        waiting <= 1'b0;
        respond <= 1'b1;
        respond_map <= 1'b0;
        respond_err <= 1'b1;
      end else if (waiting) begin
        wait_count <= wait_count + 6'd1;
      end
    end
  end

  // READ DATA
  always_comb begin
    control_value = 32'd0;
    case (offset)
      REG_CONTROL: control_value[0] = hold_request;
      REG_STATUS: begin
        control_value[0] = hold_granted;
        control_value[1] = commit_pending;
        control_value[2] = commit_armed;
        control_value[3] = eng_step_busy;
        control_value[21:16] = 6'(INTERNAL_SLOTS);
      end
      REG_MF_LENGTH: control_value[11:0] = mf_length;
      REG_COMMIT_COUNT: control_value[15:0] = commit_count;
      REG_IRQ_STATUS: control_value[4:0] = {far_end, irq_status};
      REG_IRQ_MASK: control_value[4:0] = {far_end_enable, irq_mask};
      default: control_value = 32'd0;
    endcase
  end

  always_comb begin
    response_value = 32'd0;
    if (respond_map) begin
      response_value[4:0] = read_word[cfg_addr[10:8]];
    end else if (is_control) begin
      response_value = control_value;
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_done <= 1'b0;
      cfg_err <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_done <= respond;
      cfg_err <= respond && respond_err;
      cfg_rdata <= (respond && !respond_err && !cfg_write) ? response_value : 32'd0;
    end
  end

  // ASSERTIONS
  request_while_busy: assert property (@(posedge clk) disable iff (rst)
    cfg_req |-> !waiting && !respond);

endmodule
