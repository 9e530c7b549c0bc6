// Working store of a lane: one file of ENTRIES registers shared by the three contexts.
// Every port addresses a logical register of its context, and the file adds the
// context's rotation base modulo ENTRIES. A context takes the running base when it
// takes a bin, and the running base steps by STRIDE every period whether or not a
// bin comes, so the bins of three periods in flight never meet in one register.
// The read ports take their address one cycle ahead and register the physical
// entry, so the rotation adder is off the read path. The schedule keeps the result
// and load ports off each other's registers.
module mwf_lane_store #(
    parameter ENTRIES = 56,
    parameter STRIDE  = 1
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         advance,
    input  wire [1:0]   young,

    input  wire         result_write,
    input  wire [1:0]   result_context,
    input  wire [6:0]   result_address,
    input  wire [47:0]  result_data,

    input  wire         load_write,
    input  wire         load_pair,
    input  wire [1:0]   load_context,
    input  wire [6:0]   load_address,
    input  wire [47:0]  load_first,
    input  wire [47:0]  load_second,

    input  wire [1:0]   a_context,
    input  wire [6:0]   a_address,
    output reg  [47:0]  a_data,
    input  wire [1:0]   b_context,
    input  wire [6:0]   b_address,
    output reg  [47:0]  b_data,
    input  wire [1:0]   c_context,
    input  wire [6:0]   c_address,
    output reg  [47:0]  c_data,
    input  wire [1:0]   scan_context,
    input  wire [6:0]   scan0_a_address,
    input  wire [6:0]   scan0_b_address,
    input  wire [6:0]   scan1_a_address,
    input  wire [6:0]   scan1_b_address,
    output reg  [7:0]   scan0_a_data,
    output reg  [7:0]   scan0_b_data,
    output reg  [7:0]   scan1_a_data,
    output reg  [7:0]   scan1_b_data
);

    localparam [6:0] SIZE = ENTRIES;

    // rotation bases
    reg  [5:0] running_base;
    reg  [5:0] context_base [0:2];

    integer context_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running_base <= 6'd0;
            for (context_index = 0; context_index < 3; context_index = context_index + 1) begin
                context_base[context_index] <= 6'd0;
            end
        end else if (advance) begin
            running_base        <= wrap({1'b0, running_base} + STRIDE);
            context_base[young]  <= running_base;
        end
    end

    // A read in the cycle after an advance belongs to the context that takes
    // the running base in this cycle, so its address is formed with that base.
    wire [5:0] base_ahead [0:2];

    genvar base_index;
    generate
        for (base_index = 0; base_index < 3; base_index = base_index + 1) begin : g_base
            assign base_ahead[base_index] = (advance && young == base_index) ? running_base : context_base[base_index];
        end
    endgenerate

    function [5:0] wrap;
        input [6:0] sum;
        begin
            wrap = (sum >= SIZE) ? sum - SIZE : sum;
        end
    endfunction

    function [5:0] physical;
        input [5:0] base;
        input [6:0] address;
        begin
            physical = wrap({1'b0, address[5:0]} + {1'b0, base});
        end
    endfunction

    function [5:0] physical_ahead;
        input [1:0] number;
        input [6:0] address;
        begin
            physical_ahead = wrap({1'b0, address[5:0]} + {1'b0, base_ahead[number]});
        end
    endfunction

    // The base goes in as an argument, so a simulator that re-evaluates a
    // continuous assignment only on its function arguments still follows an advance.
    wire [5:0] result_entry = physical(context_base[result_context], result_address);
    wire [5:0] load_entry   = physical(context_base[load_context], load_address);
    wire [5:0] pair_entry   = wrap({1'b0, load_entry} + 7'd1);

    // read entries of the next cycle
    reg  [5:0] a_entry;
    reg  [5:0] b_entry;
    reg  [5:0] c_entry;
    reg  [5:0] scan0_a_entry;
    reg  [5:0] scan0_b_entry;
    reg  [5:0] scan1_a_entry;
    reg  [5:0] scan1_b_entry;

    always @(posedge clk) begin
        a_entry       <= physical_ahead(a_context, a_address);
        b_entry       <= physical_ahead(b_context, b_address);
        c_entry       <= physical_ahead(c_context, c_address);
        scan0_a_entry <= physical_ahead(scan_context, scan0_a_address);
        scan0_b_entry <= physical_ahead(scan_context, scan0_b_address);
        scan1_a_entry <= physical_ahead(scan_context, scan1_a_address);
        scan1_b_entry <= physical_ahead(scan_context, scan1_b_address);
    end

    // entry registers
    wire [48*ENTRIES-1:0] entries;

    genvar entry_index;
    generate
        for (entry_index = 0; entry_index < ENTRIES; entry_index = entry_index + 1) begin : g_entry
            wire first_hit  = load_write & (load_entry == entry_index);
            wire second_hit = load_write & load_pair & (pair_entry == entry_index);
            reg  [47:0] value;

            always @(posedge clk) begin
                if (result_write && result_entry == entry_index) begin
                    value <= result_data;
                end else if (first_hit) begin
                    value <= load_first;
                end else if (second_hit) begin
                    value <= load_second;
                end
            end

            assign entries[48*entry_index +: 48] = value;
        end
    endgenerate

    // read ports, one-hot select
    integer index;

    always @* begin
        a_data       = 48'd0;
        b_data       = 48'd0;
        c_data       = 48'd0;
        scan0_a_data = 8'd0;
        scan0_b_data = 8'd0;
        scan1_a_data = 8'd0;
        scan1_b_data = 8'd0;
        for (index = 0; index < ENTRIES; index = index + 1) begin
            if (a_entry == index) begin
                a_data = a_data | entries[48*index +: 48];
            end
            if (b_entry == index) begin
                b_data = b_data | entries[48*index +: 48];
            end
            if (c_entry == index) begin
                c_data = c_data | entries[48*index +: 48];
            end
            if (scan0_a_entry == index) begin
                scan0_a_data = scan0_a_data | entries[48*index+40 +: 8];
            end
            if (scan0_b_entry == index) begin
                scan0_b_data = scan0_b_data | entries[48*index+40 +: 8];
            end
            if (scan1_a_entry == index) begin
                scan1_a_data = scan1_a_data | entries[48*index+40 +: 8];
            end
            if (scan1_b_entry == index) begin
                scan1_b_data = scan1_b_data | entries[48*index+40 +: 8];
            end
        end
    end

endmodule
