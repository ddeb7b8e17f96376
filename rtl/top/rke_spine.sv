// Spine registers of one partition

module rke_spine (
  input  logic        clk,
  input  logic        rst_n,

  // From the top logic
  input  logic        top_inst_valid,
  input  logic        top_inst_last,
  input  logic [63:0] top_inst_data,
  input  logic        top_reg_valid,
  input  logic        top_reg_write,
  input  logic [7:0]  top_reg_addr,
  input  logic [31:0] top_reg_wdata,

  // To the partition
  output logic        part_rst_n,
  output logic        part_inst_valid,
  output logic        part_inst_last,
  output logic [63:0] part_inst_data,
  output logic        part_reg_valid,
  output logic        part_reg_write,
  output logic [7:0]  part_reg_addr,
  output logic [31:0] part_reg_wdata,

  // From the partition
  input  logic        part_inst_busy,
  input  logic        part_reg_rvalid,
  input  logic [31:0] part_reg_rdata,
  input  logic        part_evt_valid,
  input  logic [15:0] part_evt_data,
  input  logic [7:0]  part_drop_pulse,
  input  logic        part_alarm,

  // To the top logic
  output logic        top_inst_busy,
  output logic        top_reg_rvalid,
  output logic [31:0] top_reg_rdata,
  output logic        top_evt_valid,
  output logic [15:0] top_evt_data,
  output logic [7:0]  top_drop_pulse,
  output logic        top_alarm
);

  // Forward the core reset
  // This register has no reset of its own. It copies the synchronized
  // reset one cycle late, which is the partition's reset pipeline stage.
  // Every slice keeps its own copy of the outbound registers, because
  // synthesis otherwise merges the eight slices' equal registers into one
  // that drives all eight partitions across the spine.
  (* keep *) always_ff @(posedge clk) begin
    part_rst_n <= rst_n;
  end

  // Register requests toward the partition
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_inst_valid <= 1'b0;
      part_inst_last <= 1'b0;
      part_reg_valid <= 1'b0;
    end else begin
      part_inst_valid <= top_inst_valid;
      part_inst_last <= top_inst_last;
      part_reg_valid <= top_reg_valid;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    part_inst_data <= top_inst_data;
    part_reg_write <= top_reg_write;
    part_reg_addr <= top_reg_addr;
    part_reg_wdata <= top_reg_wdata;
  end

  // Register returns toward the top
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_inst_busy <= 1'b0;
      top_reg_rvalid <= 1'b0;
      top_evt_valid <= 1'b0;
      top_drop_pulse <= 8'h00;
      top_alarm <= 1'b0;
    end else begin
      top_inst_busy <= part_inst_busy;
      top_reg_rvalid <= part_reg_rvalid;
      top_evt_valid <= part_evt_valid;
      top_drop_pulse <= part_drop_pulse;
      top_alarm <= part_alarm;
    end
  end

  always_ff @(posedge clk) begin
    top_reg_rdata <= part_reg_rdata;
    top_evt_data <= part_evt_data;
  end

endmodule
