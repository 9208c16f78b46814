// ------------------------------------------------------------------
// ofd_sched.v: patch scheduler and lane retirement
// ------------------------------------------------------------------

module ofd_sched #(
    parameter LANES = 8
) (
    input                        clk,
    input                        rst,

    input                        group_valid,
    output                       group_ready,
    input  [2:0]                 group_step,
    input  [10:0]                group_beat,
    input                        group_half,
    input                        group_start,
    input                        group_last,
    input  [8*LANES-1:0]         group_x0,
    input  [8*LANES-1:0]         group_y0,
    input  [6*LANES-1:0]         group_wx,
    input  [6*LANES-1:0]         group_wy,
    input  [8*LANES-1:0]         group_q,
    input  [LANES*LANES-1:0]     group_fit,

    input                        credit_available,
    output                       credit_take,
    input                        step_written,

    input                        ingress_busy,
    input                        front_holding,
    output reg                   drained,
    output reg                   busy,

    output reg                   issue_valid,
    output reg                   issue_store,
    output reg [5:0]             issue_bx,
    output reg [5:0]             issue_by,
    output reg [LANES-1:0]       issue_retire,
    output reg [3*LANES-1:0]     issue_dx,
    output reg [3*LANES-1:0]     issue_dy,
    output reg [6*LANES-1:0]     issue_wx,
    output reg [6*LANES-1:0]     issue_wy,
    output reg [8*LANES-1:0]     issue_q,
    output reg                   issue_last,
    output reg [2:0]             issue_step,
    output reg [10:0]            issue_beat,
    output reg                   issue_half
);

    // The stages after the issue register never stall, so a fixed count from
    // the last issue bounds the data still in flight. It covers a pass that was
    // abandoned and so ends without step_written.
    localparam [3:0] FLIGHT = 4'd15;

    genvar i;
    integer k;

    // ------------------------------------------------------------------
    // Spare group register
    // ------------------------------------------------------------------

    // The spare takes a group whenever it is empty, so group_ready is a
    // register term and the loop's load decision stays inside this module.
    // A group that starts an egress beat spends a credit that was taken
    // ahead into credit_held, which keeps credit_available out of the
    // ready path into the coordinate stages.
    reg                          spare_valid;
    reg  [2:0]                   spare_step;
    reg  [10:0]                  spare_beat;
    reg                          spare_half;
    reg                          spare_last;
    reg  [8*LANES-1:0]           spare_x0;
    reg  [8*LANES-1:0]           spare_y0;
    reg  [6*LANES-1:0]           spare_wx;
    reg  [6*LANES-1:0]           spare_wy;
    reg  [8*LANES-1:0]           spare_q;
    reg  [LANES*LANES-1:0]       spare_fit;
    reg                          credit_held;

    wire                         transfer;
    wire                         credit_spend;

    assign group_ready  = ~spare_valid & (credit_held | ~group_start);
    assign transfer     = group_valid & group_ready;
    assign credit_spend = transfer & group_start;
    assign credit_take  = credit_available & (~credit_held | credit_spend);

    always @(posedge clk) begin
        if (rst)
            credit_held <= 1'b0;
        else
            credit_held <= credit_take | (credit_held & ~credit_spend);
    end

    always @(posedge clk) begin
        if (~spare_valid) begin
            spare_step <= group_step;
            spare_beat <= group_beat;
            spare_half <= group_half;
            spare_last <= group_last;
            spare_x0   <= group_x0;
            spare_y0   <= group_y0;
            spare_wx   <= group_wx;
            spare_wy   <= group_wy;
            spare_q    <= group_q;
            spare_fit  <= group_fit;
        end
    end

    // Next group source
    wire                         next_valid = spare_valid | transfer;
    wire [2:0]                   next_step  = spare_valid ? spare_step : group_step;
    wire [10:0]                  next_beat  = spare_valid ? spare_beat : group_beat;
    wire                         next_half  = spare_valid ? spare_half : group_half;
    wire                         next_last  = spare_valid ? spare_last : group_last;
    wire [8*LANES-1:0]           next_x0    = spare_valid ? spare_x0   : group_x0;
    wire [8*LANES-1:0]           next_y0    = spare_valid ? spare_y0   : group_y0;
    wire [6*LANES-1:0]           next_wx    = spare_valid ? spare_wx   : group_wx;
    wire [6*LANES-1:0]           next_wy    = spare_valid ? spare_wy   : group_wy;
    wire [8*LANES-1:0]           next_q     = spare_valid ? spare_q    : group_q;
    wire [LANES*LANES-1:0]       next_fit   = spare_valid ? spare_fit  : group_fit;

    // ------------------------------------------------------------------
    // Scheduler loop
    // ------------------------------------------------------------------

    reg                          work_valid;
    reg  [LANES-1:0]             work_pending;
    reg  [2:0]                   work_step;
    reg  [10:0]                  work_beat;
    reg                          work_half;
    reg                          work_last;
    reg  [8*LANES-1:0]           work_x0;
    reg  [8*LANES-1:0]           work_y0;
    reg  [6*LANES-1:0]           work_wx;
    reg  [6*LANES-1:0]           work_wy;
    reg  [8*LANES-1:0]           work_q;
    reg  [LANES*LANES-1:0]       work_fit;

    reg                          drain_wait;
    reg  [3:0]                   flight;

    wire                         issue_enable = work_valid & ~drain_wait;
    wire [LANES-1:0]             pick;
    wire [LANES-1:0]             covered;
    reg  [LANES-1:0]             row;
    reg  [7:0]                   pick_x0;
    reg  [7:0]                   pick_y0;

    // Lowest pending lane, and whether its patch covers every pending lane
    generate
        for (i = 0; i < LANES; i = i + 1) begin : lane_pick
            localparam [LANES-1:0] BELOW = {LANES{1'b1}} >> (LANES - i);
            assign pick[i]    = work_pending[i] & ~|(work_pending & BELOW);
            assign covered[i] = &(~work_pending | work_fit[i*LANES +: LANES]);
        end
    endgenerate

    // Fit row and anchor of the picked lane
    always @(*) begin
        row     = {LANES{1'b0}};
        pick_x0 = 8'd0;
        pick_y0 = 8'd0;
        for (k = 0; k < LANES; k = k + 1) begin
            row     = row | ({LANES{pick[k]}} & work_fit[k*LANES +: LANES]);
            pick_x0 = pick_x0 | ({8{pick[k]}} & work_x0[8*k +: 8]);
            pick_y0 = pick_y0 | ({8{pick[k]}} & work_y0[8*k +: 8]);
        end
    end

    wire                         done = issue_enable & |(pick & covered);
    wire                         load = (~work_valid | done) & next_valid;

    always @(posedge clk) begin
        if (rst)
            work_valid <= 1'b0;
        else if (load)
            work_valid <= 1'b1;
        else if (done)
            work_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (load)
            work_pending <= {LANES{1'b1}};
        else if (issue_enable)
            work_pending <= work_pending & ~row;
    end

    always @(posedge clk) begin
        if (load) begin
            work_step <= next_step;
            work_beat <= next_beat;
            work_half <= next_half;
            work_last <= next_last;
            work_x0   <= next_x0;
            work_y0   <= next_y0;
            work_wx   <= next_wx;
            work_wy   <= next_wy;
            work_q    <= next_q;
            work_fit  <= next_fit;
        end
    end

    // Spare occupancy
    always @(posedge clk) begin
        if (rst)
            spare_valid <= 1'b0;
        else if (spare_valid)
            spare_valid <= ~load;
        else
            spare_valid <= transfer & ~load;
    end

    // ------------------------------------------------------------------
    // Drain interlock
    // ------------------------------------------------------------------

    // After the last group of a step, the next step waits until its source
    // store has been written.
    always @(posedge clk) begin
        if (rst)
            drain_wait <= 1'b0;
        else if (done & work_last)
            drain_wait <= 1'b1;
        else if (step_written)
            drain_wait <= 1'b0;
    end

    always @(posedge clk) begin
        if (rst)
            flight <= 4'd0;
        else if (issue_enable)
            flight <= FLIGHT;
        else if (flight != 4'd0)
            flight <= flight - 4'd1;
    end

    // Step data ahead of a grid beat 0 in the ingress is counted by front_holding.
    always @(posedge clk) begin
        if (rst)
            drained <= 1'b0;
        else
            drained <= ~(front_holding | spare_valid | work_valid | drain_wait | (flight != 4'd0));
    end

    always @(posedge clk) begin
        if (rst)
            busy <= 1'b0;
        else
            busy <= ingress_busy | front_holding | spare_valid | work_valid | drain_wait | (flight != 4'd0);
    end

    // ------------------------------------------------------------------
    // Issue register
    // ------------------------------------------------------------------

    // Window offsets in the patch. A retired lane's anchor lies in the picked
    // lane's block or the next one, so only bit 2 differs from its own position.
    wire [3*LANES-1:0]           offset_x;
    wire [3*LANES-1:0]           offset_y;

    generate
        for (i = 0; i < LANES; i = i + 1) begin : lane_offset
            assign offset_x[3*i +: 3] = {work_x0[8*i+2] ^ pick_x0[2], work_x0[8*i +: 2]};
            assign offset_y[3*i +: 3] = {work_y0[8*i+2] ^ pick_y0[2], work_y0[8*i +: 2]};
        end
    endgenerate

    always @(posedge clk) begin
        if (rst)
            issue_valid <= 1'b0;
        else
            issue_valid <= issue_enable;
    end

    always @(posedge clk) begin
        issue_retire <= {LANES{issue_enable}} & work_pending & row;
        issue_last   <= done;
        issue_store  <= work_step[0];
        issue_bx     <= pick_x0[7:2];
        issue_by     <= pick_y0[7:2];
        issue_dx     <= offset_x;
        issue_dy     <= offset_y;
        issue_wx     <= work_wx;
        issue_wy     <= work_wy;
        issue_q      <= work_q;
        issue_step   <= work_step;
        issue_beat   <= work_beat;
        issue_half   <= work_half;
    end

endmodule
