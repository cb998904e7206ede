// Miter for sign-off's mutant 108: the reset value of ingest's slot_close_q
// inverted (rtl/ofe_ingest.v, the block at line 645). Ingest and ring both
// take the core logic reset (reset in palmela_ofe, reset_logic of
// u_core_reset), and slot_close_q feeds only u_ring.slot_close, so under the
// mutation the ring sees slot_close | reset_d, with reset_d that reset one
// clock later. Copy a gets slot_close, copy b gets slot_close | reset_d; all
// other inputs are shared and free. Both copies start in the same arbitrary
// state (reset_d 0), so runs without a reset, reset in the first cycle and
// resets at any later cycle are all covered. Every output of the ring must be
// equal in every cycle.
//
// The helper assertions are the invariants that make the proof inductive:
// the two copies hold the same state except for the beat counts of tags that
// are not valid, and in the cycle after a reset no tag is valid. NO_HELPERS
// leaves them out, for PDR and the negative checks.
//
// Negative checks, which must fail:
//   BROKEN_EXTRA     copy b's slot_close also ORed with a free input, a close
//                    at any time, which can rewrite the count of an open tag
//   BROKEN_NO_RESET  the ring copies take a reset of their own (ring_reset),
//                    so ingest's reset pulse no longer comes with the tag
//                    invalidation
module slot_close_miter (
    input clk,
    input reset,
`ifdef BROKEN_EXTRA
    input extra_close,
`endif
`ifdef BROKEN_NO_RESET
    input ring_reset,
`endif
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
    input row_push,
    input [1:0] row_level,
    input row_frame,
    input [7:0] row_number,
    input [1:0] busy,
    input [3:0] busy_level,
    input [1:0] busy_frame,
    input [15:0] busy_row,
    input ring_wr_req,
    input [2:0] ring_wr_macro,
    input [7:0] ring_wr_addr
);

    // First cycle, for the common initial state
    reg init_q = 1'b1;

    always @(posedge clk) begin
        init_q <= 1'b0;
    end

    // The mutated slot_close_q: reset loads 1, so its output is high in each
    // cycle after a cycle of reset
    reg reset_d = 1'b0;

    always @(posedge clk) begin
        reset_d <= reset;
    end

`ifdef BROKEN_EXTRA
    wire close_b = slot_close | reset_d | extra_close;
`else
    wire close_b = slot_close | reset_d;
`endif

`ifdef BROKEN_NO_RESET
    wire ring_reset_in = ring_reset;
`else
    wire ring_reset_in = reset;
`endif

    // Outputs of each copy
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

`define SHARED_INPUTS \
        .clk(clk), .reset(ring_reset_in), .stall_q(stall_q), .stall_next(stall_next), \
        .p1_valid(p1_valid), .p1_pass(p1_pass), .p1_x(p1_x), .p1_level(p1_level), \
        .p1_buffer(p1_buffer), .p1_row(p1_row), .p1_frame(p1_frame), .p1_height(p1_height), \
        .p1_beats(p1_beats), .p1_sof(p1_sof), .p2_cx(p2_cx), .p2_cy(p2_cy), \
        .slot_level(slot_level), .slot_frame(slot_frame), .slot_row(slot_row), \
        .slot_open(slot_open), .slot_beats(slot_beats), .frame_start(frame_start), \
        .row_push(row_push), .row_level(row_level), .row_frame(row_frame), .row_number(row_number), \
        .busy(busy), .busy_level(busy_level), .busy_frame(busy_frame), .busy_row(busy_row), \
        .ring_wr_req(ring_wr_req), .ring_wr_macro(ring_wr_macro), .ring_wr_addr(ring_wr_addr)

`define COPY_OUTPUTS(x) \
        .slot_ok(x``_slot_ok), .frame_ok(x``_frame_ok), .missing_row(x``_missing_row), \
        .ring_wr_ack(x``_ring_wr_ack), .ring_ce(x``_ring_ce), .ring_we(x``_ring_we), \
        .ring_addr(x``_ring_addr), .row_rd_ce(x``_row_rd_ce), .row_rd_buffer(x``_row_rd_buffer), \
        .row_rd_addr(x``_row_rd_addr), .p5_valid(x``_p5_valid), .p5_phase(x``_p5_phase), \
        .p5_pass(x``_p5_pass), .p5_x(x``_p5_x), .p5_level(x``_p5_level), .p5_cx(x``_p5_cx), \
        .p5_cy(x``_p5_cy), .p5_sof(x``_p5_sof), .p5_buffer(x``_p5_buffer), \
        .p5_rotate(x``_p5_rotate), .p5_group(x``_p5_group), .p5_offset(x``_p5_offset), \
        .p5_mask(x``_p5_mask), .p5_cur_ok(x``_p5_cur_ok)

    ofe_ring a (
        `SHARED_INPUTS,
        .slot_close(slot_close),
        `COPY_OUTPUTS(a)
    );

    ofe_ring b (
        `SHARED_INPUTS,
        .slot_close(close_b),
        `COPY_OUTPUTS(b)
    );

    // State of the two copies; the beat counts separately
