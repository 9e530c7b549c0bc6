// Unit bench top: exponent scan, multiply-accumulate and normalizer of a lane
module sum_bench (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_valid,
    input  wire [1:0]  scan_context,
    input  wire [7:0]  scan0_exponent_a,
    input  wire [7:0]  scan0_exponent_b,
    input  wire        scan0_dbl,
    input  wire        scan1_valid,
    input  wire [7:0]  scan1_exponent_a,
    input  wire [7:0]  scan1_exponent_b,
    input  wire        scan1_dbl,
    input  wire        scan_first,
    input  wire        scan_last,
    input  wire        issue_valid,
    input  wire [1:0]  issue_context,
    input  wire [47:0] operand_a,
    input  wire [47:0] operand_b,
    input  wire        conj_a,
    input  wire        conj_b,
    input  wire        neg,
    input  wire        dbl,
    input  wire        first,
    input  wire        last,
    input  wire [17:0] tag,
    output wire        result_valid,
    output wire [47:0] result_entry,
    output wire        result_positive,
    output wire [17:0] result_tag
);

    wire        pop;
    wire [1:0]  pop_context;
    wire [9:0]  queue_head;
    wire        sum_valid;
    wire [1:0]  sum_context;
    wire [43:0] sum_real;
    wire [43:0] sum_imag;
    wire [9:0]  sum_exponent;
    wire [17:0] sum_tag;
    wire [1:0]  result_context;

    mwf_lane_scan u_scan (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_valid    (scan_valid),
        .scan_context  (scan_context),
        .exponent0_a   (scan0_exponent_a),
        .exponent0_b   (scan0_exponent_b),
        .dbl0          (scan0_dbl),
        .second_valid  (scan1_valid),
        .exponent1_a   (scan1_exponent_a),
        .exponent1_b   (scan1_exponent_b),
        .dbl1          (scan1_dbl),
        .scan_first    (scan_first),
        .scan_last     (scan_last),
        .clear         (1'b0),
        .clear_context (2'd0),
        .pop           (pop),
        .pop_context   (pop_context),
        .head          (queue_head)
    );

    mwf_lane_mac #(
        .TAG_WIDTH (18)
    ) u_mac (
        .clk           (clk),
        .rst_n         (rst_n),
        .issue_valid   (issue_valid),
        .issue_context (issue_context),
        .operand_a     (operand_a),
        .operand_b     (operand_b),
        .conj_a        (conj_a),
        .conj_b        (conj_b),
        .neg           (neg),
        .dbl           (dbl),
        .first         (first),
        .last          (last),
        .tag           (tag),
        .pop           (pop),
        .pop_context   (pop_context),
        .queue_head    (queue_head),
        .sum_valid     (sum_valid),
        .sum_context   (sum_context),
        .sum_real      (sum_real),
        .sum_imag      (sum_imag),
        .sum_exponent  (sum_exponent),
        .sum_tag       (sum_tag)
    );

    mwf_lane_normalize #(
        .TAG_WIDTH (18)
    ) u_normalize (
        .clk             (clk),
        .rst_n           (rst_n),
        .sum_valid       (sum_valid),
        .sum_context     (sum_context),
        .sum_real        (sum_real),
        .sum_imag        (sum_imag),
        .sum_exponent    (sum_exponent),
        .real_only       (sum_tag[16]),
        .clamp           (sum_tag[17]),
        .sum_tag         (sum_tag),
        .result_valid    (result_valid),
        .result_context  (result_context),
        .result_entry    (result_entry),
        .result_positive (result_positive),
        .result_tag      (result_tag)
    );

endmodule
