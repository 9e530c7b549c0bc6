// Exponent scan of a lane: the sum exponent E ahead of the sum's first term.
// A scan word holds one or two terms of a sum. Their operand exponents are
// added (plus dbl), and the largest over the live terms of the sum is kept as
// the running maximum of the word's context. The last word of a sum pushes the
// maximum into that context's exponent queue, which the multiply-accumulate
// pipeline pops when the sum's first term reaches its exponent stage.
module mwf_lane_scan (
    input  wire       clk,
    input  wire       rst_n,

    input  wire       scan_valid,
    input  wire [1:0] scan_context,
    input  wire [7:0] exponent0_a,
    input  wire [7:0] exponent0_b,
    input  wire       dbl0,
    input  wire       second_valid,
    input  wire [7:0] exponent1_a,
    input  wire [7:0] exponent1_b,
    input  wire       dbl1,
    input  wire       scan_first,
    input  wire       scan_last,

    input  wire       clear,
    input  wire [1:0] clear_context,

    input  wire       pop,
    input  wire [1:0] pop_context,
    output wire [9:0] head
);

    localparam CONTEXTS = 3;

    // word register
    reg       word_valid;
    reg [1:0] word_context;
    reg [7:0] word0_a;
    reg [7:0] word0_b;
    reg       word0_dbl;
    reg       word_second;
    reg [7:0] word1_a;
    reg [7:0] word1_b;
    reg       word1_dbl;
    reg       word_first;
    reg       word_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= scan_valid;
        end
    end

    always @(posedge clk) begin
        word_context <= scan_context;
        word0_a      <= exponent0_a;
        word0_b      <= exponent0_b;
        word0_dbl    <= dbl0;
        word_second  <= second_valid;
        word1_a      <= exponent1_a;
        word1_b      <= exponent1_b;
        word1_dbl    <= dbl1;
        word_first   <= scan_first;
        word_last    <= scan_last;
    end

    // larger live term exponent of the word, dead terms count as 0
    wire       live0      = (word0_a != 8'd0) & (word0_b != 8'd0);
    wire       live1      = word_second & (word1_a != 8'd0) & (word1_b != 8'd0);
    wire [9:0] term0      = {2'b00, word0_a} + {2'b00, word0_b} + {9'd0, word0_dbl};
    wire [9:0] term1      = {2'b00, word1_a} + {2'b00, word1_b} + {9'd0, word1_dbl};
    wire [9:0] candidate0 = live0 ? term0 : 10'd0;
    wire [9:0] candidate1 = live1 ? term1 : 10'd0;
    wire [9:0] candidate  = (candidate1 > candidate0) ? candidate1 : candidate0;
    wire [9:0] heads [0:CONTEXTS-1];

    // running maximum and queue of each context
    genvar context_index;
    generate
        for (context_index = 0; context_index < CONTEXTS; context_index = context_index + 1) begin : g_context
            reg  [9:0] running;
            reg  [9:0] queue [0:3];
            reg  [1:0] write_pointer;
            reg  [1:0] read_pointer;

            wire       selected = word_valid & (word_context == context_index);
            wire [9:0] maximum  = (word_first | (candidate > running)) ? candidate : running;
            wire       push     = selected & word_last;

            always @(posedge clk) begin
                if (selected) begin
                    running <= maximum;
                end
                if (push) begin
                    queue[write_pointer] <= maximum;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    write_pointer <= 2'd0;
                    read_pointer  <= 2'd0;
                end else if (clear && clear_context == context_index) begin
                    write_pointer <= 2'd0;
                    read_pointer  <= 2'd0;
                end else begin
                    if (push) begin
                        write_pointer <= write_pointer + 2'd1;
                    end
                    if (pop && pop_context == context_index) begin
                        read_pointer <= read_pointer + 2'd1;
                    end
                end
            end

            assign heads[context_index] = queue[read_pointer];
        end
    endgenerate

    assign head = heads[pop_context];

endmodule
