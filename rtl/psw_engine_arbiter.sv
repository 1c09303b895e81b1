// Running compare of the sixteen request bytes of one group.
module psw_engine_arbiter (
  input  logic        clk,
  input  logic        word_load,       // word_data holds word word_index of the group
  input  logic [1:0]  word_index,
  input  logic [31:0] word_data,
  input  logic [3:0]  word_live,       // bytes of members below member_count
  input  logic [3:0]  member_count,
  input  logic [3:0]  wtr_member,      // 0 when no wait-to-restore bid
  input  logic        stage1_load,     // the keys of word stage1_word are registered
  input  logic [1:0]  stage1_word,
  input  logic        stage2_load,
  output logic [7:0]  win_key,         // {request type, 15 - member}
  output logic [3:0]  win_member,      // 15 - member bits of win_key, a copy for the entry pick
  output logic        win_far,
  output logic [3:0]  far_bridged,
  output logic        far_invalid
);

  localparam logic [3:0] REQ_LO = 4'd15;
  localparam logic [3:0] REQ_SFP = 4'd14;
  localparam logic [3:0] REQ_FS = 4'd13;
  localparam logic [3:0] REQ_SF = 4'd11;
  localparam logic [3:0] REQ_SD = 4'd9;
  localparam logic [3:0] REQ_MS = 4'd7;
  localparam logic [3:0] REQ_WTR = 4'd5;
  localparam logic [3:0] REQ_EXER = 4'd4;

  logic [3:0][7:0] byte_key;
  logic [3:0][7:0] byte_key_q;
  logic [7:0]      word_best;
  logic [7:0]      far_key;
  logic            far_bad;
  logic [7:0]      word_key;        // best key of the last word
  logic            word_loaded;
  logic [1:0]      word_loaded_index;
  logic [7:0]      running_key;     // best key of the words before it
  logic [7:0]      far_key_q;
  logic [7:0]      local_best;
  logic            far_wins;

  // request code first, then member, both halves compared side by side
  function automatic logic above(input logic [7:0] a, input logic [7:0] b);
    return (a[7:4] > b[7:4]) || ((a[7:4] == b[7:4]) && (a[3:0] > b[3:0]));
  endfunction

  // KEYS OF ONE WORD
  always_comb begin
    far_key = '0;
    far_bad = 1'b0;
    for (int b = 0; b < 4; b++) begin
      logic [7:0] data;
      logic [3:0] source;
      logic [3:0] kind;
      data = word_data[8*b +: 8];
      source = {word_index, 2'(b)};
      kind = '0;
      if (data[3:2] == 2'd3) begin
        kind = REQ_FS;
      end else if (data[1]) begin
        kind = REQ_SF;
      end else if (data[0]) begin
        kind = REQ_SD;
      end else if (data[3:2] == 2'd2) begin
        kind = REQ_MS;
      end else if (data[3:2] == 2'd1) begin
        kind = REQ_EXER;
      end
      byte_key[b] = {kind, 4'(4'd14 - source)};
      if ((kind == '0) || !word_live[b]) begin
        byte_key[b] = '0;
      end

      // protection path: lockout, SF-P, SD-P, or the wait-to-restore bid
      if (source == 4'd14) begin
        if (data[2]) begin
          byte_key[b] = {REQ_LO, 4'd15};
        end else if (data[1]) begin
          byte_key[b] = {REQ_SFP, 4'd15};
        end else if (data[0]) begin
          byte_key[b] = {REQ_SD, 4'd15};
        end else if (wtr_member != '0) begin
          byte_key[b] = {REQ_WTR, 4'(4'd15 - wtr_member)};
        end else begin
          byte_key[b] = '0;
        end
      end

      // far end: its request is taken apart in stage 2
      if (source == 4'd15) begin
        byte_key[b] = '0;
        case (data[7:4])
          REQ_LO, REQ_SFP: begin
            far_key = {data[7:4], 4'd15};
            far_bad = (data[3:0] != '0);
          end
          REQ_FS, REQ_SF, REQ_MS, REQ_WTR: begin
            far_key = {data[7:4], 4'(4'd15 - data[3:0])};
            far_bad = (data[3:0] == '0) || (data[3:0] > member_count);
          end
          // SD on member 0 carries the far end's own SD-P and is ignored
          REQ_SD: begin
            far_key = (data[3:0] == '0) ? 8'd0 : {data[7:4], 4'(4'd15 - data[3:0])};
            far_bad = data[3:0] > member_count;
          end
          default: begin
            far_key = '0;
          end
        endcase
        if (far_bad) begin
          far_key = '0;
        end
      end
    end
  end

  // The keys are registered in every cycle, so stage 1 starts from flops. The far end's are kept.
  always_ff @(posedge clk) begin
    byte_key_q <= byte_key;
    if (word_load) begin
      if (word_index == 2'd3) begin
        far_key_q <= far_key;
        far_bridged <= word_data[23:20];
        far_invalid <= far_bad;
      end
    end
  end

  // STAGE 1
  psw_engine_max4 u_word_max (
    .key      (byte_key_q),
    .best_key (word_best)
  );

  always_ff @(posedge clk) begin
    word_loaded <= stage1_load;
    word_loaded_index <= stage1_word;
    if (stage1_load) begin
      word_key <= word_best;
    end
  end

  // FAR END
  // While word 3 passes stage 1, the far end's key is compared with its bytes, with the best of
  // word 2 and with the running best of words 0 and 1, so stage 2 only picks.
  always_ff @(posedge clk) begin
    if (stage1_load && (stage1_word == 2'd3)) begin
      far_wins <= above(far_key_q, running_key) && above(far_key_q, word_key)
                  && above(far_key_q, byte_key_q[0]) && above(far_key_q, byte_key_q[1])
                  && above(far_key_q, byte_key_q[2]) && above(far_key_q, byte_key_q[3]);
    end
  end

  // RUNNING BEST
  // Each word's best joins the running best a cycle after stage 1. Equal keys come from the same
  // source, so the order of the compares does not change the result.
  always_ff @(posedge clk) begin
    if (word_loaded && (word_loaded_index != 2'd3)) begin
      if ((word_loaded_index == 2'd0) || above(word_key, running_key)) begin
        running_key <= word_key;
      end
    end
  end

  // STAGE 2
  // Word 3 joins here, and the far end wins only above every local key.
  assign local_best = above(word_key, running_key) ? word_key : running_key;

  always_ff @(posedge clk) begin
    if (stage2_load) begin
      win_key <= far_wins ? far_key_q : local_best;
      win_member <= far_wins ? far_key_q[3:0] : local_best[3:0];
      win_far <= far_wins;
    end
  end

endmodule
