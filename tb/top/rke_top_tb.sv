// Selfheal-RKE top testbench

`timescale 1ns / 1ps

`ifdef RKE_TB_PROBES

// Design probes
`include "rke_tb_probes.svh"

// Macro accesses by partition
// Set at the falling edge of each macro clock and cleared by the bench at
// the next rising edge, so a stopped clock leaves them clear
package rke_top_tb_probes;
  localparam int PARTS = 8;

  bit sram_access[PARTS][rke_tb_probes::SRAMS];
  bit sram_write[PARTS][rke_tb_probes::SRAMS];
endpackage

// Record each macro access at the clock edge that takes it
module rke_top_tb_sram_probe (
  input logic clk,
  input logic ce_in,
  input logic we_in
);
  int part = -1;
  int role = -1;

  initial begin
    part = rke_tb_probes::index_after($sformatf("%m"), ".u_part");
    role = rke_tb_probes::sram_role($sformatf("%m"));
    if (part < 0 || part >= rke_top_tb_probes::PARTS || role < 0)
      $error("SRAM probe %m has no partition or role");
    rke_tb_probes::srams++;
  end

  always @(negedge clk)
    if (part >= 0 && part < rke_top_tb_probes::PARTS && role >= 0) begin
      rke_top_tb_probes::sram_access[part][role] = (ce_in === 1'b1);
      rke_top_tb_probes::sram_write[part][role] = (ce_in === 1'b1 && we_in === 1'b1);
    end
endmodule

bind fakeram7_64x256 rke_top_tb_sram_probe u_tb_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeram7_128x64 rke_top_tb_sram_probe u_tb_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in));

`endif

