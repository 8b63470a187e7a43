// Adaptive equalizer

module qdm_equalizer #(
    parameter int NUM_CMAC = 6
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // symbols from the resampler port
    input  logic         sym_start,
    input  logic [9:0]   sym_x0_i,
    input  logic [9:0]   sym_x0_q,
    input  logic [9:0]   sym_x1_i,
    input  logic [9:0]   sym_x1_q,

    // configuration
    input  logic         cfg_hold,
    input  logic [4:0]   cfg_step_cma,
    input  logic [4:0]   cfg_step_lms,

    // restore from the warm-start controller
    input  logic         ws_flush,
    input  logic         ws_load_valid,
    input  logic [1:0]   ws_load_row,
    input  logic [255:0] ws_load_data,
    input  logic         ws_load_state,
    input  logic         ws_restored_entry,

    // decision and update errors from the slicer and carrier
    input  logic [8:0]   slc_dec_i,
    input  logic [8:0]   slc_dec_q,
    input  logic [13:0]  slc_err_i,
    input  logic [13:0]  slc_err_q,
    input  logic         slc_err_ok,
    input  logic         slc_err_dd,
    input  logic [13:0]  car_err_i,
    input  logic [13:0]  car_err_q,
    input  logic         st_fallback_pulse,

    // equalized symbol to the carrier unit
    output logic         eq_valid,
    output logic         eq_frozen,
    output logic [11:0]  eq_y_i,
    output logic [11:0]  eq_y_q,
    output logic [11:0]  eq_f_i,
    output logic [11:0]  eq_f_q,

    // samples to the timing loop
    output logic         tim_sym_valid,
    output logic [9:0]   tim_x2n_i,
    output logic [9:0]   tim_x2n_q,
    output logic [9:0]   tim_x2nm1_i,
    output logic [9:0]   tim_x2nm1_q,
    output logic [9:0]   tim_x2nm2_i,
    output logic [9:0]   tim_x2nm2_q,
    output logic         tim_frozen,

    // tap bank for the save
    output logic [895:0] taps_flat
);

    // schedule in cycles after sym_start
    // Slot j reads its operands in cycle j. A product enters the lane tree in cycle
    // j + 3 and the accumulators in cycle j + 4, and an update writes its tap at edge
    // j + 5. The symbol enters the derotator in cycle 10.
    localparam int SLOTS = 12;
    localparam int LAST_SLOT = 11;
    localparam int PHASES = 16;
    localparam int TREE_STAGE = 3;
    localparam int WRITE_STAGE = 4;
    localparam int FIRST_FEEDBACK_SLOT = 1;
    localparam int FIRST_FORWARD_SLOT = 2;
    localparam int ROUND_FORWARD = 9;
    localparam int ROUND_FEEDBACK = 11;
    localparam int HISTORY_SHIFT = 11;
    localparam int TIMING_SLOT = 11;
    localparam int FORWARD_SLOTS = (16 + NUM_CMAC - 1) / NUM_CMAC;
    localparam int LANE_FIELD = 8;
    localparam int CODE_BITS = 7;
    localparam int TABLE_BITS = SLOTS * LANE_FIELD * CODE_BITS;
    localparam int MAX_SHIFT = 25;
    localparam logic [3:0] SETTLE_SYMBOLS = 4'd8;

    // Operation codes: 0 idle, 1 + k the filter product of tap k, 33 + k the update of
    // tap k. Taps 0 to 15 are c[0..15], taps 16 to 31 are b[1..16].
    function automatic logic [TABLE_BITS-1:0] build_schedule();
        logic [TABLE_BITS-1:0] entries;
        int order;
        int slot;
        int lane;
        int next;

        entries = '0;

        // place N feedback products, the forward products and the other feedback products
        // with b[1] last, and each forward update six slots after its product
        for (int tap = 0; tap < 32; tap++) begin
            if (tap < 16) begin
                slot = FIRST_FORWARD_SLOT + tap / NUM_CMAC;
                lane = tap % NUM_CMAC;
            end else begin
                order = 31 - tap;
                if (order < NUM_CMAC) begin
                    slot = FIRST_FEEDBACK_SLOT;
                    lane = order;
                end else begin
                    order = order - NUM_CMAC;
                    slot = FIRST_FORWARD_SLOT + FORWARD_SLOTS + order / NUM_CMAC;
                    lane = order % NUM_CMAC;
                end
            end
            entries[(slot * LANE_FIELD + lane) * CODE_BITS +: CODE_BITS] = CODE_BITS'(1 + tap);
            if (tap < 16) begin
                entries[((slot + 6) * LANE_FIELD + lane) * CODE_BITS +: CODE_BITS] = CODE_BITS'(33 + tap);
            end
        end

        // fill the free lanes from slot 6 on with the feedback updates, in product order
        next = 31;
        for (slot = 6; slot <= LAST_SLOT; slot++) begin
            for (lane = 0; lane < NUM_CMAC; lane++) begin
                if (next >= 16 && entries[(slot * LANE_FIELD + lane) * CODE_BITS +: CODE_BITS] == '0) begin
                    entries[(slot * LANE_FIELD + lane) * CODE_BITS +: CODE_BITS] = CODE_BITS'(33 + next);
                    next = next - 1;
                end
            end
        end
        return entries;
    endfunction

    localparam logic [TABLE_BITS-1:0] SCHEDULE = build_schedule();

    function automatic int operation(int slot, int lane);
        return int'(SCHEDULE[(slot * LANE_FIELD + lane) * CODE_BITS +: CODE_BITS]);
    endfunction

    // slot * LANE_FIELD + lane of an operation code
    function automatic int position(int code);
        for (int slot = 1; slot < SLOTS; slot++) begin
            for (int lane = 0; lane < NUM_CMAC; lane++) begin
                if (operation(slot, lane) == code) begin
                    return slot * LANE_FIELD + lane;
                end
            end
        end
        return -1;
    endfunction

    function automatic bit slot_has(int slot, int first_code, int last_code);
        for (int lane = 0; lane < NUM_CMAC; lane++) begin
            if (operation(slot, lane) >= first_code && operation(slot, lane) <= last_code) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // Each tap must be read before its update lands and updated before the next symbol,
    // 11 cycles later, reads it. A product is in its sum at edge j + 5. At the maximum
    // rate the errors of the previous symbol are ready in slot 6 (u) and slot 8 (r),
    // and d[n-1] in slot 3.
    function automatic bit schedule_ok();
        int product;
        int update;
        for (int code = 1; code <= 64; code++) begin
            if (position(code) < 0) begin
                return 1'b0;
            end
        end
        for (int tap = 0; tap < 32; tap++) begin
            product = position(1 + tap) / LANE_FIELD;
            update = position(33 + tap) / LANE_FIELD;
            if (update > product + 6 || update > LAST_SLOT) begin
                return 1'b0;
            end
            if (tap < 16 && (product < 2 || product + 5 > ROUND_FORWARD || update < 8)) begin
                return 1'b0;
            end
            if (tap >= 16 && (product + 5 > ROUND_FEEDBACK || update < 6)) begin
                return 1'b0;
            end
        end
        if (position(17) / LANE_FIELD < 3) begin
            return 1'b0;
        end
        for (int slot = 1; slot < SLOTS; slot++) begin
            if (slot_has(slot, 1, 16) && slot_has(slot, 17, 32)) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    localparam bit SCHEDULE_OK = schedule_ok();

    // phases in which a lane, or any lane, holds a product at the tree
    function automatic logic [PHASES-1:0] tree_phases(int lane, int first_code, int last_code);
        logic [PHASES-1:0] mask;
        mask = '0;
        for (int slot = 1; slot < SLOTS; slot++) begin
            for (int other = 0; other < NUM_CMAC; other++) begin
                if ((lane < 0 || other == lane)
                    && operation(slot, other) >= first_code && operation(slot, other) <= last_code) begin
                    mask[slot + TREE_STAGE] = 1'b1;
                end
            end
        end
        return mask;
    endfunction

    localparam logic [PHASES-1:0] FORWARD_PHASES = tree_phases(-1, 1, 16);
    localparam logic [PHASES-1:0] FEEDBACK_PHASES = tree_phases(-1, 17, 32);

    function automatic logic signed [11:0] round_sum(logic signed [29:0] sum);
        logic signed [17:0] rounded;
        rounded = 18'((sum + 30'sd2048) >>> 12);
        if (rounded > 18'sd2047) begin
            return 12'sd2047;
        end
        if (rounded < -18'sd2048) begin
            return -12'sd2048;
        end
        return rounded[11:0];
    endfunction

    function automatic logic signed [14:0] limit_delta(logic signed [25:0] value);
        if (value > 26'sd16383) begin
            return 15'sd16383;
        end
        if (value < -26'sd16384) begin
            return -15'sd16384;
        end
        return value[14:0];
    endfunction

    function automatic logic [13:0] saturate_tap(logic signed [15:0] value);
        if (value > 16'sd8191) begin
            return 14'h1fff;
        end
        if (value < -16'sd8192) begin
            return 14'h2000;
        end
        return value[13:0];
    endfunction

    function automatic logic [9:0] decision_operand(logic [4:0] level);
        return {level[4], level, 4'b0000};
    endfunction

    logic [PHASES-1:1] phase;
    logic              kill;
    logic [3:0]        settle_count;
    logic              start_frozen;
    logic              fallback_armed;
    logic              default_load;

    logic [19:0]       line [20];
    logic              line_clock;
    logic [9:0]        history [16];
    logic              history_clock;
    logic [9:0]        level_now;

    logic [4:0]        step_next;
    logic [4:0]        step_limited;
    logic [4:0]        step_shift;
    logic signed [25:0] step_half;

    logic [27:0]       lane_write [NUM_CMAC];
    logic [NUM_CMAC-1:0] lane_write_valid;
    logic signed [25:0] lane_sum_i [NUM_CMAC];
    logic signed [25:0] lane_sum_q [NUM_CMAC];
    logic [NUM_CMAC-1:0] lane_in_tree_next;
    logic [PHASES-1:1]   phase_next;

    logic signed [28:0] tree_next_i;
    logic signed [28:0] tree_next_q;
    logic signed [28:0] tree_i;
    logic signed [28:0] tree_q;
    logic               tree_forward;
    logic               tree_forward_first;
    logic               tree_feedback;
    logic               tree_feedback_first;
    logic signed [29:0] forward_sum_i;
    logic signed [29:0] forward_sum_q;
    logic signed [29:0] feedback_sum_i;
    logic signed [29:0] feedback_sum_q;

    // track the symbol slots
    assign kill = ws_flush || st_fallback_pulse;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= '0;
        end else begin
            phase <= phase_next;
        end
    end

    assign phase_next = ws_flush ? '0 : {phase[PHASES-2:1], sym_start};

    // count the settling symbols
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle_count <= '0;
            start_frozen <= 1'b0;
        end else if (ws_flush) begin
            settle_count <= '0;
        end else if (sym_start) begin
            start_frozen <= cfg_hold || settle_count != SETTLE_SYMBOLS;
            if (settle_count != SETTLE_SYMBOLS) begin
                settle_count <= settle_count + 4'd1;
            end
        end
    end

    // mark the symbol after a fallback
    // A failing window may close while the next symbol is already in the array. That
    // symbol is frozen in any case, and the default taps load in its cycle 9, after its
    // last tap read.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fallback_armed <= 1'b0;
        end else if (ws_flush) begin
            fallback_armed <= 1'b0;
        end else if (st_fallback_pulse) begin
            fallback_armed <= 1'b1;
        end else if (phase[ROUND_FORWARD]) begin
            fallback_armed <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eq_frozen <= 1'b0;
        end else if (phase[ROUND_FORWARD]) begin
            eq_frozen <= start_frozen || fallback_armed;
        end
    end

    assign default_load = (ws_load_state && !ws_restored_entry) || (phase[ROUND_FORWARD] && fallback_armed);

    // shift the delay line
    // Every gate in this unit also opens during reset, so that a reset held low from
    // power-up, with no falling edge, still clears the registers behind it.
    qdm_clock_gate u_line_gate (
        .clk       (clk),
        .enable    (sym_start || ws_flush || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (line_clock)
    );

    always_ff @(posedge line_clock or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 20; k++) begin
                line[k] <= '0;
            end
        end else if (ws_flush) begin
            for (int k = 0; k < 20; k++) begin
                line[k] <= '0;
            end
        end else begin
            line[0] <= {sym_x1_q, sym_x1_i};
            line[1] <= {sym_x0_q, sym_x0_i};
            for (int k = 2; k < 20; k++) begin
                line[k] <= line[k - 2];
            end
        end
    end

    // shift the decision history
    // Decisions are multiples of 16, so the history keeps only the upper five bits.
    // d[n-1] joins it at the end of symbol n, after every read of the old order.
    assign level_now = {slc_dec_q[8:4], slc_dec_i[8:4]};

    qdm_clock_gate u_history_gate (
        .clk       (clk),
        .enable    (phase[HISTORY_SHIFT] || ws_flush || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (history_clock)
    );

    always_ff @(posedge history_clock or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 16; k++) begin
                history[k] <= '0;
            end
        end else if (ws_flush) begin
            for (int k = 0; k < 16; k++) begin
                history[k] <= '0;
            end
        end else begin
            history[0] <= level_now;
            for (int k = 1; k < 16; k++) begin
                history[k] <= history[k - 1];
            end
        end
    end

    // select the update step
    // A shift above 25 rounds every product to 0, exactly as a shift of 25 does.
    assign step_next = slc_err_dd ? cfg_step_lms : cfg_step_cma;
    assign step_limited = step_next > 5'(MAX_SHIFT) ? 5'(MAX_SHIFT) : step_next;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_shift <= '0;
            step_half <= '0;
        end else begin
            step_shift <= step_limited;
            step_half <= 26'((27'd1 << step_limited) >> 1);
        end
    end

    // build the multiply-accumulate lanes
    for (genvar lane = 0; lane < NUM_CMAC; lane++) begin : g_lane
        logic [13:0] term_a_i [SLOTS];
        logic [13:0] term_a_q [SLOTS];
        logic [9:0]  term_b_i [SLOTS];
        logic [9:0]  term_b_q [SLOTS];
        logic [SLOTS-1:0] term_update;
        logic [SLOTS-1:0] term_valid;
        logic [27:0] term_tap [SLOTS];
        logic [SLOTS-1:0] term_add;

        logic [13:0] pick_a_i;
        logic [13:0] pick_a_q;
        logic [9:0]  pick_b_i;
        logic [9:0]  pick_b_q;
        logic        pick_update;
        logic        pick_valid;
        logic [27:0] pick_tap;
        logic        pick_add;

        logic signed [13:0] operand_a_i;
        logic signed [13:0] operand_a_q;
        logic signed [9:0]  operand_b_i;
        logic signed [9:0]  operand_b_q;
        logic               operand_update;
        logic               operand_valid;
        logic signed [23:0] product_ii;
        logic signed [23:0] product_qq;
        logic signed [23:0] product_iq;
        logic signed [23:0] product_qi;
        logic signed [25:0] sum_next_i;
        logic signed [25:0] sum_next_q;
        logic signed [25:0] tree_term_i;
        logic signed [25:0] tree_term_q;
        logic               product_update;
        logic               product_valid;
        logic signed [25:0] sum_i;
        logic signed [25:0] sum_q;
        logic               sum_valid;
        logic signed [25:0] shifted_i;
        logic signed [25:0] shifted_q;
        logic signed [14:0] delta_i;
        logic signed [14:0] delta_q;
        logic               delta_valid;
        logic signed [15:0] tap_new_i;
        logic signed [15:0] tap_new_q;
        logic [27:0]        write_value;

        // decode the schedule of this lane
        for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
            localparam int CODE = (slot == 0) ? 0 : operation(slot, lane);
            localparam int TAP = (CODE == 0) ? 0 : (CODE - 1) % 32;

            if (CODE == 0) begin : g_idle
                assign term_a_i[slot] = '0;
                assign term_a_q[slot] = '0;
                assign term_b_i[slot] = '0;
                assign term_b_q[slot] = '0;
                assign term_update[slot] = 1'b0;
                assign term_valid[slot] = 1'b0;
            end else if (CODE <= 32) begin : g_product
                logic [9:0] operand_i;
                logic [9:0] operand_q;
                if (TAP < 16) begin : g_forward
                    assign operand_i = line[TAP][9:0];
                    assign operand_q = line[TAP][19:10];
                end else if (TAP == 16) begin : g_latest
                    assign operand_i = decision_operand(level_now[4:0]);
                    assign operand_q = decision_operand(level_now[9:5]);
                end else begin : g_feedback
                    assign operand_i = decision_operand(history[TAP - 17][4:0]);
                    assign operand_q = decision_operand(history[TAP - 17][9:5]);
                end
                assign term_a_i[slot] = phase[slot] ? taps_flat[28 * TAP +: 14] : '0;
                assign term_a_q[slot] = phase[slot] ? taps_flat[28 * TAP + 14 +: 14] : '0;
                assign term_b_i[slot] = phase[slot] ? operand_i : '0;
                assign term_b_q[slot] = phase[slot] ? operand_q : '0;
                assign term_update[slot] = 1'b0;
                assign term_valid[slot] = 1'b0;
            end else begin : g_update
                logic [13:0] error_i;
                logic [13:0] error_q;
                logic [9:0]  operand_i;
                logic [9:0]  operand_q;
                logic        enable;
                if (TAP < 16) begin : g_forward
                    assign error_i = car_err_i;
                    assign error_q = car_err_q;
                    assign operand_i = line[TAP + 2][9:0];
                    assign operand_q = line[TAP + 2][19:10];
                    assign enable = slc_err_ok;
                end else begin : g_feedback
                    assign error_i = slc_err_i;
                    assign error_q = slc_err_q;
                    assign operand_i = decision_operand(history[TAP - 16][4:0]);
                    assign operand_q = decision_operand(history[TAP - 16][9:5]);
                    assign enable = slc_err_ok && slc_err_dd;
                end
                assign term_a_i[slot] = phase[slot] ? error_i : '0;
                assign term_a_q[slot] = phase[slot] ? error_q : '0;
                assign term_b_i[slot] = phase[slot] ? operand_i : '0;
                assign term_b_q[slot] = phase[slot] ? operand_q : '0;
                assign term_update[slot] = phase[slot];
                assign term_valid[slot] = phase[slot] && enable;
            end

            // fetch the tap that this slot's update writes
            if (CODE > 32) begin : g_write
                assign term_tap[slot] = phase[slot + WRITE_STAGE] ? taps_flat[28 * TAP +: 28] : '0;
                assign term_add[slot] = phase[slot + WRITE_STAGE] && TAP >= 16;
            end else begin : g_no_write
                assign term_tap[slot] = '0;
                assign term_add[slot] = 1'b0;
            end
        end

        // select the operands
        always_comb begin
            pick_a_i = '0;
            pick_a_q = '0;
            pick_b_i = '0;
            pick_b_q = '0;
            pick_tap = '0;
            for (int slot = 0; slot < SLOTS; slot++) begin
                pick_a_i = pick_a_i | term_a_i[slot];
                pick_a_q = pick_a_q | term_a_q[slot];
                pick_b_i = pick_b_i | term_b_i[slot];
                pick_b_q = pick_b_q | term_b_q[slot];
                pick_tap = pick_tap | term_tap[slot];
            end
        end

        assign pick_update = |term_update;
        assign pick_valid = |term_valid;
        assign pick_add = |term_add;

        // add the lane to the tree in its product slots
        localparam logic [PHASES-1:0] TREE_PHASES = tree_phases(lane, 1, 32);

        assign lane_in_tree_next[lane] = |(phase_next & TREE_PHASES[PHASES-1:1]);

        // register the operands
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                operand_a_i <= '0;
                operand_a_q <= '0;
                operand_b_i <= '0;
                operand_b_q <= '0;
                operand_update <= 1'b0;
                operand_valid <= 1'b0;
            end else begin
                operand_a_i <= pick_a_i;
                operand_a_q <= pick_a_q;
                operand_b_i <= pick_b_i;
                operand_b_q <= pick_b_q;
                operand_update <= pick_update;
                operand_valid <= pick_valid && !kill;
            end
        end

        // multiply
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                product_ii <= '0;
                product_qq <= '0;
                product_iq <= '0;
                product_qi <= '0;
                product_update <= 1'b0;
                product_valid <= 1'b0;
            end else begin
                product_ii <= operand_a_i * operand_b_i;
                product_qq <= operand_a_q * operand_b_q;
                product_iq <= operand_a_i * operand_b_q;
                product_qi <= operand_a_q * operand_b_i;
                product_update <= operand_update;
                product_valid <= operand_valid && !kill;
            end
        end

        // add or subtract the second product in one carry-save sum
        // A subtracted product is inverted and the missing one is added as a constant.
        assign sum_next_i = 26'(product_ii)
            + (product_update ? 26'(product_qq) : ~26'(product_qq))
            + (product_update ? step_half : 26'd1);
        assign sum_next_q = 26'(product_qi)
            + (product_update ? ~26'(product_iq) : 26'(product_iq))
            + (product_update ? step_half + 26'd1 : 26'd0);

        // combine the parts
        // An update multiplies by the conjugate sample and adds the rounding half.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                sum_i <= '0;
                sum_q <= '0;
                sum_valid <= 1'b0;
            end else begin
                sum_i <= sum_next_i;
                sum_q <= sum_next_q;
                sum_valid <= product_valid && !kill;
            end
        end

        assign lane_sum_i[lane] = tree_term_i;
        assign lane_sum_q[lane] = tree_term_q;

        // register the lane's tree term, zero outside its product slots
        // Gating here keeps the slot decode out of the six-operand sum.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                tree_term_i <= '0;
                tree_term_q <= '0;
            end else if (lane_in_tree_next[lane]) begin
                tree_term_i <= sum_next_i;
                tree_term_q <= sum_next_q;
            end else begin
                tree_term_i <= '0;
                tree_term_q <= '0;
            end
        end

        // scale the update
        assign shifted_i = sum_i >>> step_shift;
        assign shifted_q = sum_q >>> step_shift;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                delta_i <= '0;
                delta_q <= '0;
                delta_valid <= 1'b0;
            end else begin
                delta_i <= limit_delta(shifted_i);
                delta_q <= limit_delta(shifted_q);
                delta_valid <= sum_valid && !kill;
            end
        end

        // apply the update to its tap
        // A forward tap moves against the error and a feedback tap with it.
        always_comb begin
            if (pick_add) begin
                tap_new_i = 16'($signed(pick_tap[13:0])) + 16'(delta_i);
                tap_new_q = 16'($signed(pick_tap[27:14])) + 16'(delta_q);
            end else begin
                tap_new_i = 16'($signed(pick_tap[13:0])) - 16'(delta_i);
                tap_new_q = 16'($signed(pick_tap[27:14])) - 16'(delta_q);
            end
        end

        assign write_value = {saturate_tap(tap_new_q), saturate_tap(tap_new_i)};

        assign lane_write[lane] = write_value;

        assign lane_write_valid[lane] = delta_valid;
    end

    // sum the lanes
    always_comb begin
        tree_next_i = '0;
        tree_next_q = '0;
        for (int lane = 0; lane < NUM_CMAC; lane++) begin
            tree_next_i = tree_next_i + 29'(lane_sum_i[lane]);
            tree_next_q = tree_next_q + 29'(lane_sum_q[lane]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tree_i <= '0;
            tree_q <= '0;
            tree_forward <= 1'b0;
            tree_forward_first <= 1'b0;
            tree_feedback <= 1'b0;
            tree_feedback_first <= 1'b0;
        end else begin
            tree_i <= tree_next_i;
            tree_q <= tree_next_q;
            tree_forward <= |(phase & FORWARD_PHASES[PHASES-1:1]);
            tree_forward_first <= phase[FIRST_FORWARD_SLOT + TREE_STAGE];
            tree_feedback <= |(phase & FEEDBACK_PHASES[PHASES-1:1]);
            tree_feedback_first <= phase[FIRST_FEEDBACK_SLOT + TREE_STAGE];
        end
    end

    // accumulate the forward and feedback sums
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            forward_sum_i <= '0;
            forward_sum_q <= '0;
            feedback_sum_i <= '0;
            feedback_sum_q <= '0;
        end else begin
            if (tree_forward_first) begin
                forward_sum_i <= 30'(tree_i);
                forward_sum_q <= 30'(tree_q);
            end else if (tree_forward) begin
                forward_sum_i <= forward_sum_i + 30'(tree_i);
                forward_sum_q <= forward_sum_q + 30'(tree_q);
            end
            if (tree_feedback_first) begin
                feedback_sum_i <= 30'(tree_i);
                feedback_sum_q <= 30'(tree_q);
            end else if (tree_feedback) begin
                feedback_sum_i <= feedback_sum_i + 30'(tree_i);
                feedback_sum_q <= feedback_sum_q + 30'(tree_q);
            end
        end
    end

    // round the sums for the carrier unit
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eq_y_i <= '0;
            eq_y_q <= '0;
            eq_f_i <= '0;
            eq_f_q <= '0;
        end else begin
            if (phase[ROUND_FORWARD]) begin
                eq_y_i <= round_sum(forward_sum_i);
                eq_y_q <= round_sum(forward_sum_q);
            end
            if (phase[ROUND_FEEDBACK]) begin
                eq_f_i <= round_sum(feedback_sum_i);
                eq_f_q <= round_sum(feedback_sum_q);
            end
        end
    end

    assign eq_valid = phase[ROUND_FORWARD + 1];

    // keep the taps
    // Each tap has its own clock gate, because it loads at most once per symbol.
    for (genvar tap = 0; tap < 32; tap++) begin : g_tap
        localparam int UPDATE = position(33 + tap);
        localparam int UPDATE_SLOT = UPDATE / LANE_FIELD;
        localparam int UPDATE_LANE = UPDATE % LANE_FIELD;
        localparam logic [27:0] DEFAULT = (tap == 7) ? 28'd4096 : 28'd0;

        logic        write;
        logic        restore;
        logic        tap_clock;
        logic [27:0] value;

        assign write = phase[UPDATE_SLOT + WRITE_STAGE] && lane_write_valid[UPDATE_LANE];
        assign restore = ws_load_valid && ws_load_row == 2'(tap / 8);

        qdm_clock_gate u_gate (
            .clk       (clk),
            .enable    (default_load || restore || write || !rst_n),
            .scan_en   (scan_en),
            .gated_clk (tap_clock)
        );

        always_ff @(posedge tap_clock or negedge rst_n) begin
            if (!rst_n) begin
                value <= DEFAULT;
            end else if (default_load) begin
                value <= DEFAULT;
            end else if (restore) begin
                value <= ws_load_data[32 * (tap % 8) +: 28];
            end else begin
                value <= lane_write[UPDATE_LANE];
            end
        end

        assign taps_flat[28 * tap +: 28] = value;
    end

    // present the samples to the timing detector
    // The delay line keeps them until the edge after the next sym_start, which comes
    // 12 cycles after this one at the earliest.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tim_sym_valid <= 1'b0;
        end else begin
            tim_sym_valid <= phase[TIMING_SLOT - 1] && !ws_flush;
        end
    end

    assign tim_x2n_i = line[1][9:0];
    assign tim_x2n_q = line[1][19:10];
    assign tim_x2nm1_i = line[2][9:0];
    assign tim_x2nm1_q = line[2][19:10];
    assign tim_x2nm2_i = line[3][9:0];
    assign tim_x2nm2_q = line[3][19:10];
    assign tim_frozen = eq_frozen;

    // check the symbol spacing, the schedule and the fallback order
    assert property (@(posedge clk) disable iff (!rst_n) !sym_start || phase[LAST_SLOT-1:1] == '0);
    assert property (@(posedge clk) disable iff (!rst_n) SCHEDULE_OK);
    assert property (@(posedge clk) disable iff (!rst_n) !(st_fallback_pulse && phase[ROUND_FORWARD]));

    // check that no update lands during a restore
    assert property (@(posedge clk) disable iff (!rst_n) !(ws_load_valid || ws_load_state) || lane_write_valid == '0);

endmodule
