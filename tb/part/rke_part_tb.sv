// Selfheal-RKE partition testbench

`timescale 1ns/1ps

`ifdef RKE_TB_PROBES

// Design probes
`include "rke_tb_probes.svh"

// Macro accesses and gate openings
// Set at the falling edge of each clock and cleared by the bench at the next
// rising edge, so a stopped clock leaves them clear
package rke_part_tb_probes;
  localparam int GATE_OTHER = 0;
  localparam int GATE_ROW = 1;
  localparam int GATE_ENTRY = 2;
  localparam int GATE_BEAT = 3;

  bit sram_access[rke_tb_probes::SRAMS];
  bit sram_write[rke_tb_probes::SRAMS];
  bit row_open[64];
  bit entry_open[32];
  bit beat_open[16];
endpackage

// Record each macro access at the clock edge that takes it
module rke_part_tb_sram_probe (
  input logic clk,
  input logic ce_in,
  input logic we_in
);
  int role = -1;

  initial begin
    role = rke_tb_probes::sram_role($sformatf("%m"));
    if (role < 0)
      $error("SRAM probe %m has no role");
    rke_tb_probes::srams++;
  end

  always @(negedge clk)
    if (role >= 0) begin
      rke_part_tb_probes::sram_access[role] = (ce_in === 1'b1);
      rke_part_tb_probes::sram_write[role] = (ce_in === 1'b1 && we_in === 1'b1);
    end
endmodule

// Record when each row, entry and beat clock gate opens
// The enable is taken at the falling edge, while the gate's latch is
// transparent, so it is the value that decides the next rising edge.
module rke_part_tb_gate_open (
  input logic clk,
  input logic enable
);
  int kind = rke_part_tb_probes::GATE_OTHER;
  int index = 0;

  initial begin
    string path = $sformatf("%m");
    if (rke_tb_probes::index_after(path, ".g_row[") >= 0) begin
      kind = rke_part_tb_probes::GATE_ROW;
      index = rke_tb_probes::index_after(path, ".g_row[");
    end else if (rke_tb_probes::index_after(path, ".g_entry[") >= 0) begin
      kind = rke_part_tb_probes::GATE_ENTRY;
      index = rke_tb_probes::index_after(path, ".g_entry[");
    end else if (rke_tb_probes::index_after(path, ".g_beat[") >= 0) begin
      kind = rke_part_tb_probes::GATE_BEAT;
      index = rke_tb_probes::index_after(path, ".g_beat[");
    end
  end

  always @(negedge clk)
    case (kind)
      rke_part_tb_probes::GATE_ROW: rke_part_tb_probes::row_open[index] = (enable !== 1'b0);
      rke_part_tb_probes::GATE_ENTRY: rke_part_tb_probes::entry_open[index] = (enable !== 1'b0);
      rke_part_tb_probes::GATE_BEAT: rke_part_tb_probes::beat_open[index] = (enable !== 1'b0);
      default: ;
    endcase
endmodule

bind fakeram7_64x256 rke_part_tb_sram_probe u_tb_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeram7_128x64 rke_part_tb_sram_probe u_tb_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind rke_clk_gate rke_part_tb_gate_open u_tb_gate_open (.clk(clk), .enable(enable));

`endif

