// Testbench design probes

// The probes bind to the clock gate wrapper and to the SRAM models, so only
// the extra benches of the sign-off configurations define RKE_TB_PROBES and
// include this file. A mutant's netlist is flat and keeps the SRAM instances
// alone, and a gate-level netlist keeps neither.
package rke_tb_probes;
  import rke_model_pkg::*;

  localparam int SRAMS = 5;
  localparam int SRAM_KEY0 = 0;
  localparam int SRAM_KEY1 = 1;
  localparam int SRAM_SALT = 2;
  localparam int SRAM_RX_STATE = 3;
  localparam int SRAM_TX_PN = 4;

  typedef string faults_t[$];

  logic test_mode = 1'b0;
  int gates = 0;
  int srams = 0;
  longint ob_reads = 0;
  longint ob_drops = 0;

  function automatic int find(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

  function automatic int index_after(string text, string part);
    int at = find(text, part);
    int value = 0;
    if (at < 0)
      return -1;
    for (int i = at + part.len(); i < text.len() && text.getc(i) inside {["0":"9"]}; i++)
      value = 10 * value + int'(text.getc(i) - "0");
    return value;
  endfunction

  function automatic int sram_role(string path);
    if (find(path, ".u_key0.") >= 0)
      return SRAM_KEY0;
    if (find(path, ".u_key1.") >= 0)
      return SRAM_KEY1;
    if (find(path, ".u_salt.") >= 0)
      return SRAM_SALT;
    if (find(path, ".u_rx_state.") >= 0)
      return SRAM_RX_STATE;
    if (find(path, ".u_tx_pn.") >= 0)
      return SRAM_TX_PN;
    return -1;
  endfunction

  // Hold an outbound context to the key and salt reads two cycles before it
  // The faults come back without a port name, which the top bench adds.
  function automatic faults_t outbound_faults(ob_ctx_t ctx, bit access[SRAMS], bit write[SRAMS]);
    faults_t faults;
    bit salt_read = access[SRAM_SALT] && !write[SRAM_SALT];
    bit own_key = access[ctx.key_slot ? SRAM_KEY1 : SRAM_KEY0];
    bit other_key = access[ctx.key_slot ? SRAM_KEY0 : SRAM_KEY1];

    if (!ctx.drop) begin
      ob_reads++;
      if (!salt_read || !own_key)
        faults.push_back($sformatf("outbound context for SA %0d slot %0d without its key and salt reads (key %0b salt %0b)",
                                   ctx.sa, ctx.key_slot, own_key, salt_read));
      if (other_key)
        faults.push_back($sformatf("outbound context for SA %0d read the key of slot %0d, which does not transmit", ctx.sa,
                                   !ctx.key_slot));
    end else if (ctx.reason == DROP_NO_KEY) begin
      ob_drops++;
      if (own_key || other_key || access[SRAM_SALT])
        faults.push_back($sformatf("outbound descriptor for SA %0d dropped as no_key by its control word, yet read the macros (key %0b %0b salt %0b)",
                                   ctx.sa, own_key, other_key, access[SRAM_SALT]));
    end
    return faults;
  endfunction
endpackage

// Check each clock gate in test mode
module rke_tb_gate_probe (
  input logic clk,
  input logic test_enable,
  input logic gated_clk
);
  int clock_edges = 0;
  int gated_edges = 0;

  initial
    rke_tb_probes::gates++;

  always @(posedge clk)
    clock_edges++;

  always @(posedge gated_clk)
    gated_edges++;

  always @(negedge clk) begin
    if (test_enable !== rke_tb_probes::test_mode)
      $error("clock gate test enable %b while test_mode is %b", test_enable, rke_tb_probes::test_mode);
    if (test_enable === 1'b1 && gated_edges != clock_edges)
      $error("clock gate passed %0d of %0d clock edges in test mode", gated_edges, clock_edges);
    clock_edges = 0;
    gated_edges = 0;
  end
endmodule

bind rke_clk_gate rke_tb_gate_probe u_tb_probe (.clk(clk), .test_enable(test_enable), .gated_clk(gated_clk));
