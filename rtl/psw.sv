// Path cross-connect slice: eight MTN sections switched by slot, with path OAM and 1:N protection.
module psw
  import psw_pkg::*;
#(
  parameter int INTERNAL_SLOTS = 40
) (
  input  logic clk_core,
  input  logic clk_fab,
  input  logic rst_core_n,
  input  logic rst_fab_n,

  // SECTIONS
  input  logic [PORTS*BLOCK_BITS-1:0] ing_block,
  output logic [PORTS*BLOCK_BITS-1:0] egr_block,
  input  logic mf_strobe,

  // AHB-LITE
  input  logic ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:1] ahb_htrans,  // bit 0 tells SEQ from NONSEQ, which a slave without bursts never reads
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic ahb_irq,

  // SCAN
  input  logic scan_en,
  input  logic [16:0] scan_in,  // stitched after placement
  output logic [16:0] scan_out
);

  // RESETS
  logic core_rst;
  logic fab_rst;
  logic core_rst_fab;
  logic fab_rst_core;

  psw_reset_ctrl u_reset (
    .clk_core (clk_core),
    .clk_fab (clk_fab),
    .rst_core_n (rst_core_n),
    .rst_fab_n (rst_fab_n),
    .core_rst (core_rst),
    .fab_rst (fab_rst),
    .core_rst_fab (core_rst_fab),
    .fab_rst_core (fab_rst_core)
  );

  // AHB-LITE SLAVE AND CROSSING
  logic xfer_start;
  logic xfer_write;
  logic [15:2] xfer_addr;
  logic xfer_done;
  logic xfer_err;
  logic [31:0] xfer_rdata;
  logic core_irq;

  psw_ahb_slave u_ahb (
    .clk_fab (clk_fab),
    .fab_rst (fab_rst),
    .ahb_hsel (ahb_hsel),
    .ahb_htrans (ahb_htrans),
    .ahb_hwrite (ahb_hwrite),
    .ahb_hsize (ahb_hsize),
    .ahb_haddr (ahb_haddr),
    .ahb_hready (ahb_hready),
    .ahb_hrdata (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp (ahb_hresp),
    .core_rst_fab (core_rst_fab),
    .xfer_start (xfer_start),
    .xfer_write (xfer_write),
    .xfer_addr (xfer_addr),
    .xfer_done (xfer_done),
    .xfer_err (xfer_err),
    .xfer_rdata (xfer_rdata)
  );

  logic cfg_req;
  logic cfg_write;
  logic [15:2] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_done;
  logic [31:0] cfg_rdata;
  logic cfg_err;

  psw_cfg_cross u_cross (
    .clk_fab (clk_fab),
    .fab_rst (fab_rst),
    .core_rst_fab (core_rst_fab),
    .xfer_start (xfer_start),
    .xfer_write (xfer_write),
    .xfer_addr (xfer_addr),
    .xfer_wdata (ahb_hwdata),
    .xfer_done (xfer_done),
    .xfer_err (xfer_err),
    .xfer_rdata (xfer_rdata),
    .ahb_irq (ahb_irq),
    .clk_core (clk_core),
    .core_rst (core_rst),
    .fab_rst_core (fab_rst_core),
    .cfg_req (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_done (cfg_done),
    .cfg_rdata (cfg_rdata),
    .cfg_err (cfg_err),
    .core_irq (core_irq)
  );

  // CONFIGURATION STAGES
  // Each unit takes the bus through its own register stage, so that the crossing's
  // flops drive three loads and each unit decodes from flops beside it.
  logic [2:0] unit_req;
  logic [2:0] unit_write;
  logic [2:0][15:2] unit_addr;
  logic [2:0][31:0] unit_wdata;
  logic [2:0] unit_done;
  logic [2:0][31:0] unit_rdata;
  logic [2:0] unit_err;
  logic [2:0] stage_done;
  logic [2:0][31:0] stage_rdata;
  logic [2:0] stage_err;

  for (genvar u = 0; u < 3; u++) begin : g_cfg_stage
    psw_cfg_stage u_stage (
      .clk (clk_core),
      .core_rst (core_rst),
      .cfg_req (cfg_req),
      .cfg_write (cfg_write),
      .cfg_addr (cfg_addr),
      .cfg_wdata (cfg_wdata),
      .cfg_done (stage_done[u]),
      .cfg_rdata (stage_rdata[u]),
      .cfg_err (stage_err[u]),
      .unit_req (unit_req[u]),
      .unit_write (unit_write[u]),
      .unit_addr (unit_addr[u]),
      .unit_wdata (unit_wdata[u]),
      .unit_done (unit_done[u]),
      .unit_rdata (unit_rdata[u]),
      .unit_err (unit_err[u])
    );
  end

  // CONFIGURATION REPLIES
  logic unmapped;
  logic unmapped_done;

  // An address that no unit decodes is answered with ERROR in the next cycle.
  assign unmapped = ~(cfg_addr[15:8] == 8'h01)
                  & ~((cfg_addr[15:13] == 3'b001) & (cfg_addr[12:11] != 2'b11))
                  & ~((cfg_addr[15:13] == 3'b010) & (cfg_addr[12:11] != 2'b11))
                  & ~(cfg_addr[15:14] == 2'b10);

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      unmapped_done <= 1'b0;
    end else begin
      unmapped_done <= cfg_req & unmapped;
    end
  end

  assign cfg_done = (|stage_done) | unmapped_done;
  assign cfg_rdata = stage_rdata[0] | stage_rdata[1] | stage_rdata[2];
  assign cfg_err = (|stage_err) | unmapped_done;

  // CALENDAR, COMMIT AND MAPS
  logic [4:0] cal_slot;
  logic mf_start;
  logic [PORTS-1:0][LANES-1:0][4:0] lk_ing_slot;
  logic [PORTS-1:0][LANES-1:0] lk_sp_valid;
  logic [PORTS-1:0][LANES-1:0][2:0] lk_sp_sel;
  logic [PORTS-1:0][LANES-1:0][4:0] lk_egr_slot;
  logic [4:0] lk_slot;
  logic lk_parity;
  logic [PORTS-1:0][INTERNAL_SLOTS-1:0][4:0] sh_ing;
  logic [PORTS-1:0][INTERNAL_SLOTS-1:0] sh_sp_valid;
  logic [PORTS-1:0][INTERNAL_SLOTS-1:0][2:0] sh_sp_sel;
  logic [PORTS-1:0][INTERNAL_SLOTS-1:0][4:0] sh_egr;
  logic eng_sh_we;
  logic [1:0] eng_sh_map;
  logic [2:0] eng_sh_port;
  logic [5:0] eng_sh_slot;
  logic [7:0] eng_sh_data;
  logic eng_step_busy;
  logic eng_commit_req;
  logic patch_allowed;
  logic commit_done;
  logic irq_engine_fail;
  logic irq_far_end;
  logic irq_oam;
  logic [7:0] cv_period;

  psw_maps #(
    .INTERNAL_SLOTS (INTERNAL_SLOTS)
  ) u_maps (
    .clk (clk_core),
    .core_rst (core_rst),
    .scan_en (scan_en),
    .mf_strobe (mf_strobe),
    .cfg_req (unit_req[0]),
    .cfg_write (unit_write[0]),
    .cfg_addr (unit_addr[0]),
    .cfg_wdata (unit_wdata[0]),
    .cfg_done (unit_done[0]),
    .cfg_rdata (unit_rdata[0]),
    .cfg_err (unit_err[0]),
    .irq_engine_fail (irq_engine_fail),
    .irq_far_end (irq_far_end),
    .irq_oam (irq_oam),
    .core_irq (core_irq),
    .cal_slot (cal_slot),
    .cal_parity (),
    .mf_start (mf_start),
    .lk_ing_slot (lk_ing_slot),
    .lk_sp_valid (lk_sp_valid),
    .lk_sp_sel (lk_sp_sel),
    .lk_egr_slot (lk_egr_slot),
    .lk_slot (lk_slot),
    .lk_parity (lk_parity),
    .sh_ing (sh_ing),
    .sh_sp_valid (sh_sp_valid),
    .sh_sp_sel (sh_sp_sel),
    .sh_egr (sh_egr),
    .eng_sh_we (eng_sh_we),
    .eng_sh_map (eng_sh_map),
    .eng_sh_port (eng_sh_port),
    .eng_sh_slot (eng_sh_slot),
    .eng_sh_data (eng_sh_data),
    .eng_step_busy (eng_step_busy),
    .eng_commit_req (eng_commit_req),
    .patch_allowed (patch_allowed),
    .commit_done (commit_done)
  );

  // DATAPATH
  logic [PORTS-1:0][CAL_SLOTS-1:0] prot_valid;
  logic [PORTS-1:0][CAL_SLOTS-1:0][5:0] prot_group;
  logic [GROUPS-1:0][15:0] aps_word;
  logic [PORTS*BLOCK_BITS-1:0] ing_reg_block;

  psw_datapath u_datapath (
    .clk (clk_core),
    .core_rst (core_rst),
    .scan_en (scan_en),
    .ing_block (ing_block),
    .egr_block (egr_block),
    .ing_reg_block (ing_reg_block),
    .lk_ing_slot (lk_ing_slot),
    .lk_sp_valid (lk_sp_valid),
    .lk_sp_sel (lk_sp_sel),
    .lk_egr_slot (lk_egr_slot),
    .lk_slot (lk_slot),
    .lk_parity (lk_parity),
    .prot_valid (prot_valid),
    .prot_group (prot_group),
    .aps_word (aps_word),
    .mf_pulse (mf_start),
    .cv_period (cv_period)
  );

  // PATH OAM
  logic [PORTS-1:0][CAL_SLOTS-1:0] client_valid;
  logic [PORTS-1:0][CAL_SLOTS-1:0][4:0] client_num;
  logic [PORTS-1:0] oam_ev_valid;
  logic [PORTS-1:0] oam_ev_ready;
  logic [PORTS-1:0][24:0] oam_ev_data;

  psw_oam u_oam (
    .clk (clk_core),
    .rst (core_rst),
    .scan_en (scan_en),
    .ir_block (ing_reg_block),
    .cal_slot (cal_slot),
    .cfg_req (unit_req[1]),
    .cfg_write (unit_write[1]),
    .cfg_addr (unit_addr[1]),
    .cfg_wdata (unit_wdata[1]),
    .cfg_done (unit_done[1]),
    .cfg_rdata (unit_rdata[1]),
    .cfg_err (unit_err[1]),
    .client_valid (client_valid),
    .client_num (client_num),
    .oam_ev_valid (oam_ev_valid),
    .oam_ev_ready (oam_ev_ready),
    .oam_ev_data (oam_ev_data),
    .irq_oam (irq_oam)
  );

  // PROTECTION ENGINE
  psw_engine #(
    .INTERNAL_SLOTS (INTERNAL_SLOTS)
  ) u_engine (
    .clk (clk_core),
    .core_rst (core_rst),
    .scan_en (scan_en),
    .cfg_req (unit_req[2]),
    .cfg_write (unit_write[2]),
    .cfg_addr (unit_addr[2]),
    .cfg_wdata (unit_wdata[2]),
    .cfg_done (unit_done[2]),
    .cfg_rdata (unit_rdata[2]),
    .cfg_err (unit_err[2]),
    .oam_ev_valid (oam_ev_valid),
    .oam_ev_data (oam_ev_data),
    .oam_ev_ready (oam_ev_ready),
    .client_valid (client_valid),
    .client_num (client_num),
    .sh_ing (sh_ing),
    .sh_sp_valid (sh_sp_valid),
    .sh_sp_sel (sh_sp_sel),
    .sh_egr (sh_egr),
    .eng_sh_we (eng_sh_we),
    .eng_sh_map (eng_sh_map),
    .eng_sh_port (eng_sh_port),
    .eng_sh_slot (eng_sh_slot),
    .eng_sh_data (eng_sh_data),
    .eng_step_busy (eng_step_busy),
    .eng_commit_req (eng_commit_req),
    .patch_allowed (patch_allowed),
    .commit_done (commit_done),
    .prot_valid (prot_valid),
    .prot_group (prot_group),
    .aps_word (aps_word),
    .cv_period (cv_period),
    .irq_engine_fail (irq_engine_fail),
    .irq_far_end (irq_far_end)
  );

  // SCAN
  // The chains are stitched by location after placement, which rewires these outputs.
  assign scan_out = '0;

endmodule
