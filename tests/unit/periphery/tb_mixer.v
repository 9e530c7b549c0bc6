// Unit bench for the entry-to-sample conversion, result write port and frame completion
`timescale 1ns/1ps
module tb_mixer;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg  [1:0]  y_valid = 2'b00;
    reg  [95:0] y_entry = 96'd0;
    reg  [13:0] y_bin = 14'd0;
    reg  [1:0]  y_parity = 2'b00;
    wire        write_valid;
    wire [7:0]  write_address;
    wire [31:0] write_data;
    reg         write_ready = 1'b1;
    wire        frame_complete;
    wire        complete_parity;
    reg         result_clear = 1'b0;
    integer     errors = 0;

    always #3.6991 clk = ~clk;

    mwf_mixer #(.LANES(2)) dut (
        .clk (clk), .rst_n (rst_n),
        .y_valid (y_valid), .y_entry (y_entry), .y_bin (y_bin), .y_parity (y_parity),
        .write_valid (write_valid), .write_address (write_address), .write_data (write_data),
        .write_ready (write_ready), .frame_complete (frame_complete),
        .complete_parity (complete_parity), .result_clear (result_clear)
    );

    // hand-computed conversions: exponent, mantissa, expected sample
    // 1.0 saturates, -1.0 is exactly -32768, sample 1234 survives the
    // round trip through its normalized entry (e 124, m 0x4D200), and the
    // rounding is half up (4/8 gives 1, -4/8 gives 0, -5/8 gives -1)
    reg [7:0]  case_exponent [0:20];
    reg [19:0] case_mantissa [0:20];
    reg [15:0] case_sample   [0:20];
    integer    case_count = 21;

    initial begin
        case_exponent[0]  = 8'd129; case_mantissa[0]  = 20'h40000; case_sample[0]  = 16'h7fff;
        case_exponent[1]  = 8'd128; case_mantissa[1]  = 20'h80000; case_sample[1]  = 16'h8000;
        case_exponent[2]  = 8'd128; case_mantissa[2]  = 20'h40000; case_sample[2]  = 16'd16384;
        case_exponent[3]  = 8'd124; case_mantissa[3]  = 20'h4d200; case_sample[3]  = 16'd1234;
        case_exponent[4]  = 8'd129; case_mantissa[4]  = 20'h00004; case_sample[4]  = 16'd1;
        case_exponent[5]  = 8'd129; case_mantissa[5]  = 20'hffffc; case_sample[5]  = 16'd0;
        case_exponent[6]  = 8'd129; case_mantissa[6]  = 20'hffffb; case_sample[6]  = 16'hffff;
        case_exponent[7]  = 8'd132; case_mantissa[7]  = 20'd1000;  case_sample[7]  = 16'd1000;
        case_exponent[8]  = 8'd135; case_mantissa[8]  = 20'd1000;  case_sample[8]  = 16'd8000;
        case_exponent[9]  = 8'd140; case_mantissa[9]  = 20'd100;   case_sample[9]  = 16'd25600;
        case_exponent[10] = 8'd140; case_mantissa[10] = 20'd200;   case_sample[10] = 16'h7fff;
        case_exponent[11] = 8'd148; case_mantissa[11] = 20'h00001; case_sample[11] = 16'h7fff;
        case_exponent[12] = 8'd200; case_mantissa[12] = 20'hfffff; case_sample[12] = 16'h8000;
        case_exponent[13] = 8'd0;   case_mantissa[13] = 20'h00000; case_sample[13] = 16'd0;
        case_exponent[14] = 8'd112; case_mantissa[14] = 20'h7ffff; case_sample[14] = 16'd0;
        case_exponent[15] = 8'd113; case_mantissa[15] = 20'h7ffff; case_sample[15] = 16'd1;
        case_exponent[16] = 8'd113; case_mantissa[16] = 20'h40000; case_sample[16] = 16'd1;
        case_exponent[17] = 8'd131; case_mantissa[17] = 20'h80000; case_sample[17] = 16'h8000;
        case_exponent[18] = 8'd131; case_mantissa[18] = 20'h7ffff; case_sample[18] = 16'h7fff;
        case_exponent[19] = 8'd111; case_mantissa[19] = 20'h7ffff; case_sample[19] = 16'd0;
        case_exponent[20] = 8'd255; case_mantissa[20] = 20'h12345; case_sample[20] = 16'h7fff;
    end

    // expected write stream
    reg [31:0] expect_data    [0:1023];
    reg [7:0]  expect_address [0:1023];
    integer    sent = 0;
    integer    received = 0;
    integer    completes = 0;
    reg        last_parity;
    integer    ready_low_run = 0;
    integer    held_cycles = 0;
    reg [39:0] held_word;

    always @(posedge clk) begin
        if (write_valid && write_ready) begin
            if (write_data !== expect_data[received] || write_address !== expect_address[received]) begin
                $display("FAIL write %0d: %h at %h, expected %h at %h", received, write_data,
                         write_address, expect_data[received], expect_address[received]);
                errors = errors + 1;
            end
            received = received + 1;
        end
        if (write_valid && !write_ready) begin
            if (held_cycles > 0 && held_word !== {write_address, write_data}) begin
                $display("FAIL held write changed");
                errors = errors + 1;
            end
            held_word = {write_address, write_data};
            held_cycles = held_cycles + 1;
        end else begin
            held_cycles = 0;
        end
        if (frame_complete) begin
            completes = completes + 1;
            last_parity = complete_parity;
        end
    end

    // one Y from a lane; the two parts of an entry share the exponent
    task send_y(input lane, input parity, input [6:0] bin, input [47:0] entry, input [31:0] samples);
        begin
            @(posedge clk);
            #0.2;
            y_valid[lane] = 1'b1;
            y_entry[48*lane +: 48] = entry;
            y_bin[7*lane +: 7] = bin;
            y_parity[lane] = parity;
            expect_data[sent] = samples;
            expect_address[sent] = {parity, bin};
            sent = sent + 1;
            @(posedge clk);
            #0.2;
            y_valid = 2'b00;
            y_entry = 96'd0;
            y_bin = 14'd0;
            y_parity = 2'b00;
        end
    endtask

    integer index;
    integer other;
    reg [6:0] bin;

    // the conversion rule written directly, for the random run
    function [15:0] reference_sample(input [7:0] exponent, input [19:0] mantissa);
        reg signed [63:0] value;
        integer shift;
        begin
            value = {{44{mantissa[19]}}, mantissa};
            shift = exponent - 132;
            if (exponent == 8'd0) begin
                value = 0;
            end else if (shift >= 0) begin
                value = value <<< shift;
            end else if (-shift >= 21) begin
                value = 0;
            end else begin
                value = (value + (64'sd1 <<< (-shift - 1))) >>> (-shift);
            end
            if (value > 32767) begin
                value = 32767;
            end else if (value < -32768) begin
                value = -32768;
            end
            reference_sample = value[15:0];
        end
    endfunction

    reg [47:0] random_entry;
    integer    seed = 11;

    initial begin
        repeat (3) @(posedge clk);
        #0.2 rst_n = 1'b1;
        if (write_valid !== 1'b0 || frame_complete !== 1'b0) begin
            $display("FAIL outputs after reset");
            errors = errors + 1;
        end

        // conversions, the real part from case i and the imaginary part from the
        // case with the same exponent where there is one, otherwise zero
        for (index = 0; index < case_count; index = index + 1) begin
            send_y(index % 2, 1'b0, index, {case_exponent[index], case_mantissa[index], 20'd0},
                   {case_sample[index], 16'd0});
            repeat (4) @(posedge clk);
        end
        send_y(1'b1, 1'b0, 7'd21, {8'd128, 20'h40000, 20'h80000}, {16'd16384, 16'h8000});
        repeat (4) @(posedge clk);
        send_y(1'b0, 1'b0, 7'd22, {8'd124, 20'h00000, 20'h4d200}, {16'd0, 16'd1234});
        repeat (4) @(posedge clk);

        // rest of parity 0 with the port refusing now and then
        for (index = 23; index < 128; index = index + 1) begin
            bin = index;
            send_y(index % 2, 1'b0, bin, {8'd132, 13'd0, bin, ~{13'd0, bin}},
                   {9'd0, bin, ~{9'd0, bin}});
            if (index % 3 == 0) begin
                write_ready = 1'b0;
                @(posedge clk);
                @(posedge clk);
                #0.2 write_ready = 1'b1;
            end
            repeat (3) @(posedge clk);
        end
        repeat (8) @(posedge clk);
        if (received != 128 || completes != 1 || last_parity !== 1'b0) begin
            $display("FAIL parity 0: %0d writes, %0d completes", received, completes);
            errors = errors + 1;
        end

        // parity 1, in any bin order
        for (index = 0; index < 128; index = index + 1) begin
            other = (index * 37) % 128;
            send_y(index % 2, 1'b1, other, {8'd136, 20'd7, 20'hffff9}, {16'd112, 16'hff90});
            repeat (2) @(posedge clk);
        end
        repeat (8) @(posedge clk);
        if (received != 256 || completes != 2 || last_parity !== 1'b1) begin
            $display("FAIL parity 1: %0d writes, %0d completes", received, completes);
            errors = errors + 1;
        end

        // random entries against the rule, parity 0 again
        for (index = 0; index < 128; index = index + 1) begin
            random_entry = {$random(seed), $random(seed)};
            random_entry[47:40] = 8'd100 + ($random(seed) & 8'h3f);
            bin = index;
            send_y(index % 2, 1'b0, bin, random_entry,
                   {reference_sample(random_entry[47:40], random_entry[39:20]),
                    reference_sample(random_entry[47:40], random_entry[19:0])});
        end
        repeat (8) @(posedge clk);
        if (received != 384 || completes != 3) begin
            $display("FAIL random run: %0d writes, %0d completes", received, completes);
            errors = errors + 1;
        end

        // a clear drops a partial count
        send_y(1'b0, 1'b0, 7'd0, 48'd0, 32'd0);
        repeat (4) @(posedge clk);
        @(posedge clk);
        #0.2 result_clear = 1'b1;
        @(posedge clk);
        #0.2 result_clear = 1'b0;
        for (index = 0; index < 127; index = index + 1) begin
            send_y(1'b1, 1'b0, index, 48'd0, 32'd0);
        end
        repeat (8) @(posedge clk);
        if (completes != 3) begin
            $display("FAIL clear did not drop the count");
            errors = errors + 1;
        end
        send_y(1'b1, 1'b0, 7'd127, 48'd0, 32'd0);
        repeat (8) @(posedge clk);
        if (completes != 4) begin
            $display("FAIL no completion after clear");
            errors = errors + 1;
        end

        if (errors == 0) begin
            $display("PASS tb_mixer");
        end else begin
            $display("FAIL tb_mixer: %0d errors", errors);
        end
        $finish;
    end

endmodule
