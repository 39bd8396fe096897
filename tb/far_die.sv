`timescale 1ns/1ps

package c2c_far_die;
  import c2c_reference::*;

  // SCOREBOARD
  // Entries of an older epoch may be lost at the tail of their channel, never in the middle.
  class flit_scoreboard;
    typedef struct packed {
      logic [319:0] flit;
      logic [31:0] epoch;
      logic [63:0] arrival;
      logic isolated;
    } entry_t;

    string name;
    int epoch;
    entry_t expected[4][$];
    longint delivered[4];
    longint dropped;

    function new(string label);
      name = label;
      epoch = 0;
      dropped = 0;
      for (int c = 0; c < 4; c++)
        delivered[c] = 0;
    endfunction

    function void new_epoch();
      epoch++;
    endfunction

    function void push(int channel, logic [319:0] flit, longint arrival, bit isolated);
      entry_t item;
      item.flit = flit;
      item.epoch = epoch;
      item.arrival = arrival;
      item.isolated = isolated;
      expected[channel].push_back(item);
    endfunction

    function int outstanding(int channel);
      int count;
      count = 0;
      foreach (expected[channel][i])
        if (expected[channel][i].epoch == epoch)
          count++;
      return count;
    endfunction

    function int outstanding_all();
      return outstanding(0) + outstanding(1) + outstanding(2) + outstanding(3);
    endfunction

    function int queued_all();
      return expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size();
    endfunction

    function void forget_all();
      for (int c = 0; c < 4; c++) begin
        dropped += expected[c].size();
        expected[c].delete();
      end
    endfunction

    function bit head(int channel, output entry_t item);
      if (expected[channel].size() == 0)
        return 0;
      item = expected[channel][0];
      return 1;
    endfunction

    // returns 1 when the flit is the one expected next
    function bit check(int channel, logic [319:0] flit, longint now, output entry_t item);
      logic [319:0] want;
      // an older epoch ends here, so the rest of it was lost
      if (expected[channel].size() != 0 && expected[channel][0].epoch != epoch &&
          expected[channel][0].flit !== flit)
        while (expected[channel].size() != 0 && expected[channel][0].epoch != epoch) begin
          void'(expected[channel].pop_front());
          dropped++;
        end
      if (expected[channel].size() == 0) begin
        fail($sformatf("%s %s: unexpected flit %h at cycle %0d", name, channel_name(channel),
                       channel == CH_DAT ? flit : {256'b0, flit[63:0]}, now));
        return 0;
      end
      item = expected[channel].pop_front();
      want = item.flit;
      delivered[channel]++;
      if (flit !== want) begin
        fail($sformatf("%s %s: flit %0d at cycle %0d is %h, expected %h", name, channel_name(channel),
                       delivered[channel], now, flit, want));
        return 0;
      end
      return 1;
    endfunction
  endclass

  // FAR DIE
  localparam int GEN_OFF = 0;
  localparam int GEN_RATE = 1;
  localparam int GEN_BURST = 2;

  localparam int MASK_FULL = 0;
  localparam int MASK_RANDOM = 1;
  localparam int MASK_PARTIAL = 2;
  localparam int MASK_ZERO = 3;

  // injected containers
  localparam int INJ_HC = 1;
  localparam int INJ_DC = 2;
  localparam int INJ_ST = 3;
  localparam int INJ_RESERVED = 4;
  localparam int INJ_OVERFILL = 5;
  localparam int INJ_MISMATCH = 6;
  localparam int INJ_MISMATCH_ZERO = 7;
  localparam int INJ_MESSAGE = 8;
  localparam int INJ_RETURN = 9;
  localparam int INJ_MISSING = 10;
  localparam int INJ_DOWN = 11;
  localparam int INJ_EXTRA_RETURN = 12;
  localparam int INJ_MESSAGE_READY = 13;
  localparam int INJ_NO_CREDIT = 14;

  function automatic string inject_name(int kind);
    case (kind)
      INJ_HC: return "HC above 34";
      INJ_DC: return "DC 6 or 7";
      INJ_ST: return "ST 3";
      INJ_RESERVED: return "reserved bit";
      INJ_OVERFILL: return "h + DC above 8";
      INJ_MISMATCH: return "N against BE";
      INJ_MISMATCH_ZERO: return "N 0 against BE";
      INJ_MESSAGE: return "message outside UP";
      INJ_RETURN: return "return outside UP";
      INJ_MISSING: return "missing container";
      INJ_DOWN: return "ST DOWN";
      INJ_EXTRA_RETURN: return "return above maximum";
      INJ_MESSAGE_READY: return "message with ST READY";
      INJ_NO_CREDIT: return "message without a free entry";
      default: return "none";
    endcase
  endfunction

  class far_die;
    string name;
    int link;
    int delay;                    // one-way link latency in cycles
    int rx_delay;                 // own message input to its return, headers
    int rx_delay_data;            // the same for DAT
    int tx_delay;                 // own return input to a message using it
    int credit_max[4];

    link_fsm fsm;
    bit enable;
    bit skip_ready;               // DOWN to UP on the DUT's READY, without a READY of its own
    bit in_reset;
    longint reset_cycle;

    // credits to spend towards the DUT
    int credit[4];
    longint pending[4][$];

    // grants towards the DUT
    int free_count[4];
    longint occupied[4][$];
    int drain_permille[4];
    bit grant_hold;
    logic [3:0] hold_mask;        // grants withheld per channel
    longint grant_total[4];
    longint grant_history[4][256];
    longint received[4];

    // own transmit queues
    logic [319:0] queue[4][$];
    int gen_mode[4];
    int gen_permille[4];
    int mask_mode;
    int queue_limit;
    int overrun;                  // REQ messages sent beyond the credits

    // layout sweep
    bit sweep;
    int sweep_r[$];
    int sweep_s[$];
    int sweep_p[$];
    int sweep_dc[$];
    int sweep_done;
    int sweep_cursor;

    int inject[$];

    // link delay lines
    logic [528:0] line_in[256];
    logic [529:0] line_out[256];   // bit 529: carries messages of the far die's own
    bit carries_out;               // the container now driven carries messages
    logic [7:0] forced_masks[$];

    // status for the tests
    longint fatal_cycle;
    int fatal_entries;
    longint up_cycle;
    longint sent_messages;
    longint sent_containers_with_messages;
    longint dut_returns[4];
    bit isolation_check;

    flit_scoreboard to_far;
    flit_scoreboard to_mesh;
    container box;
    container out_box;

    function new(int index, flit_scoreboard from_dut, flit_scoreboard to_dut, int header_credits);
      link = index;
      name = $sformatf("far die %0d", index);
      to_far = from_dut;
      to_mesh = to_dut;
      fsm = new();
      box = new();
      out_box = new();
      delay = 2;
      rx_delay = 5;
      rx_delay_data = 6;
      tx_delay = 2;
      for (int c = 0; c < 3; c++)
        credit_max[c] = header_credits;
      credit_max[CH_DAT] = DAT_CREDIT_MAX;
      enable = 1;
      skip_ready = 0;
      in_reset = 0;
      grant_hold = 0;
      hold_mask = '0;
      overrun = 0;
      mask_mode = MASK_RANDOM;
      queue_limit = 4;
      sweep = 0;
      isolation_check = 0;
      fatal_entries = 0;
      for (int c = 0; c < 4; c++) begin
        gen_mode[c] = GEN_OFF;
        gen_permille[c] = 0;
        drain_permille[c] = 1000;
      end
      for (int i = 0; i < 256; i++) begin
        line_in[i] = '0;
        line_out[i] = '0;
      end
      reset_state(0);
    endfunction

    function void reset_state(longint now);
      fsm.reset();
      reset_cycle = now;
      fatal_cycle = -1;
      up_cycle = -1;
      for (int c = 0; c < 4; c++) begin
        credit[c] = 0;
        pending[c].delete();
        free_count[c] = credit_max[c];
        occupied[c].delete();
        grant_total[c] = 0;
        received[c] = 0;
        dut_returns[c] = 0;
        queue[c].delete();
        for (int i = 0; i < 256; i++)
          grant_history[c][i] = 0;
      end
      sweep_done = 1;
      sweep_cursor = 0;
    endfunction

    function void set_traffic(int req, int snp, int rsp, int dat, int mode);
      gen_permille[CH_REQ] = req;
      gen_permille[CH_SNP] = snp;
      gen_permille[CH_RSP] = rsp;
      gen_permille[CH_DAT] = dat;
      for (int c = 0; c < 4; c++)
        gen_mode[c] = gen_permille[c] == 0 ? GEN_OFF : mode;
    endfunction

    function void build_sweep();
      sweep_r.delete();
      sweep_s.delete();
      sweep_p.delete();
      sweep_dc.delete();
      for (int a = 0; a <= 4; a++)
        for (int b = 0; a + b <= 4; b++)
          for (int c = 0; a + b + c <= 4; c++)
            for (int d = 0; d <= 5; d++)
              if (a + b + c + d <= 8) begin
                sweep_r.push_back(a);
                sweep_s.push_back(b);
                sweep_p.push_back(c);
                sweep_dc.push_back(d);
              end
      sweep_done = 0;
      sweep_cursor = 0;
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

    function logic [319:0] new_flit(int channel, logic [7:0] mask);
      logic [319:0] flit;
      flit = '0;
      flit[63:0] = {$urandom, $urandom};
      if (channel == CH_DAT) begin
        flit[7:0] = mask;
        for (int w = 0; w < 8; w++)
          flit[64 + 32*w +: 32] = $urandom | 32'h1;
      end
      return flit;
    endfunction

    function void push_message(int channel, logic [7:0] mask);
      queue[channel].push_back(new_flit(channel, mask));
    endfunction

    // Tests fill these queues through methods. Verilator 5.046 builds a push_back on a queue
    // reached as agents[k].far in a loop from one temporary that it never reloads, so the
    // queue of link k was left holding the pushes of links 0 to k.
    function void inject_next(int kind);
      inject.push_back(kind);
    endfunction

    function void force_mask(logic [7:0] mask);
      forced_masks.push_back(mask);
    endfunction

    function longint history(int channel, longint at);
      if (at < reset_cycle || at < 0)
        return 0;
      return grant_history[channel][at % 256];
    endfunction

    // one cycle of the far die: sample the DUT's container and drive the next one
    function void step(longint now, logic dut_valid, logic [15:0] dut_ctrl, logic [511:0] dut_data,
                       bit link_up, output logic [528:0] to_dut);
      logic [528:0] incoming;
      logic [529:0] outgoing;
      line_in[now % 256] = {dut_valid, dut_ctrl, dut_data};
      incoming = now >= delay ? line_in[(now - delay) % 256] : '0;
      if (in_reset) begin
        reset_state(now + 1);
        outgoing = '0;
      end else begin
        receive(now, incoming, link_up);
        drain(now);
        outgoing = transmit(now + 1, link_up);
      end
      line_out[(now + 1) % 256] = outgoing;
      if (now + 1 >= delay) begin
        to_dut = line_out[(now + 1 - delay) % 256][528:0];
        carries_out = line_out[(now + 1 - delay) % 256][529];
      end else begin
        to_dut = '0;
        carries_out = 0;
      end
    endfunction

    // RECEIVE
    function void receive(longint now, logic [528:0] incoming, bit link_up);
      bit in_valid;
      bit take_returns;
      bit take_messages;
      int fatal_cause;
      in_valid = incoming[528];
      if ($isunknown(in_valid)) begin
        fail($sformatf("%s: unknown c2c_tx_valid from the DUT at cycle %0d", name, now - delay));
        in_valid = 0;
      end
      box.decode(in_valid, incoming[511:0], incoming[527:512]);
      take_returns = 0;
      take_messages = 0;
      fatal_cause = 0;

      // checks that hold in every state
      if (in_valid) begin
        if (box.any_fault())
          fail($sformatf("%s: DUT container of cycle %0d is malformed (%s)", name, now - delay, box.fault));
        else if (!box.canonical())
          fail($sformatf("%s: DUT container of cycle %0d has a used-looking unused granule", name, now - delay));
        if (!box.basic_fault && box.st != ST_UP && (box.has_messages() || box.returns != 0))
          fail($sformatf("%s: DUT container of cycle %0d carries messages or returns with ST %0d",
                         name, now - delay, box.st));
      end

      case (fsm.state)
        ST_DOWN: begin
          if (in_valid && !box.basic_fault && enable && link_up && (box.st == ST_DOWN || box.st == ST_READY)) begin
            fsm.state = ST_READY;
            if (skip_ready && box.st == ST_READY) begin
              fsm.state = ST_UP;
              up_cycle = now;
            end
          end
        end
        ST_READY: begin
          if (!link_up)
            fsm.state = ST_DOWN;
          else if (in_valid && !box.any_fault()) begin
            if (box.has_messages())
              fail($sformatf("%s: DUT sent messages while the far die is READY, cycle %0d", name, now - delay));
            else if (box.st == ST_READY || box.st == ST_UP) begin
              fsm.state = ST_UP;
              up_cycle = now;
              take_returns = box.st == ST_UP;
            end
          end
        end
        ST_UP: begin
          if (!link_up || !in_valid || box.st == ST_DOWN)
            fatal_cause = CAUSE_LOSS;
          else if (box.any_fault())
            fatal_cause = CAUSE_MALFORMED;
          else begin
            take_returns = 1;
            take_messages = 1;
          end
        end
        default: ;
      endcase

      if (take_returns)
        for (int c = 0; c < 4; c++)
          if (box.returns[c]) begin
            dut_returns[c]++;
            if (credit[c] + pending[c].size() + 1 > credit_max[c]) begin
              fail($sformatf("%s: DUT returned a %s credit above the maximum %0d at cycle %0d",
                             name, channel_name(c), credit_max[c], now - delay));
              fatal_cause |= CAUSE_OVERFLOW;
            end else
              pending[c].push_back(now + tx_delay);
          end

      if (take_messages && fsm.state == ST_UP)
        for (int c = 0; c < 4; c++)
          for (int i = 0; i < box.count(c); i++)
            take_message(now, c, c == CH_DAT ? box.data_flit : {256'b0, box.headers[c][i]});

      if (fatal_cause != 0 && fsm.state == ST_UP) begin
        fsm.state = ST_FATAL;
        fsm.cause = fatal_cause;
        fatal_cycle = now;
        fatal_entries++;
      end
    endfunction

    function void take_message(longint now, int channel, logic [319:0] flit);
      flit_scoreboard::entry_t item;
      longint granted;
      received[channel]++;
      if (trace)
        $display("trace %0d %s: DUT sent %s %h", now - delay, name, channel_name(channel), flit[63:0]);
      granted = history(channel, now - 2 * delay);
      if (received[channel] > granted)
        fail($sformatf("%s: DUT sent %s message %0d at cycle %0d with only %0d credits granted",
                       name, channel_name(channel), received[channel], now - delay, granted));
      if (occupied[channel].size() + free_count[channel] >= credit_max[channel])
        fail($sformatf("%s: %s receive queue overflow at cycle %0d", name, channel_name(channel), now));
      else
        occupied[channel].push_back(now + (channel == CH_DAT ? rx_delay_data : rx_delay) - 1);
      void'(to_far.check(channel, flit, now, item));
    endfunction

    function void drain(longint now);
      for (int c = 0; c < 4; c++)
        if (occupied[c].size() != 0 && occupied[c][0] <= now)
          if (drain_permille[c] >= 1000 || $urandom_range(999) < drain_permille[c]) begin
            void'(occupied[c].pop_front());
            free_count[c]++;
          end
    endfunction

    // TRANSMIT
    function void generate_traffic();
      for (int c = 0; c < 4; c++)
        case (gen_mode[c])
          GEN_RATE: if (queue[c].size() < queue_limit && $urandom_range(999) < gen_permille[c])
                      push_message(c, new_mask());
          GEN_BURST: while (queue[c].size() < 8)
                       push_message(c, new_mask());
          default: ;
        endcase
    endfunction

    // bit 529 of the result marks a container that carries the far die's own messages
    function logic [529:0] transmit(longint cycle_out, bit link_up);
      int take[4];
      int room;
      int headers;
      int first;
      bit with_data;
      logic [7:0] mask;
      bit isolated;

      for (int c = 0; c < 4; c++)
        while (pending[c].size() != 0 && pending[c][0] <= cycle_out) begin
          void'(pending[c].pop_front());
          credit[c]++;
        end

      if (inject.size() != 0)
        return {1'b0, injected(cycle_out)};

      out_box.clear();
      out_box.valid = 1;
      out_box.st = fsm.sent_state();

      if (fsm.state == ST_UP) begin
        for (int c = 0; c < 4; c++)
          if (free_count[c] > 0 && !grant_hold && !hold_mask[c]) begin
            out_box.returns[c] = 1'b1;
            free_count[c]--;
            grant_total[c]++;
          end

        if (sweep && !sweep_done)
          sweep_select();
        else begin
          generate_traffic();
          with_data = 0;
          room = 4;
          if (queue[CH_DAT].size() != 0 && credit[CH_DAT] > 0) begin
            mask = queue[CH_DAT][0][7:0];
            with_data = 1;
            room = 7 - data_granules(mask);
            if (room > 4)
              room = 4;
          end
          for (int c = 0; c < 3; c++)
            take[c] = 0;
          first = $urandom_range(2);
          headers = 0;
          for (int k = 0; k < 3; k++) begin
            int c;
            c = (first + k) % 3;
            while (headers < room && take[c] < queue[c].size() &&
                   take[c] < credit[c] + (c == CH_REQ ? overrun : 0)) begin
              take[c]++;
              headers++;
            end
          end
          isolated = isolation_check && to_mesh.outstanding_all() == 0 && headers + with_data == 1;
          for (int c = 0; c < 3; c++)
            for (int i = 0; i < take[c]; i++) begin
              out_box.headers[c][i] = queue[c].pop_front()[63:0];
              credit[c]--;
              to_mesh.push(c, {256'b0, out_box.headers[c][i]}, cycle_out + delay, isolated);
            end
          out_box.r = take[CH_REQ];
          out_box.s = take[CH_SNP];
          out_box.p = take[CH_RSP];
          if (with_data) begin
            out_box.has_data = 1;
            out_box.data_flit = queue[CH_DAT].pop_front();
            credit[CH_DAT]--;
            to_mesh.push(CH_DAT, delivered_flit(out_box.data_flit), cycle_out + delay, isolated);
          end
        end
      end
      out_box.encode();
      for (int c = 0; c < 4; c++)
        grant_history[c][cycle_out % 256] = grant_total[c];
      if (out_box.has_messages()) begin
        sent_containers_with_messages++;
        sent_messages += out_box.header_count() + (out_box.has_data ? 1 : 0);
      end
      return {out_box.has_messages(), 1'b1, out_box.ctrl, out_box.data};
    endfunction

    // every legal layout in turn, each sent once its credits are there
    function void sweep_select();
      int index;
      index = sweep_cursor;
      if (credit[CH_REQ] < sweep_r[index] || credit[CH_SNP] < sweep_s[index] ||
          credit[CH_RSP] < sweep_p[index] || (sweep_dc[index] != 0 && credit[CH_DAT] < 1))
        return;
      out_box.r = sweep_r[index];
      out_box.s = sweep_s[index];
      out_box.p = sweep_p[index];
      for (int c = 0; c < 3; c++)
        for (int i = 0; i < out_box.count(c); i++) begin
          out_box.headers[c][i] = new_flit(c, 8'h00);
          credit[c]--;
          to_mesh.push(c, {256'b0, out_box.headers[c][i]}, 0, 0);
        end
      if (sweep_dc[index] != 0) begin
        out_box.has_data = 1;
        out_box.data_flit = new_flit(CH_DAT, mask_for_granules(sweep_dc[index] - 1));
        credit[CH_DAT]--;
        to_mesh.push(CH_DAT, delivered_flit(out_box.data_flit), 0, 0);
      end
      sweep_cursor++;
      if (sweep_cursor >= sweep_r.size())
        sweep_done = 1;
    endfunction

    // MALFORMED AND SPECIAL CONTAINERS
    function logic [528:0] injected(longint cycle_out);
      int kind;
      logic [15:0] ctrl;
      logic [511:0] data;
      logic valid;
      kind = inject.pop_front();
      valid = 1;
      data = '0;
      for (int g = 0; g < 8; g++)
        data[64*g +: 64] = {$urandom, $urandom};
      ctrl = '0;
      ctrl[14:13] = 2'(fsm.sent_state());
      case (kind)
        INJ_HC: ctrl[5:0] = 6'(35 + $urandom_range(28));
        INJ_DC: ctrl[8:6] = 3'(6 + $urandom_range(1));
        INJ_ST: ctrl[14:13] = 2'd3;
        INJ_RESERVED: begin
          ctrl[15] = 1'b1;
          data = '0;
        end
        INJ_OVERFILL: begin
          ctrl[5:0] = 6'(hc_encode(4, 0, 0));
          ctrl[8:6] = 3'd5;
          data[64*3 +: 8] = 8'hFF;
        end
        INJ_MISMATCH: begin
          ctrl[5:0] = 6'(hc_encode(1, 0, 0));
          ctrl[8:6] = 3'd3;
          data[64*5 +: 8] = 8'hFF;
        end
        INJ_MISMATCH_ZERO: begin
          ctrl[5:0] = 6'(hc_encode(0, 0, 1));
          ctrl[8:6] = 3'd1;
          data[64*7 +: 8] = 8'h01;
        end
        INJ_MESSAGE: begin
          ctrl[5:0] = 6'(hc_encode(1, 0, 1));
          data[511:128] = '0;
        end
        INJ_MESSAGE_READY: begin
          ctrl[5:0] = 6'(hc_encode(0, 1, 0));
          ctrl[14:13] = 2'(ST_READY);
          data[511:64] = '0;
        end
        INJ_NO_CREDIT: begin
          ctrl[5:0] = 6'(hc_encode(1, 0, 0));
          data[511:64] = '0;
        end
        INJ_RETURN: begin
          ctrl[12:9] = 4'b1111;
          data = '0;
        end
        INJ_MISSING: begin
          valid = 0;
          ctrl = '0;
          data = '0;
        end
        INJ_DOWN: begin
          ctrl[14:13] = 2'(ST_DOWN);
          data = '0;
        end
        INJ_EXTRA_RETURN: begin
          ctrl[12:9] = 4'b1111;
          data = '0;
        end
        default: ;
      endcase
      for (int c = 0; c < 4; c++)
        grant_history[c][cycle_out % 256] = grant_total[c];
      return {valid, ctrl, data};
    endfunction
  endclass

endpackage
