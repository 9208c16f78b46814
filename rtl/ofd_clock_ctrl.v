// ----------------------------------------------------------------------------
// ofd_clock_ctrl.v: core reset synchronizer and root clock gate
// ----------------------------------------------------------------------------

module ofd_clock_ctrl (
    input  core_clk,
    input  core_rst_n,
    input  scan_en,
    input  wake,
    input  busy,
    input  handshake_active,
    input  egress_active,
    output clk,
    output rst
);

    wire reset_request;
    wire gate_enable;

    // Reset synchronizer
    assign reset_request = ~core_rst_n;

    ofd_sync u_reset_sync (
        .clk (core_clk),
        .d   (reset_request),
        .q   (rst)
    );

    // Root clock gate
    // The reset holds the gate open, so every register on the gated clock takes its reset value.
    assign gate_enable = wake | busy | handshake_active | egress_active | rst;

    ofd_clock_gate u_root_gate (
        .clk         (core_clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (clk)
    );

endmodule
