// Warm-start controller

module qdm_warm_start (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // commands from the register file
    input  logic         cmd_retune,
    input  logic [6:0]   cmd_index,
    input  logic         cmd_valid_clear,

    // running state for the save
    input  logic [895:0] taps_flat,
    input  logic [23:0]  st_carrier_freq,
    input  logic [15:0]  st_theta,
    input  logic [23:0]  st_tint,
    input  logic [15:0]  st_tphase,
    input  logic [15:0]  st_mse_last,
    input  logic         st_locked,

    // status to the register file
    output logic         ws_busy,
    output logic         ws_tuned,
    output logic [6:0]   ws_index,
    output logic         ws_restored,
    output logic         ws_refused_pulse,
    output logic [15:0]  ws_mse_saved,
    output logic         ws_clear_hold,

    // control to the datapath
    output logic         ws_flush,
    output logic         ws_load_valid,
    output logic [1:0]   ws_load_row,
    output logic         ws_load_state,
    output logic         ws_restored_entry,
    output logic [23:0]  ws_freq,
    output logic [15:0]  ws_theta,
    output logic [23:0]  ws_tint,
    output logic [15:0]  ws_tphase,

    // state store
    output logic         ss_read_enable,
    output logic [8:0]   ss_read_address,
    input  logic [255:0] ws_load_data,
    output logic         ss_write_enable,
    output logic [8:0]   ss_write_address,
    output logic [255:0] ss_write_data
);

    logic [2:0]   step;
    logic [6:0]   new_index;
    logic         same_index;
    logic         accept;
    logic         change;
    logic         entry_valid;
    logic         read_more;

    logic         save_active;
    logic         save_start;
    logic         save_now;
    logic [1:0]   save_row;
    logic [127:0] save_record;
    logic [255:0] save_word;
    logic [15:0]  mse_hold;
    logic         save_clock;

    logic         record_enable;
    logic [31:0]  load_nibbles;
    logic [95:0]  record;
    logic         record_clock;

    logic         valid_set;
    logic         valid_enable;
    logic [127:0] valid_bits;
    logic         valid_clock;

    // decode the command
    assign same_index = ws_tuned && cmd_index == ws_index;
    assign accept = cmd_retune && !ws_busy;
    assign change = accept && !same_index;
    assign entry_valid = valid_bits[cmd_index];

    // sequence the channel change
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= '0;
            ws_busy <= 1'b0;
            ws_flush <= 1'b0;
            new_index <= '0;
            ws_restored_entry <= 1'b0;
        end else begin
            ws_busy <= change || (step != 3'd0 && step != 3'd7);
            ws_flush <= change;
            if (change) begin
                step <= 3'd1;
                new_index <= cmd_index;
                ws_restored_entry <= entry_valid;
            end else if (step != 3'd0) begin
                step <= step + 3'd1;
            end
        end
    end

    // report the command outcome
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ws_refused_pulse <= 1'b0;
            ws_clear_hold <= 1'b0;
        end else begin
            ws_refused_pulse <= cmd_retune && ws_busy;
            ws_clear_hold <= (accept && same_index) || step == 3'd6;
        end
    end

    // read the new entry on port 1
    // Row 0 is read at edge 1, so its request is decoded from the command
    // itself. An entry that was never saved is not read at all.
    assign ss_read_enable = (change && entry_valid) || read_more;
    assign ss_read_address = {ws_busy ? new_index : cmd_index, step[1:0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_more <= 1'b0;
        end else begin
            read_more <= (change && entry_valid) || (read_more && step != 3'd3);
        end
    end

    // load the tap bank and the loops
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ws_load_valid <= 1'b0;
            ws_load_row <= '0;
            ws_load_state <= 1'b0;
        end else begin
            ws_load_valid <= ws_restored_entry && step >= 3'd1 && step <= 3'd4;
            ws_load_state <= step == 3'd4;
            if (step >= 3'd1 && step <= 3'd4) begin
                ws_load_row <= step[1:0] - 2'd1;
            end
        end
    end

    // collect the loop record
    // Nibbles 0 to 23 arrive with rows 0 to 2. The record is cleared at edge 1,
    // so an entry that was never saved presents zero loop fields.
    assign record_enable = change || (ws_restored_entry && step >= 3'd2 && step <= 3'd4);

    always_comb begin
        for (int word = 0; word < 8; word++) begin
            load_nibbles[4 * word +: 4] = ws_load_data[32 * word + 28 +: 4];
        end
    end

    qdm_clock_gate u_record_gate (
        .clk       (clk),
        .enable    (record_enable || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (record_clock)
    );

    always_ff @(posedge record_clock or negedge rst_n) begin
        if (!rst_n) begin
            record <= '0;
        end else if (change) begin
            record <= '0;
        end else begin
            case (step)
                3'd2: record[31:0] <= load_nibbles;
                3'd3: record[63:32] <= load_nibbles;
                default: record[95:64] <= load_nibbles;
            endcase
        end
    end

    assign ws_freq = record[23:0];
    assign ws_theta = record[39:24];
    assign ws_tint = record[63:40];
    assign ws_tphase = record[79:64];

    // finish the channel change
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ws_tuned <= 1'b0;
            ws_index <= '0;
            ws_restored <= 1'b0;
            ws_mse_saved <= '0;
        end else if (step == 3'd6) begin
            ws_tuned <= 1'b1;
            ws_index <= new_index;
            ws_restored <= ws_restored_entry;
            if (ws_restored_entry) begin
                ws_mse_saved <= record[95:80];
            end
        end
    end

    // decide the save
    // The old index stays in ws_index until edge 7 and addresses the writes.
    assign save_start = step == 3'd1 && st_locked && ws_tuned;
    assign save_now = save_start || (save_active && step >= 3'd2 && step <= 3'd4);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            save_active <= 1'b0;
            save_row <= '0;
        end else begin
            if (step == 3'd1) begin
                save_active <= save_start;
            end
            if (change) begin
                save_row <= '0;
            end else if (save_now) begin
                save_row <= save_row + 2'd1;
            end
        end
    end

    // build the row to save
    // MSE.LAST is held from cycle 1, because the flush may restart the lock
    // window before row 2 is staged.
    assign save_record = {32'd0, save_start ? st_mse_last : mse_hold, st_tphase, st_tint, st_theta, st_carrier_freq};

    always_comb begin
        for (int word = 0; word < 8; word++) begin
            save_word[32 * word +: 32] = {save_record[32 * save_row + 4 * word +: 4], taps_flat[224 * save_row + 28 * word +: 28]};
        end
    end

    // stage the row for port 0
    qdm_clock_gate u_save_gate (
        .clk       (clk),
        .enable    (save_now || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (save_clock)
    );

    always_ff @(posedge save_clock or negedge rst_n) begin
        if (!rst_n) begin
            ss_write_data <= '0;
            mse_hold <= '0;
        end else begin
            ss_write_data <= save_word;
            if (save_start) begin
                mse_hold <= st_mse_last;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ss_write_enable <= 1'b0;
            ss_write_address <= '0;
        end else begin
            ss_write_enable <= save_now;
            if (save_now) begin
                ss_write_address <= {ws_index, save_row};
            end
        end
    end

    // keep the valid vector
    // A clear and the save's set on one edge leave the saved entry valid.
    assign valid_set = save_active && step == 3'd6;
    assign valid_enable = valid_set || cmd_valid_clear;

    qdm_clock_gate u_valid_gate (
        .clk       (clk),
        .enable    (valid_enable || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (valid_clock)
    );

    always_ff @(posedge valid_clock or negedge rst_n) begin
        if (!rst_n) begin
            valid_bits <= '0;
        end else begin
            for (int entry = 0; entry < 128; entry++) begin
                valid_bits[entry] <= (valid_bits[entry] && !cmd_valid_clear) || (valid_set && ws_index == 7'(entry));
            end
        end
    end

    // check the restore limit
    // A core reset inside the window abandons the change, so it also passes.
    assert property (@(posedge clk) disable iff (!rst_n)
        !$past(change, 12) || ws_load_state
        || $past(ws_load_state || !rst_n, 1) || $past(ws_load_state || !rst_n, 2)
        || $past(ws_load_state || !rst_n, 3) || $past(ws_load_state || !rst_n, 4)
        || $past(ws_load_state || !rst_n, 5) || $past(ws_load_state || !rst_n, 6)
        || $past(ws_load_state || !rst_n, 7) || $past(ws_load_state || !rst_n, 8)
        || $past(ws_load_state || !rst_n, 9) || $past(ws_load_state || !rst_n, 10)
        || $past(ws_load_state || !rst_n, 11));

    // check that the ports never meet on one word
    // A write request reaches the macros two edges later, through the staging
    // registers, and a read request at the next edge.
    assert property (@(posedge clk) disable iff (!rst_n) !(ss_read_enable && $past(ss_write_enable) && ss_read_address == $past(ss_write_address)));

endmodule
