// ============================================================================
// spu_blend.sv  Video pipeline, sample pop and alpha blend
// ============================================================================

module spu_blend (
    input  logic        clk_pix,
    input  logic        pix_rst_n,

    // Video ports
    input  logic        vid_in_valid,
    input  logic        vid_in_sof,
    input  logic        vid_in_eol,
    input  logic [9:0]  vid_in_y,
    input  logic [9:0]  vid_in_cb,
    input  logic [9:0]  vid_in_cr,
    output logic        vid_out_valid,
    output logic        vid_out_sof,
    output logic        vid_out_eol,
    output logic [9:0]  vid_out_y,
    output logic [9:0]  vid_out_cb,
    output logic [9:0]  vid_out_cr,

    // Input-registered markers to spu_position
    output logic        video_valid,
    output logic        video_sof,
    output logic        video_eol,

    // Window of the pixel in the difference stage, from spu_position
    input  logic        frame_parity,
    input  logic [12:0] realign_line,
    input  logic        window_pixel,
    input  logic        window_first,
    input  logic [11:0] window_line,
    input  logic [11:0] window_output_line,
    input  logic        window_parity,

    // Head of spu_gfx_fifo
    input  logic        head_valid,
    input  logic [9:0]  head_y,
    input  logic [9:0]  head_cb,
    input  logic [9:0]  head_cr,
    input  logic [9:0]  head_alpha,
    input  logic        head_parity,
    input  logic [11:0] head_line,
    input  logic        head_first,
    output logic        head_remove,

    // Event to spu_position
    output logic        underflow,
    output logic [11:0] underflow_line
);

    // ========================================================================
    // Stage 1: input port registers
    // ========================================================================

    logic       valid_1;
    logic       sof_1;
    logic       eol_1;
    logic [9:0] y_1;
    logic [9:0] cb_1;
    logic [9:0] cr_1;

    always_ff @(posedge clk_pix) begin
        if (!pix_rst_n) begin
            valid_1 <= 1'b0;
            sof_1   <= 1'b0;
            eol_1   <= 1'b0;
        end else begin
            valid_1 <= vid_in_valid;
            sof_1   <= vid_in_valid && vid_in_sof;
            eol_1   <= vid_in_valid && vid_in_eol;
        end
    end

    always_ff @(posedge clk_pix) begin
        y_1  <= vid_in_y;
        cb_1 <= vid_in_cb;
        cr_1 <= vid_in_cr;
    end

    assign video_valid = valid_1;
    assign video_sof   = sof_1;
    assign video_eol   = eol_1;

    // ========================================================================
    // Stage 2: chroma difference
    // ========================================================================

    logic              valid_2;
    logic              sof_2;
    logic              eol_2;
    logic        [9:0] y_2;
    logic signed [9:0] cb_2;
    logic signed [9:0] cr_2;

    always_ff @(posedge clk_pix) begin
        if (!pix_rst_n) begin
            valid_2 <= 1'b0;
            sof_2   <= 1'b0;
            eol_2   <= 1'b0;
        end else begin
            valid_2 <= valid_1;
            sof_2   <= sof_1;
            eol_2   <= eol_1;
        end
    end

    // Subtracting the offset 512 from a 10-bit value inverts its top bit.
    always_ff @(posedge clk_pix) begin
        y_2  <= y_1;
        cb_2 <= {~cb_1[9], cb_1[8:0]};
        cr_2 <= {~cr_1[9], cr_1[8:0]};
    end

    // ========================================================================
    // Sample pop and realignment
    // ========================================================================

    // A window line is shown only from its first sample on. A missing first
    // sample, or samples that run out, leave the rest of the line to video
    // alone and make its remaining samples stale.
    logic line_showing;
    logic line_failed;
    logic head_match;
    logic start_ok;
    logic continue_ok;
    logic pop;
    logic line_fail;
    logic head_behind;
    logic head_stale;

    assign head_match  = head_valid && head_parity == window_parity && head_line == window_line;
    assign start_ok    = window_first && head_match && head_first;
    assign continue_ok = !window_first && line_showing && head_match;
    assign pop         = window_pixel && (start_ok || continue_ok);
    assign line_fail   = window_pixel && !pop && (window_first || line_showing);

    // Stale heads belong to another frame or to a line that the video has
    // passed, and are dropped in any cycle. realign_line already names the
    // next line while the eol pixel is in this stage, so a failed line's own
    // samples are dropped only before that cycle.
    assign head_behind = (line_failed && !eol_2) ? $signed({1'b0, head_line}) <= $signed(realign_line)
                                                 : $signed({1'b0, head_line}) <  $signed(realign_line);
    assign head_stale  = head_valid && (head_parity != frame_parity || head_behind);
    assign head_remove = pop || head_stale;

    always_ff @(posedge clk_pix) begin
        if (!pix_rst_n) begin
            line_showing <= 1'b0;
            line_failed  <= 1'b0;
            underflow    <= 1'b0;
        end else begin
            if (eol_2) begin
                line_showing <= 1'b0;
                line_failed  <= 1'b0;
            end else if (line_fail) begin
                line_showing <= 1'b0;
                line_failed  <= 1'b1;
            end else if (pop && window_first) begin
                line_showing <= 1'b1;
                line_failed  <= 1'b0;
            end else if (sof_2) begin
                line_showing <= 1'b0;
                line_failed  <= 1'b0;
            end
            underflow <= line_fail;
        end
    end

    // Held until the next underflow, so that the register domain reads it
    // with the event that follows. The pixel reset leaves it, since an event
    // already on its way is still counted.
    always_ff @(posedge clk_pix) begin
        if (line_fail) begin
            underflow_line <= window_output_line;
        end
    end

    // ========================================================================
    // Stage 3: sample
    // ========================================================================

    logic              valid_3;
    logic              sof_3;
    logic              eol_3;
    logic        [9:0] y_3;
    logic signed [9:0] cb_3;
    logic signed [9:0] cr_3;
    logic        [9:0] gy_3;
    logic signed [9:0] gcb_3;
    logic signed [9:0] gcr_3;
    logic        [9:0] ga_3;

    always_ff @(posedge clk_pix) begin
        if (!pix_rst_n) begin
            valid_3 <= 1'b0;
            sof_3   <= 1'b0;
            eol_3   <= 1'b0;
        end else begin
            valid_3 <= valid_2;
            sof_3   <= sof_2;
            eol_3   <= eol_2;
        end
    end

    // Video alone blends the sample (0, 0, 0, 0).
    always_ff @(posedge clk_pix) begin
        y_3   <= y_2;
        cb_3  <= cb_2;
        cr_3  <= cr_2;
        gy_3  <= pop ? head_y : 10'd0;
        gcb_3 <= pop ? head_cb : 10'd0;
        gcr_3 <= pop ? head_cr : 10'd0;
        ga_3  <= pop ? head_alpha : 10'd0;
    end

    // ========================================================================
    // Stage 4: video weight
    // ========================================================================

    logic              valid_4;
    logic              sof_4;
    logic              eol_4;
    logic        [9:0] y_4;
    logic signed [9:0] cb_4;
    logic signed [9:0] cr_4;
    logic        [9:0] gy_4;
    logic signed [9:0] gcb_4;
    logic signed [9:0] gcr_4;
    logic       [10:0] k_4;
    logic       [10:0] alpha_sum;
    logic        [9:0] alpha_3;

    // a = min(1023, ga + (ga >> 8)) and k = 1024 - a
    assign alpha_sum = {1'b0, ga_3} + {9'd0, ga_3[9:8]};
    assign alpha_3   = alpha_sum[10] ? 10'd1023 : alpha_sum[9:0];

    always_ff @(posedge clk_pix) begin
        if (!pix_rst_n) begin
            valid_4 <= 1'b0;
            sof_4   <= 1'b0;
            eol_4   <= 1'b0;
        end else begin
            valid_4 <= valid_3;
            sof_4   <= sof_3;
            eol_4   <= eol_3;
        end
    end

    always_ff @(posedge clk_pix) begin
        y_4   <= y_3;
        cb_4  <= cb_3;
        cr_4  <= cr_3;
        gy_4  <= gy_3;
        gcb_4 <= gcb_3;
        gcr_4 <= gcr_3;
        k_4   <= 11'd1024 - {1'b0, alpha_3};
    end

    // ========================================================================
    // Stage 5: partial products
    // ========================================================================

    // Each product v * k is split at bit 5 of k, and the halves are summed in
    // the output stage together with the sample.
    logic               valid_5;
    logic               sof_5;
    logic               eol_5;
    logic        [15:0] y_high_5;
    logic        [14:0] y_low_5;
    logic signed [15:0] cb_high_5;
    logic signed [14:0] cb_low_5;
    logic signed [15:0] cr_high_5;
    logic signed [14:0] cr_low_5;
    logic         [9:0] gy_5;
    logic signed  [9:0] gcb_5;
    logic signed  [9:0] gcr_5;
    logic signed  [6:0] k_high;
    logic signed  [5:0] k_low;

    assign k_high = $signed({1'b0, k_4[10:5]});
    assign k_low  = $signed({1'b0, k_4[4:0]});

    always_ff @(posedge clk_pix) begin
        if (!pix_rst_n) begin
            valid_5 <= 1'b0;
            sof_5   <= 1'b0;
            eol_5   <= 1'b0;
        end else begin
            valid_5 <= valid_4;
            sof_5   <= sof_4;
            eol_5   <= eol_4;
        end
    end

    always_ff @(posedge clk_pix) begin
        y_high_5  <= y_4 * k_4[10:5];
        y_low_5   <= y_4 * k_4[4:0];
        cb_high_5 <= 16'(cb_4 * k_high);
        cb_low_5  <= 15'(cb_4 * k_low);
        cr_high_5 <= 16'(cr_4 * k_high);
        cr_low_5  <= 15'(cr_4 * k_low);
        gy_5      <= gy_4;
        gcb_5     <= gcb_4;
        gcr_5     <= gcr_4;
    end

    // ========================================================================
    // Stage 6: sum, clamp and output port registers
    // ========================================================================

    // out = clamp(((v * k + 512) >> 10) + g), with g placed above the
    // rounding bits. Chroma adds 512 to g, which inverts its top bit.
    logic signed [22:0] y_sum;
    logic signed [22:0] cb_sum;
    logic signed [22:0] cr_sum;
    logic         [9:0] gcb_offset;
    logic         [9:0] gcr_offset;

    assign gcb_offset = {~gcb_5[9], gcb_5[8:0]};
    assign gcr_offset = {~gcr_5[9], gcr_5[8:0]};

    assign y_sum  = $signed({2'b00, y_high_5, 5'd0}) + $signed({8'd0, y_low_5})
                  + $signed({3'b000, gy_5, 10'd512});
    assign cb_sum = $signed({{2{cb_high_5[15]}}, cb_high_5, 5'd0}) + $signed({{8{cb_low_5[14]}}, cb_low_5})
                  + $signed({3'b000, gcb_offset, 10'd512});
    assign cr_sum = $signed({{2{cr_high_5[15]}}, cr_high_5, 5'd0}) + $signed({{8{cr_low_5[14]}}, cr_low_5})
                  + $signed({3'b000, gcr_offset, 10'd512});

    function automatic logic [9:0] clamp_sum(input logic signed [22:0] sum);
        logic signed [12:0] value;
        value = sum[22:10];
        if (value < 0) begin
            return 10'd0;
        end else if (value > 13'sd1023) begin
            return 10'd1023;
        end else begin
            return value[9:0];
        end
    endfunction

    always_ff @(posedge clk_pix) begin
        if (!pix_rst_n) begin
            vid_out_valid <= 1'b0;
            vid_out_sof   <= 1'b0;
            vid_out_eol   <= 1'b0;
        end else begin
            vid_out_valid <= valid_5;
            vid_out_sof   <= sof_5;
            vid_out_eol   <= eol_5;
        end
    end

    always_ff @(posedge clk_pix) begin
        vid_out_y  <= clamp_sum(y_sum);
        vid_out_cb <= clamp_sum(cb_sum);
        vid_out_cr <= clamp_sum(cr_sum);
    end

endmodule
