// ============================================================================
// crossing_cover.sv : situations of the paths across the L
// ============================================================================

`timescale 1ns/1ps

module crossing_cover;

  // Requests at the bank's tag read (edge 3)
  bind bank_tag_pipeline cover_point #(.NAME("bypass with the queue empty")) u_cover_bypass (
    .clk   (clk),
    .rst_n (rst_n),
    .hit   (probe_issue && request_valid && !queue_valid)
  );

  bind bank_tag_pipeline cover_point #(.NAME("queue head issued while a request arrives")) u_cover_queued (
    .clk   (clk),
    .rst_n (rst_n),
    .hit   (probe_issue && request_valid && queue_valid)
  );

  bind bank_tag_pipeline cover_point #(.NAME("request at an empty queue in the fill hold")) u_cover_fill_hold (
    .clk   (clk),
    .rst_n (rst_n),
    .hit   (request_valid && !queue_valid && fill_busy)
  );

  bind bank_tag_pipeline cover_point #(.NAME("request in the dirty-victim bubble")) u_cover_bubble (
    .clk   (clk),
    .rst_n (rst_n),
    .hit   (request_valid && bubble)
  );

  bind bank_request_queue cover_point #(.NAME("two grants to one bank in one cycle")) u_cover_two_grants (
    .clk   (clk),
    .rst_n (rst_n),
    .hit   (wr0_valid && wr1_valid)
  );

  // Drain at the corner. The ports stop accepting only for BIST once the
  // banks are ready, so a closed crossbar with traffic in it is a drain.
  bind port_crossbar cover_point #(.NAME("BIST drain with crossbar registers and landing buffers busy")) u_cover_drain (
    .clk   (clk),
    .rst_n (rst_n),
    .hit   (!accept && (wr0_valid[0] || wr0_valid[1] || wr0_valid[2] || wr0_valid[3])
                    && (head_valid[0] || head_valid[1] || head_valid[2] || head_valid[3]))
  );

  // Core reset in the middle of a transfer across the L
  bind port_crossbar cover_point #(.NAME("core reset with a request in a crossbar register"), .AT_RESET(1))
    u_cover_reset_request (
    .clk   (clk),
    .rst_n (rst_n),
    .hit   (wr0_valid[0] || wr0_valid[1] || wr0_valid[2] || wr0_valid[3])
  );

  bind port_crossbar cover_point #(.NAME("core reset with a response in a landing buffer"), .AT_RESET(1))
    u_cover_reset_response (
    .clk   (clk),
    .rst_n (rst_n),
    .hit   (head_valid[0] || head_valid[1] || head_valid[2] || head_valid[3])
  );

  // Buffers and credits at their limits
  bind response_landing cover_point #(.NAME("landing buffer full")) u_cover_full (
    .clk   (clk),
    .rst_n (rst_n),
    .hit   (count == LANDING_DEPTH)
  );

  bind bank_credit cover_point #(.NAME("no queue credit left")) u_cover_queue_credits (
    .clk   (clk),
    .rst_n (rst_n),
    .hit   (count_q == 0)
  );

  bind bank_response_fifo cover_point #(.NAME("no landing credit left")) u_cover_landing_credits (
    .clk   (clk),
    .rst_n (rst_n),
    .hit   (landing_credits == 0)
  );

  bind bank_response_fifo cover_point #(.NAME("no response FIFO credit left")) u_cover_fifo_credits (
    .clk   (clk),
    .rst_n (rst_n),
    .hit   (credits == 0)
  );

endmodule
