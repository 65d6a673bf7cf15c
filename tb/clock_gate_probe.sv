// ============================================================================
// clock_gate_probe.sv : idle check of one bank clock gate
// ============================================================================

`timescale 1ns/1ps

module clock_gate_probe (
  input logic enable,
  input logic gclk
);

  import dcache_tb_pkg::*;

  string name;
  bit    in_bank;
  bit    open_in_idle;
  int    open_samples = 0;
  int    clock_edges  = 0;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  // Gates at the top level are left out: only the banks are held shut.
  initial begin
    name = $sformatf("%m");
    for (int i = name.len() - 1; i > 0; i--)
      if (name[i] == ".") begin
        name = name.substr(0, i - 1);
        break;
      end
    in_bank = contains(name, ".u_bank");
    foreach (IDLE_OPEN_GATES[i])
      if (contains(name, IDLE_OPEN_GATES[i]))
        open_in_idle = 1;
    if (in_bank)
      bank_gates++;
    if (in_bank && open_in_idle)
      idle_open_gates++;
  end

  // The enable is judged even behind a shut root gate, since a stage gate
  // held open there costs power as soon as the bank wakes.
  always @(gate_sample) begin
    if (in_bank) begin
      gate_samples++;
      if (enable !== 1'b0 && !(open_in_idle && enable === 1'b1)) begin
        open_samples++;
        if (open_samples == 1)
          fail($sformatf("clock gate %s has enable %b while the cache is idle", name, enable));
      end
    end
  end

  always @(posedge gclk) begin
    if (in_bank && idle_window) begin
      clock_edges++;
      if (clock_edges == 1)
        fail($sformatf("clock gate %s passed a clock edge while the cache is idle", name));
    end
  end

endmodule
