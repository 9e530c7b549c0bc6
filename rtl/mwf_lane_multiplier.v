// Signed 20x20 multiplier to carry-save form: sum + carry = a * b modulo 2^41.
// Radix-4 Booth recoding of b gives ten partial products and a row of the +1
// corrections of the negated ones, and five levels of 3:2 counters reduce the
// eleven rows to two. The carry-propagate add is left to the next stage.
module mwf_lane_multiplier (
    input  wire [19:0] a,
    input  wire [19:0] b,
    output wire [40:0] sum,
    output wire [40:0] carry
);

    // 3:2 counter row, carry moved up one place
    function [81:0] counter;
        input [40:0] x;
        input [40:0] y;
        input [40:0] z;
        reg   [40:0] bit_sum;
        reg   [40:0] bit_carry;
        begin
            bit_sum   = x ^ y ^ z;
            bit_carry = (x & y) | (x & z) | (y & z);
            counter   = {bit_sum, bit_carry[39:0], 1'b0};
        end
    endfunction

    wire [40:0] single = {{21{a[19]}}, a};
    wire [40:0] double = {{20{a[19]}}, a, 1'b0};
    wire [20:0] recode = {b, 1'b0};

    // Booth partial products
    reg  [40:0] partial;
    reg  [450:0] row;
    integer digit;

    always @* begin
        row = 451'd0;
        for (digit = 0; digit < 10; digit = digit + 1) begin
            case (recode[2*digit +: 3])
                3'b001, 3'b010: partial = single;
                3'b011:         partial = double;
                3'b100:         partial = ~double;
                3'b101, 3'b110: partial = ~single;
                default:        partial = 41'd0;
            endcase
            row[41*digit +: 41] = partial << (2 * digit);
            row[410 + 2*digit]  = recode[2*digit+2] & ~(recode[2*digit+1] & recode[2*digit]);
        end
    end

    // reduction tree, eleven rows to two
    wire [81:0] level1_a = counter(row[0 +: 41], row[41 +: 41], row[82 +: 41]);
    wire [81:0] level1_b = counter(row[123 +: 41], row[164 +: 41], row[205 +: 41]);
    wire [81:0] level1_c = counter(row[246 +: 41], row[287 +: 41], row[328 +: 41]);
    wire [81:0] level2_a = counter(level1_a[81:41], level1_a[40:0], level1_b[81:41]);
    wire [81:0] level2_b = counter(level1_b[40:0], level1_c[81:41], level1_c[40:0]);
    wire [81:0] level3_a = counter(level2_a[81:41], level2_a[40:0], level2_b[81:41]);
    wire [81:0] level3_b = counter(level2_b[40:0], row[369 +: 41], row[410 +: 41]);
    wire [81:0] level4   = counter(level3_a[81:41], level3_a[40:0], level3_b[81:41]);
    wire [81:0] level5   = counter(level4[81:41], level4[40:0], level3_b[40:0]);

    assign sum   = level5[81:41];
    assign carry = level5[40:0];

endmodule
