// Calendar slot, round parity and multiframe counter kept in step with the multiframe strobe.
module psw_calendar
  import psw_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                mf_strobe,
  input  logic [11:0]                         mf_length,   // rounds, 0 means 4096
  output logic [4:0]                          cal_slot,
  output logic                                cal_parity,
  output logic                                mf_start,
  output logic [PORTS-1:0][CAL_SLOTS-1:0]     cal_onehot,
  output logic [4:0]                          lk_slot,
  output logic                                lk_parity,
  output logic                                strobe_error,
  output logic                                strobe_missing
);

  localparam logic [4:0] LAST_SLOT = 5'(CAL_SLOTS - 1);

  logic        strobe_reg;   // pin register
  logic        locked;
  logic [11:0] mf_round;
  logic [11:0] mf_last;

  logic        slot_wrap;
  logic        round_wrap;
  logic        realign_slot;
  logic        realign_round;
  logic [4:0]  slot_next;
  logic        parity_next;
  logic [11:0] round_next;

  // NEXT STATE
  assign slot_wrap = cal_slot == LAST_SLOT;
  assign round_wrap = mf_round >= mf_last;

  // The pin register shows the strobe one cycle late, when the slot should read 1.
  assign realign_slot = strobe_reg && (cal_slot != 5'd1);
  assign realign_round = strobe_reg && (cal_slot == 5'd1) && (mf_round != 12'd0);

  always_comb begin
    slot_next = slot_wrap ? 5'd0 : cal_slot + 5'd1;
    parity_next = cal_parity ^ slot_wrap;
    round_next = mf_round;
    if (slot_wrap) begin
      round_next = round_wrap ? 12'd0 : mf_round + 12'd1;
    end
    if (realign_round) begin
      round_next = 12'd0;
    end

    // A realigned round takes the parity opposite to the one at the strobe's cycle.
    if (realign_slot) begin
      slot_next = 5'd2;
      parity_next = (cal_slot == 5'd0) ? cal_parity : ~cal_parity;
      round_next = 12'd0;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      strobe_reg <= 1'b0;
      locked <= 1'b0;
      cal_slot <= 5'd0;
      cal_parity <= 1'b0;
      mf_round <= 12'd0;
      mf_start <= 1'b1;
      strobe_error <= 1'b0;
      strobe_missing <= 1'b0;
    end else begin
      strobe_reg <= mf_strobe;
      locked <= locked | strobe_reg;
      cal_slot <= slot_next;
      cal_parity <= parity_next;
      mf_round <= round_next;
      mf_start <= slot_wrap && round_wrap && !realign_slot;
      strobe_error <= locked && (realign_slot || realign_round);
      strobe_missing <= !strobe_reg && (cal_slot == 5'd1) && (mf_round == 12'd0);
    end
  end

  // Registered so that the multiframe length leaves no subtractor on the counter path.
  always_ff @(posedge clk) begin
    mf_last <= mf_length - 12'd1;
  end

  // SLOT ONE-HOT PER PORT
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < CAL_SLOTS; c++) begin
        if (rst) begin
          cal_onehot[p][c] <= (c == 0);
        end else begin
          cal_onehot[p][c] <= slot_next == 5'(c);
        end
      end
    end
  end

  // LOOKUP STAGE
  always_ff @(posedge clk) begin
    lk_slot <= cal_slot;
    lk_parity <= cal_parity;
  end

endmodule
