// Carrier recovery

module qdm_carrier (
    input  logic        clk,
    input  logic        rst_n,

    // configuration
    input  logic [4:0]  cfg_kp,
    input  logic [4:0]  cfg_ki,

    // restore and fallback
    input  logic        ws_flush,
    input  logic        ws_load_state,
    input  logic [23:0] ws_freq,
    input  logic [15:0] ws_theta,
    input  logic        st_fallback_pulse,

    // equalized symbol and feedback sum
    input  logic        eq_valid,
    input  logic        eq_frozen,
    input  logic [11:0] eq_y_i,
    input  logic [11:0] eq_y_q,
    input  logic [11:0] eq_f_i,
    input  logic [11:0] eq_f_q,

    // decision and update error from the slicer
    input  logic [8:0]  slc_dec_i,
    input  logic [8:0]  slc_dec_q,
    input  logic [13:0] slc_err_i,
    input  logic [13:0] slc_err_q,

    // derotated symbol to the slicer
    output logic        car_valid,
    output logic        car_frozen,
    output logic [11:0] car_z_i,
    output logic [11:0] car_z_q,

    // back-rotated update error to the equalizer
    output logic [13:0] car_err_i,
    output logic [13:0] car_err_q,

    // loop state for the save
    output logic [23:0] st_carrier_freq,
    output logic [15:0] st_theta
);

    function automatic logic signed [11:0] saturate_12(logic signed [15:0] value);
        if (value > 16'sd2047) begin
            return 12'sd2047;
        end
        if (value < -16'sd2048) begin
            return -12'sd2048;
        end
        return value[11:0];
    endfunction

    function automatic logic signed [15:0] saturate_16(logic signed [21:0] value);
        if (value > 22'sd32767) begin
            return 16'sh7fff;
        end
        if (value < -22'sd32768) begin
            return 16'sh8000;
        end
        return value[15:0];
    endfunction

    function automatic logic signed [23:0] saturate_24(logic signed [24:0] value);
        if (value > 25'sd8388607) begin
            return 24'sh7fffff;
        end
        if (value < -25'sd8388608) begin
            return 24'sh800000;
        end
        return value[23:0];
    endfunction

    function automatic logic signed [13:0] saturate_14(logic signed [15:0] value);
        if (value > 16'sd8191) begin
            return 14'sd8191;
        end
        if (value < -16'sd8192) begin
            return -14'sd8192;
        end
        return value[13:0];
    endfunction

    logic [8:1]         stage;
    logic               frozen;
    logic               fallback;
    logic               fallback_armed;

    logic signed [13:0] rotate_i;
    logic signed [13:0] rotate_q;
    logic signed [24:0] product_ci;
    logic signed [24:0] product_sq;
    logic signed [24:0] product_cq;
    logic signed [24:0] product_si;
    logic               product_back;
    logic signed [25:0] rotated_i;
    logic signed [25:0] rotated_q;
    logic signed [15:0] rounded_i;
    logic signed [15:0] rounded_q;
    logic signed [11:0] z0_i;
    logic signed [11:0] z0_q;
    logic signed [12:0] difference_i;
    logic signed [12:0] difference_q;

    logic signed [4:0]  level_i;
    logic signed [4:0]  level_q;
    logic signed [16:0] detect_a;
    logic signed [16:0] detect_b;
    logic signed [21:0] phase_error;
    logic signed [21:0] integral_step;
    logic signed [15:0] proportional_step;
    logic signed [24:0] freq_sum;
    logic signed [23:0] freq;
    logic [15:0]        theta;

    logic [9:0]         direct;
    logic [9:0]         mirror;
    logic [9:0]         table_direct;
    logic [9:0]         table_mirror;
    logic [1:0]         quadrant;
    logic signed [10:0] nco_sin;
    logic signed [10:0] nco_cos;

    // follow the symbol through the loop
    // Bit k is high k cycles after the symbol entered the derotator.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage <= '0;
        end else if (ws_flush) begin
            stage <= '0;
        end else begin
            stage <= {stage[7:1], eq_valid};
        end
    end

    // mark the symbol after a fallback
    // A failed restore check arms the next symbol to reach the derotator. That symbol
    // is frozen, and the integrator clears once it has passed the loop filter.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frozen <= 1'b0;
            fallback <= 1'b0;
            fallback_armed <= 1'b0;
        end else if (ws_flush) begin
            fallback <= 1'b0;
            fallback_armed <= 1'b0;
        end else if (eq_valid) begin
            frozen <= eq_frozen;
            fallback <= fallback_armed;
            fallback_armed <= 1'b0;
        end else if (st_fallback_pulse) begin
            fallback_armed <= 1'b1;
        end
    end

    // multiply by the sine and cosine
    // The derotator multiplies y in the cycle the symbol enters, and the update error u
    // comes back through the same multipliers seven cycles later.
    assign rotate_i = stage[7] ? $signed(slc_err_i) : 14'($signed(eq_y_i));
    assign rotate_q = stage[7] ? $signed(slc_err_q) : 14'($signed(eq_y_q));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_ci <= '0;
            product_sq <= '0;
            product_cq <= '0;
            product_si <= '0;
            product_back <= 1'b0;
        end else begin
            product_ci <= rotate_i * nco_cos;
            product_sq <= rotate_q * nco_sin;
            product_cq <= rotate_q * nco_cos;
            product_si <= rotate_i * nco_sin;
            product_back <= stage[7];
        end
    end

    // combine and round the rotation
    always_comb begin
        if (product_back) begin
            rotated_i = 26'(product_ci) - 26'(product_sq);
            rotated_q = 26'(product_cq) + 26'(product_si);
        end else begin
            rotated_i = 26'(product_ci) + 26'(product_sq);
            rotated_q = 26'(product_cq) - 26'(product_si);
        end
        rounded_i = 16'((rotated_i + 26'sd512) >>> 10);
        rounded_q = 16'((rotated_q + 26'sd512) >>> 10);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            z0_i <= '0;
            z0_q <= '0;
            car_err_i <= '0;
            car_err_q <= '0;
        end else begin
            if (stage[1]) begin
                z0_i <= saturate_12(rounded_i);
                z0_q <= saturate_12(rounded_q);
            end
            if (product_back) begin
                car_err_i <= saturate_14(rounded_i);
                car_err_q <= saturate_14(rounded_q);
            end
        end
    end

    // subtract the feedback sum
    assign difference_i = 13'(z0_i) - 13'($signed(eq_f_i));
    assign difference_q = 13'(z0_q) - 13'($signed(eq_f_q));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            car_z_i <= '0;
            car_z_q <= '0;
            car_frozen <= 1'b0;
        end else if (stage[2]) begin
            car_z_i <= saturate_12(16'(difference_i));
            car_z_q <= saturate_12(16'(difference_q));
            car_frozen <= frozen;
        end
    end

    assign car_valid = stage[3];

    // detect the phase error
    // Decision levels are multiples of 16, so the products take the upper five bits
    // and the difference is scaled afterwards.
    assign level_i = $signed(slc_dec_i[8:4]);
    assign level_q = $signed(slc_dec_q[8:4]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            detect_a <= '0;
            detect_b <= '0;
            phase_error <= '0;
        end else begin
            if (stage[4]) begin
                detect_a <= $signed(car_z_q) * level_i;
                detect_b <= $signed(car_z_i) * level_q;
            end
            if (stage[5]) begin
                phase_error <= (22'(detect_a) - 22'(detect_b)) <<< 4;
            end
        end
    end

    // scale by the loop gains
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            integral_step <= '0;
            proportional_step <= '0;
        end else if (stage[6]) begin
            integral_step <= phase_error >>> cfg_ki;
            proportional_step <= saturate_16(phase_error >>> cfg_kp);
        end
    end

    // update the integrator
    assign freq_sum = 25'(freq) + 25'(integral_step);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            freq <= '0;
        end else if (ws_load_state) begin
            freq <= ws_freq;
        end else if (stage[7] && fallback) begin
            freq <= '0;
        end else if (stage[7] && !frozen) begin
            freq <= saturate_24(freq_sum);
        end
    end

    // advance the NCO
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            theta <= '0;
        end else if (ws_load_state) begin
            theta <= ws_theta;
        end else if (stage[8] && !frozen) begin
            theta <= theta + freq[23:8] + proportional_step;
        end
    end

    assign st_carrier_freq = freq;
    assign st_theta = theta;

    // look up the sine and cosine
    // The table runs every cycle, so a restored phase reaches the derotator two cycles
    // after it loads.
    qdm_sincos_rom u_direct_rom (
        .index (theta[13:6]),
        .value (direct)
    );

    qdm_sincos_rom u_mirror_rom (
        .index (~theta[13:6]),
        .value (mirror)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_direct <= '0;
            table_mirror <= '0;
            quadrant <= '0;
        end else begin
            table_direct <= direct;
            table_mirror <= mirror;
            quadrant <= theta[15:14];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            nco_sin <= '0;
            nco_cos <= '0;
        end else begin
            case (quadrant)
                2'd0: begin
                    nco_sin <= $signed({1'b0, table_direct});
                    nco_cos <= $signed({1'b0, table_mirror});
                end
                2'd1: begin
                    nco_sin <= $signed({1'b0, table_mirror});
                    nco_cos <= -$signed({1'b0, table_direct});
                end
                2'd2: begin
                    nco_sin <= -$signed({1'b0, table_direct});
                    nco_cos <= -$signed({1'b0, table_mirror});
                end
                default: begin
                    nco_sin <= -$signed({1'b0, table_mirror});
                    nco_cos <= $signed({1'b0, table_direct});
                end
            endcase
        end
    end

    // check the symbol spacing and the fallback order
    assert property (@(posedge clk) disable iff (!rst_n) !eq_valid || stage == '0);
    assert property (@(posedge clk) disable iff (!rst_n) !(eq_valid && st_fallback_pulse));

endmodule