module rke_part_tb;
  import rke_model_pkg::*;

  localparam int DROP_DEADLINE = 40;
  localparam int EVENT_DEADLINE = 64;
  localparam int EVENT_EARLY = 8;
  localparam int ALARM_DEADLINE = 12;
  // Judge outputs from the third cycle of rst_n low, because the reset
  // passes the pin register and the fan-out register first.
  localparam int RESET_REACH = 3;
  // Judge the readies from the cycle after rst_n falls at the pin, the first
  // cycle in which the units are in reset
  localparam int READY_REACH = 1;
  localparam int INSTALL_TAIL = 26;
  localparam int MAX_ERRORS = 30;

  localparam int MODE_OFF = 0;
  localparam int MODE_DIRECTED = 1;
  localparam int MODE_SATURATE = 2;
  localparam int MODE_PACED = 3;
  localparam int MODE_RANDOM = 4;

  localparam int KIND_UNAMBIGUOUS = 0;
  localparam int KIND_AMBIGUOUS = 1;
  localparam int KIND_REPLAY = 2;
  localparam int KIND_LATE = 3;
  localparam int KIND_JUMP = 4;
  localparam int KIND_PN_RANGE = 5;
  localparam int KIND_NO_KEY = 6;
  localparam int KIND_WRONG_KIND = 7;
  localparam int KIND_MIXED = 8;
  localparam int KIND_RANDOM = 9;

  // Clocks

  real period_ns = 1.0;
  logic clk = 1'b0;
  logic shift_clk = 1'b0;
  bit clk_run = 1;
  bit shift_run = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = clk_run ? !clk : 1'b0;
    end
  end

  initial forever begin
    #5.0;
    shift_clk = shift_run ? !shift_clk : 1'b0;
  end

  // Design

  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic ib_desc_valid = 1'b0;
  logic ib_desc_ready;
  logic [127:0] ib_desc_data = '0;
  logic ib_ctx_valid;
  logic [399:0] ib_ctx_data;
  logic vd_valid = 1'b0;
  logic vd_ready;
  logic [23:0] vd_data = '0;
  logic cm_valid;
  logic [15:0] cm_data;
  logic ob_desc_valid = 1'b0;
  logic ob_desc_ready;
  logic [127:0] ob_desc_data = '0;
  logic ob_ctx_valid;
  logic [463:0] ob_ctx_data;
  logic inst_valid = 1'b0;
  logic inst_last = 1'b0;
  logic [63:0] inst_data = '0;
  logic inst_busy;
  logic reg_valid = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_rvalid;
  logic [31:0] reg_rdata;
  logic evt_valid;
  logic [15:0] evt_data;
  logic [7:0] drop_pulse;
  logic alarm;

  rke_part dut (
    .clk          (clk),
    .shift_clk    (shift_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .ib_desc_valid(ib_desc_valid),
    .ib_desc_ready(ib_desc_ready),
    .ib_desc_data (ib_desc_data),
    .ib_ctx_valid (ib_ctx_valid),
    .ib_ctx_data  (ib_ctx_data),
    .vd_valid     (vd_valid),
    .vd_ready     (vd_ready),
    .vd_data      (vd_data),
    .cm_valid     (cm_valid),
    .cm_data      (cm_data),
    .ob_desc_valid(ob_desc_valid),
    .ob_desc_ready(ob_desc_ready),
    .ob_desc_data (ob_desc_data),
    .ob_ctx_valid (ob_ctx_valid),
    .ob_ctx_data  (ob_ctx_data),
    .inst_valid   (inst_valid),
    .inst_last    (inst_last),
    .inst_data    (inst_data),
    .inst_busy    (inst_busy),
    .reg_valid    (reg_valid),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rvalid   (reg_rvalid),
    .reg_rdata    (reg_rdata),
    .evt_valid    (evt_valid),
    .evt_data     (evt_data),
    .drop_pulse   (drop_pulse),
    .alarm        (alarm)
  );

  // Random numbers

  bit [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return (limit <= 1) ? 0 : int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // Fill data buses while their valid is low from a stream of its own, so
  // that the traffic of every run stays the same
  bit [63:0] filler_state = 64'h2545_f491_4f6c_dd1d;

  function automatic bit [63:0] filler64();
    filler_state ^= filler_state << 13;
    filler_state ^= filler_state >> 7;
    filler_state ^= filler_state << 17;
    return filler_state;
  endfunction

  function automatic logic [255:0] random256();
    return {random32(), random32(), random32(), random32(), random32(), random32(), random32(), random32()};
  endfunction

  // Reporting

  int errors = 0;
  string test_name = "random";
  longint now = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR: cycle %0d: %s", now, message);
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL (%0d errors, run stopped)", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.0f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // Bench state

  typedef struct {
    bit  pass;
    bit  wrong_slot;
    bit  intended;
    bit  withhold;
    int  round_trip;
    int  sa;
  } packet_meta_t;

  typedef struct {
    longint       cycle;
    logic [399:0] data;
    logic [399:0] mask;
    packet_meta_t meta;
    bit           last;
    bit           optional;
    longint       presented;
  } ib_expect_t;

  typedef struct {
    longint       cycle;
    logic [463:0] data;
    logic [463:0] mask;
    bit           optional;
  } ob_expect_t;

  typedef struct {
    longint      cycle;
    logic [15:0] data;
    bit          optional;
  } cm_expect_t;

  typedef struct {
    longint      cycle;
    longint      request;
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;
    int          id;
    bit          optional;
  } reg_expect_t;

  typedef struct {
    longint     cycle;
    logic [2:0] reason;
  } drop_expect_t;

  typedef struct {
    longint      cycle;
    logic [15:0] data;
  } event_expect_t;

  typedef struct {
    logic [127:0] data;
    packet_meta_t meta;
    longint       at;
  } ib_item_t;

  typedef struct {
    logic [127:0] data;
    int           sa;
    longint       at;
  } ob_item_t;

  typedef struct {
    longint      due;
    logic [23:0] data;
    int          sa;
    longint      allocated;
  } verdict_item_t;

  typedef struct {
    int          count;
    logic [63:0] beats[9];
    int          lock_sa;
    int          id;
  } command_t;

  typedef struct {
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;
    int          id;
    longint      at;
  } reg_request_t;

  rke_part_model model;
  bit config_known = 0;
  int in_flight = 16;

  ib_expect_t ib_expect[$];
  ob_expect_t ob_expect[$];
  cm_expect_t cm_expect[$];
  reg_expect_t reg_expect[$];
  drop_expect_t drop_expect[$];
  event_expect_t event_expect[$];
  event_expect_t event_early[$];

  // Traffic sources
  int ib_mode = MODE_OFF;
  int ob_mode = MODE_OFF;
  int ib_kind_mix = KIND_UNAMBIGUOUS;
  int ib_percent = 50;
  int ob_percent = 50;
  real ib_pace = 3.356;
  real ob_pace = 3.356;
  real ib_next_offer = 0.0;
  real ob_next_offer = 0.0;
  bit ib_alternate = 0;
  int sa_first = 0;
  int sa_count = 8;
  int auth_fail_percent = 0;
  int wrong_slot_percent = 0;
  logic [55:0] send_pn[ASSOCIATIONS][2];
  logic [15:0] sent_tag[ASSOCIATIONS][2];
  bit sent_live[ASSOCIATIONS][2];
  bit sa_locked[ASSOCIATIONS];
  longint sa_unlock_at[ASSOCIATIONS];
  // Keep the valids high through a core reset
  bit offer_in_reset = 0;

  ib_item_t ib_queue[$];
  ib_item_t ib_current;
  bit ib_presenting = 0;
  longint ib_present_start = 0;
  ob_item_t ob_queue[$];
  ob_item_t ob_current;
  bit ob_presenting = 0;

  // Engine
  verdict_item_t engine_queue[$];
  verdict_item_t withheld[$];
  verdict_item_t engine_current;
  bit engine_presenting = 0;
  bit engine_hold = 0;
  int engine_round_trip = 32;
  int engine_rt_min = 0;
  int engine_rt_max = 0;
  longint vd_present_start = 0;
  int vd_wait_max = 0;
  longint vd_last_cycle = -1;
  bit vd_last_in_install = 0;

  // Installer
  command_t command_queue[$];
  command_t inst_current;
  int inst_index = 0;
  bit inst_sending = 0;
  int commands_issued = 0;
  bit command_finished[int];
  int inst_state = 0;
  logic [63:0] inst_seen[$];
  longint inst_first_cycle = 0;
  longint inst_last_cycle = 0;
  bit inst_last_seen = 0;
  longint inst_allowed_from = 0;
  longint slot_installs[ASSOCIATIONS * 2][$];

  // Command slots at the pins. With command_at_write set, the model takes a
  // command at its control-word write, X + 2 of the command's own slot,
  // instead of when inst_busy falls.
  bit command_at_write = 0;
  longint vd_ready_seen = -1;
  int command_slots = 0;
  longint command_slot = -1;
  bit command_applied = 0;

  // Register driver
  reg_request_t reg_queue[$];
  longint reg_next_allowed = 0;
  int reg_driving_id = -1;
  int reg_issued = 0;
  logic [31:0] reg_result[int];

  // Monitor state
  int reset_left = 16;
  bit reset_active = 0;
  longint reset_start = -1;
  longint reset_end = -1;
  bit ib_fire_seen = 0;
  bit ob_fire_seen = 0;
  bit vd_fire_seen = 0;
  longint ib_accepted = 0;
  longint ob_accepted = 0;
  longint vd_accepted = 0;
  int latency_last = -1;
  int latency_max = 0;
  longint last_transfer = -1;
  bit gap_seen = 1;
  bit ready_prev[3];
  bit awake_prev = 0;
  longint ib_block_cycle = -1;
  ib_item_t ib_held_item;
  longint ib_held_presented;
  longint ib_held_since;
  longint alarm_due = -1;
  logic [399:0] last_ib_context;
  bit alarm_ring[16];
  bit busy_ring[16];
  int in_use_ring[16];
  int code_error_events[ASSOCIATIONS];
  bit checking = 0;
  bit settling = 0;
  bit verbose = 0;
  logic [31:0] in_flight_status;

  // Checks of the cycle that just ended

  task automatic mark_for_reset(longint limit);
    ib_expect_t kept_ib[$];
    ob_expect_t kept_ob[$];
    cm_expect_t kept_cm[$];
    reg_expect_t kept_reg[$];
    foreach (ib_expect[i])
      if (ib_expect[i].cycle < limit) begin
        kept_ib.push_back(ib_expect[i]);
        kept_ib[$].optional = 1;
      end
    foreach (ob_expect[i])
      if (ob_expect[i].cycle < limit) begin
        kept_ob.push_back(ob_expect[i]);
        kept_ob[$].optional = 1;
      end
    foreach (cm_expect[i])
      if (cm_expect[i].cycle < limit) begin
        kept_cm.push_back(cm_expect[i]);
        kept_cm[$].optional = 1;
      end
    foreach (reg_expect[i]) begin
      if (reg_expect[i].cycle < limit) begin
        kept_reg.push_back(reg_expect[i]);
        kept_reg[$].optional = 1;
      end else begin
        reg_result[reg_expect[i].id] = 'x;
      end
    end
    ib_expect = kept_ib;
    ob_expect = kept_ob;
    cm_expect = kept_cm;
    reg_expect = kept_reg;
  endtask

  task automatic clear_for_reset();
    model.reset();
    ib_expect.delete();
    ob_expect.delete();
    cm_expect.delete();
    foreach (reg_expect[i])
      reg_result[reg_expect[i].id] = 'x;
    reg_expect.delete();
    drop_expect.delete();
    event_expect.delete();
    event_early.delete();
    foreach (engine_queue[i])
      withheld.push_back(engine_queue[i]);
    engine_queue.delete();
    if (inst_state != 0 || inst_sending)
      command_finished[inst_current.id] = 1;
    inst_state = 0;
    inst_seen.delete();
    inst_allowed_from = 0;
    foreach (sa_locked[sa]) begin
      sa_locked[sa] = 0;
      sa_unlock_at[sa] = -1;
    end
    alarm_due = -1;
    ib_block_cycle = -1;
  endtask

  task automatic check_quiet_in_reset(longint t);
    if (ib_desc_ready || ob_desc_ready || vd_ready)
      fail($sformatf("ready high in reset in cycle r + %0d, rst_n low at the pin from cycle r (ib %0b ob %0b vd %0b)",
                     t - reset_start, ib_desc_ready, ob_desc_ready, vd_ready));
    if (t < reset_start + RESET_REACH)
      return;
    if (ib_ctx_valid || ob_ctx_valid || cm_valid || reg_rvalid || evt_valid || drop_pulse != 0)
      fail("output valid in reset");
    if (inst_busy)
      fail("inst_busy high in reset");
    if (alarm)
      fail("alarm high in reset");
  endtask

  function automatic bit try_reclaim(longint t);
    int chosen = -1;
    for (int i = 0; i < model.entries; i++)
      if (model.reclaim_possible(i, t))
        if (chosen < 0 || model.tracker[i].allocated < model.tracker[chosen].allocated)
          chosen = i;
    if (chosen < 0)
      return 0;
    model.reclaim(chosen, 0);
    note($sformatf("entry %0d reclaimed after the verdict timeout", chosen));
    return 1;
  endfunction

  task automatic schedule_verdict(ib_expect_t item, longint t);
    ib_ctx_t ctx;
    verdict_t vd;
    verdict_item_t entry;
    int round_trip;
    int position;
    ctx = item.data;
    vd = '0;
    vd.tag_index = ctx.tag_index;
    vd.tag_phase = ctx.tag_phase;
    vd.pass = item.meta.pass;
    if (ctx.ambiguous)
      vd.key_slot = item.meta.intended;
    else
      vd.key_slot = item.meta.wrong_slot ? !ctx.key_slot : ctx.key_slot;
    round_trip = item.meta.round_trip >= 0 ? item.meta.round_trip : engine_round_trip;
    entry = '{due: t + round_trip, data: vd, sa: item.meta.sa, allocated: model.tracker[ctx.tag_index].allocated};
    if (item.meta.withhold) begin
      withheld.push_back(entry);
      return;
    end
    position = engine_queue.size();
    while (position > 0 && engine_queue[position - 1].due > entry.due)
      position--;
    engine_queue.insert(position, entry);
  endtask

  task automatic check_outputs(longint t);
    ib_ctx_t ctx;
    logic [31:0] expected;
    logic [31:0] mask;
    int index;
    bit found;

    // Inbound context
    if (ib_expect.size() > 0 && ib_expect[0].cycle == t) begin
      ib_expect_t item = ib_expect.pop_front();
      ctx = item.data;
      if (ib_ctx_valid) begin
        if (((ib_ctx_data ^ item.data) & item.mask) != 0)
          fail($sformatf("inbound context for SA %0d: got fields %h key %h, expected fields %h key %h",
                         item.meta.sa, ib_ctx_data[399:384], ib_ctx_data[31:0], item.data[399:384], item.data[31:0]));
        if (!ctx.second) begin
          latency_last = int'(t - item.presented);
          if (latency_last > latency_max)
            latency_max = latency_last;
        end
        last_ib_context = item.data;
        if (item.last && !ctx.drop)
          schedule_verdict(item, t);
      end else if (!item.optional) begin
        fail($sformatf("inbound context missing (SA %0d, drop %0b, reason %0d)", item.meta.sa, ctx.drop, ctx.reason));
      end
    end else if (ib_ctx_valid) begin
      fail("inbound context with no accepted descriptor behind it");
    end

    // Outbound context
    if (ob_expect.size() > 0 && ob_expect[0].cycle == t) begin
      ob_expect_t item = ob_expect.pop_front();
      if (verbose)
        $display("  %0d: outbound context sa %0d slot %0d pn %0h drop %0b", t, item.data[453:448], item.data[454],
                 item.data[447:384], item.data[455]);
      if (ob_ctx_valid) begin
        if (((ob_ctx_data ^ item.data) & item.mask) != 0)
          fail($sformatf("outbound context: got sa %0d slot %0d drop %0b reason %0d pn %h, expected sa %0d slot %0d drop %0b reason %0d pn %h",
                         ob_ctx_data[453:448], ob_ctx_data[454], ob_ctx_data[455], ob_ctx_data[458:456], ob_ctx_data[447:384],
                         item.data[453:448], item.data[454], item.data[455], item.data[458:456], item.data[447:384]));
      end else if (!item.optional) begin
        fail("outbound context missing");
      end
    end else if (ob_ctx_valid) begin
      fail("outbound context with no accepted descriptor behind it");
    end

    // Commit result
    if (cm_expect.size() > 0 && cm_expect[0].cycle == t) begin
      cm_expect_t item = cm_expect.pop_front();
      if (cm_valid) begin
        if (cm_data != item.data)
          fail($sformatf("commit result: got tag %0d accept %0b reason %s sa %0d, expected tag %0d accept %0b reason %s sa %0d",
                         cm_data[5:0], cm_data[6], commit_name(cm_data[9:7]), cm_data[15:10],
                         item.data[5:0], item.data[6], commit_name(item.data[9:7]), item.data[15:10]));
      end else if (!item.optional) begin
        fail("commit result missing five cycles after its verdict");
      end
    end else if (cm_valid) begin
      fail("commit result with no verdict behind it");
    end

    // Register response
    if (reg_expect.size() > 0 && reg_expect[0].cycle == t) begin
      reg_expect_t item = reg_expect.pop_front();
      if (!reg_rvalid) begin
        if (!item.optional)
          fail($sformatf("register response missing for address %h", item.address));
        reg_result[item.id] = 'x;
      end else if (item.write) begin
        if (reg_rdata != 0)
          fail($sformatf("register write response carries data %h", reg_rdata));
        if (!item.optional)
          model.reg_write(item.address, item.data);
        reg_result[item.id] = reg_rdata;
      end else begin
        check_read(item, t);
        reg_result[item.id] = reg_rdata;
      end
    end else if (reg_rvalid) begin
      fail("register response with no request behind it");
    end

    // Events, in any order within their window
    if (evt_valid) begin
      if (evt_data[8:6] == EVT_CODE_ERROR)
        code_error_events[evt_data[5:0]]++;
      found = 0;
      foreach (event_expect[i])
        if (!found && event_expect[i].data == evt_data) begin
          event_expect.delete(i);
          found = 1;
        end
      if (!found)
        event_early.push_back('{cycle: t, data: evt_data});
    end
    while (event_expect.size() > 0 && event_expect[0].cycle + EVENT_DEADLINE < t) begin
      fail($sformatf("event type %0d for SA %0d missing", event_expect[0].data[8:6], event_expect[0].data[5:0]));
      void'(event_expect.pop_front());
    end
    while (event_early.size() > 0 && event_early[0].cycle + EVENT_EARLY < t) begin
      fail($sformatf("unexpected event type %0d for SA %0d", event_early[0].data[8:6], event_early[0].data[5:0]));
      void'(event_early.pop_front());
    end

    // Drop pulses
    for (int reason = 0; reason < 8; reason++) begin
      if (drop_pulse[reason]) begin
        index = -1;
        foreach (drop_expect[i])
          if (index < 0 && drop_expect[i].reason == reason)
            index = i;
        if (index >= 0)
          drop_expect.delete(index);
        else if (!(reason == DROP_STALE && try_reclaim(t)))
          fail($sformatf("unexpected drop pulse %s", drop_name(3'(reason))));
      end
    end
    while (drop_expect.size() > 0 && drop_expect[0].cycle + DROP_DEADLINE < t) begin
      fail($sformatf("drop pulse %s missing", drop_name(drop_expect[0].reason)));
      void'(drop_expect.pop_front());
    end
    for (int i = 0; i < model.entries; i++)
      if (model.reclaim_certain(i, t)) begin
        fail($sformatf("entry %0d not reclaimed two timeouts after allocation", i));
        model.reclaim(i, 0);
      end

    // Alarm
    if (!reset_active) begin
      if (alarm && !model.alarm)
        fail("alarm high with no check-code mismatch");
      if (!alarm && model.alarm && alarm_due >= 0 && t >= alarm_due)
        fail("alarm low after a check-code mismatch");
    end

  endtask

  task automatic check_read(reg_expect_t item, longint t);
    logic [31:0] expected;
    logic [31:0] mask;
    int low;
    int high;
    bit alarm_ok;
    bit busy_ok;
    int entries_read;

    expected = model.reg_read(item.address, mask);
    if (item.optional)
      return;

    if (item.address == REG_STATUS) begin
      low = 1000;
      high = -1;
      alarm_ok = 0;
      busy_ok = 0;
      for (longint c = item.request - 3; c <= t; c++) begin
        int slot = int'(c % 16);
        if (in_use_ring[slot] < low)
          low = in_use_ring[slot];
        if (in_use_ring[slot] > high)
          high = in_use_ring[slot];
        if (alarm_ring[slot] == reg_rdata[0])
          alarm_ok = 1;
        if (busy_ring[slot] == reg_rdata[1])
          busy_ok = 1;
      end
      entries_read = reg_rdata[7:2];
      if (entries_read < low || entries_read > high)
        fail($sformatf("STATUS shows %0d entries in use, the model %0d to %0d", entries_read, low, high));
      if (!alarm_ok)
        fail("STATUS alarm bit differs from the alarm output");
      if (!busy_ok)
        fail("STATUS install busy bit differs from inst_busy");
      if (reg_rdata[31:8] != 0)
        fail($sformatf("STATUS reserved bits %h", reg_rdata[31:8]));
      return;
    end

    if (item.address == REG_CONFIG && !config_known)
      return;

    if (((reg_rdata ^ expected) & mask) != 0)
      fail($sformatf("register %h reads %h, expected %h", item.address, reg_rdata, expected));
  endtask

  task automatic watch_install(longint t);
    if (inst_valid) begin
      if (inst_state == 0) begin
        inst_state = 1;
        inst_first_cycle = t;
        inst_seen.delete();
        inst_last_seen = 0;
        command_slots = 0;
        command_slot = -1;
        command_applied = 0;
        check_install_rate(inst_data, t);
        model.install_header(inst_data);
      end else if (inst_last_seen) begin
        fail("install beat after the last beat of the command");
      end
      inst_seen.push_back(inst_data);
      if (inst_last) begin
        inst_last_seen = 1;
        inst_last_cycle = t;
      end
    end

    // Track only while a reset is on its way, because the beats stop at once
    if (reset_active) begin
      if (inst_state == 1 && inst_busy)
        inst_state = 2;
      return;
    end

    case (inst_state)
      0: if (inst_busy)
        fail("inst_busy high with no command");
      1: begin
        if (inst_busy)
          inst_state = 2;
        else if (t >= inst_first_cycle + 2) begin
          fail("inst_busy not high two cycles after the first beat");
          inst_state = 2;
        end
      end
      default: begin
        if (!inst_busy || (inst_last_seen && t > inst_last_cycle + INSTALL_TAIL)) begin
          if (inst_busy)
            fail($sformatf("inst_busy still high %0d cycles after the last beat", t - inst_last_cycle));
          else if (!inst_last_seen)
            fail("inst_busy fell before the last beat");
          if (inst_last_seen && !command_applied)
            model.install_command(inst_seen);
          inst_state = 0;
          inst_allowed_from = t + 4;
          command_finished[inst_current.id] = 1;
          if (inst_current.lock_sa >= 0)
            sa_unlock_at[inst_current.lock_sa] = t + 4;
        end
      end
    endcase
  endtask

  // Find the command's own slot at the pins, the A cycle X - 2 with vd_ready
  // low, which is the second such slot of an install because its header
  // runs a retire first. A cycle is an A cycle when vd_ready was high an
  // even number of cycles before, and the gate stays open while a command
  // runs. Apply the command to the model in X + 2, before the transfers of
  // that cycle: a verdict from X + 2 on reads the new control word, and a
  // descriptor from X + 2 on is decided from it.
  task automatic find_command_write(longint t);
    inst_header_t header;
    longint since = t - vd_ready_seen;
    if (vd_ready)
      vd_ready_seen = t;
    if (!command_at_write || inst_state == 0 || command_applied)
      return;
    header = inst_seen[0];
    if (!vd_ready && vd_ready_seen >= 0 && since <= 4 && since % 2 == 0 && t > inst_first_cycle) begin
      command_slots++;
      if (command_slots == ((header.command == CMD_INSTALL) ? 2 : 1))
        command_slot = t;
    end
    if (command_slot >= 0 && t == command_slot + 4 && inst_last_seen) begin
      model.install_command(inst_seen);
      command_applied = 1;
    end
  endtask

  // Hold the bench to the software rule on installs into one slot. After
  // 16 installs within the longest life of a tracker entry the 4-bit
  // generation repeats, and a packet issued before them would pass the
  // generation check.
  task automatic check_install_rate(inst_header_t header, longint t);
    int row;
    longint window;
    if (header.command != CMD_INSTALL)
      return;
    row = 2 * int'(header.sa) + int'(header.key_slot);
    window = 2 * longint'(model.verdict_timeout);
    while (slot_installs[row].size() > 0 && slot_installs[row][0] + window <= t)
      void'(slot_installs[row].pop_front());
    slot_installs[row].push_back(t);
    if (slot_installs[row].size() > 15)
      fail($sformatf("bench sent %0d installs into SA %0d slot %0d within 2 x VERDICT_TIMEOUT", slot_installs[row].size(),
                     header.sa, header.key_slot));
  endtask

  // Hold the bench engine to its deadline. A packet's verdict comes within
  // VERDICT_TIMEOUT / 2 cycles of its first context, or only once its entry
  // no longer holds it. A later verdict could name an entry that has been
  // reclaimed and taken twice since, which the reuse bit cannot tell apart.
  task automatic check_engine_deadline(longint t);
    verdict_t vd;
    int index;
    bit holds_tag;
    longint age;
    if (engine_current.sa < 0)
      return;
    vd = engine_current.data;
    index = vd.tag_index;
    age = t - engine_current.allocated - IB_CTX_LATENCY;
    holds_tag = index < model.entries && model.tracker[index].in_use && model.tracker[index].phase == vd.tag_phase;
    if (holds_tag && model.tracker[index].allocated != engine_current.allocated)
      fail($sformatf("bench engine returned a verdict on tag %0d %0d cycles after its context, and a packet of cycle %0d holds that tag",
                     vd[5:0], age, model.tracker[index].allocated));
    else if (holds_tag && age > longint'(model.verdict_timeout) / 2)
      fail($sformatf("bench engine returned a verdict %0d cycles after its context, past VERDICT_TIMEOUT / 2", age));
  endtask

  // A forged verdict that lands on a packet's live tag commits that packet.
  // Drop the packet's own verdict, as an engine does once it has seen the
  // commit result for the tag.
  task automatic forget_stolen_verdict();
    verdict_t vd;
    int index;
    longint owner;
    if (engine_current.sa >= 0)
      return;
    vd = engine_current.data;
    index = vd.tag_index;
    if (index >= model.entries || !model.tracker[index].in_use || model.tracker[index].phase != vd.tag_phase)
      return;
    owner = model.tracker[index].allocated;
    for (int i = engine_queue.size() - 1; i >= 0; i--)
      if (engine_queue[i].sa >= 0 && engine_queue[i].allocated == owner)
        engine_queue.delete(i);
    for (int i = withheld.size() - 1; i >= 0; i--)
      if (withheld[i].sa >= 0 && withheld[i].allocated == owner)
        withheld.delete(i);
  endtask

  task automatic expect_inbound(longint t, logic [399:0] contexts[$], ib_item_t source, longint presented);
    ib_ctx_t ctx;
    ib_expect_t item;
    foreach (contexts[n]) begin
      ctx = contexts[n];
      item.cycle = t + IB_CTX_LATENCY + 2 * n;
      item.data = contexts[n];
      item.mask = '1;
      if (ctx.drop) begin
        item.mask[389:384] = '0;
        item.mask[390] = 1'b0;
      end
      item.meta = source.meta;
      item.last = (n == contexts.size() - 1);
      item.optional = 0;
      item.presented = presented;
      ib_expect.push_back(item);
      if (ctx.ambiguous && n == 0)
        ib_block_cycle = t + 2;
    end
  endtask

  task automatic take_inbound(longint t);
    logic [399:0] contexts[$];
    ib_accepted++;
    model.inbound(ib_desc_data, t, contexts);
    if (model.held) begin
      ib_held_item = ib_current;
      ib_held_presented = ib_present_start;
      ib_held_since = t;
      return;
    end
    expect_inbound(t, contexts, ib_current, ib_present_start);
  endtask

  // Release a held descriptor once a verdict frees an entry
  task automatic release_held(longint t);
    logic [399:0] contexts[$];
    if (!model.held)
      return;
    if (ib_desc_ready && t > ib_held_since + 1)
      fail("ib_desc_ready high while the issue stage holds a descriptor");
    if (model.issue_held(t, contexts))
      expect_inbound(t, contexts, ib_held_item, ib_held_presented);
  endtask

  task automatic take_outbound(longint t);
    ob_ctx_t ctx;
    ob_expect_t item;
    ctx = model.outbound(ob_desc_data, t);
    item.cycle = t + OB_CTX_LATENCY;
    item.data = ctx;
    item.mask = '1;
    if (ctx.drop && ctx.reason == DROP_CODE)
      item.mask[454] = 1'b0;
    item.optional = 0;
    ob_expect.push_back(item);
    ob_accepted++;
  endtask

  task automatic drain_model(longint t);
    bit matched;
    while (model.drop_log.size() > 0)
      drop_expect.push_back('{cycle: t, reason: model.drop_log.pop_front()});
    while (model.event_log.size() > 0) begin
      logic [15:0] data = model.event_log.pop_front();
      matched = 0;
      foreach (event_early[i])
        if (!matched && event_early[i].data == data) begin
          event_early.delete(i);
          matched = 1;
        end
      if (!matched)
        event_expect.push_back('{cycle: t, data: data});
    end
    while (model.error_log.size() > 0)
      fail(model.error_log.pop_front());
    if (model.alarm && alarm_due < 0)
      alarm_due = t + ALARM_DEADLINE;
  endtask

  task automatic check_ready(longint t, bit ib_fire, bit ob_fire, bit vd_fire);
    bit awake;
    awake = ib_desc_valid || ob_desc_valid || vd_valid || inst_valid || reg_valid || reset_active ||
            model.entries_in_use() > 0 || ib_expect.size() > 0 || ob_expect.size() > 0 ||
            cm_expect.size() > 0 || reg_expect.size() > 0 || inst_state != 0 || model.held;
    if (!reset_active) begin
      if (ib_desc_ready && t == ib_block_cycle)
        fail("ib_desc_ready high in the slot after an ambiguous packet");
      if (awake && awake_prev) begin
        if (ib_desc_ready && ready_prev[0])
          fail("ib_desc_ready high in two cycles in a row");
        if (ob_desc_ready && ready_prev[1])
          fail("ob_desc_ready high in two cycles in a row");
        if (vd_ready && ready_prev[2])
          fail("vd_ready high in two cycles in a row");
      end
      if (ib_fire || ob_fire || vd_fire) begin
        if (!gap_seen && last_transfer >= 0 && ((t - last_transfer) % 2) != 0)
          fail("transfers in both cycles of the slot");
        last_transfer = t;
        gap_seen = 0;
      end
      if (!awake)
        gap_seen = 1;
    end
    ready_prev[0] = ib_desc_ready;
    ready_prev[1] = ob_desc_ready;
    ready_prev[2] = vd_ready;
    awake_prev = awake;
  endtask

  task automatic monitor(longint t);
    bit ib_fire;
    bit ob_fire;
    bit vd_fire;

    if (!checking) begin
      if (rst_n)
        return;
      reset_active = 1;
      reset_start = t;
      checking = 1;
      settling = 1;
      mark_for_reset(t);
    end

    ib_fire = ib_desc_valid && ib_desc_ready;
    ob_fire = ob_desc_valid && ob_desc_ready;
    vd_fire = vd_valid && vd_ready;
    alarm_ring[t % 16] = alarm;
    busy_ring[t % 16] = inst_busy;
    in_use_ring[t % 16] = model.entries_in_use();

    // Enter and leave reset
    if (!rst_n && !reset_active) begin
      reset_active = 1;
      reset_start = t;
      mark_for_reset(t + RESET_REACH);
    end
    if (rst_n && reset_active) begin
      reset_active = 0;
      reset_end = t;
      gap_seen = 1;
      note($sformatf("core reset of %0d cycles ends, first cycle out of reset is %0d", t - reset_start, t));
    end
    if (reset_active && t == reset_start + RESET_REACH)
      clear_for_reset();
    if (reset_active && t >= reset_start + (settling ? RESET_REACH : READY_REACH)) begin
      check_quiet_in_reset(t);
      if (ib_fire || ob_fire || vd_fire)
        fail("transfer accepted in reset");
    end

    // Judge nothing until the reset that resumed checking has acted
    if (settling) begin
      if (t < reset_start + RESET_REACH)
        return;
      settling = 0;
    end

    check_outputs(t);
`ifdef RKE_TB_PROBES
    check_probes(t);
`endif
    watch_install(t);
    find_command_write(t);

    // Verdicts free entries before descriptors of the same cycle choose
    if (verbose && (ib_fire || ob_fire || vd_fire || reg_valid || inst_valid || inst_busy != busy_ring[(t + 15) % 16]))
      $display("  %0d: ib %0b %h ob %0b %0d vd %0b %h in use %0d inst %0b busy %0b", t, ib_fire, ib_desc_data[105:0],
               ob_fire, ob_desc_data[5:0], vd_fire, vd_data[7:0], model.entries_in_use(), inst_valid, inst_busy);
    if (verbose && evt_valid)
      $display("  %0d: event type %0d sa %0d", t, evt_data[8:6], evt_data[5:0]);
    if (vd_fire) begin
      int wait_cycles = int'(t - vd_present_start);
      if (wait_cycles > vd_wait_max)
        vd_wait_max = wait_cycles;
      check_engine_deadline(t);
      forget_stolen_verdict();
      vd_last_cycle = t;
      vd_last_in_install = inst_busy;
      cm_expect.push_back('{cycle: t + CM_LATENCY, data: model.verdict(vd_data, t), optional: 0});
      vd_accepted++;
    end
    release_held(t);
    if (ib_fire)
      take_inbound(t);
    if (ob_fire)
      take_outbound(t);
    if (reg_valid)
      reg_expect.push_back('{cycle: t + REG_LATENCY, request: t, write: reg_write, address: reg_addr,
                             data: reg_wdata, id: reg_driving_id, optional: 0});

    drain_model(t);
    check_ready(t, ib_fire, ob_fire, vd_fire);
    ib_fire_seen = ib_fire;
    ob_fire_seen = ob_fire;
    vd_fire_seen = vd_fire;
  endtask

  // Stimulus

  function automatic ib_desc_t with_tag(ib_desc_t desc, bit ipsec, logic [15:0] tag);
    desc.ipsec = ipsec;
    desc.spi = random32();
    desc.an = 2'(random_below(4));
    if (ipsec)
      desc.spi[15:0] = tag;
    else
      desc.an = tag[1:0];
    return desc;
  endfunction

  function automatic logic [15:0] unused_tag(int sa);
    logic [15:0] tag;
    bit ipsec = model.control[sa].ipsec;
    for (int attempt = 0; attempt < 16; attempt++) begin
      tag = ipsec ? 16'(random32()) : 16'(random_below(4));
      if (!(model.control[sa].live[0] && model.control[sa].tag[0] == tag) &&
          !(model.control[sa].live[1] && model.control[sa].tag[1] == tag))
        return tag;
    end
    return ipsec ? 16'hdead : 16'h0;
  endfunction

  function automatic int pick_sa();
    int sa;
    for (int attempt = 0; attempt < 8; attempt++) begin
      sa = sa_first + random_below(sa_count);
      if (!sa_locked[sa])
        return sa;
    end
    return -1;
  endfunction

  function automatic packet_meta_t default_meta(int sa, bit slot);
    packet_meta_t meta;
    meta.pass = 1;
    meta.wrong_slot = 0;
    meta.intended = slot;
    meta.withhold = 0;
    meta.round_trip = -1;
    meta.sa = sa;
    return meta;
  endfunction

  // Descriptor under one slot's tag, or with no tag when slot is -1
  function automatic ib_item_t inbound_item(int sa, int slot, logic [63:0] pn);
    ib_item_t item;
    ib_desc_t desc;
    desc = '0;
    desc.sa = sa[5:0];
    desc.pn = pn;
    if (slot < 0) begin
      desc.tag_present = 0;
      desc = with_tag(desc, model.control[sa].ipsec, 16'(random32()));
    end else begin
      desc.tag_present = 1;
      desc = with_tag(desc, model.control[sa].ipsec, model.control[sa].tag[slot]);
    end
    item.data = desc;
    item.meta = default_meta(sa, slot < 0 ? 0 : slot[0]);
    item.at = 0;
    return item;
  endfunction

  function automatic logic [55:0] next_pn(int sa, bit slot);
    logic [55:0] pn = send_pn[sa][slot];
    send_pn[sa][slot] = pn + 1;
    return pn;
  endfunction

  function automatic int random_kind();
    int roll = random_below(100);
    if (roll < 45) return KIND_UNAMBIGUOUS;
    if (roll < 70) return KIND_AMBIGUOUS;
    if (roll < 78) return KIND_REPLAY;
    if (roll < 83) return KIND_LATE;
    if (roll < 90) return KIND_JUMP;
    if (roll < 93) return KIND_PN_RANGE;
    if (roll < 97) return KIND_NO_KEY;
    return KIND_WRONG_KIND;
  endfunction

  function automatic bit make_inbound(int kind, output ib_item_t item);
    int sa;
    bit slot;
    bit both;
    ib_desc_t desc;
    logic [55:0] lowest;

    sa = pick_sa();
    if (sa < 0)
      return 0;
    if (kind == KIND_RANDOM)
      kind = random_kind();
    if (kind == KIND_MIXED) begin
      kind = ib_alternate ? KIND_AMBIGUOUS : KIND_UNAMBIGUOUS;
      ib_alternate = !ib_alternate;
    end

    both = model.control[sa].live[0] && model.control[sa].live[1];
    if (both)
      slot = random_below(2);
    else
      slot = model.control[sa].live[1];

    if (kind == KIND_AMBIGUOUS && both)
      item = inbound_item(sa, -1, 0);
    else
      item = inbound_item(sa, slot, 0);
    item.meta.intended = slot;
    desc = item.data;

    case (kind)
      KIND_REPLAY: desc.pn = (send_pn[sa][slot] > 4) ? send_pn[sa][slot] - 1 - random_below(3) : send_pn[sa][slot];
      KIND_LATE: begin
        lowest = model.rx[sa][slot].lowest;
        desc.pn = (lowest > 8) ? lowest - 1 - random_below(8) : send_pn[sa][slot];
      end
      KIND_JUMP: begin
        send_pn[sa][slot] += 64 + random_below(100);
        desc.pn = send_pn[sa][slot];
        next_pn(sa, slot);
      end
      default: begin
        desc.pn = send_pn[sa][slot];
        next_pn(sa, slot);
      end
    endcase
    if (kind == KIND_PN_RANGE)
      desc.pn[63:56] = 8'(1 + random_below(255));
    if (kind == KIND_NO_KEY) begin
      desc.tag_present = 1;
      desc = with_tag(desc, model.control[sa].ipsec, unused_tag(sa));
    end
    if (kind == KIND_WRONG_KIND) begin
      desc.tag_present = 1;
      desc = with_tag(desc, !model.control[sa].ipsec, model.control[sa].tag[slot]);
    end
    item.data = desc;

    if (chance(auth_fail_percent))
      item.meta.pass = 0;
    if (chance(wrong_slot_percent))
      item.meta.wrong_slot = 1;
    if (engine_rt_max > 0)
      item.meta.round_trip = engine_rt_min + random_below(engine_rt_max - engine_rt_min + 1);
    return 1;
  endfunction

  function automatic bit make_outbound(output ob_item_t item);
    ob_desc_t desc;
    int sa = pick_sa();
    if (sa < 0)
      return 0;
    desc = '0;
    desc.sa = sa[5:0];
    item.data = desc;
    item.sa = sa;
    item.at = 0;
    return 1;
  endfunction

  function automatic bit lock_free(int sa);
    if (sa < 0)
      return 1;
    if (ib_presenting && ib_current.meta.sa == sa)
      return 0;
    if (ob_presenting && ob_current.sa == sa)
      return 0;
    if (engine_presenting && engine_current.sa == sa)
      return 0;
    if (model.held && ib_held_item.meta.sa == sa)
      return 0;
    return 1;
  endfunction

  task automatic drive(longint c);
    bit in_reset;
    bit offered;

    in_reset = (reset_left > 0);
    rst_n <= !in_reset;
    if (in_reset)
      reset_left--;

    foreach (sa_locked[sa])
      if (sa_locked[sa] && sa_unlock_at[sa] >= 0 && c >= sa_unlock_at[sa]) begin
        sa_locked[sa] = 0;
        sa_unlock_at[sa] = -1;
      end

    // Inbound descriptors
    if (ib_fire_seen || (in_reset && !offer_in_reset))
      ib_presenting = 0;
    if ((!in_reset || offer_in_reset) && !ib_presenting) begin
      ib_item_t item;
      offered = 0;
      case (ib_mode)
        MODE_DIRECTED: if (ib_queue.size() > 0 && ib_queue[0].at <= c) begin
          item = ib_queue.pop_front();
          offered = 1;
        end
        MODE_SATURATE: offered = make_inbound(ib_kind_mix, item);
        MODE_PACED: if (real'(c) >= ib_next_offer) begin
          offered = make_inbound(ib_kind_mix, item);
          if (offered)
            ib_next_offer += ib_pace;
        end
        MODE_RANDOM: if (chance(ib_percent))
          offered = make_inbound(ib_kind_mix, item);
        default: ;
      endcase
      if (offered) begin
        ib_current = item;
        ib_presenting = 1;
        ib_present_start = c;
      end
    end
    ib_desc_valid <= ib_presenting;
    ib_desc_data <= ib_presenting ? ib_current.data : {filler64(), filler64()};

    // Outbound descriptors
    if (ob_fire_seen || (in_reset && !offer_in_reset))
      ob_presenting = 0;
    if ((!in_reset || offer_in_reset) && !ob_presenting) begin
      ob_item_t item;
      offered = 0;
      case (ob_mode)
        MODE_DIRECTED: if (ob_queue.size() > 0 && ob_queue[0].at <= c) begin
          item = ob_queue.pop_front();
          offered = 1;
        end
        MODE_SATURATE: offered = make_outbound(item);
        MODE_PACED: if (real'(c) >= ob_next_offer) begin
          offered = make_outbound(item);
          if (offered)
            ob_next_offer += ob_pace;
        end
        MODE_RANDOM: if (chance(ob_percent))
          offered = make_outbound(item);
        default: ;
      endcase
      if (offered) begin
        ob_current = item;
        ob_presenting = 1;
      end
    end
    ob_desc_valid <= ob_presenting;
    ob_desc_data <= ob_presenting ? ob_current.data : {filler64(), filler64()};

    // Engine verdicts
    if (vd_fire_seen)
      engine_presenting = 0;
    if (in_reset && engine_presenting && !offer_in_reset) begin
      withheld.push_back(engine_current);
      engine_presenting = 0;
    end
    if ((!in_reset || offer_in_reset) && !engine_presenting && !engine_hold) begin
      for (int i = 0; i < engine_queue.size(); i++) begin
        if (engine_queue[i].due > c)
          break;
        if (engine_queue[i].sa >= 0 && sa_locked[engine_queue[i].sa])
          continue;
        engine_current = engine_queue[i];
        engine_queue.delete(i);
        engine_presenting = 1;
        vd_present_start = c;
        break;
      end
    end
    vd_valid <= engine_presenting;
    vd_data <= engine_presenting ? engine_current.data : 24'(filler64());

    // Install beats
    if (in_reset) begin
      inst_sending = 0;
    end else if (!inst_sending && command_queue.size() > 0 && inst_state == 0 && c >= inst_allowed_from &&
                 lock_free(command_queue[0].lock_sa)) begin
      inst_current = command_queue.pop_front();
      inst_index = 0;
      inst_sending = 1;
      if (inst_current.lock_sa >= 0) begin
        sa_locked[inst_current.lock_sa] = 1;
        sa_unlock_at[inst_current.lock_sa] = -1;
      end
    end
    if (inst_sending) begin
      inst_valid <= 1'b1;
      inst_data <= inst_current.beats[inst_index];
      inst_last <= (inst_index == inst_current.count - 1);
      inst_index++;
      if (inst_index == inst_current.count)
        inst_sending = 0;
    end else begin
      bit [63:0] filler = filler64();
      inst_valid <= 1'b0;
      inst_last <= filler[0];
      inst_data <= filler64();
    end

    // Register requests
    begin
      bit [63:0] filler = filler64();
      reg_valid <= 1'b0;
      reg_write <= filler[40];
      reg_addr <= filler[39:32];
      reg_wdata <= filler[31:0];
    end
    if (!in_reset && reg_queue.size() > 0 && c >= reg_next_allowed && c >= reg_queue[0].at) begin
      reg_request_t request = reg_queue.pop_front();
      reg_valid <= 1'b1;
      reg_write <= request.write;
      reg_addr <= request.address;
      reg_wdata <= request.data;
      reg_driving_id = request.id;
      reg_next_allowed = c + 4;
    end
  endtask

`ifdef RKE_TB_PROBES
  // Design probes

  localparam int PROBE_HISTORY = 8;

  longint probe_cycle[PROBE_HISTORY];
  bit probe_reset[PROBE_HISTORY];
  bit probe_access[PROBE_HISTORY][rke_tb_probes::SRAMS];
  bit probe_write[PROBE_HISTORY][rke_tb_probes::SRAMS];
  bit probe_row[64];
  bit probe_entry[32];
  bit probe_entry_before[32];
  bit probe_beat[16];
  int probe_pin_beat = -1;
  int probe_pin_beat_before = -1;
  int probe_beat_run = 0;
  int probe_command_sa = -1;
  longint probe_gate_opens = 0;

  always @(test_mode)
    rke_tb_probes::test_mode = test_mode;

  // Take what the probes saw in the cycle that just ended
  task automatic take_probes(longint t);
    int slot = int'(t % PROBE_HISTORY);
    probe_cycle[slot] = t;
    probe_reset[slot] = (rst_n !== 1'b1);
    for (int sram = 0; sram < rke_tb_probes::SRAMS; sram++) begin
      probe_access[slot][sram] = rke_part_tb_probes::sram_access[sram];
      probe_write[slot][sram] = rke_part_tb_probes::sram_write[sram];
      rke_part_tb_probes::sram_access[sram] = 0;
      rke_part_tb_probes::sram_write[sram] = 0;
    end
    probe_entry_before = probe_entry;
    for (int row = 0; row < 64; row++) begin
      probe_row[row] = rke_part_tb_probes::row_open[row];
      rke_part_tb_probes::row_open[row] = 0;
    end
    for (int entry = 0; entry < 32; entry++) begin
      probe_entry[entry] = rke_part_tb_probes::entry_open[entry];
      rke_part_tb_probes::entry_open[entry] = 0;
    end
    for (int index = 0; index < 16; index++) begin
      probe_beat[index] = rke_part_tb_probes::beat_open[index];
      rke_part_tb_probes::beat_open[index] = 0;
    end

    // Number the install beats at the pins within their command
    probe_pin_beat_before = probe_pin_beat;
    if (inst_valid === 1'b1) begin
      probe_pin_beat = probe_beat_run;
      if (probe_beat_run == 0)
        probe_command_sa = int'(inst_data[16:11]);
      probe_beat_run = inst_last ? 0 : probe_beat_run + 1;
    end else begin
      probe_pin_beat = -1;
      probe_beat_run = 0;
    end
  endtask

  // Hold the clock gates and the outbound macro reads to the work of the cycle
  task automatic check_probes(longint t);
    int read_slot;
    ob_ctx_t ob_ctx;
    ib_ctx_t ib_ctx;
    rke_tb_probes::faults_t faults;

    if (test_mode !== 1'b0)
      return;
    ob_ctx = ob_ctx_data;
    ib_ctx = ib_ctx_data;

    // Outbound key and salt reads, two cycles before the context leaves
    read_slot = int'((t + PROBE_HISTORY - 2) % PROBE_HISTORY);
    if (ob_ctx_valid === 1'b1 && probe_cycle[read_slot] == t - 2) begin
      faults = rke_tb_probes::outbound_faults(ob_ctx, probe_access[read_slot], probe_write[read_slot]);
      foreach (faults[i])
        fail(faults[i]);
    end

    // Row gates open only for a control word write: a command on the row, or
    // a threshold or last-PN update by the outbound context that leaves now
    for (int row = 0; row < 64; row++)
      if (probe_row[row]) begin
        probe_gate_opens++;
        if (!(ob_ctx_valid === 1'b1 && ob_ctx.sa == row) && !(inst_busy === 1'b1 && probe_command_sa == row))
          fail($sformatf("control word row %0d clock gate open with no write for it", row));
      end

    // Entry gates open only in the cycle before the entry's first context.
    // A reset that reaches the units at that edge drops the context.
    for (int entry = 0; entry < 32; entry++)
      if (probe_entry_before[entry]) begin
        probe_gate_opens++;
        if (!(ib_ctx_valid === 1'b1 && !ib_ctx.drop && !ib_ctx.second && ib_ctx.tag_index == entry) &&
            !probe_reset[read_slot])
          fail($sformatf("tracker entry %0d clock gate open with no allocation behind it", entry));
      end

    // Beat gates open only for their own beat, one cycle after the pins
    for (int index = 0; index < 16; index++)
      if (probe_beat[index]) begin
        probe_gate_opens++;
        if (probe_pin_beat_before != index)
          fail($sformatf("install beat %0d clock gate open, beat at the pins one cycle before: %0d", index,
                         probe_pin_beat_before));
      end
  endtask

`endif
  always @(posedge clk) begin
`ifdef RKE_TB_PROBES
    take_probes(now);
`endif
    monitor(now);
    now++;
    drive(now);
  end

  // Check that scan outputs settle within the first half of each shift period
  // The tester strobes them before the next rising edge. Without stitched
  // chains they stay low.
  logic [15:0] scan_out_settled;
  bit scan_out_sampled = 0;

  always @(negedge shift_clk) begin
    scan_out_settled = scan_out;
    scan_out_sampled = 1;
  end

  always @(posedge shift_clk)
    if (scan_en && scan_out_sampled && scan_out !== scan_out_settled)
      fail($sformatf("scan_out %h changed to %h in the second half of a shift period", scan_out_settled, scan_out));

  // Hold scan_en low outside the shift window
  // The top's SDC drops the setup checks from the scan inputs and to the scan
  // outputs in func and capture, because no flop selects its scan input while
  // scan_en is 0. Only the shift run raises it, between entering and leaving
  // shift mode.
  bit shift_window = 0;

  always @(scan_en or posedge clk or posedge shift_clk)
    if (scan_en !== 1'b0 && !shift_window)
      $error("scan_en is %b outside the shift window, in run %s", scan_en, test_name);

  // Watch the outputs in shift mode
  // The root multiplexer clocks every register on the rising edge of
  // shift_clk, so an output may change only while shift_clk is high.
  bit shift_watch = 0;
  int shift_changes = 0;
  bit shift_scan_moved = 0;
  realtime shift_last_change = 0;

  always @(ib_desc_ready or ob_desc_ready or vd_ready or ib_ctx_valid or ob_ctx_valid or cm_valid or reg_rvalid or
           evt_valid or drop_pulse or inst_busy or alarm or scan_out)
    if (shift_watch) begin
      if (shift_clk !== 1'b1)
        fail($sformatf("output moved at %0.3f ns with shift_clk low, off the rising edge that clocks shift mode",
                       $realtime));
      shift_changes++;
      shift_last_change = $realtime;
    end

  always @(scan_out)
    if (shift_watch)
      shift_scan_moved = 1;

  // Common test steps

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic register_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] rdata,
                                 input longint at = 0);
    int id = reg_issued;
    reg_issued++;
    reg_queue.push_back('{write: write, address: address, data: data, id: id, at: at});
    while (!reg_result.exists(id))
      @(negedge clk);
    rdata = reg_result[id];
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    register_access(1, address, data, ignored);
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    register_access(0, address, 0, data);
  endtask

  task automatic send_command(command_t command, bit wait_done = 1);
    command.id = commands_issued;
    commands_issued++;
    command_queue.push_back(command);
    if (wait_done)
      while (!command_finished.exists(command.id))
        @(negedge clk);
  endtask

  // Pick a tag that differs from the other slot's, both as the model has it
  // and as sent in a command that may still be queued or in progress.
  // Otherwise a slot installed without waiting is invisible here, and both
  // slots of a MACsec association can get the same AN.
  function automatic logic [15:0] fresh_tag(int sa, bit slot, bit ipsec);
    logic [15:0] tag;
    bit model_live = model.control[sa].live[!slot];
    logic [15:0] model_tag = model.control[sa].tag[!slot];
    bit queued_live = sent_live[sa][!slot];
    logic [15:0] queued_tag = sent_tag[sa][!slot];
    for (int attempt = 0; attempt < 32; attempt++) begin
      tag = ipsec ? 16'(random32() | 32'h0101) : 16'(random_below(4));
      if (!(model_live && tag == model_tag) && !(queued_live && tag == queued_tag))
        return tag;
    end
    for (int value = 0; value < 4; value++)
      if (!(model_live && 16'(value) == model_tag) && !(queued_live && 16'(value) == queued_tag))
        return 16'(value);
    return model_tag ^ 16'h0001;
  endfunction

  function automatic command_t key_command(int sa, bit slot, logic [15:0] tag, bit ipsec,
                                           logic [55:0] lowest, logic [55:0] first_pn);
    command_t command;
    inst_header_t header;
    header = '0;
    header.command = CMD_INSTALL;
    header.mask = 8'h01;
    header.sa = sa[5:0];
    header.key_slot = slot;
    header.tag = tag;
    header.ipsec = ipsec;
    command.count = 9;
    command.beats[0] = header;
    for (int beat = 1; beat <= 6; beat++)
      command.beats[beat] = {random32(), random32()};
    command.beats[7] = {8'b0, lowest};
    command.beats[8] = {8'b0, first_pn};
    command.lock_sa = -1;
    command.id = -1;
    return command;
  endfunction

  function automatic command_t short_command(logic [2:0] code, int sa, bit slot);
    command_t command;
    inst_header_t header;
    header = '0;
    header.command = code;
    header.mask = 8'h01;
    header.sa = sa[5:0];
    header.key_slot = slot;
    command.count = 1;
    command.beats[0] = header;
    command.lock_sa = -1;
    command.id = -1;
    return command;
  endfunction

  // Install a key and restart the sender's PN at its lowest acceptable PN
  task automatic install_key(int sa, bit slot, logic [55:0] lowest = 1, logic [55:0] first_pn = 1,
                             bit wait_done = 1, bit lock = 0, int tag = -1);
    command_t command;
    bit ipsec = (model.control[sa].live[0] || model.control[sa].live[1]) ? model.control[sa].ipsec : sa[1];
    logic [15:0] key_tag = (tag >= 0) ? 16'(tag) : fresh_tag(sa, slot, ipsec);
    command = key_command(sa, slot, key_tag, ipsec, lowest, first_pn);
    command.lock_sa = lock ? sa : -1;
    send_pn[sa][slot] = lowest;
    sent_tag[sa][slot] = key_tag;
    sent_live[sa][slot] = 1;
    send_command(command, wait_done);
  endtask

  task automatic retire_key(int sa, bit slot, bit wait_done = 1, bit lock = 0);
    command_t command = short_command(CMD_RETIRE, sa, slot);
    command.lock_sa = lock ? sa : -1;
    sent_live[sa][slot] = 0;
    send_command(command, wait_done);
  endtask

  task automatic switch_transmit(int sa, bit wait_done = 1, bit lock = 0);
    command_t command = short_command(CMD_SWITCH, sa, 0);
    command.lock_sa = lock ? sa : -1;
    send_command(command, wait_done);
  endtask

  task automatic core_reset(int length);
    reset_left = length;
    while (reset_left > 0)
      @(negedge clk);
    @(negedge clk);
  endtask

  task automatic stop_traffic();
    ib_mode = MODE_OFF;
    ob_mode = MODE_OFF;
  endtask

  function automatic bit busy();
    return ib_presenting || ob_presenting || ib_queue.size() > 0 || ob_queue.size() > 0 ||
           engine_queue.size() > 0 || engine_presenting || model.entries_in_use() > 0 ||
           ib_expect.size() > 0 || ob_expect.size() > 0 || cm_expect.size() > 0 ||
           reg_expect.size() > 0 || reg_queue.size() > 0 || command_queue.size() > 0 || inst_sending || model.held ||
           inst_state != 0 || drop_expect.size() > 0 || event_expect.size() > 0;
  endfunction

  task automatic drain(int limit = 3000);
    int waited = 0;
    while (busy() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("traffic did not drain in %0d cycles (entries in use %0d, engine queue %0d, withheld %0d)",
                     limit, model.entries_in_use(), engine_queue.size(), withheld.size()));
  endtask

  task automatic release_withheld();
    foreach (withheld[i]) begin
      withheld[i].due = now;
      engine_queue.push_back(withheld[i]);
    end
    withheld.delete();
  endtask

  task automatic push_verdict(logic [5:0] tag, bit pass, bit slot);
    verdict_t vd;
    vd = '0;
    vd.tag_index = tag[4:0];
    vd.tag_phase = tag[5];
    vd.pass = pass;
    vd.key_slot = slot;
    engine_queue.push_back('{due: now, data: vd, sa: -1, allocated: -1});
  endtask

  // Return a held verdict in a chosen cycle, keeping the engine queue in time order
  task automatic return_verdict(verdict_item_t item, longint due);
    int position = engine_queue.size();
    item.due = due;
    while (position > 0 && engine_queue[position - 1].due > due)
      position--;
    engine_queue.insert(position, item);
  endtask

  // Wait for the verdicts in the engine queue and everything they send
  task automatic wait_verdicts(int limit = 3000);
    int waited = 0;
    while ((engine_queue.size() > 0 || engine_presenting || cm_expect.size() > 0 || drop_expect.size() > 0 ||
            event_expect.size() > 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("verdicts did not settle in %0d cycles (engine queue %0d, commits %0d, drops %0d, events %0d expected)",
                     limit, engine_queue.size(), cm_expect.size(), drop_expect.size(), event_expect.size()));
  endtask

  task automatic queue_inbound(ib_item_t item);
    ib_queue.push_back(item);
  endtask

  task automatic queue_outbound(int sa, longint at = 0);
    ob_desc_t desc;
    desc = '0;
    desc.sa = sa[5:0];
    ob_queue.push_back('{data: desc, sa: sa, at: at});
  endtask

  task automatic wait_contexts();
    while (ib_queue.size() > 0 || ib_presenting || ib_expect.size() > 0 || ob_queue.size() > 0 ||
           ob_presenting || ob_expect.size() > 0)
      @(negedge clk);
  endtask

  task automatic check_register(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic check_status_idle(string what);
    logic [31:0] value;
    read_register(REG_STATUS, value);
    if (value[7:2] != 0)
      fail($sformatf("%s: %0d tracker entries still in use", what, value[7:2]));
  endtask

  // Reset, read CONFIG, and install keys on the first associations
  task automatic start_bench(int count, bit overlap);
    logic [31:0] config_word;
    foreach (send_pn[sa, slot]) begin
      send_pn[sa][slot] = 1;
      sent_live[sa][slot] = 0;
    end
    if (now > 40)
      core_reset(16);
    while (reset_left > 0 || !rst_n)
      @(negedge clk);
    wait_cycles(4);
    config_known = 0;
    read_register(REG_CONFIG, config_word);
    in_flight = config_word[5:0];
    note($sformatf("CONFIG reads IN_FLIGHT_ENTRIES %0d, %0d tracker entries", in_flight, config_word[11:6]));
    if (config_word[11:6] != in_flight + 2)
      fail($sformatf("CONFIG tracker entries %0d, expected %0d", config_word[11:6], in_flight + 2));
    if (in_flight < 1 || in_flight + 2 > MAX_ENTRIES)
      fail($sformatf("IN_FLIGHT_ENTRIES %0d does not fit the 5-bit tag index", in_flight));
    model = new(in_flight);
    config_known = 1;
    engine_round_trip = 2 * in_flight;
    for (int sa = 0; sa < count; sa++) begin
      install_key(sa, 0, 1, 1, 0);
      if (overlap)
        install_key(sa, 1, 1, 1, 0);
    end
    drain(count * 100 + 500);
    note($sformatf("keys installed on %0d associations%s", count, overlap ? ", both slots" : ""));
  endtask

  // Runs

  task automatic test_workload();
    longint ib_start;
    longint ob_start;
    real start_ns;
    real window_ns;
    real ib_rate;
    real ob_rate;

    start_bench(64, 1);
    sa_first = 0;
    sa_count = 64;
    ib_kind_mix = KIND_MIXED;
    ib_mode = MODE_SATURATE;
    ob_mode = MODE_SATURATE;
    note($sformatf("saturating both directions, round trip %0d cycles", engine_round_trip));
    wait_cycles(400);

    ib_start = ib_accepted;
    ob_start = ob_accepted;
    start_ns = $realtime;
    wait_cycles(4000);
    window_ns = $realtime - start_ns;
    ib_rate = real'(ib_accepted - ib_start) * 1000.0 / window_ns;
    ob_rate = real'(ob_accepted - ob_start) * 1000.0 / window_ns;
    $display("FIGURE ib_mpps %0.1f", ib_rate);
    $display("FIGURE ob_mpps %0.1f", ob_rate);
    if (ib_rate < 0.99 * 1000.0 / (3.0 * period_ns))
      fail($sformatf("inbound rate %0.1f Mpps, one ambiguous packet in two allows %0.1f", ib_rate, 1000.0 / (3.0 * period_ns)));
    if (ob_rate < 0.99 * 1000.0 / (2.0 * period_ns))
      fail($sformatf("outbound rate %0.1f Mpps, one descriptor per slot is %0.1f", ob_rate, 1000.0 / (2.0 * period_ns)));

    stop_traffic();
    drain();
    check_status_idle("after the workload");
  endtask

  // Check that the idle gate has closed, which holds every ready low
  task automatic expect_gate_closed(string what);
    repeat (4) begin
      @(negedge clk);
      if (ib_desc_ready || ob_desc_ready || vd_ready)
        fail($sformatf("%s: ready high with the partition idle (ib %0b ob %0b vd %0b), so the idle gate is open",
                       what, ib_desc_ready, ob_desc_ready, vd_ready));
    end
  endtask

  task automatic test_latency();
    ib_item_t item;
    longint at;

    start_bench(4, 1);
    ib_mode = MODE_DIRECTED;
    engine_round_trip = 8;
    latency_max = 0;

    // Measure from idle with the gate closed
    for (int round = 0; round < 4; round++) begin
      drain();
      wait_cycles(196 + round);
      expect_gate_closed($sformatf("before start %0d", round));
      item = inbound_item(round, round % 2, next_pn(round, round % 2));
      queue_inbound(item);
      wait_contexts();
      note($sformatf("from idle, start %0d: first context %0d cycles after valid", round, latency_last));
      if (latency_last != 5)
        fail($sformatf("first context %0d cycles after valid from idle, exactly 5 expected from a closed gate",
                       latency_last));
    end
    drain();

    // Hold one entry so the gate stays open, then present in A and in B
    item = inbound_item(0, 0, next_pn(0, 0));
    item.meta.withhold = 1;
    queue_inbound(item);
    wait_contexts();
    for (int round = 0; round < 4; round++) begin
      wait_cycles(7);
      at = now + 3;
      if (((at - last_transfer) % 2) != (round % 2))
        at++;
      item = inbound_item(1 + round % 3, round % 2, next_pn(1 + round % 3, round % 2));
      item.at = at;
      queue_inbound(item);
      wait_contexts();
      note($sformatf("awake, presented %s: first context %0d cycles after valid", (round % 2) ? "in cycle B" : "in cycle A", latency_last));
    end
    release_withheld();
    drain();

    // A drop pulse must not wait for other work to keep the clock running
    note("lone drops from idle");
    ob_mode = MODE_DIRECTED;
    wait_cycles(100);
    queue_outbound(40);
    drain();
    wait_cycles(96);
    expect_gate_closed("after an outbound drop");
    queue_inbound(inbound_item(1, 0, 64'h0200_0000_0000_0001));
    drain();
    wait_cycles(96);
    expect_gate_closed("after an inbound pn_range drop");
    queue_inbound(inbound_item(40, -1, 7));
    drain();
    wait_cycles(96);
    expect_gate_closed("after an inbound no_key drop");
    push_verdict(6'h1e, 1, 0);
    drain();
    wait_cycles(96);
    expect_gate_closed("after a stale verdict");

    $display("FIGURE ib_latency_cycles %0d", latency_max);
    if (latency_max > 5)
      fail($sformatf("first context %0d cycles after the descriptor, at most 5 allowed", latency_max));
  endtask

  task automatic test_full_rate();
    longint ib_start;
    int window = 2000;

    start_bench(16, 1);
    sa_first = 0;
    sa_count = 16;
    ib_kind_mix = KIND_UNAMBIGUOUS;
    ib_mode = MODE_SATURATE;
    note($sformatf("one unambiguous descriptor per slot, verdict %0d cycles after its context", engine_round_trip));
    wait_cycles(300);

    ib_start = ib_accepted;
    vd_wait_max = 0;
    wait_cycles(window / 2);
    read_register(REG_STATUS, in_flight_status);
    note($sformatf("tracker entries in use at full rate: %0d", in_flight_status[7:2]));
    wait_cycles(window - window / 2 - 4 * 2);
    wait_cycles(8);
    if (ib_accepted - ib_start < window / 2)
      fail($sformatf("%0d descriptors in %0d cycles, one per slot is %0d", ib_accepted - ib_start, window, window / 2));
    else
      note($sformatf("%0d descriptors in %0d cycles, no stall", ib_accepted - ib_start, window));
    if (vd_wait_max > 1)
      fail($sformatf("a verdict waited %0d cycles for vd_ready", vd_wait_max));

    stop_traffic();
    drain();
  endtask

  task automatic burst(int count);
    longint start;
    longint verdicts;
    wait_contexts();
    verdicts = vd_accepted;
    start = now;
    engine_hold = 0;
    while (vd_accepted - verdicts < count && now - start < 20 * count)
      @(negedge clk);
    if (now - start > 2 * count + 2)
      fail($sformatf("%0d held verdicts took %0d cycles, one per slot is %0d", count, now - start, 2 * count));
    drain();
    engine_hold = 1;
  endtask

  task automatic test_verdicts();
    int a = 2;
    int b = 5;
    logic [55:0] base;
    int size;
    ib_item_t item;

    start_bench(8, 1);
    ib_mode = MODE_DIRECTED;
    engine_round_trip = 6;
    engine_hold = 1;
    size = (in_flight + 2 < 12) ? in_flight + 2 : 12;

    note("verdicts in every slot on one association and slot");
    base = send_pn[a][0];
    begin
      logic [55:0] offsets[12] = '{0, 1, 1, 2, 80, 3, 81, 81, 200, 140, 140, 205};
      for (int i = 0; i < size; i++)
        queue_inbound(inbound_item(a, 0, base + offsets[i]));
    end
    send_pn[a][0] = base + 206;
    burst(size);

    note("verdicts in every slot alternating two associations");
    for (int i = 0; i < size; i++) begin
      int sa = (i % 2) ? b : a;
      logic [55:0] pn = send_pn[sa][1] + ((i == 4 || i == 5) ? 0 : i / 2);
      queue_inbound(inbound_item(sa, 1, pn));
    end
    send_pn[a][1] += 8;
    send_pn[b][1] += 8;
    burst(size);

    note("verdicts in every slot on both slots of one association");
    for (int i = 0; i < size; i++) begin
      bit slot = i % 2;
      logic [55:0] pn = send_pn[a][slot] + ((i >= 6 && i < 8) ? 0 : i / 2);
      queue_inbound(inbound_item(a, slot, pn));
    end
    send_pn[a][0] += 8;
    send_pn[a][1] += 8;
    burst(size);

    note("ambiguous packets, failed tags and a wrong slot among back-to-back verdicts");
    for (int i = 0; i < size; i++) begin
      int sa = (i % 3 == 1) ? b : a;
      bit slot = (i / 3) % 2;
      item = inbound_item(sa, (i % 4 == 0) ? -1 : slot, send_pn[sa][slot]);
      send_pn[sa][slot] += (i == 7) ? 0 : 1;
      item.meta.intended = slot;
      item.meta.pass = (i != 5);
      item.meta.wrong_slot = (i == 9);
      queue_inbound(item);
    end
    burst(size);

    note("same association two slots apart, reading the written row");
    engine_hold = 0;
    for (int i = 0; i < 12; i++) begin
      item = inbound_item(a, 0, send_pn[a][0] + ((i % 3 == 2) ? 0 : 1));
      send_pn[a][0] += 1;
      queue_inbound(item);
      queue_inbound(inbound_item(b, 0, next_pn(b, 0)));
    end
    drain();
  endtask

  task automatic test_install();
    int a = 3;
    int b = 4;
    logic [55:0] during;
    ib_item_t item;

    start_bench(8, 0);
    ib_mode = MODE_DIRECTED;
    ob_mode = MODE_DIRECTED;
    engine_round_trip = 2 * in_flight;

    note("install of the new slot under traffic and verdicts on the old slot");
    for (int i = 0; i < 80; i++) begin
      queue_inbound(inbound_item(a, 0, next_pn(a, 0)));
      if (i % 2 == 0)
        queue_outbound(a);
    end
    wait_cycles(60);
    during = send_pn[a][0] - 60;
    install_key(a, 1, 1000, 5000, 1, 0);
    wait_contexts();
    drain();

    note("new slot starts from its own lowest acceptable PN, old slot keeps its window");
    queue_inbound(inbound_item(a, 1, 999));
    queue_inbound(inbound_item(a, 1, 1000));
    queue_inbound(inbound_item(a, 1, 1000));
    queue_inbound(inbound_item(a, 1, 1001));
    queue_inbound(inbound_item(a, 0, during));
    queue_inbound(inbound_item(a, 0, next_pn(a, 0)));
    queue_inbound(inbound_item(a, -1, next_pn(a, 0)));
    queue_outbound(a);
    drain();

    note("install on another association while verdicts on this one arrive in every slot");
    engine_hold = 1;
    for (int i = 0; i < 12 && i < in_flight; i++)
      queue_inbound(inbound_item(a, 0, next_pn(a, 0)));
    wait_contexts();
    install_key(b, 1, 77, 300, 0, 0);
    engine_hold = 0;
    drain();
    queue_inbound(inbound_item(b, 1, 76));
    queue_inbound(inbound_item(b, 1, 77));
    queue_inbound(inbound_item(b, 0, next_pn(b, 0)));
    queue_outbound(b);
    drain();

    note("retire and reinstall under traffic on the other slot");
    for (int i = 0; i < 40; i++)
      queue_inbound(inbound_item(a, 0, next_pn(a, 0)));
    wait_cycles(30);
    retire_key(a, 1, 1, 0);
    install_key(a, 1, 2000, 9000, 1, 0);
    drain();
    queue_inbound(inbound_item(a, 1, 2000));
    queue_inbound(inbound_item(a, 1, 1999));
    drain();

    note("installs under a stream of outbound drops");
    for (int i = 0; i < 150; i++)
      queue_outbound(50);
    for (int sa = 20; sa < 23; sa++)
      install_key(sa, 0, 1, 1);
    drain();
    for (int sa = 20; sa < 23; sa++) begin
      queue_inbound(inbound_item(sa, 0, next_pn(sa, 0)));
      queue_outbound(sa);
    end
    drain();

    note("verdict on the old key while its slot is reinstalled (model_cex_1)");
    reinstall_against_verdict(5);

    note("fifteen installs into one slot with a packet in flight (model_cex_3)");
    install_burst_against_verdict(7);

    closes_around_install();
  endtask

  localparam int CLOSE_BY_CONTROL = 0;
  localparam int CLOSE_BY_ENTRY = 1;
  localparam int CLOSE_BY_TX_PN = 2;
  localparam int CLOSE_FIRST_OFFSET = 9;
  localparam int CLOSE_ROUNDS = 10;

  // Sweep the transfer that finds a failed word across an install into the
  // same association, one round per cycle from the install's header beat.
  // Each kind takes fresh associations from 24 on.
  task automatic closes_around_install();
    string names[3] = '{"verdict on a failed control word", "verdict on a failed tracker entry",
                        "outbound descriptor on a failed transmit-PN word"};
    command_at_write = 1;
    for (int kind = CLOSE_BY_CONTROL; kind <= CLOSE_BY_TX_PN; kind++) begin
      note($sformatf("%s around an install into its association", names[kind]));
      for (int round = 0; round < CLOSE_ROUNDS; round++)
        close_around_install(kind, 24 + CLOSE_ROUNDS * kind + round, CLOSE_FIRST_OFFSET + round);
    end
    command_at_write = 0;
  endtask

  // Present a transfer that finds a failed word of association sa a given
  // number of cycles after the header beat of an install into slot 0 of sa.
  // A close found by a read up to the install's control-word write, at the
  // end of X + 2, is ordered before the install, so the association is open
  // under the new key afterwards. A close found by a later read stands.
  // Either sends code_error only if the association was open at the read.
  // A control-word failure closes the association before the install, and
  // the swept verdict finds it again.
  task automatic close_around_install(int kind, int sa, int offset);
    verdict_item_t held[$];
    ib_item_t item;
    logic [31:0] word;
    longint header_cycle;
    longint found;
    longint accepted;
    longint write_cycle;
    int relative;
    string order;
    int code_errors;
    bit read_after;
    bit closed_after;

    install_key(sa, 0, 1, 1);
    install_key(sa, 1, 1, 1);

    // Hold packets in flight, which also keeps the gate open
    case (kind)
      CLOSE_BY_CONTROL:
        for (int i = 0; i < 6; i++) begin
          item = inbound_item(sa, i % 2, next_pn(sa, i % 2));
          item.meta.withhold = 1;
          queue_inbound(item);
        end
      CLOSE_BY_ENTRY: begin
        inject(WORD_TRACKER, 30);
        item = inbound_item(sa, 1, next_pn(sa, 1));
        item.meta.withhold = 1;
        queue_inbound(item);
      end
      default: begin
        switch_transmit(sa);
        inject(WORD_TX_PN, 3);
        queue_outbound(sa);
        item = inbound_item(sa, 1, next_pn(sa, 1));
        item.meta.withhold = 1;
        queue_inbound(item);
      end
    endcase
    wait_contexts();
    held = withheld;
    withheld.delete();
    code_errors = code_error_events[sa];

    // Corrupt the control word and close the association on it
    if (kind == CLOSE_BY_CONTROL) begin
      inject(WORD_CONTROL, 20);
      switch_transmit(sa);
      for (int i = 0; i < 3; i++)
        return_verdict(held.pop_front(), now);
      wait_verdicts();
    end

    // Time the transfer from the install's header beat
    install_key(sa, 0, 1, 1, 0);
    while (inst_state == 0)
      @(negedge clk);
    header_cycle = inst_first_cycle;
    if (kind == CLOSE_BY_TX_PN) begin
      accepted = ob_accepted;
      queue_outbound(sa, header_cycle + offset);
      while (ob_accepted == accepted)
        @(negedge clk);
      found = now - 1;
    end else begin
      accepted = vd_accepted;
      return_verdict(held.pop_front(), header_cycle + offset);
      while (vd_accepted == accepted)
        @(negedge clk);
      found = vd_last_cycle;
    end
    while (inst_state != 0 || inst_sending)
      @(negedge clk);
    if (command_slot < 0) begin
      fail("the install's command slot was not found at the pins");
      return;
    end

    // Compare the transfer's read in its cycle 2 (control word and entry, or transmit-PN word) with the write
    write_cycle = command_slot + 4;
    read_after = (found + 2 > write_cycle);
    closed_after = read_after && kind != CLOSE_BY_CONTROL;
    relative = int'(found - command_slot - 2);
    order = read_after ? "after" : "before";
    note($sformatf("SA %0d: transfer in X %s %0d, X %0d cycles after the header, read %s the control-word write", sa,
                   (relative < 0) ? "-" : "+", (relative < 0) ? -relative : relative, command_slot + 2 - header_cycle,
                   order));

    foreach (held[i])
      return_verdict(held[i], now);
    drain();
    write_register(REG_SA_SELECT, sa);
    read_register(REG_SA_CONTROL, word);
    if (word[5] != closed_after)
      fail($sformatf("SA %0d SA_CONTROL %h after the install, closed %0b expected", sa, word, closed_after));
    if (code_error_events[sa] != code_errors + 1)
      fail($sformatf("SA %0d sent %0d code_error events, one expected", sa, code_error_events[sa] - code_errors));

    // Send traffic under the new key, or into the closed association
    queue_inbound(inbound_item(sa, 0, next_pn(sa, 0)));
    if (kind != CLOSE_BY_TX_PN)
      queue_outbound(sa);
    drain();
  endtask

  // Hold one packet's verdict, reinstall its live slot with the same tag,
  // and return the verdict after the install's receive-state pseudo-verdict
  // (the first slot with vd_ready low in both cycles) while inst_busy is
  // still high. It must be retired, and the same PN under the new key must
  // still be accepted.
  task automatic reinstall_against_verdict(int sa);
    ib_item_t item;
    ib_ctx_t ctx;
    logic [5:0] tag;
    logic [55:0] pn = 5;
    int low_cycles = 0;
    longint verdicts;

    item = inbound_item(sa, 0, pn);
    item.meta.withhold = 1;
    queue_inbound(item);
    wait_contexts();
    ctx = last_ib_context;
    tag = {ctx.tag_phase, ctx.tag_index};
    void'(withheld.pop_back());

    install_key(sa, 0, 1, 1, 0, 0, int'(model.control[sa].tag[0]));
    while (!inst_busy)
      @(negedge clk);
    while (low_cycles < 3 && inst_busy) begin
      @(negedge clk);
      low_cycles = vd_ready ? 0 : low_cycles + 1;
    end
    if (!inst_busy)
      fail("no slot with vd_ready low for the install's receive state before inst_busy fell");

    verdicts = vd_accepted;
    push_verdict(tag, 1, 0);
    while (vd_accepted == verdicts)
      @(negedge clk);
    note($sformatf("old key's verdict taken in cycle %0d, inst_busy %0b", vd_last_cycle, vd_last_in_install));
    if (!vd_last_in_install)
      fail("the old key's verdict was taken after inst_busy fell, so the install window was missed");
    drain();

    queue_inbound(inbound_item(sa, 0, pn));
    drain();
  endtask

  // Keep one packet in flight under slot 0 while the slot is installed 15
  // times, the most that the install rate allows, so that every bit of its
  // 4-bit generation differs from the one at issue.
  task automatic install_burst_against_verdict(int sa);
    ib_item_t item;
    ib_ctx_t ctx;
    logic [5:0] tag;
    logic [15:0] key_tag = model.control[sa].tag[0];
    longint ctx_cycle;

    // Let the slot's earlier installs leave the rate window first
    write_register(REG_VERDICT_TIMEOUT, 32'h600);
    wait_cycles(2 * 32'h600);
    item = inbound_item(sa, 0, next_pn(sa, 0));
    item.meta.withhold = 1;
    queue_inbound(item);
    wait_contexts();
    ctx = last_ib_context;
    tag = {ctx.tag_phase, ctx.tag_index};
    ctx_cycle = now;
    void'(withheld.pop_back());

    for (int round = 0; round < 15; round++)
      install_key(sa, 0, 1, 1, 1, 0, int'(key_tag));
    note($sformatf("verdict returned %0d cycles after its context", now - ctx_cycle));
    push_verdict(tag, 1, 0);
    drain();
    queue_inbound(inbound_item(sa, 0, next_pn(sa, 0)));
    drain();
    write_register(REG_VERDICT_TIMEOUT, TIMEOUT_RESET);
  endtask

  task automatic inject(logic [1:0] kind, int bit_index);
    logic [31:0] value;
    value = {21'b0, 7'(bit_index), 1'b0, 1'b1, kind};
    write_register(REG_ERROR_INJECT, value);
    check_register(REG_ERROR_INJECT, value, "armed injection");
  endtask

  task automatic test_replay();
    int a = 1;
    logic [55:0] pn;
    ib_item_t item;

    start_bench(8, 1);
    ib_mode = MODE_DIRECTED;
    ob_mode = MODE_DIRECTED;
    engine_round_trip = 10;

    note("replay and PN below the lowest acceptable PN");
    pn = send_pn[a][0];
    queue_inbound(inbound_item(a, 0, pn));
    queue_inbound(inbound_item(a, 0, pn));
    queue_inbound(inbound_item(a, 0, pn + 100));
    queue_inbound(inbound_item(a, 0, pn + 1));
    queue_inbound(inbound_item(a, 0, pn + 37));
    queue_inbound(inbound_item(a, 0, pn + 36));
    send_pn[a][0] = pn + 101;
    drain();

    note("receive-state word corrupted at commit");
    a = 2;
    inject(WORD_RX_STATE, 10);
    queue_inbound(inbound_item(a, 0, next_pn(a, 0)));
    drain();
    check_register(REG_ERROR_INJECT, {21'b0, 7'd10, 4'b0000}, "injection taken");
    item = inbound_item(a, 0, next_pn(a, 0));
    item.meta.pass = 0;
    queue_inbound(item);
    item = inbound_item(a, 0, next_pn(a, 0));
    item.meta.wrong_slot = 1;
    queue_inbound(item);
    queue_inbound(inbound_item(a, 0, next_pn(a, 0)));
    drain();
    queue_inbound(inbound_item(a, 1, next_pn(a, 1)));
    queue_outbound(a);
    drain();
    check_register(REG_ALARM_CAUSE, 32'h1, "after the receive-state error");
    install_key(a, 0, 50, 1);
    queue_inbound(inbound_item(a, 0, 50));
    queue_inbound(inbound_item(a, 1, next_pn(a, 1)));
    queue_outbound(a);
    drain();

    note("transmit-PN word corrupted");
    a = 3;
    inject(WORD_TX_PN, 3);
    queue_outbound(a);
    drain();
    queue_outbound(a);
    drain();
    queue_outbound(a);
    queue_inbound(inbound_item(a, 0, next_pn(a, 0)));
    drain();
    check_register(REG_ALARM_CAUSE, 32'h3, "after the transmit-PN error");
    install_key(a, 0, 1, 40);
    queue_outbound(a);
    queue_inbound(inbound_item(a, 0, next_pn(a, 0)));
    drain();

    // Let the retire's single control-word write take the injection,
    // because an install into a live slot writes the word twice. Read it
    // back only under the reinstalled slot's tag, so that the outcome does
    // not depend on which field bit 8 falls in.
    note("control word corrupted");
    a = 6;
    inject(WORD_CONTROL, 8);
    retire_key(a, 1);
    queue_inbound(inbound_item(a, 0, next_pn(a, 0)));
    drain();
    queue_outbound(a);
    queue_inbound(inbound_item(a, 0, next_pn(a, 0)));
    drain();
    check_register(REG_ALARM_CAUSE, 32'h7, "after the control-word error");
    install_key(a, 0, 20, 20, 1, 0, 16'h5a3c);
    queue_inbound(inbound_item(a, 0, 20));
    queue_outbound(a);
    drain();

    unchanged_control_writes();

    // Flip bit 30, which lies in the PN field whether the entry's other
    // fields sit above or below it, so the reuse bit and SA stay intact.
    note("tracker entry corrupted");
    a = 5;
    inject(WORD_TRACKER, 30);
    item = inbound_item(a, 0, next_pn(a, 0));
    item.meta.pass = 0;
    queue_inbound(item);
    drain();
    queue_inbound(inbound_item(a, 1, next_pn(a, 1)));
    drain();
    check_register(REG_ALARM_CAUSE, 32'hf, "after the tracker error");
    check_register(REG_STATUS, 32'h1, "alarm is sticky");
    install_key(a, 0, 1, 1);
    install_key(a, 1, 1, 1);
    queue_inbound(inbound_item(a, -1, next_pn(a, 0)));
    queue_inbound(inbound_item(a, 1, next_pn(a, 1)));
    drain();
    if (!alarm)
      fail("alarm output low after check-code mismatches");

    note("lowest acceptable PN and transmit PN above 2^55");
    a = 4;
    pn = 56'h80_0000_0000_0010;
    install_key(a, 0, pn, 56'hc0_0000_0000_0005);
    foreach (high_offsets[i])
      queue_inbound(inbound_item(a, 0, pn + high_offsets[i]));
    queue_inbound(inbound_item(a, 0, 64'h10));
    queue_outbound(a);
    queue_outbound(a);
    drain();

    close_every_association();
    collide_events();
  endtask

  // Keep an armed control-word injection through a switch to the slot that
  // already transmits and a retire that changes nothing, neither of which
  // changes the stored word. The next write that changes it takes the
  // injection. Bit 36 is bit 2 of gen0.
  task automatic unchanged_control_writes();
    logic [31:0] armed = {21'b0, 7'd36, 1'b0, 1'b1, WORD_CONTROL};
    logic [31:0] word;

    note("control-word writes that leave the word as it was, with an injection armed");
    switch_transmit(7);
    write_register(REG_SA_SELECT, 7);
    read_register(REG_SA_CONTROL, word);
    inject(WORD_CONTROL, 36);
    switch_transmit(7);
    check_register(REG_SA_CONTROL, word, "after a switch to the slot that already transmits");
    check_register(REG_ERROR_INJECT, armed, "after a switch to the slot that already transmits");
    queue_inbound(inbound_item(7, 0, next_pn(7, 0)));
    queue_inbound(inbound_item(7, 1, next_pn(7, 1)));
    queue_outbound(7);
    drain();

    write_register(REG_SA_SELECT, 60);
    retire_key(60, 0);
    check_register(REG_SA_CONTROL, 0, "after a retire in an association never installed");
    check_register(REG_ERROR_INJECT, armed, "after a retire in an association never installed");

    note("the next control-word write that changes the word takes the injection");
    retire_key(0, 1);
    check_register(REG_ERROR_INJECT, armed & ~32'h4, "after a retire of a live slot");
    queue_inbound(inbound_item(0, 0, next_pn(0, 0)));
    drain();
  endtask

  // Offsets from the lowest acceptable PN: late, accepted, replayed, a jump
  // that moves the window, then late again below the new lowest PN
  logic [63:0] high_offsets[6] = '{-1, 3, 3, 70, 5, 69};

  // Close associations 8 to 63 through a control word corrupted in one of
  // its tag bits. A packet issued before the corruption keeps its verdict
  // until the mismatch has been found, so the commit finds it again.
  task automatic close_every_association();
    ib_item_t item;
    ib_ctx_t ctx;
    logic [5:0] tag;
    note("control word corrupted on associations 8 to 63, found by each path");
    for (int sa = 8; sa < ASSOCIATIONS; sa++) begin
      install_key(sa, 0, 1, 1, 0);
      install_key(sa, 1, 1, 1);
      item = inbound_item(sa, 0, next_pn(sa, 0));
      item.meta.withhold = 1;
      queue_inbound(item);
      wait_contexts();
      ctx = last_ib_context;
      tag = {ctx.tag_phase, ctx.tag_index};
      void'(withheld.pop_back());
      inject(WORD_CONTROL, 20 + sa % 12);
      retire_key(sa, 1);
      if (sa % 2 == 0) begin
        queue_inbound(inbound_item(sa, 0, next_pn(sa, 0)));
        wait_contexts();
        queue_outbound(sa);
      end else begin
        queue_outbound(sa);
        wait_contexts();
        queue_inbound(inbound_item(sa, 0, next_pn(sa, 0)));
      end
      wait_contexts();
      wait_cycles(20);
      push_verdict(tag, 1, 0);
      drain();
    end
  endtask

  // Stream inbound descriptors onto corrupted control words while an
  // install completes, so that code_error events and the installed event
  // meet. The install starts one cycle later in the second round, because
  // its event keeps the parity of its first beat. A code_error event that
  // the installed event delays falls into the cycles of the rekey_needed
  // events, which outbound descriptors crossing the threshold send alongside.
  task automatic collide_events();
    note("code_error events against installed and rekey_needed events");
    write_register(REG_TX_THRESHOLD_HI, 0);
    write_register(REG_TX_THRESHOLD_LO, 100);
    for (int round = 0; round < 2; round++) begin
      for (int sa = 24; sa < 32; sa++) begin
        install_key(sa, 0, 1, 1, 0);
        install_key(sa, 1, 1, 1);
        inject(WORD_CONTROL, 40);
        retire_key(sa, 1);
      end
      for (int sa = 50; sa < 58; sa++)
        install_key(sa, 0, 1, 100, 0);
      drain();
      wait_cycles(round);
      install_key(40 + round, 0, 1, 1, 0);
      for (int sa = 24; sa < 32; sa++) begin
        ib_item_t item = inbound_item(sa, 0, next_pn(sa, 0));
        item.at = now + 4;
        queue_inbound(item);
        queue_outbound(sa + 26, now + 4);
      end
      drain();
    end
    write_register(REG_TX_THRESHOLD_LO, THRESHOLD_LO_RESET);
    write_register(REG_TX_THRESHOLD_HI, THRESHOLD_HI_RESET);

    // Same against the switched event of a switch command, whose event
    // also keeps the parity of its beat. Install both slots, because these
    // associations were closed with a failed control word, and the state
    // of the other slot after such an install is not specified.
    note("code_error events against a switched event");
    for (int round = 0; round < 2; round++) begin
      install_key(48 + round, 1, 1, 1);
      install_key(48 + round, 0, 1, 1);
      for (int sa = 24; sa < 32; sa++) begin
        install_key(sa, 0, 1, 1, 0);
        install_key(sa, 1, 1, 1);
        inject(WORD_CONTROL, 40);
        retire_key(sa, 1);
      end
      drain();
      for (int sa = 24; sa < 32; sa++)
        queue_inbound(inbound_item(sa, 0, next_pn(sa, 0)));
      wait_cycles(2 + round);
      switch_transmit(48 + round, 0);
      drain();
    end

    // Receive-state halves stored corrupted by their install fail at
    // commit, while outbound descriptors cross the threshold with no new key
    note("code_error events at commit against rekey_needed events");
    for (int sa = 32; sa < 40; sa++) begin
      inject(WORD_RX_STATE, 12);
      install_key(sa, 0, 1, 1);
      install_key(sa + 8, 0, 1, 100);
    end
    write_register(REG_TX_THRESHOLD_HI, 0);
    write_register(REG_TX_THRESHOLD_LO, 100);
    engine_hold = 1;
    for (int sa = 32; sa < 40; sa++)
      queue_inbound(inbound_item(sa, 0, next_pn(sa, 0)));
    wait_contexts();
    for (int sa = 40; sa < 48; sa++)
      queue_outbound(sa, now + 2);
    engine_hold = 0;
    drain();
    write_register(REG_TX_THRESHOLD_LO, THRESHOLD_LO_RESET);
    write_register(REG_TX_THRESHOLD_HI, THRESHOLD_HI_RESET);
  endtask

  task automatic test_threshold();
    int e = 1;
    int f = 2;
    int g = 3;
    int h = 4;
    ib_item_t item;

    start_bench(8, 0);
    ob_mode = MODE_DIRECTED;
    ib_mode = MODE_DIRECTED;

    note("threshold with no live new key");
    write_register(REG_TX_THRESHOLD_HI, 0);
    write_register(REG_TX_THRESHOLD_LO, 20);
    for (int i = 0; i < 24; i++)
      queue_outbound(e);
    drain();

    note("threshold with a live new key, back-to-back descriptors through the switch");
    install_key(e, 1, 1, 100);
    for (int i = 0; i < 5; i++)
      queue_outbound(e);
    drain();
    for (int i = 0; i < 3; i++)
      queue_outbound(e, now + 8 * i);
    drain();

    note("retire of the old key after the switch, then threshold again");
    retire_key(e, 0);
    for (int i = 0; i < 4; i++)
      queue_outbound(e);
    drain();

    note("switch command");
    write_register(REG_TX_THRESHOLD_LO, THRESHOLD_LO_RESET);
    write_register(REG_TX_THRESHOLD_HI, THRESHOLD_HI_RESET);
    check_register(REG_TX_THRESHOLD_LO, THRESHOLD_LO_RESET, "threshold restored");
    check_register(REG_TX_THRESHOLD_HI, THRESHOLD_HI_RESET, "threshold restored");
    install_key(f, 1, 1, 500);
    queue_outbound(f);
    drain();
    switch_transmit(f);
    queue_outbound(f);
    queue_outbound(f);
    drain();
    switch_transmit(g);
    queue_outbound(g);
    drain();

    note("last PN that 56 bits hold");
    install_key(h, 0, 1, PN_LAST[55:0] - 2);
    for (int i = 0; i < 5; i++)
      queue_outbound(h);
    drain();
    install_key(h, 1, 1, 7);
    switch_transmit(h);
    queue_outbound(h);
    queue_outbound(h);
    drain();

    note("threshold write takes effect after its response");
    write_register(REG_TX_THRESHOLD_HI, 0);
    write_register(REG_TX_THRESHOLD_LO, 3);
    install_key(g, 1, 1, 1);
    queue_outbound(g);
    queue_outbound(g);
    item = inbound_item(g, -1, next_pn(g, 1));
    item.meta.intended = 1;
    queue_inbound(item);
    drain();

    note("old key in slot 1: ambiguous order, threshold switch, switch command, retire");
    write_register(REG_TX_THRESHOLD_LO, 12);
    install_key(9, 1, 1, 10);
    install_key(9, 0, 1, 1);
    install_key(10, 1, 1, 1);
    install_key(10, 0, 1, 1);
    for (int slot = 1; slot >= 0; slot--) begin
      item = inbound_item(9, -1, next_pn(9, slot));
      item.meta.intended = slot;
      queue_inbound(item);
    end
    for (int i = 0; i < 5; i++)
      queue_outbound(9);
    drain();
    switch_transmit(10);
    queue_outbound(10);
    queue_outbound(10);
    drain();
    install_key(10, 1, 1, 1);
    queue_outbound(10);
    drain();
    retire_key(9, 1);
    retire_key(10, 1);
    queue_outbound(9);
    queue_outbound(10);
    queue_inbound(inbound_item(9, 0, next_pn(9, 0)));
    queue_inbound(inbound_item(10, -1, next_pn(10, 0)));
    drain();
    write_register(REG_TX_THRESHOLD_LO, THRESHOLD_LO_RESET);
    write_register(REG_TX_THRESHOLD_HI, THRESHOLD_HI_RESET);
  endtask

  task automatic random_traffic(int cycles, int first, int count);
    sa_first = first;
    sa_count = count;
    ib_kind_mix = KIND_RANDOM;
    ib_percent = 70;
    ob_percent = 60;
    ib_mode = MODE_RANDOM;
    ob_mode = MODE_RANDOM;
    engine_rt_min = 4;
    engine_rt_max = 40;
    wait_cycles(cycles);
  endtask

  task automatic check_reset_state(string what);
    check_register(REG_TX_THRESHOLD_LO, THRESHOLD_LO_RESET, what);
    check_register(REG_TX_THRESHOLD_HI, THRESHOLD_HI_RESET, what);
    check_register(REG_VERDICT_TIMEOUT, TIMEOUT_RESET, what);
    check_register(REG_ERROR_INJECT, 0, what);
    check_register(REG_SA_SELECT, 0, what);
    check_register(REG_ALARM_CAUSE, 0, what);
    check_register(REG_STATUS, 0, what);
    if (alarm)
      fail($sformatf("%s: alarm still high", what));
  endtask

  task automatic test_resets();
    logic [31:0] value;
    ib_item_t item;
    command_t command;

    start_bench(8, 1);

    note("core reset alone in mid-traffic, minimum length");
    write_register(REG_VERDICT_TIMEOUT, 32'h700);
    write_register(REG_SA_SELECT, 5);
    inject(WORD_TX_PN, 5);
    ob_mode = MODE_DIRECTED;
    queue_outbound(1);
    drain();
    queue_outbound(1);
    drain();
    random_traffic(300, 0, 8);
    write_register(REG_ERROR_INJECT, {21'b0, 7'd9, 1'b0, 1'b1, WORD_CONTROL});
    random_traffic(100, 0, 8);
    reset_left = 8;
    sa_first = 1;
    sa_count = 7;
    while (reset_left > 0)
      @(negedge clk);
    install_key(0, 0, 1, 1, 0);
    reg_queue.push_back('{write: 0, address: REG_VERDICT_TIMEOUT, data: 0, id: reg_issued, at: 0});
    reg_issued++;
    release_withheld();
    wait_cycles(200);
    stop_traffic();
    engine_rt_max = 0;
    drain();
    check_reset_state("after a reset in mid-traffic");
    install_key(0, 1, 1, 1);
    for (int sa = 1; sa < 8; sa++) begin
      install_key(sa, 0, 1, 1, 0);
      install_key(sa, 1, 1, 1, 0);
    end
    drain();
    random_traffic(300, 0, 8);
    stop_traffic();
    engine_rt_max = 0;
    drain();

    note("reset of an idle partition with the gate closed");
    write_register(REG_VERDICT_TIMEOUT, 32'h123);
    write_register(REG_TX_THRESHOLD_LO, 32'h55);
    inject(WORD_TRACKER, 30);
    ib_mode = MODE_DIRECTED;
    queue_inbound(inbound_item(1, 0, next_pn(1, 0)));
    drain();
    wait_cycles(300);
    core_reset(8);
    wait_cycles(4);
    check_reset_state("after a reset of an idle partition");
    queue_inbound(inbound_item(1, 0, next_pn(1, 0)));
    drain();

    note("reset with entries in use and in the middle of an install");
    install_key(0, 0, 1, 1);
    install_key(1, 0, 1, 1);
    for (int i = 0; i < 3; i++) begin
      item = inbound_item(i % 2, 0, next_pn(i % 2, 0));
      item.meta.withhold = 1;
      queue_inbound(item);
    end
    wait_contexts();
    command = key_command(2, 0, 16'h0001, 0, 1, 1);
    send_command(command, 0);
    while (!(inst_sending && inst_index >= 4))
      @(negedge clk);
    core_reset(8);
    release_withheld();
    install_key(2, 0, 1, 1);
    queue_inbound(inbound_item(2, 0, next_pn(2, 0)));
    drain();
    check_reset_state("after a reset with entries in use");

    note("core reset after each beat of an install");
    for (int beats = 1; beats < 9; beats++) begin
      send_command(key_command(3, 1, 16'h0002, 0, 1, 1), 0);
      while (!(inst_sending && inst_index >= beats))
        @(negedge clk);
      core_reset(8);
      check_reset_state($sformatf("after a reset %0d beats into an install", beats));
    end

    note("resets from random start states");
    for (int round = 0; round < 3; round++) begin
      stop_traffic();
      drain();
      for (int sa = 0; sa < 6; sa++)
        for (int slot = 0; slot < 2; slot++)
          install_key(sa, slot, 1, 1, 0);
      drain();
      random_traffic(20 + random_below(100), 0, 6);
      write_register(REG_VERDICT_TIMEOUT, 32'h200 + random_below(256));
      install_key(random_below(6), random_below(2), 1, 1, 0, 1);
      wait_cycles(random_below(30));
      reset_left = 8;
      while (reset_left > 0)
        @(negedge clk);
      stop_traffic();
      engine_rt_max = 0;
      release_withheld();
      drain();
      check_reset_state($sformatf("after reset from random state %0d", round));
    end

    // The units' reset follows rst_n at the pin by one cycle. From a B cycle
    // r, the next cycle is an A cycle, in which the readies must already be
    // low. Association 40 has no key, so every descriptor is dropped, and
    // every verdict names a free entry.
    note("core reset from a B cycle and from an A cycle with every valid held high");
    stop_traffic();
    drain();
    ib_mode = MODE_DIRECTED;
    ob_mode = MODE_DIRECTED;
    for (int round = 0; round < 2; round++) begin
      longint fall;
      for (int i = 0; i < 24; i++) begin
        queue_inbound(inbound_item(40, -1, 1 + i));
        queue_outbound(40);
        push_verdict({1'b1, 5'd31}, 1, 0);
      end
      offer_in_reset = 1;
      wait_cycles(6);
      while (!vd_ready)
        @(negedge clk);
      if (round == 1)
        @(negedge clk);
      reset_left = 8;
      @(negedge clk);
      fall = now;
      @(negedge clk);
      if (!(ib_desc_valid && ob_desc_valid && vd_valid))
        fail($sformatf("valids ib %0b ob %0b vd %0b, not all high in the cycle after rst_n fell", ib_desc_valid,
                       ob_desc_valid, vd_valid));
      note($sformatf("rst_n low from %s cycle %0d, readies in the next cycle: ib %0b ob %0b vd %0b",
                     (round == 0) ? "B" : "A", fall, ib_desc_ready, ob_desc_ready, vd_ready));
      while (reset_left > 0)
        @(negedge clk);
      wait_cycles(4);
      offer_in_reset = 0;
      release_withheld();
      drain();
      check_reset_state($sformatf("after reset %0d with the valids held high", round));
    end
    stop_traffic();
  endtask

  task automatic test_shift();
    real shift_start;
    realtime shift_stop;

    start_bench(4, 1);
    random_traffic(300, 0, 4);
    stop_traffic();
    engine_rt_max = 0;
    drain();
    wait_cycles(20);

    note("entering shift mode with clocks stopped");
    checking = 0;
    clk_run = 0;
    #20.0;
    shift_changes = 0;
    shift_scan_moved = 0;
    shift_watch = 1;
    shift_window = 1;
    test_mode = 1;
    scan_en = 1;
    #20.0;
    shift_start = $realtime;
    $display("FIGURE shift_start_ns %0.1f", shift_start);
    shift_run = 1;
    repeat (200) begin
      @(negedge shift_clk);
      scan_in = 16'(random32());
    end
    shift_run = 0;
    shift_stop = $realtime;
    #30.0;
    shift_watch = 0;
    $display("FIGURE shift_end_ns %0.1f", $realtime);

    // Check that test_mode held the idle gate open through the whole shift.
    // Stitched chains move scan_out and shift scan data through the ready
    // registers, so the last rule holds only while the chains are not stitched.
    note($sformatf("outputs moved %0d times in shift mode", shift_changes));
    if (shift_changes == 0)
      fail("no output moved in shift mode");
    else if (shift_scan_moved)
      note("scan_out moved, so the outputs are not required to move in every shift period");
    else if (shift_stop - shift_last_change > 20.0)
      fail($sformatf("outputs stopped moving %0.1f ns before the shift clock stopped, so the idle gate closed in shift mode",
                     shift_stop - shift_last_change));
    note("shift mode left, capture cycles, then functional");
    scan_en = 0;
    shift_window = 0;
    scan_in = '0;
    #10.0;
    clk_run = 1;
    wait_cycles(4);
    clk_run = 0;
    #10.0;
    test_mode = 0;
    #10.0;
    clk_run = 1;
    wait_cycles(8);

    // Reset after shift mode, because shifting a stitched netlist leaves
    // every flop with scan data
    core_reset(8);
    for (int sa = 0; sa < 4; sa++) begin
      install_key(sa, 0, 1, 1, 0);
      install_key(sa, 1, 1, 1, 0);
    end
    drain();
    random_traffic(400, 0, 4);
    stop_traffic();
    engine_rt_max = 0;
    drain();
    check_status_idle("after shift mode");
  endtask

  task automatic test_responses();
    int j = 3;
    ib_item_t item;
    ib_ctx_t ctx;
    logic [5:0] tag;

    start_bench(8, 1);
    ib_mode = MODE_DIRECTED;
    engine_round_trip = 12;

    note("drops between issued descriptors keep their order");
    queue_inbound(inbound_item(0, 0, next_pn(0, 0)));
    queue_inbound(inbound_item(0, 0, 64'h0100_0000_0000_0005));
    queue_inbound(inbound_item(0, 1, next_pn(0, 1)));
    item = inbound_item(1, 0, 0);
    begin
      ib_desc_t desc = item.data;
      desc.pn = send_pn[1][0];
      desc = with_tag(desc, model.control[1].ipsec, unused_tag(1));
      item.data = desc;
    end
    queue_inbound(item);
    queue_inbound(inbound_item(0, -1, next_pn(0, 0)));
    queue_inbound(inbound_item(1, 0, 64'h8000_0000_0000_0000));
    queue_inbound(inbound_item(1, 1, next_pn(1, 1)));
    retire_key(2, 0);
    retire_key(2, 1);
    queue_inbound(inbound_item(2, -1, 5));
    queue_inbound(inbound_item(0, 0, next_pn(0, 0)));
    drain();

    note("ambiguous packets across a retire and reinstall of the old key");
    item = inbound_item(j, -1, next_pn(j, 0));
    item.meta.intended = 0;
    item.meta.withhold = 1;
    queue_inbound(item);
    item = inbound_item(j, -1, next_pn(j, 1));
    item.meta.intended = 1;
    item.meta.withhold = 1;
    queue_inbound(item);
    wait_contexts();
    retire_key(j, 0);
    install_key(j, 0, 1, 1);
    release_withheld();
    drain();
    item = inbound_item(j, -1, next_pn(j, 0));
    item.meta.intended = 0;
    queue_inbound(item);
    item = inbound_item(j, -1, next_pn(j, 1));
    item.meta.intended = 1;
    queue_inbound(item);
    drain();

    note("tag reuse and stale verdicts");
    queue_inbound(inbound_item(4, 0, next_pn(4, 0)));
    drain();
    ctx = last_ib_context;
    tag = {ctx.tag_phase, ctx.tag_index};
    item = inbound_item(4, 0, next_pn(4, 0));
    item.meta.withhold = 1;
    queue_inbound(item);
    wait_contexts();
    ctx = last_ib_context;
    if (ctx.tag_index != tag[4:0] || ctx.tag_phase == tag[5])
      fail("the next packet did not take the same entry with the reuse bit toggled");
    push_verdict(tag, 1, 0);
    push_verdict({1'b0, 5'(in_flight + 1)}, 1, 0);
    push_verdict({1'b1, 5'(in_flight + 1)}, 1, 0);
    push_verdict(6'h1f, 1, 1);
    wait_cycles(40);
    release_withheld();
    drain();

    note("verdict timeout reclaim");
    write_register(REG_VERDICT_TIMEOUT, 40);
    for (int i = 0; i < 3; i++) begin
      item = inbound_item(5, i % 2, next_pn(5, i % 2));
      item.meta.withhold = 1;
      queue_inbound(item);
    end
    item = inbound_item(6, 0, next_pn(6, 0));
    item.meta.round_trip = 14;
    queue_inbound(item);
    wait_contexts();
    wait_cycles(120);
    check_status_idle("after the verdict timeout");
    release_withheld();
    drain();

    note("every tracker entry reclaimed");
    for (int i = 0; i < in_flight + 2; i++) begin
      item = inbound_item(i % 8, (i / 8) % 2, next_pn(i % 8, (i / 8) % 2));
      item.meta.withhold = 1;
      queue_inbound(item);
    end
    wait_contexts();
    wait_cycles(200);
    check_status_idle("after reclaiming every entry");
    release_withheld();
    drain();

    write_register(REG_VERDICT_TIMEOUT, TIMEOUT_RESET);
    queue_inbound(inbound_item(5, 0, next_pn(5, 0)));
    drain();
  endtask

  task automatic test_random();
    logic [31:0] value;
    int operation;
    int sa;
    bit slot;

    start_bench(12, 1);
    for (int extra = 12; extra < 16; extra++)
      install_key(extra, 0, 1, 1, 0);
    drain();
    sa_first = 0;
    sa_count = 16;
    ib_kind_mix = KIND_RANDOM;
    ib_percent = 60;
    ob_percent = 50;
    ib_mode = MODE_RANDOM;
    ob_mode = MODE_RANDOM;
    engine_rt_min = 4;
    engine_rt_max = 90;
    auth_fail_percent = 3;
    wrong_slot_percent = 3;
    write_register(REG_TX_THRESHOLD_HI, 32'h10);

    for (int round = 0; round < 600; round++) begin
      wait_cycles(40 + random_below(120));
      operation = random_below(10);
      sa = random_below(16);
      slot = random_below(2);
      case (operation)
        0, 1: install_key(sa, model.control[sa].live[0] ? (model.control[sa].live[1] ? slot : 1) : 0,
                          1 + random_below(50), 1 + random_below(50), 0, 1);
        2: retire_key(sa, slot, 0, 1);
        3: switch_transmit(sa, 0, 1);
        4: begin
          write_register(REG_VERDICT_TIMEOUT, 32'h300 + random_below(1024));
          read_register(REG_VERDICT_TIMEOUT, value);
        end
        5: begin
          write_register(REG_SA_SELECT, random_below(64));
          read_register(REG_SA_SELECT, value);
          read_register(REG_SA_CONTROL, value);
        end
        6: begin
          read_register(REG_STATUS, value);
          read_register(REG_ALARM_CAUSE, value);
          read_register(REG_CONFIG, value);
          read_register(8'(8'h24 + 4 * random_below(55)), value);
        end
        7: begin
          write_register(REG_ERROR_INJECT, {21'b0, 7'(random_below(128)), 1'b0, 1'b0, 2'(random_below(4))});
          read_register(REG_ERROR_INJECT, value);
          read_register(REG_TX_THRESHOLD_LO, value);
          read_register(REG_TX_THRESHOLD_HI, value);
        end
        8: if (command_queue.size() == 0 && inst_state == 0 && !inst_sending) begin
          int index = random_below(32);
          bit phase = random_below(2);
          if (index < model.entries && model.tracker[index].in_use)
            phase = !model.tracker[index].phase;
          push_verdict({phase, 5'(index)}, 1, random_below(2));
        end
        default: begin
          engine_rt_min = 2 + random_below(10);
          engine_rt_max = engine_rt_min + random_below(100);
          ib_percent = 20 + random_below(80);
          ob_percent = 20 + random_below(80);
        end
      endcase
      if (round % 100 == 0)
        note($sformatf("round %0d: %0d inbound, %0d outbound, %0d verdicts", round, ib_accepted, ob_accepted, vd_accepted));
    end
    stop_traffic();
    engine_rt_max = 0;
    drain();
    check_status_idle("after random traffic");
  endtask

  task automatic test_paced();
    longint ib_start;
    longint ob_start;
    real start_ns;
    int window;

    start_bench(64, 1);
    sa_first = 0;
    sa_count = 64;
    ib_kind_mix = KIND_MIXED;
    ib_pace = 1000.0 / 298.0 / period_ns;
    ob_pace = ib_pace;
    window = int'(2000.0 / period_ns);

    ib_next_offer = real'(now + 1);
    ob_next_offer = real'(now + 1);
    ib_mode = MODE_PACED;
    ob_mode = MODE_PACED;
    ib_start = ib_accepted;
    ob_start = ob_accepted;
    start_ns = $realtime;
    $display("FIGURE paced_start_ns %0.1f", start_ns);
    wait_cycles(window);
    $display("FIGURE paced_end_ns %0.1f", $realtime);
    note($sformatf("paced: %0d inbound and %0d outbound descriptors in %0.0f ns", ib_accepted - ib_start,
                   ob_accepted - ob_start, $realtime - start_ns));
    if (real'(ib_accepted - ib_start) < 0.97 * real'(window) / ib_pace ||
        real'(ob_accepted - ob_start) < 0.97 * real'(window) / ob_pace)
      fail("the partition fell behind the offered line rate");
    stop_traffic();
    drain();
    wait_cycles(20);

    $display("FIGURE idle_start_ns %0.1f", $realtime);
    wait_cycles(window);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
  endtask

  // Run selection

  initial begin
    int seed;
    real limit_ns;
    model = new(16);
    foreach (sa_locked[sa]) begin
      sa_locked[sa] = 0;
      sa_unlock_at[sa] = -1;
    end
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ {32'(seed), 32'(seed * 7919)};
    void'(random32());
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    limit_ns = 400000.0;
    fork
      begin
        #(limit_ns);
        $display("ERROR: watchdog expired after %0.0f ns", limit_ns);
        $display("BENCH FAIL (watchdog)");
        $finish;
      end
    join_none
    note("start");

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "full_rate": test_full_rate();
      "verdicts": test_verdicts();
      "install": test_install();
      "replay": test_replay();
      "threshold": test_threshold();
      "resets": test_resets();
      "shift": test_shift();
      "responses": test_responses();
      "random": test_random();
      "paced": test_paced();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(80);
    if (busy())
      fail("bench not idle at the end of the run");
`ifdef RKE_TB_PROBES
    note($sformatf("probes on %0d clock gates and %0d macros: %0d outbound contexts and %0d no_key drops against their reads, %0d gate openings",
                   rke_tb_probes::gates, rke_tb_probes::srams, rke_tb_probes::ob_reads, rke_tb_probes::ob_drops,
                   probe_gate_opens));
    if (rke_tb_probes::gates == 0 && rke_tb_probes::srams == 0)
      fail("RKE_TB_PROBES is defined, but no probe is bound");
`endif
    note($sformatf("done: %0d inbound, %0d outbound, %0d verdicts, %0d errors", ib_accepted, ob_accepted, vd_accepted, errors));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
