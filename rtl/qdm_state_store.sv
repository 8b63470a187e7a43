// Warm-start state store

module qdm_state_store (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // restore reads on port 1
    input  logic         ss_read_enable,
    input  logic [8:0]   ss_read_address,
    output logic [255:0] ws_load_data,

    // save writes on port 0
    input  logic         ss_write_enable,
    input  logic [8:0]   ss_write_address,
    input  logic [255:0] ss_write_data
);

    logic       write_select_n;
    logic [8:0] write_address;
    logic       capture_pending;

    // stage the write command
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_select_n <= 1'b1;
            write_address <= '0;
        end else begin
            write_select_n <= !ss_write_enable;
            if (ss_write_enable) begin
                write_address <= ss_write_address;
            end
        end
    end

    // time the read capture
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_pending <= 1'b0;
        end else begin
            capture_pending <= ss_read_enable;
        end
    end

    for (genvar macro = 0; macro < 8; macro++) begin : g_macro
        logic        stage_clock;
        logic        capture_clock;
        logic [31:0] write_data;
        logic [31:0] read_data;
        logic [31:0] capture_data;

        // stage the write data beside port 0
        qdm_clock_gate u_stage_gate (
            .clk       (clk),
            .enable    (ss_write_enable || !rst_n),
            .scan_en   (scan_en),
            .gated_clk (stage_clock)
        );

        always_ff @(posedge stage_clock or negedge rst_n) begin
            if (!rst_n) begin
                write_data <= '0;
            end else begin
                write_data <= ss_write_data[32 * macro +: 32];
            end
        end

        // The read port is driven straight from the controller, because row 0
        // must be requested in the cycle of the retune command.
        qdm_sram_512x32 u_sram (
            .clk    (clk),
            .csb0   (write_select_n),
            .web0   (write_select_n),
            .wmask0 (4'hf),
            .addr0  (write_address),
            .din0   (write_data),
            .dout0  (),
            .csb1   (!ss_read_enable),
            .addr1  (ss_read_address),
            .dout1  (read_data)
        );

        // capture the read data beside port 1
        qdm_clock_gate u_capture_gate (
            .clk       (clk),
            .enable    (capture_pending || !rst_n),
            .scan_en   (scan_en),
            .gated_clk (capture_clock)
        );

        always_ff @(posedge capture_clock or negedge rst_n) begin
            if (!rst_n) begin
                capture_data <= '0;
            end else begin
                capture_data <= read_data;
            end
        end

        assign ws_load_data[32 * macro +: 32] = capture_data;
    end

endmodule
