// Association table

module rke_sa_table (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         slot_b,
  input  logic         test_mode,

  // Rows of the B cycle's reads and of the next A cycle
  input  logic [5:0]   ib_sa,
  input  logic [5:0]   cm_next_sa,
  input  logic [5:0]   ob_sa,
  input  logic [5:0]   update_next_sa,

  // Inbound fields in B cycles, commit fields in A cycles
  output logic [1:0]   live,
  output logic [15:0]  tag0,
  output logic [15:0]  tag1,
  output logic         ipsec,
  output logic         old_slot,
  output logic [3:0]   gen0,
  output logic [3:0]   gen1,
  output logic         word_error,
  output logic         closed_now,

  // Outbound fields in B cycles
  output logic [1:0]   ob_live,
  output logic         ob_tx_slot,
  output logic         ob_error,
  output logic         ob_closed,

  // Outbound update in A cycles
  input  logic         update_valid,
  input  logic [5:0]   update_sa,
  input  logic         update_slot,
  input  logic         update_threshold,
  input  logic         update_exhausted,

  // Install command update in A cycles
  input  logic         install_read,
  input  logic         install_valid,
  input  logic [2:0]   install_command,
  input  logic         install_clear,
  input  logic [5:0]   install_sa,
  input  logic         install_slot,
  input  logic [15:0]  install_tag,
  input  logic         install_ipsec,

  // Register view
  input  logic [5:0]   select_sa,
  output logic [31:0]  sa_control,

  // Closes
  input  logic [3:0]   close_valid,
  input  logic [23:0]  close_sa,

  // Error injection
  input  logic         inject_armed,
  input  logic [6:0]   inject_bit,
  output logic         inject_done,

  // Events
  output logic         event_valid,
  output logic [2:0]   event_type,
  output logic [5:0]   event_sa,
  output logic         close_event_valid,
  output logic [5:0]   close_event_sa,
  input  logic         close_event_ack,
  output logic         busy
);

  localparam int DATA_BITS = 49;
  localparam int WORD_BITS = DATA_BITS + 8;

  localparam logic [2:0] COMMAND_INSTALL = 3'd1;
  localparam logic [2:0] COMMAND_RETIRE  = 3'd2;
  localparam logic [2:0] COMMAND_SWITCH  = 3'd3;

  localparam logic [2:0] EVENT_SWITCHED     = 3'd0;
  localparam logic [2:0] EVENT_REKEY_NEEDED = 3'd1;
  localparam logic [2:0] EVENT_PN_EXHAUSTED = 3'd2;

  typedef struct packed {
    logic        tx_slot;
    logic        old_slot;
    logic        ipsec;
    logic [1:0]  exhausted_sent;
    logic [1:0]  rekey_sent;
    logic [3:0]  gen1;
    logic [3:0]  gen0;
    logic [15:0] tag1;
    logic [15:0] tag0;
    logic [1:0]  live;
  } control_t;

  logic [WORD_BITS-1:0] words [64];
  logic [63:0]          written;
  logic [63:0]          closed;
  logic [63:0]          close_pending;

  // Register the A cycle's row selects

  logic        write;
  logic [63:0] written_next;
  logic [63:0] cm_select;
  logic [63:0] cm_read;
  logic [63:0] update_select;
  logic [63:0] update_read;
  logic [5:0]  update_row;
  logic        install_read_b;
  logic [5:0]  install_row_b;
  logic [5:0]  ob_row;
  logic [63:0] ib_select;
  logic [63:0] ob_select;
  logic [5:0]  second_row;

  logic [63:0] first_select;
  logic [63:0] second_select;

  // Keep each read select as one net, because synthesis otherwise builds the
  // B cycle's read a second time from the row index (about 1,800 more cells)
  (* keep *) logic [63:0] first_read;
  (* keep *) logic [63:0] second_read;

  assign written_next = written | (second_select & {64{write}});

  // The read selects carry the written flags, so that a row not written since reset reads as zero without a
  // further gate in the read path. Zero is a valid codeword.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cm_select <= '0;
      cm_read <= '0;
      update_select <= '0;
      update_read <= '0;
    end else begin
      cm_select <= 64'd1 << cm_next_sa;
      cm_read <= (64'd1 << cm_next_sa) & written_next;
      update_select <= 64'd1 << update_next_sa;
      update_read <= (64'd1 << update_next_sa) & written_next;
    end
  end

  always_ff @(posedge clk) begin
    update_row <= update_next_sa;
    install_read_b <= install_read;
    install_row_b <= install_sa;
  end

  // Decode the B cycle's rows from the units' stage registers
  // The descriptor pins then reach a register through at most one gate, and the decode takes the B cycle,
  // which starts from registers.

  assign ob_row = install_read_b ? install_row_b : ob_sa;
  assign ib_select = 64'd1 << ib_sa;
  assign ob_select = 64'd1 << ob_row;
  assign first_select = slot_b ? ib_select : cm_select;
  assign first_read = slot_b ? (ib_select & written) : cm_read;
  assign second_select = slot_b ? ob_select : update_select;
  assign second_read = slot_b ? (ob_select & written) : update_read;
  assign second_row = slot_b ? ob_row : update_row;

  // Read both ports

  logic [WORD_BITS-1:0] first_word;
  logic [WORD_BITS-1:0] second_word;
  logic                 first_closed;
  logic                 second_closed;

  always_comb begin
    first_word = '0;
    second_word = '0;
    first_closed = 1'b0;
    second_closed = 1'b0;
    for (int row = 0; row < 64; row++) begin
      first_word = first_word | (words[row] & {WORD_BITS{first_read[row]}});
      second_word = second_word | (words[row] & {WORD_BITS{second_read[row]}});
      first_closed = first_closed | (closed[row] & first_select[row]);
      second_closed = second_closed | (closed[row] & second_select[row]);
    end
  end

  // Event flags and tx_slot are read on the second port only
  /* verilator lint_off UNUSEDSIGNAL */
  control_t first_fields;
  /* verilator lint_on UNUSEDSIGNAL */
  // Only live and tx_slot are used on the outbound read
  /* verilator lint_off UNUSEDSIGNAL */
  control_t second_fields;
  /* verilator lint_on UNUSEDSIGNAL */
  logic     second_error;

  assign first_fields = control_t'(first_word[DATA_BITS-1:0]);
  assign second_fields = control_t'(second_word[DATA_BITS-1:0]);

  rke_code_chk #(
    .WIDTH(DATA_BITS)
  ) u_first_chk (
    .data(first_word[DATA_BITS-1:0]),
    .code(first_word[WORD_BITS-1:DATA_BITS]),
    .error(word_error)
  );

  rke_code_chk #(
    .WIDTH(DATA_BITS)
  ) u_second_chk (
    .data(second_word[DATA_BITS-1:0]),
    .code(second_word[WORD_BITS-1:DATA_BITS]),
    .error(second_error)
  );

  assign live = first_fields.live;
  assign tag0 = first_fields.tag0;
  assign tag1 = first_fields.tag1;
  assign ipsec = first_fields.ipsec;
  assign old_slot = first_fields.old_slot;
  assign gen0 = first_fields.gen0;
  assign gen1 = first_fields.gen1;
  assign closed_now = first_closed;

  assign ob_live = second_fields.live;
  assign ob_tx_slot = second_fields.tx_slot;
  assign ob_error = second_error;
  assign ob_closed = second_closed;

  // Show the selected word without its tags

  logic [WORD_BITS-1:0] view_word;
  // Tags are left out of the register view
  /* verilator lint_off UNUSEDSIGNAL */
  control_t             view_fields;
  /* verilator lint_on UNUSEDSIGNAL */

  assign view_word = written[select_sa] ? words[select_sa] : '0;

  assign view_fields = control_t'(view_word[DATA_BITS-1:0]);
  assign sa_control = {6'd0, view_word[WORD_BITS-1:DATA_BITS], view_fields.gen1, view_fields.gen0,
                       view_fields.exhausted_sent, view_fields.rekey_sent, closed[select_sa],
                       view_fields.tx_slot, view_fields.old_slot, view_fields.ipsec, view_fields.live};

  // Carry the word read for the outbound descriptor in its cycle 1 to its update in cycle 4. The only write
  // between them is the previous slot's, at the end of cycle 2, which replaces the carried word when it hits
  // the same row. The update then starts from registers and not from the read and check of the same cycle.

  logic [WORD_BITS-1:0] held_word;
  logic [5:0]           held_sa;
  logic                 held_error;
  logic [WORD_BITS-1:0] base_word;
  logic                 base_error;
  logic [WORD_BITS-1:0] write_word;

  always_ff @(posedge clk) begin
    if (slot_b) begin
      held_word <= second_word;
      held_sa <= second_row;
    end else if (write && held_sa == second_row) begin
      held_word <= write_word;
    end
  end

  rke_code_chk #(
    .WIDTH(DATA_BITS)
  ) u_held_chk (
    .data(held_word[DATA_BITS-1:0]),
    .code(held_word[WORD_BITS-1:DATA_BITS]),
    .error(held_error)
  );

  always_ff @(posedge clk) begin
    if (slot_b) begin
      base_word <= held_word;
      base_error <= held_error;
    end
  end

  control_t base_fields;

  assign base_fields = control_t'(base_word[DATA_BITS-1:0]);

  // Apply an outbound update to the carried word

  control_t   update_word;
  logic       update_write;
  logic       update_event;
  logic [2:0] update_event_type;
  logic       update_exhausted_sent;
  logic       update_new_live;
  logic       update_rekey_sent;

  assign update_exhausted_sent = update_slot ? base_fields.exhausted_sent[1] : base_fields.exhausted_sent[0];
  assign update_new_live = base_fields.old_slot ? base_fields.live[0] : base_fields.live[1];
  assign update_rekey_sent = base_fields.tx_slot ? base_fields.rekey_sent[1] : base_fields.rekey_sent[0];

  always_comb begin
    update_word = base_fields;
    update_write = 1'b0;
    update_event = 1'b0;
    update_event_type = EVENT_SWITCHED;
    if (update_valid && !base_error) begin
      if (update_exhausted) begin
        if (!update_exhausted_sent) begin
          update_word.exhausted_sent = base_fields.exhausted_sent | {update_slot, ~update_slot};
          update_write = 1'b1;
          update_event = 1'b1;
          update_event_type = EVENT_PN_EXHAUSTED;
        end
      end else if (update_threshold && base_fields.tx_slot == base_fields.old_slot) begin
        if (update_new_live) begin
          update_word.tx_slot = ~base_fields.old_slot;
          update_write = 1'b1;
          update_event = 1'b1;
          update_event_type = EVENT_SWITCHED;
        end else if (!update_rekey_sent) begin
          update_word.rekey_sent = base_fields.rekey_sent | {base_fields.tx_slot, ~base_fields.tx_slot};
          update_write = 1'b1;
          update_event = 1'b1;
          update_event_type = EVENT_REKEY_NEEDED;
        end
      end
    end
  end

  // Apply an install command to the carried word

  control_t   install_base;
  control_t   install_word;
  logic       install_write;
  logic       install_event;
  logic [1:0] slot_mask;
  logic       other_live;
  logic       retire_live;
  logic       new_live;

  // A failed word is rebuilt from its generations alone, so that no corrupted field is written back with a valid code.
  always_comb begin
    install_base = base_fields;
    if (base_error) begin
      install_base = '0;
      install_base.gen0 = base_fields.gen0;
      install_base.gen1 = base_fields.gen1;
    end
  end

  assign slot_mask = {install_slot, ~install_slot};
  assign other_live = install_slot ? install_base.live[0] : install_base.live[1];
  assign retire_live = install_slot ? base_fields.live[1] : base_fields.live[0];
  assign new_live = base_fields.old_slot ? base_fields.live[0] : base_fields.live[1];

  always_comb begin
    install_word = install_base;
    install_write = 1'b0;
    install_event = 1'b0;
    if (install_valid) begin
      case (install_command)
        COMMAND_INSTALL: begin
          install_write = 1'b1;
          install_word.live = install_base.live | slot_mask;
          install_word.ipsec = install_ipsec;
          install_word.rekey_sent = install_base.rekey_sent & ~slot_mask;
          install_word.exhausted_sent = install_base.exhausted_sent & ~slot_mask;
          if (install_slot) begin
            install_word.tag1 = install_tag;
            install_word.gen1 = install_base.gen1 + 4'd1;
          end else begin
            install_word.tag0 = install_tag;
            install_word.gen0 = install_base.gen0 + 4'd1;
          end
          if (other_live) begin
            install_word.old_slot = ~install_slot;
          end else begin
            install_word.old_slot = install_slot;
            install_word.tx_slot = install_slot;
          end
        end
        COMMAND_RETIRE: begin
          install_write = ~base_error & (retire_live | (base_fields.old_slot == install_slot && other_live));
          install_word.live = base_fields.live & ~slot_mask;
          if (base_fields.old_slot == install_slot && other_live) begin
            install_word.old_slot = ~install_slot;
            if (base_fields.tx_slot == install_slot) begin
              install_word.tx_slot = ~install_slot;
            end
          end
        end
        COMMAND_SWITCH: begin
          if (!base_error && new_live) begin
            install_write = base_fields.tx_slot == base_fields.old_slot;
            install_event = 1'b1;
            install_word.tx_slot = ~base_fields.old_slot;
          end
        end
        default: begin
          install_write = 1'b0;
        end
      endcase
    end
  end

  // Encode the row of the second port

  logic                 change;
  control_t             write_fields;
  logic [7:0]           write_code;
  logic                 inject_hit;

  assign write = update_valid | install_valid;
  assign change = update_write | install_write;
  assign write_fields = install_valid ? install_word : update_word;

  rke_code_enc #(
    .WIDTH(DATA_BITS)
  ) u_enc (
    .data(write_fields),
    .code(write_code)
  );

  // A command that leaves the word as it was, like an update that changes nothing, writes it back as read, code
  // included. The row clock enable then comes from registers alone, a failed word keeps its failing code, and
  // only a write that changes the word takes an armed injection. The retire at an install header leaves an
  // armed injection to the install's own write, which would otherwise rebuild the word clean.
  assign inject_hit = change & inject_armed & ~(install_valid & install_clear);
  assign write_word = change ? ({write_code, write_fields} ^ (WORD_BITS'(inject_hit) << inject_bit)) : base_word;
  assign inject_done = inject_hit;

  assign event_valid = update_event | install_event;
  assign event_type = install_valid ? EVENT_SWITCHED : update_event_type;
  assign event_sa = install_valid ? install_sa : update_sa;

  // Store each row behind its own clock gate
  for (genvar row = 0; row < 64; row++) begin : g_row
    logic                 row_clk;
    logic [WORD_BITS-1:0] row_word;

    rke_clk_gate u_row_gate (
      .clk(clk),
      .enable(write & second_select[row]),
      .test_enable(test_mode),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_word <= write_word;
    end

    assign words[row] = row_word;
  end

  // Close on a mismatch, and queue one event for each association that closes

  // The commit unit and the transmit PN check close two cycles after their read, the control word checks of the
  // descriptors one cycle after it. A close found by a read before an install's control-word write can so land
  // after the reopen. It is ordered by its read: it leaves the association open and sends code_error only if the
  // association was open before the install.
  localparam logic [3:0] CLOSE_LATE = 4'b1100;

  logic [63:0] close_set;
  logic [63:0] stale_set;
  logic [63:0] close_ack_mask;
  logic [63:0] reopen;
  logic        reopen_valid;
  logic [1:0]  reopen_valid_q;
  logic [5:0]  reopen_sa_q [2];
  logic [1:0]  reopen_closed_q;
  logic [3:0]  stale_near;
  logic [3:0]  stale_far;

  assign reopen_valid = install_valid && install_command == COMMAND_INSTALL;
  assign reopen = reopen_valid ? second_select : 64'd0;

  for (genvar port = 0; port < 4; port++) begin : g_stale
    assign stale_near[port] = reopen_valid_q[0] && close_sa[port*6 +: 6] == reopen_sa_q[0];
    assign stale_far[port] = CLOSE_LATE[port] && reopen_valid_q[1] && close_sa[port*6 +: 6] == reopen_sa_q[1];
  end

  always_comb begin
    close_set = '0;
    stale_set = '0;
    for (int port = 0; port < 4; port++) begin
      if (close_valid[port] && !stale_near[port] && !stale_far[port]) begin
        close_set[close_sa[port*6 +: 6]] = 1'b1;
      end
      if (close_valid[port] && ((stale_near[port] && !reopen_closed_q[0])
                                || (stale_far[port] && !reopen_closed_q[1]))) begin
        stale_set[close_sa[port*6 +: 6]] = 1'b1;
      end
    end
  end

  // Track each reopen for the two cycles in which closes found before it can land
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reopen_valid_q <= '0;
    end else begin
      reopen_valid_q <= {reopen_valid_q[0], reopen_valid};
    end
    reopen_sa_q[0] <= second_row;
    reopen_sa_q[1] <= reopen_sa_q[0];
    reopen_closed_q[0] <= |((closed | close_set) & second_select);
    reopen_closed_q[1] <= reopen_closed_q[0] | (|(close_valid & stale_near));
  end

  always_comb begin
    close_event_valid = 1'b0;
    close_event_sa = 6'd0;
    for (int row = 63; row >= 0; row--) begin
      if (close_pending[row]) begin
        close_event_valid = 1'b1;
        close_event_sa = 6'(row);
      end
    end
  end

  always_comb begin
    close_ack_mask = '0;
    close_ack_mask[close_event_sa] = close_event_ack;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      written <= '0;
      closed <= '0;
      close_pending <= '0;
    end else begin
      written <= written_next;
      closed <= (closed | close_set) & ~reopen;
      close_pending <= (close_pending & ~close_ack_mask) | (close_set & ~closed) | stale_set;
    end
  end

  assign busy = |close_pending;

  // Hold the checks off until a first reset, because a random start state can break them
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check the write port schedule
  always_ff @(posedge clk) begin
    if (reset_n && reset_seen) begin
      assert (!((update_valid || install_valid) && slot_b))
        else $error("control word update in a B cycle");
      assert (!(update_valid && install_valid))
        else $error("outbound and install control updates together");
    end
  end

endmodule
