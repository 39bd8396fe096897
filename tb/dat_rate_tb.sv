`timescale 1ns/1ps

module dat_rate_tb #(
  parameter int HDR_DEPTH = 16
);
  localparam int CORE_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 8;
  localparam int UP_LIMIT = 400;          // cycles from the reset's end to UP
  localparam int WARM_UP = 300;           // cycles from UP to the window
  localparam int WINDOW = 600;
  localparam int DRAIN_LIMIT = 400;
  localparam int ST_UP = 2;
  localparam real WATCHDOG_NS = 20000.0;

  // CLOCKS AND RESETS
  logic clk_core;
  logic clk_ring;
  logic rst_core_n;
  logic rst_ring_n;
  real period_ns;
  int link_delay;

  initial begin
    period_ns = 0.69;
    link_delay = 2;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("link_delay=%d", link_delay));
    clk_core = 0;
    clk_ring = 0;
  end

  always #(period_ns / 2.0) clk_core = ~clk_core;

  initial begin
    #(10.0 / 3.7);
    forever #5.0 clk_ring = ~clk_ring;
  end

  // DUT
  logic         chi_tx_dat_valid;
  logic [319:0] chi_tx_dat_flit;
  logic         chi_tx_dat_ready;
  logic         chi_tx_req_ready;
  logic         chi_tx_snp_ready;
  logic         chi_tx_rsp_ready;
  logic         chi_rx_req_valid;
  logic [63:0]  chi_rx_req_flit;
  logic         chi_rx_snp_valid;
  logic [63:0]  chi_rx_snp_flit;
  logic         chi_rx_rsp_valid;
  logic [63:0]  chi_rx_rsp_flit;
  logic         chi_rx_dat_valid;
  logic [319:0] chi_rx_dat_flit;
  logic         c2c_tx_valid;
  logic [511:0] c2c_tx_data;
  logic [15:0]  c2c_tx_ctrl;
  logic         c2c_rx_valid;
  logic [511:0] c2c_rx_data;
  logic [15:0]  c2c_rx_ctrl;
  logic         ctl_enable;
  logic         ctl_link_up;
  logic         evt_tx_msg;
  logic         evt_rx_msg;
  logic         evt_malformed;
  logic         evt_fatal;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic [15:0]  scan_out;

  c2c_link #(.HDR_DEPTH(HDR_DEPTH)) dut (
    .clk_core         (clk_core),
    .clk_ring         (clk_ring),
    .rst_core_n       (rst_core_n),
    .rst_ring_n       (rst_ring_n),
    .chi_tx_req_valid (1'b0),
    .chi_tx_req_flit  (64'b0),
    .chi_tx_req_ready (chi_tx_req_ready),
    .chi_tx_snp_valid (1'b0),
    .chi_tx_snp_flit  (64'b0),
    .chi_tx_snp_ready (chi_tx_snp_ready),
    .chi_tx_rsp_valid (1'b0),
    .chi_tx_rsp_flit  (64'b0),
    .chi_tx_rsp_ready (chi_tx_rsp_ready),
    .chi_tx_dat_valid (chi_tx_dat_valid),
    .chi_tx_dat_flit  (chi_tx_dat_flit),
    .chi_tx_dat_ready (chi_tx_dat_ready),
    .chi_rx_req_valid (chi_rx_req_valid),
    .chi_rx_req_flit  (chi_rx_req_flit),
    .chi_rx_req_ready (1'b1),
    .chi_rx_snp_valid (chi_rx_snp_valid),
    .chi_rx_snp_flit  (chi_rx_snp_flit),
    .chi_rx_snp_ready (1'b1),
    .chi_rx_rsp_valid (chi_rx_rsp_valid),
    .chi_rx_rsp_flit  (chi_rx_rsp_flit),
    .chi_rx_rsp_ready (1'b1),
    .chi_rx_dat_valid (chi_rx_dat_valid),
    .chi_rx_dat_flit  (chi_rx_dat_flit),
    .chi_rx_dat_ready (1'b1),
    .c2c_tx_valid     (c2c_tx_valid),
    .c2c_tx_data      (c2c_tx_data),
    .c2c_tx_ctrl      (c2c_tx_ctrl),
    .c2c_rx_valid     (c2c_rx_valid),
    .c2c_rx_data      (c2c_rx_data),
    .c2c_rx_ctrl      (c2c_rx_ctrl),
    .ctl_enable       (ctl_enable),
    .ctl_link_up      (ctl_link_up),
    .evt_tx_msg       (evt_tx_msg),
    .evt_rx_msg       (evt_rx_msg),
    .evt_malformed    (evt_malformed),
    .evt_fatal        (evt_fatal),
    .ring_in_data     (8'b0),
    .ring_in_frame    (1'b0),
    .ring_out_data    (ring_out_data),
    .ring_out_frame   (ring_out_frame),
    .scan_en          (1'b0),
    .scan_in          (16'b0),
    .scan_out         (scan_out)
  );

  // ERRORS
  int errors;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("DAT RATE ERROR %0t: %s", $time, text);
  endfunction

  // FLITS
  // BE is 0xFF in every flit, and a serial number sits in the header's other bits.
  function automatic logic [319:0] dat_flit(int serial);
    logic [319:0] flit;
    flit[63:0] = {16'hDA7A, 8'(HDR_DEPTH), 32'(serial), 8'hFF};
    for (int word = 0; word < 8; word++)
      flit[64 + 32 * word +: 32] = 32'(serial * 8 + word) * 32'h9E37_79B9;
    return flit;
  endfunction

  // LOOPBACK AND MESH
  // Every input changes at the falling edge, away from the DUT's clock-gated registers. A
  // container on c2c_tx in cycle n is on c2c_rx in cycle n + link_delay.
  logic [528:0] line[$];
  longint cycle;
  longint up_cycle;
  bit in_reset;
  bit sending;
  bit offered_taken;
  int tx_serial;
  int rx_serial;
  int window_taken;
  int window_delivered;

  initial begin
    cycle = 0;
    up_cycle = -1;
    in_reset = 1;
    sending = 0;
    offered_taken = 0;
    tx_serial = 0;
    rx_serial = 0;
    window_taken = 0;
    window_delivered = 0;
    errors = 0;
    chi_tx_dat_valid = 0;
    chi_tx_dat_flit = '0;
    c2c_rx_valid = 0;
    c2c_rx_data = '0;
    c2c_rx_ctrl = '0;
    ctl_enable = 0;
    ctl_link_up = 0;
  end

  function automatic bit in_window(longint at);
    return up_cycle >= 0 && at >= up_cycle + WARM_UP && at < up_cycle + WARM_UP + WINDOW;
  endfunction

  always @(negedge clk_core) begin
    logic [528:0] sent;
    cycle <= cycle + 1;

    // loopback line
    sent = {c2c_tx_valid === 1'b1, c2c_tx_ctrl, c2c_tx_data};
    line.push_back(sent);
    if (line.size() > link_delay) begin
      {c2c_rx_valid, c2c_rx_ctrl, c2c_rx_data} = line.pop_front();
    end
    if (!in_reset && up_cycle < 0 && c2c_tx_valid === 1'b1 && c2c_tx_ctrl[14:13] == ST_UP)
      up_cycle = cycle;

    // mesh transmit: the flit offered in the last cycle was taken if ready was high with it
    if (offered_taken) begin
      if (in_window(cycle - 1))
        window_taken++;
      tx_serial++;
    end
    chi_tx_dat_valid = sending || (chi_tx_dat_valid && !offered_taken);
    chi_tx_dat_flit = dat_flit(tx_serial);
    if (!in_reset && $isunknown(chi_tx_dat_ready))
      fail("chi_tx_dat_ready unknown");
    offered_taken = chi_tx_dat_valid && chi_tx_dat_ready === 1'b1;

    // mesh receive, always ready
    if (!in_reset) begin
      if ($isunknown(chi_rx_dat_valid))
        fail("chi_rx_dat_valid unknown");
      else if (chi_rx_dat_valid) begin
        if (chi_rx_dat_flit !== dat_flit(rx_serial))
          fail($sformatf("DAT flit %0d arrived as %h, expected %h", rx_serial, chi_rx_dat_flit,
                         dat_flit(rx_serial)));
        if (in_window(cycle))
          window_delivered++;
        rx_serial++;
      end
      if (chi_rx_req_valid === 1'b1 || chi_rx_snp_valid === 1'b1 || chi_rx_rsp_valid === 1'b1)
        fail("a header flit arrived, none was sent");
      if (evt_malformed === 1'b1)
        fail("evt_malformed");
      if (evt_fatal === 1'b1)
        fail("evt_fatal");
    end
  end

  // MAIN
  initial begin
    rst_core_n = 0;
    rst_ring_n = 0;
    fork
      begin
        #(WATCHDOG_NS);
        $error("DAT RATE FAIL: watchdog after %.0f ns", WATCHDOG_NS);
        $finish;
      end
    join_none
    repeat (CORE_RESET_CYCLES) @(negedge clk_core);
    repeat (RING_RESET_CYCLES) @(negedge clk_ring);
    rst_ring_n = 1;
    @(negedge clk_core);
    rst_core_n = 1;
    ctl_enable = 1;
    ctl_link_up = 1;
    sending = 1;
    // the partition's own reset stage
    repeat (2) @(negedge clk_core);
    in_reset = 0;

    for (int i = 0; i < UP_LIMIT && up_cycle < 0; i++)
      @(negedge clk_core);
    if (up_cycle < 0)
      fail($sformatf("link not UP %0d cycles after the reset", UP_LIMIT));
    else begin
      while (cycle < up_cycle + WARM_UP + WINDOW + 1)
        @(negedge clk_core);
      sending = 0;
      for (int i = 0; i < DRAIN_LIMIT && (chi_tx_dat_valid || rx_serial != tx_serial); i++)
        @(negedge clk_core);
      if (rx_serial != tx_serial)
        fail($sformatf("%0d DAT flits taken, %0d delivered", tx_serial, rx_serial));
    end

    $display("DAT rate at HDR_DEPTH %0d, L %0d: %0d beats taken and %0d delivered in %0d cycles (%.3f a cycle)",
             HDR_DEPTH, link_delay, window_taken, window_delivered, WINDOW, real'(window_taken) / WINDOW);
    if (window_taken < WINDOW || window_delivered < WINDOW)
      fail($sformatf("below one DAT beat a cycle after %0d cycles of warm-up", WARM_UP));
    if (errors == 0)
      $display("DAT RATE PASS");
    else
      $error("DAT RATE FAIL: %0d errors", errors);
    $finish;
  end

endmodule
