// ============================================================================
// bank_miss_record.sv : the bank's record of one refused miss
// ============================================================================

module bank_miss_record (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       clearing,

  // Probe entering the decision stage
  input  logic       advance,
  input  logic [7:0] next_set,
  input  logic [5:0] next_thread,

  // Probe deciding now
  input  logic [7:0] stage_set,
  input  logic [5:0] stage_thread,
  input  logic       make,
  input  logic       bump,
  input  logic       name,
  input  logic       release_record,

  // Matches of the deciding probe, registered a cycle ahead
  output logic       held,
  output logic       recorded_thread,
  output logic       recorded_set,
  output logic       open
);

  localparam logic [5:0] LAST_HOLD = 6'd62;

  // Record, with the first other thread whose miss in the set it kept from
  // allocating, held or refused, as its successor
  logic       record_clk;
  logic       valid;
  logic [7:0] set;
  logic [5:0] thread;
  logic [5:0] count;
  logic       successor_valid;
  logic [5:0] successor;
  logic       lapse;
  logic       hand_over;
  logic [5:0] heir;
  logic       valid_next;

  // A freed or lapsing record passes to its successor in the same set. The
  // first hold names the successor, so a lapse always has one; the held
  // thread itself stands in should it be missing.
  assign lapse     = bump && (count == LAST_HOLD);
  assign hand_over = release_record || lapse;
  assign heir      = successor_valid ? successor : stage_thread;

  always_comb begin
    valid_next = valid;
    if (release_record && !successor_valid) begin
      valid_next = 1'b0;
    end
    if (make) begin
      valid_next = 1'b1;
    end
    if (clearing) begin
      valid_next = 1'b0;
    end
  end

  clock_gate u_record_gate (
    .clk     (clk),
    .enable  (make || bump || name || release_record || clearing),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid           <= 1'b0;
      set             <= '0;
      thread          <= '0;
      count           <= '0;
      successor_valid <= 1'b0;
      successor       <= '0;
    end else begin
      valid <= valid_next;
      if (make) begin
        set             <= stage_set;
        thread          <= stage_thread;
        count           <= '0;
        successor_valid <= 1'b0;
      end else if (hand_over) begin
        thread          <= heir;
        count           <= '0;
        successor_valid <= 1'b0;
      end else begin
        if (bump) begin
          count <= count + 6'd1;
        end
        if ((bump || name) && !successor_valid) begin
          successor_valid <= 1'b1;
          successor       <= stage_thread;
        end
      end
    end
  end

  // Matches for the next probe, with the deciding probe's update folded in
  logic match_clk;
  logic match_valid;
  logic match_set;
  logic match_thread;

  clock_gate u_match_gate (
    .clk     (clk),
    .enable  (advance),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (match_clk)
  );

  always_ff @(posedge match_clk or negedge rst_n) begin
    if (!rst_n) begin
      match_valid  <= 1'b0;
      match_set    <= 1'b0;
      match_thread <= 1'b0;
    end else begin
      match_valid  <= valid_next;
      match_set    <= make ? (next_set == stage_set) : (next_set == set);
      match_thread <= make ? (next_thread == stage_thread) : hand_over ? (next_thread == heir) : (next_thread == thread);
    end
  end

  assign held            = match_valid && match_set && !match_thread;
  assign recorded_thread = match_valid && match_thread;
  assign recorded_set    = match_set;
  assign open            = !match_valid;

  // Checks
  make_check : assert property (@(posedge clk) disable iff (!rst_n) make |-> !valid);

  count_check : assert property (@(posedge clk) disable iff (!rst_n) valid |-> (count <= LAST_HOLD));

  update_check : assert property (@(posedge clk) disable iff (!rst_n) $onehot0({make, bump, name, release_record}));

endmodule
