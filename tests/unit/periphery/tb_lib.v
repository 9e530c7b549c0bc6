// Unit bench for the synchronizer, reset synchronizer and clock gate wrappers
`timescale 1ns/1ps
module tb_lib;

    reg        clk = 1'b0;
    reg        rst_n = 1'b0;
    reg        reset_in_n = 1'b0;
    reg        test_mode = 1'b0;
    reg  [2:0] data_in = 3'd0;
    wire [2:0] data_out;
    wire       reset_out_n;
    reg        enable = 1'b0;
    reg        test_enable = 1'b0;
    wire       gated_clk;
    integer    errors = 0;
    integer    pulses = 0;

    always #5 clk = ~clk;
    always @(posedge gated_clk) pulses = pulses + 1;

    mwf_sync #(.WIDTH(3)) u_sync (
        .clk (clk), .rst_n (rst_n), .data_in (data_in), .data_out (data_out)
    );

    mwf_reset_sync u_reset_sync (
        .clk (clk), .rst_n (rst_n), .reset_in_n (reset_in_n), .test_mode (test_mode),
        .reset_out_n (reset_out_n)
    );

    mwf_clock_gate u_gate (
        .clk (clk), .enable (enable), .test_enable (test_enable), .gated_clk (gated_clk)
    );

    task check(input condition, input [8*40-1:0] message);
        begin
            if (!condition) begin
                $display("FAIL %0s", message);
                errors = errors + 1;
            end
        end
    endtask

    initial begin
        #12 rst_n = 1'b1;
        reset_in_n = 1'b1;

        // two-flop latency
        @(posedge clk);
        #1 data_in = 3'b101;
        @(posedge clk);
        #1 check(data_out == 3'b000, "sync output after one edge");
        @(posedge clk);
        #1 check(data_out == 3'b101, "sync output after two edges");

        // reset release after two edges, assertion at once
        check(reset_out_n == 1'b1, "reset not released");
        #2 reset_in_n = 1'b0;
        #0.1 check(reset_out_n == 1'b0, "reset assertion not asynchronous");
        @(negedge clk);
        reset_in_n = 1'b1;
        @(posedge clk);
        #1 check(reset_out_n == 1'b0, "reset released after one edge");
        @(posedge clk);
        #1 check(reset_out_n == 1'b1, "reset not released after two edges");

        // test bypass follows rst_n, not the synchronizer
        test_mode = 1'b1;
        reset_in_n = 1'b0;
        #1 check(reset_out_n == 1'b1, "bypass follows reset_in_n");
        rst_n = 1'b0;
        #1 check(reset_out_n == 1'b0, "bypass ignores rst_n");
        rst_n = 1'b1;
        reset_in_n = 1'b1;
        test_mode = 1'b0;

        // clock gate: enable taken while clk is low, test enable overrides
        @(negedge clk);
        pulses = 0;
        repeat (4) @(negedge clk);
        check(pulses == 0, "gated clock runs while disabled");
        enable = 1'b1;
        repeat (4) @(negedge clk);
        check(pulses == 4, "gated clock missing pulses");
        @(posedge clk);
        #1 enable = 1'b0;
        pulses = 0;
        repeat (4) @(negedge clk);
        check(pulses == 0, "gate open after enable fell");
        test_enable = 1'b1;
        pulses = 0;
        repeat (4) @(negedge clk);
        check(pulses == 4, "test enable does not open the gate");

        if (errors == 0) begin
            $display("PASS tb_lib");
        end else begin
            $display("FAIL tb_lib: %0d errors", errors);
        end
        $finish;
    end

endmodule
