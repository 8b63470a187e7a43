// Register access after core and fabric resets
`timescale 1ns/1ps

module qdm_reset_order_tb;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_LOCK_THRESH = 12'h010;
  localparam logic [31:0] LOCK_THRESH_RESET = 32'd150;

  // Below this delay the first transfer comes less than 6 fabric cycles after the core domain
  // leaves reset, where ERROR is allowed. It is then checked only for a legal response.
  localparam int STRICT_DELAY = 6;
  localparam int LAST_DELAY = 80;
  localparam int FIRST_DATA_PHASE_LIMIT = 13;

  // Clocks, 80 MHz core and 50 MHz fabric. Core edge j is at 3 + 12.5 (j - 1) ns and
  // fabric edge k at 10 + 20 (k - 1) ns, so release times can be planned ahead.
  logic core_clk;
  logic ahb_hclk;

  initial begin
    core_clk = 1'b0;
    #3;
    forever begin
      core_clk = 1'b1;
      #6.25;
      core_clk = 1'b0;
      #6.25;
    end
  end

  initial begin
    ahb_hclk = 1'b0;
    #10;
    forever begin
      ahb_hclk = 1'b1;
      #10;
      ahb_hclk = 1'b0;
      #10;
    end
  end

  function automatic real core_time(longint edge_number);
    return 3.0 + 12.5 * real'(edge_number - 1);
  endfunction

  function automatic real fabric_time(longint edge_number);
    return 10.0 + 20.0 * real'(edge_number - 1);
  endfunction

  // Fabric edges at or before a time
  function automatic longint fabric_edges_until(real t);
    return longint'($floor((t - 10.0) / 20.0)) + 1;
  endfunction

  // Design under test
  logic core_rst_n;
  logic rs_corr_valid;
  logic [15:0] rs_rate;
  logic [15:0] rs_phase;
  logic fec_valid;
  logic [7:0] fec_symbol;
  logic [7:0] fec_soft;
  logic ahb_hresetn;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [7:0] scan_out;

  qdm_slice dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rs_valid      (1'b0),
    .rs_i          (10'h0),
    .rs_q          (10'h0),
    .rs_corr_valid (rs_corr_valid),
    .rs_rate       (rs_rate),
    .rs_phase      (rs_phase),
    .fec_valid     (fec_valid),
    .fec_symbol    (fec_symbol),
    .fec_soft      (fec_soft),
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // Edge counters and the bus outputs as sampled at each fabric edge
  longint core_edge;
  longint fabric_edge;
  logic edge_ready;
  logic edge_resp;
  logic [31:0] edge_rdata;

  initial begin
    core_edge = 0;
    fabric_edge = 0;
  end

  always @(posedge core_clk) core_edge = core_edge + 1;

  always @(posedge ahb_hclk) begin
    fabric_edge = fabric_edge + 1;
    edge_ready = ahb_hreadyout;
    edge_resp = ahb_hresp;
    edge_rdata = ahb_hrdata;
  end

  // Drive 1 ns after each edge to stay clear of the edge's own updates
  task automatic after_core_edge(longint target);
    do begin
      @(posedge core_clk);
      #1;
    end while (core_edge < target);
  endtask

  task automatic after_fabric_edge(longint target);
    do begin
      @(posedge ahb_hclk);
      #1;
    end while (fabric_edge < target);
  endtask

  int errors;
  int transfers;

  // Print the first failures in full, then count the rest
  localparam int PRINTED_FAILURES = 24;

  function automatic void fail(string message);
    if (errors < PRINTED_FAILURES) $display("reset_order: FAIL: %0s", message);
    if (errors == PRINTED_FAILURES) $display("reset_order: further failures are counted, not printed");
    errors++;
  endfunction

  // AHB-Lite master, one transfer at a time
  typedef enum {OKAY, ERROR, ILLEGAL, HANG} outcome_t;

  // Outcome of the last transfer
  outcome_t outcome;
  logic [31:0] response_rdata;
  int response_cycles;
  string response_detail;

  function automatic string outcome_name(outcome_t outcome);
    case (outcome)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      ILLEGAL: return "illegal response";
      default: return "hang";
    endcase
  endfunction

  task automatic drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'h0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = 32'h0;
  endtask

  task automatic drive_address(bit write, logic [11:0] address);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
  endtask

  // Follow a data phase from its first edge and check every cycle against AHB-Lite
  task automatic data_phase(bit write, logic [31:0] data);
    bit error_first;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? data : 32'h0;
    error_first = 1'b0;
    response_cycles = 0;
    outcome = HANG;
    response_rdata = 32'h0;
    response_detail = "";
    while (outcome == HANG && response_cycles < 200) begin
      after_fabric_edge(fabric_edge + 1);
      response_cycles++;
      if ((edge_ready ^ edge_resp) === 1'bx) begin
        outcome = ILLEGAL;
        response_detail = " (hreadyout or hresp unknown)";
      end else if (error_first) begin
        if (edge_ready === 1'b1 && edge_resp === 1'b1) begin
          outcome = ERROR;
        end else begin
          outcome = ILLEGAL;
          response_detail = " (ERROR response not two cycles long)";
        end
      end else if (edge_resp === 1'b1) begin
        if (edge_ready === 1'b1) begin
          outcome = ILLEGAL;
          response_detail = " (ERROR response without its first cycle)";
        end
        error_first = 1'b1;
      end else if (edge_ready === 1'b1) begin
        outcome = OKAY;
        response_rdata = edge_rdata;
        if (write && edge_rdata !== 32'h0) begin
          outcome = ILLEGAL;
          response_detail = " (hrdata not 0 after a write)";
        end
      end else if (edge_rdata !== 32'h0) begin
        outcome = ILLEGAL;
        response_detail = " (hrdata not 0 in a wait state)";
      end
    end
    ahb_hwdata = 32'h0;
    transfers++;
  endtask

  // A transfer with its address phase at fabric edge address_edge
  task automatic transfer(bit write, logic [11:0] address, logic [31:0] data, longint address_edge);
    after_fabric_edge(address_edge - 1);
    drive_address(write, address);
    after_fabric_edge(address_edge);
    data_phase(write, data);
  endtask

  task automatic expect_okay(bit write, logic [31:0] value, string what);
    if (outcome != OKAY)
      fail($sformatf("%0s: %0s%0s after %0d fabric cycles", what, outcome_name(outcome), response_detail,
                     response_cycles));
    else if (!write && response_rdata !== value)
      fail($sformatf("%0s: OKAY with 0x%08h, expected 0x%08h", what, response_rdata, value));
  endtask

  task automatic expect_error(string what);
    if (outcome != ERROR)
      fail($sformatf("%0s: %0s%0s, expected ERROR", what, outcome_name(outcome), response_detail));
  endtask

  // Plain transfers once the resets are settled
  task automatic bus_write(logic [11:0] address, logic [31:0] data, string what);
    transfer(1'b1, address, data, fabric_edge + 1);
    expect_okay(1'b1, data, what);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] value, string what);
    transfer(1'b0, address, 32'h0, fabric_edge + 1);
    expect_okay(1'b0, value, what);
  endtask

  // Check the idle fabric outputs while the fabric domain is in reset
  bit check_fabric_reset;

  always @(posedge ahb_hclk) begin
    if (check_fabric_reset && ahb_hresetn === 1'b0
        && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'h0))
      fail($sformatf("fabric reset: hreadyout %b, hresp %b, hrdata 0x%08h at fabric edge %0d", ahb_hreadyout,
                     ahb_hresp, ahb_hrdata, fabric_edge));
  end

  // Assert both resets together, after a fabric edge
  task automatic assert_both_resets();
    after_fabric_edge(fabric_edge + 1);
    drive_idle();
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    check_fabric_reset = 1'b1;
    after_fabric_edge(fabric_edge + 6);
  endtask

  // Release the core reset after core edge release_edge, and the fabric reset after fabric edge
  // 0, which is the delay-th fabric edge after the core domain leaves reset (2 core edges
  // later). Delay 0 puts edge 0 just before that. The first transfer has its address phase at
  // fabric edge first (1 for the edge right after the release).
  task automatic release_in_order(int delay, int first, bit write, logic [31:0] data, output real spacing);
    longint release_edge;
    longint edge_zero;
    release_edge = core_edge + 4;
    edge_zero = fabric_edges_until(core_time(release_edge + 2)) + delay;
    spacing = (fabric_time(edge_zero + first) - core_time(release_edge + 2)) / 20.0;
    fork
      begin
        after_core_edge(release_edge);
        core_rst_n = 1'b1;
      end
      begin
        after_fabric_edge(edge_zero);
        ahb_hresetn = 1'b1;
        check_fabric_reset = 1'b0;
        if (first == 1) begin
          drive_address(write, REG_LOCK_THRESH);
          after_fabric_edge(edge_zero + 1);
          data_phase(write, data);
        end else begin
          transfer(write, REG_LOCK_THRESH, data, edge_zero + first);
        end
      end
    join
  endtask

  // Both resets, the core released first
  task automatic core_then_fabric(int delay, int first, bit write);
    real spacing;
    string what;
    logic [31:0] data;
    data = 32'h1000 + 32'(delay * 8 + first);
    what = $sformatf("delay %0d, %0s at edge %0d", delay, write ? "write" : "read", first);
    assert_both_resets();
    release_in_order(delay, first, write, data, spacing);
    if (delay >= STRICT_DELAY) begin
      expect_okay(write, LOCK_THRESH_RESET, what);
      if (outcome == OKAY && first == 1 && response_cycles > FIRST_DATA_PHASE_LIMIT)
        fail($sformatf("%0s: data phase of %0d fabric cycles, more than %0d", what, response_cycles,
                       FIRST_DATA_PHASE_LIMIT));
      if (write) expect_register(REG_LOCK_THRESH, data, {what, ", read back"});
      else expect_register(REG_LOCK_THRESH, LOCK_THRESH_RESET, {what, ", read again"});
    end else begin
      if (outcome == ILLEGAL || outcome == HANG)
        fail($sformatf("%0s: %0s%0s", what, outcome_name(outcome), response_detail));
      $display("reset_order: %0s, %0.2f fabric cycles after the core domain left reset: %0s in %0d cycles%0s", what,
               spacing, outcome_name(outcome), response_cycles,
               (outcome == OKAY && !write) ? $sformatf(", data 0x%08h", response_rdata) : "");
      after_fabric_edge(fabric_edge + 12);
      expect_register(REG_ID, 32'h5144_4D01, {what, ", next read"});
    end
  endtask

  // Core reset alone, with the fabric running
  task automatic core_reset_alone(int fabric_cycles, bit expect_normal);
    longint release_edge;
    longint address_edge;
    real out_of_reset;
    string what;
    bus_write(REG_LOCK_THRESH, 32'h55, "core reset alone, set-up write");
    after_core_edge(core_edge + 1);
    core_rst_n = 1'b0;
    after_fabric_edge(fabric_edge + 4);
    transfer(1'b0, REG_LOCK_THRESH, 32'h0, fabric_edge + 1);
    expect_error("core reset alone, read during the reset");
    transfer(1'b1, REG_LOCK_THRESH, 32'h66, fabric_edge + 1);
    expect_error("core reset alone, write during the reset");
    release_edge = core_edge + 3;
    out_of_reset = core_time(release_edge + 2);
    address_edge = fabric_edges_until(out_of_reset + 20.0 * fabric_cycles) + 1;
    what = $sformatf("core reset alone, read %0.2f fabric cycles after the core domain left reset",
                     (fabric_time(address_edge) - out_of_reset) / 20.0);
    after_core_edge(release_edge);
    core_rst_n = 1'b1;
    transfer(1'b0, REG_LOCK_THRESH, 32'h0, address_edge);
    if (expect_normal) expect_okay(1'b0, LOCK_THRESH_RESET, what);
    else expect_error(what);
    $display("reset_order: %0s: %0s", what, outcome_name(outcome));
    after_fabric_edge(fabric_edge + 8);
    expect_register(REG_LOCK_THRESH, LOCK_THRESH_RESET, "core reset alone, register after the reset");
  endtask

  // Fabric reset alone, with the core running
  task automatic fabric_reset_alone(int first, bit write);
    longint edge_zero;
    string what;
    what = $sformatf("fabric reset alone, %0s at edge %0d", write ? "write" : "read", first);
    bus_write(REG_LOCK_THRESH, 32'h77, {what, ", set-up write"});
    after_fabric_edge(fabric_edge + 1);
    ahb_hresetn = 1'b0;
    check_fabric_reset = 1'b1;
    edge_zero = fabric_edge + 5;
    after_fabric_edge(edge_zero);
    ahb_hresetn = 1'b1;
    check_fabric_reset = 1'b0;
    transfer(write, REG_LOCK_THRESH, 32'h88, edge_zero + first);
    expect_okay(write, 32'h77, what);
    if (outcome == OKAY && response_cycles > FIRST_DATA_PHASE_LIMIT)
      fail($sformatf("%0s: data phase of %0d fabric cycles, more than %0d", what, response_cycles,
                     FIRST_DATA_PHASE_LIMIT));
    expect_register(REG_LOCK_THRESH, write ? 32'h88 : 32'h77, {what, ", read back"});
  endtask

  // Program
  initial begin
    int errors_before;
    errors = 0;
    transfers = 0;
    check_fabric_reset = 1'b0;
    drive_idle();
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;

    // release the fabric reset, then the core reset
    after_fabric_edge(4);
    ahb_hresetn = 1'b1;
    after_core_edge(core_edge + 2);
    core_rst_n = 1'b1;
    after_fabric_edge(fabric_edge + 14);
    expect_register(REG_ID, 32'h5144_4D01, "power-up");

    $display("reset_order: both resets, core released first, fabric released 0 to %0d fabric cycles after the core domain",
             LAST_DELAY);
    for (int delay = 0; delay <= LAST_DELAY; delay++) begin
      errors_before = errors;
      core_then_fabric(delay, 1, 1'b0);
      core_then_fabric(delay, 1, 1'b1);
      if (delay >= STRICT_DELAY) begin
        for (int first = 2; first <= 6; first++) core_then_fabric(delay, first, 1'b0);
        if (errors != errors_before)
          $display("reset_order: delay %0d, read and write at edge 1, reads at edges 2 to 6: %0d failures", delay,
                   errors - errors_before);
        else if (delay % 10 == 0)
          $display("reset_order: delay %0d, read and write at edge 1, reads at edges 2 to 6: every transfer performed",
                   delay);
      end
    end

    $display("reset_order: core reset alone, ERROR soon after the release, OKAY from 6 fabric cycles");
    core_reset_alone(0, 1'b0);
    core_reset_alone(6, 1'b1);

    $display("reset_order: fabric reset alone, first transfer at fabric edge 1 and 2");
    fabric_reset_alone(1, 1'b0);
    fabric_reset_alone(1, 1'b1);
    fabric_reset_alone(2, 1'b0);

    $display("reset_order: %0d transfers", transfers);
    if (errors == 0) $display("reset_order: PASS");
    else $display("reset_order: FAIL, %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $display("reset_order: FAIL: watchdog at %0t", $time);
    $finish;
  end

endmodule
