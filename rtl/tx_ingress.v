// Transmit ingress: CHI input registers, message queues and data compaction.
module tx_ingress #(
  parameter DEPTH = 12,
  parameter DAT_DEPTH = 12
) (
  input                   clk,
  input                   rst_n,
  input                   scan_en,
  input                   active_next,
  input                   fatal_next,

  input                   chi_tx_req_valid,
  input  [63:0]           chi_tx_req_flit,
  output                  chi_tx_req_ready,
  input                   chi_tx_snp_valid,
  input  [63:0]           chi_tx_snp_flit,
  output                  chi_tx_snp_ready,
  input                   chi_tx_rsp_valid,
  input  [63:0]           chi_tx_rsp_flit,
  output                  chi_tx_rsp_ready,
  input                   chi_tx_dat_valid,
  input  [319:0]          chi_tx_dat_flit,
  output                  chi_tx_dat_ready,

  input  [4:0]            req_pop,       // one-hot counts
  input  [4:0]            snp_pop,
  input  [4:0]            rsp_pop,
  input                   dat_pop,
  output [DEPTH*64-1:0]   req_entries,
  output [DEPTH-1:0]      req_head,
  output [3:0]            req_level,      // queue holds at least 1, 2, 3, 4
  output [DEPTH*64-1:0]   snp_entries,
  output [DEPTH-1:0]      snp_head,
  output [3:0]            snp_level,
  output [DEPTH*64-1:0]   rsp_entries,
  output [DEPTH-1:0]      rsp_head,
  output [3:0]            rsp_level,
  output [DAT_DEPTH*74-1:0] dat_entries,   // header, payload index, data granules
  output                  dat_write,

  output                  payload_write_valid,
  output [6:0]            payload_write_index,
  output [255:0]          payload_write_data
);

  // HEADER CHANNELS (REQ, SNP, RSP)
  wire [2:0]     header_valid;
  wire [3*64-1:0] header_flit;
  wire [2:0]     header_ready;
  wire [3*5-1:0] header_pop;
  wire [3*DEPTH*64-1:0] header_entries;
  wire [3*DEPTH-1:0]    header_head;
  wire [3*4-1:0]        header_level;

  assign header_valid = {chi_tx_rsp_valid, chi_tx_snp_valid, chi_tx_req_valid};
  assign header_flit = {chi_tx_rsp_flit, chi_tx_snp_flit, chi_tx_req_flit};
  assign header_pop = {rsp_pop, snp_pop, req_pop};

  genvar channel;
  generate
    for (channel = 0; channel < 3; channel = channel + 1) begin : gen_header
      reg         in_valid_q;
      reg         ready_q;
      reg  [63:0] in_flit_q;
      wire [4:0]  count;
      wire [4:0]  used;
      wire        accept;
      wire        clk_input;
      wire [4:0]  pop;

      // The queue count and the input register give the entries in use. The
      // ready is a register, and the late valid only picks between two
      // precomputed values, so a pop shows one cycle later.
      assign pop = header_pop[5*channel +: 5];
      assign used = count + {4'd0, in_valid_q};
      assign header_ready[channel] = ready_q;
      assign accept = header_valid[channel] & header_ready[channel];

      always @(posedge clk) begin
        if (!rst_n) begin
          in_valid_q <= 1'b0;
          ready_q <= 1'b0;
        end else begin
          in_valid_q <= accept;
          if (accept) begin
            ready_q <= active_next & ~fatal_next & (used < DEPTH - 1);
          end else begin
            ready_q <= active_next & ~fatal_next & (used < DEPTH);
          end
        end
      end

      // The input register loads whenever the channel is ready, and the
      // valid flag says whether the load counts. The valid comes late from
      // the port, too late for a clock gate's enable.
      clock_gate u_input_gate (
        .clk         (clk),
        .enable      (ready_q),
        .test_enable (scan_en),
        .gated_clk   (clk_input)
      );

      always @(posedge clk_input) begin
        in_flit_q <= header_flit[64*channel +: 64];
      end

      tx_header_queue #(
        .WIDTH (64),
        .DEPTH (DEPTH)
      ) u_queue (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .write_enable (in_valid_q),
        .write_data   (in_flit_q),
        .pop          (pop),
        .entries      (header_entries[DEPTH*64*channel +: DEPTH*64]),
        .head         (header_head[DEPTH*channel +: DEPTH]),
        .count        (count),
        .level        (header_level[4*channel +: 4])
      );

    end
  endgenerate

  assign chi_tx_req_ready = header_ready[0];
  assign chi_tx_snp_ready = header_ready[1];
  assign chi_tx_rsp_ready = header_ready[2];
  assign req_entries = header_entries[0 +: DEPTH*64];
  assign snp_entries = header_entries[DEPTH*64 +: DEPTH*64];
  assign rsp_entries = header_entries[2*DEPTH*64 +: DEPTH*64];
  assign req_head = header_head[0 +: DEPTH];
  assign snp_head = header_head[DEPTH +: DEPTH];
  assign rsp_head = header_head[2*DEPTH +: DEPTH];
  assign req_level = header_level[0 +: 4];
  assign snp_level = header_level[4 +: 4];
  assign rsp_level = header_level[8 +: 4];

  // DAT INPUT REGISTER
  reg          dat_valid_q;
  reg  [319:0] dat_flit_q;
  reg  [4:0]   dat_count_q;
  reg          dat_ready_q;
  wire [4:0]   dat_used;
  reg  [6:0]   payload_tail_q;
  wire         dat_accept;
  wire         clk_dat_input;

  assign dat_used = dat_count_q + {4'd0, dat_valid_q};
  assign chi_tx_dat_ready = dat_ready_q;
  assign dat_accept = chi_tx_dat_valid & chi_tx_dat_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      dat_valid_q <= 1'b0;
      dat_count_q <= 5'd0;
      dat_ready_q <= 1'b0;
      payload_tail_q <= 7'd0;
    end else begin
      if (dat_accept) begin
        dat_ready_q <= active_next & ~fatal_next & (dat_used < DAT_DEPTH - 1);
      end else begin
        dat_ready_q <= active_next & ~fatal_next & (dat_used < DAT_DEPTH);
      end
      dat_valid_q <= dat_accept;
      dat_count_q <= dat_count_q + {4'd0, dat_valid_q} - {4'd0, dat_pop};
      if (dat_valid_q) begin
        payload_tail_q <= payload_tail_q + 7'd1;
      end
    end
  end

  // Loads whenever ready, as the header channels' input registers do.
  clock_gate u_dat_input_gate (
    .clk         (clk),
    .enable      (dat_ready_q),
    .test_enable (scan_en),
    .gated_clk   (clk_dat_input)
  );

  always @(posedge clk_dat_input) begin
    dat_flit_q <= chi_tx_dat_flit;
  end

  // COMPACTION
  // The j-th valid word goes to row word 8-2N+j, so the row is the top four
  // granules of the container and needs no shift in the packer.
  wire [7:0]   mask;
  reg  [3:0]   valid_words;
  reg  [2:0]   granules;
  reg  [2:0]   prefix [0:7];
  reg  [255:0] compacted;
  reg  [255:0] row;
  integer      word;
  integer      below;
  integer      target;

  assign mask = dat_flit_q[7:0];

  always @* begin
    valid_words = 4'd0;
    for (word = 0; word < 8; word = word + 1) begin
      valid_words = valid_words + {3'd0, mask[word]};
    end
    granules = valid_words[3:1] + {2'd0, valid_words[0]};
  end

  always @* begin
    for (word = 0; word < 8; word = word + 1) begin
      prefix[word] = 3'd0;
      for (below = 0; below < word; below = below + 1) begin
        prefix[word] = prefix[word] + {2'd0, mask[below]};
      end
    end
  end

  always @* begin
    compacted = 256'd0;
    for (target = 0; target < 8; target = target + 1) begin
      for (word = 0; word < 8; word = word + 1) begin
        if (mask[word] && (prefix[word] == target[2:0])) begin
          compacted[32*target +: 32] = compacted[32*target +: 32] | dat_flit_q[64+32*word +: 32];
        end
      end
    end
  end

  always @* begin
    case (granules)
      3'd4:    row = compacted;
      3'd3:    row = {compacted[191:0], 64'd0};
      3'd2:    row = {compacted[127:0], 128'd0};
      3'd1:    row = {compacted[63:0], 192'd0};
      default: row = 256'd0;
    endcase
  end

  // DAT HEADER QUEUE
  // Entries leave in order through the packer's own pointers, so this queue
  // keeps only its tail.
  localparam [DAT_DEPTH-1:0] FIRST = {{(DAT_DEPTH-1){1'b0}}, 1'b1};

  reg  [DAT_DEPTH-1:0] dat_tail_q;   // one-hot

  always @(posedge clk) begin
    if (!rst_n) begin
      dat_tail_q <= FIRST;
    end else begin
      if (dat_valid_q) begin
        dat_tail_q <= {dat_tail_q[DAT_DEPTH-2:0], dat_tail_q[DAT_DEPTH-1]};
      end
    end
  end

  genvar entry;
  generate
    for (entry = 0; entry < DAT_DEPTH; entry = entry + 1) begin : gen_dat_entry
      wire        clk_entry;
      reg  [73:0] data_q;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (dat_valid_q & dat_tail_q[entry]),
        .test_enable (scan_en),
        .gated_clk   (clk_entry)
      );

      always @(posedge clk_entry) begin
        data_q <= {granules, payload_tail_q, dat_flit_q[63:0]};
      end

      assign dat_entries[74*entry +: 74] = data_q;
    end
  endgenerate

  assign dat_write = dat_valid_q;
  assign payload_write_valid = dat_valid_q;
  assign payload_write_index = payload_tail_q;
  assign payload_write_data = row;

endmodule
