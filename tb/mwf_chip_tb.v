`timescale 1ns/1ps

// Top-level testbench of the Cambric-MWF chip, one run per +test=NAME
module mwf_chip_tb;

  localparam integer FRAME_WORDS  = 1032;
  localparam integer RESULT_WORDS = 256;
  localparam integer STIM_DEPTH   = 1 << 20;
  localparam integer EXPECT_DEPTH = 1 << 18;
  localparam integer FRAME_SLOTS  = 1 << 12;

  // rx_clk runs 2 ps per cycle slower than twice clk, so the phase between
  // the two domains drifts through every value in about 55 us.
  localparam real RX_HALF_NS     = 7.399;
  localparam real RX_PERIOD_NS   = 2.0 * RX_HALF_NS;
  localparam real RX_PHASE_NS    = 2.3;
  localparam real RX_LAUNCH_NS   = 3.0;
  localparam real SAMPLE_LEAD_NS = 0.5;
  localparam real SPI_HALF_NS    = 50.0;
  localparam real SPI_GAP_NS     = 100.0;
  localparam real RESET_MIN_NS   = 100.0;
  localparam real SOFT_MIN_NS    = 5000.0;
  localparam real WATCHDOG_NS    = 400000.0;
  localparam real SPI_EDGE25_NS  = 49.0 * SPI_HALF_NS;

  localparam [6:0] REG_ID          = 7'h00;
  localparam [6:0] REG_CTRL        = 7'h01;
  localparam [6:0] REG_STATUS      = 7'h02;
  localparam [6:0] REG_BIST_RESULT = 7'h03;
  localparam [6:0] REG_LAMBDA      = 7'h04;
  localparam [6:0] REG_MU          = 7'h05;
  localparam [6:0] REG_ETA         = 7'h06;

  localparam [15:0] STATUS_BUSY      = 16'h0001;
  localparam [15:0] STATUS_OVERRUN   = 16'h0002;
  localparam [15:0] STATUS_INIT      = 16'h0004;
  localparam [15:0] STATUS_BIST_RUN  = 16'h0008;
  localparam [15:0] STATUS_BIST_DONE = 16'h0010;
  localparam [15:0] STATUS_BIST_FAIL = 16'h0020;

  localparam integer INIT_CYCLES  = 256;
  localparam integer BIST_CYCLES  = 2560;
  localparam integer FORCE_CYCLES = 256;

  // Pads
  reg         clk;
  reg         rst_n;
  reg         test_mode;
  reg         scan_en;
  reg         rx_clk;
  reg         rx_sof;
  reg  [15:0] rx_data;
  wire        rx_ready;
  wire        tx_clk;
  wire        tx_sof;
  wire [15:0] tx_data;
  reg         spi_sclk;
  reg         spi_cs_n;
  reg         spi_mosi;
  wire        spi_miso;

  mwf_chip dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .rx_clk    (rx_clk),
    .rx_sof    (rx_sof),
    .rx_data   (rx_data),
    .rx_ready  (rx_ready),
    .tx_clk    (tx_clk),
    .tx_sof    (tx_sof),
    .tx_data   (tx_data),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso)
  );

  // Run state
  string  test_name;
  real    clk_period;
  real    time_limit;
  real    last_progress;
  string  waiting_for;
  reg     failed;
  reg     checks_on;

  task automatic fail(input string reason);
    begin
      if (!failed) $display("BENCH FAIL at %0.3f ns: %s", $realtime, reason);
      failed = 1;
      $finish;
    end
  endtask

  task automatic progress;
    last_progress = $realtime;
  endtask

  task automatic wait_until(input real moment);
    if (moment > $realtime) #(moment - $realtime);
  endtask

  function real cycles_ns(input integer cycles);
    cycles_ns = cycles * clk_period;
  endfunction

  // Clocks
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 7.3982;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  reg  rx_run;
  reg  rx_stopped;
  reg  ready_sample;
  integer rx_edges;

  initial begin
    rx_clk = 1'b0;
    rx_stopped = 1'b1;
    ready_sample = 1'b0;
    #(RX_PHASE_NS);
    forever begin
      if (!rx_run) begin
        rx_stopped = 1'b1;
        wait (rx_run);
      end
      rx_stopped = 1'b0;
      #(RX_HALF_NS - SAMPLE_LEAD_NS);
      ready_sample = rx_ready;
      rx_edges = rx_edges + 1;
      #(SAMPLE_LEAD_NS);
      rx_clk = 1'b1;
      #(RX_HALF_NS);
      rx_clk = 1'b0;
    end
  end

  task automatic stop_rx_clk;
    begin
      rx_run = 1'b0;
      wait (rx_stopped);
    end
  endtask

  task automatic start_rx_clk;
    rx_run = 1'b1;
  endtask

  // Expected results
  reg  [17:0] exp_word [0:EXPECT_DEPTH-1];
  reg         exp_any  [0:EXPECT_DEPTH-1];
  integer     exp_count;
  integer     exp_index;
  integer     frame_pos;
  integer     frames_started;
  integer     frames_done;
  real        sof_time_last;
  real        sof_time_prev;
  real        max_latency;
  real        last_in_time [0:FRAME_SLOTS-1];
  reg  [16:0] seen_word;

  // Reset bookkeeping and the checks that hang on it
  real rst_fall_time;
  real rst_rise_time;
  real ready_guard_from;
  real ready_guard_until;
  string ready_guard_reason;
  reg  soft_level;
  reg  bist_pending;
  real last_tx_edge;
  real ready_rise_time;

  always @(posedge rx_ready) ready_rise_time = $realtime;

  always @(negedge rst_n) begin
    rst_fall_time = $realtime;
    frame_pos = -1;
    soft_level = 1'b0;
    bist_pending = 1'b0;
    ready_guard_until = 0.0;
  end

  always @(posedge rst_n) begin
    rst_rise_time = $realtime;
    ready_guard_from = $realtime;
    ready_guard_until = $realtime + cycles_ns(INIT_CYCLES);
    ready_guard_reason = "initialization after rst_n";
  end

  always @(negedge clk) begin
    if (checks_on && !rst_n && $realtime - rst_fall_time > 1.0) begin
      if (rx_ready !== 1'b0 || tx_sof !== 1'b0 || tx_data !== 16'h0000 || spi_miso !== 1'b0)
        fail($sformatf("outputs not idle in reset: rx_ready %b tx_sof %b tx_data %h spi_miso %b",
                       rx_ready, tx_sof, tx_data, spi_miso));
    end
    if (checks_on && rst_n && $realtime - rst_rise_time > cycles_ns(16)
        && $realtime - last_tx_edge > cycles_ns(3))
      fail("tx_clk is not running");
  end

  always @(posedge tx_clk) begin
    if (checks_on && rst_n && !test_mode && last_tx_edge > rst_rise_time) begin
      if ($realtime - last_tx_edge > 2.0 * clk_period + 0.01 ||
          $realtime - last_tx_edge < 2.0 * clk_period - 0.01)
        fail($sformatf("tx_clk period %0.3f ns, expected %0.3f ns",
                       $realtime - last_tx_edge, 2.0 * clk_period));
    end
    last_tx_edge = $realtime;
  end

  // Result monitor. In test mode tx_data may carry the scan chain outputs,
  // so the monitor rests until test_mode falls.
  always @(posedge tx_clk) begin
    seen_word = {tx_sof, tx_data};
    if (!rst_n || !checks_on || test_mode) begin
      frame_pos = -1;
    end else begin
      if (frame_pos < 0) begin
        if (tx_sof) begin
          if (exp_index >= exp_count)
            fail($sformatf("unexpected result frame (tx_data %h), %0d frames expected and all received",
                           tx_data, exp_count / RESULT_WORDS));
          frame_pos = 0;
          frames_started = frames_started + 1;
          sof_time_prev = sof_time_last;
          sof_time_last = $realtime;
        end else if (tx_data !== 16'h0000) begin
          fail($sformatf("tx_data %h outside a result frame", tx_data));
        end
      end
      if (frame_pos >= 0) begin
        if (exp_any[exp_index]) begin
          if (tx_sof !== (frame_pos == 0))
            fail($sformatf("word %0d (frame %0d word %0d): tx_sof %b", exp_index,
                           exp_index / RESULT_WORDS, frame_pos, tx_sof));
        end else if (seen_word !== exp_word[exp_index][16:0]) begin
          fail($sformatf("word %0d (frame %0d word %0d): expected %05h, got %05h", exp_index,
                         exp_index / RESULT_WORDS, frame_pos, exp_word[exp_index][16:0], seen_word));
        end
        exp_index = exp_index + 1;
        frame_pos = frame_pos + 1;
        progress();
        if (frame_pos == RESULT_WORDS) begin
          frame_pos = -1;
          if (frames_done < FRAME_SLOTS && $realtime - last_in_time[frames_done] > max_latency)
            max_latency = $realtime - last_in_time[frames_done];
          frames_done = frames_done + 1;
        end
      end
    end
  end

  // Host link in
  reg  [16:0] link_word;
  reg         link_pending;
  reg         link_unadmitted;
  reg         word_on_bus;
  integer     frames_counted;
  integer     current_frame;
  integer     words_sent;
  integer     sof_check;
  integer     edge25_rx_edges;
  integer     writes_taken;
  integer     fall_edge;

  real        sof_phase;
  real        clk_rise_time;

  always @(posedge clk) clk_rise_time = $realtime;

  always @(posedge rx_clk) begin
    if (fall_edge < 0 && !ready_sample) fall_edge = rx_edges - edge25_rx_edges;
    if (word_on_bus && rx_sof) sof_phase = $realtime - clk_rise_time;
    if (word_on_bus && current_frame >= 0 && current_frame < FRAME_SLOTS)
      last_in_time[current_frame] = $realtime;
    word_on_bus = 1'b0;

    // The chip lowers rx_ready on the edge that takes rx_sof.
    if (sof_check == 2 && ready_sample)
      fail("rx_ready still high after the edge that took rx_sof");
    if (sof_check == 1 && !ready_sample && !bist_pending && !soft_level)
      fail("rx_ready fell before the edge that took rx_sof");
    sof_check = (sof_check == 1) ? 2 : 0;

    if (checks_on && ready_sample && $realtime >= ready_guard_from && $realtime <= ready_guard_until)
      fail($sformatf("rx_ready high during %s (low from %0.1f ns to %0.1f ns)", ready_guard_reason,
                     ready_guard_from, ready_guard_until));
    if (ready_sample && $realtime > ready_guard_until)
      bist_pending = 1'b0;

    #(RX_LAUNCH_NS);
    if (link_pending) begin
      rx_sof = link_word[16];
      rx_data = link_word[15:0];
      link_pending = 1'b0;
      word_on_bus = 1'b1;
      words_sent = words_sent + 1;
      if (link_word[16] && !link_unadmitted) sof_check = 1;
      progress();
    end else begin
      rx_sof = 1'b0;
      rx_data = 16'h0000;
    end
  end

  task automatic wait_ready;
    begin
      @(posedge rx_clk);
      while (!ready_sample) @(posedge rx_clk);
    end
  endtask

  task automatic send_word(input [16:0] word);
    begin
      if (word[16]) begin
        waiting_for = "rx_ready";
        wait_ready();
        if (soft_level) begin
          current_frame = -1;
        end else begin
          current_frame = frames_counted;
          frames_counted = frames_counted + 1;
        end
      end
      link_word = word;
      link_pending = 1'b1;
      wait (!link_pending);
    end
  endtask

  task automatic idle_cycles(input integer cycles);
    integer n;
    for (n = 0; n < cycles; n = n + 1) begin
      @(posedge rx_clk);
      progress();
    end
  endtask

  // SPI master
  reg         spi_go;
  reg         spi_busy;
  reg         spi_abort;
  reg         spi_is_read;
  reg  [6:0]  spi_addr;
  reg  [15:0] spi_wdata;
  reg  [15:0] spi_rdata;
  integer     spi_edges;
  integer     spi_next_edges;
  real        edge25_time;
  integer     spi_count;

  // A write takes effect at its edge 25, so the bench's own view of the
  // soft reset and BIST state changes there as well.
  task automatic spi_write_taken(input [6:0] addr, input [15:0] data);
    begin
      edge25_time = $realtime;
      edge25_rx_edges = rx_edges;
      writes_taken = writes_taken + 1;
      if (addr == REG_CTRL) begin
        if (data[0] && !soft_level) begin
          frames_counted = frames_started;
          current_frame = -1;
          bist_pending = 1'b0;
          ready_guard_from = $realtime + cycles_ns(64);
          ready_guard_until = 1.0e30;
          ready_guard_reason = "soft reset";
        end
        if (!data[0] && soft_level) begin
          ready_guard_until = $realtime + cycles_ns(INIT_CYCLES);
          ready_guard_reason = "soft reset and initialization";
        end
        // A request that comes with the release waits for the pass the
        // release starts, and rx_ready stays low from the soft reset on.
        if (data[1] && !data[0] && !bist_pending) begin
          bist_pending = 1'b1;
          if (soft_level) begin
            ready_guard_until = $realtime + cycles_ns(INIT_CYCLES + BIST_CYCLES + INIT_CYCLES);
            ready_guard_reason = "initialization, memory BIST and initialization after a soft reset";
          end else begin
            ready_guard_from = $realtime + cycles_ns(FORCE_CYCLES + 16);
            ready_guard_until = $realtime + cycles_ns(BIST_CYCLES + INIT_CYCLES);
            ready_guard_reason = "memory BIST and initialization";
          end
        end
        soft_level = data[0];
      end
    end
  endtask

  initial begin : spi_master
    reg [24:0] bits;
    integer    edge_n;
    spi_sclk = 1'b0;
    spi_mosi = 1'b0;
    // spi_cs_n rises once at 0.5 ns, so the transaction registers, which the
    // high level clears asynchronously, see an edge from any start state.
    spi_cs_n = 1'b0;
    #(0.5);
    spi_cs_n = 1'b1;
    #(0.5);
    forever begin
      wait (spi_go);
      spi_busy = 1'b1;
      spi_go = 1'b0;
      spi_edges = spi_next_edges;
      bits = {spi_is_read, spi_addr, 1'b0, spi_is_read ? 16'h0000 : spi_wdata};
      spi_rdata = 16'h0000;
      spi_cs_n = 1'b0;
      for (edge_n = 1; edge_n <= spi_edges && !spi_abort; edge_n = edge_n + 1) begin
        spi_mosi = bits[25 - edge_n];
        #(SPI_HALF_NS - SAMPLE_LEAD_NS);
        if (rst_n && !spi_abort) begin
          if (spi_is_read && edge_n >= 10)
            spi_rdata[25 - edge_n] = spi_miso;
          else if (spi_miso !== 1'b0)
            fail($sformatf("spi_miso high before edge %0d outside read data", edge_n));
        end
        #(SAMPLE_LEAD_NS);
        spi_sclk = 1'b1;
        progress();
        if (edge_n == 25 && !spi_is_read && rst_n) spi_write_taken(spi_addr, spi_wdata);
        #(SPI_HALF_NS);
        spi_sclk = 1'b0;
      end
      spi_mosi = 1'b0;
      #(SPI_HALF_NS);
      if (rst_n && !spi_abort && spi_miso !== 1'b0)
        fail("spi_miso high after the last edge");
      spi_cs_n = 1'b1;
      #(SPI_GAP_NS);
      spi_count = spi_count + 1;
      spi_busy = 1'b0;
    end
  end

  task automatic spi_start_edges(input is_read, input [6:0] addr, input [15:0] data, input integer edges);
    begin
      wait (!spi_go && !spi_busy);
      spi_next_edges = edges;
      spi_is_read = is_read;
      spi_addr = addr;
      spi_wdata = data;
      spi_go = 1'b1;
      wait (!spi_go);
    end
  endtask

  task automatic spi_start(input is_read, input [6:0] addr, input [15:0] data);
    spi_start_edges(is_read, addr, data, 25);
  endtask

  task automatic spi_wait;
    wait (!spi_go && !spi_busy);
  endtask

  task automatic spi_write(input [6:0] addr, input [15:0] data);
    begin
      spi_start(1'b0, addr, data);
      spi_wait();
    end
  endtask

  task automatic spi_read(input [6:0] addr, output [15:0] data);
    begin
      spi_start(1'b1, addr, 16'h0000);
      spi_wait();
      data = spi_rdata;
    end
  endtask

  task automatic expect_reg(input [6:0] addr, input [15:0] mask, input [15:0] value, input string what);
    reg [15:0] data;
    begin
      spi_read(addr, data);
      if ((data & mask) !== (value & mask))
        fail($sformatf("%s: register %02h read %04h, expected %04h under mask %04h",
                       what, addr, data, value, mask));
    end
  endtask

  // Case runs
  reg  [31:0] stim [0:STIM_DEPTH-1];
  integer     lanes;

  // A second case of a run follows the end of the first, and its expected
  // words are appended to those of the first.
  task automatic load_case(input string name);
    string  stim_name;
    string  expect_name;
    integer n;
    integer base;
    real    estimate;
    begin
      stim_name = {"tests/cases/", name, "_stim.hex"};
      expect_name = {"tests/cases/", name, "_expect.hex"};
      base = exp_count;
      for (n = 0; n < STIM_DEPTH; n = n + 1) stim[n] = 32'hFFFF_FFFF;
      for (n = base; n < EXPECT_DEPTH; n = n + 1) exp_word[n] = 18'h3FFFF;
      $readmemh(stim_name, stim);
      $readmemh(expect_name, exp_word, base);
      if (stim[0] === 32'hFFFF_FFFF) fail({"no stimulus read from ", stim_name});
      while (exp_count < EXPECT_DEPTH && exp_word[exp_count] !== 18'h3FFFF) exp_count = exp_count + 1;
      if (exp_count == base) fail({"no expected words read from ", expect_name});
      if ((exp_count - base) % RESULT_WORDS != 0)
        fail($sformatf("%s holds %0d words, not whole result frames", expect_name, exp_count - base));

      // Time limit from the stimulus' own length
      estimate = 0.0;
      for (n = 0; n < STIM_DEPTH && stim[n] !== 32'hFFFF_FFFF; n = n + 1) begin
        case (stim[n][31:28])
          4'd1: estimate = estimate + RX_PERIOD_NS + (stim[n][16] ? cycles_ns(128 * 96) : 0.0);
          4'd2, 4'd3: estimate = estimate + 3000.0;
          4'd4: estimate = estimate + stim[n][23:0] * RX_PERIOD_NS;
          4'd5, 4'd6: estimate = estimate + 150000.0;
          default: ;
        endcase
      end
      time_limit = $realtime + 2.0 * estimate + 1.0e6;
      $display("case %s: %0d stimulus commands, %0d result frames expected", name, n,
               (exp_count - base) / RESULT_WORDS);
    end
  endtask

  function integer frames_owed;
    frames_owed = (frames_counted < exp_count / RESULT_WORDS) ? frames_counted : exp_count / RESULT_WORDS;
  endfunction

  task automatic run_case(input string name, input first);
    integer    pc;
    reg [31:0] command;
    reg [15:0] data;
    integer    target;
    begin
      load_case(name);
      if (first) begin
        #(200.0);
        rst_n = 1'b1;
      end
      for (pc = 0; pc < STIM_DEPTH; pc = pc + 1) begin
        command = stim[pc];
        case (command[31:28])
          4'd0: begin
            waiting_for = "the last expected result words";
            wait (exp_index >= exp_count && frame_pos < 0);
            spi_wait();
            #(1000.0);
            expect_reg(REG_STATUS, STATUS_BUSY, 16'h0000, "end of run, all results out");
            spi_read(REG_ID, data);
            if (data[15:4] !== 12'hC4F) fail($sformatf("ID reads %04h", data));
            lanes = data[3:0];
            return;
          end
          4'd1: send_word(command[16:0]);
          4'd2: spi_start(1'b0, command[22:16], command[15:0]);
          4'd3: begin
            spi_read(command[22:16], data);
            if (data !== command[15:0])
              fail($sformatf("%s stimulus line %0d: SPI read of register %02h gave %04h, expected %04h",
                             name, pc + 1, command[22:16], data, command[15:0]));
          end
          4'd4: idle_cycles(command[23:0]);
          4'd5: begin
            waiting_for = $sformatf("drain at %s stimulus line %0d", name, pc + 1);
            target = frames_owed();
            wait (frames_done >= target);
          end
          4'd6: begin
            target = frames_started + 1;
            if (target > exp_count / RESULT_WORDS)
              fail($sformatf("%s stimulus line %0d waits for a result frame that is not expected", name, pc + 1));
            waiting_for = $sformatf("result frame %0d at %s stimulus line %0d", target - 1, name, pc + 1);
            wait (frames_started >= target);
          end
          default: fail($sformatf("%s stimulus line %0d: bad command %08h", name, pc + 1, command));
        endcase
      end
      fail("stimulus has no end command");
    end
  endtask

  // Own frames: noise flags and random samples. last_frame keeps the last
  // whole frame the chip took, which is what the frame SRAM holds.
  reg [15:0] frame_buf  [0:FRAME_WORDS-1];
  reg [15:0] last_frame [0:FRAME_WORDS-1];

  function [15:0] random_sample;
    reg [31:0] r;
    begin
      r = $urandom;
      case (r[19:16])
        4'd0:    random_sample = 16'h0000;
        4'd1:    random_sample = r[0] ? 16'h8000 : 16'h7FFF;
        4'd2:    random_sample = {{12{r[3]}}, r[3:0]};
        4'd3:    random_sample = {{8{r[7]}}, r[7:0]};
        default: random_sample = r[15:0];
      endcase
    end
  endfunction

  task automatic make_frame(input speech);
    integer w;
    begin
      for (w = 0; w < 8; w = w + 1) frame_buf[w] = speech ? $urandom : 16'h0000;
      for (w = 8; w < FRAME_WORDS; w = w + 1) frame_buf[w] = random_sample();
    end
  endtask

  // With Ry = 0 the trace term is -4, so w = 0 and y is eta times x0. At the
  // reset eta (0x2000) every part becomes floor((s + 4) / 8).
  function [15:0] eta_sample(input [15:0] s);
    reg signed [16:0] t;
    begin
      t = $signed({s[15], s}) + 17'sd4;
      t = t >>> 3;
      eta_sample = t[15:0];
    end
  endfunction

  task automatic queue_bin(input integer k, input [15:0] re, input [15:0] im, input any);
    begin
      exp_word[exp_count] = {1'b0, k == 0, eta_sample(re)};
      exp_any[exp_count] = any;
      exp_word[exp_count + 1] = {2'b00, eta_sample(im)};
      exp_any[exp_count + 1] = any;
      exp_count = exp_count + 2;
    end
  endtask

  task automatic queue_result(input any);
    integer k;
    for (k = 0; k < RESULT_WORDS / 2; k = k + 1)
      queue_bin(k, frame_buf[8 + 8 * k], frame_buf[9 + 8 * k], any);
  endtask

  task automatic keep_frame;
    integer w;
    for (w = 0; w < FRAME_WORDS; w = w + 1) last_frame[w] = frame_buf[w];
  endtask

  // Sends the first `words` words of frame_buf. A whole frame queues its result.
  task automatic send_frame(input integer words, input any, input integer delay);
    integer w;
    begin
      waiting_for = "rx_ready for an own frame";
      wait_ready();
      repeat (delay) @(posedge rx_clk);
      if (words == FRAME_WORDS) queue_result(any);
      for (w = 0; w < words; w = w + 1) begin
        link_word = {w == 0, frame_buf[w]};
        link_pending = 1'b1;
        wait (!link_pending);
      end
      if (words == FRAME_WORDS) keep_frame();
    end
  endtask

  // Sends frame_buf without waiting for rx_ready, which the chip must drop.
  task automatic send_unadmitted;
    integer w;
    begin
      link_unadmitted = 1'b1;
      for (w = 0; w < FRAME_WORDS; w = w + 1) begin
        link_word = {w == 0, frame_buf[w]};
        link_pending = 1'b1;
        wait (!link_pending);
      end
      link_unadmitted = 1'b0;
    end
  endtask

  // Sends frame_buf at once, the host having sampled rx_ready high already.
  task automatic send_frame_now;
    integer w;
    begin
      for (w = 0; w < FRAME_WORDS; w = w + 1) begin
        link_word = {w == 0, frame_buf[w]};
        link_pending = 1'b1;
        wait (!link_pending);
      end
      keep_frame();
    end
  endtask

  // A rx_sof after `kept` whole bins ends the frame there. The new start and
  // the words after it are dropped and set OVERRUN, and the cut frame's
  // result still comes out. Its missing bins are computed from the frame
  // SRAM: the last whole frame, or zeros when BIST ran since (March C- ends
  // with w0 and r0). The flags are all noise and Ry is 0, so y is eta x0.
  task automatic send_cut_frame(input integer kept, input after_bist, input string what);
    integer w;
    integer k;
    begin
      waiting_for = {"rx_ready for ", what};
      wait_ready();
      for (k = 0; k < RESULT_WORDS / 2; k = k + 1) begin
        if (k < kept) queue_bin(k, frame_buf[8 + 8 * k], frame_buf[9 + 8 * k], 1'b0);
        else if (after_bist) queue_bin(k, 16'h0000, 16'h0000, 1'b0);
        else queue_bin(k, last_frame[8 + 8 * k], last_frame[9 + 8 * k], 1'b0);
      end
      for (w = 0; w < 8 + 8 * kept; w = w + 1) begin
        link_word = {w == 0, frame_buf[w]};
        link_pending = 1'b1;
        wait (!link_pending);
      end
      link_unadmitted = 1'b1;
      for (w = 0; w < 16; w = w + 1) begin
        link_word = {w == 0, random_sample()};
        link_pending = 1'b1;
        wait (!link_pending);
      end
      link_unadmitted = 1'b0;
      expect_reg(REG_STATUS, STATUS_OVERRUN, STATUS_OVERRUN, {what, ", rx_sof inside the frame"});
      wait_results({"result of ", what});
      spi_write(REG_CTRL, 16'h0004);
      expect_reg(REG_STATUS, STATUS_BUSY | STATUS_OVERRUN, 16'h0000, {what, ", OVERRUN_CLEAR"});
      $display("%0.3f us: %s correct, cut after %0d bins", $realtime / 1000.0, what, kept);
    end
  endtask

  task automatic wait_results(input string what);
    begin
      waiting_for = what;
      wait (exp_index >= exp_count && frame_pos < 0);
    end
  endtask

  task automatic check_frame(input string what);
    begin
      make_frame(1'b0);
      send_frame(FRAME_WORDS, 1'b0, 0);
      wait_results({"result of the check frame after ", what});
      $display("%0.3f us: frame after %s correct", $realtime / 1000.0, what);
    end
  endtask

  task automatic pulse_reset(input real low_ns);
    begin
      rst_n = 1'b0;
      spi_abort = 1'b1;
      link_pending = 1'b0;
      exp_index = exp_count;
      #(low_ns);
      spi_wait();
      spi_abort = 1'b0;
      rst_n = 1'b1;
    end
  endtask

  task automatic check_id;
    reg [15:0] data;
    begin
      spi_read(REG_ID, data);
      if (data[15:4] !== 12'hC4F || data[3:0] < 1 || data[3:0] > 3)
        fail($sformatf("ID reads %04h", data));
      if (lanes > 0 && data[3:0] != lanes)
        fail($sformatf("ID reads %04h, earlier read gave %0d lanes", data, lanes));
      lanes = data[3:0];
    end
  endtask

  task automatic check_defaults(input string what);
    begin
      expect_reg(REG_CTRL, 16'hFFFF, 16'h0000, what);
      expect_reg(REG_LAMBDA, 16'hFFFF, 16'hFD71, what);
      expect_reg(REG_MU, 16'hFFFF, 16'h1000, what);
      expect_reg(REG_ETA, 16'hFFFF, 16'h2000, what);
    end
  endtask

  task automatic random_reset_length(output real low_ns);
    low_ns = RESET_MIN_NS + ($urandom % 3000) / 10.0;
  endtask

  // In test mode clk clocks every register and tx_clk carries clk. With
  // scan_en low and rx_clk stopped, the receive side runs on clk, so rx_ready
  // stays low through initialization and then rises for the first grant.
  task automatic check_test_mode;
    integer n;
    real    released;
    begin
      waiting_for = "test mode";
      stop_rx_clk();
      rst_n = 1'b0;
      spi_abort = 1'b1;
      exp_index = exp_count;
      test_mode = 1'b1;
      #(RESET_MIN_NS);
      spi_wait();
      spi_abort = 1'b0;
      rst_n = 1'b1;
      released = $realtime;
      for (n = 0; n < 16; n = n + 1) begin
        @(posedge clk);
        #(clk_period / 4.0);
        if (tx_clk !== 1'b1) fail("tx_clk low a quarter period after a rising clk edge in test mode");
        #(clk_period / 2.0);
        if (tx_clk !== 1'b0) fail("tx_clk high a quarter period after a falling clk edge in test mode");
      end
      while (rx_ready !== 1'b1) begin
        @(posedge clk);
        progress();
        if ($realtime - released > cycles_ns(INIT_CYCLES + 100))
          fail($sformatf("rx_ready still low %0d clk cycles after rst_n in test mode", INIT_CYCLES + 100));
      end
      if ($realtime - released < cycles_ns(INIT_CYCLES))
        fail($sformatf("rx_ready rose %0.0f clk cycles after rst_n in test mode, during initialization",
                       ($realtime - released) / clk_period));
      $display("%0.3f us: test mode, tx_clk follows clk and rx_ready rose %0.0f clk cycles after rst_n",
               $realtime / 1000.0, ($realtime - released) / clk_period);
      rst_n = 1'b0;
      test_mode = 1'b0;
      #(RESET_MIN_NS);
      start_rx_clk();
      rst_n = 1'b1;
      check_frame("test mode");
    end
  endtask

  // test=reset
  task automatic run_reset;
    integer    episode;
    integer    action;
    integer    n;
    integer    words;
    reg [15:0] data;
    real       low_ns;
    begin
      time_limit = 8.0e6;

      // Minimum rst_n from power-up, first SPI access and first frame at once
      #(RESET_MIN_NS);
      rst_n = 1'b1;
      @(posedge clk);
      fork
        begin
          expect_reg(REG_STATUS, 16'hFFFF, STATUS_INIT, "first cycle after rst_n");
          check_id();
        end
        begin
          make_frame(1'b0);
          fork
            send_frame(FRAME_WORDS, 1'b0, 0);
            begin
              wait (words_sent >= 200);
              expect_reg(REG_STATUS, 16'hFFFF, STATUS_BUSY, "frame being received");
            end
          join
        end
      join
      wait_results("first frame after rst_n");
      expect_reg(REG_STATUS, 16'hFFFF, 16'h0000, "idle after the first frame");
      check_defaults("after rst_n");
      expect_reg(REG_BIST_RESULT, 16'hFFFF, 16'h0000, "after rst_n");
      expect_reg(7'h07, 16'hFFFF, 16'h0000, "unmapped address");
      expect_reg(7'h7F, 16'hFFFF, 16'h0000, "unmapped address");

      // Register read-back, a write to nowhere and a cut transaction
      spi_write(REG_LAMBDA, 16'h1234);
      spi_write(REG_MU, 16'h0010);
      spi_write(REG_ETA, 16'hFFFF);
      spi_write(7'h07, 16'hBEEF);
      spi_start_edges(1'b0, REG_MU, 16'h5555, 24);
      spi_wait();
      expect_reg(REG_LAMBDA, 16'hFFFF, 16'h1234, "LAMBDA read-back");
      expect_reg(REG_MU, 16'hFFFF, 16'h0010, "MU read-back after a cut write");
      expect_reg(REG_ETA, 16'hFFFF, 16'hFFFF, "ETA read-back");
      expect_reg(7'h07, 16'hFFFF, 16'h0000, "write to an unmapped address");
      spi_write(REG_ID, 16'h0000);
      spi_write(REG_STATUS, 16'hFFFF);
      check_id();
      expect_reg(REG_STATUS, 16'hFFFF, 16'h0000, "after writes to read-only registers");

      // Minimum rst_n while idle restores every register
      #(($urandom % 1000) / 10.0);
      pulse_reset(RESET_MIN_NS);
      check_defaults("minimum rst_n");
      check_frame("minimum rst_n while idle");

      // A frame during initialization is dropped and sets OVERRUN
      pulse_reset(RESET_MIN_NS);
      repeat (10) @(posedge rx_clk);
      if (ready_sample) fail("rx_ready high 10 rx_clk cycles after rst_n");
      make_frame(1'b0);
      send_unadmitted();
      expect_reg(REG_STATUS, STATUS_OVERRUN, STATUS_OVERRUN, "frame sent during initialization");
      check_frame("a dropped frame");
      expect_reg(REG_STATUS, 16'hFFFF, STATUS_OVERRUN, "OVERRUN is sticky");
      spi_write(REG_CTRL, 16'h0004);
      expect_reg(REG_CTRL, 16'hFFFF, 16'h0000, "CTRL after OVERRUN_CLEAR");
      expect_reg(REG_STATUS, 16'hFFFF, 16'h0000, "STATUS after OVERRUN_CLEAR");

      // rst_n during a speech frame
      make_frame(1'b1);
      words = 16 + $urandom % (FRAME_WORDS - 32);
      send_frame(words, 1'b1, 0);
      #(($urandom % 140) / 10.0);
      pulse_reset(RESET_MIN_NS);
      check_frame("rst_n during a frame");

      // rst_n during a result burst, words before it still checked
      make_frame(1'b1);
      send_frame(FRAME_WORDS, 1'b1, 0);
      make_frame(1'b0);
      send_frame(FRAME_WORDS, 1'b1, 1);
      n = 1 + $urandom % (RESULT_WORDS - 2);
      waiting_for = "a result burst to cut";
      wait (frame_pos >= n);
      #(($urandom % 140) / 10.0);
      pulse_reset(RESET_MIN_NS);
      check_frame("rst_n during a result burst");

      // Soft reset alone keeps the registers and clears the matrices
      make_frame(1'b1);
      send_frame(FRAME_WORDS, 1'b1, 0);
      wait_results("a speech frame before the soft reset");
      spi_write(REG_LAMBDA, 16'hC000);
      spi_write(REG_MU, 16'h0040);
      spi_write(REG_ETA, 16'h4000);
      spi_write(REG_CTRL, 16'h0001);
      expect_reg(REG_STATUS, STATUS_BUSY | STATUS_BIST_RUN, 16'h0000, "soft reset");
      #(SOFT_MIN_NS);
      spi_write(REG_CTRL, 16'h0000);
      expect_reg(REG_LAMBDA, 16'hFFFF, 16'hC000, "LAMBDA after soft reset");
      expect_reg(REG_MU, 16'hFFFF, 16'h0040, "MU after soft reset");
      expect_reg(REG_ETA, 16'hFFFF, 16'h4000, "ETA after soft reset");
      spi_write(REG_LAMBDA, 16'hFD71);
      spi_write(REG_MU, 16'h1000);
      spi_write(REG_ETA, 16'h2000);
      idle_cycles(300);
      check_frame("soft reset");

      // Minimum rst_n inside a soft reset releases both
      spi_write(REG_ETA, 16'h0100);
      spi_write(REG_CTRL, 16'h0001);
      #(1000.0 + ($urandom % 1000) / 10.0);
      pulse_reset(RESET_MIN_NS);
      @(posedge clk);
      expect_reg(REG_STATUS, 16'hFFFF, STATUS_INIT, "first cycle after rst_n in soft reset");
      check_defaults("rst_n in soft reset");
      check_frame("rst_n in soft reset");

      // Resets from random states
      for (episode = 0; episode < 4; episode = episode + 1) begin
        words = 1 + $urandom % 3;
        for (n = 0; n < words; n = n + 1) begin
          action = $urandom % 5;
          case (action)
            0: idle_cycles(1 + $urandom % 2000);
            1, 2: begin
              make_frame(action == 2);
              send_frame(FRAME_WORDS, 1'b1, $urandom % 2);
            end
            3: spi_start(1'b0, REG_LAMBDA + $urandom % 3, $urandom);
            default: spi_start(1'b1, REG_STATUS, 16'h0000);
          endcase
        end
        action = $urandom % 4;
        if (action == 1) begin
          make_frame(1'b1);
          send_frame(1 + $urandom % (FRAME_WORDS - 1), 1'b1, 0);
        end else if (action == 2) begin
          spi_start(1'b0, REG_ETA, $urandom);
          #(100.0 + $urandom % 2500);
        end else if (action == 3 && exp_index < exp_count) begin
          waiting_for = "a result burst to cut";
          wait (frame_pos >= 0);
          #(($urandom % 35000) / 10.0);
        end else begin
          #(($urandom % 500000) / 10.0);
        end
        random_reset_length(low_ns);
        pulse_reset(low_ns);
        check_frame($sformatf("rst_n from random state %0d", episode));
      end

      // rst_n release at eight phases of rx_clk
      for (episode = 0; episode < 8; episode = episode + 1) begin
        #(($urandom % 50000) / 10.0);
        rst_n = 1'b0;
        spi_abort = 1'b1;
        exp_index = exp_count;
        #(RESET_MIN_NS);
        spi_wait();
        spi_abort = 1'b0;
        @(posedge rx_clk);
        #(episode * RX_PERIOD_NS / 8.0);
        rst_n = 1'b1;
        check_frame($sformatf("rst_n released at phase %0d/8 of rx_clk", episode));
      end

      check_test_mode();
      expect_reg(REG_STATUS, 16'hFFFF, 16'h0000, "end of run");
    end
  endtask

  // Watches rx_ready at the pad while rx_clk is stopped.
  reg pad_low_required;

  always @(posedge clk) begin
    if (pad_low_required && rx_ready)
      fail("rx_ready high at the pad while it must be forced low");
  end

  task automatic poll_status(input [15:0] mask, input [15:0] value, input real timeout_ns, input string what);
    reg [15:0] data;
    real       start;
    begin
      start = $realtime;
      spi_read(REG_STATUS, data);
      while ((data & mask) !== value) begin
        if ($realtime - start > timeout_ns)
          fail($sformatf("%s: STATUS %04h after %0.1f us", what, data, timeout_ns / 1000.0));
        spi_read(REG_STATUS, data);
      end
    end
  endtask

  // Requests BIST with rx_clk stopped and restarts rx_clk: 0 once BIST and
  // initialization are over, 1 during BIST, 2 before the force can act.
  task automatic bist_while_stopped(input integer mode, input string what);
    real request;
    begin
      waiting_for = "rx_ready before stopping rx_clk";
      wait_ready();
      stop_rx_clk();
      #(100.0 + ($urandom % 1000) / 10.0);
      spi_write(REG_CTRL, 16'h0002);
      request = edge25_time;
      if (mode == 2) begin
        wait_until(request + cycles_ns(FORCE_CYCLES / 2));
        start_rx_clk();
      end
      expect_reg(REG_STATUS, STATUS_INIT | STATUS_BIST_RUN | STATUS_BIST_DONE | STATUS_BIST_FAIL,
                 STATUS_BIST_RUN, {what, ", BIST requested"});
      wait_until(request + cycles_ns(FORCE_CYCLES + 16));
      if (rx_ready) fail({what, ": rx_ready high after the BIST request"});
      if (mode != 2) pad_low_required = 1'b1;
      if (mode == 1) #(5000.0);
      else poll_status(STATUS_BIST_RUN | STATUS_BIST_DONE | STATUS_INIT, STATUS_BIST_DONE, 400000.0,
                       {what, ", BIST end"});
      if (mode == 0) #(5000.0);
      pad_low_required = 1'b0;
      if (mode != 2) begin
        #(($urandom % 150) / 10.0);
        start_rx_clk();
      end
      check_frame(what);
      expect_reg(REG_STATUS, 16'hFFFF, STATUS_BIST_DONE, {what, ", after the check frame"});
      expect_reg(REG_BIST_RESULT, 16'hFFFF, 16'h0000, what);
    end
  endtask

  // Restarts rx_clk so that its rising edges come `offset` ns after a rising
  // edge of clk. The drift moves this by about 0.3 ns over an SPI write.
  task automatic set_rx_phase(input real offset);
    begin
      stop_rx_clk();
      @(posedge clk);
      #(2.0 * clk_period + offset - RX_HALF_NS);
      start_rx_clk();
    end
  endtask

  // BIST requested with rx_clk running. The host starts a frame from the
  // sample `back` edges before the first low one, after `delay` edges, so the
  // chip takes it around the edge at which rx_ready falls. The first low
  // sample is measured on each request (with no frame while low_edge is 0).
  // A request is repeated when the chosen sample is already low, or when
  // rx_ready fell on another edge than predicted, so the frame missed its
  // edge. With phase >= 0, rx_clk is first restarted at that phase to clk.
  task automatic bist_grace(input integer back, input integer delay, input real phase, inout integer low_edge,
                            input string what);
    integer attempt;
    integer writes;
    integer predicted;
    reg     sent;
    reg     on_target;
    begin
      on_target = (low_edge == 0);
      for (attempt = 0; attempt < 4 && (attempt == 0 || !on_target); attempt = attempt + 1) begin
        waiting_for = "rx_ready before a BIST request";
        wait_ready();
        if (phase >= 0.0) begin
          set_rx_phase(phase);
          wait_ready();
        end
        make_frame(1'b0);
        writes = writes_taken;
        fall_edge = -1;
        predicted = low_edge;
        sent = 1'b0;
        spi_start(1'b0, REG_CTRL, 16'h0002);
        wait (writes_taken != writes);
        if (low_edge > 0 && low_edge - back > 0) begin
          while (rx_edges - edge25_rx_edges < low_edge - back) @(posedge rx_clk);
          if (ready_sample) begin
            repeat (delay) @(posedge rx_clk);
            queue_result(1'b0);
            send_frame_now();
            sent = 1'b1;
          end
        end
        waiting_for = "rx_ready after BIST";
        wait (fall_edge >= 0);
        low_edge = fall_edge;
        if (predicted > 0) on_target = sent && (fall_edge == predicted);
        if (sent) wait_results({"result of the ", what});
        poll_status(STATUS_BIST_RUN | STATUS_BIST_DONE | STATUS_INIT, STATUS_BIST_DONE, 400000.0,
                    {what, ", BIST end"});
      end
      if (!on_target) fail({what, ": the frame missed its edge in four BIST requests"});
      if (predicted > 0)
        $display("%0.3f us: %s correct, rx_ready first sampled low %0d edges after the request, rx_sof taken %0.2f ns after a clk edge",
                 $realtime / 1000.0, what, low_edge, sof_phase);
      else
        $display("%0.3f us: %s correct, rx_ready first sampled low %0d edges after the request",
                 $realtime / 1000.0, what, low_edge);
      check_frame({"BIST after ", what});
    end
  endtask

  // SOFT_RESET and BIST_START in one CTRL write: the request is ignored, the
  // soft reset clears BIST_DONE as it always does, and frames run after the release.
  task automatic soft_with_bist;
    real released;
    real rise;
    begin
      spi_write(REG_CTRL, 16'h0003);
      expect_reg(REG_CTRL, 16'hFFFF, 16'h0001, "CTRL after SOFT_RESET written with BIST_START");
      expect_reg(REG_STATUS, STATUS_BIST_RUN | STATUS_BIST_DONE, 16'h0000, "SOFT_RESET written with BIST_START");
      #(SOFT_MIN_NS);
      spi_write(REG_CTRL, 16'h0000);
      released = edge25_time;
      expect_reg(REG_STATUS, STATUS_BIST_RUN | STATUS_BIST_DONE, 16'h0000,
                 "release of SOFT_RESET written with BIST_START");
      waiting_for = "rx_ready after SOFT_RESET written with BIST_START";
      wait_ready();
      rise = $realtime;
      if (rise - released > cycles_ns(INIT_CYCLES + 200))
        fail($sformatf("rx_ready rose %0.1f us after the release of SOFT_RESET written with BIST_START",
                       (rise - released) / 1000.0));
      check_frame("SOFT_RESET written with BIST_START");
      expect_reg(REG_STATUS, 16'hFFFF, 16'h0000, "after the frame that followed SOFT_RESET with BIST_START");
    end
  endtask

  // A write of 0x0002 during a soft reset releases it and requests BIST, which
  // runs once the pass after the release is over, and a second pass follows.
  task automatic soft_release_with_bist;
    real   released;
    string what;
    begin
      what = "SOFT_RESET cleared by a write with BIST_START";
      waiting_for = "rx_ready before a soft reset";
      wait_ready();
      spi_write(REG_CTRL, 16'h0001);
      #(SOFT_MIN_NS + 1000.0);
      spi_write(REG_CTRL, 16'h0002);
      released = edge25_time;

      expect_reg(REG_CTRL, 16'hFFFF, 16'h0000, {"CTRL after ", what});
      poll_status(STATUS_BIST_RUN | STATUS_BIST_DONE, STATUS_BIST_RUN, cycles_ns(INIT_CYCLES + BIST_CYCLES),
                  {what, ", BIST requested"});
      poll_status(STATUS_BIST_RUN | STATUS_BIST_DONE | STATUS_INIT, STATUS_BIST_DONE, 400000.0,
                  {what, ", BIST end"});

      waiting_for = {"rx_ready after ", what};
      wait_ready();
      if (ready_rise_time - released < cycles_ns(INIT_CYCLES + BIST_CYCLES + INIT_CYCLES))
        fail($sformatf("rx_ready rose %0.0f cycles after %s, before two passes and BIST",
                       (ready_rise_time - released) / clk_period, what));
      $display("%0.3f us: %s, rx_ready back after %0.1f us", $realtime / 1000.0, what,
               (ready_rise_time - released) / 1000.0);
      $display("FIGURE soft_release_bist_cycles %0.0f", (ready_rise_time - released) / clk_period);

      check_frame(what);
      expect_reg(REG_STATUS, 16'hFFFF, STATUS_BIST_DONE, {"after the check frame, ", what});
      expect_reg(REG_BIST_RESULT, 16'hFFFF, 16'h0000, what);
    end
  endtask

  // BIST_START written during the initialization pass after a BIST is held,
  // and BIST runs again once the pass ends. The pass is placed from the time
  // rx_ready needs to come back after a request on an idle link, and the
  // request lands `lead` cycles before its end.
  task automatic bist_during_pass(input integer lead, input string figure);
    real   request;
    real   span;
    real   held;
    string what;
    begin
      what = $sformatf("BIST requested %0d cycles before the end of the pass after a BIST", lead);
      waiting_for = "rx_ready before a BIST request";
      wait_ready();
      spi_write(REG_CTRL, 16'h0002);
      request = edge25_time;
      wait_until(request + cycles_ns(FORCE_CYCLES + 16));
      waiting_for = "rx_ready after BIST";
      wait_ready();
      span = $realtime - request;

      wait_ready();
      spi_write(REG_CTRL, 16'h0002);
      request = edge25_time;
      wait_until(request + span - cycles_ns(lead) - SPI_EDGE25_NS);
      spi_write(REG_CTRL, 16'h0002);
      held = edge25_time;
      if (held < request + span - cycles_ns(INIT_CYCLES) || held > request + span - cycles_ns(40))
        fail($sformatf("bench: BIST request at %0.1f us is not inside the pass ending near %0.1f us",
                       held / 1000.0, (request + span) / 1000.0));
      ready_guard_until = held + cycles_ns(BIST_CYCLES + INIT_CYCLES);
      ready_guard_reason = what;
      #(3000.0);
      expect_reg(REG_STATUS, STATUS_INIT | STATUS_BIST_RUN | STATUS_BIST_DONE, STATUS_BIST_RUN, what);
      poll_status(STATUS_BIST_RUN | STATUS_BIST_DONE | STATUS_INIT, STATUS_BIST_DONE, 400000.0,
                  {what, ", BIST end"});
      waiting_for = {"rx_ready after ", what};
      wait_ready();
      if (ready_rise_time - held < cycles_ns(BIST_CYCLES))
        fail($sformatf("rx_ready rose %0.1f us after a BIST request held through the pass",
                       (ready_rise_time - held) / 1000.0));
      $display("%0.3f us: BIST request %0.2f us before the end of the pass held, rx_ready back after %0.1f us",
               $realtime / 1000.0, (request + span - held) / 1000.0, (ready_rise_time - held) / 1000.0);
      $display("FIGURE %s %0.0f", figure, (ready_rise_time - held) / clk_period);
      check_frame(what);
      expect_reg(REG_STATUS, 16'hFFFF, STATUS_BIST_DONE, {"after the check frame, ", what});
    end
  endtask

  // A BIST request while BIST runs is ignored, and a soft reset during BIST
  // stops it, leaving BIST_DONE clear. Two BISTs would keep rx_ready low for
  // over 5,000 cycles.
  task automatic bist_interrupted;
    real request;
    real released;
    begin
      waiting_for = "rx_ready before a BIST request";
      wait_ready();
      spi_write(REG_CTRL, 16'h0002);
      request = edge25_time;
      wait_until(request + cycles_ns(1000) - SPI_EDGE25_NS);
      spi_write(REG_CTRL, 16'h0002);
      expect_reg(REG_STATUS, STATUS_INIT | STATUS_BIST_RUN | STATUS_BIST_DONE, STATUS_BIST_RUN,
                 "BIST request while BIST runs");
      waiting_for = "rx_ready after BIST";
      wait_ready();
      if ($realtime - request > cycles_ns(BIST_CYCLES + INIT_CYCLES + 400))
        fail($sformatf("rx_ready back %0.1f us after a BIST request, a second request during BIST was taken",
                       ($realtime - request) / 1000.0));
      expect_reg(REG_STATUS, 16'hFFFF, STATUS_BIST_DONE, "after a BIST request while BIST ran");
      check_frame("a BIST request while BIST ran");

      waiting_for = "rx_ready before a BIST request";
      wait_ready();
      spi_write(REG_CTRL, 16'h0002);
      request = edge25_time;
      wait_until(request + cycles_ns(1000) - SPI_EDGE25_NS);
      spi_write(REG_CTRL, 16'h0001);
      expect_reg(REG_STATUS, STATUS_BIST_RUN | STATUS_BIST_DONE, 16'h0000, "soft reset during BIST");
      #(SOFT_MIN_NS);
      spi_write(REG_CTRL, 16'h0000);
      released = edge25_time;
      waiting_for = "rx_ready after a soft reset during BIST";
      wait_ready();
      if ($realtime - released > cycles_ns(INIT_CYCLES + 200))
        fail($sformatf("rx_ready back %0.1f us after the release of a soft reset during BIST",
                       ($realtime - released) / 1000.0));
      expect_reg(REG_STATUS, 16'hFFFF, 16'h0000, "after a soft reset during BIST");
      check_frame("a soft reset during BIST");
    end
  endtask

  // test=rxstop
  task automatic run_rxstop;
    integer low_edge;
    begin
      time_limit = 5.0e6;
      #(200.0);
      rst_n = 1'b1;
      check_id();
      check_frame("rst_n");

      // Each speech frame is still in process when rx_clk stops, so its
      // result must come out before BIST, and the check frame shows that
      // BIST has cleared Ry.
      make_frame(1'b1);
      send_frame(FRAME_WORDS, 1'b1, 0);
      bist_while_stopped(0, "rx_clk stopped through BIST");

      make_frame(1'b1);
      send_frame(FRAME_WORDS, 1'b1, 0);
      bist_while_stopped(1, "rx_clk restarted during BIST");

      make_frame(1'b1);
      send_frame(FRAME_WORDS, 1'b1, 0);
      bist_while_stopped(2, "rx_clk restarted before the force");

      low_edge = 0;
      bist_grace(0, 0, -1.0, low_edge, "BIST request while idle");
      bist_grace(2, 0, -1.0, low_edge, "frame taken at the edge where rx_ready falls");
      bist_grace(1, 0, -1.0, low_edge, "frame taken one edge after rx_ready falls");
      bist_grace(1, 1, -1.0, low_edge, "frame taken two edges after rx_ready falls");
      bist_grace(1, 3, 0.4, low_edge, "frame taken four edges after rx_ready falls, phase 0.4 ns");
      bist_grace(1, 3, 2.9, low_edge, "frame taken four edges after rx_ready falls, phase 2.9 ns");
      bist_grace(1, 3, 5.4, low_edge, "frame taken four edges after rx_ready falls, phase 5.4 ns");

      // Requests held through the pass after a BIST, one during BIST and a
      // soft reset during BIST
      bist_during_pass(140, "pass_end_bist_cycles");
      bist_during_pass(240, "pass_start_bist_cycles");
      bist_interrupted();

      // rx_sof inside a frame, then the same right after BIST
      make_frame(1'b0);
      send_cut_frame(1 + $urandom % 126, 1'b0, "a frame cut by rx_sof");
      spi_write(REG_CTRL, 16'h0002);
      poll_status(STATUS_BIST_RUN | STATUS_BIST_DONE | STATUS_INIT, STATUS_BIST_DONE, 400000.0,
                  "BIST before a cut frame");
      make_frame(1'b0);
      send_cut_frame(1 + $urandom % 126, 1'b1, "a frame cut by rx_sof after BIST");
      check_frame("two cut frames");

      // A request written together with SOFT_RESET, BIST_DONE set from the last
      // BIST, then one written with its release
      soft_with_bist;
      soft_release_with_bist;
    end
  endtask

  // Watchdog
  initial begin
    forever begin
      #(1000.0);
      if ($realtime - last_progress > WATCHDOG_NS)
        fail($sformatf("no progress for %0.0f us, waiting for %s", WATCHDOG_NS / 1000.0, waiting_for));
      if ($realtime > time_limit)
        fail($sformatf("simulated time limit of %0.0f us, waiting for %s", time_limit / 1000.0, waiting_for));
    end
  end

  // Run
  integer index;

  initial begin
    rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    rx_sof = 1'b0;
    rx_data = 16'h0000;
    rx_run = 1'b1;
    failed = 1'b0;
    checks_on = 1'b0;
    time_limit = 1.0e6;
    last_progress = 0.0;
    waiting_for = "start";
    rst_fall_time = 0.0;
    rst_rise_time = 0.0;
    ready_guard_from = 0.0;
    ready_guard_until = 0.0;
    ready_guard_reason = "";
    soft_level = 1'b0;
    bist_pending = 1'b0;
    last_tx_edge = 0.0;
    ready_rise_time = 0.0;
    exp_count = 0;
    exp_index = 0;
    frame_pos = -1;
    frames_started = 0;
    frames_done = 0;
    sof_time_last = 0.0;
    sof_time_prev = 0.0;
    max_latency = 0.0;
    link_word = 17'h00000;
    link_pending = 1'b0;
    link_unadmitted = 1'b0;
    word_on_bus = 1'b0;
    frames_counted = 0;
    current_frame = -1;
    words_sent = 0;
    sof_check = 0;
    rx_edges = 0;
    edge25_rx_edges = 0;
    writes_taken = 0;
    fall_edge = 0;
    spi_go = 1'b0;
    spi_busy = 1'b0;
    spi_abort = 1'b0;
    spi_is_read = 1'b0;
    spi_addr = 7'h00;
    spi_wdata = 16'h0000;
    spi_edges = 25;
    spi_next_edges = 25;
    edge25_time = 0.0;
    spi_count = 0;
    lanes = 0;
    pad_low_required = 1'b0;
    sof_phase = 0.0;
    clk_rise_time = 0.0;
    for (index = 0; index < EXPECT_DEPTH; index = index + 1) exp_any[index] = 1'b0;
    for (index = 0; index < FRAME_SLOTS; index = index + 1) last_in_time[index] = 0.0;
    index = $urandom(32'h4D57_4621);

    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    // Power-up. A simulated asynchronous reset acts only on its edge, and a
    // register starts at a random value. rst_n therefore falls at 1 ns, which
    // clears the SPI domain (its clock is stopped) and with it the soft reset
    // level, and falls again after a release long enough for every running
    // clock to fill its synchronizer, so that every reset register sees an
    // edge from a known state.
    #(1.0);
    rst_n = 1'b0;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    #(RESET_MIN_NS);
    rst_n = 1'b0;
    checks_on = 1'b1;

    case (test_name)
      "workload", "virus", "dropout", "guard", "loud", "bist", "soft", "spi": run_case(test_name, 1'b1);
      "silence": begin
        run_case("silence", 1'b1);
        run_case("gain", 1'b0);
      end
      "reset":  run_reset();
      "rxstop": run_rxstop();
      default:  fail({"unknown test '", test_name, "'"});
    endcase

    if (test_name == "workload") begin
      if (frames_done < 2) fail("workload gave fewer than two result frames");
      $display("FIGURE bin_cycles %0.3f", (sof_time_last - sof_time_prev) / 128.0 / clk_period);
      $display("FIGURE lanes %0d", lanes);
      $display("FIGURE latency_us %0.3f", max_latency / 1000.0);
    end
    if (!failed) begin
      $display("%s: %0d result frames (%0d words) checked, %0d link words sent, %0d SPI transactions",
               test_name, frames_done, exp_index, words_sent, spi_count);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
