// Garmisch-QDM demodulator slice

module qdm_slice (
    // core clock and reset
    input  logic        core_clk,
    input  logic        core_rst_n,

    // resampler interface
    input  logic        rs_valid,
    input  logic [9:0]  rs_i,
    input  logic [9:0]  rs_q,
    output logic        rs_corr_valid,
    output logic [15:0] rs_rate,
    output logic [15:0] rs_phase,

    // FEC interface
    output logic        fec_valid,
    output logic [7:0]  fec_symbol,
    output logic [7:0]  fec_soft,

    // AHB-Lite slave
    input  logic        ahb_hclk,
    input  logic        ahb_hresetn,
    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic [31:0] ahb_hrdata,

    // test
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

endmodule
