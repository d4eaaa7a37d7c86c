// ============================================================================
// spu_coef.sv  Horizontal filter coefficient table
// ============================================================================

module spu_coef #(
    parameter int H_TAPS = 4
) (
    input  logic                   clk_axil,
    input  logic                   axil_rst_n,
    input  logic                   clk_pix,
    input  logic                   pix_rst_n,
    input  logic                   scan_en,

    // Register port
    input  logic                   coef_write,
    input  logic [4:0]             coef_phase,
    input  logic [2:0]             coef_tap,
    input  logic [9:0]             coef_write_data,
    output logic [9:0]             coef_read_data,

    // Filter lookup
    input  logic                   lookup_enable,
    input  logic [4:0]             lookup_phase,
    output logic [H_TAPS*10-1:0]   lookup_coef
);

    localparam int PHASES = 32;
    localparam int LEFT   = (H_TAPS - 1) / 2;

    // Linear interpolation between taps LEFT and LEFT + 1
    function automatic logic [9:0] reset_value(input int phase, input int tap);
        logic [9:0] value;
        if (tap == LEFT) begin
            value = 10'(256 - 8 * phase);
        end else if (tap == LEFT + 1) begin
            value = 10'(8 * phase);
        end else begin
            value = 10'd0;
        end
        return value;
    endfunction

    logic [9:0] coef [PHASES][H_TAPS];

    // ------------------------------------------------------------------------
    // Coefficient registers
    // ------------------------------------------------------------------------
    for (genvar p = 0; p < PHASES; p++) begin : g_phase
        for (genvar t = 0; t < H_TAPS; t++) begin : g_tap
            logic       entry_write;
            logic       entry_clk;
            logic [9:0] entry;

            assign entry_write = coef_write && coef_phase == 5'(p) && coef_tap == 3'(t);

            spu_clock_gate u_entry_gate (
                .clk       (clk_axil),
                .enable    (entry_write || !axil_rst_n),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always_ff @(posedge entry_clk) begin
                if (!axil_rst_n) begin
                    entry <= reset_value(p, t);
                end else begin
                    entry <= coef_write_data;
                end
            end

            assign coef[p][t] = entry;
        end
    end

    // ------------------------------------------------------------------------
    // Register read
    // ------------------------------------------------------------------------
    always_comb begin
        coef_read_data = 10'd0;
        for (int t = 0; t < H_TAPS; t++) begin
            if (coef_tap == 3'(t)) begin
                coef_read_data = coef[coef_phase][t];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pixel-domain lookup
    // ------------------------------------------------------------------------
    logic lookup_clk;

    spu_clock_gate u_lookup_gate (
        .clk       (clk_pix),
        .enable    (lookup_enable || !pix_rst_n),
        .scan_en   (scan_en),
        .gated_clk (lookup_clk)
    );

    // The table changes only on clk_axil edges, which are clk_pix edges, so
    // this is an ordinary one-period path between the two clocks.
    always_ff @(posedge lookup_clk) begin
        if (!pix_rst_n) begin
            lookup_coef <= '0;
        end else begin
            for (int t = 0; t < H_TAPS; t++) begin
                lookup_coef[t*10 +: 10] <= coef[lookup_phase][t];
            end
        end
    end

endmodule
