// Miter of the centre predictor, release 1.4 as copy a (ofe_center_release14)
// against release 1.4.1 as copy b (ofe_center_release141). Both copies share
// every input, and copy b's rows input is held at ROWS (48 unless the task
// sets it). Every register starts arbitrary but equal in both copies, and
// reset is free from the first cycle on. NO_HELPERS leaves out the
// whole-state equality, which is what makes the claim inductive, for the
// negative checks. COVER_DIFFERENCE swaps the output claim for a cover of an
// output difference.

`ifndef ROWS
`define ROWS 48
`endif

`define SAME(r) (a.r == b.r)

module center_pivot_miter (
    input clk,
    input reset,
    input rst_fab_n,
    input gyro_toggle,
    input [47:0] gyro_sample,
    input start,
    input [5:0] row,
    input [15:0] gain_x,
    input [15:0] gain_y,
    input [15:0] gain_roll
);

    // First cycle
    reg first_q = 1'b1;

    always @(posedge clk) begin
        first_q <= 1'b0;
    end

    // Copies
    wire [5:0] rows = `ROWS;
    wire a_done, b_done;
    wire [7:0] a_cx, b_cx;
    wire [1:0] a_cy, b_cy;

`define CENTER_INPUTS \
        .clk(clk), .reset(reset), .rst_fab_n(rst_fab_n), .gyro_toggle(gyro_toggle), \
        .gyro_sample(gyro_sample), .start(start), .row(row), .gain_x(gain_x), \
        .gain_y(gain_y), .gain_roll(gain_roll)

    ofe_center_release14 a (
        `CENTER_INPUTS,
        .done(a_done),
        .cx(a_cx),
        .cy(a_cy)
    );

    ofe_center_release141 b (
        `CENTER_INPUTS,
        .rows(rows),
        .done(b_done),
        .cx(b_cx),
        .cy(b_cy)
    );

    // Register state. This must name all 24 registers of ofe_center, since a
    // register left out starts free in copy b and the proof no longer holds.
    wire same_sync = `SAME(u_toggle_sync.stage1) && `SAME(u_toggle_sync.stage2) &&
        `SAME(u_fabric_reset_sync.stage1) && `SAME(u_fabric_reset_sync.stage2);
    wire same_rate = `SAME(toggle_seen_q) && `SAME(rate_q);
    wire same_held = `SAME(held_rate_x_q) && `SAME(held_rate_y_q) && `SAME(held_gain_x_q) &&
        `SAME(held_gain_y_q) && `SAME(held_gain_roll_q);
    wire same_booth = `SAME(phase_q) && `SAME(step_q) && `SAME(multiplicand_q) &&
        `SAME(multiplier_one_q) && `SAME(multiplier_two_q) && `SAME(previous_one_q) &&
        `SAME(previous_two_q) && `SAME(accumulator_q) && `SAME(low_q) && `SAME(round_x_q);
    wire same_results = `SAME(cx_q) && `SAME(cy_q) && `SAME(done_q);
    wire same_state = same_sync && same_rate && same_held && same_booth && same_results;

    always @(*) begin
        if (first_q) begin
            assume (same_state);
        end
    end

    wire same_outputs = (a_done == b_done) && (a_cx == b_cx) && (a_cy == b_cy);

`ifdef COVER_DIFFERENCE
    // A legal row of the smaller frame
    always @(*) begin
        assume (row < rows);
        cover (!same_outputs);
    end
`else
    always @(*) begin
        assert (a_done == b_done);
        assert (a_cx == b_cx);
        assert (a_cy == b_cy);
    end
`endif

`ifndef NO_HELPERS
    always @(*) begin
        assert (same_state);
    end
`endif

endmodule
