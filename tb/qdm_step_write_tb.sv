// STEPS writes during a tap update
`timescale 1ns/1ps

// One slice with its own bus master and sample driver
module qdm_step_write_copy #(
  parameter int LANDING = 4,
  parameter bit DECISION_DIRECTED = 1'b0,
  parameter logic [15:0] WRITTEN = 16'h0505
) (
  input logic core_clk,
  input logic ahb_hclk
);

  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_RETUNE = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_LOCK_THRESH = 12'h010;
  localparam logic [11:0] REG_STEPS = 12'h018;
  localparam logic [11:0] REG_SYMBOLS = 12'h02C;
  localparam logic [15:0] BASE_STEPS = 16'h0A0A;
  localparam int DD = 2;

  localparam int LEAD_SYMBOLS = DECISION_DIRECTED ? 280 : 40;
  localparam int SINGLES = 6;
  localparam int CRITICAL = 3;
  localparam int TAIL_SYMBOLS = 40;
  localparam int LOG_SIZE = 1024;

  function automatic string mode();
    return DECISION_DIRECTED ? "decision-directed" : "blind";
  endfunction

  // Design under test
  logic core_rst_n;
  logic rs_valid;
  logic [9:0] rs_i;
  logic [9:0] rs_q;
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
    .rs_valid      (rs_valid),
    .rs_i          (rs_i),
    .rs_q          (rs_q),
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

  // Edge counters and the outputs as sampled at each edge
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

  // Output log, compared with the reference copies
  logic [47:0] log_entry [LOG_SIZE];
  int log_count;
  int errors;
  bit done;

  function automatic void record(logic [15:0] kind, logic [31:0] value);
    if (log_count < LOG_SIZE) log_entry[log_count] = {kind, value};
    log_count++;
  endfunction

  always @(posedge core_clk) begin
    if (fec_valid === 1'b1) record(16'hDEC0, {16'h0, fec_symbol, fec_soft});
    if (rs_corr_valid === 1'b1) record(16'hC044, {rs_rate, rs_phase});
  end

  function automatic void fail(string message);
    $display("step_write: FAIL: %0s, landing at +%0d: %0s", mode(), LANDING, message);
    errors++;
  endfunction

  // AHB-Lite master, one transfer at a time
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input longint address_edge, output logic [31:0] rdata);
    int waits;
    if (address_edge == 0) address_edge = fabric_edge + 1;
    after_fabric_edge(address_edge - 1);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    after_fabric_edge(address_edge);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? data : 32'h0;
    waits = 0;
    do begin
      after_fabric_edge(fabric_edge + 1);
      waits++;
    end while (edge_ready !== 1'b1 && waits < 100);
    ahb_hwdata = 32'h0;
    if (edge_ready !== 1'b1) fail($sformatf("transfer to 0x%03h did not complete", address));
    else if (edge_resp !== 1'b0) fail($sformatf("transfer to 0x%03h got ERROR", address));
    rdata = edge_rdata;
  endtask

  task automatic bus_write(logic [11:0] address, logic [31:0] data, longint address_edge = 0);
    logic [31:0] unused;
    transfer(1'b1, address, data, address_edge, unused);
  endtask

  task automatic bus_read(logic [11:0] address, output logic [31:0] data);
    transfer(1'b0, address, 32'h0, 0, data);
  endtask

  // 256-QAM channel with an echo, a fixed phase turn and a little noise
  logic [63:0] random_state;
  int level_i [3];
  int level_q [3];

  function automatic logic [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int new_level();
    return 32 * int'(next_random() >> 60) - 240;
  endfunction

  function automatic int noise();
    return int'(next_random() >> 62) - 1;
  endfunction

  // Turn by about 6 degrees (1018 and 107 over 1024)
  task automatic turn(input int i_in, input int q_in, output int i_out, output int q_out);
    i_out = (1018 * i_in - 107 * q_in) / 1024 + noise();
    q_out = (107 * i_in + 1018 * q_in) / 1024 + noise();
  endtask

  // Put the even sample on time with an echo of the previous symbol and the odd one halfway
  // to the next symbol
  task automatic symbol_samples(output int even_i, output int even_q, output int odd_i, output int odd_q);
    level_i[2] = level_i[1];
    level_q[2] = level_q[1];
    level_i[1] = level_i[0];
    level_q[1] = level_q[0];
    level_i[0] = new_level();
    level_q[0] = new_level();
    turn(level_i[1] + level_i[2] / 12 - level_q[2] / 24, level_q[1] + level_q[2] / 12 + level_i[2] / 24,
         even_i, even_q);
    turn((level_i[1] + level_i[0]) / 2, (level_q[1] + level_q[0]) / 2, odd_i, odd_q);
  endtask

  // Samples
  task automatic offer(int i, int q);
    rs_valid = 1'b1;
    rs_i = i[9:0];
    rs_q = q[9:0];
  endtask

  task automatic offer_nothing();
    rs_valid = 1'b0;
    rs_i = 10'h0;
    rs_q = 10'h0;
  endtask

  // Two samples in every 11 core cycles
  task automatic stream(int symbols);
    int even_i, even_q, odd_i, odd_q;
    longint start;
    start = core_edge + 2;
    for (int n = 0; n < symbols; n++) begin
      symbol_samples(even_i, even_q, odd_i, odd_q);
      after_core_edge(start + 11 * n - 1);
      offer(even_i, even_q);
      after_core_edge(start + 11 * n + 4);
      offer(odd_i, odd_q);
      after_core_edge(start + 11 * n + 5);
      offer_nothing();
    end
  endtask

  // One symbol with its samples at core edges first_edge and first_edge + 1
  task automatic single(longint first_edge);
    int even_i, even_q, odd_i, odd_q;
    symbol_samples(even_i, even_q, odd_i, odd_q);
    after_core_edge(first_edge - 1);
    offer(even_i, even_q);
    after_core_edge(first_edge);
    offer(odd_i, odd_q);
    after_core_edge(first_edge + 1);
    offer_nothing();
  endtask

  // Core edge at which the STEPS register output takes a new value
  logic [9:0] steps_seen;
  longint steps_edge;

  always @(posedge core_clk) begin
    #1;
    if ({dut.cfg_step_lms, dut.cfg_step_cma} !== steps_seen) begin
      steps_seen = {dut.cfg_step_lms, dut.cfg_step_cma};
      steps_edge = core_edge;
    end
  end

  // Fabric and core edges line up every 100 ns (5 fabric and 8 core cycles). A write whose
  // address phase is at fabric edge 5k therefore lands at core edge 8k + steps_delay, which
  // the first STEPS write measures.
  longint steps_delay;

  function automatic longint frame_edge(longint fabric);
    return 5 * ((fabric + 4) / 5);
  endfunction

  task automatic calibrate();
    longint address_edge;
    address_edge = frame_edge(fabric_edge + 2);
    steps_edge = 0;
    bus_write(REG_STEPS, BASE_STEPS, address_edge);
    if (steps_edge == 0) fail("the STEPS write did not change the register");
    steps_delay = steps_edge - 8 * (address_edge / 5);
  endtask

  // Land the write of WRITTEN at core edge LANDING after the symbol's first sample
  longint last_edge;

  task automatic critical_single();
    longint address_edge;
    longint first_edge;
    address_edge = frame_edge(fabric_edge + 2);
    while (8 * (address_edge / 5) + steps_delay - LANDING < core_edge + 8) address_edge += 5;
    first_edge = 8 * (address_edge / 5) + steps_delay - LANDING;
    steps_edge = 0;
    fork
      bus_write(REG_STEPS, WRITTEN, address_edge);
      single(first_edge);
    join
    if (steps_edge - first_edge != LANDING)
      fail($sformatf("the STEPS write landed at +%0d, not at +%0d", steps_edge - first_edge, LANDING));
    last_edge = first_edge;
  endtask

  // Program
  initial begin
    logic [31:0] value;
    errors = 0;
    log_count = 0;
    done = 1'b0;
    random_state = 64'h9E37_79B9_7F4A_7C15;
    level_i = '{0, 0, 0};
    level_q = '{0, 0, 0};
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'h0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = 32'h0;
    offer_nothing();

    // release both resets
    after_fabric_edge(4);
    ahb_hresetn = 1'b1;
    after_core_edge(10);
    core_rst_n = 1'b1;
    after_fabric_edge(fabric_edge + 16);

    // configure, blind acquisition on an entry never saved
    bus_write(REG_CTRL, 32'h1);
    calibrate();
    bus_write(REG_LOCK_THRESH, 32'hFFFF);
    bus_write(REG_RETUNE, 32'd5);
    after_core_edge(core_edge + 16);

    // adapt the taps
    stream(LEAD_SYMBOLS);
    after_core_edge(core_edge + 40);
    bus_read(REG_STATUS, value);
    if (value[DD] !== DECISION_DIRECTED)
      fail($sformatf("STATUS is 0x%08h after %0d symbols, so the mode under test was not reached", value,
                     LEAD_SYMBOLS));
    last_edge = core_edge;

    // send single symbols, with STEPS written back before each
    for (int s = 0; s < SINGLES; s++) begin
      after_core_edge(last_edge + 20);
      bus_write(REG_STEPS, BASE_STEPS);
      if (s == CRITICAL) begin
        critical_single();
      end else begin
        last_edge = core_edge + 8;
        single(last_edge);
      end
    end
    after_core_edge(last_edge + 20);
    bus_write(REG_STEPS, BASE_STEPS);

    // send later symbols, then read the registers
    stream(TAIL_SYMBOLS);
    after_core_edge(core_edge + 40);
    for (logic [11:0] address = 12'h000; address <= REG_SYMBOLS; address += 12'h004) begin
      bus_read(address, value);
      record({4'hA, address}, value);
    end
    if (log_count > LOG_SIZE) fail("the output log overflowed");
    done = 1'b1;
  end

endmodule

// Copies that differ only in where the write lands, with a clean early and late reference
module qdm_step_write_sweep #(
  parameter bit DECISION_DIRECTED = 1'b0,
  parameter logic [15:0] WRITTEN = 16'h0505,
  parameter int FIRST = 10,
  parameter int LAST = 17,
  parameter int EARLY = 4,
  parameter int LATE = 24) (
  input logic core_clk,
  input logic ahb_hclk
);

  int failures;
  int checked;

  function automatic string mode();
    return DECISION_DIRECTED ? "decision-directed" : "blind";
  endfunction

  function automatic string describe(logic [47:0] entry);
    if (entry[47:32] == 16'hDEC0) return $sformatf("decision 0x%02h, soft 0x%02h", entry[15:8], entry[7:0]);
    if (entry[47:32] == 16'hC044) return $sformatf("correction rate 0x%04h, phase 0x%04h", entry[31:16], entry[15:0]);
    return $sformatf("register 0x%03h read 0x%08h", entry[43:32], entry[31:0]);
  endfunction

  initial begin
    failures = 0;
    checked = 0;
  end

  qdm_step_write_copy #(.LANDING(EARLY), .DECISION_DIRECTED(DECISION_DIRECTED), .WRITTEN(WRITTEN))
      early (.core_clk(core_clk), .ahb_hclk(ahb_hclk));
  qdm_step_write_copy #(.LANDING(LATE), .DECISION_DIRECTED(DECISION_DIRECTED), .WRITTEN(WRITTEN))
      late (.core_clk(core_clk), .ahb_hclk(ahb_hclk));

  // check that the references differ
  initial begin
    bit differ;
    wait (early.done && late.done);
    differ = early.log_count != late.log_count;
    for (int i = 0; i < early.log_count && i < late.log_count; i++)
      if (early.log_entry[i] !== late.log_entry[i]) differ = 1'b1;
    $display("step_write: %0s references, STEPS 0x%04h landing at +%0d and +%0d: %0d and %0d outputs, %0s", mode(),
             WRITTEN, EARLY, LATE, early.log_count, late.log_count, differ ? "they differ" : "identical");
    if (!differ) begin
      $display("step_write: FAIL: %0s references are identical, so the written shift changed no output", mode());
      failures++;
    end
    failures += early.errors + late.errors;
    checked++;
  end

  for (genvar k = FIRST; k <= LAST; k++) begin : g_landing
    qdm_step_write_copy #(.LANDING(k), .DECISION_DIRECTED(DECISION_DIRECTED), .WRITTEN(WRITTEN))
        copy (.core_clk(core_clk), .ahb_hclk(ahb_hclk));

    // compare every output with both references
    initial begin
      int first_early;
      int first_late;
      wait (copy.done && early.done && late.done);
      first_early = -1;
      first_late = -1;
      for (int i = copy.log_count - 1; i >= 0; i--) begin
        if (copy.log_entry[i] !== early.log_entry[i]) first_early = i;
        if (copy.log_entry[i] !== late.log_entry[i]) first_late = i;
      end
      if (first_early < 0 && copy.log_count != early.log_count) first_early = copy.log_count;
      if (first_late < 0 && copy.log_count != late.log_count) first_late = copy.log_count;
      if (first_early < 0) begin
        $display("step_write: %0s, STEPS 0x%04h landing at +%0d: every output equals the early reference (%0d)",
                 mode(), WRITTEN, k, copy.log_count);
      end else if (first_late < 0) begin
        $display("step_write: %0s, STEPS 0x%04h landing at +%0d: every output equals the late reference (%0d)",
                 mode(), WRITTEN, k, copy.log_count);
      end else begin
        $display("step_write: FAIL: %0s, STEPS 0x%04h landing at +%0d equals neither reference", mode(), WRITTEN, k);
        $display("step_write:   output %0d is %0s, early reference %0s", first_early,
                 describe(copy.log_entry[first_early]), describe(early.log_entry[first_early]));
        $display("step_write:   output %0d is %0s, late reference %0s", first_late,
                 describe(copy.log_entry[first_late]), describe(late.log_entry[first_late]));
        failures++;
      end
      failures += copy.errors;
      checked++;
    end
  end

endmodule

module qdm_step_write_tb;

  localparam int LANDINGS = 8;

  // Clocks, 80 MHz core and 50 MHz fabric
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

  // Blind mode with both shifts written, decision-directed mode with the LMS shift
  qdm_step_write_sweep #(.DECISION_DIRECTED(1'b0), .WRITTEN(16'h0505))
      blind (.core_clk(core_clk), .ahb_hclk(ahb_hclk));
  qdm_step_write_sweep #(.DECISION_DIRECTED(1'b1), .WRITTEN(16'h050A))
      directed (.core_clk(core_clk), .ahb_hclk(ahb_hclk));

  // Report progress
  initial begin
    $display("step_write: blind and decision-directed, %0d landings and 2 references each, STEPS 0x0A0A between symbols",
             LANDINGS);
    wait (blind.early.log_count != 0);
    $display("step_write: a write with its address phase at fabric edge 5k lands at core edge 8k + %0d",
             blind.early.steps_delay);
    wait (blind.early.done);
    $display("step_write: blind copies done at %0d ns", $time);
    wait (directed.early.done);
    $display("step_write: decision-directed copies done at %0d ns", $time);
  end

  // Collect the verdict
  int errors;

  initial begin
    wait (blind.checked == LANDINGS + 1 && directed.checked == LANDINGS + 1);
    #1;
    errors = blind.failures + directed.failures;
    if (errors == 0) $display("step_write: PASS, %0d copies compared", 2 * LANDINGS);
    else $display("step_write: FAIL, %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $display("step_write: FAIL: watchdog at %0t ns", $time);
    $finish;
  end

endmodule
