// ============================================================================
// spu_tb_underflow.svh  Underflow position register run
// ============================================================================

    // ========================================================================
    // Run 13: UNDERFLOW_POS
    // ========================================================================

    localparam int UNDERFLOW_VALID = 32'h8000_0000;
    localparam int SWEEP_STEPS     = 10;
    localparam int NO_EVENT        = -1000;
    localparam int RESET_STEPS     = 12;

    // Read value after a number of events since the last clear
    function automatic int underflow_pos(int line, int count);
        if (count == 0)
            return 0;
        return UNDERFLOW_VALID | (min_int(count, 4095) << 16) | (line & 32'hFFF);
    endfunction

    function automatic string underflow_text(int value);
        return $sformatf("LINE %0d COUNT %0d VALID %0d", value & 32'hFFF, (value >> 16) & 32'hFFF,
                         (value >> 31) & 1);
    endfunction

    // Shadow for the common register checks: zero while no window line has
    // shown video alone since UNDERFLOW was cleared, otherwise not judged
    function automatic void underflow_pos_expected(output int value, output int mask);
        value = 0;
        mask  = (underflow_lines == underflow_mark) ? 32'hFFFF_FFFF : 0;
    endfunction

    // clk_axil edge n falls on clk_pix edge 2n - 1
    function automatic longint axil_edge_of(longint pix);
        return (pix + 1) / 2;
    endfunction

    function automatic longint min_long(longint a, longint b);
        return (a < b) ? a : b;
    endfunction

    function automatic int frame_length(video_format_t f);
        return f.height * (f.width + f.hblank) + f.vblank;
    endfunction

    stream_item held_item;
    stream_item upcoming_item;
    longint     window_pixel[2];
    int         frame_commits;
    int         frame_lines;
    int         event_low[2];
    int         event_high[2];

    // An object whose last beat waits until it is released, so every window
    // line of its frame underflows. Entries 1 to 4 are opaque, so each such
    // line differs from its video.
    function automatic stream_item queue_held(int width, int height);
        stream_item item;
        item            = queue_object(colours_object(width, height, 1, 4));
        item.hold_beat  = item.object.beats() - 1;
        item.hold_until = 1.0e12;
        if (item.hold_beat < 1)
            fail("bench: held object has a single beat");
        return item;
    endfunction

    task automatic underflow_read(input string where, input int expected);
        int value;
        reg_read(REG_UNDERFLOW_POS, value);
        if (value != expected)
            fail($sformatf("%s: UNDERFLOW_POS reads %s, expected %s", where, underflow_text(value),
                           underflow_text(expected)));
    endtask

    // ========================================================================
    // Accesses on a chosen clk_axil edge
    // ========================================================================

    // The slave takes a request a fixed number of edges after it is
    // queued on an idle port. The run measures that number for each
    // channel and queues each timed request that many edges early.
    int read_latency;
    int write_latency;

    task automatic measure_latency();
        longint start;
        int     ticket;
        @(posedge clk_axil);
        start  = axil_cycle;
        ticket = push_read(REG_ID);
        wait_read(ticket);
        read_latency = int'(last_read_accept - start);
        @(posedge clk_axil);
        start  = axil_cycle;
        ticket = push_write(REG_IRQ_STATUS, 0);
        wait_write(ticket);
        write_latency = int'(last_write_accept - start);
        $display("INFO an idle port accepts a read %0d and a write %0d clk_axil edges after it is queued",
                 read_latency, write_latency);
    endtask

    task automatic wait_axil_edge(input longint edge_number);
        if (axil_cycle >= edge_number)
            fail($sformatf("bench: access for clk_axil edge %0d queued at edge %0d", edge_number, axil_cycle));
        while (axil_cycle < edge_number)
            @(posedge clk_axil);
    endtask

    task automatic timed_read(input int address, input longint target, output int value);
        int ticket;
        wait_axil_edge(target - read_latency);
        ticket = push_read(address);
        wait_read(ticket);
        value = read_value[ticket];
        if (last_read_accept != target)
            fail($sformatf("bench: read of 0x%03x accepted on edge %0d, not %0d", address, last_read_accept,
                           target));
    endtask

    // A write accepted on the target edge and a read of UNDERFLOW_POS on
    // the next one
    task automatic timed_clear(input longint target, output int value);
        longint write_edge;
        longint read_edge;
        int     write_ticket;
        int     read_ticket;
        write_edge = target - write_latency;
        read_edge  = target + 1 - read_latency;
        wait_axil_edge(min_long(write_edge, read_edge));
        if (write_edge <= read_edge)
            write_ticket = push_write(REG_IRQ_STATUS, IRQ_UNDERFLOW);
        else
            read_ticket = push_read(REG_UNDERFLOW_POS);
        while (axil_cycle < max_long(write_edge, read_edge))
            @(posedge clk_axil);
        if (write_edge <= read_edge)
            read_ticket = push_read(REG_UNDERFLOW_POS);
        else
            write_ticket = push_write(REG_IRQ_STATUS, IRQ_UNDERFLOW);
        wait_write(write_ticket);
        wait_read(read_ticket);
        value = read_value[read_ticket];
        if (last_write_accept != target || last_read_accept != target + 1)
            fail($sformatf("bench: clearing write on edge %0d and read on %0d, planned %0d and %0d",
                           last_write_accept, last_read_accept, target, target + 1));
    endtask

    // Back-to-back reads of IRQ_STATUS until UNDERFLOW is seen. The event
    // falls between the offsets returned, from the reference edge: at or
    // after the last read that missed it and before the first that saw it.
    task automatic poll_underflow(input longint reference, input longint until_pix, output int low,
                                  output int high);
        int     value;
        longint last_clear;
        low        = NO_EVENT;
        high       = NO_EVENT;
        last_clear = -1;
        while (pix_cycle < until_pix) begin
            irq_read(value);
            if ((value & IRQ_UNDERFLOW) != 0) begin
                if (last_clear < 0) begin
                    fail("bench: UNDERFLOW already set when the poll started");
                end else begin
                    low  = int'(last_clear - reference);
                    high = int'(last_read_accept - 1 - reference);
                end
                return;
            end
            last_clear = last_read_accept;
        end
        fail("poll: no underflow event on IRQ_STATUS");
    endtask

    // ========================================================================
    // Frames of the small format
    // ========================================================================

    // Starts at a commit point. Clears UNDERFLOW in the vertical blanking
    // and returns at the frame's first pixel.
    task automatic held_frame_begin(input video_format_t f, input spu_settings_t s, input bit queue_next);
        frame_commits      = commit_count;
        frame_lines        = underflow_lines;
        next_lenient_until = pix_cycle + 2 * frame_length(f);
        upcoming_item      = queue_next ? queue_held(s.src_width, s.src_height) : null;
        irq_clear(IRQ_UNDERFLOW);
        underflow_read("after a clearing write", 0);
        wait_sof();
        window_pixel[0] = sof_cycle + s.y0 * line_period + s.x0;
        window_pixel[1] = window_pixel[0] + line_period;
    endtask

    // Releases the held beat once both window lines have passed, and
    // returns after the commit point that ends the frame
    task automatic held_frame_end(input int lines, input string where);
        longint settled;
        settled = axil_edge_of(window_pixel[1]) + max_int(event_high[0], event_high[1]) + 6;
        while (axil_cycle < settled)
            @(posedge clk_axil);
        if (held_item != null)
            held_item.hold_until = $realtime;
        held_item = upcoming_item;
        if (underflow_lines - frame_lines != lines)
            fail($sformatf("%s: %0d window lines showed video alone, expected %0d", where,
                           underflow_lines - frame_lines, lines));
        while (commit_count <= frame_commits)
            @(commit_event);
        repeat (4)
            @(posedge clk_axil);
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    function automatic string domain_name(int domain);
        return (domain == 0) ? "pixel" : ((domain == 1) ? "register" : "fabric");
    endfunction

    // One domain's reset at the minimum length, then a read offered in the
    // first clk_axil cycle after that reset ends
    task automatic read_after_reset(input int domain, input int address, output int value);
        int     ticket;
        longint ended;
        string  name;
        name = domain_name(domain);
        reset_pulse(domain == 0, domain == 1, domain == 2, minimum_reset_ns());
        case (domain)
            0:       @(posedge pix_sync2);
            1:       @(posedge axil_sync2);
            default: @(posedge fab_sync2);
        endcase
        ended  = axil_cycle;
        ticket = push_read(address);
        @(posedge s_axil_arvalid);
        if (axil_cycle != ended)
            fail($sformatf("bench: read after a %s reset offered %0d cycles late", name, axil_cycle - ended));
        wait_read(ticket);
        value = read_value[ticket];
        if (last_read_accept - ended != read_latency)
            fail($sformatf("read of 0x%03x after a %s reset accepted %0d edges after it was offered, %0d on an idle port",
                           address, name, last_read_accept - ended, read_latency));
        $display("INFO read of 0x%03x offered in the first clk_axil cycle after a %s reset: 0x%08x", address,
                 name, value);
    endtask

    task automatic id_after_reset(input int domain);
        int value;
        read_after_reset(domain, REG_ID, value);
        if (value != ID_VALUE)
            fail($sformatf("ID reads 0x%08x in the first cycle after a %s reset", value, domain_name(domain)));
    endtask

    task automatic position_after_reset(input int domain, input int expected);
        int value;
        read_after_reset(domain, REG_UNDERFLOW_POS, value);
        if (value != expected)
            fail($sformatf("UNDERFLOW_POS reads %s in the first cycle after a %s reset, expected %s",
                           underflow_text(value), domain_name(domain), underflow_text(expected)));
    endtask

    // ========================================================================
    // Tall frames for the count
    // ========================================================================

    // Every window line of a frame of 4,095 lines underflows. The next
    // frame's settings are written at its start, and the held beat is
    // released after its window.
    task automatic tall_frame(input video_format_t f, input spu_settings_t s, input spu_settings_t next,
                              input bit last, input bit clear, input int expected, input string where);
        longint last_pixel;
        longint settled;
        frame_lines = underflow_lines;
        wait_sof();
        frame_commits = commit_count;

        // A frame whose commit point fell on vid_in_sof is only lenient for
        // its first lines, and this one underflows to its window's end
        if (current_frame != null)
            current_frame.lenient_until = max_long(current_frame.lenient_until, pix_cycle + frame_length(f));
        if (last) begin
            upcoming_item = null;
            program_disable();
        end else begin
            upcoming_item = queue_held(next.src_width, next.src_height);
            program_settings(next);
        end
        last_pixel = sof_cycle + (s.y0 + s.out_height - 1) * line_period + s.x0;
        wait_line(s.y0 + s.out_height);
        held_item.hold_until = $realtime;
        settled = axil_edge_of(last_pixel) + max_int(event_high[0], event_high[1]) + 6;
        while (axil_cycle < settled)
            @(posedge clk_axil);
        underflow_read(where, expected);
        irq_expect(IRQ_UNDERFLOW, 0, where);
        if (underflow_lines - frame_lines != s.out_height)
            fail($sformatf("%s: %0d window lines showed video alone, expected %0d", where,
                           underflow_lines - frame_lines, s.out_height));
        if (clear) begin
            irq_clear(IRQ_UNDERFLOW);
            underflow_read({where, ", cleared"}, 0);
        end
        while (commit_count <= frame_commits)
            @(commit_event);
        repeat (4)
            @(posedge clk_axil);
        next_lenient_until = pix_cycle + 2 * frame_length(f);
        held_item          = upcoming_item;
    endtask

    // ========================================================================
    // Run
    // ========================================================================

    task automatic run_underflow_pos();
        video_format_t f;
        video_format_t tall;
        spu_settings_t s;
        spu_settings_t t1;
        spu_settings_t t2;
        spu_settings_t t3;
        int            value;
        int            target;
        int            parity;
        int            seen_status[SWEEP_STEPS];
        int            seen_position[SWEEP_STEPS];
        int            after_clear[SWEEP_STEPS];
        int            final_position[SWEEP_STEPS];
        int            final_status[SWEEP_STEPS];
        int            first_status;
        int            first_position;
        int            last_kept;
        int            kept_value;
        bit            ordered;
        set_watchdog(600000.0);
        held_item     = null;
        upcoming_item = null;
        event_low     = '{0, 0};
        event_high    = '{0, 0};
        read_latency  = 0;
        write_latency = 0;
        frame_commits = 0;
        frame_lines   = 0;
        f = make_format(16, 4, 112, 2);
        s = scaled(4, 1, 16, 2, 8, 2, 'h1_0000, 'h1_0000, 0, 0);
        for (int i = 1; i <= 4; i++)
            palette_write(i, opaque_colour());
        underflow_read("reset", 0);
        measure_latency();
        held_item = queue_held(16, 2);
        program_settings(s);
        start_video(f);
        wait_commit();

        // Calibration: where the two events fall on IRQ_STATUS, with a clear
        // between them
        held_frame_begin(f, s, 1);
        parity = int'(window_pixel[0] % 2);
        poll_underflow(axil_edge_of(window_pixel[0]), window_pixel[1], event_low[0], event_high[0]);
        irq_clear(IRQ_UNDERFLOW);
        poll_underflow(axil_edge_of(window_pixel[1]), window_pixel[1] + line_period, event_low[1], event_high[1]);
        for (int k = 0; k < 2; k++) begin
            if (event_low[k] == NO_EVENT) begin
                event_low[k]  = 4;
                event_high[k] = 4;
            end
            if (event_high[k] - event_low[k] > 4)
                fail("bench: the poll is too coarse for the sweeps");
            $display("INFO event of window line %0d at offset %0d to %0d from its first pixel", k, event_low[k],
                     event_high[k]);
        end
        held_frame_end(2, "calibration");
        underflow_read("second line after a clear", underflow_pos(s.y0 + 1, 1));

        // Reads of IRQ_STATUS in single steps over the first line's event
        for (int i = 0; i < SWEEP_STEPS; i++) begin
            held_frame_begin(f, s, 1);
            if (int'(window_pixel[0] % 2) != parity)
                fail("bench: frames of the sweep start on different clk_axil phases");
            target = int'(axil_edge_of(window_pixel[0])) + event_low[0] - 3 + i;
            timed_read(REG_IRQ_STATUS, target, value);
            seen_status[i] = ((value & IRQ_UNDERFLOW) != 0);
            held_frame_end(2, "status sweep");
            underflow_read("two window lines", underflow_pos(s.y0, 2));
        end

        // Reads of UNDERFLOW_POS over the first line's event, and the clearing
        // write over the second line's event with a read on the next edge
        for (int i = 0; i < SWEEP_STEPS; i++) begin
            held_frame_begin(f, s, 1);
            if (int'(window_pixel[0] % 2) != parity)
                fail("bench: frames of the sweep start on different clk_axil phases");
            target = int'(axil_edge_of(window_pixel[0])) + event_low[0] - 3 + i;
            timed_read(REG_UNDERFLOW_POS, target, value);
            seen_position[i] = (value != 0);
            if (value != 0 && value != underflow_pos(s.y0, 1))
                fail($sformatf("UNDERFLOW_POS reads %s during the first window line", underflow_text(value)));
            target = int'(axil_edge_of(window_pixel[1])) + event_low[1] - 4 + i;
            timed_clear(target, after_clear[i]);
            held_frame_end(2, "clear sweep");
            reg_read(REG_UNDERFLOW_POS, final_position[i]);
            irq_read(final_status[i]);
            $display("INFO clearing write at offset %0d: next cycle %s, then %s, UNDERFLOW %0d",
                     event_low[1] - 4 + i, underflow_text(after_clear[i]), underflow_text(final_position[i]),
                     (final_status[i] >> 2) & 1);
        end

        // Both registers change in one cycle
        first_status   = NO_EVENT;
        first_position = NO_EVENT;
        ordered        = 1;
        for (int i = 0; i < SWEEP_STEPS; i++) begin
            if (i > 0 && (seen_status[i] < seen_status[i - 1] || seen_position[i] < seen_position[i - 1]))
                ordered = 0;
            if (seen_status[i] && first_status == NO_EVENT)
                first_status = event_low[0] - 3 + i;
            if (seen_position[i] && first_position == NO_EVENT)
                first_position = event_low[0] - 3 + i;
        end
        $display("INFO first read after the event: IRQ_STATUS at offset %0d, UNDERFLOW_POS at offset %0d",
                 first_status, first_position);
        if (!ordered)
            fail("bench: reads over the event do not change once");
        if (first_status == NO_EVENT || first_status == event_low[0] - 3)
            fail("bench: the status sweep does not cover the event");
        if (first_position != first_status)
            fail($sformatf("UNDERFLOW_POS changes at offset %0d, IRQ_STATUS.UNDERFLOW at offset %0d", first_position,
                           first_status));

        // Outcome of each clearing write. An event before the write leaves
        // zero and UNDERFLOW clear; an event in its cycle or later leaves the
        // second line with COUNT 1. The last step to keep the line is the
        // one whose write met the event, and only there does the read on
        // the next edge already find the line.
        kept_value = underflow_pos(s.y0 + 1, 1);
        last_kept  = -1;
        ordered    = 1;
        for (int i = 0; i < SWEEP_STEPS; i++) begin
            if (final_position[i] == kept_value && (final_status[i] & IRQ_UNDERFLOW) != 0) begin
                if (last_kept != i - 1)
                    ordered = 0;
                last_kept = i;
            end else if (final_position[i] != 0 || (final_status[i] & IRQ_UNDERFLOW) != 0) begin
                fail($sformatf("clearing write at offset %0d: UNDERFLOW_POS %s with UNDERFLOW %0d, neither outcome",
                               event_low[1] - 4 + i, underflow_text(final_position[i]),
                               (final_status[i] >> 2) & 1));
                ordered = 0;
            end
        end
        if (!ordered)
            fail("clearing writes: outcomes do not change once over the sweep");
        if (last_kept < 0 || last_kept == SWEEP_STEPS - 1)
            fail($sformatf("clearing writes: the sweep does not cross the event (last kept step %0d)", last_kept));
        for (int i = 0; i < SWEEP_STEPS; i++)
            if (i == last_kept && after_clear[i] != kept_value)
                fail($sformatf("clearing write at offset %0d met the event and lost it: next cycle %s",
                               event_low[1] - 4 + i, underflow_text(after_clear[i])));
            else if (i != last_kept && after_clear[i] != 0)
                fail($sformatf("clearing write at offset %0d: next cycle %s, expected zero", event_low[1] - 4 + i,
                               underflow_text(after_clear[i])));
        if (last_kept >= 0)
            $display("INFO clearing write met the event at offset %0d", event_low[1] - 4 + last_kept);

        // Pixel reset between the two window lines: the first counts, and
        // nothing is counted during the reset or after it
        held_frame_begin(f, s, 0);
        reg_write(REG_CTRL, 2);
        while (axil_cycle < axil_edge_of(window_pixel[0]) + event_high[0] + 3)
            @(posedge clk_axil);
        if (pix_cycle + 16 > window_pixel[1])
            fail("bench: the first event comes too late for a reset before the second line");
        position_after_reset(0, underflow_pos(s.y0, 1));
        held_item.hold_until = $realtime;
        held_item = null;
        wait_commit();
        if (underflow_lines - frame_lines != 1)
            fail($sformatf("pixel reset: %0d window lines showed video alone, expected 1",
                           underflow_lines - frame_lines));
        underflow_read("frame after a pixel reset", underflow_pos(s.y0, 1));
        id_after_reset(0);
        underflow_read("second pixel reset", underflow_pos(s.y0, 1));

        // Fabric reset with an object in progress
        held_item = queue_held(16, 2);
        wait_accepted(held_item, held_item.hold_beat);
        wait_pix(20);
        position_after_reset(2, underflow_pos(s.y0, 1));
        held_item = null;
        id_after_reset(2);
        wait_commit();
        underflow_read("frame after fabric resets", underflow_pos(s.y0, 1));

        // Register resets clear it
        position_after_reset(1, 0);
        reg_write(REG_VIDEO_SIZE, (f.height << 16) | f.width);
        irq_expect(0, IRQ_UNDERFLOW, "register reset");
        id_after_reset(1);
        reg_write(REG_VIDEO_SIZE, (f.height << 16) | f.width);
        wait_commit();
        underflow_read("frame after register resets", 0);

        // Frames of 4,095 lines of 8 pixels: LINE takes 0xAAA, then 0x555
        // after a clear, and COUNT saturates over 6,817 lines
        tall = make_format(8, 4095, 8, 2);
        t1   = scaled(2, 'hAAA, 16, 2, 4, 4091 - 'hAAA, 'h1_0000, 'h1_0000, 0, 0);
        t2   = scaled(2, 'h555, 16, 2, 4, 4091 - 'h555, 'h1_0000, 'h1_0000, 0, 0);
        t3   = scaled(2, 0, 16, 2, 4, 4091, 'h1_0000, 'h1_0000, 0, 0);
        video_stop();
        reg_write(REG_VIDEO_SIZE, (tall.height << 16) | tall.width);
        held_item = queue_held(16, 2);
        program_settings(t1);

        // One line first, so the commit point falls on the next vid_in_sof
        short_frame_lines = 1;
        video_start(tall);
        wait_sof();
        tall_frame(tall, t1, t2, 0, 1, underflow_pos(t1.y0, t1.out_height), "first tall frame");
        tall_frame(tall, t2, t3, 0, 0, underflow_pos(t2.y0, t2.out_height), "second tall frame");
        tall_frame(tall, t3, t3, 1, 0, underflow_pos(t2.y0, t2.out_height + t3.out_height), "third tall frame");
    endtask

    // ========================================================================
    // Run 21: UNDERFLOW_POS across a pixel reset
    // ========================================================================

    // No object reaches the block, so every window line underflows from its
    // first pixel. UNDERFLOW is cleared between output lines 1 and 2, and
    // rst_pix_n falls 3.2 to 6.8 clk_pix cycles after the edge that samples
    // line 2's first window pixel, with that edge on either clk_axil phase.
    // An underflow sampled 5 or more cycles before the reset is counted with
    // its own line, and one sampled fewer than 5 cycles before may be lost.
    task automatic run_underflow_reset();
        video_format_t f;
        spu_settings_t s;
        stream_item    item;
        stream_item    held;
        longint        first_pixel;
        real           offset;
        int            value;
        string         where;
        string         phase;
        string         expected_text;
        set_watchdog(60000.0);
        f    = make_format(32, 6, 40, 2);
        s    = settings_1x(4, 1, 16, 4);
        held = null;
        for (int i = 1; i <= 4; i++)
            palette_write(i, opaque_colour());
        program_settings(s);
        for (int parity = 0; parity < 2; parity++) begin
            video_stop();
            start_video(f, parity);
            for (int i = 0; i < RESET_STEPS; i++) begin
                item = queue_object(colours_object(16, 4, 1, 4));
                if (held == null) begin
                    held            = item;
                    held.start_time = 1.0e12;
                end
                wait_commit();
                next_lenient_until = pix_cycle + 2 * frame_length(f);
                wait_sof();
                first_pixel = sof_cycle + s.y0 * line_period + s.x0;
                while (pix_cycle < first_pixel + 20)
                    @(posedge clk_pix);
                irq_clear(IRQ_UNDERFLOW);
                while (pix_cycle < first_pixel + line_period)
                    @(posedge clk_pix);
                if (pix_cycle != first_pixel + line_period)
                    fail("bench: clearing write ends after line 2's first window pixel");

                // Pixel reset alone at the minimum length
                offset = 3.2 + i / 3 + 0.3 * (i % 3);
                #(offset * period_ns);
                assert_resets(1, 0, 0);
                #(minimum_reset_ns());
                release_resets(1, 0, 0);
                repeat (4)
                    @(posedge clk_axil);
                reg_read(REG_UNDERFLOW_POS, value);
                phase = ((first_pixel + line_period) % 2 == 1) ? "on a clk_axil edge" : "between clk_axil edges";
                where = $sformatf("pixel reset %0.1f clk_pix cycles after line %0d's first window pixel %s",
                                  offset, s.y0 + 1, phase);
                expected_text = underflow_text(underflow_pos(s.y0 + 1, 1));
                if (offset < 5.0)
                    expected_text = {expected_text, " or zero"};
                $display("INFO %s: %s", where, underflow_text(value));
                if (value != underflow_pos(s.y0 + 1, 1) && !(value == 0 && offset < 5.0))
                    fail($sformatf("%s: UNDERFLOW_POS reads %s, expected %s", where, underflow_text(value),
                                   expected_text));
            end
        end
        end_frames();
    endtask
