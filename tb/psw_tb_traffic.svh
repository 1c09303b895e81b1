  // TRAFFIC
  localparam int MODE_TAGGED = 0;
  localparam int MODE_SAME_PAYLOAD = 1;
  localparam int MODE_IDLE = 2;
  localparam int MODE_RANDOM = 3;
  localparam int MODE_OAM = 4;
  localparam int MODE_BIP_IDLE = 5;

  int traffic_mode [PORTS][CAL_SLOTS];
  logic [63:0] round_payload [PORTS];
  bit traffic_on;

  // path OAM clients: BIP-8 over data blocks, CV and APS blocks
  int oam_client [PORTS][CAL_SLOTS];
  logic [7:0] bip_sum [PORTS][CAL_SLOTS];
  int bip_gap [PORTS][CAL_SLOTS];
  int bip_every;
  logic [7:0] bip_flip [PORTS][CAL_SLOTS];
  logic [7:0] bip_flip_every [PORTS][CAL_SLOTS];  // flipped in every BIP block
  int cv_every [PORTS][CAL_SLOTS];
  longint cv_last [PORTS][CAL_SLOTS];
  logic [15:0] aps_send [PORTS][CAL_SLOTS];
  bit aps_pending [PORTS][CAL_SLOTS];
  int bip_blocks_sent;
  int cv_blocks_sent;
  int aps_blocks_sent;

  // strobe schedule
  int mf_rounds;
  int rounds_since_strobe;
  int strobes_to_skip = 0;
  bit strobe_extra = 0;
  bit strobe_stuck = 0;
  int strobes_sent;

  // measurement
  bit measuring;
  longint measure_cycles;
  longint client_blocks;
  int max_latency;
  int tagged_seen;
  int latency_of [int];
  int latency_commits [int];

  function automatic void traffic_all(int mode);
    for (int p = 0; p < PORTS; p++)
      for (int s = 0; s < CAL_SLOTS; s++)
        traffic_mode[p][s] = mode;
  endfunction

  function automatic block_t make_ingress(int p, int s);
    logic [63:0] payload;
    logic [1:0] header;
    case (traffic_mode[p][s])
      MODE_IDLE:
        return IDLE_BLOCK;
      MODE_SAME_PAYLOAD: begin
        header = ($urandom_range(1) == 0) ? HEADER_DATA : HEADER_CONTROL;
        return make_block(header, round_payload[p]);
      end
      MODE_RANDOM: begin
        payload = {$urandom(), $urandom()};
        payload[55:48] = payload[55:48] ^ ((payload[55:48] == TAG_MARK) ? 8'h01 : 8'h00);
        header = ($urandom_range(1) == 0) ? HEADER_DATA : HEADER_CONTROL;
        return make_block(header, payload);
      end
      MODE_OAM:
        return oam_client_block(p, s);
      MODE_BIP_IDLE:
        return bip_or_idle(p, s);
      default: begin
        if ($urandom_range(7) == 0)
          return tagged_block(HEADER_CONTROL, client_control_type($urandom_range(9)), cycle, p, s);
        return tagged_block(HEADER_DATA, 8'($urandom()), cycle, p, s);
      end
    endcase
  endfunction

  function automatic void oam_reset_client(int p, int c);
    bip_sum[p][c] = '0;
    bip_gap[p][c] = 0;
    bip_flip[p][c] = '0;
    bip_flip_every[p][c] = '0;
    cv_every[p][c] = 0;
    cv_last[p][c] = 0;
    aps_pending[p][c] = 0;
    aps_send[p][c] = '0;
  endfunction

  // A client's slot carries CV when due, then APS when asked, then BIP
  // every bip_every data blocks, else a data or control block.
  function automatic block_t oam_client_block(int p, int s);
    int c;
    longint round;
    block_t block;
    c = oam_client[p][s];
    if (c < 0)
      return IDLE_BLOCK;
    round = model.round_now + ((s == 0) ? 1 : 0);
    if (cv_every[p][c] > 0 && round >= cv_last[p][c] + cv_every[p][c]) begin
      cv_last[p][c] = round;
      cv_blocks_sent++;
      return oam_block(OAM_CV, 8'(c), 8'h00);
    end
    if (aps_pending[p][c]) begin
      aps_pending[p][c] = 0;
      aps_blocks_sent++;
      return oam_block(OAM_APS, aps_send[p][c][7:0], aps_send[p][c][15:8]);
    end
    if (bip_every > 0 && bip_gap[p][c] >= bip_every) begin
      block = oam_block(OAM_BIP, bip_sum[p][c] ^ bip_flip[p][c] ^ bip_flip_every[p][c], 8'h00);
      bip_sum[p][c] = '0;
      bip_gap[p][c] = 0;
      bip_flip[p][c] = '0;
      bip_blocks_sent++;
      return block;
    end
    if ($urandom_range(9) == 0)
      return tagged_block(HEADER_CONTROL, client_control_type($urandom_range(9)), cycle, p, s);
    block = tagged_block(HEADER_DATA, 8'($urandom()), cycle, p, s);
    bip_sum[p][c] ^= bip8_of(block);
    bip_gap[p][c]++;
    return block;
  endfunction

  // A client without data: a BIP block in even rounds, which carries only
  // its flipped bits, and the idle block in odd rounds
  function automatic block_t bip_or_idle(int p, int s);
    longint round;
    round = model.round_now + ((s == 0) ? 1 : 0);
    if (round % 2 != 0)
      return IDLE_BLOCK;
    bip_blocks_sent++;
    return oam_block(OAM_BIP, bip_flip_every[p][oam_client[p][s]], 8'h00);
  endfunction

  // Slot of the coming cycle as the block's calendar will count it
  function automatic bit strobe_due(output int next_slot);
    bit wrap;
    bit strobe;
    wrap = !model.calendar_known || model.slot_now == CAL_SLOTS - 1;
    strobe = 0;
    if (wrap && rounds_since_strobe + 1 >= mf_rounds) begin
      if (strobes_to_skip > 0)
        strobes_to_skip--;
      else
        strobe = 1;
    end
    if (strobe_extra) begin
      strobe = 1;
      strobe_extra = 0;
    end
    if (strobe_stuck)
      strobe = 1;
    if (!model.calendar_known)
      strobe = 1;
    if (strobe || wrap)
      next_slot = 0;
    else
      next_slot = model.slot_now + 1;
    if (wrap || strobe)
      rounds_since_strobe = strobe ? 0 : rounds_since_strobe + 1;
    return strobe;
  endfunction

  always @(negedge clk_core) begin
    block_t blocks [PORTS];
    block_t egress [PORTS];
    bit strobe;
    int next_slot;

    cycle++;
    if (cycle == 0)
      void'($urandom(seed + 1));
    for (int q = 0; q < PORTS; q++)
      egress[q] = egr_block[q * BLOCK_BITS +: BLOCK_BITS];

    strobe = strobe_due(next_slot);
    if (next_slot == 0)
      for (int p = 0; p < PORTS; p++) begin
        round_payload[p] = {$urandom(), $urandom()};
        round_payload[p][55:48] = round_payload[p][55:48] & 8'h7f;
        round_payload[p][7:0] = client_control_type($urandom_range(9));
      end
    for (int p = 0; p < PORTS; p++)
      blocks[p] = traffic_on ? make_ingress(p, next_slot) : IDLE_BLOCK;
    for (int p = 0; p < PORTS; p++)
      ing_block[p * BLOCK_BITS +: BLOCK_BITS] = blocks[p];
    mf_strobe = strobe;
    if (strobe)
      strobes_sent++;

    model.step_ingress(blocks, strobe);
    model.step_egress(egress);
    measure_egress(egress);
    watch_egress(egress);
  end

  // Latency from the tag, pin to pin, and the count of client blocks
  function automatic void measure_egress(block_t egress [PORTS]);
    longint unsigned sent;
    int p, s, t, latency, key;
    t = model.slot_of(cycle - PIPE_FIXED);
    for (int q = 0; q < PORTS; q++) begin
      if (measuring && !$isunknown(egress[q]) && !is_idle(egress[q]) && !is_oam(egress[q]))
        client_blocks++;
      if (t < 0 || !tag_of(egress[q], sent, p, s))
        continue;
      latency = int'(longint'(cycle[31:0]) - longint'(sent));
      if (latency < 0)
        latency += 1 << 32;
      // blocks that crossed a realigned calendar have no defined latency
      if (cycle - latency <= model.last_realign + 2)
        continue;
      tagged_seen++;
      if (latency > max_latency)
        max_latency = latency;
      if (latency != RESIDENCY + PIPE_FIXED + t - s)
        fail($sformatf("port %0d slot %0d to port %0d slot %0d took %0d cycles, want %0d", p, s, q, t, latency,
                       RESIDENCY + PIPE_FIXED + t - s));
      key = ((p * CAL_SLOTS + s) * PORTS + q) * CAL_SLOTS + t;
      if (latency_of.exists(key)) begin
        if (latency_of[key] != latency)
          fail($sformatf("latency of port %0d slot %0d to port %0d slot %0d changed from %0d to %0d", p, s, q, t,
                         latency_of[key], latency));
        if (latency_commits[key] != model.commits_taken)
          latency_commits[key] = -1;
      end else begin
        latency_of[key] = latency;
        latency_commits[key] = model.commits_taken;
      end
    end
    if (measuring)
      measure_cycles++;
  endfunction

  // EGRESS WATCH
  // Blocks of one egress port in pin order, with the slot and lookup round of each
  typedef struct {
    int slot;
    longint round;
    block_t block;
  } watched_t;

  bit watch_on = 0;
  int watch_port;
  watched_t watched [$];

  function automatic void watch_egress(block_t egress [PORTS]);
    watched_t item;
    if (!watch_on)
      return;
    item.slot = model.slot_of(cycle - PIPE_FIXED);
    if (item.slot < 0)
      return;
    item.round = model.round_of(cycle - PIPE_FIXED);
    item.block = egress[watch_port];
    watched.push_back(item);
  endfunction

  function automatic void watch_start(int q);
    watched.delete();
    watch_port = q;
    watch_on = 1;
  endfunction

  // Visits of one slot as watched
  function automatic void watched_slot(int t, output block_t blocks [$], output longint visit_rounds [$]);
    blocks = {};
    visit_rounds = {};
    foreach (watched[i])
      if (watched[i].slot == t) begin
        blocks.push_back(watched[i].block);
        visit_rounds.push_back(watched[i].round);
      end
  endfunction

  // Connections whose latency was measured before and after a commit
  function automatic int connections_across_commits();
    int count;
    count = 0;
    foreach (latency_commits[key])
      if (latency_commits[key] < 0)
        count++;
    return count;
  endfunction

  task automatic core_cycles(int count);
    repeat (count)
      @(negedge clk_core);
  endtask

  task automatic rounds(int count);
    core_cycles(count * CAL_SLOTS);
  endtask

  // Wait for the start of an ingress round (slot 0 driven in the coming cycle)
  task automatic round_start();
    @(negedge clk_core);
    while (model.slot_now != CAL_SLOTS - 1)
      @(negedge clk_core);
  endtask
