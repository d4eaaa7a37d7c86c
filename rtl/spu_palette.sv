// ============================================================================
// spu_palette.sv  Twin premultiplied palettes and their write path
// ============================================================================

module spu_palette (
    input  logic        clk_axil,
    input  logic        axil_rst_n,
    input  logic        clk_pix,
    input  logic        pix_rst_n,
    input  logic        scan_en,

    // Write request from the register file
    input  logic        palette_request,
    input  logic [7:0]  palette_index,
    input  logic [31:0] palette_data,
    output logic        palette_ack,
    output logic        palette_written,

    // Lookups from the tap windows
    input  logic        lookup0_enable,
    input  logic [7:0]  lookup0_address,
    output logic [31:0] lookup0_entry,
    input  logic        lookup1_enable,
    input  logic [7:0]  lookup1_address,
    output logic [31:0] lookup1_entry
);

    // ------------------------------------------------------------------------
    // Premultiply (clk_axil)
    // ------------------------------------------------------------------------
    // The product times 257, rounded and shifted by 16
    function automatic logic [7:0] scale_luma(input logic [7:0] value, input logic [7:0] alpha);
        logic [15:0] product;
        product = value * alpha;
        return 8'(({1'b0, product, 8'd0} + 25'(product) + 25'd32768) >> 16);
    endfunction

    // Chroma is offset by 128, and the shift is arithmetic
    function automatic logic [7:0] scale_chroma(input logic [7:0] value, input logic [7:0] alpha);
        logic signed [17:0] product;
        product = $signed(18'(value) - 18'd128) * $signed(18'(alpha));
        return 8'(((27'(product) <<< 8) + 27'(product) + 27'sd32768) >>> 16);
    endfunction

    logic [31:0] premultiplied;

    assign premultiplied[7:0]   = scale_luma(palette_data[7:0], palette_data[31:24]);
    assign premultiplied[15:8]  = scale_chroma(palette_data[15:8], palette_data[31:24]);
    assign premultiplied[23:16] = scale_chroma(palette_data[23:16], palette_data[31:24]);
    assign premultiplied[31:24] = palette_data[31:24];

    // ------------------------------------------------------------------------
    // Held entry (clk_axil)
    // ------------------------------------------------------------------------
    logic        entry_loaded;
    logic        entry_load;
    logic        entry_clk;
    logic [31:0] entry;

    assign entry_load = palette_request && !entry_loaded;

    always_ff @(posedge clk_axil) begin
        if (!axil_rst_n) begin
            entry_loaded <= 1'b0;
        end else begin
            entry_loaded <= palette_request;
        end
    end

    spu_clock_gate u_entry_gate (
        .clk       (clk_axil),
        .enable    (entry_load || !axil_rst_n),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
        if (!axil_rst_n) begin
            entry <= '0;
        end else begin
            entry <= premultiplied;
        end
    end

    // ------------------------------------------------------------------------
    // Write handshake (clk_pix)
    // ------------------------------------------------------------------------
    // The request is qualified by the register domain's own request level, so
    // it falls in the same clk_axil cycle as palette_request and a register
    // reset cancels it at once. A pixel reset clears the acknowledge, and a
    // request that is still high is written again after the reset. The reset
    // reaches the write through a register, so the SRAM inputs change only
    // at clock edges.
    logic pix_running;
    logic request_valid;
    logic write_now;

    always_ff @(posedge clk_pix) begin
        pix_running <= pix_rst_n;
    end

    assign request_valid = palette_request && entry_loaded;
    assign write_now     = pix_running && request_valid && !palette_ack && !lookup0_enable && !lookup1_enable;

    always_ff @(posedge clk_pix) begin
        if (!pix_rst_n) begin
            palette_ack     <= 1'b0;
            palette_written <= 1'b0;
        end else begin
            palette_ack     <= request_valid && (palette_ack || write_now);
            palette_written <= write_now;
        end
    end

    // ------------------------------------------------------------------------
    // Palette SRAMs
    // ------------------------------------------------------------------------
    spu_sram_256x32 u_palette0 (
        .clk        (clk_pix),
        .enable     (lookup0_enable || write_now),
        .write      (write_now),
        .address    (write_now ? palette_index : lookup0_address),
        .write_data (entry),
        .read_data  (lookup0_entry)
    );

    spu_sram_256x32 u_palette1 (
        .clk        (clk_pix),
        .enable     (lookup1_enable || write_now),
        .write      (write_now),
        .address    (write_now ? palette_index : lookup1_address),
        .write_data (entry),
        .read_data  (lookup1_entry)
    );

endmodule
