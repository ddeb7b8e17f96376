// Selfheal-RKE partition reference model

package rke_model_pkg;

  localparam int ASSOCIATIONS = 64;
  localparam int MAX_ENTRIES = 32;
  localparam int CM_LATENCY = 5;
  localparam int IB_CTX_LATENCY = 3;
  localparam int OB_CTX_LATENCY = 4;
  localparam int REG_LATENCY = 3;
  localparam longint unsigned PN_LAST = 64'h00ff_ffff_ffff_ffff;

  // Field layouts

  typedef struct packed {
    logic [21:0] reserved;
    logic [5:0]  sa;
    logic        tag_present;
    logic        ipsec;
    logic [1:0]  an;
    logic [31:0] spi;
    logic [63:0] pn;
  } ib_desc_t;

  typedef struct packed {
    logic [2:0]   reserved;
    logic [2:0]   reason;
    logic         drop;
    logic         second;
    logic         ambiguous;
    logic         key_slot;
    logic         tag_phase;
    logic [4:0]   tag_index;
    logic [31:0]  ssci;
    logic [95:0]  salt;
    logic [255:0] key;
  } ib_ctx_t;

  typedef struct packed {
    logic [15:0] reserved;
    logic        key_slot;
    logic        pass;
    logic        tag_phase;
    logic [4:0]  tag_index;
  } verdict_t;

  typedef struct packed {
    logic [5:0] sa;
    logic [2:0] reason;
    logic       accept;
    logic [5:0] tag;
  } commit_t;

  typedef struct packed {
    logic [121:0] reserved;
    logic [5:0]   sa;
  } ob_desc_t;

  typedef struct packed {
    logic [4:0]   reserved;
    logic [2:0]   reason;
    logic         drop;
    logic         key_slot;
    logic [5:0]   sa;
    logic [63:0]  pn;
    logic [31:0]  ssci;
    logic [95:0]  salt;
    logic [255:0] key;
  } ob_ctx_t;

  typedef struct packed {
    logic [6:0] reserved;
    logic [2:0] kind;
    logic [5:0] sa;
  } event_t;

  typedef struct packed {
    logic [28:0] reserved;
    logic        ipsec;
    logic [15:0] tag;
    logic        key_slot;
    logic [5:0]  sa;
    logic [7:0]  mask;
    logic [2:0]  command;
  } inst_header_t;

  // Codes

  localparam logic [2:0] CMD_INSTALL = 3'd1;
  localparam logic [2:0] CMD_RETIRE = 3'd2;
  localparam logic [2:0] CMD_SWITCH = 3'd3;

  localparam logic [2:0] DROP_NO_KEY = 3'd0;
  localparam logic [2:0] DROP_PN_RANGE = 3'd1;
  localparam logic [2:0] DROP_REPLAY = 3'd2;
  localparam logic [2:0] DROP_LATE = 3'd3;
  localparam logic [2:0] DROP_CODE = 3'd4;
  localparam logic [2:0] DROP_AUTH = 3'd5;
  localparam logic [2:0] DROP_PN_EXHAUSTED = 3'd6;
  localparam logic [2:0] DROP_STALE = 3'd7;

  localparam logic [2:0] CM_NONE = 3'd0;
  localparam logic [2:0] CM_REPLAY = 3'd1;
  localparam logic [2:0] CM_LATE = 3'd2;
  localparam logic [2:0] CM_CODE = 3'd3;
  localparam logic [2:0] CM_AUTH = 3'd4;
  localparam logic [2:0] CM_RETIRED = 3'd5;
  localparam logic [2:0] CM_STALE = 3'd6;

  localparam logic [2:0] EVT_SWITCHED = 3'd0;
  localparam logic [2:0] EVT_REKEY_NEEDED = 3'd1;
  localparam logic [2:0] EVT_PN_EXHAUSTED = 3'd2;
  localparam logic [2:0] EVT_CODE_ERROR = 3'd3;
  localparam logic [2:0] EVT_INSTALLED = 3'd4;

  localparam logic [1:0] WORD_RX_STATE = 2'd0;
  localparam logic [1:0] WORD_TX_PN = 2'd1;
  localparam logic [1:0] WORD_CONTROL = 2'd2;
  localparam logic [1:0] WORD_TRACKER = 2'd3;

  // Partition registers

  localparam logic [7:0] REG_TX_THRESHOLD_LO = 8'h00;
  localparam logic [7:0] REG_TX_THRESHOLD_HI = 8'h04;
  localparam logic [7:0] REG_VERDICT_TIMEOUT = 8'h08;
  localparam logic [7:0] REG_STATUS = 8'h0c;
  localparam logic [7:0] REG_ERROR_INJECT = 8'h10;
  localparam logic [7:0] REG_SA_SELECT = 8'h14;
  localparam logic [7:0] REG_SA_CONTROL = 8'h18;
  localparam logic [7:0] REG_ALARM_CAUSE = 8'h1c;
  localparam logic [7:0] REG_CONFIG = 8'h20;

  localparam logic [31:0] THRESHOLD_LO_RESET = 32'hffff_0000;
  localparam logic [31:0] THRESHOLD_HI_RESET = 32'h00ff_ffff;
  localparam logic [31:0] TIMEOUT_RESET = 32'h0000_0400;

  function automatic logic [15:0] descriptor_tag(ib_desc_t desc);
    return desc.ipsec ? desc.spi[15:0] : {14'b0, desc.an};
  endfunction

  function automatic string drop_name(logic [2:0] reason);
    case (reason)
      DROP_NO_KEY: return "no_key";
      DROP_PN_RANGE: return "pn_range";
      DROP_REPLAY: return "replay";
      DROP_LATE: return "late";
      DROP_CODE: return "code";
      DROP_AUTH: return "auth";
      DROP_PN_EXHAUSTED: return "pn_exhausted";
      default: return "stale";
    endcase
  endfunction

  function automatic string commit_name(logic [2:0] reason);
    case (reason)
      CM_NONE: return "none";
      CM_REPLAY: return "replay";
      CM_LATE: return "late";
      CM_CODE: return "code";
      CM_AUTH: return "auth";
      CM_RETIRED: return "retired";
      CM_STALE: return "stale";
      default: return "undefined";
    endcase
  endfunction

  // Association state

  typedef struct {
    bit          live[2];
    bit [15:0]   tag[2];
    bit [3:0]    generation[2];
    bit          rekey_sent[2];
    bit          exhausted_sent[2];
    bit          ipsec;
    bit          old_slot;
    bit          tx_slot;
    bit          corrupt;
  } control_t;

  typedef struct {
    bit [55:0] lowest;
    bit [63:0] window;
    bit        corrupt;
  } rx_half_t;

  typedef struct {
    bit [55:0] next_pn;
    bit        corrupt;
  } tx_word_t;

  typedef struct {
    bit        in_use;
    bit        phase;
    bit [5:0]  sa;
    bit [55:0] pn;
    bit        slot;
    bit        ambiguous;
    bit [3:0]  generation[2];
    bit        corrupt;
    longint    allocated;
  } entry_t;

  typedef struct {
    longint cycle;
    bit     slot_before;
    bit     switched;
  } ob_history_t;

  // One partition at transaction level. Call each method in the cycle of the
  // transfer that it models, with verdicts before descriptors in one cycle,
  // because an entry freed by a verdict can be chosen by a descriptor of the
  // same cycle.
  //
  // Predicted exactly: every context and its cycle, the tag (lowest free
  // entry and reuse bit), the hold of a full tracker, commit results, the
  // one-slot-late transmit switch and the PN bypass.
  //
  // Checked by rule only, because the documents give no cycle for them: a
  // command takes effect when inst_busy falls, except that an install takes
  // its slot out of use at the header beat, and the caller keeps traffic
  // whose outcome depends on either out of the install window. Drop pulses,
  // events and the alarm are expected within a window, in any order, and a
  // timeout reclaim between one and two timeouts after allocation. The
  // association is closed at the transfer that finds a mismatch, so traffic
  // on it in the next few slots is left unpredicted.
  class rke_part_model;

    int in_flight_entries;
    int entries;

    control_t control[ASSOCIATIONS];
    bit closed[ASSOCIATIONS];
    bit [255:0] key[ASSOCIATIONS][2];
    bit [95:0] salt[ASSOCIATIONS][2];
    bit [31:0] ssci[ASSOCIATIONS][2];
    rx_half_t rx[ASSOCIATIONS][2];
    tx_word_t tx[ASSOCIATIONS][2];
    entry_t tracker[MAX_ENTRIES];
    ob_history_t ob_history[ASSOCIATIONS];

    // Last write of each row, for the one-slot bypass. A word that was
    // corrupted by ERROR_INJECT is stored corrupted, but a read in the very
    // next slot takes the bypass register, which holds the value as
    // computed, so that read passes its check.
    longint rx_written[ASSOCIATIONS];
    bit rx_written_slot[ASSOCIATIONS];
    longint tx_written[ASSOCIATIONS][2];

    bit [31:0] threshold_lo;
    bit [31:0] threshold_hi;
    bit [15:0] verdict_timeout;
    bit [1:0] inject_kind;
    bit inject_armed;
    bit [6:0] inject_bit;
    bit [5:0] sa_select;
    bit alarm;
    bit [3:0] alarm_cause;
    bit held;
    logic [127:0] held_data;

    // Predictions for the bench to drain, in the order they were made
    logic [2:0] drop_log[$];
    logic [15:0] event_log[$];
    string error_log[$];

    function new(int in_flight_entries);
      this.in_flight_entries = in_flight_entries;
      entries = in_flight_entries + 2;
      if (entries > MAX_ENTRIES)
        error_log.push_back($sformatf("IN_FLIGHT_ENTRIES %0d does not fit a 5-bit tag index", in_flight_entries));
      foreach (rx[sa, slot]) begin
        rx[sa][slot] = '{default: '0};
        tx[sa][slot] = '{default: '0};
        key[sa][slot] = '0;
        salt[sa][slot] = '0;
        ssci[sa][slot] = '0;
      end
      reset();
    endfunction

    // Clear what a core reset clears, keeping the memory rows
    function void reset();
      foreach (control[sa]) begin
        control[sa] = '{default: '0};
        closed[sa] = 0;
        ob_history[sa] = '{cycle: -100, slot_before: 0, switched: 0};
        rx_written[sa] = -100;
        rx_written_slot[sa] = 0;
        tx_written[sa][0] = -100;
        tx_written[sa][1] = -100;
      end
      foreach (tracker[index])
        tracker[index] = '{default: '0};
      threshold_lo = THRESHOLD_LO_RESET;
      threshold_hi = THRESHOLD_HI_RESET;
      verdict_timeout = TIMEOUT_RESET[15:0];
      inject_kind = 0;
      inject_armed = 0;
      inject_bit = 0;
      sa_select = 0;
      alarm = 0;
      alarm_cause = 0;
      held = 0;
    endfunction

    function bit [55:0] threshold();
      return {threshold_hi[23:0], threshold_lo};
    endfunction

    function int entries_in_use();
      int count = 0;
      for (int index = 0; index < entries; index++)
        if (tracker[index].in_use)
          count++;
      return count;
    endfunction

    function int free_entries();
      return entries - entries_in_use();
    endfunction

    // Take the injection if armed for this kind
    function bit take_injection(logic [1:0] kind);
      if (inject_armed && inject_kind == kind) begin
        inject_armed = 0;
        return 1;
      end
      return 0;
    endfunction

    // Stored bits 48:0 of the control word
    function bit [48:0] control_data(int sa);
      control_t word = control[sa];
      return {word.tx_slot, word.old_slot, word.ipsec, word.exhausted_sent[1], word.exhausted_sent[0],
              word.rekey_sent[1], word.rekey_sent[0], word.generation[1], word.generation[0], word.tag[1],
              word.tag[0], word.live[1], word.live[0]};
    endfunction

    // Take an armed injection only when the write changes the stored word.
    // A write that leaves it as it was stores it back as read, code included.
    function void write_control(int sa, bit [48:0] previous);
      if (control_data(sa) != previous)
        control[sa].corrupt = take_injection(WORD_CONTROL);
    endfunction

    function void post_event(logic [2:0] kind, int sa);
      event_t evt;
      evt = '0;
      evt.kind = kind;
      evt.sa = sa[5:0];
      event_log.push_back(evt);
    endfunction

    // Send code_error once per closure. A verdict can still find a mismatch
    // on a closed association, because the commit unit does not test the
    // flag, and that drop adds no second event.
    function void code_error(logic [1:0] kind, int sa);
      alarm = 1;
      alarm_cause[kind] = 1;
      drop_log.push_back(DROP_CODE);
      if (!closed[sa])
        post_event(EVT_CODE_ERROR, sa);
      closed[sa] = 1;
    endfunction

    // Install commands

    function void install_key(int sa, bit slot, bit [15:0] tag, bit ipsec, bit [255:0] new_key,
                              bit [95:0] new_salt, bit [31:0] new_ssci, bit [55:0] lowest,
                              bit [55:0] first_pn);
      bit [48:0] previous = control_data(sa);
      key[sa][slot] = new_key;
      salt[sa][slot] = new_salt;
      ssci[sa][slot] = new_ssci;
      rx[sa][slot].lowest = lowest;
      rx[sa][slot].window = '0;
      rx[sa][slot].corrupt = take_injection(WORD_RX_STATE);
      tx[sa][slot].next_pn = first_pn;
      tx[sa][slot].corrupt = take_injection(WORD_TX_PN);

      // Rebuild a failed word from its two generations alone
      if (control[sa].corrupt) begin
        bit [3:0] generation[2] = control[sa].generation;
        control[sa] = '{default: '0};
        control[sa].generation = generation;
      end

      control[sa].live[slot] = 1;
      control[sa].tag[slot] = tag;
      control[sa].ipsec = ipsec;
      control[sa].generation[slot]++;
      control[sa].rekey_sent[slot] = 0;
      control[sa].exhausted_sent[slot] = 0;
      if (control[sa].live[!slot]) begin
        control[sa].old_slot = !slot;
      end else begin
        control[sa].old_slot = slot;
        control[sa].tx_slot = slot;
      end
      write_control(sa, previous);
      closed[sa] = 0;
      post_event(EVT_INSTALLED, sa);
    endfunction

    // Retire and switch change nothing on a failed word
    function void retire_key(int sa, bit slot);
      bit [48:0] previous = control_data(sa);
      if (control[sa].corrupt)
        return;
      control[sa].live[slot] = 0;
      if (control[sa].old_slot == slot && control[sa].live[!slot]) begin
        control[sa].old_slot = !slot;
        if (control[sa].tx_slot == slot)
          control[sa].tx_slot = !slot;
      end
      write_control(sa, previous);
    endfunction

    // Send switched also when transmit is already on the new slot
    function void switch_transmit(int sa);
      bit [48:0] previous = control_data(sa);
      bit new_slot = !control[sa].old_slot;
      if (control[sa].corrupt || !control[sa].live[new_slot])
        return;
      control[sa].tx_slot = new_slot;
      write_control(sa, previous);
      post_event(EVT_SWITCHED, sa);
    endfunction

    // Take a key slot out of use at the install's header beat, as a retire
    // would, before any of its rows is written. Verdicts still in flight on
    // the slot's previous key are then retired, and transmit leaves the slot
    // while it is rewritten. This retire never takes an armed ERROR_INJECT,
    // which is left to the final control-word write of the install, and on a
    // failed word it writes nothing.
    function void install_header(logic [63:0] beat);
      inst_header_t header;
      int sa;
      bit slot;
      header = beat;
      if (header.command != CMD_INSTALL)
        return;
      sa = header.sa;
      slot = header.key_slot;
      if (control[sa].corrupt || !control[sa].live[slot])
        return;
      control[sa].live[slot] = 0;
      if (control[sa].old_slot == slot && control[sa].live[!slot]) begin
        control[sa].old_slot = !slot;
        if (control[sa].tx_slot == slot)
          control[sa].tx_slot = !slot;
      end
    endfunction

    // Apply a whole command, header beat first
    function void install_command(logic [63:0] beats[$]);
      inst_header_t header;
      header = beats[0];
      install_header(beats[0]);
      case (header.command)
        CMD_INSTALL: begin
          if (beats.size() != 9) begin
            error_log.push_back($sformatf("install command with %0d beats", beats.size()));
            return;
          end
          install_key(header.sa, header.key_slot, header.tag, header.ipsec,
                      {beats[4], beats[3], beats[2], beats[1]},
                      {beats[6][31:0], beats[5]}, beats[6][63:32],
                      beats[7][55:0], beats[8][55:0]);
        end
        CMD_RETIRE: retire_key(header.sa, header.key_slot);
        CMD_SWITCH: switch_transmit(header.sa);
        default: error_log.push_back($sformatf("install command code %0d", header.command));
      endcase
    endfunction

    // Inbound descriptor: one context, two for an ambiguous packet, or one
    // drop context whose tag and key slot are left as zero here because no
    // entry is taken. The first context leaves in cycle + 3. With every
    // entry in use the issue stage holds the descriptor, drops included,
    // and contexts comes back empty. Call issue_held in each later cycle,
    // after that cycle's verdicts, until it returns 1.
    function void inbound(logic [127:0] data, longint cycle, output logic [399:0] contexts[$]);
      contexts.delete();
      if (held) begin
        error_log.push_back("inbound descriptor accepted while the issue stage holds another");
        return;
      end
      if (free_entries() == 0) begin
        held = 1;
        held_data = data;
        return;
      end
      issue(data, cycle, contexts);
    endfunction

    function bit issue_held(longint cycle, output logic [399:0] contexts[$]);
      contexts.delete();
      if (!held || free_entries() == 0)
        return 0;
      held = 0;
      issue(held_data, cycle, contexts);
      return 1;
    endfunction

    function void issue(logic [127:0] data, longint cycle, output logic [399:0] contexts[$]);
      ib_desc_t desc;
      ib_ctx_t ctx;
      bit candidate[2];
      int count;
      int index;
      int sa;
      bit first_slot;

      desc = data;
      sa = desc.sa;
      contexts.delete();
      ctx = '0;

      // Decide from the control word
      if (closed[sa]) begin
        drop_log.push_back(DROP_NO_KEY);
        ctx.drop = 1;
        ctx.reason = DROP_NO_KEY;
      end else if (control[sa].corrupt) begin
        code_error(WORD_CONTROL, sa);
        ctx.drop = 1;
        ctx.reason = DROP_CODE;
      end else if (desc.pn[63:56] != 0) begin
        drop_log.push_back(DROP_PN_RANGE);
        ctx.drop = 1;
        ctx.reason = DROP_PN_RANGE;
      end

      if (ctx.drop) begin
        contexts.push_back(ctx);
        return;
      end

      count = 0;
      for (int slot = 0; slot < 2; slot++) begin
        candidate[slot] = control[sa].live[slot] &&
                          (!desc.tag_present ||
                           (desc.ipsec == control[sa].ipsec && descriptor_tag(desc) == control[sa].tag[slot]));
        if (candidate[slot])
          count++;
      end

      if (count == 0) begin
        drop_log.push_back(DROP_NO_KEY);
        ctx.drop = 1;
        ctx.reason = DROP_NO_KEY;
        contexts.push_back(ctx);
        return;
      end

      // Choose the lowest free entry
      index = -1;
      for (int i = entries - 1; i >= 0; i--)
        if (!tracker[i].in_use)
          index = i;

      if (count == 2)
        first_slot = control[sa].old_slot;
      else
        first_slot = candidate[1];

      tracker[index].in_use = 1;
      tracker[index].phase = !tracker[index].phase;
      tracker[index].sa = sa[5:0];
      tracker[index].pn = desc.pn[55:0];
      tracker[index].slot = first_slot;
      tracker[index].ambiguous = (count == 2);
      tracker[index].generation[0] = control[sa].generation[0];
      tracker[index].generation[1] = control[sa].generation[1];
      tracker[index].corrupt = take_injection(WORD_TRACKER);
      tracker[index].allocated = cycle;

      // Build the contexts, old key first
      for (int n = 0; n < count; n++) begin
        bit slot = (n == 0) ? first_slot : !first_slot;
        ctx = '0;
        ctx.key = key[sa][slot];
        ctx.salt = salt[sa][slot];
        ctx.ssci = ssci[sa][slot];
        ctx.tag_index = index[4:0];
        ctx.tag_phase = tracker[index].phase;
        ctx.key_slot = slot;
        ctx.ambiguous = (count == 2);
        ctx.second = (n == 1);
        contexts.push_back(ctx);
      end
    endfunction

    // Commit result, in the order of the decision table
    function logic [15:0] verdict(logic [23:0] data, longint cycle);
      verdict_t vd;
      commit_t result;
      int index;
      int sa;
      bit slot;
      bit [55:0] pn;
      bit [55:0] lowest;
      bit [63:0] window;
      longint unsigned offset;

      vd = data;
      index = vd.tag_index;
      result = '0;
      result.tag = {vd.tag_phase, vd.tag_index};

      // Stale tag
      if (index >= entries || !tracker[index].in_use || tracker[index].phase != vd.tag_phase) begin
        result.reason = CM_STALE;
        drop_log.push_back(DROP_STALE);
        return result;
      end

      tracker[index].in_use = 0;
      sa = tracker[index].sa;
      result.sa = sa[5:0];
      slot = vd.key_slot;

      if (tracker[index].corrupt) begin
        result.reason = CM_CODE;
        code_error(WORD_TRACKER, sa);
        return result;
      end

      if (!vd.pass) begin
        result.reason = CM_AUTH;
        drop_log.push_back(DROP_AUTH);
        return result;
      end

      if ((!tracker[index].ambiguous && slot != tracker[index].slot) || !control[sa].live[slot] ||
          control[sa].generation[slot] != tracker[index].generation[slot]) begin
        result.reason = CM_RETIRED;
        drop_log.push_back(DROP_STALE);
        return result;
      end

      if (control[sa].corrupt) begin
        result.reason = CM_CODE;
        code_error(WORD_CONTROL, sa);
        return result;
      end

      if (rx[sa][slot].corrupt && !(cycle == rx_written[sa] + 2 && rx_written_slot[sa] == slot)) begin
        result.reason = CM_CODE;
        code_error(WORD_RX_STATE, sa);
        return result;
      end

      // Window check and update
      pn = tracker[index].pn;
      lowest = rx[sa][slot].lowest;
      window = rx[sa][slot].window;
      if (pn < lowest) begin
        result.reason = CM_LATE;
        drop_log.push_back(DROP_LATE);
        return result;
      end
      offset = pn - lowest;
      if (offset < 64) begin
        if (window[offset]) begin
          result.reason = CM_REPLAY;
          drop_log.push_back(DROP_REPLAY);
          return result;
        end
        window[offset] = 1;
      end else begin
        offset = pn - 63 - lowest;
        window = (offset >= 64) ? 64'b0 : (window >> offset);
        window[63] = 1;
        lowest = pn - 63;
      end

      result.accept = 1;
      rx[sa][slot].lowest = lowest;
      rx[sa][slot].window = window;
      rx[sa][slot].corrupt = take_injection(WORD_RX_STATE);
      rx_written[sa] = cycle;
      rx_written_slot[sa] = slot;
      return result;
    endfunction

    // Reclaim an entry after the verdict timeout. The tick phase is not
    // given by the documents, so the caller reclaims when it sees the drop
    // pulse, inside the window given below.
    function void reclaim(int index, bit log_drop = 1);
      if (!tracker[index].in_use) begin
        error_log.push_back($sformatf("reclaim of free entry %0d", index));
        return;
      end
      tracker[index].in_use = 0;
      if (log_drop)
        drop_log.push_back(DROP_STALE);
    endfunction

    function bit reclaim_possible(int index, longint cycle);
      return tracker[index].in_use && cycle >= tracker[index].allocated + verdict_timeout - 2;
    endfunction

    // Expired entries are reclaimed one per slot, so the last of a full
    // tracker can wait one slot for each entry ahead of it
    function bit reclaim_certain(int index, longint cycle);
      return tracker[index].in_use && cycle >= tracker[index].allocated + 2 * verdict_timeout + 2 * entries + 4;
    endfunction

    // Outbound descriptor. One accepted in the next slot after a switch
    // uses the slot read before the switch and sends no second event,
    // because transmit has already moved.
    function logic [463:0] outbound(logic [127:0] data, longint cycle);
      ob_desc_t desc;
      ob_ctx_t ctx;
      int sa;
      bit slot;
      bit [55:0] pn;
      bit stale_read;
      bit new_slot;

      desc = data;
      sa = desc.sa;
      ctx = '0;
      ctx.sa = desc.sa;

      stale_read = (cycle == ob_history[sa].cycle + 2) && ob_history[sa].switched;
      slot = stale_read ? ob_history[sa].slot_before : control[sa].tx_slot;
      ctx.key_slot = slot;
      ob_history[sa] = '{cycle: cycle, slot_before: slot, switched: 0};

      if (closed[sa]) begin
        drop_log.push_back(DROP_NO_KEY);
        ctx.drop = 1;
        ctx.reason = DROP_NO_KEY;
        return ctx;
      end

      if (control[sa].corrupt) begin
        code_error(WORD_CONTROL, sa);
        ctx.drop = 1;
        ctx.reason = DROP_CODE;
        return ctx;
      end

      // Treat a transmit slot that is not live as no key, which also covers
      // an association with no live key at all.
      if (!control[sa].live[slot]) begin
        drop_log.push_back(DROP_NO_KEY);
        ctx.drop = 1;
        ctx.reason = DROP_NO_KEY;
        return ctx;
      end

      if (tx[sa][slot].corrupt && cycle != tx_written[sa][slot] + 2) begin
        code_error(WORD_TX_PN, sa);
        ctx.drop = 1;
        ctx.reason = DROP_CODE;
        return ctx;
      end

      pn = tx[sa][slot].next_pn;
      if (pn == PN_LAST[55:0]) begin
        drop_log.push_back(DROP_PN_EXHAUSTED);
        ctx.drop = 1;
        ctx.reason = DROP_PN_EXHAUSTED;
        if (!control[sa].exhausted_sent[slot]) begin
          bit [48:0] previous = control_data(sa);
          control[sa].exhausted_sent[slot] = 1;
          write_control(sa, previous);
          post_event(EVT_PN_EXHAUSTED, sa);
        end
      end else begin
        ctx.key = key[sa][slot];
        ctx.salt = salt[sa][slot];
        ctx.ssci = ssci[sa][slot];
        ctx.pn = {8'b0, pn};
        tx[sa][slot].next_pn = pn + 1;
        tx[sa][slot].corrupt = take_injection(WORD_TX_PN);
        tx_written[sa][slot] = cycle;
      end

      // Threshold rule, also for a descriptor dropped at the last PN
      new_slot = !control[sa].old_slot;
      if (!stale_read && pn >= threshold() && control[sa].tx_slot == control[sa].old_slot) begin
        bit [48:0] previous = control_data(sa);
        if (control[sa].live[new_slot]) begin
          control[sa].tx_slot = new_slot;
          write_control(sa, previous);
          post_event(EVT_SWITCHED, sa);
          ob_history[sa].switched = 1;
        end else if (!control[sa].rekey_sent[slot]) begin
          control[sa].rekey_sent[slot] = 1;
          write_control(sa, previous);
          post_event(EVT_REKEY_NEEDED, sa);
        end
      end
      return ctx;
    endfunction

    // Registers. A read also returns the mask of the bits that the model
    // predicts. SA_CONTROL has no documented layout and is not predicted,
    // and the busy bit of STATUS is the caller's to compare with inst_busy.
    function void reg_write(logic [7:0] address, logic [31:0] data);
      case (address)
        REG_TX_THRESHOLD_LO: threshold_lo = data;
        REG_TX_THRESHOLD_HI: threshold_hi = {8'b0, data[23:0]};
        REG_VERDICT_TIMEOUT: verdict_timeout = data[15:0];
        REG_ERROR_INJECT: begin
          inject_kind = data[1:0];
          inject_armed = data[2];
          inject_bit = data[10:4];
        end
        REG_SA_SELECT: sa_select = data[5:0];
        default: ;
      endcase
    endfunction

    function logic [31:0] reg_read(logic [7:0] address, output logic [31:0] mask);
      mask = 32'hffff_ffff;
      case (address)
        REG_TX_THRESHOLD_LO: return threshold_lo;
        REG_TX_THRESHOLD_HI: return threshold_hi;
        REG_VERDICT_TIMEOUT: return {16'b0, verdict_timeout};
        REG_STATUS: begin
          mask = 32'hffff_fffd;
          return {24'b0, 6'(entries_in_use()), 1'b0, alarm};
        end
        REG_ERROR_INJECT: return {21'b0, inject_bit, 1'b0, inject_armed, inject_kind};
        REG_SA_SELECT: return {26'b0, sa_select};
        REG_ALARM_CAUSE: return {28'b0, alarm_cause};
        REG_CONFIG: return {20'b0, 6'(entries), 6'(in_flight_entries)};
        default: begin
          mask = 0;
          return 0;
        end
      endcase
    endfunction

  endclass

endpackage
