// ============================================================================
// spu_line_buf.sv  Three rotating source line buffers
// ============================================================================

module spu_line_buf (
    input  logic         clk_pix,
    input  logic         pix_rst_n,
    input  logic         scan_en,
    input  logic         frame_start,

    // Expander write side
    output logic         line_write_ready,
    input  logic         line_write,
    input  logic [7:0]   line_write_address,
    input  logic [127:0] line_write_data,
    input  logic         line_done,
    input  logic [11:0]  line_length,

    // Scaler read side
    input  logic [11:0]  keep_from,
    input  logic [11:0]  read_line0,
    input  logic [11:0]  read_line1,
    output logic         lines_ready,
    output logic [11:0]  read_length0,
    output logic [11:0]  read_length1,
    input  logic         read_enable,
    input  logic [7:0]   read_address,
    output logic [127:0] read_data0,
    output logic [127:0] read_data1
);

    localparam int SLOTS = 3;

    localparam logic [1:0] SLOT_FREE    = 2'd0;
    localparam logic [1:0] SLOT_FILLING = 2'd1;
    localparam logic [1:0] SLOT_FULL    = 2'd2;

    logic [1:0]  slot_state  [SLOTS];
    logic [11:0] slot_line   [SLOTS];
    logic [11:0] slot_length [SLOTS];

    // ------------------------------------------------------------------------
    // Allocation
    // ------------------------------------------------------------------------
    logic [1:0]  fill_slot;
    logic [11:0] write_line;
    logic        fill_done;
    logic        any_free;
    logic [1:0]  free_slot;
    logic        allocate;

    assign fill_done = line_write_ready && line_done;

    always_comb begin
        any_free  = 1'b0;
        free_slot = 2'd0;
        for (int k = SLOTS - 1; k >= 0; k--) begin
            if (slot_state[k] == SLOT_FREE) begin
                any_free  = 1'b1;
                free_slot = 2'(k);
            end
        end
    end

    // A slot is taken in the cycle of line_done, so the expander can write
    // the next line without a gap whenever a slot is free.
    assign allocate = !frame_start && any_free && (!line_write_ready || line_done);

    always_ff @(posedge clk_pix) begin
        if (!pix_rst_n) begin
            line_write_ready <= 1'b0;
            fill_slot        <= 2'd0;
            write_line       <= 12'd0;
        end else if (frame_start) begin
            line_write_ready <= 1'b0;
            write_line       <= 12'd0;
        end else begin
            line_write_ready <= allocate || (line_write_ready && !line_done);
            if (allocate) begin
                fill_slot  <= free_slot;
                write_line <= write_line + 12'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Slot states
    // ------------------------------------------------------------------------
    for (genvar k = 0; k < SLOTS; k++) begin : g_slot
        logic       slot_filled;
        logic       slot_taken;
        logic       slot_stale;
        logic       line_clk;
        logic       length_clk;
        logic [1:0] state;

        assign slot_filled = fill_done && fill_slot == 2'(k);
        assign slot_taken  = allocate && free_slot == 2'(k);
        assign slot_stale  = slot_line[k] < keep_from;

        always_ff @(posedge clk_pix) begin
            if (!pix_rst_n || frame_start) begin
                state <= SLOT_FREE;
            end else begin
                case (state)
                    SLOT_FREE: begin
                        if (slot_taken) begin
                            state <= SLOT_FILLING;
                        end
                    end
                    SLOT_FILLING: begin
                        if (slot_filled) begin
                            state <= slot_stale ? SLOT_FREE : SLOT_FULL;
                        end
                    end
                    default: begin
                        if (slot_stale) begin
                            state <= SLOT_FREE;
                        end
                    end
                endcase
            end
        end

        assign slot_state[k] = state;

        spu_clock_gate u_line_gate (
            .clk       (clk_pix),
            .enable    (slot_taken || !pix_rst_n),
            .scan_en   (scan_en),
            .gated_clk (line_clk)
        );

        logic [11:0] line_number;
        logic [11:0] length;

        always_ff @(posedge line_clk) begin
            if (!pix_rst_n) begin
                line_number <= '0;
            end else begin
                line_number <= write_line;
            end
        end

        assign slot_line[k] = line_number;

        spu_clock_gate u_length_gate (
            .clk       (clk_pix),
            .enable    (slot_filled || !pix_rst_n),
            .scan_en   (scan_en),
            .gated_clk (length_clk)
        );

        always_ff @(posedge length_clk) begin
            if (!pix_rst_n) begin
                length <= '0;
            end else begin
                length <= line_length;
            end
        end

        assign slot_length[k] = length;
    end

    // ------------------------------------------------------------------------
    // Requested lines
    // ------------------------------------------------------------------------
    logic       found0;
    logic       found1;
    logic [1:0] match0;
    logic [1:0] match1;
    logic [1:0] read_slot0;
    logic [1:0] read_slot1;

    always_comb begin
        found0 = 1'b0;
        found1 = 1'b0;
        match0 = 2'd0;
        match1 = 2'd0;
        for (int k = SLOTS - 1; k >= 0; k--) begin
            if (slot_state[k] == SLOT_FULL && slot_line[k] == read_line0) begin
                found0 = 1'b1;
                match0 = 2'(k);
            end
            if (slot_state[k] == SLOT_FULL && slot_line[k] == read_line1) begin
                found1 = 1'b1;
                match1 = 2'(k);
            end
        end
    end

    always_ff @(posedge clk_pix) begin
        if (!pix_rst_n) begin
            lines_ready  <= 1'b0;
            read_slot0   <= 2'd0;
            read_slot1   <= 2'd0;
            read_length0 <= '0;
            read_length1 <= '0;
        end else begin
            lines_ready  <= found0 && found1 && !frame_start;
            read_slot0   <= match0;
            read_slot1   <= match1;
            read_length0 <= slot_length[match0];
            read_length1 <= slot_length[match1];
        end
    end

    // ------------------------------------------------------------------------
    // Line buffer SRAMs
    // ------------------------------------------------------------------------
    // When both taps need one line, both read slots are the same and that
    // SRAM is read once, and its word serves both taps.
    logic [127:0] read_word [SLOTS];
    logic [1:0]   word_slot0;
    logic [1:0]   word_slot1;
    logic [1:0]   data_slot0;
    logic [1:0]   data_slot1;

    for (genvar k = 0; k < SLOTS; k++) begin : g_sram
        logic         slot_write;
        logic         slot_read;
        logic         slot_read_done;
        logic         word_clk;
        logic [127:0] sram_data;
        logic [127:0] held_word;

        assign slot_write = line_write && line_write_ready && fill_slot == 2'(k);
        assign slot_read  = read_enable && (read_slot0 == 2'(k) || read_slot1 == 2'(k));

        spu_sram_256x128 u_line (
            .clk        (clk_pix),
            .enable     (slot_write || slot_read),
            .write      (slot_write),
            .address    (slot_write ? line_write_address : read_address),
            .write_data (line_write_data),
            .read_data  (sram_data)
        );

        always_ff @(posedge clk_pix) begin
            if (!pix_rst_n) begin
                slot_read_done <= 1'b0;
            end else begin
                slot_read_done <= slot_read;
            end
        end

        // Registered beside the SRAM, ahead of the slot select
        spu_clock_gate u_word_gate (
            .clk       (clk_pix),
            .enable    (slot_read_done || !pix_rst_n),
            .scan_en   (scan_en),
            .gated_clk (word_clk)
        );

        always_ff @(posedge word_clk) begin
            if (!pix_rst_n) begin
                held_word <= '0;
            end else begin
                held_word <= sram_data;
            end
        end

        assign read_word[k] = held_word;
    end

    // ------------------------------------------------------------------------
    // Slot select for the taps
    // ------------------------------------------------------------------------
    always_ff @(posedge clk_pix) begin
        if (!pix_rst_n) begin
            word_slot0 <= 2'd0;
            word_slot1 <= 2'd0;
            data_slot0 <= 2'd0;
            data_slot1 <= 2'd0;
        end else begin
            word_slot0 <= read_slot0;
            word_slot1 <= read_slot1;
            data_slot0 <= word_slot0;
            data_slot1 <= word_slot1;
        end
    end

    assign read_data0 = read_word[data_slot0];
    assign read_data1 = read_word[data_slot1];

endmodule
