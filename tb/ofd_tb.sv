// ------------------------------------------------------------------
// ofd_tb.sv: self-checking top-level testbench of ofd
// ------------------------------------------------------------------

`timescale 1ns/1ps

module ofd_tb;

    // ==============================================================
    // Constants
    // ==============================================================

    localparam int GRID_BEATS  = 512;
    localparam int STEP_BEATS  = 2048;
    localparam int FRAME_IN    = 16896;
    localparam int FRAME_OUT   = 16384;
    localparam int FRAME_COUNT = 4;

    localparam int UNIFORM   = 0;
    localparam int DIVERGENT = 1;
    localparam int EXTREME   = 2;
    localparam int RANDOM    = 3;

    localparam logic [5:0] ID     = 6'h00;
    localparam logic [5:0] CTRL   = 6'h01;
    localparam logic [5:0] STATUS = 6'h02;
    localparam logic [5:0] ERROR  = 6'h03;
    localparam logic [5:0] FRAMES = 6'h04;

    localparam logic [23:0] DESIGN_CODE = 24'h4F4644;

    localparam logic [31:0] ENABLE  = 32'h1;
    localparam logic [31:0] DISCARD = 32'h2;

    localparam int CORE_RESET_CYCLES = 16;
    localparam int REG_RESET_CYCLES  = 8;
    localparam int REG_TIMEOUT       = 200;
    localparam int CREDITS           = 20;

    localparam int SOURCE_IDLE    = 0;
    localparam int SOURCE_RESTART = 1;
    localparam int SOURCE_STOP    = 2;

    // ==============================================================
    // Ports and design
    // ==============================================================

    logic         core_clk      = 1'b0;
    logic         core_rst_n    = 1'b0;
    logic [255:0] s_axis_tdata  = '0;
    logic         s_axis_tvalid = 1'b0;
    wire          s_axis_tready;
    logic         s_axis_tlast  = 1'b0;
    wire  [63:0]  m_axis_tdata;
    wire          m_axis_tvalid;
    logic         m_axis_tready = 1'b0;
    wire          m_axis_tlast;
    wire  [2:0]   m_axis_tuser;
    logic         reg_clk       = 1'b0;
    logic         reg_rst_n     = 1'b0;
    logic         reg_req       = 1'b0;
    logic         reg_we        = 1'b0;
    logic [5:0]   reg_addr      = '0;
    logic [31:0]  reg_wdata     = '0;
    wire          reg_ack;
    wire  [31:0]  reg_rdata;
    logic         scan_en       = 1'b0;
    logic [8:0]   scan_in       = '0;
    wire  [8:0]   scan_out;

    ofd dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tlast  (s_axis_tlast),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .reg_clk       (reg_clk),
        .reg_rst_n     (reg_rst_n),
        .reg_req       (reg_req),
        .reg_we        (reg_we),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ==============================================================
    // Run options, random numbers and errors
    // ==============================================================

    string       test_name;
    int unsigned seed;
    int unsigned random_state = 1;
    real         core_period = 1.0;
    real         reg_phase = 0.0;
    int          errors = 0;
    int          cycle = 0;

    function automatic int unsigned hash(string text);
        int unsigned value = 32'h811C9DC5;
        for (int i = 0; i < text.len(); i++) begin
            value = (value ^ 32'(text[i])) * 32'h01000193;
        end
        return value;
    endfunction

    // xorshift32, so that a run repeats exactly whatever the simulator's own generator does
    function automatic int unsigned next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int below(int limit);
        return int'(next_random() % limit);
    endfunction

    function automatic int between(int low, int high);
        return low + below(high - low + 1);
    endfunction

    function automatic bit chance(int percent);
        return below(100) < percent;
    endfunction

    function automatic void fail(string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR at %0d ns, cycle %0d: %s", $rtoi($realtime), cycle, message);
        end
        if (errors == 20) begin
            $display("ERROR: later errors are counted, not shown");
        end
    endfunction

    task automatic finish_run();
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    task automatic give_up(string message);
        fail(message);
        finish_run();
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "throughput";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = hash(test_name);
        end
        random_state = hash($sformatf("%s/%0d", test_name, seed)) | 1;
        if (!$value$plusargs("period_ns=%f", core_period)) begin
            core_period = 1.0;
        end
        reg_phase = real'(below(4000)) / 1000.0;
    end

    // ==============================================================
    // Clocks
    // ==============================================================

    initial begin
        #(0.001);
        forever begin
            #(core_period / 2.0) core_clk = ~core_clk;
        end
    end

    initial begin
        #(0.002);
        #(reg_phase);
        forever begin
            #(2.0) reg_clk = ~reg_clk;
        end
    end

    // ==============================================================
    // Frames
    // ==============================================================

    logic [255:0] in_memory  [FRAME_COUNT * FRAME_IN];
    logic [63:0]  out_memory [FRAME_COUNT * FRAME_OUT];

    function automatic string frame_name(int frame);
        case (frame)
            UNIFORM:   return "uniform";
            DIVERGENT: return "divergent";
            EXTREME:   return "extreme";
            default:   return "random";
        endcase
    endfunction

    task automatic load_frame(int frame);
        string base = {"tests/cases/", frame_name(frame)};
        $readmemh({base, ".in.hex"}, in_memory, frame * FRAME_IN, frame * FRAME_IN + FRAME_IN - 1);
        $readmemh({base, ".out.hex"}, out_memory, frame * FRAME_OUT, frame * FRAME_OUT + FRAME_OUT - 1);
    endtask

    function automatic bit natural_last(int position);
        if (position < GRID_BEATS) begin
            return position == GRID_BEATS - 1;
        end
        return (position - GRID_BEATS) % STEP_BEATS == STEP_BEATS - 1;
    endfunction

    // ==============================================================
    // State shared by drivers, monitors and tests
    // ==============================================================

    bit          checks_on = 1'b0;

    // source
    int          source_frame = 0;
    int          source_position = 0;
    int          source_limit = 0;
    bit          source_active = 1'b0;
    int          source_command = SOURCE_IDLE;
    int          source_next_frame = 0;
    int          source_next_limit = 0;
    int          source_gap = 0;
    int          source_queue [$];
    bit          source_taken = 1'b0;
    bit          flip_tlast [FRAME_IN];
    int          in_cycle [FRAME_IN];
    int          in_total = 0;
    int          first_offer_cycle = 0;
    bit          discarding = 1'b0;

    // sink
    int          sink_percent = 100;
    bit          sink_block = 1'b0;
    bit          pressure_block = 1'b0;
    int          sink_stop_total = -1;

    // expected egress
    int          expected_frames [$];
    int          expected_index = 0;
    int          out_total = 0;
    int          frames_out = 0;
    int          out_cycle [FRAME_OUT];
    int          step_first [8];

    // register knowledge
    bit          ctrl_known = 1'b1;
    logic [31:0] ctrl_value = 0;
    bit          reg_pending = 1'b0;
    logic [31:0] id_value = 0;
    int          lanes = 0;

    // core reset, counted from e1, the first edge that sees the port low
    int          core_fall_edges = 0;
    int          core_rise_edges = 0;
    bit          core_window = 1'b0;

    // ==============================================================
    // Ingress source
    // ==============================================================

    always @(negedge core_clk) begin
        if (source_taken) begin
            s_axis_tvalid = 1'b0;
            source_taken  = 1'b0;
        end

        if (source_command == SOURCE_RESTART) begin
            s_axis_tvalid   = 1'b0;
            source_frame    = source_next_frame;
            source_limit    = source_next_limit;
            source_position = 0;
            source_active   = 1'b1;
            source_command  = SOURCE_IDLE;
        end else if (source_command == SOURCE_STOP) begin
            s_axis_tvalid  = 1'b0;
            source_active  = 1'b0;
            source_command = SOURCE_IDLE;
        end

        if (source_active && source_position >= FRAME_IN) begin
            if (source_queue.size() > 0) begin
                source_frame    = source_queue.pop_front();
                source_position = 0;
                source_limit    = FRAME_IN;
            end else begin
                source_active = 1'b0;
            end
        end

        if (source_active && !s_axis_tvalid && source_position < source_limit) begin
            if (source_gap == 0 || !chance(source_gap)) begin
                s_axis_tvalid = 1'b1;
                s_axis_tdata  = in_memory[source_frame * FRAME_IN + source_position];
                s_axis_tlast  = natural_last(source_position) ^ flip_tlast[source_position];
                if (source_position == 0) begin
                    first_offer_cycle = cycle;
                end
            end
        end
    end

    // ==============================================================
    // Egress sink
    // ==============================================================

    always @(negedge core_clk) begin
        if (sink_block || pressure_block || out_total == sink_stop_total) begin
            m_axis_tready = 1'b0;
        end else if (sink_percent >= 100) begin
            m_axis_tready = 1'b1;
        end else begin
            m_axis_tready = chance(sink_percent);
        end
    end

    // ==============================================================
    // Core-side monitors
    // ==============================================================

    bit          tvalid_before = 1'b0;
    bit          hold_pending = 1'b0;
    logic [63:0] hold_data;
    logic        hold_last;
    logic [2:0]  hold_user;

    // Outputs must be low from e3 until r3, the third edge after release.
    function automatic void track_core_reset();
        if (!core_rst_n) begin
            core_fall_edges++;
            core_rise_edges = 0;
        end else if (core_fall_edges > 0) begin
            core_rise_edges++;
            if (core_rise_edges > 3) begin
                core_fall_edges = 0;
            end
        end
        core_window = core_fall_edges >= 3;

        if (core_window && core_fall_edges == 3 && core_rise_edges == 0) begin
            expected_frames.delete();
            expected_index = 0;
            ctrl_known = !reg_pending;
            ctrl_value = 0;
        end
    endfunction

    function automatic void monitor_ingress();
        if (core_window) begin
            if (s_axis_tready) begin
                fail("s_axis_tready high during core reset");
            end
        end else if (checks_on) begin
            if (s_axis_tready && !tvalid_before) begin
                fail("s_axis_tready high after an edge at which s_axis_tvalid was low");
            end
            if (s_axis_tready && ctrl_known && ctrl_value[1:0] == 2'b00) begin
                fail("s_axis_tready high while CTRL.ENABLE and CTRL.DISCARD are 0");
            end
        end

        if (s_axis_tvalid && s_axis_tready && !core_window) begin
            source_taken = 1'b1;
            in_total++;
            if (!discarding) begin
                if (source_position == 0) begin
                    expected_frames.push_back(source_frame);
                    ingress_frame = frames_in++;
                end
                in_cycle[source_position] = cycle;
                if (source_position >= GRID_BEATS) begin
                    owe_patches(s_axis_tdata, source_position - GRID_BEATS);
                end
            end
            source_position++;
        end
        tvalid_before = s_axis_tvalid;
    endfunction

    function automatic void monitor_egress();
        int          frame;
        logic [63:0] expected;
        int          number;
        bit          last;

        if (core_window && m_axis_tvalid) begin
            fail("m_axis_tvalid high during core reset");
        end

        if (hold_pending && core_fall_edges == 0 && checks_on) begin
            if (!m_axis_tvalid) begin
                fail("m_axis_tvalid fell without a handshake");
            end else if (m_axis_tdata !== hold_data || m_axis_tlast !== hold_last || m_axis_tuser !== hold_user) begin
                fail("egress beat changed while m_axis_tready was low");
            end
        end

        if (m_axis_tvalid && m_axis_tready && !core_window && checks_on) begin
            if (expected_frames.size() == 0) begin
                fail($sformatf("egress beat %h (user %0d last %0d) with none expected",
                    m_axis_tdata, m_axis_tuser, m_axis_tlast));
            end else begin
                frame    = expected_frames[0];
                expected = out_memory[frame * FRAME_OUT + expected_index];
                number   = expected_index / STEP_BEATS;
                last     = (expected_index % STEP_BEATS) == STEP_BEATS - 1;
                if (m_axis_tdata !== expected || m_axis_tuser !== 3'(number) || m_axis_tlast !== last) begin
                    fail($sformatf("%s S%0d beat %0d: got %h user %0d last %0d, expected %h user %0d last %0d",
                        frame_name(frame), number, expected_index % STEP_BEATS,
                        m_axis_tdata, m_axis_tuser, m_axis_tlast, expected, number, last));
                end
                out_cycle[expected_index] = cycle;
                if (expected_index % STEP_BEATS == 0) begin
                    step_first[number] = cycle;
                end
                expected_index++;
                out_total++;
                if (expected_index == FRAME_OUT) begin
                    void'(expected_frames.pop_front());
                    expected_index = 0;
                    frames_out++;
                end
            end
        end

        hold_pending = m_axis_tvalid && !m_axis_tready;
        hold_data    = m_axis_tdata;
        hold_last    = m_axis_tlast;
        hold_user    = m_axis_tuser;
    endfunction

    // One process, so that the cycle count and every check see the same edge
    always @(posedge core_clk) begin
        cycle++;
        track_core_reset();
        monitor_ingress();
        monitor_egress();
    end

    // ==============================================================
    // SRAM bank activity
    // ==============================================================

    // A bank is enabled only for a patch read or a block write. A patch
    // reads the four banks of the step's source store at one edge, so a step
    // reads exactly four times the patches that the pick loop issues for its
    // groups, and no bank is read in pass G, during a core reset or when
    // every accepted beat has had its patches.

    localparam int PASS_WRITES = 1024;

    int reads_seen = 0;
    int writes_seen = 0;
    int patches_owed = 0;
    int patches_read = 0;
    int frames_in = 0;
    int ingress_frame = 0;
    int step_patches [int];

    // Pass accounting by bank writes, exact until a DISCARD
    bit sram_exact = 1'b1;
    int sram_frame = 0;
    int sram_pass = 0;
    int pass_reads = 0;
    int pass_writes = 0;
    int steps_checked = 0;

    function automatic int clamp_origin(int origin);
        return origin < -2 ? -2 : origin > 128 ? 128 : origin;
    endfunction

    // Patches of one step beat, by the fit rule and the lowest-pending-lane pick
    function automatic int beat_patches(logic [255:0] data, int beat);
        int         x0 [8];
        int         y0 [8];
        int         block = beat >> 1;
        int         count = 0;
        int         pick;
        int         anchor_x;
        int         anchor_y;
        logic [7:0] pending;

        for (int i = 0; i < 8; i++) begin
            x0[i] = clamp_origin(4 * (block & 31) + i % 4 + (int'($signed(data[32*i +: 12])) >>> 6));
            y0[i] = clamp_origin(4 * (block >> 5) + 2 * (beat & 1) + i / 4 + (int'($signed(data[32*i+12 +: 12])) >>> 6));
        end

        for (int first = 0; first < 8; first += lanes) begin
            pending = 8'((1 << lanes) - 1) << first;
            while (pending != 0) begin
                pick = first;
                while (!pending[pick]) begin
                    pick++;
                end
                anchor_x = 4 * (x0[pick] >>> 2);
                anchor_y = 4 * (y0[pick] >>> 2);
                for (int j = first; j < first + lanes; j++) begin
                    if (x0[j] - anchor_x inside {[0:6]} && y0[j] - anchor_y inside {[0:6]}) begin
                        pending[j] = 1'b0;
                    end
                end
                count++;
            end
        end
        return count;
    endfunction

    function automatic void owe_patches(logic [255:0] data, int position);
        int count = lanes == 4 || lanes == 8 ? beat_patches(data, position % STEP_BEATS) : 0;
        patches_owed += count;
        step_patches[8 * ingress_frame + position / STEP_BEATS] += count;
    endfunction

    function automatic void check_pass(int reads, int writes);
        int expected;
        if (sram_pass == 0 && reads != 0) begin
            fail("SRAM read in pass G");
        end
        pass_reads  += reads;
        pass_writes += writes;
        if (pass_writes < PASS_WRITES) begin
            return;
        end
        if (sram_pass > 0) begin
            expected = 4 * (step_patches.exists(8 * sram_frame + sram_pass - 1)
                ? step_patches[8 * sram_frame + sram_pass - 1] : 0);
            if (pass_reads != expected) begin
                fail($sformatf("S%0d of frame %0d: %0d bank reads, expected %0d (four per issued patch)",
                    sram_pass - 1, sram_frame, pass_reads, expected));
            end
            steps_checked++;
        end
        if (pass_writes > PASS_WRITES) begin
            fail($sformatf("pass %0d ended with %0d bank writes", sram_pass, pass_writes));
        end
        pass_reads  = 0;
        pass_writes = 0;
        sram_pass++;
        if (sram_pass == 9) begin
            sram_pass = 0;
            sram_frame++;
        end
    endfunction

    // Counts settle at the gated edge, so they are taken half a cycle later.
    always @(negedge core_clk) begin
        int reads;
        int writes;
        reads       = fakeram_activity::reads - reads_seen;
        writes      = fakeram_activity::writes - writes_seen;
        reads_seen  = fakeram_activity::reads;
        writes_seen = fakeram_activity::writes;

        if (checks_on) begin
            if (reads != 0 && reads != 4) begin
                fail($sformatf("%0d banks read at one edge, where a patch reads four", reads));
            end
            if (reads != 0 && core_fall_edges > 3) begin
                fail("SRAM read during a core reset");
            end
            patches_read += (reads + 3) / 4;
            if (discarding) begin
                sram_exact = 1'b0;
            end

            // Work issued before a core reset is seen still reads up to e3.
            if (core_fall_edges == 0) begin
                if (patches_read > patches_owed) begin
                    fail($sformatf("SRAM read with no patch owed: %0d patches read, %0d owed by the accepted beats",
                        patches_read, patches_owed));
                    patches_owed = patches_read;
                end
                if (sram_exact) begin
                    check_pass(reads, writes);
                end
            end
        end

        // A core reset abandons the frame and empties the pipeline.
        if (core_fall_edges >= 3) begin
            patches_owed = patches_read;
            frames_in    = 0;
            step_patches.delete();
            sram_exact   = !discarding;
            sram_frame   = 0;
            sram_pass    = 0;
            pass_reads   = 0;
            pass_writes  = 0;
        end
    end

    // ==============================================================
    // Register-port monitor
    // ==============================================================

    int reg_fall_edges = 0;
    int reg_rise_edges = 0;
    bit reg_window = 1'b0;
    bit reg_ack_before = 1'b0;

    always @(posedge reg_clk) begin
        if (!reg_rst_n) begin
            reg_fall_edges++;
            reg_rise_edges = 0;
        end else if (reg_fall_edges > 0) begin
            reg_rise_edges++;
            if (reg_rise_edges > 3) begin
                reg_fall_edges = 0;
            end
        end
        reg_window = reg_fall_edges >= 3;

        if (reg_window && reg_ack) begin
            fail("reg_ack high during register-port reset");
        end
        if (checks_on && reg_fall_edges == 0 && reg_ack && !reg_ack_before && !reg_req) begin
            fail("reg_ack rose with no request");
        end
        reg_ack_before = reg_ack;
    end

    // ==============================================================
    // Watchdog
    // ==============================================================

    longint watchdog_ns = 300000;

    initial begin
        forever begin
            #(1000);
            if ($realtime > real'(watchdog_ns)) begin
                give_up($sformatf("watchdog: run not finished after %0d ns", watchdog_ns));
            end
        end
    end

    // ==============================================================
    // Waiting
    // ==============================================================

    task automatic wait_core(int count);
        repeat (count) @(posedge core_clk);
    endtask

    task automatic wait_reg(int count);
        repeat (count) @(posedge reg_clk);
    endtask

    task automatic wait_ns(real time_ns);
        #(time_ns);
    endtask

    task automatic wait_source(int position, int limit = 100000);
        int start = cycle;
        while (source_position < position) begin
            @(posedge core_clk);
            if (cycle - start > limit) begin
                give_up($sformatf("ingress stuck at beat %0d of %s, waiting for beat %0d",
                    source_position, frame_name(source_frame), position));
            end
        end
    endtask

    task automatic wait_egress(int total, int limit = 100000);
        int start = cycle;
        while (out_total < total) begin
            @(posedge core_clk);
            if (cycle - start > limit) begin
                give_up($sformatf("egress stuck after %0d beats (frame beat %0d), waiting for %0d",
                    out_total, expected_index, total));
            end
        end
    endtask

    task automatic wait_frames(int count, int limit = 100000);
        int start = cycle;
        while (frames_out < count) begin
            @(posedge core_clk);
            if (cycle - start > limit) begin
                give_up($sformatf("egress stuck at frame beat %0d, waiting for frame %0d",
                    expected_index, count));
            end
        end
    endtask

    // Waits until the frame at the egress has shown every beat owed by the
    // beats accepted so far.
    task automatic wait_drained(int limit = 20000);
        int start = cycle;
        int owed;
        forever begin
            owed = source_position > GRID_BEATS ? source_position - GRID_BEATS : 0;
            if (expected_frames.size() == 0 || expected_index >= owed) begin
                break;
            end
            @(posedge core_clk);
            if (cycle - start > limit) begin
                give_up($sformatf("egress stuck at frame beat %0d, owing %0d", expected_index, owed));
            end
        end
    endtask

    // ==============================================================
    // Source control
    // ==============================================================

    task automatic source_start(int frame, int limit = FRAME_IN);
        @(posedge core_clk);
        source_next_frame = frame;
        source_next_limit = limit;
        source_command    = SOURCE_RESTART;
        while (source_command != SOURCE_IDLE) begin
            @(negedge core_clk);
        end
    endtask

    task automatic source_stop();
        @(posedge core_clk);
        source_command = SOURCE_STOP;
        while (source_command != SOURCE_IDLE) begin
            @(negedge core_clk);
        end
    endtask

    // Takes effect at the next negedge, so a single beat is offered then.
    task automatic source_extend(int limit);
        @(posedge core_clk);
        source_limit = limit;
    endtask

    task automatic clear_flips();
        for (int i = 0; i < FRAME_IN; i++) begin
            flip_tlast[i] = 1'b0;
        end
    endtask

    // ==============================================================
    // Register access, the four-phase handshake on reg_clk
    // ==============================================================

    // Starts at a reg_clk negedge. The requester belongs to the register-port
    // domain, so a register-port reset abandons the access (done = 0).
    task automatic reg_access_now(input bit write, input logic [5:0] address, input logic [31:0] data,
                                  output logic [31:0] value, output bit done);
        int waited = 0;
        if (reg_pending) begin
            give_up("bench error: two register accesses at once");
        end
        done        = 1'b0;
        value       = 0;
        reg_pending = 1'b1;
        reg_req     = 1'b1;
        reg_we      = write;
        reg_addr    = address;
        reg_wdata   = data;

        forever begin
            @(posedge reg_clk);
            if (!reg_rst_n) begin
                break;
            end
            if (reg_ack) begin
                value = reg_rdata;
                done  = 1'b1;
                break;
            end
            waited++;
            if (waited > REG_TIMEOUT) begin
                give_up($sformatf("no reg_ack for the %s of 0x%02h", write ? "write" : "read", address));
            end
        end

        // Other data on the pins from here on shows a held register that follows them.
        @(negedge reg_clk);
        reg_req   = 1'b0;
        reg_wdata = data ^ 32'h3;
        if (done && write && value !== 0) begin
            fail($sformatf("reg_rdata %h after a write of 0x%02h", value, address));
        end

        waited = 0;
        while (done && reg_rst_n) begin
            @(posedge reg_clk);
            if (!reg_ack || !reg_rst_n) begin
                break;
            end
            waited++;
            if (waited > REG_TIMEOUT) begin
                give_up($sformatf("reg_ack stuck high after an access of 0x%02h", address));
            end
        end
        reg_pending = 1'b0;
    endtask

    task automatic reg_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                              output logic [31:0] value, output bit done);
        @(negedge reg_clk);
        while (!reg_rst_n) begin
            @(negedge reg_clk);
        end
        reg_access_now(write, address, data, value, done);
    endtask

    task automatic reg_read(input logic [5:0] address, output logic [31:0] value);
        bit done;
        reg_access(1'b0, address, 0, value, done);
        if (!done) begin
            fail($sformatf("read of 0x%02h abandoned", address));
        end
    endtask

    task automatic reg_write(input logic [5:0] address, input logic [31:0] data);
        logic [31:0] value;
        bit done;
        if (address == CTRL) begin
            ctrl_known = 1'b0;
        end
        reg_access(1'b1, address, data, value, done);
        if (!done) begin
            fail($sformatf("write of 0x%02h abandoned", address));
        end
        if (address == CTRL) begin
            ctrl_known = 1'b1;
            ctrl_value = data & 32'h3;
        end
    endtask

    task automatic expect_reg(logic [5:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFFFFFF);
        logic [31:0] value;
        reg_read(address, value);
        if ((value & mask) !== (expected & mask)) begin
            fail($sformatf("register 0x%02h reads %h, expected %h", address, value & mask, expected & mask));
        end
    endtask

    task automatic read_status(output int busy, output int pass, output int beat, output int held);
        logic [31:0] value;
        reg_read(STATUS, value);
        busy = int'(value[0]);
        pass = int'(value[7:4]);
        beat = int'(value[18:8]);
        held = int'(value[28:24]);
        if ((value & ~32'h1F07_FFF1) != 0) begin
            fail($sformatf("STATUS %h has bits set outside its fields", value));
        end
    endtask

    task automatic expect_status(int busy, int pass, int beat, int held);
        int b, p, n, h;
        read_status(b, p, n, h);
        if (b != busy || p != pass || n != beat || h != held) begin
            fail($sformatf("STATUS busy %0d pass %0d beat %0d held %0d, expected %0d %0d %0d %0d",
                b, p, n, h, busy, pass, beat, held));
        end
    endtask

    function automatic bit id_good(logic [31:0] value);
        return value[31:8] == DESIGN_CODE && (value[7:0] == 4 || value[7:0] == 8);
    endfunction

    task automatic check_id();
        logic [31:0] value;
        reg_read(ID, value);
        if (!id_good(value) || (id_value != 0 && value !== id_value)) begin
            fail($sformatf("ID reads %h", value));
        end
        id_value = value;
        lanes    = int'(value[7:0]);
    endtask

    task automatic expect_reset_values();
        check_id();
        expect_reg(CTRL, 0);
        expect_reg(STATUS, 0);
        expect_reg(ERROR, 0);
        expect_reg(FRAMES, 0);
    endtask

    // ==============================================================
    // Resets
    // ==============================================================

    // Returns at the negedge that releases the port. A source restart asked
    // for here offers its first beat in that same cycle.
    task automatic core_reset(int length = CORE_RESET_CYCLES, int restart_frame = -1,
                              int restart_limit = FRAME_IN);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (length - 1) @(negedge core_clk);
        @(posedge core_clk);
        if (restart_frame >= 0) begin
            source_next_frame = restart_frame;
            source_next_limit = restart_limit;
            source_command    = SOURCE_RESTART;
        end
        @(negedge core_clk);
        core_rst_n = 1'b1;
    endtask

    // Returns at the negedge that releases the port.
    task automatic reg_reset(int length = REG_RESET_CYCLES);
        @(negedge reg_clk);
        reg_rst_n = 1'b0;
        repeat (length) @(negedge reg_clk);
        reg_rst_n = 1'b1;
    endtask

    // An access in the first cycle after the release
    task automatic reg_reset_then_read(int length, logic [5:0] address, output logic [31:0] value);
        bit done;
        reg_reset(length);
        reg_access_now(1'b0, address, 0, value, done);
        if (!done) begin
            fail("read after a register-port reset abandoned");
        end
    endtask

    task automatic power_on();
        core_rst_n = 1'b0;
        reg_rst_n  = 1'b0;
        fork
            begin
                repeat (CORE_RESET_CYCLES + 4) @(negedge core_clk);
                core_rst_n = 1'b1;
            end
            begin
                repeat (REG_RESET_CYCLES + 2) @(negedge reg_clk);
                reg_rst_n = 1'b1;
            end
        join
        wait_reg(4);
        wait_core(4);
        checks_on  = 1'b1;
        ctrl_known = 1'b1;
        ctrl_value = 0;
        check_id();
    endtask

    // ==============================================================
    // Frame helpers
    // ==============================================================

    task automatic run_frame(int frame, int limit = 60000);
        int done = frames_out;
        source_start(frame);
        wait_frames(done + 1, limit);
    endtask

    task automatic expect_idle(int frames);
        wait_core(40);
        expect_reg(FRAMES, frames);
        expect_reg(ERROR, 0);
        expect_status(0, 0, 0, 0);
    endtask

    // ==============================================================
    // test=throughput
    // ==============================================================

    task automatic test_throughput();
        real step_cycles;
        real load_start;
        real load_end;
        real idle_start;
        real idle_end;

        load_frame(UNIFORM);
        load_frame(RANDOM);
        power_on();
        $display("FIGURE lanes %0d", lanes);
        reg_write(CTRL, ENABLE);
        wait_ns(100);

        // The uniform frame's grid waits behind the random frame's S7, whose
        // last groups need several patches each.
        load_start = $realtime;
        source_queue.push_back(UNIFORM);
        source_start(RANDOM);
        wait_frames(2, 80000);
        load_end = $realtime;
        step_cycles = real'(step_first[7] - step_first[1]) / 6.0;

        $display("FIGURE step_cycles %0.1f", step_cycles);

        // Uniform flow retires every group with one patch, so a step period
        // beyond the throughput goal means a lane group was split.
        if (step_cycles * lanes > 1.01 * 16384.0)
            fail($sformatf("step_cycles %0.1f misses the throughput goal at %0d lanes", step_cycles, lanes));
        $display("FIGURE load_start_ns %0d", $rtoi(load_start));
        $display("FIGURE load_end_ns %0d", $rtoi(load_end));
        expect_idle(2);
        wait_ns(300);

        idle_start = $realtime;
        wait_ns(4000);
        idle_end = $realtime;
        $display("FIGURE idle_start_ns %0d", $rtoi(idle_start));
        $display("FIGURE idle_end_ns %0d", $rtoi(idle_end));
        expect_idle(2);
    endtask

    // ==============================================================
    // test=latency
    // ==============================================================

    int worst_latency = 0;

    task automatic single_beat(int position);
        int latency;
        source_extend(position + 1);
        wait_egress(position - GRID_BEATS + 1, 400);
        latency = out_cycle[position - GRID_BEATS] - in_cycle[position];
        if (latency > worst_latency) begin
            worst_latency = latency;
        end
        wait_core(30);
    endtask

    task automatic test_latency();
        load_frame(UNIFORM);
        power_on();
        reg_write(CTRL, ENABLE);

        source_start(UNIFORM, GRID_BEATS);
        wait_source(GRID_BEATS);
        wait_core(60);

        for (int b = 0; b < 40; b++) begin
            single_beat(GRID_BEATS + b);
        end
        $display("S0 beats 0 to 39 alone: largest latency %0d cycles", worst_latency);

        source_extend(GRID_BEATS + STEP_BEATS);
        wait_egress(STEP_BEATS, 20000);
        wait_core(60);
        for (int b = 0; b < 16; b++) begin
            single_beat(GRID_BEATS + STEP_BEATS + b);
        end
        $display("FIGURE latency_cycles %0d", worst_latency);
    endtask

    // ==============================================================
    // test=divergent
    // ==============================================================

    // Egress and ingress pace for each step of the frame at the egress
    int pace_sink [8];
    int pace_gap  [8];
    bit pace_on = 1'b0;

    always @(posedge core_clk) begin
        if (pace_on && expected_frames.size() > 0) begin
            sink_percent = pace_sink[expected_index / STEP_BEATS];
            source_gap   = pace_gap[expected_index / STEP_BEATS];
        end
    end

    task automatic set_pace(int step, int sink, int gap);
        pace_sink[step] = sink;
        pace_gap[step]  = gap;
    endtask

    task automatic test_divergent();
        load_frame(DIVERGENT);
        load_frame(UNIFORM);
        power_on();
        reg_write(CTRL, ENABLE);

        for (int n = 0; n < 8; n++) begin
            set_pace(n, 100, 0);
        end
        set_pace(2, 80, 10);
        set_pace(3, 80, 10);
        set_pace(6, 60, 25);
        pace_on = 1'b1;
        source_queue.push_back(UNIFORM);
        source_start(DIVERGENT);
        wait_frames(1, 80000);
        pace_on = 1'b0;
        wait_egress(FRAME_OUT + STEP_BEATS + 200, 20000);
        source_stop();
        wait_drained();
        expect_reg(FRAMES, 1);
        expect_reg(ERROR, 0);
    endtask

    // ==============================================================
    // test=extreme
    // ==============================================================

    task automatic test_extreme();
        load_frame(EXTREME);
        load_frame(RANDOM);
        power_on();
        reg_write(CTRL, ENABLE);

        for (int n = 0; n < 8; n++) begin
            set_pace(n, 100, 0);
        end
        set_pace(1, 70, 5);
        set_pace(3, 90, 20);
        pace_on = 1'b1;
        source_start(EXTREME);
        wait_egress(4 * STEP_BEATS + between(200, 1200), 60000);
        pace_on = 1'b0;
        sink_percent = 70;
        $display("core reset at S4 beat %0d of the egress, ingress at beat %0d", expected_index % STEP_BEATS,
            source_position);

        fork
            core_reset(CORE_RESET_CYCLES, RANDOM);
            begin
                wait (core_window);
                sink_percent = 100;
            end
        join
        reg_write(CTRL, ENABLE);
        wait_egress(out_total + STEP_BEATS + 600, 20000);
        source_stop();
        expect_reg(FRAMES, 0);
        expect_reg(ERROR, 0);
    endtask

    // ==============================================================
    // test=backpressure
    // ==============================================================

    bit pressure_on = 1'b0;

    // Phases of random acceptance, full acceptance and stalls. The stalls
    // use their own flag, so that the end of one never lifts a stall that
    // the test holds for a check.
    task automatic pressure();
        while (pressure_on) begin
            case (below(5))
                0: sink_percent = 100;
                1: sink_percent = 50;
                2: sink_percent = 15;
                3: sink_percent = 90;
                default: begin
                    pressure_block = 1'b1;
                    wait_core(between(20, 200));
                    pressure_block = 1'b0;
                end
            endcase
            source_gap = below(4) == 0 ? 40 : below(20);
            wait_core(between(50, 600));
        end
        sink_percent = 100;
        source_gap   = 0;
    endtask

    task automatic test_backpressure();
        int b, p, n, h;
        int p2, n2;
        int accepted;
        int resume;
        int held;

        load_frame(RANDOM);
        load_frame(UNIFORM);
        power_on();
        reg_write(CTRL, ENABLE);

        pressure_on = 1'b1;
        source_queue.push_back(UNIFORM);
        source_start(RANDOM);
        fork
            pressure();
            begin
                // Credits bound what egress can hold
                wait_egress(STEP_BEATS + 300, 40000);
                sink_block = 1'b1;
                wait_core(300);
                read_status(b, p, n, h);
                if (h != CREDITS || b != 1) begin
                    fail($sformatf("egress stalled: STATUS busy %0d held %0d, expected 1 and %0d", b, h, CREDITS));
                end
                sink_block = 1'b0;

                // Acceptance paused and resumed by CTRL.ENABLE
                wait_egress(2 * STEP_BEATS + 700, 40000);
                reg_write(CTRL, 0);
                wait_core(20);
                accepted = in_total;
                read_status(b, p, n, h);
                wait_core(300);
                read_status(b, p2, n2, h);
                if (b != 1 || p2 != p || n2 != n) begin
                    fail($sformatf("STATUS moved while paused: busy %0d pass %0d beat %0d, before pass %0d beat %0d",
                        b, p2, n2, p, n));
                end
                if (in_total != accepted) begin
                    fail("beats accepted while CTRL.ENABLE was 0");
                end
                reg_write(CTRL, ENABLE);

                wait_egress(7 * STEP_BEATS + 1500, 90000);
                pressure_on = 1'b0;
            end
        join

        // S7's last group waits for a credit while the next grid is offered
        resume = 7 * STEP_BEATS + STEP_BEATS - CREDITS - 1;
        sink_stop_total = resume;
        wait_egress(resume, 20000);
        wait_core(300);
        if (in_total < FRAME_IN) begin
            fail($sformatf("%0d of S7's beats taken while its last group waits for a credit",
                in_total - FRAME_IN + STEP_BEATS));
        end
        held = in_total - FRAME_IN;
        sink_stop_total = -1;

        // The first handshake returns a credit, which starts that group at the
        // next edge at the earliest, and its block reaches the collector ten
        // edges after the issue. The skid register keeps the grid beats that it
        // took until the block is written, so the next grid beat is taken twelve
        // edges after the handshake at the earliest.
        wait_source(held + 1, 2000);
        if (in_cycle[held] - out_cycle[resume] < 12) begin
            fail($sformatf("grid beat %0d taken %0d cycles after S7's last credit returned, before its last block",
                held, in_cycle[held] - out_cycle[resume]));
        end

        // the next frame under pressure again
        pressure_on = 1'b1;
        fork
            pressure();
            begin
                wait_frames(1, 20000);
                wait_egress(FRAME_OUT + STEP_BEATS + 300, 30000);
                pressure_on = 1'b0;
            end
        join
        source_stop();
        wait_drained();
        expect_reg(FRAMES, 1);
        expect_reg(ERROR, 0);
    endtask

    // ==============================================================
    // Shared pieces of the register and reset tests
    // ==============================================================

    // Every trial of a sweep starts at the same phase of the two clocks.
    task automatic align_clocks();
        @(posedge reg_clk);
        @(posedge core_clk);
    endtask

    function automatic bit falls_once(int values [$], int first);
        for (int i = 1; i < values.size(); i++) begin
            if (values[i] != values[i - 1] && values[i - 1] != first) begin
                return 1'b0;
            end
        end
        return values.size() > 0 && values[0] == first && values[values.size() - 1] != first;
    endfunction

    function automatic string pattern(int values [$]);
        string text = "";
        foreach (values[i]) begin
            text = {text, $sformatf("%0d", values[i])};
        end
        return text;
    endfunction

    task automatic wait_in_flight(int limit = 5000);
        int start = cycle;
        forever begin
            @(posedge core_clk);
            if (s_axis_tvalid && m_axis_tvalid) begin
                break;
            end
            if (cycle - start > limit) begin
                give_up("no moment with ingress and egress both in flight");
            end
        end
    endtask

    // ==============================================================
    // test=framing
    // ==============================================================

    // A clearing write and a framing error meet at the same edge in one
    // trial of this sweep, but the ports do not tell which. The STATUS read
    // trials locate the edge at which the beat is counted; an error that the
    // write cannot have seen (beat not yet counted when the access is
    // performed) must leave ERROR at 1.
    localparam int SWEEP = 48;

    task automatic sweep_clear_against_error();
        logic [31:0] value;
        bit          done;
        int          counted [$];
        int          kept [$];
        int          position;
        int          beat;
        int          counted_until;
        int          kept_from;

        for (int d = 0; d < SWEEP; d++) begin
            position = source_position;
            beat     = (position - GRID_BEATS) % STEP_BEATS;
            align_clocks();
            fork
                reg_access(1'b0, STATUS, 0, value, done);
                begin
                    repeat (d) @(posedge core_clk);
                    source_limit = position + 1;
                end
            join
            wait_drained();
            if (int'(value[18:8]) == beat + 1) begin
                counted.push_back(1);
            end else if (int'(value[18:8]) == beat) begin
                counted.push_back(0);
            end else begin
                fail($sformatf("STATUS beat %0d with beat %0d offered", value[18:8], beat));
                counted.push_back(0);
            end
            wait_reg(6);
        end

        for (int d = 0; d < SWEEP; d++) begin
            position = source_position;
            flip_tlast[position] = 1'b1;
            align_clocks();
            fork
                reg_access(1'b1, ERROR, 1, value, done);
                begin
                    repeat (d) @(posedge core_clk);
                    source_limit = position + 1;
                end
            join
            wait_drained();
            wait_core(20);
            reg_read(ERROR, value);
            kept.push_back(int'(value[0]));
            if (value[0]) begin
                reg_write(ERROR, 1);
            end
            wait_reg(6);
        end

        $display("beat counted before the STATUS read, by offset: %s", pattern(counted));
        $display("ERROR kept through the clearing write, by offset: %s", pattern(kept));
        if (!falls_once(counted, 1) || !falls_once(kept, 0)) begin
            fail("framing sweep outcomes do not change exactly once over the offsets");
        end
        counted_until = 0;
        kept_from = SWEEP;
        for (int d = SWEEP - 1; d >= 0; d--) begin
            if (kept[d]) kept_from = d;
        end
        for (int d = 0; d < SWEEP; d++) begin
            if (counted[d]) counted_until = d + 1;
        end
        $display("clearing write loses from offset %0d, beat uncounted from offset %0d", kept_from, counted_until);
        if (kept_from > counted_until) begin
            fail("a clearing write cleared a framing error of a beat not yet counted when it was performed");
        end
        if (counted_until - kept_from > 4) begin
            fail("ERROR set more than four cycles after the beat was counted");
        end
    endtask

    task automatic expect_framing_error_then_clear();
        wait_drained();
        wait_core(20);
        expect_reg(ERROR, 1);
        reg_write(ERROR, 1);
        expect_reg(ERROR, 0);
    endtask

    task automatic test_framing();
        load_frame(UNIFORM);
        power_on();
        reg_write(CTRL, ENABLE);
        expect_reg(ERROR, 0);

        // tlast early in G, then RW1C
        flip_tlast[100] = 1'b1;
        source_start(UNIFORM, 200);
        wait_source(200);
        wait_core(20);
        expect_reg(ERROR, 1);
        reg_write(ERROR, 0);
        expect_reg(ERROR, 1);
        reg_write(ERROR, 32'hFFFF_FFFE);
        expect_reg(ERROR, 1);
        reg_write(ERROR, 1);
        expect_reg(ERROR, 0);
        reg_write(ERROR, 32'hFFFF_FFFF);
        expect_reg(ERROR, 0);

        // tlast missing on the last G beat
        flip_tlast[GRID_BEATS - 1] = 1'b1;
        source_extend(600);
        wait_source(600);
        expect_framing_error_then_clear();

        // tlast missing at the end of S0, two early ones in S1
        flip_tlast[GRID_BEATS + STEP_BEATS - 1] = 1'b1;
        source_extend(GRID_BEATS + STEP_BEATS + 40);
        wait_source(GRID_BEATS + STEP_BEATS + 40);
        expect_framing_error_then_clear();
        flip_tlast[GRID_BEATS + STEP_BEATS + 60] = 1'b1;
        flip_tlast[GRID_BEATS + STEP_BEATS + 61] = 1'b1;
        source_extend(GRID_BEATS + STEP_BEATS + 100);
        wait_source(GRID_BEATS + STEP_BEATS + 100);
        expect_framing_error_then_clear();

        // correct beats leave ERROR alone
        source_extend(GRID_BEATS + STEP_BEATS + 150);
        wait_source(GRID_BEATS + STEP_BEATS + 150);
        wait_drained();
        expect_reg(ERROR, 0);

        sweep_clear_against_error();
        expect_reg(ERROR, 0);

        // rest of the frame with two more errors
        flip_tlast[GRID_BEATS + 3 * STEP_BEATS + 10] = 1'b1;
        flip_tlast[GRID_BEATS + 6 * STEP_BEATS - 1] = 1'b1;
        source_extend(FRAME_IN);
        wait_frames(1, 40000);
        expect_reg(ERROR, 1);
        reg_write(ERROR, 1);
        expect_idle(1);
    endtask

    // ==============================================================
    // test=registers
    // ==============================================================

    function automatic logic [31:0] idle_value(logic [5:0] address);
        case (address)
            ID:      return id_value;
            CTRL:    return ctrl_value;
            default: return 0;
        endcase
    endfunction

    task automatic check_map();
        for (int a = 0; a < 64; a++) begin
            expect_reg(6'(a), idle_value(6'(a)));
        end
    endtask

    task automatic test_registers();
        logic [31:0] value;
        logic [31:0] data;
        logic [5:0]  address;
        bit          done;
        int          b, p, n, h;

        load_frame(UNIFORM);
        power_on();
        check_map();

        // unmapped and read-only addresses ignore writes
        for (int a = 5; a < 64; a++) begin
            reg_write(6'(a), a[0] ? 32'hFFFF_FFFF : next_random());
        end
        reg_write(ID, 0);
        reg_write(STATUS, 32'hFFFF_FFFF);
        reg_write(FRAMES, 32'h1234_5678);
        reg_write(ERROR, 32'hFFFF_FFFF);
        check_map();

        // CTRL keeps bits 1:0
        reg_write(CTRL, 32'hFFFF_FFFF);
        expect_reg(CTRL, 3);
        reg_write(CTRL, 32'hFFFF_FFFC);
        expect_reg(CTRL, 0);
        reg_write(CTRL, 1);
        expect_reg(CTRL, 1);
        reg_write(CTRL, 2);
        expect_reg(CTRL, 2);
        reg_write(CTRL, 2);
        expect_reg(CTRL, 2);
        reg_write(CTRL, 0);
        check_map();

        // Back-to-back accesses while idle, some after the clock has stopped
        for (int i = 0; i < 240; i++) begin
            if (below(12) == 0) begin
                wait_ns(between(50, 400));
            end
            address = below(3) == 0 ? 6'(below(64)) : 6'(below(5));
            if (chance(40)) begin
                data = address == CTRL ? 32'(below(4)) : next_random();
                if (address == CTRL) begin
                    ctrl_known = 1'b0;
                end
                reg_access(1'b1, address, data, value, done);
                if (address == CTRL) begin
                    ctrl_value = data & 3;
                    ctrl_known = 1'b1;
                end
            end else begin
                reg_access(1'b0, address, 0, value, done);
                if (value !== idle_value(address)) begin
                    fail($sformatf("idle read of 0x%02h: %h, expected %h", address, value, idle_value(address)));
                end
            end
        end
        reg_write(CTRL, 0);
        check_map();

        // STATUS during a frame
        reg_write(CTRL, ENABLE);
        source_start(UNIFORM, 100);
        wait_source(100);
        wait_core(60);
        expect_status(1, 0, 100, 0);
        source_extend(GRID_BEATS + 1000);
        wait_source(GRID_BEATS + 1000);
        wait_drained();
        expect_status(1, 1, 1000, 0);

        sink_block = 1'b1;
        source_extend(GRID_BEATS + 1100);
        wait_core(300);
        read_status(b, p, n, h);
        if (b != 1 || p != 1 || n < 1000 + CREDITS || n > 1100 || h != CREDITS) begin
            fail($sformatf("STATUS with egress stalled: busy %0d pass %0d beat %0d held %0d", b, p, n, h));
        end
        sink_block = 1'b0;
        wait_source(GRID_BEATS + 1100);
        wait_drained();
        expect_status(1, 1, 1100, 0);

        // no beat is taken while ENABLE is 0
        reg_write(CTRL, 0);
        source_extend(GRID_BEATS + 1200);
        wait_core(300);
        if (source_position != GRID_BEATS + 1100) begin
            fail("beat accepted while CTRL is 0");
        end
        expect_status(1, 1, 1100, 0);
        reg_write(CTRL, ENABLE);
        wait_source(GRID_BEATS + 1200);
        wait_drained();
        expect_status(1, 1, 1200, 0);
        expect_reg(FRAMES, 0);
        expect_reg(ERROR, 0);

        // core reset clears the registers
        source_stop();
        core_reset();
        wait_core(4);
        expect_reset_values();
        check_map();
    endtask

    // ==============================================================
    // test=reset_core
    // ==============================================================

    localparam int RESET_SWEEP = 64;

    // A core reset that starts in each cycle of a read of ID or a write of CTRL
    task automatic sweep_core_reset_on_access(bit write);
        logic [31:0] value;
        logic [31:0] after;
        bit          done;
        int          outcome [$];

        for (int d = 0; d < RESET_SWEEP; d++) begin
            ctrl_known = !write;
            align_clocks();
            fork
                reg_access(write, write ? CTRL : ID, write ? ENABLE : 0, value, done);
                begin
                    repeat (d) @(posedge core_clk);
                    core_reset();
                end
            join
            wait_core(8);
            if (!done) begin
                fail($sformatf("access abandoned with a core reset %0d cycles into it", d));
            end
            if (!write && value !== id_value) begin
                fail($sformatf("ID read %h with a core reset %0d cycles into the read", value, d));
            end
            if (write) begin
                reg_read(CTRL, after);
                if (after != 0 && after != ENABLE) begin
                    fail($sformatf("CTRL %h after a write with a core reset %0d cycles into it", after, d));
                end
                outcome.push_back(int'(after));
                if (after != 0) begin
                    reg_write(CTRL, 0);
                end
            end
            ctrl_known = 1'b1;
            ctrl_value = 0;
            wait_reg(4);
        end
        if (write) begin
            $display("CTRL after a write hit by a core reset, by offset: %s", pattern(outcome));
            if (!falls_once(outcome, 1)) begin
                fail("the write's outcome does not go once from performed after the reset to cleared by it");
            end
        end
    endtask

    task automatic test_reset_core();
        load_frame(RANDOM);
        load_frame(UNIFORM);
        power_on();
        reg_write(CTRL, ENABLE);

        // mid-traffic, then a beat, a ready sink and an access in the first cycle
        sink_percent = 60;
        source_gap   = 10;
        source_start(RANDOM);
        wait_egress(STEP_BEATS + between(100, 1500), 40000);
        wait_in_flight();
        $display("core reset at egress beat %0d, ingress beat %0d", expected_index, source_position);
        source_gap = 0;
        fork
            core_reset(CORE_RESET_CYCLES, UNIFORM);
            begin
                wait (core_window);
                sink_percent = 100;
            end
        join
        reg_write(CTRL, ENABLE);
        wait_egress(out_total + STEP_BEATS + 500, 20000);

        source_stop();
        wait_drained();
        core_reset();
        wait_core(4);
        expect_reset_values();

        sweep_core_reset_on_access(1'b0);
        sweep_core_reset_on_access(1'b1);

        // the next frame after a reset
        sink_percent = 90;
        core_reset(CORE_RESET_CYCLES, UNIFORM);
        reg_write(CTRL, ENABLE);
        wait_frames(frames_out + 1, 40000);
        expect_idle(1);
    endtask

    // ==============================================================
    // test=reset_reg
    // ==============================================================

    localparam int REG_SWEEP = 16;

    task automatic test_reset_reg();
        logic [31:0] value;
        logic [31:0] after;
        bit          done;
        int          completed [$];
        int          outcome [$];

        load_frame(UNIFORM);
        power_on();
        reg_write(CTRL, ENABLE);
        sink_percent = 80;
        source_start(UNIFORM);
        wait_egress(600);

        // resets at random points of reads of STATUS
        for (int t = 0; t < 4; t++) begin
            fork
                begin
                    reg_access(1'b0, STATUS, 0, value, done);
                    if (done && value[7:4] == 0) begin
                        fail($sformatf("STATUS %h in mid-frame", value));
                    end
                end
                begin
                    wait (reg_pending);
                    wait_reg(between(0, 14));
                    reg_reset_then_read(REG_RESET_CYCLES, ID, after);
                    if (after !== id_value) begin
                        fail($sformatf("ID reads %h in the first access after a register-port reset", after));
                    end
                end
            join
            wait_reg(between(2, 30));
        end

        // a register-port reset in each cycle of a read
        for (int d = 0; d < REG_SWEEP; d++) begin
            align_clocks();
            fork
                reg_access(1'b0, ID, 0, value, done);
                begin
                    wait (reg_pending);
                    repeat (d) @(posedge reg_clk);
                    reg_reset_then_read(REG_RESET_CYCLES, ID, after);
                end
            join
            if (done && value !== id_value) begin
                fail($sformatf("ID read %h with a register-port reset %0d cycles into it", value, d));
            end
            if (after !== id_value) begin
                fail($sformatf("ID reads %h after a register-port reset %0d cycles into a read", after, d));
            end
            completed.push_back(int'(done));
            wait_reg(4);
        end
        $display("read completed before the register-port reset, by offset: %s", pattern(completed));
        if (!falls_once(completed, 0)) begin
            fail("reads do not go once from abandoned to completed over the offsets");
        end

        // and in each cycle of a write that pauses acceptance
        for (int d = 0; d < REG_SWEEP; d++) begin
            ctrl_known = 1'b0;
            align_clocks();
            fork
                reg_access(1'b1, CTRL, 0, value, done);
                begin
                    wait (reg_pending);
                    repeat (d) @(posedge reg_clk);
                    reg_reset_then_read(REG_RESET_CYCLES, CTRL, after);
                end
            join
            if (after != 0 && after != ENABLE) begin
                fail($sformatf("CTRL %h after a write with a register-port reset %0d cycles into it", after, d));
            end
            if (done && after != 0) begin
                fail("acknowledged write of CTRL not performed");
            end
            outcome.push_back(int'(after));
            reg_write(CTRL, ENABLE);
            wait_reg(4);
        end
        $display("CTRL after a write hit by a register-port reset, by offset: %s", pattern(outcome));

        wait_frames(1, 60000);
        expect_idle(1);
    endtask

    // ==============================================================
    // test=reset_both
    // ==============================================================

    task automatic access_in_flight(int delay);
        logic [31:0] value;
        bit          done;
        wait_reg(delay);
        reg_access(1'b0, below(2) == 0 ? STATUS : ID, 0, value, done);
    endtask

    task automatic test_reset_both();
        logic [31:0] value;
        bit          done;
        int          start;
        int          outcome [$];
        int          written [$];

        load_frame(RANDOM);
        load_frame(UNIFORM);
        power_on();
        reg_write(CTRL, ENABLE);
        sink_percent = 70;
        source_gap   = 10;

        // core reset alone from a random point
        source_start(RANDOM);
        wait_egress(between(0, 3000), 40000);
        fork
            access_in_flight(between(0, 3));
            begin
                wait_core(between(0, 40));
                core_reset(CORE_RESET_CYCLES, UNIFORM);
            end
        join
        reg_write(CTRL, ENABLE);
        wait_egress(out_total + 800, 20000);

        // register-port reset alone, the frame goes on
        wait_egress(out_total + between(0, 500), 20000);
        start = out_total;
        fork
            access_in_flight(between(0, 3));
            begin
                wait (reg_pending);
                wait_reg(between(0, 12));
                reg_reset_then_read(REG_RESET_CYCLES, ID, value);
                if (value !== id_value) begin
                    fail($sformatf("ID reads %h after a register-port reset", value));
                end
            end
        join
        wait_egress(start + 600, 20000);

        // both together, from random points and in either order
        for (int t = 0; t < 4; t++) begin
            wait_egress(out_total + between(0, 800), 20000);
            fork
                access_in_flight(between(0, 2));
                begin
                    wait_core(between(0, 24));
                    core_reset(CORE_RESET_CYCLES, t[0] ? RANDOM : UNIFORM);
                end
                begin
                    wait (reg_pending);
                    wait_core(between(0, 24));
                    reg_reset_then_read(REG_RESET_CYCLES, ID, value);
                    if (value !== id_value) begin
                        fail($sformatf("ID reads %h after both resets", value));
                    end
                end
            join
            reg_write(CTRL, ENABLE);
            wait_egress(out_total + 300, 20000);
        end

        // A write raised during a core reset waits for its end; a register-port
        // reset meanwhile leaves the original write or none.
        source_stop();
        wait_drained();
        for (int length = 20; length < 24; length++) begin
            written.delete();
            for (int d = 0; d < 10; d++) begin
                ctrl_known = 1'b0;
                fork
                    core_reset(length);
                    begin
                        wait_core(3);
                        reg_access(1'b1, CTRL, ENABLE, value, done);
                    end
                    begin
                        wait (reg_req);
                        wait_reg(d);
                        reg_reset();
                    end
                join
                wait_core(8);
                reg_read(CTRL, value);
                outcome.push_back(int'(value));
                written.push_back(int'(value));
                if (value != 0 && value != ENABLE) begin
                    fail($sformatf("CTRL %h after a write that met both resets (length %0d, offset %0d)",
                        value, length, d));
                end
                if (done && value != ENABLE) begin
                    fail("acknowledged write lost across the resets");
                end
                expect_reg(ERROR, 0);
                reg_write(CTRL, 0);
            end

            // An early register-port reset withdraws the request while the
            // core is still in reset, so the sweep must show no write first.
            if (!falls_once(written, 0)) begin
                fail($sformatf("core reset of %0d cycles: the write's outcome does not go once from none to performed",
                    length));
            end
        end
        $display("CTRL after a write that waited through a core reset and met a register-port reset: %s",
            pattern(outcome));

        // the next frame, after both resets
        sink_percent = 90;
        source_gap   = 5;
        fork
            core_reset(CORE_RESET_CYCLES, UNIFORM);
            begin
                wait_core(between(0, 12));
                reg_reset();
            end
        join
        reg_write(CTRL, ENABLE);
        wait_frames(frames_out + 1, 40000);
        expect_idle(1);
    endtask

    // ==============================================================
    // test=idle
    // ==============================================================

    // A beat offered to a stopped clock is taken at the second edge after
    // the one that first sees it.
    task automatic first_beat_from_idle(int frame);
        int start = in_total;
        source_start(frame);
        while (in_total == start) begin
            @(posedge core_clk);
            if (cycle - first_offer_cycle > 50) begin
                give_up("first beat after idle not taken");
            end
        end
        if (in_cycle[0] - first_offer_cycle != 3) begin
            fail($sformatf("first beat after idle taken at edge %0d after the one that first saw it, expected 2",
                in_cycle[0] - first_offer_cycle - 1));
        end
    endtask

    task automatic test_idle();
        int b, p, n, h;
        int held_out;

        load_frame(RANDOM);
        power_on();
        reg_write(CTRL, ENABLE);
        wait_ns(1000);
        first_beat_from_idle(RANDOM);

        // the last beats wait at the egress while the pipeline empties
        wait_egress(7 * STEP_BEATS + 2030, 40000);
        sink_block = 1'b1;
        wait_source(FRAME_IN);
        wait_core(200);
        read_status(b, p, n, h);
        if (h != FRAME_OUT - out_total || p != 0 || n != 0) begin
            fail($sformatf("STATUS pass %0d beat %0d held %0d with %0d beats owed", p, n, h, FRAME_OUT - out_total));
        end
        held_out = out_total;
        wait_ns(2000);
        read_status(b, p, n, h);
        if (h != FRAME_OUT - held_out) begin
            fail($sformatf("STATUS held %0d after a stall, expected %0d", h, FRAME_OUT - held_out));
        end
        sink_block = 1'b0;
        wait_frames(1, 2000);
        wait_ns(1000);
        if (out_total != FRAME_OUT) begin
            fail($sformatf("%0d egress beats in the frame", out_total));
        end
        expect_idle(1);

        // a second frame started from idle
        wait_ns(1000);
        first_beat_from_idle(RANDOM);
        wait_egress(out_total + STEP_BEATS + 200, 20000);
        source_stop();
        wait_drained();
        wait_ns(500);
    endtask

    // ==============================================================
    // test=stale
    // ==============================================================

    task automatic test_stale();
        int position;
        int taken;
        int b, p, n, h;
        int low, high, shown;

        load_frame(UNIFORM);
        load_frame(RANDOM);
        power_on();
        reg_write(CTRL, ENABLE);

        // core reset while the source holds a beat
        source_start(UNIFORM);
        wait_egress(5 * STEP_BEATS + between(0, 1500), 40000);
        wait_in_flight();
        core_reset();
        position = source_position;
        taken    = in_total;
        wait_core(100);
        if (!s_axis_tvalid || source_position != position || in_total != taken) begin
            fail("the held beat was taken after a core reset with CTRL at 0");
        end
        expect_reset_values();

        // software discards the rest of the abandoned frame
        discarding = 1'b1;
        reg_write(CTRL, DISCARD);
        expect_status(0, 0, 0, 0);
        wait_source(FRAME_IN, 30000);
        wait_core(40);
        expect_status(0, 0, 0, 0);
        expect_reg(ERROR, 0);
        reg_write(CTRL, 0);
        discarding = 1'b0;
        reg_write(CTRL, ENABLE);
        run_frame(RANDOM);
        expect_idle(1);

        // DISCARD set in mid-frame: accepted beats complete, the rest is dropped
        source_start(UNIFORM, GRID_BEATS + STEP_BEATS + 700);
        wait_source(GRID_BEATS + STEP_BEATS + 700);
        wait_drained();
        if (expected_index != STEP_BEATS + 700) begin
            fail($sformatf("%0d egress beats before DISCARD, expected %0d", expected_index, STEP_BEATS + 700));
        end
        discarding = 1'b1;
        reg_write(CTRL, DISCARD);
        expected_frames.delete();
        expected_index = 0;
        source_extend(GRID_BEATS + STEP_BEATS + 900);
        wait_source(GRID_BEATS + STEP_BEATS + 900);
        wait_core(100);
        read_status(b, p, n, h);
        if (p != 0 || n != 0 || h != 0) begin
            fail($sformatf("STATUS pass %0d beat %0d held %0d while discarding", p, n, h));
        end
        source_stop();
        reg_write(CTRL, 0);
        discarding = 1'b0;
        reg_write(CTRL, ENABLE);
        source_start(RANDOM);
        wait_egress(out_total + STEP_BEATS + 300, 20000);

        // DISCARD set while beats are in flight: the egress shows the beats
        // accepted before the write was performed, and no others
        sink_percent = 50;
        source_extend(FRAME_IN);
        wait_egress(out_total + 600, 20000);
        low = source_position - GRID_BEATS;
        fork
            reg_write(CTRL, DISCARD);
            begin
                wait (reg_ack);
                high = source_position - GRID_BEATS;
            end
        join
        discarding   = 1'b1;
        sink_percent = 100;
        wait_core(300);
        shown = expected_index;
        $display("DISCARD in flight: %0d step beats shown, %0d to %0d accepted around the write", shown, low, high);
        if (shown < low || shown > high) begin
            fail($sformatf("%0d step beats shown after DISCARD, expected %0d to %0d", shown, low, high));
        end
        expected_frames.delete();
        expected_index = 0;
        wait_core(200);
        source_stop();
        read_status(b, p, n, h);
        if (p != 0 || n != 0 || h != 0) begin
            fail($sformatf("STATUS pass %0d beat %0d held %0d while discarding", p, n, h));
        end
        reg_write(CTRL, 0);
        discarding = 1'b0;
        reg_write(CTRL, ENABLE);
        source_start(UNIFORM);
        wait_egress(out_total + STEP_BEATS + 100, 20000);

        // DISCARD set while the egress is stalled and the pipeline holds
        // beats, then no activity but the stalled sink
        source_extend(FRAME_IN);
        wait_egress(out_total + 1000, 20000);
        sink_block = 1'b1;
        wait_core(150);
        low = source_position - GRID_BEATS;
        fork
            reg_write(CTRL, DISCARD);
            begin
                wait (reg_ack);
                high = source_position - GRID_BEATS;
            end
        join
        discarding = 1'b1;
        source_stop();
        wait_core(200);
        read_status(b, p, n, h);
        if (low - expected_index - h > 0 && b != 1) begin
            fail($sformatf("BUSY low with %0d beats owed and %0d held", low - expected_index, h));
        end
        sink_block = 1'b0;
        wait_core(300);
        shown = expected_index;
        $display("DISCARD with the egress stalled: %0d step beats shown, %0d to %0d accepted around the write",
            shown, low, high);
        if (shown < low || shown > high) begin
            fail($sformatf("%0d step beats shown after DISCARD, expected %0d to %0d", shown, low, high));
        end
        expected_frames.delete();
        expected_index = 0;
        reg_write(CTRL, 0);
        discarding = 1'b0;
        reg_write(CTRL, ENABLE);
        source_start(RANDOM);
        wait_egress(out_total + STEP_BEATS + 100, 20000);
        source_stop();
        wait_drained();
        expect_reg(FRAMES, 1);
        expect_reg(ERROR, 0);
    endtask

    // ==============================================================
    // Run
    // ==============================================================

    initial begin
        #(0.01);
        clear_flips();
        case (test_name)
            "throughput":   test_throughput();
            "latency":      test_latency();
            "divergent":    test_divergent();
            "extreme":      test_extreme();
            "backpressure": test_backpressure();
            "framing":      test_framing();
            "registers":    test_registers();
            "reset_core":   test_reset_core();
            "reset_reg":    test_reset_reg();
            "reset_both":   test_reset_both();
            "idle":         test_idle();
            "stale":        test_stale();
            default:        give_up({"unknown test ", test_name});
        endcase
        $display("bank reads: %0d patches read, %0d steps counted exactly", patches_read, steps_checked);
        finish_run();
    end

endmodule
