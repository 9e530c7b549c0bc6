// Bank port with the request register beside one matrix bank
//
// In each cycle the port picks the lane request addressed to its bank, or the
// initialization pass write, and registers it at the end of that cycle, so the
// route from the lanes has a whole cycle. The register is the request of the
// SRAM wrapper in the next cycle. The static schedule gives a bank at most one
// access a cycle, so the lanes' requests are combined by OR.
module mwf_bank_port #(
    parameter BANK  = 0,
    parameter LANES = 2
) (
    input  wire              clk,
    input  wire              rst_n,
    input  wire [LANES-1:0]  lane_read_valid,
    input  wire [4*LANES-1:0] lane_read_bank,
    input  wire [8*LANES-1:0] lane_read_address,
    input  wire [LANES-1:0]  lane_write_valid,
    input  wire [4*LANES-1:0] lane_write_bank,
    input  wire [8*LANES-1:0] lane_write_address,
    input  wire [48*LANES-1:0] lane_write_data,
    input  wire              init_valid,
    input  wire [7:0]        init_address,
    output wire [47:0]       read_data,
    input  wire              bist_enable,
    input  wire              bist_request,
    input  wire              bist_write,
    input  wire [7:0]        bist_address,
    input  wire              bist_value,
    input  wire              bist_expect,
    input  wire              bist_check,
    output wire              bist_fail
);

    localparam DIAGONAL = (BANK == 0) || (BANK == 4) || (BANK == 7) || (BANK == 9);
    localparam [47:0] P0_ENTRY = {8'd145, 20'h40000, 20'h00000};

    // lane select
    reg        select_read;
    reg        select_write;
    reg [7:0]  select_address;
    reg [47:0] select_data;
    integer    lane;

    always @(*) begin
        select_read = 1'b0;
        select_write = 1'b0;
        select_address = 8'd0;
        select_data = 48'd0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if (lane_read_valid[lane] && (lane_read_bank[4*lane +: 4] == BANK)) begin
                select_read = 1'b1;
                select_address = select_address | lane_read_address[8*lane +: 8];
            end
            if (lane_write_valid[lane] && (lane_write_bank[4*lane +: 4] == BANK)) begin
                select_write = 1'b1;
                select_address = select_address | lane_write_address[8*lane +: 8];
                select_data = select_data | lane_write_data[48*lane +: 48];
            end
        end
    end

    // initialization pass value
    wire [47:0] init_data = (DIAGONAL && !init_address[7]) ? P0_ENTRY : 48'd0;

    // request register
    reg        request;
    reg        write;
    reg [7:0]  address;
    reg [47:0] write_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request <= 1'b0;
            write <= 1'b0;
            address <= 8'd0;
            write_data <= 48'd0;
        end else if (init_valid) begin
            request <= 1'b1;
            write <= 1'b1;
            address <= init_address;
            write_data <= init_data;
        end else begin
            request <= select_read | select_write;
            write <= select_write;
            address <= select_address;
            write_data <= select_data;
        end
    end

    // BIST bus register
    reg       test_enable;
    reg       test_request;
    reg       test_write;
    reg [7:0] test_address;
    reg       test_value;
    reg       test_expect;
    reg       test_check;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            test_enable <= 1'b0;
            test_request <= 1'b0;
            test_write <= 1'b0;
            test_address <= 8'd0;
            test_value <= 1'b0;
            test_expect <= 1'b0;
            test_check <= 1'b0;
        end else begin
            test_enable <= bist_enable;
            test_request <= bist_request;
            test_write <= bist_write;
            test_address <= bist_address;
            test_value <= bist_value;
            test_expect <= bist_expect;
            test_check <= bist_check;
        end
    end

    mwf_sram #(
        .WIDTH (48)
    ) u_ram (
        .clk          (clk),
        .rst_n        (rst_n),
        .request      (request),
        .write        (write),
        .address      (address),
        .write_data   (write_data),
        .read_data    (read_data),
        .bist_enable  (test_enable),
        .bist_request (test_request),
        .bist_write   (test_write),
        .bist_address (test_address),
        .bist_value   (test_value),
        .bist_expect  (test_expect),
        .bist_check   (test_check),
        .bist_fail    (bist_fail)
    );

endmodule
