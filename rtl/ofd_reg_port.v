// ----------------------------------------------------------------------------
// ofd_reg_port.v: register-clock side of the register handshake
// ----------------------------------------------------------------------------

module ofd_reg_port (
    input             reg_clk,
    input             reg_rst_n,

    input             reg_req,
    input             reg_we,
    input      [5:0]  reg_addr,
    input      [31:0] reg_wdata,
    output            reg_ack,
    output reg [31:0] reg_rdata,

    output reg        request,
    output reg        write,
    output reg [5:0]  address,
    output reg [31:0] write_data,
    input             acknowledge,
    input      [31:0] read_data
);

    wire reset_request;
    wire rst;
    wire acknowledge_sync;
    wire start;
    wire answer;
    wire finish;

    reg  answered;

    // ------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------

    assign reset_request = ~reg_rst_n;

    ofd_sync u_reset_sync (
        .clk (reg_clk),
        .d   (reset_request),
        .q   (rst)
    );

    ofd_sync u_acknowledge_sync (
        .clk (reg_clk),
        .d   (acknowledge),
        .q   (acknowledge_sync)
    );

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------

    // The access is held at the first edge that sees reg_req with the
    // previous acknowledge returned low. Taking reg_req and the bus at the
    // same edge means that a requester dropping reg_req early leaves no
    // request behind with a changed address or data.
    assign start  = reg_req & ~request & ~acknowledge_sync & ~rst;
    assign answer = request & ~answered & acknowledge_sync;
    assign finish = answered & ~reg_req;

    always @(posedge reg_clk) begin
        if (rst) begin
            request <= 1'b0;
        end else if (start) begin
            request <= 1'b1;
        end else if (finish) begin
            request <= 1'b0;
        end
    end

    always @(posedge reg_clk) begin
        if (rst) begin
            answered <= 1'b0;
        end else if (answer) begin
            answered <= 1'b1;
        end else if (finish) begin
            answered <= 1'b0;
        end
    end

    assign reg_ack = answered & ~rst;

    // ------------------------------------------------------------------------
    // Held access and read data
    // ------------------------------------------------------------------------

    // No reset, so that a register-port reset cannot change an access that
    // the core may still perform.
    always @(posedge reg_clk) begin
        if (start) begin
            write      <= reg_we;
            address    <= reg_addr;
            write_data <= reg_wdata;
        end
    end

    always @(posedge reg_clk) begin
        if (answer) begin
            reg_rdata <= read_data;
        end
    end

endmodule
