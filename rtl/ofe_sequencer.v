// Level sequencer. Rows are taken from the two row buffers in push order and
// issued as eight passes of W pixels, one pixel a cycle, with the next row
// following the last pixel of the previous one without a gap. The sequencer
// also keeps the metadata of both buffers, frees a buffer once its last pair
// has been read, and raises the stall from registered state only.
module ofe_sequencer #(
    parameter EMPTY_AGE = 24
) (
    input clk,
    input reset,
    input row_push,
    input [1:0] row_level,
    input row_frame,
    input [7:0] row_number,
    input [7:0] row_beats,
    input [5:0] row_rows,
    input [7:0] row_cx,
    input [1:0] row_cy,
    input row_sof,
    output row_done,
    input fifo_nearly_full,
    output stall_next,
    output stall_q,
    output stall_d,
    output [1:0] busy,
    output [3:0] busy_level,
    output [1:0] busy_frame,
    output [15:0] busy_row,
    output [7:0] p0_x,
    output p1_valid,
    output [2:0] p1_pass,
    output [7:0] p1_x,
    output [1:0] p1_level,
    output p1_buffer,
    output [7:0] p1_row,
    output p1_frame,
    output [7:0] p1_height,
    output [7:0] p1_beats,
    output [7:0] p1_cx,
    output [2:0] p1_cy,
    output p1_sof
);

    reg stall_q_r;
    reg stall_d_r;

    wire advance = ~stall_q_r;

    // Buffer metadata
    reg [1:0] meta_level_q [0:1];
    reg meta_frame_q [0:1];
    reg [7:0] meta_row_q [0:1];
    reg [7:0] meta_beats_q [0:1];
    reg [5:0] meta_rows_q [0:1];
    reg [7:0] meta_cx_q [0:1];
    reg [1:0] meta_cy_q [0:1];
    reg meta_sof_q [0:1];

    reg push_pointer_q;
    reg issue_pointer_q;
    reg done_pointer_q;
    reg [1:0] ready_q;
    reg [1:0] busy_q;

    always @(posedge clk) begin
        if (row_push) begin
            meta_level_q[push_pointer_q] <= row_level;
            meta_frame_q[push_pointer_q] <= row_frame;
            meta_row_q[push_pointer_q] <= row_number;
            meta_beats_q[push_pointer_q] <= row_beats;
            meta_rows_q[push_pointer_q] <= row_rows;
            meta_cx_q[push_pointer_q] <= row_cx;
            meta_cy_q[push_pointer_q] <= row_cy;
            meta_sof_q[push_pointer_q] <= row_sof;
        end
    end

    // Issue counters
    reg p0_valid_q;
    reg p0_buffer_q;
    reg [2:0] p0_pass_q;
    reg [7:0] p0_x_q;

    wire [1:0] level = meta_level_q[p0_buffer_q];
    wire [7:0] last_x = {~level[1] & ~level[0], ~level[1], 6'h3f};
    wire end_of_pass = (p0_x_q == last_x);
    wire end_of_row = p0_valid_q & end_of_pass & (p0_pass_q == 3'd7);
    wire next_in_row = p0_valid_q & ~end_of_row;
    wire start = advance & ~next_in_row & ready_q[issue_pointer_q];

    always @(posedge clk) begin
        if (reset) begin
            p0_valid_q <= 1'b0;
            p0_buffer_q <= 1'b0;
            p0_pass_q <= 3'd0;
            p0_x_q <= 8'd0;
        end else if (advance) begin
            p0_valid_q <= next_in_row | ready_q[issue_pointer_q];
            if (next_in_row) begin
                p0_x_q <= end_of_pass ? 8'd0 : p0_x_q + 8'd1;
                p0_pass_q <= p0_pass_q + {2'b00, end_of_pass};
            end else begin
                p0_x_q <= 8'd0;
                p0_pass_q <= 3'd0;
                p0_buffer_q <= issue_pointer_q;
            end
        end
    end

    // Last pair of a row through the read stage
    reg [5:1] last_q;

    always @(posedge clk) begin
        if (reset) begin
            last_q <= 5'd0;
        end else if (advance) begin
            last_q <= {last_q[4:1], end_of_row};
        end
    end

    wire free = advance & last_q[5];

    // Buffer flags
    always @(posedge clk) begin
        if (reset) begin
            push_pointer_q <= 1'b0;
            issue_pointer_q <= 1'b0;
            done_pointer_q <= 1'b0;
            ready_q <= 2'b00;
            busy_q <= 2'b00;
        end else begin
            if (row_push) begin
                push_pointer_q <= ~push_pointer_q;
            end
            if (start) begin
                issue_pointer_q <= ~issue_pointer_q;
            end
            if (free) begin
                done_pointer_q <= ~done_pointer_q;
            end
            ready_q <= (ready_q | ({1'b0, row_push} << push_pointer_q)) & ~({1'b0, start} << issue_pointer_q);
            busy_q <= (busy_q | ({1'b0, row_push} << push_pointer_q)) & ~({1'b0, free} << done_pointer_q);
        end
    end

    reg row_done_q;

    always @(posedge clk) begin
        if (reset) begin
            row_done_q <= 1'b0;
        end else begin
            row_done_q <= free;
        end
    end

    // Drain count since the last issued pixel
    reg [4:0] age_q;

    always @(posedge clk) begin
        if (reset) begin
            age_q <= 5'd31;
        end else if (advance) begin
            if (p0_valid_q) begin
                age_q <= 5'd0;
            end else if (age_q != 5'd31) begin
                age_q <= age_q + 5'd1;
            end
        end
    end

    // Stall. The engine also stops when no row is waiting, but only once
    // the last issued pixel has left the pipeline, so that a row's last
    // words never wait for the next row.
    wire drained = ~p0_valid_q & ~ready_q[issue_pointer_q] & (age_q >= EMPTY_AGE);

    assign stall_next = fifo_nearly_full | drained;

    always @(posedge clk) begin
        if (reset) begin
            stall_q_r <= 1'b0;
            stall_d_r <= 1'b0;
        end else begin
            stall_q_r <= stall_next;
            stall_d_r <= stall_q_r;
        end
    end

    // First pipeline stage
    reg p1_valid_q;
    reg [2:0] p1_pass_q;
    reg [7:0] p1_x_q;
    reg [1:0] p1_level_q;
    reg p1_buffer_q;
    reg [7:0] p1_row_q;
    reg p1_frame_q;
    reg [7:0] p1_height_q;
    reg [7:0] p1_beats_q;
    reg [7:0] p1_cx_q;
    reg [2:0] p1_cy_q;
    reg p1_sof_q;

    wire [5:0] rows = meta_rows_q[p0_buffer_q];
    wire [1:0] cy_code = meta_cy_q[p0_buffer_q];
    reg [7:0] height;

    always @(*) begin
        case (level)
            2'd0: height = {rows, 2'b00};
            2'd1: height = {1'b0, rows, 1'b0};
            default: height = {2'b00, rows};
        endcase
    end

    always @(posedge clk) begin
        if (reset) begin
            p1_valid_q <= 1'b0;
        end else if (advance) begin
            p1_valid_q <= p0_valid_q;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            p1_pass_q <= p0_pass_q;
            p1_x_q <= p0_x_q;
            p1_level_q <= level;
            p1_buffer_q <= p0_buffer_q;
            p1_row_q <= meta_row_q[p0_buffer_q];
            p1_frame_q <= meta_frame_q[p0_buffer_q];
            p1_height_q <= height;
            p1_beats_q <= meta_beats_q[p0_buffer_q];
            p1_cx_q <= meta_cx_q[p0_buffer_q];
            p1_cy_q <= {cy_code[1] & cy_code[0], cy_code};
            p1_sof_q <= meta_sof_q[p0_buffer_q];
        end
    end

    // Outputs
    assign row_done = row_done_q;
    assign stall_q = stall_q_r;
    assign stall_d = stall_d_r;
    assign busy = busy_q;
    assign busy_level = {meta_level_q[1], meta_level_q[0]};
    assign busy_frame = {meta_frame_q[1], meta_frame_q[0]};
    assign busy_row = {meta_row_q[1], meta_row_q[0]};
    assign p0_x = p0_x_q;
    assign p1_valid = p1_valid_q;
    assign p1_pass = p1_pass_q;
    assign p1_x = p1_x_q;
    assign p1_level = p1_level_q;
    assign p1_buffer = p1_buffer_q;
    assign p1_row = p1_row_q;
    assign p1_frame = p1_frame_q;
    assign p1_height = p1_height_q;
    assign p1_beats = p1_beats_q;
    assign p1_cx = p1_cx_q;
    assign p1_cy = p1_cy_q;
    assign p1_sof = p1_sof_q;

endmodule
