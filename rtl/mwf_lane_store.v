// Working store of a lane: three contexts of 40 entries of 48 bits.
// Entries are plain enabled registers written by the result port (sums and
// reciprocals) and by bank and frame loads at the fixed entry of each load.
// Seven read ports (A, B, C and the four exponent ports of the scan) select one
// entry each by context and address.
module mwf_lane_store (
    input  wire         clk,

    input  wire         result_write,
    input  wire [1:0]   result_context,
    input  wire [5:0]   result_address,
    input  wire [47:0]  result_data,

    input  wire         load_write,
    input  wire [1:0]   load_context,
    input  wire         load_ry,
    input  wire [3:0]   load_bank,
    input  wire [479:0] bank_data,

    input  wire         frame_write,
    input  wire [1:0]   frame_context,
    input  wire         frame_word,
    input  wire [47:0]  frame_even,
    input  wire [47:0]  frame_odd,

    input  wire [1:0]   a_context,
    input  wire [5:0]   a_address,
    output reg  [47:0]  a_data,
    input  wire [1:0]   b_context,
    input  wire [5:0]   b_address,
    output reg  [47:0]  b_data,
    input  wire [1:0]   c_context,
    input  wire [5:0]   c_address,
    output reg  [47:0]  c_data,
    input  wire [1:0]   scan_context,
    input  wire [5:0]   scan0_a_address,
    input  wire [5:0]   scan0_b_address,
    input  wire [5:0]   scan1_a_address,
    input  wire [5:0]   scan1_b_address,
    output reg  [7:0]   scan0_a_data,
    output reg  [7:0]   scan0_b_data,
    output reg  [7:0]   scan1_a_data,
    output reg  [7:0]   scan1_b_data
);

    localparam CONTEXTS = 3;
    localparam ENTRIES  = 40;

    wire [48*CONTEXTS*ENTRIES-1:0] entries;

    // entry registers
    genvar context_index;
    genvar address_index;
    generate
        for (context_index = 0; context_index < CONTEXTS; context_index = context_index + 1) begin : g_context
            for (address_index = 0; address_index < ENTRIES; address_index = address_index + 1) begin : g_entry
                wire result_hit = result_write & (result_context == context_index) & (result_address == address_index);
                wire load_hit;
                wire frame_hit;
                wire [47:0] load_value;
                wire [47:0] frame_value;

                if (address_index < 20) begin : g_bank
                    assign load_hit   = load_write & (load_context == context_index) & (load_ry == (address_index >= 10)) & (load_bank == (address_index % 10));
                    assign load_value = bank_data[48*(address_index%10) +: 48];
                end else begin : g_no_bank
                    assign load_hit   = 1'b0;
                    assign load_value = 48'd0;
                end

                if (address_index >= 20 && address_index < 24) begin : g_frame
                    assign frame_hit   = frame_write & (frame_context == context_index) & (frame_word == (address_index >= 22));
                    assign frame_value = (address_index % 2 == 0) ? frame_even : frame_odd;
                end else begin : g_no_frame
                    assign frame_hit   = 1'b0;
                    assign frame_value = 48'd0;
                end

                reg  [47:0] value;

                always @(posedge clk) begin
                    if (result_hit) begin
                        value <= result_data;
                    end else if (load_hit) begin
                        value <= load_value;
                    end else if (frame_hit) begin
                        value <= frame_value;
                    end
                end

                assign entries[48*(context_index*ENTRIES+address_index) +: 48] = value;
            end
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
        for (index = 0; index < CONTEXTS*ENTRIES; index = index + 1) begin
            if (a_context == index / ENTRIES && a_address == index % ENTRIES) begin
                a_data = a_data | entries[48*index +: 48];
            end
            if (b_context == index / ENTRIES && b_address == index % ENTRIES) begin
                b_data = b_data | entries[48*index +: 48];
            end
            if (c_context == index / ENTRIES && c_address == index % ENTRIES) begin
                c_data = c_data | entries[48*index +: 48];
            end
            if (scan_context == index / ENTRIES && scan0_a_address == index % ENTRIES) begin
                scan0_a_data = scan0_a_data | entries[48*index+40 +: 8];
            end
            if (scan_context == index / ENTRIES && scan0_b_address == index % ENTRIES) begin
                scan0_b_data = scan0_b_data | entries[48*index+40 +: 8];
            end
            if (scan_context == index / ENTRIES && scan1_a_address == index % ENTRIES) begin
                scan1_a_data = scan1_a_data | entries[48*index+40 +: 8];
            end
            if (scan_context == index / ENTRIES && scan1_b_address == index % ENTRIES) begin
                scan1_b_data = scan1_b_data | entries[48*index+40 +: 8];
            end
        end
    end

endmodule
