// ------------------------------------------------------------------
// ofd_lane.v: bilinear interpolation and occupancy product
// ------------------------------------------------------------------

module ofd_lane (
    input         clk,
    input  [5:0]  issue_wx,
    input  [5:0]  issue_wy,
    input  [7:0]  issue_q,
    input  [31:0] window,
    output [7:0]  result
);

    // lerp(a, b, w) = a + (((b - a) * w + 32) >>> 6) equals (a + 32 + a * (63 - w) + b * w) >> 6,
    // and a * (63 - w) + b * w is the sum of (w[i] ? b : a) << i. That form needs no
    // subtractor and no multiplier, and keeps L1 and L2 to about 17 gate levels.
    function [7:0] lerp;
        input [7:0] a;
        input [7:0] b;
        input [5:0] w;
        reg   [13:0] sum;
        integer      position;
        begin
            sum = {6'b0, a} + 14'd32;
            for (position = 0; position < 6; position = position + 1) begin
                sum = sum + ({6'b0, w[position] ? b : a} << position);
            end
            lerp = sum[13:6];
        end
    endfunction

    // ------------------------------------------------------------------
    // Weights and occupancy to their stages
    // ------------------------------------------------------------------

    reg  [23:0]  wx_delay;
    reg  [35:0]  wy_delay;
    reg  [55:0]  q_delay;
    reg  [5:0]   wx_top;
    reg  [5:0]   wx_bottom;

    always @(posedge clk) begin
        wx_delay <= {wx_delay[17:0], issue_wx};
        wy_delay <= {wy_delay[29:0], issue_wy};
        q_delay  <= {q_delay[47:0], issue_q};
    end

    // Each weight bit selects eight multiplexers in each horizontal lerp, so wx is held
    // once per lerp in its last stage. Keep stops synthesis from merging the copies.
    (* keep *)
    always @(posedge clk) begin
        wx_top <= wx_delay[23:18];
    end

    (* keep *)
    always @(posedge clk) begin
        wx_bottom <= wx_delay[23:18];
    end

    wire [5:0]   wy = wy_delay[35:30];
    wire [7:0]   q  = q_delay[55:48];

    // ------------------------------------------------------------------
    // L1: horizontal lerps
    // ------------------------------------------------------------------

    reg  [7:0]   top;
    reg  [7:0]   bottom;

    always @(posedge clk) begin
        top    <= lerp(window[7:0], window[15:8], wx_top);
        bottom <= lerp(window[23:16], window[31:24], wx_bottom);
    end

    // ------------------------------------------------------------------
    // L2: vertical lerp
    // ------------------------------------------------------------------

    reg  [7:0]   vertical;

    always @(posedge clk) begin
        vertical <= lerp(top, bottom, wy);
    end

    // ------------------------------------------------------------------
    // L3, L4: product and rounding
    // ------------------------------------------------------------------

    // L3 forms the products with both nibbles of q, and L4 adds them with the rounding
    // constant, which splits (v * q + 128) >> 8 into two short stages.

    reg  [11:0]  product_low;
    reg  [11:0]  product_high;
    reg  [7:0]   product;

    wire [15:0]  product_sum = {product_high, 4'b0} + {4'b0, product_low} + 16'd128;

    always @(posedge clk) begin
        product_low  <= vertical * q[3:0];
        product_high <= vertical * q[7:4];
    end

    always @(posedge clk) begin
        product <= product_sum[15:8];
    end

    assign result = product;

endmodule
