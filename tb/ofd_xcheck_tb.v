// ------------------------------------------------------------------
// ofd_xcheck_tb.v: unknown control outputs after reset
// ------------------------------------------------------------------

`timescale 1ns/1ps

module ofd_xcheck_tb;

    localparam CORE_RESET_CYCLES = 16;
    localparam REG_RESET_CYCLES  = 8;
    localparam SETTLE_CYCLES     = 8;
    localparam REG_TIMEOUT       = 200;

    localparam [23:0] DESIGN_CODE = 24'h4F4644;

    // ----------------------------------------------------------------
    // Ports at their idle values
    // ----------------------------------------------------------------

    reg          core_clk      = 1'b0;
    reg          core_rst_n    = 1'b0;
    reg  [255:0] s_axis_tdata  = 256'd0;
    reg          s_axis_tvalid = 1'b0;
    wire         s_axis_tready;
    reg          s_axis_tlast  = 1'b0;
    wire [63:0]  m_axis_tdata;
    wire         m_axis_tvalid;
    reg          m_axis_tready = 1'b1;
    wire         m_axis_tlast;
    wire [2:0]   m_axis_tuser;
    reg          reg_clk       = 1'b0;
    reg          reg_rst_n     = 1'b0;
    reg          reg_req       = 1'b0;
    reg          reg_we        = 1'b0;
    reg  [5:0]   reg_addr      = 6'd0;
    reg  [31:0]  reg_wdata     = 32'd0;
    wire         reg_ack;
    wire [31:0]  reg_rdata;
    reg          scan_en       = 1'b0;
    reg  [8:0]   scan_in       = 9'd0;
    wire [8:0]   scan_out;

    ofd dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tlast  (s_axis_tlast),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .reg_clk       (reg_clk),
        .reg_rst_n     (reg_rst_n),
        .reg_req       (reg_req),
        .reg_we        (reg_we),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ----------------------------------------------------------------
    // Clocks
    // ----------------------------------------------------------------

    always #0.5 core_clk = ~core_clk;

    // The register clock starts out of phase, so that no edges coincide.
    initial begin
        #0.3;
        forever #2.0 reg_clk = ~reg_clk;
    end

    // ----------------------------------------------------------------
    // Control outputs
    // ----------------------------------------------------------------

    integer    errors     = 0;
    reg        core_check = 1'b0;
    reg        reg_check  = 1'b0;
    reg [63:0] phase      = "release";

    // In a stitched netlist scan_out is the last flop of each chain, which
    // holds data and has no reset. It is reported, and not counted.
    reg        stitched       = 1'b0;
    integer    scan_unknown   = 0;

    initial begin
        stitched = $test$plusargs("stitched");
    end
    realtime   last_check = -1.0;

    localparam OUTPUTS = 7;

    integer    unknown_count [0:OUTPUTS-1];
    reg [8*16-1:0] output_name [0:OUTPUTS-1];
    integer    index;

    initial begin
        for (index = 0; index < OUTPUTS; index = index + 1) begin
            unknown_count[index] = 0;
        end
    end

    // The first unknown sample of each output is shown, and later ones counted.
    task report_unknown(input integer number, input [8*16-1:0] name, input unknown);
        begin
            if (unknown) begin
                errors = errors + 1;
                output_name[number] = name;
                if (unknown_count[number] == 0) begin
                    $display("xcheck: FAIL %0s unknown at %0.3f ns (%0s)", name, $realtime, phase);
                end
                unknown_count[number] = unknown_count[number] + 1;
            end
        end
    endtask

    // Each domain's outputs are checked from the release of its own reset,
    // once at each sampling time.
    task check_outputs;
        begin
            if (core_check && $realtime != last_check) begin
                report_unknown(0, "s_axis_tready", ^s_axis_tready === 1'bx);
                report_unknown(1, "m_axis_tvalid", ^m_axis_tvalid === 1'bx);
                report_unknown(2, "m_axis_tlast",  ^m_axis_tlast  === 1'bx);
                report_unknown(3, "m_axis_tuser",  ^m_axis_tuser  === 1'bx);
                if (stitched) begin
                    scan_unknown = scan_unknown + (^scan_out[7:0] === 1'bx);
                end else begin
                    report_unknown(4, "scan_out[7:0]", ^scan_out[7:0] === 1'bx);
                end
            end
            if (reg_check && $realtime != last_check) begin
                report_unknown(5, "reg_ack",       ^reg_ack       === 1'bx);
                if (stitched) begin
                    scan_unknown = scan_unknown + (^scan_out[8] === 1'bx);
                end else begin
                    report_unknown(6, "scan_out[8]",   ^scan_out[8]   === 1'bx);
                end
            end
            last_check = $realtime;
        end
    endtask

    // Sampled in the middle of each cycle of both clocks
    always @(negedge core_clk) begin
        check_outputs;
    end

    always @(negedge reg_clk) begin
        check_outputs;
    end

    // ----------------------------------------------------------------
    // Sequence
    // ----------------------------------------------------------------

    integer wait_cycles;

    initial begin
        // Both resets at their minimum lengths
        fork
            begin
                repeat (CORE_RESET_CYCLES) @(posedge core_clk);
                @(negedge core_clk);
                core_rst_n = 1'b1;
                core_check = 1'b1;
                check_outputs;
            end
            begin
                repeat (REG_RESET_CYCLES) @(posedge reg_clk);
                @(negedge reg_clk);
                reg_rst_n = 1'b1;
                reg_check = 1'b1;
                check_outputs;
            end
        join

        // A few cycles later
        phase = "settled";
        repeat (SETTLE_CYCLES) @(posedge reg_clk);

        // One register read of ID
        phase = "read";
        @(negedge reg_clk);
        reg_req  = 1'b1;
        reg_we   = 1'b0;
        reg_addr = 6'h00;
        wait_cycles = 0;
        while (reg_ack !== 1'b1 && wait_cycles < REG_TIMEOUT) begin
            @(negedge reg_clk);
            wait_cycles = wait_cycles + 1;
        end
        if (reg_ack !== 1'b1) begin
            errors = errors + 1;
            $display("xcheck: FAIL reg_ack not high within %0d reg_clk cycles of a read", REG_TIMEOUT);
        end else if (^reg_rdata === 1'bx || reg_rdata[31:8] !== DESIGN_CODE) begin
            errors = errors + 1;
            $display("xcheck: FAIL ID read as %h", reg_rdata);
        end
        reg_req = 1'b0;
        wait_cycles = 0;
        while (reg_ack !== 1'b0 && wait_cycles < REG_TIMEOUT) begin
            @(negedge reg_clk);
            wait_cycles = wait_cycles + 1;
        end
        if (reg_ack !== 1'b0) begin
            errors = errors + 1;
            $display("xcheck: FAIL reg_ack not low within %0d reg_clk cycles after the read", REG_TIMEOUT);
        end

        // After the read
        phase = "after";
        repeat (SETTLE_CYCLES) @(posedge reg_clk);
        @(negedge core_clk);

        if (stitched) begin
            $display("xcheck: note scan_out unknown in %0d samples, not counted", scan_unknown);
        end
        if (errors == 0) begin
            $display("xcheck: pass, control outputs known from each reset release to %0.3f ns", $realtime);
        end else begin
            for (index = 0; index < OUTPUTS; index = index + 1) begin
                if (unknown_count[index] > 0) begin
                    $display("xcheck: FAIL %0s unknown in %0d samples", output_name[index], unknown_count[index]);
                end
            end
            $display("xcheck: FAIL %0d findings", errors);
        end
        $finish(0);
    end

    // Watchdog
    initial begin
        #2000;
        $display("xcheck: FAIL watchdog at %0.3f ns", $realtime);
        $finish(0);
    end

endmodule
