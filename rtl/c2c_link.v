// Link partition: packs CHI flits into containers and unpacks the received ones.
module c2c_link #(
  parameter HDR_DEPTH = 16
) (
  input          clk_core,
  input          clk_ring,
  input          rst_core_n,
  input          rst_ring_n,

  input          chi_tx_req_valid,
  input  [63:0]  chi_tx_req_flit,
  output         chi_tx_req_ready,
  input          chi_tx_snp_valid,
  input  [63:0]  chi_tx_snp_flit,
  output         chi_tx_snp_ready,
  input          chi_tx_rsp_valid,
  input  [63:0]  chi_tx_rsp_flit,
  output         chi_tx_rsp_ready,
  input          chi_tx_dat_valid,
  input  [319:0] chi_tx_dat_flit,
  output         chi_tx_dat_ready,

  output         chi_rx_req_valid,
  output [63:0]  chi_rx_req_flit,
  input          chi_rx_req_ready,
  output         chi_rx_snp_valid,
  output [63:0]  chi_rx_snp_flit,
  input          chi_rx_snp_ready,
  output         chi_rx_rsp_valid,
  output [63:0]  chi_rx_rsp_flit,
  input          chi_rx_rsp_ready,
  output         chi_rx_dat_valid,
  output [319:0] chi_rx_dat_flit,
  input          chi_rx_dat_ready,

  output         c2c_tx_valid,
  output [511:0] c2c_tx_data,
  output [15:0]  c2c_tx_ctrl,
  input          c2c_rx_valid,
  input  [511:0] c2c_rx_data,
  input  [15:0]  c2c_rx_ctrl,

  input          ctl_enable,
  input          ctl_link_up,
  output         evt_tx_msg,
  output         evt_rx_msg,
  output         evt_malformed,
  output         evt_fatal,

  input  [7:0]   ring_in_data,
  input          ring_in_frame,
  output [7:0]   ring_out_data,
  output         ring_out_frame,

  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  localparam TX_DEPTH       = (HDR_DEPTH < 4) ? 4 : HDR_DEPTH;
  // A DAT flit holds its header entry for six cycles, so eight entries keep
  // one beat a cycle at every accepted depth.
  localparam DAT_DEPTH      = (TX_DEPTH < 8) ? 8 : TX_DEPTH;
  localparam RX_DEPTH       = HDR_DEPTH + 4;
  localparam HEADER_CREDITS = HDR_DEPTH + 4;
  localparam DATA_CREDITS   = 128;

  // RESETS
  // The last stage of each reset tree sits here. The partition is active one
  // cycle after the core reset stage is sampled high, and stops at once when
  // it is sampled low.
  reg  core_reset_q;
  reg  active_q;
  reg  ring_reset_q;
  wire active_next;

  assign active_next = rst_core_n & core_reset_q;

  always @(posedge clk_core) begin
    core_reset_q <= rst_core_n;
    active_q <= active_next;
  end

  always @(posedge clk_ring) begin
    ring_reset_q <= rst_ring_n;
  end

  // LINK CONTROL INPUTS
  reg enable_q;
  reg link_up_q;

  always @(posedge clk_core) begin
    if (!core_reset_q) begin
      enable_q <= 1'b0;
      link_up_q <= 1'b0;
    end else begin
      enable_q <= ctl_enable;
      link_up_q <= ctl_link_up;
    end
  end

  // TRANSMIT
  wire [TX_DEPTH*64-1:0] req_entries;
  wire [TX_DEPTH*64-1:0] snp_entries;
  wire [TX_DEPTH*64-1:0] rsp_entries;
  wire [DAT_DEPTH*74-1:0] dat_entries;
  wire [TX_DEPTH-1:0]    req_head;
  wire [TX_DEPTH-1:0]    snp_head;
  wire [TX_DEPTH-1:0]    rsp_head;
  wire [3:0]             req_level;
  wire [3:0]             snp_level;
  wire [3:0]             rsp_level;
  wire [4:0]             req_pop;
  wire [4:0]             snp_pop;
  wire [4:0]             rsp_pop;
  wire                   dat_pop;
  wire                   dat_write;
  wire                   payload_write_valid;
  wire [6:0]             payload_write_index;
  wire [255:0]           payload_write_data;
  wire                   payload_read_valid;
  wire [6:0]             payload_read_index;
  wire                   payload_read_load;
  wire [255:0]           payload_data;

  wire [1:0]             state;
  wire                   up;
  wire                   fatal;
  wire                   fatal_next;
  wire [1:0]             state_code;

  wire [3:0]             req_credit;
  wire [3:0]             snp_credit;
  wire [3:0]             rsp_credit;
  wire                   dat_credit;
  wire [3:0]             return_now;
  wire [3:0]             return_send;

  assign state_code = fatal ? 2'd0 : state;

  tx_ingress #(
    .DEPTH     (TX_DEPTH),
    .DAT_DEPTH (DAT_DEPTH)
  ) u_tx_ingress (
    .clk                 (clk_core),
    .rst_n               (core_reset_q),
    .scan_en             (scan_en),
    .active_next         (active_next),
    .fatal_next          (fatal_next),
    .chi_tx_req_valid    (chi_tx_req_valid),
    .chi_tx_req_flit     (chi_tx_req_flit),
    .chi_tx_req_ready    (chi_tx_req_ready),
    .chi_tx_snp_valid    (chi_tx_snp_valid),
    .chi_tx_snp_flit     (chi_tx_snp_flit),
    .chi_tx_snp_ready    (chi_tx_snp_ready),
    .chi_tx_rsp_valid    (chi_tx_rsp_valid),
    .chi_tx_rsp_flit     (chi_tx_rsp_flit),
    .chi_tx_rsp_ready    (chi_tx_rsp_ready),
    .chi_tx_dat_valid    (chi_tx_dat_valid),
    .chi_tx_dat_flit     (chi_tx_dat_flit),
    .chi_tx_dat_ready    (chi_tx_dat_ready),
    .req_pop             (req_pop),
    .snp_pop             (snp_pop),
    .rsp_pop             (rsp_pop),
    .dat_pop             (dat_pop),
    .req_entries         (req_entries),
    .req_head            (req_head),
    .req_level           (req_level),
    .snp_entries         (snp_entries),
    .snp_head            (snp_head),
    .snp_level           (snp_level),
    .rsp_entries         (rsp_entries),
    .rsp_head            (rsp_head),
    .rsp_level           (rsp_level),
    .dat_entries         (dat_entries),
    .dat_write           (dat_write),
    .payload_write_valid (payload_write_valid),
    .payload_write_index (payload_write_index),
    .payload_write_data  (payload_write_data)
  );

  tx_data_queue u_tx_data_queue (
    .clk         (clk_core),
    .rst_n       (core_reset_q),
    .scan_en     (scan_en),
    .write_valid (payload_write_valid),
    .write_index (payload_write_index),
    .write_data  (payload_write_data),
    .read_valid  (payload_read_valid),
    .read_index  (payload_read_index),
    .read_load   (payload_read_load),
    .read_data   (payload_data)
  );

  tx_packer #(
    .DEPTH     (TX_DEPTH),
    .DAT_DEPTH (DAT_DEPTH)
  ) u_tx_packer (
    .clk                (clk_core),
    .rst_n              (core_reset_q),
    .scan_en            (scan_en),
    .up                 (up),
    .state_code         (state_code),
    .req_entries        (req_entries),
    .req_head           (req_head),
    .req_level          (req_level),
    .snp_entries        (snp_entries),
    .snp_head           (snp_head),
    .snp_level          (snp_level),
    .rsp_entries        (rsp_entries),
    .rsp_head           (rsp_head),
    .rsp_level          (rsp_level),
    .dat_entries        (dat_entries),
    .dat_write          (dat_write),
    .req_pop            (req_pop),
    .snp_pop            (snp_pop),
    .rsp_pop            (rsp_pop),
    .dat_pop            (dat_pop),
    .payload_read_valid (payload_read_valid),
    .payload_read_index (payload_read_index),
    .payload_read_load  (payload_read_load),
    .payload_data       (payload_data),
    .req_credit         (req_credit),
    .snp_credit         (snp_credit),
    .rsp_credit         (rsp_credit),
    .dat_credit         (dat_credit),
    .return_now         (return_now),
    .return_send        (return_send),
    .c2c_tx_data        (c2c_tx_data),
    .c2c_tx_ctrl        (c2c_tx_ctrl),
    .evt_tx_msg         (evt_tx_msg)
  );

  assign c2c_tx_valid = active_q;

  // RECEIVE
  wire         rx_valid;
  wire [1:0]   rx_state;
  wire [3:0]   rx_return;
  wire         format_basic;
  wire         format_full;
  wire         has_message;
  wire         has_return;
  wire         accept;
  wire         advance;
  wire         data_allocate;
  wire         count_on_entry;
  wire         overflow;
  wire         header_overflow;
  wire         data_overflow;
  wire         queue_overflow;
  wire [2:0]   fatal_cause;
  wire         req_free;
  wire         snp_free;
  wire         rsp_free;
  wire         dat_free;
  wire         data_write_valid;
  wire [255:0] data_write_data;
  wire [63:0]  data_write_descriptor;
  wire [31:0]  credit_levels;

  rx_unpacker #(
    .DEPTH (RX_DEPTH)
  ) u_rx_unpacker (
    .clk                   (clk_core),
    .rst_n                 (core_reset_q),
    .scan_en               (scan_en),
    .active                (active_q),
    .active_next           (active_next),
    .c2c_rx_valid          (c2c_rx_valid),
    .c2c_rx_data           (c2c_rx_data),
    .c2c_rx_ctrl           (c2c_rx_ctrl),
    .rx_valid              (rx_valid),
    .rx_state              (rx_state),
    .rx_return             (rx_return),
    .format_basic          (format_basic),
    .format_full           (format_full),
    .has_message           (has_message),
    .has_return            (has_return),
    .accept                (accept),
    .advance               (advance),
    .chi_rx_req_valid      (chi_rx_req_valid),
    .chi_rx_req_flit       (chi_rx_req_flit),
    .chi_rx_req_ready      (chi_rx_req_ready),
    .chi_rx_snp_valid      (chi_rx_snp_valid),
    .chi_rx_snp_flit       (chi_rx_snp_flit),
    .chi_rx_snp_ready      (chi_rx_snp_ready),
    .chi_rx_rsp_valid      (chi_rx_rsp_valid),
    .chi_rx_rsp_flit       (chi_rx_rsp_flit),
    .chi_rx_rsp_ready      (chi_rx_rsp_ready),
    .req_free              (req_free),
    .snp_free              (snp_free),
    .rsp_free              (rsp_free),
    .header_overflow       (header_overflow),
    .data_write_valid      (data_write_valid),
    .data_allocate         (data_allocate),
    .data_write_data       (data_write_data),
    .data_write_descriptor (data_write_descriptor),
    .evt_rx_msg            (evt_rx_msg)
  );

  rx_reassembly u_rx_reassembly (
    .clk              (clk_core),
    .rst_n            (core_reset_q),
    .scan_en          (scan_en),
    .active_next      (active_next),
    .write_valid      (data_write_valid),
    .allocate         (data_allocate),
    .write_data       (data_write_data),
    .write_descriptor (data_write_descriptor),
    .chi_rx_dat_valid (chi_rx_dat_valid),
    .chi_rx_dat_flit  (chi_rx_dat_flit),
    .chi_rx_dat_ready (chi_rx_dat_ready),
    .free             (dat_free),
    .overflow         (data_overflow)
  );

  assign queue_overflow = header_overflow | data_overflow;

  // LINK STATE AND CREDITS
  link_state u_link_state (
    .clk            (clk_core),
    .rst_n          (core_reset_q),
    .enable         (enable_q),
    .link_up        (link_up_q),
    .rx_valid       (rx_valid),
    .rx_state       (rx_state),
    .format_basic   (format_basic),
    .format_full    (format_full),
    .has_message    (has_message),
    .has_return     (has_return),
    .overflow       (overflow),
    .queue_overflow (queue_overflow),
    .state          (state),
    .up             (up),
    .fatal          (fatal),
    .fatal_next     (fatal_next),
    .accept         (accept),
    .advance        (advance),
    .count_on_entry (count_on_entry),
    .fatal_cause    (fatal_cause),
    .evt_malformed  (evt_malformed),
    .evt_fatal      (evt_fatal)
  );

  credit_ctrl #(
    .HEADER_CREDITS (HEADER_CREDITS),
    .DATA_CREDITS   (DATA_CREDITS)
  ) u_credit_ctrl (
    .clk            (clk_core),
    .rst_n          (core_reset_q),
    .up             (up),
    .rx_valid       (rx_valid),
    .rx_return      (rx_return),
    .count_on_entry (count_on_entry),
    .req_spend      (req_pop),
    .snp_spend      (snp_pop),
    .rsp_spend      (rsp_pop),
    .dat_spend      (dat_pop),
    .return_now     (return_now),
    .req_credit     (req_credit),
    .snp_credit     (snp_credit),
    .rsp_credit     (rsp_credit),
    .dat_credit     (dat_credit),
    .overflow       (overflow),
    .req_free       (req_free),
    .snp_free       (snp_free),
    .rsp_free       (rsp_free),
    .dat_free       (dat_free),
    .return_send    (return_send),
    .credit_levels  (credit_levels)
  );

  // REGISTER RING
  wire        reg_valid;
  wire        reg_write;
  wire [6:0]  reg_addr;
  wire [31:0] reg_wdata;
  wire [31:0] reg_rdata;
  wire        reg_error;

  ring_node u_ring_node (
    .clk_ring       (clk_ring),
    .ring_rst_n     (ring_reset_q),
    .clk_core       (clk_core),
    .core_rst_n     (core_reset_q),
    .scan_en        (scan_en),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error)
  );

  link_regs u_link_regs (
    .clk           (clk_core),
    .rst_n         (core_reset_q),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error),
    .state         (state),
    .link_up       (link_up_q),
    .enable        (enable_q),
    .fatal_cause   (fatal_cause),
    .credit_levels (credit_levels)
  );

  // TEST
  // The chains are stitched after synthesis.
  assign scan_out = 16'd0;

endmodule
