// Reset synchronizer

module qdm_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

    logic stage;
    logic release_n;

    // assert at once, release after two edges
    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage <= 1'b0;
            release_n <= 1'b0;
        end else begin
            stage <= 1'b1;
            release_n <= stage;
        end
    end

    // Bypass the flops in test mode so that the tester drives the reset directly.
    assign rst_n_out = test_mode ? rst_n_in : release_n;

endmodule
