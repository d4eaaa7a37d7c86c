// ============================================================================
// spu.sv  Semmering-SPU subpicture overlay unit, top level
// ============================================================================

module spu #(
    parameter int H_TAPS      = 4,
    parameter int SCAN_CHAINS = 16
) (
    // Clocks, resets and test
    input  logic                   clk_pix,
    input  logic                   clk_axil,
    input  logic                   clk_fab,
    input  logic                   rst_pix_n,
    input  logic                   rst_axil_n,
    input  logic                   rst_fab_n,
    input  logic                   test_mode,
    input  logic                   scan_en,
    input  logic [SCAN_CHAINS-1:0] scan_in,
    output logic [SCAN_CHAINS-1:0] scan_out,

    // Video in
    input  logic                   vid_in_valid,
    input  logic                   vid_in_sof,
    input  logic                   vid_in_eol,
    input  logic [9:0]             vid_in_y,
    input  logic [9:0]             vid_in_cb,
    input  logic [9:0]             vid_in_cr,

    // Video out
    output logic                   vid_out_valid,
    output logic                   vid_out_sof,
    output logic                   vid_out_eol,
    output logic [9:0]             vid_out_y,
    output logic [9:0]             vid_out_cb,
    output logic [9:0]             vid_out_cr,

    // Object stream
    input  logic                   s_axis_tvalid,
    output logic                   s_axis_tready,
    input  logic [127:0]           s_axis_tdata,
    input  logic                   s_axis_tlast,

    // Register interface
    input  logic                   s_axil_awvalid,
    output logic                   s_axil_awready,
    input  logic [11:0]            s_axil_awaddr,
    input  logic [2:0]             s_axil_awprot,
    input  logic                   s_axil_wvalid,
    output logic                   s_axil_wready,
    input  logic [31:0]            s_axil_wdata,
    input  logic [3:0]             s_axil_wstrb,
    output logic                   s_axil_bvalid,
    input  logic                   s_axil_bready,
    output logic [1:0]             s_axil_bresp,
    input  logic                   s_axil_arvalid,
    output logic                   s_axil_arready,
    input  logic [11:0]            s_axil_araddr,
    input  logic [2:0]             s_axil_arprot,
    output logic                   s_axil_rvalid,
    input  logic                   s_axil_rready,
    output logic [31:0]            s_axil_rdata,
    output logic [1:0]             s_axil_rresp,
    output logic                   irq
);

endmodule
