// ============================================================================
// spu_tb.sv  Self-checking top-level testbench of the overlay unit
// ============================================================================

module spu_tb;

    import spu_model_pkg::*;
    import spu_tb_pkg::*;

    // ========================================================================
    // Register map
    // ========================================================================

    localparam int REG_ID         = 12'h000;
    localparam int REG_CTRL       = 12'h004;
    localparam int REG_STATUS     = 12'h008;
    localparam int REG_IRQ_STATUS = 12'h00C;
    localparam int REG_IRQ_ENABLE = 12'h010;
    localparam int REG_VIDEO_SIZE = 12'h014;
    localparam int REG_OBJ_POS    = 12'h018;
    localparam int REG_OBJ_SRC    = 12'h01C;
    localparam int REG_OBJ_OUT    = 12'h020;
    localparam int REG_HSTEP      = 12'h024;
    localparam int REG_VSTEP      = 12'h028;
    localparam int REG_PHASE      = 12'h02C;
    localparam int REG_CONFIG     = 12'h030;
    localparam int REG_DECODE_MAX = 12'h034;
    localparam int REG_UNDERFLOW_POS = 12'h038;
    localparam int REG_COEF       = 12'h200;
    localparam int REG_PALETTE    = 12'h800;

    localparam int ID_VALUE       = 32'h5350_5502;
    localparam int RESP_OKAY      = 0;
    localparam int RESP_SLVERR    = 2;

    localparam int IRQ_COMMIT_DONE = 1;
    localparam int IRQ_FRAME       = 2;
    localparam int IRQ_UNDERFLOW   = 4;
    localparam int IRQ_OBJ_ERROR   = 8;

    localparam int RING            = 64;
    localparam int LATENCY         = 6;

    // Inputs change this long after the clock edge that they follow
    localparam real DRIVE          = 0.05;

    // Outputs are judged this long after a change, once zero-delay paths settle
    localparam real SETTLE         = 0.001;

    // ========================================================================
    // Ports and block
    // ========================================================================

    logic         clk_pix;
    logic         clk_axil;
    logic         clk_fab;
    logic         rst_pix_n;
    logic         rst_axil_n;
    logic         rst_fab_n;
    logic         test_mode;
    logic         scan_en;
    logic [15:0]  scan_in;
    logic [15:0]  scan_out;

    logic         vid_in_valid;
    logic         vid_in_sof;
    logic         vid_in_eol;
    logic [9:0]   vid_in_y;
    logic [9:0]   vid_in_cb;
    logic [9:0]   vid_in_cr;
    logic         vid_out_valid;
    logic         vid_out_sof;
    logic         vid_out_eol;
    logic [9:0]   vid_out_y;
    logic [9:0]   vid_out_cb;
    logic [9:0]   vid_out_cr;

    logic         s_axis_tvalid;
    logic         s_axis_tready;
    logic [127:0] s_axis_tdata;
    logic         s_axis_tlast;

    logic         s_axil_awvalid;
    logic         s_axil_awready;
    logic [11:0]  s_axil_awaddr;
    logic [2:0]   s_axil_awprot;
    logic         s_axil_wvalid;
    logic         s_axil_wready;
    logic [31:0]  s_axil_wdata;
    logic [3:0]   s_axil_wstrb;
    logic         s_axil_bvalid;
    logic         s_axil_bready;
    logic [1:0]   s_axil_bresp;
    logic         s_axil_arvalid;
    logic         s_axil_arready;
    logic [11:0]  s_axil_araddr;
    logic [2:0]   s_axil_arprot;
    logic         s_axil_rvalid;
    logic         s_axil_rready;
    logic [31:0]  s_axil_rdata;
    logic [1:0]   s_axil_rresp;
    logic         irq;

    spu dut (
        .clk_pix        (clk_pix),
        .clk_axil       (clk_axil),
        .clk_fab        (clk_fab),
        .rst_pix_n      (rst_pix_n),
        .rst_axil_n     (rst_axil_n),
        .rst_fab_n      (rst_fab_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .vid_in_valid   (vid_in_valid),
        .vid_in_sof     (vid_in_sof),
        .vid_in_eol     (vid_in_eol),
        .vid_in_y       (vid_in_y),
        .vid_in_cb      (vid_in_cb),
        .vid_in_cr      (vid_in_cr),
        .vid_out_valid  (vid_out_valid),
        .vid_out_sof    (vid_out_sof),
        .vid_out_eol    (vid_out_eol),
        .vid_out_y      (vid_out_y),
        .vid_out_cb     (vid_out_cb),
        .vid_out_cr     (vid_out_cr),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tready  (s_axis_tready),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tlast   (s_axis_tlast),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awprot  (s_axil_awprot),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arprot  (s_axil_arprot),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .irq            (irq)
    );

    // ========================================================================
    // Run control and reporting
    // ========================================================================

    string  test_list;
    string  tests[$];
    string  test_name;
    int     failed_tests;
    int     seed;
    real    period_ns;
    real    fab_offset_ns;
    real    watchdog_ns;
    int     errors;
    bit     trace_writes;
    int     max_pixel_errors;
    int     notes;
    int     taps;
    longint checked_pixels;
    longint window_pixels;
    bit     finished;
    bit     checks_armed;

    function automatic void fail(string message);
        errors++;
        if (errors <= 40 + max_pixel_errors)
            $display("ERROR %0.3f ns (pixel cycle %0d): %s", $realtime, pix_cycle, message);
        if (errors == 40 + max_pixel_errors) begin
            $display("ERROR too many errors, run stopped");
            $display("BENCH FAIL %s: %0d errors", test_name, errors);
            $finish;
        end
    endfunction

    function automatic void note(string message);
        notes++;
        $display("NOTE %0.3f ns: %s", $realtime, message);
    endfunction

    // Every variable starts known, since gate runs fill the bench's own
    // uninitialised variables at random.
    function automatic void state_to_zero();
        pix_reset_count       = 0;
        axil_reset_count      = 0;
        fab_reset_count       = 0;
        taps                  = 4;
        last_palette_response = 0;
        palette_accept_cycle  = 0;
        palette_in_flight     = 0;
        palette_pending_entry = 0;
        palette_pending_value = 0;
        sweep_active          = 0;
        sweep_accepted        = 0;
        sweep_responded       = 0;
        sweep_seen            = 0;
        sweep_old_seen        = 0;
        sweep_new_seen        = 0;
        sweep_lead            = 0;
        sweep_done_cycle      = 0;
        for (int i = 0; i < 256; i++) begin
            palette_model[i]     = 0;
            palette_uncertain[i] = 0;
            palette_alternate[i] = 0;
            sweep_old[i]         = 0;
            sweep_new[i]         = 0;
            sweep_order[i]       = i;
            sweep_accept[i]      = 0;
            sweep_response[i]    = 0;
        end
        registers_to_reset_values();
        stream_queue.delete();
        block_objects.delete();
        beats_accepted     = 0;
        beats_since_fab_reset = 0;
        position_known     = 0;
        take_after_pix_reset = 1;
        commit_since_sof   = 0;
        model_line         = 0;
        model_col          = 0;
        current_frame      = null;
        taken_frame        = null;
        commit_count       = 0;
        sof_count          = 0;
        commit_cycle       = 0;
        sof_cycle          = 0;
        frame_number       = 0;
        underflow_lines    = 0;
        underflow_mark     = 0;
        line_period        = 64;
        pending_valid      = 0;
        pending_item       = null;
        pending_at_sof     = 0;
        pending_mode       = MODE_STRICT;
        next_mode          = MODE_STRICT;
        next_lenient_until = 0;
        pending_alternate  = 0;
        pending_primary_until   = 0;
        pending_alternate_after = 0;
        for (int i = 0; i < RING; i++) begin
            ring_valid[i] = 0;
            ring_sof[i]   = 0;
            ring_eol[i]   = 0;
            ring_video[i] = 0;
            ring_reset[i] = 1;
            ring_frame[i] = null;
            ring_oy[i]    = -1;
            ring_ox[i]    = -1;
            ring_line[i]  = -1;
            ring_col[i]   = -1;
        end
        first_reset_edge      = 0;
        first_input_cycle     = 0;
        first_output_cycle    = 0;
        pixel_errors          = 0;
        detailed_frame        = -1;
        axil_write_busy       = 0;
        axil_read_busy        = 0;
        last_write_accept     = 0;
        last_read_accept      = 0;
        last_write_accept_pix = 0;
        write_pending         = 0;
        write_pending_palette = 0;
        write_pending_since   = 0;
        read_pending          = 0;
        read_pending_since    = 0;
        last_bvalid           = 0;
        last_bready           = 0;
        last_bresp            = 0;
        last_rvalid           = 0;
        last_rready           = 0;
        last_rdata            = 0;
        pix_axil_before       = 0;
        pix_output_reset      = 1;
        feeder_on             = 0;
        feeder_width          = 0;
        feeder_height         = 0;
        feeder_style          = 0;
        feeder_offset         = 0;
    endfunction

    // A test's scenario ends with finish_run. The test sequence then prints
    // its summary and starts the next test.
    event test_finished;

    task automatic finish_run();
        -> test_finished;
    endtask

    task automatic test_summary();
        finished = 1;
        $display("SUMMARY %s: %0d pixels checked, %0d inside windows, %0d errors", test_name,
                 checked_pixels, window_pixels, errors);
        if (errors != 0) begin
            failed_tests++;
            $display("BENCH FAIL %s: %0d errors", test_name, errors);
        end
    endtask

    task automatic bench_verdict();
        if (failed_tests == 0)
            $display("BENCH PASS");
        else if (tests.size() > 1)
            $display("BENCH FAIL %s: %0d of %0d tests failed", test_list, failed_tests, tests.size());
        $finish;
    endtask

    function automatic void split_list(input string text, ref string items[$]);
        int start;
        start = 0;
        for (int i = 0; i <= text.len(); i++)
            if (i == text.len() || text[i] == ",") begin
                items.push_back(text.substr(start, i - 1));
                start = i + 1;
            end
    endfunction

    // Tests that run after another in its run, so that the runs stay at
    // twelve
    function automatic void add_followers(ref string items[$]);
        string followers[string];
        string listed[$];
        followers["reset_pix"]     = "reset_pix_edge";
        followers["late_objects"]  = "late_errors";
        followers["underflow_pos"] = "underflow_reset";
        foreach (items[i]) begin
            listed.push_back(items[i]);
            if (followers.exists(items[i]))
                listed.push_back(followers[items[i]]);
        end
        items = listed;
    endfunction

    // Bench state at the start of every test
    function automatic void test_state_to_zero();
        random_seed(seed);
        state_to_zero();
        write_issued    = 0;
        write_completed = 0;
        read_issued     = 0;
        read_completed  = 0;
        errors          = 0;
        notes           = 0;
        checked_pixels  = 0;
        window_pixels   = 0;
        finished        = 0;
        checks_armed    = 0;
    endfunction

    initial begin
        if (!$value$plusargs("test=%s", test_list))
            test_list = "workload";
        split_list(test_list, tests);
        add_followers(tests);
        test_name = tests[0];
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        trace_writes = $test$plusargs("trace_writes");
        if (!$value$plusargs("max_pixel_errors=%d", max_pixel_errors))
            max_pixel_errors = 12;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.930;
        if (period_ns < 0.2 || period_ns > 100.0)
            period_ns = 0.930;
        fab_offset_ns = 1.0 + 0.010 * ((seed * 37) % 124) + 0.001 * (3 + (seed % 5));
        failed_tests = 0;
        test_state_to_zero();
    end

    // ========================================================================
    // Clocks
    // ========================================================================

    // clk_axil toggles on every clk_pix rising edge, so its rising edges fall
    // on every other clk_pix rising edge with no skew between the two.
    longint pix_cycle;
    longint axil_cycle;
    longint fab_cycle;

    // Between the tests of a run the clocks stop low and start again with
    // the phases and cycle counts that they have at time zero.
    bit     clocks_stop;
    int     clocks_parked;
    event   clocks_start;

    initial begin
        clocks_stop   = 0;
        clocks_parked = 0;
        forever begin
            clk_pix    = 0;
            clk_axil   = 0;
            pix_cycle  = 0;
            axil_cycle = 0;
            #(1.0);
            while (!clocks_stop || clk_axil) begin
                pix_cycle = pix_cycle + 1;
                if (!clk_axil)
                    axil_cycle = axil_cycle + 1;
                clk_pix  = 1;
                clk_axil = !clk_axil;
                #(period_ns / 2.0);
                clk_pix = 0;
                #(period_ns - period_ns / 2.0);
            end
            clocks_parked++;
            @(clocks_start);
        end
    end

    initial begin
        forever begin
            clk_fab   = 0;
            fab_cycle = 0;
            #(0.001);
            #(fab_offset_ns);
            while (!clocks_stop) begin
                fab_cycle = fab_cycle + 1;
                clk_fab   = 1;
                #(0.625);
                clk_fab = 0;
                #(0.625);
            end
            clocks_parked++;
            @(clocks_start);
        end
    end

    // ========================================================================
    // Resets
    // ========================================================================

    int pix_reset_count;
    int axil_reset_count;
    int fab_reset_count;

    // Each domain's view of the resets, as the specification gives it:
    // asserted at once, released after two rising edges of the clock
    logic pix_sync1,      pix_sync2;
    logic axil_sync1,     axil_sync2;
    logic fab_sync1,      fab_sync2;
    logic pix_axil_sync1, pix_axil_sync2;
    logic pix_fab_sync1,  pix_fab_sync2;

    always @(posedge clk_pix or negedge rst_pix_n)
        if (!rst_pix_n) {pix_sync2, pix_sync1} <= 2'b00;
        else            {pix_sync2, pix_sync1} <= {pix_sync1, 1'b1};

    always @(posedge clk_axil or negedge rst_axil_n)
        if (!rst_axil_n) {axil_sync2, axil_sync1} <= 2'b00;
        else             {axil_sync2, axil_sync1} <= {axil_sync1, 1'b1};

    always @(posedge clk_axil or negedge rst_pix_n)
        if (!rst_pix_n) {pix_axil_sync2, pix_axil_sync1} <= 2'b00;
        else            {pix_axil_sync2, pix_axil_sync1} <= {pix_axil_sync1, 1'b1};

    always @(posedge clk_fab or negedge rst_fab_n)
        if (!rst_fab_n) {fab_sync2, fab_sync1} <= 2'b00;
        else            {fab_sync2, fab_sync1} <= {fab_sync1, 1'b1};

    always @(posedge clk_fab or negedge rst_pix_n)
        if (!rst_pix_n) {pix_fab_sync2, pix_fab_sync1} <= 2'b00;
        else            {pix_fab_sync2, pix_fab_sync1} <= {pix_fab_sync1, 1'b1};

    // Each domain is in reset from the falling edge of its reset input until
    // the release has passed its second clock edge
    logic axil_port_reset;
    logic stream_pix_reset;

    assign axil_port_reset  = !rst_axil_n || !axil_sync2;
    assign stream_pix_reset = !rst_pix_n || !pix_fab_sync2;

    // tready may stay high up to the second clk_fab edge after rst_pix_n
    // falls, since that fall can land in the setup window of the first
    logic pix_fab_fall1, pix_fab_fall2;
    logic stream_ready_low;

    always @(posedge clk_fab)
        {pix_fab_fall2, pix_fab_fall1} <= {pix_fab_fall1, !rst_pix_n};

    assign stream_ready_low = !rst_fab_n || !fab_sync2 || (stream_pix_reset && pix_fab_fall2);

    // The video output has no ready: the pixel on it when rst_pix_n falls is
    // still delivered, and vid_out_valid is low from the next clk_pix edge on
    logic pix_output_reset;

    always @(posedge clk_pix)
        pix_output_reset <= !rst_pix_n || !pix_sync2;

    function automatic real minimum_reset_ns();
        return 4.0 * period_ns;
    endfunction

    task automatic assert_resets(input bit pix, input bit axil, input bit fab);
        if (fab)
            rst_fab_n = 0;
        if (pix)
            rst_pix_n = 0;
        if (axil)
            rst_axil_n = 0;
    endtask

    // The model follows each reset at once. The masters keep valid across
    // the falling edge and drop it after the next clock edge of their domain.
    always @(negedge rst_fab_n) begin
        fab_reset_count++;
        model_fab_reset();
    end

    always @(negedge rst_pix_n) begin
        pix_reset_count++;
        model_pix_reset();
    end

    always @(negedge rst_axil_n) begin
        axil_reset_count++;
        model_axil_reset();
    end

    task automatic release_resets(input bit pix, input bit axil, input bit fab);
        if (pix)
            rst_pix_n = 1;
        if (axil)
            rst_axil_n = 1;
        if (fab)
            rst_fab_n = 1;
    endtask

    // Starts 200 ps after a pixel edge so that no reset edge meets a clock edge
    task automatic reset_pulse(input bit pix, input bit axil, input bit fab, input real length_ns);
        @(posedge clk_pix);
        #(0.2);
        assert_resets(pix, axil, fab);
        #(length_ns);
        release_resets(pix, axil, fab);
    endtask

    // ========================================================================
    // Register model
    // ========================================================================

    bit            ctrl_enable;
    bit            commit_armed;
    int            irq_enable_shadow;
    longint        irq_enable_changed;
    bit            irq_enable_pending;
    int            video_size_shadow;
    int            obj_pos_shadow;
    int            obj_src_shadow;
    int            obj_out_shadow;
    int            hstep_shadow;
    int            vstep_shadow;
    int            phase_shadow;
    int            coef_model[32][8];
    int            palette_model[256];
    bit            palette_uncertain[256];
    int            palette_alternate[256];
    longint        last_palette_response;
    longint        palette_accept_cycle;
    int            palette_in_flight;
    int            palette_pending_entry;
    int            palette_pending_value;

    function automatic int video_width();
        return video_size_shadow & 32'hFFF;
    endfunction

    function automatic int video_height();
        return (video_size_shadow >> 16) & 32'hFFF;
    endfunction

    function automatic spu_settings_t staged_settings();
        spu_settings_t s;
        s.enable     = ctrl_enable;
        s.x0         = obj_pos_shadow & 32'hFFF;
        s.y0         = (obj_pos_shadow >> 16) & 32'hFFF;
        s.src_width  = obj_src_shadow & 32'hFFF;
        s.src_height = (obj_src_shadow >> 16) & 32'hFFF;
        s.out_width  = obj_out_shadow & 32'hFFF;
        s.out_height = (obj_out_shadow >> 16) & 32'hFFF;
        s.hstep      = hstep_shadow;
        s.vstep      = vstep_shadow;
        s.hphase     = phase_shadow & 32'hFFFF;
        s.vphase     = (phase_shadow >> 16) & 32'hFFFF;
        return s;
    endfunction

    function automatic spu_settings_t settings_at_reset();
        spu_settings_t s;
        s            = settings_1x(0, 0, 0, 0);
        s.enable     = 0;
        return s;
    endfunction

    function automatic void registers_to_reset_values();
        ctrl_enable        = 0;
        commit_armed       = 0;
        irq_enable_shadow  = 0;
        irq_enable_changed = axil_cycle;
        irq_enable_pending = 0;
        video_size_shadow  = 32'h0870_0F00;
        obj_pos_shadow     = 0;
        obj_src_shadow     = 0;
        obj_out_shadow     = 0;
        hstep_shadow       = 32'h1_0000;
        vstep_shadow       = 32'h1_0000;
        phase_shadow       = 0;
        for (int p = 0; p < 32; p++)
            for (int t = 0; t < 8; t++)
                coef_model[p][t] = (t < taps) ? default_coef(p, t, taps) : 0;
    endfunction

    function automatic int strobe_mask(int strobe);
        int mask;
        mask = 0;
        for (int i = 0; i < 4; i++)
            if (strobe[i])
                mask = mask | (32'hFF << (8 * i));
        return mask;
    endfunction

    function automatic int merge(int old_value, int data, int strobe, int field_mask);
        int mask;
        mask = strobe_mask(strobe);
        return ((old_value & ~mask) | (data & mask)) & field_mask;
    endfunction

    function automatic bit is_palette(int address);
        return address >= REG_PALETTE && address < REG_PALETTE + 1024;
    endfunction

    function automatic bit is_coef(int address);
        return address >= REG_COEF && address < REG_COEF + 1024;
    endfunction

    // Value a read returns and the bits that the model knows
    function automatic void expected_read(input int address, output int value, output int mask);
        int phase;
        int tap;
        address = address & 32'hFFC;
        mask    = 32'hFFFF_FFFF;
        value   = 0;
        if (is_coef(address)) begin
            phase = (address - REG_COEF) / 32;
            tap   = ((address - REG_COEF) % 32) / 4;
            value = (tap < taps) ? (coef_model[phase][tap] & 32'h3FF) : 0;
            return;
        end
        case (address)
            REG_ID:         value = ID_VALUE;
            REG_CTRL: begin
                value = ctrl_enable | (commit_armed << 1);
                mask  = ~32'h2;
            end
            REG_STATUS: begin
                value = 0;
                mask  = ~32'h1F;
            end
            REG_IRQ_STATUS: begin
                value = 0;
                mask  = ~32'hF;
            end
            REG_IRQ_ENABLE: value = irq_enable_shadow;
            REG_VIDEO_SIZE: value = video_size_shadow;
            REG_OBJ_POS:    value = obj_pos_shadow;
            REG_OBJ_SRC:    value = obj_src_shadow;
            REG_OBJ_OUT:    value = obj_out_shadow;
            REG_HSTEP:      value = hstep_shadow;
            REG_VSTEP:      value = vstep_shadow;
            REG_PHASE:      value = phase_shadow;
            REG_CONFIG:     value = taps;
            REG_DECODE_MAX: begin
                value = 0;
                mask  = 32'hFFFF_0000;
            end
            REG_UNDERFLOW_POS: underflow_pos_expected(value, mask);
            default:        value = 0;
        endcase
    endfunction

    function automatic int expected_response(int address, int strobe);
        if (is_palette(address & 32'hFFC) && strobe != 4'hF)
            return RESP_SLVERR;
        return RESP_OKAY;
    endfunction

    // ========================================================================
    // Palette sweep state
    // ========================================================================

    // A reload of entries in a known order during video. Lookups follow the
    // video order, so the number of entries already written, as seen by the
    // pixels, can only grow.
    bit     sweep_active;
    int     sweep_old[256];
    int     sweep_new[256];
    int     sweep_order[256];
    longint sweep_accept[256];
    longint sweep_response[256];
    int     sweep_accepted;
    int     sweep_responded;
    int     sweep_seen;
    int     sweep_old_seen;
    int     sweep_new_seen;
    int     sweep_lead;
    longint sweep_done_cycle;

    function automatic int sweep_count_before(ref longint cycles[256], input int total, input longint cycle);
        int count;
        count = 0;
        for (int i = 0; i < total; i++)
            if (cycles[i] <= cycle)
                count++;
        return count;
    endfunction

    // Write hooks, called by the AXI4-Lite driver
    function automatic void on_write_accept(int address, int data, int strobe);
        address = address & 32'hFFC;
        if (trace_writes)
            $display("TRACE pixel cycle %0d: write 0x%03x = 0x%08x strobe %b accepted", pix_cycle, address, data,
                     strobe[3:0]);
        if (address == REG_IRQ_ENABLE) begin
            irq_enable_pending = 1;
            irq_enable_changed = axil_cycle;
        end
        if (is_palette(address) && strobe == 4'hF) begin
            palette_in_flight++;
            palette_accept_cycle  = pix_cycle;
            palette_pending_entry = (address - REG_PALETTE) / 4;
            palette_pending_value = data;
            if (sweep_active && sweep_accepted < 256) begin
                sweep_accept[sweep_accepted] = pix_cycle;
                sweep_accepted++;
            end
        end
    endfunction

    function automatic void on_write_response(int address, int data, int strobe, int response);
        int phase;
        int tap;
        int entry;
        address = address & 32'hFFC;
        if (trace_writes)
            $display("TRACE pixel cycle %0d: write 0x%03x answered %0d", pix_cycle, address, response);
        if (response != expected_response(address, strobe))
            fail($sformatf("write to 0x%03x strobe %b answered %0d, expected %0d", address, strobe[3:0],
                           response, expected_response(address, strobe)));
        if (response != RESP_OKAY)
            return;
        if (is_coef(address)) begin
            phase = (address - REG_COEF) / 32;
            tap   = ((address - REG_COEF) % 32) / 4;
            if (tap < taps)
                coef_model[phase][tap] = sign_extend_10(merge(coef_model[phase][tap] & 32'h3FF, data, strobe, 32'h3FF));
            coefficient_written(phase);
            return;
        end
        if (is_palette(address)) begin
            entry = (address - REG_PALETTE) / 4;
            palette_in_flight--;
            palette_written(entry, data);
            return;
        end
        case (address)
            REG_CTRL: begin
                if (strobe[0]) begin
                    ctrl_enable = data[0];
                    if (data[1])
                        commit_armed = 1;
                end
            end
            REG_IRQ_ENABLE: begin
                irq_enable_shadow  = merge(irq_enable_shadow, data, strobe, 32'hF);
                irq_enable_changed = axil_cycle;
                irq_enable_pending = 0;
            end
            REG_VIDEO_SIZE: video_size_shadow = merge(video_size_shadow, data, strobe, 32'h0FFF_0FFF);
            REG_OBJ_POS:    obj_pos_shadow    = merge(obj_pos_shadow, data, strobe, 32'h0FFF_0FFF);
            REG_OBJ_SRC:    obj_src_shadow    = merge(obj_src_shadow, data, strobe, 32'h0FFF_0FFF);
            REG_OBJ_OUT:    obj_out_shadow    = merge(obj_out_shadow, data, strobe, 32'h0FFF_0FFF);
            REG_HSTEP:      hstep_shadow      = merge(hstep_shadow, data, strobe, 32'h1_FFFF);
            REG_VSTEP:      vstep_shadow      = merge(vstep_shadow, data, strobe, 32'h1_FFFF);
            REG_PHASE:      phase_shadow      = merge(phase_shadow, data, strobe, 32'hFFFF_FFFF);
            default: ;
        endcase
    endfunction

    // ========================================================================
    // Stream model
    // ========================================================================

    stream_item stream_queue[$];
    stream_item block_objects[$];
    longint     beats_accepted;
    longint     beats_since_fab_reset;

    function automatic void model_stream_pix_reset();
        stream_item kept[$];
        foreach (block_objects[i])
            if (block_objects[i].state == ITEM_QUEUED)
                kept.push_back(block_objects[i]);
        block_objects = kept;
    endfunction

    function automatic void model_stream_fab_reset();
        stream_item kept[$];
        beats_since_fab_reset = 0;
        foreach (block_objects[i])
            if (block_objects[i].state == ITEM_QUEUED)
                kept.push_back(block_objects[i]);
        block_objects = kept;
        kept.delete();
        foreach (stream_queue[i])
            if (stream_queue[i].state == ITEM_QUEUED)
                kept.push_back(stream_queue[i]);
            else
                stream_queue[i].state = ITEM_DISCARDED;
        stream_queue = kept;
    endfunction

    // ========================================================================
    // Frame model
    // ========================================================================

    spu_settings_t active;
    bit            take_after_pix_reset;
    bit            position_known;
    bit            commit_since_sof;
    int            model_line;
    int            model_col;
    frame_check    current_frame;
    frame_check    taken_frame;
    int            commit_count;
    int            sof_count;
    event          commit_event;
    event          sof_event;
    event          beat_event;
    event          write_accept_event;
    longint        commit_cycle;
    longint        sof_cycle;
    int            frame_number;
    int            underflow_lines;
    int            underflow_mark;
    int            line_period;

    bit            pending_valid;
    spu_settings_t pending_settings;
    stream_item    pending_item;
    int            pending_coef[32][8];
    bit            pending_at_sof;
    int            pending_mode;
    int            next_mode;
    longint        next_lenient_until;
    bit            pending_alternate;
    int            pending_alternate_coef[32][8];
    longint        pending_primary_until;
    longint        pending_alternate_after;

    function automatic longint max_long(longint a, longint b);
        return (a > b) ? a : b;
    endfunction

    function automatic bit centre_tap_only(const ref int coef[32][8]);
        int left;
        left = (taps - 1) / 2;
        for (int t = 0; t < taps; t++)
            if (coef[0][t] != ((t == left) ? 256 : 0))
                return 0;
        return 1;
    endfunction

    function automatic bit one_to_one(spu_settings_t s);
        return clamp_step(s.hstep) == 32'h1_0000 && clamp_step(s.vstep) == 32'h1_0000 &&
               (s.hphase & 32'hFFFF) == 0 && (s.vphase & 32'hFFFF) == 0;
    endfunction

    function automatic void commit_point(bit at_sof);
        commit_since_sof = 1;
        commit_count++;
        -> commit_event;
        commit_cycle = pix_cycle;
        if (commit_armed || take_after_pix_reset) begin
            active = staged_settings();
            commit_armed         = 0;
            take_after_pix_reset = 0;
        end
        pending_valid = 0;
        if (active.enable && active.src_width > 0 && active.src_height > 0) begin
            if (block_objects.size() == 0) begin
                fail($sformatf("bench: no object queued for a frame that shows one (stream queue %0d, head state %0d, accepted %0d, tvalid %b, tready %b)",
                               stream_queue.size(), (stream_queue.size() > 0) ? stream_queue[0].state : -1,
                               (stream_queue.size() > 0) ? stream_queue[0].accepted : -1, s_axis_tvalid, s_axis_tready));
            end else begin
                pending_item       = block_objects.pop_front();
                pending_valid      = 1;
                pending_settings   = active;
                pending_coef       = coef_model;
                pending_at_sof     = at_sof;
                pending_mode       = next_mode;
            end
        end
        next_mode         = MODE_STRICT;
        taken_frame       = null;
        pending_alternate = 0;
    endfunction

    function automatic frame_check build_frame();
        frame_check f;
        if (!pending_valid)
            return null;
        f          = new();
        f.number   = frame_number++;
        f.settings = pending_settings;
        f.decoded  = decode(pending_item.object, pending_settings.src_width, pending_settings.src_height);
        f.coef     = pending_coef;
        render(f, f.decoded, pending_settings, video_width(), video_height(), palette_model, pending_coef, taps, 0);
        f.prepare();
        f.mode              = pending_mode;
        f.sof_cycle         = pix_cycle;
        f.first_pixel_cycle = pix_cycle + f.y0 * line_period + f.x0;
        f.lenient_until     = next_lenient_until;
        next_lenient_until  = 0;
        if (pending_at_sof)
            f.lenient_until = pix_cycle + 4 * line_period;
        if (pending_alternate) begin
            render(f, f.decoded, pending_settings, video_width(), video_height(), palette_model,
                   pending_alternate_coef, taps, 1);
            f.mode            = MODE_ALTERNATE;
            f.primary_until   = pending_primary_until;
            f.alternate_after = pending_alternate_after;
        end
        for (int i = 0; i < 256; i++)
            if (palette_uncertain[i] && f.used_entry[i] && f.mode == MODE_STRICT) begin
                render(f, f.decoded, pending_settings, video_width(), video_height(), palette_alternate,
                       pending_coef, taps, 1);
                f.mode = MODE_ALTERNATE;
                break;
            end
        if (sweep_active && f.mode == MODE_STRICT) begin
            sweep_frame(f);
        end else if (!sweep_active && sweep_done_cycle != 0 && f.mode == MODE_STRICT &&
                     pix_cycle < sweep_done_cycle + 64) begin
            sweep_frame(f);
        end else if (last_palette_response > commit_cycle && last_palette_response + 64 > f.first_pixel_cycle) begin
            f.lenient_until = max_long(f.lenient_until, f.first_pixel_cycle + 1);
        end
        if (f.mode == MODE_TRUNCATED && !(one_to_one(f.settings) && centre_tap_only(pending_coef)))
            f.mode = MODE_LOOSE;
        pending_valid = 0;
        taken_frame   = f;
        return f;
    endfunction

    function automatic void sweep_frame(frame_check f);
        render(f, f.decoded, f.settings, video_width(), video_height(), sweep_old, f.coef, taps, 0);
        render(f, f.decoded, f.settings, video_width(), video_height(), sweep_new, f.coef, taps, 1);
        f.mode = MODE_SWEEP;
    endfunction

    // A palette write between a commit point and the first window pixel
    // makes the block look the first line up again. One that lands 64
    // cycles ahead of that pixel applies to the whole frame; a later one
    // may leave the first line without graphics.
    function automatic void palette_written(int entry, int data);
        frame_check f;
        bit         before_window;
        palette_model[entry]     = data;
        palette_uncertain[entry] = 0;
        last_palette_response    = pix_cycle;
        if (sweep_active && sweep_responded < 256) begin
            sweep_response[sweep_responded] = pix_cycle;
            sweep_responded++;
            if (sweep_responded == 256) begin
                sweep_active     = 0;
                sweep_done_cycle = pix_cycle;
            end
        end
        f = current_frame;
        if (f == null || f.mode == MODE_SWEEP)
            return;
        before_window = model_line < f.y0 || (model_line == f.y0 && model_col <= f.x0);
        if (model_line >= f.y0 + f.height || commit_cycle > f.sof_cycle)
            return;
        if (before_window) begin
            if (f.used_entry[entry])
                render(f, f.decoded, f.settings, video_width(), video_height(), palette_model, f.coef, taps, 0);
            if (pix_cycle + 64 > f.first_pixel_cycle)
                f.lenient_until = max_long(f.lenient_until, f.first_pixel_cycle + 1);
            return;
        end
        // The entry is written between the acceptance and the response, so a
        // write accepted by the first window pixel and answered after it may
        // have come before that pixel, and the first line may have been looked
        // up again. An entry that the frame shows can't be judged so.
        if (palette_accept_cycle <= f.first_pixel_cycle && !f.used_entry[entry]) begin
            f.lenient_until = max_long(f.lenient_until, f.first_pixel_cycle + 1);
            return;
        end
        if (f.used_entry[entry] && f.mode == MODE_STRICT)
            fail($sformatf("bench: palette entry %0d written during a checked frame", entry));
    endfunction

    function automatic void coefficient_written(int phase);
        frame_check f;
        f = current_frame;
        if (f != null && f.mode == MODE_STRICT && model_line < f.y0 + f.height)
            fail($sformatf("bench: coefficient of phase %0d written during a checked frame", phase));
        if (pending_valid && pending_mode == MODE_STRICT && !pending_alternate)
            fail($sformatf("bench: coefficient of phase %0d written after the commit point", phase));
    endfunction

    // The pixel domain's view after a reset: no position, no graphics
    function automatic void model_pix_reset();
        model_stream_pix_reset();
        active               = settings_at_reset();
        take_after_pix_reset = 1;
        position_known       = 0;
        current_frame  = null;
        pending_valid  = 0;
        taken_frame    = null;
    endfunction

    function automatic void model_fab_reset();
        model_stream_fab_reset();
        if (pending_valid && pending_mode == MODE_STRICT)
            pending_mode = MODE_TRUNCATED;
        if (taken_frame != null && taken_frame.mode == MODE_STRICT) begin
            taken_frame.mode = (one_to_one(taken_frame.settings) && centre_tap_only(coef_model))
                               ? MODE_TRUNCATED : MODE_LOOSE;
        end
    endfunction

    // VIDEO_SIZE returns to 3840x2160 for the length of a register reset.
    // It clips the window, so a window that it clips takes another size
    // during the reset, which the specification leaves open.
    function automatic bit clipped(spu_settings_t s);
        return s.x0 + s.out_width > video_width() || s.y0 + s.out_height > video_height();
    endfunction

    function automatic void clipped_frames_loose();
        if (current_frame != null && clipped(current_frame.settings))
            current_frame.mode = MODE_LOOSE;
        if (pending_valid && clipped(pending_settings))
            pending_mode = MODE_LOOSE;
    endfunction

    function automatic void model_axil_reset();
        int  old_coef[32][8];
        bit  changed;
        frame_check f;
        old_coef = coef_model;
        clipped_frames_loose();
        registers_to_reset_values();
        changed = 0;
        for (int p = 0; p < 32; p++)
            for (int t = 0; t < 8; t++)
                if (coef_model[p][t] != old_coef[p][t])
                    changed = 1;
        if (changed) begin
            f = current_frame;
            if (f != null && f.mode == MODE_STRICT) begin
                render(f, f.decoded, f.settings, video_width(), video_height(), palette_model, coef_model, taps, 1);
                f.mode          = MODE_ALTERNATE;
                f.primary_until = pix_cycle;
                f.alternate_after = pix_cycle + 2 * line_period + 64;
            end
            if (pending_valid) begin
                pending_alternate       = 1;
                pending_alternate_coef  = coef_model;
                pending_coef            = old_coef;
                pending_primary_until   = pix_cycle;
                pending_alternate_after = pix_cycle + 2 * line_period + 64;
            end
        end
        if (palette_in_flight > 0) begin
            palette_in_flight = 0;
            palette_cancelled(palette_pending_entry, palette_pending_value);
        end
    endfunction

    // A cancelled palette write leaves its entry old or new
    function automatic void palette_cancelled(int entry, int value);
        frame_check f;
        if (!palette_uncertain[entry])
            palette_alternate = palette_model;
        palette_uncertain[entry] = 1;
        palette_alternate[entry] = value;
        f = current_frame;
        if (f != null && f.used_entry[entry] && f.mode == MODE_STRICT) begin
            render(f, f.decoded, f.settings, video_width(), video_height(), palette_alternate, f.coef, taps, 1);
            f.mode = MODE_ALTERNATE;
        end
    endfunction

    // Bench position and frame events at each valid input pixel
    function automatic void model_pixel(int index, bit sof, bit eol);
        frame_check f;
        if (sof) begin
            if (position_known && !commit_since_sof)
                commit_point(1);
            position_known   = 1;
            model_line       = 0;
            model_col        = 0;
            commit_since_sof = 0;
            sof_count++;
            -> sof_event;
            sof_cycle        = pix_cycle;
            current_frame    = build_frame();
        end
        ring_line[index] = model_line;
        ring_col[index]  = model_col;
        if (!position_known)
            return;
        f = current_frame;
        if (f != null && model_line >= f.y0 && model_line < f.y0 + f.height &&
            model_col >= f.x0 && model_col < f.x0 + f.width) begin
            ring_frame[index] = f;
            ring_oy[index]    = model_line - f.y0;
            ring_ox[index]    = model_col - f.x0;
        end
        model_col++;
        if (eol) begin
            if (model_line == video_height() - 1)
                commit_point(0);
            model_line++;
            model_col = 0;
        end
    endfunction

    // ========================================================================
    // Video input and output check
    // ========================================================================

    bit         ring_valid[RING];
    bit         ring_sof[RING];
    bit         ring_eol[RING];
    int         ring_video[RING];
    bit         ring_reset[RING];
    frame_check ring_frame[RING];
    int         ring_oy[RING];
    int         ring_ox[RING];
    int         ring_line[RING];
    int         ring_col[RING];
    longint     first_reset_edge;
    longint     first_input_cycle;
    longint     first_output_cycle;
    int         pixel_errors;
    int         detailed_frame;

    function automatic string pixel_text(int value);
        return $sformatf("%0d/%0d/%0d", value & 32'h3FF, (value >> 10) & 32'h3FF, (value >> 20) & 32'h3FF);
    endfunction

    // Source pixels, entries and coefficients behind one expected sample
    function automatic string describe_sample(frame_check f, int oy, int ox);
        string       text;
        int          px;
        int          py;
        int          ix;
        int          iy;
        int          phase;
        int          left;
        int          line;
        int          index;
        spu_sample_t c;
        px    = (f.settings.hphase & 32'hFFFF) + ox * clamp_step(f.settings.hstep);
        py    = (f.settings.vphase & 32'hFFFF) + oy * clamp_step(f.settings.vstep);
        ix    = px >>> 16;
        iy    = py >>> 16;
        phase = (px >>> 11) & 31;
        left  = (taps - 1) / 2;
        text  = $sformatf("ix %0d phase %0d iy %0d weight %0d;", ix, phase, iy, (py >>> 10) & 63);
        for (int l = 0; l < 2; l++) begin
            line = clamp_int(iy + l, 0, f.decoded.src_height - 1);
            text = {text, $sformatf(" line %0d:", line)};
            for (int t = 0; t < taps; t++) begin
                index = source_pixel(f.decoded, line, clamp_int(ix - left + t, 0, f.decoded.src_width - 1));
                if (index < 0) begin
                    text = {text, " transparent"};
                end else begin
                    c    = premultiply(palette_model[index]);
                    text = {text, $sformatf(" [%0d]=%0d/%0d/%0d/%0d", index, c.y, c.cb, c.cr, c.alpha)};
                end
            end
        end
        text = {text, " coef"};
        for (int t = 0; t < taps; t++)
            text = {text, $sformatf(" %0d", f.coef[phase][t])};
        c    = f.at(oy, ox);
        text = {text, $sformatf("; sample %0d/%0d/%0d/%0d", c.y, c.cb, c.cr, c.alpha)};
        return text;
    endfunction

    function automatic void pixel_fail(int index, string what, int expected, int seen);
        pixel_errors++;
        if (pixel_errors > max_pixel_errors)
            return;
        if (ring_frame[index] != null && ring_frame[index].number != detailed_frame) begin
            detailed_frame = ring_frame[index].number;
            $display("DETAIL frame %0d from sof at pixel cycle %0d, mode %0d: window %0d,%0d size %0dx%0d, source %0dx%0d, steps 0x%0x 0x%0x, phases 0x%0x 0x%0x",
                     ring_frame[index].number, ring_frame[index].sof_cycle, ring_frame[index].mode,
                     ring_frame[index].x0, ring_frame[index].y0, ring_frame[index].width, ring_frame[index].height,
                     ring_frame[index].settings.src_width, ring_frame[index].settings.src_height,
                     ring_frame[index].settings.hstep, ring_frame[index].settings.vstep,
                     ring_frame[index].settings.hphase, ring_frame[index].settings.vphase);
            $display("DETAIL %s", describe_sample(ring_frame[index], ring_oy[index], ring_ox[index]));
        end
        fail($sformatf("%s at video line %0d column %0d (frame %0d, window %0d,%0d): expected y/cb/cr %s, seen %s, video %s",
                       what, ring_line[index], ring_col[index],
                       (ring_frame[index] != null) ? ring_frame[index].number : -1,
                       ring_oy[index], ring_ox[index], pixel_text(expected), pixel_text(seen),
                       pixel_text(ring_video[index])));
    endfunction

    function automatic void check_sweep(int index, int seen, longint cycle);
        frame_check f;
        int         old_value;
        int         new_value;
        int         entry;
        int         order;
        f         = ring_frame[index];
        old_value = blend(ring_video[index], f.at(ring_oy[index], ring_ox[index]));
        new_value = blend(ring_video[index], f.alternate_at(ring_oy[index], ring_ox[index]));
        entry     = f.source_index[ring_oy[index] * f.width + ring_ox[index]];
        if (entry < 0 || old_value == new_value) begin
            if (seen != old_value)
                pixel_fail(index, "pixel during palette reload", old_value, seen);
            return;
        end
        order = sweep_order[entry];
        if (seen == new_value)
            sweep_new_seen++;
        else if (seen == old_value)
            sweep_old_seen++;
        if (seen == new_value) begin
            if (order + 1 > sweep_count_before(sweep_accept, sweep_accepted, cycle))
                pixel_fail(index, $sformatf("entry %0d shows its new colour before its write was accepted", entry),
                           old_value, seen);
            sweep_seen = max_int(sweep_seen, order + 1);
        end else if (seen == old_value) begin
            if (sweep_seen > order)
                pixel_fail(index, $sformatf("entry %0d shows its old colour after entry %0d, written later, showed its new one",
                                            entry, sweep_seen - 1), new_value, seen);
            else if (sweep_count_before(sweep_response, sweep_responded, cycle - sweep_lead) > order)
                pixel_fail(index, $sformatf("entry %0d shows its old colour long after its write response", entry),
                           new_value, seen);
        end else begin
            pixel_fail(index, $sformatf("entry %0d shows neither its old nor its new colour (old %s)", entry,
                                        pixel_text(old_value)), new_value, seen);
        end
    endfunction

    function automatic void check_window(int index, int seen, longint cycle, bit lenient);
        frame_check  f;
        int          oy;
        int          ox;
        int          expected;
        int          alternate;
        int          video;
        f        = ring_frame[index];
        oy       = ring_oy[index];
        ox       = ring_ox[index];
        video    = ring_video[index];
        expected = blend(video, f.at(oy, ox));
        f.window_pixels++;
        window_pixels++;
        if (lenient) begin
            if (seen != expected && seen != video && !(f.mode == MODE_ALTERNATE || f.mode == MODE_SWEEP) &&
                f.mode != MODE_LOOSE)
                pixel_fail(index, "pixel next to a reset", expected, seen);
            return;
        end
        if (ox == 0 && oy < f.height)
            f.line_lenient[oy] = cycle < f.lenient_until;

        // A line may end in video alone once its samples are late
        if (f.line_deviated[oy]) begin
            if (seen != video)
                pixel_fail(index, "graphics after a line showed video alone", video, seen);
            return;
        end
        case (f.mode)
            MODE_LOOSE: return;
            MODE_TRUNCATED: begin
                if (!f.truncated && seen != expected && seen == video && f.line_lenient[oy]) begin
                    f.line_deviated[oy] = 1;
                    f.video_alone_lines++;
                    underflow_lines++;
                    return;
                end
                if (f.truncated) begin
                    if (seen != video)
                        pixel_fail(index, "graphics after the object was cut by a fabric reset", video, seen);
                end else if (seen != expected) begin
                    if (seen == video) begin
                        f.truncated = 1;
                        $display("INFO frame %0d: object cut by the fabric reset from window line %0d column %0d on",
                                 f.number, oy, ox);
                    end else
                        pixel_fail(index, "pixel of an object cut by a fabric reset", expected, seen);
                end
                return;
            end
            MODE_SWEEP: begin
                check_sweep(index, seen, cycle);
                return;
            end
            MODE_ALTERNATE: begin
                alternate = blend(video, f.alternate_at(oy, ox));
                if (seen == expected && seen == alternate)
                    return;
                if (!f.switched && seen == expected && cycle < f.alternate_after)
                    return;
                if (seen == alternate && (cycle >= f.primary_until || expected == alternate)) begin
                    f.switched = 1;
                    return;
                end
                if (f.line_lenient[oy] && seen == video) begin
                    f.line_deviated[oy] = 1;
                    f.video_alone_lines++;
                    underflow_lines++;
                    return;
                end
                pixel_fail(index, f.switched ? "pixel after the change" : "pixel around a change", 
                           f.switched ? alternate : expected, seen);
                return;
            end
            default: begin
                if (seen == expected)
                    return;
                if (f.line_lenient[oy] && seen == video) begin
                    f.line_deviated[oy] = 1;
                    f.video_alone_lines++;
                    underflow_lines++;
                    if (trace_writes)
                        $display("TRACE pixel cycle %0d: window line %0d of frame %0d shows video alone from column %0d",
                                 cycle, oy, f.number, ox);
                    return;
                end
                pixel_fail(index, "graphics pixel", expected, seen);
            end
        endcase
    endfunction

    function automatic void check_output();
        longint k;
        int     index;
        int     seen;
        bit     reset_any;
        bit     reset_sure;
        int     e;
        k     = pix_cycle - LATENCY;
        index = int'(k % RING);
        reset_any  = 0;
        reset_sure = 0;
        for (longint c = k; c <= k + LATENCY - 1; c++) begin
            e = int'(c % RING);
            if (ring_reset[e]) begin
                reset_any = 1;
                if (ring_reset[int'((c - 1) % RING)] && ring_reset[int'((c + 1) % RING)])
                    reset_sure = 1;
            end
        end
        if (reset_sure) begin
            if (vid_out_valid)
                fail("vid_out_valid high while the pixel domain is in reset");
            return;
        end
        if (!ring_valid[index]) begin
            if (vid_out_valid && !reset_any)
                fail($sformatf("vid_out_valid high %0d cycles after a cycle without vid_in_valid", LATENCY));
            return;
        end
        if (reset_any && !vid_out_valid)
            return;
        checked_pixels++;
        if (!vid_out_valid) begin
            pixel_fail(index, "missing output pixel", ring_video[index], 0);
            return;
        end
        if (vid_out_sof !== ring_sof[index] || vid_out_eol !== ring_eol[index])
            fail($sformatf("markers sof/eol %b/%b at the output, %b/%b at the input, video line %0d column %0d",
                           vid_out_sof, vid_out_eol, ring_sof[index], ring_eol[index], ring_line[index],
                           ring_col[index]));
        seen = pack_pixel(vid_out_y, vid_out_cb, vid_out_cr);
        if (ring_frame[index] == null) begin
            if (seen != ring_video[index])
                pixel_fail(index, "video outside the window", ring_video[index], seen);
            return;
        end
        check_window(index, seen, k, reset_any);
    endfunction

    always @(posedge clk_pix) begin
        int index;
        index              = int'(pix_cycle % RING);
        ring_reset[index]  = !pix_sync2;
        ring_valid[index]  = vid_in_valid;
        ring_sof[index]    = vid_in_sof;
        ring_eol[index]    = vid_in_eol;
        ring_video[index]  = pack_pixel(vid_in_y, vid_in_cb, vid_in_cr);
        ring_frame[index]  = null;
        ring_oy[index]     = -1;
        ring_ox[index]     = -1;
        ring_line[index]   = -1;
        ring_col[index]    = -1;
        if (!pix_sync2) begin
            if (first_reset_edge == 0)
                first_reset_edge = pix_cycle;
            position_known = 0;
            current_frame  = null;
            pending_valid  = 0;
        end else if (vid_in_valid) begin
            if (first_input_cycle == 0 && first_reset_edge != 0)
                first_input_cycle = pix_cycle;
            model_pixel(index, vid_in_sof, vid_in_eol);
        end
        if (first_input_cycle != 0 && first_output_cycle == 0 && vid_out_valid)
            first_output_cycle = pix_cycle;
        if (first_reset_edge != 0 && pix_cycle >= first_reset_edge + 8 && !finished)
            check_output();
    end

    // ========================================================================
    // Video source
    // ========================================================================

    typedef struct {
        int width;
        int height;
        int hblank;
        int vblank;
    } video_format_t;

    video_format_t format;
    bit            video_running;
    bit            video_stop_request;
    int            video_start_parity;
    int            video_gap_percent;
    int            video_marker_noise;
    int            short_line[int];
    int            short_frame_lines;
    bit            video_in_frame;
    bit            video_abort;
    int            video_line;

    function automatic video_format_t make_format(int width, int height, int hblank, int vblank_lines);
        video_format_t f;
        f.width  = width;
        f.height = height;
        f.hblank = hblank;
        f.vblank = vblank_lines * (width + hblank);
        return f;
    endfunction

    task automatic video_drive(input bit valid, input bit sof, input bit eol);
        int noise;
        @(posedge clk_pix);
        #(DRIVE);
        noise = random_next();
        vid_in_valid = valid;
        vid_in_sof   = valid ? sof : (video_marker_noise > 0 && (noise % 100) < video_marker_noise);
        vid_in_eol   = valid ? eol : (video_marker_noise > 0 && ((noise >> 8) % 100) < video_marker_noise);
        vid_in_y     = random_next();
        vid_in_cb    = random_next();
        vid_in_cr    = random_next();
    endtask

    task automatic video_frame();
        int length;
        int lines;
        video_in_frame = 1;
        lines = (short_frame_lines > 0) ? short_frame_lines : format.height;
        for (int line = 0; line < lines && !video_abort; line++) begin
            video_line = line;
            for (int col = 0; col < format.hblank && !video_abort; col++)
                video_drive(0, 0, 0);
            length = short_line.exists(line) ? short_line[line] : format.width;
            for (int col = 0; col < length && !video_abort; col++) begin
                while (video_gap_percent > 0 && random_chance(video_gap_percent))
                    video_drive(0, 0, 0);
                video_drive(1, line == 0 && col == 0, col == length - 1);
            end
        end
        short_line.delete();
        short_frame_lines = 0;
        video_in_frame    = 0;
        for (int cycle = 0; cycle < format.vblank && !video_abort; cycle++)
            video_drive(0, 0, 0);
        if (video_stop_request) begin
            video_running      = 0;
            video_stop_request = 0;
        end
    endtask

    initial begin
        vid_in_valid       = 0;
        vid_in_sof         = 0;
        vid_in_eol         = 0;
        vid_in_y           = 0;
        vid_in_cb          = 0;
        vid_in_cr          = 0;
        video_running      = 0;
        video_stop_request = 0;
        video_gap_percent  = 0;
        video_marker_noise = 0;
        short_frame_lines  = 0;
        video_in_frame     = 0;
        video_abort        = 0;
        forever begin
            if (!video_running) begin
                video_drive(0, 0, 0);
            end else begin
                while (int'((pix_cycle + 1) % 2) != video_start_parity)
                    video_drive(0, 0, 0);
                while (video_running)
                    video_frame();
            end
        end
    end

    task automatic video_start(input video_format_t f, input int parity = 0);
        format             = f;
        line_period        = f.width + f.hblank;
        video_start_parity = parity;
        video_running      = 1;
    endtask

    task automatic video_stop();
        if (!video_running)
            return;
        video_stop_request = 1;
        while (video_running)
            @(posedge clk_pix);
    endtask

    // ========================================================================
    // AXI4-Lite master and protocol check
    // ========================================================================

    bit     axil_write_busy;
    bit     axil_read_busy;
    longint last_write_accept;
    longint last_read_accept;
    longint last_write_accept_pix;

    task automatic axil_write_op(input int address, input int data, input int strobe, output int response,
                                 input int lead, input int bready_delay, input int timeout);
        int  reset_mark;
        int  cycles;
        bit  accepted;
        while (axil_write_busy)
            @(posedge clk_axil);
        axil_write_busy = 1;
        reset_mark      = axil_reset_count;
        response        = -1;
        accepted        = 0;
        #(DRIVE);
        s_axil_awaddr  = address[11:0];
        s_axil_awprot  = random_next();
        s_axil_wdata   = data;
        s_axil_wstrb   = strobe[3:0];
        s_axil_awvalid = (lead >= 0) && rst_axil_n;
        s_axil_wvalid  = (lead <= 0) && rst_axil_n;
        cycles = 0;
        forever begin
            @(posedge clk_axil);
            if (axil_reset_count != reset_mark)
                break;
            if (s_axil_awvalid && s_axil_wvalid && s_axil_awready && s_axil_wready && !axil_port_reset) begin
                accepted              = 1;
                last_write_accept     = axil_cycle;
                last_write_accept_pix = pix_cycle;
                -> write_accept_event;
                on_write_accept(address, data, strobe);
                break;
            end
            cycles++;
            if (cycles > timeout) begin
                fail($sformatf("write to 0x%03x not accepted", address));
                break;
            end
            #(DRIVE);
            if (axil_reset_count != reset_mark)
                break;
            if (cycles >= ((lead < 0) ? -lead : lead)) begin
                s_axil_awvalid = 1;
                s_axil_wvalid  = 1;
            end
        end
        #(DRIVE);
        s_axil_awvalid = 0;
        s_axil_wvalid  = 0;
        if (accepted) begin
            s_axil_bready = (bready_delay == 0);
            cycles = 0;
            forever begin
                @(posedge clk_axil);
                if (axil_reset_count != reset_mark)
                    break;
                if (s_axil_bvalid && s_axil_bready && !axil_port_reset) begin
                    response = s_axil_bresp;
                    break;
                end
                cycles++;
                if (cycles > timeout) begin
                    fail($sformatf("no response to the write to 0x%03x", address));
                    break;
                end
                #(DRIVE);
                if (cycles >= bready_delay)
                    s_axil_bready = 1;
            end
            #(DRIVE);
            s_axil_bready = 0;
            if (response >= 0)
                on_write_response(address, data, strobe, response);
        end
        axil_write_busy = 0;
    endtask

    task automatic axil_read_op(input int address, output int data, output int response,
                                input int rready_delay, input int timeout);
        int reset_mark;
        int cycles;
        bit accepted;
        while (axil_read_busy)
            @(posedge clk_axil);
        axil_read_busy = 1;
        reset_mark     = axil_reset_count;
        response       = -1;
        data           = 0;
        accepted       = 0;
        #(DRIVE);
        s_axil_araddr  = address[11:0];
        s_axil_arprot  = random_next();
        s_axil_arvalid = rst_axil_n;
        cycles = 0;
        forever begin
            @(posedge clk_axil);
            if (axil_reset_count != reset_mark)
                break;
            if (s_axil_arvalid && s_axil_arready && !axil_port_reset) begin
                accepted         = 1;
                last_read_accept = axil_cycle;
                break;
            end
            cycles++;
            if (cycles > timeout) begin
                fail($sformatf("read of 0x%03x not accepted", address));
                break;
            end
            if (!s_axil_arvalid) begin
                #(DRIVE);
                s_axil_arvalid = rst_axil_n;
            end
        end
        #(DRIVE);
        s_axil_arvalid = 0;
        if (accepted) begin
            s_axil_rready = (rready_delay == 0);
            cycles = 0;
            forever begin
                @(posedge clk_axil);
                if (axil_reset_count != reset_mark)
                    break;
                if (s_axil_rvalid && s_axil_rready && !axil_port_reset) begin
                    data     = s_axil_rdata;
                    response = s_axil_rresp;
                    break;
                end
                cycles++;
                if (cycles > timeout) begin
                    fail($sformatf("no data for the read of 0x%03x", address));
                    break;
                end
                #(DRIVE);
                if (cycles >= rready_delay)
                    s_axil_rready = 1;
            end
            #(DRIVE);
            s_axil_rready = 0;
            if (response > 0)
                fail($sformatf("read of 0x%03x answered %0d", address, response));
        end
        axil_read_busy = 0;
    endtask

    // One process runs every write and one every read, in the order asked.
    // Callers only queue a request and wait for its number, so the many
    // call sites stay small when Verilator inlines them.
    typedef struct {
        int address;
        int data;
        int strobe;
        int lead;
        int delay;
        bit check;
        int mask_out;
    } axil_request_t;

    event          write_request_event;
    event          read_request_event;
    event          write_done_event;
    event          read_done_event;
    axil_request_t write_requests[$];
    axil_request_t read_requests[$];
    int            write_issued;
    int            write_completed;
    int            read_issued;
    int            read_completed;
    int            read_value[int];

    function automatic int push_write(int address, int data, int strobe = 4'hF, int lead = 0, int delay = 0);
        axil_request_t request;
        request.address  = address;
        request.data     = data;
        request.strobe   = strobe;
        request.lead     = lead;
        request.delay    = delay;
        request.check    = 0;
        request.mask_out = 0;
        write_requests.push_back(request);
        write_issued++;
        -> write_request_event;
        return write_issued;
    endfunction

    function automatic int push_read(int address, bit check = 0, int mask_out = 0, int delay = 0);
        axil_request_t request;
        request.address  = address;
        request.data     = 0;
        request.strobe   = 0;
        request.lead     = 0;
        request.delay    = delay;
        request.check    = check;
        request.mask_out = mask_out;
        read_requests.push_back(request);
        read_issued++;
        -> read_request_event;
        return read_issued;
    endfunction

    initial begin
        axil_request_t request;
        int            response;
        forever begin
            while (write_requests.size() == 0)
                @(write_request_event);
            request = write_requests.pop_front();
            axil_write_op(request.address, request.data, request.strobe, response, request.lead, request.delay,
                          40000);
            write_completed++;
            -> write_done_event;
        end
    end

    initial begin
        axil_request_t request;
        int            data;
        int            response;
        int            value;
        int            mask;
        forever begin
            while (read_requests.size() == 0)
                @(read_request_event);
            request = read_requests.pop_front();
            axil_read_op(request.address, data, response, request.delay, 4000);
            if (request.check && response >= 0) begin
                expected_read(request.address, value, mask);
                mask = mask & ~request.mask_out;
                if ((data & mask) != (value & mask))
                    fail($sformatf("read of 0x%03x gave 0x%08x, expected 0x%08x (mask 0x%08x)", request.address,
                                   data, value, mask));
            end
            read_value[read_completed + 1]  = data;
            read_completed++;
            -> read_done_event;
        end
    end

    // Protocol rules at the port, one write and one read at a time
    bit     write_pending;
    bit     write_pending_palette;
    longint write_pending_since;
    bit     read_pending;
    longint read_pending_since;
    bit     last_bvalid;
    bit     last_bready;
    logic [1:0]  last_bresp;
    bit     last_rvalid;
    bit     last_rready;
    logic [31:0] last_rdata;

    always @(posedge clk_axil) begin
        bit in_reset;
        bit aw_handshake;
        bit w_handshake;
        bit pix_reset_here;
        in_reset       = !axil_sync2;
        pix_reset_here = !pix_axil_sync2;
        if (!checks_armed) begin
            write_pending = 0;
            read_pending  = 0;
        end else if (in_reset) begin
            if (s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid)
                fail($sformatf("AXI4-Lite ready or valid high in register-domain reset (aw %b w %b b %b ar %b r %b)",
                               s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid));
            write_pending = 0;
            read_pending  = 0;
        end else begin
            aw_handshake = s_axil_awvalid && s_axil_awready;
            w_handshake  = s_axil_wvalid && s_axil_wready;
            if (aw_handshake != w_handshake)
                fail($sformatf("write address and data accepted in different cycles (aw %b w %b)",
                               aw_handshake, w_handshake));

            // Write response
            if (last_bvalid && !last_bready && (!s_axil_bvalid || s_axil_bresp !== last_bresp))
                fail("write response dropped or changed before bready");
            if (s_axil_bvalid && !write_pending)
                fail("bvalid without an accepted write");
            if (write_pending && !write_pending_palette && axil_cycle == write_pending_since + 1 && !s_axil_bvalid)
                fail("write response not in the cycle after the write was accepted");
            if (s_axil_bvalid && s_axil_bready)
                write_pending = 0;
            if (aw_handshake && w_handshake) begin
                if (write_pending)
                    fail("write accepted while a write response is outstanding");
                if (is_palette(s_axil_awaddr & 12'hFFC) && pix_reset_here && pix_axil_before)
                    fail("palette write accepted while the pixel domain is in reset");
                write_pending         = 1;
                write_pending_palette = is_palette(s_axil_awaddr & 12'hFFC);
                write_pending_since   = axil_cycle;
            end

            // Read data
            if (last_rvalid && !last_rready && (!s_axil_rvalid || s_axil_rdata !== last_rdata))
                fail("read data dropped or changed before rready");
            if (s_axil_rvalid && !read_pending)
                fail("rvalid without an accepted read");
            if (read_pending && axil_cycle == read_pending_since + 1 && !s_axil_rvalid)
                fail("read data not in the cycle after the read was accepted");
            if (s_axil_rvalid && s_axil_rready)
                read_pending = 0;
            if (s_axil_arvalid && s_axil_arready) begin
                if (read_pending)
                    fail("read accepted while read data is outstanding");
                read_pending       = 1;
                read_pending_since = axil_cycle;
            end

            // Interrupt
            if (irq && irq_enable_shadow == 0 && !irq_enable_pending && axil_cycle > irq_enable_changed + 3)
                fail("irq high with every interrupt disabled");
        end
        last_bvalid       = s_axil_bvalid && !in_reset;
        last_bready       = s_axil_bready;
        last_bresp        = s_axil_bresp;
        last_rvalid       = s_axil_rvalid && !in_reset;
        last_rready       = s_axil_rready;
        last_rdata        = s_axil_rdata;
    end

    // The first clk_axil edge after rst_pix_n falls is left to the block's
    // own synchronizer, as the reset arrives anywhere in the cycle.
    bit pix_axil_before;
    always @(posedge clk_axil)
        pix_axil_before <= !pix_axil_sync2;

    // ========================================================================
    // Register access helpers
    // ========================================================================

    task automatic wait_write(input int ticket);
        while (write_completed < ticket)
            @(write_done_event);
    endtask

    task automatic wait_read(input int ticket);
        while (read_completed < ticket)
            @(read_done_event);
    endtask

    task automatic reg_write(input int address, input int data, input int strobe = 4'hF);
        int ticket;
        ticket = push_write(address, data, strobe);
        wait_write(ticket);
    endtask

    task automatic reg_read(input int address, output int data);
        int ticket;
        ticket = push_read(address);
        wait_read(ticket);
        data = read_value[ticket];
    endtask

    task automatic reg_check(input int address, input int mask_out = 0);
        int ticket;
        ticket = push_read(address, 1, mask_out);
        wait_read(ticket);
    endtask

    task automatic irq_read(output int value);
        reg_read(REG_IRQ_STATUS, value);
        if ((value & ~32'hF) != 0)
            fail($sformatf("IRQ_STATUS reserved bits set: 0x%08x", value));
    endtask

    task automatic irq_expect(input int set_bits, input int clear_bits, input string where);
        int value;
        irq_read(value);
        if ((value & set_bits) != set_bits)
            fail($sformatf("%s: IRQ_STATUS 0x%x lacks 0x%x", where, value, set_bits));
        if ((value & clear_bits) != 0)
            fail($sformatf("%s: IRQ_STATUS 0x%x has 0x%x set", where, value, value & clear_bits));
    endtask

    task automatic irq_clear(input int bits);
        reg_write(REG_IRQ_STATUS, bits);
        if (bits & IRQ_UNDERFLOW)
            underflow_mark = underflow_lines;
    endtask

    // UNDERFLOW is set exactly when a window line showed video alone since
    // it was last cleared
    task automatic underflow_expect(input string where);
        if (underflow_lines > underflow_mark)
            irq_expect(IRQ_UNDERFLOW, 0, where);
        else
            irq_expect(0, IRQ_UNDERFLOW, where);
    endtask

    task automatic status_read(output int value);
        reg_read(REG_STATUS, value);
        if ((value & ~32'h1F) != 0)
            fail($sformatf("STATUS reserved bits set: 0x%08x", value));
    endtask

    task automatic palette_write(input int entry, input int value);
        reg_write(REG_PALETTE + 4 * entry, value);
    endtask

    task automatic coef_write(input int phase, input int tap, input int value);
        reg_write(REG_COEF + 32 * phase + 4 * tap, value & 32'h3FF);
    endtask

    task automatic program_settings(input spu_settings_t s, input bit commit = 1);
        int ticket;
        void'(push_write(REG_OBJ_POS, (s.y0 << 16) | s.x0));
        void'(push_write(REG_OBJ_SRC, (s.src_height << 16) | s.src_width));
        void'(push_write(REG_OBJ_OUT, (s.out_height << 16) | s.out_width));
        void'(push_write(REG_HSTEP, s.hstep));
        void'(push_write(REG_VSTEP, s.vstep));
        void'(push_write(REG_PHASE, (s.vphase << 16) | s.hphase));
        ticket = push_write(REG_CTRL, s.enable | (commit ? 2 : 0));
        wait_write(ticket);
    endtask

    task automatic program_disable();
        reg_write(REG_CTRL, 2);
    endtask

    // ========================================================================
    // Stream master and check
    // ========================================================================

    function automatic stream_item queue_object(spu_object object, int gap_min = 0, int gap_max = 0);
        stream_item item;
        item         = new(object);
        item.gap_min = gap_min;
        item.gap_max = gap_max;
        stream_queue.push_back(item);
        block_objects.push_back(item);
        return item;
    endfunction

    task automatic stream_send(stream_item item, bit after_reset);
        int reset_mark;
        int beats;
        int gap;
        reset_mark = fab_reset_count;
        beats      = item.object.beats();
        while ($realtime < item.start_time && fab_reset_count == reset_mark)
            @(posedge clk_fab);
        for (int k = 0; k < beats && fab_reset_count == reset_mark; k++) begin
            gap = (after_reset && k == 0) ? 0 : random_range(item.gap_min, item.gap_max);
            if (item.gap_max > 0 && !(after_reset && k == 0) && random_chance(2))
                gap += 60;
            repeat (gap)
                @(posedge clk_fab);
            while (k == item.hold_beat && $realtime < item.hold_until && fab_reset_count == reset_mark)
                @(posedge clk_fab);
            if (fab_reset_count != reset_mark)
                break;
            if (k > 0 || !after_reset)
                #(DRIVE);
            s_axis_tdata  = item.object.beat(k);
            s_axis_tlast  = (k == beats - 1);
            s_axis_tvalid = 1;
            forever begin
                @(posedge clk_fab);
                if (fab_reset_count != reset_mark)
                    break;
                if (s_axis_tready)
                    break;
            end
            if (fab_reset_count != reset_mark)
                break;
            item.accepted++;
            beats_accepted++;
            -> beat_event;
            beats_since_fab_reset++;
            item.state = (k == beats - 1) ? ITEM_DELIVERED : ITEM_STREAMING;

            // A beat accepted in a pixel reset came at the edge that lowered
            // tready, so it counts as accepted before the reset
            if (stream_pix_reset)
                model_stream_pix_reset();

            if (k == beats - 1 || item.gap_max > 0 || k + 1 == item.hold_beat) begin
                #(DRIVE);
                s_axis_tvalid = 0;
            end
        end
        if (fab_reset_count != reset_mark && item.accepted > 0)
            item.state = ITEM_DISCARDED;
    endtask

    initial begin
        stream_item item;
        bit         after_reset;
        int         reset_mark;
        s_axis_tvalid = 0;
        s_axis_tdata  = 0;
        s_axis_tlast  = 0;
        after_reset   = 0;
        forever begin
            // The first beat after a reset goes out as the reset is released,
            // between clock edges. One that waited for its object is driven
            // after an edge like any other.
            while (stream_queue.size() == 0) begin
                @(posedge clk_fab);
                after_reset = 0;
            end
            item       = stream_queue[0];
            reset_mark = fab_reset_count;
            stream_send(item, after_reset);
            after_reset = 0;
            if (stream_queue.size() > 0 && stream_queue[0] == item && item.state != ITEM_QUEUED)
                void'(stream_queue.pop_front());
            if (fab_reset_count != reset_mark) begin
                #(DRIVE);
                s_axis_tvalid = 0;
                if (!rst_fab_n)
                    @(posedge rst_fab_n);
                after_reset = 1;
            end
        end
    end

    // Keeps two objects queued for runs whose frames keep their settings
    bit feeder_on;
    int feeder_width;
    int feeder_height;
    int feeder_style;
    int feeder_offset;

    function automatic spu_object feeder_object();
        byte unsigned image[];
        if (feeder_style != 9)
            return random_object(feeder_width, feeder_height, feeder_style);
        image = new[feeder_width * feeder_height];
        for (int y = 0; y < feeder_height; y++)
            for (int x = 0; x < feeder_width; x++)
                image[y * feeder_width + x] = byte'((x + 37 * y + feeder_offset) & 8'hFF);
        feeder_offset += 11;
        return encode_image(image, feeder_width, feeder_height, 1);
    endfunction

    initial begin
        forever begin
            @(posedge clk_pix);
            if (feeder_on && block_objects.size() < 2)
                void'(queue_object(feeder_object()));
        end
    end

    // ========================================================================
    // Ready and valid outputs from the reset edge on
    // ========================================================================

    always @(axil_port_reset or s_axil_awready or s_axil_wready or s_axil_bvalid or s_axil_arready or s_axil_rvalid) begin
        #(SETTLE);
        if (checks_armed && axil_port_reset &&
            (s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid))
            fail($sformatf("AXI4-Lite ready or valid high after rst_axil_n fell (aw %b w %b b %b ar %b r %b)",
                           s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid));
    end

    always @(pix_output_reset or vid_out_valid) begin
        #(SETTLE);
        if (checks_armed && pix_output_reset && vid_out_valid)
            fail("vid_out_valid high after the first clk_pix edge of a pixel reset");
    end

    // tready low from a fabric reset on, and from the second clk_fab edge of
    // a pixel reset, until both are released
    always @(stream_ready_low or s_axis_tready) begin
        #(SETTLE);
        if (checks_armed && stream_ready_low && s_axis_tready)
            fail("s_axis_tready high after rst_fab_n fell or from the second clk_fab edge after rst_pix_n fell");
    end

    // ========================================================================
    // Bench start
    // ========================================================================

    task automatic bench_start();
        int value;
        test_mode  = 0;
        scan_en    = 0;
        scan_in    = '0;
        rst_pix_n  = 0;
        rst_axil_n = 0;
        rst_fab_n  = 0;
        s_axil_awvalid = 0;
        s_axil_awaddr  = 0;
        s_axil_awprot  = 0;
        s_axil_wvalid  = 0;
        s_axil_wdata   = 0;
        s_axil_wstrb   = 0;
        s_axil_bready  = 0;
        s_axil_arvalid = 0;
        s_axil_araddr  = 0;
        s_axil_arprot  = 0;
        s_axil_rready  = 0;
        taps             = 4;
        registers_to_reset_values();
        for (int i = 0; i < 256; i++) begin
            palette_model[i]     = 0;
            palette_uncertain[i] = 0;
        end
        sweep_active     = 0;
        sweep_done_cycle = 0;
        next_mode        = MODE_STRICT;
        active               = settings_at_reset();
        take_after_pix_reset = 1;
        line_period      = 64;
        repeat (12)
            @(posedge clk_pix);
        checks_armed = 1;
        #(0.2);
        rst_axil_n = 1;
        @(posedge clk_pix);
        #(0.2);
        rst_pix_n = 1;
        @(posedge clk_pix);
        #(0.2);
        rst_fab_n = 1;
        repeat (8)
            @(posedge clk_axil);

        // Identity and build size
        reg_read(REG_ID, value);
        if (value != ID_VALUE)
            fail($sformatf("ID reads 0x%08x", value));
        reg_read(REG_CONFIG, value);
        if (value < 2 || value > 6) begin
            fail($sformatf("CONFIG reads %0d taps", value));
            value = 4;
        end
        taps = value;
        registers_to_reset_values();
        $display("INFO %s: H_TAPS %0d, seed %0d, pixel period %0.3f ns", test_name, taps, seed, period_ns);
    endtask

    // Colour with a spread of alpha: index 0 is transparent
    function automatic int random_colour(int entry);
        int alpha;
        case (random_range(0, 5))
            0:       alpha = 255;
            1:       alpha = 0;
            2:       alpha = random_range(200, 255);
            default: alpha = random_range(0, 255);
        endcase
        if (entry == 0)
            alpha = 0;
        return (alpha << 24) | (random_range(16, 240) << 16) | (random_range(16, 240) << 8) | random_range(16, 235);
    endfunction

    task automatic load_palette();
        for (int i = 0; i < 256; i++)
            palette_write(i, random_colour(i));
    endtask

    task automatic wait_commit();
        int count;
        count = commit_count;
        while (commit_count <= count)
            @(commit_event);
        repeat (4)
            @(posedge clk_axil);
    endtask

    task automatic wait_sof();
        int count;
        count = sof_count;
        while (sof_count <= count)
            @(sof_event);
    endtask

    task automatic wait_pix(input int cycles);
        repeat (cycles)
            @(posedge clk_pix);
    endtask

    // Switch the video format between frames: the frame after the commit
    // point shows no object, so VIDEO_SIZE changes while the video is idle.
    task automatic change_format(input video_format_t f, input int parity = 0);
        if (video_running) begin
            program_disable();
            wait_commit();
            video_stop();
        end
        reg_write(REG_VIDEO_SIZE, (f.height << 16) | f.width);
        repeat (4)
            @(posedge clk_axil);
        video_start(f, parity);
    endtask

    // Settings and object for the frame after the next commit point
    task automatic show(input spu_settings_t s, input spu_object object, input int gap_min = 0,
                        input int gap_max = 0);
        if (object != null)
            void'(queue_object(object, gap_min, gap_max));
        program_settings(s);
        wait_commit();
    endtask

    // ========================================================================
    // Watchdog
    // ========================================================================

    // Each run sets its own limit of simulated time
    initial begin
        watchdog_ns = 1.0e6;
        forever begin
            #(1000.0);
            if ($realtime > watchdog_ns && !finished) begin
                fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
                $display("BENCH FAIL %s: watchdog", test_name);
                $finish;
            end
        end
    end

    task automatic set_watchdog(input real ns);
        watchdog_ns = $realtime + ns;
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

    `include "spu_tb_runs.svh"
    `include "spu_tb_underflow.svh"
    `include "spu_tb_commit.svh"

    // ========================================================================
    // Test sequence
    // ========================================================================

    // Ends what a test left running and takes the bench back to its state at
    // time zero. The queued requests and objects are dropped before the
    // resets, which abort the transfers in flight, so that no master starts
    // a new one.
    task automatic restart_bench();
        finished     = 1;
        checks_armed = 0;
        feeder_on    = 0;
        write_requests.delete();
        read_requests.delete();
        stream_queue.delete();
        block_objects.delete();
        video_abort   = 1;
        video_running = 0;
        @(posedge clk_pix);
        #(0.2);
        assert_resets(1, 1, 1);
        repeat (16)
            @(posedge clk_pix);

        // Clocks stopped
        clocks_stop = 1;
        wait (clocks_parked == 2);
        #(1.0);

        // Bench state as at time zero
        test_state_to_zero();
        read_value.delete();
        short_line.delete();
        video_abort              = 0;
        video_gap_percent        = 0;
        video_marker_noise       = 0;
        short_frame_lines        = 0;
        vid_in_valid             = 0;
        vid_in_sof               = 0;
        vid_in_eol               = 0;
        vid_in_y                 = 0;
        vid_in_cb                = 0;
        vid_in_cr                = 0;
        s_axis_tdata             = 0;
        s_axis_tlast             = 0;
        traffic_on               = 0;
        irq_watch                = 0;
        spu_images::colour_limit = 255;
        set_watchdog(1.0e6);

        // Clocks started
        clocks_parked = 0;
        clocks_stop   = 0;
        -> clocks_start;
        #(0.01);
    endtask

    // One process for each test keeps the generated code in pieces of a
    // size that compiles quickly. Each process waits for its test again,
    // since one run can hold several tests.
    event started;

    initial begin
        #(0.01);
        foreach (tests[i]) begin
            test_name = tests[i];
            if (!(test_name inside {"workload", "mixed", "malformed", "realign", "pingpong", "palette", "phase",
                                    "reset_fab", "reset_pix", "reset_axil", "reset_min", "registers",
                                    "underflow_pos", "hidden_window", "late_objects", "commit_request",
                                    "decode_wait", "decode_reset_pix", "decode_reset_axil", "late_errors",
                                    "underflow_reset", "reset_pix_edge"}))
                fail($sformatf("unknown test %s", test_name));
            if (errors != 0) begin
                test_summary();
                bench_verdict();
            end
        end
        foreach (tests[i]) begin
            if (i > 0)
                restart_bench();
            test_name = tests[i];
            bench_start();
            -> started;
            @(test_finished);
            test_summary();
        end
        bench_verdict();
    end

    initial forever begin @(started); if (test_name == "workload")   begin run_workload();   finish_run(); end end
    initial forever begin @(started); if (test_name == "mixed")      begin run_mixed();      finish_run(); end end
    initial forever begin @(started); if (test_name == "malformed")  begin run_malformed();  finish_run(); end end
    initial forever begin @(started); if (test_name == "realign")    begin run_realign();    finish_run(); end end
    initial forever begin @(started); if (test_name == "pingpong")   begin run_pingpong();   finish_run(); end end
    initial forever begin @(started); if (test_name == "palette")    begin run_palette();    finish_run(); end end
    initial forever begin @(started); if (test_name == "phase")      begin run_phase();      finish_run(); end end
    initial forever begin @(started); if (test_name == "reset_fab")  begin run_reset_fab();  finish_run(); end end
    initial forever begin @(started); if (test_name == "reset_pix")  begin run_reset_pix();  finish_run(); end end
    initial forever begin @(started); if (test_name == "reset_axil") begin run_reset_axil(); finish_run(); end end
    initial forever begin @(started); if (test_name == "reset_min")  begin run_reset_min();  finish_run(); end end
    initial forever begin @(started); if (test_name == "registers")  begin run_registers();  finish_run(); end end
    initial forever begin @(started); if (test_name == "underflow_pos") begin run_underflow_pos(); finish_run(); end end
    initial forever begin @(started); if (test_name == "hidden_window") begin run_hidden_window(); finish_run(); end end
    initial forever begin @(started); if (test_name == "late_objects") begin run_late_objects(); finish_run(); end end
    initial forever begin @(started); if (test_name == "commit_request") begin run_commit_request(); finish_run(); end end
    initial forever begin @(started); if (test_name == "decode_wait") begin run_decode_wait(); finish_run(); end end
    initial forever begin @(started); if (test_name == "decode_reset_pix") begin run_decode_reset_pix(); finish_run(); end end
    initial forever begin @(started); if (test_name == "decode_reset_axil") begin run_decode_reset_axil(); finish_run(); end end
    initial forever begin @(started); if (test_name == "late_errors") begin run_late_errors(); finish_run(); end end
    initial forever begin @(started); if (test_name == "underflow_reset") begin run_underflow_reset(); finish_run(); end end
    initial forever begin @(started); if (test_name == "reset_pix_edge") begin run_reset_pix_edge(); finish_run(); end end

endmodule
