// Timing recovery loop

module qdm_timing (
    input  logic        clk,
    input  logic        rst_n,

    // samples of the symbol
    input  logic        tim_sym_valid,
    input  logic [9:0]  tim_x2n_i,
    input  logic [9:0]  tim_x2n_q,
    input  logic [9:0]  tim_x2nm1_i,
    input  logic [9:0]  tim_x2nm1_q,
    input  logic [9:0]  tim_x2nm2_i,
    input  logic [9:0]  tim_x2nm2_q,
    input  logic        tim_frozen,

    // configuration
    input  logic [4:0]  cfg_tkp,
    input  logic [4:0]  cfg_tki,

    // fallback from the lock detector
    input  logic        st_fallback,

    // retune
    input  logic        ws_flush,
    input  logic        ws_load_state,
    input  logic [23:0] ws_tint,
    input  logic [15:0] ws_tphase,

    // correction word to the resampler port
    output logic        tim_corr_valid,
    output logic [15:0] tim_rate,
    output logic [15:0] tim_phase,

    // loop state for the save
    output logic [23:0] st_tint,
    output logic [15:0] st_tphase
);

    logic [5:1]         stage_valid;
    logic [5:1]         stage_frozen;
    logic [5:1]         stage_fallback;
    logic [5:1]         mark_fallback;
    logic               entry_fallback;
    logic               fallback_waiting;
    logic               corr_fallback;
    logic               commit;

    logic signed [10:0] diff_i;
    logic signed [10:0] diff_q;
    logic signed [9:0]  mid_i;
    logic signed [9:0]  mid_q;
    logic signed [20:0] product_i;
    logic signed [20:0] product_q;
    logic signed [21:0] error;
    logic signed [32:0] error_wide;
    logic signed [32:0] proportional_shifted;
    logic               proportional_fits;
    logic signed [24:0] integral_step;
    logic signed [15:0] proportional_step;
    logic signed [24:0] tint_sum;
    logic signed [23:0] tint_next;
    logic signed [23:0] tint;
    logic [15:0]        tphase;

    // find the symbol after a fallback
    // That symbol is frozen. It is the oldest one whose loop update is still
    // ahead, whether it is in the pipeline or has yet to arrive.
    always_comb begin
        mark_fallback = '0;
        entry_fallback = 1'b0;
        if (stage_valid[5]) begin
            mark_fallback[5] = st_fallback;
        end else if (stage_valid[4]) begin
            mark_fallback[4] = st_fallback;
        end else if (stage_valid[3]) begin
            mark_fallback[3] = st_fallback;
        end else if (stage_valid[2]) begin
            mark_fallback[2] = st_fallback;
        end else if (stage_valid[1]) begin
            mark_fallback[1] = st_fallback;
        end else begin
            entry_fallback = st_fallback || fallback_waiting;
        end
    end

    // track the symbol through the stages
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
            stage_frozen <= '0;
            stage_fallback <= '0;
            fallback_waiting <= 1'b0;
        end else if (ws_flush) begin
            stage_valid <= '0;
            stage_frozen <= '0;
            stage_fallback <= '0;
            fallback_waiting <= 1'b0;
        end else begin
            stage_valid <= {stage_valid[4:1], tim_sym_valid};
            stage_frozen <= {stage_frozen[4:1] | mark_fallback[4:1], tim_frozen || entry_fallback};
            stage_fallback <= {stage_fallback[4:1] | mark_fallback[4:1], entry_fallback};
            fallback_waiting <= entry_fallback && !tim_sym_valid;
        end
    end

    // take the Gardner differences
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            diff_i <= '0;
            diff_q <= '0;
            mid_i <= '0;
            mid_q <= '0;
        end else if (tim_sym_valid) begin
            diff_i <= $signed({tim_x2n_i[9], tim_x2n_i}) - $signed({tim_x2nm2_i[9], tim_x2nm2_i});
            diff_q <= $signed({tim_x2n_q[9], tim_x2n_q}) - $signed({tim_x2nm2_q[9], tim_x2nm2_q});
            mid_i <= tim_x2nm1_i;
            mid_q <= tim_x2nm1_q;
        end
    end

    // multiply by the mid-symbol sample
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_i <= '0;
            product_q <= '0;
        end else if (stage_valid[1]) begin
            product_i <= diff_i * mid_i;
            product_q <= diff_q * mid_q;
        end
    end

    // sum the detector output
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error <= '0;
        end else if (stage_valid[2]) begin
            error <= 22'(product_i) + 22'(product_q);
        end
    end

    // scale by the loop gains, rounding half up
    // Plain truncation biased the integrator by half an LSB a symbol, which a slow loop can't balance.
    assign error_wide = 33'(error);
    assign proportional_shifted = (error_wide + signed'((33'd1 << cfg_tkp) >> 1)) >>> cfg_tkp;
    assign proportional_fits = proportional_shifted[32:15] == {18{proportional_shifted[32]}};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            integral_step <= '0;
            proportional_step <= '0;
        end else if (stage_valid[3]) begin
            integral_step <= 25'((error_wide + signed'((33'd1 << cfg_tki) >> 1)) >>> cfg_tki);
            if (proportional_fits) begin
                proportional_step <= proportional_shifted[15:0];
            end else if (proportional_shifted[32]) begin
                proportional_step <= 16'sh8000;
            end else begin
                proportional_step <= 16'sh7fff;
            end
        end
    end

    // add the integrator step
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tint_sum <= '0;
        end else if (stage_valid[4]) begin
            tint_sum <= 25'(tint) + integral_step;
        end
    end

    // saturate from the carry bits
    always_comb begin
        if (tint_sum[24] == tint_sum[23]) begin
            tint_next = tint_sum[23:0];
        end else if (tint_sum[24]) begin
            tint_next = 24'sh800000;
        end else begin
            tint_next = 24'sh7fffff;
        end
    end

    // commit both loop registers at once
    // A flush drops the symbol whole. After a fallback the integrator is
    // cleared only once the frozen symbol has sent its word with the old rate.
    assign commit = stage_valid[5] && !stage_frozen[5] && !mark_fallback[5] && !ws_flush;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tint <= '0;
            tphase <= '0;
        end else if (ws_load_state) begin
            tint <= ws_tint;
            tphase <= ws_tphase;
        end else if (tim_corr_valid && corr_fallback) begin
            tint <= '0;
        end else if (commit) begin
            tint <= tint_next;
            tphase <= tphase + tint_next[23:8] + proportional_step;
        end
    end

    // send the correction word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tim_corr_valid <= 1'b0;
            corr_fallback <= 1'b0;
        end else begin
            tim_corr_valid <= stage_valid[5] && !ws_flush;
            corr_fallback <= (stage_fallback[5] || mark_fallback[5]) && !ws_flush;
        end
    end

    assign tim_rate = tint[23:8];
    assign tim_phase = tphase;
    assign st_tint = tint;
    assign st_tphase = tphase;

    // check the symbol spacing
    assert property (@(posedge clk) disable iff (!rst_n) !tim_sym_valid || stage_valid == '0);

endmodule
