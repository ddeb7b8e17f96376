// Selfheal-RKE top bench runs

  task automatic part_write(int p, logic [7:0] register, logic [31:0] data);
    axi_write(part_address(p, register), data);
  endtask

  task automatic read_part_registers(int p);
    for (logic [7:0] r = 0; r <= REG_CONFIG; r += 4)
      read_check(part_address(p, r));
  endtask

  function automatic void set_strict(bit value);
    for (int p = 0; p < PORTS; p++)
      strict[p] = value;
  endfunction

  // Workload: every port saturated, half the packets ambiguous, 2N round trip
  task automatic run_workload();
    longint start;
    longint cycles;
    real ib_worst = 1.0e9;
    real ob_worst = 1.0e9;
    real rate;

    start_up();
    note("installing 64 association pairs on every port");
    install_pairs(8'hff, 0, 64);
    check_registers();

    note("every descriptor valid on every port");
    workload_sas = 64;
    for (int p = 0; p < PORTS; p++)
      workload_port[p] = 1;
    wait_clk(200);
    set_strict(1);
    for (int p = 0; p < PORTS; p++) begin
      ib_transfers[p] = 0;
      ob_transfers[p] = 0;
    end
    counting = 1;
    start = cycle;
    wait_clk(3000);
    counting = 0;
    cycles = cycle - start;
    set_strict(0);
    stop_workload();

    for (int p = 0; p < PORTS; p++) begin
      rate = ib_transfers[p] * 1000.0 / (cycles * period_ns);
      if (rate < ib_worst)
        ib_worst = rate;
      rate = ob_transfers[p] * 1000.0 / (cycles * period_ns);
      if (rate < ob_worst)
        ob_worst = rate;
      note($sformatf("p%0d: %0d inbound and %0d outbound descriptors in %0d cycles", p, ib_transfers[p],
                     ob_transfers[p], cycles));
    end
    if (ib_worst < 298.0 || ob_worst < 298.0)
      fail($sformatf("worst port below 298 Mpps: inbound %0.1f, outbound %0.1f", ib_worst, ob_worst));
    check_registers();
    $display("FIGURE ib_mpps %0.1f", ib_worst);
    $display("FIGURE ob_mpps %0.1f", ob_worst);
  endtask

  // Latency from idle, first cycle of valid to first context. Forty idle
  // cycles with the tracker empty leave every gate closed, and a closed gate
  // gives exactly 5 cycles, while an open one gives 3 or 4.
  task automatic run_latency();
    int worst = 0;

    start_up();
    install_pairs(8'hff, 0, 2);
    note("lone drops from idle");
    for (int p = 0; p < PORTS; p++) begin
      wait_clk(60);
      send_ob(p, 9);
      wait_engine_idle();
      wait_clk(60);
      send_ib(p, 0, 64'h0100_0000_0000_0001, 1);
      wait_engine_idle();
    end
    check_registers();

    note("single descriptors from idle");
    for (int trial = 0; trial < 24; trial++) begin
      int p = trial % PORTS;
      int kind = trial % 3;
      wait_clk(40 + trial % 2);
      latency_probe[p] = 1;
      valid_start[p] = -1;
      if (kind == 0)
        send_ib(p, trial % 2, 64'(pn_next[p][0] + trial), 1, 1'(trial / 8));
      else if (kind == 1)
        send_ib(p, trial % 2, 64'(pn_next[p][0] + trial), 0);
      else
        send_ib(p, 9, 64'(trial), 1);
      wait_engine_idle();
      if (latency_probe[p]) begin
        fail($sformatf("p%0d no context seen", p));
        latency_probe[p] = 0;
      end else begin
        note($sformatf("p%0d: first context %0d cycles after valid", p, latency_value[p]));
        if (latency_value[p] != 5)
          fail($sformatf("p%0d first context %0d cycles after valid, exactly 5 expected from a closed gate", p,
                         latency_value[p]));
        if (latency_value[p] > worst)
          worst = latency_value[p];
      end
    end
    check_registers();
    $display("FIGURE ib_latency_cycles %0d", worst);
  endtask

  // AXI: every register, SLVERR, forwarding and drop counters
  task automatic run_axi();
    logic [15:0] unmapped[] = '{16'h0018, 16'h001c, 16'h0024, 16'h00fc, 16'h0148, 16'h0200, 16'h0ffc, 16'h1024,
                                16'h10fc, 16'h1724, 16'h1800, 16'h1f00, 16'h2100, 16'h3000, 16'h8000, 16'hfffc,
                                16'h0001, 16'h0005, 16'h000a, 16'h0013};
    logic [3:0] strobes[] = '{4'h0, 4'h1, 4'h2, 4'h4, 4'h8, 4'h3, 4'h7, 4'he, 4'hc};
    logic [31:0] data;
    logic [1:0] response;

    start_up();

    note("top registers");
    read_check(ADDR_ID);
    read_check(ADDR_STATUS);
    read_check(ADDR_IRQ_ENABLE);
    read_check(ADDR_ALARM);
    read_check(ADDR_EVENT);
    read_check(ADDR_EVENT_COUNT);
    axi_write(ADDR_IRQ_ENABLE, 32'h1);
    read_check(ADDR_IRQ_ENABLE);
    axi_write(ADDR_IRQ_ENABLE, 32'hffff_fffe);
    read_check(ADDR_IRQ_ENABLE);
    axi_write(ADDR_IRQ_ENABLE, 32'hffff_ffff);
    read_check(ADDR_IRQ_ENABLE);
    settle_irq();
    for (int i = 0; i < STAGED_WORDS; i++)
      axi_write(ADDR_INSTALL_DATA + 16'(4 * i), $urandom);
    for (int i = 0; i < STAGED_WORDS; i++)
      read_check(ADDR_INSTALL_DATA + 16'(4 * i));

    note("access shapes");
    for (int i = 0; i < 40; i++) begin
      u_axi.aw_lead = $urandom_range(0, 4) - 2;
      u_axi.bready_delay = $urandom_range(0, 3);
      u_axi.rready_delay = $urandom_range(0, 3);
      axi_write(ADDR_INSTALL_DATA + 16'(4 * (i % STAGED_WORDS)), $urandom);
      read_check(ADDR_INSTALL_DATA + 16'(4 * ((i * 7) % STAGED_WORDS)));
      read_check(part_address(i % PORTS, REG_CONFIG));
    end
    u_axi.aw_lead = 0;
    u_axi.bready_delay = 0;
    u_axi.rready_delay = 0;

    note("read and write at once");
    for (int i = 0; i < 8; i++)
      fork
        axi_write(ADDR_INSTALL_DATA + 16'(4 * i), $urandom);
        read_check(part_address(i, REG_VERDICT_TIMEOUT));
      join

    note("partial strobes");
    foreach (strobes[i]) begin
      axi_write(ADDR_IRQ_ENABLE, 32'h0, strobes[i]);
      axi_write(ADDR_INSTALL_DATA + 16'h14, ~top.staged[5], strobes[i]);
      axi_write(part_address(i % PORTS, REG_TX_THRESHOLD_LO), 32'h1234_5678, strobes[i]);
      axi_write(part_address(i % PORTS, REG_ERROR_INJECT), 32'h0000_0016, strobes[i]);
    end
    read_check(ADDR_IRQ_ENABLE);
    read_check(ADDR_INSTALL_DATA + 16'h14);
    for (int p = 0; p < PORTS; p++)
      read_part_registers(p);

    note("a partial write of INSTALL_GO sends nothing");
    sa_tag[63][0] = 16'h0002;
    sa_ipsec[63] = 0;
    stage_header(CMD_INSTALL, 8'hff, 63, 0, sa_tag[63][0], 0);
    axi_write(ADDR_INSTALL_GO, 32'h0, 4'h7);
    wait_clk(100);
    read_check(ADDR_STATUS);
    read_check(ADDR_EVENT_COUNT);
    for (int p = 0; p < PORTS; p++)
      send_ib(p, 63, 64'h10, 1);
    wait_engine_idle();

    note("unmapped addresses");
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], $urandom);
      read_check(unmapped[i]);
    end

    note("partition registers through the top");
    for (int p = 0; p < PORTS; p++)
      read_part_registers(p);
    for (int p = 0; p < PORTS; p++) begin
      part_write(p, REG_TX_THRESHOLD_LO, 32'h0101_0101 * (p + 1));
      part_write(p, REG_TX_THRESHOLD_HI, 32'hff00_0000 | (32'h0001_0203 * (p + 1)));
      part_write(p, REG_VERDICT_TIMEOUT, 32'hfff0_0000 | 32'(16'h0400 + 16'(p * 16'h111)));
      part_write(p, REG_SA_SELECT, 32'hffff_ffc0 | 32'(p * 7));
      part_write(p, REG_ERROR_INJECT, 32'hffff_f808 | 32'(p % 4) | (32'(p * 13) << 4));
    end
    for (int p = 0; p < PORTS; p++)
      read_part_registers(p);
    for (int p = 0; p < PORTS; p++) begin
      part_write(p, REG_TX_THRESHOLD_LO, 32'hffff_0000);
      part_write(p, REG_TX_THRESHOLD_HI, 32'h00ff_ffff);
      part_write(p, REG_VERDICT_TIMEOUT, 32'h0000_0400);
    end

    note("drop counters per port and reason");
    install_pairs(8'hff, 0, 2);
    sa_tag[2][0] = make_tag(2, 0);
    sa_ipsec[2] = 0;
    install_key(8'hff, 2, 0, sa_tag[2][0], 0, 100, 1);
    install_key(8'hff, 3, 0, make_tag(3, 0), 1, 1, PN_LAST[55:0] - 1);
    drain_events();
    for (int p = 0; p < PORTS; p++)
      send_ob(p, 3);
    wait_engine_idle();
    for (int p = 0; p < PORTS; p++) begin
      logic [63:0] pn = 64'(pn_next[p][0]);
      for (int k = 0; k < 8; k++) begin
        int count = 1 + (p + k) % 3;
        for (int n = 0; n < count; n++) begin
          pn++;
          case (k)
            DROP_NO_KEY: send_ib(p, 10, pn, 1);
            DROP_PN_RANGE: send_ib(p, 0, 64'h1000_0000_0000_0000 | pn, 1);
            DROP_REPLAY: begin
              send_ib(p, 0, pn, 1, 1);
              send_ib(p, 0, pn, 1, 1);
            end
            DROP_LATE: send_ib(p, 2, 64'(n + 5), 1);
            DROP_AUTH: send_ib(p, 0, pn, 1, 0, VERDICT_FAIL);
            DROP_PN_EXHAUSTED: send_ob(p, 3);
            DROP_STALE: send_ib(p, 1, pn, 1, 0, VERDICT_OTHER_SLOT);
            default: ;
          endcase
        end
      end

      // A verdict for an entry that was never taken
      plan_verdict(p, '{cycle: cycle + 40, data: verdict_word(6'(in_flight_entries[p] + 1), 1, 0)});
    end
    wait_engine_idle();
    drain_events();
    check_registers();

    // Inbound and outbound queues run side by side, so each pair of reasons
    // costs one pass of 2,100 slots
    note("drops past bit 11 of the no_key, pn_range, pn_exhausted and replay counters");
    for (int p = 0; p < PORTS; p++) begin
      logic [63:0] pn = 64'(pn_next[p][0]) + 64'd100;
      repeat (2100) begin
        send_ob(p, 10);
        send_ib(p, 0, 64'h0100_0000_0000_0000 | pn, 1);
      end
      repeat (2100) begin
        send_ob(p, 3);
        send_ib(p, 0, pn, 1, 1);
      end
    end
    wait_engine_idle();
    check_registers();

    note("a descriptor held by a full tracker");
    for (int p = 0; p < PORTS; p++) begin
      vd_hold[p] = 1;
      for (int n = 0; n < in_flight_entries[p] + 3; n++)
        send_ib(p, 1, 64'(pn_next[p][1] + n), 1, 0);
      pn_next[p][1] += 56'(in_flight_entries[p] + 3);
    end
    wait_engine_idle();
    wait_clk(20);
    for (int p = 0; p < PORTS; p++)
      vd_hold[p] = 0;
    wait_engine_idle();

    // The engine never answers these packets, so after two timeouts and one
    // slot per entry every entry has been reclaimed
    note("verdict timeout reclaim of every entry");
    for (int p = 0; p < PORTS; p++) begin
      part_write(p, REG_VERDICT_TIMEOUT, 64);
      for (int n = 0; n < in_flight_entries[p] + 2; n++)
        send_ib(p, 0, 64'(pn_next[p][0] + 100 + n), 1, 0, VERDICT_NONE);
    end
    wait_engine_idle();
    wait_clk(2 * 64 + 2 * (in_flight_entries[0] + 2) + 40);
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < model[p].entries; i++)
        if (model[p].tracker[i].in_use)
          model[p].reclaim(i);
      drain_model(p);
      part_write(p, REG_VERDICT_TIMEOUT, 32'h0000_0400);
    end
    check_registers();
  endtask

  // Install broadcast, retire, switch, event queue and irq
  task automatic run_install();
    logic [7:0] masks[] = '{8'h01, 8'h80, 8'h5a, 8'ha5, 8'hff, 8'h00};

    start_up();
    axi_write(ADDR_IRQ_ENABLE, 1);
    for (int p = 0; p < PORTS; p++)
      part_write(p, REG_VERDICT_TIMEOUT, 32'h4000);

    note("install with masks");
    foreach (masks[i]) begin
      int sa = 8 + i;
      sa_tag[sa][0] = make_tag(sa, 0);
      sa_tag[sa][1] = make_tag(sa, 1);
      sa_ipsec[sa] = (sa % 2 == 1);
      install_key(masks[i], sa, 0, sa_tag[sa][0], sa_ipsec[sa], 1, 56'(i * 100));
      drain_events();
      for (int p = 0; p < PORTS; p++) begin
        send_ib(p, sa, 64'(10 + i), 1, 0);
        send_ob(p, sa);
      end
      wait_engine_idle();
      install_key(8'hff, sa, 1, sa_tag[sa][1], sa_ipsec[sa], 1, 56'(i * 100 + 50));
      drain_events();
      for (int p = 0; p < PORTS; p++) begin
        send_ib(p, sa, 64'(20 + i), 0);
        send_ib(p, sa, 64'(21 + i), 1, 1);
        send_ob(p, sa);
      end
      wait_engine_idle();
    end

    note("retire with packets in flight");
    install_pairs(8'hff, 20, 3);
    for (int p = 0; p < PORTS; p++) begin
      vd_hold[p] = 1;
      send_ib(p, 20, 64'h100, 1, 0);
      send_ib(p, 20, 64'h101, 0);
      send_ib(p, 20, 64'h102, 1, 1);
    end
    wait_engine_idle();
    retire_key(8'h0f, 20, 0);
    for (int p = 0; p < PORTS; p++)
      vd_hold[p] = 0;
    wait_engine_idle();
    for (int p = 0; p < PORTS; p++) begin
      send_ib(p, 20, 64'h103, 0);
      send_ob(p, 20);
    end
    wait_engine_idle();
    drain_events();

    note("switch command");
    switch_key(8'hf0, 21);
    drain_events();
    for (int p = 0; p < PORTS; p++) begin
      send_ob(p, 21);
      send_ob(p, 21);
    end
    wait_engine_idle();

    note("reinstall with packets in flight");
    for (int p = 0; p < PORTS; p++) begin
      vd_hold[p] = 1;
      send_ib(p, 22, 64'h200, 1, 1);
      send_ib(p, 22, 64'h201, 0);
    end
    wait_engine_idle();
    install_key(8'hff, 22, 1, sa_tag[22][1], sa_ipsec[22], 1, 7);
    for (int p = 0; p < PORTS; p++)
      vd_hold[p] = 0;
    wait_engine_idle();
    drain_events();

    // Release the held verdicts from 10 to 66 cycles after the GO response,
    // one port every eight cycles, so that they meet the partitions' install
    // at different points and after its end. Each must be retired, and the
    // same PN under the new key must then be accepted.
    note("verdict on the old key during a reinstall of its slot (model_cex_1)");
    install_pairs(8'hff, 24, 1);
    for (int p = 0; p < PORTS; p++) begin
      vd_hold[p] = 1;
      send_ib(p, 24, 64'h300, 1, 0);
    end
    wait_engine_idle();
    install_key(8'hff, 24, 0, sa_tag[24][0], sa_ipsec[24], 1, 1, 0);
    wait_clk(10);
    for (int p = 0; p < PORTS; p++) begin
      vd_hold[p] = 0;
      wait_clk(8);
    end
    wait_install_done();
    wait_engine_idle();
    drain_events();
    for (int p = 0; p < PORTS; p++)
      send_ib(p, 24, 64'h300, 1, 0);
    wait_engine_idle();

    // Every third PN moves the window in steps of three, then the PNs
    // between them are accepted, every third is a replay, and the PN below
    // the window is late. Steps of three move each window bit through
    // positions of both outcomes.
    note("every bit of the replay window on every partition");
    for (int p = 0; p < PORTS; p++) begin
      for (int n = 0; n <= 126; n += 3)
        send_ib(p, 24, 64'h1000 + 64'(n), 1, 0);
      for (int n = 63; n <= 126; n++)
        if (n % 3 != 0)
          send_ib(p, 24, 64'h1000 + 64'(n), 1, 0);
      for (int n = 63; n <= 126; n += 3)
        send_ib(p, 24, 64'h1000 + 64'(n), 1, 0);
      send_ib(p, 24, 64'h1000 + 64'd62, 1, 0);
    end
    wait_engine_idle();

    // Fill a fresh window one PN at a time, once from offset 0 and once from
    // offset 1, so that a window bit disturbed by the writes to its
    // neighbours is seen after an odd number of them in one of the passes
    note("window filled in order from a fresh base on every partition");
    for (int p = 0; p < PORTS; p++)
      for (int pass = 0; pass < 2; pass++) begin
        logic [63:0] base = 64'h1_0000 * (pass + 1);
        send_ib(p, 24, base + 64'd63, 1, 0);
        for (int n = pass; n < 63; n++)
          send_ib(p, 24, base + 64'(n), 1, 0);
      end
    wait_engine_idle();

    note("threshold switch with back-to-back descriptors on every partition");
    install_pairs(8'hff, 26, 1);
    for (int p = 0; p < PORTS; p++) begin
      part_write(p, REG_TX_THRESHOLD_HI, 0);
      part_write(p, REG_TX_THRESHOLD_LO, (32'd26 << 20) + 2);
      repeat (5)
        send_ob(p, 26);
    end
    wait_engine_idle();
    drain_events();
    for (int p = 0; p < PORTS; p++) begin
      part_write(p, REG_TX_THRESHOLD_LO, 32'hffff_0000);
      part_write(p, REG_TX_THRESHOLD_HI, 32'h00ff_ffff);
    end

    note("event queue overflow");
    for (int sa = 40; sa < 58; sa++) begin
      sa_tag[sa][0] = make_tag(sa, 0);
      sa_ipsec[sa] = (sa % 2 == 1);
      install_key(8'h04, sa, 0, sa_tag[sa][0], sa_ipsec[sa]);
    end
    wait_events();
    read_check(ADDR_STATUS);
    read_check(ADDR_EVENT_COUNT);
    settle_irq();
    axi_write(ADDR_IRQ_ENABLE, 0);
    settle_irq();
    axi_write(ADDR_IRQ_ENABLE, 1);
    settle_irq();
    drain_events();
    read_check(ADDR_STATUS);

    note("threshold events");
    part_write(2, REG_TX_THRESHOLD_LO, 10);
    part_write(2, REG_TX_THRESHOLD_HI, 0);
    sa_tag[30][0] = make_tag(30, 0);
    sa_tag[30][1] = make_tag(30, 1);
    sa_ipsec[30] = 0;
    install_key(8'h04, 30, 0, sa_tag[30][0], 0, 1, 8);
    drain_events();
    for (int n = 0; n < 4; n++) begin
      send_ob(2, 30);
      wait_engine_idle();
    end
    install_key(8'h04, 30, 1, sa_tag[30][1], 0, 1, 100);
    drain_events();
    for (int n = 0; n < 3; n++) begin
      send_ob(2, 30);
      wait_engine_idle();
    end
    sa_tag[31][0] = make_tag(31, 0);
    sa_tag[31][1] = make_tag(31, 1);
    sa_ipsec[31] = 1;
    install_key(8'h04, 31, 0, sa_tag[31][0], 1, 1, 50);
    install_key(8'h04, 31, 1, sa_tag[31][1], 1, 1, 500);
    drain_events();
    send_ob(2, 31);
    send_ob(2, 31);
    send_ob(2, 31);
    wait_engine_idle();
    drain_events();

    note("last transmit PN");
    install_key(8'h40, 33, 0, make_tag(33, 0), 1, 1, PN_LAST[55:0] - 1);
    drain_events();
    for (int n = 0; n < 3; n++) begin
      send_ob(6, 33);
      wait_engine_idle();
    end
    drain_events();
    check_registers();
  endtask

  // Judge one partition access that a core reset met
  task automatic judge_reset_access(bit is_write, realtime accepted, realtime answered, logic [1:0] response,
                                    logic [31:0] data, logic [31:0] old_value, output bit written_possible);
    realtime grace = 8 * period_ns;
    string kind = "read";
    if (is_write)
      kind = "write";
    written_possible = 1;
    if (accepted < core_fall_time && answered < core_fall_time + grace) begin
      if (response !== RESP_OKAY || (!is_write && data !== old_value))
        fail($sformatf("access answered before the reset took hold: %b 0x%08x", response, data));
      written_possible = 0;
    end else if (answered < core_rise_time) begin
      fail("partition access answered during core reset");
    end else if (accepted < core_fall_time) begin
      if (response !== RESP_SLVERR || (!is_write && data !== 0))
        fail($sformatf("%0s taken at %0t, outstanding at core reset (%0t to %0t), answered %b 0x%08x, not SLVERR",
                       kind, accepted, core_fall_time, core_rise_time, response, data));
    end else if (!(response === RESP_SLVERR && (is_write || data === 0)) &&
                 !(response === RESP_OKAY && (is_write || data === TIMEOUT_RESET || data === old_value))) begin
      fail($sformatf("access taken as the core reset started answered %b 0x%08x", response, data));
    end
  endtask

  // First cycle in which the slave accepts a read after a core reset
  realtime ar_open_time = 0;
  bit ar_open_waiting = 0;

  always @(posedge axi_clk)
    if (rst_n !== 1'b1) begin
      ar_open_waiting = 1;
    end else if (ar_open_waiting && s_axi_arready === 1'b1) begin
      ar_open_time = $realtime;
      ar_open_waiting = 0;
    end

  // Read and check a register in that first cycle
  task automatic read_check_after_core_reset(logic [15:0] address);
    read_check(address);
    if (u_axi.ar_time != ar_open_time)
      fail($sformatf("read of 0x%04x accepted at %0t, after the first cycle with arready high (%0t)", address,
                     u_axi.ar_time, ar_open_time));
    else
      note($sformatf("read of 0x%04x accepted %0d cycles after rst_n rose, in the first cycle with arready high",
                     address, int'((u_axi.ar_time - core_rise_time) / period_ns)));
  endtask

  // Assert rst_n in an A cycle of the partitions with every engine valid held high. The partitions see it at
  // their pins in the B cycle after, and their units are in reset from the A cycle after that, so every engine
  // ready must be low from the second rising edge of clk after the assertion for as long as the reset lasts.
  task automatic reset_with_valids_held();
    int checked = 0;

    note("core reset in an A cycle with every engine valid held high");
    for (int p = 0; p < PORTS; p++)
      workload_port[p] = 1;
    wait_clk(100);

    // Find an A cycle by its ready, then start the reset from the next one
    while (vd_ready[0] !== 1'b1)
      wait_clk(1);
    wait_clk(1);
    fork
      core_reset(8, 1);
      begin
        wait (core_reset_on);
        repeat (2) @(posedge clk);
        forever begin
          @(negedge clk);
          if (!core_reset_on)
            break;
          checked++;
          for (int p = 0; p < PORTS; p++) begin
            if (checked == 1 && !(ib_desc_valid[p] && ob_desc_valid[p] && vd_valid[p]))
              fail($sformatf("p%0d valids %b%b%b, not all held high in core reset", p, ib_desc_valid[p],
                             ob_desc_valid[p], vd_valid[p]));
            if (ib_desc_ready[p] !== 1'b0 || ob_desc_ready[p] !== 1'b0 || vd_ready[p] !== 1'b0)
              fail($sformatf("p%0d ready ib ob vd %b%b%b in cycle %0d of core reset from the second rising edge",
                             p, ib_desc_ready[p], ob_desc_ready[p], vd_ready[p], checked));
          end
        end
      end
    join
    note($sformatf("engine readies checked in %0d cycles of core reset from the second rising edge of clk", checked));
    wait_clk(100);
    stop_workload();
    check_registers();
  endtask

  // Resets alone, together, in mid-traffic and across a partition access
  task automatic run_reset();
    logic [31:0] data;
    logic [1:0] response;
    realtime start;
    int length;

    start_up();
    for (int p = 0; p < PORTS; p++)
      part_write(p, REG_VERDICT_TIMEOUT, 32'h0800 + p);
    install_pairs(8'hff, 0, 4);
    workload_sas = 4;
    axi_write(ADDR_IRQ_ENABLE, 1);

    note("core reset alone in mid-traffic");
    for (int p = 0; p < PORTS; p++)
      workload_port[p] = 1;
    wait_clk(200);
    core_reset();
    read_check_after_core_reset(part_address(3, REG_VERDICT_TIMEOUT));
    wait_clk(100);
    stop_workload();
    check_registers();
    read_check(ADDR_INSTALL_DATA + 16'h8);
    reset_with_valids_held();

    note("AXI reset alone in mid-traffic");
    install_pairs(8'hff, 0, 4);
    part_write(4, REG_TX_THRESHOLD_LO, 32'h00ab_cdef);
    for (int p = 0; p < PORTS; p++)
      workload_port[p] = 1;
    wait_clk(100);
    fork
      axi_write(ADDR_INSTALL_DATA + 16'hc, 32'h1234_5678, 4'hf, 0);
      begin
        @(posedge axi_clk);
        axi_reset();
      end
    join
    read_check(ADDR_ID);
    read_check(ADDR_IRQ_ENABLE);
    for (int i = 0; i < STAGED_WORDS; i++)
      read_check(ADDR_INSTALL_DATA + 16'(4 * i));
    read_check(part_address(4, REG_TX_THRESHOLD_LO));
    wait_clk(100);
    stop_workload();
    check_registers();

    note("AXI reset during an install broadcast");
    sa_tag[5][0] = make_tag(5, 0);
    sa_ipsec[5] = 1;
    stage_header(CMD_INSTALL, 8'hff, 5, 0, sa_tag[5][0], 1);
    for (int i = 2; i < STAGED_WORDS; i++)
      stage(i, $urandom);
    stage(15, 0);
    stage(17, 0);
    axi_write(ADDR_INSTALL_GO, 0);
    axi_reset();
    wait_install_done();
    drain_events();
    for (int p = 0; p < PORTS; p++) begin
      send_ib(p, 5, 64'h10_0000, 1, 0);
      send_ob(p, 5);
    end
    wait_engine_idle();

    note("both resets in mid-traffic");
    for (int p = 0; p < PORTS; p++)
      workload_port[p] = 1;
    wait_clk(100);
    both_resets();
    read_check_after_core_reset(ADDR_STATUS);
    read_check(ADDR_IRQ_ENABLE);
    read_check(ADDR_INSTALL_DATA);
    read_part_registers(7);
    wait_clk(50);
    stop_workload();
    check_registers();

    note("core reset in each cycle of a partition register access");
    start = $realtime;
    axi_read(part_address(0, REG_VERDICT_TIMEOUT), data, response);
    length = int'(($realtime - start) / period_ns) + 2;
    note($sformatf("partition register read takes %0d cycles", length - 2));
    for (int k = 0; k <= length; k++) begin
      for (int is_write = 0; is_write < 2; is_write++) begin
        int p = (2 * k + is_write) % PORTS;
        logic [31:0] old_value = 32'h1000 + k;
        logic [31:0] value = 32'h2000 + k;
        bit written_possible;
        part_write(p, REG_VERDICT_TIMEOUT, old_value);
        fork
          if (is_write) begin
            axi_write(part_address(p, REG_VERDICT_TIMEOUT), value, 4'hf, 0);
            response = write_response;
          end else begin
            axi_read(part_address(p, REG_VERDICT_TIMEOUT), data, response);
          end
          begin
            repeat (k) @(posedge clk);
            core_reset();
          end
        join
        if (is_write)
          judge_reset_access(1, (u_axi.aw_time > u_axi.w_time) ? u_axi.aw_time : u_axi.w_time, u_axi.b_time,
                             response, 0, old_value, written_possible);
        else
          judge_reset_access(0, u_axi.ar_time, u_axi.r_time, response, data, old_value, written_possible);

        // Accept either value where the write may have landed, then follow the bench model
        axi_read(part_address(p, REG_VERDICT_TIMEOUT), data, response);
        if (response !== RESP_OKAY || !(data === TIMEOUT_RESET || (is_write && written_possible && data === value)))
          fail($sformatf("p%0d VERDICT_TIMEOUT 0x%08x after a reset in cycle %0d", p, data, k));
        model[p].reg_write(REG_VERDICT_TIMEOUT, data);
      end
    end

    note("core reset of an idle partition");
    install_pairs(8'hff, 0, 2);
    part_write(5, REG_ERROR_INJECT, 32'h0000_0006 | (32'd5 << 4));
    sa_tag[6][0] = make_tag(6, 0);
    sa_ipsec[6] = 0;
    install_key(8'h20, 6, 0, sa_tag[6][0], 0);
    send_ib(5, 6, 64'h40, 1, 0);
    wait_engine_idle();
    drain_events();
    read_check(ADDR_ALARM);
    part_write(5, REG_TX_THRESHOLD_LO, 32'h1234);
    part_write(5, REG_ERROR_INJECT, 32'h0000_0005 | (32'd3 << 4));
    read_part_registers(5);
    workload_sas = 2;
    for (int p = 0; p < PORTS; p++)
      workload_port[p] = (p != 5);
    wait_clk(200);
    core_reset();
    read_check_after_core_reset(ADDR_STATUS);
    wait_clk(50);
    stop_workload();
    read_check(ADDR_ALARM);
    read_part_registers(5);
    send_ib(5, 0, 64'h50, 0);
    send_ob(5, 0);
    wait_engine_idle();
    install_pairs(8'h20, 0, 1);
    for (int n = 0; n < 4; n++) begin
      send_ob(5, 0);
      send_ib(5, 0, 64'(n + 60), 0);
    end
    wait_engine_idle();
    check_registers();
  endtask

  // Shift mode: the generator's phases seen at each partition's ready outputs
  int phase_of[PORTS] = '{0, 1, 2, 3, 2, 3, 0, 1};
  bit shift_watch = 0;
  bit shift_parked = 0;
  int shift_changes[PORTS];
  realtime shift_first[PORTS];
  realtime shift_latest[PORTS];
  realtime shift_last = 0;

  function automatic real residue(realtime value);
    return value - 10.0 * $floor(value / 10.0);
  endfunction

  function automatic void shift_change(int p);
    realtime now = $realtime;
    real offset;
    if (shift_parked)
      fail($sformatf("p%0d output moved with the shift clocks parked", p));
    if (shift_changes[p] == 0) begin
      shift_first[p] = now;
    end else begin
      offset = residue(now - shift_first[p]);
      if (offset > 0.001 && offset < 9.999)
        fail($sformatf("p%0d output moved %0.3f ns off its 10 ns shift period", p, offset));
    end
    shift_changes[p]++;
    shift_latest[p] = now;
    shift_last = now;
  endfunction

  for (genvar n = 0; n < PORTS; n++) begin : g_shift_watch
    always @(ib_desc_ready[n] or ob_desc_ready[n] or vd_ready[n] or ib_ctx_valid[n] or ob_ctx_valid[n] or
             cm_valid[n])
      if (shift_watch)
        shift_change(n);
  end

  // Scan outputs, with the top's own chains as the last group
  // The RTL ties scan outputs low and a stitched netlist shifts data out of
  // them. A bit that moves must change only in the half period after its
  // phase rises, and a bit that never moves must be low.
  localparam int SCAN_GROUPS = PORTS + 1;

  // The longest chain of either level holds about 600 scan flops, so the
  // first pattern shifts 640 periods to fill every chain
  localparam int SCAN_FLUSH_PERIODS = 640;

  int scan_move_group[$];
  realtime scan_move_time[$];
  logic [15:0] scan_seen_high[SCAN_GROUPS];
  logic [15:0] scan_seen_low[SCAN_GROUPS];
  int shift_edges = 0;
  bit scan_moved[SCAN_GROUPS];
  bit pattern_scan_moved = 0;

  function automatic logic [15:0] scan_value(int group);
    if (group == PORTS)
      return {8'b0, top_scan_out};
    return scan_out[group];
  endfunction

  function automatic int scan_phase(int group);
    if (group == PORTS)
      return 0;
    return phase_of[group];
  endfunction

  function automatic string scan_name(int group);
    if (group == PORTS)
      return "top_scan_out";
    return $sformatf("p%0d_scan_out", group);
  endfunction

  function automatic void scan_change(int group);
    if (shift_parked)
      fail($sformatf("%s moved with the shift clocks parked", scan_name(group)));
    scan_move_group.push_back(group);
    scan_move_time.push_back($realtime);
    scan_moved[group] = 1;
    pattern_scan_moved = 1;
  endfunction

  for (genvar n = 0; n < PORTS; n++) begin : g_scan_watch
    always @(scan_out[n])
      if (shift_watch)
        scan_change(n);
  end

  always @(top_scan_out)
    if (shift_watch)
      scan_change(PORTS);

  // Record the values seen, and reject X or Z once the chains are full
  always @(posedge test_clk)
    if (shift_watch) begin
      if (shift_clk_run)
        shift_edges++;
      for (int group = 0; group < SCAN_GROUPS; group++) begin
        logic [15:0] value;
        value = scan_value(group);
        if (shift_edges >= 4 * SCAN_FLUSH_PERIODS && $isunknown(value))
          fail($sformatf("%s is %b after the chains were flushed", scan_name(group), value));
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
          if (value[bit_index] === 1'b1)
            scan_seen_high[group][bit_index] = 1'b1;
          if (value[bit_index] === 1'b0)
            scan_seen_low[group][bit_index] = 1'b1;
        end
      end
    end

  // Judge each scan output change against its phase, with the first change
  // of p0's outputs as the rising edge of phase 0
  function automatic void check_scan_moves();
    for (int i = 0; i < scan_move_group.size(); i++) begin
      int group;
      real offset;
      group = scan_move_group[i];
      offset = residue(scan_move_time[i] - shift_first[0] - 2.5 * scan_phase(group));
      if (offset > 9.999)
        offset = 0.0;
      if (shift_changes[0] == 0)
        fail($sformatf("%s moved, but p0 gave no phase 0 edge to judge it by", scan_name(group)));
      else if (offset >= 5.0)
        fail($sformatf("%s changed %0.3f ns after its phase %0d edge, in the half where its chain is not clocked",
                       scan_name(group), offset, scan_phase(group)));
    end
    scan_move_group.delete();
    scan_move_time.delete();
  endfunction

  function automatic void check_scan_static();
    for (int group = 0; group < SCAN_GROUPS; group++) begin
      logic [15:0] stuck;
      stuck = scan_seen_high[group] & ~scan_seen_low[group];
      if (stuck != 0)
        fail($sformatf("%s bits %h stayed high through shift mode, so they are neither tied low nor shifting",
                       scan_name(group), stuck));
    end
  endfunction

  task automatic wait_test_clk(int n);
    repeat (n) @(posedge test_clk);
    #0.3;
  endtask

  // Count test_clk edges since shift_clk_run fell
  int parked_edges = 0;

  always @(posedge test_clk)
    parked_edges = shift_clk_run ? 0 : parked_edges + 1;

  // Hold scan_en low outside the shift window
  // The SDC drops the setup checks from the scan inputs and to the scan
  // outputs in func and capture, because no flop selects its scan input while
  // scan_en is 0. Only the shift run raises it, while a pattern shifts.
  bit shift_window = 0;

  always @(scan_en or posedge clk or posedge test_clk)
    if (scan_en !== 1'b0 && !shift_window)
      $error("scan_en is %b outside the shift window, in run %s", scan_en, test_name);

  // The tester changes scan_en only with clk stopped low and the phases parked
  function automatic void check_quiet();
    if (!clk_stopped || clk !== 1'b0 || axi_clk !== 1'b0)
      fail("scan_en changed while clk runs");
    if (shift_clk_run !== 1'b0 || parked_edges < 8)
      fail($sformatf("scan_en changed %0d test_clk cycles after shift_clk_run fell", parked_edges));
  endfunction

  task automatic run_shift();
    int periods;
    realtime shift_stop;

    start_up();
    install_pairs(8'hff, 0, 1);
    for (int p = 0; p < PORTS; p++) begin
      send_ib(p, 0, 64'h77, 0);
      send_ob(p, 0);
    end
    wait_engine_idle();

    note("entering shift mode");
    engine_check = 0;
    test_clk_run = 1;
    clk_run = 0;
    wait (clk_stopped);
    wait_test_clk(8);
    shift_edges = 0;
    for (int group = 0; group < SCAN_GROUPS; group++) begin
      scan_seen_high[group] = '0;
      scan_seen_low[group] = '0;
      scan_moved[group] = 0;
    end
    scan_move_group.delete();
    scan_move_time.delete();

    for (int pattern = 0; pattern < 3; pattern++) begin
      int fewest = 1 << 30;
      int most = 0;
      periods = (pattern == 0) ? SCAN_FLUSH_PERIODS : 40 + 7 * pattern;
      check_quiet();
      shift_window = 1;
      test_mode = 1;
      scan_en = 1;
      for (int p = 0; p < PORTS; p++)
        shift_changes[p] = 0;
      pattern_scan_moved = 0;
      shift_watch = 1;
      shift_parked = 0;

      note($sformatf("shift pattern %0d: %0d periods", pattern, periods));
      wait_test_clk(2);
      shift_clk_run = 1;
      for (int i = 0; i < 4 * periods; i++) begin
        top_scan_in = 8'($urandom);
        for (int p = 0; p < PORTS; p++)
          scan_in[p] = 16'($urandom);
        wait_test_clk(1);
      end
      shift_clk_run = 0;
      shift_stop = $realtime;
      wait_test_clk(8);
      shift_parked = 1;

      // Check the phase of every partition against partition 0
      for (int p = 0; p < PORTS; p++) begin
        real offset = residue(shift_first[p] - shift_first[0]);
        real expected = 2.5 * ((phase_of[p] - phase_of[0] + 4) % 4);
        if (shift_changes[p] == 0)
          fail($sformatf("p%0d outputs never moved in shift", p));
        else if (offset < expected - 0.001 || offset > expected + 0.001)
          fail($sformatf("p%0d shifts %0.3f ns after p0, expected %0.1f ns", p, offset, expected));
        if (shift_changes[p] < fewest)
          fewest = shift_changes[p];
        if (shift_changes[p] > most)
          most = shift_changes[p];
      end
      note($sformatf("outputs moved %0d to %0d times per partition", fewest, most));

      // Compare the edge counts only in a pattern in which no scan output moved. With stitched chains the
      // spine registers that drive each partition's rst_n, inst_* and reg_* shift scan data, so a
      // partition drops in and out of reset and its readies skip edges.
      if (pattern_scan_moved)
        note("scan outputs moved, so the edge counts are not compared");
      else if (most - fewest > 1)
        fail("partitions saw different numbers of shift edges");

      // Check that test_mode held every idle gate open to the end of the pattern. An idle partition whose gate
      // closed stops its readies. Stitched chains shift scan data through the ready registers instead, so the
      // check waits for a pattern in which no scan output moved.
      if (!pattern_scan_moved)
        for (int p = 0; p < PORTS; p++)
          if (shift_changes[p] > 0 && shift_stop - shift_latest[p] > 20.0)
            fail($sformatf("p%0d outputs stopped %0.1f ns before the shift clocks stopped, so its idle gate closed in shift mode",
                           p, shift_stop - shift_latest[p]));
      check_scan_moves();
      wait_test_clk(8);
      check_quiet();
      scan_en = 0;
      shift_window = 0;
      shift_watch = 0;

      // Hold the AXI handshake checks until the reset that ends the test once the top's chains have
      // shifted, because the slave's registers then hold scan data and may show a response nobody asked for.
      if (scan_moved[PORTS])
        u_axi.hold_until_reset();

      // Capture cycles on clk, then stop it low again
      clk_run = 1;
      repeat (4) @(posedge clk);
      clk_run = 0;
      wait (clk_stopped);
      top_scan_in = 0;
      for (int p = 0; p < PORTS; p++)
        scan_in[p] = 0;
    end
    check_scan_static();

    note("back to functional mode");
    check_quiet();
    test_mode = 0;
    test_clk_run = 0;
    clk_run = 1;
    wait_clk(4);

    // Resume the engine, irq and alarm checks with the reset once any chain has shifted, because the
    // registers behind those outputs hold scan data until the reset clears them. The alarm gets the
    // same 12 cycles to clear as after any change of the model.
    if (scan_moved.or()) begin
      note("chains shifted data, engine checks resume with the reset");
      fork
        both_resets();
        begin
          wait (core_reset_on);
          alarm_since = cycle;
          engine_check = 1;
        end
      join
    end else begin
      engine_check = 1;
      both_resets();
    end
    for (int p = 0; p < PORTS; p++)
      read_part_registers(p);
    install_pairs(8'hff, 0, 2);
    for (int p = 0; p < PORTS; p++) begin
      send_ib(p, 1, 64'h99, 0);
      send_ob(p, 1);
    end
    wait_engine_idle();
    check_registers();
  endtask

  // Alarm: one injected code error per word kind, then every association closed
  task automatic run_alarm();
    start_up();
    install_pairs(8'hff, 0, 4);

    note("control word on p3");
    part_write(3, REG_ERROR_INJECT, {21'b0, 7'd5, 1'b0, 1'b1, WORD_CONTROL});
    sa_tag[4][0] = make_tag(4, 0);
    sa_ipsec[4] = 0;
    install_key(8'h08, 4, 0, sa_tag[4][0], 0);
    send_ib(3, 4, 64'h10, 1, 0);
    wait_engine_idle();
    drain_events();
    read_check(ADDR_ALARM);
    read_part_registers(3);
    install_key(8'h08, 4, 0, sa_tag[4][0], 0);
    send_ib(3, 4, 64'h11, 1, 0);
    wait_engine_idle();

    note("receive state on p6");
    part_write(6, REG_ERROR_INJECT, {21'b0, 7'd10, 1'b0, 1'b1, WORD_RX_STATE});
    send_ib(6, 1, 64'h3000, 1, 0);
    wait_engine_idle();
    send_ib(6, 1, 64'h3001, 1, 0);
    wait_engine_idle();
    send_ib(6, 1, 64'h3002, 1, 0);
    send_ob(6, 1);
    wait_engine_idle();

    note("tracker entry on p1");
    part_write(1, REG_ERROR_INJECT, {21'b0, 7'd40, 1'b0, 1'b1, WORD_TRACKER});
    send_ib(1, 0, 64'h4000, 1, 0);
    wait_engine_idle();

    note("transmit PN on p0");
    part_write(0, REG_ERROR_INJECT, {21'b0, 7'd7, 1'b0, 1'b1, WORD_TX_PN});
    send_ob(0, 2);
    wait_engine_idle();
    send_ob(0, 2);
    wait_engine_idle();

    note("other partitions keep working");
    workload_sas = 4;
    for (int p = 0; p < PORTS; p++)
      workload_port[p] = (p == 2 || p == 4 || p == 5 || p == 7);
    wait_clk(300);
    stop_workload();
    drain_events();
    check_registers();
    for (int p = 0; p < PORTS; p++)
      read_part_registers(p);

    note("control word of association 1 corrupted on every partition");
    for (int p = 0; p < PORTS; p++)
      part_write(p, REG_ERROR_INJECT, {21'b0, 7'd20, 1'b0, 1'b1, WORD_CONTROL});
    retire_key(8'hff, 1, 1);
    for (int p = 0; p < PORTS; p++)
      send_ib(p, 1, 64'h5000, 1, 0);
    wait_engine_idle();
    for (int p = 0; p < PORTS; p++) begin
      send_ib(p, 1, 64'h5001, 1, 0);
      send_ob(p, 1);
    end
    wait_engine_idle();
    drain_events();
    check_registers();

    note("core reset clears the alarm");
    core_reset();
    wait_clk(20);
    read_check(ADDR_ALARM);
    for (int p = 0; p < PORTS; p++)
      read_part_registers(p);
    check_registers();

    // Each association takes 16 events (installed and code_error on every
    // partition), which exactly fills the event queue, so drain it every time
    note("every association closed on every partition");
    for (int sa = 0; sa < 64; sa++) begin
      for (int p = 0; p < PORTS; p++)
        part_write(p, REG_ERROR_INJECT, {21'b0, 7'(sa % 57), 1'b0, 1'b1, WORD_CONTROL});
      sa_tag[sa][0] = make_tag(sa, 0);
      sa_ipsec[sa] = (sa % 2 == 1);
      install_key(8'hff, sa, 0, sa_tag[sa][0], sa_ipsec[sa]);
      for (int p = 0; p < PORTS; p++)
        send_ib(p, sa, 64'h6000 + 64'(sa), 1, 0);
      wait_engine_idle();
      for (int p = 0; p < PORTS; p++) begin
        send_ib(p, sa, 64'h6100 + 64'(sa), 1, 0);
        send_ob(p, sa);
      end
      wait_engine_idle();
      drain_events();
    end
    check_registers();
    for (int p = 0; p < PORTS; p++)
      read_part_registers(p);
  endtask
