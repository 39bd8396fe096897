  // A register check over the ring costs about 45 ring cycles, so most runs read the
  // registers of one link in turn and leave the other links to the far-die checks.
  int focus = 0;

  function automatic void next_focus();
    focus = (focus + 1) % NUM_LINKS;
  endfunction

  // COMMON STEPS
  task automatic cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(negedge clk_ring);
  endtask

  task automatic core_reset(int length);
    @(negedge clk_core);
    for (int k = 0; k < NUM_LINKS; k++)
      agents[k].new_epoch();
    rst_core_n = 0;
    repeat (length) @(negedge clk_core);
    rst_core_n = 1;
  endtask

  task automatic ring_reset(int length);
    @(negedge clk_ring);
    rst_ring_n = 0;
    repeat (length) @(negedge clk_ring);
    rst_ring_n = 1;
  endtask

  task automatic far_reset_all(int length);
    @(negedge clk_core);
    for (int k = 0; k < NUM_LINKS; k++) begin
      agents[k].new_epoch();
      agents[k].far.in_reset = 1;
    end
    repeat (length) @(negedge clk_core);
    for (int k = 0; k < NUM_LINKS; k++)
      agents[k].far.in_reset = 0;
  endtask

  // the core reset has acted and ended
  task automatic wait_core_out_of_reset();
    @(negedge clk_core);
    while (core_in_reset)
      @(negedge clk_core);
  endtask

  // RING WINDOW AFTER A CORE RESET
  // A request whose last byte arrives within this many ring cycles after a core reset's effect
  // ends may still be answered 0x01, so an access that must answer 0x00 waits it out.
  localparam int RESET_RING_WINDOW = 26;

  int ring_cycles_out_of_reset = 0;      // saturates past the window

  always @(posedge clk_ring)
    if (core_in_reset || core_reset_pending)
      ring_cycles_out_of_reset <= 0;
    else if (ring_cycles_out_of_reset <= RESET_RING_WINDOW)
      ring_cycles_out_of_reset <= ring_cycles_out_of_reset + 1;

  task automatic wait_ring_after_core_reset();
    while (core_in_reset || core_reset_pending || ring_cycles_out_of_reset <= RESET_RING_WINDOW)
      @(negedge clk_ring);
  endtask

  task automatic wait_up(int limit, string why);
    for (int i = 0; i < limit; i++) begin
      bit all_up;
      all_up = 1;
      for (int k = 0; k < NUM_LINKS; k++)
        if (!agents[k].is_up())
          all_up = 0;
      if (all_up)
        return;
      cycles(1);
    end
    for (int k = 0; k < NUM_LINKS; k++)
      if (!agents[k].is_up())
        fail($sformatf("link %0d did not come up (%s): far die state %0d, DUT sends ST %0d",
                       k, why, agents[k].far.fsm.state, agents[k].dut_st));
  endtask

  task automatic bring_up(string why);
    for (int k = 0; k < NUM_LINKS; k++) begin
      agents[k].link_up = 1;
      agents[k].far.enable = 1;
    end
    wait_up(600, why);
  endtask

  task automatic wait_dut_state(int state, int limit, string why);
    for (int i = 0; i < limit; i++) begin
      bit all_there;
      all_there = 1;
      for (int k = 0; k < NUM_LINKS; k++)
        if (agents[k].dut_st != state)
          all_there = 0;
      if (all_there)
        return;
      cycles(1);
    end
    for (int k = 0; k < NUM_LINKS; k++)
      if (agents[k].dut_st != state)
        fail($sformatf("link %0d: DUT sends ST %0d, expected %0d (%s)", k, agents[k].dut_st, state, why));
  endtask

  // both dies reset one after the other, then the link comes up again
  task automatic recover(bit dut_first, string why);
    for (int k = 0; k < NUM_LINKS; k++) begin
      agents[k].traffic_off();
      agents[k].mesh.fatal_ready_check = 0;
    end
    if (dut_first) begin
      core_reset(CORE_RESET_MIN);
      cycles(20);
      far_reset_all(64);
    end else begin
      far_reset_all(64);
      cycles(20);
      core_reset(CORE_RESET_MIN);
    end
    bring_up(why);
  endtask

  task automatic traffic(int req, int snp, int rsp, int dat, int mask_mode);
    for (int k = 0; k < NUM_LINKS; k++) begin
      agents[k].mesh.set_traffic(req, snp, rsp, dat);
      agents[k].mesh.mask_mode = mask_mode;
      agents[k].far.set_traffic(req, snp, rsp, dat, GEN_RATE);
      agents[k].far.mask_mode = mask_mode;
    end
  endtask

  task automatic settle(int limit, string why);
    for (int k = 0; k < NUM_LINKS; k++) begin
      agents[k].traffic_off();
      agents[k].mesh.set_ready(1000);
      agents[k].far.grant_hold = 0;
      for (int c = 0; c < 4; c++)
        agents[k].far.drain_permille[c] = 1000;
    end
    for (int i = 0; i < limit; i++) begin
      bit all_done;
      all_done = 1;
      for (int k = 0; k < NUM_LINKS; k++)
        if (!agents[k].settled())
          all_done = 0;
      if (all_done) begin
        cycles(40);
        return;
      end
      cycles(1);
    end
    for (int k = 0; k < NUM_LINKS; k++)
      if (!agents[k].settled())
        fail($sformatf("link %0d did not drain (%s): %0d flits for the far die and %0d for the mesh outstanding, mesh idle %0d",
                       k, why, agents[k].to_far.outstanding_all(), agents[k].to_mesh.outstanding_all(),
                       agents[k].mesh.tx_idle()));
  endtask

  // the DUT has granted its whole free count and has it all back
  task automatic check_full_credits(string why);
    for (int k = 0; k < NUM_LINKS; k++)
      for (int c = 0; c < 4; c++)
        if (agents[k].far.credit[c] + agents[k].far.pending[c].size() != agents[k].far.credit_max[c])
          fail($sformatf("link %0d: far die holds %0d %s credits after %s, expected %0d", k,
                         agents[k].far.credit[c] + agents[k].far.pending[c].size(), channel_name(c), why,
                         agents[k].far.credit_max[c]));
  endtask

  task automatic check_no_fatal(string why);
    for (int k = 0; k < NUM_LINKS; k++)
      if (agents[k].far.fsm.state == ST_FATAL)
        fail($sformatf("link %0d: far die went FATAL (%s), cause %0d at cycle %0d", k, why,
                       agents[k].far.fsm.cause, agents[k].far.fatal_cycle));
  endtask

  task automatic check_link_status(int k, int state, int cause, string why);
    logic [31:0] value;
    wait_ring_after_core_reset();
    u_ring.read_value(link_node(k), 8'h00, value);
    if (value[1:0] != state[1:0] || value[6:4] != cause[2:0])
      fail($sformatf("link %0d: LINK_STATUS %h, expected state %0d cause %0d (%s)", k, value, state, cause, why));
  endtask

  task automatic check_credit_register(int k, string why);
    wait_ring_after_core_reset();
    u_ring.read_expect(link_node(k), 8'h01, {8'd128, 8'(agents[k].far.credit_max[2]),
                       8'(agents[k].far.credit_max[1]), 8'(agents[k].far.credit_max[0])});
  endtask

  function automatic real least_of(real a, real b);
    return a < b ? a : b;
  endfunction

  // WORKLOAD
  task automatic test_workload(string figure);
    int rate[5][4];
    string names[5];
    real least;
    names = '{"all channels", "REQ alone", "SNP alone", "RSP alone", "DAT alone"};
    rate = '{'{1000, 1000, 1000, 1000}, '{1000, 0, 0, 0}, '{0, 1000, 0, 0}, '{0, 0, 1000, 0}, '{0, 0, 0, 1000}};
    bring_up("workload start");
    cycles(150);
    least = 1.0e9;
    for (int phase = 0; phase < 5; phase++) begin
      traffic(rate[phase][0], rate[phase][1], rate[phase][2], rate[phase][3], MASK_FULL);
      cycles(160);
      for (int k = 0; k < NUM_LINKS; k++)
        agents[k].start_window();
      cycles(400);
      for (int k = 0; k < NUM_LINKS; k++) begin
        agents[k].measuring = 0;
        $display("phase %-12s link %0d: tx %6.1f Gb/s, rx %6.1f Gb/s over %0d cycles", names[phase], k,
                 agents[k].tx_gbps(), agents[k].rx_gbps(), agents[k].window_cycles);
        least = least_of(least, least_of(agents[k].tx_gbps(), agents[k].rx_gbps()));
      end
    end
    settle(2000, "workload");
    check_full_credits("workload");
    check_no_fatal("workload");
    check_message_counts(focus, "workload");
    $display("FIGURE %s %.1f", figure, least);
    if (least < 742.0)
      fail($sformatf("throughput %.1f Gb/s below 742.0", least));
  endtask

  // LATENCY AND ISOLATED MESSAGES
  task automatic test_latency();
    logic [7:0] masks[$];
    int header_latency;
    int data_latency;
    int samples;
    masks = '{8'hFF, 8'h00, 8'h01, 8'h80, 8'h0F, 8'hF0, 8'h55, 8'hAA, 8'h03, 8'hFE};
    bring_up("latency start");
    cycles(150);
    for (int k = 0; k < NUM_LINKS; k++) begin
      agents[k].far.isolation_check = 1;
      agents[k].mesh.set_ready(1000);
    end
    // towards the mesh
    for (int i = 0; i < 40; i++) begin
      for (int k = 0; k < NUM_LINKS; k++)
        agents[k].far.push_message(i % 4, masks[(i / 4) % masks.size()]);
      cycles(24);
    end
    // isolated flits from the mesh on an idle link
    for (int i = 0; i < 40; i++) begin
      for (int k = 0; k < NUM_LINKS; k++) begin
        if (i % 4 == 0)
          agents[k].mesh.force_mask(masks[(i / 4) % masks.size()]);
        agents[k].mesh.offer(i % 4 == 0 ? CH_DAT : i % 4 - 1);
      end
      cycles(24);
    end
    for (int i = 0; i < masks.size(); i++) begin
      for (int k = 0; k < NUM_LINKS; k++) begin
        agents[k].mesh.force_mask(masks[i]);
        agents[k].mesh.offer(CH_DAT);
      end
      cycles(24);
    end
    settle(1000, "latency");
    header_latency = 0;
    data_latency = 0;
    samples = 0;
    for (int k = 0; k < NUM_LINKS; k++) begin
      agents[k].far.isolation_check = 0;
      samples += agents[k].mesh.latency_samples;
      if (agents[k].mesh.header_latency > header_latency)
        header_latency = agents[k].mesh.header_latency;
      if (agents[k].mesh.data_latency > data_latency)
        data_latency = agents[k].mesh.data_latency;
    end
    if (samples < 40 * NUM_LINKS)
      fail($sformatf("latency: only %0d isolated messages measured", samples));
    check_no_fatal("latency");
    $display("FIGURE rx_header_latency_cycles %0d", header_latency);
    $display("FIGURE rx_data_latency_cycles %0d", data_latency);
    if (header_latency > HEADER_LATENCY_MAX)
      fail($sformatf("header latency %0d cycles above %0d", header_latency, HEADER_LATENCY_MAX));
    if (data_latency > DATA_LATENCY_MAX)
      fail($sformatf("data latency %0d cycles above %0d", data_latency, DATA_LATENCY_MAX));
  endtask

  // PARTIAL WRITES AND EVERY LAYOUT
  task automatic test_partial();
    logic [7:0] masks[$];
    bit all_done;
    masks = '{8'h00, 8'h01, 8'h02, 8'h04, 8'h08, 8'h10, 8'h20, 8'h40, 8'h80, 8'hFF, 8'h00, 8'h7F, 8'hFE};
    for (int i = 0; i < 40; i++)
      masks.push_back($urandom);
    bring_up("partial start");
    cycles(150);
    for (int k = 0; k < NUM_LINKS; k++) begin
      foreach (masks[i]) begin
        agents[k].mesh.force_mask(masks[i]);
        agents[k].far.force_mask(masks[masks.size() - 1 - i]);
      end
    end
    traffic(300, 300, 300, 1000, MASK_PARTIAL);
    cycles(600);
    traffic(500, 200, 500, 700, MASK_PARTIAL);
    cycles(600);
    settle(2000, "partial writes");
    for (int k = 0; k < NUM_LINKS; k++) begin
      agents[k].far.build_sweep();
      agents[k].far.sweep = 1;
    end
    for (int i = 0; i < 4000; i++) begin
      all_done = 1;
      for (int k = 0; k < NUM_LINKS; k++)
        if (!agents[k].far.sweep_done)
          all_done = 0;
      if (all_done)
        break;
      cycles(1);
    end
    if (!all_done)
      fail("layout sweep did not finish");
    for (int k = 0; k < NUM_LINKS; k++)
      agents[k].far.sweep = 0;
    settle(2000, "layout sweep");
    check_full_credits("partial writes");
    check_no_fatal("partial writes");
    check_message_counts(focus, "partial writes");
  endtask

  // CREDITS
  task automatic test_credits();
    longint earlier[6];
    for (int k = 0; k < NUM_LINKS; k++)
      agents[k].traffic_off();
    bring_up("credit start");
    cycles(200);

    // start sequence: one return a channel a cycle from the first UP container
    for (int k = 0; k < NUM_LINKS; k++) begin
      if (agents[k].up_returns.size() < 160)
        fail($sformatf("link %0d: only %0d UP containers recorded", k, agents[k].up_returns.size()));
      else
        for (int i = 0; i < 160; i++) begin
          logic [3:0] want;
          want[0] = i < agents[k].far.credit_max[0];
          want[1] = i < agents[k].far.credit_max[1];
          want[2] = i < agents[k].far.credit_max[2];
          want[3] = i < DAT_CREDIT_MAX;
          if (agents[k].up_returns[i] != want) begin
            fail($sformatf("link %0d: UP container %0d returns %b, expected %b", k, i, agents[k].up_returns[i], want));
            break;
          end
        end
    end
    check_credit_register(focus, "start");
    check_full_credits("start");

    // the far side withholds its grants
    for (int k = 0; k < NUM_LINKS; k++) begin
      agents[k].far.grant_hold = 1;
      agents[k].mesh.set_traffic(1000, 1000, 1000, 1000);
      agents[k].mesh.mask_mode = MASK_RANDOM;
    end
    cycles(400);
    for (int k = 0; k < NUM_LINKS; k++)
      earlier[k] = agents[k].mesh.tx_count[0] + agents[k].mesh.tx_count[1] + agents[k].mesh.tx_count[2] +
                  agents[k].mesh.tx_count[3];
    cycles(100);
    for (int k = 0; k < NUM_LINKS; k++) begin
      for (int c = 0; c < 4; c++)
        if (agents[k].far.received[c] != agents[k].far.credit_max[c])
          fail($sformatf("link %0d: DUT sent %0d %s messages on %0d credits", k, agents[k].far.received[c],
                         channel_name(c), agents[k].far.credit_max[c]));
      if (agents[k].mesh.tx_count[0] + agents[k].mesh.tx_count[1] + agents[k].mesh.tx_count[2] +
          agents[k].mesh.tx_count[3] != earlier[k])
        fail($sformatf("link %0d: the DUT still takes flits without credits", k));
      for (int c = 0; c < 4; c++)
        if (agents[k].mesh.tx_count[c] - agents[k].far.received[c] != tx_held(k))
          fail($sformatf("link %0d: the DUT holds %0d %s flits without credits, expected %0d", k,
                         agents[k].mesh.tx_count[c] - agents[k].far.received[c], channel_name(c), tx_held(k)));
    end
    check_link_status(focus, ST_UP, 0, "credits withheld");
    u_ring.read_expect(link_node(focus), 8'h01, 32'h0);

    // slow grants
    for (int k = 0; k < NUM_LINKS; k++) begin
      agents[k].far.grant_hold = 0;
      agents[k].far.set_traffic(1000, 1000, 1000, 1000, GEN_BURST);
      for (int c = 0; c < 4; c++)
        agents[k].far.drain_permille[c] = 80 + 100 * c;
    end
    cycles(1000);

    // the mesh stops taking, so the DUT runs out of grants to give
    for (int k = 0; k < NUM_LINKS; k++) begin
      for (int c = 0; c < 4; c++)
        agents[k].far.drain_permille[c] = 1000;
      agents[k].mesh.set_ready(0);
    end
    cycles(400);
    for (int k = 0; k < NUM_LINKS; k++)
      earlier[k] = agents[k].far.sent_messages;
    cycles(60);
    for (int k = 0; k < NUM_LINKS; k++)
      if (agents[k].far.sent_messages != earlier[k])
        fail($sformatf("link %0d: far die still sends with the mesh stopped, so the DUT gave credits it lacks", k));
    for (int k = 0; k < NUM_LINKS; k++)
      agents[k].mesh.set_ready(1000);
    cycles(200);
    settle(3000, "credits");
    header_bursts("header bursts");
    cycles(150);
    check_full_credits("credits");
    next_focus();
    check_credit_register(focus, "end");
    check_no_fatal("credits");
  endtask

  // HEADER BURSTS
  // A far die that enters UP straight from the DUT's READY has its first returns counted as the
  // DUT enters UP, so REQ and SNP take two headers in a container. With the queues filled while
  // the link was down and full DAT beats beside them, RSP then runs three credits ahead of what
  // it sends. Withholding the REQ, SNP and DAT grants lets RSP send three headers beside the
  // last beat and four once the DAT credit is spent. The DAT grants stop 0 to 3 cycles ahead.
  task automatic header_bursts(string why);
    for (int lead = 0; lead < 4; lead++) begin
      for (int k = 0; k < NUM_LINKS; k++) begin
        agents[k].traffic_off();
        agents[k].far.enable = 0;
      end
      fork
        core_reset(CORE_RESET_MIN);
        far_reset_all(CORE_RESET_MIN);
      join
      wait_core_out_of_reset();
      for (int k = 0; k < NUM_LINKS; k++) begin
        agents[k].mesh.set_traffic(1000, 1000, 1000, 1000);
        agents[k].mesh.mask_mode = MASK_FULL;
        agents[k].far.skip_ready = 1;
      end
      cycles(100);
      bring_up($sformatf("%s, DAT grants %0d cycles ahead", why, lead));
      cycles(200);
      for (int k = 0; k < NUM_LINKS; k++)
        agents[k].far.hold_mask = 4'b1000;
      cycles(lead);
      for (int k = 0; k < NUM_LINKS; k++)
        agents[k].far.hold_mask = 4'b1011;
      cycles(40);
      for (int k = 0; k < NUM_LINKS; k++) begin
        agents[k].far.hold_mask = 4'b0000;
        agents[k].far.skip_ready = 0;
      end
      settle(2000, $sformatf("%s, DAT grants %0d cycles ahead", why, lead));
    end
  endtask

  // BACK-PRESSURE
  task automatic test_backpressure();
    bring_up("back-pressure start");
    cycles(150);
    for (int round = 0; round < 6; round++) begin
      for (int k = 0; k < NUM_LINKS; k++) begin
        agents[k].mesh.set_traffic($urandom_range(900, 100), $urandom_range(900, 100),
                                   $urandom_range(900, 100), $urandom_range(900, 100));
        agents[k].mesh.mask_mode = MASK_RANDOM;
        for (int c = 0; c < 4; c++)
          agents[k].mesh.rx_permille[c] = $urandom_range(900, 200);
        agents[k].far.set_traffic($urandom_range(1000, 100), $urandom_range(1000, 100),
                                  $urandom_range(1000, 100), $urandom_range(1000, 100),
                                  round % 2 == 0 ? GEN_RATE : GEN_BURST);
        agents[k].far.mask_mode = MASK_RANDOM;
        for (int c = 0; c < 4; c++)
          agents[k].far.drain_permille[c] = $urandom_range(1000, 150);
      end
      cycles(500);
    end
    settle(4000, "back-pressure");
    cycles(150);
    check_full_credits("back-pressure");
    check_no_fatal("back-pressure");
    check_message_counts(focus, "back-pressure");
  endtask

  // LINK LOSS
  task automatic fatal_checks(int cause, longint malformed, longint fatal, string why);
    cycles(40);
    for (int k = 0; k < NUM_LINKS; k++) begin
      if (agents[k].dut_st != ST_DOWN)
        fail($sformatf("link %0d: DUT sends ST %0d in FATAL (%s)", k, agents[k].dut_st, why));
      agents[k].mesh.fatal_ready_check = 1;
    end
    cycles(40);
    check_link_status(focus, ST_FATAL, cause, why);
    check_counts(focus, malformed, fatal, why);
    next_focus();
  endtask

  task automatic test_linkloss();
    longint earlier[6];
    bit stable;
    bring_up("link loss start");
    cycles(150);

    // link_up low with the receive queues full
    traffic(1000, 1000, 1000, 1000, MASK_RANDOM);
    for (int k = 0; k < NUM_LINKS; k++)
      agents[k].mesh.set_ready(0);
    cycles(300);
    stable = 0;
    for (int i = 0; i < 20 && !stable; i++) begin
      for (int k = 0; k < NUM_LINKS; k++)
        earlier[k] = agents[k].far.sent_messages;
      cycles(50);
      stable = 1;
      for (int k = 0; k < NUM_LINKS; k++)
        if (agents[k].far.sent_messages != earlier[k])
          stable = 0;
    end
    if (!stable)
      fail("far die kept sending with the mesh stopped");
    @(negedge clk_core);
    for (int k = 0; k < NUM_LINKS; k++) begin
      agents[k].to_far.new_epoch();
      agents[k].link_up = 0;
    end
    fatal_checks(CAUSE_LOSS, 0, 1, "link_up low");
    for (int k = 0; k < NUM_LINKS; k++)
      agents[k].mesh.set_ready(1000);
    for (int i = 0; i < 600; i++) begin
      bit drained;
      drained = 1;
      for (int k = 0; k < NUM_LINKS; k++)
        if (agents[k].to_mesh.queued_all() != 0)
          drained = 0;
      if (drained)
        break;
      cycles(1);
    end
    for (int k = 0; k < NUM_LINKS; k++)
      if (agents[k].to_mesh.queued_all() != 0)
        fail($sformatf("link %0d: %0d received flits not delivered in FATAL", k, agents[k].to_mesh.queued_all()));
    recover(1, "after link_up low");

    // a missing container
    traffic(600, 600, 600, 600, MASK_RANDOM);
    cycles(300);
    @(negedge clk_core);
    for (int k = 0; k < NUM_LINKS; k++) begin
      agents[k].new_epoch();
      agents[k].far.inject_next(INJ_MISSING);
    end
    fatal_checks(CAUSE_LOSS, 0, 1, "missing container");
    recover(0, "after a missing container");

    // ST DOWN in UP
    traffic(600, 600, 600, 600, MASK_RANDOM);
    cycles(300);
    @(negedge clk_core);
    for (int k = 0; k < NUM_LINKS; k++) begin
      agents[k].new_epoch();
      agents[k].far.inject_next(INJ_DOWN);
    end
    fatal_checks(CAUSE_LOSS, 0, 1, "ST DOWN");
    recover(1, "after ST DOWN");
    traffic(500, 500, 500, 500, MASK_RANDOM);
    cycles(300);
    settle(2000, "after ST DOWN");

    // link_up low in READY goes back to DOWN
    for (int k = 0; k < NUM_LINKS; k++)
      agents[k].far.enable = 0;
    far_reset_all(64);
    core_reset(CORE_RESET_MIN);
    wait_core_out_of_reset();
    wait_dut_state(ST_READY, 200, "far die held in DOWN");
    for (int k = 0; k < NUM_LINKS; k++)
      agents[k].link_up = 0;
    wait_dut_state(ST_DOWN, 100, "link_up low in READY");
    cycles(50);
    check_link_status(focus, ST_DOWN, 0, "link_up low in READY");
    bring_up("after link_up low in READY");
    traffic(500, 500, 500, 500, MASK_RANDOM);
    cycles(400);
    settle(2000, "link loss end");
    check_counts(focus, 0, 0, "link_up low in READY");
    check_no_fatal("link loss end");
  endtask

  // ONE-SIDED AND BOTH-SIDED CORE RESETS
  task automatic traffic_runs(string why);
    longint earlier[6];
    traffic(500, 500, 500, 500, MASK_RANDOM);
    for (int k = 0; k < NUM_LINKS; k++)
      earlier[k] = agents[k].to_mesh.delivered[0] + agents[k].to_far.delivered[0];
    cycles(300);
    for (int k = 0; k < NUM_LINKS; k++)
      if (agents[k].to_mesh.delivered[0] + agents[k].to_far.delivered[0] == earlier[k])
        fail($sformatf("link %0d: no traffic %s", k, why));
  endtask

  task automatic test_dieresets();
    bring_up("die resets start");
    cycles(150);
    traffic_runs("at the start");

    // far die alone
    far_reset_all(64);
    cycles(60);
    for (int k = 0; k < NUM_LINKS; k++)
      if (agents[k].dut_st != ST_DOWN)
        fail($sformatf("link %0d: DUT sends ST %0d after the far die's reset", k, agents[k].dut_st));
    check_link_status(focus, ST_FATAL, CAUSE_LOSS, "far die reset");
    next_focus();
    for (int k = 0; k < NUM_LINKS; k++)
      agents[k].traffic_off();
    core_reset(CORE_RESET_MIN);
    bring_up("far die reset, then the DUT");
    traffic_runs("after the far die's reset and the DUT's");

    // DUT alone
    core_reset(CORE_RESET_MIN);
    cycles(60);
    for (int k = 0; k < NUM_LINKS; k++)
      if (agents[k].far.fsm.state != ST_FATAL)
        fail($sformatf("link %0d: far die state %0d after the DUT's reset", k, agents[k].far.fsm.state));
    for (int k = 0; k < NUM_LINKS; k++)
      agents[k].traffic_off();
    far_reset_all(64);
    bring_up("DUT reset, then the far die");
    traffic_runs("after the DUT's reset and the far die's");

    // one after the other with a gap, in either order
    recover(1, "DUT first with a gap");
    traffic_runs("after DUT first");
    recover(0, "far die first with a gap");
    traffic_runs("after far die first");

    // together
    for (int k = 0; k < NUM_LINKS; k++)
      agents[k].traffic_off();
    fork
      core_reset(CORE_RESET_MIN);
      far_reset_all(CORE_RESET_MIN);
    join
    bring_up("both together");
    traffic_runs("after both together");

    // the far die's reset starts just after it sent READY, so the DUT goes UP and then FATAL,
    // while the far die waits in READY until the DUT alone is reset again
    for (int k = 0; k < NUM_LINKS; k++)
      agents[k].traffic_off();
    @(negedge clk_core);
    for (int k = 0; k < NUM_LINKS; k++) begin
      agents[k].new_epoch();
      agents[k].far.in_reset = 1;
    end
    core_reset(CORE_RESET_MIN);
    cycles(30);
    for (int k = 0; k < NUM_LINKS; k++)
      agents[k].far.in_reset = 0;
    for (int i = 0; i < 200; i++) begin
      bit all_ready;
      all_ready = 1;
      for (int k = 0; k < NUM_LINKS; k++)
        if (agents[k].far.fsm.state != ST_READY || agents[k].dut_st != ST_READY)
          all_ready = 0;
      if (all_ready)
        break;
      @(negedge clk_core);
    end
    for (int k = 0; k < NUM_LINKS; k++)
      agents[k].far.in_reset = 1;
    cycles(64);
    for (int k = 0; k < NUM_LINKS; k++)
      agents[k].far.in_reset = 0;
    cycles(200);
    for (int k = 0; k < NUM_LINKS; k++)
      if (agents[k].dut_st != ST_DOWN || agents[k].far.fsm.state != ST_READY)
        fail($sformatf("link %0d: after the far die's second reset the DUT sends ST %0d and the far die is %0d",
                       k, agents[k].dut_st, agents[k].far.fsm.state));
    check_link_status(focus, ST_FATAL, CAUSE_LOSS, "far die reset after its READY");
    next_focus();
    core_reset(CORE_RESET_MIN);
    bring_up("DUT reset after the far die's second reset");
    traffic_runs("after the far die's second reset");
    settle(2000, "die resets");
    cycles(150);
    check_full_credits("die resets");
    check_message_counts(focus, "die resets");
  endtask

  // MALFORMED CONTAINERS
  task automatic inject_all(int kind);
    @(negedge clk_core);
    for (int k = 0; k < NUM_LINKS; k++)
      agents[k].far.inject_next(kind);
    for (int k = 0; k < NUM_LINKS; k++)
      if (agents[k].far.inject.size() != 1)
        fail($sformatf("link %0d: far die holds %0d containers to inject, expected 1", k,
                       agents[k].far.inject.size()));
    cycles(3);
  endtask

  task automatic test_malformed();
    int down_bad[$];
    int down_good[$];
    int ready_bad[$];
    int up_bad[$];
    longint malformed;
    down_bad = '{INJ_HC, INJ_DC, INJ_ST, INJ_RESERVED};
    down_good = '{INJ_OVERFILL, INJ_MISMATCH, INJ_MISMATCH_ZERO, INJ_MESSAGE, INJ_RETURN};
    ready_bad = '{INJ_HC, INJ_DC, INJ_ST, INJ_RESERVED, INJ_OVERFILL, INJ_MISMATCH, INJ_MISMATCH_ZERO,
                  INJ_MESSAGE, INJ_RETURN, INJ_MESSAGE_READY};
    up_bad = '{INJ_HC, INJ_DC, INJ_ST, INJ_RESERVED, INJ_OVERFILL, INJ_MISMATCH, INJ_MISMATCH_ZERO};

    // DOWN: link_up held low, only ST, HC, DC and bit 15 are checked
    for (int k = 0; k < NUM_LINKS; k++)
      agents[k].link_up = 0;
    cycles(20);
    malformed = 0;
    foreach (down_bad[i]) begin
      inject_all(down_bad[i]);
      malformed++;
    end
    foreach (down_good[i])
      inject_all(down_good[i]);
    cycles(30);
    for (int k = 0; k < NUM_LINKS; k++)
      if (agents[k].dut_st != ST_DOWN)
        fail($sformatf("link %0d: DUT left DOWN with link_up low", k));
    check_counts(focus, malformed, 0, "malformed in DOWN");
    next_focus();

    // READY: the far die stays DOWN, so the DUT waits in READY
    for (int k = 0; k < NUM_LINKS; k++) begin
      agents[k].far.enable = 0;
      agents[k].link_up = 1;
    end
    wait_dut_state(ST_READY, 100, "far die held in DOWN");
    foreach (ready_bad[i]) begin
      inject_all(ready_bad[i]);
      malformed++;
    end
    cycles(30);
    for (int k = 0; k < NUM_LINKS; k++)
      if (agents[k].dut_st != ST_READY)
        fail($sformatf("link %0d: DUT sends ST %0d after malformed containers in READY", k, agents[k].dut_st));
    check_counts(focus, malformed, 0, "malformed in READY");
    next_focus();
    bring_up("after malformed containers in READY");
    traffic(400, 400, 400, 400, MASK_RANDOM);
    cycles(300);
    settle(2000, "after READY");
    check_counts(focus, malformed, 0, "UP after READY");

    // UP: each one is fatal
    foreach (up_bad[i]) begin
      traffic(400, 400, 400, 400, MASK_RANDOM);
      cycles(200);
      @(negedge clk_core);
      for (int k = 0; k < NUM_LINKS; k++) begin
        agents[k].new_epoch();
        agents[k].far.inject_next(up_bad[i]);
      end
      // counters were last cleared by a core reset, before the READY cases for the first one
      fatal_checks(CAUSE_MALFORMED, i == 0 ? malformed + 1 : 1, 1, $sformatf("%s in UP", inject_name(up_bad[i])));
      recover(i % 2, $sformatf("after %s in UP", inject_name(up_bad[i])));
    end

    // a return above the maximum
    cycles(200);
    @(negedge clk_core);
    for (int k = 0; k < NUM_LINKS; k++) begin
      agents[k].new_epoch();
      agents[k].far.inject_next(INJ_EXTRA_RETURN);
    end
    fatal_checks(CAUSE_OVERFLOW, 0, 1, "credit overflow");
    recover(0, "after credit overflow");

    // A message while the receive queue is full. The stages behind the queue take a credit's
    // worth each, so the messages sent ahead leave the tail two entries short of the wrap.
    cycles(150);
    for (int k = 0; k < NUM_LINKS; k++)
      for (int i = 0; i < agents[k].far.credit_max[CH_REQ] - 2 - RX_STAGES; i++)
        agents[k].far.push_message(CH_REQ, 8'h00);
    settle(1000, "REQ messages ahead of the full queue");
    for (int k = 0; k < NUM_LINKS; k++) begin
      agents[k].mesh.set_ready(0);
      agents[k].far.set_traffic(1000, 0, 0, 0, GEN_BURST);
    end
    cycles(200);
    for (int k = 0; k < NUM_LINKS; k++)
      if (agents[k].far.credit[CH_REQ] + agents[k].far.pending[CH_REQ].size() != 0)
        fail($sformatf("link %0d: far die still holds %0d REQ credits with the mesh stopped", k,
                       agents[k].far.credit[CH_REQ]));
    @(negedge clk_core);
    for (int k = 0; k < NUM_LINKS; k++) begin
      agents[k].new_epoch();
      agents[k].far.set_traffic(0, 0, 0, 0, GEN_OFF);
      agents[k].far.inject_next(INJ_NO_CREDIT);
    end
    fatal_checks(CAUSE_OVERFLOW, 0, 1, "message without a free entry");
    for (int k = 0; k < NUM_LINKS; k++)
      agents[k].mesh.set_ready(1000);
    cycles(100);
    recover(1, "after a message without a free entry");

    // REQ messages beyond the credits while the mesh takes one a cycle. Each step sends one more
    // message ahead of the returns, so the queue's level rises by one, until every entry is in use
    // and each message lands in the entry that leaves in the same cycle. The step after that
    // finds no free entry. Messages the DUT dropped are the last of their epoch.
    cycles(150);
    for (int k = 0; k < NUM_LINKS; k++) begin
      agents[k].mesh.set_ready(1000);
      agents[k].far.set_traffic(1000, 0, 0, 0, GEN_BURST);
    end
    cycles(100);
    begin
      bit overflowed[6];
      bit all_overflowed;
      all_overflowed = 0;
      for (int k = 0; k < NUM_LINKS; k++)
        overflowed[k] = 0;
      for (int extra = 1; extra <= 40 && !all_overflowed; extra++) begin
        for (int k = 0; k < NUM_LINKS; k++)
          agents[k].far.overrun = extra;
        for (int i = 0; i < 30; i++) begin
          cycles(1);
          all_overflowed = 1;
          for (int k = 0; k < NUM_LINKS; k++) begin
            if (!overflowed[k] && agents[k].far.fsm.state == ST_FATAL) begin
              overflowed[k] = 1;
              agents[k].new_epoch();
              agents[k].far.set_traffic(0, 0, 0, 0, GEN_OFF);
            end
            all_overflowed &= overflowed[k];
          end
        end
      end
      for (int k = 0; k < NUM_LINKS; k++) begin
        agents[k].far.overrun = 0;
        if (!overflowed[k])
          fail($sformatf("link %0d: no credit overflow with up to 40 REQ messages beyond the credits", k));
      end
    end
    fatal_checks(CAUSE_OVERFLOW, 0, 1, "messages beyond the credits");
    cycles(100);
    recover(0, "after messages beyond the credits");
    traffic(500, 500, 500, 500, MASK_RANDOM);
    cycles(300);
    settle(2000, "malformed end");
    check_no_fatal("malformed end");
  endtask

  // CORE RESET IN EACH RING CYCLE OF A HANDSHAKE
  task automatic reset_during_access(int node, int address, bit write, int offset, logic [31:0] old_value,
                                     logic [31:0] reset_value, bit read_after);
    int status;
    logic [31:0] data;
    logic [31:0] after;
    bit answered;
    logic [31:0] value;
    value = 32'h5A00_0000 | (offset << 8) | node;
    // start clear of the previous reset's window, so that only this reset can refuse the access
    wait_ring_after_core_reset();
    fork
      u_ring.access(node, write, address, value, status, data, answered);
      begin
        ring_cycles(offset);
        core_reset(CORE_RESET_MIN);
      end
    join
    wait_core_out_of_reset();
    ring_cycles(4);
    if (!answered)
      fail($sformatf("handshake: no response with the core reset at ring cycle %0d (node %0d)", offset, node));
    else if (status == 8'h01) begin
      if (data !== 32'b0)
        fail($sformatf("handshake: status 0x01 with data %h at ring cycle %0d", data, offset));
    end else if (status != 8'h00)
      fail($sformatf("handshake: status 0x%02h at ring cycle %0d", status, offset));
    else if (!write && data !== old_value && data !== reset_value)
      fail($sformatf("handshake: read gave %h with the core reset at ring cycle %0d, expected %h or %h",
                     data, offset, old_value, reset_value));
    if (read_after) begin
      wait_ring_after_core_reset();
      u_ring.read_value(node, address, after);
      if (write) begin
        if (status == 8'h01 && after !== reset_value)
          fail($sformatf("handshake: write answered 0x01 but the register holds %h (ring cycle %0d)", after, offset));
        if (status == 8'h00 && after !== reset_value && after !== value)
          fail($sformatf("handshake: write answered 0x00 and the register holds %h (ring cycle %0d)", after, offset));
      end else if (after !== reset_value)
        fail($sformatf("handshake: register %h after the core reset, expected %h", after, reset_value));
    end
  endtask
