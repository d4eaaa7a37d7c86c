// ============================================================================
// spu_hscale.sv  Polyphase horizontal filter for one source line
// ============================================================================

module spu_hscale #(
    parameter int H_TAPS = 4
) (
    input  logic                 clk_pix,
    input  logic                 pix_rst_n,
    input  logic                 scan_en,

    // Window and coefficients of one sample
    input  logic                 in_valid,
    input  logic [H_TAPS*32-1:0] window,
    input  logic [H_TAPS*10-1:0] coef,

    // Filtered sample, premultiplied
    output logic [9:0]           out_y,
    output logic [9:0]           out_cb,
    output logic [9:0]           out_cr,
    output logic [9:0]           out_alpha
);

    localparam int COMPONENTS    = 4;
    localparam int PRODUCT_WIDTH = 18;
    localparam int SUM_WIDTH     = PRODUCT_WIDTH + $clog2(H_TAPS);

    // Component c of each entry is in bits 8c + 7 to 8c: luma, Cb, Cr, alpha.
    // Chroma is signed, luma and alpha are not.
    function automatic logic signed [8:0] component(input logic [31:0] entry, input int c);
        logic signed [8:0] value;
        if (c == 1 || c == 2) begin
            value = {entry[8*c+7], entry[8*c +: 8]};
        end else begin
            value = {1'b0, entry[8*c +: 8]};
        end
        return value;
    endfunction

    logic valid_product;
    logic valid_sum;

    always_ff @(posedge clk_pix) begin
        if (!pix_rst_n) begin
            valid_product <= 1'b0;
            valid_sum     <= 1'b0;
        end else begin
            valid_product <= in_valid;
            valid_sum     <= valid_product;
        end
    end

    // ------------------------------------------------------------------------
    // Products
    // ------------------------------------------------------------------------
    logic                            product_clk;
    logic signed [PRODUCT_WIDTH-1:0] product [COMPONENTS][H_TAPS];

    spu_clock_gate u_product_gate (
        .clk       (clk_pix),
        .enable    (in_valid || !pix_rst_n),
        .scan_en   (scan_en),
        .gated_clk (product_clk)
    );

    always_ff @(posedge product_clk) begin
        for (int c = 0; c < COMPONENTS; c++) begin
            for (int t = 0; t < H_TAPS; t++) begin
                if (!pix_rst_n) begin
                    product[c][t] <= '0;
                end else begin
                    product[c][t] <= $signed(coef[t*10 +: 10]) * component(window[t*32 +: 32], c);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sum with rounding
    // ------------------------------------------------------------------------
    logic                        sum_clk;
    logic signed [SUM_WIDTH-1:0] total [COMPONENTS];
    logic signed [SUM_WIDTH-1:0] sum   [COMPONENTS];

    always_comb begin
        for (int c = 0; c < COMPONENTS; c++) begin
            total[c] = SUM_WIDTH'(32);
            for (int t = 0; t < H_TAPS; t++) begin
                total[c] = total[c] + SUM_WIDTH'(product[c][t]);
            end
        end
    end

    spu_clock_gate u_sum_gate (
        .clk       (clk_pix),
        .enable    (valid_product || !pix_rst_n),
        .scan_en   (scan_en),
        .gated_clk (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        for (int c = 0; c < COMPONENTS; c++) begin
            if (!pix_rst_n) begin
                sum[c] <= '0;
            end else begin
                sum[c] <= total[c];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Shift and clamp
    // ------------------------------------------------------------------------
    logic                        out_clk;
    logic signed [SUM_WIDTH-7:0] shifted [COMPONENTS];
    logic [9:0]                  clamped [COMPONENTS];

    always_comb begin
        for (int c = 0; c < COMPONENTS; c++) begin
            shifted[c] = sum[c][SUM_WIDTH-1:6];
            if (c == 1 || c == 2) begin
                if (shifted[c] < -512) begin
                    clamped[c] = 10'h200;
                end else if (shifted[c] > 511) begin
                    clamped[c] = 10'h1FF;
                end else begin
                    clamped[c] = shifted[c][9:0];
                end
            end else begin
                if (shifted[c] < 0) begin
                    clamped[c] = 10'd0;
                end else if (shifted[c] > 1023) begin
                    clamped[c] = 10'h3FF;
                end else begin
                    clamped[c] = shifted[c][9:0];
                end
            end
        end
    end

    spu_clock_gate u_out_gate (
        .clk       (clk_pix),
        .enable    (valid_sum || !pix_rst_n),
        .scan_en   (scan_en),
        .gated_clk (out_clk)
    );

    always_ff @(posedge out_clk) begin
        if (!pix_rst_n) begin
            out_y     <= '0;
            out_cb    <= '0;
            out_cr    <= '0;
            out_alpha <= '0;
        end else begin
            out_y     <= clamped[0];
            out_cb    <= clamped[1];
            out_cr    <= clamped[2];
            out_alpha <= clamped[3];
        end
    end

endmodule
