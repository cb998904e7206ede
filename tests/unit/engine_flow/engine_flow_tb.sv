// Engine smoke test: stream beats from gen.py, compare every flow word
`timescale 1ps/1ps

module engine_flow_tb;

    localparam MAX_BEATS = 200000;
    localparam MAX_WORDS = 400000;

    reg clk_core = 1'b0;
    reg clk_fab = 1'b0;
    reg rst_core_n = 1'b0;
    reg rst_fab_n = 1'b0;
    reg feat_valid = 1'b0;
    wire feat_ready;
    reg [127:0] feat_data = 128'd0;
    reg [15:0] feat_hdr = 16'd0;
    wire flow_valid;
    reg flow_ready = 1'b0;
    wire [31:0] flow_data;
    wire [1:0] flow_level;
    wire flow_sof;
    wire flow_eol;
    wire [3:0] status_err;
    reg gyro_valid = 1'b0;
    reg [47:0] gyro_data = 48'd0;
    wire [15:0] scan_out;

    always #444 clk_core = ~clk_core;
    always #2500 clk_fab = ~clk_fab;

    palmela_ofe dut (
        .clk_core(clk_core),
        .clk_fab(clk_fab),
        .rst_core_n(rst_core_n),
        .rst_fab_n(rst_fab_n),
        .feat_valid(feat_valid),
        .feat_ready(feat_ready),
        .feat_data(feat_data),
        .feat_hdr(feat_hdr),
        .flow_valid(flow_valid),
        .flow_ready(flow_ready),
        .flow_data(flow_data),
        .flow_level(flow_level),
        .flow_sof(flow_sof),
        .flow_eol(flow_eol),
        .status_err(status_err),
        .gyro_valid(gyro_valid),
        .gyro_data(gyro_data),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in(16'd0),
        .scan_out(scan_out)
    );

    reg [143:0] beat_mem [0:MAX_BEATS-1];
    reg [43:0] word_mem [0:MAX_WORDS-1];
    integer beat_count;
    integer word_count;
    reg [47:0] gyro_value;
    integer expect_status;
    integer valid_percent;
    integer ready_percent;
    integer seed;
    integer received;
    integer errors;
    integer cycle;
    integer first_word_cycle;
    integer last_word_cycle;
    integer last_eol_cycle;
    integer eol_gap_max;
    integer eol_gap_min;
    reg [8*256-1:0] folder;
    integer file;
    integer scanned;

    initial begin
        if (!$value$plusargs("dir=%s", folder)) begin
            folder = "build/unit_engine/flow1";
        end
        if (!$value$plusargs("valid=%d", valid_percent)) begin
            valid_percent = 100;
        end
        if (!$value$plusargs("ready=%d", ready_percent)) begin
            ready_percent = 100;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        file = $fopen({folder, "/counts.txt"}, "r");
        scanned = $fscanf(file, "%d %d %h %h", beat_count, word_count, gyro_value, expect_status);
        $fclose(file);
        $readmemh({folder, "/beats.hex"}, beat_mem);
        $readmemh({folder, "/words.hex"}, word_mem);
        $display("beats %0d words %0d", beat_count, word_count);
    end

    // Random draws
    reg [31:0] ready_random;
    reg [31:0] valid_random;

    function [31:0] step_random;
        input [31:0] value;
        begin
            step_random = value * 32'd1103515245 + 32'd12345;
        end
    endfunction

    // Cycle count and ready
    always @(posedge clk_core) begin
        cycle <= cycle + 1;
        ready_random = step_random(ready_random);
        flow_ready <= (ready_random[30:16] % 15'd100) < ready_percent;
    end

    // Output check
    always @(posedge clk_core) begin
        if (flow_valid && flow_ready) begin
            if (received >= word_count) begin
                $display("extra word %08x", flow_data);
                errors = errors + 1;
            end else if ({3'd0, flow_eol, 3'd0, flow_sof, 2'd0, flow_level, flow_data} !== word_mem[received]) begin
                if (errors < 20) begin
                    $display("word %0d: got %08x lvl %0d sof %0d eol %0d, expected %08x lvl %0d sof %0d eol %0d", received, flow_data, flow_level, flow_sof, flow_eol, word_mem[received][31:0], word_mem[received][33:32], word_mem[received][36], word_mem[received][40]);
                end
                errors = errors + 1;
            end
            if (received == 0) begin
                first_word_cycle = cycle;
            end
            if (flow_eol) begin
                if (last_eol_cycle > 0) begin
                    if (cycle - last_eol_cycle > eol_gap_max) eol_gap_max = cycle - last_eol_cycle;
                    if (cycle - last_eol_cycle < eol_gap_min) eol_gap_min = cycle - last_eol_cycle;
                end
                last_eol_cycle = cycle;
            end
            last_word_cycle = cycle;
            received = received + 1;
        end
    end

    integer n;
    integer idle;
    reg taken;

    // Watchdog
    always @(posedge clk_core) begin
        if (cycle > 3000000) begin
            $display("watchdog: beat %0d, received %0d, stall %0d ready %0d flow_valid %0d count %0d", n, received, dut.stall_q, feat_ready, flow_valid, dut.u_packer.count_q);
            $display("ENGINE FAIL");
            $finish;
        end
    end

    initial begin
        cycle = 0;
        ready_random = seed;
        valid_random = seed * 7 + 3;
        received = 0;
        errors = 0;
        last_eol_cycle = 0;
        eol_gap_max = 0;
        eol_gap_min = 1 << 30;
        repeat (20) @(posedge clk_core);
        rst_fab_n = 1'b1;
        repeat (4) @(posedge clk_core);
        rst_core_n = 1'b1;
        repeat (10) @(posedge clk_fab);
        @(negedge clk_fab);
        gyro_valid = 1'b1;
        gyro_data = gyro_value;
        @(negedge clk_fab);
        gyro_valid = 1'b0;
        repeat (20) @(posedge clk_fab);

        // Beats change at falling edges; feat_ready there is the value for the next rising edge
        @(negedge clk_core);
        for (n = 0; n < beat_count; n = n + 1) begin
            valid_random = step_random(valid_random);
            while ((valid_random[30:16] % 15'd100) >= valid_percent) begin
                feat_valid = 1'b0;
                @(negedge clk_core);
                valid_random = step_random(valid_random);
            end
            feat_valid = 1'b1;
            feat_hdr = beat_mem[n][143:128];
            feat_data = beat_mem[n][127:0];
            taken = feat_ready;
            @(negedge clk_core);
            while (!taken) begin
                taken = feat_ready;
                @(negedge clk_core);
            end
        end
        feat_valid = 1'b0;
        idle = 0;
        while (received < word_count && idle < 200000) begin
            @(posedge clk_core);
            idle = idle + 1;
        end
        repeat (2000) @(posedge clk_core);
        $display("received %0d of %0d words, %0d errors, status %x expected %x", received, word_count, errors, status_err, expect_status[3:0]);
        $display("cycles from first to last word %0d, eol gap min %0d max %0d", last_word_cycle - first_word_cycle, eol_gap_min, eol_gap_max);
        if (errors == 0 && received == word_count && status_err == expect_status[3:0]) begin
            $display("ENGINE PASS");
        end else begin
            $display("ENGINE FAIL");
        end
        $finish;
    end

endmodule