`define RKE_TB_PORT(n) \
  .p``n``_scan_in(scan_in[n]), \
  .p``n``_scan_out(scan_out[n]), \
  .p``n``_ib_desc_valid(ib_desc_valid[n]), \
  .p``n``_ib_desc_ready(ib_desc_ready[n]), \
  .p``n``_ib_desc_data(ib_desc_data[n]), \
  .p``n``_ib_ctx_valid(ib_ctx_valid[n]), \
  .p``n``_ib_ctx_data(ib_ctx_data[n]), \
  .p``n``_vd_valid(vd_valid[n]), \
  .p``n``_vd_ready(vd_ready[n]), \
  .p``n``_vd_data(vd_data[n]), \
  .p``n``_cm_valid(cm_valid[n]), \
  .p``n``_cm_data(cm_data[n]), \
  .p``n``_ob_desc_valid(ob_desc_valid[n]), \
  .p``n``_ob_desc_ready(ob_desc_ready[n]), \
  .p``n``_ob_desc_data(ob_desc_data[n]), \
  .p``n``_ob_ctx_valid(ob_ctx_valid[n]), \
  .p``n``_ob_ctx_data(ob_ctx_data[n])

module rke_top_tb;

  import rke_model_pkg::*;
  import rke_top_tb_pkg::*;

  // Clocks
  real period_ns = 1.0;
  real skew_ns = 0.25;
  logic clk = 0;
  logic axi_clk = 0;
  logic test_clk = 0;
  bit clk_run = 1;
  bit clk_stopped = 0;
  bit test_clk_run = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    skew_ns = period_ns / 4.0;
    forever begin
      if (!axi_clk && !clk_run) begin
        clk_stopped = 1;
        wait (clk_run);
        clk_stopped = 0;
      end
      clk = 1;
      axi_clk = !axi_clk;
      #(period_ns / 2.0);
      clk = 0;
      #(period_ns / 2.0);
    end
  end

  // Keep test_clk off outside the shift run to save simulation time
  initial forever begin
    wait (test_clk_run);
    test_clk = 1;
    #1.25;
    test_clk = 0;
    #1.25;
  end

  // Top pins
  logic rst_n = 0;
  logic axi_rst_n = 0;
  logic shift_clk_run = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] top_scan_in = 0;
  logic [7:0] top_scan_out;
  logic [15:0] scan_in[PORTS];
  logic [15:0] scan_out[PORTS];
  logic ib_desc_valid[PORTS];
  logic ib_desc_ready[PORTS];
  logic [127:0] ib_desc_data[PORTS];
  logic ib_ctx_valid[PORTS];
  logic [399:0] ib_ctx_data[PORTS];
  logic vd_valid[PORTS];
  logic vd_ready[PORTS];
  logic [23:0] vd_data[PORTS];
  logic cm_valid[PORTS];
  logic [15:0] cm_data[PORTS];
  logic ob_desc_valid[PORTS];
  logic ob_desc_ready[PORTS];
  logic [127:0] ob_desc_data[PORTS];
  logic ob_ctx_valid[PORTS];
  logic [463:0] ob_ctx_data[PORTS];
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;
  logic alarm;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      scan_in[p] = 0;
      ib_desc_valid[p] = 0;
      ib_desc_data[p] = 0;
      vd_valid[p] = 0;
      vd_data[p] = 0;
      ob_desc_valid[p] = 0;
      ob_desc_data[p] = 0;
    end
  end

  rke_top dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .test_clk(test_clk),
    .shift_clk_run(shift_clk_run),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .top_scan_in(top_scan_in),
    .top_scan_out(top_scan_out),
    `RKE_TB_PORT(0),
    `RKE_TB_PORT(1),
    `RKE_TB_PORT(2),
    `RKE_TB_PORT(3),
    `RKE_TB_PORT(4),
    `RKE_TB_PORT(5),
    `RKE_TB_PORT(6),
    `RKE_TB_PORT(7),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .alarm(alarm)
  );

  rke_axi_master u_axi (
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .awvalid(s_axi_awvalid),
    .awready(s_axi_awready),
    .awaddr(s_axi_awaddr),
    .awprot(s_axi_awprot),
    .wvalid(s_axi_wvalid),
    .wready(s_axi_wready),
    .wdata(s_axi_wdata),
    .wstrb(s_axi_wstrb),
    .bvalid(s_axi_bvalid),
    .bready(s_axi_bready),
    .bresp(s_axi_bresp),
    .arvalid(s_axi_arvalid),
    .arready(s_axi_arready),
    .araddr(s_axi_araddr),
    .arprot(s_axi_arprot),
    .rvalid(s_axi_rvalid),
    .rready(s_axi_rready),
    .rdata(s_axi_rdata),
    .rresp(s_axi_rresp)
  );

  // Bench state
  string test_name = "workload";
  bit trace = 0;
  int errors = 0;
  longint cycle = 0;

  rke_part_model model[PORTS];
  rke_top_model top = new();
  int in_flight_entries[PORTS];
  int round_trip[PORTS];

  ib_request_t ib_queue[PORTS][$];
  logic [127:0] ob_queue[PORTS][$];
  verdict_plan_t vd_plan[PORTS][$];
  ib_expect_t ib_expect[PORTS][$];
  ob_expect_t ob_expect[PORTS][$];
  cm_expect_t cm_expect[PORTS][$];
  bit vd_hold[PORTS];
  ib_request_t held_request[PORTS];

  bit engine_check = 0;
  bit strict[PORTS];
  longint ib_last[PORTS];
  longint ob_last[PORTS];
  longint vd_last[PORTS];
  bit ib_last_ambiguous[PORTS];
  bit ib_after[PORTS];
  bit ob_after[PORTS];
  bit vd_after[PORTS];
  bit counting = 0;
  longint ib_transfers[PORTS];
  longint ob_transfers[PORTS];

  // Both resets are low from time zero
  bit core_reset_on = 1;
  longint core_reset_fall = 0;
  realtime core_fall_time = 0;
  realtime core_rise_time = 0;
  bit axi_reset_on = 1;
  longint axi_reset_fall = 0;

  bit latency_probe[PORTS];
  longint valid_start[PORTS];
  int latency_value[PORTS];

  bit irq_known = 0;
  bit alarm_expected = 0;
  longint alarm_since = 0;

  // Workload stimulus
  bit workload_port[PORTS];
  int workload_sas = 64;
  longint workload_ib_count[PORTS];
  logic [55:0] pn_next[PORTS][64];
  logic [15:0] sa_tag[64][2];
  bit sa_ipsec[64];
  logic [31:0] key_constant[8];

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR: %0t [%s] %s", $time, test_name, text);
  endfunction

  function automatic void note(string text);
    $display("rke_top_tb: %0t [%s] %s", $time, test_name, text);
  endfunction

  // Pass the model's predictions on to the top model
  function automatic void drain_model(int p);
    while (model[p].error_log.size() > 0)
      fail($sformatf("model p%0d: %s", p, model[p].error_log.pop_front()));
    while (model[p].drop_log.size() > 0)
      top.count_drop(p, model[p].drop_log.pop_front());
    while (model[p].event_log.size() > 0) begin
      top.add_event(p, model[p].event_log.pop_front(), cycle);
      irq_known = 0;
    end
  endfunction

  // The engine here returns each verdict 2N cycles after the packet's last
  // context, or when a test lifts vd_hold. Only the install run holds
  // verdicts, for a few hundred cycles with VERDICT_TIMEOUT at 0x4000, so
  // every verdict comes well inside VERDICT_TIMEOUT / 2 and no entry is
  // reclaimed under a held packet. No run installs into one slot more than
  // twice. The engine's deadline and the install rate limit are therefore
  // kept without a check here.

  // Keep the plan in time order, behind the verdict on the pins
  function automatic void plan_verdict(int p, verdict_plan_t plan);
    int i = vd_plan[p].size();
    int first = vd_valid[p] ? 1 : 0;
    while (i > first && vd_plan[p][i - 1].cycle > plan.cycle)
      i--;
    vd_plan[p].insert(i, plan);
  endfunction

  // Accepted inbound descriptor. A full tracker holds it in the issue stage
  // until a verdict frees an entry.
  function automatic void inbound_accept(int p, ib_request_t request);
    logic [399:0] contexts[$];
    model[p].inbound(request.data, cycle, contexts);
    if (model[p].held)
      held_request[p] = request;
    else
      inbound_issue(p, request, contexts);
  endfunction

  // Expected contexts and the engine's verdict
  function automatic void inbound_issue(int p, ib_request_t request, logic [399:0] contexts[$]);
    ib_ctx_t first;
    verdict_plan_t plan;
    longint last;
    bit slot;
    bit pass;

    if (contexts.size() == 0)
      return;
    foreach (contexts[i]) begin
      ib_expect_t item;
      item.cycle = cycle + IB_CTX_LATENCY + 2 * i;
      item.data = contexts[i];
      item.mask = ib_context_mask(contexts[i]);
      ib_expect[p].push_back(item);
    end
    first = contexts[0];
    ib_last_ambiguous[p] = first.ambiguous;
    if (first.drop || request.mode == VERDICT_NONE)
      return;

    last = cycle + IB_CTX_LATENCY + 2 * (contexts.size() - 1);
    pass = (request.mode != VERDICT_FAIL);
    if (request.mode == VERDICT_OTHER_SLOT)
      slot = !first.key_slot;
    else if (first.ambiguous || request.mode == VERDICT_FAIL)
      slot = 1'($urandom);
    else
      slot = first.key_slot;
    plan.cycle = last + ((request.round_trip >= 0) ? request.round_trip : round_trip[p]);
    plan.data = verdict_word({first.tag_phase, first.tag_index}, pass, slot);
    plan_verdict(p, plan);
  endfunction

  // Compare one valid-only output against its expected queue
  function automatic void check_ib_output(int p);
    while (ib_expect[p].size() > 0 && ib_expect[p][0].cycle < cycle) begin
      fail($sformatf("p%0d ib_ctx missing, due in cycle %0d", p, ib_expect[p][0].cycle));
      void'(ib_expect[p].pop_front());
    end
    if (ib_expect[p].size() > 0 && ib_expect[p][0].cycle == cycle) begin
      ib_expect_t item = ib_expect[p].pop_front();
      if (ib_ctx_valid[p] !== 1'b1)
        fail($sformatf("p%0d ib_ctx_valid low, context expected", p));
      else if (((ib_ctx_data[p] ^ item.data) & item.mask) !== '0)
        fail($sformatf("p%0d ib_ctx_data\n  got      %0h\n  expected %0h", p, ib_ctx_data[p], item.data));
    end else if (ib_ctx_valid[p] !== 1'b0) begin
      fail($sformatf("p%0d ib_ctx_valid %b, no context expected", p, ib_ctx_valid[p]));
    end
  endfunction

  function automatic void check_ob_output(int p);
    while (ob_expect[p].size() > 0 && ob_expect[p][0].cycle < cycle) begin
      fail($sformatf("p%0d ob_ctx missing, due in cycle %0d", p, ob_expect[p][0].cycle));
      void'(ob_expect[p].pop_front());
    end
    if (ob_expect[p].size() > 0 && ob_expect[p][0].cycle == cycle) begin
      ob_expect_t item = ob_expect[p].pop_front();
      if (ob_ctx_valid[p] !== 1'b1)
        fail($sformatf("p%0d ob_ctx_valid low, context expected", p));
      else if (((ob_ctx_data[p] ^ item.data) & item.mask) !== '0)
        fail($sformatf("p%0d ob_ctx_data\n  got      %0h\n  expected %0h", p, ob_ctx_data[p], item.data));
    end else if (ob_ctx_valid[p] !== 1'b0) begin
      fail($sformatf("p%0d ob_ctx_valid %b, no context expected", p, ob_ctx_valid[p]));
    end
  endfunction

  function automatic void check_cm_output(int p);
    while (cm_expect[p].size() > 0 && cm_expect[p][0].cycle < cycle) begin
      fail($sformatf("p%0d commit result missing, due in cycle %0d", p, cm_expect[p][0].cycle));
      void'(cm_expect[p].pop_front());
    end
    if (cm_expect[p].size() > 0 && cm_expect[p][0].cycle == cycle) begin
      cm_expect_t item = cm_expect[p].pop_front();
      if (cm_valid[p] !== 1'b1)
        fail($sformatf("p%0d cm_valid low, commit result 0x%04x expected", p, item.data));
      else if (cm_data[p] !== item.data)
        fail($sformatf("p%0d cm_data 0x%04x, expected 0x%04x", p, cm_data[p], item.data));
    end else if (cm_valid[p] !== 1'b0) begin
      fail($sformatf("p%0d cm_valid %b, no commit result expected", p, cm_valid[p]));
    end
  endfunction

  // Engine ports of one partition at a rising edge of clk
  function automatic void monitor_port(int p);
    bit ib_take = (ib_desc_valid[p] && ib_desc_ready[p]);
    bit ob_take = (ob_desc_valid[p] && ob_desc_ready[p]);
    bit vd_take = (vd_valid[p] && vd_ready[p]);
    int free_before;

    // Check ready, which is high only in A cycles
    if (ib_after[p] && ib_desc_ready[p] !== 1'b0)
      fail($sformatf("p%0d ib_desc_ready high in the cycle after a transfer", p));
    if (ob_after[p] && ob_desc_ready[p] !== 1'b0)
      fail($sformatf("p%0d ob_desc_ready high in the cycle after a transfer", p));
    if (vd_after[p] && vd_ready[p] !== 1'b0)
      fail($sformatf("p%0d vd_ready high in the cycle after a transfer", p));
    if ($isunknown({ib_desc_ready[p], ob_desc_ready[p], vd_ready[p]}))
      fail($sformatf("p%0d ready output unknown", p));
    ib_after[p] = ib_take;
    ob_after[p] = ob_take;
    vd_after[p] = vd_take;

    // Take the verdict first, its entry is free for a descriptor in the same cycle
    free_before = model[p].free_entries();
    if (vd_take) begin
      verdict_plan_t plan = vd_plan[p].pop_front();
      cm_expect_t item;
      if (strict[p] && vd_last[p] > 0 && cycle > plan.cycle + 1 && cycle > vd_last[p] + 2)
        fail($sformatf("p%0d verdict presented in cycle %0d taken in cycle %0d", p, plan.cycle, cycle));
      item.cycle = cycle + CM_LATENCY;
      item.data = model[p].verdict(vd_data[p], cycle);
      cm_expect[p].push_back(item);
      vd_last[p] = cycle;
    end
    if (model[p].held) begin
      logic [399:0] contexts[$];
      if (model[p].issue_held(cycle, contexts))
        inbound_issue(p, held_request[p], contexts);
    end

    if (ib_take) begin
      ib_request_t request = ib_queue[p].pop_front();
      if (strict[p] && ib_last[p] > 0 && (cycle - ib_last[p]) % 2 != 0)
        fail($sformatf("p%0d inbound transfers %0d cycles apart", p, cycle - ib_last[p]));
      if (ib_last[p] > 0 && ib_last_ambiguous[p] && cycle < ib_last[p] + 4)
        fail($sformatf("p%0d inbound transfer in the slot after an ambiguous packet", p));
      inbound_accept(p, request);
      ib_last[p] = cycle;
      if (counting)
        ib_transfers[p]++;
    end else if (strict[p] && ib_desc_valid[p] && ib_last[p] > 0 && free_before > 0 &&
                 cycle == ib_last[p] + (ib_last_ambiguous[p] ? 4 : 2)) begin
      fail($sformatf("p%0d inbound stall with %0d entries free", p, free_before));
    end

    if (ob_take) begin
      ob_expect_t item;
      logic [127:0] data = ob_queue[p].pop_front();
      item.cycle = cycle + OB_CTX_LATENCY;
      item.data = model[p].outbound(data, cycle);
      item.mask = ob_context_mask(item.data);
      ob_expect[p].push_back(item);
      ob_last[p] = cycle;
      if (counting)
        ob_transfers[p]++;
    end else if (strict[p] && ob_desc_valid[p] && ob_last[p] > 0 && cycle == ob_last[p] + 2) begin
      fail($sformatf("p%0d outbound stall", p));
    end

    // Time the first context from the first cycle of valid
    if (latency_probe[p]) begin
      if (ib_desc_valid[p] && valid_start[p] < 0)
        valid_start[p] = cycle;
      if (ib_ctx_valid[p] && valid_start[p] >= 0) begin
        latency_value[p] = int'(cycle - valid_start[p]);
        latency_probe[p] = 0;
      end
    end

    check_ib_output(p);
    check_ob_output(p);
    check_cm_output(p);
    drain_model(p);
  endfunction

  // Ports of a partition while the core domain is in reset
  function automatic void monitor_port_in_reset(int p);
    if (ib_desc_valid[p] && ib_desc_ready[p])
      void'(ib_queue[p].pop_front());
    if (ob_desc_valid[p] && ob_desc_ready[p])
      void'(ob_queue[p].pop_front());
    if (cycle >= core_reset_fall + 8) begin
      if (ib_desc_ready[p] !== 1'b0 || ob_desc_ready[p] !== 1'b0 || vd_ready[p] !== 1'b0)
        fail($sformatf("p%0d ready high %b%b%b in core reset", p, ib_desc_ready[p], ob_desc_ready[p],
                       vd_ready[p]));
      if (ib_ctx_valid[p] !== 1'b0 || ob_ctx_valid[p] !== 1'b0 || cm_valid[p] !== 1'b0)
        fail($sformatf("p%0d output valid in core reset", p));
    end
    ib_after[p] = 0;
    ob_after[p] = 0;
    vd_after[p] = 0;
  endfunction

`ifdef RKE_TB_PROBES
  // Design probes

  localparam int PROBE_HISTORY = 8;

  longint probe_cycle[PROBE_HISTORY];
  bit probe_access[PROBE_HISTORY][PORTS][rke_tb_probes::SRAMS];
  bit probe_write[PROBE_HISTORY][PORTS][rke_tb_probes::SRAMS];

  always @(test_mode)
    rke_tb_probes::test_mode = test_mode;

  // Take what the macro probes saw in the cycle that just ended
  function automatic void take_probes();
    int slot = int'(cycle % PROBE_HISTORY);
    probe_cycle[slot] = cycle;
    for (int p = 0; p < PORTS; p++)
      for (int sram = 0; sram < rke_tb_probes::SRAMS; sram++) begin
        probe_access[slot][p][sram] = rke_top_tb_probes::sram_access[p][sram];
        probe_write[slot][p][sram] = rke_top_tb_probes::sram_write[p][sram];
        rke_top_tb_probes::sram_access[p][sram] = 0;
        rke_top_tb_probes::sram_write[p][sram] = 0;
      end
  endfunction

  // Hold an outbound context to the key and salt reads two cycles before it
  function automatic void check_probes(int p);
    int read_slot = int'((cycle + PROBE_HISTORY - 2) % PROBE_HISTORY);
    ob_ctx_t ctx;
    rke_tb_probes::faults_t faults;

    if (test_mode !== 1'b0 || ob_ctx_valid[p] !== 1'b1 || probe_cycle[read_slot] != cycle - 2)
      return;
    ctx = ob_ctx_data[p];
    faults = rke_tb_probes::outbound_faults(ctx, probe_access[read_slot][p], probe_write[read_slot][p]);
    foreach (faults[i])
      fail($sformatf("p%0d %s", p, faults[i]));
  endfunction

