// Segment register. It captures the six ring words and the current pair read
// in the first cycle of a pair, orders each parity group's three bank words
// into a 12-pixel segment, zeroes masked beats, and keeps the segments of
// window rows q and q - 1 for both cycles of the pair. The lanes tap row q;
// row q - 1 and the current pair follow the pair down to the stage where the
// ninth product unit learns the column of the in-row best.
module ofe_segment (
    input clk,
    input reset,
    input test_mode,
    input stall_q,
    input stall_d,
    input p5_valid,
    input p5_phase,
    input [2:0] p5_pass,
    input [7:0] p5_x,
    input [1:0] p5_level,
    input [7:0] p5_cx,
    input [2:0] p5_cy,
    input p5_sof,
    input p5_buffer,
    input [1:0] p5_rotate,
    input p5_group,
    input [1:0] p5_offset,
    input [11:0] p5_mask,
    input p5_cur_ok,
    input [1535:0] ring_rdata,
    input [255:0] row_rdata,
    output p8_valid,
    output p8_phase,
    output [2:0] p8_pass,
    output [7:0] p8_x,
    output [1:0] p8_level,
    output [7:0] p8_cx,
    output [2:0] p8_cy,
    output p8_sof,
    output [767:0] taps,
    output [4:0] tap_select,
    output [127:0] cur_pair,
    output [575:0] above_taps,
    output [127:0] above_cur
);

    wire advance = ~stall_q;

    // Reads in flight
    reg read_d_q;
    reg buffer_d_q;

    always @(posedge clk) begin
        if (reset) begin
            read_d_q <= 1'b0;
        end else begin
            read_d_q <= p5_valid & ~p5_phase & advance;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            buffer_d_q <= p5_buffer;
        end
    end

    // Capture and skid registers
    wire [1535:0] ring_word;
    wire [127:0] row_word;

    genvar m;
    generate
        for (m = 0; m < 6; m = m + 1) begin : g_ring
            ofe_read_capture #(
                .WIDTH(256)
            ) u_capture (
                .clk(clk),
                .reset(reset),
                .test_mode(test_mode),
                .stall_q(stall_q),
                .stall_d(stall_d),
                .read_d(read_d_q),
                .rdata(ring_rdata[256*m +: 256]),
                .data(ring_word[256*m +: 256])
            );
        end
    endgenerate

    ofe_read_capture #(
        .WIDTH(128)
    ) u_row_capture (
        .clk(clk),
        .reset(reset),
        .test_mode(test_mode),
        .stall_q(stall_q),
        .stall_d(stall_d),
        .read_d(read_d_q),
        .rdata(buffer_d_q ? row_rdata[255:128] : row_rdata[127:0]),
        .data(row_word)
    );

    // Token through the read
    reg p6_valid_q;
    reg [2:0] p6_pass_q;
    reg [7:0] p6_x_q;
    reg [1:0] p6_level_q;
    reg [7:0] p6_cx_q;
    reg [2:0] p6_cy_q;
    reg p6_sof_q;
    reg [1:0] p6_rotate_q;
    reg p6_group_q;
    reg [1:0] p6_offset_q;
    reg [11:0] p6_mask_q;
    reg p6_cur_ok_q;

    reg p7_valid_q;
    reg [2:0] p7_pass_q;
    reg [7:0] p7_x_q;
    reg [1:0] p7_level_q;
    reg [7:0] p7_cx_q;
    reg [2:0] p7_cy_q;
    reg p7_sof_q;
    reg [1:0] p7_rotate_q;
    reg p7_group_q;
    reg [1:0] p7_offset_q;
    reg [11:0] p7_mask_q;
    reg p7_cur_ok_q;

    always @(posedge clk) begin
        if (reset) begin
            p6_valid_q <= 1'b0;
            p7_valid_q <= 1'b0;
        end else if (advance) begin
            p6_valid_q <= p5_valid;
            p7_valid_q <= p6_valid_q;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            p6_pass_q <= p5_pass;
            p6_x_q <= p5_x;
            p6_level_q <= p5_level;
            p6_cx_q <= p5_cx;
            p6_cy_q <= p5_cy;
            p6_sof_q <= p5_sof;
            p6_rotate_q <= p5_rotate;
            p6_group_q <= p5_group;
            p6_offset_q <= p5_offset;
            p6_mask_q <= p5_mask;
            p6_cur_ok_q <= p5_cur_ok;
            p7_pass_q <= p6_pass_q;
            p7_x_q <= p6_x_q;
            p7_level_q <= p6_level_q;
            p7_cx_q <= p6_cx_q;
            p7_cy_q <= p6_cy_q;
            p7_sof_q <= p6_sof_q;
            p7_rotate_q <= p6_rotate_q;
            p7_group_q <= p6_group_q;
            p7_offset_q <= p6_offset_q;
            p7_mask_q <= p6_mask_q;
            p7_cur_ok_q <= p6_cur_ok_q;
        end
    end

    // Bank words in column order, masked by beat
    wire [767:0] group_pixels [0:1];

    genvar g;
    genvar k;
    generate
        for (g = 0; g < 2; g = g + 1) begin : g_group
            wire [255:0] bank [0:2];

            assign bank[0] = ring_word[768*g +: 256];
            assign bank[1] = ring_word[768*g+256 +: 256];
            assign bank[2] = ring_word[768*g+512 +: 256];

            for (k = 0; k < 3; k = k + 1) begin : g_word
                reg [255:0] word;

                always @(*) begin
                    case (p7_rotate_q)
                        2'd0: word = bank[k];
                        2'd1: word = bank[(k + 1) % 3];
                        default: word = bank[(k + 2) % 3];
                    endcase
                end

                assign group_pixels[g][256*k +: 128] = word[127:0] & {128{p7_mask_q[6*g+2*k]}};
                assign group_pixels[g][256*k+128 +: 128] = word[255:128] & {128{p7_mask_q[6*g+2*k+1]}};
            end
        end
    endgenerate

    // Segment registers
    wire p7_phase = p7_x_q[0];
    wire load = advance & p7_valid_q & ~p7_phase;
    wire row_clk;
    wire before_clk;
    wire cur_clk;

    ofe_clock_gate u_gate_row (
        .clk(clk),
        .enable(load),
        .test_enable(test_mode),
        .gclk(row_clk)
    );

    ofe_clock_gate u_gate_before (
        .clk(clk),
        .enable(load),
        .test_enable(test_mode),
        .gclk(before_clk)
    );

    ofe_clock_gate u_gate_cur (
        .clk(clk),
        .enable(load),
        .test_enable(test_mode),
        .gclk(cur_clk)
    );

    reg [767:0] row_q;
    reg [767:0] before_q;
    reg [127:0] cur_q;

    always @(posedge row_clk) begin
        row_q <= p7_group_q ? group_pixels[1] : group_pixels[0];
    end

    always @(posedge before_clk) begin
        before_q <= p7_group_q ? group_pixels[0] : group_pixels[1];
    end

    always @(posedge cur_clk) begin
        cur_q <= row_word & {128{p7_cur_ok_q}};
    end

    // Tap select and token of the lane input stage
    reg p8_valid_q;
    reg [2:0] p8_pass_q;
    reg [7:0] p8_x_q;
    reg [1:0] p8_level_q;
    reg [7:0] p8_cx_q;
    reg [2:0] p8_cy_q;
    reg p8_sof_q;
    reg [1:0] p8_offset_q;
    reg [4:0] select_q;

    wire [2:0] tap_first = {1'b0, p7_offset_q} + {2'b00, p7_phase};

    always @(posedge clk) begin
        if (reset) begin
            p8_valid_q <= 1'b0;
        end else if (advance) begin
            p8_valid_q <= p7_valid_q;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            p8_pass_q <= p7_pass_q;
            p8_x_q <= p7_x_q;
            p8_level_q <= p7_level_q;
            p8_cx_q <= p7_cx_q;
            p8_cy_q <= p7_cy_q;
            p8_sof_q <= p7_sof_q;
            p8_offset_q <= p7_offset_q;
            select_q <= 5'd1 << tap_first;
        end
    end

    // Row q - 1 and the current pair, aligned to the pair's first column and
    // moved one pair register every two stages down to stage 14
    reg [4:0] first_q;
    reg [1:0] offset_p9_q;

    always @(posedge clk) begin
        if (reset) begin
            first_q <= 5'd0;
        end else if (advance) begin
            first_q <= {first_q[3:0], p8_valid_q & ~p8_x_q[0]};
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            offset_p9_q <= p8_offset_q;
        end
    end

    wire [575:0] aligned = before_q[64*offset_p9_q +: 576];

    wire chain10_clk;
    wire chain12_clk;
    wire chain14_clk;

    ofe_clock_gate u_gate_chain10 (
        .clk(clk),
        .enable(advance & first_q[0]),
        .test_enable(test_mode),
        .gclk(chain10_clk)
    );

    ofe_clock_gate u_gate_chain12 (
        .clk(clk),
        .enable(advance & first_q[2]),
        .test_enable(test_mode),
        .gclk(chain12_clk)
    );

    ofe_clock_gate u_gate_chain14 (
        .clk(clk),
        .enable(advance & first_q[4]),
        .test_enable(test_mode),
        .gclk(chain14_clk)
    );

    reg [575:0] above10_q;
    reg [575:0] above12_q;
    reg [575:0] above14_q;
    reg [127:0] cur10_q;
    reg [127:0] cur12_q;
    reg [127:0] cur14_q;

    always @(posedge chain10_clk) begin
        above10_q <= aligned;
        cur10_q <= cur_q;
    end

    always @(posedge chain12_clk) begin
        above12_q <= above10_q;
        cur12_q <= cur10_q;
    end

    always @(posedge chain14_clk) begin
        above14_q <= above12_q;
        cur14_q <= cur12_q;
    end

    // Outputs
    assign p8_valid = p8_valid_q;
    assign p8_phase = p8_x_q[0];
    assign p8_pass = p8_pass_q;
    assign p8_x = p8_x_q;
    assign p8_level = p8_level_q;
    assign p8_cx = p8_cx_q;
    assign p8_cy = p8_cy_q;
    assign p8_sof = p8_sof_q;
    assign taps = row_q;
    assign tap_select = select_q;
    assign cur_pair = cur_q;
    assign above_taps = above14_q;
    assign above_cur = cur14_q;

endmodule
