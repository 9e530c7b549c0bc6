// Reset synchronizer with asynchronous assertion, two-flop release and a test bypass
module mwf_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire reset_in_n,
    input  wire test_mode,
    output wire reset_out_n
);

    reg sync_stage1;
    reg sync_stage2;

    always @(posedge clk or negedge reset_in_n) begin
        if (!reset_in_n) begin
            sync_stage1 <= 1'b0;
            sync_stage2 <= 1'b0;
        end else begin
            sync_stage1 <= 1'b1;
            sync_stage2 <= sync_stage1;
        end
    end

    assign reset_out_n = test_mode ? rst_n : sync_stage2;

endmodule
