// ============================================================================
// throughput.sv : cycle model of ports, crossbar, queues and banks
// ============================================================================

module throughput;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int PORTS            = 8;
  localparam int BANKS            = 4;
  localparam int INPUT_ENTRIES    = 3;
  localparam int OUTPUT_ENTRIES   = 2;
  localparam int ITERATIONS       = 2;
  localparam int BANK_WRITES      = 2;
  localparam int MAX_CREDIT_DELAY = 3;

  // Probes between the issue edge (3) and the edge-7 response registers
  localparam int PIPE_STAGES      = 5;

  // Stage that holds the registered decision (edge 5)
  localparam int DECISION_STAGE   = 2;

  typedef struct {
    int      port;
    int      bank;
    longint  start;
    bit      dirty;
  } request_t;

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------

  // threads_per_port = 0 lets every port offer a request in every cycle.
  // credit_delay counts the registers on the issue credit's way back after
  // the first, so the request credit loop is credit_delay + 2 cycles.
  int queue_depth;
  int response_depth;
  int landing_depth;
  int credit_delay;
  int dirty_per_mille;
  int threads_per_port;
  int warmup_cycles;
  int measure_cycles;
  int unsigned random_state;

  // --------------------------------------------------------------------------
  // Model state
  // --------------------------------------------------------------------------

  request_t input_buffer    [PORTS][$];
  request_t crossbar_output [BANKS][$];
  request_t bank_queue      [BANKS][$];
  request_t response_fifo   [BANKS][$];
  request_t landing         [BANKS][$];
  request_t output_buffer   [PORTS][$];
  request_t pipe            [BANKS][PIPE_STAGES];
  bit       pipe_valid      [BANKS][PIPE_STAGES];

  int       free_credits    [BANKS];
  bit       issued          [BANKS][MAX_CREDIT_DELAY+1];
  int       landing_credits [BANKS];
  bit       rsp_credit      [BANKS];
  bit       credit_capture  [BANKS];
  int       grant_pointer   [BANKS];
  int       return_pointer  [PORTS];
  int       busy_threads    [PORTS];

  longint   cycle;
  longint   completed;
  longint   latency_count;
  longint   latency_sum;
  longint   latency_min;
  longint   latency_max;
  longint   issue_count     [BANKS];
  longint   bypass_count;

  // --------------------------------------------------------------------------
  // Functions
  // --------------------------------------------------------------------------

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // An entry may leave only as the oldest of its port for its bank.
  function automatic int eligible_entry(int port, int bank);
    for (int i = 0; i < input_buffer[port].size(); i++) begin
      if (input_buffer[port][i].bank == bank)
        return i;
    end
    return -1;
  endfunction

  function automatic int probes_in_flight(int bank);
    int count = 0;
    for (int s = 0; s < PIPE_STAGES; s++)
      count += int'(pipe_valid[bank][s]);
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  task automatic reset_model();
    for (int p = 0; p < PORTS; p++) begin
      input_buffer[p].delete();
      output_buffer[p].delete();
      return_pointer[p] = 0;
      busy_threads[p]   = 0;
    end
    for (int b = 0; b < BANKS; b++) begin
      crossbar_output[b].delete();
      bank_queue[b].delete();
      response_fifo[b].delete();
      landing[b].delete();
      for (int s = 0; s < PIPE_STAGES; s++)
        pipe_valid[b][s] = 0;
      free_credits[b]  = queue_depth;
      for (int d = 0; d <= MAX_CREDIT_DELAY; d++)
        issued[b][d] = 0;
      landing_credits[b] = landing_depth;
      rsp_credit[b]      = 0;
      credit_capture[b]  = 0;
      grant_pointer[b]   = 0;
      issue_count[b]     = 0;
    end
    cycle         = 0;
    completed     = 0;
    latency_count = 0;
    latency_sum   = 0;
    latency_min   = 1 << 30;
    latency_max   = 0;
    bypass_count  = 0;
  endtask

  // --------------------------------------------------------------------------
  // One clock cycle, ending at edge `cycle`
  // --------------------------------------------------------------------------

  task automatic step(bit measuring);
    bit       offer        [PORTS];
    request_t offered      [PORTS];
    int       available    [BANKS];
    int       capacity     [BANKS];
    bit       matched      [PORTS];
    int       granted_bank [PORTS];
    int       granted_entry[PORTS];
    int       grants       [BANKS];
    int       furthest     [BANKS];
    bit       issue        [BANKS];
    bit       bypass       [BANKS];
    bit       transfer     [BANKS];
    bit       from_fifo    [BANKS];
    int       taken        [PORTS];
    bit       popped       [BANKS];
    bit       engine_takes [PORTS];
    int       returned;

    // Engine offers, req_ready from the buffer count
    for (int p = 0; p < PORTS; p++) begin
      offer[p] = input_buffer[p].size() < INPUT_ENTRIES
               && (threads_per_port == 0 || busy_threads[p] < threads_per_port);
      if (offer[p]) begin
        offered[p].port  = p;
        offered[p].bank  = int'(next_random() % BANKS);
        offered[p].start = cycle;
        offered[p].dirty = (next_random() % 1000) < dirty_per_mille;
      end
    end

    // Credits seen at the corner
    for (int b = 0; b < BANKS; b++) begin
      returned     = int'(issued[b][credit_delay]);
      available[b] = free_credits[b] + returned;
      capacity[b]  = available[b] < BANK_WRITES ? available[b] : BANK_WRITES;
      grants[b]    = 0;
    end

    // Two-iteration allocator, round-robin at each bank
    for (int p = 0; p < PORTS; p++) begin
      matched[p]      = 0;
      granted_bank[p] = -1;
    end
    for (int b = 0; b < BANKS; b++)
      furthest[b] = -1;
    for (int iteration = 0; iteration < ITERATIONS; iteration++) begin
      bit bank_grant[PORTS][BANKS];

      // Each bank grants round-robin up to its remaining writes
      for (int b = 0; b < BANKS; b++) begin
        int left = capacity[b] - grants[b];
        for (int p = 0; p < PORTS; p++)
          bank_grant[p][b] = 0;
        for (int k = 0; k < PORTS && left > 0; k++) begin
          int p = (grant_pointer[b] + k) % PORTS;
          if (!matched[p] && eligible_entry(p, b) >= 0) begin
            bank_grant[p][b] = 1;
            left--;
          end
        end
      end

      // Each port accepts the grant for its oldest entry
      for (int p = 0; p < PORTS; p++) begin
        int choice = -1;
        for (int b = 0; b < BANKS; b++) begin
          if (bank_grant[p][b]
              && (choice < 0 || eligible_entry(p, b) < eligible_entry(p, choice)))
            choice = b;
        end
        if (choice >= 0) begin
          matched[p]       = 1;
          granted_bank[p]  = choice;
          granted_entry[p] = eligible_entry(p, choice);
          grants[choice]++;
          if (iteration == 0) begin
            int distance = (p - grant_pointer[choice] + PORTS) % PORTS;
            if (distance >= furthest[choice])
              furthest[choice] = distance;
          end
        end
      end

      // Pointers move past the last port accepted in the first iteration
      if (iteration == 0) begin
        for (int b = 0; b < BANKS; b++) begin
          if (furthest[b] >= 0)
            grant_pointer[b] = (grant_pointer[b] + furthest[b] + 1) % PORTS;
        end
      end
    end

    // Bank issue, from the queue head or, with the queue empty, straight
    // from the crossbar output register (wr0)
    for (int b = 0; b < BANKS; b++) begin
      bit bubble = pipe_valid[b][DECISION_STAGE] && pipe[b][DECISION_STAGE].dirty;
      bit waiting = bank_queue[b].size() > 0 || crossbar_output[b].size() > 0;
      issue[b]  = waiting && !bubble
               && response_fifo[b].size() + probes_in_flight(b) + 1 <= response_depth;
      bypass[b] = issue[b] && bank_queue[b].size() == 0;
    end

    // Bank response out of the FIFO head or the edge-7 registers, one per
    // cycle, only with a landing credit
    for (int b = 0; b < BANKS; b++) begin
      bit credit = landing_credits[b] > 0 || credit_capture[b];
      from_fifo[b] = credit && response_fifo[b].size() > 0;
      transfer[b]  = from_fifo[b] || (credit && pipe_valid[b][PIPE_STAGES-1]);
    end

    // Response router, landing heads into output buffers, two a cycle
    for (int b = 0; b < BANKS; b++)
      popped[b] = 0;
    for (int p = 0; p < PORTS; p++) begin
      int room;
      int pointer = return_pointer[p];
      engine_takes[p] = output_buffer[p].size() > 0;
      room = OUTPUT_ENTRIES - output_buffer[p].size() + int'(engine_takes[p]);
      taken[p] = 0;
      for (int k = 0; k < BANKS && taken[p] < room && taken[p] < 2; k++) begin
        int b = (return_pointer[p] + k) % BANKS;
        if (landing[b].size() > 0 && landing[b][0].port == p) begin
          popped[b] = 1;
          taken[p]++;
          pointer = (b + 1) % BANKS;
        end
      end
      return_pointer[p] = pointer;
    end

    // ------------------------------------------------------------------------
    // Edge
    // ------------------------------------------------------------------------

    // Engines take responses
    for (int p = 0; p < PORTS; p++) begin
      if (engine_takes[p]) begin
        void'(output_buffer[p].pop_front());
        busy_threads[p]--;
        if (measuring)
          completed++;
      end
    end

    // Landing heads into output buffers
    for (int b = 0; b < BANKS; b++) begin
      if (popped[b]) begin
        request_t response = landing[b].pop_front();
        output_buffer[response.port].push_back(response);

        // Latency from the request edge to the edge that raises rsp_valid
        if (measuring) begin
          longint latency = cycle - response.start;
          latency_count++;
          latency_sum += latency;
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
        end
      end
    end

    // Landing credits, corner register then bank capture register
    for (int b = 0; b < BANKS; b++) begin
      landing_credits[b] = landing_credits[b] + int'(credit_capture[b]) - int'(transfer[b]);
      if (landing_credits[b] < 0)
        $fatal(1, "bank %0d sent past its landing credits", b);
      credit_capture[b] = rsp_credit[b];
      rsp_credit[b]     = popped[b];
    end

    // Landing buffers capture the transfers (edge 8)
    for (int b = 0; b < BANKS; b++) begin
      if (transfer[b]) begin
        if (from_fifo[b])
          landing[b].push_back(response_fifo[b].pop_front());
        else
          landing[b].push_back(pipe[b][PIPE_STAGES-1]);
      end
      if (landing[b].size() > landing_depth)
        $fatal(1, "bank %0d landing buffer overflow", b);
    end

    // Pipelines advance, an edge-7 response without a transfer enters the FIFO
    for (int b = 0; b < BANKS; b++) begin
      if (pipe_valid[b][PIPE_STAGES-1] && !(transfer[b] && !from_fifo[b]))
        response_fifo[b].push_back(pipe[b][PIPE_STAGES-1]);
      if (response_fifo[b].size() > response_depth)
        $fatal(1, "bank %0d response FIFO overflow", b);
      for (int s = PIPE_STAGES - 1; s > 0; s--) begin
        pipe[b][s]       = pipe[b][s-1];
        pipe_valid[b][s] = pipe_valid[b][s-1];
      end
      pipe_valid[b][0] = 0;
      if (issue[b]) begin
        if (bypass[b])
          pipe[b][0] = crossbar_output[b].pop_front();
        else
          pipe[b][0] = bank_queue[b].pop_front();
        pipe_valid[b][0] = 1;
        if (measuring) begin
          issue_count[b]++;
          bypass_count += longint'(bypass[b]);
        end
      end
    end

    // Requests not issued are written into the queue, wr0 ahead of wr1
    for (int b = 0; b < BANKS; b++) begin
      while (crossbar_output[b].size() > 0)
        bank_queue[b].push_back(crossbar_output[b].pop_front());
      if (bank_queue[b].size() > queue_depth)
        $fatal(1, "bank %0d queue overflow", b);
    end

    // Credit counters at the corner, issued[0] is the bank's issue register
    for (int b = 0; b < BANKS; b++) begin
      returned = int'(issued[b][credit_delay]);
      free_credits[b] = free_credits[b] + returned - grants[b];
      if (free_credits[b] < 0)
        $fatal(1, "bank %0d granted past its credits", b);
      for (int d = MAX_CREDIT_DELAY; d > 0; d--)
        issued[b][d] = issued[b][d-1];
      issued[b][0] = issue[b];
    end

    // Crossbar output registers (edge 2)
    for (int p = 0; p < PORTS; p++) begin
      if (granted_bank[p] >= 0) begin
        request_t moved = input_buffer[p][granted_entry[p]];
        input_buffer[p].delete(granted_entry[p]);
        crossbar_output[granted_bank[p]].push_back(moved);
      end
    end

    // Port input buffers take the new requests
    for (int p = 0; p < PORTS; p++) begin
      if (offer[p]) begin
        input_buffer[p].push_back(offered[p]);
        busy_threads[p]++;
      end
    end

    cycle++;
  endtask

  // --------------------------------------------------------------------------
  // One run
  // --------------------------------------------------------------------------

  task automatic run_case(int depth, int delay, int fifo_depth, int landing_entries,
                          int dirty, int threads);
    real    rate;
    longint issues;
    queue_depth      = depth;
    credit_delay     = delay;
    response_depth   = fifo_depth;
    landing_depth    = landing_entries;
    dirty_per_mille  = dirty;
    threads_per_port = threads;
    random_state     = 32'h1dc0_0a6b;
    reset_model();

    for (int i = 0; i < warmup_cycles; i++)
      step(0);
    for (int i = 0; i < measure_cycles; i++)
      step(1);

    issues = 0;
    for (int b = 0; b < BANKS; b++)
      issues += issue_count[b];
    rate = real'(completed) / real'(measure_cycles);
    $display("%5d  %7d  %7d  %6d  %7d  %8d  %9.3f  %7.2f  %4d  %4d  %6.1f",
             queue_depth, response_depth, landing_depth, credit_delay + 2,
             dirty_per_mille, threads_per_port, rate,
             real'(latency_sum) / real'(latency_count), latency_min, latency_max,
             100.0 * real'(bypass_count) / real'(issues));
  endtask

  initial begin
    int depth;
    int delay;
    int fifo_depth;
    int landing_entries;
    int dirty;
    int threads;

    warmup_cycles  = 1000;
    measure_cycles = 100000;
    void'($value$plusargs("cycles=%d", measure_cycles));

    $display("queue  rsp      landing  credit  dirty    threads   accesses   latency  min   max   bypass");
    $display("depth  depth    depth    loop    per mil  per port  per cycle  mean                 percent");

    if ($value$plusargs("queue_depth=%d", depth)) begin
      delay           = 1;
      fifo_depth      = 7;
      landing_entries = 3;
      dirty           = 0;
      threads         = 0;
      void'($value$plusargs("credit_delay=%d", delay));
      void'($value$plusargs("response_depth=%d", fifo_depth));
      void'($value$plusargs("landing_depth=%d", landing_entries));
      void'($value$plusargs("dirty_per_mille=%d", dirty));
      void'($value$plusargs("threads_per_port=%d", threads));
      if (delay > MAX_CREDIT_DELAY)
        $fatal(1, "credit_delay above %0d", MAX_CREDIT_DELAY);
      run_case(depth, delay, fifo_depth, landing_entries, dirty, threads);
    end else begin
      // Design loop of 3 cycles, every depth
      for (int entries = 3; entries <= 4; entries++) begin
        for (int responses = 5; responses <= 8; responses++) begin
          for (int queue = 3; queue <= 8; queue++) begin
            run_case(queue, 1, responses, entries, 0, 0);
            run_case(queue, 1, responses, entries, 50, 0);
          end
        end
      end

      // Landing buffer below its loop, longer request loops, few threads
      run_case(4, 1, 7, 2, 0, 0);
      run_case(4, 2, 7, 3, 0, 0);
      run_case(3, 2, 7, 3, 0, 0);
      run_case(4, 1, 7, 3, 0, 8);
    end
    $finish;
  end

endmodule
