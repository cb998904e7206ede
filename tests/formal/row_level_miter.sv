// Miters for sign-off's mutant 22 on release 1.2, in which ingest's
// row_level_q[1] loads 1 in every cycle without close_current. The ingest
// miter shows that the mutated ingest drives every output as release 1.2
// does, row_level too whenever row_push is high; the readers miter shows that
// ring and sequencer, the only units that take row_level, ignore its value
// while row_push is low. NO_HELPERS leaves out the state equalities that make
// both claims inductive, for the negative checks.

`define SAME(r) (a.r == b.r)

module row_level_ingest_miter (
    input clk,
    input test_mode,
    input reset,
    input reset_port,
    input feat_valid,
    input [127:0] feat_data,
    input [15:0] feat_hdr,
    input row_done,
    input ring_wr_ack,
    input slot_ok,
    input frame_ok,
    input missing_row,
    input center_done,
    input [7:0] center_cx,
    input [1:0] center_cy
);

    // First step. The clock starts low, so that no copy sees an edge from
    // the power-up values of the sampled clock and data that clk2fflogic adds.
    reg first_q = 1'b1;

    always @(posedge clk) begin
        first_q <= 1'b0;
    end

    // Copies
    wire a_feat_ready, b_feat_ready;
    wire a_row_we, b_row_we;
    wire a_row_buffer, b_row_buffer;
    wire [6:0] a_row_addr, b_row_addr;
    wire [127:0] a_row_wdata, b_row_wdata;
    wire a_row_push, b_row_push;
    wire [1:0] a_row_level, b_row_level;
    wire a_row_frame, b_row_frame;
    wire [7:0] a_row_number, b_row_number;
    wire [7:0] a_row_beats, b_row_beats;
    wire [5:0] a_row_rows, b_row_rows;
    wire [7:0] a_row_cx, b_row_cx;
    wire [1:0] a_row_cy, b_row_cy;
    wire a_row_sof, b_row_sof;
    wire a_ring_wr_req, b_ring_wr_req;
    wire [2:0] a_ring_wr_macro, b_ring_wr_macro;
    wire [7:0] a_ring_wr_addr, b_ring_wr_addr;
    wire [255:0] a_ring_wr_data, b_ring_wr_data;
    wire [1:0] a_slot_level, b_slot_level;
    wire a_slot_frame, b_slot_frame;
    wire [7:0] a_slot_row, b_slot_row;
    wire a_slot_open, b_slot_open;
    wire a_slot_close, b_slot_close;
    wire [7:0] a_slot_beats, b_slot_beats;
    wire a_frame_start, b_frame_start;
    wire [3:0] a_status_err, b_status_err;
    wire a_center_start, b_center_start;
    wire [5:0] a_center_row, b_center_row;
    wire [15:0] a_gain_x, b_gain_x;
    wire [15:0] a_gain_y, b_gain_y;
    wire [15:0] a_gain_roll, b_gain_roll;

`define INGEST_INPUTS \
        .clk(clk), .test_mode(test_mode), .reset(reset), .reset_port(reset_port), \
        .feat_valid(feat_valid), .feat_data(feat_data), .feat_hdr(feat_hdr), \
        .row_done(row_done), .ring_wr_ack(ring_wr_ack), .slot_ok(slot_ok), \
        .frame_ok(frame_ok), .missing_row(missing_row), .center_done(center_done), \
        .center_cx(center_cx), .center_cy(center_cy)

