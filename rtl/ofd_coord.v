// ------------------------------------------------------------------
// ofd_coord.v: sample positions, weights and patch fit matrix
// ------------------------------------------------------------------

module ofd_coord #(
    parameter LANES = 8
) (
    input                        clk,
    input                        rst,

    input                        beat_valid,
    output                       beat_ready,
    input  [255:0]               beat_data,
    input  [2:0]                 beat_step,
    input  [10:0]                beat_index,

    output                       group_valid,
    input                        group_ready,
    output [2:0]                 group_step,
    output [10:0]                group_beat,
    output                       group_half,
    output                       group_start,
    output                       group_last,
    output [8*LANES-1:0]         group_x0,
    output [8*LANES-1:0]         group_y0,
    output [6*LANES-1:0]         group_wx,
    output [6*LANES-1:0]         group_wy,
    output [8*LANES-1:0]         group_q,
    output [LANES*LANES-1:0]     group_fit,

    output                       holding
);

    genvar i;
    genvar j;

    // Window anchor clamped to -2..128, as 8 bits modulo 256. A window clamped
    // to either end lies wholly outside the grid and reads zeros.
    function [7:0] clamp;
        input [8:0] position;
        begin
            if (position[8] & ~&position[7:1])
                clamp = 8'hfe;
            else if (~position[8] & position[7] & |position[6:0])
                clamp = 8'h80;
            else
                clamp = position[7:0];
        end
    endfunction

    // ------------------------------------------------------------------
    // Stage handshake
    // ------------------------------------------------------------------

    reg                          c1_valid;
    reg                          c2_valid;
    wire                         half;

    // Both enables come straight from group_ready, so the two wide register
    // groups load in parallel.
    wire                         c2_free = ~c2_valid | group_ready;
    wire                         c1_free = ~c1_valid | ~c2_valid | group_ready;

    assign beat_ready = c1_free & (half | (LANES == 8));
    assign holding    = beat_valid | c1_valid | c2_valid;

    // Four lanes take a beat as two groups, cells 0-3 and then cells 4-7.
    generate
        if (LANES == 8) begin : whole_beat
            assign half = 1'b0;
        end else begin : split_beat
            reg half_taken;
            always @(posedge clk) begin
                if (rst)
                    half_taken <= 1'b0;
                else if (beat_valid & c1_free)
                    half_taken <= ~half_taken;
            end
            assign half = half_taken;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst)
            c1_valid <= 1'b0;
        else if (c1_free)
            c1_valid <= beat_valid;
    end

    always @(posedge clk) begin
        if (rst)
            c2_valid <= 1'b0;
        else if (c2_free)
            c2_valid <= c1_valid;
    end

    // ------------------------------------------------------------------
    // C1: positions and clamp
    // ------------------------------------------------------------------

    wire [8*LANES-1:0]           sample_x0;
    wire [8*LANES-1:0]           sample_y0;
    wire [6*LANES-1:0]           sample_wx;
    wire [6*LANES-1:0]           sample_wy;
    wire [8*LANES-1:0]           sample_q;

    // Cell i of the beat is column i%4 and row 2*(beat&1) + i/4 of block beat>>1.
    // The low six bits of 64x are zero, so px >>> 6 is x + (fx >>> 6) and the
    // weight is fx & 63.
    generate
        for (j = 0; j < LANES; j = j + 1) begin : lane_sample
            localparam integer COLUMN = j % 4;
            localparam integer ROW    = (j / 4) % 2;
            wire [31:0]        cell_data;
            if (LANES == 8) begin : whole
                assign cell_data = beat_data[32*j +: 32];
            end else begin : split
                assign cell_data = half ? beat_data[32*j+128 +: 32] : beat_data[32*j +: 32];
            end
            wire [6:0]         x = {beat_index[5:1], COLUMN[1:0]};
            wire [6:0]         y = {beat_index[10:6], beat_index[0], ROW[0] | half};
            wire [8:0]         position_x = {2'b00, x} + {{3{cell_data[11]}}, cell_data[11:6]};
            wire [8:0]         position_y = {2'b00, y} + {{3{cell_data[23]}}, cell_data[23:18]};
            assign sample_x0[8*j +: 8] = clamp(position_x);
            assign sample_y0[8*j +: 8] = clamp(position_y);
            assign sample_wx[6*j +: 6] = cell_data[5:0];
            assign sample_wy[6*j +: 6] = cell_data[17:12];
            assign sample_q[8*j +: 8]  = cell_data[31:24];
        end
    endgenerate

    reg  [2:0]                   c1_step;
    reg  [10:0]                  c1_beat;
    reg                          c1_half;
    reg                          c1_last;
    reg  [8*LANES-1:0]           c1_x0;
    reg  [8*LANES-1:0]           c1_y0;
    reg  [6*LANES-1:0]           c1_wx;
    reg  [6*LANES-1:0]           c1_wy;
    reg  [8*LANES-1:0]           c1_q;

    always @(posedge clk) begin
        if (c1_free) begin
            c1_step <= beat_step;
            c1_beat <= beat_index;
            c1_half <= half;
            c1_last <= (&beat_index) & (half | (LANES == 8));
            c1_x0   <= sample_x0;
            c1_y0   <= sample_y0;
            c1_wx   <= sample_wx;
            c1_wy   <= sample_wy;
            c1_q    <= sample_q;
        end
    end

    // ------------------------------------------------------------------
    // C2: fit matrix
    // ------------------------------------------------------------------

    // Lane j fits the patch of lane i when its anchor block is i's or the
    // next one, and in the next one only when the window starts in columns
    // 0 to 2 of that block. One block difference serves both orders of a pair.
    wire [LANES*LANES-1:0]       fit;

    generate
        for (i = 0; i < LANES; i = i + 1) begin : fit_row
            assign fit[i*LANES+i] = 1'b1;
            for (j = i + 1; j < LANES; j = j + 1) begin : fit_pair
                wire [5:0] blocks_x = c1_x0[8*j+2 +: 6] - c1_x0[8*i+2 +: 6];
                wire [5:0] blocks_y = c1_y0[8*j+2 +: 6] - c1_y0[8*i+2 +: 6];
                wire       same_x   = blocks_x == 6'd0;
                wire       same_y   = blocks_y == 6'd0;
                wire       after_x  = (blocks_x == 6'd1) & ~&c1_x0[8*j +: 2];
                wire       after_y  = (blocks_y == 6'd1) & ~&c1_y0[8*j +: 2];
                wire       before_x = (blocks_x == 6'd63) & ~&c1_x0[8*i +: 2];
                wire       before_y = (blocks_y == 6'd63) & ~&c1_y0[8*i +: 2];
                assign fit[i*LANES+j] = (same_x | after_x) & (same_y | after_y);
                assign fit[j*LANES+i] = (same_x | before_x) & (same_y | before_y);
            end
        end
    endgenerate

    reg  [2:0]                   c2_step;
    reg  [10:0]                  c2_beat;
    reg                          c2_half;
    reg                          c2_last;
    reg  [8*LANES-1:0]           c2_x0;
    reg  [8*LANES-1:0]           c2_y0;
    reg  [6*LANES-1:0]           c2_wx;
    reg  [6*LANES-1:0]           c2_wy;
    reg  [8*LANES-1:0]           c2_q;
    reg  [LANES*LANES-1:0]       c2_fit;

    always @(posedge clk) begin
        if (c2_free) begin
            c2_step <= c1_step;
            c2_beat <= c1_beat;
            c2_half <= c1_half;
            c2_last <= c1_last;
            c2_x0   <= c1_x0;
            c2_y0   <= c1_y0;
            c2_wx   <= c1_wx;
            c2_wy   <= c1_wy;
            c2_q    <= c1_q;
            c2_fit  <= fit;
        end
    end

    assign group_valid = c2_valid;
    assign group_step  = c2_step;
    assign group_beat  = c2_beat;
    assign group_half  = c2_half;
    assign group_start = ~c2_half;
    assign group_last  = c2_last;
    assign group_x0    = c2_x0;
    assign group_y0    = c2_y0;
    assign group_wx    = c2_wx;
    assign group_wy    = c2_wy;
    assign group_q     = c2_q;
    assign group_fit   = c2_fit;

endmodule
