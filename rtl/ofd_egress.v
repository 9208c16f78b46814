// ----------------------------------------------------------------------------
// ofd_egress.v: egress FIFO, credits and stream output register
// ----------------------------------------------------------------------------

module ofd_egress (
    input         clk,
    input         rst,

    input         beat_valid,
    input  [63:0] beat_data,
    input         beat_last,
    input  [2:0]  beat_step,

    input         credit_take,
    output        credit_available,

    output [63:0] m_axis_tdata,
    output        m_axis_tvalid,
    input         m_axis_tready,
    output        m_axis_tlast,
    output [2:0]  m_axis_tuser,

    output        active,
    output [4:0]  held
);

    localparam       DEPTH   = 20;
    localparam       WIDTH   = 68;
    localparam [4:0] LAST    = DEPTH - 1;
    localparam [4:0] CREDITS = 20;

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    reg  [WIDTH-1:0] word [0:DEPTH-1];
    reg  [4:0]       write_pointer;
    reg  [DEPTH-1:0] read_select;

    reg              output_valid;
    reg  [63:0]      output_data;
    reg  [3:0]       output_side;

    reg  [4:0]       held_count;
    reg  [4:0]       credit_count;
    reg              credit_flag;

    wire [WIDTH-1:0] beat_word;
    reg  [WIDTH-1:0] head_word;
    wire [4:0]       write_next;
    wire             fifo_empty;
    wire             output_free;
    wire             handshake;
    wire             push;
    wire             pop;
    wire [4:0]       credit_next;

    integer          index;

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    assign beat_word   = {beat_step, beat_last, beat_data};
    assign write_next  = (write_pointer == LAST) ? 5'd0 : write_pointer + 5'd1;

    // The FIFO holds beats only behind a valid output register, so it is
    // empty exactly when at most one beat is held.
    assign fifo_empty  = (held_count[4:1] == 4'd0);

    // Handshake, bypass and FIFO moves
    assign output_free = ~output_valid | m_axis_tready;
    assign handshake   = output_valid & m_axis_tready;
    assign pop         = output_free & ~fifo_empty;
    assign push        = beat_valid & ~(output_free & fifo_empty);

    // ------------------------------------------------------------------------
    // FIFO
    // ------------------------------------------------------------------------

    // The word at the write pointer is written on every beat, also one that
    // bypasses, so that no word enable depends on m_axis_tready. That word is
    // always free because the credits leave at most 19 beats in the FIFO.
    always @(posedge clk) begin
        if (beat_valid) begin
            word[write_pointer] <= beat_word;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 5'd0;
        end else if (push) begin
            write_pointer <= write_next;
        end
    end

    // One-hot read select
    always @(posedge clk) begin
        if (rst) begin
            read_select <= {{(DEPTH-1){1'b0}}, 1'b1};
        end else if (pop) begin
            read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
        end
    end

    always @(*) begin
        head_word = {WIDTH{1'b0}};
        for (index = 0; index < DEPTH; index = index + 1) begin
            head_word = head_word | ({WIDTH{read_select[index]}} & word[index]);
        end
    end

    // ------------------------------------------------------------------------
    // Stream output register
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            output_valid <= 1'b0;
        end else if (output_free) begin
            output_valid <= beat_valid | ~fifo_empty;
        end
    end

    // The word also loads while no beat is offered, which keeps
    // m_axis_tready off all but the last multiplexer.
    always @(posedge clk) begin
        if (output_free) begin
            output_data <= fifo_empty ? beat_word[63:0] : head_word[63:0];
        end
    end

    // tlast and tuser are reset so that no control output is unknown
    always @(posedge clk) begin
        if (rst) begin
            output_side <= 4'd0;
        end else if (output_free & (beat_valid | ~fifo_empty)) begin
            output_side <= fifo_empty ? beat_word[WIDTH-1:64] : head_word[WIDTH-1:64];
        end
    end

    assign m_axis_tvalid = output_valid & ~rst;
    assign m_axis_tdata  = output_data;
    assign m_axis_tlast  = output_side[0];
    assign m_axis_tuser  = output_side[3:1];

    assign active        = output_valid;

    // ------------------------------------------------------------------------
    // Held beats and credits
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            held_count <= 5'd0;
        end else begin
            held_count <= held_count + {4'd0, beat_valid} - {4'd0, handshake};
        end
    end

    assign held = held_count;

    assign credit_next = credit_count - {4'd0, credit_take} + {4'd0, handshake};

    always @(posedge clk) begin
        if (rst) begin
            credit_count <= CREDITS;
            credit_flag  <= 1'b1;
        end else begin
            credit_count <= credit_next;
            credit_flag  <= (credit_next != 5'd0);
        end
    end

    assign credit_available = credit_flag;

endmodule