`define INGEST_OUTPUTS(x) \
        .feat_ready(x``_feat_ready), .row_we(x``_row_we), .row_buffer(x``_row_buffer), \
        .row_addr(x``_row_addr), .row_wdata(x``_row_wdata), .row_push(x``_row_push), \
        .row_level(x``_row_level), .row_frame(x``_row_frame), .row_number(x``_row_number), \
        .row_beats(x``_row_beats), .row_rows(x``_row_rows), .row_cx(x``_row_cx), \
        .row_cy(x``_row_cy), .row_sof(x``_row_sof), .ring_wr_req(x``_ring_wr_req), \
        .ring_wr_macro(x``_ring_wr_macro), .ring_wr_addr(x``_ring_wr_addr), \
        .ring_wr_data(x``_ring_wr_data), .slot_level(x``_slot_level), \
        .slot_frame(x``_slot_frame), .slot_row(x``_slot_row), .slot_open(x``_slot_open), \
        .slot_close(x``_slot_close), .slot_beats(x``_slot_beats), \
        .frame_start(x``_frame_start), .status_err(x``_status_err), \
        .center_start(x``_center_start), .center_row(x``_center_row), \
        .gain_x(x``_gain_x), .gain_y(x``_gain_y), .gain_roll(x``_gain_roll)

    ofe_ingest_release12 a (
        `INGEST_INPUTS,
        `INGEST_OUTPUTS(a)
    );

    ofe_ingest_mutant b (
        `INGEST_INPUTS,
        `INGEST_OUTPUTS(b)
    );

    // Register state but row_level_q
    wire same_gated =
        `SAME(queue_tag_q[0]) && `SAME(queue_tag_q[1]) && `SAME(queue_tag_q[2]) &&
        `SAME(queue_data_q[0]) && `SAME(queue_data_q[1]) && `SAME(queue_data_q[2]) &&
        `SAME(row_buffer_q) && `SAME(row_addr_q) && `SAME(row_wdata_q) &&
        `SAME(low_half_q) &&
        `SAME(ring_wr_macro_q) && `SAME(ring_wr_addr_q) && `SAME(ring_wr_data_q);

    wire same_unreset = same_gated &&
        `SAME(input_header_q) && `SAME(input_data_q) &&
        `SAME(open_previous_q) && `SAME(open_level_q) && `SAME(open_row_q) &&
        `SAME(open_next_index_q) && `SAME(open_at_end_q) && `SAME(center_row_q) &&
        `SAME(active_previous_q) && `SAME(active_level_q) && `SAME(active_row_q) &&
        `SAME(active_frame_q) && `SAME(active_rows_q) && `SAME(active_sof_q) &&
        `SAME(active_count_q) &&
        `SAME(row_frame_q) && `SAME(row_number_q) &&
        `SAME(row_beats_q) && `SAME(row_rows_q) && `SAME(row_cx_q) && `SAME(row_cy_q) &&
        `SAME(row_sof_q) &&
        `SAME(result_cx_q[0]) && `SAME(result_cx_q[1]) &&
        `SAME(result_cy_q[0]) && `SAME(result_cy_q[1]) &&
        `SAME(slot_level_q) && `SAME(slot_frame_q) && `SAME(slot_row_q) &&
        `SAME(slot_beats_q) && `SAME(slot_base_q) && `SAME(ring_bank_q) &&
        `SAME(ring_bank_word_q) && `SAME(final_sent_q);

    wire same_reset =
        `SAME(feat_ready_q) && `SAME(input_valid_q) && `SAME(open_q) &&
        `SAME(shadow_gain_x_q) && `SAME(shadow_gain_y_q) && `SAME(shadow_gain_roll_q) &&
        `SAME(shadow_rows_q) &&
        `SAME(frame_gain_x_q) && `SAME(frame_gain_y_q) && `SAME(frame_gain_roll_q) &&
        `SAME(frame_rows_q) && `SAME(frame_bit_q) && `SAME(synced_q) &&
        `SAME(sof_pending_q) && `SAME(status_q) &&
        `SAME(center_start_q) && `SAME(center_busy_q) && `SAME(centers_pending_q) &&
        `SAME(queue_head_q) && `SAME(queue_tail_q) && `SAME(queue_count_q) &&
        `SAME(closed_before_q) && `SAME(opened_q) && `SAME(written_q) &&
        `SAME(active_q) && `SAME(row_we_q) && `SAME(row_push_q) &&
        `SAME(fill_q) && `SAME(done_pointer_q) && `SAME(buffer_busy_q) &&
        `SAME(result_valid_q) && `SAME(result_write_q) && `SAME(result_read_q) &&
        `SAME(query_q) && `SAME(slot_open_q) && `SAME(slot_close_q) &&
        `SAME(frame_start_q) && `SAME(ring_wr_req_q);

    // Common start state, row_level_q included
    always @(*) begin
        if (first_q) begin
            assume (!clk);
            assume (same_unreset && same_reset && `SAME(row_level_q));
        end
    end

    // Outputs
    always @(*) begin
        assert (a_feat_ready == b_feat_ready);
        assert (a_row_we == b_row_we);
        assert (a_row_buffer == b_row_buffer);
        assert (a_row_addr == b_row_addr);
        assert (a_row_wdata == b_row_wdata);
        assert (a_row_push == b_row_push);
`ifdef UNMASKED
        assert (a_row_level == b_row_level);
`else
        if (a_row_push) begin
            assert (a_row_level == b_row_level);
        end
`endif
        assert (a_row_frame == b_row_frame);
        assert (a_row_number == b_row_number);
        assert (a_row_beats == b_row_beats);
        assert (a_row_rows == b_row_rows);
        assert (a_row_cx == b_row_cx);
        assert (a_row_cy == b_row_cy);
        assert (a_row_sof == b_row_sof);
        assert (a_ring_wr_req == b_ring_wr_req);
        assert (a_ring_wr_macro == b_ring_wr_macro);
        assert (a_ring_wr_addr == b_ring_wr_addr);
        assert (a_ring_wr_data == b_ring_wr_data);
        assert (a_slot_level == b_slot_level);
        assert (a_slot_frame == b_slot_frame);
        assert (a_slot_row == b_slot_row);
        assert (a_slot_open == b_slot_open);
        assert (a_slot_close == b_slot_close);
        assert (a_slot_beats == b_slot_beats);
        assert (a_frame_start == b_frame_start);
        assert (a_status_err == b_status_err);
        assert (a_center_start == b_center_start);
        assert (a_center_row == b_center_row);
        assert (a_gain_x == b_gain_x);
        assert (a_gain_y == b_gain_y);
        assert (a_gain_roll == b_gain_roll);
    end

`ifndef NO_HELPERS
    // Helper invariants: row_push_q is set only by an edge with
    // close_current, which loads row_level_q in both copies
    always @(*) begin
        assert (same_unreset && same_reset);
        assert (a.row_level_q[0] == b.row_level_q[0]);
        if (a.row_push_q) begin
            assert (`SAME(row_level_q));
        end
    end
