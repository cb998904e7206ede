// Ring control. It keeps a tag (valid, frame, row, beats) for each slot of
// each level and parity group, answers the slot and frame queries of ingest,
// and arbitrates the ring macros between engine reads and ingest writes. For
// each pixel pair it finds the slots of window rows q - 1 and q with one sum
// compare per slot, forms the three bank addresses of both parity groups and
// the zero masks, in three stages from the centre to the macro address.
module ofe_ring (
    input clk,
    input reset,
    input stall_q,
    input stall_next,
    input p1_valid,
    input [2:0] p1_pass,
    input [7:0] p1_x,
    input [1:0] p1_level,
    input p1_buffer,
    input [7:0] p1_row,
    input p1_frame,
    input [7:0] p1_height,
    input [7:0] p1_beats,
    input p1_sof,
    input [7:0] p2_cx,
    input [2:0] p2_cy,
    input [1:0] slot_level,
    input slot_frame,
    input [7:0] slot_row,
    output slot_ok,
    input slot_open,
    input slot_close,
    input [7:0] slot_beats,
    input frame_start,
    output frame_ok,
    input row_push,
    input [1:0] row_level,
    input row_frame,
    input [7:0] row_number,
    input [1:0] busy,
    input [3:0] busy_level,
    input [1:0] busy_frame,
    input [15:0] busy_row,
    output missing_row,
    input ring_wr_req,
    input [2:0] ring_wr_macro,
    input [7:0] ring_wr_addr,
    output ring_wr_ack,
    output [5:0] ring_ce,
    output [5:0] ring_we,
    output [47:0] ring_addr,
    output row_rd_ce,
    output row_rd_buffer,
    output [6:0] row_rd_addr,
    output p5_valid,
    output p5_phase,
    output [2:0] p5_pass,
    output [7:0] p5_x,
    output [1:0] p5_level,
    output [7:0] p5_cx,
    output [2:0] p5_cy,
    output p5_sof,
    output p5_buffer,
    output [1:0] p5_rotate,
    output p5_group,
    output [1:0] p5_offset,
    output [11:0] p5_mask,
    output p5_cur_ok
);

    wire advance = ~stall_q;

    // Slot of a row: parity group row[0], slot (row >> 1) mod 6
    function [2:0] slot_of;
        input [7:0] row;
        reg [3:0] digits;
        reg [1:0] third;
        begin
            digits = {2'b00, row[3:2]} + {2'b00, row[5:4]} + {2'b00, row[7:6]};
            case (digits)
                4'd0, 4'd3, 4'd6, 4'd9: third = 2'd0;
                4'd1, 4'd4, 4'd7: third = 2'd1;
                default: third = 2'd2;
            endcase
            slot_of = {third, row[1]};
        end
    endfunction

    // Tags, index level * 12 + group * 6 + slot
    reg [35:0] tag_valid_q;
    reg tag_frame_q [0:35];
    reg [7:0] tag_row_q [0:35];
    reg [7:0] tag_beats_q [0:35];
    reg [5:0] open_index_q;

    function [5:0] index_of;
        input [1:0] level;
        input group;
        input [2:0] slot;
        begin
            index_of = {1'b0, level, 3'b000} + {2'b00, level, 2'b00} + {3'b000, group, group, 1'b0} + {3'b000, slot};
        end
    endfunction

    wire [5:0] query_index = index_of(slot_level, slot_row[0], slot_of(slot_row));

    // Frame starts. The frame bit tells only two frames apart, so a frame
    // start drops every tag of the frame two back, whose bit the new frame
    // takes over.
    reg frame_bit_q;
    reg [35:0] stale;
    integer t;

    always @(*) begin
        for (t = 0; t < 36; t = t + 1) begin
            stale[t] = frame_start & (tag_frame_q[t] != frame_bit_q);
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            frame_bit_q <= 1'b0;
        end else if (frame_start) begin
            frame_bit_q <= ~frame_bit_q;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            tag_valid_q <= 36'd0;
        end else begin
            tag_valid_q <= (tag_valid_q & ~stale) | ({36{slot_open}} & (36'd1 << query_index));
        end
    end

    always @(posedge clk) begin
        if (slot_close) begin
            tag_beats_q[open_index_q] <= slot_beats;
        end
        if (slot_open) begin
            tag_frame_q[query_index] <= slot_frame;
            tag_row_q[query_index] <= slot_row;
            tag_beats_q[query_index] <= 8'd0;
            open_index_q <= query_index;
        end
    end

    // Slot query. Current rows are those in the row buffers and the one
    // being pushed in this cycle.
    wire [2:0] current_active = {row_push, busy};
    wire [5:0] current_level = {row_level, busy_level};
    wire [2:0] current_frame = {row_frame, busy_frame};
    wire [23:0] current_row = {row_number, busy_row};

    wire occupant_valid = tag_valid_q[query_index];
    wire occupant_frame = tag_frame_q[query_index];
    wire [7:0] occupant_row = tag_row_q[query_index];

    reg query_near;
    reg occupant_near;
    reg slot_ok_q;
    integer c;

    always @(*) begin
        query_near = 1'b0;
        occupant_near = 1'b0;
        for (c = 0; c < 3; c = c + 1) begin
            if (current_active[c] && (current_level[2*c +: 2] == slot_level)) begin
                if ((current_frame[c] == slot_frame) && near(slot_row, current_row[8*c +: 8])) begin
                    query_near = 1'b1;
                end
                if ((current_frame[c] == occupant_frame) && near(occupant_row, current_row[8*c +: 8])) begin
                    occupant_near = 1'b1;
                end
            end
        end
    end

    // The bounds come from the current row, which is early; the row tested
    // arrives late through the tag mux.
    function near;
        input [7:0] row;
        input [7:0] centre;
        reg [8:0] low;
        reg [8:0] high;
        begin
            low = {1'b0, centre} - 9'd5;
            high = {1'b0, centre} + 9'd5;
            near = (low[8] | ({1'b0, row} >= low)) & ({1'b0, row} <= high);
        end
    endfunction

    always @(posedge clk) begin
        if (reset) begin
            slot_ok_q <= 1'b0;
        end else begin
            slot_ok_q <= ~query_near & ~(occupant_valid & occupant_near);
        end
    end

    // Frame query. A frame start in this cycle already counts, so the
    // answer is about the frame after it.
    wire next_frame_bit = ~(frame_bit_q ^ frame_start);
    wire [2:0] frame_clash = current_active & ~(current_frame ^ {3{next_frame_bit}});
    reg frame_ok_q;

    always @(posedge clk) begin
        if (reset) begin
            frame_ok_q <= 1'b0;
        end else begin
            frame_ok_q <= ~|frame_clash;
        end
    end

    // Second stage: token and centre
    reg p2_valid_q;
    reg [2:0] p2_pass_q;
    reg [7:0] p2_x_q;
    reg [1:0] p2_level_q;
    reg p2_buffer_q;
    reg [7:0] p2_row_q;
    reg p2_frame_q;
    reg [7:0] p2_height_q;
    reg [7:0] p2_beats_q;
    reg p2_sof_q;

    always @(posedge clk) begin
        if (reset) begin
            p2_valid_q <= 1'b0;
        end else if (advance) begin
            p2_valid_q <= p1_valid;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            p2_pass_q <= p1_pass;
            p2_x_q <= p1_x;
            p2_level_q <= p1_level;
            p2_buffer_q <= p1_buffer;
            p2_row_q <= p1_row;
            p2_frame_q <= p1_frame;
            p2_height_q <= p1_height;
            p2_beats_q <= p1_beats;
            p2_sof_q <= p1_sof;
        end
    end

    // Third stage: first column, row offsets and parity groups
    wire [9:0] column = {2'b00, p2_x_q[7:1], 1'b0} + {{2{p2_cx[7]}}, p2_cx} - 10'd4;
    wire [4:0] offset_q = {{2{p2_cy[2]}}, p2_cy} + {2'b00, p2_pass_q} - 5'd4;
    wire [4:0] offset_before = offset_q - 5'd1;
    wire group_q = p2_row_q[0] ^ offset_q[0];

    reg p3_valid_q;
    reg [2:0] p3_pass_q;
    reg [7:0] p3_x_q;
    reg [1:0] p3_level_q;
    reg p3_buffer_q;
    reg [7:0] p3_row_q;
    reg p3_frame_q;
    reg [7:0] p3_height_q;
    reg p3_sof_q;
    reg [7:0] p3_cx_q;
    reg [2:0] p3_cy_q;
    reg [7:0] p3_word_q;
    reg [1:0] p3_offset_q;
    reg p3_group_q;
    reg [4:0] p3_row_offset_q [0:1];
    reg p3_cur_ok_q;

    always @(posedge clk) begin
        if (reset) begin
            p3_valid_q <= 1'b0;
        end else if (advance) begin
            p3_valid_q <= p2_valid_q;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            p3_pass_q <= p2_pass_q;
            p3_x_q <= p2_x_q;
            p3_level_q <= p2_level_q;
            p3_buffer_q <= p2_buffer_q;
            p3_row_q <= p2_row_q;
            p3_frame_q <= p2_frame_q;
            p3_height_q <= p2_height_q;
            p3_sof_q <= p2_sof_q;
            p3_cx_q <= p2_cx;
            p3_cy_q <= p2_cy;
            p3_word_q <= column[9:2];
            p3_offset_q <= column[1:0];
            p3_group_q <= group_q;
            p3_row_offset_q[0] <= group_q ? offset_before : offset_q;
            p3_row_offset_q[1] <= group_q ? offset_q : offset_before;
            p3_cur_ok_q <= ({1'b0, p2_x_q[7:1]} < p2_beats_q);
        end
    end

    // Fourth stage: slot match, frame bounds, bank split of the first word
    wire [11:0] hit;
    wire [1:0] in_frame;

    genvar gv;
    genvar sv;
    generate
        for (gv = 0; gv < 2; gv = gv + 1) begin : g_group
            wire [8:0] window_row = {1'b0, p3_row_q} + {{4{p3_row_offset_q[gv][4]}}, p3_row_offset_q[gv]};

            assign in_frame[gv] = ~window_row[8] & (window_row[7:0] < p3_height_q);

            for (sv = 0; sv < 6; sv = sv + 1) begin : g_slot
                wire [5:0] index = index_of(p3_level_q, gv, sv);
                wire row_equal;

                ofe_sum_compare #(
                    .WIDTH(8)
                ) u_match (
                    .a(p3_row_q),
                    .b({{3{p3_row_offset_q[gv][4]}}, p3_row_offset_q[gv]}),
                    .k(tag_row_q[index]),
                    .equal(row_equal)
                );

                assign hit[6*gv+sv] = tag_valid_q[index] & (tag_frame_q[index] == p3_frame_q) & row_equal;
            end
        end
    endgenerate

    // Base address and beat count of the matching slot
    reg [7:0] hit_base [0:1];
    reg [7:0] hit_beats [0:1];
    integer source;
    integer slot;

    always @(*) begin
        for (source = 0; source < 2; source = source + 1) begin
            hit_base[source] = 8'd0;
            hit_beats[source] = 8'd0;
            for (slot = 0; slot < 6; slot = slot + 1) begin
                if (hit[6*source+slot]) begin
                    hit_base[source] = hit_base[source] | base_of(p3_level_q, slot[2:0]);
                    hit_beats[source] = hit_beats[source] | tag_beats_q[index_of(p3_level_q, source[0], slot[2:0])];
                end
            end
        end
    end

    // Word index split as 3 * quotient + rotate, on a bias of 36 words,
    // since (u * 171) >> 9 is u / 3 for every u below 256
    wire [7:0] biased_word = p3_word_q + 8'd36;
    wire [16:0] scaled_word = {9'd0, biased_word} * 17'd171;
    wire [7:0] biased_quotient = {1'b0, scaled_word[15:9]};
    wire [7:0] quotient = biased_quotient - 8'd12;
    wire [1:0] rotate = biased_word[1:0] - biased_quotient[1:0] - {biased_quotient[0], 1'b0};

    reg p4_valid_q;
    reg [2:0] p4_pass_q;
    reg [7:0] p4_x_q;
    reg [1:0] p4_level_q;
    reg p4_buffer_q;
    reg p4_sof_q;
    reg [7:0] p4_cx_q;
    reg [2:0] p4_cy_q;
    reg [7:0] p4_word_q;
    reg [7:0] p4_quotient_q;
    reg [1:0] p4_rotate_q;
    reg [1:0] p4_offset_q;
    reg p4_group_q;
    reg [11:0] p4_hit_q;
    reg [7:0] p4_base_q [0:1];
    reg [7:0] p4_beats_q [0:1];
    reg [1:0] p4_in_frame_q;
    reg p4_cur_ok_q;

    always @(posedge clk) begin
        if (reset) begin
            p4_valid_q <= 1'b0;
        end else if (advance) begin
            p4_valid_q <= p3_valid_q;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            p4_pass_q <= p3_pass_q;
            p4_x_q <= p3_x_q;
            p4_level_q <= p3_level_q;
            p4_buffer_q <= p3_buffer_q;
            p4_sof_q <= p3_sof_q;
            p4_cx_q <= p3_cx_q;
            p4_cy_q <= p3_cy_q;
            p4_word_q <= p3_word_q;
            p4_quotient_q <= quotient;
            p4_rotate_q <= rotate;
            p4_offset_q <= p3_offset_q;
            p4_group_q <= p3_group_q;
            p4_hit_q <= hit;
            p4_base_q[0] <= hit_base[0];
            p4_base_q[1] <= hit_base[1];
            p4_beats_q[0] <= hit_beats[0];
            p4_beats_q[1] <= hit_beats[1];
            p4_in_frame_q <= in_frame;
            p4_cur_ok_q <= p3_cur_ok_q;
        end
    end

    // Fifth stage: bank addresses and masks
    integer group;
    integer bank;
    reg [7:0] bank_address [0:5];
    reg [5:0] beat_mask [0:1];
    reg [11:0] mask;

    function [7:0] base_of;
        input [1:0] level;
        input [2:0] number;
        begin
            case (level)
                2'd0: base_of = {5'd0, number} * 8'd22;
                2'd1: base_of = 8'd132 + {5'd0, number} * 8'd11;
                default: base_of = 8'd198 + {5'd0, number} * 8'd6;
            endcase
        end
    endfunction

    always @(*) begin
        for (group = 0; group < 2; group = group + 1) begin
            for (bank = 0; bank < 3; bank = bank + 1) begin
                bank_address[3*group+bank] = p4_base_q[group] + p4_quotient_q + {7'd0, bank < p4_rotate_q};
            end
        end
    end

    // Beat 2 * word + k of the segment is kept if it lies right of column 0
    // and below the slot's beat count; the limit is taken as beats - 2 * word.
    wire word_low = p4_word_q[7];
    wire [5:0] left_ok = word_low ? ((p4_word_q == 8'hff) ? 6'b111100 : ((p4_word_q == 8'hfe) ? 6'b110000 : 6'b000000)) : 6'b111111;
    reg [9:0] beat_limit [0:1];
    integer side;
    integer k;

    always @(*) begin
        for (side = 0; side < 2; side = side + 1) begin
            beat_limit[side] = {2'b00, p4_beats_q[side]} - {p4_word_q[7], p4_word_q, 1'b0};
            for (k = 0; k < 6; k = k + 1) begin
                beat_mask[side][k] = p4_in_frame_q[side] & (|p4_hit_q[6*side +: 6]) & left_ok[k] & ~beat_limit[side][9] & (beat_limit[side][8:0] > k[8:0]);
            end
        end
        mask = {beat_mask[1], beat_mask[0]};
    end

    reg p5_valid_q;
    reg [2:0] p5_pass_q;
    reg [7:0] p5_x_q;
    reg [1:0] p5_level_q;
    reg p5_buffer_q;
    reg p5_sof_q;
    reg [7:0] p5_cx_q;
    reg [2:0] p5_cy_q;
    reg [1:0] p5_rotate_q;
    reg [1:0] p5_offset_q;
    reg p5_group_q;
    reg [11:0] p5_mask_q;
    reg p5_cur_ok_q;
    reg [47:0] p5_address_q;
    reg p5_read_q;
    reg missing_q;

    wire p4_read = p4_valid_q & ~p4_x_q[0];
    wire [5:0] row_hit = p4_group_q ? p4_hit_q[11:6] : p4_hit_q[5:0];
    wire missing = p4_valid_q & p4_in_frame_q[p4_group_q] & ~|row_hit;

    always @(posedge clk) begin
        if (reset) begin
            p5_valid_q <= 1'b0;
            p5_read_q <= 1'b0;
            missing_q <= 1'b0;
        end else begin
            if (advance) begin
                p5_valid_q <= p4_valid_q;
                p5_read_q <= p4_read;
            end
            missing_q <= advance & missing;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            p5_pass_q <= p4_pass_q;
            p5_x_q <= p4_x_q;
            p5_level_q <= p4_level_q;
            p5_buffer_q <= p4_buffer_q;
            p5_sof_q <= p4_sof_q;
            p5_cx_q <= p4_cx_q;
            p5_cy_q <= p4_cy_q;
            p5_rotate_q <= p4_rotate_q;
            p5_offset_q <= p4_offset_q;
            p5_group_q <= p4_group_q;
            p5_mask_q <= mask;
            p5_cur_ok_q <= p4_cur_ok_q;
            p5_address_q <= {bank_address[5], bank_address[4], bank_address[3], bank_address[2], bank_address[1], bank_address[0]};
        end
    end

    // Write grant: the engine reads at the next edge unless it holds or the
    // pair at the read stage is in its second cycle
    wire read_next = (stall_q ? p5_read_q : p4_read) & ~stall_next;
    reg grant_q;

    always @(posedge clk) begin
        if (reset) begin
            grant_q <= 1'b0;
        end else begin
            grant_q <= ~read_next;
        end
    end

    // Macro ports
    wire engine_read = p5_read_q & ~stall_q;
    wire write_now = ring_wr_req & grant_q;
    wire [5:0] write_select = {5'd0, write_now} << ring_wr_macro;

    assign ring_ce = {6{engine_read}} | write_select;
    assign ring_we = write_select;
    assign ring_addr = grant_q ? {6{ring_wr_addr}} : p5_address_q;
    assign ring_wr_ack = write_now;

    assign row_rd_ce = engine_read;
    assign row_rd_buffer = p5_buffer_q;
    assign row_rd_addr = p5_x_q[7:1];

    // Outputs
    assign slot_ok = slot_ok_q;
    assign frame_ok = frame_ok_q;
    assign missing_row = missing_q;
    assign p5_valid = p5_valid_q;
    assign p5_phase = p5_x_q[0];
    assign p5_pass = p5_pass_q;
    assign p5_x = p5_x_q;
    assign p5_level = p5_level_q;
    assign p5_cx = p5_cx_q;
    assign p5_cy = p5_cy_q;
    assign p5_sof = p5_sof_q;
    assign p5_buffer = p5_buffer_q;
    assign p5_rotate = p5_rotate_q;
    assign p5_group = p5_group_q;
    assign p5_offset = p5_offset_q;
    assign p5_mask = p5_mask_q;
    assign p5_cur_ok = p5_cur_ok_q;

endmodule
