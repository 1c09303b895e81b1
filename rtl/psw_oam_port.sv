// Path OAM monitor of one ingress port: client table, per-client state in RAM and the event queue.
module psw_oam_port
  import psw_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // ingress block after the input register, and the calendar a cycle earlier
  input  logic [BLOCK_BITS-1:0]         in_block,
  input  logic [4:0]                    cal_slot,

  // shared timing and settings
  input  logic                          cv_tick,
  input  logic                          sd_tick,
  input  logic [8:0]                    sd_threshold,
  input  logic                          clear_active,
  input  logic [6:0]                    clear_row,

  // client table
  input  logic                          table_we,
  input  logic [CAL_SLOTS-1:0]          table_pick,  // one-hot
  input  logic                          table_valid,
  input  logic [4:0]                    table_client,
  output logic [CAL_SLOTS-1:0]          client_valid,
  output logic [CAL_SLOTS-1:0][4:0]     client_num,

  // client state access, with the bus fields held until it is done
  input  logic                          op_start,
  input  logic                          op_last,  // 20th lookup since the start
  input  logic                          op_write,
  input  logic                          op_restart,  // write with restart
  input  logic [11:0]                   op_period,
  input  logic [13:0]                   op_limit,    // CV limit of op_period
  input  logic [2:0]                    op_word,  // one-hot: control, high, low
  input  logic [4:0]                    op_client,
  output logic                          op_done,
  output logic                          op_err,
  output logic [31:0]                   op_rdata,

  // events toward the protection engine
  output logic                          ev_valid,
  input  logic                          ev_ready,
  output logic [24:0]                   ev_data,
  output logic                          ev_deferred
);

  localparam int QUEUE_DEPTH = 4;
  localparam int CLIENTS = 20;

  // One RAM row per client. Bits 31:0 and 63:32 are the two state words
  // that software reads.
  typedef struct packed {
    logic        sd_tick;
    logic        cv_tick;
    logic [13:0] timer;
    logic [15:0] aps;
    logic        sf;
    logic        sd;
    logic        armed;
    logic [7:0]  acc;
    logic [8:0]  errors;
    logic [11:0] period;
  } row_t;

  // Visit through the pipeline. A visit applies its block when effect is
  // set and the pending software access when access is set.
  typedef struct packed {
    logic        valid;
    logic [6:0]  row;
    logic        effect;
    logic        access;
    logic [1:0]  cv_steps;    // tick boundaries to count
    logic [1:0]  sd_windows;  // window boundaries, 2 for two or more
    logic        cv_phase;
    logic        sd_phase;
    logic        data;
    logic        bip;
    logic        cv;
    logic        aps;
    logic [7:0]  parity;
    logic [15:0] rx;
  } visit_t;

  // Forwarding select, one-hot over the visit just ahead, the write register,
  // the two write history registers and the RAM.
  typedef struct packed {
    logic ahead;
    logic write;
    logic hist1;
    logic hist2;
    logic ram;
  } pick_t;

  localparam int FIELD_GROUPS = 4;
  localparam int GROUP_COUNT = 0;  // acc, armed
  localparam int GROUP_LIMIT = 1;  // period
  localparam int GROUP_TIMER = 2;  // timer, tick phases
  localparam int GROUP_STATE = 3;  // errors, sd, sf, aps

  function automatic row_t forward(input pick_t pick, input row_t ahead, input row_t write, input row_t hist1,
                                   input row_t hist2, input row_t ram);
    return ({$bits(row_t){pick.ahead}} & ahead)
         | ({$bits(row_t){pick.write}} & write)
         | ({$bits(row_t){pick.hist1}} & hist1)
         | ({$bits(row_t){pick.hist2}} & hist2)
         | ({$bits(row_t){pick.ram}} & ram);
  endfunction

  // CLIENT TABLE
  // gated in blocks of five slots
  localparam int BLOCK_SLOTS = 5;
  localparam int TABLE_BLOCKS = (CAL_SLOTS + BLOCK_SLOTS - 1) / BLOCK_SLOTS;

  logic [TABLE_BLOCKS-1:0] table_clk;

  for (genvar g = 0; g < TABLE_BLOCKS; g++) begin : g_block
    localparam int FIRST = g * BLOCK_SLOTS;
    localparam int LAST = (FIRST + BLOCK_SLOTS < CAL_SLOTS) ? FIRST + BLOCK_SLOTS : CAL_SLOTS;

    psw_clock_gate u_gate (
      .clk (clk),
      .enable (rst | (table_we & (|table_pick[LAST-1:FIRST]))),
      .scan_en (scan_en),
      .gated_clk (table_clk[g])
    );

    logic [LAST-FIRST-1:0]       block_valid;
    logic [LAST-FIRST-1:0][4:0]  block_num;

    always_ff @(posedge table_clk[g]) begin
      for (int k = 0; k < LAST - FIRST; k++) begin
        if (rst) begin
          block_valid[k] <= 1'b0;
          block_num[k] <= '0;
        end else if (table_we && table_pick[FIRST + k]) begin
          block_valid[k] <= table_valid;
          block_num[k] <= table_client;
        end
      end
    end

    assign client_valid[LAST-1:FIRST] = block_valid;
    assign client_num[LAST-1:FIRST] = block_num;
  end

  // SOFTWARE ACCESS
  logic        op_pending;
  logic        op_here;
  logic        op_expire;
  logic        op_expired;
  logic        op_restart_here;

  // TABLE LOOKUP (stage A)
  logic        slot_valid;
  logic [4:0]  slot_client;
  logic        entry_found;
  logic [4:0]  entry_client;
  logic        entry_target;  // client of the pending access

  // The entry is read while the block is still at the pins, which keeps the
  // table's select fan-out off the paths that start at the input register.
  always_comb begin
    slot_valid = 1'b0;
    slot_client = '0;
    for (int s = 0; s < CAL_SLOTS; s++) begin
      if (cal_slot == 5'(s)) begin
        slot_valid = client_valid[s];
        slot_client = client_num[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    entry_found <= slot_valid;
    entry_client <= slot_client;
    entry_target <= slot_client == op_client;
    if (rst) begin
      entry_found <= 1'b0;
    end
  end

  // BLOCK DECODE (cycle of the input register)
  logic [7:0]  block_byte [8];
  logic        entry_valid;
  logic        is_data;
  logic        is_control;
  logic        is_oam;
  logic        is_idle;
  logic [7:0]  parity;
  logic        visit_block;
  visit_t      lookup;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      block_byte[i] = in_block[2+8*i +: 8];
    end
  end

  assign entry_valid = entry_found & ~clear_active;

  assign is_data = in_block[1:0] == SYNC_DATA;
  assign is_control = in_block[1:0] == SYNC_CONTROL;
  assign is_oam = is_control & (block_byte[0] == TYPE_OAM) & (block_byte[4] == OAM_OCODE);
  assign is_idle = is_control & (block_byte[0] == TYPE_IDLE);

  always_comb begin
    parity = '0;
    for (int i = 0; i < 8; i++) begin
      parity = parity ^ block_byte[i];
    end
  end

  // The pending access takes the first visit of its own client, of a slot
  // without a client, or of an idle block. An idle block changes nothing
  // but the tick bookkeeping, which the client's next visit catches up.
  assign op_here = op_pending & ~clear_active & (~entry_valid | entry_target | is_idle);
  assign visit_block = entry_valid & (~op_here | entry_target);
  assign op_expire = op_pending & ~op_here & op_last;
  assign op_restart_here = op_here & op_write & op_restart;

  // TICK BOOKKEEPING
  // Every lookup of a client's slot compares the shared phases with those of
  // its last lookup. A lookup given to an access keeps the boundaries that it
  // saw as owed, and the client's next visit counts them. Accesses reach the
  // core at least 25 cycles apart, so they never take two visits of one client
  // in a row, and one owed boundary of each kind is enough. A restart drops
  // what was owed.
  logic [CLIENTS-1:0] seen_cv;
  logic [CLIENTS-1:0] seen_sd;
  logic [CLIENTS-1:0] owed_cv;
  logic [CLIENTS-1:0] owed_sd;
  logic               client_seen_cv;
  logic               client_seen_sd;
  logic               client_owed_cv;
  logic               client_owed_sd;
  logic               cv_step;
  logic               sd_step;
  logic               restart_target;
  logic [1:0]         cv_count;
  logic [1:0]         sd_count;

  always_comb begin
    client_seen_cv = 1'b0;
    client_seen_sd = 1'b0;
    client_owed_cv = 1'b0;
    client_owed_sd = 1'b0;
    for (int c = 0; c < CLIENTS; c++) begin
      if (entry_client == 5'(c)) begin
        client_seen_cv = seen_cv[c];
        client_seen_sd = seen_sd[c];
        client_owed_cv = owed_cv[c];
        client_owed_sd = owed_sd[c];
      end
    end
  end

  assign cv_step = client_seen_cv != cv_tick;
  assign sd_step = client_seen_sd != sd_tick;
  assign restart_target = op_restart_here & entry_target;
  assign cv_count = {1'b0, cv_step} + {1'b0, client_owed_cv & ~restart_target};
  assign sd_count = {1'b0, sd_step} + {1'b0, client_owed_sd & ~restart_target};

  // The phase flops of four clients share a clock gate, opened in the cycles
  // that can write one of them: a lookup of a client of the group, a pending
  // restart of one, and the reset. The conditions below still pick the client.
  localparam int GROUP_CLIENTS = 4;
  localparam int CLIENT_GROUPS = CLIENTS / GROUP_CLIENTS;

  for (genvar g = 0; g < CLIENT_GROUPS; g++) begin : gen_phase
    localparam int FIRST = g * GROUP_CLIENTS;

    logic                     phase_clk;
    logic [GROUP_CLIENTS-1:0] group_seen_cv;
    logic [GROUP_CLIENTS-1:0] group_seen_sd;
    logic [GROUP_CLIENTS-1:0] group_owed_cv;
    logic [GROUP_CLIENTS-1:0] group_owed_sd;

    psw_clock_gate u_gate (
      .clk (clk),
      .enable (rst || (entry_found && entry_client[4:2] == 3'(g))
               || (op_pending && op_restart && op_client[4:2] == 3'(g))),
      .scan_en (scan_en),
      .gated_clk (phase_clk)
    );

    always_ff @(posedge phase_clk) begin
      for (int k = 0; k < GROUP_CLIENTS; k++) begin
        if (rst) begin
          group_seen_cv[k] <= 1'b0;
          group_seen_sd[k] <= 1'b0;
          group_owed_cv[k] <= 1'b0;
          group_owed_sd[k] <= 1'b0;
        end else if (entry_valid && entry_client == 5'(FIRST + k)) begin
          group_seen_cv[k] <= cv_tick;
          group_seen_sd[k] <= sd_tick;
          group_owed_cv[k] <= ~visit_block & (client_owed_cv | cv_step);
          group_owed_sd[k] <= ~visit_block & (client_owed_sd | sd_step);
        end else if (op_restart_here && op_client == 5'(FIRST + k)) begin
          group_seen_cv[k] <= cv_tick;
          group_seen_sd[k] <= sd_tick;
          group_owed_cv[k] <= 1'b0;
          group_owed_sd[k] <= 1'b0;
        end
      end
    end

    assign seen_cv[FIRST +: GROUP_CLIENTS] = group_seen_cv;
    assign seen_sd[FIRST +: GROUP_CLIENTS] = group_seen_sd;
    assign owed_cv[FIRST +: GROUP_CLIENTS] = group_owed_cv;
    assign owed_sd[FIRST +: GROUP_CLIENTS] = group_owed_sd;
  end

  always_comb begin
    lookup.valid = visit_block | op_here;
    lookup.row = {2'b00, op_here ? op_client : entry_client};
    lookup.effect = visit_block;
    lookup.access = op_here;
    lookup.cv_steps = cv_count;
    lookup.sd_windows = sd_count;
    lookup.cv_phase = cv_tick;
    lookup.sd_phase = sd_tick;
    lookup.data = is_data;
    lookup.bip = is_oam & (block_byte[1] == OAM_BIP);
    lookup.cv = is_oam & (block_byte[1] == OAM_CV);
    lookup.aps = is_oam & (block_byte[1] == OAM_APS);
    lookup.parity = parity;
    lookup.rx = {block_byte[3], block_byte[2]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      op_pending <= 1'b0;
    end else if (op_start) begin
      op_pending <= 1'b1;
    end else if (op_here || op_expire) begin
      op_pending <= 1'b0;
    end
  end

  // READ ADDRESS (flops beside the RAM)
  visit_t      visit_read;
  visit_t      visit_macro;
  visit_t      visit_c1;
  logic [63:0] ram_rdata;
  logic [63:0] ram_rdata_q;

  always_ff @(posedge clk) begin
    visit_read <= lookup;
    if (rst) begin
      visit_read.valid <= 1'b0;
    end
  end

  // MACRO OUTPUT CYCLE
  logic        c2_valid;
  logic [6:0]  c2_row;
  logic        write_valid;
  logic [6:0]  write_row;
  row_t        write_data;
  logic        write_access;
  logic        hist1_valid;
  logic [6:0]  hist1_row;
  row_t        hist1_data;
  row_t        hist2_data;
  logic        hit_c1;
  logic        hit_c2;
  logic        hit_write;
  logic        hit_hist1;
  pick_t       pick [FIELD_GROUPS];

  always_ff @(posedge clk) begin
    visit_macro <= visit_read;
    if (rst) begin
      visit_macro.valid <= 1'b0;
    end
  end

  // Forwarding selects for the visit now at the macro output, against the
  // four older visits whose write-backs its read could not see. They are
  // registered one-hot, the newest match winning.
  assign hit_c1 = visit_c1.valid & (visit_c1.row == visit_macro.row);
  assign hit_c2 = c2_valid & (c2_row == visit_macro.row);
  assign hit_write = write_valid & (write_row == visit_macro.row);
  assign hit_hist1 = hist1_valid & (hist1_row == visit_macro.row);

  // Each group of fields has its own copy of the selects, to keep their
  // fan-out low ahead of the BIP-8 count, the CV limit and the timer.
  always_ff @(posedge clk) begin
    for (int g = 0; g < FIELD_GROUPS; g++) begin
      pick[g].ahead <= hit_c1;
      pick[g].write <= ~hit_c1 & hit_c2;
      pick[g].hist1 <= ~hit_c1 & ~hit_c2 & hit_write;
      pick[g].hist2 <= ~hit_c1 & ~hit_c2 & ~hit_write & hit_hist1;
      pick[g].ram <= ~hit_c1 & ~hit_c2 & ~hit_write & ~hit_hist1;
    end
  end

  // FIRST COMPUTE STAGE
  row_t        current [FIELD_GROUPS];
  logic [7:0]  current_acc;
  logic        current_armed;
  logic [13:0] current_timer;
  logic        current_cv_tick;
  logic        current_sd_tick;
  logic [11:0] current_period;
  logic        restart_c1;
  logic        c1_sd_window;
  logic [14:0] c1_timer_sum;
  logic [3:0]  c1_count;
  logic [7:0]  c1_acc;
  logic [13:0] c1_timer;
  logic [13:0] c1_limit;
  row_t        c1_fields;

  // second stage inputs
  row_t        c2_fields;
  logic [8:0]  previous_errors;
  logic        previous_sd;
  logic        previous_sf;
  logic [15:0] previous_aps;
  row_t        c2_result;
  logic        c2_effect;
  logic        c2_access;
  logic        c2_aps;
  logic [15:0] c2_rx;
  logic        c2_sd_window;
  logic        c2_window_empty;  // a whole window passed without a counted visit
  logic [3:0]  c2_count;
  logic [13:0] c2_limit;
  logic        c2_bip_hit;
  logic        c2_restart;

  always_ff @(posedge clk) begin
    visit_c1 <= visit_macro;
    if (rst) begin
      visit_c1.valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    ram_rdata_q <= ram_rdata;
  end

  // Fields owned by this stage come from the visit just ahead if it matches,
  // and those of the second stage from its result.
  for (genvar g = 0; g < FIELD_GROUPS; g++) begin : g_group
    assign current[g] = forward(pick[g], (g == GROUP_STATE) ? c2_result : c2_fields, write_data, hist1_data, hist2_data, row_t'(ram_rdata_q));
  end

  assign current_acc = current[GROUP_COUNT].acc;
  assign current_armed = current[GROUP_COUNT].armed;
  assign current_timer = current[GROUP_TIMER].timer;
  assign current_cv_tick = current[GROUP_TIMER].cv_tick;
  assign current_sd_tick = current[GROUP_TIMER].sd_tick;
  assign current_period = current[GROUP_LIMIT].period;

  assign restart_c1 = visit_c1.access & op_restart;

  assign c1_sd_window = visit_c1.effect & (visit_c1.sd_windows != 2'd0);

  always_comb begin
    c1_count = '0;
    for (int i = 0; i < 8; i++) begin
      c1_count = c1_count + {3'd0, current_acc[i] ^ visit_c1.rx[i]};
    end
  end

  always_comb begin
    c1_acc = restart_c1 ? 8'd0 : current_acc;
    if (visit_c1.effect && visit_c1.data) begin
      c1_acc = c1_acc ^ visit_c1.parity;
    end else if (visit_c1.effect && visit_c1.bip) begin
      c1_acc = '0;
    end
  end

  always_comb begin
    c1_timer = restart_c1 ? 14'd0 : current_timer;
    c1_timer_sum = {1'b0, c1_timer} + {13'd0, visit_c1.cv_steps};
    if (visit_c1.effect && visit_c1.cv) begin
      c1_timer = '0;
    end else if (visit_c1.effect) begin
      c1_timer = c1_timer_sum[14] ? 14'h3FFF : c1_timer_sum[13:0];
    end
  end

  always_comb begin
    c1_fields = '0;
    c1_fields.acc = c1_acc;
    c1_fields.armed = (current_armed & ~restart_c1) | (visit_c1.effect & visit_c1.bip);
    c1_fields.timer = c1_timer;
    c1_fields.cv_tick = visit_c1.effect ? visit_c1.cv_phase : current_cv_tick;
    c1_fields.sd_tick = visit_c1.effect ? visit_c1.sd_phase : current_sd_tick;
    c1_fields.period = (visit_c1.access && op_write) ? op_period : current_period;
  end

  // loss of CV after three and a half periods
  always_comb begin
    if (visit_c1.access && op_write) begin
      c1_limit = op_limit;
    end else begin
      c1_limit = {2'b00, current_period} + {1'b0, current_period, 1'b0} + {3'b000, current_period[11:1]};
    end
  end

  // The visit just ahead is written back at this edge, so a match takes its
  // result now instead of selecting the write register in the next stage.
  always_ff @(posedge clk) begin
    previous_errors <= current[GROUP_STATE].errors;
    previous_sd <= current[GROUP_STATE].sd;
    previous_sf <= current[GROUP_STATE].sf;
    previous_aps <= current[GROUP_STATE].aps;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      c2_valid <= 1'b0;
    end else begin
      c2_valid <= visit_c1.valid;
    end
  end

  always_ff @(posedge clk) begin
    c2_row <= visit_c1.row;
    c2_effect <= visit_c1.effect;
    c2_access <= visit_c1.access;
    c2_aps <= visit_c1.aps;
    c2_rx <= visit_c1.rx;
    c2_fields <= c1_fields;
    c2_sd_window <= c1_sd_window;
    c2_window_empty <= visit_c1.effect & (visit_c1.sd_windows == 2'd2);
    c2_count <= c1_count;
    c2_limit <= c1_limit;
    c2_bip_hit <= visit_c1.effect & visit_c1.bip & current_armed & ~restart_c1;
    c2_restart <= restart_c1;
  end

  // SECOND COMPUTE STAGE
  logic [8:0]  errors_start;
  logic [3:0]  errors_step;
  logic [9:0]  errors_add;
  logic [8:0]  errors_sum;
  logic        sd_over;
  logic        sd_new;
  logic        sf_new;
  logic [15:0] aps_new;
  logic        defect_change;
  logic        aps_change;
  logic        queue_room;
  logic        post;

  assign errors_start = (c2_restart | c2_window_empty) ? 9'd0 : previous_errors;
  assign errors_step = c2_bip_hit ? c2_count : 4'd0;
  assign errors_add = {1'b0, errors_start} + {6'd0, errors_step};
  assign errors_sum = errors_add[9] ? 9'h1FF : errors_add[8:0];

  // The saturated sum exceeds the threshold exactly when the raw sum does and
  // the threshold is below 511, which keeps the clamp off the SD path.
  assign sd_over = (errors_add > {1'b0, sd_threshold}) & (sd_threshold != 9'h1FF);
  assign sd_new = c2_sd_window ? sd_over : previous_sd;
  assign sf_new = c2_effect ? ((c2_fields.period != '0) & (c2_fields.timer >= c2_limit)) : previous_sf;
  assign aps_new = (c2_effect && c2_aps) ? c2_rx : previous_aps;

  assign defect_change = (sd_new != previous_sd) | (sf_new != previous_sf);
  assign aps_change = aps_new != previous_aps;
  assign post = c2_valid & (defect_change | aps_change) & queue_room;

  // A change that finds the queue full is not written, so the next visit
  // of the client finds it again and retries. Without a change the new values
  // equal the reported ones, so the room alone selects them.
  always_comb begin
    c2_result = c2_fields;
    c2_result.errors = c2_sd_window ? 9'd0 : errors_sum;
    c2_result.sd = queue_room ? sd_new : previous_sd;
    c2_result.sf = queue_room ? sf_new : previous_sf;
    c2_result.aps = queue_room ? aps_new : previous_aps;
  end

  // WRITE-BACK (flops beside the RAM)
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_access <= 1'b0;
    end else if (clear_active) begin
      write_valid <= 1'b1;
      write_access <= 1'b0;
    end else begin
      write_valid <= c2_valid;
      write_access <= c2_access;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_active) begin
      write_row <= clear_row;
      write_data <= '0;
    end else begin
      write_row <= c2_row;
      write_data <= c2_result;
    end
  end

  // history of the last two writes
  always_ff @(posedge clk) begin
    if (rst) begin
      hist1_valid <= 1'b0;
    end else begin
      hist1_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    hist1_row <= write_row;
    hist1_data <= write_data;
    hist2_data <= hist1_data;
  end

  // CLIENT STATE RAM
  psw_ram_1r1w_128x64 u_state (
    .clk   (clk),
    .ren   (visit_read.valid),
    .raddr (visit_read.row),
    .rdata (ram_rdata),
    .wen   (write_valid),
    .waddr (write_row),
    .wdata (write_data)
  );

  // ACCESS REPLY
  logic op_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_expired <= 1'b0;
    end else begin
      op_expired <= op_expire;
    end
  end

  assign op_read = write_valid & write_access & ~op_write;

  assign op_rdata = ({32{op_read & op_word[0]}} & write_data[31:0])
                  | ({32{op_read & op_word[1]}} & write_data[63:32])
                  | {20'd0, {12{op_read & op_word[2]}} & write_data.period};

  assign op_done = (write_valid & write_access) | op_expired;
  assign op_err = op_expired;

  // EVENT QUEUE
  // A post is counted one cycle late, in posted, to keep the late post off
  // the tail and count logic. Head, tail and fill include it.
  logic [24:0] queue [QUEUE_DEPTH];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        posted;
  logic [1:0]  tail;
  logic [2:0]  fill;
  logic        pop;

  assign tail = queue_tail + {1'b0, posted};
  assign fill = queue_count + {2'd0, posted};
  assign queue_room = fill != 3'(QUEUE_DEPTH);
  assign pop = ev_valid & ev_ready;
  assign ev_valid = fill != 3'd0;
  assign ev_data = queue[queue_head];

  // The free entry at the tail takes every visit's candidate, and only a post
  // moves the tail past it, which keeps the post off the entries' enables.
  always_ff @(posedge clk) begin
    if (c2_valid && queue_room) begin
      queue[tail] <= {aps_new, aps_change, defect_change, sf_new, sd_new, c2_row[4:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      posted <= 1'b0;
      ev_deferred <= 1'b0;
    end else begin
      posted <= post;
      queue_tail <= tail;
      queue_count <= fill - {2'd0, pop};
      if (pop) begin
        queue_head <= queue_head + 2'd1;
      end
      ev_deferred <= c2_valid & (defect_change | aps_change) & ~queue_room;
    end
  end

endmodule
