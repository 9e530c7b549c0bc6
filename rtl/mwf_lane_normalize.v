// Normalizer of a lane: a 44-bit sum to an entry, in two stages.
// The first stage applies real and clamp and counts the smaller redundant sign
// bit count n of the two parts. The second shifts both parts left by n, rounds
// half up to 20 bits with saturation, and forms e = E - 123 - n, which
// saturates at 255 and flushes to the zero entry at 0 or below.
module mwf_lane_normalize #(
    parameter TAG_WIDTH = 16
) (
    input  wire                 clk,
    input  wire                 rst_n,

    input  wire                 sum_valid,
    input  wire [1:0]           sum_context,
    input  wire [43:0]          sum_real,
    input  wire [43:0]          sum_imag,
    input  wire [9:0]           sum_exponent,
    input  wire                 real_only,
    input  wire                 clamp,
    input  wire [TAG_WIDTH-1:0] sum_tag,

    output wire                 result_valid,
    output wire [1:0]           result_context,
    output wire [47:0]          result_entry,
    output wire                 result_positive,
    output wire [TAG_WIDTH-1:0] result_tag
);

    // leading zeros of a 64-bit word, as a tree of pairs
    function [6:0] leading_zeros;
        input [63:0] word;
        reg   [31:0] valid1;
        reg   [31:0] count1;
        reg   [15:0] valid2;
        reg   [31:0] count2;
        reg   [7:0]  valid3;
        reg   [23:0] count3;
        reg   [3:0]  valid4;
        reg   [15:0] count4;
        reg   [1:0]  valid5;
        reg   [9:0]  count5;
        integer group;
        begin
            for (group = 0; group < 32; group = group + 1) begin
                valid1[group] = word[2*group+1] | word[2*group];
                count1[group] = ~word[2*group+1];
            end
            for (group = 0; group < 16; group = group + 1) begin
                valid2[group] = valid1[2*group+1] | valid1[2*group];
                count2[2*group +: 2] = valid1[2*group+1] ? {1'b0, count1[2*group+1]} : {1'b1, count1[2*group]};
            end
            for (group = 0; group < 8; group = group + 1) begin
                valid3[group] = valid2[2*group+1] | valid2[2*group];
                count3[3*group +: 3] = valid2[2*group+1] ? {1'b0, count2[2*(2*group+1) +: 2]} : {1'b1, count2[2*2*group +: 2]};
            end
            for (group = 0; group < 4; group = group + 1) begin
                valid4[group] = valid3[2*group+1] | valid3[2*group];
                count4[4*group +: 4] = valid3[2*group+1] ? {1'b0, count3[3*(2*group+1) +: 3]} : {1'b1, count3[3*2*group +: 3]};
            end
            for (group = 0; group < 2; group = group + 1) begin
                valid5[group] = valid4[2*group+1] | valid4[2*group];
                count5[5*group +: 5] = valid4[2*group+1] ? {1'b0, count4[4*(2*group+1) +: 4]} : {1'b1, count4[4*2*group +: 4]};
            end
            if (valid5[1]) begin
                leading_zeros = {2'b00, count5[5 +: 5]};
            end else if (valid5[0]) begin
                leading_zeros = {2'b01, count5[0 +: 5]};
            end else begin
                leading_zeros = 7'd64;
            end
        end
    endfunction

    // redundant sign bits of a 44-bit part, 43 for 0 and -1
    function [5:0] redundant;
        input [43:0] part;
        reg   [6:0]  zeros;
        begin
            zeros     = leading_zeros({part[43:1] ^ part[42:0], 1'b1, 20'd0});
            redundant = zeros[5:0];
        end
    endfunction

    // round half up to 20 bits, saturating the one case that overflows
    function [19:0] rounded;
        input [43:0] part;
        begin
            if (part[43:24] == 20'h7ffff) begin
                rounded = 20'h7ffff;
            end else begin
                rounded = part[43:24] + {19'd0, part[23]};
            end
        end
    endfunction

    // stage 1: real, clamp and the shift count
    wire        clamp_zero  = clamp & sum_real[43];
    wire [43:0] real_part   = clamp_zero ? 44'd0 : sum_real;
    wire [43:0] imag_part   = (clamp_zero | real_only) ? 44'd0 : sum_imag;
    wire [5:0]  count_real  = redundant(real_part);
    wire [5:0]  count_imag  = redundant(imag_part);
    wire [5:0]  count       = (count_real < count_imag) ? count_real : count_imag;
    wire        zero        = (real_part == 44'd0) & (imag_part == 44'd0);

    reg [43:0]          n_real;
    reg [43:0]          n_imag;
    reg [5:0]           n_count;
    reg                 n_zero;
    reg [10:0]          n_exponent;
    reg                 n_valid;
    reg [1:0]           n_context;
    reg [TAG_WIDTH-1:0] n_tag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            n_valid <= 1'b0;
        end else begin
            n_valid <= sum_valid;
        end
    end

    always @(posedge clk) begin
        n_real     <= real_part;
        n_imag     <= imag_part;
        n_count    <= count;
        n_zero     <= zero;
        n_exponent <= {1'b0, sum_exponent} - 11'd123;
        n_context  <= sum_context;
        n_tag      <= sum_tag;
    end

    // stage 2: shift, round, exponent
    wire [43:0] shifted_real = n_real << n_count;
    wire [43:0] shifted_imag = n_imag << n_count;
    wire [19:0] mantissa_real = rounded(shifted_real);
    wire [19:0] mantissa_imag = rounded(shifted_imag);
    wire [10:0] exponent      = n_exponent - {5'd0, n_count};
    wire        flush         = n_zero | exponent[10] | (exponent == 11'd0);
    wire [7:0]  exponent_sat  = (exponent > 11'd255) ? 8'd255 : exponent[7:0];

    assign result_entry    = flush ? 48'd0 : {exponent_sat, mantissa_real, mantissa_imag};
    assign result_positive = ~flush & ~mantissa_real[19] & (mantissa_real != 20'd0);

    assign result_valid   = n_valid;
    assign result_context = n_context;
    assign result_tag     = n_tag;

endmodule
