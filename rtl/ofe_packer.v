// Flow packer. Flow words of the last pass enter an eight-entry FIFO in front
// of the output register. Since the stall holds the whole pipeline, only the
// words pushed while the stall takes effect arrive after the FIFO reports
// nearly full, so the threshold leaves two entries for them.
module ofe_packer #(
    parameter DEPTH = 8,
    parameter POINTER_BITS = 3
) (
    input clk,
    input reset,
    input reset_port,
    input stall_q,
    input word_valid,
    input [31:0] word_data,
    input [1:0] word_level,
    input word_sof,
    input word_eol,
    output nearly_full,
    output flow_valid,
    input flow_ready,
    output [31:0] flow_data,
    output [1:0] flow_level,
    output flow_sof,
    output flow_eol
);

    localparam ENTRY_BITS = 36;

    reg [ENTRY_BITS-1:0] entry_q [0:DEPTH-1];
    reg [POINTER_BITS-1:0] head_q;
    reg [POINTER_BITS-1:0] tail_q;
    reg [POINTER_BITS:0] count_q;

    reg out_valid_q;
    reg [3:0] out_side_q;
    reg [31:0] out_data_q;

    // The output register loads whenever it may, so that flow_ready, which
    // arrives late in the cycle, only selects its input.
    wire push = word_valid & ~stall_q;
    wire filled = (count_q != 0);
    wire take = ~out_valid_q | flow_ready;
    wire pop = filled & take;
    wire [POINTER_BITS:0] count_after_push = count_q + {{POINTER_BITS{1'b0}}, push};
    wire [POINTER_BITS:0] count_after_pop = count_after_push - 1'b1;

    // FIFO
    always @(posedge clk) begin
        if (push) begin
            entry_q[tail_q] <= {word_eol, word_sof, word_level, word_data};
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            head_q <= 0;
            tail_q <= 0;
            count_q <= 0;
        end else begin
            if (push) begin
                tail_q <= tail_q + 1'b1;
            end
            if (pop) begin
                head_q <= head_q + 1'b1;
            end
            count_q <= pop ? count_after_pop : count_after_push;
        end
    end

    assign nearly_full = (count_q >= DEPTH - 2);

    // Output register
    always @(posedge clk) begin
        if (reset_port) begin
            out_valid_q <= 1'b0;
        end else begin
            out_valid_q <= filled | (out_valid_q & ~flow_ready);
        end
    end

    // The sideband bits are reset and load only real words, so they are never
    // unknown after reset. The data may be, while flow_valid is low.
    always @(posedge clk) begin
        if (reset) begin
            out_side_q <= 4'd0;
        end else if (pop) begin
            out_side_q <= entry_q[head_q][35:32];
        end
    end

    always @(posedge clk) begin
        if (take) begin
            out_data_q <= entry_q[head_q][31:0];
        end
    end

    assign flow_valid = out_valid_q;
    assign flow_data = out_data_q;
    assign flow_level = out_side_q[1:0];
    assign flow_sof = out_side_q[2];
    assign flow_eol = out_side_q[3];

endmodule
