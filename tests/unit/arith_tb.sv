// Carry-select adder and sum comparator against the + operator
`timescale 1ns/1ps
module arith_tb;

    int errors = 0;

    // Exhaustive at six bits
    logic [5:0] small_a;
    logic [5:0] small_b;
    logic [5:0] small_k;
    wire [5:0] small_sum_odd;
    wire [5:0] small_sum_even;
    wire small_equal;

    ofe_csel_adder #(.WIDTH(6), .BLOCK(4)) u_small_odd (.a(small_a), .b(small_b), .sum(small_sum_odd));
    ofe_csel_adder #(.WIDTH(6), .BLOCK(2)) u_small_even (.a(small_a), .b(small_b), .sum(small_sum_even));
    ofe_sum_compare #(.WIDTH(6)) u_small_compare (.a(small_a), .b(small_b), .k(small_k), .equal(small_equal));

    // Random at the widths of the lanes
    logic [18:0] wide_a;
    logic [18:0] wide_b;
    logic [18:0] wide_k;
    wire [18:0] wide_sum;
    wire [18:0] wide_sum_ripple;
    wire wide_equal;

    ofe_csel_adder #(.WIDTH(19), .BLOCK(4)) u_wide (.a(wide_a), .b(wide_b), .sum(wide_sum));
    ofe_csel_adder #(.WIDTH(19), .BLOCK(19)) u_wide_single (.a(wide_a), .b(wide_b), .sum(wide_sum_ripple));
    ofe_sum_compare #(.WIDTH(19)) u_wide_compare (.a(wide_a), .b(wide_b), .k(wide_k), .equal(wide_equal));

    logic [0:0] bit_a;
    logic [0:0] bit_b;
    logic [0:0] bit_k;
    wire [0:0] bit_sum;
    wire bit_equal;

    ofe_csel_adder #(.WIDTH(1), .BLOCK(1)) u_bit (.a(bit_a), .b(bit_b), .sum(bit_sum));
    ofe_sum_compare #(.WIDTH(1)) u_bit_compare (.a(bit_a), .b(bit_b), .k(bit_k), .equal(bit_equal));

    int equal_hits = 0;

    initial begin
        // One bit
        for (int i = 0; i < 8; i++) begin
            {bit_a, bit_b, bit_k} = i[2:0];
            #1;
            if (bit_sum !== bit_a + bit_b) errors++;
            if (bit_equal !== (bit_a + bit_b == bit_k)) errors++;
        end

        // Six bits, every a, b and k
        for (int i = 0; i < (1 << 18); i++) begin
            {small_a, small_b, small_k} = i[17:0];
            #1;
            if (small_sum_odd !== small_a + small_b || small_sum_even !== small_a + small_b) begin
                if (errors < 10) $display("adder 6: %0d + %0d gave %0d and %0d", small_a, small_b, small_sum_odd, small_sum_even);
                errors++;
            end
            if (small_equal !== (6'(small_a + small_b) == small_k)) begin
                if (errors < 10) $display("compare 6: %0d + %0d vs %0d gave %b", small_a, small_b, small_k, small_equal);
                errors++;
            end
            if (small_equal) equal_hits++;
        end
        if (equal_hits != (1 << 12)) begin
            $display("compare 6: %0d equal cases, expected %0d", equal_hits, 1 << 12);
            errors++;
        end

        // Nineteen bits: true sums, sums with one bit flipped, and random k
        for (int i = 0; i < 200000; i++) begin
            wide_a = 19'($urandom());
            wide_b = 19'($urandom());
            case (i % 3)
                0: wide_k = wide_a + wide_b;
                1: wide_k = (wide_a + wide_b) ^ (19'd1 << ($urandom() % 19));
                default: wide_k = 19'($urandom());
            endcase
            if (i % 7 == 0) wide_b = ~wide_a;
            if (i % 11 == 0) wide_b = -wide_a;
            #1;
            if (wide_sum !== wide_a + wide_b || wide_sum_ripple !== wide_a + wide_b) begin
                if (errors < 10) $display("adder 19: %0d + %0d gave %0d", wide_a, wide_b, wide_sum);
                errors++;
            end
            if (wide_equal !== (19'(wide_a + wide_b) == wide_k)) begin
                if (errors < 10) $display("compare 19: %0d + %0d vs %0d gave %b", wide_a, wide_b, wide_k, wide_equal);
                errors++;
            end
        end

        if (errors == 0) begin
            $display("arith_tb PASS");
            $finish;
        end else begin
            $display("arith_tb FAIL: %0d errors", errors);
            $fatal(1, "arith_tb failed");
        end
    end

endmodule
