// Reference model and egress scoreboard of vicosa_cbr
`timescale 1ns/1ps

package cbr_ref_model;

  // optional SDUs
  localparam int OPTIONAL_NONE  = 0;
  localparam int OPTIONAL_ROOM  = 1;
  localparam int OPTIONAL_FLOOD = 2;
  localparam int OPTIONAL_RESET = 3;
  localparam int OPTIONAL_ABORT = 4;

  // A fragment reaches the window some cycles after its header word is captured.
  // The model places the loss deadline that far behind the header and refuses
  // stimulus that lands close to it, where the outcome would depend on the exact
  // pipeline depth.
  localparam int LOSS_LAG    = 20;
  localparam int LOSS_GUARD  = 200;
  localparam int PRIME_GUARD = 150;

  localparam int MODE_HEADER  = 0;
  localparam int MODE_PAYLOAD = 1;
  localparam int MODE_SKIP    = 2;

  // header check code
  function automatic bit [11:0] hec_remainder(bit [50:0] data);
    bit [11:0] remainder;
    bit feedback;
    remainder = '0;
    for (int i = 50; i >= 0; i--) begin
      feedback = remainder[11] ^ data[i];
      remainder = {remainder[10:0], 1'b0};
      if (feedback)
        remainder ^= 12'h539;
    end
    return remainder;
  endfunction

  function automatic bit [63:0] make_header(bit [13:0] pli, bit [1:0] key, bit [15:0] port_id,
                                            bit [17:0] options, bit lf);
    bit [63:0] header;
    header[63:50] = pli;
    header[49:48] = key;
    header[47:32] = port_id;
    header[31:14] = options;
    header[13] = lf;
    header[12:1] = hec_remainder(header[63:13]);
    header[0] = ^header[63:1];
    return header;
  endfunction

  function automatic bit header_clean(bit [63:0] header);
    return header[12:1] == hec_remainder(header[63:13]) && (^header) == 1'b0;
  endfunction

  function automatic int padded_length(int pli);
    int length;
    if (pli == 0)
      return 0;
    length = (pli + 3) / 4 * 4;
    return length < 8 ? 8 : length;
  endfunction

  class Fragment;
    int unsigned serial;
    int channel;
    bit [15:0] port_id;
    bit [15:0] seq;
    bit lf;
    int pli;
    bit [7:0] payload[$];
    int kept;
    bit aborted;
    bit complete;
    bit first;
    bit is_loss;
    longint header_cycle;
    int optional_kind;
  endclass

  class ExpectedSdu;
    bit [15:0] port_id;
    bit [7:0] bytes[$];
    bit truncated;
    bit intact_allowed;
    int min_length;
    int max_length;
    int optional_kind;
    longint made_cycle;
  endclass

  class ReceivedSdu;
    bit [15:0] port_id;
    bit [7:0] bytes[$];
    longint first_cycle;
    longint end_cycle;
  endclass

  class Context;
    bit valid;
    bit [15:0] expected;
    longint first_cycle;
    int first_channel;
    Fragment waiting[$];
    Fragment log[$];
    bit dropping;
    bit sdu_open;
    bit [15:0] sdu_port;
    int sdu_optional;
    bit [7:0] sdu_bytes[$];
    ExpectedSdu expected_sdus[$];
    ReceivedSdu received_sdus[$];
    bit assembly_open;
    ReceivedSdu assembly;
  endclass

  class Model;
    Context contexts[256];

    // configuration as copied into clk_root
    bit [7:0] port_base = 8'h00;
    bit [1:0] channel_enable = 2'b11;
    int payload_timeout = 64;
    int max_sdu = 16383;
    int loss_timeout = 11250;

    // counters since the last datapath reset
    int hec_fail[2];
    int filtered;
    int aborted;
    int late;
    int loss;
    int truncated;
    int committed;
    int dropped;
    int accepted;
    int trunc_uncertain;

    // scoreboard results since the last datapath reset
    int received_sdus;
    int missing[5];
    int flood_truncated;
    int flood_intact;

    int optional_next;
    int sdus_in_run;
    bit trace;
    int errors;
    int bench_errors;
    int unsigned serial_count;
    bit in_reset;

    // parser state per channel
    bit synced[2];
    int mode[2];
    bit [63:0] header_bits[2];
    int header_count[2];
    bit header_cw[2];
    int remaining[2];
    int pad[2];
    int gap[2];
    Fragment current[2];
    int total_waiting;

    function new();
      foreach (contexts[i])
        contexts[i] = new();
      clear_counters();
    endfunction

    function void clear_counters();
      hec_fail[0] = 0;
      hec_fail[1] = 0;
      filtered = 0;
      aborted = 0;
      late = 0;
      loss = 0;
      truncated = 0;
      committed = 0;
      dropped = 0;
      accepted = 0;
      trunc_uncertain = 0;
      received_sdus = 0;
      foreach (missing[i])
        missing[i] = 0;
      flood_truncated = 0;
      flood_intact = 0;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 60)
        $display("[%0t] BENCH ERROR %s", $time, text);
    endfunction

    // stimulus that the model cannot predict is a bench fault, not a design fault
    function void bench_fault(string text);
      bench_errors++;
      errors++;
      $display("[%0t] BENCH ERROR stimulus: %s", $time, text);
    endfunction

    // ingress parser
    function void ingress_word(int ch, bit valid, bit [127:0] data, bit frame_start, bit cw_fail,
                               longint cycle);
      bit [7:0] value;
      if (in_reset)
        return;
      if (!valid) begin
        if (synced[ch] && mode[ch] == MODE_PAYLOAD) begin
          gap[ch]++;
          if (gap[ch] >= payload_timeout) begin
            abort_current(ch);
            synced[ch] = 0;
          end
        end
        return;
      end
      gap[ch] = 0;
      if (frame_start) begin
        if (synced[ch] && mode[ch] == MODE_PAYLOAD)
          abort_current(ch);
        synced[ch] = 1;
        mode[ch] = MODE_HEADER;
        header_count[ch] = 0;
      end
      if (!synced[ch])
        return;
      for (int b = 0; b < 16; b++) begin
        value = data[127 - 8 * b -: 8];
        case (mode[ch])
          MODE_HEADER: begin
            if (header_count[ch] == 0)
              header_cw[ch] = cw_fail;
            header_bits[ch] = {header_bits[ch][55:0], value};
            header_count[ch]++;
            if (header_count[ch] == 8) begin
              header_count[ch] = 0;
              take_header(ch, cycle);
              if (!synced[ch])
                return;
            end
          end
          MODE_PAYLOAD: begin
            if (cw_fail) begin
              abort_current(ch);
              synced[ch] = 0;
              return;
            end
            current[ch].payload.push_back(value);
            remaining[ch]--;
            if (remaining[ch] == 0) begin
              current[ch].complete = 1;
              current[ch].kept = current[ch].payload.size();
              fragment_done(current[ch]);
              current[ch] = null;
              remaining[ch] = pad[ch];
              mode[ch] = pad[ch] > 0 ? MODE_SKIP : MODE_HEADER;
            end
          end
          default: begin
            remaining[ch]--;
            if (remaining[ch] == 0)
              mode[ch] = MODE_HEADER;
          end
        endcase
      end
    endfunction

    function void take_header(int ch, longint cycle);
      bit [63:0] header;
      int pli;
      bit [15:0] port_id;
      Fragment fragment;
      header = header_bits[ch];
      if (header_cw[ch] || !header_clean(header)) begin
        hec_fail[ch]++;
        synced[ch] = 0;
        return;
      end
      pli = header[63:50];
      port_id = header[47:32];
      if (port_id == 16'hFFFF || !channel_enable[ch] || port_id[15:8] != port_base) begin
        if (port_id != 16'hFFFF && channel_enable[ch])
          filtered++;
        remaining[ch] = padded_length(pli);
        mode[ch] = remaining[ch] > 0 ? MODE_SKIP : MODE_HEADER;
        return;
      end
      if (pli == 0) begin
        bench_fault($sformatf("fragment of Port-ID %04h with PLI 0", port_id));
        return;
      end
      fragment = new();
      fragment.serial = serial_count++;
      fragment.channel = ch;
      fragment.port_id = port_id;
      fragment.seq = header[29:14];
      fragment.lf = header[13];
      fragment.pli = pli;
      fragment.header_cycle = cycle;
      fragment.optional_kind = optional_next;
      current[ch] = fragment;
      remaining[ch] = pli;
      pad[ch] = padded_length(pli) - pli;
      mode[ch] = MODE_PAYLOAD;
      accepted++;
      if (trace)
        $display("[%0t] trace ingress %0d cycle %0d: Port-ID %04h seq %0d PLI %0d LF %0d", $time, ch, cycle,
                 port_id, fragment.seq, pli, fragment.lf);
      insert(fragment, cycle);
    endfunction

    function void abort_current(int ch);
      Fragment fragment;
      fragment = current[ch];
      if (fragment == null)
        return;
      aborted++;
      if (trace)
        $display("[%0t] trace abort: Port-ID %04h seq %0d after %0d bytes", $time, fragment.port_id, fragment.seq,
                 fragment.payload.size());
      fragment.aborted = 1;
      fragment.complete = 1;
      fragment.kept = fragment.payload.size();
      current[ch] = null;
      mode[ch] = MODE_HEADER;
      fragment_done(fragment);
    endfunction

    function void fragment_done(Fragment fragment);
      process_log(contexts[fragment.port_id[7:0]]);
    endfunction

    // sequence merge
    function void insert(Fragment fragment, longint now);
      Context state;
      bit [15:0] distance;
      state = contexts[fragment.port_id[7:0]];
      if (!state.valid) begin
        state.valid = 1;
        state.expected = fragment.seq;
        state.first_cycle = now;
        state.first_channel = fragment.channel;
        fragment.first = 1;
      end else if (now - state.first_cycle < PRIME_GUARD && fragment.channel != state.first_channel) begin
        bench_fault($sformatf("Port-ID %04h has two first fragments on both channels", fragment.port_id));
      end
      guard_loss(state, fragment, now);
      distance = fragment.seq - state.expected;
      if (distance[15]) begin
        late++;
        return;
      end
      if (distance == 0) begin
        commit(state, fragment);
        commit_chain(state);
      end else begin
        state.waiting.push_back(fragment);
        total_waiting++;
        if (total_waiting == 40)
          bench_fault("40 fragments wait for a missing one, beyond what the window and a store hold");
      end
    endfunction

    function void guard_loss(Context state, Fragment fragment, longint now);
      longint deadline;
      bit [15:0] distance;
      bit [15:0] nearest;
      if (state.waiting.size() == 0)
        return;
      deadline = state.waiting[0].header_cycle;
      nearest = 16'hFFFF;
      foreach (state.waiting[i]) begin
        if (state.waiting[i].header_cycle < deadline)
          deadline = state.waiting[i].header_cycle;
        distance = state.waiting[i].seq - state.expected;
        if (distance < nearest)
          nearest = distance;
      end
      deadline += loss_timeout + LOSS_LAG;
      distance = fragment.seq - state.expected;
      if (distance < nearest && now > deadline - LOSS_GUARD && now < deadline + LOSS_GUARD)
        bench_fault($sformatf("fragment %04h/%0d arrives too close to the loss deadline",
                              fragment.port_id, fragment.seq));
    endfunction

    function void commit(Context state, Fragment fragment);
      committed++;
      state.expected = fragment.seq + 16'd1;
      state.log.push_back(fragment);
    endfunction

    function void commit_chain(Context state);
      bit found;
      do begin
        found = 0;
        foreach (state.waiting[i]) begin
          if (state.waiting[i].seq == state.expected) begin
            commit(state, state.waiting[i]);
            state.waiting.delete(i);
            total_waiting--;
            found = 1;
            break;
          end
        end
      end while (found);
      process_log(state);
    endfunction

    function void tick(longint now);
      Fragment oldest;
      int owner;
      if (total_waiting == 0 || in_reset)
        return;
      oldest = null;
      owner = 0;
      foreach (contexts[c])
        foreach (contexts[c].waiting[i])
          if (oldest == null || contexts[c].waiting[i].header_cycle < oldest.header_cycle) begin
            oldest = contexts[c].waiting[i];
            owner = c;
          end
      if (now >= oldest.header_cycle + loss_timeout + LOSS_LAG)
        declare_loss(contexts[owner]);
    endfunction

    function void declare_loss(Context state);
      bit [15:0] distance;
      bit [15:0] nearest;
      Fragment marker;
      nearest = 16'h8000;
      foreach (state.waiting[i]) begin
        distance = state.waiting[i].seq - state.expected;
        if (!distance[15] && distance != 0 && distance < nearest)
          nearest = distance;
      end
      if (nearest == 16'h8000) begin
        bench_fault("loss with no waiting fragment ahead of the expected number");
        total_waiting -= state.waiting.size();
        state.waiting.delete();
        return;
      end
      loss++;
      if (trace)
        $display("[%0t] trace loss: expected %0d skips by %0d", $time, state.expected, nearest);
      state.expected += nearest;
      marker = new();
      marker.is_loss = 1;
      marker.complete = 1;
      state.log.push_back(marker);
      commit_chain(state);
    endfunction

    function void invalidate(int index);
      contexts[index].valid = 0;
    endfunction

    // reassembly
    function void process_log(Context state);
      Fragment fragment;
      while (state.log.size() > 0) begin
        fragment = state.log[0];
        if (!fragment.complete)
          break;
        void'(state.log.pop_front());
        if (fragment.is_loss) begin
          if (state.sdu_open)
            close_truncated(state, state.sdu_bytes.size(), state.sdu_bytes.size());
          state.dropping = 1;
          continue;
        end
        // A Port-ID that was invalid cannot tell whether its first fragment
        // begins an SDU, so it drops up to and including its first LF fragment.
        if (fragment.first) begin
          if (state.sdu_open)
            bench_fault($sformatf("Port-ID %04h restarted with an SDU open", fragment.port_id));
          state.sdu_open = 0;
          state.dropping = 1;
        end
        if (state.dropping) begin
          dropped++;
          if (fragment.lf)
            state.dropping = 0;
          continue;
        end
        if (fragment.aborted) begin
          take_aborted(state, fragment);
          continue;
        end
        if (!state.sdu_open) begin
          state.sdu_open = 1;
          state.sdu_port = fragment.port_id;
          state.sdu_optional = fragment.optional_kind;
          state.sdu_bytes.delete();
        end
        if (state.sdu_bytes.size() + fragment.pli > max_sdu) begin
          take_oversized(state, fragment);
          continue;
        end
        foreach (fragment.payload[i])
          state.sdu_bytes.push_back(fragment.payload[i]);
        if (fragment.lf)
          close_normal(state);
      end
    endfunction

    // An aborted fragment with LF ends its SDU, one without LF starts dropping.
    function void take_aborted(Context state, Fragment fragment);
      int kept_before;
      int limit;
      if (state.sdu_open) begin
        kept_before = state.sdu_bytes.size();
        for (int i = 0; i < fragment.kept; i++)
          state.sdu_bytes.push_back(fragment.payload[i]);
        limit = state.sdu_bytes.size() < max_sdu ? state.sdu_bytes.size() : max_sdu;
        close_truncated(state, kept_before, limit);
      end else begin
        // Bytes of it may have left before the abort was seen, so the SDU may
        // show up truncated or not at all.
        trunc_uncertain++;
        state.sdu_port = fragment.port_id;
        state.sdu_optional = OPTIONAL_ABORT;
        state.sdu_bytes.delete();
        for (int i = 0; i < fragment.kept; i++)
          state.sdu_bytes.push_back(fragment.payload[i]);
        limit = state.sdu_bytes.size() < max_sdu ? state.sdu_bytes.size() : max_sdu;
        close_truncated(state, 0, limit);
        truncated--;
      end
      state.dropping = !fragment.lf;
    endfunction

    // Reassembly checks MAX_SDU per 16-byte slot, so the kept prefix is at most
    // 15 bytes short of the limit and holds every byte ahead of the fragment
    // that passes it. That fragment is not counted in DROPPED.
    function void take_oversized(Context state, Fragment fragment);
      int held;
      int shortest;
      held = state.sdu_bytes.size();
      for (int i = 0; held + i < max_sdu; i++)
        state.sdu_bytes.push_back(fragment.payload[i]);
      shortest = max_sdu - 15 > held ? max_sdu - 15 : held;
      if (trace)
        $display("[%0t] trace MAX_SDU: Port-ID %04h seq %0d passes %0d bytes with %0d before it", $time,
                 fragment.port_id, fragment.seq, max_sdu, held);
      close_truncated(state, shortest, max_sdu);
      state.dropping = !fragment.lf;
    endfunction

    function void close_normal(Context state);
      ExpectedSdu sdu;
      sdu = new();
      sdu.port_id = state.sdu_port;
      sdu.bytes = state.sdu_bytes;
      sdu.truncated = state.sdu_optional == OPTIONAL_FLOOD;
      sdu.intact_allowed = 1;
      sdu.min_length = 0;
      sdu.max_length = sdu.bytes.size();
      sdu.optional_kind = state.sdu_optional;
      sdu.made_cycle = $time;
      state.expected_sdus.push_back(sdu);
      state.sdu_open = 0;
      match(state);
    endfunction

    function void close_truncated(Context state, int min_length, int max_length);
      ExpectedSdu sdu;
      sdu = new();
      sdu.port_id = state.sdu_port;
      sdu.bytes = state.sdu_bytes;
      sdu.truncated = 1;
      sdu.intact_allowed = 0;
      sdu.min_length = min_length;
      sdu.max_length = max_length;
      sdu.optional_kind = state.sdu_optional;
      sdu.made_cycle = $time;
      state.expected_sdus.push_back(sdu);
      state.sdu_open = 0;
      truncated++;
      match(state);
    endfunction

    // egress scoreboard
    function void egress_word(bit [511:0] data, bit [5:0] empty, bit start, bit last,
                              bit [15:0] port_id, longint cycle);
      Context state;
      int count;
      state = contexts[port_id[7:0]];
      count = 64 - empty;
      if (trace)
        $display("[%0t] trace egress cycle %0d: Port-ID %04h bytes %0d start %0d end %0d", $time, cycle, port_id,
                 count, start, last);
      if (start) begin
        if (state.assembly_open)
          fail($sformatf("eg_start on Port-ID %04h while its SDU of %0d bytes is still open",
                         port_id, state.assembly.bytes.size()));
        state.assembly = new();
        state.assembly.port_id = port_id;
        state.assembly.first_cycle = cycle;
        state.assembly_open = 1;
      end else if (!state.assembly_open) begin
        fail($sformatf("word of Port-ID %04h without eg_start outside an SDU", port_id));
        state.assembly = new();
        state.assembly.port_id = port_id;
        state.assembly.first_cycle = cycle;
        state.assembly_open = 1;
      end
      if (state.assembly.port_id != port_id)
        fail($sformatf("eg_port_id %04h inside an SDU of Port-ID %04h", port_id,
                       state.assembly.port_id));
      for (int i = 0; i < count; i++)
        state.assembly.bytes.push_back(data[511 - 8 * i -: 8]);
      if (last) begin
        state.assembly.end_cycle = cycle;
        state.received_sdus.push_back(state.assembly);
        state.assembly_open = 0;
        received_sdus++;
        sdus_in_run++;
        match(state);
      end
    endfunction

    function int compare(ExpectedSdu expected, ReceivedSdu received);
      int length;
      if (expected.port_id != received.port_id)
        return 0;
      if (expected.intact_allowed && received.bytes.size() == expected.bytes.size()) begin
        int same;
        same = 1;
        foreach (received.bytes[i])
          if (received.bytes[i] != expected.bytes[i]) begin
            same = 0;
            break;
          end
        if (same)
          return 1;
      end
      if (!expected.truncated)
        return 0;
      length = received.bytes.size() - 1;
      if (length < expected.min_length || length > expected.max_length || received.bytes[length] != 8'h00)
        return 0;
      for (int i = 0; i < length; i++)
        if (received.bytes[i] != expected.bytes[i])
          return 0;
      return 2;
    endfunction

    function void match(Context state);
      ExpectedSdu expected;
      ReceivedSdu received;
      int verdict;
      while (state.received_sdus.size() > 0 && state.expected_sdus.size() > 0) begin
        expected = state.expected_sdus[0];
        received = state.received_sdus[0];
        verdict = compare(expected, received);
        if (verdict != 0) begin
          if (expected.optional_kind == OPTIONAL_FLOOD) begin
            if (verdict == 2)
              flood_truncated++;
            else
              flood_intact++;
          end
          void'(state.expected_sdus.pop_front());
          void'(state.received_sdus.pop_front());
        end else if (expected.optional_kind != OPTIONAL_NONE) begin
          missing[expected.optional_kind]++;
          void'(state.expected_sdus.pop_front());
        end else begin
          resync(state, received);
        end
      end
    endfunction

    // A later expected SDU that matches means the ones before it never came out,
    // otherwise the received SDU itself is wrong.
    function void resync(Context state, ReceivedSdu received);
      int found;
      found = -1;
      for (int i = 1; i < state.expected_sdus.size() && i < 64; i++)
        if (compare(state.expected_sdus[i], received) != 0) begin
          found = i;
          break;
        end
      if (found < 0) begin
        report_mismatch(state.expected_sdus[0], received);
        void'(state.received_sdus.pop_front());
        return;
      end
      for (int i = 0; i < found; i++) begin
        if (state.expected_sdus[0].optional_kind != OPTIONAL_NONE)
          missing[state.expected_sdus[0].optional_kind]++;
        else
          fail($sformatf("SDU of Port-ID %04h with %0d bytes skipped at the egress, eg_end of the next one at cycle %0d",
                         state.expected_sdus[0].port_id, state.expected_sdus[0].bytes.size(), received.end_cycle));
        void'(state.expected_sdus.pop_front());
      end
    endfunction

    function void report_mismatch(ExpectedSdu expected, ReceivedSdu received);
      int at;
      int limit;
      at = -1;
      limit = received.bytes.size() < expected.bytes.size() ? received.bytes.size() : expected.bytes.size();
      for (int i = 0; i < limit; i++)
        if (received.bytes[i] != expected.bytes[i]) begin
          at = i;
          break;
        end
      fail($sformatf("SDU of Port-ID %04h (eg_start at cycle %0d, eg_end at cycle %0d): seen %0d bytes, expected %0d%s, first difference at byte %0d (seen %02h, expected %02h)",
                     received.port_id, received.first_cycle, received.end_cycle, received.bytes.size(),
                     expected.bytes.size(),
                     expected.truncated ? $sformatf(" truncated to %0d..%0d plus filler", expected.min_length,
                                                    expected.max_length) : "",
                     at, at >= 0 ? received.bytes[at] : 8'h00, at >= 0 ? expected.bytes[at] : 8'h00));
    endfunction

    // quiet means no fragment waits, none is half received and every log is done
    function bit quiet();
      if (total_waiting != 0)
        return 0;
      for (int ch = 0; ch < 2; ch++)
        if (current[ch] != null)
          return 0;
      foreach (contexts[c])
        if (contexts[c].log.size() != 0)
          return 0;
      return 1;
    endfunction

    function int outstanding();
      int count;
      count = 0;
      foreach (contexts[c]) begin
        count += contexts[c].log.size();
        foreach (contexts[c].expected_sdus[i])
          if (contexts[c].expected_sdus[i].optional_kind == OPTIONAL_NONE)
            count++;
      end
      return count;
    endfunction

    function void finalize();
      foreach (contexts[c]) begin
        match(contexts[c]);
        if (contexts[c].assembly_open)
          fail($sformatf("SDU of Port-ID %04h with %0d bytes never ended", contexts[c].assembly.port_id,
                         contexts[c].assembly.bytes.size()));
        foreach (contexts[c].received_sdus[i])
          fail($sformatf("unexpected SDU of Port-ID %04h, %0d bytes, eg_end at cycle %0d",
                         contexts[c].received_sdus[i].port_id, contexts[c].received_sdus[i].bytes.size(),
                         contexts[c].received_sdus[i].end_cycle));
        foreach (contexts[c].expected_sdus[i]) begin
          if (contexts[c].expected_sdus[i].optional_kind != OPTIONAL_NONE)
            missing[contexts[c].expected_sdus[i].optional_kind]++;
          else
            fail($sformatf("missing SDU of Port-ID %04h, %0d bytes%s", contexts[c].expected_sdus[i].port_id,
                           contexts[c].expected_sdus[i].bytes.size(),
                           contexts[c].expected_sdus[i].truncated ? " truncated" : ""));
        end
        contexts[c].received_sdus.delete();
        contexts[c].expected_sdus.delete();
      end
    endfunction

    // datapath reset
    function void reset_assert();
      in_reset = 1;
      foreach (contexts[c]) begin
        match(contexts[c]);
        foreach (contexts[c].expected_sdus[i])
          contexts[c].expected_sdus[i].optional_kind = OPTIONAL_RESET;
        match(contexts[c]);
        foreach (contexts[c].received_sdus[i])
          fail($sformatf("SDU of Port-ID %04h seen before the reset was never sent",
                         contexts[c].received_sdus[i].port_id));
        contexts[c].received_sdus.delete();
        contexts[c].expected_sdus.delete();
        contexts[c].assembly_open = 0;
        contexts[c].valid = 0;
        contexts[c].waiting.delete();
        contexts[c].log.delete();
        contexts[c].dropping = 0;
        contexts[c].sdu_open = 0;
      end
      total_waiting = 0;
      for (int ch = 0; ch < 2; ch++) begin
        synced[ch] = 0;
        current[ch] = null;
        mode[ch] = MODE_HEADER;
        header_count[ch] = 0;
        gap[ch] = 0;
      end
      clear_counters();
    endfunction

    function void reset_release();
      in_reset = 0;
    endfunction

  endclass

endpackage
