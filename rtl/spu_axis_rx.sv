// ============================================================================
// spu_axis_rx.sv  AXI4-Stream slave for coded objects
// ============================================================================

module spu_axis_rx (
    input  logic         clk_fab,
    input  logic         fab_rst_n,
    input  logic         pix_rst_fab_n,
    input  logic         scan_en,

    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,
    input  logic [127:0] s_axis_tdata,
    input  logic         s_axis_tlast,

    output logic         fifo_write,
    output logic [128:0] fifo_write_data,
    input  logic [3:0]   fifo_write_level
);

    logic         ready;
    logic         ready_next;
    logic         port_valid;
    logic         port_accepted;
    logic         beat_valid;
    logic [127:0] beat_data;
    logic         beat_last;
    logic         beat_clk;
    logic         in_object;
    logic         in_object_next;
    logic         discard;
    logic         pix_in_reset;

    // ------------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------------

    // A beat accepted now is written two edges later, so ready assumes that
    // one more beat is on its way whenever ready is high.
    assign ready_next = ready ? (fifo_write_level <= 4'd6) : (fifo_write_level <= 4'd7);

    always_ff @(posedge clk_fab) begin
        if (!fab_rst_n || !pix_rst_fab_n) begin
            ready <= 1'b0;
        end else begin
            ready <= ready_next;
        end
    end

    // The port and the block take ready from one register, so a pixel reset
    // lowers it for both at the same edge. A fabric reset lowers the port at
    // once and resets every register that acts on an accepted beat.
    assign s_axis_tready = ready & fab_rst_n;

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk_fab) begin
        if (!fab_rst_n) begin
            port_valid    <= 1'b0;
            port_accepted <= 1'b0;
        end else begin
            port_valid    <= s_axis_tvalid;
            port_accepted <= ready;
        end
    end

    spu_clock_gate u_beat_gate (
        .clk       (clk_fab),
        .enable    (ready),
        .scan_en   (scan_en),
        .gated_clk (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        beat_data <= s_axis_tdata;
        beat_last <= s_axis_tlast;
    end

    assign beat_valid = port_valid & port_accepted;

    // ------------------------------------------------------------------------
    // Object tracking
    // ------------------------------------------------------------------------

    assign in_object_next = beat_valid ? !beat_last : in_object;

    always_ff @(posedge clk_fab) begin
        if (!fab_rst_n) begin
            in_object <= 1'b0;
        end else begin
            in_object <= in_object_next;
        end
    end

    // A pixel reset in mid-object discards the rest of that object
    always_ff @(posedge clk_fab) begin
        pix_in_reset <= !pix_rst_fab_n;
    end

    always_ff @(posedge clk_fab) begin
        if (!fab_rst_n) begin
            discard <= 1'b0;
        end else if (pix_in_reset) begin
            discard <= in_object_next;
        end else if (beat_valid && beat_last) begin
            discard <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // FIFO write
    // ------------------------------------------------------------------------

    assign fifo_write      = beat_valid & !discard;
    assign fifo_write_data = {beat_last, beat_data};

endmodule
