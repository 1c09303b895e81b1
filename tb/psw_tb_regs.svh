  // REGISTER MAP
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CORE_STATE = 16'h0004;
  localparam logic [15:0] REG_FABRIC_UNUSED = 16'h0008;
  localparam logic [31:0] ID_VALUE = 32'h5053_5701;

  localparam logic [15:0] REG_CONTROL = 16'h0100;
  localparam logic [15:0] REG_STATUS = 16'h0104;
  localparam logic [15:0] REG_MF_LENGTH = 16'h0108;
  localparam logic [15:0] REG_COMMIT_COUNT = 16'h010C;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h0110;
  localparam logic [15:0] REG_IRQ_MASK = 16'h0114;

  localparam int CONTROL_HOLD = 0;
  localparam int CONTROL_COMMIT = 1;
  localparam int STATUS_HOLD_GRANTED = 0;
  localparam int STATUS_COMMIT_PENDING = 1;
  localparam int STATUS_COMMIT_ARMED = 2;
  localparam int STATUS_STEP_BUSY = 3;
  localparam int IRQ_STROBE_ERROR = 0;
  localparam int IRQ_STROBE_MISSING = 1;
  localparam int IRQ_ENGINE_FAIL = 2;
  localparam int IRQ_OAM = 3;
  localparam int IRQ_FAR_END = 4;

  localparam logic [15:0] SHADOW_BASE = 16'h2000;
  localparam logic [15:0] ACTIVE_BASE = 16'h4000;

  function automatic logic [15:0] map_address(logic [15:0] base, int map, int port, int k);
    return base + 16'(map * 16'h800) + 16'(port * 16'h100) + 16'(k * 4);
  endfunction

  localparam logic [15:0] OAM_STATUS = 16'h8000;
  localparam logic [15:0] OAM_OVERFLOW = 16'h8004;
  localparam logic [15:0] OAM_SD_THRESHOLD = 16'h8008;
  localparam logic [15:0] OAM_SD_WINDOW = 16'h800C;
  localparam logic [15:0] OAM_CV_TICK = 16'h8010;

  function automatic logic [15:0] client_table_address(int port, int slot);
    return 16'h8400 + 16'(port * 16'h80) + 16'(slot * 4);
  endfunction

  function automatic logic [15:0] client_state_address(int port, int client, int word);
    return 16'h9000 + 16'(port * 16'h200) + 16'(client * 16'h10) + 16'(word * 4);
  endfunction

  // RESETS
  // The egress shows the idle block from the cycle after the core reset is
  // first high, which is the next cycle or the one after for an assertion at
  // an arbitrary phase. Power-up holds both pins for a few cycles of their
  // own clocks, and every later pulse is at the minimum.
  localparam int RESET_IDLE_CYCLES = 1;
  localparam int CORE_RESET_MIN = 4;
  localparam int FAB_RESET_MIN = 2;
  localparam real RESET_PIN_NS = 0.64;
  localparam int OAM_CLEAR_CYCLES = 128;

  // The fabric reset ends on the second or third rising edge of clk_fab
  // after the pin rises, by the phase of the two clocks. A transfer sampled
  // on the first two edges is ignored and ends OKAY, one on the third may
  // complete, and one on the fourth completes.
  localparam int FAB_RESET_END_EDGES = 3;

  // The last request sampled in S comes in S - 1, and the round that enters
  // the pins from S is the first that the new maps carry
  function automatic void configure_model();
    model.commit_cutoff_min = 1;
    model.commit_cutoff_max = 1;
    model.commit_delay_min = 1;
    model.commit_delay_max = 1;
  endfunction
