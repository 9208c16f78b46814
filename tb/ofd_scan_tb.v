// ------------------------------------------------------------------
// ofd_scan_tb.v: scan shift through every chain
// ------------------------------------------------------------------

`timescale 1ns/1ps

module ofd_scan_tb;

    localparam CHAINS      = 9;
    localparam CORE_CHAINS = 8;
    localparam MAX_LENGTH  = 16384;
    localparam EXTRA_BITS  = 128;
    localparam HALF_PERIOD = 5.0;

    // ----------------------------------------------------------------
    // Ports
    // ----------------------------------------------------------------

    reg          core_clk      = 1'b0;
    reg          core_rst_n    = 1'b1;
    reg  [255:0] s_axis_tdata  = 256'd0;
    reg          s_axis_tvalid = 1'b0;
    wire         s_axis_tready;
    reg          s_axis_tlast  = 1'b0;
    wire [63:0]  m_axis_tdata;
    wire         m_axis_tvalid;
    reg          m_axis_tready = 1'b0;
    wire         m_axis_tlast;
    wire [2:0]   m_axis_tuser;
    reg          reg_clk       = 1'b0;
    reg          reg_rst_n     = 1'b1;
    reg          reg_req       = 1'b0;
    reg          reg_we        = 1'b0;
    reg  [5:0]   reg_addr      = 6'd0;
    reg  [31:0]  reg_wdata     = 32'd0;
    wire         reg_ack;
    wire [31:0]  reg_rdata;
    reg          scan_en       = 1'b1;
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
    // Chain lengths and patterns
    // ----------------------------------------------------------------

    integer     length   [0:CHAINS-1];
    reg         inverted [0:CHAINS-1];
    reg         pattern  [0:CHAINS*(MAX_LENGTH+EXTRA_BITS)-1];
    reg  [31:0] lfsr;
    reg  [8*16-1:0] option;
    integer     given_length;
    integer     errors = 0;
    integer     chain;
    integer     bit_index;

    task fail_chain(input integer k, input [8*48-1:0] message, input integer cycle);
        begin
            errors = errors + 1;
            if (errors <= 20) begin
                $display("scan-shift: FAIL chain %0d %0s at shift cycle %0d", k, message, cycle);
            end
        end
    endtask

    initial begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $sformat(option, "length%0d=%%d", chain);
            if (!$value$plusargs(option, given_length)) begin
                $display("scan-shift: FAIL no +length%0d given", chain);
                $finish(0);
            end
            length[chain] = given_length;
            if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
                $display("scan-shift: FAIL chain %0d length %0d is outside 1 to %0d", chain, length[chain], MAX_LENGTH);
                $finish(0);
            end
        end

        // Each chain gets a pattern of its own, so that a swapped or merged
        // chain cannot pass.
        lfsr = 32'hACE1_2468;
        for (bit_index = 0; bit_index < CHAINS * (MAX_LENGTH + EXTRA_BITS); bit_index = bit_index + 1) begin
            lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
            pattern[bit_index] = lfsr[0];
        end
    end

    // ----------------------------------------------------------------
    // Shift
    // ----------------------------------------------------------------

    // The sample before edge t holds the bit that entered at edge t-length,
    // so the output is still unknown at t = length-1 and follows the pattern,
    // true or inverted, from t = length on.
    task shift(input integer first, input integer last, input use_reg_clk);
        integer k;
        integer t;
        integer cycles;
        reg     expected;
        begin
            cycles = 0;
            for (k = first; k <= last; k = k + 1) begin
                if (length[k] + EXTRA_BITS > cycles) begin
                    cycles = length[k] + EXTRA_BITS;
                end
            end

            for (t = 0; t < cycles; t = t + 1) begin
                for (k = first; k <= last; k = k + 1) begin
                    if (t == length[k] - 1 && scan_out[k] !== 1'bx) begin
                        fail_chain(k, "output known before its length", t);
                    end
                    if (t == length[k]) begin
                        inverted[k] = scan_out[k] ^ pattern[k * (MAX_LENGTH + EXTRA_BITS)];
                    end
                    if (t >= length[k]) begin
                        expected = pattern[k * (MAX_LENGTH + EXTRA_BITS) + t - length[k]] ^ inverted[k];
                        if (scan_out[k] === 1'bx || scan_out[k] !== expected) begin
                            fail_chain(k, "output differs from the shifted pattern", t);
                        end
                    end
                    scan_in[k] = pattern[k * (MAX_LENGTH + EXTRA_BITS) + t];
                end

                #(HALF_PERIOD);
                if (use_reg_clk) begin
                    reg_clk = 1'b1;
                end else begin
                    core_clk = 1'b1;
                end
                #(HALF_PERIOD);
                reg_clk  = 1'b0;
                core_clk = 1'b0;
            end
        end
    endtask

    // ----------------------------------------------------------------
    // Sequence
    // ----------------------------------------------------------------

    // Each domain shifts with the other clock stopped, so that a chain
    // that crosses between the clocks breaks.
    initial begin
        #1;
        shift(0, CORE_CHAINS - 1, 1'b0);
        shift(CORE_CHAINS, CHAINS - 1, 1'b1);

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("scan-shift: chain %0d length %0d on %0s, output %0s (%0s by flop count)", chain, length[chain],
                chain < CORE_CHAINS ? "core_clk" : "reg_clk", inverted[chain] === 1'b1 ? "inverted" : "true",
                length[chain] % 2 ? "inverted" : "true");
        end
        if (errors == 0) begin
            $display("scan-shift: pass, %0d chains shifted at least %0d bits past their lengths", CHAINS, EXTRA_BITS);
        end else begin
            $display("scan-shift: FAIL %0d mismatches", errors);
        end
        $finish(0);
    end

endmodule
