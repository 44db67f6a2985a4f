// Chinhoyi-PME testbench runs

package pme_bench_pkg;

  import pme_model_pkg::*;
  import pme_tb_pkg::*;

  localparam int FIFO_DEPTH = 8;
  localparam int HOLD_LEVEL = 6;
  localparam int LATENCY_LIMIT = 20;
  localparam int LATENCY_PLAIN = 17;
  localparam int AXI_RESPONSE_LIMIT = 40;
  localparam int COUNTER_SLACK = 24;
  localparam int LIST_PREFIX = 44;

  class pme_bench;

    virtual pme_tb_if vif;
    real period_ns = 1.0;

    // Run state
    string     test_name = "random";
    int        seed = 1;
    bit        trace = 1'b0;
    int        errors = 0;
    // One generator per stream, so that the order in which the edge tasks run
    // within a time step changes no draw
    pme_random rng;
    pme_random payload_rng;
    pme_random ready_rng;
    pme_random strobe_rng;
    pme_random pb_rng;

    // Report a failure
    function automatic void fail(string message);
      errors++;
      $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
      $error("%s", message);
    endfunction

    // ------------------------------------------------------------------
    // Reference state

    pme_tables        tables;
    pme_event         events[$];
    pme_outcome       outcome_by_seq[int];
    pme_counter       counter_state[int];
    pme_counter_check counter_checks[$];
    pme_snapshot_check snapshot_checks[$];

    // Staging registers as the bench expects them
    logic [255:0] suffix_staging [NUM_BANKS];
    logic [7:0]   suffix_staging_known [NUM_BANKS];
    logic [127:0] rule_staging = '0;
    logic [3:0]   rule_staging_known = '0;

    // ------------------------------------------------------------------
    // Core domain
    bit        core_checks_on = 1'b0;
    bit        core_flushed = 1'b0;
    int        core_resets = 0;
    longint    core_release_edge = -1;
    longint    first_accept_after_release = -1;

    // Payload driver settings
    pme_packet pending[$];
    pme_packet expected[$];
    pme_packet current_packet;
    bit        packet_open = 1'b0;
    int        word_index = 0;
    bit        driver_enable = 1'b0;
    int        valid_gap_percent = 0;
    int        stall_at_word = -1;
    bit        junk_when_idle = 1'b0;

    // Verdict receiver settings: 0 held high, 1 random gaps, 2 long periods low, 3 high only after vd_valid
    int        ready_mode = 0;
    bit        ready_enable = 1'b0;
    int        ready_low_percent = 0;
    int        ready_low_cycles = 0;
    int        ready_high_cycles = 0;
    int        ready_phase = 0;

    // Counts since the last core reset
    int        next_seq = 0;
    int        packets_started = 0;
    int        packets_finished = 0;
    int        verdicts_received = 0;
    int        last_verdict_seq = -1;
    int        last_finished_seq = -1;

    // Run figures
    longint    words_accepted = 0;
    longint    verdicts_total = 0;
    int        latency_max = 0;
    int        latency_checked = 0;
    int        outstanding_max = 0;
    int        split_verdicts = 0;
    int        relaxed_verdicts = 0;
    longint    hits_total = 0;
    longint    passed_total = 0;
    bit        measure_on = 1'b0;
    longint    measure_words = 0;
    longint    measure_first = -1;
    longint    measure_last = -1;
    longint    last_ready_low = -1000;
    longint    last_axi_busy = -1000;
    longint    axi_abort_until = -1000;
    int        hold_run = 0;
    int        pl_hold_cycles = 0;
    longint    held_cycles[$];
    int        probe_latency = -1;
    int        probe_held = 0;

    bit        axi_busy = 1'b0;

    function automatic bit core_in_reset();
      return !vif.core_sync1 || !vif.core_sync2;
    endfunction

    // Drop every packet in flight, as the core reset does
    function automatic void flush_core();
      if (packet_open && word_index > 0)
        packet_open = 1'b0;
      word_index = 0;
      expected.delete();
      next_seq = 0;
      packets_started = 0;
      packets_finished = 0;
      verdicts_received = 0;
      last_verdict_seq = -1;
      last_finished_seq = -1;
      tables.reset_masks();
      foreach (counter_state[key])
        counter_state[key].known = 1'b0;
      counter_checks.delete();
      rule_staging_known = '0;
      for (int b = 0; b < NUM_BANKS; b++)
        suffix_staging_known[b] = '0;
    endfunction

    // Take one accepted payload word
    function automatic void accept_word();
      if (!packet_open) begin
        fail("pl_ valid word accepted while the bench had none");
        return;
      end
      if (word_index == 0) begin
        current_packet.seq = 16'(next_seq);
        next_seq = (next_seq + 1) % 65536;
        current_packet.first_cycle = vif.core_cycle;
        packets_started++;
      end
      current_packet.word_cycle.push_back(vif.core_cycle);
      words_accepted++;
      if (measure_on) begin
        measure_words++;
        if (measure_first < 0)
          measure_first = vif.core_cycle;
        measure_last = vif.core_cycle;
      end
      if (first_accept_after_release < 0 && core_release_edge >= 0)
        first_accept_after_release = vif.core_cycle;
      if (word_index == current_packet.words() - 1) begin
        current_packet.last_cycle = vif.core_cycle;
        last_finished_seq = int'(current_packet.seq);
        packets_finished++;
        expected.push_back(current_packet);
        packet_open = 1'b0;
        word_index = 0;
      end else begin
        word_index++;
      end
    endfunction

    // Drive the next payload word or a gap
    function automatic void present_word();
      bit gap;
      if (!packet_open && driver_enable && pending.size() > 0) begin
        current_packet = pending.pop_front();
        packet_open = 1'b1;
        word_index = 0;
      end
      gap = valid_gap_percent > 0 && payload_rng.chance(valid_gap_percent);
      if (packet_open && stall_at_word >= 0 && word_index >= stall_at_word)
        gap = 1'b1;
      if (packet_open && !gap) begin
        bit last;
        last = word_index == current_packet.words() - 1;
        vif.pl_valid_next = 1'b1;
        vif.pl_data_next = current_packet.word(word_index);
        vif.pl_sop_next = word_index == 0;
        vif.pl_eop_next = last;
        vif.pl_bytes_next = last ? current_packet.last_bytes() : (junk_when_idle ? 2'(payload_rng.next()) : 2'b00);
        vif.pl_class_next = word_index == 0 ? current_packet.pkt_class : (junk_when_idle ? 12'(payload_rng.next()) : 12'h000);
      end else begin
        vif.pl_valid_next = 1'b0;
        if (junk_when_idle) begin
          vif.pl_data_next = payload_rng.next();
          vif.pl_sop_next = payload_rng.chance(50);
          vif.pl_eop_next = payload_rng.chance(50);
          vif.pl_bytes_next = 2'(payload_rng.next());
          vif.pl_class_next = 12'(payload_rng.next());
        end
      end
    endfunction

    // Judge one verdict against the model
    function automatic void check_verdict(pme_packet packet, logic [127:0] got);
      pme_tables  early;
      pme_outcome outcome;
      pme_outcome candidates[$];
      int         first_overlap;
      int         relevant;
      int         mask_event;
      int         latency;
      string      text;

      latency = int'(vif.core_cycle - packet.last_cycle);
      if (got[127:112] !== packet.seq) begin
        fail($sformatf("verdict seq %0d, expected %0d (packet of %0d bytes, last word at cycle %0d)",
                       got[127:112], packet.seq, packet.data.size(), packet.last_cycle));
        return;
      end

      // Find the table writes that the packet may have met
      early = tables;
      first_overlap = -1;
      foreach (events[i]) begin
        if (events[i].overlaps(packet.first_cycle)) begin
          first_overlap = i;
          early = events[i].prior;
          break;
        end
      end
      outcome = pme_model::evaluate(early, early, packet.words(), packet.data, packet.pkt_class, packet.seq);
      relevant = 0;
      mask_event = -1;
      if (first_overlap >= 0)
        for (int i = first_overlap; i < events.size(); i++)
          if (events[i].relevant_always ? !events[i].prefix_stays_off : outcome.reads_key(events[i].key)) begin
            relevant++;
            if (events[i].mask_bank >= 0)
              mask_event = i;
          end
      if (early.unknown_reads > 0 || tables.unknown_reads > 0) begin
        fail("the model read a table entry that the bench never wrote");
        early.unknown_reads = 0;
        tables.unknown_reads = 0;
      end

      if (relevant == 0) begin
        candidates.push_back(outcome);
        if (got !== outcome.verdict)
          fail($sformatf("seq %0d: verdict %h, model %h (%0d bytes, class %h, %0d hits, %0d passed)",
                         packet.seq, got, outcome.verdict, packet.data.size(), packet.pkt_class,
                         outcome.hits.size(), outcome.passed));
      end else begin
        // The write landed at some word of this packet
        split_verdicts++;
        for (int k = 0; k <= packet.words(); k++) begin
          pme_outcome trial;
          trial = pme_model::evaluate(early, tables, k, packet.data, packet.pkt_class, packet.seq);
          if (trial.verdict === got)
            candidates.push_back(trial);

          // A mask write drops the candidates of its prefix in the words not yet looked up,
          // at most the eight that a bank holds ahead of its lookup
          if (mask_event >= 0)
            for (int end_word = k + 1; end_word <= k + 8 && end_word <= packet.words(); end_word++) begin
              trial = pme_model::evaluate(early, tables, k, packet.data, packet.pkt_class, packet.seq, end_word,
                                          events[mask_event].mask_bank, events[mask_event].mask_prefix);
              if (trial.verdict === got)
                candidates.push_back(trial);
            end
        end
        if (relevant > 1) begin
          relaxed_verdicts++;
          if (candidates.size() == 0)
            $display("note: seq %0d met %0d table writes, verdict %h taken without a model match",
                     packet.seq, relevant, got);
        end else if (candidates.size() == 0) begin
          fail($sformatf("seq %0d: verdict %h candidates neither table version (old %h, new %h)",
                         packet.seq, got, outcome.verdict,
                         pme_model::evaluate(tables, tables, 0, packet.data, packet.pkt_class, packet.seq).verdict));
        end
      end

      // Log counter increments where the outcome is certain
      if (candidates.size() > 0) begin
        int words_of[int][$];
        foreach (candidates[0].hits[i])
          words_of[256 * int'(candidates[0].hits[i].bank) + int'(candidates[0].hits[i].pattern)].push_back(
              int'(candidates[0].hits[i].word));
        foreach (candidates[m]) begin
          int other[int][$];
          foreach (candidates[m].hits[i])
            other[256 * int'(candidates[m].hits[i].bank) + int'(candidates[m].hits[i].pattern)].push_back(
                int'(candidates[m].hits[i].word));
          foreach (other[key])
            if (relevant > 1 || !words_of.exists(key) || words_of[key] != other[key])
              if (counter_state.exists(key))
                counter_state[key].known = 1'b0;
          foreach (words_of[key])
            if (relevant > 1 || !other.exists(key))
              if (counter_state.exists(key))
                counter_state[key].known = 1'b0;
        end
        foreach (words_of[key])
          if (counter_state.exists(key))
            foreach (words_of[key][i])
              counter_state[key].increments.push_back(packet.word_cycle[words_of[key][i]]);
        hits_total += candidates[0].hits.size();
        passed_total += candidates[0].passed;
        outcome_by_seq[int'(packet.seq)] = candidates[0];
        if (outcome_by_seq.exists((int'(packet.seq) + 65536 - 512) % 65536))
          outcome_by_seq.delete((int'(packet.seq) + 65536 - 512) % 65536);
      end

      if (packet.latency_probe)
        check_probe_latency(packet, latency);

      // Latency while vd_ready is high
      if (last_ready_low < packet.last_cycle - 40) begin
        int limit;
        limit = (last_axi_busy < packet.first_cycle - 30 && vif.core_cycle > axi_abort_until) ? LATENCY_PLAIN : LATENCY_LIMIT;
        latency_checked++;
        if (latency > latency_max)
          latency_max = latency;
        if (latency > limit)
          fail($sformatf("seq %0d: latency %0d cycles, limit %0d", packet.seq, latency, limit));
      end
    endfunction

    // A held cycle adds one to the latency of the packets in the banks, and equal packets that meet no held cycle
    // have equal latency. Cycles 1 to 6 after the last word are counted as in the banks, later ones may or may not be.
    function automatic void check_probe_latency(pme_packet packet, int latency);
      int early;
      int late;
      early = 0;
      late = 0;
      foreach (held_cycles[i]) begin
        longint after;
        after = held_cycles[i] - packet.last_cycle;
        if (after >= 1 && after <= 6)
          early++;
        else if (after > 6)
          late++;
      end
      if (early == 0 && late == 0) begin
        if (probe_latency < 0)
          probe_latency = latency;
        else if (latency != probe_latency)
          fail($sformatf("seq %0d: latency %0d cycles, %0d for an equal packet", packet.seq, latency, probe_latency));
      end else if (probe_latency >= 0) begin
        if (early > 0)
          probe_held++;
        if (latency < probe_latency + early || latency > probe_latency + early + late)
          fail($sformatf("seq %0d: latency %0d cycles with %0d held cycles in the banks and %0d later, %0d without",
                         packet.seq, latency, early, late, probe_latency));
      end
    endfunction

    // Drop table writes that no packet in flight can have met
    function automatic void prune_events();
      longint oldest;
      oldest = vif.core_cycle;
      if (packet_open && word_index > 0)
        oldest = current_packet.first_cycle;
      foreach (expected[i])
        if (expected[i].first_cycle < oldest)
          oldest = expected[i].first_cycle;
      while (events.size() > 0 && !events[0].open && events[0].b_cycle < oldest - 2)
        void'(events.pop_front());
    endfunction

    function automatic void core_edge();
      bit in_reset;

      in_reset = core_in_reset();

      // Check that no handshake completes in reset
      if (core_checks_on && in_reset) begin
        if (vif.pl_valid === 1'b1 && vif.pl_ready === 1'b1)
          fail("pl_ handshake while the core is in reset");
        if (vif.vd_valid === 1'b1 && vif.vd_ready === 1'b1)
          fail("vd_ handshake while the core is in reset");
      end

      // Drop the traffic at the reset's first stage
      if (!vif.core_sync1 && !core_flushed) begin
        core_flushed = 1'b1;
        flush_core();
      end
      if (vif.core_rst_n && !vif.core_sync1) begin
        core_release_edge = vif.core_cycle;
        first_accept_after_release = -1;
      end

      // Take a payload word
      if (trace && vif.pl_valid === 1'b1)
        $display("[%0.1f ns] core edge %0d: pl %b/%b sop %b eop %b bytes %0d data %h, word %0d of %0d", $realtime,
                 vif.core_cycle, vif.pl_valid, vif.pl_ready, vif.pl_sop, vif.pl_eop, vif.pl_bytes, vif.pl_data,
                 word_index, packet_open ? current_packet.words() : 0);
      if (trace && vif.vd_valid === 1'b1)
        $display("[%0.1f ns] core edge %0d: vd %b/%b data %h", $realtime, vif.core_cycle, vif.vd_valid,
                 vif.vd_ready, vif.vd_data);
      if (!in_reset && vif.pl_valid === 1'b1 && vif.pl_ready === 1'b1)
        accept_word();

      // Note held cycles for the latency probe
      if (!in_reset && vif.pl_valid === 1'b1 && vif.pl_ready !== 1'b1) begin
        held_cycles.push_back(vif.core_cycle);
        if (held_cycles.size() > 64)
          void'(held_cycles.pop_front());
      end

      // Check pl_ready inside a packet
      if (!in_reset && core_checks_on && word_index > 0 && vif.pl_valid === 1'b1 && vif.pl_ready !== 1'b1) begin
        hold_run++;
        pl_hold_cycles++;
        if (hold_run > 1)
          fail($sformatf("pl_ready low for %0d cycles inside a packet", hold_run));
        else if (last_axi_busy < vif.core_cycle - 2 && vif.core_cycle > axi_abort_until)
          fail("pl_ready low inside a packet with no AXI-Lite access waiting");
      end else begin
        hold_run = 0;
      end

      // Take a verdict
      if (!in_reset && vif.vd_valid === 1'b1 && vif.vd_ready === 1'b1) begin
        verdicts_total++;
        if (expected.size() == 0) begin
          fail($sformatf("verdict %h with no packet outstanding", vif.vd_data));
        end else begin
          pme_packet packet;
          packet = expected.pop_front();
          verdicts_received++;
          last_verdict_seq = int'(packet.seq);
          check_verdict(packet, vif.vd_data);
        end
      end
      if (vif.vd_ready !== 1'b1)
        last_ready_low = vif.core_cycle;
      if (axi_busy)
        last_axi_busy = vif.core_cycle;

      // Check the verdict FIFO bound
      if (!in_reset && packets_started - verdicts_received > outstanding_max)
        outstanding_max = packets_started - verdicts_received;
      if (!in_reset && packets_started - verdicts_received > FIFO_DEPTH)
        fail($sformatf("%0d packets accepted and not answered, FIFO holds %0d",
                       packets_started - verdicts_received, FIFO_DEPTH));

      // Drive the payload
      if (core_flushed && in_reset && vif.pl_valid === 1'b1 && word_index == 0 && !packet_open)
        vif.pl_valid_next = 1'b0;
      else if (!(vif.pl_valid === 1'b1 && !(vif.pl_ready === 1'b1 && !in_reset)))
        present_word();

      // Drive vd_ready
      if (!ready_enable) begin
        vif.vd_ready_next = 1'b0;
      end else begin
        case (ready_mode)
          0: vif.vd_ready_next = 1'b1;
          1: vif.vd_ready_next = !ready_rng.chance(ready_low_percent);
          3: vif.vd_ready_next = vif.vd_valid === 1'b1 && vif.vd_ready !== 1'b1;
          default: begin
            ready_phase++;
            if (ready_phase >= ready_low_cycles + ready_high_cycles)
              ready_phase = 0;
            vif.vd_ready_next = ready_phase >= ready_low_cycles;
          end
        endcase
      end

      prune_events();

      // Follow the reset synchronizer
      if (vif.core_sync1 && vif.core_sync2)
        core_flushed = 1'b0;
    endfunction

    // ------------------------------------------------------------------
    // AXI-Lite domain
    bit     axi_checks_on = 1'b0;
    longint axi_release_edge = -1;
    longint last_aw_edge = -1;
    longint last_ar_edge = -1;
    longint last_aw_core = 0;
    longint last_ar_core = 0;
    longint last_r_core = 0;
    int     aw_handshakes = 0;
    int     ar_handshakes = 0;
    int     axi_response_max = 0;
    int     axi_accesses = 0;
    bit     random_strobe = 1'b0;
    pme_axi_request axi_queue[$];
    pme_axi_request axi_current;
    bit     axi_active = 1'b0;

    function automatic void axi_edge();
      bit in_reset;
      in_reset = !vif.axi_sync1 || !vif.axi_sync2;
      if (trace && (vif.axi_awvalid || vif.axi_arvalid || vif.axi_bvalid === 1'b1 || vif.axi_rvalid === 1'b1))
        $display("[%0.1f ns] axi edge %0d: aw %b/%b w %b/%b b %b/%b ar %b/%b r %b/%b", $realtime, vif.axi_cycle,
                 vif.axi_awvalid, vif.axi_awready, vif.axi_wvalid, vif.axi_wready, vif.axi_bvalid, vif.axi_bready,
                 vif.axi_arvalid, vif.axi_arready, vif.axi_rvalid, vif.axi_rready);
      if (axi_checks_on && in_reset) begin
        if (vif.axi_awvalid === 1'b1 && vif.axi_awready === 1'b1)
          fail("AW handshake while AXI-Lite is in reset");
        if (vif.axi_wvalid === 1'b1 && vif.axi_wready === 1'b1)
          fail("W handshake while AXI-Lite is in reset");
        if (vif.axi_arvalid === 1'b1 && vif.axi_arready === 1'b1)
          fail("AR handshake while AXI-Lite is in reset");
        if (vif.axi_bvalid === 1'b1 && vif.axi_bready === 1'b1)
          fail("B handshake while AXI-Lite is in reset");
        if (vif.axi_rvalid === 1'b1 && vif.axi_rready === 1'b1)
          fail("R handshake while AXI-Lite is in reset");
      end
      if (core_checks_on && !vif.core_sync2 && !vif.core_sync2_before) begin
        if (vif.axi_awvalid === 1'b1 && vif.axi_awready === 1'b1)
          fail("AW handshake while the core is in reset");
        if (vif.axi_arvalid === 1'b1 && vif.axi_arready === 1'b1)
          fail("AR handshake while the core is in reset");
      end
      if (vif.axi_rst_n && !vif.axi_sync1)
        axi_release_edge = vif.axi_cycle;

      // Run the access in progress
      if (axi_active) begin
        pme_axi_request request;
        request = axi_current;
        request.waited++;
        if (!vif.axi_rst_n) begin
          request.lost = 1'b1;
          finish_access();
        end else begin
          // Change each address and the write data as soon as they are taken, so that a slave
          // that samples them again while the access waits reads or writes another register
          if (request.write_request && !request.address_done && vif.axi_awvalid && vif.axi_awready === 1'b1) begin
            request.address_done = 1'b1;
            request.address_edge = vif.axi_cycle;
            last_aw_edge = vif.axi_cycle;
            last_aw_core = vif.core_cycle;
            aw_handshakes++;
            vif.axi_awvalid_next = 1'b0;
            vif.axi_awaddr_next = request.write_address ^ 20'h4;
            write_accepted(request.write_address, request.write_data);
          end
          if (request.write_request && !request.data_done && vif.axi_wvalid && vif.axi_wready === 1'b1) begin
            request.data_done = 1'b1;
            vif.axi_wvalid_next = 1'b0;
            vif.axi_wdata_next = ~request.write_data;
          end
          if (request.read_request && !request.read_address_done && vif.axi_arvalid && vif.axi_arready === 1'b1) begin
            request.read_address_done = 1'b1;
            request.read_address_edge = vif.axi_cycle;
            last_ar_edge = vif.axi_cycle;
            last_ar_core = vif.core_cycle;
            ar_handshakes++;
            vif.axi_arvalid_next = 1'b0;
            vif.axi_araddr_next = request.read_address ^ 20'h4;
          end
          if (request.write_request && request.address_done && !request.write_answered && vif.axi_bvalid === 1'b1) begin
            request.write_answered = 1'b1;
            vif.axi_bready_next = 1'b0;
            check_response_time(request.write_address, vif.axi_cycle - request.address_edge, request.start_resets);
            if (vif.axi_bresp !== 2'b00)
              fail($sformatf("write to %h answered %b", request.write_address, vif.axi_bresp));
            write_done(request.write_address);
          end
          if (request.read_request && request.read_address_done && !request.read_answered && vif.axi_rvalid === 1'b1) begin
            request.read_answered = 1'b1;
            last_r_core = vif.core_cycle;
            vif.axi_rready_next = 1'b0;
            check_response_time(request.read_address, vif.axi_cycle - request.read_address_edge, request.start_resets);
            if (vif.axi_rresp !== 2'b00)
              fail($sformatf("read of %h answered %b", request.read_address, vif.axi_rresp));
            request.read_data = vif.axi_rdata;
          end
          if ((!request.write_request || request.write_answered) && (!request.read_request || request.read_answered)) begin
            finish_access();
          end else if (request.waited > 5000) begin
            fail($sformatf("access to %h and %h not finished after 5000 axi_clk cycles", request.write_address,
                           request.read_address));
            request.lost = 1'b1;
            finish_access();
          end
        end
      end

      // Start the next access
      if (!axi_active && axi_queue.size() > 0 && vif.axi_rst_n) begin
        pme_axi_request request;
        request = axi_queue.pop_front();
        axi_current = request;
        axi_active = 1'b1;
        axi_busy = 1'b1;
        request.start_resets = core_resets;
        if (request.write_request) begin
          vif.axi_awaddr_next = request.write_address;
          vif.axi_awvalid_next = 1'b1;
          vif.axi_wdata_next = request.write_data;
          vif.axi_wvalid_next = 1'b1;
          vif.axi_wstrb_next = random_strobe ? 4'(strobe_rng.next()) : 4'hF;
          vif.axi_bready_next = 1'b1;
        end
        if (request.read_request) begin
          vif.axi_araddr_next = request.read_address;
          vif.axi_arvalid_next = 1'b1;
          vif.axi_rready_next = 1'b1;
        end
      end
    endfunction

    // End the access in progress
    function automatic void finish_access();
      vif.axi_awvalid_next = 1'b0;
      vif.axi_wvalid_next = 1'b0;
      vif.axi_arvalid_next = 1'b0;
      vif.axi_bready_next = 1'b0;
      vif.axi_rready_next = 1'b0;
      axi_current.done = 1'b1;
      axi_active = 1'b0;
      axi_busy = 1'b0;
      axi_accesses++;
    endfunction

    function automatic void check_response_time(logic [19:0] address, longint cycles, int start_resets);
      if (core_resets != start_resets)
        return;
      if (cycles > axi_response_max)
        axi_response_max = int'(cycles);
      if (cycles > AXI_RESPONSE_LIMIT)
        fail($sformatf("access to %h answered after %0d axi_clk cycles", address, cycles));
    endfunction

    // Record a register write at its address handshake
    function automatic void write_accepted(logic [19:0] address, logic [31:0] data);
      int bank;
      logic [15:0] offset;
      bank = int'(address[17:16]);
      offset = address[15:0];
      if (address[19:18] == 2'b00) begin
        if (offset < 16'h0200) begin
          int p;
          p = int'(offset) / 8;
          if (p < tables.num_prefixes) begin
            int recorded;
            bit was_off;
            was_off = tables.prefix_mask[bank][p] == '0;
            recorded = events.size();
            table_change(table_key(KEY_PREFIX, bank, 0));
            if (offset[2])
              tables.prefix_mask[bank][p] = data;
            else
              tables.prefix_value[bank][p] = data;
            if (events.size() > recorded) begin
              events[recorded].relevant_always = 1'b1;
              events[recorded].prefix_stays_off = was_off && tables.prefix_mask[bank][p] == '0;
              if (offset[2]) begin
                events[recorded].mask_bank = bank;
                events[recorded].mask_prefix = p;
              end
            end
          end
        end else if (offset >= BANK_SUFFIX_DATA && offset < BANK_SUFFIX_DATA + 32) begin
          int i;
          i = int'(offset - BANK_SUFFIX_DATA) / 4;
          suffix_staging[bank][32 * i +: 32] = data;
          suffix_staging_known[bank][i] = 1'b1;
        end else if (offset == BANK_SUFFIX_WRITE) begin
          if (suffix_staging_known[bank] != 8'hFF)
            fail("bench error: suffix written from an unknown staging register");
          table_change(table_key(KEY_SUFFIX, bank, int'(data[8:0])));
          tables.write_suffix(bank, int'(data[8:0]), suffix_staging[bank]);
        end else if (offset == BANK_SUFFIX_READ) begin
          suffix_staging[bank] = tables.suffix[bank][data[8:0]];
          suffix_staging_known[bank] = tables.suffix_known[bank][data[8:0]] ? 8'hFF : 8'h00;
        end
      end else if (address[19:16] == 4'h4) begin
        if (offset < 16'h0010) begin
          rule_staging[32 * offset[3:2] +: 32] = data;
          rule_staging_known[offset[3:2]] = 1'b1;
        end else if (offset == RESULT_RULE_WRITE) begin
          if (rule_staging_known != 4'hF)
            fail("bench error: rule written from an unknown staging register");
          table_change(table_key(KEY_RULE, int'(data[9:8]), int'(data[7:0])));
          tables.write_rule(int'(data[9:8]), int'(data[7:0]), rule_staging);
        end else if (offset == RESULT_RULE_READ) begin
          rule_staging = tables.rule[data[9:8]][data[7:0]];
          rule_staging_known = tables.rule_known[data[9:8]][data[7:0]] ? 4'hF : 4'h0;
        end else if (offset >= RESULT_COUNT && offset[2] == 1'b0) begin
          int key;
          key = int'(offset - RESULT_COUNT) / 8;
          if (!counter_state.exists(key))
            counter_state[key] = new;
          counter_state[key].clear_aw = vif.core_cycle;
          counter_state[key].known = 1'b0;
        end
      end
    endfunction

    // Finish a register write at its response
    function automatic void write_done(logic [19:0] address);
      logic [15:0] offset;
      offset = address[15:0];
      foreach (events[i])
        if (events[i].open) begin
          events[i].open = 1'b0;
          events[i].b_cycle = vif.core_cycle;
        end
      if (address[19:16] == 4'h4 && offset >= RESULT_COUNT && offset[2] == 1'b0) begin
        int key;
        key = int'(offset - RESULT_COUNT) / 8;
        counter_state[key].clear_b = vif.core_cycle;
        counter_state[key].known = 1'b1;
      end
    endfunction

    // Note a table write when traffic may meet it
    function automatic void table_change(int key);
      pme_event change;
      if (pending.size() == 0 && !packet_open && expected.size() == 0)
        return;
      change = new(vif.core_cycle, key, tables.copy());
      events.push_back(change);
    endfunction

    // Queue one access and wait for the AXI-Lite engine to finish it
    task automatic axi_access(pme_axi_request request);
      axi_queue.push_back(request);
      while (!request.done)
        after_axi_edge();
    endtask

    task automatic axi_write(input logic [19:0] address, input logic [31:0] data, output bit lost);
      pme_axi_request request;
      request = new;
      request.write_request = 1'b1;
      request.write_address = address;
      request.write_data = data;
      axi_access(request);
      lost = request.lost;
    endtask

    task automatic axi_read(input logic [19:0] address, output logic [31:0] data, output bit lost);
      pme_axi_request request;
      request = new;
      request.read_request = 1'b1;
      request.read_address = address;
      axi_access(request);
      data = request.read_data;
      lost = request.lost;
    endtask

    // Present a write and a read in the same cycle
    task automatic axi_write_and_read(input logic [19:0] write_address, input logic [31:0] write_data,
                                      input logic [19:0] read_address, output logic [31:0] data);
      pme_axi_request request;
      request = new;
      request.write_request = 1'b1;
      request.write_address = write_address;
      request.write_data = write_data;
      request.read_request = 1'b1;
      request.read_address = read_address;
      axi_access(request);
      data = request.read_data;
      if (request.lost)
        fail("a write and a read presented together did not both complete");
    endtask

    task automatic write_register(input logic [19:0] address, input logic [31:0] data);
      bit lost;
      axi_write(address, data, lost);
      if (lost)
        fail($sformatf("write to %h lost", address));
    endtask

    task automatic read_register(input logic [19:0] address, output logic [31:0] data);
      bit lost;
      axi_read(address, data, lost);
      if (lost)
        fail($sformatf("read of %h lost", address));
    endtask

    task automatic expect_register(input logic [19:0] address, input logic [31:0] value, input string what);
      logic [31:0] data;
      read_register(address, data);
      if (data !== value)
        fail($sformatf("%s at %h reads %h, expected %h", what, address, data, value));
    endtask

    // ------------------------------------------------------------------
    // Pass-through bus
    logic [527:0] pb_early_first = '0;
    logic [527:0] pb_early_second = '0;
    logic [527:0] pb_late_first = '0;
    logic [527:0] pb_late_second = '0;
    int         pb_mismatches = 0;
    longint     pb_checked = 0;

    function automatic void pb_edge();
      logic [527:0] next_data;

      // Check the output of the last edge
      if (vif.pb_cycle >= 4) begin
        pb_checked++;
        if (vif.pbo_data !== pb_early_second && vif.pbo_data !== pb_late_second) begin
          pb_mismatches++;
          if (pb_mismatches <= 3)
            fail($sformatf("pbo_data differs from pbi_data two pb_clk edges earlier at pb edge %0d", vif.pb_cycle));
        end
      end

      // Two stages, cleared by the first or the second reset stage
      if (!vif.pb_sync1) begin
        pb_early_second = '0;
        pb_early_first = '0;
      end else begin
        pb_early_second = pb_early_first;
        pb_early_first = vif.pbi_data;
      end
      if (!vif.pb_sync2) begin
        pb_late_second = '0;
        pb_late_first = '0;
      end else begin
        pb_late_second = pb_late_first;
        pb_late_first = vif.pbi_data;
      end

      for (int i = 0; i < 17; i++)
        next_data[32 * i +: 32] = (i == 16) ? {16'h0, pb_rng.next()[15:0]} : pb_rng.next();
      vif.pbi_data_next = next_data;
    endfunction

    // ------------------------------------------------------------------
    // Table programming

    task automatic write_suffix_entry(int bank, int index, logic [255:0] entry);
      for (int i = 0; i < 8; i++)
        if (!suffix_staging_known[bank][i] || suffix_staging[bank][32 * i +: 32] !== entry[32 * i +: 32])
          write_register(bank_address(bank, BANK_SUFFIX_DATA + 16'(4 * i)), entry[32 * i +: 32]);
      write_register(bank_address(bank, BANK_SUFFIX_WRITE), 32'(index));
    endtask

    task automatic write_rule_entry(int bank, int pattern, logic [127:0] entry);
      for (int i = 0; i < 4; i++)
        if (!rule_staging_known[i] || rule_staging[32 * i +: 32] !== entry[32 * i +: 32])
          write_register(RESULT_BASE | 20'(RESULT_RULE_DATA + 4 * i), entry[32 * i +: 32]);
      write_register(RESULT_BASE | RESULT_RULE_WRITE, {22'h0, 2'(bank), 8'(pattern)});
    endtask

    task automatic clear_counter(int bank, int pattern);
      write_register(counter_address(bank, pattern, 1'b0), rng.next());
    endtask

    task automatic set_prefix(int bank, int p, logic [31:0] value, logic [31:0] mask);
      write_register(prefix_address(bank, p, 1'b0), value);
      write_register(prefix_address(bank, p, 1'b1), mask);
    endtask

    // Write a planned table set in the stated order
    task automatic program_tables(pme_tables plan);
      int writes;
      writes = axi_accesses;
      for (int b = 0; b < NUM_BANKS; b++)
        for (int i = 0; i < SUFFIX_ENTRIES; i++)
          if (plan.suffix_known[b][i] && !(tables.suffix_known[b][i] && tables.suffix[b][i] === plan.suffix[b][i]))
            write_suffix_entry(b, i, plan.suffix[b][i]);
      for (int b = 0; b < NUM_BANKS; b++)
        for (int n = 0; n < RULE_ENTRIES; n++)
          if (plan.rule_known[b][n] && !(tables.rule_known[b][n] && tables.rule[b][n] === plan.rule[b][n]))
            write_rule_entry(b, n, plan.rule[b][n]);
      for (int b = 0; b < NUM_BANKS; b++)
        for (int n = 0; n < RULE_ENTRIES; n++)
          if (plan.rule_known[b][n] && !(counter_state.exists(256 * b + n) && counter_state[256 * b + n].known))
            clear_counter(b, n);
      for (int b = 0; b < NUM_BANKS; b++)
        for (int p = 0; p < tables.num_prefixes; p++)
          if (plan.prefix_mask[b][p] != '0 && tables.prefix_mask[b][p] == '0)
            write_register(prefix_address(b, p, 1'b0), plan.prefix_value[b][p]);
      for (int b = 0; b < NUM_BANKS; b++)
        for (int p = 0; p < tables.num_prefixes; p++)
          if (plan.prefix_mask[b][p] != tables.prefix_mask[b][p])
            write_register(prefix_address(b, p, 1'b1), plan.prefix_mask[b][p]);
      $display("[%0.1f ns] tables programmed with %0d AXI-Lite writes", $realtime, axi_accesses - writes);
    endtask

    // ------------------------------------------------------------------
    // Table and traffic generation

    pme_signature signatures[$];
    logic [7:0]   alphabet[$];
    logic [11:0]  class_pool[$];

    function automatic logic [7:0] random_byte();
      if (alphabet.size() == 0)
        return 8'(rng.next());
      return alphabet[rng.range(0, alphabet.size() - 1)];
    endfunction

    function automatic void set_alphabet(int size);
      alphabet.delete();
      for (int i = 0; i < size; i++)
        alphabet.push_back(8'(rng.next()));
    endfunction

    // Plan random signatures: prefixes per bank, tails per prefix, and their rules
    function automatic pme_tables plan_random_tables(int prefixes, int tails, int valid_percent, int rule_pass_percent);
      pme_tables plan;
      plan = tables.copy();
      signatures.delete();
      class_pool.delete();
      for (int i = 0; i < 4; i++)
        class_pool.push_back(12'(rng.next()));

      for (int b = 0; b < NUM_BANKS; b++) begin
        int patterns[$];
        bit used[PREFIX_SLOTS];
        for (int i = 0; i < 6; i++)
          patterns.push_back(rng.range(0, 255));
        foreach (used[p])
          used[p] = 1'b0;

        for (int k = 0; k < prefixes; k++) begin
          int p;
          logic [31:0] value;
          logic [31:0] mask;
          bit taken[8];

          p = rng.range(0, plan.num_prefixes - 1);
          if (used[p])
            continue;
          used[p] = 1'b1;
          for (int i = 0; i < 4; i++)
            value[31 - 8 * i -: 8] = random_byte();
          case (rng.range(0, 9))
            0: mask = 32'hFFFF00FF;
            1: mask = 32'hFF00FFFF | rng.next();
            2: mask = 32'hF0F0FFFF;
            default: mask = 32'hFFFFFFFF;
          endcase
          plan.prefix_value[b][p] = value;
          plan.prefix_mask[b][p] = mask;

          // Fill every entry the prefix can reach
          for (int h = 0; h < 8; h++) begin
            logic [255:0] empty;
            empty = '0;
            if (rng.chance(10))
              empty = {1'b0, 255'(rng.next())} | {1'b0, 7'h0, 8'(rng.next()), 240'h0};
            plan.write_suffix(b, {p[5:0], 3'(h)}, empty);
            taken[h] = 1'b0;
          end

          for (int t = 0; t < tails; t++) begin
            int length;
            int stored;
            logic [7:0] tail[$];
            logic [255:0] entry;
            pme_signature signature;
            int pattern;
            int roll;

            roll = rng.range(0, 99);
            if (roll < 10)
              length = 0;
            else if (roll < 18)
              length = 1;
            else if (roll < 70)
              length = rng.range(2, 6);
            else if (roll < 95)
              length = rng.range(7, 30);
            else
              length = 31;
            stored = length == 31 ? 30 : length;
            for (int i = 0; i < stored; i++)
              tail.push_back(random_byte());
            pattern = patterns[rng.range(0, patterns.size() - 1)];
            entry = suffix_entry(rng.chance(valid_percent), length, pattern, tail);
            entry[254:253] = 2'(rng.next());

            // Short tails go under every hash value
            if (stored < 2) begin
              if (t > 0)
                break;
              for (int h = 0; h < 8; h++)
                plan.write_suffix(b, {p[5:0], 3'(h)}, entry);
              t = tails;
            end else begin
              logic [2:0] hash;
              hash = suffix_hash(tail[0], tail[1]);
              if (taken[hash])
                continue;
              taken[hash] = 1'b1;
              plan.write_suffix(b, {p[5:0], hash}, entry);
            end
            signature = new;
            signature.bank = b;
            signature.value = value;
            signature.mask = mask;
            signature.tail = tail;
            signatures.push_back(signature);
          end
        end

        // Rules for the patterns in use
        foreach (patterns[i]) begin
          int low;
          int high;
          int rule_class;
          int class_mask;
          low = 0;
          high = 16'hFFFF;
          if (!rng.chance(rule_pass_percent)) begin
            low = rng.range(0, 200);
            high = low + rng.range(0, 400);
          end
          rule_class = class_pool[rng.range(0, class_pool.size() - 1)];
          class_mask = rng.chance(rule_pass_percent) ? 0 : (rng.chance(50) ? 12'hFFF : 12'(rng.next()));
          plan.write_rule(b, patterns[i], rule_entry(rng.chance(90), rng.range(0, 15), int'(16'(rng.next())),
                                                     rule_class, class_mask, low, high));
        end
      end
      return plan;
    endfunction

    // Build a packet of random bytes carrying signatures
    function automatic pme_packet make_packet(int min_bytes, int max_bytes, int signature_percent);
      pme_packet packet;
      int length;
      packet = new;
      length = rng.range(min_bytes, max_bytes);
      while (packet.data.size() < length) begin
        if (signatures.size() > 0 && rng.chance(signature_percent))
          signatures[rng.range(0, signatures.size() - 1)].append_to(packet.data, rng);
        else
          packet.data.push_back(random_byte());
      end
      while (packet.data.size() > length)
        void'(packet.data.pop_back());
      for (int i = 0; i < 3; i++)
        packet.pad[i] = random_byte();
      packet.pkt_class = class_pool.size() > 0 && rng.chance(70) ? class_pool[rng.range(0, class_pool.size() - 1)]
                                                                 : 12'(rng.next());
      return packet;
    endfunction

    function automatic pme_packet packet_of(string text, logic [11:0] pkt_class);
      pme_packet packet;
      packet = new;
      for (int i = 0; i < text.len(); i++)
        packet.data.push_back(text[i]);
      packet.pkt_class = pkt_class;
      return packet;
    endfunction

    function automatic void queue_packets(int count, int min_bytes, int max_bytes, int signature_percent);
      for (int i = 0; i < count; i++)
        pending.push_back(make_packet(min_bytes, max_bytes, signature_percent));
    endfunction

    // A payload of zero bytes, which a prefix of zeros matches in every word
    function automatic pme_packet zero_packet(int bytes, logic [11:0] pkt_class);
      pme_packet packet;
      packet = new;
      repeat (bytes)
        packet.data.push_back(8'h00);
      packet.pkt_class = pkt_class;
      return packet;
    endfunction

    // ------------------------------------------------------------------
    // Run control

    // Wake a tenth of a period after an edge. The edge tasks of a time step run in no fixed order
    // against this thread, so it changes nothing that they read at the edge itself.
    task automatic after_core_edge();
      @(posedge vif.core_clk);
      #(period_ns * 0.1);
    endtask

    task automatic after_axi_edge();
      @(posedge vif.axi_clk);
      #(period_ns * 0.1);
    endtask

    task automatic wait_core(int cycles);
      repeat (cycles)
        after_core_edge();
    endtask

    // Wait until every queued packet has its verdict
    task automatic drain(int limit);
      int waited;
      waited = 0;
      while ((pending.size() > 0 || packet_open || expected.size() > 0) && waited < limit) begin
        after_core_edge();
        waited++;
      end
      if (waited >= limit)
        fail($sformatf("traffic did not drain in %0d cycles: %0d queued, %0d awaiting verdicts",
                       limit, pending.size(), expected.size()));
      wait_core(4);
    endtask

    // Judge the counter reads taken so far
    function automatic void settle_counter_checks();
      foreach (counter_checks[i]) begin
        pme_counter_check check;
        longint lower;
        longint upper;
        check = counter_checks[i];
        counter_state[256 * check.bank + check.pattern].bounds(check.access_start, check.access_end,
                                                               check.clear_start, check.clear_end,
                                                               COUNTER_SLACK, lower, upper);
        if (check.value < lower || check.value > upper)
          fail($sformatf("counter %0d/%0d reads %0d, expected %0d to %0d", check.bank, check.pattern,
                         check.value, lower, upper));
      end
      counter_checks.delete();
    endfunction

    // Read a counter and keep the read for judging
    task automatic read_counter(int bank, int pattern, output logic [63:0] value);
      logic [31:0] low;
      logic [31:0] high;
      longint start;
      pme_counter_check check;
      int key;
      read_register(counter_address(bank, pattern, 1'b0), low);
      start = last_ar_core;
      read_register(counter_address(bank, pattern, 1'b1), high);
      value = {high, low};
      key = 256 * bank + pattern;
      if (counter_state.exists(key) && counter_state[key].known) begin
        check = new;
        check.bank = bank;
        check.pattern = pattern;
        check.access_start = start;
        check.access_end = last_r_core;
        check.clear_start = counter_state[key].clear_aw;
        check.clear_end = counter_state[key].clear_b;
        check.value = value;
        counter_checks.push_back(check);
      end
    endtask

    // Read every known counter once the traffic is idle
    task automatic check_counters();
      int checked;
      logic [63:0] value;
      checked = 0;
      foreach (counter_state[key])
        if (counter_state[key].known) begin
          read_counter(key / 256, key % 256, value);
          checked++;
        end
      settle_counter_checks();
      $display("[%0.1f ns] %0d counters checked", $realtime, checked);
    endtask

    // Check PACKETS, VERDICTS and STATUS once the traffic is idle
    task automatic check_totals();
      expect_register(TOP_BASE | TOP_PACKETS, 32'(packets_started), "PACKETS");
      expect_register(RESULT_BASE | RESULT_VERDICTS, 32'(packets_finished), "VERDICTS");
      expect_register(RESULT_BASE | RESULT_STATUS, 32'h0, "STATUS");
    endtask

    // Judge the snapshot reads taken so far
    function automatic void settle_snapshot_checks();
      foreach (snapshot_checks[i]) begin
        pme_snapshot_check check;
        pme_outcome outcome;
        int seq;
        int count;
        check = snapshot_checks[i];
        seq = int'(check.head[31:16]);
        count = int'(check.head[4:0]);
        if (check.head[15:6] !== '0 || count > LIST_DEPTH)
          fail($sformatf("SNAPSHOT reads %h", check.head));
        if (check.seq_low >= 0 && seq < check.seq_low)
          fail($sformatf("snapshot of seq %0d, but seq %0d had already left", seq, check.seq_low));
        if (seq > check.seq_high)
          fail($sformatf("snapshot of seq %0d, but the last packet before it was %0d", seq, check.seq_high));
        if (!outcome_by_seq.exists(seq)) begin
          fail($sformatf("snapshot of seq %0d, which has no checked verdict", seq));
          continue;
        end
        outcome = outcome_by_seq[seq];
        $display("[%0.1f ns] snapshot of seq %0d with %0d entries, overflow %b", $realtime, seq, count, check.head[5]);
        if (count != outcome.list.size() || check.head[5] !== (outcome.passed > LIST_DEPTH))
          fail($sformatf("snapshot of seq %0d: count %0d overflow %b, model %0d and %b", seq, count,
                         check.head[5], outcome.list.size(), outcome.passed > LIST_DEPTH));
        for (int e = 0; e < LIST_DEPTH; e++) begin
          logic [31:0] entry;
          logic [31:0] bank;
          entry = '0;
          bank = '0;
          if (e < outcome.list.size()) begin
            entry = {outcome.list[e].offset, outcome.list[e].rule_id};
            bank = {30'h0, outcome.list[e].bank};
          end
          if (check.entry[e] !== entry || check.bank[e] !== bank)
            fail($sformatf("snapshot of seq %0d entry %0d: %h bank %h, model %h bank %h", seq, e,
                           check.entry[e], check.bank[e], entry, bank));
        end
      end
      snapshot_checks.delete();
    endfunction

    // Freeze the snapshot, to be read later
    task automatic freeze_snapshot(output pme_snapshot_check check);
      check = new;
      check.seq_low = last_verdict_seq;
      write_register(RESULT_BASE | RESULT_SNAPSHOT, rng.next());
      check.seq_high = last_finished_seq;
    endtask

    // Read the frozen copy and keep it for judging
    task automatic read_snapshot(pme_snapshot_check check);
      logic [31:0] data;
      read_register(RESULT_BASE | RESULT_SNAPSHOT, data);
      check.head = data;
      for (int e = 0; e < LIST_DEPTH; e++) begin
        read_register(RESULT_BASE | 20'(RESULT_SNAP_HIT + 8 * e), data);
        check.entry[e] = data;
        read_register(RESULT_BASE | 20'(RESULT_SNAP_HIT + 8 * e + 4), data);
        check.bank[e] = data;
      end
      snapshot_checks.push_back(check);
    endtask

    task automatic take_snapshot();
      pme_snapshot_check check;
      freeze_snapshot(check);
      read_snapshot(check);
    endtask

    // Read back table entries through the capture registers
    task automatic check_suffix_readback(int bank, int index);
      logic [31:0] data;
      write_register(bank_address(bank, BANK_SUFFIX_READ), 32'(index));
      for (int i = 0; i < 8; i++) begin
        read_register(bank_address(bank, BANK_SUFFIX_DATA + 16'(4 * i)), data);
        if (tables.suffix_known[bank][index] && data !== tables.suffix[bank][index][32 * i +: 32])
          fail($sformatf("suffix entry %0d of bank %0d word %0d reads %h, written %h", index, bank, i, data,
                         tables.suffix[bank][index][32 * i +: 32]));
      end
    endtask

    task automatic check_rule_readback(int bank, int pattern);
      logic [31:0] data;
      write_register(RESULT_BASE | RESULT_RULE_READ, {22'h0, 2'(bank), 8'(pattern)});
      for (int i = 0; i < 4; i++) begin
        read_register(RESULT_BASE | 20'(RESULT_RULE_DATA + 4 * i), data);
        if (tables.rule_known[bank][pattern] && data !== tables.rule[bank][pattern][32 * i +: 32])
          fail($sformatf("rule %0d of bank %0d word %0d reads %h, written %h", pattern, bank, i, data,
                         tables.rule[bank][pattern][32 * i +: 32]));
      end
    endtask

    // Read back a few written entries of each kind. Each loop keeps its own counter, because with
    // one counter cleared before each loop the simulator (5.046) dropped the first clearing, and
    // the first loop started from whatever memory held.
    task automatic check_readbacks(int count);
      int suffixes_checked = 0;
      int rules_checked = 0;
      for (int b = 0; b < NUM_BANKS && suffixes_checked < count; b++)
        for (int i = 0; i < SUFFIX_ENTRIES && suffixes_checked < count; i++)
          if (tables.suffix_known[b][i] && tables.suffix[b][i][255] && rng.chance(50)) begin
            check_suffix_readback(b, i);
            suffixes_checked++;
          end
      for (int b = 0; b < NUM_BANKS && rules_checked < count; b++)
        for (int n = 0; n < RULE_ENTRIES && rules_checked < count; n++)
          if (tables.rule_known[b][n] && rng.chance(50)) begin
            check_rule_readback(b, n);
            rules_checked++;
          end
    endtask

    // Registers that hold constants or read as zero
    task automatic check_register_map();
      logic [31:0] data;
      expect_register(TOP_BASE | TOP_ID, ID_VALUE, "ID");
      write_register(TOP_BASE | TOP_ID, 32'h12345678);
      expect_register(TOP_BASE | TOP_ID, ID_VALUE, "ID after a write");
      for (int b = 0; b < NUM_BANKS; b++)
        expect_register(bank_address(b, BANK_INFO), 32'(tables.num_prefixes), "BANK_INFO");
      write_register(20'h60000, 32'hFFFFFFFF);
      expect_register(20'h60000, 32'h0, "unused address");
      expect_register(20'hFFFFC, 32'h0, "unused address");
      expect_register(TOP_BASE | 20'h0008, 32'h0, "unused top address");
      write_register(bank_address(1, 16'h0900), 32'hA5A5A5A5);
      expect_register(bank_address(1, 16'h0900), 32'h0, "unused bank address");
      write_register(prefix_address(2, 63, 1'b1), 32'hFFFFFFFF);
      expect_register(prefix_address(2, 63, 1'b1), 32'h0, "PREFIX_MASK[63]");
      expect_register(prefix_address(2, 63, 1'b0), 32'h0, "PREFIX_VALUE[63]");
      expect_register(bank_address(0, BANK_SUFFIX_WRITE), 32'h0, "SUFFIX_WRITE");
      expect_register(bank_address(3, BANK_SUFFIX_READ), 32'h0, "SUFFIX_READ");
      expect_register(RESULT_BASE | RESULT_RULE_WRITE, 32'h0, "RULE_WRITE");
      expect_register(RESULT_BASE | RESULT_RULE_READ, 32'h0, "RULE_READ");
      expect_register(RESULT_BASE | 20'h002C, 32'h0, "unused result address");
      expect_register(RESULT_BASE | RESULT_STATUS, 32'h0, "STATUS");
      write_register(RESULT_BASE | RESULT_STATUS, 32'hFFFFFFFF);
      expect_register(RESULT_BASE | RESULT_STATUS, 32'h0, "STATUS after a write of ones");

      // Check that the write goes first
      axi_write_and_read(RESULT_BASE | RESULT_RULE_DATA, 32'h600DF00D, RESULT_BASE | RESULT_RULE_DATA, data);
      if (data !== 32'h600DF00D)
        fail($sformatf("read presented with a write to RULE_DATA[0] returned %h, not the new value", data));

      // Check that a read held behind a write keeps the address it was given
      axi_write_and_read(RESULT_BASE | RESULT_RULE_DATA, 32'h0C0FFEE0, TOP_BASE | TOP_ID, data);
      if (data !== ID_VALUE)
        fail($sformatf("ID read held behind a write returned %h", data));

      // Read back prefix registers
      for (int b = 0; b < NUM_BANKS; b++) begin
        logic [31:0] value;
        value = rng.next();
        write_register(prefix_address(b, 5, 1'b0), value);
        expect_register(prefix_address(b, 5, 1'b0), value, "PREFIX_VALUE");
        expect_register(prefix_address(b, 5, 1'b1), tables.prefix_mask[b][5], "PREFIX_MASK");
      end
    endtask

    // Read back every prefix of one bank with two complementary patterns. Each mask and value is read twice
    // after writes of other data, to catch a read that also stores the last write data.
    task automatic check_prefix_readback(int bank);
      logic [31:0] value_word[$];
      logic [31:0] mask_word[$];
      logic [31:0] data;
      int mismatches;

      for (int p = 0; p < tables.num_prefixes; p++) begin
        value_word.push_back(rng.next());
        mask_word.push_back(rng.next());
      end
      mismatches = 0;

      for (int pass = 0; pass < 2; pass++) begin
        // Write values and masks
        for (int p = 0; p < tables.num_prefixes; p++) begin
          write_register(prefix_address(bank, p, 1'b0), pass ? ~value_word[p] : value_word[p]);
          write_register(prefix_address(bank, p, 1'b1), pass ? ~mask_word[p] : mask_word[p]);
        end

        // Read them back
        for (int p = 0; p < tables.num_prefixes; p++)
          for (int r = 0; r < 4; r++) begin
            logic [31:0] expected;
            bit mask;
            string name;
            string which;
            mask = r < 2;
            expected = mask ? tables.prefix_mask[bank][p] : tables.prefix_value[bank][p];
            name = "PREFIX_VALUE";
            if (mask)
              name = "PREFIX_MASK";
            which = "";
            if (r % 2 == 1)
              which = " on the second read";
            read_register(prefix_address(bank, p, mask), data);
            if (data !== expected) begin
              mismatches++;
              if (mismatches <= 4)
                fail($sformatf("pass %0d: %s[%0d] of bank %0d reads %h%s, written %h", pass, name, p, bank, data,
                               which, expected));
            end
          end
      end

      // Turn the prefixes off again
      for (int p = 0; p < tables.num_prefixes; p++)
        write_register(prefix_address(bank, p, 1'b1), 32'h0);
      expect_register(prefix_address(bank, tables.num_prefixes - 1, 1'b1), 32'h0, "PREFIX_MASK after clearing");
      $display("[%0.1f ns] %0d prefixes of bank %0d read back with two patterns, %0d mismatches", $realtime,
               tables.num_prefixes, bank, mismatches);
    endtask

    // Send a few packets before any table is written
    task automatic check_unprogrammed();
      set_alphabet(0);
      queue_packets(6, 1, 80, 0);
      drain(4000);
      if (hits_total != 0)
        fail("hits before any table was written");
      $display("[%0.1f ns] %0d packets before programming gave no hits", $realtime, verdicts_total);
    endtask

    // ------------------------------------------------------------------
    // Resets

    task automatic start_up();
      bit lost;
      vif.core_rst_n = 1'b0;
      vif.axi_rst_n = 1'b0;
      vif.pb_rst_n = 1'b0;
      repeat (6)
        after_core_edge();
      core_checks_on = 1'b1;
      axi_checks_on = 1'b1;
      #(period_ns * 0.3);
      vif.pb_rst_n = 1'b1;
      vif.axi_rst_n = 1'b1;
      #(period_ns * 0.4);
      vif.core_rst_n = 1'b1;
      repeat (6)
        after_core_edge();
      ready_enable = 1'b1;
      driver_enable = 1'b1;
      after_axi_edge();
      read_register(bank_address(0, BANK_INFO), tables.num_prefixes);
      if (tables.num_prefixes < 32 || tables.num_prefixes > 56) begin
        fail($sformatf("BANK_INFO gives %0d prefixes", tables.num_prefixes));
        tables.num_prefixes = 48;
      end
      $display("[%0.1f ns] out of reset, %0d prefixes per bank", $realtime, tables.num_prefixes);
    endtask

    task automatic pulse_core_reset(int cycles);
      @(posedge vif.core_clk);
      #(period_ns * 0.3);
      vif.core_rst_n = 1'b0;
      core_resets++;
      repeat (cycles)
        @(posedge vif.core_clk);
      #(period_ns * 0.6);
      vif.core_rst_n = 1'b1;
    endtask

    // Check that the first word after a core reset is taken in the first cycle allowed
    task automatic check_first_word_after_core_reset();
      wait_core(6);
      if (first_accept_after_release != core_release_edge + 2)
        fail($sformatf("first word after the core reset taken at edge %0d after its release, expected 2",
                       first_accept_after_release - core_release_edge));
      else
        $display("[%0.1f ns] first word after the core reset taken 2 edges after release", $realtime);
    endtask

    // ------------------------------------------------------------------
    // Runs

    task automatic run_workload();
      pme_tables plan;
      int words;
      real throughput;
      set_alphabet(24);
      plan = plan_random_tables(10, 3, 95, 80);
      program_tables(plan);
      valid_gap_percent = 0;
      ready_mode = 0;
      words = 0;
      while (words < 24000) begin
        pme_packet packet;
        packet = make_packet(61, 1500, 4);
        words += packet.words();
        pending.push_back(packet);
      end
      $display("[%0.1f ns] sending %0d packets, %0d words, back to back", $realtime, pending.size(), words);
      measure_words = 0;
      measure_first = -1;
      measure_on = 1'b1;
      drain(40000);
      measure_on = 1'b0;
      throughput = 1000.0 * real'(measure_words) / real'(measure_last - measure_first + 1);
      $display("[%0.1f ns] %0d words in %0d cycles, %0d hits, %0d passed", $realtime, measure_words,
               measure_last - measure_first + 1, hits_total, passed_total);
      if (throughput < 781.25)
        fail($sformatf("throughput %0.2f Mwords/s, below 781.25", throughput));
      check_counters();
      check_totals();
      $display("FIGURE throughput_mwps %0.2f", throughput);
      $display("FIGURE verdict_latency_cycles %0d", latency_max);
    endtask

    task automatic run_random();
      pme_tables plan;
      int rounds;
      logic [63:0] value;
      junk_when_idle = 1'b1;
      random_strobe = 1'b1;
      check_register_map();
      set_alphabet(seed == 2 ? 6 : 12);
      plan = plan_random_tables(seed == 3 ? 16 : 10, 3, 90, 60);
      program_tables(plan);
      check_readbacks(3);
      valid_gap_percent = seed == 1 ? 5 : 25;
      ready_mode = 1;
      ready_low_percent = seed == 2 ? 40 : 15;
      rounds = 4;
      for (int r = 0; r < rounds; r++) begin
        queue_packets(60, 1, seed == 3 ? 600 : 200, 8);
        wait_core(200);

        // Access tables and counters under traffic
        check_readbacks(1);
        read_counter(rng.range(0, 3), int'(plan.suffix[0][0][247:240]), value);
        foreach (counter_state[key])
          if (counter_state[key].known && rng.chance(30)) begin
            read_counter(key / 256, key % 256, value);
            break;
          end

        // Change one prefix under traffic, in the stated order
        if (seed == 3 && r == 1) begin
          int bank;
          int p;
          bank = rng.range(0, 3);
          p = -1;
          for (int i = 0; i < tables.num_prefixes; i++)
            if (tables.prefix_mask[bank][i] != '0)
              p = i;
          if (p >= 0) begin
            write_register(prefix_address(bank, p, 1'b1), 32'h0);
            wait_core(400);
            write_register(prefix_address(bank, p, 1'b0), tables.prefix_value[bank][p] ^ 32'h00010000);
            wait_core(20);
            write_register(prefix_address(bank, p, 1'b1), 32'hFFFFFFFF);
            $display("[%0.1f ns] prefix %0d of bank %0d changed under traffic", $realtime, p, bank);
          end
        end
        drain(60000);
        settle_counter_checks();
        $display("[%0.1f ns] round %0d: %0d verdicts, %0d hits, %0d passed", $realtime, r, verdicts_total,
                 hits_total, passed_total);
      end
      check_counters();
      check_totals();
      random_strobe = 1'b0;

      // Read back every prefix of each bank in one of the three seeds, last, where it changes none of the traffic above
      case (seed)
        1: check_prefix_readback(1);
        2: begin
          check_prefix_readback(0);
          check_prefix_readback(2);
          check_rule_addresses();
        end
        3: check_prefix_readback(3);
        default: ;
      endcase
    endtask

    // Write rules at pattern 0 and at each pattern with one address bit set, then read them all back.
    // An address bit that sticks at either value makes two of them share an entry.
    task automatic check_rule_addresses();
      int patterns[$];
      patterns.push_back(0);
      for (int i = 0; i < 8; i++)
        patterns.push_back(1 << i);
      for (int b = 0; b < NUM_BANKS; b++)
        foreach (patterns[k])
          write_rule_entry(b, patterns[k], {4{8'(patterns[k]), 8'(b), 16'hA55A}});
      for (int b = 0; b < NUM_BANKS; b++)
        foreach (patterns[k])
          check_rule_readback(b, patterns[k]);
      $display("[%0.1f ns] rules at %0d patterns of every bank read back", $realtime, patterns.size());
    endtask

    task automatic run_boundary();
      pme_tables plan;
      logic [7:0] tail[$];
      logic [7:0] directed[$];
      real rate;
      longint start_cycle;
      longint start_words;

      plan = tables.copy();

      // Bank 0: ABCD alone, and JKCD dropped behind HIJK in the same word
      plan.prefix_value[0][0] = "ABCD";
      plan.prefix_mask[0][0] = 32'hFFFFFFFF;
      tail.delete();
      for (int h = 0; h < 8; h++)
        plan.write_suffix(0, h, suffix_entry(1'b1, 0, 8'h01, tail));
      plan.prefix_value[0][7] = "HIJK";
      plan.prefix_mask[0][7] = 32'hFFFFFFFF;
      for (int h = 0; h < 8; h++)
        plan.write_suffix(0, 56 + h, '0);
      tail = '{"L", "M"};
      plan.write_suffix(0, {6'd7, suffix_hash("L", "M")}, suffix_entry(1'b1, 2, 8'h07, tail));
      plan.prefix_value[0][9] = "JKCD";
      plan.prefix_mask[0][9] = 32'hFFFFFFFF;
      tail.delete();
      for (int h = 0; h < 8; h++)
        plan.write_suffix(0, 72 + h, suffix_entry(1'b1, 0, 8'h09, tail));

      // Bank 1: WXYZ with a two-byte tail
      plan.prefix_value[1][1] = "WXYZ";
      plan.prefix_mask[1][1] = 32'hFFFFFFFF;
      for (int h = 0; h < 8; h++)
        plan.write_suffix(1, 8 + h, '0);
      tail = '{"1", "2"};
      plan.write_suffix(1, {6'd1, suffix_hash("1", "2")}, suffix_entry(1'b1, 2, 8'h02, tail));

      // Bank 2: QRST with a one-byte tail under every hash value
      plan.prefix_value[2][2] = "QRST";
      plan.prefix_mask[2][2] = 32'hFFFFFFFF;
      tail = '{"9"};
      for (int h = 0; h < 8; h++)
        plan.write_suffix(2, 16 + h, suffix_entry(1'b1, 1, 8'h03, tail));

      // Bank 3: EFGH with class and offset filters
      plan.prefix_value[3][0] = "EFGH";
      plan.prefix_mask[3][0] = 32'hFFFFFFFF;
      tail.delete();
      for (int h = 0; h < 8; h++)
        plan.write_suffix(3, h, suffix_entry(1'b1, 0, 8'h04, tail));

      // Bank 3 klmn and bank 1 mnop, two bytes apart, with bank 1 passing from offset 4 to 15
      plan.prefix_value[3][5] = "klmn";
      plan.prefix_mask[3][5] = 32'hFFFFFFFF;
      plan.prefix_value[1][5] = "mnop";
      plan.prefix_mask[1][5] = 32'hFFFFFFFF;
      tail.delete();
      for (int h = 0; h < 8; h++) begin
        plan.write_suffix(3, 40 + h, suffix_entry(1'b1, 0, 8'h14, tail));
        plan.write_suffix(1, 40 + h, suffix_entry(1'b1, 0, 8'h12, tail));
      end

      plan.write_rule(0, 8'h01, rule_entry(1'b1, 1, 16'h0101, 0, 0, 0, 16'hFFFF));
      plan.write_rule(0, 8'h07, rule_entry(1'b1, 7, 16'h0707, 0, 0, 0, 16'hFFFF));
      plan.write_rule(0, 8'h09, rule_entry(1'b1, 9, 16'h0909, 0, 0, 0, 16'hFFFF));
      plan.write_rule(1, 8'h02, rule_entry(1'b1, 2, 16'h0202, 0, 0, 0, 16'hFFFF));
      plan.write_rule(2, 8'h03, rule_entry(1'b1, 3, 16'h0303, 0, 0, 0, 16'hFFFF));
      plan.write_rule(3, 8'h04, rule_entry(1'b1, 4, 16'h0404, 12'h5A0, 12'hFF0, 8, 20));
      plan.write_rule(3, 8'h14, rule_entry(1'b1, 6, 16'h3414, 0, 0, 0, 16'hFFFF));
      plan.write_rule(1, 8'h12, rule_entry(1'b1, 5, 16'h1212, 0, 0, 4, 15));

      // Valid entries that no live prefix reaches: those of prefix 63, and of prefix 0 where it is off
      tail.delete();
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int h = 0; h < 8; h++)
          plan.write_suffix(b, 8 * 63 + h, suffix_entry(1'b1, 0, 8'hEE, tail));
        plan.write_rule(b, 8'hEE, rule_entry(1'b1, 14, 16'hEE00 + b, 0, 0, 0, 16'hFFFF));
      end
      for (int h = 0; h < 8; h++) begin
        plan.write_suffix(1, h, suffix_entry(1'b1, 0, 8'hEE, tail));
        plan.write_suffix(2, h, suffix_entry(1'b1, 0, 8'hEE, tail));
      end
      program_tables(plan);

      valid_gap_percent = 0;
      ready_mode = 0;
      junk_when_idle = 1'b1;

      // Prefixes across packet boundaries
      pending.push_back(packet_of("xxxxxxAB", 12'h001));
      pending.push_back(packet_of("CDxxxxxx", 12'h002));
      pending.push_back(packet_of("xxxxxABC", 12'h003));
      pending.push_back(packet_of("Dxxx", 12'h004));
      pending.push_back(packet_of("xxxxxxxA", 12'h005));
      pending.push_back(packet_of("BCDx", 12'h006));

      // Prefixes across the invalid bytes of a partial last word
      begin
        pme_packet packet;
        packet = packet_of("xxxxAB", 12'h007);
        packet.pad = '{"C", "D", "x"};
        pending.push_back(packet);
        packet = packet_of("xxxxxABC", 12'h008);
        pending.push_back(packet);
        packet = packet_of("xxxxxxxxxAB", 12'h009);
        packet.pad = '{"x", "x", "C"};
        pending.push_back(packet);
        packet = packet_of("xxxxWXYZ1", 12'h00A);
        packet.pad = '{"x", "2", "x"};
        pending.push_back(packet);
        packet = packet_of("xxxxWXYZ12", 12'h00A);
        packet.pad = '{"x", "x", "2"};
        pending.push_back(packet);
      end

      // A hit in a last word, then one-word packets
      pending.push_back(packet_of("xxxxxxxxxxxxABCD", 12'h010));
      pending.push_back(packet_of("yyyy", 12'h011));
      pending.push_back(packet_of("xxxxxxxxxxxxxABC", 12'h012));
      pending.push_back(packet_of("D", 12'h013));
      pending.push_back(packet_of("ABCD", 12'h014));
      pending.push_back(packet_of("xxxxABCDxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxABCD", 12'h015));
      pending.push_back(packet_of("z", 12'h016));

      // Short signatures at the last byte
      pending.push_back(packet_of("xxxxxxABCD", 12'h020));
      pending.push_back(packet_of("xxxxxQRST9", 12'h021));
      pending.push_back(packet_of("QRST9", 12'h022));
      pending.push_back(packet_of("xxxWXYZ12", 12'h023));
      pending.push_back(packet_of("xxxWXYZ1", 12'h024));
      pending.push_back(packet_of("xQRST", 12'h025));
      pending.push_back(packet_of("WXYZ12WXYZ12", 12'h026));
      pending.push_back(packet_of("ABCDQRST9WXYZ12EFGH", 12'h5A3));

      // One candidate per word: HIJK fails its tail, so JKCD is not looked at
      pending.push_back(packet_of("xHIJKCDxxxxx", 12'h030));
      pending.push_back(packet_of("xHIJKLMxxxxx", 12'h031));
      pending.push_back(packet_of("xxxxxJKCDxxx", 12'h032));

      // Class and offset filters
      pending.push_back(packet_of("xxxxxxxxxxEFGHxxxxxxxx", 12'h5A7));
      pending.push_back(packet_of("xxxxxxxxxxEFGHxxxxxxxx", 12'h4A7));
      pending.push_back(packet_of("EFGHxxxxxxxxxxxxxxxxEFGH", 12'h5A0));
      pending.push_back(packet_of("xxxxxxxxxxxxxxxxxEFGH", 12'h5AF));

      // Bank 3 ahead of bank 1 in one word, and bank 1 on both sides of its offset limits
      pending.push_back(packet_of("xxklmnopxx", 12'h040));
      pending.push_back(packet_of("xxxxxxxxxxklmnop", 12'h041));
      pending.push_back(packet_of("ABCDxxklmnopxxxx", 12'h042));
      pending.push_back(packet_of("xxxxxxxxxmnopxxx", 12'h043));
      pending.push_back(packet_of("xxxxxxxxmnopxxxx", 12'h044));
      pending.push_back(packet_of("xxxxxxxxxxxxxmnop", 12'h045));
      pending.push_back(packet_of("mnopxxxxxxklmnop", 12'h046));
      pending.push_back(packet_of("xxxxxxxxxxxxxxklmnop", 12'h047));

      // One-byte packets, with stale bytes that would complete a prefix
      for (int i = 0; i < 12; i++) begin
        pme_packet packet;
        packet = packet_of(i % 2 ? "A" : "D", 12'(i));
        packet.pad = '{"B", "C", "D"};
        pending.push_back(packet);
      end
      drain(4000);
      $display("[%0.1f ns] directed packets done, %0d hits, %0d passed", $realtime, hits_total, passed_total);

      // Short packets back to back
      set_alphabet(0);
      directed = '{"A", "B", "C", "D", "Q", "R", "S", "T", "9", "W", "X", "Y", "Z", "1", "2"};
      alphabet = '{"A", "B", "C", "D", "Q", "R", "S", "T", "9", "W", "X", "Y", "Z", "1", "2"};
      signatures.delete();
      start_cycle = -1;
      for (int i = 0; i < 200; i++) begin
        pme_packet packet;
        packet = new;
        repeat (16)
          packet.data.push_back(random_byte());
        packet.pkt_class = 12'(i);
        pending.push_back(packet);
      end
      measure_words = 0;
      measure_first = -1;
      measure_on = 1'b1;
      drain(8000);
      measure_on = 1'b0;
      rate = 1000.0 * real'(measure_words) / real'(measure_last - measure_first + 1);
      $display("[%0.1f ns] 4-word packets back to back: %0.1f Mwords/s", $realtime, rate);
      if (rate < 650.0)
        fail($sformatf("4-word packets back to back run at %0.1f Mwords/s", rate));
      for (int i = 0; i < 300; i++) begin
        pme_packet packet;
        packet = new;
        repeat (rng.range(1, 36))
          if (rng.chance(10))
            foreach (directed[k])
              packet.data.push_back(directed[k]);
          else
            packet.data.push_back(random_byte());
        while (packet.data.size() > 36)
          void'(packet.data.pop_back());
        for (int k = 0; k < 3; k++)
          packet.pad[k] = random_byte();
        packet.pkt_class = rng.chance(50) ? 12'h5A0 : 12'(rng.next());
        pending.push_back(packet);
      end
      drain(20000);
      $display("[%0.1f ns] short packets done, %0d hits, %0d passed", $realtime, hits_total, passed_total);
      check_hit_priority();
      check_masked_bytes();
      check_counters();
      check_totals();
    endtask

    task automatic run_backpressure();
      pme_tables plan;
      set_alphabet(16);
      plan = plan_random_tables(8, 3, 95, 70);
      program_tables(plan);
      valid_gap_percent = 0;
      ready_mode = 2;
      ready_low_cycles = 400;
      ready_high_cycles = 60;
      ready_phase = 0;
      queue_packets(150, 1, 120, 8);
      drain(40000);
      ready_mode = 1;
      ready_low_percent = 70;
      queue_packets(150, 1, 60, 8);
      drain(40000);
      $display("[%0.1f ns] %0d verdicts, at most %0d packets outstanding", $realtime, verdicts_total, outstanding_max);
      if (outstanding_max < HOLD_LEVEL)
        fail($sformatf("the input stopped early: at most %0d packets outstanding", outstanding_max));

      // Raise vd_ready only in the cycle after vd_valid is seen, which a verdict that waits for vd_ready never gets
      ready_mode = 3;
      queue_packets(60, 1, 60, 8);
      drain(8000);
      $display("[%0.1f ns] %0d verdicts taken with vd_ready raised after vd_valid", $realtime, verdicts_total);
      ready_mode = 0;
      check_counters();
      check_totals();
    endtask

    task automatic run_snapshot();
      pme_tables plan;
      set_alphabet(12);
      plan = plan_random_tables(12, 3, 95, 85);
      program_tables(plan);
      valid_gap_percent = 0;
      ready_mode = 0;
      for (int i = 0; i < 260; i++)
        pending.push_back(make_packet(61, 64, 14));
      wait_core(300);
      for (int i = 0; i < 3; i++) begin
        take_snapshot();
        wait_core(100);
      end
      drain(20000);
      settle_snapshot_checks();
      ready_mode = 1;
      ready_low_percent = 30;
      for (int i = 0; i < 100; i++)
        pending.push_back(make_packet(61, 64, 14));
      wait_core(200);
      take_snapshot();
      drain(20000);
      settle_snapshot_checks();
      ready_mode = 0;
      take_snapshot();
      settle_snapshot_checks();
      $display("[%0.1f ns] snapshots checked, %0d hits, %0d passed", $realtime, hits_total, passed_total);
      check_long_lists();
      check_counters();
      check_totals();
    endtask

    // Token prefixes, '<', a byte with bit b set for bank b, '!' and 0x60 + variant
    function automatic void plan_list_prefixes(pme_tables plan);
      logic [7:0] tail[$];
      for (int b = 0; b < NUM_BANKS; b++)
        for (int v = 0; v < 4; v++) begin
          int p;
          int pattern;
          logic [15:0] rule_id;
          p = LIST_PREFIX + v;
          pattern = 8'h90 + 4 * b + v;
          plan.prefix_value[b][p] = {8'h3C, 8'(1 << b), 8'h21, 8'(8'h60 + v)};
          plan.prefix_mask[b][p] = {8'hFF, 8'(1 << b), 8'hFF, 8'hFF};
          for (int h = 0; h < 8; h++)
            plan.write_suffix(b, 8 * p + h, suffix_entry(1'b1, 0, pattern, tail));

          // Vary bit 4 of the rule number with the variant, and let variant 3 pass near the start only
          rule_id = 16'(rng.next());
          rule_id[4] = v[0];
          plan.write_rule(b, pattern, rule_entry(1'b1, rng.range(0, 15), int'(rule_id), 0, 0, 0,
                                                 v == 3 ? 60 : 16'hFFFF));
        end
    endfunction

    // A packet of tokens, each hit by the banks that its second byte names
    function automatic pme_packet list_packet(int tokens, int all_banks_percent, int filler_percent);
      pme_packet packet;
      packet = new;
      for (int t = 0; t < tokens; t++) begin
        logic [3:0] banks;
        if (rng.chance(filler_percent))
          repeat (rng.range(1, 3))
            packet.data.push_back(8'h2E);
        banks = rng.chance(all_banks_percent) ? 4'hF : 4'(rng.range(1, 15));
        packet.data.push_back(8'h3C);
        packet.data.push_back({4'h0, banks});
        packet.data.push_back(8'h21);
        packet.data.push_back(8'(8'h60 + rng.range(0, 3)));
      end
      for (int i = 0; i < 3; i++)
        packet.pad[i] = 8'h2E;
      packet.pkt_class = 12'(rng.next());
      return packet;
    endfunction

    // Fill hit lists past 16 from up to four banks a cycle, and read each one back frozen
    task automatic check_long_lists();
      pme_tables plan;
      plan = tables.copy();
      for (int b = 0; b < NUM_BANKS; b++)
        for (int p = 0; p < tables.num_prefixes; p++)
          plan.prefix_mask[b][p] = '0;
      program_tables(plan);
      plan_list_prefixes(plan);
      program_tables(plan);
      for (int i = 0; i < 20; i++) begin
        if (i == 0)
          pending.push_back(list_packet(6, 100, 0));
        else if (i == 1)
          pending.push_back(list_packet(12, 0, 0));
        else
          pending.push_back(list_packet(rng.range(4, 24), i % 2 ? 60 : 20, 30));
        drain(4000);
        take_snapshot();
        settle_snapshot_checks();
      end
      $display("[%0.1f ns] long hit lists checked, %0d hits, %0d passed", $realtime, hits_total, passed_total);
      check_frozen_lists();
    endtask

    // Tokens hit by every bank behind a few filler bytes, then a long run of filler
    function automatic pme_packet long_list_packet(int tokens, int lead, int filler_bytes);
      pme_packet packet;
      packet = list_packet(tokens, 100, 0);
      repeat (lead)
        packet.data.push_front(8'h2E);
      repeat (filler_bytes)
        packet.data.push_back(8'h2E);
      return packet;
    endfunction

    // Freeze a full list while the next packet fills the other list past entry 13, and read the copy back only
    // after later verdicts. Rounds of two and three packets put the frozen list in each of the two lists.
    task automatic check_frozen_lists();
      for (int round = 0; round < 2; round++) begin
        pme_packet follower;
        pme_snapshot_check check;
        int waited;
        int seq;

        for (int i = 0; i <= round; i++)
          pending.push_back(list_packet(5 + i, 100, 0));
        follower = long_list_packet(6, 2 + round, 1200);
        pending.push_back(follower);

        // Freeze while the follower is well into its filler
        waited = 0;
        while (!(packet_open && current_packet == follower && word_index > 0) && waited < 4000) begin
          @(posedge vif.core_clk);
          waited++;
        end
        if (waited >= 4000)
          fail("bench error: the long list packet did not start");
        wait_core(48);
        freeze_snapshot(check);
        if (!packet_open || current_packet != follower)
          fail("bench error: the snapshot was not frozen inside the long list packet");
        seq = check.seq_high;

        // Later verdicts with other lists. The last one is a full list one byte later than the frozen one,
        // so that every entry of the copy differs from the latest list.
        pending.push_back(list_packet(7, 60, 30));
        pending.push_back(long_list_packet(10, 1, 0));
        drain(8000);
        read_snapshot(check);
        if (int'(check.head[31:16]) != seq)
          fail($sformatf("snapshot frozen after seq %0d reads seq %0d", seq, check.head[31:16]));
        $display("[%0.1f ns] list of seq %0d frozen during seq %0d and read after seq %0d", $realtime, seq,
                 follower.seq, last_verdict_seq);
        settle_snapshot_checks();
      end
    endtask

    // A hit on every word in every bank, while AXI-Lite works on the same tables
    task automatic run_axi_collide();
      pme_tables plan;
      logic [7:0] tail[$];
      logic [63:0] value;
      logic [255:0] entry;

      plan = tables.copy();
      tail.delete();
      for (int b = 0; b < NUM_BANKS; b++) begin
        int p;
        p = (b == 2) ? 33 : 0;
        plan.prefix_value[b][p] = 32'h0;
        plan.prefix_mask[b][p] = b == 3 ? 32'h0000FFFF : 32'hFFFFFFFF;
        for (int h = 0; h < 8; h++)
          plan.write_suffix(b, 8 * p + h, '0);
      end
      plan.write_suffix(0, 0, suffix_entry(1'b1, 0, 8'h10, tail));
      tail = '{8'h00, 8'h00};
      plan.write_suffix(1, 0, suffix_entry(1'b1, 2, 8'h20, tail));
      tail.delete();
      for (int h = 0; h < 8; h++)
        plan.write_suffix(2, 264 + h, suffix_entry(1'b1, 0, 8'h30, tail));
      plan.write_suffix(3, 0, suffix_entry(1'b1, 0, 8'h40, tail));
      plan.write_rule(0, 8'h10, rule_entry(1'b1, 3, 16'h1010, 0, 0, 0, 16'hFFFF));
      plan.write_rule(1, 8'h20, rule_entry(1'b1, 5, 16'h2020, 0, 0, 0, 16'hFFFF));
      plan.write_rule(2, 8'h30, rule_entry(1'b1, 9, 16'h3030, 0, 0, 0, 63));
      plan.write_rule(3, 8'h40, rule_entry(1'b0, 15, 16'h4040, 0, 0, 0, 16'hFFFF));
      program_tables(plan);

      valid_gap_percent = 0;
      ready_mode = 0;
      for (int i = 0; i < 200; i++)
        pending.push_back(zero_packet(4 * rng.range(16, 64), 12'(i)));
      wait_core(100);

      // Suffix writes into the SRAMs that every word reads
      for (int i = 0; i < 6; i++) begin
        entry = {1'b1, 2'b00, 5'd3, 8'(i), 240'(rng.next())} | {16'h0, 240'({rng.next(), rng.next()})};
        write_suffix_entry(0, 8 + i, entry);
        write_suffix_entry(2, 300 + i, entry);
      end
      check_suffix_readback(0, 9);
      check_suffix_readback(2, 264);
      $display("[%0.1f ns] suffix writes under traffic done, longest response %0d axi_clk cycles",
               $realtime, axi_response_max);

      // Rule writes and reads
      for (int i = 0; i < 6; i++)
        write_rule_entry(0, 8'h11 + i, rule_entry(1'b1, i, 16'h1100 + i, 0, 0, 0, 16'hFFFF));
      check_rule_readback(0, 8'h12);
      check_rule_readback(0, 8'h10);
      $display("[%0.1f ns] rule writes under traffic done, longest response %0d axi_clk cycles",
               $realtime, axi_response_max);

      // Clears and reads of counters that count every word
      for (int i = 0; i < 4; i++) begin
        read_counter(0, 8'h10, value);
        clear_counter(0, 8'h10);
        read_counter(0, 8'h10, value);
        read_counter(2, 8'h30, value);
        wait_core(40);
      end
      clear_counter(3, 8'h40);
      read_counter(3, 8'h40, value);

      // Withdraw an entry and a rule under traffic, then restore them
      tail = '{8'h00, 8'h00};
      write_suffix_entry(1, 0, suffix_entry(1'b0, 2, 8'h20, tail));
      wait_core(400);
      write_suffix_entry(1, 0, suffix_entry(1'b1, 2, 8'h20, tail));
      wait_core(400);
      write_rule_entry(0, 8'h10, rule_entry(1'b0, 3, 16'h1010, 0, 0, 0, 16'hFFFF));
      wait_core(400);
      write_rule_entry(0, 8'h10, rule_entry(1'b1, 3, 16'h1010, 0, 0, 0, 16'hFFFF));
      $display("[%0.1f ns] entries withdrawn and restored under traffic, %0d verdicts met a write",
               $realtime, split_verdicts);
      clear_counter(1, 8'h20);
      read_counter(1, 8'h20, value);
      drain(40000);
      settle_counter_checks();

      // Packets of 8 words back to back, where a draining lane makes most of the lookups
      for (int i = 0; i < 160; i++) begin
        pme_packet packet;
        packet = zero_packet(32, 12'(i));
        packet.latency_probe = 1'b1;
        pending.push_back(packet);
      end
      wait_core(40);
      while (pending.size() > 16) begin
        int bank;
        bank = rng.range(0, 3);
        write_register(bank_address(bank, BANK_SUFFIX_READ), bank == 2 ? 32'd264 : 32'd0);
        write_register(RESULT_BASE | RESULT_RULE_READ, {22'h0, 2'(bank), 8'(8'h10 * (bank + 1))});
      end
      drain(40000);
      $display("[%0.1f ns] table reads between 8-word packets done, %0d packets held in the banks, latency %0d cycles without",
               $realtime, probe_held, probe_latency);
      if (probe_held == 0)
        fail("no held cycle met an 8-word packet in the banks");
      $display("[%0.1f ns] longest AXI-Lite response %0d axi_clk cycles, %0d held cycles inside packets",
               $realtime, axi_response_max, pl_hold_cycles);
      check_counters();
      check_totals();
      check_prefix_rewrite();
      check_counters();
      check_totals();
    endtask

    // Start from every mask cleared, with the counters of the given patterns cleared
    function automatic pme_tables plan_without_masks();
      pme_tables plan;
      plan = tables.copy();
      for (int b = 0; b < NUM_BANKS; b++)
        for (int p = 0; p < tables.num_prefixes; p++)
          plan.prefix_mask[b][p] = '0;
      return plan;
    endfunction

    // Read a counter that this run expects to hold an exact value
    task automatic expect_counter(int bank, int pattern, longint count, string what);
      logic [63:0] value;
      read_counter(bank, pattern, value);
      if (value != 64'(count))
        fail($sformatf("%s: counter %0d/%h reads %0d, expected %0d", what, bank, pattern, value, count));
    endtask

    // Two prefixes of one bank end in one word. The lower offset wins, then the lower prefix
    // number, and a winner whose tail fails hides the other match of that word.
    // Masked-out bits are ignored at every alignment: one prefix of bank 0, with each of its
    // bytes masked out in turn, met at four byte offsets with that byte's bits all flipped
    task automatic check_masked_bytes();
      pme_tables plan;
      logic [7:0] tail[$];
      logic [31:0] value;
      logic [31:0] flipped;

      value = 32'h6C3A95E1;
      for (int masked = 0; masked < 4; masked++) begin
        plan = plan_without_masks();
        plan.prefix_value[0][28] = value;
        plan.prefix_mask[0][28] = ~(32'hFF000000 >> (8 * masked));
        for (int h = 0; h < 8; h++)
          plan.write_suffix(0, 8 * 28 + h, suffix_entry(1'b1, 0, 8'h5C, tail));
        plan.write_rule(0, 8'h5C, rule_entry(1'b1, 2, 16'h5C5C, 0, 0, 0, 16'hFFFF));
        program_tables(plan);
        clear_counter(0, 8'h5C);

        flipped = value ^ (32'hFF000000 >> (8 * masked));
        for (int offset = 0; offset < 4; offset++) begin
          pme_packet packet;
          packet = new;
          repeat (8 + offset)
            packet.data.push_back(8'h00);
          for (int i = 0; i < 4; i++)
            packet.data.push_back(flipped[31 - 8 * i -: 8]);
          repeat (8)
            packet.data.push_back(8'h00);
          pending.push_back(packet);
        end
        drain(4000);
        expect_counter(0, 8'h5C, 4, $sformatf("prefix with byte %0d masked out, at four offsets", masked));
      end
      $display("[%0.1f ns] masked-out bytes ignored at every offset", $realtime);
    endtask

    task automatic check_hit_priority();
      pme_tables plan;
      pme_packet packet;
      logic [7:0] tail[$];
      logic [7:0] text[$];

      drain(20000);
      plan = plan_without_masks();
      plan.prefix_value[3][7] = 32'h51525354;
      plan.prefix_mask[3][7] = 32'hFFFFFFFF;
      plan.prefix_value[3][3] = 32'h53545556;
      plan.prefix_mask[3][3] = 32'hFFFFFFFF;
      plan.prefix_value[3][10] = 32'h5758595A;
      plan.prefix_mask[3][10] = 32'hFFFFFFFF;
      plan.prefix_value[3][12] = 32'h57580000;
      plan.prefix_mask[3][12] = 32'hFFFF0000;
      for (int h = 0; h < 8; h++) begin
        plan.write_suffix(3, 8 * 7 + h, suffix_entry(1'b1, 0, 8'h37, tail));
        plan.write_suffix(3, 8 * 3 + h, suffix_entry(1'b1, 0, 8'h33, tail));
        plan.write_suffix(3, 8 * 10 + h, suffix_entry(1'b1, 0, 8'h3A, tail));
        plan.write_suffix(3, 8 * 12 + h, suffix_entry(1'b1, 0, 8'h3C, tail));
      end
      plan.write_rule(3, 8'h37, rule_entry(1'b1, 1, 16'h3737, 0, 0, 0, 16'hFFFF));
      plan.write_rule(3, 8'h33, rule_entry(1'b1, 1, 16'h3333, 0, 0, 0, 16'hFFFF));
      plan.write_rule(3, 8'h3A, rule_entry(1'b1, 1, 16'h3A3A, 0, 0, 0, 16'hFFFF));
      plan.write_rule(3, 8'h3C, rule_entry(1'b1, 1, 16'h3C3C, 0, 0, 0, 16'hFFFF));
      program_tables(plan);
      clear_counter(3, 8'h37);
      clear_counter(3, 8'h33);
      clear_counter(3, 8'h3A);
      clear_counter(3, 8'h3C);

      // Prefix 7 ends at byte 16 (lane 0 of word 4), prefix 3 at byte 18 (lane 2)
      text = '{8'h51, 8'h52, 8'h53, 8'h54, 8'h55, 8'h56};
      packet = new;
      repeat (13)
        packet.data.push_back(8'h00);
      foreach (text[i])
        packet.data.push_back(text[i]);
      repeat (13)
        packet.data.push_back(8'h00);
      pending.push_back(packet);
      drain(4000);
      expect_counter(3, 8'h37, 1, "lower offset in one word");
      expect_counter(3, 8'h33, 0, "higher offset in one word");

      // The winner's tail now fails, and the other match stays hidden
      tail = '{8'hEE, 8'hEE};
      for (int h = 0; h < 8; h++)
        write_suffix_entry(3, 8 * 7 + h, suffix_entry(1'b1, 2, 8'h37, tail));
      pending.push_back(packet);
      drain(4000);
      expect_counter(3, 8'h37, 1, "winner with a failing tail");
      expect_counter(3, 8'h33, 0, "match hidden by a winner with a failing tail");

      // Prefixes 10 and 12 both end at byte 23
      packet = new;
      repeat (20)
        packet.data.push_back(8'h00);
      text = '{8'h57, 8'h58, 8'h59, 8'h5A};
      foreach (text[i])
        packet.data.push_back(text[i]);
      repeat (8)
        packet.data.push_back(8'h00);
      pending.push_back(packet);
      drain(4000);
      expect_counter(3, 8'h3A, 1, "lower prefix number at one offset");
      expect_counter(3, 8'h3C, 0, "higher prefix number at one offset");
      settle_counter_checks();
      $display("[%0.1f ns] two matches in one word of one bank: lower offset, then lower prefix number", $realtime);
    endtask

    // Rewrite a prefix of every bank in the order software is given while a packet that matched it
    // stands still, its match not yet looked up. The match found with the old mask must not read the new entries.
    task automatic check_prefix_rewrite();
      pme_tables plan;
      pme_packet packet;
      logic [7:0] tail[$];
      logic [31:0] old_value;

      drain(40000);
      plan = plan_without_masks();
      old_value = 32'h50524546;
      for (int b = 0; b < NUM_BANKS; b++) begin
        plan.prefix_value[b][5] = old_value;
        plan.prefix_mask[b][5] = 32'hFFFFFFFF;
        for (int h = 0; h < 8; h++)
          plan.write_suffix(b, 8 * 5 + h, suffix_entry(1'b1, 0, 8'h21, tail));
        plan.write_rule(b, 8'h21, rule_entry(1'b1, 2, 16'h2121, 0, 0, 0, 16'hFFFF));
        plan.write_rule(b, 8'h09, rule_entry(1'b1, 4, 16'h0909, 0, 0, 0, 16'hFFFF));
      end
      program_tables(plan);
      for (int b = 0; b < NUM_BANKS; b++) begin
        clear_counter(b, 8'h21);
        clear_counter(b, 8'h09);
      end

      // The prefix ends in word 2, and the source stops after word 5
      packet = new;
      repeat (8)
        packet.data.push_back(8'h00);
      for (int i = 0; i < 4; i++)
        packet.data.push_back(old_value[31 - 8 * i -: 8]);
      repeat (52)
        packet.data.push_back(8'h00);
      packet.pkt_class = 12'h121;
      stall_at_word = 6;
      pending.push_back(packet);
      while (!(packet_open && current_packet == packet && word_index == 6))
        @(posedge vif.core_clk);
      wait_core(4);

      // Clear each mask, write the new entries (pattern 9 alone), then the new value and mask
      for (int b = 0; b < NUM_BANKS; b++) begin
        write_register(prefix_address(b, 5, 1'b1), 32'h0);
        for (int h = 0; h < 8; h++)
          write_suffix_entry(b, 8 * 5 + h, suffix_entry(1'b1, 0, 8'h09, tail));
        write_register(prefix_address(b, 5, 1'b0), 32'h4E455721);
        write_register(prefix_address(b, 5, 1'b1), 32'hFFFFFFFF);
      end
      stall_at_word = -1;
      drain(4000);
      for (int b = 0; b < NUM_BANKS; b++) begin
        expect_counter(b, 8'h09, 0, "new entry read by a match of the old prefix");
        expect_counter(b, 8'h21, 0, "match found before its mask was cleared");
      end
      settle_counter_checks();
      $display("[%0.1f ns] prefix rewritten in every bank under a stopped packet, its old match dropped", $realtime);

      // Clear the mask of an unused prefix again and again while another prefix of the
      // bank matches every word, whose matches must all be kept
      plan = tables.copy();
      for (int b = 0; b < NUM_BANKS; b++) begin
        plan.prefix_mask[b][5] = '0;
        plan.prefix_value[b][7] = 32'h0;
        plan.prefix_mask[b][7] = 32'hFFFFFFFF;
        for (int h = 0; h < 8; h++)
          plan.write_suffix(b, 8 * 7 + h, suffix_entry(1'b1, 0, 8'h22, tail));
        plan.write_rule(b, 8'h22, rule_entry(1'b1, 3, 16'h2222, 0, 0, 0, 16'hFFFF));
      end
      program_tables(plan);
      for (int b = 0; b < NUM_BANKS; b++)
        clear_counter(b, 8'h22);
      for (int k = 0; k < 80; k++)
        pending.push_back(zero_packet(32, 12'h000));
      wait_core(20);
      for (int k = 0; k < 4; k++)
        for (int b = 0; b < NUM_BANKS; b++)
          write_register(prefix_address(b, 12, 1'b1), 32'h0);
      drain(8000);
      for (int b = 0; b < NUM_BANKS; b++)
        expect_counter(b, 8'h22, 80 * 8, "matches of one prefix while another's mask is written");
      settle_counter_checks();
      $display("[%0.1f ns] every match kept while an unused prefix's mask was written in every bank", $realtime);
    endtask

    // Reset AXI-Lite while a SUFFIX_READ waits for a bank that looks up its table on every word,
    // and read ID in the first cycle after the reset. The old access must not answer the new read.
    task automatic check_axi_reset_in_wait();
      pme_tables plan;
      logic [7:0] tail[$];
      logic [31:0] data;
      bit lost;
      int handshakes_seen;
      longint accepted_cycle;
      longint released_cycle;

      drain(60000);
      plan = plan_without_masks();
      plan.prefix_value[2][33] = 32'h0;
      plan.prefix_mask[2][33] = 32'hFFFFFFFF;
      for (int h = 0; h < 8; h++)
        plan.write_suffix(2, 264 + h, suffix_entry(1'b1, 0, 8'h33, tail));
      plan.write_rule(2, 8'h33, rule_entry(1'b1, 9, 16'h3333, 0, 0, 0, 16'hFFFF));
      program_tables(plan);
      valid_gap_percent = 0;
      ready_mode = 0;
      for (int k = 0; k < 60; k++)
        pending.push_back(zero_packet(32, 12'h000));
      wait_core(80);

      handshakes_seen = aw_handshakes;
      fork
        axi_write(bank_address(2, BANK_SUFFIX_READ), 32'd264, lost);
        begin
          while (aw_handshakes == handshakes_seen)
            @(posedge vif.axi_clk);
          accepted_cycle = vif.core_cycle;
          #(period_ns * 0.3);
          vif.axi_rst_n = 1'b0;
        end
      join
      axi_abort_until = vif.core_cycle + 200;
      fork
        read_register(TOP_BASE | TOP_ID, data);
        begin
          repeat (2)
            @(posedge vif.axi_clk);
          #(period_ns * 0.7);
          vif.axi_rst_n = 1'b1;
          released_cycle = vif.core_cycle;
        end
      join
      if (released_cycle - accepted_cycle >= 16)
        fail($sformatf("bench error: the AXI-Lite reset ended %0d cycles after the SUFFIX_READ, when it may be done",
                       released_cycle - accepted_cycle));
      if (data !== ID_VALUE)
        fail($sformatf("ID reads %h after an AXI-Lite reset during a waiting SUFFIX_READ", data));
      suffix_staging_known[2] = '0;
      $display("[%0.1f ns] AXI-Lite reset %0d cycles into a waiting SUFFIX_READ, ID read after it: %h", $realtime,
               released_cycle - accepted_cycle, data);
      drain(60000);
    endtask

    task automatic run_reset_core();
      pme_tables plan;
      bit lost;
      logic [31:0] data;
      logic [31:0] packets_read;
      int handshakes_seen;

      set_alphabet(16);
      plan = plan_random_tables(8, 3, 95, 80);
      program_tables(plan);
      valid_gap_percent = 5;
      ready_mode = 0;
      queue_packets(40, 4, 200, 8);
      wait_core(300);
      drain(20000);
      check_counters();

      // Reset in mid-traffic with a write accepted just before it
      queue_packets(60, 4, 200, 8);
      wait_core(250);
      handshakes_seen = aw_handshakes;
      fork
        axi_write(RESULT_BASE | RESULT_RULE_DATA, 32'hC0DE0001, lost);
        begin
          while (aw_handshakes == handshakes_seen)
            @(posedge vif.axi_clk);
          pulse_core_reset(8);
        end
      join
      if (lost)
        fail("write accepted before the core reset got no response");
      check_first_word_after_core_reset();
      expect_register(RESULT_BASE | RESULT_RULE_DATA, 32'hC0DE0001, "RULE_DATA[0] written across the core reset");
      $display("[%0.1f ns] core reset with a write in flight done", $realtime);

      // Verdicts without hits until the masks are set again
      wait_core(200);
      drain(20000);
      check_totals();

      // Reset in mid-traffic with a read presented during it
      foreach (counter_state[key])
        counter_state[key].known = 1'b0;
      program_tables(plan);
      queue_packets(60, 4, 200, 8);
      wait_core(300);
      fork
        pulse_core_reset(12);
        begin
          wait_core(4);
          @(posedge vif.axi_clk);
          read_register(TOP_BASE | TOP_PACKETS, packets_read);
        end
      join
      check_first_word_after_core_reset();
      if (packets_read > packets_started)
        fail($sformatf("PACKETS read in the core reset gave %0d, above the %0d sent after it",
                       packets_read, packets_started));
      $display("[%0.1f ns] core reset with a read presented during it done", $realtime);
      drain(20000);
      foreach (counter_state[key])
        counter_state[key].known = 1'b0;
      program_tables(plan);
      queue_packets(30, 4, 200, 8);
      drain(20000);
      check_counters();
      check_totals();
      check_masks_cleared();
      check_short_resets();
      check_reset_sweep();
    endtask

    // Reset the core for one cycle at each cycle from the last word of the second packet after a reset
    // until well past its verdict. Some pulse lands while each stage of the result partition holds that
    // packet's events, whose tag 1 no packet after the reset has, so a stage that keeps one sets STATUS.
    task automatic check_reset_sweep();
      for (int delay = 0; delay < 24; delay++) begin
        for (int k = 0; k < 2; k++)
          pending.push_back(zero_packet(8, 12'(k)));
        while (packets_finished < 2)
          after_core_edge();
        wait_core(delay);
        pulse_core_reset(1);
        wait_core(6);
        drain(4000);
        check_totals();
      end
      $display("[%0.1f ns] one-cycle core resets swept over 24 cycles after a packet's last word", $realtime);
    endtask

    // Reset the core for one or two cycles while bank 2 hits every word, and check that no event of the dropped
    // packets reaches STATUS or a later verdict. The last rounds also have a RULE_READ of bank 2 in flight.
    task automatic check_short_resets();
      pme_tables plan;
      logic [7:0] tail[$];
      logic [127:0] rule;
      bit lost;
      int handshakes_seen;

      plan = tables.copy();
      for (int b = 0; b < NUM_BANKS; b++)
        for (int p = 0; p < tables.num_prefixes; p++)
          plan.prefix_mask[b][p] = '0;
      program_tables(plan);
      plan.prefix_value[2][33] = 32'h0;
      plan.prefix_mask[2][33] = 32'hFFFFFFFF;
      for (int h = 0; h < 8; h++)
        plan.write_suffix(2, 264 + h, suffix_entry(1'b1, 0, 8'h33, tail));
      rule = rule_entry(1'b1, 9, 16'h3333, 0, 0, 0, 16'hFFFF);
      plan.write_rule(2, 8'h33, rule);

      for (int round = 0; round < 8; round++) begin
        program_tables(plan);
        for (int k = 0; k < 40; k++)
          pending.push_back(zero_packet(32, 12'(k)));
        wait_core(rng.range(60, 120));
        if (round < 6) begin
          pulse_core_reset(1 + round % 2);
        end else begin
          handshakes_seen = aw_handshakes;
          fork
            axi_write(RESULT_BASE | RESULT_RULE_READ, {22'h0, 2'd2, 8'h33}, lost);
            begin
              while (aw_handshakes == handshakes_seen)
                @(posedge vif.axi_clk);
              pulse_core_reset(1 + round % 2);
            end
          join
          if (lost)
            fail("RULE_READ accepted before a short core reset got no response");
          for (int i = 0; i < 4; i++)
            expect_register(RESULT_BASE | 20'(RESULT_RULE_DATA + 4 * i), rule[32 * i +: 32],
                            "RULE_DATA after a RULE_READ across a short core reset");
        end
        drain(20000);
        check_totals();
        $display("[%0.1f ns] core reset of %0d cycles under bank 2 hits done", $realtime, 1 + round % 2);
      end
    endtask

    // Bank b, prefix p: '<', 0x40 + p, 0x30 + b, '>'
    function automatic logic [31:0] mask_test_value(int bank, int p);
      return {8'h3C, 8'(8'h40 + p), 8'(8'h30 + bank), 8'h3E};
    endfunction

    // Every prefix of one bank, each followed by two zero bytes, behind a lead of filler bytes.
    // Leads 0 to 3 meet every prefix at each of the four alignments.
    function automatic pme_packet mask_test_packet(int bank, int lead);
      pme_packet packet;
      logic [31:0] value;
      packet = new;
      repeat (lead)
        packet.data.push_back(8'h2E);
      for (int p = 0; p < tables.num_prefixes; p++) begin
        value = mask_test_value(bank, p);
        for (int i = 0; i < 4; i++)
          packet.data.push_back(value[31 - 8 * i -: 8]);
        packet.data.push_back(8'h00);
        packet.data.push_back(8'h00);
      end
      packet.pkt_class = 12'(bank);
      return packet;
    endfunction

    // Set every prefix mask, reset the core, and check that no prefix matches until the masks are set again
    task automatic check_masks_cleared();
      pme_tables plan;
      logic [7:0] tail[$];
      longint hits_before;

      plan = tables.copy();
      for (int b = 0; b < NUM_BANKS; b++)
        for (int p = 0; p < tables.num_prefixes; p++)
          plan.prefix_mask[b][p] = '0;
      program_tables(plan);
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int p = 0; p < tables.num_prefixes; p++) begin
          plan.prefix_value[b][p] = mask_test_value(b, p);
          plan.prefix_mask[b][p] = 32'hFFFFFFFF;
          plan.write_suffix(b, 8 * p, suffix_entry(1'b1, 0, 8'hF0 + b, tail));
        end
        plan.write_rule(b, 8'hF0 + b, rule_entry(1'b1, 1 + b, 16'hF000 + b, 0, 0, 0, 16'hFFFF));
      end
      program_tables(plan);

      pulse_core_reset(4);
      wait_core(8);
      hits_before = hits_total;
      for (int b = 0; b < NUM_BANKS; b++)
        pending.push_back(mask_test_packet(b, 0));
      drain(4000);
      if (hits_total != hits_before)
        fail("bench error: the model found hits with every mask cleared");
      $display("[%0.1f ns] no prefix matched after the core reset", $realtime);

      // Set the masks again, without rewriting the kept values
      for (int b = 0; b < NUM_BANKS; b++) begin
        clear_counter(b, 8'hF0 + b);
        for (int p = 0; p < tables.num_prefixes; p++)
          write_register(prefix_address(b, p, 1'b1), 32'hFFFFFFFF);
      end
      for (int b = 0; b < NUM_BANKS; b++)
        for (int lead = 0; lead < 4; lead++)
          pending.push_back(mask_test_packet(b, lead));
      drain(8000);
      if (hits_total - hits_before != 4 * NUM_BANKS * tables.num_prefixes)
        fail($sformatf("bench error: the model found %0d hits with every mask set", hits_total - hits_before));
      $display("[%0.1f ns] every prefix matched at all four alignments once its mask was set again", $realtime);
      check_counters();
      check_totals();
      check_snapshot_after_reset();
    endtask

    // Freeze a full list, reset the core, and check that the copy reads as zero before SNAPSHOT is written again
    task automatic check_snapshot_after_reset();
      take_snapshot();
      settle_snapshot_checks();
      pulse_core_reset(4);
      wait_core(8);
      expect_register(RESULT_BASE | RESULT_SNAPSHOT, 32'h0, "SNAPSHOT after the core reset");
      for (int e = 0; e < LIST_DEPTH; e++) begin
        expect_register(RESULT_BASE | 20'(RESULT_SNAP_HIT + 8 * e), 32'h0, "SNAP_HIT after the core reset");
        expect_register(RESULT_BASE | 20'(RESULT_SNAP_HIT + 8 * e + 4), 32'h0, "SNAP_BANK after the core reset");
      end
      $display("[%0.1f ns] snapshot reads zero after the core reset", $realtime);
      check_totals();
    endtask

    task automatic run_reset_axi();
      pme_tables plan;
      bit lost;
      logic [31:0] data;
      int handshakes_seen;
      longint release_edge;

      set_alphabet(16);
      plan = plan_random_tables(8, 3, 95, 80);
      program_tables(plan);
      valid_gap_percent = 5;
      ready_mode = 1;
      ready_low_percent = 10;
      queue_packets(150, 4, 300, 8);
      wait_core(300);

      // Reset with a read in flight
      handshakes_seen = ar_handshakes;
      fork
        axi_read(counter_address(0, int'(plan.suffix[0][0][247:240]), 1'b0), data, lost);
        begin
          while (ar_handshakes == handshakes_seen)
            @(posedge vif.axi_clk);
          #(period_ns * 0.3);
          vif.axi_rst_n = 1'b0;
        end
      join
      axi_abort_until = vif.core_cycle + 200;
      $display("[%0.1f ns] AXI-Lite reset with a read in flight, response %s", $realtime, lost ? "lost" : "returned");

      // Present a write in the first cycle after the reset ends
      fork
        write_register(RESULT_BASE | 20'(RESULT_RULE_DATA + 4), 32'hA11CE5ED);
        begin
          repeat (7)
            @(posedge vif.axi_clk);
          #(period_ns * 0.7);
          vif.axi_rst_n = 1'b1;
        end
      join
      release_edge = axi_release_edge;
      if (last_aw_edge != release_edge + 2)
        fail($sformatf("first write after the AXI-Lite reset accepted %0d edges after release, expected 2",
                       last_aw_edge - release_edge));
      expect_register(RESULT_BASE | 20'(RESULT_RULE_DATA + 4), 32'hA11CE5ED, "RULE_DATA[1] after the AXI-Lite reset");
      rule_staging_known = '0;
      for (int b = 0; b < NUM_BANKS; b++)
        suffix_staging_known[b] = '0;

      // Reset again and present a read in the first cycle after it
      wait_core(100);
      @(posedge vif.axi_clk);
      #(period_ns * 0.2);
      vif.axi_rst_n = 1'b0;
      fork
        read_register(TOP_BASE | TOP_ID, data);
        begin
          repeat (5)
            @(posedge vif.axi_clk);
          #(period_ns * 0.5);
          vif.axi_rst_n = 1'b1;
        end
      join
      release_edge = axi_release_edge;
      if (data !== ID_VALUE)
        fail($sformatf("ID reads %h after the AXI-Lite reset", data));
      if (last_ar_edge != release_edge + 2)
        fail($sformatf("first read after the AXI-Lite reset accepted %0d edges after release, expected 2",
                       last_ar_edge - release_edge));
      $display("[%0.1f ns] accesses in the first cycle after the AXI-Lite reset done", $realtime);
      drain(60000);
      check_axi_reset_in_wait();
      check_counters();
      check_totals();
    endtask

    task automatic run_reset_pb();
      pme_tables plan;
      set_alphabet(16);
      plan = plan_random_tables(6, 2, 95, 80);
      program_tables(plan);
      valid_gap_percent = 10;
      ready_mode = 1;
      ready_low_percent = 10;
      queue_packets(80, 4, 300, 8);
      wait_core(300);
      for (int i = 0; i < 2; i++) begin
        @(posedge vif.pb_clk);
        #0.2;
        vif.pb_rst_n = 1'b0;
        repeat (5 + 3 * i)
          @(posedge vif.pb_clk);
        #0.3;
        vif.pb_rst_n = 1'b1;
        check_readbacks(1);
        wait_core(200);
      end
      $display("[%0.1f ns] pass-through resets done, %0d pb_clk edges checked", $realtime, pb_checked);
      drain(60000);
      check_counters();
      check_totals();
    endtask

    // Main

    task automatic run();
      if (!$value$plusargs("test=%s", test_name))
        test_name = "random";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      trace = $test$plusargs("trace");
      rng = new(seed);
      pb_rng = new(seed + 1000);
      payload_rng = new(seed + 2000);
      ready_rng = new(seed + 3000);
      strobe_rng = new(seed + 4000);
      tables = new;
      for (int b = 0; b < NUM_BANKS; b++) begin
        suffix_staging[b] = '0;
        suffix_staging_known[b] = '0;
      end
      $display("[%0.1f ns] run %s, seed %0d", $realtime, test_name, seed);

      start_up();
      check_unprogrammed();
      case (test_name)
        "workload": run_workload();
        "random": run_random();
        "boundary": run_boundary();
        "backpressure": run_backpressure();
        "snapshot": run_snapshot();
        "axi_collide": run_axi_collide();
        "reset_core": run_reset_core();
        "reset_axi": run_reset_axi();
        "reset_pb": run_reset_pb();
        default: fail($sformatf("no run named %s", test_name));
      endcase

      $display("[%0.1f ns] %0d verdicts, %0d hits, %0d passed, longest latency %0d cycles, longest AXI-Lite response %0d axi_clk cycles",
               $realtime, verdicts_total, hits_total, passed_total, latency_max, axi_response_max);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors", errors);
    endtask

  endclass

endpackage
