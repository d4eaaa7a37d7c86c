// ============================================================================
// spu_obj_buf.sv  Ping-pong object buffers and word stream to the parser
// ============================================================================

module spu_obj_buf (
    input  logic         clk_pix,
    input  logic         pix_rst_n,
    input  logic         fab_rst_pix_n,
    input  logic         scan_en,

    input  logic         fifo_read_valid,
    input  logic [128:0] fifo_read_data,
    output logic         fifo_read,

    output logic         word_valid,
    output logic [127:0] word_data,
    output logic         word_last,
    input  logic         word_ready,
    output logic         object_abort
);

    logic             flush;
    logic             flush_sampled;
    logic             fab_reset_seen;

    logic [1:0]       buffer_full;
    logic [7:0]       buffer_end0;
    logic [7:0]       buffer_end1;
    logic [1:0]       buffer_last;

    logic             fill_select;
    logic [7:0]       fill_address;
    logic             fill_write;
    logic             fill_complete;

    logic             read_select;
    logic [7:0]       read_address;
    logic             read_issue;
    logic             read_final;
    logic             pending_valid;
    logic             pending_select;
    logic             pending_last;

    logic [1:0]       ram_enable;
    logic [1:0]       ram_write;
    logic [7:0]       ram_address0;
    logic [7:0]       ram_address1;
    logic [127:0]     ram_read_data0;
    logic [127:0]     ram_read_data1;
    logic [127:0]     arrival_data;

    logic             word_pop;
    logic             skid_valid;
    logic [127:0]     skid_data;
    logic             skid_last;
    logic             kept_valid;
    logic [1:0]       kept_count;
    logic             head_from_skid;
    logic             head_from_ram;
    logic             skid_from_ram;
    logic             head_clk;
    logic             skid_clk;

    // ------------------------------------------------------------------------
    // Fabric reset
    // ------------------------------------------------------------------------

    assign flush = !fab_rst_pix_n;

    // The synchronizer output falls at any point of the cycle, so the abort
    // and the gates of both SRAMs take it through one register. Registers
    // that it resets sample it directly.
    always_ff @(posedge clk_pix) begin
        if (!pix_rst_n) begin
            flush_sampled  <= 1'b0;
            fab_reset_seen <= 1'b0;
            object_abort   <= 1'b0;
        end else begin
            flush_sampled  <= flush;
            fab_reset_seen <= flush_sampled;
            object_abort   <= flush_sampled & !fab_reset_seen;
        end
    end

    // ------------------------------------------------------------------------
    // Fill side
    // ------------------------------------------------------------------------

    assign fill_write    = fifo_read_valid & !buffer_full[fill_select] & !flush_sampled;
    assign fill_complete = (fill_address == 8'd255) | fifo_read_data[128];
    assign fifo_read     = fill_write;

    always_ff @(posedge clk_pix) begin
        if (!pix_rst_n || flush) begin
            fill_select  <= 1'b0;
            fill_address <= 8'd0;
        end else if (fill_write) begin
            if (fill_complete) begin
                fill_select  <= !fill_select;
                fill_address <= 8'd0;
            end else begin
                fill_address <= fill_address + 8'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Buffer state
    // ------------------------------------------------------------------------

    assign read_final = (read_address == (read_select ? buffer_end1 : buffer_end0));

    for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer_state
        always_ff @(posedge clk_pix) begin
            if (!pix_rst_n || flush) begin
                buffer_full[buffer] <= 1'b0;
            end else if (fill_write && fill_complete && (fill_select == 1'(buffer))) begin
                buffer_full[buffer] <= 1'b1;
            end else if (read_issue && read_final && (read_select == 1'(buffer))) begin
                buffer_full[buffer] <= 1'b0;
            end
        end

        always_ff @(posedge clk_pix) begin
            if (fill_write && fill_complete && (fill_select == 1'(buffer))) begin
                buffer_last[buffer] <= fifo_read_data[128];
            end
        end
    end

    always_ff @(posedge clk_pix) begin
        if (fill_write && fill_complete && !fill_select) begin
            buffer_end0 <= fill_address;
        end
        if (fill_write && fill_complete && fill_select) begin
            buffer_end1 <= fill_address;
        end
    end

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    assign word_pop   = word_valid & word_ready;
    assign kept_valid = word_pop ? skid_valid : word_valid;
    assign kept_count = {1'b0, word_valid} + {1'b0, skid_valid} - {1'b0, word_pop};

    // Issue only if the word returned next cycle finds a free register, even
    // when the parser takes nothing in that cycle.
    assign read_issue = buffer_full[read_select] & !flush_sampled & ((kept_count + {1'b0, pending_valid}) <= 2'd1);

    always_ff @(posedge clk_pix) begin
        if (!pix_rst_n || flush) begin
            read_select  <= 1'b0;
            read_address <= 8'd0;
        end else if (read_issue) begin
            if (read_final) begin
                read_select  <= !read_select;
                read_address <= 8'd0;
            end else begin
                read_address <= read_address + 8'd1;
            end
        end
    end

    always_ff @(posedge clk_pix) begin
        if (!pix_rst_n || flush) begin
            pending_valid <= 1'b0;
        end else begin
            pending_valid <= read_issue;
        end
    end

    always_ff @(posedge clk_pix) begin
        if (read_issue) begin
            pending_select <= read_select;
            pending_last   <= buffer_last[read_select] & read_final;
        end
    end

    // ------------------------------------------------------------------------
    // SRAMs
    // ------------------------------------------------------------------------

    assign ram_write[0]  = fill_write & !fill_select;
    assign ram_write[1]  = fill_write & fill_select;
    assign ram_enable[0] = ram_write[0] | (read_issue & !read_select);
    assign ram_enable[1] = ram_write[1] | (read_issue & read_select);
    assign ram_address0  = ram_write[0] ? fill_address : read_address;
    assign ram_address1  = ram_write[1] ? fill_address : read_address;

    spu_sram_256x128 u_buffer0 (
        .clk        (clk_pix),
        .enable     (ram_enable[0]),
        .write      (ram_write[0]),
        .address    (ram_address0),
        .write_data (fifo_read_data[127:0]),
        .read_data  (ram_read_data0)
    );

    spu_sram_256x128 u_buffer1 (
        .clk        (clk_pix),
        .enable     (ram_enable[1]),
        .write      (ram_write[1]),
        .address    (ram_address1),
        .write_data (fifo_read_data[127:0]),
        .read_data  (ram_read_data1)
    );

    assign arrival_data = pending_select ? ram_read_data1 : ram_read_data0;

    // ------------------------------------------------------------------------
    // Output and skid registers
    // ------------------------------------------------------------------------

    assign head_from_skid = word_pop & skid_valid;
    assign head_from_ram  = pending_valid & !kept_valid;
    assign skid_from_ram  = pending_valid & kept_valid;

    always_ff @(posedge clk_pix) begin
        if (!pix_rst_n || flush) begin
            word_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            word_valid <= kept_valid | pending_valid;
            skid_valid <= (skid_valid & !word_pop) | skid_from_ram;
        end
    end

    spu_clock_gate u_head_gate (
        .clk       (clk_pix),
        .enable    (head_from_skid | head_from_ram),
        .scan_en   (scan_en),
        .gated_clk (head_clk)
    );

    always_ff @(posedge head_clk) begin
        word_data <= head_from_skid ? skid_data : arrival_data;
        word_last <= head_from_skid ? skid_last : pending_last;
    end

    spu_clock_gate u_skid_gate (
        .clk       (clk_pix),
        .enable    (skid_from_ram),
        .scan_en   (scan_en),
        .gated_clk (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
        skid_data <= arrival_data;
        skid_last <= pending_last;
    end

endmodule
