// Four-state reset check of dm_top from power-up
module reset_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int AMP_BITS = dm_pkg::AMP_BITS;
  localparam realtime CLK_PERIOD = 1.015;
  localparam realtime RING_PERIOD = 8.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;

  // Every input starts unknown. Clocks, resets and the tie-offs of scan
  // become defined as the system powers up, and the neighbours' valids once
  // their own reset has taken hold. Data stay unknown throughout.
  logic                clk = 1'bx;
  logic                rst_n = 1'bx;
  logic                ring_clk = 1'bx;
  logic                ring_rst_n = 1'bx;
  logic                scan_en = 1'bx;
  logic                test_mode = 1'bx;
  logic [3:0]          scan_in = 'x;
  logic [31:0]         tx_pl_data = 'x;
  logic                tx_pl_valid = 1'bx;
  logic [AMP_BITS-1:0] rx_amp_data = 'x;
  logic                rx_amp_valid = 1'bx;
  logic                rx_amp_sof = 1'bx;
  logic [15:0]         ring_in_data = 'x;
  logic                ring_in_valid = 1'bx;
  wire  [3:0]          scan_out;
  wire                 tx_pl_ready;
  wire  [31:0]         rx_pl_data;
  wire                 rx_pl_valid;
  wire  [AMP_BITS-1:0] tx_amp_data;
  wire                 tx_amp_valid;
  wire                 tx_amp_sof;
  wire  [15:0]         ring_out_data;
  wire                 ring_out_valid;

  dm_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tx_pl_data(tx_pl_data),
    .tx_pl_valid(tx_pl_valid),
    .tx_pl_ready(tx_pl_ready),
    .rx_pl_data(rx_pl_data),
    .rx_pl_valid(rx_pl_valid),
    .tx_amp_data(tx_amp_data),
    .tx_amp_valid(tx_amp_valid),
    .tx_amp_sof(tx_amp_sof),
    .rx_amp_data(rx_amp_data),
    .rx_amp_valid(rx_amp_valid),
    .rx_amp_sof(rx_amp_sof),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid)
  );

  // clocks, unrelated in phase
  initial begin
    #0.6;
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #2.9;
    ring_clk = 1'b0;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Reset state per domain. A reset ends at the third rising edge of its
  // clock after the pin rises.
  logic core_in_reset = 1'b0;
  logic core_ready = 1'b0;
  logic ring_in_reset = 1'b0;
  logic ring_ready = 1'b0;
  int   core_edges_after = 0;
  int   ring_edges_after = 0;
  int   core_resets = 0;
  int   ring_resets = 0;

  always @(negedge rst_n) begin
    core_in_reset = 1'b1;
    core_ready = 1'b0;
    core_resets++;
  end

  always @(negedge ring_rst_n) begin
    ring_in_reset = 1'b1;
    ring_ready = 1'b0;
    ring_resets++;
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      core_edges_after = 0;
    end else if (core_in_reset) begin
      core_edges_after++;
      if (core_edges_after == 3) begin
        core_in_reset = 1'b0;
        core_ready = 1'b1;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      ring_edges_after = 0;
    end else if (ring_in_reset) begin
      ring_edges_after++;
      if (ring_edges_after == 3) begin
        ring_in_reset = 1'b0;
        ring_ready = 1'b1;
      end
    end
  end

  // checks
  int errors = 0;
  int core_samples = 0;
  int ring_samples = 0;

  // The first failures in full, and every failed register read
  task automatic fail(input string message, input bit always_show = 1'b0);
    if (errors < 10 || always_show) begin
      $display("reset: FAIL at %t: %s", $realtime, message);
    end
    errors++;
  endtask

  task automatic check_core_quiet(input string when);
    if (tx_pl_ready !== 1'b0) fail($sformatf("%s: tx_pl_ready %b", when, tx_pl_ready));
    if (rx_pl_valid !== 1'b0) fail($sformatf("%s: rx_pl_valid %b", when, rx_pl_valid));
    if (tx_amp_valid !== 1'b0) fail($sformatf("%s: tx_amp_valid %b", when, tx_amp_valid));
    if (tx_amp_sof !== 1'b0) fail($sformatf("%s: tx_amp_sof %b", when, tx_amp_sof));
    if (rx_pl_data !== '0) fail($sformatf("%s: rx_pl_data %h", when, rx_pl_data));
    if (tx_amp_data !== '0) fail($sformatf("%s: tx_amp_data %h", when, tx_amp_data));
  endtask

  task automatic check_ring_quiet(input string when);
    if (ring_out_valid !== 1'b0) fail($sformatf("%s: ring_out_valid %b", when, ring_out_valid));
    if (ring_out_data !== '0) fail($sformatf("%s: ring_out_data %h", when, ring_out_data));
  endtask

  // Out of reset, control outputs are known, and data are zero while their
  // valid is low and known while it is high.
  task automatic check_core_known();
    if ($isunknown(tx_pl_ready)) fail($sformatf("after reset: tx_pl_ready %b", tx_pl_ready));
    if ($isunknown(rx_pl_valid)) fail($sformatf("after reset: rx_pl_valid %b", rx_pl_valid));
    if ($isunknown(tx_amp_valid)) fail($sformatf("after reset: tx_amp_valid %b", tx_amp_valid));
    if ($isunknown(tx_amp_sof)) fail($sformatf("after reset: tx_amp_sof %b", tx_amp_sof));
    if (rx_pl_valid === 1'b0 && rx_pl_data !== '0)
      fail($sformatf("after reset: rx_pl_data %h with valid low", rx_pl_data));
    if (rx_pl_valid === 1'b1 && $isunknown(rx_pl_data))
      fail($sformatf("after reset: rx_pl_data %h with valid high", rx_pl_data));
    if (tx_amp_valid === 1'b0 && tx_amp_data !== '0)
      fail($sformatf("after reset: tx_amp_data %h with valid low", tx_amp_data));
    if (tx_amp_valid === 1'b1 && $isunknown(tx_amp_data))
      fail($sformatf("after reset: tx_amp_data %h with valid high", tx_amp_data));
  endtask

  task automatic check_ring_known();
    if ($isunknown(ring_out_valid)) fail($sformatf("after reset: ring_out_valid %b", ring_out_valid));
    if (ring_out_valid === 1'b0 && ring_out_data !== '0)
      fail($sformatf("after reset: ring_out_data %h with valid low", ring_out_data));
    if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
      fail($sformatf("after reset: ring_out_data %h with valid high", ring_out_data));
  endtask

  // Outputs are sampled in the middle of each cycle of their clock.
  always @(negedge clk) begin
    if (core_in_reset) begin
      check_core_quiet("in reset");
      core_samples++;
    end else if (core_ready) begin
      check_core_known();
      core_samples++;
    end
    if (core_ready && ring_ready && $isunknown(scan_out))
      fail($sformatf("after reset: scan_out %b", scan_out));
  end

  always @(negedge ring_clk) begin
    if (ring_in_reset) begin
      check_ring_quiet("in reset");
      ring_samples++;
    end else if (ring_ready) begin
      check_ring_known();
      ring_samples++;
    end
  end

  // The handshake outputs drop as the reset pin falls, before any clock edge.
  task automatic core_reset();
    rst_n = 1'b0;
    #0.01;
    check_core_quiet("as rst_n falls");
    #(CORE_RESET_CYCLES * CLK_PERIOD - 0.01);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset();
    ring_rst_n = 1'b0;
    #0.01;
    check_ring_quiet("as ring_rst_n falls");
    #(RING_RESET_CYCLES * RING_PERIOD - 0.01);
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    wait (core_ready && ring_ready);
    repeat (64) @(posedge clk);
  endtask

  // Register reads over the ring, one message at a time. What reset leaves
  // in the registers reaches a port only through them.
  int reads = 0;

  task automatic ring_read(input logic [15:0] address, input logic [31:0] expected);
    logic [15:0] request [4];
    logic [15:0] response [4];
    int received;
    int waited;

    request[0] = {2'd0, 6'd0, address[7:0]};
    request[1] = address;
    request[2] = 16'd0;
    request[3] = 16'd0;
    for (int word = 0; word < 4; word++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = request[word];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 'x;

    received = 0;
    waited = 0;
    while (received < 4 && waited < 200) begin
      @(negedge ring_clk);
      waited++;
      if (ring_out_valid === 1'b1) begin
        response[received] = ring_out_data;
        received++;
      end
    end
    reads++;
    if (received < 4) begin
      fail($sformatf("read of %h: %0d response words in 200 ring_clk cycles", address, received), 1'b1);
    end else if (response[0] !== {2'd3, 6'd0, address[7:0]} || response[1] !== address
                 || {response[2], response[3]} !== expected) begin
      fail($sformatf("read of %h: response %h %h %h %h, expected status 0 and data %h",
                     address, response[0], response[1], response[2], response[3], expected), 1'b1);
    end
  endtask

  // every register holds its reset value
  task automatic read_registers();
    ring_read(16'h0000, 32'd0);
    ring_read(16'h0001, 32'd0);
    ring_read(16'h0002, 32'd0);
    ring_read(16'h0003, 32'(dm_pkg::LANE_PAIRS));
    for (int address = 16'h0008; address <= 16'h000D; address++) begin
      ring_read(16'(address), 32'd0);
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // power-up with both resets at their minimum length
    #1.7;
    scan_en = 1'b0;
    test_mode = 1'b0;
    #0.3;
    fork
      core_reset();
      ring_reset();
      begin
        #6;
        tx_pl_valid = 1'b0;
        rx_amp_valid = 1'b0;
        ring_in_valid = 1'b0;
      end
    join
    wait_ready();
    read_registers();

    // each reset alone, then both, at their minimum length
    #0.37;
    core_reset();
    wait_ready();
    read_registers();
    #2.11;
    ring_reset();
    wait_ready();
    read_registers();
    #0.53;
    fork
      core_reset();
      ring_reset();
    join
    wait_ready();
    read_registers();

    $display("reset: %0d core and %0d ring resets, %0d register reads, %0d clk and %0d ring_clk samples, %0d failures",
             core_resets, ring_resets, reads, core_samples, ring_samples, errors);
    if (errors == 0 && core_samples > 0 && ring_samples > 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL");
    end
    $finish;
  end

endmodule
