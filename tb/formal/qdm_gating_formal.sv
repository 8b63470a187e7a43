// State store clock gating proof

module qdm_gating_formal (
    input logic         clk,
    input logic         rst_n,
    input logic         scan_en,
    input logic         ss_read_enable,
    input logic [8:0]   ss_read_address,
    input logic         ss_write_enable,
    input logic [8:0]   ss_write_address,
    input logic [255:0] ss_write_data
);

    logic [255:0] ws_load_data;

    qdm_state_store dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .ss_read_enable   (ss_read_enable),
        .ss_read_address  (ss_read_address),
        .ws_load_data     (ws_load_data),
        .ss_write_enable  (ss_write_enable),
        .ss_write_address (ss_write_address),
        .ss_write_data    (ss_write_data)
    );

    // check both ports of every macro at its pins
    for (genvar macro = 0; macro < 8; macro++) begin : g_macro
        qdm_port_clock_check u_port0 (
            .clk           (clk),
            .rst_n         (rst_n),
            .scan_en       (scan_en),
            .port_clock    (dut.g_macro[macro].u_sram.u_macro.clk0),
            .port_select_n (dut.g_macro[macro].u_sram.u_macro.csb0)
        );

        qdm_port_clock_check u_port1 (
            .clk           (clk),
            .rst_n         (rst_n),
            .scan_en       (scan_en),
            .port_clock    (dut.g_macro[macro].u_sram.u_macro.clk1),
            .port_select_n (dut.g_macro[macro].u_sram.u_macro.csb1)
        );
    end

endmodule
