// Protection engine: request sweep, arbitration, bridge patches and APS copy.
module psw_engine
  import psw_pkg::*;
#(
  parameter int INTERNAL_SLOTS = 40
) (
  input  logic                                      clk,
  input  logic                                      core_rst,
  input  logic                                      scan_en,

  // CONFIGURATION BUS
  input  logic                                      cfg_req,
  input  logic                                      cfg_write,
  input  logic [15:2]                               cfg_addr,
  input  logic [31:0]                               cfg_wdata,
  output logic                                      cfg_done,
  output logic [31:0]                               cfg_rdata,
  output logic                                      cfg_err,

  // PATH OAM
  input  logic [PORTS-1:0]                          oam_ev_valid,
  output logic [PORTS-1:0]                          oam_ev_ready,
  input  logic [PORTS-1:0][24:0]                    oam_ev_data,
  input  logic [PORTS-1:0][CAL_SLOTS-1:0]           client_valid,
  input  logic [PORTS-1:0][CAL_SLOTS-1:0][4:0]      client_num,

  // MAPS
  input  logic [PORTS-1:0][INTERNAL_SLOTS-1:0][4:0] sh_ing,
  input  logic [PORTS-1:0][INTERNAL_SLOTS-1:0]      sh_sp_valid,
  input  logic [PORTS-1:0][INTERNAL_SLOTS-1:0][2:0] sh_sp_sel,
  input  logic [PORTS-1:0][INTERNAL_SLOTS-1:0][4:0] sh_egr,
  output logic                                      eng_sh_we,
  output logic [1:0]                                eng_sh_map,
  output logic [2:0]                                eng_sh_port,
  output logic [5:0]                                eng_sh_slot,
  output logic [7:0]                                eng_sh_data,
  output logic                                      eng_step_busy,
  output logic                                      eng_commit_req,
  input  logic                                      patch_allowed,
  input  logic                                      commit_done,

  // EGRESS
  output logic [PORTS-1:0][CAL_SLOTS-1:0]           prot_valid,
  output logic [PORTS-1:0][CAL_SLOTS-1:0][5:0]      prot_group,
  output logic [GROUPS-1:0][15:0]                   aps_word,
  output logic [7:0]                                cv_period,

  output logic                                      irq_engine_fail,
  output logic                                      irq_far_end
);

  // REQUEST CODES
  localparam logic [3:0] REQ_FS = 4'd13;
  localparam logic [3:0] REQ_SF = 4'd11;
  localparam logic [3:0] REQ_SD = 4'd9;
  localparam logic [3:0] REQ_MS = 4'd7;
  localparam logic [3:0] REQ_WTR = 4'd5;
  localparam logic [3:0] REQ_RR = 4'd2;

  // ROW FIELDS
  localparam int ROW_PROT_PORT = 224;
  localparam int ROW_PROT_CLIENT = 227;
  localparam int ROW_COUNT = 232;
  localparam int ROW_WTR = 236;
  localparam int ROW_LAST_MEMBER = 240;
  localparam int ROW_LAST_TYPE = 244;
  localparam int ROW_LAST_LOCAL = 248;
  localparam int ROW_LAST_WANTED = 249;
  localparam int ROW_LAST_SELECT = 253;
  localparam int ROW_EPOCH = 254;

  // REGISTER OFFSETS (word index from 0xA000)
  localparam logic [10:0] OFF_CONTROL = 11'h000;
  localparam logic [10:0] OFF_STATUS = 11'h001;
  localparam logic [10:0] OFF_EVENTS = 11'h002;
  localparam logic [10:0] OFF_WTR_PERIOD = 11'h003;
  localparam logic [10:0] OFF_ROW_COMMAND = 11'h004;
  localparam logic [10:0] OFF_REQUEST_COMMAND = 11'h005;
  localparam logic [10:0] OFF_FAIL_LOW = 11'h006;
  localparam logic [10:0] OFF_FAIL_HIGH = 11'h007;
  localparam logic [10:0] OFF_CV_PERIOD = 11'h010;

  // INITIALIZATION
  logic [8:0]                 init_count;
  logic                       init_done;
  logic                       init_request;
  logic                       init_request_data;
  logic                       init_row;
  logic                       init_row_data;

  // SCHEDULE
  logic [2:0]                 phase_next;
  logic [7:0]                 phase_at;        // one-hot phase

  // REQUEST RAM PORT
  logic                       req_ce;
  logic                       req_we;
  logic [7:0]                 req_addr;
  logic [31:0]                req_wdata;
  logic                       request_write_a;
  logic                       request_write_b;
  logic [31:0]                req_rdata;
  logic [31:0]                req_q;
  logic [1:0]                 req_read_copy;   // a read was issued, one copy a half word

  // GROUP RAM PORT
  logic                       row_ce;
  logic                       row_we;
  logic [5:0]                 row_addr;
  logic [255:0]               row_wdata;
  logic [255:0]               row_wdata_next;
  logic [255:0]               row_rdata;
  logic [255:0]               row_q;
  logic                       row_read_last;
  logic                       row_read_slot;
  logic                       row_write_slot;
  logic                       row_fields_slot;

  // EVENT SLOTS
  logic [PORTS-1:0]           event_ready_pick;
  logic [PORTS-1:0]           event_after;     // ports above the last one taken
  logic [PORTS-1:0]           event_high;
  logic [PORTS-1:0]           event_ask;
  logic                       event_taken;
  logic [PORTS-1:0]           event_valid;
  logic [PORTS-1:0]           event_port_hot;
  logic                       decode_taken;
  logic [PORTS-1:0]           lookup_port_hot;
  logic [PORTS-1:0][10:0]     event_row;
  logic [PORTS-1:0][10:0]     lookup_row;      // valid, source, group of the client at each port
  logic [15:0]                lookup_fields;
  logic [20:0]                event_pick;
  logic [20:5]                event_data;      // fields of the event taken
  logic [PORTS-1:0][4:0]      event_client;    // copies of the client, one for each port's lookup
  logic                       member_pick_valid;
  logic [5:0]                 member_pick_group;
  logic [3:0]                 member_pick_source;
  logic                       lookup_taken;
  logic [15:0]                lookup_data;
  logic                       member_hit;
  logic [5:0]                 member_hit_group;
  logic [3:0]                 member_hit_source;
  logic                       slot_a_valid;
  logic [5:0]                 slot_a_group;
  logic [1:0]                 slot_a_word;
  logic [3:0]                 slot_a_byte;
  logic                       slot_a_protection;
  logic [15:0]                slot_a_data;
  logic                       slot_b_valid;
  logic                       slot_b_software;
  logic [5:0]                 slot_b_group;
  logic [1:0]                 slot_b_word;
  logic [3:0]                 slot_b_byte;
  logic                       slot_b_protection;
  logic [15:0]                slot_b_data;

  // SOFTWARE REQUEST ACCESS
  logic                       sw_request_pending;
  logic                       sw_request_read;
  logic [5:0]                 sw_request_group;
  logic [3:0]                 sw_request_source;
  logic [1:0]                 sw_request_value;
  logic [5:0]                 command_group;   // last REQUEST_COMMAND, read back
  logic [3:0]                 command_source;
  logic [1:0]                 command_value;
  logic                       sw_request_done;
  logic [31:0]                sw_request_data;

  // SOFTWARE ROW ACCESS
  logic                       row_command_busy;
  logic                       row_command_write;
  logic [5:0]                 row_command_group;
  logic                       row_command_issue;
  logic                       row_issue_next;
  logic [15:0]                row_issue_copy;  // copies of row_command_issue for the write data
  logic [15:0]                row_write_copy;  // copies of row_write_slot for the write data
  logic [2:0]                 row_read_pipe;
  logic [7:0][31:0]           row_stage;
  logic [15:0]                row_stage_load;  // copies of the last read stage, one a half word
  logic [7:0]                 row_data_write;

  // SWEEP
  logic [5:0]                 sweep_ptr;
  logic                       frame_sweep;
  logic [5:0]                 frame_group;
  logic                       decide_valid;
  logic [5:0]                 decide_group;
  logic [255:0]               row_reg;
  logic [3:0]                 visit_base;
  logic                       visit_base_select;
  logic                       visit_fail;
  logic [GROUPS-1:0]          frame_hot;
  logic [3:0]                 frame_base;
  logic [7:0][3:0]            eighth_base;
  logic [7:0]                 eighth_select;
  logic [7:0]                 eighth_fail;
  logic [7:0][3:0]            eighth_base_q;
  logic [7:0]                 eighth_select_q;
  logic [7:0]                 eighth_fail_q;
  logic [3:0]                 base_pick;
  logic                       base_pick_select;
  logic                       fail_pick;
  logic [15:4]                member_live;
  logic                       frame_base_select;
  logic                       frame_fail;
  logic                       word_load;       // req_q holds a word of the sweep
  logic [1:0]                 word_index;
  logic [3:0]                 word_live;
  logic                       stage1_load;
  logic [1:0]                 stage1_word;
  logic [7:0]                 win_key;
  logic [3:0]                 win_member;
  logic                       win_far;
  logic [3:0]                 far_bridged;
  logic                       far_invalid;
  logic [3:0]                 wtr_bid;

  // DECISION
  logic                       decide_now;
  logic [3:0]                 top_type;
  logic [3:0]                 top_member;
  logic [3:0]                 wtr_now;
  logic [3:0]                 wtr_next;
  logic [3:0]                 request_type;
  logic [3:0]                 request_member;
  logic [3:0]                 wanted;
  logic                       wtr_running;
  logic                       wtr_release;
  logic                       wtr_start;
  logic                       top_switch;
  logic                       want_select;
  logic                       step_select_old;
  logic                       wanted_is_base;
  logic                       step_wanted_is_base;
  logic                       wanted_is_last;
  logic                       step_wanted_is_last;
  logic [3:0]                 step_wtr_next;
  logic                       step_epoch;
  logic                       step_unselect;
  logic                       step_bridge;
  logic                       step_select;
  logic [3:0]                 step_member;
  logic [7:0]                 aps_request;
  logic                       tick;
  logic                       patch_needed;
  logic                       patch_start;
  logic [15:0]                step_entry;
  logic [15:0]                entry_base;
  logic [15:0]                entry_top;
  logic                       step_due;
  logic                       row_write_waits;
  logic [3:0]                 step_wanted;
  logic                       step_want_select;
  logic [3:0]                 step_base;
  logic                       step_base_select;
  logic                       step_fail;
  logic                       step_last_select;
  logic                       patch_unselect;
  logic                       patch_use_base;
  logic [15:0]                patch_entry_base;
  logic [15:0]                patch_entry_top;
  logic [2:0]                 patch_prot_port;
  logic [4:0]                 patch_prot_client;
  logic [2:0]                 patch_out_port;
  logic [2:0]                 patch_old_port;
  logic [4:0]                 patch_old_client;
  logic [2:0]                 patch_new_port;
  logic [4:0]                 patch_new_client;

  // PER-GROUP STATE
  logic [GROUPS-1:0][7:0]     aps_request_q;
  logic [GROUPS-1:0][3:0]     bridged;
  logic [GROUPS-1:0]          pend_valid;
  logic [GROUPS-1:0][3:0]     pend_bridge;
  logic [GROUPS-1:0]          selected;
  logic [GROUPS-1:0]          pend_select;
  logic [GROUPS-1:0]          fail;
  logic [GROUPS-1:0]          decide_hot;
  logic [3:0]                 aps_type_next;
  logic [3:0]                 aps_member_next;
  logic                       aps_far_next;
  logic [3:0]                 aps_top_next;
  logic [7:0]                 aps_write;       // copies, one for eight groups
  logic                       step_end_ok;
  logic [7:0]                 step_end_eighth; // copies of step_end_ok, one for eight groups
  logic                       step_end_fail;

  // PATCH
  logic                       patch_rst;
  logic                       patch_busy;
  logic                       patch_done;
  logic                       patch_ok;
  logic [5:0]                 patch_group;
  logic [3:0]                 patch_bridge;
  logic                       patch_select;

  // REGISTERS
  logic                       enable;
  logic [3:0]                 wtr_load;
  logic [31:0]                wtr_period;
  logic [9:0]                 wtr_prescale;
  logic [31:0]                wtr_count;
  logic                       wtr_wrap;
  logic                       wtr_rst;
  logic                       wtr_count_rst;
  logic                       prescale_end;
  logic [3:1]                 count_carry;     // a byte of the count carries into the next
  logic [3:0]                 count_above;
  logic [3:0]                 count_equal;
  logic                       wtr_epoch;
  logic [5:0]                 fail_last_group;
  logic [7:0]                 fail_count;
  logic [2:0]                 event_flags;
  logic [PORTS-1:0][CAL_SLOTS-1:0]       member_valid;
  logic [PORTS-1:0][CAL_SLOTS-1:0][5:0]  member_group;
  logic [PORTS-1:0][CAL_SLOTS-1:0][3:0]  member_source;

  // CONFIGURATION ACCESS
  logic                       access_busy;
  logic                       access_decoded;
  logic                       access_posted;
  logic                       access_write;
  logic [7:0]                 access_offset;   // port, slot, group and word of the access
  logic [10:0]                decode_offset;
  logic [31:0]                access_data;
  logic [3:0]                 access_source;   // copy of bits 11:8 for the decode
  logic                       access_ready;
  logic                       access_post;
  logic                       access_error;
  logic                       is_control;
  logic                       is_status;
  logic                       is_events;
  logic                       is_wtr_period;
  logic                       is_row_command;
  logic                       is_request_command;
  logic                       is_fail_low;
  logic                       is_fail_high;
  logic                       is_cv_period;
  logic                       is_row_data;
  logic                       is_group_state;
  logic                       is_request;
  logic                       is_member;
  logic                       is_prot;
  logic                       slot_bad;
  logic                       decode_error;
  logic                       decode_wait;
  logic                       decode_now;
  logic                       decode_write;
  logic                       dec_control;
  logic                       dec_status;
  logic                       dec_events;
  logic                       dec_wtr_period;
  logic                       dec_row_command;
  logic                       dec_request_command;
  logic                       dec_fail_low;
  logic                       dec_fail_high;
  logic                       dec_cv_period;
  logic                       dec_row_data;
  logic                       dec_group_state;
  logic                       dec_request;
  logic                       dec_member;
  logic                       dec_prot;
  logic                       dec_error;
  logic                       dec_row_busy;    // a row command was busy at the decode
  logic                       dec_wait;
  logic [2:0]                 dec_row_word;
  logic [PORTS-1:0]           dec_port_hot;
  logic [CAL_SLOTS-1:0]       dec_entry_hot;
  logic [GROUPS-1:0]          dec_group_hot;
  logic                       wr_control;
  logic                       wr_events;
  logic                       wr_wtr_period;
  logic                       wr_cv_period;
  logic                       wr_fail_low;
  logic                       wr_fail_high;
  logic [GROUPS-1:0]          fail_clear;      // fail bits that a write clears, a cycle after it
  logic [PORTS-1:0]           wr_member;       // write strobe of each port's entries
  logic [PORTS-1:0]           wr_prot;
  logic [CAL_SLOTS-1:0]       write_entry_hot;
  logic [GROUPS-1:0]          dec_data_group_hot;
  logic [PORTS-1:0][10:0]     member_row_read;
  logic [PORTS-1:0][6:0]      prot_row_read;
  logic                       row_command_group_busy;
  logic                       row_group_busy_q;
  logic                       access_checked;
  logic                       row_command_accept;
  logic [10:0]                member_read;
  logic [6:0]                 prot_read;
  logic [23:0]                group_read;
  logic [31:0]                table_read;
  logic [31:0]                register_read;
  logic                       reply_valid;
  logic                       reply_error;
  logic                       reply_zero;
  logic [31:0]                reply_table;
  logic [31:0]                reply_register;

  // An event carries the client's whole reported state, so a byte is replaced, never accumulated.
  // data holds event bits 20:5: APS bridged member, APS byte 2, APS change, defect change, sf, sd
  // The slot keeps its source as a one-hot byte and a flag for source 14.
  function automatic logic [31:0] apply_event(input logic [31:0] word, input logic [3:0] byte_hot,
                                              input logic protection, input logic [15:0] data);
    logic [31:0] result;
    result = word;
    for (int b = 0; b < 4; b++) begin
      if (data[2] && byte_hot[b]) begin
        result[8*b +: 2] = {data[1], data[0]};
      end
    end
    if (data[3] && protection) begin
      result[23:20] = data[15:12];
      result[31:24] = data[11:4];
    end
    return result;
  endfunction

  function automatic logic [31:0] apply_command(input logic [31:0] word, input logic [3:0] byte_hot,
                                                input logic protection, input logic [1:0] value);
    logic [31:0] result;
    result = word;
    if (protection) begin
      result[18] = value[0];
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (byte_hot[b]) begin
          result[8*b + 2 +: 2] = value;
        end
      end
    end
    return result;
  endfunction

  // INITIALIZATION
  // Every row and request word is written empty after each core reset, before the first sweep.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      init_count <= '0;
    end else if (!init_done) begin
      init_count <= init_count + 9'd1;
    end
  end

  assign init_done = init_count[8];

  // copies of !init_done for the two RAM ports, each with its own fanout
  always_ff @(posedge clk) begin
    init_request <= core_rst || (!init_done && (init_count[7:0] != 8'hFF));
    init_request_data <= core_rst || (!init_done && (init_count[7:0] != 8'hFF));
    init_row <= core_rst || (!init_done && (init_count[7:0] != 8'hFF));
    init_row_data <= core_rst || (!init_done && (init_count[7:0] != 8'hFF));
  end

  // SCHEDULE
  // Request RAM: 0 event A read, 1 2 5 6 sweep reads, 3 event A write, 4 event B read, 7 event B write.
  // Group RAM: 1 sweep read, 5 write-back, 6 software row access.
  // The next phase is kept in its own flops.
  always_ff @(posedge clk) begin
    if (core_rst || !init_done) begin
      phase_next <= 3'd1;
      phase_at <= 8'd1;
    end else begin
      phase_next <= phase_next + 3'd1;
      phase_at <= {phase_at[6:0], phase_at[7]};
    end
  end

  // REQUEST RAM PORT
  always_ff @(posedge clk) begin
    if (init_request) begin
      req_ce <= 1'b1;
      req_we <= 1'b1;
      req_addr <= init_count[7:0];
    end else begin
      req_ce <= 1'b0;
      req_we <= 1'b0;
      case (phase_next)
        3'd0: begin
          req_ce <= slot_a_valid;
          req_addr <= {slot_a_group, slot_a_word};
        end
        3'd1, 3'd2, 3'd5, 3'd6: begin
          req_ce <= frame_sweep;
          req_addr <= {frame_group, phase_next[2], phase_next[1]};
        end
        3'd3: begin
          req_ce <= slot_a_valid;
          req_we <= 1'b1;
          req_addr <= {slot_a_group, slot_a_word};
        end
        3'd4: begin
          req_ce <= slot_b_valid;
          req_addr <= {slot_b_group, slot_b_word};
        end
        default: begin
          req_ce <= slot_b_valid && !(slot_b_software && sw_request_read);
          req_we <= 1'b1;
          req_addr <= {slot_b_group, slot_b_word};
        end
      endcase
    end

    // write data of the two event slots, on the port's own copies of phases 2 and 6
    request_write_a <= phase_at[1];
    request_write_b <= phase_at[5];
    if (request_write_a) begin
      req_wdata <= apply_event(req_q, slot_a_byte, slot_a_protection, slot_a_data);
    end
    if (request_write_b) begin
      if (slot_b_software) begin
        req_wdata <= apply_command(req_q, slot_b_byte, slot_b_protection, sw_request_value);
      end else begin
        req_wdata <= apply_event(req_q, slot_b_byte, slot_b_protection, slot_b_data);
      end
    end
    if (init_request_data) begin
      req_wdata <= '0;
    end
    if (core_rst) begin
      req_ce <= 1'b0;
      req_we <= 1'b0;
    end
  end

  psw_ram_sp_256x32 u_request_ram (
    .clk   (clk),
    .ce    (req_ce),
    .we    (req_we),
    .addr  (req_addr),
    .wdata (req_wdata),
    .rdata (req_rdata)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      req_read_copy <= '0;
    end else begin
      req_read_copy <= {2{req_ce && !req_we}};
    end
    for (int h = 0; h < 2; h++) begin
      if (req_read_copy[h]) begin
        req_q[16*h +: 16] <= req_rdata[16*h +: 16];
      end
    end
  end

  // GROUP RAM PORT
  // The row is copied into the write register at phase 3 and its state fields at phase 4, and
  // the write-back goes to the RAM at phase 5.
  always_ff @(posedge clk) begin
    row_read_slot <= phase_at[7];
    row_write_slot <= phase_at[3];
    row_write_copy <= {16{phase_at[2]}};
    row_fields_slot <= phase_at[3];
  end

  assign row_issue_next = phase_at[4] && row_command_busy
                          && !(frame_sweep && (frame_group == row_command_group))
                          && !((patch_busy || (step_due && !row_command_write)) && (patch_group == row_command_group));

  // The software slot is tested at phase 4 for phase 5. A step due at phase 4 counts as running,
  // unless it waits for this row write.
  always_ff @(posedge clk) begin
    row_command_issue <= row_issue_next;
    row_issue_copy <= {16{row_issue_next}};
    if (core_rst) begin
      row_command_issue <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (init_row) begin
      row_ce <= !init_count[7] && !init_count[6];
      row_we <= 1'b1;
      row_addr <= init_count[5:0];
    end else begin
      row_ce <= 1'b0;
      row_we <= 1'b0;
      if (row_read_slot && frame_sweep) begin
        row_ce <= 1'b1;
        row_addr <= frame_group;
      end
      if (row_write_slot && decide_valid) begin
        row_ce <= 1'b1;
        row_we <= 1'b1;
        row_addr <= decide_group;
      end
      if (row_command_issue) begin
        row_ce <= 1'b1;
        row_we <= row_command_write;
        row_addr <= row_command_group;
      end
    end

    if (core_rst) begin
      row_ce <= 1'b0;
      row_we <= 1'b0;
    end
  end

  // ROW WRITE DATA
  // Each half word is selected by its own strobes, and one gate clocks two half words.
  always_comb begin
    row_wdata_next = row_wdata;
    for (int h = 0; h < 16; h++) begin
      if (row_write_copy[h]) begin
        row_wdata_next[16*h +: 16] = row_reg[16*h +: 16];
      end
      if (row_issue_copy[h]) begin
        row_wdata_next[16*h +: 16] = row_stage[h / 2][16*(h % 2) +: 16];
      end
    end
    if (row_fields_slot) begin
      row_wdata_next[ROW_WTR +: 4] = step_wtr_next;
      row_wdata_next[ROW_LAST_MEMBER +: 4] = aps_member_next;
      row_wdata_next[ROW_LAST_TYPE +: 4] = aps_type_next;
      row_wdata_next[ROW_LAST_LOCAL] = !aps_far_next;
      row_wdata_next[ROW_LAST_WANTED +: 4] = step_wanted;
      row_wdata_next[ROW_LAST_SELECT] = step_want_select;
      row_wdata_next[ROW_EPOCH] = step_epoch;
    end
    if (init_row_data) begin
      row_wdata_next = '0;
    end
  end

  for (genvar w = 0; w < 8; w++) begin : gen_row_word
    localparam bit HAS_FIELDS = (32 * w + 31 >= ROW_WTR);

    logic        word_clk;
    logic [31:0] word;

    psw_clock_gate u_gate (
      .clk (clk),
      .enable (init_row_data || (row_write_copy[2*w +: 2] != '0) || (row_issue_copy[2*w +: 2] != '0)
               || (HAS_FIELDS && row_fields_slot)),
      .scan_en (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= row_wdata_next[32*w +: 32];
    end

    assign row_wdata[32*w +: 32] = word;
  end

  psw_ram_sp_64x256 u_group_ram (
    .clk   (clk),
    .ce    (row_ce),
    .we    (row_we),
    .addr  (row_addr),
    .wdata (row_wdata),
    .rdata (row_rdata)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      row_read_last <= 1'b0;
    end else begin
      row_read_last <= row_ce && !row_we;
    end
    if (row_read_last) begin
      row_q <= row_rdata;
    end
  end

  // OAM EVENT TAKE
  // Slot A takes at phase 3 and slot B at phase 7, then the client decode, the member lookup and
  // the slot fill each take a cycle.
  // Round robin: the lowest valid port above the last one taken, else the lowest valid port.
  // The pick is registered a cycle ahead from the valids of the cycle before. This is safe because
  // a queue holds its valid until taken, and no port is offered again within three cycles of a take.
  assign event_high = event_valid & event_after;
  assign event_ask = (event_high != '0) ? event_high : event_valid;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      event_ready_pick[p] = event_ask[p] && ((event_ask & ((PORTS'(1) << p) - PORTS'(1))) == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst || !init_done) begin
      oam_ev_ready <= '0;
      event_after <= '1;
      event_taken <= 1'b0;
    end else begin
      oam_ev_ready <= '0;
      if (phase_at[2] || (phase_at[6] && !sw_request_pending)) begin
        oam_ev_ready <= event_ready_pick;
      end
      event_taken <= |(oam_ev_ready & oam_ev_valid);
      if (event_taken) begin
        for (int p = 0; p < PORTS; p++) begin
          event_after[p] <= ((event_port_hot & ((PORTS'(1) << p) - PORTS'(1))) != '0);
        end
      end
    end
  end

  // The ready flop is one-hot, so the event is picked without its valid.
  always_comb begin
    event_pick = '0;
    for (int p = 0; p < PORTS; p++) begin
      event_pick = event_pick | ({21{oam_ev_ready[p]}} & oam_ev_data[p][20:0]);
    end
  end

  always_ff @(posedge clk) begin
    event_valid <= oam_ev_valid;
    event_port_hot <= oam_ev_ready;
    event_data <= event_pick[20:5];
    event_client <= {PORTS{event_pick[4:0]}};
  end

  // MEMBER LOOKUP
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      event_row[p] = '0;
      for (int c = 0; c < CAL_SLOTS; c++) begin
        event_row[p] = event_row[p] | ({11{event_client[p] == 5'(c)}}
                                       & {member_valid[p][c], member_source[p][c], member_group[p][c]});
      end
    end
  end

  // The client's entry is read at every port in the cycle after the take, and the port in the next.
  always_ff @(posedge clk) begin
    lookup_port_hot <= event_port_hot;
    lookup_row <= event_row;
    lookup_fields <= event_data[20:5];
    decode_taken <= event_taken;
    if (core_rst) begin
      decode_taken <= 1'b0;
    end
  end

  always_comb begin
    member_pick_valid = 1'b0;
    member_pick_group = '0;
    member_pick_source = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (lookup_port_hot[p]) begin
        member_pick_valid = member_pick_valid | lookup_row[p][10];
        member_pick_source = member_pick_source | lookup_row[p][9:6];
        member_pick_group = member_pick_group | lookup_row[p][5:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      lookup_taken <= 1'b0;
      member_hit <= 1'b0;
    end else begin
      lookup_taken <= decode_taken;
      member_hit <= decode_taken && member_pick_valid;
    end
    member_hit_group <= member_pick_group;
    member_hit_source <= member_pick_source;
    lookup_data <= lookup_fields;
  end

  // EVENT SLOTS
  // Slot A is filled at phase 6 from an OAM event, slot B at phase 2 from an OAM event or software.
  // Software takes slot B only when no event was taken for it, and then no event is offered until it is served.
  always_ff @(posedge clk) begin
    sw_request_done <= 1'b0;
    if (phase_at[6]) begin
      slot_a_valid <= member_hit;
      slot_a_group <= member_hit_group;
      slot_a_word <= member_hit_source[3:2];
      slot_a_byte <= 4'd1 << member_hit_source[1:0];
      slot_a_protection <= (member_hit_source == 4'd14);
      slot_a_data <= lookup_data;
    end
    if (phase_at[3]) begin
      slot_a_valid <= 1'b0;
    end
    if (phase_at[2]) begin
      slot_b_software <= 1'b0;
      slot_b_valid <= member_hit;
      slot_b_group <= member_hit_group;
      slot_b_word <= member_hit_source[3:2];
      slot_b_byte <= 4'd1 << member_hit_source[1:0];
      slot_b_protection <= (member_hit_source == 4'd14);
      slot_b_data <= lookup_data;
      if (!lookup_taken && sw_request_pending) begin
        slot_b_software <= 1'b1;
        slot_b_valid <= 1'b1;
        slot_b_group <= sw_request_group;
        slot_b_word <= sw_request_source[3:2];
        slot_b_byte <= 4'd1 << sw_request_source[1:0];
        slot_b_protection <= (sw_request_source == 4'd14);
        sw_request_pending <= 1'b0;
      end
    end
    if (access_post) begin
      sw_request_pending <= 1'b1;
    end
    if (phase_at[6] && slot_b_valid && slot_b_software) begin
      sw_request_done <= 1'b1;
      sw_request_data <= req_q;
    end
    if (phase_at[7]) begin
      slot_b_valid <= 1'b0;
      slot_b_software <= 1'b0;
    end
    if (core_rst) begin
      slot_a_valid <= 1'b0;
      slot_b_valid <= 1'b0;
      slot_b_software <= 1'b0;
      sw_request_done <= 1'b0;
      sw_request_pending <= 1'b0;
    end
  end

  // SWEEP ISSUE
  always_ff @(posedge clk) begin
    if (core_rst) begin
      sweep_ptr <= '0;
      frame_sweep <= 1'b0;
      frame_group <= '0;
      decide_valid <= 1'b0;
    end else begin
      if (phase_at[7]) begin
        decide_valid <= frame_sweep;
        decide_group <= frame_group;
        frame_sweep <= init_done && enable && !patch_busy;
        frame_group <= sweep_ptr;
        if (init_done && enable && !patch_busy) begin
          sweep_ptr <= sweep_ptr + 6'd1;
        end
      end

      // a step stops the sweep, and the next group is read again after it
      if (patch_start) begin
        frame_sweep <= 1'b0;
        sweep_ptr <= frame_group;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase_at[7]) begin
      frame_hot <= GROUPS'(1) << sweep_ptr;
    end
  end

  // VISIT CAPTURE
  // The base of the frame's group is picked from eight groups at phase 1 and from the eight picks
  // at phase 2, then captured with the row at phase 3. Each pick is a snapshot of one cycle, and a
  // commit after it has no effect, because the pending state it copies is the base either way.
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      eighth_base[e] = '0;
      eighth_select[e] = 1'b0;
      eighth_fail[e] = 1'b0;
      for (int g = 8 * e; g < 8 * e + 8; g++) begin
        eighth_base[e] = eighth_base[e] | ({4{frame_hot[g]}} & (pend_valid[g] ? pend_bridge[g] : bridged[g]));
        eighth_select[e] = eighth_select[e] | (frame_hot[g] & (pend_valid[g] ? pend_select[g] : selected[g]));
        eighth_fail[e] = eighth_fail[e] | (frame_hot[g] & fail[g]);
      end
    end
  end

  always_ff @(posedge clk) begin
    eighth_base_q <= eighth_base;
    eighth_select_q <= eighth_select;
    eighth_fail_q <= eighth_fail;
  end

  always_comb begin
    frame_base = '0;
    frame_base_select = 1'b0;
    frame_fail = 1'b0;
    for (int e = 0; e < 8; e++) begin
      frame_base = frame_base | eighth_base_q[e];
      frame_base_select = frame_base_select | eighth_select_q[e];
      frame_fail = frame_fail | eighth_fail_q[e];
    end
  end

  always_ff @(posedge clk) begin
    if (phase_at[2]) begin
      base_pick <= frame_base;
      base_pick_select <= frame_base_select;
      fail_pick <= frame_fail;
    end
    if (phase_at[3] && frame_sweep) begin
      row_reg <= row_q;
      visit_base <= base_pick;
      visit_base_select <= base_pick_select;
      visit_fail <= fail_pick;
      wtr_bid <= (row_q[ROW_WTR +: 4] != '0) ? base_pick : 4'd0;
      for (int i = 4; i < 16; i++) begin
        member_live[i] <= (4'(i) < row_q[ROW_COUNT +: 4]);
      end
    end
    word_load <= phase_at[2] || phase_at[3] || phase_at[6] || phase_at[7];
    word_index <= {phase_at[6] || phase_at[7], phase_at[3] || phase_at[7]};
  end

  // ARBITRATION
  // Word 0 is registered at phase 3 with the row, so its member bytes are counted from row_q.
  always_comb begin
    case (word_index)
      2'd0: begin
        for (int b = 0; b < 4; b++) begin
          word_live[b] = (4'(b) < row_q[ROW_COUNT +: 4]);
        end
      end
      2'd1: word_live = member_live[7:4];
      2'd2: word_live = member_live[11:8];
      default: word_live = member_live[15:12];
    endcase
  end

  // Stage 1 takes word 0 at phase 4, word 1 at 5, word 2 at 0 and word 3 at 1; stage 2 runs at 2.
  // The load and word are registered a cycle ahead. A step that starts at phase 4 drops word 1.
  always_ff @(posedge clk) begin
    stage1_load <= 1'b0;
    stage1_word <= 2'd0;
    case (phase_next)
      3'd4: begin
        stage1_load <= frame_sweep;
        stage1_word <= 2'd0;
      end
      3'd5: begin
        stage1_load <= frame_sweep && !patch_start;
        stage1_word <= 2'd1;
      end
      3'd0: begin
        stage1_load <= frame_sweep;
        stage1_word <= 2'd2;
      end
      3'd1: begin
        stage1_load <= decide_valid;
        stage1_word <= 2'd3;
      end
      default: begin
        stage1_load <= 1'b0;
        stage1_word <= 2'd0;
      end
    endcase
    if (core_rst) begin
      stage1_load <= 1'b0;
    end
  end


  psw_engine_arbiter u_arbiter (
    .clk          (clk),
    .stage1_load  (stage1_load),
    .stage1_word  (stage1_word),
    .word_load    (word_load),
    .word_index   (word_index),
    .word_data    (req_q),
    .word_live    (word_live),
    .member_count (row_reg[ROW_COUNT +: 4]),
    .wtr_member   (wtr_bid),
    .stage2_load  (decide_valid && phase_at[2]),
    .win_key      (win_key),
    .win_member   (win_member),
    .win_far      (win_far),
    .far_bridged  (far_bridged),
    .far_invalid  (far_invalid)
  );

  // DECISION
  // decide_valid holds from phase 7, so the decision strobe is registered at phase 2
  always_ff @(posedge clk) begin
    decide_now <= decide_valid && phase_at[2];
    if (core_rst) begin
      decide_now <= 1'b0;
    end
  end
  assign top_type = win_key[7:4];
  assign top_member = (top_type == '0) ? 4'd0 : 4'(4'd15 - win_key[3:0]);
  assign wtr_now = row_reg[ROW_WTR +: 4];
  assign tick = row_reg[ROW_EPOCH] != wtr_epoch;

  assign wtr_running = (top_type == REQ_WTR) && !win_far && (wtr_now != '0);
  assign wtr_release = wtr_running && tick && (wtr_now == 4'd1);
  assign wtr_start = (top_type < REQ_WTR) && row_reg[ROW_LAST_LOCAL] && (visit_base != '0)
                     && (wtr_load != '0) && ((row_reg[ROW_LAST_TYPE +: 4] == REQ_SF)
                                             || (row_reg[ROW_LAST_TYPE +: 4] == REQ_SD));
  assign top_switch = (top_type == REQ_FS) || (top_type == REQ_SF) || (top_type == REQ_SD)
                      || (top_type == REQ_MS) || (top_type == REQ_WTR);

  always_comb begin
    wtr_next = '0;
    request_type = top_type;
    request_member = top_member;
    if (wtr_running) begin
      wtr_next = tick ? wtr_now - 4'd1 : wtr_now;
      if (wtr_release) begin
        request_type = '0;
        request_member = '0;
      end
    end else if (wtr_start) begin
      wtr_next = wtr_load;
      request_type = REQ_WTR;
      request_member = visit_base;
    end
  end

  // The wanted bridge and selector are formed from the two possible members side by side, and so
  // is their compare with the base.
  always_comb begin
    if (wtr_start) begin
      wanted = visit_base;
      want_select = (far_bridged == visit_base);
      wanted_is_base = 1'b1;
      wanted_is_last = (visit_base == row_reg[ROW_LAST_WANTED +: 4]);
    end else if (wtr_release || !top_switch) begin
      wanted = '0;
      want_select = 1'b0;
      wanted_is_base = (visit_base == '0);
      wanted_is_last = (row_reg[ROW_LAST_WANTED +: 4] == '0);
    end else begin
      wanted = top_member;
      want_select = (top_member != '0) && (far_bridged == top_member);
      wanted_is_base = (top_member == visit_base);
      wanted_is_last = (top_member == row_reg[ROW_LAST_WANTED +: 4]);
    end
  end


  // member entries: local port 2:0, local client 7:3, working port 10:8, working client 15:11
  // The step's member is the base or the top request's member, so both entries are registered
  // at the decision and the step takes one of them.
  always_comb begin
    entry_base = '0;
    entry_top = '0;
    for (int m = 1; m <= 14; m++) begin
      entry_base = entry_base | ({16{visit_base == 4'(m)}} & row_reg[16*(m-1) +: 16]);
      entry_top = entry_top | ({16{win_member == 4'(15 - m)}} & row_reg[16*(m-1) +: 16]);
    end
  end

  // DECISION REGISTERS
  // The wanted state and the group's base are registered at the decision, phase 3, and the step
  // is chosen from them at phase 4, where patch_allowed is sampled in the cycle before
  // eng_step_busy rises.
  always_ff @(posedge clk) begin
    step_due <= decide_now;
    if (decide_now) begin
      patch_group <= decide_group;
      step_wanted <= wanted;
      step_want_select <= want_select;
      step_base <= visit_base;
      step_base_select <= visit_base_select;
      step_select_old <= visit_base_select && (visit_base != '0);
      step_wanted_is_base <= wanted_is_base;
      step_wanted_is_last <= wanted_is_last;
      step_wtr_next <= wtr_next;
      step_epoch <= wtr_epoch;
      step_fail <= visit_fail;
      step_last_select <= row_reg[ROW_LAST_SELECT];
      patch_entry_base <= entry_base;
      patch_entry_top <= entry_top;
      patch_prot_port <= row_reg[ROW_PROT_PORT +: 3];
      patch_prot_client <= row_reg[ROW_PROT_CLIENT +: 5];
    end
    if (core_rst) begin
      step_due <= 1'b0;
    end
  end

  // STEP CHOICE
  // One step a visit: a selector that must go is removed first, then the bridge is changed, and the
  // new selector follows once the far end reports the same bridge.
  // A selector names the base, and a wanted selector the wanted member, which is never 0.
  assign step_unselect = step_select_old && !(step_want_select && step_wanted_is_base);
  assign step_bridge = !step_unselect && !step_wanted_is_base;
  assign step_select = !step_unselect && !step_bridge && step_want_select && !step_base_select;
  assign step_member = step_unselect ? step_base : step_wanted;

  assign patch_needed = (step_unselect || step_bridge || step_select)
                        && !(step_fail && step_wanted_is_last && (step_want_select == step_last_select));
  assign patch_start = step_due && patch_needed && patch_allowed && enable && !patch_busy && !row_write_waits;

  // A row write that waits for the decided group, registered from the decision cycle.
  always_ff @(posedge clk) begin
    row_write_waits <= row_command_busy && row_command_write && (row_command_group == decide_group);
  end

  // The step's kind is registered at its start and read by the patch from the next cycle. It holds
  // to the end of the step, since no visit is decided during a step.
  always_ff @(posedge clk) begin
    if (step_due) begin
      patch_unselect <= step_unselect;
      patch_select <= step_select;
      patch_use_base <= (step_member == step_base);
      patch_bridge <= step_member;
    end
  end


  assign step_entry = patch_use_base ? patch_entry_base : patch_entry_top;

  always_comb begin
    patch_out_port = patch_prot_port;
    patch_old_port = step_entry[10:8];
    patch_old_client = step_entry[15:11];
    patch_new_port = step_entry[2:0];
    patch_new_client = step_entry[7:3];
    if (patch_unselect) begin
      patch_out_port = step_entry[2:0];
      patch_old_port = patch_prot_port;
      patch_old_client = patch_prot_client;
      patch_new_port = step_entry[10:8];
      patch_new_client = step_entry[15:11];
    end else if (patch_select) begin
      patch_out_port = step_entry[2:0];
      patch_new_port = patch_prot_port;
      patch_new_client = patch_prot_client;
    end
  end

  // PATCH
  // The patch takes its reset a cycle late from its own flop. No step can start until the RAMs
  // are cleared, long after.
  always_ff @(posedge clk) begin
    patch_rst <= core_rst;
  end

  psw_engine_patch #(
    .INTERNAL_SLOTS (INTERNAL_SLOTS)
  ) u_patch (
    .clk          (clk),
    .rst          (patch_rst),
    .scan_en      (scan_en),
    .start        (patch_start),
    .select       (patch_unselect || patch_select),
    .group        (patch_group),
    .out_port     (patch_out_port),
    .remove       (step_base != '0),
    .add          (step_wanted != '0),
    .old_port     (patch_old_port),
    .old_client   (patch_old_client),
    .new_port     (patch_new_port),
    .new_client   (patch_new_client),
    .busy         (patch_busy),
    .done         (patch_done),
    .ok           (patch_ok),
    .prot_valid   (prot_valid),
    .prot_group   (prot_group),
    .client_valid (client_valid),
    .client_num   (client_num),
    .sh_ing       (sh_ing),
    .sh_sp_valid  (sh_sp_valid),
    .sh_sp_sel    (sh_sp_sel),
    .sh_egr       (sh_egr),
    .sh_we        (eng_sh_we),
    .sh_map       (eng_sh_map),
    .sh_port      (eng_sh_port),
    .sh_slot      (eng_sh_slot),
    .sh_data      (eng_sh_data)
  );

  assign eng_step_busy = patch_busy;

  // PER-GROUP STATE
  // The bridged member and the APS bridged field change only at the commit that carries the patch.
  // The decided group is kept one-hot. The APS request is written a cycle after the decision, and
  // the pending state a cycle after the step ends, which is long before the copy of its commit.
  always_ff @(posedge clk) begin
    if (decide_now) begin
      decide_hot <= GROUPS'(1) << decide_group;
      aps_type_next <= request_type;
      aps_member_next <= request_member;
      aps_far_next <= win_far;
      aps_top_next <= top_member;
    end
    aps_write <= {8{decide_now}};
    step_end_ok <= patch_done && patch_ok;
    step_end_eighth <= {8{patch_done && patch_ok}};
    step_end_fail <= patch_done && !patch_ok;
    if (core_rst) begin
      aps_write <= '0;
      step_end_ok <= 1'b0;
      step_end_eighth <= '0;
      step_end_fail <= 1'b0;
    end
  end

  // the request byte of the APS copy, from the registered decision
  always_comb begin
    if (!aps_far_next) begin
      aps_request = {aps_type_next, aps_member_next};
    end else if (aps_top_next == '0) begin
      aps_request = '0;
    end else begin
      aps_request = {REQ_RR, aps_top_next};
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      eng_commit_req <= 1'b0;
      irq_engine_fail <= 1'b0;
      irq_far_end <= 1'b0;
      fail_last_group <= '0;
      fail_count <= '0;
    end else begin
      eng_commit_req <= patch_done && patch_ok;
      irq_engine_fail <= patch_done && !patch_ok;
      irq_far_end <= decide_now && far_invalid;
      if (patch_done && !patch_ok) begin
        fail_last_group <= patch_group;
        if (fail_count != 8'hFF) begin
          fail_count <= fail_count + 8'd1;
        end
      end
    end
  end

  // APS REQUESTS
  // The gate takes its block from decide_group, which still holds the decided group when
  // aps_write is set. decide_hot can't serve, since it is behind a gate of its own.
  for (genvar b = 0; b < GROUPS / 4; b++) begin : gen_aps
    logic                aps_clk;
    logic [3:0][7:0]     request;

    psw_clock_gate u_gate (
      .clk (clk),
      .enable (core_rst || (aps_write[b / 2] && (decide_group[5:2] == 4'(b)))),
      .scan_en (scan_en),
      .gated_clk (aps_clk)
    );

    always_ff @(posedge aps_clk) begin
      for (int i = 0; i < 4; i++) begin
        if (aps_write[b / 2] && decide_hot[4*b + i]) begin
          request[i] <= aps_request;
        end
      end
      if (core_rst) begin
        request <= '0;
      end
    end

    assign aps_request_q[4*b +: 4] = request;
  end

  // BRIDGE AND SELECTOR
  // Every commit opens these gates, since pend_valid is behind a gate itself.
  for (genvar e = 0; e < GROUPS / 8; e++) begin : gen_bridged
    logic                bridged_clk;
    logic [7:0][3:0]     bridge;
    logic [7:0]          select;

    psw_clock_gate u_gate (
      .clk (clk),
      .enable (core_rst || commit_done),
      .scan_en (scan_en),
      .gated_clk (bridged_clk)
    );

    always_ff @(posedge bridged_clk) begin
      for (int i = 0; i < 8; i++) begin
        if (commit_done && pend_valid[8*e + i]) begin
          bridge[i] <= pend_bridge[8*e + i];
          select[i] <= pend_select[8*e + i];
        end
      end
      if (core_rst) begin
        bridge <= '0;
        select <= '0;
      end
    end

    assign bridged[8*e +: 8] = bridge;
    assign selected[8*e +: 8] = select;
  end

  // PENDING BRIDGE AND SELECTOR
  // The end of a step opens the gates of every group, because decide_hot is behind a gate.
  for (genvar e = 0; e < GROUPS / 8; e++) begin : gen_pending
    logic                pending_clk;
    logic [7:0][3:0]     bridge;
    logic [7:0]          select;

    psw_clock_gate u_gate (
      .clk (clk),
      .enable (core_rst || step_end_eighth[e]),
      .scan_en (scan_en),
      .gated_clk (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      for (int i = 0; i < 8; i++) begin
        if (step_end_eighth[e] && decide_hot[8*e + i]) begin
          bridge[i] <= patch_bridge;
          select[i] <= patch_select;
        end
      end
      if (core_rst) begin
        bridge <= '0;
        select <= '0;
      end
    end

    assign pend_bridge[8*e +: 8] = bridge;
    assign pend_select[8*e +: 8] = select;
  end

  // PENDING AND FAIL FLAGS
  for (genvar b = 0; b < GROUPS / 16; b++) begin : gen_flags
    logic                flags_clk;
    logic [15:0]         pending;
    logic [15:0]         failed;

    psw_clock_gate u_gate (
      .clk (clk),
      .enable (core_rst || commit_done || (step_end_eighth[2*b +: 2] != '0) || step_end_fail
               || (fail_clear[16*b +: 16] != '0)),
      .scan_en (scan_en),
      .gated_clk (flags_clk)
    );

    always_ff @(posedge flags_clk) begin
      for (int i = 0; i < 16; i++) begin
        if (commit_done && pending[i]) begin
          pending[i] <= 1'b0;
        end
        if (step_end_eighth[(16*b + i) / 8] && decide_hot[16*b + i]) begin
          pending[i] <= 1'b1;
          failed[i] <= 1'b0;
        end
        if (step_end_fail && decide_hot[16*b + i]) begin
          failed[i] <= 1'b1;
        end
        if (fail_clear[16*b + i]) begin
          failed[i] <= 1'b0;
        end
      end
      if (core_rst) begin
        pending <= '0;
        failed <= '0;
      end
    end

    assign pend_valid[16*b +: 16] = pending;
    assign fail[16*b +: 16] = failed;
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      aps_word[g] = {4'b0000, bridged[g], aps_request_q[g]};
    end
  end

  // WAIT-TO-RESTORE TIME BASE
  // The epoch bit toggles once a period of (WTR_PERIOD + 1) x 1024 cycles, one minute after reset,
  // and each group counts one tick when its row holds the other value.
  // The count moves once in 1024 cycles, so its bytes carry through flops and its compare with the
  // period is registered in two steps. Both settle within six cycles of a tick.
  always_ff @(posedge clk) begin
    prescale_end <= (wtr_prescale == 10'h3FE);
    for (int b = 0; b < 4; b++) begin
      count_above[b] <= (wtr_count[8*b +: 8] > wtr_period[8*b +: 8]);
      count_equal[b] <= (wtr_count[8*b +: 8] == wtr_period[8*b +: 8]);
    end
    wtr_wrap <= count_above[3]
                || (count_equal[3] && (count_above[2]
                                       || (count_equal[2] && (count_above[1]
                                                              || (count_equal[1] && (count_above[0]
                                                                                     || count_equal[0]))))));
  end

  // The time base takes its reset a cycle late from its own flop, to keep the reset tree off the count.
  always_ff @(posedge clk) begin
    wtr_rst <= core_rst;
    wtr_count_rst <= core_rst;
  end

  always_ff @(posedge clk) begin
    wtr_prescale <= wtr_prescale + 10'd1;
    count_carry <= '0;
    for (int b = 1; b < 4; b++) begin
      if (count_carry[b]) begin
        wtr_count[8*b +: 8] <= wtr_count[8*b +: 8] + 8'd1;
        if (b < 3) begin
          count_carry[b + 1] <= (wtr_count[8*b +: 8] == 8'hFF);
        end
      end
    end
    if (prescale_end) begin
      if (wtr_wrap) begin
        wtr_count <= '0;
        wtr_epoch <= !wtr_epoch;
      end else begin
        wtr_count[7:0] <= wtr_count[7:0] + 8'd1;
        count_carry[1] <= (wtr_count[7:0] == 8'hFF);
      end
    end
    if (wtr_rst) begin
      wtr_prescale <= '0;
      wtr_epoch <= 1'b0;
      count_carry <= '0;
    end
    if (wtr_count_rst) begin
      wtr_count <= '0;
    end
  end

  // CONFIGURATION ACCESS
  // An access is captured, decoded into registered selects, executed, and answered from a
  // registered reply, so it ends in the fourth cycle after cfg_req.
  // The decode reads its own copy of the offset.
  assign is_control = (decode_offset == OFF_CONTROL);
  assign is_status = (decode_offset == OFF_STATUS);
  assign is_events = (decode_offset == OFF_EVENTS);
  assign is_wtr_period = (decode_offset == OFF_WTR_PERIOD);
  assign is_row_command = (decode_offset == OFF_ROW_COMMAND);
  assign is_request_command = (decode_offset == OFF_REQUEST_COMMAND);
  assign is_fail_low = (decode_offset == OFF_FAIL_LOW);
  assign is_fail_high = (decode_offset == OFF_FAIL_HIGH);
  assign is_cv_period = (decode_offset == OFF_CV_PERIOD);
  assign is_row_data = (decode_offset[10:3] == 8'h01);
  assign is_group_state = (decode_offset[10:6] == 5'h01);
  assign is_request = (decode_offset[10:8] == 3'h1);
  assign is_member = (decode_offset[10:8] == 3'h2);
  assign is_prot = (decode_offset[10:8] == 3'h3);
  assign slot_bad = (decode_offset[4:0] >= 5'(CAL_SLOTS));

  // The register ranges do not overlap, so the error terms are independent.
  assign decode_error = (!init_done && !is_status)
                        || (access_write && (is_status || is_group_state || is_request))
                        || (access_write && is_request_command && (access_source == 4'd15))
                        || ((is_member || is_prot) && slot_bad)
                        || !(is_status || is_group_state || is_request || is_request_command || is_member
                             || is_prot || is_control || is_events || is_wtr_period || is_row_command
                             || is_fail_low || is_fail_high || is_cv_period || is_row_data);

  // Request word reads and request commands wait for event slot B, which comes every eight cycles.
  assign decode_wait = !decode_error && ((is_request && !access_write) || (is_request_command && access_write));
  assign decode_now = access_busy && !access_decoded;
  assign decode_write = decode_now && access_write && init_done;

  always_ff @(posedge clk) begin
    if (decode_now) begin
      dec_control <= is_control;
      dec_status <= is_status;
      dec_events <= is_events;
      dec_wtr_period <= is_wtr_period;
      dec_row_command <= is_row_command;
      dec_request_command <= is_request_command;
      dec_fail_low <= is_fail_low;
      dec_fail_high <= is_fail_high;
      dec_cv_period <= is_cv_period;
      dec_row_data <= is_row_data;
      dec_group_state <= is_group_state;
      dec_request <= is_request;
      dec_member <= is_member;
      dec_prot <= is_prot;
      dec_error <= decode_error;
      dec_row_busy <= row_command_busy;
      dec_wait <= decode_wait;
      dec_row_word <= access_offset[2:0];
      dec_port_hot <= PORTS'(1) << access_offset[7:5];
      dec_entry_hot <= CAL_SLOTS'(1) << access_offset[4:0];
      dec_group_hot <= GROUPS'(1) << access_offset[5:0];
      dec_data_group_hot <= GROUPS'(1) << access_data[5:0];
      write_entry_hot <= CAL_SLOTS'(1) << access_offset[4:0];
    end
    wr_control <= decode_write && is_control;
    wr_events <= decode_write && is_events;
    wr_wtr_period <= decode_write && is_wtr_period;
    wr_cv_period <= decode_write && is_cv_period;
    wr_fail_low <= decode_write && is_fail_low;
    wr_fail_high <= decode_write && is_fail_high;
    fail_clear <= {{32{wr_fail_high}} & access_data, {32{wr_fail_low}} & access_data};
    row_data_write <= {8{decode_write && is_row_data}} & (8'd1 << access_offset[2:0]);
    wr_member <= {PORTS{decode_write && is_member && !slot_bad}} & (PORTS'(1) << access_offset[7:5]);
    wr_prot <= {PORTS{decode_write && is_prot && !slot_bad}} & (PORTS'(1) << access_offset[7:5]);
    if (core_rst) begin
      wr_control <= 1'b0;
      wr_events <= 1'b0;
      wr_wtr_period <= 1'b0;
      wr_cv_period <= 1'b0;
      wr_fail_low <= 1'b0;
      wr_fail_high <= 1'b0;
      fail_clear <= '0;
      wr_member <= '0;
      wr_prot <= '0;
      row_data_write <= '0;
    end
  end

  // execute
  always_comb begin
    row_command_group_busy = (patch_busy || step_end_ok) && (patch_group == access_data[5:0]);
    for (int g = 0; g < GROUPS; g++) begin
      if (dec_data_group_hot[g] && (pend_valid[g] || (bridged[g] != '0) || selected[g])) begin
        row_command_group_busy = 1'b1;
      end
    end
  end
  assign access_error = dec_error
                        || (dec_row_command && access_write
                            && (dec_row_busy || (access_data[8] && row_group_busy_q)))
                        || (dec_row_data && access_write && dec_row_busy);
  // A row command write checks its group a cycle before it ends, from registered flags.
  always_ff @(posedge clk) begin
    access_checked <= access_busy && access_decoded && !access_ready;
    row_group_busy_q <= row_command_group_busy;
    if (core_rst) begin
      access_checked <= 1'b0;
    end
  end

  assign access_ready = access_busy && access_decoded && (!dec_wait || sw_request_done)
                        && !(dec_row_command && access_write && !access_checked);
  assign access_post = access_busy && access_decoded && dec_wait && !access_posted;
  assign row_command_accept = access_ready && dec_row_command && access_write && !dec_error && !dec_row_busy
                              && !(access_data[8] && row_group_busy_q);

  // entry first, then port
  always_comb begin
    member_read = '0;
    prot_read = '0;
    for (int p = 0; p < PORTS; p++) begin
      member_row_read[p] = '0;
      prot_row_read[p] = '0;
      for (int t = 0; t < CAL_SLOTS; t++) begin
        if (dec_entry_hot[t]) begin
          member_row_read[p] = member_row_read[p] | {member_valid[p][t], member_source[p][t], member_group[p][t]};
          prot_row_read[p] = prot_row_read[p] | {prot_valid[p][t], prot_group[p][t]};
        end
      end
      if (dec_port_hot[p]) begin
        member_read = member_read | member_row_read[p];
        prot_read = prot_read | prot_row_read[p];
      end
    end
    group_read = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (dec_group_hot[g]) begin
        group_read = group_read | {fail[g], pend_select[g], pend_bridge[g], pend_valid[g], selected[g],
                                   aps_word[g]};
      end
    end
  end

  always_comb begin
    table_read = '0;
    if (dec_member) begin
      table_read = {15'd0, member_read[10], 4'd0, member_read[9:6], 2'd0, member_read[5:0]};
    end
    if (dec_prot) begin
      table_read = {15'd0, prot_read[6], 10'd0, prot_read[5:0]};
    end
    if (dec_group_state) begin
      table_read = {8'd0, group_read};
    end
  end

  always_comb begin
    register_read = '0;
    if (dec_control) begin
      register_read = {24'd0, wtr_load, 3'd0, enable};
    end
    if (dec_status) begin
      register_read = {8'd0, fail_count, 2'd0, fail_last_group, 4'd0, patch_busy, sw_request_pending,
                       row_command_busy, init_done};
    end
    if (dec_events) begin
      register_read = {29'd0, event_flags};
    end
    if (dec_wtr_period) begin
      register_read = wtr_period;
    end
    if (dec_row_command) begin
      register_read = {18'd0, row_command_group, 7'd0, row_command_busy};
    end
    if (dec_request_command) begin
      register_read = {14'd0, command_value, 4'd0, command_source, 2'd0, command_group};
    end
    if (dec_fail_low) begin
      register_read = fail[31:0];
    end
    if (dec_fail_high) begin
      register_read = fail[63:32];
    end
    if (dec_cv_period) begin
      register_read = {24'd0, cv_period};
    end
    if (dec_row_data) begin
      register_read = row_stage[dec_row_word];
    end
    if (dec_request) begin
      register_read = sw_request_data;
    end
  end

  always_ff @(posedge clk) begin
    reply_valid <= 1'b0;
    cfg_done <= reply_valid;
    cfg_err <= reply_valid && reply_error;
    if (cfg_req && (cfg_addr[15:13] == 3'b101)) begin
      access_busy <= 1'b1;
      access_write <= cfg_write;
      access_offset <= cfg_addr[9:2];
      decode_offset <= cfg_addr[12:2];
      access_data <= cfg_wdata;
      access_source <= cfg_wdata[11:8];
    end
    if (decode_now) begin
      access_decoded <= 1'b1;
    end
    if (access_post) begin
      access_posted <= 1'b1;
      sw_request_read <= !access_write;
      if (access_write) begin
        sw_request_group <= access_data[5:0];
        sw_request_source <= access_data[11:8];
        sw_request_value <= access_data[17:16];
      end else begin
        sw_request_group <= access_offset[7:2];
        sw_request_source <= {access_offset[1:0], 2'b00};
      end
    end
    if (access_ready) begin
      access_busy <= 1'b0;
      access_decoded <= 1'b0;
      access_posted <= 1'b0;
      reply_valid <= 1'b1;
      reply_error <= access_error;
      reply_zero <= access_error || access_write;
    end
    if (core_rst) begin
      access_busy <= 1'b0;
      access_decoded <= 1'b0;
      access_posted <= 1'b0;
      reply_valid <= 1'b0;
      cfg_done <= 1'b0;
      cfg_err <= 1'b0;
    end
  end

  // A request word read takes its group and word through the same fields as a
  // command, so the command read-back is kept apart.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      command_group <= '0;
      command_source <= '0;
      command_value <= '0;
    end else if (access_post && access_write) begin
      command_group <= access_data[5:0];
      command_source <= access_data[11:8];
      command_value <= access_data[17:16];
    end
  end

  // reply
  always_ff @(posedge clk) begin
    if (access_ready) begin
      reply_table <= table_read;
      reply_register <= register_read;
    end
    cfg_rdata <= '0;
    if (reply_valid && !reply_zero) begin
      cfg_rdata <= reply_table | reply_register;
    end
  end

  // REGISTER WRITES
  always_ff @(posedge clk) begin
    if (wr_control) begin
      enable <= access_data[0];
      wtr_load <= access_data[7:4];
    end
    // W1C: each flag is kept unless its own data bit clears it, and an event in the cycle of
    // its clear wins, so no event is lost to a write.
    if (wr_events) begin
      event_flags <= event_flags & ~access_data[2:0];
    end
    if (patch_done && !patch_ok) begin
      event_flags[0] <= 1'b1;
    end
    if (decide_now && far_invalid) begin
      event_flags[1] <= 1'b1;
    end
    if (lookup_taken && !member_hit) begin
      event_flags[2] <= 1'b1;
    end
    if (wr_wtr_period) begin
      wtr_period <= access_data;
    end
    if (wr_cv_period) begin
      cv_period <= access_data[7:0];
    end
    if (row_command_accept) begin
      row_command_busy <= 1'b1;
      row_command_write <= access_data[8];
      row_command_group <= access_data[5:0];
    end
    for (int w = 0; w < 8; w++) begin
      if (row_data_write[w] && !dec_row_busy) begin
        row_stage[w] <= access_data;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int t = 0; t < CAL_SLOTS; t++) begin
        if (wr_member[p] && write_entry_hot[t]) begin
          member_source[p][t] <= access_data[11:8];
          member_group[p][t] <= access_data[5:0];
        end
      end
    end

    // row command: a write ends when issued, a read when its data is in the staging words
    if (row_command_issue && row_command_write) begin
      row_command_busy <= 1'b0;
    end
    for (int h = 0; h < 16; h++) begin
      if (row_stage_load[h]) begin
        row_stage[h / 2][16*(h % 2) +: 16] <= row_q[16*h +: 16];
      end
    end
    if (row_read_pipe[2]) begin
      row_command_busy <= 1'b0;
    end

    if (core_rst) begin
      enable <= 1'b0;
      wtr_load <= '0;
      wtr_period <= 32'd91_552_733;
      cv_period <= 8'd1;
      event_flags <= '0;
      row_command_busy <= 1'b0;
      row_command_group <= '0;
    end
  end

  // MEMBER AND PROTECTION TABLES
  // A write to a port opens all of its protection gates, because write_entry_hot is behind a gate.
  for (genvar p = 0; p < PORTS; p++) begin : gen_member
    logic                  member_clk;
    logic [CAL_SLOTS-1:0]  valid;

    psw_clock_gate u_gate (
      .clk (clk),
      .enable (core_rst || wr_member[p]),
      .scan_en (scan_en),
      .gated_clk (member_clk)
    );

    always_ff @(posedge member_clk) begin
      for (int t = 0; t < CAL_SLOTS; t++) begin
        if (wr_member[p] && write_entry_hot[t]) begin
          valid[t] <= access_data[16];
        end
      end
      if (core_rst) begin
        valid <= '0;
      end
    end

    assign member_valid[p] = valid;
  end

  for (genvar p = 0; p < PORTS; p++) begin : gen_prot
    for (genvar b = 0; b < CAL_SLOTS / 5; b++) begin : gen_block
      logic             prot_clk;
      logic [4:0]       valid;
      logic [4:0][5:0]  group;

      psw_clock_gate u_gate (
        .clk (clk),
        .enable (core_rst || wr_prot[p]),
        .scan_en (scan_en),
        .gated_clk (prot_clk)
      );

      always_ff @(posedge prot_clk) begin
        for (int i = 0; i < 5; i++) begin
          if (wr_prot[p] && write_entry_hot[5*b + i]) begin
            valid[i] <= access_data[16];
            group[i] <= access_data[5:0];
          end
        end
        if (core_rst) begin
          valid <= '0;
          group <= '0;
        end
      end

      assign prot_valid[p][5*b +: 5] = valid;
      assign prot_group[p][5*b +: 5] = group;
    end
  end

  // read issued at the end of phase 5, data in row_q at phase 0
  always_ff @(posedge clk) begin
    if (core_rst) begin
      row_read_pipe <= '0;
    end else begin
      row_read_pipe <= {row_read_pipe[1:0], row_command_issue && !row_command_write};
      row_stage_load <= {16{row_read_pipe[1]}};
    end
  end

endmodule
