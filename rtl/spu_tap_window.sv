// ============================================================================
// spu_tap_window.sv  Source word, palette lookup and tap window
// ============================================================================

module spu_tap_window #(
    parameter int H_TAPS = 4
) (
    input  logic                 clk_pix,
    input  logic                 pix_rst_n,
    input  logic                 scan_en,

    // Line buffer word
    input  logic                 word_load,
    input  logic [127:0]         word_data,

    // Pixel fetch
    input  logic                 pixel_fetch,
    input  logic [3:0]           pixel_offset,
    input  logic                 pixel_transparent,

    // Palette lookup
    output logic                 palette_lookup,
    output logic [7:0]           palette_address,
    input  logic [31:0]          palette_entry,

    // Window to the horizontal filter, tap 0 in the low bits
    output logic [H_TAPS*32-1:0] window
);

    // ------------------------------------------------------------------------
    // Word register
    // ------------------------------------------------------------------------
    logic         word_clk;
    logic [127:0] word;

    spu_clock_gate u_word_gate (
        .clk       (clk_pix),
        .enable    (word_load || !pix_rst_n),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
        if (!pix_rst_n) begin
            word <= '0;
        end else begin
            word <= word_data;
        end
    end

    // ------------------------------------------------------------------------
    // Index select and palette address
    // ------------------------------------------------------------------------
    logic       lookup_start;
    logic       address_clk;
    logic [7:0] pixel_index;

    assign lookup_start = pixel_fetch && !pixel_transparent;
    assign pixel_index  = word[pixel_offset*8 +: 8];

    spu_clock_gate u_address_gate (
        .clk       (clk_pix),
        .enable    (lookup_start || !pix_rst_n),
        .scan_en   (scan_en),
        .gated_clk (address_clk)
    );

    always_ff @(posedge address_clk) begin
        if (!pix_rst_n) begin
            palette_address <= '0;
        end else begin
            palette_address <= pixel_index;
        end
    end

    // ------------------------------------------------------------------------
    // Fetch through the palette latency
    // ------------------------------------------------------------------------
    logic lookup_fetch;
    logic entry_fetch;
    logic entry_opaque;

    always_ff @(posedge clk_pix) begin
        if (!pix_rst_n) begin
            palette_lookup <= 1'b0;
            lookup_fetch   <= 1'b0;
            entry_fetch    <= 1'b0;
            entry_opaque   <= 1'b0;
        end else begin
            palette_lookup <= lookup_start;
            lookup_fetch   <= pixel_fetch;
            entry_fetch    <= lookup_fetch;
            entry_opaque   <= palette_lookup;
        end
    end

    // ------------------------------------------------------------------------
    // Tap window
    // ------------------------------------------------------------------------
    // A transparent pixel enters as zero, since its palette read is skipped
    // and the SRAM output is undefined in the cycle after.
    logic        window_clk;
    logic [31:0] new_entry;

    assign new_entry = entry_opaque ? palette_entry : 32'd0;

    spu_clock_gate u_window_gate (
        .clk       (clk_pix),
        .enable    (entry_fetch || !pix_rst_n),
        .scan_en   (scan_en),
        .gated_clk (window_clk)
    );

    always_ff @(posedge window_clk) begin
        if (!pix_rst_n) begin
            window <= '0;
        end else begin
            window <= {new_entry, window[H_TAPS*32-1:32]};
        end
    end

endmodule
