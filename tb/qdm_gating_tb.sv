// State store clock gating bench
`timescale 1ns/1ps

module qdm_gating_tb;

  // Register map
  localparam bit [11:0] REG_RETUNE = 12'h008;
  localparam bit [11:0] REG_STATUS = 12'h00C;
  localparam bit [11:0] REG_LOCK_THRESH = 12'h010;

  // STATUS fields
  localparam int BUSY = 0;
  localparam int LOCKED = 1;
  localparam int TUNED = 4;
  localparam int RESTORED = 12;
  localparam int REFUSED = 16;

  // AHB codes
  localparam bit [1:0] IDLE = 2'b00;
  localparam bit [1:0] NONSEQ = 2'b10;
  localparam bit [2:0] WORD = 3'b010;

  // Pins: index 8 * port + macro
  localparam int PINS = 16;

  // Access windows, in cycles of the channel change
  localparam int READ_FIRST = 1;
  localparam int READ_LAST = 4;
  localparam int WRITE_FIRST = 4;
  localparam int WRITE_LAST = 7;

  // Cycle 0, in core cycles after the first data-phase edge of the RETUNE write
  localparam int COMMAND_LAG_MIN = 3;
  localparam int COMMAND_LAG_MAX = 5;

  localparam int LOCK_SYMBOLS = 1200;
  localparam int EDGES = 1 << 17;
  localparam int TRANSFERS = 4;
  localparam int CHANGES = 8;
  localparam int REPORT_LIMIT = 12;

  // Clocks
  logic core_clk;
  logic ahb_hclk;

  initial begin
    core_clk = 1'b0;
    #3.7;
    forever #6.25 core_clk = ~core_clk;
  end

  initial begin
    ahb_hclk = 1'b0;
    forever #10.0 ahb_hclk = ~ahb_hclk;
  end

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
  logic scan_en;
  logic test_mode;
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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // Miss kinds
  localparam int OTHER = 0;
  localparam int CLOSED = 1;
  localparam int NO_CLOSING = 2;
  localparam int NO_SELECTED = 3;
  localparam int NO_RESET = 4;
  localparam int NO_SHIFT = 5;
  localparam int STRAY = 6;
  localparam int WINDOW = 7;
  localparam int COUNT = 8;
  localparam int KINDS = 9;

  function automatic string kind_name(int kind);
    case (kind)
      CLOSED: return "clocked while the port is closed";
      NO_CLOSING: return "no closing edge after the last selected edge";
      NO_SELECTED: return "no edge although the port is selected";
      NO_RESET: return "no edge although the core domain is in reset";
      NO_SHIFT: return "no edge although scan_en is high";
      STRAY: return "edge away from a core edge, or more than one in a cycle";
      WINDOW: return "edge or select outside the channel change windows";
      COUNT: return "edge count of a case";
      default: return "other";
    endcase
  endfunction

  // Errors
  int errors;
  int reports;
  int kind_count[KINDS];
  string kind_first[KINDS];

  function automatic void fail(string message, int kind = OTHER);
    errors++;
    if (kind_count[kind] == 0) kind_first[kind] = message;
    kind_count[kind]++;
    if (reports < REPORT_LIMIT) $display("gating: FAIL: %0s", message);
    else if (reports == REPORT_LIMIT) $display("gating: FAIL: further misses counted, not shown");
    reports++;
  endfunction

  function automatic void summarize_misses();
    for (int kind = 0; kind < KINDS; kind++)
      if (kind_count[kind] > 0)
        $display("gating: FAIL: %0d x %0s, first: %0s", kind_count[kind], kind_name(kind), kind_first[kind]);
  endfunction

  function automatic string pin_name(int pin);
    return $sformatf("macro %0d port %0d (clk%0d)", pin % 8, pin / 8, pin / 8);
  endfunction

  // Macro pins
  logic [PINS-1:0] clock_pins;
  logic [PINS-1:0] select_pins;

  for (genvar macro = 0; macro < 8; macro++) begin : g_pins
    assign clock_pins[macro] = dut.u_state_store.g_macro[macro].u_sram.u_macro.clk0;
    assign clock_pins[8 + macro] = dut.u_state_store.g_macro[macro].u_sram.u_macro.clk1;
    assign select_pins[macro] = dut.u_state_store.g_macro[macro].u_sram.u_macro.csb0;
    assign select_pins[8 + macro] = dut.u_state_store.g_macro[macro].u_sram.u_macro.csb1;
  end

  // Count edges at each pin
  int pin_edges[PINS];
  realtime pin_edge_time[PINS];

  for (genvar pin = 0; pin < PINS; pin++) begin : g_edges
    always @(posedge clock_pins[pin]) begin
      pin_edges[pin]++;
      pin_edge_time[pin] = $realtime;
    end
  end

  // Sample each core edge
  longint core_edge;
  realtime core_edge_time;
  logic [PINS-1:0] selected;
  logic [PINS-1:0] selected_before;
  logic [PINS-1:0] select_unknown;
  bit in_reset;
  bit in_shift;
  bit reset_fell;
  int edges_since_release;

  always @(negedge core_rst_n) reset_fell = 1'b1;

  // The core domain is in reset ahead of an edge while core_rst_n is low or has been low
  // since the last edge, and at edges 1 and 2 after it rises, unless test mode bypasses
  // the synchronizer.
  always @(posedge core_clk) begin
    core_edge++;
    core_edge_time = $realtime;
    selected_before = selected;
    for (int pin = 0; pin < PINS; pin++) begin
      selected[pin] = select_pins[pin] === 1'b0;
      select_unknown[pin] = select_pins[pin] !== 1'b0 && select_pins[pin] !== 1'b1;
    end
    if (test_mode === 1'b1) in_reset = core_rst_n !== 1'b1;
    else in_reset = core_rst_n !== 1'b1 || reset_fell || edges_since_release < 2;
    if (core_rst_n !== 1'b1) edges_since_release = 0;
    else if (reset_fell) edges_since_release = 1;
    else if (edges_since_release < 2) edges_since_release++;
    reset_fell = 1'b0;
    in_shift = scan_en === 1'b1;
  end

  // Logs by core edge
  logic [PINS-1:0] clocked_log[EDGES];
  logic [PINS-1:0] selected_log[EDGES];
  bit free_log[EDGES];

  // Case counters
  string case_name;
  longint case_first;
  longint case_last;
  int case_pin_edges[PINS];
  int case_selected[PINS];
  int case_closing[PINS];
  int case_reset_edges;
  int case_shift_edges;

  // Compare each pin with the rule at each core edge. A gated edge may trail the core edge
  // by up to 1 ns, for cell models with delays.
  always @(negedge core_clk) begin
    logic [PINS-1:0] clocked;
    bit expected;
    bit counting;
    int miss;
    counting = core_edge >= case_first;
    if (counting && in_reset) case_reset_edges++;
    if (counting && in_shift) case_shift_edges++;
    for (int pin = 0; pin < PINS; pin++) begin
      expected = selected[pin] || selected_before[pin] || in_reset || in_shift;
      clocked[pin] = pin_edges[pin] > 0;
      miss = OTHER;
      if (select_unknown[pin])
        fail($sformatf("%0s at core edge %0d: chip select is unknown", pin_name(pin), core_edge));
      if (pin_edges[pin] > 1)
        fail($sformatf("%0s at core edge %0d: %0d edges in one cycle", pin_name(pin), core_edge, pin_edges[pin]),
             STRAY);
      else if (pin_edges[pin] == 1
               && (pin_edge_time[pin] < core_edge_time || pin_edge_time[pin] > core_edge_time + 1.0))
        fail($sformatf("%0s: edge at %0.3f ns, away from core edge %0d at %0.3f ns", pin_name(pin),
                       pin_edge_time[pin], core_edge, core_edge_time), STRAY);
      else if (expected && !clocked[pin])
        miss = selected[pin] ? NO_SELECTED : selected_before[pin] ? NO_CLOSING : in_reset ? NO_RESET : NO_SHIFT;
      else if (!expected && clocked[pin])
        miss = CLOSED;
      if (miss != OTHER)
        fail($sformatf("%0s at core edge %0d: %0s", pin_name(pin), core_edge, kind_name(miss)), miss);
      if (counting) begin
        case_pin_edges[pin] += pin_edges[pin];
        if (selected[pin]) case_selected[pin]++;
        if (clocked[pin] && !selected[pin] && selected_before[pin] && !in_reset && !in_shift) case_closing[pin]++;
      end
      pin_edges[pin] = 0;
    end
    if (core_edge < EDGES) begin
      clocked_log[core_edge] = clocked;
      selected_log[core_edge] = selected;
      free_log[core_edge] = !in_reset && !in_shift;
    end else if (core_edge == EDGES) begin
      fail($sformatf("the run is longer than the %0d edges of the log", EDGES));
    end
  end

  // AHB-Lite master, with each address phase in the data phase of the transfer before. The
  // first data-phase edge, which takes the write data, is one fabric cycle after the address
  // phase is accepted.
  int transfer_count;
  bit transfer_write[TRANSFERS];
  bit [11:0] transfer_address[TRANSFERS];
  bit [31:0] transfer_wdata[TRANSFERS];
  bit [31:0] transfer_rdata[TRANSFERS];
  bit transfer_error[TRANSFERS];
  longint transfer_data_edge[TRANSFERS];

  task automatic bus_run();
    int issued;
    int done;
    int address_index;
    int data_index;
    int mark_index;
    int waits;
    issued = 0;
    mark_index = -1;
    done = 0;
    address_index = -1;
    data_index = -1;
    waits = 0;
    while (done < transfer_count) begin
      @(posedge ahb_hclk);
      if (mark_index >= 0) transfer_data_edge[mark_index] = core_edge;
      mark_index = -1;
      if (ahb_hreadyout === 1'b1) begin
        if (data_index >= 0) begin
          transfer_error[data_index] = ahb_hresp === 1'b1;
          transfer_rdata[data_index] = ahb_hrdata;
          done++;
        end
        data_index = address_index;
        if (data_index >= 0) begin
          mark_index = data_index;
          ahb_hwdata <= transfer_write[data_index] ? transfer_wdata[data_index] : 32'h0;
        end
        if (issued < transfer_count) begin
          address_index = issued++;
          ahb_hsel <= 1'b1;
          ahb_htrans <= NONSEQ;
          ahb_haddr <= transfer_address[address_index];
          ahb_hwrite <= transfer_write[address_index];
        end else begin
          address_index = -1;
          ahb_hsel <= 1'b0;
          ahb_htrans <= IDLE;
        end
        waits = 0;
      end else begin
        waits++;
        if (waits > 200) begin
          fail("AHB data phase stuck with hreadyout low");
          return;
        end
      end
    end
    @(posedge ahb_hclk);
  endtask

  function automatic void queue_transfer(bit write, bit [11:0] address, bit [31:0] wdata);
    transfer_write[transfer_count] = write;
    transfer_address[transfer_count] = address;
    transfer_wdata[transfer_count] = wdata;
    transfer_rdata[transfer_count] = '0;
    transfer_error[transfer_count] = 1'b0;
    transfer_data_edge[transfer_count] = -1;
    transfer_count++;
  endfunction

  task automatic bus_write(bit [11:0] address, bit [31:0] data);
    transfer_count = 0;
    queue_transfer(1'b1, address, data);
    bus_run();
    if (transfer_error[0]) fail($sformatf("write of 0x%08h to 0x%03h got ERROR", data, address));
  endtask

  task automatic read_status(output bit [31:0] status);
    transfer_count = 0;
    queue_transfer(1'b0, REG_STATUS, 32'h0);
    bus_run();
    if (transfer_error[0]) fail("STATUS read got ERROR");
    status = transfer_rdata[0];
  endtask

  // Channel changes of the current case
  int change_count;
  string change_what[CHANGES];
  longint change_data_edge[CHANGES];
  bit change_restore[CHANGES];
  bit change_save[CHANGES];
  longint change_start[CHANGES];

  function automatic void add_change(string what, longint data_edge, bit restore, bit save);
    if (change_count == CHANGES) begin
      fail($sformatf("more than %0d channel changes in case %0s", CHANGES, case_name));
      return;
    end
    change_what[change_count] = what;
    change_data_edge[change_count] = data_edge;
    change_restore[change_count] = restore;
    change_save[change_count] = save;
    change_start[change_count] = -1;
    change_count++;
  endfunction

  task automatic expect_status(int index, bit restored, string what);
    bit [31:0] status;
    read_status(status);
    if (status[BUSY] || !status[TUNED] || status[11:5] != index || status[RESTORED] != restored || status[REFUSED])
      fail($sformatf("%0s: STATUS 0x%08h, expected tuned to %0d%0s and not busy", what, status, index,
                     restored ? ", restored" : ", not restored"));
  endtask

  // Retune and let the change finish
  task automatic retune(int index, bit restore, bit save, string what);
    bus_write(REG_RETUNE, index);
    add_change(what, transfer_data_edge[0], restore, save);
    repeat (12) @(posedge core_clk);
    expect_status(index, restore, what);
  endtask

  // 256-QAM samples, two a symbol: the symbol, then a point between it and the next,
  // rotated by a slow carrier offset
  localparam real CARRIER_STEP = 6.283185307 * 2.0e-3;

  bit [31:0] random_state;
  int symbol_i;
  int symbol_q;
  int next_i;
  int next_q;
  longint symbols_sent;

  function automatic int random_level();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return 32 * int'(random_state[27:24]) - 240;
  endfunction

  task automatic drive_sample(int half);
    int i;
    int q;
    real value_i;
    real value_q;
    real angle;
    if (half == 0) begin
      symbol_i = next_i;
      symbol_q = next_q;
      next_i = random_level();
      next_q = random_level();
      symbols_sent++;
      value_i = symbol_i;
      value_q = symbol_q;
    end else begin
      value_i = 0.6 * (symbol_i + next_i);
      value_q = 0.6 * (symbol_q + next_q);
    end
    angle = CARRIER_STEP * (real'(symbols_sent) + 0.5 * half);
    i = $rtoi(value_i * $cos(angle) - value_q * $sin(angle));
    q = $rtoi(value_i * $sin(angle) + value_q * $cos(angle));
    rs_valid <= 1'b1;
    rs_i <= i[9:0];
    rs_q <= q[9:0];
  endtask

  task automatic stream_until_locked(string what);
    bit stream_done;
    bit lock_seen;
    bit [31:0] status;
    int sent;
    longint cycle;
    lock_seen = 1'b0;
    stream_done = 1'b0;
    sent = 0;
    cycle = 0;
    // Offer two samples in 11 cycles, polling STATUS until LOCKED reads high
    fork
      begin
        while (!(lock_seen && sent % 2 == 0) && sent < 2 * LOCK_SYMBOLS) begin
          @(posedge core_clk);
          if (cycle >= 4 + longint'($floor(sent * 5.5))) begin
            drive_sample(sent % 2);
            sent++;
          end else begin
            rs_valid <= 1'b0;
          end
          cycle++;
        end
        @(posedge core_clk);
        rs_valid <= 1'b0;
        stream_done = 1'b1;
      end
      begin
        while (!stream_done) begin
          repeat (32) @(posedge ahb_hclk);
          if (!lock_seen) begin
            read_status(status);
            lock_seen = status[LOCKED];
          end
        end
      end
    join

    // Drain the pipeline, then require the lock that the save needs
    repeat (60) @(posedge core_clk);
    read_status(status);
    if (!status[LOCKED])
      fail($sformatf("%0s: not locked after %0d symbols, so the save is not reached", what, sent / 2));
    else
      $display("gating: %0s: locked after %0d symbols", what, sent / 2);
  endtask

  // Resets
  task automatic release_core_reset();
    @(posedge core_clk);
    #2.1;
    core_rst_n = 1'b1;
  endtask

  // Wait for the domain to leave reset and for the first access that is answered normally
  task automatic wait_core_ready();
    repeat (2) @(posedge core_clk);
    repeat (7) @(posedge ahb_hclk);
  endtask

  // Drive every input from time 0, both resets low
  task automatic drive_inputs();
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    rs_valid = 1'b0;
    rs_i = '0;
    rs_q = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = WORD;
    ahb_hwdata = '0;
  endtask

  task automatic power_up();
    repeat (4) @(posedge ahb_hclk);
    ahb_hresetn <= 1'b1;
    repeat (6) @(posedge core_clk);
    release_core_reset();
    wait_core_ready();
    repeat (4) @(posedge ahb_hclk);
  endtask

  // Wait for a number of selected edges of one pin, then assert the core reset between edges
  task automatic reset_after_selects(int pin, int count, string what);
    int seen;
    int waited;
    seen = 0;
    waited = 0;
    while (seen < count && waited < 64) begin
      @(posedge core_clk);
      #1.0;
      if (selected[pin]) seen++;
      waited++;
    end
    if (seen < count) begin
      fail($sformatf("%0s: %0s selected at %0d edges only, so the reset misses the access", what,
                     pin_name(pin), seen));
    end
    #2.3;
    core_rst_n = 1'b0;
    $display("gating: %0s: core reset asserted after core edge %0d, %0d selected edges of %0s", what, core_edge,
             seen, pin_name(pin));
    repeat (6) @(posedge core_clk);
    release_core_reset();
    wait_core_ready();
  endtask

  // Retune with a core reset cutting the access short
  task automatic retune_cut_by_reset(int index, bit restore, bit save, int pin, string what);
    transfer_count = 0;
    queue_transfer(1'b1, REG_RETUNE, index);

    // The write may be answered with ERROR, since the reset can meet it in flight
    fork
      bus_run();
      begin
        reset_after_selects(pin, 2, what);
      end
    join
    add_change(what, transfer_data_edge[0], restore, save);
  endtask

  // Cases
  task automatic begin_case(string name);
    @(negedge core_clk);
    #1.0;
    case_name = name;
    case_first = core_edge + 1;
    case_reset_edges = 0;
    case_shift_edges = 0;
    foreach (case_pin_edges[pin]) begin
      case_pin_edges[pin] = 0;
      case_selected[pin] = 0;
      case_closing[pin] = 0;
    end
    change_count = 0;
    $display("gating: case %0s from core edge %0d", name, case_first);
  endtask

  function automatic string per_macro(int port);
    string text;
    text = "";
    for (int macro = 0; macro < 8; macro++) text = {text, $sformatf(" %0d", case_pin_edges[8 * port + macro])};
    return text;
  endfunction

  function automatic int port_total(int port, int kind);
    int total;
    total = 0;
    for (int pin = 8 * port; pin < 8 * port + 8; pin++)
      total += kind == 0 ? case_pin_edges[pin] : kind == 1 ? case_selected[pin] : case_closing[pin];
    return total;
  endfunction

  task automatic end_case();
    @(negedge core_clk);
    #1.0;
    case_last = core_edge;
    check_windows();
    $display("gating: case %0s: %0d core edges, %0d in core reset, %0d with scan_en", case_name,
             case_last - case_first + 1, case_reset_edges, case_shift_edges);
    for (int port = 0; port < 2; port++)
      $display("gating: case %0s: port %0d edges %0d (per macro%0s), selected %0d, closing %0d", case_name, port,
               port_total(port, 0), per_macro(port), port_total(port, 1), port_total(port, 2));
  endtask

  // Find cycle 0 of a change from its first selected edge
  function automatic longint find_change_start(int index);
    longint first_read;
    longint first_write;
    longint start;
    longint limit;
    first_read = -1;
    first_write = -1;
    limit = change_data_edge[index] + COMMAND_LAG_MAX + WRITE_FIRST;
    for (longint k = change_data_edge[index] + 1; k <= limit && k <= case_last; k++) begin
      if (first_read < 0 && selected_log[k][8]) first_read = k;
      if (first_write < 0 && selected_log[k][0]) first_write = k;
    end
    if (change_restore[index] && first_read < 0) begin
      fail($sformatf("%0s: port 1 never selected after the RETUNE write, the restore is not reached",
                     change_what[index]));
      return -1;
    end
    if (change_save[index] && first_write < 0) begin
      fail($sformatf("%0s: port 0 never selected after the RETUNE write, the save is not reached",
                     change_what[index]));
      return -1;
    end
    start = change_restore[index] ? first_read - READ_FIRST : first_write - WRITE_FIRST;
    if (change_restore[index] && change_save[index] && first_write - WRITE_FIRST != start)
      fail($sformatf("%0s: first read at edge %0d and first write at edge %0d, expected %0d edges apart",
                     change_what[index], first_read, first_write, WRITE_FIRST - READ_FIRST));
    if (start - change_data_edge[index] < COMMAND_LAG_MIN || start - change_data_edge[index] > COMMAND_LAG_MAX)
      fail($sformatf("%0s: cycle 0 is %0d core cycles after the first data-phase edge, expected %0d to %0d",
                     change_what[index], start - change_data_edge[index], COMMAND_LAG_MIN, COMMAND_LAG_MAX));
    return start;
  endfunction

  // Name an edge by the last change before it
  function automatic string edge_place(longint k);
    string place;
    place = $sformatf("core edge %0d", k);
    for (int index = 0; index < change_count; index++) begin
      if (change_data_edge[index] < k) begin
        if (change_start[index] >= 0)
          place = $sformatf("core edge %0d (cycle %0d of %0s)", k, k - change_start[index], change_what[index]);
        else
          place = $sformatf("core edge %0d (%0d edges after the first data-phase edge of %0s)", k,
                            k - change_data_edge[index], change_what[index]);
      end
    end
    return place;
  endfunction

  // Outside reset and scan, each port is clocked at edges 1 to 5 of a restore, 4 to 8 of a
  // save, and at no other edge.
  logic [PINS-1:0] expected_clocked[EDGES];
  logic [PINS-1:0] expected_selected[EDGES];

  function automatic void expect_window(longint start, int first, int last, int port);
    for (int cycle = first; cycle <= last + 1; cycle++) begin
      if (start + cycle >= EDGES) continue;
      expected_clocked[start + cycle][8 * port +: 8] = 8'hFF;
      if (cycle <= last) expected_selected[start + cycle][8 * port +: 8] = 8'hFF;
    end
  endfunction

  function automatic void check_windows();
    longint start;
    string summary;
    for (longint k = case_first; k <= case_last && k < EDGES; k++) begin
      expected_clocked[k] = '0;
      expected_selected[k] = '0;
    end

    // Place the windows of each change
    for (int index = 0; index < change_count; index++) begin
      if (!change_restore[index] && !change_save[index]) begin
        $display("gating: %0s: first data-phase edge after core edge %0d, neither port expected", change_what[index],
                 change_data_edge[index]);
        continue;
      end
      start = find_change_start(index);
      change_start[index] = start;
      if (start < 0) continue;
      summary = "";
      if (change_restore[index]) begin
        expect_window(start, READ_FIRST, READ_LAST, 1);
        summary = {summary, $sformatf(", port 1 expected at cycles %0d to %0d", READ_FIRST, READ_LAST + 1)};
      end
      if (change_save[index]) begin
        expect_window(start, WRITE_FIRST, WRITE_LAST, 0);
        summary = {summary, $sformatf(", port 0 expected at cycles %0d to %0d", WRITE_FIRST, WRITE_LAST + 1)};
      end
      $display("gating: %0s: first data-phase edge after core edge %0d, cycle 0 at edge %0d (%0d core cycles after it)%0s",
               change_what[index], change_data_edge[index], start, start - change_data_edge[index], summary);
    end

    // Compare every edge that reset and scan_en leave with the windows
    for (longint k = case_first; k <= case_last && k < EDGES; k++) begin
      if (!free_log[k]) continue;
      for (int pin = 0; pin < PINS; pin++) begin
        if (clocked_log[k][pin] && !expected_clocked[k][pin])
          fail($sformatf("%0s clocked at %0s, outside every access window", pin_name(pin), edge_place(k)), WINDOW);
        if (!clocked_log[k][pin] && expected_clocked[k][pin])
          fail($sformatf("%0s not clocked at %0s, inside its access window%0s", pin_name(pin), edge_place(k),
                         expected_selected[k][pin] ? "" : " (the closing edge)"), WINDOW);
        if (selected_log[k][pin] != expected_selected[k][pin])
          fail($sformatf("%0s %0s at %0s", pin_name(pin), selected_log[k][pin] ? "selected" : "not selected",
                         edge_place(k)), WINDOW);
      end
    end
  endfunction

  // Run
  int cases;

  task automatic case_power_up();
    begin_case("power_up");
    power_up();
    retune(3, 1'b0, 1'b0, "first retune after power-up to index 3");
    repeat (20) @(posedge core_clk);
    end_case();
    cases++;
  endtask

  task automatic case_save();
    begin_case("save");

    // Lock index 3 quickly, with every lock window a hit
    bus_write(REG_LOCK_THRESH, 32'hFFFF);
    stream_until_locked("save: index 3");

    // Leave it for an entry never saved
    retune(9, 1'b0, 1'b1, "save of index 3, retune to index 9 never saved");
    repeat (20) @(posedge core_clk);
    end_case();
    cases++;
  endtask

  task automatic case_save_and_restore();
    begin_case("save_and_restore");

    // Lock index 9 from blind acquisition
    stream_until_locked("save_and_restore: index 9");

    // Leave it for the saved index 3
    retune(3, 1'b1, 1'b1, "save of index 9 and restore of index 3");
    repeat (20) @(posedge core_clk);
    end_case();
    cases++;
  endtask

  task automatic case_restore();
    begin_case("restore");
    retune(9, 1'b1, 1'b0, "restore of index 9 from unlocked index 3");
    repeat (20) @(posedge core_clk);
    end_case();
    cases++;
  endtask

  task automatic case_back_to_back();
    longint gap;
    begin_case("back_to_back");

    // Close the restore check so that the first change saves
    stream_until_locked("back_to_back: restored index 9");

    // Queue the second write behind the first, the soonest the bus can issue it
    transfer_count = 0;
    queue_transfer(1'b1, REG_RETUNE, 3);
    queue_transfer(1'b1, REG_RETUNE, 9);
    bus_run();
    if (transfer_error[0] || transfer_error[1]) fail("back_to_back: a RETUNE write got ERROR");
    add_change("save of index 9 and restore of index 3, first of two retunes", transfer_data_edge[0], 1'b1, 1'b1);
    add_change("restore of index 9, second of two retunes", transfer_data_edge[1], 1'b1, 1'b0);
    repeat (12) @(posedge core_clk);
    expect_status(9, 1'b1, "back_to_back");
    repeat (20) @(posedge core_clk);
    end_case();
    if (change_start[0] >= 0 && change_start[1] >= 0) begin
      gap = change_start[1] - change_start[0];
      $display("gating: back_to_back: second cycle 0 %0d core cycles after the first", gap);
      if (gap < 8)
        fail($sformatf("back_to_back: second retune %0d cycles after the first, inside its busy window", gap));
    end
    cases++;
  endtask

  task automatic case_reset_in_restore();
    begin_case("reset_in_restore");

    // Leave index 9 unlocked for one never saved, then restore index 3
    retune(5, 1'b0, 1'b0, "retune to index 5 never saved, no save");
    retune_cut_by_reset(3, 1'b1, 1'b0, 8, "restore of index 3 cut by a core reset");
    repeat (20) @(posedge core_clk);
    end_case();
    cases++;
  endtask

  task automatic case_retune_after_reset();
    begin_case("retune_after_reset");
    retune(3, 1'b0, 1'b0, "retune to index 3 right after the core reset");
    repeat (20) @(posedge core_clk);
    end_case();
    cases++;
  endtask

  task automatic case_reset_in_save();
    begin_case("reset_in_save");

    // Lock index 3 again from blind acquisition
    bus_write(REG_LOCK_THRESH, 32'hFFFF);
    stream_until_locked("reset_in_save: index 3");

    // Leave it and cut the save after two writes
    retune_cut_by_reset(9, 1'b0, 1'b1, 0, "save of index 3 cut by a core reset");
    repeat (20) @(posedge core_clk);
    end_case();
    cases++;
  endtask

  // Shift with and without core reset, then the test-mode reset bypass
  task automatic case_shift();
    begin_case("shift");

    // Shift with the core running, then in reset, then running again
    @(negedge core_clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (200) @(posedge core_clk);
    #3.3;
    core_rst_n = 1'b0;
    repeat (50) @(posedge core_clk);
    #2.1;
    core_rst_n = 1'b1;
    repeat (50) @(posedge core_clk);

    // Reset in test mode without shift, for 8 edges
    @(negedge core_clk);
    scan_en = 1'b0;
    repeat (20) @(posedge core_clk);
    #3.3;
    core_rst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    #2.1;
    core_rst_n = 1'b1;
    repeat (30) @(posedge core_clk);

    // Return to functional mode
    @(negedge core_clk);
    test_mode = 1'b0;
    repeat (30) @(posedge core_clk);
    end_case();
    if (case_shift_edges < 300)
      fail($sformatf("shift: %0d edges with scan_en high, expected 300", case_shift_edges), COUNT);
    for (int pin = 0; pin < PINS; pin++)
      if (case_pin_edges[pin] != case_shift_edges + 8)
        fail($sformatf("shift: %0s has %0d edges, expected %0d with scan_en and 8 in the bypassed reset",
                       pin_name(pin), case_pin_edges[pin], case_shift_edges + 8), COUNT);
    cases++;
  endtask

  // A pulse shorter than a cycle still resets the core domain for the two synchronizer edges
  task automatic case_short_reset();
    begin_case("short_reset");
    repeat (10) @(posedge core_clk);
    #3.3;
    core_rst_n = 1'b0;
    #4.0;
    core_rst_n = 1'b1;
    repeat (30) @(posedge core_clk);
    end_case();
    if (case_reset_edges != 2)
      fail($sformatf("short_reset: %0d edges in core reset, expected 2", case_reset_edges), COUNT);
    for (int pin = 0; pin < PINS; pin++)
      if (case_pin_edges[pin] != 2)
        fail($sformatf("short_reset: %0s has %0d edges, expected 2", pin_name(pin), case_pin_edges[pin]), COUNT);
    cases++;
  endtask

  // Watchdog, in simulated time
  initial begin
    #3.0e6;
    fail("watchdog: the run did not finish within 3 ms");
    $display("gating: done, %0d cases, %0d errors", cases, errors);
    summarize_misses();
    $finish;
  end

  initial begin
    errors = 0;
    reports = 0;
    foreach (kind_count[kind]) kind_count[kind] = 0;
    cases = 0;
    core_edge = 0;
    case_first = 0;
    selected = '0;
    reset_fell = 1'b0;
    edges_since_release = 0;
    foreach (pin_edges[pin]) pin_edges[pin] = 0;
    drive_inputs();
    random_state = 32'h2545_F491;
    next_i = 16;
    next_q = -16;
    symbols_sent = 0;

    // Run the cases in order, each on the state the one before leaves
    $display("gating: core clock 12.5 ns, fabric clock 20 ns");
    case_power_up();
    case_save();
    case_save_and_restore();
    case_restore();
    case_back_to_back();
    case_reset_in_restore();
    case_retune_after_reset();
    case_reset_in_save();
    case_shift();
    case_short_reset();
    $display("gating: done, %0d cases, %0d errors", cases, errors);
    summarize_misses();
    if (errors == 0) $display("gating: every check passed");
    else $display("gating: FAIL: %0d errors", errors);
    $finish;
  end

endmodule
