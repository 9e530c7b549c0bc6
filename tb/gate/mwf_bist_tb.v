`timescale 1ns/1ps

// Memory BIST of a mwf_chip netlist, started and read back over SPI
module mwf_bist_tb;

  localparam real SPI_PERIOD_NS = 100.0;
  localparam real SPI_HIGH_NS   = 40.0;
  localparam real SPI_LOW_NS    = 60.0;
  localparam real SPI_CHANGE_NS = 42.0;
  localparam real SPI_GAP_NS    = 150.0;
  localparam real RX_HALF_NS    = 7.3982;
  localparam real RX_PHASE_NS   = 2.3;
  localparam real RESET_NS      = 200.0;
  localparam real INIT_LIMIT_NS = 40000.0;
  localparam real BIST_LIMIT_NS = 150000.0;

  localparam [6:0] REG_ID          = 7'h00;
  localparam [6:0] REG_CTRL        = 7'h01;
  localparam [6:0] REG_STATUS      = 7'h02;
  localparam [6:0] REG_BIST_RESULT = 7'h03;

  localparam [15:0] STATUS_INIT      = 16'h0004;
  localparam [15:0] STATUS_BIST_RUN  = 16'h0008;
  localparam [15:0] STATUS_BIST_DONE = 16'h0010;
  localparam [15:0] STATUS_BIST_FAIL = 16'h0020;

  localparam integer STUCK    = 1;
  localparam integer COUPLING = 2;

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

  real    clk_period;
  integer cycle;

  task automatic stop(input string reason);
    begin
      $display("ERROR at %0.1f ns: %s", $realtime, reason);
      $finish;
    end
  endtask

  // Clocks
  initial begin
    clk = 1'b0;
    cycle = 0;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 7.3982;
    forever begin
      #(clk_period / 2.0) clk = 1'b1;
      cycle = cycle + 1;
      #(clk_period / 2.0) clk = 1'b0;
    end
  end

  initial begin
    rx_clk = 1'b0;
    #(RX_PHASE_NS);
    forever #(RX_HALF_NS) rx_clk = ~rx_clk;
  end

  // Fault in one SRAM's array
  // A stuck cell is written again at every falling edge of clk, after the
  // macro's writes on the rising edge and before its next read. The coupling
  // fault sets the victim cell whenever the aggressor cell has risen since the
  // last falling edge.
  integer     fault_kind = 0;
  integer     fault_sram = -1;
  integer     fault_address;
  integer     fault_bit;
  integer     fault_value;
  integer     aggressor_address;
  reg         aggressor_last = 1'b0;
  reg         aggressor_now;
  integer     fault_hits = 0;

  initial begin
    string kind;
    if ($value$plusargs("fault=%s", kind)) begin
      if (kind == "stuck") fault_kind = STUCK;
      else if (kind == "coupling") fault_kind = COUPLING;
      else stop({"unknown fault ", kind});
      if (!$value$plusargs("sram=%d", fault_sram) || !$value$plusargs("address=%d", fault_address) ||
          !$value$plusargs("bit=%d", fault_bit) || !$value$plusargs("value=%d", fault_value))
        stop("a fault needs +sram, +address, +bit and +value");
      if (fault_kind == COUPLING && !$value$plusargs("aggressor=%d", aggressor_address))
        stop("a coupling fault needs +aggressor");
      $display("FAULT %s sram %0d address %0d bit %0d value %0d aggressor %0d", kind, fault_sram,
               fault_address, fault_bit, fault_value, fault_kind == COUPLING ? aggressor_address : -1);
    end
  end

  // BIST port activity of each SRAM
  integer bist_writes [0:11];
  integer bist_reads  [0:11];
  integer bist_first  [0:11];
  integer bist_last   [0:11];

  initial begin
    integer n;
    for (n = 0; n < 12; n = n + 1) begin
      bist_writes[n] = 0;
      bist_reads[n] = 0;
      bist_first[n] = -1;
      bist_last[n] = -1;
    end
  end

  // Counting starts with the request, since the ports may hold anything before reset.
  reg counting = 1'b0;

  task automatic count_port(input integer sram, input select, input enable, input write, input read);
    begin
      if (counting && select && enable && (write || read)) begin
        if (write) bist_writes[sram] = bist_writes[sram] + 1;
        if (read) bist_reads[sram] = bist_reads[sram] + 1;
        if (bist_first[sram] < 0) bist_first[sram] = cycle;
        bist_last[sram] = cycle;
      end
    end
  endtask

  // SRAM paths of this netlist, written by scripts/bist_sim.py
  `include "bist_srams.vh"

  // SPI host
  reg [15:0] spi_data;
  real       edge25_time;
  integer    edge25_cycle;

  // spi_sclk is high for 40 ns of each 100 ns, so that spi_mosi and spi_cs_n
  // change 42 ns after a rising edge with spi_sclk low, inside the host's 0 to
  // 45 ns. spi_miso is sampled 0.5 ns before the rising edge that takes it.
  task automatic spi_transfer(input is_read, input [6:0] address, input [15:0] data);
    reg [24:0] bits;
    integer    edge_n;
    begin
      bits = {is_read, address, 1'b0, is_read ? 16'h0000 : data};
      spi_data = 16'h0000;
      spi_cs_n = 1'b0;
      spi_mosi = bits[24];
      #(SPI_LOW_NS);
      for (edge_n = 1; edge_n <= 25; edge_n = edge_n + 1) begin
        spi_sclk = 1'b1;
        if (edge_n == 25) begin
          edge25_time = $realtime;
          edge25_cycle = cycle;
        end
        #(SPI_HIGH_NS);
        spi_sclk = 1'b0;
        #(SPI_CHANGE_NS - SPI_HIGH_NS);
        if (edge_n < 25) begin
          spi_mosi = bits[24 - edge_n];
          #(SPI_PERIOD_NS - SPI_CHANGE_NS - 0.5);
          if (is_read && edge_n >= 9) spi_data[24 - edge_n] = spi_miso;
          #(0.5);
        end
      end
      spi_mosi = 1'b0;
      spi_cs_n = 1'b1;
      #(SPI_GAP_NS);
    end
  endtask

  task automatic spi_read(input [6:0] address, output [15:0] data);
    begin
      spi_transfer(1'b1, address, 16'h0000);
      data = spi_data;
    end
  endtask

  task automatic spi_write(input [6:0] address, input [15:0] data);
    spi_transfer(1'b0, address, data);
  endtask

  // Run
  reg  [15:0] status;
  reg  [15:0] value;
  reg         run_seen;
  real        request_time;
  real        done_time;
  integer     request_cycle;

  initial begin : run
    integer n;
    test_mode = 1'b0;
    scan_en = 1'b0;
    rx_sof = 1'b0;
    rx_data = 16'h0000;
    spi_sclk = 1'b0;
    spi_mosi = 1'b0;
    rst_n = 1'b1;

    // Two reset pulses, as in the top-level testbench: the first clears the SPI
    // domain, the second gives every reset synchronizer an edge from a known
    // state. spi_cs_n rises once, so the transaction registers see an edge too.
    spi_cs_n = 1'b0;
    #(0.5);
    spi_cs_n = 1'b1;
    #(0.5);
    rst_n = 1'b0;
    #(RESET_NS / 2.0);
    rst_n = 1'b1;
    #(RESET_NS / 2.0);
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;

    // initialization pass after reset
    status = STATUS_INIT;
    while (status & STATUS_INIT) begin
      if ($realtime > INIT_LIMIT_NS) stop("STATUS.INIT still set after reset");
      spi_read(REG_STATUS, status);
    end
    $display("INIT done at %0.1f ns, STATUS %04h, rx_ready %b", $realtime, status, rx_ready);
    spi_read(REG_ID, value);
    $display("ID %04h", value);
    if (value[15:4] !== 12'hC4F) stop($sformatf("ID reads %04h", value));
    spi_read(REG_BIST_RESULT, value);
    if (value !== 16'h0000) stop($sformatf("BIST_RESULT reads %04h before BIST", value));
    if (status & (STATUS_BIST_RUN | STATUS_BIST_DONE | STATUS_BIST_FAIL))
      stop($sformatf("STATUS reads %04h before BIST", status));

    // request, then poll until BIST and the pass after it are over
    counting = 1'b1;
    spi_write(REG_CTRL, 16'h0002);
    request_time = edge25_time;
    request_cycle = edge25_cycle;
    $display("BIST_START at %0.1f ns, cycle %0d", request_time, request_cycle);
    run_seen = 1'b0;
    status = 16'h0000;
    while ((status & (STATUS_BIST_DONE | STATUS_BIST_RUN | STATUS_INIT)) != STATUS_BIST_DONE) begin
      if ($realtime - request_time > BIST_LIMIT_NS) stop($sformatf("no BIST_DONE, STATUS %04h", status));
      spi_read(REG_STATUS, status);
      if (status & STATUS_BIST_RUN) run_seen = 1'b1;
    end
    done_time = $realtime;
    if (!run_seen) stop("STATUS.BIST_RUN never read as set");

    spi_read(REG_BIST_RESULT, value);
    spi_read(REG_STATUS, status);
    $display("STATUS %04h BIST_RESULT %04h", status, value);
    if (value[15:12] !== 4'h0) stop($sformatf("BIST_RESULT reads %04h", value));
    if (((status & STATUS_BIST_FAIL) != 0) !== (value != 0))
      stop($sformatf("STATUS.BIST_FAIL %0d with BIST_RESULT %04h", (status & STATUS_BIST_FAIL) != 0, value));
    spi_read(REG_CTRL, status);
    if (status[1] !== 1'b0) stop("CTRL.BIST_START reads 1");

    for (n = 0; n < 12; n = n + 1)
      $display("SRAM %0d result %0d writes %0d reads %0d first %0d last %0d", n, value[n], bist_writes[n],
               bist_reads[n], bist_first[n] - request_cycle, bist_last[n] - request_cycle);
    if (fault_kind != 0) $display("FAULT applied %0d times", fault_hits);
    $display("DONE read at %0.1f ns, %0.1f us after the request", done_time,
             (done_time - request_time) / 1000.0);
    $finish;
  end

endmodule
