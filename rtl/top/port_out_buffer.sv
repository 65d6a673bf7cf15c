// ============================================================================
// port_out_buffer.sv : two-entry response buffer of one port
// ============================================================================

module port_out_buffer import dcache_pkg::*; #(
  parameter int PAYLOAD_BITS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    take_first,
  input  logic                    take_second,
  input  logic [BANKS-1:0]        first_pick,
  input  logic [BANKS-1:0]        second_pick,
  input  logic [PAYLOAD_BITS-1:0] bank_payload [BANKS],
  output logic                    space_one_stay,
  output logic                    space_one_pop,
  output logic                    space_two_stay,
  output logic                    space_two_pop,
  output logic                    rsp_valid,
  input  logic                    rsp_ready,
  output logic [PAYLOAD_BITS-1:0] rsp_payload
);

  logic                    head_valid_q;
  logic                    tail_valid_q;
  logic [PAYLOAD_BITS-1:0] head_q;
  logic [PAYLOAD_BITS-1:0] tail_q;
  logic                    pop;
  logic                    load_head;
  logic                    load_tail;
  logic                    tail_takes_first;
  logic                    head_clk;
  logic                    tail_clk;

  // A head popped this cycle frees its entry at once. Without this the
  // buffer takes only one response a cycle under load, and the bank
  // response FIFOs back up.
  assign pop = head_valid_q & rsp_ready;

  // Room for one or two responses, given from the valid bits alone for a
  // head that stays and for one that is popped. rsp_ready arrives late, so
  // the router only chooses between the two.
  assign space_one_stay = ~tail_valid_q;
  assign space_one_pop  = ~tail_valid_q | head_valid_q;
  assign space_two_stay = ~head_valid_q;
  assign space_two_pop  = ~head_valid_q | ~tail_valid_q;

  // ---------------------------------------------------------------------------
  // Entry loads
  // ---------------------------------------------------------------------------

  // The head entry drives the port directly. It takes the tail on a pop of a
  // full buffer, otherwise the first new response.
  assign tail_takes_first = tail_valid_q | (head_valid_q & ~pop);
  assign load_head        = (~head_valid_q & take_first) | (pop & ~tail_valid_q & take_first) | (pop & tail_valid_q);
  assign load_tail        = take_second | (take_first & tail_takes_first);

  clock_gate u_head_gate (
    .clk     (clk),
    .enable  (load_head),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (head_clk)
  );

  clock_gate u_tail_gate (
    .clk     (clk),
    .enable  (load_tail),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (tail_clk)
  );

  // Head source: one bank head, or the tail entry
  logic [BANKS:0]          head_select;
  logic [PAYLOAD_BITS-1:0] head_source [BANKS+1];
  logic [PAYLOAD_BITS-1:0] head_data;
  logic [BANKS-1:0]        tail_select;
  logic [PAYLOAD_BITS-1:0] tail_data;

  assign head_select = {tail_valid_q, {BANKS{~tail_valid_q}} & first_pick};

  for (genvar b = 0; b < BANKS; b++) begin : g_source
    assign head_source[b] = bank_payload[b];
  end

  assign head_source[BANKS] = tail_q;

  crossbar_mux #(.WIDTH(PAYLOAD_BITS), .COUNT(BANKS + 1)) u_head_mux (
    .select (head_select),
    .data   (head_source),
    .result (head_data)
  );

  assign tail_select = tail_takes_first ? first_pick : second_pick;

  crossbar_mux #(.WIDTH(PAYLOAD_BITS), .COUNT(BANKS)) u_tail_mux (
    .select (tail_select),
    .data   (bank_payload),
    .result (tail_data)
  );

  always_ff @(posedge head_clk) begin
    head_q <= head_data;
  end

  always_ff @(posedge tail_clk) begin
    tail_q <= tail_data;
  end

  // ---------------------------------------------------------------------------
  // Valid bits
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
    end else begin
      head_valid_q <= (head_valid_q & ~pop) | tail_valid_q | take_first;
      tail_valid_q <= (tail_valid_q & ~pop) | load_tail;
    end
  end

  assign rsp_valid   = head_valid_q;
  assign rsp_payload = head_q;

endmodule
