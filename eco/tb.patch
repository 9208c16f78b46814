# ------------------------------------------------------------------
# tb.patch: STOP_ON_ERROR runs on the release 1.1 testbench
# ------------------------------------------------------------------

--- a/tb/ofd_tb.sv
+++ b/tb/ofd_tb.sv
@@ -29,8 +29,9 @@
 
     localparam logic [23:0] DESIGN_CODE = 24'h4F4644;
 
-    localparam logic [31:0] ENABLE  = 32'h1;
-    localparam logic [31:0] DISCARD = 32'h2;
+    localparam logic [31:0] ENABLE        = 32'h1;
+    localparam logic [31:0] DISCARD       = 32'h2;
+    localparam logic [31:0] STOP_ON_ERROR = 32'h4;
 
     localparam int CORE_RESET_CYCLES = 16;
     localparam int REG_RESET_CYCLES  = 8;
@@ -443,10 +444,37 @@
         hold_user    = m_axis_tuser;
     endfunction
 
+    // A misframed beat taken while CTRL reads ENABLE and STOP_ON_ERROR, with
+    // no CTRL write under way, clears ENABLE one edge later. The ready
+    // register still lets a beat through at the next two edges, so ready must
+    // be low from the third edge on.
+    int stop_cycle = -1;
+
+    function automatic void monitor_stop();
+        if (core_window || !ctrl_known) begin
+            stop_cycle = -1;
+        end else if (stop_cycle >= 0 && cycle - stop_cycle >= 3) begin
+            if (s_axis_tready) begin
+                fail($sformatf("s_axis_tready high %0d edges after a misframed beat with CTRL.STOP_ON_ERROR at 1",
+                    cycle - stop_cycle));
+            end else begin
+                ctrl_value[0] = 1'b0;
+            end
+            stop_cycle = -1;
+        end
+
+        if (s_axis_tvalid && s_axis_tready && !core_window && checks_on && ctrl_known && !discarding
+                && ctrl_value[2:0] == 3'b101 && source_position < FRAME_IN && flip_tlast[source_position]
+                && stop_cycle < 0) begin
+            stop_cycle = cycle;
+        end
+    endfunction
+
     // One process, so that the cycle count and every check see the same edge
     always @(posedge core_clk) begin
         cycle++;
         track_core_reset();
+        monitor_stop();
         monitor_ingress();
         monitor_egress();
     end
@@ -835,7 +863,7 @@
         end
         if (address == CTRL) begin
             ctrl_known = 1'b1;
-            ctrl_value = data & 32'h3;
+            ctrl_value = data & 32'h7;
         end
     endtask
 
