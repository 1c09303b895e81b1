// Egress time-slot interchange of one output port, with the protection-path OAM source.
module psw_egress_port
  import psw_pkg::*;
(
  input  logic clk,
  input  logic core_rst,
  input  logic scan_en,
  input  logic [LANES-1:0][BLOCK_BITS-1:0] space_block,   // A+7
  input  logic [LANES-1:0] lk_sp_valid,                   // A+1
  input  logic [LANES-1:0][4:0] lk_egr_slot,              // A+1
  input  logic [4:0] egress_slot,                         // A+6, calendar c
  input  logic egress_parity,                             // A+6
  input  logic [CAL_SLOTS-1:0] prot_valid,
  input  logic [CAL_SLOTS-1:0][5:0] prot_group,
  input  logic [GROUPS-1:0][15:0] aps_word,
  input  logic aps_set,                                   // APS due in every slot
  input  logic cv_set,                                    // CV due in every slot
  output logic [BLOCK_BITS-1:0] egr_block                 // A+11, pin
);

  // LOOKUP DELAY
  logic [5:0][LANES-1:0] valid_pipe;        // A+2 to A+7
  logic [5:0][LANES-1:0][4:0] slot_pipe;

  always_ff @(posedge clk) begin
    valid_pipe[0] <= core_rst ? '0 : lk_sp_valid;
    slot_pipe[0] <= lk_egr_slot;
    for (int i = 1; i < 6; i++) begin
      valid_pipe[i] <= core_rst ? '0 : valid_pipe[i-1];
      slot_pipe[i] <= slot_pipe[i-1];
    end
  end

  // EGRESS WRITE REGISTER AND CALENDAR
  logic [LANES-1:0][BLOCK_BITS-1:0] write_block;
  logic [LANES-1:0] write_valid;
  logic [LANES-1:0][4:0] write_slot;
  logic [4:0] slot_a7;
  logic parity_a7;
  logic [4:0] slot;                         // A+8
  logic parity;
  logic read_parity;

  always_ff @(posedge clk) begin
    slot_a7 <= egress_slot;
    parity_a7 <= egress_parity;
    write_block <= space_block;
    write_valid <= core_rst ? '0 : valid_pipe[5];
    write_slot <= slot_pipe[5];
    slot <= slot_a7;
    parity <= parity_a7;
    read_parity <= ~parity_a7;
  end

  // BANKS, EVEN AND ODD INTERNAL SLOTS
  logic [LANES-1:0][63:0] ram_rdata;

  for (genvar l = 0; l < LANES; l++) begin : g_bank
    psw_ram_1r1w_64x64 u_ram (
      .clk (clk),
      .ren (1'b1),
      .raddr ({read_parity, slot}),
      .rdata (ram_rdata[l]),
      .wen (write_valid[l]),
      .waddr ({parity, write_slot[l]}),
      .wdata (write_block[l][BLOCK_BITS-1:2])
    );
  end

  // ENTRY HITS
  // An egress slot of 20 or more hits no entry, so that write is dropped.
  logic [LANES-1:0][1:0][CAL_SLOTS-1:0] hit;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int h = 0; h < 2; h++) begin
        for (int j = 0; j < CAL_SLOTS; j++) begin
          hit[l][h][j] = write_valid[l] && parity == 1'(h) && write_slot[l] == 5'(j);
        end
      end
    end
  end

  // ENTRY TABLE
  // An entry holds the sync header of each lane and the valid and bank flags.
  // The valid half of the write parity is cleared in the first cycle of its
  // write round, except the entries written in that cycle. Lane 1 carries the
  // higher internal slot, so it wins the bank flag.
  localparam int ENTRY_SLOTS = 5;
  localparam int ENTRY_BLOCKS = CAL_SLOTS / ENTRY_SLOTS;

  logic [LANES-1:0][1:0][CAL_SLOTS-1:0][1:0] header;
  logic [1:0][CAL_SLOTS-1:0] entry_valid;
  logic [1:0][CAL_SLOTS-1:0] entry_bank;
  logic [1:0][CAL_SLOTS-1:0] entry_hit;
  logic [1:0] round_clear;
  logic [1:0][ENTRY_BLOCKS-1:0] entry_clk;
  logic round_start;

  assign round_start = slot == 5'd0;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      round_clear[h] = round_start && parity == 1'(h);
      for (int j = 0; j < CAL_SLOTS; j++) begin
        entry_hit[h][j] = hit[0][h][j] || hit[1][h][j];
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : gen_parity
    for (genvar b = 0; b < ENTRY_BLOCKS; b++) begin : gen_block
      localparam int FIRST = b * ENTRY_SLOTS;

      psw_clock_gate u_gate (
        .clk (clk),
        .enable (core_rst || round_clear[h] || (|entry_hit[h][FIRST +: ENTRY_SLOTS])),
        .scan_en (scan_en),
        .gated_clk (entry_clk[h][b])
      );

      logic [LANES-1:0][ENTRY_SLOTS-1:0][1:0] block_header;
      logic [ENTRY_SLOTS-1:0] block_valid;
      logic [ENTRY_SLOTS-1:0] block_bank;

      always_ff @(posedge entry_clk[h][b]) begin
        for (int k = 0; k < ENTRY_SLOTS; k++) begin
          for (int l = 0; l < LANES; l++) begin
            if (hit[l][h][FIRST + k]) begin
              block_header[l][k] <= write_block[l][1:0];
            end
          end
          if (core_rst) begin
            block_valid[k] <= 1'b0;
          end else if (entry_hit[h][FIRST + k]) begin
            block_valid[k] <= 1'b1;
          end else if (round_clear[h]) begin
            block_valid[k] <= 1'b0;
          end
          if (hit[1][h][FIRST + k]) begin
            block_bank[k] <= 1'b1;
          end else if (hit[0][h][FIRST + k]) begin
            block_bank[k] <= 1'b0;
          end
        end
      end

      for (genvar l = 0; l < LANES; l++) begin : gen_lane
        assign header[l][h][FIRST +: ENTRY_SLOTS] = block_header[l];
      end
      assign entry_valid[h][FIRST +: ENTRY_SLOTS] = block_valid;
      assign entry_bank[h][FIRST +: ENTRY_SLOTS] = block_bank;
    end
  end

  // PROTECTION-PATH DUE FLAGS
  localparam int DUE_SLOTS = 20;
  localparam int DUE_BLOCKS = CAL_SLOTS / DUE_SLOTS;

  logic [CAL_SLOTS-1:0] aps_due;
  logic [CAL_SLOTS-1:0] cv_due;
  logic [CAL_SLOTS-1:0] cv_waited;  // CV flag set when the slot's last OAM block was APS
  logic [CAL_SLOTS-1:0] oam_sent;
  logic [CAL_SLOTS-1:0] aps_clear;
  logic [CAL_SLOTS-1:0] cv_clear;
  logic wait_set;
  logic [DUE_BLOCKS-1:0] due_clk;

  for (genvar b = 0; b < DUE_BLOCKS; b++) begin : gen_due
    localparam int FIRST = b * DUE_SLOTS;

    psw_clock_gate u_gate (
      .clk (clk),
      .enable (core_rst || aps_set || cv_set || (|oam_sent[FIRST +: DUE_SLOTS])),
      .scan_en (scan_en),
      .gated_clk (due_clk[b])
    );

    logic [DUE_SLOTS-1:0] block_aps;
    logic [DUE_SLOTS-1:0] block_cv;
    logic [DUE_SLOTS-1:0] block_waited;

    always_ff @(posedge due_clk[b]) begin
      for (int k = 0; k < DUE_SLOTS; k++) begin
        if (core_rst) begin
          block_aps[k] <= 1'b0;
        end else if (aps_set) begin
          block_aps[k] <= 1'b1;
        end else if (aps_clear[FIRST + k]) begin
          block_aps[k] <= 1'b0;
        end
        if (core_rst) begin
          block_cv[k] <= 1'b0;
        end else if (cv_set) begin
          block_cv[k] <= 1'b1;
        end else if (cv_clear[FIRST + k]) begin
          block_cv[k] <= 1'b0;
        end
        if (core_rst) begin
          block_waited[k] <= 1'b0;
        end else if (oam_sent[FIRST + k]) begin
          block_waited[k] <= wait_set;
        end
      end
    end

    assign aps_due[FIRST +: DUE_SLOTS] = block_aps;
    assign cv_due[FIRST +: DUE_SLOTS] = block_cv;
    assign cv_waited[FIRST +: DUE_SLOTS] = block_waited;
  end

  // PROTECTION LOOKUP, A+7
  // The slot's group is looked up a cycle ahead so that the APS word select
  // has a whole cycle from the engine's flops.
  logic prot_read;
  logic [5:0] group_read;
  logic prot_a8;
  logic [5:0] group_a8;

  always_comb begin
    prot_read = 1'b0;
    group_read = '0;
    for (int j = 0; j < CAL_SLOTS; j++) begin
      if (slot_a7 == 5'(j)) begin
        prot_read = prot_valid[j];
        group_read = prot_group[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    prot_a8 <= prot_read;
    group_a8 <= group_read;
  end

  // READ OF THE PREVIOUS ROUND, A+8
  logic [LANES-1:0][1:0] header_read;
  logic valid_read;
  logic bank_read;
  logic aps_due_read;
  logic cv_due_read;
  logic cv_waited_read;

  always_comb begin
    header_read = '0;
    valid_read = 1'b0;
    bank_read = 1'b0;
    aps_due_read = 1'b0;
    cv_due_read = 1'b0;
    cv_waited_read = 1'b0;
    for (int j = 0; j < CAL_SLOTS; j++) begin
      if (slot == 5'(j)) begin
        for (int l = 0; l < LANES; l++) begin
          header_read[l] = header[l][read_parity][j];
        end
        valid_read = entry_valid[read_parity][j];
        bank_read = entry_bank[read_parity][j];
        aps_due_read = aps_due[j];
        cv_due_read = cv_due[j];
        cv_waited_read = cv_waited[j];
      end
    end
  end

  // READ PIPELINE, A+9
  logic [LANES-1:0][1:0] header_a9;
  logic valid_a9;
  logic bank_a9;
  logic oam_due_a9;
  logic aps_pick_a9;
  logic cv_due_a9;
  logic aps_set_a9;
  logic cv_set_a9;
  logic [5:0] group_a9;
  logic [15:0] aps_a9;
  logic [4:0] slot_a9;

  always_ff @(posedge clk) begin
    header_a9 <= header_read;
    valid_a9 <= core_rst ? 1'b0 : valid_read;
    bank_a9 <= bank_read;
    oam_due_a9 <= core_rst ? 1'b0 : prot_a8 && (aps_due_read || cv_due_read);
    aps_pick_a9 <= aps_due_read && !(cv_due_read && cv_waited_read);
    cv_due_a9 <= cv_due_read;
    aps_set_a9 <= aps_set;
    cv_set_a9 <= cv_set;
    group_a9 <= group_a8;
    aps_a9 <= aps_word[group_a8];
    slot_a9 <= slot;
  end

  // READ DATA REGISTER AND OAM FIELDS, A+10
  // An APS block carries the group's APS word in bytes 2 and 3. A CV block
  // carries the group number in byte 2.
  logic [LANES-1:0][BLOCK_BITS-1:0] bank_data;
  logic valid_a10;
  logic bank_a10;
  logic oam_due_a10;
  logic oam_aps_a10;
  logic cv_due_a10;
  logic aps_set_since;
  logic cv_set_since;
  logic [15:0] oam_field_a10;
  logic [4:0] slot_a10;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      bank_data[l] <= {ram_rdata[l], header_a9[l]};
    end
    valid_a10 <= core_rst ? 1'b0 : valid_a9;
    bank_a10 <= bank_a9;
    oam_due_a10 <= core_rst ? 1'b0 : oam_due_a9;
    oam_aps_a10 <= aps_pick_a9;
    oam_field_a10 <= aps_pick_a9 ? aps_a9 : 16'(group_a9);
    cv_due_a10 <= cv_due_a9;
    aps_set_since <= aps_set_a9 || aps_set;
    cv_set_since <= cv_set_a9 || cv_set;
    slot_a10 <= slot_a9;
  end

  // OUTGOING BLOCK
  // Both banks are compared with the idle block before the bank flag selects,
  // which keeps the compare off the select path into the output register.
  logic [BLOCK_BITS-1:0] entry_block;
  logic [BLOCK_BITS-1:0] oam_block;
  logic [BLOCK_BITS-1:0] fill_block;
  logic [LANES-1:0] bank_idle;
  logic carry;
  logic oam_send;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      bank_idle[l] = bank_data[l] == IDLE_BLOCK;
    end
  end

  assign entry_block = bank_a10 ? bank_data[1] : bank_data[0];
  assign carry = valid_a10 && !(bank_a10 ? bank_idle[1] : bank_idle[0]);
  assign oam_send = !carry && oam_due_a10;
  assign oam_block = {24'h0, OAM_OCODE, oam_field_a10, oam_aps_a10 ? OAM_APS : OAM_CV, TYPE_OAM, SYNC_CONTROL};
  assign fill_block = oam_due_a10 ? oam_block : IDLE_BLOCK;

  // A multiframe start after the flags were read, up to the clear, keeps its flag.
  always_comb begin
    for (int j = 0; j < CAL_SLOTS; j++) begin
      oam_sent[j] = oam_send && slot_a10 == 5'(j);
      aps_clear[j] = oam_sent[j] && oam_aps_a10 && !aps_set_since;
      cv_clear[j] = oam_sent[j] && !oam_aps_a10 && !cv_set_since;
    end
  end

  assign wait_set = oam_aps_a10 && cv_due_a10;

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (core_rst) begin
      egr_block <= IDLE_BLOCK;
    end else if (carry) begin
      egr_block <= entry_block;
    end else begin
      egr_block <= fill_block;
    end
  end

endmodule
