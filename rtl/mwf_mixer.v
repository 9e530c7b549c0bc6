// Output mixer that turns each lane's Y entry into two samples for the result SRAM
//
// A Y entry is registered, converted to a saturated sample pair in the next
// two stages and then offered to the transmitter's result SRAM port at {parity, bin}.
// The port refuses a write while the transmitter reads, and the held write goes
// in on the next free cycle. The results of each parity are counted, and the
// 128th write of a parity raises frame_complete for one cycle.
module mwf_mixer #(
    parameter LANES = 2
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire [LANES-1:0]    y_valid,
    input  wire [48*LANES-1:0] y_entry,
    input  wire [7*LANES-1:0]  y_bin,
    input  wire [LANES-1:0]    y_parity,
    output wire                write_valid,
    output wire [7:0]          write_address,
    output wire [31:0]         write_data,
    input  wire                write_ready,
    output wire                frame_complete,
    output wire                complete_parity,
    input  wire                result_clear
);

    // Conversion of one part in two steps, so neither cycle holds both a
    // barrel shifter and the rounding carry chain. For a right shift by
    // s = 132 - e we use floor((m + 2^(s-1)) / 2^s), which equals
    // floor((floor(m / 2^(s-1)) + 1) / 2).
    // The first step returns {round, value}: either the finished sample or,
    // with round set, the quotient m / 2^(s-1).
    function [20:0] part_shift;
        input [7:0]  exponent;
        input [19:0] mantissa;
        reg   [7:0]  distance;
        reg   [35:0] shifted;
        reg   signed [19:0] quotient;
        reg          negative;
        begin
            negative = mantissa[19];
            distance = 8'd0;
            shifted = 36'd0;
            quotient = 20'd0;
            part_shift = 21'd0;
            if (exponent < 8'd112 || mantissa == 20'd0) begin
                part_shift = 21'd0;
            end else if (exponent >= 8'd148) begin
                part_shift = {5'd0, negative ? 16'h8000 : 16'h7fff};
            end else if (exponent >= 8'd132) begin
                distance = exponent - 8'd132;
                shifted = {{16{negative}}, mantissa} << distance[3:0];
                if (!shifted[35] && (shifted[34:15] != 20'd0)) begin
                    part_shift = {5'd0, 16'h7fff};
                end else if (shifted[35] && (shifted[34:15] != 20'hfffff)) begin
                    part_shift = {5'd0, 16'h8000};
                end else begin
                    part_shift = {5'd0, shifted[15:0]};
                end
            end else begin
                distance = 8'd131 - exponent;
                quotient = mantissa;
                quotient = quotient >>> distance[4:0];
                part_shift = {1'b1, quotient};
            end
        end
    endfunction

    function [15:0] part_round;
        input [20:0] shifted;
        reg   [20:0] total;
        begin
            total = {shifted[19], shifted[19:0]} + 21'd1;
            if (!shifted[20]) begin
                part_round = shifted[15:0];
            end else if (!total[20] && (total[19:16] != 4'd0)) begin
                part_round = 16'h7fff;
            end else if (total[20] && (total[19:16] != 4'hf)) begin
                part_round = 16'h8000;
            end else begin
                part_round = total[16:1];
            end
        end
    endfunction

    // lane outputs, combined
    reg        merge_valid;
    reg [47:0] merge_entry;
    reg [6:0]  merge_bin;
    reg        merge_parity;
    integer    lane;

    always @(*) begin
        merge_valid = 1'b0;
        merge_entry = 48'd0;
        merge_bin = 7'd0;
        merge_parity = 1'b0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            merge_valid = merge_valid | y_valid[lane];
            merge_entry = merge_entry | y_entry[48*lane +: 48];
            merge_bin = merge_bin | y_bin[7*lane +: 7];
            merge_parity = merge_parity | y_parity[lane];
        end
    end

    // input register
    reg        input_valid;
    reg [47:0] input_entry;
    reg [7:0]  input_address;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            input_entry <= 48'd0;
            input_address <= 8'd0;
        end else if (result_clear) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= merge_valid;
            input_entry <= merge_entry;
            input_address <= {merge_parity, merge_bin};
        end
    end

    // conversion
    reg        shift_valid;
    reg [20:0] shift_real;
    reg [20:0] shift_imag;
    reg [7:0]  shift_address;
    reg        sample_valid;
    reg [31:0] sample_data;
    reg [7:0]  sample_address;
    reg        output_valid;
    reg [31:0] output_data;
    reg [7:0]  output_address;

    wire write_taken = output_valid & write_ready;
    wire output_free = ~output_valid | write_ready;
    wire sample_move = sample_valid & output_free;
    wire sample_free = ~sample_valid | sample_move;
    wire shift_move = shift_valid & sample_free;
    wire shift_free = ~shift_valid | shift_move;

    // Results are at least one bin period apart, so a write held for at most
    // two cycles never meets the next result in the conversion stages.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift_valid <= 1'b0;
            shift_real <= 21'd0;
            shift_imag <= 21'd0;
            shift_address <= 8'd0;
        end else if (result_clear) begin
            shift_valid <= 1'b0;
        end else if (shift_free) begin
            shift_valid <= input_valid;
            shift_real <= part_shift(input_entry[47:40], input_entry[39:20]);
            shift_imag <= part_shift(input_entry[47:40], input_entry[19:0]);
            shift_address <= input_address;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
            sample_data <= 32'd0;
            sample_address <= 8'd0;
        end else if (result_clear) begin
            sample_valid <= 1'b0;
        end else if (sample_free) begin
            sample_valid <= shift_valid;
            sample_data <= {part_round(shift_real), part_round(shift_imag)};
            sample_address <= shift_address;
        end
    end

    // write to the result SRAM port
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_valid <= 1'b0;
            output_data <= 32'd0;
            output_address <= 8'd0;
        end else if (result_clear) begin
            output_valid <= 1'b0;
        end else if (output_free) begin
            output_valid <= sample_valid;
            output_data <= sample_data;
            output_address <= sample_address;
        end
    end

    assign write_valid = output_valid;
    assign write_address = output_address;
    assign write_data = output_data;

    // result count per parity
    reg [6:0] count_even;
    reg [6:0] count_odd;
    reg       complete;
    reg       complete_odd;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_even <= 7'd0;
            count_odd <= 7'd0;
            complete <= 1'b0;
            complete_odd <= 1'b0;
        end else if (result_clear) begin
            count_even <= 7'd0;
            count_odd <= 7'd0;
            complete <= 1'b0;
            complete_odd <= 1'b0;
        end else begin
            complete <= 1'b0;
            if (write_taken && !output_address[7]) begin
                count_even <= count_even + 7'd1;
                if (count_even == 7'd127) begin
                    complete <= 1'b1;
                    complete_odd <= 1'b0;
                end
            end
            if (write_taken && output_address[7]) begin
                count_odd <= count_odd + 7'd1;
                if (count_odd == 7'd127) begin
                    complete <= 1'b1;
                    complete_odd <= 1'b1;
                end
            end
        end
    end

    assign frame_complete = complete;
    assign complete_parity = complete_odd;

endmodule
