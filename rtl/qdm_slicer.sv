// Slicer and lock detector

module qdm_slicer (
    input  logic        clk,
    input  logic        rst_n,

    // configuration
    input  logic        cfg_qam256,
    input  logic [23:0] cfg_cma_radius,
    input  logic [15:0] cfg_lock_thresh,

    // restore
    input  logic        ws_flush,
    input  logic        ws_load_state,
    input  logic        ws_restored_entry,

    // derotated symbol from the carrier unit
    input  logic        car_valid,
    input  logic        car_frozen,
    input  logic [11:0] car_z_i,
    input  logic [11:0] car_z_q,

    // decisions to the FEC port
    output logic        dec_valid,
    output logic [7:0]  dec_symbol,
    output logic [7:0]  dec_soft,

    // decision levels and update error to the equalizer and carrier
    output logic [8:0]  slc_dec_i,
    output logic [8:0]  slc_dec_q,
    output logic [13:0] slc_err_i,
    output logic [13:0] slc_err_q,
    output logic        slc_err_ok,
    output logic        slc_err_dd,

    // lock state
    output logic        st_locked,
    output logic        st_dd,
    output logic        st_check,
    output logic [15:0] st_mse_last,
    output logic        st_fallback_pulse
);

    function automatic logic signed [13:0] saturate_14(logic signed [17:0] value);
        if (value > 18'sd8191) begin
            return 14'sd8191;
        end
        if (value < -18'sd8192) begin
            return -14'sd8192;
        end
        return value[13:0];
    endfunction

    function automatic logic signed [11:0] saturate_12(logic signed [17:0] value);
        if (value > 18'sd2047) begin
            return 12'sd2047;
        end
        if (value < -18'sd2048) begin
            return -12'sd2048;
        end
        return value[11:0];
    endfunction

    function automatic logic [6:0] clip_magnitude(logic signed [12:0] value);
        if (value > 13'sd127) begin
            return 7'd127;
        end
        if (value < -13'sd127) begin
            return 7'd127;
        end
        if (value < 0) begin
            return 7'(-value);
        end
        return value[6:0];
    endfunction

    logic signed [11:0] z_i;
    logic signed [11:0] z_q;
    logic signed [12:0] coarse_i;
    logic signed [12:0] coarse_q;
    logic [3:0]         index_i;
    logic [3:0]         index_q;
    logic signed [4:0]  level_i;
    logic signed [4:0]  level_q;
    logic signed [12:0] error_next_i;
    logic signed [12:0] error_next_q;
    logic [13:0]        soft_sum;

    logic               stage_5;
    logic               stage_6;
    logic               symbol_frozen;
    logic               symbol_dd;
    logic signed [12:0] error_i;
    logic signed [12:0] error_q;
    logic [22:0]        square_i;
    logic [22:0]        square_q;
    logic signed [25:0] excess;
    logic signed [17:0] excess_scaled;
    logic signed [11:0] gain;
    logic signed [23:0] cma_i;
    logic signed [23:0] cma_q;
    logic [6:0]         clip_i;
    logic [6:0]         clip_q;
    logic [13:0]        energy_i;
    logic [13:0]        energy_q;
    logic [14:0]        energy;

    logic [7:0]         window_count;
    logic [22:0]        window_sum;
    logic [22:0]        window_total;
    logic               window_close;
    logic               hit;
    logic               fallback_now;

    assign z_i = $signed(car_z_i);
    assign z_q = $signed(car_z_q);

    // slice each part
    always_comb begin
        if (cfg_qam256) begin
            coarse_i = (13'(z_i) + 13'sd256) >>> 5;
            coarse_q = (13'(z_q) + 13'sd256) >>> 5;
            index_i = coarse_i < 0 ? 4'd0 : coarse_i > 13'sd15 ? 4'd15 : coarse_i[3:0];
            index_q = coarse_q < 0 ? 4'd0 : coarse_q > 13'sd15 ? 4'd15 : coarse_q[3:0];
            level_i = $signed({index_i, 1'b0}) - 5'sd15;
            level_q = $signed({index_q, 1'b0}) - 5'sd15;
        end else begin
            coarse_i = (13'(z_i) + 13'sd256) >>> 6;
            coarse_q = (13'(z_q) + 13'sd256) >>> 6;
            index_i = coarse_i < 0 ? 4'd0 : coarse_i > 13'sd7 ? 4'd7 : coarse_i[3:0];
            index_q = coarse_q < 0 ? 4'd0 : coarse_q > 13'sd7 ? 4'd7 : coarse_q[3:0];
            level_i = $signed({index_i[2:0], 2'b00}) - 5'sd14;
            level_q = $signed({index_q[2:0], 2'b00}) - 5'sd14;
        end
        error_next_i = 13'(z_i) - 13'($signed({level_i, 4'b0000}));
        error_next_q = 13'(z_q) - 13'($signed({level_q, 4'b0000}));
        soft_sum = 14'(error_next_i < 0 ? -error_next_i : error_next_i)
                 + 14'(error_next_q < 0 ? -error_next_q : error_next_q);
    end

    // register the decision
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dec_valid <= 1'b0;
            dec_symbol <= '0;
            dec_soft <= '0;
            error_i <= '0;
            error_q <= '0;
            square_i <= '0;
            square_q <= '0;
            symbol_frozen <= 1'b0;
            symbol_dd <= 1'b0;
        end else begin
            dec_valid <= car_valid && !ws_flush;
            if (car_valid) begin
                dec_symbol <= {index_i, index_q};
                dec_soft <= soft_sum > 14'd255 ? 8'd255 : soft_sum[7:0];
                error_i <= error_next_i;
                error_q <= error_next_q;
                square_i <= 23'(z_i * z_i);
                square_q <= 23'(z_q * z_q);
                symbol_frozen <= car_frozen;
                symbol_dd <= st_dd;
            end
        end
    end

    // keep the decision for the equalizer and the phase detector
    // The decision history restarts from zero at a flush.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slc_dec_i <= '0;
            slc_dec_q <= '0;
        end else if (ws_flush) begin
            slc_dec_i <= '0;
            slc_dec_q <= '0;
        end else if (car_valid) begin
            slc_dec_i <= {level_i, 4'b0000};
            slc_dec_q <= {level_q, 4'b0000};
        end
    end

    // follow the symbol
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_5 <= 1'b0;
            stage_6 <= 1'b0;
        end else if (ws_flush) begin
            stage_5 <= 1'b0;
            stage_6 <= 1'b0;
        end else begin
            stage_5 <= dec_valid;
            stage_6 <= stage_5;
        end
    end

    // form the CMA gain from the modulus error
    assign excess = 26'(square_i) + 26'(square_q) - 26'(cfg_cma_radius);
    assign excess_scaled = 18'(excess >>> 8);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gain <= '0;
            cma_i <= '0;
            cma_q <= '0;
        end else begin
            if (dec_valid) begin
                gain <= saturate_12(excess_scaled);
            end
            if (stage_5) begin
                cma_i <= z_i * gain;
                cma_q <= z_q * gain;
            end
        end
    end

    // choose the update error, LMS or CMA
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slc_err_i <= '0;
            slc_err_q <= '0;
            slc_err_dd <= 1'b0;
        end else if (stage_6) begin
            if (symbol_dd) begin
                slc_err_i <= saturate_14(18'(error_i) <<< 2);
                slc_err_q <= saturate_14(18'(error_q) <<< 2);
            end else begin
                slc_err_i <= saturate_14(18'(cma_i >>> 6));
                slc_err_q <= saturate_14(18'(cma_q >>> 6));
            end
            slc_err_dd <= symbol_dd;
        end
    end

    // allow the tap update
    // The error updates the taps during the next symbol unless its own symbol was
    // frozen, a flush came, or its lock window failed the restore check.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slc_err_ok <= 1'b0;
        end else if (ws_flush || fallback_now) begin
            slc_err_ok <= 1'b0;
        end else if (stage_6) begin
            slc_err_ok <= !symbol_frozen;
        end
    end

    // square the error for the lock detector
    // After the clip each square is at most 16129, so the sum never exceeds 32258.
    assign clip_i = clip_magnitude(error_i);
    assign clip_q = clip_magnitude(error_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            energy_i <= '0;
            energy_q <= '0;
            energy <= '0;
        end else begin
            if (dec_valid) begin
                energy_i <= clip_i * clip_i;
                energy_q <= clip_q * clip_q;
            end
            if (stage_5) begin
                energy <= 15'(energy_i) + 15'(energy_q);
            end
        end
    end

    // accumulate the window
    assign window_total = window_sum + 23'(energy);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_count <= '0;
            window_sum <= '0;
            window_close <= 1'b0;
            st_mse_last <= '0;
        end else if (ws_flush) begin
            window_count <= '0;
            window_sum <= '0;
            window_close <= 1'b0;
        end else if (stage_6 && !symbol_frozen) begin
            window_count <= window_count + 8'd1;
            window_close <= window_count == 8'd255;
            if (window_count == 8'd255) begin
                window_sum <= '0;
                st_mse_last <= 16'(window_total[22:8]);
            end else begin
                window_sum <= window_total;
            end
        end else begin
            window_close <= 1'b0;
        end
    end

    // judge the window
    // Every state moves to locked and decision-directed on a hit and to blind on a
    // miss. A miss with the restore check pending is the fallback. A window that
    // closes in the flush cycle belongs to the old channel, so its fallback is dropped
    // with the flush and never resets the new channel's restored state.
    assign hit = st_mse_last < cfg_lock_thresh;
    assign fallback_now = window_close && st_check && !hit && !ws_flush;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            st_locked <= 1'b0;
            st_dd <= 1'b0;
            st_check <= 1'b0;
            st_fallback_pulse <= 1'b0;
        end else begin
            st_fallback_pulse <= fallback_now;
            if (ws_load_state) begin
                st_locked <= 1'b0;
                st_dd <= ws_restored_entry;
                st_check <= ws_restored_entry;
            end else if (window_close) begin
                st_locked <= hit;
                st_dd <= hit;
                st_check <= 1'b0;
            end
        end
    end

    // check the symbol spacing
    assert property (@(posedge clk) disable iff (!rst_n) !car_valid || !(dec_valid || stage_5 || stage_6));

endmodule
