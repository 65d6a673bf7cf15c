// ============================================================================
// bank_replay.sv : replays a filled line's chain, one thread a cycle
// ============================================================================

module bank_replay
  import dcache_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [5:0]  start_head,
  input  logic [5:0]  start_tail,

  input  logic        credit_available,
  output logic        step,
  output logic        done,
  output logic        retry,

  output logic [5:0]  current,
  input  logic [5:0]  link_next,
  input  logic [2:0]  link_port,
  input  logic        link_word,
  input  logic        link_store,

  input  logic [63:0] fill_word0,
  input  logic [63:0] fill_word1,

  output logic        response_valid,
  output logic [2:0]  response_port,
  output logic [5:0]  response_thread,
  output logic [1:0]  response_status,
  output logic [63:0] response_rdata,

  output logic        busy
);

  logic       active;
  logic       response_retry;
  logic [5:0] tail;
  logic       chain_clk;
  logic       response_clk;

  assign step  = active && credit_available;
  assign done  = step && (current == tail);
  assign retry = step && link_store;

  clock_gate u_chain_gate (
    .clk     (clk),
    .enable  (start || step),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    if (start) begin
      current <= start_head;
      tail    <= start_tail;
    end else begin
      current <= link_next;
    end
  end

  // A store at the head of a chain gets RETRY; its line stays reserved for it
  clock_gate u_response_gate (
    .clk     (clk),
    .enable  (step),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_port   <= link_port;
    response_thread <= current;
    response_retry  <= link_store;
    if (link_store) begin
      response_rdata <= 64'h0;
    end else if (link_word) begin
      response_rdata <= fill_word1;
    end else begin
      response_rdata <= fill_word0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active         <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      active         <= start || (active && !done);
      response_valid <= step;
    end
  end

  assign response_status = response_retry ? ST_RETRY : ST_OK;

  assign busy = active || response_valid;

endmodule
