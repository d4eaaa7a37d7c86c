// ============================================================================
// spu_position.sv  Video position, commit point and active settings
// ============================================================================

module spu_position (
    input  logic        clk_pix,
    input  logic        pix_rst_n,
    input  logic        scan_en,

    // Input-registered video from spu_blend
    input  logic        video_valid,
    input  logic        video_sof,
    input  logic        video_eol,

    // Staged settings from spu_regs
    input  logic        staged_enable,
    input  logic [11:0] staged_x0,
    input  logic [11:0] staged_y0,
    input  logic [11:0] staged_src_width,
    input  logic [11:0] staged_src_height,
    input  logic [11:0] staged_out_width,
    input  logic [11:0] staged_out_height,
    input  logic [16:0] staged_hstep,
    input  logic [16:0] staged_vstep,
    input  logic [15:0] staged_hphase,
    input  logic [15:0] staged_vphase,
    input  logic [11:0] video_width,
    input  logic [11:0] video_height,
    input  logic        commit_request,

    // Frame control
    output logic        frame_start,
    output logic        frame_parity,
    output logic        active_enable,
    output logic        active_take,
    output logic [11:0] active_x0,
    output logic [11:0] active_y0,
    output logic [11:0] active_out_width,
    output logic [11:0] active_out_height,
    output logic [11:0] active_src_width,
    output logic [11:0] active_src_height,
    output logic [16:0] active_hstep,
    output logic [16:0] active_vstep,
    output logic [15:0] active_hphase,
    output logic [15:0] active_vphase,
    output logic        realign,
    output logic [12:0] realign_line,

    // Window of the pixel one stage behind the input registers
    output logic        window_pixel,
    output logic        window_first,
    output logic [11:0] window_line,
    output logic [11:0] window_output_line,
    output logic        window_parity,

    // Events
    input  logic        underflow,
    input  logic        object_error,
    output logic        commit_toggle,
    output logic        frame_toggle,
    output logic        underflow_toggle,
    output logic        object_error_toggle
);

    localparam logic [16:0] STEP_MIN = 17'h0_8000;
    localparam logic [16:0] STEP_MAX = 17'h1_0000;

    // ========================================================================
    // Settings taken at a commit point
    // ========================================================================

    logic [12:0] width_room;
    logic [12:0] height_room;
    logic        width_fits;
    logic        height_fits;
    logic [11:0] new_out_width;
    logic [11:0] new_out_height;
    logic [11:0] new_x_end;
    logic        new_take;
    logic        new_enable;
    logic [16:0] new_hstep;
    logic [16:0] new_vstep;

    // The window is clipped to the active video size.
    assign width_room  = {1'b0, video_width}  - {1'b0, staged_x0};
    assign height_room = {1'b0, video_height} - {1'b0, staged_y0};
    assign width_fits  = {1'b0, staged_out_width}  <= width_room;
    assign height_fits = {1'b0, staged_out_height} <= height_room;

    always_comb begin
        if (width_room[12] || width_room == 13'd0) begin
            new_out_width = 12'd0;
            new_x_end     = staged_x0;
        end else if (width_fits) begin
            new_out_width = staged_out_width;
            new_x_end     = staged_x0 + staged_out_width;
        end else begin
            new_out_width = width_room[11:0];
            new_x_end     = video_width;
        end
    end

    always_comb begin
        if (height_room[12] || height_room == 13'd0) begin
            new_out_height = 12'd0;
        end else if (height_fits) begin
            new_out_height = staged_out_height;
        end else begin
            new_out_height = height_room[11:0];
        end
    end

    // An object is taken whatever the window, so that the stream keeps step
    assign new_take   = staged_enable && staged_src_width != 12'd0 && staged_src_height != 12'd0;
    assign new_enable = new_take && new_out_width != 12'd0 && new_out_height != 12'd0;

    assign new_hstep = (staged_hstep < STEP_MIN) ? STEP_MIN : (staged_hstep > STEP_MAX) ? STEP_MAX : staged_hstep;
    assign new_vstep = (staged_vstep < STEP_MIN) ? STEP_MIN : (staged_vstep > STEP_MAX) ? STEP_MAX : staged_vstep;

    // ========================================================================
    // Position and commit points
    // ========================================================================

    logic        known;
    logic        frame_done;
    logic        reload;
    logic [11:0] column;
    logic [11:0] line;
    logic [11:0] active_x_end;

    logic [11:0] pixel_column;
    logic [11:0] pixel_line;
    logic [11:0] column_next;
    logic [11:0] line_next;
    logic        frame_open;
    logic        forced_commit;
    logic        regular_commit;
    logic        commit_point;
    logic        take;

    assign pixel_column = video_sof ? 12'd0 : column;
    assign pixel_line   = video_sof ? 12'd0 : line;
    assign column_next  = (pixel_column == 12'hFFF) ? pixel_column : pixel_column + 12'd1;
    assign line_next    = (pixel_line == 12'hFFF) ? pixel_line : pixel_line + 12'd1;

    // A frame stays open from its vid_in_sof to its commit point.
    assign frame_open = video_sof || !frame_done;

    assign forced_commit  = video_valid && video_sof && known && !frame_done;
    assign regular_commit = video_valid && video_eol && (known || video_sof) && frame_open
                         && {1'b0, pixel_line} + 13'd1 == {1'b0, video_height};
    assign commit_point   = forced_commit || regular_commit;

    // After a pixel reset the first commit point takes the staged settings
    // without a request, since the active settings restart from zero.
    assign take = commit_point && (commit_request || reload);

    always_ff @(posedge clk_pix) begin
        if (!pix_rst_n) begin
            known      <= 1'b0;
            frame_done <= 1'b0;
            reload     <= 1'b1;
            column     <= '0;
            line       <= '0;
        end else if (video_valid) begin
            known      <= known || video_sof;
            frame_done <= regular_commit || (frame_done && !video_sof);
            if (take) begin
                reload <= 1'b0;
            end
            column     <= video_eol ? 12'd0 : column_next;
            line       <= video_eol ? line_next : pixel_line;
        end
    end

    // ========================================================================
    // Active settings
    // ========================================================================

    logic active_clk;

    spu_clock_gate u_active_gate (
        .clk       (clk_pix),
        .enable    (take || !pix_rst_n),
        .scan_en   (scan_en),
        .gated_clk (active_clk)
    );

    always_ff @(posedge active_clk) begin
        if (!pix_rst_n) begin
            active_enable     <= 1'b0;
            active_take       <= 1'b0;
            active_x0         <= '0;
            active_y0         <= '0;
            active_x_end      <= '0;
            active_out_width  <= '0;
            active_out_height <= '0;
            active_src_width  <= '0;
            active_src_height <= '0;
            active_hstep      <= STEP_MAX;
            active_vstep      <= STEP_MAX;
            active_hphase     <= '0;
            active_vphase     <= '0;
        end else begin
            active_enable     <= new_enable;
            active_take       <= new_take;
            active_x0         <= staged_x0;
            active_y0         <= staged_y0;
            active_x_end      <= new_x_end;
            active_out_width  <= new_out_width;
            active_out_height <= new_out_height;
            active_src_width  <= staged_src_width;
            active_src_height <= staged_src_height;
            active_hstep      <= new_hstep;
            active_vstep      <= new_vstep;
            active_hphase     <= staged_hphase;
            active_vphase     <= staged_vphase;
        end
    end

    always_ff @(posedge clk_pix) begin
        if (!pix_rst_n) begin
            frame_start  <= 1'b0;
            frame_parity <= 1'b0;
        end else begin
            frame_start  <= commit_point;
            frame_parity <= frame_parity ^ commit_point;
        end
    end

    // ========================================================================
    // Window of each pixel and the line that the video needs next
    // ========================================================================

    // A forced commit point at vid_in_sof applies to that pixel already. The
    // first pixel of a frame lies in the window only for a window at the
    // origin.
    logic        sof_settings_new;
    logic        origin_enable;
    logic [11:0] frame_y0;
    logic [11:0] next_y0;
    logic [12:0] pixel_row;
    logic        row_inside;
    logic        column_inside;
    logic        in_window;
    logic [11:0] next_line_number;
    logic [12:0] next_row;
    logic        line_start;

    assign sof_settings_new = forced_commit && take;

    assign origin_enable = sof_settings_new
                         ? new_enable && staged_x0 == 12'd0 && staged_y0 == 12'd0
                         : active_enable && active_x0 == 12'd0 && active_y0 == 12'd0;

    assign frame_y0  = sof_settings_new ? staged_y0 : active_y0;
    assign next_y0   = (regular_commit && take) ? staged_y0 : frame_y0;
    assign pixel_row = realign_line;

    assign row_inside    = !pixel_row[12] && pixel_row[11:0] < active_out_height;
    assign column_inside = pixel_column >= active_x0 && pixel_column < active_x_end;
    assign in_window     = video_sof ? origin_enable
                                   : known && !frame_done && active_enable && row_inside && column_inside;

    // From a commit point to the next vid_in_sof the video needs line 0.
    assign next_line_number = regular_commit ? 12'd0 : video_eol ? line_next : pixel_line;
    assign next_row         = (video_eol && !frame_open) ? realign_line
                                                         : {1'b0, next_line_number} - {1'b0, next_y0};

    // Before the first vid_in_sof after reset the lines have no number.
    assign line_start = video_valid && (video_sof || (video_eol && known));

    always_ff @(posedge clk_pix) begin
        if (!pix_rst_n) begin
            window_pixel  <= 1'b0;
            window_first  <= 1'b0;
            window_line   <= '0;
            window_output_line <= '0;
            window_parity <= 1'b0;
            realign       <= 1'b0;
            realign_line  <= '0;
        end else begin
            window_pixel  <= video_valid && in_window;
            window_first  <= video_valid && in_window && (video_sof || pixel_column == active_x0);
            window_line   <= video_sof ? 12'd0 : pixel_row[11:0];
            window_output_line <= pixel_line;
            window_parity <= frame_parity ^ forced_commit;
            realign       <= line_start;
            if (line_start) begin
                realign_line <= next_row;
            end
        end
    end

    // ========================================================================
    // Event toggles
    // ========================================================================

    // Each toggle changes at most once in two cycles, so every change is seen
    // by a clk_axil edge. An event that comes while its toggle is held waits
    // and merges with any further event of its kind.
    logic [3:0] event_now;
    logic [3:0] event_pending;
    logic [3:0] event_hold;
    logic [3:0] event_toggle;
    logic [3:0] event_fire;

    assign event_now  = {object_error, underflow, commit_point, take && commit_request};
    assign event_fire = (event_now | event_pending) & ~event_hold;

    always_ff @(posedge clk_pix) begin
        if (!pix_rst_n) begin
            event_pending <= '0;
            event_hold    <= '0;
            event_toggle  <= '0;
        end else begin
            event_pending <= (event_now | event_pending) & event_hold;
            event_hold    <= event_fire;
            event_toggle  <= event_toggle ^ event_fire;
        end
    end

    assign commit_toggle       = event_toggle[0];
    assign frame_toggle        = event_toggle[1];
    assign underflow_toggle    = event_toggle[2];
    assign object_error_toggle = event_toggle[3];

endmodule
