// Macro port clock check

module qdm_port_clock_check (
    input logic clk,
    input logic rst_n,
    input logic scan_en,
    input logic port_clock,
    input logic port_select_n
);

    logic [1:0] edges = '0;
    logic       selected;
    logic       selected_before;
    logic       reset_ahead;
    logic       shift;
    logic       reset_seen;
    logic       reset_between;
    logic       late_rise = 1'b0;

    // sample the port and the modes ahead of each core edge
    always_ff @(posedge clk) begin
        if (edges != 2'd2) begin
            edges <= edges + 2'd1;
        end
        selected <= !port_select_n;
        selected_before <= selected;
        reset_ahead <= !rst_n;
        shift <= scan_en;
        reset_between <= reset_seen;
    end

    // note a core reset since the last edge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end else begin
            reset_seen <= 1'b0;
        end
    end

    // note a port edge that comes after the core edge
    always_ff @(posedge port_clock) begin
        late_rise <= clk;
    end

    // Check the pin through the whole high phase after a core edge, so that a
    // late rise or a short pulse also fails. Start at the first core edge, and
    // at the second for the rules that look one edge back, because the
    // checker holds no sample from before power up.
    always_comb begin
        low_phase: assert (clk || !port_clock);
        edge_aligned: assert (!late_rise);

        if (clk && edges != 2'd0) begin
            selected_edge: assert (!selected || port_clock);
            reset_edge: assert (!reset_ahead || port_clock);
            shift_edge: assert (!shift || port_clock);
        end

        // Excuse the closing edge after a core reset between the two edges,
        // because the reset clears the closing enable and only a reset still
        // low ahead of this edge clocks the port. Outside test mode the reset
        // synchronizer keeps its output low up to the next edge.
        if (clk && edges == 2'd2) begin
            closing_edge: assert (!selected_before || reset_between || port_clock);
            idle_edge: assert (!port_clock || selected || selected_before || reset_ahead || shift);
        end
    end

endmodule
