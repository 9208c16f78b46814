// ------------------------------------------------------------------
// ofd_xbar.v: patch to lane window crossbar
// ------------------------------------------------------------------

module ofd_xbar #(
    parameter LANES = 8
) (
    input                    clk,
    input  [3*LANES-1:0]     issue_dx,
    input  [3*LANES-1:0]     issue_dy,
    input  [128*LANES-1:0]   patch,
    output [32*LANES-1:0]    window
);

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes

            wire [511:0] lane_patch;

            reg  [5:0]   dy_delay;
            reg  [8:0]   dx_delay;

            reg  [6:0]   select_top;
            reg  [6:0]   select_bottom;
            reg  [6:0]   select_column;

            reg  [63:0]  row_top;
            reg  [63:0]  row_bottom;
            reg  [63:0]  row_top_next;
            reg  [63:0]  row_bottom_next;

            reg  [31:0]  taps;
            reg  [31:0]  taps_next;

            integer      row;
            integer      column;

            // Each patch copy feeds four lanes
            assign lane_patch = patch[512*(lane/4) +: 512];

            // Offsets to their stages
            always @(posedge clk) begin
                dy_delay <= {dy_delay[2:0], issue_dy[3*lane +: 3]};
                dx_delay <= {dx_delay[5:0], issue_dx[3*lane +: 3]};
            end

            // The row select drives 128 multiplexer inputs, so it is held twice, one copy per
            // row multiplexer. Keep stops synthesis from merging the two copies.
            (* keep *)
            always @(posedge clk) begin
                select_top <= 7'b1 << dy_delay[5:3];
            end

            (* keep *)
            always @(posedge clk) begin
                select_bottom <= 7'b1 << dy_delay[5:3];
            end

            always @(posedge clk) begin
                select_column <= 7'b1 << dx_delay[8:6];
            end

            // X1: rows dy and dy+1
            always @(*) begin
                row_top_next    = 64'b0;
                row_bottom_next = 64'b0;
                for (row = 0; row < 7; row = row + 1) begin
                    row_top_next    = row_top_next | ({64{select_top[row]}} & lane_patch[64*row +: 64]);
                    row_bottom_next = row_bottom_next | ({64{select_bottom[row]}} & lane_patch[64*row+64 +: 64]);
                end
            end

            always @(posedge clk) begin
                row_top    <= row_top_next;
                row_bottom <= row_bottom_next;
            end

            // X2: columns dx and dx+1
            always @(*) begin
                taps_next = 32'b0;
                for (column = 0; column < 7; column = column + 1) begin
                    taps_next[7:0]   = taps_next[7:0] | ({8{select_column[column]}} & row_top[8*column +: 8]);
                    taps_next[15:8]  = taps_next[15:8] | ({8{select_column[column]}} & row_top[8*column+8 +: 8]);
                    taps_next[23:16] = taps_next[23:16] | ({8{select_column[column]}} & row_bottom[8*column +: 8]);
                    taps_next[31:24] = taps_next[31:24] | ({8{select_column[column]}} & row_bottom[8*column+8 +: 8]);
                end
            end

            always @(posedge clk) begin
                taps <= taps_next;
            end

            assign window[32*lane +: 32] = taps;

        end
    endgenerate

endmodule
