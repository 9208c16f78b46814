// ------------------------------------------------------------------
// ofd_store.v: grid store of four parity banks
// ------------------------------------------------------------------

module ofd_store #(
    parameter STORE = 0
) (
    input          clk,
    input          rst,

    input          issue_valid,
    input          issue_store,
    input  [4:0]   issue_bx,
    input  [4:0]   issue_by,

    input          grid_write,
    input  [8:0]   grid_beat,
    input  [255:0] grid_data,

    input  [7:0]   block_write,
    input  [7:0]   block_address,
    input  [127:0] block_data,

    output [511:0] read_data
);

    localparam [0:0] SELF = STORE;

    genvar bank;

    // ------------------------------------------------------------------
    // Requests for this store
    // ------------------------------------------------------------------

    wire         read_here  = issue_valid & (issue_store == SELF);
    wire         grid_here  = grid_write & ~SELF;

    // The even block column of the patch is bx rounded up to even, the odd one is bx
    // rounded down to odd. Likewise for rows.
    wire [3:0]   column_even = issue_bx[4:1] + {3'b0, issue_bx[0]};
    wire [3:0]   row_even    = issue_by[4:1] + {3'b0, issue_by[0]};

    // ------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : banks

            localparam [0:0] COLUMN_ODD = (bank % 2) == 1;
            localparam [0:0] ROW_ODD    = (bank / 2) == 1;

            wire [3:0]   read_column = COLUMN_ODD ? issue_bx[4:1] : column_even;
            wire [3:0]   read_row    = ROW_ODD ? issue_by[4:1] : row_even;

            wire         block_bank = block_write[4*STORE + bank];
            wire         grid_bank  = grid_here & (grid_beat[4] == ROW_ODD);

            reg          enable;
            reg          write;
            reg  [7:0]   address;
            reg  [127:0] write_data;

            // Stage A: bank registers beside the SRAM. A read and a write of one store never
            // meet, because a pass reads one store and writes the other, and the first read of
            // a step waits for the last block write of the step before.
            always @(posedge clk) begin
                if (rst) begin
                    enable <= 1'b0;
                    write  <= 1'b0;
                end else begin
                    enable <= read_here | block_bank | grid_bank;
                    write  <= block_bank | grid_bank;
                end
            end

            always @(posedge clk) begin
                if (block_bank) begin
                    address <= block_address;
                end else if (grid_bank) begin
                    address <= {grid_beat[8:5], grid_beat[3:0]};
                end else begin
                    address <= {read_row, read_column};
                end
            end

            always @(posedge clk) begin
                if (block_bank) begin
                    write_data <= block_data;
                end else if (grid_bank) begin
                    write_data <= grid_data[128*COLUMN_ODD +: 128];
                end
            end

            // Stage M
            ofd_sram_bank u_bank (
                .clk        (clk),
                .enable     (enable),
                .write      (write),
                .address    (address),
                .write_data (write_data),
                .read_data  (read_data[128*bank +: 128])
            );

        end
    endgenerate

endmodule
