  // AHB-LITE MASTER
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam int AHB_TIMEOUT = 4000;

  int ahb_accesses;
  int ahb_errors;
  longint ahb_start_cycle;
  longint ahb_done_cycle;
  int fab_resets;  // rst_fab_n assertions so far
  int fab_crossings;  // OKAY transfers to the core since the request toggle was cleared
  logic [2:0] ahb_size;

  function automatic void ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_haddr = '0;
    ahb_hwdata = '0;
  endfunction

  // The master shares rst_fab_n. It drives IDLE from the assertion, abandons
  // its transfer at the next falling edge, even after a pulse that ended
  // between two edges, and drops the requests queued before the reset.
  function automatic void fab_reset_assert();
    rst_fab_n = 1'b0;
    fab_resets++;
    fab_crossings = 0;
    ahb_idle();
  endfunction

  // One single transfer. Signals change at the falling edge of clk_fab, and
  // hreadyout seen there is the value the slave presents at the next rising edge.
  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              input int resets_at_start, output logic [31:0] rdata, output bit error);
    int waited;
    bit stop;
    error = 1'b0;
    rdata = 'x;
    waited = 0;
    ahb_start_cycle = cycle;

    // address phase
    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = write;
    ahb_hsize = ahb_size;
    ahb_haddr = address;
    stop = 0;
    while (!stop) begin
      if (fab_resets != resets_at_start) begin
        ahb_idle();
        error = 1'b1;
        return;
      end
      if (ahb_hreadyout === 1'b1)
        stop = 1;
      else begin
        waited++;
        if (waited > AHB_TIMEOUT) begin
          fail($sformatf("AHB address phase at %h never accepted", address));
          ahb_idle();
          error = 1'b1;
          return;
        end
        @(negedge clk_fab);
      end
    end

    // data phase
    @(negedge clk_fab);
    ahb_idle();
    if (write)
      ahb_hwdata = wdata;
    stop = 0;
    while (!stop) begin
      if (fab_resets != resets_at_start) begin
        ahb_idle();
        error = 1'b1;
        return;
      end
      if (ahb_hreadyout === 1'b1) begin
        stop = 1;
        rdata = ahb_hrdata;
        error = (ahb_hresp === 1'b1);
        if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1)
          fail($sformatf("AHB hresp unknown at %h", address));
      end else begin
        if (ahb_hresp === 1'b1) begin
          // first cycle of a two-cycle ERROR response
          @(negedge clk_fab);
          if (fab_resets == resets_at_start && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1))
            fail($sformatf("AHB ERROR response at %h not two cycles", address));
          continue;
        end
        waited++;
        if (waited > AHB_TIMEOUT) begin
          fail($sformatf("AHB data phase at %h never completed", address));
          error = 1'b1;
          return;
        end
        @(negedge clk_fab);
      end
    end
    ahb_done_cycle = cycle;
    ahb_accesses++;
    if (error)
      ahb_errors++;
  endtask


  // Every transfer runs in this one process, and the tasks below hand it
  // their requests, so the transfer's code exists once in the build.
  typedef struct {
    bit write;
    logic [15:0] address;
    logic [31:0] wdata;
    int resets;
    bit counted;
  } ahb_request_t;

  ahb_request_t ahb_requests [$];
  int ahb_issued;
  int ahb_completed;
  logic [31:0] ahb_result_data [int];
  bit ahb_result_error [int];

  initial begin
    ahb_request_t request;
    logic [31:0] data;
    bit error;
    ahb_issued = 0;
    ahb_completed = 0;
    forever begin
      while (ahb_requests.size() == 0)
        @(negedge clk_fab);
      request = ahb_requests.pop_front();
      if (request.resets != fab_resets || rst_fab_n !== 1'b1) begin
        data = 'x;
        error = 1'b1;
      end else begin
        ahb_transfer(request.write, request.address, request.wdata, request.resets, data, error);
        // An ERROR may or may not have crossed, so a run that relies on the
        // count makes none
        if (request.counted && !error && request.resets == fab_resets && request.address[15:8] != 8'h00)
          fab_crossings++;
      end
      ahb_result_data[ahb_completed + 1] = data;
      ahb_result_error[ahb_completed + 1] = error;
      ahb_completed++;
    end
  end

  // Queues a transfer without waiting, so several run back to back
  function automatic int ahb_post(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                                  input bit counted = 1);
    ahb_request_t request;
    request.write = write;
    request.address = address;
    request.wdata = wdata;
    request.resets = fab_resets;
    request.counted = counted;
    ahb_requests.push_back(request);
    ahb_issued++;
    return ahb_issued;
  endfunction

  task automatic ahb_wait(input int ticket, output logic [31:0] rdata, output bit error);
    while (ahb_completed < ticket)
      @(negedge clk_fab);
    rdata = ahb_result_data[ticket];
    error = ahb_result_error[ticket];
    ahb_result_data.delete(ticket);
    ahb_result_error.delete(ticket);
  endtask

  task automatic ahb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    ahb_wait(ahb_post(write, address, wdata), rdata, error);
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    ahb_access(1'b1, address, data, unused, error);
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data, output bit error);
    ahb_access(1'b0, address, '0, data, error);
  endtask

  // Accesses that must end OKAY
  task automatic write_ok(input logic [15:0] address, input logic [31:0] data);
    bit error;
    ahb_write(address, data, error);
    if (error)
      fail($sformatf("write %h to %h ended with ERROR", data, address));
  endtask

  task automatic read_ok(input logic [15:0] address, output logic [31:0] data);
    bit error;
    ahb_read(address, data, error);
    if (error)
      fail($sformatf("read of %h ended with ERROR", address));
    if ($isunknown(data))
      fail($sformatf("read of %h returned unknown bits %h", address, data));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] want, input logic [31:0] mask);
    logic [31:0] data;
    read_ok(address, data);
    if ((data & mask) !== (want & mask))
      fail($sformatf("read of %h gave %h, want %h (mask %h)", address, data, want, mask));
  endtask

  task automatic write_error(input logic [15:0] address, input logic [31:0] data);
    bit error;
    ahb_write(address, data, error);
    if (!error)
      fail($sformatf("write %h to %h ended OKAY, want ERROR", data, address));
  endtask

  task automatic read_error(input logic [15:0] address);
    bit error;
    logic [31:0] data;
    ahb_read(address, data, error);
    if (!error)
      fail($sformatf("read of %h ended OKAY, want ERROR", address));
  endtask
