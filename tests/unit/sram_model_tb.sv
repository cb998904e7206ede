// Behavioural macro models through the wrappers; needs a four-state simulator
`timescale 1ns/1ps
module sram_model_tb;

    logic clk = 1'b0;
    always #0.5 clk = ~clk;

    logic ce;
    logic we;
    logic [7:0] addr;
    logic [255:0] wdata;
    wire [255:0] wide_rdata;
    wire [127:0] narrow_rdata;

    ofe_sram_256x256 u_wide (.clk(clk), .ce(ce), .we(we), .addr(addr), .wdata(wdata), .rdata(wide_rdata));
    ofe_sram_256x128 u_narrow (.clk(clk), .ce(ce), .we(we), .addr(addr), .wdata(wdata[127:0]), .rdata(narrow_rdata));

    int errors = 0;

    task automatic access(input logic enable, input logic write, input logic [7:0] address, input logic [255:0] data);
        ce = enable;
        we = write;
        addr = address;
        wdata = data;
        @(posedge clk);
        #0.1;
    endtask

    task automatic expect_word(input string what, input logic [255:0] word);
        if (wide_rdata !== word || narrow_rdata !== word[127:0]) begin
            $display("%s: read %h / %h, expected %h", what, wide_rdata, narrow_rdata, word);
            errors++;
        end
    endtask

    task automatic expect_unknown(input string what);
        if (wide_rdata !== {256{1'bx}} || narrow_rdata !== {128{1'bx}}) begin
            $display("%s: output %h / %h, expected all X", what, wide_rdata, narrow_rdata);
            errors++;
        end
    endtask

    localparam logic [255:0] FIRST = {64{4'b1010}};
    localparam logic [255:0] SECOND = {64{4'b0101}};
    localparam logic [255:0] OTHER = {8{32'hdeadbeef}};

    initial begin
        ce = 1'b0;
        we = 1'b0;
        addr = 8'd0;
        wdata = '0;
        @(posedge clk);
        #0.1;

        // Content starts unknown
        access(1'b1, 1'b0, 8'd5, '0);
        expect_unknown("unwritten word");

        // A write returns the old word, a second write overwrites
        access(1'b1, 1'b1, 8'd5, FIRST);
        expect_unknown("first write, old word");
        access(1'b1, 1'b1, 8'd5, SECOND);
        expect_word("second write, old word", FIRST);
        access(1'b1, 1'b1, 8'd6, OTHER);
        access(1'b1, 1'b0, 8'd5, '0);
        expect_word("read after overwrite", SECOND);

        // Output unknown after a cycle without a read, then valid again
        access(1'b0, 1'b0, 8'd5, '0);
        expect_unknown("cycle without a read");
        access(1'b0, 1'b1, 8'd5, FIRST);
        expect_unknown("write without enable");
        access(1'b1, 1'b0, 8'd5, '0);
        expect_word("read again", SECOND);
        access(1'b1, 1'b0, 8'd6, '0);
        expect_word("neighbour word", OTHER);

        // Held read keeps the word
        access(1'b1, 1'b0, 8'd6, '0);
        expect_word("repeated read", OTHER);

        if (errors == 0) begin
            $display("sram_model_tb PASS");
            $finish;
        end else begin
            $display("sram_model_tb FAIL: %0d errors", errors);
            $fatal(1, "sram_model_tb failed");
        end
    end

endmodule
