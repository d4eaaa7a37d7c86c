// ============================================================================
// spu_parser.sv  Run-length code parser, two codes per cycle
// ============================================================================

module spu_parser (
    input  logic             clk_pix,
    input  logic             pix_rst_n,
    input  logic             scan_en,

    input  logic             frame_start,
    input  logic             active_enable,
    input  logic             active_take,
    input  logic [11:0]      active_src_width,
    input  logic [11:0]      active_src_height,

    input  logic             word_valid,
    input  logic [127:0]     word_data,
    input  logic             word_last,
    output logic             word_ready,
    input  logic             object_abort,

    output logic [1:0]       code_valid,
    output logic [15:0]      code_index,
    output logic [23:0]      code_count,
    output logic             code_line_end,
    input  logic             expand_almost_full,
    input  logic             line_write_ready,

    output logic [15:0]      decode_time,
    output logic             decode_toggle,
    output logic             object_error
);

    typedef enum logic [2:0] {
        STATE_IDLE    = 3'd0,
        STATE_PARSE   = 3'd1,
        STATE_DROP    = 3'd2,
        STATE_FINISH  = 3'd3,
        STATE_DISCARD = 3'd4
    } state_t;

    // One table entry, what a cycle takes when its first code starts there:
    // next position (5 bits), length of code 0 less one (2), take code 0,
    // take code 1, end of line.
    localparam int STEP_BITS = 10;

    state_t            state;
    state_t            state_next;
    logic              in_parse;
    logic              in_skip;
    logic              start;
    logic              take_next;
    logic              object_done;
    logic              late_again;
    logic [7:0]        discard_count;  // saturates at 255, two seconds of late frames at 120 Hz
    logic [7:0]        discard_next;

    logic [127:0]      window0;
    logic [127:0]      window1;
    logic [127:0]      window2;
    logic [15:0]       zero0;
    logic [15:0]       zero1;
    logic [15:0]       zero2;
    logic [15:0]       word_zero;
    logic              valid0;
    logic              valid1;
    logic              valid2;
    logic              last0;
    logic              last1;
    logic              last2;
    logic              accept;
    logic              last_taken;
    logic              window0_clk;
    logic              window1_clk;
    logic              window2_clk;

    logic              fill_mode;
    logic              table_valid_next;
    logic              build_limit;
    logic [31:0]       build_zero;
    logic [63:0]       build_class;
    logic [71:0]       code_length;
    logic [23:0]       code_eol;
    logic [159:0]      build_steps;
    logic [159:0]      step_table;
    logic              table_valid;
    logic              table_clk;

    logic [15:0]       position;
    logic [15:0]       position_next;
    logic [9:0]        selected;
    logic [4:0]        selected_next;
    logic [1:0]        selected_length0;
    logic              selected_take0;
    logic              selected_take1;
    logic              selected_line_end;
    logic              go;
    logic              shift;
    logic              eol_taken;
    logic              code_taken;
    logic              final_eol;

    logic [11:0]       lines_remaining;
    logic              final_line;
    logic              finish_emit;

    logic [255:0]      window_pair;
    logic [63:0]       code_bytes;
    logic [31:0]       code1_bytes;
    logic              stage_valid;
    logic              stage_take0;
    logic              stage_take1;
    logic              stage_line_end;
    logic [7:0]        stage_index0;
    logic [13:0]       stage_count0;
    logic [7:0]        stage_index1;
    logic [13:0]       stage_count1;
    logic              stage_clk;

    logic [11:0]       remaining;
    logic [13:0]       count0;
    logic [13:0]       count1;
    logic [14:0]       count_sum;
    logic              covered0;
    logic              covered_sum;
    logic [11:0]       cut0;
    logic [11:0]       cut1;
    logic              keep0;
    logic              keep1;
    logic              bundle;
    logic              overflow;
    logic              line_overflowed;
    logic              output_clk;

    logic [15:0]       window_byte_nonzero;
    logic              window_nonzero;
    logic              drop_nonzero;
    logic              drop_error_seen;
    logic              short_error;
    logic              commit_error;
    logic              drop_error;
    logic              overflow_error;

    logic              in_line;
    logic              buffer_wait;
    logic              buffer_waiting;
    logic [15:0]       line_cycles;
    logic [15:0]       line_cycles_plus;
    logic              line_event;
    logic [15:0]       line_time;
    logic              report_fire;
    logic              report_hold;
    logic              report_pending;
    logic [15:0]       report_pending_time;
    logic [15:0]       report_time;

    // ------------------------------------------------------------------------
    // Code fields
    // ------------------------------------------------------------------------

    // {index, count} of the code whose bytes start at bit 0
    function automatic logic [21:0] decode_code(input logic [31:0] bytes);
        logic [7:0] first;
        logic [7:0] second;
        logic [7:0] third;
        logic [7:0] fourth;
        first  = bytes[7:0];
        second = bytes[15:8];
        third  = bytes[23:16];
        fourth = bytes[31:24];
        if (first != 8'h00) begin
            decode_code = {first, 14'd1};
        end else begin
            case (second[7:6])
                2'b00:   decode_code = {8'h00, 8'h00, second[5:0]};
                2'b01:   decode_code = {8'h00, second[5:0], third};
                2'b10:   decode_code = {third, 8'h00, second[5:0]};
                default: decode_code = {fourth, second[5:0], third};
            endcase
        end
    endfunction

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    assign in_parse = (state == STATE_PARSE);
    assign in_skip  = (state == STATE_DROP) || (state == STATE_DISCARD);

    assign word_ready = !last_taken && ((in_parse && !valid2) || in_skip);
    assign accept     = word_valid && word_ready;

    always_comb begin
        if (in_parse) begin
            object_done = (shift && last0) || object_abort;
        end else if (in_skip) begin
            object_done = last_taken || (accept && word_last) || object_abort;
        end else begin
            object_done = 1'b0;
        end
    end

    // Objects to discard, the one in progress included. A commit point that
    // finds the discard unfinished adds the object that the commit point
    // before took, since that object is late as well.
    assign late_again = frame_start && take_next;

    always_comb begin
        discard_next = discard_count;
        if (object_abort) begin
            discard_next = 8'd0;
        end else if (frame_start && (in_parse || (state == STATE_DROP)) && !object_done) begin
            discard_next = 8'd1;
        end else if (state == STATE_DISCARD) begin
            if (late_again && !object_done && (discard_count != 8'hFF)) begin
                discard_next = discard_count + 8'd1;
            end else if (object_done && !late_again) begin
                discard_next = discard_count - 8'd1;
            end
        end
    end

    always_comb begin
        state_next = state;
        start      = 1'b0;
        if (frame_start) begin
            if (discard_next != 8'd0) begin
                state_next = STATE_DISCARD;
            end else if (active_take) begin
                state_next = STATE_PARSE;
                start      = 1'b1;
            end else begin
                state_next = STATE_IDLE;
            end
        end else begin
            case (state)
                STATE_PARSE: begin
                    if (object_abort) begin
                        state_next = STATE_FINISH;
                    end else if (shift && last0 && final_eol) begin
                        state_next = STATE_IDLE;
                    end else if (shift && last0) begin
                        state_next = STATE_FINISH;
                    end else if (final_eol) begin
                        state_next = STATE_DROP;
                    end
                end
                STATE_DROP: begin
                    if (object_done) begin
                        state_next = STATE_IDLE;
                    end
                end
                STATE_DISCARD: begin
                    if (object_done && (discard_next == 8'd0) && take_next) begin
                        state_next = STATE_PARSE;
                        start      = 1'b1;
                    end else if (object_done && (discard_next == 8'd0)) begin
                        state_next = STATE_IDLE;
                    end
                end
                STATE_FINISH: begin
                    if (finish_emit && final_line) begin
                        state_next = STATE_IDLE;
                    end
                end
                default: begin
                    state_next = STATE_IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk_pix) begin
        if (!pix_rst_n) begin
            state         <= STATE_IDLE;
            discard_count <= 8'd0;
        end else begin
            state         <= state_next;
            discard_count <= discard_next;
        end
    end

    always_ff @(posedge clk_pix) begin
        if (!pix_rst_n) begin
            take_next <= 1'b0;
        end else if (frame_start) begin
            take_next <= active_take;
        end
    end

    // The last word ends the intake until the object is over
    always_ff @(posedge clk_pix) begin
        if (!pix_rst_n || start || (state_next == STATE_IDLE) || (state_next == STATE_FINISH) || (in_skip && object_done)) begin
            last_taken <= 1'b0;
        end else if (accept && word_last) begin
            last_taken <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Window
    // ------------------------------------------------------------------------

    always_ff @(posedge clk_pix) begin
        if (!pix_rst_n || !in_parse || frame_start || object_abort) begin
            valid0 <= 1'b0;
            valid1 <= 1'b0;
            valid2 <= 1'b0;
            last0  <= 1'b0;
            last1  <= 1'b0;
            last2  <= 1'b0;
        end else if (shift) begin
            valid0 <= valid1;
            last0  <= last1;
            valid1 <= valid2 || accept;
            last1  <= valid2 ? last2 : word_last;
            valid2 <= 1'b0;
            last2  <= 1'b0;
        end else if (accept) begin
            if (!valid0) begin
                valid0 <= 1'b1;
                last0  <= word_last;
            end else if (!valid1) begin
                valid1 <= 1'b1;
                last1  <= word_last;
            end else begin
                valid2 <= 1'b1;
                last2  <= word_last;
            end
        end
    end

    spu_clock_gate u_window0_gate (
        .clk       (clk_pix),
        .enable    (shift || (accept && in_parse && !valid0)),
        .scan_en   (scan_en),
        .gated_clk (window0_clk)
    );

    // The shift reaches only the clock gates, since each word's source is
    // known from the valid bits alone.
    always_ff @(posedge window0_clk) begin
        window0 <= valid0 ? window1 : word_data;
        zero0   <= valid0 ? zero1 : word_zero;
    end

    spu_clock_gate u_window1_gate (
        .clk       (clk_pix),
        .enable    (shift || (accept && in_parse && valid0 && !valid1)),
        .scan_en   (scan_en),
        .gated_clk (window1_clk)
    );

    always_ff @(posedge window1_clk) begin
        window1 <= valid2 ? window2 : word_data;
        zero1   <= valid2 ? zero2 : word_zero;
    end

    spu_clock_gate u_window2_gate (
        .clk       (clk_pix),
        .enable    (accept && in_parse && valid1 && !shift),
        .scan_en   (scan_en),
        .gated_clk (window2_clk)
    );

    always_ff @(posedge window2_clk) begin
        window2 <= word_data;
        zero2   <= word_zero;
    end

    // Zero bytes, kept with each word for the table and the padding check
    always_comb begin
        for (int index = 0; index < 16; index++) begin
            word_zero[index] = (word_data[8 * index +: 8] == 8'h00);
        end
    end

    // ------------------------------------------------------------------------
    // Step table
    // ------------------------------------------------------------------------

    // While the table is valid it is rebuilt for the window after a shift, so
    // that the loop below never waits for it. Otherwise it is rebuilt for the
    // window as it stands, and the loop waits for that. Code lengths depend
    // only on which bytes are zero and on the top two bits of each byte.
    assign build_limit = fill_mode ? last0 : last1;

    always_comb begin
        for (int index = 0; index < 16; index++) begin
            build_zero[index]               = fill_mode ? zero0[index] : zero1[index];
            build_class[2 * index +: 2]     = fill_mode ? window0[8 * index + 6 +: 2] : window1[8 * index + 6 +: 2];
            // nothing follows the object's last word, so it reads as zero
            build_zero[index + 16]          = build_limit || (fill_mode ? zero1[index] : zero2[index]);
            build_class[2 * index + 32 +: 2] = build_limit ? 2'b00 : (fill_mode ? window1[8 * index + 6 +: 2] : window2[8 * index + 6 +: 2]);
        end
    end

    // Code length and end of line at every position
    always_comb begin
        for (int index = 0; index < 24; index++) begin
            logic [1:0] second_class;
            second_class    = build_class[2 * index + 2 +: 2];
            code_eol[index] = build_zero[index] && build_zero[index + 1];
            if (!build_zero[index]) begin
                code_length[3 * index +: 3] = 3'd1;
            end else if (second_class == 2'b00) begin
                code_length[3 * index +: 3] = 3'd2;
            end else if (second_class == 2'b11) begin
                code_length[3 * index +: 3] = 3'd4;
            end else begin
                code_length[3 * index +: 3] = 3'd3;
            end
        end
    end

    // Two codes and a following end of line from every start position. At the
    // object's last word a code that runs past its end is not taken, and the
    // step then ends at position 16.
    always_comb begin
        for (int index = 0; index < 16; index++) begin
            logic [2:0] offset1;
            logic [2:0] length_b;
            logic       eol_a;
            logic       eol_b;
            logic       eol_c;
            logic [3:0] offset2;
            logic [4:0] end0;
            logic [4:0] end1;
            logic [4:0] next;
            logic       take0;
            logic       take1;
            logic       line_end;

            offset1 = code_length[3 * index +: 3];
            eol_a   = code_eol[index];

            case (offset1)
                3'd1: begin
                    length_b = code_length[3 * index + 3 +: 3];
                    eol_b    = code_eol[index + 1];
                end
                3'd2: begin
                    length_b = code_length[3 * index + 6 +: 3];
                    eol_b    = code_eol[index + 2];
                end
                3'd3: begin
                    length_b = code_length[3 * index + 9 +: 3];
                    eol_b    = code_eol[index + 3];
                end
                default: begin
                    length_b = code_length[3 * index + 12 +: 3];
                    eol_b    = code_eol[index + 4];
                end
            endcase

            offset2 = {1'b0, offset1} + {1'b0, length_b};

            case (offset2)
                4'd2:    eol_c = code_eol[index + 2];
                4'd3:    eol_c = code_eol[index + 3];
                4'd4:    eol_c = code_eol[index + 4];
                4'd5:    eol_c = code_eol[index + 5];
                4'd6:    eol_c = code_eol[index + 6];
                4'd7:    eol_c = code_eol[index + 7];
                default: eol_c = code_eol[index + 8];
            endcase

            end0 = 5'(index) + {2'b00, offset1};
            end1 = 5'(index) + {1'b0, offset2};

            take0    = 1'b0;
            take1    = 1'b0;
            line_end = 1'b0;
            next     = 5'd16;

            if (eol_a) begin
                if (!build_limit || (end0 <= 5'd16)) begin
                    line_end = 1'b1;
                    next     = end0;
                end
            end else if (!build_limit || (end0 <= 5'd16)) begin
                take0 = 1'b1;
                if (eol_b) begin
                    if (!build_limit || (end0 <= 5'd14)) begin
                        line_end = 1'b1;
                        next     = end0 + 5'd2;
                    end
                end else if (!build_limit || (end1 <= 5'd16)) begin
                    take1 = 1'b1;
                    if (!eol_c) begin
                        next = end1;
                    end else if (!build_limit || (end1 <= 5'd14)) begin
                        line_end = 1'b1;
                        next     = end1 + 5'd2;
                    end
                end
            end

            build_steps[STEP_BITS * index +: STEP_BITS] = {next, 2'(offset1 - 3'd1), take0, take1, line_end};
        end
    end

    spu_clock_gate u_table_gate (
        .clk       (clk_pix),
        .enable    (fill_mode || shift),
        .scan_en   (scan_en),
        .gated_clk (table_clk)
    );

    always_ff @(posedge table_clk) begin
        step_table <= build_steps;
    end

    always_comb begin
        if ((state_next != STATE_PARSE) || start || frame_start || object_abort) begin
            table_valid_next = 1'b0;
        end else if (fill_mode) begin
            table_valid_next = valid0 && (valid1 || last0);
        end else if (shift) begin
            table_valid_next = valid1 && (valid2 || last1);
        end else begin
            table_valid_next = table_valid;
        end
    end

    // The rebuild select is a register of its own, since it steers the whole
    // table input
    always_ff @(posedge clk_pix) begin
        if (!pix_rst_n) begin
            table_valid <= 1'b0;
            fill_mode   <= 1'b0;
        end else begin
            table_valid <= table_valid_next;
            fill_mode   <= (state_next == STATE_PARSE) && !table_valid_next;
        end
    end

    // ------------------------------------------------------------------------
    // Code boundary loop
    // ------------------------------------------------------------------------

    // The loop is the one-hot select below, the position register and the
    // shift; the back-pressure and the window state are registered.
    always_comb begin
        selected = 10'd0;
        for (int index = 0; index < 16; index++) begin
            selected = selected | (step_table[STEP_BITS * index +: STEP_BITS] & {STEP_BITS{position[index]}});
        end
    end

    assign selected_next     = selected[9:5];
    assign selected_length0  = selected[4:3];
    assign selected_take0    = selected[2];
    assign selected_take1    = selected[1];
    assign selected_line_end = selected[0];

    assign go            = in_parse && table_valid && !expand_almost_full && !frame_start && !object_abort;
    assign shift         = go && selected_next[4];
    assign position_next = 16'd1 << selected_next[3:0];

    always_ff @(posedge clk_pix) begin
        if (!pix_rst_n || start) begin
            position <= 16'd1;
        end else if (go) begin
            position <= position_next;
        end
    end

    assign eol_taken  = go && selected_line_end;
    assign code_taken = go && (selected_take0 || selected_line_end);
    assign final_eol  = eol_taken && final_line;

    // ------------------------------------------------------------------------
    // Line count
    // ------------------------------------------------------------------------

    assign finish_emit = (state == STATE_FINISH) && !expand_almost_full && !frame_start;

    always_ff @(posedge clk_pix) begin
        if (!pix_rst_n) begin
            lines_remaining <= 12'd0;
            final_line      <= 1'b0;
        end else if (start) begin
            lines_remaining <= active_src_height;
            final_line      <= (active_src_height == 12'd1);
        end else if (eol_taken || finish_emit) begin
            lines_remaining <= lines_remaining - 12'd1;
            final_line      <= (lines_remaining == 12'd2);
        end
    end

    // ------------------------------------------------------------------------
    // Code extraction
    // ------------------------------------------------------------------------

    assign window_pair = {window1, window0};

    // Eight bytes from the position cover both codes
    always_comb begin
        code_bytes = 64'd0;
        for (int index = 0; index < 16; index++) begin
            code_bytes = code_bytes | (window_pair[8 * index +: 64] & {64{position[index]}});
        end
    end

    always_comb begin
        case (selected_length0)
            2'd0:    code1_bytes = code_bytes[39:8];
            2'd1:    code1_bytes = code_bytes[47:16];
            2'd2:    code1_bytes = code_bytes[55:24];
            default: code1_bytes = code_bytes[63:32];
        endcase
    end

    always_ff @(posedge clk_pix) begin
        if (!pix_rst_n || frame_start) begin
            stage_valid    <= 1'b0;
            stage_take0    <= 1'b0;
            stage_take1    <= 1'b0;
            stage_line_end <= 1'b0;
        end else begin
            stage_valid    <= code_taken || finish_emit;
            stage_take0    <= go && selected_take0;
            stage_take1    <= go && selected_take1;
            stage_line_end <= eol_taken || finish_emit;
        end
    end

    spu_clock_gate u_stage_gate (
        .clk       (clk_pix),
        .enable    (go),
        .scan_en   (scan_en),
        .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        {stage_index0, stage_count0} <= decode_code(code_bytes[31:0]);
        {stage_index1, stage_count1} <= decode_code(code1_bytes);
    end

    // ------------------------------------------------------------------------
    // Width cut
    // ------------------------------------------------------------------------

    assign count0      = stage_take0 ? stage_count0 : 14'd0;
    assign count1      = stage_take1 ? stage_count1 : 14'd0;
    assign count_sum   = {1'b0, count0} + {1'b0, count1};
    assign covered0    = (count0 >= {2'b00, remaining});
    assign covered_sum = (count_sum >= {3'b000, remaining});
    assign overflow    = (count_sum > {3'b000, remaining});

    always_comb begin
        if (covered0) begin
            cut0 = remaining;
            cut1 = 12'd0;
        end else if (covered_sum) begin
            cut0 = count0[11:0];
            cut1 = remaining - count0[11:0];
        end else begin
            cut0 = count0[11:0];
            cut1 = count1[11:0];
        end
    end

    // A cut second code always keeps a pixel, so neither flag waits for the
    // subtraction.
    assign keep0  = covered0 ? (remaining != 12'd0) : (count0 != 14'd0);
    assign keep1  = !covered0 && (count1 != 14'd0);

    // An object taken with an empty window is decoded and not shown
    assign bundle = stage_valid && active_enable && (keep0 || keep1 || stage_line_end);

    always_ff @(posedge clk_pix) begin
        if (!pix_rst_n || frame_start) begin
            remaining       <= active_src_width;
            line_overflowed <= 1'b0;
        end else if (stage_valid) begin
            if (stage_line_end) begin
                remaining       <= active_src_width;
                line_overflowed <= 1'b0;
            end else begin
                remaining       <= covered_sum ? 12'd0 : remaining - count_sum[11:0];
                line_overflowed <= line_overflowed || overflow;
            end
        end
    end

    always_ff @(posedge clk_pix) begin
        if (!pix_rst_n || frame_start) begin
            code_valid    <= 2'b00;
            code_line_end <= 1'b0;
        end else begin
            code_valid    <= bundle ? {keep0 && keep1, keep0 || keep1} : 2'b00;
            code_line_end <= bundle && stage_line_end;
        end
    end

    spu_clock_gate u_output_gate (
        .clk       (clk_pix),
        .enable    (stage_valid),
        .scan_en   (scan_en),
        .gated_clk (output_clk)
    );

    // A code cut to nothing leaves its place to the second code
    always_ff @(posedge output_clk) begin
        code_index[7:0]   <= keep0 ? stage_index0 : stage_index1;
        code_count[11:0]  <= keep0 ? cut0 : cut1;
        code_index[15:8]  <= stage_index1;
        code_count[23:12] <= cut1;
    end

    // ------------------------------------------------------------------------
    // Object errors
    // ------------------------------------------------------------------------

    // Bytes after the last line: the rest of the window, then each word
    always_comb begin
        logic reached;
        reached = 1'b0;
        for (int index = 0; index < 16; index++) begin
            reached                    = reached || position[index];
            window_byte_nonzero[index] = !zero0[index] && reached;
        end
    end

    assign window_nonzero = (valid0 && (window_byte_nonzero != 16'd0)) || (valid1 && !(&zero1)) || (valid2 && !(&zero2));
    assign drop_nonzero   = (state == STATE_DROP) && (window_nonzero || (accept && !(&word_zero)));

    assign short_error    = in_parse && (object_abort || (!frame_start && shift && last0 && !final_eol));
    assign commit_error   = (frame_start && (in_parse || (state == STATE_DROP)) && !object_done)
                         || (late_again && (state == STATE_DISCARD));
    assign drop_error     = drop_nonzero && !drop_error_seen;
    assign overflow_error = stage_valid && overflow && !line_overflowed;

    always_ff @(posedge clk_pix) begin
        if (!pix_rst_n || start) begin
            drop_error_seen <= 1'b0;
        end else if (drop_nonzero) begin
            drop_error_seen <= 1'b1;
        end
    end

    always_ff @(posedge clk_pix) begin
        if (!pix_rst_n) begin
            object_error <= 1'b0;
        end else begin
            object_error <= short_error || commit_error || drop_error || overflow_error;
        end
    end

    // ------------------------------------------------------------------------
    // Decode time
    // ------------------------------------------------------------------------

    assign line_cycles_plus = (line_cycles == 16'hFFFF) ? 16'hFFFF : line_cycles + 16'd1;

    always_ff @(posedge clk_pix) begin
        if (!pix_rst_n || !in_parse || frame_start || object_abort || eol_taken) begin
            in_line <= 1'b0;
        end else if (code_taken) begin
            in_line <= 1'b1;
        end
    end

    // A hold by the expander that begins or goes on while no line buffer is
    // free is a wait for a buffer, and its cycles are not counted.
    assign buffer_wait = expand_almost_full && (!line_write_ready || buffer_waiting);

    always_ff @(posedge clk_pix) begin
        if (!pix_rst_n || !expand_almost_full) begin
            buffer_waiting <= 1'b0;
        end else if (!line_write_ready) begin
            buffer_waiting <= 1'b1;
        end
    end

    always_ff @(posedge clk_pix) begin
        if (!pix_rst_n || !in_line) begin
            line_cycles <= 16'd1;
        end else if (!buffer_wait) begin
            line_cycles <= line_cycles_plus;
        end
    end

    always_ff @(posedge clk_pix) begin
        if (!pix_rst_n) begin
            line_event <= 1'b0;
            line_time  <= 16'd0;
        end else begin
            line_event <= eol_taken;
            line_time  <= in_line ? line_cycles_plus : 16'd1;
        end
    end

    // Report to the register domain, which keeps the maximum. The toggle
    // changes at most once in two cycles, so that every change is seen on
    // clk_axil with its time. A line that ends in the cycle after a report
    // waits one cycle, merged with a line that ends then.
    assign report_fire = (line_event || report_pending) && !report_hold;
    assign report_time = (report_pending && (!line_event || report_pending_time > line_time)) ? report_pending_time
                                                                                               : line_time;

    always_ff @(posedge clk_pix) begin
        if (!pix_rst_n) begin
            report_hold    <= 1'b0;
            report_pending <= 1'b0;
            decode_toggle  <= 1'b0;
            decode_time    <= 16'd0;
        end else begin
            report_hold    <= report_fire;
            report_pending <= (line_event || report_pending) && !report_fire;
            if (report_fire) begin
                decode_toggle <= !decode_toggle;
                decode_time   <= report_time;
            end
        end
    end

    always_ff @(posedge clk_pix) begin
        if (line_event && !report_fire) begin
            report_pending_time <= report_time;
        end
    end

endmodule
