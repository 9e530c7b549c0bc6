// Sample pair to entry: scale by 16, then normalize with exponent 128 - n
module mwf_lane_frame (
    input  wire [15:0] sample_real,
    input  wire [15:0] sample_imag,
    output wire [47:0] entry
);

    // leading zeros of a 32-bit word, as a tree of pairs
    function [5:0] leading_zeros;
        input [31:0] word;
        reg   [15:0] valid1;
        reg   [15:0] count1;
        reg   [7:0]  valid2;
        reg   [15:0] count2;
        reg   [3:0]  valid3;
        reg   [11:0] count3;
        reg   [1:0]  valid4;
        reg   [7:0]  count4;
        integer group;
        begin
            for (group = 0; group < 16; group = group + 1) begin
                valid1[group] = word[2*group+1] | word[2*group];
                count1[group] = ~word[2*group+1];
            end
            for (group = 0; group < 8; group = group + 1) begin
                valid2[group] = valid1[2*group+1] | valid1[2*group];
                count2[2*group +: 2] = valid1[2*group+1] ? {1'b0, count1[2*group+1]} : {1'b1, count1[2*group]};
            end
            for (group = 0; group < 4; group = group + 1) begin
                valid3[group] = valid2[2*group+1] | valid2[2*group];
                count3[3*group +: 3] = valid2[2*group+1] ? {1'b0, count2[2*(2*group+1) +: 2]} : {1'b1, count2[2*2*group +: 2]};
            end
            for (group = 0; group < 2; group = group + 1) begin
                valid4[group] = valid3[2*group+1] | valid3[2*group];
                count4[4*group +: 4] = valid3[2*group+1] ? {1'b0, count3[3*(2*group+1) +: 3]} : {1'b1, count3[3*2*group +: 3]};
            end
            if (valid4[1]) begin
                leading_zeros = {2'b00, count4[4 +: 4]};
            end else if (valid4[0]) begin
                leading_zeros = {2'b01, count4[0 +: 4]};
            end else begin
                leading_zeros = 6'd32;
            end
        end
    endfunction

    // redundant sign bits of a 20-bit mantissa, 19 for 0 and -1
    function [4:0] redundant;
        input [19:0] mantissa;
        reg   [5:0]  zeros;
        begin
            zeros     = leading_zeros({mantissa[19:1] ^ mantissa[18:0], 1'b1, 12'd0});
            redundant = zeros[4:0];
        end
    endfunction

    wire [19:0] scaled_real = {sample_real, 4'd0};
    wire [19:0] scaled_imag = {sample_imag, 4'd0};
    wire [4:0]  count_real  = redundant(scaled_real);
    wire [4:0]  count_imag  = redundant(scaled_imag);
    wire [4:0]  count       = (count_real < count_imag) ? count_real : count_imag;
    wire        zero        = (sample_real == 16'd0) & (sample_imag == 16'd0);
    wire [19:0] shifted_real = scaled_real << count;
    wire [19:0] shifted_imag = scaled_imag << count;
    wire [7:0]  exponent     = 8'd128 - {3'd0, count};

    assign entry = zero ? 48'd0 : {exponent, shifted_real, shifted_imag};

endmodule
