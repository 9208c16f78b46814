// ----------------------------------------------------------------------------
// ofd_regs.v: core side of the register port, register file
// ----------------------------------------------------------------------------

module ofd_regs #(
    parameter LANES = 8
) (
    input             clk_free,
    input             clk,
    input             rst,

    input             request,
    input             write,
    input      [5:0]  address,
    input      [31:0] write_data,
    output reg        acknowledge,
    output reg [31:0] read_data,
    output            handshake_active,

    input             busy,
    input      [3:0]  pass,
    input      [10:0] beat,
    input      [4:0]  held,
    input             framing_error,
    input             frame_done,

    output reg        enable,
    output reg        discard
);

    localparam [5:0]  ADDRESS_ID     = 6'h00;
    localparam [5:0]  ADDRESS_CTRL   = 6'h01;
    localparam [5:0]  ADDRESS_STATUS = 6'h02;
    localparam [5:0]  ADDRESS_ERROR  = 6'h03;
    localparam [5:0]  ADDRESS_FRAMES = 6'h04;

    localparam [23:0] DESIGN_CODE    = 24'h4F4644;
    localparam [7:0]  LANE_COUNT     = LANES;

    wire        request_sync;
    wire        perform;
    wire        ctrl_write;
    wire        error_clear;
    wire        frames_carry;
    wire [31:0] status;

    reg         error;
    reg  [31:0] frames;
    reg         lower_wraps;
    reg  [31:0] selected;

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------

    ofd_sync u_request_sync (
        .clk (clk_free),
        .d   (request),
        .q   (request_sync)
    );

    assign handshake_active = request_sync ^ acknowledge;

    // An access is performed once, in the first cycle out of reset that sees
    // the request without an acknowledge.
    assign perform     = request_sync & ~acknowledge & ~rst;
    assign ctrl_write  = perform & write & (address == ADDRESS_CTRL);
    assign error_clear = perform & write & (address == ADDRESS_ERROR) & write_data[0];

    // The acknowledge and the read data are cleared only once the request has
    // fallen, also during a core reset, so that an acknowledged access still
    // completes with its data.
    always @(posedge clk) begin
        if (perform) begin
            acknowledge <= 1'b1;
        end else if (~request_sync) begin
            acknowledge <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (perform) begin
            read_data <= write ? 32'd0 : selected;
        end else if (rst & ~request_sync) begin
            read_data <= 32'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Read select
    // ------------------------------------------------------------------------

    assign status = {3'd0, held, 5'd0, beat, pass, 3'd0, busy};

    always @(*) begin
        case (address)
            ADDRESS_ID:     selected = {DESIGN_CODE, LANE_COUNT};
            ADDRESS_CTRL:   selected = {30'd0, discard, enable};
            ADDRESS_STATUS: selected = status;
            ADDRESS_ERROR:  selected = {31'd0, error};
            ADDRESS_FRAMES: selected = frames;
            default:        selected = 32'd0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    // CTRL
    always @(posedge clk) begin
        if (rst) begin
            enable  <= 1'b0;
            discard <= 1'b0;
        end else if (ctrl_write) begin
            enable  <= write_data[0];
            discard <= write_data[1];
        end
    end

    // ERROR, set wins over clear
    always @(posedge clk) begin
        if (rst) begin
            error <= 1'b0;
        end else if (framing_error) begin
            error <= 1'b1;
        end else if (error_clear) begin
            error <= 1'b0;
        end
    end

    // FRAMES
    // The carry into the upper half comes from a register, so that each half
    // is a 16-bit increment and synthesis cannot fold the two into one chain.
    assign frames_carry = frame_done & lower_wraps;

    always @(posedge clk) begin
        if (rst) begin
            frames[15:0] <= 16'd0;
            lower_wraps  <= 1'b0;
        end else if (frame_done) begin
            frames[15:0] <= frames[15:0] + 16'd1;
            lower_wraps  <= (frames[15:0] == 16'hFFFE);
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            frames[31:16] <= 16'd0;
        end else if (frames_carry) begin
            frames[31:16] <= frames[31:16] + 16'd1;
        end
    end

endmodule
