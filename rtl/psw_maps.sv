// Connection maps with their calendar, commit, hold and control registers.
module psw_maps
  import psw_pkg::*;
#(
  parameter int INTERNAL_SLOTS = 40
) (
  input  logic                                      clk,
  input  logic                                      core_rst,
  input  logic                                      scan_en,
  input  logic                                      mf_strobe,

  // CONFIGURATION BUS
  input  logic                                      cfg_req,
  input  logic                                      cfg_write,
  input  logic [15:2]                               cfg_addr,
  input  logic [31:0]                               cfg_wdata,
  output logic                                      cfg_done,
  output logic [31:0]                               cfg_rdata,
  output logic                                      cfg_err,

  // INTERRUPTS
  input  logic                                      irq_engine_fail,
  input  logic                                      irq_far_end,
  input  logic                                      irq_oam,
  output logic                                      core_irq,

  // CALENDAR AT STAGE A
  output logic [4:0]                                cal_slot,
  output logic                                      cal_parity,
  output logic                                      mf_start,

  // LOOKUP AT STAGE A+1
  output logic [PORTS-1:0][LANES-1:0][4:0]          lk_ing_slot,
  output logic [PORTS-1:0][LANES-1:0]               lk_sp_valid,
  output logic [PORTS-1:0][LANES-1:0][2:0]          lk_sp_sel,
  output logic [PORTS-1:0][LANES-1:0][4:0]          lk_egr_slot,
  output logic [4:0]                                lk_slot,
  output logic                                      lk_parity,

  // PROTECTION ENGINE
  output logic [PORTS-1:0][INTERNAL_SLOTS-1:0][4:0] sh_ing,
  output logic [PORTS-1:0][INTERNAL_SLOTS-1:0]      sh_sp_valid,
  output logic [PORTS-1:0][INTERNAL_SLOTS-1:0][2:0] sh_sp_sel,
  output logic [PORTS-1:0][INTERNAL_SLOTS-1:0][4:0] sh_egr,
  input  logic                                      eng_sh_we,
  input  logic [1:0]                                eng_sh_map,
  input  logic [2:0]                                eng_sh_port,
  input  logic [5:0]                                eng_sh_slot,
  input  logic [7:0]                                eng_sh_data,
  input  logic                                      eng_step_busy,
  input  logic                                      eng_commit_req,
  output logic                                      patch_allowed,
  output logic                                      commit_done
);

  localparam int MAP_INGRESS = 0;
  localparam int MAP_SPACE = 1;
  localparam int MAP_EGRESS = 2;

  logic [11:0]                            mf_length;
  logic [PORTS-1:0][CAL_SLOTS-1:0]        cal_onehot;
  logic                                   strobe_error;
  logic                                   strobe_missing;

  logic                                   hold_write;
  logic                                   hold_value;
  logic                                   hold_request;
  logic                                   hold_granted;
  logic                                   sw_commit_req;
  logic                                   commit_pending;
  logic                                   commit_armed;
  logic [2:0][PORTS-1:0]                  copy_enable;

  logic                                   sw_write;
  logic [1:0]                             sw_write_map;
  logic [2:0]                             sw_write_port;
  logic [5:0]                             sw_write_slot;
  logic [4:0]                             sw_write_data;

  logic                                   write_valid;
  logic [1:0]                             write_map;
  logic [2:0]                             write_port;
  logic [5:0]                             write_slot;
  logic [4:0]                             write_data;
  logic [2:0][PORTS-1:0]                  write_hit;

  logic                                   read_capture;
  logic [PORTS-1:0][4:0]                  read_word;
  logic [PORTS-1:0][LANES-1:0][4:0]       ing_active_lane;
  logic [PORTS-1:0][LANES-1:0][4:0]       ing_shadow_lane;
  logic [PORTS-1:0][LANES-1:0][3:0]       sp_active_lane;
  logic [PORTS-1:0][LANES-1:0][3:0]       sp_shadow_lane;
  logic [PORTS-1:0][LANES-1:0][4:0]       egr_active_lane;
  logic [PORTS-1:0][LANES-1:0][4:0]       egr_shadow_lane;
  logic [PORTS-1:0][LANES-1:0][3:0]       sp_lookup;
  logic [PORTS-1:0][INTERNAL_SLOTS-1:0][3:0] sh_sp;

  // CALENDAR
  psw_calendar u_calendar (
    .clk (clk),
    .rst (core_rst),
    .mf_strobe (mf_strobe),
    .mf_length (mf_length),
    .cal_slot (cal_slot),
    .cal_parity (cal_parity),
    .mf_start (mf_start),
    .cal_onehot (cal_onehot),
    .lk_slot (lk_slot),
    .lk_parity (lk_parity),
    .strobe_error (strobe_error),
    .strobe_missing (strobe_missing)
  );

  // COMMIT AND HOLD
  psw_commit u_commit (
    .clk (clk),
    .rst (core_rst),
    .mf_start (mf_start),
    .cal_slot (cal_slot),
    .hold_write (hold_write),
    .hold_value (hold_value),
    .sw_commit_req (sw_commit_req),
    .eng_commit_req (eng_commit_req),
    .eng_step_busy (eng_step_busy),
    .hold_request (hold_request),
    .hold_granted (hold_granted),
    .commit_pending (commit_pending),
    .commit_armed (commit_armed),
    .patch_allowed (patch_allowed),
    .copy_enable (copy_enable),
    .commit_done (commit_done)
  );

  // CONTROL REGISTERS
  psw_ctrl_regs #(
    .INTERNAL_SLOTS (INTERNAL_SLOTS)
  ) u_ctrl_regs (
    .clk (clk),
    .rst (core_rst),
    .cfg_req (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_done (cfg_done),
    .cfg_rdata (cfg_rdata),
    .cfg_err (cfg_err),
    .cal_slot (cal_slot),
    .read_word (read_word),
    .read_capture (read_capture),
    .hold_request (hold_request),
    .hold_granted (hold_granted),
    .commit_pending (commit_pending),
    .commit_armed (commit_armed),
    .commit_done (commit_done),
    .eng_step_busy (eng_step_busy),
    .hold_write (hold_write),
    .hold_value (hold_value),
    .sw_commit_req (sw_commit_req),
    .mf_length (mf_length),
    .sw_write (sw_write),
    .sw_write_map (sw_write_map),
    .sw_write_port (sw_write_port),
    .sw_write_slot (sw_write_slot),
    .sw_write_data (sw_write_data),
    .strobe_error (strobe_error),
    .strobe_missing (strobe_missing),
    .irq_engine_fail (irq_engine_fail),
    .irq_far_end (irq_far_end),
    .irq_oam (irq_oam),
    .core_irq (core_irq)
  );

  // SHADOW WRITE REGISTER
  // Engine and software writes never meet, because a granted hold excludes engine steps.
  // The engine takes the register if they do.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= eng_sh_we || sw_write;
    end
    if (eng_sh_we) begin
      write_map <= eng_sh_map;
      write_port <= eng_sh_port;
      write_slot <= eng_sh_slot;
      write_data <= eng_sh_data[4:0];
    end else begin
      write_map <= sw_write_map;
      write_port <= sw_write_port;
      write_slot <= sw_write_slot;
      write_data <= sw_write_data;
    end
  end

  always_comb begin
    for (int map = 0; map < 3; map++) begin
      for (int p = 0; p < PORTS; p++) begin
        write_hit[map][p] = write_valid && (write_map == 2'(map)) && (write_port == 3'(p));
      end
    end
  end

  // MAP TABLES
  for (genvar p = 0; p < PORTS; p++) begin : gen_port
    psw_map_table #(
      .SLOTS (INTERNAL_SLOTS),
      .WIDTH (5)
    ) u_ingress (
      .clk (clk),
      .rst (core_rst),
      .scan_en (scan_en),
      .copy_enable (copy_enable[MAP_INGRESS][p]),
      .cal_onehot (cal_onehot[p]),
      .write_enable (write_hit[MAP_INGRESS][p]),
      .write_slot (write_slot),
      .write_data (write_data),
      .shadow (sh_ing[p]),
      .lookup (lk_ing_slot[p]),
      .active_lane (ing_active_lane[p]),
      .shadow_lane (ing_shadow_lane[p])
    );

    psw_map_table #(
      .SLOTS (INTERNAL_SLOTS),
      .WIDTH (4)
    ) u_space (
      .clk (clk),
      .rst (core_rst),
      .scan_en (scan_en),
      .copy_enable (copy_enable[MAP_SPACE][p]),
      .cal_onehot (cal_onehot[p]),
      .write_enable (write_hit[MAP_SPACE][p]),
      .write_slot (write_slot),
      .write_data (write_data[3:0]),
      .shadow (sh_sp[p]),
      .lookup (sp_lookup[p]),
      .active_lane (sp_active_lane[p]),
      .shadow_lane (sp_shadow_lane[p])
    );

    psw_map_table #(
      .SLOTS (INTERNAL_SLOTS),
      .WIDTH (5)
    ) u_egress (
      .clk (clk),
      .rst (core_rst),
      .scan_en (scan_en),
      .copy_enable (copy_enable[MAP_EGRESS][p]),
      .cal_onehot (cal_onehot[p]),
      .write_enable (write_hit[MAP_EGRESS][p]),
      .write_slot (write_slot),
      .write_data (write_data),
      .shadow (sh_egr[p]),
      .lookup (lk_egr_slot[p]),
      .active_lane (egr_active_lane[p]),
      .shadow_lane (egr_shadow_lane[p])
    );

    for (genvar l = 0; l < LANES; l++) begin : gen_lane
      assign lk_sp_valid[p][l] = sp_lookup[p][l][3];
      assign lk_sp_sel[p][l] = sp_lookup[p][l][2:0];
    end

    for (genvar k = 0; k < INTERNAL_SLOTS; k++) begin : gen_slot
      assign sh_sp_valid[p][k] = sh_sp[p][k][3];
      assign sh_sp_sel[p][k] = sh_sp[p][k][2:0];
    end
  end

  // MAP READ CAPTURE
  // Address bit 14 picks the active copy and bit 2 the lane of the entry.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (read_capture) begin
        case ({cfg_addr[14], cfg_addr[12:11]})
          3'b000: read_word[p] <= ing_shadow_lane[p][cfg_addr[2]];
          3'b001: read_word[p] <= {1'b0, sp_shadow_lane[p][cfg_addr[2]]};
          3'b010: read_word[p] <= egr_shadow_lane[p][cfg_addr[2]];
          3'b100: read_word[p] <= ing_active_lane[p][cfg_addr[2]];
          3'b101: read_word[p] <= {1'b0, sp_active_lane[p][cfg_addr[2]]};
          3'b110: read_word[p] <= egr_active_lane[p][cfg_addr[2]];
          default: read_word[p] <= 5'd0;
        endcase
      end
    end
  end

  // ASSERTIONS
  engine_writes_in_step: assert property (@(posedge clk) disable iff (core_rst)
    eng_sh_we |-> eng_step_busy);
  engine_writes_outside_hold: assert property (@(posedge clk) disable iff (core_rst)
    eng_sh_we |-> !hold_granted && !commit_armed);
  writers_never_meet: assert property (@(posedge clk) disable iff (core_rst)
    !(eng_sh_we && sw_write));
  engine_entry_in_range: assert property (@(posedge clk) disable iff (core_rst)
    eng_sh_we |-> (eng_sh_map != 2'd3) && (eng_sh_slot < 6'(INTERNAL_SLOTS))
                  && ((eng_sh_map == 2'd1) || (eng_sh_data[4:0] < 5'(CAL_SLOTS))));

endmodule
