// Top of the gateway: six link partitions, their CHI slices and the common logic.
module c2c_gateway (
  input            chi0_tx_req_valid,
  output           chi0_tx_req_ready,
  input  [63:0]    chi0_tx_req_flit,
  input            chi0_tx_snp_valid,
  output           chi0_tx_snp_ready,
  input  [63:0]    chi0_tx_snp_flit,
  input            chi0_tx_rsp_valid,
  output           chi0_tx_rsp_ready,
  input  [63:0]    chi0_tx_rsp_flit,
  input            chi0_tx_dat_valid,
  output           chi0_tx_dat_ready,
  input  [319:0]   chi0_tx_dat_flit,
  output           chi0_rx_req_valid,
  input            chi0_rx_req_ready,
  output [63:0]    chi0_rx_req_flit,
  output           chi0_rx_snp_valid,
  input            chi0_rx_snp_ready,
  output [63:0]    chi0_rx_snp_flit,
  output           chi0_rx_rsp_valid,
  input            chi0_rx_rsp_ready,
  output [63:0]    chi0_rx_rsp_flit,
  output           chi0_rx_dat_valid,
  input            chi0_rx_dat_ready,
  output [319:0]   chi0_rx_dat_flit,
  output           c2c0_tx_valid,
  output [511:0]   c2c0_tx_data,
  output [15:0]    c2c0_tx_ctrl,
  input            c2c0_rx_valid,
  input  [511:0]   c2c0_rx_data,
  input  [15:0]    c2c0_rx_ctrl,
  input            c2c0_link_up,
  input            chi1_tx_req_valid,
  output           chi1_tx_req_ready,
  input  [63:0]    chi1_tx_req_flit,
  input            chi1_tx_snp_valid,
  output           chi1_tx_snp_ready,
  input  [63:0]    chi1_tx_snp_flit,
  input            chi1_tx_rsp_valid,
  output           chi1_tx_rsp_ready,
  input  [63:0]    chi1_tx_rsp_flit,
  input            chi1_tx_dat_valid,
  output           chi1_tx_dat_ready,
  input  [319:0]   chi1_tx_dat_flit,
  output           chi1_rx_req_valid,
  input            chi1_rx_req_ready,
  output [63:0]    chi1_rx_req_flit,
  output           chi1_rx_snp_valid,
  input            chi1_rx_snp_ready,
  output [63:0]    chi1_rx_snp_flit,
  output           chi1_rx_rsp_valid,
  input            chi1_rx_rsp_ready,
  output [63:0]    chi1_rx_rsp_flit,
  output           chi1_rx_dat_valid,
  input            chi1_rx_dat_ready,
  output [319:0]   chi1_rx_dat_flit,
  output           c2c1_tx_valid,
  output [511:0]   c2c1_tx_data,
  output [15:0]    c2c1_tx_ctrl,
  input            c2c1_rx_valid,
  input  [511:0]   c2c1_rx_data,
  input  [15:0]    c2c1_rx_ctrl,
  input            c2c1_link_up,
  input            chi2_tx_req_valid,
  output           chi2_tx_req_ready,
  input  [63:0]    chi2_tx_req_flit,
  input            chi2_tx_snp_valid,
  output           chi2_tx_snp_ready,
  input  [63:0]    chi2_tx_snp_flit,
  input            chi2_tx_rsp_valid,
  output           chi2_tx_rsp_ready,
  input  [63:0]    chi2_tx_rsp_flit,
  input            chi2_tx_dat_valid,
  output           chi2_tx_dat_ready,
  input  [319:0]   chi2_tx_dat_flit,
  output           chi2_rx_req_valid,
  input            chi2_rx_req_ready,
  output [63:0]    chi2_rx_req_flit,
  output           chi2_rx_snp_valid,
  input            chi2_rx_snp_ready,
  output [63:0]    chi2_rx_snp_flit,
  output           chi2_rx_rsp_valid,
  input            chi2_rx_rsp_ready,
  output [63:0]    chi2_rx_rsp_flit,
  output           chi2_rx_dat_valid,
  input            chi2_rx_dat_ready,
  output [319:0]   chi2_rx_dat_flit,
  output           c2c2_tx_valid,
  output [511:0]   c2c2_tx_data,
  output [15:0]    c2c2_tx_ctrl,
  input            c2c2_rx_valid,
  input  [511:0]   c2c2_rx_data,
  input  [15:0]    c2c2_rx_ctrl,
  input            c2c2_link_up,
  input            chi3_tx_req_valid,
  output           chi3_tx_req_ready,
  input  [63:0]    chi3_tx_req_flit,
  input            chi3_tx_snp_valid,
  output           chi3_tx_snp_ready,
  input  [63:0]    chi3_tx_snp_flit,
  input            chi3_tx_rsp_valid,
  output           chi3_tx_rsp_ready,
  input  [63:0]    chi3_tx_rsp_flit,
  input            chi3_tx_dat_valid,
  output           chi3_tx_dat_ready,
  input  [319:0]   chi3_tx_dat_flit,
  output           chi3_rx_req_valid,
  input            chi3_rx_req_ready,
  output [63:0]    chi3_rx_req_flit,
  output           chi3_rx_snp_valid,
  input            chi3_rx_snp_ready,
  output [63:0]    chi3_rx_snp_flit,
  output           chi3_rx_rsp_valid,
  input            chi3_rx_rsp_ready,
  output [63:0]    chi3_rx_rsp_flit,
  output           chi3_rx_dat_valid,
  input            chi3_rx_dat_ready,
  output [319:0]   chi3_rx_dat_flit,
  output           c2c3_tx_valid,
  output [511:0]   c2c3_tx_data,
  output [15:0]    c2c3_tx_ctrl,
  input            c2c3_rx_valid,
  input  [511:0]   c2c3_rx_data,
  input  [15:0]    c2c3_rx_ctrl,
  input            c2c3_link_up,
  input            chi4_tx_req_valid,
  output           chi4_tx_req_ready,
  input  [63:0]    chi4_tx_req_flit,
  input            chi4_tx_snp_valid,
  output           chi4_tx_snp_ready,
  input  [63:0]    chi4_tx_snp_flit,
  input            chi4_tx_rsp_valid,
  output           chi4_tx_rsp_ready,
  input  [63:0]    chi4_tx_rsp_flit,
  input            chi4_tx_dat_valid,
  output           chi4_tx_dat_ready,
  input  [319:0]   chi4_tx_dat_flit,
  output           chi4_rx_req_valid,
  input            chi4_rx_req_ready,
  output [63:0]    chi4_rx_req_flit,
  output           chi4_rx_snp_valid,
  input            chi4_rx_snp_ready,
  output [63:0]    chi4_rx_snp_flit,
  output           chi4_rx_rsp_valid,
  input            chi4_rx_rsp_ready,
  output [63:0]    chi4_rx_rsp_flit,
  output           chi4_rx_dat_valid,
  input            chi4_rx_dat_ready,
  output [319:0]   chi4_rx_dat_flit,
  output           c2c4_tx_valid,
  output [511:0]   c2c4_tx_data,
  output [15:0]    c2c4_tx_ctrl,
  input            c2c4_rx_valid,
  input  [511:0]   c2c4_rx_data,
  input  [15:0]    c2c4_rx_ctrl,
  input            c2c4_link_up,
  input            chi5_tx_req_valid,
  output           chi5_tx_req_ready,
  input  [63:0]    chi5_tx_req_flit,
  input            chi5_tx_snp_valid,
  output           chi5_tx_snp_ready,
  input  [63:0]    chi5_tx_snp_flit,
  input            chi5_tx_rsp_valid,
  output           chi5_tx_rsp_ready,
  input  [63:0]    chi5_tx_rsp_flit,
  input            chi5_tx_dat_valid,
  output           chi5_tx_dat_ready,
  input  [319:0]   chi5_tx_dat_flit,
  output           chi5_rx_req_valid,
  input            chi5_rx_req_ready,
  output [63:0]    chi5_rx_req_flit,
  output           chi5_rx_snp_valid,
  input            chi5_rx_snp_ready,
  output [63:0]    chi5_rx_snp_flit,
  output           chi5_rx_rsp_valid,
  input            chi5_rx_rsp_ready,
  output [63:0]    chi5_rx_rsp_flit,
  output           chi5_rx_dat_valid,
  input            chi5_rx_dat_ready,
  output [319:0]   chi5_rx_dat_flit,
  output           c2c5_tx_valid,
  output [511:0]   c2c5_tx_data,
  output [15:0]    c2c5_tx_ctrl,
  input            c2c5_rx_valid,
  input  [511:0]   c2c5_rx_data,
  input  [15:0]    c2c5_rx_ctrl,
  input            c2c5_link_up,
  input  [7:0]     ring_in_data,
  input            ring_in_frame,
  output [7:0]     ring_out_data,
  output           ring_out_frame,
  input            scan_en,
  input  [103:0]   scan_in,
  output [103:0]   scan_out,
  input            clk_core,
  input            clk_ring,
  input            rst_core_n,
  input            rst_ring_n
);

  // RESETS
  wire [5:0]  reset_core_link_n;
  wire [5:0]  reset_core_local_link_n;
  wire        reset_core_local_n;
  wire [5:0]  reset_ring_link_n;
  wire        reset_ring_local_n;

  reset_sync u_reset_sync (
    .clk_core                (clk_core),
    .clk_ring                (clk_ring),
    .rst_core_n              (rst_core_n),
    .rst_ring_n              (rst_ring_n),
    .reset_core_link_n       (reset_core_link_n),
    .reset_core_local_link_n (reset_core_local_link_n),
    .reset_core_local_n      (reset_core_local_n),
    .reset_ring_link_n       (reset_ring_link_n),
    .reset_ring_local_n      (reset_ring_local_n)
  );

  // REGISTER RING
  wire [7:0]  inner_data [0:7];   // stop j feeds stop j+1: master, node 0, links 0 to 5
  wire [7:0]  inner_frame;

  ring_master u_ring_master (
    .clk_ring        (clk_ring),
    .rst_n           (reset_ring_local_n),
    .scan_en         (scan_en),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .inner_out_data  (inner_data[0]),
    .inner_out_frame (inner_frame[0]),
    .inner_in_data   (inner_data[7]),
    .inner_in_frame  (inner_frame[7])
  );

  // NODE 0 REGISTERS
  wire        reg_valid;
  wire        reg_write;
  wire [6:0]  reg_addr;
  wire [31:0] reg_wdata;
  wire [31:0] reg_rdata;
  wire        reg_error;
  wire [5:0]  link_enable;
  wire [5:0]  link_fatal;
  wire [5:0]  evt_malformed;
  wire [5:0]  evt_fatal;
  wire [5:0]  evt_tx_msg;
  wire [5:0]  evt_rx_msg;

  ring_node u_ring_node (
    .clk_ring       (clk_ring),
    .ring_rst_n     (reset_ring_local_n),
    .clk_core       (clk_core),
    .core_rst_n     (reset_core_local_n),
    .scan_en        (scan_en),
    .ring_in_data   (inner_data[0]),
    .ring_in_frame  (inner_frame[0]),
    .ring_out_data  (inner_data[1]),
    .ring_out_frame (inner_frame[1]),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error)
  );

  top_regs u_top_regs (
    .clk           (clk_core),
    .rst_n         (reset_core_local_n),
    .scan_en       (scan_en),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error),
    .link_fatal    (link_fatal),
    .link_enable   (link_enable),
    .evt_malformed (evt_malformed),
    .evt_fatal     (evt_fatal),
    .evt_tx_msg    (evt_tx_msg),
    .evt_rx_msg    (evt_rx_msg)
  );

  // LINK 0
  wire        link0_tx_req_valid;
  wire        link0_tx_req_ready;
  wire [63:0] link0_tx_req_flit;
  wire        link0_tx_snp_valid;
  wire        link0_tx_snp_ready;
  wire [63:0] link0_tx_snp_flit;
  wire        link0_tx_rsp_valid;
  wire        link0_tx_rsp_ready;
  wire [63:0] link0_tx_rsp_flit;
  wire        link0_tx_dat_valid;
  wire        link0_tx_dat_ready;
  wire [319:0] link0_tx_dat_flit;
  wire        link0_rx_req_valid;
  wire        link0_rx_req_ready;
  wire [63:0] link0_rx_req_flit;
  wire        link0_rx_snp_valid;
  wire        link0_rx_snp_ready;
  wire [63:0] link0_rx_snp_flit;
  wire        link0_rx_rsp_valid;
  wire        link0_rx_rsp_ready;
  wire [63:0] link0_rx_rsp_flit;
  wire        link0_rx_dat_valid;
  wire        link0_rx_dat_ready;
  wire [319:0] link0_rx_dat_flit;
  wire        link0_ctl_link_up;
  wire        link0_ctl_enable;

  // TRANSMIT SLICES STOP IN FATAL
  // The slices would otherwise take two more flits each after the link has
  // failed, so their input handshake is closed by the link's fatal flag.
  wire        slice0_tx_req_valid;
  wire        slice0_tx_req_ready;
  wire        slice0_tx_snp_valid;
  wire        slice0_tx_snp_ready;
  wire        slice0_tx_rsp_valid;
  wire        slice0_tx_rsp_ready;
  wire        slice0_tx_dat_valid;
  wire        slice0_tx_dat_ready;
  wire        slice1_tx_req_valid;
  wire        slice1_tx_req_ready;
  wire        slice1_tx_snp_valid;
  wire        slice1_tx_snp_ready;
  wire        slice1_tx_rsp_valid;
  wire        slice1_tx_rsp_ready;
  wire        slice1_tx_dat_valid;
  wire        slice1_tx_dat_ready;
  wire        slice2_tx_req_valid;
  wire        slice2_tx_req_ready;
  wire        slice2_tx_snp_valid;
  wire        slice2_tx_snp_ready;
  wire        slice2_tx_rsp_valid;
  wire        slice2_tx_rsp_ready;
  wire        slice2_tx_dat_valid;
  wire        slice2_tx_dat_ready;
  wire        slice3_tx_req_valid;
  wire        slice3_tx_req_ready;
  wire        slice3_tx_snp_valid;
  wire        slice3_tx_snp_ready;
  wire        slice3_tx_rsp_valid;
  wire        slice3_tx_rsp_ready;
  wire        slice3_tx_dat_valid;
  wire        slice3_tx_dat_ready;
  wire        slice4_tx_req_valid;
  wire        slice4_tx_req_ready;
  wire        slice4_tx_snp_valid;
  wire        slice4_tx_snp_ready;
  wire        slice4_tx_rsp_valid;
  wire        slice4_tx_rsp_ready;
  wire        slice4_tx_dat_valid;
  wire        slice4_tx_dat_ready;
  wire        slice5_tx_req_valid;
  wire        slice5_tx_req_ready;
  wire        slice5_tx_snp_valid;
  wire        slice5_tx_snp_ready;
  wire        slice5_tx_rsp_valid;
  wire        slice5_tx_rsp_ready;
  wire        slice5_tx_dat_valid;
  wire        slice5_tx_dat_ready;

  // PORT SLICES OF LINKS 0 AND 1
  // Ports 0 and 1 are too far from their links for one slice, so each of
  // their transmit channels has a second slice right at the port. The
  // transmit side has no latency bound.
  wire        port0_tx_req_valid;
  wire        port0_tx_req_ready;
  wire [63:0] port0_tx_req_flit;
  wire        port0_tx_snp_valid;
  wire        port0_tx_snp_ready;
  wire [63:0] port0_tx_snp_flit;
  wire        port0_tx_rsp_valid;
  wire        port0_tx_rsp_ready;
  wire [63:0] port0_tx_rsp_flit;
  wire        port0_tx_dat_valid;
  wire        port0_tx_dat_ready;
  wire [319:0] port0_tx_dat_flit;
  wire        port1_tx_req_valid;
  wire        port1_tx_req_ready;
  wire [63:0] port1_tx_req_flit;
  wire        port1_tx_snp_valid;
  wire        port1_tx_snp_ready;
  wire [63:0] port1_tx_snp_flit;
  wire        port1_tx_rsp_valid;
  wire        port1_tx_rsp_ready;
  wire [63:0] port1_tx_rsp_flit;
  wire        port1_tx_dat_valid;
  wire        port1_tx_dat_ready;
  wire [319:0] port1_tx_dat_flit;

  assign slice0_tx_req_valid = chi0_tx_req_valid & ~link_fatal[0];
  assign chi0_tx_req_ready = slice0_tx_req_ready & ~link_fatal[0];
  assign slice0_tx_snp_valid = chi0_tx_snp_valid & ~link_fatal[0];
  assign chi0_tx_snp_ready = slice0_tx_snp_ready & ~link_fatal[0];
  assign slice0_tx_rsp_valid = chi0_tx_rsp_valid & ~link_fatal[0];
  assign chi0_tx_rsp_ready = slice0_tx_rsp_ready & ~link_fatal[0];
  assign slice0_tx_dat_valid = chi0_tx_dat_valid & ~link_fatal[0];
  assign chi0_tx_dat_ready = slice0_tx_dat_ready & ~link_fatal[0];
  assign slice1_tx_req_valid = chi1_tx_req_valid & ~link_fatal[1];
  assign chi1_tx_req_ready = slice1_tx_req_ready & ~link_fatal[1];
  assign slice1_tx_snp_valid = chi1_tx_snp_valid & ~link_fatal[1];
  assign chi1_tx_snp_ready = slice1_tx_snp_ready & ~link_fatal[1];
  assign slice1_tx_rsp_valid = chi1_tx_rsp_valid & ~link_fatal[1];
  assign chi1_tx_rsp_ready = slice1_tx_rsp_ready & ~link_fatal[1];
  assign slice1_tx_dat_valid = chi1_tx_dat_valid & ~link_fatal[1];
  assign chi1_tx_dat_ready = slice1_tx_dat_ready & ~link_fatal[1];
  assign slice2_tx_req_valid = chi2_tx_req_valid & ~link_fatal[2];
  assign chi2_tx_req_ready = slice2_tx_req_ready & ~link_fatal[2];
  assign slice2_tx_snp_valid = chi2_tx_snp_valid & ~link_fatal[2];
  assign chi2_tx_snp_ready = slice2_tx_snp_ready & ~link_fatal[2];
  assign slice2_tx_rsp_valid = chi2_tx_rsp_valid & ~link_fatal[2];
  assign chi2_tx_rsp_ready = slice2_tx_rsp_ready & ~link_fatal[2];
  assign slice2_tx_dat_valid = chi2_tx_dat_valid & ~link_fatal[2];
  assign chi2_tx_dat_ready = slice2_tx_dat_ready & ~link_fatal[2];
  assign slice3_tx_req_valid = chi3_tx_req_valid & ~link_fatal[3];
  assign chi3_tx_req_ready = slice3_tx_req_ready & ~link_fatal[3];
  assign slice3_tx_snp_valid = chi3_tx_snp_valid & ~link_fatal[3];
  assign chi3_tx_snp_ready = slice3_tx_snp_ready & ~link_fatal[3];
  assign slice3_tx_rsp_valid = chi3_tx_rsp_valid & ~link_fatal[3];
  assign chi3_tx_rsp_ready = slice3_tx_rsp_ready & ~link_fatal[3];
  assign slice3_tx_dat_valid = chi3_tx_dat_valid & ~link_fatal[3];
  assign chi3_tx_dat_ready = slice3_tx_dat_ready & ~link_fatal[3];
  assign slice4_tx_req_valid = chi4_tx_req_valid & ~link_fatal[4];
  assign chi4_tx_req_ready = slice4_tx_req_ready & ~link_fatal[4];
  assign slice4_tx_snp_valid = chi4_tx_snp_valid & ~link_fatal[4];
  assign chi4_tx_snp_ready = slice4_tx_snp_ready & ~link_fatal[4];
  assign slice4_tx_rsp_valid = chi4_tx_rsp_valid & ~link_fatal[4];
  assign chi4_tx_rsp_ready = slice4_tx_rsp_ready & ~link_fatal[4];
  assign slice4_tx_dat_valid = chi4_tx_dat_valid & ~link_fatal[4];
  assign chi4_tx_dat_ready = slice4_tx_dat_ready & ~link_fatal[4];
  assign slice5_tx_req_valid = chi5_tx_req_valid & ~link_fatal[5];
  assign chi5_tx_req_ready = slice5_tx_req_ready & ~link_fatal[5];
  assign slice5_tx_snp_valid = chi5_tx_snp_valid & ~link_fatal[5];
  assign chi5_tx_snp_ready = slice5_tx_snp_ready & ~link_fatal[5];
  assign slice5_tx_rsp_valid = chi5_tx_rsp_valid & ~link_fatal[5];
  assign chi5_tx_rsp_ready = slice5_tx_rsp_ready & ~link_fatal[5];
  assign slice5_tx_dat_valid = chi5_tx_dat_valid & ~link_fatal[5];
  assign chi5_tx_dat_ready = slice5_tx_dat_ready & ~link_fatal[5];

  chi_slice #(
    .WIDTH (64)
  ) u_port_slice0_tx_req (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[0]),
    .scan_en   (scan_en),
    .in_valid  (slice0_tx_req_valid),
    .in_ready  (slice0_tx_req_ready),
    .in_data   (chi0_tx_req_flit),
    .out_valid (port0_tx_req_valid),
    .out_ready (port0_tx_req_ready),
    .out_data  (port0_tx_req_flit)
  );

  chi_slice #(
    .WIDTH (64)
  ) u_slice0_tx_req (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[0]),
    .scan_en   (scan_en),
    .in_valid  (port0_tx_req_valid),
    .in_ready  (port0_tx_req_ready),
    .in_data   (port0_tx_req_flit),
    .out_valid (link0_tx_req_valid),
    .out_ready (link0_tx_req_ready),
    .out_data  (link0_tx_req_flit)
  );

  chi_slice #(
    .WIDTH (64)
  ) u_port_slice0_tx_snp (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[0]),
    .scan_en   (scan_en),
    .in_valid  (slice0_tx_snp_valid),
    .in_ready  (slice0_tx_snp_ready),
    .in_data   (chi0_tx_snp_flit),
    .out_valid (port0_tx_snp_valid),
    .out_ready (port0_tx_snp_ready),
    .out_data  (port0_tx_snp_flit)
  );

  chi_slice #(
    .WIDTH (64)
  ) u_slice0_tx_snp (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[0]),
    .scan_en   (scan_en),
    .in_valid  (port0_tx_snp_valid),
    .in_ready  (port0_tx_snp_ready),
    .in_data   (port0_tx_snp_flit),
    .out_valid (link0_tx_snp_valid),
    .out_ready (link0_tx_snp_ready),
    .out_data  (link0_tx_snp_flit)
  );

  chi_slice #(
    .WIDTH (64)
  ) u_port_slice0_tx_rsp (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[0]),
    .scan_en   (scan_en),
    .in_valid  (slice0_tx_rsp_valid),
    .in_ready  (slice0_tx_rsp_ready),
    .in_data   (chi0_tx_rsp_flit),
    .out_valid (port0_tx_rsp_valid),
    .out_ready (port0_tx_rsp_ready),
    .out_data  (port0_tx_rsp_flit)
  );

  chi_slice #(
    .WIDTH (64)
  ) u_slice0_tx_rsp (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[0]),
    .scan_en   (scan_en),
    .in_valid  (port0_tx_rsp_valid),
    .in_ready  (port0_tx_rsp_ready),
    .in_data   (port0_tx_rsp_flit),
    .out_valid (link0_tx_rsp_valid),
    .out_ready (link0_tx_rsp_ready),
    .out_data  (link0_tx_rsp_flit)
  );

  chi_slice #(
    .WIDTH (320)
  ) u_port_slice0_tx_dat (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[0]),
    .scan_en   (scan_en),
    .in_valid  (slice0_tx_dat_valid),
    .in_ready  (slice0_tx_dat_ready),
    .in_data   (chi0_tx_dat_flit),
    .out_valid (port0_tx_dat_valid),
    .out_ready (port0_tx_dat_ready),
    .out_data  (port0_tx_dat_flit)
  );

  chi_slice #(
    .WIDTH (320)
  ) u_slice0_tx_dat (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[0]),
    .scan_en   (scan_en),
    .in_valid  (port0_tx_dat_valid),
    .in_ready  (port0_tx_dat_ready),
    .in_data   (port0_tx_dat_flit),
    .out_valid (link0_tx_dat_valid),
    .out_ready (link0_tx_dat_ready),
    .out_data  (link0_tx_dat_flit)
  );

  chi_slice #(
    .WIDTH (64)
  ) u_slice0_rx_req (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[0]),
    .scan_en   (scan_en),
    .in_valid  (link0_rx_req_valid),
    .in_ready  (link0_rx_req_ready),
    .in_data   (link0_rx_req_flit),
    .out_valid (chi0_rx_req_valid),
    .out_ready (chi0_rx_req_ready),
    .out_data  (chi0_rx_req_flit)
  );

  chi_slice #(
    .WIDTH (64)
  ) u_slice0_rx_snp (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[0]),
    .scan_en   (scan_en),
    .in_valid  (link0_rx_snp_valid),
    .in_ready  (link0_rx_snp_ready),
    .in_data   (link0_rx_snp_flit),
    .out_valid (chi0_rx_snp_valid),
    .out_ready (chi0_rx_snp_ready),
    .out_data  (chi0_rx_snp_flit)
  );

  chi_slice #(
    .WIDTH (64)
  ) u_slice0_rx_rsp (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[0]),
    .scan_en   (scan_en),
    .in_valid  (link0_rx_rsp_valid),
    .in_ready  (link0_rx_rsp_ready),
    .in_data   (link0_rx_rsp_flit),
    .out_valid (chi0_rx_rsp_valid),
    .out_ready (chi0_rx_rsp_ready),
    .out_data  (chi0_rx_rsp_flit)
  );

  chi_slice #(
    .WIDTH (320)
  ) u_slice0_rx_dat (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[0]),
    .scan_en   (scan_en),
    .in_valid  (link0_rx_dat_valid),
    .in_ready  (link0_rx_dat_ready),
    .in_data   (link0_rx_dat_flit),
    .out_valid (chi0_rx_dat_valid),
    .out_ready (chi0_rx_dat_ready),
    .out_data  (chi0_rx_dat_flit)
  );

  link_ctrl u_link_ctrl0 (
    .clk         (clk_core),
    .rst_n       (reset_core_local_link_n[0]),
    .link_up     (c2c0_link_up),
    .enable      (link_enable[0]),
    .evt_fatal   (evt_fatal[0]),
    .ctl_link_up (link0_ctl_link_up),
    .ctl_enable  (link0_ctl_enable),
    .fatal       (link_fatal[0])
  );

  c2c_link u_link0 (
    .clk_core         (clk_core),
    .clk_ring         (clk_ring),
    .rst_core_n       (reset_core_link_n[0]),
    .rst_ring_n       (reset_ring_link_n[0]),
    .chi_tx_req_valid (link0_tx_req_valid),
    .chi_tx_req_ready (link0_tx_req_ready),
    .chi_tx_req_flit  (link0_tx_req_flit),
    .chi_tx_snp_valid (link0_tx_snp_valid),
    .chi_tx_snp_ready (link0_tx_snp_ready),
    .chi_tx_snp_flit  (link0_tx_snp_flit),
    .chi_tx_rsp_valid (link0_tx_rsp_valid),
    .chi_tx_rsp_ready (link0_tx_rsp_ready),
    .chi_tx_rsp_flit  (link0_tx_rsp_flit),
    .chi_tx_dat_valid (link0_tx_dat_valid),
    .chi_tx_dat_ready (link0_tx_dat_ready),
    .chi_tx_dat_flit  (link0_tx_dat_flit),
    .chi_rx_req_valid (link0_rx_req_valid),
    .chi_rx_req_ready (link0_rx_req_ready),
    .chi_rx_req_flit  (link0_rx_req_flit),
    .chi_rx_snp_valid (link0_rx_snp_valid),
    .chi_rx_snp_ready (link0_rx_snp_ready),
    .chi_rx_snp_flit  (link0_rx_snp_flit),
    .chi_rx_rsp_valid (link0_rx_rsp_valid),
    .chi_rx_rsp_ready (link0_rx_rsp_ready),
    .chi_rx_rsp_flit  (link0_rx_rsp_flit),
    .chi_rx_dat_valid (link0_rx_dat_valid),
    .chi_rx_dat_ready (link0_rx_dat_ready),
    .chi_rx_dat_flit  (link0_rx_dat_flit),
    .c2c_tx_valid     (c2c0_tx_valid),
    .c2c_tx_data      (c2c0_tx_data),
    .c2c_tx_ctrl      (c2c0_tx_ctrl),
    .c2c_rx_valid     (c2c0_rx_valid),
    .c2c_rx_data      (c2c0_rx_data),
    .c2c_rx_ctrl      (c2c0_rx_ctrl),
    .ctl_enable       (link0_ctl_enable),
    .ctl_link_up      (link0_ctl_link_up),
    .evt_tx_msg       (evt_tx_msg[0]),
    .evt_rx_msg       (evt_rx_msg[0]),
    .evt_malformed    (evt_malformed[0]),
    .evt_fatal        (evt_fatal[0]),
    .ring_in_data     (inner_data[1]),
    .ring_in_frame    (inner_frame[1]),
    .ring_out_data    (inner_data[2]),
    .ring_out_frame   (inner_frame[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:0]),
    .scan_out         (scan_out[15:0])
  );

  // LINK 1
  wire        link1_tx_req_valid;
  wire        link1_tx_req_ready;
  wire [63:0] link1_tx_req_flit;
  wire        link1_tx_snp_valid;
  wire        link1_tx_snp_ready;
  wire [63:0] link1_tx_snp_flit;
  wire        link1_tx_rsp_valid;
  wire        link1_tx_rsp_ready;
  wire [63:0] link1_tx_rsp_flit;
  wire        link1_tx_dat_valid;
  wire        link1_tx_dat_ready;
  wire [319:0] link1_tx_dat_flit;
  wire        link1_rx_req_valid;
  wire        link1_rx_req_ready;
  wire [63:0] link1_rx_req_flit;
  wire        link1_rx_snp_valid;
  wire        link1_rx_snp_ready;
  wire [63:0] link1_rx_snp_flit;
  wire        link1_rx_rsp_valid;
  wire        link1_rx_rsp_ready;
  wire [63:0] link1_rx_rsp_flit;
  wire        link1_rx_dat_valid;
  wire        link1_rx_dat_ready;
  wire [319:0] link1_rx_dat_flit;
  wire        link1_ctl_link_up;
  wire        link1_ctl_enable;

  chi_slice #(
    .WIDTH (64)
  ) u_port_slice1_tx_req (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[1]),
    .scan_en   (scan_en),
    .in_valid  (slice1_tx_req_valid),
    .in_ready  (slice1_tx_req_ready),
    .in_data   (chi1_tx_req_flit),
    .out_valid (port1_tx_req_valid),
    .out_ready (port1_tx_req_ready),
    .out_data  (port1_tx_req_flit)
  );

  chi_slice #(
    .WIDTH (64)
  ) u_slice1_tx_req (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[1]),
    .scan_en   (scan_en),
    .in_valid  (port1_tx_req_valid),
    .in_ready  (port1_tx_req_ready),
    .in_data   (port1_tx_req_flit),
    .out_valid (link1_tx_req_valid),
    .out_ready (link1_tx_req_ready),
    .out_data  (link1_tx_req_flit)
  );

  chi_slice #(
    .WIDTH (64)
  ) u_port_slice1_tx_snp (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[1]),
    .scan_en   (scan_en),
    .in_valid  (slice1_tx_snp_valid),
    .in_ready  (slice1_tx_snp_ready),
    .in_data   (chi1_tx_snp_flit),
    .out_valid (port1_tx_snp_valid),
    .out_ready (port1_tx_snp_ready),
    .out_data  (port1_tx_snp_flit)
  );

  chi_slice #(
    .WIDTH (64)
  ) u_slice1_tx_snp (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[1]),
    .scan_en   (scan_en),
    .in_valid  (port1_tx_snp_valid),
    .in_ready  (port1_tx_snp_ready),
    .in_data   (port1_tx_snp_flit),
    .out_valid (link1_tx_snp_valid),
    .out_ready (link1_tx_snp_ready),
    .out_data  (link1_tx_snp_flit)
  );

  chi_slice #(
    .WIDTH (64)
  ) u_port_slice1_tx_rsp (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[1]),
    .scan_en   (scan_en),
    .in_valid  (slice1_tx_rsp_valid),
    .in_ready  (slice1_tx_rsp_ready),
    .in_data   (chi1_tx_rsp_flit),
    .out_valid (port1_tx_rsp_valid),
    .out_ready (port1_tx_rsp_ready),
    .out_data  (port1_tx_rsp_flit)
  );

  chi_slice #(
    .WIDTH (64)
  ) u_slice1_tx_rsp (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[1]),
    .scan_en   (scan_en),
    .in_valid  (port1_tx_rsp_valid),
    .in_ready  (port1_tx_rsp_ready),
    .in_data   (port1_tx_rsp_flit),
    .out_valid (link1_tx_rsp_valid),
    .out_ready (link1_tx_rsp_ready),
    .out_data  (link1_tx_rsp_flit)
  );

  chi_slice #(
    .WIDTH (320)
  ) u_port_slice1_tx_dat (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[1]),
    .scan_en   (scan_en),
    .in_valid  (slice1_tx_dat_valid),
    .in_ready  (slice1_tx_dat_ready),
    .in_data   (chi1_tx_dat_flit),
    .out_valid (port1_tx_dat_valid),
    .out_ready (port1_tx_dat_ready),
    .out_data  (port1_tx_dat_flit)
  );

  chi_slice #(
    .WIDTH (320)
  ) u_slice1_tx_dat (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[1]),
    .scan_en   (scan_en),
    .in_valid  (port1_tx_dat_valid),
    .in_ready  (port1_tx_dat_ready),
    .in_data   (port1_tx_dat_flit),
    .out_valid (link1_tx_dat_valid),
    .out_ready (link1_tx_dat_ready),
    .out_data  (link1_tx_dat_flit)
  );

  chi_slice #(
    .WIDTH (64)
  ) u_slice1_rx_req (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[1]),
    .scan_en   (scan_en),
    .in_valid  (link1_rx_req_valid),
    .in_ready  (link1_rx_req_ready),
    .in_data   (link1_rx_req_flit),
    .out_valid (chi1_rx_req_valid),
    .out_ready (chi1_rx_req_ready),
    .out_data  (chi1_rx_req_flit)
  );

  chi_slice #(
    .WIDTH (64)
  ) u_slice1_rx_snp (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[1]),
    .scan_en   (scan_en),
    .in_valid  (link1_rx_snp_valid),
    .in_ready  (link1_rx_snp_ready),
    .in_data   (link1_rx_snp_flit),
    .out_valid (chi1_rx_snp_valid),
    .out_ready (chi1_rx_snp_ready),
    .out_data  (chi1_rx_snp_flit)
  );

  chi_slice #(
    .WIDTH (64)
  ) u_slice1_rx_rsp (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[1]),
    .scan_en   (scan_en),
    .in_valid  (link1_rx_rsp_valid),
    .in_ready  (link1_rx_rsp_ready),
    .in_data   (link1_rx_rsp_flit),
    .out_valid (chi1_rx_rsp_valid),
    .out_ready (chi1_rx_rsp_ready),
    .out_data  (chi1_rx_rsp_flit)
  );

  chi_slice #(
    .WIDTH (320)
  ) u_slice1_rx_dat (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[1]),
    .scan_en   (scan_en),
    .in_valid  (link1_rx_dat_valid),
    .in_ready  (link1_rx_dat_ready),
    .in_data   (link1_rx_dat_flit),
    .out_valid (chi1_rx_dat_valid),
    .out_ready (chi1_rx_dat_ready),
    .out_data  (chi1_rx_dat_flit)
  );

  link_ctrl u_link_ctrl1 (
    .clk         (clk_core),
    .rst_n       (reset_core_local_link_n[1]),
    .link_up     (c2c1_link_up),
    .enable      (link_enable[1]),
    .evt_fatal   (evt_fatal[1]),
    .ctl_link_up (link1_ctl_link_up),
    .ctl_enable  (link1_ctl_enable),
    .fatal       (link_fatal[1])
  );

  c2c_link u_link1 (
    .clk_core         (clk_core),
    .clk_ring         (clk_ring),
    .rst_core_n       (reset_core_link_n[1]),
    .rst_ring_n       (reset_ring_link_n[1]),
    .chi_tx_req_valid (link1_tx_req_valid),
    .chi_tx_req_ready (link1_tx_req_ready),
    .chi_tx_req_flit  (link1_tx_req_flit),
    .chi_tx_snp_valid (link1_tx_snp_valid),
    .chi_tx_snp_ready (link1_tx_snp_ready),
    .chi_tx_snp_flit  (link1_tx_snp_flit),
    .chi_tx_rsp_valid (link1_tx_rsp_valid),
    .chi_tx_rsp_ready (link1_tx_rsp_ready),
    .chi_tx_rsp_flit  (link1_tx_rsp_flit),
    .chi_tx_dat_valid (link1_tx_dat_valid),
    .chi_tx_dat_ready (link1_tx_dat_ready),
    .chi_tx_dat_flit  (link1_tx_dat_flit),
    .chi_rx_req_valid (link1_rx_req_valid),
    .chi_rx_req_ready (link1_rx_req_ready),
    .chi_rx_req_flit  (link1_rx_req_flit),
    .chi_rx_snp_valid (link1_rx_snp_valid),
    .chi_rx_snp_ready (link1_rx_snp_ready),
    .chi_rx_snp_flit  (link1_rx_snp_flit),
    .chi_rx_rsp_valid (link1_rx_rsp_valid),
    .chi_rx_rsp_ready (link1_rx_rsp_ready),
    .chi_rx_rsp_flit  (link1_rx_rsp_flit),
    .chi_rx_dat_valid (link1_rx_dat_valid),
    .chi_rx_dat_ready (link1_rx_dat_ready),
    .chi_rx_dat_flit  (link1_rx_dat_flit),
    .c2c_tx_valid     (c2c1_tx_valid),
    .c2c_tx_data      (c2c1_tx_data),
    .c2c_tx_ctrl      (c2c1_tx_ctrl),
    .c2c_rx_valid     (c2c1_rx_valid),
    .c2c_rx_data      (c2c1_rx_data),
    .c2c_rx_ctrl      (c2c1_rx_ctrl),
    .ctl_enable       (link1_ctl_enable),
    .ctl_link_up      (link1_ctl_link_up),
    .evt_tx_msg       (evt_tx_msg[1]),
    .evt_rx_msg       (evt_rx_msg[1]),
    .evt_malformed    (evt_malformed[1]),
    .evt_fatal        (evt_fatal[1]),
    .ring_in_data     (inner_data[2]),
    .ring_in_frame    (inner_frame[2]),
    .ring_out_data    (inner_data[3]),
    .ring_out_frame   (inner_frame[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[31:16]),
    .scan_out         (scan_out[31:16])
  );

  // LINK 2
  wire        link2_tx_req_valid;
  wire        link2_tx_req_ready;
  wire [63:0] link2_tx_req_flit;
  wire        link2_tx_snp_valid;
  wire        link2_tx_snp_ready;
  wire [63:0] link2_tx_snp_flit;
  wire        link2_tx_rsp_valid;
  wire        link2_tx_rsp_ready;
  wire [63:0] link2_tx_rsp_flit;
  wire        link2_tx_dat_valid;
  wire        link2_tx_dat_ready;
  wire [319:0] link2_tx_dat_flit;
  wire        link2_rx_req_valid;
  wire        link2_rx_req_ready;
  wire [63:0] link2_rx_req_flit;
  wire        link2_rx_snp_valid;
  wire        link2_rx_snp_ready;
  wire [63:0] link2_rx_snp_flit;
  wire        link2_rx_rsp_valid;
  wire        link2_rx_rsp_ready;
  wire [63:0] link2_rx_rsp_flit;
  wire        link2_rx_dat_valid;
  wire        link2_rx_dat_ready;
  wire [319:0] link2_rx_dat_flit;
  wire        link2_ctl_link_up;
  wire        link2_ctl_enable;

  chi_slice #(
    .WIDTH (64)
  ) u_slice2_tx_req (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[2]),
    .scan_en   (scan_en),
    .in_valid  (slice2_tx_req_valid),
    .in_ready  (slice2_tx_req_ready),
    .in_data   (chi2_tx_req_flit),
    .out_valid (link2_tx_req_valid),
    .out_ready (link2_tx_req_ready),
    .out_data  (link2_tx_req_flit)
  );

  chi_slice #(
    .WIDTH (64)
  ) u_slice2_tx_snp (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[2]),
    .scan_en   (scan_en),
    .in_valid  (slice2_tx_snp_valid),
    .in_ready  (slice2_tx_snp_ready),
    .in_data   (chi2_tx_snp_flit),
    .out_valid (link2_tx_snp_valid),
    .out_ready (link2_tx_snp_ready),
    .out_data  (link2_tx_snp_flit)
  );

  chi_slice #(
    .WIDTH (64)
  ) u_slice2_tx_rsp (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[2]),
    .scan_en   (scan_en),
    .in_valid  (slice2_tx_rsp_valid),
    .in_ready  (slice2_tx_rsp_ready),
    .in_data   (chi2_tx_rsp_flit),
    .out_valid (link2_tx_rsp_valid),
    .out_ready (link2_tx_rsp_ready),
    .out_data  (link2_tx_rsp_flit)
  );

  chi_slice #(
    .WIDTH (320)
  ) u_slice2_tx_dat (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[2]),
    .scan_en   (scan_en),
    .in_valid  (slice2_tx_dat_valid),
    .in_ready  (slice2_tx_dat_ready),
    .in_data   (chi2_tx_dat_flit),
    .out_valid (link2_tx_dat_valid),
    .out_ready (link2_tx_dat_ready),
    .out_data  (link2_tx_dat_flit)
  );

  chi_slice #(
    .WIDTH (64)
  ) u_slice2_rx_req (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[2]),
    .scan_en   (scan_en),
    .in_valid  (link2_rx_req_valid),
    .in_ready  (link2_rx_req_ready),
    .in_data   (link2_rx_req_flit),
    .out_valid (chi2_rx_req_valid),
    .out_ready (chi2_rx_req_ready),
    .out_data  (chi2_rx_req_flit)
  );

  chi_slice #(
    .WIDTH (64)
  ) u_slice2_rx_snp (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[2]),
    .scan_en   (scan_en),
    .in_valid  (link2_rx_snp_valid),
    .in_ready  (link2_rx_snp_ready),
    .in_data   (link2_rx_snp_flit),
    .out_valid (chi2_rx_snp_valid),
    .out_ready (chi2_rx_snp_ready),
    .out_data  (chi2_rx_snp_flit)
  );

  chi_slice #(
    .WIDTH (64)
  ) u_slice2_rx_rsp (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[2]),
    .scan_en   (scan_en),
    .in_valid  (link2_rx_rsp_valid),
    .in_ready  (link2_rx_rsp_ready),
    .in_data   (link2_rx_rsp_flit),
    .out_valid (chi2_rx_rsp_valid),
    .out_ready (chi2_rx_rsp_ready),
    .out_data  (chi2_rx_rsp_flit)
  );

  chi_slice #(
    .WIDTH (320)
  ) u_slice2_rx_dat (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[2]),
    .scan_en   (scan_en),
    .in_valid  (link2_rx_dat_valid),
    .in_ready  (link2_rx_dat_ready),
    .in_data   (link2_rx_dat_flit),
    .out_valid (chi2_rx_dat_valid),
    .out_ready (chi2_rx_dat_ready),
    .out_data  (chi2_rx_dat_flit)
  );

  link_ctrl u_link_ctrl2 (
    .clk         (clk_core),
    .rst_n       (reset_core_local_link_n[2]),
    .link_up     (c2c2_link_up),
    .enable      (link_enable[2]),
    .evt_fatal   (evt_fatal[2]),
    .ctl_link_up (link2_ctl_link_up),
    .ctl_enable  (link2_ctl_enable),
    .fatal       (link_fatal[2])
  );

  c2c_link u_link2 (
    .clk_core         (clk_core),
    .clk_ring         (clk_ring),
    .rst_core_n       (reset_core_link_n[2]),
    .rst_ring_n       (reset_ring_link_n[2]),
    .chi_tx_req_valid (link2_tx_req_valid),
    .chi_tx_req_ready (link2_tx_req_ready),
    .chi_tx_req_flit  (link2_tx_req_flit),
    .chi_tx_snp_valid (link2_tx_snp_valid),
    .chi_tx_snp_ready (link2_tx_snp_ready),
    .chi_tx_snp_flit  (link2_tx_snp_flit),
    .chi_tx_rsp_valid (link2_tx_rsp_valid),
    .chi_tx_rsp_ready (link2_tx_rsp_ready),
    .chi_tx_rsp_flit  (link2_tx_rsp_flit),
    .chi_tx_dat_valid (link2_tx_dat_valid),
    .chi_tx_dat_ready (link2_tx_dat_ready),
    .chi_tx_dat_flit  (link2_tx_dat_flit),
    .chi_rx_req_valid (link2_rx_req_valid),
    .chi_rx_req_ready (link2_rx_req_ready),
    .chi_rx_req_flit  (link2_rx_req_flit),
    .chi_rx_snp_valid (link2_rx_snp_valid),
    .chi_rx_snp_ready (link2_rx_snp_ready),
    .chi_rx_snp_flit  (link2_rx_snp_flit),
    .chi_rx_rsp_valid (link2_rx_rsp_valid),
    .chi_rx_rsp_ready (link2_rx_rsp_ready),
    .chi_rx_rsp_flit  (link2_rx_rsp_flit),
    .chi_rx_dat_valid (link2_rx_dat_valid),
    .chi_rx_dat_ready (link2_rx_dat_ready),
    .chi_rx_dat_flit  (link2_rx_dat_flit),
    .c2c_tx_valid     (c2c2_tx_valid),
    .c2c_tx_data      (c2c2_tx_data),
    .c2c_tx_ctrl      (c2c2_tx_ctrl),
    .c2c_rx_valid     (c2c2_rx_valid),
    .c2c_rx_data      (c2c2_rx_data),
    .c2c_rx_ctrl      (c2c2_rx_ctrl),
    .ctl_enable       (link2_ctl_enable),
    .ctl_link_up      (link2_ctl_link_up),
    .evt_tx_msg       (evt_tx_msg[2]),
    .evt_rx_msg       (evt_rx_msg[2]),
    .evt_malformed    (evt_malformed[2]),
    .evt_fatal        (evt_fatal[2]),
    .ring_in_data     (inner_data[3]),
    .ring_in_frame    (inner_frame[3]),
    .ring_out_data    (inner_data[4]),
    .ring_out_frame   (inner_frame[4]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[47:32]),
    .scan_out         (scan_out[47:32])
  );

  // LINK 3
  wire        link3_tx_req_valid;
  wire        link3_tx_req_ready;
  wire [63:0] link3_tx_req_flit;
  wire        link3_tx_snp_valid;
  wire        link3_tx_snp_ready;
  wire [63:0] link3_tx_snp_flit;
  wire        link3_tx_rsp_valid;
  wire        link3_tx_rsp_ready;
  wire [63:0] link3_tx_rsp_flit;
  wire        link3_tx_dat_valid;
  wire        link3_tx_dat_ready;
  wire [319:0] link3_tx_dat_flit;
  wire        link3_rx_req_valid;
  wire        link3_rx_req_ready;
  wire [63:0] link3_rx_req_flit;
  wire        link3_rx_snp_valid;
  wire        link3_rx_snp_ready;
  wire [63:0] link3_rx_snp_flit;
  wire        link3_rx_rsp_valid;
  wire        link3_rx_rsp_ready;
  wire [63:0] link3_rx_rsp_flit;
  wire        link3_rx_dat_valid;
  wire        link3_rx_dat_ready;
  wire [319:0] link3_rx_dat_flit;
  wire        link3_ctl_link_up;
  wire        link3_ctl_enable;

  chi_slice #(
    .WIDTH (64)
  ) u_slice3_tx_req (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[3]),
    .scan_en   (scan_en),
    .in_valid  (slice3_tx_req_valid),
    .in_ready  (slice3_tx_req_ready),
    .in_data   (chi3_tx_req_flit),
    .out_valid (link3_tx_req_valid),
    .out_ready (link3_tx_req_ready),
    .out_data  (link3_tx_req_flit)
  );

  chi_slice #(
    .WIDTH (64)
  ) u_slice3_tx_snp (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[3]),
    .scan_en   (scan_en),
    .in_valid  (slice3_tx_snp_valid),
    .in_ready  (slice3_tx_snp_ready),
    .in_data   (chi3_tx_snp_flit),
    .out_valid (link3_tx_snp_valid),
    .out_ready (link3_tx_snp_ready),
    .out_data  (link3_tx_snp_flit)
  );

  chi_slice #(
    .WIDTH (64)
  ) u_slice3_tx_rsp (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[3]),
    .scan_en   (scan_en),
    .in_valid  (slice3_tx_rsp_valid),
    .in_ready  (slice3_tx_rsp_ready),
    .in_data   (chi3_tx_rsp_flit),
    .out_valid (link3_tx_rsp_valid),
    .out_ready (link3_tx_rsp_ready),
    .out_data  (link3_tx_rsp_flit)
  );

  chi_slice #(
    .WIDTH (320)
  ) u_slice3_tx_dat (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[3]),
    .scan_en   (scan_en),
    .in_valid  (slice3_tx_dat_valid),
    .in_ready  (slice3_tx_dat_ready),
    .in_data   (chi3_tx_dat_flit),
    .out_valid (link3_tx_dat_valid),
    .out_ready (link3_tx_dat_ready),
    .out_data  (link3_tx_dat_flit)
  );

  chi_slice #(
    .WIDTH (64)
  ) u_slice3_rx_req (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[3]),
    .scan_en   (scan_en),
    .in_valid  (link3_rx_req_valid),
    .in_ready  (link3_rx_req_ready),
    .in_data   (link3_rx_req_flit),
    .out_valid (chi3_rx_req_valid),
    .out_ready (chi3_rx_req_ready),
    .out_data  (chi3_rx_req_flit)
  );

  chi_slice #(
    .WIDTH (64)
  ) u_slice3_rx_snp (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[3]),
    .scan_en   (scan_en),
    .in_valid  (link3_rx_snp_valid),
    .in_ready  (link3_rx_snp_ready),
    .in_data   (link3_rx_snp_flit),
    .out_valid (chi3_rx_snp_valid),
    .out_ready (chi3_rx_snp_ready),
    .out_data  (chi3_rx_snp_flit)
  );

  chi_slice #(
    .WIDTH (64)
  ) u_slice3_rx_rsp (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[3]),
    .scan_en   (scan_en),
    .in_valid  (link3_rx_rsp_valid),
    .in_ready  (link3_rx_rsp_ready),
    .in_data   (link3_rx_rsp_flit),
    .out_valid (chi3_rx_rsp_valid),
    .out_ready (chi3_rx_rsp_ready),
    .out_data  (chi3_rx_rsp_flit)
  );

  chi_slice #(
    .WIDTH (320)
  ) u_slice3_rx_dat (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[3]),
    .scan_en   (scan_en),
    .in_valid  (link3_rx_dat_valid),
    .in_ready  (link3_rx_dat_ready),
    .in_data   (link3_rx_dat_flit),
    .out_valid (chi3_rx_dat_valid),
    .out_ready (chi3_rx_dat_ready),
    .out_data  (chi3_rx_dat_flit)
  );

  link_ctrl u_link_ctrl3 (
    .clk         (clk_core),
    .rst_n       (reset_core_local_link_n[3]),
    .link_up     (c2c3_link_up),
    .enable      (link_enable[3]),
    .evt_fatal   (evt_fatal[3]),
    .ctl_link_up (link3_ctl_link_up),
    .ctl_enable  (link3_ctl_enable),
    .fatal       (link_fatal[3])
  );

  c2c_link u_link3 (
    .clk_core         (clk_core),
    .clk_ring         (clk_ring),
    .rst_core_n       (reset_core_link_n[3]),
    .rst_ring_n       (reset_ring_link_n[3]),
    .chi_tx_req_valid (link3_tx_req_valid),
    .chi_tx_req_ready (link3_tx_req_ready),
    .chi_tx_req_flit  (link3_tx_req_flit),
    .chi_tx_snp_valid (link3_tx_snp_valid),
    .chi_tx_snp_ready (link3_tx_snp_ready),
    .chi_tx_snp_flit  (link3_tx_snp_flit),
    .chi_tx_rsp_valid (link3_tx_rsp_valid),
    .chi_tx_rsp_ready (link3_tx_rsp_ready),
    .chi_tx_rsp_flit  (link3_tx_rsp_flit),
    .chi_tx_dat_valid (link3_tx_dat_valid),
    .chi_tx_dat_ready (link3_tx_dat_ready),
    .chi_tx_dat_flit  (link3_tx_dat_flit),
    .chi_rx_req_valid (link3_rx_req_valid),
    .chi_rx_req_ready (link3_rx_req_ready),
    .chi_rx_req_flit  (link3_rx_req_flit),
    .chi_rx_snp_valid (link3_rx_snp_valid),
    .chi_rx_snp_ready (link3_rx_snp_ready),
    .chi_rx_snp_flit  (link3_rx_snp_flit),
    .chi_rx_rsp_valid (link3_rx_rsp_valid),
    .chi_rx_rsp_ready (link3_rx_rsp_ready),
    .chi_rx_rsp_flit  (link3_rx_rsp_flit),
    .chi_rx_dat_valid (link3_rx_dat_valid),
    .chi_rx_dat_ready (link3_rx_dat_ready),
    .chi_rx_dat_flit  (link3_rx_dat_flit),
    .c2c_tx_valid     (c2c3_tx_valid),
    .c2c_tx_data      (c2c3_tx_data),
    .c2c_tx_ctrl      (c2c3_tx_ctrl),
    .c2c_rx_valid     (c2c3_rx_valid),
    .c2c_rx_data      (c2c3_rx_data),
    .c2c_rx_ctrl      (c2c3_rx_ctrl),
    .ctl_enable       (link3_ctl_enable),
    .ctl_link_up      (link3_ctl_link_up),
    .evt_tx_msg       (evt_tx_msg[3]),
    .evt_rx_msg       (evt_rx_msg[3]),
    .evt_malformed    (evt_malformed[3]),
    .evt_fatal        (evt_fatal[3]),
    .ring_in_data     (inner_data[4]),
    .ring_in_frame    (inner_frame[4]),
    .ring_out_data    (inner_data[5]),
    .ring_out_frame   (inner_frame[5]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[63:48]),
    .scan_out         (scan_out[63:48])
  );

  // LINK 4
  wire        link4_tx_req_valid;
  wire        link4_tx_req_ready;
  wire [63:0] link4_tx_req_flit;
  wire        link4_tx_snp_valid;
  wire        link4_tx_snp_ready;
  wire [63:0] link4_tx_snp_flit;
  wire        link4_tx_rsp_valid;
  wire        link4_tx_rsp_ready;
  wire [63:0] link4_tx_rsp_flit;
  wire        link4_tx_dat_valid;
  wire        link4_tx_dat_ready;
  wire [319:0] link4_tx_dat_flit;
  wire        link4_rx_req_valid;
  wire        link4_rx_req_ready;
  wire [63:0] link4_rx_req_flit;
  wire        link4_rx_snp_valid;
  wire        link4_rx_snp_ready;
  wire [63:0] link4_rx_snp_flit;
  wire        link4_rx_rsp_valid;
  wire        link4_rx_rsp_ready;
  wire [63:0] link4_rx_rsp_flit;
  wire        link4_rx_dat_valid;
  wire        link4_rx_dat_ready;
  wire [319:0] link4_rx_dat_flit;
  wire        link4_ctl_link_up;
  wire        link4_ctl_enable;

  chi_slice #(
    .WIDTH (64)
  ) u_slice4_tx_req (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[4]),
    .scan_en   (scan_en),
    .in_valid  (slice4_tx_req_valid),
    .in_ready  (slice4_tx_req_ready),
    .in_data   (chi4_tx_req_flit),
    .out_valid (link4_tx_req_valid),
    .out_ready (link4_tx_req_ready),
    .out_data  (link4_tx_req_flit)
  );

  chi_slice #(
    .WIDTH (64)
  ) u_slice4_tx_snp (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[4]),
    .scan_en   (scan_en),
    .in_valid  (slice4_tx_snp_valid),
    .in_ready  (slice4_tx_snp_ready),
    .in_data   (chi4_tx_snp_flit),
    .out_valid (link4_tx_snp_valid),
    .out_ready (link4_tx_snp_ready),
    .out_data  (link4_tx_snp_flit)
  );

  chi_slice #(
    .WIDTH (64)
  ) u_slice4_tx_rsp (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[4]),
    .scan_en   (scan_en),
    .in_valid  (slice4_tx_rsp_valid),
    .in_ready  (slice4_tx_rsp_ready),
    .in_data   (chi4_tx_rsp_flit),
    .out_valid (link4_tx_rsp_valid),
    .out_ready (link4_tx_rsp_ready),
    .out_data  (link4_tx_rsp_flit)
  );

  chi_slice #(
    .WIDTH (320)
  ) u_slice4_tx_dat (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[4]),
    .scan_en   (scan_en),
    .in_valid  (slice4_tx_dat_valid),
    .in_ready  (slice4_tx_dat_ready),
    .in_data   (chi4_tx_dat_flit),
    .out_valid (link4_tx_dat_valid),
    .out_ready (link4_tx_dat_ready),
    .out_data  (link4_tx_dat_flit)
  );

  chi_slice #(
    .WIDTH (64)
  ) u_slice4_rx_req (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[4]),
    .scan_en   (scan_en),
    .in_valid  (link4_rx_req_valid),
    .in_ready  (link4_rx_req_ready),
    .in_data   (link4_rx_req_flit),
    .out_valid (chi4_rx_req_valid),
    .out_ready (chi4_rx_req_ready),
    .out_data  (chi4_rx_req_flit)
  );

  chi_slice #(
    .WIDTH (64)
  ) u_slice4_rx_snp (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[4]),
    .scan_en   (scan_en),
    .in_valid  (link4_rx_snp_valid),
    .in_ready  (link4_rx_snp_ready),
    .in_data   (link4_rx_snp_flit),
    .out_valid (chi4_rx_snp_valid),
    .out_ready (chi4_rx_snp_ready),
    .out_data  (chi4_rx_snp_flit)
  );

  chi_slice #(
    .WIDTH (64)
  ) u_slice4_rx_rsp (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[4]),
    .scan_en   (scan_en),
    .in_valid  (link4_rx_rsp_valid),
    .in_ready  (link4_rx_rsp_ready),
    .in_data   (link4_rx_rsp_flit),
    .out_valid (chi4_rx_rsp_valid),
    .out_ready (chi4_rx_rsp_ready),
    .out_data  (chi4_rx_rsp_flit)
  );

  chi_slice #(
    .WIDTH (320)
  ) u_slice4_rx_dat (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[4]),
    .scan_en   (scan_en),
    .in_valid  (link4_rx_dat_valid),
    .in_ready  (link4_rx_dat_ready),
    .in_data   (link4_rx_dat_flit),
    .out_valid (chi4_rx_dat_valid),
    .out_ready (chi4_rx_dat_ready),
    .out_data  (chi4_rx_dat_flit)
  );

  link_ctrl u_link_ctrl4 (
    .clk         (clk_core),
    .rst_n       (reset_core_local_link_n[4]),
    .link_up     (c2c4_link_up),
    .enable      (link_enable[4]),
    .evt_fatal   (evt_fatal[4]),
    .ctl_link_up (link4_ctl_link_up),
    .ctl_enable  (link4_ctl_enable),
    .fatal       (link_fatal[4])
  );

  c2c_link u_link4 (
    .clk_core         (clk_core),
    .clk_ring         (clk_ring),
    .rst_core_n       (reset_core_link_n[4]),
    .rst_ring_n       (reset_ring_link_n[4]),
    .chi_tx_req_valid (link4_tx_req_valid),
    .chi_tx_req_ready (link4_tx_req_ready),
    .chi_tx_req_flit  (link4_tx_req_flit),
    .chi_tx_snp_valid (link4_tx_snp_valid),
    .chi_tx_snp_ready (link4_tx_snp_ready),
    .chi_tx_snp_flit  (link4_tx_snp_flit),
    .chi_tx_rsp_valid (link4_tx_rsp_valid),
    .chi_tx_rsp_ready (link4_tx_rsp_ready),
    .chi_tx_rsp_flit  (link4_tx_rsp_flit),
    .chi_tx_dat_valid (link4_tx_dat_valid),
    .chi_tx_dat_ready (link4_tx_dat_ready),
    .chi_tx_dat_flit  (link4_tx_dat_flit),
    .chi_rx_req_valid (link4_rx_req_valid),
    .chi_rx_req_ready (link4_rx_req_ready),
    .chi_rx_req_flit  (link4_rx_req_flit),
    .chi_rx_snp_valid (link4_rx_snp_valid),
    .chi_rx_snp_ready (link4_rx_snp_ready),
    .chi_rx_snp_flit  (link4_rx_snp_flit),
    .chi_rx_rsp_valid (link4_rx_rsp_valid),
    .chi_rx_rsp_ready (link4_rx_rsp_ready),
    .chi_rx_rsp_flit  (link4_rx_rsp_flit),
    .chi_rx_dat_valid (link4_rx_dat_valid),
    .chi_rx_dat_ready (link4_rx_dat_ready),
    .chi_rx_dat_flit  (link4_rx_dat_flit),
    .c2c_tx_valid     (c2c4_tx_valid),
    .c2c_tx_data      (c2c4_tx_data),
    .c2c_tx_ctrl      (c2c4_tx_ctrl),
    .c2c_rx_valid     (c2c4_rx_valid),
    .c2c_rx_data      (c2c4_rx_data),
    .c2c_rx_ctrl      (c2c4_rx_ctrl),
    .ctl_enable       (link4_ctl_enable),
    .ctl_link_up      (link4_ctl_link_up),
    .evt_tx_msg       (evt_tx_msg[4]),
    .evt_rx_msg       (evt_rx_msg[4]),
    .evt_malformed    (evt_malformed[4]),
    .evt_fatal        (evt_fatal[4]),
    .ring_in_data     (inner_data[5]),
    .ring_in_frame    (inner_frame[5]),
    .ring_out_data    (inner_data[6]),
    .ring_out_frame   (inner_frame[6]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[79:64]),
    .scan_out         (scan_out[79:64])
  );

  // LINK 5
  wire        link5_tx_req_valid;
  wire        link5_tx_req_ready;
  wire [63:0] link5_tx_req_flit;
  wire        link5_tx_snp_valid;
  wire        link5_tx_snp_ready;
  wire [63:0] link5_tx_snp_flit;
  wire        link5_tx_rsp_valid;
  wire        link5_tx_rsp_ready;
  wire [63:0] link5_tx_rsp_flit;
  wire        link5_tx_dat_valid;
  wire        link5_tx_dat_ready;
  wire [319:0] link5_tx_dat_flit;
  wire        link5_rx_req_valid;
  wire        link5_rx_req_ready;
  wire [63:0] link5_rx_req_flit;
  wire        link5_rx_snp_valid;
  wire        link5_rx_snp_ready;
  wire [63:0] link5_rx_snp_flit;
  wire        link5_rx_rsp_valid;
  wire        link5_rx_rsp_ready;
  wire [63:0] link5_rx_rsp_flit;
  wire        link5_rx_dat_valid;
  wire        link5_rx_dat_ready;
  wire [319:0] link5_rx_dat_flit;
  wire        link5_ctl_link_up;
  wire        link5_ctl_enable;

  chi_slice #(
    .WIDTH (64)
  ) u_slice5_tx_req (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[5]),
    .scan_en   (scan_en),
    .in_valid  (slice5_tx_req_valid),
    .in_ready  (slice5_tx_req_ready),
    .in_data   (chi5_tx_req_flit),
    .out_valid (link5_tx_req_valid),
    .out_ready (link5_tx_req_ready),
    .out_data  (link5_tx_req_flit)
  );

  chi_slice #(
    .WIDTH (64)
  ) u_slice5_tx_snp (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[5]),
    .scan_en   (scan_en),
    .in_valid  (slice5_tx_snp_valid),
    .in_ready  (slice5_tx_snp_ready),
    .in_data   (chi5_tx_snp_flit),
    .out_valid (link5_tx_snp_valid),
    .out_ready (link5_tx_snp_ready),
    .out_data  (link5_tx_snp_flit)
  );

  chi_slice #(
    .WIDTH (64)
  ) u_slice5_tx_rsp (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[5]),
    .scan_en   (scan_en),
    .in_valid  (slice5_tx_rsp_valid),
    .in_ready  (slice5_tx_rsp_ready),
    .in_data   (chi5_tx_rsp_flit),
    .out_valid (link5_tx_rsp_valid),
    .out_ready (link5_tx_rsp_ready),
    .out_data  (link5_tx_rsp_flit)
  );

  chi_slice #(
    .WIDTH (320)
  ) u_slice5_tx_dat (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[5]),
    .scan_en   (scan_en),
    .in_valid  (slice5_tx_dat_valid),
    .in_ready  (slice5_tx_dat_ready),
    .in_data   (chi5_tx_dat_flit),
    .out_valid (link5_tx_dat_valid),
    .out_ready (link5_tx_dat_ready),
    .out_data  (link5_tx_dat_flit)
  );

  chi_slice #(
    .WIDTH (64)
  ) u_slice5_rx_req (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[5]),
    .scan_en   (scan_en),
    .in_valid  (link5_rx_req_valid),
    .in_ready  (link5_rx_req_ready),
    .in_data   (link5_rx_req_flit),
    .out_valid (chi5_rx_req_valid),
    .out_ready (chi5_rx_req_ready),
    .out_data  (chi5_rx_req_flit)
  );

  chi_slice #(
    .WIDTH (64)
  ) u_slice5_rx_snp (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[5]),
    .scan_en   (scan_en),
    .in_valid  (link5_rx_snp_valid),
    .in_ready  (link5_rx_snp_ready),
    .in_data   (link5_rx_snp_flit),
    .out_valid (chi5_rx_snp_valid),
    .out_ready (chi5_rx_snp_ready),
    .out_data  (chi5_rx_snp_flit)
  );

  chi_slice #(
    .WIDTH (64)
  ) u_slice5_rx_rsp (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[5]),
    .scan_en   (scan_en),
    .in_valid  (link5_rx_rsp_valid),
    .in_ready  (link5_rx_rsp_ready),
    .in_data   (link5_rx_rsp_flit),
    .out_valid (chi5_rx_rsp_valid),
    .out_ready (chi5_rx_rsp_ready),
    .out_data  (chi5_rx_rsp_flit)
  );

  chi_slice #(
    .WIDTH (320)
  ) u_slice5_rx_dat (
    .clk       (clk_core),
    .rst_n     (reset_core_local_link_n[5]),
    .scan_en   (scan_en),
    .in_valid  (link5_rx_dat_valid),
    .in_ready  (link5_rx_dat_ready),
    .in_data   (link5_rx_dat_flit),
    .out_valid (chi5_rx_dat_valid),
    .out_ready (chi5_rx_dat_ready),
    .out_data  (chi5_rx_dat_flit)
  );

  link_ctrl u_link_ctrl5 (
    .clk         (clk_core),
    .rst_n       (reset_core_local_link_n[5]),
    .link_up     (c2c5_link_up),
    .enable      (link_enable[5]),
    .evt_fatal   (evt_fatal[5]),
    .ctl_link_up (link5_ctl_link_up),
    .ctl_enable  (link5_ctl_enable),
    .fatal       (link_fatal[5])
  );

  c2c_link u_link5 (
    .clk_core         (clk_core),
    .clk_ring         (clk_ring),
    .rst_core_n       (reset_core_link_n[5]),
    .rst_ring_n       (reset_ring_link_n[5]),
    .chi_tx_req_valid (link5_tx_req_valid),
    .chi_tx_req_ready (link5_tx_req_ready),
    .chi_tx_req_flit  (link5_tx_req_flit),
    .chi_tx_snp_valid (link5_tx_snp_valid),
    .chi_tx_snp_ready (link5_tx_snp_ready),
    .chi_tx_snp_flit  (link5_tx_snp_flit),
    .chi_tx_rsp_valid (link5_tx_rsp_valid),
    .chi_tx_rsp_ready (link5_tx_rsp_ready),
    .chi_tx_rsp_flit  (link5_tx_rsp_flit),
    .chi_tx_dat_valid (link5_tx_dat_valid),
    .chi_tx_dat_ready (link5_tx_dat_ready),
    .chi_tx_dat_flit  (link5_tx_dat_flit),
    .chi_rx_req_valid (link5_rx_req_valid),
    .chi_rx_req_ready (link5_rx_req_ready),
    .chi_rx_req_flit  (link5_rx_req_flit),
    .chi_rx_snp_valid (link5_rx_snp_valid),
    .chi_rx_snp_ready (link5_rx_snp_ready),
    .chi_rx_snp_flit  (link5_rx_snp_flit),
    .chi_rx_rsp_valid (link5_rx_rsp_valid),
    .chi_rx_rsp_ready (link5_rx_rsp_ready),
    .chi_rx_rsp_flit  (link5_rx_rsp_flit),
    .chi_rx_dat_valid (link5_rx_dat_valid),
    .chi_rx_dat_ready (link5_rx_dat_ready),
    .chi_rx_dat_flit  (link5_rx_dat_flit),
    .c2c_tx_valid     (c2c5_tx_valid),
    .c2c_tx_data      (c2c5_tx_data),
    .c2c_tx_ctrl      (c2c5_tx_ctrl),
    .c2c_rx_valid     (c2c5_rx_valid),
    .c2c_rx_data      (c2c5_rx_data),
    .c2c_rx_ctrl      (c2c5_rx_ctrl),
    .ctl_enable       (link5_ctl_enable),
    .ctl_link_up      (link5_ctl_link_up),
    .evt_tx_msg       (evt_tx_msg[5]),
    .evt_rx_msg       (evt_rx_msg[5]),
    .evt_malformed    (evt_malformed[5]),
    .evt_fatal        (evt_fatal[5]),
    .ring_in_data     (inner_data[6]),
    .ring_in_frame    (inner_frame[6]),
    .ring_out_data    (inner_data[7]),
    .ring_out_frame   (inner_frame[7]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[95:80]),
    .scan_out         (scan_out[95:80])
  );

  // TOP SCAN CHAINS
  // The top's own chains are stitched after synthesis, so their ports stay open here.
  wire unused_scan_in = &{1'b0, scan_in[103:96]};

  assign scan_out[103:96] = 8'd0;

endmodule
