`timescale 1ns/1ps

module c2c_link_tb;
  import c2c_reference::*;
  import c2c_far_die::*;
  import c2c_mesh::*;

  localparam int NUM_LINKS = 1;
  localparam int CORE_DEPTH = 1;          // reset stage inside the partition
  localparam int RING_DEPTH = 1;
  localparam int CORE_RESET_MIN = 64;
  localparam int RING_RESET_MIN = 8;
  localparam int HEADER_LATENCY_MAX = 4;
  localparam int DATA_LATENCY_MAX = 5;
  localparam int TX_HELD = 16;                // TX queue entries of a channel
  localparam int RX_STAGES = 2;               // RX output stage entries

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
  logic         chi_tx_req_valid;
  logic [63:0]  chi_tx_req_flit;
  logic         chi_tx_req_ready;
  logic         chi_tx_snp_valid;
  logic [63:0]  chi_tx_snp_flit;
  logic         chi_tx_snp_ready;
  logic         chi_tx_rsp_valid;
  logic [63:0]  chi_tx_rsp_flit;
  logic         chi_tx_rsp_ready;
  logic         chi_tx_dat_valid;
  logic [319:0] chi_tx_dat_flit;
  logic         chi_tx_dat_ready;
  logic         chi_rx_req_valid;
  logic [63:0]  chi_rx_req_flit;
  logic         chi_rx_req_ready;
  logic         chi_rx_snp_valid;
  logic [63:0]  chi_rx_snp_flit;
  logic         chi_rx_snp_ready;
  logic         chi_rx_rsp_valid;
  logic [63:0]  chi_rx_rsp_flit;
  logic         chi_rx_rsp_ready;
  logic         chi_rx_dat_valid;
  logic [319:0] chi_rx_dat_flit;
  logic         chi_rx_dat_ready;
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
  logic [7:0]   ring_in_data;
  logic         ring_in_frame;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  c2c_link dut (
    .clk_core         (clk_core),
    .clk_ring         (clk_ring),
    .rst_core_n       (rst_core_n),
    .rst_ring_n       (rst_ring_n),
    .chi_tx_req_valid (chi_tx_req_valid),
    .chi_tx_req_flit  (chi_tx_req_flit),
    .chi_tx_req_ready (chi_tx_req_ready),
    .chi_tx_snp_valid (chi_tx_snp_valid),
    .chi_tx_snp_flit  (chi_tx_snp_flit),
    .chi_tx_snp_ready (chi_tx_snp_ready),
    .chi_tx_rsp_valid (chi_tx_rsp_valid),
    .chi_tx_rsp_flit  (chi_tx_rsp_flit),
    .chi_tx_rsp_ready (chi_tx_rsp_ready),
    .chi_tx_dat_valid (chi_tx_dat_valid),
    .chi_tx_dat_flit  (chi_tx_dat_flit),
    .chi_tx_dat_ready (chi_tx_dat_ready),
    .chi_rx_req_valid (chi_rx_req_valid),
    .chi_rx_req_flit  (chi_rx_req_flit),
    .chi_rx_req_ready (chi_rx_req_ready),
    .chi_rx_snp_valid (chi_rx_snp_valid),
    .chi_rx_snp_flit  (chi_rx_snp_flit),
    .chi_rx_snp_ready (chi_rx_snp_ready),
    .chi_rx_rsp_valid (chi_rx_rsp_valid),
    .chi_rx_rsp_flit  (chi_rx_rsp_flit),
    .chi_rx_rsp_ready (chi_rx_rsp_ready),
    .chi_rx_dat_valid (chi_rx_dat_valid),
    .chi_rx_dat_flit  (chi_rx_dat_flit),
    .chi_rx_dat_ready (chi_rx_dat_ready),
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
    .ring_in_data     (ring_in_data),
    .ring_in_frame    (ring_in_frame),
    .ring_out_data    (ring_out_data),
    .ring_out_frame   (ring_out_frame),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // BENCH PIECES
  c2c_link_env #(.LINK(0)) u_env (
    .clk          (clk_core),
    .armed        (armed),
    .in_reset     (core_in_reset),
    .reset_pending (core_reset_pending),
    .tx_req_valid (chi_tx_req_valid),
    .tx_req_flit  (chi_tx_req_flit),
    .tx_req_ready (chi_tx_req_ready),
    .tx_snp_valid (chi_tx_snp_valid),
    .tx_snp_flit  (chi_tx_snp_flit),
    .tx_snp_ready (chi_tx_snp_ready),
    .tx_rsp_valid (chi_tx_rsp_valid),
    .tx_rsp_flit  (chi_tx_rsp_flit),
    .tx_rsp_ready (chi_tx_rsp_ready),
    .tx_dat_valid (chi_tx_dat_valid),
    .tx_dat_flit  (chi_tx_dat_flit),
    .tx_dat_ready (chi_tx_dat_ready),
    .rx_req_valid (chi_rx_req_valid),
    .rx_req_flit  (chi_rx_req_flit),
    .rx_req_ready (chi_rx_req_ready),
    .rx_snp_valid (chi_rx_snp_valid),
    .rx_snp_flit  (chi_rx_snp_flit),
    .rx_snp_ready (chi_rx_snp_ready),
    .rx_rsp_valid (chi_rx_rsp_valid),
    .rx_rsp_flit  (chi_rx_rsp_flit),
    .rx_rsp_ready (chi_rx_rsp_ready),
    .rx_dat_valid (chi_rx_dat_valid),
    .rx_dat_flit  (chi_rx_dat_flit),
    .rx_dat_ready (chi_rx_dat_ready),
    .c2c_tx_valid (c2c_tx_valid),
    .c2c_tx_data  (c2c_tx_data),
    .c2c_tx_ctrl  (c2c_tx_ctrl),
    .c2c_rx_valid (c2c_rx_valid),
    .c2c_rx_data  (c2c_rx_data),
    .c2c_rx_ctrl  (c2c_rx_ctrl),
    .link_up      (ctl_link_up)
  );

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
    ctl_enable = 1;
    scan_en = 0;
    scan_in = '0;
  end

  // EVENT PULSES
  longint evt_tx_count;
  longint evt_rx_count;
  longint evt_malformed_count;
  longint evt_fatal_count;

  initial begin
    evt_tx_count = 0;
    evt_rx_count = 0;
    evt_malformed_count = 0;
    evt_fatal_count = 0;
  end

  always @(posedge clk_core) begin
    if (armed && !core_in_reset) begin
      if ($isunknown({evt_tx_msg, evt_rx_msg, evt_malformed, evt_fatal}))
        fail($sformatf("evt outputs unknown: %b", {evt_tx_msg, evt_rx_msg, evt_malformed, evt_fatal}));
      evt_tx_count <= evt_tx_count + (evt_tx_msg === 1'b1);
      evt_rx_count <= evt_rx_count + (evt_rx_msg === 1'b1);
      evt_malformed_count <= evt_malformed_count + (evt_malformed === 1'b1);
      evt_fatal_count <= evt_fatal_count + (evt_fatal === 1'b1);
    end
    if (trace && rst_core_n !== core_history[0])
      $display("trace %0d rst_core_n sampled %b", u_env.cycle, rst_core_n);
    if (core_in_reset) begin
      if (armed && {evt_tx_msg, evt_rx_msg, evt_malformed, evt_fatal} !== 4'b0)
        fail($sformatf("evt outputs %b in reset", {evt_tx_msg, evt_rx_msg, evt_malformed, evt_fatal}));
      evt_tx_count <= 0;
      evt_rx_count <= 0;
      evt_malformed_count <= 0;
      evt_fatal_count <= 0;
    end
  end

  // HOOKS FOR THE SHARED TESTS
  function automatic int link_node(int k);
    return 0;
  endfunction

  function automatic int tx_held(int k);
    return TX_HELD;
  endfunction

  task automatic set_enable(int k, bit on);
    @(negedge clk_core);
    ctl_enable = on;
  endtask

  task automatic check_counts(int k, longint malformed, longint fatal, string why);
    cycles(4);
    if (evt_malformed_count != malformed)
      fail($sformatf("evt_malformed pulsed %0d times, expected %0d (%s)", evt_malformed_count, malformed, why));
    if (evt_fatal_count != fatal)
      fail($sformatf("evt_fatal pulsed %0d times, expected %0d (%s)", evt_fatal_count, fatal, why));
  endtask

  task automatic check_message_counts(int k, string why);
    cycles(4);
    if (evt_tx_count != agents[0].tx_containers)
      fail($sformatf("evt_tx_msg pulsed %0d times for %0d containers with messages (%s)", evt_tx_count,
                     agents[0].tx_containers, why));
    if (evt_rx_count != agents[0].rx_containers)
      fail($sformatf("evt_rx_msg pulsed %0d times for %0d containers with messages (%s)", evt_rx_count,
                     agents[0].rx_containers, why));
  endtask

  `include "c2c_tests.svh"

  // RING ACCESSES
  task automatic test_ring();
    logic [31:0] value;
    logic [47:0] frame;
    int missing[$];
    missing = '{8'h03, 8'h04, 8'h10, 8'h40, 8'h7F};
    bring_up("ring start");
    cycles(200);
    wait_ring_after_core_reset();
    u_ring.read_expect(0, 8'h00, 32'h0000_000E);
    check_credit_register(0, "ring");
    u_ring.read_expect(0, 8'h02, 32'h0);
    u_ring.write_expect(0, 8'h02, 32'h1234_5678);
    u_ring.read_expect(0, 8'h02, 32'h1234_5678);
    u_ring.write_expect(0, 8'h02, 32'hA5A5_5A5A);
    u_ring.read_expect(0, 8'h02, 32'hA5A5_5A5A);

    // read-only and missing registers
    u_ring.write_expect(0, 8'h00, 32'hFFFF_FFFF, 8'h02);
    u_ring.write_expect(0, 8'h01, 32'hFFFF_FFFF, 8'h02);
    u_ring.read_expect(0, 8'h00, 32'h0000_000E);
    check_credit_register(0, "ring");
    foreach (missing[i]) begin
      u_ring.read_status(0, missing[i], 8'h02);
      u_ring.write_expect(0, missing[i], 32'h0BAD_0BAD, 8'h02);
    end
    u_ring.read_expect(0, 8'h02, 32'hA5A5_5A5A);

    // ctl_enable in LINK_STATUS, UP stays UP
    set_enable(0, 0);
    cycles(10);
    u_ring.read_expect(0, 8'h00, 32'h0000_0006);
    set_enable(0, 1);
    cycles(10);
    u_ring.read_expect(0, 8'h00, 32'h0000_000E);

    // frames for later nodes and responses pass with the hop count one less
    for (int hop = 1; hop < 16; hop++) begin
      frame = {$urandom, 8'($urandom), 4'b0000, 4'(hop)};
      u_ring.send_frame({16'b0, frame}, 6);
      u_ring.expect_frame({frame[47:8], 4'b0000, 4'(hop - 1)}, $sformatf("request with hop count %0d", hop));
    end
    for (int i = 0; i < 4; i++) begin
      frame = {$urandom, 8'($urandom), 4'b1000, 4'($urandom)};
      u_ring.send_frame({16'b0, frame}, 6);
      u_ring.expect_frame(frame, "response");
    end
    u_ring.expect_silence(40, "after pass-through");

    // accesses against traffic
    traffic(800, 800, 800, 800, MASK_RANDOM);
    for (int i = 0; i < 4; i++) begin
      u_ring.read_value(0, 8'h01, value);
      if (value[7:0] > agents[0].far.credit_max[0] || value[15:8] > agents[0].far.credit_max[1] ||
          value[23:16] > agents[0].far.credit_max[2] || value[31:24] > 128)
        fail($sformatf("TX_CREDITS %h above the maxima during traffic", value));
      u_ring.read_expect(0, 8'h00, 32'h0000_000E);
      u_ring.write_expect(0, 8'h02, 32'h0F0F_0000 + i);
      u_ring.read_expect(0, 8'h02, 32'h0F0F_0000 + i);
    end
    settle(2000, "ring");
    check_no_fatal("ring");
    check_message_counts(0, "ring");
  endtask

  // RESETS
  // Read SCRATCH with the frame's first byte in the first ring cycle after the reset. After a
  // core reset in the same window the read may also be refused with 0x01.
  task automatic access_after_ring_reset(logic [31:0] scratch, bit core_reset_too = 0);
    int status;
    logic [31:0] data;
    bit answered;
    repeat (RING_DEPTH) @(negedge clk_ring);
    if (!core_reset_too)
      u_ring.read_expect(0, 8'h02, scratch);
    else begin
      u_ring.access(0, 0, 8'h02, 32'b0, status, data, answered);
      if (!answered || (status != 8'h00 && status != 8'h01))
        fail($sformatf("read after both resets: answered %0d status 0x%02h", answered, status));
      else if (status == 8'h00 && data !== scratch)
        fail($sformatf("read after both resets gave SCRATCH %h, expected %h", data, scratch));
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
    u_ring.write_expect(0, 8'h02, 32'hC0DE_0001);
    traffic(1000, 1000, 1000, 1000, MASK_RANDOM);
    cycles(300);
    core_reset(CORE_RESET_MIN);
    wait_core_out_of_reset();
    cycles(2);
    for (int k = 0; k < NUM_LINKS; k++) begin
      if (agents[k].far.fsm.state != ST_FATAL)
        fail("far die not FATAL after the DUT's core reset");
      agents[k].traffic_off();
    end
    wait_ring_after_core_reset();
    u_ring.read_expect(0, 8'h02, 32'h0);
    u_ring.read_expect(0, 8'h00, 32'h0000_000D);
    u_ring.read_expect(0, 8'h01, 32'h0);
    far_reset_all(64);
    bring_up("after the core reset alone");
    traffic_runs("after the core reset alone");

    // the ring reset alone in mid-traffic, with an access in flight
    u_ring.write_expect(0, 8'h02, 32'hC0DE_0002);
    traffic(1000, 1000, 1000, 1000, MASK_RANDOM);
    cycles(100);
    fork
      u_ring.send_frame({16'b0, u_ring.request_frame(0, 0, 8'h02, 32'b0)}, 6);
      begin
        ring_cycles(7);
        ring_reset(RING_RESET_MIN);
        access_after_ring_reset(32'hC0DE_0002);
      end
    join
    u_ring.expect_silence(40, "an access in flight across the ring reset");
    cycles(200);
    check_no_fatal("ring reset in mid-traffic");
    u_ring.read_expect(0, 8'h02, 32'hC0DE_0002);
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
    access_after_ring_reset(32'h0, 1);
    far_reset_all(64);
    bring_up("after both resets");
    traffic_runs("after both resets");

    // ring access right after the core reset
    core_reset(CORE_RESET_MIN);
    wait_core_out_of_reset();
    u_ring.access(0, 0, 8'h00, 32'b0, status, data, answered);
    if (!answered || (status != 8'h00 && status != 8'h01))
      fail($sformatf("access right after the core reset: answered %0d status 0x%02h", answered, status));
    wait_ring_after_core_reset();
    u_ring.read_expect(0, 8'h02, 32'h0);
    far_reset_all(64);
    bring_up("end of resets");
    traffic_runs("end of resets");
    settle(2000, "resets");
    cycles(150);
    check_full_credits("resets");
  endtask

  task automatic test_handshake();
    for (int k = 0; k < NUM_LINKS; k++)
      agents[k].link_up = 0;
    wait_ring_after_core_reset();
    for (int offset = 0; offset < 26; offset++) begin
      u_ring.write_expect(0, 8'h02, 32'h600D_0000 + offset);
      reset_during_access(0, 8'h02, offset % 2, offset, 32'h600D_0000 + offset, 32'h0, 1);
    end
    bring_up("after the handshake resets");
    traffic_runs("after the handshake resets");
    settle(2000, "handshake");
  endtask

  // MAIN
  string test_name;
  int seed;
  real watchdog_ns;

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
    case (test_name)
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
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    u_ring.expect_silence(5, "end of test");
    finish_run();
  end

  task automatic finish_run();
    $display("cycles %0d, errors %0d", u_env.cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

endmodule
