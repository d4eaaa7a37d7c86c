// ============================================================================
// spu_stream_fifo.sv  Eight-word dual-clock FIFO from clk_fab to clk_pix
// ============================================================================

module spu_stream_fifo (
    input  logic         clk_fab,
    input  logic         fab_rst_n,
    input  logic         pix_rst_fab_n,
    input  logic         clk_pix,
    input  logic         pix_rst_n,
    input  logic         fab_rst_pix_n,
    input  logic         scan_en,

    input  logic         fifo_write,
    input  logic [128:0] fifo_write_data,
    output logic [3:0]   fifo_write_level,

    output logic         fifo_read_valid,
    output logic [128:0] fifo_read_data,
    input  logic         fifo_read
);

    localparam int DEPTH = 8;

    logic         write_rst_n;
    logic [2:0]   write_address;
    logic [3:0]   write_pointer;
    logic [3:0]   write_pointer_next;
    logic [3:0]   write_gray;
    logic [3:0]   read_gray_sync;
    logic [3:0]   read_pointer_sync;

    logic         read_rst_n;
    logic [2:0]   read_address;
    logic [7:0]   read_entry;
    logic [128:0] read_word;
    logic [3:0]   read_pointer;
    logic [3:0]   read_pointer_next;
    logic [3:0]   read_gray;
    logic [3:0]   write_gray_sync;
    logic         fifo_empty;
    logic         read_load;
    logic         read_clk;

    logic [128:0] entry_data [DEPTH];

    // ------------------------------------------------------------------------
    // Write side (clk_fab)
    // ------------------------------------------------------------------------

    // The pointer's top bit is the Gray code's top bit, so only the address
    // is kept in binary.
    assign write_rst_n        = fab_rst_n & pix_rst_fab_n;
    assign write_pointer      = {write_gray[3], write_address};
    assign write_pointer_next = write_pointer + 4'd1;

    always_ff @(posedge clk_fab) begin
        if (!write_rst_n) begin
            write_address <= 3'd0;
            write_gray    <= 4'd0;
        end else if (fifo_write) begin
            write_address <= write_pointer_next[2:0];
            write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    spu_sync #(
        .WIDTH (4)
    ) u_read_gray_sync (
        .clk      (clk_fab),
        .rst_n    (write_rst_n),
        .async_in (read_gray),
        .sync_out (read_gray_sync)
    );

    // Gray to binary
    assign read_pointer_sync[3] = read_gray_sync[3];
    assign read_pointer_sync[2] = ^read_gray_sync[3:2];
    assign read_pointer_sync[1] = ^read_gray_sync[3:1];
    assign read_pointer_sync[0] = ^read_gray_sync[3:0];

    assign fifo_write_level = write_pointer + {3'd0, fifo_write} - read_pointer_sync;

    // ------------------------------------------------------------------------
    // Storage (clk_fab)
    // ------------------------------------------------------------------------

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic         entry_clk;
        logic [128:0] entry_word;

        spu_clock_gate u_entry_gate (
            .clk       (clk_fab),
            .enable    (fifo_write && (write_address == 3'(entry))),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_word <= fifo_write_data;
        end

        assign entry_data[entry] = entry_word;
    end

    // ------------------------------------------------------------------------
    // Read side (clk_pix)
    // ------------------------------------------------------------------------

    assign read_rst_n = pix_rst_n & fab_rst_pix_n;

    spu_sync #(
        .WIDTH (4)
    ) u_write_gray_sync (
        .clk      (clk_pix),
        .rst_n    (read_rst_n),
        .async_in (write_gray),
        .sync_out (write_gray_sync)
    );

    assign fifo_empty        = (read_gray == write_gray_sync);
    assign read_load         = !fifo_empty && (!fifo_read_valid || fifo_read);
    assign read_pointer      = {read_gray[3], read_address};
    assign read_pointer_next = read_pointer + 4'd1;

    always_ff @(posedge clk_pix) begin
        if (!read_rst_n) begin
            read_address    <= 3'd0;
            read_entry      <= 8'd1;
            read_gray       <= 4'd0;
            fifo_read_valid <= 1'b0;
        end else if (read_load) begin
            read_address    <= read_pointer_next[2:0];
            read_entry      <= {read_entry[6:0], read_entry[7]};
            read_gray       <= read_pointer_next ^ (read_pointer_next >> 1);
            fifo_read_valid <= 1'b1;
        end else if (fifo_read) begin
            fifo_read_valid <= 1'b0;
        end
    end

    // The word is taken from the clk_fab storage only when the synchronized
    // write pointer shows it written, so the read register is the capture.
    spu_clock_gate u_read_gate (
        .clk       (clk_pix),
        .enable    (read_load),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    // One-hot select of the word, beside the binary address of the pointer
    always_comb begin
        read_word = 129'd0;
        for (int entry = 0; entry < DEPTH; entry++) begin
            read_word = read_word | (entry_data[entry] & {129{read_entry[entry]}});
        end
    end

    always_ff @(posedge read_clk) begin
        fifo_read_data <= read_word;
    end

endmodule
