// Reset release for the core and fabric domains, each held until the other side has cleared its end of the crossing.
module psw_reset_ctrl (
  input  logic clk_core,
  input  logic clk_fab,
  input  logic rst_core_n,
  input  logic rst_fab_n,
  output logic core_rst,      // core domain reset
  output logic fab_rst,       // fabric domain reset
  output logic core_rst_fab,  // core reset seen in the fabric domain
  output logic fab_rst_core   // fabric domain reset seen in the core domain
);

  logic core_release_n;
  logic fab_release_n;
  logic fab_pin_core;
  logic core_pin_fab;
  logic fab_clear_async;

  // COPIES FOR THE OTHER DOMAIN
  psw_reset_sync u_core_in_fab (
    .clk         (clk_fab),
    .rst_n_async (rst_core_n),
    .rst_out     (core_pin_fab)
  );

  psw_reset_sync u_fab_in_core (
    .clk         (clk_core),
    .rst_n_async (rst_fab_n),
    .rst_out     (fab_pin_core)
  );

  // OWN DOMAIN RESETS
  // Each domain is released only after the other domain's copy of its pin
  // has been released. The copy is a flop output, so the gate cannot
  // glitch while the pin is high. At the functional clocks the core copy
  // of the fabric pin is always released first, and the fabric gate only
  // matters where the two clocks come closer.
  assign core_release_n = rst_core_n & ~core_pin_fab;
  assign fab_release_n = rst_fab_n & ~fab_pin_core;

  psw_reset_sync u_core (
    .clk         (clk_core),
    .rst_n_async (core_release_n),
    .rst_out     (core_rst)
  );

  psw_reset_sync u_fab (
    .clk         (clk_fab),
    .rst_n_async (fab_release_n),
    .rst_out     (fab_rst)
  );

  // CORE END OF THE HANDSHAKE UNDER A FABRIC RESET
  // The core end is cleared from the fabric reset itself, not from the pin,
  // so it stays cleared until the fabric end has cleared its request toggle
  // on a fabric edge and that value has crossed. A copy of the pin alone
  // could be released before the first fabric edge of a short pulse, and the
  // core end then replayed the last request and answered the next one with
  // its stale reply. A new request needs two fabric edges after the fabric
  // reset ends before its toggle changes, and this copy ends two core edges
  // after it, and its flop below one edge later.
  psw_reset_sync u_fab_clear_in_core (
    .clk         (clk_core),
    .rst_n_async (~fab_rst),
    .rst_out     (fab_clear_async)
  );

  // COPIES FOR THE CROSSING
  // Both copies above are asserted asynchronously, so one edge could see them at
  // one load of the crossing and not at another, and a half-cleared handshake
  // starts a core access or leaves the slave waiting. The crossing takes each
  // copy from one flop of its own domain, so that all its loads see it at one edge.
  always_ff @(posedge clk_fab) begin
    core_rst_fab <= core_pin_fab;
  end

  always_ff @(posedge clk_core) begin
    fab_rst_core <= fab_clear_async;
  end

endmodule
