// AXI4-Lite slave

module rke_axi_slave
  import rke_top_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // Core status
  input  logic        core_active,
  input  logic        install_busy,
  input  logic [4:0]  event_count,
  input  logic        event_lost,
  input  logic [7:0]  alarm,

  // Install staging
  output logic        stage_write,
  output logic [4:0]  stage_index,
  output logic [31:0] stage_wdata,
  input  logic [31:0] stage_rdata,

  // Requests to the core domain
  output logic        request,
  output logic [1:0]  request_kind,
  output logic        request_write,
  output logic [10:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        core_busy,
  input  logic        ack,
  input  logic [31:0] ack_rdata,

  output logic        irq
);

  typedef enum logic [2:0] {
    IDLE,
    CORE_REQUEST,
    CORE_WAIT,
    CORE_RESET,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  localparam logic [31:0] ID_VALUE = 32'h524b4501;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;
  localparam logic [7:0]  PART_LAST_OFFSET = 8'h20;

  state_t      state;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic        aw_fire;
  logic        w_fire;
  logic        ar_fire;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [15:0] aw_addr;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic [15:0] ar_addr;
  logic        read_first;
  logic        start_write;
  logic        start_read;
  logic [15:0] addr;
  logic        aligned;
  logic        hit_id;
  logic        hit_status;
  logic        hit_irq_enable;
  logic        hit_alarm;
  logic        hit_event;
  logic        hit_event_count;
  logic        hit_install_go;
  logic        hit_stage;
  logic        hit_partition;
  logic        hit_drops;
  logic        mapped;
  logic        write_allowed;
  logic        write_to_core;
  logic        read_from_core;
  logic [1:0]  kind;
  logic [31:0] local_rdata;
  logic        irq_enable;
  logic        core_lost;
  logic        read_reset;
  logic        write_reset;
  logic        held_reset;

  // Gate the handshake outputs with the resets
  // core_rst_n and rst_n are the AXI-domain synchronizer outputs, which fall
  // as soon as a reset port is asserted. The registers behind these outputs
  // clear only on later clock edges, so the synchronizers mask them at once,
  // whatever state they power up in.
  assign s_axi_awready = awready_q && rst_n && core_rst_n;
  assign s_axi_wready = wready_q && rst_n && core_rst_n;
  assign s_axi_arready = arready_q && rst_n && core_rst_n;
  assign s_axi_bvalid = bvalid_q && rst_n;
  assign s_axi_rvalid = rvalid_q && rst_n;

  assign aw_fire = s_axi_awvalid && s_axi_awready;
  assign w_fire = s_axi_wvalid && s_axi_wready;
  assign ar_fire = s_axi_arvalid && s_axi_arready;

  // Pick one transaction, alternating when a read and a write both wait
  assign start_write = (state == IDLE) && aw_held && w_held && (!ar_held || !read_first);
  assign start_read = (state == IDLE) && ar_held && !start_write;

  // Hold one address and one data beat of each channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
    end else begin
      aw_held <= aw_fire || (aw_held && !start_write);
      w_held <= w_fire || (w_held && !start_write);
      ar_held <= ar_fire || (ar_held && !start_read);
    end
  end

  always_ff @(posedge clk) begin
    if (aw_fire) begin
      aw_addr <= s_axi_awaddr;
    end
    if (w_fire) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
    if (ar_fire) begin
      ar_addr <= s_axi_araddr;
    end
  end

  // Raise ready for an empty holding register while the core is out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      awready_q <= core_active && !(aw_fire || (aw_held && !start_write));
      wready_q <= core_active && !(w_fire || (w_held && !start_write));
      arready_q <= core_active && !(ar_fire || (ar_held && !start_read));
    end
  end

  // Decode the address
  // A byte address that is not word aligned is unmapped. Partition offsets
  // above CONFIG (0x20) are unmapped too and never reach the core domain.
  assign addr = start_write ? aw_addr : ar_addr;
  assign aligned = (addr[1:0] == 2'b00);
  assign hit_id = (addr == 16'h0000);
  assign hit_status = (addr == 16'h0004);
  assign hit_irq_enable = (addr == 16'h0008);
  assign hit_alarm = (addr == 16'h000c);
  assign hit_event = (addr == 16'h0010);
  assign hit_event_count = (addr == 16'h0014);
  assign hit_install_go = (addr == 16'h0020);
  assign hit_stage = aligned && (addr[15:8] == 8'h01) && (addr[7:2] < 6'd18);
  assign hit_partition = aligned && (addr[15:11] == 5'b00010) && (addr[7:0] <= PART_LAST_OFFSET);
  assign hit_drops = aligned && (addr[15:8] == 8'h20);

  assign mapped = hit_id || hit_status || hit_irq_enable || hit_alarm || hit_event || hit_event_count
                  || hit_install_go || hit_stage || hit_partition || hit_drops;
  assign write_allowed = mapped && (w_strb == 4'hf);
  assign write_to_core = write_allowed && (hit_install_go || hit_partition);
  assign read_from_core = hit_event || hit_partition || hit_drops;

  always_comb begin
    if (hit_install_go) begin
      kind = KIND_INSTALL;
    end else if (hit_partition) begin
      kind = KIND_PARTITION;
    end else if (hit_drops) begin
      kind = KIND_DROPS;
    end else begin
      kind = KIND_EVENT;
    end
  end

  // Write the staging words
  assign stage_write = start_write && write_allowed && hit_stage;
  assign stage_index = addr[6:2];
  assign stage_wdata = w_data;

  // Read every local register
  // STATUS, ALARM and EVENT_COUNT show core-domain register levels. Each is
  // a plain one-period path from clk to axi_clk, and none is a pulse.
  always_comb begin
    local_rdata = 32'd0;
    if (hit_id) begin
      local_rdata = ID_VALUE;
    end
    if (hit_status) begin
      local_rdata = {29'd0, event_lost, (event_count != 5'd0), install_busy};
    end
    if (hit_irq_enable) begin
      local_rdata = {31'd0, irq_enable};
    end
    if (hit_alarm) begin
      local_rdata = {24'd0, alarm};
    end
    if (hit_event_count) begin
      local_rdata = {27'd0, event_count};
    end
    if (hit_stage) begin
      local_rdata = stage_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable <= 1'b0;
    end else if (start_write && write_allowed && hit_irq_enable) begin
      irq_enable <= w_data[0];
    end
  end

  // Serve the transaction
  assign core_lost = !core_rst_n || !core_active;

  // Mark a held access that meets a core reset
  // Ready is low while the core is lost, so a reset seen here began after
  // the access was accepted, and a partition access must then end in SLVERR.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_reset <= 1'b0;
      write_reset <= 1'b0;
    end else begin
      read_reset <= ar_held && !start_read && (read_reset || core_lost);
      write_reset <= (aw_held || w_held) && !start_write && (write_reset || core_lost);
    end
  end

  assign held_reset = core_lost || (start_write ? write_reset : read_reset);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      read_first <= 1'b0;
      request <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_write) begin
            read_first <= 1'b1;
            if (write_to_core && hit_partition && held_reset) begin
              state <= CORE_RESET;
            end else if (write_to_core) begin
              state <= CORE_REQUEST;
            end else begin
              state <= WRITE_RESPONSE;
              bvalid_q <= 1'b1;
            end
          end else if (start_read) begin
            read_first <= 1'b0;
            if (read_from_core && hit_partition && held_reset) begin
              state <= CORE_RESET;
            end else if (read_from_core) begin
              state <= CORE_REQUEST;
            end else begin
              state <= READ_RESPONSE;
              rvalid_q <= 1'b1;
            end
          end
        end
        // Raise request only while the core is active and idle, so that an
        // ack left over from an operation cut short by an AXI reset is never
        // taken for this one. Request and its fields then hold until ack.
        CORE_REQUEST: begin
          if (core_lost && request_kind == KIND_PARTITION) begin
            state <= CORE_RESET;
          end else if (!core_lost && !core_busy) begin
            state <= CORE_WAIT;
            request <= 1'b1;
          end
        end
        // A core reset while a partition register access is outstanding may
        // have lost its request or response, so withdraw it and answer with
        // SLVERR once the reset has ended. Other core accesses keep their
        // request and are served again after the reset.
        CORE_WAIT: begin
          if (ack) begin
            request <= 1'b0;
            if (request_write) begin
              state <= WRITE_RESPONSE;
              bvalid_q <= 1'b1;
            end else begin
              state <= READ_RESPONSE;
              rvalid_q <= 1'b1;
            end
          end else if (core_lost && request_kind == KIND_PARTITION) begin
            state <= CORE_RESET;
            request <= 1'b0;
          end
        end
        CORE_RESET: begin
          if (!core_lost) begin
            if (request_write) begin
              state <= WRITE_RESPONSE;
              bvalid_q <= 1'b1;
            end else begin
              state <= READ_RESPONSE;
              rvalid_q <= 1'b1;
            end
          end
        end
        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            state <= IDLE;
            bvalid_q <= 1'b0;
          end
        end
        default: begin
          if (s_axi_rready) begin
            state <= IDLE;
            rvalid_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // Capture the request fields and the response
  always_ff @(posedge clk) begin
    if (start_write || start_read) begin
      request_kind <= kind;
      request_write <= start_write;
      request_addr <= addr[10:0];
      request_wdata <= w_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axi_bresp <= OKAY;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= 32'd0;
    end else if (start_write) begin
      s_axi_bresp <= write_allowed ? OKAY : SLVERR;
    end else if (start_read) begin
      s_axi_rdata <= local_rdata;
      s_axi_rresp <= mapped ? OKAY : SLVERR;
    end else if (state == CORE_WAIT && ack) begin
      s_axi_rdata <= ack_rdata;
    end else if (state == CORE_RESET) begin
      s_axi_bresp <= SLVERR;
      s_axi_rresp <= SLVERR;
      s_axi_rdata <= 32'd0;
    end
  end

  // Raise the interrupt while events wait
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_enable && (event_count != 5'd0);
    end
  end

endmodule
