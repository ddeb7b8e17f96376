// Commit unit

module rke_commit (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         pin_reset_n,
  input  logic         slot_b,

  // Verdict and commit result
  input  logic         vd_valid,
  output logic         vd_ready,
  // Reserved bits 23:8 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]  vd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         cm_valid,
  output logic [15:0]  cm_data,

  // Install slot and pseudo-verdict
  input  logic         install_grant,
  input  logic         pseudo_valid,
  input  logic [5:0]   pseudo_sa,
  input  logic         pseudo_slot,
  input  logic [55:0]  pseudo_lowest,

  // Tracker lookup
  output logic         lookup_valid,
  output logic [4:0]   lookup_next_index,
  output logic         lookup_phase,
  input  logic [5:0]   lookup_sa,
  input  logic         entry_match,
  input  logic         entry_error,
  input  logic [55:0]  entry_pn,
  input  logic         entry_slot,
  input  logic         entry_ambiguous,
  input  logic [3:0]   entry_gen0,
  input  logic [3:0]   entry_gen1,

  // Control word
  output logic [5:0]   next_sa,
  input  logic [1:0]   ctrl_live,
  input  logic [3:0]   ctrl_gen0,
  input  logic [3:0]   ctrl_gen1,
  input  logic         ctrl_error,

  // Receive-state macro
  output logic         rx_read,
  output logic [5:0]   rx_read_addr,
  output logic         rx_write,
  output logic [5:0]   rx_write_addr,
  output logic [255:0] rx_write_data,
  input  logic [255:0] rx_rdata,

  // Error injection
  input  logic         inject_armed,
  input  logic [6:0]   inject_bit,
  output logic         inject_done,

  // Alarms, closes and drops
  output logic         close_valid,
  output logic [5:0]   close_sa,
  output logic [3:0]   code_error,
  output logic [7:0]   drop,
  output logic         busy
);

  localparam logic [2:0] REASON_NONE    = 3'd0;
  localparam logic [2:0] REASON_REPLAY  = 3'd1;
  localparam logic [2:0] REASON_LATE    = 3'd2;
  localparam logic [2:0] REASON_CODE    = 3'd3;
  localparam logic [2:0] REASON_AUTH    = 3'd4;
  localparam logic [2:0] REASON_RETIRED = 3'd5;
  localparam logic [2:0] REASON_STALE   = 3'd6;

  localparam logic [3:0] KIND_RECEIVE = 4'b0001;
  localparam logic [3:0] KIND_CONTROL = 4'b0100;
  localparam logic [3:0] KIND_TRACKER = 4'b1000;

  logic verdict_accepted;

  assign verdict_accepted = vd_valid & vd_ready;

  // Cycle 1, verdict register and tracker lookup

  logic        s1_valid;
  logic        s1_pseudo;
  logic [4:0]  s1_index;
  logic        s1_phase;
  logic        s1_pass;
  logic        s1_slot;
  logic [5:0]  s1_sa;
  logic [55:0] s1_lowest;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      vd_ready <= 1'b0;
      s1_valid <= 1'b0;
    end else begin
      vd_ready <= pin_reset_n & slot_b & ~install_grant;
      s1_valid <= verdict_accepted | pseudo_valid;
    end
  end

  // Load the stage registers every cycle, because each stage reads them only in the cycle after the load
  always_ff @(posedge clk) begin
    s1_pseudo <= pseudo_valid;
    s1_sa <= pseudo_sa;
    s1_lowest <= pseudo_lowest;
    s1_index <= vd_data[4:0];
    s1_phase <= vd_data[5];
    s1_pass <= vd_data[6];
    s1_slot <= pseudo_valid ? pseudo_slot : vd_data[7];
  end

  assign lookup_valid = s1_valid & ~s1_pseudo;
  assign lookup_next_index = vd_data[4:0];
  assign lookup_phase = s1_phase;

  // Address the receive-state read in cycle 2
  assign rx_read = s1_valid;
  assign rx_read_addr = s1_pseudo ? s1_sa : lookup_sa;
  assign next_sa = rx_read_addr;

  // Cycle 2, entry and control word checks

  logic        s2_valid;
  logic        s2_pseudo;
  logic        s2_pass;
  logic        s2_slot;
  logic [5:0]  s2_tag;
  logic [5:0]  s2_sa;
  logic [55:0] s2_lowest;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_pseudo <= s1_pseudo;
    s2_pass <= s1_pass;
    s2_slot <= s1_slot;
    s2_tag <= {s1_phase, s1_index};
    s2_sa <= rx_read_addr;
    s2_lowest <= s1_lowest;
  end


  logic       generation_ok;
  logic       slot_ok;
  logic       retired;
  logic       s2_reject;
  logic [2:0] s2_reason;
  logic [3:0] s2_kind;

  assign generation_ok = s2_slot ? (ctrl_gen1 == entry_gen1) : (ctrl_gen0 == entry_gen0);
  assign slot_ok = entry_ambiguous | (s2_slot == entry_slot);
  assign retired = ~slot_ok | ~ctrl_live[s2_slot] | ~generation_ok;

  // Apply the first four rules in priority order. The control word check joins in cycle 3.
  always_comb begin
    s2_reject = 1'b1;
    s2_kind = 4'b0000;
    if (!entry_match) begin
      s2_reason = REASON_STALE;
    end else if (entry_error) begin
      s2_reason = REASON_CODE;
      s2_kind = KIND_TRACKER;
    end else if (!s2_pass) begin
      s2_reason = REASON_AUTH;
    end else if (retired) begin
      s2_reason = REASON_RETIRED;
    end else begin
      s2_reject = 1'b0;
      s2_reason = REASON_NONE;
    end
  end

  // Stage 4 holds the previous slot's operation, which writes at the next edge

  logic         s4_valid;
  logic         s4_write;
  logic         s4_pseudo;
  logic [5:0]   s4_sa;
  logic         s4_slot;
  logic         s2_bypass;

  assign s2_bypass = s4_valid & s4_write & (s4_sa == s2_sa);

  // Cycle 3, row check and window compare

  logic         s3_valid;
  logic         s3_pseudo;
  logic         s3_slot;
  logic [5:0]   s3_sa;
  logic [5:0]   s3_entry_sa;
  logic [5:0]   s3_tag;
  logic [55:0]  s3_pn;
  logic [55:0]  s3_advanced;
  logic         s3_reject;
  logic [2:0]   s3_reason;
  logic [3:0]   s3_kind;
  logic         s3_bypass;
  logic         s3_ctrl_error;
  logic [55:0]  s3_lowest;
  logic [127:0] s3_half;
  logic [127:0] s3_other;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_pseudo <= s2_pseudo;
    s3_slot <= s2_slot;
    s3_sa <= s2_sa;
    s3_entry_sa <= entry_match ? s2_sa : 6'd0;
    s3_tag <= s2_tag;
    s3_pn <= entry_pn;
    s3_advanced <= entry_pn - 56'd63;
    s3_reject <= s2_reject & ~s2_pseudo;
    s3_reason <= s2_reason;
    s3_kind <= s2_pseudo ? 4'b0000 : s2_kind;
    s3_bypass <= s2_bypass;
    s3_ctrl_error <= ctrl_error;
    s3_lowest <= s2_lowest;
  end

  // Take the verdict's half of the row as it leaves the macro
  always_ff @(posedge clk) begin
    s3_half <= s2_slot ? rx_rdata[255:128] : rx_rdata[127:0];
    s3_other <= s2_slot ? rx_rdata[127:0] : rx_rdata[255:128];
  end

  // Place the PN against the window of the row read and of the bypass register side by side, and choose
  // between them last. This keeps the bypass select out of the check and the compare.

  logic [127:0] bypass_half;
  logic [127:0] bypass_other;
  logic [119:0] half;
  logic [127:0] other_half;
  logic [1:0]   source_error;
  logic [56:0]  source_distance [2];
  logic [1:0]   source_late;
  logic [1:0]   source_ahead;
  logic [1:0]   source_replay;

  assign half = s3_bypass ? bypass_half[119:0] : s3_half[119:0];
  assign other_half = s3_bypass ? bypass_other : s3_other;

  for (genvar source = 0; source < 2; source++) begin : g_source
    logic [127:0] source_half;
    logic [63:0]  source_window;

    assign source_half = (source == 1) ? bypass_half : s3_half;
    assign source_window = source_half[119:56];

    rke_code_chk #(
      .WIDTH(120)
    ) u_half_chk (
      .data(source_half[119:0]),
      .code(source_half[127:120]),
      .error(source_error[source])
    );

    assign source_distance[source] = {1'b0, s3_pn} - {1'b0, source_half[55:0]};
    assign source_late[source] = source_distance[source][56];
    assign source_ahead[source] = ~source_late[source] & (|source_distance[source][55:6]);
    assign source_replay[source] = ~source_late[source] & ~source_ahead[source]
                                 & source_window[source_distance[source][5:0]];
  end

  logic [55:0] lowest;
  logic [63:0] window;
  logic [55:0] distance;
  logic        half_error;
  logic        late;
  logic        ahead;
  logic        replay;

  assign lowest = half[55:0];
  assign window = half[119:56];
  assign distance = source_distance[s3_bypass][55:0];
  assign half_error = source_error[s3_bypass];
  assign late = source_late[s3_bypass];
  assign ahead = source_ahead[s3_bypass];
  assign replay = source_replay[s3_bypass];

  logic       s3_accept;
  logic [2:0] s3_final_reason;
  logic [3:0] s3_final_kind;

  // Finish the decision with the receive-state rules
  always_comb begin
    s3_accept = 1'b0;
    s3_final_kind = s3_kind;
    if (s3_reject) begin
      s3_final_reason = s3_reason;
    end else if (s3_pseudo) begin
      s3_final_reason = REASON_NONE;
    end else if (s3_ctrl_error) begin
      s3_final_reason = REASON_CODE;
      s3_final_kind = KIND_CONTROL;
    end else if (half_error) begin
      s3_final_reason = REASON_CODE;
      s3_final_kind = KIND_RECEIVE;
    end else if (late) begin
      s3_final_reason = REASON_LATE;
    end else if (replay) begin
      s3_final_reason = REASON_REPLAY;
    end else begin
      s3_final_reason = REASON_NONE;
      s3_accept = 1'b1;
    end
  end

  // Cycle 4, new half and write data

  logic         s4_accept;
  logic [2:0]   s4_reason;
  logic [3:0]   s4_kind;
  logic [5:0]   s4_entry_sa;
  logic [5:0]   s4_tag;
  logic [127:0] s4_other;
  logic [55:0]  s4_lowest;
  logic [63:0]  s4_window;
  logic [55:0]  s4_advanced;
  logic         s4_ahead;
  logic         s4_far;
  logic [5:0]   s4_offset;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s4_valid <= 1'b0;
      s4_write <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_write <= s3_valid & (s3_pseudo | s3_accept);
    end
  end

  always_ff @(posedge clk) begin
    s4_pseudo <= s3_pseudo;
    s4_accept <= s3_accept;
    s4_reason <= s3_final_reason;
    s4_kind <= s3_final_kind;
    s4_sa <= s3_sa;
    s4_slot <= s3_slot;
    s4_entry_sa <= s3_entry_sa;
    s4_tag <= s3_tag;
    s4_other <= other_half;
    s4_lowest <= s3_pseudo ? s3_lowest : lowest;
    s4_window <= s3_pseudo ? 64'd0 : window;
    s4_advanced <= s3_advanced;
    s4_ahead <= ahead & ~s3_pseudo;
    s4_far <= (|distance[55:7]) | (&distance[6:0]);
    s4_offset <= distance[5:0];
  end

  logic [5:0]   shift;
  logic [55:0]  new_lowest;
  logic [63:0]  new_window;
  logic [7:0]   new_code;
  logic [127:0] new_half;
  logic         inject_hit;
  logic [127:0] stored_half;

  // Slide or mark the window. A distance of 64 to 126 moves it by the distance less 63.
  assign shift = s4_offset + 6'd1;

  always_comb begin
    if (s4_ahead) begin
      new_lowest = s4_advanced;
      new_window = s4_far ? 64'd0 : (s4_window >> shift);
      new_window[63] = 1'b1;
    end else if (s4_pseudo) begin
      new_lowest = s4_lowest;
      new_window = 64'd0;
    end else begin
      new_lowest = s4_lowest;
      new_window = s4_window | (64'd1 << s4_offset);
    end
  end

  rke_code_enc #(
    .WIDTH(120)
  ) u_half_enc (
    .data({new_window, new_lowest}),
    .code(new_code)
  );

  assign new_half = {new_code, new_window, new_lowest};

  // Invert the armed bit after encoding
  assign inject_hit = s4_write & inject_armed;
  assign stored_half = new_half ^ ({127'd0, inject_hit} << inject_bit);
  assign inject_done = inject_hit;

  assign rx_write = s4_write;
  assign rx_write_addr = s4_sa;
  assign rx_write_data = s4_slot ? {stored_half, s4_other} : {s4_other, stored_half};

  assign close_valid = s4_valid & (|s4_kind);
  assign close_sa = s4_sa;
  assign code_error = s4_valid ? s4_kind : 4'b0000;

  // Cycle 5, bypass register and commit result

  logic [7:0] reason_drop;

  always_comb begin
    reason_drop = 8'd0;
    case (s4_reason)
      REASON_REPLAY:  reason_drop[2] = 1'b1;
      REASON_LATE:    reason_drop[3] = 1'b1;
      REASON_CODE:    reason_drop[4] = 1'b1;
      REASON_AUTH:    reason_drop[5] = 1'b1;
      REASON_RETIRED: reason_drop[7] = 1'b1;
      REASON_STALE:   reason_drop[7] = 1'b1;
      default:        reason_drop = 8'd0;
    endcase
  end

  // Load the bypass halves in the order of the verdict now in cycle 2, which uses them only in the next cycle
  always_ff @(posedge clk) begin
    bypass_half <= (s2_slot == s4_slot) ? stored_half : s4_other;
    bypass_other <= (s2_slot == s4_slot) ? s4_other : stored_half;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cm_valid <= 1'b0;
      drop <= 8'd0;
    end else begin
      cm_valid <= s4_valid & ~s4_pseudo;
      drop <= (s4_valid & ~s4_pseudo) ? reason_drop : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid & ~s4_pseudo) begin
      cm_data <= {s4_entry_sa, s4_reason, s4_accept, s4_tag};
    end
  end

  assign busy = s1_valid | s2_valid | s3_valid | s4_valid | cm_valid | (|drop);

  // Check the bypass against the write that has just happened
  logic       written;
  logic [5:0] written_sa;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      written <= 1'b0;
    end else begin
      written <= rx_write;
    end
    written_sa <= rx_write_addr;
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
    if (reset_n && reset_seen && s3_valid) begin
      assert (s3_bypass == (written && (written_sa == s3_sa)))
        else $error("commit bypass taken %0b for row %0d", s3_bypass, s3_sa);
    end
  end

endmodule
