// AHB-Lite register slave

module qdm_ahb_slave (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        scan_en,

    // AHB-Lite
    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic        hresp,
    output logic [31:0] hrdata,

    // crossing to the core half
    output logic        xfer_req,
    output logic [3:0]  xfer_index,
    output logic        xfer_write,
    output logic [23:0] xfer_wdata,
    output logic        fabric_reset_flag,
    output logic        core_reset_seen,

    // crossing from the core half
    input  logic        xfer_ack,
    input  logic [31:0] xfer_rdata,
    input  logic        core_reset_flag,
    input  logic        fabric_reset_seen
);

    typedef enum logic [2:0] {
        PHASE_READY,
        PHASE_CAPTURE,
        PHASE_QUEUED,
        PHASE_ISSUED,
        PHASE_ERROR
    } phase_t;

    phase_t      phase;
    logic        ack_sync;
    logic        ack_seen;
    logic        fabric_reset_acked;
    logic        link_up;
    logic        accept;
    logic [9:0]  word_address;
    logic        mapped;
    logic        read_only;
    logic        address_error;
    logic        issue;
    logic        complete;
    logic        drop;
    logic [3:0]  stage_index;
    logic        stage_write;
    logic [23:0] stage_wdata;
    logic        capture;
    logic        stage_enable;
    logic        stage_clk;
    logic        hold_clear;
    logic        hold_enable;
    logic        hold_clk;

    // synchronize the core's acknowledge and reset flag
    qdm_sync u_ack_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (xfer_ack),
        .q     (ack_sync)
    );

    qdm_sync u_core_reset_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (core_reset_flag),
        .q     (core_reset_seen)
    );

    qdm_sync u_fabric_reset_ack_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (fabric_reset_seen),
        .q     (fabric_reset_acked)
    );

    // announce a fabric reset until the core half has seen it
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            fabric_reset_flag <= 1'b1;
        end else if (fabric_reset_acked) begin
            fabric_reset_flag <= 1'b0;
        end
    end

    // A transfer is issued only once the core half has seen the last reset of
    // either domain and let it go. Until then an accepted transfer waits.
    assign link_up = !fabric_reset_flag && !fabric_reset_acked && !core_reset_seen;

    // check the address phase
    assign accept = hsel && hready && htrans[1] && hreadyout;
    assign word_address = haddr[11:2];
    assign mapped = word_address <= 10'd12;
    assign read_only = word_address == 10'd0 || word_address == 10'd5 || word_address == 10'd10
                       || word_address == 10'd11;
    assign address_error = hsize != 3'b010 || haddr[1:0] != 2'b00 || !mapped
                           || (hwrite && read_only) || core_reset_seen;

    // step the data phase
    // A core reset seen while a transfer waits or crosses drops it with ERROR.
    // The flag passes one register less than the acknowledge, so a toggle
    // caused by that reset is never taken as a completion.
    assign drop = core_reset_seen
                  && (phase == PHASE_CAPTURE || phase == PHASE_QUEUED || phase == PHASE_ISSUED);
    assign issue = link_up && (phase == PHASE_CAPTURE || phase == PHASE_QUEUED);
    assign complete = !core_reset_seen && phase == PHASE_ISSUED && ack_seen == xfer_req;

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            phase <= PHASE_READY;
            hreadyout <= 1'b1;
            hresp <= 1'b0;
            hrdata <= '0;
        end else begin
            hrdata <= '0;
            if (drop) begin
                phase <= PHASE_ERROR;
                hreadyout <= 1'b0;
                hresp <= 1'b1;
            end else if (complete) begin
                phase <= PHASE_READY;
                hreadyout <= 1'b1;
                hresp <= 1'b0;
                if (!stage_write) begin
                    hrdata <= xfer_rdata;
                end
            end else begin
                case (phase)
                    PHASE_READY: begin
                        hresp <= 1'b0;
                        if (accept && address_error) begin
                            phase <= PHASE_ERROR;
                            hreadyout <= 1'b0;
                            hresp <= 1'b1;
                        end else if (accept) begin
                            phase <= PHASE_CAPTURE;
                            hreadyout <= 1'b0;
                        end
                    end
                    PHASE_CAPTURE, PHASE_QUEUED: begin
                        if (issue) begin
                            phase <= PHASE_ISSUED;
                        end else begin
                            phase <= PHASE_QUEUED;
                        end
                    end
                    PHASE_ERROR: begin
                        phase <= PHASE_READY;
                        hreadyout <= 1'b1;
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    // toggle the request, follow the acknowledge
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            xfer_req <= 1'b0;
            ack_seen <= 1'b0;
        end else if (!link_up) begin
            xfer_req <= 1'b0;
            ack_seen <= 1'b0;
        end else begin
            ack_seen <= ack_sync;
            if (issue) begin
                xfer_req <= !xfer_req;
            end
        end
    end

    // stage the address phase and the write data
    assign capture = phase == PHASE_CAPTURE;
    assign stage_enable = accept || capture;

    qdm_clock_gate u_stage_gate (
        .clk       (hclk),
        .enable    (stage_enable),
        .scan_en   (scan_en),
        .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk or negedge hresetn) begin
        if (!hresetn) begin
            stage_index <= '0;
            stage_write <= 1'b0;
            stage_wdata <= '0;
        end else if (accept) begin
            stage_index <= word_address[3:0];
            stage_write <= hwrite;
        end else if (capture && stage_write) begin
            stage_wdata <= hwdata[23:0];
        end
    end

    // hold the transfer for the core half
    // The held words change only when a transfer is issued, which needs the
    // link up, so a request still in flight from before a fabric reset always
    // meets the words it was issued with. They have no asynchronous reset for
    // the same reason, and are cleared only while the core half is known to be
    // in its fabric-reset state.
    assign hold_clear = fabric_reset_acked && phase == PHASE_READY;
    assign hold_enable = issue || hold_clear;

    qdm_clock_gate u_hold_gate (
        .clk       (hclk),
        .enable    (hold_enable),
        .scan_en   (scan_en),
        .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        if (issue) begin
            xfer_index <= stage_index;
            xfer_write <= stage_write;
            xfer_wdata <= capture ? hwdata[23:0] : stage_wdata;
        end else begin
            xfer_index <= '0;
            xfer_write <= 1'b0;
            xfer_wdata <= '0;
        end
    end

endmodule
