// SPI slave, control registers and the core's parameter sets.
// The SPI half shifts 25-edge transactions on spi_clk, holds the registers and
// toggles a request bit on every write. The core half synchronizes the toggle,
// turns CTRL writes into pulses and derives the parameter set of a parameter
// write with a shared restoring divider and one shared normalizer, then loads
// the written set in one cycle. Each frame start copies the written set into
// the shadow set of that frame's parity.
module mwf_spi_regs #(
    parameter LANES = 2
) (
    input  wire         spi_clk,
    input  wire         spi_rst_n,
    input  wire         spi_cs_n,
    input  wire         spi_mosi,
    output reg          spi_miso,
    input  wire         clk,
    input  wire         core_rst_n,
    input  wire         frame_started,
    input  wire         frame_parity,
    output reg  [335:0] params_even,
    output reg  [335:0] params_odd,
    output wire         soft_reset,
    output reg          bist_request,
    output reg          overrun_clear,
    input  wire         busy,
    input  wire         overrun,
    input  wire         state_init,
    input  wire         state_bist,
    input  wire         bist_done_flag,
    input  wire [11:0]  bist_result
);

    // register map
    localparam [6:0] ADDRESS_ID          = 7'h00;
    localparam [6:0] ADDRESS_CTRL        = 7'h01;
    localparam [6:0] ADDRESS_STATUS      = 7'h02;
    localparam [6:0] ADDRESS_BIST_RESULT = 7'h03;
    localparam [6:0] ADDRESS_LAMBDA      = 7'h04;
    localparam [6:0] ADDRESS_MU          = 7'h05;
    localparam [6:0] ADDRESS_ETA         = 7'h06;

    localparam integer DEVICE_ID   = 32'hC4F0 + LANES;
    localparam [15:0] RESET_LAMBDA = 16'hFD71;
    localparam [15:0] RESET_MU     = 16'h1000;
    localparam [15:0] RESET_ETA    = 16'h2000;

    // Derived set of the reset values of LAMBDA, MU and ETA. The written and
    // shadow sets start from it, so the first frames after reset are filtered
    // correctly without any SPI write. The unit bench checks it against the model.
    localparam [47:0] RESET_SET_LAMBDA = 48'h807EB8800000;
    localparam [47:0] RESET_SET_BETA   = 48'h7A51E0000000;
    localparam [47:0] RESET_SET_LINV   = 48'h8140A5600000;
    localparam [47:0] RESET_SET_LOB    = 48'h87630E100000;
    localparam [47:0] RESET_SET_MU     = 48'h814000000000;
    localparam [47:0] RESET_SET_ETA    = 48'h7E4000000000;
    localparam [47:0] RESET_SET_OMETA  = 48'h807000000000;
    localparam [335:0] RESET_SET = {RESET_SET_OMETA, RESET_SET_ETA, RESET_SET_MU, RESET_SET_LOB,
                                    RESET_SET_LINV, RESET_SET_BETA, RESET_SET_LAMBDA};

    // SPI domain

    // Transaction state is cleared while spi_cs_n is high, so a transaction
    // cut short leaves nothing behind for the next one. spi_sclk is low and
    // stopped whenever spi_cs_n changes, so this release is never near a clock edge.
    wire transaction_rst_n = spi_rst_n & ~spi_cs_n;

    reg  [4:0]  edge_count;
    reg         read_mode;
    reg  [6:0]  address;
    reg  [14:0] data_shift;

    // registers
    reg         soft_reset_bit;
    reg  [15:0] lambda_reg;
    reg  [15:0] mu_reg;
    reg  [15:0] eta_reg;

    // held write for the core
    reg         write_toggle;
    reg         held_param_write;
    reg         held_bist_start;
    reg         held_overrun_clear;

    // status from the core
    wire [4:0]  status_sync;

    mwf_sync #(
        .WIDTH (5)
    ) u_status_sync (
        .clk      (spi_clk),
        .rst_n    (spi_rst_n),
        .data_in  ({bist_done_flag, state_bist, state_init, overrun, busy}),
        .data_out (status_sync)
    );

    // The BIST result is held by the controller while BIST_DONE is set, so it
    // is read without a synchronizer once the synchronized done bit is seen.
    wire        bist_done_sync   = status_sync[4];
    wire [11:0] bist_result_read = bist_done_sync ? bist_result : 12'd0;
    wire        bist_fail        = |bist_result_read;

    // read data, selected by the address complete at edge 8
    reg  [15:0] read_value;

    always @(*) begin
        case (address)
            ADDRESS_ID:          read_value = DEVICE_ID[15:0];
            ADDRESS_CTRL:        read_value = {15'd0, soft_reset_bit};
            ADDRESS_STATUS:      read_value = {10'd0, bist_fail, status_sync};
            ADDRESS_BIST_RESULT: read_value = {4'd0, bist_result_read};
            ADDRESS_LAMBDA:      read_value = lambda_reg;
            ADDRESS_MU:          read_value = mu_reg;
            ADDRESS_ETA:         read_value = eta_reg;
            default:             read_value = 16'd0;
        endcase
    end

    // edge decode, edge_count is the number of edges already seen
    wire edge_command   = (edge_count == 5'd0);
    wire edge_address   = (edge_count >= 5'd1) && (edge_count <= 5'd7);
    wire edge_turn      = (edge_count == 5'd8);
    wire edge_data      = (edge_count >= 5'd9) && (edge_count <= 5'd23);
    wire edge_last      = (edge_count == 5'd24);
    wire [15:0] write_data = {data_shift, spi_mosi};

    // shift register and miso
    always @(posedge spi_clk or negedge transaction_rst_n) begin
        if (!transaction_rst_n) begin
            edge_count <= 5'd0;
            read_mode  <= 1'b0;
            address    <= 7'd0;
            data_shift <= 15'd0;
            spi_miso   <= 1'b0;
        end else begin
            if (edge_count != 5'd25) begin
                edge_count <= edge_count + 5'd1;
            end

            if (edge_command) begin
                read_mode <= spi_mosi;
            end

            if (edge_address) begin
                address <= {address[5:0], spi_mosi};
            end

            if (edge_turn && read_mode) begin
                spi_miso   <= read_value[15];
                data_shift <= read_value[14:0];
            end else if (edge_data) begin
                spi_miso   <= read_mode & data_shift[14];
                data_shift <= {data_shift[13:0], spi_mosi};
            end else begin
                spi_miso <= 1'b0;
            end
        end
    end

    // register writes at edge 25
    wire write_commit = edge_last && !read_mode;
    wire write_ctrl   = write_commit && (address == ADDRESS_CTRL);
    wire write_lambda = write_commit && (address == ADDRESS_LAMBDA);
    wire write_mu     = write_commit && (address == ADDRESS_MU);
    wire write_eta    = write_commit && (address == ADDRESS_ETA);
    wire write_param  = write_lambda || write_mu || write_eta;

    always @(posedge spi_clk or negedge spi_rst_n) begin
        if (!spi_rst_n) begin
            soft_reset_bit     <= 1'b0;
            lambda_reg         <= RESET_LAMBDA;
            mu_reg             <= RESET_MU;
            eta_reg            <= RESET_ETA;
            write_toggle       <= 1'b0;
            held_param_write   <= 1'b0;
            held_bist_start    <= 1'b0;
            held_overrun_clear <= 1'b0;
        end else begin
            if (write_ctrl) begin
                soft_reset_bit <= write_data[0];
            end

            if (write_lambda) begin
                lambda_reg <= write_data;
            end

            if (write_mu) begin
                mu_reg <= write_data;
            end

            if (write_eta) begin
                eta_reg <= write_data;
            end

            if (write_ctrl || write_param) begin
                write_toggle       <= ~write_toggle;
                held_param_write   <= write_param;
                held_bist_start    <= write_ctrl & write_data[1];
                held_overrun_clear <= write_ctrl & write_data[2];
            end
        end
    end

    // The soft reset leaves straight from its register and enters the core
    // through the two-flop synchronizer of mwf_clock_reset.
    assign soft_reset = soft_reset_bit;

    // core domain

    // write handshake
    wire write_toggle_sync;
    reg  write_toggle_seen;

    mwf_sync #(
        .WIDTH (1)
    ) u_write_sync (
        .clk      (clk),
        .rst_n    (core_rst_n),
        .data_in  (write_toggle),
        .data_out (write_toggle_sync)
    );

    wire write_seen = write_toggle_sync ^ write_toggle_seen;

    reg derive_pending;
    reg derive_busy;

    // The held values are stable for at least 25 spi_sclk edges after the toggle
    // moved, far longer than the synchronizer, so they are taken here directly.
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            write_toggle_seen <= 1'b0;
            bist_request      <= 1'b0;
            overrun_clear     <= 1'b0;
        end else begin
            write_toggle_seen <= write_toggle_sync;
            bist_request      <= write_seen & held_bist_start;
            overrun_clear     <= write_seen & held_overrun_clear;
        end
    end

    // derivation control
    localparam [5:0] STEP_LINV_FIRST = 6'd1;
    localparam [5:0] STEP_LINV_LAST  = 6'd19;
    localparam [5:0] STEP_LOB_SETUP  = 6'd20;
    localparam [5:0] STEP_LOB_FIRST  = 6'd21;
    localparam [5:0] STEP_LOB_LAST   = 6'd52;
    localparam [5:0] STEP_LOB_NORM   = 6'd53;
    localparam [5:0] STEP_UPDATE     = 6'd54;

    localparam [2:0] TARGET_NONE  = 3'd0;
    localparam [2:0] TARGET_BETA  = 3'd1;
    localparam [2:0] TARGET_MU    = 3'd2;
    localparam [2:0] TARGET_ETA   = 3'd3;
    localparam [2:0] TARGET_OMETA = 3'd4;
    localparam [2:0] TARGET_LOB   = 3'd5;

    reg  [5:0]  derive_step;
    wire        derive_start = derive_pending && !derive_busy;

    // clamped inputs
    reg  [15:0] lambda_clamped;
    reg  [15:0] mu_floored;
    reg  [15:0] eta_taken;

    wire [15:0] lambda_limited = (lambda_reg < 16'hC000) ? 16'hC000 :
                                 (lambda_reg > 16'hFFF0) ? 16'hFFF0 : lambda_reg;
    wire [15:0] mu_limited     = (mu_reg < 16'h0040) ? 16'h0040 : mu_reg;
    wire [16:0] beta_uint      = 17'h10000 - {1'b0, lambda_clamped};
    wire [16:0] ometa_uint     = 17'h10000 - {1'b0, eta_taken};

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            derive_pending <= 1'b0;
            derive_busy    <= 1'b0;
            derive_step    <= 6'd0;
            lambda_clamped <= 16'd0;
            mu_floored     <= 16'd0;
            eta_taken      <= 16'd0;
        end else begin
            if (write_seen && held_param_write) begin
                derive_pending <= 1'b1;
            end else if (derive_start) begin
                derive_pending <= 1'b0;
            end

            if (derive_start) begin
                derive_busy    <= 1'b1;
                derive_step    <= 6'd0;
                lambda_clamped <= lambda_limited;
                mu_floored     <= mu_limited;
                eta_taken      <= eta_reg;
            end else if (derive_busy) begin
                derive_step <= derive_step + 6'd1;
                if (derive_step == STEP_UPDATE) begin
                    derive_busy <= 1'b0;
                end
            end
        end
    end

    // Restoring divider, one quotient bit a cycle. LINV is floor(2^34 / L')
    // and LOB floor(L' * 2^20 / (65536 - L')). Both start with the leading
    // dividend bits whose quotient bits are known to be zero already in the
    // remainder: 19 steps for LINV and 32 for LOB.
    reg  [15:0] divisor;
    reg  [15:0] remainder;
    reg  [31:0] dividend_bits;
    reg  [31:0] quotient;

    wire        divide_run     = derive_busy &&
                                 (((derive_step >= STEP_LINV_FIRST) && (derive_step <= STEP_LINV_LAST)) ||
                                  ((derive_step >= STEP_LOB_FIRST) && (derive_step <= STEP_LOB_LAST)));
    wire [16:0] divide_shifted = {remainder, dividend_bits[31]};
    wire        divide_fits    = (divide_shifted >= {1'b0, divisor});
    wire [15:0] divide_rest    = divide_shifted[15:0] - divisor;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            divisor       <= 16'd0;
            remainder     <= 16'd0;
            dividend_bits <= 32'd0;
            quotient      <= 32'd0;
        end else if (derive_busy && (derive_step == 6'd0)) begin
            divisor       <= lambda_clamped;
            remainder     <= 16'h8000;
            dividend_bits <= 32'd0;
            quotient      <= 32'd0;
        end else if (derive_busy && (derive_step == STEP_LOB_SETUP)) begin
            divisor       <= beta_uint[15:0];
            remainder     <= {12'd0, lambda_clamped[15:12]};
            dividend_bits <= {lambda_clamped[11:0], 20'd0};
            quotient      <= 32'd0;
        end else if (divide_run) begin
            remainder     <= divide_fits ? divide_rest : divide_shifted[15:0];
            dividend_bits <= {dividend_bits[30:0], 1'b0};
            quotient      <= {quotient[30:0], divide_fits};
        end
    end

    // Shared normalizer for entry_from_uint. The value is shifted left until
    // its leading one is in bit 31, the top 19 bits are the mantissa, and the
    // exponent is (160 - f) less the shift.
    reg  [31:0] norm_value;
    reg  [7:0]  norm_base;
    reg  [2:0]  norm_target;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            norm_value  <= 32'd0;
            norm_base   <= 8'd0;
            norm_target <= TARGET_NONE;
        end else begin
            norm_target <= TARGET_NONE;
            if (derive_busy) begin
                case (derive_step)
                    6'd0: begin
                        norm_value  <= {15'd0, beta_uint};
                        norm_base   <= 8'd144;
                        norm_target <= TARGET_BETA;
                    end
                    6'd1: begin
                        norm_value  <= {16'd0, mu_floored};
                        norm_base   <= 8'd148;
                        norm_target <= TARGET_MU;
                    end
                    6'd2: begin
                        norm_value  <= {16'd0, eta_taken};
                        norm_base   <= 8'd144;
                        norm_target <= TARGET_ETA;
                    end
                    6'd3: begin
                        norm_value  <= {15'd0, ometa_uint};
                        norm_base   <= 8'd144;
                        norm_target <= TARGET_OMETA;
                    end
                    STEP_LOB_NORM: begin
                        norm_value  <= quotient;
                        norm_base   <= 8'd140;
                        norm_target <= TARGET_LOB;
                    end
                    default: begin
                        norm_target <= TARGET_NONE;
                    end
                endcase
            end
        end
    end

    wire        shift16       = (norm_value[31:16] == 16'd0);
    wire [31:0] norm_stage16  = shift16 ? {norm_value[15:0], 16'd0} : norm_value;
    wire        shift8        = (norm_stage16[31:24] == 8'd0);
    wire [31:6] norm_stage8   = shift8 ? {norm_stage16[23:0], 2'd0} : norm_stage16[31:6];
    wire        shift4        = (norm_stage8[31:28] == 4'd0);
    wire [31:10] norm_stage4  = shift4 ? norm_stage8[27:6] : norm_stage8[31:10];
    wire        shift2        = (norm_stage4[31:30] == 2'd0);
    wire [31:12] norm_stage2  = shift2 ? norm_stage4[29:10] : norm_stage4[31:12];
    wire        shift1        = !norm_stage2[31];
    wire [18:0] norm_mantissa = shift1 ? norm_stage2[30:12] : norm_stage2[31:13];
    wire [4:0]  norm_shift    = {shift16, shift8, shift4, shift2, shift1};
    wire        norm_zero     = (norm_value == 32'd0);
    wire [7:0]  norm_exponent = norm_base - {3'd0, norm_shift};
    wire [47:0] norm_entry    = norm_zero ? 48'd0 : {norm_exponent, 1'b0, norm_mantissa, 20'd0};

    // derived set under construction
    reg  [47:0] next_beta;
    reg  [47:0] next_linv;
    reg  [47:0] next_mu;
    reg  [47:0] next_eta;
    reg  [47:0] next_ometa;

    // L' is at least 0xC000, so the LINV quotient always lies in [2^18, 2^19)
    // and its exponent is 257 - 128.
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            next_beta  <= RESET_SET_BETA;
            next_linv  <= RESET_SET_LINV;
            next_mu    <= RESET_SET_MU;
            next_eta   <= RESET_SET_ETA;
            next_ometa <= RESET_SET_OMETA;
        end else begin
            if (norm_target == TARGET_BETA) begin
                next_beta <= norm_entry;
            end

            if (norm_target == TARGET_MU) begin
                next_mu <= norm_entry;
            end

            if (norm_target == TARGET_ETA) begin
                next_eta <= norm_entry;
            end

            if (norm_target == TARGET_OMETA) begin
                next_ometa <= norm_entry;
            end

            if (derive_busy && (derive_step == STEP_LOB_SETUP)) begin
                next_linv <= {8'd129, 1'b0, quotient[18:0], 20'd0};
            end
        end
    end

    // written set, loaded in one cycle when the derivation ends
    reg  [335:0] written_set;

    reg          written_load;
    wire [47:0]  next_lambda = {8'd128, 1'b0, lambda_clamped, 3'd0, 20'd0};

    // The load enable is decoded a cycle early, since it fans out to the
    // whole written set.
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            written_load <= 1'b0;
        end else begin
            written_load <= derive_busy && (derive_step == STEP_LOB_NORM);
        end
    end

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            written_set <= RESET_SET;
        end else if (written_load) begin
            written_set <= {next_ometa, next_eta, next_mu, norm_entry, next_linv, next_beta, next_lambda};
        end
    end

    // shadow sets
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            params_even <= RESET_SET;
            params_odd  <= RESET_SET;
        end else if (frame_started) begin
            if (frame_parity) begin
                params_odd <= written_set;
            end else begin
                params_even <= written_set;
            end
        end
    end

endmodule
