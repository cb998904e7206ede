// Flow buffer. It keeps the clamped centres of the last L2 row (64 entries)
// and the last L1 row (128 entries) processed, which the finer level reads
// at entry j for pixel pair j. A level reads as centre (0, 0) until a row of
// the coarser level has written it since reset. The read takes two stages,
// and an L2 row takes its centre from its own metadata instead.
module ofe_flow_buffer (
    input clk,
    input reset,
    input stall_q,
    input [7:0] p0_x,
    input [7:0] p1_x,
    input [1:0] p1_level,
    input [7:0] p1_cx,
    input [2:0] p1_cy,
    input write,
    input [1:0] write_level,
    input [6:0] write_x,
    input [9:0] write_flow_x,
    input [5:0] write_flow_y,
    output [7:0] p2_cx,
    output [2:0] p2_cy
);

    wire advance = ~stall_q;

    // Entries hold cx and the two low bits of cy
    reg [9:0] level1_q [0:127];
    reg [9:0] level2_q [0:63];
    reg [2:1] valid_q;

    // Clamp
    wire [9:0] flow_x = write_flow_x;
    wire [5:0] flow_y = write_flow_y;
    wire x_low = flow_x[9] & (flow_x[8:7] != 2'b11);
    wire x_high = ~flow_x[9] & (flow_x[8:7] != 2'b00);
    wire y_low = flow_y[5] & (flow_y[4:0] != 5'h1f);
    wire y_high = ~flow_y[5] & (flow_y[4:1] != 4'h0);
    wire [7:0] clamp_x = x_low ? 8'h80 : (x_high ? 8'h7f : flow_x[7:0]);
    wire [1:0] clamp_y = y_low ? 2'b11 : (y_high ? 2'b10 : flow_y[1:0]);
    wire [9:0] entry = {clamp_y, clamp_x};

    // Writes
    always @(posedge clk) begin
        if (write && (write_level == 2'd1)) begin
            level1_q[write_x] <= entry;
        end
        if (write && (write_level == 2'd2)) begin
            level2_q[write_x[5:0]] <= entry;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            valid_q <= 2'b00;
        end else if (write) begin
            valid_q <= valid_q | {write_level == 2'd2, write_level == 2'd1};
        end
    end

    // First read stage, by the low four bits of the pair index
    wire [6:0] pair = p0_x[7:1];
    reg [9:0] pick1_q [0:7];
    reg [9:0] pick2_q [0:3];
    wire [2:0] pair_high = p1_x[7:5];
    integer g;

    always @(posedge clk) begin
        if (advance) begin
            for (g = 0; g < 8; g = g + 1) begin
                pick1_q[g] <= level1_q[{g[2:0], pair[3:0]}];
            end
            for (g = 0; g < 4; g = g + 1) begin
                pick2_q[g] <= level2_q[{g[1:0], pair[3:0]}];
            end
        end
    end

    // Second read stage
    reg [9:0] coarse;
    reg [7:0] cx_q;
    reg [2:0] cy_q;

    always @(*) begin
        if (p1_level == 2'd0) begin
            coarse = valid_q[1] ? pick1_q[pair_high] : 10'd0;
        end else begin
            coarse = valid_q[2] ? pick2_q[pair_high[1:0]] : 10'd0;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            if (p1_level == 2'd2) begin
                cx_q <= p1_cx;
                cy_q <= p1_cy;
            end else begin
                cx_q <= coarse[7:0];
                cy_q <= {coarse[9] & coarse[8], coarse[9:8]};
            end
        end
    end

    assign p2_cx = cx_q;
    assign p2_cy = cy_q;

endmodule
