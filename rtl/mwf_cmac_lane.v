// Complex multiply-accumulate lane: carries a bin from its loads to its result.
// Three contexts hold three bins at once. In each 96-cycle period the young bin
// runs steps 0 to 95, the middle bin steps 96 to 191 and the old bin steps 192
// to 287 of their programs, and the three microwords are merged field by field,
// because the schedule never gives two of them the same resource in one cycle.
// The words of the next step are fetched, merged and turned into working store
// entries one cycle ahead, so every field still executes in its own step with
// the fixed latencies of the pipeline timing table.
module mwf_cmac_lane #(
    parameter LANE  = 0,
    parameter LANES = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         period_start,
    input  wire         start_valid,
    input  wire [6:0]   start_bin,
    input  wire         start_parity,
    input  wire         start_speech,
    input  wire [335:0] params_even,
    input  wire [335:0] params_odd,
    output reg          bank_read_valid,
    output reg  [3:0]   bank_read_bank,
    output reg  [7:0]   bank_read_address,
    output reg          bank_write_valid,
    output reg  [3:0]   bank_write_bank,
    output reg  [7:0]   bank_write_address,
    output reg  [47:0]  bank_write_data,
    input  wire [479:0] bank_read_data,
    output reg          frame_read_valid,
    output reg  [7:0]   frame_read_address,
    input  wire [63:0]  frame_read_data,
    output reg          recip_valid,
    output reg  [47:0]  recip_operand,
    input  wire [47:0]  recip_result,
    output reg          y_valid,
    output reg  [47:0]  y_entry,
    output reg  [6:0]   y_bin,
    output reg          y_parity,
    output wire         busy
);

    localparam TAG_WIDTH        = 20;
    localparam CEILING_EXPONENT = 8'd161;
    localparam [47:0] P0_DIAGONAL = {8'd145, 20'h40000, 20'd0};

    // microphones (i, j) of an upper-triangle entry are at the ceiling
    function ceiled;
        input [3:0] ceiling;
        input [3:0] entry;
        begin
            case (entry)
                4'd0:    ceiled = ceiling[0];
                4'd1:    ceiled = ceiling[0] | ceiling[1];
                4'd2:    ceiled = ceiling[0] | ceiling[2];
                4'd3:    ceiled = ceiling[0] | ceiling[3];
                4'd4:    ceiled = ceiling[1];
                4'd5:    ceiled = ceiling[1] | ceiling[2];
                4'd6:    ceiled = ceiling[1] | ceiling[3];
                4'd7:    ceiled = ceiling[2];
                4'd8:    ceiled = ceiling[2] | ceiling[3];
                default: ceiled = ceiling[3];
            endcase
        end
    endfunction

    // context numbers rotate 0, 2, 1 so that the old context becomes the young one
    function [1:0] next_context;
        input [1:0] number;
        begin
            next_context = (number == 2'd0) ? 2'd2 : number - 2'd1;
        end
    endfunction

    // The period start and the dispatch are registered where they arrive, so the
    // lane runs one cycle behind the sequencer's slot. The incoming pulse then
    // tells a cycle ahead that a period begins, and the step, the young context
    // and the role flags below are all registers.
    reg        begin_valid;
    reg  [6:0] begin_bin;
    reg        begin_parity;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            begin_valid  <= 1'b0;
            begin_bin    <= 7'd0;
            begin_parity <= 1'b0;
        end else begin
            begin_valid  <= period_start & start_valid;
            begin_bin    <= start_bin;
            begin_parity <= start_parity;
        end
    end

    // step counter, one step ahead, wrapping by itself when no period start comes
    reg  [6:0] fetch_step;
    reg  [8:0] fetch_middle;
    reg  [8:0] fetch_old;
    reg        fetch_wrap;
    reg        new_period;
    reg  [1:0] young_now;

    wire       fetch_end    = (fetch_step == 7'd95);
    wire       period_ahead = period_start | fetch_wrap;
    wire [1:0] old_now      = next_context(young_now);
    wire [1:0] middle_now   = next_context(old_now);

    wire [6:0] step_ahead   = period_start ? 7'd1 : fetch_end ? 7'd0 : fetch_step + 7'd1;
    wire [8:0] middle_ahead = period_start ? 9'd97 : fetch_end ? 9'd96 : fetch_middle + 9'd1;
    wire [8:0] old_ahead    = period_start ? 9'd193 : fetch_end ? 9'd192 : fetch_old + 9'd1;
    wire       wrap_ahead   = ~period_start & fetch_end;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_step   <= 7'd1;
            fetch_middle <= 9'd97;
            fetch_old    <= 9'd193;
            fetch_wrap   <= 1'b0;
            new_period   <= 1'b0;
            young_now    <= 2'd0;
        end else begin
            fetch_step   <= step_ahead;
            fetch_middle <= middle_ahead;
            fetch_old    <= old_ahead;
            fetch_wrap   <= wrap_ahead;
            new_period   <= period_ahead;
            young_now    <= period_ahead ? next_context(young_now) : young_now;
        end
    end

    // bin and type of each role, shifted on at every period
    reg        young_valid;
    reg        middle_valid;
    reg        old_valid;
    reg        young_speech;
    reg        middle_speech;
    reg        old_speech;

    wire       young_speech_ahead  = period_ahead ? start_speech : young_speech;
    wire       middle_speech_ahead = period_ahead ? young_speech : middle_speech;
    wire       old_speech_ahead    = period_ahead ? middle_speech : old_speech;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            young_valid   <= 1'b0;
            middle_valid  <= 1'b0;
            old_valid     <= 1'b0;
            young_speech  <= 1'b0;
            middle_speech <= 1'b0;
            old_speech    <= 1'b0;
        end else if (period_ahead) begin
            young_valid   <= period_start & start_valid;
            middle_valid  <= young_valid;
            old_valid     <= middle_valid;
            young_speech  <= young_speech_ahead;
            middle_speech <= middle_speech_ahead;
            old_speech    <= old_speech_ahead;
        end
    end

    // context registers
    reg  [2:0] context_parity;
    reg  [2:0] context_pos;
    reg  [2:0] context_pinv;
    reg  [6:0] context_bin     [0:2];
    reg  [3:0] context_ceiling [0:2];
    wire [3:0] ceiling_next    [0:2];

    // Contexts of the words fetched for the next step. Before a wrap the old
    // context is fetched as the next young one, whose bin and type are known only
    // at the period start, so its word stays idle and the step-0 load is added
    // in the period start cycle itself.
    // They are registers, loaded a cycle ahead from the same terms that load
    // fetch_wrap, young_now and the role valids, so that the read select decode
    // starts at a flip-flop.
    reg  [1:0] young_next_context;
    reg  [1:0] middle_next_context;
    reg  [1:0] old_next_context;
    reg        young_next_valid;
    reg        middle_next_valid;
    reg        old_next_valid;

    wire [1:0] young_now_ahead    = period_ahead ? next_context(young_now) : young_now;
    wire [1:0] old_now_ahead      = next_context(young_now_ahead);
    wire [1:0] middle_now_ahead   = next_context(old_now_ahead);
    wire       young_valid_ahead  = period_ahead ? (period_start & start_valid) : young_valid;
    wire       middle_valid_ahead = period_ahead ? young_valid : middle_valid;
    wire       old_valid_ahead    = period_ahead ? middle_valid : old_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            young_next_context  <= 2'd0;
            middle_next_context <= 2'd1;
            old_next_context    <= 2'd2;
            young_next_valid    <= 1'b0;
            middle_next_valid   <= 1'b0;
            old_next_valid      <= 1'b0;
        end else begin
            young_next_context  <= wrap_ahead ? old_now_ahead : young_now_ahead;
            middle_next_context <= wrap_ahead ? young_now_ahead : middle_now_ahead;
            old_next_context    <= wrap_ahead ? middle_now_ahead : old_now_ahead;
            young_next_valid    <= ~wrap_ahead & young_valid_ahead;
            middle_next_valid   <= wrap_ahead ? young_valid_ahead : middle_valid_ahead;
            old_next_valid      <= wrap_ahead ? middle_valid_ahead : old_valid_ahead;
        end
    end

    wire [3:0] young_next_ceiling  = ceiling_next[young_next_context];
    wire [3:0] middle_next_ceiling = ceiling_next[middle_next_context];
    wire [3:0] old_next_ceiling    = ceiling_next[old_next_context];

    // Microcode of the three bins. The program ROMs register their words, so
    // they are addressed with the step and type the fetch will have in the next
    // cycle.
    wire       middle_rom_speech = wrap_ahead ? young_speech_ahead : middle_speech_ahead;
    wire       old_rom_speech    = wrap_ahead ? middle_speech_ahead : old_speech_ahead;

    wire       young_scan0_en;
    wire [6:0] young_scan0_a;
    wire [6:0] young_scan0_b;
    wire       young_scan0_dbl;
    wire       young_scan0_pick;
    wire [3:0] young_scan0_entry;
    wire       young_scan1_en;
    wire [6:0] young_scan1_a;
    wire [6:0] young_scan1_b;
    wire       young_scan1_dbl;
    wire       young_scan1_pick;
    wire [3:0] young_scan1_entry;
    wire       young_scan_first;
    wire       young_scan_last;
    wire       young_mac_en;
    wire [6:0] young_mac_a;
    wire [6:0] young_mac_b;
    wire       young_mac_conj_a;
    wire       young_mac_conj_b;
    wire       young_mac_neg;
    wire       young_mac_dbl;
    wire       young_mac_pick;
    wire [3:0] young_mac_entry;
    wire       young_mac_first;
    wire       young_mac_last;
    wire [6:0] young_mac_dst;
    wire       young_mac_real;
    wire       young_mac_clamp;
    wire       young_mac_diag;
    wire       young_mac_pos;
    wire       young_mac_out;
    wire       young_load_en;
    wire       young_load_frame;
    wire [3:0] young_load_bank;
    wire       young_load_ry;
    wire       young_load_word;
    wire [6:0] young_load_dst;
    wire       young_store_en;
    wire [3:0] young_store_bank;
    wire       young_store_ry;
    wire [6:0] young_store_src;
    wire       young_recip_en;
    wire [6:0] young_recip_src;
    wire [6:0] young_recip_dst;
    wire       young_recip_guard;

    wire       middle_scan0_en;
    wire [6:0] middle_scan0_a;
    wire [6:0] middle_scan0_b;
    wire       middle_scan0_dbl;
    wire       middle_scan0_pick;
    wire [3:0] middle_scan0_entry;
    wire       middle_scan1_en;
    wire [6:0] middle_scan1_a;
    wire [6:0] middle_scan1_b;
    wire       middle_scan1_dbl;
    wire       middle_scan1_pick;
    wire [3:0] middle_scan1_entry;
    wire       middle_scan_first;
    wire       middle_scan_last;
    wire       middle_mac_en;
    wire [6:0] middle_mac_a;
    wire [6:0] middle_mac_b;
    wire       middle_mac_conj_a;
    wire       middle_mac_conj_b;
    wire       middle_mac_neg;
    wire       middle_mac_dbl;
    wire       middle_mac_pick;
    wire [3:0] middle_mac_entry;
    wire       middle_mac_first;
    wire       middle_mac_last;
    wire [6:0] middle_mac_dst;
    wire       middle_mac_real;
    wire       middle_mac_clamp;
    wire       middle_mac_diag;
    wire       middle_mac_pos;
    wire       middle_mac_out;
    wire       middle_load_en;
    wire       middle_load_frame;
    wire [3:0] middle_load_bank;
    wire       middle_load_ry;
    wire       middle_load_word;
    wire [6:0] middle_load_dst;
    wire       middle_store_en;
    wire [3:0] middle_store_bank;
    wire       middle_store_ry;
    wire [6:0] middle_store_src;
    wire       middle_recip_en;
    wire [6:0] middle_recip_src;
    wire [6:0] middle_recip_dst;
    wire       middle_recip_guard;

    wire       old_scan0_en;
    wire [6:0] old_scan0_a;
    wire [6:0] old_scan0_b;
    wire       old_scan0_dbl;
    wire       old_scan0_pick;
    wire [3:0] old_scan0_entry;
    wire       old_scan1_en;
    wire [6:0] old_scan1_a;
    wire [6:0] old_scan1_b;
    wire       old_scan1_dbl;
    wire       old_scan1_pick;
    wire [3:0] old_scan1_entry;
    wire       old_scan_first;
    wire       old_scan_last;
    wire       old_mac_en;
    wire [6:0] old_mac_a;
    wire [6:0] old_mac_b;
    wire       old_mac_conj_a;
    wire       old_mac_conj_b;
    wire       old_mac_neg;
    wire       old_mac_dbl;
    wire       old_mac_pick;
    wire [3:0] old_mac_entry;
    wire       old_mac_first;
    wire       old_mac_last;
    wire [6:0] old_mac_dst;
    wire       old_mac_real;
    wire       old_mac_clamp;
    wire       old_mac_diag;
    wire       old_mac_pos;
    wire       old_mac_out;
    wire       old_load_en;
    wire       old_load_frame;
    wire [3:0] old_load_bank;
    wire       old_load_ry;
    wire       old_load_word;
    wire [6:0] old_load_dst;
    wire       old_store_en;
    wire [3:0] old_store_bank;
    wire       old_store_ry;
    wire [6:0] old_store_src;
    wire       old_recip_en;
    wire [6:0] old_recip_src;
    wire [6:0] old_recip_dst;
    wire       old_recip_guard;

    mwf_lane_word u_program_young (
        .clk         (clk),
        .step        ({2'b00, step_ahead}),
        .speech      (young_speech_ahead),
        .scan0_en    (young_scan0_en),
        .scan0_a     (young_scan0_a),
        .scan0_b     (young_scan0_b),
        .scan0_dbl   (young_scan0_dbl),
        .scan0_pick  (young_scan0_pick),
        .scan0_entry (young_scan0_entry),
        .scan1_en    (young_scan1_en),
        .scan1_a     (young_scan1_a),
        .scan1_b     (young_scan1_b),
        .scan1_dbl   (young_scan1_dbl),
        .scan1_pick  (young_scan1_pick),
        .scan1_entry (young_scan1_entry),
        .scan_first  (young_scan_first),
        .scan_last   (young_scan_last),
        .mac_en      (young_mac_en),
        .mac_a       (young_mac_a),
        .mac_b       (young_mac_b),
        .mac_conj_a  (young_mac_conj_a),
        .mac_conj_b  (young_mac_conj_b),
        .mac_neg     (young_mac_neg),
        .mac_dbl     (young_mac_dbl),
        .mac_pick    (young_mac_pick),
        .mac_entry   (young_mac_entry),
        .mac_first   (young_mac_first),
        .mac_last    (young_mac_last),
        .mac_dst     (young_mac_dst),
        .mac_real    (young_mac_real),
        .mac_clamp   (young_mac_clamp),
        .mac_diag    (young_mac_diag),
        .mac_pos     (young_mac_pos),
        .mac_out     (young_mac_out),
        .load_en     (young_load_en),
        .load_frame  (young_load_frame),
        .load_bank   (young_load_bank),
        .load_ry     (young_load_ry),
        .load_word   (young_load_word),
        .load_dst    (young_load_dst),
        .store_en    (young_store_en),
        .store_bank  (young_store_bank),
        .store_ry    (young_store_ry),
        .store_src   (young_store_src),
        .recip_en    (young_recip_en),
        .recip_src   (young_recip_src),
        .recip_dst   (young_recip_dst),
        .recip_guard (young_recip_guard)
    );

    mwf_lane_word u_program_middle (
        .clk         (clk),
        .step        (middle_ahead),
        .speech      (middle_rom_speech),
        .scan0_en    (middle_scan0_en),
        .scan0_a     (middle_scan0_a),
        .scan0_b     (middle_scan0_b),
        .scan0_dbl   (middle_scan0_dbl),
        .scan0_pick  (middle_scan0_pick),
        .scan0_entry (middle_scan0_entry),
        .scan1_en    (middle_scan1_en),
        .scan1_a     (middle_scan1_a),
        .scan1_b     (middle_scan1_b),
        .scan1_dbl   (middle_scan1_dbl),
        .scan1_pick  (middle_scan1_pick),
        .scan1_entry (middle_scan1_entry),
        .scan_first  (middle_scan_first),
        .scan_last   (middle_scan_last),
        .mac_en      (middle_mac_en),
        .mac_a       (middle_mac_a),
        .mac_b       (middle_mac_b),
        .mac_conj_a  (middle_mac_conj_a),
        .mac_conj_b  (middle_mac_conj_b),
        .mac_neg     (middle_mac_neg),
        .mac_dbl     (middle_mac_dbl),
        .mac_pick    (middle_mac_pick),
        .mac_entry   (middle_mac_entry),
        .mac_first   (middle_mac_first),
        .mac_last    (middle_mac_last),
        .mac_dst     (middle_mac_dst),
        .mac_real    (middle_mac_real),
        .mac_clamp   (middle_mac_clamp),
        .mac_diag    (middle_mac_diag),
        .mac_pos     (middle_mac_pos),
        .mac_out     (middle_mac_out),
        .load_en     (middle_load_en),
        .load_frame  (middle_load_frame),
        .load_bank   (middle_load_bank),
        .load_ry     (middle_load_ry),
        .load_word   (middle_load_word),
        .load_dst    (middle_load_dst),
        .store_en    (middle_store_en),
        .store_bank  (middle_store_bank),
        .store_ry    (middle_store_ry),
        .store_src   (middle_store_src),
        .recip_en    (middle_recip_en),
        .recip_src   (middle_recip_src),
        .recip_dst   (middle_recip_dst),
        .recip_guard (middle_recip_guard)
    );

    mwf_lane_word u_program_old (
        .clk         (clk),
        .step        (old_ahead),
        .speech      (old_rom_speech),
        .scan0_en    (old_scan0_en),
        .scan0_a     (old_scan0_a),
        .scan0_b     (old_scan0_b),
        .scan0_dbl   (old_scan0_dbl),
        .scan0_pick  (old_scan0_pick),
        .scan0_entry (old_scan0_entry),
        .scan1_en    (old_scan1_en),
        .scan1_a     (old_scan1_a),
        .scan1_b     (old_scan1_b),
        .scan1_dbl   (old_scan1_dbl),
        .scan1_pick  (old_scan1_pick),
        .scan1_entry (old_scan1_entry),
        .scan_first  (old_scan_first),
        .scan_last   (old_scan_last),
        .mac_en      (old_mac_en),
        .mac_a       (old_mac_a),
        .mac_b       (old_mac_b),
        .mac_conj_a  (old_mac_conj_a),
        .mac_conj_b  (old_mac_conj_b),
        .mac_neg     (old_mac_neg),
        .mac_dbl     (old_mac_dbl),
        .mac_pick    (old_mac_pick),
        .mac_entry   (old_mac_entry),
        .mac_first   (old_mac_first),
        .mac_last    (old_mac_last),
        .mac_dst     (old_mac_dst),
        .mac_real    (old_mac_real),
        .mac_clamp   (old_mac_clamp),
        .mac_diag    (old_mac_diag),
        .mac_pos     (old_mac_pos),
        .mac_out     (old_mac_out),
        .load_en     (old_load_en),
        .load_frame  (old_load_frame),
        .load_bank   (old_load_bank),
        .load_ry     (old_load_ry),
        .load_word   (old_load_word),
        .load_dst    (old_load_dst),
        .store_en    (old_store_en),
        .store_bank  (old_store_bank),
        .store_ry    (old_store_ry),
        .store_src   (old_store_src),
        .recip_en    (old_recip_en),
        .recip_src   (old_recip_src),
        .recip_dst   (old_recip_dst),
        .recip_guard (old_recip_guard)
    );

    // merge of the next words: scan field
    wire       young_scan        = young_scan0_en & young_next_valid;
    wire       middle_scan       = middle_scan0_en & middle_next_valid;
    wire       old_scan          = old_scan0_en & old_next_valid;
    wire       next_scan_valid   = young_scan | middle_scan | old_scan;
    wire [1:0] next_scan_context = (young_next_context & {2{young_scan}}) | (middle_next_context & {2{middle_scan}}) | (old_next_context & {2{old_scan}});
    wire [6:0] next_scan0_a      = (young_scan0_a & {7{young_scan}}) | (middle_scan0_a & {7{middle_scan}}) | (old_scan0_a & {7{old_scan}});
    wire [6:0] next_scan0_b      = (young_scan0_b & {7{young_scan}}) | (middle_scan0_b & {7{middle_scan}}) | (old_scan0_b & {7{old_scan}});
    wire       next_scan0_dbl    = (young_scan0_dbl & young_scan) | (middle_scan0_dbl & middle_scan) | (old_scan0_dbl & old_scan);
    wire       next_scan0_pick   = (young_scan0_pick & young_scan) | (middle_scan0_pick & middle_scan) | (old_scan0_pick & old_scan);
    wire [3:0] next_scan0_entry  = (young_scan0_entry & {4{young_scan}}) | (middle_scan0_entry & {4{middle_scan}}) | (old_scan0_entry & {4{old_scan}});
    wire       next_scan1_en     = (young_scan1_en & young_scan) | (middle_scan1_en & middle_scan) | (old_scan1_en & old_scan);
    wire [6:0] next_scan1_a      = (young_scan1_a & {7{young_scan}}) | (middle_scan1_a & {7{middle_scan}}) | (old_scan1_a & {7{old_scan}});
    wire [6:0] next_scan1_b      = (young_scan1_b & {7{young_scan}}) | (middle_scan1_b & {7{middle_scan}}) | (old_scan1_b & {7{old_scan}});
    wire       next_scan1_dbl    = (young_scan1_dbl & young_scan) | (middle_scan1_dbl & middle_scan) | (old_scan1_dbl & old_scan);
    wire       next_scan1_pick   = (young_scan1_pick & young_scan) | (middle_scan1_pick & middle_scan) | (old_scan1_pick & old_scan);
    wire [3:0] next_scan1_entry  = (young_scan1_entry & {4{young_scan}}) | (middle_scan1_entry & {4{middle_scan}}) | (old_scan1_entry & {4{old_scan}});
    wire       next_scan_first   = (young_scan_first & young_scan) | (middle_scan_first & middle_scan) | (old_scan_first & old_scan);
    wire       next_scan_last    = (young_scan_last & young_scan) | (middle_scan_last & middle_scan) | (old_scan_last & old_scan);

    // mac field
    wire       young_mac        = young_mac_en & young_next_valid;
    wire       middle_mac       = middle_mac_en & middle_next_valid;
    wire       old_mac          = old_mac_en & old_next_valid;
    wire       next_mac_valid   = young_mac | middle_mac | old_mac;
    wire [1:0] next_mac_context = (young_next_context & {2{young_mac}}) | (middle_next_context & {2{middle_mac}}) | (old_next_context & {2{old_mac}});
    wire [6:0] next_mac_a       = (young_mac_a & {7{young_mac}}) | (middle_mac_a & {7{middle_mac}}) | (old_mac_a & {7{old_mac}});
    wire [6:0] next_mac_b       = (young_mac_b & {7{young_mac}}) | (middle_mac_b & {7{middle_mac}}) | (old_mac_b & {7{old_mac}});
    wire       next_mac_conj_a  = (young_mac_conj_a & young_mac) | (middle_mac_conj_a & middle_mac) | (old_mac_conj_a & old_mac);
    wire       next_mac_conj_b  = (young_mac_conj_b & young_mac) | (middle_mac_conj_b & middle_mac) | (old_mac_conj_b & old_mac);
    wire       next_mac_neg     = (young_mac_neg & young_mac) | (middle_mac_neg & middle_mac) | (old_mac_neg & old_mac);
    wire       next_mac_dbl     = (young_mac_dbl & young_mac) | (middle_mac_dbl & middle_mac) | (old_mac_dbl & old_mac);
    wire       next_mac_pick    = (young_mac_pick & young_mac) | (middle_mac_pick & middle_mac) | (old_mac_pick & old_mac);
    wire [3:0] next_mac_entry   = (young_mac_entry & {4{young_mac}}) | (middle_mac_entry & {4{middle_mac}}) | (old_mac_entry & {4{old_mac}});
    wire       next_mac_first   = (young_mac_first & young_mac) | (middle_mac_first & middle_mac) | (old_mac_first & old_mac);
    wire       next_mac_last    = (young_mac_last & young_mac) | (middle_mac_last & middle_mac) | (old_mac_last & old_mac);
    wire [6:0] next_mac_dst     = (young_mac_dst & {7{young_mac}}) | (middle_mac_dst & {7{middle_mac}}) | (old_mac_dst & {7{old_mac}});
    wire       next_mac_real    = (young_mac_real & young_mac) | (middle_mac_real & middle_mac) | (old_mac_real & old_mac);
    wire       next_mac_clamp   = (young_mac_clamp & young_mac) | (middle_mac_clamp & middle_mac) | (old_mac_clamp & old_mac);
    wire       next_mac_diag    = (young_mac_diag & young_mac) | (middle_mac_diag & middle_mac) | (old_mac_diag & old_mac);
    wire       next_mac_pos     = (young_mac_pos & young_mac) | (middle_mac_pos & middle_mac) | (old_mac_pos & old_mac);
    wire       next_mac_out     = (young_mac_out & young_mac) | (middle_mac_out & middle_mac) | (old_mac_out & old_mac);

    // load field
    wire       young_load        = young_load_en & young_next_valid;
    wire       middle_load       = middle_load_en & middle_next_valid;
    wire       old_load          = old_load_en & old_next_valid;
    wire       next_load_valid   = young_load | middle_load | old_load;
    wire [1:0] next_load_context = (young_next_context & {2{young_load}}) | (middle_next_context & {2{middle_load}}) | (old_next_context & {2{old_load}});
    wire       next_load_frame   = (young_load_frame & young_load) | (middle_load_frame & middle_load) | (old_load_frame & old_load);
    wire [3:0] next_load_bank    = (young_load_bank & {4{young_load}}) | (middle_load_bank & {4{middle_load}}) | (old_load_bank & {4{old_load}});
    wire       next_load_ry      = (young_load_ry & young_load) | (middle_load_ry & middle_load) | (old_load_ry & old_load);
    wire       next_load_word    = (young_load_word & young_load) | (middle_load_word & middle_load) | (old_load_word & old_load);
    wire [6:0] next_load_dst     = (young_load_dst & {7{young_load}}) | (middle_load_dst & {7{middle_load}}) | (old_load_dst & {7{old_load}});

    // store field
    wire       young_store        = young_store_en & young_next_valid;
    wire       middle_store       = middle_store_en & middle_next_valid;
    wire       old_store          = old_store_en & old_next_valid;
    wire       next_store_valid   = young_store | middle_store | old_store;
    wire [1:0] next_store_context = (young_next_context & {2{young_store}}) | (middle_next_context & {2{middle_store}}) | (old_next_context & {2{old_store}});
    wire [3:0] next_store_bank    = (young_store_bank & {4{young_store}}) | (middle_store_bank & {4{middle_store}}) | (old_store_bank & {4{old_store}});
    wire       next_store_ry      = (young_store_ry & young_store) | (middle_store_ry & middle_store) | (old_store_ry & old_store);
    wire [6:0] next_store_src     = (young_store_src & {7{young_store}}) | (middle_store_src & {7{middle_store}}) | (old_store_src & {7{old_store}});

    // recip field
    wire       young_recip        = young_recip_en & young_next_valid;
    wire       middle_recip       = middle_recip_en & middle_next_valid;
    wire       old_recip          = old_recip_en & old_next_valid;
    wire       next_recip_request = young_recip | middle_recip | old_recip;
    wire [1:0] next_recip_context = (young_next_context & {2{young_recip}}) | (middle_next_context & {2{middle_recip}}) | (old_next_context & {2{old_recip}});
    wire [6:0] next_recip_src     = (young_recip_src & {7{young_recip}}) | (middle_recip_src & {7{middle_recip}}) | (old_recip_src & {7{old_recip}});
    wire [6:0] next_recip_dst     = (young_recip_dst & {7{young_recip}}) | (middle_recip_dst & {7{middle_recip}}) | (old_recip_dst & {7{old_recip}});
    wire       next_recip_guard   = (young_recip_guard & young_recip) | (middle_recip_guard & middle_recip) | (old_recip_guard & old_recip);


    // ceiling flags of the next step
    wire [3:0] next_mac_ceiling  = (young_next_ceiling & {4{young_mac}}) | (middle_next_ceiling & {4{middle_mac}}) | (old_next_ceiling & {4{old_mac}});
    wire [3:0] next_scan_ceiling = (young_next_ceiling & {4{young_scan}}) | (middle_next_ceiling & {4{middle_scan}}) | (old_next_ceiling & {4{old_scan}});

    // pick and SCALE follow the ceiling flags of the term's entry
    wire       next_mac_ceiled    = ceiled(next_mac_ceiling, next_mac_entry);
    wire       next_scan0_ceiled  = ceiled(next_scan_ceiling, next_scan0_entry);
    wire       next_scan1_ceiled  = ceiled(next_scan_ceiling, next_scan1_entry);
    wire [6:0] next_mac_address   = {next_mac_a[6:1], next_mac_a[0] | (next_mac_pick & ~next_mac_ceiled)};
    wire [6:0] next_scan0_address = {next_scan0_a[6:1], next_scan0_a[0] | (next_scan0_pick & ~next_scan0_ceiled)};
    wire [6:0] next_scan1_address = {next_scan1_a[6:1], next_scan1_a[0] | (next_scan1_pick & ~next_scan1_ceiled)};

    // port C serves a store or a reciprocal operand
    wire [1:0] next_port_c_context = next_store_valid ? next_store_context : next_recip_context;
    wire [6:0] next_port_c_address = next_store_valid ? next_store_src : next_recip_src;

    // microword register
    reg        scan_valid;
    reg  [1:0] scan_context;
    reg  [6:0] scan0_address;
    reg  [6:0] scan0_b;
    reg        scan0_dbl;
    reg        scan0_ceiled;
    reg        scan1_en;
    reg  [6:0] scan1_address;
    reg  [6:0] scan1_b;
    reg        scan1_dbl;
    reg        scan1_ceiled;
    reg        scan_first;
    reg        scan_last;
    reg        mac_valid;
    reg  [1:0] mac_context;
    reg  [6:0] mac_address;
    reg  [6:0] mac_b;
    reg        mac_conj_a;
    reg        mac_conj_b;
    reg        mac_neg;
    reg        mac_dbl;
    reg        mac_ceiled;
    reg        mac_first;
    reg        mac_last;
    reg  [6:0] mac_dst;
    reg        mac_real;
    reg        mac_clamp;
    reg        mac_diag;
    reg        mac_pos;
    reg        mac_out;
    reg        word_load_valid;
    reg  [1:0] word_load_context;
    reg        word_load_frame;
    reg  [3:0] word_load_bank;
    reg        word_load_ry;
    reg        word_load_word;
    reg  [6:0] word_load_dst;
    reg        store_valid;
    reg  [1:0] store_context;
    reg  [3:0] store_bank;
    reg        store_ry;
    reg        recip_request;
    reg  [1:0] recip_context;
    reg  [6:0] recip_dst;
    reg        recip_guard;
    reg  [6:0] port_c_address;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_valid      <= 1'b0;
            mac_valid       <= 1'b0;
            word_load_valid <= 1'b0;
            store_valid     <= 1'b0;
            recip_request   <= 1'b0;
        end else begin
            scan_valid      <= next_scan_valid;
            mac_valid       <= next_mac_valid;
            word_load_valid <= next_load_valid;
            store_valid     <= next_store_valid;
            recip_request   <= next_recip_request;
        end
    end

    always @(posedge clk) begin
        scan_context      <= next_scan_context;
        scan0_address     <= next_scan0_address;
        scan0_b           <= next_scan0_b;
        scan0_dbl         <= next_scan0_dbl;
        scan0_ceiled      <= next_scan0_ceiled;
        scan1_en          <= next_scan1_en;
        scan1_address     <= next_scan1_address;
        scan1_b           <= next_scan1_b;
        scan1_dbl         <= next_scan1_dbl;
        scan1_ceiled      <= next_scan1_ceiled;
        scan_first        <= next_scan_first;
        scan_last         <= next_scan_last;
        mac_context       <= next_mac_context;
        mac_address       <= next_mac_address;
        mac_b             <= next_mac_b;
        mac_conj_a        <= next_mac_conj_a;
        mac_conj_b        <= next_mac_conj_b;
        mac_neg           <= next_mac_neg;
        mac_dbl           <= next_mac_dbl;
        mac_ceiled        <= next_mac_ceiled;
        mac_first         <= next_mac_first;
        mac_last          <= next_mac_last;
        mac_dst           <= next_mac_dst;
        mac_real          <= next_mac_real;
        mac_clamp         <= next_mac_clamp;
        mac_diag          <= next_mac_diag;
        mac_pos           <= next_mac_pos;
        mac_out           <= next_mac_out;
        word_load_context <= next_load_context;
        word_load_frame   <= next_load_frame;
        word_load_bank    <= next_load_bank;
        word_load_ry      <= next_load_ry;
        word_load_word    <= next_load_word;
        word_load_dst     <= next_load_dst;
        store_context     <= next_store_context;
        store_bank        <= next_store_bank;
        store_ry          <= next_store_ry;
        recip_context     <= next_recip_context;
        recip_dst         <= next_recip_dst;
        recip_guard       <= next_recip_guard;
        port_c_address    <= next_port_c_address;
    end

    // Step 0 of both programs is the same load, so the young bin's first word
    // comes from a fixed copy of it in the period start cycle. No other word of
    // that cycle loads.
    wire       start_load_en;
    wire       start_load_frame;
    wire [3:0] start_load_bank;
    wire       start_load_ry;
    wire       start_load_word;
    wire [6:0] start_load_dst;

    // only the load fields of this copy are used
    /* verilator lint_off PINMISSING */
    mwf_lane_program u_program_start (
        .step       (9'd0),
        .speech     (1'b0),
        .load_en    (start_load_en),
        .load_frame (start_load_frame),
        .load_bank  (start_load_bank),
        .load_ry    (start_load_ry),
        .load_word  (start_load_word),
        .load_dst   (start_load_dst)
    );
    /* verilator lint_on PINMISSING */

    wire       start_load   = begin_valid & start_load_en;
    wire       load_valid   = start_load | word_load_valid;
    wire [1:0] load_context = start_load ? young_now : word_load_context;
    wire       load_frame   = start_load ? start_load_frame : word_load_frame;
    wire [3:0] load_bank    = start_load ? start_load_bank : word_load_bank;
    wire       load_ry      = start_load ? start_load_ry : word_load_ry;
    wire       load_word    = start_load ? start_load_word : word_load_word;
    wire [6:0] load_dst     = start_load ? start_load_dst : word_load_dst;

    // context view of each field
    wire [6:0] load_bin     = start_load ? begin_bin : context_bin[word_load_context];
    wire [6:0] store_bin    = context_bin[store_context];
    wire       store_pinv   = context_pinv[store_context];
    wire [6:0] mac_bin      = context_bin[mac_context];
    wire       mac_parity   = context_parity[mac_context];
    wire       scan_parity  = context_parity[scan_context];
    wire       recip_parity = context_parity[recip_context];
    wire       recip_pos    = context_pos[recip_context];
    wire       recip_pinv   = context_pinv[recip_context];

    wire [335:0] mac_params   = mac_parity ? params_odd : params_even;
    wire [335:0] scan_params  = scan_parity ? params_odd : params_even;
    wire [335:0] recip_params = recip_parity ? params_odd : params_even;

    // working store, read addresses one cycle ahead
    wire        result_write;
    wire [1:0]  result_context;
    wire [6:0]  result_address;
    wire [47:0] result_data;
    wire        load_write;
    wire [1:0]  load_write_context;
    wire        load_write_frame;
    wire        load_write_ry;
    wire        load_write_word;
    wire [6:0]  load_write_dst;
    wire [3:0]  load_write_bank;
    wire [47:0] frame_even;
    wire [47:0] frame_odd;
    wire [47:0] stored_a;
    wire [47:0] stored_b;
    wire [47:0] stored_c;
    wire [7:0]  stored_scan0_a;
    wire [7:0]  stored_scan0_b;
    wire [7:0]  stored_scan1_a;
    wire [7:0]  stored_scan1_b;
    reg  [63:0] load_data;

    // a bank load writes one register, a frame load the pair from load_dst
    wire [47:0] load_first = load_write_frame ? frame_even : load_data[63:16];

    mwf_lane_file u_store (
        .clk             (clk),
        .rst_n           (rst_n),
        .advance         (new_period),
        .young           (young_now),
        .result_write    (result_write),
        .result_context  (result_context),
        .result_address  (result_address),
        .result_data     (result_data),
        .load_write      (load_write),
        .load_pair       (load_write_frame),
        .load_context    (load_write_context),
        .load_address    (load_write_dst),
        .load_first      (load_first),
        .load_second     (frame_odd),
        .a_context       (next_mac_context),
        .a_address       (next_mac_address),
        .a_data          (stored_a),
        .b_context       (next_mac_context),
        .b_address       (next_mac_b),
        .b_data          (stored_b),
        .c_context       (next_port_c_context),
        .c_address       (next_port_c_address),
        .c_data          (stored_c),
        .scan_context    (next_scan_context),
        .scan0_a_address (next_scan0_address),
        .scan0_b_address (next_scan0_b),
        .scan1_a_address (next_scan1_address),
        .scan1_b_address (next_scan1_b),
        .scan0_a_data    (stored_scan0_a),
        .scan0_b_data    (stored_scan0_b),
        .scan1_a_data    (stored_scan1_a),
        .scan1_b_data    (stored_scan1_b)
    );

    // operands, constants and parameters
    wire [47:0] operand_a;
    wire [47:0] operand_b;
    wire [47:0] operand_c;
    wire [47:0] scan0_operand_a;
    wire [47:0] scan0_operand_b;
    wire [47:0] scan1_operand_a;
    wire [47:0] scan1_operand_b;

    mwf_lane_operand u_operand_a (
        .code       (mac_address),
        .stored     (stored_a),
        .parameters (mac_params),
        .scale_one  (mac_ceiled),
        .value      (operand_a)
    );

    mwf_lane_operand u_operand_b (
        .code       (mac_b),
        .stored     (stored_b),
        .parameters (mac_params),
        .scale_one  (mac_ceiled),
        .value      (operand_b)
    );

    mwf_lane_operand u_operand_c (
        .code       (port_c_address),
        .stored     (stored_c),
        .parameters (recip_params),
        .scale_one  (1'b0),
        .value      (operand_c)
    );

    mwf_lane_operand u_scan0_operand_a (
        .code       (scan0_address),
        .stored     ({stored_scan0_a, 40'd0}),
        .parameters (scan_params),
        .scale_one  (scan0_ceiled),
        .value      (scan0_operand_a)
    );

    mwf_lane_operand u_scan0_operand_b (
        .code       (scan0_b),
        .stored     ({stored_scan0_b, 40'd0}),
        .parameters (scan_params),
        .scale_one  (scan0_ceiled),
        .value      (scan0_operand_b)
    );

    mwf_lane_operand u_scan1_operand_a (
        .code       (scan1_address),
        .stored     ({stored_scan1_a, 40'd0}),
        .parameters (scan_params),
        .scale_one  (scan1_ceiled),
        .value      (scan1_operand_a)
    );

    mwf_lane_operand u_scan1_operand_b (
        .code       (scan1_b),
        .stored     ({stored_scan1_b, 40'd0}),
        .parameters (scan_params),
        .scale_one  (scan1_ceiled),
        .value      (scan1_operand_b)
    );

    // exponent scan
    wire       pop;
    wire [1:0] pop_context;
    wire [9:0] queue_head;

    mwf_lane_scan u_scan (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_valid    (scan_valid),
        .scan_context  (scan_context),
        .exponent0_a   (scan0_operand_a[47:40]),
        .exponent0_b   (scan0_operand_b[47:40]),
        .dbl0          (scan0_dbl),
        .second_valid  (scan1_en),
        .exponent1_a   (scan1_operand_a[47:40]),
        .exponent1_b   (scan1_operand_b[47:40]),
        .dbl1          (scan1_dbl),
        .scan_first    (scan_first),
        .scan_last     (scan_last),
        .clear         (new_period),
        .clear_context (young_now),
        .pop           (pop),
        .pop_context   (pop_context),
        .head          (queue_head)
    );

    // multiply-accumulate and normalize
    wire [TAG_WIDTH-1:0] mac_tag = {mac_bin, mac_parity, mac_out, mac_pos, mac_diag, mac_clamp, mac_real, mac_dst};

    wire                 sum_valid;
    wire [1:0]           sum_context;
    wire [43:0]          sum_real;
    wire [43:0]          sum_imag;
    wire [9:0]           sum_exponent;
    wire [TAG_WIDTH-1:0] sum_tag;

    mwf_lane_mac #(
        .TAG_WIDTH (TAG_WIDTH)
    ) u_mac (
        .clk           (clk),
        .rst_n         (rst_n),
        .issue_valid   (mac_valid),
        .issue_context (mac_context),
        .operand_a     (operand_a),
        .operand_b     (operand_b),
        .conj_a        (mac_conj_a),
        .conj_b        (mac_conj_b),
        .neg           (mac_neg),
        .dbl           (mac_dbl),
        .first         (mac_first),
        .last          (mac_last),
        .tag           (mac_tag),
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

    wire                 normal_valid;
    wire [1:0]           normal_context;
    wire [47:0]          normal_entry;
    wire                 normal_positive;
    wire [TAG_WIDTH-1:0] normal_tag;

    mwf_lane_normalize #(
        .TAG_WIDTH (TAG_WIDTH)
    ) u_normalize (
        .clk             (clk),
        .rst_n           (rst_n),
        .sum_valid       (sum_valid),
        .sum_context     (sum_context),
        .sum_real        (sum_real),
        .sum_imag        (sum_imag),
        .sum_exponent    (sum_exponent),
        .real_only       (sum_tag[7]),
        .clamp           (sum_tag[8]),
        .sum_tag         (sum_tag),
        .result_valid    (normal_valid),
        .result_context  (normal_context),
        .result_entry    (normal_entry),
        .result_positive (normal_positive),
        .result_tag      (normal_tag)
    );

    wire [6:0] normal_dst    = normal_tag[6:0];
    wire       normal_diag   = normal_tag[9];
    wire       normal_pos    = normal_tag[10];
    wire       normal_out    = normal_tag[11];
    wire       normal_parity = normal_tag[12];
    wire [6:0] normal_bin    = normal_tag[19:13];

    // Loads: request in c+1, data captured as it arrives at the end of c+4,
    // converted and handed to the store in c+5, in the store at the end of c+6.
    reg [5:1]  load_pipe_valid;
    reg [9:0]  load_pipe_context;
    reg [5:1]  load_pipe_frame;
    reg [5:1]  load_pipe_ry;
    reg [5:1]  load_pipe_word;
    reg [19:0] load_pipe_bank;
    reg [34:0] load_pipe_dst;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_pipe_valid <= 5'd0;
        end else begin
            load_pipe_valid <= {load_pipe_valid[4:1], load_valid};
        end
    end

    always @(posedge clk) begin
        load_pipe_context <= {load_pipe_context[7:0], load_context};
        load_pipe_frame   <= {load_pipe_frame[4:1], load_frame};
        load_pipe_ry      <= {load_pipe_ry[4:1], load_ry};
        load_pipe_word    <= {load_pipe_word[4:1], load_word};
        load_pipe_bank    <= {load_pipe_bank[15:0], load_bank};
        load_pipe_dst     <= {load_pipe_dst[27:0], load_dst};
    end

    assign load_write         = load_pipe_valid[5];
    assign load_write_context = load_pipe_context[9:8];
    assign load_write_frame   = load_pipe_frame[5];
    assign load_write_ry      = load_pipe_ry[5];
    assign load_write_word    = load_pipe_word[5];
    assign load_write_bank    = load_pipe_bank[19:16];
    assign load_write_dst     = load_pipe_dst[34:28];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_read_valid    <= 1'b0;
            bank_read_bank     <= 4'd0;
            bank_read_address  <= 8'd0;
            frame_read_valid   <= 1'b0;
            frame_read_address <= 8'd0;
        end else begin
            bank_read_valid    <= load_valid & ~load_frame;
            bank_read_bank     <= (load_valid & ~load_frame) ? load_bank : 4'd0;
            bank_read_address  <= (load_valid & ~load_frame) ? {load_ry, load_bin} : 8'd0;
            frame_read_valid   <= load_valid & load_frame;
            frame_read_address <= (load_valid & load_frame) ? {load_bin, load_word} : 8'd0;
        end
    end

    // the frame word, or a bank entry in its upper 48 bits, picked by a one-hot
    // bank select registered a cycle before the data arrives
    reg  [9:0]  load_bank_select;
    reg  [47:0] bank_word;

    integer bank_index;

    always @(posedge clk) begin
        load_bank_select <= 10'd1 << load_pipe_bank[11:8];
    end

    always @* begin
        bank_word = 48'd0;
        for (bank_index = 0; bank_index < 10; bank_index = bank_index + 1) begin
            bank_word = bank_word | (bank_read_data[48*bank_index +: 48] & {48{load_bank_select[bank_index]}});
        end
    end

    always @(posedge clk) begin
        load_data <= load_pipe_frame[4] ? frame_read_data : {bank_word, 16'd0};
    end

    mwf_lane_frame u_frame_even (
        .sample_real (load_data[63:48]),
        .sample_imag (load_data[47:32]),
        .entry       (frame_even)
    );

    mwf_lane_frame u_frame_odd (
        .sample_real (load_data[31:16]),
        .sample_imag (load_data[15:0]),
        .entry       (frame_odd)
    );

    // a loaded diagonal of P sets the ceiling flag of its microphone
    wire       ceiling_write = load_write & ~load_write_frame & ~load_write_ry;
    wire       ceiling_hit   = load_data[63:56] >= CEILING_EXPONENT;

    reg  [1:0] ceiling_microphone;
    reg        ceiling_diagonal;

    always @* begin
        ceiling_diagonal   = 1'b1;
        ceiling_microphone = 2'd0;
        case (load_write_bank)
            4'd0:    ceiling_microphone = 2'd0;
            4'd4:    ceiling_microphone = 2'd1;
            4'd7:    ceiling_microphone = 2'd2;
            4'd9:    ceiling_microphone = 2'd3;
            default: ceiling_diagonal   = 1'b0;
        endcase
    end

    // stores: request and data in c+1, P written back as P0 after a failed diagonal
    wire        store_diagonal = (store_bank == 4'd0) | (store_bank == 4'd4) | (store_bank == 4'd7) | (store_bank == 4'd9);
    wire        store_p0   = ~store_ry & store_pinv;
    wire [47:0] store_data = store_p0 ? (store_diagonal ? P0_DIAGONAL : 48'd0) : operand_c;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_write_valid   <= 1'b0;
            bank_write_bank    <= 4'd0;
            bank_write_address <= 8'd0;
            bank_write_data    <= 48'd0;
        end else begin
            bank_write_valid   <= store_valid;
            bank_write_bank    <= store_valid ? store_bank : 4'd0;
            bank_write_address <= store_valid ? {store_ry, store_bin} : 8'd0;
            bank_write_data    <= store_valid ? store_data : 48'd0;
        end
    end

    // reciprocal: operand in c+1, result to the store in c+11; a guarded
    // one sends a zero operand, whose reciprocal is zero
    wire  recip_zero = recip_guard & (~recip_pos | recip_pinv);

    reg [11:1] recip_pipe_valid;
    reg [21:0] recip_pipe_context;
    reg [76:0] recip_pipe_dst;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            recip_valid      <= 1'b0;
            recip_operand    <= 48'd0;
            recip_pipe_valid <= 11'd0;
        end else begin
            recip_valid      <= recip_request;
            recip_operand    <= (recip_request & ~recip_zero) ? operand_c : 48'd0;
            recip_pipe_valid <= {recip_pipe_valid[10:1], recip_request};
        end
    end

    always @(posedge clk) begin
        recip_pipe_context <= {recip_pipe_context[19:0], recip_context};
        recip_pipe_dst     <= {recip_pipe_dst[69:0], recip_dst};
    end

    // one working store write a cycle, sums and reciprocals share it
    wire  recip_write = recip_pipe_valid[11];

    assign result_write   = recip_write | (normal_valid & ~normal_out);
    assign result_context = recip_write ? recip_pipe_context[21:20] : normal_context;
    assign result_address = recip_write ? recip_pipe_dst[76:70] : normal_dst;
    assign result_data    = recip_write ? recip_result : normal_entry;

    // The ceiling flags are also read through their next state, by the pick of
    // the word fetched one step ahead.
    wire [3:0] ceiling_mask = 4'b0001 << ceiling_microphone;

    genvar flag_index;
    generate
        for (flag_index = 0; flag_index < 3; flag_index = flag_index + 1) begin : g_ceiling
            wire clear  = new_period && young_now == flag_index;
            wire update = ceiling_write && ceiling_diagonal && load_write_context == flag_index;

            assign ceiling_next[flag_index] = clear ? 4'd0 :
                update ? ((context_ceiling[flag_index] & ~ceiling_mask) | ({4{ceiling_hit}} & ceiling_mask)) :
                context_ceiling[flag_index];
        end
    endgenerate

    // A sum's flags are registered beside its value and set a cycle later, so the
    // sign test of the normalized result is off the context flag paths.
    reg        flag_pos;
    reg        flag_fail;
    reg        flag_positive;
    reg  [1:0] flag_context;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flag_pos  <= 1'b0;
            flag_fail <= 1'b0;
        end else begin
            flag_pos  <= normal_valid & normal_pos;
            flag_fail <= normal_valid & normal_diag & ~normal_positive;
        end
    end

    always @(posedge clk) begin
        flag_positive <= normal_positive;
        flag_context  <= normal_context;
    end

    // context registers and flags
    integer index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            context_parity <= 3'd0;
            context_pos    <= 3'd0;
            context_pinv   <= 3'd0;
            for (index = 0; index < 3; index = index + 1) begin
                context_bin[index]     <= 7'd0;
                context_ceiling[index] <= 4'd0;
            end
        end else begin
            for (index = 0; index < 3; index = index + 1) begin
                context_ceiling[index] <= ceiling_next[index];
                if (new_period && young_now == index) begin
                    context_parity[index]  <= begin_parity;
                    context_bin[index]     <= begin_bin;
                    context_pos[index]     <= 1'b0;
                    context_pinv[index]    <= 1'b0;
                end else begin
                    if (flag_pos && flag_context == index) begin
                        context_pos[index] <= flag_positive;
                    end
                    if (flag_fail && flag_context == index) begin
                        context_pinv[index] <= 1'b1;
                    end
                end
            end
        end
    end

    // y to the mixer in c+7
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            y_valid  <= 1'b0;
            y_entry  <= 48'd0;
            y_bin    <= 7'd0;
            y_parity <= 1'b0;
        end else begin
            y_valid  <= normal_valid & normal_out;
            y_entry  <= (normal_valid & normal_out) ? normal_entry : 48'd0;
            y_bin    <= (normal_valid & normal_out) ? normal_bin : 7'd0;
            y_parity <= normal_valid & normal_out & normal_parity;
        end
    end

    // busy until the last y of a retired bin has left
    reg [7:0] mac_recent;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mac_recent <= 8'd0;
        end else begin
            mac_recent <= {mac_recent[6:0], mac_valid};
        end
    end

    assign busy = young_valid | middle_valid | old_valid | (mac_recent != 8'd0) | bank_write_valid;

endmodule
