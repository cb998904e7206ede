// Feature ingest. Beats enter an input register and a decode stage that
// keeps the stream rules (synchronisation, malformed beats, rows, frame
// starts, configuration and status) and starts the centre predictor, one
// beat a cycle without stalling. Decoded beats wait in a three-entry queue
// for the execute stage, which waits for row buffers, ring slots, ring write
// grants and the ring's frame answer, writes the SRAMs, pushes and closes rows
// and carries out frame starts.
module ofe_ingest (
    input clk,
    input reset,
    input reset_port,
    input feat_valid,
    output feat_ready,
    input [127:0] feat_data,
    input [15:0] feat_hdr,
    output row_we,
    output row_buffer,
    output [6:0] row_addr,
    output [127:0] row_wdata,
    output row_push,
    output [1:0] row_level,
    output row_frame,
    output [7:0] row_number,
    output [7:0] row_beats,
    output [5:0] row_rows,
    output [7:0] row_cx,
    output [1:0] row_cy,
    output row_sof,
    input row_done,
    output ring_wr_req,
    output [2:0] ring_wr_macro,
    output [7:0] ring_wr_addr,
    output [255:0] ring_wr_data,
    input ring_wr_ack,
    output [1:0] slot_level,
    output slot_frame,
    output [7:0] slot_row,
    input slot_ok,
    output slot_open,
    output slot_close,
    output [7:0] slot_beats,
    output frame_start,
    input frame_ok,
    input missing_row,
    output [3:0] status_err,
    output center_start,
    output [5:0] center_row,
    output [15:0] gain_x,
    output [15:0] gain_y,
    output [15:0] gain_roll,
    input center_done,
    input [7:0] center_cx,
    input [1:0] center_cy
);

    localparam [1:0] TYPE_CURRENT = 2'd0;
    localparam [1:0] TYPE_CONFIG = 2'd2;
    localparam [1:0] TYPE_FRAME = 2'd3;

    localparam [7:0] ADDRESS_ROWS = 8'h03;
    localparam [7:0] ADDRESS_STATUS_CLEAR = 8'hff;

    // Input register
    reg feat_ready_q;
    reg input_valid_q;
    reg [15:0] input_header_q;
    reg [127:0] input_data_q;

    wire take = feat_valid & feat_ready_q;
    wire decode_advance;

    always @(posedge clk) begin
        if (reset) begin
            input_valid_q <= 1'b0;
        end else begin
            input_valid_q <= take | (input_valid_q & ~decode_advance);
        end
    end

    always @(posedge clk) begin
        if (take) begin
            input_header_q <= feat_hdr;
            input_data_q <= feat_data;
        end
    end

    // Header fields
    wire [1:0] beat_type = input_header_q[15:14];
    wire [1:0] beat_level = input_header_q[13:12];
    wire beat_last = input_header_q[11];
    wire [2:0] beat_zero = input_header_q[10:8];
    wire [7:0] beat_row = input_header_q[7:0];
    wire [15:0] beat_value = input_data_q[15:0];

    // Configuration and frame registers
    reg [15:0] shadow_gain_x_q;
    reg [15:0] shadow_gain_y_q;
    reg [15:0] shadow_gain_roll_q;
    reg [5:0] shadow_rows_q;
    reg [15:0] frame_gain_x_q;
    reg [15:0] frame_gain_y_q;
    reg [15:0] frame_gain_roll_q;
    reg [5:0] frame_rows_q;
    reg frame_bit_q;
    reg synced_q;
    reg sof_pending_q;

    // Decode stage row state
    reg open_q;
    reg open_previous_q;
    reg [1:0] open_level_q;
    reg [7:0] open_row_q;
    reg [6:0] open_next_index_q;
    reg open_at_end_q;

    // Level geometry from the frame registers
    reg [7:0] level_height;
    reg [6:0] level_before_last;

    always @(*) begin
        case (beat_level)
            2'd0: begin
                level_height = {frame_rows_q, 2'b00};
                level_before_last = 7'd126;
            end
            2'd1: begin
                level_height = {1'b0, frame_rows_q, 1'b0};
                level_before_last = 7'd62;
            end
            default: begin
                level_height = {2'b00, frame_rows_q};
                level_before_last = 7'd30;
            end
        endcase
    end

    // Beat classes
    wire is_feature = ~beat_type[1];
    wire is_config = (beat_type == TYPE_CONFIG);
    wire is_frame = (beat_type == TYPE_FRAME);
    wire rows_value_ok = (beat_value != 16'd0) && (beat_value <= 16'd48);
    wire config_ok = (beat_row < ADDRESS_ROWS) || (beat_row == ADDRESS_STATUS_CLEAR) || ((beat_row == ADDRESS_ROWS) && rows_value_ok);
    wire feature_ok = (beat_level != 2'd3) && (beat_row < level_height);
    wire malformed = (beat_zero != 3'd0) || (is_feature && !feature_ok) || (is_config && !config_ok);

    wire act_feature = decode_advance & ~malformed & is_feature & synced_q;
    wire act_discard = decode_advance & ~malformed & is_feature & ~synced_q;
    wire act_config = decode_advance & ~malformed & is_config;
    wire act_frame = decode_advance & ~malformed & is_frame;

    // Row tracking
    wire continues = open_q && is_feature && (beat_type[0] == open_previous_q) && (beat_level == open_level_q) && (beat_row == open_row_q);
    wire [6:0] beat_index = continues ? open_next_index_q : 7'd0;
    // A row has at least 32 beats, so only a continuing beat can be the last
    wire at_row_end = continues & open_at_end_q;
    wire close_after = beat_last | at_row_end;
    wire ends_open = open_q & ((act_feature & ~continues) | act_config | act_frame);
    wire row_start = act_feature & ~continues;
    wire current_start = row_start & (beat_type == TYPE_CURRENT);
    wire start_now = current_start & (beat_level == 2'd2);

    always @(posedge clk) begin
        if (reset) begin
            open_q <= 1'b0;
        end else if (act_feature) begin
            open_q <= ~close_after;
        end else if (act_config | act_frame) begin
            open_q <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (act_feature) begin
            open_previous_q <= beat_type[0];
            open_level_q <= beat_level;
            open_row_q <= beat_row;
            open_next_index_q <= beat_index + 7'd1;
            open_at_end_q <= (beat_index == level_before_last);
        end
    end

    // Configuration writes and frame starts
    always @(posedge clk) begin
        if (reset) begin
            shadow_gain_x_q <= 16'd0;
            shadow_gain_y_q <= 16'd0;
            shadow_gain_roll_q <= 16'd0;
            shadow_rows_q <= 6'd48;
        end else if (act_config) begin
            case (beat_row)
                8'h00: shadow_gain_x_q <= beat_value;
                8'h01: shadow_gain_y_q <= beat_value;
                8'h02: shadow_gain_roll_q <= beat_value;
                8'h03: shadow_rows_q <= beat_value[5:0];
                default: ;
            endcase
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            frame_gain_x_q <= 16'd0;
            frame_gain_y_q <= 16'd0;
            frame_gain_roll_q <= 16'd0;
            frame_rows_q <= 6'd48;
            frame_bit_q <= 1'b0;
            synced_q <= 1'b0;
        end else if (act_frame) begin
            frame_gain_x_q <= shadow_gain_x_q;
            frame_gain_y_q <= shadow_gain_y_q;
            frame_gain_roll_q <= shadow_gain_roll_q;
            frame_rows_q <= shadow_rows_q;
            frame_bit_q <= ~frame_bit_q;
            synced_q <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            sof_pending_q <= 1'b0;
        end else if (act_frame) begin
            sof_pending_q <= 1'b1;
        end else if (current_start) begin
            sof_pending_q <= 1'b0;
        end
    end

    // Status flags. A row that another beat ends is always short, since a
    // row that reaches W / 2 beats has already closed.
    reg [3:0] status_q;

    wire [3:0] status_set;
    wire [3:0] status_clear;

    assign status_set[0] = decode_advance & malformed;
    assign status_set[1] = ends_open | (act_feature & beat_last & ~at_row_end);
    assign status_set[2] = 1'b0;
    assign status_set[3] = act_discard;
    assign status_clear = (act_config && (beat_row == ADDRESS_STATUS_CLEAR)) ? beat_value[3:0] : 4'd0;

    always @(posedge clk) begin
        if (reset) begin
            status_q <= 4'd0;
        end else begin
            status_q <= ((status_q | status_set) & ~status_clear) | {1'b0, missing_row, 2'b00};
        end
    end

    // Centre predictor start
    reg center_start_q;
    reg [5:0] center_row_q;
    reg center_busy_q;
    reg [1:0] centers_pending_q;

    wire center_busy_next = start_now | (center_busy_q & ~center_done);
    wire center_consume;
    wire [1:0] centers_pending_next = centers_pending_q + {1'b0, start_now} - {1'b0, center_consume};

    always @(posedge clk) begin
        if (reset) begin
            center_start_q <= 1'b0;
            center_busy_q <= 1'b0;
            centers_pending_q <= 2'd0;
        end else begin
            center_start_q <= start_now;
            center_busy_q <= center_busy_next;
            centers_pending_q <= centers_pending_next;
        end
    end

    always @(posedge clk) begin
        if (start_now) begin
            center_row_q <= beat_row[5:0];
        end
    end

    // Queue entry layout
    localparam TAG_FRAME_START = 30;
    localparam TAG_CLOSE_BEFORE = 29;
    localparam TAG_BEAT = 28;
    localparam TAG_PREVIOUS = 27;
    localparam TAG_FIRST = 26;
    localparam TAG_CLOSE_AFTER = 25;
    localparam TAG_SOF = 0;

    // Queue
    reg [30:0] queue_tag_q [0:2];
    reg [127:0] queue_data_q [0:2];
    reg [1:0] queue_head_q;
    reg [1:0] queue_tail_q;
    reg [1:0] queue_count_q;

    wire queue_push = act_feature | ends_open | act_frame;
    wire queue_pop;
    wire [1:0] queue_count_next = queue_count_q + {1'b0, queue_push} - {1'b0, queue_pop};

    wire [30:0] push_tag = {act_frame, ends_open, act_feature, beat_type[0], ~continues, close_after & act_feature, beat_level, beat_row, beat_index, frame_bit_q, frame_rows_q, sof_pending_q & (beat_type == TYPE_CURRENT)};

    assign decode_advance = input_valid_q & (queue_count_q != 2'd3);

    always @(posedge clk) begin
        if (queue_push) begin
            queue_tag_q[queue_tail_q] <= push_tag;
            queue_data_q[queue_tail_q] <= input_data_q;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            queue_head_q <= 2'd0;
            queue_tail_q <= 2'd0;
            queue_count_q <= 2'd0;
        end else begin
            if (queue_push) begin
                queue_tail_q <= (queue_tail_q == 2'd2) ? 2'd0 : queue_tail_q + 2'd1;
            end
            if (queue_pop) begin
                queue_head_q <= (queue_head_q == 2'd2) ? 2'd0 : queue_head_q + 2'd1;
            end
            queue_count_q <= queue_count_next;
        end
    end

    // Ready. We take a beat only if the decode stage can handle it in the
    // next cycle, so that an L2 row's first beat starts the centre predictor
    // one cycle after it was taken, with the gyro rates of that moment. For
    // this, a beat that may belong to an L2 current row closes the port for
    // one cycle, and the port stays closed while the predictor is busy or
    // both centre results are still owed to rows.
    wire input_valid_next = take | (input_valid_q & ~decode_advance);
    wire maybe_level2 = (feat_hdr[15:12] == 4'b0010);
    wire [2:0] space_needed = {1'b0, queue_count_next} + {2'b00, input_valid_next};
    wire ready_next = (space_needed <= 3'd2) && !center_busy_next && (centers_pending_next != 2'd2) && !(take && maybe_level2);

    always @(posedge clk) begin
        if (reset_port) begin
            feat_ready_q <= 1'b0;
        end else begin
            feat_ready_q <= ready_next;
        end
    end

    // Queue head
    wire queue_valid = (queue_count_q != 2'd0);
    wire [30:0] head_tag = queue_tag_q[queue_head_q];
    wire [127:0] head_data = queue_data_q[queue_head_q];
    wire head_frame_start = head_tag[TAG_FRAME_START];
    wire head_close_before = head_tag[TAG_CLOSE_BEFORE];
    wire head_beat = head_tag[TAG_BEAT];
    wire head_previous = head_tag[TAG_PREVIOUS];
    wire head_first = head_tag[TAG_FIRST];
    wire head_close_after = head_tag[TAG_CLOSE_AFTER];
    wire [1:0] head_level = head_tag[24:23];
    wire [7:0] head_row = head_tag[22:15];
    wire [6:0] head_index = head_tag[14:8];
    wire head_frame = head_tag[7];
    wire [5:0] head_rows = head_tag[6:1];
    wire head_sof = head_tag[TAG_SOF];

    // Execute stage row state
    reg active_q;
    reg active_previous_q;
    reg [1:0] active_level_q;
    reg [7:0] active_row_q;
    reg active_frame_q;
    reg [5:0] active_rows_q;
    reg active_sof_q;
    reg [7:0] active_count_q;

    // Progress on the head entry
    reg closed_before_q;
    reg opened_q;
    reg written_q;

    // Row buffers
    reg fill_q;
    reg done_pointer_q;
    reg [1:0] buffer_busy_q;

    // Centre results
    reg [1:0] result_valid_q;
    reg [7:0] result_cx_q [0:1];
    reg [1:0] result_cy_q [0:1];
    reg result_write_q;
    reg result_read_q;

    // Ring words and slots
    reg [127:0] low_half_q;
    reg [1:0] ring_bank_q;
    reg [4:0] ring_bank_word_q;
    reg [7:0] slot_base_q;
    reg final_sent_q;
    reg ring_wr_req_q;
    reg [2:0] ring_wr_macro_q;
    reg [7:0] ring_wr_addr_q;
    reg [255:0] ring_wr_data_q;
    reg [1:0] slot_level_q;
    reg slot_frame_q;
    reg [7:0] slot_row_q;
    reg [1:0] query_q;
    reg slot_open_q;
    reg slot_close_q;
    reg [7:0] slot_beats_q;
    reg frame_start_q;

    wire ring_free = ~ring_wr_req_q | ring_wr_ack;

    // Step of the head entry: close the old row, then start the frame, or
    // open the new row, write the beat and close after it
    wire need_before = head_close_before & ~closed_before_q;
    wire need_open = head_beat & head_first & ~opened_q;
    wire need_write = head_beat & ~written_q;
    wire doing_before = queue_valid & need_before;
    wire doing_open = queue_valid & ~need_before & need_open;
    wire doing_write = queue_valid & ~need_before & ~need_open & need_write;
    wire doing_after = queue_valid & ~need_before & ~need_open & ~need_write & head_close_after;
    wire doing_close = doing_before | doing_after;
    wire doing_frame = queue_valid & ~need_before & head_frame_start;

    // Closing a row
    wire level2_result = result_valid_q[result_read_q];
    wire close_current = doing_close & active_q & ~active_previous_q & ((active_level_q != 2'd2) | level2_result);
    wire close_final_word = doing_close & active_q & active_previous_q & active_count_q[0] & ~final_sent_q & ring_free;
    wire close_previous = doing_close & active_q & active_previous_q & ~(active_count_q[0] & ~final_sent_q) & ring_free;
    wire close_done = close_current | close_previous | (doing_close & ~active_q);

    assign center_consume = close_current & (active_level_q == 2'd2);

    // Opening a row
    wire open_current = doing_open & ~head_previous & ~buffer_busy_q[fill_q];
    wire open_previous = doing_open & head_previous & (query_q == 2'd2) & slot_ok;
    wire open_done = open_current | open_previous;

    // Writing a beat; a previous row's odd beat completes a ring word
    wire write_current = doing_write & ~head_previous;
    wire write_low_half = doing_write & head_previous & ~head_index[0];
    wire write_word = doing_write & head_previous & head_index[0] & ring_free;
    wire write_done = write_current | write_low_half | write_word;

    // Starting a frame
    wire frame_carry = doing_frame & (query_q == 2'd2) & frame_ok;

    assign queue_pop = (doing_before & close_done & ~head_beat & ~head_frame_start) | (write_done & ~head_close_after) | (doing_after & close_done) | frame_carry;

    always @(posedge clk) begin
        if (reset || queue_pop) begin
            closed_before_q <= 1'b0;
            opened_q <= 1'b0;
            written_q <= 1'b0;
        end else begin
            if (doing_before & close_done) begin
                closed_before_q <= 1'b1;
            end
            if (open_done) begin
                opened_q <= 1'b1;
            end
            if (write_done) begin
                written_q <= 1'b1;
            end
        end
    end

    // Active row
    always @(posedge clk) begin
        if (reset) begin
            active_q <= 1'b0;
        end else if (open_done) begin
            active_q <= 1'b1;
        end else if (close_done) begin
            active_q <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (open_done) begin
            active_previous_q <= head_previous;
            active_level_q <= head_level;
            active_row_q <= head_row;
            active_frame_q <= head_frame;
            active_rows_q <= head_rows;
            active_sof_q <= head_sof;
        end
        if (open_done) begin
            active_count_q <= 8'd0;
        end else if (write_done) begin
            active_count_q <= {1'b0, head_index} + 8'd1;
        end
    end

    // Row buffer writes
    reg row_we_q;
    reg row_buffer_q;
    reg [6:0] row_addr_q;
    reg [127:0] row_wdata_q;

    always @(posedge clk) begin
        if (reset) begin
            row_we_q <= 1'b0;
        end else begin
            row_we_q <= write_current;
        end
    end

    always @(posedge clk) begin
        if (write_current) begin
            row_buffer_q <= fill_q;
            row_addr_q <= head_index;
            row_wdata_q <= head_data;
        end
    end

    // Row push
    reg row_push_q;
    reg [1:0] row_level_q;
    reg row_frame_q;
    reg [7:0] row_number_q;
    reg [7:0] row_beats_q;
    reg [5:0] row_rows_q;
    reg [7:0] row_cx_q;
    reg [1:0] row_cy_q;
    reg row_sof_q;

    always @(posedge clk) begin
        if (reset) begin
            row_push_q <= 1'b0;
        end else begin
            row_push_q <= close_current;
        end
    end

    always @(posedge clk) begin
        if (close_current) begin
            row_level_q <= active_level_q;
            row_frame_q <= active_frame_q;
            row_number_q <= active_row_q;
            row_beats_q <= active_count_q;
            row_rows_q <= active_rows_q;
            row_sof_q <= active_sof_q;
            row_cx_q <= (active_level_q == 2'd2) ? result_cx_q[result_read_q] : 8'd0;
            row_cy_q <= (active_level_q == 2'd2) ? result_cy_q[result_read_q] : 2'd0;
        end
    end

    // Buffers are pushed and freed in the order 0, 1, 0, 1
    always @(posedge clk) begin
        if (reset) begin
            fill_q <= 1'b0;
            done_pointer_q <= 1'b0;
            buffer_busy_q <= 2'b00;
        end else begin
            if (close_current) begin
                fill_q <= ~fill_q;
            end
            if (row_done) begin
                done_pointer_q <= ~done_pointer_q;
            end
            buffer_busy_q <= (buffer_busy_q | ({1'b0, close_current} << fill_q)) & ~({1'b0, row_done} << done_pointer_q);
        end
    end

    // Centre results, two deep
    always @(posedge clk) begin
        if (reset) begin
            result_valid_q <= 2'b00;
            result_write_q <= 1'b0;
            result_read_q <= 1'b0;
        end else begin
            if (center_done) begin
                result_write_q <= ~result_write_q;
            end
            if (center_consume) begin
                result_read_q <= ~result_read_q;
            end
            result_valid_q <= (result_valid_q | ({1'b0, center_done} << result_write_q)) & ~({1'b0, center_consume} << result_read_q);
        end
    end

    always @(posedge clk) begin
        if (center_done) begin
            result_cx_q[result_write_q] <= center_cx;
            result_cy_q[result_write_q] <= center_cy;
        end
    end

    // Slot and frame queries. We present the query, let the ring register
    // its answer for one cycle, and act on the first slot_ok or frame_ok
    // after that. The wait also keeps the answer from missing a row that we
    // pushed, or a frame that we started, just before.
    wire querying = (doing_open & head_previous) | doing_frame;

    always @(posedge clk) begin
        if (reset) begin
            query_q <= 2'd0;
        end else if (open_previous | frame_carry) begin
            query_q <= 2'd0;
        end else if (querying & (query_q != 2'd2)) begin
            query_q <= query_q + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (doing_open & head_previous & (query_q == 2'd0)) begin
            slot_level_q <= head_level;
            slot_frame_q <= head_frame;
            slot_row_q <= head_row;
        end
    end

    // Slot base address; slot s = (row >> 1) mod 6 = 2 ((row >> 2) mod 3) + row[1]
    wire [3:0] digit_sum = {2'b00, slot_row_q[3:2]} + {2'b00, slot_row_q[5:4]} + {2'b00, slot_row_q[7:6]};
    reg [1:0] slot_pair;
    reg [7:0] slot_base;

    always @(*) begin
        case (digit_sum)
            4'd0, 4'd3, 4'd6, 4'd9: slot_pair = 2'd0;
            4'd1, 4'd4, 4'd7: slot_pair = 2'd1;
            default: slot_pair = 2'd2;
        endcase
    end

    always @(*) begin
        case ({slot_level_q, slot_pair, slot_row_q[1]})
            5'b00_00_0: slot_base = 8'd0;
            5'b00_00_1: slot_base = 8'd22;
            5'b00_01_0: slot_base = 8'd44;
            5'b00_01_1: slot_base = 8'd66;
            5'b00_10_0: slot_base = 8'd88;
            5'b00_10_1: slot_base = 8'd110;
            5'b01_00_0: slot_base = 8'd132;
            5'b01_00_1: slot_base = 8'd143;
            5'b01_01_0: slot_base = 8'd154;
            5'b01_01_1: slot_base = 8'd165;
            5'b01_10_0: slot_base = 8'd176;
            5'b01_10_1: slot_base = 8'd187;
            5'b10_00_0: slot_base = 8'd198;
            5'b10_00_1: slot_base = 8'd204;
            5'b10_01_0: slot_base = 8'd210;
            5'b10_01_1: slot_base = 8'd216;
            5'b10_10_0: slot_base = 8'd222;
            default: slot_base = 8'd228;
        endcase
    end

    always @(posedge clk) begin
        if (reset) begin
            slot_open_q <= 1'b0;
            slot_close_q <= 1'b0;
            frame_start_q <= 1'b0;
        end else begin
            slot_open_q <= open_previous;
            slot_close_q <= close_previous;
            frame_start_q <= frame_carry;
        end
    end

    always @(posedge clk) begin
        if (close_previous) begin
            slot_beats_q <= active_count_q;
        end
    end

    // Ring words; word w of the row goes to bank w mod 3 at word w / 3 of
    // the slot's block in that bank
    wire ring_request = write_word | close_final_word;

    always @(posedge clk) begin
        if (open_previous) begin
            slot_base_q <= slot_base;
            ring_bank_q <= 2'd0;
            ring_bank_word_q <= 5'd0;
            final_sent_q <= 1'b0;
        end else if (ring_request) begin
            ring_bank_q <= (ring_bank_q == 2'd2) ? 2'd0 : ring_bank_q + 2'd1;
            if (ring_bank_q == 2'd2) begin
                ring_bank_word_q <= ring_bank_word_q + 5'd1;
            end
            if (close_final_word) begin
                final_sent_q <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (write_low_half) begin
            low_half_q <= head_data;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            ring_wr_req_q <= 1'b0;
        end else if (ring_request) begin
            ring_wr_req_q <= 1'b1;
        end else if (ring_wr_ack) begin
            ring_wr_req_q <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (ring_request) begin
            ring_wr_macro_q <= active_row_q[0] ? {1'b0, ring_bank_q} + 3'd3 : {1'b0, ring_bank_q};
            ring_wr_addr_q <= slot_base_q + {3'b000, ring_bank_word_q};
            ring_wr_data_q <= {(write_word ? head_data : 128'd0), low_half_q};
        end
    end

    // Outputs
    assign feat_ready = feat_ready_q;
    assign row_we = row_we_q;
    assign row_buffer = row_buffer_q;
    assign row_addr = row_addr_q;
    assign row_wdata = row_wdata_q;
    assign row_push = row_push_q;
    assign row_level = row_level_q;
    assign row_frame = row_frame_q;
    assign row_number = row_number_q;
    assign row_beats = row_beats_q;
    assign row_rows = row_rows_q;
    assign row_cx = row_cx_q;
    assign row_cy = row_cy_q;
    assign row_sof = row_sof_q;
    assign ring_wr_req = ring_wr_req_q;
    assign ring_wr_macro = ring_wr_macro_q;
    assign ring_wr_addr = ring_wr_addr_q;
    assign ring_wr_data = ring_wr_data_q;
    assign slot_level = slot_level_q;
    assign slot_frame = slot_frame_q;
    assign slot_row = slot_row_q;
    assign slot_open = slot_open_q;
    assign slot_close = slot_close_q;
    assign slot_beats = slot_beats_q;
    assign frame_start = frame_start_q;
    assign status_err = status_q;
    assign center_start = center_start_q;
    assign center_row = center_row_q;
    assign gain_x = frame_gain_x_q;
    assign gain_y = frame_gain_y_q;
    assign gain_roll = frame_gain_roll_q;

endmodule
