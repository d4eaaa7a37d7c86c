// ============================================================================
// spu_regs.sv  AXI4-Lite slave and register file
// ============================================================================

module spu_regs #(
    parameter int H_TAPS = 4
) (
    input  logic        clk_axil,
    input  logic        axil_rst_n,
    input  logic        clk_pix,
    input  logic        pix_rst_n,
    input  logic        pix_rst_axil_n,
    input  logic        fab_rst_axil_n,
    input  logic        scan_en,

    // AXI4-Lite slave
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [11:0] s_axil_awaddr,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    output logic [1:0]  s_axil_bresp,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    input  logic [11:0] s_axil_araddr,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        irq,

    // Staged settings to spu_position
    output logic        staged_enable,
    output logic [11:0] staged_x0,
    output logic [11:0] staged_y0,
    output logic [11:0] staged_src_width,
    output logic [11:0] staged_src_height,
    output logic [11:0] staged_out_width,
    output logic [11:0] staged_out_height,
    output logic [16:0] staged_hstep,
    output logic [16:0] staged_vstep,
    output logic [15:0] staged_hphase,
    output logic [15:0] staged_vphase,
    output logic [11:0] video_width,
    output logic [11:0] video_height,
    output logic        commit_request,

    // Events and state from the pixel domain
    input  logic        commit_toggle,
    input  logic        frame_toggle,
    input  logic        underflow_toggle,
    input  logic        object_error_toggle,
    input  logic [11:0] underflow_line,
    input  logic        active_enable,
    input  logic [15:0] decode_time,
    input  logic        decode_toggle,

    // Palette write handshake
    output logic        palette_request,
    output logic [7:0]  palette_index,
    output logic [31:0] palette_data,
    input  logic        palette_ack,

    // Coefficient port
    output logic        coef_write,
    output logic [4:0]  coef_phase,
    output logic [2:0]  coef_tap,
    output logic [9:0]  coef_write_data,
    input  logic [9:0]  coef_read_data
);

    // ========================================================================
    // Register map
    // ========================================================================

    localparam logic [11:2] ADDR_ID         = 10'h000;
    localparam logic [11:2] ADDR_CTRL       = 10'h001;
    localparam logic [11:2] ADDR_STATUS     = 10'h002;
    localparam logic [11:2] ADDR_IRQ_STATUS = 10'h003;
    localparam logic [11:2] ADDR_IRQ_ENABLE = 10'h004;
    localparam logic [11:2] ADDR_VIDEO_SIZE = 10'h005;
    localparam logic [11:2] ADDR_OBJ_POS    = 10'h006;
    localparam logic [11:2] ADDR_OBJ_SRC    = 10'h007;
    localparam logic [11:2] ADDR_OBJ_OUT    = 10'h008;
    localparam logic [11:2] ADDR_HSTEP      = 10'h009;
    localparam logic [11:2] ADDR_VSTEP      = 10'h00A;
    localparam logic [11:2] ADDR_PHASE      = 10'h00B;
    localparam logic [11:2] ADDR_CONFIG     = 10'h00C;
    localparam logic [11:2] ADDR_DECODE_MAX = 10'h00D;
    localparam logic [11:2] ADDR_UNDERFLOW  = 10'h00E;

    localparam logic [31:0] BLOCK_ID        = 32'h5350_5502;
    localparam logic [1:0]  RESP_OKAY       = 2'b00;
    localparam logic [1:0]  RESP_SLVERR     = 2'b10;

    typedef enum logic [1:0] {
        WRITE_IDLE,
        WRITE_READY,
        WRITE_PALETTE,
        WRITE_RESPONSE
    } write_state_t;

    typedef enum logic [1:0] {
        READ_IDLE,
        READ_READY,
        READ_RESPONSE
    } read_state_t;

    function automatic logic [31:0] byte_merge(
        input logic [31:0] old_value,
        input logic [31:0] new_value,
        input logic [3:0]  strobe
    );
        logic [31:0] merged;
        for (int i = 0; i < 4; i++) begin
            merged[8*i +: 8] = strobe[i] ? new_value[8*i +: 8] : old_value[8*i +: 8];
        end
        return merged;
    endfunction

    function automatic logic is_coef_address(input logic [11:2] address);
        return address[11:9] == 3'b001 || address[11:9] == 3'b010;
    endfunction

    function automatic logic is_palette_address(input logic [11:2] address);
        return address[11:10] == 2'b10;
    endfunction

    // ========================================================================
    // Port input registers
    // ========================================================================

    logic        aw_valid_q;
    logic        w_valid_q;
    logic        ar_valid_q;
    logic [11:2] aw_address_q;
    logic [31:0] w_data_q;
    logic [3:0]  w_strobe_q;
    logic [11:2] ar_address_q;

    always_ff @(posedge clk_axil) begin
        if (!axil_rst_n) begin
            aw_valid_q <= 1'b0;
            w_valid_q  <= 1'b0;
            ar_valid_q <= 1'b0;
        end else begin
            aw_valid_q <= s_axil_awvalid;
            w_valid_q  <= s_axil_wvalid;
            ar_valid_q <= s_axil_arvalid;
        end
    end

    // The master holds address and data stable while valid is high, so these
    // samples are the transfer's contents in the cycle of its handshake.
    always_ff @(posedge clk_axil) begin
        aw_address_q <= s_axil_awaddr[11:2];
        w_data_q     <= s_axil_wdata;
        w_strobe_q   <= s_axil_wstrb;
        ar_address_q <= s_axil_araddr[11:2];
    end

    // ========================================================================
    // Reset state of the other domains
    // ========================================================================

    // The synchronizer outputs fall at any point of a cycle, so each enters
    // the logic here through one register.
    logic pix_in_reset;
    logic fab_in_reset;

    always_ff @(posedge clk_axil) begin
        pix_in_reset <= !pix_rst_axil_n;
        fab_in_reset <= !fab_rst_axil_n;
    end

    // ========================================================================
    // Write channel
    // ========================================================================

    write_state_t write_state;
    logic         write_ready;
    logic         write_now;
    logic         write_start;
    logic         write_is_coef;
    logic         write_is_palette;
    logic         palette_blocked;
    logic         palette_full_strobe;
    logic         bvalid_q;
    logic [1:0]   bresp_q;

    assign write_is_coef       = is_coef_address(aw_address_q);
    assign write_is_palette    = is_palette_address(aw_address_q);
    assign palette_full_strobe = w_strobe_q == 4'hF;

    // A new palette write waits for the four-phase handshake to return to
    // zero, and is not taken while the pixel domain is in reset.
    assign palette_blocked = palette_request || palette_ack || pix_in_reset;

    assign write_start = write_state == WRITE_IDLE
                      && aw_valid_q
                      && w_valid_q
                      && !(write_is_palette && palette_blocked);

    // The readies were raised in the cycle before, so the handshake happens
    // at the end of every WRITE_READY cycle.
    assign write_now = write_state == WRITE_READY;

    always_ff @(posedge clk_axil) begin
        if (!axil_rst_n) begin
            write_state <= WRITE_IDLE;
            write_ready <= 1'b0;
            bvalid_q    <= 1'b0;
            bresp_q     <= RESP_OKAY;
        end else begin
            case (write_state)
                WRITE_IDLE: begin
                    if (write_start) begin
                        write_state <= WRITE_READY;
                        write_ready <= 1'b1;
                    end
                end
                WRITE_READY: begin
                    write_ready <= 1'b0;
                    if (write_is_palette && palette_full_strobe) begin
                        write_state <= WRITE_PALETTE;
                    end else begin
                        write_state <= WRITE_RESPONSE;
                        bvalid_q    <= 1'b1;
                        bresp_q     <= (write_is_palette) ? RESP_SLVERR : RESP_OKAY;
                    end
                end
                WRITE_PALETTE: begin
                    if (palette_ack) begin
                        write_state <= WRITE_RESPONSE;
                        bvalid_q    <= 1'b1;
                        bresp_q     <= RESP_OKAY;
                    end
                end
                default: begin
                    if (s_axil_bready) begin
                        write_state <= WRITE_IDLE;
                        bvalid_q    <= 1'b0;
                    end
                end
            endcase
        end
    end

    // The reset synchronizer clears at once, so the readies and the response
    // fall with the reset instead of at the next clk_axil edge.
    assign s_axil_awready = write_ready & axil_rst_n;
    assign s_axil_wready  = write_ready & axil_rst_n;
    assign s_axil_bvalid  = bvalid_q & axil_rst_n;
    assign s_axil_bresp   = bresp_q;

    // ========================================================================
    // Palette request
    // ========================================================================

    logic palette_start;
    logic palette_clk;

    assign palette_start = write_now && write_is_palette && palette_full_strobe;

    always_ff @(posedge clk_axil) begin
        if (!axil_rst_n) begin
            palette_request <= 1'b0;
        end else if (palette_start) begin
            palette_request <= 1'b1;
        end else if (palette_ack) begin
            palette_request <= 1'b0;
        end
    end

    spu_clock_gate u_palette_gate (
        .clk       (clk_axil),
        .enable    (palette_start || !axil_rst_n),
        .scan_en   (scan_en),
        .gated_clk (palette_clk)
    );

    always_ff @(posedge palette_clk) begin
        if (!axil_rst_n) begin
            palette_index <= '0;
            palette_data  <= '0;
        end else begin
            palette_index <= aw_address_q[9:2];
            palette_data  <= w_data_q;
        end
    end

    // ========================================================================
    // Coefficient port
    // ========================================================================

    // One address serves both channels. A coefficient write holds it from its
    // ready cycle through its strobe cycle, and a coefficient read holds it in
    // its ready cycle. A read of another coefficient waits while a write holds
    // the address or claims it, and a read of the same one is accepted with
    // the write and returns the value from before it.
    read_state_t read_state;
    logic        read_start;
    logic        read_is_coef;
    logic        coef_write_claim;
    logic        coef_read_claim;
    logic        coef_address_held;
    logic [9:0]  coef_merged;

    assign read_is_coef      = is_coef_address(ar_address_q);
    assign coef_write_claim  = write_start && write_is_coef;
    assign coef_address_held = write_now && write_is_coef;

    assign coef_read_claim = read_state == READ_IDLE
                          && ar_valid_q
                          && read_is_coef
                          && (!coef_write_claim || ar_address_q == aw_address_q)
                          && !coef_address_held;

    always_ff @(posedge clk_axil) begin
        if (!axil_rst_n) begin
            coef_phase <= '0;
            coef_tap   <= '0;
        end else if (coef_write_claim) begin
            coef_phase <= aw_address_q[9:5] ^ 5'b10000;
            coef_tap   <= aw_address_q[4:2];
        end else if (coef_read_claim) begin
            coef_phase <= ar_address_q[9:5] ^ 5'b10000;
            coef_tap   <= ar_address_q[4:2];
        end
    end

    // Partial strobes keep the other byte of the stored coefficient.
    assign coef_merged[7:0] = w_strobe_q[0] ? w_data_q[7:0] : coef_read_data[7:0];
    assign coef_merged[9:8] = w_strobe_q[1] ? w_data_q[9:8] : coef_read_data[9:8];

    always_ff @(posedge clk_axil) begin
        if (!axil_rst_n) begin
            coef_write      <= 1'b0;
            coef_write_data <= '0;
        end else begin
            coef_write      <= write_now && write_is_coef;
            coef_write_data <= coef_merged;
        end
    end

    // ========================================================================
    // Register file
    // ========================================================================

    logic        ctrl_enable;
    logic        ctrl_commit;
    logic [3:0]  irq_status;
    logic [3:0]  irq_enable;
    logic [11:0] obj_x0;
    logic [11:0] obj_y0;
    logic [11:0] obj_src_width;
    logic [11:0] obj_src_height;
    logic [11:0] obj_out_width;
    logic [11:0] obj_out_height;
    logic [16:0] hstep;
    logic [16:0] vstep;
    logic [15:0] hphase;
    logic [15:0] vphase;

    logic [31:0] ctrl_image;
    logic [31:0] irq_enable_image;
    logic [31:0] video_size_image;
    logic [31:0] obj_pos_image;
    logic [31:0] obj_src_image;
    logic [31:0] obj_out_image;
    logic [31:0] hstep_image;
    logic [31:0] vstep_image;
    logic [31:0] phase_image;

    assign ctrl_image       = {30'd0, ctrl_commit, ctrl_enable};
    assign irq_enable_image = {28'd0, irq_enable};
    assign video_size_image = {4'd0, video_height, 4'd0, video_width};
    assign obj_pos_image    = {4'd0, obj_y0, 4'd0, obj_x0};
    assign obj_src_image    = {4'd0, obj_src_height, 4'd0, obj_src_width};
    assign obj_out_image    = {4'd0, obj_out_height, 4'd0, obj_out_width};
    assign hstep_image      = {15'd0, hstep};
    assign vstep_image      = {15'd0, vstep};
    assign phase_image      = {vphase, hphase};

    logic write_ctrl;
    logic write_irq_status;
    logic write_irq_enable;
    logic write_video_size;
    logic write_obj_pos;
    logic write_obj_src;
    logic write_obj_out;
    logic write_hstep;
    logic write_vstep;
    logic write_phase;
    logic write_decode_max;

    assign write_ctrl       = write_now && aw_address_q == ADDR_CTRL;
    assign write_irq_status = write_now && aw_address_q == ADDR_IRQ_STATUS;
    assign write_irq_enable = write_now && aw_address_q == ADDR_IRQ_ENABLE;
    assign write_video_size = write_now && aw_address_q == ADDR_VIDEO_SIZE;
    assign write_obj_pos    = write_now && aw_address_q == ADDR_OBJ_POS;
    assign write_obj_src    = write_now && aw_address_q == ADDR_OBJ_SRC;
    assign write_obj_out    = write_now && aw_address_q == ADDR_OBJ_OUT;
    assign write_hstep      = write_now && aw_address_q == ADDR_HSTEP;
    assign write_vstep      = write_now && aw_address_q == ADDR_VSTEP;
    assign write_phase      = write_now && aw_address_q == ADDR_PHASE;
    assign write_decode_max = write_now && aw_address_q == ADDR_DECODE_MAX;

    logic [31:0] ctrl_merged;
    logic [31:0] irq_enable_merged;
    logic [31:0] video_size_merged;
    logic [31:0] obj_pos_merged;
    logic [31:0] obj_src_merged;
    logic [31:0] obj_out_merged;
    logic [31:0] hstep_merged;
    logic [31:0] vstep_merged;
    logic [31:0] phase_merged;

    assign ctrl_merged       = byte_merge(ctrl_image,       w_data_q, w_strobe_q);
    assign irq_enable_merged = byte_merge(irq_enable_image, w_data_q, w_strobe_q);
    assign video_size_merged = byte_merge(video_size_image, w_data_q, w_strobe_q);
    assign obj_pos_merged    = byte_merge(obj_pos_image,    w_data_q, w_strobe_q);
    assign obj_src_merged    = byte_merge(obj_src_image,    w_data_q, w_strobe_q);
    assign obj_out_merged    = byte_merge(obj_out_image,    w_data_q, w_strobe_q);
    assign hstep_merged      = byte_merge(hstep_image,      w_data_q, w_strobe_q);
    assign vstep_merged      = byte_merge(vstep_image,      w_data_q, w_strobe_q);
    assign phase_merged      = byte_merge(phase_image,      w_data_q, w_strobe_q);

    // Pixel-domain events
    logic [4:0] event_toggles;
    logic [4:0] event_sample;
    logic [4:0] event_seen;
    logic [4:0] events;

    assign event_toggles = {decode_toggle, object_error_toggle, underflow_toggle, frame_toggle, commit_toggle};

    // The toggles restart from zero with the pixel domain, so the detector
    // follows them without events while either domain is in reset.
    always_ff @(posedge clk_axil) begin
        if (!axil_rst_n || !pix_rst_axil_n) begin
            event_sample <= event_toggles;
            event_seen   <= event_toggles;
        end else begin
            event_sample <= event_toggles;
            event_seen   <= event_sample;
        end
    end

    assign events = event_sample ^ event_seen;

    // The commit point samples ctrl_commit and commit_sequence at a clk_pix
    // edge, and its event is acted on here three or four clk_pix cycles
    // later. commit_taken keeps the sequence bit that the commit point saw,
    // taken on clk_pix where the commit toggle changes. Accepted writes are
    // at least three clk_axil cycles apart, so one bit tells whether a
    // request has been written since the commit point.
    logic commit_write;
    logic commit_sequence;
    logic commit_sequence_pix;
    logic commit_toggle_pix;
    logic commit_taken;

    assign commit_write = write_ctrl && w_strobe_q[0] && w_data_q[1];

    always_ff @(posedge clk_pix) begin
        if (!pix_rst_n) begin
            commit_toggle_pix <= 1'b0;
        end else begin
            commit_toggle_pix <= commit_toggle;
        end
    end

    always_ff @(posedge clk_pix) begin
        commit_sequence_pix <= commit_sequence;
        if (commit_toggle != commit_toggle_pix) begin
            commit_taken <= commit_sequence_pix;
        end
    end

    // Control and interrupt registers
    logic [3:0] irq_status_next;
    logic [3:0] irq_enable_next;
    logic [3:0] irq_clear;

    assign irq_clear       = (write_irq_status && w_strobe_q[0]) ? w_data_q[3:0] : 4'd0;
    assign irq_status_next = (irq_status & ~irq_clear) | events[3:0];
    assign irq_enable_next = write_irq_enable ? irq_enable_merged[3:0] : irq_enable;

    always_ff @(posedge clk_axil) begin
        if (!axil_rst_n) begin
            ctrl_enable     <= 1'b0;
            ctrl_commit     <= 1'b0;
            commit_sequence <= 1'b0;
            irq_status      <= '0;
            irq_enable      <= '0;
            irq             <= 1'b0;
        end else begin
            if (write_ctrl) begin
                ctrl_enable <= ctrl_merged[0];
            end

            // A commit event clears only the request that its commit point
            // took, so a request written after that point is kept.
            if (commit_write) begin
                ctrl_commit     <= 1'b1;
                commit_sequence <= !commit_sequence;
            end else if (events[0] && commit_taken == commit_sequence) begin
                ctrl_commit <= 1'b0;
            end

            irq_status <= irq_status_next;
            irq_enable <= irq_enable_next;
            irq        <= |(irq_status_next & irq_enable_next);
        end
    end

    // First underflowed line and underflow count
    logic        underflow_valid;
    logic [11:0] underflow_first;
    logic [11:0] underflow_count;
    logic [31:0] underflow_image;

    assign underflow_image = {underflow_valid, 3'd0, underflow_count, 4'd0, underflow_first};

    // The line register in the pixel domain holds its value from the
    // underflow until the next one, so it is stable when the event arrives.
    always_ff @(posedge clk_axil) begin
        if (!axil_rst_n) begin
            underflow_valid <= 1'b0;
            underflow_first <= '0;
            underflow_count <= '0;
        end else if (irq_clear[2]) begin
            underflow_valid <= events[2];
            underflow_first <= events[2] ? underflow_line : 12'd0;
            underflow_count <= {11'd0, events[2]};
        end else if (events[2]) begin
            underflow_valid <= 1'b1;
            if (!underflow_valid) begin
                underflow_first <= underflow_line;
            end
            if (underflow_count != 12'hFFF) begin
                underflow_count <= underflow_count + 12'd1;
            end
        end
    end

    // Staged settings, one gated bank each
    logic video_size_clk;
    logic obj_pos_clk;
    logic obj_src_clk;
    logic obj_out_clk;
    logic hstep_clk;
    logic vstep_clk;
    logic phase_clk;

    spu_clock_gate u_video_size_gate (
        .clk       (clk_axil),
        .enable    (write_video_size || !axil_rst_n),
        .scan_en   (scan_en),
        .gated_clk (video_size_clk)
    );

    spu_clock_gate u_obj_pos_gate (
        .clk       (clk_axil),
        .enable    (write_obj_pos || !axil_rst_n),
        .scan_en   (scan_en),
        .gated_clk (obj_pos_clk)
    );

    spu_clock_gate u_obj_src_gate (
        .clk       (clk_axil),
        .enable    (write_obj_src || !axil_rst_n),
        .scan_en   (scan_en),
        .gated_clk (obj_src_clk)
    );

    spu_clock_gate u_obj_out_gate (
        .clk       (clk_axil),
        .enable    (write_obj_out || !axil_rst_n),
        .scan_en   (scan_en),
        .gated_clk (obj_out_clk)
    );

    spu_clock_gate u_hstep_gate (
        .clk       (clk_axil),
        .enable    (write_hstep || !axil_rst_n),
        .scan_en   (scan_en),
        .gated_clk (hstep_clk)
    );

    spu_clock_gate u_vstep_gate (
        .clk       (clk_axil),
        .enable    (write_vstep || !axil_rst_n),
        .scan_en   (scan_en),
        .gated_clk (vstep_clk)
    );

    spu_clock_gate u_phase_gate (
        .clk       (clk_axil),
        .enable    (write_phase || !axil_rst_n),
        .scan_en   (scan_en),
        .gated_clk (phase_clk)
    );

    always_ff @(posedge video_size_clk) begin
        if (!axil_rst_n) begin
            video_width  <= 12'd3840;
            video_height <= 12'd2160;
        end else begin
            video_width  <= video_size_merged[11:0];
            video_height <= video_size_merged[27:16];
        end
    end

    always_ff @(posedge obj_pos_clk) begin
        if (!axil_rst_n) begin
            obj_x0 <= '0;
            obj_y0 <= '0;
        end else begin
            obj_x0 <= obj_pos_merged[11:0];
            obj_y0 <= obj_pos_merged[27:16];
        end
    end

    always_ff @(posedge obj_src_clk) begin
        if (!axil_rst_n) begin
            obj_src_width  <= '0;
            obj_src_height <= '0;
        end else begin
            obj_src_width  <= obj_src_merged[11:0];
            obj_src_height <= obj_src_merged[27:16];
        end
    end

    always_ff @(posedge obj_out_clk) begin
        if (!axil_rst_n) begin
            obj_out_width  <= '0;
            obj_out_height <= '0;
        end else begin
            obj_out_width  <= obj_out_merged[11:0];
            obj_out_height <= obj_out_merged[27:16];
        end
    end

    always_ff @(posedge hstep_clk) begin
        if (!axil_rst_n) begin
            hstep <= 17'h1_0000;
        end else begin
            hstep <= hstep_merged[16:0];
        end
    end

    always_ff @(posedge vstep_clk) begin
        if (!axil_rst_n) begin
            vstep <= 17'h1_0000;
        end else begin
            vstep <= vstep_merged[16:0];
        end
    end

    always_ff @(posedge phase_clk) begin
        if (!axil_rst_n) begin
            hphase <= '0;
            vphase <= '0;
        end else begin
            hphase <= phase_merged[15:0];
            vphase <= phase_merged[31:16];
        end
    end

    assign staged_enable     = ctrl_enable;
    assign staged_x0         = obj_x0;
    assign staged_y0         = obj_y0;
    assign staged_src_width  = obj_src_width;
    assign staged_src_height = obj_src_height;
    assign staged_out_width  = obj_out_width;
    assign staged_out_height = obj_out_height;
    assign staged_hstep      = hstep;
    assign staged_vstep      = vstep;
    assign staged_hphase     = hphase;
    assign staged_vphase     = vphase;
    assign commit_request    = ctrl_commit;

    // ========================================================================
    // Pixel-domain state
    // ========================================================================

    // Sampled on clk_axil by timed synchronous paths from clk_pix registers.
    // The decode time is sampled with its toggle.
    logic        active_sample;
    logic [15:0] decode_time_sample;
    logic [15:0] decode_max;

    always_ff @(posedge clk_axil) begin
        if (!axil_rst_n) begin
            active_sample      <= 1'b0;
            decode_time_sample <= '0;
        end else begin
            active_sample      <= active_enable;
            decode_time_sample <= decode_time;
        end
    end

    // Longest line decode time since the last write
    always_ff @(posedge clk_axil) begin
        if (!axil_rst_n) begin
            decode_max <= '0;
        end else if (write_decode_max) begin
            decode_max <= events[4] ? decode_time_sample : 16'd0;
        end else if (events[4] && decode_time_sample > decode_max) begin
            decode_max <= decode_time_sample;
        end
    end

    // ========================================================================
    // Read channel
    // ========================================================================

    logic        read_ready;
    logic        read_now;
    logic        rvalid_q;
    logic [31:0] read_value;
    logic [31:0] status_image;
    logic [31:0] rdata_q;
    logic        rdata_clk;

    assign read_start = read_state == READ_IDLE
                     && ar_valid_q
                     && (!read_is_coef || coef_read_claim);

    assign read_now = read_state == READ_READY;

    always_ff @(posedge clk_axil) begin
        if (!axil_rst_n) begin
            read_state <= READ_IDLE;
            read_ready <= 1'b0;
            rvalid_q   <= 1'b0;
        end else begin
            case (read_state)
                READ_IDLE: begin
                    if (read_start) begin
                        read_state <= READ_READY;
                        read_ready <= 1'b1;
                    end
                end
                READ_READY: begin
                    read_state <= READ_RESPONSE;
                    read_ready <= 1'b0;
                    rvalid_q   <= 1'b1;
                end
                default: begin
                    if (s_axil_rready) begin
                        read_state <= READ_IDLE;
                        rvalid_q   <= 1'b0;
                    end
                end
            endcase
        end
    end

    assign status_image = {27'd0, active_sample, palette_request, fab_in_reset, pix_in_reset, ctrl_commit};

    always_comb begin
        read_value = 32'd0;
        if (read_is_coef) begin
            read_value = {22'd0, coef_read_data};
        end else begin
            case (ar_address_q)
                ADDR_ID:         read_value = BLOCK_ID;
                ADDR_CTRL:       read_value = ctrl_image;
                ADDR_STATUS:     read_value = status_image;
                ADDR_IRQ_STATUS: read_value = {28'd0, irq_status};
                ADDR_IRQ_ENABLE: read_value = irq_enable_image;
                ADDR_VIDEO_SIZE: read_value = video_size_image;
                ADDR_OBJ_POS:    read_value = obj_pos_image;
                ADDR_OBJ_SRC:    read_value = obj_src_image;
                ADDR_OBJ_OUT:    read_value = obj_out_image;
                ADDR_HSTEP:      read_value = hstep_image;
                ADDR_VSTEP:      read_value = vstep_image;
                ADDR_PHASE:      read_value = phase_image;
                ADDR_CONFIG:     read_value = 32'(H_TAPS);
                ADDR_DECODE_MAX: read_value = {16'd0, decode_max};
                ADDR_UNDERFLOW:  read_value = underflow_image;
                default:         read_value = 32'd0;
            endcase
        end
    end

    spu_clock_gate u_rdata_gate (
        .clk       (clk_axil),
        .enable    (read_now || !axil_rst_n),
        .scan_en   (scan_en),
        .gated_clk (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
        if (!axil_rst_n) begin
            rdata_q <= '0;
        end else begin
            rdata_q <= read_value;
        end
    end

    // Cleared with the reset, as on the write channel
    assign s_axil_arready = read_ready & axil_rst_n;
    assign s_axil_rvalid  = rvalid_q & axil_rst_n;
    assign s_axil_rdata   = rdata_q;
    assign s_axil_rresp   = RESP_OKAY;

endmodule
