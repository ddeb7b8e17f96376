// Rekey engine top

module rke_top (
  // Clocks, resets and modes
  input  logic           clk,
  input  logic           axi_clk,
  input  logic           test_clk,
  input  logic           shift_clk_run,
  input  logic           rst_n,
  input  logic           axi_rst_n,
  input  logic           test_mode,
  input  logic           scan_en,
  input  logic [7:0]     top_scan_in,
  output logic [7:0]     top_scan_out,

  // AXI4-Lite slave
  input  logic           s_axi_awvalid,
  output logic           s_axi_awready,
  input  logic [15:0]    s_axi_awaddr,
  input  logic [2:0]     s_axi_awprot,
  input  logic           s_axi_wvalid,
  output logic           s_axi_wready,
  input  logic [31:0]    s_axi_wdata,
  input  logic [3:0]     s_axi_wstrb,
  output logic           s_axi_bvalid,
  input  logic           s_axi_bready,
  output logic [1:0]     s_axi_bresp,
  input  logic           s_axi_arvalid,
  output logic           s_axi_arready,
  input  logic [15:0]    s_axi_araddr,
  input  logic [2:0]     s_axi_arprot,
  output logic           s_axi_rvalid,
  input  logic           s_axi_rready,
  output logic [31:0]    s_axi_rdata,
  output logic [1:0]     s_axi_rresp,
  output logic           irq,
  output logic           alarm,

  // Partition 0
  input  logic           p0_ib_desc_valid,
  output logic           p0_ib_desc_ready,
  input  logic [127:0]   p0_ib_desc_data,
  output logic           p0_ib_ctx_valid,
  output logic [399:0]   p0_ib_ctx_data,
  input  logic           p0_vd_valid,
  output logic           p0_vd_ready,
  input  logic [23:0]    p0_vd_data,
  output logic           p0_cm_valid,
  output logic [15:0]    p0_cm_data,
  input  logic           p0_ob_desc_valid,
  output logic           p0_ob_desc_ready,
  input  logic [127:0]   p0_ob_desc_data,
  output logic           p0_ob_ctx_valid,
  output logic [463:0]   p0_ob_ctx_data,
  input  logic [15:0]    p0_scan_in,
  output logic [15:0]    p0_scan_out,

  // Partition 1
  input  logic           p1_ib_desc_valid,
  output logic           p1_ib_desc_ready,
  input  logic [127:0]   p1_ib_desc_data,
  output logic           p1_ib_ctx_valid,
  output logic [399:0]   p1_ib_ctx_data,
  input  logic           p1_vd_valid,
  output logic           p1_vd_ready,
  input  logic [23:0]    p1_vd_data,
  output logic           p1_cm_valid,
  output logic [15:0]    p1_cm_data,
  input  logic           p1_ob_desc_valid,
  output logic           p1_ob_desc_ready,
  input  logic [127:0]   p1_ob_desc_data,
  output logic           p1_ob_ctx_valid,
  output logic [463:0]   p1_ob_ctx_data,
  input  logic [15:0]    p1_scan_in,
  output logic [15:0]    p1_scan_out,

  // Partition 2
  input  logic           p2_ib_desc_valid,
  output logic           p2_ib_desc_ready,
  input  logic [127:0]   p2_ib_desc_data,
  output logic           p2_ib_ctx_valid,
  output logic [399:0]   p2_ib_ctx_data,
  input  logic           p2_vd_valid,
  output logic           p2_vd_ready,
  input  logic [23:0]    p2_vd_data,
  output logic           p2_cm_valid,
  output logic [15:0]    p2_cm_data,
  input  logic           p2_ob_desc_valid,
  output logic           p2_ob_desc_ready,
  input  logic [127:0]   p2_ob_desc_data,
  output logic           p2_ob_ctx_valid,
  output logic [463:0]   p2_ob_ctx_data,
  input  logic [15:0]    p2_scan_in,
  output logic [15:0]    p2_scan_out,

  // Partition 3
  input  logic           p3_ib_desc_valid,
  output logic           p3_ib_desc_ready,
  input  logic [127:0]   p3_ib_desc_data,
  output logic           p3_ib_ctx_valid,
  output logic [399:0]   p3_ib_ctx_data,
  input  logic           p3_vd_valid,
  output logic           p3_vd_ready,
  input  logic [23:0]    p3_vd_data,
  output logic           p3_cm_valid,
  output logic [15:0]    p3_cm_data,
  input  logic           p3_ob_desc_valid,
  output logic           p3_ob_desc_ready,
  input  logic [127:0]   p3_ob_desc_data,
  output logic           p3_ob_ctx_valid,
  output logic [463:0]   p3_ob_ctx_data,
  input  logic [15:0]    p3_scan_in,
  output logic [15:0]    p3_scan_out,

  // Partition 4
  input  logic           p4_ib_desc_valid,
  output logic           p4_ib_desc_ready,
  input  logic [127:0]   p4_ib_desc_data,
  output logic           p4_ib_ctx_valid,
  output logic [399:0]   p4_ib_ctx_data,
  input  logic           p4_vd_valid,
  output logic           p4_vd_ready,
  input  logic [23:0]    p4_vd_data,
  output logic           p4_cm_valid,
  output logic [15:0]    p4_cm_data,
  input  logic           p4_ob_desc_valid,
  output logic           p4_ob_desc_ready,
  input  logic [127:0]   p4_ob_desc_data,
  output logic           p4_ob_ctx_valid,
  output logic [463:0]   p4_ob_ctx_data,
  input  logic [15:0]    p4_scan_in,
  output logic [15:0]    p4_scan_out,

  // Partition 5
  input  logic           p5_ib_desc_valid,
  output logic           p5_ib_desc_ready,
  input  logic [127:0]   p5_ib_desc_data,
  output logic           p5_ib_ctx_valid,
  output logic [399:0]   p5_ib_ctx_data,
  input  logic           p5_vd_valid,
  output logic           p5_vd_ready,
  input  logic [23:0]    p5_vd_data,
  output logic           p5_cm_valid,
  output logic [15:0]    p5_cm_data,
  input  logic           p5_ob_desc_valid,
  output logic           p5_ob_desc_ready,
  input  logic [127:0]   p5_ob_desc_data,
  output logic           p5_ob_ctx_valid,
  output logic [463:0]   p5_ob_ctx_data,
  input  logic [15:0]    p5_scan_in,
  output logic [15:0]    p5_scan_out,

  // Partition 6
  input  logic           p6_ib_desc_valid,
  output logic           p6_ib_desc_ready,
  input  logic [127:0]   p6_ib_desc_data,
  output logic           p6_ib_ctx_valid,
  output logic [399:0]   p6_ib_ctx_data,
  input  logic           p6_vd_valid,
  output logic           p6_vd_ready,
  input  logic [23:0]    p6_vd_data,
  output logic           p6_cm_valid,
  output logic [15:0]    p6_cm_data,
  input  logic           p6_ob_desc_valid,
  output logic           p6_ob_desc_ready,
  input  logic [127:0]   p6_ob_desc_data,
  output logic           p6_ob_ctx_valid,
  output logic [463:0]   p6_ob_ctx_data,
  input  logic [15:0]    p6_scan_in,
  output logic [15:0]    p6_scan_out,

  // Partition 7
  input  logic           p7_ib_desc_valid,
  output logic           p7_ib_desc_ready,
  input  logic [127:0]   p7_ib_desc_data,
  output logic           p7_ib_ctx_valid,
  output logic [399:0]   p7_ib_ctx_data,
  input  logic           p7_vd_valid,
  output logic           p7_vd_ready,
  input  logic [23:0]    p7_vd_data,
  output logic           p7_cm_valid,
  output logic [15:0]    p7_cm_data,
  input  logic           p7_ob_desc_valid,
  output logic           p7_ob_desc_ready,
  input  logic [127:0]   p7_ob_desc_data,
  output logic           p7_ob_ctx_valid,
  output logic [463:0]   p7_ob_ctx_data,
  input  logic [15:0]    p7_scan_in,
  output logic [15:0]    p7_scan_out
);

  logic             core_clk;
  logic             axi_root_clk;
  logic [3:0]       shift_clk;
  logic             core_rst_n;
  logic             axi_sync_rst_n;
  logic             axi_core_rst_n;

  logic             stage_write;
  logic [4:0]       stage_index;
  logic [31:0]      stage_wdata;
  logic [31:0]      stage_rdata;
  logic [8:0][63:0] staged;

  logic             request;
  logic [1:0]       request_kind;
  logic             request_write;
  logic [10:0]      request_addr;
  logic [31:0]      request_wdata;
  logic             core_busy;
  logic             ack;
  logic [31:0]      ack_rdata;
  logic             core_active;

  logic             install_go;
  logic             install_idle;
  logic             install_busy;
  logic [7:0]       bcast_inst_valid;
  logic             bcast_inst_last;
  logic [63:0]      bcast_inst_data;

  logic             event_pop;
  logic [11:0]      event_head;
  logic [7:0][8:0]  event_data;
  logic [4:0]       event_count;
  logic             event_lost;
  logic [2:0]       drop_reason;
  logic [7:0][31:0] drop_count;
  logic [7:0]       alarm_bits;

  logic [7:0]       reg_valid;
  logic             reg_write;
  logic [7:0]       reg_addr;
  logic [31:0]      reg_wdata;

  // Spine side of each partition's registers
  logic [7:0]       spine_inst_busy;
  logic [7:0]       spine_reg_rvalid;
  logic [7:0][31:0] spine_reg_rdata;
  logic [7:0]       spine_evt_valid;
  logic [7:0][15:0] spine_evt_data;
  logic [7:0][7:0]  spine_drop_pulse;
  logic [7:0]       spine_alarm;

  // Partition pins
  logic [7:0]       part_rst_n;
  logic [7:0]       part_inst_valid;
  logic [7:0]       part_inst_last;
  logic [7:0][63:0] part_inst_data;
  logic [7:0]       part_reg_valid;
  logic [7:0]       part_reg_write;
  logic [7:0][7:0]  part_reg_addr;
  logic [7:0][31:0] part_reg_wdata;
  logic [7:0]       part_inst_busy;
  logic [7:0]       part_reg_rvalid;
  logic [7:0][31:0] part_reg_rdata;
  logic [7:0]       part_evt_valid;
  logic [7:0][15:0] part_evt_data;
  logic [7:0][7:0]  part_drop_pulse;
  logic [7:0]       part_alarm;

  logic             unused_bits;

  // Hold the top's chains low until they are stitched
  assign top_scan_out = 8'h00;
  assign unused_bits = ^{top_scan_in, s_axi_awprot, s_axi_arprot, spine_evt_data};

  // Clocks
  rke_shift_gen u_shift_gen (
    .test_clk      (test_clk),
    .rst_n         (rst_n),
    .shift_clk_run (shift_clk_run),
    .shift_clk     (shift_clk)
  );

  rke_top_clk_root u_clk_root (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .shift_clk     (shift_clk[0]),
    .scan_en       (scan_en),
    .core_root_clk (core_clk),
    .axi_root_clk  (axi_root_clk)
  );

  // Reset synchronizers
  // The AXI domain takes a copy of the core reset as well, so that its ready
  // outputs fall as soon as rst_n is asserted.
  rke_sync u_core_rst_sync (
    .clk         (core_clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  rke_sync u_axi_rst_sync (
    .clk         (axi_root_clk),
    .async_rst_n (axi_rst_n),
    .sync_rst_n  (axi_sync_rst_n)
  );

  rke_sync u_axi_core_rst_sync (
    .clk         (axi_root_clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (axi_core_rst_n)
  );

  // AXI domain
  rke_axi_slave u_axi_slave (
    .clk           (axi_root_clk),
    .rst_n         (axi_sync_rst_n),
    .core_rst_n    (axi_core_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .core_active   (core_active),
    .install_busy  (install_busy),
    .event_count   (event_count),
    .event_lost    (event_lost),
    .alarm         (alarm_bits),
    .stage_write   (stage_write),
    .stage_index   (stage_index),
    .stage_wdata   (stage_wdata),
    .stage_rdata   (stage_rdata),
    .request       (request),
    .request_kind  (request_kind),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .core_busy     (core_busy),
    .ack           (ack),
    .ack_rdata     (ack_rdata),
    .irq           (irq)
  );

  // Staging on the core clock
  // The staged command is copied whole into the broadcaster, so the staging
  // registers run on clk, and only the write port (38 bits) crosses from
  // axi_clk instead of the 576-bit copy. An AXI write lasts one axi_clk cycle,
  // so clk writes the same word twice.
  rke_install_stage u_install_stage (
    .clk   (core_clk),
    .rst_n (axi_sync_rst_n),
    .write (stage_write),
    .index (stage_index),
    .wdata (stage_wdata),
    .rdata (stage_rdata),
    .beat  (staged)
  );

  // Core domain
  rke_top_regs u_top_regs (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .request       (request),
    .request_kind  (request_kind),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .core_busy     (core_busy),
    .ack           (ack),
    .ack_rdata     (ack_rdata),
    .core_active   (core_active),
    .event_pop     (event_pop),
    .event_head    (event_head),
    .event_count   (event_count),
    .drop_reason   (drop_reason),
    .drop_count    (drop_count),
    .install_idle  (install_idle),
    .install_go    (install_go),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rvalid    (spine_reg_rvalid),
    .reg_rdata     (spine_reg_rdata),
    .part_alarm    (spine_alarm),
    .alarm_bits    (alarm_bits),
    .alarm         (alarm)
  );

  // The broadcaster copies the staged command from the AXI domain in the
  // cycle it accepts INSTALL_GO, while the AXI side still holds its request,
  // so an AXI reset after that cannot change the command being sent.
  rke_install_bcast u_install_bcast (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .go         (install_go),
    .staged     (staged),
    .inst_busy  (spine_inst_busy),
    .idle       (install_idle),
    .busy       (install_busy),
    .inst_valid (bcast_inst_valid),
    .inst_last  (bcast_inst_last),
    .inst_data  (bcast_inst_data)
  );

  // Keep the association and type of each event, because bits 15:9 of
  // evt_data are zero
  for (genvar index = 0; index < 8; index++) begin : event_field
    assign event_data[index] = spine_evt_data[index][8:0];
  end

  rke_event_queue u_event_queue (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .evt_valid (spine_evt_valid),
    .evt_data  (event_data),
    .pop       (event_pop),
    .head      (event_head),
    .count     (event_count),
    .lost      (event_lost)
  );

  // Spine registers and drop counters beside each partition
  for (genvar index = 0; index < 8; index++) begin : slice
    rke_spine u_spine (
      .clk             (core_clk),
      .rst_n           (core_rst_n),
      .top_inst_valid  (bcast_inst_valid[index]),
      .top_inst_last   (bcast_inst_last),
      .top_inst_data   (bcast_inst_data),
      .top_reg_valid   (reg_valid[index]),
      .top_reg_write   (reg_write),
      .top_reg_addr    (reg_addr),
      .top_reg_wdata   (reg_wdata),
      .part_rst_n      (part_rst_n[index]),
      .part_inst_valid (part_inst_valid[index]),
      .part_inst_last  (part_inst_last[index]),
      .part_inst_data  (part_inst_data[index]),
      .part_reg_valid  (part_reg_valid[index]),
      .part_reg_write  (part_reg_write[index]),
      .part_reg_addr   (part_reg_addr[index]),
      .part_reg_wdata  (part_reg_wdata[index]),
      .part_inst_busy  (part_inst_busy[index]),
      .part_reg_rvalid (part_reg_rvalid[index]),
      .part_reg_rdata  (part_reg_rdata[index]),
      .part_evt_valid  (part_evt_valid[index]),
      .part_evt_data   (part_evt_data[index]),
      .part_drop_pulse (part_drop_pulse[index]),
      .part_alarm      (part_alarm[index]),
      .top_inst_busy   (spine_inst_busy[index]),
      .top_reg_rvalid  (spine_reg_rvalid[index]),
      .top_reg_rdata   (spine_reg_rdata[index]),
      .top_evt_valid   (spine_evt_valid[index]),
      .top_evt_data    (spine_evt_data[index]),
      .top_drop_pulse  (spine_drop_pulse[index]),
      .top_alarm       (spine_alarm[index])
    );

    rke_drop_counters u_drops (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .drop_pulse  (spine_drop_pulse[index]),
      .read_reason (drop_reason),
      .read_count  (drop_count[index])
    );
  end

  // Partitions
  // Shift phases: p0 to p3 take 0 to 3, p4 to p7 take 2, 3, 0 and 1.

  rke_part u_part0 (
    .clk           (clk),
    .shift_clk     (shift_clk[0]),
    .rst_n         (part_rst_n[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (p0_scan_in),
    .scan_out      (p0_scan_out),
    .ib_desc_valid (p0_ib_desc_valid),
    .ib_desc_ready (p0_ib_desc_ready),
    .ib_desc_data  (p0_ib_desc_data),
    .ib_ctx_valid  (p0_ib_ctx_valid),
    .ib_ctx_data   (p0_ib_ctx_data),
    .vd_valid      (p0_vd_valid),
    .vd_ready      (p0_vd_ready),
    .vd_data       (p0_vd_data),
    .cm_valid      (p0_cm_valid),
    .cm_data       (p0_cm_data),
    .ob_desc_valid (p0_ob_desc_valid),
    .ob_desc_ready (p0_ob_desc_ready),
    .ob_desc_data  (p0_ob_desc_data),
    .ob_ctx_valid  (p0_ob_ctx_valid),
    .ob_ctx_data   (p0_ob_ctx_data),
    .inst_valid    (part_inst_valid[0]),
    .inst_last     (part_inst_last[0]),
    .inst_data     (part_inst_data[0]),
    .inst_busy     (part_inst_busy[0]),
    .reg_valid     (part_reg_valid[0]),
    .reg_write     (part_reg_write[0]),
    .reg_addr      (part_reg_addr[0]),
    .reg_wdata     (part_reg_wdata[0]),
    .reg_rvalid    (part_reg_rvalid[0]),
    .reg_rdata     (part_reg_rdata[0]),
    .evt_valid     (part_evt_valid[0]),
    .evt_data      (part_evt_data[0]),
    .drop_pulse    (part_drop_pulse[0]),
    .alarm         (part_alarm[0])
  );

  rke_part u_part1 (
    .clk           (clk),
    .shift_clk     (shift_clk[1]),
    .rst_n         (part_rst_n[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (p1_scan_in),
    .scan_out      (p1_scan_out),
    .ib_desc_valid (p1_ib_desc_valid),
    .ib_desc_ready (p1_ib_desc_ready),
    .ib_desc_data  (p1_ib_desc_data),
    .ib_ctx_valid  (p1_ib_ctx_valid),
    .ib_ctx_data   (p1_ib_ctx_data),
    .vd_valid      (p1_vd_valid),
    .vd_ready      (p1_vd_ready),
    .vd_data       (p1_vd_data),
    .cm_valid      (p1_cm_valid),
    .cm_data       (p1_cm_data),
    .ob_desc_valid (p1_ob_desc_valid),
    .ob_desc_ready (p1_ob_desc_ready),
    .ob_desc_data  (p1_ob_desc_data),
    .ob_ctx_valid  (p1_ob_ctx_valid),
    .ob_ctx_data   (p1_ob_ctx_data),
    .inst_valid    (part_inst_valid[1]),
    .inst_last     (part_inst_last[1]),
    .inst_data     (part_inst_data[1]),
    .inst_busy     (part_inst_busy[1]),
    .reg_valid     (part_reg_valid[1]),
    .reg_write     (part_reg_write[1]),
    .reg_addr      (part_reg_addr[1]),
    .reg_wdata     (part_reg_wdata[1]),
    .reg_rvalid    (part_reg_rvalid[1]),
    .reg_rdata     (part_reg_rdata[1]),
    .evt_valid     (part_evt_valid[1]),
    .evt_data      (part_evt_data[1]),
    .drop_pulse    (part_drop_pulse[1]),
    .alarm         (part_alarm[1])
  );

  rke_part u_part2 (
    .clk           (clk),
    .shift_clk     (shift_clk[2]),
    .rst_n         (part_rst_n[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (p2_scan_in),
    .scan_out      (p2_scan_out),
    .ib_desc_valid (p2_ib_desc_valid),
    .ib_desc_ready (p2_ib_desc_ready),
    .ib_desc_data  (p2_ib_desc_data),
    .ib_ctx_valid  (p2_ib_ctx_valid),
    .ib_ctx_data   (p2_ib_ctx_data),
    .vd_valid      (p2_vd_valid),
    .vd_ready      (p2_vd_ready),
    .vd_data       (p2_vd_data),
    .cm_valid      (p2_cm_valid),
    .cm_data       (p2_cm_data),
    .ob_desc_valid (p2_ob_desc_valid),
    .ob_desc_ready (p2_ob_desc_ready),
    .ob_desc_data  (p2_ob_desc_data),
    .ob_ctx_valid  (p2_ob_ctx_valid),
    .ob_ctx_data   (p2_ob_ctx_data),
    .inst_valid    (part_inst_valid[2]),
    .inst_last     (part_inst_last[2]),
    .inst_data     (part_inst_data[2]),
    .inst_busy     (part_inst_busy[2]),
    .reg_valid     (part_reg_valid[2]),
    .reg_write     (part_reg_write[2]),
    .reg_addr      (part_reg_addr[2]),
    .reg_wdata     (part_reg_wdata[2]),
    .reg_rvalid    (part_reg_rvalid[2]),
    .reg_rdata     (part_reg_rdata[2]),
    .evt_valid     (part_evt_valid[2]),
    .evt_data      (part_evt_data[2]),
    .drop_pulse    (part_drop_pulse[2]),
    .alarm         (part_alarm[2])
  );

  rke_part u_part3 (
    .clk           (clk),
    .shift_clk     (shift_clk[3]),
    .rst_n         (part_rst_n[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (p3_scan_in),
    .scan_out      (p3_scan_out),
    .ib_desc_valid (p3_ib_desc_valid),
    .ib_desc_ready (p3_ib_desc_ready),
    .ib_desc_data  (p3_ib_desc_data),
    .ib_ctx_valid  (p3_ib_ctx_valid),
    .ib_ctx_data   (p3_ib_ctx_data),
    .vd_valid      (p3_vd_valid),
    .vd_ready      (p3_vd_ready),
    .vd_data       (p3_vd_data),
    .cm_valid      (p3_cm_valid),
    .cm_data       (p3_cm_data),
    .ob_desc_valid (p3_ob_desc_valid),
    .ob_desc_ready (p3_ob_desc_ready),
    .ob_desc_data  (p3_ob_desc_data),
    .ob_ctx_valid  (p3_ob_ctx_valid),
    .ob_ctx_data   (p3_ob_ctx_data),
    .inst_valid    (part_inst_valid[3]),
    .inst_last     (part_inst_last[3]),
    .inst_data     (part_inst_data[3]),
    .inst_busy     (part_inst_busy[3]),
    .reg_valid     (part_reg_valid[3]),
    .reg_write     (part_reg_write[3]),
    .reg_addr      (part_reg_addr[3]),
    .reg_wdata     (part_reg_wdata[3]),
    .reg_rvalid    (part_reg_rvalid[3]),
    .reg_rdata     (part_reg_rdata[3]),
    .evt_valid     (part_evt_valid[3]),
    .evt_data      (part_evt_data[3]),
    .drop_pulse    (part_drop_pulse[3]),
    .alarm         (part_alarm[3])
  );

  rke_part u_part4 (
    .clk           (clk),
    .shift_clk     (shift_clk[2]),
    .rst_n         (part_rst_n[4]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (p4_scan_in),
    .scan_out      (p4_scan_out),
    .ib_desc_valid (p4_ib_desc_valid),
    .ib_desc_ready (p4_ib_desc_ready),
    .ib_desc_data  (p4_ib_desc_data),
    .ib_ctx_valid  (p4_ib_ctx_valid),
    .ib_ctx_data   (p4_ib_ctx_data),
    .vd_valid      (p4_vd_valid),
    .vd_ready      (p4_vd_ready),
    .vd_data       (p4_vd_data),
    .cm_valid      (p4_cm_valid),
    .cm_data       (p4_cm_data),
    .ob_desc_valid (p4_ob_desc_valid),
    .ob_desc_ready (p4_ob_desc_ready),
    .ob_desc_data  (p4_ob_desc_data),
    .ob_ctx_valid  (p4_ob_ctx_valid),
    .ob_ctx_data   (p4_ob_ctx_data),
    .inst_valid    (part_inst_valid[4]),
    .inst_last     (part_inst_last[4]),
    .inst_data     (part_inst_data[4]),
    .inst_busy     (part_inst_busy[4]),
    .reg_valid     (part_reg_valid[4]),
    .reg_write     (part_reg_write[4]),
    .reg_addr      (part_reg_addr[4]),
    .reg_wdata     (part_reg_wdata[4]),
    .reg_rvalid    (part_reg_rvalid[4]),
    .reg_rdata     (part_reg_rdata[4]),
    .evt_valid     (part_evt_valid[4]),
    .evt_data      (part_evt_data[4]),
    .drop_pulse    (part_drop_pulse[4]),
    .alarm         (part_alarm[4])
  );

  rke_part u_part5 (
    .clk           (clk),
    .shift_clk     (shift_clk[3]),
    .rst_n         (part_rst_n[5]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (p5_scan_in),
    .scan_out      (p5_scan_out),
    .ib_desc_valid (p5_ib_desc_valid),
    .ib_desc_ready (p5_ib_desc_ready),
    .ib_desc_data  (p5_ib_desc_data),
    .ib_ctx_valid  (p5_ib_ctx_valid),
    .ib_ctx_data   (p5_ib_ctx_data),
    .vd_valid      (p5_vd_valid),
    .vd_ready      (p5_vd_ready),
    .vd_data       (p5_vd_data),
    .cm_valid      (p5_cm_valid),
    .cm_data       (p5_cm_data),
    .ob_desc_valid (p5_ob_desc_valid),
    .ob_desc_ready (p5_ob_desc_ready),
    .ob_desc_data  (p5_ob_desc_data),
    .ob_ctx_valid  (p5_ob_ctx_valid),
    .ob_ctx_data   (p5_ob_ctx_data),
    .inst_valid    (part_inst_valid[5]),
    .inst_last     (part_inst_last[5]),
    .inst_data     (part_inst_data[5]),
    .inst_busy     (part_inst_busy[5]),
    .reg_valid     (part_reg_valid[5]),
    .reg_write     (part_reg_write[5]),
    .reg_addr      (part_reg_addr[5]),
    .reg_wdata     (part_reg_wdata[5]),
    .reg_rvalid    (part_reg_rvalid[5]),
    .reg_rdata     (part_reg_rdata[5]),
    .evt_valid     (part_evt_valid[5]),
    .evt_data      (part_evt_data[5]),
    .drop_pulse    (part_drop_pulse[5]),
    .alarm         (part_alarm[5])
  );

  rke_part u_part6 (
    .clk           (clk),
    .shift_clk     (shift_clk[0]),
    .rst_n         (part_rst_n[6]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (p6_scan_in),
    .scan_out      (p6_scan_out),
    .ib_desc_valid (p6_ib_desc_valid),
    .ib_desc_ready (p6_ib_desc_ready),
    .ib_desc_data  (p6_ib_desc_data),
    .ib_ctx_valid  (p6_ib_ctx_valid),
    .ib_ctx_data   (p6_ib_ctx_data),
    .vd_valid      (p6_vd_valid),
    .vd_ready      (p6_vd_ready),
    .vd_data       (p6_vd_data),
    .cm_valid      (p6_cm_valid),
    .cm_data       (p6_cm_data),
    .ob_desc_valid (p6_ob_desc_valid),
    .ob_desc_ready (p6_ob_desc_ready),
    .ob_desc_data  (p6_ob_desc_data),
    .ob_ctx_valid  (p6_ob_ctx_valid),
    .ob_ctx_data   (p6_ob_ctx_data),
    .inst_valid    (part_inst_valid[6]),
    .inst_last     (part_inst_last[6]),
    .inst_data     (part_inst_data[6]),
    .inst_busy     (part_inst_busy[6]),
    .reg_valid     (part_reg_valid[6]),
    .reg_write     (part_reg_write[6]),
    .reg_addr      (part_reg_addr[6]),
    .reg_wdata     (part_reg_wdata[6]),
    .reg_rvalid    (part_reg_rvalid[6]),
    .reg_rdata     (part_reg_rdata[6]),
    .evt_valid     (part_evt_valid[6]),
    .evt_data      (part_evt_data[6]),
    .drop_pulse    (part_drop_pulse[6]),
    .alarm         (part_alarm[6])
  );

  rke_part u_part7 (
    .clk           (clk),
    .shift_clk     (shift_clk[1]),
    .rst_n         (part_rst_n[7]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (p7_scan_in),
    .scan_out      (p7_scan_out),
    .ib_desc_valid (p7_ib_desc_valid),
    .ib_desc_ready (p7_ib_desc_ready),
    .ib_desc_data  (p7_ib_desc_data),
    .ib_ctx_valid  (p7_ib_ctx_valid),
    .ib_ctx_data   (p7_ib_ctx_data),
    .vd_valid      (p7_vd_valid),
    .vd_ready      (p7_vd_ready),
    .vd_data       (p7_vd_data),
    .cm_valid      (p7_cm_valid),
    .cm_data       (p7_cm_data),
    .ob_desc_valid (p7_ob_desc_valid),
    .ob_desc_ready (p7_ob_desc_ready),
    .ob_desc_data  (p7_ob_desc_data),
    .ob_ctx_valid  (p7_ob_ctx_valid),
    .ob_ctx_data   (p7_ob_ctx_data),
    .inst_valid    (part_inst_valid[7]),
    .inst_last     (part_inst_last[7]),
    .inst_data     (part_inst_data[7]),
    .inst_busy     (part_inst_busy[7]),
    .reg_valid     (part_reg_valid[7]),
    .reg_write     (part_reg_write[7]),
    .reg_addr      (part_reg_addr[7]),
    .reg_wdata     (part_reg_wdata[7]),
    .reg_rvalid    (part_reg_rvalid[7]),
    .reg_rdata     (part_reg_rdata[7]),
    .evt_valid     (part_evt_valid[7]),
    .evt_data      (part_evt_data[7]),
    .drop_pulse    (part_drop_pulse[7]),
    .alarm         (part_alarm[7])
  );

endmodule
