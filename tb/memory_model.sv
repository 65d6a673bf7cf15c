// ============================================================================
// memory_model.sv : memory controller model on the mem_* channels
// ============================================================================

`timescale 1ns/1ps

module memory_model
  import dcache_tb_pkg::*;
  import cache_model_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [23:0] req_addr,

  output logic        fill_valid,
  input  logic        fill_ready,
  output logic [23:0] fill_addr,
  output logic [63:0] fill_data,
  output logic        fill_last,

  input  logic        wb_valid,
  output logic        wb_ready,
  input  logic [23:0] wb_addr,
  input  logic [63:0] wb_data,
  input  logic        wb_last
);

  // --------------------------------------------------------------------------
  // Settings, changed by the tests
  // --------------------------------------------------------------------------

  int          req_ready_percent = 100;
  int          wb_ready_percent  = 100;
  int          latency_min       = 4;
  int          latency_max       = 24;
  int          line_gap_percent  = 20;
  int          beat_gap_percent  = 10;
  bit          hold_fills        = 0;
  bit          hold_line         = 0;
  logic [23:0] held_line         = '0;
  bit          held_lines        [logic [23:0]];

  // --------------------------------------------------------------------------
  // Counts and state seen by the tests
  // --------------------------------------------------------------------------

  int          reads_per_bank      [BANKS] = '{default: 0};
  int          writebacks_per_bank [BANKS] = '{default: 0};
  int          reads_of_line       [logic [23:0]];
  logic [23:0] read_order          [$];
  int          writebacks_of_line  [logic [23:0]];
  logic [23:0] writeback_order     [$];
  bit          mid_fill = 0;
  longint      first_beat_edge = 0;

  typedef struct {
    logic [23:0] line;
    logic [63:0] data [2];
    longint      ready_edge;
  } read_t;

  read_t       reads [$];

  // --------------------------------------------------------------------------
  // Internal state
  // --------------------------------------------------------------------------

  bit          fill_busy       = 0;
  bit          fill_word       = 0;
  read_t       fill_current;
  int          gap_cycles      = 0;

  bit          wb_half         = 0;
  logic [23:0] wb_half_line    = '0;
  logic [63:0] wb_half_data    = '0;

  logic        seen_req_valid  = 0;
  logic [23:0] seen_req_addr   = '0;
  logic        seen_fill_ready = 0;
  logic        seen_wb_valid   = 0;
  logic [23:0] seen_wb_addr    = '0;
  logic [63:0] seen_wb_data    = '0;
  logic        seen_wb_last    = 0;

  initial begin
    req_ready  = 0;
    fill_valid = 0;
    fill_addr  = '0;
    fill_data  = '0;
    fill_last  = 0;
    wb_ready   = 0;
  end

  // A spurious fill, for a line the cache never asked for
  task automatic inject_fill(logic [23:0] line, logic [63:0] word0, logic [63:0] word1);
    read_t entry;
    entry.line       = line;
    entry.data[0]    = word0;
    entry.data[1]    = word1;
    entry.ready_edge = edge_count;
    reads.push_front(entry);
  endtask

  function automatic bit idle();
    return reads.size() == 0 && !fill_busy && !wb_half && !seen_req_valid && !seen_wb_valid;
  endfunction

  // --------------------------------------------------------------------------
  // Reset with the cache
  // --------------------------------------------------------------------------

  always @(negedge rst_n) begin
    req_ready  = 0;
    fill_valid = 0;
    wb_ready   = 0;
    reads.delete();
    fill_busy  = 0;
    mid_fill   = 0;
    wb_half    = 0;
    gap_cycles = 0;
    seen_req_valid  = 0;
    seen_fill_ready = 0;
    seen_wb_valid   = 0;
  end

  // --------------------------------------------------------------------------
  // Channels, sampled and driven at the falling edge
  // --------------------------------------------------------------------------

  always @(negedge clk) begin
    if (!rst_n) begin
      req_ready  = 0;
      fill_valid = 0;
      wb_ready   = 0;
    end else begin

      // read request taken at the last edge
      if (req_ready && seen_req_valid) begin
        automatic read_t entry;
        if (wb_half && wb_half_line == seen_req_addr)
          fail($sformatf("memory read of line %06h between the beats of its writeback", seen_req_addr));
        model.expect_memory(seen_req_addr, edge_count, "memory at a read of the line");
        entry.line       = seen_req_addr;
        entry.data[0]    = memory.read({seen_req_addr, 1'b0});
        entry.data[1]    = memory.read({seen_req_addr, 1'b1});
        entry.ready_edge = edge_count + random_range(latency_min, latency_max);
        reads.push_back(entry);
        read_order.push_back(seen_req_addr);
        reads_per_bank[line_bank(seen_req_addr)]++;
        if (reads_of_line.exists(seen_req_addr))
          reads_of_line[seen_req_addr]++;
        else
          reads_of_line[seen_req_addr] = 1;
      end

      // fill beat taken at the last edge
      if (fill_valid && seen_fill_ready) begin
        fill_valid = 0;
        if (fill_word == 0) begin
          fill_word       = 1;
          mid_fill        = 1;
          first_beat_edge = edge_count;
          if (random_chance(beat_gap_percent))
            gap_cycles = random_range(1, 3);
        end else begin
          fill_busy = 0;
          mid_fill  = 0;
          if (random_chance(line_gap_percent))
            gap_cycles = random_range(1, 4);
        end
      end

      // writeback beat taken at the last edge
      if (wb_ready && seen_wb_valid) begin
        if (!wb_half) begin
          if (seen_wb_last)
            fail($sformatf("writeback of line %06h starts with last set", seen_wb_addr));
          wb_half      = 1;
          wb_half_line = seen_wb_addr;
          wb_half_data = seen_wb_data;
        end else begin
          if (!seen_wb_last)
            fail($sformatf("writeback of line %06h has a third beat", wb_half_line));
          if (seen_wb_addr != wb_half_line)
            fail($sformatf("writeback beats of lines %06h and %06h", wb_half_line, seen_wb_addr));
          wb_half = 0;
          memory.write({wb_half_line, 1'b0}, wb_half_data);
          memory.write({wb_half_line, 1'b1}, seen_wb_data);
          writebacks_per_bank[line_bank(wb_half_line)]++;
          writeback_order.push_back(wb_half_line);
          if (writebacks_of_line.exists(wb_half_line))
            writebacks_of_line[wb_half_line]++;
          else
            writebacks_of_line[wb_half_line] = 1;
          model.expect_memory(wb_half_line, edge_count, "writeback data");
        end
      end

      // outputs of the cache, which must hold while not taken
      if (seen_req_valid && !req_ready && (req_valid !== 1'b1 || req_addr !== seen_req_addr))
        fail("mem_req changed before it was taken");
      if (seen_wb_valid && !wb_ready &&
          (wb_valid !== 1'b1 || wb_addr !== seen_wb_addr || wb_data !== seen_wb_data || wb_last !== seen_wb_last))
        fail("mem_wb changed before it was taken");
      seen_req_valid  = req_valid === 1'b1;
      seen_req_addr   = req_addr;
      seen_fill_ready = fill_ready === 1'b1;
      seen_wb_valid   = wb_valid === 1'b1;
      seen_wb_addr    = wb_addr;
      seen_wb_data    = wb_data;
      seen_wb_last    = wb_last;

      // ready lines
      req_ready = random_chance(req_ready_percent);
      wb_ready  = random_chance(wb_ready_percent);

      // next fill beat
      if (gap_cycles > 0) begin
        gap_cycles--;
      end else if (!fill_valid) begin
        if (!fill_busy && !hold_fills) begin
          automatic int choice [$];
          foreach (reads[i])
            if (reads[i].ready_edge <= edge_count && !(hold_line && reads[i].line == held_line) &&
                !held_lines.exists(reads[i].line))
              choice.push_back(i);
          if (choice.size() > 0) begin
            automatic int pick = choice[random_range(0, choice.size() - 1)];
            fill_current = reads[pick];
            reads.delete(pick);
            fill_busy = 1;
            fill_word = 0;
          end
        end
        if (fill_busy) begin
          fill_valid = 1;
          fill_addr  = fill_current.line;
          fill_data  = fill_current.data[fill_word];
          fill_last  = fill_word;
        end
      end
    end
  end

endmodule
