// ============================================================================
// port_crossbar.sv : engine ports to bank queues and back
// ============================================================================

module port_crossbar import dcache_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        accept,
  output logic        ports_empty,

  // Engine side
  input  logic        req_valid   [PORTS],
  output logic        req_ready   [PORTS],
  input  logic [27:0] req_addr    [PORTS],
  input  logic [63:0] req_wdata   [PORTS],
  input  logic [7:0]  req_mask    [PORTS],
  input  logic [5:0]  req_thread  [PORTS],
  input  logic [1:0]  req_op      [PORTS],
  output logic        rsp_valid   [PORTS],
  input  logic        rsp_ready   [PORTS],
  output logic [63:0] rsp_rdata   [PORTS],
  output logic [5:0]  rsp_thread  [PORTS],
  output logic [1:0]  rsp_status  [PORTS],

  // Bank side
  output logic        wake        [BANKS],
  output logic        wr0_valid   [BANKS],
  output logic [2:0]  wr0_port    [BANKS],
  output logic [5:0]  wr0_thread  [BANKS],
  output logic [1:0]  wr0_op      [BANKS],
  output logic [13:0] wr0_tag     [BANKS],
  output logic [7:0]  wr0_set     [BANKS],
  output logic        wr0_word    [BANKS],
  output logic [7:0]  wr0_mask    [BANKS],
  output logic [63:0] wr0_wdata   [BANKS],
  output logic        wr1_valid   [BANKS],
  output logic [2:0]  wr1_port    [BANKS],
  output logic [5:0]  wr1_thread  [BANKS],
  output logic [1:0]  wr1_op      [BANKS],
  output logic [13:0] wr1_tag     [BANKS],
  output logic [7:0]  wr1_set     [BANKS],
  output logic        wr1_word    [BANKS],
  output logic [7:0]  wr1_mask    [BANKS],
  output logic [63:0] wr1_wdata   [BANKS],
  input  logic        issue       [BANKS],
  input  logic        brsp_valid  [BANKS],
  input  logic [2:0]  brsp_port   [BANKS],
  input  logic [5:0]  brsp_thread [BANKS],
  input  logic [1:0]  brsp_status [BANKS],
  input  logic [63:0] brsp_rdata  [BANKS],
  output logic        brsp_ready  [BANKS]
);

  // Request payload: thread, op, tag, set, word, mask, wdata
  localparam int REQUEST_BITS  = 6 + 2 + 14 + 8 + 1 + 8 + 64;
  // Response payload: rdata, thread, status
  localparam int RESPONSE_BITS = 64 + 6 + 2;

  // ---------------------------------------------------------------------------
  // Port input buffers
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0]        port_bank       [PORTS];
  logic [REQUEST_BITS-1:0] port_request    [PORTS];
  logic [BANKS-1:0]        request         [PORTS];
  logic [BANKS-1:0]        pending         [PORTS];
  logic [BANKS-1:0]        port_grant      [PORTS];
  logic [REQUEST_BITS-1:0] granted_request [PORTS];
  logic [PORTS-1:0]        port_idle;

  for (genvar p = 0; p < PORTS; p++) begin : g_in
    assign port_bank[p]    = BANKS'(1) << req_addr[p][5:4];
    assign port_request[p] = {req_thread[p], req_op[p], req_addr[p][27:14], req_addr[p][13:6], req_addr[p][3], req_mask[p], req_wdata[p]};

    port_in_buffer #(.PAYLOAD_BITS(REQUEST_BITS)) u_buffer (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .accept          (accept),
      .req_valid       (req_valid[p]),
      .req_ready       (req_ready[p]),
      .req_bank        (port_bank[p]),
      .req_payload     (port_request[p]),
      .request         (request[p]),
      .pending         (pending[p]),
      .idle            (port_idle[p]),
      .grant           (port_grant[p]),
      .granted_payload (granted_request[p])
    );
  end

  assign ports_empty = &port_idle;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      wake[b] = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        wake[b] = wake[b] | pending[p][b];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Allocation and queue credits
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0] room_one;
  logic [BANKS-1:0] room_two;
  logic [PORTS-1:0] first_select  [BANKS];
  logic [PORTS-1:0] second_select [BANKS];

  allocator u_allocator (
    .clk           (clk),
    .rst_n         (rst_n),
    .request       (request),
    .room_one      (room_one),
    .room_two      (room_two),
    .port_grant    (port_grant),
    .first_select  (first_select),
    .second_select (second_select)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_credit
    bank_credit u_credit (
      .clk            (clk),
      .rst_n          (rst_n),
      .issue          (issue[b]),
      .granted_first  (wr0_valid[b]),
      .granted_second (wr1_valid[b]),
      .room_one       (room_one[b]),
      .room_two       (room_two[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Crossbar to the bank queues
  // ---------------------------------------------------------------------------

  // Driven straight from the grant, because each bank registers them at its
  // request queue.
  function automatic logic [2:0] port_index(input logic [PORTS-1:0] select);
    logic [2:0] index;
    index = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (select[p]) begin
        index = index | 3'(p);
      end
    end
    return index;
  endfunction

  logic [REQUEST_BITS-1:0] first_request  [BANKS];
  logic [REQUEST_BITS-1:0] second_request [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_out
    crossbar_mux #(.WIDTH(REQUEST_BITS), .COUNT(PORTS)) u_first_mux (
      .select (first_select[b]),
      .data   (granted_request),
      .result (first_request[b])
    );

    crossbar_mux #(.WIDTH(REQUEST_BITS), .COUNT(PORTS)) u_second_mux (
      .select (second_select[b]),
      .data   (granted_request),
      .result (second_request[b])
    );

    assign wr0_valid[b] = |first_select[b];
    assign wr0_port[b]  = port_index(first_select[b]);
    assign {wr0_thread[b], wr0_op[b], wr0_tag[b], wr0_set[b], wr0_word[b], wr0_mask[b], wr0_wdata[b]} = first_request[b];

    assign wr1_valid[b] = |second_select[b];
    assign wr1_port[b]  = port_index(second_select[b]);
    assign {wr1_thread[b], wr1_op[b], wr1_tag[b], wr1_set[b], wr1_word[b], wr1_mask[b], wr1_wdata[b]} = second_request[b];
  end

  // ---------------------------------------------------------------------------
  // Response path
  // ---------------------------------------------------------------------------

  logic [RESPONSE_BITS-1:0] bank_response  [BANKS];
  logic [RESPONSE_BITS-1:0] port_response  [PORTS];
  logic                     space_one_stay [PORTS];
  logic                     space_one_pop  [PORTS];
  logic                     space_two_stay [PORTS];
  logic                     space_two_pop  [PORTS];
  logic                     take_first     [PORTS];
  logic                     take_second    [PORTS];
  logic [BANKS-1:0]         first_pick     [PORTS];
  logic [BANKS-1:0]         second_pick    [PORTS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_response
    assign bank_response[b] = {brsp_rdata[b], brsp_thread[b], brsp_status[b]};
  end

  response_router u_router (
    .clk            (clk),
    .rst_n          (rst_n),
    .brsp_valid     (brsp_valid),
    .brsp_port      (brsp_port),
    .brsp_ready     (brsp_ready),
    .rsp_ready      (rsp_ready),
    .space_one_stay (space_one_stay),
    .space_one_pop  (space_one_pop),
    .space_two_stay (space_two_stay),
    .space_two_pop  (space_two_pop),
    .take_first     (take_first),
    .take_second    (take_second),
    .first_pick     (first_pick),
    .second_pick    (second_pick)
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_port_response
    port_out_buffer #(.PAYLOAD_BITS(RESPONSE_BITS)) u_buffer (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .take_first     (take_first[p]),
      .take_second    (take_second[p]),
      .first_pick     (first_pick[p]),
      .second_pick    (second_pick[p]),
      .bank_payload   (bank_response),
      .space_one_stay (space_one_stay[p]),
      .space_one_pop  (space_one_pop[p]),
      .space_two_stay (space_two_stay[p]),
      .space_two_pop  (space_two_pop[p]),
      .rsp_valid      (rsp_valid[p]),
      .rsp_ready      (rsp_ready[p]),
      .rsp_payload    (port_response[p])
    );

    assign {rsp_rdata[p], rsp_thread[p], rsp_status[p]} = port_response[p];
  end

endmodule
