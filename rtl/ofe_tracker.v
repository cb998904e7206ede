// Best-match tracker. Each pass brings the eight costs of one window row; we
// find the row's best in two stages, compare it with the pixel's state from
// the previous pass, take the x step from its neighbours and the cost above
// it from the ninth product unit, and resolve a y step that waited for the
// cost below. The state goes to one cost macro while the next pass reads the
// other; the last 16 pixels of a pass go through the bypass registers, and
// the last pass turns the state into the flow word.
module ofe_tracker (
    input clk,
    input reset,
    input test_mode,
    input stall_q,
    input stall_d,
    input p8_valid,
    input p8_phase,
    input [2:0] p8_pass,
    input [7:0] p8_x,
    input [1:0] p8_level,
    input [7:0] p8_cx,
    input [2:0] p8_cy,
    input p8_sof,
    input [151:0] costs,
    input [18:0] above_cost,
    output [8:0] above_select,
    output above_phase,
    output [1:0] cost_ce,
    output [1:0] cost_we,
    output [15:0] cost_addr,
    output [127:0] cost_wdata,
    input [255:0] cost_rdata,
    output flow_valid,
    output [31:0] flow_word,
    output [1:0] flow_level,
    output flow_sof,
    output flow_eol,
    output [6:0] flow_pixel
);

    wire advance = ~stall_q;

    // State word fields
    localparam BEST = 0;
    localparam DX = 19;
    localparam DY = 22;
    localparam STEP_X = 25;
    localparam ABOVE = 27;
    localparam STEP_Y = 46;
    localparam PENDING = 48;
    localparam STATE_BITS = 49;

    // Token fields
    localparam T_PHASE = 0;
    localparam T_PASS = 1;
    localparam T_X = 4;
    localparam T_LEVEL = 12;
    localparam T_CX = 14;
    localparam T_CY = 23;
    localparam T_SOF = 26;
    localparam TOKEN_BITS = 27;

    // Token line, stages 9 to 19
    reg [10:0] valid_line_q;
    reg [11*TOKEN_BITS-1:0] token_line_q;

    // The token keeps the window corner, cx - 4 and cy - 4. Since cy - 4 lies
    // in -5 to -2, we keep only its low three bits.
    wire [8:0] corner_x = {p8_cx[7], p8_cx} - 9'd4;
    wire [3:0] corner_y = {p8_cy[2], p8_cy} - 4'd4;
    wire [TOKEN_BITS-1:0] token8 = {p8_sof, corner_y[2:0], corner_x, p8_level, p8_x, p8_pass, p8_phase};

    always @(posedge clk) begin
        if (reset) begin
            valid_line_q <= 11'd0;
        end else if (advance) begin
            valid_line_q <= {valid_line_q[9:0], p8_valid};
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            token_line_q <= {token_line_q[10*TOKEN_BITS-1:0], token8};
        end
    end

    // Pixels of the last 16 columns of a pass use the bypass
    function in_zone;
        input [TOKEN_BITS-1:0] token;
        reg [1:0] level;
        begin
            level = token[T_LEVEL +: 2];
            in_zone = (token[T_X+4 +: 4] == {~level[1] & ~level[0], ~level[1], 2'b11});
        end
    endfunction

    wire [TOKEN_BITS-1:0] token9 = token_line_q[TOKEN_BITS*0 +: TOKEN_BITS];
    wire [TOKEN_BITS-1:0] token11 = token_line_q[TOKEN_BITS*2 +: TOKEN_BITS];
    wire [TOKEN_BITS-1:0] token12 = token_line_q[TOKEN_BITS*3 +: TOKEN_BITS];
    wire [TOKEN_BITS-1:0] token14 = token_line_q[TOKEN_BITS*5 +: TOKEN_BITS];
    wire [TOKEN_BITS-1:0] token18 = token_line_q[TOKEN_BITS*9 +: TOKEN_BITS];
    wire [TOKEN_BITS-1:0] token19 = token_line_q[TOKEN_BITS*10 +: TOKEN_BITS];

    wire [2:0] pass9 = token9[T_PASS +: 3];
    wire [2:0] pass18 = token18[T_PASS +: 3];
    wire [2:0] pass19 = token19[T_PASS +: 3];

    // Cost macro ports: reads for stage 10, writes for stage 19
    wire read_request = valid_line_q[0] & (pass9 != 3'd0) & ~in_zone(token9);
    wire write_request = valid_line_q[9] & (pass18 != 3'd7) & ~in_zone(token18);
    wire read_macro = ~pass9[0];
    wire write_macro = pass18[0];

    wire [1:0] write_select = {write_request & write_macro, write_request & ~write_macro};
    wire [1:0] read_select = {read_request & read_macro, read_request & ~read_macro};

    reg [1:0] port_ce_q;
    reg [1:0] port_we_q;
    reg [15:0] port_addr_q;

    always @(posedge clk) begin
        if (reset) begin
            port_ce_q <= 2'b00;
            port_we_q <= 2'b00;
        end else if (advance) begin
            port_ce_q <= write_select | read_select;
            port_we_q <= write_select;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            port_addr_q[7:0] <= write_select[0] ? token18[T_X +: 8] : token9[T_X +: 8];
            port_addr_q[15:8] <= write_select[1] ? token18[T_X +: 8] : token9[T_X +: 8];
        end
    end

    // State read back
    reg read_d_q;
    reg read_macro_d_q;
    wire [STATE_BITS-1:0] stored_state;
    wire [1:0] port_read = port_ce_q & ~port_we_q;

    always @(posedge clk) begin
        if (reset) begin
            read_d_q <= 1'b0;
        end else begin
            read_d_q <= advance & |port_read;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            read_macro_d_q <= port_read[1];
        end
    end

    ofe_read_capture #(
        .WIDTH(STATE_BITS)
    ) u_state_capture (
        .clk(clk),
        .reset(reset),
        .test_mode(test_mode),
        .stall_q(stall_q),
        .stall_d(stall_d),
        .read_d(read_d_q),
        .rdata(read_macro_d_q ? cost_rdata[128 +: STATE_BITS] : cost_rdata[0 +: STATE_BITS]),
        .data(stored_state)
    );

    // Bypass registers
    reg [STATE_BITS-1:0] state_q;
    wire [16*STATE_BITS-1:0] bypass;
    reg [STATE_BITS-1:0] bypass_read_q;

    wire bypass_write = advance & valid_line_q[10] & (pass19 != 3'd7) & in_zone(token19);

    genvar e;
    generate
        for (e = 0; e < 16; e = e + 1) begin : g_bypass
            wire entry_clk;

            ofe_clock_gate u_gate_entry (
                .clk(clk),
                .enable(bypass_write & (token19[T_X +: 4] == e)),
                .test_enable(test_mode),
                .gclk(entry_clk)
            );

            reg [STATE_BITS-1:0] entry_q;

            always @(posedge entry_clk) begin
                entry_q <= state_q;
            end

            assign bypass[STATE_BITS*e +: STATE_BITS] = entry_q;
        end
    endgenerate

    always @(posedge clk) begin
        if (advance) begin
            bypass_read_q <= bypass[STATE_BITS*token11[T_X +: 4] +: STATE_BITS];
        end
    end

    // Stage clocks
    wire [19:13] stage_clk;

    genvar st;
    generate
        for (st = 13; st <= 19; st = st + 1) begin : g_stage
            ofe_clock_gate u_gate_stage (
                .clk(clk),
                .enable(advance),
                .test_enable(test_mode),
                .gclk(stage_clk[st])
            );
        end
    endgenerate

    // Stage 13: pairwise compares of the row's costs; a tie goes to the
    // smaller |dx - 4|, then to the smaller dx
    wire [18:0] order [0:7];

    genvar i;
    genvar j;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_cost
            assign order[i] = {~costs[19*i+18], costs[19*i +: 18]};
        end
    endgenerate

    wire [STATE_BITS-1:0] state12 = in_zone(token12) ? bypass_read_q : stored_state;
    wire [63:0] beats;
    wire [63:0] beats13;

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_row
            for (j = 0; j < 8; j = j + 1) begin : g_column
                if (i < j) begin : g_upper
                    localparam DIST_I = (i < 4) ? 4 - i : i - 4;
                    localparam DIST_J = (j < 4) ? 4 - j : j - 4;

                    reg beats_q;

                    if (DIST_I <= DIST_J) begin : g_first
                        assign beats[8*i+j] = (order[i] >= order[j]);
                    end else begin : g_second
                        assign beats[8*i+j] = (order[i] > order[j]);
                    end

                    always @(posedge stage_clk[13]) begin
                        beats_q <= beats[8*i+j];
                    end

                    assign beats13[8*i+j] = beats_q;
                end else begin : g_lower
                    assign beats[8*i+j] = 1'b0;
                    assign beats13[8*i+j] = 1'b0;
                end
            end
        end
    endgenerate

    reg [STATE_BITS-1:0] state13_q;
    reg [151:0] costs13_q;
    reg [18:0] below13_q;

    always @(posedge stage_clk[13]) begin
        state13_q <= state12;
        costs13_q <= costs;
        below13_q <= costs[19*state12[DX +: 3] +: 19];
    end

    // Stage 14: row best and the y step of a waiting state
    reg [7:0] wins;
    integer a;
    integer b;

    always @(*) begin
        for (a = 0; a < 8; a = a + 1) begin
            wins[a] = 1'b1;
            for (b = 0; b < 8; b = b + 1) begin
                if (a < b) begin
                    wins[a] = wins[a] & beats13[8*a+b];
                end
                if (a > b) begin
                    wins[a] = wins[a] & ~beats13[8*b+a];
                end
            end
        end
    end

    reg [18:0] row_best;
    reg [2:0] row_dx;
    reg [18:0] row_left;
    reg [18:0] row_right;
    integer w;

    always @(*) begin
        row_best = 19'd0;
        row_dx = 3'd0;
        row_left = 19'd0;
        row_right = 19'd0;
        for (w = 0; w < 8; w = w + 1) begin
            row_best = row_best | (costs13_q[19*w +: 19] & {19{wins[w]}});
            row_dx = row_dx | (w[2:0] & {3{wins[w]}});
            row_left = row_left | (costs13_q[19*((w+7)%8) +: 19] & {19{wins[w]}});
            row_right = row_right | (costs13_q[19*((w+1)%8) +: 19] & {19{wins[w]}});
        end
    end

    wire [1:0] step_y;

    ofe_step u_step_y (
        .low_cost(state13_q[ABOVE +: 19]),
        .centre_cost(state13_q[BEST +: 19]),
        .high_cost(below13_q),
        .step(step_y)
    );

    reg [STATE_BITS-1:0] state14_q;
    reg [18:0] best14_q;
    reg [2:0] dx14_q;
    reg [18:0] left14_q;
    reg [18:0] right14_q;
    reg [1:0] step_y14_q;

    always @(posedge stage_clk[14]) begin
        state14_q <= state13_q;
        best14_q <= row_best;
        dx14_q <= row_dx;
        left14_q <= row_left;
        right14_q <= row_right;
        step_y14_q <= step_y;
    end

    // Ninth unit tap: row q - 1 at the best's column
    wire [3:0] above_column = {1'b0, dx14_q} + {3'b000, token14[T_PHASE]};

    assign above_select = 9'd1 << above_column;
    assign above_phase = token14[T_PHASE];

    // Stage 15: compare with the state, x step, y step of a waiting state
    function [3:0] distance;
        input [2:0] dx;
        input [2:0] dy;
        reg [2:0] across;
        reg [2:0] down;
        begin
            across = dx[2] ? dx - 3'd4 : 3'd4 - dx;
            down = dy[2] ? dy - 3'd4 : 3'd4 - dy;
            distance = {1'b0, across} + {1'b0, down};
        end
    endfunction

    wire [18:0] stored_best = state14_q[BEST +: 19];
    wire [19:0] best_order = {1'b0, ~best14_q[18], best14_q[17:0]};
    wire [19:0] stored_order = {1'b0, ~stored_best[18], stored_best[17:0]};
    wire [3:0] new_distance = distance(dx14_q, token14[T_PASS +: 3]);
    wire [3:0] stored_distance = distance(state14_q[DX +: 3], state14_q[DY +: 3]);
    wire first_pass = (token14[T_PASS +: 3] == 3'd0);
    wire new_wins = first_pass | (best_order > stored_order) | ((best_order == stored_order) & (new_distance < stored_distance));
    wire [1:0] step_x_inner;
    wire edge_column = (dx14_q == 3'd0) | (dx14_q == 3'd7);

    ofe_step u_step_x (
        .low_cost(left14_q),
        .centre_cost(best14_q),
        .high_cost(right14_q),
        .step(step_x_inner)
    );

    reg [STATE_BITS-1:0] resolved;

    always @(*) begin
        resolved = state14_q;
        if (state14_q[PENDING]) begin
            resolved[STEP_Y +: 2] = step_y14_q;
            resolved[PENDING] = 1'b0;
        end
    end

    reg [STATE_BITS-2:0] state15_q;
    reg new_wins15_q;
    reg [18:0] best15_q;
    reg [2:0] dx15_q;
    reg [1:0] step_x15_q;

    always @(posedge stage_clk[15]) begin
        state15_q <= resolved[STATE_BITS-2:0];
        new_wins15_q <= new_wins;
        best15_q <= best14_q;
        dx15_q <= dx14_q;
        step_x15_q <= edge_column ? 2'b00 : step_x_inner;
    end

    // Stages 16 to 18 wait for the ninth unit
    reg [STATE_BITS-2:0] state16_q;
    reg new_wins16_q;
    reg [18:0] best16_q;
    reg [2:0] dx16_q;
    reg [1:0] step_x16_q;

    always @(posedge stage_clk[16]) begin
        state16_q <= state15_q;
        new_wins16_q <= new_wins15_q;
        best16_q <= best15_q;
        dx16_q <= dx15_q;
        step_x16_q <= step_x15_q;
    end

    reg [STATE_BITS-2:0] state17_q;
    reg new_wins17_q;
    reg [18:0] best17_q;
    reg [2:0] dx17_q;
    reg [1:0] step_x17_q;
    reg [STATE_BITS-2:0] state18_q;
    reg new_wins18_q;
    reg [18:0] best18_q;
    reg [2:0] dx18_q;
    reg [1:0] step_x18_q;

    always @(posedge stage_clk[17]) begin
        state17_q <= state16_q;
        new_wins17_q <= new_wins16_q;
        best17_q <= best16_q;
        dx17_q <= dx16_q;
        step_x17_q <= step_x16_q;
    end

    always @(posedge stage_clk[18]) begin
        state18_q <= state17_q;
        new_wins18_q <= new_wins17_q;
        best18_q <= best17_q;
        dx18_q <= dx17_q;
        step_x18_q <= step_x17_q;
    end

    // Stage 19: new state. A best found in passes 1 to 6 waits for the cost
    // below it from the next pass; a kept state has had its wait resolved.
    wire waits = (pass18 != 3'd0) & (pass18 != 3'd7);
    wire [STATE_BITS-1:0] found = {waits, 2'b00, above_cost, step_x18_q, pass18, dx18_q, best18_q};

    always @(posedge stage_clk[19]) begin
        state_q <= new_wins18_q ? found : {1'b0, state18_q};
    end

    // Stage 20: flow word of the last pass
    wire [8:0] corner_x19 = token19[T_CX +: 9];
    wire [3:0] corner_y19 = {1'b1, token19[T_CY +: 3]};
    wire [1:0] level19 = token19[T_LEVEL +: 2];
    wire [7:0] x19 = token19[T_X +: 8];
    wire [7:0] last_x19 = {~level19[1] & ~level19[0], ~level19[1], 6'h3f};
    wire [1:0] step_x = state_q[STEP_X +: 2];
    wire [1:0] step_y_final = state_q[STEP_Y +: 2];
    wire [9:0] flow_x_value = {corner_x19, 1'b0} + {6'd0, state_q[DX +: 3], 1'b0} + {{8{step_x[1]}}, step_x};
    wire [5:0] flow_y_value = {corner_y19[3], corner_y19, 1'b0} + {2'd0, state_q[DY +: 3], 1'b0} + {{4{step_y_final[1]}}, step_y_final};

    reg flow_valid_q;
    reg [31:0] flow_word_q;
    reg [1:0] flow_level_q;
    reg flow_sof_q;
    reg flow_eol_q;
    reg [6:0] flow_pixel_q;

    always @(posedge clk) begin
        if (reset) begin
            flow_valid_q <= 1'b0;
        end else if (advance) begin
            flow_valid_q <= valid_line_q[10] & (pass19 == 3'd7);
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            flow_word_q <= {flow_x_value, flow_y_value, state_q[BEST+3 +: 16]};
            flow_level_q <= level19;
            flow_sof_q <= token19[T_SOF] & (x19 == 8'd0);
            flow_eol_q <= (x19 == last_x19);
            flow_pixel_q <= x19[6:0];
        end
    end

    // Outputs
    assign cost_ce = port_ce_q & {2{advance}};
    assign cost_we = port_we_q;
    assign cost_addr = port_addr_q;
    assign cost_wdata = {{(128-STATE_BITS){1'b0}}, state_q};
    assign flow_valid = flow_valid_q;
    assign flow_word = flow_word_q;
    assign flow_level = flow_level_q;
    assign flow_sof = flow_sof_q;
    assign flow_eol = flow_eol_q;
    assign flow_pixel = flow_pixel_q;

endmodule
