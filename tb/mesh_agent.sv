`timescale 1ns/1ps

package c2c_mesh;
  import c2c_reference::*;
  import c2c_far_die::*;

  // MESH SIDE OF ONE LINK
  class mesh_agent;
    int link;
    flit_scoreboard to_far;
    flit_scoreboard to_mesh;

    // towards the DUT
    int tx_permille[4];
    int mask_mode;
    logic [7:0] forced_masks[$];
    bit tx_valid[4];               // as driven in the current cycle
    logic [319:0] tx_flit[4];
    int offers[4];
    longint tx_count[4];
    bit fatal_ready_check;
    logic [63:0] idle_state;

    // from the DUT
    int rx_permille[4];
    bit rx_ready[4];
    bit prev_valid[4];
    bit prev_ready[4];
    logic [319:0] prev_flit[4];
    longint rx_count[4];

    // latency of isolated messages
    int header_latency;
    int data_latency;
    int latency_samples;

    function new(int index, flit_scoreboard from_mesh, flit_scoreboard into_mesh);
      link = index;
      to_far = from_mesh;
      to_mesh = into_mesh;
      mask_mode = MASK_RANDOM;
      fatal_ready_check = 0;
      header_latency = 0;
      data_latency = 0;
      latency_samples = 0;
      idle_state = 64'h9E37_79B9_7F4A_7C15 ^ index;
      for (int c = 0; c < 4; c++) begin
        tx_permille[c] = 0;
        tx_valid[c] = 0;
        tx_flit[c] = '0;
        offers[c] = 0;
        tx_count[c] = 0;
        rx_permille[c] = 1000;
        rx_ready[c] = 1;
        prev_valid[c] = 0;
        prev_ready[c] = 0;
        prev_flit[c] = '0;
        rx_count[c] = 0;
      end
    endfunction

    function void set_traffic(int req, int snp, int rsp, int dat);
      tx_permille[CH_REQ] = req;
      tx_permille[CH_SNP] = snp;
      tx_permille[CH_RSP] = rsp;
      tx_permille[CH_DAT] = dat;
    endfunction

    function void set_ready(int permille);
      for (int c = 0; c < 4; c++)
        rx_permille[c] = permille;
    endfunction

    function logic [7:0] new_mask();
      int pick;
      if (forced_masks.size() != 0)
        return forced_masks.pop_front();
      case (mask_mode)
        MASK_FULL: return 8'hFF;
        MASK_ZERO: return 8'h00;
        MASK_PARTIAL: begin
          pick = $urandom_range(9);
          if (pick == 0) return 8'h00;
          if (pick <= 4) return 8'h01 << $urandom_range(7);
          if (pick == 5) return 8'hFF;
          return $urandom;
        end
        default: return $urandom;
      endcase
    endfunction

    function logic [319:0] new_flit(int channel);
      logic [319:0] flit;
      flit = '0;
      flit[63:0] = {$urandom, $urandom};
      if (channel == CH_DAT) begin
        flit[7:0] = new_mask();
        for (int w = 0; w < 8; w++)
          flit[64 + 32*w +: 32] = $urandom | 32'h1;
      end
      return flit;
    endfunction

    function void force_mask(logic [7:0] mask);
      forced_masks.push_back(mask);
    endfunction

    // Flit lines carry fresh garbage while valid is low, so no stage may take data without its
    // valid. A generator of its own leaves the $urandom sequence of the tests unchanged.
    function logic [319:0] idle_flit();
      logic [319:0] flit;
      for (int w = 0; w < 5; w++) begin
        idle_state = idle_state * 64'd6364136223846793005 + 64'd1442695040888963407;
        flit[64*w +: 64] = idle_state;
      end
      return flit;
    endfunction

    // a single flit on the next cycle, used for isolated messages
    function void offer(int channel);
      offers[channel]++;
    endfunction

    function bit tx_idle();
      for (int c = 0; c < 4; c++)
        if (tx_valid[c] || offers[c] != 0)
          return 0;
      return 1;
    endfunction

    function void step(longint now, bit armed, bit in_reset, logic [3:0] ready, logic [3:0] valid,
                       logic [319:0] flit0, logic [319:0] flit1, logic [319:0] flit2, logic [319:0] flit3);
      logic [319:0] flit[4];
      flit_scoreboard::entry_t item;
      flit[0] = flit0;
      flit[1] = flit1;
      flit[2] = flit2;
      flit[3] = flit3;
      for (int c = 0; c < 4; c++) begin
        // TRANSMIT CHANNEL
        if (armed && in_reset && ready[c] !== 1'b0)
          fail($sformatf("link %0d: chi_tx_%s_ready is %b in reset at cycle %0d",
                         link, channel_port(c), ready[c], now));
        if (armed && !in_reset && $isunknown(ready[c]))
          fail($sformatf("link %0d: chi_tx_%s_ready unknown at cycle %0d", link, channel_port(c), now));
        if (armed && fatal_ready_check && ready[c] !== 1'b0)
          fail($sformatf("link %0d: chi_tx_%s_ready high in FATAL at cycle %0d",
                         link, channel_port(c), now));
        if (tx_valid[c] && ready[c] === 1'b1 && !in_reset) begin
          if (trace)
            $display("trace %0d link %0d: mesh gave %s %h", now, link, channel_name(c), tx_flit[c][63:0]);
          to_far.push(c, c == CH_DAT ? delivered_flit(tx_flit[c]) : tx_flit[c], now, 0);
          tx_count[c]++;
          tx_valid[c] = 0;
        end
        if (!tx_valid[c] && offers[c] != 0) begin
          offers[c]--;
          tx_valid[c] = 1;
          tx_flit[c] = new_flit(c);
        end else if (!tx_valid[c] && tx_permille[c] != 0 &&
                     (tx_permille[c] >= 1000 || $urandom_range(999) < tx_permille[c])) begin
          tx_valid[c] = 1;
          tx_flit[c] = new_flit(c);
        end
        if (!tx_valid[c])
          tx_flit[c] = idle_flit();

        // RECEIVE CHANNEL
        if (c != CH_DAT)
          flit[c][319:64] = '0;
        if (!armed) begin
          prev_valid[c] = 0;
        end else if (in_reset) begin
          if (valid[c] !== 1'b0)
            fail($sformatf("link %0d: chi_rx_%s_valid is %b in reset at cycle %0d",
                           link, channel_port(c), valid[c], now));
          prev_valid[c] = 0;
        end else begin
          if ($isunknown(valid[c]))
            fail($sformatf("link %0d: chi_rx_%s_valid unknown at cycle %0d", link, channel_port(c), now));
          if (prev_valid[c] && !prev_ready[c] && (valid[c] !== 1'b1 || flit[c] !== prev_flit[c]))
            fail($sformatf("link %0d: chi_rx_%s changed before its transfer at cycle %0d",
                           link, channel_port(c), now));
          if (valid[c] === 1'b1) begin
            if (!(prev_valid[c] && !prev_ready[c]) && to_mesh.head(c, item) && item.isolated) begin
              int latency;
              latency = int'(now - longint'(item.arrival));
              latency_samples++;
              if (c == CH_DAT) begin
                if (latency > data_latency)
                  data_latency = latency;
              end else if (latency > header_latency)
                header_latency = latency;
            end
            if (rx_ready[c]) begin
              void'(to_mesh.check(c, flit[c], now, item));
              rx_count[c]++;
            end
          end
          prev_valid[c] = valid[c] === 1'b1;
          prev_ready[c] = rx_ready[c];
          prev_flit[c] = flit[c];
        end
        rx_ready[c] = rx_permille[c] >= 1000 || (rx_permille[c] != 0 && $urandom_range(999) < rx_permille[c]);
      end
    endfunction
  endclass

  // ONE LINK: MESH AGENT, FAR DIE, SCOREBOARDS AND RATES
  class link_agent;
    int link;
    flit_scoreboard to_far;
    flit_scoreboard to_mesh;
    far_die far;
    mesh_agent mesh;
    bit link_up;
    bit valid_check;

    // DUT state as sent in ST
    int dut_st;
    longint dut_up_cycle;

    // rates in a window
    bit measuring;
    longint window_cycles;
    longint window_tx;
    longint window_rx;

    // container counts since the DUT's core reset
    longint tx_containers;
    longint rx_containers;
    longint returns_from_dut[4];
    logic [3:0] up_returns[$];

    function new(int index, int header_credits);
      link = index;
      to_far = new($sformatf("link %0d to far die", index));
      to_mesh = new($sformatf("link %0d to mesh", index));
      far = new(index, to_far, to_mesh, header_credits);
      mesh = new(index, to_far, to_mesh);
      link_up = 0;
      valid_check = 1;
      dut_st = ST_DOWN;
      dut_up_cycle = -1;
      measuring = 0;
      clear_counts();
    endfunction

    function void clear_counts();
      tx_containers = 0;
      rx_containers = 0;
      for (int c = 0; c < 4; c++)
        returns_from_dut[c] = 0;
      up_returns.delete();
    endfunction

    function void start_window();
      window_cycles = 0;
      window_tx = 0;
      window_rx = 0;
      measuring = 1;
    endfunction

    function real tx_gbps();
      return window_cycles == 0 ? 0.0 : real'(window_tx) / real'(window_cycles) * 512.0 * 1.45;
    endfunction

    function real rx_gbps();
      return window_cycles == 0 ? 0.0 : real'(window_rx) / real'(window_cycles) * 512.0 * 1.45;
    endfunction

    function void new_epoch();
      to_far.new_epoch();
      to_mesh.new_epoch();
    endfunction

    function bit is_up();
      return far.fsm.state == ST_UP && dut_st == ST_UP;
    endfunction

    function bit settled();
      return mesh.tx_idle() && far.queue[0].size() == 0 && far.queue[1].size() == 0 &&
             far.queue[2].size() == 0 && far.queue[3].size() == 0 && to_far.outstanding_all() == 0 &&
             to_mesh.outstanding_all() == 0;
    endfunction

    function void traffic_off();
      mesh.set_traffic(0, 0, 0, 0);
      far.set_traffic(0, 0, 0, 0, GEN_OFF);
    endfunction
  endclass

  link_agent agents[6];

endpackage

// PIN SIDE OF ONE LINK
module c2c_link_env #(
  parameter int LINK = 0,
  parameter int HEADER_CREDITS = 20     // HDR_DEPTH + 4 at the default HDR_DEPTH of 16
) (
  input  logic         clk,
  input  logic         armed,
  input  logic         in_reset,
  input  logic         reset_pending,   // sampled low, effect not yet begun
  output logic         tx_req_valid,
  output logic [63:0]  tx_req_flit,
  input  logic         tx_req_ready,
  output logic         tx_snp_valid,
  output logic [63:0]  tx_snp_flit,
  input  logic         tx_snp_ready,
  output logic         tx_rsp_valid,
  output logic [63:0]  tx_rsp_flit,
  input  logic         tx_rsp_ready,
  output logic         tx_dat_valid,
  output logic [319:0] tx_dat_flit,
  input  logic         tx_dat_ready,
  input  logic         rx_req_valid,
  input  logic [63:0]  rx_req_flit,
  output logic         rx_req_ready,
  input  logic         rx_snp_valid,
  input  logic [63:0]  rx_snp_flit,
  output logic         rx_snp_ready,
  input  logic         rx_rsp_valid,
  input  logic [63:0]  rx_rsp_flit,
  output logic         rx_rsp_ready,
  input  logic         rx_dat_valid,
  input  logic [319:0] rx_dat_flit,
  output logic         rx_dat_ready,
  input  logic         c2c_tx_valid,
  input  logic [511:0] c2c_tx_data,
  input  logic [15:0]  c2c_tx_ctrl,
  output logic         c2c_rx_valid,
  output logic [511:0] c2c_rx_data,
  output logic [15:0]  c2c_rx_ctrl,
  output logic         link_up
);
  import c2c_reference::*;
  import c2c_far_die::*;
  import c2c_mesh::*;

  link_agent agent;
  longint cycle;
  logic [528:0] to_dut;
  bit carries;
  bit far_carries_driven;
  bit was_in_reset;

  initial begin
    int header_credits;
    header_credits = HEADER_CREDITS;
    void'($value$plusargs("hdr_credits=%d", header_credits));
    agent = new(LINK, header_credits);
    void'($value$plusargs("link_delay=%d", agent.far.delay));
    agents[LINK] = agent;
    cycle = 0;
    tx_req_valid = 0;
    tx_snp_valid = 0;
    tx_rsp_valid = 0;
    tx_dat_valid = 0;
    tx_req_flit = '0;
    tx_snp_flit = '0;
    tx_rsp_flit = '0;
    tx_dat_flit = '0;
    rx_req_ready = 1;
    rx_snp_ready = 1;
    rx_rsp_ready = 1;
    rx_dat_ready = 1;
    c2c_rx_valid = 0;
    c2c_rx_data = '0;
    c2c_rx_ctrl = '0;
    link_up = 0;
    far_carries_driven = 0;
    was_in_reset = 0;
  end

  always @(posedge clk) begin
    // container checks at the DUT's own port
    if (armed && in_reset && c2c_tx_valid !== 1'b0)
      fail($sformatf("link %0d: c2c_tx_valid is %b in reset at cycle %0d", LINK, c2c_tx_valid, cycle));
    if (armed && !in_reset && !reset_pending && agent.valid_check && c2c_tx_valid !== 1'b1)
      fail($sformatf("link %0d: c2c_tx_valid is %b out of reset at cycle %0d", LINK, c2c_tx_valid, cycle));
    if (armed && !in_reset && c2c_tx_valid === 1'b1) begin
      agent.dut_st = int'(c2c_tx_ctrl[14:13]);
      if (agent.dut_st == ST_UP && agent.up_returns.size() < 200) begin
        agent.up_returns.push_back(c2c_tx_ctrl[12:9]);
        if (trace)
          $display("trace %0d link %0d: DUT UP container %0d returns %b", cycle, LINK, agent.up_returns.size() - 1,
                   c2c_tx_ctrl[12:9]);
      end
      if (agent.dut_st == ST_UP && agent.dut_up_cycle < 0)
        agent.dut_up_cycle = cycle;
    end
    if (in_reset) begin
      agent.dut_st = ST_DOWN;
      agent.dut_up_cycle = -1;
      agent.clear_counts();
    end

    // a core reset of the DUT empties its queues, so nothing from before it may appear
    if (!in_reset && was_in_reset) begin
      agent.to_far.forget_all();
      agent.to_mesh.forget_all();
    end
    was_in_reset <= in_reset;
    carries = c2c_tx_valid === 1'b1 && (c2c_tx_ctrl[5:0] != 0 || c2c_tx_ctrl[8:6] != 0);
    if (carries)
      agent.tx_containers++;
    if (c2c_tx_valid === 1'b1)
      for (int c = 0; c < 4; c++)
        if (c2c_tx_ctrl[9 + c] === 1'b1)
          agent.returns_from_dut[c]++;
    if (agent.measuring) begin
      agent.window_cycles++;
      if (carries)
        agent.window_tx++;
      if (c2c_rx_valid && (c2c_rx_ctrl[5:0] != 0 || c2c_rx_ctrl[8:6] != 0))
        agent.window_rx++;
    end
    if (!in_reset && far_carries_driven)
      agent.rx_containers++;

    // far die
    agent.far.step(cycle, armed && c2c_tx_valid, armed ? c2c_tx_ctrl : 16'b0, armed ? c2c_tx_data : 512'b0,
                   agent.link_up, to_dut);

    // mesh
    agent.mesh.step(cycle, armed, in_reset,
                    {tx_dat_ready, tx_rsp_ready, tx_snp_ready, tx_req_ready},
                    {rx_dat_valid, rx_rsp_valid, rx_snp_valid, rx_req_valid},
                    {256'b0, rx_req_flit}, {256'b0, rx_snp_flit}, {256'b0, rx_rsp_flit}, rx_dat_flit);
    cycle <= cycle + 1;
  end

  // Inputs change at the falling edge. Driven at the rising edge, they raced the DUT's
  // clock-gated registers in Verilator, which then sampled the new value.
  always @(negedge clk) begin
    far_carries_driven = agent.far.carries_out;
    c2c_rx_valid = to_dut[528];
    c2c_rx_ctrl = to_dut[527:512];
    c2c_rx_data = to_dut[511:0];
    link_up = agent.link_up;
    tx_req_valid = agent.mesh.tx_valid[CH_REQ];
    tx_snp_valid = agent.mesh.tx_valid[CH_SNP];
    tx_rsp_valid = agent.mesh.tx_valid[CH_RSP];
    tx_dat_valid = agent.mesh.tx_valid[CH_DAT];
    tx_req_flit = agent.mesh.tx_flit[CH_REQ][63:0];
    tx_snp_flit = agent.mesh.tx_flit[CH_SNP][63:0];
    tx_rsp_flit = agent.mesh.tx_flit[CH_RSP][63:0];
    tx_dat_flit = agent.mesh.tx_flit[CH_DAT];
    rx_req_ready = agent.mesh.rx_ready[CH_REQ];
    rx_snp_ready = agent.mesh.rx_ready[CH_SNP];
    rx_rsp_ready = agent.mesh.rx_ready[CH_RSP];
    rx_dat_ready = agent.mesh.rx_ready[CH_DAT];
  end

endmodule
