// FEC port

module qdm_fec_port (
    input  logic       clk,
    input  logic       rst_n,

    // decisions from the slicer
    input  logic       dec_valid,
    input  logic [7:0] dec_symbol,
    input  logic [7:0] dec_soft,

    // east edge
    output logic       fec_valid,
    output logic [7:0] fec_symbol,
    output logic [7:0] fec_soft
);

    // register the decision at the east edge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fec_valid <= 1'b0;
            fec_symbol <= '0;
            fec_soft <= '0;
        end else begin
            fec_valid <= dec_valid;
            if (dec_valid) begin
                fec_symbol <= dec_symbol;
                fec_soft <= dec_soft;
            end
        end
    end

endmodule