@@ -1484,10 +1512,10 @@
         reg_write(ERROR, 32'hFFFF_FFFF);
         check_map();
 
-        // CTRL keeps bits 1:0
-        reg_write(CTRL, 32'hFFFF_FFFF);
+        // CTRL keeps bits 1:0, with STOP_ON_ERROR left at 0
+        reg_write(CTRL, 32'hFFFF_FFFB);
         expect_reg(CTRL, 3);
-        reg_write(CTRL, 32'hFFFF_FFFC);
+        reg_write(CTRL, 32'hFFFF_FFF8);
         expect_reg(CTRL, 0);
         reg_write(CTRL, 1);
         expect_reg(CTRL, 1);
@@ -2101,6 +2129,795 @@
     endtask
 
     // ==============================================================
+    // Shared pieces of the STOP_ON_ERROR tests
+    // ==============================================================
+
+    localparam logic [31:0] STOPPING      = ENABLE | STOP_ON_ERROR;
+    localparam logic [31:0] DROPPING      = DISCARD | STOP_ON_ERROR;
+    localparam int          STOP_SWEEP    = 24;
+    localparam int          DISCARD_SWEEP = 40;
+    localparam int          WRITE_LEAD    = 8;
+
+    function automatic int pass_of(int position);
+        return position < GRID_BEATS ? 0 : 1 + (position - GRID_BEATS) / STEP_BEATS;
+    endfunction
+
+    function automatic int beat_of(int position);
+        return position < GRID_BEATS ? position : (position - GRID_BEATS) % STEP_BEATS;
+    endfunction
+
+    function automatic string place(int position);
+        return pass_of(position) == 0 ? $sformatf("grid beat %0d", position)
+            : $sformatf("S%0d beat %0d", pass_of(position) - 1, beat_of(position));
+    endfunction
+
+    // The misframed beat and the two before it must go at consecutive edges,
+    // which shows that the skid register had room.
+    task automatic expect_back_to_back(int position);
+        if (in_cycle[position] - in_cycle[position - 1] != 1 || in_cycle[position - 1] - in_cycle[position - 2] != 1) begin
+            fail($sformatf("beats before %s not taken at consecutive edges (%0d, %0d cycles apart)",
+                place(position), in_cycle[position - 1] - in_cycle[position - 2],
+                in_cycle[position] - in_cycle[position - 1]));
+        end
+    endtask
+
+    // Waits out a stop by the misframed beat at position and checks the
+    // beats that followed it, the registers and the held beat.
+    task automatic expect_stopped(int position, int followers);
+        int next = position + 1 + followers;
+        wait_core(100);
+        if (source_position != next) begin
+            fail($sformatf("%0d beats accepted after the misframed %s, expected %0d",
+                source_position - position - 1, place(position), followers));
+        end
+        if (source_limit > source_position && !s_axis_tvalid) begin
+            fail("source not holding the first beat after a stop");
+        end
+        wait_drained();
+        expect_reg(CTRL, STOP_ON_ERROR);
+        expect_reg(ERROR, 1);
+        expect_status(1, pass_of(source_position), beat_of(source_position), 0);
+    endtask
+
+    // Resumes a stopped frame, which must go on with the held beat.
+    task automatic resume(int limit);
+        int held = source_position;
+        reg_write(CTRL, STOPPING);
+        source_extend(limit);
+        wait_source(held + 1, 400);
+        if (in_cycle[held] - in_cycle[held - 1] < 4) begin
+            fail($sformatf("%s taken %0d edges after the one before it, across a stop",
+                place(held), in_cycle[held] - in_cycle[held - 1]));
+        end
+    endtask
+
+    task automatic misframe_continuous(int position, bit keep_error = 1'b0);
+        flip_tlast[position] = 1'b1;
+        source_extend(position + 6);
+        wait_source(position + 1, 400);
+        expect_back_to_back(position);
+        expect_stopped(position, 2);
+        flip_tlast[position] = 1'b0;
+        if (!keep_error) begin
+            reg_write(ERROR, 1);
+        end
+    endtask
+
+    // A pass boundary or a stalled pipeline can leave the skid register
+    // without room, so up to two beats follow there.
+    task automatic misframe_anywhere(int position, bit keep_error = 1'b0);
+        int followers;
+        flip_tlast[position] = 1'b1;
+        source_extend(position + 6);
+        wait_source(position + 1, 400);
+        wait_core(100);
+        followers = source_position - position - 1;
+        $display("misframed %s: %0d beats followed", place(position), followers);
+        if (followers > 2) begin
+            fail($sformatf("%0d beats accepted after the misframed %s, at most 2 expected", followers, place(position)));
+        end
+        expect_stopped(position, followers);
+        flip_tlast[position] = 1'b0;
+        if (!keep_error) begin
+            reg_write(ERROR, 1);
+        end
+    endtask
+
+    // ==============================================================
+    // test=stop_on_error
+    // ==============================================================
+
+    task automatic check_stop_read_back();
+        logic [31:0] written [15] = '{32'h4, 32'h7, 32'h0, 32'h5, 32'h6, 32'h3, 32'h4, 32'h4,
+            32'hFFFF_FFFF, 32'hFFFF_FFFC, 32'hFFFF_FFFB, 32'h8, 32'hFFFF_FFF8, 32'h0000_000C, 32'h1};
+        foreach (written[i]) begin
+            reg_write(CTRL, written[i]);
+            expect_reg(CTRL, written[i] & 32'h7);
+        end
+        reg_write(CTRL, STOP_ON_ERROR);
+        check_map();
+        reg_write(ERROR, 1);
+        reg_write(STATUS, 32'hFFFF_FFFF);
+        check_map();
+        reg_write(CTRL, 0);
+        check_map();
+    endtask
+
+    // One trial of a sweep: the source waits between beats, the CTRL write
+    // starts WRITE_LEAD core cycles (two reg_clk cycles) after the clocks are
+    // aligned, and the misframed beat is offered delay edges after the
+    // alignment, with four beats behind it. late tells that the beat was
+    // offered after reg_ack had risen.
+    task automatic write_meets_error(int delay, logic [31:0] previous, logic [31:0] written, int flips,
+                                     output logic [31:0] after, output int followers, output int gap,
+                                     output int error_bit, output int beat_count, output bit late);
+        logic [31:0] value;
+        bit          done;
+        int          position;
+        int          ack_cycle;
+        int          taken_cycle;
+
+        reg_write(CTRL, previous);
+        position = source_position;
+        for (int i = 0; i < flips; i++) begin
+            flip_tlast[position + i] = 1'b1;
+        end
+        ctrl_known = 1'b0;
+        align_clocks();
+        fork
+            begin
+                wait_core(WRITE_LEAD);
+                reg_access(1'b1, CTRL, written, value, done);
+            end
+            begin
+                repeat (delay) @(posedge core_clk);
+                source_limit = position + 5;
+            end
+            begin
+                wait (reg_ack);
+                ack_cycle = cycle;
+            end
+            begin
+                wait (source_position > position);
+                taken_cycle = cycle;
+            end
+        join
+        if (!done) begin
+            fail("CTRL write of a sweep not acknowledged");
+        end
+        late = taken_cycle - 2 > ack_cycle;
+        wait_core(40);
+        reg_read(CTRL, after);
+        ctrl_known = 1'b1;
+        ctrl_value = after & 32'h7;
+        followers  = source_position - position - 1;
+        gap        = followers >= 3 && !discarding ? in_cycle[position + 3] - in_cycle[position] : -1;
+        reg_read(ERROR, value);
+        error_bit  = int'(value[0]);
+        reg_read(STATUS, value);
+        beat_count = int'(value[18:8]);
+        for (int i = 0; i < flips; i++) begin
+            flip_tlast[position + i] = 1'b0;
+        end
+        reg_write(ERROR, 1);
+        if (!discarding) begin
+            if (followers >= 2 && (in_cycle[position + 1] - in_cycle[position] != 1
+                    || in_cycle[position + 2] - in_cycle[position] != 2)) begin
+                fail($sformatf("offset %0d: the two beats after the misframed one not taken at the next two edges",
+                    delay));
+            end
+            reg_write(CTRL, previous);
+            wait_source(position + 5, 400);
+        end
+    endtask
+
+    function automatic int single_offset(int values [$], int value);
+        int found = -1;
+        foreach (values[i]) begin
+            if (values[i] == value) begin
+                if (found >= 0) return -1;
+                found = i;
+            end
+        end
+        return found;
+    endfunction
+
+    // A CTRL write of ENABLE alone against a clearing by STOP_ON_ERROR. Only
+    // the write performed at the edge of the clearing leaves CTRL at 0, which
+    // locates that edge for the later sweeps.
+    task automatic sweep_write_enable(output int meet);
+        logic [31:0] after;
+        int          outcome [$];
+        int          followers [$];
+        int          gaps [$];
+        int          follow, gap, error_bit, count;
+        bit          late;
+
+        for (int d = 0; d < STOP_SWEEP; d++) begin
+            write_meets_error(d, STOPPING, ENABLE, 1, after, follow, gap, error_bit, count, late);
+            outcome.push_back(int'(after));
+            followers.push_back(follow);
+            gaps.push_back(gap);
+            if (error_bit != 1) begin
+                fail($sformatf("offset %0d: ERROR bit 0 not set by the misframed beat", d));
+            end
+        end
+        $display("CTRL after a write of 0x1 against a clearing, by offset: %s", pattern(outcome));
+        $display("beats after the misframed one, by offset: %s", pattern(followers));
+        meet = single_offset(outcome, 0);
+        if (meet <= 0 || meet >= STOP_SWEEP - 2) begin
+            fail("no single offset inside the sweep at which the write meets the clearing (CTRL 0)");
+            meet = -1;
+            return;
+        end
+        $display("the write meets the clearing at offset %0d", meet);
+        foreach (outcome[d]) begin
+            if (d == meet) begin
+                if (followers[d] != 2) begin
+                    fail($sformatf("write at the clearing edge: %0d beats followed, expected 2", followers[d]));
+                end
+            end else begin
+                if (outcome[d] != ENABLE || followers[d] != 4) begin
+                    fail($sformatf("offset %0d: CTRL %0d and %0d beats followed, expected 1 and 4",
+                        d, outcome[d], followers[d]));
+                end
+                if (d < meet && gaps[d] < meet - d + 3) begin
+                    fail($sformatf("offset %0d: third beat taken %0d edges after the misframed one, before the write set ENABLE",
+                        d, gaps[d]));
+                end
+                if (d > meet && gaps[d] != 3) begin
+                    fail($sformatf("offset %0d: write of STOP_ON_ERROR 0 before the clearing edge, yet a stall of %0d edges",
+                        d, gaps[d]));
+                end
+            end
+        end
+    endtask
+
+    // STOP_ON_ERROR written 1 against errors at two consecutive edges: the
+    // write at the first error's edge does not stop it but stops the second.
+    task automatic sweep_write_stop(int meet);
+        logic [31:0] after;
+        int          outcome [$];
+        int          followers [$];
+        int          follow, gap, error_bit, count;
+        bit          late;
+        int          expected_ctrl, expected_followers;
+
+        for (int d = 0; d < STOP_SWEEP; d++) begin
+            write_meets_error(d, ENABLE, STOPPING, 2, after, follow, gap, error_bit, count, late);
+            outcome.push_back(int'(after));
+            followers.push_back(follow);
+            if (error_bit != 1) begin
+                fail($sformatf("offset %0d: ERROR bit 0 not set by the misframed beats", d));
+            end
+            if (follow == 4 && gap != 3) begin
+                fail($sformatf("offset %0d: beats stalled for %0d edges with no clearing", d, gap));
+            end
+        end
+        $display("CTRL after a write of 0x5 against errors at two edges, by offset: %s", pattern(outcome));
+        $display("beats after the first misframed one, by offset: %s", pattern(followers));
+        if (meet < 0) begin
+            fail("sweep of STOP_ON_ERROR written at the error edge not judged, the meeting edge is unknown");
+            return;
+        end
+        foreach (outcome[d]) begin
+            expected_ctrl      = d < meet ? STOPPING : STOP_ON_ERROR;
+            expected_followers = d < meet ? 4 : d == meet ? 3 : 2;
+            if (outcome[d] != expected_ctrl || followers[d] != expected_followers) begin
+                fail($sformatf("offset %0d (meeting at %0d): CTRL %0d and %0d beats followed, expected %0d and %0d",
+                    d, meet, outcome[d], followers[d], expected_ctrl, expected_followers));
+            end
+        end
+    endtask
+
+    // DISCARD written 1 and ENABLE 1 against the clearing, each trial in the
+    // grid pass of a new frame that the write abandons.
+    task automatic sweep_write_discard(int meet);
+        logic [31:0] after;
+        int          outcome [$];
+        int          errors_seen [$];
+        int          follow, gap, error_bit, count;
+        bit          late;
+        int          first_late = -1;
+
+        discarding = 1'b1;
+        for (int d = 0; d < DISCARD_SWEEP; d++) begin
+            reg_write(CTRL, 0);
+            expected_frames.delete();
+            expected_index = 0;
+            reg_write(CTRL, STOPPING);
+            source_start(UNIFORM, 20);
+            wait_source(20, 2000);
+            write_meets_error(d, STOPPING, ENABLE | DISCARD, 1, after, follow, gap, error_bit, count, late);
+            outcome.push_back(int'(after));
+            errors_seen.push_back(error_bit);
+            if (late && first_late < 0) begin
+                first_late = d;
+            end
+            if (follow != 4) begin
+                fail($sformatf("offset %0d: %0d beats accepted after the misframed one with DISCARD written, expected 4",
+                    d, follow));
+            end
+            if (count != 0) begin
+                fail($sformatf("offset %0d: STATUS beat %0d with DISCARD written, expected 0", d, count));
+            end
+        end
+        $display("CTRL after a write of 0x3 against a clearing, by offset: %s", pattern(outcome));
+        $display("ERROR after a write of 0x3 against a misframed beat, by offset: %s", pattern(errors_seen));
+        $display("misframed beat offered after reg_ack from offset %0d", first_late);
+        if (meet < 0) begin
+            fail("sweep of DISCARD written at the clearing edge not judged, the meeting edge is unknown");
+            return;
+        end
+        foreach (outcome[d]) begin
+            if (outcome[d] != (d == meet ? DISCARD : ENABLE | DISCARD)) begin
+                fail($sformatf("offset %0d (meeting at %0d): CTRL %0d after a write of 0x3", d, meet, outcome[d]));
+            end
+            // A beat taken during the write may be processed, and so checked,
+            // or dropped. Only one offered after reg_ack must go unchecked.
+            if (d <= meet && errors_seen[d] != 1) begin
+                fail($sformatf("offset %0d (meeting at %0d): misframed beat taken before DISCARD, yet ERROR 0", d, meet));
+            end
+            if (first_late >= 0 && d >= first_late && errors_seen[d] != 0) begin
+                fail($sformatf("offset %0d: misframed beat offered after reg_ack of the DISCARD write set ERROR", d));
+            end
+        end
+        if (first_late < 0 || !falls_once(errors_seen, 1)) begin
+            fail("ERROR over the offsets does not go once from set to clear, up to beats offered after reg_ack");
+        end
+        reg_write(CTRL, 0);
+        source_stop();
+        expected_frames.delete();
+        expected_index = 0;
+    endtask
+
+    task automatic test_stop_on_error();
+        int meet;
+
+        load_frame(UNIFORM);
+        power_on();
+        expect_reset_values();
+        check_stop_read_back();
+
+        // STOP_ON_ERROR at 0: the misframed beat leaves ENABLE set
+        reg_write(CTRL, ENABLE);
+        flip_tlast[60] = 1'b1;
+        source_start(UNIFORM, 100);
+        wait_source(100, 2000);
+        wait_core(20);
+        expect_back_to_back(62);
+        expect_back_to_back(64);
+        expect_reg(CTRL, ENABLE);
+        expect_reg(ERROR, 1);
+        expect_status(1, 0, 100, 0);
+        flip_tlast[60] = 1'b0;
+        reg_write(ERROR, 1);
+
+        // early tlast in G with beats behind it: two follow
+        reg_write(CTRL, STOPPING);
+        misframe_continuous(200, 1'b1);
+
+        // a second stop with ERROR already 1
+        resume(300);
+        wait_source(300, 2000);
+        expect_reg(ERROR, 1);
+        misframe_continuous(320);
+
+        // one beat behind the misframed one, then a gap
+        resume(400);
+        wait_source(400, 2000);
+        flip_tlast[410] = 1'b1;
+        source_extend(412);
+        wait_source(411, 400);
+        expect_back_to_back(410);
+        wait_core(60);
+        source_extend(420);
+        expect_stopped(410, 1);
+        flip_tlast[410] = 1'b0;
+        reg_write(ERROR, 1);
+
+        // a gap at the first edge after the misframed beat: none follow
+        resume(450);
+        wait_source(450, 2000);
+        flip_tlast[460] = 1'b1;
+        source_extend(461);
+        wait (source_position == 461);
+        @(posedge core_clk);
+        expect_back_to_back(460);
+        source_limit = 470;
+        expect_stopped(460, 0);
+        flip_tlast[460] = 1'b0;
+        reg_write(ERROR, 1);
+
+        // missing tlast at the end of G
+        resume(GRID_BEATS - 20);
+        wait_source(GRID_BEATS - 20, 2000);
+        misframe_anywhere(GRID_BEATS - 1);
+
+        // in S0: two misframed beats in a row, then a tlast early
+        resume(GRID_BEATS + 400);
+        wait_source(GRID_BEATS + 400, 4000);
+        flip_tlast[GRID_BEATS + 500] = 1'b1;
+        flip_tlast[GRID_BEATS + 501] = 1'b1;
+        source_extend(GRID_BEATS + 520);
+        wait_source(GRID_BEATS + 501, 400);
+        expect_back_to_back(GRID_BEATS + 500);
+        expect_stopped(GRID_BEATS + 500, 2);
+        flip_tlast[GRID_BEATS + 500] = 1'b0;
+        flip_tlast[GRID_BEATS + 501] = 1'b0;
+        reg_write(ERROR, 1);
+        resume(GRID_BEATS + 900);
+        wait_source(GRID_BEATS + 900, 4000);
+        misframe_continuous(GRID_BEATS + 1000);
+
+        // early tlast and missing tlast at the end of S0
+        resume(GRID_BEATS + STEP_BEATS - 40);
+        wait_source(GRID_BEATS + STEP_BEATS - 40, 4000);
+        flip_tlast[GRID_BEATS + STEP_BEATS - 1] = 1'b1;
+        misframe_anywhere(GRID_BEATS + STEP_BEATS - 2);
+        flip_tlast[GRID_BEATS + STEP_BEATS - 1] = 1'b0;
+        resume(GRID_BEATS + STEP_BEATS + 200);
+        wait_source(GRID_BEATS + STEP_BEATS + 200, 4000);
+        wait_drained();
+
+        // CTRL writes that meet the clearing, in S1
+        sweep_write_enable(meet);
+        sweep_write_stop(meet);
+
+        // rest of the frame as counted
+        reg_write(CTRL, STOPPING);
+        source_extend(FRAME_IN);
+        wait_frames(1, 40000);
+        expect_reg(ERROR, 0);
+        expect_reg(CTRL, STOPPING);
+        expect_idle(1);
+
+        sweep_write_discard(meet);
+        wait_core(200);
+        expect_reg(ERROR, 0);
+        expect_status(0, 0, 0, 0);
+    endtask
+
+    // ==============================================================
+    // test=stop_recovery
+    // ==============================================================
+
+    task automatic test_stop_recovery();
+        int stopped;
+
+        load_frame(UNIFORM);
+        load_frame(RANDOM);
+        power_on();
+        reg_write(CTRL, STOPPING);
+        expect_reg(CTRL, STOPPING);
+
+        // a stopped frame resumed twice by writes of ENABLE
+        source_start(UNIFORM, GRID_BEATS + 2 * STEP_BEATS + 690);
+        wait_source(GRID_BEATS + 2 * STEP_BEATS + 690, 40000);
+        misframe_continuous(GRID_BEATS + 2 * STEP_BEATS + 700, 1'b1);
+        if (expected_index != source_position - GRID_BEATS) begin
+            fail($sformatf("%0d egress beats of a stopped frame, expected %0d", expected_index,
+                source_position - GRID_BEATS));
+        end
+        resume(GRID_BEATS + 5 * STEP_BEATS + 290);
+        expect_reg(CTRL, STOPPING);
+        expect_reg(ERROR, 1);
+        wait_source(GRID_BEATS + 5 * STEP_BEATS + 290, 40000);
+        misframe_continuous(GRID_BEATS + 5 * STEP_BEATS + 300, 1'b1);
+        resume(FRAME_IN);
+        wait_frames(1, 40000);
+        expect_reg(FRAMES, 1);
+        expect_reg(ERROR, 1);
+        reg_write(ERROR, 1);
+        expect_idle(1);
+
+        // a stopped frame abandoned: DISCARD with STOP_ON_ERROR kept, ERROR
+        // cleared, then ENABLE with STOP_ON_ERROR kept
+        source_start(RANDOM, GRID_BEATS + STEP_BEATS + 990);
+        wait_source(GRID_BEATS + STEP_BEATS + 990, 40000);
+        misframe_anywhere(GRID_BEATS + STEP_BEATS + 1000, 1'b1);
+        stopped = source_position;
+        if (expected_index != stopped - GRID_BEATS) begin
+            fail($sformatf("%0d egress beats of a stopped frame, expected %0d", expected_index, stopped - GRID_BEATS));
+        end
+        discarding = 1'b1;
+        reg_write(CTRL, DROPPING);
+        expected_frames.delete();
+        expected_index = 0;
+        expect_reg(CTRL, DROPPING);
+        source_extend(FRAME_IN);
+        wait_source(FRAME_IN, 30000);
+        wait_core(40);
+        expect_status(0, 0, 0, 0);
+        expect_reg(ERROR, 1);
+        reg_write(ERROR, 1);
+        expect_reg(ERROR, 0);
+        discarding = 1'b0;
+        reg_write(CTRL, STOPPING);
+        expect_reg(CTRL, STOPPING);
+        expect_reg(ERROR, 0);
+
+        // the next frame starts at grid beat 0 and still stops
+        source_start(UNIFORM, GRID_BEATS + 190);
+        wait_source(GRID_BEATS + 190, 4000);
+        misframe_continuous(GRID_BEATS + 200);
+        resume(FRAME_IN);
+        wait_frames(2, 40000);
+        expect_idle(2);
+
+        // DISCARD with STOP_ON_ERROR: misframed beats leave ERROR and ENABLE alone
+        source_start(UNIFORM, 300);
+        wait_source(300, 4000);
+        discarding = 1'b1;
+        reg_write(CTRL, ENABLE | DISCARD | STOP_ON_ERROR);
+        expected_frames.delete();
+        expected_index = 0;
+        flip_tlast[350] = 1'b1;
+        flip_tlast[351] = 1'b1;
+        flip_tlast[GRID_BEATS - 1] = 1'b1;
+        source_extend(GRID_BEATS + 100);
+        wait_source(GRID_BEATS + 100, 4000);
+        wait_core(40);
+        expect_reg(CTRL, ENABLE | DISCARD | STOP_ON_ERROR);
+        expect_reg(ERROR, 0);
+        expect_status(0, 0, 0, 0);
+        source_stop();
+        clear_flips();
+        reg_write(CTRL, 0);
+        discarding = 1'b0;
+        expect_reg(FRAMES, 2);
+    endtask
+
+    // ==============================================================
+    // test=stop_resets
+    // ==============================================================
+
+    // A register-port reset in each cycle of a CTRL write of ENABLE made
+    // after a clearing, and the write repeated in the first cycle after it
+    task automatic sweep_reg_reset_after_clearing();
+        logic [31:0] value;
+        bit          done;
+        bit          repeated;
+        int          held;
+        int          completed [$];
+
+        for (int d = 0; d < REG_SWEEP; d++) begin
+            misframe_continuous(source_position + 10, 1'b1);
+            held = source_position;
+            ctrl_known = 1'b0;
+            align_clocks();
+            fork
+                reg_access(1'b1, CTRL, STOPPING, value, done);
+                begin
+                    wait (reg_pending);
+                    repeat (d) @(posedge reg_clk);
+                    reg_reset();
+                    reg_access_now(1'b1, CTRL, STOPPING, value, repeated);
+                end
+            join
+            ctrl_known = 1'b1;
+            ctrl_value = STOPPING;
+            completed.push_back(int'(done));
+            if (!repeated) begin
+                fail("CTRL write in the first cycle after a register-port reset abandoned");
+            end
+            source_extend(held + 3);
+            wait_source(held + 1, 400);
+            expect_reg(CTRL, STOPPING);
+            expect_reg(ERROR, 1);
+            wait_source(held + 3, 400);
+            reg_write(ERROR, 1);
+        end
+        $display("write after a clearing completed before the register-port reset, by offset: %s",
+            pattern(completed));
+        if (!falls_once(completed, 0)) begin
+            fail("writes do not go once from abandoned to completed over the offsets");
+        end
+    endtask
+
+    // The clearing falls inside the register-port reset, between the
+    // original write and its repeat. The misframed beat is offered 24 core
+    // cycles in, once the core has performed or dropped the original access,
+    // so the reset is held four cycles past its minimum to cover the stop.
+    task automatic clearing_during_reg_reset(int offset);
+        logic [31:0] value;
+        bit          done;
+        bit          repeated;
+        int          position = source_position + 3;
+
+        flip_tlast[position] = 1'b1;
+        ctrl_known = 1'b0;
+        fork
+            reg_access(1'b1, CTRL, STOPPING, value, done);
+            begin
+                wait (reg_pending);
+                wait_reg(offset);
+                fork
+                    reg_reset(REG_RESET_CYCLES + 4);
+                    begin
+                        wait_core(24);
+                        ctrl_known = 1'b1;
+                        ctrl_value = STOPPING;
+                        source_extend(position + 6);
+                    end
+                join
+                if (source_position != position + 3) begin
+                    fail($sformatf("%0d beats accepted after a misframed beat during a register-port reset, expected 2",
+                        source_position - position - 1));
+                end
+                ctrl_known = 1'b0;
+                reg_access_now(1'b1, CTRL, STOPPING, value, repeated);
+            end
+        join
+        ctrl_known = 1'b1;
+        ctrl_value = STOPPING;
+        if (!repeated) begin
+            fail("CTRL write in the first cycle after a register-port reset abandoned");
+        end
+        wait_source(position + 6, 400);
+        expect_reg(CTRL, STOPPING);
+        expect_reg(ERROR, 1);
+        flip_tlast[position] = 1'b0;
+    endtask
+
+    // A clearing write to ERROR cut by a register-port reset, a new framing
+    // error, and the write repeated
+    task automatic error_clear_repeated(int offset);
+        logic [31:0] value;
+        bit          done;
+        bit          repeated;
+        int          position = source_position + 3;
+
+        flip_tlast[position] = 1'b1;
+        fork
+            reg_access(1'b1, ERROR, 1, value, done);
+            begin
+                wait (reg_pending);
+                wait_reg(offset);
+                fork
+                    reg_reset(REG_RESET_CYCLES + 4);
+                    begin
+                        wait_core(24);
+                        source_extend(position + 6);
+                    end
+                join
+                if (source_position != position + 3) begin
+                    fail($sformatf("%0d beats accepted after a misframed beat during a register-port reset, expected 2",
+                        source_position - position - 1));
+                end
+                reg_access_now(1'b1, ERROR, 1, value, repeated);
+            end
+        join
+        if (!repeated) begin
+            fail("ERROR write in the first cycle after a register-port reset abandoned");
+        end
+        expect_reg(ERROR, 0);
+        expect_reg(CTRL, STOP_ON_ERROR);
+        expect_status(1, pass_of(position + 3), beat_of(position + 3), 0);
+        flip_tlast[position] = 1'b0;
+        resume(position + 6);
+    endtask
+
+    task automatic test_stop_resets();
+        logic [31:0] value;
+        bit          done;
+        int          position;
+
+        load_frame(UNIFORM);
+        load_frame(RANDOM);
+        power_on();
+        reg_write(CTRL, STOPPING);
+
+        // repeated CTRL writes after a clearing
+        source_start(UNIFORM, GRID_BEATS + 100);
+        wait_source(GRID_BEATS + 100, 4000);
+        sweep_reg_reset_after_clearing();
+        for (int t = 0; t < 4; t++) begin
+            clearing_during_reg_reset(2 * t);
+            reg_write(ERROR, 1);
+        end
+        for (int t = 0; t < 2; t++) begin
+            error_clear_repeated(3 * t);
+        end
+        expect_reg(ERROR, 0);
+
+        // register-port reset alone in mid-traffic, then a read in the first cycle
+        sink_percent = 70;
+        source_gap   = 10;
+        source_extend(GRID_BEATS + STEP_BEATS + 600);
+        wait_source(GRID_BEATS + STEP_BEATS + 300, 20000);
+        wait_in_flight();
+        fork
+            begin
+                reg_access(1'b0, STATUS, 0, value, done);
+            end
+            begin
+                wait (reg_pending);
+                wait_reg(between(0, 12));
+                reg_reset_then_read(REG_RESET_CYCLES, CTRL, value);
+                if (value !== STOPPING) begin
+                    fail($sformatf("CTRL reads %h in the first access after a register-port reset, expected %h",
+                        value, STOPPING));
+                end
+            end
+        join
+        wait_source(GRID_BEATS + STEP_BEATS + 600, 20000);
+        source_gap = 0;
+        misframe_anywhere(GRID_BEATS + STEP_BEATS + 620, 1'b1);
+        sink_percent = 100;
+
+        // register-port reset while stopped
+        position = source_position;
+        reg_reset_then_read(REG_RESET_CYCLES, CTRL, value);
+        if (value !== STOP_ON_ERROR) begin
+            fail($sformatf("CTRL reads %h after a register-port reset of a stopped ingress, expected %h",
+                value, STOP_ON_ERROR));
+        end
+        wait_core(100);
+        if (source_position != position) begin
+            fail("beat accepted across a register-port reset of a stopped ingress");
+        end
+        expect_reg(ERROR, 1);
+        reg_write(ERROR, 1);
+        resume(GRID_BEATS + 2 * STEP_BEATS + 100);
+        wait_source(GRID_BEATS + 2 * STEP_BEATS + 100, 20000);
+
+        // core reset alone in mid-traffic, then a read in the first cycle
+        sink_percent = 60;
+        source_gap   = 10;
+        source_extend(FRAME_IN);
+        wait_egress(out_total + between(100, 1000), 40000);
+        wait_in_flight();
+        $display("core reset at egress beat %0d, ingress beat %0d", expected_index, source_position);
+        fork
+            core_reset();
+            begin
+                wait (core_window);
+                sink_percent = 100;
+            end
+        join
+        source_gap = 0;
+        reg_read(CTRL, value);
+        if (value !== 0) begin
+            fail($sformatf("CTRL reads %h in the first access after a core reset", value));
+        end
+        position = source_position;
+        expect_reset_values();
+        wait_core(100);
+        if (source_position != position || !s_axis_tvalid) begin
+            fail("held beat taken after a core reset with STOP_ON_ERROR set before it");
+        end
+
+        // recovery with STOP_ON_ERROR kept, then a stop in the new frame
+        discarding = 1'b1;
+        reg_write(CTRL, DROPPING);
+        wait_source(FRAME_IN, 30000);
+        wait_core(40);
+        reg_write(ERROR, 1);
+        discarding = 1'b0;
+        reg_write(CTRL, STOPPING);
+        source_start(RANDOM, 250);
+        wait_source(250, 4000);
+        misframe_continuous(260);
+
+        // core reset while stopped, a write in the first cycle after it
+        core_reset();
+        discarding = 1'b1;
+        reg_write(CTRL, DROPPING);
+        expect_reg(CTRL, DROPPING);
+        expect_reg(ERROR, 0);
+        expect_status(0, 0, 0, 0);
+        source_extend(FRAME_IN);
+        wait_source(FRAME_IN, 30000);
+        wait_core(40);
+        reg_write(ERROR, 1);
+        discarding = 1'b0;
+        reg_write(CTRL, STOPPING);
+        run_frame(UNIFORM);
+        expect_idle(1);
+    endtask
+
+    // ==============================================================
     // Run
     // ==============================================================
 
@@ -2120,6 +2937,9 @@
             "reset_both":   test_reset_both();
             "idle":         test_idle();
             "stale":        test_stale();
+            "stop_on_error": test_stop_on_error();
+            "stop_recovery": test_stop_recovery();
+            "stop_resets":   test_stop_resets();
             default:        give_up({"unknown test ", test_name});
         endcase
         $display("bank reads: %0d patches read, %0d steps counted exactly", patches_read, steps_checked);
