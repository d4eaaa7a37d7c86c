// ============================================================================
// spu_tb_pkg.sv  Stream items and frame checks of the testbench
// ============================================================================

package spu_tb_pkg;

    import spu_model_pkg::*;

    // Stream item states
    localparam int ITEM_QUEUED    = 0;
    localparam int ITEM_STREAMING = 1;
    localparam int ITEM_DELIVERED = 2;
    localparam int ITEM_DISCARDED = 3;

    // Frame check modes
    localparam int MODE_STRICT    = 0;
    localparam int MODE_TRUNCATED = 1;
    localparam int MODE_ALTERNATE = 2;
    localparam int MODE_SWEEP     = 3;
    localparam int MODE_LOOSE     = 4;

    class stream_item;
        spu_object object;
        int        gap_min;
        int        gap_max;
        realtime   start_time;
        int        hold_beat;
        realtime   hold_until;
        int        state;
        int        accepted;

        function new(spu_object object);
            this.object     = object;
            gap_min         = 0;
            gap_max         = 0;
            start_time      = 0;
            hold_beat       = -1;
            hold_until      = 0;
            state           = ITEM_QUEUED;
            accepted        = 0;
        endfunction
    endclass

    class frame_check extends spu_frame;
        int            number;
        int            mode;
        spu_settings_t settings;
        spu_decoded    decoded;
        longint        sof_cycle;
        longint        first_pixel_cycle;
        longint        lenient_until;
        bit            line_lenient[];
        bit            line_deviated[];
        int            video_alone_lines;
        int            window_pixels;
        bit            truncated;
        bit            switched;
        longint        primary_until;
        longint        alternate_after;
        bit            used_entry[256];
        int            coef[32][8];

        function void prepare();
            line_lenient  = new[height];
            line_deviated = new[height];
            for (int i = 0; i < 256; i++)
                used_entry[i] = 0;
            if (decoded != null)
                for (int line = 0; line < decoded.src_height; line++)
                    for (int x = 0; x < decoded.length[line]; x++)
                        used_entry[decoded.index[line * decoded.src_width + x]] = 1;
            video_alone_lines = 0;
            window_pixels     = 0;
            truncated         = 0;
            switched          = 0;
            primary_until     = 0;
            alternate_after   = 64'h7FFF_FFFF_FFFF_FFFF;
        endfunction
    endclass

endpackage
