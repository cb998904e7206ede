// Feature ingest against a reference model of the stream rules, with
// random engine, ring, slot, frame and centre responses
`timescale 1ns/1ps
module ingest_tb;

    logic clk = 1'b0;
    always #0.4445 clk = ~clk;

    logic reset;
    logic reset_port;
    logic feat_valid;
    wire feat_ready;
    logic [127:0] feat_data;
    logic [15:0] feat_hdr;
    wire row_we;
    wire row_buffer;
    wire [6:0] row_addr;
    wire [127:0] row_wdata;
    wire row_push;
    wire [1:0] row_level;
    wire row_frame;
    wire [7:0] row_number;
    wire [7:0] row_beats;
    wire [5:0] row_rows;
    wire [7:0] row_cx;
    wire [1:0] row_cy;
    wire row_sof;
    logic row_done;
    wire ring_wr_req;
    wire [2:0] ring_wr_macro;
    wire [7:0] ring_wr_addr;
    wire [255:0] ring_wr_data;
    wire ring_wr_ack;
    wire [1:0] slot_level;
    wire slot_frame;
    wire [7:0] slot_row;
    logic slot_ok;
    wire slot_open;
    wire slot_close;
    wire [7:0] slot_beats;
    wire frame_start;
    logic frame_ok;
    logic missing_row;
    wire [3:0] status_err;
    wire center_start;
    wire [5:0] center_row;
    wire [15:0] gain_x;
    wire [15:0] gain_y;
    wire [15:0] gain_roll;
    logic center_done;
    logic [7:0] center_cx;
    logic [1:0] center_cy;

    ofe_ingest dut (.*);

    // Beats and expected events
    typedef struct packed {
        logic [15:0] header;
        logic [127:0] data;
    } beat_t;

    typedef struct packed {
        logic buffer;
        logic [6:0] address;
        logic [127:0] data;
    } write_t;

    typedef struct packed {
        logic [1:0] level;
        logic frame;
        logic [7:0] number;
        logic [7:0] beats;
        logic [5:0] rows;
        logic [7:0] cx;
        logic [1:0] cy;
        logic sof;
    } push_t;

    typedef struct packed {
        logic [2:0] macro;
        logic [7:0] address;
        logic [255:0] data;
    } ring_t;

    typedef struct packed {
        logic [1:0] level;
        logic frame;
        logic [7:0] row;
    } slot_t;

    // Events of each kind expected before a frame start
    typedef struct packed {
        logic frame;
        int pushes;
        int opens;
        int closes;
    } frame_t;

    typedef struct packed {
        logic [5:0] row;
        logic [15:0] gain_x;
        logic [15:0] gain_y;
        logic [15:0] gain_roll;
        int beat;
    } start_t;

    beat_t stream[$];
    write_t expected_writes[$];
    push_t expected_pushes[$];
    ring_t expected_ring[$];
    slot_t expected_opens[$];
    logic [7:0] expected_closes[$];
    start_t expected_starts[$];
    frame_t expected_frames[$];
    int model_pushes = 0;
    int model_opens = 0;
    int model_closes = 0;

    int errors = 0;
    int cycle = 0;
    int beats_sent = 0;
    int take_cycle[int];
    int pushes_seen = 0;
    int ring_seen = 0;
    int starts_seen = 0;
    int closes_seen = 0;
    int opens_seen = 0;
    int frames_seen = 0;
    int frames_held = 0;
    int ready_low_full = 0;

    task automatic fail(input string what);
        if (errors < 20) $display("ERROR at cycle %0d: %s", cycle, what);
        errors++;
    endtask

    // Reference model of the stream rules
    logic model_synced = 1'b0;
    logic [15:0] shadow_gain[3] = '{16'd0, 16'd0, 16'd0};
    logic [5:0] shadow_rows = 6'd48;
    logic [15:0] frame_gain[3] = '{16'd0, 16'd0, 16'd0};
    logic [5:0] frame_rows = 6'd48;
    logic model_frame = 1'b0;
    logic model_sof = 1'b0;
    logic [3:0] model_status = 4'd0;
    logic model_open = 1'b0;
    logic [1:0] open_type;
    logic [1:0] open_level;
    logic [7:0] open_row;
    int open_count;
    push_t open_push;
    logic model_buffer = 1'b0;
    logic [127:0] model_low;
    logic [2:0] model_cy_sum;

    function automatic int half_width(input logic [1:0] level);
        return 128 >> level;
    endfunction

    function automatic int height(input logic [1:0] level);
        return int'(frame_rows) << (2 - level);
    endfunction

    // The centre stub answers with values made from the start's operands
    function automatic logic [7:0] stub_cx(input logic [5:0] row, input logic [15:0] gx, input logic [15:0] gr);
        return 8'(row * 7) ^ gx[7:0] ^ gr[15:8];
    endfunction

    function automatic logic [1:0] stub_cy(input logic [15:0] gy);
        return gy[1:0] ^ gy[9:8];
    endfunction

    function automatic ring_t ring_word(input logic [1:0] level, input logic [7:0] row, input int word, input logic [255:0] data);
        ring_t item;
        int first;
        int per_bank;
        first = (level == 0) ? 0 : ((level == 1) ? 132 : 198);
        per_bank = (level == 0) ? 22 : ((level == 1) ? 11 : 6);
        item.macro = 3'((row % 2) * 3 + word % 3);
        item.address = 8'(first + ((row >> 1) % 6) * per_bank + word / 3);
        item.data = data;
        return item;
    endfunction

    task automatic model_end_row();
        if (open_type == 2'd0) begin
            open_push.beats = 8'(open_count);
            expected_pushes.push_back(open_push);
            model_pushes++;
            model_buffer = ~model_buffer;
        end else begin
            if (open_count % 2 == 1) begin
                expected_ring.push_back(ring_word(open_level, open_row, open_count / 2, {128'd0, model_low}));
            end
            expected_closes.push_back(8'(open_count));
            model_closes++;
        end
        model_open = 1'b0;
    endtask

    task automatic model_end_open();
        if (model_open) begin
            model_status[1] = 1'b1;
            model_end_row();
        end
    endtask

    task automatic model_beat(input beat_t beat, input int index);
        logic [1:0] kind;
        logic [1:0] level;
        logic last;
        logic [7:0] row;
        logic [15:0] value;
        logic bad;
        kind = beat.header[15:14];
        level = beat.header[13:12];
        last = beat.header[11];
        row = beat.header[7:0];
        value = beat.data[15:0];

        bad = (beat.header[10:8] != 3'd0);
        if (kind <= 2'd1) begin
            bad = bad || level == 2'd3 || int'(row) >= height(level);
        end
        if (kind == 2'd2) begin
            bad = bad || !(row <= 8'd2 || row == 8'hff || (row == 8'd3 && value >= 16'd1 && value <= 16'd48));
        end
        if (bad) begin
            model_status[0] = 1'b1;
            return;
        end

        case (kind)
            2'd2: begin
                model_end_open();
                if (row <= 8'd2) shadow_gain[row] = value;
                if (row == 8'd3) shadow_rows = value[5:0];
                if (row == 8'hff) model_status = model_status & ~value[3:0];
            end
            2'd3: begin
                model_end_open();
                frame_gain = shadow_gain;
                frame_rows = shadow_rows;
                model_frame = ~model_frame;
                model_synced = 1'b1;
                model_sof = 1'b1;
                expected_frames.push_back({model_frame, model_pushes, model_opens, model_closes});
            end
            default: begin
                if (!model_synced) begin
                    model_status[3] = 1'b1;
                    return;
                end
                if (!(model_open && kind == open_type && level == open_level && row == open_row)) begin
                    model_end_open();
                    model_open = 1'b1;
                    open_type = kind;
                    open_level = level;
                    open_row = row;
                    open_count = 0;
                    if (kind == 2'd0) begin
                        open_push.level = level;
                        open_push.frame = model_frame;
                        open_push.number = row;
                        open_push.rows = frame_rows;
                        open_push.sof = model_sof;
                        open_push.cx = 8'd0;
                        open_push.cy = 2'd0;
                        model_sof = 1'b0;
                        if (level == 2'd2) begin
                            start_t start;
                            start.row = row[5:0];
                            start.gain_x = frame_gain[0];
                            start.gain_y = frame_gain[1];
                            start.gain_roll = frame_gain[2];
                            start.beat = index;
                            expected_starts.push_back(start);
                            open_push.cx = stub_cx(row[5:0], frame_gain[0], frame_gain[2]);
                            open_push.cy = stub_cy(frame_gain[1]);
                        end
                    end else begin
                        expected_opens.push_back({level, model_frame, row});
                        model_opens++;
                    end
                end
                if (kind == 2'd0) begin
                    expected_writes.push_back({model_buffer, 7'(open_count), beat.data});
                end else if (open_count % 2 == 0) begin
                    model_low = beat.data;
                end else begin
                    expected_ring.push_back(ring_word(level, row, open_count / 2, {beat.data, model_low}));
                end
                open_count++;
                if (last || open_count == half_width(level)) begin
                    if (open_count < half_width(level)) model_status[1] = 1'b1;
                    model_end_row();
                end
            end
        endcase
    endtask

    // Stream building
    function automatic logic [127:0] random_data();
        return {$urandom(), $urandom(), $urandom(), $urandom()};
    endfunction

    function automatic logic [15:0] header(input int kind, input int level, input int last, input int row);
        return {2'(kind), 2'(level), 1'(last), 3'd0, 8'(row)};
    endfunction

    task automatic add_beat(input logic [15:0] head, input logic [127:0] data);
        beat_t beat;
        beat.header = head;
        beat.data = data;
        stream.push_back(beat);
    endtask

    task automatic add_config(input int address, input int value);
        add_beat(header(2, 0, 0, address), {$urandom(), $urandom(), $urandom(), 16'($urandom()), 16'(value)});
    endtask

    task automatic add_frame_start();
        add_beat(header(3, $urandom() % 4, $urandom() % 2, $urandom() % 256), random_data());
    endtask

    // A row of the given beats; the last flag goes on the final beat when
    // mark_last is set
    task automatic add_row(input int kind, input int level, input int row, input int beats, input int mark_last);
        for (int n = 0; n < beats; n++) begin
            add_beat(header(kind, level, (mark_last != 0) && (n == beats - 1), row), random_data());
        end
    endtask

    task automatic add_full_row(input int kind, input int level, input int row);
        add_row(kind, level, row, 128 >> level, $urandom() % 2);
    endtask

    // One frame in the source's order
    task automatic add_frame(input int rows);
        for (int level = 2; level >= 0; level--) begin
            for (int r = 0; r < 5 && r < (rows << (2 - level)); r++) begin
                add_full_row(1, level, r);
            end
        end
        for (int k = 0; k < rows; k++) begin
            if (k + 5 < rows) add_full_row(1, 2, k + 5);
            add_full_row(0, 2, k);
            for (int half = 0; half < 2; half++) begin
                if (2 * k + half + 5 < 2 * rows) add_full_row(1, 1, 2 * k + half + 5);
                add_full_row(0, 1, 2 * k + half);
                for (int quarter = 0; quarter < 2; quarter++) begin
                    int y;
                    y = 4 * k + 2 * half + quarter;
                    if (y + 5 < 4 * rows) add_full_row(1, 0, y + 5);
                    add_full_row(0, 0, y);
                end
            end
        end
    endtask

    // Source
    int gap_percent = 20;

    initial begin
        feat_valid = 1'b0;
        feat_hdr = '0;
        feat_data = '0;
        @(negedge reset_port);
        forever begin
            @(negedge clk);
            if (stream.size() == 0 || ($urandom() % 100) < gap_percent) begin
                feat_valid = 1'b0;
                feat_hdr = 16'hxxxx;
                feat_data = {128{1'bx}};
            end else begin
                feat_valid = 1'b1;
                feat_hdr = stream[0].header;
                feat_data = stream[0].data;
                @(posedge clk);
                while (!feat_ready) @(posedge clk);
                take_cycle[beats_sent] = cycle;
                model_beat(stream.pop_front(), beats_sent);
                beats_sent++;
            end
        end
    end

    // Engine: frees buffers in push order after a random time
    int engine_delay_max = 40;
    int pushed_cycles[$];
    int push_count = 0;
    int done_count = 0;

    initial begin
        row_done = 1'b0;
        forever begin
            @(negedge clk);
            row_done = 1'b0;
            if (pushed_cycles.size() != 0 && cycle >= pushed_cycles[0]) begin
                void'(pushed_cycles.pop_front());
                row_done = 1'b1;
            end
        end
    end

    // Ring grant and slot answers, registered as the ring would
    // slot_ok in a cycle answers answer_query, the query of the cycle before
    logic grant_q;
    logic [10:0] answer_query;
    int ok_percent = 70;

    assign ring_wr_ack = ring_wr_req & grant_q;

    always @(posedge clk) begin
        grant_q <= ($urandom() % 100) < 60;
        slot_ok <= ($urandom() % 100) < ok_percent;
        answer_query <= {slot_level, slot_frame, slot_row};
    end

    // Frame answer as the ring forms it: low while a row the engine owns,
    // or one pushed in this cycle, carries the bit of the frame after the
    // next edge's, and low at random besides
    logic [1:0] engine_owned = 2'b00;
    logic [1:0] owned_frame;
    logic ring_frame = 1'b0;
    logic next_frame;
    logic clash;
    int frame_ok_percent = 100;

    assign next_frame = ~(ring_frame ^ frame_start);
    assign clash = (row_push && row_frame == next_frame) || (engine_owned[0] && owned_frame[0] == next_frame) || (engine_owned[1] && owned_frame[1] == next_frame);

    always @(posedge clk) begin
        if (reset) begin
            frame_ok <= 1'b0;
        end else begin
            frame_ok <= !clash && ($urandom() % 100) < frame_ok_percent;
        end
    end

    // Centre stub
    int center_wait[$];
    start_t center_pending[$];

    initial begin
        center_done = 1'b0;
        center_cx = '0;
        center_cy = '0;
        forever begin
            @(negedge clk);
            center_done = 1'b0;
            if (center_wait.size() != 0 && cycle >= center_wait[0]) begin
                start_t start;
                void'(center_wait.pop_front());
                start = center_pending.pop_front();
                center_done = 1'b1;
                center_cx = stub_cx(start.row, start.gain_x, start.gain_roll);
                center_cy = stub_cy(start.gain_y);
            end
        end
    end

    // Monitors
    logic ring_held = 1'b0;
    logic [266:0] ring_request_q;
    logic slot_ok_before = 1'b0;
    logic [10:0] answer_before;
    logic center_busy = 1'b0;

    // Outputs are judged only once the reset has acted
    logic armed = 1'b0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    always @(posedge clk) if (armed) begin
        if (row_we) begin
            if (expected_writes.size() == 0) begin
                fail("unexpected row buffer write");
            end else begin
                write_t want;
                want = expected_writes.pop_front();
                if ({row_buffer, row_addr, row_wdata} !== want) fail($sformatf("row write buffer %0d address %0d, want buffer %0d address %0d", row_buffer, row_addr, want.buffer, want.address));
            end
            if (engine_owned[row_buffer]) fail("write into a buffer the engine owns");
        end

        if (row_push) begin
            pushes_seen++;
            if (expected_pushes.size() == 0) begin
                fail("unexpected push");
            end else begin
                push_t want;
                want = expected_pushes.pop_front();
                if ({row_level, row_frame, row_number, row_beats, row_rows, row_cx, row_cy, row_sof} !== want) begin
                    fail($sformatf("push level %0d frame %0d row %0d beats %0d rows %0d cx %0d cy %0d sof %0d, want %0d %0d %0d %0d %0d %0d %0d %0d",
                        row_level, row_frame, row_number, row_beats, row_rows, row_cx, row_cy, row_sof,
                        want.level, want.frame, want.number, want.beats, want.rows, want.cx, want.cy, want.sof));
                end
            end
            if (engine_owned[push_count % 2]) fail("push into an owned buffer");
            pushed_cycles.push_back(((pushed_cycles.size() != 0) ? pushed_cycles[$] : cycle) + 1 + ($urandom() % engine_delay_max));
        end

        // Buffers go to the engine at their push, in the order 0, 1, 0, 1
        if (row_push) begin
            engine_owned[push_count % 2] <= 1'b1;
            owned_frame[push_count % 2] <= row_frame;
            push_count <= push_count + 1;
        end
        if (row_done) begin
            engine_owned[done_count % 2] <= 1'b0;
            done_count <= done_count + 1;
        end

        if (engine_owned == 2'b11 && !feat_ready) ready_low_full++;

        // Ring requests stay put until acknowledged
        if (ring_held && !(ring_wr_req && {ring_wr_macro, ring_wr_addr, ring_wr_data} == ring_request_q)) fail("ring request changed before its acknowledge");
        ring_held <= ring_wr_req & ~ring_wr_ack;
        ring_request_q <= {ring_wr_macro, ring_wr_addr, ring_wr_data};
        if (ring_wr_ack) begin
            ring_seen++;
            if (expected_ring.size() == 0) begin
                fail("unexpected ring write");
            end else begin
                ring_t want;
                want = expected_ring.pop_front();
                if ({ring_wr_macro, ring_wr_addr, ring_wr_data} !== want) fail($sformatf("ring write macro %0d address %0d, want %0d %0d", ring_wr_macro, ring_wr_addr, want.macro, want.address));
            end
        end

        // Slot opens follow a query held for a cycle and a slot_ok
        slot_ok_before <= slot_ok;
        answer_before <= answer_query;
        if (slot_open) begin
            opens_seen++;
            if (expected_opens.size() == 0) begin
                fail("unexpected slot open");
            end else begin
                slot_t want;
                want = expected_opens.pop_front();
                if ({slot_level, slot_frame, slot_row} !== want) fail($sformatf("slot open level %0d frame %0d row %0d, want %0d %0d %0d", slot_level, slot_frame, slot_row, want.level, want.frame, want.row));
            end
            if (!slot_ok_before || answer_before !== {slot_level, slot_frame, slot_row}) fail("slot opened without slot_ok for its query");
        end
        if (slot_close) begin
            closes_seen++;
            if (expected_closes.size() == 0) begin
                fail("unexpected slot close");
            end else begin
                logic [7:0] want;
                want = expected_closes.pop_front();
                if (slot_beats !== want) fail($sformatf("slot close with %0d beats, want %0d", slot_beats, want));
            end
            if (ring_wr_req) fail("slot closed with a ring write outstanding");
        end

        // Frame starts come in stream order, and never while a row of the
        // frame two back, whose tags the ring drops, is still owned
        if (clash && expected_frames.size() != 0 && pushes_seen == expected_frames[0].pushes && opens_seen == expected_frames[0].opens && closes_seen == expected_frames[0].closes) begin
            frames_held++;
        end
        if (frame_start) begin
            frames_seen++;
            ring_frame <= ~ring_frame;
            if (expected_frames.size() == 0) begin
                fail("unexpected frame start");
            end else begin
                frame_t want;
                want = expected_frames.pop_front();
                if (want.frame !== ~ring_frame) fail("frame bit out of step");
                if (pushes_seen != want.pushes || opens_seen != want.opens || closes_seen != want.closes) begin
                    fail($sformatf("frame start after %0d pushes, %0d opens and %0d closes, want %0d, %0d and %0d", pushes_seen, opens_seen, closes_seen, want.pushes, want.opens, want.closes));
                end
            end
            if ((engine_owned[0] && owned_frame[0] == ~ring_frame) || (engine_owned[1] && owned_frame[1] == ~ring_frame) || (row_push && row_frame == ~ring_frame)) begin
                fail("frame start while a row of the frame two back is owned");
            end
        end

        // The centre takes its start, and the rates, at the second edge after
        // the row's first beat was taken
        if (center_done) center_busy <= 1'b0;
        if (center_start) begin
            starts_seen++;
            center_busy <= 1'b1;
            if (center_busy && !center_done) fail("centre started while busy");
            if (expected_starts.size() == 0) begin
                fail("unexpected centre start");
            end else begin
                start_t want;
                want = expected_starts.pop_front();
                if ({center_row, gain_x, gain_y, gain_roll} !== {want.row, want.gain_x, want.gain_y, want.gain_roll}) fail("centre start operands");
                if (cycle != take_cycle[want.beat] + 2) fail($sformatf("centre start %0d cycles after the first beat", cycle - take_cycle[want.beat]));
                center_pending.push_back({center_row, gain_x, gain_y, gain_roll, 32'd0});
                center_wait.push_back(cycle + 10 + ($urandom() % 30));
            end
        end
    end

    // Wait until every expected event has been seen
    task automatic drain();
        int idle;
        idle = 0;
        while (idle < 300) begin
            @(posedge clk);
            if (stream.size() == 0 && expected_writes.size() == 0 && expected_pushes.size() == 0 && expected_ring.size() == 0 &&
                expected_opens.size() == 0 && expected_closes.size() == 0 && expected_starts.size() == 0 && expected_frames.size() == 0) begin
                idle++;
            end else begin
                idle = 0;
            end
        end
    endtask

    task automatic check_status(input string where);
        if (status_err !== model_status) fail($sformatf("%s: status %b, want %b", where, status_err, model_status));
    endtask

    initial begin
        reset = 1'b1;
        reset_port = 1'b1;
        missing_row = 1'b0;
        repeat (5) @(negedge clk);
        if (feat_ready !== 1'b0) fail("port open in reset");
        reset = 1'b0;
        armed = 1'b1;
        @(negedge clk);
        reset_port = 1'b0;
        @(negedge clk);
        missing_row = 1'b1;
        @(negedge clk);
        missing_row = 1'b0;
        model_status[2] = 1'b1;

        // Before the first frame start: discards, a malformed beat, a configuration write
        add_row(0, 2, 0, 3, 0);
        add_config(3, 3);
        add_beat(header(1, 3, 0, 0), random_data());
        add_row(1, 0, 1, 2, 1);
        drain();
        check_status("before sync");

        // Two clean frames with three L2 rows; the status clear comes first
        add_frame_start();
        add_config(8'hff, 15);
        add_config(0, 16'h1234);
        add_config(1, 16'h8765);
        add_config(2, 16'h0f0f);
        add_frame_start();
        add_frame(3);
        drain();
        check_status("clean frame");
        add_config(3, 2);
        add_config(0, 16'h4321);
        add_frame_start();
        add_frame(2);
        drain();
        check_status("second frame");

        // Rows ended early, by other beats and by malformed beats in between
        gap_percent = 5;
        engine_delay_max = 400;
        ok_percent = 30;
        add_config(3, 4);
        add_frame_start();
        add_row(1, 2, 0, 7, 1);
        add_row(1, 2, 1, 4, 0);
        add_config(2, 16'h00ff);
        add_row(1, 1, 3, 9, 0);
        add_beat({header(1, 1, 0, 3) | 16'h0100}, random_data());
        add_beat(header(1, 1, 0, 8), random_data());
        add_beat(header(1, 3, 0, 3), random_data());
        add_config(3, 0);
        add_config(3, 49);
        add_config(4, 1);
        add_row(1, 1, 3, 55, 0);
        add_row(0, 2, 0, 1, 1);
        add_row(0, 2, 1, 1, 1);
        add_row(0, 2, 1, 2, 0);
        add_row(0, 1, 5, 5, 0);
        add_row(0, 1, 5, 64, 0);
        add_row(0, 0, 15, 128, 0);
        add_row(0, 0, 16, 3, 0);
        add_frame_start();
        add_row(0, 2, 3, 32, 0);
        add_row(1, 0, 2, 128, 0);
        add_row(0, 0, 2, 128, 0);
        add_row(0, 2, 2, 3, 1);
        add_row(0, 0, 0, 128, 0);
        add_row(0, 2, 0, 2, 1);
        add_row(1, 2, 2, 31, 1);
        add_row(0, 1, 0, 64, 0);
        add_row(0, 0, 1, 128, 0);
        add_row(0, 0, 3, 127, 0);
        drain();
        check_status("broken rows");

        // Full rate with a slow engine
        gap_percent = 0;
        ok_percent = 90;
        engine_delay_max = 600;
        add_config(8'hff, 3);
        add_config(3, 1);
        add_frame_start();
        add_frame(1);
        add_frame_start();
        add_frame(1);
        for (int n = 0; n < 5; n++) begin
            add_row(0, 2, 0, 1, 1);
        end
        drain();
        check_status("slow engine");

        // A row cut short by its last flag alone
        add_config(8'hff, 15);
        add_row(0, 1, 1, 10, 1);
        add_row(0, 1, 0, 64, 0);
        drain();
        check_status("last flag");

        // Empty frames behind rows that a slow engine still owns, and frame
        // answers that come late
        gap_percent = 0;
        ok_percent = 80;
        frame_ok_percent = 60;
        engine_delay_max = 500;
        add_config(3, 1);
        for (int n = 0; n < 4; n++) begin
            add_frame_start();
            add_frame(1);
            for (int m = 0; m <= n % 3; m++) begin
                add_frame_start();
            end
            add_row(0, 2, 0, 32, 0);
        end
        add_frame_start();
        add_frame_start();
        add_frame_start();
        drain();
        check_status("empty frames");
        frame_ok_percent = 100;

        // Every ring slot of every level, with high row numbers
        gap_percent = 10;
        engine_delay_max = 20;
        ok_percent = 50;
        add_config(3, 48);
        add_frame_start();
        for (int level = 0; level < 3; level++) begin
            for (int r = 0; r < (48 << (2 - level)); r++) begin
                if (r < 24 || r % 7 == 3 || r >= (48 << (2 - level)) - 12) add_row(1, level, r, 3, 1);
            end
        end
        drain();
        check_status("all slots");

        @(negedge clk);
        missing_row = 1'b1;
        @(negedge clk);
        missing_row = 1'b0;
        model_status[2] = 1'b1;
        repeat (3) @(negedge clk);
        check_status("missing row");

        $display("ingest_tb: %0d beats, %0d pushes, %0d ring writes, %0d slot closes, %0d centre starts, %0d frame starts, %0d cycles a due frame start was held, %0d cycles with both buffers owned and the port closed",
            beats_sent, pushes_seen, ring_seen, closes_seen, starts_seen, frames_seen, frames_held, ready_low_full);
        if (pushes_seen < 50 || ring_seen < 500 || starts_seen < 10 || frames_seen < 20 || frames_held == 0 || ready_low_full == 0) fail("the run reached too little");
        if (errors == 0) begin
            $display("ingest_tb PASS");
            $finish;
        end else begin
            $display("ingest_tb FAIL: %0d errors", errors);
            $fatal(1, "ingest_tb failed");
        end
    end

    initial begin
        #2000000;
        $display("ingest_tb FAIL: watchdog, %0d beats left", stream.size());
        $fatal(1, "watchdog");
    end

endmodule