`endif
  always @(posedge clk) begin
    bit alarm_model;
    cycle++;
`ifdef RKE_TB_PROBES
    take_probes();
`endif
    if (engine_check) begin
      for (int p = 0; p < PORTS; p++) begin
        if (core_reset_on) begin
          monitor_port_in_reset(p);
        end else begin
          monitor_port(p);
`ifdef RKE_TB_PROBES
          check_probes(p);
`endif
        end
      end

      // Check the AXI ready outputs in either reset
      if ((core_reset_on && cycle >= core_reset_fall + 8) || (axi_reset_on && cycle >= axi_reset_fall + 4))
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
          fail("AXI ready high while a domain is in reset");

      // Check irq and alarm where the model knows them
      if (irq_known && irq !== (top.irq_enable && top.queued() > 0))
        fail($sformatf("irq %b, expected %b", irq, top.irq_enable && top.queued() > 0));
      alarm_model = 0;
      for (int p = 0; p < PORTS; p++)
        alarm_model |= model[p].alarm;
      if (alarm_model != alarm_expected) begin
        alarm_expected = alarm_model;
        alarm_since = cycle;
      end
      if (cycle > alarm_since + 12 && alarm !== alarm_expected)
        fail($sformatf("alarm %b, expected %b", alarm, alarm_expected));
    end
  end

  // Workload stimulus: half the inbound packets carry no tag and are ambiguous
  function automatic ib_request_t workload_ib(int p);
    ib_request_t request;
    int sa = $urandom_range(0, workload_sas - 1);
    bit ambiguous = (workload_ib_count[p] % 2) == 0;
    bit slot = 1'($urandom);
    workload_ib_count[p]++;
    pn_next[p][sa]++;
    request.data = ib_descriptor(sa, 64'(pn_next[p][sa]), !ambiguous, sa_ipsec[sa], sa_tag[sa][slot]);
    request.mode = VERDICT_PASS;
    request.round_trip = -1;
    return request;
  endfunction

  // Drive the engine inputs a quarter period after each rising edge
  always @(posedge clk) begin
    #(skew_ns);
    for (int p = 0; p < PORTS; p++) begin
      if (workload_port[p] && ib_queue[p].size() == 0)
        ib_queue[p].push_back(workload_ib(p));
      if (workload_port[p] && ob_queue[p].size() == 0)
        ob_queue[p].push_back(ob_descriptor($urandom_range(0, workload_sas - 1)));

      ib_desc_valid[p] = (ib_queue[p].size() > 0);
      ib_desc_data[p] = ib_desc_valid[p] ? ib_queue[p][0].data : {$urandom, $urandom, $urandom, $urandom};
      ob_desc_valid[p] = (ob_queue[p].size() > 0);
      ob_desc_data[p] = ob_desc_valid[p] ? ob_queue[p][0] : {$urandom, $urandom, $urandom, $urandom};
      vd_valid[p] = !vd_hold[p] && vd_plan[p].size() > 0 && vd_plan[p][0].cycle <= cycle + 1;
      vd_data[p] = vd_valid[p] ? vd_plan[p][0].data : 24'($urandom);
    end
  end

  // Watchdog
  initial begin
    #400us;
    fail("watchdog: the run did not finish within 400 us");
    finish_run();
  end

  // Wait to the drive point after n rising edges of clk
  task automatic wait_clk(int n);
    repeat (n) @(posedge clk);
    #(skew_ns);
  endtask

  // AXI access with the model. One process per direction performs every
  // access, so that Verilator compiles the access once instead of inlining
  // it at each call.

  typedef struct {
    bit          checked;
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } axi_request_t;

  axi_request_t write_requests[$];
  axi_request_t read_requests[$];
  int writes_issued = 0;
  int writes_done = 0;
  int reads_issued = 0;
  int reads_done = 0;
  logic [1:0] write_response;
  bit write_aborted;
  logic [31:0] read_data;
  logic [1:0] read_response;
  bit read_aborted;

  task automatic axi_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf, bit checked = 1);
    int id;
    write_requests.push_back('{checked, address, data, strobe});
    id = ++writes_issued;
    wait (writes_done >= id);
  endtask

  task automatic axi_read(logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int id;
    read_requests.push_back('{0, address, 0, 0});
    id = ++reads_issued;
    wait (reads_done >= id);
    data = read_data;
    response = read_response;
  endtask

  task automatic read_check(logic [15:0] address);
    int id;
    read_requests.push_back('{1, address, 0, 0});
    id = ++reads_issued;
    wait (reads_done >= id);
  endtask

  task automatic read_event();
    read_check(ADDR_EVENT);
  endtask

  // Expected read data and mask, with STATUS install busy left out
  function automatic logic [31:0] expected_read(logic [15:0] address, output logic [31:0] mask,
                                                output logic [1:0] response);
    int index;
    logic [7:0] register;
    logic [31:0] value;
    reg_kind_e kind = decode(address, index, register);

    mask = '1;
    response = RESP_OKAY;
    case (kind)
      REG_KIND_ID: return ID_VALUE;
      REG_KIND_STATUS: begin
        mask = 32'hffff_fffe;
        return {28'b0, 1'b0, top.lost, top.queued() > 0, 1'b0};
      end
      REG_KIND_IRQ_ENABLE: return {31'b0, top.irq_enable};
      REG_KIND_ALARM: begin
        value = 0;
        for (int p = 0; p < PORTS; p++)
          value[p] = model[p].alarm;
        return value;
      end
      REG_KIND_EVENT_COUNT: return 32'(top.queued());
      REG_KIND_INSTALL_DATA: return top.staged[index];
      REG_KIND_PART: return model[index].reg_read(register, mask);
      REG_KIND_DROPS: return top.drops[index][register];
      default: begin
        response = RESP_SLVERR;
        return 0;
      end
    endcase
  endfunction

  // Perform writes and apply them to the model
  initial forever begin
    axi_request_t request;
    int index;
    logic [7:0] register;
    reg_kind_e kind;
    logic [1:0] expected;

    wait (writes_issued > writes_done);
    request = write_requests.pop_front();
    kind = decode(request.address, index, register);
    expected = (kind == REG_KIND_UNMAPPED || request.strobe != 4'hf) ? RESP_SLVERR : RESP_OKAY;
    if (kind == REG_KIND_IRQ_ENABLE || kind == REG_KIND_INSTALL_GO)
      irq_known = 0;
    u_axi.write(request.address, request.data, request.strobe, write_response, write_aborted);
    if (trace)
      note($sformatf("write 0x%04x 0x%08x strobe %b: %b", request.address, request.data, request.strobe,
                     write_response));

    if (!request.checked) begin
      // Raw access, judged by the caller
    end else if (write_aborted) begin
      fail($sformatf("write of 0x%04x ended by an AXI reset", request.address));
    end else if (write_response !== expected) begin
      fail($sformatf("write of 0x%04x strobe %b: response %b, expected %b", request.address, request.strobe,
                     write_response, expected));
    end else if (write_response == RESP_OKAY) begin
      case (kind)
        REG_KIND_IRQ_ENABLE: top.irq_enable = request.data[0];
        REG_KIND_INSTALL_DATA: top.staged[index] = request.data;
        REG_KIND_INSTALL_GO: launch_command();
        REG_KIND_PART: model[index].reg_write(register, request.data);
        default: ;
      endcase
    end
    writes_done++;
  end

  // Perform reads and compare them with the model
  initial forever begin
    axi_request_t request;
    int index;
    logic [7:0] register;
    logic [31:0] mask;
    logic [31:0] expected;
    logic [1:0] expected_response;
    bit is_event;
    string problem;

    wait (reads_issued > reads_done);
    request = read_requests.pop_front();
    is_event = (decode(request.address, index, register) == REG_KIND_EVENT);
    expected = expected_read(request.address, mask, expected_response);
    if (is_event)
      irq_known = 0;
    u_axi.read(request.address, read_data, read_response, read_aborted);
    if (trace)
      note($sformatf("read 0x%04x: 0x%08x %b", request.address, read_data, read_response));

    if (!request.checked) begin
      if (read_aborted)
        fail($sformatf("read of 0x%04x ended by an AXI reset", request.address));
    end else if (read_aborted) begin
      fail($sformatf("read of 0x%04x ended by an AXI reset", request.address));
    end else if (is_event) begin
      if (read_response !== RESP_OKAY)
        fail($sformatf("EVENT read response %b", read_response));
      problem = top.take_event(read_data);
      if (problem != "")
        fail(problem);
    end else if (read_response !== expected_response) begin
      fail($sformatf("read of 0x%04x: response %b, expected %b", request.address, read_response,
                     expected_response));
    end else if (((read_data ^ expected) & mask) !== 0) begin
      fail($sformatf("read of 0x%04x: 0x%08x, expected 0x%08x under mask 0x%08x", request.address, read_data,
                     expected, mask));
    end
    reads_done++;
  end

  // Wait until the install busy flag in STATUS is clear
  task automatic wait_install_done();
    logic [31:0] data;
    logic [1:0] response;
    wait_clk(8);
    for (int i = 0; ; i++) begin
      axi_read(ADDR_STATUS, data, response);
      if (response == RESP_OKAY && !data[0])
        break;
      if (i == 200) begin
        fail("STATUS install busy did not clear");
        break;
      end
    end
  endtask

  // Wait until EVENT_COUNT holds every predicted event
  task automatic wait_events();
    logic [31:0] data;
    logic [1:0] response;
    for (int i = 0; ; i++) begin
      axi_read(ADDR_EVENT_COUNT, data, response);
      if (response == RESP_OKAY && data == top.queued())
        break;
      if (i == 100) begin
        fail($sformatf("EVENT_COUNT %0d, expected %0d", data, top.queued()));
        break;
      end
    end
    top.settle();
  endtask

  task automatic settle_irq();
    wait_clk(8);
    irq_known = 1;
  endtask

  task automatic drain_events();
    int count;
    wait_events();
    read_check(ADDR_STATUS);
    count = top.queued();
    repeat (count)
      read_event();
    read_event();
    read_check(ADDR_EVENT_COUNT);
    settle_irq();
  endtask

  // Install commands

  function automatic void launch_command();
    logic [63:0] beats[$];
    top.beats(beats);
    for (int p = 0; p < PORTS; p++)
      if (top.mask()[p]) begin
        model[p].install_command(beats);
        drain_model(p);
      end
  endfunction

  task automatic stage(int index, logic [31:0] value);
    if (top.staged[index] !== value)
      axi_write(ADDR_INSTALL_DATA + 16'(4 * index), value);
  endtask

  task automatic stage_header(logic [2:0] command, logic [7:0] mask, int sa, bit slot, logic [15:0] tag, bit ipsec);
    inst_header_t header;
    header = '0;
    header.command = command;
    header.mask = mask;
    header.sa = sa[5:0];
    header.key_slot = slot;
    header.tag = tag;
    header.ipsec = ipsec;
    stage(0, header[31:0]);
    stage(1, header[63:32]);
  endtask

  task automatic go(bit wait_done = 1);
    axi_write(ADDR_INSTALL_GO, $urandom);
    if (wait_done)
      wait_install_done();
  endtask

  task automatic install_key(logic [7:0] mask, int sa, bit slot, logic [15:0] tag, bit ipsec,
                             logic [55:0] lowest = 1, logic [55:0] first_pn = 1, bit wait_done = 1);
    logic [31:0] words[2:STAGED_WORDS - 1];
    stage_header(CMD_INSTALL, mask, sa, slot, tag, ipsec);
    words[2] = {8'h4b, 8'(sa), 7'(mask), slot, 8'($urandom)};
    for (int k = 1; k < 8; k++)
      words[2 + k] = key_constant[k];
    words[10] = {8'h5a, 8'(sa), 7'(mask), slot, 8'($urandom)};
    words[11] = key_constant[0];
    words[12] = {key_constant[1][31:16], 8'(sa), 7'(mask), slot};
    words[13] = {8'h55, 8'(sa), 15'($urandom), slot};
    words[14] = lowest[31:0];
    words[15] = {8'b0, lowest[55:32]};
    words[16] = first_pn[31:0];
    words[17] = {8'b0, first_pn[55:32]};
    for (int i = 2; i < STAGED_WORDS; i++)
      stage(i, words[i]);
    go(wait_done);
  endtask

  task automatic retire_key(logic [7:0] mask, int sa, bit slot);
    stage_header(CMD_RETIRE, mask, sa, slot, 0, 0);
    go();
  endtask

  task automatic switch_key(logic [7:0] mask, int sa);
    stage_header(CMD_SWITCH, mask, sa, 0, 0, 0);
    go();
  endtask

  // Tag of each key: MACsec AN, or SPI bits 15:0 on odd associations
  function automatic logic [15:0] make_tag(int sa, bit slot);
    if (sa % 2 == 1)
      return 16'h8000 | 16'(sa * 4 + slot);
    return 16'((sa + slot) % 4);
  endfunction

  // Install both slots of a range of associations, slot 0 first so it is old
  task automatic install_pairs(logic [7:0] mask, int first, int count, int drain_every = 1);
    for (int sa = first; sa < first + count; sa++) begin
      for (int slot = 0; slot < 2; slot++) begin
        sa_tag[sa][slot] = make_tag(sa, slot);
        sa_ipsec[sa] = (sa % 2 == 1);
        install_key(mask, sa, slot, sa_tag[sa][slot], sa_ipsec[sa], 1, 56'(sa) << 20);
      end
      if ((sa - first + 1) % drain_every == 0)
        drain_events();
    end
    drain_events();
  endtask

  // Engine stimulus

  task automatic send_ib(int p, int sa, logic [63:0] pn, bit tag_present, bit slot = 0,
                         verdict_mode_e mode = VERDICT_PASS, int rt = -1);
    ib_request_t request;
    request.data = ib_descriptor(sa, pn, tag_present, sa_ipsec[sa], sa_tag[sa][slot]);
    request.mode = mode;
    request.round_trip = rt;
    ib_queue[p].push_back(request);
  endtask

  task automatic send_ob(int p, int sa);
    ob_queue[p].push_back(ob_descriptor(sa));
  endtask

  function automatic bit port_idle(int p);
    return ib_queue[p].size() == 0 && ob_queue[p].size() == 0 && (vd_plan[p].size() == 0 || vd_hold[p]) &&
           ib_expect[p].size() == 0 && ob_expect[p].size() == 0 && cm_expect[p].size() == 0;
  endfunction

  task automatic wait_engine_idle(int limit = 20000);
    int waited = 0;
    bit idle;
    forever begin
      idle = 1;
      for (int p = 0; p < PORTS; p++)
        idle &= port_idle(p);
      if (idle)
        break;
      if (waited++ == limit) begin
        fail("engine traffic did not drain");
        break;
      end
      wait_clk(1);
    end
    wait_clk(4);
  endtask

  task automatic stop_workload();
    for (int p = 0; p < PORTS; p++)
      workload_port[p] = 0;
    wait_engine_idle();
  endtask

  // Resets

  function automatic void flush_engine();
    for (int p = 0; p < PORTS; p++) begin
      vd_plan[p].delete();
      ib_expect[p].delete();
      ob_expect[p].delete();
      cm_expect[p].delete();
      model[p].reset();
      drain_model(p);
      ib_last[p] = 0;
      ob_last[p] = 0;
      vd_last[p] = 0;
      ib_last_ambiguous[p] = 0;
    end
    top.core_reset();
  endfunction

  // With hold_valids set, every port keeps a verdict on a free entry through the reset, so that vd_valid stays
  // high with the descriptor valids of a running workload
  task automatic core_reset(int length = 8, bit hold_valids = 0);
    @(posedge clk);
    #(skew_ns);
    rst_n = 0;
    core_reset_on = 1;
    core_reset_fall = cycle;
    core_fall_time = $realtime;
    irq_known = 0;
    flush_engine();
    if (hold_valids)
      for (int p = 0; p < PORTS; p++)
        plan_verdict(p, '{cycle: cycle, data: verdict_word(6'h3f, 1, 0)});
    repeat (length) @(posedge clk);
    #(skew_ns);
    rst_n = 1;
    core_reset_on = 0;
    core_rise_time = $realtime;
  endtask

  task automatic axi_reset(int length = 4);
    @(posedge axi_clk);
    #(skew_ns);
    axi_rst_n = 0;
    axi_reset_on = 1;
    axi_reset_fall = cycle;
    irq_known = 0;
    top.axi_reset();
    repeat (length) @(posedge axi_clk);
    #(skew_ns);
    axi_rst_n = 1;
    axi_reset_on = 0;
  endtask

  // Both resets from one edge, each at its minimum length
  task automatic both_resets();
    @(posedge axi_clk);
    #(skew_ns);
    rst_n = 0;
    axi_rst_n = 0;
    core_reset_on = 1;
    axi_reset_on = 1;
    core_reset_fall = cycle;
    axi_reset_fall = cycle;
    core_fall_time = $realtime;
    irq_known = 0;
    flush_engine();
    top.axi_reset();
    repeat (4) @(posedge axi_clk);
    #(skew_ns);
    rst_n = 1;
    axi_rst_n = 1;
    core_reset_on = 0;
    axi_reset_on = 0;
    core_rise_time = $realtime;
  endtask

  // Reset, read CONFIG and build one model per partition
  task automatic start_up();
    logic [31:0] data;
    logic [1:0] response;

    for (int k = 0; k < 8; k++)
      key_constant[k] = $urandom;
    for (int p = 0; p < PORTS; p++) begin
      model[p] = new(16);
      for (int sa = 0; sa < 64; sa++)
        pn_next[p][sa] = 56'(1000 + sa * 4096);
    end
    engine_check = 1;
    wait_clk(3);
    both_resets();

    for (int p = 0; p < PORTS; p++) begin
      axi_read(part_address(p, REG_CONFIG), data, response);
      if (response !== RESP_OKAY || data[5:0] < 12 || data[5:0] > 24 || data[11:6] != data[5:0] + 2 ||
          data[31:12] != 0) begin
        fail($sformatf("p%0d CONFIG 0x%08x response %b", p, data, response));
        data[5:0] = 16;
      end
      in_flight_entries[p] = data[5:0];
      round_trip[p] = 2 * data[5:0];
      model[p] = new(in_flight_entries[p]);
    end
    note($sformatf("IN_FLIGHT_ENTRIES %0d, engine round trip %0d cycles", in_flight_entries[0], round_trip[0]));
    read_check(ADDR_ID);
    read_check(ADDR_STATUS);
  endtask

  // Check the top registers, the drop counters and every partition's STATUS
  task automatic check_registers();
    wait_events();
    read_check(ADDR_STATUS);
    read_check(ADDR_ALARM);
    read_check(ADDR_EVENT_COUNT);
    read_check(ADDR_IRQ_ENABLE);
    for (int p = 0; p < PORTS; p++) begin
      read_check(part_address(p, REG_STATUS));
      read_check(part_address(p, REG_ALARM_CAUSE));
      for (int k = 0; k < 8; k++)
        read_check(drops_address(p, k));
    end
  endtask

  task automatic finish_run();
    for (int p = 0; p < PORTS; p++)
      if (ib_expect[p].size() + ob_expect[p].size() + cm_expect[p].size() > 0)
        fail($sformatf("p%0d outputs still expected at the end", p));
`ifdef RKE_TB_PROBES
    note($sformatf("probes on %0d clock gates and %0d macros: %0d outbound contexts and %0d no_key drops against their reads",
                   rke_tb_probes::gates, rke_tb_probes::srams, rke_tb_probes::ob_reads, rke_tb_probes::ob_drops));
    if (rke_tb_probes::srams == 0)
      fail("RKE_TB_PROBES is defined, but no SRAM probe is bound");
`endif
    errors += u_axi.errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("rke_top_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  `include "rke_top_tests.svh"

  // One process per run keeps each generated function small
  bit known_test = 0;

  function automatic bit selected(string name);
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    return test_name == name;
  endfunction

  `define RKE_TB_RUN(name, body) \
    initial begin \
      if (selected(name)) begin \
        note("start"); \
        known_test = 1; \
        body; \
        finish_run(); \
      end \
    end

  `RKE_TB_RUN("workload", run_workload())
  `RKE_TB_RUN("latency", run_latency())
  `RKE_TB_RUN("axi", run_axi())
  `RKE_TB_RUN("install", run_install())
  `RKE_TB_RUN("reset", run_reset())
  `RKE_TB_RUN("shift", run_shift())
  `RKE_TB_RUN("alarm", run_alarm())

  initial begin
    #1;
    if (!known_test) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

endmodule
