`timescale 1ns/1ps

`define C2C_LINK_PORTS(k) \
    .chi``k``_tx_req_valid (tx_req_valid[k]), \
    .chi``k``_tx_req_flit  (tx_req_flit[k]), \
    .chi``k``_tx_req_ready (tx_req_ready[k]), \
    .chi``k``_tx_snp_valid (tx_snp_valid[k]), \
    .chi``k``_tx_snp_flit  (tx_snp_flit[k]), \
    .chi``k``_tx_snp_ready (tx_snp_ready[k]), \
    .chi``k``_tx_rsp_valid (tx_rsp_valid[k]), \
    .chi``k``_tx_rsp_flit  (tx_rsp_flit[k]), \
    .chi``k``_tx_rsp_ready (tx_rsp_ready[k]), \
    .chi``k``_tx_dat_valid (tx_dat_valid[k]), \
    .chi``k``_tx_dat_flit  (tx_dat_flit[k]), \
    .chi``k``_tx_dat_ready (tx_dat_ready[k]), \
    .chi``k``_rx_req_valid (rx_req_valid[k]), \
    .chi``k``_rx_req_flit  (rx_req_flit[k]), \
    .chi``k``_rx_req_ready (rx_req_ready[k]), \
    .chi``k``_rx_snp_valid (rx_snp_valid[k]), \
    .chi``k``_rx_snp_flit  (rx_snp_flit[k]), \
    .chi``k``_rx_snp_ready (rx_snp_ready[k]), \
    .chi``k``_rx_rsp_valid (rx_rsp_valid[k]), \
    .chi``k``_rx_rsp_flit  (rx_rsp_flit[k]), \
    .chi``k``_rx_rsp_ready (rx_rsp_ready[k]), \
    .chi``k``_rx_dat_valid (rx_dat_valid[k]), \
    .chi``k``_rx_dat_flit  (rx_dat_flit[k]), \
    .chi``k``_rx_dat_ready (rx_dat_ready[k]), \
    .c2c``k``_tx_valid (c2c_tx_valid[k]), \
    .c2c``k``_tx_data (c2c_tx_data[k]), \
    .c2c``k``_tx_ctrl (c2c_tx_ctrl[k]), \
    .c2c``k``_rx_valid (c2c_rx_valid[k]), \
    .c2c``k``_rx_data (c2c_rx_data[k]), \
    .c2c``k``_rx_ctrl (c2c_rx_ctrl[k]), \
    .c2c``k``_link_up (c2c_link_up[k]), \

