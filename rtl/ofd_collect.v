// ------------------------------------------------------------------
// ofd_collect.v: lane results to egress beats and store blocks
// ------------------------------------------------------------------

module ofd_collect #(
    parameter LANES = 8
) (
    input                  clk,
    input                  rst,

    input                  issue_valid,
    input  [LANES-1:0]     issue_retire,
    input                  issue_last,
    input  [2:0]           issue_step,
    input  [10:0]          issue_beat,
    input                  issue_half,

    input  [8*LANES-1:0]   lane_result,

    output                 beat_valid,
    output [63:0]          beat_data,
    output                 beat_last,
    output [2:0]           beat_step,

    output [7:0]           block_write,
    output [7:0]           block_address,
    output [127:0]         block_data,

    output                 step_written,
    output                 frame_done
);

    localparam       TAG        = LANES + 16;
    localparam       DEPTH      = 9;
    localparam [0:0] FINAL_HALF = (LANES == 4);

    // ------------------------------------------------------------------
    // Issue tag to stage L4
    // ------------------------------------------------------------------

    reg  [DEPTH-1:0]     valid_delay;
    reg  [DEPTH*TAG-1:0] tag_delay;

    always @(posedge clk) begin
        if (rst) begin
            valid_delay <= {DEPTH{1'b0}};
        end else begin
            valid_delay <= {valid_delay[DEPTH-2:0], issue_valid};
        end
    end

    always @(posedge clk) begin
        tag_delay <= {tag_delay[(DEPTH-1)*TAG-1:0], issue_retire, issue_last, issue_step, issue_beat, issue_half};
    end

    wire                 result_valid  = valid_delay[DEPTH-1];
    wire [TAG-1:0]       result_tag    = tag_delay[DEPTH*TAG-1 -: TAG];
    wire [LANES-1:0]     result_retire = result_tag[TAG-1 -: LANES];
    wire                 result_last   = result_tag[15];
    wire [2:0]           result_step   = result_tag[14:12];
    wire [10:0]          result_beat   = result_tag[11:1];
    wire                 result_half   = result_tag[0];

    wire                 beat_complete = result_valid & result_last & (result_half == FINAL_HALF);

    // ------------------------------------------------------------------
    // Beat assembly
    // ------------------------------------------------------------------

    // Lane j of a group is cell LANES*half + j of its beat. Cells are written as their
    // lanes retire, and the register is the egress beat once the group that ends the
    // beat has retired.
    wire [63:0]          cells;
    reg                  cells_valid;
    reg                  cells_last;
    reg  [2:0]           cells_step;
    reg                  cells_odd;
    reg  [7:0]           cells_address;

    genvar               position;

    generate
        for (position = 0; position < 8; position = position + 1) begin : positions
            localparam       LANE = position % LANES;
            localparam [0:0] HALF = (position / LANES) == 1;

            reg  [7:0]   occupancy;

            always @(posedge clk) begin
                if (result_valid & result_retire[LANE] & (result_half == HALF)) begin
                    occupancy <= lane_result[8*LANE +: 8];
                end
            end

            assign cells[8*position +: 8] = occupancy;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            cells_valid <= 1'b0;
        end else begin
            cells_valid <= beat_complete;
        end
    end

    always @(posedge clk) begin
        if (beat_complete) begin
            cells_last    <= (result_beat == 11'd2047);
            cells_step    <= result_step;
            cells_odd     <= result_beat[0];
            cells_address <= {result_beat[10:7], result_beat[5:2]};
        end
    end

    assign beat_valid = cells_valid;
    assign beat_data  = cells;
    assign beat_last  = cells_last;
    assign beat_step  = cells_step;

    // ------------------------------------------------------------------
    // Block assembly
    // ------------------------------------------------------------------

    // An even beat holds rows 0 and 1 of its block, and the odd beat that follows
    // completes the word. Step n writes store (n + 1) mod 2. The write is decoded to
    // one bit per store and bank here, so each bank register is selected straight from
    // a flip-flop.
    reg  [63:0]          even_cells;
    reg  [7:0]           bank_write;

    wire                 block_complete     = beat_complete & result_beat[0];
    wire [2:0]           destination        = {~result_step[0], result_beat[6], result_beat[1]};
    wire [7:0]           destination_select = 8'b1 << destination;

    always @(posedge clk) begin
        if (cells_valid & ~cells_odd) begin
            even_cells <= cells;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            bank_write <= 8'b0;
        end else begin
            bank_write <= {8{block_complete}} & destination_select;
        end
    end

    assign block_write   = bank_write;
    assign block_address = cells_address;
    assign block_data    = {cells, even_cells};

    // ------------------------------------------------------------------
    // Step and frame completion
    // ------------------------------------------------------------------

    reg                  written;
    reg                  frame_written;

    always @(posedge clk) begin
        if (rst) begin
            written       <= 1'b0;
            frame_written <= 1'b0;
        end else begin
            written       <= cells_valid & cells_last;
            frame_written <= cells_valid & cells_last & (cells_step == 3'd7);
        end
    end

    assign step_written = written;
    assign frame_done   = frame_written;

endmodule
