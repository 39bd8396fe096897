`timescale 1ns/1ps

`define XCHECK_LINK_PORTS(k) \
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

// LOOPED-BACK LINK WITH KNOWN STIMULUS
module c2c_xcheck_side (
  input  wire         clk,
  input  wire         check,
  output reg          tx_req_valid,
  output reg  [63:0]  tx_req_flit,
  input  wire         tx_req_ready,
  output reg          tx_snp_valid,
  output reg  [63:0]  tx_snp_flit,
  input  wire         tx_snp_ready,
  output reg          tx_rsp_valid,
  output reg  [63:0]  tx_rsp_flit,
  input  wire         tx_rsp_ready,
  output reg          tx_dat_valid,
  output reg  [319:0] tx_dat_flit,
  input  wire         tx_dat_ready,
  input  wire         rx_req_valid,
  input  wire [63:0]  rx_req_flit,
  output wire         rx_req_ready,
  input  wire         rx_snp_valid,
  input  wire [63:0]  rx_snp_flit,
  output wire         rx_snp_ready,
  input  wire         rx_rsp_valid,
  input  wire [63:0]  rx_rsp_flit,
  output wire         rx_rsp_ready,
  input  wire         rx_dat_valid,
  input  wire [319:0] rx_dat_flit,
  output wire         rx_dat_ready,
  input  wire         c2c_tx_valid,
  input  wire [511:0] c2c_tx_data,
  input  wire [15:0]  c2c_tx_ctrl,
  output reg          c2c_rx_valid,
  output reg  [511:0] c2c_rx_data,
  output reg  [15:0]  c2c_rx_ctrl,
  output wire         link_up,
  input  wire         traffic,
  output reg  [31:0]  unknown_count,
  output reg  [31:0]  delivered
);
  reg          loop_valid;
  reg [511:0]  loop_data;
  reg [15:0]   loop_ctrl;
  reg [7:0]    count;

  initial begin
    tx_req_valid = 0;
    tx_snp_valid = 0;
    tx_rsp_valid = 0;
    tx_dat_valid = 0;
    tx_req_flit = 64'h0;
    tx_snp_flit = 64'h0;
    tx_rsp_flit = 64'h0;
    tx_dat_flit = 320'h0;
    c2c_rx_valid = 0;
    c2c_rx_data = 512'h0;
    c2c_rx_ctrl = 16'h0;
    loop_valid = 0;
    loop_data = 512'h0;
    loop_ctrl = 16'h0;
    count = 8'h0;
    unknown_count = 0;
    delivered = 0;
  end

  // the looped-back link must carry the flits, or the check saw nothing
  always @(posedge clk)
    if (check && rx_req_valid === 1'b1 && rx_dat_valid === 1'b1)
      delivered <= delivered + 1;

  assign rx_req_ready = 1'b1;
  assign rx_snp_ready = 1'b1;
  assign rx_rsp_ready = 1'b1;
  assign rx_dat_ready = 1'b1;
  assign link_up = 1'b1;

  // two cycles of link, unknown values cut off before the reset has acted
  always @(posedge clk) begin
    loop_valid <= check ? c2c_tx_valid : 1'b0;
    loop_data <= check ? c2c_tx_data : 512'h0;
    loop_ctrl <= check ? c2c_tx_ctrl : 16'h0;
    c2c_rx_valid <= loop_valid;
    c2c_rx_data <= loop_data;
    c2c_rx_ctrl <= loop_ctrl;
  end

  // Flits with masks of every kind. A flit line is unknown while its valid is low, so an
  // unknown that reaches a control output through a stage that takes data without valid shows.
  always @(posedge clk) begin
    if (traffic) begin
      count <= count + 8'd1;
      if (!tx_req_valid || tx_req_ready === 1'b1) begin
        tx_req_valid <= count[0];
        tx_req_flit <= count[0] ? {8{count}} : 64'bx;
      end
      if (!tx_snp_valid || tx_snp_ready === 1'b1) begin
        tx_snp_valid <= count[1];
        tx_snp_flit <= count[1] ? {8{count ^ 8'h5A}} : 64'bx;
      end
      if (!tx_rsp_valid || tx_rsp_ready === 1'b1) begin
        tx_rsp_valid <= 1'b1;
        tx_rsp_flit <= {8{count ^ 8'hA5}};
      end
      if (!tx_dat_valid || tx_dat_ready === 1'b1) begin
        tx_dat_valid <= count[2] | count[0];
        tx_dat_flit <= (count[2] | count[0]) ? {{32{count}}, 56'h0, count * 8'd29} : 320'bx;
      end
    end
  end

  // control outputs after the reset has acted
  always @(posedge clk)
    if (check && ($isunknown({tx_req_ready, tx_snp_ready, tx_rsp_ready, tx_dat_ready}) ||
                  $isunknown({rx_req_valid, rx_snp_valid, rx_rsp_valid, rx_dat_valid}) ||
                  $isunknown({c2c_tx_valid, c2c_tx_ctrl}))) begin
      unknown_count <= unknown_count + 1;
      if (unknown_count < 5)
        $display("XCHECK unknown at %0t in %m: ready %b valid %b tx_valid %b ctrl %b", $time,
                 {tx_req_ready, tx_snp_ready, tx_rsp_ready, tx_dat_ready},
                 {rx_req_valid, rx_snp_valid, rx_rsp_valid, rx_dat_valid}, c2c_tx_valid, c2c_tx_ctrl);
    end
endmodule

// FOUR-STATE RESET CHECK OF THE PARTITION
module c2c_link_xcheck_tb;
  localparam RESET_DEPTH = 2;
  wire         tx_req_valid [1];
  wire [63:0] tx_req_flit [1];
  wire         tx_req_ready [1];
  wire         tx_snp_valid [1];
  wire [63:0] tx_snp_flit [1];
  wire         tx_snp_ready [1];
  wire         tx_rsp_valid [1];
  wire [63:0] tx_rsp_flit [1];
  wire         tx_rsp_ready [1];
  wire         tx_dat_valid [1];
  wire [319:0] tx_dat_flit [1];
  wire         tx_dat_ready [1];
  wire         rx_req_valid [1];
  wire [63:0] rx_req_flit [1];
  wire         rx_req_ready [1];
  wire         rx_snp_valid [1];
  wire [63:0] rx_snp_flit [1];
  wire         rx_snp_ready [1];
  wire         rx_rsp_valid [1];
  wire [63:0] rx_rsp_flit [1];
  wire         rx_rsp_ready [1];
  wire         rx_dat_valid [1];
  wire [319:0] rx_dat_flit [1];
  wire         rx_dat_ready [1];
  wire         c2c_tx_valid [1];
  wire [511:0] c2c_tx_data [1];
  wire [15:0]  c2c_tx_ctrl [1];
  wire         c2c_rx_valid [1];
  wire [511:0] c2c_rx_data [1];
  wire [15:0]  c2c_rx_ctrl [1];
  wire         c2c_link_up [1];
  wire ctl_enable = 1'b1;
  wire evt_tx_msg;
  wire evt_rx_msg;
  wire evt_malformed;
  wire evt_fatal;
  wire [31:0] unknown_link;
  wire [31:0] delivered_link;
  reg [31:0] unknown_evt;
  wire [15:0] scan_out;

  reg clk_core;
  reg clk_ring;
  reg rst_core_n;
  reg rst_ring_n;
  reg check;
  reg ring_check;
  reg traffic;
  reg [7:0] ring_in_data;
  reg ring_in_frame;
  wire [7:0] ring_out_data;
  wire ring_out_frame;
  reg [31:0] ring_unknown;
  integer i;

  initial begin
    clk_core = 0;
    forever #0.345 clk_core = ~clk_core;
  end

  initial begin
    clk_ring = 0;
    #2.7;
    forever #5 clk_ring = ~clk_ring;
  end

  always @(posedge clk_ring)
    if (ring_check && $isunknown(ring_out_frame)) begin
      ring_unknown <= ring_unknown + 1;
      if (ring_unknown < 5)
        $display("XCHECK unknown ring_out_frame at %0t", $time);
    end

  task send_byte(input [7:0] value, input frame);
    begin
      @(posedge clk_ring);
      ring_in_data <= value;
      ring_in_frame <= frame;
    end
  endtask

  initial begin
    rst_core_n = 0;
    rst_ring_n = 0;
    check = 0;
    ring_check = 0;
    traffic = 0;
    ring_in_data = 8'h0;
    ring_in_frame = 0;
    ring_unknown = 0;
    repeat (70) @(negedge clk_core);
    rst_core_n = 1;
    rst_ring_n = 1;
    repeat (RESET_DEPTH) @(negedge clk_core);
    check = 1;
    repeat (RESET_DEPTH + 1) @(negedge clk_ring);
    ring_check = 1;
    repeat (150) @(negedge clk_core);
    traffic = 1;
    // one register read on the ring
    send_byte(8'h00, 1'b1);
    send_byte(8'h00, 1'b1);
    for (i = 0; i < 4; i = i + 1)
      send_byte(8'h00, 1'b1);
    send_byte(8'h00, 1'b0);
    repeat (1200) @(negedge clk_core);
    traffic = 0;
    repeat (300) @(negedge clk_core);
    if ((unknown_link + unknown_evt) != 0 || ring_unknown != 0) begin
      $error("XCHECK FAIL: %0d core cycles and %0d ring cycles with unknown control outputs", (unknown_link + unknown_evt), ring_unknown);
    end else begin
      $display("XCHECK flits delivered on the least busy link: %0d", delivered_link);
      $display("XCHECK PASS");
    end
    $finish;
  end

  initial
    unknown_evt = 0;

  always @(posedge clk_core)
    if (check && $isunknown({evt_tx_msg, evt_rx_msg, evt_malformed, evt_fatal})) begin
      unknown_evt <= unknown_evt + 1;
      if (unknown_evt < 5)
        $display("XCHECK unknown evt outputs at %0t", $time);
    end

  c2c_link dut (
    .clk_core         (clk_core),
    .clk_ring         (clk_ring),
    .rst_core_n       (rst_core_n),
    .rst_ring_n       (rst_ring_n),
    .chi_tx_req_valid (tx_req_valid[0]),
    .chi_tx_req_flit  (tx_req_flit[0]),
    .chi_tx_req_ready (tx_req_ready[0]),
    .chi_tx_snp_valid (tx_snp_valid[0]),
    .chi_tx_snp_flit  (tx_snp_flit[0]),
    .chi_tx_snp_ready (tx_snp_ready[0]),
    .chi_tx_rsp_valid (tx_rsp_valid[0]),
    .chi_tx_rsp_flit  (tx_rsp_flit[0]),
    .chi_tx_rsp_ready (tx_rsp_ready[0]),
    .chi_tx_dat_valid (tx_dat_valid[0]),
    .chi_tx_dat_flit  (tx_dat_flit[0]),
    .chi_tx_dat_ready (tx_dat_ready[0]),
    .chi_rx_req_valid (rx_req_valid[0]),
    .chi_rx_req_flit  (rx_req_flit[0]),
    .chi_rx_req_ready (rx_req_ready[0]),
    .chi_rx_snp_valid (rx_snp_valid[0]),
    .chi_rx_snp_flit  (rx_snp_flit[0]),
    .chi_rx_snp_ready (rx_snp_ready[0]),
    .chi_rx_rsp_valid (rx_rsp_valid[0]),
    .chi_rx_rsp_flit  (rx_rsp_flit[0]),
    .chi_rx_rsp_ready (rx_rsp_ready[0]),
    .chi_rx_dat_valid (rx_dat_valid[0]),
    .chi_rx_dat_flit  (rx_dat_flit[0]),
    .chi_rx_dat_ready (rx_dat_ready[0]),
    .c2c_tx_valid     (c2c_tx_valid[0]),
    .c2c_tx_data      (c2c_tx_data[0]),
    .c2c_tx_ctrl      (c2c_tx_ctrl[0]),
    .c2c_rx_valid     (c2c_rx_valid[0]),
    .c2c_rx_data      (c2c_rx_data[0]),
    .c2c_rx_ctrl      (c2c_rx_ctrl[0]),
    .ctl_enable       (ctl_enable),
    .ctl_link_up      (c2c_link_up[0]),
    .evt_tx_msg       (evt_tx_msg),
    .evt_rx_msg       (evt_rx_msg),
    .evt_malformed    (evt_malformed),
    .evt_fatal        (evt_fatal),
    .ring_in_data     (ring_in_data),
    .ring_in_frame    (ring_in_frame),
    .ring_out_data    (ring_out_data),
    .ring_out_frame   (ring_out_frame),
    .scan_en          (1'b0),
    .scan_in          (16'h0),
    .scan_out         (scan_out)
  );

  genvar k;
  for (k = 0; k < 1; k = k + 1) begin : g_link
    c2c_xcheck_side u_side (
      .clk     (clk_core),
      .check   (check),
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
      .link_up (c2c_link_up[k]),
      .traffic (traffic),
      .unknown_count (unknown_link),
      .delivered (delivered_link)
    );
  end
endmodule

// FOUR-STATE RESET CHECK OF THE TOP
module c2c_gateway_xcheck_tb;
  localparam RESET_DEPTH = 5;
  wire         tx_req_valid [6];
  wire [63:0] tx_req_flit [6];
  wire         tx_req_ready [6];
  wire         tx_snp_valid [6];
  wire [63:0] tx_snp_flit [6];
  wire         tx_snp_ready [6];
  wire         tx_rsp_valid [6];
  wire [63:0] tx_rsp_flit [6];
  wire         tx_rsp_ready [6];
  wire         tx_dat_valid [6];
  wire [319:0] tx_dat_flit [6];
  wire         tx_dat_ready [6];
  wire         rx_req_valid [6];
  wire [63:0] rx_req_flit [6];
  wire         rx_req_ready [6];
  wire         rx_snp_valid [6];
  wire [63:0] rx_snp_flit [6];
  wire         rx_snp_ready [6];
  wire         rx_rsp_valid [6];
  wire [63:0] rx_rsp_flit [6];
  wire         rx_rsp_ready [6];
  wire         rx_dat_valid [6];
  wire [319:0] rx_dat_flit [6];
  wire         rx_dat_ready [6];
  wire         c2c_tx_valid [6];
  wire [511:0] c2c_tx_data [6];
  wire [15:0]  c2c_tx_ctrl [6];
  wire         c2c_rx_valid [6];
  wire [511:0] c2c_rx_data [6];
  wire [15:0]  c2c_rx_ctrl [6];
  wire         c2c_link_up [6];
  wire [31:0] unknown_link [6];
  wire [31:0] delivered_link [6];

  function [31:0] least_delivered(input dummy);
    integer j;
    begin
      least_delivered = delivered_link[0];
      for (j = 1; j < 6; j = j + 1)
        if (delivered_link[j] < least_delivered)
          least_delivered = delivered_link[j];
    end
  endfunction
  wire [103:0] scan_out;

  reg clk_core;
  reg clk_ring;
  reg rst_core_n;
  reg rst_ring_n;
  reg check;
  reg ring_check;
  reg traffic;
  reg [7:0] ring_in_data;
  reg ring_in_frame;
  wire [7:0] ring_out_data;
  wire ring_out_frame;
  reg [31:0] ring_unknown;
  integer i;

  initial begin
    clk_core = 0;
    forever #0.345 clk_core = ~clk_core;
  end

  initial begin
    clk_ring = 0;
    #2.7;
    forever #5 clk_ring = ~clk_ring;
  end

  always @(posedge clk_ring)
    if (ring_check && $isunknown(ring_out_frame)) begin
      ring_unknown <= ring_unknown + 1;
      if (ring_unknown < 5)
        $display("XCHECK unknown ring_out_frame at %0t", $time);
    end

  task send_byte(input [7:0] value, input frame);
    begin
      @(posedge clk_ring);
      ring_in_data <= value;
      ring_in_frame <= frame;
    end
  endtask

  initial begin
    rst_core_n = 0;
    rst_ring_n = 0;
    check = 0;
    ring_check = 0;
    traffic = 0;
    ring_in_data = 8'h0;
    ring_in_frame = 0;
    ring_unknown = 0;
    repeat (70) @(negedge clk_core);
    rst_core_n = 1;
    rst_ring_n = 1;
    repeat (RESET_DEPTH) @(negedge clk_core);
    check = 1;
    repeat (RESET_DEPTH + 1) @(negedge clk_ring);
    ring_check = 1;
    repeat (150) @(negedge clk_core);
    traffic = 1;
    // one register read on the ring
    send_byte(8'h00, 1'b1);
    send_byte(8'h00, 1'b1);
    for (i = 0; i < 4; i = i + 1)
      send_byte(8'h00, 1'b1);
    send_byte(8'h00, 1'b0);
    repeat (1200) @(negedge clk_core);
    traffic = 0;
    repeat (300) @(negedge clk_core);
    if ((unknown_link[0] + unknown_link[1] + unknown_link[2] + unknown_link[3] + unknown_link[4] + unknown_link[5]) != 0 || ring_unknown != 0) begin
      $error("XCHECK FAIL: %0d core cycles and %0d ring cycles with unknown control outputs", (unknown_link[0] + unknown_link[1] + unknown_link[2] + unknown_link[3] + unknown_link[4] + unknown_link[5]), ring_unknown);
    end else begin
      $display("XCHECK flits delivered on the least busy link: %0d", least_delivered(0));
      $display("XCHECK PASS");
    end
    $finish;
  end

  c2c_gateway dut (
    `XCHECK_LINK_PORTS(0)
    `XCHECK_LINK_PORTS(1)
    `XCHECK_LINK_PORTS(2)
    `XCHECK_LINK_PORTS(3)
    `XCHECK_LINK_PORTS(4)
    `XCHECK_LINK_PORTS(5)
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .scan_in        (104'h0),
    .scan_out       (scan_out),
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n)
  );

  genvar k;
  for (k = 0; k < 6; k = k + 1) begin : g_link
    c2c_xcheck_side u_side (
      .clk     (clk_core),
      .check   (check),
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
      .link_up (c2c_link_up[k]),
      .traffic (traffic),
      .unknown_count (unknown_link[k]),
      .delivered (delivered_link[k])
    );
  end
endmodule
