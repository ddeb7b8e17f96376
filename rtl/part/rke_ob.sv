// Outbound unit

module rke_ob (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         pin_reset_n,
  input  logic         slot_b,

  // Descriptor and context
  input  logic         ob_desc_valid,
  output logic         ob_desc_ready,
  // Reserved bits 127:6 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] ob_desc_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         ob_ctx_valid,
  output logic [463:0] ob_ctx_data,

  // Install slot and pseudo-descriptor
  input  logic         install_grant,
  input  logic         pseudo_valid,
  input  logic [5:0]   pseudo_sa,
  input  logic         pseudo_slot,
  input  logic [55:0]  pseudo_pn,

  // Control word
  output logic [5:0]   read_sa,
  output logic [5:0]   update_next_sa,
  input  logic [1:0]   ctrl_live,
  input  logic         ctrl_tx_slot,
  input  logic         ctrl_error,
  input  logic         ctrl_closed,
  output logic         update_valid,
  output logic [5:0]   update_sa,
  output logic         update_slot,
  output logic         update_threshold,
  output logic         update_exhausted,
  input  logic [55:0]  threshold,

  // Transmit PN macro
  output logic         pn_read,
  output logic [6:0]   pn_read_addr,
  output logic         pn_write,
  output logic [6:0]   pn_write_addr,
  output logic [63:0]  pn_write_data,
  input  logic [63:0]  pn_rdata,

  // Key and salt reads
  output logic [1:0]   key_read,
  output logic         salt_read,
  output logic [5:0]   key_read_addr,
  input  logic [255:0] key0_rdata,
  input  logic [255:0] key1_rdata,
  input  logic [255:0] salt_rdata,

  // Error injection
  input  logic         inject_armed,
  input  logic [6:0]   inject_bit,
  output logic         inject_done,

  // Alarms, closes and drops
  output logic [1:0]   close_valid,
  output logic [11:0]  close_sa,
  output logic [3:0]   code_error,
  output logic [7:0]   drop,
  output logic         busy
);

  localparam logic [2:0] DROP_NO_KEY      = 3'd0;
  localparam logic [2:0] DROP_CODE        = 3'd4;
  localparam logic [2:0] DROP_PN_EXHAUSTED = 3'd6;

  localparam logic [55:0] LAST_PN = '1;

  logic desc_accepted;

  assign desc_accepted = ob_desc_valid & ob_desc_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ob_desc_ready <= 1'b0;
    end else begin
      ob_desc_ready <= pin_reset_n & slot_b & ~install_grant;
    end
  end

  // Cycle 1, descriptor register and control word

  logic        s1_valid;
  logic        s1_pseudo;
  logic [5:0]  s1_sa;
  logic [5:0]  next_sa;
  logic        s1_slot;
  logic [55:0] s1_pn;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= desc_accepted | pseudo_valid;
    end
  end

  // Load the stage registers every cycle, because each stage reads them only in the cycle after the load
  always_ff @(posedge clk) begin
    s1_pseudo <= pseudo_valid;
    s1_sa <= next_sa;
    s1_slot <= pseudo_slot;
    s1_pn <= pseudo_pn;
  end

  // Name the row of stage 1 and read its control word in the B cycle
  assign next_sa = pseudo_valid ? pseudo_sa : ob_desc_data[5:0];
  assign read_sa = s1_sa;

  logic       slot;
  logic       s1_drop;
  logic [2:0] s1_reason;

  assign slot = s1_pseudo ? s1_slot : ctrl_tx_slot;
  assign s1_drop = ~s1_pseudo & (ctrl_error | ctrl_closed | ~ctrl_live[ctrl_tx_slot]);
  assign s1_reason = (ctrl_error & ~ctrl_closed) ? DROP_CODE : DROP_NO_KEY;

  // Address the transmit PN read in cycle 2
  assign pn_read = s1_valid & ~s1_pseudo;
  assign pn_read_addr = {s1_sa, slot};

  // Cycle 2, transmit PN read

  logic        s2_valid;
  logic        s2_pseudo;
  logic [5:0]  s2_sa;
  logic        s2_slot;
  logic        s2_drop;
  logic [2:0]  s2_reason;
  logic        s2_error;
  logic [55:0] s2_pn;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_pseudo <= s1_pseudo;
    s2_sa <= s1_sa;
    s2_slot <= slot;
    s2_drop <= s1_drop;
    s2_reason <= s1_reason;
    s2_error <= ~s1_pseudo & ctrl_error & ~ctrl_closed;
    s2_pn <= s1_pn;
  end

  // Read the transmit key and the salts in cycle 3
  assign key_read[0] = s2_valid & ~s2_pseudo & ~s2_drop & ~s2_slot;
  assign key_read[1] = s2_valid & ~s2_pseudo & ~s2_drop & s2_slot;
  assign salt_read = s2_valid & ~s2_pseudo & ~s2_drop;
  assign key_read_addr = s2_sa;

  // Stage 4 holds the previous slot's operation, which writes at the next edge

  logic       s4_valid;
  logic       s4_write;
  logic [5:0] s4_sa;
  logic       s4_slot;
  logic       s2_bypass;

  assign s2_bypass = s4_write & (s4_sa == s2_sa) & (s4_slot == s2_slot);

  // Cycle 3, check, compare and context

  logic        s3_valid;
  logic        s3_pseudo;
  logic [5:0]  s3_sa;
  logic        s3_slot;
  logic        s3_drop;
  logic [2:0]  s3_reason;
  logic        s3_bypass;
  logic [55:0] s3_pn;
  logic [63:0] s3_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_pseudo <= s2_pseudo;
    s3_sa <= s2_sa;
    s3_slot <= s2_slot;
    s3_drop <= s2_drop;
    s3_reason <= s2_reason;
    s3_bypass <= s2_bypass;
    s3_pn <= s2_pn;
  end

  always_ff @(posedge clk) begin
    s3_word <= pn_rdata;
  end

  assign update_next_sa = s3_sa;

  logic [63:0] bypass_word;
  logic        word_error;
  logic [55:0] next_pn;
  logic        exhausted;
  logic        over_threshold;
  logic        final_drop;
  logic [2:0]  final_reason;

  assign next_pn = s3_bypass ? bypass_word[55:0] : s3_word[55:0];

  // Check and compare the word read and the bypass word side by side, and choose between them last

  logic [1:0] source_error;
  logic [1:0] source_exhausted;
  logic [1:0] source_over;

  for (genvar source = 0; source < 2; source++) begin : g_source
    logic [63:0] source_word;

    assign source_word = (source == 1) ? bypass_word : s3_word;

    rke_code_chk #(
      .WIDTH(56)
    ) u_chk (
      .data(source_word[55:0]),
      .code(source_word[63:56]),
      .error(source_error[source])
    );

    assign source_exhausted[source] = source_word[55:0] == LAST_PN;
    assign source_over[source] = source_word[55:0] >= threshold;
  end

  assign word_error = source_error[s3_bypass];
  assign exhausted = source_exhausted[s3_bypass];
  assign over_threshold = source_over[s3_bypass];

  always_comb begin
    final_drop = 1'b1;
    if (s3_drop) begin
      final_reason = s3_reason;
    end else if (word_error) begin
      final_reason = DROP_CODE;
    end else if (exhausted) begin
      final_reason = DROP_PN_EXHAUSTED;
    end else begin
      final_drop = 1'b0;
      final_reason = 3'd0;
    end
  end

  logic [255:0] key;
  logic [95:0]  salt;
  logic [31:0]  ssci;

  assign key = s3_slot ? key1_rdata : key0_rdata;
  assign salt = s3_slot ? salt_rdata[223:128] : salt_rdata[95:0];
  assign ssci = s3_slot ? salt_rdata[255:224] : salt_rdata[127:96];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ob_ctx_valid <= 1'b0;
      drop <= 8'd0;
    end else begin
      ob_ctx_valid <= s3_valid & ~s3_pseudo;
      drop <= (s3_valid & ~s3_pseudo & final_drop) ? (8'd1 << final_reason) : 8'd0;
    end
  end

  // Load the context every cycle, since its data is defined only while the valid is high
  always_ff @(posedge clk) begin
    if (final_drop) begin
      ob_ctx_data <= {5'd0, final_reason, 1'b1, s3_slot, s3_sa, 448'd0};
    end else begin
      ob_ctx_data <= {5'd0, 3'd0, 1'b0, s3_slot, s3_sa, 8'd0, next_pn, ssci, salt, key};
    end
  end

  // Cycle 4, increment, encode and write

  logic        s4_pseudo;
  logic [55:0] s4_value;
  logic        s4_threshold;
  logic        s4_exhausted;
  logic        s4_word_error;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s4_valid <= 1'b0;
      s4_write <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_write <= s3_valid & (s3_pseudo | ~final_drop);
    end
  end

  always_ff @(posedge clk) begin
    s4_pseudo <= s3_pseudo;
    s4_sa <= s3_sa;
    s4_slot <= s3_slot;
    s4_value <= s3_pseudo ? s3_pn : next_pn;
    s4_threshold <= ~s3_pseudo & ~final_drop & over_threshold;
    s4_exhausted <= ~s3_pseudo & ~s3_drop & ~word_error & exhausted;
    s4_word_error <= ~s3_pseudo & ~s3_drop & word_error;
  end

  logic [55:0] stored_pn;
  logic [7:0]  stored_code;
  logic        inject_hit;

  assign stored_pn = s4_pseudo ? s4_value : s4_value + 56'd1;

  rke_code_enc #(
    .WIDTH(56)
  ) u_enc (
    .data(stored_pn),
    .code(stored_code)
  );

  // Invert the armed bit after encoding
  assign inject_hit = s4_write & inject_armed;
  assign pn_write_data = {stored_code, stored_pn} ^ (64'(inject_hit) << inject_bit);
  assign inject_done = inject_hit;

  assign pn_write = s4_write;
  assign pn_write_addr = {s4_sa, s4_slot};

  // The bypass word is used only in the cycle after it is loaded
  always_ff @(posedge clk) begin
    bypass_word <= pn_write_data;
  end

  // Request the control word update for the threshold and the last PN
  assign update_valid = s4_valid & (s4_threshold | s4_exhausted);
  assign update_sa = s4_sa;
  assign update_slot = s4_slot;
  assign update_threshold = s4_threshold;
  assign update_exhausted = s4_exhausted;

  // Close on a failed control word (cycle 2) or transmit PN word (cycle 4)
  assign close_valid = {s4_valid & s4_word_error, s2_valid & s2_error};
  assign close_sa = {s4_sa, s2_sa};
  assign code_error = {1'b0, s2_valid & s2_error, s4_valid & s4_word_error, 1'b0};

  assign busy = s1_valid | s2_valid | s3_valid | s4_valid | ob_ctx_valid | (|drop);

  // Check the bypass against the write that has just happened
  logic       written;
  logic [6:0] written_addr;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      written <= 1'b0;
    end else begin
      written <= pn_write;
    end
    written_addr <= pn_write_addr;
  end

  // Hold the checks off until a first reset, because a random start state can break them
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && reset_seen && s3_valid && !s3_pseudo) begin
      assert (s3_bypass == (written && (written_addr == {s3_sa, s3_slot})))
        else $error("transmit PN bypass taken %0b for row %0d", s3_bypass, {s3_sa, s3_slot});
    end
  end

endmodule