`endif

endmodule

module row_level_readers_miter (
    input clk,
    input reset,
    input row_push,
    input [1:0] row_level,
    input [1:0] row_level_other,
`ifdef BROKEN_FREE
    input [1:0] row_level_free,
`endif
    input row_frame,
    input [7:0] row_number,
    input [7:0] row_beats,
    input [5:0] row_rows,
    input [7:0] row_cx,
    input [1:0] row_cy,
    input row_sof,
    input fifo_nearly_full,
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
    input slot_open,
    input slot_close,
    input [7:0] slot_beats,
    input frame_start,
    input [1:0] busy,
    input [3:0] busy_level,
    input [1:0] busy_frame,
    input [15:0] busy_row,
    input ring_wr_req,
    input [2:0] ring_wr_macro,
    input [7:0] ring_wr_addr
);

    // First cycle, for the common start state
    reg init_q = 1'b1;

    always @(posedge clk) begin
        init_q <= 1'b0;
    end

    // The mutant's row_level: right while row_push is high, anything else
    // while it is low. BROKEN_FREE makes it anything in every cycle.
`ifdef BROKEN_FREE
    wire [1:0] level_b = row_level_free;
`else
    wire [1:0] level_b = row_push ? row_level : row_level_other;
`endif

    // Ring copies; the ring's inputs from the sequencer are free and shared
    wire a_slot_ok, b_slot_ok;
    wire a_frame_ok, b_frame_ok;
    wire a_missing_row, b_missing_row;
    wire a_ring_wr_ack, b_ring_wr_ack;
    wire [5:0] a_ring_ce, b_ring_ce;
    wire [5:0] a_ring_we, b_ring_we;
    wire [47:0] a_ring_addr, b_ring_addr;
    wire a_row_rd_ce, b_row_rd_ce;
    wire a_row_rd_buffer, b_row_rd_buffer;
    wire [6:0] a_row_rd_addr, b_row_rd_addr;
    wire a_p5_valid, b_p5_valid;
    wire a_p5_phase, b_p5_phase;
    wire [2:0] a_p5_pass, b_p5_pass;
    wire [7:0] a_p5_x, b_p5_x;
    wire [1:0] a_p5_level, b_p5_level;
    wire [7:0] a_p5_cx, b_p5_cx;
    wire [2:0] a_p5_cy, b_p5_cy;
    wire a_p5_sof, b_p5_sof;
    wire a_p5_buffer, b_p5_buffer;
    wire [1:0] a_p5_rotate, b_p5_rotate;
    wire a_p5_group, b_p5_group;
    wire [1:0] a_p5_offset, b_p5_offset;
    wire [11:0] a_p5_mask, b_p5_mask;
    wire a_p5_cur_ok, b_p5_cur_ok;

