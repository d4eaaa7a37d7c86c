// ============================================================================
// spu_tb_runs.svh  Scenarios of the testbench runs
// ============================================================================

    // ========================================================================
    // Common steps
    // ========================================================================

    function automatic spu_settings_t scaled(int x0, int y0, int src_width, int src_height, int out_width,
                                             int out_height, int hstep, int vstep, int hphase, int vphase);
        spu_settings_t s;
        s            = settings_1x(x0, y0, src_width, src_height);
        s.out_width  = out_width;
        s.out_height = out_height;
        s.hstep      = hstep;
        s.vstep      = vstep;
        s.hphase     = hphase;
        s.vphase     = vphase;
        return s;
    endfunction

    function automatic int opaque_colour();
        return (255 << 24) | (random_range(16, 240) << 16) | (random_range(16, 240) << 8) | random_range(16, 235);
    endfunction

    task automatic start_video(input video_format_t f, input int parity = 0);
        reg_write(REG_VIDEO_SIZE, (f.height << 16) | f.width);
        video_start(f, parity);
    endtask

    // The frame that shows the last object ends at the next commit point
    task automatic end_frames();
        program_disable();
        wait_commit();
        wait_pix(16);
    endtask

    // Coefficients with negative outer taps and about unity gain in every phase
    task automatic load_random_coefficients();
        int left;
        int sum;
        int value;
        left = (taps - 1) / 2;
        for (int p = 0; p < 32; p++) begin
            sum = 0;
            for (int t = 0; t < taps; t++) begin
                if (t == left)
                    continue;
                if (t == left + 1)
                    value = default_coef(p, t, taps) + random_range(-20, 20);
                else
                    value = random_range(-40, 20);
                coef_write(p, t, value);
                sum += value;
            end
            coef_write(p, left, 256 - sum + random_range(-8, 8));
        end
    endtask

    task automatic load_default_coefficients();
        for (int p = 0; p < 32; p++)
            for (int t = 0; t < taps; t++)
                coef_write(p, t, default_coef(p, t, taps));
    endtask

    task automatic wait_line(input int line);
        while (!(video_in_frame && video_line == line))
            @(posedge clk_pix);
    endtask

    task automatic wait_irq(input string where);
        int cycles;
        cycles = 0;
        while (!irq && cycles < 20000) begin
            @(posedge clk_axil);
            cycles++;
        end
        if (!irq)
            fail($sformatf("%s: irq never rose", where));
    endtask

    task automatic wait_delivered(input stream_item item);
        int cycles;
        cycles = 0;
        while (item.state != ITEM_DELIVERED && cycles < 40000) begin
            @(posedge clk_fab);
            cycles++;
        end
        if (item.state != ITEM_DELIVERED)
            fail("stream: object not accepted");
    endtask

    task automatic wait_accepted(input stream_item item, input int beats);
        int cycles;
        cycles = 0;
        while (item.accepted < beats && cycles < 40000) begin
            @(posedge clk_fab);
            cycles++;
        end
        if (item.accepted < beats)
            fail($sformatf("stream: beat %0d not accepted", beats));
    endtask

    task automatic wait_write_idle(input string where);
        int cycles;
        cycles = 0;
        while (write_completed != write_issued && cycles < 40000) begin
            @(posedge clk_axil);
            cycles++;
        end
        if (write_completed != write_issued)
            fail($sformatf("%s: write never completed", where));
    endtask

    // One object of single pixels in the longest code forms
    function automatic spu_object long_code_object(int width, int height);
        spu_object object;
        object = new();
        for (int y = 0; y < height; y++) begin
            for (int x = 0; x < width; x++)
                object.put_run(random_range(0, spu_images::colour_limit), 1, 2);
            object.end_of_line();
        end
        return object;
    endfunction

    function automatic spu_object colours_object(int width, int height, int first, int count);
        byte unsigned image[];
        image = new[width * height];
        for (int i = 0; i < width * height; i++)
            image[i] = byte'(first + (i + i / width) % count);
        return encode_image(image, width, height, 0);
    endfunction

    function automatic void put_pixels(spu_object object, int count);
        for (int i = 0; i < count; i++)
            object.put_byte(random_range(1, spu_images::colour_limit));
    endfunction

    // Alternate image of the current frame, for a change during it
    function automatic void alternate_coefficients(frame_check f, const ref int coef[32][8], input longint primary_until);
        if (f == null)
            return;
        render(f, f.decoded, f.settings, video_width(), video_height(), palette_model, coef, taps, 1);
        f.mode            = MODE_ALTERNATE;
        f.primary_until   = primary_until;
        f.alternate_after = 64'h7FFF_FFFF_FFFF_FFFF;
    endfunction

    // ========================================================================
    // Run 1: sustained workload, decode time and video latency
    // ========================================================================

    function automatic spu_object worst_line(bit two_byte);
        spu_object object;
        object = new();
        for (int x = 0; x < 3840; x++)
            if (two_byte) begin
                object.put_byte(0);
                object.put_byte(1);
            end else begin
                object.put_byte(random_range(1, 255));
            end
        object.end_of_line();
        return object;
    endfunction

    // The object waits whole in the object buffers, DECODE_MAX is cleared,
    // and the decode starts at the commit point with every line buffer free.
    task automatic decode_line_time(input spu_settings_t s, input spu_object object, output int cycles);
        stream_item item;
        item = queue_object(object);
        wait_delivered(item);
        reg_write(REG_DECODE_MAX, 32'hFFFF);
        program_settings(s);
        wait_commit();
        wait_pix(3000);
        reg_read(REG_DECODE_MAX, cycles);
        if ((cycles & ~32'hFFFF) != 0)
            fail($sformatf("DECODE_MAX reserved bits set: 0x%08x", cycles));
        program_disable();
        wait_commit();
    endtask

    task automatic run_workload();
        video_format_t wide;
        video_format_t tall;
        spu_settings_t s;
        int            one_byte;
        int            two_byte;
        set_watchdog(300000.0);
        wide = make_format(256, 16, 80, 6);
        tall = make_format(64, 4, 16, 40);
        load_palette();
        palette_write(0, opaque_colour());
        start_video(wide);

        // Full-width 1x lines, one object per frame
        s = settings_1x(0, 0, 256, 16);
        for (int i = 0; i < 6; i++)
            show(s, random_object(256, 16, (i % 3 == 2) ? 1 : 0));

        // Worst-case lines of 3,840 one-pixel codes, one and two bytes long
        change_format(tall);
        s            = settings_1x(0, 0, 64, 4);
        s.src_width  = 3840;
        s.src_height = 1;
        decode_line_time(s, worst_line(0), one_byte);
        decode_line_time(s, worst_line(1), two_byte);
        $display("INFO decode time of 3840 one-byte codes %0d cycles, of 3840 two-byte codes %0d cycles",
                 one_byte, two_byte);
        $display("FIGURE decode_line_cycles %0d", max_int(one_byte, two_byte));
        if (one_byte != 1920 || two_byte != 1920)
            fail($sformatf("worst-case line decode time %0d and %0d cycles, specified 1920", one_byte, two_byte));

        // Latency of the first pixel after reset, both port registers counted
        $display("FIGURE video_latency_cycles %0d", first_output_cycle - first_input_cycle);
        if (first_output_cycle - first_input_cycle != LATENCY)
            fail($sformatf("video latency %0d cycles, specified %0d", first_output_cycle - first_input_cycle,
                           LATENCY));
        irq_expect(0, IRQ_UNDERFLOW | IRQ_OBJ_ERROR, "workload");
    endtask

    // ========================================================================
    // Run 2: mixed codes, scaling, glyph edges and changes between frames
    // ========================================================================

    function automatic spu_object glyph_object();
        byte unsigned image[];
        image = new[32 * 8];
        for (int y = 0; y < 8; y++)
            for (int x = 0; x < 32; x++) begin
                image[y * 32 + x] = 2;
                if ((x / 3 + y) % 4 == 0 || x % 7 == 3)
                    image[y * 32 + x] = 1;
                if (y == 7 && x > 20)
                    image[y * 32 + x] = 3;
                if (x == 31 && y < 4)
                    image[y * 32 + x] = 4;
            end
        return encode_image(image, 32, 8, 0);
    endfunction

    // White text beside a transparent entry at a half-way sample: the
    // straight-alpha result would be 0.5v + 63, premultiplied gives 0.5v + 117.5.
    task automatic glyph_model_check();
        spu_decoded  d;
        spu_sample_t palette[256];
        spu_sample_t h;
        int          coef[32][8];
        int          out;
        d           = new();
        d.src_width = 2;
        d.src_height = 1;
        d.index     = new[2];
        d.length    = new[1];
        d.index[0]  = 1;
        d.index[1]  = 2;
        d.length[0] = 2;
        for (int i = 0; i < 256; i++)
            palette[i] = premultiply(0);
        palette[1] = premultiply(32'hFF80_80EB);
        palette[2] = premultiply(32'h005A_3CC8);
        for (int p = 0; p < 32; p++)
            for (int t = 0; t < 8; t++)
                coef[p][t] = default_coef(p, t, taps);
        h   = hfilter(d, 0, 0, 16, taps, coef, palette);
        out = blend(pack_pixel(512, 512, 512), h);
        if (h.y != 470 || h.alpha != 510 || h.cb != 0 || h.cr != 0 || (out & 32'h3FF) != 727)
            fail($sformatf("model: glyph edge sample %0d/%0d/%0d/%0d, blend %0d", h.y, h.cb, h.cr, h.alpha,
                           out & 32'h3FF));
    endtask

    task automatic run_mixed();
        video_format_t f;
        spu_settings_t s;
        set_watchdog(500000.0);
        f = make_format(128, 24, 80, 6);
        load_palette();
        load_random_coefficients();
        start_video(f);
        video_marker_noise = 2;

        // 1x, mixed codes and long runs
        show(settings_1x(0, 0, 128, 24), random_object(128, 24, 0));
        show(settings_1x(0, 0, 128, 24), random_object(128, 24, 2));

        // 2x with edge clamping on every side
        show(scaled(0, 0, 64, 12, 128, 24, 'h8000, 'h8000, 0, 0), random_object(64, 12, 0));

        // Ratio 1.5 with phases, window inside the screen
        show(scaled(4, 2, 80, 16, 120, 22, 'hAAAB, 'hB000, 'h3456, 'h9ABC), random_object(80, 16, 0));

        // Steps outside the range are clamped when taken
        show(scaled(0, 0, 100, 20, 128, 24, 'h4000, 'h1_8000, 0, 'hFFFF), random_object(100, 20, 2));

        // Idle cycles inside the lines
        video_gap_percent = 6;
        show(scaled(7, 1, 90, 18, 121, 23, 'hC000, 'hC000, 'h8000, 'h2000), random_object(90, 18, 0));
        show(scaled(0, 3, 128, 21, 128, 21, 'h1_0000, 'h1_0000, 'hFFFF, 'h8000), random_object(128, 21, 0));
        video_gap_percent = 0;

        // Default coefficients and the glyph edge at 2x
        program_disable();
        wait_commit();
        load_default_coefficients();
        glyph_model_check();
        palette_write(1, 32'hFF80_80EB);
        palette_write(2, 32'h005A_3CC8);
        palette_write(3, 32'h0000_0000);
        palette_write(4, 32'h8080_8080);
        show(scaled(10, 3, 32, 8, 64, 16, 'h8000, 'h8000, 0, 0), glyph_object());

        // New position, size and ratio on consecutive frames, each from line 0
        show(scaled(0, 0, 64, 12, 128, 24, 'h8000, 'h8000, 0, 0), random_object(64, 12, 0));
        show(settings_1x(30, 0, 64, 10), random_object(64, 10, 0));
        show(scaled(0, 0, 96, 18, 128, 24, 'hC000, 'hC000, 'h4000, 0), random_object(96, 18, 0));

        // A small object and then a larger one, decoded right after it
        show(settings_1x(10, 2, 24, 4), random_object(24, 4, 0));
        show(settings_1x(0, 0, 96, 20), random_object(96, 20, 0));

        // An object clipped at the bottom, then the next frame's object
        show(settings_1x(20, 16, 32, 16), random_object(32, 16, 0));
        show(settings_1x(0, 0, 128, 24), random_object(128, 24, 0));

        // A 2x window clipped at the right and bottom
        show(scaled(100, 18, 40, 10, 80, 20, 'h8000, 'h8000, 'h4000, 'h4000), random_object(40, 10, 0));
        show(settings_1x(0, 0, 128, 24), random_object(128, 24, 1));
        end_frames();
        irq_expect(0, IRQ_UNDERFLOW, "mixed");
    endtask

    // ========================================================================
    // Run 3: malformed objects
    // ========================================================================

    function automatic spu_object malformed_object(int kind, output spu_settings_t s, output string name);
        spu_object object;
        object = new();
        s      = settings_1x(0, 0, 64, 12);
        case (kind)
            0: begin
                name = "runs across the width";
                for (int y = 0; y < 12; y++) begin
                    case (y)
                        2: object.put_run(7, 16383, 2);
                        5: begin
                            put_pixels(object, 40);
                            object.put_run(9, 50, 1);
                        end
                        8: put_pixels(object, 74);
                        10: begin
                            object.put_run(0, 16383, 1);
                            object.put_run(12, 16383, 2);
                        end
                        default: put_pixels(object, 64);
                    endcase
                    object.end_of_line();
                end
            end
            1: begin
                name = "a line without its end-of-line code";
                for (int y = 0; y < 12; y++) begin
                    put_pixels(object, 64);
                    if (y != 3)
                        object.end_of_line();
                end
            end
            2: begin
                name = "short lines";
                for (int y = 0; y < 12; y++) begin
                    case (y)
                        1:  put_pixels(object, 30);
                        6:  ;
                        10: put_pixels(object, 63);
                        default: put_pixels(object, 64);
                    endcase
                    object.end_of_line();
                end
            end
            3: begin
                name = "an object that ends early";
                for (int y = 0; y < 7; y++) begin
                    put_pixels(object, 64);
                    object.end_of_line();
                end
            end
            4: begin
                name = "an object that ends late";
                for (int y = 0; y < 15; y++) begin
                    put_pixels(object, 64);
                    object.end_of_line();
                end
            end
            default: begin
                name = "codes after the last line";
                for (int y = 0; y < 10; y++) begin
                    put_pixels(object, 64);
                    object.end_of_line();
                end
                s.src_height = 10;
                s.out_height = 10;
                object.put_byte(5);
                object.put_byte(0);
                object.put_byte(8'h83);
                object.put_byte(9);
                put_pixels(object, 3);
            end
        endcase
        return object;
    endfunction

    task automatic run_malformed();
        video_format_t f;
        spu_settings_t good;
        spu_settings_t s;
        spu_object     object;
        spu_decoded    check;
        string         name;
        int            cycles;
        set_watchdog(300000.0);
        f    = make_format(64, 12, 80, 6);
        good = settings_1x(0, 0, 64, 12);
        load_palette();
        start_video(f);
        irq_clear(15);
        show(good, random_object(64, 12, 0));

        // Each malformed object between two well-formed ones
        for (int kind = 0; kind < 6; kind++) begin
            object = malformed_object(kind, s, name);
            check  = decode(object, s.src_width, s.src_height);
            if (check.error != (kind != 2))
                fail($sformatf("model: %s decodes with error flag %0d", name, check.error));
            wait_line(8);
            irq_expect(0, IRQ_OBJ_ERROR, "well-formed object");
            show(s, object);
            show(good, random_object(64, 12, 0));
            wait_pix(500);
            if (check.error)
                irq_expect(IRQ_OBJ_ERROR, 0, name);
            else
                irq_expect(0, IRQ_OBJ_ERROR, name);
            irq_clear(IRQ_OBJ_ERROR);
        end

        // Decode time of over-long lines against one line period
        change_format(make_format(64, 4, 16, 40));
        s            = settings_1x(0, 0, 64, 4);
        s.src_width  = 3840;
        s.src_height = 2;
        object = new();
        repeat (4)
            object.put_run(9, 16383, 2);
        object.end_of_line();
        object.put_run(5, 3000, 2);
        repeat (4)
            object.put_run(0, 16383, 1);
        object.end_of_line();
        irq_clear(IRQ_OBJ_ERROR);
        decode_line_time(s, object, cycles);
        $display("INFO decode time of a line of four 16383-pixel runs: %0d cycles", cycles);
        if (cycles > 3920 || cycles == 0)
            fail($sformatf("over-long runs decode in %0d cycles against a line period of 3920", cycles));
        irq_expect(IRQ_OBJ_ERROR, 0, "over-long runs");
        irq_clear(IRQ_OBJ_ERROR);

        s.src_height = 1;
        object = new();
        put_pixels(object, 5340);
        object.end_of_line();
        decode_line_time(s, object, cycles);
        $display("INFO decode time of a line of 5340 one-pixel codes at width 3840: %0d cycles", cycles);
        if (cycles > 3920 || cycles < 2670)
            fail($sformatf("over-long line decodes in %0d cycles against a line period of 3920", cycles));
        irq_expect(IRQ_OBJ_ERROR, IRQ_UNDERFLOW, "over-long line");
    endtask

    // ========================================================================
    // Run 4: realignment after early markers, clipping and late data
    // ========================================================================

    task automatic run_realign();
        video_format_t f;
        spu_settings_t s;
        stream_item    item;
        stream_item    late;
        spu_object     object;
        int            lines_before;
        int            codes;
        int            slowest;
        int            cycles;
        set_watchdog(300000.0);
        f = make_format(64, 16, 80, 6);
        s = settings_1x(0, 0, 64, 16);
        load_palette();
        start_video(f);
        video_marker_noise = 2;
        show(s, random_object(64, 16, 0));

        // Early vid_in_eol inside the window, and on the last line
        short_line[5]  = 30;
        short_line[11] = 1;
        show(settings_1x(20, 0, 40, 16), random_object(40, 16, 0));
        short_line[7]  = 35;
        short_line[8]  = 10;
        short_line[15] = 50;
        show(s, random_object(64, 16, 0));
        short_line[0]  = 3;
        short_line[14] = 63;

        // Window off the right and bottom edges, then a full object
        show(settings_1x(40, 10, 48, 10), random_object(48, 10, 0));
        show(s, random_object(64, 16, 0));
        irq_expect(0, IRQ_UNDERFLOW, "early markers and clipped window");

        // Starved stream: the object's beats stop for several lines
        item            = queue_object(random_object(64, 16, 1));
        item.hold_beat  = 20;
        item.hold_until = 1.0e12;
        program_settings(s);
        wait_commit();
        item.hold_until    = $realtime + (f.vblank + 6 * line_period) * period_ns;
        next_lenient_until = pix_cycle + f.vblank + 9 * line_period;
        lines_before       = underflow_lines;

        // Late source line: the data of a line arrives inside a later line
        late            = queue_object(random_object(64, 16, 1));
        late.hold_beat  = 40;
        late.hold_until = 1.0e12;
        program_settings(s);
        wait_commit();
        if (underflow_lines == lines_before)
            fail("bench: the starved stream left no line without graphics");
        irq_expect(IRQ_UNDERFLOW, 0, "starved stream");
        irq_clear(IRQ_UNDERFLOW);
        late.hold_until    = $realtime + (f.vblank + 6 * line_period + line_period / 2) * period_ns;
        next_lenient_until = pix_cycle + f.vblank + 10 * line_period;
        lines_before       = underflow_lines;
        show(s, random_object(64, 16, 0));
        if (underflow_lines == lines_before)
            fail("bench: the late line left no line without graphics");
        irq_expect(IRQ_UNDERFLOW, 0, "late source line");
        irq_clear(IRQ_UNDERFLOW);

        // A frame shorter than HEIGHT: the commit point moves to vid_in_sof
        show(s, random_object(64, 16, 0));
        short_frame_lines = 10;
        void'(queue_object(random_object(64, 16, 0)));
        program_settings(scaled(0, 0, 32, 8, 64, 16, 'h8000, 'h8000, 0, 0));
        wait_sof();
        wait_sof();
        show(s, random_object(64, 16, 0));
        irq_clear(IRQ_UNDERFLOW);
        show(s, random_object(64, 16, 2));
        end_frames();
        irq_expect(0, IRQ_UNDERFLOW, "after realignment");

        // Lines that decode more slowly than the video passes them: every
        // window line is late, so the lines are decoded back to back into free
        // line buffers, and each line of one-pixel codes takes half its codes
        f = make_format(64, 16, 16, 0);
        change_format(f);
        object = new();
        slowest = 0;
        for (int y = 0; y < 10; y++) begin
            codes = random_range(199, 202);
            slowest = max_int(slowest, (codes + 1) / 2);
            for (int x = 0; x < codes; x++)
                if (random_chance(30)) begin
                    object.put_byte(0);
                    object.put_byte(1);
                end else begin
                    object.put_byte(random_range(1, 255));
                end
            object.end_of_line();
        end
        item = queue_object(object);
        wait_delivered(item);
        wait_sof();
        reg_write(REG_DECODE_MAX, 0);
        lines_before = underflow_lines;
        program_settings(settings_1x(0, 0, 202, 10));
        next_lenient_until = pix_cycle + 3 * f.height * line_period;
        wait_commit();
        program_disable();
        wait_commit();
        reg_read(REG_DECODE_MAX, cycles);
        $display("INFO decode time of late lines of %0d one-pixel codes at most: %0d cycles", 2 * slowest, cycles);
        if (cycles != slowest)
            fail($sformatf("late lines of one-pixel codes decode in %0d cycles, expected %0d", cycles, slowest));
        if (underflow_lines == lines_before)
            fail("bench: the late lines left no line without graphics");
        irq_expect(IRQ_UNDERFLOW, 0, "late lines");
        irq_clear(IRQ_UNDERFLOW);
    endtask

    // ========================================================================
    // Run 5: ping-pong refills from a slow stream
    // ========================================================================

    task automatic run_pingpong();
        video_format_t f;
        spu_settings_t s;
        set_watchdog(400000.0);
        f = make_format(256, 24, 80, 6);
        s = settings_1x(0, 0, 256, 24);
        load_palette();
        palette_write(0, opaque_colour());
        start_video(f);
        for (int i = 0; i < 6; i++)
            show(s, random_object(256, 24, (i % 3 == 0) ? 3 : ((i % 3 == 1) ? 1 : 0)), 0, 4);
        end_frames();
        irq_expect(0, IRQ_UNDERFLOW | IRQ_OBJ_ERROR, "pingpong");
    endtask

    // ========================================================================
    // Run 6: palette and coefficient writes during video
    // ========================================================================

    function automatic void sweep_begin();
        int old_y;
        int new_y;
        for (int i = 0; i < 256; i++) begin
            sweep_old[i]      = palette_model[i];
            old_y             = palette_model[i] & 32'hFF;
            new_y             = random_range(16, 235);
            if ((new_y - old_y) < 8 && (old_y - new_y) < 8)
                new_y = (old_y > 128) ? old_y - 64 : old_y + 64;
            sweep_new[i]      = (255 << 24) | (random_range(16, 240) << 16) | (random_range(16, 240) << 8) | new_y;
            sweep_order[i]    = i;
            sweep_accept[i]   = 0;
            sweep_response[i] = 0;
        end
        sweep_accepted   = 0;
        sweep_responded  = 0;
        sweep_seen       = 0;
        sweep_lead       = 2 * line_period + 64;
        sweep_done_cycle = 0;
        sweep_active     = 1;
        if (current_frame != null && current_frame.mode == MODE_STRICT)
            sweep_frame(current_frame);
    endfunction

    task automatic run_palette();
        video_format_t f;
        spu_settings_t s;
        int            left;
        int            coef[32][8];
        int            frames;
        int            entry;
        int            colour;
        spu_decoded    decoded;
        set_watchdog(400000.0);
        f    = make_format(256, 32, 80, 2);
        s    = settings_1x(0, 0, 256, 32);
        left = (taps - 1) / 2;
        load_palette();
        palette_write(0, opaque_colour());
        start_video(f);
        feeder_width  = 256;
        feeder_height = 32;
        feeder_style  = 9;
        feeder_on     = 1;
        program_settings(s);
        wait_commit();
        wait_commit();

        // Full reload of 256 entries during full-width 1x video
        wait_sof();
        wait_pix(f.hblank + 8);
        frames = commit_count;
        sweep_begin();
        for (int i = 0; i < 256; i++)
            palette_write(i, sweep_new[i]);
        $display("INFO palette reload of 256 entries during video took %0d commit points", commit_count - frames);
        wait_commit();
        $display("INFO during the reload %0d window pixels showed an old colour and %0d a new one", sweep_old_seen,
                 sweep_new_seen);
        if (sweep_old_seen == 0 || sweep_new_seen == 0)
            fail("bench: the palette reload was not seen in both colours");

        // The rest with a shorter frame and a longer vertical blanking
        feeder_on = 0;
        while (block_objects.size() > 0)
            wait_commit();
        f = make_format(256, 12, 80, 6);
        s = settings_1x(0, 0, 256, 12);
        change_format(f);
        feeder_height = 12;
        feeder_on     = 1;
        program_settings(s);
        wait_commit();
        wait_commit();

        // Writes in vertical blanking after FRAME apply to the whole next frame
        reg_write(REG_IRQ_ENABLE, IRQ_FRAME);
        irq_clear(15);
        repeat (3) begin
            wait_irq("palette in vertical blanking");
            irq_clear(IRQ_FRAME);
            for (int k = 0; k < 16; k++)
                palette_write(random_range(0, 255), opaque_colour());
        end

        // Writes landing ever closer to the first window pixel: only the
        // first window line may lose its graphics
        for (int k = 0; k < 6; k++) begin
            wait_commit();
            while (pix_cycle < commit_cycle + f.vblank + f.hblank + 1 - (130 - 20 * k))
                @(posedge clk_pix);
            palette_write(random_range(1, 255), opaque_colour());
        end
        wait_commit();

        // The same with the window from line 2, writes after vid_in_sof
        program_settings(settings_1x(0, 2, 256, 12));
        wait_commit();
        for (int k = 0; k < 6; k++) begin
            wait_commit();
            while (pix_cycle < commit_cycle + f.vblank + f.hblank + 1 + 2 * line_period - (130 - 20 * k))
                @(posedge clk_pix);
            palette_write(random_range(1, 255), opaque_colour());
        end
        program_settings(s);
        wait_commit();

        // Partial strobes: SLVERR, nothing written
        wait_irq("partial strobes");
        irq_clear(IRQ_FRAME);
        entry = random_range(1, 255);
        reg_write(REG_PALETTE + 4 * entry, opaque_colour(), 4'b0111);
        reg_write(REG_PALETTE + 4 * entry, opaque_colour(), 4'b1000);
        reg_write(REG_PALETTE + 4 * entry, opaque_colour(), 4'b0000);
        reg_write(REG_PALETTE + 4 * (entry ^ 1), opaque_colour(), 4'b1110);
        reg_write(REG_IRQ_ENABLE, 0);
        wait_commit();
        wait_commit();

        // A coefficient written during video: samples around it take either value
        for (int k = 0; k < 2; k++) begin
            wait_sof();
            wait_pix(f.hblank + 4 * line_period);
            coef              = coef_model;
            coef[0][left]     = (k == 0) ? 200 : 256;
            alternate_coefficients(current_frame, coef, pix_cycle);
            coef_write(0, left, coef[0][left]);
            if (current_frame != null)
                current_frame.alternate_after = pix_cycle + 2 * line_period + 64;
            wait_commit();
        end
        wait_commit();

        // Writes just ahead of the first line of a small scaled window
        feeder_on = 0;
        while (block_objects.size() > 0)
            wait_commit();
        f = make_format(32, 6, 16, 6);
        change_format(f);
        feeder_width  = 17;
        feeder_height = 6;
        feeder_style  = 0;
        feeder_on     = 1;
        program_settings(scaled(0, 1, 17, 6, 32, 6, 'hD68D, 'h8146, 'hE20B, 'hE09E));
        wait_commit();
        for (int k = 0; k < 8; k++) begin
            wait_commit();
            while (pix_cycle < commit_cycle + 6 * 48 + 16 + 1 + 48 - (60 - 6 * k))
                @(posedge clk_pix);
            palette_write(random_range(1, 255), opaque_colour());
        end
        feeder_on = 0;
        while (block_objects.size() > 0)
            wait_commit();

        // The first samples of a frame are looked up soon after its commit
        // point. A write to their entry after that, answered well ahead of
        // the window, still applies to the whole frame, in every frame.
        feeder_width  = 32;
        feeder_style  = 9;
        feeder_on     = 1;
        program_settings(settings_1x(0, 0, 32, 6));
        for (int k = 0; k < 3; k++) begin
            wait_commit();
            if (!pending_valid) begin
                fail("bench: no object taken for the frame");
                continue;
            end
            decoded = decode(pending_item.object, pending_settings.src_width, pending_settings.src_height);
            entry = decoded.index[0];
            colour = opaque_colour();
            while (((colour - palette_model[entry]) & 32'hFF) < 32 || ((palette_model[entry] - colour) & 32'hFF) < 32)
                colour = opaque_colour();
            while (pix_cycle < commit_cycle + f.vblank / 2)
                @(posedge clk_pix);
            palette_write(entry, colour);
            if (last_palette_response + 64 > commit_cycle + f.vblank + f.hblank)
                fail("bench: palette write after the first samples answered too late");
        end
        feeder_on = 0;
        while (block_objects.size() > 0)
            wait_commit();
        end_frames();
        underflow_expect("palette");
    endtask

    // ========================================================================
    // Run 7: video on each phase of clk_axil
    // ========================================================================

    // FRAME and COMMIT_DONE once per commit point, irq with them
    task automatic check_events(input bit armed, input string where);
        int value;
        int seen;
        int expected;
        seen     = 0;
        expected = IRQ_FRAME | (armed ? IRQ_COMMIT_DONE : 0);
        for (int tries = 0; tries < 30 && (seen & expected) != expected; tries++) begin
            irq_read(value);
            seen = seen | value;
        end
        if ((seen & IRQ_FRAME) == 0)
            fail($sformatf("%s: FRAME not raised at a commit point", where));
        if (armed && (seen & IRQ_COMMIT_DONE) == 0)
            fail($sformatf("%s: COMMIT_DONE not raised for a requested commit", where));
        if (!armed && (seen & IRQ_COMMIT_DONE) != 0)
            fail($sformatf("%s: COMMIT_DONE raised without a commit request", where));
        repeat (2)
            @(posedge clk_axil);
        if (!irq)
            fail($sformatf("%s: irq low with FRAME set and enabled", where));
        irq_clear(IRQ_FRAME | IRQ_COMMIT_DONE);
        repeat (60)
            @(posedge clk_axil);
        irq_read(value);
        if ((value & (IRQ_FRAME | IRQ_COMMIT_DONE)) != 0)
            fail($sformatf("%s: event raised again after clearing (0x%x)", where, value));
        if (irq)
            fail($sformatf("%s: irq high after clearing", where));
        reg_read(REG_CTRL, value);
        if (value[1])
            fail($sformatf("%s: CTRL.COMMIT still set after the commit point", where));
    endtask

    task automatic phase_frames(input video_format_t f, input int frames, input string where);
        bit armed;
        int entry;
        for (int i = 0; i < frames; i++) begin
            armed = (i % 2 == 0);
            void'(queue_object(random_object(f.width, f.height, 0)));
            if (armed)
                program_settings((i % 4 == 0) ? settings_1x(0, 0, f.width, f.height)
                                              : scaled(2, 1, f.width / 2, f.height / 2, f.width, f.height,
                                                       'h8000, 'h8000, 0, 0));
            wait_commit();
            check_events(armed, where);

            // Two writes to one entry: a repeated first write would bring back its value
            entry = 240 + (i % 8);
            palette_write(entry, opaque_colour());
            palette_write(entry, opaque_colour());
        end
    endtask

    task automatic run_phase();
        video_format_t even;
        video_format_t odd;
        set_watchdog(200000.0);
        even = make_format(32, 6, 16, 6);
        odd  = make_format(33, 6, 16, 6);
        spu_images::colour_limit = 239;
        load_palette();
        reg_write(REG_IRQ_ENABLE, IRQ_FRAME | IRQ_COMMIT_DONE);
        start_video(even, 0);
        irq_clear(15);
        phase_frames(even, 6, "even phase");
        change_format(even, 1);
        wait_pix(8);
        irq_clear(15);
        phase_frames(even, 6, "odd phase");
        change_format(odd, 0);
        wait_pix(8);
        irq_clear(15);
        phase_frames(odd, 6, "odd line length");

        // Pixel reset released on each phase of clk_axil
        for (int p = 0; p < 2; p++) begin
            void'(queue_object(random_object(odd.width, odd.height, 0)));
            wait_commit();
            check_events(0, "before pixel reset");
            while (int'(pix_cycle % 2) != p)
                @(posedge clk_pix);
            #(0.2);
            assert_resets(1, 0, 0);
            #(20.0 * period_ns);
            release_resets(1, 0, 0);
            wait_sof();
            wait_pix(8);
            irq_clear(15);
            phase_frames(odd, 4, (p == 0) ? "after reset on even edge" : "after reset on odd edge");
        end

        // The entries written twice, shown
        void'(queue_object(colours_object(odd.width, odd.height, 240, 8)));
        program_settings(settings_1x(0, 0, odd.width, odd.height));
        wait_commit();
        end_frames();
    endtask

    // ========================================================================
    // Run 8: fabric reset in mid-object
    // ========================================================================

    // Lines 0 to 4 complete, then line 5 carried past the first 4,096 bytes
    // by runs of length 0, so that the parser holds the object in mid-line
    // while its last beat is held back
    function automatic spu_object unfinished_object();
        spu_object object;
        object = new();
        for (int y = 0; y < 5; y++) begin
            put_pixels(object, 32);
            object.end_of_line();
        end
        while (object.data.size() < 4200)
            object.put_run(random_range(1, 255), 0, 1);
        put_pixels(object, 32);
        object.end_of_line();
        return object;
    endfunction

    // Either the reset or the commit point ends the object before its last
    // beat, so OBJ_ERROR is raised whichever comes first
    task automatic fab_reset_at_commit(input int offset);
        spu_settings_t s;
        stream_item    item;
        longint        next_commit;
        int            count;
        s            = settings_1x(0, 0, 32, 6);
        s.out_height = 4;
        item            = queue_object(unfinished_object());
        item.hold_beat  = item.object.beats() - 1;
        item.hold_until = 1.0e12;
        program_settings(s);
        wait_commit();
        irq_clear(IRQ_OBJ_ERROR);
        program_disable();
        count       = commit_count;
        next_commit = commit_cycle + (format.width + format.hblank) * format.height + format.vblank;
        while (pix_cycle < next_commit + offset)
            @(posedge clk_pix);
        #(0.2);
        assert_resets(0, 0, 1);
        #(minimum_reset_ns());
        release_resets(0, 0, 1);
        while (commit_count == count)
            @(commit_event);
        wait_pix(40);
        irq_expect(IRQ_OBJ_ERROR, 0, $sformatf("fabric reset %0d cycles from a commit point", offset));
    endtask

    task automatic run_reset_fab();
        video_format_t f;
        spu_settings_t s;
        stream_item    item;
        int            positions[6];
        int            swap;
        int            value;
        longint        mark;
        set_watchdog(400000.0);
        f = make_format(128, 16, 80, 4);
        s = settings_1x(0, 0, 128, 16);
        load_palette();
        palette_write(0, opaque_colour());
        start_video(f);
        show(s, long_code_object(128, 16));

        for (int i = 0; i < 6; i++) begin
            item            = queue_object(long_code_object(128, 16));
            item.start_time = 1.0e12;
            program_settings(s);
            wait_commit();

            // Beats already written since the last fabric reset place the swaps
            swap = 256 - int'(beats_since_fab_reset % 256);
            case (i)
                0: positions[i] = 1;
                1: positions[i] = 90;
                2: positions[i] = swap - 1;
                3: positions[i] = swap;
                4: positions[i] = swap + 1;
                default: positions[i] = 400;
            endcase
            positions[i] = max_int(1, min_int(positions[i], item.object.beats() - 2));
            void'(queue_object(long_code_object(128, 16)));
            mark            = beats_accepted;
            item.start_time = $realtime;
            while (beats_accepted < mark + positions[i])
                @(beat_event);
            #(0.3);
            assert_resets(0, 0, 1);
            if (i == 1) begin
                repeat (3)
                    @(posedge clk_axil);
                status_read(value);
                if (value[2] != 1 || value[1] != 0)
                    fail($sformatf("STATUS 0x%x during a fabric reset", value));
                #(20.0);
            end
            #(20.0);
            release_resets(0, 0, 1);
            $display("INFO fabric reset after beat %0d of %0d (swap at beat %0d)", positions[i],
                     item.object.beats(), swap);
            program_settings(s);
            wait_commit();
            if (i == 1) begin
                status_read(value);
                if (value[2] != 0)
                    fail("STATUS.FAB_RESET still set after the fabric reset");
            end
        end

        // A fabric reset held across a commit point, after the last beat of
        // the frame's object: the next frame shows the first object to arrive
        // after the reset, and no object was cut. In the last step the object
        // after it already waits in the object buffers, and the reset empties
        // them.
        while (block_objects.size() > 0)
            wait_commit();
        for (int i = 0; i < 4; i++) begin
            show(s, random_object(128, 16, 0));
            irq_clear(IRQ_OBJ_ERROR);
            if (i == 3)
                wait_delivered(queue_object(random_object(128, 16, 0)));
            wait_sof();
            wait_line(f.height - 1);
            wait_pix(f.hblank + f.width - 12 - 2 * i);
            #(0.2);
            assert_resets(0, 0, 1);
            item            = queue_object(random_object(128, 16, 0));
            item.start_time = $realtime + 24.0 * period_ns;
            #(24.0 * period_ns);
            release_resets(0, 0, 1);
            void'(queue_object(random_object(128, 16, 0)));
            wait_commit();
            if (item.state != ITEM_DELIVERED)
                fail("stream: object sent after the fabric reset not accepted");
            irq_expect(0, IRQ_OBJ_ERROR, "fabric reset across a commit point");
        end
        end_frames();
        irq_expect(0, IRQ_UNDERFLOW, "fabric resets");

        // Fabric reset swept across a commit point, the object in mid-line
        for (int offset = -3; offset <= 3; offset++)
            fab_reset_at_commit(offset);
        end_frames();
    endtask

    // ========================================================================
    // Run 9: pixel reset in mid-object, between objects and during a palette write
    // ========================================================================

    // An object meant for after a pixel reset is queued once tready must be
    // low, since a beat offered before then may still be accepted
    task automatic wait_stream_ready_low();
        repeat (2)
            @(posedge clk_fab);
    endtask

    // The first commit point after a pixel reset takes the staged fields
    // with or without a commit request
    task automatic pixel_reset_recovery(input spu_settings_t s, input bit request = 1);
        if (request)
            program_settings(s);
        wait_commit();
        show(s, random_object(s.src_width, s.src_height, 0));
    endtask

    task automatic run_reset_pix();
        video_format_t f;
        spu_settings_t s;
        stream_item    item;
        int            value;
        set_watchdog(400000.0);
        f = make_format(128, 12, 80, 4);
        s = settings_1x(0, 0, 128, 12);
        spu_images::colour_limit = 229;
        load_palette();
        palette_write(0, opaque_colour());
        start_video(f);
        show(s, random_object(128, 12, 0));

        // Mid-object: the rest of the object is discarded, released at an active pixel
        item            = queue_object(long_code_object(128, 12));
        item.start_time = 1.0e12;
        program_settings(s);
        wait_commit();
        item.start_time = $realtime;
        wait_accepted(item, 200);
        #(0.3);
        assert_resets(1, 0, 0);
        repeat (4)
            @(posedge clk_axil);
        status_read(value);
        if (value[1] != 1 || value[2] != 0)
            fail($sformatf("STATUS 0x%x during a pixel reset", value));

        // A palette write during the reset waits for its end
        fork
            palette_write(230, opaque_colour());
        join_none
        void'(queue_object(random_object(128, 12, 0)));
        wait_line(2);
        wait_pix(f.hblank + 10);
        #(0.2);
        release_resets(1, 0, 0);
        wait_write_idle("palette write from the pixel reset");
        status_read(value);
        if (value[1] != 0)
            fail("STATUS.PIX_RESET still set after the pixel reset");
        pixel_reset_recovery(s);

        // Between objects: the next object is kept, without a commit request
        show(s, random_object(128, 12, 0));
        while (stream_queue.size() > 0)
            @(posedge clk_fab);
        wait_line(5);
        wait_pix(f.hblank + 40);
        #(0.2);
        assert_resets(1, 0, 0);
        wait_stream_ready_low();
        void'(queue_object(random_object(128, 12, 0)));
        #(20.0);
        release_resets(1, 0, 0);
        pixel_reset_recovery(s, 0);

        // The last beat accepted just before tready falls
        item = queue_object(random_object(128, 12, 0));
        wait_delivered(item);
        #(0.3);
        assert_resets(1, 0, 0);
        wait_stream_ready_low();
        void'(queue_object(random_object(128, 12, 0)));
        #(minimum_reset_ns());
        release_resets(1, 0, 0);
        pixel_reset_recovery(s);

        // The reset just before the last beat: that beat is discarded
        item            = queue_object(random_object(128, 12, 0));
        item.hold_beat  = item.object.beats() - 1;
        item.hold_until = 1.0e12;
        wait_accepted(item, item.object.beats() - 1);
        #(0.3);
        assert_resets(1, 0, 0);
        item.hold_until = 0;
        void'(queue_object(random_object(128, 12, 0)));
        #(20.0);
        release_resets(1, 0, 0);
        pixel_reset_recovery(s);

        // A palette write waiting for a lookup-free cycle when the reset starts
        wait_line(4);
        wait_pix(f.hblank + 2);
        fork
            palette_write(231, opaque_colour());
        join_none
        wait_pix(8);
        status_read(value);
        if (!value[3])
            note("palette write already done when the pixel reset started");
        reset_pulse(1, 0, 0, 20.0);
        wait_write_idle("palette write waiting at the pixel reset");
        void'(queue_object(random_object(128, 12, 0)));
        pixel_reset_recovery(s);

        // The entries written around the resets, shown
        show(s, colours_object(128, 12, 230, 2));
        end_frames();
    endtask

    // ========================================================================
    // Run 10: register-domain reset
    // ========================================================================

    task automatic check_reset_values(input bit skip_video_size);
        int value;
        reg_check(REG_ID);
        reg_check(REG_UNDERFLOW_POS);
        reg_check(REG_CTRL);
        reg_check(REG_IRQ_ENABLE);
        irq_expect(0, 15, "after register reset");
        if (!skip_video_size)
            reg_check(REG_VIDEO_SIZE);
        reg_check(REG_OBJ_POS);
        reg_check(REG_OBJ_SRC);
        reg_check(REG_OBJ_OUT);
        reg_check(REG_HSTEP);
        reg_check(REG_VSTEP);
        reg_check(REG_PHASE);
        reg_check(REG_CONFIG);
        for (int p = 0; p < 32; p++)
            for (int t = 0; t < 8; t++)
                reg_check(REG_COEF + 32 * p + 4 * t);
        status_read(value);
        if ((value & 32'h7) != 0)
            fail($sformatf("STATUS 0x%x after a register reset", value));
    endtask

    task automatic run_reset_axil();
        video_format_t f;
        spu_settings_t s;
        spu_settings_t wide;
        int            data;
        int            response;
        int            value;
        int            write_ticket;
        int            read_ticket;
        set_watchdog(400000.0);
        f    = make_format(128, 12, 80, 4);
        wide = settings_1x(0, 0, 128, 12);
        s    = scaled(0, 0, 64, 6, 128, 12, 'h8000, 'h8000, 'h2000, 'h6000);
        spu_images::colour_limit = 229;
        load_palette();
        palette_write(0, opaque_colour());
        start_video(f);
        feeder_width  = 128;
        feeder_height = 12;
        feeder_style  = 0;
        feeder_on     = 1;
        program_settings(wide);
        wait_commit();
        wait_commit();

        // A palette write waiting when the reset starts is cancelled
        wait_line(4);
        wait_pix(f.hblank + 2);
        fork
            palette_write(230, opaque_colour());
        join_none
        wait_pix(8);
        status_read(value);
        if (!value[3])
            note("palette write already done when the register reset started");
        reset_pulse(0, 1, 0, 20.0);
        reg_write(REG_VIDEO_SIZE, (f.height << 16) | f.width);
        check_reset_values(1);
        status_read(value);
        if (!value[4])
            fail("STATUS.ACTIVE clear after a register reset: active settings lost");
        wait_commit();
        palette_write(230, opaque_colour());
        wait_commit();

        // Reset with read data and a write response outstanding
        void'(push_read(REG_OBJ_POS, 0, 0, 80));
        while (!s_axil_rvalid)
            @(posedge clk_axil);
        wait_pix(6);
        reset_pulse(0, 1, 0, minimum_reset_ns());
        reg_check(REG_ID);
        reg_write(REG_VIDEO_SIZE, (f.height << 16) | f.width);
        void'(push_write(REG_OBJ_POS, 32'h0003_0005, 4'hF, 0, 80));
        while (!s_axil_bvalid)
            @(posedge clk_axil);
        wait_pix(6);
        reset_pulse(0, 1, 0, minimum_reset_ns());
        reg_write(REG_VIDEO_SIZE, (f.height << 16) | f.width);
        reg_check(REG_OBJ_POS);
        wait_commit();

        // Coefficients return to their reset values at once
        feeder_on = 0;
        while (block_objects.size() > 0)
            wait_commit();
        program_disable();
        wait_commit();
        load_random_coefficients();
        show(s, random_object(64, 6, 0));
        void'(queue_object(random_object(64, 6, 0)));
        void'(queue_object(random_object(64, 6, 0)));
        wait_sof();
        wait_pix(f.hblank + 5 * line_period + 40);
        reset_pulse(0, 1, 0, 20.0);
        reg_write(REG_VIDEO_SIZE, (f.height << 16) | f.width);
        wait_commit();
        wait_commit();
        for (int p = 0; p < 32; p++)
            reg_check(REG_COEF + 32 * p + 4 * ((taps - 1) / 2));
        end_frames();
        irq_expect(0, IRQ_UNDERFLOW, "register resets");

        // Reset edge swept across a write and a read whose valids are held
        // over it, from before the readies rise to the responses
        for (int d = 0; d < 10; d++) begin
            @(posedge clk_axil);
            write_ticket = push_write(REG_OBJ_POS, 32'h0009_000B, 4'hF, 0, 4);
            read_ticket  = push_read(REG_OBJ_SRC, 0, 0, 4);
            @(posedge s_axil_awvalid);
            #(0.15 + d * period_ns);
            assert_resets(0, 1, 0);
            #(minimum_reset_ns());
            release_resets(0, 1, 0);
            wait_write(write_ticket);
            wait_read(read_ticket);
            reg_write(REG_VIDEO_SIZE, (f.height << 16) | f.width);
            reg_check(REG_OBJ_POS);
            reg_check(REG_OBJ_SRC);
        end
    endtask

    // ========================================================================
    // Run 11: minimum-length resets
    // ========================================================================

    bit traffic_on;
    bit traffic_running;

    // Reads of registers that no other step writes, and palette writes to
    // entries that no object uses
    task automatic random_traffic();
        int addresses[6];
        int address;
        addresses[0] = REG_ID;
        addresses[1] = REG_CONFIG;
        addresses[2] = REG_IRQ_ENABLE;
        addresses[3] = REG_COEF;
        addresses[4] = 12'h100;
        addresses[5] = REG_PALETTE + 12'h10;
        traffic_running = 1;
        while (traffic_on) begin
            while (!rst_axil_n || !rst_pix_n || !rst_fab_n || !axil_sync2)
                @(posedge clk_axil);
            if (random_chance(40)) begin
                palette_write(random_range(200, 255), random_colour(1));
            end else begin
                address = addresses[random_range(0, 5)];
                if (address == REG_COEF)
                    address = REG_COEF + 4 * random_range(0, 255);
                reg_check(address);
            end
            repeat (random_range(0, 20))
                @(posedge clk_axil);
        end
        traffic_running = 0;
    endtask

    // Settings that the next commit point takes
    function automatic spu_settings_t next_commit_settings();
        return (commit_armed || take_after_pix_reset) ? staged_settings() : active;
    endfunction

    task automatic recover(input spu_settings_t s, input video_format_t f);
        spu_settings_t next;
        int            count;

        // A commit point that falls among the writes of the new settings
        // would take their object under the old ones. The frame up to the
        // next commit point gets its own object at once, and the new
        // settings are written after that commit point.
        count = commit_count;
        next  = next_commit_settings();
        if (block_objects.size() == 0 && next.enable && next.src_width > 0 && next.src_height > 0)
            void'(queue_object(random_object(next.src_width, next.src_height, 0)));
        reg_write(REG_VIDEO_SIZE, (f.height << 16) | f.width);
        for (int e = 0; e < 256; e++)
            if (palette_uncertain[e])
                palette_write(e, palette_alternate[e]);
        while (commit_count == count)
            @(commit_event);
        repeat (4)
            @(posedge clk_axil);

        void'(queue_object(random_object(s.src_width, s.src_height, 0)));
        program_settings(s);
        wait_commit();
        show(s, random_object(s.src_width, s.src_height, 0));
        show(s, random_object(s.src_width, s.src_height, 1));
    endtask

    function automatic spu_settings_t random_settings(video_format_t f);
        int sw;
        int sh;
        case (random_range(0, 2))
            0: return settings_1x(random_range(0, 8), random_range(0, 2), random_range(8, f.width), random_range(2, f.height));
            1: begin
                sw = random_range(4, f.width / 2);
                sh = random_range(2, f.height / 2);
                return scaled(random_range(0, 8), 0, sw, sh, 2 * sw, 2 * sh, 'h8000, 'h8000,
                              random_range(0, 'hFFFF), random_range(0, 'hFFFF));
            end
            default: begin
                sw = random_range(8, f.width);
                sh = random_range(2, f.height);
                return scaled(0, random_range(0, 2), sw, sh, f.width, f.height, random_range('h8000, 'h1_0000),
                              random_range('h8000, 'h1_0000), random_range(0, 'hFFFF), random_range(0, 'hFFFF));
            end
        endcase
    endfunction

    task automatic reset_trials(input video_format_t f);
        spu_settings_t r;
        int            domains;
        for (int trial = 0; trial < 8; trial++) begin
            domains = (trial % 4 == 3) ? 7 : (1 << random_range(0, 2));
            repeat (random_range(1, 2)) begin
                r = random_settings(f);
                show(r, random_object(r.src_width, r.src_height, random_range(0, 2)));
            end
            wait_pix(random_range(0, 500));
            $display("INFO minimum reset of %s%s%s at pixel cycle %0d", domains[0] ? "pix " : "",
                     domains[1] ? "axil " : "", domains[2] ? "fab" : "", pix_cycle);
            reset_pulse(domains[0], domains[1], domains[2], minimum_reset_ns());
            recover(random_settings(f), f);
        end
    endtask

    task automatic run_reset_min();
        video_format_t f;
        spu_settings_t s;
        stream_item    item;
        int            entry;
        longint        mark;
        string         seeds;
        int            comma;
        int            trial_seed;
        set_watchdog(500000.0);
        f = make_format(32, 6, 16, 6);
        s = settings_1x(0, 0, 32, 6);
        spu_images::colour_limit = 199;
        load_palette();
        start_video(f);
        show(s, random_object(32, 6, 0));

        // Random traffic for a random time, then one domain or all three. The
        // trials run again with the generator reseeded to each of trial_seeds.
        traffic_on = 1;
        fork
            random_traffic();
        join_none
        reset_trials(f);
        if ($value$plusargs("trial_seeds=%s", seeds)) begin
            while (seeds.len() > 0) begin
                comma = 0;
                while (comma < seeds.len() && seeds[comma] != ",")
                    comma++;
                trial_seed = seeds.substr(0, comma - 1).atoi();
                seeds      = (comma < seeds.len()) ? seeds.substr(comma + 1, seeds.len() - 1) : "";
                $display("INFO trials with seed %0d", trial_seed);
                random_seed(trial_seed);
                reset_trials(f);
            end
        end

        // Fabric reset late in a frame, so that the next commit point falls
        // where the recovery writes its settings
        for (int k = 0; k < 4; k++) begin
            show(s, random_object(32, 6, 0));
            while (pix_cycle < commit_cycle + (f.width + f.hblank) * f.height + f.vblank - 20 - 25 * k)
                @(posedge clk_pix);
            reset_pulse(0, 0, 1, minimum_reset_ns());
            recover(s, f);
        end
        traffic_on = 0;
        while (traffic_running)
            @(posedge clk_axil);
        wait_write_idle("traffic");

        // Reset swept across a stream beat crossing into clk_pix
        for (int d = 0; d < 8; d++)
            for (int which = 0; which < 2; which++) begin
                item            = queue_object(random_object(32, 6, 1));
                item.hold_beat  = item.object.beats() - 1;
                item.hold_until = 1.0e12;
                program_settings(s);
                wait_commit();
                wait_pix(100);
                mark            = beats_accepted;
                item.hold_until = $realtime;
                while (beats_accepted <= mark)
                    @(beat_event);
                #(0.2 + d * period_ns);
                if (which == 0)
                    assert_resets(0, 0, 1);
                else
                    assert_resets(1, 0, 0);
                #(minimum_reset_ns());
                release_resets(1, 0, 1);
                void'(queue_object(random_object(32, 6, 0)));
                program_settings(s);
                wait_commit();
                show(s, random_object(32, 6, 0));
            end

        // Reset swept across a palette write handshake
        program_disable();
        wait_commit();
        for (int d = 0; d < 12; d++)
            for (int which = 0; which < 2; which++) begin
                entry = 200 + 2 * d + which;
                mark  = last_write_accept_pix;
                fork
                    palette_write(entry, opaque_colour());
                join_none
                while (last_write_accept_pix == mark)
                    @(write_accept_event);
                #(0.2 + d * period_ns);
                if (which == 0) begin
                    assert_resets(1, 0, 0);
                    #(minimum_reset_ns());
                    release_resets(1, 0, 0);
                    wait_write_idle("palette write across a pixel reset");
                end else begin
                    assert_resets(0, 1, 0);
                    #(minimum_reset_ns());
                    release_resets(0, 1, 0);
                    reg_write(REG_VIDEO_SIZE, (f.height << 16) | f.width);
                    palette_write(entry, opaque_colour());
                end
                wait_pix(40);
            end

        // The entries written in the sweep, shown
        void'(queue_object(colours_object(32, 6, 200, 24)));
        program_settings(s);
        wait_commit();
        void'(queue_object(colours_object(16, 3, 200, 24)));
        program_settings(scaled(0, 0, 16, 3, 32, 6, 'h8000, 'h8000, 0, 0));
        wait_commit();
        end_frames();
    endtask

    // ========================================================================
    // Run 12: register access rules and events
    // ========================================================================

    int  irq_high_cycles;
    bit  irq_watch;

    always @(posedge clk_axil)
        if (irq_watch && irq)
            irq_high_cycles++;

    task automatic check_all_registers();
        reg_check(REG_CTRL);
        reg_check(REG_IRQ_ENABLE);
        reg_check(REG_VIDEO_SIZE);
        reg_check(REG_OBJ_POS);
        reg_check(REG_OBJ_SRC);
        reg_check(REG_OBJ_OUT);
        reg_check(REG_HSTEP);
        reg_check(REG_VSTEP);
        reg_check(REG_PHASE);
        reg_check(REG_COEF + 32 * 5 + 4);
    endtask

    // Write and read presented together; the read returns the value from before
    task automatic read_before_write(input int address, input int data);
        int     old_value;
        int     mask;
        int     value;
        int     write_ticket;
        int     read_ticket;
        longint write_edge;
        longint read_edge;
        expected_read(address, old_value, mask);
        write_ticket = push_write(address, data);
        read_ticket  = push_read(address);
        wait_write(write_ticket);
        wait_read(read_ticket);
        value = read_value[read_ticket];
        write_edge = last_write_accept;
        read_edge  = last_read_accept;
        if (read_edge <= write_edge && (value & mask) != (old_value & mask))
            fail($sformatf("read of 0x%03x with a write in the same cycle gave 0x%08x, old value 0x%08x",
                           address, value, old_value));
        if (read_edge > write_edge)
            note($sformatf("read of 0x%03x accepted after the write", address));
    endtask

    // A read of one coefficient offered up to two cycles before or after a
    // write to another returns its own value
    task automatic coefficient_pair(input int write_address, input int read_address, input int write_value,
                                    input int lead);
        int write_ticket;
        int read_ticket;
        int expected;
        int mask;
        int value;
        expected_read(read_address, expected, mask);
        if (lead < 0) begin
            write_ticket = push_write(write_address, write_value);
            repeat (-lead)
                @(posedge clk_axil);
            read_ticket = push_read(read_address);
        end else begin
            read_ticket = push_read(read_address);
            repeat (lead)
                @(posedge clk_axil);
            write_ticket = push_write(write_address, write_value);
        end
        wait_write(write_ticket);
        wait_read(read_ticket);
        value = read_value[read_ticket];
        if ((value & mask) != (expected & mask))
            fail($sformatf("read of coefficient 0x%03x beside a write to 0x%03x (lead %0d) gave 0x%08x, expected 0x%08x",
                           read_address, write_address, lead, value, expected));
        reg_check(write_address);
    endtask

    task automatic coefficient_pairs();
        int first;
        int second;
        for (int lead = -2; lead <= 2; lead++) begin
            first  = REG_COEF + 32 * random_range(0, 31) + 4 * random_range(0, taps - 1);
            second = REG_COEF + 32 * random_range(0, 31) + 4 * random_range(0, taps - 1);
            if (second == first)
                second = (first == REG_COEF) ? REG_COEF + 32 : REG_COEF;
            reg_write(first, 32'h155 + 4 * lead);
            reg_write(second, 32'h2AA - 4 * lead);
            coefficient_pair(first, second, 32'h0C3 + lead, lead);
            coefficient_pair(second, first, 32'h33C - lead, lead);
        end
    endtask

    // Clearing write swept across the arrival of one event
    task automatic event_sweep(input int bit_mask, input int first, input int last, input video_format_t f);
        int     value;
        int     period;
        longint next;
        period = (f.width + f.hblank) * f.height + f.vblank;
        reg_write(REG_IRQ_ENABLE, bit_mask);
        for (int d = first; d <= last; d++) begin
            wait_commit();
            irq_clear(15);
            if (bit_mask == IRQ_COMMIT_DONE)
                reg_write(REG_CTRL, 2);
            next = commit_cycle + period;
            while (pix_cycle < next + 2 * d - 2)
                @(posedge clk_pix);
            irq_high_cycles = 0;
            irq_watch       = 1;
            reg_write(REG_IRQ_STATUS, bit_mask);
            repeat (40)
                @(posedge clk_axil);
            irq_watch = 0;
            irq_read(value);
            if ((value & bit_mask) == 0 && irq_high_cycles == 0)
                fail($sformatf("event 0x%x lost to a clearing write %0d cycles from the commit point", bit_mask, d));
        end
        irq_clear(15);
        reg_write(REG_IRQ_ENABLE, 0);
    endtask

    task automatic run_registers();
        video_format_t f;
        spu_settings_t s;
        int            value;
        int            response;
        int            addresses[10];
        int            strobes[7];
        int            unmapped[11];
        set_watchdog(300000.0);
        f = make_format(32, 6, 16, 6);

        // Reset values
        irq_expect(0, 15, "reset");
        status_read(value);
        if (value != 0)
            fail($sformatf("STATUS 0x%x after reset", value));
        reg_read(REG_DECODE_MAX, value);
        if (value != 0)
            fail($sformatf("DECODE_MAX 0x%x after reset", value));
        check_reset_values(0);
        for (int i = 0; i < 8; i++)
            reg_check(REG_PALETTE + 4 * random_range(0, 255));

        // Fields of every read-write register
        addresses[0] = REG_CTRL;
        addresses[1] = REG_IRQ_ENABLE;
        addresses[2] = REG_OBJ_POS;
        addresses[3] = REG_OBJ_SRC;
        addresses[4] = REG_OBJ_OUT;
        addresses[5] = REG_HSTEP;
        addresses[6] = REG_VSTEP;
        addresses[7] = REG_PHASE;
        addresses[8] = REG_VIDEO_SIZE;
        addresses[9] = REG_COEF;
        for (int i = 0; i < 10; i++)
            repeat (3) begin
                value = random_next();
                if (addresses[i] == REG_CTRL)
                    value = value & ~32'h2;
                if (addresses[i] == REG_VIDEO_SIZE)
                    value = value | 32'h0001_0001;
                if (addresses[i] == REG_COEF)
                    addresses[i] = REG_COEF + 4 * random_range(0, 255);
                reg_write(addresses[i], value);
                reg_check(addresses[i]);
                if (addresses[i] >= REG_COEF)
                    addresses[i] = REG_COEF;
            end
        for (int p = 0; p < 32; p++)
            for (int t = 0; t < 8; t++)
                reg_write(REG_COEF + 32 * p + 4 * t, random_next());
        for (int p = 0; p < 32; p++)
            for (int t = 0; t < 8; t++)
                reg_check(REG_COEF + 32 * p + 4 * t);

        // Byte strobes
        strobes = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0101, 4'b1010, 4'b0000};
        for (int i = 0; i < 7; i++) begin
            reg_write(REG_OBJ_POS, random_next(), strobes[i]);
            reg_check(REG_OBJ_POS);
            reg_write(REG_PHASE, random_next(), strobes[i]);
            reg_check(REG_PHASE);
            reg_write(REG_HSTEP, random_next(), strobes[i]);
            reg_check(REG_HSTEP);
            reg_write(REG_COEF + 4, random_next(), strobes[i]);
            reg_check(REG_COEF + 4);
            reg_write(REG_IRQ_ENABLE, random_next(), strobes[i]);
            reg_check(REG_IRQ_ENABLE);
        end
        reg_write(REG_IRQ_ENABLE, 0);

        // Address bits 1:0 are ignored
        reg_write(REG_OBJ_POS | 3, 32'h0123_0456);
        reg_check(REG_OBJ_POS | 2);
        reg_write(REG_OBJ_SRC | 1, 32'h0321_0654);
        reg_check(REG_OBJ_SRC | 3);

        // Read-only registers ignore writes
        reg_write(REG_ID, 32'hFFFF_FFFF);
        reg_write(REG_CONFIG, 0);
        reg_write(REG_STATUS, 32'hFFFF_FFFF);
        reg_write(REG_UNDERFLOW_POS, 32'hFFFF_FFFF);
        reg_check(REG_ID);
        reg_check(REG_CONFIG);
        reg_check(REG_UNDERFLOW_POS);
        status_read(value);
        if (value != 0)
            fail($sformatf("STATUS 0x%x after a write to it", value));

        // Unmapped addresses read zero and writes change nothing
        unmapped = '{12'h03C, 12'h040, 12'h044, 12'h100, 12'h1FC, 12'h600, 12'h618, 12'h7FC, 12'hC00,
                     12'hC18, 12'hFFC};
        for (int i = 0; i < 11; i++) begin
            reg_write(unmapped[i], random_next());
            reg_check(unmapped[i]);
        end
        check_all_registers();
        for (int i = 0; i < 4; i++)
            reg_check(REG_PALETTE + 4 * random_range(0, 255));

        // Read and write of one register in one cycle
        read_before_write(REG_OBJ_SRC, random_next());
        read_before_write(REG_PHASE, random_next());
        read_before_write(REG_IRQ_ENABLE, random_next());
        read_before_write(REG_COEF + 32 * 3, random_next());
        read_before_write(REG_CTRL, 0);
        reg_write(REG_IRQ_ENABLE, 0);

        // Read of one coefficient with a write to another
        coefficient_pairs();

        // Address and data offered in different cycles, slow ready
        response = push_write(REG_OBJ_OUT, 32'h0004_0020, 4'hF, 3, 0);
        wait_write(response);
        reg_check(REG_OBJ_OUT);
        response = push_write(REG_OBJ_OUT, 32'h0006_0010, 4'hF, -4, 5);
        wait_write(response);
        reg_check(REG_OBJ_OUT);
        response = push_read(REG_OBJ_OUT, 1, 0, 7);
        wait_read(response);
        for (int i = 0; i < 8; i++) begin
            reg_write(REG_OBJ_POS, random_next());
            reg_check(REG_OBJ_POS);
        end

        // Events with video: W1C, W1S, irq and STATUS
        load_palette();
        s = settings_1x(0, 0, 32, 6);
        start_video(f);
        void'(queue_object(random_object(32, 6, 0)));
        reg_write(REG_CTRL, 1);
        program_settings(s);
        reg_read(REG_CTRL, value);
        if (value != 3)
            fail($sformatf("CTRL 0x%x with a commit requested", value));
        status_read(value);
        if (!value[0])
            fail("STATUS.COMMIT clear with a commit requested");
        reg_write(REG_CTRL, 1);
        reg_read(REG_CTRL, value);
        if (value != 3)
            fail($sformatf("writing 0 to CTRL.COMMIT changed it: CTRL 0x%x", value));
        wait_commit();
        wait_pix(100);
        status_read(value);
        if (value[0] || !value[4])
            fail($sformatf("STATUS 0x%x after the commit point", value));
        irq_read(value);
        if ((value & 3) != 3)
            fail($sformatf("IRQ_STATUS 0x%x after a commit", value));
        if (irq)
            fail("irq high with every enable clear");
        reg_write(REG_IRQ_STATUS, 0);
        irq_expect(3, 0, "write of 0 to IRQ_STATUS");
        reg_write(REG_IRQ_STATUS, 15, 4'b0010);
        irq_expect(3, 0, "IRQ_STATUS write without byte 0");
        reg_write(REG_IRQ_ENABLE, IRQ_COMMIT_DONE);
        repeat (3)
            @(posedge clk_axil);
        if (!irq)
            fail("irq low with COMMIT_DONE set and enabled");
        reg_write(REG_IRQ_STATUS, IRQ_FRAME);
        irq_expect(IRQ_COMMIT_DONE, IRQ_FRAME, "W1C of FRAME");
        repeat (3)
            @(posedge clk_axil);
        if (!irq)
            fail("irq low with COMMIT_DONE still set");
        reg_write(REG_IRQ_ENABLE, IRQ_FRAME | IRQ_UNDERFLOW);
        repeat (3)
            @(posedge clk_axil);
        if (irq)
            fail("irq high with no enabled bit set");
        reg_write(REG_IRQ_STATUS, IRQ_COMMIT_DONE);
        reg_write(REG_IRQ_ENABLE, 0);

        // A malformed object raises OBJ_ERROR and irq
        void'(queue_object(random_object(32, 6, 0)));
        wait_commit();
        begin
            spu_object bad;
            bad = new();
            for (int y = 0; y < 6; y++) begin
                put_pixels(bad, (y == 1) ? 40 : 32);
                bad.end_of_line();
            end
            reg_write(REG_IRQ_ENABLE, IRQ_OBJ_ERROR);
            void'(queue_object(bad));
            wait_commit();
            program_disable();
            wait_commit();
            wait_pix(200);
            if (!irq)
                fail("irq low after a malformed object with OBJ_ERROR enabled");
            irq_expect(IRQ_OBJ_ERROR, 0, "line cut at the width");
            irq_clear(IRQ_OBJ_ERROR);
            reg_write(REG_IRQ_ENABLE, 0);
        end

        // DECODE_MAX: any write clears it
        reg_read(REG_DECODE_MAX, value);
        if (value == 0)
            fail("DECODE_MAX zero after decoded lines");
        reg_write(REG_DECODE_MAX, 32'h1234, 4'b0001);
        reg_read(REG_DECODE_MAX, value);
        if (value != 0)
            fail($sformatf("DECODE_MAX %0d after a write", value));
        wait_commit();
        status_read(value);
        if (value[4])
            fail("STATUS.ACTIVE set with the object disabled");

        // Clearing writes against FRAME and COMMIT_DONE events
        event_sweep(IRQ_FRAME, -6, 12, f);
        event_sweep(IRQ_COMMIT_DONE, -2, 8, f);
    endtask
