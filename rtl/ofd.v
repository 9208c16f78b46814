// ----------------------------------------------------------------------------
// ofd.v: occupancy flow decoder, top level
// ----------------------------------------------------------------------------

module ofd #(
    parameter LANES = 8
) (
    input          core_clk,
    input          core_rst_n,

    input  [255:0] s_axis_tdata,
    input          s_axis_tvalid,
    output         s_axis_tready,
    input          s_axis_tlast,

    output [63:0]  m_axis_tdata,
    output         m_axis_tvalid,
    input          m_axis_tready,
    output         m_axis_tlast,
    output [2:0]   m_axis_tuser,

    input          reg_clk,
    input          reg_rst_n,
    input          reg_req,
    input          reg_we,
    input  [5:0]   reg_addr,
    input  [31:0]  reg_wdata,
    output         reg_ack,
    output [31:0]  reg_rdata,

    input          scan_en,
    input  [8:0]   scan_in,
    output [8:0]   scan_out
);

    // ------------------------------------------------------------------------
    // Lane count
    // ------------------------------------------------------------------------

    // A lane group must be one or two rows of a block, so only 4 and 8 elaborate.
    generate
        if (LANES != 4 && LANES != 8) begin : lanes_check
            ofd_lanes_must_be_4_or_8 unsupported_lane_count ();
        end
    endgenerate

    // Chains are stitched after placement.
    assign scan_out = 9'b0;

    // ------------------------------------------------------------------------
    // Nets
    // ------------------------------------------------------------------------

    wire                 clk;
    wire                 rst;
    wire                 wake;
    wire                 busy;
    wire                 handshake_active;
    wire                 egress_active;

    wire                 enable;
    wire                 discard;
    wire [3:0]           status_pass;
    wire [10:0]          status_beat;
    wire [4:0]           held;
    wire                 framing_error;
    wire                 frame_done;

    wire                 request;
    wire                 write;
    wire [5:0]           address;
    wire [31:0]          write_data;
    wire                 acknowledge;
    wire [31:0]          read_data;

    wire                 credit_available;
    wire                 credit_take;
    wire                 step_written;

    wire                 grid_write;
    wire [8:0]           grid_beat;
    wire [255:0]         grid_data;

    wire                 issue_valid;
    wire                 issue_store;
    wire [5:0]           issue_bx;
    wire [5:0]           issue_by;
    wire [LANES-1:0]     issue_retire;
    wire [3*LANES-1:0]   issue_dx;
    wire [3*LANES-1:0]   issue_dy;
    wire [6*LANES-1:0]   issue_wx;
    wire [6*LANES-1:0]   issue_wy;
    wire [8*LANES-1:0]   issue_q;
    wire                 issue_last;
    wire [2:0]           issue_step;
    wire [10:0]          issue_beat;
    wire                 issue_half;

    wire                 beat_valid;
    wire [63:0]          beat_data;
    wire                 beat_last;
    wire [2:0]           beat_step;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    ofd_clock_ctrl u_clock_ctrl (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .scan_en          (scan_en),
        .wake             (wake),
        .busy             (busy),
        .handshake_active (handshake_active),
        .egress_active    (egress_active),
        .clk              (clk),
        .rst              (rst)
    );

    // ------------------------------------------------------------------------
    // Register port and register file
    // ------------------------------------------------------------------------

    ofd_reg_port u_reg_port (
        .reg_clk      (reg_clk),
        .reg_rst_n    (reg_rst_n),
        .reg_req      (reg_req),
        .reg_we       (reg_we),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .request      (request),
        .write        (write),
        .address      (address),
        .write_data   (write_data),
        .acknowledge  (acknowledge),
        .read_data    (read_data)
    );

    ofd_regs #(
        .LANES (LANES)
    ) u_regs (
        .clk_free         (core_clk),
        .clk              (clk),
        .rst              (rst),
        .request          (request),
        .write            (write),
        .address          (address),
        .write_data       (write_data),
        .acknowledge      (acknowledge),
        .read_data        (read_data),
        .handshake_active (handshake_active),
        .busy             (busy),
        .pass             (status_pass),
        .beat             (status_beat),
        .held             (held),
        .framing_error    (framing_error),
        .frame_done       (frame_done),
        .enable           (enable),
        .discard          (discard)
    );

    // ------------------------------------------------------------------------
    // Ingress, coordinates and scheduler
    // ------------------------------------------------------------------------

    wire                 beat_in_valid;
    wire                 beat_in_ready;
    wire [255:0]         beat_in_data;
    wire [2:0]           beat_in_step;
    wire [10:0]          beat_in_index;

    wire                 group_valid;
    wire                 group_ready;
    wire [2:0]           group_step;
    wire [10:0]          group_beat;
    wire                 group_half;
    wire                 group_start;
    wire                 group_last;
    wire [8*LANES-1:0]   group_x0;
    wire [8*LANES-1:0]   group_y0;
    wire [6*LANES-1:0]   group_wx;
    wire [6*LANES-1:0]   group_wy;
    wire [8*LANES-1:0]   group_q;
    wire [LANES*LANES-1:0] group_fit;

    wire                 drained;
    wire                 ingress_busy;
    wire                 front_holding;

    ofd_ingress u_ingress (
        .clk_free       (core_clk),
        .clk            (clk),
        .rst            (rst),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tready  (s_axis_tready),
        .s_axis_tlast   (s_axis_tlast),
        .enable         (enable),
        .discard        (discard),
        .drained        (drained),
        .wake           (wake),
        .framing_error  (framing_error),
        .status_pass    (status_pass),
        .status_beat    (status_beat),
        .busy           (ingress_busy),
        .grid_write     (grid_write),
        .grid_beat      (grid_beat),
        .grid_data      (grid_data),
        .beat_valid     (beat_in_valid),
        .beat_ready     (beat_in_ready),
        .beat_data      (beat_in_data),
        .beat_step      (beat_in_step),
        .beat_index     (beat_in_index)
    );

    ofd_coord #(
        .LANES (LANES)
    ) u_coord (
        .clk            (clk),
        .rst            (rst),
        .beat_valid     (beat_in_valid),
        .beat_ready     (beat_in_ready),
        .beat_data      (beat_in_data),
        .beat_step      (beat_in_step),
        .beat_index     (beat_in_index),
        .group_valid    (group_valid),
        .group_ready    (group_ready),
        .group_step     (group_step),
        .group_beat     (group_beat),
        .group_half     (group_half),
        .group_start    (group_start),
        .group_last     (group_last),
        .group_x0       (group_x0),
        .group_y0       (group_y0),
        .group_wx       (group_wx),
        .group_wy       (group_wy),
        .group_q        (group_q),
        .group_fit      (group_fit),
        .holding        (front_holding)
    );

    ofd_sched #(
        .LANES (LANES)
    ) u_sched (
        .clk              (clk),
        .rst              (rst),
        .group_valid      (group_valid),
        .group_ready      (group_ready),
        .group_step       (group_step),
        .group_beat       (group_beat),
        .group_half       (group_half),
        .group_start      (group_start),
        .group_last       (group_last),
        .group_x0         (group_x0),
        .group_y0         (group_y0),
        .group_wx         (group_wx),
        .group_wy         (group_wy),
        .group_q          (group_q),
        .group_fit        (group_fit),
        .credit_available (credit_available),
        .credit_take      (credit_take),
        .step_written     (step_written),
        .ingress_busy     (ingress_busy),
        .front_holding    (front_holding),
        .drained          (drained),
        .busy             (busy),
        .issue_valid      (issue_valid),
        .issue_store      (issue_store),
        .issue_bx         (issue_bx),
        .issue_by         (issue_by),
        .issue_retire     (issue_retire),
        .issue_dx         (issue_dx),
        .issue_dy         (issue_dy),
        .issue_wx         (issue_wx),
        .issue_wy         (issue_wy),
        .issue_q          (issue_q),
        .issue_last       (issue_last),
        .issue_step       (issue_step),
        .issue_beat       (issue_beat),
        .issue_half       (issue_half)
    );

    // ------------------------------------------------------------------------
    // Stores, patch, crossbar, lanes and collector
    // ------------------------------------------------------------------------

    wire [511:0]         store0_data;
    wire [511:0]         store1_data;
    wire [128*LANES-1:0] patch;
    wire [32*LANES-1:0]  window;
    wire [8*LANES-1:0]   lane_result;

    wire [7:0]           block_write;
    wire [7:0]           block_address;
    wire [127:0]         block_data;

    ofd_store #(
        .STORE         (0)
    ) u_store0 (
        .clk           (clk),
        .rst           (rst),
        .issue_valid   (issue_valid),
        .issue_store   (issue_store),
        .issue_bx      (issue_bx[4:0]),
        .issue_by      (issue_by[4:0]),
        .grid_write    (grid_write),
        .grid_beat     (grid_beat),
        .grid_data     (grid_data),
        .block_write   (block_write),
        .block_address (block_address),
        .block_data    (block_data),
        .read_data     (store0_data)
    );

    ofd_store #(
        .STORE         (1)
    ) u_store1 (
        .clk           (clk),
        .rst           (rst),
        .issue_valid   (issue_valid),
        .issue_store   (issue_store),
        .issue_bx      (issue_bx[4:0]),
        .issue_by      (issue_by[4:0]),
        .grid_write    (grid_write),
        .grid_beat     (grid_beat),
        .grid_data     (grid_data),
        .block_write   (block_write),
        .block_address (block_address),
        .block_data    (block_data),
        .read_data     (store1_data)
    );

    ofd_patch #(
        .LANES         (LANES)
    ) u_patch (
        .clk           (clk),
        .issue_store   (issue_store),
        .issue_bx      (issue_bx),
        .issue_by      (issue_by),
        .store0_data   (store0_data),
        .store1_data   (store1_data),
        .patch         (patch)
    );

    ofd_xbar #(
        .LANES         (LANES)
    ) u_xbar (
        .clk           (clk),
        .issue_dx      (issue_dx),
        .issue_dy      (issue_dy),
        .patch         (patch),
        .window        (window)
    );

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
            ofd_lane u_lane (
                .clk      (clk),
                .issue_wx (issue_wx[6*lane +: 6]),
                .issue_wy (issue_wy[6*lane +: 6]),
                .issue_q  (issue_q[8*lane +: 8]),
                .window   (window[32*lane +: 32]),
                .result   (lane_result[8*lane +: 8])
            );
        end
    endgenerate

    ofd_collect #(
        .LANES         (LANES)
    ) u_collect (
        .clk           (clk),
        .rst           (rst),
        .issue_valid   (issue_valid),
        .issue_retire  (issue_retire),
        .issue_last    (issue_last),
        .issue_step    (issue_step),
        .issue_beat    (issue_beat),
        .issue_half    (issue_half),
        .lane_result   (lane_result),
        .beat_valid    (beat_valid),
        .beat_data     (beat_data),
        .beat_last     (beat_last),
        .beat_step     (beat_step),
        .block_write   (block_write),
        .block_address (block_address),
        .block_data    (block_data),
        .step_written  (step_written),
        .frame_done    (frame_done)
    );

    // ------------------------------------------------------------------------
    // Egress
    // ------------------------------------------------------------------------

    ofd_egress u_egress (
        .clk              (clk),
        .rst              (rst),
        .beat_valid       (beat_valid),
        .beat_data        (beat_data),
        .beat_last        (beat_last),
        .beat_step        (beat_step),
        .credit_take      (credit_take),
        .credit_available (credit_available),
        .m_axis_tdata     (m_axis_tdata),
        .m_axis_tvalid    (m_axis_tvalid),
        .m_axis_tready    (m_axis_tready),
        .m_axis_tlast     (m_axis_tlast),
        .m_axis_tuser     (m_axis_tuser),
        .active           (egress_active),
        .held             (held)
    );

endmodule