`define RING_INPUTS \
        .clk(clk), .reset(reset), .stall_q(stall_q), .stall_next(stall_next), \
        .p1_valid(p1_valid), .p1_pass(p1_pass), .p1_x(p1_x), .p1_level(p1_level), \
        .p1_buffer(p1_buffer), .p1_row(p1_row), .p1_frame(p1_frame), .p1_height(p1_height), \
        .p1_beats(p1_beats), .p1_sof(p1_sof), .p2_cx(p2_cx), .p2_cy(p2_cy), \
        .slot_level(slot_level), .slot_frame(slot_frame), .slot_row(slot_row), \
        .slot_open(slot_open), .slot_close(slot_close), .slot_beats(slot_beats), \
        .frame_start(frame_start), .row_push(row_push), .row_frame(row_frame), \
        .row_number(row_number), .busy(busy), .busy_level(busy_level), \
        .busy_frame(busy_frame), .busy_row(busy_row), .ring_wr_req(ring_wr_req), \
        .ring_wr_macro(ring_wr_macro), .ring_wr_addr(ring_wr_addr)

`define RING_OUTPUTS(x) \
        .slot_ok(x``_slot_ok), .frame_ok(x``_frame_ok), .missing_row(x``_missing_row), \
        .ring_wr_ack(x``_ring_wr_ack), .ring_ce(x``_ring_ce), .ring_we(x``_ring_we), \
        .ring_addr(x``_ring_addr), .row_rd_ce(x``_row_rd_ce), .row_rd_buffer(x``_row_rd_buffer), \
        .row_rd_addr(x``_row_rd_addr), .p5_valid(x``_p5_valid), .p5_phase(x``_p5_phase), \
        .p5_pass(x``_p5_pass), .p5_x(x``_p5_x), .p5_level(x``_p5_level), .p5_cx(x``_p5_cx), \
        .p5_cy(x``_p5_cy), .p5_sof(x``_p5_sof), .p5_buffer(x``_p5_buffer), \
        .p5_rotate(x``_p5_rotate), .p5_group(x``_p5_group), .p5_offset(x``_p5_offset), \
        .p5_mask(x``_p5_mask), .p5_cur_ok(x``_p5_cur_ok)

    ofe_ring ring_a (
        `RING_INPUTS,
        .row_level(row_level),
        `RING_OUTPUTS(a)
    );

    ofe_ring ring_b (
        `RING_INPUTS,
        .row_level(level_b),
        `RING_OUTPUTS(b)
    );

    // Sequencer copies
    wire a_row_done, b_row_done;
    wire a_stall_next, b_stall_next;
    wire a_stall_q, b_stall_q;
    wire a_stall_d, b_stall_d;
    wire [1:0] a_busy, b_busy;
    wire [3:0] a_busy_level, b_busy_level;
    wire [1:0] a_busy_frame, b_busy_frame;
    wire [15:0] a_busy_row, b_busy_row;
    wire [7:0] a_p0_x, b_p0_x;
    wire a_p1_valid, b_p1_valid;
    wire [2:0] a_p1_pass, b_p1_pass;
    wire [7:0] a_p1_x, b_p1_x;
    wire [1:0] a_p1_level, b_p1_level;
    wire a_p1_buffer, b_p1_buffer;
    wire [7:0] a_p1_row, b_p1_row;
    wire a_p1_frame, b_p1_frame;
    wire [7:0] a_p1_height, b_p1_height;
    wire [7:0] a_p1_beats, b_p1_beats;
    wire [7:0] a_p1_cx, b_p1_cx;
    wire [2:0] a_p1_cy, b_p1_cy;
    wire a_p1_sof, b_p1_sof;

