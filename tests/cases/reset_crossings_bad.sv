// ============================================================================
// reset_crossings_bad.sv  Reset synchronizer outputs taken as data
// ============================================================================

module reset_crossings_bad (
    input  logic        clk,
    input  logic        rst_a_n,
    input  logic        rst_b_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        request,
    input  logic [7:0]  address,
    output logic        ready,
    output logic [31:0] read_data,
    output logic [3:0]  count,
    output logic        abort,
    output logic        accepted,
    output logic        b_seen
);

    logic a_rst_n;
    logic b_rst_n;
    logic ready_q;
    logic seen;

    spu_reset_sync u_a_reset (
        .clk         (clk),
        .async_rst_n (rst_a_n),
        .test_mode   (test_mode),
        .sync_rst_n  (a_rst_n)
    );

    spu_reset_sync u_b_reset (
        .clk         (clk),
        .async_rst_n (rst_b_n),
        .test_mode   (test_mode),
        .sync_rst_n  (b_rst_n)
    );

    // Reset by a
    always_ff @(posedge clk) begin
        if (!a_rst_n) begin
            count   <= '0;
            ready_q <= 1'b0;
        end else begin
            count   <= count + 4'd1;
            ready_q <= request;
        end
    end

    // a as data: seen settles at 1, abort takes the fall from seen as well
    always_ff @(posedge clk) begin
        seen  <= !a_rst_n;
        abort <= !a_rst_n & !seen;
    end

    // a into the port and the block's end of the handshake
    assign ready = ready_q & a_rst_n;

    always_ff @(posedge clk) begin
        accepted <= ready & request;
    end

    // a into an SRAM enable
    spu_sram_256x32 u_ram (
        .clk        (clk),
        .enable     (request & a_rst_n),
        .write      (1'b0),
        .address    (address),
        .write_data ('0),
        .read_data  (read_data)
    );

    // b into one register alone
    always_ff @(posedge clk) begin
        b_seen <= b_rst_n;
    end

endmodule
