// Inbound selector

module rke_ib_sel (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         pin_reset_n,
  input  logic         slot_b,

  // Descriptor and context
  input  logic         ib_desc_valid,
  output logic         ib_desc_ready,
  // Reserved bits and SPI bits 31:16 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] ib_desc_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         ib_ctx_valid,
  output logic [399:0] ib_ctx_data,

  // Install slot
  input  logic         install_grant,
  input  logic         install_next,
  output logic         ambiguous_issue,

  // Control word
  output logic [5:0]   read_sa,
  input  logic [1:0]   ctrl_live,
  input  logic [15:0]  ctrl_tag0,
  input  logic [15:0]  ctrl_tag1,
  input  logic         ctrl_ipsec,
  input  logic         ctrl_old_slot,
  input  logic [3:0]   ctrl_gen0,
  input  logic [3:0]   ctrl_gen1,
  input  logic         ctrl_error,
  input  logic         ctrl_closed,

  // Tracker
  input  logic         free_any,
  input  logic [4:0]   free_index,
  input  logic         free_phase,
  output logic         alloc_valid,
  output logic [4:0]   alloc_index,
  output logic [5:0]   alloc_sa,
  output logic [55:0]  alloc_pn,
  output logic         alloc_slot,
  output logic         alloc_ambiguous,
  output logic [3:0]   alloc_gen0,
  output logic [3:0]   alloc_gen1,
  output logic         alloc_phase,

  // Key and salt reads
  output logic         key_read,
  output logic [5:0]   key_read_addr,
  input  logic [255:0] key0_rdata,
  input  logic [255:0] key1_rdata,
  input  logic [255:0] salt_rdata,

  // Alarms, closes and drops
  output logic         close_valid,
  output logic [5:0]   close_sa,
  output logic         code_error,
  output logic [7:0]   drop,
  output logic         busy
);

  localparam logic [2:0] DROP_NO_KEY  = 3'd0;
  localparam logic [2:0] DROP_PN      = 3'd1;
  localparam logic [2:0] DROP_CODE    = 3'd4;

  logic desc_accepted;

  assign desc_accepted = ib_desc_valid & ib_desc_ready;

  // Cycle 1, descriptor register and decision

  logic        s1_valid;
  logic [63:0] s1_pn;
  logic [15:0] s1_spi;
  logic [1:0]  s1_an;
  logic        s1_ipsec;
  logic        s1_tag_present;
  logic [5:0]  s1_sa;

  logic        hold;
  logic        issue;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= desc_accepted | (s1_valid & hold);
    end
  end

  always_ff @(posedge clk) begin
    if (desc_accepted) begin
      s1_pn <= ib_desc_data[63:0];
      s1_spi <= ib_desc_data[79:64];
      s1_an <= ib_desc_data[97:96];
      s1_ipsec <= ib_desc_data[98];
      s1_tag_present <= ib_desc_data[99];
      s1_sa <= ib_desc_data[105:100];
    end
  end

  // Read the control word of the stage 1 row in the B cycle
  assign read_sa = s1_sa;

  logic [15:0] tag;
  logic [1:0]  candidate;
  logic        ambiguous;
  logic        first_slot;
  logic        drop_now;
  logic [2:0]  drop_reason;

  // Find the candidate key slots
  assign tag = s1_ipsec ? s1_spi : {14'd0, s1_an};
  assign candidate[0] = ctrl_live[0] & (~s1_tag_present | (ctrl_ipsec == s1_ipsec && ctrl_tag0 == tag));
  assign candidate[1] = ctrl_live[1] & (~s1_tag_present | (ctrl_ipsec == s1_ipsec && ctrl_tag1 == tag));
  assign ambiguous = &candidate;
  assign first_slot = ambiguous ? ctrl_old_slot : candidate[1];

  // Apply the drop rules in priority order. A control word that fails its check is added in cycle 2, after the
  // closed flag and ahead of the others, so that the check is not in series with the decision.
  always_comb begin
    drop_now = 1'b1;
    if (ctrl_closed) begin
      drop_reason = DROP_NO_KEY;
    end else if (|s1_pn[63:56]) begin
      drop_reason = DROP_PN;
    end else if (candidate == 2'b00) begin
      drop_reason = DROP_NO_KEY;
    end else begin
      drop_now = 1'b0;
      drop_reason = DROP_NO_KEY;
    end
  end

  // Issue only in B cycles, and hold while the tracker is full or the install owns the next A cycle
  assign hold = s1_valid & (~slot_b | ~free_any | install_next);
  assign issue = s1_valid & ~hold;

  // The raw ambiguity lowers ready even when the packet is then dropped, which keeps it off the check path.
  assign ambiguous_issue = issue & ambiguous;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ib_desc_ready <= 1'b0;
    end else begin
      ib_desc_ready <= pin_reset_n & slot_b & ~install_grant & ~hold & ~ambiguous_issue;
    end
  end

  // Cycle 2, key and salt read, tracker write

  logic        s2_valid;
  logic        s2_decided_drop;
  logic [2:0]  s2_decided_reason;
  logic        s2_drop;
  logic [2:0]  s2_reason;
  logic        s2_slot;
  logic        s2_ambiguous;
  logic        s2_second;
  logic [4:0]  s2_index;
  logic        s2_phase;
  logic [5:0]  s2_sa;
  logic [55:0] s2_pn;
  logic [3:0]  s2_gen0;
  logic [3:0]  s2_gen1;
  logic        s2_error;
  logic        second_pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s2_valid <= 1'b0;
      second_pending <= 1'b0;
    end else begin
      s2_valid <= issue | second_pending;
      second_pending <= s2_valid & s2_ambiguous & ~s2_second & ~s2_error;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      s2_decided_drop <= drop_now;
      s2_decided_reason <= drop_reason;
      s2_slot <= first_slot;
      s2_ambiguous <= ambiguous & ~drop_now;
      s2_second <= 1'b0;
      s2_index <= free_index;
      s2_phase <= free_phase;
      s2_sa <= s1_sa;
      s2_pn <= s1_pn[55:0];
      s2_gen0 <= ctrl_gen0;
      s2_gen1 <= ctrl_gen1;
      s2_error <= ctrl_error & ~ctrl_closed;
    end else if (second_pending) begin
      s2_slot <= ~s2_slot;
      s2_second <= 1'b1;
      s2_error <= 1'b0;
    end
  end

  assign s2_drop = s2_decided_drop | s2_error;
  assign s2_reason = s2_error ? DROP_CODE : s2_decided_reason;

  // Read both keys and the salts in the following A cycle
  assign key_read = issue | second_pending;
  assign key_read_addr = second_pending ? s2_sa : s1_sa;

  assign alloc_valid = s2_valid & ~s2_drop & ~s2_second;
  assign alloc_index = s2_index;
  assign alloc_sa = s2_sa;
  assign alloc_pn = s2_pn;
  assign alloc_slot = s2_slot;
  assign alloc_ambiguous = s2_ambiguous;
  assign alloc_gen0 = s2_gen0;
  assign alloc_gen1 = s2_gen1;
  assign alloc_phase = s2_phase;

  assign close_valid = s2_valid & s2_error;
  assign close_sa = s2_sa;
  assign code_error = s2_valid & s2_error;

  // Cycle 3, context register

  logic [255:0] key;
  logic [95:0]  salt;
  logic [31:0]  ssci;

  assign key = s2_slot ? key1_rdata : key0_rdata;
  assign salt = s2_slot ? salt_rdata[223:128] : salt_rdata[95:0];
  assign ssci = s2_slot ? salt_rdata[255:224] : salt_rdata[127:96];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ib_ctx_valid <= 1'b0;
      drop <= 8'd0;
    end else begin
      ib_ctx_valid <= s2_valid;
      drop <= (s2_valid & s2_drop) ? (8'd1 << s2_reason) : 8'd0;
    end
  end

  // Load the context every cycle, since its data is defined only while the valid is high
  always_ff @(posedge clk) begin
    if (s2_drop) begin
      ib_ctx_data <= {3'd0, s2_reason, 1'b1, 3'd0, 390'd0};
    end else begin
      ib_ctx_data <= {3'd0, 3'd0, 1'b0, s2_second, s2_ambiguous, s2_slot, s2_phase, s2_index, ssci, salt, key};
    end
  end

  assign busy = s1_valid | s2_valid | second_pending | ib_ctx_valid | (|drop);

endmodule
