// ============================================================================
// spu_reset_sync.sv  Reset synchronizer with test-mode bypass
// ============================================================================

module spu_reset_sync (
    input  logic clk,
    input  logic async_rst_n,
    input  logic test_mode,
    output logic sync_rst_n
);

    logic stage1;
    logic stage2;

    // Assertion is asynchronous, release follows two clock edges.
    always_ff @(posedge clk or negedge async_rst_n) begin
        if (!async_rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // The tester drives the reset port directly in scan modes.
    assign sync_rst_n = test_mode ? async_rst_n : stage2;

    // The output must fall with the input, before the next clock edge. A
    // second stage without its own clear would take the reset from the first
    // stage's clearing edge, possibly metastable, and reach only part of its
    // loads.
    reset_asserts: assert property (@(posedge clk) !async_rst_n |-> !sync_rst_n)
        else $error("%m: reset output still high at a clock edge with the reset input low");

endmodule
