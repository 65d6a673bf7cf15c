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
  output logic        rsp_credit  [BANKS]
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

  // Root gate enables: a request for the bank in a port buffer or in its
  // crossbar output register, all registers at the corner
  logic [BANKS-1:0] requested;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      wake[b]      = wr0_valid[b] | wr1_valid[b];
      requested[b] = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        wake[b]      = wake[b] | pending[p][b];
        requested[b] = requested[b] | request[p][b];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Allocation and queue credits
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0] room_one;
  logic [BANKS-1:0] room_two;
  logic [BANKS-1:0] credits_home;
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
      .granted_first  (|first_select[b]),
      .granted_second (|second_select[b]),
      .room_one       (room_one[b]),
      .room_two       (room_two[b]),
      .home           (credits_home[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Crossbar and output registers (edge 2)
  // ---------------------------------------------------------------------------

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
  logic [REQUEST_BITS-1:0] wr0_request    [BANKS];
  logic [REQUEST_BITS-1:0] wr1_request    [BANKS];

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

    request_register #(.PAYLOAD_BITS(REQUEST_BITS)) u_register (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .requested      (requested[b]),
      .first_valid    (|first_select[b]),
      .first_port     (port_index(first_select[b])),
      .first_payload  (first_request[b]),
      .second_valid   (|second_select[b]),
      .second_port    (port_index(second_select[b])),
      .second_payload (second_request[b]),
      .wr0_valid      (wr0_valid[b]),
      .wr0_port       (wr0_port[b]),
      .wr0_payload    (wr0_request[b]),
      .wr1_valid      (wr1_valid[b]),
      .wr1_port       (wr1_port[b]),
      .wr1_payload    (wr1_request[b])
    );

    assign {wr0_thread[b], wr0_op[b], wr0_tag[b], wr0_set[b], wr0_word[b], wr0_mask[b], wr0_wdata[b]} = wr0_request[b];
    assign {wr1_thread[b], wr1_op[b], wr1_tag[b], wr1_set[b], wr1_word[b], wr1_mask[b], wr1_wdata[b]} = wr1_request[b];
  end

  // ---------------------------------------------------------------------------
  // Landing buffers (edge 8)
  // ---------------------------------------------------------------------------

  logic [RESPONSE_BITS-1:0] bank_response  [BANKS];
  logic [RESPONSE_BITS-1:0] landed         [BANKS];
  logic                     head_valid     [BANKS];
  logic [2:0]               head_port      [BANKS];
  logic                     head_pop       [BANKS];
  logic [BANKS-1:0]         landing_empty;
  logic [RESPONSE_BITS-1:0] port_response  [PORTS];
  logic                     space_one_stay [PORTS];
  logic                     space_one_pop  [PORTS];
  logic                     space_two_stay [PORTS];
  logic                     space_two_pop  [PORTS];
  logic                     take_first     [PORTS];
  logic                     take_second    [PORTS];
  logic [BANKS-1:0]         first_pick     [PORTS];
  logic [BANKS-1:0]         second_pick    [PORTS];

  for (genvar b = 0; b < BANKS; b++) begin : g_landing
    assign bank_response[b] = {brsp_rdata[b], brsp_thread[b], brsp_status[b]};

    response_landing #(.PAYLOAD_BITS(RESPONSE_BITS)) u_landing (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .brsp_valid   (brsp_valid[b]),
      .brsp_port    (brsp_port[b]),
      .brsp_payload (bank_response[b]),
      .head_valid   (head_valid[b]),
      .head_port    (head_port[b]),
      .head_payload (landed[b]),
      .pop          (head_pop[b]),
      .rsp_credit   (rsp_credit[b]),
      .empty        (landing_empty[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Response router and port output buffers (edge 9)
  // ---------------------------------------------------------------------------

  response_router u_router (
    .clk            (clk),
    .rst_n          (rst_n),
    .brsp_valid     (head_valid),
    .brsp_port      (head_port),
    .brsp_ready     (head_pop),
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
      .bank_payload   (landed),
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

  // ---------------------------------------------------------------------------
  // Empty ports before BIST
  // ---------------------------------------------------------------------------

  // Every request has left the port buffers and crossbar registers and has
  // been issued, and no landed response or landing credit is left behind
  logic [BANKS-1:0] register_valid;

  for (genvar b = 0; b < BANKS; b++) begin : g_register_valid
    assign register_valid[b] = wr0_valid[b] | wr1_valid[b];
  end

  assign ports_empty = &port_idle && !(|register_valid) && &credits_home && &landing_empty;

endmodule
