// Centre predictor for L2 rows. The core rate register takes a new gyro
// sample from the fabric when the synchronized toggle changes. On start we
// hold the rates and gains and run three radix-4 Booth phases on one shared
// accumulator: the roll term rz * (row - 24), then sx = ry * GAIN_X +
// GAIN_ROLL * roll term, then sy = rx * GAIN_Y, and clamp both after >>> 12.
module ofe_center (
    input clk,
    input reset,
    input rst_fab_n,
    input gyro_toggle,
    input [47:0] gyro_sample,
    input start,
    input [5:0] row,
    input [15:0] gain_x,
    input [15:0] gain_y,
    input [15:0] gain_roll,
    output done,
    output [7:0] cx,
    output [1:0] cy
);

    localparam [1:0] PHASE_IDLE = 2'd0;
    localparam [1:0] PHASE_ROLL = 2'd1;
    localparam [1:0] PHASE_X = 2'd2;
    localparam [1:0] PHASE_Y = 2'd3;

    // Digit counts of the multipliers
    localparam [3:0] STEPS_ROLL = 4'd3;
    localparam [3:0] STEPS_X = 4'd11;
    localparam [3:0] STEPS_Y = 4'd8;

    // Gyro rates of the core
    wire toggle_sync;
    wire fabric_running;
    reg toggle_seen_q;
    reg [47:0] rate_q;

    ofe_sync u_toggle_sync (
        .clk(clk),
        .d(gyro_toggle),
        .q(toggle_sync)
    );

    ofe_sync u_fabric_reset_sync (
        .clk(clk),
        .d(rst_fab_n),
        .q(fabric_running)
    );

    // The seen toggle has no reset, so a change that arrives during either
    // reset is tracked and never loads a sample.
    always @(posedge clk) begin
        toggle_seen_q <= toggle_sync;
    end

    always @(posedge clk) begin
        if (reset) begin
            rate_q <= 48'd0;
        end else if ((toggle_sync != toggle_seen_q) && fabric_running) begin
            rate_q <= gyro_sample;
        end
    end

    // Operands held at start
    reg [15:0] held_rate_x_q;
    reg [15:0] held_rate_y_q;
    reg [15:0] held_gain_x_q;
    reg [15:0] held_gain_y_q;
    reg [15:0] held_gain_roll_q;

    // Booth datapath
    reg [1:0] phase_q;
    reg [3:0] step_q;
    reg [15:0] multiplicand_q;
    reg [21:0] multiplier_one_q;
    reg [21:0] multiplier_two_q;
    reg previous_one_q;
    reg previous_two_q;
    reg [17:0] accumulator_q;
    reg [9:0] low_q;

    // Row offset; the row is below 48, so row - 24 fits six bits
    wire [5:0] row_offset = row - 6'd24;

    // First term: multiplicand_q times a digit of multiplier one
    wire [2:0] digit_one = {multiplier_one_q[1:0], previous_one_q};
    wire single_one = digit_one[1] ^ digit_one[0];
    wire double_one = (digit_one == 3'b011) | (digit_one == 3'b100);
    wire negative_one = digit_one[2];
    wire [17:0] magnitude_one = single_one ? {{2{multiplicand_q[15]}}, multiplicand_q} : (double_one ? {multiplicand_q[15], multiplicand_q, 1'b0} : 18'd0);
    wire [17:0] term_one = magnitude_one ^ {18{negative_one}};

    // Second term: GAIN_ROLL times a digit of multiplier two
    wire [2:0] digit_two = {multiplier_two_q[1:0], previous_two_q};
    wire single_two = digit_two[1] ^ digit_two[0];
    wire double_two = (digit_two == 3'b011) | (digit_two == 3'b100);
    wire negative_two = digit_two[2];
    wire [17:0] magnitude_two = single_two ? {{2{held_gain_roll_q[15]}}, held_gain_roll_q} : (double_two ? {held_gain_roll_q[15], held_gain_roll_q, 1'b0} : 18'd0);
    wire [17:0] term_two = magnitude_two ^ {18{negative_two}};

    // Negation completes through the two carry bits
    wire [19:0] partial_sum = {{2{accumulator_q[17]}}, accumulator_q} + {{2{term_one[17]}}, term_one} + {{2{term_two[17]}}, term_two} + {19'd0, negative_one} + {19'd0, negative_two};

    // Step limit of the running phase
    reg [3:0] phase_steps;

    always @(*) begin
        case (phase_q)
            PHASE_ROLL: phase_steps = STEPS_ROLL;
            PHASE_X: phase_steps = STEPS_X;
            default: phase_steps = STEPS_Y;
        endcase
    end

    wire phase_end = (phase_q != PHASE_IDLE) && (step_q == phase_steps);

    // Clamps. The low register keeps only the last ten product bits shifted
    // out, so sx >>> 12 is accumulator * 2^10 + low and sy >>> 12 is
    // accumulator * 2^4 + low[9:6].
    wire accumulator_zero = ~|accumulator_q;
    wire accumulator_ones = &accumulator_q;
    reg [7:0] clamped_x;
    reg [1:0] clamped_y;

    always @(*) begin
        if (accumulator_zero && (low_q[9:7] == 3'b000)) begin
            clamped_x = {1'b0, low_q[6:0]};
        end else if (accumulator_ones && (low_q[9:7] == 3'b111)) begin
            clamped_x = {1'b1, low_q[6:0]};
        end else if (accumulator_q[17]) begin
            clamped_x = 8'h80;
        end else begin
            clamped_x = 8'h7f;
        end
    end

    // cy lies in -1 to 2 and goes out as its two low bits
    always @(*) begin
        if (accumulator_q[17]) begin
            clamped_y = 2'b11;
        end else if (accumulator_zero && (low_q[9:7] == 3'b000)) begin
            clamped_y = {1'b0, low_q[6]};
        end else begin
            clamped_y = 2'b10;
        end
    end

    // Phase control
    always @(posedge clk) begin
        if (reset) begin
            phase_q <= PHASE_IDLE;
        end else if (start) begin
            phase_q <= PHASE_ROLL;
        end else if (phase_end) begin
            case (phase_q)
                PHASE_ROLL: phase_q <= PHASE_X;
                PHASE_X: phase_q <= PHASE_Y;
                default: phase_q <= PHASE_IDLE;
            endcase
        end
    end

    always @(posedge clk) begin
        if (start || phase_end) begin
            step_q <= 4'd0;
        end else begin
            step_q <= step_q + 4'd1;
        end
    end

    // Operand loading and accumulation
    always @(posedge clk) begin
        if (start) begin
            held_rate_x_q <= rate_q[15:0];
            held_rate_y_q <= rate_q[31:16];
            held_gain_x_q <= gain_x;
            held_gain_y_q <= gain_y;
            held_gain_roll_q <= gain_roll;
            multiplicand_q <= rate_q[47:32];
            multiplier_one_q <= {{16{row_offset[5]}}, row_offset};
            multiplier_two_q <= 22'd0;
            previous_one_q <= 1'b0;
            previous_two_q <= 1'b0;
            accumulator_q <= 18'd0;
        end else if (phase_end && (phase_q == PHASE_ROLL)) begin
            multiplicand_q <= held_gain_x_q;
            multiplier_one_q <= {{6{held_rate_y_q[15]}}, held_rate_y_q};
            multiplier_two_q <= {accumulator_q[15:0], low_q[9:4]};
            previous_one_q <= 1'b0;
            previous_two_q <= 1'b0;
            accumulator_q <= 18'd0;
        end else if (phase_end && (phase_q == PHASE_X)) begin
            multiplicand_q <= held_gain_y_q;
            multiplier_one_q <= {{6{held_rate_x_q[15]}}, held_rate_x_q};
            multiplier_two_q <= 22'd0;
            previous_one_q <= 1'b0;
            previous_two_q <= 1'b0;
            accumulator_q <= 18'd0;
        end else if (phase_q != PHASE_IDLE) begin
            multiplier_one_q <= {{2{multiplier_one_q[21]}}, multiplier_one_q[21:2]};
            multiplier_two_q <= {{2{multiplier_two_q[21]}}, multiplier_two_q[21:2]};
            previous_one_q <= multiplier_one_q[1];
            previous_two_q <= multiplier_two_q[1];
            accumulator_q <= partial_sum[19:2];
            low_q <= {partial_sum[1:0], low_q[9:2]};
        end
    end

    // Results
    reg [7:0] cx_q;
    reg [1:0] cy_q;
    reg done_q;

    always @(posedge clk) begin
        if (phase_end && (phase_q == PHASE_X)) begin
            cx_q <= clamped_x;
        end
        if (phase_end && (phase_q == PHASE_Y)) begin
            cy_q <= clamped_y;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            done_q <= 1'b0;
        end else begin
            done_q <= phase_end && (phase_q == PHASE_Y) && !start;
        end
    end

    assign done = done_q;
    assign cx = cx_q;
    assign cy = cy_q;

endmodule