`define SAME(r) (a.r == b.r)

    wire same_registers =
        `SAME(tag_valid_q) && `SAME(open_index_q) && `SAME(frame_bit_q) &&
        `SAME(slot_ok_q) && `SAME(frame_ok_q) && `SAME(missing_q) && `SAME(grant_q) &&
        `SAME(p2_valid_q) && `SAME(p2_pass_q) && `SAME(p2_x_q) && `SAME(p2_level_q) &&
        `SAME(p2_buffer_q) && `SAME(p2_row_q) && `SAME(p2_frame_q) && `SAME(p2_height_q) &&
        `SAME(p2_beats_q) && `SAME(p2_sof_q) &&
        `SAME(p3_valid_q) && `SAME(p3_pass_q) && `SAME(p3_x_q) && `SAME(p3_level_q) &&
        `SAME(p3_buffer_q) && `SAME(p3_row_q) && `SAME(p3_frame_q) && `SAME(p3_height_q) &&
        `SAME(p3_sof_q) && `SAME(p3_cx_q) && `SAME(p3_cy_q) && `SAME(p3_word_q) &&
        `SAME(p3_offset_q) && `SAME(p3_group_q) && `SAME(p3_row_offset_q[0]) &&
        `SAME(p3_row_offset_q[1]) && `SAME(p3_cur_ok_q) &&
        `SAME(p4_valid_q) && `SAME(p4_pass_q) && `SAME(p4_x_q) && `SAME(p4_level_q) &&
        `SAME(p4_buffer_q) && `SAME(p4_sof_q) && `SAME(p4_cx_q) && `SAME(p4_cy_q) &&
        `SAME(p4_word_q) && `SAME(p4_quotient_q) && `SAME(p4_rotate_q) && `SAME(p4_offset_q) &&
        `SAME(p4_group_q) && `SAME(p4_hit_q) && `SAME(p4_base_q[0]) && `SAME(p4_base_q[1]) &&
        `SAME(p4_beats_q[0]) && `SAME(p4_beats_q[1]) && `SAME(p4_in_frame_q) &&
        `SAME(p4_cur_ok_q) &&
        `SAME(p5_valid_q) && `SAME(p5_pass_q) && `SAME(p5_x_q) && `SAME(p5_level_q) &&
        `SAME(p5_buffer_q) && `SAME(p5_sof_q) && `SAME(p5_cx_q) && `SAME(p5_cy_q) &&
        `SAME(p5_rotate_q) && `SAME(p5_offset_q) && `SAME(p5_group_q) && `SAME(p5_mask_q) &&
        `SAME(p5_cur_ok_q) && `SAME(p5_address_q) && `SAME(p5_read_q);

    wire [35:0] same_tag;
    wire [35:0] same_beats;

    genvar i;
    generate
        for (i = 0; i < 36; i = i + 1) begin : g_tag
            assign same_tag[i] = `SAME(tag_frame_q[i]) && `SAME(tag_row_q[i]);
            assign same_beats[i] = `SAME(tag_beats_q[i]);
        end
    endgenerate

    // Common initial state
    always @(*) begin
        if (init_q) begin
            assume (same_registers && (&same_tag) && (&same_beats));
        end
    end

    // The claim: every output equal in every cycle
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

`ifndef NO_HELPERS
    // Helper invariants
    always @(*) begin
        assert (same_registers);
        assert (&(same_tag | ~a.tag_valid_q));
        assert (&(same_beats | ~a.tag_valid_q));
        if (reset_d) begin
            assert (a.tag_valid_q == 36'd0);
        end
    end
`endif

endmodule