`define SEQUENCER_INPUTS \
        .clk(clk), .reset(reset), .row_push(row_push), .row_frame(row_frame), \
        .row_number(row_number), .row_beats(row_beats), .row_rows(row_rows), \
        .row_cx(row_cx), .row_cy(row_cy), .row_sof(row_sof), \
        .fifo_nearly_full(fifo_nearly_full)

`define SEQUENCER_OUTPUTS(x) \
        .row_done(x``_row_done), .stall_next(x``_stall_next), .stall_q(x``_stall_q), \
        .stall_d(x``_stall_d), .busy(x``_busy), .busy_level(x``_busy_level), \
        .busy_frame(x``_busy_frame), .busy_row(x``_busy_row), .p0_x(x``_p0_x), \
        .p1_valid(x``_p1_valid), .p1_pass(x``_p1_pass), .p1_x(x``_p1_x), \
        .p1_level(x``_p1_level), .p1_buffer(x``_p1_buffer), .p1_row(x``_p1_row), \
        .p1_frame(x``_p1_frame), .p1_height(x``_p1_height), .p1_beats(x``_p1_beats), \
        .p1_cx(x``_p1_cx), .p1_cy(x``_p1_cy), .p1_sof(x``_p1_sof)

    ofe_sequencer sequencer_a (
        `SEQUENCER_INPUTS,
        .row_level(row_level),
        `SEQUENCER_OUTPUTS(a)
    );

    ofe_sequencer sequencer_b (
        `SEQUENCER_INPUTS,
        .row_level(level_b),
        `SEQUENCER_OUTPUTS(b)
    );

    // Ring state
