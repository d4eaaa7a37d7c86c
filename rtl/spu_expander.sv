// ============================================================================
// spu_expander.sv  Run expansion into 16-index line buffer words
// ============================================================================

module spu_expander (
    input  logic             clk_pix,
    input  logic             pix_rst_n,
    input  logic             scan_en,

    input  logic             frame_start,

    input  logic [1:0]       code_valid,
    input  logic [15:0]      code_index,
    input  logic [23:0]      code_count,
    input  logic             code_line_end,
    output logic             expand_almost_full,

    input  logic             line_write_ready,
    output logic             line_write,
    output logic [7:0]       line_write_address,
    output logic [127:0]     line_write_data,
    output logic             line_done,
    output logic [11:0]      line_length
);

    localparam int DEPTH = 8;

    // Three bundles can be on their way from the parser when the flag rises
    localparam logic [3:0] ALMOST_FULL_LEVEL = 4'(DEPTH - 2);

    // Bundle: end of line, index and count of code 0, index and count of code 1
    localparam int BUNDLE_BITS = 41;

    logic                     bundle_write;
    logic [BUNDLE_BITS-1:0]   bundle_in;
    logic [BUNDLE_BITS-1:0]   bundle_out;
    logic [BUNDLE_BITS-1:0]   bundle_entries [DEPTH];
    logic [11:0]              count0_in;
    logic [11:0]              count1_in;
    logic [2:0]               write_pointer;
    logic [DEPTH-1:0]         read_select;
    logic [3:0]               fill_count;
    logic [3:0]               count_kept;
    logic [3:0]               count_popped;

    logic                     head_valid;
    logic                     head_load;
    logic                     head_line_end;
    logic [7:0]               head_index0;
    logic [11:0]              head_count0;
    logic [7:0]               head_index1;
    logic [11:0]              head_count1;
    logic [11:0]              rest_count0;
    logic [11:0]              rest_count1;
    logic [15:0]              rest_takes;
    logic [15:0]              load_takes;
    logic                     head_clk;

    logic [11:0]              pixel_position;
    logic [3:0]               offset;
    logic [4:0]               take0;
    logic [4:0]               take1;
    logic [4:0]               total;
    logic [4:0]               end_offset;
    logic [11:0]              end_position;
    logic                     crossing;
    logic                     spill;
    logic                     finish;
    logic                     line_end_now;
    logic                     produces_output;
    logic                     port_free;
    logic                     flush_now;
    logic                     head_go;

    logic [127:0]             assembly;
    logic [127:0]             lane_new;
    logic [127:0]             lane_out;
    logic                     assembly_clk;

    logic                     flush_pending;
    logic [7:0]               flush_address;
    logic [11:0]              flush_length;

    logic                     output_load;
    logic                     output_clk;

    // Pixels of one cycle from the remaining counts: {take0, take1, total,
    // finish}. Up to 16 pixels a cycle, so at most one word boundary is crossed.
    function automatic logic [15:0] cycle_takes(input logic [11:0] count0, input logic [11:0] count1);
        logic [4:0] first;
        logic [4:0] room;
        logic [4:0] second;
        logic       done;
        first  = (count0 >= 12'd16) ? 5'd16 : count0[4:0];
        room   = 5'd16 - first;
        second = (count1 >= {7'd0, room}) ? room : count1[4:0];
        done   = ({7'd0, first} == count0) && ({7'd0, second} == count1);
        cycle_takes = {first, second, first + second, done};
    endfunction

    // ------------------------------------------------------------------------
    // Bundle FIFO
    // ------------------------------------------------------------------------

    assign bundle_write = ((code_valid != 2'b00) || code_line_end) && !frame_start;

    assign count0_in = code_valid[0] ? code_count[11:0] : 12'd0;
    assign count1_in = code_valid[1] ? code_count[23:12] : 12'd0;
    assign bundle_in = {code_line_end, code_index[7:0], count0_in, code_index[15:8], count1_in};

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic                   entry_clk;
        logic [BUNDLE_BITS-1:0] entry_bundle;

        spu_clock_gate u_entry_gate (
            .clk       (clk_pix),
            .enable    (bundle_write && (write_pointer == 3'(entry))),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_bundle <= bundle_in;
        end

        assign bundle_entries[entry] = entry_bundle;
    end

    // The read side is one-hot, which keeps the head load short
    always_comb begin
        bundle_out = '0;
        for (int entry = 0; entry < DEPTH; entry++) begin
            bundle_out = bundle_out | (bundle_entries[entry] & {BUNDLE_BITS{read_select[entry]}});
        end
    end

    // Both outcomes of the head load are formed ahead of it
    assign count_kept   = fill_count + {3'd0, bundle_write};
    assign count_popped = count_kept - 4'd1;

    always_ff @(posedge clk_pix) begin
        if (!pix_rst_n || frame_start) begin
            write_pointer      <= 3'd0;
            read_select        <= 8'd1;
            fill_count         <= 4'd0;
            expand_almost_full <= 1'b0;
        end else begin
            write_pointer      <= write_pointer + {2'd0, bundle_write};
            read_select        <= head_load ? {read_select[DEPTH-2:0], read_select[DEPTH-1]} : read_select;
            fill_count         <= head_load ? count_popped : count_kept;
            expand_almost_full <= head_load ? (count_popped >= ALMOST_FULL_LEVEL) : (count_kept >= ALMOST_FULL_LEVEL);
        end
    end

    // ------------------------------------------------------------------------
    // Pixels of this cycle
    // ------------------------------------------------------------------------

    assign offset       = pixel_position[3:0];
    assign end_offset   = {1'b0, offset} + total;
    assign end_position = pixel_position + {7'd0, total};
    assign crossing     = end_offset[4];
    assign spill        = (end_offset[3:0] != 4'd0);
    assign line_end_now = finish && head_line_end;

    assign produces_output = crossing || line_end_now;

    // The line buffers may drop ready after line_done, so nothing is written
    // in the cycle after it.
    assign port_free = line_write_ready && !line_done;
    assign flush_now = flush_pending && port_free;
    assign head_go   = head_valid && (flush_pending ? (port_free && !produces_output) : (!produces_output || port_free));

    always_comb begin
        for (int lane = 0; lane < 16; lane++) begin
            logic [3:0] relative;
            relative = 4'(lane) - offset;
            if ({1'b0, relative} < take0) begin
                lane_new[8 * lane +: 8] = head_index0;
            end else if ({1'b0, relative} < total) begin
                lane_new[8 * lane +: 8] = head_index1;
            end else begin
                lane_new[8 * lane +: 8] = assembly[8 * lane +: 8];
            end
            if (4'(lane) >= offset) begin
                lane_out[8 * lane +: 8] = lane_new[8 * lane +: 8];
            end else begin
                lane_out[8 * lane +: 8] = assembly[8 * lane +: 8];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Head bundle
    // ------------------------------------------------------------------------

    assign head_load = (fill_count != 4'd0) && (!head_valid || (head_go && finish));

    always_ff @(posedge clk_pix) begin
        if (!pix_rst_n || frame_start) begin
            head_valid <= 1'b0;
        end else if (head_load) begin
            head_valid <= 1'b1;
        end else if (head_go && finish) begin
            head_valid <= 1'b0;
        end
    end

    spu_clock_gate u_head_gate (
        .clk       (clk_pix),
        .enable    (head_load || head_go),
        .scan_en   (scan_en),
        .gated_clk (head_clk)
    );

    // The takes of the next cycle are registered with the counts, from both
    // candidates so that the choice comes last.
    assign rest_count0 = head_count0 - {7'd0, take0};
    assign rest_count1 = head_count1 - {7'd0, take1};
    assign rest_takes  = cycle_takes(rest_count0, rest_count1);
    assign load_takes  = cycle_takes(bundle_out[31:20], bundle_out[11:0]);

    always_ff @(posedge head_clk) begin
        if (head_load) begin
            head_line_end                 <= bundle_out[40];
            head_index0                   <= bundle_out[39:32];
            head_count0                   <= bundle_out[31:20];
            head_index1                   <= bundle_out[19:12];
            head_count1                   <= bundle_out[11:0];
            {take0, take1, total, finish} <= load_takes;
        end else begin
            head_count0                   <= rest_count0;
            head_count1                   <= rest_count1;
            {take0, take1, total, finish} <= rest_takes;
        end
    end

    // ------------------------------------------------------------------------
    // Word assembly
    // ------------------------------------------------------------------------

    always_ff @(posedge clk_pix) begin
        if (!pix_rst_n || frame_start) begin
            pixel_position <= 12'd0;
        end else if (head_go) begin
            pixel_position <= line_end_now ? 12'd0 : end_position;
        end
    end

    spu_clock_gate u_assembly_gate (
        .clk       (clk_pix),
        .enable    (head_go),
        .scan_en   (scan_en),
        .gated_clk (assembly_clk)
    );

    always_ff @(posedge assembly_clk) begin
        assembly <= lane_new;
    end

    // A line that ends just past a word boundary needs a second write, which
    // goes out in the next free cycle together with line_done.
    always_ff @(posedge clk_pix) begin
        if (!pix_rst_n || frame_start) begin
            flush_pending <= 1'b0;
        end else if (flush_now) begin
            flush_pending <= 1'b0;
        end else if (head_go && line_end_now && crossing && spill) begin
            flush_pending <= 1'b1;
        end
    end

    always_ff @(posedge clk_pix) begin
        if (head_go && line_end_now && crossing && spill) begin
            flush_address <= end_position[11:4];
            flush_length  <= end_position;
        end
    end

    // ------------------------------------------------------------------------
    // Line buffer write
    // ------------------------------------------------------------------------

    assign output_load = flush_now || (head_go && produces_output);

    always_ff @(posedge clk_pix) begin
        if (!pix_rst_n || frame_start) begin
            line_write <= 1'b0;
            line_done  <= 1'b0;
        end else if (flush_now) begin
            line_write <= 1'b1;
            line_done  <= 1'b1;
        end else if (head_go && produces_output) begin
            line_write <= crossing || spill;
            line_done  <= line_end_now && !(crossing && spill);
        end else begin
            line_write <= 1'b0;
            line_done  <= 1'b0;
        end
    end

    spu_clock_gate u_output_gate (
        .clk       (clk_pix),
        .enable    (output_load),
        .scan_en   (scan_en),
        .gated_clk (output_clk)
    );

    always_ff @(posedge output_clk) begin
        if (flush_now) begin
            line_write_address <= flush_address;
            line_write_data    <= assembly;
            line_length        <= flush_length;
        end else begin
            line_write_address <= pixel_position[11:4];
            line_write_data    <= lane_out;
            line_length        <= end_position;
        end
    end

endmodule
