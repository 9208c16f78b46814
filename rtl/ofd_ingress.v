// ------------------------------------------------------------------
// ofd_ingress.v: stream ingress, pass counters and grid load
// ------------------------------------------------------------------

module ofd_ingress (
    input                        clk_free,
    input                        clk,
    input                        rst,

    input  [255:0]               s_axis_tdata,
    input                        s_axis_tvalid,
    output                       s_axis_tready,
    input                        s_axis_tlast,

    input                        enable,
    input                        discard,
    input                        drained,

    output reg                   wake,
    output reg                   framing_error,
    output reg [3:0]             status_pass,
    output reg [10:0]            status_beat,
    output                       busy,

    output reg                   grid_write,
    output reg [8:0]             grid_beat,
    output reg [255:0]           grid_data,

    output                       beat_valid,
    input                        beat_ready,
    output [255:0]               beat_data,
    output [2:0]                 beat_step,
    output [10:0]                beat_index
);

    // ------------------------------------------------------------------
    // Wake and ready
    // ------------------------------------------------------------------

    always @(posedge clk_free) begin
        if (rst)
            wake <= 1'b0;
        else
            wake <= s_axis_tvalid;
    end

    // Ready rises only at an edge that saw tvalid. The wake register then
    // opens the gate for the next edge, at which the beat is taken. Discard is
    // sampled with ready, and a beat accepted under it is dropped because no
    // room was reserved for it.
    reg                          ready;
    reg                          dropping;
    reg  [1:0]                   count;
    wire [1:0]                   count_next;

    assign s_axis_tready = ready & ~rst;

    wire                         handshake = s_axis_tvalid & ready;
    wire                         arrive    = handshake & ~dropping;

    always @(posedge clk) begin
        if (rst)
            ready <= 1'b0;
        else
            ready <= s_axis_tvalid & (discard | (enable & ~count_next[1]));
    end

    always @(posedge clk) begin
        if (rst)
            dropping <= 1'b0;
        else
            dropping <= discard;
    end

    // ------------------------------------------------------------------
    // Pass and beat counters
    // ------------------------------------------------------------------

    wire                         pass_grid = status_pass == 4'd0;
    wire                         pass_end  = pass_grid ? (status_beat == 11'd511) : (&status_beat);

    always @(posedge clk) begin
        if (rst | discard) begin
            status_pass <= 4'd0;
            status_beat <= 11'd0;
        end else if (arrive) begin
            if (pass_end) begin
                status_pass <= (status_pass == 4'd8) ? 4'd0 : status_pass + 4'd1;
                status_beat <= 11'd0;
            end else begin
                status_beat <= status_beat + 11'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst)
            framing_error <= 1'b0;
        else
            framing_error <= arrive & (s_axis_tlast ^ pass_end);
    end

    // Tag of an arriving beat: grid pass, grid beat 0, step number, index
    wire [15:0]                  arrive_tag = {pass_grid, pass_grid & (status_beat == 11'd0), status_pass[2:0] - 3'd1, status_beat};

    // ------------------------------------------------------------------
    // Beat queue
    // ------------------------------------------------------------------

    // Two slots written in turn. While ready is high the write slot is free,
    // so it loads the port on every such edge and the slot enables see only
    // registers. The downstream handshake moves only the read pointer.
    reg                          write_slot;
    reg                          read_slot;
    reg  [255:0]                 slot0_data;
    reg  [15:0]                  slot0_tag;
    reg  [255:0]                 slot1_data;
    reg  [15:0]                  slot1_tag;

    wire                         head_valid = count != 2'd0;
    wire [255:0]                 head_data  = read_slot ? slot1_data : slot0_data;
    wire [15:0]                  head_tag   = read_slot ? slot1_tag  : slot0_tag;
    wire                         head_grid  = head_tag[15];
    wire                         head_first = head_tag[14];

    // Grid beat 0 overwrites store 0, so it waits for the previous frame's
    // last step to be written.
    wire                         grid_go = head_valid & head_grid & (~head_first | drained);
    wire                         depart  = grid_go | (beat_valid & beat_ready);

    assign count_next = count + {1'b0, arrive} - {1'b0, depart};

    always @(posedge clk) begin
        if (rst)
            count <= 2'd0;
        else
            count <= count_next;
    end

    always @(posedge clk) begin
        if (rst)
            write_slot <= 1'b0;
        else if (arrive)
            write_slot <= ~write_slot;
    end

    always @(posedge clk) begin
        if (rst)
            read_slot <= 1'b0;
        else if (depart)
            read_slot <= ~read_slot;
    end

    always @(posedge clk) begin
        if (ready & ~dropping & ~write_slot) begin
            slot0_data <= s_axis_tdata;
            slot0_tag  <= arrive_tag;
        end
    end

    always @(posedge clk) begin
        if (ready & ~dropping & write_slot) begin
            slot1_data <= s_axis_tdata;
            slot1_tag  <= arrive_tag;
        end
    end

    assign beat_valid = head_valid & ~head_grid;
    assign beat_data  = head_data;
    assign beat_step  = head_tag[13:11];
    assign beat_index = head_tag[10:0];

    // ------------------------------------------------------------------
    // Grid load
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst)
            grid_write <= 1'b0;
        else
            grid_write <= grid_go;
    end

    always @(posedge clk) begin
        if (grid_go) begin
            grid_beat <= head_tag[8:0];
            grid_data <= head_data;
        end
    end

    // Frame in progress or beat held
    assign busy = head_valid | grid_write | ~pass_grid | (status_beat != 11'd0);

endmodule
