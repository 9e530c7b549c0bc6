// Unit bench for the bank port select, initialization values and access timing
`timescale 1ns/1ps
module tb_bank_port;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg  [1:0]  read_valid = 2'b00;
    reg  [7:0]  read_bank = 8'd0;
    reg  [15:0] read_address = 16'd0;
    reg  [1:0]  write_valid = 2'b00;
    reg  [7:0]  write_bank = 8'd0;
    reg  [15:0] write_address = 16'd0;
    reg  [95:0] write_data = 96'd0;
    reg         init_valid = 1'b0;
    reg  [7:0]  init_address = 8'd0;
    wire [47:0] diagonal_data;
    wire [47:0] other_data;
    wire        diagonal_fail;
    wire        other_fail;
    integer     errors = 0;
    integer     index;

    localparam [47:0] P0 = 48'h914000000000;

    always #3.6991 clk = ~clk;

    mwf_bank_port #(.BANK(7), .LANES(2)) u_diagonal (
        .clk (clk), .rst_n (rst_n),
        .lane_read_valid (read_valid), .lane_read_bank (read_bank), .lane_read_address (read_address),
        .lane_write_valid (write_valid), .lane_write_bank (write_bank),
        .lane_write_address (write_address), .lane_write_data (write_data),
        .init_valid (init_valid), .init_address (init_address), .read_data (diagonal_data),
        .bist_enable (1'b0), .bist_request (1'b0), .bist_write (1'b0), .bist_address (8'd0),
        .bist_value (1'b0), .bist_expect (1'b0), .bist_check (1'b0), .bist_fail (diagonal_fail)
    );

    mwf_bank_port #(.BANK(8), .LANES(2)) u_other (
        .clk (clk), .rst_n (rst_n),
        .lane_read_valid (read_valid), .lane_read_bank (read_bank), .lane_read_address (read_address),
        .lane_write_valid (write_valid), .lane_write_bank (write_bank),
        .lane_write_address (write_address), .lane_write_data (write_data),
        .init_valid (init_valid), .init_address (init_address), .read_data (other_data),
        .bist_enable (1'b0), .bist_request (1'b0), .bist_write (1'b0), .bist_address (8'd0),
        .bist_value (1'b0), .bist_expect (1'b0), .bist_check (1'b0), .bist_fail (other_fail)
    );

    // lane request registered in cycle c + 1; the entry is on read_data in c + 4
    task lane_read(input lane, input [3:0] bank, input [7:0] address);
        begin
            @(posedge clk);
            #0.2;
            read_valid[lane] = 1'b1;
            read_bank[4*lane +: 4] = bank;
            read_address[8*lane +: 8] = address;
            @(posedge clk);
            #0.2;
            read_valid = 2'b00;
            read_bank = 8'd0;
            read_address = 16'd0;
        end
    endtask

    task lane_write(input lane, input [3:0] bank, input [7:0] address, input [47:0] data);
        begin
            @(posedge clk);
            #0.2;
            write_valid[lane] = 1'b1;
            write_bank[4*lane +: 4] = bank;
            write_address[8*lane +: 8] = address;
            write_data[48*lane +: 48] = data;
            @(posedge clk);
            #0.2;
            write_valid = 2'b00;
            write_bank = 8'd0;
            write_address = 16'd0;
            write_data = 96'd0;
        end
    endtask

    task expect_data(input [47:0] diagonal, input [47:0] other);
        begin
            if (diagonal_data !== diagonal || other_data !== other) begin
                $display("FAIL read %h %h, expected %h %h", diagonal_data, other_data, diagonal, other);
                errors = errors + 1;
            end
        end
    endtask

    initial begin
        repeat (3) @(posedge clk);
        #0.2 rst_n = 1'b1;

        // initialization pass, one address a cycle
        for (index = 0; index < 256; index = index + 1) begin
            @(posedge clk);
            #0.2;
            init_valid = 1'b1;
            init_address = index;
        end
        @(posedge clk);
        #0.2 init_valid = 1'b0;

        // P of a diagonal bank reads P0, Ry and other banks read zero
        lane_read(1'b1, 4'd7, 8'h05);
        // c + 3: not yet there
        @(posedge clk);
        #0.2;
        if (diagonal_data === P0) begin
            $display("FAIL read data one cycle early");
            errors = errors + 1;
        end
        @(posedge clk);
        #0.2;
        if (diagonal_data !== P0) begin
            $display("FAIL P0 not read in c + 4: %h", diagonal_data);
            errors = errors + 1;
        end
        lane_read(1'b0, 4'd7, 8'h85);
        repeat (2) @(posedge clk);
        #0.2;
        if (diagonal_data !== 48'd0) begin
            $display("FAIL Ry of a diagonal bank not zero");
            errors = errors + 1;
        end

        // both banks in one cycle from different lanes, then a write and its read
        lane_write(1'b0, 4'd8, 8'h10, 48'h0123456789ab);
        lane_write(1'b1, 4'd7, 8'h10, 48'hfedcba987654);
        @(posedge clk);
        #0.2;
        read_valid = 2'b11;
        read_bank = {4'd8, 4'd7};
        read_address = {8'h10, 8'h10};
        @(posedge clk);
        #0.2;
        read_valid = 2'b00;
        repeat (2) @(posedge clk);
        #0.2;
        expect_data(48'hfedcba987654, 48'h0123456789ab);

        // a request for another bank leaves both alone
        lane_write(1'b1, 4'd9, 8'h10, 48'h111111111111);
        lane_read(1'b0, 4'd7, 8'h10);
        repeat (2) @(posedge clk);
        #0.2;
        if (diagonal_data !== 48'hfedcba987654) begin
            $display("FAIL write for another bank taken");
            errors = errors + 1;
        end
        lane_read(1'b0, 4'd8, 8'h22);
        repeat (2) @(posedge clk);
        #0.2;
        if (other_data !== 48'd0 || diagonal_data !== 48'hfedcba987654) begin
            $display("FAIL read register not held");
            errors = errors + 1;
        end

        if (errors == 0) begin
            $display("PASS tb_bank_port");
        end else begin
            $display("FAIL tb_bank_port: %0d errors", errors);
        end
        $finish;
    end

endmodule
