// Rekey engine partition

module rke_part #(
  parameter int IN_FLIGHT_ENTRIES = 12
) (
  input  logic         clk,
  input  logic         shift_clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  // Chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  // Inbound descriptor and context
  input  logic         ib_desc_valid,
  output logic         ib_desc_ready,
  input  logic [127:0] ib_desc_data,
  output logic         ib_ctx_valid,
  output logic [399:0] ib_ctx_data,

  // Verdict and commit result
  input  logic         vd_valid,
  output logic         vd_ready,
  input  logic [23:0]  vd_data,
  output logic         cm_valid,
  output logic [15:0]  cm_data,

  // Outbound descriptor and context
  input  logic         ob_desc_valid,
  output logic         ob_desc_ready,
  input  logic [127:0] ob_desc_data,
  output logic         ob_ctx_valid,
  output logic [463:0] ob_ctx_data,

  // Install broadcast
  input  logic         inst_valid,
  input  logic         inst_last,
  input  logic [63:0]  inst_data,
  output logic         inst_busy,

  // Register access
  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_rvalid,
  output logic [31:0]  reg_rdata,

  // Events, drops and alarm
  output logic         evt_valid,
  output logic [15:0]  evt_data,
  output logic [7:0]   drop_pulse,
  output logic         alarm
);

  localparam int ENTRIES = IN_FLIGHT_ENTRIES + 2;

  // Chains are stitched after placement
  assign scan_out = 16'd0;

  // Clock root

  logic root_clk;
  logic free_clk;
  logic gate_enable;
  logic pin_wake;
  logic pin_wake_q;
  logic wake;
  logic reset_n;
  logic busy;
  logic slot_b;

  // Register the pin valids on the ungated branch before they reach the gate. The gate's clock pin sits ahead of
  // the tree, so a pin valid taken straight to its enable would lose the whole tree latency.
  assign pin_wake = ib_desc_valid | ob_desc_valid | vd_valid | inst_valid | reg_valid | ~rst_n;

  always_ff @(posedge free_clk) begin
    pin_wake_q <= pin_wake;
  end

  // Keep every A cycle clocked, so that a closed gate always holds a B cycle with every ready low and no
  // descriptor or verdict can transfer while the gate is closed. The gate closes one cycle after the last work.
  always_ff @(posedge root_clk) begin
    wake <= ~reset_n | busy | slot_b;
  end

  assign gate_enable = pin_wake_q | ~reset_n | wake;

  rke_clk_root u_clk_root (
    .clk(clk),
    .shift_clk(shift_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .enable(gate_enable),
    .root_clk(root_clk),
    .free_clk(free_clk)
  );

  // Register the reset at the pin, the copy that resets every unit. The unit readies also fall from the pin
  // value, so that no ready is high in the first cycle of the units' reset.
  always_ff @(posedge root_clk) begin
    reset_n <= rst_n;
  end

  // Slot phase, B in the first cycle after reset

  always_ff @(posedge root_clk) begin
    if (!reset_n) begin
      slot_b <= 1'b1;
    end else begin
      slot_b <= ~slot_b;
    end
  end

  // Pin registers of the install and register ports

  logic        inst_valid_q;
  logic        inst_last_q;
  logic [63:0] inst_data_q;
  logic        reg_valid_q;
  logic        reg_write_q;
  logic [7:0]  reg_addr_q;
  logic [31:0] reg_wdata_q;

  // Take beats and requests on the ungated branch, because they do not wait for a ready and can arrive while the
  // gate is closed. The valids are not reset, so that a beat or request in the first cycle after reset reaches
  // its unit. The top holds both low while the core domain is in reset.
  always_ff @(posedge free_clk) begin
    inst_valid_q <= inst_valid;
    reg_valid_q <= reg_valid;
  end

  always_ff @(posedge free_clk) begin
    if (inst_valid) begin
      inst_last_q <= inst_last;
      inst_data_q <= inst_data;
    end
  end

  always_ff @(posedge free_clk) begin
    if (reg_valid) begin
      reg_write_q <= reg_write;
      reg_addr_q <= reg_addr;
      reg_wdata_q <= reg_wdata;
    end
  end

  // Macros

  logic [1:0]   key_ce;
  logic [1:0]   key_we;
  logic [5:0]   key0_addr;
  logic [5:0]   key1_addr;
  logic [255:0] key_wdata;
  logic [255:0] key0_rdata;
  logic [255:0] key1_rdata;
  logic         salt_ce;
  logic         salt_we;
  logic [5:0]   salt_addr;
  logic [255:0] salt_wdata;
  logic [255:0] salt_rdata;
  logic         rx_ce;
  logic         rx_we;
  logic [5:0]   rx_addr;
  logic [255:0] rx_wdata;
  logic [255:0] rx_rdata;
  logic         pn_ce;
  logic         pn_we;
  logic [6:0]   pn_addr;
  logic [63:0]  pn_wdata;
  logic [63:0]  pn_rdata;

  rke_sram_64x256 u_key0 (
    .clk(root_clk),
    .ce(key_ce[0]),
    .we(key_we[0]),
    .addr(key0_addr),
    .wdata(key_wdata),
    .rdata(key0_rdata)
  );

  rke_sram_64x256 u_key1 (
    .clk(root_clk),
    .ce(key_ce[1]),
    .we(key_we[1]),
    .addr(key1_addr),
    .wdata(key_wdata),
    .rdata(key1_rdata)
  );

  rke_sram_64x256 u_salt (
    .clk(root_clk),
    .ce(salt_ce),
    .we(salt_we),
    .addr(salt_addr),
    .wdata(salt_wdata),
    .rdata(salt_rdata)
  );

  rke_sram_64x256 u_rx_state (
    .clk(root_clk),
    .ce(rx_ce),
    .we(rx_we),
    .addr(rx_addr),
    .wdata(rx_wdata),
    .rdata(rx_rdata)
  );

  rke_sram_128x64 u_tx_pn (
    .clk(root_clk),
    .ce(pn_ce),
    .we(pn_we),
    .addr(pn_addr),
    .wdata(pn_wdata),
    .rdata(pn_rdata)
  );

  // Interconnect

  logic         install_request;
  logic         install_grant;
  logic         install_next;
  logic         ambiguous_issue;

  logic         pseudo_valid;
  logic [5:0]   pseudo_sa;
  logic         pseudo_slot;
  logic [55:0]  pseudo_lowest;
  logic [55:0]  pseudo_pn;

  logic [1:0]   inst_key_write;
  logic         inst_salt_read;
  logic         inst_salt_write;
  logic [5:0]   inst_row_addr;
  logic [255:0] inst_key_data;
  logic [255:0] inst_salt_data;

  logic         install_ctrl_read;
  logic         install_ctrl_next;
  logic         install_ctrl_valid;
  logic [2:0]   install_ctrl_command;
  logic         install_ctrl_clear;
  logic [5:0]   install_ctrl_sa;
  logic         install_ctrl_slot;
  logic [15:0]  install_ctrl_tag;
  logic         install_ctrl_ipsec;
  logic         installed;
  logic         install_busy;

  logic [5:0]   ib_read_sa;
  logic [5:0]   cm_next_sa;
  logic [5:0]   ob_read_sa;
  logic [5:0]   ob_update_next_sa;
  logic [1:0]   ctrl_live;
  logic [15:0]  ctrl_tag0;
  logic [15:0]  ctrl_tag1;
  logic         ctrl_ipsec;
  logic         ctrl_old_slot;
  logic [3:0]   ctrl_gen0;
  logic [3:0]   ctrl_gen1;
  logic         ctrl_error;
  logic         ctrl_closed;
  logic [31:0]  sa_control;

  logic [1:0]   ob_live;
  logic         ob_tx_slot;
  logic         ob_ctrl_error;
  logic         ob_closed;
  logic         update_valid;
  logic [5:0]   update_sa;
  logic         update_slot;
  logic         update_threshold;
  logic         update_exhausted;


  logic         free_any;
  logic [4:0]   free_index;
  logic         free_phase;
  logic         alloc_valid;
  logic [4:0]   alloc_index;
  logic [5:0]   alloc_sa;
  logic [55:0]  alloc_pn;
  logic         alloc_slot;
  logic         alloc_ambiguous;
  logic [3:0]   alloc_gen0;
  logic [3:0]   alloc_gen1;
  logic         alloc_phase;
  logic         lookup_valid;
  logic [4:0]   lookup_next_index;
  logic         lookup_phase;
  logic [5:0]   lookup_sa;
  logic         entry_match;
  logic         entry_error;
  logic [55:0]  entry_pn;
  logic         entry_slot;
  logic         entry_ambiguous;
  logic [3:0]   entry_gen0;
  logic [3:0]   entry_gen1;
  logic         reclaim_drop;
  logic [5:0]   in_use_count;

  logic         ib_key_read;
  logic [5:0]   ib_key_addr;
  logic [1:0]   ob_key_read;
  logic         ob_salt_read;
  logic [5:0]   ob_key_addr;
  logic         cm_read;
  logic [5:0]   cm_read_addr;
  logic         cm_write;
  logic [5:0]   cm_write_addr;
  logic [255:0] cm_write_data;
  logic         pn_read;
  logic [6:0]   pn_read_addr;
  logic         pn_write;
  logic [6:0]   pn_write_addr;
  logic [63:0]  pn_write_data;

  logic [55:0]  tx_threshold;
  logic [15:0]  verdict_timeout;
  logic [5:0]   sa_select;
  logic [3:0]   inject_armed;
  logic [6:0]   inject_bit;
  logic [3:0]   inject_done;

  logic         ib_close_valid;
  logic [5:0]   ib_close_sa;
  logic [1:0]   ob_close_valid;
  logic [11:0]  ob_close_sa;
  logic         cm_close_valid;
  logic [5:0]   cm_close_sa;
  logic         ib_code_error;
  logic [3:0]   ob_code_error;
  logic [3:0]   cm_code_error;
  logic [7:0]   ib_drop;
  logic [7:0]   ob_drop;
  logic [7:0]   cm_drop;

  logic         ctrl_event_valid;
  logic [2:0]   ctrl_event_type;
  logic [5:0]   ctrl_event_sa;
  logic         close_event_valid;
  logic [5:0]   close_event_sa;
  logic         close_event_ack;

  logic         ib_busy;
  logic         ob_busy;
  logic         cm_busy;
  logic         tracker_busy;
  logic         table_busy;
  logic         install_unit_busy;
  logic         regs_busy;

  // Units

  rke_ib_sel u_ib_sel (
    .clk(root_clk),
    .reset_n(reset_n),
    .pin_reset_n(rst_n),
    .slot_b(slot_b),
    .ib_desc_valid(ib_desc_valid),
    .ib_desc_ready(ib_desc_ready),
    .ib_desc_data(ib_desc_data),
    .ib_ctx_valid(ib_ctx_valid),
    .ib_ctx_data(ib_ctx_data),
    .install_grant(install_grant),
    .install_next(install_next),
    .ambiguous_issue(ambiguous_issue),
    .read_sa(ib_read_sa),
    .ctrl_live(ctrl_live),
    .ctrl_tag0(ctrl_tag0),
    .ctrl_tag1(ctrl_tag1),
    .ctrl_ipsec(ctrl_ipsec),
    .ctrl_old_slot(ctrl_old_slot),
    .ctrl_gen0(ctrl_gen0),
    .ctrl_gen1(ctrl_gen1),
    .ctrl_error(ctrl_error),
    .ctrl_closed(ctrl_closed),
    .free_any(free_any),
    .free_index(free_index),
    .free_phase(free_phase),
    .alloc_valid(alloc_valid),
    .alloc_index(alloc_index),
    .alloc_sa(alloc_sa),
    .alloc_pn(alloc_pn),
    .alloc_slot(alloc_slot),
    .alloc_ambiguous(alloc_ambiguous),
    .alloc_gen0(alloc_gen0),
    .alloc_gen1(alloc_gen1),
    .alloc_phase(alloc_phase),
    .key_read(ib_key_read),
    .key_read_addr(ib_key_addr),
    .key0_rdata(key0_rdata),
    .key1_rdata(key1_rdata),
    .salt_rdata(salt_rdata),
    .close_valid(ib_close_valid),
    .close_sa(ib_close_sa),
    .code_error(ib_code_error),
    .drop(ib_drop),
    .busy(ib_busy)
  );

  rke_inflight #(
    .ENTRIES(ENTRIES)
  ) u_inflight (
    .clk(root_clk),
    .reset_n(reset_n),
    .slot_b(slot_b),
    .test_mode(test_mode),
    .free_any(free_any),
    .free_index(free_index),
    .free_phase(free_phase),
    .alloc_valid(alloc_valid),
    .alloc_index(alloc_index),
    .alloc_sa(alloc_sa),
    .alloc_pn(alloc_pn),
    .alloc_slot(alloc_slot),
    .alloc_ambiguous(alloc_ambiguous),
    .alloc_gen0(alloc_gen0),
    .alloc_gen1(alloc_gen1),
    .alloc_phase(alloc_phase),
    .lookup_next_index(lookup_next_index),
    .lookup_valid(lookup_valid),
    .lookup_phase(lookup_phase),
    .lookup_sa(lookup_sa),
    .entry_match(entry_match),
    .entry_error(entry_error),
    .entry_pn(entry_pn),
    .entry_slot(entry_slot),
    .entry_ambiguous(entry_ambiguous),
    .entry_gen0(entry_gen0),
    .entry_gen1(entry_gen1),
    .timeout(verdict_timeout),
    .reclaim_drop(reclaim_drop),
    .inject_armed(inject_armed[3]),
    .inject_bit(inject_bit),
    .inject_done(inject_done[3]),
    .in_use_count(in_use_count),
    .busy(tracker_busy)
  );

  rke_commit u_commit (
    .clk(root_clk),
    .reset_n(reset_n),
    .pin_reset_n(rst_n),
    .slot_b(slot_b),
    .vd_valid(vd_valid),
    .vd_ready(vd_ready),
    .vd_data(vd_data),
    .cm_valid(cm_valid),
    .cm_data(cm_data),
    .install_grant(install_grant),
    .pseudo_valid(pseudo_valid),
    .pseudo_sa(pseudo_sa),
    .pseudo_slot(pseudo_slot),
    .pseudo_lowest(pseudo_lowest),
    .lookup_next_index(lookup_next_index),
    .lookup_valid(lookup_valid),
    .lookup_phase(lookup_phase),
    .lookup_sa(lookup_sa),
    .entry_match(entry_match),
    .entry_error(entry_error),
    .entry_pn(entry_pn),
    .entry_slot(entry_slot),
    .entry_ambiguous(entry_ambiguous),
    .entry_gen0(entry_gen0),
    .entry_gen1(entry_gen1),
    .next_sa(cm_next_sa),
    .ctrl_live(ctrl_live),
    .ctrl_gen0(ctrl_gen0),
    .ctrl_gen1(ctrl_gen1),
    .ctrl_error(ctrl_error),
    .rx_read(cm_read),
    .rx_read_addr(cm_read_addr),
    .rx_write(cm_write),
    .rx_write_addr(cm_write_addr),
    .rx_write_data(cm_write_data),
    .rx_rdata(rx_rdata),
    .inject_armed(inject_armed[0]),
    .inject_bit(inject_bit),
    .inject_done(inject_done[0]),
    .close_valid(cm_close_valid),
    .close_sa(cm_close_sa),
    .code_error(cm_code_error),
    .drop(cm_drop),
    .busy(cm_busy)
  );

  rke_ob u_ob (
    .clk(root_clk),
    .reset_n(reset_n),
    .pin_reset_n(rst_n),
    .slot_b(slot_b),
    .ob_desc_valid(ob_desc_valid),
    .ob_desc_ready(ob_desc_ready),
    .ob_desc_data(ob_desc_data),
    .ob_ctx_valid(ob_ctx_valid),
    .ob_ctx_data(ob_ctx_data),
    .install_grant(install_grant),
    .pseudo_valid(pseudo_valid),
    .pseudo_sa(pseudo_sa),
    .pseudo_slot(pseudo_slot),
    .pseudo_pn(pseudo_pn),
    .read_sa(ob_read_sa),
    .update_next_sa(ob_update_next_sa),
    .ctrl_live(ob_live),
    .ctrl_tx_slot(ob_tx_slot),
    .ctrl_error(ob_ctrl_error),
    .ctrl_closed(ob_closed),
    .update_valid(update_valid),
    .update_sa(update_sa),
    .update_slot(update_slot),
    .update_threshold(update_threshold),
    .update_exhausted(update_exhausted),
    .threshold(tx_threshold),
    .pn_read(pn_read),
    .pn_read_addr(pn_read_addr),
    .pn_write(pn_write),
    .pn_write_addr(pn_write_addr),
    .pn_write_data(pn_write_data),
    .pn_rdata(pn_rdata),
    .key_read(ob_key_read),
    .salt_read(ob_salt_read),
    .key_read_addr(ob_key_addr),
    .key0_rdata(key0_rdata),
    .key1_rdata(key1_rdata),
    .salt_rdata(salt_rdata),
    .inject_armed(inject_armed[1]),
    .inject_bit(inject_bit),
    .inject_done(inject_done[1]),
    .close_valid(ob_close_valid),
    .close_sa(ob_close_sa),
    .code_error(ob_code_error),
    .drop(ob_drop),
    .busy(ob_busy)
  );

  rke_sa_table u_sa_table (
    .clk(root_clk),
    .reset_n(reset_n),
    .slot_b(slot_b),
    .test_mode(test_mode),
    .ib_sa(ib_read_sa),
    .cm_next_sa(cm_next_sa),
    .ob_sa(ob_read_sa),
    .update_next_sa(install_ctrl_next ? install_ctrl_sa : ob_update_next_sa),
    .live(ctrl_live),
    .tag0(ctrl_tag0),
    .tag1(ctrl_tag1),
    .ipsec(ctrl_ipsec),
    .old_slot(ctrl_old_slot),
    .gen0(ctrl_gen0),
    .gen1(ctrl_gen1),
    .word_error(ctrl_error),
    .closed_now(ctrl_closed),
    .ob_live(ob_live),
    .ob_tx_slot(ob_tx_slot),
    .ob_error(ob_ctrl_error),
    .ob_closed(ob_closed),
    .update_valid(update_valid),
    .update_sa(update_sa),
    .update_slot(update_slot),
    .update_threshold(update_threshold),
    .update_exhausted(update_exhausted),
    .install_read(install_ctrl_read),
    .install_valid(install_ctrl_valid),
    .install_command(install_ctrl_command),
    .install_clear(install_ctrl_clear),
    .install_sa(install_ctrl_sa),
    .install_slot(install_ctrl_slot),
    .install_tag(install_ctrl_tag),
    .install_ipsec(install_ctrl_ipsec),
    .select_sa(sa_select),
    .sa_control(sa_control),
    .close_valid({cm_close_valid, ob_close_valid, ib_close_valid}),
    .close_sa({cm_close_sa, ob_close_sa, ib_close_sa}),
    .inject_armed(inject_armed[2]),
    .inject_bit(inject_bit),
    .inject_done(inject_done[2]),
    .event_valid(ctrl_event_valid),
    .event_type(ctrl_event_type),
    .event_sa(ctrl_event_sa),
    .close_event_valid(close_event_valid),
    .close_event_sa(close_event_sa),
    .close_event_ack(close_event_ack),
    .busy(table_busy)
  );

  rke_install u_install (
    .clk(root_clk),
    .reset_n(reset_n),
    .test_mode(test_mode),
    .inst_valid(inst_valid_q),
    .inst_last(inst_last_q),
    .inst_data(inst_data_q),
    .inst_busy(install_busy),
    .install_request(install_request),
    .install_grant(install_grant),
    .install_next(install_next),
    .pseudo_valid(pseudo_valid),
    .pseudo_sa(pseudo_sa),
    .pseudo_slot(pseudo_slot),
    .pseudo_lowest(pseudo_lowest),
    .pseudo_pn(pseudo_pn),
    .key_write(inst_key_write),
    .salt_read(inst_salt_read),
    .salt_write(inst_salt_write),
    .row_addr(inst_row_addr),
    .key_data(inst_key_data),
    .salt_data(inst_salt_data),
    .salt_rdata(salt_rdata),
    .ctrl_read(install_ctrl_read),
    .ctrl_next(install_ctrl_next),
    .ctrl_valid(install_ctrl_valid),
    .ctrl_command(install_ctrl_command),
    .ctrl_clear(install_ctrl_clear),
    .ctrl_sa(install_ctrl_sa),
    .ctrl_slot(install_ctrl_slot),
    .ctrl_tag(install_ctrl_tag),
    .ctrl_ipsec(install_ctrl_ipsec),
    .installed(installed),
    .busy(install_unit_busy)
  );

  assign inst_busy = install_busy;

  rke_mem_sched u_mem_sched (
    .clk(root_clk),
    .reset_n(reset_n),
    .slot_b(slot_b),
    .install_request(install_request),
    .ambiguous_issue(ambiguous_issue),
    .install_grant(install_grant),
    .ib_key_read(ib_key_read),
    .ib_addr(ib_key_addr),
    .ob_key_read(ob_key_read),
    .ob_salt_read(ob_salt_read),
    .ob_addr(ob_key_addr),
    .inst_key_write(inst_key_write),
    .inst_salt_read(inst_salt_read),
    .inst_salt_write(inst_salt_write),
    .inst_addr(inst_row_addr),
    .inst_key_data(inst_key_data),
    .inst_salt_data(inst_salt_data),
    .cm_read(cm_read),
    .cm_read_addr(cm_read_addr),
    .cm_write(cm_write),
    .cm_write_addr(cm_write_addr),
    .cm_write_data(cm_write_data),
    .pn_read(pn_read),
    .pn_read_addr(pn_read_addr),
    .pn_write(pn_write),
    .pn_write_addr(pn_write_addr),
    .pn_write_data(pn_write_data),
    .key_ce(key_ce),
    .key_we(key_we),
    .key0_addr(key0_addr),
    .key1_addr(key1_addr),
    .key_wdata(key_wdata),
    .salt_ce(salt_ce),
    .salt_we(salt_we),
    .salt_addr(salt_addr),
    .salt_wdata(salt_wdata),
    .rx_ce(rx_ce),
    .rx_we(rx_we),
    .rx_addr(rx_addr),
    .rx_wdata(rx_wdata),
    .pn_ce(pn_ce),
    .pn_we(pn_we),
    .pn_addr(pn_addr),
    .pn_wdata(pn_wdata)
  );

  rke_part_regs #(
    .IN_FLIGHT_ENTRIES(IN_FLIGHT_ENTRIES)
  ) u_part_regs (
    .clk(root_clk),
    .reset_n(reset_n),
    .reg_valid(reg_valid_q),
    .reg_write(reg_write_q),
    .reg_addr(reg_addr_q),
    .reg_wdata(reg_wdata_q),
    .reg_rvalid(reg_rvalid),
    .reg_rdata(reg_rdata),
    .tx_threshold(tx_threshold),
    .verdict_timeout(verdict_timeout),
    .sa_select(sa_select),
    .inject_armed(inject_armed),
    .inject_bit(inject_bit),
    .inject_done(inject_done),
    .sa_control(sa_control),
    .in_use_count(in_use_count),
    .install_busy(install_busy),
    .code_error({cm_code_error[3], ib_code_error, 2'b00} | ob_code_error | cm_code_error),
    .ib_drop(ib_drop),
    .ob_drop(ob_drop),
    .cm_drop(cm_drop),
    .reclaim_drop(reclaim_drop),
    .drop_pulse(drop_pulse),
    .ctrl_event_valid(ctrl_event_valid),
    .ctrl_event_type(ctrl_event_type),
    .ctrl_event_sa(ctrl_event_sa),
    .installed(installed),
    .installed_sa(install_ctrl_sa),
    .close_event_valid(close_event_valid),
    .close_event_sa(close_event_sa),
    .close_event_ack(close_event_ack),
    .evt_valid(evt_valid),
    .evt_data(evt_data),
    .alarm(alarm),
    .busy(regs_busy)
  );

  // Keep the clock running while any work is left or a ready is low in an A cycle
  assign busy = ib_busy | ob_busy | cm_busy | tracker_busy | table_busy | install_unit_busy | regs_busy
              | inst_valid_q | reg_valid_q
              | (~slot_b & ~(ib_desc_ready & ob_desc_ready & vd_ready));

endmodule
