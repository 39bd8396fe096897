// Transmit packer: message select under credits and the container registers.
module tx_packer #(
  parameter DEPTH = 12,
  parameter DAT_DEPTH = 12
) (
  input                  clk,
  input                  rst_n,
  input                  scan_en,
  input                  up,
  input  [1:0]           state_code,

  input  [DEPTH*64-1:0]  req_entries,
  input  [DEPTH-1:0]     req_head,
  input  [3:0]           req_level,      // queue holds at least 1, 2, 3, 4
  input  [DEPTH*64-1:0]  snp_entries,
  input  [DEPTH-1:0]     snp_head,
  input  [3:0]           snp_level,
  input  [DEPTH*64-1:0]  rsp_entries,
  input  [DEPTH-1:0]     rsp_head,
  input  [3:0]           rsp_level,
  input  [DAT_DEPTH*74-1:0] dat_entries,
  input                  dat_write,
  output [4:0]           req_pop,         // one-hot counts
  output [4:0]           snp_pop,
  output [4:0]           rsp_pop,
  output                 dat_pop,

  output                 payload_read_valid,
  output [6:0]           payload_read_index,
  output                 payload_read_load,
  input  [255:0]         payload_data,

  input  [3:0]           req_credit,      // counter at least 1, 2, 3, 4
  input  [3:0]           snp_credit,
  input  [3:0]           rsp_credit,
  input                  dat_credit,
  input  [3:0]           return_now,      // returns in the received container (REQ, SNP, RSP, DAT)
  input  [3:0]           return_send,     // returns for the next container

  output [511:0]         c2c_tx_data,
  output [15:0]          c2c_tx_ctrl,
  output                 evt_tx_msg
);

  localparam [DAT_DEPTH-1:0] FIRST = {{(DAT_DEPTH-1){1'b0}}, 1'b1};

  integer level;
  integer granule;
  integer offset;
  integer entry;

  // DAT STAGING STATE
  // A payload moves from the read issue register (issue) to the held macro
  // output (access) and into the staging register (staged). The macro output
  // holds until the next read, so it serves as a second entry.
  reg  [DAT_DEPTH-1:0] next_pointer_q;     // next DAT header to read
  reg  [4:0]       unissued_q;
  reg              issue_valid_q;
  reg  [DAT_DEPTH-1:0] issue_pointer_q;
  reg  [2:0]       issue_granules_q;
  reg              access_valid_q;
  reg  [DAT_DEPTH-1:0] access_pointer_q;
  reg  [2:0]       access_granules_q;
  reg              staged_valid_q;
  reg  [2:0]       staged_granules_q;
  reg  [63:0]      staged_header_q;

  // SELECT REGISTERS
  reg  [4*DEPTH-1:0] req_select_q;
  reg  [4*DEPTH-1:0] snp_select_q;
  reg  [4*DEPTH-1:0] rsp_select_q;
  reg  [7:3]         header_at_q;
  reg                dat_select_q;
  reg  [2:0]         req_number_q;
  reg  [2:0]         snp_number_q;
  reg  [2:0]         rsp_number_q;
  reg  [2:0]         dat_granules_q;
  reg  [7:0]         used_q;        // granules that the select fills

  // DAT ENTRY FIELDS
  reg  [63:0]      access_header;
  reg  [6:0]       next_index;
  reg  [2:0]       next_granules;

  always @* begin
    access_header = 64'd0;
    next_index = 7'd0;
    next_granules = 3'd0;
    for (entry = 0; entry < DAT_DEPTH; entry = entry + 1) begin
      access_header = access_header | ({64{access_pointer_q[entry]}} & dat_entries[74*entry +: 64]);
      next_index = next_index | ({7{next_pointer_q[entry]}} & dat_entries[74*entry+64 +: 7]);
      next_granules = next_granules | ({3{next_pointer_q[entry]}} & dat_entries[74*entry+71 +: 3]);
    end
  end

  // DAT ELIGIBILITY
  // The select sees the staging register as it will be in the next cycle,
  // when the granule multiplexers read it.
  wire       consume;
  wire       stage_free;
  wire       move_to_stage;
  wire       staged_valid_next;
  wire [2:0] staged_granules_next;
  wire       dat_go;
  wire       three_headers;

  assign consume = dat_select_q;
  assign stage_free = ~staged_valid_q | consume;
  assign move_to_stage = access_valid_q & stage_free;
  assign staged_valid_next = move_to_stage | (staged_valid_q & ~consume);
  assign staged_granules_next = move_to_stage ? access_granules_q : staged_granules_q;
  assign dat_go = up & staged_valid_next & (dat_credit | return_now[3]);
  assign three_headers = dat_go & (staged_granules_next == 3'd4);

  // HEADERS UNDER CREDITS
  // Bit k of each vector is set when at least k headers can go.
  wire [4:0] req_depth;
  wire [4:0] snp_depth;
  wire [4:0] rsp_depth;
  wire [4:0] req_credit_level;
  wire [4:0] snp_credit_level;
  wire [4:0] rsp_credit_level;
  reg  [5:0] req_take;
  reg  [5:0] snp_take;
  reg  [5:0] rsp_take;
  reg  [5:0] pair_take;     // REQ and SNP together
  reg  [4:0] req_exact;
  reg  [4:0] snp_exact;
  reg  [4:0] rsp_exact;
  reg  [4:0] pair_exact;

  assign req_depth = {req_level, 1'b1};
  assign snp_depth = {snp_level, 1'b1};
  assign rsp_depth = {rsp_level, 1'b1};
  assign req_credit_level = {req_credit, 1'b1};
  assign snp_credit_level = {snp_credit, 1'b1};
  assign rsp_credit_level = {rsp_credit, 1'b1};

  always @* begin
    req_take = 6'b000001;
    snp_take = 6'b000001;
    rsp_take = 6'b000001;
    pair_take = 6'b000001;
    for (level = 1; level < 5; level = level + 1) begin
      req_take[level] = up & req_depth[level] & (req_credit_level[level] | (return_now[0] & req_credit_level[level-1]));
    end
    req_take[4] = req_take[4] & ~three_headers;
    for (level = 1; level < 5; level = level + 1) begin
      snp_take[level] = up & snp_depth[level] & (snp_credit_level[level] | (return_now[1] & snp_credit_level[level-1]));
      if (three_headers) begin
        snp_take[level] = snp_take[level] & ~req_take[4-level];
      end else begin
        snp_take[level] = snp_take[level] & ~req_take[5-level];
      end
    end
    for (level = 1; level < 5; level = level + 1) begin
      for (offset = 0; offset <= level; offset = offset + 1) begin
        pair_take[level] = pair_take[level] | (req_take[offset] & snp_take[level-offset]);
      end
    end
    for (level = 1; level < 5; level = level + 1) begin
      rsp_take[level] = up & rsp_depth[level] & (rsp_credit_level[level] | (return_now[2] & rsp_credit_level[level-1]));
      if (three_headers) begin
        rsp_take[level] = rsp_take[level] & ~pair_take[4-level];
      end else begin
        rsp_take[level] = rsp_take[level] & ~pair_take[5-level];
      end
    end
    for (level = 0; level < 5; level = level + 1) begin
      req_exact[level] = req_take[level] & ~req_take[level+1];
      snp_exact[level] = snp_take[level] & ~snp_take[level+1];
      rsp_exact[level] = rsp_take[level] & ~rsp_take[level+1];
      pair_exact[level] = pair_take[level] & ~pair_take[level+1];
    end
  end

  wire [2:0] req_number;
  wire [2:0] snp_number;
  wire [2:0] rsp_number;

  assign req_number = {2'd0, req_take[1]} + {2'd0, req_take[2]} + {2'd0, req_take[3]} + {2'd0, req_take[4]};
  assign snp_number = {2'd0, snp_take[1]} + {2'd0, snp_take[2]} + {2'd0, snp_take[3]} + {2'd0, snp_take[4]};
  assign rsp_number = {2'd0, rsp_take[1]} + {2'd0, rsp_take[2]} + {2'd0, rsp_take[3]} + {2'd0, rsp_take[4]};

  // GRANULE SELECT
  // Header k of a queue sits in the entry k places after its one-hot head.
  wire [2*DEPTH-1:0] req_double;
  wire [2*DEPTH-1:0] snp_double;
  wire [2*DEPTH-1:0] rsp_double;
  reg  [4*DEPTH-1:0] req_select_next;
  reg  [4*DEPTH-1:0] snp_select_next;
  reg  [4*DEPTH-1:0] rsp_select_next;
  reg  [7:3]         header_at_next;
  reg  [7:0]         used_next;

  assign req_double = {req_head, req_head};
  assign snp_double = {snp_head, snp_head};
  assign rsp_double = {rsp_head, rsp_head};

  always @* begin
    req_select_next = {(4*DEPTH){1'b0}};
    snp_select_next = {(4*DEPTH){1'b0}};
    rsp_select_next = {(4*DEPTH){1'b0}};
    for (granule = 0; granule < 4; granule = granule + 1) begin
      req_select_next[DEPTH*granule +: DEPTH] = req_double[2*DEPTH-1-granule -: DEPTH] & {DEPTH{req_take[granule+1]}};
      for (offset = 0; offset <= granule; offset = offset + 1) begin
        snp_select_next[DEPTH*granule +: DEPTH] = snp_select_next[DEPTH*granule +: DEPTH]
                                                  | (snp_double[2*DEPTH-1-offset -: DEPTH] & {DEPTH{snp_take[offset+1] & req_exact[granule-offset]}});
        rsp_select_next[DEPTH*granule +: DEPTH] = rsp_select_next[DEPTH*granule +: DEPTH]
                                                  | (rsp_double[2*DEPTH-1-offset -: DEPTH] & {DEPTH{rsp_take[offset+1] & pair_exact[granule-offset]}});
      end
    end
    for (granule = 3; granule < 8; granule = granule + 1) begin
      header_at_next[granule] = dat_go & (staged_granules_next == 3'd7 - granule[2:0]);
    end
    for (granule = 0; granule < 4; granule = granule + 1) begin
      used_next[granule] = |{req_select_next[DEPTH*granule +: DEPTH], snp_select_next[DEPTH*granule +: DEPTH], rsp_select_next[DEPTH*granule +: DEPTH]};
    end
    used_next[3] = used_next[3] | header_at_next[3];
    used_next[7:4] = {4{dat_go}};
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      req_select_q <= {(4*DEPTH){1'b0}};
      snp_select_q <= {(4*DEPTH){1'b0}};
      rsp_select_q <= {(4*DEPTH){1'b0}};
      header_at_q <= 5'd0;
      dat_select_q <= 1'b0;
      req_number_q <= 3'd0;
      snp_number_q <= 3'd0;
      rsp_number_q <= 3'd0;
      dat_granules_q <= 3'd0;
      used_q <= 8'd0;
    end else begin
      req_select_q <= req_select_next;
      snp_select_q <= snp_select_next;
      rsp_select_q <= rsp_select_next;
      header_at_q <= header_at_next;
      dat_select_q <= dat_go;
      req_number_q <= req_number;
      snp_number_q <= snp_number;
      rsp_number_q <= rsp_number;
      dat_granules_q <= staged_granules_next;
      used_q <= used_next;
    end
  end

  assign req_pop = req_exact;
  assign snp_pop = snp_exact;
  assign rsp_pop = rsp_exact;
  assign dat_pop = dat_go;

  // DAT READ AHEAD
  wire       access_valid_next;
  wire       stage_free_next;
  wire       issue;
  wire       clk_staged;

  assign access_valid_next = issue_valid_q | (access_valid_q & ~move_to_stage);
  assign stage_free_next = ~staged_valid_next | dat_go;
  assign issue = (unissued_q != 5'd0) & (~access_valid_next | stage_free_next);

  always @(posedge clk) begin
    if (!rst_n) begin
      next_pointer_q <= FIRST;
      unissued_q <= 5'd0;
      issue_valid_q <= 1'b0;
      issue_pointer_q <= FIRST;
      issue_granules_q <= 3'd0;
      access_valid_q <= 1'b0;
      access_pointer_q <= FIRST;
      access_granules_q <= 3'd0;
      staged_valid_q <= 1'b0;
      staged_granules_q <= 3'd0;
    end else begin
      unissued_q <= unissued_q + {4'd0, dat_write} - {4'd0, issue};
      issue_valid_q <= issue;
      if (issue) begin
        next_pointer_q <= {next_pointer_q[DAT_DEPTH-2:0], next_pointer_q[DAT_DEPTH-1]};
        issue_pointer_q <= next_pointer_q;
        issue_granules_q <= next_granules;
      end
      access_valid_q <= access_valid_next;
      if (issue_valid_q) begin
        access_pointer_q <= issue_pointer_q;
        access_granules_q <= issue_granules_q;
      end
      staged_valid_q <= staged_valid_next;
      if (move_to_stage) begin
        staged_granules_q <= access_granules_q;
      end
    end
  end

  clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (move_to_stage),
    .test_enable (scan_en),
    .gated_clk   (clk_staged)
  );

  always @(posedge clk_staged) begin
    staged_header_q <= access_header;
  end

  assign payload_read_valid = issue;
  assign payload_read_index = next_index;
  assign payload_read_load = move_to_stage;

  // GRANULE MULTIPLEXERS
  // Nothing selected one cycle ahead may leave once the link has left UP.
  wire [4*DEPTH-1:0] req_live;
  wire [4*DEPTH-1:0] snp_live;
  wire [4*DEPTH-1:0] rsp_live;
  wire [7:3]         header_live;
  wire               dat_live;
  reg  [511:0]       container;
  wire [7:0]         used;

  assign req_live = req_select_q & {(4*DEPTH){up}};
  assign snp_live = snp_select_q & {(4*DEPTH){up}};
  assign rsp_live = rsp_select_q & {(4*DEPTH){up}};
  assign header_live = header_at_q & {5{up}};
  assign dat_live = dat_select_q & up;
  assign used = used_q & {8{up}};

  always @* begin
    container = 512'd0;
    for (granule = 0; granule < 4; granule = granule + 1) begin
      for (entry = 0; entry < DEPTH; entry = entry + 1) begin
        container[64*granule +: 64] = container[64*granule +: 64]
                                      | ({64{req_live[DEPTH*granule+entry]}} & req_entries[64*entry +: 64])
                                      | ({64{snp_live[DEPTH*granule+entry]}} & snp_entries[64*entry +: 64])
                                      | ({64{rsp_live[DEPTH*granule+entry]}} & rsp_entries[64*entry +: 64]);
      end
    end
    container[192 +: 64] = container[192 +: 64] | ({64{header_live[3]}} & staged_header_q);
    for (granule = 4; granule < 8; granule = granule + 1) begin
      container[64*granule +: 64] = ({64{header_live[granule]}} & staged_header_q)
                                    | ({64{dat_live}} & payload_data[64*(granule-4) +: 64]);
    end
  end

  // HEADER COUNT CODE
  // The code is the first code of the (REQ, SNP) pair plus the RSP count.
  function [5:0] header_code;
    input [2:0] req;
    input [2:0] snp;
    input [2:0] rsp;
    reg   [5:0] first;
    begin
      case ({req, snp})
        {3'd0, 3'd0}: first = 6'd0;
        {3'd0, 3'd1}: first = 6'd5;
        {3'd0, 3'd2}: first = 6'd9;
        {3'd0, 3'd3}: first = 6'd12;
        {3'd0, 3'd4}: first = 6'd14;
        {3'd1, 3'd0}: first = 6'd15;
        {3'd1, 3'd1}: first = 6'd19;
        {3'd1, 3'd2}: first = 6'd22;
        {3'd1, 3'd3}: first = 6'd24;
        {3'd2, 3'd0}: first = 6'd25;
        {3'd2, 3'd1}: first = 6'd28;
        {3'd2, 3'd2}: first = 6'd30;
        {3'd3, 3'd0}: first = 6'd31;
        {3'd3, 3'd1}: first = 6'd33;
        {3'd4, 3'd0}: first = 6'd34;
        default: first = 6'd0;
      endcase
      header_code = first + {3'd0, rsp};
    end
  endfunction

  // CONTAINER REGISTERS
  // Each granule register loads while it is used and once more to clear.
  reg  [15:0]  ctrl_q;
  reg  [7:0]   busy_q;
  reg          message_q;
  wire         message;

  assign message = (req_number_q != 3'd0) | (snp_number_q != 3'd0) | (rsp_number_q != 3'd0) | dat_select_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      ctrl_q <= 16'd0;
      busy_q <= 8'd0;
      message_q <= 1'b0;
    end else begin
      ctrl_q[5:0] <= up ? header_code(req_number_q, snp_number_q, rsp_number_q) : 6'd0;
      ctrl_q[8:6] <= dat_live ? dat_granules_q + 3'd1 : 3'd0;
      ctrl_q[12:9] <= return_send;
      ctrl_q[14:13] <= state_code;
      ctrl_q[15] <= 1'b0;
      busy_q <= used;
      message_q <= up & message;
    end
  end

  genvar slot;
  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : gen_granule
      wire        clk_granule;
      reg  [63:0] granule_q;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (used[slot] | busy_q[slot] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (clk_granule)
      );

      always @(posedge clk_granule) begin
        granule_q <= container[64*slot +: 64];
      end

      assign c2c_tx_data[64*slot +: 64] = granule_q;
    end
  endgenerate

  assign c2c_tx_ctrl = ctrl_q;
  assign evt_tx_msg = message_q;

endmodule
