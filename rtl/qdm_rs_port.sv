// Resampler port

module qdm_rs_port (
    input  logic        clk,
    input  logic        rst_n,

    // samples from the resampler
    input  logic        rs_valid,
    input  logic [9:0]  rs_i,
    input  logic [9:0]  rs_q,

    // retune control
    input  logic        ws_busy,
    input  logic        ws_flush,

    // symbol to the equalizer
    output logic        sym_start,
    output logic [9:0]  sym_x0_i,
    output logic [9:0]  sym_x0_q,
    output logic [9:0]  sym_x1_i,
    output logic [9:0]  sym_x1_q,

    // status
    output logic        st_overflow_pulse,

    // correction word
    input  logic        tim_corr_valid,
    input  logic [15:0] tim_rate,
    input  logic [15:0] tim_phase,
    output logic        rs_corr_valid,
    output logic [15:0] rs_rate,
    output logic [15:0] rs_phase
);

    logic        port_valid;
    logic [9:0]  port_i;
    logic [9:0]  port_q;
    logic [19:0] fifo_data [4];
    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer;
    logic [2:0]  fifo_count;
    logic [3:0]  spacing_count;
    logic        fifo_full;
    logic        push;
    logic        pop;
    logic [1:0]  second_pointer;

    // capture samples at the west edge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            port_i <= '0;
            port_q <= '0;
        end else begin
            port_valid <= rs_valid;
            port_i <= rs_i;
            port_q <= rs_q;
        end
    end

    // decide push and pop
    // A sample that meets a full FIFO is dropped even when a symbol leaves in
    // the same cycle, because full is judged on the occupancy before the edge.
    assign fifo_full = fifo_count[2];
    assign push = port_valid && !ws_busy && !fifo_full;
    assign pop = fifo_count >= 3'd2 && spacing_count == 4'd0 && !ws_busy;
    assign second_pointer = read_pointer + 2'd1;

    // store samples
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int entry = 0; entry < 4; entry++) begin
                fifo_data[entry] <= '0;
            end
        end else if (push) begin
            fifo_data[write_pointer] <= {port_q, port_i};
        end
    end

    // track occupancy
    // The flush arrives with the busy flag, so it wins over push and pop.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            fifo_count <= '0;
        end else if (ws_flush) begin
            write_pointer <= '0;
            read_pointer <= '0;
            fifo_count <= '0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd2;
            end
            fifo_count <= fifo_count + {2'b00, push} - {pop, 1'b0};
        end
    end

    // space symbol starts
    // The count is not cleared by a flush, so two starts are never closer than
    // 11 cycles, even across a channel change.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spacing_count <= '0;
        end else if (pop) begin
            spacing_count <= 4'd10;
        end else if (spacing_count != 4'd0) begin
            spacing_count <= spacing_count - 4'd1;
        end
    end

    // hand the symbol over
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_start <= 1'b0;
            sym_x0_i <= '0;
            sym_x0_q <= '0;
            sym_x1_i <= '0;
            sym_x1_q <= '0;
        end else begin
            sym_start <= pop;
            if (pop) begin
                sym_x0_i <= fifo_data[read_pointer][9:0];
                sym_x0_q <= fifo_data[read_pointer][19:10];
                sym_x1_i <= fifo_data[second_pointer][9:0];
                sym_x1_q <= fifo_data[second_pointer][19:10];
            end
        end
    end

    // flag a dropped sample
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            st_overflow_pulse <= 1'b0;
        end else begin
            st_overflow_pulse <= port_valid && !ws_busy && fifo_full;
        end
    end

    // register the correction word at the west edge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rs_corr_valid <= 1'b0;
            rs_rate <= '0;
            rs_phase <= '0;
        end else begin
            rs_corr_valid <= tim_corr_valid;
            if (tim_corr_valid) begin
                rs_rate <= tim_rate;
                rs_phase <= tim_phase;
            end
        end
    end

    // check the occupancy
    assert property (@(posedge clk) disable iff (!rst_n) fifo_count <= 3'd4);

endmodule
