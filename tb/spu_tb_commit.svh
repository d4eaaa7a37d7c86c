// ============================================================================
// spu_tb_commit.svh  Object take, commit request and decode time runs
// ============================================================================

    // ========================================================================
    // Common steps
    // ========================================================================

    // Entry e is opaque grey with luma 16 + 8e, so each object of one
    // colour can be told from the others and from the video at the output.
    function automatic int solid_colour(int entry);
        return (255 << 24) | (128 << 16) | (128 << 8) | (16 + 8 * entry);
    endfunction

    function automatic spu_object solid_object(int width, int height, int entry);
        spu_object object;
        object = new();
        for (int y = 0; y < height; y++) begin
            object.put_run(entry, width, 1);
            object.end_of_line();
        end
        return object;
    endfunction

    // Sample of a source pixel of one entry at 1x with the current coefficients
    function automatic spu_sample_t solid_sample(int entry);
        spu_decoded  d;
        spu_sample_t palette[256];
        spu_sample_t h;
        d            = new();
        d.src_width  = 1;
        d.src_height = 1;
        d.index      = new[1];
        d.length     = new[1];
        d.index[0]   = byte'(entry);
        d.length[0]  = 1;
        for (int i = 0; i < 256; i++)
            palette[i] = premultiply(palette_model[i]);
        h = hfilter(d, 0, 0, 0, taps, coef_model, palette);
        return vfilter(h, h, 0);
    endfunction

    // Entry shown by an output pixel: 0 for video alone, -1 for none of 1 to 31
    function automatic int shown_entry(int seen, int video);
        if (seen == video)
            return 0;
        for (int e = 1; e < 32; e++)
            if (seen == blend(video, solid_sample(e)))
                return e;
        return -1;
    endfunction

    function automatic string entry_text(int entry);
        if (entry == 0)
            return "video alone";
        if (entry < 0)
            return "no object's colour";
        return $sformatf("object %0d", entry - 1);
    endfunction

    // The output of one input pixel of the current frame, read between the
    // clk_pix edges at which the block drives it and the bench judges it
    task automatic output_pixel(input int line, input int column, output int seen, output int video);
        longint k;
        k = sof_cycle + line * line_period + column;
        if (pix_cycle >= k + LATENCY - 1)
            fail($sformatf("bench: output of video line %0d column %0d already passed", line, column));
        while (pix_cycle < k + LATENCY - 1)
            @(posedge clk_pix);
        #(period_ns / 2.0);
        seen  = pack_pixel(vid_out_y, vid_out_cb, vid_out_cr);
        video = ring_video[int'(k % RING)];
    endtask

    task automatic wait_frame_start(input int sof_mark);
        while (sof_count == sof_mark)
            @(sof_event);
    endtask

    // The object shown in the middle of the first window line of the frame
    // that starts after sof_mark
    task automatic expect_object(input int sof_mark, input spu_settings_t s, input int number);
        int seen;
        int video;
        int entry;
        wait_frame_start(sof_mark);
        output_pixel(s.y0, s.x0 + s.out_width / 2, seen, video);
        entry = shown_entry(seen, video);
        if (entry != number + 1)
            fail($sformatf("frame %0d shows %s at video line %0d column %0d, expected object %0d",
                           (current_frame != null) ? current_frame.number : -1, entry_text(entry), s.y0,
                           s.x0 + s.out_width / 2, number));
    endtask

    function automatic spu_object one_pixel_line(int codes, int entry);
        spu_object object;
        object = new();
        for (int x = 0; x < codes; x++)
            object.put_byte(entry);
        object.end_of_line();
        return object;
    endfunction

    // ========================================================================
    // Run 14: object taken with the window hidden
    // ========================================================================

    // Every commit point with ENABLE 1 and a source size takes an object,
    // whether or not the clipped window shows it
    task automatic run_hidden_window();
        video_format_t f;
        spu_settings_t s[9];
        int            sof_mark;
        set_watchdog(100000.0);
        f = make_format(64, 10, 16, 2);
        for (int i = 0; i < 9; i++)
            s[i] = settings_1x((i * 8) % 48, i % 6, 16, 4);
        s[1].x0         = 70;
        s[3].y0         = 12;
        s[5].out_width  = 0;
        s[7].out_height = 0;
        for (int i = 0; i < 9; i++)
            palette_write(i + 1, solid_colour(i + 1));
        start_video(f);
        sof_mark = sof_count;
        for (int i = 0; i < 9; i++) begin
            void'(queue_object(solid_object(16, 4, i + 1)));
            program_settings(s[i]);
            if (i > 0 && i % 2 == 1)
                expect_object(sof_mark, s[i - 1], i - 1);
            wait_commit();
            sof_mark = sof_count;
        end
        expect_object(sof_mark, s[8], 8);
        end_frames();
    endtask

    // ========================================================================
    // Run 15: late objects of two frames in a row
    // ========================================================================

    // One object is discarded for each frame whose object was late, so the
    // frame after the late ones shows its own object
    task automatic run_late_objects();
        video_format_t f;
        spu_settings_t s;
        stream_item    held;
        int            sof_mark;
        set_watchdog(100000.0);
        f = make_format(64, 10, 16, 2);
        s = settings_1x(24, 4, 16, 4);
        for (int i = 0; i < 5; i++)
            palette_write(i + 1, solid_colour(i + 1));
        start_video(f);
        void'(queue_object(solid_object(16, 4, 1)));
        program_settings(s);
        wait_commit();
        sof_mark = sof_count;

        // Objects 1 and 2 held past the commit points that end their frames
        held            = queue_object(solid_object(16, 4, 2));
        held.start_time = 1.0e12;
        void'(queue_object(solid_object(16, 4, 3)));
        expect_object(sof_mark, s, 0);
        wait_commit();
        next_lenient_until = pix_cycle + 2 * frame_length(f);
        wait_commit();
        next_lenient_until = pix_cycle + 2 * frame_length(f);
        void'(queue_object(solid_object(16, 4, 4)));
        wait_commit();
        sof_mark        = sof_count;
        held.start_time = 0;

        // Released with object 3, after the commit point of its frame
        void'(queue_object(solid_object(16, 4, 5)));
        expect_object(sof_mark, s, 3);
        wait_commit();
        sof_mark = sof_count;
        expect_object(sof_mark, s, 4);
        end_frames();
    endtask

    // ========================================================================
    // Run 16: commit request just after a commit point
    // ========================================================================

    // A window of 20 pixels at X0 5 covers column 7 and at X0 10 column 27
    task automatic expect_window(input int sof_mark, input int y0, input int x0, input string where);
        int seen;
        int video;
        int left;
        int right;
        wait_frame_start(sof_mark);
        output_pixel(y0, 7, seen, video);
        left = shown_entry(seen, video);
        output_pixel(y0, 27, seen, video);
        right = shown_entry(seen, video);
        if (left != ((x0 == 5) ? 1 : 0) || right != ((x0 == 10) ? 1 : 0))
            fail($sformatf("%s: column 7 shows %s and column 27 %s, expected the window at X0 %0d", where,
                           (left == 1) ? "the object" : entry_text(left),
                           (right == 1) ? "the object" : entry_text(right), x0));
    endtask

    task automatic run_commit_request();
        video_format_t f;
        spu_settings_t s;
        longint        next_commit;
        longint        target;
        int            ticket;
        int            value;
        int            x0;
        int            taken_x0;
        int            sof_mark;
        set_watchdog(100000.0);
        f = make_format(48, 4, 16, 3);
        s = settings_1x(5, 1, 20, 2);
        measure_latency();
        palette_write(1, solid_colour(1));
        repeat (5)
            void'(queue_object(solid_object(20, 2, 1)));
        program_settings(s);
        start_video(f);
        wait_commit();
        if (commit_cycle % 2 != 0)
            fail($sformatf("bench: commit point on the odd clk_pix edge %0d", commit_cycle));

        // Frame A: X0 5 requested, taken at its commit point
        reg_write(REG_OBJ_POS, (s.y0 << 16) | 5);
        reg_write(REG_CTRL, 3);
        x0 = 5;

        // A request accepted 1, 3 and then 5 clk_pix cycles after the commit
        // point that takes the one before it, and the other X0 written after it
        for (int d = 1; d <= 5; d += 2) begin
            next_commit = commit_cycle + frame_length(f);
            target      = axil_edge_of(next_commit + d);
            wait_axil_edge(target - write_latency);
            ticket = push_write(REG_CTRL, 3);
            wait_write(ticket);
            sof_mark = sof_count;
            if (commit_cycle != next_commit)
                fail($sformatf("bench: commit point on clk_pix edge %0d, predicted %0d", commit_cycle, next_commit));
            if (last_write_accept_pix != next_commit + d)
                fail($sformatf("bench: commit request accepted %0d clk_pix cycles after the commit point, not %0d",
                               last_write_accept_pix - next_commit, d));
            taken_x0 = x0;
            x0       = (x0 == 5) ? 10 : 5;
            reg_write(REG_OBJ_POS, (s.y0 << 16) | x0);
            while (pix_cycle < next_commit + 60)
                @(posedge clk_pix);
            reg_read(REG_CTRL, value);
            if (value != 3)
                fail($sformatf("CTRL reads 0x%0x 60 cycles after a commit point, with a commit request accepted %0d cycles after it; expected 0x3",
                               value, d));
            expect_window(sof_mark, s.y0, taken_x0, $sformatf("frame from the commit point that takes X0 %0d", taken_x0));
        end
        wait_commit();
        sof_mark = sof_count;
        reg_read(REG_CTRL, value);
        if (value != 1)
            fail($sformatf("CTRL reads 0x%0x after the commit point that follows the last request; expected 0x1", value));
        expect_window(sof_mark, s.y0, x0, $sformatf("frame from the commit point that takes X0 %0d", x0));
        end_frames();
    endtask

    // ========================================================================
    // Run 17: decode time with a wait for a free line buffer
    // ========================================================================

    // Four lines of 3,840 two-byte one-pixel codes at full stream rate: the
    // fourth line waits for the first line buffer to be freed, and that wait
    // is not decode time
    task automatic run_decode_wait();
        video_format_t f;
        spu_settings_t s;
        spu_object     object;
        int            cycles;
        set_watchdog(150000.0);
        f = make_format(3840, 4, 80, 2);
        s = settings_1x(0, 0, 3840, 4);
        palette_write(0, solid_colour(1));
        object = new();
        for (int y = 0; y < 4; y++) begin
            for (int x = 0; x < 3840; x++)
                object.put_run(0, 1, 0);
            object.end_of_line();
        end
        void'(queue_object(object));
        program_settings(s);
        start_video(f);
        wait_commit();
        program_disable();
        wait_commit();
        reg_read(REG_DECODE_MAX, cycles);
        $display("INFO decode time of four lines of 3840 two-byte codes at 1x: %0d cycles", cycles);
        if (cycles != 1920)
            fail($sformatf("DECODE_MAX reads %0d after lines of 3840 one-pixel codes that waited for a free line buffer, expected 1920",
                           cycles));
    endtask

    // ========================================================================
    // Runs 18 and 19: DECODE_MAX across a reset of one domain
    // ========================================================================

    // A line of 40 one-pixel codes, delivered whole before its commit
    // point, decodes in 20 cycles
    task automatic decode_short_line(input string where);
        stream_item item;
        int         cycles;
        item = queue_object(one_pixel_line(40, 1));
        wait_delivered(item);
        program_settings(settings_1x(0, 0, 40, 1));
        wait_commit();
        program_disable();
        wait_commit();
        reg_read(REG_DECODE_MAX, cycles);
        if (cycles != 20)
            fail($sformatf("%s: DECODE_MAX reads %0d after a line of 40 one-pixel codes, expected 20", where, cycles));
    endtask

    task automatic run_decode_reset_pix();
        video_format_t f;
        int            cycles;
        set_watchdog(50000.0);
        f = make_format(40, 2, 16, 2);
        palette_write(1, solid_colour(1));
        start_video(f);
        decode_short_line("before a pixel reset");
        reset_pulse(1, 0, 0, minimum_reset_ns());
        repeat (4)
            @(posedge clk_axil);
        reg_read(REG_DECODE_MAX, cycles);
        if (cycles != 20)
            fail($sformatf("DECODE_MAX reads %0d after a pixel reset alone, expected 20 (kept)", cycles));
    endtask

    // Zero, one and two writes to DECODE_MAX since the last register reset
    task automatic run_decode_reset_axil();
        video_format_t f;
        int            cycles;
        set_watchdog(50000.0);
        f = make_format(40, 2, 16, 2);
        palette_write(1, solid_colour(1));
        for (int writes = 0; writes < 3; writes++) begin
            repeat (writes)
                reg_write(REG_DECODE_MAX, random_next());
            start_video(f);
            decode_short_line($sformatf("%0d writes", writes));
            video_stop();
            reset_pulse(0, 1, 0, minimum_reset_ns());
            reg_read(REG_DECODE_MAX, cycles);
            if (cycles != 0)
                fail($sformatf("DECODE_MAX reads %0d after a register reset alone, with %0d writes to it since the last one; expected 0",
                               cycles, writes));
        end
    endtask

    // ========================================================================
    // Run 20: OBJ_ERROR after each late frame
    // ========================================================================

    // Starts after the commit point that takes the current frame's object.
    // The objects of the next late frames are held past the commit points
    // that end those frames, each of which ends a late object.
    task automatic late_frames(input video_format_t f, input spu_settings_t s, input int late, input int entry);
        stream_item held;
        int         sof_mark;
        held            = queue_object(solid_object(16, 4, entry));
        held.start_time = 1.0e12;
        for (int k = 1; k < late; k++)
            void'(queue_object(solid_object(16, 4, entry + k)));
        wait_commit();
        for (int k = 0; k < late; k++) begin
            next_lenient_until = pix_cycle + 2 * frame_length(f);
            if (k == late - 1)
                void'(queue_object(solid_object(16, 4, entry + late)));
            wait_line(f.height / 2);
            irq_clear(IRQ_OBJ_ERROR);
            wait_commit();
            while (pix_cycle < commit_cycle + 40)
                @(posedge clk_pix);
            irq_expect(IRQ_OBJ_ERROR, 0, $sformatf("late frame %0d of %0d in a row", k + 1, late));
        end
        sof_mark        = sof_count;
        held.start_time = 0;

        // Released with the object of the frame after the late ones
        expect_object(sof_mark, s, entry + late - 1);
    endtask

    task automatic run_late_errors();
        video_format_t f;
        spu_settings_t s;
        set_watchdog(100000.0);
        f = make_format(64, 8, 16, 4);
        s = settings_1x(4, 1, 16, 4);
        for (int i = 1; i <= 8; i++)
            palette_write(i, solid_colour(i));
        start_video(f);
        void'(queue_object(solid_object(16, 4, 1)));
        program_settings(s);
        wait_commit();
        late_frames(f, s, 2, 2);
        late_frames(f, s, 3, 5);
        end_frames();
    endtask

    // ========================================================================
    // Run 22: pixel reset at an object's first and last beat
    // ========================================================================

    // One-pixel codes, so that a 16 x 4 object spans five beats
    function automatic spu_object pixel_code_object(int width, int height, int entry);
        spu_object object;
        object = new();
        for (int y = 0; y < height; y++) begin
            for (int x = 0; x < width; x++)
                object.put_byte(entry);
            object.end_of_line();
        end
        return object;
    endfunction

    // The held beat is let go one clk_fab edge ahead, so it is offered from
    // the next edge on, and rst_pix_n falls 0.3 ns after that edge. The beat
    // then meets the first clk_fab edge of the reset 0.95 ns after the fall,
    // well clear of that edge's setup window, so it must be accepted there
    // and tready must be low after it.
    task automatic pixel_reset_at_beat(input stream_item item, input int beat, input string where);
        bit valid;
        bit ready;
        bit last;
        @(posedge clk_fab);
        #(0.1);
        item.start_time = 0;
        item.hold_until = 0;
        @(posedge clk_fab);
        #(0.3);
        assert_resets(1, 0, 0);

        // Handshake 0.05 ns ahead of the edge, and the count just after it
        #(0.9);
        valid = s_axis_tvalid;
        ready = s_axis_tready;
        last  = s_axis_tlast;
        @(posedge clk_fab);
        #(SETTLE);
        if (!valid || !ready || last != (beat == item.object.beats() - 1) || item.accepted != beat + 1)
            fail($sformatf("%s: beat %0d not accepted at the first clk_fab edge after rst_pix_n fell (tvalid %b tready %b tlast %b, %0d beats accepted)",
                           where, beat, valid, ready, last, item.accepted));
        if (s_axis_tready)
            fail($sformatf("%s: s_axis_tready still high after the first clk_fab edge after rst_pix_n fell", where));
    endtask

    // Object n shows entry n + 1. Objects 1 and 4 meet the resets, and the
    // objects after them must be the next ones taken. OBJ_ERROR is cleared
    // after each reset, whose own effect on it is left open.
    task automatic run_reset_pix_edge();
        video_format_t f;
        spu_settings_t s;
        stream_item    item;
        int            sof_mark;
        set_watchdog(100000.0);
        f = make_format(64, 10, 16, 2);
        s = settings_1x(24, 4, 16, 4);
        for (int i = 1; i <= 6; i++)
            palette_write(i, solid_colour(i));
        start_video(f);
        void'(queue_object(pixel_code_object(16, 4, 1)));
        program_settings(s);
        wait_commit();
        sof_mark = sof_count;

        // Last beat at the edge: between objects after it
        item            = queue_object(pixel_code_object(16, 4, 2));
        item.hold_beat  = item.object.beats() - 1;
        item.hold_until = 1.0e12;
        expect_object(sof_mark, s, 0);
        wait_accepted(item, item.object.beats() - 1);
        pixel_reset_at_beat(item, item.object.beats() - 1, "last beat at the reset");
        void'(queue_object(pixel_code_object(16, 4, 3)));
        wait_pix(8);
        #(0.2);
        release_resets(1, 0, 0);
        program_settings(s);
        irq_clear(IRQ_OBJ_ERROR);
        wait_commit();
        sof_mark = sof_count;
        void'(queue_object(pixel_code_object(16, 4, 4)));
        expect_object(sof_mark, s, 2);
        wait_commit();
        irq_expect(0, IRQ_OBJ_ERROR, "object after a last beat at the reset");
        sof_mark = sof_count;

        // First beat at the edge: the rest of that object is discarded
        item            = queue_object(pixel_code_object(16, 4, 5));
        item.start_time = 1.0e12;
        expect_object(sof_mark, s, 3);
        while (stream_queue.size() == 0 || stream_queue[0] != item)
            @(posedge clk_fab);
        pixel_reset_at_beat(item, 0, "first beat at the reset");
        void'(queue_object(pixel_code_object(16, 4, 6)));
        wait_pix(8);
        #(0.2);
        release_resets(1, 0, 0);
        wait_delivered(item);
        program_settings(s);
        irq_clear(IRQ_OBJ_ERROR);
        wait_commit();
        sof_mark = sof_count;
        expect_object(sof_mark, s, 5);
        end_frames();
        irq_expect(0, IRQ_OBJ_ERROR, "object after a first beat at the reset");
    endtask
