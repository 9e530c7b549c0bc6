// Unit bench for the SRAM wrapper timing, read hold, BIST compare and a stuck-at cell
`timescale 1ns/1ps
module tb_sram;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         request = 1'b0;
    reg         write = 1'b0;
    reg  [7:0]  address = 8'd0;
    reg  [47:0] write_data = 48'd0;
    wire [47:0] read_data;
    reg         bist_enable = 1'b0;
    reg         bist_request = 1'b0;
    reg         bist_write = 1'b0;
    reg  [7:0]  bist_address = 8'd0;
    reg         bist_value = 1'b0;
    reg         bist_expect = 1'b0;
    reg         bist_check = 1'b0;
    wire        bist_fail;
    integer     errors = 0;
    integer     cycle = 0;
    integer     index;

    always #3.6991 clk = ~clk;

    always @(posedge clk) cycle <= cycle + 1;

    mwf_sram #(.WIDTH(48)) dut (
        .clk (clk), .rst_n (rst_n),
        .request (request), .write (write), .address (address),
        .write_data (write_data), .read_data (read_data),
        .bist_enable (bist_enable), .bist_request (bist_request),
        .bist_write (bist_write), .bist_address (bist_address),
        .bist_value (bist_value), .bist_expect (bist_expect),
        .bist_check (bist_check), .bist_fail (bist_fail)
    );

    // stuck-at-0 cell at address 37, bit 5, switched on by the bench
    reg stuck = 1'b0;
    always @(posedge clk) begin
        #0.5;
        if (stuck) begin
            dut.g_256x48.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[37][5] = 1'b0;
        end
    end

    // caller's request register: drive just after the rising edge
    task access(input is_write, input [7:0] addr, input [47:0] data);
        begin
            @(posedge clk);
            #0.2;
            request = 1'b1;
            write = is_write;
            address = addr;
            write_data = data;
            @(posedge clk);
            #0.2;
            request = 1'b0;
            write = 1'b0;
        end
    endtask

    task bist_op(input is_write, input [7:0] addr, input value, input check);
        begin
            @(posedge clk);
            #0.2;
            bist_request = 1'b1;
            bist_write = is_write;
            bist_address = addr;
            bist_value = value;
            bist_expect = value;
            bist_check = check;
            @(posedge clk);
            #0.2;
            bist_request = 1'b0;
            bist_check = 1'b0;
        end
    endtask

    function [47:0] pattern(input [7:0] addr);
        pattern = {addr, ~addr, addr ^ 8'h5a, 8'hc3, addr, 8'h3c};
    endfunction

    integer request_cycle;

    initial begin
        repeat (3) @(posedge clk);
        #0.2 rst_n = 1'b1;

        // fill, then read back with the documented latency
        for (index = 0; index < 256; index = index + 1) begin
            @(posedge clk);
            #0.2;
            request = 1'b1;
            write = 1'b1;
            address = index;
            write_data = pattern(index);
        end
        @(posedge clk);
        #0.2 request = 1'b0;

        // read in cycle k: read_data must change from k+2 on, not earlier
        @(posedge clk);
        #0.2;
        request = 1'b1;
        write = 1'b0;
        address = 8'd200;
        request_cycle = cycle;
        @(posedge clk);
        #0.2;
        request = 1'b0;
        if (read_data === pattern(200)) begin
            $display("FAIL read data in k+1");
            errors = errors + 1;
        end
        @(posedge clk);
        #0.2;
        if (read_data !== pattern(200) || cycle != request_cycle + 2) begin
            $display("FAIL read data in k+2: %h", read_data);
            errors = errors + 1;
        end

        // a write does not disturb the read register
        access(1'b1, 8'd10, 48'h123456789abc);
        repeat (3) @(posedge clk);
        if (read_data !== pattern(200)) begin
            $display("FAIL read register changed by a write");
            errors = errors + 1;
        end

        // back-to-back reads, one a cycle
        for (index = 0; index < 8; index = index + 1) begin
            @(posedge clk);
            #0.2;
            request = 1'b1;
            write = 1'b0;
            address = 8'd100 + index;
            if (index >= 2 && read_data !== pattern(8'd100 + index - 2)) begin
                $display("FAIL pipelined read %0d: %h", index, read_data);
                errors = errors + 1;
            end
        end
        @(posedge clk);
        #0.2 request = 1'b0;

        // BIST port: write ones, read and compare, then a wrong expectation
        bist_enable = 1'b1;
        for (index = 0; index < 256; index = index + 1) begin
            bist_op(1'b1, index, 1'b1, 1'b0);
        end
        for (index = 0; index < 256; index = index + 1) begin
            bist_op(1'b0, index, 1'b1, 1'b1);
        end
        repeat (3) @(posedge clk);
        if (bist_fail !== 1'b0) begin
            $display("FAIL BIST compare on a good memory");
            errors = errors + 1;
        end
        bist_op(1'b0, 8'd4, 1'b0, 1'b1);
        repeat (3) @(posedge clk);
        if (bist_fail !== 1'b1) begin
            $display("FAIL BIST compare missed a wrong word");
            errors = errors + 1;
        end

        // the flag clears with the BIST port deselected
        bist_enable = 1'b0;
        repeat (2) @(posedge clk);
        if (bist_fail !== 1'b0) begin
            $display("FAIL BIST flag not cleared");
            errors = errors + 1;
        end

        // stuck-at-0: w1 then r1 at every address
        stuck = 1'b1;
        bist_enable = 1'b1;
        for (index = 0; index < 256; index = index + 1) begin
            bist_op(1'b1, index, 1'b1, 1'b0);
        end
        for (index = 0; index < 36; index = index + 1) begin
            bist_op(1'b0, index, 1'b1, 1'b1);
        end
        repeat (3) @(posedge clk);
        if (bist_fail !== 1'b0) begin
            $display("FAIL early flag before the faulty address");
            errors = errors + 1;
        end
        for (index = 36; index < 256; index = index + 1) begin
            bist_op(1'b0, index, 1'b1, 1'b1);
        end
        repeat (3) @(posedge clk);
        if (bist_fail !== 1'b1) begin
            $display("FAIL stuck-at cell not caught");
            errors = errors + 1;
        end

        // functional port is ignored while BIST owns the macro
        bist_enable = 1'b0;
        stuck = 1'b0;
        repeat (2) @(posedge clk);
        access(1'b0, 8'd37, 48'd0);
        @(posedge clk);
        #0.2;
        if (read_data[5] !== 1'b0 || read_data[4] !== 1'b1) begin
            $display("FAIL functional read after BIST: %h", read_data);
            errors = errors + 1;
        end

        if (errors == 0) begin
            $display("PASS tb_sram");
        end else begin
            $display("FAIL tb_sram: %0d errors", errors);
        end
        $finish;
    end

endmodule
