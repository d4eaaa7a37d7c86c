// ============================================================================
// spu_model_pkg.sv  Reference model of the Semmering-SPU graphics path
// ============================================================================

package spu_model_pkg;

    // ========================================================================
    // Random numbers
    // ========================================================================

    // A model-owned generator keeps every stimulus independent of the
    // simulator's own random streams, so one seed gives one test. Class
    // methods are not inlined, which keeps the many call sites small.
    class spu_random;
        static int unsigned state = 32'h2545_f491;

        static function void seed(int unsigned value);
            state = value * 32'h9e37_79b9 + 32'h7f4a_7c15;
            if (state == 0)
                state = 32'h1;
        endfunction

        static function int unsigned next();
            state = state ^ (state << 13);
            state = state ^ (state >> 17);
            state = state ^ (state << 5);
            return state;
        endfunction

        static function int range(int low, int high);
            if (high <= low)
                return low;
            return low + int'(next() % $unsigned(high - low + 1));
        endfunction
    endclass

    function automatic void random_seed(int unsigned seed);
        spu_random::seed(seed);
    endfunction

    function automatic int unsigned random_next();
        return spu_random::next();
    endfunction

    function automatic int random_range(int low, int high);
        return spu_random::range(low, high);
    endfunction

    function automatic bit random_chance(int percent);
        return spu_random::range(0, 99) < percent;
    endfunction

    // ========================================================================
    // Settings and register fields
    // ========================================================================

    typedef struct {
        bit enable;
        int x0;
        int y0;
        int src_width;
        int src_height;
        int out_width;
        int out_height;
        int hstep;
        int vstep;
        int hphase;
        int vphase;
    } spu_settings_t;

    function automatic spu_settings_t settings_1x(int x0, int y0, int width, int height);
        /* verilator no_inline_task */
        spu_settings_t s;
        s.enable     = 1;
        s.x0         = x0;
        s.y0         = y0;
        s.src_width  = width;
        s.src_height = height;
        s.out_width  = width;
        s.out_height = height;
        s.hstep      = 32'h1_0000;
        s.vstep      = 32'h1_0000;
        s.hphase     = 0;
        s.vphase     = 0;
        return s;
    endfunction

    function automatic int clamp_step(int step);
        /* verilator no_inline_task */
        if (step < 32'h0_8000)
            return 32'h0_8000;
        if (step > 32'h1_0000)
            return 32'h1_0000;
        return step;
    endfunction

    function automatic int clamp_int(int value, int low, int high);
        /* verilator no_inline_task */
        if (value < low)
            return low;
        if (value > high)
            return high;
        return value;
    endfunction

    function automatic int min_int(int a, int b);
        /* verilator no_inline_task */
        return (a < b) ? a : b;
    endfunction

    function automatic int max_int(int a, int b);
        /* verilator no_inline_task */
        return (a > b) ? a : b;
    endfunction

    // Default coefficient of one phase and tap after a register-domain reset
    function automatic int default_coef(int phase, int tap, int taps);
        /* verilator no_inline_task */
        int left;
        left = (taps - 1) / 2;
        if (tap == left)
            return 256 - 8 * phase;
        if (tap == left + 1)
            return 8 * phase;
        return 0;
    endfunction

    function automatic int sign_extend_10(int value);
        /* verilator no_inline_task */
        value = value & 32'h3FF;
        if (value >= 512)
            return value - 1024;
        return value;
    endfunction

    // ========================================================================
    // Palette premultiply
    // ========================================================================

    typedef struct {
        int y;
        int cb;
        int cr;
        int alpha;
    } spu_sample_t;

    function automatic spu_sample_t premultiply(int entry);
        /* verilator no_inline_task */
        spu_sample_t p;
        int y;
        int cb;
        int cr;
        int alpha;
        y     = entry & 32'hFF;
        cb    = (entry >> 8) & 32'hFF;
        cr    = (entry >> 16) & 32'hFF;
        alpha = (entry >> 24) & 32'hFF;
        p.y     = (y * alpha * 257 + 32768) >>> 16;
        p.cb    = ((cb - 128) * alpha * 257 + 32768) >>> 16;
        p.cr    = ((cr - 128) * alpha * 257 + 32768) >>> 16;
        p.alpha = alpha;
        return p;
    endfunction

    // ========================================================================
    // Blend
    // ========================================================================

    function automatic int pack_pixel(int y, int cb, int cr);
        /* verilator no_inline_task */
        return (y & 32'h3FF) | ((cb & 32'h3FF) << 10) | ((cr & 32'h3FF) << 20);
    endfunction

    function automatic int blend(int video, spu_sample_t g);
        /* verilator no_inline_task */
        int vy;
        int vcb;
        int vcr;
        int a;
        int k;
        int oy;
        int ocb;
        int ocr;
        vy  = video & 32'h3FF;
        vcb = (video >> 10) & 32'h3FF;
        vcr = (video >> 20) & 32'h3FF;
        a   = min_int(1023, g.alpha + (g.alpha >>> 8));
        k   = 1024 - a;
        oy  = clamp_int(((vy * k + 512) >>> 10) + g.y, 0, 1023);
        ocb = clamp_int((((vcb - 512) * k + 512) >>> 10) + g.cb + 512, 0, 1023);
        ocr = clamp_int((((vcr - 512) * k + 512) >>> 10) + g.cr + 512, 0, 1023);
        return pack_pixel(oy, ocb, ocr);
    endfunction

    // ========================================================================
    // Coded object
    // ========================================================================

    class spu_object;
        byte unsigned data[$];
        int           line_end[$];
        int           id;

        function void put_byte(int value);
            data.push_back(byte'(value));
        endfunction

        function void end_of_line();
            put_byte(0);
            put_byte(0);
            line_end.push_back(data.size() - 1);
        endfunction

        // One run in a chosen form: 0 shortest, 1 three-byte, 2 four-byte
        function void put_run(int color, int count, int form);
            if (color != 0 && count == 1 && form == 0) begin
                put_byte(color);
            end else if (color == 0) begin
                if (count >= 1 && count < 64 && form == 0) begin
                    put_byte(0);
                    put_byte(count);
                end else begin
                    put_byte(0);
                    put_byte(8'h40 | (count >> 8));
                    put_byte(count & 8'hFF);
                end
            end else begin
                if (count < 64 && form <= 1) begin
                    put_byte(0);
                    put_byte(8'h80 | count);
                    put_byte(color);
                end else begin
                    put_byte(0);
                    put_byte(8'hC0 | (count >> 8));
                    put_byte(count & 8'hFF);
                    put_byte(color);
                end
            end
        endfunction

        // A line of indices as runs; style 0 mixes every form, 1 uses
        // one-pixel codes only, 2 prefers the longest runs
        function void put_line(byte unsigned pixels[], int style);
            int x;
            int run;
            int piece;
            int form;
            x = 0;
            while (x < pixels.size()) begin
                run = 1;
                while (x + run < pixels.size() && pixels[x + run] == pixels[x] && run < 16383)
                    run++;
                while (run > 0) begin
                    if (style == 1) begin
                        piece = 1;
                        form  = 0;
                    end else if (style == 2) begin
                        piece = run;
                        form  = 0;
                    end else begin
                        piece = random_chance(70) ? run : random_range(1, run);
                        form  = random_range(0, 2);
                        if (random_chance(3))
                            put_run(random_range(0, 255), 0, 1);
                    end
                    put_run(pixels[x], piece, form);
                    x   += piece;
                    run -= piece;
                end
            end
            end_of_line();
        endfunction

        function int beats();
            return (data.size() + 15) / 16;
        endfunction

        function logic [127:0] beat(int k);
            logic [127:0] word;
            int           i;
            word = '0;
            for (i = 0; i < 16; i++)
                if (16 * k + i < data.size())
                    word[8*i +: 8] = data[16 * k + i];
            return word;
        endfunction

        // Byte offsets are counted with the last beat's zero padding
        function int beat_of_line_end(int line);
            if (line < 0)
                return 0;
            if (line >= line_end.size())
                return beats() - 1;
            return line_end[line] / 16;
        endfunction
    endclass

    // Test images of palette indices, with colours 1 to the limit
    class spu_images;
        static int colour_limit = 255;

        static function void make_image(ref byte unsigned image[], input int width, input int height,
                                            input int style);
            int x;
            int y;
            int color;
            int run;
            image = new[width * height];
            for (y = 0; y < height; y++) begin
                x = 0;
                while (x < width) begin
                    case (style)
                        0: begin
                            color = random_chance(20) ? 0 : random_range(1, colour_limit);
                            run   = random_chance(50) ? 1 : random_range(1, random_chance(20) ? width : 12);
                        end
                        1: begin
                            color = random_range(0, colour_limit);
                            run   = 1;
                        end
                        3: begin
                            color = random_chance(70) ? 0 : random_range(1, colour_limit);
                            run   = 1;
                        end
                        default: begin
                            color = random_range(0, colour_limit);
                            run   = random_range(1, width);
                        end
                    endcase
                    while (run > 0 && x < width) begin
                        image[y * width + x] = byte'(color);
                        x++;
                        run--;
                    end
                end
            end
        endfunction

        static function spu_object encode_image(byte unsigned image[], int width, int height, int style);
            spu_object    object;
            byte unsigned line[];
            int           x;
            int           y;
            object = new();
            line   = new[width];
            for (y = 0; y < height; y++) begin
                for (x = 0; x < width; x++)
                    line[x] = image[y * width + x];
                object.put_line(line, style);
            end
            return object;
        endfunction

        static function spu_object random_object(int width, int height, int style);
            byte unsigned image[];
            make_image(image, width, height, style);
            return encode_image(image, width, height, (style == 1) ? 1 : 0);
        endfunction
    endclass

    function automatic spu_object random_object(int width, int height, int style);
        return spu_images::random_object(width, height, style);
    endfunction

    function automatic spu_object encode_image(byte unsigned image[], int width, int height, int style);
        return spu_images::encode_image(image, width, height, style);
    endfunction

    // ========================================================================
    // Run-length decode into source lines
    // ========================================================================

    class spu_decoded;
        int           src_width;
        int           src_height;
        byte unsigned index[];
        int           length[];
        bit           error;
    endclass

    // Index of a source pixel, or -1 where it is transparent
    function automatic int source_pixel(spu_decoded d, int line, int x);
        /* verilator no_inline_task */
        if (line < 0 || line >= d.src_height || x < 0 || x >= d.length[line])
            return -1;
        return d.index[line * d.src_width + x];
    endfunction

    function automatic spu_decoded decode(spu_object object, int width, int height);
        /* verilator no_inline_task */
        spu_decoded decoded;
        int         size;
        int         position;
        int         line;
        int         x;
        int         b0;
        int         b1;
        int         color;
        int         count;
        int         code_length;
        int         take;
        bit         line_done;
        bit         object_done;
        decoded            = new();
        decoded.src_width  = width;
        decoded.src_height = height;
        decoded.index      = new[width * height];
        decoded.length     = new[height];
        decoded.error      = 0;
        size        = object.data.size();
        position    = 0;
        line        = 0;
        object_done = 0;
        while (line < height && !object_done) begin
            x         = 0;
            line_done = 0;
            while (!line_done && !object_done) begin
                if (position >= size) begin
                    object_done = 1;
                    break;
                end
                b0 = object.data[position];
                if (b0 != 0) begin
                    color       = b0;
                    count       = 1;
                    code_length = 1;
                end else begin
                    if (position + 1 >= size) begin
                        object_done = 1;
                        break;
                    end
                    b1 = object.data[position + 1];
                    case (b1 >> 6)
                        0: begin
                            color       = 0;
                            count       = b1 & 8'h3F;
                            code_length = 2;
                            if (b1 == 0)
                                line_done = 1;
                        end
                        1: begin
                            color       = 0;
                            count       = ((b1 & 8'h3F) << 8) | ((position + 2 < size) ? object.data[position + 2] : 0);
                            code_length = 3;
                        end
                        2: begin
                            color       = (position + 2 < size) ? object.data[position + 2] : 0;
                            count       = b1 & 8'h3F;
                            code_length = 3;
                        end
                        default: begin
                            color       = (position + 3 < size) ? object.data[position + 3] : 0;
                            count       = ((b1 & 8'h3F) << 8) | ((position + 2 < size) ? object.data[position + 2] : 0);
                            code_length = 4;
                        end
                    endcase
                    if (position + code_length > size) begin
                        object_done = 1;
                        break;
                    end
                end
                position += code_length;
                if (line_done || count == 0)
                    continue;
                if (x >= width) begin
                    decoded.error = 1;
                    continue;
                end
                take = min_int(count, width - x);
                if (take < count)
                    decoded.error = 1;
                for (int i = 0; i < take; i++)
                    decoded.index[line * width + x + i] = byte'(color);
                x += take;
            end
            decoded.length[line] = x;
            line++;
        end

        // A line cut at the width, a nonzero byte after the last line and an
        // object that ends before its last line are errors; a short line is not
        if (line < height)
            decoded.error = 1;
        for (int p = position; p < size; p++)
            if (object.data[p] != 0)
                decoded.error = 1;
        return decoded;
    endfunction

    // ========================================================================
    // Expected graphics of one frame
    // ========================================================================

    class spu_frame;
        int          id;
        int          x0;
        int          y0;
        int          width;
        int          height;
        spu_sample_t sample[];
        spu_sample_t alternate[];
        int          source_index[];

        function spu_sample_t at(int oy, int ox);
            return sample[oy * width + ox];
        endfunction

        function spu_sample_t alternate_at(int oy, int ox);
            return alternate[oy * width + ox];
        endfunction
    endclass

    // Window clipped to the active video size
    function automatic void clip_window(spu_settings_t s, int video_width, int video_height,
                                        output int width, output int height);
        /* verilator no_inline_task */
        width  = (s.x0 >= video_width) ? 0 : min_int(s.out_width, video_width - s.x0);
        height = (s.y0 >= video_height) ? 0 : min_int(s.out_height, video_height - s.y0);
    endfunction

    // Horizontal filter of one source line at one output column
    function automatic spu_sample_t hfilter(spu_decoded d, int line, int ix, int phase, int taps,
                                            const ref int coef[32][8], const ref spu_sample_t palette[256]);
        /* verilator no_inline_task */
        spu_sample_t h;
        spu_sample_t c;
        int          sum_y;
        int          sum_cb;
        int          sum_cr;
        int          sum_a;
        int          left;
        int          sx;
        int          index;
        left   = (taps - 1) / 2;
        sum_y  = 0;
        sum_cb = 0;
        sum_cr = 0;
        sum_a  = 0;
        for (int t = 0; t < taps; t++) begin
            sx    = clamp_int(ix - left + t, 0, d.src_width - 1);
            index = source_pixel(d, line, sx);
            if (index < 0)
                continue;
            c       = palette[index];
            sum_y  += coef[phase][t] * c.y;
            sum_cb += coef[phase][t] * c.cb;
            sum_cr += coef[phase][t] * c.cr;
            sum_a  += coef[phase][t] * c.alpha;
        end
        h.y     = clamp_int((sum_y + 32) >>> 6, 0, 1023);
        h.cb    = clamp_int((sum_cb + 32) >>> 6, -512, 511);
        h.cr    = clamp_int((sum_cr + 32) >>> 6, -512, 511);
        h.alpha = clamp_int((sum_a + 32) >>> 6, 0, 1023);
        return h;
    endfunction

    function automatic spu_sample_t vfilter(spu_sample_t a, spu_sample_t b, int weight);
        /* verilator no_inline_task */
        spu_sample_t g;
        g.y     = (a.y * (64 - weight) + b.y * weight + 32) >>> 6;
        g.cb    = (a.cb * (64 - weight) + b.cb * weight + 32) >>> 6;
        g.cr    = (a.cr * (64 - weight) + b.cr * weight + 32) >>> 6;
        g.alpha = (a.alpha * (64 - weight) + b.alpha * weight + 32) >>> 6;
        return g;
    endfunction

    // The polyphase scaler over the whole clipped window; alternate selects
    // which sample array is filled
    function automatic void render(spu_frame f, spu_decoded d, spu_settings_t s, int video_width,
                                   int video_height, const ref int palette_entry[256],
                                   const ref int coef[32][8], input int taps, input bit alternate);
        /* verilator no_inline_task */
        spu_sample_t palette[256];
        spu_sample_t a;
        spu_sample_t b;
        int          hstep;
        int          vstep;
        int          width;
        int          height;
        int          px;
        int          py;
        int          ix;
        int          iy;
        int          phase;
        int          weight;
        int          line_a;
        int          line_b;
        for (int i = 0; i < 256; i++)
            palette[i] = premultiply(palette_entry[i]);
        clip_window(s, video_width, video_height, width, height);
        hstep = clamp_step(s.hstep);
        vstep = clamp_step(s.vstep);
        if (!alternate) begin
            f.x0           = s.x0;
            f.y0           = s.y0;
            f.width        = width;
            f.height       = height;
            f.sample       = new[width * height];
            f.source_index = new[width * height];
        end else begin
            f.alternate = new[width * height];
        end
        for (int oy = 0; oy < height; oy++) begin
            py     = (s.vphase & 32'hFFFF) + oy * vstep;
            iy     = py >>> 16;
            weight = (py >>> 10) & 6'h3F;
            line_a = clamp_int(iy, 0, d.src_height - 1);
            line_b = clamp_int(iy + 1, 0, d.src_height - 1);
            for (int ox = 0; ox < width; ox++) begin
                px    = (s.hphase & 32'hFFFF) + ox * hstep;
                ix    = px >>> 16;
                phase = (px >>> 11) & 5'h1F;
                a     = hfilter(d, line_a, ix, phase, taps, coef, palette);
                b     = hfilter(d, line_b, ix, phase, taps, coef, palette);
                if (alternate) begin
                    f.alternate[oy * width + ox] = vfilter(a, b, weight);
                end else begin
                    f.sample[oy * width + ox]       = vfilter(a, b, weight);
                    f.source_index[oy * width + ox] = source_pixel(d, line_a, clamp_int(ix, 0, d.src_width - 1));
                end
            end
        end
    endfunction

endpackage
