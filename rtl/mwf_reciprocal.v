// Exact reciprocal of a real entry, shared by the lanes.
// The quotient floor(2^37 / mr) is found by radix-4 restoring division. Bit 18
// of the quotient is always set, and nine radix-4 digits (bits 17 to 0) follow,
// one a stage, each comparing the shifted remainder with mr, 2mr and 3mr in
// parallel. The first digit is formed straight from mr. One operand is taken a
// cycle and its result leaves exactly ten cycles later, zero in every cycle
// without a result.
module mwf_reciprocal (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        operand_valid,
    input  wire [47:0] operand,
    output reg  [47:0] result
);

    // one radix-4 digit
    function [36:0] digit;
        input [18:0] remainder_in;
        input [17:0] quotient_in;
        input [18:0] divisor_in;
        input [20:0] divisor3_in;
        reg   [21:0] shifted;
        reg   [21:0] minus1;
        reg   [21:0] minus2;
        reg   [21:0] minus3;
        begin
            shifted = {1'b0, remainder_in, 2'b00};
            minus1  = shifted - {3'b000, divisor_in};
            minus2  = shifted - {2'b00, divisor_in, 1'b0};
            minus3  = shifted - {1'b0, divisor3_in};
            if (!minus3[21]) begin
                digit = {minus3[18:0], quotient_in[15:0], 2'd3};
            end else if (!minus2[21]) begin
                digit = {minus2[18:0], quotient_in[15:0], 2'd2};
            end else if (!minus1[21]) begin
                digit = {minus1[18:0], quotient_in[15:0], 2'd1};
            end else begin
                digit = {shifted[18:0], quotient_in[15:0], 2'd0};
            end
        end
    endfunction

    // input register
    reg        in_valid;
    reg [47:0] in_operand;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= operand_valid;
        end
    end

    always @(posedge clk) begin
        in_operand <= operand;
    end

    // classify and result exponent
    wire [7:0]  in_exponent  = in_operand[47:40];
    wire [19:0] in_mantissa  = in_operand[39:20];
    wire        in_live      = in_valid & (in_exponent != 8'd0) & ~in_mantissa[19] & (in_mantissa != 20'd0);
    wire        in_power     = (in_mantissa == 20'h40000);
    wire [9:0]  exponent_sum = (in_power ? 10'd258 : 10'd257) - {2'b00, in_exponent};
    wire [7:0]  exponent_sat = (exponent_sum > 10'd255) ? 8'd255 : exponent_sum[7:0];

    // first digit from mr = 2^18 + low: 4(2^19 - mr) - j*mr for j = 0 to 3
    wire [21:0] low        = {4'd0, in_mantissa[17:0]};
    wire [21:0] candidate0 = 22'h100000 - (low << 2);
    wire [21:0] candidate1 = 22'h0c0000 - (low << 2) - low;
    wire [21:0] candidate2 = 22'h080000 - (low << 2) - (low << 1);
    wire [21:0] candidate3 = 22'h040000 - (low << 3) + low;
    reg  [20:0] first_digit;

    always @* begin
        if (!candidate3[21]) begin
            first_digit = {candidate3[18:0], 2'd3};
        end else if (!candidate2[21]) begin
            first_digit = {candidate2[18:0], 2'd2};
        end else if (!candidate1[21]) begin
            first_digit = {candidate1[18:0], 2'd1};
        end else begin
            first_digit = {candidate0[18:0], 2'd0};
        end
    end

    // pipeline state, stage s in bits [s*W +: W] for s = 1..8
    reg [8:1]        live;
    reg [8:1]        power;
    reg [8*8+7:8]    exponent;
    reg [8*19+18:19] divisor;
    reg [8*21+20:21] divisor3;
    reg [8*19+18:19] remainder;
    reg [8*18+17:18] quotient;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live <= 8'd0;
        end else begin
            live <= {live[7:1], in_live};
        end
    end

    always @(posedge clk) begin
        power    <= {power[7:1], in_power};
        exponent <= {exponent[7*8+7:8], exponent_sat};
        divisor  <= {divisor[7*19+18:19], in_mantissa[18:0]};
        divisor3 <= {divisor3[7*21+20:21], {2'b00, in_mantissa[18:0]} + {1'b0, in_mantissa[18:0], 1'b0}};
    end

    // later digits, one in each of stages 2 to 9
    wire [36:0] stage_digit [2:9];

    genvar stage;
    generate
        for (stage = 2; stage <= 9; stage = stage + 1) begin : g_digit
            assign stage_digit[stage] = digit(remainder[(stage-1)*19 +: 19], quotient[(stage-1)*18 +: 18], divisor[(stage-1)*19 +: 19], divisor3[(stage-1)*21 +: 21]);
        end

        for (stage = 2; stage <= 8; stage = stage + 1) begin : g_stage
            always @(posedge clk) begin
                remainder[stage*19 +: 19] <= stage_digit[stage][36:18];
                quotient[stage*18 +: 18]  <= stage_digit[stage][17:0];
            end
        end
    endgenerate

    always @(posedge clk) begin
        remainder[19 +: 19] <= first_digit[20:2];
        quotient[18 +: 18]  <= {16'd0, first_digit[1:0]};
    end

    // output register
    wire [19:0] final_mantissa = power[8] ? 20'h40000 : {2'b01, stage_digit[9][17:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result <= 48'd0;
        end else if (live[8]) begin
            result <= {exponent[8*8 +: 8], final_mantissa, 20'd0};
        end else begin
            result <= 48'd0;
        end
    end

endmodule
