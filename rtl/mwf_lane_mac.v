// Multiply-align-accumulate pipeline of a lane, one complex term a cycle.
// The operands are registered, the four 20x20 products are formed in two
// stages (carry-save products, then their signed combination into pr and pi),
// each product is shifted right by E - et against the sum exponent E, and the
// accumulate stage holds only the 44-bit add and the select between starting
// and continuing a sum. The terms of a sum issue on consecutive steps, so one
// accumulator serves every context. A sum leaves one cycle after its last term
// has been accumulated.
module mwf_lane_mac #(
    parameter TAG_WIDTH = 16
) (
    input  wire                 clk,
    input  wire                 rst_n,

    input  wire                 issue_valid,
    input  wire [1:0]           issue_context,
    input  wire [47:0]          operand_a,
    input  wire [47:0]          operand_b,
    input  wire                 conj_a,
    input  wire                 conj_b,
    input  wire                 neg,
    input  wire                 dbl,
    input  wire                 first,
    input  wire                 last,
    input  wire [TAG_WIDTH-1:0] tag,

    output wire                 pop,
    output wire [1:0]           pop_context,
    input  wire [9:0]           queue_head,

    output reg                  sum_valid,
    output reg  [1:0]           sum_context,
    output wire [43:0]          sum_real,
    output wire [43:0]          sum_imag,
    output reg  [9:0]           sum_exponent,
    output reg  [TAG_WIDTH-1:0] sum_tag
);

    // operand registers
    reg                 op_valid;
    reg [1:0]           op_context;
    reg [47:0]          op_a;
    reg [47:0]          op_b;
    reg                 op_conj_a;
    reg                 op_conj_b;
    reg                 op_neg;
    reg                 op_dbl;
    reg                 op_first;
    reg                 op_last;
    reg [TAG_WIDTH-1:0] op_tag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_valid <= 1'b0;
        end else begin
            op_valid <= issue_valid;
        end
    end

    always @(posedge clk) begin
        op_context <= issue_context;
        op_a       <= operand_a;
        op_b       <= operand_b;
        op_conj_a  <= conj_a;
        op_conj_b  <= conj_b;
        op_neg     <= neg;
        op_dbl     <= dbl;
        op_first   <= first;
        op_last    <= last;
        op_tag     <= tag;
    end

    // multiplier stage 1: the four products in carry-save form
    wire [40:0] rr_sum;
    wire [40:0] rr_carry;
    wire [40:0] ii_sum;
    wire [40:0] ii_carry;
    wire [40:0] ri_sum;
    wire [40:0] ri_carry;
    wire [40:0] ir_sum;
    wire [40:0] ir_carry;

    mwf_lane_multiplier u_multiplier_rr (
        .a     (op_a[39:20]),
        .b     (op_b[39:20]),
        .sum   (rr_sum),
        .carry (rr_carry)
    );

    mwf_lane_multiplier u_multiplier_ii (
        .a     (op_a[19:0]),
        .b     (op_b[19:0]),
        .sum   (ii_sum),
        .carry (ii_carry)
    );

    mwf_lane_multiplier u_multiplier_ri (
        .a     (op_a[39:20]),
        .b     (op_b[19:0]),
        .sum   (ri_sum),
        .carry (ri_carry)
    );

    mwf_lane_multiplier u_multiplier_ir (
        .a     (op_a[19:0]),
        .b     (op_b[39:20]),
        .sum   (ir_sum),
        .carry (ir_carry)
    );

    wire [7:0] exponent_a = op_a[47:40];
    wire [7:0] exponent_b = op_b[47:40];

    reg                 m_valid;
    reg [1:0]           m_context;
    reg [40:0]          m_rr_sum;
    reg [40:0]          m_rr_carry;
    reg [40:0]          m_ii_sum;
    reg [40:0]          m_ii_carry;
    reg [40:0]          m_ri_sum;
    reg [40:0]          m_ri_carry;
    reg [40:0]          m_ir_sum;
    reg [40:0]          m_ir_carry;
    reg                 m_negate_rr;
    reg                 m_negate_ii;
    reg                 m_negate_ri;
    reg                 m_negate_ir;
    reg [9:0]           m_exponent;
    reg                 m_live;
    reg                 m_first;
    reg                 m_last;
    reg [TAG_WIDTH-1:0] m_tag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_valid <= 1'b0;
        end else begin
            m_valid <= op_valid;
        end
    end

    // the real product subtracts ai*bi unless exactly one operand is conjugated
    always @(posedge clk) begin
        m_context   <= op_context;
        m_rr_sum    <= rr_sum;
        m_rr_carry  <= rr_carry;
        m_ii_sum    <= ii_sum;
        m_ii_carry  <= ii_carry;
        m_ri_sum    <= ri_sum;
        m_ri_carry  <= ri_carry;
        m_ir_sum    <= ir_sum;
        m_ir_carry  <= ir_carry;
        m_negate_rr <= op_neg;
        m_negate_ii <= ~(op_neg ^ op_conj_a ^ op_conj_b);
        m_negate_ri <= op_neg ^ op_conj_b;
        m_negate_ir <= op_neg ^ op_conj_a;
        m_exponent  <= {2'b00, exponent_a} + {2'b00, exponent_b} + {9'd0, op_dbl};
        m_live      <= (exponent_a != 8'd0) & (exponent_b != 8'd0);
        m_first     <= op_first;
        m_last      <= op_last;
        m_tag       <= op_tag;
    end

    // 3:2 counter row, carry moved up one place
    function [81:0] counter;
        input [40:0] x;
        input [40:0] y;
        input [40:0] z;
        reg   [40:0] bit_carry;
        begin
            bit_carry = (x & y) | (x & z) | (y & z);
            counter   = {x ^ y ^ z, bit_carry[39:0], 1'b0};
        end
    endfunction

    // signed sum of two carry-save products; a negated pair is ~sum + ~carry + 2
    function [40:0] combine;
        input [40:0] first_sum;
        input [40:0] first_carry;
        input        first_negate;
        input [40:0] second_sum;
        input [40:0] second_carry;
        input        second_negate;
        reg   [81:0] level1;
        reg   [81:0] level2;
        reg   [81:0] level3;
        begin
            level1  = counter(first_sum ^ {41{first_negate}}, first_carry ^ {41{first_negate}},
                              second_sum ^ {41{second_negate}});
            level2  = counter(level1[81:41], level1[40:0], second_carry ^ {41{second_negate}});
            level3  = counter(level2[81:41], level2[40:0], {38'd0, first_negate & second_negate, first_negate ^ second_negate, 1'b0});
            combine = level3[81:41] + level3[40:0];
        end
    endfunction

    // multiplier stage 2: pr and pi
    wire [40:0] product_real = combine(m_rr_sum, m_rr_carry, m_negate_rr, m_ii_sum, m_ii_carry, m_negate_ii);
    wire [40:0] product_imag = combine(m_ri_sum, m_ri_carry, m_negate_ri, m_ir_sum, m_ir_carry, m_negate_ir);

    // sum exponent: the queue head for a first term, then held for the sum
    reg  [9:0]  held_exponent;

    wire [9:0]  exponent_now = m_first ? queue_head : held_exponent;
    wire [10:0] difference   = {1'b0, exponent_now} - {1'b0, m_exponent};
    wire [5:0]  shift        = (difference > 11'd43) ? 6'd43 : difference[5:0];

    assign pop         = m_valid & m_first;
    assign pop_context = m_context;

    always @(posedge clk) begin
        if (m_valid) begin
            held_exponent <= exponent_now;
        end
    end

    reg                 p_valid;
    reg [1:0]           p_context;
    reg [40:0]          p_real;
    reg [40:0]          p_imag;
    reg [5:0]           p_shift;
    reg                 p_live;
    reg [9:0]           p_exponent;
    reg                 p_first;
    reg                 p_last;
    reg [TAG_WIDTH-1:0] p_tag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p_valid <= 1'b0;
        end else begin
            p_valid <= m_valid;
        end
    end

    always @(posedge clk) begin
        p_context  <= m_context;
        p_real     <= product_real;
        p_imag     <= product_imag;
        p_shift    <= shift;
        p_live     <= m_live;
        p_exponent <= exponent_now;
        p_first    <= m_first;
        p_last     <= m_last;
        p_tag      <= m_tag;
    end

    // alignment, dead terms add zero
    wire signed [43:0] wide_real    = {{3{p_real[40]}}, p_real};
    wire signed [43:0] wide_imag    = {{3{p_imag[40]}}, p_imag};
    wire signed [43:0] aligned_real = p_live ? (wide_real >>> p_shift) : 44'sd0;
    wire signed [43:0] aligned_imag = p_live ? (wide_imag >>> p_shift) : 44'sd0;

    reg                 g_valid;
    reg [1:0]           g_context;
    reg [43:0]          g_real;
    reg [43:0]          g_imag;
    reg [9:0]           g_exponent;
    reg                 g_first;
    reg                 g_last;
    reg [TAG_WIDTH-1:0] g_tag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            g_valid <= 1'b0;
        end else begin
            g_valid <= p_valid;
        end
    end

    always @(posedge clk) begin
        g_context  <= p_context;
        g_real     <= aligned_real;
        g_imag     <= aligned_imag;
        g_exponent <= p_exponent;
        g_first    <= p_first;
        g_last     <= p_last;
        g_tag      <= p_tag;
    end

    // accumulate
    reg  [43:0] accumulator_real;
    reg  [43:0] accumulator_imag;

    wire [43:0] base_real = g_first ? 44'd0 : accumulator_real;
    wire [43:0] base_imag = g_first ? 44'd0 : accumulator_imag;

    always @(posedge clk) begin
        if (g_valid) begin
            accumulator_real <= base_real + g_real;
            accumulator_imag <= base_imag + g_imag;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= g_valid & g_last;
        end
    end

    always @(posedge clk) begin
        sum_context  <= g_context;
        sum_exponent <= g_exponent;
        sum_tag      <= g_tag;
    end

    assign sum_real = accumulator_real;
    assign sum_imag = accumulator_imag;

endmodule
