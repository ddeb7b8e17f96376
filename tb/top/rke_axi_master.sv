// AXI4-Lite bench master

`timescale 1ns / 1ps

module rke_axi_master (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  output logic        awvalid,
  input  logic        awready,
  output logic [15:0] awaddr,
  output logic [2:0]  awprot,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [15:0] araddr,
  output logic [2:0]  arprot,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  // Access shape, set by the bench between accesses
  int aw_lead = 0;
  int bready_delay = 0;
  int rready_delay = 0;
  real skew_ns = 0.25;

  // Handshake times, for the reset checks
  realtime aw_time;
  realtime w_time;
  realtime ar_time;
  realtime b_time;
  realtime r_time;
  int errors = 0;

  longint aw_count = 0;
  longint w_count = 0;
  longint b_count = 0;
  longint ar_count = 0;
  longint r_count = 0;

  initial begin
    awvalid = 0;
    awaddr = 0;
    awprot = 0;
    wvalid = 0;
    wdata = 0;
    wstrb = 0;
    bready = 0;
    arvalid = 0;
    araddr = 0;
    arprot = 0;
    rready = 0;
  end

  function automatic void protocol_error(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR: %0t axi: %s", $time, text);
  endfunction

  // Wait to the drive point after the next rising edge
  task automatic step();
    @(posedge axi_clk);
    #(skew_ns);
  endtask

  // Write: returns 1 when an AXI reset ended the access
  task automatic write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response, output bit aborted);
    bit aw_sent = 0;
    bit w_sent = 0;
    int wait_cycles = 0;

    aborted = 0;
    response = 2'bxx;
    awaddr = address;
    awprot = 3'($urandom);
    wdata = data;
    wstrb = strobe;

    // Send address and data, either one first by aw_lead cycles
    awvalid = (aw_lead >= 0);
    wvalid = (aw_lead <= 0);
    while (!(aw_sent && w_sent)) begin
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        aborted = 1;
        break;
      end
      if (awvalid && awready) begin
        aw_sent = 1;
        aw_time = $realtime;
      end
      if (wvalid && wready) begin
        w_sent = 1;
        w_time = $realtime;
      end
      wait_cycles++;
      #(skew_ns);
      if (aw_sent)
        awvalid = 0;
      if (w_sent)
        wvalid = 0;
      if (!aw_sent && wait_cycles >= -aw_lead)
        awvalid = 1;
      if (!w_sent && wait_cycles >= aw_lead)
        wvalid = 1;
    end

    // Take the response after bready_delay cycles
    if (!aborted) begin
      for (int i = 0; i < bready_delay; i++)
        step();
      bready = 1;
      forever begin
        @(posedge axi_clk);
        if (!axi_rst_n) begin
          aborted = 1;
          break;
        end
        if (bvalid) begin
          response = bresp;
          b_time = $realtime;
          break;
        end
      end
    end

    #(skew_ns);
    awvalid = 0;
    wvalid = 0;
    bready = 0;
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                      output bit aborted);
    aborted = 0;
    response = 2'bxx;
    data = 'x;
    araddr = address;
    arprot = 3'($urandom);
    arvalid = 1;
    forever begin
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        aborted = 1;
        break;
      end
      if (arready) begin
        ar_time = $realtime;
        break;
      end
    end
    #(skew_ns);
    arvalid = 0;

    if (!aborted) begin
      for (int i = 0; i < rready_delay; i++)
        step();
      rready = 1;
      forever begin
        @(posedge axi_clk);
        if (!axi_rst_n) begin
          aborted = 1;
          break;
        end
        if (rvalid) begin
          data = rdata;
          response = rresp;
          r_time = $realtime;
          break;
        end
      end
    end

    #(skew_ns);
    rready = 0;
  endtask

  // Protocol checks on the slave's outputs
  logic        bvalid_q = 0;
  logic        bready_q = 0;
  logic [1:0]  bresp_q;
  logic        rvalid_q = 0;
  logic        rready_q = 0;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;

  // The slave's outputs are registers with a synchronous reset, so the
  // first edge in reset may still show a response
  int reset_edges = 0;

  // Hold the handshake checks until the next AXI reset. On a netlist whose
  // slave registers are scan flops, shift mode leaves scan data in them, so
  // a response may be pending that no request asked for.
  bit handshake_hold = 0;

  function automatic void hold_until_reset();
    handshake_hold = 1;
  endfunction

  always @(posedge axi_clk) begin
    reset_edges = axi_rst_n ? 0 : reset_edges + 1;
    if (!axi_rst_n) begin
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
      handshake_hold = 0;
      if (reset_edges > 1 && (bvalid || rvalid))
        protocol_error("response valid during AXI reset");
    end else begin
      if (!handshake_hold) begin
        if (bvalid_q && !bready_q && (!bvalid || bresp != bresp_q))
          protocol_error("write response changed before bready");
        if (rvalid_q && !rready_q && (!rvalid || rdata != rdata_q || rresp != rresp_q))
          protocol_error("read response changed before rready");
        if (bvalid && (aw_count <= b_count || w_count <= b_count))
          protocol_error("write response before its address and data were accepted");
        if (rvalid && ar_count <= r_count)
          protocol_error("read response before its address was accepted");
      end
      if (awvalid && awready)
        aw_count++;
      if (wvalid && wready)
        w_count++;
      if (bvalid && bready)
        b_count++;
      if (arvalid && arready)
        ar_count++;
      if (rvalid && rready)
        r_count++;
      if ((bvalid && ^bresp === 1'bx) || (rvalid && (^rresp === 1'bx || ^rdata === 1'bx)))
        protocol_error("unknown bits in a response");
    end
    bvalid_q <= bvalid;
    bready_q <= bready;
    bresp_q <= bresp;
    rvalid_q <= rvalid;
    rready_q <= rready;
    rdata_q <= rdata;
    rresp_q <= rresp;
  end

endmodule