`define SAME_RING(r) (ring_a.r == ring_b.r)

    wire same_ring_registers =
        `SAME_RING(tag_valid_q) && `SAME_RING(open_index_q) && `SAME_RING(frame_bit_q) &&
        `SAME_RING(slot_ok_q) && `SAME_RING(frame_ok_q) && `SAME_RING(missing_q) &&
        `SAME_RING(grant_q) &&
        `SAME_RING(p2_valid_q) && `SAME_RING(p2_pass_q) && `SAME_RING(p2_x_q) &&
        `SAME_RING(p2_level_q) && `SAME_RING(p2_buffer_q) && `SAME_RING(p2_row_q) &&
        `SAME_RING(p2_frame_q) && `SAME_RING(p2_height_q) && `SAME_RING(p2_beats_q) &&
        `SAME_RING(p2_sof_q) &&
        `SAME_RING(p3_valid_q) && `SAME_RING(p3_pass_q) && `SAME_RING(p3_x_q) &&
        `SAME_RING(p3_level_q) && `SAME_RING(p3_buffer_q) && `SAME_RING(p3_row_q) &&
        `SAME_RING(p3_frame_q) && `SAME_RING(p3_height_q) && `SAME_RING(p3_sof_q) &&
        `SAME_RING(p3_cx_q) && `SAME_RING(p3_cy_q) && `SAME_RING(p3_word_q) &&
        `SAME_RING(p3_offset_q) && `SAME_RING(p3_group_q) &&
        `SAME_RING(p3_row_offset_q[0]) && `SAME_RING(p3_row_offset_q[1]) &&
        `SAME_RING(p3_cur_ok_q) &&
        `SAME_RING(p4_valid_q) && `SAME_RING(p4_pass_q) && `SAME_RING(p4_x_q) &&
        `SAME_RING(p4_level_q) && `SAME_RING(p4_buffer_q) && `SAME_RING(p4_sof_q) &&
        `SAME_RING(p4_cx_q) && `SAME_RING(p4_cy_q) && `SAME_RING(p4_word_q) &&
        `SAME_RING(p4_quotient_q) && `SAME_RING(p4_rotate_q) && `SAME_RING(p4_offset_q) &&
        `SAME_RING(p4_group_q) && `SAME_RING(p4_hit_q) &&
        `SAME_RING(p4_base_q[0]) && `SAME_RING(p4_base_q[1]) &&
        `SAME_RING(p4_beats_q[0]) && `SAME_RING(p4_beats_q[1]) &&
        `SAME_RING(p4_in_frame_q) && `SAME_RING(p4_cur_ok_q) &&
        `SAME_RING(p5_valid_q) && `SAME_RING(p5_pass_q) && `SAME_RING(p5_x_q) &&
        `SAME_RING(p5_level_q) && `SAME_RING(p5_buffer_q) && `SAME_RING(p5_sof_q) &&
        `SAME_RING(p5_cx_q) && `SAME_RING(p5_cy_q) && `SAME_RING(p5_rotate_q) &&
        `SAME_RING(p5_offset_q) && `SAME_RING(p5_group_q) && `SAME_RING(p5_mask_q) &&
        `SAME_RING(p5_cur_ok_q) && `SAME_RING(p5_address_q) && `SAME_RING(p5_read_q);

    wire [35:0] same_tag;

    genvar i;
    generate
        for (i = 0; i < 36; i = i + 1) begin : g_tag
            assign same_tag[i] = `SAME_RING(tag_frame_q[i]) && `SAME_RING(tag_row_q[i]) &&
                `SAME_RING(tag_beats_q[i]);
        end
    endgenerate

    wire same_ring = same_ring_registers && (&same_tag);

    // Sequencer state
`define SAME_SEQUENCER(r) (sequencer_a.r == sequencer_b.r)
`define SAME_META(r) (`SAME_SEQUENCER(r[0]) && `SAME_SEQUENCER(r[1]))

    wire same_sequencer =
        `SAME_META(meta_level_q) && `SAME_META(meta_frame_q) && `SAME_META(meta_row_q) &&
        `SAME_META(meta_beats_q) && `SAME_META(meta_rows_q) && `SAME_META(meta_cx_q) &&
        `SAME_META(meta_cy_q) && `SAME_META(meta_sof_q) &&
        `SAME_SEQUENCER(push_pointer_q) && `SAME_SEQUENCER(issue_pointer_q) &&
        `SAME_SEQUENCER(done_pointer_q) && `SAME_SEQUENCER(ready_q) &&
        `SAME_SEQUENCER(busy_q) &&
        `SAME_SEQUENCER(p0_valid_q) && `SAME_SEQUENCER(p0_buffer_q) &&
        `SAME_SEQUENCER(p0_pass_q) && `SAME_SEQUENCER(p0_x_q) &&
        `SAME_SEQUENCER(last_q) && `SAME_SEQUENCER(row_done_q) && `SAME_SEQUENCER(age_q) &&
        `SAME_SEQUENCER(stall_q_r) && `SAME_SEQUENCER(stall_d_r) &&
        `SAME_SEQUENCER(p1_valid_q) && `SAME_SEQUENCER(p1_pass_q) &&
        `SAME_SEQUENCER(p1_x_q) && `SAME_SEQUENCER(p1_level_q) &&
        `SAME_SEQUENCER(p1_buffer_q) && `SAME_SEQUENCER(p1_row_q) &&
        `SAME_SEQUENCER(p1_frame_q) && `SAME_SEQUENCER(p1_height_q) &&
        `SAME_SEQUENCER(p1_beats_q) && `SAME_SEQUENCER(p1_cx_q) &&
        `SAME_SEQUENCER(p1_cy_q) && `SAME_SEQUENCER(p1_sof_q);

    // Common start state
    always @(*) begin
        if (init_q) begin
            assume (same_ring && same_sequencer);
        end
    end

    // Ring outputs
    always @(*) begin
        assert (a_slot_ok == b_slot_ok);
        assert (a_frame_ok == b_frame_ok);
        assert (a_missing_row == b_missing_row);
        assert (a_ring_wr_ack == b_ring_wr_ack);
        assert (a_ring_ce == b_ring_ce);
        assert (a_ring_we == b_ring_we);
        assert (a_ring_addr == b_ring_addr);
        assert (a_row_rd_ce == b_row_rd_ce);
        assert (a_row_rd_buffer == b_row_rd_buffer);
        assert (a_row_rd_addr == b_row_rd_addr);
        assert (a_p5_valid == b_p5_valid);
        assert (a_p5_phase == b_p5_phase);
        assert (a_p5_pass == b_p5_pass);
        assert (a_p5_x == b_p5_x);
        assert (a_p5_level == b_p5_level);
        assert (a_p5_cx == b_p5_cx);
        assert (a_p5_cy == b_p5_cy);
        assert (a_p5_sof == b_p5_sof);
        assert (a_p5_buffer == b_p5_buffer);
        assert (a_p5_rotate == b_p5_rotate);
        assert (a_p5_group == b_p5_group);
        assert (a_p5_offset == b_p5_offset);
        assert (a_p5_mask == b_p5_mask);
        assert (a_p5_cur_ok == b_p5_cur_ok);
    end

    // Sequencer outputs
    always @(*) begin
        assert (a_row_done == b_row_done);
        assert (a_stall_next == b_stall_next);
        assert (a_stall_q == b_stall_q);
        assert (a_stall_d == b_stall_d);
        assert (a_busy == b_busy);
        assert (a_busy_level == b_busy_level);
        assert (a_busy_frame == b_busy_frame);
        assert (a_busy_row == b_busy_row);
        assert (a_p0_x == b_p0_x);
        assert (a_p1_valid == b_p1_valid);
        assert (a_p1_pass == b_p1_pass);
        assert (a_p1_x == b_p1_x);
        assert (a_p1_level == b_p1_level);
        assert (a_p1_buffer == b_p1_buffer);
        assert (a_p1_row == b_p1_row);
        assert (a_p1_frame == b_p1_frame);
        assert (a_p1_height == b_p1_height);
        assert (a_p1_beats == b_p1_beats);
        assert (a_p1_cx == b_p1_cx);
        assert (a_p1_cy == b_p1_cy);
        assert (a_p1_sof == b_p1_sof);
    end

`ifndef NO_HELPERS
    // Helper invariants
    always @(*) begin
        assert (same_ring);
        assert (same_sequencer);
    end
`endif

endmodule
