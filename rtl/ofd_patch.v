// ------------------------------------------------------------------
// ofd_patch.v: store select, zeroing and patch register
// ------------------------------------------------------------------

module ofd_patch #(
    parameter LANES = 8
) (
    input                    clk,
    input                    issue_store,
    input  [5:0]             issue_bx,
    input  [5:0]             issue_by,
    input  [511:0]           store0_data,
    input  [511:0]           store1_data,
    output [128*LANES-1:0]   patch
);

    localparam COPIES = LANES / 4;

    genvar copy;
    genvar qy;
    genvar row;

    // ------------------------------------------------------------------
    // Blocks inside the grid
    // ------------------------------------------------------------------

    // The even block column of the patch is bx rounded up to even and leaves the grid for
    // bx = 31 and 32. The odd one is bx rounded down to odd and leaves it for bx = -1 and 32.
    // Likewise for rows.
    wire [1:0]   column_inside = {~issue_bx[5], ~(issue_bx[5] ^ (&issue_bx[4:0]))};
    wire [1:0]   row_inside    = {~issue_by[5], ~(issue_by[5] ^ (&issue_by[4:0]))};

    wire [3:0]   bank_inside = {row_inside[1] & column_inside[1],
                                row_inside[1] & column_inside[0],
                                row_inside[0] & column_inside[1],
                                row_inside[0] & column_inside[0]};

    // ------------------------------------------------------------------
    // Stage A
    // ------------------------------------------------------------------

    reg          read_store;
    reg  [1:0]   read_parity;
    reg  [3:0]   read_inside;

    always @(posedge clk) begin
        read_store  <= issue_store;
        read_parity <= {issue_by[0], issue_bx[0]};
        read_inside <= bank_inside;
    end

    // ------------------------------------------------------------------
    // Stage M: one-hot source per quadrant
    // ------------------------------------------------------------------

    // Source {store, bank} feeds quadrant {qy, qx} when bank = quadrant ^ parity. A block
    // outside the grid selects no source, so its quadrant reads zero.
    reg  [31:0]  select;

    integer      target;
    integer      source;

    always @(posedge clk) begin
        for (target = 0; target < 4; target = target + 1) begin
            for (source = 0; source < 8; source = source + 1) begin
                select[8*target+source] <= (source[2] == read_store)
                                         & (source[1:0] == (target[1:0] ^ read_parity))
                                         & read_inside[source[1:0]];
            end
        end
    end

    // ------------------------------------------------------------------
    // Stage P
    // ------------------------------------------------------------------

    wire [1023:0] source_word = {store1_data, store0_data};

    reg  [511:0] quadrant_word;
    wire [511:0] patch_next;

    integer      quadrant;
    integer      origin;

    always @(*) begin
        quadrant_word = 512'b0;
        for (quadrant = 0; quadrant < 4; quadrant = quadrant + 1) begin
            for (origin = 0; origin < 8; origin = origin + 1) begin
                quadrant_word[128*quadrant +: 128] = quadrant_word[128*quadrant +: 128]
                                                   | ({128{select[8*quadrant+origin]}} & source_word[128*origin +: 128]);
            end
        end
    end

    // Patch row 4*qy + r is row r of the left and right quadrants
    generate
        for (qy = 0; qy < 2; qy = qy + 1) begin : halves
            for (row = 0; row < 4; row = row + 1) begin : rows
                assign patch_next[64*(4*qy+row) +: 32]    = quadrant_word[256*qy + 32*row +: 32];
                assign patch_next[64*(4*qy+row)+32 +: 32] = quadrant_word[256*qy + 128 + 32*row +: 32];
            end
        end
    endgenerate

    // The patch register is held once for every four lanes to halve the crossbar fanout.
    // Keep stops synthesis from merging the copies.
    generate
        for (copy = 0; copy < COPIES; copy = copy + 1) begin : copies
            reg  [511:0] patch_register;

            (* keep *)
            always @(posedge clk) begin
                patch_register <= patch_next;
            end

            assign patch[512*copy +: 512] = patch_register;
        end
    endgenerate

endmodule
