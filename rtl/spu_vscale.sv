// ============================================================================
// spu_vscale.sv  Two-tap vertical filter and graphics sample output
// ============================================================================

module spu_vscale (
    input  logic        clk_pix,
    input  logic        pix_rst_n,
    input  logic        scan_en,

    // Sample token
    input  logic        in_valid,
    input  logic [5:0]  in_weight,
    input  logic [11:0] in_line,
    input  logic        in_first,
    input  logic        in_parity,

    // Horizontal results of source lines iy (upper) and iy + 1 (lower)
    input  logic [9:0]  upper_y,
    input  logic [9:0]  upper_cb,
    input  logic [9:0]  upper_cr,
    input  logic [9:0]  upper_alpha,
    input  logic [9:0]  lower_y,
    input  logic [9:0]  lower_cb,
    input  logic [9:0]  lower_cr,
    input  logic [9:0]  lower_alpha,

    // Graphics FIFO write
    output logic        sample_valid,
    output logic [9:0]  sample_y,
    output logic [9:0]  sample_cb,
    output logic [9:0]  sample_cr,
    output logic [9:0]  sample_alpha,
    output logic        sample_parity,
    output logic [11:0] sample_line,
    output logic        sample_first
);

    localparam int COMPONENTS = 4;

    logic signed [10:0] upper [COMPONENTS];
    logic signed [10:0] lower [COMPONENTS];

    // Luma and alpha are unsigned, chroma is signed
    assign upper[0] = {1'b0, upper_y};
    assign upper[1] = {upper_cb[9], upper_cb};
    assign upper[2] = {upper_cr[9], upper_cr};
    assign upper[3] = {1'b0, upper_alpha};
    assign lower[0] = {1'b0, lower_y};
    assign lower[1] = {lower_cb[9], lower_cb};
    assign lower[2] = {lower_cr[9], lower_cr};
    assign lower[3] = {1'b0, lower_alpha};

    // ------------------------------------------------------------------------
    // Weighted difference
    // ------------------------------------------------------------------------
    // A (64 - w) + B w is formed as 64 A + (B - A) w, and the product is
    // taken in two halves of the weight, which the next stage adds.
    logic               product_clk;
    logic               product_valid;
    logic [11:0]        product_line;
    logic               product_first;
    logic               product_parity;
    logic signed [10:0] product_base [COMPONENTS];
    logic signed [13:0] product_low  [COMPONENTS];
    logic signed [13:0] product_high [COMPONENTS];
    logic signed [10:0] difference   [COMPONENTS];
    logic signed [3:0]  weight_low;
    logic signed [3:0]  weight_high;

    assign weight_low  = $signed({1'b0, in_weight[2:0]});
    assign weight_high = $signed({1'b0, in_weight[5:3]});

    always_comb begin
        for (int c = 0; c < COMPONENTS; c++) begin
            difference[c] = lower[c] - upper[c];
        end
    end

    always_ff @(posedge clk_pix) begin
        if (!pix_rst_n) begin
            product_valid <= 1'b0;
            sample_valid  <= 1'b0;
        end else begin
            product_valid <= in_valid;
            sample_valid  <= product_valid;
        end
    end

    spu_clock_gate u_product_gate (
        .clk       (clk_pix),
        .enable    (in_valid || !pix_rst_n),
        .scan_en   (scan_en),
        .gated_clk (product_clk)
    );

    always_ff @(posedge product_clk) begin
        if (!pix_rst_n) begin
            product_line   <= '0;
            product_first  <= 1'b0;
            product_parity <= 1'b0;
        end else begin
            product_line   <= in_line;
            product_first  <= in_first;
            product_parity <= in_parity;
        end
        for (int c = 0; c < COMPONENTS; c++) begin
            if (!pix_rst_n) begin
                product_base[c] <= '0;
                product_low[c]  <= '0;
                product_high[c] <= '0;
            end else begin
                product_base[c] <= upper[c];
                product_low[c]  <= difference[c] * weight_low;
                product_high[c] <= difference[c] * weight_high;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sum, rounding and sample registers
    // ------------------------------------------------------------------------
    // The weights add up to 64, so the result stays in the range of its
    // inputs and needs no clamp.
    logic               sample_clk;
    logic signed [18:0] total [COMPONENTS];

    always_comb begin
        for (int c = 0; c < COMPONENTS; c++) begin
            total[c] = (19'(product_base[c]) <<< 6) + (19'(product_high[c]) <<< 3) + 19'(product_low[c]) + 19'sd32;
        end
    end

    spu_clock_gate u_sample_gate (
        .clk       (clk_pix),
        .enable    (product_valid || !pix_rst_n),
        .scan_en   (scan_en),
        .gated_clk (sample_clk)
    );

    always_ff @(posedge sample_clk) begin
        if (!pix_rst_n) begin
            sample_y      <= '0;
            sample_cb     <= '0;
            sample_cr     <= '0;
            sample_alpha  <= '0;
            sample_line   <= '0;
            sample_first  <= 1'b0;
            sample_parity <= 1'b0;
        end else begin
            sample_y      <= total[0][15:6];
            sample_cb     <= total[1][15:6];
            sample_cr     <= total[2][15:6];
            sample_alpha  <= total[3][15:6];
            sample_line   <= product_line;
            sample_first  <= product_first;
            sample_parity <= product_parity;
        end
    end

endmodule
