// ============================================================================
// spu.sv  Semmering-SPU subpicture overlay unit, top level
// ============================================================================

module spu #(
    parameter int H_TAPS      = 3,
    parameter int SCAN_CHAINS = 16
) (
    // Clocks, resets and test
    input  logic                   clk_pix,
    input  logic                   clk_axil,
    input  logic                   clk_fab,
    input  logic                   rst_pix_n,
    input  logic                   rst_axil_n,
    input  logic                   rst_fab_n,
    input  logic                   test_mode,
    input  logic                   scan_en,
    input  logic [SCAN_CHAINS-1:0] scan_in,
    output logic [SCAN_CHAINS-1:0] scan_out,

    // Video in
    input  logic                   vid_in_valid,
    input  logic                   vid_in_sof,
    input  logic                   vid_in_eol,
    input  logic [9:0]             vid_in_y,
    input  logic [9:0]             vid_in_cb,
    input  logic [9:0]             vid_in_cr,

    // Video out
    output logic                   vid_out_valid,
    output logic                   vid_out_sof,
    output logic                   vid_out_eol,
    output logic [9:0]             vid_out_y,
    output logic [9:0]             vid_out_cb,
    output logic [9:0]             vid_out_cr,

    // Object stream
    input  logic                   s_axis_tvalid,
    output logic                   s_axis_tready,
    input  logic [127:0]           s_axis_tdata,
    input  logic                   s_axis_tlast,

    // Register interface
    input  logic                   s_axil_awvalid,
    output logic                   s_axil_awready,
    input  logic [11:0]            s_axil_awaddr,
    input  logic [2:0]             s_axil_awprot,
    input  logic                   s_axil_wvalid,
    output logic                   s_axil_wready,
    input  logic [31:0]            s_axil_wdata,
    input  logic [3:0]             s_axil_wstrb,
    output logic                   s_axil_bvalid,
    input  logic                   s_axil_bready,
    output logic [1:0]             s_axil_bresp,
    input  logic                   s_axil_arvalid,
    output logic                   s_axil_arready,
    input  logic [11:0]            s_axil_araddr,
    input  logic [2:0]             s_axil_arprot,
    output logic                   s_axil_rvalid,
    input  logic                   s_axil_rready,
    output logic [31:0]            s_axil_rdata,
    output logic [1:0]             s_axil_rresp,
    output logic                   irq
);

    // ========================================================================
    // Reset synchronizers
    // ========================================================================

    logic pix_rst_n;
    logic axil_rst_n;
    logic fab_rst_n;
    logic fab_rst_pix_n;
    logic pix_rst_fab_n;
    logic pix_rst_axil_n;
    logic fab_rst_axil_n;

    spu_reset_sync u_pix_reset (
        .clk         (clk_pix),
        .async_rst_n (rst_pix_n),
        .test_mode   (test_mode),
        .sync_rst_n  (pix_rst_n)
    );

    spu_reset_sync u_axil_reset (
        .clk         (clk_axil),
        .async_rst_n (rst_axil_n),
        .test_mode   (test_mode),
        .sync_rst_n  (axil_rst_n)
    );

    spu_reset_sync u_fab_reset (
        .clk         (clk_fab),
        .async_rst_n (rst_fab_n),
        .test_mode   (test_mode),
        .sync_rst_n  (fab_rst_n)
    );

    spu_reset_sync u_fab_reset_pix (
        .clk         (clk_pix),
        .async_rst_n (rst_fab_n),
        .test_mode   (test_mode),
        .sync_rst_n  (fab_rst_pix_n)
    );

    spu_reset_sync u_pix_reset_fab (
        .clk         (clk_fab),
        .async_rst_n (rst_pix_n),
        .test_mode   (test_mode),
        .sync_rst_n  (pix_rst_fab_n)
    );

    spu_reset_sync u_pix_reset_axil (
        .clk         (clk_axil),
        .async_rst_n (rst_pix_n),
        .test_mode   (test_mode),
        .sync_rst_n  (pix_rst_axil_n)
    );

    spu_reset_sync u_fab_reset_axil (
        .clk         (clk_axil),
        .async_rst_n (rst_fab_n),
        .test_mode   (test_mode),
        .sync_rst_n  (fab_rst_axil_n)
    );

    // The scan chains are stitched by the flow.
    assign scan_out = '0;

    // ========================================================================
    // Unit connections
    // ========================================================================

    // Stream FIFO
    logic         fifo_write;
    logic [128:0] fifo_write_data;
    logic [3:0]   fifo_write_level;
    logic         fifo_read_valid;
    logic [128:0] fifo_read_data;
    logic         fifo_read;

    // Object buffers to parser
    logic         word_valid;
    logic [127:0] word_data;
    logic         word_last;
    logic         word_ready;
    logic         object_abort;

    // Parser to expander
    logic [1:0]        code_valid;
    logic [1:0][7:0]   code_index;
    logic [1:0][11:0]  code_count;
    logic              code_line_end;
    logic              expand_almost_full;
    logic [15:0]       decode_time;
    logic              decode_toggle;
    logic              object_error;

    // Expander to line buffers
    logic         line_write_ready;
    logic         line_write;
    logic [7:0]   line_write_address;
    logic [127:0] line_write_data;
    logic         line_done;
    logic [11:0]  line_length;

    // Line buffers to scaler
    logic [11:0]  keep_from;
    logic [11:0]  read_line0;
    logic [11:0]  read_line1;
    logic         lines_ready;
    logic [11:0]  read_length0;
    logic [11:0]  read_length1;
    logic         read_enable;
    logic [7:0]   read_address;
    logic [127:0] read_data0;
    logic [127:0] read_data1;

    // Scaler sequencer to tap windows, coefficients and filters
    logic         word_load;
    logic         pixel_fetch;
    logic [3:0]   pixel_offset;
    logic         pixel_transparent0;
    logic         pixel_transparent1;
    logic         coef_lookup;
    logic [4:0]   coef_lookup_phase;
    logic         filter_valid;
    logic         vertical_valid;
    logic [5:0]   vertical_weight;
    logic [11:0]  vertical_line;
    logic         vertical_first;
    logic         vertical_parity;

    // Tap windows and palettes
    logic                 palette_lookup0;
    logic [7:0]           palette_address0;
    logic [31:0]          palette_entry0;
    logic [H_TAPS*32-1:0] tap_window0;
    logic                 palette_lookup1;
    logic [7:0]           palette_address1;
    logic [31:0]          palette_entry1;
    logic [H_TAPS*32-1:0] tap_window1;
    logic                 palette_written;

    // Coefficients
    logic [H_TAPS*10-1:0] lookup_coef;
    logic                 coef_write;
    logic [4:0]           coef_phase;
    logic [2:0]           coef_tap;
    logic [9:0]           coef_write_data;
    logic [9:0]           coef_read_data;

    // Horizontal filter results
    logic [9:0] upper_y;
    logic [9:0] upper_cb;
    logic [9:0] upper_cr;
    logic [9:0] upper_alpha;
    logic [9:0] lower_y;
    logic [9:0] lower_cb;
    logic [9:0] lower_cr;
    logic [9:0] lower_alpha;

    // Samples and graphics FIFO
    logic        sample_valid;
    logic [9:0]  sample_y;
    logic [9:0]  sample_cb;
    logic [9:0]  sample_cr;
    logic [9:0]  sample_alpha;
    logic        sample_parity;
    logic [11:0] sample_line;
    logic        sample_first;
    logic        sample_release;
    logic        sample_taken;
    logic        gfx_flush;
    logic        gfx_drop;
    logic        head_valid;
    logic [9:0]  head_y;
    logic [9:0]  head_cb;
    logic [9:0]  head_cr;
    logic [9:0]  head_alpha;
    logic        head_parity;
    logic [11:0] head_line;
    logic        head_first;
    logic        head_remove;

    // Video position and window
    logic        video_valid;
    logic        video_sof;
    logic        video_eol;
    logic        window_pixel;
    logic        window_first;
    logic [11:0] window_line;
    logic        window_parity;
    logic        underflow;
    logic [11:0] underflow_line;
    logic [11:0] window_output_line;

    // Frame control
    logic        frame_start;
    logic        frame_parity;
    logic        active_enable;
    logic        active_take;
    logic [11:0] active_x0;
    logic [11:0] active_y0;
    logic [11:0] active_out_width;
    logic [11:0] active_out_height;
    logic [11:0] active_src_width;
    logic [11:0] active_src_height;
    logic [16:0] active_hstep;
    logic [16:0] active_vstep;
    logic [15:0] active_hphase;
    logic [15:0] active_vphase;
    logic        realign;
    logic [12:0] realign_line;

    // Register domain to pixel domain
    logic        staged_enable;
    logic [11:0] staged_x0;
    logic [11:0] staged_y0;
    logic [11:0] staged_src_width;
    logic [11:0] staged_src_height;
    logic [11:0] staged_out_width;
    logic [11:0] staged_out_height;
    logic [16:0] staged_hstep;
    logic [16:0] staged_vstep;
    logic [15:0] staged_hphase;
    logic [15:0] staged_vphase;
    logic [11:0] video_width;
    logic [11:0] video_height;
    logic        commit_request;
    logic        commit_toggle;
    logic        frame_toggle;
    logic        underflow_toggle;
    logic        object_error_toggle;
    logic        palette_request;
    logic [7:0]  palette_index;
    logic [31:0] palette_data;
    logic        palette_ack;

    // ========================================================================
    // Stream side
    // ========================================================================

    spu_axis_rx u_axis_rx (
        .clk_fab          (clk_fab),
        .fab_rst_n        (fab_rst_n),
        .pix_rst_fab_n    (pix_rst_fab_n),
        .scan_en          (scan_en),
        .s_axis_tvalid    (s_axis_tvalid),
        .s_axis_tready    (s_axis_tready),
        .s_axis_tdata     (s_axis_tdata),
        .s_axis_tlast     (s_axis_tlast),
        .fifo_write       (fifo_write),
        .fifo_write_data  (fifo_write_data),
        .fifo_write_level (fifo_write_level)
    );

    spu_stream_fifo u_stream_fifo (
        .clk_fab          (clk_fab),
        .fab_rst_n        (fab_rst_n),
        .pix_rst_fab_n    (pix_rst_fab_n),
        .clk_pix          (clk_pix),
        .pix_rst_n        (pix_rst_n),
        .fab_rst_pix_n    (fab_rst_pix_n),
        .scan_en          (scan_en),
        .fifo_write       (fifo_write),
        .fifo_write_data  (fifo_write_data),
        .fifo_write_level (fifo_write_level),
        .fifo_read_valid  (fifo_read_valid),
        .fifo_read_data   (fifo_read_data),
        .fifo_read        (fifo_read)
    );

    spu_obj_buf u_obj_buf (
        .clk_pix         (clk_pix),
        .pix_rst_n       (pix_rst_n),
        .fab_rst_pix_n   (fab_rst_pix_n),
        .scan_en         (scan_en),
        .fifo_read_valid (fifo_read_valid),
        .fifo_read_data  (fifo_read_data),
        .fifo_read       (fifo_read),
        .word_valid      (word_valid),
        .word_data       (word_data),
        .word_last       (word_last),
        .word_ready      (word_ready),
        .object_abort    (object_abort)
    );

    spu_parser u_parser (
        .clk_pix             (clk_pix),
        .pix_rst_n           (pix_rst_n),
        .scan_en             (scan_en),
        .frame_start         (frame_start),
        .active_enable       (active_enable),
        .active_take         (active_take),
        .active_src_width    (active_src_width),
        .active_src_height   (active_src_height),
        .word_valid          (word_valid),
        .word_data           (word_data),
        .word_last           (word_last),
        .word_ready          (word_ready),
        .object_abort        (object_abort),
        .code_valid          (code_valid),
        .code_index          (code_index),
        .code_count          (code_count),
        .code_line_end       (code_line_end),
        .expand_almost_full  (expand_almost_full),
        .line_write_ready    (line_write_ready),
        .decode_time         (decode_time),
        .decode_toggle       (decode_toggle),
        .object_error        (object_error)
    );

    spu_expander u_expander (
        .clk_pix            (clk_pix),
        .pix_rst_n          (pix_rst_n),
        .scan_en            (scan_en),
        .frame_start        (frame_start),
        .code_valid         (code_valid),
        .code_index         (code_index),
        .code_count         (code_count),
        .code_line_end      (code_line_end),
        .expand_almost_full (expand_almost_full),
        .line_write_ready   (line_write_ready),
        .line_write         (line_write),
        .line_write_address (line_write_address),
        .line_write_data    (line_write_data),
        .line_done          (line_done),
        .line_length        (line_length)
    );

    // ========================================================================
    // Scaler side
    // ========================================================================

    spu_line_buf u_line_buf (
        .clk_pix            (clk_pix),
        .pix_rst_n          (pix_rst_n),
        .scan_en            (scan_en),
        .frame_start        (frame_start),
        .line_write_ready   (line_write_ready),
        .line_write         (line_write),
        .line_write_address (line_write_address),
        .line_write_data    (line_write_data),
        .line_done          (line_done),
        .line_length        (line_length),
        .keep_from          (keep_from),
        .read_line0         (read_line0),
        .read_line1         (read_line1),
        .lines_ready        (lines_ready),
        .read_length0       (read_length0),
        .read_length1       (read_length1),
        .read_enable        (read_enable),
        .read_address       (read_address),
        .read_data0         (read_data0),
        .read_data1         (read_data1)
    );

    spu_scale_ctrl #(
        .H_TAPS (H_TAPS)
    ) u_scale_ctrl (
        .clk_pix            (clk_pix),
        .pix_rst_n          (pix_rst_n),
        .scan_en            (scan_en),
        .frame_start        (frame_start),
        .frame_parity       (frame_parity),
        .active_enable      (active_enable),
        .active_out_width   (active_out_width),
        .active_out_height  (active_out_height),
        .active_src_width   (active_src_width),
        .active_src_height  (active_src_height),
        .active_hstep       (active_hstep),
        .active_vstep       (active_vstep),
        .active_hphase      (active_hphase),
        .active_vphase      (active_vphase),
        .realign            (realign),
        .realign_line       (realign_line),
        .keep_from          (keep_from),
        .read_line0         (read_line0),
        .read_line1         (read_line1),
        .lines_ready        (lines_ready),
        .read_length0       (read_length0),
        .read_length1       (read_length1),
        .read_enable        (read_enable),
        .read_address       (read_address),
        .word_load          (word_load),
        .pixel_fetch        (pixel_fetch),
        .pixel_offset       (pixel_offset),
        .pixel_transparent0 (pixel_transparent0),
        .pixel_transparent1 (pixel_transparent1),
        .coef_lookup        (coef_lookup),
        .coef_lookup_phase  (coef_lookup_phase),
        .filter_valid       (filter_valid),
        .vertical_valid     (vertical_valid),
        .vertical_weight    (vertical_weight),
        .vertical_line      (vertical_line),
        .vertical_first     (vertical_first),
        .vertical_parity    (vertical_parity),
        .sample_release     (sample_release),
        .sample_taken       (sample_taken),
        .gfx_flush          (gfx_flush),
        .gfx_drop           (gfx_drop),
        .palette_written    (palette_written),
        .underflow          (underflow)
    );

    spu_tap_window #(
        .H_TAPS (H_TAPS)
    ) u_tap_window0 (
        .clk_pix           (clk_pix),
        .pix_rst_n         (pix_rst_n),
        .scan_en           (scan_en),
        .word_load         (word_load),
        .word_data         (read_data0),
        .pixel_fetch       (pixel_fetch),
        .pixel_offset      (pixel_offset),
        .pixel_transparent (pixel_transparent0),
        .palette_lookup    (palette_lookup0),
        .palette_address   (palette_address0),
        .palette_entry     (palette_entry0),
        .window            (tap_window0)
    );

    spu_tap_window #(
        .H_TAPS (H_TAPS)
    ) u_tap_window1 (
        .clk_pix           (clk_pix),
        .pix_rst_n         (pix_rst_n),
        .scan_en           (scan_en),
        .word_load         (word_load),
        .word_data         (read_data1),
        .pixel_fetch       (pixel_fetch),
        .pixel_offset      (pixel_offset),
        .pixel_transparent (pixel_transparent1),
        .palette_lookup    (palette_lookup1),
        .palette_address   (palette_address1),
        .palette_entry     (palette_entry1),
        .window            (tap_window1)
    );

    spu_palette u_palette (
        .clk_axil        (clk_axil),
        .axil_rst_n      (axil_rst_n),
        .clk_pix         (clk_pix),
        .pix_rst_n       (pix_rst_n),
        .scan_en         (scan_en),
        .palette_request (palette_request),
        .palette_index   (palette_index),
        .palette_data    (palette_data),
        .palette_ack     (palette_ack),
        .palette_written (palette_written),
        .lookup0_enable  (palette_lookup0),
        .lookup0_address (palette_address0),
        .lookup0_entry   (palette_entry0),
        .lookup1_enable  (palette_lookup1),
        .lookup1_address (palette_address1),
        .lookup1_entry   (palette_entry1)
    );

    spu_coef #(
        .H_TAPS (H_TAPS)
    ) u_coef (
        .clk_axil        (clk_axil),
        .axil_rst_n      (axil_rst_n),
        .clk_pix         (clk_pix),
        .pix_rst_n       (pix_rst_n),
        .scan_en         (scan_en),
        .coef_write      (coef_write),
        .coef_phase      (coef_phase),
        .coef_tap        (coef_tap),
        .coef_write_data (coef_write_data),
        .coef_read_data  (coef_read_data),
        .lookup_enable   (coef_lookup),
        .lookup_phase    (coef_lookup_phase),
        .lookup_coef     (lookup_coef)
    );

    spu_hscale #(
        .H_TAPS (H_TAPS)
    ) u_hscale0 (
        .clk_pix   (clk_pix),
        .pix_rst_n (pix_rst_n),
        .scan_en   (scan_en),
        .in_valid  (filter_valid),
        .window    (tap_window0),
        .coef      (lookup_coef),
        .out_y     (upper_y),
        .out_cb    (upper_cb),
        .out_cr    (upper_cr),
        .out_alpha (upper_alpha)
    );

    spu_hscale #(
        .H_TAPS (H_TAPS)
    ) u_hscale1 (
        .clk_pix   (clk_pix),
        .pix_rst_n (pix_rst_n),
        .scan_en   (scan_en),
        .in_valid  (filter_valid),
        .window    (tap_window1),
        .coef      (lookup_coef),
        .out_y     (lower_y),
        .out_cb    (lower_cb),
        .out_cr    (lower_cr),
        .out_alpha (lower_alpha)
    );

    spu_vscale u_vscale (
        .clk_pix       (clk_pix),
        .pix_rst_n     (pix_rst_n),
        .scan_en       (scan_en),
        .in_valid      (vertical_valid),
        .in_weight     (vertical_weight),
        .in_line       (vertical_line),
        .in_first      (vertical_first),
        .in_parity     (vertical_parity),
        .upper_y       (upper_y),
        .upper_cb      (upper_cb),
        .upper_cr      (upper_cr),
        .upper_alpha   (upper_alpha),
        .lower_y       (lower_y),
        .lower_cb      (lower_cb),
        .lower_cr      (lower_cr),
        .lower_alpha   (lower_alpha),
        .sample_valid  (sample_valid),
        .sample_y      (sample_y),
        .sample_cb     (sample_cb),
        .sample_cr     (sample_cr),
        .sample_alpha  (sample_alpha),
        .sample_parity (sample_parity),
        .sample_line   (sample_line),
        .sample_first  (sample_first)
    );

    // ========================================================================
    // Video path
    // ========================================================================

    spu_gfx_fifo u_gfx_fifo (
        .clk_pix        (clk_pix),
        .pix_rst_n      (pix_rst_n),
        .scan_en        (scan_en),
        .sample_valid   (sample_valid),
        .sample_y       (sample_y),
        .sample_cb      (sample_cb),
        .sample_cr      (sample_cr),
        .sample_alpha   (sample_alpha),
        .sample_parity  (sample_parity),
        .sample_line    (sample_line),
        .sample_first   (sample_first),
        .gfx_flush      (gfx_flush),
        .gfx_drop       (gfx_drop),
        .sample_release (sample_release),
        .sample_taken   (sample_taken),
        .head_valid     (head_valid),
        .head_y         (head_y),
        .head_cb        (head_cb),
        .head_cr        (head_cr),
        .head_alpha     (head_alpha),
        .head_parity    (head_parity),
        .head_line      (head_line),
        .head_first     (head_first),
        .head_remove    (head_remove)
    );

    spu_blend u_blend (
        .clk_pix       (clk_pix),
        .pix_rst_n     (pix_rst_n),
        .vid_in_valid  (vid_in_valid),
        .vid_in_sof    (vid_in_sof),
        .vid_in_eol    (vid_in_eol),
        .vid_in_y      (vid_in_y),
        .vid_in_cb     (vid_in_cb),
        .vid_in_cr     (vid_in_cr),
        .vid_out_valid (vid_out_valid),
        .vid_out_sof   (vid_out_sof),
        .vid_out_eol   (vid_out_eol),
        .vid_out_y     (vid_out_y),
        .vid_out_cb    (vid_out_cb),
        .vid_out_cr    (vid_out_cr),
        .video_valid   (video_valid),
        .video_sof     (video_sof),
        .video_eol     (video_eol),
        .frame_parity  (frame_parity),
        .realign_line  (realign_line),
        .window_pixel  (window_pixel),
        .window_first  (window_first),
        .window_line   (window_line),
        .window_output_line (window_output_line),
        .window_parity (window_parity),
        .head_valid    (head_valid),
        .head_y        (head_y),
        .head_cb       (head_cb),
        .head_cr       (head_cr),
        .head_alpha    (head_alpha),
        .head_parity   (head_parity),
        .head_line     (head_line),
        .head_first    (head_first),
        .head_remove   (head_remove),
        .underflow     (underflow),
        .underflow_line (underflow_line)
    );

    spu_position u_position (
        .clk_pix             (clk_pix),
        .pix_rst_n           (pix_rst_n),
        .scan_en             (scan_en),
        .video_valid         (video_valid),
        .video_sof           (video_sof),
        .video_eol           (video_eol),
        .staged_enable       (staged_enable),
        .staged_x0           (staged_x0),
        .staged_y0           (staged_y0),
        .staged_src_width    (staged_src_width),
        .staged_src_height   (staged_src_height),
        .staged_out_width    (staged_out_width),
        .staged_out_height   (staged_out_height),
        .staged_hstep        (staged_hstep),
        .staged_vstep        (staged_vstep),
        .staged_hphase       (staged_hphase),
        .staged_vphase       (staged_vphase),
        .video_width         (video_width),
        .video_height        (video_height),
        .commit_request      (commit_request),
        .frame_start         (frame_start),
        .frame_parity        (frame_parity),
        .active_enable       (active_enable),
        .active_take         (active_take),
        .active_x0           (active_x0),
        .active_y0           (active_y0),
        .active_out_width    (active_out_width),
        .active_out_height   (active_out_height),
        .active_src_width    (active_src_width),
        .active_src_height   (active_src_height),
        .active_hstep        (active_hstep),
        .active_vstep        (active_vstep),
        .active_hphase       (active_hphase),
        .active_vphase       (active_vphase),
        .realign             (realign),
        .realign_line        (realign_line),
        .window_pixel        (window_pixel),
        .window_first        (window_first),
        .window_line         (window_line),
        .window_output_line  (window_output_line),
        .window_parity       (window_parity),
        .underflow           (underflow),
        .object_error        (object_error),
        .commit_toggle       (commit_toggle),
        .frame_toggle        (frame_toggle),
        .underflow_toggle    (underflow_toggle),
        .object_error_toggle (object_error_toggle)
    );

    // ========================================================================
    // Register interface
    // ========================================================================

    spu_regs #(
        .H_TAPS (H_TAPS)
    ) u_regs (
        .clk_axil            (clk_axil),
        .axil_rst_n          (axil_rst_n),
        .clk_pix             (clk_pix),
        .pix_rst_n           (pix_rst_n),
        .pix_rst_axil_n      (pix_rst_axil_n),
        .fab_rst_axil_n      (fab_rst_axil_n),
        .scan_en             (scan_en),
        .s_axil_awvalid      (s_axil_awvalid),
        .s_axil_awready      (s_axil_awready),
        .s_axil_awaddr       (s_axil_awaddr),
        .s_axil_wvalid       (s_axil_wvalid),
        .s_axil_wready       (s_axil_wready),
        .s_axil_wdata        (s_axil_wdata),
        .s_axil_wstrb        (s_axil_wstrb),
        .s_axil_bvalid       (s_axil_bvalid),
        .s_axil_bready       (s_axil_bready),
        .s_axil_bresp        (s_axil_bresp),
        .s_axil_arvalid      (s_axil_arvalid),
        .s_axil_arready      (s_axil_arready),
        .s_axil_araddr       (s_axil_araddr),
        .s_axil_rvalid       (s_axil_rvalid),
        .s_axil_rready       (s_axil_rready),
        .s_axil_rdata        (s_axil_rdata),
        .s_axil_rresp        (s_axil_rresp),
        .irq                 (irq),
        .staged_enable       (staged_enable),
        .staged_x0           (staged_x0),
        .staged_y0           (staged_y0),
        .staged_src_width    (staged_src_width),
        .staged_src_height   (staged_src_height),
        .staged_out_width    (staged_out_width),
        .staged_out_height   (staged_out_height),
        .staged_hstep        (staged_hstep),
        .staged_vstep        (staged_vstep),
        .staged_hphase       (staged_hphase),
        .staged_vphase       (staged_vphase),
        .video_width         (video_width),
        .video_height        (video_height),
        .commit_request      (commit_request),
        .commit_toggle       (commit_toggle),
        .frame_toggle        (frame_toggle),
        .underflow_toggle    (underflow_toggle),
        .object_error_toggle (object_error_toggle),
        .underflow_line      (underflow_line),
        .active_enable       (active_enable),
        .decode_time         (decode_time),
        .decode_toggle       (decode_toggle),
        .palette_request     (palette_request),
        .palette_index       (palette_index),
        .palette_data        (palette_data),
        .palette_ack         (palette_ack),
        .coef_write          (coef_write),
        .coef_phase          (coef_phase),
        .coef_tap            (coef_tap),
        .coef_write_data     (coef_write_data),
        .coef_read_data      (coef_read_data)
    );

endmodule
