// Register file

module qdm_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // crossing from the fabric half
    input  logic        xfer_req,
    input  logic [3:0]  xfer_index,
    input  logic        xfer_write,
    input  logic [23:0] xfer_wdata,
    input  logic        fabric_reset_flag,
    input  logic        core_reset_seen,

    // crossing to the fabric half
    output logic        xfer_ack,
    output logic [31:0] xfer_rdata,
    output logic        core_reset_flag,
    output logic        fabric_reset_seen,

    // configuration
    output logic        cfg_qam256,
    output logic        cfg_hold,
    output logic [4:0]  cfg_step_cma,
    output logic [4:0]  cfg_step_lms,
    output logic [4:0]  cfg_kp,
    output logic [4:0]  cfg_ki,
    output logic [4:0]  cfg_tkp,
    output logic [4:0]  cfg_tki,
    output logic [23:0] cfg_cma_radius,
    output logic [15:0] cfg_lock_thresh,

    // commands to the warm-start controller
    output logic        cmd_retune,
    output logic [6:0]  cmd_index,
    output logic        cmd_valid_clear,

    // status from the datapath
    input  logic        ws_busy,
    input  logic        ws_tuned,
    input  logic [6:0]  ws_index,
    input  logic        ws_restored,
    input  logic        ws_refused_pulse,
    input  logic [15:0] ws_mse_saved,
    input  logic        ws_clear_hold,
    input  logic        st_locked,
    input  logic        st_dd,
    input  logic        st_check,
    input  logic [15:0] st_mse_last,
    input  logic        st_overflow_pulse,
    input  logic        st_fallback_pulse,
    input  logic [23:0] st_carrier_freq,
    input  logic        fec_valid
);

    localparam logic [3:0] REG_ID = 4'd0;
    localparam logic [3:0] REG_CTRL = 4'd1;
    localparam logic [3:0] REG_RETUNE = 4'd2;
    localparam logic [3:0] REG_STATUS = 4'd3;
    localparam logic [3:0] REG_LOCK_THRESH = 4'd4;
    localparam logic [3:0] REG_MSE = 4'd5;
    localparam logic [3:0] REG_STEPS = 4'd6;
    localparam logic [3:0] REG_CARRIER_GAIN = 4'd7;
    localparam logic [3:0] REG_TIMING_GAIN = 4'd8;
    localparam logic [3:0] REG_CMA_RADIUS = 4'd9;
    localparam logic [3:0] REG_CARRIER_FREQ = 4'd10;
    localparam logic [3:0] REG_SYMBOLS = 4'd11;
    localparam logic [3:0] REG_VALID_CLEAR = 4'd12;

    localparam logic [31:0] BLOCK_ID = 32'h5144_4D01;

    logic        req_sync;
    logic        req_seen;
    logic        core_reset_acked;
    logic        link_up;
    logic        access;
    logic        write_access;
    logic        read_access;
    logic        config_enable;
    logic        config_clk;
    logic        rdata_enable;
    logic        rdata_clk;
    logic [2:0]  sticky;
    logic [2:0]  sticky_events;
    logic [31:0] symbol_count;
    logic [31:0] status_word;
    logic [31:0] read_word;

    // synchronize the fabric's request and reset flag
    qdm_sync u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (xfer_req),
        .q     (req_sync)
    );

    qdm_sync u_fabric_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (fabric_reset_flag),
        .q     (fabric_reset_seen)
    );

    qdm_sync u_core_reset_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_reset_seen),
        .q     (core_reset_acked)
    );

    // announce a core reset until the fabric half has seen it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_reset_flag <= 1'b1;
        end else if (core_reset_acked) begin
            core_reset_flag <= 1'b0;
        end
    end

    // The half stays cleared from its own reset until the fabric half has seen
    // that reset and let it go, and while the fabric half is in reset. Toggles
    // left over from before either reset are never taken as a new request.
    assign link_up = !core_reset_flag && !core_reset_acked && !fabric_reset_seen;
    assign access = link_up && req_seen != xfer_ack;
    assign write_access = access && xfer_write;
    assign read_access = access && !xfer_write;

    // follow the request, acknowledge each access
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_seen <= 1'b0;
            xfer_ack <= 1'b0;
        end else if (!link_up) begin
            req_seen <= 1'b0;
            xfer_ack <= 1'b0;
        end else begin
            req_seen <= req_sync;
            if (access) begin
                xfer_ack <= req_seen;
            end
        end
    end

    // pulse the commands
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_retune <= 1'b0;
            cmd_valid_clear <= 1'b0;
        end else begin
            cmd_retune <= write_access && xfer_index == REG_RETUNE;
            cmd_valid_clear <= write_access && xfer_index == REG_VALID_CLEAR && xfer_wdata[0];
        end
    end

    // gate the configuration registers
    // The gate is also open during reset. A two-state simulation sees no
    // falling edge on a reset that starts low, so these flops take their reset
    // values only from a clock edge.
    assign config_enable = write_access || ws_clear_hold || !rst_n;

    qdm_clock_gate u_config_gate (
        .clk       (clk),
        .enable    (config_enable),
        .scan_en   (scan_en),
        .gated_clk (config_clk)
    );

    // A CTRL write in the cycle of a hold clear wins, because it is the later
    // command from software.
    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_qam256 <= 1'b1;
            cfg_hold <= 1'b0;
        end else if (write_access && xfer_index == REG_CTRL) begin
            cfg_qam256 <= xfer_wdata[0];
            cfg_hold <= xfer_wdata[1];
        end else if (ws_clear_hold) begin
            cfg_hold <= 1'b0;
        end
    end

    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_index <= '0;
            cfg_lock_thresh <= 16'd150;
            cfg_step_cma <= 5'd16;
            cfg_step_lms <= 5'd13;
            cfg_kp <= 5'd6;
            cfg_ki <= 5'd3;
            cfg_tkp <= 5'd6;
            cfg_tki <= 5'd8;
            cfg_cma_radius <= 24'd60723;
        end else if (write_access) begin
            case (xfer_index)
                REG_RETUNE: begin
                    cmd_index <= xfer_wdata[6:0];
                end
                REG_LOCK_THRESH: begin
                    cfg_lock_thresh <= xfer_wdata[15:0];
                end
                REG_STEPS: begin
                    cfg_step_cma <= xfer_wdata[4:0];
                    cfg_step_lms <= xfer_wdata[12:8];
                end
                REG_CARRIER_GAIN: begin
                    cfg_kp <= xfer_wdata[4:0];
                    cfg_ki <= xfer_wdata[12:8];
                end
                REG_TIMING_GAIN: begin
                    cfg_tkp <= xfer_wdata[4:0];
                    cfg_tki <= xfer_wdata[12:8];
                end
                REG_CMA_RADIUS: begin
                    cfg_cma_radius <= xfer_wdata[23:0];
                end
                default: begin
                end
            endcase
        end
    end

    // Clear each sticky bit named by a STATUS write unless its event comes in
    // the same cycle.
    assign sticky_events = {st_fallback_pulse, st_overflow_pulse, ws_refused_pulse};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sticky <= '0;
        end else if (write_access && xfer_index == REG_STATUS) begin
            sticky <= (sticky & ~xfer_wdata[18:16]) | sticky_events;
        end else begin
            sticky <= sticky | sticky_events;
        end
    end

    // count decisions
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_count <= '0;
        end else if (fec_valid) begin
            symbol_count <= symbol_count + 32'd1;
        end
    end

    // select the read word
    assign status_word = {13'd0, sticky, 3'd0, ws_restored, ws_index, ws_tuned, st_check, st_dd,
                          st_locked, ws_busy};

    always_comb begin
        case (xfer_index)
            REG_ID: read_word = BLOCK_ID;
            REG_CTRL: read_word = {30'd0, cfg_hold, cfg_qam256};
            REG_RETUNE: read_word = {25'd0, cmd_index};
            REG_STATUS: read_word = status_word;
            REG_LOCK_THRESH: read_word = {16'd0, cfg_lock_thresh};
            REG_MSE: read_word = {ws_mse_saved, st_mse_last};
            REG_STEPS: read_word = {19'd0, cfg_step_lms, 3'd0, cfg_step_cma};
            REG_CARRIER_GAIN: read_word = {19'd0, cfg_ki, 3'd0, cfg_kp};
            REG_TIMING_GAIN: read_word = {19'd0, cfg_tki, 3'd0, cfg_tkp};
            REG_CMA_RADIUS: read_word = {8'd0, cfg_cma_radius};
            REG_CARRIER_FREQ: read_word = {{8{st_carrier_freq[23]}}, st_carrier_freq};
            REG_SYMBOLS: read_word = symbol_count;
            default: read_word = '0;
        endcase
    end

    // hold the read data for the fabric half
    // The held word has no asynchronous reset, because the fabric half may be
    // sampling it when the core reset asserts. It is cleared only while the
    // fabric half is known to be in its core-reset state.
    assign rdata_enable = read_access || core_reset_acked;

    qdm_clock_gate u_rdata_gate (
        .clk       (clk),
        .enable    (rdata_enable),
        .scan_en   (scan_en),
        .gated_clk (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
        if (core_reset_acked) begin
            xfer_rdata <= '0;
        end else if (read_access) begin
            xfer_rdata <= read_word;
        end
    end

endmodule
