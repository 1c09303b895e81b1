// Request and acknowledge crossing of configuration accesses from the fabric clock to the core clock.
module psw_cfg_cross (
  // fabric side
  input  logic        clk_fab,
  input  logic        fab_rst,
  input  logic        core_rst_fab,
  input  logic        xfer_start,    // one cycle, in the data phase
  input  logic        xfer_write,    // held by the slave until done
  input  logic [15:2] xfer_addr,     // held by the slave until done
  input  logic [31:0] xfer_wdata,    // AHB write data, valid in the data phase
  output logic        xfer_done,
  output logic        xfer_err,
  output logic [31:0] xfer_rdata,
  output logic        ahb_irq,

  // core side
  input  logic        clk_core,
  input  logic        core_rst,
  input  logic        fab_rst_core,
  output logic        cfg_req,
  output logic        cfg_write,
  output logic [15:2] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_done,
  input  logic [31:0] cfg_rdata,
  input  logic        cfg_err,
  input  logic        core_irq
);

  localparam logic [6:0] TIMEOUT = 7'd127;

  // FABRIC SIDE
  logic        fab_clear;
  logic        req_toggle;
  logic        pending;
  logic [31:0] wdata_hold;
  logic        ack_sync;
  logic        ack_match;

  // core side state read across
  logic        ack_toggle;
  logic        resp_err;
  logic [31:0] resp_rdata;

  assign fab_clear = fab_rst | core_rst_fab;

  always_ff @(posedge clk_fab) begin
    if (fab_clear) begin
      req_toggle <= 1'b0;
      pending <= 1'b0;
    end else if (xfer_start) begin
      req_toggle <= ~req_toggle;
      pending <= 1'b1;
    end else if (ack_match) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (xfer_start) begin
      wdata_hold <= xfer_wdata;
    end
  end

  psw_sync #(.WIDTH(1)) u_ack_sync (
    .clk (clk_fab),
    .rst (fab_clear),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  assign ack_match = pending & (ack_sync == req_toggle);

  // A core reset ends the pending access, or one starting now, with ERROR.
  assign xfer_done = ack_match | (core_rst_fab & (pending | xfer_start));
  assign xfer_err = core_rst_fab | resp_err;
  assign xfer_rdata = resp_rdata;

  // interrupt level
  psw_sync #(.WIDTH(1)) u_irq_sync (
    .clk (clk_fab),
    .rst (fab_rst),
    .d   (core_irq),
    .q   (ahb_irq)
  );

  // CORE SIDE
  logic       core_clear;
  logic       req_sync;
  logic       req_seen;
  logic       busy;
  logic [6:0] wait_count;
  logic       finish;
  logic       timed_out;
  logic       pick_up;

  assign core_clear = core_rst | fab_rst_core;

  psw_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk_core),
    .rst (core_clear),
    .d   (req_toggle),
    .q   (req_sync)
  );

  // No new access starts while the fabric reset clears the handshake.
  assign pick_up = ~busy & (req_sync != req_seen) & ~fab_rst_core;
  assign timed_out = busy & (wait_count == TIMEOUT);
  assign finish = busy & ~cfg_req & (cfg_done | timed_out);

  // request pick-up and bus access
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      busy <= 1'b0;
      cfg_req <= 1'b0;
      wait_count <= '0;
    end else if (pick_up) begin
      busy <= 1'b1;
      cfg_req <= 1'b1;
      wait_count <= '0;
    end else begin
      cfg_req <= 1'b0;
      if (finish) begin
        busy <= 1'b0;
      end
      if (busy) begin
        wait_count <= wait_count + 7'd1;
      end
    end
  end

  // Address and data are stable in the fabric flops while the toggle crosses.
  always_ff @(posedge clk_core) begin
    if (pick_up) begin
      cfg_write <= xfer_write;
      cfg_addr <= xfer_addr;
      cfg_wdata <= wdata_hold;
    end
  end

  // handshake state
  // A fabric reset during a bus access lets the access finish. Its
  // acknowledge then repeats the cleared request value, so the fabric sees
  // no reply, and a new request waits until the access has ended.
  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      req_seen <= 1'b0;
      ack_toggle <= 1'b0;
    end else if (pick_up) begin
      req_seen <= req_sync;
    end else if (finish) begin
      ack_toggle <= req_seen;
    end
  end

  // reply held for the fabric
  // The core reset does not clear it. The slave sees the reset one fabric
  // edge after its pin falls and may take an acknowledge in that edge, so the
  // reply must still be the one of the access that the core has finished.
  // The fabric reads it only on an acknowledge, which follows its write.
  always_ff @(posedge clk_core) begin
    if (finish) begin
      resp_err <= cfg_err | ~cfg_done;
      resp_rdata <= cfg_rdata;
    end
  end

endmodule