module c2c_gateway_tb;
  import c2c_reference::*;
  import c2c_far_die::*;
  import c2c_mesh::*;

  localparam int NUM_LINKS = 6;
  localparam int CORE_DEPTH = 4;          // two synchronizer and two tree stages
  localparam int RING_DEPTH = 4;
  localparam int CORE_RESET_MIN = 64;
  localparam int RING_RESET_MIN = 8;
  localparam int HEADER_LATENCY_MAX = 5;
  localparam int DATA_LATENCY_MAX = 6;
  localparam int TX_HELD = 18;                // TX queue entries and the two of one slice
  localparam int PORT_SLICE_HELD = 2;         // second transmit slice of links 0 and 1
  localparam int RX_STAGES = 4;               // RX output stage and slice entries
  localparam int PASS_FIRST = 16;             // ring cycles after the request starts
  localparam int PASS_LAST = 26;

  // CLOCKS AND RESETS
  logic clk_core;
  logic clk_ring;
  logic rst_core_n;
  logic rst_ring_n;
  real period_ns;
  real ring_period_ns;
  logic [15:0] core_history;
  logic core_in_reset;
  logic core_reset_pending;
  logic ring_in_reset;
  logic armed;
  logic ring_armed;

  initial begin
    period_ns = 0.69;
    ring_period_ns = 10.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    clk_core = 0;
    clk_ring = 0;
  end

  always #(period_ns / 2.0) clk_core = ~clk_core;

  initial begin
    #(ring_period_ns / 3.7);
    forever #(ring_period_ns / 2.0) clk_ring = ~clk_ring;
  end

  initial begin
    core_history = '1;
    armed = 0;
    ring_armed = 0;
  end

  always @(posedge clk_core) begin
    core_history <= {core_history[14:0], rst_core_n};
    if (core_in_reset)
      armed <= 1;
  end

  assign core_in_reset = !core_history[CORE_DEPTH];
  assign core_reset_pending = !core_in_reset && core_history[CORE_DEPTH-1:0] != '1;
  assign ring_in_reset = u_ring.in_reset;

  always @(posedge clk_ring)
    if (ring_in_reset)
      ring_armed <= 1;

  // DUT
  logic         tx_req_valid [6];
  logic [63:0]  tx_req_flit [6];
  logic         tx_req_ready [6];
  logic         tx_snp_valid [6];
  logic [63:0]  tx_snp_flit [6];
  logic         tx_snp_ready [6];
  logic         tx_rsp_valid [6];
  logic [63:0]  tx_rsp_flit [6];
  logic         tx_rsp_ready [6];
  logic         tx_dat_valid [6];
  logic [319:0] tx_dat_flit [6];
  logic         tx_dat_ready [6];
  logic         rx_req_valid [6];
  logic [63:0]  rx_req_flit [6];
  logic         rx_req_ready [6];
  logic         rx_snp_valid [6];
  logic [63:0]  rx_snp_flit [6];
  logic         rx_snp_ready [6];
  logic         rx_rsp_valid [6];
  logic [63:0]  rx_rsp_flit [6];
  logic         rx_rsp_ready [6];
  logic         rx_dat_valid [6];
  logic [319:0] rx_dat_flit [6];
  logic         rx_dat_ready [6];
  logic         c2c_tx_valid [6];
  logic [511:0] c2c_tx_data [6];
  logic [15:0]  c2c_tx_ctrl [6];
  logic         c2c_rx_valid [6];
  logic [511:0] c2c_rx_data [6];
  logic [15:0]  c2c_rx_ctrl [6];
  logic         c2c_link_up [6];
  logic [7:0]   ring_in_data;
  logic         ring_in_frame;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic         scan_en;
  logic [103:0] scan_in;
  logic [103:0] scan_out;

  c2c_gateway dut (
    `C2C_LINK_PORTS(0)
    `C2C_LINK_PORTS(1)
    `C2C_LINK_PORTS(2)
    `C2C_LINK_PORTS(3)
    `C2C_LINK_PORTS(4)
    `C2C_LINK_PORTS(5)
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n)
  );

  // BENCH PIECES
  for (genvar k = 0; k < NUM_LINKS; k++) begin : g_link
    c2c_link_env #(.LINK(k)) u_env (
      .clk      (clk_core),
      .armed    (armed),
      .in_reset (core_in_reset),
      .reset_pending (core_reset_pending),
      .tx_req_valid (tx_req_valid[k]),
      .tx_req_flit (tx_req_flit[k]),
      .tx_req_ready (tx_req_ready[k]),
      .tx_snp_valid (tx_snp_valid[k]),
      .tx_snp_flit (tx_snp_flit[k]),
      .tx_snp_ready (tx_snp_ready[k]),
      .tx_rsp_valid (tx_rsp_valid[k]),
      .tx_rsp_flit (tx_rsp_flit[k]),
      .tx_rsp_ready (tx_rsp_ready[k]),
      .tx_dat_valid (tx_dat_valid[k]),
      .tx_dat_flit (tx_dat_flit[k]),
      .tx_dat_ready (tx_dat_ready[k]),
      .rx_req_valid (rx_req_valid[k]),
      .rx_req_flit (rx_req_flit[k]),
      .rx_req_ready (rx_req_ready[k]),
      .rx_snp_valid (rx_snp_valid[k]),
      .rx_snp_flit (rx_snp_flit[k]),
      .rx_snp_ready (rx_snp_ready[k]),
      .rx_rsp_valid (rx_rsp_valid[k]),
      .rx_rsp_flit (rx_rsp_flit[k]),
      .rx_rsp_ready (rx_rsp_ready[k]),
      .rx_dat_valid (rx_dat_valid[k]),
      .rx_dat_flit (rx_dat_flit[k]),
      .rx_dat_ready (rx_dat_ready[k]),
      .c2c_tx_valid (c2c_tx_valid[k]),
      .c2c_tx_data (c2c_tx_data[k]),
      .c2c_tx_ctrl (c2c_tx_ctrl[k]),
      .c2c_rx_valid (c2c_rx_valid[k]),
      .c2c_rx_data (c2c_rx_data[k]),
      .c2c_rx_ctrl (c2c_rx_ctrl[k]),
      .link_up (c2c_link_up[k])
    );
  end

  c2c_ring_host #(.RESET_DEPTH(RING_DEPTH)) u_ring (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .armed          (ring_armed),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  initial begin
    scan_en = 0;
    scan_in = '0;
  end

  // HOOKS FOR THE SHARED TESTS
  logic [5:0] enable_shadow;

  initial
    enable_shadow = 6'h3F;

  function automatic int link_node(int k);
    return 1 + k;
  endfunction

  function automatic int tx_held(int k);
    return k < 2 ? TX_HELD + PORT_SLICE_HELD : TX_HELD;
  endfunction

  task automatic set_enable(int k, bit on);
    enable_shadow[k] = on;
    u_ring.write_expect(0, 8'h01, {26'b0, enable_shadow});
  endtask

  task automatic check_counts(int k, longint malformed, longint fatal, string why);
    logic [31:0] value;
    wait_ring_after_core_reset();
    u_ring.read_value(0, 8'h10 + 4 * k, value);
    if (value != malformed)
      fail($sformatf("link %0d: MALFORMED_COUNT %0d, expected %0d (%s)", k, value, malformed, why));
    u_ring.read_value(0, 8'h11 + 4 * k, value);
    if (value != fatal)
      fail($sformatf("link %0d: FATAL_COUNT %0d, expected %0d (%s)", k, value, fatal, why));
    u_ring.read_value(0, 8'h02, value);
    if (value[k] != (fatal != 0) || value[31:6] != 0)
      fail($sformatf("link %0d: LINK_FATAL %h (%s)", k, value, why));
  endtask

  task automatic check_message_counts(int k, string why);
    logic [31:0] value;
    u_ring.read_value(0, 8'h12 + 4 * k, value);
    if (value != agents[k].tx_containers)
      fail($sformatf("link %0d: TX_MSG_COUNT %0d for %0d containers with messages (%s)", k, value,
                     agents[k].tx_containers, why));
    u_ring.read_value(0, 8'h13 + 4 * k, value);
    if (value != agents[k].rx_containers)
      fail($sformatf("link %0d: RX_MSG_COUNT %0d for %0d containers with messages (%s)", k, value,
                     agents[k].rx_containers, why));
  endtask

  `include "c2c_tests.svh"

  // RING ACCESSES
  task automatic test_ring();
    logic [31:0] value;
    logic [47:0] frame;
    int missing[$];
    logic [5:0] patterns[$];
    int status;
    bit answered;
    longint low;
    longint high;
    missing = '{8'h03, 8'h0F, 8'h28, 8'h7F};
    patterns = '{6'h15, 6'h2A};
    bring_up("ring start");
    cycles(200);

    // top registers, every counter at its reset value and one link's with a pattern
    u_ring.read_expect(0, 8'h00, 32'hC2C0_0001);
    u_ring.read_expect(0, 8'h01, 32'h0000_003F);
    u_ring.read_expect(0, 8'h02, 32'h0);
    for (int k = 0; k < NUM_LINKS; k++)
      for (int a = 0; a < 4; a++)
        u_ring.read_expect(0, 8'h10 + 4 * k + a, 32'h0);
    u_ring.write_expect(0, 8'h01, 32'h0000_0015);
    u_ring.read_expect(0, 8'h01, 32'h0000_0015);
    u_ring.write_expect(0, 8'h01, 32'h0000_003F);
    for (int k = 0; k < NUM_LINKS; k++)
      for (int a = 0; a < 4; a++)
        u_ring.write_expect(0, 8'h10 + 4 * k + a, 32'h1000_0000 | (k << 8) | a);
    for (int k = 0; k < NUM_LINKS; k++)
      for (int a = 0; a < 4; a++)
        u_ring.read_expect(0, 8'h10 + 4 * k + a, 32'h1000_0000 | (k << 8) | a);
    u_ring.write_expect(0, 8'h00, 32'h0, 8'h02);
    u_ring.write_expect(0, 8'h02, 32'hFFFF_FFFF, 8'h02);
    u_ring.read_expect(0, 8'h00, 32'hC2C0_0001);
    foreach (missing[i])
      if (i % 2 == 0)
        u_ring.read_status(0, missing[i], 8'h02);
      else
        u_ring.write_expect(0, missing[i], 32'h0BAD_0BAD, 8'h02);

    // link registers
    for (int k = 0; k < NUM_LINKS; k++) begin
      u_ring.read_expect(1 + k, 8'h00, 32'h0000_000E);
      u_ring.write_expect(1 + k, 8'h02, 32'h5C00_0000 | (k << 4) | k);
    end
    for (int k = 0; k < NUM_LINKS; k++)
      u_ring.read_expect(1 + k, 8'h02, 32'h5C00_0000 | (k << 4) | k);
    check_credit_register(focus, "ring");
    u_ring.write_expect(6, 8'h00, 32'hFFFF_FFFF, 8'h02);
    u_ring.write_expect(6, 8'h01, 32'hFFFF_FFFF, 8'h02);
    u_ring.read_status(6, 8'h03, 8'h02);
    u_ring.read_expect(6, 8'h00, 32'h0000_000E);

    // enable bits seen by their links, UP stays UP
    set_enable(2, 0);
    u_ring.read_expect(3, 8'h00, 32'h0000_0006);
    set_enable(2, 1);
    u_ring.read_expect(3, 8'h00, 32'h0000_000E);
    foreach (patterns[i]) begin
      u_ring.write_expect(0, 8'h01, {26'b0, patterns[i]});
      for (int k = 0; k < NUM_LINKS; k++)
        u_ring.read_expect(1 + k, 8'h00, patterns[i][k] ? 32'h0000_000E : 32'h0000_0006);
    end
    u_ring.write_expect(0, 8'h01, {26'b0, enable_shadow});

    // frames that pass unchanged, back to back
    begin
      logic [47:0] sent[$];
      for (int node = 7; node < 16; node++)
        sent.push_back({$urandom, 8'($urandom), 4'b0000, 4'(node)});
      for (int i = 0; i < 6; i++)
        sent.push_back({$urandom, 8'($urandom), 4'b1000, 4'($urandom)});
      foreach (sent[i])
        u_ring.send_frame({16'b0, sent[i]}, 6);
      foreach (sent[i])
        u_ring.expect_frame(sent[i], $sformatf("pass-through frame %0d", i));
    end
    u_ring.expect_silence(20, "after pass-through");

    // a pass-through frame while an access is open
    frame = {32'h0BAD_CAFE, 8'h15, 8'h09};
    fork
      u_ring.access(6, 0, 8'h02, 32'b0, status, value, answered);
      begin
        ring_cycles(9);
        u_ring.send_frame({16'b0, frame}, 6);
      end
    join
    if (!answered || status != 0 || value != (32'h5C00_0000 | (5 << 4) | 5))
      fail($sformatf("ring: access beside a pass-through frame: answered %0d status %0d data %h", answered, status, value));
    u_ring.expect_frame(frame, "pass-through beside an access");

    // A pass-through frame sent at each ring cycle around an access's response. The response waits
    // for eight idle host cycles, so it never meets the frame as it leaves the delay line.
    for (int offset = PASS_FIRST; offset <= PASS_LAST; offset++) begin
      frame = {32'hFACE_0000 | offset, 8'h2C, 8'h0B};
      fork
        u_ring.access(0, 0, 8'h00, 32'b0, status, value, answered);
        begin
          ring_cycles(offset);
          u_ring.send_frame({16'b0, frame}, 6);
        end
      join
      if (!answered || status != 0 || value != 32'hC2C0_0001)
        fail($sformatf("ring: access with a pass-through frame at ring cycle %0d: answered %0d status %0d data %h",
                       offset, answered, status, value));
      u_ring.expect_frame(frame, $sformatf("pass-through at ring cycle %0d of an access", offset));
    end

    // wrong lengths are dropped
    u_ring.send_frame({16'b0, u_ring.request_frame(0, 0, 8'h00, 32'b0)}, 5);
    u_ring.send_frame({8'h00, 8'h00, u_ring.request_frame(0, 0, 8'h00, 32'b0)}, 7);
    u_ring.send_frame({16'b0, u_ring.request_frame(1, 1, 8'h02, 32'hDEAD_0001)}, 5);
    u_ring.send_frame({16'b0, 8'h00, 8'h00, 8'h00, 8'h00, 8'h15, 8'h09}, 5);
    u_ring.send_frame({16'b0, 8'h00, 8'h00, 8'h00, 8'h00, 8'h15, 8'h89}, 7);
    u_ring.send_frame({16'b0, 40'b0, 8'h00}, 1);
    u_ring.expect_silence(80, "frames of wrong length");
    u_ring.read_expect(1, 8'h02, 32'h5C00_0000);

    // a second request while one is open is dropped
    fork
      u_ring.access(1, 0, 8'h02, 32'b0, status, value, answered);
      begin
        ring_cycles(8);
        u_ring.send_frame({16'b0, u_ring.request_frame(1, 1, 8'h02, 32'hDEAD_0002)}, 6);
      end
    join
    if (!answered || status != 0 || value != 32'h5C00_0000)
      fail($sformatf("ring: first of two requests: answered %0d status %0d data %h", answered, status, value));
    u_ring.expect_silence(80, "second request while one is open");
    u_ring.read_expect(1, 8'h02, 32'h5C00_0000);

    // counters against traffic on the same counter
    u_ring.write_expect(0, 8'h12, agents[0].tx_containers);
    traffic(800, 800, 800, 800, MASK_RANDOM);
    cycles(300);
    low = agents[0].tx_containers;
    u_ring.read_value(0, 8'h12, value);
    high = agents[0].tx_containers;
    if (value + 8 < low || value > high)
      fail($sformatf("TX_MSG_COUNT %0d read against traffic, bench saw %0d to %0d", value, low, high));
    low = agents[0].tx_containers;
    u_ring.write_expect(0, 8'h12, 32'h4000_0000);
    high = agents[0].tx_containers;
    settle(2000, "counter write against traffic");
    u_ring.read_value(0, 8'h12, value);
    if (value - 32'h4000_0000 + high < agents[0].tx_containers ||
        value - 32'h4000_0000 + low > agents[0].tx_containers + 8)
      fail($sformatf("TX_MSG_COUNT %h after a write against traffic, bench counted %0d to %0d at the write and %0d at the end",
                     value, low, high, agents[0].tx_containers));
    u_ring.write_expect(0, 8'h12, 32'hFFFF_FFF0);
    traffic(0, 0, 1000, 0, MASK_RANDOM);
    cycles(100);
    settle(2000, "counter saturation");
    u_ring.read_expect(0, 8'h12, 32'hFFFF_FFFF);
    check_no_fatal("ring");
  endtask

  // RESETS
  function automatic logic [319:0] rx_flit(int k, int c);
    case (c)
      CH_REQ: return {256'b0, rx_req_flit[k]};
      CH_SNP: return {256'b0, rx_snp_flit[k]};
      CH_RSP: return {256'b0, rx_rsp_flit[k]};
      default: return rx_dat_flit[k];
    endcase
  endfunction

  // A core reset with every receive path full and the mesh's ready low. The flit lines count
  // while valid is low, so each of the first two reset cycles is checked. The output stage
  // inside the partition drops its valid a cycle ahead of the port slice, so at the edge where
  // the port's valid falls its front entry is free and takes the back entry's flit, which the
  // slice takes next. The lines show the first waiting flit and then the fourth.
  task automatic full_rx_reset(string why);
    logic [319:0] waiting[6][4][RX_STAGES];
    bit stable;
    longint earlier[6];
    for (int k = 0; k < NUM_LINKS; k++) begin
      agents[k].mesh.set_traffic(0, 0, 0, 0);
      agents[k].mesh.set_ready(0);
      agents[k].far.set_traffic(1000, 1000, 1000, 1000, GEN_RATE);
      agents[k].far.mask_mode = MASK_RANDOM;
    end
    cycles(200);
    stable = 0;
    for (int i = 0; i < 20 && !stable; i++) begin
      for (int k = 0; k < NUM_LINKS; k++)
        earlier[k] = agents[k].far.sent_messages;
      cycles(20);
      stable = 1;
      for (int k = 0; k < NUM_LINKS; k++)
        if (agents[k].far.sent_messages != earlier[k])
          stable = 0;
    end
    if (!stable)
      fail($sformatf("far die kept sending with the mesh stopped (%s)", why));

    // flits in port order
    for (int k = 0; k < NUM_LINKS; k++)
      for (int c = 0; c < 4; c++) begin
        if (agents[k].to_mesh.expected[c].size() < RX_STAGES)
          fail($sformatf("link %0d: only %0d %s flits wait for the mesh (%s)", k,
                         agents[k].to_mesh.expected[c].size(), channel_name(c), why));
        else
          for (int i = 0; i < RX_STAGES; i++)
            waiting[k][c][i] = agents[k].to_mesh.expected[c][i].flit;
      end

    fork
      core_reset(CORE_RESET_MIN);
      begin
        @(negedge clk_core);
        while (!core_in_reset)
          @(negedge clk_core);
        for (int n = 0; n < 2; n++) begin
          int place;
          place = n == 0 ? 0 : RX_STAGES - 1;
          for (int k = 0; k < NUM_LINKS; k++)
            for (int c = 0; c < 4; c++)
              if (rx_flit(k, c) !== waiting[k][c][place])
                fail($sformatf("link %0d: chi_rx_%s_flit %h in reset cycle %0d, expected %h, waiting flit %0d (%s)",
                               k, channel_port(c), rx_flit(k, c), n + 1, waiting[k][c][place], place + 1, why));
          @(negedge clk_core);
        end
      end
    join
    wait_core_out_of_reset();
    for (int k = 0; k < NUM_LINKS; k++) begin
      agents[k].traffic_off();
      agents[k].mesh.set_ready(1000);
    end
  endtask

  // The frame's first byte in the first ring cycle after the reset. After a core reset in the
  // same window the read may also be refused with 0x01.
  task automatic access_after_ring_reset(string why, bit core_reset_too = 0);
    int status;
    logic [31:0] data;
    bit answered;
    repeat (RING_DEPTH) @(negedge clk_ring);
    if (!core_reset_too)
      u_ring.read_expect(0, 8'h00, 32'hC2C0_0001);
    else begin
      u_ring.access(0, 0, 8'h00, 32'b0, status, data, answered);
      if (!answered || (status != 8'h00 && status != 8'h01))
        fail($sformatf("read of ID after %s: answered %0d status 0x%02h", why, answered, status));
      else if (status == 8'h00 && data != 32'hC2C0_0001)
        fail($sformatf("read of ID after %s gave %h", why, data));
    end
  endtask

  task automatic test_resets();
    int status;
    logic [31:0] data;
    bit answered;

    // the core reset alone in mid-traffic
    bring_up("resets start");
    cycles(150);
    wait_ring_after_core_reset();
    u_ring.write_expect(1, 8'h02, 32'hC0DE_0001);
    u_ring.write_expect(0, 8'h01, 32'h0000_002A);
    u_ring.write_expect(0, 8'h13, 32'h0000_1234);
    traffic(1000, 1000, 1000, 1000, MASK_RANDOM);
    cycles(300);
    core_reset(CORE_RESET_MIN);
    wait_core_out_of_reset();
    cycles(2);
    for (int k = 0; k < NUM_LINKS; k++) begin
      if (agents[k].far.fsm.state != ST_FATAL)
        fail($sformatf("far die %0d not FATAL after the DUT's core reset", k));
      agents[k].traffic_off();
    end
    wait_ring_after_core_reset();
    u_ring.read_expect(1, 8'h02, 32'h0);
    u_ring.read_expect(0, 8'h01, 32'h0000_003F);
    u_ring.read_expect(0, 8'h13, 32'h0);
    u_ring.read_expect(0, 8'h02, 32'h0);
    u_ring.read_expect(6, 8'h00, 32'h0000_000D);
    u_ring.read_expect(6, 8'h01, 32'h0);
    far_reset_all(64);
    bring_up("after the core reset alone");
    traffic_runs("after the core reset alone");

    // the ring reset alone in mid-traffic, with an access in flight
    u_ring.write_expect(4, 8'h02, 32'hC0DE_0002);
    u_ring.write_expect(0, 8'h01, 32'h0000_0015);
    traffic(1000, 1000, 1000, 1000, MASK_RANDOM);
    cycles(100);
    fork
      u_ring.send_frame({16'b0, u_ring.request_frame(6, 0, 8'h02, 32'b0)}, 6);
      begin
        ring_cycles(7);
        ring_reset(RING_RESET_MIN);
        access_after_ring_reset("ring reset");
      end
    join
    u_ring.expect_silence(40, "an access in flight across the ring reset");
    cycles(200);
    check_no_fatal("ring reset in mid-traffic");
    u_ring.read_expect(4, 8'h02, 32'hC0DE_0002);
    u_ring.read_expect(0, 8'h01, 32'h0000_0015);
    u_ring.write_expect(0, 8'h01, 32'h0000_003F);
    u_ring.expect_silence(20, "after the ring reset");

    // both together at the minimum lengths
    traffic(1000, 1000, 1000, 1000, MASK_RANDOM);
    cycles(100);
    fork
      core_reset(CORE_RESET_MIN);
      ring_reset(RING_RESET_MIN);
    join
    for (int k = 0; k < NUM_LINKS; k++)
      agents[k].traffic_off();
    access_after_ring_reset("both resets", 1);
    wait_ring_after_core_reset();
    u_ring.read_expect(4, 8'h02, 32'h0);
    far_reset_all(64);
    bring_up("after both resets");
    traffic_runs("after both resets");

    // ring access right after the core reset
    core_reset(CORE_RESET_MIN);
    wait_core_out_of_reset();
    u_ring.access(0, 0, 8'h00, 32'b0, status, data, answered);
    if (!answered || (status != 8'h00 && status != 8'h01))
      fail($sformatf("access right after the core reset: answered %0d status 0x%02h", answered, status));
    if (answered && status == 8'h00 && data != 32'hC2C0_0001)
      fail($sformatf("access right after the core reset read ID %h", data));
    wait_ring_after_core_reset();
    u_ring.read_expect(0, 8'h00, 32'hC2C0_0001);
    far_reset_all(64);
    bring_up("before the full receive paths");

    // the core reset with every receive path full
    full_rx_reset("receive paths full");
    far_reset_all(64);
    bring_up("end of resets");
    traffic_runs("end of resets");
    settle(2000, "resets");
    cycles(150);
    check_full_credits("resets");
    for (int k = 0; k < NUM_LINKS; k++)
      check_message_counts(k, "resets");
  endtask

  task automatic test_handshake();
    int nodes[4];
    int addresses[4];
    logic [31:0] fixed[4];
    bit write;
    nodes = '{0, 6, 3, 0};
    addresses = '{8'h00, 8'h02, 8'h00, 8'h13};
    fixed = '{32'hC2C0_0001, 32'h0, 32'h0000_0008, 32'h0};
    for (int k = 0; k < NUM_LINKS; k++)
      agents[k].link_up = 0;
    // reads of registers whose value the reset keeps, and writes
    for (int offset = 0; offset < 22; offset++) begin
      int pick;
      pick = offset % 4;
      write = pick % 2;
      reset_during_access(nodes[pick], addresses[pick], write, offset, fixed[pick], fixed[pick], write);
    end
    // each link's node, with the reset timed to its request, which reaches each node a ring cycle later
    for (int node = 1; node <= NUM_LINKS; node++)
      for (int offset = node + 8; offset < node + 12; offset++)
        reset_during_access(node, 8'h02, 0, offset, 32'h0, 32'h0, 0);
    bring_up("after the handshake resets");
    traffic_runs("after the handshake resets");
    settle(2000, "handshake");
  endtask

  // CORE RESET SWEPT ACROSS A RING ACCESS
  // Ring edges are numbered as the ring host counts them: a byte sampled at edge n is in ring
  // cycle n, and a reset's start or end holds the number of edges before it.
  localparam int PLACE_CLEAR = 0;             // ended more than the window before the last byte
  localparam int PLACE_JUST_BEFORE = 1;       // ended before the first byte, within the window
  localparam int PLACE_OVERLAP = 2;           // in effect between the first and last byte
  localparam int PLACE_AFTER_REQUEST = 3;     // started after the last byte, before the response
  localparam int PLACE_AFTER_RESPONSE = 4;

  longint request_first_edge;
  longint request_last_edge;
  longint response_edge;
  longint reset_start_count;
  longint reset_end_count;
  int request_bytes;
  bit response_open;

  initial begin
    request_bytes = 0;
    response_open = 0;
  end

  always @(posedge clk_ring) begin
    if (ring_in_frame === 1'b1) begin
      if (request_bytes == 0)
        request_first_edge <= u_ring.ring_cycle + 1;
      if (request_bytes == 5)
        request_last_edge <= u_ring.ring_cycle + 1;
      request_bytes <= request_bytes + 1;
    end else
      request_bytes <= 0;
    if (ring_out_frame === 1'b1 && !response_open)
      response_edge <= u_ring.ring_cycle + 1;
    response_open <= ring_out_frame === 1'b1;
  end

  always @(posedge core_in_reset)
    reset_start_count = u_ring.ring_cycle;

  always @(negedge core_in_reset)
    reset_end_count = u_ring.ring_cycle;

  function automatic string place_name(int place);
    case (place)
      PLACE_CLEAR: return "clear before";
      PLACE_JUST_BEFORE: return "just before";
      PLACE_OVERLAP: return "overlapping";
      PLACE_AFTER_REQUEST: return "after the request";
      default: return "after the response";
    endcase
  endfunction

  // Read or write one register with rst_core_n driven low offset_ns after the first byte is
  // driven on ring_in. SCRATCH is used at the link nodes and LINK_ENABLE at node 0.
  task automatic reset_across_access(int node, bit write, real offset_ns, int index, output int place,
                                     output bit refused, output longint since_end);
    int address;
    logic [31:0] reset_value;
    logic [31:0] known;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] after;
    logic [31:0] want;
    int status;
    bit answered;
    int lead;
    real delay_ns;
    string kind;
    string what;
    address = node == 0 ? 8'h01 : 8'h02;
    reset_value = node == 0 ? 32'h0000_003F : 32'h0;
    case (node)
      0: known = 32'h0000_002A;
      3: known = 32'h5C3A_0F03;
      default: known = 32'hEE80_8B0B;
    endcase
    if (node == 0)
      value = index % 2 ? 32'h0000_0015 : 32'h0000_002A;
    else
      value = 32'h7E4B_6541 + (index << 12);
    if (write)
      kind = "write";
    else
      kind = "read";
    what = $sformatf("node %0d %s with rst_core_n low %0.1f ns after the first byte", node, kind, offset_ns);

    wait_ring_after_core_reset();
    if (!write)
      u_ring.write_expect(node, address, known);

    // the access starts lead ring cycles after an anchor edge, so the reset may come first
    lead = offset_ns < 0.0 ? int'($ceil(-offset_ns / ring_period_ns)) : 0;
    delay_ns = (lead + 1) * ring_period_ns + offset_ns;
    ring_cycles(1);
    fork
      begin
        ring_cycles(lead);
        u_ring.access(node, write, address, write ? value : 32'b0, status, data, answered);
      end
      begin
        #(delay_ns);
        core_reset(CORE_RESET_MIN);
      end
    join
    wait_core_out_of_reset();

    since_end = request_last_edge - reset_end_count;
    if (reset_end_count < request_first_edge)
      place = since_end > RESET_RING_WINDOW ? PLACE_CLEAR : PLACE_JUST_BEFORE;
    else if (reset_start_count < request_last_edge)
      place = PLACE_OVERLAP;
    else if (reset_start_count < response_edge)
      place = PLACE_AFTER_REQUEST;
    else
      place = PLACE_AFTER_RESPONSE;
    refused = answered && status == 8'h01;
    if (trace)
      $display("trace reset sweep: %s: %s, reset edges %0d to %0d, request %0d to %0d, response %0d, status %0d",
               what, place_name(place), reset_start_count, reset_end_count, request_first_edge,
               request_last_edge, response_edge, status);

    // status and read data
    if (!answered) begin
      fail($sformatf("reset sweep: no response to the %s", what));
      return;
    end
    if (status != 8'h00 && status != 8'h01)
      fail($sformatf("reset sweep: status 0x%02h for the %s", status, what));
    else if (refused && (place == PLACE_CLEAR || place == PLACE_AFTER_RESPONSE))
      fail($sformatf("reset sweep: status 0x01 for the %s, reset %s (%0d ring cycles from its end to the last byte)",
                     what, place_name(place), since_end));
    else if (!refused && place == PLACE_OVERLAP)
      fail($sformatf("reset sweep: status 0x00 with data %h for the %s, reset overlapping the request", data,
                     what));
    else if (!refused && !write) begin
      want = place <= PLACE_JUST_BEFORE ? reset_value : known;
      if (data !== want)
        fail($sformatf("reset sweep: read gave %h for the %s, reset %s, expected %h", data, what,
                       place_name(place), want));
    end

    // The reset clears a write performed before it, so only a write performed after the
    // reset's effect may still stand.
    if (write) begin
      wait_ring_after_core_reset();
      u_ring.read_value(node, address, after);
      want = place <= PLACE_JUST_BEFORE && !refused ? value : reset_value;
      if (after !== want)
        fail($sformatf("reset sweep: register holds %h after the %s answered 0x%02h, reset %s, expected %h",
                       after, what, status, place_name(place), want));
    end
  endtask

  task automatic test_resetsweep();
    int nodes[3];
    real offsets[$];
    real step_ns;
    int count[3][5];
    longint last_refused[3];
    longint first_done[3];
    int index;
    nodes = '{0, 3, 6};
    if ($value$plusargs("sweep_step_ns=%f", step_ns))
      for (real offset = -460.0; offset <= 360.0; offset += step_ns)
        offsets.push_back(offset);
    else
      offsets = '{-280.0, -190.0, -120.0, -60.0, -25.0, 5.0, 32.0, 45.0, 60.0, 90.0, 390.0};
    for (int n = 0; n < 3; n++) begin
      last_refused[n] = -1;
      first_done[n] = -1;
      for (int p = 0; p < 5; p++)
        count[n][p] = 0;
    end
    for (int k = 0; k < NUM_LINKS; k++)
      agents[k].link_up = 0;

    index = 0;
    foreach (offsets[i])
      for (int n = 0; n < 3; n++) begin
        int place;
        bit refused;
        longint since_end;
        reset_across_access(nodes[n], (i + n) % 2, offsets[i], index, place, refused, since_end);
        index++;
        count[n][place]++;
        if (place <= PLACE_JUST_BEFORE && refused && since_end > last_refused[n])
          last_refused[n] = since_end;
        if (place <= PLACE_JUST_BEFORE && !refused && (first_done[n] < 0 || since_end < first_done[n]))
          first_done[n] = since_end;
      end

    // ring cycles from the reset's end to the request's last byte on ring_in
    for (int n = 0; n < 3; n++) begin
      $display("reset sweep node %0d: %0d clear before, %0d just before, %0d overlapping, %0d after the request, %0d after the response",
               nodes[n], count[n][PLACE_CLEAR], count[n][PLACE_JUST_BEFORE], count[n][PLACE_OVERLAP],
               count[n][PLACE_AFTER_REQUEST], count[n][PLACE_AFTER_RESPONSE]);
      if (last_refused[n] < 0)
        $display("reset sweep node %0d: no status 0x01 with the reset ended before the first byte, 0x00 from %0d ring cycles before the last byte",
                 nodes[n], first_done[n]);
      else
        $display("reset sweep node %0d: status 0x01 with the reset ending up to %0d ring cycles before the last byte, 0x00 from %0d",
                 nodes[n], last_refused[n], first_done[n]);
      if (count[n][PLACE_CLEAR] == 0 || count[n][PLACE_OVERLAP] == 0 || count[n][PLACE_AFTER_RESPONSE] == 0)
        fail($sformatf("reset sweep node %0d: the offsets missed a part of the window", nodes[n]));
    end

    wait_ring_after_core_reset();
    u_ring.write_expect(0, 8'h01, {26'b0, enable_shadow});
    far_reset_all(64);
    bring_up("after the reset sweep");
    traffic_runs("after the reset sweep");
    settle(2000, "reset sweep");
  endtask

  // MAIN
  string test_name;
  string test_list[$];
  int seed;
  real watchdog_ns;

  function automatic void split_names(string text, ref string names[$]);
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  initial begin
    test_name = "workload";
    seed = 1;
    watchdog_ns = 150000.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    void'($urandom(seed));
    focus = seed % NUM_LINKS;
    rst_core_n = 0;
    rst_ring_n = 0;
    self_test();
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog after %.0f ns in test %s", watchdog_ns, test_name));
        finish_run();
      end
    join_none
    repeat (CORE_RESET_MIN + 8) @(negedge clk_core);
    repeat (RING_RESET_MIN) @(negedge clk_ring);
    rst_ring_n = 1;
    @(negedge clk_core);
    rst_core_n = 1;
    wait_core_out_of_reset();
    repeat (RING_DEPTH + 2) @(negedge clk_ring);
    // a run may hold several tests, separated by commas, in that order
    split_names(test_name, test_list);
    foreach (test_list[i])
      case (test_list[i])
        "workload": test_workload(agents[0].far.delay == 2 ? "throughput_gbps" : "throughput_l4_gbps");
        "latency": test_latency();
        "partial": test_partial();
        "credits": test_credits();
        "backpressure": test_backpressure();
        "linkloss": test_linkloss();
        "dieresets": test_dieresets();
        "malformed": test_malformed();
        "ring": test_ring();
        "resets": test_resets();
        "handshake": test_handshake();
        "resetsweep": test_resetsweep();
        default: fail($sformatf("unknown test %s", test_list[i]));
      endcase
    u_ring.expect_silence(5, "end of test");
    finish_run();
  end

  task automatic finish_run();
    $display("cycles %0d, errors %0d", g_link[0].u_env.cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

endmodule
