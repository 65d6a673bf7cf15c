// ============================================================================
// cache_model.sv : transaction-level reference model for the scoreboard
// ============================================================================

`timescale 1ns/1ps

package cache_model_pkg;

  import dcache_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Value rule
  // --------------------------------------------------------------------------
  // Times are clk_core cycle numbers of the request and response handshakes.
  // For a value observed between edges first and last, a byte may hold the
  // data of a store W to it when
  //   W was answered OK, and W was sent before last, and
  //   no store W2 to that byte, answered OK, has W.answered <= W2.sent and
  //   W2.answered <= first (W2 surely followed W and took effect before first).
  // The value the byte held before any such store (memory contents) stays
  // possible until some store to the byte was answered OK by first. A check
  // waits until every store sent before last has been answered, so a store
  // answered RETRY is never a candidate.

  class store_record;
    logic [63:0] data;
    logic [7:0]  mask;
    longint      sent;
    longint      answered;
    bit          done;
  endclass

  class doubleword_state;
    logic [7:0]  base [8][$];
    store_record records [$];
    longint      open_sends [$];
    longint      check_firsts [$];
  endclass

  class pending_check;
    logic [24:0] doubleword;
    logic [63:0] observed;
    longint      first;
    longint      last;
    string       what;
  endclass

  class cache_model;

    doubleword_state state [logic [24:0]];
    store_record     store_of [int];
    pending_check    checks [$];
    bit              touched_lines [logic [23:0]];
    longint          values_checked = 0;

    // ------------------------------------------------------------------------
    // State per doubleword
    // ------------------------------------------------------------------------

    function doubleword_state get(logic [24:0] doubleword);
      if (!state.exists(doubleword)) begin
        doubleword_state entry = new();
        logic [63:0] value = memory.read(doubleword);
        for (int b = 0; b < 8; b++)
          entry.base[b].push_back(value[8*b +: 8]);
        state[doubleword] = entry;
      end
      return state[doubleword];
    endfunction

    function void doublewords_of(request_t r, ref logic [24:0] list [$]);
      list.delete();
      case (r.op)
        OP_LOAD, OP_STORE: list.push_back(doubleword_of(r.addr));
        OP_FLUSH: begin
          list.push_back({line_of(r.addr), 1'b0});
          list.push_back({line_of(r.addr), 1'b1});
        end
        default: ;
      endcase
    endfunction

    function void remove_value(ref longint list [$], longint value);
      foreach (list[i])
        if (list[i] == value) begin
          list.delete(i);
          return;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Requests and responses
    // ------------------------------------------------------------------------

    function void request(request_t r, longint cycle);
      logic [24:0] list [$];
      doublewords_of(r, list);
      foreach (list[i]) begin
        doubleword_state entry = get(list[i]);
        entry.open_sends.push_back(cycle);
      end
      if (r.op != OP_RSVD)
        touched_lines[line_of(r.addr)] = 1;
      if (r.op == OP_STORE) begin
        store_record     record = new();
        doubleword_state entry  = get(doubleword_of(r.addr));
        record.data = r.wdata;
        record.mask = r.mask;
        record.sent = cycle;
        record.done = 0;
        entry.records.push_back(record);
        store_of[r.id] = record;
      end
    endfunction

    function string describe(request_t r, longint sent, longint cycle);
      return $sformatf("op %0d addr %07h thread %0d port %0d (edges %0d to %0d)",
                       r.op, r.addr, r.thread, r.port, sent, cycle);
    endfunction

    function void response(request_t r, longint sent, logic [1:0] status, logic [63:0] rdata,
                           longint cycle);
      logic [24:0] list [$];
      doublewords_of(r, list);
      foreach (list[i])
        remove_value(state[list[i]].open_sends, sent);

      // status against opcode
      if (r.op == OP_RSVD) begin
        if (status != ST_ERROR)
          fail($sformatf("reserved opcode answered status %0d, not ERROR: %s",
                         status, describe(r, sent, cycle)));
      end else if (status != ST_OK && status != ST_RETRY) begin
        fail($sformatf("status %0d for a valid opcode: %s", status, describe(r, sent, cycle)));
      end

      case (r.op)
        OP_LOAD:
          if (status == ST_OK)
            add_check(list[0], rdata, sent, cycle, $sformatf("load data, %s", describe(r, sent, cycle)));
        OP_STORE: begin
          store_record record = store_of[r.id];
          if (status == ST_OK) begin
            record.done     = 1;
            record.answered = cycle;
          end else begin
            doubleword_state entry = state[list[0]];
            foreach (entry.records[i])
              if (entry.records[i] == record) begin
                entry.records.delete(i);
                break;
              end
          end
          store_of.delete(r.id);
          prune(list[0], cycle);
        end
        OP_FLUSH:
          if (status == ST_OK)
            foreach (list[i])
              add_check(list[i], memory.read(list[i]), sent, cycle,
                        $sformatf("memory at flush OK, %s", describe(r, sent, cycle)));
        default: ;
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    function void add_check(logic [24:0] doubleword, logic [63:0] observed, longint first,
                            longint last, string what);
      pending_check    item  = new();
      doubleword_state entry = get(doubleword);
      item.doubleword = doubleword;
      item.observed   = observed;
      item.first      = first;
      item.last       = last;
      item.what       = what;
      entry.check_firsts.push_back(first);
      checks.push_back(item);
    endfunction

    // Memory must hold the latest data of the line at this cycle.
    function void expect_memory(logic [23:0] line, longint cycle, string what);
      for (int word = 0; word < 2; word++)
        add_check({line, 1'(word)}, memory.read({line, 1'(word)}), cycle, cycle,
                  $sformatf("%s, line %06h", what, line));
    endfunction

    function bit superseded(doubleword_state entry, store_record record, int b, longint first);
      foreach (entry.records[i]) begin
        store_record later = entry.records[i];
        if (later.done && later.mask[b] && record.answered <= later.sent && later.answered <= first)
          return 1;
      end
      return 0;
    endfunction

    function bit base_live(doubleword_state entry, int b, longint first);
      foreach (entry.records[i])
        if (entry.records[i].done && entry.records[i].mask[b] && entry.records[i].answered <= first)
          return 0;
      return 1;
    endfunction

    function void candidates(doubleword_state entry, int b, longint first, longint last, bit forced,
                             ref logic [7:0] values [$]);
      values.delete();
      if (base_live(entry, b, first))
        foreach (entry.base[b][i])
          values.push_back(entry.base[b][i]);
      foreach (entry.records[i]) begin
        store_record record = entry.records[i];
        if (!record.mask[b] || record.sent >= last)
          continue;
        if (record.done) begin
          if (!superseded(entry, record, b, first))
            values.push_back(record.data[8*b +: 8]);
        end else if (forced) begin
          values.push_back(record.data[8*b +: 8]);
        end
      end
    endfunction

    function bit ready(pending_check item);
      doubleword_state entry = state[item.doubleword];
      foreach (entry.records[i])
        if (!entry.records[i].done && entry.records[i].sent < item.last)
          return 0;
      return 1;
    endfunction

    function void evaluate(pending_check item, bit forced);
      doubleword_state entry = state[item.doubleword];
      logic [63:0] expected = item.observed;
      bit          wrong = 0;
      for (int b = 0; b < 8; b++) begin
        logic [7:0] values [$];
        bit found = 0;
        candidates(entry, b, item.first, item.last, forced, values);
        foreach (values[i])
          if (values[i] === item.observed[8*b +: 8])
            found = 1;
        if (!found) begin
          wrong = 1;
          expected[8*b +: 8] = values.size() > 0 ? values[values.size()-1] : 8'hxx;
        end
      end
      values_checked++;
      if (wrong)
        fail($sformatf("%s: doubleword %07h holds %016h, expected %016h",
                       item.what, {item.doubleword, 3'b000}, item.observed, expected));
      remove_value(entry.check_firsts, item.first);
    endfunction

    function void step(longint now);
      pending_check later [$];
      logic [24:0]  done_words [$];
      foreach (checks[i]) begin
        if (ready(checks[i])) begin
          evaluate(checks[i], 0);
          done_words.push_back(checks[i].doubleword);
        end else begin
          later.push_back(checks[i]);
        end
      end
      checks = later;
      foreach (done_words[i])
        prune(done_words[i], now);
    endfunction

    // ------------------------------------------------------------------------
    // History pruning
    // ------------------------------------------------------------------------
    // Nothing open on the doubleword looks back before the oldest open send
    // or check, so stores superseded by then can go, byte by byte.

    function void prune(logic [24:0] doubleword, longint now);
      doubleword_state entry = state[doubleword];
      longint          horizon = now;
      logic [7:0]      drop_bytes [$];
      store_record     kept [$];
      foreach (entry.open_sends[i])
        if (entry.open_sends[i] < horizon)
          horizon = entry.open_sends[i];
      foreach (entry.check_firsts[i])
        if (entry.check_firsts[i] < horizon)
          horizon = entry.check_firsts[i];
      foreach (entry.records[i]) begin
        logic [7:0] drop = 0;
        if (entry.records[i].done)
          for (int b = 0; b < 8; b++)
            if (entry.records[i].mask[b] && superseded(entry, entry.records[i], b, horizon))
              drop[b] = 1;
        drop_bytes.push_back(drop);
      end
      for (int b = 0; b < 8; b++)
        if (!base_live(entry, b, horizon))
          entry.base[b].delete();
      foreach (entry.records[i]) begin
        entry.records[i].mask &= ~drop_bytes[i];
        if (!entry.records[i].done || entry.records[i].mask != 0)
          kept.push_back(entry.records[i]);
      end
      entry.records = kept;
    endfunction

    // ------------------------------------------------------------------------
    // Resets and the end of a run
    // ------------------------------------------------------------------------

    // A core reset loses what the cache held: memory becomes the reference.
    // Open checks are judged first, with unanswered stores as possible values.
    function void core_reset();
      foreach (checks[i])
        evaluate(checks[i], 1);
      checks.delete();
      state.delete();
      store_of.delete();
    endfunction

    function int open_checks();
      return checks.size();
    endfunction

    // Memory must equal the model on every doubleword that was touched.
    function void expect_final_memory(longint cycle);
      foreach (touched_lines[line])
        expect_memory(line, cycle, "final memory contents");
    endfunction

  endclass

  cache_model model = new();

endpackage
